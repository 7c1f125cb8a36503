// ----------------------------------------------------------------------------
// ve_link_buffer.sv
// Pointer FIFO between a link and the sequencer
// ----------------------------------------------------------------------------

module ve_link_buffer #(
  parameter int WIDTH      = 128,
  parameter int DEPTH      = 2,
  parameter bit LATE_INPUT = 1'b0,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  // An output register takes one entry out of the pointer store
  localparam int STORE      = OUTPUT_REG ? DEPTH - 1 : DEPTH;
  localparam int PTR_BITS   = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      data_q [STORE];
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic [WIDTH-1:0]      stored_head;

  logic                  push;
  logic                  store_push;
  logic                  store_pop;
  logic                  load;

  assign push = in_valid && in_ready;

  // A late link input only marks the entry valid, while the free entry takes
  // the data every cycle, to keep the valid signal off the data enables.
  assign load = LATE_INPUT ? (stored_q != COUNT_BITS'(STORE)) : store_push;

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (load && write_ptr_q == PTR_BITS'(i)) begin
        data_q[i] <= in_data;
      end
    end
  end

  always_comb begin
    stored_head = data_q[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        stored_head = data_q[i];
      end
    end
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      stored_q    <= '0;
    end else begin
      if (store_push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(STORE - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (store_pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(STORE - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      stored_q <= stored_q + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
    end
  end

  // Head
  if (OUTPUT_REG) begin : g_output_reg

    logic             head_valid_q;
    logic [WIDTH-1:0] head_data_q;
    logic             head_free;

    // The head refills whenever it is empty or taken, from the store or, when
    // that is empty, straight from the input.
    assign head_free  = !head_valid_q || out_ready;
    assign store_pop  = head_free && stored_q != '0;
    assign store_push = push && !(head_free && stored_q == '0);
    assign in_ready   = stored_q != COUNT_BITS'(STORE);
    assign out_valid  = head_valid_q;
    assign out_data   = head_data_q;
    assign count      = stored_q + COUNT_BITS'(head_valid_q);

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid_q <= 1'b0;
      end else if (head_free) begin
        head_valid_q <= stored_q != '0 || push;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free && (stored_q != '0 || push)) begin
        head_data_q <= (stored_q != '0) ? stored_head : in_data;
      end
    end

  end else begin : g_output_mux

    assign store_pop  = out_valid && out_ready;
    assign store_push = push;
    assign in_ready   = stored_q != COUNT_BITS'(STORE);
    assign out_valid  = stored_q != '0;
    assign out_data   = stored_head;
    assign count      = stored_q;

  end

endmodule
