// Conversion unit testbench

module tb_fix2fp;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic [63:0] in_value;
  logic [7:0] in_scale;
  logic [2:0] in_flags;
  logic [31:0] result;

  logic [63:0] values[$];
  logic [7:0] scales[$];
  logic [2:0] flag_sets[$];

  wge_fix2fp dut (
    .clk(clk),
    .in_value(in_value),
    .in_scale(in_scale),
    .in_flags(in_flags),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    string input_file;
    string output_file;
    int fd_in;
    int fd_out;
    logic [63:0] value;
    logic [7:0] scale;
    logic [2:0] flags;

    if (!$value$plusargs("in=%s", input_file) || !$value$plusargs("out=%s", output_file)) begin
      $display("[tb] missing +in= or +out=");
      $fatal(1);
    end

    // read every vector
    fd_in = $fopen(input_file, "r");
    if (fd_in == 0) begin
      $display("[tb] cannot open %s", input_file);
      $fatal(1);
    end
    while ($fscanf(fd_in, "%h %h %h", value, scale, flags) == 3) begin
      values.push_back(value);
      scales.push_back(scale);
      flag_sets.push_back(flags);
    end
    $fclose(fd_in);
    $display("[tb] %0d vectors read", values.size());

    // drive one vector a cycle and collect results LATENCY cycles later
    fd_out = $fopen(output_file, "w");
    for (int i = 0; i < values.size() + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) begin
        $fdisplay(fd_out, "%08x", result);
      end
      if (i < values.size()) begin
        in_value = values[i];
        in_scale = scales[i];
        in_flags = flag_sets[i];
      end
      if (i % 5000 == 0) begin
        $display("[tb] vector %0d", i);
      end
    end
    $fclose(fd_out);
    $display("[tb] done");
    $finish;
  end

endmodule
