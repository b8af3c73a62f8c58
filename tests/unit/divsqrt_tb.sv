// Vector testbench for the divide and square-root unit.
`timescale 1ns / 1ps

module divsqrt_tb;

  localparam int DEPTH = 1 << 17;
  localparam int LATENCY = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         op = 1'b0;
  logic [31:0]  x = '0;
  logic [31:0]  pivot_floor = 32'h3F80_0000;
  logic         busy;
  logic         done;
  logic [31:0]  result;
  logic         clamped;
  logic         nonfinite;

  kf_divsqrt dut (.*);

  always #3.2255 clk = !clk;

  logic [139:0] vectors [DEPTH];
  int           count;
  int           accepted = 0;
  int           accept_cycle = 0;
  int           checked = 0;
  int           passed = 0;
  int           failed = 0;
  int           missing = 0;
  int           cycle = 0;
  logic [31:0]  last_result = '0;
  logic         seen_done = 1'b0;
  string        file;

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ACCEPT MONITOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 0;
    end else if (start && !busy) begin
      accept_cycle <= cycle;
      accepted <= accepted + 1;
    end
  end

  // CHECKER
  always_ff @(posedge clk) begin
    if (done) begin
      if (checked >= accepted) begin
        failed <= failed + 1;
        $display("FAIL unexpected done in cycle %0d", cycle);
      end else if (result !== vectors[checked + 1][39:8] || clamped !== vectors[checked + 1][4]
                   || nonfinite !== vectors[checked + 1][0] || cycle != accept_cycle + LATENCY) begin
        failed <= failed + 1;
        if (failed < 20) begin
          $display("FAIL %0d: op=%0d x=%08x pivot=%08x got %08x/%0d/%0d in cycle %0d, expected %08x/%0d/%0d in cycle %0d",
                   checked, vectors[checked + 1][136], vectors[checked + 1][135:104], vectors[checked + 1][103:72],
                   result, clamped, nonfinite, cycle, vectors[checked + 1][39:8],
                   vectors[checked + 1][4], vectors[checked + 1][0], accept_cycle + LATENCY);
        end
      end else begin
        passed <= passed + 1;
      end
      checked <= checked + 1;
      last_result <= result;
      seen_done <= 1'b1;
    end else if (seen_done && result !== last_result) begin
      failed <= failed + 1;
      $display("FAIL result changed without done in cycle %0d", cycle);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "tests/cases/divsqrt_vectors.hex";
    end
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count >= DEPTH) begin
      $fatal(1, "no vectors read from %s", file);
    end

    // only op 0 (reciprocal) and op 1 (square root) exist
    for (int i = 1; i <= count; i++) begin
      if (vectors[i][139:137] != 3'd0 || vectors[i][71:40] != 32'd0) begin
        $fatal(1, "vector %0d of %s has op %0d or a nonzero field in bits 71:40", i - 1, file, vectors[i][139:136]);
      end
    end

    // reset
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // a reset in flight drops the operation
    start <= 1'b1;
    op <= 1'b1;
    x <= 32'h4080_0000;
    @(posedge clk);
    start <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (LATENCY + 2) @(posedge clk);
    if (accepted != 0 || checked != 0 || busy) begin
      $fatal(1, "reset did not clear the operation");
    end

    for (int i = 0; i < count; i++) begin
      start <= 1'b1;
      op <= vectors[i + 1][136];
      x <= vectors[i + 1][135:104];
      pivot_floor <= vectors[i + 1][103:72];
      @(posedge clk);
      start <= 1'b0;

      // starts while busy are ignored
      for (int wait_cycles = 1; wait_cycles < LATENCY; wait_cycles++) begin
        if ($urandom_range(9) == 0) begin
          start <= 1'b1;
          x <= $urandom;
          op <= 1'($urandom_range(1));
        end else begin
          start <= 1'b0;
        end
        @(posedge clk);
      end
      start <= 1'b0;
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3)) @(posedge clk);
      end
    end
    repeat (LATENCY + 3) @(posedge clk);

    if (checked != count) begin
      missing = count - checked;
      $display("FAIL %0d results missing", missing);
    end
    $display("%0d passed, %0d failed", passed, failed + missing);
    if (failed + missing != 0) begin
      $fatal(1, "divsqrt vectors failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200ms;
    $fatal(1, "watchdog");
  end

endmodule
