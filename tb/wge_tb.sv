// Weight-gradient engine testbench

module wge_tb;

  // figures of the interface document (Throughput, Clocks and resets, Register ring)
  localparam int DRAIN_CYCLES = 16;
  localparam int OFFSET_STALL_LIMIT = 24;
  localparam int BANK_CLEAR_CYCLES = 64;
  localparam int RING_FRAME_START_CYCLE = 4;

  // Latencies that the interface document does not give. They are allowances, to be replaced
  // by the document's figures once it states them.
  localparam int START_LATENCY = 16;
  localparam int READOUT_LATENCY = 24;
  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int RING_RESET_ENTRY_CYCLES = 3;
  localparam int RING_FORWARD_LATENCY_MAX = 3;
  localparam int REPLY_TIMEOUT_CYCLES = 64;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int READOUT_WORDS = 216;

  localparam int FILL_DEPTH = 4096;
  localparam int RB_DEPTH = 8192;
  localparam int GRAD_DEPTH = 24 * READOUT_WORDS;
  localparam int META_WORDS = 14;
  localparam logic [31:0] META_TAG = 32'h57474556;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
  localparam logic [7:0] ADDRESS_PERF_PAIRS = 8'h08;
  localparam logic [7:0] ADDRESS_PERF_RUNS = 8'h09;
  localparam logic [7:0] ADDRESS_PERF_BUSY = 8'h0A;
  localparam logic [7:0] ADDRESS_PERF_STALL_MAX = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h57474501;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic [7:0] fill_tuser = '0;
  logic rb_tvalid = 1'b0;
  logic rb_tready;
  logic [63:0] rb_tdata = '0;
  logic [3:0] rb_tuser = '0;
  logic rb_tlast = 1'b0;
  logic grad_tvalid;
  logic grad_tready = 1'b0;
  logic [255:0] grad_tdata;
  logic grad_tlast;
  logic [7:0] ring_rx_data = '0;
  logic ring_rx_valid = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_valid;
  logic [8:0] scan_out;

  wge dut (
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tuser(fill_tuser),
    .rb_tvalid(rb_tvalid),
    .rb_tready(rb_tready),
    .rb_tdata(rb_tdata),
    .rb_tuser(rb_tuser),
    .rb_tlast(rb_tlast),
    .grad_tvalid(grad_tvalid),
    .grad_tready(grad_tready),
    .grad_tdata(grad_tdata),
    .grad_tlast(grad_tlast),
    .ring_rx_data(ring_rx_data),
    .ring_rx_valid(ring_rx_valid),
    .ring_tx_data(ring_tx_data),
    .ring_tx_valid(ring_tx_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // error log
  int errors = 0;
  string first_error = "";

  task automatic error(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= 12) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic fail_now(input string message);
    error(message);
    finish_bench();
  endtask

  function automatic longint core_cycle();
    return longint'($realtime / core_period_ns + 0.5);
  endfunction

  // random numbers (xorshift, seeded from +seed)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // vector sets
  logic [271:0] fill_beats [FILL_DEPTH];
  logic [71:0] rb_beats [RB_DEPTH];
  logic [255:0] grad_words [GRAD_DEPTH];
  logic [31:0] meta [META_WORDS];
  string set_name = "";
  int fill_total = 0;
  int rb_total = 0;
  int grad_total = 0;
  logic [31:0] expected_error;
  int expected_pairs;
  int expected_runs;
  int first_tile_beats;
  int first_buffer_beats;
  int expected_readouts;
  int filler_at;
  int filler_beats;

  task automatic load_set(input string name);
    string base;
    base = {"tb/vectors/", name};
    for (int n = 0; n < META_WORDS; n++) begin
      meta[n] = '0;
    end
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] !== META_TAG) begin
      fail_now({"vector set ", name, ": meta file missing or not a vector meta file"});
    end
    fill_total = int'(meta[1]);
    rb_total = int'(meta[2]);
    grad_total = int'(meta[3]);
    expected_error = meta[4];
    expected_pairs = int'(meta[5]);
    expected_runs = int'(meta[6]);
    first_tile_beats = int'(meta[9]);
    first_buffer_beats = int'(meta[10]);
    expected_readouts = int'(meta[11]);
    filler_at = int'(meta[12]);
    filler_beats = int'(meta[13]);
    if (fill_total > FILL_DEPTH || rb_total > RB_DEPTH || grad_total > GRAD_DEPTH) begin
      fail_now({"vector set ", name, " is larger than the bench memories"});
    end

    // preset to all ones so that a short file shows in its last line
    for (int n = 0; n < fill_total; n++) fill_beats[n] = '1;
    for (int n = 0; n < rb_total; n++) rb_beats[n] = '1;
    for (int n = 0; n < grad_total; n++) grad_words[n] = '1;
    if (fill_total > 0) $readmemh({base, ".fill.hex"}, fill_beats, 0, fill_total - 1);
    if (rb_total > 0) $readmemh({base, ".rb.hex"}, rb_beats, 0, rb_total - 1);
    if (grad_total > 0) $readmemh({base, ".grad.hex"}, grad_words, 0, grad_total - 1);
    if ((fill_total > 0 && fill_beats[fill_total - 1][263:257] != 0)
        || (rb_total > 0 && rb_beats[rb_total - 1][71:69] != 0)
        || (grad_total > 0 && grad_words[grad_total - 1] == '1)) begin
      fail_now({"vector set ", name, ": a data file is missing or short"});
    end
    set_name = name;
    $display("set %s: %0d fill beats, %0d rulebook beats, %0d readouts, %0d pairs, %0d runs",
             name, fill_total, rb_total + filler_beats, expected_readouts, expected_pairs, expected_runs);
  endtask

  // source and sink settings
  bit sources_on = 1'b0;
  int fill_gap_percent = 0;
  int rb_gap_percent = 0;
  int grad_ready_percent = 100;
  bit grad_hold_low = 1'b0;

  // progress, for the sets and the throughput figures
  int fill_index = 0;
  int rb_index = 0;
  int grad_index = 0;
  longint last_progress_cycle = 0;
  longint first_tile_done_cycle = 0;
  longint first_buffer_done_cycle = 0;
  longint last_beat_cycle = 0;
  longint readout_start_cycle = 0;
  longint readout_span_total = 0;
  bit readout_open = 1'b0;

  // fill source
  always @(posedge core_clk) begin : fill_source
    bit taken;
    taken = fill_tvalid && fill_tready;
    if (!core_rst_n) begin
      fill_index = 0;
    end else if (taken) begin
      fill_index++;
      last_progress_cycle = core_cycle();
      if (fill_index == first_tile_beats) begin
        first_tile_done_cycle = core_cycle();
      end
    end

    // hold a pending beat, and stay valid through a reset
    if (sources_on && fill_index < fill_total
        && ((fill_tvalid && !taken) || !core_rst_n || !chance(fill_gap_percent))) begin
      fill_tvalid <= 1'b1;
      fill_tdata <= fill_beats[fill_index][255:0];
      fill_tlast <= fill_beats[fill_index][256];
      fill_tuser <= fill_beats[fill_index][271:264];
    end else begin
      fill_tvalid <= 1'b0;
    end
  end

  // rulebook source
  always @(posedge core_clk) begin : rulebook_source
    bit taken;
    taken = rb_tvalid && rb_tready;
    if (!core_rst_n) begin
      rb_index = 0;
    end else if (taken) begin
      rb_index++;
      last_progress_cycle = core_cycle();
      if (rb_index == first_buffer_beats) begin
        first_buffer_done_cycle = core_cycle();
      end
    end

    if (sources_on && rb_index < rb_total + filler_beats
        && ((rb_tvalid && !taken) || !core_rst_n || !chance(rb_gap_percent))) begin
      rb_tvalid <= 1'b1;
      {rb_tlast, rb_tuser, rb_tdata} <= rulebook_beat(rb_index);
    end else begin
      rb_tvalid <= 1'b0;
    end
  end

  // Beats of a set in order, with filler_beats beats of two unused markers in front of beat filler_at.
  function automatic logic [68:0] rulebook_beat(input int index);
    if (index < filler_at) begin
      return rb_beats[index][68:0];
    end
    if (index < filler_at + filler_beats) begin
      return '0;
    end
    return rb_beats[index - filler_beats][68:0];
  endfunction

  // gradient sink
  always @(posedge core_clk) begin : gradient_sink
    grad_tready <= !grad_hold_low && chance(grad_ready_percent);
  end

  // gradient checker
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic held_last;

  always @(posedge core_clk) begin : gradient_check
    if (core_rst_n) begin
      if (held_valid && !(grad_tvalid && grad_tdata == held_data && grad_tlast == held_last)) begin
        error("grad_tvalid, grad_tdata or grad_tlast changed before the beat was taken");
      end
      if (grad_tvalid && !readout_open) begin
        readout_open = 1'b1;
        readout_start_cycle = core_cycle();
      end
      if (grad_tvalid && grad_tready) begin
        check_beat();
        if (grad_tlast) begin
          readout_open = 1'b0;
          readout_span_total += core_cycle() - readout_start_cycle + 1;
        end
        grad_index++;
        last_progress_cycle = core_cycle();
        last_beat_cycle = core_cycle();
      end
    end else begin
      readout_open = 1'b0;
    end
    held_valid = core_rst_n && grad_tvalid && !grad_tready;
    held_data = grad_tdata;
    held_last = grad_tlast;
  end

  task automatic check_beat();
    int readout;
    int word;
    bit want_last;
    if (grad_index >= grad_total) begin
      error($sformatf("set %s: gradient beat %0d beyond the %0d expected", set_name, grad_index, grad_total));
      return;
    end
    readout = grad_index / READOUT_WORDS;
    word = grad_index % READOUT_WORDS;
    want_last = word == READOUT_WORDS - 1;
    if (grad_tdata !== grad_words[grad_index]) begin
      for (int r = 0; r < 8; r++) begin
        if (grad_tdata[32 * r +: 32] !== grad_words[grad_index][32 * r +: 32]) begin
          error($sformatf("set %s readout %0d offset %0d column %0d row %0d: got %08x, want %08x",
                          set_name, readout, word / 8, word % 8, r,
                          grad_tdata[32 * r +: 32], grad_words[grad_index][32 * r +: 32]));
        end
      end
    end
    if (grad_tlast !== want_last) begin
      error($sformatf("set %s readout %0d beat %0d: grad_tlast is %0b", set_name, readout, word, grad_tlast));
    end
  endtask

  // ports stay closed through reset and the bank clear
  int cycles_in_reset = 0;
  int cycles_after_reset = 0;

  always @(posedge core_clk) begin : reset_ports_check
    bit closed;
    if (!core_rst_n) begin
      cycles_in_reset++;
      cycles_after_reset = 0;
    end else begin
      cycles_in_reset = 0;
      cycles_after_reset++;
    end
    closed = (!core_rst_n && cycles_in_reset > RESET_ENTRY_CYCLES)
             || (core_rst_n && cycles_after_reset <= BANK_CLEAR_CYCLES);
    if (closed && (fill_tready || rb_tready || grad_tvalid)) begin
      error($sformatf("fill_tready %0b, rb_tready %0b, grad_tvalid %0b during core reset or bank clear",
                      fill_tready, rb_tready, grad_tvalid));
    end
  end

  // ring replies and forwarded frames
  logic [55:0] ring_frames [$];
  logic [55:0] tx_frame;
  int tx_count = 0;
  int ring_cycles_in_reset = 0;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_cycles_in_reset++;
      tx_count = 0;
      if (ring_cycles_in_reset > RING_RESET_ENTRY_CYCLES && ring_tx_valid) begin
        error("ring_tx_valid is high during ring reset");
      end
    end else begin
      ring_cycles_in_reset = 0;
      if (ring_tx_valid) begin
        tx_frame[8 * tx_count +: 8] = ring_tx_data;
        tx_count++;
        if (tx_count == 7) begin
          ring_frames.push_back(tx_frame);
          tx_count = 0;
        end
      end else if (tx_count != 0) begin
        error($sformatf("ring frame out of this node stops after %0d bytes", tx_count));
        tx_count = 0;
      end
    end
  end

  // ring host
  logic [8:0] ring_queue [$];

  always @(posedge ring_clk) begin : ring_driver
    if (ring_queue.size() != 0) begin
      {ring_rx_valid, ring_rx_data} <= ring_queue.pop_front();
    end else begin
      ring_rx_valid <= 1'b0;
      ring_rx_data <= '0;
    end
  end

  // Queue the first bytes of a frame and return once the last one is driven.
  task automatic ring_send(input logic [55:0] frame, input int bytes = 7);
    for (int n = 0; n < bytes; n++) begin
      ring_queue.push_back({1'b1, frame[8 * n +: 8]});
    end
    wait (ring_queue.size() == 0);
  endtask

  function automatic logic [55:0] request(input bit write, input logic [7:0] address,
                                          input logic [31:0] data, input logic [6:0] hops = 0);
    return {data, address, 7'd0, write, 1'b0, hops};
  endfunction

  task automatic wait_reply(output bit got, output logic [55:0] frame, input int limit = REPLY_TIMEOUT_CYCLES);
    got = 1'b0;
    for (int n = 0; n < limit && ring_frames.size() == 0; n++) begin
      @(posedge ring_clk);
    end
    if (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      got = 1'b1;
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value, input bit sent = 1'b0);
    logic [55:0] frame;
    logic [55:0] reply;
    bit got;
    frame = request(write, address, data);
    if (!sent) begin
      ring_frames.delete();
      ring_send(frame);
    end
    wait_reply(got, reply);
    status = 2'd3;
    value = '0;
    if (!got) begin
      error($sformatf("no reply to the access (write %0b) of register %02x", write, address));
      return;
    end
    status = reply[1:0];
    value = reply[55:24];
    if (!reply[7] || reply[15:8] !== frame[15:8] || reply[23:16] !== address) begin
      error($sformatf("reply %014x does not match request %014x", reply, frame));
    end
    if (write && status != STATUS_CORE_RESET && value !== data) begin
      error($sformatf("write reply to register %02x carries %08x, written %08x", address, value, data));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value,
                               input logic [1:0] want_status = STATUS_DONE);
    logic [1:0] status;
    ring_access(1'b0, address, '0, status, value);
    if (status !== want_status) begin
      error($sformatf("read of register %02x: status %0d, want %0d", address, status, want_status));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] want_status = STATUS_DONE);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status !== want_status) begin
      error($sformatf("write of register %02x: status %0d, want %0d", address, status, want_status));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want) begin
      error($sformatf("%s: register %02x reads %08x, want %08x", what, address, value, want));
    end
  endtask

  // set control
  task automatic start_set(input string name, input int fill_gap, input int rb_gap, input int ready);
    sources_on = 1'b0;
    @(posedge core_clk);
    load_set(name);
    fill_index = 0;
    rb_index = 0;
    grad_index = 0;
    readout_span_total = 0;
    fill_gap_percent = fill_gap;
    rb_gap_percent = rb_gap;
    grad_ready_percent = ready;
    last_progress_cycle = core_cycle();
    sources_on = 1'b1;
  endtask

  function automatic bit set_done();
    return fill_index >= fill_total && rb_index >= rb_total + filler_beats && grad_index >= grad_total;
  endfunction

  task automatic wait_set_done(input int idle_limit = 4000);
    while (!set_done()) begin
      @(posedge core_clk);
      if (core_cycle() - last_progress_cycle > longint'(idle_limit)) begin
        fail_now($sformatf("set %s stalls: fill %0d of %0d, rulebook %0d of %0d, gradient %0d of %0d",
                           set_name, fill_index, fill_total, rb_index, rb_total + filler_beats,
                           grad_index, grad_total));
      end
    end
    sources_on = 1'b0;
    $display("set %s done at cycle %0d", set_name, core_cycle());
  endtask

  task automatic check_set_registers(input bit counters = 1'b1);
    expect_register(ADDRESS_ERROR, expected_error, {"ERROR after set ", set_name});
    if (counters) begin
      expect_register(ADDRESS_PERF_PAIRS, expected_pairs, {"PERF_PAIRS after set ", set_name});
      expect_register(ADDRESS_PERF_RUNS, expected_runs, {"PERF_RUNS after set ", set_name});
    end
    expect_register(ADDRESS_STATUS, 32'd0, {"STATUS at rest after set ", set_name});
  endtask

  // resets
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(0.37);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (BANK_CLEAR_CYCLES + 16) @(posedge core_clk);
  endtask

  // Assert the core reset at a given phase, hold it for ring_cycles, and load the next set while it is low.
  // The release of the core reset in progress, known from its start, for a test that aims at it
  longint core_release_ps = 0;

  task automatic core_reset(input real phase_ns, input int ring_cycles, input string next_set);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    core_release_ps = ring_edge_after(now_ps()) + (ring_cycles - 1) * ring_period_ps()
                      + longint'((phase_ns + 0.9) * 1000.0);
    $display("core reset at %0.3f ns for %0d ring cycles", $realtime, ring_cycles);
    load_set(next_set);
    grad_index = 0;
    readout_span_total = 0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(phase_ns + 0.9);
    if (now_ps() != core_release_ps) begin
      error($sformatf("core reset released at %0.3f ns, not at %0.3f ns as foreseen", $realtime, core_release_ps / 1000.0));
    end
    core_rst_n = 1'b1;
    last_progress_cycle = core_cycle();
  endtask

  task automatic ring_reset(input real phase_ns, input int cycles);
    #(phase_ns);
    ring_rst_n = 1'b0;
    $display("ring reset at %0.3f ns for %0d ring cycles", $realtime, cycles);
    repeat (cycles) @(posedge ring_clk);
    #(phase_ns + 1.1);
    ring_rst_n = 1'b1;
    ring_frames.delete();
  endtask

  // Drive the first byte in the fourth ring cycle after the release, the earliest that a frame may start.
  // Counting the first edge after the release as the start of cycle 1, the node samples it at the fifth edge.
  task automatic wait_ring_frame_start();
    repeat (RING_FRAME_START_CYCLE - 1) @(posedge ring_clk);
  endtask

  task automatic expect_no_reply(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    if (ring_frames.size() != 0 || tx_count != 0) begin
      error({"unexpected ring frame ", what});
      ring_frames.delete();
    end
  endtask

  // tests
  task automatic test_stream(input string name, input int fill_gap, input int rb_gap, input int ready);
    start_set(name, fill_gap, rb_gap, ready);
    wait_set_done();
    check_set_registers();
  endtask

  task automatic test_workload();
    logic [31:0] busy;
    logic [31:0] pairs;
    logic [31:0] offsets;
    logic [31:0] stall_max;
    longint first_work;
    longint port_busy;
    longint slack;
    write_register(ADDRESS_CONTROL, 32'd1);
    start_set("workload", 10, 10, 85);
    wait_set_done();
    check_set_registers(1'b0);

    read_register(ADDRESS_PERF_BUSY, busy);
    read_register(ADDRESS_PERF_PAIRS, pairs);
    read_register(ADDRESS_PERF_RUNS, offsets);
    read_register(ADDRESS_PERF_STALL_MAX, stall_max);
    $display("FIGURE busy_cycles %0d", busy);
    $display("FIGURE pairs %0d", pairs);
    $display("FIGURE offsets %0d", offsets);
    $display("FIGURE offset_stall_max %0d", stall_max);

    // counts from the stimulus
    if (pairs != expected_pairs) error($sformatf("PERF_PAIRS %0d, stimulus has %0d", pairs, expected_pairs));
    if (offsets != expected_runs) error($sformatf("PERF_RUNS %0d, stimulus has %0d", offsets, expected_runs));
    if (stall_max < DRAIN_CYCLES || stall_max > OFFSET_STALL_LIMIT) begin
      error($sformatf("PERF_STALL_MAX %0d is outside %0d to %0d", stall_max, DRAIN_CYCLES, OFFSET_STALL_LIMIT));
    end
    if (busy < expected_pairs + expected_runs * DRAIN_CYCLES
        || busy > expected_pairs + expected_runs * OFFSET_STALL_LIMIT) begin
      error($sformatf("PERF_BUSY %0d is outside pairs + runs x %0d to pairs + runs x %0d (%0d to %0d)",
                      busy, DRAIN_CYCLES, OFFSET_STALL_LIMIT,
                      expected_pairs + expected_runs * DRAIN_CYCLES,
                      expected_pairs + expected_runs * OFFSET_STALL_LIMIT));
    end

    // busy cycles from port timing: first pair possible to last beat, less the readouts
    first_work = first_tile_done_cycle > first_buffer_done_cycle ? first_tile_done_cycle : first_buffer_done_cycle;
    port_busy = last_beat_cycle - first_work - readout_span_total;
    slack = longint'(START_LATENCY) + longint'(expected_readouts) * longint'(READOUT_LATENCY);
    $display("bench figures: busy from ports %0d (allowance %0d), stall per run %0.2f",
             port_busy, slack, real'(busy - expected_pairs) / real'(expected_runs));
    if (longint'(busy) > port_busy || port_busy - longint'(busy) > slack) begin
      error($sformatf("PERF_BUSY %0d disagrees with %0d busy cycles seen at the ports (allowance %0d)",
                      busy, port_busy, slack));
    end
  endtask

  // Repeat the workload until the counters pass 16 bits.
  task automatic test_counters(input int rounds);
    logic [31:0] value;
    write_register(ADDRESS_CONTROL, 32'd1);
    for (int round = 0; round < rounds; round++) begin
      $display("counters: workload round %0d of %0d", round + 1, rounds);
      start_set("workload", 5, 5, 90);
      wait_set_done();
    end
    expect_register(ADDRESS_PERF_PAIRS, rounds * expected_pairs, "PERF_PAIRS after repeated workloads");
    expect_register(ADDRESS_PERF_RUNS, rounds * expected_runs, "PERF_RUNS after repeated workloads");
    read_register(ADDRESS_PERF_BUSY, value);
    $display("counters: PERF_BUSY %0d after %0d pairs", value, rounds * expected_pairs);
    if (value < rounds * (expected_pairs + expected_runs * DRAIN_CYCLES)
        || value > rounds * (expected_pairs + expected_runs * OFFSET_STALL_LIMIT)) begin
      error($sformatf("PERF_BUSY %0d is outside the range that the repeated workload allows", value));
    end
    read_register(ADDRESS_PERF_STALL_MAX, value);
    if (value < DRAIN_CYCLES || value > OFFSET_STALL_LIMIT) begin
      error($sformatf("PERF_STALL_MAX %0d after repeated workloads", value));
    end
    expect_register(ADDRESS_ERROR, 32'd0, "ERROR after repeated workloads");

    // one stall of more than 65,536 busy cycles, over 72,000 unused entries
    $display("counters: a stall past 16 bits");
    write_register(ADDRESS_CONTROL, 32'd1);
    start_set("long_stall", 0, 0, 100);
    wait_set_done();
    check_set_registers();
    read_register(ADDRESS_PERF_STALL_MAX, value);
    $display("counters: PERF_STALL_MAX %0d over %0d unused entries", value, 2 * filler_beats);
    if (value < 32'd65536 || value > 32'(4 * filler_beats)) begin
      error($sformatf("PERF_STALL_MAX %0d after a stall over %0d unused entries", value, 2 * filler_beats));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [55:0] frame;
    logic [55:0] reply;
    bit got;
    logic [1:0] status;

    $display("registers: identity, scratch, read-only and unmapped addresses");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_SCRATCH, 32'd0, "SCRATCH after reset");
    write_register(ADDRESS_SCRATCH, 32'hDEAD_BEEF);
    expect_register(ADDRESS_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    write_register(ADDRESS_ID, 32'h0000_0000);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL");
    expect_register(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS at rest");
    expect_register(ADDRESS_ERROR, 32'd0, "ERROR after reset");
    for (int n = 0; n < 8; n++) begin
      logic [7:0] address;
      address = n == 0 ? 8'h06 : n == 1 ? 8'h07 : n == 2 ? 8'h0C : n == 3 ? 8'h0F
              : n == 4 ? 8'h10 : n == 5 ? 8'h45 : n == 6 ? 8'h85 : 8'hFF;
      read_register(address, value, STATUS_NO_REGISTER);
    end
    write_register(8'h85, 32'h1111_2222, STATUS_NO_REGISTER);
    write_register(8'h06, 32'h3333_4444, STATUS_NO_REGISTER);
    expect_register(ADDRESS_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after unmapped writes");

    $display("registers: ERROR bits and counters");
    start_set("errors", 20, 20, 70);
    wait_set_done();
    expect_register(ADDRESS_ERROR, 32'd3, "ERROR with both bits set");
    expect_register(ADDRESS_PERF_PAIRS, expected_pairs, "PERF_PAIRS");
    expect_register(ADDRESS_PERF_RUNS, expected_runs, "PERF_RUNS");
    read_register(ADDRESS_PERF_BUSY, value);
    if (value == 0) error("PERF_BUSY is 0 after traffic");
    write_register(ADDRESS_ERROR, 32'd0);
    expect_register(ADDRESS_ERROR, 32'd3, "ERROR after writing 0");
    write_register(ADDRESS_ERROR, 32'd1);
    expect_register(ADDRESS_ERROR, 32'd2, "ERROR after clearing bit 0");
    write_register(ADDRESS_ERROR, 32'hFFFF_FFFE);
    expect_register(ADDRESS_ERROR, 32'd0, "ERROR after clearing bit 1");
    write_register(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_PERF_PAIRS, expected_pairs, "PERF_PAIRS after CONTROL = 0");
    write_register(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after COUNTER_CLEAR");
    expect_register(ADDRESS_PERF_PAIRS, 32'd0, "PERF_PAIRS after COUNTER_CLEAR");
    expect_register(ADDRESS_PERF_RUNS, 32'd0, "PERF_RUNS after COUNTER_CLEAR");
    expect_register(ADDRESS_PERF_BUSY, 32'd0, "PERF_BUSY after COUNTER_CLEAR");
    expect_register(ADDRESS_PERF_STALL_MAX, 32'd0, "PERF_STALL_MAX after COUNTER_CLEAR");

    $display("registers: the same traffic again counts from zero");
    start_set("errors", 0, 0, 100);
    wait_set_done();
    check_set_registers();

    $display("registers: a second frame sent early is discarded");
    ring_frames.delete();
    ring_send(request(1'b0, ADDRESS_ID, 32'd0));
    ring_send(request(1'b1, ADDRESS_SCRATCH, 32'h0BAD_0BAD));
    ring_access(1'b0, ADDRESS_ID, '0, status, value, 1'b1);
    if (status != STATUS_DONE || value != ID_VALUE) error("first of two back-to-back frames");
    expect_no_reply(40, "after the discarded second frame");
    expect_register(ADDRESS_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after a discarded write");

    $display("registers: frames for other nodes are forwarded");
    for (int hops = 1; hops <= 3; hops += 2) begin
      frame = request(1'b1, ADDRESS_SCRATCH, 32'h600D_0000 + hops, 7'(hops));
      ring_frames.delete();
      ring_send(frame);
      repeat (RING_FORWARD_LATENCY_MAX + 1) @(posedge ring_clk);
      if (ring_frames.size() != 1) begin
        error($sformatf("request with hop count %0d: %0d frames forwarded, want 1", hops, ring_frames.size()));
      end else begin
        reply = ring_frames.pop_front();
        if (reply !== {frame[55:7], 7'(hops - 1)}) begin
          error($sformatf("forwarded request %014x, want %014x", reply, {frame[55:7], 7'(hops - 1)}));
        end
      end
    end
    frame = {32'hCAFE_F00D, ADDRESS_ID, 8'h00, 8'h80};
    ring_frames.delete();
    ring_send(frame);
    repeat (RING_FORWARD_LATENCY_MAX + 1) @(posedge ring_clk);
    if (ring_frames.size() != 1 || ring_frames[0] !== frame) begin
      error("a reply from another node is not forwarded unchanged");
    end
    ring_frames.delete();
    expect_register(ADDRESS_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after forwarded writes");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] status;

    // a fill beat pending while the first tile loads
    $display("core reset 1: during the tile fill");
    start_set("reset_traffic", 0, 0, 100);
    wait (fill_index >= 40);
    @(negedge core_clk);
    while (!(fill_tvalid && !fill_tready)) @(negedge core_clk);
    fork
      core_reset(0.31, 5, "after_reset");
      begin
        @(posedge core_rst_n);
        expect_register(ADDRESS_ID, ID_VALUE, "ID in the first ring cycle after core reset 1");
      end
    join
    wait_set_done();
    check_set_registers();

    // partial sums and NaN in the array, flushed sums in the banks
    $display("core reset 2: partial sums in the array");
    start_set("reset_traffic", 0, 0, 100);
    wait (grad_index >= READOUT_WORDS);
    repeat (650) @(posedge core_clk);
    read_register(ADDRESS_STATUS, value);
    if (value[2:1] != 2'b11) error($sformatf("STATUS %08x before core reset 2: no run open", value));
    fork
      core_reset(0.83, 4, "after_reset");
      begin
        @(posedge core_rst_n);
        expect_register(ADDRESS_SCRATCH, 32'd0, "SCRATCH in the first ring cycle after core reset 2");
      end
    join
    wait_set_done();
    check_set_registers();

    // a readout beat pending
    $display("core reset 3: during a readout with grad_tready low");
    start_set("reset_traffic", 0, 0, 100);
    wait (grad_index >= 100);
    grad_hold_low = 1'b1;
    repeat (3) @(posedge core_clk);
    if (!grad_tvalid) error("grad_tvalid is low in the middle of a readout");
    fork
      core_reset(0.52, 6, "after_reset");
      begin
        @(posedge core_rst_n);
        grad_hold_low = 1'b0;
        expect_register(ADDRESS_ERROR, 32'd0, "ERROR in the first ring cycle after core reset 3");
      end
    join
    wait_set_done();
    check_set_registers();

    // a register access and a write frame cut by the reset
    $display("core reset 4: during register accesses");
    write_register(ADDRESS_SCRATCH, 32'h5A5A_0001);
    start_set("reset_traffic", 5, 5, 90);
    repeat (300) @(posedge core_clk);
    ring_frames.delete();
    ring_send(request(1'b1, ADDRESS_SCRATCH, 32'h5A5A_0002), 5);
    core_rst_n = 1'b0;
    ring_send(request(1'b1, ADDRESS_SCRATCH, 32'h5A5A_0002) >> 40, 2);
    ring_access(1'b1, ADDRESS_SCRATCH, 32'h5A5A_0002, status, value, 1'b1);
    if (status != STATUS_CORE_RESET) error($sformatf("write cut by core reset: status %0d, want 1", status));
    ring_access(1'b0, ADDRESS_ID, '0, status, value);
    if (status != STATUS_CORE_RESET) error($sformatf("read during core reset: status %0d, want 1", status));
    load_set("after_reset");
    grad_index = 0;
    #(0.71);
    core_rst_n = 1'b1;
    last_progress_cycle = core_cycle();
    expect_register(ADDRESS_SCRATCH, 32'd0, "SCRATCH in the first ring cycle after core reset 4");
    wait_set_done();
    check_set_registers();
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [55:0] reply;
    bit got;

    start_set("scales", 5, 5, 80);
    write_register(ADDRESS_SCRATCH, 32'h1111_1111);

    $display("ring reset 1: idle ring, core streaming");
    ring_reset(0.4, 4);
    wait_ring_frame_start();
    expect_register(ADDRESS_SCRATCH, 32'h1111_1111, "SCRATCH in the first frame after ring reset 1");

    $display("ring reset 2: in the middle of a request frame");
    ring_send(request(1'b1, ADDRESS_SCRATCH, 32'h2222_2222), 3);
    ring_reset(2.9, 5);
    wait_ring_frame_start();
    expect_register(ADDRESS_SCRATCH, 32'h1111_1111, "SCRATCH after a cut request frame");

    $display("ring reset 3: with an access open");
    ring_frames.delete();
    ring_send(request(1'b1, ADDRESS_SCRATCH, 32'h3333_3333));
    ring_reset(0.2, 4);
    expect_no_reply(24, "for an access cut by ring reset");
    read_register(ADDRESS_SCRATCH, value);
    if (value != 32'h1111_1111 && value != 32'h3333_3333) begin
      error($sformatf("SCRATCH reads %08x after a cut write", value));
    end
    if (value == 32'h3333_3333) begin
      $display("ring reset 3: the cut write was performed");
    end else begin
      $display("ring reset 3: the cut write was not performed");
    end
    write_register(ADDRESS_SCRATCH, 32'h1111_1111);

    $display("ring reset 4: while the reply is sent");
    ring_frames.delete();
    ring_send(request(1'b0, ADDRESS_ID, 32'd0));
    for (int n = 0; n < REPLY_TIMEOUT_CYCLES && tx_count < 2; n++) @(posedge ring_clk);
    if (tx_count < 2) error("no reply started before ring reset 4");
    ring_reset(1.7, 4);
    expect_no_reply(8, "after a reply cut by ring reset");
    wait_ring_frame_start();
    expect_register(ADDRESS_ID, ID_VALUE, "ID in the first frame after ring reset 4");

    $display("ring reset 5: long reset, back to back with an access");
    ring_send(request(1'b0, ADDRESS_PERF_PAIRS, 32'd0));
    ring_reset(0.05, 9);
    wait_ring_frame_start();
    expect_register(ADDRESS_SCRATCH, 32'h1111_1111, "SCRATCH after ring reset 5");

    wait_set_done(8000);
    check_set_registers();
  endtask

  // register accesses cut by a reset

  // Aim points, read from the RTL. The node raises the request two ring edges after the edge that drives
  // the frame's last byte. The core takes it at the second core edge after the rise and acknowledges at the
  // third. A reset reaches the registers of its domain at the fourth edge of its clock after the port falls.
  // The ring samples the acknowledge at its first edge after the core raises it.
  localparam int REQUEST_RISE_EDGES = 2;
  localparam int REQUEST_TAKE_EDGES = 3;
  localparam int RESET_REACH_EDGES = 4;
  localparam int ACCESS_RESET_RING_CYCLES = 5;
  localparam int LATE_REPLAY_CYCLES = 40;

  // Aims that the ring's sample of the acknowledge places, in place of a core edge: the reset reaches the
  // core just after that sample, or the port falls just after it (see aim_core_edge).
  localparam int AIM_ACKNOWLEDGE_WITH_RESET = -1;
  localparam int AIM_ACKNOWLEDGE_BEFORE_RESET = -2;

  // A ring edge nearer than this to a core edge leaves the order of their samples to the simulator, so an
  // aim counted across it is undefined, and the bench stops there with the reason.
  localparam longint AIM_GUARD_PS = 10;

  real aim_shift_ns = 0.0;
  real last_core_edge_ns = 0.0;
  string access_case = "";

  always @(posedge core_clk) begin : core_edge_time
    last_core_edge_ns = $realtime;
  end

  // Clock edges in ps, where the generators above put them. Core edge n, counted as core_cycle() counts,
  // lies 2n - 1 half periods from zero; ring edge k lies k + 1/2 ring periods after the ring's phase.
  // The aims below count the ring's part of a latency in ring edges and the core's part in core edges, so
  // they hold at any core period.
  function automatic longint core_half_ps();
    return longint'(core_period_ns * 500.0);
  endfunction

  function automatic longint ring_period_ps();
    return longint'(RING_PERIOD_NS * 1000.0);
  endfunction

  // $realtime goes through a real variable: one simulator takes it as whole time units inside an expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_edge_ps(input longint n);
    return (2 * n - 1) * core_half_ps();
  endfunction

  // the number of the first core edge after t
  function automatic longint core_edge_after(input longint t_ps);
    return (t_ps + core_half_ps()) / (2 * core_half_ps()) + 1;
  endfunction

  // the time of the first ring edge after t; the ring's first rising edge is half a period after its phase
  function automatic longint ring_edge_after(input longint t_ps);
    longint phase;
    phase = longint'(RING_PHASE_NS * 1000.0) + ring_period_ps() / 2;
    if (t_ps < phase) return phase;
    return phase + ((t_ps - phase) / ring_period_ps() + 1) * ring_period_ps();
  endfunction

  // Stop where a ring edge that an aim counts from lies too near a core edge, or where the clock does not
  // run where the arithmetic puts it.
  task automatic aim_apart(input string what, input longint ring_ps);
    longint gap_after;
    longint gap_before;
    longint last;
    last = longint'(last_core_edge_ns * 1000.0);
    if (last != core_edge_ps(core_edge_after(now_ps()) - 1) && last != core_edge_ps(core_edge_after(now_ps()) - 2)) begin
      fail_now($sformatf("aim arithmetic: the last core edge was at %0.3f ns, not where a %0.3f ns clock puts it",
                         last_core_edge_ns, core_period_ns));
    end
    gap_after = core_edge_ps(core_edge_after(ring_ps)) - ring_ps;
    gap_before = ring_ps - core_edge_ps(core_edge_after(ring_ps) - 1);
    if (gap_after < AIM_GUARD_PS || gap_before < AIM_GUARD_PS) begin
      fail_now($sformatf("aim undefined at core_clk %0.3f ns: %s, the ring edge at %0.3f ns, lies %0d ps from a core edge, under the %0d ps that an aim needs",
                         core_period_ns, what, ring_ps / 1000.0, gap_after < gap_before ? gap_after : gap_before, AIM_GUARD_PS));
    end
  endtask

  // The core edge, counted from edge 1, the first after the request's rise, at which an aim resets the
  // core's registers. A fixed aim counts core edges alone: the request crosses the core's synchronizer at
  // edges 1 and 2, and the core takes it and raises the acknowledge at edge REQUEST_TAKE_EDGES. The ring
  // samples the acknowledge at its first edge after that (ring side). An aim past REQUEST_TAKE_EDGES must
  // reset the core before that sample, since it aims at the acknowledge pending.
  // AIM_ACKNOWLEDGE_WITH_RESET: the registers reset at the first core edge after the sample, so the
  // domain's reset, which rises one core edge earlier, is sampled by the ring with the acknowledge.
  // AIM_ACKNOWLEDGE_BEFORE_RESET: the port falls after the sample (RESET_REACH_EDGES - 0.5 core periods
  // before the edge), and the registers reset before the ring's next edge, which would see the acknowledge
  // through its second stage.
  task automatic aim_core_edge(input string label, input int aim, input longint rise_ps, output longint first_edge,
                              output int core_edge);
    longint acknowledge_ps;
    longint sample_ps;
    longint reach;
    aim_apart({label, ": the request's rise"}, rise_ps);
    first_edge = core_edge_after(rise_ps);
    acknowledge_ps = core_edge_ps(first_edge + REQUEST_TAKE_EDGES - 1);
    sample_ps = ring_edge_after(acknowledge_ps);
    aim_apart({label, ": the ring's sample of the acknowledge"}, sample_ps);
    case (aim)
      AIM_ACKNOWLEDGE_WITH_RESET: reach = core_edge_after(sample_ps);
      AIM_ACKNOWLEDGE_BEFORE_RESET: begin
        reach = core_edge_after(sample_ps + (2 * RESET_REACH_EDGES - 1) * core_half_ps());
        if (core_edge_ps(reach) >= sample_ps + ring_period_ps()) begin
          fail_now($sformatf("aim undefined at core_clk %0.3f ns: %s, the ring samples the acknowledge twice before a reset that falls after its first sample reaches the core",
                             core_period_ns, label));
        end
      end
      default: begin
        reach = first_edge + aim - 1;
        if (aim > REQUEST_TAKE_EDGES && core_edge_ps(reach) >= sample_ps) begin
          fail_now($sformatf("aim undefined at core_clk %0.3f ns: %s, the ring samples the acknowledge before core edge %0d",
                             core_period_ns, label, aim));
        end
      end
    endcase
    core_edge = int'(reach - first_edge + 1);
    $display("AIM %0s: request rises at %0.3f ns, core edge 1 at %0.3f ns, acknowledge at %0.3f ns, ring sample at %0.3f ns, reset reaches the core at edge %0d (%0.3f ns)",
             label, rise_ps / 1000.0, core_edge_ps(first_edge) / 1000.0, acknowledge_ps / 1000.0,
             sample_ps / 1000.0, core_edge, core_edge_ps(reach) / 1000.0);
  endtask

  task automatic check_cut_reply(input string label, input logic [55:0] frame, input logic [55:0] reply,
                                 input logic [1:0] want_status, input logic [31:0] want_value);
    logic [1:0] status;
    logic [31:0] value;
    status = reply[1:0];
    value = reply[55:24];
    $display("access %0s: reply status %0d, data %08x", label, status, value);
    if (reply[7:2] !== 6'b100000 || reply[15:8] !== frame[15:8] || reply[23:16] !== frame[23:16]) begin
      error($sformatf("%s: reply %014x does not match request %014x", label, reply, frame));
    end
    if (status !== want_status) begin
      error($sformatf("%s: reply status %0d, want %0d", label, status, want_status));
    end
    if (frame[8] && value !== frame[55:24]) begin
      error($sformatf("%s: write reply carries %08x, written %08x", label, value, frame[55:24]));
    end
    if (!frame[8] && value !== (status == STATUS_DONE ? want_value : 32'd0)) begin
      error($sformatf("%s: read reply carries %08x with status %0d", label, value, status));
    end
  endtask

  // Write SCRATCH after a cut access and read it back at once and after a pause, so that a late replay
  // of the cut write would show.
  task automatic check_no_replay(input string label, input logic [31:0] value);
    write_register(ADDRESS_SCRATCH, value);
    expect_register(ADDRESS_SCRATCH, value, {"SCRATCH written after ", label});
    repeat (LATE_REPLAY_CYCLES) @(posedge ring_clk);
    expect_register(ADDRESS_SCRATCH, value, {"SCRATCH a while after ", label});
    expect_no_reply(8, {"after ", label});
  endtask

  // Send an access to SCRATCH and pull core_rst_n so that the core's registers reset at the core edge that
  // aim gives (aim_core_edge), edge 1 being the first after the request rises. Aim 0 is at the reply, two
  // bytes in: the reset falls one and a half core periods after the ring edge that sends the second byte, and
  // reaches the core RESET_REACH_EDGES core edges later, while five ring cycles of the reply are left.
  // The reset is held until the reply is in, and the next access starts in the first ring cycle after it.
  task automatic access_core_cut(input string label, input int aim, input bit write,
                                 input logic [31:0] data, input logic [1:0] want_status,
                                 input logic [31:0] previous);
    logic [55:0] frame;
    logic [55:0] reply;
    bit got;
    int core_edge;
    longint first_edge;
    real fall_ns;

    write_register(ADDRESS_SCRATCH, previous);
    frame = request(write, ADDRESS_SCRATCH, data);
    ring_frames.delete();
    access_case = label;
    ring_send(frame);

    // The ring edge that drives the frame's last byte is now, and the request rises REQUEST_RISE_EDGES ring
    // edges later.
    core_edge = 0;
    if (aim != 0) begin
      aim_core_edge(label, aim, now_ps() + REQUEST_RISE_EDGES * ring_period_ps(), first_edge, core_edge);
    end
    $display("access core reset, %0s: %0s of SCRATCH, reset at core edge %0d", label,
             write ? "write" : "read", core_edge);

    // aim the fall, half a core period before the edge RESET_REACH_EDGES - 1 ahead of the reset's reach
    if (core_edge > 0) begin
      #((core_edge_ps(first_edge + core_edge - 1) - (2 * RESET_REACH_EDGES - 1) * core_half_ps() - now_ps()) / 1000.0
        + aim_shift_ns);
    end else begin
      wait (tx_count >= 2);
      @(posedge core_clk);
      #(core_period_ns / 2.0 + aim_shift_ns);
    end
    core_rst_n = 1'b0;
    fall_ns = $realtime;
    $display("access %0s: core_rst_n falls at %0.3f ns, streams at fill beat %0d, rulebook beat %0d, gradient beat %0d",
             label, fall_ns, fill_index, rb_index, grad_index);

    // restart the streams once the ports have closed
    repeat (RESET_ENTRY_CYCLES) @(posedge core_clk);
    load_set("reset_traffic");
    grad_index = 0;
    readout_span_total = 0;

    // hold the reset until the reply is in
    wait_reply(got, reply);
    if (!got) begin
      error({label, ": no reply to an access cut by a core reset"});
    end else begin
      check_cut_reply(label, frame, reply, want_status, previous);
    end
    while ($realtime - fall_ns < ACCESS_RESET_RING_CYCLES * RING_PERIOD_NS) @(posedge ring_clk);
    #(0.41);
    core_rst_n = 1'b1;
    last_progress_cycle = core_cycle();
    access_case = "";

    expect_register(ADDRESS_SCRATCH, 32'd0, {"SCRATCH in the first ring cycle after the core reset, ", label});
    check_no_replay(label, ~data);
  endtask

  // Send an access to SCRATCH and pull ring_rst_n so that the node's registers reset at ring edge
  // ring_edge after the one that samples the frame's last byte. The reset reaches the core's synchronizer
  // one edge earlier. Edge 0 aims at the reply, two bytes in.
  task automatic access_ring_cut(input string label, input int ring_edge, input bit write,
                                 input logic [31:0] data, input logic [31:0] previous);
    logic [55:0] frame;
    logic [31:0] value;

    $display("access ring reset, %0s: %0s of SCRATCH, node reset at ring edge %0d", label,
             write ? "write" : "read", ring_edge);
    write_register(ADDRESS_SCRATCH, previous);
    frame = request(write, ADDRESS_SCRATCH, data);
    ring_frames.delete();
    access_case = label;

    // aim the fall, which the node samples at the next edge
    if (ring_edge > 0) begin
      ring_send(frame, 6);
      ring_queue.push_back({1'b1, frame[55:48]});
      repeat (ring_edge - 2) @(posedge ring_clk);
      #(2.9 + aim_shift_ns);
    end else begin
      ring_send(frame);
      wait (tx_count >= 2);
      #(2.9 + aim_shift_ns);
    end
    ring_rst_n = 1'b0;
    $display("access %0s: ring_rst_n falls at %0.3f ns, streams at fill beat %0d, rulebook beat %0d, gradient beat %0d",
             label, $realtime, fill_index, rb_index, grad_index);
    repeat (ACCESS_RESET_RING_CYCLES) @(posedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b1;
    access_case = "";

    // the cut access is never answered, and the next frame starts as early as allowed
    wait_ring_frame_start();
    if (ring_frames.size() != 0 || tx_count != 0) begin
      error({label, ": a reply of an access cut by a ring reset was sent"});
      ring_frames.delete();
    end
    expect_register(ADDRESS_ID, ID_VALUE, {"ID in the first frame after the ring reset, ", label});
    read_register(ADDRESS_SCRATCH, value);
    if (value !== previous && !(write && value === data)) begin
      error($sformatf("%s: SCRATCH reads %08x after the cut access, want %08x%s", label, value, previous,
                      write ? $sformatf(" or %08x", data) : ""));
    end
    if (write) begin
      if (value === data) $display("access %0s: the cut write was performed", label);
      else $display("access %0s: the cut write was not performed", label);
    end
    check_no_replay(label, ~data);
  endtask

  task automatic test_access_core_reset();
    start_set("reset_traffic", 0, 0, 100);
    access_core_cut("request raised", 1, 1'b1, 32'hC0DE_0001, STATUS_CORE_RESET, 32'h5C00_0001);
    access_core_cut("request in the core synchronizer", 2, 1'b1, 32'hC0DE_0002, STATUS_CORE_RESET,
                    32'h5C00_0002);
    access_core_cut("request taken", 3, 1'b0, 32'd0, STATUS_CORE_RESET, 32'h5C00_0003);
    access_core_cut("acknowledge pending", 5, 1'b1, 32'hC0DE_0005, STATUS_CORE_RESET, 32'h5C00_0005);
    access_core_cut("acknowledge sampled with the reset", AIM_ACKNOWLEDGE_WITH_RESET, 1'b0, 32'd0, STATUS_DONE,
                    32'h5C00_0009);
    access_core_cut("acknowledge sampled before the reset", AIM_ACKNOWLEDGE_BEFORE_RESET, 1'b1, 32'hC0DE_000C,
                    STATUS_DONE, 32'h5C00_000C);
    access_core_cut("reply being sent", 0, 1'b0, 32'd0, STATUS_DONE, 32'h5C00_0000);
    wait_set_done();
    check_set_registers();
  endtask

  task automatic test_access_ring_reset();
    start_set("scales", 5, 5, 80);
    access_ring_cut("request raised", 2, 1'b1, 32'hD1CE_0002, 32'h5D00_0002);
    access_ring_cut("acknowledge pending", 3, 1'b0, 32'd0, 32'h5D00_0003);
    access_ring_cut("acknowledge seen", 4, 1'b1, 32'hD1CE_0004, 32'h5D00_0004);
    access_ring_cut("reply being sent", 0, 1'b0, 32'd0, 32'h5D00_0000);
    wait_set_done(8000);
    check_set_registers();
  endtask

  // test selection
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("aim_shift_ns=%f", aim_shift_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, core_period_ns,
             RING_PERIOD_NS);
    power_up();
    case (test_name)
      "workload": test_workload();
      "directed": test_stream("directed", 20, 20, 70);
      "scales": test_stream("scales", 0, 10, 35);
      "mixed": test_stream("mixed", 30, 30, 60);
      "registers": test_registers();
      "counters": test_counters(10);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "access_core_reset": test_access_core_reset();
      "access_ring_reset": test_access_ring_reset();
      default: fail_now({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail_now($sformatf("watchdog: test %s still running after 400 us", test_name));
  end

endmodule
