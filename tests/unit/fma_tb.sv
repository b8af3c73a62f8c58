// Vector testbench for the FP32 fused multiply-add.
`timescale 1ns / 1ps

module fma_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [31:0]  a = '0;
  logic [31:0]  b = '0;
  logic [31:0]  c = '0;
  logic         neg = 1'b0;
  logic         out_valid;
  logic [31:0]  d;
  logic         nonfinite;

  kf_fma dut (.*);

  always #3.2255 clk = !clk;

  logic [135:0] vectors [DEPTH];
  int           issue_cycle [DEPTH];
  int           sampled = 0;
  int           count;
  int           issued = 0;
  int           checked = 0;
  int           passed = 0;
  int           failed = 0;
  int           missing = 0;
  int           cycle = 0;
  int           gap_percent;
  string        file;

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ISSUE MONITOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 0;
    end else if (in_valid) begin
      issue_cycle[sampled] <= cycle;
      sampled <= sampled + 1;
    end
  end

  // CHECKER
  always_ff @(posedge clk) begin
    if (out_valid) begin
      if (checked >= sampled) begin
        failed <= failed + 1;
        $display("FAIL unexpected result %08x in cycle %0d", d, cycle);
      end else if (d !== vectors[checked + 1][35:4] || nonfinite !== vectors[checked + 1][0] || cycle != issue_cycle[checked] + LATENCY) begin
        failed <= failed + 1;
        if (failed < 20) begin
          $display("FAIL %0d: a=%08x b=%08x c=%08x neg=%0d got %08x/%0d in cycle %0d, expected %08x/%0d in cycle %0d",
                   checked, vectors[checked + 1][131:100], vectors[checked + 1][99:68], vectors[checked + 1][67:36],
                   vectors[checked + 1][132], d, nonfinite, cycle, vectors[checked + 1][35:4], vectors[checked + 1][0],
                   issue_cycle[checked] + LATENCY);
        end
      end else begin
        passed <= passed + 1;
      end
      checked <= checked + 1;
    end
  end

  task automatic issue(input int index);
    a <= vectors[index + 1][131:100];
    b <= vectors[index + 1][99:68];
    c <= vectors[index + 1][67:36];
    neg <= vectors[index + 1][132];
    in_valid <= 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "tests/cases/fma_vectors.hex";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count >= DEPTH) begin
      $fatal(1, "no vectors read from %s", file);
    end

    // reset
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // a reset in flight drops every result
    for (int i = 0; i < 3; i++) begin
      issue(i);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (LATENCY + 2) @(posedge clk);

    // first half back to back, second half with random gaps
    while (issued < count) begin
      if (issued >= count / 2 && $urandom_range(99) < gap_percent) begin
        in_valid <= 1'b0;
      end else begin
        issue(issued);
        issued++;
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(posedge clk);

    if (checked != count) begin
      missing = count - checked;
      $display("FAIL %0d results missing", missing);
    end
    $display("%0d passed, %0d failed", passed, failed + missing);
    if (failed + missing != 0) begin
      $fatal(1, "fma vectors failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $fatal(1, "watchdog");
  end

endmodule
