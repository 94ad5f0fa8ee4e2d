// Exponent lane

module kpn_gen_exponent (
  input  logic               clk,
  input  logic signed [17:0] logit,
  input  logic signed [17:0] maximum,
  input  logic [7:0]         scale,
  output logic [11:0]        exponent
);

  logic signed [17:0] fetched;
  logic signed [17:0] waited;
  logic signed [17:0] delayed;
  logic [17:0]        distance;
  logic [20:0]        product_low;
  logic [20:0]        product_middle;
  logic [19:0]        product_high;
  logic [15:0]        scaled;
  logic [7:0]         level;
  logic [11:0]        mantissa;

  // Combine the partial products and drop ten fraction bits
  assign scaled = 16'(({5'b0, product_low} + {2'b0, product_middle, 3'b0} + {product_high, 6'b0}) >> 10);

  // Look up 2048 * 2^(-f/16) for the fraction f
  always_comb begin
    case (level[3:0])
      4'd0:    mantissa = 12'd2048;
      4'd1:    mantissa = 12'd1961;
      4'd2:    mantissa = 12'd1878;
      4'd3:    mantissa = 12'd1798;
      4'd4:    mantissa = 12'd1722;
      4'd5:    mantissa = 12'd1649;
      4'd6:    mantissa = 12'd1579;
      4'd7:    mantissa = 12'd1512;
      4'd8:    mantissa = 12'd1448;
      4'd9:    mantissa = 12'd1387;
      4'd10:   mantissa = 12'd1328;
      4'd11:   mantissa = 12'd1272;
      4'd12:   mantissa = 12'd1218;
      4'd13:   mantissa = 12'd1166;
      4'd14:   mantissa = 12'd1117;
      default: mantissa = 12'd1069;
    endcase
  end

  // Wait two stages for the maximum, scale the distance in three parts and
  // saturate at 255
  always_ff @(posedge clk) begin
    fetched <= logit;
    waited <= fetched;
    delayed <= waited;
    distance <= maximum - delayed;
    product_low <= distance * scale[2:0];
    product_middle <= distance * scale[5:3];
    product_high <= distance * scale[7:6];
    level <= (scaled[15:8] != 8'd0) ? 8'd255 : scaled[7:0];
    exponent <= mantissa >> level[7:4];
  end

endmodule
