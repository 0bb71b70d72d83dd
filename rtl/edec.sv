// ============================================================================
// edec.sv
// AV1 multi-symbol entropy decoder, two lanes, banked CDF store
// ============================================================================

module edec
  import edec_pkg::*;
#(
  parameter int NUM_BANKS = 14
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ahb_clk,
  input  logic          ahb_rst_n,

  input  logic          cmd0_valid,
  output logic          cmd0_ready,
  input  logic [31:0]   cmd0_data,
  input  logic          cmd1_valid,
  output logic          cmd1_ready,
  input  logic [31:0]   cmd1_data,

  output logic          sym0_valid,
  input  logic          sym0_ready,
  output logic [15:0]   sym0_data,
  output logic          sym1_valid,
  input  logic          sym1_ready,
  output logic [15:0]   sym1_data,

  input  logic          td_tvalid,
  output logic          td_tready,
  input  logic [63:0]   td_tdata,
  input  logic [1:0]    td_tdest,
  input  logic          td_tlast,
  output logic [3:0]    td_space,

  output logic          sr_save_valid,
  input  logic          sr_save_ready,
  output logic [127:0]  sr_save_data,
  output logic [1:0]    sr_save_thread,
  output logic          sr_rest_request,
  output logic [1:0]    sr_rest_thread,
  input  logic          sr_rest_valid,
  output logic          sr_rest_ready,
  input  logic [127:0]  sr_rest_data,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  localparam int BANKS_PER_STATION = (NUM_BANKS + NUM_STATIONS - 1) / NUM_STATIONS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic ahb_reset_n;
  logic core_reset;
  logic ahb_reset;
  logic core_port_enable;

  edec_reset_sync u_core_reset_sync (
    .clock         (core_clk),
    .reset_n_async (core_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n),
    .port_enable   (core_port_enable)
  );

  // The AHB ports need no port enable
  /* verilator lint_off PINCONNECTEMPTY */
  edec_reset_sync u_ahb_reset_sync (
    .clock         (ahb_clk),
    .reset_n_async (ahb_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (ahb_reset_n),
    .port_enable   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign core_reset = !core_reset_n;
  assign ahb_reset  = !ahb_reset_n;

  // --------------------------------------------------------------------------
  // Parser ports by lane
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]        cmd_valid;
  logic [NUM_LANES-1:0]        cmd_ready;
  logic [NUM_LANES-1:0][31:0]  cmd_data;
  logic [NUM_LANES-1:0]        sym_valid;
  logic [NUM_LANES-1:0]        sym_ready;
  logic [NUM_LANES-1:0][15:0]  sym_data;

  assign cmd_valid  = {cmd1_valid, cmd0_valid};
  assign cmd_data   = {cmd1_data, cmd0_data};
  assign sym_ready  = {sym1_ready, sym0_ready};
  assign cmd0_ready = cmd_ready[0];
  assign cmd1_ready = cmd_ready[1];
  assign sym0_valid = sym_valid[0];
  assign sym1_valid = sym_valid[1];
  assign sym0_data  = sym_data[0];
  assign sym1_data  = sym_data[1];

  // --------------------------------------------------------------------------
  // Crossbar requests
  // --------------------------------------------------------------------------
  // Requesters are numbered as at the arbiter: lane reads, engine read,
  // thread writes, engine write. Writers are the four threads and the engine.
  logic [NUM_REQUESTERS-1:0]                 request_valid;
  logic [NUM_REQUESTERS-1:0][BANK_BITS-1:0]  request_bank;
  logic [NUM_REQUESTERS-1:0][WORD_BITS-1:0]  request_address;
  logic [NUM_REQUESTERS-1:0]                 request_grant;
  logic [NUM_WRITERS-1:0][ROW_BITS-1:0]      write_data;
  logic [NUM_THREADS-1:0][2:0]               write_request_age;

  logic [NUM_READERS-1:0]                    read_data_valid;
  logic [NUM_READERS-1:0][ROW_BITS-1:0]      read_data;

  // --------------------------------------------------------------------------
  // Lane and thread signals
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]                 switch_request_valid;
  logic [NUM_LANES-1:0][1:0]            switch_request_thread;
  logic [NUM_LANES-1:0][2:0]            switch_request_flags;
  logic [NUM_LANES-1:0]                 switch_request_ready;
  logic                                 switch_done_valid;
  logic [1:0]                           switch_done_thread;

  logic [NUM_THREADS-1:0][15:0]         bits_window;
  logic [NUM_THREADS-1:0]               bits_ready;
  logic [NUM_THREADS-1:0]               bits_consume;
  logic [NUM_THREADS-1:0][4:0]          bits_count;
  logic [NUM_THREADS-1:0]               tile_restart;
  logic [NUM_THREADS-1:0]               tile_restart_done;

  logic [NUM_LANES-1:0]                 event_symbol;
  logic [NUM_LANES-1:0]                 event_read_refused;
  logic [NUM_THREADS-1:0]               event_write_refused;
  logic [NUM_THREADS-1:0][1:0]          thread_state;
  logic [NUM_THREADS-1:0][3:0]          event_error;
  logic                                 event_engine_wait;

  // --------------------------------------------------------------------------
  // Decoder lanes
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    localparam int READ  = REQ_LANE0_READ + l;
    localparam int WRITE = REQ_THREAD0_WRITE + 2 * l;

    edec_lane #(
      .NUM_BANKS (NUM_BANKS),
      .LANE      (l)
    ) u_lane (
      .clock                 (core_clk),
      .reset                 (core_reset),
      .port_enable           (core_port_enable),
      .scan_en               (scan_en),
      .cmd_valid             (cmd_valid[l]),
      .cmd_ready             (cmd_ready[l]),
      .cmd_data              (cmd_data[l]),
      .sym_valid             (sym_valid[l]),
      .sym_ready             (sym_ready[l]),
      .sym_data              (sym_data[l]),
      .read_request_valid    (request_valid[READ]),
      .read_request_bank     (request_bank[READ]),
      .read_request_address  (request_address[READ]),
      .read_grant            (request_grant[READ]),
      .read_data_valid       (read_data_valid[l]),
      .read_data             (read_data[l]),
      .write_request_valid   (request_valid[WRITE +: 2]),
      .write_request_bank    (request_bank[WRITE +: 2]),
      .write_request_address (request_address[WRITE +: 2]),
      .write_request_data    (write_data[2 * l +: 2]),
      .write_request_age     (write_request_age[2 * l +: 2]),
      .write_grant           (request_grant[WRITE +: 2]),
      .switch_request_valid  (switch_request_valid[l]),
      .switch_request_thread (switch_request_thread[l]),
      .switch_request_flags  (switch_request_flags[l]),
      .switch_request_ready  (switch_request_ready[l]),
      .switch_done_valid     (switch_done_valid),
      .switch_done_thread    (switch_done_thread),
      .bits_window           (bits_window[2 * l +: 2]),
      .bits_ready            (bits_ready[2 * l +: 2]),
      .bits_consume          (bits_consume[2 * l +: 2]),
      .bits_count            (bits_count[2 * l +: 2]),
      .tile_restart          (tile_restart[2 * l +: 2]),
      .tile_restart_done     (tile_restart_done[2 * l +: 2]),
      .event_symbol          (event_symbol[l]),
      .event_read_refused    (event_read_refused[l]),
      .event_write_refused   (event_write_refused[2 * l +: 2]),
      .thread_state          (thread_state[2 * l +: 2]),
      .event_error           (event_error[2 * l +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Tile data and bit FIFOs
  // --------------------------------------------------------------------------
  edec_tile_input u_tile_input (
    .clock             (core_clk),
    .reset             (core_reset),
    .port_enable       (core_port_enable),
    .scan_enable       (scan_en),
    .td_tvalid         (td_tvalid),
    .td_tready         (td_tready),
    .td_tdata          (td_tdata),
    .td_tdest          (td_tdest),
    .td_tlast          (td_tlast),
    .td_space          (td_space),
    .bits_window       (bits_window),
    .bits_ready        (bits_ready),
    .bits_consume      (bits_consume),
    .bits_count        (bits_count),
    .tile_restart      (tile_restart),
    .tile_restart_done (tile_restart_done)
  );

  // --------------------------------------------------------------------------
  // Bank arbiter
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]       bank_select_valid;
  logic [NUM_BANKS-1:0][2:0]  bank_select_id;

  edec_bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arbiter (
    .clock             (core_clk),
    .reset             (core_reset),
    .request_valid     (request_valid),
    .request_bank      (request_bank),
    .write_request_age (write_request_age),
    .request_grant     (request_grant),
    .bank_select_valid (bank_select_valid),
    .bank_select_id    (bank_select_id)
  );

  // --------------------------------------------------------------------------
  // Column stations
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]                 bank_chip_enable;
  logic [NUM_BANKS-1:0]                 bank_write_enable;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]  bank_address;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   bank_write_data;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   bank_read_data;

  logic [NUM_STATIONS-1:0][NUM_READERS-1:0]                station_read_valid;
  logic [NUM_STATIONS-1:0][NUM_READERS-1:0][ROW_BITS-1:0]  station_read_data;

  for (genvar c = 0; c < NUM_STATIONS; c++) begin : g_station
    localparam int FIRST = c * BANKS_PER_STATION;
    localparam int COUNT = (NUM_BANKS - FIRST < BANKS_PER_STATION) ? NUM_BANKS - FIRST : BANKS_PER_STATION;

    edec_column_station #(
      .BANK_COUNT (COUNT)
    ) u_station (
      .clock              (core_clk),
      .reset              (core_reset),
      .request_address    (request_address),
      .write_data         (write_data),
      .bank_select_valid  (bank_select_valid[FIRST +: COUNT]),
      .bank_select_id     (bank_select_id[FIRST +: COUNT]),
      .bank_chip_enable   (bank_chip_enable[FIRST +: COUNT]),
      .bank_write_enable  (bank_write_enable[FIRST +: COUNT]),
      .bank_address       (bank_address[FIRST +: COUNT]),
      .bank_write_data    (bank_write_data[FIRST +: COUNT]),
      .bank_read_data     (bank_read_data[FIRST +: COUNT]),
      .station_read_valid (station_read_valid[c]),
      .station_read_data  (station_read_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    edec_bank u_bank (
      .clock        (core_clk),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Return stations
  // --------------------------------------------------------------------------
  for (genvar r = 0; r < NUM_READERS; r++) begin : g_return
    logic [NUM_STATIONS-1:0]                column_valid;
    logic [NUM_STATIONS-1:0][ROW_BITS-1:0]  column_data;

    for (genvar c = 0; c < NUM_STATIONS; c++) begin : g_column
      assign column_valid[c] = station_read_valid[c][r];
      assign column_data[c]  = station_read_data[c][r];
    end

    edec_return_station u_return (
      .clock              (core_clk),
      .reset              (core_reset),
      .station_read_valid (column_valid),
      .station_read_data  (column_data),
      .read_data_valid    (read_data_valid[r]),
      .read_data          (read_data[r])
    );
  end

  // --------------------------------------------------------------------------
  // Save and restore engine
  // --------------------------------------------------------------------------
  edec_save_restore #(
    .NUM_BANKS (NUM_BANKS)
  ) u_save_restore (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .port_enable           (core_port_enable),
    .scan_enable           (scan_en),
    .switch_request_valid  (switch_request_valid),
    .switch_request_thread (switch_request_thread),
    .switch_request_flags  (switch_request_flags),
    .switch_request_ready  (switch_request_ready),
    .switch_done_valid     (switch_done_valid),
    .switch_done_thread    (switch_done_thread),
    .read_request_valid    (request_valid[REQ_ENGINE_READ]),
    .read_request_bank     (request_bank[REQ_ENGINE_READ]),
    .read_request_address  (request_address[REQ_ENGINE_READ]),
    .read_grant            (request_grant[REQ_ENGINE_READ]),
    .read_data_valid       (read_data_valid[REQ_ENGINE_READ]),
    .read_data             (read_data[REQ_ENGINE_READ]),
    .write_request_valid   (request_valid[REQ_ENGINE_WRITE]),
    .write_request_bank    (request_bank[REQ_ENGINE_WRITE]),
    .write_request_address (request_address[REQ_ENGINE_WRITE]),
    .write_request_data    (write_data[NUM_WRITERS-1]),
    .write_grant           (request_grant[REQ_ENGINE_WRITE]),
    .sr_save_valid         (sr_save_valid),
    .sr_save_ready         (sr_save_ready),
    .sr_save_data          (sr_save_data),
    .sr_save_thread        (sr_save_thread),
    .sr_rest_request       (sr_rest_request),
    .sr_rest_thread        (sr_rest_thread),
    .sr_rest_valid         (sr_rest_valid),
    .sr_rest_ready         (sr_rest_ready),
    .sr_rest_data          (sr_rest_data),
    .event_engine_wait     (event_engine_wait)
  );

  // --------------------------------------------------------------------------
  // AHB registers
  // --------------------------------------------------------------------------
  edec_ahb_registers u_registers (
    .ahb_clock           (ahb_clk),
    .ahb_reset           (ahb_reset),
    .core_clock          (core_clk),
    .core_reset          (core_reset),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .event_symbol        (event_symbol),
    .event_read_refused  (event_read_refused),
    .event_write_refused (event_write_refused),
    .thread_state        (thread_state),
    .event_error         (event_error),
    .event_engine_wait   (event_engine_wait)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement, which connects scan_in and
  // replaces this tie.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    assert (NUM_BANKS >= 14 && NUM_BANKS <= 18);
  end

  // Switching set
  // Word address div 64 is the set, and set s belongs to thread s. The
  // engine's busy flag has no port, so the check reads it inside the engine,
  // within the assertions alone so that tools that drop assertions see no
  // reference across the module boundary.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_REQUESTERS; i++) begin
      if (request_valid[i] && (i != REQ_ENGINE_READ) && (i != REQ_ENGINE_WRITE)) begin
        assert (core_reset || !u_save_restore.busy
                || !((thread_state[sr_save_thread] == THREAD_SWITCHING) && (request_address[i][7:6] == sr_save_thread)))
          else $error("switching-set: requester %0d names word %0d while thread %0d switches",
                      i, request_address[i], sr_save_thread);
      end
    end
    if (request_valid[REQ_ENGINE_READ]) begin
      assert (core_reset || !u_save_restore.busy
              || ((thread_state[sr_save_thread] == THREAD_SWITCHING) && (request_address[REQ_ENGINE_READ][7:6] == sr_save_thread)))
        else $error("switching-set: engine reads word %0d while serving thread %0d",
                    request_address[REQ_ENGINE_READ], sr_save_thread);
    end
    if (request_valid[REQ_ENGINE_WRITE]) begin
      assert (core_reset || !u_save_restore.busy
              || ((thread_state[sr_save_thread] == THREAD_SWITCHING) && (request_address[REQ_ENGINE_WRITE][7:6] == sr_save_thread)))
        else $error("switching-set: engine writes word %0d while serving thread %0d",
                    request_address[REQ_ENGINE_WRITE], sr_save_thread);
    end
  end

endmodule
