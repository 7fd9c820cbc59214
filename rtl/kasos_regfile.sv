// Register file
module kasos_regfile
  import kasos_pkg::*;
#(
    parameter int ENGINES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   access,
    input  logic                   access_we,
    input  logic [7:0]             access_addr,
    input  logic [15:0]            access_wdata,
    output logic [15:0]            access_rdata,

    output logic                   enable,
    output logic                   resync,
    output logic [3:0]             vote_threshold,
    output logic [8:0]             max_drift_time,
    output logic [15:0]            tzero_scale,
    output logic [511:0]           drift_table,
    output logic [63:0]            layer_stagger,
    output logic [1023:0]          row_offset,
    input  logic                   fit_load,
    input  logic [3*ENGINES-1:0]   fit_row,
    output logic [128*ENGINES-1:0] fit_row_offset,

    input  logic                   aligned,
    input  logic                   resync_pending,
    input  logic                   busy,
    input  logic [2*COUNTERS-1:0]  count_increments
);

  localparam logic [3:0] VOTE_THRESHOLD_RESET = 4'h3;
  localparam logic [8:0] MAX_DRIFT_TIME_RESET = 9'h1FF;
  localparam logic [15:0] TZERO_SCALE_RESET = 16'h0200;
  localparam int DRIFT_WORDS = 32;

  logic write;

  assign write = access & access_we;

  // address decode
  logic at_control;
  logic at_status;
  logic at_threshold;
  logic at_drift_time;
  logic at_tzero_scale;
  logic at_counters;
  logic at_drift_table;
  logic at_layer_stagger;
  logic at_row_offset;

  assign at_control = (access_addr == ADDR_CONTROL);
  assign at_status = (access_addr == ADDR_STATUS);
  assign at_threshold = (access_addr == ADDR_VOTE_THRESHOLD);
  assign at_drift_time = (access_addr == ADDR_MAX_DRIFT_TIME);
  assign at_tzero_scale = (access_addr == ADDR_TZERO_SCALE);
  assign at_counters = (access_addr[7:4] == ADDR_COUNTERS[7:4]) && (access_addr[3:0] < 4'(COUNTERS));
  assign at_drift_table = (access_addr[7:5] == ADDR_DRIFT_TABLE[7:5]);
  assign at_layer_stagger = (access_addr[7:3] == ADDR_LAYER_STAGGER[7:3]);
  assign at_row_offset = (access_addr[7:6] == ADDR_ROW_OFFSET[7:6]);

  // control and thresholds
  logic sof_error;
  logic sof_error_seen;

  assign sof_error_seen = |count_increments[2*CNT_SOF_ERRORS +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      resync <= 1'b0;
      sof_error <= 1'b0;
      vote_threshold <= VOTE_THRESHOLD_RESET;
      max_drift_time <= MAX_DRIFT_TIME_RESET;
      tzero_scale <= TZERO_SCALE_RESET;
    end else begin
      resync <= write & at_control & access_wdata[1];
      sof_error <= sof_error_seen | (sof_error & ~(write & at_status & access_wdata[1]));
      if (write && at_control) begin
        enable <= access_wdata[0];
      end
      if (write && at_threshold) begin
        vote_threshold <= access_wdata[3:0];
      end
      if (write && at_drift_time) begin
        max_drift_time <= access_wdata[8:0];
      end
      if (write && at_tzero_scale) begin
        tzero_scale <= access_wdata;
      end
    end
  end

  // counters, saturating, cleared by a write
  logic [15:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic [16:0] sum;

    assign clear = write & at_counters & (access_addr[3:0] == 4'(index));
    assign sum = {1'b0, counter[index]} + 17'(count_increments[2*index +: 2]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= '0;
      end else if (sum[16]) begin
        counter[index] <= '1;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

  // Each table has one clock gate, open only while that table is written,
  // and each word loads through its flops' enable. The tables' readers are
  // cut by bit, so the bits of one word lie far apart, and a gate per word
  // would give each one a gated branch across the whole field.
  logic        drift_write;
  logic        drift_clk;
  logic [15:0] drift [DRIFT_WORDS];

  assign drift_write = write & at_drift_table;

  kasos_clock_gate u_drift_gate (
      .clk     (clk),
      .enable  (drift_write),
      .scan_en (scan_en),
      .gclk    (drift_clk)
  );

  for (genvar word = 0; word < DRIFT_WORDS; word++) begin : g_drift
    logic [15:0] value;

    always_ff @(posedge drift_clk) begin
      if (access_addr[4:0] == 5'(word)) begin
        value <= access_wdata;
      end
    end

    assign drift[word] = value;
    assign drift_table[16*word +: 16] = value;
  end

  // layer stagger
  logic       stagger_write;
  logic       stagger_clk;
  logic [7:0] stagger [LAYERS];

  assign stagger_write = write & at_layer_stagger;

  kasos_clock_gate u_stagger_gate (
      .clk     (clk),
      .enable  (stagger_write),
      .scan_en (scan_en),
      .gclk    (stagger_clk)
  );

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_stagger
    logic [7:0] value;

    always_ff @(posedge stagger_clk) begin
      if (access_addr[2:0] == 3'(layer)) begin
        value <= access_wdata[7:0];
      end
    end

    assign stagger[layer] = value;
    assign layer_stagger[8*layer +: 8] = value;
  end

  // row offsets
  logic        offset_write;
  logic        offset_clk;
  logic [15:0] offset [ROWS*LAYERS];

  assign offset_write = write & at_row_offset;

  kasos_clock_gate u_offset_gate (
      .clk     (clk),
      .enable  (offset_write),
      .scan_en (scan_en),
      .gclk    (offset_clk)
  );

  for (genvar entry = 0; entry < ROWS*LAYERS; entry++) begin : g_offset
    logic [15:0] value;

    always_ff @(posedge offset_clk) begin
      if (access_addr[5:0] == 6'(entry)) begin
        value <= access_wdata;
      end
    end

    assign offset[entry] = value;
    assign row_offset[16*entry +: 16] = value;
  end

  // hold each fit engine's row of offsets from its candidate's start
  // The select and its register sit beside the table, so that 128 wires
  // from flops, rather than the whole table, cross the die to each engine.
  logic fit_clk;

  kasos_clock_gate u_fit_gate (
      .clk     (clk),
      .enable  (fit_load),
      .scan_en (scan_en),
      .gclk    (fit_clk)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_fit_row
    always_ff @(posedge fit_clk) begin
      fit_row_offset[128*engine +: 128] <= row_offset[128*fit_row[3*engine +: 3] +: 128];
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    if (at_row_offset) begin
      access_rdata = offset[access_addr[5:0]];
    end else if (at_drift_table) begin
      access_rdata = drift[access_addr[4:0]];
    end else if (at_layer_stagger) begin
      access_rdata = {8'd0, stagger[access_addr[2:0]]};
    end else if (at_counters) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (access_addr[3:0] == 4'(index)) begin
          access_rdata = counter[index];
        end
      end
    end else begin
      case (access_addr)
        ADDR_ID:             access_rdata = ID_VALUE;
        ADDR_CONTROL:        access_rdata = {15'd0, enable};
        ADDR_STATUS:         access_rdata = {12'd0, resync_pending, busy, sof_error, aligned};
        ADDR_VOTE_THRESHOLD: access_rdata = {12'd0, vote_threshold};
        ADDR_MAX_DRIFT_TIME: access_rdata = {7'd0, max_drift_time};
        ADDR_TZERO_SCALE:    access_rdata = tzero_scale;
        ADDR_CONFIG:         access_rdata = 16'(ENGINES);
        default:             access_rdata = '0;
      endcase
    end
  end

endmodule
