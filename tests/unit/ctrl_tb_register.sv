// Register ring and crossing testbench

`timescale 1ps/1ps

module ctrl_tb_register;

  localparam int CORE_HALF = 625;
  localparam int RING_HALF = 5000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  logic core_reset_early;
  logic core_reset;
  logic ring_reset_early;
  logic ring_reset;

  logic [7:0] ring_rx_data = '0;
  logic ring_rx_valid = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_valid;

  // ring side of the crossing, which the testbench can drive in place of the ring
  logic ring_request;
  logic ring_write;
  logic [7:0] ring_address;
  logic [31:0] ring_write_data;
  bit crossing_driven = 1'b0;
  logic driven_request = 1'b0;
  logic driven_write = 1'b0;
  logic [7:0] driven_address = '0;
  logic [31:0] driven_write_data = '0;

  logic access_request;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0] access_status;

  logic pair_enter = 1'b0;
  logic drain_start = 1'b0;
  logic draining = 1'b0;
  logic starved = 1'b1;
  logic pair_outside_run = 1'b0;
  logic reserved_code = 1'b0;

  int errors = 0;
  int checks = 0;
  bit break_expectation;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  wge_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_early(core_reset_early),
    .reset(core_reset)
  );

  wge_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_early(ring_reset_early),
    .reset(ring_reset)
  );

  wge_ring u_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .reset_early(ring_reset_early),
    .scan_en(1'b0),
    .core_reset(core_reset),
    .ring_rx_data(ring_rx_data),
    .ring_rx_valid(ring_rx_valid),
    .ring_tx_data(ring_tx_data),
    .ring_tx_valid(ring_tx_valid),
    .access_request(ring_request),
    .access_write(ring_write),
    .access_address(ring_address),
    .access_write_data(ring_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_status(access_status)
  );

  assign access_request = crossing_driven ? driven_request : ring_request;
  assign access_write = crossing_driven ? driven_write : ring_write;
  assign access_address = crossing_driven ? driven_address : ring_address;
  assign access_write_data = crossing_driven ? driven_write_data : ring_write_data;

  wge_regs u_regs (
    .clk(core_clk),
    .reset(core_reset),
    .ring_reset(ring_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_status(access_status),
    .pair_enter(pair_enter),
    .drain_start(drain_start),
    .draining(draining),
    .starved(starved),
    .pair_outside_run(pair_outside_run),
    .reserved_code(reserved_code),
    .clearing(1'b0),
    .tile_held(1'b1),
    .run_open(1'b0),
    .flush_busy(1'b1),
    .readout_active(1'b0),
    .list_waiting(1'b1)
  );

  // record every byte sent downstream, with the ring edge that launched it
  logic [7:0] sent[$];
  longint sent_edge[$];
  longint ring_edge = 0;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    if (ring_tx_valid) begin
      sent.push_back(ring_tx_data);
      sent_edge.push_back(ring_edge);
    end
  end

  // count core-side accesses, to see that none is performed twice
  int takes = 0;
  always @(posedge core_clk) begin
    if (u_regs.take) begin
      takes <= takes + 1;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("[tb] MISMATCH %s: got %h, expected %h", what, got, want);
    end
  endtask

  // hold the driven request high for some core cycles and count the cycles that acknowledge it
  task automatic hold_request(input int cycles, output int acknowledged);
    acknowledged = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (access_acknowledge) acknowledged++;
    end
  endtask

  // send one frame, a byte each ring cycle unless gaps are asked for; returns the edge that samples the last byte
  int frame_gap = 0;

  task automatic send_frame(input logic [7:0] frame[7], output longint last_edge);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      if (frame_gap > 0 && i > 0) begin
        ring_rx_valid = 1'b0;
        ring_rx_data = 8'hFF;
        repeat (frame_gap) @(negedge ring_clk);
      end
      ring_rx_valid = 1'b1;
      ring_rx_data = frame[i];
    end
    @(posedge ring_clk);
    last_edge = ring_edge;
    @(negedge ring_clk);
    ring_rx_valid = 1'b0;
  endtask

  task automatic wait_bytes(input int count, input int limit, output bit ok);
    int waited = 0;
    ok = 1'b1;
    while (sent.size() < count) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value, output int latency);
    logic [7:0] frame[7];
    longint last_edge;
    bit ok;
    frame = '{8'h00, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    sent.delete();
    sent_edge.delete();
    send_frame(frame, last_edge);
    wait_bytes(7, 100, ok);
    status = 2'bxx;
    value = 'x;
    latency = -1;
    if (!ok) begin
      errors++;
      $display("[tb] MISMATCH no reply to the access at 0x%02h", address);
      return;
    end
    status = sent[0][1:0];
    value = {sent[6], sent[5], sent[4], sent[3]};
    latency = int'(sent_edge[0] - last_edge);
    check("reply marker", {sent[0][7:2]}, 6'b100000);
    check("reply command", sent[1], {7'd0, write});
    check("reply address", sent[2], address);
    for (int i = 1; i < 7; i++) begin
      check("reply bytes back to back", sent_edge[i] - sent_edge[i-1], 1);
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [1:0] status;
    logic [31:0] value;
    int latency;
    access(1'b0, address, 32'd0, status, value, latency);
    check({name, " status"}, status, 2'd0);
    check(name, value, want);
  endtask

  // drive one core cycle of counter events
  task automatic events(input bit enter, input bit start, input bit drain, input bit idle_gather);
    @(negedge core_clk);
    pair_enter = enter;
    drain_start = start;
    draining = drain;
    starved = idle_gather;
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] value;
    int latency;
    int takes_before;
    int acknowledged;
    longint last_edge;
    bit ok;

    break_expectation = $test$plusargs("break");

    // both resets, then release
    repeat (6) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("[tb] reset synchronizer: early reset leads the domain reset by one cycle");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_reset_early);
    @(negedge core_clk);
    check("domain reset one cycle after early", {core_reset_early, core_reset}, 2'b10);
    @(negedge core_clk);
    check("both asserted", {core_reset_early, core_reset}, 2'b11);
    core_rst_n = 1'b1;
    @(negedge core_reset_early);
    @(negedge core_clk);
    check("early released first", {core_reset_early, core_reset}, 2'b01);
    @(negedge core_clk);
    check("domain reset released one cycle later", {core_reset_early, core_reset}, 2'b00);
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    #1;
    check("scan mode bypass", {core_reset_early, core_reset}, 2'b11);
    core_rst_n = 1'b1;
    #1;
    check("scan mode bypass release", {core_reset_early, core_reset}, 2'b00);
    scan_mode = 1'b0;
    repeat (8) @(posedge ring_clk);

    $display("[tb] register map");
    access(1'b0, 8'h00, 32'd0, status, value, latency);
    check("ID status", status, 2'd0);
    check("ID", value, break_expectation ? 32'h57474502 : 32'h57474501);
    $display("[tb] reply latency %0d ring cycles (forwarding takes 1)", latency);
    read_register(8'h05, 32'd0, "SCRATCH after reset");
    access(1'b1, 8'h05, 32'hA5C3_0F96, status, value, latency);
    check("SCRATCH write status", status, 2'd0);
    check("write echoes data", value, 32'hA5C3_0F96);
    read_register(8'h05, 32'hA5C3_0F96, "SCRATCH");
    access(1'b1, 8'h00, 32'h1234_5678, status, value, latency);
    check("write to ID status", status, 2'd0);
    read_register(8'h00, 32'h5747_4501, "ID after write");
    read_register(8'h01, 32'd0, "CONTROL");
    read_register(8'h02, 32'h0000_002A, "STATUS");
    read_register(8'h04, 32'd0, "OVERFLOW");
    for (int i = 0; i < 4; i++) begin
      logic [7:0] unmapped;
      unmapped = (i == 0) ? 8'h06 : (i == 1) ? 8'h07 : (i == 2) ? 8'h0C : 8'hFF;
      access(1'b0, unmapped, 32'd0, status, value, latency);
      check("unmapped read status", status, 2'd2);
      access(1'b1, unmapped, 32'hFFFF_FFFF, status, value, latency);
      check("unmapped write status", status, 2'd2);
    end
    read_register(8'h05, 32'hA5C3_0F96, "SCRATCH after unmapped writes");

    $display("[tb] forwarding");
    sent.delete();
    sent_edge.delete();
    send_frame('{8'h05, 8'h01, 8'h22, 8'h01, 8'h02, 8'h03, 8'h04}, last_edge);
    wait_bytes(7, 4, ok);
    check("request forwarded", ok, 1'b1);
    if (ok) begin
      check("hop count lowered", sent[0], 8'h04);
      check("payload kept", {sent[1], sent[2], sent[6]}, {8'h01, 8'h22, 8'h04});
      check("one cycle later", sent_edge[6] - last_edge, 1);
    end
    sent.delete();
    sent_edge.delete();
    send_frame('{8'h81, 8'h00, 8'h09, 8'h10, 8'h20, 8'h30, 8'h40}, last_edge);
    wait_bytes(7, 4, ok);
    check("reply passed", ok, 1'b1);
    if (ok) begin
      check("reply unchanged", {sent[0], sent[2], sent[6]}, {8'h81, 8'h09, 8'h40});
    end

    $display("[tb] frames with idle cycles between their bytes");
    frame_gap = 2;
    access(1'b1, 8'h05, 32'h0102_0304, status, value, latency);
    check("gapped write status", status, 2'd0);
    sent.delete();
    sent_edge.delete();
    send_frame('{8'h03, 8'h00, 8'h07, 8'h00, 8'h00, 8'h00, 8'h00}, last_edge);
    wait_bytes(7, 4, ok);
    check("gapped frame forwarded", ok && sent[0] == 8'h02, 1'b1);
    frame_gap = 0;
    read_register(8'h05, 32'h0102_0304, "SCRATCH after gapped write");

    $display("[tb] a frame during an open access is discarded");
    sent.delete();
    sent_edge.delete();
    send_frame('{8'h00, 8'h01, 8'h05, 8'h11, 8'h11, 8'h11, 8'h11}, last_edge);
    send_frame('{8'h02, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00}, last_edge);
    send_frame('{8'h00, 8'h01, 8'h05, 8'h22, 8'h22, 8'h22, 8'h22}, last_edge);
    repeat (20) @(posedge ring_clk);
    check("only the first reply, nothing forwarded", sent.size(), 7);
    read_register(8'h05, 32'h1111_1111, "SCRATCH keeps the first write");

    $display("[tb] ERROR bits: sticky, write one to clear, a set beats a clear");
    @(negedge core_clk);
    pair_outside_run = 1'b1;
    reserved_code = 1'b1;
    @(negedge core_clk);
    pair_outside_run = 1'b0;
    reserved_code = 1'b0;
    read_register(8'h03, 32'd3, "ERROR both set");
    access(1'b1, 8'h03, 32'd1, status, value, latency);
    read_register(8'h03, 32'd2, "ERROR bit 0 cleared");
    @(negedge core_clk);
    reserved_code = 1'b1;
    access(1'b1, 8'h03, 32'd2, status, value, latency);
    reserved_code = 1'b0;
    read_register(8'h03, 32'd2, "ERROR set held through clear");
    access(1'b1, 8'h03, 32'd3, status, value, latency);
    read_register(8'h03, 32'd0, "ERROR cleared");

    $display("[tb] performance counters");
    access(1'b1, 8'h01, 32'd1, status, value, latency);
    repeat (5) events(0, 0, 0, 1);
    for (int cycle = 0; cycle <= 81; cycle++) begin
      bit enter;
      bit start;
      bit drain;
      bit idle_gather;
      enter = (cycle <= 9) || (cycle >= 28 && cycle <= 32) || (cycle == 81);
      start = (cycle == 11) || (cycle == 34) || (cycle == 51);
      drain = (cycle >= 10 && cycle <= 26) || (cycle >= 33 && cycle <= 66);
      idle_gather = (cycle >= 67);
      events(enter, start, drain, idle_gather);
    end
    events(0, 0, 0, 1);
    repeat (10) events(0, 0, 0, 1);
    read_register(8'h08, 32'd16, "PERF_PAIRS");
    read_register(8'h09, 32'd3, "PERF_RUNS");
    read_register(8'h0A, 32'd68, "PERF_BUSY");
    read_register(8'h0B, 32'd18, "PERF_STALL_MAX");

    $display("[tb] counter clear wins over an increment");
    @(negedge core_clk);
    pair_enter = 1'b1;
    starved = 1'b0;
    fork
      access(1'b1, 8'h01, 32'd1, status, value, latency);
      begin
        @(posedge core_clk iff u_regs.counter_clear);
        @(negedge core_clk);
        check("PERF_PAIRS right after the clear", u_regs.perf_pairs, 32'd0);
        check("PERF_BUSY right after the clear", u_regs.perf_busy, 32'd0);
        pair_enter = 1'b0;
        starved = 1'b1;
      end
    join

    $display("[tb] request while the core is in reset gets status 1");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    access(1'b0, 8'h00, 32'd0, status, value, latency);
    check("status while core in reset", status, 2'd1);
    check("data while core in reset", value, 32'd0);
    access(1'b1, 8'h05, 32'h0BAD_0BAD, status, value, latency);
    check("write status while core in reset", status, 2'd1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_register(8'h05, 32'd0, "SCRATCH reset, refused write not performed");

    $display("[tb] core reset before the request is raised");
    access(1'b1, 8'h05, 32'h0000_00C3, status, value, latency);
    takes_before = takes;
    fork
      access(1'b1, 8'h05, 32'h0000_003C, status, value, latency);
      begin
        repeat (6) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check("open access closed with status 1", status, 2'd1);
    repeat (6) @(posedge ring_clk);
    check("the refused access is not performed after reset", takes - takes_before, 0);
    read_register(8'h05, 32'd0, "SCRATCH after core reset");

    $display("[tb] core reset just after the request is raised");
    fork
      access(1'b1, 8'h05, 32'h0000_0099, status, value, latency);
      begin
        @(posedge access_request);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    $display("[tb] status %0d for an access cut by a core reset", status);
    check("status is done or core in reset", status == 2'd0 || status == 2'd1, 1'b1);
    repeat (6) @(posedge ring_clk);
    read_register(8'h05, 32'd0, "SCRATCH after core reset");

    $display("[tb] access in the first ring cycles after core reset ends");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    fork
      access(1'b1, 8'h05, 32'h0000_0077, status, value, latency);
      begin
        repeat (6) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    $display("[tb] status %0d for a request ending one ring cycle after core_rst_n rose", status);
    check("status is done or core in reset", status == 2'd0 || status == 2'd1, 1'b1);
    read_register(8'h05, status == 2'd0 ? 32'h0000_0077 : 32'd0, "SCRATCH matches the reply");

    $display("[tb] request held high across a core reset of 100 ns");
    @(negedge core_clk);
    crossing_driven = 1'b1;
    driven_write = 1'b1;
    driven_address = 8'h05;
    driven_write_data = 32'hDEAD_BEEF;
    takes_before = takes;
    driven_request = 1'b1;
    hold_request(8, acknowledged);
    check("driven write taken once", takes - takes_before, 1);
    check("driven write acknowledged", access_acknowledge, 1'b1);
    check("driven write performed", u_regs.scratch, 32'hDEAD_BEEF);

    // The request stays high through the reset, as when the ring has not yet seen the acknowledge.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (80) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_reset);
    takes_before = takes;
    hold_request(24, acknowledged);
    check("no take while the request from before the reset is high", takes - takes_before, 0);
    check("no acknowledge while the request from before the reset is high", acknowledged, 0);
    check("SCRATCH not written again after the reset", u_regs.scratch, 32'd0);

    @(negedge core_clk);
    driven_request = 1'b0;
    hold_request(6, acknowledged);
    check("no take from the reset until the request is seen low", takes - takes_before, 0);
    @(negedge core_clk);
    takes_before = takes;
    driven_write_data = 32'h0000_5A5A;
    driven_request = 1'b1;
    hold_request(8, acknowledged);
    check("next request taken once", takes - takes_before, 1);
    check("next request acknowledged", acknowledged > 0, 1'b1);
    check("SCRATCH written by the next request", u_regs.scratch, 32'h0000_5A5A);
    @(negedge core_clk);
    driven_request = 1'b0;
    hold_request(4, acknowledged);
    check("acknowledge withdrawn", access_acknowledge, 1'b0);
    crossing_driven = 1'b0;
    read_register(8'h05, 32'h0000_5A5A, "SCRATCH through the ring");

    $display("[tb] core reset of two ring cycles during an open write");
    takes_before = takes;
    fork
      access(1'b1, 8'h05, 32'hDEAD_BEEF, status, value, latency);
      begin
        // The reset starts after the frame's last byte, so it is high when the request reaches the core
        // and ends while the ring still holds the request.
        repeat (7) @(posedge ring_clk iff ring_rx_valid);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check("open write refused by the core reset", status, 2'd1);
    repeat (4) @(posedge ring_clk);
    check("the refused write is not taken after the reset", takes - takes_before, 0);
    read_register(8'h05, 32'd0, "SCRATCH not written by the refused write");
    access(1'b1, 8'h05, 32'h600D_F00D, status, value, latency);
    check("write after the reset status", status, 2'd0);
    read_register(8'h05, 32'h600D_F00D, "SCRATCH after the reset");

    $display("[tb] ring reset during an open access");
    sent.delete();
    sent_edge.delete();
    fork
      send_frame('{8'h00, 8'h01, 8'h05, 8'h55, 8'h00, 8'h00, 8'h00}, last_edge);
      begin
        @(posedge access_request);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge ring_clk);
    check("no reply and no valid while the ring is in reset", sent.size(), 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    access(1'b0, 8'h00, 32'd0, status, value, latency);
    check("frame starting in the fourth cycle after ring reset", status, 2'd0);
    check("ID after ring reset", value, 32'h5747_4501);
    read_register(8'h05, 32'h0000_0055, "write of the cut access was performed");

    $display("[tb] %0d checks", checks);
    if (errors == 0) begin
      $display("[tb] PASS");
    end else begin
      $display("[tb] FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("[tb] FAIL time-out");
    $finish;
  end

endmodule
