// ============================================================================
// edec_lane.sv
// Decoder lane with two interleaved threads
// ============================================================================

module edec_lane
  import edec_pkg::*;
#(
  parameter int NUM_BANKS = 14,
  parameter int LANE      = 0
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          port_enable,
  input  logic                          scan_en,

  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [31:0]                   cmd_data,

  output logic                          sym_valid,
  input  logic                          sym_ready,
  output logic [15:0]                   sym_data,

  output logic                          read_request_valid,
  output logic [BANK_BITS-1:0]          read_request_bank,
  output logic [WORD_BITS-1:0]          read_request_address,
  input  logic                          read_grant,
  input  logic                          read_data_valid,
  input  logic [ROW_BITS-1:0]           read_data,

  output logic [1:0]                    write_request_valid,
  output logic [1:0][BANK_BITS-1:0]     write_request_bank,
  output logic [1:0][WORD_BITS-1:0]     write_request_address,
  output logic [1:0][ROW_BITS-1:0]      write_request_data,
  output logic [1:0][2:0]               write_request_age,
  input  logic [1:0]                    write_grant,

  output logic                          switch_request_valid,
  output logic [1:0]                    switch_request_thread,
  output logic [2:0]                    switch_request_flags,
  input  logic                          switch_request_ready,
  input  logic                          switch_done_valid,
  input  logic [1:0]                    switch_done_thread,

  input  logic [1:0][15:0]              bits_window,
  input  logic [1:0]                    bits_ready,
  output logic [1:0]                    bits_consume,
  output logic [1:0][4:0]               bits_count,
  output logic [1:0]                    tile_restart,
  input  logic [1:0]                    tile_restart_done,

  output logic                          event_symbol,
  output logic                          event_read_refused,
  output logic [1:0]                    event_write_refused,
  output logic [1:0][1:0]               thread_state,
  output logic [1:0][3:0]               event_error
);

  localparam logic [1:0] KIND_SYMBOL  = 2'd0;
  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam logic [1:0] KIND_ERROR   = 2'd2;
  localparam logic [1:0] KIND_CONTEXT = 2'd3;

  localparam logic [1:0] SOURCE_READ    = 2'd0;
  localparam logic [1:0] SOURCE_HISTORY = 2'd1;
  localparam logic [1:0] SOURCE_FORWARD = 2'd2;

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------
  logic phase;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Command queues
  // --------------------------------------------------------------------------
  logic [1:0]                     head_valid;
  logic [1:0][1:0]                head_mode;
  logic [1:0][3:0]                head_size;
  logic [1:0][2:0]                head_slot;
  logic [1:0][3:0]                head_offset;
  logic [1:0][ROW_INDEX_BITS-1:0] head_row;
  logic [1:0][BANK_BITS-1:0]      head_bank;
  logic [1:0][WORD_BITS-1:0]      head_address;
  logic [1:0][2:0]                head_error;
  logic [1:0]                     dequeue;

  edec_lane_command_queue #(
    .NUM_BANKS (NUM_BANKS),
    .LANE      (LANE)
  ) command_queue (
    .clock        (clock),
    .reset        (reset),
    .port_enable  (port_enable),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .head_valid   (head_valid),
    .head_mode    (head_mode),
    .head_size    (head_size),
    .head_slot    (head_slot),
    .head_offset  (head_offset),
    .head_row     (head_row),
    .head_bank    (head_bank),
    .head_address (head_address),
    .head_error   (head_error),
    .dequeue      (dequeue)
  );

  // --------------------------------------------------------------------------
  // Pipeline stage registers
  // --------------------------------------------------------------------------
  // Stage s holds the command dequeued s edges earlier, so even stages hold
  // the thread of the current phase and odd stages the other one.
  logic                       stage_valid       [7];
  logic                       stage_thread      [7];
  logic [1:0]                 stage_kind        [7];
  logic                       stage_adaptive    [7];
  logic [3:0]                 stage_code        [7];
  logic [3:0]                 stage_size        [6];
  logic [2:0]                 stage_slot        [6];
  logic [3:0]                 stage_offset      [7];
  logic [1:0]                 stage_source      [5];
  logic [2:0]                 stage_source_slot [5];
  logic [2:0]                 stage_write_slot  [7];
  logic                       stage_read        [2];
  logic [BANK_BITS-1:0]       stage_bank        [2];
  logic [WORD_BITS-1:0]       stage_address     [2];
  logic                       stage_granted;

  // --------------------------------------------------------------------------
  // Thread units
  // --------------------------------------------------------------------------
  logic [1:0]                match_found;
  logic [1:0]                match_newest;
  logic [1:0][2:0]           match_slot;
  logic [1:0]                write_conflict;
  logic [1:0]                slot_free;
  logic [1:0][2:0]           allocate_slot;
  logic [1:0][ROW_BITS-1:0]  history_row;
  logic [1:0]                writes_idle;
  logic [1:0]                running;
  logic [1:0]                request_wanted;
  logic [1:0]                request_taken;
  logic [1:0]                initialize;
  logic [1:0]                initialize_pending;
  logic [1:0]                context_ready;
  logic [1:0]                thread_quiet;
  logic [1:0]                context_leaves;
  logic [1:0]                context_presented;
  logic [1:0]                row_write;
  logic [1:0]                history_clear;
  logic [ROW_BITS-1:0]       adapted_row;

  logic                      take;
  logic                      take_has_row;
  logic [1:0]                take_kind;
  logic                      retry;
  logic                      space_available;
  logic                      port_present;
  logic [1:0]                port_kind;
  logic                      port_thread;

  for (genvar t = 0; t < 2; t++) begin : thread
    logic in_flight;

    always_comb begin
      in_flight = 1'b0;
      for (int s = 0; s < 7; s++) begin
        in_flight = in_flight | (stage_valid[s] && (stage_thread[s] == 1'(t)));
      end
    end

    assign thread_quiet[t]  = !in_flight && writes_idle[t];
    assign row_write[t]     = stage_valid[6] && (stage_thread[6] == 1'(t)) && (stage_kind[6] == KIND_SYMBOL);
    assign history_clear[t] = dequeue[t] && (take_kind == KIND_CONTEXT);

    // A context command leaves the queue where any command of the thread
    // would, though the lane takes it only once the switch is complete.
    assign context_leaves[t]    = (phase == 1'(t)) && head_valid[t] && (head_mode[t] == MODE_CONTEXT)
                               && !retry && space_available;
    assign context_presented[t] = port_present && (port_kind == RESULT_CONTEXT) && (port_thread == 1'(t));

    edec_lane_history history (
      .clock                 (clock),
      .reset                 (reset),
      .scan_en               (scan_en),
      .head_row              (head_row[t]),
      .match_found           (match_found[t]),
      .match_newest          (match_newest[t]),
      .match_slot            (match_slot[t]),
      .write_conflict        (write_conflict[t]),
      .slot_free             (slot_free[t]),
      .allocate_slot         (allocate_slot[t]),
      .command_taken         (dequeue[t]),
      .command_has_row       (take_has_row),
      .command_row           (head_row[t]),
      .command_bank          (head_bank[t]),
      .command_address       (head_address[t]),
      .history_clear         (history_clear[t]),
      .row_write             (row_write[t]),
      .row_write_slot        (stage_write_slot[6]),
      .row_write_queued      (stage_adaptive[6]),
      .row_write_data        (adapted_row),
      .read_slot             (stage_source_slot[4]),
      .read_row              (history_row[t]),
      .write_request_valid   (write_request_valid[t]),
      .write_request_bank    (write_request_bank[t]),
      .write_request_address (write_request_address[t]),
      .write_request_data    (write_request_data[t]),
      .write_request_age     (write_request_age[t]),
      .write_grant           (write_grant[t]),
      .writes_idle           (writes_idle[t])
    );

    edec_lane_context thread_control (
      .clock              (clock),
      .reset              (reset),
      .context_leaves     (context_leaves[t]),
      .head_flags         (head_slot[t]),
      .thread_quiet       (thread_quiet[t]),
      .request_taken      (request_taken[t]),
      .switch_done        (switch_done_valid && (switch_done_thread == {1'(LANE), 1'(t)})),
      .restart_done       (tile_restart_done[t]),
      .bits_ready         (bits_ready[t]),
      .context_taken      (dequeue[t]),
      .context_presented  (context_presented[t]),
      .running            (running[t]),
      .state              (thread_state[t]),
      .request_wanted     (request_wanted[t]),
      .tile_restart       (tile_restart[t]),
      .initialize         (initialize[t]),
      .initialize_pending (initialize_pending[t]),
      .context_ready      (context_ready[t])
    );
  end

  // --------------------------------------------------------------------------
  // Dequeue
  // --------------------------------------------------------------------------
  logic [1:0]                current_mode;
  logic [3:0]                current_code;
  logic                      current_reads;
  logic                      current_allowed;
  logic [1:0]                take_source;

  assign retry = stage_valid[1] && stage_read[1] && !stage_granted;

  assign current_mode = head_mode[phase];

  always_comb begin
    current_code = {1'b0, head_error[phase]};
    if ((head_error[phase] == 3'd0) && (current_mode != MODE_CONTEXT) && !running[phase]) begin
      current_code = ERROR_STOPPED;
    end
  end

  always_comb begin
    if (current_mode == MODE_CONTEXT) begin
      take_kind = KIND_CONTEXT;
    end else if (current_code != 4'd0) begin
      take_kind = KIND_ERROR;
    end else if (current_mode == MODE_LITERAL) begin
      take_kind = KIND_LITERAL;
    end else begin
      take_kind = KIND_SYMBOL;
    end
  end

  assign take_has_row  = take_kind == KIND_SYMBOL;
  assign current_reads = take_has_row && !match_found[phase];

  logic current_bits;

  assign current_bits = bits_ready[phase] && !initialize_pending[phase];

  // A symbol waits while its row is only in a write queued before the
  // history, and while its own slot still holds a row not yet written.
  always_comb begin
    case (take_kind)
      KIND_CONTEXT: current_allowed = context_ready[phase];
      KIND_ERROR:   current_allowed = 1'b1;
      KIND_LITERAL: current_allowed = current_bits;
      default:      current_allowed = current_bits
                                   && slot_free[phase]
                                   && !(current_reads && write_conflict[phase]);
    endcase
  end

  assign take = !reset
             && head_valid[phase]
             && current_allowed
             && !retry
             && space_available;

  assign dequeue = take ? (phase ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    if (!match_found[phase]) begin
      take_source = SOURCE_READ;
    end else if (match_newest[phase] && stage_valid[1]) begin
      take_source = SOURCE_FORWARD;
    end else begin
      take_source = SOURCE_HISTORY;
    end
  end

  // --------------------------------------------------------------------------
  // Read request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid[0]       <= 1'b0;
      stage_thread[0]      <= 1'b0;
      stage_kind[0]        <= '0;
      stage_adaptive[0]    <= 1'b0;
      stage_code[0]        <= '0;
      stage_size[0]        <= '0;
      stage_slot[0]        <= '0;
      stage_offset[0]      <= '0;
      stage_source[0]      <= '0;
      stage_source_slot[0] <= '0;
      stage_write_slot[0]  <= '0;
      stage_read[0]        <= 1'b0;
      stage_bank[0]        <= '0;
      stage_address[0]     <= '0;
    end else if (retry) begin
      stage_valid[0]       <= 1'b1;
      stage_thread[0]      <= stage_thread[1];
      stage_kind[0]        <= stage_kind[1];
      stage_adaptive[0]    <= stage_adaptive[1];
      stage_code[0]        <= stage_code[1];
      stage_size[0]        <= stage_size[1];
      stage_slot[0]        <= stage_slot[1];
      stage_offset[0]      <= stage_offset[1];
      stage_source[0]      <= stage_source[1];
      stage_source_slot[0] <= stage_source_slot[1];
      stage_write_slot[0]  <= stage_write_slot[1];
      stage_read[0]        <= stage_read[1];
      stage_bank[0]        <= stage_bank[1];
      stage_address[0]     <= stage_address[1];
    end else begin
      stage_valid[0]       <= take;
      stage_thread[0]      <= phase;
      stage_kind[0]        <= take_kind;
      stage_adaptive[0]    <= current_mode == MODE_ADAPTIVE;
      stage_code[0]        <= (take_kind == KIND_CONTEXT) ? {1'b0, head_slot[phase]} : current_code;
      stage_size[0]        <= (take_kind == KIND_LITERAL) ? 4'd1 : head_size[phase];
      stage_slot[0]        <= head_slot[phase];
      stage_offset[0]      <= (take_kind == KIND_LITERAL) ? 4'd0 : head_offset[phase];
      stage_source[0]      <= take_source;
      stage_source_slot[0] <= match_slot[phase];
      stage_write_slot[0]  <= allocate_slot[phase];
      stage_read[0]        <= take && current_reads;
      stage_bank[0]        <= head_bank[phase];
      stage_address[0]     <= head_address[phase];
    end
  end

  assign read_request_valid   = stage_read[0];
  assign read_request_bank    = stage_bank[0];
  assign read_request_address = stage_address[0];

  // --------------------------------------------------------------------------
  // Stages 1 to 6
  // --------------------------------------------------------------------------
  // A refused read returns to the request register in the thread's next
  // phase and leaves a bubble behind it, so the thread slips two cycles.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 1; s < 7; s++) begin
        stage_valid[s]      <= 1'b0;
        stage_thread[s]     <= 1'b0;
        stage_kind[s]       <= '0;
        stage_adaptive[s]   <= 1'b0;
        stage_code[s]       <= '0;
        stage_offset[s]     <= '0;
        stage_write_slot[s] <= '0;
      end
      for (int s = 1; s < 6; s++) begin
        stage_size[s] <= '0;
        stage_slot[s] <= '0;
      end
      for (int s = 1; s < 5; s++) begin
        stage_source[s]      <= '0;
        stage_source_slot[s] <= '0;
      end
      stage_read[1]    <= 1'b0;
      stage_bank[1]    <= '0;
      stage_address[1] <= '0;
      stage_granted    <= 1'b0;
    end else begin
      for (int s = 1; s < 7; s++) begin
        stage_valid[s]      <= stage_valid[s-1];
        stage_thread[s]     <= stage_thread[s-1];
        stage_kind[s]       <= stage_kind[s-1];
        stage_adaptive[s]   <= stage_adaptive[s-1];
        stage_code[s]       <= stage_code[s-1];
        stage_offset[s]     <= stage_offset[s-1];
        stage_write_slot[s] <= stage_write_slot[s-1];
      end
      for (int s = 1; s < 6; s++) begin
        stage_size[s] <= stage_size[s-1];
        stage_slot[s] <= stage_slot[s-1];
      end
      for (int s = 1; s < 5; s++) begin
        stage_source[s]      <= stage_source[s-1];
        stage_source_slot[s] <= stage_source_slot[s-1];
      end
      stage_read[1]    <= stage_read[0];
      stage_bank[1]    <= stage_bank[0];
      stage_address[1] <= stage_address[0];
      stage_granted    <= read_grant;
      if (retry) begin
        stage_valid[2] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 5: CDF select and extraction
  // --------------------------------------------------------------------------
  logic                                  extract_symbol;
  logic [ROW_BITS-1:0]                   cdf_row;
  logic [PROB_FIELDS-1:0][PROB_BITS-1:0] cdf_probability;

  assign extract_symbol = stage_valid[4] && (stage_kind[4] == KIND_SYMBOL);

  always_ff @(posedge clock) begin
    if (!reset && extract_symbol && (stage_source[4] == SOURCE_READ)) begin
      assert (read_data_valid)
        else $error("read data missing five cycles after a granted read");
    end
  end

  edec_lane_extract extract (
    .clock          (clock),
    .reset          (reset),
    .select_read    (extract_symbol && (stage_source[4] == SOURCE_READ)),
    .select_history (extract_symbol && (stage_source[4] == SOURCE_HISTORY)),
    .select_forward (extract_symbol && (stage_source[4] == SOURCE_FORWARD)),
    .literal        (stage_valid[4] && (stage_kind[4] == KIND_LITERAL)),
    .offset         (stage_offset[4]),
    .read_data      (read_data),
    .history_row    (history_row[stage_thread[4]]),
    .forward_row    (adapted_row),
    .row            (cdf_row),
    .probability    (cdf_probability)
  );

  // --------------------------------------------------------------------------
  // Edge 6: search and adaptation candidates
  // --------------------------------------------------------------------------
  logic [15:0]            search_range;
  logic [15:0]            search_window;
  logic [3:0]             symbol;
  logic [PROB_FIELDS-1:0] below;
  logic [15:0]            bound_high;
  logic [15:0]            bound_low;
  logic [15:0]            searched_window;

  edec_lane_search search (
    .clock           (clock),
    .reset           (reset),
    .probability     (cdf_probability),
    .size            (stage_size[5]),
    .range           (search_range),
    .window          (search_window),
    .symbol          (symbol),
    .below           (below),
    .bound_high      (bound_high),
    .bound_low       (bound_low),
    .searched_window (searched_window)
  );

  edec_lane_adapt adapt (
    .clock        (clock),
    .row          (cdf_row),
    .adaptive     (stage_valid[5] && (stage_kind[5] == KIND_SYMBOL) && stage_adaptive[5]),
    .size         (stage_size[5]),
    .slot         (stage_slot[5]),
    .offset       (stage_offset[5]),
    .below        (below),
    .merge_offset (stage_offset[6]),
    .adapted_row  (adapted_row)
  );

  // --------------------------------------------------------------------------
  // Edge 7: renormalization and refill
  // --------------------------------------------------------------------------
  logic decode;

  assign decode = stage_valid[6] && ((stage_kind[6] == KIND_SYMBOL) || (stage_kind[6] == KIND_LITERAL));

  edec_lane_renormalize renormalize (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .operand_thread  (stage_thread[4]),
    .search_range    (search_range),
    .search_window   (search_window),
    .decode          (decode),
    .decode_thread   (stage_thread[6]),
    .bound_high      (bound_high),
    .bound_low       (bound_low),
    .searched_window (searched_window),
    .bits_window     (bits_window),
    .initialize      (initialize),
    .bits_consume    (bits_consume),
    .bits_count      (bits_count)
  );

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  logic        result_valid;
  logic [15:0] result_word;
  logic [1:0]  result_kind;
  logic [3:0]  result_value;

  always_comb begin
    case (stage_kind[6])
      KIND_ERROR: begin
        result_kind  = RESULT_ERROR;
        result_value = stage_code[6];
      end
      KIND_CONTEXT: begin
        result_kind  = RESULT_CONTEXT;
        result_value = stage_code[6];
      end
      default: begin
        result_kind  = RESULT_SYMBOL;
        result_value = symbol;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_word  <= '0;
      event_error  <= '0;
    end else begin
      result_valid <= stage_valid[6];
      result_word  <= {result_kind, 1'(LANE), stage_thread[6], 8'd0, result_value};
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 4; k++) begin
          event_error[t][k] <= stage_valid[6]
                            && (stage_kind[6] == KIND_ERROR)
                            && (stage_thread[6] == 1'(t))
                            && (stage_code[6] == 4'(k + 1));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  edec_lane_result result (
    .clock           (clock),
    .reset           (reset),
    .port_enable     (port_enable),
    .reserve         (take),
    .space_available (space_available),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .present         (port_present),
    .present_kind    (port_kind),
    .present_thread  (port_thread)
  );

  // --------------------------------------------------------------------------
  // Switch request
  // --------------------------------------------------------------------------
  assign request_taken[0] = !switch_request_valid && request_wanted[0];
  assign request_taken[1] = !switch_request_valid && request_wanted[1] && !request_wanted[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      switch_request_valid  <= 1'b0;
      switch_request_thread <= '0;
      switch_request_flags  <= '0;
    end else if (switch_request_valid) begin
      if (switch_request_ready) begin
        switch_request_valid <= 1'b0;
      end
    end else if (request_taken[0] || request_taken[1]) begin
      switch_request_valid  <= 1'b1;
      switch_request_thread <= {1'(LANE), request_taken[1]};
      switch_request_flags  <= request_taken[1] ? head_slot[1] : head_slot[0];
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      event_symbol        <= 1'b0;
      event_read_refused  <= 1'b0;
      event_write_refused <= '0;
    end else begin
      event_symbol        <= sym_valid && sym_ready && (sym_data[15:14] == RESULT_SYMBOL);
      event_read_refused  <= read_request_valid && !read_grant;
      event_write_refused <= write_request_valid & ~write_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The request register holds the newest command of its thread, so the
  // thread's first history entry gives the row of a lane read.
  for (genvar t = 0; t < 2; t++) begin : check
    localparam int SET = 2 * LANE + t;

    always_ff @(posedge clock) begin
      if (!reset && read_request_valid && (stage_thread[0] == 1'(t))) begin
        assert ((int'(read_request_bank) == int'(thread[t].history.entry_row[0]) % NUM_BANKS)
                && (int'(read_request_address) == ROWS_PER_BANK_SET * SET + int'(thread[t].history.entry_row[0]) / NUM_BANKS)
                && (ROWS_PER_BANK_SET * SET + int'(thread[t].history.entry_row[0]) / NUM_BANKS < 256))
          else $error("address-below-256: lane %0d thread %0d reads row %0d at bank %0d word %0d",
                      LANE, t, thread[t].history.entry_row[0], read_request_bank, read_request_address);
      end
      if (!reset && write_request_valid[t]) begin
        assert ((int'(write_request_bank[t]) == int'(thread[t].history.slot_row[thread[t].history.write_head_slot]) % NUM_BANKS)
                && (int'(write_request_address[t]) == ROWS_PER_BANK_SET * SET
                                                      + int'(thread[t].history.slot_row[thread[t].history.write_head_slot]) / NUM_BANKS)
                && (ROWS_PER_BANK_SET * SET + int'(thread[t].history.slot_row[thread[t].history.write_head_slot]) / NUM_BANKS < 256))
          else $error("address-below-256: lane %0d thread %0d writes row %0d at bank %0d word %0d",
                      LANE, t, thread[t].history.slot_row[thread[t].history.write_head_slot],
                      write_request_bank[t], write_request_address[t]);
      end
    end

    always_ff @(posedge clock) begin
      if (!reset && read_request_valid && read_grant && (stage_thread[0] == 1'(t))) begin
        for (int m = 0; m < 6; m++) begin
          assert (!(thread[t].history.slot_pending[m]
                    && (thread[t].history.slot_bank[m] == read_request_bank)
                    && (thread[t].history.slot_address[m] == read_request_address)))
            else $error("stale-read: lane %0d thread %0d read of bank %0d word %0d granted over the queued write in slot %0d",
                        LANE, t, read_request_bank, read_request_address, m);
        end
      end
    end
  end

endmodule
