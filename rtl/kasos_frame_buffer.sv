// Kasos-TPG frame buffer
module kasos_frame_buffer
  import kasos_pkg::*;
#(
    parameter int ENGINES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 frame_start,
    input  logic [1:0]           frame_slot,

    input  logic                 acc_valid,
    input  logic [1:0]           acc_slot,
    input  logic [2:0]           acc_index,
    input  logic [7:0]           acc_wire,
    input  logic [2:0]           acc_layer,

    input  logic                 dist_valid,
    input  logic [1:0]           dist_slot,
    input  logic [2:0]           dist_index,
    input  logic [2:0]           dist_bank,
    input  logic [7:0]           dist_value,
    input  logic                 dist_ok,

    input  logic [2*ENGINES-1:0] read_slot,
    input  logic [3*ENGINES-1:0] read_index,
    input  logic [3*ENGINES-1:0] read_bank,
    output logic [4*ENGINES-1:0] read_count,
    output logic [8*ENGINES-1:0] read_wire,
    output logic [3*ENGINES-1:0] read_layer,
    output logic [8*ENGINES-1:0] read_dist,
    output logic [ENGINES-1:0]   read_ok
);

  localparam int SLOTS = 3;
  localparam int ENTRIES = SLOTS * MAX_HITS;

  // hits by slot and index, distances by slot, index and hypothesis
  logic [7:0] hit_wire  [ENTRIES];
  logic [2:0] hit_layer [ENTRIES];
  logic [7:0] hit_dist  [ENTRIES * BANKS];
  logic       hit_ok    [ENTRIES * BANKS];
  logic [3:0] hit_count [SLOTS];

  // write a hit and its distances
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      hit_wire[{acc_slot, acc_index}] <= acc_wire;
      hit_layer[{acc_slot, acc_index}] <= acc_layer;
    end
    if (dist_valid) begin
      hit_dist[{dist_slot, dist_index, dist_bank}] <= dist_value;
      hit_ok[{dist_slot, dist_index, dist_bank}] <= dist_ok;
    end
  end

  // restart a slot's count at its frame start
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_count[slot] <= '0;
      end else if (acc_valid && acc_slot == 2'(slot)) begin
        hit_count[slot] <= 4'(acc_index) + 4'd1;
      end else if (frame_start && frame_slot == 2'(slot)) begin
        hit_count[slot] <= '0;
      end
    end
  end

  // read ports
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_read
    logic [1:0] slot;
    logic [2:0] index;
    logic [2:0] bank;

    // Read slot 2 for the unused slot 3, so that every read is defined.
    assign slot = {read_slot[2*engine+1], read_slot[2*engine] & ~read_slot[2*engine+1]};
    assign index = read_index[3*engine +: 3];
    assign bank = read_bank[3*engine +: 3];

    assign read_count[4*engine +: 4] = hit_count[slot];
    assign read_wire[8*engine +: 8] = hit_wire[{slot, index}];
    assign read_layer[3*engine +: 3] = hit_layer[{slot, index}];
    assign read_dist[8*engine +: 8] = hit_dist[{slot, index, bank}];
    assign read_ok[engine] = hit_ok[{slot, index, bank}];
  end

endmodule
