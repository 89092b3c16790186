// Carry into the upper half of each register-file counter

module counter_carry_tb;

  localparam logic [7:0] ADDRESS_PERF_PAIRS = 8'h08;
  localparam logic [7:0] ADDRESS_PERF_RUNS = 8'h09;
  localparam logic [7:0] ADDRESS_PERF_BUSY = 8'h0A;
  localparam logic [7:0] ADDRESS_PERF_STALL_MAX = 8'h0B;
  localparam int PRESET_BELOW = 24;
  localparam int COUNT_CYCLES = 40;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic access_request = 1'b0;
  logic [7:0] access_address = '0;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0] access_status;
  logic pair_enter = 1'b0;
  logic drain_start = 1'b0;
  logic starved = 1'b1;

  always #0.625 clk = ~clk;

  wge_regs dut (
    .clk(clk),
    .reset(reset),
    .ring_reset(1'b0),
    .access_request(access_request),
    .access_write(1'b0),
    .access_address(access_address),
    .access_write_data(32'd0),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_status(access_status),
    .pair_enter(pair_enter),
    .drain_start(drain_start),
    .draining(1'b0),
    .starved(starved),
    .pair_outside_run(1'b0),
    .reserved_code(1'b0),
    .clearing(1'b0),
    .tile_held(1'b0),
    .run_open(1'b0),
    .flush_busy(1'b0),
    .readout_active(1'b0),
    .list_waiting(1'b0)
  );

  int errors = 0;

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    access_address = address;
    access_request = 1'b1;
    wait (access_acknowledge);
    @(negedge clk);
    value = access_read_data;
    access_request = 1'b0;
    wait (!access_acknowledge);
  endtask

  task automatic expect_past(input string name, input logic [7:0] address, input int bit_index);
    logic [31:0] value;
    logic [31:0] low;
    read_register(address, value);
    low = 32'd1 << bit_index;
    if (value < low || value >= low + 32'd64) begin
      errors++;
      $error("%s reads %08x after counting across bit %0d, want %08x to %08x", name, value, bit_index,
             low, low + 32'd63);
    end
  endtask

  initial begin
    logic [31:0] preset;
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // open counting with one pair, then keep every cycle busy
    pair_enter = 1'b1;
    @(negedge clk);
    pair_enter = 1'b0;
    starved = 1'b0;

    // stall counter: preset below each carry, stall across it, close the stall with a pair
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      preset = (32'd1 << bit_index) - PRESET_BELOW;
      @(negedge clk);
      force dut.stall_count = preset;
      force dut.stall_low_full = 1'b0;
      #0.1;
      release dut.stall_count;
      release dut.stall_low_full;
      repeat (COUNT_CYCLES) @(negedge clk);
      pair_enter = 1'b1;
      @(negedge clk);
      pair_enter = 1'b0;
      repeat (3) @(negedge clk);
      expect_past("PERF_STALL_MAX", ADDRESS_PERF_STALL_MAX, bit_index);
    end
    $display("counter carry: stall counter checked across bits 16 to 31");

    // event counters: preset all three below each carry, then count pairs, drains and busy cycles
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      preset = (32'd1 << bit_index) - PRESET_BELOW;
      @(negedge clk);
      force dut.count_value = {3{preset}};
      force dut.count_low_full = 3'b000;
      #0.1;
      release dut.count_value;
      release dut.count_low_full;
      pair_enter = 1'b1;
      drain_start = 1'b1;
      repeat (COUNT_CYCLES) @(negedge clk);
      pair_enter = 1'b0;
      drain_start = 1'b0;
      repeat (3) @(negedge clk);
      expect_past("PERF_PAIRS", ADDRESS_PERF_PAIRS, bit_index);
      expect_past("PERF_RUNS", ADDRESS_PERF_RUNS, bit_index);
      expect_past("PERF_BUSY", ADDRESS_PERF_BUSY, bit_index);
    end
    $display("counter carry: PERF_PAIRS, PERF_RUNS and PERF_BUSY checked across bits 16 to 31");

    if (errors == 0) begin
      $display("COUNTER CARRY PASS");
    end else begin
      $display("COUNTER CARRY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000.0;
    $error("counter carry: watchdog after 50 us");
    $finish;
  end

endmodule
