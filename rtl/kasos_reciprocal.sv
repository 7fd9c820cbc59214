// Reciprocal of the fit determinant
module kasos_reciprocal (
    input  logic        clk,
    input  logic [14:0] det,
    output logic [3:0]  power,
    output logic [16:0] rcp
);

  // segment start R[j] = (2**21 + (32 + j) div 2) div (32 + j)
  function automatic logic [16:0] segment_start(input logic [4:0] segment);
    case (segment)
      5'd0: return 17'd65536;
      5'd1: return 17'd63550;
      5'd2: return 17'd61681;
      5'd3: return 17'd59919;
      5'd4: return 17'd58254;
      5'd5: return 17'd56680;
      5'd6: return 17'd55188;
      5'd7: return 17'd53773;
      5'd8: return 17'd52429;
      5'd9: return 17'd51150;
      5'd10: return 17'd49932;
      5'd11: return 17'd48771;
      5'd12: return 17'd47663;
      5'd13: return 17'd46603;
      5'd14: return 17'd45590;
      5'd15: return 17'd44620;
      5'd16: return 17'd43691;
      5'd17: return 17'd42799;
      5'd18: return 17'd41943;
      5'd19: return 17'd41121;
      5'd20: return 17'd40330;
      5'd21: return 17'd39569;
      5'd22: return 17'd38836;
      5'd23: return 17'd38130;
      5'd24: return 17'd37449;
      5'd25: return 17'd36792;
      5'd26: return 17'd36158;
      5'd27: return 17'd35545;
      5'd28: return 17'd34953;
      5'd29: return 17'd34380;
      5'd30: return 17'd33825;
      5'd31: return 17'd33288;
    endcase
  endfunction

  // segment slope R[j] - R[j+1]
  function automatic logic [10:0] segment_slope(input logic [4:0] segment);
    case (segment)
      5'd0: return 11'd1986;
      5'd1: return 11'd1869;
      5'd2: return 11'd1762;
      5'd3: return 11'd1665;
      5'd4: return 11'd1574;
      5'd5: return 11'd1492;
      5'd6: return 11'd1415;
      5'd7: return 11'd1344;
      5'd8: return 11'd1279;
      5'd9: return 11'd1218;
      5'd10: return 11'd1161;
      5'd11: return 11'd1108;
      5'd12: return 11'd1060;
      5'd13: return 11'd1013;
      5'd14: return 11'd970;
      5'd15: return 11'd929;
      5'd16: return 11'd892;
      5'd17: return 11'd856;
      5'd18: return 11'd822;
      5'd19: return 11'd791;
      5'd20: return 11'd761;
      5'd21: return 11'd733;
      5'd22: return 11'd706;
      5'd23: return 11'd681;
      5'd24: return 11'd657;
      5'd25: return 11'd634;
      5'd26: return 11'd613;
      5'd27: return 11'd592;
      5'd28: return 11'd573;
      5'd29: return 11'd555;
      5'd30: return 11'd537;
      5'd31: return 11'd520;
    endcase
  endfunction

  // normalize the determinant to a mantissa in [1, 2)
  logic [3:0]  leading;
  logic [13:0] mantissa;

  always_comb begin
    leading = '0;
    for (int position = 0; position < 15; position++) begin
      if (det[position]) begin
        leading = 4'(position);
      end
    end
    mantissa = 14'(det << (4'd14 - leading));
  end

  logic [4:0] segment;
  logic [8:0] fraction;

  always_ff @(posedge clk) begin
    power <= leading;
    segment <= mantissa[13:9];
    fraction <= mantissa[8:0];
  end

  // multiply the segment slope by the fraction in two narrow parts
  logic [10:0] slope;
  logic [15:0] upper_part;
  logic [14:0] lower_part;

  assign slope = segment_slope(segment);

  always_ff @(posedge clk) begin
    upper_part <= slope * fraction[8:4];
    lower_part <= slope * fraction[3:0];
  end

  // interpolate down from the segment start
  logic [10:0] correction;

  assign correction = 11'(({upper_part, 4'b0} + 20'(lower_part)) >> 9);

  always_ff @(posedge clk) begin
    rcp <= segment_start(segment) - 17'(correction);
  end

endmodule
