// Drain flush to the banks

module wge_flush (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic drain_valid,
  input  logic drain_start,
  input  logic [4:0] drain_offset,
  input  logic [7:0] drain_scale,
  input  logic [2:0] drain_column,
  input  logic drain_half,
  input  logic [4*64-1:0] drain_sum,
  input  logic [4*3-1:0] drain_flags,
  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [4*6-1:0] bank_address,
  output logic [4*256-1:0] bank_write_data,
  input  logic [4*256-1:0] bank_read_data,
  output logic idle
);

  // A value drained in cycle t leaves its converter in t+3 and its adder in t+8.
  // The half 0 entry reads its word in t+2, and the half 1 entry writes it back in t+8.
  localparam int DEPTH = 8;
  localparam int READ_STAGE = 1;
  localparam int CAPTURE_STAGE = 3;
  localparam int WRITE_STAGE = 7;

  logic flush_clk;
  logic in_flight;
  logic [4:0] offset_held;
  logic [7:0] scale_held;
  logic [4:0] offset;
  logic [7:0] scale;

  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_half;
  logic [DEPTH:1][1:0] stage_bank;
  logic [DEPTH:1][5:0] stage_address;

  logic [255:0] read_word;
  logic [127:0] read_high;
  logic [3:0][31:0] converted;
  logic [3:0][31:0] bank_value;
  logic [3:0][31:0] added;
  logic [127:0] added_low;

  logic read_request;
  logic write_request;
  logic [3:0] enable_next;
  logic [3:0] write_next;
  logic [3:0][5:0] address_next;

  // gate the whole flush
  assign in_flight = |stage_valid;
  assign idle = ~(drain_valid | in_flight);

  wge_clock_gate u_gate (
    .clk(clk),
    .enable(drain_valid | in_flight | reset),
    .test_enable(scan_en),
    .gated_clk(flush_clk)
  );

  // take offset and scale at the start of a drain
  always_ff @(posedge flush_clk) begin
    if (drain_start) begin
      offset_held <= drain_offset;
      scale_held <= drain_scale;
    end
  end

  assign offset = drain_start ? drain_offset : offset_held;
  assign scale = drain_start ? drain_scale : scale_held;

  // follow each half column down the pipeline
  always_ff @(posedge flush_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], drain_valid};
    end
  end

  always_ff @(posedge flush_clk) begin
    stage_half <= {stage_half[DEPTH-1:1], drain_half};
    stage_bank <= {stage_bank[DEPTH-1:1], drain_column[1:0]};
    stage_address <= {stage_address[DEPTH-1:1], {offset, drain_column[2]}};
  end

  // convert
  for (genvar l = 0; l < 4; l++) begin : g_convert
    wge_fix2fp u_fix2fp (
      .clk(flush_clk),
      .in_value(drain_sum[64*l +: 64]),
      .in_scale(scale),
      .in_flags(drain_flags[3*l +: 3]),
      .result(converted[l])
    );
  end

  // Pick the word read last cycle and keep its upper half for the next entry.
  // It is taken every cycle because it is used only in the cycle after a read.
  assign read_word = bank_read_data[256*stage_bank[CAPTURE_STAGE] +: 256];

  always_ff @(posedge flush_clk) begin
    read_high <= read_word[255:128];
  end

  // add into the bank values
  for (genvar l = 0; l < 4; l++) begin : g_add
    assign bank_value[l] = stage_half[CAPTURE_STAGE] ? read_high[32*l +: 32] : read_word[32*l +: 32];
    wge_fp32_add u_add (
      .clk(flush_clk),
      .in_a(converted[l]),
      .in_b(bank_value[l]),
      .result(added[l])
    );
  end

  // hold the lower half for the write-back in the next cycle
  always_ff @(posedge flush_clk) begin
    added_low <= added;
  end

  // Schedule bank reads and write-backs. A write wins over a read of the same bank,
  // although the drain order and the spacing of closes never let them meet.
  assign read_request = stage_valid[READ_STAGE] & ~stage_half[READ_STAGE];
  assign write_request = stage_valid[WRITE_STAGE] & stage_half[WRITE_STAGE];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (write_request & (stage_bank[WRITE_STAGE] == 2'(b))) begin
        enable_next[b] = 1'b1;
        write_next[b] = 1'b1;
        address_next[b] = stage_address[WRITE_STAGE];
      end else begin
        enable_next[b] = read_request & (stage_bank[READ_STAGE] == 2'(b));
        write_next[b] = 1'b0;
        address_next[b] = stage_address[READ_STAGE];
      end
    end

    always_ff @(posedge flush_clk) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= enable_next[b];
        bank_write[b] <= write_next[b];
      end
    end

    always_ff @(posedge flush_clk) begin
      bank_address[6*b +: 6] <= address_next[b];
    end

    assign bank_write_data[256*b +: 256] = {added, added_low};
  end

endmodule
