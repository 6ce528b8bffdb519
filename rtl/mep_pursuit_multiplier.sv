module mep_pursuit_multiplier (
  input  logic               clk,
  input  logic               square,
  input  logic signed [31:0] value,
  input  logic signed [15:0] coef,
  output logic signed [63:0] product
);

  // value split into a signed upper and an unsigned lower half
  logic signed [16:0] upper;
  logic signed [16:0] lower;
  logic signed [16:0] other;

  assign upper = {value[31], value[31:16]};
  assign lower = {1'b0, value[15:0]};
  assign other = square ? lower : {coef[15], coef};

  // partial products
  logic        [30:0] top_product;
  logic signed [33:0] cross_product;
  logic signed [33:0] low_product;
  logic               square_stage;

  always_ff @(posedge clk) begin
    top_product   <= 31'(upper * upper);
    cross_product <= upper * other;
    low_product   <= lower * other;
    square_stage  <= square;
  end

  // a square counts the cross term twice, so there it moves up by 17 bits
  logic signed [63:0] top_term;
  logic signed [63:0] cross_term;
  logic signed [63:0] low_term;

  assign top_term   = square_stage ? {1'b0, top_product, 32'd0} : 64'sd0;
  assign cross_term = square_stage ? 64'(cross_product) <<< 17 : 64'(cross_product) <<< 16;
  assign low_term   = 64'(low_product);

  always_ff @(posedge clk) begin
    product <= top_term + cross_term + low_term;
  end

endmodule
