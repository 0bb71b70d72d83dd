// ============================================================================
// edec_core_registers.sv
// Core-side registers, counters and core end of handshake
// ============================================================================

module edec_core_registers
  import edec_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  input  logic                        ahb_reset,
  input  logic                        request,
  input  logic [4:0]                  request_index,
  input  logic                        request_write,
  input  logic [15:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,

  input  logic [NUM_LANES-1:0]        event_symbol,
  input  logic [NUM_LANES-1:0]        event_read_refused,
  input  logic [NUM_THREADS-1:0]      event_write_refused,
  input  logic [NUM_THREADS-1:0][1:0] thread_state,
  input  logic [NUM_THREADS-1:0][3:0] event_error,
  input  logic                        event_engine_wait
);

  // --------------------------------------------------------------------------
  // Register indices, word address less 0x100, divided by four
  // --------------------------------------------------------------------------

  localparam logic [4:0] INDEX_THREAD_STATE    = 5'd0;
  localparam logic [4:0] INDEX_ERROR           = 5'd1;
  localparam logic [4:0] INDEX_COUNTER_CONTROL = 5'd2;
  localparam logic [4:0] INDEX_FIRST_COUNTER   = 5'd4;

  localparam int NUM_COUNTERS = 14;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic request_seen;
  logic ahb_in_reset;

  edec_sync u_request_sync (
    .clock (clock),
    .d     (request),
    .q     (request_seen)
  );

  edec_sync u_ahb_reset_sync (
    .clock (clock),
    .d     (ahb_reset),
    .q     (ahb_in_reset)
  );

  // --------------------------------------------------------------------------
  // Handshake, core end
  // --------------------------------------------------------------------------

  logic acknowledge_reg;
  logic access;
  logic write_access;

  assign access       = request_seen & ~acknowledge_reg & ~ahb_in_reset & ~reset;
  assign write_access = access & request_write;

  // The AHB-in-reset flag clears the acknowledge, so a reset of either
  // domain leaves both ends of the handshake idle.
  always_ff @(posedge clock) begin
    if (reset) begin
      acknowledge_reg <= 1'b0;
    end else begin
      acknowledge_reg <= request_seen & ~ahb_in_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]        symbol_reg;
  logic [NUM_LANES-1:0]        read_refused_reg;
  logic [NUM_THREADS-1:0]      write_refused_reg;
  logic [NUM_THREADS-1:0][1:0] thread_state_seen;
  logic [NUM_THREADS-1:0][1:0] thread_state_reg;
  logic [NUM_THREADS-1:0][3:0] error_event_reg;
  logic                        engine_wait_reg;

  // The state passes two registers, as a symbol event does in the lane and
  // here, so that THREAD_STATE and SWITCH_CYCLES stop at the same cycle as
  // SYMBOLS0 and SYMBOLS1 in one read.
  always_ff @(posedge clock) begin
    if (reset) begin
      symbol_reg        <= '0;
      read_refused_reg  <= '0;
      write_refused_reg <= '0;
      thread_state_seen <= '0;
      thread_state_reg  <= '0;
      error_event_reg   <= '0;
      engine_wait_reg   <= 1'b0;
    end else begin
      symbol_reg        <= event_symbol;
      read_refused_reg  <= event_read_refused;
      write_refused_reg <= event_write_refused;
      thread_state_seen <= thread_state;
      thread_state_reg  <= thread_state_seen;
      error_event_reg   <= event_error;
      engine_wait_reg   <= event_engine_wait;
    end
  end

  // --------------------------------------------------------------------------
  // ERROR and COUNTER_CONTROL
  // --------------------------------------------------------------------------

  logic [15:0] error_reg;
  logic        freeze_reg;
  logic        error_clear;
  logic        counter_clear;

  assign error_clear   = write_access & (request_index == INDEX_ERROR);
  assign counter_clear = write_access & (request_index == INDEX_COUNTER_CONTROL) & request_data[1];

  // A new error event wins over a write of one to the same bit
  always_ff @(posedge clock) begin
    if (reset) begin
      error_reg <= 16'd0;
    end else begin
      error_reg <= (error_reg & ~(error_clear ? request_data : 16'd0)) | error_event_reg;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      freeze_reg <= 1'b0;
    end else if (write_access && request_index == INDEX_COUNTER_CONTROL) begin
      freeze_reg <= request_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0] increment;

  assign increment[0] = 1'b1;
  assign increment[1] = symbol_reg[0];
  assign increment[2] = symbol_reg[1];
  assign increment[3] = read_refused_reg[0];
  assign increment[4] = read_refused_reg[1];

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread_events
    assign increment[5 + t] = write_refused_reg[t];
    assign increment[9 + t] = thread_state_reg[t] == THREAD_SWITCHING;
  end

  assign increment[13] = engine_wait_reg;

  logic [31:0] counter_reg [NUM_COUNTERS];

  // A clear wins over an event in the same cycle
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    always_ff @(posedge clock) begin
      if (reset || counter_clear) begin
        counter_reg[i] <= 32'd0;
      end else if (increment[i] && !freeze_reg) begin
        counter_reg[i] <= counter_reg[i] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [4:0]  counter_index;

  assign counter_index = request_index - INDEX_FIRST_COUNTER;

  always_comb begin
    case (request_index)
      INDEX_THREAD_STATE:    read_value = {24'd0, thread_state_reg};
      INDEX_ERROR:           read_value = {16'd0, error_reg};
      INDEX_COUNTER_CONTROL: read_value = {31'd0, freeze_reg};
      default:               read_value = (counter_index < 5'(NUM_COUNTERS)) ? counter_reg[counter_index[3:0]] : 32'd0;
    endcase
  end

  // Held from the acknowledge until the next request, and never reset, so
  // that the AHB domain samples stable data whatever either reset does.
  logic [31:0] response_data_reg;

  always_ff @(posedge clock) begin
    if (access) begin
      response_data_reg <= read_value;
    end
  end

  assign acknowledge   = acknowledge_reg;
  assign response_data = response_data_reg;

endmodule
