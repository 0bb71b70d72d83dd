// ============================================================================
// edec_save_restore.sv
// Save and restore engine for context sets
// ============================================================================

module edec_save_restore
  import edec_pkg::*;
#(
  parameter  int NUM_BANKS = 14,
  localparam int BEAT_BITS = ROW_BITS / 2
) (
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  port_enable,
  input  logic                                  scan_enable,

  input  logic [NUM_LANES-1:0]                  switch_request_valid,
  input  logic [NUM_LANES-1:0][1:0]             switch_request_thread,
  input  logic [NUM_LANES-1:0][2:0]             switch_request_flags,
  output logic [NUM_LANES-1:0]                  switch_request_ready,
  output logic                                  switch_done_valid,
  output logic [1:0]                            switch_done_thread,

  output logic                                  read_request_valid,
  output logic [BANK_BITS-1:0]                  read_request_bank,
  output logic [WORD_BITS-1:0]                  read_request_address,
  input  logic                                  read_grant,
  input  logic                                  read_data_valid,
  input  logic [ROW_BITS-1:0]                   read_data,

  output logic                                  write_request_valid,
  output logic [BANK_BITS-1:0]                  write_request_bank,
  output logic [WORD_BITS-1:0]                  write_request_address,
  output logic [ROW_BITS-1:0]                   write_request_data,
  input  logic                                  write_grant,

  output logic                                  sr_save_valid,
  input  logic                                  sr_save_ready,
  output logic [BEAT_BITS-1:0]                  sr_save_data,
  output logic [1:0]                            sr_save_thread,

  output logic                                  sr_rest_request,
  output logic [1:0]                            sr_rest_thread,
  input  logic                                  sr_rest_valid,
  output logic                                  sr_rest_ready,
  input  logic [BEAT_BITS-1:0]                  sr_rest_data,

  output logic                                  event_engine_wait
);

  localparam int SET_ROWS        = ROWS_PER_BANK_SET * NUM_BANKS;
  localparam int SET_BEATS       = 2 * SET_ROWS;
  localparam int ROW_COUNT_BITS  = $clog2(SET_ROWS + 1);
  localparam int BEAT_COUNT_BITS = $clog2(SET_BEATS + 1);
  localparam int OFFSET_BITS     = $clog2(ROWS_PER_BANK_SET);
  localparam int BUFFER_ROWS     = 5;
  localparam int BUFFER_BITS     = $clog2(BUFFER_ROWS);
  localparam int QUEUE_BEATS     = 4;
  localparam int QUEUE_BITS      = $clog2(QUEUE_BEATS);

  // --------------------------------------------------------------------------
  // Switch requests
  // --------------------------------------------------------------------------
  logic        busy;
  logic        save_active;
  logic        restore_active;
  logic [1:0]  switch_thread;
  logic        switch_accept;
  logic [1:0]  accept_thread;
  logic [2:0]  accept_flags;
  logic        save_finished;
  logic        restore_finished;
  logic        switch_finish;
  logic        save_valid_reg;
  logic        rest_request_reg;
  logic        rest_ready_reg;

  assign switch_request_ready[0] = !reset && !busy;
  assign switch_request_ready[1] = !reset && !busy && !switch_request_valid[0];

  assign switch_accept = |(switch_request_valid & switch_request_ready);
  assign accept_thread = switch_request_valid[0] ? switch_request_thread[0] : switch_request_thread[1];
  assign accept_flags  = switch_request_valid[0] ? switch_request_flags[0]  : switch_request_flags[1];

  assign switch_finish = busy && save_finished && restore_finished;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy              <= 1'b0;
      save_active       <= 1'b0;
      restore_active    <= 1'b0;
      switch_thread     <= '0;
      switch_done_valid <= 1'b0;
      event_engine_wait <= 1'b0;
    end else begin
      if (switch_accept) begin
        busy           <= 1'b1;
        save_active    <= accept_flags[FLAG_SAVE];
        restore_active <= accept_flags[FLAG_RESTORE];
        switch_thread  <= accept_thread;
      end else if (switch_finish) begin
        busy           <= 1'b0;
        save_active    <= 1'b0;
        restore_active <= 1'b0;
      end
      switch_done_valid <= switch_finish;
      event_engine_wait <= |(switch_request_valid & ~switch_request_ready);
    end
  end

  assign switch_done_thread = switch_thread;
  assign sr_save_thread     = switch_thread;
  assign sr_rest_thread     = switch_thread;

  // --------------------------------------------------------------------------
  // Save reads
  // --------------------------------------------------------------------------
  // Rows are read in increasing row index, bank fastest. A read is issued
  // only while the row buffer has a row free for its data.
  logic [OFFSET_BITS-1:0]     save_offset;
  logic [ROW_COUNT_BITS-1:0]  save_rows_granted;
  logic [ROW_COUNT_BITS-1:0]  save_rows_granted_next;
  logic [BUFFER_BITS:0]       rows_reserved;
  logic [BUFFER_BITS:0]       rows_reserved_next;
  logic                       save_read_fire;
  logic                       row_released;

  assign save_read_fire         = read_request_valid && read_grant;
  assign save_rows_granted_next = switch_accept ? '0 : save_rows_granted + ROW_COUNT_BITS'(save_read_fire);
  assign rows_reserved_next     = rows_reserved + (BUFFER_BITS + 1)'(save_read_fire) - (BUFFER_BITS + 1)'(row_released);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_request_valid <= 1'b0;
      read_request_bank  <= '0;
      save_offset        <= '0;
      save_rows_granted  <= '0;
      rows_reserved      <= '0;
    end else begin
      if (switch_accept) begin
        read_request_bank <= '0;
        save_offset       <= '0;
      end else if (save_read_fire) begin
        if (read_request_bank == BANK_BITS'(NUM_BANKS - 1)) begin
          read_request_bank <= '0;
          save_offset       <= save_offset + 1'b1;
        end else begin
          read_request_bank <= read_request_bank + 1'b1;
        end
      end
      save_rows_granted  <= save_rows_granted_next;
      rows_reserved      <= rows_reserved_next;
      read_request_valid <= ((switch_accept && accept_flags[FLAG_SAVE]) || (save_active && !switch_finish)) &&
                            (save_rows_granted_next < ROW_COUNT_BITS'(SET_ROWS)) &&
                            (rows_reserved_next < (BUFFER_BITS + 1)'(BUFFER_ROWS));
    end
  end

  assign read_request_address = {switch_thread, save_offset};

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------
  // Each row has its own clock gate. Reset opens the gates while the return
  // register reads zero, so a reset of two cycles clears the rows.
  logic [BUFFER_ROWS-1:0][ROW_BITS-1:0]  row_buffer;
  logic [BUFFER_ROWS-1:0]                row_clock;
  logic [BUFFER_BITS-1:0]                buffer_write_row;
  logic [BUFFER_BITS+1:0]                buffered_beats;

  for (genvar i = 0; i < BUFFER_ROWS; i++) begin : g_row
    edec_clock_gate u_gate (
      .clock       (clock),
      .enable      ((read_data_valid && (buffer_write_row == BUFFER_BITS'(i))) || reset),
      .test_enable (scan_enable),
      .gated_clock (row_clock[i])
    );

    logic [ROW_BITS-1:0] row;

    always_ff @(posedge row_clock[i]) begin
      row <= read_data;
    end

    assign row_buffer[i] = row;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_write_row <= '0;
    end else if (read_data_valid) begin
      if (buffer_write_row == BUFFER_BITS'(BUFFER_ROWS - 1)) begin
        buffer_write_row <= '0;
      end else begin
        buffer_write_row <= buffer_write_row + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Save port
  // --------------------------------------------------------------------------
  // sr_save_ready passes one gate into the port register, the beat pointer
  // and two flags, as its port budget leaves no room for more. The counts
  // learn of a loaded beat one cycle later.
  logic [BUFFER_BITS-1:0]  save_row;
  logic                    save_half;
  logic                    save_loaded;
  logic [BUFFER_BITS+1:0]  beats_waiting;
  logic                    save_load;
  logic [BEAT_BITS-1:0]    save_beat;

  assign beats_waiting = buffered_beats - (BUFFER_BITS + 2)'(save_loaded);
  assign save_load     = (!save_valid_reg || sr_save_ready) && (beats_waiting != '0);
  assign save_beat     = save_half ? row_buffer[save_row][ROW_BITS-1:BEAT_BITS] : row_buffer[save_row][BEAT_BITS-1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      save_valid_reg <= 1'b0;
      sr_save_data  <= '0;
      save_row      <= '0;
      save_half     <= 1'b0;
    end else begin
      save_valid_reg <= (beats_waiting != '0) || (save_valid_reg && !sr_save_ready);
      if (save_load) begin
        sr_save_data <= save_beat;
        save_half    <= !save_half;
        if (save_half) begin
          if (save_row == BUFFER_BITS'(BUFFER_ROWS - 1)) begin
            save_row <= '0;
          end else begin
            save_row <= save_row + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      save_loaded    <= 1'b0;
      row_released   <= 1'b0;
      buffered_beats <= '0;
    end else begin
      save_loaded    <= save_load;
      row_released   <= save_load && save_half;
      buffered_beats <= beats_waiting + (read_data_valid ? (BUFFER_BITS + 2)'(2) : '0);
    end
  end

  assign save_finished = !save_active || ((save_rows_granted == ROW_COUNT_BITS'(SET_ROWS)) && (rows_reserved == '0) && !save_valid_reg);

  // --------------------------------------------------------------------------
  // Restore port
  // --------------------------------------------------------------------------
  // Beats go from the pins straight into a gated queue entry, and reset opens
  // the gates to clear the entries. The arrival is counted one cycle later,
  // so sr_rest_ready is lowered while a beat may still be on its way, and the
  // queue never overflows.
  logic [QUEUE_BEATS-1:0][BEAT_BITS-1:0]  restore_entry;
  logic [QUEUE_BEATS-1:0]                 entry_clock;
  logic                                   restore_arrival;
  logic                                   restore_arrived;
  logic [QUEUE_BITS-1:0]                  restore_write_pointer;
  logic [QUEUE_BITS-1:0]                  restore_write_slot;
  logic [QUEUE_BITS-1:0]                  restore_read_pointer;
  logic [QUEUE_BITS:0]                    restore_held;
  logic [QUEUE_BITS:0]                    restore_count;
  logic [QUEUE_BITS:0]                    restore_left;
  logic [1:0]                             restore_moved;
  logic [BEAT_COUNT_BITS-1:0]             restore_beats;
  logic [BEAT_COUNT_BITS-1:0]             restore_beats_next;
  logic                                   restore_full;
  logic                                   restore_half;

  assign restore_arrival    = sr_rest_valid && rest_ready_reg;
  assign restore_write_slot = restore_write_pointer + QUEUE_BITS'(restore_arrived);
  assign restore_count      = restore_held + (QUEUE_BITS + 1)'(restore_arrived);
  assign restore_left       = restore_count - (QUEUE_BITS + 1)'(restore_moved);
  assign restore_beats_next = restore_beats + BEAT_COUNT_BITS'(restore_arrived);

  for (genvar e = 0; e < QUEUE_BEATS; e++) begin : g_entry
    edec_clock_gate u_gate (
      .clock       (clock),
      .enable      ((restore_arrival && (restore_write_slot == QUEUE_BITS'(e))) || reset),
      .test_enable (scan_enable),
      .gated_clock (entry_clock[e])
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge entry_clock[e]) begin
      entry <= sr_rest_data & {BEAT_BITS{!reset}};
    end

    assign restore_entry[e] = entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      restore_arrived       <= 1'b0;
      restore_write_pointer <= '0;
      restore_read_pointer  <= '0;
      restore_held          <= '0;
      restore_beats         <= '0;
      rest_request_reg       <= 1'b0;
      rest_ready_reg         <= 1'b0;
    end else begin
      restore_arrived       <= restore_arrival;
      restore_write_pointer <= restore_write_slot;
      restore_read_pointer  <= restore_read_pointer + QUEUE_BITS'(restore_moved);
      restore_held          <= restore_left;
      if (switch_accept) begin
        restore_beats   <= '0;
        rest_request_reg <= accept_flags[FLAG_RESTORE];
        rest_ready_reg   <= accept_flags[FLAG_RESTORE];
      end else begin
        restore_beats   <= restore_beats_next;
        rest_request_reg <= rest_request_reg && (restore_beats_next != BEAT_COUNT_BITS'(SET_BEATS));
        rest_ready_reg   <= rest_request_reg &&
                           ((restore_left + (QUEUE_BITS + 1)'(rest_ready_reg)) < (QUEUE_BITS + 1)'(QUEUE_BEATS)) &&
                           ((restore_beats_next + BEAT_COUNT_BITS'(rest_ready_reg)) < BEAT_COUNT_BITS'(SET_BEATS));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restore writes
  // --------------------------------------------------------------------------
  // The write register refills in the cycle of its grant, and two queued
  // beats of a row move together, so the register catches up after a refused
  // write. Its halves clear on the second reset edge, once the queue is zero.
  // With a save in the same switch, row r is requested only after the save
  // read of row r was granted.
  logic                       low_clock;
  logic                       high_clock;
  logic                       restore_full_next;
  logic                       restore_write_fire;
  logic [OFFSET_BITS-1:0]     restore_offset;
  logic [ROW_COUNT_BITS-1:0]  restore_rows_written;
  logic [ROW_COUNT_BITS-1:0]  restore_rows_written_next;
  logic [BEAT_BITS-1:0]       restore_head;
  logic [BEAT_BITS-1:0]       restore_second;
  logic [BEAT_BITS-1:0]       restore_low;
  logic [BEAT_BITS-1:0]       restore_high;

  always_comb begin
    if ((restore_full && !restore_write_fire) || (restore_count == '0)) begin
      restore_moved = 2'd0;
    end else if (!restore_half && (restore_count >= (QUEUE_BITS + 1)'(2))) begin
      restore_moved = 2'd2;
    end else begin
      restore_moved = 2'd1;
    end
  end

  assign restore_write_fire        = write_request_valid && write_grant;
  assign restore_full_next         = (restore_full && !restore_write_fire) ||
                                     (restore_moved == 2'd2) ||
                                     ((restore_moved == 2'd1) && restore_half);
  assign restore_rows_written_next = switch_accept ? '0 : restore_rows_written + ROW_COUNT_BITS'(restore_write_fire);
  assign restore_head              = restore_entry[restore_read_pointer];
  assign restore_second            = restore_entry[restore_read_pointer + 1'b1];

  edec_clock_gate u_low_gate (
    .clock       (clock),
    .enable      (((restore_moved != 2'd0) && !restore_half) || reset),
    .test_enable (scan_enable),
    .gated_clock (low_clock)
  );

  edec_clock_gate u_high_gate (
    .clock       (clock),
    .enable      ((restore_moved == 2'd2) || ((restore_moved == 2'd1) && restore_half) || reset),
    .test_enable (scan_enable),
    .gated_clock (high_clock)
  );

  always_ff @(posedge low_clock) begin
    restore_low <= restore_head;
  end

  always_ff @(posedge high_clock) begin
    restore_high <= restore_half ? restore_head : restore_second;
  end

  assign write_request_data = {restore_high, restore_low};

  always_ff @(posedge clock) begin
    if (reset) begin
      restore_half         <= 1'b0;
      restore_full         <= 1'b0;
      write_request_valid  <= 1'b0;
      write_request_bank   <= '0;
      restore_offset       <= '0;
      restore_rows_written <= '0;
    end else begin
      restore_half         <= restore_half ^ (restore_moved == 2'd1);
      restore_full         <= restore_full_next;
      restore_rows_written <= restore_rows_written_next;
      if (switch_accept) begin
        write_request_bank <= '0;
        restore_offset     <= '0;
      end else if (restore_write_fire) begin
        if (write_request_bank == BANK_BITS'(NUM_BANKS - 1)) begin
          write_request_bank <= '0;
          restore_offset     <= restore_offset + 1'b1;
        end else begin
          write_request_bank <= write_request_bank + 1'b1;
        end
      end
      write_request_valid <= restore_full_next &&
                             (!save_active || (restore_rows_written_next < save_rows_granted_next));
    end
  end

  assign write_request_address = {switch_thread, restore_offset};

  assign restore_finished = !restore_active || (restore_rows_written == ROW_COUNT_BITS'(SET_ROWS));

  // --------------------------------------------------------------------------
  // Handshake ports
  // --------------------------------------------------------------------------
  // Gated by the core port enable, which falls as core_rst_n asserts
  assign sr_save_valid   = save_valid_reg   && port_enable;
  assign sr_rest_request = rest_request_reg && port_enable;
  assign sr_rest_ready   = rest_ready_reg   && port_enable;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Row r of set s lies in bank r mod NUM_BANKS at word 64 s + r div NUM_BANKS
  always_ff @(posedge clock) begin
    if (!reset && read_request_valid) begin
      assert (int'(read_request_bank) == int'(save_rows_granted) % NUM_BANKS)
        else $error("address-below-256: save read of row %0d names bank %0d", save_rows_granted, read_request_bank);
      assert (int'(read_request_address) == ROWS_PER_BANK_SET * int'(switch_thread) + int'(save_rows_granted) / NUM_BANKS)
        else $error("address-below-256: save read of row %0d names word %0d", save_rows_granted, read_request_address);
      assert (ROWS_PER_BANK_SET * int'(switch_thread) + int'(save_rows_granted) / NUM_BANKS < 256)
        else $error("address-below-256: save read of row %0d lies past word 255", save_rows_granted);
    end
    if (!reset && write_request_valid) begin
      assert (int'(write_request_bank) == int'(restore_rows_written) % NUM_BANKS)
        else $error("address-below-256: restore write of row %0d names bank %0d", restore_rows_written, write_request_bank);
      assert (int'(write_request_address) == ROWS_PER_BANK_SET * int'(switch_thread) + int'(restore_rows_written) / NUM_BANKS)
        else $error("address-below-256: restore write of row %0d names word %0d", restore_rows_written, write_request_address);
      assert (ROWS_PER_BANK_SET * int'(switch_thread) + int'(restore_rows_written) / NUM_BANKS < 256)
        else $error("address-below-256: restore write of row %0d lies past word 255", restore_rows_written);
    end
    if (!reset) begin
      assert (rows_reserved <= (BUFFER_BITS + 1)'(BUFFER_ROWS));
    end
  end

  // Restore behind save
  always_ff @(posedge clock) begin
    if (!reset && save_active && restore_active && write_request_valid) begin
      assert (restore_rows_written < save_rows_granted)
        else $error("restore-after-save: restore write of row %0d requested with %0d save reads granted",
                    restore_rows_written, save_rows_granted);
    end
  end

endmodule
