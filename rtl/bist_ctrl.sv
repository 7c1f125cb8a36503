// ----------------------------------------------------------------------------
// bist_ctrl.sv
// March C- controller for all macros
// ----------------------------------------------------------------------------

module bist_ctrl
  import ve_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        engine_idle,
  output logic        hold_ops,
  output logic        bist_en,
  output logic        rf_en,
  output logic        rf_we,
  output logic [5:0]  rf_addr,
  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic        data,
  output logic        clear,
  input  logic [31:0] fail_map,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] failmap_q,
  output logic [31:0] cycles_q,
  output logic        clk_en_req
);

  // Partitions need their gates open and bist_en settled before the first op.
  localparam int SETUP_CYCLES = 4;

  // Last op reaches the sticky bits five cycles after it leaves here.
  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_SETUP,
    ST_RUN,
    ST_FLUSH
  } state_t;

  state_t      state_q;
  logic [3:0]  timer_q;
  logic [2:0]  element_q;
  logic [7:0]  count_q;
  logic        phase_q;
  logic [31:0] run_cycles_q;
  logic        bist_en_q;
  logic        done_q;

  // --------------------------------------------------------------------------
  // March C- element decode
  // --------------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic [7:0] op_addr;
  logic       element_end;
  logic       march_end;

  assign two_ops     = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending  = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_write    = (element_q == 3'd0) || phase_q;
  assign op_data     = two_ops & (phase_q ^ ~element_q[0]);
  assign op_addr     = descending ? ~count_q : count_q;
  assign element_end = (count_q == 8'hFF) && (phase_q || !two_ops);
  assign march_end   = element_end && (element_q == 3'd5);

  // --------------------------------------------------------------------------
  // Control sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q   <= ST_IDLE;
      timer_q   <= '0;
      bist_en_q <= 1'b0;
      done_q    <= 1'b0;
      failmap_q <= '0;
      cycles_q  <= '0;
    end else begin
      unique case (state_q)
        ST_IDLE: begin
          if (start) begin
            state_q <= ST_DRAIN;
            done_q  <= 1'b0;
          end
        end
        ST_DRAIN: begin
          if (engine_idle) begin
            state_q   <= ST_SETUP;
            timer_q   <= 4'(SETUP_CYCLES - 1);
            bist_en_q <= 1'b1;
          end
        end
        ST_SETUP: begin
          timer_q <= timer_q - 4'd1;
          if (timer_q == '0) begin
            state_q <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (march_end) begin
            state_q <= ST_FLUSH;
            timer_q <= 4'(FLUSH_CYCLES - 1);
          end
        end
        ST_FLUSH: begin
          timer_q <= timer_q - 4'd1;
          if (timer_q == '0) begin
            state_q   <= ST_IDLE;
            bist_en_q <= 1'b0;
            done_q    <= 1'b1;
            failmap_q <= fail_map;
            cycles_q  <= run_cycles_q;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // Run length, start pulse to done
  always_ff @(posedge clk) begin
    if (reset) begin
      run_cycles_q <= '0;
    end else if (state_q == ST_IDLE) begin
      run_cycles_q <= 32'd1;
    end else begin
      run_cycles_q <= run_cycles_q + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Address and phase counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || state_q != ST_RUN) begin
      element_q <= '0;
      count_q   <= '0;
      phase_q   <= 1'b0;
    end else if (two_ops && !phase_q) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= 1'b0;
      count_q <= count_q + 8'd1;
      if (count_q == 8'hFF) begin
        element_q <= element_q + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast bus
  // --------------------------------------------------------------------------

  // The register banks run the same element on their first 64 words only,
  // so one background bit serves both macro types.
  logic       ram_en_q;
  logic       rf_en_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_en_q <= 1'b0;
      rf_en_q  <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      ram_en_q <= (state_q == ST_RUN);
      rf_en_q  <= (state_q == ST_RUN) && (count_q[7:6] == 2'd0);
      clear_q  <= (state_q == ST_DRAIN) && engine_idle;
    end
  end

  always_ff @(posedge clk) begin
    we_q   <= op_write;
    addr_q <= op_addr;
    data_q <= op_data;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign rf_en      = rf_en_q;
  assign rf_we      = we_q;
  assign rf_addr    = addr_q[5:0];
  assign ram_en     = ram_en_q;
  assign ram_we     = we_q;
  assign ram_addr   = addr_q;
  assign data       = data_q;
  assign clear      = clear_q;
  assign bist_en    = bist_en_q;
  assign busy       = (state_q != ST_IDLE);
  assign hold_ops   = busy;
  assign clk_en_req = busy;
  assign done       = done_q;
  assign fail       = |failmap_q;

endmodule
