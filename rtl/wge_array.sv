// Multiply-accumulate array

module wge_array #(
  parameter int COLUMNS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [63:0] in_feature,
  input  logic [8*COLUMNS-1:0] in_gradient,
  input  logic in_close,
  input  logic [4:0] in_offset,
  input  logic [7:0] in_scale,
  output logic drain_valid,
  output logic drain_start,
  output logic [4:0] drain_offset,
  output logic [7:0] drain_scale,
  output logic [2:0] drain_column,
  output logic drain_half,
  output logic [4*64-1:0] drain_sum,
  output logic [4*3-1:0] drain_flags,
  output logic draining
);

  // The control never sends a pair with a close, and after a close sends no pair for 2*COLUMNS-1 cycles and no close for 15.

  localparam int ROWS = 8;
  localparam logic [3:0] LAST_COUNT = 4'(2 * COLUMNS - 1);

  logic [ROWS-1:0] feature_sign_next;
  logic [ROWS-1:0][3:0] feature_significand_next;
  logic [ROWS-1:0][3:0] feature_exponent_next;
  logic [ROWS-1:0] feature_nan_next;
  logic [COLUMNS-1:0] gradient_sign_next;
  logic [COLUMNS-1:0][2:0] gradient_significand_next;
  logic [COLUMNS-1:0][4:0] gradient_exponent_next;
  logic [COLUMNS-1:0] gradient_inf_next;
  logic [COLUMNS-1:0] gradient_nan_next;

  logic [ROWS-1:0] feature_sign;
  logic [ROWS-1:0][3:0] feature_significand;
  logic [ROWS-1:0][3:0] feature_exponent;
  logic [ROWS-1:0] feature_nan;
  logic [COLUMNS-1:0] gradient_sign;
  logic [COLUMNS-1:0][2:0] gradient_significand;
  logic [COLUMNS-1:0][4:0] gradient_exponent;
  logic [COLUMNS-1:0] gradient_inf;
  logic [COLUMNS-1:0] gradient_nan;

  logic decoded_valid;
  logic decoded_close;
  logic product_valid;
  logic drain_active;
  logic [3:0] drain_count;
  logic [1:0] shift_half;
  logic [1:0] gate_enable;
  logic [1:0][COLUMNS-1:0] accumulate_clk;

  logic [ROWS-1:0][COLUMNS-1:0][63:0] sum;
  logic [ROWS-1:0][COLUMNS-1:0][2:0] flags;

  // decode features, one per row
  for (genvar r = 0; r < ROWS; r++) begin : g_feature
    logic [7:0] code;
    logic hidden;
    assign code = in_feature[8*r +: 8];
    assign hidden = |code[6:3];
    assign feature_sign_next[r] = code[7];
    assign feature_significand_next[r] = {hidden, code[2:0]};
    assign feature_exponent_next[r] = {code[6:4], code[3] | ~hidden};
    assign feature_nan_next[r] = &code[6:0];
  end

  // decode gradients, one per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_gradient
    logic [7:0] code;
    logic hidden;
    logic top;
    assign code = in_gradient[8*c +: 8];
    assign hidden = |code[6:2];
    assign top = &code[6:2];
    assign gradient_sign_next[c] = code[7];
    assign gradient_significand_next[c] = {hidden, code[1:0]};
    assign gradient_exponent_next[c] = {code[6:3], code[2] | ~hidden};
    assign gradient_inf_next[c] = top & ~|code[1:0];
    assign gradient_nan_next[c] = top & |code[1:0];
  end

  // register decoded operands
  always_ff @(posedge clk) begin
    feature_sign <= feature_sign_next;
    feature_significand <= feature_significand_next;
    feature_exponent <= feature_exponent_next;
    feature_nan <= feature_nan_next;
    gradient_sign <= gradient_sign_next;
    gradient_significand <= gradient_significand_next;
    gradient_exponent <= gradient_exponent_next;
    gradient_inf <= gradient_inf_next;
    gradient_nan <= gradient_nan_next;
  end

  // keep the offset and scale of the last close
  always_ff @(posedge clk) begin
    if (in_close) begin
      drain_offset <= in_offset;
      drain_scale <= in_scale;
    end
  end

  // track pairs and the close marker
  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
      decoded_close <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      decoded_valid <= in_valid;
      decoded_close <= in_close;
      product_valid <= decoded_valid;
    end
  end

  // Count the drain from the cycle the close reaches the accumulators. The half-column
  // shift enables come straight from flip-flops, as they fan out to every accumulator bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_count <= '0;
      shift_half <= '0;
    end else if (decoded_close) begin
      drain_active <= 1'b1;
      drain_count <= '0;
      shift_half <= 2'b01;
    end else if (drain_active) begin
      drain_active <= (drain_count != LAST_COUNT);
      drain_count <= drain_count + 4'd1;
      shift_half <= (drain_count == LAST_COUNT) ? 2'b00 : {~drain_count[0], drain_count[0]};
    end
  end

  // gate each half column
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign gate_enable[h] = product_valid | shift_half[h] | reset;
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      wge_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable[h]),
        .test_enable(scan_en),
        .gated_clk(accumulate_clk[h][c])
      );
    end
  end

  // elements
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic [63:0] west_sum;
      logic [2:0] west_flags;
      if (c == 0) begin : g_edge
        assign west_sum = '0;
        assign west_flags = '0;
      end else begin : g_inner
        assign west_sum = sum[r][c-1];
        assign west_flags = flags[r][c-1];
      end
      wge_mac u_mac (
        .clk(clk),
        .accumulate_clk(accumulate_clk[r / 4][c]),
        .reset(reset),
        .feature_sign(feature_sign[r]),
        .feature_significand(feature_significand[r]),
        .feature_exponent(feature_exponent[r]),
        .feature_nan(feature_nan[r]),
        .gradient_sign(gradient_sign[c]),
        .gradient_significand(gradient_significand[c]),
        .gradient_exponent(gradient_exponent[c]),
        .gradient_inf(gradient_inf[c]),
        .gradient_nan(gradient_nan[c]),
        .shift(shift_half[r / 4]),
        .west_sum(west_sum),
        .west_flags(west_flags),
        .sum(sum[r][c]),
        .flags(flags[r][c])
      );
    end
  end

  // drain from the east column
  assign drain_valid = drain_active;
  assign drain_start = drain_active & (drain_count == 4'd0);
  assign drain_half = drain_count[0];
  assign drain_column = 3'(COLUMNS - 1) - drain_count[3:1];
  assign draining = decoded_close | drain_active;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign drain_sum[64*l +: 64] = drain_half ? sum[l+4][COLUMNS-1] : sum[l][COLUMNS-1];
    assign drain_flags[3*l +: 3] = drain_half ? flags[l+4][COLUMNS-1] : flags[l][COLUMNS-1];
  end

endmodule
