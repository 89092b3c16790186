// Ring domain of wge

module ring_side (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic core_reset,

  input  logic [7:0] ring_rx_data,
  input  logic ring_rx_valid,
  output logic [7:0] ring_tx_data,
  output logic ring_tx_valid,

  output logic access_request,
  output logic access_write,
  output logic [7:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic [1:0] access_status
);

  logic ring_reset_early;
  logic ring_reset;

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
    .scan_en(scan_en),
    .core_reset(core_reset),
    .ring_rx_data(ring_rx_data),
    .ring_rx_valid(ring_rx_valid),
    .ring_tx_data(ring_tx_data),
    .ring_tx_valid(ring_tx_valid),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_status(access_status)
  );

endmodule
