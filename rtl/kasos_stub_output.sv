// Kasos-TPG stub output
module kasos_stub_output #(
    parameter int ENGINES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [ENGINES-1:0]    slot_emit,
    input  logic [ENGINES-1:0]    result_valid,
    input  logic [64*ENGINES-1:0] result_stub,

    output logic                  stub_valid,
    output logic [63:0]           stub_data,
    output logic                  count_stub
);

  // pick the result of the engine whose slot it is
  logic        next_valid;
  logic [63:0] next_data;

  always_comb begin
    next_valid = 1'b0;
    next_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (slot_emit[engine] && result_valid[engine]) begin
        next_valid = 1'b1;
        next_data = next_data | result_stub[64*engine +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      stub_data <= '0;
    end else begin
      stub_valid <= next_valid;
      stub_data <= next_data;
    end
  end

  assign count_stub = stub_valid;

  // check that slots never overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(slot_emit))
      else $error("kasos_stub_output: stub slots %b overlap", slot_emit);
    end
  end

endmodule
