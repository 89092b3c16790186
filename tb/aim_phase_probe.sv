// Phase probe for the aimed register accesses of the overflow_flag and empty_runs tests
//
// The bench names the aimed access in flight (aim_case) and the offset in core cycles that its aim gives
// from the cycle that takes the access to the cycle of the event that it is aimed at (aim_offset). The
// probe counts core edges, notes the edge whose cycle takes the access and the edge whose cycle holds the
// event, and judges each aim once the bench clears aim_case:
//   overflow read, overflow clear   the first overflow after the access was aimed, at the given offset
//   status read                     the first cycle with RUN_OPEN low, at the given offset
//   overflow read after a core reset  no overflow in a cycle before the one that takes the read

module aim_phase_probe;

  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h04;

  int checked = 0;
  int missed = 0;
  longint edge_count = 0;
  string current = "";
  int offset = 0;
  bit take_seen = 1'b0;
  bit event_seen = 1'b0;
  longint take_edge = 0;
  longint event_edge = 0;

  function automatic logic [7:0] aimed_address(input string label);
    return label == "status read" ? ADDRESS_STATUS : ADDRESS_OVERFLOW;
  endfunction

  task automatic judge();
    bit hit;
    string state;
    if (current == "overflow read after a core reset") begin
      hit = take_seen && (!event_seen || event_edge >= take_edge);
      state = !take_seen ? "the read was not taken"
              : !event_seen ? $sformatf("taken at edge %0d, no overflow before the reply", take_edge)
              : $sformatf("taken at edge %0d, overflow at edge %0d", take_edge, event_edge);
    end else begin
      hit = take_seen && event_seen && event_edge - take_edge == longint'(offset);
      state = !take_seen ? "the access was not taken"
              : !event_seen ? $sformatf("taken at edge %0d, no event", take_edge)
              : $sformatf("taken at edge %0d, %0s at edge %0d (%0d)", take_edge,
                          current == "status read" ? "RUN_OPEN low" : "overflow", event_edge,
                          event_edge - take_edge);
    end
    checked++;
    if (!hit) missed++;
    $display("PROBE aim %0s, offset %0d: %0s, %0s", current, offset, state, hit ? "in phase" : "MISSED");
  endtask

  always @(posedge wge_tb.core_clk) begin : watch
    string label;
    edge_count++;
    label = wge_tb.aim_case;
    if (label != current) begin
      if (current != "") judge();
      current = label;
      offset = wge_tb.aim_offset;
      take_seen = 1'b0;
      event_seen = 1'b0;
    end
    if (current != "") begin
      if (!take_seen && wge_tb.dut.u_regs.take && wge_tb.dut.u_regs.access_address == aimed_address(current)) begin
        take_seen = 1'b1;
        take_edge = edge_count;
      end
      if (!event_seen && (current == "status read" ? !wge_tb.dut.u_regs.run_open : wge_tb.dut.u_regs.overflow)) begin
        event_seen = 1'b1;
        event_edge = edge_count;
      end
    end
  end

  final begin
    if (current != "") begin
      checked++;
      missed++;
      $display("PROBE aim %0s: the bench ended with the aim open, MISSED", current);
    end
    if (checked == 0 || missed != 0) begin
      $error("PROBE FAIL: %0d of %0d aimed accesses missed their phase", missed, checked);
    end else begin
      $display("PROBE PASS: %0d aimed accesses, each in its phase", checked);
    end
  end

endmodule

bind wge_tb aim_phase_probe u_aim_phase_probe ();
