// ============================================================================
// edec_tile_input.sv
// Tile-data AXI4-Stream input and the four bit FIFOs
// ============================================================================

module edec_tile_input
  import edec_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         port_enable,
  input  logic                         scan_enable,

  input  logic                         td_tvalid,
  output logic                         td_tready,
  input  logic [63:0]                  td_tdata,
  input  logic [1:0]                   td_tdest,
  input  logic                         td_tlast,
  output logic [NUM_THREADS-1:0]       td_space,

  output logic [NUM_THREADS-1:0][15:0] bits_window,
  output logic [NUM_THREADS-1:0]       bits_ready,
  input  logic [NUM_THREADS-1:0]       bits_consume,
  input  logic [NUM_THREADS-1:0][4:0]  bits_count,
  input  logic [NUM_THREADS-1:0]       tile_restart,
  output logic [NUM_THREADS-1:0]       tile_restart_done
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                   beat_valid_reg;
  logic [63:0]            beat_data_reg;
  logic [1:0]             beat_thread_reg;
  logic                   beat_last_reg;
  logic                   tready_reg;
  logic [NUM_THREADS-1:0] space_reg;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid_reg  <= 1'b0;
      beat_data_reg   <= '0;
      beat_thread_reg <= 2'd0;
      beat_last_reg   <= 1'b0;
    end else begin
      beat_valid_reg  <= td_tvalid & tready_reg;
      beat_data_reg   <= td_tdata;
      beat_thread_reg <= td_tdest;
      beat_last_reg   <= td_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Bit FIFOs
  // --------------------------------------------------------------------------

  logic [NUM_THREADS-1:0][3:0] beat_count;

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    edec_bit_fifo u_fifo (
      .clock             (clock),
      .reset             (reset),
      .scan_enable       (scan_enable),
      .beat_valid        (beat_valid_reg & (beat_thread_reg == 2'(t))),
      .beat_data         (beat_data_reg),
      .beat_last         (beat_last_reg),
      .beat_count        (beat_count[t]),
      .bits_window       (bits_window[t]),
      .bits_ready        (bits_ready[t]),
      .bits_consume      (bits_consume[t]),
      .bits_count        (bits_count[t]),
      .tile_restart      (tile_restart[t]),
      .tile_restart_done (tile_restart_done[t])
    );
  end

  // --------------------------------------------------------------------------
  // Ready and space
  // --------------------------------------------------------------------------

  // A beat may be accepted at this edge without being seen yet, so each
  // count takes the held beats, the beat in the pin register and one more
  // while td_tready is high. td_tready then leaves room for one further beat.
  logic [NUM_THREADS-1:0][3:0] committed;
  logic [NUM_THREADS-1:0]      room;
  logic [NUM_THREADS-1:0]      space;

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_room
    assign committed[t] = beat_count[t]
                        + {3'd0, beat_valid_reg & (beat_thread_reg == 2'(t))}
                        + {3'd0, tready_reg};
    assign room[t]      = committed[t] <= 4'd7;
    assign space[t]     = committed[t] <= 4'd3;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tready_reg <= 1'b0;
      space_reg  <= '0;
    end else begin
      tready_reg <= &room;
      space_reg  <= space;
    end
  end

  // Gated by the core port enable, which falls as core_rst_n asserts
  assign td_tready = tready_reg && port_enable;
  assign td_space  = space_reg & {NUM_THREADS{port_enable}};

endmodule
