// Register file and performance counters

module wge_regs (
  input  logic clk,
  input  logic reset,
  input  logic ring_reset,

  input  logic access_request,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [31:0] access_write_data,
  output logic access_acknowledge,
  output logic [31:0] access_read_data,
  output logic [1:0] access_status,

  input  logic pair_enter,
  input  logic drain_start,
  input  logic draining,
  input  logic starved,
  input  logic pair_outside_run,
  input  logic reserved_code,

  input  logic clearing,
  input  logic tile_held,
  input  logic run_open,
  input  logic flush_busy,
  input  logic readout_active,
  input  logic list_waiting
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
  localparam logic [7:0] ADDRESS_PERF_PAIRS = 8'h08;
  localparam logic [7:0] ADDRESS_PERF_RUNS = 8'h09;
  localparam logic [7:0] ADDRESS_PERF_BUSY = 8'h0A;
  localparam logic [7:0] ADDRESS_PERF_STALL_MAX = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h5747_4501;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic request_seen;
  logic ring_in_reset;
  logic armed;
  logic take;
  logic write_take;
  logic mapped;
  logic [31:0] read_value;

  logic [31:0] scratch;
  logic [1:0] error;
  logic [1:0] error_clear;
  logic counter_clear;

  logic enter_event;
  logic drain_start_event;
  logic draining_event;
  logic starved_event;
  logic started;
  logic pair_since_drain;
  logic busy;
  logic boundary;
  logic [2:0] count_increment;
  logic [2:0][31:0] count_value;
  logic [2:0] count_low_full;
  logic [31:0] perf_pairs;
  logic [31:0] perf_runs;
  logic [31:0] perf_busy;
  logic [31:0] stall_count;
  logic stall_low_full;
  logic [31:0] stall_max;

  // bring the request and the ring reset into the core
  // The request synchronizer leaves reset reading high, so a request that was raised before the reset
  // is not taken until it has been seen low.
  wge_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_to_core (
    .clk(clk),
    .reset(reset),
    .async_in(access_request),
    .sync_out(request_seen)
  );

  wge_sync u_ring_reset_to_core (
    .clk(clk),
    .reset(reset),
    .async_in(ring_reset),
    .sync_out(ring_in_reset)
  );

  // take a request only after seeing it low since reset, so none is performed twice
  assign take = request_seen & armed & ~access_acknowledge & ~ring_in_reset;
  assign write_take = take & access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (~request_seen) begin
        armed <= 1'b1;
      end
      if (ring_in_reset | ~request_seen) begin
        access_acknowledge <= 1'b0;
      end else if (take) begin
        access_acknowledge <= 1'b1;
      end
    end
  end

  // read the addressed register
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = '0;
      ADDRESS_STATUS: read_value = {26'd0, list_waiting, readout_active, flush_busy, run_open, tile_held, clearing};
      ADDRESS_ERROR: read_value = {30'd0, error};
      ADDRESS_OVERFLOW: read_value = '0;
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_PERF_PAIRS: read_value = perf_pairs;
      ADDRESS_PERF_RUNS: read_value = perf_runs;
      ADDRESS_PERF_BUSY: read_value = perf_busy;
      ADDRESS_PERF_STALL_MAX: read_value = stall_max;
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_read_data <= read_value;
      access_status <= mapped ? STATUS_DONE : STATUS_NO_REGISTER;
    end
  end

  // writable registers
  // The clears act one cycle after the access, which no ring read can observe.
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_clear <= 1'b0;
      error_clear <= '0;
    end else begin
      counter_clear <= write_take & (access_address == ADDRESS_CONTROL) & access_write_data[0];
      error_clear <= (write_take & (access_address == ADDRESS_ERROR)) ? access_write_data[1:0] : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
      error <= '0;
    end else begin
      if (write_take & (access_address == ADDRESS_SCRATCH)) begin
        scratch <= access_write_data;
      end
      error[0] <= (error[0] & ~error_clear[0]) | pair_outside_run;
      error[1] <= (error[1] & ~error_clear[1]) | reserved_code;
    end
  end

  // register the events, so every count sees them one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      enter_event <= 1'b0;
      drain_start_event <= 1'b0;
      draining_event <= 1'b0;
      starved_event <= 1'b0;
    end else begin
      enter_event <= pair_enter;
      drain_start_event <= drain_start;
      draining_event <= draining;
      starved_event <= starved;
    end
  end

  // busy cycles and run boundaries
  assign busy = (started | enter_event) & (enter_event | draining_event | ~starved_event);
  assign boundary = enter_event | (drain_start_event & ~pair_since_drain);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_since_drain <= 1'b0;
    end else if (enter_event) begin
      pair_since_drain <= 1'b1;
    end else if (drain_start_event) begin
      pair_since_drain <= 1'b0;
    end
  end

  // performance counters, clear wins over increment
  assign count_increment = {busy, drain_start_event, enter_event};
  assign perf_pairs = count_value[0];
  assign perf_runs = count_value[1];
  assign perf_busy = count_value[2];

  always_ff @(posedge clk) begin
    if (reset | counter_clear) begin
      started <= 1'b0;
    end else if (enter_event) begin
      started <= 1'b1;
    end
  end

  // each counter carries into its upper half from a flag registered a cycle ahead
  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset | counter_clear) begin
        count_value[i] <= '0;
        count_low_full[i] <= 1'b0;
      end else if (count_increment[i]) begin
        count_value[i][15:0] <= count_value[i][15:0] + 16'd1;
        if (count_low_full[i]) begin
          count_value[i][31:16] <= count_value[i][31:16] + 16'd1;
        end
        count_low_full[i] <= (count_value[i][15:0] == 16'hFFFE);
      end
    end
  end

  // offset stall and its maximum
  always_ff @(posedge clk) begin
    if (reset | counter_clear | boundary) begin
      stall_count <= '0;
      stall_low_full <= 1'b0;
    end else if (busy) begin
      stall_count[15:0] <= stall_count[15:0] + 16'd1;
      if (stall_low_full) begin
        stall_count[31:16] <= stall_count[31:16] + 16'd1;
      end
      stall_low_full <= (stall_count[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | counter_clear) begin
      stall_max <= '0;
    end else if (boundary & (stall_count > stall_max)) begin
      stall_max <= stall_count;
    end
  end

endmodule
