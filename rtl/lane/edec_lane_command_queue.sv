// ============================================================================
// edec_lane_command_queue.sv
// Command input register and per-thread command queues
// ============================================================================

module edec_lane_command_queue
  import edec_pkg::*;
#(
  parameter int NUM_BANKS = 14,
  parameter int LANE      = 0
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           port_enable,

  input  logic                           cmd_valid,
  output logic                           cmd_ready,
  input  logic [31:0]                    cmd_data,

  output logic [1:0]                     head_valid,
  output logic [1:0][1:0]                head_mode,
  output logic [1:0][3:0]                head_size,
  output logic [1:0][2:0]                head_slot,
  output logic [1:0][3:0]                head_offset,
  output logic [1:0][ROW_INDEX_BITS-1:0] head_row,
  output logic [1:0][BANK_BITS-1:0]      head_bank,
  output logic [1:0][WORD_BITS-1:0]      head_address,
  output logic [1:0][2:0]                head_error,
  input  logic [1:0]                     dequeue
);

  localparam int DEPTH    = 4;
  localparam int SET_ROWS = ROWS_PER_BANK_SET * NUM_BANKS;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        ready_reg;
  logic        input_valid;
  logic [19:0] input_data;
  logic        unused_reserved_bits;

  assign unused_reserved_bits = ^cmd_data[11:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_data  <= '0;
    end else begin
      input_valid <= cmd_valid & cmd_ready;
      if (cmd_valid & cmd_ready) begin
        input_data <= cmd_data[31:12];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Field decode
  // --------------------------------------------------------------------------
  logic [1:0]                input_mode;
  logic                      input_thread;
  logic [3:0]                input_size;
  logic [2:0]                input_slot;
  logic [ROW_INDEX_BITS-1:0] input_row;
  logic [6:0]                input_offset;
  logic                      input_layout_fits;
  logic                      input_decodes_row;
  logic [2:0]                input_error;
  logic [BANK_BITS-1:0]      input_bank;
  logic [5:0]                input_index;
  logic [WORD_BITS-1:0]      input_address;

  assign input_mode   = input_data[19:18];
  assign input_thread = input_data[17];
  assign input_size   = input_data[16:13];
  assign input_slot   = input_data[12:10];
  assign input_row    = input_data[9:0];

  assign input_offset      = 7'(input_slot * input_size);
  assign input_layout_fits = (input_slot <= 3'd4) && ((input_offset + 7'(input_size)) <= 7'd15);
  assign input_decodes_row = (input_mode == MODE_ADAPTIVE) || (input_mode == MODE_FIXED);

  always_comb begin
    input_error = 3'd0;
    if (input_decodes_row) begin
      if (input_size == 4'd0) begin
        input_error = ERROR_SIZE[2:0];
      end else if (!input_layout_fits) begin
        input_error = ERROR_SLOT[2:0];
      end else if (32'(input_row) >= SET_ROWS) begin
        input_error = ERROR_ROW[2:0];
      end
    end
  end

  edec_lane_bank_map #(
    .NUM_BANKS (NUM_BANKS)
  ) bank_map (
    .row   (input_row),
    .bank  (input_bank),
    .index (input_index)
  );

  assign input_address = {1'(LANE), input_thread, input_index};

  // --------------------------------------------------------------------------
  // Thread queues
  // --------------------------------------------------------------------------
  logic [1:0]                queue_mode    [2][DEPTH];
  logic [3:0]                queue_size    [2][DEPTH];
  logic [2:0]                queue_slot    [2][DEPTH];
  logic [3:0]                queue_offset  [2][DEPTH];
  logic [ROW_INDEX_BITS-1:0] queue_row     [2][DEPTH];
  logic [BANK_BITS-1:0]      queue_bank    [2][DEPTH];
  logic [WORD_BITS-1:0]      queue_address [2][DEPTH];
  logic [2:0]                queue_error   [2][DEPTH];
  logic [1:0]                read_pointer  [2];
  logic [1:0]                write_pointer [2];
  logic [2:0]                queue_count   [2];
  logic [1:0]                push;
  logic [1:0]                room;

  for (genvar t = 0; t < 2; t++) begin : thread
    assign push[t] = input_valid && (input_thread == 1'(t));

    always_ff @(posedge clock) begin
      if (reset) begin
        read_pointer[t]  <= '0;
        write_pointer[t] <= '0;
        queue_count[t]   <= '0;
        for (int i = 0; i < DEPTH; i++) begin
          queue_mode[t][i]    <= '0;
          queue_size[t][i]    <= '0;
          queue_slot[t][i]    <= '0;
          queue_offset[t][i]  <= '0;
          queue_row[t][i]     <= '0;
          queue_bank[t][i]    <= '0;
          queue_address[t][i] <= '0;
          queue_error[t][i]   <= '0;
        end
      end else begin
        if (push[t]) begin
          queue_mode[t][write_pointer[t]]    <= input_mode;
          queue_size[t][write_pointer[t]]    <= input_size;
          queue_slot[t][write_pointer[t]]    <= input_slot;
          queue_offset[t][write_pointer[t]]  <= input_offset[3:0];
          queue_row[t][write_pointer[t]]     <= input_row;
          queue_bank[t][write_pointer[t]]    <= input_bank;
          queue_address[t][write_pointer[t]] <= input_address;
          queue_error[t][write_pointer[t]]   <= input_error;
          write_pointer[t]                   <= write_pointer[t] + 2'd1;
        end
        if (dequeue[t]) begin
          read_pointer[t] <= read_pointer[t] + 2'd1;
        end
        queue_count[t] <= queue_count[t] + 3'(push[t]) - 3'(dequeue[t]);
      end
    end

    assign head_valid[t]   = queue_count[t] != 3'd0;
    assign head_mode[t]    = queue_mode[t][read_pointer[t]];
    assign head_size[t]    = queue_size[t][read_pointer[t]];
    assign head_slot[t]    = queue_slot[t][read_pointer[t]];
    assign head_offset[t]  = queue_offset[t][read_pointer[t]];
    assign head_row[t]     = queue_row[t][read_pointer[t]];
    assign head_bank[t]    = queue_bank[t][read_pointer[t]];
    assign head_address[t] = queue_address[t][read_pointer[t]];
    assign head_error[t]   = queue_error[t][read_pointer[t]];

    // The thread of the next command is unknown, so both queues must have room
    // for it behind the input register and a command taken in this cycle.
    assign room[t] = (queue_count[t] + 3'(push[t]) + 3'(ready_reg)) < 3'(DEPTH);
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= room[0] & room[1];
    end
  end

  // Gated by the core port enable, which falls as core_rst_n asserts
  assign cmd_ready = ready_reg && port_enable;

endmodule
