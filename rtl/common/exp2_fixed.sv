module exp2_fixed (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [16:0] y
);

  // n = min(2047, round(-x * 64)), halves up; a positive x counts as zero
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic [4:0]  shift;
  logic [23:0] truncated;
  logic [12:0] rounded;
  logic [10:0] count;

  assign exponent = x[30:23];
  assign mantissa = {1'b1, x[22:0]};
  assign shift = 5'(8'd143 - exponent);
  assign truncated = mantissa >> shift;
  assign rounded = 13'(({1'b0, truncated} + 25'd1) >> 1);

  always_comb begin
    if (!x[31] || exponent < 8'd120) begin
      count = 11'd0;
    end else if (exponent > 8'd131 || rounded > 13'd2047) begin
      count = 11'd2047;
    end else begin
      count = rounded[10:0];
    end
  end

  // stage 1
  logic [10:0] s1_count;

  always_ff @(posedge clk) begin
    s1_count <= count;
  end

  // table of floor(65536 * 2^(-b/64) + 1/2)
  logic [16:0] table_value;

  always_comb begin
    case (s1_count[5:0])
      6'd0: table_value = 17'd65536;
      6'd1: table_value = 17'd64830;
      6'd2: table_value = 17'd64132;
      6'd3: table_value = 17'd63441;
      6'd4: table_value = 17'd62757;
      6'd5: table_value = 17'd62081;
      6'd6: table_value = 17'd61413;
      6'd7: table_value = 17'd60751;
      6'd8: table_value = 17'd60097;
      6'd9: table_value = 17'd59449;
      6'd10: table_value = 17'd58809;
      6'd11: table_value = 17'd58176;
      6'd12: table_value = 17'd57549;
      6'd13: table_value = 17'd56929;
      6'd14: table_value = 17'd56316;
      6'd15: table_value = 17'd55709;
      6'd16: table_value = 17'd55109;
      6'd17: table_value = 17'd54515;
      6'd18: table_value = 17'd53928;
      6'd19: table_value = 17'd53347;
      6'd20: table_value = 17'd52773;
      6'd21: table_value = 17'd52204;
      6'd22: table_value = 17'd51642;
      6'd23: table_value = 17'd51085;
      6'd24: table_value = 17'd50535;
      6'd25: table_value = 17'd49991;
      6'd26: table_value = 17'd49452;
      6'd27: table_value = 17'd48920;
      6'd28: table_value = 17'd48393;
      6'd29: table_value = 17'd47871;
      6'd30: table_value = 17'd47356;
      6'd31: table_value = 17'd46846;
      6'd32: table_value = 17'd46341;
      6'd33: table_value = 17'd45842;
      6'd34: table_value = 17'd45348;
      6'd35: table_value = 17'd44859;
      6'd36: table_value = 17'd44376;
      6'd37: table_value = 17'd43898;
      6'd38: table_value = 17'd43425;
      6'd39: table_value = 17'd42958;
      6'd40: table_value = 17'd42495;
      6'd41: table_value = 17'd42037;
      6'd42: table_value = 17'd41584;
      6'd43: table_value = 17'd41136;
      6'd44: table_value = 17'd40693;
      6'd45: table_value = 17'd40255;
      6'd46: table_value = 17'd39821;
      6'd47: table_value = 17'd39392;
      6'd48: table_value = 17'd38968;
      6'd49: table_value = 17'd38548;
      6'd50: table_value = 17'd38133;
      6'd51: table_value = 17'd37722;
      6'd52: table_value = 17'd37316;
      6'd53: table_value = 17'd36914;
      6'd54: table_value = 17'd36516;
      6'd55: table_value = 17'd36123;
      6'd56: table_value = 17'd35734;
      6'd57: table_value = 17'd35349;
      6'd58: table_value = 17'd34968;
      6'd59: table_value = 17'd34591;
      6'd60: table_value = 17'd34219;
      6'd61: table_value = 17'd33850;
      6'd62: table_value = 17'd33486;
      6'd63: table_value = 17'd33125;
      default: table_value = 17'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    y <= table_value >> s1_count[10:6];
  end

endmodule
