// ============================================================================
// edec_lane_context.sv
// Thread state and context switch sequence
// ============================================================================

module edec_lane_context
  import edec_pkg::*;
(
  input  logic       clock,
  input  logic       reset,

  input  logic       context_leaves,
  input  logic [2:0] head_flags,
  input  logic       thread_quiet,
  input  logic       request_taken,
  input  logic       switch_done,
  input  logic       restart_done,
  input  logic       bits_ready,
  input  logic       context_taken,
  input  logic       context_presented,

  output logic       running,
  output logic [1:0] state,
  output logic       request_wanted,
  output logic       tile_restart,
  output logic       initialize,
  output logic       initialize_pending,
  output logic       context_ready
);

  localparam logic [1:0] STEP_IDLE   = 2'd0;
  localparam logic [1:0] STEP_DRAIN  = 2'd1;
  localparam logic [1:0] STEP_SWITCH = 2'd2;
  localparam logic [1:0] STEP_FINISH = 2'd3;

  // --------------------------------------------------------------------------
  // Switch sequence
  // --------------------------------------------------------------------------
  logic [1:0] step;
  logic       switch_outstanding;
  logic       request_made;
  logic       restart_outstanding;
  logic [3:0] words_pending;

  // The context command is taken only at the end of the switch, so the thread
  // stays switching until its word reaches the result port. With the port
  // held, several words of one thread can be on their way.
  always_ff @(posedge clock) begin
    if (reset) begin
      step                <= STEP_IDLE;
      running             <= 1'b0;
      switch_outstanding  <= 1'b0;
      request_made        <= 1'b0;
      restart_outstanding <= 1'b0;
      initialize_pending  <= 1'b0;
      tile_restart        <= 1'b0;
      words_pending       <= '0;
    end else begin
      tile_restart  <= 1'b0;
      words_pending <= words_pending + 4'(context_taken && (step == STEP_FINISH)) - 4'(context_presented);
      if (initialize) begin
        initialize_pending <= 1'b0;
      end
      case (step)
        STEP_IDLE: begin
          if (context_leaves) begin
            step <= STEP_DRAIN;
          end
        end
        STEP_DRAIN: begin
          if (thread_quiet) begin
            step                <= STEP_SWITCH;
            switch_outstanding  <= head_flags[FLAG_SAVE] | head_flags[FLAG_RESTORE];
            request_made        <= 1'b0;
            restart_outstanding <= head_flags[FLAG_RESTART];
            tile_restart        <= head_flags[FLAG_RESTART];
            if (head_flags[FLAG_RESTART]) begin
              initialize_pending <= 1'b1;
            end
          end
        end
        STEP_SWITCH: begin
          if (request_taken) begin
            request_made <= 1'b1;
          end
          if (switch_done) begin
            switch_outstanding <= 1'b0;
          end
          if (restart_done) begin
            restart_outstanding <= 1'b0;
          end
          if (!switch_outstanding && !restart_outstanding) begin
            step <= STEP_FINISH;
          end
        end
        default: begin
          if (context_taken) begin
            step <= STEP_IDLE;
            if (head_flags[FLAG_RESTART]) begin
              running <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // The decoder is loaded from the new tile once the discard has ended and
  // its first bits are in, which can be after the context-complete word, so
  // the word never waits for tile data. The thread's next symbol waits for
  // the load.
  assign request_wanted = (step == STEP_SWITCH) && switch_outstanding && !request_made;
  assign initialize     = initialize_pending && !restart_outstanding && bits_ready;
  assign context_ready  = step == STEP_FINISH;

  // --------------------------------------------------------------------------
  // Thread state
  // --------------------------------------------------------------------------
  always_comb begin
    if ((step != STEP_IDLE) || (words_pending != 4'd0)) begin
      state = THREAD_SWITCHING;
    end else if (running) begin
      state = THREAD_RUNNING;
    end else begin
      state = THREAD_STOPPED;
    end
  end

endmodule
