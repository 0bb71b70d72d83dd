// ============================================================================
// edec_lane_history.sv
// Thread row history, forwarding match and write queue
// ============================================================================

module edec_lane_history
  import edec_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [ROW_INDEX_BITS-1:0] head_row,
  output logic                      match_found,
  output logic                      match_newest,
  output logic [2:0]                match_slot,
  output logic                      write_conflict,
  output logic                      slot_free,
  output logic [2:0]                allocate_slot,

  input  logic                      command_taken,
  input  logic                      command_has_row,
  input  logic [ROW_INDEX_BITS-1:0] command_row,
  input  logic [BANK_BITS-1:0]      command_bank,
  input  logic [WORD_BITS-1:0]      command_address,
  input  logic                      history_clear,

  input  logic                      row_write,
  input  logic [2:0]                row_write_slot,
  input  logic                      row_write_queued,
  input  logic [ROW_BITS-1:0]       row_write_data,

  input  logic [2:0]                read_slot,
  output logic [ROW_BITS-1:0]       read_row,

  output logic                      write_request_valid,
  output logic [BANK_BITS-1:0]      write_request_bank,
  output logic [WORD_BITS-1:0]      write_request_address,
  output logic [ROW_BITS-1:0]       write_request_data,
  output logic [2:0]                write_request_age,
  input  logic                      write_grant,
  output logic                      writes_idle
);

  localparam int ENTRIES = 4;
  localparam int SLOTS   = 6;

  // --------------------------------------------------------------------------
  // History entries
  // --------------------------------------------------------------------------
  logic                      entry_valid [ENTRIES];
  logic [ROW_INDEX_BITS-1:0] entry_row   [ENTRIES];
  logic [2:0]                entry_slot  [ENTRIES];
  logic [ENTRIES-1:0]        entry_hit;

  always_ff @(posedge clock) begin
    if (reset || history_clear) begin
      for (int j = 0; j < ENTRIES; j++) begin
        entry_valid[j] <= 1'b0;
        entry_row[j]   <= '0;
        entry_slot[j]  <= '0;
      end
    end else if (command_taken) begin
      for (int j = 1; j < ENTRIES; j++) begin
        entry_valid[j] <= entry_valid[j-1];
        entry_row[j]   <= entry_row[j-1];
        entry_slot[j]  <= entry_slot[j-1];
      end
      entry_valid[0] <= command_has_row;
      entry_row[0]   <= command_row;
      entry_slot[0]  <= allocate_slot;
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : match
    assign entry_hit[j] = entry_valid[j] && (entry_row[j] == head_row);
  end

  assign match_found  = |entry_hit;
  assign match_newest = entry_hit[0];

  always_comb begin
    match_slot = entry_slot[ENTRIES-1];
    for (int j = ENTRIES - 2; j >= 0; j--) begin
      if (entry_hit[j]) begin
        match_slot = entry_slot[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row slots
  // --------------------------------------------------------------------------
  logic [ROW_INDEX_BITS-1:0] slot_row     [SLOTS];
  logic [BANK_BITS-1:0]      slot_bank    [SLOTS];
  logic [WORD_BITS-1:0]      slot_address [SLOTS];
  logic [SLOTS-1:0]          slot_pending;
  logic [SLOTS-1:0]          slot_conflict;
  logic [SLOTS-1:0]          slot_at_head;
  logic [ROW_BITS-1:0]       slot_data    [SLOTS];
  logic [ROW_BITS-1:0]       slot_input;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocate_slot <= '0;
      for (int m = 0; m < SLOTS; m++) begin
        slot_row[m]     <= '0;
        slot_bank[m]    <= '0;
        slot_address[m] <= '0;
      end
    end else if (command_taken && command_has_row) begin
      slot_row[allocate_slot]     <= command_row;
      slot_bank[allocate_slot]    <= command_bank;
      slot_address[allocate_slot] <= command_address;
      allocate_slot               <= (allocate_slot == 3'(SLOTS - 1)) ? 3'd0 : allocate_slot + 3'd1;
    end
  end

  assign slot_input = reset ? '0 : row_write_data;

  // Each slot has its own gate, so a row write clocks 256 flops and the
  // five idle slots need no hold multiplexers.
  for (genvar m = 0; m < SLOTS; m++) begin : slot
    logic             gate_enable;
    logic             gated_clock;
    logic [ROW_BITS-1:0] data;

    assign gate_enable = (row_write && (row_write_slot == 3'(m))) || reset;

    edec_clock_gate gate (
      .clock       (clock),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= slot_input;
    end

    assign slot_data[m]     = data;
    assign slot_conflict[m] = slot_pending[m] && (slot_row[m] == head_row);
  end

  assign read_row = slot_data[read_slot];

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  logic [2:0]                queue_slot [SLOTS];
  logic [2:0]                queue_head;
  logic [2:0]                queue_tail;
  logic [2:0]                queue_count;
  logic [2:0]                head_slot;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      write_head_valid;
  logic [2:0]                write_head_slot;
  logic [BANK_BITS-1:0]      write_head_bank;
  logic [WORD_BITS-1:0]      write_head_address;
  logic [ROW_BITS-1:0]       write_head_data;
  logic                      write_head_enable;
  logic                      write_head_clock;
  logic [ROW_BITS-1:0]       write_head_input;

  assign queue_push = row_write && row_write_queued;
  assign queue_pop  = (queue_count != 3'd0) && (!write_head_valid || write_grant);
  assign head_slot  = queue_slot[queue_head];

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      slot_pending <= '0;
      for (int m = 0; m < SLOTS; m++) begin
        queue_slot[m] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_slot[queue_tail]       <= row_write_slot;
        queue_tail                   <= (queue_tail == 3'(SLOTS - 1)) ? 3'd0 : queue_tail + 3'd1;
        slot_pending[row_write_slot] <= 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(SLOTS - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (write_head_valid && write_grant) begin
        slot_pending[write_head_slot] <= 1'b0;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Write head
  // --------------------------------------------------------------------------
  // The oldest queued row is copied into a head register before it requests
  // a bank, so the long wires to the column stations start at flops and not
  // at the six-slot select. Its slot stays pending until the grant.

  always_ff @(posedge clock) begin
    if (reset) begin
      write_head_valid   <= 1'b0;
      write_head_slot    <= '0;
      write_head_bank    <= '0;
      write_head_address <= '0;
    end else if (queue_pop) begin
      write_head_valid   <= 1'b1;
      write_head_slot    <= head_slot;
      write_head_bank    <= slot_bank[head_slot];
      write_head_address <= slot_address[head_slot];
    end else if (write_grant) begin
      write_head_valid   <= 1'b0;
    end
  end

  assign write_head_enable = queue_pop || reset;
  assign write_head_input  = reset ? '0 : slot_data[head_slot];

  edec_clock_gate write_head_gate (
    .clock       (clock),
    .enable      (write_head_enable),
    .test_enable (scan_en),
    .gated_clock (write_head_clock)
  );

  always_ff @(posedge write_head_clock) begin
    write_head_data <= write_head_input;
  end

  always_ff @(posedge clock) begin
    if (reset || !write_request_valid || write_grant) begin
      write_request_age <= '0;
    end else if (write_request_age != 3'd7) begin
      write_request_age <= write_request_age + 3'd1;
    end
  end

  // A slot whose write is granted in this cycle is in the SRAM before any
  // read that leaves now, so it neither holds a symbol nor blocks its reuse.
  // The late grant enters only the last gate, after the row compare.
  for (genvar m = 0; m < SLOTS; m++) begin : head
    assign slot_at_head[m] = write_head_valid && (write_head_slot == 3'(m));
  end

  assign write_conflict = (|(slot_conflict & ~slot_at_head))
                       || ((|(slot_conflict & slot_at_head)) && !write_grant);
  assign slot_free      = !slot_pending[allocate_slot]
                       || (slot_at_head[allocate_slot] && write_grant);

  assign write_request_valid   = write_head_valid;
  assign write_request_bank    = write_head_bank;
  assign write_request_address = write_head_address;
  assign write_request_data    = write_head_data;
  assign writes_idle           = (queue_count == 3'd0) && !write_head_valid;

endmodule
