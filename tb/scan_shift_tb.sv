// Scan shift through the eight chains of a netlist with scan.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50.0;    // shift clock of both domains, 20 MHz
  localparam int REPEAT_BITS = 64;      // 0011 repeated
  localparam int RANDOM_BITS = 256;
  localparam int PATTERN_BITS = REPEAT_BITS + RANDOM_BITS;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         smp_ready;
  wire         est_valid;
  wire         est_last;
  wire         est_error;
  wire  [63:0] est_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  kf_observer dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .smp_strobe    (1'b0),
    .smp_valid     (1'b0),
    .smp_data      (64'd0),
    .smp_ready     (smp_ready),
    .est_valid     (est_valid),
    .est_last      (est_last),
    .est_error     (est_error),
    .est_data      (est_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks rise together, as in the shift constraints.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  // CHAIN LENGTHS FROM THE TRACE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no +chain_length_%0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "scan shift: no +chain_inverted_%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERNS
  // Each chain gets 0011 repeated, then bits of its own LFSR, and the LFSR goes on while the
  // pattern shifts out.
  bit stream [CHAINS][$];

  function automatic void make_stream(int chain, int bits);
    logic [31:0] lfsr = 32'h1234_5679 + 32'h0101_0101 * chain;
    stream[chain].delete();
    for (int index = 0; index < bits; index++) begin
      if (index < REPEAT_BITS) begin
        stream[chain].push_back(index[1]);
      end else begin
        stream[chain].push_back(lfsr[0]);
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
    end
  endfunction

  // SHIFT
  // scan_in is driven and scan_out read three quarters into each period, after the falling
  // edge, so that a chain of n flip-flops returns bit k in cycle k + n whatever edge its
  // first flip-flop uses.
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int unknown [CHAINS];

  initial begin
    bit expected;
    int cycles;
    int failed;

    #1;
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain, cycles);
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end

    // Both resets for three cycles, so the chains start from their reset values.
    repeat (3) @(posedge core_clk);
    #(PERIOD * 0.75);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #(PERIOD * 0.75);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN_BITS) begin
          expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle - length[chain];
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan shift: chain %0d, %0d flip-flops, %0d bits out after %0d cycles, pass",
                 chain, length[chain], PATTERN_BITS, length[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d, %0d flip-flops, %0d of %0d bits wrong (%0d unknown), first at bit %0d, fail",
                 chain, length[chain], mismatches[chain], PATTERN_BITS, unknown[chain], first_miss[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    $display("scan shift: pass, %0d chains", CHAINS);
    $finish;
  end

endmodule
