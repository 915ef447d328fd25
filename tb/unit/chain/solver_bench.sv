// Frequency solver alone: each case from the file loads six sums, raises the
// ready pulses and reports both frequency words and their latency. A case
// marked as a restart gets new sums 40 cycles after the first ones.
module solver_bench;

  logic clk = 1'b0, rst = 1'b1, ce = 1'b1;
  logic x_ready = 1'b0, y_ready = 1'b0;
  logic signed [41:0] x_re [3], x_im [3], y_re [3], y_im [3];
  logic signed [23:0] x_frequency, y_frequency;
  logic x_done, y_done;

  frequency_solver solver (.*);

  always #5 clk = ~clk;

  longint sums [12];
  int     cycle, ready_cycle, x_latency, y_latency;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic apply_sums();
    for (int g = 0; g < 3; g++) begin
      x_re[g] = 42'(sums[2*g]);
      x_im[g] = 42'(sums[2*g+1]);
      y_re[g] = 42'(sums[6+2*g]);
      y_im[g] = 42'(sums[6+2*g+1]);
    end
  endtask

  task automatic pulse_ready();
    @(negedge clk);
    x_ready = 1'b1;
    y_ready = 1'b1;
    ready_cycle = cycle;
    @(negedge clk);
    x_ready = 1'b0;
    y_ready = 1'b0;
  endtask

  initial begin
    string path;
    int    file, count, restart, wait_cycles;
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "solver_bench: no +cases=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "solver_bench: cannot open %s", path);
    cycle = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; ; n++) begin
      count = $fscanf(file, "%d", restart);
      if (count != 1) break;
      for (int i = 0; i < 12; i++)
        if ($fscanf(file, "%d", sums[i]) != 1) $fatal(1, "solver_bench: case %0d is short", n);
      apply_sums();
      pulse_ready();
      if (restart != 0) begin
        repeat (40) @(negedge clk);
        for (int i = 0; i < 12; i++)
          if ($fscanf(file, "%d", sums[i]) != 1) $fatal(1, "solver_bench: case %0d is short", n);
        apply_sums();
        pulse_ready();
      end
      x_latency = -1;
      y_latency = -1;
      wait_cycles = 0;
      while (y_latency < 0 && wait_cycles < 400) begin
        @(posedge clk);
        #1;
        if (x_done) x_latency = cycle - ready_cycle;
        if (y_done) y_latency = cycle - ready_cycle;
        wait_cycles++;
      end
      $display("CASE %0d X %0d %0d Y %0d %0d", n, x_frequency, x_latency, y_frequency, y_latency);
      repeat (5) @(negedge clk);
    end
    $display("END");
    $finish;
  end

endmodule
