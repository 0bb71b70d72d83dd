// ============================================================================
// edec_lane_result.sv
// Result queue, result port register and slot reservation
// ============================================================================

module edec_lane_result (
  input  logic        clock,
  input  logic        reset,
  input  logic        port_enable,

  input  logic        reserve,
  output logic        space_available,

  input  logic        result_valid,
  input  logic [15:0] result_word,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_data,

  output logic        present,
  output logic [1:0]  present_kind,
  output logic        present_thread
);

  // A result is reserved at dequeue and released when the port takes it, nine
  // cycles later at the earliest. Twelve places keep one result a cycle going.
  localparam int CAPACITY    = 12;
  localparam int QUEUE_DEPTH = CAPACITY - 1;

  // --------------------------------------------------------------------------
  // Reservation count
  // --------------------------------------------------------------------------
  logic       valid_reg;
  logic       taken;
  logic [3:0] reserved;

  assign taken           = valid_reg & sym_ready;
  assign space_available = reserved < 4'(CAPACITY);

  always_ff @(posedge clock) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(reserve) - 4'(taken);
    end
  end

  // --------------------------------------------------------------------------
  // Queue behind the port register
  // --------------------------------------------------------------------------
  logic [15:0] queue_word [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        port_open;
  logic        queue_push;
  logic        queue_pop;

  assign queue_empty = queue_count == 4'd0;
  assign port_open   = !valid_reg || sym_ready;
  assign queue_pop   = port_open && !queue_empty;
  assign queue_push  = result_valid && !(port_open && queue_empty);

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_word[i] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_word[queue_tail] <= result_word;
        queue_tail             <= (queue_tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_head + 4'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  logic [15:0] present_word;

  assign present        = port_open && (!queue_empty || result_valid);
  assign present_word   = queue_empty ? result_word : queue_word[queue_head];
  assign present_kind   = present_word[15:14];
  assign present_thread = present_word[12];

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_reg <= 1'b0;
      sym_data  <= '0;
    end else if (port_open) begin
      valid_reg <= present;
      sym_data  <= present_word;
    end
  end

  // Gated by the core port enable, which falls as core_rst_n asserts
  assign sym_valid = valid_reg && port_enable;

endmodule
