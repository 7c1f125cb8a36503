// ----------------------------------------------------------------------------
// ring_if.sv
// Configuration ring node, registers and core shadows
// ----------------------------------------------------------------------------

module ring_if
  import ve_pkg::*;
(
  input  logic                               ring_clk,
  input  logic                               ring_reset,
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               ring_pin_reset,
  input  logic [7:0]                         ring_in,
  output logic [7:0]                         ring_out,
  output logic                               cfg_valid,
  output logic [17:0]                        cfg_scr_x,
  output logic [17:0]                        cfg_scr_y,
  output logic [11*CORRELATORS_PER_LANE-1:0] cfg_code,
  output logic                               bist_start,
  output logic                               clear_illegal,
  input  logic                               st_bist_busy,
  input  logic                               st_bist_done,
  input  logic                               st_bist_fail,
  input  logic                               st_illegal_op,
  input  logic [31:0]                        st_bist_failmap,
  input  logic [31:0]                        st_bist_cycles
);

  localparam int N           = CORRELATORS_PER_LANE;
  localparam int CFG_BITS    = 18 + 18 + 11 * N + 2;
  localparam int STATUS_BITS = 5 + 32 + 32;

  localparam logic [5:0]  HOP_SERVED = 6'd63;
  localparam logic [31:0] ID_VALUE   = {16'h5645, 8'(N), 8'h01};

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------

  logic [2:0]  position_q;
  logic        own_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] word_q;
  logic [7:0]  ring_out_q;
  logic        start_byte;
  logic [5:0]  hop;
  logic        data_byte;
  logic [31:0] write_word;
  logic        write_now;

  assign start_byte = (position_q == 3'd0) && ring_in[7];
  assign hop        = ring_in[5:0];
  assign data_byte  = (position_q >= 3'd2);
  assign write_word = {ring_in, word_q[31:8]};
  assign write_now  = (position_q == 3'd5) && own_q && write_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position_q <= '0;
    end else if (start_byte) begin
      position_q <= 3'd1;
    end else if (position_q == 3'd5) begin
      position_q <= '0;
    end else if (position_q != 3'd0) begin
      position_q <= position_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      own_q   <= 1'b0;
      write_q <= 1'b0;
    end else if (start_byte) begin
      own_q   <= (hop == 6'd0);
      write_q <= ring_in[6];
    end
  end

  // Address byte loads the read value, data bytes shift in from the top
  logic [31:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      address_q <= '0;
    end else if (position_q == 3'd1) begin
      address_q <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (position_q == 3'd1) begin
      word_q <= read_value;
    end else if (data_byte) begin
      word_q <= write_word;
    end
  end

  // Forwarding
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_q <= '0;
    end else if (start_byte && hop == 6'd0) begin
      ring_out_q <= {ring_in[7:6], HOP_SERVED};
    end else if (start_byte && hop != HOP_SERVED) begin
      ring_out_q <= {ring_in[7:6], hop - 6'd1};
    end else if (data_byte && own_q && !write_q) begin
      ring_out_q <= word_q[7:0];
    end else begin
      ring_out_q <= ring_in;
    end
  end

  assign ring_out = ring_out_q;

  // --------------------------------------------------------------------------
  // Ring registers
  // --------------------------------------------------------------------------

  logic [17:0]    scr_x_q;
  logic [17:0]    scr_y_q;
  logic [11*N-1:0] code_q;
  logic           config_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scr_x_q <= 18'h00001;
      scr_y_q <= 18'h3FFFF;
    end else if (write_now && address_q == RR_SCR_X_INIT) begin
      scr_x_q <= write_word[17:0];
    end else if (write_now && address_q == RR_SCR_Y_INIT) begin
      scr_y_q <= write_word[17:0];
    end
  end

  for (genvar k = 0; k < N; k++) begin : g_code
    always_ff @(posedge ring_clk) begin
      if (ring_reset) begin
        code_q[11*k +: 11] <= '0;
      end else if (write_now && address_q == RR_CODE_BASE + 8'(k)) begin
        code_q[11*k +: 11] <= write_word[10:0];
      end
    end
  end

  assign config_write = write_now
                      && (address_q == RR_SCR_X_INIT
                       || address_q == RR_SCR_Y_INIT
                       || (address_q >= RR_CODE_BASE && address_q < RR_CODE_BASE + 8'(N)));

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic        status_busy_q;
  logic        status_done_q;
  logic        status_fail_q;
  logic        status_illegal_q;
  logic        status_ready_q;
  logic [31:0] status_failmap_q;
  logic [31:0] status_cycles_q;
  logic        cfg_synced;

  always_comb begin
    read_value = '0;
    unique case (ring_in)
      RR_ID:           read_value = ID_VALUE;
      RR_STATUS:       read_value = {26'd0, cfg_synced, status_ready_q, status_illegal_q,
                                     status_fail_q, status_done_q, status_busy_q};
      RR_BIST_FAILMAP: read_value = status_failmap_q;
      RR_BIST_CYCLES:  read_value = status_cycles_q;
      RR_SCR_X_INIT:   read_value = {14'd0, scr_x_q};
      RR_SCR_Y_INIT:   read_value = {14'd0, scr_y_q};
      default: begin
        for (int k = 0; k < N; k++) begin
          if (ring_in == RR_CODE_BASE + 8'(k)) begin
            read_value = {21'd0, code_q[11*k +: 11]};
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, ring side
  // --------------------------------------------------------------------------

  // A ring reset leaves a transfer pending, so the defaults reach the core.
  logic                cfg_pending_q;
  logic                start_pending_q;
  logic                clear_pending_q;
  logic                cfg_req_q;
  logic [CFG_BITS-1:0] cfg_snapshot_q;
  logic                cfg_ack_sync;
  logic                core_ready_sync;
  logic                cfg_idle;
  logic                cfg_launch;
  logic                control_write;

  assign control_write = write_now && (address_q == RR_CONTROL);
  assign cfg_idle      = !cfg_req_q && !cfg_ack_sync;
  assign cfg_launch    = cfg_idle && (cfg_pending_q || start_pending_q || clear_pending_q || !core_ready_sync);
  assign cfg_synced    = cfg_idle && !cfg_pending_q && !start_pending_q && !clear_pending_q && core_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cfg_pending_q <= 1'b1;
    end else if (config_write) begin
      cfg_pending_q <= 1'b1;
    end else if (cfg_launch) begin
      cfg_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      start_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else if (control_write) begin
      start_pending_q <= start_pending_q | write_word[0];
      clear_pending_q <= clear_pending_q | write_word[1];
    end else if (cfg_launch) begin
      start_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_launch) begin
      cfg_req_q <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req_q <= 1'b0;
    end
  end

  // Held stable while the request is up
  always_ff @(posedge ring_clk) begin
    if (cfg_launch) begin
      cfg_snapshot_q <= {clear_pending_q, start_pending_q, code_q, scr_y_q, scr_x_q};
    end
  end

  // --------------------------------------------------------------------------
  // Status transfer, ring side
  // --------------------------------------------------------------------------

  logic                   status_req_sync;
  logic                   status_ack_q;
  logic [STATUS_BITS-1:0] status_snapshot_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_busy_q    <= 1'b0;
      status_done_q    <= 1'b0;
      status_fail_q    <= 1'b0;
      status_illegal_q <= 1'b0;
      status_ready_q   <= 1'b0;
      status_failmap_q <= '0;
      status_cycles_q  <= '0;
    end else if (status_req_sync && !status_ack_q) begin
      {status_cycles_q, status_failmap_q, status_ready_q, status_illegal_q,
       status_fail_q, status_done_q, status_busy_q} <= status_snapshot_q;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers into the ring domain
  // --------------------------------------------------------------------------

  logic cfg_ack_q;
  logic status_req_q;

  sync_2ff u_sync_cfg_ack (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (cfg_ack_q),
    .q     (cfg_ack_sync)
  );

  sync_2ff u_sync_core_ready (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (cfg_valid),
    .q     (core_ready_sync)
  );

  sync_2ff u_sync_status_req (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // The core ends of both handshakes follow the ring reset, not the core
  // reset. A short core reset could otherwise restart a transfer while the
  // slower ring side still sees the old request.
  //
  // The ring side is reset two ring_clk edges after its pin falls, and
  // ring_reset reaches this side two clk edges later still. The pin's own copy
  // on clk holds these ends in reset meanwhile, so a core that leaves reset
  // first takes nothing from the ring side's power-up state.
  logic ring_reset_core;
  logic ring_down;
  logic cfg_req_sync;
  logic status_ack_sync;

  sync_2ff u_sync_ring_reset (
    .clk   (clk),
    .reset (1'b0),
    .d     (ring_reset),
    .q     (ring_reset_core)
  );

  assign ring_down = ring_reset_core || ring_pin_reset;

  sync_2ff u_sync_cfg_req (
    .clk   (clk),
    .reset (ring_down),
    .d     (cfg_req_q),
    .q     (cfg_req_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk   (clk),
    .reset (ring_down),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Configuration transfer, core side
  // --------------------------------------------------------------------------

  // The acknowledge holds during a core reset, so a transfer that arrives
  // then is taken again, with its control pulses, once the reset ends.
  logic                cfg_capture;
  logic                cfg_valid_q;
  logic                bist_start_q;
  logic                clear_illegal_q;
  logic [CFG_BITS-3:0] shadow_q;

  assign cfg_capture = cfg_req_sync && !cfg_ack_q && !ring_down;

  always_ff @(posedge clk) begin
    if (ring_down) begin
      cfg_ack_q <= 1'b0;
    end else if (!core_reset) begin
      cfg_ack_q <= cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      shadow_q <= cfg_snapshot_q[CFG_BITS-3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid_q     <= 1'b0;
      bist_start_q    <= 1'b0;
      clear_illegal_q <= 1'b0;
    end else begin
      cfg_valid_q     <= cfg_valid_q | cfg_capture;
      bist_start_q    <= cfg_capture & cfg_snapshot_q[CFG_BITS-2];
      clear_illegal_q <= cfg_capture & cfg_snapshot_q[CFG_BITS-1];
    end
  end

  assign cfg_valid     = cfg_valid_q;
  assign cfg_scr_x     = shadow_q[17:0];
  assign cfg_scr_y     = shadow_q[35:18];
  assign cfg_code      = shadow_q[36 +: 11*N];
  assign bist_start    = bist_start_q;
  assign clear_illegal = clear_illegal_q;

  // --------------------------------------------------------------------------
  // Status transfer, core side
  // --------------------------------------------------------------------------

  logic status_launch;

  assign status_launch = !status_req_q && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (ring_down) begin
      status_req_q <= 1'b0;
    end else if (status_launch) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_snapshot_q <= {st_bist_cycles, st_bist_failmap, cfg_valid_q, st_illegal_op,
                            st_bist_fail, st_bist_done, st_bist_busy};
    end
  end

endmodule
