// Drift distance unit
module kasos_drift_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [9:0]   drift_time,
    input  logic [2:0]   hypothesis,
    input  logic [511:0] drift_table,
    input  logic [8:0]   max_drift_time,
    output logic         out_valid,
    output logic [2:0]   out_hypothesis,
    output logic [7:0]   distance,
    output logic         ok
);

  logic [10:0] corrected;
  logic        in_window;
  logic [4:0]  segment;
  logic [15:0] entry;

  logic        lookup_valid;
  logic [2:0]  lookup_hypothesis;
  logic        lookup_ok;
  logic [7:0]  lookup_slope;
  logic [7:0]  lookup_offset;
  logic [3:0]  lookup_fraction;
  logic [7:0]  fine;
  logic [8:0]  sum;

  // correct the time for the hypothesis and check the drift window
  assign corrected = {1'b0, drift_time} - {1'b0, hypothesis, 7'd0};
  assign in_window = !corrected[10] && (corrected[9:0] < {1'b0, max_drift_time});

  // look up the segment
  assign segment = corrected[8:4];
  assign entry = drift_table[16*segment +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_hypothesis <= hypothesis;
    lookup_ok <= in_window;
    lookup_slope <= entry[15:8];
    lookup_offset <= entry[7:0];
    lookup_fraction <= corrected[3:0];
  end

  // add the fine part and clamp
  assign fine = 8'((12'(lookup_slope) * 12'(lookup_fraction)) >> 4);
  assign sum = {1'b0, lookup_offset} + {1'b0, fine};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_hypothesis <= lookup_hypothesis;
    ok <= lookup_ok;
    distance <= sum[8] ? 8'hFF : sum[7:0];
  end

endmodule
