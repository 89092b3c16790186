// Port latency testbench

`timescale 1ps/1ps

module tb_latency;

  localparam int CORE_PERIOD_PS = 1250;
  localparam int RING_PERIOD_PS = 10000;
  localparam int RING_PHASE_PS = 3300;
  localparam int TILE_BEATS = 128;
  localparam int READOUT_BEATS = 216;
  localparam int TIMEOUT_CYCLES = 8000;
  localparam int RING_REPLY_CYCLES = 64;
  localparam logic [7:0] ADDRESS_PERF_BUSY = 8'h0A;

  localparam logic [2:0] CODE_UNUSED = 3'd0;
  localparam logic [2:0] CODE_OFFSET_START = 3'd1;
  localparam logic [2:0] CODE_CONTINUE = 3'd2;
  localparam logic [2:0] CODE_END_OF_TILE = 3'd3;
  localparam logic [2:0] CODE_READOUT = 3'd4;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_PS);
    forever #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;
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
  logic grad_tready = 1'b1;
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

  // port events
  // Every value here is sampled just before a rising edge, so an output that a flip-flop raises at edge n
  // is first seen at edge n + 1, and its rise is recorded as edge n.
  longint edge_count = 0;
  longint tile_last_edges[$];
  longint list_last_edges[$];
  longint readout_last_edges[$];
  longint grad_rise_edges[$];
  longint pair_edges[$];
  logic grad_valid_seen = 1'b0;
  int grad_beats = 0;
  bit trace = 1'b0;

  always @(posedge core_clk) begin : monitor
    edge_count++;
    if (fill_tvalid && fill_tready && fill_tlast) begin
      tile_last_edges.push_back(edge_count);
    end
    if (rb_tvalid && rb_tready && rb_tlast) begin
      list_last_edges.push_back(edge_count);
    end
    if (grad_tvalid && !grad_valid_seen) begin
      grad_rise_edges.push_back(edge_count - 1);
    end
    grad_valid_seen = grad_tvalid;
    if (grad_tvalid && grad_tready) begin
      grad_beats++;
      if (grad_tlast) begin
        readout_last_edges.push_back(edge_count);
      end
    end
    if (dut.pair_enter === 1'b1) begin
      pair_edges.push_back(edge_count - 1);
    end
  end

  // rulebook entries, {valid bits, payload}
  typedef logic [33:0] entry_t;
  entry_t entries[$];

  function automatic entry_t marker(input logic [2:0] code, input logic [4:0] offset);
    return {2'b00, 19'd0, offset, 5'd0, code};
  endfunction

  function automatic entry_t one_pair(input int point);
    return {2'b01, 16'd0, 8'(point + 128), 8'(point)};
  endfunction

  function automatic entry_t two_pairs(input int point);
    return {2'b11, 8'(point + 129), 8'(point + 1), 8'(point + 128), 8'(point)};
  endfunction

  // add pairs to the list, one or two in each entry
  task automatic add_pairs(input int pairs, input int per_entry);
    for (int pair = 0; pair < pairs; pair += per_entry) begin
      entries.push_back(per_entry == 2 ? two_pairs(pair) : one_pair(pair));
    end
  endtask

  // wait for a transfer, at most TIMEOUT_CYCLES
  bit port_stuck = 1'b0;

  task automatic wait_ready(input bit rulebook);
    int waited = 0;
    logic ready;
    do begin
      @(posedge core_clk);
      waited++;
      ready = rulebook ? rb_tready : fill_tready;
    end while (!ready && waited < TIMEOUT_CYCLES);
    if (!ready) begin
      port_stuck = 1'b1;
    end
  endtask

  // send the list as one buffer closed by rb_tlast
  // An odd count is padded with an unused marker, because a beat carries two entries.
  int buffers_sent = 0;

  task automatic send_buffer();
    if (entries.size() % 2 == 1) begin
      entries.push_back(marker(CODE_UNUSED, 5'd0));
    end
    for (int index = 0; index < entries.size() && !port_stuck; index += 2) begin
      rb_tdata <= {entries[index + 1][31:0], entries[index][31:0]};
      rb_tuser <= {entries[index + 1][33:32], entries[index][33:32]};
      rb_tlast <= (index + 2 == entries.size());
      rb_tvalid <= 1'b1;
      wait_ready(1'b1);
    end
    rb_tvalid <= 1'b0;
    rb_tlast <= 1'b0;
    entries.delete();
    buffers_sent++;
  endtask

  // fill one tile of scale 1
  task automatic fill_tile();
    for (int beat = 0; beat < TILE_BEATS && !port_stuck; beat++) begin
      fill_tdata <= {{8{8'h3c}}, {8{8'h38}}, {8{8'h3c}}, {8{8'h38}}};
      fill_tuser <= 8'd1;
      fill_tlast <= (beat == TILE_BEATS - 1);
      fill_tvalid <= 1'b1;
      wait_ready(1'b0);
    end
    fill_tvalid <= 1'b0;
    fill_tlast <= 1'b0;
  endtask

  // reset the block and wait for the bank clear
  task automatic reset_block();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #370;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    do @(posedge core_clk); while (!(fill_tready && rb_tready));
    tile_last_edges.delete();
    list_last_edges.delete();
    readout_last_edges.delete();
    grad_rise_edges.delete();
    pair_edges.delete();
    grad_beats = 0;
    port_stuck = 1'b0;
    buffers_sent = 0;
  endtask

  // read a register over the ring
  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit replied);
    logic [55:0] request;
    logic [55:0] reply;
    int bytes = 0;
    int waited = 0;

    // send a read of hop count 0
    request = {32'd0, address, 8'd0, 8'd0};
    for (int index = 0; index < 7; index++) begin
      @(posedge ring_clk);
      ring_rx_valid <= 1'b1;
      ring_rx_data <= request[8 * index +: 8];
    end
    @(posedge ring_clk);
    ring_rx_valid <= 1'b0;
    ring_rx_data <= '0;

    // collect the reply's seven bytes
    reply = '0;
    while (bytes < 7 && waited < RING_REPLY_CYCLES) begin
      @(posedge ring_clk);
      waited++;
      if (ring_tx_valid) begin
        reply[8 * bytes +: 8] = ring_tx_data;
        bytes++;
      end
    end
    value = reply[55:24];
    replied = (bytes == 7) && reply[7] && (reply[1:0] == 2'd0) && (reply[23:16] == address);
  endtask

  // wait for a number of readouts to end; 0 if they did not in time
  task automatic wait_readouts(input int count, output bit done);
    longint start = edge_count;
    while (readout_last_edges.size() < count && edge_count - start < longint'(TIMEOUT_CYCLES)) begin
      @(posedge core_clk);
    end
    done = (readout_last_edges.size() >= count) && (grad_beats == count * READOUT_BEATS);
  endtask

  // first grad_tvalid rise after an edge, or -1
  function automatic longint rise_after(input longint reference);
    foreach (grad_rise_edges[index]) begin
      if (grad_rise_edges[index] > reference) begin
        return grad_rise_edges[index];
      end
    end
    return -1;
  endfunction

  // first pair entering the array after an edge, or -1
  function automatic longint pair_after(input longint reference);
    foreach (pair_edges[index]) begin
      if (pair_edges[index] > reference) begin
        return pair_edges[index];
      end
    end
    return -1;
  endfunction

  // wait until a number of pairs have entered the array, at most TIMEOUT_CYCLES
  task automatic wait_pairs(input int count, output bit done);
    longint start = edge_count;
    while (pair_edges.size() < count && edge_count - start < longint'(TIMEOUT_CYCLES)) begin
      @(posedge core_clk);
    end
    done = (pair_edges.size() >= count);
  endtask

  function automatic void print_trace(input string name, input longint reference);
    string line = "";
    foreach (pair_edges[index]) begin
      line = {line, $sformatf(" %0d", pair_edges[index] - reference)};
    end
    $display("trace %s: pairs enter the array at%s, grad_tvalid rises at %0d", name, line,
             rise_after(reference) - reference);
  endfunction

  // print the trace as stretches of consecutive cycles
  function automatic void print_stretches(input string name, input longint reference);
    string line = "";
    foreach (pair_edges[index]) begin
      if (index == 0 || pair_edges[index] != pair_edges[index - 1] + 1) begin
        line = {line, $sformatf(" %0d", pair_edges[index] - reference)};
      end
      if (index == pair_edges.size() - 1 || pair_edges[index + 1] != pair_edges[index] + 1) begin
        line = {line, $sformatf("-%0d", pair_edges[index] - reference)};
      end
    end
    $display("trace %s: pairs enter the array at%s, grad_tvalid rises at %0d", name, line,
             rise_after(reference) - reference);
  endfunction

  // case bookkeeping
  int cases = 0;
  int failures = 0;

  task automatic report_check(input string name, input string figures, input bit passed);
    cases++;
    if (!passed) begin
      failures++;
    end
    $display("case %s: %s, %s", name, figures, passed ? "PASS" : "FAIL");
  endtask

  task automatic report(input string name, input longint cycles, input int expected, input bit measured);
    cases++;
    if (!measured) begin
      failures++;
      $display("case %s: no measurement, readout missing or incomplete within %0d cycles, FAIL", name, TIMEOUT_CYCLES);
    end else if (cycles != longint'(expected)) begin
      failures++;
      $display("case %s: %0d cycles, expected %0d, FAIL", name, cycles, expected);
    end else begin
      $display("case %s: %0d cycles, expected %0d, PASS", name, cycles, expected);
    end
  endtask

  // one run from a tile's last beat to the first grad_tvalid
  // The list goes in ahead of the tile, so the gather waits for the tile.
  task automatic tile_to_readout(input string name, input int expected);
    bit done;
    longint reference;
    longint cycles;
    send_buffer();
    fill_tile();
    wait_readouts(1, done);
    reference = (tile_last_edges.size() == 1) ? tile_last_edges[0] : -1;
    cycles = rise_after(reference) - reference;
    if (trace) begin
      print_trace(name, reference);
    end
    report(name, cycles, expected, done && reference >= 0);
  endtask

  // case A: one offset-start run ahead of the tile
  task automatic case_a(input int per_entry, input int expected);
    $display("case A, %s an entry: reset, pair list, then tile", per_entry == 2 ? "two pairs" : "one pair");
    reset_block();
    entries.push_back(marker(CODE_OFFSET_START, 5'd4));
    add_pairs(8, per_entry);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    entries.push_back(marker(CODE_END_OF_TILE, 5'd0));
    tile_to_readout($sformatf("A %s", per_entry == 2 ? "two-pair" : "one-pair"), expected);
  endtask

  // case B: a run split across two buffers by a continue, ahead of the tile
  task automatic case_b(input int per_entry, input int expected);
    $display("case B, %s an entry after the continue: reset, two pair lists, then tile",
             per_entry == 2 ? "two pairs" : "one pair");
    reset_block();
    entries.push_back(marker(CODE_OFFSET_START, 5'd4));
    add_pairs(16, 2);
    send_buffer();
    entries.push_back(marker(CODE_CONTINUE, 5'd4));
    add_pairs(8, per_entry);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    entries.push_back(marker(CODE_END_OF_TILE, 5'd0));
    tile_to_readout($sformatf("B %s", per_entry == 2 ? "two-pair" : "one-pair"), expected);
  endtask

  // case C: readout end to the next readout, against a tile's last beat to a readout
  task automatic case_c();
    bit done;
    longint reference;
    longint from_readout;
    longint from_tile;
    bit measured;

    $display("case C: reset, tile, then a pair list of two runs, each closed by a readout");
    reset_block();
    fill_tile();
    entries.push_back(marker(CODE_OFFSET_START, 5'd4));
    add_pairs(6, 1);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    entries.push_back(marker(CODE_OFFSET_START, 5'd5));
    add_pairs(6, 1);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    send_buffer();
    wait_readouts(2, done);
    reference = (readout_last_edges.size() >= 1) ? readout_last_edges[0] : -1;
    from_readout = rise_after(reference) - reference;
    measured = done && reference >= 0;
    if (trace) begin
      print_trace("C from the readout", reference);
    end

    $display("case C: reset, a pair list of the second run, then tile");
    reset_block();
    entries.push_back(marker(CODE_OFFSET_START, 5'd5));
    add_pairs(6, 1);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    send_buffer();
    fill_tile();
    wait_readouts(1, done);
    reference = (tile_last_edges.size() == 1) ? tile_last_edges[0] : -1;
    from_tile = rise_after(reference) - reference;
    measured &= done && reference >= 0;
    if (trace) begin
      print_trace("C from the tile", reference);
    end

    if (measured) begin
      $display("case C: %0d cycles from the readout's last beat, %0d from the tile's last beat", from_readout, from_tile);
    end
    report("C difference", from_tile - from_readout, 1, measured);
  endtask

  // cases D, E and F: one run of offset 4 over many buffers, each after the first going on with a continue
  // Only two buffers fit in the block, so the list goes in beside the tile, which follows the first two.
  task automatic case_split(input string name, input int first_pairs, input int first_per_entry,
                            input int full_buffers, input int expected);
    int pairs = first_pairs + 255 * full_buffers + 8;
    bit done;
    bit replied;
    longint reference;
    longint cycles;
    longint span;
    logic [31:0] busy;

    $display("case %s: reset, %0d pair lists of one run, the tile after the first two", name, full_buffers + 2);
    reset_block();
    fork
      begin
        entries.push_back(marker(CODE_OFFSET_START, 5'd4));
        add_pairs(first_pairs, first_per_entry);
        send_buffer();
        repeat (full_buffers) begin
          entries.push_back(marker(CODE_CONTINUE, 5'd4));
          add_pairs(255, 1);
          send_buffer();
        end
        entries.push_back(marker(CODE_CONTINUE, 5'd4));
        add_pairs(8, 1);
        entries.push_back(marker(CODE_READOUT, 5'd0));
        entries.push_back(marker(CODE_END_OF_TILE, 5'd0));
        send_buffer();
      end
      begin
        wait (buffers_sent >= 2);
        fill_tile();
      end
    join
    wait_readouts(1, done);

    // count from the tile's last beat
    reference = (tile_last_edges.size() == 1) ? tile_last_edges[0] : -1;
    cycles = rise_after(reference) - reference;
    if (trace) begin
      print_stretches(name, reference);
    end
    report(name, cycles, expected, done && reference >= 0 && !port_stuck);

    // check one pair a cycle
    span = (pair_edges.size() > 0) ? pair_edges[$] - pair_edges[0] + 1 : 0;
    report_check({name, " pairs"}, $sformatf("%0d pairs in %0d cycles, expected %0d in %0d", pair_edges.size(), span,
                 pairs, pairs), pair_edges.size() == pairs && span == pairs);

    // check PERF_BUSY of the one run
    read_register(ADDRESS_PERF_BUSY, busy, replied);
    if (!replied) begin
      report_check({name, " busy"}, "no reply from the register ring", 1'b0);
    end else begin
      report_check({name, " busy"}, $sformatf("PERF_BUSY %0d, expected %0d to %0d", busy, pairs + 16, pairs + 24),
                   busy >= pairs + 16 && busy <= pairs + 24);
    end
  endtask

  // case G: a buffer's last beat to its first pair, for a buffer that opens its run and for one whose first beat
  // is skipped
  // The tile is loaded first and the gather waits for each buffer, so only the buffer's own path is counted.
  task automatic case_g(input int expected_start, input int expected_continue);
    bit first_done;
    bit done;
    bit measured;
    longint start_reference;
    longint continue_reference;

    $display("case G: reset, tile, pair list of an offset start, then a pair list that continues the run");
    reset_block();
    fill_tile();

    // open the run with the first buffer
    entries.push_back(marker(CODE_OFFSET_START, 5'd4));
    add_pairs(8, 1);
    send_buffer();
    wait_pairs(8, first_done);
    repeat (50) @(posedge core_clk);

    // continue it in the second, the continue and the first pair in its first beat, which the reader skips
    entries.push_back(marker(CODE_CONTINUE, 5'd4));
    add_pairs(8, 1);
    entries.push_back(marker(CODE_READOUT, 5'd0));
    entries.push_back(marker(CODE_END_OF_TILE, 5'd0));
    send_buffer();
    wait_readouts(1, done);

    // count from each buffer's last beat
    measured = first_done && done && !port_stuck && list_last_edges.size() == 2 && pair_edges.size() == 16;
    start_reference = (list_last_edges.size() >= 1) ? list_last_edges[0] : -1;
    continue_reference = (list_last_edges.size() >= 2) ? list_last_edges[1] : -1;
    if (!measured) begin
      $display("case G: %0d buffers closed, %0d pairs entered, expected 2 and 16", list_last_edges.size(),
               pair_edges.size());
    end
    if (trace) begin
      print_trace("G start", start_reference);
      print_trace("G continue", continue_reference);
    end
    report("G start", pair_after(start_reference) - start_reference, expected_start, measured);
    report("G continue", pair_after(continue_reference) - continue_reference, expected_continue, measured);
  endtask

  // run the cases named by plusargs
  // A case runs when its expected figure is given. Case C needs none, since it checks a difference.
  // Case G needs two, and fails when only one is given.
  initial begin
    int expected;
    int expected_continue;
    bit start_given;
    bit continue_given;
    trace = $test$plusargs("trace");
    if ($value$plusargs("a_one=%d", expected)) case_a(1, expected);
    if ($value$plusargs("a_two=%d", expected)) case_a(2, expected);
    if ($value$plusargs("b_one=%d", expected)) case_b(1, expected);
    if ($value$plusargs("b_two=%d", expected)) case_b(2, expected);
    if ($test$plusargs("case_c")) case_c();
    if ($value$plusargs("d=%d", expected)) case_split("D", 17, 1, 1, expected);
    if ($value$plusargs("e=%d", expected)) case_split("E", 18, 2, 2, expected);
    if ($value$plusargs("f=%d", expected)) case_split("F", 17, 1, 10, expected);
    start_given = $value$plusargs("g_start=%d", expected);
    continue_given = $value$plusargs("g_continue=%d", expected_continue);
    if (start_given && continue_given) begin
      case_g(expected, expected_continue);
    end else if (start_given || continue_given) begin
      cases++;
      failures++;
      $display("case G: both g_start and g_continue are needed, FAIL");
    end
    if (cases == 0) begin
      $display("LATENCY FAIL: no case given");
    end else if (failures == 0) begin
      $display("LATENCY PASS: %0d cases", cases);
    end else begin
      $display("LATENCY FAIL: %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
