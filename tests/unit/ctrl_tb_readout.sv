// Readout and bank sharing testbench

`timescale 1ps/1ps

module ctrl_tb_readout;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic reset_early = 1'b1;

  logic grad_tvalid;
  logic grad_tready = 1'b0;
  logic [255:0] grad_tdata;
  logic grad_tlast;
  logic readout_start = 1'b0;
  logic readout_done;
  logic clearing;

  logic [3:0] flush_bank_enable = '0;
  logic [3:0] flush_bank_write = '0;
  logic [4*6-1:0] flush_bank_address = '0;
  logic [4*256-1:0] flush_bank_write_data = '0;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [4*6-1:0] bank_address;
  logic [4*256-1:0] bank_write_data;
  logic [4*256-1:0] bank_read_data;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  bit break_expectation;
  bit random_ready = 1'b1;

  always #625 clk = ~clk;

  wge_readout u_readout (.scan_en(1'b0), .*);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    wge_bank_ram u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[6*b +: 6]),
      .write_data(bank_write_data[256*b +: 256]),
      .read_data(bank_read_data[256*b +: 256])
    );
  end

  task automatic check(input string what, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("[tb] MISMATCH %s at cycle %0d: got %h, expected %h", what, cycle, got, want);
      end
    end
  endtask

  function automatic logic [255:0] word_value(int bank, int address, int salt);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = {8'(salt), 8'(bank), 8'(address), 8'(i)};
    end
    return value;
  endfunction

  // flush-side accesses, one bank at a time
  task automatic flush_write(input int bank, input int address, input logic [255:0] value);
    @(negedge clk);
    flush_bank_enable = 4'b0001 << bank;
    flush_bank_write = 4'b0001 << bank;
    flush_bank_address[6*bank +: 6] = 6'(address);
    flush_bank_write_data[256*bank +: 256] = value;
    @(negedge clk);
    flush_bank_enable = '0;
    flush_bank_write = '0;
  endtask

  task automatic flush_read(input int bank, input int address, output logic [255:0] value);
    @(negedge clk);
    flush_bank_enable = 4'b0001 << bank;
    flush_bank_write = '0;
    flush_bank_address[6*bank +: 6] = 6'(address);
    @(negedge clk);
    flush_bank_enable = '0;
    @(negedge clk);
    value = bank_read_data[256*bank +: 256];
  endtask

  task automatic core_reset(input int cycles, output int clear_cycles);
    @(negedge clk);
    reset_early = 1'b1;
    @(negedge clk);
    check("grad_tvalid low one cycle after the early reset", grad_tvalid, 1'b0);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset_early = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    clear_cycles = 0;
    while (clearing) begin
      check("grad_tvalid low during the bank clear", grad_tvalid, 1'b0);
      @(negedge clk);
      clear_cycles++;
    end
  endtask

  // gradient stream monitor
  logic [255:0] beats[$];
  bit lasts[$];
  int done_pulses = 0;
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (held_valid) begin
      check("valid held while stalled", grad_tvalid, 1'b1);
      check("data stable while stalled", grad_tdata, held_data);
      check("last stable while stalled", grad_tlast, held_last);
    end
    held_valid <= grad_tvalid & ~grad_tready & ~reset_early;
    held_data <= grad_tdata;
    held_last <= grad_tlast;
    if (grad_tvalid & grad_tready) begin
      beats.push_back(grad_tdata);
      lasts.push_back(grad_tlast);
      check("done with the last beat", readout_done, grad_tlast);
    end
    if (readout_done) begin
      done_pulses <= done_pulses + 1;
    end
    grad_tready <= random_ready ? ($urandom % 3 != 0) : 1'b1;
  end

  task automatic readout(output int cycles);
    beats = {};
    lasts = {};
    @(negedge clk);
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    cycles = 1;
    while (!(lasts.size() > 0 && lasts[$])) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        check("readout ends", 1'b0, 1'b1);
        return;
      end
    end
  endtask

  initial begin
    int clear_cycles;
    int cycles;
    int seed;
    logic [255:0] value;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    break_expectation = $test$plusargs("break");

    $display("[tb] bank clear after reset");
    core_reset(3, clear_cycles);
    for (int b = 0; b < 4; b++) for (int a = 0; a < 64; a++) flush_write(b, a, word_value(b, a, 1));
    core_reset(3, clear_cycles);
    $display("[tb] clearing high for %0d cycles after the domain reset released", clear_cycles);
    check("clear length", clear_cycles, 64);
    for (int b = 0; b < 4; b++) for (int a = 0; a < 64; a++) begin
      flush_read(b, a, value);
      check("word cleared after reset", value, '0);
    end

    $display("[tb] readout of 216 words with a stalling receiver");
    for (int b = 0; b < 4; b++) for (int a = 0; a < 64; a++) flush_write(b, a, word_value(b, a, 2));
    readout(cycles);
    repeat (4) @(negedge clk);
    check("beat count", beats.size(), 216);
    check("one done pulse", done_pulses, 1);
    for (int i = 0; i < beats.size() && i < 216; i++) begin
      int offset;
      int column;
      offset = i / 8;
      column = i % 8;
      check("beat order and data", beats[i], word_value(column % 4, 2 * offset + column / 4, (break_expectation && i == 100) ? 3 : 2));
      check("last only on beat 215", lasts[i], i == 215);
    end
    for (int b = 0; b < 4; b++) for (int a = 0; a < 64; a++) begin
      flush_read(b, a, value);
      check("word after readout", value, (a < 54) ? '0 : word_value(b, a, 2));
    end

    $display("[tb] readout with the receiver always ready");
    random_ready = 1'b0;
    for (int b = 0; b < 4; b++) for (int a = 0; a < 54; a++) flush_write(b, a, word_value(b, a, 4));
    readout(cycles);
    $display("[tb] 216 beats in %0d cycles from readout_start", cycles);
    check("beat count", beats.size(), 216);
    for (int i = 0; i < beats.size() && i < 216; i++) begin
      check("beat data", beats[i], word_value((i % 8) % 4, 2 * (i / 8) + (i % 8) / 4, 4));
    end

    $display("[tb] core reset in the middle of a readout");
    random_ready = 1'b1;
    for (int b = 0; b < 4; b++) for (int a = 0; a < 54; a++) flush_write(b, a, word_value(b, a, 5));
    beats = {};
    lasts = {};
    @(negedge clk);
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    repeat (100) @(negedge clk);
    core_reset(2, clear_cycles);
    repeat (10) @(negedge clk);
    check("cut readout ends without last", lasts.size() > 0 && lasts[$], 1'b0);
    check("no valid after the cut", grad_tvalid, 1'b0);
    for (int b = 0; b < 4; b++) for (int a = 0; a < 64; a++) begin
      flush_read(b, a, value);
      check("word cleared after the cut readout", value, '0);
    end

    $display("[tb] %0d checks", checks);
    if (errors == 0) begin
      $display("[tb] PASS");
    end else begin
      $display("[tb] FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("[tb] FAIL time-out");
    $finish;
  end

endmodule
