// Rulebook, fill and gather testbench

`timescale 1ps/1ps

module ctrl_tb_stream;

  localparam int COLUMNS = 8;
  localparam int DRAIN_CYCLES = 2 * COLUMNS;
  localparam int TILES = 7;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic reset_early;
  logic clearing = 1'b1;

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

  logic [1:0] list_enable;
  logic [1:0] list_write;
  logic [1:0][7:0] list_address;
  logic [33:0] list_write_data;
  logic [33:0] list_read_data_0;
  logic [33:0] list_read_data_1;
  logic entry_read;
  logic entry_available;
  logic entry_valid;
  logic [33:0] entry_data;
  logic list_waiting;

  logic [1:0] tile_enable;
  logic [1:0] tile_write;
  logic [1:0][7:0] feature_address;
  logic [1:0][7:0] gradient_address;
  logic [63:0] feature_write_data;
  logic [63:0] gradient_write_data;
  logic [63:0] feature_read_data_0;
  logic [63:0] feature_read_data_1;
  logic [63:0] gradient_read_data_0;
  logic [63:0] gradient_read_data_1;
  logic [1:0] tile_loaded;
  logic [1:0][7:0] tile_scale;
  logic tile_read;
  logic tile_read_buffer;
  logic [7:0] tile_input_point;
  logic [7:0] tile_output_point;
  logic tile_release;
  logic tile_release_buffer;

  logic in_valid;
  logic [63:0] in_feature;
  logic [8*COLUMNS-1:0] in_gradient;
  logic in_close;
  logic [4:0] in_offset;
  logic [7:0] in_scale;
  logic drain_start = 1'b0;
  logic draining;
  logic flush_idle;
  logic readout_start;
  logic readout_done = 1'b0;
  logic pair_enter;
  logic starved;
  logic pair_outside_run;
  logic reserved_code;
  logic tile_held;
  logic run_open;
  logic close_pending;
  logic readout_active;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always #625 clk = ~clk;

  wge_rulebook u_rulebook (.*);
  wge_fill u_fill (.*);
  wge_gather #(.COLUMNS(COLUMNS)) u_gather (.*);

  wge_pairlist_ram u_pairlist_0 (.clk(clk), .enable(list_enable[0]), .write(list_write[0]), .address(list_address[0]),
                                 .write_data(list_write_data), .read_data(list_read_data_0));
  wge_pairlist_ram u_pairlist_1 (.clk(clk), .enable(list_enable[1]), .write(list_write[1]), .address(list_address[1]),
                                 .write_data(list_write_data), .read_data(list_read_data_1));
  wge_tile_ram u_feature_0 (.clk(clk), .enable(tile_enable[0]), .write(tile_write[0]), .address(feature_address[0]),
                            .write_data(feature_write_data), .read_data(feature_read_data_0));
  wge_tile_ram u_feature_1 (.clk(clk), .enable(tile_enable[1]), .write(tile_write[1]), .address(feature_address[1]),
                            .write_data(feature_write_data), .read_data(feature_read_data_1));
  wge_tile_ram u_gradient_0 (.clk(clk), .enable(tile_enable[0]), .write(tile_write[0]), .address(gradient_address[0]),
                             .write_data(gradient_write_data), .read_data(gradient_read_data_0));
  wge_tile_ram u_gradient_1 (.clk(clk), .enable(tile_enable[1]), .write(tile_write[1]), .address(gradient_address[1]),
                             .write_data(gradient_write_data), .read_data(gradient_read_data_1));

  assign reset_early = reset;

  // array and flush stand-in: drain starts two cycles after the close, as in the array
  logic [DRAIN_CYCLES+1:0] close_history = '0;
  int idle_hold = 0;
  always @(posedge clk) begin
    close_history <= {close_history[DRAIN_CYCLES:0], in_close};
    drain_start <= close_history[0];
    if (|{close_history[DRAIN_CYCLES:0], in_close}) begin
      idle_hold <= 8;
    end else if (idle_hold > 0) begin
      idle_hold <= idle_hold - 1;
    end
  end
  assign draining = |close_history[DRAIN_CYCLES:0];
  assign flush_idle = (idle_hold == 0) & ~draining;

  // readout stand-in
  int readout_wait = -1;
  int readouts_seen = 0;
  always @(posedge clk) begin
    readout_done <= 1'b0;
    if (readout_start) begin
      readout_wait <= 3 + ($urandom % 20);
      readouts_seen <= readouts_seen + 1;
    end else if (readout_wait > 0) begin
      readout_wait <= readout_wait - 1;
    end else if (readout_wait == 0) begin
      readout_done <= 1'b1;
      readout_wait <= -1;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("[tb] MISMATCH %s at cycle %0d: got %h, expected %h", what, cycle, got, want);
      end
    end
  endtask

  // tiles and the expected stream
  logic [63:0] tile_feature[TILES][256];
  logic [63:0] tile_gradient[TILES][256];
  logic [7:0] scale_of[TILES];
  int beats_of[TILES];

  typedef struct {
    bit close;
    bit readout;
    logic [63:0] feature;
    logic [63:0] gradient;
    logic [4:0] offset;
    logic [7:0] scale;
  } item_t;

  item_t expected[$];
  logic [33:0] entries[$];
  int expected_outside = 0;
  int expected_reserved = 0;
  int pair_count = 0;

  function automatic logic [33:0] marker(int code, int offset);
    return {2'b00, 19'(($urandom % 2) << 5), 5'(offset), 5'($urandom % 32), 3'(code)};
  endfunction

  function automatic logic [33:0] pair_entry(int tile, logic [1:0] valid);
    logic [31:0] payload;
    payload = $urandom;
    for (int p = 0; p < 2; p++) begin
      payload[16*p +: 8] = 8'($urandom % (2 * beats_of[tile]));
      payload[16*p+8 +: 8] = 8'($urandom % (2 * beats_of[tile]));
    end
    return {valid, payload};
  endfunction

  // reference of the gather rules
  task automatic model(input logic [33:0] entry, inout int tile, inout bit open, inout logic [4:0] offset);
    item_t item;
    item = '{close: 1'b0, readout: 1'b0, feature: 'x, gradient: 'x, offset: 'x, scale: 'x};
    if (entry[33:32] != 2'b00) begin
      if (!open) begin
        expected_outside++;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (entry[32+p]) begin
            item.feature = tile_feature[tile][entry[16*p +: 8]];
            item.gradient = tile_gradient[tile][entry[16*p+8 +: 8]];
            expected.push_back(item);
            pair_count++;
          end
        end
      end
    end else begin
      case (entry[2:0])
        3'd0: ;
        3'd1, 3'd2, 3'd3, 3'd4: begin
          if (open) begin
            item.close = 1'b1;
            item.offset = offset;
            item.scale = scale_of[tile];
            expected.push_back(item);
          end
          open = (entry[2:0] <= 3'd2);
          offset = entry[12:8];
          if (entry[2:0] == 3'd3) begin
            tile++;
          end
          if (entry[2:0] == 3'd4) begin
            item.close = 1'b0;
            item.readout = 1'b1;
            expected.push_back(item);
          end
        end
        default: expected_reserved++;
      endcase
    end
  endtask

  // one tile's share of the rulebook
  task automatic build_tile_entries(input int tile, input bit plain);
    int runs;
    runs = plain ? 4 : 2 + ($urandom % 5);
    if (!plain && ($urandom % 3 == 0)) begin
      entries.push_back(pair_entry(tile, 2'b11));
    end
    for (int r = 0; r < runs; r++) begin
      int length;
      entries.push_back(marker((!plain && ($urandom % 4 == 0)) ? 2 : 1, $urandom % 32));
      length = plain ? 6 + 5 * r : (($urandom % 5 == 0) ? 0 : 1 + ($urandom % 40));
      for (int i = 0; i < length; i++) begin
        logic [1:0] valid;
        valid = plain ? ((i % 3 == 0) ? 2'b01 : (i % 3 == 1) ? 2'b11 : 2'b10) : 2'(1 + ($urandom % 3));
        entries.push_back(pair_entry(tile, valid));
        if (!plain && ($urandom % 40 == 0)) begin
          entries.push_back(marker(5 + ($urandom % 3), 0));
        end
      end
      if (!plain && ($urandom % 8 == 0)) begin
        entries.push_back(marker(4, 0));
        entries.push_back(marker(1, $urandom % 27));
      end
    end
    if (plain) begin
      entries.push_back(marker(4, 0));
      entries.push_back(marker(1, 9));
      entries.push_back(pair_entry(tile, 2'b11));
      entries.push_back(pair_entry(tile, 2'b01));
    end
    entries.push_back(marker(3, 0));
    if (!plain && ($urandom % 3 == 0)) begin
      entries.push_back(marker(4, 0));
    end
  endtask

  // cut the rulebook into pair-list buffers, each starting with a marker
  logic [33:0] buffers[$][$];

  task automatic cut_buffers(input bit plain);
    logic [33:0] current[$];
    int limit;
    limit = plain ? 32 : 20 + ($urandom % 200);
    foreach (entries[i]) begin
      bit marker_entry;
      marker_entry = (entries[i][33:32] == 2'b00);
      if (current.size() > 0 && marker_entry && (current.size() >= limit - 1 || (!plain && $urandom % 6 == 0))) begin
        if (current.size() % 2 == 1) begin
          current.push_back(marker(0, 0));
        end
        buffers.push_back(current);
        current = {};
        limit = plain ? 32 : 20 + ($urandom % 200);
      end
      current.push_back(entries[i]);
    end
    if (current.size() % 2 == 1) begin
      current.push_back(marker(0, 0));
    end
    buffers.push_back(current);
  endtask

  // sources
  int fill_gap = 0;
  int list_gap = 0;
  bit fill_started = 1'b0;

  // ready is sampled between edges, so it is the value that the next edge sees
  task automatic wait_transfer(input bit rulebook);
    bit ready;
    forever begin
      ready = rulebook ? rb_tready : fill_tready;
      @(posedge clk);
      @(negedge clk);
      if (ready) break;
    end
  endtask

  task automatic send_tile(input int tile);
    for (int n = 0; n < beats_of[tile]; n++) begin
      fill_tdata = {tile_gradient[tile][2*n+1], tile_feature[tile][2*n+1], tile_gradient[tile][2*n], tile_feature[tile][2*n]};
      fill_tlast = (n == beats_of[tile] - 1) && (beats_of[tile] < 128 || $urandom % 2 == 0);
      fill_tuser = (n == beats_of[tile] - 1) ? scale_of[tile] : 8'($urandom);
      repeat ($urandom % (fill_gap + 1)) @(negedge clk);
      fill_tvalid = 1'b1;
      wait_transfer(1'b0);
      fill_tvalid = 1'b0;
    end
  endtask

  task automatic send_buffer(input int index);
    for (int n = 0; n < buffers[index].size(); n += 2) begin
      rb_tdata = {buffers[index][n+1][31:0], buffers[index][n][31:0]};
      rb_tuser = {buffers[index][n+1][33:32], buffers[index][n][33:32]};
      rb_tlast = (n + 2 == buffers[index].size()) && (buffers[index].size() < 256 || $urandom % 2 == 0);
      repeat ($urandom % (list_gap + 1)) @(negedge clk);
      rb_tvalid = 1'b1;
      wait_transfer(1'b1);
      rb_tvalid = 1'b0;
    end
  endtask

  // compare what reaches the array with the reference
  int issued_pairs = 0;
  int entered_pairs = 0;
  int outside_seen = 0;
  int reserved_seen = 0;
  int quiet = 0;
  longint last_pair_cycle = -1;
  longint last_close_cycle = -100;
  int run_gaps[$];
  int close_gaps[$];
  int restart_gaps[$];
  longint readout_end_cycle = -1;
  bit in_readout = 1'b0;
  int fill_last = -5;
  int list_last = -5;

  // strict spacing while every pair-list buffer of a case is closed before its run opens
  bit spacing_strict = 1'b0;
  int spacing_checked = 0;
  bit spacing_gap = 1'b0;
  longint run_cycles[$];

  // cover the offset start that issues the next entry's first pair with it
  int start_with_single = 0;
  int start_with_double = 0;
  always @(posedge clk) begin
    if (!reset && u_gather.use_next) begin
      if (u_gather.pop_next) start_with_single++;
      else start_with_double++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (pair_outside_run) outside_seen++;
      if (reserved_code) reserved_seen++;
      if (pair_enter) entered_pairs++;
      if (fill_tvalid & fill_tready) begin
        check("fill beats at most every second cycle", cycle - fill_last > 1, 1'b1);
        fill_last = int'(cycle);
      end
      if (rb_tvalid & rb_tready) begin
        check("rulebook beats at most every second cycle", cycle - list_last > 1, 1'b1);
        list_last = int'(cycle);
      end
      if (quiet > 0) begin
        check("nothing enters during a drain", in_valid | in_close, 1'b0);
      end
      if (in_readout) begin
        check("nothing enters during a readout", in_valid | in_close, 1'b0);
      end
      if (readout_start) begin
        check("readout starts after the flush", draining || !flush_idle, 1'b0);
        check("expected a readout", expected.size() > 0 && expected[0].readout, 1'b1);
        if (expected.size() > 0 && expected[0].readout) void'(expected.pop_front());
        in_readout = 1'b1;
      end
      if (readout_done) begin
        in_readout = 1'b0;
        readout_end_cycle = cycle;
      end
      quiet = (quiet > 0) ? quiet - 1 : 0;
      check("pair and close never together", in_valid & in_close, 1'b0);
      if (in_valid) begin
        issued_pairs++;
        if (expected.size() == 0 || expected[0].close || expected[0].readout) begin
          check("unexpected pair", 1'b1, 1'b0);
        end else begin
          check("feature word", in_feature, expected[0].feature);
          check("gradient word", in_gradient, expected[0].gradient);
          void'(expected.pop_front());
        end
        if (last_pair_cycle >= 0 && last_close_cycle < last_pair_cycle) begin
          run_gaps.push_back(int'(cycle - last_pair_cycle));
          if (spacing_strict) begin
            check("pair one cycle after the last of its run", cycle - last_pair_cycle, 1);
            spacing_checked++;
            if (cycle - last_pair_cycle != 1) spacing_gap = 1'b1;
          end
        end
        run_cycles.push_back(cycle);
        if (readout_end_cycle >= 0 && readout_end_cycle > last_close_cycle) begin
          restart_gaps.push_back(int'(cycle - readout_end_cycle));
        end else if (last_close_cycle > last_pair_cycle) begin
          close_gaps.push_back(int'(cycle - last_close_cycle));
        end
        readout_end_cycle = -1;
        last_pair_cycle = cycle;
      end
      if (in_close) begin
        if (expected.size() == 0 || !expected[0].close) begin
          check("unexpected close", 1'b1, 1'b0);
        end else begin
          check("close offset", in_offset, expected[0].offset);
          check("close scale", in_scale, expected[0].scale);
          void'(expected.pop_front());
        end
        quiet = DRAIN_CYCLES;
        last_close_cycle = cycle;
        if (spacing_gap) begin
          $write("[tb] run closed at cycle %0d, its pairs at cycles", cycle);
          foreach (run_cycles[i]) $write(" %0d", run_cycles[i] - run_cycles[0]);
          $display(" from %0d", run_cycles[0]);
          spacing_gap = 1'b0;
        end
        run_cycles = {};
      end
    end
  end

  task automatic settle();
    int idle;
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      idle = (in_valid | in_close | readout_active | draining) ? 0 : idle + 1;
    end
  endtask

  // model and send the cases in buffers, closed ahead of the tile or behind it, and count the spacings checked
  int spacing_tile = 0;
  bit spacing_open = 1'b0;
  logic [4:0] spacing_offset;

  task automatic spacing_case(input string name, input bit tile_first, input int gaps);
    int tile_sent;
    tile_sent = spacing_tile;
    foreach (buffers[b]) foreach (buffers[b][i]) model(buffers[b][i], spacing_tile, spacing_open, spacing_offset);
    spacing_checked = 0;
    spacing_strict = 1'b1;
    if (tile_first) send_tile(tile_sent);
    foreach (buffers[b]) send_buffer(b);
    if (!tile_first) begin
      // let the gather fill its queue and wait for the tile
      repeat (20) @(negedge clk);
      send_tile(tile_sent);
    end
    settle();
    spacing_strict = 1'b0;
    check({name, ": pair spacings checked"}, spacing_checked, gaps);
    $display("[tb] %s: %0d pair spacings checked", name, spacing_checked);
    buffers = {};
  endtask

  initial begin
    int seed;
    int tile;
    bit open;
    logic [4:0] offset;
    bit break_expectation;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    break_expectation = $test$plusargs("break");

    for (int t = 0; t < TILES; t++) begin
      scale_of[t] = 8'($urandom);
      beats_of[t] = (t == 3) ? 40 + ($urandom % 60) : 128;
      for (int p = 0; p < 256; p++) begin
        tile_feature[t][p] = {$urandom, $urandom};
        tile_gradient[t][p] = {$urandom, $urandom};
      end
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (64) @(negedge clk);
    clearing = 1'b0;

    $display("[tb] phase 1: closed pair lists ahead of one tile");
    build_tile_entries(0, 1'b1);
    cut_buffers(1'b1);
    tile = 0;
    open = 1'b0;
    offset = 'x;
    foreach (entries[i]) model(entries[i], tile, open, offset);
    if (break_expectation) expected[3].feature ^= 64'd1;
    check("phase 1 fits both pair-list buffers", buffers.size(), 2);
    send_buffer(0);
    send_buffer(1);
    send_tile(0);
    settle();
    foreach (run_gaps[i]) check("pairs of a run on consecutive cycles", run_gaps[i], 1);
    foreach (close_gaps[i]) check("close to next pair", close_gaps[i], DRAIN_CYCLES + 1);
    foreach (restart_gaps[i]) check("readout end to next pair", restart_gaps[i], 3);
    check("one restart after a readout", restart_gaps.size(), 1);
    $display("[tb] phase 1: %0d pairs in %0d runs over two buffers, close to next pair %0d cycles, readout end to next pair %0d",
             issued_pairs, close_gaps.size() + 2, close_gaps.size() > 0 ? close_gaps[0] : -1, restart_gaps.size() > 0 ? restart_gaps[0] : -1);

    // The tiles of phase 2 are sent again here, with their own count in the model.
    $display("[tb] one-pair runs with every buffer closed ahead");
    buffers = {};
    buffers.push_back('{marker(1, 4), pair_entry(0, 2'b01), pair_entry(0, 2'b01), pair_entry(0, 2'b01),
                        pair_entry(0, 2'b01), pair_entry(0, 2'b01), pair_entry(0, 2'b01), pair_entry(0, 2'b01),
                        pair_entry(0, 2'b01), marker(3, 0)});
    spacing_case("run behind a tile wait", 1'b0, 7);
    buffers.push_back('{marker(1, 5), pair_entry(1, 2'b01), pair_entry(1, 2'b01), pair_entry(1, 2'b01),
                        pair_entry(1, 2'b01), pair_entry(1, 2'b01), pair_entry(1, 2'b01), marker(4, 0),
                        marker(1, 6), pair_entry(1, 2'b01), pair_entry(1, 2'b01), pair_entry(1, 2'b01),
                        pair_entry(1, 2'b01), pair_entry(1, 2'b01), pair_entry(1, 2'b01), marker(4, 0),
                        marker(1, 7), pair_entry(1, 2'b01), pair_entry(1, 2'b01), pair_entry(1, 2'b01),
                        pair_entry(1, 2'b01), marker(3, 0)});
    spacing_case("runs behind readouts", 1'b1, 13);

    $display("[tb] phase 2: random traffic over %0d tiles with gaps, refills, readouts and bad entries", TILES - 1);
    entries = {};
    buffers = {};
    for (int t = 1; t < TILES; t++) build_tile_entries(t, 1'b0);
    cut_buffers(1'b0);
    foreach (entries[i]) model(entries[i], tile, open, offset);
    fill_gap = 3;
    list_gap = 3;
    fork
      for (int t = 1; t < TILES; t++) send_tile(t);
      for (int b = 0; b < buffers.size(); b++) send_buffer(b);
    join
    settle();
    $display("[tb] phase 2: %0d pair-list buffers, %0d pairs issued in all, %0d readouts", buffers.size(), issued_pairs, readouts_seen);

    check("every expected item seen", expected.size(), 0);
    check("pairs issued", issued_pairs, pair_count);
    check("pairs entering the accumulate stage", entered_pairs, pair_count);
    check("pairs outside a run reported", outside_seen, expected_outside);
    check("reserved codes reported", reserved_seen, expected_reserved);
    check("tiles all released", {tile_loaded, u_gather.run_open}, 3'b000);
    $display("[tb] %0d outside-run entries, %0d reserved codes", expected_outside, expected_reserved);
    $display("[tb] %0d runs opened with a one-pair entry behind, %0d with a two-pair entry", start_with_single, start_with_double);
    check("both lookahead cases seen", (start_with_single > 0) && (start_with_double > 0), 1'b1);
    $display("[tb] %0d checks", checks);
    if (errors == 0) begin
      $display("[tb] PASS");
    end else begin
      $display("[tb] FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("[tb] FAIL time-out");
    $finish;
  end

endmodule
