// Kasos-TPG top level
module kasos_tpg #(
    parameter int FIT_ENGINES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hit_valid,
    input  logic        hit_sof,
    input  logic [31:0] hit_data,

    output logic        stub_valid,
    output logic [63:0] stub_data,

    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

  localparam int E = FIT_ENGINES;

  // The last stub slot leaves at SLOT_CYCLE + FIT_ENGINES - 1, which must not
  // pass LATENCY_LIMIT, so the schedule takes at most three engines.
  if (FIT_ENGINES < 1 || FIT_ENGINES > 3 || kasos_pkg::SLOT_CYCLE + FIT_ENGINES - 1 > kasos_pkg::LATENCY_LIMIT) begin : g_engines_check
    $fatal(1, "kasos_tpg: FIT_ENGINES = %0d is out of 1 to 3, or its last stub slot at cycle %0d passes %0d",
           FIT_ENGINES, kasos_pkg::SLOT_CYCLE + FIT_ENGINES - 1, kasos_pkg::LATENCY_LIMIT);
  end

  // resets
  logic rst_n_sync;
  logic reg_rst_n_sync;

  kasos_reset_sync u_rst_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_n_out (rst_n_sync)
  );

  kasos_reset_sync u_reg_rst_sync (
      .clk       (reg_clk),
      .rst_n     (reg_rst_n),
      .test_mode (test_mode),
      .rst_n_out (reg_rst_n_sync)
  );

  // register port and register file
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;

  kasos_reg_port u_reg_port (
      .reg_clk      (reg_clk),
      .reg_rst_n    (reg_rst_n_sync),
      .reg_req      (reg_req),
      .reg_we       (reg_we),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .access       (access),
      .access_we    (access_we),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .access_rdata (access_rdata)
  );

  logic          ctrl_enable;
  logic          ctrl_resync;
  logic [3:0]    vote_threshold;
  logic [8:0]    max_drift_time;
  logic [15:0]   tzero_scale;
  logic [511:0]  drift_table;
  logic [63:0]   layer_stagger;
  logic [1023:0] row_offset;
  logic          cand_start;
  logic [3*E-1:0] cand_row;
  logic [128*E-1:0] fit_row_offset;
  logic          aligned;
  logic          resync_pending;
  logic          busy;
  logic [17:0]   count_increments;

  kasos_regfile #(
      .ENGINES (E)
  ) u_regfile (
      .clk              (clk),
      .rst_n            (rst_n_sync),
      .scan_en          (scan_en),
      .access           (access),
      .access_we        (access_we),
      .access_addr      (access_addr),
      .access_wdata     (access_wdata),
      .access_rdata     (access_rdata),
      .enable           (ctrl_enable),
      .resync           (ctrl_resync),
      .vote_threshold   (vote_threshold),
      .max_drift_time   (max_drift_time),
      .tzero_scale      (tzero_scale),
      .drift_table      (drift_table),
      .layer_stagger    (layer_stagger),
      .row_offset       (row_offset),
      .fit_load         (cand_start),
      .fit_row          (cand_row),
      .fit_row_offset   (fit_row_offset),
      .aligned          (aligned),
      .resync_pending   (resync_pending),
      .busy             (busy),
      .count_increments (count_increments)
  );

  // hit input and frame phase
  logic       frame_start;
  logic [7:0] frame_number;
  logic [1:0] frame_slot;
  logic       frame_enabled;
  logic       start_enabled;
  logic       acc_valid;
  logic [2:0] acc_index;
  logic [1:0] acc_slot;
  logic [7:0] acc_frame;
  logic [7:0] acc_wire;
  logic [2:0] acc_layer;
  logic [9:0] acc_time;
  logic       close_valid;
  logic [7:0] close_frame;
  logic [1:0] close_slot;
  logic [3:0] close_count;
  logic       count_accepted;
  logic       count_drop_idle;
  logic       count_drop_format;
  logic       count_drop_overflow;
  logic       count_sof_error;
  logic       count_frame;

  kasos_hit_input u_hit_input (
      .clk                 (clk),
      .rst_n               (rst_n_sync),
      .hit_valid           (hit_valid),
      .hit_sof             (hit_sof),
      .hit_data            (hit_data),
      .enable              (ctrl_enable),
      .resync              (ctrl_resync),
      .frame_start         (frame_start),
      .frame_number        (frame_number),
      .frame_slot          (frame_slot),
      .frame_enabled       (frame_enabled),
      .start_enabled       (start_enabled),
      .acc_valid           (acc_valid),
      .acc_index           (acc_index),
      .acc_slot            (acc_slot),
      .acc_frame           (acc_frame),
      .acc_wire            (acc_wire),
      .acc_layer           (acc_layer),
      .acc_time            (acc_time),
      .close_valid         (close_valid),
      .close_frame         (close_frame),
      .close_slot          (close_slot),
      .close_count         (close_count),
      .aligned             (aligned),
      .resync_pending      (resync_pending),
      .count_accepted      (count_accepted),
      .count_drop_idle     (count_drop_idle),
      .count_drop_format   (count_drop_format),
      .count_drop_overflow (count_drop_overflow),
      .count_sof_error     (count_sof_error),
      .count_frame         (count_frame)
  );

  // vote sequencer with drift unit and geometry
  logic        dist_valid;
  logic [1:0]  dist_slot;
  logic [2:0]  dist_index;
  logic [2:0]  dist_bank;
  logic [7:0]  dist_value;
  logic        dist_ok;
  logic        bus_vote;
  logic [1:0]  bus_page;
  logic [2:0]  bus_row;
  logic        bus_side;
  logic [17:0] bus_base;
  logic [63:0] bus_dist;
  logic [7:0]  bus_ok;
  logic        bus_close;
  logic        bus_close_parity;

  kasos_vote_sequencer u_vote_sequencer (
      .clk              (clk),
      .rst_n            (rst_n_sync),
      .acc_valid        (acc_valid),
      .acc_index        (acc_index),
      .acc_slot         (acc_slot),
      .acc_frame        (acc_frame),
      .acc_wire         (acc_wire),
      .acc_layer        (acc_layer),
      .acc_time         (acc_time),
      .close_valid      (close_valid),
      .close_frame      (close_frame),
      .close_slot       (close_slot),
      .close_count      (close_count),
      .drift_table      (drift_table),
      .max_drift_time   (max_drift_time),
      .layer_stagger    (layer_stagger),
      .row_offset       (row_offset),
      .dist_valid       (dist_valid),
      .dist_slot        (dist_slot),
      .dist_index       (dist_index),
      .dist_bank        (dist_bank),
      .dist_value       (dist_value),
      .dist_ok          (dist_ok),
      .bus_vote         (bus_vote),
      .bus_page         (bus_page),
      .bus_row          (bus_row),
      .bus_side         (bus_side),
      .bus_base         (bus_base),
      .bus_dist         (bus_dist),
      .bus_ok           (bus_ok),
      .bus_close        (bus_close),
      .bus_close_parity (bus_close_parity)
  );

  // broadcast bus: entry of the macro field, then midway
  localparam int BUS_WIDTH = 99;

  logic [BUS_WIDTH-1:0] bus_west;
  logic [BUS_WIDTH-1:0] bus_entry;
  logic [BUS_WIDTH-1:0] bus_field;

  assign bus_west = {bus_vote, bus_page, bus_row, bus_side, bus_base, bus_dist, bus_ok, bus_close, bus_close_parity};

  kasos_pipe_stage #(
      .WIDTH (BUS_WIDTH)
  ) u_bus_entry (
      .clk   (clk),
      .rst_n (rst_n_sync),
      .d     (bus_west),
      .q     (bus_entry)
  );

  kasos_pipe_stage #(
      .WIDTH (BUS_WIDTH)
  ) u_bus_mid (
      .clk   (clk),
      .rst_n (rst_n_sync),
      .d     (bus_entry),
      .q     (bus_field)
  );

  logic        field_vote;
  logic [1:0]  field_page;
  logic [2:0]  field_row;
  logic        field_side;
  logic [17:0] field_base;
  logic [63:0] field_dist;
  logic [7:0]  field_ok;
  logic        field_close;
  logic        field_close_parity;

  assign {field_vote, field_page, field_row, field_side, field_base, field_dist, field_ok, field_close, field_close_parity} = bus_field;

  // vote banks
  logic          bank_read;
  logic          bank_parity;
  logic [8*13-1:0] peak0_all;
  logic [8*13-1:0] peak1_all;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    kasos_vote_bank #(
        .BANK (bank)
    ) u_bank (
        .clk           (clk),
        .rst_n         (rst_n_sync),
        .scan_en       (scan_en),
        .vote          (field_vote),
        .page          (field_page),
        .row           (field_row),
        .side          (field_side),
        .base          (field_base),
        .distance      (field_dist[8*bank +: 8]),
        .ok            (field_ok[bank]),
        .close         (field_close),
        .close_parity  (field_close_parity),
        .select        (bank_read),
        .select_parity (bank_parity),
        .peak0         (peak0_all[13*bank +: 13]),
        .peak1         (peak1_all[13*bank +: 13])
    );
  end

  // frame schedule
  logic         select_start;
  logic [7:0]   select_frame;
  logic [1:0]   select_slot;
  logic [E-1:0] slot_emit;

  kasos_frame_schedule #(
      .ENGINES (E)
  ) u_frame_schedule (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .frame_start   (frame_start),
      .frame_number  (frame_number),
      .frame_slot    (frame_slot),
      .frame_enabled (frame_enabled),
      .start_enabled (start_enabled),
      .select_start  (select_start),
      .select_frame  (select_frame),
      .select_slot   (select_slot),
      .slot_emit     (slot_emit),
      .busy          (busy)
  );

  // selector
  logic [E-1:0]   cand_valid;
  logic [3*E-1:0] cand_bank;
  logic [6*E-1:0] cand_bin;
  logic [1:0]     cand_slot;
  logic [7:0]     cand_frame;

  kasos_selector #(
      .ENGINES (E)
  ) u_selector (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .select_start   (select_start),
      .select_frame   (select_frame),
      .select_slot    (select_slot),
      .vote_threshold (vote_threshold),
      .bank_read      (bank_read),
      .bank_parity    (bank_parity),
      .peak0_all      (peak0_all),
      .peak1_all      (peak1_all),
      .cand_start     (cand_start),
      .cand_valid     (cand_valid),
      .cand_bank      (cand_bank),
      .cand_row       (cand_row),
      .cand_bin       (cand_bin),
      .cand_slot      (cand_slot),
      .cand_frame     (cand_frame)
  );

  // frame buffer
  logic [2*E-1:0] read_slot;
  logic [3*E-1:0] read_index;
  logic [3*E-1:0] read_bank;
  logic [4*E-1:0] read_count;
  logic [8*E-1:0] read_wire;
  logic [3*E-1:0] read_layer;
  logic [8*E-1:0] read_dist;
  logic [E-1:0]   read_ok;

  kasos_frame_buffer #(
      .ENGINES (E)
  ) u_frame_buffer (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .frame_start (frame_start),
      .frame_slot  (frame_slot),
      .acc_valid   (acc_valid),
      .acc_slot    (acc_slot),
      .acc_index   (acc_index),
      .acc_wire    (acc_wire),
      .acc_layer   (acc_layer),
      .dist_valid  (dist_valid),
      .dist_slot   (dist_slot),
      .dist_index  (dist_index),
      .dist_bank   (dist_bank),
      .dist_value  (dist_value),
      .dist_ok     (dist_ok),
      .read_slot   (read_slot),
      .read_index  (read_index),
      .read_bank   (read_bank),
      .read_count  (read_count),
      .read_wire   (read_wire),
      .read_layer  (read_layer),
      .read_dist   (read_dist),
      .read_ok     (read_ok)
  );

  // fit engines
  logic [E-1:0]    result_valid;
  logic [64*E-1:0] result_stub;
  logic [E-1:0]    count_rejected;
  logic [E-1:0]    count_singular;

  for (genvar engine = 0; engine < E; engine++) begin : g_fit
    kasos_fit_engine u_fit (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .cand_start     (cand_start),
        .cand_valid     (cand_valid[engine]),
        .cand_bank      (cand_bank[3*engine +: 3]),
        .cand_row       (cand_row[3*engine +: 3]),
        .cand_bin       (cand_bin[6*engine +: 6]),
        .cand_slot      (cand_slot),
        .cand_frame     (cand_frame),
        .layer_stagger  (layer_stagger),
        .row_offsets    (fit_row_offset[128*engine +: 128]),
        .tzero_scale    (tzero_scale),
        .read_slot      (read_slot[2*engine +: 2]),
        .read_index     (read_index[3*engine +: 3]),
        .read_bank      (read_bank[3*engine +: 3]),
        .read_count     (read_count[4*engine +: 4]),
        .read_wire      (read_wire[8*engine +: 8]),
        .read_layer     (read_layer[3*engine +: 3]),
        .read_dist      (read_dist[8*engine +: 8]),
        .read_ok        (read_ok[engine]),
        .result_valid   (result_valid[engine]),
        .result_stub    (result_stub[64*engine +: 64]),
        .count_rejected (count_rejected[engine]),
        .count_singular (count_singular[engine])
    );
  end

  // stub output
  logic count_stub;

  kasos_stub_output #(
      .ENGINES (E)
  ) u_stub_output (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .slot_emit    (slot_emit),
      .result_valid (result_valid),
      .result_stub  (result_stub),
      .stub_valid   (stub_valid),
      .stub_data    (stub_data),
      .count_stub   (count_stub)
  );

  // counter increments, two bits each in register order
  logic [1:0] rejected_sum;
  logic [1:0] singular_sum;

  always_comb begin
    rejected_sum = '0;
    singular_sum = '0;
    for (int engine = 0; engine < E; engine++) begin
      rejected_sum = rejected_sum + 2'(count_rejected[engine]);
      singular_sum = singular_sum + 2'(count_singular[engine]);
    end
  end

  assign count_increments = {2'(count_frame),
                             singular_sum,
                             rejected_sum,
                             2'(count_stub),
                             2'(count_sof_error),
                             2'(count_drop_overflow),
                             2'(count_drop_format),
                             2'(count_drop_idle),
                             2'(count_accepted)};

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
