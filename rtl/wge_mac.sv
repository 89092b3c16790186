// Multiply-accumulate element

module wge_mac (
  input  logic clk,
  input  logic accumulate_clk,
  input  logic reset,
  input  logic feature_sign,
  input  logic [3:0] feature_significand,
  input  logic [3:0] feature_exponent,
  input  logic feature_nan,
  input  logic gradient_sign,
  input  logic [2:0] gradient_significand,
  input  logic [4:0] gradient_exponent,
  input  logic gradient_inf,
  input  logic gradient_nan,
  input  logic shift,
  input  logic [63:0] west_sum,
  input  logic [2:0] west_flags,
  output logic [63:0] sum,
  output logic [2:0] flags
);

  logic feature_zero;
  logic special;
  logic [6:0] product_next;
  logic [5:0] position_next;
  logic negative_next;
  logic nan_next;
  logic pos_inf_next;
  logic neg_inf_next;

  logic [6:0] product;
  logic [5:0] position;
  logic negative;
  logic nan;
  logic pos_inf;
  logic neg_inf;

  logic [49:0] magnitude;
  logic [63:0] addend;
  logic [63:0] total;

  // multiply stage
  assign feature_zero = (feature_significand == 4'd0);
  assign special = feature_nan | gradient_nan | gradient_inf;
  assign product_next = special ? 7'd0 : 7'(feature_significand * gradient_significand);
  assign position_next = 6'(feature_exponent) + 6'(gradient_exponent) - 6'd2;
  assign negative_next = feature_sign ^ gradient_sign;
  assign nan_next = feature_nan | gradient_nan | (gradient_inf & feature_zero);
  assign pos_inf_next = gradient_inf & ~feature_nan & ~feature_zero & ~negative_next;
  assign neg_inf_next = gradient_inf & ~feature_nan & ~feature_zero & negative_next;

  // Hold the product. These registers load every cycle without a reset, because the
  // accumulators take them only while their clock gate is open for a pair.
  always_ff @(posedge clk) begin
    product <= product_next;
    position <= position_next;
    negative <= negative_next;
    nan <= nan_next;
    pos_inf <= pos_inf_next;
    neg_inf <= neg_inf_next;
  end

  // Align and add. A negative product is added inverted, with a carry in, so the
  // upper bits need only the sign.
  assign magnitude = {43'd0, product} << position;
  assign addend = {{14{negative}}, magnitude ^ {50{negative}}};
  assign total = sum + addend + 64'(negative);

  // accumulate or shift east
  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      sum <= '0;
      flags <= '0;
    end else if (shift) begin
      sum <= west_sum;
      flags <= west_flags;
    end else begin
      sum <= total;
      flags <= flags | {nan, pos_inf, neg_inf};
    end
  end

endmodule
