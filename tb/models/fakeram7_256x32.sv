// ----------------------------------------------------------------------------
// fakeram7_256x32.sv
// Behavioural model of the 256x32 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // ==========================================================================
  // Injected faults
  // ==========================================================================

  localparam int FAULTS_MAX = 4;

  typedef enum logic [1:0] {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_ADDRESS
  } fault_kind_t;

  fault_kind_t fault_kind    [FAULTS_MAX];
  logic [7:0]  fault_address [FAULTS_MAX];
  logic [4:0]  fault_bit     [FAULTS_MAX];

  // First digit after key in the instance path, else -1
  function automatic int index_after(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++)
          if (path.getc(j) >= "0" && path.getc(j) <= "9")
            return int'(path.getc(j) - "0");
        return -1;
      end
    end
    return -1;
  endfunction

  // Entries of +macro_fault are PARTITION:MACRO:KIND:ADDRESS:BIT, separated
  // by commas. Every instance reads the whole list and keeps its own entries.
  initial begin : fault_setup
    string path;
    string list;
    string entry;
    string fields;
    string kind;
    int    start;
    int    count;
    int    partition;
    int    macro;
    int    address;
    int    data_bit;
    int    own_partition;
    int    own_macro;

    for (int f = 0; f < FAULTS_MAX; f++) begin
      fault_kind[f]    = FAULT_NONE;
      fault_address[f] = '0;
      fault_bit[f]     = '0;
    end

    path          = $sformatf("%m");
    own_partition = index_after(path, "u_lane_pair_");
    own_macro     = index_after(path, "g_macro");
    if (own_macro >= 0)
      own_macro += 2;

    if ($value$plusargs("macro_fault=%s", list)) begin
      count = 0;
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list.getc(i) != ",")
          continue;
        entry = list.substr(start, i - 1);
        start = i + 1;
        fields = entry;
        for (int c = 0; c < fields.len(); c++)
          if (fields.getc(c) == ":")
            fields.putc(c, " ");
        if ($sscanf(fields, "%d %d %s %d %d", partition, macro, kind, address, data_bit) != 5 ||
            partition < 0 || partition > 7 || macro < 0 || macro > 3 ||
            (kind != "sa0" && kind != "sa1" && kind != "af"))
          $fatal(1, "macro_fault entry '%s' is not PARTITION:MACRO:sa0|sa1|af:ADDRESS:BIT", entry);
        if (partition != own_partition || macro != own_macro)
          continue;

        // Address fault: ADDRESS reaches the word whose address differs in bit BIT
        if (address < 0 || address > 255 || data_bit < 0 || data_bit > (kind == "af" ? 7 : 31))
          $fatal(1, "macro_fault entry '%s' is outside the 256x32 array", entry);
        if (count == FAULTS_MAX)
          $fatal(1, "more than %0d faults in %s", FAULTS_MAX, path);
        fault_kind[count]    = kind == "sa0" ? FAULT_STUCK0 : kind == "sa1" ? FAULT_STUCK1 : FAULT_ADDRESS;
        fault_address[count] = 8'(address);
        fault_bit[count]     = 5'(data_bit);
        count++;
        $display("macro fault %s, word %0d, bit %0d, placed in partition %0d macro %0d (%s)",
                 kind, address, data_bit, partition, macro, path);
      end
    end
  end

  function automatic logic [7:0] decoded(input logic [7:0] address);
    logic [7:0] word;
    word = address;
    for (int f = 0; f < FAULTS_MAX; f++)
      if (fault_kind[f] == FAULT_ADDRESS && address == fault_address[f])
        word = address ^ (8'd1 << fault_bit[f][2:0]);
    return word;
  endfunction

  function automatic logic [31:0] sensed(input logic [7:0] word, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    for (int f = 0; f < FAULTS_MAX; f++)
      if ((fault_kind[f] == FAULT_STUCK0 || fault_kind[f] == FAULT_STUCK1) && word == fault_address[f])
        value[fault_bit[f]] = (fault_kind[f] == FAULT_STUCK1);
    return value;
  endfunction

  // ==========================================================================
  // Reads of unwritten words
  // ==========================================================================

  // Every read must hit a word written since power-up, because the trellis
  // and the memory test write each word before they read it. An enable that
  // is on without such an access reads stale words and fails here. The check
  // arms after 16 clock edges, so that the random state of a gate-level run
  // before its reset acts is not judged, and +macro_reads_unchecked turns it
  // off for scan runs, which drive the pins from shifted flops.
  localparam int ARM_EDGES = 16;

  logic [255:0] written = '0;
  int           edges   = 0;
  bit           checked;

  initial checked = !$test$plusargs("macro_reads_unchecked");

  always_ff @(posedge clk) begin
    if (edges < ARM_EDGES)
      edges <= edges + 1;
    if (ce_in && we_in)
      written[addr_in] <= 1'b1;
    if (checked && edges == ARM_EDGES && ce_in && !we_in && !written[addr_in])
      $error("%m: read of word %0d, which nothing has written", addr_in);
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  // A write cycle also returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= sensed(decoded(addr_in), memory[decoded(addr_in)]);
      if (we_in) begin
        memory[decoded(addr_in)] <= wd_in;
      end
    end
  end

endmodule
