// FP32 adder

module wge_fp32_add (
  input  logic clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] result
);

  // classify and compare magnitudes
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_larger_next;
  logic [8:0] a_over_b_next;
  logic [8:0] b_over_a_next;
  logic [2:0] special_next;

  assign a_nan = (&in_a[30:23]) & (|in_a[22:0]);
  assign b_nan = (&in_b[30:23]) & (|in_b[22:0]);
  assign a_inf = (&in_a[30:23]) & ~(|in_a[22:0]);
  assign b_inf = (&in_b[30:23]) & ~(|in_b[22:0]);
  assign a_exponent = {in_a[30:24], in_a[23] | ~(|in_a[30:23])};
  assign b_exponent = {in_b[30:24], in_b[23] | ~(|in_b[30:23])};
  assign a_larger_next = (in_a[30:0] >= in_b[30:0]);
  assign a_over_b_next = 9'(a_exponent) - 9'(b_exponent);
  assign b_over_a_next = 9'(b_exponent) - 9'(a_exponent);

  // encode specials as {special, nan, sign of the infinity}
  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf & (in_a[31] ^ in_b[31]))) begin
      special_next = 3'b110;
    end else if (a_inf) begin
      special_next = {2'b10, in_a[31]};
    end else if (b_inf) begin
      special_next = {2'b10, in_b[31]};
    end else begin
      special_next = 3'b000;
    end
  end

  logic [31:0] a;
  logic [31:0] b;
  logic a_larger;
  logic [8:0] a_over_b;
  logic [8:0] b_over_a;
  logic [2:0] special_1;

  always_ff @(posedge clk) begin
    a <= in_a;
    b <= in_b;
    a_larger <= a_larger_next;
    a_over_b <= a_over_b_next;
    b_over_a <= b_over_a_next;
    special_1 <= special_next;
  end

  // swap and align the smaller operand
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [8:0] difference;
  logic [4:0] align_shift;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [54:0] shifted;
  logic [26:0] aligned_next;

  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b[30:0] : a[30:0];
  assign difference = a_larger ? a_over_b : b_over_a;
  assign align_shift = (difference > 9'd31) ? 5'd31 : difference[4:0];
  assign larger_significand = {|larger[30:23], larger[22:0]};
  assign smaller_significand = {|smaller[30:23], smaller[22:0]};
  assign shifted = {smaller_significand, 31'd0} >> align_shift;
  assign aligned_next = {shifted[54:29], shifted[28] | (|shifted[27:0])};

  logic [26:0] larger_extended;
  logic [26:0] aligned;
  logic [7:0] larger_exponent_2;
  logic larger_sign_2;
  logic subtract_2;
  logic zero_sign_2;
  logic [2:0] special_2;

  always_ff @(posedge clk) begin
    larger_extended <= {larger_significand, 3'd0};
    aligned <= aligned_next;
    larger_exponent_2 <= {larger[30:24], larger[23] | ~(|larger[30:23])};
    larger_sign_2 <= larger[31];
    subtract_2 <= a[31] ^ b[31];
    zero_sign_2 <= a[31] & b[31];
    special_2 <= special_1;
  end

  // add or subtract, then count leading zeros
  logic [27:0] sum_next;
  logic [4:0] leading_zeros_next;

  assign sum_next = subtract_2 ? (28'(larger_extended) - 28'(aligned)) : (28'(larger_extended) + 28'(aligned));

  always_comb begin
    leading_zeros_next = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_next[i]) begin
        leading_zeros_next = 5'(26 - i);
      end
    end
  end

  logic [27:0] sum;
  logic [4:0] leading_zeros;
  logic [7:0] larger_exponent_3;
  logic larger_sign_3;
  logic zero_sign_3;
  logic [2:0] special_3;

  always_ff @(posedge clk) begin
    sum <= sum_next;
    leading_zeros <= leading_zeros_next;
    larger_exponent_3 <= larger_exponent_2;
    larger_sign_3 <= larger_sign_2;
    zero_sign_3 <= zero_sign_2;
    special_3 <= special_2;
  end

  // Normalize, but never below the smallest exponent, so that a subnormal
  // result keeps its place and the packing below needs no special case.
  logic [7:0] headroom;
  logic [4:0] left_shift;
  logic [26:0] normalized;
  logic [23:0] significand_next;
  logic [7:0] exponent_base_next;
  logic round_up_next;

  assign headroom = larger_exponent_3 - 8'd1;

  always_comb begin
    if (sum[27]) begin
      left_shift = 5'd0;
      normalized = {sum[27:2], sum[1] | sum[0]};
      exponent_base_next = larger_exponent_3;
    end else if (8'(leading_zeros) <= headroom) begin
      left_shift = leading_zeros;
      normalized = sum[26:0] << left_shift;
      exponent_base_next = headroom - 8'(leading_zeros);
    end else begin
      left_shift = headroom[4:0];
      normalized = sum[26:0] << left_shift;
      exponent_base_next = 8'd0;
    end
  end

  assign significand_next = normalized[26:3];
  assign round_up_next = normalized[2] & (normalized[3] | normalized[1] | normalized[0]);

  logic [23:0] significand;
  logic round_up;
  logic [7:0] exponent_base;
  logic result_zero;
  logic result_sign;
  logic [2:0] special_4;

  always_ff @(posedge clk) begin
    significand <= significand_next;
    round_up <= round_up_next;
    exponent_base <= exponent_base_next;
    result_zero <= (sum == 28'd0);
    result_sign <= (sum == 28'd0) ? zero_sign_3 : larger_sign_3;
    special_4 <= special_3;
  end

  // round, pack and test overflow
  logic [24:0] rounded;
  logic [31:0] packed_magnitude;
  logic overflow;
  logic [31:0] result_next;

  assign rounded = 25'(significand) + 25'(round_up);
  assign packed_magnitude = {exponent_base, 23'd0} + 32'(rounded);
  assign overflow = (packed_magnitude[31:23] >= 9'd255);

  always_comb begin
    if (special_4[2] & special_4[1]) begin
      result_next = 32'h7FC00000;
    end else if (special_4[2]) begin
      result_next = {special_4[0], 31'h7F800000};
    end else if (result_zero) begin
      result_next = {result_sign, 31'd0};
    end else if (overflow) begin
      result_next = {result_sign, 31'h7F800000};
    end else begin
      result_next = {result_sign, packed_magnitude[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
