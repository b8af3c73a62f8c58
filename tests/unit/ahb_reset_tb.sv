// Testbench for transfers cut by a reset of the AHB slave, against a slow core side.
`timescale 1ns / 1ps

module ahb_reset_tb;

  localparam int WORDS = 64;
  localparam int FINISH_LIMIT = 4000;    // fabric cycles for one transfer

  // CLOCKS
  // The core clock runs at the specified period and at slower ones, since the slave must
  // not depend on the ratio of the two clocks.
  real core_half = 3.2255;
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5 fabric_clk = !fabric_clk;
  always #(core_half) core_clk = !core_clk;

  // DEVICE
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        core_rst_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        host_valid;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic        host_done = 1'b0;
  logic [31:0] host_rdata = '0;

  kf_ahb dut (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_reset_n  (core_reset_n),
    .host_valid    (host_valid),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .host_error    (1'b0)
  );

  // CORE RESET SYNCHRONIZER
  logic core_reset_stage;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_stage <= 1'b0;
      core_reset_n <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
      core_reset_n <= core_reset_stage;
    end
  end

  // CORE SIDE
  // Every access takes access_cycles core cycles and is performed in its last cycle, from
  // the fields that the slave holds until host_done.
  int          access_cycles = 0;
  int          countdown = 0;
  logic        core_busy = 1'b0;
  logic [31:0] memory [WORDS];
  int          performed [WORDS];

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_busy <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (host_valid) begin
        core_busy <= 1'b1;
        countdown = access_cycles;
      end else if (core_busy) begin
        if (countdown == 0) begin
          if (host_write) begin
            memory[host_address[7:2]] = host_wdata;
          end else begin
            host_rdata <= memory[host_address[7:2]];
          end
          performed[host_address[7:2]]++;
          host_done <= 1'b1;
          core_busy <= 1'b0;
        end else begin
          countdown--;
        end
      end
    end
  end

  // MASTER
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endtask

  task automatic address_phase(input logic write, input logic [15:0] address, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  // Called at a falling edge inside the data phase; returns at the falling edge after it.
  task automatic data_phase(output logic [31:0] read_data, output logic response, output logic finished);
    int cycles;
    cycles = 0;
    finished = 1'b0;
    while (cycles < FINISH_LIMIT && ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      cycles++;
    end
    if (ahb_hreadyout === 1'b1) begin
      read_data = ahb_hrdata;
      response = ahb_hresp;
      finished = 1'b1;
      @(negedge fabric_clk);
    end
  endtask

  task automatic fill_memory(input int trial);
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = {16'(trial), 8'hC0, 8'(word)};
      performed[word] = 0;
    end
  endtask

  // ONE CUT
  // Transfer A to word 1 is cut by an AHB reset cut_cycles falling edges into its data
  // phase, and transfer B to word 2 has its address phase in the first cycle after the
  // reset. B must be performed once, with its own data and response, and A at most once.
  task automatic cut_trial(input int trial, input logic a_write, input logic b_write, input int cut_cycles,
                           input logic core_reset);
    logic [31:0] read_data;
    logic        response;
    logic        finished;
    logic [31:0] b_data;
    logic [31:0] b_expected;
    string       name;

    name = $sformatf("trial %0d (core half period %0.3f ns, access %0d, %s A, %s B, cut at %0d%s)",
                     trial, core_half, access_cycles, a_write ? "write" : "read", b_write ? "write" : "read",
                     cut_cycles, core_reset ? ", core reset" : "");
    fill_memory(trial);
    b_data = {16'(trial), 16'hB0B0};
    b_expected = memory[2];

    @(negedge fabric_clk);
    address_phase(a_write, 16'h0004, {16'(trial), 16'hA0A0});
    repeat (cut_cycles) @(negedge fabric_clk);

    // reset for one fabric cycle, with the next address phase right after it
    ahb_hresetn = 1'b0;
    if (core_reset) core_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    if (core_reset) begin
      repeat (3) @(negedge fabric_clk);
      core_rst_n = 1'b1;
      repeat (6) @(negedge fabric_clk);
    end
    address_phase(b_write, 16'h0008, b_data);
    data_phase(read_data, response, finished);

    if (!finished) begin
      fail($sformatf("%s: B not finished", name));
      return;
    end
    if (response !== 1'b0) begin
      fail($sformatf("%s: B got ERROR", name));
    end
    if (!b_write && read_data !== b_expected) begin
      fail($sformatf("%s: B read %h, expected %h", name, read_data, b_expected));
    end
    if (b_write && memory[2] !== b_data) begin
      fail($sformatf("%s: word 2 holds %h after B wrote %h", name, memory[2], b_data));
    end
    if (performed[2] != 1) begin
      fail($sformatf("%s: B performed %0d times", name, performed[2]));
    end
    if (performed[1] > 1) begin
      fail($sformatf("%s: A performed %0d times", name, performed[1]));
    end
  endtask

  initial begin
    real  halves [3] = '{3.2255, 12.5, 21.0};
    int   accesses [5] = '{0, 2, 5, 9, 14};
    int   trial;
    int   cut_limit;
    logic [31:0] read_data;
    logic response;
    logic finished;

    repeat (4) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (8) @(negedge fabric_clk);

    // normal read
    fill_memory(0);
    address_phase(1'b0, 16'h0008, 32'd0);
    data_phase(read_data, response, finished);
    if (!finished || response !== 1'b0 || read_data !== memory[2]) begin
      fail("normal read");
    end

    trial = 1;
    foreach (halves[h]) begin
      int failures_before;
      failures_before = failures;
      core_half = halves[h];
      foreach (accesses[a]) begin
        access_cycles = accesses[a];
        cut_limit = 12 + int'((access_cycles + 6) * core_half * 2.0 / 10.0);
        for (int cut = 0; cut <= cut_limit; cut++) begin
          for (int kind = 0; kind < 4; kind++) begin
            cut_trial(trial, kind[0], kind[1], cut, 1'b0);
            trial++;
          end
          cut_trial(trial, 1'b1, 1'b0, cut, 1'b1);
          trial++;
        end
      end
      $display("core half period %0.3f ns: %0d failures", core_half, failures - failures_before);
    end

    if (failures != 0) begin
      $fatal(1, "ahb_reset_tb: %0d failures in %0d trials", failures, trial - 1);
    end
    $display("PASS ahb_reset_tb, %0d trials", trial - 1);
    $finish;
  end

endmodule
