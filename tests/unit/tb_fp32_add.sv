// Adder unit testbench

module tb_fp32_add;

  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] result;

  logic [31:0] a_values[$];
  logic [31:0] b_values[$];

  wge_fp32_add dut (
    .clk(clk),
    .in_a(in_a),
    .in_b(in_b),
    .result(result)
  );

  always #1 clk = ~clk;

  initial begin
    string input_file;
    string output_file;
    int fd_in;
    int fd_out;
    logic [31:0] a;
    logic [31:0] b;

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
    while ($fscanf(fd_in, "%h %h", a, b) == 2) begin
      a_values.push_back(a);
      b_values.push_back(b);
    end
    $fclose(fd_in);
    $display("[tb] %0d vectors read", a_values.size());

    // drive one pair a cycle and collect results LATENCY cycles later
    fd_out = $fopen(output_file, "w");
    for (int i = 0; i < a_values.size() + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) begin
        $fdisplay(fd_out, "%08x", result);
      end
      if (i < a_values.size()) begin
        in_a = a_values[i];
        in_b = b_values[i];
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
