// ============================================================================
// edec_four_state_tb.sv
// Known control outputs after reset, gate level
// ============================================================================

`timescale 1ns/1ps

module edec_four_state_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD_NS    = 1.25;
  localparam real AHB_PERIOD_NS     = 2.0;
  localparam int  RESET_AHB_CYCLES  = 16;
  localparam int  IDLE_CORE_CYCLES  = 32;
  localparam int  CHECK_CORE_CYCLES = 32;
  // Release sits 0.3 ns after the last reset cycle, clear of both clocks' edges
  localparam real RELEASE_OFFSET_NS = 0.3;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         ahb_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_rst_n  = 1'b0;

  logic         cmd0_valid = 1'b0;
  logic         cmd1_valid = 1'b0;
  logic [31:0]  cmd0_data  = '0;
  logic [31:0]  cmd1_data  = '0;
  logic         sym0_ready = 1'b1;
  logic         sym1_ready = 1'b1;
  logic         td_tvalid  = 1'b0;
  logic [63:0]  td_tdata   = '0;
  logic [1:0]   td_tdest   = '0;
  logic         td_tlast   = 1'b0;
  logic         sr_save_ready = 1'b1;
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
  logic         scan_mode  = 1'b0;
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

  edec_vector_ports netlist (.*);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(AHB_PERIOD_NS / 2.0)  ahb_clk  = ~ahb_clk;

  initial begin
    #(RESET_AHB_CYCLES * AHB_PERIOD_NS + RELEASE_OFFSET_NS);
    core_rst_n = 1'b1;
    ahb_rst_n  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 12;

  string       output_name  [OUTPUTS] = '{"cmd0_ready", "cmd1_ready", "sym0_valid", "sym1_valid",
                                          "td_tready", "td_space", "sr_save_valid", "sr_rest_request",
                                          "sr_rest_ready", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  logic  [7:0] output_value [OUTPUTS];
  logic  [7:0] first_unknown[OUTPUTS];
  bit          seen_unknown [OUTPUTS];
  real         unknown_time [OUTPUTS];

  string       scan_name    [2] = '{"scan_en", "scan_mode"};
  logic        scan_control [2];

  always_comb begin
    output_value[0]  = {7'd0, cmd0_ready};
    output_value[1]  = {7'd0, cmd1_ready};
    output_value[2]  = {7'd0, sym0_valid};
    output_value[3]  = {7'd0, sym1_valid};
    output_value[4]  = {7'd0, td_tready};
    output_value[5]  = {4'd0, td_space};
    output_value[6]  = {7'd0, sr_save_valid};
    output_value[7]  = {7'd0, sr_rest_request};
    output_value[8]  = {7'd0, sr_rest_ready};
    output_value[9]  = {7'd0, ahb_hreadyout};
    output_value[10] = {7'd0, ahb_hresp};
    output_value[11] = scan_out;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int   failures         = 0;
  int   unknown_at_start = 0;
  int   flops;
  int   unknown_flops;
  event census;

  initial begin
    foreach (seen_unknown[i]) seen_unknown[i] = 1'b0;

    // Fail if no output is unknown before the first clock edge, since the
    // cell models would then be giving their state an initial value.
    #(CORE_PERIOD_NS / 4.0);
    for (int i = 0; i < OUTPUTS; i++)
      if ($isunknown(output_value[i])) unknown_at_start++;
    $display("FOUR_STATE unknown before the first edge %0d of %0d outputs", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) failures++;

    wait (core_rst_n && ahb_rst_n);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    // Sample in the middle of each low phase, away from both clocks' edges
    repeat (CHECK_CORE_CYCLES) begin
      @(negedge core_clk);
      #(CORE_PERIOD_NS / 4.0);
      for (int i = 0; i < OUTPUTS; i++)
        if (!seen_unknown[i] && $isunknown(output_value[i])) begin
          seen_unknown[i]  = 1'b1;
          first_unknown[i] = output_value[i];
          unknown_time[i]  = $realtime;
        end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (seen_unknown[i]) begin
        failures++;
        $display("FOUR_STATE %-16s UNKNOWN  %b at %0.3f ns", output_name[i], first_unknown[i], unknown_time[i]);
      end else
        $display("FOUR_STATE %-16s known    %b", output_name[i], output_value[i]);
    end
    // Scan controls at the netlist
    scan_control[0] = netlist.dut.scan_en;
    scan_control[1] = netlist.dut.scan_mode;
    foreach (scan_control[i]) begin
      if (scan_control[i] !== 1'b0) failures++;
      $display("FOUR_STATE %-16s %s %b", scan_name[i], scan_control[i] === 1'b0 ? "held low" : "NOT LOW ", scan_control[i]);
    end
    -> census;
    #0;
    $display("FOUR_STATE %-16s unjudged %h", "ahb_hrdata", ahb_hrdata);
    $display("FOUR_STATE flops unknown %0d of %0d, unjudged", unknown_flops, flops);
    $display("FOUR_STATE checked from %0.3f ns to %0.3f ns, %0d unknown",
             $realtime - CHECK_CORE_CYCLES * CORE_PERIOD_NS, $realtime, failures);
    if (failures == 0) $display("FOUR_STATE PASS");
    else               $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
