// ============================================================================
// edec_scan_shift_tb.sv
// Patterns shifted through every scan chain, gate level
// ============================================================================

`timescale 1ns/1ps

module edec_scan_shift_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  CHAINS          = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES    = 16;
  localparam int  SETTLE_CYCLES   = 4;
  localparam int  MARGIN_BITS     = 32;
  localparam int  PATTERNS        = 2;
  localparam int  STREAM_LIMIT    = 65536;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         tester_clock = 1'b0;
  wire          core_clk;
  wire          ahb_clk;
  logic         core_rst_n = 1'b0;
  logic         ahb_rst_n  = 1'b0;

  logic         cmd0_valid = 1'b0;
  logic         cmd1_valid = 1'b0;
  logic [31:0]  cmd0_data  = '0;
  logic [31:0]  cmd1_data  = '0;
  logic         sym0_ready = 1'b0;
  logic         sym1_ready = 1'b0;
  logic         td_tvalid  = 1'b0;
  logic [63:0]  td_tdata   = '0;
  logic [1:0]   td_tdest   = '0;
  logic         td_tlast   = 1'b0;
  logic         sr_save_ready = 1'b0;
  logic         sr_rest_valid = 1'b0;
  logic [127:0] sr_rest_data  = '0;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b1;
  logic [7:0]   scan_in    = '0;

  wire          cmd0_ready, cmd1_ready;
  wire          sym0_valid, sym1_valid;
  wire  [15:0]  sym0_data, sym1_data;
  wire          td_tready;
  wire  [3:0]   td_space;
  wire          sr_save_valid;
  wire  [127:0] sr_save_data;
  wire  [1:0]   sr_save_thread;
  wire          sr_rest_request;
  wire  [1:0]   sr_rest_thread;
  wire          sr_rest_ready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  edec dut (.*);

  // --------------------------------------------------------------------------
  // Tester clock
  // --------------------------------------------------------------------------
  // Both clocks come from one tester edge in scan shift.
  assign core_clk = tester_clock;
  assign ahb_clk  = tester_clock;

  always #(SHIFT_PERIOD_NS / 2.0) tester_clock = ~tester_clock;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  int   length     [CHAINS];
  int   inversions [CHAINS];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   first_bad  [CHAINS];
  logic stream     [CHAINS * STREAM_LIMIT];
  int   longest;
  int   pattern_bits;
  int   cycles;

  function automatic int read_plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("SCAN_SHIFT no +%s", name);
      $finish;
    end
    return value;
  endfunction

  // xorshift32, one generator for each chain
  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Alternating bits first, then a pseudo-random pattern, then random fill
  // until the last pattern bit has left the longest chain
  task automatic build_streams();
    logic [31:0] random_state;
    for (int c = 0; c < CHAINS; c++) begin
      random_state = 32'h1357_9bdf ^ (32'h9e37_79b9 * (c + 1));
      for (int n = 0; n < cycles; n++) begin
        random_state = next_random(random_state);
        if (n < pattern_bits)
          stream[c * STREAM_LIMIT + n] = (n + c) % 2;
        else
          stream[c * STREAM_LIMIT + n] = random_state[31];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int failures = 0;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c]     = read_plusarg($sformatf("length%0d", c));
      inversions[c] = read_plusarg($sformatf("inversions%0d", c));
      compared[c]   = 0;
      mismatches[c] = 0;
      first_bad[c]  = -1;
      if (length[c] > longest) longest = length[c];
    end
    pattern_bits = longest + MARGIN_BITS;
    cycles       = PATTERNS * pattern_bits + longest + 1;
    if (cycles > STREAM_LIMIT) begin
      $display("SCAN_SHIFT chains of %0d flops exceed the stream of %0d bits", longest, STREAM_LIMIT);
      $finish;
    end
    build_streams();

    // Resets in scan shift, where scan_mode bypasses the synchronizers and
    // the release is placed half a period clear of the edges
    repeat (RESET_CYCLES) @(posedge tester_clock);
    @(negedge tester_clock);
    core_rst_n = 1'b1;
    ahb_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge tester_clock);
    @(negedge tester_clock);
    scan_en = 1'b1;
    $display("SCAN_SHIFT reset for %0d cycles, shifting %0d cycles at %0.1f ns, %0d patterns of %0d bits",
             RESET_CYCLES, cycles, SHIFT_PERIOD_NS, PATTERNS, pattern_bits);

    // The output sampled before edge n holds the bit driven before edge n - length
    for (int n = 0; n < cycles; n++) begin
      @(negedge tester_clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          logic expected;
          expected = stream[c * STREAM_LIMIT + n - length[c]] ^ inversions[c][0];
          compared[c]++;
          if (scan_out[c] != expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = n;
          end
        end
        scan_in[c] = stream[c * STREAM_LIMIT + n];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      string result;
      result = "PASS";
      if (mismatches[c] != 0 || compared[c] < PATTERNS * pattern_bits) begin
        failures++;
        result = $sformatf("FAIL from shift cycle %0d", first_bad[c]);
      end
      $display("SCAN_SHIFT chain %0d  length %5d  inversions %5d  compared %6d  mismatches %6d  %s",
               c, length[c], inversions[c], compared[c], mismatches[c], result);
    end
    if (failures == 0) $display("SCAN_SHIFT simulation PASS");
    else               $display("SCAN_SHIFT simulation FAIL %0d chains", failures);
    $finish;
  end

endmodule
