// ============================================================================
// edec_tb.sv
// Self-checking top-level testbench of edec
// ============================================================================

`timescale 1ns / 1ps

module edec_tb;

  import edec_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  logic         core_clk   = 1'b0;
  logic         ahb_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ahb_rst_n  = 1'b1;

  logic [1:0]   cmd_valid;
  logic [1:0]   cmd_ready;
  logic [31:0]  cmd_data [2];
  logic [1:0]   sym_valid;
  logic [1:0]   sym_ready;
  logic [15:0]  sym_data [2];

  logic         td_tvalid;
  logic         td_tready;
  logic [63:0]  td_tdata;
  logic [1:0]   td_tdest;
  logic         td_tlast;
  logic [3:0]   td_space;

  logic         sr_save_valid;
  logic         sr_save_ready;
  logic [127:0] sr_save_data;
  logic [1:0]   sr_save_thread;
  logic         sr_rest_request;
  logic [1:0]   sr_rest_thread;
  logic         sr_rest_valid;
  logic         sr_rest_ready;
  logic [127:0] sr_rest_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [7:0]   scan_in    = 8'd0;
  logic [7:0]   scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  edec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ahb_clk         (ahb_clk),
    .ahb_rst_n       (ahb_rst_n),
    .cmd0_valid      (cmd_valid[0]),
    .cmd0_ready      (cmd_ready[0]),
    .cmd0_data       (cmd_data[0]),
    .cmd1_valid      (cmd_valid[1]),
    .cmd1_ready      (cmd_ready[1]),
    .cmd1_data       (cmd_data[1]),
    .sym0_valid      (sym_valid[0]),
    .sym0_ready      (sym_ready[0]),
    .sym0_data       (sym_data[0]),
    .sym1_valid      (sym_valid[1]),
    .sym1_ready      (sym_ready[1]),
    .sym1_data       (sym_data[1]),
    .td_tvalid       (td_tvalid),
    .td_tready       (td_tready),
    .td_tdata        (td_tdata),
    .td_tdest        (td_tdest),
    .td_tlast        (td_tlast),
    .td_space        (td_space),
    .sr_save_valid   (sr_save_valid),
    .sr_save_ready   (sr_save_ready),
    .sr_save_data    (sr_save_data),
    .sr_save_thread  (sr_save_thread),
    .sr_rest_request (sr_rest_request),
    .sr_rest_thread  (sr_rest_thread),
    .sr_rest_valid   (sr_rest_valid),
    .sr_rest_ready   (sr_rest_ready),
    .sr_rest_data    (sr_rest_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string        test_name;
  int           seed;
  real          period_ns;
  real          ahb_period_ns;
  real          reset_length_ns;
  random_source random;

  // Traffic shaping of the bench's own ports
  int           command_gap_percent;
  int           result_stall_percent;
  int           tile_gap_percent;
  int           save_stall_percent;
  int           restore_gap_percent;
  int           save_hold_beat;
  int           save_hold_cycles;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The AHB clock starts at a phase that depends on the seed, and in the
  // reset runs it is detuned slightly so that resets meet every phase of the
  // crossings.
  real ahb_detune = 1.0;

  initial begin
    #0.001;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.001;
    #(0.137 * (seed % 7));
    forever #(ahb_period_ns * ahb_detune / 2.0) ahb_clk = ~ahb_clk;
  end

  longint core_cycle = 0;
  longint ahb_cycle  = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ahb_clk)
    ahb_cycle <= ahb_cycle + 1;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0d ns, core cycle %0d] MISMATCH %s", $time, core_cycle, message);
    if (failures == 40)
      $display("further mismatches are counted but not printed");
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Run time limit
  real watchdog_ns = 2000000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    report_pending();
    finish_run();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    command_t command;
    longint   accept_edge;
    int       index;
    int       ahead;
  } flight_t;

  thread_stream streams       [NUM_THREADS];
  flight_t      in_flight     [NUM_THREADS][$];
  int           sent          [NUM_THREADS];
  int           results       [NUM_THREADS];
  int           symbols_done  [NUM_THREADS];
  int           contexts_done [NUM_THREADS];
  longint       last_result_edge;
  longint       last_progress_edge;
  bit           traffic_enable = 1'b0;
  int           epoch          = 0;
  bit           tile_hold     [NUM_THREADS];
  bit           gate_open     [8];
  bit [3:0]     gate_members  [8];
  bit           context_barrier = 1'b1;
  int           restore_armed [NUM_THREADS];
  int           save_armed    [NUM_THREADS];
  context_set   parked        [NUM_THREADS][2];
  longint       first_command_edge;
  longint       first_beat_edge;

  // Release edges R of the interface specification, section 10.4
  longint       core_release_edge = 0;
  longint       ahb_release_edge  = 0;

  // Window of the workload figure
  bit           window_open   = 1'b0;
  longint       window_symbols;
  int           window_switches [NUM_THREADS];

  // Latency probes
  longint       probe_delay  [$];
  longint       probe_accept [$];

  // Edges seen at the ports for the exact-timing checks
  longint       last_accept_edge [NUM_THREADS];
  bit           record_edges = 1'b0;
  longint       result_edges [NUM_THREADS][$];
  bit           result_hold [2] = '{1'b0, 1'b0};
  longint       result_open_edge [2] = '{-1, -1};
  longint       last_transfer_edge [2] = '{-1, -1};
  int           outstanding_limit [NUM_THREADS] = '{0, 0, 0, 0};
  int           beat_limit [NUM_THREADS] = '{-1, -1, -1, -1};

  function automatic void new_streams();
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t] = new(t, longint'(seed) * 1000 + epoch);
      in_flight[t].delete();
      sent[t]          = 0;
      results[t]       = 0;
      symbols_done[t]  = 0;
      contexts_done[t] = 0;
      tile_hold[t]     = 0;
      restore_armed[t] = 0;
      save_armed[t]    = 0;
      parked[t][0]     = null;
      parked[t][1]     = null;
    end
    for (int g = 0; g < 8; g++) begin
      gate_open[g]    = 0;
      gate_members[g] = '0;
    end
  endfunction

  function automatic bit all_idle();
    for (int t = 0; t < NUM_THREADS; t++)
      if (in_flight[t].size() != 0)
        return 0;
    return 1;
  endfunction

  // A completed switch counts as 500 symbols of progress
  function automatic int total_progress();
    int sum;
    sum = 0;
    for (int t = 0; t < NUM_THREADS; t++)
      sum += symbols_done[t] + 500 * contexts_done[t];
    return sum;
  endfunction

  function automatic bit all_started();
    for (int t = 0; t < NUM_THREADS; t++)
      if (contexts_done[t] == 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_done();
    for (int t = 0; t < NUM_THREADS; t++)
      if (in_flight[t].size() != 0 || streams[t].commands.size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_pending();
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (streams[t] == null)
        continue;
      $display("thread %0d: %0d sent, %0d results, %0d waiting to be sent, %0d beats unsent, %0d restores and %0d saves outstanding",
               t, sent[t], results[t], streams[t].commands.size(), streams[t].beats.size(),
               streams[t].restores.size(), streams[t].saves.size());
      if (in_flight[t].size() != 0)
        $display("thread %0d: oldest result outstanding is command %0d, %s, accepted at edge %0d, expected %s",
                 t, in_flight[t][0].index, describe_command(in_flight[t][0].command.word),
                 in_flight[t][0].accept_edge, describe_result(in_flight[t][0].command.expected));
    end
  endfunction

  // Progress watchdog
  initial begin
    forever begin
      @(negedge core_clk);
      if (all_idle() || !core_rst_n)
        last_progress_edge = core_cycle;
      else if (core_cycle - last_progress_edge > 40000) begin
        fail("no result for 40000 core cycles with commands outstanding");
        report_pending();
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Command drivers
  // ==========================================================================
  function automatic bit eligible(int t, longint next_edge);
    command_t head;
    if (streams[t] == null || streams[t].commands.size() == 0)
      return 0;
    head = streams[t].commands[0];
    if (context_barrier && in_flight[t].size() != 0 && in_flight[t][$].command.word[31:30] == MODE_CONTEXT)
      return 0;
    if (head.gate >= 0 && !gate_open[head.gate])
      return 0;
    if (outstanding_limit[t] > 0 && in_flight[t].size() >= outstanding_limit[t])
      return 0;
    if (head.wait_idle && (!all_idle() || next_edge - last_result_edge <= head.delay))
      return 0;
    if (head.parity >= 0 && (next_edge % 2) != head.parity)
      return 0;
    if (head.planned_edge >= 0 && next_edge < head.planned_edge)
      return 0;
    return 1;
  endfunction

  task automatic command_driver(int lane);
    bit       offered;
    bit       transfer;
    int       thread;
    int       turn;
    int       local_epoch;
    command_t command;
    flight_t  flight;
    offered     = 0;
    transfer    = 0;
    turn        = 0;
    local_epoch = epoch;
    cmd_valid[lane] = 1'b0;
    cmd_data[lane]  = '0;
    forever begin
      @(negedge core_clk);
      if (local_epoch != epoch) begin
        local_epoch = epoch;
        offered     = 0;
        transfer    = 0;
      end
      if (transfer) begin
        flight.command     = streams[thread].commands.pop_front();
        flight.accept_edge = core_cycle;
        flight.index       = sent[thread];
        flight.ahead       = in_flight[thread].size();
        last_accept_edge[thread] = core_cycle;
        sent[thread]++;
        if (flight.command.word[31:30] == MODE_CONTEXT) begin
          if (flight.command.word[22])
            save_armed[thread]++;
          if (flight.command.word[23])
            restore_armed[thread]++;
        end
        in_flight[thread].push_back(flight);
        if (first_command_edge < 0)
          first_command_edge = core_cycle;
        offered = 0;
      end
      if (!offered && traffic_enable && !(command_gap_percent > 0 && random.chance(command_gap_percent))) begin
        for (int k = 0; k < 2 && !offered; k++) begin
          if (eligible(2*lane + ((turn + k) % 2), core_cycle + 1)) begin
            thread  = 2*lane + ((turn + k) % 2);
            offered = 1;
          end
        end
        if (offered) begin
          turn    = (thread % 2) ^ 1;
          command = streams[thread].commands[0];
          // A probe or a planned command goes out only when the port takes it at once
          if ((command.parity >= 0 || command.planned_edge >= 0) && !cmd_ready[lane])
            offered = 0;
        end
      end
      cmd_valid[lane] = offered;
      cmd_data[lane]  = offered ? command.word : 32'(random.next());
      transfer        = offered && cmd_ready[lane];
    end
  endtask

  // ==========================================================================
  // Result monitors
  // ==========================================================================
  // Every context-complete word, with the edges that bound its switch
  typedef struct {
    int       thread;
    bit [2:0] flags;
    longint   accept_edge;
    longint   earliest_exit;
    longint   latest_exit;
    longint   presented_edge;
    bit       exact;
    int       group;
  } switch_t;

  switch_t switch_log [$];
  int      switch_group = 0;
  longint  thread_result_edge [NUM_THREADS] = '{-1, -1, -1, -1};

  // A context command leaves the queue at the first edge of its thread at
  // or after c + 2 (interface specification, section 7.2) when its thread
  // is drained. Behind commands of its thread the specification does not
  // say whether it waits for them in the queue or after it, so its exit lies
  // between that edge and one thread period after the last of their results.
  function automatic void log_switch(int thread, flight_t flight, longint edge_number);
    switch_t entry;
    longint  phase_wait;
    phase_wait           = (((flight.accept_edge - core_release_edge) % 2) == (thread % 2)) ? 0 : 1;
    entry.thread         = thread;
    entry.flags          = flight.command.word[24:22];
    entry.accept_edge    = flight.accept_edge;
    entry.earliest_exit  = flight.accept_edge + 2 + phase_wait;
    entry.presented_edge = edge_number;
    entry.group          = switch_group;
    entry.exact          = flight.ahead == 0 && (flight.command.wait_idle || contexts_done[thread] == 0);
    entry.latest_exit    = entry.exact ? entry.earliest_exit : thread_result_edge[thread] + 2;
    if (entry.latest_exit < entry.earliest_exit)
      entry.latest_exit = entry.earliest_exit;
    switch_log.push_back(entry);
  endfunction

  function automatic void take_result(int lane, bit [15:0] word, longint edge_number);
    int      thread;
    flight_t flight;
    thread = word[13:12];
    if (word[11:4] != 0 || word[15:14] == 2'd3)
      fail($sformatf("lane %0d result %s has reserved bits set", lane, describe_result(word)));
    if (thread / 2 != lane) begin
      fail($sformatf("lane %0d returned %s for a thread of the other lane", lane, describe_result(word)));
      return;
    end
    if (in_flight[thread].size() == 0) begin
      fail($sformatf("lane %0d returned %s with no command of thread %0d outstanding", lane, describe_result(word), thread));
      return;
    end
    flight = in_flight[thread].pop_front();
    results[thread]++;
    if (word[15:14] == KIND_CONTEXT)
      log_switch(thread, flight, edge_number);
    thread_result_edge[thread] = edge_number;
    if (record_edges)
      result_edges[thread].push_back(edge_number);
    last_result_edge   = edge_number;
    last_progress_edge = core_cycle;
    if (word != flight.command.expected)
      fail($sformatf("thread %0d command %0d (tile %0d), %s, accepted at edge %0d: expected %s, seen %s at edge %0d",
                     thread, flight.index, flight.command.tile, describe_command(flight.command.word),
                     flight.accept_edge, describe_result(flight.command.expected), describe_result(word), edge_number));
    if (flight.command.expected[15:14] == KIND_SYMBOL) begin
      symbols_done[thread]++;
      if (window_open)
        window_symbols++;
    end
    if (flight.command.expected[15:14] == KIND_CONTEXT) begin
      contexts_done[thread]++;
      if (window_open)
        window_switches[thread]++;
      if (flight.command.word[22])
        save_armed[thread]--;
      if (flight.command.word[23])
        restore_armed[thread]--;
    end
    if (flight.command.probe >= 0) begin
      probe_delay[flight.command.probe]  = edge_number - flight.accept_edge;
      probe_accept[flight.command.probe] = flight.accept_edge;
    end
  endfunction

  // A result is timed from the edge that first presents it, which is the
  // edge the specification's latencies count to.
  task automatic result_monitor(int lane);
    bit        transfer;
    bit        presented;
    longint    presented_edge;
    bit [15:0] word;
    int        local_epoch;
    transfer    = 0;
    presented   = 0;
    local_epoch = epoch;
    sym_ready[lane] = 1'b0;
    forever begin
      @(negedge core_clk);
      if (local_epoch != epoch) begin
        local_epoch = epoch;
        transfer    = 0;
        presented   = 0;
      end
      if (transfer) begin
        take_result(lane, word, presented_edge);
        last_transfer_edge[lane] = core_cycle;
        presented = 0;
      end
      if (sym_valid[lane] && !presented) begin
        presented      = 1;
        presented_edge = core_cycle;
      end
      // The parser's receiver is in the core domain and stops in its reset.
      // A held port takes a result only at its open edge.
      sym_ready[lane] = core_rst_n && !(result_stall_percent > 0 && random.chance(result_stall_percent))
                        && (!result_hold[lane] || core_cycle + 1 == result_open_edge[lane]);
      transfer        = sym_valid[lane] && sym_ready[lane];
      word            = sym_data[lane];
    end
  endtask

  // ==========================================================================
  // Tile-data source
  // ==========================================================================
  int       beats_sent [NUM_THREADS];
  int       space_lag     = 0;
  bit [3:0] space_ignored = '0;
  bit       tready_exempt = 1'b0;
  bit [3:0] space_history [3];

  always @(negedge core_clk) begin
    space_history[2] <= space_history[1];
    space_history[1] <= space_history[0];
    space_history[0] <= td_space;
  end

  task automatic tile_driver();
    bit       offered;
    bit       transfer;
    int       thread;
    int       turn;
    int       local_epoch;
    int       candidate;
    beat_t    beat;
    bit [3:0] seen_space;
    offered     = 0;
    transfer    = 0;
    turn        = 0;
    local_epoch = epoch;
    td_tvalid   = 1'b0;
    td_tdata    = '0;
    td_tdest    = '0;
    td_tlast    = 1'b0;
    forever begin
      @(negedge core_clk);
      if (local_epoch != epoch) begin
        local_epoch = epoch;
        offered     = 0;
        transfer    = 0;
      end
      if (transfer) begin
        void'(streams[thread].beats.pop_front());
        beats_sent[thread]++;
        if (first_beat_edge < 0)
          first_beat_edge = core_cycle;
        offered = 0;
      end
      // A source with lag d sees td_space as it was d cycles earlier
      seen_space = (space_lag == 0) ? td_space : space_history[space_lag - 1];
      seen_space = seen_space | space_ignored;
      if (!offered && traffic_enable && !(tile_gap_percent > 0 && random.chance(tile_gap_percent))) begin
        for (int k = 0; k < NUM_THREADS && !offered; k++) begin
          candidate = (turn + k) % NUM_THREADS;
          if (streams[candidate] != null && streams[candidate].beats.size() != 0
              && seen_space[candidate] && !tile_hold[candidate]
              && !(beat_limit[candidate] >= 0 && beats_sent[candidate] >= beat_limit[candidate])) begin
            thread  = candidate;
            offered = 1;
          end
        end
        if (offered) begin
          turn = (thread + 1) % NUM_THREADS;
          beat = streams[thread].beats[0];
        end
      end
      td_tvalid = offered;
      td_tdata  = offered ? beat.data : 64'(random.next());
      td_tdest  = offered ? 2'(thread) : 2'(random.below(4));
      td_tlast  = offered ? beat.last : 1'b0;
      transfer  = offered && td_tready;
    end
  endtask

  // ==========================================================================
  // Memory fabric model
  // ==========================================================================
  row_t saving     [NUM_THREADS][SET_ROWS];
  int   save_beat  [NUM_THREADS];
  int   rest_beat  [NUM_THREADS];
  int   saves_done [NUM_THREADS];
  int   rests_done [NUM_THREADS];

  function automatic void fabric_clear();
    for (int t = 0; t < NUM_THREADS; t++) begin
      save_beat[t] = 0;
      rest_beat[t] = 0;
    end
  endfunction

  function automatic void check_saved_set(int thread);
    context_set expected;
    int         wrong;
    if (streams[thread].saves.size() == 0) begin
      fail($sformatf("a whole set was saved for thread %0d with no save expected", thread));
      return;
    end
    expected = streams[thread].saves.pop_front();
    wrong    = 0;
    for (int r = 0; r < SET_ROWS; r++) begin
      if (saving[thread][r] != expected.rows[r]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("saved set %0d of thread %0d, row %0d: expected %064h, seen %064h",
                         saves_done[thread], thread, r, expected.rows[r], saving[thread][r]));
      end
    end
    if (wrong > 4)
      fail($sformatf("saved set %0d of thread %0d has %0d wrong rows", saves_done[thread], thread, wrong));
    saves_done[thread]++;
  endfunction

  task automatic save_receiver();
    bit           transfer;
    bit [127:0]   data;
    int           thread;
    int           hold;
    int           local_epoch;
    transfer    = 0;
    hold        = 0;
    local_epoch = epoch;
    sr_save_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      if (local_epoch != epoch) begin
        local_epoch = epoch;
        transfer    = 0;
        hold        = 0;
      end
      if (transfer) begin
        if (save_armed[thread] <= 0)
          fail($sformatf("save beat %0d for thread %0d with no save of that thread outstanding", save_beat[thread], thread));
        saving[thread][save_beat[thread] / 2][128 * (save_beat[thread] % 2) +: 128] = data;
        save_beat[thread]++;
        if (save_beat[thread] == SET_BEATS) begin
          check_saved_set(thread);
          save_beat[thread] = 0;
        end
        if (save_hold_beat >= 0 && save_beat[thread] == save_hold_beat)
          hold = save_hold_cycles;
      end
      if (hold > 0) begin
        hold--;
        sr_save_ready = 1'b0;
      end
      else
        sr_save_ready = core_rst_n && traffic_enable && !(save_stall_percent > 0 && random.chance(save_stall_percent));
      transfer = sr_save_valid && sr_save_ready;
      data     = sr_save_data;
      thread   = sr_save_thread;
    end
  endtask

  // After the last beat of a set the request may stay high for a cycle or
  // two, so the fabric offers nothing more until it has seen the request fall.
  bit rest_finished [NUM_THREADS];
  bit restore_hold = 1'b0;

  task automatic restore_sender();
    bit         offered;
    bit         transfer;
    int         thread;
    int         local_epoch;
    context_set set;
    // The set is read ahead of the test of offered in Verilator's code, so
    // it starts as an empty set and is never null.
    set         = new();
    offered     = 0;
    transfer    = 0;
    local_epoch = epoch;
    sr_rest_valid = 1'b0;
    sr_rest_data  = '0;
    for (int t = 0; t < NUM_THREADS; t++)
      rest_finished[t] = 0;
    forever begin
      @(negedge core_clk);
      if (local_epoch != epoch) begin
        local_epoch = epoch;
        offered     = 0;
        transfer    = 0;
        for (int t = 0; t < NUM_THREADS; t++)
          rest_finished[t] = 0;
      end
      if (transfer) begin
        rest_beat[thread]++;
        if (rest_beat[thread] == SET_BEATS) begin
          void'(streams[thread].restores.pop_front());
          rest_beat[thread]     = 0;
          rest_finished[thread] = 1;
          rests_done[thread]++;
        end
        offered = 0;
      end
      if (!sr_rest_request)
        for (int t = 0; t < NUM_THREADS; t++)
          rest_finished[t] = 0;
      if (offered && !(sr_rest_request && sr_rest_thread == 2'(thread)))
        offered = 0;
      if (!offered && traffic_enable && !restore_hold && sr_rest_request && !rest_finished[sr_rest_thread]) begin
        thread = sr_rest_thread;
        if (restore_armed[thread] <= 0 || streams[thread].restores.size() == 0)
          fail($sformatf("restore requested for thread %0d with no restore of that thread outstanding", thread));
        else if (!(restore_gap_percent > 0 && random.chance(restore_gap_percent))) begin
          set     = streams[thread].restores[0];
          offered = 1;
        end
      end
      sr_rest_valid = offered;
      sr_rest_data  = offered ? set.rows[rest_beat[thread] / 2][128 * (rest_beat[thread] % 2) +: 128] : 128'(random.next());
      transfer      = offered && sr_rest_ready;
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;

  int     ahb_wait_states  = 0;
  longint ahb_address_edge = 0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
  end

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] write_data, output bit [31:0] read_data, output int status);
    bit first_error;
    int waited;
    read_data = '0;
    @(negedge ahb_clk);
    // The slave takes address phases from edge R + 2 after its reset
    while (ahb_rst_n && ahb_cycle < ahb_release_edge + 1)
      @(negedge ahb_clk);
    waited = 0;
    while (ahb_rst_n && !ahb_hreadyout && waited < 1000) begin
      @(negedge ahb_clk);
      waited++;
    end
    if (!ahb_rst_n) begin
      status = AHB_ABANDONED;
      return;
    end
    ahb_hsel         = 1'b1;
    ahb_htrans       = 2'b10;
    ahb_haddr        = address;
    ahb_hwrite       = write;
    ahb_hsize        = size;
    ahb_address_edge = ahb_cycle + 1;
    @(negedge ahb_clk);
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwdata  = write_data;
    first_error = 0;
    waited      = 0;
    forever begin
      if (!ahb_rst_n) begin
        status = AHB_ABANDONED;
        return;
      end
      if (ahb_hreadyout) begin
        ahb_wait_states = waited;
        read_data = ahb_hrdata;
        status    = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        if (ahb_hresp && !first_error)
          fail($sformatf("AHB %s of %03h ended with a one-cycle ERROR", write ? "write" : "read", address));
        if (!ahb_hresp && first_error)
          fail($sformatf("AHB %s of %03h ended OKAY after a first ERROR cycle", write ? "write" : "read", address));
        return;
      end
      first_error = ahb_hresp;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB %s of %03h still waiting after 4000 cycles", write ? "write" : "read", address));
        status = AHB_ERROR;
        return;
      end
      @(negedge ahb_clk);
    end
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output int status);
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, status);
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output int status);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, 3'd2, data, unused, status);
  endtask

  task automatic ahb_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    int        status;
    ahb_read(address, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of %s (%03h) answered ERROR", what, address));
    else if (data != expected)
      fail($sformatf("AHB read of %s (%03h): expected %08h, seen %08h", what, address, expected, data));
  endtask

  task automatic ahb_must_write(input bit [11:0] address, input bit [31:0] data, input string what);
    int status;
    ahb_write(address, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write of %s (%03h) answered ERROR", what, address));
  endtask

  task automatic ahb_value(input bit [11:0] address, output bit [31:0] data);
    int status;
    ahb_read(address, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of %03h answered ERROR", address));
  endtask

  // Core-side registers answer ERROR until the core-in-reset flag has crossed
  task automatic wait_core_ready();
    bit [31:0] data;
    int        status;
    int        tries;
    tries = 0;
    do begin
      ahb_read(ADDRESS_STATUS, data, status);
      tries++;
    end while ((status != AHB_OKAY || data[0]) && tries < 200);
    if (tries >= 200)
      fail("STATUS still shows the core in reset 200 reads after the core reset ended");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit     check_core_reset = 1'b1;
  bit     check_ahb_reset  = 1'b1;
  int     core_reset_edges = 0;
  int     ahb_reset_edges  = 0;

  always @(posedge core_clk)
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  always @(posedge ahb_clk)
    ahb_reset_edges <= ahb_rst_n ? 0 : ahb_reset_edges + 1;

  // No port may accept or offer a transfer while its domain is in reset
  always @(negedge core_clk) begin
    if (check_core_reset && !core_rst_n && core_reset_edges >= 2) begin
      if (cmd_ready != 0 || td_tready || sr_rest_ready || td_space != 0)
        fail($sformatf("core in reset but ready is high (cmd %b, td %b, restore %b, space %b)",
                       cmd_ready, td_tready, sr_rest_ready, td_space));
      if (sym_valid != 0 || sr_save_valid || sr_rest_request)
        fail($sformatf("core in reset but an output offers a transfer (sym %b, save %b, restore request %b)",
                       sym_valid, sr_save_valid, sr_rest_request));
    end
  end

  // Handshake outputs now high, and transfers that an edge now would complete
  function automatic string high_handshake_outputs();
    string names;
    names = "";
    if (cmd_ready[0])    names = {names, " cmd0_ready"};
    if (cmd_ready[1])    names = {names, " cmd1_ready"};
    if (td_tready)       names = {names, " td_tready"};
    if (td_space != 0)   names = {names, $sformatf(" td_space=%b", td_space)};
    if (sym_valid[0])    names = {names, " sym0_valid"};
    if (sym_valid[1])    names = {names, " sym1_valid"};
    if (sr_save_valid)   names = {names, " sr_save_valid"};
    if (sr_rest_request) names = {names, " sr_rest_request"};
    if (sr_rest_ready)   names = {names, " sr_rest_ready"};
    return names;
  endfunction

  function automatic string completing_transfers();
    string names;
    names = "";
    if (cmd_valid[0] && cmd_ready[0])   names = {names, " cmd0"};
    if (cmd_valid[1] && cmd_ready[1])   names = {names, " cmd1"};
    if (sym_valid[0] && sym_ready[0])   names = {names, " sym0"};
    if (sym_valid[1] && sym_ready[1])   names = {names, " sym1"};
    if (td_tvalid && td_tready)         names = {names, " td"};
    if (sr_save_valid && sr_save_ready) names = {names, " sr_save"};
    if (sr_rest_valid && sr_rest_ready) names = {names, " sr_rest"};
    return names;
  endfunction

  // Every handshake output falls with core_rst_n and does not wait for the
  // next core edge, which would still complete a transfer (interface
  // specification, section 10.1).
  always @(negedge core_rst_n) begin
    string still_high;
    #0.05;
    still_high = high_handshake_outputs();
    if (check_core_reset && !core_rst_n && still_high != "")
      fail($sformatf("still high 50 ps after core_rst_n fell:%s", still_high));
  end

  // The AHB outputs are registers with a synchronous reset from a
  // synchronizer that clears at once, so they are checked from the first
  // ahb_clk edge after ahb_rst_n falls.
  always @(negedge ahb_clk) begin
    if (check_ahb_reset && !ahb_rst_n && ahb_reset_edges >= 1)
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB in reset but HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
  end

  // Offered outputs hold until taken (interface specification, section 1.2),
  // and td_tready stays up for a source with a lag of at most two (section 5.2).
  logic [15:0]  held_sym_data [2];
  logic [1:0]   held_sym_valid = '0;
  logic [127:0] held_save_data;
  logic [1:0]   held_save_thread;
  logic         held_save_valid = 1'b0;
  logic [1:0]   held_rest_thread;
  logic         held_rest_request = 1'b0;

  // Sampled at the rising edge, where the handshakes take place
  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_edges == 0 && core_cycle > core_release_edge + 3) begin
      for (int l = 0; l < 2; l++) begin
        if (held_sym_valid[l] && !(sym_valid[l] && sym_data[l] == held_sym_data[l]))
          fail($sformatf("lane %0d changed an offered result from %04h before it was taken", l, held_sym_data[l]));
        held_sym_valid[l] = sym_valid[l] && !sym_ready[l];
        held_sym_data[l]  = sym_data[l];
      end
      if (held_save_valid && !(sr_save_valid && sr_save_data == held_save_data && sr_save_thread == held_save_thread))
        fail("an offered save beat changed before it was taken");
      held_save_valid  = sr_save_valid && !sr_save_ready;
      held_save_data   = sr_save_data;
      held_save_thread = sr_save_thread;
      if (held_rest_request && sr_rest_request && sr_rest_thread != held_rest_thread)
        fail($sformatf("sr_rest_thread changed from %0d to %0d while sr_rest_request was high", held_rest_thread, sr_rest_thread));
      if (sr_rest_ready && !sr_rest_request)
        fail("sr_rest_ready high while sr_rest_request is low");
      held_rest_request = sr_rest_request;
      held_rest_thread  = sr_rest_thread;
      if (!td_tready && space_lag <= 2 && !tready_exempt)
        fail("td_tready fell with a tile-data source of lag two or less");
    end
    else begin
      held_sym_valid    = '0;
      held_save_valid   = 1'b0;
      held_rest_request = 1'b0;
    end
  end

  // The bench's own parser, tile source and fabric belong to the core domain
  // and restart with it.
  task automatic abort_core_traffic();
    epoch++;
    traffic_enable = 1'b0;
    new_streams();
    fabric_clear();
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    abort_core_traffic();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n        = 1'b1;
    core_release_edge = core_cycle + 1;
  endtask

  task automatic release_ahb_reset();
    @(negedge ahb_clk);
    ahb_rst_n        = 1'b1;
    ahb_release_edge = ahb_cycle + 1;
  endtask

  // Both resets fall just after time zero, before the first clock edge, so
  // that the reset synchronizers clear asynchronously from any start state.
  task automatic power_on_reset();
    #0.0005;
    core_rst_n = 1'b0;
    ahb_rst_n  = 1'b0;
    #(reset_length_ns);
    fork
      release_core_reset();
      release_ahb_reset();
    join
    repeat (4) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Stream construction
  // ==========================================================================
  function automatic mix_t av1_mix();
    mix_t mix;
    mix.adaptive_percent = 84;
    mix.fixed_percent    = 6;
    mix.literal_percent  = 10;
    mix.reuse_percent    = 30;
    mix.hot_percent      = 50;
    mix.hot_rows         = 64;
    return mix;
  endfunction

  function automatic context_set fresh_set(int thread, int index);
    context_set   set;
    random_source source;
    source = new(longint'(seed) * 7919 + thread * 131 + index + 17);
    set    = new();
    set.fill(source);
    return set;
  endfunction

  // Each thread alternates between two streams, so every restore after the
  // second brings back a set that the same thread saved earlier.
  function automatic void start_thread(int thread);
    streams[thread].switch_context(FLAG_RESTORE | FLAG_RESTART, fresh_set(thread, 0));
  endfunction

  function automatic void next_tile(int thread, bit [2:0] flags);
    int         tile;
    context_set next;
    tile = streams[thread].tiles_started;
    parked[thread][(tile - 1) % 2] = streams[thread].model.copy();
    next = (tile >= 2) ? parked[thread][tile % 2] : fresh_set(thread, tile);
    streams[thread].switch_context(flags, next);
  endfunction

  function automatic void random_symbols(int thread, int count, mix_t mix);
    for (int i = 0; i < count; i++)
      streams[thread].random_symbol(mix);
  endfunction

  function automatic void build_tiles(int thread, int tiles, int shortest, int longest, mix_t mix,
                                      bit last_save, int minimum_symbols);
    mix_t adaptive;
    int   length;
    int   tile;
    adaptive                  = mix;
    adaptive.adaptive_percent = 100;
    adaptive.fixed_percent    = 0;
    adaptive.literal_percent  = 0;
    start_thread(thread);
    tile = 0;
    while (tile < tiles || streams[thread].symbols < minimum_symbols) begin
      length = random.between(shortest, longest);
      random_symbols(thread, length / 8, adaptive);
      random_symbols(thread, length - length / 8, mix);
      tile++;
      streams[thread].trim_to_beats = random.chance(50);
      if (tile < tiles || streams[thread].symbols < minimum_symbols)
        next_tile(thread, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
    end
    if (last_save)
      streams[thread].switch_context(FLAG_SAVE, null);
    streams[thread].finish();
  endfunction

  task automatic wait_all_done(input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (!all_done() && core_cycle - start < limit_cycles)
      @(negedge core_clk);
    if (!all_done()) begin
      fail($sformatf("traffic not finished after %0d core cycles", limit_cycles));
      report_pending();
    end
  endtask

  task automatic check_streams_empty();
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (streams[t].saves.size() != 0)
        fail($sformatf("thread %0d: %0d expected saved sets never arrived", t, streams[t].saves.size()));
      if (streams[t].restores.size() != 0)
        fail($sformatf("thread %0d: %0d restore sets never taken", t, streams[t].restores.size()));
      if (save_beat[t] != 0)
        fail($sformatf("thread %0d: partial saved set of %0d beats", t, save_beat[t]));
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  task automatic read_counters(output bit [31:0] values [14]);
    for (int k = 0; k < 14; k++)
      ahb_value(12'(ADDRESS_CYCLES + 4*k), values[k]);
  endtask

  task automatic print_counters(input bit [31:0] values [14], input bit figures);
    $display("counters: cycles %0d, symbols %0d %0d, refused reads %0d %0d",
             values[0], values[1], values[2], values[3], values[4]);
    $display("counters: refused writes %0d %0d %0d %0d",
             values[5], values[6], values[7], values[8]);
    $display("counters: switch cycles %0d %0d %0d %0d, engine waits %0d",
             values[9], values[10], values[11], values[12], values[13]);
    if (figures) begin
      $display("FIGURE refused_reads %0d", values[3] + values[4]);
      $display("FIGURE refused_writes %0d", values[5] + values[6] + values[7] + values[8]);
      $display("FIGURE switch_cycles %0d", values[9] + values[10] + values[11] + values[12]);
      $display("FIGURE engine_waits %0d", values[13]);
    end
  endtask

  // ==========================================================================
  // Workload run
  // ==========================================================================
  task automatic run_workload();
    longint    start_edge;
    longint    end_edge;
    bit [31:0] values [14];
    real       rate;
    int        last_symbol [NUM_THREADS];
    power_on_reset();
    wait_core_ready();
    new_streams();
    for (int t = 0; t < NUM_THREADS; t++) begin
      build_tiles(t, 4, 8192, 24576, av1_mix(), 1'b1, 66000);
      last_symbol[t] = streams[t].symbols;
      $display("thread %0d: %0d symbols in %0d tiles, %0d beats", t, streams[t].symbols,
               streams[t].tiles_started, streams[t].beats.size());
    end
    traffic_enable = 1'b1;

    // Window opens once every thread decodes its first tile
    while (!all_started())
      @(negedge core_clk);
    window_open    = 1'b1;
    window_symbols = 0;
    start_edge     = core_cycle;
    for (int t = 0; t < NUM_THREADS; t++)
      window_switches[t] = 0;
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");

    // Window closes when the first thread runs out of symbols
    while (symbols_done[0] != last_symbol[0] && symbols_done[1] != last_symbol[1]
           && symbols_done[2] != last_symbol[2] && symbols_done[3] != last_symbol[3])
      @(negedge core_clk);
    window_open = 1'b0;
    end_edge    = core_cycle;
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");

    wait_all_done(400000);
    check_streams_empty();
    read_counters(values);
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");

    rate = real'(window_symbols) / real'(end_edge - start_edge);
    $display("window: edges %0d to %0d, %0d symbols, switches %0d %0d %0d %0d",
             start_edge, end_edge, window_symbols,
             window_switches[0], window_switches[1], window_switches[2], window_switches[3]);
    print_counters(values, 1'b1);
    for (int t = 0; t < NUM_THREADS; t++)
      if (window_switches[t] < 2)
        fail($sformatf("thread %0d switched %0d times in the window, at least 2 needed", t, window_switches[t]));
    if (values[0] < end_edge - start_edge - 100 || values[0] > end_edge - start_edge + 100)
      fail($sformatf("CYCLES counted %0d over a window of %0d core cycles", values[0], end_edge - start_edge));
    if (values[1] + values[2] < window_symbols - 400 || values[1] + values[2] > window_symbols + 400)
      fail($sformatf("SYMBOLS counted %0d over a window of %0d symbol results", values[1] + values[2], window_symbols));
    $display("FIGURE symbols_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // ==========================================================================
  // Latency run
  // ==========================================================================
  task automatic run_latency();
    int        probe;
    int        latency [NUM_THREADS][NUM_BANKS];
    int        largest;
    int        smallest;
    string     line;
    bit [31:0] values [14];
    power_on_reset();
    wait_core_ready();
    new_streams();
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].switch_context(FLAG_RESTORE | FLAG_RESTART, fresh_set(t, 0));
    end

    // Each bank is probed at both edge parities, so one probe meets its
    // thread's phase and the other waits one cycle for it.  Every probe is
    // the first symbol after a context command without flags.
    probe = 0;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int parity = 0; parity < 2; parity++) begin
          int row;
          row = b + NUM_BANKS * (2 * t + parity + 1);
          streams[t].switch_context(3'b000, null);
          streams[t].commands[$].gate      = t;
          streams[t].symbol(MODE_ADAPTIVE, row, 0, streams[t].draw(row, 0));
          streams[t].commands[$].wait_idle = 1;
          streams[t].commands[$].delay     = 6;
          streams[t].commands[$].parity    = parity;
          streams[t].commands[$].probe     = probe;
          streams[t].commands[$].gate      = t;
          probe_accept.push_back(-1);
          probe_delay.push_back(-1);
          probe++;
        end
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].finish();
    traffic_enable = 1'b1;

    // Counted from the first probe on, when only one thread runs at a time
    while (!(all_idle() && all_started()))
      @(negedge core_clk);
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");
    for (int t = 0; t < NUM_THREADS; t++) begin
      while (!(all_idle() && all_started()))
        @(negedge core_clk);
      gate_open[t] = 1;
      while (!(streams[t].commands.size() == 0 && all_idle()))
        @(negedge core_clk);
    end
    wait_all_done(100000);
    check_streams_empty();

    // No two switches overlapped and no two requests met on a bank
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");
    read_counters(values);
    print_counters(values, 1'b0);
    if (values[1] != 2 * NUM_BANKS * 2 || values[2] != 2 * NUM_BANKS * 2)
      fail($sformatf("SYMBOLS0 and SYMBOLS1 read %0d and %0d after %0d probes on each lane",
                     values[1], values[2], 2 * NUM_BANKS * 2));
    for (int k = 3; k < 9; k++)
      if (values[k] != 0)
        fail($sformatf("refusal counter at %03h reads %0d with one thread running at a time",
                       ADDRESS_CYCLES + 4 * k, values[k]));
    if (values[13] != 0)
      fail($sformatf("ENGINE_WAIT reads %0d after switches that never overlapped", values[13]));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");

    // The phase wait w follows from the release edge, as in the interface
    // specification, section 7.2
    largest  = 0;
    smallest = 1000;
    probe    = 0;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int wait_cycles;
          int measured;
          wait_cycles = (((probe_accept[probe] - core_release_edge) % 2) == (t % 2)) ? 0 : 1;
          measured    = int'(probe_delay[probe]) - wait_cycles - 5;
          if (parity == 0)
            latency[t][b] = measured;
          else if (measured != latency[t][b])
            fail($sformatf("thread %0d bank %0d: read latency %0d cycles in phase and %0d cycles with a wait",
                           t, b, latency[t][b], measured));
          probe++;
        end
        if (latency[t][b] > largest)
          largest = latency[t][b];
        if (latency[t][b] < smallest)
          smallest = latency[t][b];
        if (latency[t][b] != 5)
          fail($sformatf("thread %0d bank %0d: read latency %0d cycles, the specification gives 5", t, b, latency[t][b]));
      end
    $display("read latency in core cycles, bank by bank");
    $display("bank  thread0  thread1  thread2  thread3");
    for (int b = 0; b < NUM_BANKS; b++) begin
      line = $sformatf("%4d", b);
      for (int t = 0; t < NUM_THREADS; t++)
        line = {line, $sformatf("  %7d", latency[t][b])};
      $display("%s", line);
    end
    $display("FIGURE read_latency_cycles %0d", largest);
    $display("FIGURE read_latency_spread_cycles %0d", largest - smallest);
  endtask

  // ==========================================================================
  // Gates
  // ==========================================================================
  // A gate holds the first command of a group in each member thread until
  // every member has its gated command at the head and nothing outstanding,
  // then releases them all.
  function automatic void mark_gate(int thread, int gate);
    streams[thread].commands[$].gate = gate;
    gate_members[gate][thread] = 1'b1;
  endfunction

  // A run that orders its groups itself opens every gate but gate 0
  bit gates_by_run = 1'b0;

  task automatic gate_keeper();
    bit ready;
    forever begin
      @(negedge core_clk);
      for (int g = 0; g < 8; g++) begin
        if (gate_open[g] || gate_members[g] == 0 || (gates_by_run && g > 0))
          continue;
        ready = 1;
        for (int t = 0; t < NUM_THREADS; t++)
          if (gate_members[g][t] && !(streams[t].commands.size() != 0 && streams[t].commands[0].gate == g
                                      && in_flight[t].size() == 0))
            ready = 0;
        if (ready)
          gate_open[g] = 1;
      end
    end
  endtask

  // ==========================================================================
  // Hazard run
  // ==========================================================================
  function automatic int row_on_bank(int bank, int size, int skip);
    for (int r = bank; r < COMMAND_ROWS; r += NUM_BANKS)
      if (size == 0 || row_size(r) == size) begin
        if (skip == 0)
          return r;
        skip--;
      end
    return bank;
  endfunction

  function automatic int command_rows_on_bank(int bank);
    return (COMMAND_ROWS - 1 - bank) / NUM_BANKS + 1;
  endfunction

  // Distant row of the same bank
  function automatic int far_row(int thread, int bank);
    int last;
    last = command_rows_on_bank(bank) - 1;
    if (last > 60)
      last = 60;
    return bank + NUM_BANKS * streams[thread].random.between(40, last);
  endfunction

  // Reads of one bank from many rows, none of them forwarded
  function automatic void hammer(int thread, int bank, int count, int fixed_percent);
    int row;
    int slot;
    for (int i = 0; i < count; i++) begin
      row  = bank + NUM_BANKS * ((i * 7 + thread * 13) % 24 + 8);
      slot = streams[thread].random.below(slot_count(row_size(row)));
      streams[thread].symbol(streams[thread].random.chance(fixed_percent) ? MODE_FIXED : MODE_ADAPTIVE,
                             row, slot, streams[thread].draw(row, slot));
    end
  endfunction

  function automatic void filler(int thread, int bank, int row);
    int other;
    int slot;
    case (streams[thread].random.below(5))
      0: streams[thread].literal(streams[thread].random.below(2));
      1: begin
        other = far_row(thread, bank);
        slot  = streams[thread].random.below(slot_count(row_size(other)));
        streams[thread].symbol(MODE_FIXED, other, slot, streams[thread].draw(other, slot));
      end
      2: begin
        slot = streams[thread].random.below(slot_count(row_size(row)));
        streams[thread].symbol(MODE_FIXED, row, slot, streams[thread].draw(row, slot));
      end
      3: streams[thread].error(symbol_word(MODE_ADAPTIVE, thread, 16, 1, row), ERROR_SLOT);
      default: begin
        other = far_row(thread, bank);
        slot  = streams[thread].random.below(slot_count(row_size(other)));
        streams[thread].symbol(MODE_ADAPTIVE, other, slot, streams[thread].draw(other, slot));
      end
    endcase
  endfunction

  // Packed CDFs of one row, then one row at distances one to five
  function automatic void forwarding_patterns(int thread, int bank, int variant);
    int shared_row;
    int row;
    int slot;
    shared_row = row_on_bank(bank, 2, variant);
    for (int i = 0; i < 24; i++)
      streams[thread].symbol(MODE_ADAPTIVE, shared_row, 0, streams[thread].draw(shared_row, 0));
    for (int i = 0; i < 40; i++)
      streams[thread].symbol(MODE_ADAPTIVE, shared_row, i % 2, streams[thread].draw(shared_row, i % 2));
    for (int i = 0; i < 30; i++) begin
      slot = streams[thread].random.below(5);
      streams[thread].symbol(MODE_ADAPTIVE, shared_row, slot, streams[thread].draw(shared_row, slot));
    end
    for (int distance = 1; distance <= 5; distance++)
      for (int k = 0; k < 12; k++) begin
        row  = row_on_bank(bank, 0, streams[thread].random.below(8));
        slot = streams[thread].random.below(slot_count(row_size(row)));
        streams[thread].symbol(MODE_ADAPTIVE, row, slot, streams[thread].draw(row, slot));
        for (int f = 1; f < distance; f++)
          filler(thread, bank, row);
        slot = streams[thread].random.below(slot_count(row_size(row)));
        streams[thread].symbol(MODE_ADAPTIVE, row, slot, streams[thread].draw(row, slot));
      end
  endfunction

  // One row on both sides of a context command
  function automatic void across_context(int thread, int row, bit [2:0] flags);
    for (int i = 0; i < 3; i++)
      streams[thread].symbol(MODE_ADAPTIVE, row, 0, streams[thread].draw(row, 0));
    next_tile(thread, flags);
    streams[thread].symbol(MODE_ADAPTIVE, row, 0, streams[thread].draw(row, 0));
    streams[thread].symbol(MODE_ADAPTIVE, row, 0, streams[thread].draw(row, 0));
  endfunction

  // ==========================================================================
  // Fixed lane against reads
  // ==========================================================================
  // Fixed and literal commands write no row, so a thread that sends nothing
  // else can have no write refused, however hard the other lane reads its bank.
  function automatic void fixed_and_literal(int thread, int bank, int count);
    int row;
    int slot;
    for (int i = 0; i < count; i++) begin
      if (streams[thread].random.chance(25)) begin
        streams[thread].literal(streams[thread].random.below(2));
        continue;
      end
      row  = bank + NUM_BANKS * ((i * 5 + thread * 11) % 24 + 8);
      slot = streams[thread].random.below(slot_count(row_size(row)));
      streams[thread].symbol(MODE_FIXED, row, slot, streams[thread].draw(row, slot));
    end
  endfunction

  // Each thread ends on a context command without flags, which waits for
  // its writes, so no write of the stretch is left to be refused later.
  task automatic fixed_lane_against_reads(int fixed_lane, int bank);
    bit [31:0] values [14];
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].switch_context(FLAG_RESTART, null);
      if (t / 2 == fixed_lane)
        fixed_and_literal(t, bank, 600);
      else
        hammer(t, bank, 600, 20);
      streams[t].switch_context(3'b000, null);
      streams[t].finish();
    end
    wait_all_done(100000);
    check_streams_empty();
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");
    read_counters(values);
    $display("lane %0d fixed and literal only, lane %0d adaptive, both on bank %0d", fixed_lane, 1 - fixed_lane, bank);
    print_counters(values, 1'b0);
    for (int t = 2 * fixed_lane; t < 2 * fixed_lane + 2; t++)
      if (values[5 + t] != 0)
        fail($sformatf("WRITE_REFUSED%0d reads %0d with only fixed and literal commands on thread %0d", t, values[5 + t], t));
    if (values[3] + values[4] == 0)
      fail($sformatf("no read was refused with both lanes on bank %0d", bank));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
  endtask

  // ==========================================================================
  // Source that ignores td_space
  // ==========================================================================
  // The source sends the beats of one thread whatever td_space shows while
  // that thread decodes nothing, so its FIFO fills and td_tready must fall
  // and stay low. Its lane partner is held until the stalled thread has
  // finished, because a partner that starves for tile data would fill its
  // queue and block the command port.
  task automatic space_ignored_stall(int stalled, mix_t mix);
    longint start;
    int     low_cycles;
    int     partner;
    partner      = stalled ^ 1;
    gate_open[6] = 1'b0;
    gate_open[7] = 1'b0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].switch_context(FLAG_RESTART, null);
      random_symbols(t, 1, mix);
      if (t == stalled)
        streams[t].commands[$].gate = 7;
      if (t == partner)
        streams[t].commands[$].gate = 6;
      random_symbols(t, 1500, mix);
      streams[t].switch_context(3'b000, null);
      streams[t].finish();
    end
    $display("thread %0d stalled with a source that ignores td_space, %0d beats to send",
             stalled, streams[stalled].beats.size());
    tready_exempt          = 1'b1;
    space_ignored[stalled] = 1'b1;

    start      = core_cycle;
    low_cycles = 0;
    while (low_cycles < 200 && core_cycle - start < 5000) begin
      @(negedge core_clk);
      low_cycles = td_tready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 200)
      fail($sformatf("td_tready did not stay low for 200 cycles with the FIFO of stalled thread %0d full", stalled));
    $display("td_tready low from edge %0d with thread %0d stalled", core_cycle - low_cycles, stalled);

    space_ignored[stalled] = 1'b0;
    gate_open[7]           = 1'b1;
    start = core_cycle;
    while (!td_tready && core_cycle - start < 2000)
      @(negedge core_clk);
    if (!td_tready)
      fail($sformatf("td_tready still low 2000 cycles after stalled thread %0d was released", stalled));
    while (!(streams[stalled].commands.size() == 0 && in_flight[stalled].size() == 0))
      @(negedge core_clk);
    gate_open[6] = 1'b1;

    // Beats sent past td_space may still fill the FIFO until they are used up
    wait_all_done(200000);
    check_streams_empty();
    repeat (4) @(negedge core_clk);
    if (!td_tready)
      fail($sformatf("td_tready low after stalled thread %0d finished its tile", stalled));
    tready_exempt = 1'b0;
  endtask

  // ==========================================================================
  // Exact stall of one thread's tile data
  // ==========================================================================
  // Thread 1 starts a tile of which only the first beat is sent. The parser
  // keeps one command of thread 1 outstanding at a time, so that its held
  // command never fills the shared command port (interface specification,
  // section 8). The other threads decode literals and fixed symbols on
  // banks of their own lane with every port open, so only the held data can
  // slow a thread. Once thread 1 has used up its beat, each other thread
  // must return one result every two cycles (section 7.2) throughout the
  // stall window, and thread 1 none. Once released, with its commands no
  // longer held back, all four threads must keep that rate.
  localparam int STALL_WINDOW = 1000;

  function automatic void lane_private_symbol(int thread);
    int bank;
    int row;
    int slot;
    if (streams[thread].random.chance(60)) begin
      streams[thread].literal(streams[thread].random.below(2));
      return;
    end
    bank = (thread / 2) * (NUM_BANKS / 2) + streams[thread].random.below(NUM_BANKS / 2);
    row  = bank + NUM_BANKS * streams[thread].random.below(command_rows_on_bank(bank));
    slot = streams[thread].random.below(slot_count(row_size(row)));
    streams[thread].symbol(MODE_FIXED, row, slot, streams[thread].draw(row, slot));
  endfunction

  // Every result of each decoding thread in the window is two edges after
  // the thread's previous one, and the other threads return none
  function automatic void check_rate(string what, longint first_edge, longint last_edge, bit [3:0] decoding);
    longint previous;
    int     count;
    for (int t = 0; t < NUM_THREADS; t++) begin
      previous = -1;
      count    = 0;
      foreach (result_edges[t][i]) begin
        if (result_edges[t][i] < first_edge || result_edges[t][i] > last_edge)
          continue;
        count++;
        if (decoding[t] && previous >= 0 && result_edges[t][i] != previous + 2)
          fail($sformatf("%s: thread %0d returned results at edges %0d and %0d, not two cycles apart",
                         what, t, previous, result_edges[t][i]));
        previous = result_edges[t][i];
      end
      $display("%s: thread %0d returned %0d results in edges %0d to %0d", what, t, count, first_edge, last_edge);
      if (decoding[t] && count < (last_edge - first_edge) / 2)
        fail($sformatf("%s: thread %0d returned %0d results in %0d cycles, fewer than one every two cycles",
                       what, t, count, last_edge - first_edge + 1));
      if (!decoding[t] && count != 0)
        fail($sformatf("%s: thread %0d returned %0d results with its tile data held", what, t, count));
    end
  endfunction

  task automatic tile_stall_exact();
    int     saved_command_gap;
    int     saved_result_stall;
    int     saved_tile_gap;
    int     results_before;
    longint start;
    longint window_start;
    longint release_edge;
    saved_command_gap    = command_gap_percent;
    saved_result_stall   = result_stall_percent;
    saved_tile_gap       = tile_gap_percent;
    command_gap_percent  = 0;
    result_stall_percent = 0;
    tile_gap_percent     = 0;
    // Two beats hold enough bits for the restart to complete
    beat_limit[1]        = beats_sent[1] + streams[1].beats.size() + 2;
    outstanding_limit[1] = 1;
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].switch_context(FLAG_RESTART, null);
      for (int i = 0; i < ((t == 1) ? 1200 : 3000); i++)
        lane_private_symbol(t);
      streams[t].finish();
      result_edges[t].delete();
    end
    record_edges   = 1'b1;
    traffic_enable = 1'b1;

    // Thread 1 has used up its beat when a command waits 100 cycles
    start = core_cycle;
    while (!(in_flight[1].size() != 0 && result_edges[1].size() != 0 && core_cycle - last_result_of(1) > 100)
           && core_cycle - start < 5000)
      @(negedge core_clk);
    if (core_cycle - start >= 5000)
      fail("thread 1 did not stall on its held tile data within 5000 cycles");
    window_start = core_cycle;
    $display("thread 1 stalled at edge %0d after %0d results of its tile", window_start, result_edges[1].size());
    repeat (STALL_WINDOW) @(negedge core_clk);
    check_rate("tile data of thread 1 held", window_start, window_start + STALL_WINDOW - 1, 4'b1101);

    results_before       = results[1];
    beat_limit[1]        = -1;
    outstanding_limit[1] = 0;
    release_edge         = core_cycle;
    while (results[1] == results_before && core_cycle - release_edge < 2000)
      @(negedge core_clk);
    $display("thread 1 released at edge %0d, next result at edge %0d", release_edge, result_edges[1][$]);
    repeat (100) @(negedge core_clk);
    window_start = core_cycle;
    repeat (STALL_WINDOW / 2) @(negedge core_clk);
    check_rate("thread 1 released", window_start, window_start + STALL_WINDOW / 2 - 1, 4'b1111);

    wait_all_done(100000);
    check_streams_empty();
    record_edges         = 1'b0;
    command_gap_percent  = saved_command_gap;
    result_stall_percent = saved_result_stall;
    tile_gap_percent     = saved_tile_gap;
  endtask

  // ==========================================================================
  // Hold rule against a write granted one cycle late
  // ==========================================================================
  // Thread 1 sends S0 adaptive on row A of bank b, S1 fixed on another bank,
  // two literals, S4 fixed, S5 fixed on row A, then S6 adaptive on row A and
  // three literals, one command leaving the queue every two cycles. S0
  // leaves it at edge e, and its write first asks for bank b in the cycle in
  // which a read of bank b loaded at e + 8 is arbitrated. That read is S4 on
  // row B of bank b, or one of thread 3 on lane 1 while S4 reads another
  // bank. The write loses once and is granted in the cycle in which S5
  // leaves the queue. Row A is no longer in the history then, but the write
  // reaches the SRAM before S5's read, so S5 must not be held, and every
  // result must come at c + 10 + w (interface specification, sections 7.2,
  // 7.3 and 8).
  localparam longint NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     HOLD_PATTERN = 10;

  function automatic void planned_symbol(int thread, bit [1:0] mode, int row);
    int slot;
    slot = streams[thread].random.below(slot_count(row_size(row)));
    streams[thread].symbol(mode, row, slot, streams[thread].draw(row, slot));
  endfunction

  function automatic void plan_command(int thread, int index);
    streams[thread].commands[index].planned_edge = NEVER;
    streams[thread].commands[index].probe        = probe_delay.size();
    probe_delay.push_back(-1);
    probe_accept.push_back(-1);
  endfunction

  // Every member's pattern at the head of its queue, nothing in flight and
  // every beat taken
  function automatic bit pattern_held(bit [3:0] members);
    for (int t = 0; t < NUM_THREADS; t++)
      if (members[t] && !(streams[t].commands[0].planned_edge == NEVER && in_flight[t].size() == 0
                          && streams[t].beats.size() == 0))
        return 0;
    return 1;
  endfunction

  // Counters cleared, then the accept edge of S0, at which S0 meets thread
  // 1's phase or waits one cycle for it. Threads 1 and 3 share a phase.
  task automatic pattern_start(bit phase_wait, output longint first_edge);
    repeat (40) @(negedge core_clk);
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");
    @(negedge core_clk);
    first_edge = core_cycle + 4;
    if ((((first_edge - core_release_edge) % 2) == 1) == phase_wait)
      first_edge++;
  endtask

  // Accepted at the planned edge, result presented at c + 10 + w
  function automatic void check_planned(string test, int probe, int thread, string command, longint planned);
    longint accepted;
    longint presented;
    longint expected;
    accepted  = probe_accept[probe];
    presented = accepted + probe_delay[probe];
    expected  = accepted + 10 + ((((accepted - core_release_edge) % 2) == (thread % 2)) ? 0 : 1);
    if (accepted != planned)
      fail($sformatf("%s: thread %0d command %s planned for edge %0d was accepted at edge %0d",
                     test, thread, command, planned, accepted));
    else if (presented != expected)
      fail($sformatf("%s: thread %0d command %s accepted at edge %0d presented its result at edge %0d, c + 10 + w gives %0d",
                     test, thread, command, accepted, presented, expected));
  endfunction

  // Thread 1's write refused as often as planned, and nothing else refused
  task automatic check_refusals(string test, int refusals);
    bit [31:0] values [14];
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");
    read_counters(values);
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
    if (values[3] != 0 || values[4] != 0)
      fail($sformatf("%s: READ_REFUSED0 and READ_REFUSED1 read %0d and %0d, expected 0",
                     test, values[3], values[4]));
    if (values[5] != 0 || values[6] != refusals || values[7] != 0 || values[8] != 0)
      fail($sformatf("%s: WRITE_REFUSED0 to WRITE_REFUSED3 read %0d %0d %0d %0d, expected 0 %0d 0 0",
                     test, values[5], values[6], values[7], values[8], refusals));
  endtask

  task automatic hold_after_late_write(bit other_lane);
    int         bank;
    int         row_a;
    int         first;
    int         probe;
    int         late;
    longint     first_edge;
    string      cause;
    first = streams[1].commands.size() + 1;
    probe = probe_delay.size();
    bank  = random.below(NUM_BANKS);
    row_a = row_on_bank(bank, 0, 3);
    cause = other_lane ? "a read of thread 3" : "S4 on row B";

    // Thread 1 restored and restarted, its pattern held back
    streams[1].switch_context(FLAG_RESTORE | FLAG_RESTART, fresh_set(1, 20 + other_lane));
    planned_symbol(1, MODE_ADAPTIVE, row_a);
    planned_symbol(1, MODE_FIXED, row_on_bank((bank + 1) % NUM_BANKS, 0, 2));
    streams[1].literal(streams[1].random.below(2));
    streams[1].literal(streams[1].random.below(2));
    if (other_lane)
      planned_symbol(1, MODE_FIXED, row_on_bank((bank + 2) % NUM_BANKS, 0, 5));
    else
      planned_symbol(1, MODE_FIXED, row_on_bank(bank, 0, 4));
    planned_symbol(1, MODE_FIXED, row_a);
    planned_symbol(1, MODE_ADAPTIVE, row_a);
    for (int i = 0; i < 3; i++)
      streams[1].literal(streams[1].random.below(2));
    for (int k = 0; k < HOLD_PATTERN; k++)
      plan_command(1, first + k);
    streams[1].switch_context(FLAG_SAVE, null);
    streams[1].finish();

    // Thread 3 restarted with one read of bank b
    if (other_lane) begin
      streams[3].switch_context(FLAG_RESTART, null);
      planned_symbol(3, MODE_FIXED, row_on_bank(bank, 0, 6));
      plan_command(3, streams[3].commands.size() - 1);
      streams[3].finish();
    end

    // Both switches complete and every beat taken before the pattern starts
    while (!pattern_held(other_lane ? 4'b1010 : 4'b0010))
      @(negedge core_clk);

    // S0 meets its thread's phase in the first variant and waits one cycle
    // for it in the second
    pattern_start(other_lane, first_edge);
    for (int k = 0; k < HOLD_PATTERN; k++)
      streams[1].commands[k].planned_edge = first_edge + 2 * k;
    if (other_lane)
      streams[3].commands[0].planned_edge = first_edge + 8;
    wait_all_done(20000);
    check_streams_empty();

    for (int p = probe; p < probe_delay.size(); p++) begin
      int thread;
      int index;
      thread = (p - probe < HOLD_PATTERN) ? 1 : 3;
      index  = (p - probe < HOLD_PATTERN) ? p - probe : 4;
      check_planned({"hold rule, write refused by ", cause}, p, thread, $sformatf("S%0d", index), first_edge + 2 * index);
    end
    late = int'(probe_delay[probe + 5]) - 10 - other_lane;
    $display("hold rule, write refused by %s on bank %0d: S0 accepted at edge %0d, S5 presented %0d cycles after c + 10 + w",
             cause, bank, probe_accept[probe], late);

    // Exactly one refusal, of S0's write, and no read refused
    check_refusals({"hold rule, write refused by ", cause}, 1);
  endtask

  // ==========================================================================
  // Row slot reused in the cycle of its write's grant
  // ==========================================================================
  // Thread 1 sends S0 adaptive on row A of bank b, S1 to S5 fixed, S6
  // adaptive and three literals, one command leaving the queue every two
  // cycles. S6 is the sixth symbol after S0, so it takes S0's row slot when
  // it leaves the queue at e + 12, with e the exit edge of S0 (Merula-EDEC
  // specification, section 3.5). S0's write asks for bank b from the cycle
  // in which a read loaded at e + 8 is arbitrated, and the reads R0 to R2
  // of bank b, loaded at e + 8 to e + 10, refuse it three times. They are
  // S4 and S5 on rows B and C with a read of thread 0 between them, or reads
  // of threads 3, 2 and 3 on lane 1 while S4 and S5 read another bank. The
  // write is granted in the cycle in which S6 leaves the queue, so S6 must
  // not be held, and every result must come at c + 10 + w (interface
  // specification, sections 7.2 and 7.3). No other symbol of the pattern is
  // on row A, so the hold rule plays no part.
  localparam int REUSE_PATTERN  = 10;
  localparam int REUSE_REFUSALS = 3;

  task automatic slot_reuse_at_grant(bit other_lane);
    int        bank;
    int        first;
    int        probe;
    int        late;
    int        reader [REUSE_REFUSALS];
    int        taken  [NUM_THREADS];
    int        thread [$];
    int        offset [$];
    string     name   [$];
    bit [3:0]  members;
    longint    first_edge;
    string     cause;
    first   = streams[1].commands.size() + 1;
    probe   = probe_delay.size();
    bank    = random.below(NUM_BANKS);
    members = 4'b0010;
    if (other_lane) begin
      reader = '{3, 2, 3};
      cause  = "reads of threads 3, 2 and 3";
    end
    else begin
      reader = '{1, 0, 1};
      cause  = "S4, a read of thread 0 and S5";
    end

    // Thread 1 restored and restarted, its pattern held back
    streams[1].switch_context(FLAG_RESTORE | FLAG_RESTART, fresh_set(1, 22 + other_lane));
    planned_symbol(1, MODE_ADAPTIVE, row_on_bank(bank, 0, 3));
    for (int k = 1; k <= 3; k++)
      planned_symbol(1, MODE_FIXED, row_on_bank((bank + 1) % NUM_BANKS, 0, k));
    for (int k = 4; k <= 5; k++)
      planned_symbol(1, MODE_FIXED, row_on_bank(other_lane ? (bank + 2) % NUM_BANKS : bank, 0, k));
    planned_symbol(1, MODE_ADAPTIVE, row_on_bank((bank + 1) % NUM_BANKS, 0, 6));
    for (int i = 0; i < 3; i++)
      streams[1].literal(streams[1].random.below(2));
    for (int k = 0; k < REUSE_PATTERN; k++) begin
      plan_command(1, first + k);
      thread.push_back(1);
      offset.push_back(2 * k);
      name.push_back($sformatf("S%0d", k));
    end
    streams[1].switch_context(FLAG_SAVE, null);
    streams[1].finish();

    // Every other reader restarted with its reads of bank b. Read i is
    // accepted at c + 8 + w + i, so it meets its thread's phase and is
    // loaded at e + 8 + i.
    for (int i = 0; i < REUSE_REFUSALS; i++) begin
      if (reader[i] == 1)
        continue;
      if (!members[reader[i]])
        streams[reader[i]].switch_context(FLAG_RESTART, null);
      members[reader[i]] = 1'b1;
      planned_symbol(reader[i], MODE_FIXED, row_on_bank(bank, 0, 6 + i));
      plan_command(reader[i], streams[reader[i]].commands.size() - 1);
      thread.push_back(reader[i]);
      offset.push_back(8 + other_lane + i);
      name.push_back($sformatf("R%0d", i));
    end
    for (int t = 0; t < NUM_THREADS; t++)
      if (t != 1 && members[t])
        streams[t].finish();

    // Every switch complete and every beat taken before the pattern starts
    while (!pattern_held(members))
      @(negedge core_clk);

    // S0 meets its thread's phase in the first variant and waits one cycle
    // for it in the second
    pattern_start(other_lane, first_edge);
    taken = '{default: 0};
    for (int p = 0; p < thread.size(); p++) begin
      streams[thread[p]].commands[taken[thread[p]]].planned_edge = first_edge + offset[p];
      taken[thread[p]]++;
    end
    wait_all_done(20000);
    check_streams_empty();

    for (int p = 0; p < thread.size(); p++)
      check_planned({"slot reuse, write refused by ", cause}, probe + p, thread[p], name[p], first_edge + offset[p]);
    late = int'(probe_delay[probe + 6]) - 10 - other_lane;
    $display("slot reuse, write refused by %s on bank %0d: S0 accepted at edge %0d, S6 presented %0d cycles after c + 10 + w",
             cause, bank, probe_accept[probe], late);

    // Three refusals, all of S0's write, and no read refused
    check_refusals({"slot reuse, write refused by ", cause}, REUSE_REFUSALS);
  endtask

  task automatic hold_rule_timing();
    int saved_command_gap;
    int saved_result_stall;
    int saved_tile_gap;
    saved_command_gap    = command_gap_percent;
    saved_result_stall   = result_stall_percent;
    saved_tile_gap       = tile_gap_percent;
    command_gap_percent  = 0;
    result_stall_percent = 0;
    tile_gap_percent     = 0;
    hold_after_late_write(1'b0);
    hold_after_late_write(1'b1);
    slot_reuse_at_grant(1'b0);
    slot_reuse_at_grant(1'b1);
    command_gap_percent  = saved_command_gap;
    result_stall_percent = saved_result_stall;
    tile_gap_percent     = saved_tile_gap;
  endtask

  function automatic longint last_result_of(int thread);
    return (result_edges[thread].size() == 0) ? 0 : result_edges[thread][$];
  endfunction

  task automatic run_hazards();
    int        bank;
    longint    stall_start;
    int        progress [NUM_THREADS];
    bit [31:0] values [14];
    mix_t      mix;
    power_on_reset();
    wait_core_ready();
    new_streams();
    mix  = av1_mix();
    bank = random.below(NUM_BANKS);
    $display("contended bank %0d", bank);
    space_lag = 2;
    if (seed % 2 == 0) begin
      result_stall_percent = 20;
      command_gap_percent  = 10;
      tile_gap_percent     = 10;
      save_stall_percent   = 10;
      restore_gap_percent  = 10;
      context_barrier      = 1'b0;
      space_lag            = 1;
    end
    else begin
      save_hold_beat   = 20;
      save_hold_cycles = 100;
    end
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].trim_to_beats = 1;

    // Thread 0 carries the forwarding cases on the contended bank, and every
    // thread starts decoding at once so that the conflicts overlap them
    start_thread(0);
    streams[0].symbol(MODE_ADAPTIVE, bank, 0, streams[0].draw(bank, 0));
    mark_gate(0, 0);
    forwarding_patterns(0, bank, 0);
    across_context(0, 40, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
    forwarding_patterns(0, bank, 1);
    random_symbols(0, 300, mix);
    for (int i = 0; i < 8; i++) begin
      streams[0].symbol(MODE_ADAPTIVE, bank, 0, streams[0].draw(bank, 0));
      if (i == 0)
        mark_gate(0, 1);
    end
    across_context(0, bank, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
    random_symbols(0, 1500, mix);
    streams[0].switch_context(FLAG_SAVE, null);

    // Its partner and the other lane read the same bank
    for (int t = 1; t < NUM_THREADS; t++) begin
      start_thread(t);
      hammer(t, bank, 1200, 40);
      streams[t].commands[1].gate = 0;
      gate_members[0][t] = 1'b1;
      next_tile(t, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
      hammer(t, bank, 600, 20);
      random_symbols(t, 400, mix);
      if (t == 3)
        mark_gate(3, 1);
      next_tile(t, (t == 2) ? (FLAG_RESTORE | FLAG_RESTART) : (FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART));
      random_symbols(t, 1200, mix);
      streams[t].switch_context(FLAG_SAVE, null);
    end
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].finish();
    traffic_enable = 1'b1;

    // Thread 1's tile data stalls mid-tile while the others decode
    while (symbols_done[1] < 1600)
      @(negedge core_clk);
    tile_hold[1] = 1'b1;
    stall_start  = core_cycle;
    for (int t = 0; t < NUM_THREADS; t++)
      progress[t] = symbols_done[t] + 500 * contexts_done[t];
    while (core_cycle - stall_start < 3000)
      @(negedge core_clk);
    // A completed switch counts as 500 symbols of progress
    for (int t = 0; t < NUM_THREADS; t++)
      progress[t] = symbols_done[t] + 500 * contexts_done[t] - progress[t];
    $display("progress during the stall of thread 1: %0d %0d %0d %0d", progress[0], progress[1], progress[2], progress[3]);
    if (progress[0] < 200 && progress[2] < 200 && progress[3] < 200)
      fail("no other thread decoded 200 symbols while thread 1's tile data was stalled");
    tile_hold[1] = 1'b0;

    wait_all_done(400000);
    check_streams_empty();
    for (int t = 0; t < NUM_THREADS; t++)
      $display("thread %0d: %0d symbols, %0d sets saved, %0d restored", t, symbols_done[t], saves_done[t], rests_done[t]);

    // The contended bank must have refused reads and writes
    read_counters(values);
    print_counters(values, 1'b0);
    if (values[3] == 0 || values[4] == 0)
      fail("no read of either lane was refused on the contended bank");
    if (values[5] + values[6] + values[7] + values[8] == 0)
      fail("no write was refused on the contended bank");

    fixed_lane_against_reads(seed % 2, bank);
    fixed_lane_against_reads(1 - seed % 2, bank);
    space_ignored_stall(random.below(NUM_THREADS), mix);
    tile_stall_exact();
    hold_rule_timing();
  endtask

  // ==========================================================================
  // Reset run
  // ==========================================================================
  function automatic void short_traffic(int tiles, int length);
    for (int t = 0; t < NUM_THREADS; t++)
      build_tiles(t, tiles, length / 2, length, av1_mix(), 1'b1, 0);
  endfunction

  // Symbols on stopped threads set ERROR bits 3, 7, 11 and 15
  task automatic stopped_errors();
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].error(symbol_word(MODE_ADAPTIVE, t, 4, 0, 5), ERROR_STOPPED);
    traffic_enable = 1'b1;
    wait_all_done(2000);
  endtask

  task automatic release_core_and_check();
    longint release_edge;
    release_core_reset();
    release_edge = core_release_edge;
    first_command_edge = -1;
    first_beat_edge    = -1;
    while (core_cycle < release_edge + 20)
      @(negedge core_clk);
    if (first_command_edge >= 0 && first_command_edge < release_edge + 3)
      fail($sformatf("command taken at edge R + %0d after the core reset", first_command_edge - release_edge));
    if (first_beat_edge >= 0 && first_beat_edge < release_edge + 3)
      fail($sformatf("tile beat taken at edge R + %0d after the core reset", first_beat_edge - release_edge));
    $display("after the core reset the first command was taken at R + %0d and the first beat at R + %0d",
             first_command_edge - release_edge, first_beat_edge - release_edge);
  endtask

  // ==========================================================================
  // Core reset just before an edge
  // ==========================================================================
  // The bench holds results at both ports until it finds an edge E for which
  // both command ports and the tile-data input offer a transfer that the
  // block would take, and, by shape, a save or restore beat changes hands.
  // It then raises symN_ready for E and drops core_rst_n 300 ps before E.
  // Every ready and valid output must be low 50 ps after the fall and still
  // be low at E, so that no transfer completes (interface specification,
  // sections 1.2 and 10.1).
  localparam real RESET_LEAD_NS = 0.3;
  localparam int  SHAPE_RESTORE = 0;
  localparam int  SHAPE_SAVE    = 1;
  localparam int  SHAPE_TRAFFIC = 2;

  function automatic bit edge_found(int shape);
    if (!(cmd_valid == 2'b11 && cmd_ready == 2'b11 && td_tvalid && td_tready && sym_valid == 2'b11))
      return 0;
    case (shape)
      SHAPE_RESTORE: return sr_rest_request && sr_rest_ready && sr_rest_valid;
      SHAPE_SAVE:    return sr_save_valid && sr_save_ready;
      default:       return all_started();
    endcase
  endfunction

  task automatic reset_before_edge(int shape);
    string  shape_name;
    string  high_before_fall;
    string  high_after_fall;
    string  high_at_edge;
    string  transfers;
    longint start;
    longint edge_number;
    bit     found;
    case (shape)
      SHAPE_RESTORE: shape_name = "restore in progress";
      SHAPE_SAVE:    shape_name = "save in progress";
      default:       shape_name = "four threads decoding";
    endcase

    // In the save shape thread 0's tile ends just after the last thread has
    // started, so that its save meets the other threads' decoding.
    new_streams();
    for (int t = 0; t < NUM_THREADS; t++)
      if (shape == SHAPE_SAVE && t == 0)
        build_tiles(t, 1, 2800, 3000, av1_mix(), 1'b1, 0);
      else
        build_tiles(t, 1, 2500, 5000, av1_mix(), 1'b1, 0);
    traffic_enable = 1'b1;

    // Tile data is held for 24 cycles so that some FIFO makes room, and
    // results then wait for up to four cycles while the beats go out.
    start = core_cycle;
    found = 0;
    while (!found && core_cycle - start < 40000) begin
      for (int t = 0; t < NUM_THREADS; t++)
        tile_hold[t] = 1'b1;
      repeat (24) @(negedge core_clk);
      for (int t = 0; t < NUM_THREADS; t++)
        tile_hold[t] = 1'b0;
      result_hold[0] = 1'b1;
      result_hold[1] = 1'b1;
      for (int k = 0; k < 4 && !found; k++) begin
        @(negedge core_clk);
        #0.1;
        found = edge_found(shape);
      end
      result_hold[0] = 1'b0;
      result_hold[1] = 1'b0;
    end
    if (!found) begin
      fail($sformatf("core reset before an edge, %s: no edge offered every transfer in 40000 cycles", shape_name));
      return;
    end

    // The result monitor lowered symN_ready at this falling edge, so its
    // value for E is set here, and the monitor records no transfer at E.
    edge_number      = core_cycle + 1;
    sym_ready        = 2'b11;
    high_before_fall = high_handshake_outputs();
    #(period_ns / 2.0 - 0.1 - RESET_LEAD_NS);
    assert_core_reset();
    #0.05;
    high_after_fall = high_handshake_outputs();
    #(RESET_LEAD_NS - 0.06);
    high_at_edge    = high_handshake_outputs();
    transfers       = completing_transfers();
    if (core_clk || core_cycle != edge_number - 1)
      fail($sformatf("core reset before edge %0d, %s: the check for the edge ran at edge %0d with core_clk %b",
                     edge_number, shape_name, core_cycle, core_clk));
    $display("core reset %0.0f ps before edge %0d, %s, high until the fall:%s",
             RESET_LEAD_NS * 1000.0, edge_number, shape_name, high_before_fall);
    if (high_after_fall != "")
      fail($sformatf("core reset before edge %0d, %s: still high 50 ps after core_rst_n fell:%s",
                     edge_number, shape_name, high_after_fall));
    if (high_at_edge != "")
      fail($sformatf("core reset before edge %0d, %s: still high at the edge:%s", edge_number, shape_name, high_at_edge));
    if (transfers != "")
      fail($sformatf("core reset before edge %0d, %s: transfers complete at the edge with the core in reset:%s",
                     edge_number, shape_name, transfers));
    #(reset_length_ns);
    release_core_and_check();
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] cycles_before;
    bit [31:0] later;
    int        status;
    int        progress;
    int        handshake;
    real       offset;
    bit [31:0] values [14];
    ahb_detune = 1.003;
    power_on_reset();
    wait_core_ready();
    ahb_must_write(ADDRESS_SCRATCH, 32'hA5C3_0F96, "SCRATCH");

    // Counters from the power-on reset, before any traffic
    read_counters(values);
    if (values[0] == 0 || values[0] > core_cycle - core_release_edge)
      fail($sformatf("CYCLES reads %0d %0d cycles after the power-on reset", values[0], core_cycle - core_release_edge));
    for (int k = 1; k < 14; k++)
      if (values[k] != 0)
        fail($sformatf("counter at %03h reads %0d after the power-on reset with no traffic",
                       ADDRESS_CYCLES + 4 * k, values[k]));

    // Core reset alone, in mid-traffic during a save
    new_streams();
    short_traffic(2, 1600);
    traffic_enable = 1'b1;
    while (!sr_save_valid)
      @(negedge core_clk);
    repeat (random.between(10, 400)) @(negedge core_clk);
    #(random.below(1000) * 0.001);
    assert_core_reset();
    $display("core reset alone at %0d ns", $time);
    repeat (4) @(negedge ahb_clk);
    ahb_expect(ADDRESS_STATUS, 32'h1, "STATUS in core reset");
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID in core reset");
    ahb_expect(ADDRESS_SCRATCH, 32'hA5C3_0F96, "SCRATCH in core reset");
    ahb_read(ADDRESS_THREAD_STATE, data, status);
    if (status != AHB_ERROR)
      fail("THREAD_STATE read during a core reset did not end with ERROR");
    short_traffic(3, 4000);
    traffic_enable = 1'b1;
    #(reset_length_ns);
    release_core_and_check();
    wait_core_ready();
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after the core reset");
    ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL after the core reset");

    // AHB reset alone, in mid-traffic
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");
    ahb_value(ADDRESS_CYCLES, cycles_before);
    while (!all_started())
      @(negedge core_clk);
    repeat (random.between(50, 500)) @(negedge core_clk);
    progress = total_progress();
    #(random.below(1000) * 0.001);
    ahb_rst_n = 1'b0;
    $display("AHB reset alone at %0d ns", $time);
    #(reset_length_ns);
    release_ahb_reset();
    ahb_read(ADDRESS_ID, data, status);
    $display("first AHB address phase after the AHB reset at edge R + %0d", ahb_address_edge - ahb_release_edge);
    if (status != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("first access after the AHB reset read ID as %08h with %s", data, status == AHB_OKAY ? "OKAY" : "ERROR"));
    ahb_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after the AHB reset");
    wait_core_ready();
    ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL after the AHB reset");
    ahb_expect(ADDRESS_CYCLES, cycles_before, "frozen CYCLES after the AHB reset");
    repeat (1000) @(negedge core_clk);
    if (total_progress() - progress < 500)
      fail($sformatf("only %0d symbols decoded across the AHB reset", total_progress() - progress));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");

    // Both resets, in mid-traffic, released in either order
    repeat (random.between(50, 500)) @(negedge core_clk);
    assert_core_reset();
    #(random.below(3000) * 0.001);
    ahb_rst_n = 1'b0;
    $display("both resets at %0d ns", $time);
    new_streams();
    short_traffic(2, 1200);
    traffic_enable = 1'b1;
    #(reset_length_ns);
    if (seed % 2 == 0) begin
      release_ahb_reset();
      release_core_and_check();
    end
    else begin
      fork
        release_core_and_check();
        begin
          #(random.below(8000) * 0.001);
          release_ahb_reset();
        end
      join
    end
    wait_core_ready();
    ahb_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after both resets");
    wait_all_done(200000);
    check_streams_empty();

    // Core reset against a core-side access, in each cycle of the handshake
    assert_core_reset();
    #(reset_length_ns);
    release_core_reset();
    wait_core_ready();
    ahb_value(ADDRESS_ERROR, data);
    handshake = ahb_wait_states + 2;
    $display("a core-side read takes %0d wait states, resets are swept over %0d AHB cycles", ahb_wait_states, handshake);
    for (int k = 0; k < 2 * handshake; k++) begin
      bit write;
      new_streams();
      stopped_errors();
      write  = (k % 3 == 2);
      offset = random.below(int'(ahb_period_ns * 1000.0)) * 0.001;
      fork
        begin
          if (write)
            ahb_write(ADDRESS_COUNTER_CONTROL, 32'h1, status);
          else
            ahb_read(ADDRESS_ERROR, data, status);
        end
        begin
          @(negedge ahb_clk);
          repeat (k / 2) @(posedge ahb_clk);
          #(offset);
          assert_core_reset();
        end
      join
      if (!write && status == AHB_OKAY && data != 32'h8888)
        fail($sformatf("ERROR read during a core reset (%0d AHB cycles in) returned %08h with OKAY", k / 2, data));
      #(reset_length_ns);
      release_core_reset();
      wait_core_ready();
      ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL after a core reset");
    end

    // AHB reset against a core-side write, in each cycle of the handshake
    new_streams();
    stopped_errors();
    for (int k = 0; k < 2 * handshake; k++) begin
      bit [31:0] first;
      bit [31:0] second;
      bit        counter_case;
      counter_case = (k % 2 == 1);
      offset       = random.below(int'(ahb_period_ns * 1000.0)) * 0.001;
      ahb_value(ADDRESS_CYCLES, cycles_before);
      fork
        begin
          if (counter_case)
            ahb_write(ADDRESS_COUNTER_CONTROL, 32'h3, status);
          else
            ahb_write(ADDRESS_ERROR, 32'hFFFF_FFFF, status);
        end
        begin
          @(negedge ahb_clk);
          repeat (k / 2) @(posedge ahb_clk);
          #(offset);
          ahb_rst_n = 1'b0;
        end
      join
      #(reset_length_ns);
      release_ahb_reset();
      wait_core_ready();
      if (counter_case) begin
        ahb_value(ADDRESS_CYCLES, first);
        repeat (20) @(negedge ahb_clk);
        ahb_value(ADDRESS_CYCLES, second);
        if ((first == second) != (first < cycles_before))
          fail($sformatf("COUNTER_CONTROL write cut by an AHB reset took effect in part (CYCLES %0d, then %0d and %0d)",
                         cycles_before, first, second));
        ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
      end
      else begin
        ahb_value(ADDRESS_ERROR, later);
        if (later != 32'h8888 && later != 32'h0)
          fail($sformatf("ERROR write cut by an AHB reset left %08h, only 00008888 or 00000000 are whole", later));
        if (later == 32'h0) begin
          new_streams();
          stopped_errors();
        end
      end
    end

    // AHB reset in the first cycle of an ERROR response
    for (int k = 0; k < 4; k++) begin
      offset = random.below(int'(ahb_period_ns * 400.0)) * 0.001;
      fork
        ahb_read(12'h00C, data, status);
        begin
          do
            @(negedge ahb_clk);
          while (!(ahb_hresp && !ahb_hreadyout));
          #(offset);
          ahb_rst_n = 1'b0;
        end
      join
      #(reset_length_ns);
      release_ahb_reset();
      ahb_expect(ADDRESS_ID, ID_VALUE, "ID after an AHB reset during an ERROR response");
    end

    // One-cycle AHB reset with scan_mode bypassing the synchronizer
    ahb_must_write(ADDRESS_SCRATCH, 32'h5A5A_0001, "SCRATCH");
    @(negedge ahb_clk);
    scan_mode = 1'b1;
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    release_ahb_reset();
    repeat (3) @(negedge ahb_clk);
    scan_mode = 1'b0;
    ahb_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after a one-cycle AHB reset in scan mode");

    // Traffic once more after every reset
    assert_core_reset();
    #(reset_length_ns);
    new_streams();
    short_traffic(2, 800);
    traffic_enable = 1'b1;
    release_core_and_check();
    wait_all_done(200000);
    check_streams_empty();
    wait_core_ready();
    ahb_expect(ADDRESS_THREAD_STATE, 32'h55, "THREAD_STATE with every thread running");

    // Core reset 300 ps before an edge that offers every transfer
    reset_before_edge(SHAPE_RESTORE);
    reset_before_edge(SHAPE_SAVE);
    reset_before_edge(SHAPE_TRAFFIC);
    new_streams();
    build_tiles(0, 1, 100, 200, av1_mix(), 1'b0, 0);
    traffic_enable = 1'b1;
    wait_all_done(100000);
    check_streams_empty();
    wait_core_ready();
  endtask

  // ==========================================================================
  // Error run
  // ==========================================================================
  task automatic expect_ahb_error(input bit write, input bit [11:0] address, input bit [2:0] size, input string what);
    bit [31:0] data;
    int        status;
    ahb_transfer(write, address, size, 32'hFFFF_FFFF, data, status);
    if (status != AHB_ERROR)
      fail($sformatf("AHB %s: expected ERROR, seen OKAY", what));
  endtask

  // IDLE and BUSY transfers take no wait state and change nothing
  task automatic ahb_idle_transfers();
    @(negedge ahb_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = ADDRESS_SCRATCH;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'hDEAD_BEEF;
    for (int k = 0; k < 4; k++) begin
      ahb_htrans = (k % 2 == 0) ? 2'b00 : 2'b01;
      @(negedge ahb_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB %s transfer answered HREADYOUT %b HRESP %b", (k % 2 == 0) ? "IDLE" : "BUSY", ahb_hreadyout, ahb_hresp));
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  function automatic void counted_traffic(int symbols, mix_t mix);
    for (int t = 0; t < NUM_THREADS; t++) begin
      next_tile(t, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
      random_symbols(t, symbols, mix);
      streams[t].finish();
    end
  endfunction

  // Every counter holds while frozen and moves once released, and a clear
  // sets every counter to zero
  task automatic counter_freeze_and_clear(mix_t mix);
    bit [31:0] frozen [14];
    bit [31:0] held [14];
    bit [31:0] moved [14];
    bit [31:0] cleared [14];
    int        symbols_before [2];
    read_counters(frozen);
    counted_traffic(200, mix);
    wait_all_done(100000);
    check_streams_empty();
    read_counters(held);
    for (int k = 0; k < 14; k++)
      if (held[k] != frozen[k])
        fail($sformatf("counter at %03h moved from %0d to %0d while frozen",
                       ADDRESS_CYCLES + 4 * k, frozen[k], held[k]));

    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
    symbols_before[0] = symbols_done[0] + symbols_done[1];
    symbols_before[1] = symbols_done[2] + symbols_done[3];
    counted_traffic(200, mix);
    wait_all_done(100000);
    check_streams_empty();
    read_counters(moved);
    if (moved[0] <= held[0])
      fail($sformatf("CYCLES did not advance after the freeze ended (%0d, then %0d)", held[0], moved[0]));
    if (moved[1] != held[1] + symbols_done[0] + symbols_done[1] - symbols_before[0])
      fail($sformatf("SYMBOLS0 went from %0d to %0d over %0d symbols after the freeze ended",
                     held[1], moved[1], symbols_done[0] + symbols_done[1] - symbols_before[0]));
    if (moved[2] != held[2] + symbols_done[2] + symbols_done[3] - symbols_before[1])
      fail($sformatf("SYMBOLS1 went from %0d to %0d over %0d symbols after the freeze ended",
                     held[2], moved[2], symbols_done[2] + symbols_done[3] - symbols_before[1]));
    for (int t = 0; t < NUM_THREADS; t++)
      if (moved[9 + t] < held[9 + t] + SET_BEATS)
        fail($sformatf("SWITCH_CYCLES%0d went from %0d to %0d over a switch of %0d beats",
                       t, held[9 + t], moved[9 + t], SET_BEATS));

    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h3, "COUNTER_CONTROL");
    ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL after a clear while frozen");
    read_counters(cleared);
    for (int k = 0; k < 14; k++)
      if (cleared[k] != 0)
        fail($sformatf("counter at %03h reads %0d after a clear while frozen", ADDRESS_CYCLES + 4 * k, cleared[k]));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
  endtask

  // ==========================================================================
  // Clears against events in the same cycle
  // ==========================================================================
  // Last edge at which each result port made no transfer
  longint result_idle_edge [2] = '{0, 0};

  always @(posedge core_clk)
    for (int l = 0; l < 2; l++)
      if (!(sym_valid[l] && sym_ready[l]))
        result_idle_edge[l] = core_cycle + 1;

  // Literal streams on all four threads keep both result ports busy in every
  // cycle, so SYMBOLS0 and SYMBOLS1 count an event in whatever core cycle the
  // clear lands in, as CYCLES does. The clear also freezes, so each counter
  // must read 0 with the event of the clear cycle left uncounted.
  task automatic counter_clear_against_results();
    bit [31:0] values [14];
    longint    start;
    longint    start_edge;
    longint    end_edge;
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].switch_context(FLAG_RESTART, null);
      for (int i = 0; i < 1200; i++)
        streams[t].literal(streams[t].random.below(2));
      streams[t].switch_context(3'b000, null);
      streams[t].finish();
    end
    traffic_enable = 1'b1;

    start = core_cycle;
    while (!(core_cycle - result_idle_edge[0] > 64 && core_cycle - result_idle_edge[1] > 64)
           && core_cycle - start < 5000)
      @(negedge core_clk);
    start_edge = core_cycle;
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h3, "COUNTER_CONTROL");
    end_edge = core_cycle;
    if (result_idle_edge[0] > start_edge - 32 || result_idle_edge[1] > start_edge - 32
        || result_idle_edge[0] > end_edge - 4 || result_idle_edge[1] > end_edge - 4)
      fail($sformatf("a result port idled between edges %0d and %0d (lane 0 at %0d, lane 1 at %0d), so the counter clear met no symbol event",
                     start_edge - 32, end_edge - 4, result_idle_edge[0], result_idle_edge[1]));
    $display("counter clear and freeze between edges %0d and %0d with both result ports busy in every cycle",
             start_edge, end_edge);
    read_counters(values);
    for (int k = 0; k < 14; k++)
      if (values[k] != 0)
        fail($sformatf("counter at %03h reads %0d after a clear that met an event in its cycle",
                       ADDRESS_CYCLES + 4 * k, values[k]));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
    wait_all_done(100000);
    check_streams_empty();
  endtask

  // A write of one to an ERROR bit meets an error event of that bit in one
  // core cycle in one of these trials. The ports show neither the cycle in
  // which the core takes the write nor the cycle in which the event reaches
  // the register, so that trial cannot be picked out. The sweep checks what
  // holds wherever it lies: the outcome changes once, from cleared to kept,
  // as the error moves later, and an error presented after the write has
  // completed is never lost.
  localparam int SWEEP_TRIALS = 49;

  task automatic error_clear_sweep();
    bit        kept [SWEEP_TRIALS];
    longint    lead [SWEEP_TRIALS];
    longint    start_edge;
    longint    end_edge;
    longint    start;
    bit [31:0] data;
    int        status;
    int        cleared_latest;
    int        kept_earliest;
    ahb_must_write(ADDRESS_ERROR, 32'hFFFF, "ERROR");
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR before the clear sweep");
    traffic_enable = 1'b1;
    for (int k = 0; k < SWEEP_TRIALS; k++) begin
      // Each trial starts at one phase of the two clocks
      do
        @(negedge core_clk);
      while (core_cycle % 8 != 0);
      fork
        begin
          repeat (k) @(negedge core_clk);
          #(period_ns / 4.0);
          streams[0].error(symbol_word(MODE_ADAPTIVE, 0, 1, 0, 3), ERROR_SIZE);
        end
        begin
          repeat (24) @(negedge core_clk);
          start_edge = core_cycle;
          ahb_write(ADDRESS_ERROR, 32'h1, status);
          end_edge = core_cycle;
          if (status != AHB_OKAY)
            fail("AHB write of ERROR answered ERROR during the clear sweep");
        end
      join
      start = core_cycle;
      while (!(streams[0].commands.size() == 0 && in_flight[0].size() == 0) && core_cycle - start < 2000)
        @(negedge core_clk);
      repeat (40) @(negedge core_clk);
      lead[k] = last_result_edge - start_edge;
      ahb_value(ADDRESS_ERROR, data);
      kept[k] = data[0];
      if (data[31:1] != 0)
        fail($sformatf("ERROR reads %08h in clear sweep trial %0d, where only bit 0 can be set", data, k));
      if (!data[0] && last_result_edge > end_edge)
        fail($sformatf("error presented at edge %0d was lost to an ERROR clear that completed at edge %0d",
                       last_result_edge, end_edge));
      if (data[0]) begin
        ahb_must_write(ADDRESS_ERROR, 32'h1, "ERROR");
        ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after the clear sweep trial");
      end
    end

    cleared_latest = -1000;
    kept_earliest  = 1000;
    for (int k = 0; k < SWEEP_TRIALS; k++) begin
      if (!kept[k] && lead[k] > cleared_latest)
        cleared_latest = int'(lead[k]);
      if (kept[k] && lead[k] < kept_earliest)
        kept_earliest = int'(lead[k]);
    end
    $display("ERROR clear sweep: errors presented up to %0d cycles after the write began were cleared, from %0d on kept",
             cleared_latest, kept_earliest);
    if (cleared_latest == -1000 || kept_earliest == 1000)
      fail("the ERROR clear sweep did not cross the cycle of the clear");
    else if (cleared_latest >= kept_earliest)
      fail($sformatf("ERROR clear sweep: an error %0d cycles after the write began was cleared, one at %0d kept",
                     cleared_latest, kept_earliest));
  endtask

  // ==========================================================================
  // Collisions placed in one core cycle
  // ==========================================================================
  // Every trial starts at one phase of both clocks (8 core periods make 5
  // AHB periods) and starts its AHB transfer a fixed number of core cycles
  // later, so the core handles its read or write in the same core cycle of
  // every trial. Only the event moves, one core cycle a step. A read sweep
  // finds the first event offset that the read no longer sees, which is the
  // event of the read's own cycle. A clear sweep finds the first offset that
  // outlives the clear. The interface specification, section 8, keeps an
  // error of the clear's cycle and drops a counter event of the clear's
  // cycle, so the two flips fall at one offset for ERROR and one apart for a
  // counter. Reads and clears of one trial are taken as handled in one core
  // cycle, which the two registers confirm together: no other handshake
  // offset gives both spacings.
  localparam int COLLISION_FIRST = 8;
  localparam int COLLISION_LAST  = 48;
  localparam int COLLISION_START = 24;

  // Outcomes by offset: 0 before the flip, 1 from it on, -1 where two trials
  // of one offset disagree
  function automatic int sweep_flip(string what, int outcome [int]);
    int flip;
    int previous;
    int first_value;
    bit first;
    flip        = -1000;
    first       = 1;
    first_value = -1;
    previous    = 0;
    foreach (outcome[x]) begin
      if (outcome[x] < 0)
        fail($sformatf("%s: trials at offset %0d disagree", what, x));
      if (first)
        first_value = outcome[x];
      else if (x != previous + 1)
        fail($sformatf("%s: no trial at offset %0d", what, previous + 1));
      if (outcome[x] == 1 && flip == -1000)
        flip = x;
      if (outcome[x] == 0 && flip != -1000)
        fail($sformatf("%s: outcome falls back at offset %0d after the flip at %0d", what, x, flip));
      previous = x;
      first    = 0;
    end
    if (flip == -1000 || first_value != 0)
      fail($sformatf("%s: the sweep did not cross the handled cycle", what));
    return flip;
  endfunction

  function automatic void note_outcome(ref int outcome [int], input longint offset, input bit value);
    if (!outcome.exists(int'(offset)))
      outcome[int'(offset)] = value;
    else if (outcome[int'(offset)] != int'(value))
      outcome[int'(offset)] = -1;
  endfunction

  task automatic align_trial(output longint base);
    do
      @(negedge core_clk);
    while (core_cycle % 8 != 0);
    base = core_cycle;
  endtask

  // One size fault on a thread of lane 0 against a read of ERROR or a write
  // of one to its bit. The offset is the fault's dequeue edge, from its
  // accept edge and the thread's phase (interface specification, section 7.2).
  task automatic error_collision_trial(input int thread, input int step, input bit clear,
                                       output longint offset, output bit outcome);
    bit [31:0] during;
    bit [31:0] after;
    bit [31:0] mask;
    int        status;
    longint    base;
    longint    start;
    longint    accept;
    mask = 32'h1 << (4 * thread);
    align_trial(base);
    fork
      begin
        repeat (step) @(negedge core_clk);
        #(period_ns / 4.0);
        streams[thread].error(symbol_word(MODE_ADAPTIVE, thread, 1, 0, 3), ERROR_SIZE);
      end
      begin
        repeat (COLLISION_START) @(negedge core_clk);
        if (clear)
          ahb_write(ADDRESS_ERROR, mask, status);
        else
          ahb_read(ADDRESS_ERROR, during, status);
        if (status != AHB_OKAY)
          fail("AHB access of ERROR answered ERROR in a collision trial");
      end
    join
    start = core_cycle;
    while (!(streams[thread].commands.size() == 0 && in_flight[thread].size() == 0) && core_cycle - start < 2000)
      @(negedge core_clk);
    repeat (40) @(negedge core_clk);
    accept = last_accept_edge[thread];
    offset = accept + 2 + (((accept - core_release_edge) % 2 == thread % 2) ? 0 : 1) - base;
    ahb_value(ADDRESS_ERROR, after);
    if ((after & ~mask) != 0)
      fail($sformatf("ERROR reads %08h in a collision trial of thread %0d", after, thread));
    if (clear) begin
      outcome = after[4 * thread];
    end
    else begin
      outcome = !during[4 * thread];
      if (!after[4 * thread])
        fail($sformatf("size fault of thread %0d at offset %0d never set ERROR", thread, offset));
    end
    if (after[4 * thread]) begin
      ahb_must_write(ADDRESS_ERROR, mask, "ERROR");
      ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after a collision trial");
    end
  endtask

  // One symbol transfer on lane 0, at an edge the bench picks, against a
  // read of SYMBOLS0 or a counter clear. Results of thread 0 are held at the
  // port, so the transfer's edge is the offset.
  task automatic counter_collision_trial(input int step, input bit clear,
                                         output longint offset, output bit outcome);
    bit [31:0] during;
    bit [31:0] after;
    int        status;
    longint    base;
    longint    start;
    during = '0;
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");
    start = core_cycle;
    while (!sym_valid[0] && core_cycle - start < 2000)
      @(negedge core_clk);
    align_trial(base);
    if (!sym_valid[0])
      fail("no result held on lane 0 for a counter collision trial");
    result_open_edge[0] = base + step;
    repeat (COLLISION_START) @(negedge core_clk);
    if (clear)
      ahb_write(ADDRESS_COUNTER_CONTROL, 32'h2, status);
    else
      ahb_read(ADDRESS_SYMBOLS, during, status);
    if (status != AHB_OKAY)
      fail("AHB access of a counter register answered ERROR in a collision trial");
    while (core_cycle <= base + step + 4)
      @(negedge core_clk);
    repeat (8) @(negedge core_clk);
    if (last_transfer_edge[0] != base + step)
      fail($sformatf("lane 0 result transferred at edge %0d, where the trial placed it at %0d",
                     last_transfer_edge[0], base + step));
    offset = step;
    ahb_value(ADDRESS_SYMBOLS, after);
    if (after > 1 || during > 1)
      fail($sformatf("SYMBOLS0 reads %0d, then %0d over one symbol", during, after));
    if (clear) begin
      outcome = after[0];
    end
    else begin
      outcome = !during[0];
      if (after != 1)
        fail($sformatf("symbol at offset %0d left SYMBOLS0 at %0d", step, after));
    end
  endtask

  task automatic collision_sweeps();
    int     error_read [int];
    int     error_clear [int];
    int     counter_read [int];
    int     counter_clear [int];
    int     error_read_flip;
    int     error_clear_flip;
    int     counter_read_flip;
    int     counter_clear_flip;
    int     contexts_before;
    longint offset;
    bit     outcome;
    ahb_must_write(ADDRESS_ERROR, 32'hFFFF, "ERROR");
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR before the collision sweeps");
    traffic_enable = 1'b1;
    for (int clear = 0; clear < 2; clear++)
      for (int thread = 0; thread < 2; thread++)
        for (int step = COLLISION_FIRST; step < COLLISION_LAST; step++) begin
          error_collision_trial(thread, step, clear[0], offset, outcome);
          if (clear)
            note_outcome(error_clear, offset, outcome);
          else
            note_outcome(error_read, offset, outcome);
        end
    error_read_flip  = sweep_flip("ERROR read sweep", error_read);
    error_clear_flip = sweep_flip("ERROR clear sweep", error_clear);
    $display("ERROR collision: reads miss faults from dequeue offset %0d on, clears keep them from %0d on",
             error_read_flip, error_clear_flip);
    if (error_clear_flip > error_read_flip)
      fail($sformatf("ERROR collision: a fault in the clear's own cycle was lost (clear flip %0d, read flip %0d)",
                     error_clear_flip, error_read_flip));
    else if (error_clear_flip < error_read_flip)
      fail($sformatf("ERROR collision: the clear is not handled in the read's cycle (clear flip %0d, read flip %0d)",
                     error_clear_flip, error_read_flip));

    // Thread 0 decodes a literal tile whose results wait at the port once
    // its context-complete word has left
    contexts_before = contexts_done[0];
    streams[0].switch_context(FLAG_RESTART, null);
    for (int i = 0; i < 2 * (COLLISION_LAST - COLLISION_FIRST) + 40; i++)
      streams[0].literal(streams[0].random.below(2));
    streams[0].finish();
    while (contexts_done[0] == contexts_before)
      @(negedge core_clk);
    result_hold[0] = 1'b1;
    for (int clear = 0; clear < 2; clear++)
      for (int step = COLLISION_FIRST; step < COLLISION_LAST; step++) begin
        counter_collision_trial(step, clear[0], offset, outcome);
        if (clear)
          note_outcome(counter_clear, offset, outcome);
        else
          note_outcome(counter_read, offset, outcome);
      end
    result_hold[0] = 1'b0;
    counter_read_flip  = sweep_flip("SYMBOLS0 read sweep", counter_read);
    counter_clear_flip = sweep_flip("SYMBOLS0 clear sweep", counter_clear);
    $display("counter collision: reads miss symbols from transfer offset %0d on, clears keep them from %0d on",
             counter_read_flip, counter_clear_flip);
    if (counter_clear_flip == counter_read_flip)
      fail($sformatf("counter collision: a symbol in the clear's own cycle was counted (clear flip %0d, read flip %0d)",
                     counter_clear_flip, counter_read_flip));
    else if (counter_clear_flip != counter_read_flip + 1)
      fail($sformatf("counter collision: the clear is not handled in the read's cycle (clear flip %0d, read flip %0d)",
                     counter_clear_flip, counter_read_flip));
    wait_all_done(100000);
    check_streams_empty();
  endtask

  task automatic run_errors();
    bit [31:0] expected_errors;
    bit [31:0] data;
    bit [31:0] first;
    bit [31:0] later;
    bit [31:0] values [14];
    int        switching;
    int        status;
    int        row;
    int        symbols_before [2];
    mix_t      mix;
    power_on_reset();
    wait_core_ready();
    new_streams();
    mix             = av1_mix();
    expected_errors = 0;

    // Stopped threads, with the lowest code of several faults
    for (int t = 0; t < NUM_THREADS; t++) begin
      streams[t].error(symbol_word(MODE_ADAPTIVE, t, 4, 0, 7), ERROR_STOPPED);
      streams[t].error(symbol_word(MODE_FIXED, t, 4, 0, 7), ERROR_STOPPED);
      streams[t].error(symbol_word(MODE_LITERAL, t, 1, 7, 0), ERROR_STOPPED);
      streams[t].error(symbol_word(MODE_ADAPTIVE, t, 1, 0, 7), ERROR_SIZE);
      streams[t].error(symbol_word(MODE_FIXED, t, 8, 2, 7), ERROR_SLOT);
      expected_errors |= 32'hB << (4 * t);
    end

    // Running threads, every code between symbols of one row
    for (int t = 0; t < NUM_THREADS; t++) begin
      start_thread(t);
      streams[t].push(context_word(t, 3'b000) | 32'h1E3F_FFFF, result_word(KIND_CONTEXT, t, 0));
      streams[t].recent_rows.delete();
      for (int i = 0; i < 200; i++) begin
        row = (t == 1) ? 100 + i % 3 : streams[t].pick_row(mix);
        streams[t].random_symbol(mix);
        case (streams[t].random.below(9))
          0: streams[t].error(symbol_word(MODE_ADAPTIVE, t, 1, 0, row), ERROR_SIZE);
          1: streams[t].error(symbol_word(MODE_FIXED, t, 1, 3, row), ERROR_SIZE);
          2: streams[t].error(symbol_word(MODE_ADAPTIVE, t, 2, 5, row), ERROR_SLOT);
          3: streams[t].error(symbol_word(MODE_FIXED, t, 16, 1, row), ERROR_SLOT);
          4: streams[t].error(symbol_word(MODE_ADAPTIVE, t, 5, 4, row), ERROR_SLOT);
          5: begin
            // A literal ignores its size, slot and row fields
            streams[t].literal(streams[t].random.below(2));
            streams[t].commands[$].word[28:12] = 17'h1FFFF;
          end
          6: if (SET_ROWS < ROW_FIELD_ROWS) begin
            streams[t].error(symbol_word(MODE_ADAPTIVE, t, 4, 0, SET_ROWS + i % (ROW_FIELD_ROWS - SET_ROWS)), ERROR_ROW);
            expected_errors |= 32'h4 << (4 * t);
          end
          default: begin
            streams[t].symbol(MODE_ADAPTIVE, row % SET_ROWS, 0, streams[t].draw(row % SET_ROWS, 0));
          end
        endcase
      end
      expected_errors |= 32'h3 << (4 * t);
    end
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].finish();
    traffic_enable = 1'b1;
    wait_all_done(100000);
    check_streams_empty();

    // Sticky bits and write-one-to-clear
    ahb_expect(ADDRESS_ERROR, expected_errors, "ERROR");
    ahb_must_write(ADDRESS_ERROR, 32'h0, "ERROR");
    ahb_expect(ADDRESS_ERROR, expected_errors, "ERROR after writing zero");
    ahb_must_write(ADDRESS_ERROR, 32'hFFFF_0F0F, "ERROR");
    ahb_expect(ADDRESS_ERROR, expected_errors & 32'hF0F0, "ERROR after clearing threads 0 and 2");
    ahb_must_write(ADDRESS_ERROR, 32'hFFFF_FFFF, "ERROR");
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after clearing all");
    ahb_expect(ADDRESS_THREAD_STATE, 32'h55, "THREAD_STATE with every thread running");

    // Counters over a known stretch of traffic
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h2, "COUNTER_CONTROL");
    ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL after a clear");
    symbols_before[0] = symbols_done[0] + symbols_done[1];
    symbols_before[1] = symbols_done[2] + symbols_done[3];
    for (int t = 0; t < NUM_THREADS; t++) begin
      next_tile(t, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
      random_symbols(t, 300 + 100 * t, mix);
      streams[t].error(symbol_word(MODE_ADAPTIVE, t, 1, 0, 3), ERROR_SIZE);
      streams[t].finish();
    end
    traffic_enable = 1'b1;
    wait_all_done(100000);
    check_streams_empty();
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL");
    ahb_expect(ADDRESS_SYMBOLS, symbols_done[0] + symbols_done[1] - symbols_before[0], "SYMBOLS0");
    ahb_expect(ADDRESS_SYMBOLS + 4, symbols_done[2] + symbols_done[3] - symbols_before[1], "SYMBOLS1");
    ahb_value(ADDRESS_CYCLES, first);
    ahb_expect(ADDRESS_CYCLES, first, "CYCLES while frozen");
    for (int t = 0; t < NUM_THREADS; t++) begin
      ahb_value(12'(ADDRESS_SWITCH_CYCLES + 4 * t), data);
      if (data < SET_BEATS)
        fail($sformatf("SWITCH_CYCLES%0d reads %0d after a switch of %0d beats", t, data, SET_BEATS));
    end
    ahb_expect(ADDRESS_ERROR, 32'h1111, "ERROR after one size fault on each thread");
    ahb_must_write(ADDRESS_ERROR, 32'h1111, "ERROR");
    counter_freeze_and_clear(mix);
    counter_clear_against_results();

    // A switch held by the fabric shows in THREAD_STATE and the engine wait
    restore_gap_percent = 100;
    for (int t = 1; t < NUM_THREADS; t += 2) begin
      next_tile(t, FLAG_RESTORE | FLAG_RESTART);
      random_symbols(t, 50, mix);
      streams[t].finish();
    end
    traffic_enable = 1'b1;
    repeat (200) @(negedge core_clk);
    ahb_value(ADDRESS_THREAD_STATE, data);
    if (data[3:2] != 2'd2 && data[7:6] != 2'd2)
      fail($sformatf("THREAD_STATE reads %08h with the restores of threads 1 and 3 held", data));
    ahb_value(ADDRESS_ENGINE_WAIT, first);
    if (first == 0)
      fail("ENGINE_WAIT reads 0 with a switch waiting behind a held restore");

    // The held switches give SWITCH_CYCLES and ENGINE_WAIT an event in every
    // cycle, so a clear with freeze meets one whenever it lands
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h3, "COUNTER_CONTROL");
    read_counters(values);
    ahb_value(ADDRESS_THREAD_STATE, later);
    switching = 0;
    for (int t = 0; t < NUM_THREADS; t++)
      if (data[2*t +: 2] == 2'd2 && later[2*t +: 2] == 2'd2)
        switching++;
    if (switching == 0)
      fail($sformatf("no thread switched across the counter clear (THREAD_STATE %08h, then %08h)", data, later));
    for (int k = 0; k < 14; k++)
      if (values[k] != 0)
        fail($sformatf("counter at %03h reads %0d after a clear that met an event in its cycle",
                       ADDRESS_CYCLES + 4 * k, values[k]));
    ahb_must_write(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
    repeat (20) @(negedge core_clk);
    ahb_value(ADDRESS_ENGINE_WAIT, first);
    if (first == 0)
      fail("ENGINE_WAIT reads 0 after the counter clear with a switch still waiting");
    restore_gap_percent = 0;
    wait_all_done(100000);
    check_streams_empty();
    ahb_expect(ADDRESS_THREAD_STATE, 32'h55, "THREAD_STATE after the held switches");

    // AHB ERROR responses
    expect_ahb_error(1'b0, 12'h00C, 3'd2, "read of unmapped 00C");
    expect_ahb_error(1'b0, 12'h0FC, 3'd2, "read of unmapped 0FC");
    expect_ahb_error(1'b0, 12'h10C, 3'd2, "read of unmapped 10C");
    expect_ahb_error(1'b0, 12'h148, 3'd2, "read of unmapped 148");
    expect_ahb_error(1'b1, 12'hFFC, 3'd2, "write of unmapped FFC");
    expect_ahb_error(1'b1, ADDRESS_ID, 3'd2, "write of ID");
    expect_ahb_error(1'b1, ADDRESS_STATUS, 3'd2, "write of STATUS");
    expect_ahb_error(1'b1, ADDRESS_THREAD_STATE, 3'd2, "write of THREAD_STATE");
    expect_ahb_error(1'b1, ADDRESS_CYCLES, 3'd2, "write of CYCLES");
    expect_ahb_error(1'b1, ADDRESS_ENGINE_WAIT, 3'd2, "write of ENGINE_WAIT");
    expect_ahb_error(1'b0, ADDRESS_ID, 3'd0, "byte read of ID");
    expect_ahb_error(1'b0, ADDRESS_ERROR, 3'd1, "halfword read of ERROR");
    ahb_must_write(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH");
    ahb_idle_transfers();
    expect_ahb_error(1'b1, ADDRESS_SCRATCH, 3'd1, "halfword write of SCRATCH");
    expect_ahb_error(1'b1, ADDRESS_SCRATCH, 3'd3, "doubleword write of SCRATCH");
    expect_ahb_error(1'b1, ADDRESS_COUNTER_CONTROL, 3'd0, "byte write of COUNTER_CONTROL");
    ahb_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH after refused writes");
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a refused write");
    ahb_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL after a refused write");
    ahb_expect(12'h00A, 32'h1234_5678, "SCRATCH at a byte offset");
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after AHB faults");
    error_clear_sweep();
    collision_sweeps();
  endtask

  // ==========================================================================
  // Restart run
  // ==========================================================================
  // A restart completes without the next tile's data (interface
  // specification, section 2.3). Every thread ends a tile, then restarts on
  // a tile whose beats are all held, and its context-complete word must
  // come while they are held.
  task automatic run_restart();
    int     contexts_before [NUM_THREADS];
    longint start;
    mix_t   mix;
    power_on_reset();
    wait_core_ready();
    new_streams();
    mix = av1_mix();
    for (int t = 0; t < NUM_THREADS; t++) begin
      start_thread(t);
      random_symbols(t, 200, mix);
      streams[t].finish();
    end
    traffic_enable = 1'b1;
    wait_all_done(100000);
    start = core_cycle;
    while (!(streams[0].beats.size() == 0 && streams[1].beats.size() == 0 && streams[2].beats.size() == 0
             && streams[3].beats.size() == 0) && core_cycle - start < 2000)
      @(negedge core_clk);
    for (int t = 0; t < NUM_THREADS; t++) begin
      tile_hold[t]       = 1'b1;
      contexts_before[t] = contexts_done[t];
      streams[t].switch_context(FLAG_RESTART, null);
      for (int i = 0; i < 50; i++)
        streams[t].literal(streams[t].random.below(2));
      streams[t].finish();
    end
    start = core_cycle;
    while (core_cycle - start < 2000)
      @(negedge core_clk);
    for (int t = 0; t < NUM_THREADS; t++)
      $display("thread %0d: %0d sent, %0d results, %0d context words before the restart and %0d after, %0d commands waiting",
               t, sent[t], results[t], contexts_before[t], contexts_done[t], streams[t].commands.size());
    for (int t = 0; t < NUM_THREADS; t++)
      if (contexts_done[t] == contexts_before[t])
        fail($sformatf("thread %0d: no context-complete word for a restart in 2000 cycles with the next tile's data held",
                       t));
    for (int t = 0; t < NUM_THREADS; t++)
      tile_hold[t] = 1'b0;
    wait_all_done(100000);
    check_streams_empty();
  endtask

  // ==========================================================================
  // Switch state run
  // ==========================================================================
  // A thread is switching from the edge at which its context command leaves
  // the queue until its context-complete word is presented, and
  // SWITCH_CYCLESt counts those cycles (interface specification, section
  // 9.3). The ports fix the word's edge exactly, and the exit edge exactly
  // for a context command sent to a drained thread. Behind queued commands
  // the exit edge is only bounded, and so is the count.
  typedef struct {
    longint    first_edge;
    longint    last_edge;
    bit [31:0] value;
  } state_read_t;

  state_read_t state_reads [$];
  bit          state_polling     = 1'b0;
  bit          state_poller_busy = 1'b0;

  // A read is handled in some core cycle between the two edges recorded
  task automatic state_poller();
    state_read_t entry;
    int          status;
    forever begin
      @(negedge core_clk);
      if (!state_polling)
        continue;
      state_poller_busy = 1'b1;
      entry.first_edge  = core_cycle;
      ahb_read(ADDRESS_THREAD_STATE, entry.value, status);
      entry.last_edge   = core_cycle;
      if (status != AHB_OKAY)
        fail("AHB read of THREAD_STATE answered ERROR");
      else
        state_reads.push_back(entry);
      state_poller_busy = 1'b0;
    end
  endtask

  task automatic stop_state_poller();
    state_polling = 1'b0;
    while (state_poller_busy)
      @(negedge core_clk);
  endtask

  // Expected state of a thread over a read's window, or -1 where the window
  // meets a switch boundary. The margin covers the register stage between
  // the thread and the read and the unseen cycle of the handshake.
  localparam int STATE_MARGIN = 2;

  function automatic int state_over(int thread, longint first_edge, longint last_edge);
    bit started;
    started = 0;
    foreach (switch_log[i]) begin
      if (switch_log[i].thread != thread)
        continue;
      if (last_edge + STATE_MARGIN <= switch_log[i].earliest_exit)
        return started ? 1 : 0;
      if (first_edge >= switch_log[i].latest_exit + STATE_MARGIN
          && last_edge + STATE_MARGIN <= switch_log[i].presented_edge)
        return 2;
      if (first_edge < switch_log[i].presented_edge + STATE_MARGIN)
        return -1;
      started = started | switch_log[i].flags[2];
    end
    return started ? 1 : 0;
  endfunction

  task automatic check_state_reads(output int judged [3]);
    int expected;
    int seen;
    for (int k = 0; k < 3; k++)
      judged[k] = 0;
    foreach (state_reads[r])
      for (int t = 0; t < NUM_THREADS; t++) begin
        expected = state_over(t, state_reads[r].first_edge, state_reads[r].last_edge);
        if (expected < 0)
          continue;
        judged[expected]++;
        seen = state_reads[r].value[2*t +: 2];
        if (seen != expected)
          fail($sformatf("THREAD_STATE read between edges %0d and %0d: thread %0d reads %0d, expected %0d",
                         state_reads[r].first_edge, state_reads[r].last_edge, t, seen, expected));
      end
    foreach (state_reads[r])
      if (state_reads[r].value[31:8] != 0)
        fail($sformatf("THREAD_STATE reads %08h with bits 31:8 set", state_reads[r].value));
  endtask

  // Every thread idle, and each either finished or held at a closed gate
  function automatic bit group_ready(int gate);
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (in_flight[t].size() != 0)
        return 0;
      if (streams[t].commands.size() == 0)
        continue;
      if (streams[t].commands[0].gate < 0 || gate_open[streams[t].commands[0].gate])
        return 0;
      if (gate_members[gate][t] && streams[t].commands[0].gate != gate)
        return 0;
    end
    return 1;
  endfunction

  function automatic void solo_switch(int thread, bit [2:0] flags, context_set restore_set, int gate);
    streams[thread].switch_context(flags, restore_set);
    streams[thread].commands[$].wait_idle = 1;
    streams[thread].commands[$].delay     = 8;
    mark_gate(thread, gate);
    random_symbols(thread, 40, av1_mix());
  endfunction

  // SWITCH_CYCLES0 to SWITCH_CYCLES3, read while no thread switches
  task automatic read_switch_cycles(output bit [31:0] values [NUM_THREADS]);
    stop_state_poller();
    for (int t = 0; t < NUM_THREADS; t++)
      ahb_value(12'(ADDRESS_SWITCH_CYCLES + 4*t), values[t]);
    state_polling = 1'b1;
  endtask

  task automatic run_switch_state();
    localparam int GROUPS = 8;
    bit [31:0] readings [GROUPS + 1][NUM_THREADS];
    bit [31:0] values [14];
    longint    counted;
    longint    shortest;
    longint    longest;
    int        judged [3];
    longint    start;
    switch_group = 0;
    power_on_reset();
    wait_core_ready();
    new_streams();

    // Every thread starts at once, so three restores wait for the engine
    for (int t = 0; t < NUM_THREADS; t++) begin
      start_thread(t);
      mark_gate(t, 0);
      random_symbols(t, 40, av1_mix());
    end

    // Save alone, restart alone, no flag and a held restore, one at a time
    solo_switch(0, FLAG_SAVE, null, 1);
    solo_switch(1, FLAG_RESTART, null, 2);
    solo_switch(2, 3'b000, null, 3);
    solo_switch(3, FLAG_RESTORE, fresh_set(3, 1), 4);

    // Threads 0 and 2 switch in one cycle, and thread 2 waits for lane 0
    for (int t = 0; t < NUM_THREADS; t += 2) begin
      next_tile(t, FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
      streams[t].commands[$].wait_idle = 1;
      streams[t].commands[$].delay     = 8;
      mark_gate(t, 5);
      random_symbols(t, 40, av1_mix());
    end

    // Context commands right behind symbols of their thread, each thread
    // alone so that no other lane's read can hold back its writes
    for (int t = 1; t < NUM_THREADS; t += 2) begin
      streams[t].symbol(MODE_ADAPTIVE, 5, 0, streams[t].draw(5, 0));
      streams[t].commands[$].wait_idle = 1;
      streams[t].commands[$].delay     = 8;
      mark_gate(t, 5 + (t + 1) / 2);
      random_symbols(t, 20, av1_mix());
      next_tile(t, (t == 1) ? 3'b000 : FLAG_SAVE | FLAG_RESTORE | FLAG_RESTART);
      random_symbols(t, 20, av1_mix());
    end
    for (int t = 0; t < NUM_THREADS; t++)
      streams[t].finish();

    // Groups go one after the other, each once every thread is idle, and
    // the counters are read between them
    gates_by_run = 1'b1;
    read_switch_cycles(readings[0]);
    repeat (100) @(negedge core_clk);
    traffic_enable = 1'b1;
    while (!all_started())
      @(negedge core_clk);
    restore_hold = 1'b1;
    for (int g = 1; g < GROUPS; g++) begin
      start = core_cycle;
      while (!group_ready(g) && core_cycle - start < 100000)
        @(negedge core_clk);
      if (!group_ready(g))
        fail($sformatf("group %0d of the switch run never became ready", g));
      read_switch_cycles(readings[g]);
      switch_group = g;
      gate_open[g] = 1'b1;
      // The request of the last start may still be up, so the hold waits for
      // thread 3's own context command
      if (g == 4) begin
        while (!(in_flight[3].size() != 0 && sr_rest_request && sr_rest_thread == 2'd3)
               && core_cycle - start < 100000)
          @(negedge core_clk);
        repeat (400) @(negedge core_clk);
        restore_hold = 1'b0;
      end
    end
    wait_all_done(100000);
    repeat (40) @(negedge core_clk);
    read_switch_cycles(readings[GROUPS]);
    stop_state_poller();
    check_streams_empty();
    read_counters(values);
    print_counters(values, 1'b0);

    // Each group switches a thread at most once, so the counter's step over
    // the group belongs to that switch
    $display("group  thread  flags  accepted  exit edge      word  cycles at the ports  SWITCH_CYCLES");
    foreach (switch_log[i]) begin
      switch_t entry;
      entry    = switch_log[i];
      counted  = readings[entry.group + 1][entry.thread] - readings[entry.group][entry.thread];
      shortest = entry.presented_edge - entry.latest_exit;
      longest  = entry.presented_edge - entry.earliest_exit;
      $display("%5d  %6d    %03b  %8d  %9s  %8d  %19s  %13d", entry.group, entry.thread, entry.flags, entry.accept_edge,
               entry.exact ? $sformatf("%0d", entry.earliest_exit)
                           : $sformatf("%0d-%0d", entry.earliest_exit, entry.latest_exit),
               entry.presented_edge,
               entry.exact ? $sformatf("%0d", longest) : $sformatf("%0d to %0d", shortest, longest),
               counted);
      if (counted < shortest || counted > longest)
        fail($sformatf("SWITCH_CYCLES%0d counted %0d for the switch (flags %03b) accepted at edge %0d, the ports give %s",
                       entry.thread, counted, entry.flags, entry.accept_edge,
                       entry.exact ? $sformatf("%0d from queue exit at edge %0d to the context-complete word at edge %0d",
                                               longest, entry.earliest_exit, entry.presented_edge)
                                   : $sformatf("%0d to %0d from queue exit at edge %0d to %0d to the context-complete word at edge %0d",
                                               shortest, longest, entry.earliest_exit, entry.latest_exit, entry.presented_edge)));
    end
    for (int t = 0; t < NUM_THREADS; t++)
      if (readings[0][t] != 0)
        fail($sformatf("SWITCH_CYCLES%0d reads %0d before the first switch", t, readings[0][t]));
    if (switch_log.size() != 12)
      fail($sformatf("%0d context-complete words, the run sends 12 context commands", switch_log.size()));
    if (values[13] == 0)
      fail("ENGINE_WAIT reads 0 after switches that met at the engine");

    check_state_reads(judged);
    $display("THREAD_STATE: %0d reads, %0d thread states judged stopped, %0d running, %0d switching",
             state_reads.size(), judged[0], judged[1], judged[2]);
    if (judged[0] < 4 || judged[1] < 20 || judged[2] < 20)
      fail($sformatf("only %0d stopped, %0d running and %0d switching thread states fell clear of a switch boundary",
                     judged[0], judged[1], judged[2]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    ahb_period_ns        = period_ns * 1.6;
    reset_length_ns      = 16.0 * ahb_period_ns;
    random               = new(seed);
    command_gap_percent  = 0;
    result_stall_percent = 0;
    tile_gap_percent     = 0;
    save_stall_percent   = 0;
    restore_gap_percent  = 0;
    save_hold_beat       = -1;
    save_hold_cycles     = 0;
    last_result_edge     = 0;
    last_progress_edge   = 0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      beats_sent[t] = 0;
      saves_done[t] = 0;
      rests_done[t] = 0;
    end
    new_streams();
    fabric_clear();
    #0;
    fork
      command_driver(0);
      command_driver(1);
      result_monitor(0);
      result_monitor(1);
      tile_driver();
      save_receiver();
      restore_sender();
      gate_keeper();
      state_poller();
    join_none
    $display("test %s, seed %0d, core period %0.3f ns, AHB period %0.3f ns", test_name, seed, period_ns, ahb_period_ns);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "hazards":      run_hazards();
      "resets":       run_resets();
      "errors":       run_errors();
      "restart":      run_restart();
      "switch_state": run_switch_state();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
