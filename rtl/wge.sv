// Weight-gradient engine

module wge #(
  parameter int ARRAY_COLUMNS = 8
) (
  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic fill_tlast,
  input  logic [7:0] fill_tuser,
  input  logic rb_tvalid,
  output logic rb_tready,
  input  logic [63:0] rb_tdata,
  input  logic [3:0] rb_tuser,
  input  logic rb_tlast,
  output logic grad_tvalid,
  input  logic grad_tready,
  output logic [255:0] grad_tdata,
  output logic grad_tlast,
  input  logic [7:0] ring_rx_data,
  input  logic ring_rx_valid,
  output logic [7:0] ring_tx_data,
  output logic ring_tx_valid,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // resets
  logic core_reset_early;
  logic core_reset;
  logic ring_reset_early;
  logic ring_reset;

  // pair list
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

  // tiles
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

  // array and flush
  logic in_valid;
  logic [63:0] in_feature;
  logic [8*ARRAY_COLUMNS-1:0] in_gradient;
  logic in_close;
  logic [4:0] in_offset;
  logic [7:0] in_scale;
  logic drain_valid;
  logic drain_start;
  logic [4:0] drain_offset;
  logic [7:0] drain_scale;
  logic [2:0] drain_column;
  logic drain_half;
  logic [4*64-1:0] drain_sum;
  logic [4*3-1:0] drain_flags;
  logic draining;
  logic [3:0] flush_bank_enable;
  logic [3:0] flush_bank_write;
  logic [4*6-1:0] flush_bank_address;
  logic [4*256-1:0] flush_bank_write_data;
  logic flush_idle;

  // banks
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [4*6-1:0] bank_address;
  logic [4*256-1:0] bank_write_data;
  logic [4*256-1:0] bank_read_data;

  // control and status
  logic clearing;
  logic readout_start;
  logic readout_done;
  logic pair_enter;
  logic starved;
  logic pair_outside_run;
  logic reserved_code;
  logic tile_held;
  logic run_open;
  logic close_pending;
  logic readout_active;

  // register crossing
  logic access_request;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0] access_status;

  // chains are stitched in the layout
  assign scan_out = '0;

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

  wge_pairlist_ram u_pairlist_0 (
    .clk(core_clk),
    .enable(list_enable[0]),
    .write(list_write[0]),
    .address(list_address[0]),
    .write_data(list_write_data),
    .read_data(list_read_data_0)
  );

  wge_pairlist_ram u_pairlist_1 (
    .clk(core_clk),
    .enable(list_enable[1]),
    .write(list_write[1]),
    .address(list_address[1]),
    .write_data(list_write_data),
    .read_data(list_read_data_1)
  );

  wge_tile_ram u_feature_0 (
    .clk(core_clk),
    .enable(tile_enable[0]),
    .write(tile_write[0]),
    .address(feature_address[0]),
    .write_data(feature_write_data),
    .read_data(feature_read_data_0)
  );

  wge_tile_ram u_feature_1 (
    .clk(core_clk),
    .enable(tile_enable[1]),
    .write(tile_write[1]),
    .address(feature_address[1]),
    .write_data(feature_write_data),
    .read_data(feature_read_data_1)
  );

  wge_tile_ram u_gradient_0 (
    .clk(core_clk),
    .enable(tile_enable[0]),
    .write(tile_write[0]),
    .address(gradient_address[0]),
    .write_data(gradient_write_data),
    .read_data(gradient_read_data_0)
  );

  wge_tile_ram u_gradient_1 (
    .clk(core_clk),
    .enable(tile_enable[1]),
    .write(tile_write[1]),
    .address(gradient_address[1]),
    .write_data(gradient_write_data),
    .read_data(gradient_read_data_1)
  );

  wge_bank_ram u_bank_0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[5:0]),
    .write_data(bank_write_data[255:0]),
    .read_data(bank_read_data[255:0])
  );

  wge_bank_ram u_bank_1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[11:6]),
    .write_data(bank_write_data[511:256]),
    .read_data(bank_read_data[511:256])
  );

  wge_bank_ram u_bank_2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[17:12]),
    .write_data(bank_write_data[767:512]),
    .read_data(bank_read_data[767:512])
  );

  wge_bank_ram u_bank_3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[23:18]),
    .write_data(bank_write_data[1023:768]),
    .read_data(bank_read_data[1023:768])
  );

  wge_rulebook u_rulebook (
    .clk(core_clk),
    .reset(core_reset),
    .reset_early(core_reset_early),
    .clearing(clearing),
    .rb_tvalid(rb_tvalid),
    .rb_tready(rb_tready),
    .rb_tdata(rb_tdata),
    .rb_tuser(rb_tuser),
    .rb_tlast(rb_tlast),
    .entry_read(entry_read),
    .entry_available(entry_available),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .list_waiting(list_waiting),
    .list_enable(list_enable),
    .list_write(list_write),
    .list_address(list_address),
    .list_write_data(list_write_data),
    .list_read_data_0(list_read_data_0),
    .list_read_data_1(list_read_data_1)
  );

  wge_fill u_fill (
    .clk(core_clk),
    .reset(core_reset),
    .reset_early(core_reset_early),
    .clearing(clearing),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tuser(fill_tuser),
    .tile_read(tile_read),
    .tile_read_buffer(tile_read_buffer),
    .tile_input_point(tile_input_point),
    .tile_output_point(tile_output_point),
    .tile_release(tile_release),
    .tile_release_buffer(tile_release_buffer),
    .tile_loaded(tile_loaded),
    .tile_scale(tile_scale),
    .tile_enable(tile_enable),
    .tile_write(tile_write),
    .feature_address(feature_address),
    .gradient_address(gradient_address),
    .feature_write_data(feature_write_data),
    .gradient_write_data(gradient_write_data)
  );

  wge_gather #(
    .COLUMNS(ARRAY_COLUMNS)
  ) u_gather (
    .clk(core_clk),
    .reset(core_reset),
    .entry_read(entry_read),
    .entry_available(entry_available),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .tile_loaded(tile_loaded),
    .tile_scale(tile_scale),
    .tile_read(tile_read),
    .tile_read_buffer(tile_read_buffer),
    .tile_input_point(tile_input_point),
    .tile_output_point(tile_output_point),
    .tile_release(tile_release),
    .tile_release_buffer(tile_release_buffer),
    .feature_read_data_0(feature_read_data_0),
    .feature_read_data_1(feature_read_data_1),
    .gradient_read_data_0(gradient_read_data_0),
    .gradient_read_data_1(gradient_read_data_1),
    .in_valid(in_valid),
    .in_feature(in_feature),
    .in_gradient(in_gradient),
    .in_close(in_close),
    .in_offset(in_offset),
    .in_scale(in_scale),
    .drain_start(drain_start),
    .draining(draining),
    .flush_idle(flush_idle),
    .readout_start(readout_start),
    .readout_done(readout_done),
    .pair_enter(pair_enter),
    .starved(starved),
    .pair_outside_run(pair_outside_run),
    .reserved_code(reserved_code),
    .tile_held(tile_held),
    .run_open(run_open),
    .close_pending(close_pending),
    .readout_active(readout_active)
  );

  wge_array #(
    .COLUMNS(ARRAY_COLUMNS)
  ) u_array (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_feature(in_feature),
    .in_gradient(in_gradient),
    .in_close(in_close),
    .in_offset(in_offset),
    .in_scale(in_scale),
    .drain_valid(drain_valid),
    .drain_start(drain_start),
    .drain_offset(drain_offset),
    .drain_scale(drain_scale),
    .drain_column(drain_column),
    .drain_half(drain_half),
    .drain_sum(drain_sum),
    .drain_flags(drain_flags),
    .draining(draining)
  );

  wge_flush u_flush (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_start(drain_start),
    .drain_offset(drain_offset),
    .drain_scale(drain_scale),
    .drain_column(drain_column),
    .drain_half(drain_half),
    .drain_sum(drain_sum),
    .drain_flags(drain_flags),
    .bank_enable(flush_bank_enable),
    .bank_write(flush_bank_write),
    .bank_address(flush_bank_address),
    .bank_write_data(flush_bank_write_data),
    .bank_read_data(bank_read_data),
    .idle(flush_idle)
  );

  wge_readout u_readout (
    .clk(core_clk),
    .reset(core_reset),
    .reset_early(core_reset_early),
    .scan_en(scan_en),
    .grad_tvalid(grad_tvalid),
    .grad_tready(grad_tready),
    .grad_tdata(grad_tdata),
    .grad_tlast(grad_tlast),
    .readout_start(readout_start),
    .readout_done(readout_done),
    .clearing(clearing),
    .flush_bank_enable(flush_bank_enable),
    .flush_bank_write(flush_bank_write),
    .flush_bank_address(flush_bank_address),
    .flush_bank_write_data(flush_bank_write_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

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
    .clearing(clearing),
    .tile_held(tile_held),
    .run_open(run_open),
    .flush_busy(close_pending | draining | ~flush_idle),
    .readout_active(readout_active),
    .list_waiting(list_waiting)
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
