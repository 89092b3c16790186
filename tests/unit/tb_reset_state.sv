// Four-state reset testbench

module tb_reset_state;

  localparam int COLUMNS = 8;

  logic clk = 1'b0;
  logic reset;
  logic in_valid;
  logic [63:0] in_feature;
  logic [8*COLUMNS-1:0] in_gradient;
  logic in_close;
  logic [4:0] in_offset;
  logic [7:0] in_scale;
  logic expect_idle;
  int writes = 0;

  logic drain_valid;
  logic drain_start;
  logic [4:0] drain_offset;
  logic [7:0] drain_scale;
  logic [2:0] drain_column;
  logic drain_half;
  logic [4*64-1:0] drain_sum;
  logic [4*3-1:0] drain_flags;
  logic draining;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [4*6-1:0] bank_address;
  logic [4*256-1:0] bank_write_data;
  logic [4*256-1:0] bank_read_data;
  logic idle;

  int errors = 0;
  int checked = 0;

  wge_array #(.COLUMNS(COLUMNS)) u_array (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_feature(in_feature),
    .in_gradient(in_gradient),
    .in_close(in_close),
    .in_offset(in_offset),
    .in_scale(in_scale),
    .drain_valid(drain_valid),
    .drain_start(drain_start),
    .drain_offset(drain_offset),
    .drain_scale(drain_scale),
    .drain_column(drain_column),
    .drain_half(drain_half),
    .drain_sum(drain_sum),
    .drain_flags(drain_flags),
    .draining(draining)
  );

  wge_flush u_flush (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .drain_valid(drain_valid),
    .drain_start(drain_start),
    .drain_offset(drain_offset),
    .drain_scale(drain_scale),
    .drain_column(drain_column),
    .drain_half(drain_half),
    .drain_sum(drain_sum),
    .drain_flags(drain_flags),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .idle(idle)
  );

  always #1 clk = ~clk;

  // Banks give known data only in the cycle after a read, and unknown data otherwise.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_read_data[256*b +: 256] <= (bank_enable[b] === 1'b1 && bank_write[b] === 1'b0) ? {8{32'h3F800000}} : 'x;
    end
  end

  // Control outputs must be known in every cycle after the first reset edge.
  // The reduction XOR stands in for $isunknown, which Icarus Verilog 13 misreads inside an if.
  task automatic check_known(input string where);
    checked++;
    if ((^{drain_valid, drain_start, drain_column, drain_half, draining, bank_enable, bank_write, idle}) === 1'bx) begin
      errors++;
      $display("[tb] %s: unknown control output valid=%b start=%b column=%b half=%b draining=%b enable=%b write=%b idle=%b",
               where, drain_valid, drain_start, drain_column, drain_half, draining, bank_enable, bank_write, idle);
    end
    if ((^{drain_sum, drain_flags}) === 1'bx) begin
      errors++;
      $display("[tb] %s: unknown accumulator or flag at the drain port", where);
    end
    if ((bank_enable & ~bank_write) != 4'd0 && (^bank_address) === 1'bx) begin
      errors++;
      $display("[tb] %s: unknown bank address on a read", where);
    end
    if ((bank_enable & bank_write) != 4'd0 && (^bank_write_data) === 1'bx) begin
      errors++;
      $display("[tb] %s: unknown write data", where);
    end
    if (expect_idle !== 1'bx && idle !== expect_idle) begin
      errors++;
      $display("[tb] %s: idle is %b, expected %b", where, idle, expect_idle);
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b1) begin
        writes++;
        if (bank_write_data[256*b +: 256] !== '0) begin
          errors++;
          $display("[tb] %s: bank %0d written %h, expected +0.0 in every element", where, b, bank_write_data[256*b +: 256]);
        end
      end
    end
  endtask

  initial begin
    in_valid = 1'bx;
    in_close = 1'bx;
    in_feature = 'x;
    in_gradient = 'x;
    in_offset = 'x;
    in_scale = 'x;
    reset = 1'bx;
    expect_idle = 1'bx;

    // reset with every input and state unknown
    @(negedge clk);
    reset = 1'b1;
    in_valid = 1'b0;
    in_close = 1'b0;
    @(negedge clk);
    expect_idle = !$test$plusargs("break");
    if ($test$plusargs("break")) begin
      $display("[tb] expecting a busy flush after reset, on purpose");
    end
    check_known("first reset cycle");
    @(negedge clk);
    reset = 1'b0;
    repeat (4) begin
      check_known("after reset");
      @(negedge clk);
    end
    $display("[tb] reset state checked");

    // one run of two pairs, 1.0 x 1.0 and -1.0 x 2.0, with unknown operands between them; each
    // element then adds -1.0 to the 1.0 that the banks return
    in_valid = 1'b1;
    in_feature = {8{8'h38}};
    in_gradient = {COLUMNS{8'h3C}};
    @(negedge clk);
    in_valid = 1'b0;
    in_feature = 'x;
    in_gradient = 'x;
    @(negedge clk);
    in_valid = 1'b1;
    in_feature = {8{8'hB8}};
    in_gradient = {COLUMNS{8'h40}};
    @(negedge clk);
    in_valid = 1'b0;
    in_feature = 'x;
    in_gradient = 'x;
    in_close = 1'b1;
    in_offset = 5'd4;
    in_scale = 8'd0;
    @(negedge clk);
    in_close = 1'b0;
    in_offset = 'x;
    in_scale = 'x;
    expect_idle = 1'bx;
    repeat (40) begin
      check_known("run");
      @(negedge clk);
    end
    expect_idle = !$test$plusargs("break");
    check_known("after the run");
    if (writes != COLUMNS) begin
      errors++;
      $display("[tb] %0d bank writes, expected %0d", writes, COLUMNS);
    end
    $display("[tb] run checked");

    $display("[tb] %0d checks, %0d errors", checked, errors);
    if (errors != 0) begin
      $display("[tb] RESULT FAIL");
    end else begin
      $display("[tb] RESULT PASS");
    end
    $finish;
  end

endmodule
