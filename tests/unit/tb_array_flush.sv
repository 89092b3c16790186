// Array and flush testbench

module tb_array_flush #(
  parameter int COLUMNS = 8
);

  logic clk = 1'b0;
  logic reset;
  logic in_valid;
  logic [63:0] in_feature;
  logic [8*COLUMNS-1:0] in_gradient;
  logic in_close;
  logic [4:0] in_offset;
  logic [7:0] in_scale;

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

  logic [255:0] bank_memory[256];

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

  int cycle = 0;
  int fd_log;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank models: overwrite on write, registered read, and a junk word in
  // every cycle after a cycle without a read, so that held data is never used.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (bank_enable[b] & bank_write[b]) begin
        bank_memory[64*b + int'(bank_address[6*b +: 6])] <= bank_write_data[256*b +: 256];
        bank_read_data[256*b +: 256] <= {8{32'hDEAD0000 | 32'(cycle)}};
      end else if (bank_enable[b]) begin
        bank_read_data[256*b +: 256] <= bank_memory[64*b + int'(bank_address[6*b +: 6])];
      end else begin
        bank_read_data[256*b +: 256] <= {8{32'h7FA50000 | 32'(cycle)}};
      end
    end
  end

  // log drain beats, bank accesses and idle, one line each
  always @(negedge clk) begin
    if (drain_valid) begin
      $fdisplay(fd_log, "D %0d %0d %02x %02x %0d %0d %016x %016x %016x %016x %03x",
                cycle, drain_start, drain_offset, drain_scale, drain_column, drain_half,
                drain_sum[63:0], drain_sum[127:64], drain_sum[191:128], drain_sum[255:192], drain_flags);
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_enable[b]) begin
        $fdisplay(fd_log, "%s %0d %0d %02x %064x", bank_write[b] ? "W" : "R", cycle, b,
                  bank_address[6*b +: 6], bank_write_data[256*b +: 256]);
      end
    end
    $fdisplay(fd_log, "I %0d %0d %0d %0d %0d", cycle, idle, draining, drain_start, drain_valid);
  end

  initial begin
    string stimulus_file;
    string bank_file;
    string log_file;
    string dump_file;
    int fd_in;
    int fd_dump;
    int lines;
    logic [1:0] control;
    logic reset_value;
    logic [63:0] feature;
    logic [63:0] gradient;
    logic [4:0] offset;
    logic [7:0] scale;

    if (!$value$plusargs("in=%s", stimulus_file) || !$value$plusargs("banks=%s", bank_file) ||
        !$value$plusargs("log=%s", log_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("[tb] missing +in=, +banks=, +log= or +dump=");
      $fatal(1);
    end
    fd_log = $fopen(log_file, "w");
    fd_in = $fopen(stimulus_file, "r");
    if (fd_in == 0 || fd_log == 0) begin
      $display("[tb] cannot open the stimulus or the log");
      $fatal(1);
    end

    reset = 1'b1;
    in_valid = 1'b0;
    in_close = 1'b0;
    in_feature = '0;
    in_gradient = '0;
    in_offset = '0;
    in_scale = '0;
    repeat (3) @(negedge clk);

    // Load the banks only now. Until the first reset edge the bank controls are
    // random, and the block clears its banks after every reset anyway.
    $readmemh(bank_file, bank_memory);

    // one stimulus line a cycle: reset, {close, valid}, feature, gradient, offset, scale
    lines = 0;
    while ($fscanf(fd_in, "%h %h %h %h %h %h", reset_value, control, feature, gradient, offset, scale) == 6) begin
      reset = reset_value;
      in_valid = control[0];
      in_close = control[1];
      in_feature = feature;
      in_gradient = gradient[8*COLUMNS-1:0];
      in_offset = offset;
      in_scale = scale;
      if (lines == 0) begin
        $fdisplay(fd_log, "S %0d", cycle);
      end
      @(negedge clk);
      lines = lines + 1;
      if (lines % 5000 == 0) begin
        $display("[tb] cycle %0d", lines);
      end
    end
    $fclose(fd_in);
    $display("[tb] %0d stimulus cycles applied", lines);

    // let the last drain finish
    in_valid = 1'b0;
    in_close = 1'b0;
    reset = 1'b0;
    repeat (60) @(negedge clk);
    if (!idle || draining) begin
      $display("[tb] flush still busy at the end");
      $fatal(1);
    end

    fd_dump = $fopen(dump_file, "w");
    for (int i = 0; i < 256; i++) begin
      $fdisplay(fd_dump, "%064x", bank_memory[i]);
    end
    $fclose(fd_dump);
    $fclose(fd_log);
    $display("[tb] done");
    $finish;
  end

endmodule
