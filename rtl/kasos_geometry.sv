// Vote base position
module kasos_geometry (
    input  logic [7:0]    wire_number,
    input  logic [2:0]    layer,
    input  logic [2:0]    row,
    input  logic [63:0]   layer_stagger,
    input  logic [1023:0] row_offset,
    output logic [17:0]   base
);

  logic [7:0]  stagger;
  logic [15:0] offset;

  // select the layer's stagger and the row's offset for the layer
  assign stagger = layer_stagger[8*layer +: 8];
  assign offset = row_offset[16*{row, layer} +: 16];

  // add the wire position and the signed offset
  assign base = {2'b00, wire_number, stagger} + {{2{offset[15]}}, offset};

endmodule
