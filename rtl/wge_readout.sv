// Gradient readout and bank port sharing

module wge_readout (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,

  output logic grad_tvalid,
  input  logic grad_tready,
  output logic [255:0] grad_tdata,
  output logic grad_tlast,

  input  logic readout_start,
  output logic readout_done,
  output logic clearing,

  input  logic [3:0] flush_bank_enable,
  input  logic [3:0] flush_bank_write,
  input  logic [4*6-1:0] flush_bank_address,
  input  logic [4*256-1:0] flush_bank_write_data,

  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [4*6-1:0] bank_address,
  output logic [4*256-1:0] bank_write_data,
  input  logic [4*256-1:0] bank_read_data
);

  localparam logic [4:0] LAST_OFFSET = 5'd26;
  localparam int SLOTS = 2;

  logic readout_clk;
  logic streaming;
  logic [5:0] clear_index;

  logic [4:0] read_offset;
  logic [2:0] read_column;
  logic reads_done;
  logic read_final;
  logic issue_read;
  logic [1:0] read_bank;
  logic [5:0] read_address;

  logic read_1;
  logic read_2;
  logic read_last_1;
  logic read_last_2;
  logic [1:0] read_bank_1;
  logic [1:0] read_bank_2;
  logic [5:0] read_address_1;

  logic [3:0] readout_enable;
  logic [3:0] readout_write;
  logic [3:0][5:0] readout_address;

  logic leaving;
  logic out_free;
  logic load_out_from_skid;
  logic load_out_from_read;
  logic load_skid;
  logic skid_valid;
  logic skid_last;
  logic [255:0] skid_data;
  logic [255:0] arriving_data;

  // clear every bank word after reset, four banks at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 6'd1;
      clearing <= (clear_index != 6'd63);
    end
  end

  // walk the words in order of offset, then column
  assign read_bank = read_column[1:0];
  assign read_address = {read_offset, read_column[2]};
  assign read_final = (read_offset == LAST_OFFSET) & (read_column == 3'd7);
  assign leaving = grad_tvalid & grad_tready;

  // read only what the output register and the skid buffer can hold
  assign issue_read = streaming & ~reads_done
                    & (3'(grad_tvalid) + 3'(skid_valid) + 3'(read_1) + 3'(read_2) < 3'(SLOTS) + 3'(leaving));

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      reads_done <= 1'b0;
      read_offset <= '0;
      read_column <= '0;
    end else if (readout_start) begin
      streaming <= 1'b1;
      reads_done <= 1'b0;
      read_offset <= '0;
      read_column <= '0;
    end else begin
      if (readout_done) begin
        streaming <= 1'b0;
      end
      if (issue_read) begin
        reads_done <= read_final;
        read_column <= read_column + 3'd1;
        if (read_column == 3'd7) begin
          read_offset <= read_offset + 5'd1;
        end
      end
    end
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= issue_read;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    read_last_1 <= read_final;
    read_last_2 <= read_last_1;
    read_bank_1 <= read_bank;
    read_bank_2 <= read_bank_1;
    read_address_1 <= read_address;
  end

  // schedule reads and clears
  // A word is cleared in the cycle after its read, when the next read has moved to another bank.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        readout_enable[b] <= 1'b0;
        readout_write[b] <= 1'b0;
      end else if (clearing) begin
        readout_enable[b] <= 1'b1;
        readout_write[b] <= 1'b1;
      end else if (issue_read & (read_bank == 2'(b))) begin
        readout_enable[b] <= 1'b1;
        readout_write[b] <= 1'b0;
      end else begin
        readout_enable[b] <= read_1 & (read_bank_1 == 2'(b));
        readout_write[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        readout_address[b] <= clear_index;
      end else if (issue_read & (read_bank == 2'(b))) begin
        readout_address[b] <= read_address;
      end else begin
        readout_address[b] <= read_address_1;
      end
    end

    // share the bank with the flush, which is idle whenever the readout owns it
    assign bank_enable[b] = flush_bank_enable[b] | readout_enable[b];
    assign bank_write[b] = readout_enable[b] ? readout_write[b] : flush_bank_write[b];
    assign bank_address[6*b +: 6] = readout_enable[b] ? readout_address[b] : flush_bank_address[6*b +: 6];
    assign bank_write_data[256*b +: 256] = readout_enable[b] ? 256'd0 : flush_bank_write_data[256*b +: 256];
  end

  // output register and skid buffer
  assign arriving_data = bank_read_data[256*read_bank_2 +: 256];
  assign out_free = leaving | ~grad_tvalid;
  assign load_out_from_skid = out_free & skid_valid;
  assign load_out_from_read = out_free & ~skid_valid & read_2;
  assign load_skid = read_2 & ~load_out_from_read;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      grad_tvalid <= 1'b0;
    end else if (out_free) begin
      grad_tvalid <= ~reset & (skid_valid | read_2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      grad_tlast <= 1'b0;
    end else begin
      if (load_skid) begin
        skid_valid <= 1'b1;
        skid_last <= read_last_2;
      end else if (load_out_from_skid) begin
        skid_valid <= 1'b0;
      end
      if (load_out_from_skid) begin
        grad_tlast <= skid_last;
      end else if (load_out_from_read) begin
        grad_tlast <= read_last_2;
      end
    end
  end

  assign readout_done = leaving & grad_tlast;

  // gate the data registers outside a readout
  wge_clock_gate u_gate (
    .clk(clk),
    .enable(streaming | reset),
    .test_enable(scan_en),
    .gated_clk(readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (load_out_from_skid) begin
      grad_tdata <= skid_data;
    end else if (load_out_from_read) begin
      grad_tdata <= arriving_data;
    end
    if (load_skid) begin
      skid_data <= arriving_data;
    end
  end

endmodule
