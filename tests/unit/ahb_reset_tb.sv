// Testbench for transfers cut by a reset of the AHB slave, against a slow core side.
`timescale 1ns / 1ps

module ahb_reset_tb;

  localparam int WORDS = 64;
  localparam int ERROR_WORD = 3;         // the core side answers this word with host_error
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
  logic        host_error = 1'b0;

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
    .host_error    (host_error)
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
  // the fields that the slave holds until host_done. An access to ERROR_WORD is answered
  // with host_error and has no effect.
  int          access_cycles = 0;
  int          countdown = 0;
  logic        core_busy = 1'b0;
  logic [31:0] memory [WORDS];
  int          performed [WORDS];

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_busy <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done <= 1'b0;
      host_error <= 1'b0;
      if (host_valid) begin
        core_busy <= 1'b1;
        countdown = access_cycles;
      end else if (core_busy) begin
        if (countdown == 0) begin
          if (host_address[7:2] == 6'(ERROR_WORD)) begin
            host_error <= 1'b1;
          end else if (host_write) begin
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
  int core_cut_okay = 0;       // outcomes of A in the core reset trials
  int core_cut_error = 0;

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
  // finished is set only for a well-formed end: OKAY after wait states with ahb_hresp low,
  // or the two-cycle ERROR, whose first cycle has ahb_hresp high and ahb_hreadyout low.
  task automatic data_phase(input string name, output logic [31:0] read_data, output logic response,
                            output logic finished);
    int cycles;
    logic wait_response;
    cycles = 0;
    finished = 1'b0;
    wait_response = 1'b0;
    while (cycles < FINISH_LIMIT && ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        fail($sformatf("%s: ahb_hresp is %b in a wait state", name, ahb_hresp));
        return;
      end
      wait_response = ahb_hresp;
      @(negedge fabric_clk);
      cycles++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("%s: not finished", name));
      return;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (response === 1'b1 && (cycles == 0 || wait_response !== 1'b1)) begin
      fail($sformatf("%s: one-cycle ERROR", name));
    end else if (response === 1'b0 && wait_response !== 1'b0) begin
      fail($sformatf("%s: OKAY after a cycle with ahb_hresp high", name));
    end else if (response === 1'b0 || response === 1'b1) begin
      finished = 1'b1;
    end else begin
      fail($sformatf("%s: ahb_hresp is %b at the end", name, response));
    end
    @(negedge fabric_clk);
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
    data_phase({name, ": B"}, read_data, response, finished);

    if (!finished) begin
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

  // ONE CORE RESET
  // Transfer A (kind 0 a read of word 1, 1 a write of word 1, 2 a read of ERROR_WORD) is
  // cut by a core reset alone of the minimum length, offset_ns after the falling edge
  // cut_cycles into its data phase. A ends OKAY only if the core performed it, with the
  // value read, and an access the core answers with host_error never ends OKAY. Any ERROR
  // is the two-cycle response, and the port answers throughout: transfer B, a read of
  // word 2 with its address phase six cycles after the release, is served normally.
  task automatic core_cut_trial(input int trial, input int a_kind, input int cut_cycles, input real offset_ns);
    logic [31:0] read_data;
    logic        response;
    logic        finished;
    logic        a_write;
    int          a_word;
    logic [31:0] a_data;
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    string       name;

    a_write = a_kind == 1;
    a_word = a_kind == 2 ? ERROR_WORD : 1;
    name = $sformatf("core reset trial %0d (core half period %0.3f ns, access %0d, %s of word %0d, cut at %0d + %0.1f ns)",
                     trial, core_half, access_cycles, a_write ? "write" : "read", a_word, cut_cycles, offset_ns);
    fill_memory(trial);
    a_data = {16'(trial), 16'hA0A0};
    a_expected = memory[a_word];
    b_expected = memory[2];

    @(negedge fabric_clk);
    address_phase(a_write, 16'(4 * a_word), a_data);
    fork
      begin
        repeat (cut_cycles) @(negedge fabric_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
        #30.0;
        core_rst_n = 1'b1;
      end
      data_phase({name, ": A"}, read_data, response, finished);
    join

    if (finished) begin
      if (response === 1'b0) core_cut_okay++;
      else core_cut_error++;
    end
    if (finished && response === 1'b0) begin
      if (a_kind == 2) begin
        fail($sformatf("%s: A got OKAY from an access the core answered with an error", name));
      end else if (performed[a_word] != 1) begin
        fail($sformatf("%s: A got OKAY, performed %0d times", name, performed[a_word]));
      end else if (!a_write && read_data !== a_expected) begin
        fail($sformatf("%s: A read %h with OKAY, expected %h", name, read_data, a_expected));
      end else if (a_write && memory[a_word] !== a_data) begin
        fail($sformatf("%s: word %0d holds %h after A wrote %h with OKAY", name, a_word, memory[a_word], a_data));
      end
    end
    if (performed[a_word] > 1) begin
      fail($sformatf("%s: A performed %0d times", name, performed[a_word]));
    end

    repeat (6) @(negedge fabric_clk);
    address_phase(1'b0, 16'h0008, 32'd0);
    data_phase({name, ": B"}, read_data, response, finished);
    if (finished && (response !== 1'b0 || read_data !== b_expected || performed[2] != 1)) begin
      fail($sformatf("%s: B got %s with %h, expected OKAY with %h, performed %0d times", name,
                     response ? "ERROR" : "OKAY", read_data, b_expected, performed[2]));
    end
  endtask

  initial begin
    real  halves [3] = '{3.2255, 12.5, 21.0};
    real  offsets [4] = '{1.0, 4.5, 5.5, 8.0};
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

    // normal read, and an access that the core answers with an error
    fill_memory(0);
    address_phase(1'b0, 16'h0008, 32'd0);
    data_phase("normal read", read_data, response, finished);
    if (!finished || response !== 1'b0 || read_data !== memory[2]) begin
      fail("normal read");
    end
    address_phase(1'b0, 16'(4 * ERROR_WORD), 32'd0);
    data_phase("error read", read_data, response, finished);
    if (!finished || response !== 1'b1 || performed[ERROR_WORD] != 1) begin
      fail("error read");
    end

    trial = 1;
    foreach (halves[h]) begin
      int failures_before;
      failures_before = failures;
      core_cut_okay = 0;
      core_cut_error = 0;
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
          foreach (offsets[o]) begin
            for (int kind = 0; kind < 3; kind++) begin
              core_cut_trial(trial, kind, cut, offsets[o]);
              trial++;
            end
          end
        end
      end
      $display("core half period %0.3f ns: %0d failures; transfers cut by a core reset alone: %0d OKAY, %0d ERROR",
               core_half, failures - failures_before, core_cut_okay, core_cut_error);
    end

    if (failures != 0) begin
      $fatal(1, "ahb_reset_tb: %0d failures in %0d trials", failures, trial - 1);
    end
    $display("PASS ahb_reset_tb, %0d trials", trial - 1);
    $finish;
  end

endmodule
