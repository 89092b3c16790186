// Reset synchronizer

module wge_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  logic [2:0] reset_pipe;

  // sample the port, settle, then stagger the domain reset behind the early one
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[1:0], ~reset_n};
  end

  // bypass in scan test mode
  assign reset_early = scan_mode ? ~reset_n : reset_pipe[1];
  assign reset = scan_mode ? ~reset_n : reset_pipe[2];

endmodule
