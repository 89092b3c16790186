// Tile fill

module wge_fill (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic clearing,

  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic fill_tlast,
  input  logic [7:0] fill_tuser,

  input  logic tile_read,
  input  logic tile_read_buffer,
  input  logic [7:0] tile_input_point,
  input  logic [7:0] tile_output_point,
  input  logic tile_release,
  input  logic tile_release_buffer,
  output logic [1:0] tile_loaded,
  output logic [1:0][7:0] tile_scale,

  output logic [1:0] tile_enable,
  output logic [1:0] tile_write,
  output logic [1:0][7:0] feature_address,
  output logic [1:0][7:0] gradient_address,
  output logic [63:0] feature_write_data,
  output logic [63:0] gradient_write_data
);

  logic transfer;
  logic tile_closes;
  logic fill_buffer;
  logic fill_buffer_next;
  logic [6:0] beat_index;
  logic second_pending;
  logic closing;
  logic [63:0] hold_feature;
  logic [63:0] hold_gradient;
  logic [7:0] write_address;
  logic [1:0] loaded_next;
  logic [1:0] write_next;
  logic [1:0] read_next;
  logic [1:0] fill_owns;

  assign transfer = fill_tvalid & fill_tready;
  assign tile_closes = transfer & (fill_tlast | (beat_index == 7'd127));
  assign write_address = {beat_index, second_pending};

  // track the buffer being filled
  always_comb begin
    loaded_next = tile_loaded;
    if (tile_release) begin
      loaded_next[tile_release_buffer] = 1'b0;
    end
    if (second_pending & closing) begin
      loaded_next[fill_buffer] = 1'b1;
    end
  end

  assign fill_buffer_next = fill_buffer ^ (second_pending & closing);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
      beat_index <= '0;
      second_pending <= 1'b0;
      closing <= 1'b0;
      tile_loaded <= '0;
    end else begin
      fill_buffer <= fill_buffer_next;
      second_pending <= transfer;
      closing <= tile_closes;
      tile_loaded <= loaded_next;
      if (second_pending) begin
        beat_index <= closing ? 7'd0 : beat_index + 7'd1;
      end
    end
  end

  // accept a beat every second cycle while the next buffer is free
  always_ff @(posedge clk) begin
    if (reset_early) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= ~reset & ~clearing & ~transfer & ~loaded_next[fill_buffer_next];
    end
  end

  // take the scale from the closing beat
  always_ff @(posedge clk) begin
    if (tile_closes) begin
      tile_scale[fill_buffer] <= fill_tuser;
    end
  end

  // write the first point, hold the second
  // Data is loaded whenever fill_tready is high, which keeps fill_tvalid off these 256 enables.
  always_ff @(posedge clk) begin
    if (fill_tready) begin
      feature_write_data <= fill_tdata[63:0];
      gradient_write_data <= fill_tdata[127:64];
      hold_feature <= fill_tdata[191:128];
      hold_gradient <= fill_tdata[255:192];
    end else if (second_pending) begin
      feature_write_data <= hold_feature;
      gradient_write_data <= hold_gradient;
    end
  end

  // drive each tile buffer from the fill or the gather
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_next[b] = (transfer | second_pending) & (fill_buffer == 1'(b));
    assign read_next[b] = tile_read & (tile_read_buffer == 1'(b));
    assign fill_owns[b] = (fill_buffer == 1'(b)) & ~tile_loaded[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        tile_enable[b] <= 1'b0;
        tile_write[b] <= 1'b0;
      end else begin
        tile_enable[b] <= write_next[b] | read_next[b];
        tile_write[b] <= write_next[b];
      end
    end

    // the fill owns a buffer until it is loaded, and the gather reads only loaded ones
    always_ff @(posedge clk) begin
      if (fill_owns[b]) begin
        feature_address[b] <= write_address;
        gradient_address[b] <= write_address;
      end else if (read_next[b]) begin
        feature_address[b] <= tile_input_point;
        gradient_address[b] <= tile_output_point;
      end
    end
  end

endmodule
