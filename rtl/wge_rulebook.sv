// Rulebook reader

module wge_rulebook (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic clearing,

  input  logic rb_tvalid,
  output logic rb_tready,
  input  logic [63:0] rb_tdata,
  input  logic [3:0] rb_tuser,
  input  logic rb_tlast,

  input  logic entry_read,
  output logic entry_available,
  output logic entry_valid,
  output logic [33:0] entry_data,
  output logic list_waiting,

  output logic [1:0] list_enable,
  output logic [1:0] list_write,
  output logic [1:0][7:0] list_address,
  output logic [33:0] list_write_data,
  input  logic [33:0] list_read_data_0,
  input  logic [33:0] list_read_data_1
);

  logic transfer;
  logic list_closes;
  logic write_buffer;
  logic write_buffer_next;
  logic [6:0] beat_index;
  logic second_pending;
  logic closing;
  logic [33:0] hold_entry;
  logic [7:0] write_address;

  logic [1:0] closed;
  logic [1:0] closed_next;
  logic [1:0][6:0] last_beat;
  logic read_buffer;
  logic [7:0] read_index;
  logic read_issue;
  logic read_last;
  logic read_pending;
  logic read_pending_buffer;
  logic data_buffer;

  logic [1:0] write_next;
  logic [1:0] read_next;
  logic [1:0] writer_owns;

  assign transfer = rb_tvalid & rb_tready;
  assign list_closes = transfer & (rb_tlast | (beat_index == 7'd127));
  assign write_address = {beat_index, second_pending};

  // read entries of the oldest closed buffer in order
  assign entry_available = closed[read_buffer];
  assign read_issue = entry_read & entry_available;
  assign read_last = (read_index[7:1] == last_beat[read_buffer]) & read_index[0];
  assign list_waiting = |closed;

  // close a buffer after its last entry is written, free it when its last entry is read
  always_comb begin
    closed_next = closed;
    if (read_issue & read_last) begin
      closed_next[read_buffer] = 1'b0;
    end
    if (second_pending & closing) begin
      closed_next[write_buffer] = 1'b1;
    end
  end

  assign write_buffer_next = write_buffer ^ (second_pending & closing);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_buffer <= 1'b0;
      beat_index <= '0;
      second_pending <= 1'b0;
      closing <= 1'b0;
      closed <= '0;
      read_buffer <= 1'b0;
      read_index <= '0;
    end else begin
      write_buffer <= write_buffer_next;
      second_pending <= transfer;
      closing <= list_closes;
      closed <= closed_next;
      if (second_pending) begin
        beat_index <= closing ? 7'd0 : beat_index + 7'd1;
      end
      if (read_issue) begin
        read_index <= read_last ? 8'd0 : read_index + 8'd1;
        read_buffer <= read_buffer ^ read_last;
      end
    end
  end

  // record the length of a closing buffer
  always_ff @(posedge clk) begin
    if (second_pending & closing) begin
      last_beat[write_buffer] <= beat_index;
    end
  end

  // accept a beat every second cycle while the next buffer is free
  always_ff @(posedge clk) begin
    if (reset_early) begin
      rb_tready <= 1'b0;
    end else begin
      rb_tready <= ~reset & ~clearing & ~transfer & ~closed_next[write_buffer_next];
    end
  end

  // write entry 0, hold entry 1
  // Data is loaded whenever rb_tready is high, which keeps rb_tvalid off these enables.
  always_ff @(posedge clk) begin
    if (rb_tready) begin
      list_write_data <= {rb_tuser[1:0], rb_tdata[31:0]};
      hold_entry <= {rb_tuser[3:2], rb_tdata[63:32]};
    end else if (second_pending) begin
      list_write_data <= hold_entry;
    end
  end

  // drive each pair-list buffer from the writer or the reader
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_next[b] = (transfer | second_pending) & (write_buffer == 1'(b));
    assign read_next[b] = read_issue & (read_buffer == 1'(b));
    assign writer_owns[b] = (write_buffer == 1'(b)) & ~closed[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        list_enable[b] <= 1'b0;
        list_write[b] <= 1'b0;
      end else begin
        list_enable[b] <= write_next[b] | read_next[b];
        list_write[b] <= write_next[b];
      end
    end

    // the writer owns a buffer until it is closed, and the reader reads only closed ones
    always_ff @(posedge clk) begin
      if (writer_owns[b]) begin
        list_address[b] <= write_address;
      end else if (read_next[b]) begin
        list_address[b] <= read_index;
      end
    end
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      entry_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_buffer <= read_buffer;
    data_buffer <= read_pending_buffer;
  end

  assign entry_data = data_buffer ? list_read_data_1 : list_read_data_0;

endmodule
