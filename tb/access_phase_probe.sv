// Phase probe for the cut register accesses

module access_phase_probe;

  localparam logic [1:0] NODE_ACCESS = 2'd1;
  localparam logic [1:0] NODE_REPLY = 2'd2;

  int checked = 0;
  int missed = 0;
  logic core_reset_before = 1'b0;
  logic ring_reset_before = 1'b0;

  // The phase that a label names: the empty-run tests add ", empty run open" to the access tests' labels.
  function automatic string phase_of(input string label);
    for (int n = 0; n < label.len(); n++) begin
      if (label[n] == ",") return label.substr(0, n - 1);
    end
    return label;
  endfunction

  task automatic judge(input string domain, input string label, input bit hit, input string state);
    checked++;
    if (!hit) missed++;
    $display("PROBE %0s reset, %0s: %0s, %0s", domain, label, state, hit ? "in phase" : "MISSED");
  endtask

  // core side, read at the edge where the core's reset first acts
  always @(posedge wge_tb.core_clk) begin : core_side
    logic request;
    logic first_stage;
    logic seen;
    logic acknowledge;
    logic ring_first_stage;
    logic ring_seen;
    logic reset_first_stage;
    logic [1:0] node;
    bit hit;
    request = wge_tb.dut.u_ring.access_request;
    first_stage = wge_tb.dut.u_regs.u_request_to_core.first_stage;
    seen = wge_tb.dut.u_regs.request_seen;
    acknowledge = wge_tb.dut.u_regs.access_acknowledge;
    ring_first_stage = wge_tb.dut.u_ring.u_acknowledge_to_ring.first_stage;
    ring_seen = wge_tb.dut.u_ring.acknowledge_seen;
    reset_first_stage = wge_tb.dut.u_ring.u_core_reset_to_ring.first_stage;
    node = wge_tb.dut.u_ring.node_state;
    if (wge_tb.dut.core_reset && !core_reset_before && wge_tb.access_case != ""
        && (wge_tb.test_name == "access_core_reset" || wge_tb.test_name == "empty_core_reset")) begin
      case (phase_of(wge_tb.access_case))
        "request raised": hit = request && !first_stage && !seen && !acknowledge;
        "request in the core synchronizer": hit = request && first_stage && !seen && !acknowledge;
        "request taken": hit = request && seen && !acknowledge && wge_tb.dut.u_regs.take;
        "acknowledge pending": hit = acknowledge && !ring_first_stage && !ring_seen;
        "acknowledge sampled with the reset": hit = acknowledge && ring_first_stage && !ring_seen
                                                    && reset_first_stage;
        "acknowledge sampled before the reset": hit = acknowledge && ring_first_stage && !ring_seen
                                                      && !reset_first_stage;
        "reply being sent": hit = node == NODE_REPLY;
        default: hit = 1'b0;
      endcase
      judge("core", wge_tb.access_case, hit,
            $sformatf("request %0b, synchronizer %0b%0b, acknowledge %0b, ring side %0b%0b, node %0d",
                      request, first_stage, seen, acknowledge, ring_first_stage, ring_seen, node));
    end
    core_reset_before <= wge_tb.dut.core_reset;
  end

  // ring side, read at the edge where the node's reset first acts
  always @(posedge wge_tb.ring_clk) begin : ring_side
    logic request;
    logic seen;
    logic acknowledge;
    logic core_saw_reset;
    logic ring_first_stage;
    logic ring_seen;
    logic [1:0] node;
    bit hit;
    request = wge_tb.dut.u_ring.access_request;
    seen = wge_tb.dut.u_regs.request_seen;
    acknowledge = wge_tb.dut.u_regs.access_acknowledge;
    core_saw_reset = wge_tb.dut.u_regs.ring_in_reset;
    ring_first_stage = wge_tb.dut.u_ring.u_acknowledge_to_ring.first_stage;
    ring_seen = wge_tb.dut.u_ring.acknowledge_seen;
    node = wge_tb.dut.u_ring.node_state;
    if (wge_tb.dut.ring_reset && !ring_reset_before && wge_tb.access_case != ""
        && (wge_tb.test_name == "access_ring_reset" || wge_tb.test_name == "empty_ring_reset")) begin
      case (phase_of(wge_tb.access_case))
        "request raised": hit = request && seen && core_saw_reset && !acknowledge && !ring_first_stage;
        "acknowledge pending": hit = request && ring_first_stage && !ring_seen;
        "acknowledge seen": hit = request && ring_seen && node == NODE_ACCESS;
        "reply being sent": hit = node == NODE_REPLY;
        default: hit = 1'b0;
      endcase
      judge("ring", wge_tb.access_case, hit,
            $sformatf("request %0b, core sees it %0b and the ring reset %0b, acknowledge %0b, ring side %0b%0b, node %0d",
                      request, seen, core_saw_reset, acknowledge, ring_first_stage, ring_seen, node));
    end
    ring_reset_before <= wge_tb.dut.ring_reset;
  end

  final begin
    if (checked == 0 || missed != 0) begin
      $error("PROBE FAIL: %0d of %0d aimed resets missed their phase", missed, checked);
    end else begin
      $display("PROBE PASS: %0d aimed resets, each in its phase", checked);
    end
  end

endmodule

bind wge_tb access_phase_probe u_access_phase_probe ();
