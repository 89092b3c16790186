// Four-state reset check

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real RELEASE_DELAY_NS = 2.0;
  localparam real WATCHDOG_NS = 100000.0;

  // With +unknown_start the clocks start from X and run this long with the resets at X
  localparam real UNKNOWN_CLOCK_NS = 2.0;
  localparam real UNKNOWN_RESET_NS = 60.0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FRAME_START_CYCLE = 5;
  localparam int IDLE_CYCLES = 100;
  localparam int READY_TIMEOUT_CYCLES = 200;
  localparam int REPLY_TIMEOUT_CYCLES = 32;
  localparam int READOUT_TIMEOUT_CYCLES = 2000;
  localparam int TAIL_CYCLES = 400;
  localparam int MIN_CHECKED_CYCLES = 800;
  localparam int READOUT_WORDS = 216;
  localparam int ERROR_PRINT_LIMIT = 10;

  localparam logic [31:0] ID_VALUE = 32'h57474501;
  localparam logic [31:0] FP32_ONE = 32'h3F800000;
  localparam logic [7:0] E4M3_ONE = 8'h38;
  localparam logic [7:0] E5M2_ONE = 8'h3C;

  localparam logic [2:0] CODE_START = 3'd1;
  localparam logic [2:0] CODE_END = 3'd3;
  localparam logic [2:0] CODE_READOUT = 3'd4;

  // clocks and resets
  logic core_clk = 1'bx;
  logic ring_clk = 1'bx;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  bit unknown_start;
  // With +netlist scan_out is not checked: in a laid-out netlist each scan_out is the last flip-flop of its
  // chain, a data register that no reset reaches, and it carries a value only in shift mode
  bit netlist_run = 1'b0;
  string start_name;

  // ports
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [255:0] fill_tdata = 'x;
  logic fill_tlast = 1'bx;
  logic [7:0] fill_tuser = 'x;
  logic rb_tvalid = 1'b0;
  logic rb_tready;
  logic [63:0] rb_tdata = 'x;
  logic [3:0] rb_tuser = 'x;
  logic rb_tlast = 1'bx;
  logic grad_tvalid;
  logic grad_tready = 1'bx;
  logic [255:0] grad_tdata;
  logic grad_tlast;
  logic [7:0] ring_rx_data = 'x;
  logic ring_rx_valid = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_valid;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = 'x;
  logic [8:0] scan_out;

  wge dut (.*);

  // results
  int errors = 0;
  string first_error = "";
  bit checking = 1'b0;
  int checked_cycles = 0;
  bit collecting = 1'b0;
  int readout_beats = 0;

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    if (errors < ERROR_PRINT_LIMIT) begin
      $display("xcheck: error at %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  // start the clocks
  initial begin
    unknown_start = $test$plusargs("unknown_start");
    netlist_run = $test$plusargs("netlist");
    if (unknown_start) begin
      #(UNKNOWN_CLOCK_NS);
    end
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    if ($test$plusargs("unknown_start")) begin
      #(UNKNOWN_CLOCK_NS);
    end
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // check the control outputs every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(fill_tready)) fail($sformatf("fill_tready is %b", fill_tready));
      if ($isunknown(rb_tready)) fail($sformatf("rb_tready is %b", rb_tready));
      if ($isunknown(grad_tvalid)) fail($sformatf("grad_tvalid is %b", grad_tvalid));
      if ($isunknown(grad_tlast)) fail($sformatf("grad_tlast is %b", grad_tlast));
      if ($isunknown(ring_tx_valid)) fail($sformatf("ring_tx_valid is %b", ring_tx_valid));
      if (!netlist_run && $isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (grad_tvalid === 1'b1 && $isunknown(grad_tdata)) fail($sformatf("grad_tdata is %h while valid", grad_tdata));
      if (ring_tx_valid === 1'b1 && $isunknown(ring_tx_data)) fail($sformatf("ring_tx_data is %b while valid", ring_tx_data));
`ifdef XCHECK_WATCH
      // a register that the file list names, such as one on a flip-flop without a reset pin
      if ($isunknown(`XCHECK_WATCH)) fail($sformatf("the watched register is %b", `XCHECK_WATCH));
`endif
    end
  end

  // take the readout beats
  always @(posedge core_clk) begin
    logic [255:0] expected;
    if (collecting && grad_tvalid === 1'b1 && grad_tready === 1'b1) begin
      expected = (readout_beats < 8) ? {8{FP32_ONE}} : '0;
      if (grad_tdata !== expected) begin
        fail($sformatf("readout beat %0d is %h, expected %h", readout_beats, grad_tdata, expected));
      end
      if (grad_tlast !== (readout_beats == READOUT_WORDS - 1)) begin
        fail($sformatf("readout beat %0d has grad_tlast %b", readout_beats, grad_tlast));
      end
      readout_beats++;
    end
  end

  function automatic logic [31:0] marker(input logic [2:0] code, input logic [4:0] offset);
    logic [31:0] payload;
    payload = 'x;
    payload[2:0] = code;
    payload[12:8] = offset;
    return payload;
  endfunction

  function automatic logic [31:0] first_pair(input logic [7:0] input_point, input logic [7:0] output_point);
    logic [31:0] payload;
    payload = 'x;
    payload[7:0] = input_point;
    payload[15:8] = output_point;
    return payload;
  endfunction

  task automatic fill_send(input logic [255:0] data, input logic last, input logic [7:0] scale);
    int waited;
    waited = 0;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    fill_tvalid = 1'b1;
    fill_tdata = data;
    fill_tlast = last;
    fill_tuser = scale;
    do begin
      @(posedge core_clk);
      waited++;
    end while (fill_tready !== 1'b1 && waited < READY_TIMEOUT_CYCLES);
    if (fill_tready !== 1'b1) fail($sformatf("fill_tready not high within %0d cycles", READY_TIMEOUT_CYCLES));
    #(DRIVE_DELAY_NS);
    fill_tvalid = 1'b0;
    fill_tdata = 'x;
    fill_tlast = 1'bx;
    fill_tuser = 'x;
  endtask

  task automatic rb_send(input logic [63:0] data, input logic [3:0] user, input logic last);
    int waited;
    waited = 0;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    rb_tvalid = 1'b1;
    rb_tdata = data;
    rb_tuser = user;
    rb_tlast = last;
    do begin
      @(posedge core_clk);
      waited++;
    end while (rb_tready !== 1'b1 && waited < READY_TIMEOUT_CYCLES);
    if (rb_tready !== 1'b1) fail($sformatf("rb_tready not high within %0d cycles", READY_TIMEOUT_CYCLES));
    #(DRIVE_DELAY_NS);
    rb_tvalid = 1'b0;
    rb_tdata = 'x;
    rb_tuser = 'x;
    rb_tlast = 1'bx;
  endtask

  // Read ID over the ring. The write data bytes of a read are ignored, so they are sent as X.
  task automatic read_id();
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    logic [7:0] expected [7];
    int received;
    int waited;
    frame = '{8'h00, 8'h00, 8'h00, 8'hxx, 8'hxx, 8'hxx, 8'hxx};
    expected = '{8'h80, 8'h00, 8'h00, ID_VALUE[7:0], ID_VALUE[15:8], ID_VALUE[23:16], ID_VALUE[31:24]};
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_rx_valid = 1'b1;
      ring_rx_data = frame[i];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rx_valid = 1'b0;
    ring_rx_data = 'x;

    received = 0;
    waited = 0;
    while (received < 7 && waited < REPLY_TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
      if (ring_tx_valid === 1'b1) begin
        reply[received] = ring_tx_data;
        received++;
      end
    end
    if (received < 7) begin
      fail($sformatf("ID reply has %0d of 7 bytes after %0d ring cycles", received, REPLY_TIMEOUT_CYCLES));
      return;
    end
    $display("xcheck: ID reply %h %h %h %h %h %h %h", reply[0], reply[1], reply[2], reply[3], reply[4], reply[5],
             reply[6]);
    for (int i = 0; i < 7; i++) begin
      if (reply[i] !== expected[i]) fail($sformatf("ID reply byte %0d is %h, expected %h", i, reply[i], expected[i]));
    end
  endtask

  // One pair of ones in offset 0, then a readout; the unused point and every ignored bit are X
  task automatic one_pair_run();
    logic [255:0] beat;
    int waited;
    beat = 'x;
    beat[63:0] = {8{E4M3_ONE}};
    beat[127:64] = {8{E5M2_ONE}};
    fill_send(beat, 1'b1, 8'd0);
    $display("xcheck: tile of one beat filled at %0.3f ns", $realtime);

    grad_tready = 1'b1;
    collecting = 1'b1;
    rb_send({first_pair(8'd0, 8'd0), marker(CODE_START, 5'd0)}, 4'b0100, 1'b0);
    rb_send({marker(CODE_READOUT, 5'd0), marker(CODE_END, 5'd0)}, 4'b0000, 1'b1);
    $display("xcheck: rulebook sent at %0.3f ns", $realtime);

    waited = 0;
    while (readout_beats < READOUT_WORDS && waited < READOUT_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    @(posedge core_clk);
    collecting = 1'b0;
    #(DRIVE_DELAY_NS);
    grad_tready = 1'bx;
    if (readout_beats != READOUT_WORDS) begin
      fail($sformatf("readout gave %0d of %0d beats in %0d cycles", readout_beats, READOUT_WORDS,
                     READOUT_TIMEOUT_CYCLES));
    end
    $display("xcheck: readout of %0d beats done at %0.3f ns", readout_beats, $realtime);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("XCHECK FAIL: %s", first_error);
    $fatal(1);
  end

  initial begin
    int ring_edges;
    int core_edges;
    start_name = $test$plusargs("unknown_start") ? "unknown start" : "defined start";
    $display("xcheck: %s, core_clk %0.2f ns, ring_clk %0.1f ns", start_name, 2 * CORE_HALF_NS, 2 * RING_HALF_NS);

    // run the clocks with the resets unknown
    if ($test$plusargs("unknown_start")) begin
      #(UNKNOWN_RESET_NS);
      $display("xcheck: clocks ran %0.1f ns with state and resets at X", UNKNOWN_RESET_NS);
    end

    // assert both resets for their minimum
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_edges = 0;
    core_edges = 0;
    fork
      begin : count_core
        forever begin
          @(posedge core_clk);
          core_edges++;
        end
      end
      begin
        while (ring_edges < RING_RESET_CYCLES || core_edges < CORE_RESET_CYCLES) begin
          @(posedge ring_clk);
          ring_edges++;
        end
      end
    join_any
    disable fork;
    #(RELEASE_DELAY_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns after %0d ring_clk and %0d core_clk edges", $realtime, ring_edges,
             core_edges);

    // idle with unknown stream data
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d idle cycles checked", checked_cycles);

    // one ring read, once the frame start and the bank clear have passed
    repeat (RING_FRAME_START_CYCLE) @(posedge ring_clk);
    read_id();

    one_pair_run();

    repeat (TAIL_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (checked_cycles < MIN_CHECKED_CYCLES) begin
      fail($sformatf("only %0d cycles checked, %0d needed", checked_cycles, MIN_CHECKED_CYCLES));
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %s, %0d core cycles checked, ID read and %0d readout beats known", start_name,
               checked_cycles, readout_beats);
      $finish;
    end
    $display("XCHECK FAIL: %s, %0d errors in %0d cycles, first: %s", start_name, errors, checked_cycles, first_error);
    $fatal(1);
  end

endmodule
