// Fixed point to FP32 conversion

module wge_fix2fp (
  input  logic clk,
  input  logic [63:0] in_value,
  input  logic [7:0] in_scale,
  input  logic [2:0] in_flags,
  output logic [31:0] result
);

  logic negative_next;
  logic [63:0] magnitude_next;
  logic [6:0] leading_zeros_next;

  logic negative;
  logic [63:0] magnitude;
  logic [6:0] leading_zeros;
  logic [7:0] scale;
  logic [2:0] flags;

  logic [9:0] limit;
  logic normal;
  logic [5:0] left_shift;
  logic [63:0] normalized;
  logic [8:0] biased_exponent_next;
  logic round_up_next;

  logic rounded_negative;
  logic rounded_zero;
  logic [2:0] rounded_flags;
  logic [23:0] significand;
  logic round_up;
  logic [8:0] biased_exponent;

  logic [24:0] rounded;
  logic [32:0] packed_magnitude;
  logic overflow;
  logic [31:0] result_next;

  // take the magnitude and find its leading one
  assign negative_next = in_value[63];
  assign magnitude_next = negative_next ? 64'(-in_value) : in_value;

  always_comb begin
    leading_zeros_next = 7'd64;
    for (int i = 0; i < 64; i++) begin
      if (magnitude_next[i]) begin
        leading_zeros_next = 7'(63 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    negative <= negative_next;
    magnitude <= magnitude_next;
    leading_zeros <= leading_zeros_next;
    scale <= in_scale;
    flags <= in_flags;
  end

  // Limit the normalizing shift for a result below the normal range. Its leading one
  // then stays below the binary point, and the value is rounded once, at the subnormal LSB.
  assign limit = {{2{scale[7]}}, scale} + 10'd164;
  assign normal = (10'(leading_zeros) <= limit);
  assign left_shift = normal ? leading_zeros[5:0] : limit[5:0];
  assign normalized = magnitude << left_shift;
  assign biased_exponent_next = normal ? 9'(limit - 10'(leading_zeros)) : 9'd0;
  assign round_up_next = normalized[39] & (normalized[40] | |normalized[38:0]);

  always_ff @(posedge clk) begin
    rounded_negative <= negative;
    rounded_zero <= leading_zeros[6];
    rounded_flags <= flags;
    significand <= normalized[63:40];
    round_up <= round_up_next;
    biased_exponent <= biased_exponent_next;
  end

  // round, let the carry run into the exponent, then test overflow
  assign rounded = 25'(significand) + 25'(round_up);
  assign packed_magnitude = 33'({biased_exponent, 23'd0}) + 33'(rounded);
  assign overflow = (packed_magnitude[32:23] >= 10'd255);

  always_comb begin
    if (rounded_flags[2] | (rounded_flags[1] & rounded_flags[0])) begin
      result_next = 32'h7FC00000;
    end else if (rounded_flags[1]) begin
      result_next = 32'h7F800000;
    end else if (rounded_flags[0]) begin
      result_next = 32'hFF800000;
    end else if (rounded_zero) begin
      result_next = 32'h00000000;
    end else if (overflow) begin
      result_next = {rounded_negative, 31'h7F800000};
    end else begin
      result_next = {rounded_negative, packed_magnitude[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
