// Register ring node

module wge_ring (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,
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

  localparam logic [2:0] LAST_BYTE = 3'd6;

  localparam logic [1:0] FRAME_FORWARD = 2'd0;
  localparam logic [1:0] FRAME_PASS = 2'd1;
  localparam logic [1:0] FRAME_TAKE = 2'd2;
  localparam logic [1:0] FRAME_DROP = 2'd3;

  localparam logic [1:0] NODE_IDLE = 2'd0;
  localparam logic [1:0] NODE_ACCESS = 2'd1;
  localparam logic [1:0] NODE_REPLY = 2'd2;

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  logic ring_data_clk;
  logic acknowledge_seen;
  logic core_in_reset;

  logic [2:0] byte_index;
  logic frame_first;
  logic frame_last;
  logic [1:0] frame_mode;
  logic [1:0] mode_now;
  logic take_byte;
  logic frame_taken;

  logic [1:0] node_state;
  logic [2:0] reply_index;
  logic [7:0] access_command;
  logic [1:0] reply_status;
  logic [31:0] reply_data;
  logic capture;
  logic refuse;

  logic tx_valid_next;
  logic [7:0] tx_data_next;
  logic [7:0] reply_byte;

  // bring the acknowledge and the core reset into the ring domain
  wge_sync u_acknowledge_to_ring (
    .clk(clk),
    .reset(reset),
    .async_in(access_acknowledge),
    .sync_out(acknowledge_seen)
  );

  wge_sync u_core_reset_to_ring (
    .clk(clk),
    .reset(reset),
    .async_in(core_reset),
    .sync_out(core_in_reset)
  );

  // frame each seven valid bytes; a frame that starts while busy is dropped whole
  assign frame_first = ring_rx_valid & (byte_index == 3'd0);
  assign frame_last = ring_rx_valid & (byte_index == LAST_BYTE);

  always_comb begin
    mode_now = frame_mode;
    if (frame_first) begin
      if (node_state != NODE_IDLE) begin
        mode_now = FRAME_DROP;
      end else if (ring_rx_data[7]) begin
        mode_now = FRAME_PASS;
      end else if (ring_rx_data[6:0] == 7'd0) begin
        mode_now = FRAME_TAKE;
      end else begin
        mode_now = FRAME_FORWARD;
      end
    end
  end

  assign take_byte = ring_rx_valid & (mode_now == FRAME_TAKE);
  assign frame_taken = take_byte & frame_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_index <= '0;
      frame_mode <= FRAME_DROP;
    end else if (ring_rx_valid) begin
      byte_index <= frame_last ? 3'd0 : byte_index + 3'd1;
      frame_mode <= mode_now;
    end
  end

  // access state: cross to the core, then reply
  assign capture = (node_state == NODE_ACCESS) & access_request & acknowledge_seen;
  assign refuse = (node_state == NODE_ACCESS) & ~capture & core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_state <= NODE_IDLE;
      access_request <= 1'b0;
      reply_index <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          reply_index <= '0;
          if (frame_taken) begin
            node_state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (capture | refuse) begin
            access_request <= 1'b0;
            node_state <= NODE_REPLY;
          end else if (~acknowledge_seen) begin
            access_request <= 1'b1;
          end
        end
        default: begin
          reply_index <= reply_index + 3'd1;
          if (reply_index == LAST_BYTE) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // gate the held frame and reply registers while the node is quiet
  wge_clock_gate u_gate (
    .clk(clk),
    .enable(ring_rx_valid | (node_state != NODE_IDLE) | reset),
    .test_enable(scan_en),
    .gated_clk(ring_data_clk)
  );

  // hold the taken request stable for the core
  always_ff @(posedge ring_data_clk) begin
    if (take_byte) begin
      case (byte_index)
        3'd1: access_command <= ring_rx_data;
        3'd2: access_address <= ring_rx_data;
        3'd3: access_write_data[7:0] <= ring_rx_data;
        3'd4: access_write_data[15:8] <= ring_rx_data;
        3'd5: access_write_data[23:16] <= ring_rx_data;
        3'd6: access_write_data[31:24] <= ring_rx_data;
        default: ;
      endcase
    end
  end

  assign access_write = access_command[0];

  // capture the reply
  // A refused read returns zero and a write echoes its data.
  always_ff @(posedge ring_data_clk) begin
    if (capture) begin
      reply_status <= access_status;
      reply_data <= access_write ? access_write_data : access_read_data;
    end else if (refuse) begin
      reply_status <= STATUS_CORE_RESET;
      reply_data <= access_write ? access_write_data : 32'd0;
    end
  end

  // send the reply, or forward what passes through
  always_comb begin
    case (reply_index)
      3'd0: reply_byte = {6'b100000, reply_status};
      3'd1: reply_byte = access_command;
      3'd2: reply_byte = access_address;
      3'd3: reply_byte = reply_data[7:0];
      3'd4: reply_byte = reply_data[15:8];
      3'd5: reply_byte = reply_data[23:16];
      default: reply_byte = reply_data[31:24];
    endcase
  end

  always_comb begin
    tx_valid_next = 1'b0;
    tx_data_next = ring_rx_data;
    if (node_state == NODE_REPLY) begin
      tx_valid_next = 1'b1;
      tx_data_next = reply_byte;
    end else if (ring_rx_valid & (mode_now == FRAME_PASS)) begin
      tx_valid_next = 1'b1;
    end else if (ring_rx_valid & (mode_now == FRAME_FORWARD)) begin
      tx_valid_next = 1'b1;
      if (frame_first) begin
        tx_data_next = {1'b0, ring_rx_data[6:0] - 7'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ring_tx_valid <= 1'b0;
    end else begin
      ring_tx_valid <= ~reset & tx_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_tx_data <= '0;
    end else begin
      ring_tx_data <= tx_data_next;
    end
  end

endmodule
