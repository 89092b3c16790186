// Pair gather

module wge_gather #(
  parameter int COLUMNS = 8
) (
  input  logic clk,
  input  logic reset,

  output logic entry_read,
  input  logic entry_available,
  input  logic entry_valid,
  input  logic [33:0] entry_data,

  input  logic [1:0] tile_loaded,
  input  logic [1:0][7:0] tile_scale,
  output logic tile_read,
  output logic tile_read_buffer,
  output logic [7:0] tile_input_point,
  output logic [7:0] tile_output_point,
  output logic tile_release,
  output logic tile_release_buffer,
  input  logic [63:0] feature_read_data_0,
  input  logic [63:0] feature_read_data_1,
  input  logic [63:0] gradient_read_data_0,
  input  logic [63:0] gradient_read_data_1,

  output logic in_valid,
  output logic [63:0] in_feature,
  output logic [8*COLUMNS-1:0] in_gradient,
  output logic in_close,
  output logic [4:0] in_offset,
  output logic [7:0] in_scale,
  input  logic drain_start,
  input  logic draining,
  input  logic flush_idle,

  output logic readout_start,
  input  logic readout_done,

  output logic pair_enter,
  output logic starved,
  output logic pair_outside_run,
  output logic reserved_code,
  output logic tile_held,
  output logic run_open,
  output logic close_pending,
  output logic readout_active
);

  // Five entries: three in flight from the read to the queue, and two to spare for a cycle that pops two
  localparam int QUEUE_DEPTH = 5;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int DRAIN_CYCLES = 2 * COLUMNS;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  localparam logic [2:0] CODE_UNUSED = 3'd0;
  localparam logic [2:0] CODE_START = 3'd1;
  localparam logic [2:0] CODE_CONTINUE = 3'd2;
  localparam logic [2:0] CODE_END_OF_TILE = 3'd3;
  localparam logic [2:0] CODE_READOUT = 3'd4;

  localparam logic [1:0] READOUT_IDLE = 2'd0;
  localparam logic [1:0] READOUT_WAIT = 2'd1;
  localparam logic [1:0] READOUT_STREAM = 2'd2;

  logic [QUEUE_DEPTH-1:0][33:0] queue_entry;
  logic [POINTER_WIDTH-1:0] queue_head;
  logic [POINTER_WIDTH-1:0] queue_next;
  logic [POINTER_WIDTH-1:0] queue_tail;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic request_pending;
  logic incoming_marker;
  logic push;

  logic [33:0] head;
  logic [33:0] next;
  logic next_is_pair;
  logic head_valid;
  logic head_marker;
  logic [1:0] head_pairs;
  logic [2:0] head_code;
  logic [4:0] head_offset;
  logic head_needs_tile;

  logic tile_buffer;
  logic tile_ok;
  logic second_half;
  logic [4:0] run_offset;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic drain_block;
  logic [1:0] readout_state;

  logic pop;
  logic pop_next;
  logic use_next;
  logic issue_pair;
  logic issue_close;
  logic issue_release;
  logic pair_select;
  logic open_run;
  logic end_run;
  logic take_readout;
  logic [15:0] selected_pair;

  logic stage_valid;
  logic stage_close;
  logic stage_release;
  logic stage_buffer;
  logic [4:0] stage_offset;
  logic [7:0] stage_scale;
  logic read_buffer;
  logic decode_valid;

  // advance a queue pointer by up to two entries around the ring
  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer,
                                                       input logic [1:0] step);
    logic [POINTER_WIDTH:0] sum;
    sum = (POINTER_WIDTH+1)'(pointer) + (POINTER_WIDTH+1)'(step);
    return (sum >= (POINTER_WIDTH+1)'(QUEUE_DEPTH)) ? POINTER_WIDTH'(sum - (POINTER_WIDTH+1)'(QUEUE_DEPTH))
                                                      : POINTER_WIDTH'(sum);
  endfunction

  // prefetch entries while the queue has room for every read in flight, counting the entries that
  // this cycle pops, so that the reads keep pace with a cycle that pops two
  assign entry_read = entry_available & (4'(queue_count) + 4'(request_pending) + 4'(entry_valid)
                                         < 4'(QUEUE_DEPTH) + 4'(pop) + 4'(pop_next));

  // drop unused and reserved markers on arrival
  assign incoming_marker = (entry_data[33:32] == 2'b00);
  assign push = entry_valid & (~incoming_marker | ((entry_data[2:0] != CODE_UNUSED) & (entry_data[2:0] <= CODE_READOUT)));
  assign reserved_code = entry_valid & incoming_marker & (entry_data[2:0] > CODE_READOUT);

  // keep the queue in a ring, so a pop moves only the head pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      request_pending <= 1'b0;
    end else begin
      queue_head <= advance(queue_head, {1'b0, pop} + {1'b0, pop_next});
      queue_tail <= advance(queue_tail, {1'b0, push});
      queue_count <= queue_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop) - COUNT_WIDTH'(pop_next);
      request_pending <= entry_read;
    end
  end

  // store arriving entries at the tail
  // Every arriving entry is written and only a kept one advances the tail, which keeps the marker
  // decode off the write enables. The selects here and at the head name each entry, so that a pointer
  // value past the last entry, which never occurs, leaves nothing undefined for the equivalence proof.
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (entry_valid & (queue_tail == POINTER_WIDTH'(index))) begin
        queue_entry[index] <= entry_data;
      end
    end
  end

  // decode the head entry
  assign queue_next = advance(queue_head, 2'd1);
  always_comb begin
    head = '0;
    next = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_head == POINTER_WIDTH'(index)) begin
        head = queue_entry[index];
      end
      if (queue_next == POINTER_WIDTH'(index)) begin
        next = queue_entry[index];
      end
    end
  end
  assign head_valid = (queue_count != '0);
  assign next_is_pair = (queue_count > COUNT_WIDTH'(1)) & (next[33:32] != 2'b00);
  assign head_pairs = head[33:32];
  assign head_marker = (head_pairs == 2'b00);
  assign head_code = head[2:0];
  assign head_offset = head[12:8];
  assign head_needs_tile = ~head_marker | (head_code == CODE_START) | (head_code == CODE_CONTINUE) | (head_code == CODE_END_OF_TILE);

  assign tile_ok = tile_loaded[tile_buffer];
  assign drain_block = (drain_count != '0);

  // act on the head entry
  // An offset start that opens a run issues the first pair of the entry behind it in the same cycle.
  always_comb begin
    pop = 1'b0;
    pop_next = 1'b0;
    use_next = 1'b0;
    issue_pair = 1'b0;
    issue_close = 1'b0;
    issue_release = 1'b0;
    open_run = 1'b0;
    end_run = 1'b0;
    take_readout = 1'b0;
    pair_outside_run = 1'b0;
    if (head_valid & (readout_state == READOUT_IDLE)) begin
      if (~head_marker) begin
        if (tile_ok & ~run_open) begin
          pop = 1'b1;
          pair_outside_run = 1'b1;
        end else if (tile_ok & ~drain_block) begin
          issue_pair = 1'b1;
          pop = (head_pairs != 2'b11) | second_half;
        end
      end else if ((head_code == CODE_START) | (head_code == CODE_CONTINUE)) begin
        if (tile_ok & ~run_open) begin
          pop = 1'b1;
          open_run = 1'b1;
          use_next = next_is_pair & ~drain_block;
          issue_pair = use_next;
          pop_next = use_next & (next[33:32] != 2'b11);
        end else if (tile_ok & ~drain_block) begin
          pop = 1'b1;
          open_run = 1'b1;
          issue_close = 1'b1;
        end
      end else if (head_code == CODE_END_OF_TILE) begin
        if (tile_ok & ~run_open) begin
          pop = 1'b1;
          issue_release = 1'b1;
        end else if (tile_ok & ~drain_block) begin
          pop = 1'b1;
          issue_release = 1'b1;
          issue_close = 1'b1;
          end_run = 1'b1;
        end
      end else begin
        if (~run_open) begin
          pop = 1'b1;
          take_readout = 1'b1;
        end else if (~drain_block) begin
          pop = 1'b1;
          take_readout = 1'b1;
          issue_close = 1'b1;
          end_run = 1'b1;
        end
      end
    end
  end

  // gather state
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_buffer <= 1'b0;
      second_half <= 1'b0;
      run_open <= 1'b0;
      drain_count <= '0;
      close_pending <= 1'b0;
      readout_state <= READOUT_IDLE;
    end else begin
      tile_buffer <= tile_buffer ^ issue_release;
      if (use_next) begin
        second_half <= ~pop_next;
      end else if (pop) begin
        second_half <= 1'b0;
      end else if (issue_pair) begin
        second_half <= 1'b1;
      end
      if (open_run) begin
        run_open <= 1'b1;
      end else if (end_run) begin
        run_open <= 1'b0;
      end
      if (issue_close) begin
        drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
      end else if (drain_block) begin
        drain_count <= drain_count - 1'b1;
      end
      if (issue_close) begin
        close_pending <= 1'b1;
      end else if (drain_start) begin
        close_pending <= 1'b0;
      end
      case (readout_state)
        READOUT_IDLE: begin
          if (take_readout) begin
            readout_state <= READOUT_WAIT;
          end
        end
        READOUT_WAIT: begin
          if (readout_start) begin
            readout_state <= READOUT_STREAM;
          end
        end
        default: begin
          if (readout_done) begin
            readout_state <= READOUT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (open_run) begin
      run_offset <= head_offset;
    end
  end

  // start the readout once every run ahead of it is written back
  assign readout_start = (readout_state == READOUT_WAIT) & ~close_pending & ~draining & flush_idle;

  // address the tiles with the selected pair
  assign pair_select = use_next ? (next[33:32] == 2'b10) : ((head_pairs == 2'b10) | second_half);
  assign selected_pair = use_next ? (pair_select ? next[31:16] : next[15:0]) : (pair_select ? head[31:16] : head[15:0]);
  assign tile_read = issue_pair;
  assign tile_read_buffer = tile_buffer;
  assign tile_input_point = selected_pair[7:0];
  assign tile_output_point = selected_pair[15:8];

  // carry pairs and markers through the tile read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
      stage_release <= 1'b0;
      in_valid <= 1'b0;
      in_close <= 1'b0;
      tile_release <= 1'b0;
      decode_valid <= 1'b0;
      pair_enter <= 1'b0;
    end else begin
      stage_valid <= issue_pair;
      stage_close <= issue_close;
      stage_release <= issue_release;
      in_valid <= stage_valid;
      in_close <= stage_close;
      tile_release <= stage_release;
      decode_valid <= in_valid;
      pair_enter <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_buffer <= tile_buffer;
    stage_offset <= run_offset;
    stage_scale <= tile_scale[tile_buffer];
    read_buffer <= stage_buffer;
    in_offset <= stage_offset;
    in_scale <= stage_scale;
  end

  assign tile_release_buffer = read_buffer;

  // select the active buffer's read data
  assign in_feature = read_buffer ? feature_read_data_1 : feature_read_data_0;
  assign in_gradient = read_buffer ? gradient_read_data_1[8*COLUMNS-1:0] : gradient_read_data_0[8*COLUMNS-1:0];

  // report starvation and state
  assign starved = (readout_state != READOUT_IDLE)
                 | take_readout
                 | (~head_valid & ~request_pending & ~entry_valid & ~entry_available)
                 | (head_valid & head_needs_tile & ~tile_ok);
  assign tile_held = tile_ok;
  assign readout_active = (readout_state != READOUT_IDLE);

endmodule
