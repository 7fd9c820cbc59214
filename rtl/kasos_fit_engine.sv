// Kasos-TPG fit engine
module kasos_fit_engine
  import kasos_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          cand_start,
    input  logic          cand_valid,
    input  logic [2:0]    cand_bank,
    input  logic [2:0]    cand_row,
    input  logic [5:0]    cand_bin,
    input  logic [1:0]    cand_slot,
    input  logic [7:0]    cand_frame,

    input  logic [63:0]   layer_stagger,
    input  logic [127:0]  row_offsets,
    input  logic [15:0]   tzero_scale,

    output logic [1:0]    read_slot,
    output logic [2:0]    read_index,
    output logic [2:0]    read_bank,
    input  logic [3:0]    read_count,
    input  logic [7:0]    read_wire,
    input  logic [2:0]    read_layer,
    input  logic [7:0]    read_dist,
    input  logic          read_ok,

    output logic          result_valid,
    output logic [63:0]   result_stub,
    output logic          count_rejected,
    output logic          count_singular
);


  // schedule, in cycles after cand_start
  localparam int READ_FIRST = 1;
  localparam int READ_LAST = 8;
  localparam int CHECK_STEP = 11;
  localparam int PRODUCT_FIRST = 11;
  localparam int PRODUCT_LAST = 18;
  localparam int FIRST_P0_STEP = 14;
  localparam int FIRST_P1_STEP = 16;
  localparam int FIRST_TEST_STEP = 19;
  localparam int SECOND_SUMS_STEP = 21;
  localparam int SECOND_P0_STEP = 25;
  localparam int SECOND_P1_STEP = 27;
  localparam int SECOND_TEST_STEP = 28;
  localparam int FIT_SUMS_STEP = 30;
  localparam int C00_STEP = 33;
  localparam int C01_STEP = 35;
  localparam int C02_STEP = 34;
  localparam int C11_STEP = 36;
  localparam int C12_STEP = 38;
  localparam int DET_STEP = 41;
  localparam int SINGULAR_STEP = 42;
  localparam int N2_STEP = 44;
  localparam int N0_STEP = 47;
  localparam int N1_STEP = 50;
  localparam int Q2_STEP = 52;
  localparam int Q0_STEP = 54;
  localparam int Q1_STEP = 56;
  localparam int TZERO_STEP = 58;

  localparam int ACC_BITS = 48;
  localparam int ENTRIES = MAX_HITS;
  localparam int LANES = ENTRIES / 2;

  // multiplier operands
  typedef enum logic [4:0] {
    X_A00,
    X_A01,
    X_A02,
    X_C00,
    X_C01,
    X_C02,
    X_C11,
    X_C12,
    X_C22,
    X_FIRST_X,
    X_FIRST_ZX,
    X_SECOND_X,
    X_SECOND_ZX,
    X_N0_LOW,
    X_N0_HIGH,
    X_N1_LOW,
    X_N1_HIGH,
    X_N2_LOW,
    X_N2_HIGH,
    X_Q2_LOW,
    X_Q2_HIGH
  } x_source_e;

  typedef enum logic [3:0] {
    Y_A00,
    Y_A01,
    Y_A02,
    Y_A11,
    Y_A12,
    Y_A22,
    Y_R0,
    Y_R1,
    Y_R2,
    Y_RCP,
    Y_TZERO_SCALE
  } y_source_e;

  typedef struct packed {
    x_source_e x;
    y_source_e y;
    logic     clear;
    logic     offset;
    logic     negate;
    logic     high;
  } mac_op_t;

  // Issue at most one product a cycle. A result is taken from the
  // accumulator two cycles after its last product is issued. Each line gives
  // -P0 = Z ZX - ZZ X and -P1 = Z X - N ZX, which the tests below add to D w.
  function automatic mac_op_t mac_program(input logic [5:0] step);
    case (step)
      6'd11: return '{X_FIRST_X, Y_A11, 1'b1, 1'b0, 1'b1, 1'b0};
      6'd12: return '{X_FIRST_ZX, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd13: return '{X_FIRST_ZX, Y_A00, 1'b1, 1'b0, 1'b1, 1'b0};
      6'd14: return '{X_FIRST_X, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd22: return '{X_SECOND_X, Y_A11, 1'b1, 1'b0, 1'b1, 1'b0};
      6'd23: return '{X_SECOND_ZX, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd24: return '{X_SECOND_ZX, Y_A00, 1'b1, 1'b0, 1'b1, 1'b0};
      6'd25: return '{X_SECOND_X, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd31: return '{X_A01, Y_A12, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd32: return '{X_A02, Y_A11, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd33: return '{X_A00, Y_A22, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd34: return '{X_A02, Y_A02, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd35: return '{X_A01, Y_A02, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd36: return '{X_A00, Y_A12, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd37: return '{X_C00, Y_A00, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd38: return '{X_C01, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd39: return '{X_C02, Y_A02, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd40: return '{X_C02, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd41: return '{X_C12, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd42: return '{X_C22, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd43: return '{X_C00, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd44: return '{X_C01, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd45: return '{X_C02, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd46: return '{X_C01, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd47: return '{X_C11, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd48: return '{X_C12, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd49: return '{X_N2_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd50: return '{X_N2_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd51: return '{X_N0_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd52: return '{X_N0_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd53: return '{X_N1_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd54: return '{X_N1_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd55: return '{X_Q2_LOW, Y_TZERO_SCALE, 1'b1, 1'b1, 1'b0, 1'b0};
      6'd56: return '{X_Q2_HIGH, Y_TZERO_SCALE, 1'b0, 1'b0, 1'b0, 1'b1};
      default: return '{X_A00, Y_A00, 1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // clip to a signed width
  function automatic logic signed [36:0] saturate(input logic signed [36:0] value, input int bits);
    logic signed [36:0] limit;
    limit = (37'sd1 <<< (bits - 1)) - 37'sd1;
    if (value > limit) begin
      return limit;
    end
    if (value < -limit - 37'sd1) begin
      return -limit - 37'sd1;
    end
    return value;
  endfunction

  // control
  logic       active;
  logic [5:0] step;
  logic       gclk;

  kasos_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (active | cand_start),
      .scan_en (scan_en),
      .gclk    (gclk)
  );

  // candidate
  logic [2:0] hypothesis;
  logic [2:0] row;
  logic [5:0] bin;
  logic [1:0] slot;
  logic [7:0] frame;

  always_ff @(posedge gclk) begin
    if (cand_start) begin
      hypothesis <= cand_bank;
      row <= cand_row;
      bin <= cand_bin;
      slot <= cand_slot;
      frame <= cand_frame;
    end
  end

  // read the frame's hits in acceptance order
  logic reading;

  assign reading = active && step >= 6'(READ_FIRST) && step <= 6'(READ_LAST);
  assign read_slot = slot;
  assign read_bank = hypothesis;
  assign read_index = step[2:0] - 3'd1;

  logic       hit_valid;
  logic [7:0] hit_wire;
  logic [2:0] hit_layer;
  logic [7:0] hit_dist;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= reading && 4'(read_index) < read_count && read_ok;
    end
  end

  always_ff @(posedge gclk) begin
    hit_wire <= read_wire;
    hit_layer <= read_layer;
    hit_dist <= read_dist;
  end

  // form the wire and both intercepts in the candidate's row
  logic signed [15:0] hit_offset;
  logic signed [17:0] hit_base;
  logic signed [11:0] hit_from_bin;
  logic signed [17:0] left_intercept;
  logic signed [17:0] right_intercept;
  logic               left_match;
  logic               right_match;

  assign hit_offset = row_offsets[16*hit_layer +: 16];
  assign hit_base = 18'({hit_wire, 8'b0}) + 18'(layer_stagger[8*hit_layer +: 8]) + 18'(hit_offset);
  assign hit_from_bin = 12'(hit_base - 18'({bin, 10'b0}));
  assign left_intercept = hit_base - 18'(hit_dist);
  assign right_intercept = hit_base + 18'(hit_dist);
  assign left_match = left_intercept[17:16] == 2'b00 && left_intercept[15:10] == bin;
  assign right_match = right_intercept[17:16] == 2'b00 && right_intercept[15:10] == bin;

  // gather a hit with either side in the bin
  logic               gathered;
  logic [2:0]         gathered_layer;
  logic signed [11:0] gathered_wire;
  logic [7:0]         gathered_dist;
  logic               gathered_left;
  logic               gathered_right;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gathered <= 1'b0;
    end else begin
      gathered <= hit_valid && (left_match || right_match);
    end
  end

  always_ff @(posedge gclk) begin
    gathered_layer <= hit_layer;
    gathered_wire <= hit_from_bin;
    gathered_dist <= hit_dist;
    gathered_left <= left_match;
    gathered_right <= right_match;
  end

  // store the gathered hits
  logic        [2:0]  entry_layer [ENTRIES];
  logic signed [11:0] entry_wire [ENTRIES];
  logic        [7:0]  entry_dist [ENTRIES];
  logic        [10:0] entry_zd [ENTRIES];
  logic        [ENTRIES-1:0] entry_left;
  logic        [ENTRIES-1:0] entry_right;

  // accumulate the sums of the gathered hits
  logic        [3:0]  sum_n;
  logic        [5:0]  sum_z;
  logic        [8:0]  sum_zz;
  logic        [9:0]  line_det;
  logic signed [14:0] sum_x;
  logic signed [17:0] sum_zx;
  logic        [10:0] sum_dist;
  logic        [13:0] sum_zd;

  logic        [5:0]  layer_square;
  logic signed [14:0] layer_wire;
  logic        [10:0] layer_dist;

  assign layer_square = gathered_layer * gathered_layer;
  assign layer_wire = gathered_wire * $signed({1'b0, gathered_layer});
  assign layer_dist = gathered_dist * gathered_layer;

  // Update D = N ZZ - Z^2 by ZZ + N z^2 - 2 Z z, with the sums before the hit,
  // so that D is final with the other sums. Every term is taken modulo 2^10,
  // which is exact because D stays within 0 to 784.
  always_ff @(posedge gclk) begin
    if (cand_start) begin
      sum_n <= '0;
      sum_z <= '0;
      sum_zz <= '0;
      line_det <= '0;
      sum_x <= '0;
      sum_zx <= '0;
      sum_dist <= '0;
      sum_zd <= '0;
    end else if (gathered) begin
      sum_n <= sum_n + 4'd1;
      sum_z <= sum_z + 6'(gathered_layer);
      sum_zz <= sum_zz + 9'(layer_square);
      line_det <= line_det + 10'(sum_zz) + 10'(sum_n) * 10'(layer_square) - 10'(sum_z) * 10'({gathered_layer, 1'b0});
      sum_x <= sum_x + 15'(gathered_wire);
      sum_zx <= sum_zx + 18'(layer_wire);
      sum_dist <= sum_dist + 11'(gathered_dist);
      sum_zd <= sum_zd + 14'(layer_dist);
    end
  end

  // write the entry at index N
  always_ff @(posedge gclk) begin
    if (gathered) begin
      entry_layer[sum_n[2:0]] <= gathered_layer;
      entry_dist[sum_n[2:0]] <= gathered_dist;
      entry_zd[sum_n[2:0]] <= layer_dist;
      entry_left[sum_n[2:0]] <= gathered_left;
      entry_right[sum_n[2:0]] <= gathered_right;
    end
  end

  // Mark the entries written for this candidate, since those past N are left
  // from an earlier one. A flag for each entry keeps the decode of N out of the
  // sums over the chosen sides.
  logic [ENTRIES-1:0] in_store;

  always_ff @(posedge gclk) begin
    if (cand_start) begin
      in_store <= '0;
    end else if (gathered) begin
      in_store[sum_n[2:0]] <= 1'b1;
    end
  end

  // Drop the time-zero unknown when every hit lies on one side of its wire:
  // its row and column become 0, 0, 1 and its right-hand side 0.
  logic               one_sided;
  logic signed [4:0]  sum_q;
  logic signed [6:0]  sum_zq;
  logic signed [13:0] sum_y;
  logic signed [16:0] sum_zy;
  logic signed [13:0] sum_qy;
  logic               any_left;
  logic               any_right;

  assign one_sided = !(any_left && any_right);

  // cofactors, determinant, numerators and results
  logic signed [13:0] c00;
  logic signed [13:0] c01;
  logic signed [13:0] c02;
  logic signed [13:0] c11;
  logic signed [13:0] c12;
  logic        [14:0] det;
  logic signed [31:0] n0;
  logic signed [31:0] n1;
  logic signed [31:0] n2;
  // q2 = 16 c fits 23 bits, since |c| <= |y| sqrt(C22 / det) <= 2894 * 56
  logic signed [22:0] q2;
  logic signed [15:0] position;
  logic signed [11:0] slope;
  logic signed [11:0] tzero;

  logic [3:0]  power;
  logic [16:0] rcp;

  kasos_reciprocal u_reciprocal (
      .clk   (gclk),
      .det   (det),
      .power (power),
      .rcp   (rcp)
  );

  // select the operands
  logic signed [16:0] a02;
  logic signed [16:0] a12;
  logic signed [16:0] a22;
  logic signed [16:0] r2;

  assign a02 = one_sided ? 17'sd0 : 17'(sum_q);
  assign a12 = one_sided ? 17'sd0 : 17'(sum_zq);
  assign a22 = one_sided ? 17'sd1 : 17'(sum_n);
  assign r2 = one_sided ? 17'sd0 : 17'(sum_qy);

  // Form QY = sum d - X + 2 sum w over the right-hand entries one entry a step
  // in steps 31 to 38, while the wires go round once more, since it is first
  // read at step 42. Every partial sum wraps in 14 bits, which is exact
  // because QY itself fits.
  localparam int QY_FIRST = FIT_SUMS_STEP + 1;

  logic       qy_adding;
  logic [2:0] qy_entry;

  assign qy_adding = step >= 6'(QY_FIRST) && step < 6'(QY_FIRST + ENTRIES);
  assign qy_entry = 3'(step - 6'(QY_FIRST));

  // second multiplier: D w of each entry, then the products of C00 and C01
  typedef enum logic [2:0] {
    SMALL_IDLE,
    SMALL_D_WIRE,
    SMALL_ZZ_A22,
    SMALL_A12_A12,
    SMALL_A02_A12,
    SMALL_Z_A22
  } small_op_e;

  function automatic small_op_e small_program(input logic [5:0] issue_step);
    if (issue_step >= 6'(PRODUCT_FIRST) && issue_step <= 6'(PRODUCT_LAST)) begin
      return SMALL_D_WIRE;
    end
    case (issue_step)
      6'd31: return SMALL_ZZ_A22;
      6'd32: return SMALL_A12_A12;
      6'd33: return SMALL_A02_A12;
      6'd34: return SMALL_Z_A22;
      default: return SMALL_IDLE;
    endcase
  endfunction

  small_op_e          small_issue;
  logic signed [10:0] small_x;
  logic signed [11:0] small_y;
  logic signed [22:0] small_product;
  logic signed [20:0] entry_product [ENTRIES];
  logic signed [20:0] cofactor_difference;

  // decode the next product a cycle ahead
  always_ff @(posedge gclk) begin
    small_issue <= small_program(step + 6'd1);
  end

  // Write each gathered wire into its entry, then rotate the wires past the
  // multiplier in steps 11 to 18, which takes them once round.
  always_ff @(posedge gclk) begin
    if (gathered) begin
      entry_wire[sum_n[2:0]] <= gathered_wire;
    end else if (small_issue == SMALL_D_WIRE || qy_adding) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_wire[entry] <= entry_wire[(entry + 1) % ENTRIES];
      end
    end
  end

  // select the operands and multiply
  always_comb begin
    case (small_issue)
      SMALL_ZZ_A22: begin
        small_x = 11'(sum_zz);
        small_y = 12'(a22);
      end
      SMALL_A12_A12: begin
        small_x = 11'(a12);
        small_y = 12'(a12);
      end
      SMALL_A02_A12: begin
        small_x = 11'(a02);
        small_y = 12'(a12);
      end
      SMALL_Z_A22: begin
        small_x = 11'(sum_z);
        small_y = 12'(a22);
      end
      default: begin
        small_x = 11'(line_det);
        small_y = entry_wire[0];
      end
    endcase
  end

  assign small_product = small_x * small_y;

  // Shift each product in at the last entry, so that D w_i lies in entry i
  // after step 18 while the wires go once round. The cofactor products of
  // steps 31 to 34 shift in the same way, after both tests.
  always_ff @(posedge gclk) begin
    if (small_issue != SMALL_IDLE) begin
      for (int entry = 0; entry < ENTRIES - 1; entry++) begin
        entry_product[entry] <= entry_product[entry + 1];
      end
      entry_product[ENTRIES-1] <= small_product[20:0];
    end
  end

  // take C00 and C01 from the two latest products
  assign cofactor_difference = entry_product[ENTRIES-2] - entry_product[ENTRIES-1];

  always_ff @(posedge gclk) begin
    if (step == 6'(C00_STEP)) begin
      c00 <= 14'(cofactor_difference);
    end
    if (step == 6'(C01_STEP)) begin
      c01 <= 14'(cofactor_difference);
    end
  end

  // The accumulator holds -P0 and -P1, so each entry adds its own D w with no
  // negation and forms u = D w - P0 - P1 z = -t. The layer picks -P0 or
  // -P0 - 4 P1 and one of 0 to -3 P1, which leaves a sum of three terms in 24 bits.
  logic signed [23:0] minus_p0;
  logic signed [23:0] minus_p0_far;
  logic signed [20:0] minus_p1;
  logic signed [22:0] minus_p1_triple;
  logic               test_upper;
  logic [LANES-1:0]   line_right;
  logic [LANES-1:0]   line_on_wire;

  assign minus_p1_triple = 23'(minus_p1) + (23'(minus_p1) <<< 1);
  assign minus_p0_far = minus_p0 + (24'(minus_p1) <<< 2);

  // Four lanes test the lower entries in the first step of each test and the
  // upper entries in the next, which saves four wide adders for one step of
  // the schedule's spare.
  always_ff @(posedge gclk) begin
    test_upper <= step + 6'd1 == 6'(FIRST_TEST_STEP + 1) || step + 6'd1 == 6'(SECOND_TEST_STEP + 1);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_test
    logic        [2:0]  layer;
    logic signed [20:0] product;
    logic signed [23:0] line_base;
    logic signed [23:0] line_slope;
    logic signed [23:0] test;

    assign layer = test_upper ? entry_layer[lane + LANES] : entry_layer[lane];
    assign product = test_upper ? entry_product[lane + LANES] : entry_product[lane];

    always_comb begin
      case (layer[1:0])
        2'd0: line_slope = '0;
        2'd1: line_slope = 24'(minus_p1);
        2'd2: line_slope = 24'(minus_p1) <<< 1;
        default: line_slope = 24'(minus_p1_triple);
      endcase
    end

    assign line_base = layer[2] ? minus_p0_far : minus_p0;
    assign test = 24'(product) + line_base + line_slope;
    assign line_right[lane] = test[23];
    assign line_on_wire[lane] = test == 24'sd0;
  end

  // Step 1 sends an ambiguous hit right when t > 0, step 2 moves it only on
  // a nonzero t. A hit with one side in the bin keeps that side.
  logic [ENTRIES-1:0] ambiguous;
  logic [ENTRIES-1:0] side_right;
  logic [LANES-1:0]   lane_ambiguous;
  logic [LANES-1:0]   lane_fixed_right;
  logic [LANES-1:0]   lane_right;
  logic [LANES-1:0]   lane_moves;

  assign ambiguous = entry_left & entry_right;
  assign lane_ambiguous = test_upper ? ambiguous[ENTRIES-1:LANES] : ambiguous[LANES-1:0];
  assign lane_fixed_right = test_upper ? entry_right[ENTRIES-1:LANES] : entry_right[LANES-1:0];
  assign lane_right = test_upper ? side_right[ENTRIES-1:LANES] : side_right[LANES-1:0];
  assign lane_moves = lane_ambiguous & ~line_on_wire;

  always_ff @(posedge gclk) begin
    case (step)
      6'(FIRST_TEST_STEP): side_right[LANES-1:0] <= (lane_ambiguous & line_right) | (~lane_ambiguous & lane_fixed_right);
      6'(FIRST_TEST_STEP + 1): side_right[ENTRIES-1:LANES] <= (lane_ambiguous & line_right) | (~lane_ambiguous & lane_fixed_right);
      6'(SECOND_TEST_STEP): side_right[LANES-1:0] <= (lane_right & ~lane_moves) | (lane_moves & line_right);
      6'(SECOND_TEST_STEP + 1): side_right[ENTRIES-1:LANES] <= (lane_right & ~lane_moves) | (lane_moves & line_right);
      default: ;
    endcase
  end

  // Form each sum over sigma as twice the sum over the right-hand entries less
  // the sum over all of them, which needs no negation per entry.
  logic [ENTRIES-1:0] chosen_right;
  logic [3:0]         right_count;
  logic [5:0]         right_z;
  logic [10:0]        right_dist;
  logic [13:0]        right_zd;
  logic signed [13:0] position_sum;
  logic signed [16:0] layer_position_sum;

  assign chosen_right = in_store & side_right;

  always_comb begin
    right_count = '0;
    right_z = '0;
    right_dist = '0;
    right_zd = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      right_count = right_count + 4'(chosen_right[entry]);
      right_z = right_z + (chosen_right[entry] ? 6'(entry_layer[entry]) : 6'd0);
      right_dist = right_dist + (chosen_right[entry] ? 11'(entry_dist[entry]) : 11'd0);
      right_zd = right_zd + (chosen_right[entry] ? 14'(entry_zd[entry]) : 14'd0);
    end
  end

  assign position_sum = 14'(sum_x + 15'({right_dist, 1'b0}) - 15'(sum_dist));
  assign layer_position_sum = 17'(sum_zx + 18'({right_zd, 1'b0}) - 18'(sum_zd));

  // take the step-2 X and ZX at step 20, and Y and ZY with the fit's sums at 28
  always_ff @(posedge gclk) begin
    if (step == 6'(SECOND_SUMS_STEP) || step == 6'(FIT_SUMS_STEP)) begin
      sum_y <= position_sum;
      sum_zy <= layer_position_sum;
    end
    if (step == 6'(FIT_SUMS_STEP)) begin
      sum_q <= 5'({right_count, 1'b0}) - 5'(sum_n);
      sum_zq <= 7'({right_z, 1'b0}) - 7'(sum_z);
      sum_qy <= 14'(sum_dist) - 14'(sum_x);
      any_left <= |(in_store & ~side_right);
      any_right <= |chosen_right;
    end
    if (qy_adding && chosen_right[qy_entry]) begin
      sum_qy <= sum_qy + (14'(entry_wire[0]) <<< 1);
    end
  end

  // decode the next product a cycle ahead
  mac_op_t            issue;
  logic signed [17:0] x_operand;
  logic signed [16:0] y_operand;

  always_ff @(posedge gclk) begin
    issue <= mac_program(step + 6'd1);
  end

  always_comb begin
    case (issue.x)
      X_A00: x_operand = 18'(sum_n);
      X_A01: x_operand = 18'(sum_z);
      X_A02: x_operand = 18'(a02);
      X_C00: x_operand = 18'(c00);
      X_C01: x_operand = 18'(c01);
      X_C02: x_operand = 18'(c02);
      X_C11: x_operand = 18'(c11);
      X_C12: x_operand = 18'(c12);
      X_C22: x_operand = 18'(line_det);
      X_FIRST_X: x_operand = 18'(sum_x);
      X_FIRST_ZX: x_operand = sum_zx;
      X_SECOND_X: x_operand = 18'(sum_y);
      X_SECOND_ZX: x_operand = 18'(sum_zy);
      X_N0_LOW: x_operand = {2'b0, n0[15:0]};
      X_N0_HIGH: x_operand = {{2{n0[31]}}, n0[31:16]};
      X_N1_LOW: x_operand = {2'b0, n1[15:0]};
      X_N1_HIGH: x_operand = {{2{n1[31]}}, n1[31:16]};
      X_N2_LOW: x_operand = {2'b0, n2[15:0]};
      X_N2_HIGH: x_operand = {{2{n2[31]}}, n2[31:16]};
      X_Q2_LOW: x_operand = {2'b0, q2[15:0]};
      X_Q2_HIGH: x_operand = {{11{q2[22]}}, q2[22:16]};
      default: x_operand = '0;
    endcase
  end

  always_comb begin
    case (issue.y)
      Y_A00: y_operand = 17'(sum_n);
      Y_A01: y_operand = 17'(sum_z);
      Y_A02: y_operand = a02;
      Y_A11: y_operand = 17'(sum_zz);
      Y_A12: y_operand = a12;
      Y_A22: y_operand = a22;
      Y_R0: y_operand = 17'(sum_y);
      Y_R1: y_operand = 17'(sum_zy);
      Y_R2: y_operand = r2;
      // feed R[0] = 2**16 as 2**15 and shift one place less
      Y_RCP: y_operand = rcp[16] ? 17'sd32768 : {1'b0, rcp[15:0]};
      Y_TZERO_SCALE: y_operand = {1'b0, tzero_scale};
      default: y_operand = '0;
    endcase
  end

  // multiply in four parts of 8 bits and more, the upper parts signed
  logic signed [9:0]  x_high;
  logic signed [8:0]  x_low;
  logic signed [8:0]  y_high;
  logic signed [8:0]  y_low;
  logic        [15:0] part_low;
  logic signed [18:0] part_cross_x;
  logic signed [17:0] part_cross_y;
  logic signed [18:0] part_high;
  logic               part_clear;
  logic               part_offset;
  logic               part_negate;
  logic               part_high_half;

  assign x_high = x_operand[17:8];
  assign x_low = {1'b0, x_operand[7:0]};
  assign y_high = y_operand[16:8];
  assign y_low = {1'b0, y_operand[7:0]};

  always_ff @(posedge gclk) begin
    part_low <= x_operand[7:0] * y_operand[7:0];
    part_cross_x <= x_high * y_low;
    part_cross_y <= x_low * y_high;
    part_high <= x_high * y_high;
    part_clear <= issue.clear;
    part_offset <= issue.offset;
    part_negate <= issue.negate;
    part_high_half <= issue.high;
  end

  // add the parts into the accumulator
  logic signed [34:0]         product;
  logic signed [ACC_BITS-1:0] term;
  logic signed [ACC_BITS-1:0] base;
  logic signed [ACC_BITS-1:0] acc;

  assign product = 35'(part_low) + (35'(part_cross_x) <<< 8) + (35'(part_cross_y) <<< 8) + (35'(part_high) <<< 16);
  assign term = part_high_half ? (ACC_BITS'(product) <<< 16) : ACC_BITS'(product);

  // Start the time-zero sum at 128 k, scaled by 2**12, so that the shift
  // below gives t0 = 128 k + delta directly.
  always_comb begin
    base = acc;
    if (part_clear) begin
      base = part_offset ? ACC_BITS'({hypothesis, 19'b0}) : '0;
    end
  end

  always_ff @(posedge gclk) begin
    acc <= part_negate ? base - term : base + term;
  end

  // shift by 12 + p for a result, by 12 for time-zero
  logic        [3:0]  extra_shift;
  logic signed [36:0] acc_high;
  logic signed [36:0] scaled;

  assign extra_shift = step == 6'(TZERO_STEP) ? 4'd1 : 4'd1 + power - 4'(rcp[16]);
  assign acc_high = acc[ACC_BITS-1:11];
  assign scaled = acc_high >>> extra_shift;

  // take each result from the accumulator
  always_ff @(posedge gclk) begin
    case (step)
      6'(FIRST_P0_STEP), 6'(SECOND_P0_STEP): minus_p0 <= acc[23:0];
      6'(FIRST_P1_STEP), 6'(SECOND_P1_STEP): minus_p1 <= acc[20:0];
      6'(C02_STEP): c02 <= acc[13:0];
      6'(C11_STEP): c11 <= acc[13:0];
      6'(C12_STEP): c12 <= acc[13:0];
      6'(DET_STEP): det <= acc[14:0];
      6'(N2_STEP): n2 <= acc[31:0];
      6'(N0_STEP): n0 <= acc[31:0];
      6'(N1_STEP): n1 <= acc[31:0];
      6'(Q2_STEP): q2 <= scaled[22:0];
      6'(Q0_STEP): position <= 16'(saturate(scaled, 16));
      6'(Q1_STEP): slope <= 12'(saturate(scaled, 12));
      6'(TZERO_STEP): tzero <= 12'(saturate(scaled, 12));
      default: ;
    endcase
  end

  // Reject a fit with fewer than three hits or a single layer. Hits in one
  // layer leave D at zero.
  logic rejected;
  logic singular;

  assign rejected = sum_n < 4'd3 || line_det == '0;
  assign singular = det == '0;
  assign count_rejected = active && step == 6'(CHECK_STEP) && rejected;
  assign count_singular = active && step == 6'(SINGULAR_STEP) && singular;

  // sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (cand_start) begin
        active <= cand_valid;
        step <= 6'd1;
        result_valid <= 1'b0;
      end else if (active) begin
        step <= step + 6'd1;
        if (count_rejected || count_singular) begin
          active <= 1'b0;
        end
        if (step == 6'(TZERO_STEP)) begin
          active <= 1'b0;
          result_valid <= 1'b1;
        end
      end

      // check the window and the bounds of the specification
      if (active) begin
        assert (step < 6'(RESULT_CYCLE - CAND_CYCLE))
        else $error("kasos_fit_engine: fit still running at cycle %0d", CAND_CYCLE + int'(step));
      end
      if (cand_start) begin
        assert (!active)
        else $error("kasos_fit_engine: candidate while a fit runs");
      end
      if (active && gathered) begin
        assert (gathered_wire >= -12'sd255 && gathered_wire <= 12'sd1278)
        else $error("kasos_fit_engine: wire position %0d out of range", gathered_wire);
      end
      if (active && step == 6'(CHECK_STEP) && !rejected) begin
        assert (line_det >= 10'd1 && line_det <= 10'd784)
        else $error("kasos_fit_engine: D %0d out of range", line_det);
        assert (sum_x >= -15'sd2040 && sum_x <= 15'sd10224 && sum_zx >= -18'sd14280 && sum_zx <= 18'sd71568)
        else $error("kasos_fit_engine: step-1 X %0d or ZX %0d out of range", sum_x, sum_zx);
      end
      if (active && small_issue == SMALL_D_WIRE && in_store[3'(step - 6'(PRODUCT_FIRST))]) begin
        assert (small_product >= -(23'sd1 <<< 20) && small_product < (23'sd1 <<< 20))
        else $error("kasos_fit_engine: D w %0d out of 21 bits", small_product);
      end
      if (active && step == 6'(FIRST_P0_STEP)) begin
        assert (acc > -(ACC_BITS'(1) <<< 23) && acc < (ACC_BITS'(1) <<< 23))
        else $error("kasos_fit_engine: step-1 P0 %0d out of 24 bits", -acc);
      end
      if (active && step == 6'(FIRST_P1_STEP)) begin
        assert (acc > -(ACC_BITS'(1) <<< 20) && acc < (ACC_BITS'(1) <<< 20))
        else $error("kasos_fit_engine: step-1 P1 %0d out of 21 bits", -acc);
      end
      if (active && step == 6'(SECOND_P0_STEP)) begin
        assert (acc > -(ACC_BITS'(1) <<< 22) && acc < (ACC_BITS'(1) <<< 22))
        else $error("kasos_fit_engine: step-2 P0 %0d out of 23 bits", -acc);
      end
      if (active && step == 6'(SECOND_P1_STEP)) begin
        assert (acc > -(ACC_BITS'(1) <<< 19) && acc < (ACC_BITS'(1) <<< 19))
        else $error("kasos_fit_engine: step-2 P1 %0d out of 20 bits", -acc);
      end
      if (active && (step == 6'(FIRST_TEST_STEP) || step == 6'(SECOND_TEST_STEP))) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (in_store[entry]) begin
            assert (int'(entry_product[entry]) + int'(minus_p0) + int'(minus_p1) * int'(entry_layer[entry]) > -(1 <<< 22)
                    && int'(entry_product[entry]) + int'(minus_p0) + int'(minus_p1) * int'(entry_layer[entry]) <= (1 <<< 22))
            else $error("kasos_fit_engine: test of entry %0d out of 23 bits", entry);
          end
        end
      end
      if (active && step == 6'(SECOND_SUMS_STEP + 1)) begin
        assert (sum_y >= 14'sd0 && sum_y <= 14'sd8184 && sum_zy >= 17'sd0 && sum_zy <= 17'sd57288)
        else $error("kasos_fit_engine: step-2 X %0d or ZX %0d out of range", sum_y, sum_zy);
      end
      if (active && (step == 6'(C00_STEP) || step == 6'(C01_STEP))) begin
        assert (cofactor_difference >= -21'sd8192 && cofactor_difference < 21'sd8192)
        else $error("kasos_fit_engine: cofactor %0d out of 14 bits", cofactor_difference);
      end
      if (active && (step == 6'(C02_STEP) || step == 6'(C11_STEP) || step == 6'(C12_STEP))) begin
        assert (acc >= -(ACC_BITS'(1) <<< 13) && acc < (ACC_BITS'(1) <<< 13))
        else $error("kasos_fit_engine: cofactor %0d out of 14 bits", acc);
      end
      if (active && step == 6'(DET_STEP)) begin
        assert (acc >= 0 && acc <= 25088)
        else $error("kasos_fit_engine: determinant %0d out of range", acc);
      end
      if (active && (step == 6'(N2_STEP) || step == 6'(N0_STEP) || step == 6'(N1_STEP))) begin
        assert (acc >= -(ACC_BITS'(1) <<< 31) && acc < (ACC_BITS'(1) <<< 31))
        else $error("kasos_fit_engine: numerator %0d out of 32 bits", acc);
      end
      if (active && step == 6'(Q2_STEP)) begin
        assert (scaled >= -(37'sd1 <<< 22) && scaled < (37'sd1 <<< 22))
        else $error("kasos_fit_engine: time-zero shift %0d out of 23 bits", scaled);
      end
    end
  end

  assign result_stub = {frame, hypothesis, row, bin, sum_n, position, slope, tzero};

endmodule
