// Kasos-TPG candidate selector
module kasos_selector
  import kasos_pkg::*;
#(
    parameter int ENGINES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 select_start,
    input  logic [7:0]           select_frame,
    input  logic [1:0]           select_slot,
    input  logic [3:0]           vote_threshold,

    output logic                 bank_read,
    output logic                 bank_parity,
    input  logic [8*13-1:0]      peak0_all,
    input  logic [8*13-1:0]      peak1_all,

    output logic                 cand_start,
    output logic [ENGINES-1:0]   cand_valid,
    output logic [3*ENGINES-1:0] cand_bank,
    output logic [3*ENGINES-1:0] cand_row,
    output logic [6*ENGINES-1:0] cand_bin,
    output logic [1:0]           cand_slot,
    output logic [7:0]           cand_frame
);

  localparam int PAIRS = 2 * BANKS;
  localparam int LAST_STEP = CAND_CYCLE - SELECT_CYCLE - 1;

  // read the holds of the frame's parity
  assign bank_read = select_start;
  assign bank_parity = select_frame[0];

  // pairs in ranking order for equal counts: bank, then tracker order
  logic [3:0] pair_count [PAIRS];
  logic [2:0] pair_row   [PAIRS];
  logic [5:0] pair_bin   [PAIRS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      {pair_count[2*bank], pair_row[2*bank], pair_bin[2*bank]} = peak0_all[13*bank +: 13];
      {pair_count[2*bank+1], pair_row[2*bank+1], pair_bin[2*bank+1]} = peak1_all[13*bank +: 13];
    end
  end

  // steps from select_start
  logic       running;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      cand_start <= 1'b0;
    end else begin
      cand_start <= running && step == 3'(LAST_STEP);
      if (select_start) begin
        running <= 1'b1;
        step <= 3'd1;
      end else if (running) begin
        running <= step != 3'(LAST_STEP);
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_start) begin
      cand_slot <= select_slot;
      cand_frame <= select_frame;
    end
  end

  // find the best eligible pair: highest count, lowest position on a tie
  logic [PAIRS-1:0] eligible;
  logic [3:0]       best_count;
  logic [3:0]       best_index;

  always_comb begin
    logic [3:0] level_count [5][PAIRS];
    logic [3:0] level_index [5][PAIRS];
    for (int pair = 0; pair < PAIRS; pair++) begin
      level_count[0][pair] = eligible[pair] ? pair_count[pair] : 4'd0;
      level_index[0][pair] = 4'(pair);
    end
    for (int level = 1; level < 5; level++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        level_count[level][pair] = 4'd0;
        level_index[level][pair] = 4'd0;
      end
      for (int pair = 0; pair < (PAIRS >> level); pair++) begin
        if (level_count[level-1][2*pair+1] > level_count[level-1][2*pair]) begin
          level_count[level][pair] = level_count[level-1][2*pair+1];
          level_index[level][pair] = level_index[level-1][2*pair+1];
        end else begin
          level_count[level][pair] = level_count[level-1][2*pair];
          level_index[level][pair] = level_index[level-1][2*pair];
        end
      end
    end
    best_count = level_count[4][0];
    best_index = level_index[4][0];
  end

  // mark the pairs within one bin of the last pick
  logic [5:0]       taken_bin;
  logic [PAIRS-1:0] near;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [6:0] difference;
      difference = {1'b0, pair_bin[pair]} - {1'b0, taken_bin};
      near[pair] = difference == 7'd0 || difference == 7'd1 || difference == 7'h7F;
    end
  end

  // Take pick e at step 2 + 2e and drop its neighbours at the next step.
  logic [3:0] least;

  assign least = vote_threshold == 4'd0 ? 4'd1 : vote_threshold;

  always_ff @(posedge clk) begin
    if (running && step == 3'd1) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        eligible[pair] <= pair_count[pair] >= least;
      end
    end else if (running && !step[0]) begin
      taken_bin <= pair_bin[best_index];
    end else if (running) begin
      eligible <= eligible & ~near;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_pick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_valid[engine] <= 1'b0;
      end else if (running && step == 3'(2 + 2 * engine)) begin
        cand_valid[engine] <= best_count != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (running && step == 3'(2 + 2 * engine)) begin
        cand_bank[3*engine +: 3] <= best_index[3:1];
        cand_row[3*engine +: 3] <= pair_row[best_index];
        cand_bin[6*engine +: 6] <= pair_bin[best_index];
      end
    end
  end

endmodule
