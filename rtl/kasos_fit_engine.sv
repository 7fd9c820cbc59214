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
  localparam int DET_STEP = 27;
  localparam int SINGULAR_STEP = 28;
  localparam int Q2_STEP = 38;
  localparam int Q0_STEP = 40;
  localparam int Q1_STEP = 42;
  localparam int TZERO_STEP = 44;

  localparam int ACC_BITS = 48;

  // multiplier operands
  typedef enum logic [4:0] {
    X_A00,
    X_A01,
    X_A02,
    X_A11,
    X_A12,
    X_C00,
    X_C01,
    X_C02,
    X_C11,
    X_C12,
    X_C22,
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

  // Issue one product a cycle from CHECK_STEP. A result is taken from the
  // accumulator two cycles after its last product is issued.
  function automatic mac_op_t mac_program(input logic [5:0] step);
    case (step)
      6'd11: return '{X_A11, Y_A22, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd12: return '{X_A12, Y_A12, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd13: return '{X_A02, Y_A12, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd14: return '{X_A01, Y_A22, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd15: return '{X_A01, Y_A12, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd16: return '{X_A02, Y_A11, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd17: return '{X_A00, Y_A22, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd18: return '{X_A02, Y_A02, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd19: return '{X_A01, Y_A02, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd20: return '{X_A00, Y_A12, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd21: return '{X_A00, Y_A11, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd22: return '{X_A01, Y_A01, 1'b0, 1'b0, 1'b1, 1'b0};
      6'd23: return '{X_C00, Y_A00, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd24: return '{X_C01, Y_A01, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd25: return '{X_C02, Y_A02, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd26: return '{X_C02, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd27: return '{X_C12, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd28: return '{X_C22, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd29: return '{X_C00, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd30: return '{X_C01, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd31: return '{X_C02, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd32: return '{X_C01, Y_R0, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd33: return '{X_C11, Y_R1, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd34: return '{X_C12, Y_R2, 1'b0, 1'b0, 1'b0, 1'b0};
      6'd35: return '{X_N2_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd36: return '{X_N2_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd37: return '{X_N0_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd38: return '{X_N0_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd39: return '{X_N1_LOW, Y_RCP, 1'b1, 1'b0, 1'b0, 1'b0};
      6'd40: return '{X_N1_HIGH, Y_RCP, 1'b0, 1'b0, 1'b0, 1'b1};
      6'd41: return '{X_Q2_LOW, Y_TZERO_SCALE, 1'b1, 1'b1, 1'b0, 1'b0};
      6'd42: return '{X_Q2_HIGH, Y_TZERO_SCALE, 1'b0, 1'b0, 1'b0, 1'b1};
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

  // form both intercepts in the candidate's row
  logic signed [15:0] hit_offset;
  logic signed [17:0] hit_base;
  logic signed [17:0] left_intercept;
  logic signed [17:0] right_intercept;
  logic               left_match;
  logic               right_match;

  assign hit_offset = row_offsets[16*hit_layer +: 16];
  assign hit_base = 18'({hit_wire, 8'b0}) + 18'(layer_stagger[8*hit_layer +: 8]) + 18'(hit_offset);
  assign left_intercept = hit_base - 18'(hit_dist);
  assign right_intercept = hit_base + 18'(hit_dist);
  assign left_match = left_intercept[17:16] == 2'b00 && left_intercept[15:10] == bin;
  assign right_match = right_intercept[17:16] == 2'b00 && right_intercept[15:10] == bin;

  // take the left side when both fall in the bin
  logic       gathered;
  logic [2:0] gathered_layer;
  logic       gathered_right;
  logic [9:0] gathered_fine;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gathered <= 1'b0;
    end else begin
      gathered <= hit_valid && (left_match || right_match);
    end
  end

  always_ff @(posedge gclk) begin
    gathered_layer <= hit_layer;
    gathered_right <= !left_match;
    gathered_fine <= left_match ? left_intercept[9:0] : right_intercept[9:0];
  end

  // accumulate the sums
  logic        [3:0]  sum_n;
  logic        [5:0]  sum_z;
  logic signed [4:0]  sum_q;
  logic        [8:0]  sum_zz;
  logic signed [6:0]  sum_zq;
  logic        [12:0] sum_y;
  logic        [15:0] sum_zy;
  logic signed [13:0] sum_qy;
  logic               any_left;
  logic               any_right;
  logic        [2:0]  first_layer;
  logic               two_layers;

  always_ff @(posedge gclk) begin
    if (cand_start) begin
      sum_n <= '0;
      sum_z <= '0;
      sum_q <= '0;
      sum_zz <= '0;
      sum_zq <= '0;
      sum_y <= '0;
      sum_zy <= '0;
      sum_qy <= '0;
      any_left <= 1'b0;
      any_right <= 1'b0;
      two_layers <= 1'b0;
    end else if (gathered) begin
      sum_n <= sum_n + 4'd1;
      sum_z <= sum_z + 6'(gathered_layer);
      sum_zz <= sum_zz + 9'(gathered_layer * gathered_layer);
      sum_y <= sum_y + 13'(gathered_fine);
      sum_zy <= sum_zy + 16'(gathered_fine * gathered_layer);
      if (gathered_right) begin
        sum_q <= sum_q + 5'sd1;
        sum_zq <= sum_zq + 7'(gathered_layer);
        sum_qy <= sum_qy + 14'(gathered_fine);
        any_right <= 1'b1;
      end else begin
        sum_q <= sum_q - 5'sd1;
        sum_zq <= sum_zq - 7'(gathered_layer);
        sum_qy <= sum_qy - 14'(gathered_fine);
        any_left <= 1'b1;
      end
      if (sum_n == 4'd0) begin
        first_layer <= gathered_layer;
      end else if (gathered_layer != first_layer) begin
        two_layers <= 1'b1;
      end
    end
  end

  // Drop the time-zero unknown when every hit lies on one side of its wire:
  // its row and column become 0, 0, 1 and its right-hand side 0.
  logic one_sided;

  assign one_sided = !(any_left && any_right);

  // cofactors, determinant, numerators and results
  logic signed [13:0] c00;
  logic signed [13:0] c01;
  logic signed [13:0] c02;
  logic signed [13:0] c11;
  logic signed [13:0] c12;
  logic signed [13:0] c22;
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

  // decode the next product a cycle ahead
  mac_op_t            issue;
  logic signed [16:0] x_operand;
  logic signed [16:0] y_operand;

  always_ff @(posedge gclk) begin
    issue <= mac_program(step + 6'd1);
  end

  always_comb begin
    case (issue.x)
      X_A00: x_operand = 17'(sum_n);
      X_A01: x_operand = 17'(sum_z);
      X_A02: x_operand = a02;
      X_A11: x_operand = 17'(sum_zz);
      X_A12: x_operand = a12;
      X_C00: x_operand = 17'(c00);
      X_C01: x_operand = 17'(c01);
      X_C02: x_operand = 17'(c02);
      X_C11: x_operand = 17'(c11);
      X_C12: x_operand = 17'(c12);
      X_C22: x_operand = 17'(c22);
      X_N0_LOW: x_operand = {1'b0, n0[15:0]};
      X_N0_HIGH: x_operand = {n0[31], n0[31:16]};
      X_N1_LOW: x_operand = {1'b0, n1[15:0]};
      X_N1_HIGH: x_operand = {n1[31], n1[31:16]};
      X_N2_LOW: x_operand = {1'b0, n2[15:0]};
      X_N2_HIGH: x_operand = {n2[31], n2[31:16]};
      X_Q2_LOW: x_operand = {1'b0, q2[15:0]};
      X_Q2_HIGH: x_operand = {{10{q2[22]}}, q2[22:16]};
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

  // multiply in four 8-bit parts, the upper parts signed
  logic signed [8:0]  x_high;
  logic signed [8:0]  x_low;
  logic signed [8:0]  y_high;
  logic signed [8:0]  y_low;
  logic        [15:0] part_low;
  logic signed [17:0] part_cross_x;
  logic signed [17:0] part_cross_y;
  logic signed [17:0] part_high;
  logic               part_clear;
  logic               part_offset;
  logic               part_negate;
  logic               part_high_half;

  assign x_high = x_operand[16:8];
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
  logic signed [33:0]         product;
  logic signed [ACC_BITS-1:0] term;
  logic signed [ACC_BITS-1:0] base;
  logic signed [ACC_BITS-1:0] acc;

  assign product = 34'(part_low) + (34'(part_cross_x) <<< 8) + (34'(part_cross_y) <<< 8) + (34'(part_high) <<< 16);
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
      6'd14: c00 <= acc[13:0];
      6'd16: c01 <= acc[13:0];
      6'd18: c02 <= acc[13:0];
      6'd20: c11 <= acc[13:0];
      6'd22: c12 <= acc[13:0];
      6'd24: c22 <= acc[13:0];
      6'(DET_STEP): det <= acc[14:0];
      6'd30: n2 <= acc[31:0];
      6'd33: n0 <= acc[31:0];
      6'd36: n1 <= acc[31:0];
      6'(Q2_STEP): q2 <= scaled[22:0];
      6'(Q0_STEP): position <= 16'(saturate(scaled, 16));
      6'(Q1_STEP): slope <= 12'(saturate(scaled, 12));
      6'(TZERO_STEP): tzero <= 12'(saturate(scaled, 12));
      default: ;
    endcase
  end

  // reject a fit with fewer than three hits or a single layer
  logic rejected;
  logic singular;

  assign rejected = sum_n < 4'd3 || !two_layers;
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
      if (active && (step == 6'd14 || step == 6'd16 || step == 6'd18 || step == 6'd20 || step == 6'd22 || step == 6'd24)) begin
        assert (acc >= -(ACC_BITS'(1) <<< 13) && acc < (ACC_BITS'(1) <<< 13))
        else $error("kasos_fit_engine: cofactor %0d out of 14 bits", acc);
      end
      if (active && step == 6'(DET_STEP)) begin
        assert (acc >= 0 && acc <= 25088)
        else $error("kasos_fit_engine: determinant %0d out of range", acc);
      end
      if (active && (step == 6'd30 || step == 6'd33 || step == 6'd36)) begin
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
