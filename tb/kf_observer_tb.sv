`timescale 1ns / 1ps

module kf_observer_tb;

  // LANE COUNT
  // The design's own count, four, unless KF_TB_LANES gives another (4 to 12). Sign-off builds
  // the bench as it is and so the design as it stands; the runs at other lane counts define
  // KF_TB_LANES, and only then does the bench pass the count to the design.
`ifdef KF_TB_LANES
  localparam int LANES = `KF_TB_LANES;
`else
  localparam int LANES = 4;
`endif

  // LIMITS
  localparam int MAX_LOAD = 16384;
  localparam int MAX_SAMPLES = 256;
  localparam int MAX_READBACK = 8192;
  localparam int LIST_SIZE = 16384;
  localparam int SAMPLE_PERIOD = 7750;
  localparam int SAMPLE_WORDS = 9;
  localparam int ESTIMATE_WORDS = 12;
  localparam int TRANSFER_WAIT_LIMIT = 400;   // fabric cycles
  localparam real CORE_RESET_NS = 30.0;
  localparam real DRIVE_NS = 1.0;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_PC = 16'h008;
  localparam logic [15:0] REG_LANES = 16'h00C;
  localparam logic [15:0] REG_COPY_SELECT = 16'h010;
  localparam logic [15:0] REG_LAST_UPDATE_CYCLES = 16'h014;
  localparam logic [15:0] REG_LAST_SAMPLE_CYCLES = 16'h018;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h01C;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h020;
  localparam logic [15:0] REG_EXTRA_WORD_COUNT = 16'h024;
  localparam logic [15:0] REG_PIVOT_FLOOR = 16'h028;
  localparam logic [15:0] REG_GRID_SCALE_X = 16'h030;
  localparam logic [15:0] REG_SENSOR_X = 16'h040;
  localparam logic [15:0] REG_SENSOR_Y = 16'h080;
  localparam logic [15:0] BANK_WINDOW = 16'h1000;
  localparam logic [15:0] MAP_WINDOW = 16'h5000;
  localparam logic [15:0] SCHEDULE_WINDOW = 16'h6800;
  localparam int REGISTER_SLOTS = 44;

  // STATUS BITS
  localparam int STATUS_HALTED = 0;
  localparam int STATUS_WAITING = 1;
  localparam int STATUS_UPDATING = 2;
  localparam int STATUS_SENDING = 3;
  localparam int STATUS_CLAMPED = 8;
  localparam int STATUS_OVERRUN = 9;
  localparam int STATUS_EST_ERROR = 10;

  // REGISTER KINDS
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_CTRL = 4;
  localparam int KIND_WINDOW = 5;

  // AHB CODES
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // SEQUENCER OPERATION CODES
  localparam int OP_HALT = 1;
  localparam int OP_WAIT_STROBE = 2;
  localparam int OP_LOOP = 3;
  localparam int OP_JUMP = 4;
  localparam int OP_SKIP = 5;
  localparam int OP_CLEAR_FLAGS = 6;
  localparam int OP_WAIT = 8;
  localparam int OP_DS = 9;
  localparam int OP_BWRITE = 10;
  localparam int OP_OUT_VALUE = 13;
  localparam int OP_OUT_SEND = 14;
  localparam int OP_MARK = 15;
  localparam int OP_POSITION = 11;
  localparam int OP_INTERPOLATE = 12;
  localparam int OP_REPEAT = 16;
  localparam int OP_NOP = 0;
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_ROW = 1;
  localparam int SOURCE_BROADCAST = 3;
  localparam int SOURCE_DIVIDE = 5;
  localparam int SOURCE_INTERP = 6;
  localparam int SOURCE_RESERVED = 7;
  localparam int REGION_WORK = 2;
  localparam int REGION_SC = 6;
  localparam int REGION_RN = 7;
  localparam int REGION_HS = 8;
  localparam int REGION_XV = 10;
  localparam int REGION_CONST = 12;
  localparam int WORK_BASE = 72;
  localparam int WORK_STRIDE = 12;
  localparam int SC_BASE = 162;
  localparam int CONST_BASE = 230;
  localparam int SC_STRIDE = 6;
  localparam int RN_BASE = 174;
  localparam int RN_STRIDE = 6;
  localparam int HS_BASE = 186;
  localparam int HS_STRIDE = 8;

  // BLOCK STEPS AND ADJUSTMENTS
  // A step of +1 for one field, in the order ra, rb, rd, element, delta, slot from the high bits.
  localparam logic [11:0] STEP_RA = 12'h400;
  localparam logic [11:0] STEP_RD = 12'h040;
  localparam logic [11:0] STEP_ELEMENT = 12'h010;
  localparam logic [11:0] STEP_DELTA = 12'h004;
  localparam logic [1:0] ADJUST_MINUS_B = 2'd3;

  // LANE OPERATION KINDS AND FMA MODES
  localparam int LANE_FMA = 1;
  localparam int LANE_LOAD = 2;
  localparam int LANE_STORE = 3;
  localparam int MODE_X_ZERO = 0;
  localparam int MODE_X_RD = 1;
  localparam int MODE_X_RB = 2;
  localparam int MODE_RB_ZERO = 3;
  localparam int MODE_RB_RD = 4;
  localparam int MODE_RB_X = 5;
  localparam int MODE_X_X = 6;
  localparam int MODE_MAX = 7;

  // DIVIDE VECTORS
  localparam string DIVIDE_FILE = "tests/cases/divsqrt_vectors.hex";
  localparam int DIVIDE_DEPTH = 4096;
  localparam int DIVIDE_FIRST = 176;        // leading reciprocal and root vectors taken
  localparam logic [31:0] UNWRITTEN = 32'hFFC0_DEAD;

  // DESIGN PORTS
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        smp_strobe;
  logic        smp_valid;
  logic [63:0] smp_data;
  logic        smp_ready;
  logic        est_valid;
  logic        est_last;
  logic        est_error;
  logic [63:0] est_data;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // BUS READY
  // The bench is the only other party on the bus, so HREADY follows this slave while it
  // owns a data phase and otherwise a stand-in for another slave.
  logic slave_data_phase;
  logic other_ready;

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : other_ready;

`ifdef KF_TB_LANES
  kf_observer #(.LANES(LANES)) dut (
`else
  kf_observer dut (
`endif
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .smp_strobe    (smp_strobe),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .est_valid     (est_valid),
    .est_last      (est_last),
    .est_error     (est_error),
    .est_data      (est_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string tests [$];
  int    seed;
  int    sample_limit;
  bit    keep_going;
  bit    commit_check;            // every update must commit (the stiff case)
  bit    trace_transfers;
  real   core_period_ns;
  real   core_high_ns;
  real   core_low_ns;
  real   fabric_phase_ns;

  // CASE DATA
  logic [31:0] count_mem    [4];
  logic [47:0] load_mem     [MAX_LOAD];
  logic [63:0] sample_mem   [MAX_SAMPLES * SAMPLE_WORDS];
  logic [67:0] expected_mem [MAX_SAMPLES * ESTIMATE_WORDS];
  logic [47:0] readback_mem [MAX_READBACK];
  int load_count;
  int sample_count;
  int readback_count;
  int case_lanes;

  // EXPECTED ESTIMATES
  logic [64:0] expected_words [MAX_SAMPLES * ESTIMATE_WORDS];
  int est_expected_total;
  int est_done;
  int est_word;
  bit est_hold;
  logic est_stream_error;
  int last_word_cycle [MAX_SAMPLES];
  int strobe_cycle [MAX_SAMPLES];          // accepted strobe, by sample
  int stream_start_cycle [MAX_SAMPLES];    // first est_valid, by stream
  int stream_end_cycle [MAX_SAMPLES];      // est_last, by stream
  logic stream_error [MAX_SAMPLES];        // est_error seen, by stream
  int latency_max;

  // CYCLE COUNTERS
  int core_cycle;
  int fabric_edge;

  // CHECK STATE
  bit    monitors_on;
  int    ready_expect;            // 0 low, 1 high, 2 either
  int    failures;
  bit    stopping;
  string first_failure;
  real   last_progress_ns;
  real   run_limit_ns;
  logic  previous_error_first;

  // SAMPLE DRIVERS
  bit drivers_abort;
  int drivers_running;
  int strobes_main;
  int strobes_overrun;
  int words_discarded;
  int sample_words_accepted [MAX_SAMPLES];
  int word_gap [MAX_SAMPLES][SAMPLE_WORDS];
  bit word0_with_strobe [MAX_SAMPLES];
  int tenth_word_gap [MAX_SAMPLES];        // -1 for none
  int late_strobe_offset [MAX_SAMPLES];    // overrun strobe after the accepted one, -1 for none
  int update_strobe_offset [MAX_SAMPLES];  // overrun strobe after est_last, -1 for none

  // RESET RECORD
  int core_fall_edge;
  int core_rise_edge;
  int core_rise_cycle;                     // core_cycle when core_rst_n last rose
  int last_strobe_cycle;

  // SAMPLE TIME CHECK
  bit sample_time_check;
  bit sample_tail_known;
  int sample_tail;                         // est_last to the sample-end MARK, less the update

  // REGISTER SHADOW
  bit          shadow_known [REGISTER_SLOTS];
  logic [31:0] shadow_value [REGISTER_SLOTS];
  bit          pre_known [REGISTER_SLOTS];      // before the latest core reset
  logic [31:0] pre_value [REGISTER_SLOTS];
  bit          overrun_sticky;                  // STATUS.OVERRUN as the bench expects it

  // SHORT PROGRAMS
  logic [47:0] program_mem [64];
  logic [47:0] case_program [64];          // the generator's words of a program

  // INTERPOLATOR RESULTS
  localparam int INTERP_RESULTS = 72;
  localparam int PAIR_AB = 0;                // x = a, y = b
  localparam int PAIR_A2B = 1;               // x = a2, y = b
  localparam int PAIR_AC = 2;                // x = a, y = c
  logic [31:0] result_mem [INTERP_RESULTS];
  logic [31:0] interp_expected [3][INTERP_RESULTS];
  logic [139:0] divide_mem [DIVIDE_DEPTH];

  // AHB TRANSFER LIST
  logic [15:0] list_address     [LIST_SIZE];
  logic        list_write       [LIST_SIZE];
  logic [31:0] list_wdata       [LIST_SIZE];
  logic [2:0]  list_size        [LIST_SIZE];
  logic [1:0]  list_trans       [LIST_SIZE];
  logic        list_select      [LIST_SIZE];
  logic [2:0]  list_burst       [LIST_SIZE];
  logic [31:0] list_rdata       [LIST_SIZE];
  logic        list_error       [LIST_SIZE];
  logic        list_done        [LIST_SIZE];
  int          list_accept_edge [LIST_SIZE];
  int          list_done_edge   [LIST_SIZE];
  int          list_count;

  // FIGURES
  int update_cycles_max;
  int update_hint;
  int sample_cycles_max;
  int lanes_read;

  // RANDOM NUMBERS
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // TEXT
  // The item after the list and a separator, or alone after an empty list.
  function automatic string joined(string list, string separator, string item);
    if (list == "") return item;
    return {list, separator, item};
  endfunction

  function automatic string or_none(string text);
    if (text == "") return "none";
    return text;
  endfunction

  // FAILURE REPORTING
  // $finish ends the run at the end of the time step, so later messages of the same
  // step are held back.
  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20 && !stopping) begin
      $display("[%0t ps] check failed: %s", $time, message);
    end
    if (!keep_going && !stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  task automatic abort(string message);
    if (!stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
    forever #1000.0;
  endtask

  task automatic finish_run();
    if (stopping) begin
      forever #1000.0;
    end
    if (failures != 0) begin
      $display("BENCH FAIL %0d failed checks, first: %s", failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // CLOCKS
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_edge <= fabric_edge + 1;
  end

  task automatic run_core_clock();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(fabric_phase_ns);
    forever begin
      fabric_clk = 1'b1;
      #5.0 fabric_clk = 1'b0;
      #5.0;
    end
  endtask

  // Bench inputs change DRIVE_NS after a rising edge, as from a register upstream.
  task automatic core_tick();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic fabric_tick();
    @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) core_tick();
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) fabric_tick();
  endtask

  // WATCHDOG
  task automatic watchdog();
    forever begin
      #20000.0;
      if ($realtime - last_progress_ns > 400000.0) begin
        abort($sformatf("watchdog: no transfer, word or estimate for 400 us (test %s)", test_name));
      end
      if ($realtime > run_limit_ns) begin
        abort($sformatf("watchdog: run longer than %0.0f us", run_limit_ns / 1000.0));
      end
    end
  endtask

  // CORE SIDE MONITOR
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that
  // changed them, so the checks do not depend on the order of processes at an edge.
  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h in functional use", scan_out));
      end
      if (ready_expect == 0 && smp_ready !== 1'b0) begin
        fail($sformatf("smp_ready is %b in core cycle %0d, expected low", smp_ready, core_cycle));
      end
      if (ready_expect == 1 && smp_ready !== 1'b1) begin
        fail($sformatf("smp_ready is %b in core cycle %0d, expected high", smp_ready, core_cycle));
      end
      if (smp_valid && smp_ready === 1'b1) begin
        last_progress_ns = $realtime;
      end
      if (!est_hold) begin
        check_estimate_cycle();
      end
    end
  end

  function automatic void check_estimate_cycle();
    int index;
    logic [64:0] seen;
    if (est_valid === 1'b1) begin
      last_progress_ns = $realtime;
      if (est_done >= est_expected_total) begin
        fail($sformatf("estimate word in core cycle %0d, but no stream is due (%0d streams seen)", core_cycle, est_done));
        return;
      end
      index = est_done * ESTIMATE_WORDS + est_word;
      seen = {est_error, est_data};
      if (seen !== expected_words[index]) begin
        fail($sformatf("sample %0d estimate word %0d in core cycle %0d: expected error %b data %h, seen error %b data %h",
                       est_done, est_word, core_cycle, expected_words[index][64], expected_words[index][63:0], est_error, est_data));
      end
      if (est_last !== (est_word == ESTIMATE_WORDS - 1)) begin
        fail($sformatf("sample %0d estimate word %0d: est_last is %b", est_done, est_word, est_last));
      end
      if (est_word == 0) begin
        est_stream_error = est_error;
        if (est_done < MAX_SAMPLES) stream_start_cycle[est_done] = core_cycle;
      end else if (est_error !== est_stream_error) begin
        fail($sformatf("sample %0d: est_error changes within the stream at word %0d", est_done, est_word));
      end
      est_word++;
      if (est_word == ESTIMATE_WORDS) begin
        if (est_done < MAX_SAMPLES) stream_end_cycle[est_done] = core_cycle;
        if (est_done < MAX_SAMPLES) stream_error[est_done] = est_stream_error;
        if (est_done < MAX_SAMPLES && last_word_cycle[est_done] >= 0) begin
          if (core_cycle - last_word_cycle[est_done] > latency_max) begin
            latency_max = core_cycle - last_word_cycle[est_done];
          end
        end
        est_word = 0;
        est_done++;
      end
    end else if (est_valid === 1'b0) begin
      if (est_word != 0) begin
        fail($sformatf("sample %0d: est_valid dropped after %0d words in core cycle %0d", est_done, est_word, core_cycle));
        est_word = 0;
      end
      if (est_last !== 1'b0 || est_error !== 1'b0 || est_data !== 64'd0) begin
        fail($sformatf("est_last %b est_error %b est_data %h while est_valid is low in core cycle %0d", est_last, est_error, est_data, core_cycle));
      end
    end else begin
      fail($sformatf("est_valid is %b in core cycle %0d", est_valid, core_cycle));
    end
  endfunction

  // FABRIC SIDE MONITOR
  // Outside its own data phases the slave must show a zero-wait OKAY, which also covers
  // IDLE and BUSY transfers and the state after a bus reset.
  always @(negedge fabric_clk) begin
    if (monitors_on) begin
      if (ahb_hresetn !== 1'b1) begin
        previous_error_first = 1'b0;
      end else begin
        if (ahb_hreadyout !== 1'b1 && ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1 && ahb_hresp !== 1'b0) begin
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b in fabric cycle %0d", ahb_hreadyout, ahb_hresp, fabric_edge));
        end
        if (!slave_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail($sformatf("slave shows ahb_hreadyout %b ahb_hresp %b in fabric cycle %0d without a transfer in its data phase",
                         ahb_hreadyout, ahb_hresp, fabric_edge));
        end
        if (previous_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
          fail($sformatf("ERROR response not completed in its second cycle (fabric cycle %0d)", fabric_edge));
        end
        if (!previous_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          fail($sformatf("ERROR response without its first cycle (fabric cycle %0d)", fabric_edge));
        end
        previous_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      end
    end
  end

  // REGISTER DECODE
  function automatic int register_kind(logic [15:0] address);
    if (address[1:0] != 2'b00) begin
      return KIND_UNMAPPED;
    end
    if (address >= 16'h1000 && address < 16'h7000) begin
      return KIND_WINDOW;
    end
    case (address) inside
      REG_CTRL: return KIND_CTRL;
      REG_STATUS: return KIND_STATUS;
      [REG_PC : REG_EXTRA_WORD_COUNT]: return KIND_RO;
      REG_PIVOT_FLOOR: return KIND_RW;
      [REG_GRID_SCALE_X : 16'h03C]: return KIND_RW;
      [REG_SENSOR_X : 16'h06C]: return KIND_RW;
      [REG_SENSOR_Y : 16'h0AC]: return KIND_RW;
      default: return KIND_UNMAPPED;
    endcase
  endfunction

  function automatic logic [15:0] bank_address(int bank, int word, int half);
    return BANK_WINDOW + 16'(bank * 'h800 + word * 8 + half * 4);
  endfunction

  function automatic logic [15:0] map_address(int map, int word, int half);
    return MAP_WINDOW + 16'(map * 'h800 + word * 8 + half * 4);
  endfunction

  function automatic logic [15:0] schedule_address(int word, int half);
    return SCHEDULE_WINDOW + 16'(word * 8 + half * 4);
  endfunction

  // REGISTER SHADOW
  function automatic void shadow_reset();
    for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
      shadow_known[slot] = 1'b1;
      shadow_value[slot] = 32'd0;
    end
    shadow_value[REG_STATUS / 4] = 32'h1;
    shadow_value[REG_LANES / 4] = LANES;
  endfunction

  // Status, program counter, copy selectors and counters move on their own while the
  // sequencer runs.
  function automatic void shadow_running();
    for (int slot = REG_STATUS / 4; slot <= REG_EXTRA_WORD_COUNT / 4; slot++) begin
      if (slot != REG_LANES / 4) begin
        shadow_known[slot] = 1'b0;
      end
    end
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int kind;
    kind = register_kind(address);
    if (kind == KIND_RW) begin
      shadow_value[address / 4] = data;
    end else if (kind == KIND_CTRL) begin
      shadow_value[0] = data;
    end
  endfunction

  function automatic bit shadow_matches(logic [15:0] address, logic [31:0] data);
    int kind;
    kind = register_kind(address);
    if (kind == KIND_UNMAPPED || kind == KIND_WINDOW) begin
      return 1'b1;
    end
    if (!shadow_known[address / 4]) begin
      return 1'b1;
    end
    if (kind == KIND_CTRL) begin
      return data[0] === shadow_value[0][0];
    end
    return data === shadow_value[address / 4];
  endfunction

  // AHB MASTER
  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = 3'd0;
  endtask

  task automatic drive_entry(int index);
    ahb_hsel = list_select[index];
    ahb_haddr = list_address[index];
    ahb_htrans = list_trans[index];
    ahb_hwrite = list_write[index];
    ahb_hsize = list_size[index];
    ahb_hburst = list_burst[index];
    ahb_hprot = 4'($urandom);
    ahb_hmastlock = 1'b0;
  endtask

  function automatic void list_clear();
    list_count = 0;
  endfunction

  function automatic void list_add_full(logic [15:0] address, logic write, logic [31:0] wdata, logic [2:0] size,
                                        logic [1:0] trans, logic select, logic [2:0] burst);
    if (list_count >= LIST_SIZE) begin
      $display("BENCH FAIL transfer list full");
      $finish;
    end
    list_address[list_count] = address;
    list_write[list_count] = write;
    list_wdata[list_count] = wdata;
    list_size[list_count] = size;
    list_trans[list_count] = trans;
    list_select[list_count] = select;
    list_burst[list_count] = burst;
    list_done[list_count] = 1'b0;
    list_error[list_count] = 1'b0;
    list_rdata[list_count] = 32'd0;
    list_accept_edge[list_count] = -1;
    list_done_edge[list_count] = -1;
    list_count++;
  endfunction

  function automatic void list_add(logic [15:0] address, logic write, logic [31:0] wdata);
    list_add_full(address, write, wdata, SIZE_WORD, TRANS_NONSEQ, 1'b1, 3'd0);
  endfunction

  function automatic void list_add_gap();
    list_add_full(16'h0, 1'b0, 32'd0, SIZE_WORD, TRANS_IDLE, 1'b0, 3'd0);
  endfunction

  // Runs the list as pipelined AHB-Lite transfers. A transfer's address phase overlaps
  // the data phase of the one before. A bus reset seen by the master ends the list, and
  // the transfers it cut stay marked as not done.
  task automatic ahb_run_list();
    int next;
    int data_entry;
    int waits;
    logic ready;
    logic response;
    logic [31:0] read_data;
    logic bus_reset;
    int edge_number;
    next = 0;
    data_entry = -1;
    waits = 0;
    fabric_tick();
    if (list_count > 0) begin
      drive_entry(0);
    end
    while (next < list_count || data_entry >= 0) begin
      @(negedge fabric_clk);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      bus_reset = ahb_hresetn !== 1'b1;
      edge_number = fabric_edge + 1;
      fabric_tick();
      if (bus_reset) begin
        drive_idle();
        slave_data_phase = 1'b0;
        break;
      end
      if (ready === 1'b1) begin
        if (data_entry >= 0) begin
          list_done[data_entry] = 1'b1;
          list_error[data_entry] = response;
          list_rdata[data_entry] = read_data;
          list_done_edge[data_entry] = edge_number;
          if (trace_transfers) begin
            $display("[%0t ps] %s %h size %0d trans %0d sel %b: %s %h (edges %0d to %0d)", $time, list_write[data_entry] ? "write" : "read ",
                     list_address[data_entry], list_size[data_entry], list_trans[data_entry], list_select[data_entry],
                     response ? "ERROR" : "OKAY ", list_write[data_entry] ? list_wdata[data_entry] : read_data,
                     list_accept_edge[data_entry], edge_number);
          end
          last_progress_ns = $realtime;
        end
        data_entry = -1;
        waits = 0;
        if (next < list_count) begin
          list_accept_edge[next] = edge_number;
          data_entry = next;
          ahb_hwdata = list_wdata[next];
          slave_data_phase = list_select[next] && list_trans[next][1];
          next++;
          if (next < list_count) begin
            drive_entry(next);
          end else begin
            drive_idle();
          end
        end else begin
          slave_data_phase = 1'b0;
        end
      end else begin
        waits++;
        if (waits > TRANSFER_WAIT_LIMIT) begin
          abort($sformatf("AHB transfer to %h held for %0d fabric cycles", list_address[data_entry >= 0 ? data_entry : 0], waits));
        end
      end
    end
  endtask

  task automatic ahb_access(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    list_clear();
    list_add(address, write, wdata);
    ahb_run_list();
    if (!list_done[0]) begin
      abort($sformatf("AHB transfer to %h was cut", address));
    end
    rdata = list_rdata[0];
    error = list_error[0];
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(address, 1'b1, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h: expected OKAY, seen ERROR", data, address));
    end
    shadow_write(address, data);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_access(address, 1'b0, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h: expected OKAY, seen ERROR", address));
    end
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h: expected %h (mask %h), seen %h", address, expected, mask, data));
    end
  endtask

  task automatic ahb_expect_error(logic [15:0] address, logic write, logic [31:0] data, logic [2:0] size, string what);
    list_clear();
    list_add_full(address, write, data, size, TRANS_NONSEQ, 1'b1, 3'd0);
    ahb_run_list();
    if (list_error[0] !== 1'b1) begin
      fail($sformatf("%s %s of %h with size %0d: expected ERROR, seen OKAY", what, write ? "write" : "read", address, size));
    end
  endtask

  task automatic poll_status(int bit_index, logic value, int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        abort($sformatf("STATUS bit %0d did not become %b within %0d reads (last %h)", bit_index, value, limit, status));
      end
    end while (status[bit_index] !== value);
  endtask

  // RESETS
  task automatic initial_reset();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_fabric(3);
    monitors_on = 1'b1;
    ready_expect = 0;
    wait_fabric(3);
    #1.7;
    core_rst_n = 1'b1;
    fabric_tick();
    ahb_hresetn = 1'b1;
    wait_fabric(6);
    shadow_reset();
  endtask

  // Pulls core_rst_n low at the present moment, which the callers keep away from both
  // clocks' edges. Outputs are judged again from the first core edge inside the reset.
  task automatic pulse_core_reset(real length_ns);
    real start_ns;
    start_ns = $realtime;
    core_rst_n = 1'b0;
    core_fall_edge = fabric_edge;
    ready_expect = 2;
    est_hold = 1'b1;
    drivers_abort = 1'b1;
    est_word = 0;
    est_expected_total = est_done;
    @(posedge core_clk);
    ready_expect = 0;
    #0.1;
    est_hold = 1'b0;
    #(start_ns + length_ns - $realtime);
    core_rst_n = 1'b1;
    core_rise_edge = fabric_edge;
    core_rise_cycle = core_cycle;
  endtask

  // Places the present time delta_ns after the next fabric rising edge.
  task automatic align_fabric(real delta_ns);
    @(posedge fabric_clk);
    #(delta_ns);
  endtask

  // CASE FILES
  // Counts the data lines of a vector file and keeps its first comment after the
  // generator's header, which may tell why a case cannot run.
  function automatic int data_lines(string path, output string remark);
    int handle;
    int count;
    string line;
    byte first;
    remark = "";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      first = 8'd0;
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r") begin
          first = line[index];
          break;
        end
      end
      if (first == "/") begin
        if (remark == "" && count == 0 && line.len() > 2 && line.substr(0, 1) == "//" && !has_word(line, "generated by")) begin
          remark = line;
          while (remark.len() > 0 && (remark[remark.len() - 1] == "\n" || remark[remark.len() - 1] == "\r")) begin
            remark = remark.substr(0, remark.len() - 2);
          end
        end
      end else if (first != 8'd0) begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic bit has_word(string text, string word);
    for (int index = 0; index + word.len() <= text.len(); index++) begin
      if (text.substr(index, index + word.len() - 1) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_lines(string folder, string file, int expected);
    int count;
    string remark;
    count = data_lines({folder, file}, remark);
    if (count < 0) begin
      abort($sformatf("%s%s is missing", folder, file));
    end
    if (remark != "") begin
      $display("%s%s says: %s", folder, file, remark);
    end
    if (count != expected) begin
      abort($sformatf("%s%s has %0d data lines, count.hex gives %0d", folder, file, count, expected));
    end
  endtask

  // The unsuffixed count and load serve the lane count that count.hex names. Other
  // lane counts have their own count_lN.hex, and load_lN.hex where it differs.
  task automatic read_case(string name);
    string folder;
    string count_file;
    string load_file;
    string remark;
    folder = {"tests/cases/", name, "/"};
    count_file = "count.hex";
    load_file = "load.hex";
    check_lines(folder, count_file, 4);
    $readmemh({folder, count_file}, count_mem);
    if (count_mem[3] != LANES) begin
      count_file = $sformatf("count_l%0d.hex", LANES);
      if (data_lines({folder, $sformatf("load_l%0d.hex", LANES)}, remark) >= 0) begin
        load_file = $sformatf("load_l%0d.hex", LANES);
      end
    end
    check_lines(folder, count_file, 4);
    $readmemh({folder, count_file}, count_mem);
    load_count = count_mem[0];
    sample_count = count_mem[1];
    readback_count = count_mem[2];
    case_lanes = count_mem[3];
    if (load_count < 1 || load_count > MAX_LOAD || sample_count < 1 || sample_count > MAX_SAMPLES || readback_count > MAX_READBACK) begin
      abort($sformatf("case %s: counts %0d %0d %0d are outside the bench's limits", name, load_count, sample_count, readback_count));
    end
    if (case_lanes != LANES) begin
      abort($sformatf("case %s %s was made for %0d lanes, the design has %0d", name, count_file, case_lanes, LANES));
    end
    check_lines(folder, load_file, load_count);
    check_lines(folder, "samples.hex", sample_count * SAMPLE_WORDS);
    check_lines(folder, "expected.hex", sample_count * ESTIMATE_WORDS);
    check_lines(folder, "readback.hex", readback_count);
    $readmemh({folder, load_file}, load_mem, 0, load_count - 1);
    $readmemh({folder, "samples.hex"}, sample_mem, 0, sample_count * SAMPLE_WORDS - 1);
    $readmemh({folder, "expected.hex"}, expected_mem, 0, sample_count * ESTIMATE_WORDS - 1);
    if (readback_count > 0) begin
      $readmemh({folder, "readback.hex"}, readback_mem, 0, readback_count - 1);
    end
    for (int index = 0; index < sample_count * ESTIMATE_WORDS; index++) begin
      if (expected_mem[index][67:65] != 3'd0) begin
        abort($sformatf("case %s: expected.hex line %0d has an error digit above 1", name, index + 1));
      end
      expected_words[index] = expected_mem[index][64:0];
    end
    if (stopping) begin
      forever #1000.0;
    end
    $display("case %s: %0d load writes from %s, %0d samples, %0d readbacks, %0d lanes", name, load_count, load_file, sample_count,
             readback_count, case_lanes);
  endtask

  // LOAD AND START
  task automatic load_case();
    list_clear();
    for (int index = 0; index < load_count; index++) begin
      list_add(load_mem[index][47:32], 1'b1, load_mem[index][31:0]);
    end
    ahb_run_list();
    for (int index = 0; index < load_count; index++) begin
      if (list_error[index] !== 1'b0 || !list_done[index]) begin
        fail($sformatf("load write %0d to %h: expected OKAY, seen %s", index, list_address[index], list_done[index] ? "ERROR" : "no response"));
      end
      shadow_write(list_address[index], list_wdata[index]);
    end
  endtask

  function automatic void reset_stream_state(int streams);
    est_done = 0;
    est_word = 0;
    est_expected_total = streams;
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      last_word_cycle[index] = -1;
      strobe_cycle[index] = -1;
      stream_start_cycle[index] = -1;
      stream_end_cycle[index] = -1;
      stream_error[index] = 1'bx;
      sample_words_accepted[index] = 0;
    end
    sample_tail_known = 1'b0;
    strobes_main = 0;
    strobes_overrun = 0;
    words_discarded = 0;
    drivers_abort = 1'b0;
    overrun_sticky = 1'b0;
  endfunction

  task automatic start_filter();
    logic [31:0] status;
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h1);
    shadow_running();
    core_tick();
    ready_expect = 1;
    poll_status(STATUS_WAITING, 1'b1, 4000, status);
    if (status[STATUS_HALTED] !== 1'b0) begin
      fail($sformatf("STATUS %h while waiting for the first strobe", status));
    end
    ahb_read(REG_LAST_UPDATE_CYCLES, status);
    update_hint = status < 4 * SAMPLE_PERIOD ? status : 0;
  endtask

  task automatic halt_filter();
    logic [31:0] status;
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h0);
    poll_status(STATUS_HALTED, 1'b1, 4000, status);
    ready_expect = 0;
    if (status[3:1] !== 3'b000) begin
      fail($sformatf("STATUS %h after halting, expected WAITING, UPDATING and SENDING clear", status));
    end
  endtask

  // SAMPLE PLANS
  function automatic void plan_plain(int first, int count);
    for (int sample = first; sample < first + count; sample++) begin
      word0_with_strobe[sample] = 1'b0;
      for (int word = 0; word < SAMPLE_WORDS; word++) begin
        word_gap[sample][word] = 0;
      end
      tenth_word_gap[sample] = -1;
      late_strobe_offset[sample] = -1;
      update_strobe_offset[sample] = -1;
    end
  endfunction

  // SAMPLE DRIVERS
  // Sends one word and returns at the rising edge after it was taken, or after limit
  // cycles when limit is not 0.
  task automatic send_word(logic [63:0] data, int limit, output bit taken, output int cycle);
    logic ready;
    int cycles;
    taken = 1'b0;
    cycle = -1;
    cycles = 0;
    smp_valid = 1'b1;
    smp_data = data;
    while (!drivers_abort && (limit == 0 || cycles < limit)) begin
      @(negedge core_clk);
      ready = smp_ready;
      cycle = core_cycle;
      core_tick();
      cycles++;
      if (ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    smp_valid = 1'b0;
    smp_data = 64'd0;
  endtask

  // Drives the strobe for one cycle and returns at the next rising edge.
  task automatic send_strobe(output bit seen);
    smp_strobe = 1'b1;
    @(negedge core_clk);
    seen = smp_ready === 1'b1;
    last_strobe_cycle = core_cycle;
    core_tick();
    smp_strobe = 1'b0;
  endtask

  task automatic drive_words(int sample);
    bit taken;
    int cycle;
    drivers_running++;
    if (!word0_with_strobe[sample]) begin
      driver_wait(1);
    end
    for (int word = 0; word < SAMPLE_WORDS && !drivers_abort; word++) begin
      driver_wait(word_gap[sample][word]);
      send_word(sample_mem[sample * SAMPLE_WORDS + word], 0, taken, cycle);
      if (taken) begin
        sample_words_accepted[sample]++;
        if (word == SAMPLE_WORDS - 1) begin
          last_word_cycle[sample] = cycle;
        end
      end
    end
    if (tenth_word_gap[sample] >= 0 && !drivers_abort) begin
      driver_wait(tenth_word_gap[sample]);
      send_word(64'hDEAD_0010_0000_0000 | 64'(sample), 0, taken, cycle);
      if (taken) begin
        words_discarded++;
      end
    end
    drivers_running--;
  endtask

  task automatic fire_overrun_strobe(int sample);
    bit seen;
    send_strobe(seen);
    if (!seen) begin
      fail($sformatf("smp_ready low at an overrun strobe of sample %0d", sample));
    end
    strobes_overrun++;
    overrun_sticky = 1'b1;
  endtask

  // Idle cycles that a plan puts between the words of a sample. The next strobe comes
  // that much later, so the sequencer keeps the margin of the plain workload.
  function automatic int sample_delay(int sample);
    int delay;
    delay = 0;
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      delay += word_gap[sample][word];
    end
    return delay;
  endfunction

  // Fires the strobes of samples first to first + count - 1, one every SAMPLE_PERIOD
  // core cycles from the present rising edge, with their words and any overrun strobes.
  task automatic drive_samples(int first, int count);
    bit seen;
    int elapsed;
    drivers_running++;
    for (int sample = first; sample < first + count && !drivers_abort; sample++) begin
      fork
        drive_words(sample);
      join_none
      send_strobe(seen);
      if (!seen) begin
        fail($sformatf("smp_ready low at the strobe of sample %0d", sample));
      end
      strobe_cycle[sample] = last_strobe_cycle;
      strobes_main++;
      elapsed = 1;
      if (late_strobe_offset[sample] > 0) begin
        driver_wait(late_strobe_offset[sample] - 1);
        if (!drivers_abort) begin
          fire_overrun_strobe(sample);
        end
        elapsed += late_strobe_offset[sample];
      end
      if (update_strobe_offset[sample] >= 0) begin
        while (est_done <= sample && !drivers_abort) begin
          core_tick();
          elapsed++;
        end
        driver_wait(update_strobe_offset[sample]);
        elapsed += update_strobe_offset[sample];
        if (!drivers_abort) begin
          fire_overrun_strobe(sample);
          elapsed++;
        end
      end
      if (sample < first + count - 1) begin
        if (elapsed > SAMPLE_PERIOD + sample_delay(sample)) begin
          abort($sformatf("sample %0d plan overran the sample period", sample));
        end
        while (elapsed < SAMPLE_PERIOD + sample_delay(sample) && !drivers_abort) begin
          core_tick();
          elapsed++;
        end
      end
    end
    drivers_running--;
  endtask

  task automatic driver_wait(int cycles);
    for (int cycle = 0; cycle < cycles && !drivers_abort; cycle++) begin
      core_tick();
    end
  endtask

  task automatic wait_drivers();
    while (drivers_running != 0) core_tick();
  endtask

  // SAMPLE TIME
  // The bench counts core cycles from the falling-edge sample in which the accepted strobe
  // is seen to the one with est_last high, and adds LAST_UPDATE_CYCLES. What remains to
  // the sample-end MARK is fixed by the schedule (the update starts a few cycles before
  // est_last, so it is negative). It is taken from the first sample of the run, and every
  // later sample must then give LAST_SAMPLE_CYCLES exactly, with no cycle of difference.
  function automatic void check_sample_time(int sample, int sample_cycles, int update_cycles);
    int counted;
    int tail;
    if (strobe_cycle[sample] < 0 || stream_end_cycle[sample] < 0) begin
      fail($sformatf("sample %0d: strobe or est_last cycle not recorded", sample));
      return;
    end
    counted = stream_end_cycle[sample] - strobe_cycle[sample];
    tail = sample_cycles - counted - update_cycles;
    if (!sample_tail_known) begin
      sample_tail_known = 1'b1;
      sample_tail = tail;
      if (tail < -64 || tail > 64) begin
        fail($sformatf("sample %0d: LAST_SAMPLE_CYCLES %0d leaves %0d cycles beyond the %0d counted and the update of %0d",
                       sample, sample_cycles, tail, counted, update_cycles));
      end
    end else if (sample_cycles != counted + update_cycles + sample_tail) begin
      fail($sformatf("sample %0d: LAST_SAMPLE_CYCLES is %0d, the bench counts %0d (%0d to est_last, update %0d, remainder %0d)",
                     sample, sample_cycles, counted + update_cycles + sample_tail, counted, update_cycles, sample_tail));
    end
  endfunction

  // PER SAMPLE CHECKS
  // After each estimate the sequencer finishes the update and waits for the next strobe.
  // The counters are read then, well before that strobe.
  task automatic check_after_sample(int sample);
    logic [31:0] status;
    logic [31:0] data;
    int update_cycles;
    real deadline_ns;
    deadline_ns = $realtime + 3.0 * SAMPLE_PERIOD * core_period_ns;
    while (est_done <= sample) begin
      @(negedge core_clk);
      if ($realtime > deadline_ns) begin
        abort($sformatf("no estimate for sample %0d within three sample periods", sample));
      end
    end
    // most of the update passes before the first poll, to keep the bus quiet
    wait_core(update_hint * 7 / 8);
    poll_status(STATUS_WAITING, 1'b1, 4000, status);
    ahb_read(REG_LAST_UPDATE_CYCLES, data);
    update_cycles = data;
    if (data > update_cycles_max) update_cycles_max = data;
    if (data == 0 || data > SAMPLE_PERIOD) begin
      fail($sformatf("LAST_UPDATE_CYCLES is %0d after sample %0d, outside 1 to %0d", data, sample, SAMPLE_PERIOD));
    end
    ahb_read(REG_LAST_SAMPLE_CYCLES, data);
    if (data > sample_cycles_max) sample_cycles_max = data;
    if (data == 0 || data > SAMPLE_PERIOD + sample_delay(sample)) begin
      fail($sformatf("LAST_SAMPLE_CYCLES is %0d after sample %0d, outside 1 to %0d", data, sample, SAMPLE_PERIOD + sample_delay(sample)));
    end
    if (sample_time_check) begin
      check_sample_time(sample, data, update_cycles);
    end
    if (status[STATUS_HALTED] !== 1'b0 || status[STATUS_UPDATING] !== 1'b0 || status[STATUS_SENDING] !== 1'b0) begin
      fail($sformatf("STATUS %h while waiting after sample %0d", status, sample));
    end
    if (status[STATUS_EST_ERROR] !== expected_words[sample * ESTIMATE_WORDS][64]) begin
      fail($sformatf("STATUS.EST_ERROR is %b after sample %0d, expected %b", status[STATUS_EST_ERROR], sample,
                     expected_words[sample * ESTIMATE_WORDS][64]));
    end
    if (status[STATUS_OVERRUN] !== overrun_sticky) begin
      fail($sformatf("STATUS.OVERRUN is %b after sample %0d, expected %b", status[STATUS_OVERRUN], sample, overrun_sticky));
    end
    ahb_expect(REG_SAMPLE_COUNT, strobes_main, '1);
    ahb_expect(REG_OVERRUN_COUNT, strobes_overrun, '1);
    ahb_expect(REG_EXTRA_WORD_COUNT, words_discarded, '1);
    if (sample_words_accepted[sample] != SAMPLE_WORDS) begin
      fail($sformatf("sample %0d: %0d words were taken", sample, sample_words_accepted[sample]));
    end
  endtask

  task automatic clear_overrun();
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    ahb_expect(REG_STATUS, 32'(overrun_sticky) << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN);
    ahb_write(REG_STATUS, 32'h1 << STATUS_OVERRUN);
    overrun_sticky = 1'b0;
    ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_OVERRUN);
    ahb_expect(REG_OVERRUN_COUNT, strobes_overrun, '1);
  endtask

  // READBACKS
  // The generated readbacks describe the plain workload. Counters and the sample time
  // that a test changes on purpose are checked against the bench's own counts instead.
  task automatic check_readbacks(bit plain);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    for (int index = 0; index < readback_count; index++) begin
      address = readback_mem[index][47:32];
      expected = readback_mem[index][31:0];
      if (!plain) begin
        case (address)
          REG_OVERRUN_COUNT: expected = strobes_overrun;
          REG_EXTRA_WORD_COUNT: expected = words_discarded;
          REG_STATUS: expected[STATUS_OVERRUN] = overrun_sticky;
          default: ;
        endcase
      end
      ahb_read(address, data);
      if (!plain && address == REG_LAST_SAMPLE_CYCLES) begin
        continue;
      end
      if (data !== expected) begin
        fail($sformatf("readback %0d of %h: expected %h, seen %h", index, address, expected, data));
      end
    end
  endtask

  // COMMITS
  // Specification, Commit rules: an update commits by FLIP of both copies, which COPY_SELECT
  // shows. Every update of a case with clean samples must commit (the plan review's R-1 for
  // the stiff start), so COPY_SELECT must toggle both bits after the first update and after
  // each sample, and a sample whose commands and readings are all finite must not be sent
  // with est_error.
  function automatic bit sample_clean(int sample);
    logic [63:0] word;
    for (int index = 0; index < SAMPLE_WORDS; index++) begin
      word = sample_mem[sample * SAMPLE_WORDS + index];
      if (word[62:55] == 8'hFF || word[30:23] == 8'hFF) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Reads COPY_SELECT after an update and tells whether the update committed.
  task automatic read_commit(inout logic [1:0] previous, inout string shown, output bit committed);
    logic [31:0] data;
    ahb_read(REG_COPY_SELECT, data);
    shown = joined(shown, " ", $sformatf("%0d", data));
    committed = data[1:0] === ~previous;
    if (data[31:2] !== '0 || (data[1:0] !== previous && !committed)) begin
      fail($sformatf("COPY_SELECT reads %h after %h: the P and K copies must flip together", data, previous));
    end
    previous = data[1:0];
  endtask

  // CASE FLOW
  task automatic run_case(int samples, bit print_figures);
    logic [31:0] data;
    logic [1:0] copies;
    bit committed;
    int commits;
    string copies_seen;
    string flagged;
    string commit_failure;
    reset_stream_state(samples);
    plan_plain(0, samples);
    load_case();
    ahb_read(REG_LANES, data);
    lanes_read = data;
    if (data !== LANES) begin
      fail($sformatf("LANES reads %0d, expected %0d", data, LANES));
    end
    copies = 2'd0;
    commits = 0;
    copies_seen = "";
    if (commit_check) begin
      ahb_expect(REG_COPY_SELECT, 32'd0, '1);
    end
    start_filter();
    if (commit_check) begin
      read_commit(copies, copies_seen, committed);
      commits += committed;
    end
    core_tick();
    fork
      drive_samples(0, samples);
    join_none
    for (int sample = 0; sample < samples; sample++) begin
      check_after_sample(sample);
      if (commit_check) begin
        read_commit(copies, copies_seen, committed);
        commits += committed;
      end
    end
    wait_drivers();
    halt_filter();
    if (est_done != samples) begin
      fail($sformatf("%0d estimate streams for %0d samples", est_done, samples));
    end
    if (commit_check) begin
      flagged = "";
      for (int sample = 0; sample < samples; sample++) begin
        if (sample_clean(sample) && stream_error[sample] !== 1'b0) begin
          flagged = joined(flagged, " ", $sformatf("%0d", sample));
        end
      end
      $display("%s case: %0d of %0d updates committed (COPY_SELECT after each: %s); clean samples sent with est_error: %s", tests[0],
               commits, samples + 1, copies_seen, or_none(flagged));
      commit_failure = "";
      if (commits != samples + 1) begin
        commit_failure = $sformatf("%0d of %0d updates committed (COPY_SELECT after the first update and after each sample: %s)",
                                   commits, samples + 1, copies_seen);
      end
      if (flagged != "") begin
        commit_failure = joined(commit_failure, "; ", {"clean samples sent with est_error: ", flagged});
      end
      if (commit_failure != "") begin
        fail($sformatf("%s case: %s", tests[0], commit_failure));
      end
    end
    if (samples == sample_count) begin
      check_readbacks(1'b1);
    end
    ahb_expect(REG_SAMPLE_COUNT, samples, '1);
    ahb_expect(REG_OVERRUN_COUNT, strobes_overrun, '1);
    ahb_expect(REG_EXTRA_WORD_COUNT, words_discarded, '1);
    ahb_read(REG_STATUS, data);
    $display("STATUS after the last sample: %h (CLAMPED %b)", data, data[STATUS_CLAMPED]);
    if (print_figures) begin
      $display("FIGURE lanes %0d", lanes_read);
      $display("FIGURE update_cycles %0d", update_cycles_max);
      $display("FIGURE sample_cycles %0d", sample_cycles_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // GAPS
  // Random idle cycles between words, word 0 now and then in the strobe's cycle, one
  // sample whose second half comes 600 cycles late and whose last word 700 cycles later
  // still, tenth words, and words before the first strobe and while halted.
  task automatic test_gaps(int samples);
    logic [31:0] data;
    bit taken;
    int cycle;
    reset_stream_state(samples);
    sample_time_check = 1'b1;
    plan_plain(0, samples);
    for (int sample = 0; sample < samples; sample++) begin
      word0_with_strobe[sample] = $urandom % 3 == 0;
      for (int word = 0; word < SAMPLE_WORDS; word++) begin
        word_gap[sample][word] = $urandom % 4 == 0 ? random_range(1, 6) : 0;
      end
      if ($urandom % 2 == 0) begin
        tenth_word_gap[sample] = random_range(0, 20);
      end
    end
    word0_with_strobe[0] = 1'b1;
    tenth_word_gap[0] = 0;
    if (samples > 1) begin
      word_gap[1][0] = 40;
      word_gap[1][5] = 600;
      word_gap[1][8] = 700;
      tenth_word_gap[1] = -1;
    end
    load_case();

    // words while halted are not taken
    smp_valid = 1'b1;
    smp_data = 64'hBAD0_0000_0000_0001;
    wait_core(20);
    smp_valid = 1'b0;
    smp_data = 64'd0;
    ahb_expect(REG_EXTRA_WORD_COUNT, 32'd0, '1);

    // words before the first strobe are discarded
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h1);
    shadow_running();
    core_tick();
    ready_expect = 1;
    for (int word = 0; word < 3; word++) begin
      send_word(64'hBAD0_0000_0000_0100 | 64'(word), 0, taken, cycle);
      if (taken) words_discarded++;
    end
    poll_status(STATUS_WAITING, 1'b1, 4000, data);
    core_tick();
    fork
      drive_samples(0, samples);
    join_none
    for (int sample = 0; sample < samples; sample++) begin
      check_after_sample(sample);
      // the late sample must carry the counter past bit 12
      if (sample == 1) begin
        ahb_read(REG_LAST_SAMPLE_CYCLES, data);
        if (data < 8192) begin
          fail($sformatf("LAST_SAMPLE_CYCLES of the late sample is %0d, expected above 8192", data));
        end
      end
    end
    wait_drivers();
    halt_filter();
    if (words_discarded < 4) begin
      fail($sformatf("only %0d discarded words were sent", words_discarded));
    end
    if (samples == sample_count) begin
      check_readbacks(1'b0);
    end
    ahb_expect(REG_EXTRA_WORD_COUNT, words_discarded, '1);
    ahb_expect(REG_SAMPLE_COUNT, samples, '1);
  endtask

  // OVERRUN
  // An overrun strobe in the cycle after the accepted one, one in the middle of a stall
  // for late words, and one at a random point of the update behind the estimate.
  task automatic test_overrun(int samples);
    logic [31:0] data;
    int update_cycles;
    reset_stream_state(samples);
    plan_plain(0, samples);
    load_case();
    start_filter();
    update_cycles = update_hint;
    if (update_cycles < 200) begin
      fail($sformatf("LAST_UPDATE_CYCLES %0d after the first update is too short to place overrun strobes", update_cycles));
      update_cycles = 200;
    end
    late_strobe_offset[0] = 1;
    update_strobe_offset[0] = 2;
    for (int sample = 1; sample < samples; sample++) begin
      case (sample % 3)
        0: late_strobe_offset[sample] = random_range(2, 8);
        1: begin
          word_gap[sample][4] = 300;
          late_strobe_offset[sample] = 150;
        end
        default: ;
      endcase
      update_strobe_offset[sample] = random_range(1, update_cycles / 2);
    end
    core_tick();
    fork
      drive_samples(0, samples);
    join_none
    for (int sample = 0; sample < samples; sample++) begin
      check_after_sample(sample);
      if (sample == 0) begin
        clear_overrun();
      end
    end
    wait_drivers();
    halt_filter();
    ahb_expect(REG_STATUS, 32'(overrun_sticky) << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN);
    if (samples == sample_count) begin
      check_readbacks(1'b0);
    end
    ahb_expect(REG_OVERRUN_COUNT, strobes_overrun, '1);
    ahb_expect(REG_SAMPLE_COUNT, samples, '1);
  endtask

  // REGISTER PORT
  function automatic logic [31:0] pattern(int memory, int word, int half, int round);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(memory * 1031 + word * 2 + half + 1 + round * 7919);
    return value ^ {8'(memory), 8'(word), 8'(half), 8'(round)};
  endfunction

  function automatic logic [47:0] control(int code, logic [39:0] low_bits);
    return {2'b00, 6'(code), low_bits};
  endfunction

  function automatic logic [47:0] control_read(int code, int region, int element, int delta, logic [24:0] low_bits);
    return {2'b00, 6'(code), 4'(region), 5'(element), 1'b0, 5'(delta), low_bits};
  endfunction

  // Lane operation on slot 0 with no offsets: ra, rb, rd, mode and the negate bit.
  function automatic logic [47:0] lane_op(int kind, int source, int region, int element, int ra, int rb, int rd, int mode,
                                          bit negate);
    return {2'(kind), 3'd0, 3'(source), 4'(region), 5'(element), 1'b0, 5'd0, 5'(ra), 5'(rb), 5'(rd), 3'(mode), negate, 1'b0, 5'd0};
  endfunction

  function automatic logic [47:0] repeat_op(int count, int length, logic [11:0] steps, logic [1:0] adjust);
    return control(OP_REPEAT, {8'(count - 1), 8'(length - 1), steps, adjust, 10'd0});
  endfunction

  function automatic logic [47:0] loop_op(int inner, int outer, int body, logic [11:0] inner_steps, logic [11:0] outer_steps);
    return control(OP_LOOP, {8'(inner - 1), 6'(outer - 1), 2'(body - 1), inner_steps, outer_steps});
  endfunction

  function automatic logic [15:0] work_address(int row, int element);
    return bank_address(row % 8, WORK_BASE + row / 8 * WORK_STRIDE + element / 2, element % 2);
  endfunction

  // FP32 encoding of a whole number below 2^24.
  function automatic logic [31:0] whole_float(int value);
    int exponent;
    if (value == 0) return 32'd0;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) exponent++;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 'h7F_FFFF)};
  endfunction

  function automatic logic [47:0] bwrite_divide(int region, int row, int element);
    return control(OP_BWRITE, {18'd0, 4'(region), 5'(row), 5'(element), 5'd0, 3'(SOURCE_DIVIDE)});
  endfunction

  // Lane operation with every field.
  function automatic logic [47:0] lane_op_at(int kind, int slot, int source, int region, int element, bit relative, int delta,
                                             int ra, int rd, int mode, bit low);
    return {2'(kind), 3'(slot), 3'(source), 4'(region), 5'(element), relative, 5'(delta), 5'(ra), 5'd0, 5'(rd), 3'(mode), 1'b0, low,
            5'd0};
  endfunction

  // WAIT for bits 7:0 plus one cycles.
  function automatic logic [47:0] wait_op(int bits);
    return control(OP_WAIT, 40'(bits));
  endfunction

  task automatic write_program(int count);
    for (int word = 0; word < count; word++) begin
      ahb_write(schedule_address(word, 0), program_mem[word][31:0]);
      ahb_write(schedule_address(word, 1), {16'd0, program_mem[word][47:32]});
    end
  endtask

  task automatic run_self_halting_program();
    logic [31:0] status;
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h1);
    poll_status(STATUS_HALTED, 1'b1, 1000, status);
    ready_expect = 0;
  endtask

  task automatic test_register_port();
    logic [31:0] data;
    logic [15:0] address;
    int memories;
    int words [10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    logic [31:0] values [24];
    logic [31:0] status;
    bit seen;
    bit taken;
    int cycle;

    // reset values
    for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
      address = 16'(slot * 4);
      if (register_kind(address) != KIND_UNMAPPED) begin
        ahb_expect(address, shadow_value[slot], '1);
      end
    end

    // unmapped addresses and wrong sizes
    begin
      logic [15:0] unmapped [12] = '{16'h02C, 16'h070, 16'h07C, 16'h0B0, 16'h0FC, 16'h400, 16'h0FFC,
                                     16'h7000, 16'h7FFC, 16'h8000, 16'hC004, 16'hFFFC};
      foreach (unmapped[index]) begin
        ahb_expect_error(unmapped[index], 1'b0, 32'd0, SIZE_WORD, "unmapped");
        ahb_expect_error(unmapped[index], 1'b1, 32'hFFFF_FFFF, SIZE_WORD, "unmapped");
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size != SIZE_WORD) begin
        ahb_expect_error(REG_PIVOT_FLOOR, 1'b1, 32'h1234_5678, 3'(size), "wrong size");
        ahb_expect_error(REG_SENSOR_Y + 16'h4, 1'b0, 32'd0, 3'(size), "wrong size");
        ahb_expect_error(bank_address(size, 3, 0), 1'b1, 32'h1234_5678, 3'(size), "wrong size");
        ahb_expect_error(schedule_address(3, 1), 1'b0, 32'd0, 3'(size), "wrong size");
      end
    end
    ahb_expect(REG_PIVOT_FLOOR, 32'd0, '1);

    // read-write registers, two rounds of distinct values
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
        address = 16'(slot * 4);
        if (register_kind(address) == KIND_RW) begin
          ahb_write(address, pattern(100, slot, 0, round));
        end
      end
      for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
        address = 16'(slot * 4);
        if (register_kind(address) != KIND_UNMAPPED) begin
          ahb_expect(address, shadow_value[slot], '1);
        end
      end
    end

    // read-only registers and STATUS take writes without effect
    for (int slot = 1; slot <= REG_EXTRA_WORD_COUNT / 4; slot++) begin
      address = 16'(slot * 4);
      ahb_write(address, 32'hFFFF_FFFF);
      ahb_expect(address, shadow_value[slot], '1);
    end
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h0, 32'h1);

    // IDLE and BUSY transfers, a deselected transfer and a stalled address phase
    list_clear();
    list_add_full(REG_PIVOT_FLOOR, 1'b1, 32'hAAAA_0001, SIZE_WORD, TRANS_IDLE, 1'b1, 3'd0);
    list_add_full(REG_PIVOT_FLOOR, 1'b1, 32'hAAAA_0002, SIZE_WORD, TRANS_BUSY, 1'b1, 3'd1);
    list_add_full(REG_PIVOT_FLOOR, 1'b1, 32'hAAAA_0003, SIZE_WORD, TRANS_NONSEQ, 1'b0, 3'd0);
    list_add_full(REG_PIVOT_FLOOR, 1'b1, 32'hAAAA_0004, 3'd0, TRANS_IDLE, 1'b1, 3'd0);
    ahb_run_list();
    ahb_expect(REG_PIVOT_FLOOR, shadow_value[REG_PIVOT_FLOOR / 4], '1);
    fork
      begin
        other_ready = 1'b0;
        wait_fabric(4);
        other_ready = 1'b1;
      end
      begin
        fabric_tick();
        ahb_write(REG_PIVOT_FLOOR, 32'h3A83_126F);
      end
    join
    ahb_expect(REG_PIVOT_FLOOR, 32'h3A83_126F, '1);

    // back-to-back transfers and an incrementing burst with a BUSY cycle
    list_clear();
    list_add(REG_GRID_SCALE_X, 1'b1, 32'h1111_0001);
    list_add(REG_GRID_SCALE_X, 1'b0, 32'd0);
    list_add(REG_GRID_SCALE_X + 16'h4, 1'b1, 32'h1111_0002);
    list_add(REG_LANES, 1'b0, 32'd0);
    list_add(REG_GRID_SCALE_X + 16'h4, 1'b0, 32'd0);
    list_add(16'h02C, 1'b0, 32'd0);
    list_add(REG_GRID_SCALE_X, 1'b0, 32'd0);
    list_add_full(REG_SENSOR_X, 1'b1, 32'h2222_0000, SIZE_WORD, TRANS_NONSEQ, 1'b1, 3'd3);
    list_add_full(REG_SENSOR_X + 16'h4, 1'b1, 32'h2222_0001, SIZE_WORD, TRANS_BUSY, 1'b1, 3'd3);
    list_add_full(REG_SENSOR_X + 16'h4, 1'b1, 32'h2222_0001, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd3);
    list_add_full(REG_SENSOR_X + 16'h8, 1'b1, 32'h2222_0002, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd3);
    list_add_full(REG_SENSOR_X + 16'hC, 1'b1, 32'h2222_0003, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd3);
    list_add_full(REG_SENSOR_X, 1'b0, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 3'd1);
    list_add_full(REG_SENSOR_X + 16'h4, 1'b0, 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd1);
    list_add_full(REG_SENSOR_X + 16'h8, 1'b0, 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd1);
    list_add_full(REG_SENSOR_X + 16'hC, 1'b0, 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1, 3'd1);
    ahb_run_list();
    begin
      logic [31:0] expected_data [16] = '{0, 32'h1111_0001, 0, LANES, 32'h1111_0002, 0, 32'h1111_0001,
                                           0, 0, 0, 0, 0, 32'h2222_0000, 32'h2222_0001, 32'h2222_0002, 32'h2222_0003};
      for (int index = 0; index < 16; index++) begin
        if (list_error[index] !== (index == 5)) begin
          fail($sformatf("back-to-back transfer %0d to %h: response %b", index, list_address[index], list_error[index]));
        end
        if (!list_write[index] && index != 5 && list_trans[index][1] && list_rdata[index] !== expected_data[index]) begin
          fail($sformatf("back-to-back read %0d of %h: expected %h, seen %h", index, list_address[index], expected_data[index], list_rdata[index]));
        end
      end
      shadow_write(REG_GRID_SCALE_X, 32'h1111_0001);
      shadow_write(REG_GRID_SCALE_X + 16'h4, 32'h1111_0002);
      for (int index = 0; index < 4; index++) begin
        shadow_write(REG_SENSOR_X + 16'(4 * index), 32'h2222_0000 + 32'(index));
      end
    end

    // memory windows while halted: every bank, map and schedule word at each address bit
    memories = 12;
    list_clear();
    for (int memory = 0; memory < memories; memory++) begin
      foreach (words[index]) begin
        for (int half = 0; half < 2; half++) begin
          list_add(window_address(memory, words[index], half), 1'b1, pattern(memory, words[index], half, 0));
        end
      end
    end
    for (int memory = 0; memory < memories; memory++) begin
      foreach (words[index]) begin
        for (int half = 0; half < 2; half++) begin
          list_add(window_address(memory, words[index], half), 1'b0, 32'd0);
        end
      end
    end
    ahb_run_list();
    for (int index = 0; index < list_count; index++) begin
      if (list_error[index] !== 1'b0) begin
        fail($sformatf("window %s of %h while halted: ERROR", list_write[index] ? "write" : "read", list_address[index]));
      end
    end
    for (int memory = 0; memory < memories; memory++) begin
      foreach (words[index]) begin
        for (int half = 0; half < 2; half++) begin
          int entry;
          entry = list_count / 2 + (memory * 10 + index) * 2 + half;
          if (list_rdata[entry] !== window_value(memory, half, pattern(memory, words[index], half, 0))) begin
            fail($sformatf("window read of %h: expected %h, seen %h", list_address[entry],
                           window_value(memory, half, pattern(memory, words[index], half, 0)), list_rdata[entry]));
          end
        end
      end
    end

    // one half written alone
    for (int memory = 0; memory < memories; memory++) begin
      ahb_write(window_address(memory, 1, 0), ~pattern(memory, 1, 0, 0));
      ahb_expect(window_address(memory, 1, 1), window_value(memory, 1, pattern(memory, 1, 1, 0)), '1);
      ahb_expect(window_address(memory, 1, 0), ~pattern(memory, 1, 0, 0), '1);
      ahb_write(window_address(memory, 2, 1), ~pattern(memory, 2, 1, 0));
      ahb_expect(window_address(memory, 2, 0), pattern(memory, 2, 0, 0), '1);
      ahb_expect(window_address(memory, 2, 1), window_value(memory, 1, ~pattern(memory, 2, 1, 0)), '1);
    end

    // windows give ERROR while the sequencer waits for a strobe
    program_mem[0] = control(OP_WAIT_STROBE, 40'd0);
    program_mem[1] = control(OP_JUMP, 40'd0);
    write_program(2);
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h1);
    shadow_running();
    core_tick();
    ready_expect = 1;
    poll_status(STATUS_WAITING, 1'b1, 50, status);
    ahb_expect(REG_STATUS, 32'h2, '1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1);
    for (int memory = 0; memory < memories; memory++) begin
      ahb_expect_error(window_address(memory, 255, 0), 1'b1, 32'h0BAD_0BAD, SIZE_WORD, "running window");
      ahb_expect_error(window_address(memory, 255, 1), 1'b0, 32'd0, SIZE_WORD, "running window");
    end
    ahb_expect_error(schedule_address(1, 0), 1'b1, 32'd0, SIZE_WORD, "running window");
    ahb_expect(REG_PIVOT_FLOOR, 32'h3A83_126F, '1);
    halt_filter();
    for (int memory = 0; memory < memories; memory++) begin
      ahb_expect(window_address(memory, 255, 0), window_value(memory, 0, pattern(memory, 255, 0, 0)), '1);
    end
    ahb_expect(schedule_address(1, 0), program_mem[1][31:0], '1);

    // strobes, words and overruns with a short program
    program_mem[0] = control(OP_WAIT_STROBE, 40'd0);
    program_mem[1] = control(OP_WAIT, 40'd199);
    program_mem[2] = control(OP_JUMP, 40'd0);
    write_program(3);
    core_tick();
    send_strobe(seen);
    if (seen) fail("smp_ready high while halted");
    send_word(64'h1, 5, taken, cycle);
    if (taken) fail("word taken while halted");
    ready_expect = 2;
    ahb_write(REG_CTRL, 32'h1);
    core_tick();
    ready_expect = 1;
    send_word(64'h2, 0, taken, cycle);
    send_word(64'h3, 0, taken, cycle);
    poll_status(STATUS_WAITING, 1'b1, 50, status);
    core_tick();
    send_strobe(seen);
    for (int word = 0; word < 10; word++) begin
      send_word(64'h100 + 64'(word), 0, taken, cycle);
    end
    wait_core(20);
    send_strobe(seen);
    ahb_expect(REG_SAMPLE_COUNT, 32'd1, '1);
    ahb_expect(REG_OVERRUN_COUNT, 32'd1, '1);
    ahb_expect(REG_EXTRA_WORD_COUNT, 32'd3, '1);
    ahb_expect(REG_STATUS, 32'h1 << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN);
    poll_status(STATUS_WAITING, 1'b1, 50, status);
    core_tick();
    send_strobe(seen);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    ahb_expect(REG_STATUS, 32'h1 << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN);
    ahb_write(REG_STATUS, 32'h1 << STATUS_OVERRUN);
    ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_OVERRUN);
    ahb_expect(REG_SAMPLE_COUNT, 32'd2, '1);
    ahb_expect(REG_OVERRUN_COUNT, 32'd1, '1);
    halt_filter();
    core_tick();
    send_strobe(seen);
    send_word(64'h4, 5, taken, cycle);
    if (taken) fail("word taken while halted");
    ahb_expect(REG_OVERRUN_COUNT, 32'd1, '1);
    ahb_expect(REG_EXTRA_WORD_COUNT, 32'd3, '1);

    // pivot clamp on a square root, and its sticky bit
    ahb_write(bank_address(0, CONST_BASE, 0), 32'h3F80_0000);
    program_mem[0] = control_read(OP_DS, REGION_CONST, 0, 0, 25'd1);
    program_mem[1] = control(OP_WAIT, 40'd39);
    program_mem[2] = control(OP_HALT, 40'd0);
    write_program(3);
    ahb_write(REG_PIVOT_FLOOR, 32'h3F00_0000);
    run_self_halting_program();
    ahb_expect(REG_STATUS, 32'h1, 32'h1 << STATUS_CLAMPED | 32'h1);
    ahb_write(REG_PIVOT_FLOOR, 32'h4000_0000);
    run_self_halting_program();
    ahb_expect(REG_STATUS, 32'h1 << STATUS_CLAMPED | 32'h1, 32'h1 << STATUS_CLAMPED | 32'h1);
    ahb_write(REG_STATUS, 32'h1 << STATUS_OVERRUN);
    ahb_expect(REG_STATUS, 32'h1 << STATUS_CLAMPED, 32'h1 << STATUS_CLAMPED);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    ahb_expect(REG_STATUS, 32'h1, '1);

    // estimate stream from OUT_VALUE and OUT_SEND, with and without the error flag
    for (int value = 0; value < 24; value++) begin
      values[value] = 32'h4000_0000 | 32'(value) << 16 | 32'(value * 'h0123);
      ahb_write(bank_address(value % 8, CONST_BASE + value / 16, value / 8 % 2), values[value]);
    end
    for (int value = 0; value < 24; value++) begin
      program_mem[value] = control_read(OP_OUT_VALUE, REGION_CONST, value / 8, value % 8, 25'(value));
    end
    program_mem[24] = control(OP_WAIT, 40'd19);
    program_mem[25] = control(OP_OUT_SEND, 40'd0);
    program_mem[26] = control(OP_OUT_SEND, 40'h800);
    program_mem[27] = control(OP_WAIT, 40'd39);
    program_mem[28] = control(OP_HALT, 40'd0);
    write_program(29);
    for (int stream = 0; stream < 3; stream++) begin
      for (int word = 0; word < ESTIMATE_WORDS; word++) begin
        expected_words[stream * ESTIMATE_WORDS + word] = {stream == 1, values[2 * word + 1], values[2 * word]};
      end
    end
    reset_stream_state(2);
    run_self_halting_program();
    if (est_done != 2) fail($sformatf("%0d estimate streams from the output program, expected 2", est_done));
    ahb_expect(REG_STATUS, 32'h1 << STATUS_EST_ERROR | 32'h1, '1);
    ahb_write(schedule_address(26, 0), 32'd0);
    ahb_write(schedule_address(26, 1), 32'd0);
    est_expected_total = 3;
    run_self_halting_program();
    if (est_done != 3) fail($sformatf("%0d estimate streams after the second output program, expected 3", est_done));
    ahb_expect(REG_STATUS, 32'h1, '1);

    check_divide_vectors();
    check_floor_change();
    check_lane_corners();
    check_reserved_source();
    check_block_passes();
    check_block_offsets();
    check_halt_drain();
    check_map_after_interpolate();
  endtask

  // DIVIDE UNIT THROUGH THE BLOCK
  // Each vector runs alone: the operand goes to CONST row 1, DS reads it, and BWRITE puts
  // the result in row 2. A second BWRITE to row 3 stands behind a SKIP on DS_BAD, so row 3
  // shows whether the result was flagged as not finite. The clamp vectors of the file use
  // the unit's diagonal floor, which is tied off in the block, so only reciprocal and
  // square root vectors are taken: the first DIVIDE_FIRST of them and every later
  // reciprocal of an operand with a biased exponent of 253 or 254, whose result flushes.
  task automatic check_divide_vectors();
    string remark;
    int lines;
    int count;
    int taken;
    int flagged;
    int clamped_seen;
    logic [1:0]  op;
    logic [1:0]  op_loaded;
    logic [31:0] operand;
    logic [31:0] floor_value;
    logic [31:0] expected;
    logic        expect_clamped;
    logic        expect_nonfinite;
    logic [31:0] status;
    logic [31:0] marker;

    lines = data_lines(DIVIDE_FILE, remark);
    if (lines < 2 || lines > DIVIDE_DEPTH) begin
      abort($sformatf("%s has %0d data lines", DIVIDE_FILE, lines));
    end
    $readmemh(DIVIDE_FILE, divide_mem, 0, lines - 1);
    count = int'(divide_mem[0]);
    if (count != lines - 1) begin
      abort($sformatf("%s gives %0d vectors in %0d data lines", DIVIDE_FILE, count, lines));
    end

    program_mem[0] = control(OP_CLEAR_FLAGS, 40'd0);
    program_mem[1] = control_read(OP_DS, REGION_CONST, 0, 1, 25'd0);
    program_mem[2] = bwrite_divide(REGION_CONST, 2, 0);
    program_mem[3] = control(OP_WAIT, 40'd15);
    program_mem[4] = control(OP_SKIP, 40'h881);     // skip one word unless DS_BAD
    program_mem[5] = bwrite_divide(REGION_CONST, 3, 0);
    program_mem[6] = control(OP_HALT, 40'd0);
    write_program(7);
    op_loaded = 2'd0;
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);

    taken = 0;
    flagged = 0;
    clamped_seen = 0;
    for (int index = 1; index <= count; index++) begin
      op = divide_mem[index][137:136];
      operand = divide_mem[index][135:104];
      floor_value = divide_mem[index][103:72];
      expected = divide_mem[index][39:8];
      expect_clamped = divide_mem[index][4];
      expect_nonfinite = divide_mem[index][0];
      if (divide_mem[index][139:138] != 2'd0 || op > 2'd1) continue;
      if (taken >= DIVIDE_FIRST && !(op == 2'd0 && operand[30:23] >= 8'd253)) continue;
      taken++;

      list_clear();
      if (op != op_loaded) begin
        program_mem[1] = control_read(OP_DS, REGION_CONST, 0, 1, 25'(op));
        list_add(schedule_address(1, 0), 1'b1, program_mem[1][31:0]);
        op_loaded = op;
      end
      list_add(bank_address(1, CONST_BASE, 0), 1'b1, operand);
      list_add(bank_address(2, CONST_BASE, 0), 1'b1, UNWRITTEN);
      list_add(bank_address(3, CONST_BASE, 0), 1'b1, UNWRITTEN);
      list_add(REG_PIVOT_FLOOR, 1'b1, floor_value);
      list_add(REG_CTRL, 1'b1, 32'h1);
      ready_expect = 2;
      ahb_run_list();
      for (int entry = 0; entry < list_count; entry++) begin
        if (list_error[entry] !== 1'b0) begin
          fail($sformatf("divide vector %0d: write to %h got ERROR", index, list_address[entry]));
        end
      end
      poll_status(STATUS_HALTED, 1'b1, 200, status);
      ready_expect = 0;
      list_clear();
      list_add(bank_address(2, CONST_BASE, 0), 1'b0, 32'd0);
      list_add(bank_address(3, CONST_BASE, 0), 1'b0, 32'd0);
      ahb_run_list();
      marker = expect_nonfinite ? expected : UNWRITTEN;
      if (list_rdata[0] !== expected || list_rdata[1] !== marker || status[STATUS_CLAMPED] !== expect_clamped) begin
        fail($sformatf("divide vector %0d: %s of %h with floor %h gave %h, DS_BAD row %h, CLAMPED %b; expected %h, %h, %b", index,
                       op == 2'd0 ? "reciprocal" : "square root", operand, floor_value, list_rdata[0], list_rdata[1],
                       status[STATUS_CLAMPED], expected, marker, expect_clamped));
      end
      if (status[STATUS_CLAMPED] === 1'b1) begin
        ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
        clamped_seen++;
      end
      flagged += expect_nonfinite;
    end
    shadow_write(REG_PIVOT_FLOOR, floor_value);
    $display("divide vectors: %0d of %0d run through DS and BWRITE, %0d clamped, %0d not finite", taken, count, clamped_seen, flagged);
  endtask

  // PIVOT FLOOR CHANGED UNDER A SQUARE ROOT
  // A loop runs 24 clamped square roots of -1.0 back to back while the floor is changed
  // from +inf to 4.0. Each root must use one floor whole, so the results are +inf up to
  // some row and 2.0 from there on. The change is placed at five points that together
  // span about one DS.
  task automatic check_floor_change();
    logic [31:0] status;
    logic [31:0] result;
    int first_root;
    int roots;

    list_clear();
    for (int row = 0; row < 24; row++) begin
      list_add(bank_address(row % 8, CONST_BASE + row / 8, 0), 1'b1, 32'hBF80_0000);
    end
    ahb_run_list();
    program_mem[0] = control(OP_LOOP, {8'd23, 6'd0, 2'd1, 12'h004, 12'h000});
    program_mem[1] = control_read(OP_DS, REGION_CONST, 0, 0, 25'd1);
    program_mem[2] = bwrite_divide(REGION_CONST, 0, 1);
    program_mem[3] = control(OP_HALT, 40'd0);
    write_program(4);

    for (int attempt = 0; attempt < 5; attempt++) begin
      list_clear();
      for (int row = 0; row < 24; row++) begin
        list_add(bank_address(row % 8, CONST_BASE + row / 8, 1), 1'b1, UNWRITTEN);
      end
      list_add(REG_PIVOT_FLOOR, 1'b1, 32'h7F80_0000);
      list_add(REG_STATUS, 1'b1, 32'h1 << STATUS_CLAMPED);
      list_add(REG_CTRL, 1'b1, 32'h1);
      repeat (8 + 3 * attempt) list_add_gap();
      list_add(REG_PIVOT_FLOOR, 1'b1, 32'h4080_0000);
      ready_expect = 2;
      ahb_run_list();
      poll_status(STATUS_HALTED, 1'b1, 400, status);
      ready_expect = 0;
      if (status[STATUS_CLAMPED] !== 1'b1) begin
        fail($sformatf("floor change %0d: CLAMPED not set by roots of -1.0", attempt));
      end
      list_clear();
      for (int row = 0; row < 24; row++) begin
        list_add(bank_address(row % 8, CONST_BASE + row / 8, 1), 1'b0, 32'd0);
      end
      ahb_run_list();
      first_root = -1;
      roots = 0;
      for (int row = 0; row < 24; row++) begin
        result = list_rdata[row];
        if (result === 32'h4000_0000) begin
          roots++;
          if (first_root < 0) first_root = row;
        end else if (result !== 32'h7F80_0000 || first_root >= 0) begin
          fail($sformatf("floor change %0d: row %0d holds %h, expected +inf before the change and 2.0 after", attempt, row, result));
        end
      end
      if (roots == 0 || roots == 24) begin
        fail($sformatf("floor change %0d landed outside the loop (%0d roots of 4.0)", attempt, roots));
      end
      $display("floor change %0d: first root of 4.0 in row %0d", attempt, first_root);
    end
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    shadow_write(REG_PIVOT_FLOOR, 32'h4080_0000);
  endtask

  // LANE CORNER CASES
  // A product below 2^-126 flushes to a zero of its sign, MAX of a NaN operand gives the
  // standard NaN, and MAX with a larger operand returns it and sets CLAMPED. The inputs
  // are elements 16 to 19 of WORK row l in lane l, the results go to elements 0 to 3.
  task automatic check_lane_corners();
    logic [31:0] inputs [4] = '{32'h0D80_0000, 32'h3080_0000, 32'h7FA0_0000, 32'h4000_0000};   // 2^-100, 2^-30, NaN, 2.0
    logic [31:0] larger;
    logic [31:0] expected [4];
    logic [31:0] status;

    larger = 32'h4040_0000;
    expected = '{32'h0000_0000, 32'h8000_0000, 32'h7FC0_0000, larger};
    list_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 4; element++) begin
        list_add(work_address(lane, 16 + element), 1'b1, inputs[element]);
        list_add(work_address(lane, element), 1'b1, UNWRITTEN);
      end
      list_add(work_address(lane, 20), 1'b1, larger);
    end
    list_add(REG_STATUS, 1'b1, 32'h1 << STATUS_CLAMPED);
    ahb_run_list();

    program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
    program_mem[1] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 17, 0, 0, 2, 0, 1'b0);
    program_mem[2] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 19, 0, 0, 4, 0, 1'b0);
    program_mem[3] = control(OP_WAIT, 40'd7);
    program_mem[4] = lane_op(LANE_FMA, SOURCE_NONE, 0, 0, 1, 2, 5, MODE_RB_ZERO, 1'b0);
    program_mem[5] = lane_op(LANE_FMA, SOURCE_NONE, 0, 0, 1, 2, 6, MODE_RB_ZERO, 1'b1);
    program_mem[6] = lane_op(LANE_FMA, SOURCE_ROW, REGION_WORK, 18, 4, 0, 7, MODE_MAX, 1'b0);
    program_mem[7] = lane_op(LANE_FMA, SOURCE_ROW, REGION_WORK, 20, 4, 0, 8, MODE_MAX, 1'b0);
    program_mem[8] = control(OP_WAIT, 40'd15);
    for (int element = 0; element < 4; element++) begin
      program_mem[9 + element] = lane_op(LANE_STORE, SOURCE_NONE, REGION_WORK, element, 5 + element, 0, 0, 0, 1'b0);
    end
    program_mem[13] = control(OP_HALT, 40'd0);
    write_program(14);
    run_self_halting_program();

    ahb_read(REG_STATUS, status);
    if (status[STATUS_CLAMPED] !== 1'b1) begin
      fail("MAX with a larger operand did not set CLAMPED");
    end
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    list_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 4; element++) begin
        list_add(work_address(lane, element), 1'b0, 32'd0);
      end
    end
    ahb_run_list();
    for (int entry = 0; entry < list_count; entry++) begin
      if (list_rdata[entry] !== expected[entry % 4]) begin
        fail($sformatf("lane %0d corner case %0d: expected %h, seen %h", entry / 4, entry % 4, expected[entry % 4], list_rdata[entry]));
      end
    end
  endtask

  // RESERVED OPERAND SOURCE
  // Source 7 reads as +0 in every FMA mode, in MAX and in LOAD. Each such operation follows
  // a LOAD of 3.0, so a lane that passed on its last bank capture gives a wrong value in
  // every case. The expected values are the reference model's for the same program
  // (2.0 in r1, 5.0 in r2 and r3, -2.0 in r4), and MAX(-2.0, +0) also sets CLAMPED.
  task automatic check_reserved_source();
    logic [31:0] inputs [4] = '{32'h4000_0000, 32'h40A0_0000, 32'h4040_0000, 32'hC000_0000};   // 2.0, 5.0, 3.0, -2.0
    logic [31:0] expected [7] = '{32'h40A0_0000, 32'h4120_0000, 32'h40A0_0000, 32'h0, 32'h0, 32'h0, 32'h0};
    int results [7] = '{3, 5, 6, 7, 8, 10, 11};
    logic [47:0] bait;
    logic [31:0] status;

    list_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 4; element++) begin
        list_add(work_address(lane, 16 + element), 1'b1, inputs[element]);
      end
      for (int element = 0; element < 7; element++) begin
        list_add(work_address(lane, element), 1'b1, UNWRITTEN);
      end
    end
    list_add(REG_STATUS, 1'b1, 32'h1 << STATUS_CLAMPED);
    ahb_run_list();

    bait = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 18, 0, 0, 9, 0, 1'b0);
    program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
    program_mem[1] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 17, 0, 0, 2, 0, 1'b0);
    program_mem[2] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 17, 0, 0, 3, 0, 1'b0);
    program_mem[3] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 19, 0, 0, 4, 0, 1'b0);
    program_mem[4] = bait;
    program_mem[5] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 1, 2, 3, MODE_X_RD, 1'b0);
    program_mem[6] = bait;
    program_mem[7] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 1, 2, 5, MODE_RB_X, 1'b0);
    program_mem[8] = bait;
    program_mem[9] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 1, 2, 6, MODE_X_RB, 1'b1);
    program_mem[10] = bait;
    program_mem[11] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 1, 2, 7, MODE_X_ZERO, 1'b1);
    program_mem[12] = bait;
    program_mem[13] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 1, 2, 8, MODE_X_X, 1'b0);
    program_mem[14] = bait;
    program_mem[15] = lane_op(LANE_FMA, SOURCE_RESERVED, REGION_WORK, 16, 4, 0, 10, MODE_MAX, 1'b0);
    program_mem[16] = bait;
    program_mem[17] = lane_op(LANE_LOAD, SOURCE_RESERVED, REGION_WORK, 16, 0, 0, 11, 0, 1'b0);
    program_mem[18] = control(OP_WAIT, 40'd14);
    for (int element = 0; element < 7; element++) begin
      program_mem[19 + element] = lane_op(LANE_STORE, SOURCE_NONE, REGION_WORK, element, results[element], 0, 0, 0, 1'b0);
    end
    program_mem[26] = control(OP_HALT, 40'd0);
    write_program(27);
    run_self_halting_program();

    ahb_read(REG_STATUS, status);
    if (status[STATUS_CLAMPED] !== 1'b1) begin
      fail("MAX with reserved source 7 over -2.0 did not set CLAMPED");
    end
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
    list_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 7; element++) begin
        list_add(work_address(lane, element), 1'b0, 32'd0);
      end
    end
    ahb_run_list();
    for (int entry = 0; entry < list_count; entry++) begin
      if (list_rdata[entry] !== expected[entry % 7]) begin
        fail($sformatf("lane %0d reserved source, r%0d: expected %h, seen %h", entry / 7, results[entry % 7], expected[entry % 7], list_rdata[entry]));
      end
    end
  endtask

  // BLOCK PASS COUNT
  // A REPEAT block adds 1.0 to a register on every pass, and the sum is stored into SC.
  // The block runs alone and then nested in a block of two passes, so the pass counters
  // of both levels count. The two counts together set and clear every bit of a counter.
  task automatic check_block_passes();
    int counts [2] = '{165, 90};
    int first;
    logic [31:0] data;

    list_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      list_add(work_address(lane, 16), 1'b1, 32'h0000_0000);
      list_add(work_address(lane, 17), 1'b1, 32'h3F80_0000);
    end
    ahb_run_list();
    program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
    program_mem[1] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 17, 0, 0, 2, 0, 1'b0);
    program_mem[2] = control(OP_WAIT, 40'd7);
    for (int nested = 0; nested < 2; nested++) begin
      first = 3 + nested;
      program_mem[3] = repeat_op(2, 3, 12'h000, 2'd0);
      program_mem[first + 1] = lane_op(LANE_FMA, SOURCE_NONE, 0, 0, 2, 2, 1, MODE_RB_RD, 1'b0);
      program_mem[first + 2] = control(OP_WAIT, 40'd5);
      program_mem[first + 3] = control(OP_WAIT, 40'd15);
      program_mem[first + 4] = lane_op(LANE_STORE, SOURCE_NONE, REGION_SC, 0, 1, 0, 0, 0, 1'b0);
      program_mem[first + 5] = control(OP_HALT, 40'd0);
      foreach (counts[index]) begin
        program_mem[first] = repeat_op(counts[index], 2, 12'h000, 2'd0);
        write_program(first + 6);
        list_clear();
        for (int lane = 0; lane < LANES; lane++) begin
          list_add(bank_address(lane, SC_BASE, 0), 1'b1, UNWRITTEN);
        end
        ahb_run_list();
        run_self_halting_program();
        for (int lane = 0; lane < LANES; lane++) begin
          ahb_read(bank_address(lane, SC_BASE, 0), data);
          if (data !== whole_float((nested + 1) * counts[index])) begin
            fail($sformatf("REPEAT of %0d passes%s: lane %0d counted %h, expected %h", counts[index], nested ? " nested in two" : "",
                           lane, data, whole_float((nested + 1) * counts[index])));
          end
        end
      end
    end
  endtask

  // BLOCK OFFSETS
  // A STORE inside a LOOP inside a REPEAT, and a STORE that closes two nested REPEAT blocks
  // on the same word. The words each one writes show the offsets and pass counts: the
  // REPEAT steps the slot, and the LOOP or the inner REPEAT steps the element.
  task automatic check_block_offsets();
    logic [31:0] value;
    logic [31:0] data;
    bit written;

    for (int shape = 0; shape < 2; shape++) begin
      list_clear();
      for (int row = 0; row < 12; row++) begin
        list_add(work_address(row, 16), 1'b1, pattern(400 + shape, row, 0, 0));
        for (int element = 0; element < 6; element++) begin
          list_add(work_address(row, element), 1'b1, UNWRITTEN);
        end
      end
      ahb_run_list();
      program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
      program_mem[1] = control(OP_WAIT, 40'd7);
      if (shape == 0) begin
        // three passes, the inner count raised by one on each
        program_mem[2] = repeat_op(3, 2, 12'h001, 2'd1);
        program_mem[3] = loop_op(2, 1, 1, 12'h010, 12'h000);
      end else begin
        // two passes of a block whose last word closes an inner block of three passes
        program_mem[2] = repeat_op(2, 2, 12'h001, 2'd0);
        program_mem[3] = repeat_op(3, 1, 12'h010, 2'd0);
      end
      program_mem[4] = lane_op(LANE_STORE, SOURCE_NONE, REGION_WORK, 0, 1, 0, 0, 0, 1'b0);
      program_mem[5] = control(OP_HALT, 40'd0);
      write_program(6);
      run_self_halting_program();

      for (int row = 0; row < 12; row++) begin
        list_clear();
        for (int element = 0; element < 6; element++) begin
          list_add(work_address(row, element), 1'b0, 32'd0);
        end
        ahb_run_list();
        // the row gives the outer pass, the element the inner one
        for (int element = 0; element < 6; element++) begin
          if (shape == 0) begin
            written = element <= 1 + row / LANES;
          end else begin
            written = row < 2 * LANES && element < 3;
          end
          value = written ? pattern(400 + shape, row % LANES, 0, 0) : UNWRITTEN;
          data = list_rdata[element];
          if (data !== value) begin
            fail($sformatf("block offsets, %s: WORK row %0d element %0d holds %h, expected %h",
                           shape == 0 ? "LOOP in REPEAT" : "nested REPEAT", row, element, data, value));
          end
        end
      end
    end
  endtask

  // HALTED AFTER THE LAST STORE
  // The program stores a loaded value into eight elements of WORK row l in each lane l,
  // then halts right behind the last STORE, by HALT or by WAIT_STROBE with RUN cleared.
  // The host writes the word of the last STORE as soon as it sees HALTED and must read
  // back its own value, because HALTED may rise only after every issued write has landed.
  task automatic check_halt_drain();
    logic [31:0] loaded [LANES];
    logic [31:0] host_value;
    logic [31:0] status;
    logic [31:0] data;
    int polls;

    for (int round = 0; round < 4; round++) begin
      list_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        loaded[lane] = pattern(300 + round, lane, 0, 0);
        list_add(work_address(lane, 16), 1'b1, loaded[lane]);
        for (int element = 0; element < 8; element++) begin
          list_add(work_address(lane, element), 1'b1, UNWRITTEN);
        end
      end
      ahb_run_list();
      program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
      program_mem[1] = control(OP_WAIT, 40'd7);
      for (int element = 0; element < 8; element++) begin
        program_mem[2 + element] = lane_op(LANE_STORE, SOURCE_NONE, REGION_WORK, element, 1, 0, 0, 0, 1'b0);
      end
      program_mem[10] = control(round % 2 == 0 ? OP_HALT : OP_WAIT_STROBE, 40'd0);
      program_mem[11] = control(OP_JUMP, 40'd0);
      write_program(12);
      host_value = ~loaded[0];

      // start, and in odd rounds clear RUN behind the start, then poll without a gap
      list_clear();
      list_add(REG_CTRL, 1'b1, 32'h1);
      if (round % 2 == 1) begin
        list_add(REG_CTRL, 1'b1, 32'h0);
      end
      ready_expect = 2;
      ahb_run_list();
      shadow_write(REG_CTRL, round % 2 == 1 ? 32'h0 : 32'h1);
      polls = 0;
      do begin
        ahb_read(REG_STATUS, status);
        polls++;
        if (polls > 50) begin
          abort($sformatf("HALTED not seen within 50 reads of the store program (round %0d)", round));
        end
      end while (status[STATUS_HALTED] !== 1'b1);
      ahb_write(work_address(0, 7), host_value);
      ahb_read(work_address(0, 7), data);
      ready_expect = 0;
      if (data !== host_value) begin
        fail($sformatf("%s: the host wrote %h to the last STORE's word right after HALTED (%0d polls) and reads %h",
                       round % 2 == 0 ? "HALT" : "halt at WAIT_STROBE", host_value, polls, data));
      end

      // every other store landed
      list_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          list_add(work_address(lane, element), 1'b0, 32'd0);
        end
      end
      ahb_run_list();
      for (int entry = 0; entry < list_count; entry++) begin
        if (entry != 7 && list_rdata[entry] !== loaded[entry / 8]) begin
          fail($sformatf("store program round %0d: WORK row %0d element %0d holds %h, expected %h", round, entry / 8, entry % 8,
                         list_rdata[entry], loaded[entry / 8]));
        end
      end
    end
  endtask

  // MAP WINDOWS AFTER AN INTERPOLATION
  // The program starts the interpolator and halts at once. As soon as HALTED is seen the
  // host writes 16 words of one map back to back and then reads the same words of every
  // map. A write must change its own word alone, also while the unit would still be
  // reading the maps, because HALTED must wait for the interpolation to end.
  task automatic check_map_after_interpolate();
    localparam int WORDS = 16;
    logic [31:0] expected [3][WORDS];
    logic [31:0] status;
    int polls;

    list_clear();
    for (int memory = 0; memory < 3; memory++) begin
      for (int index = 0; index < WORDS; index++) begin
        expected[memory][index] = pattern(500 + memory, index, 0, 0);
        list_add(map_address(memory, 17 * index, 0), 1'b1, expected[memory][index]);
      end
    end
    list_add(work_address(0, 16), 1'b1, 32'h40E0_0000);
    list_add(work_address(0, 17), 1'b1, 32'h40C0_0000);
    ahb_run_list();
    program_mem[0] = control_read(OP_POSITION, REGION_WORK, 16, 0, 25'd0);
    program_mem[1] = control_read(OP_POSITION, REGION_WORK, 17, 0, 25'd1);
    program_mem[2] = control(OP_INTERPOLATE, 40'd0);
    program_mem[3] = control(OP_HALT, 40'd0);
    write_program(4);

    for (int target = 0; target < 3; target++) begin
      ready_expect = 2;
      ahb_write(REG_CTRL, 32'h1);
      polls = 0;
      do begin
        ahb_read(REG_STATUS, status);
        polls++;
        if (polls > 200) abort("HALTED not seen within 200 reads of the interpolation program");
      end while (status[STATUS_HALTED] !== 1'b1);
      ready_expect = 0;
      list_clear();
      for (int index = 0; index < WORDS; index++) begin
        expected[target][index] = pattern(510 + target, index, 0, 0);
        list_add(map_address(target, 17 * index, 0), 1'b1, expected[target][index]);
      end
      for (int memory = 0; memory < 3; memory++) begin
        for (int index = 0; index < WORDS; index++) begin
          list_add(map_address(memory, 17 * index, 0), 1'b0, 32'd0);
        end
      end
      ahb_run_list();
      for (int entry = WORDS; entry < list_count; entry++) begin
        if (list_error[entry] !== 1'b0 || list_rdata[entry] !== expected[(entry - WORDS) / WORDS][entry % WORDS]) begin
          fail($sformatf("map %0d written right after HALTED: map %0d word %0d reads %h%s, expected %h", target, (entry - WORDS) / WORDS,
                         17 * (entry % WORDS), list_rdata[entry], list_error[entry] ? " with ERROR" : "",
                         expected[(entry - WORDS) / WORDS][entry % WORDS]));
        end
      end
    end
  endtask

  // BACK-EDGE COST
  // Specification, Cycle budget, Assumptions: a REPEAT back-edge costs 3 idle cycles, on top
  // of what the block's last word costs by the same rules: a WAIT of bits n its n + 1 cycles, a
  // taken SKIP and a skipped LOOP one issue cycle and 3 idle cycles of their own. Each block
  // runs alone between MARK update start and MARK update end, so LAST_UPDATE_CYCLES counts
  // the start MARK (1), the REPEAT words (1 each), the passes and the back-edges. The
  // reference model counts the same figures for these programs.
  task automatic check_back_edge_cost();
    localparam int ROWS = 7;
    logic [31:0] data;
    int words;
    int expected;
    string what;

    for (int row = 0; row < ROWS; row++) begin
      case (row)
        0: begin
          what = "REPEAT 4 of [NOP; WAIT 2]";
          program_mem[1] = repeat_op(4, 2, 12'h000, 2'd0);
          program_mem[2] = control(OP_NOP, 40'd0);
          program_mem[3] = wait_op(2);
          words = 3;
          expected = 1 + 1 + 4 * (1 + 3) + 3 * 3;
        end
        1: begin
          what = "REPEAT 4 of [WAIT 5]";
          program_mem[1] = repeat_op(4, 1, 12'h000, 2'd0);
          program_mem[2] = wait_op(5);
          words = 2;
          expected = 1 + 1 + 4 * 6 + 3 * 3;
        end
        2: begin
          what = "REPEAT 2 of [REPEAT 2 of [WAIT 3]]";
          program_mem[1] = repeat_op(2, 2, 12'h000, 2'd0);
          program_mem[2] = repeat_op(2, 1, 12'h000, 2'd0);
          program_mem[3] = wait_op(3);
          words = 3;
          expected = 1 + 1 + 2 * (1 + 2 * 4 + 3) + 3;
        end
        3: begin
          what = "REPEAT 3, adjust -b, of [LOOP inner 1 of NOP], skipped from the second pass";
          program_mem[1] = repeat_op(3, 2, 12'h000, ADJUST_MINUS_B);
          program_mem[2] = loop_op(1, 1, 1, 12'h000, 12'h000);
          program_mem[3] = control(OP_NOP, 40'd0);
          words = 3;
          expected = 1 + 1 + (1 + 1) + 2 * (1 + 3) + 2 * 3;
        end
        4: begin
          what = "REPEAT 4 of [NOP; SKIP 0, taken]";
          program_mem[1] = repeat_op(4, 2, 12'h000, 2'd0);
          program_mem[2] = control(OP_NOP, 40'd0);
          program_mem[3] = control(OP_SKIP, 40'h800);    // no flag in the mask, negated: always taken
          words = 3;
          expected = 1 + 1 + 4 * (1 + 1 + 3) + 3 * 3;
        end
        5: begin
          what = "REPEAT 4 of [WAIT 2; NOP]";
          program_mem[1] = repeat_op(4, 2, 12'h000, 2'd0);
          program_mem[2] = wait_op(2);
          program_mem[3] = control(OP_NOP, 40'd0);
          words = 3;
          expected = 1 + 1 + 4 * (3 + 1) + 3 * 3;
        end
        default: begin
          what = "REPEAT 4 of [NOP; WAIT 0]";
          program_mem[1] = repeat_op(4, 2, 12'h000, 2'd0);
          program_mem[2] = control(OP_NOP, 40'd0);
          program_mem[3] = wait_op(0);
          words = 3;
          expected = 1 + 1 + 4 * (1 + 1) + 3 * 3;
        end
      endcase
      program_mem[0] = control(OP_MARK, 40'd1);
      program_mem[words + 1] = control(OP_MARK, 40'd2);
      program_mem[words + 2] = control(OP_HALT, 40'd0);
      write_program(words + 3);
      run_self_halting_program();
      ahb_read(REG_LAST_UPDATE_CYCLES, data);
      $display("back-edge cost, %s: LAST_UPDATE_CYCLES %0d, cost rules %0d", what, data, expected);
      if (data !== expected) begin
        fail($sformatf("back-edge cost, %s: LAST_UPDATE_CYCLES is %0d, the cost rules give %0d", what, data, expected));
      end
    end
  endtask

  // CASE FILES OF SHORT PROGRAMS
  // Files of tests/cases/NAME/ for this lane count: NAME.hex at four lanes, NAME_lN.hex at N.
  function automatic string lane_file(string folder, string name);
    return LANES == 4 ? {folder, name, ".hex"} : {folder, $sformatf("%s_l%0d.hex", name, LANES)};
  endfunction

  // Data lines of a file that a test needs; a missing or empty file ends the run.
  task automatic case_file_lines(string path, int limit, output int count);
    string remark;
    count = data_lines(path, remark);
    if (count < 0) begin
      abort($sformatf("%s is missing (written by tests/unit/gen_bench_cases.py)", path));
    end
    if (count < 1 || count > limit) begin
      abort($sformatf("%s has %0d data lines, outside 1 to %0d", path, count, limit));
    end
  endtask

  // Writes the address and data pairs of a load file over AHB.
  task automatic load_case_file(string path);
    int count;
    case_file_lines(path, MAX_LOAD, count);
    $readmemh(path, load_mem, 0, count - 1);
    list_clear();
    for (int index = 0; index < count; index++) begin
      list_add(load_mem[index][47:32], 1'b1, load_mem[index][31:0]);
    end
    ahb_run_list();
    for (int index = 0; index < count; index++) begin
      if (list_error[index] !== 1'b0 || !list_done[index]) begin
        abort($sformatf("%s line %0d, write to %h: expected OKAY", path, index + 1, list_address[index]));
      end
      shadow_write(list_address[index], list_wdata[index]);
    end
  endtask

  // The program in program_mem must be the one whose values the generator computed.
  task automatic match_case_program(string path, int count);
    int lines;
    case_file_lines(path, 64, lines);
    $readmemh(path, case_program, 0, lines - 1);
    if (lines != count) begin
      abort($sformatf("%s has %0d words, the bench's program %0d", path, lines, count));
    end
    for (int word = 0; word < count; word++) begin
      if (case_program[word] !== program_mem[word]) begin
        abort($sformatf("%s word %0d is %h, the bench's program has %h", path, word, case_program[word], program_mem[word]));
      end
    end
  endtask

  // A bank window address as a WORK row and element where it lies in WORK.
  function automatic string place_of(logic [15:0] address);
    int bank;
    int word;
    bank = (int'(address) - int'(BANK_WINDOW)) / 'h800;
    word = (int'(address) - int'(BANK_WINDOW)) % 'h800 / 8;
    if (address >= BANK_WINDOW && bank < 8 && word >= WORK_BASE && word < WORK_BASE + 3 * WORK_STRIDE) begin
      return $sformatf("WORK row %0d element %0d", bank + 8 * ((word - WORK_BASE) / WORK_STRIDE),
                       2 * ((word - WORK_BASE) % WORK_STRIDE) + int'(address[2]));
    end
    return $sformatf("address %h", address);
  endfunction

  // Reads every address of an expected file and returns how many differ, with the first.
  task automatic compare_case_reads(string path, output int differ, output int total, output string first);
    case_file_lines(path, MAX_READBACK, total);
    $readmemh(path, readback_mem, 0, total - 1);
    list_clear();
    for (int index = 0; index < total; index++) begin
      list_add(readback_mem[index][47:32], 1'b0, 32'd0);
    end
    ahb_run_list();
    differ = 0;
    first = "";
    for (int index = 0; index < total; index++) begin
      if (list_error[index] !== 1'b0 || list_rdata[index] !== readback_mem[index][31:0]) begin
        if (differ == 0) begin
          first = $sformatf("%s reads %h, expected %h", place_of(readback_mem[index][47:32]), list_rdata[index],
                            readback_mem[index][31:0]);
        end
        differ++;
      end
    end
  endtask

  // BACK-EDGE DATA
  // Each lane loads r0 to r3 from XV elements 0 to 3 of its row, and a REPEAT block chains
  // r1 = r0 x XV[e] + r1 across its back-edges. At four and eight lanes the block is the FMA
  // and WAIT 1, whose pass is exactly the FMA-to-FMA distance of 6 issue cycles, and the
  // result goes to WORK element 4. At twelve lanes a STORE of r1 stands behind the back-edge
  // exactly the FMA-to-STORE distance of 10 after the FMA (REPEAT 6 of [STORE; FMA; WAIT 4]),
  // with the element stepped by the pass so every STORE shows. The skipped-LOOP block ends
  // each pass on a LOOP that the adjustment skips from the second pass on, with WAIT 3 (WAIT
  // 2 at twelve lanes) before it. Program order, by tests/cases/back_edge/ from the reference
  // model, must hold in every WORK word the programs store, and the others keep their marker.
  task automatic check_back_edge_data();
    string folder;
    string variant_name;
    string what;
    string first;
    int words;
    int differ;
    int total;

    folder = "tests/cases/back_edge/";
    for (int variant = 0; variant < 2; variant++) begin
      variant_name = "fma";
      if (variant == 1) variant_name = "loop";
      for (int r = 0; r < 4; r++) begin
        program_mem[r] = lane_op_at(LANE_LOAD, 7, SOURCE_ROW, REGION_XV, r, 1'b0, 0, 0, r, 0, 1'b0);
      end
      program_mem[4] = wait_op(6);
      if (variant == 0 && LANES <= 8) begin
        what = "REPEAT 8 of [FMA r1 = r0 x XV[3] + r1; WAIT 1]";
        program_mem[5] = repeat_op(8, 2, 12'h000, 2'd0);
        program_mem[6] = lane_op_at(LANE_FMA, 0, SOURCE_ROW, REGION_XV, 3, 1'b0, 0, 0, 1, MODE_X_RD, 1'b0);
        program_mem[7] = wait_op(1);
        program_mem[8] = wait_op(12);
        program_mem[9] = lane_op_at(LANE_STORE, 0, SOURCE_NONE, REGION_WORK, 4, 1'b0, 0, 1, 0, 0, 1'b0);
        words = 10;
      end else if (variant == 0) begin
        what = "REPEAT 6 of [STORE r1; FMA r1 = r0 x XV[2+b] + r1; WAIT 4]";
        program_mem[5] = repeat_op(6, 3, STEP_ELEMENT, 2'd0);
        program_mem[6] = lane_op_at(LANE_STORE, 0, SOURCE_NONE, REGION_WORK, 4, 1'b0, 0, 1, 0, 0, 1'b0);
        program_mem[7] = lane_op_at(LANE_FMA, 0, SOURCE_ROW, REGION_XV, 2, 1'b0, 0, 0, 1, MODE_X_RD, 1'b0);
        program_mem[8] = wait_op(4);
        program_mem[9] = wait_op(12);
        program_mem[10] = lane_op_at(LANE_STORE, 0, SOURCE_NONE, REGION_WORK, 10, 1'b0, 0, 1, 0, 0, 1'b0);
        words = 11;
      end else begin
        what = $sformatf("REPEAT 6, adjust -b, of [STORE r1; FMA r1 = r0 x XV[2+b] + r1; WAIT %0d; LOOP inner 1 of NOP]",
                         LANES <= 8 ? 3 : 2);
        program_mem[5] = repeat_op(6, 5, STEP_ELEMENT, ADJUST_MINUS_B);
        program_mem[6] = lane_op_at(LANE_STORE, 0, SOURCE_NONE, REGION_WORK, 4, 1'b0, 0, 1, 0, 0, 1'b0);
        program_mem[7] = lane_op_at(LANE_FMA, 0, SOURCE_ROW, REGION_XV, 2, 1'b0, 0, 0, 1, MODE_X_RD, 1'b0);
        program_mem[8] = wait_op(LANES <= 8 ? 3 : 2);
        program_mem[9] = loop_op(1, 1, 1, 12'h000, 12'h000);
        program_mem[10] = control(OP_NOP, 40'd0);
        program_mem[11] = wait_op(12);
        program_mem[12] = lane_op_at(LANE_STORE, 0, SOURCE_NONE, REGION_WORK, 10, 1'b0, 0, 1, 0, 0, 1'b0);
        words = 13;
      end
      program_mem[words] = control(OP_HALT, 40'd0);
      words++;
      match_case_program(lane_file(folder, {"program_", variant_name}), words);
      load_case_file({folder, "load.hex"});
      write_program(words);
      run_self_halting_program();
      compare_case_reads(lane_file(folder, {"expected_", variant_name}), differ, total, first);
      $display("back-edge data, %s: %0d of %0d WORK words differ from program order", what, differ, total);
      if (differ != 0) begin
        fail($sformatf("back-edge data, %s: %0d of %0d WORK words differ from program order, first: %s", what, differ, total, first));
      end
    end
  endtask

  // INTERPOLATOR RESTARTS
  // Specification, Interpolator: POSITION loads px and py, INTERPOLATE starts the unit, gx and
  // gy are formed once, and the 72 results stay in the unit until the next INTERPOLATE. A stall
  // only delays issue, so the results are those of program order. The positions a (x),
  // b (y), c (y) and a2 (x) lie in WORK row 0 elements 16 to 19. Input A starts the unit at
  // (a, b) and again at (a2, b) 2 to 490 issue cycles later, while the first interpolation
  // runs. Input B starts it at (a, b) and loads y = c 1, 2 or 10 issue cycles later, and once
  // more with a second INTERPOLATE after the first has ended, which must take c. Behind each
  // start the readers stall until the unit is done: a loop of BWRITEs puts the 72 results into
  // WORK rows 12 to 23 (sensor) and elements 0 to 5 (mode), and LOADs of source 6 put mode 0
  // of the 12 sensors into elements 0 to 11 of every lane's own row. The expected results are
  // the reference model's interpolator at the right position (tests/cases/interp_restart/).
  function automatic string pair_name(int pair);
    case (pair)
      PAIR_AB: return "(a, b)";
      PAIR_A2B: return "(a2, b)";
      default: return "(a, c)";
    endcase
  endfunction

  // The readers of every result and HALT, from program_mem[words] on.
  task automatic add_interp_readers(inout int words);
    program_mem[words] = loop_op(6, 12, 1, STEP_ELEMENT, STEP_DELTA);
    program_mem[words + 1] = control(OP_BWRITE, {18'd0, 4'(REGION_WORK), 5'd12, 5'd0, 5'd0, 3'(SOURCE_INTERP)});
    program_mem[words + 2] = repeat_op(12, 1, STEP_DELTA | STEP_RD, 2'd0);
    program_mem[words + 3] = lane_op_at(LANE_LOAD, 7, SOURCE_INTERP, 0, 0, 1'b0, 0, 0, 1, 0, 1'b0);
    program_mem[words + 4] = wait_op(4);
    program_mem[words + 5] = repeat_op(12, 1, STEP_RA | STEP_ELEMENT, 2'd0);
    program_mem[words + 6] = lane_op_at(LANE_STORE, 7, SOURCE_NONE, REGION_WORK, 0, 1'b0, 0, 1, 0, 0, 1'b0);
    program_mem[words + 7] = control(OP_HALT, 40'd0);
    words += 8;
  endtask

  // Idle words of exactly cycles issue cycles (0 to 512).
  task automatic add_idle(inout int words, input int cycles);
    while (cycles > 0) begin
      program_mem[words] = wait_op(cycles > 256 ? 255 : cycles - 1);
      cycles -= cycles > 256 ? 256 : cycles;
      words++;
    end
  endtask

  // Runs the program in program_mem and compares every result the readers wrote.
  task automatic run_interp_program(int words, int pair, string what);
    int total;
    int differ;
    int like [3];
    logic [31:0] value;
    string first;
    string reader;

    list_clear();
    for (int index = 0; index < INTERP_RESULTS; index++) begin
      list_add(work_address(12 + index / 6, index % 6), 1'b1, UNWRITTEN);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sensor = 0; sensor < 12; sensor++) begin
        list_add(work_address(lane, sensor), 1'b1, UNWRITTEN);
      end
    end
    ahb_run_list();
    write_program(words);
    run_self_halting_program();

    list_clear();
    for (int index = 0; index < INTERP_RESULTS; index++) begin
      list_add(work_address(12 + index / 6, index % 6), 1'b0, 32'd0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sensor = 0; sensor < 12; sensor++) begin
        list_add(work_address(lane, sensor), 1'b0, 32'd0);
      end
    end
    ahb_run_list();
    total = list_count;
    differ = 0;
    like = '{0, 0, 0};
    first = "";
    for (int entry = 0; entry < total; entry++) begin
      int index;
      index = entry < INTERP_RESULTS ? entry : 6 * ((entry - INTERP_RESULTS) % 12);
      value = list_rdata[entry];
      for (int other = 0; other < 3; other++) begin
        if (value === interp_expected[other][index]) like[other]++;
      end
      if (value !== interp_expected[pair][index]) begin
        if (differ == 0) begin
          reader = ", LOAD";
          if (entry < INTERP_RESULTS) reader = ", BWRITE";
          first = $sformatf("%s (sensor %0d mode %0d%s) reads %h, expected %h", place_of(list_address[entry]), index / 6,
                            index % 6, reader, value, interp_expected[pair][index]);
        end
        differ++;
      end
    end
    $display("interpolator, %s: %0d of %0d results differ from those of %s; %0d are those of (a, b), %0d of (a2, b), %0d of (a, c)",
             what, differ, total, pair_name(pair), like[PAIR_AB], like[PAIR_A2B], like[PAIR_AC]);
    if (differ != 0) begin
      fail($sformatf("interpolator, %s: %0d of %0d results differ from those of %s (%0d are those of (a, b), %0d of (a2, b), %0d of (a, c)), first: %s",
                     what, differ, total, pair_name(pair), like[PAIR_AB], like[PAIR_A2B], like[PAIR_AC], first));
    end
  endtask

  task automatic check_interp_restart();
    string folder;
    string names [3] = '{"results_ab", "results_a2b", "results_ac"};
    int distances [6] = '{2, 5, 20, 100, 300, 490};
    int y_distances [3] = '{1, 2, 10};
    int words;
    int count;

    folder = "tests/cases/interp_restart/";
    for (int pair = 0; pair < 3; pair++) begin
      case_file_lines({folder, names[pair], ".hex"}, INTERP_RESULTS, count);
      if (count != INTERP_RESULTS) begin
        abort($sformatf("%s%s.hex has %0d results, expected %0d", folder, names[pair], count, INTERP_RESULTS));
      end
      $readmemh({folder, names[pair], ".hex"}, result_mem);
      for (int index = 0; index < INTERP_RESULTS; index++) begin
        interp_expected[pair][index] = result_mem[index];
      end
    end
    load_case_file({folder, "load.hex"});
    program_mem[0] = control_read(OP_POSITION, REGION_WORK, 16, 0, 25'd0);
    program_mem[1] = control_read(OP_POSITION, REGION_WORK, 17, 0, 25'd1);
    program_mem[2] = control(OP_INTERPOLATE, 40'd0);

    // input A: a second INTERPOLATE at (a2, b) while the first runs
    foreach (distances[index]) begin
      words = 3;
      add_idle(words, distances[index] - 2);
      program_mem[words] = control_read(OP_POSITION, REGION_WORK, 19, 0, 25'd0);
      program_mem[words + 1] = control(OP_INTERPOLATE, 40'd0);
      words += 2;
      add_interp_readers(words);
      run_interp_program(words, PAIR_A2B, $sformatf("second INTERPOLATE at distance %0d from the first", distances[index]));
    end

    // input B: POSITION y c behind the INTERPOLATE at (a, b)
    foreach (y_distances[index]) begin
      words = 3;
      add_idle(words, y_distances[index] - 1);
      program_mem[words] = control_read(OP_POSITION, REGION_WORK, 18, 0, 25'd1);
      words++;
      add_interp_readers(words);
      run_interp_program(words, PAIR_AB, $sformatf("POSITION y at distance %0d from INTERPOLATE", y_distances[index]));
    end

    // the y of input B belongs to the next INTERPOLATE, here after the first has ended
    words = 3;
    program_mem[words] = control_read(OP_POSITION, REGION_WORK, 18, 0, 25'd1);
    words++;
    add_idle(words, 512);
    program_mem[words] = control(OP_INTERPOLATE, 40'd0);
    words++;
    add_interp_readers(words);
    run_interp_program(words, PAIR_AC, "POSITION y at distance 1 from INTERPOLATE, then INTERPOLATE at distance 514 from the first");
  endtask

  // DISTINCT WORDS
  // A normal value in [2, 4) for element e of row q of region g, whose bits name all three.
  function automatic logic [31:0] distinct_word(int region, int row, int element);
    return {9'h080, 4'(region), 5'(row), 5'(element), 9'h15A};
  endfunction

  function automatic string distinct_name(logic [31:0] value);
    if (value[31:23] === 9'h080 && value[8:0] === 9'h15A) begin
      return $sformatf("row %0d element %0d", value[18:14], value[13:9]);
    end
    return $sformatf("%h", value);
  endfunction

  // BROADCAST READ WITH RELATIVE SET
  // Specification, Operand sources: source 3 reads row delta of the region, one word sent to
  // every lane, and relative does not apply to it, so every lane gets element `element` of row
  // `delta`. Every WORK element holds its own distinct word; a LOAD and an FMA (1.0 times the
  // operand) read WORK through source 3 with relative set, and each active lane stores both
  // into elements 22 and 23 of its own row.
  task automatic check_broadcast_relative();
    localparam int CASES = 4;
    int slots [CASES] = '{7, 0, 1, 7};
    int elements [CASES] = '{3, 0, 10, 21};
    int deltas [CASES] = '{5, 13, 22, 0};
    logic [31:0] expected;
    logic [31:0] data;
    int row;
    int differ;
    string seen;
    string what;

    list_clear();
    for (int q = 0; q < 24; q++) begin
      for (int element = 0; element < 24; element++) begin
        list_add(work_address(q, element), 1'b1, distinct_word(REGION_WORK, q, element));
      end
      list_add(bank_address(q % 8, CONST_BASE + q / 8, 0), 1'b1, 32'h3F80_0000);
    end
    ahb_run_list();

    for (int index = 0; index < CASES; index++) begin
      what = $sformatf("slot %0d, source 3, WORK element %0d, delta %0d, relative", slots[index], elements[index], deltas[index]);
      expected = distinct_word(REGION_WORK, deltas[index], elements[index]);
      list_clear();
      for (int q = 0; q < 24; q++) begin
        list_add(work_address(q, 22), 1'b1, UNWRITTEN);
        list_add(work_address(q, 23), 1'b1, UNWRITTEN);
      end
      ahb_run_list();
      program_mem[0] = lane_op_at(LANE_LOAD, slots[index], SOURCE_BROADCAST, REGION_WORK, elements[index], 1'b1, deltas[index], 0, 1, 0,
                                  1'b0);
      program_mem[1] = lane_op_at(LANE_LOAD, 7, SOURCE_ROW, REGION_CONST, 0, 1'b0, 0, 0, 2, 0, 1'b0);
      program_mem[2] = lane_op_at(LANE_FMA, slots[index], SOURCE_BROADCAST, REGION_WORK, elements[index], 1'b1, deltas[index], 2, 3,
                                  MODE_X_ZERO, 1'b0);
      program_mem[3] = wait_op(12);
      program_mem[4] = lane_op_at(LANE_STORE, slots[index], SOURCE_NONE, REGION_WORK, 22, 1'b0, 0, 1, 0, 0, 1'b0);
      program_mem[5] = lane_op_at(LANE_STORE, slots[index], SOURCE_NONE, REGION_WORK, 23, 1'b0, 0, 3, 0, 0, 1'b0);
      program_mem[6] = control(OP_HALT, 40'd0);
      write_program(7);
      run_self_halting_program();
      differ = 0;
      seen = "";
      for (int lane = 0; lane < LANES; lane++) begin
        row = slots[index] == 7 ? lane : lane + LANES * slots[index];
        if (row >= 24) continue;
        for (int element = 22; element < 24; element++) begin
          ahb_read(work_address(row, element), data);
          if (data !== expected) differ++;
          if (element == 22) seen = joined(seen, ", ", distinct_name(data));
        end
      end
      $display("broadcast read, %s: lanes loaded %s", what, seen);
      if (differ != 0) begin
        fail($sformatf("broadcast read, %s: %0d lane results are not row %0d element %0d (%h); the lanes loaded %s", what, differ,
                       deltas[index], elements[index], expected, seen));
      end
    end
  endtask

  // ROW-RELATIVE READS THAT WRAP
  // Specification, Operand sources: source 1 reads row (r + delta) mod rows of the region, and
  // Row ownership: each phase reads distinct banks, at every lane count from 4 to 12. In the
  // 12-row regions SC, RN and HS every element holds its own distinct word. For each slot with an
  // active lane, and slot 7, a REPEAT loads deltas 0 to 11 into r1 to r12 and one LOAD delta 18
  // into r13, and a second REPEAT stores r1 to r13 into elements 0 to 12 of each lane's own
  // WORK row (low set, so the lanes are those of the 12-row region). The lane of row r must
  // hold row (r + delta) mod 12 for every delta. Above four lanes some of these reads put two
  // lanes of one phase on one bank (delta 6 at eight and twelve lanes, for one).
  function automatic logic [15:0] region_address(int region, int row, int element);
    int base;
    int stride;
    case (region)
      REGION_SC: begin base = SC_BASE; stride = SC_STRIDE; end
      REGION_RN: begin base = RN_BASE; stride = RN_STRIDE; end
      default: begin base = HS_BASE; stride = HS_STRIDE; end
    endcase
    return bank_address(row % 8, base + row / 8 * stride + element / 2, element % 2);
  endfunction

  task automatic check_row_wrap();
    int regions [3] = '{REGION_SC, REGION_RN, REGION_HS};
    int elements [3] = '{1, 5, 12};
    string names [3] = '{"SC", "RN", "HS"};
    int slots [4] = '{0, 1, 2, 7};
    int row;
    int source_row;
    int differ;
    int shown;
    int total;
    string wrong;
    string deltas_wrong;
    logic [31:0] expected;

    list_clear();
    foreach (regions[index]) begin
      for (int q = 0; q < 12; q++) begin
        for (int element = 0; element < (regions[index] == REGION_HS ? 2 * HS_STRIDE : 2 * SC_STRIDE); element++) begin
          list_add(region_address(regions[index], q, element), 1'b1, distinct_word(regions[index], q, element));
        end
      end
    end
    ahb_run_list();

    foreach (regions[index]) begin
      foreach (slots[slot_index]) begin
        if (slots[slot_index] != 7 && LANES * slots[slot_index] >= 12) continue;
        list_clear();
        for (int q = 0; q < 12; q++) begin
          for (int element = 0; element <= 12; element++) begin
            list_add(work_address(q, element), 1'b1, UNWRITTEN);
          end
        end
        ahb_run_list();
        program_mem[0] = repeat_op(12, 1, STEP_DELTA | STEP_RD, 2'd0);
        program_mem[1] = lane_op_at(LANE_LOAD, slots[slot_index], SOURCE_ROW, regions[index], elements[index], 1'b0, 0, 0, 1, 0, 1'b0);
        program_mem[2] = lane_op_at(LANE_LOAD, slots[slot_index], SOURCE_ROW, regions[index], elements[index], 1'b0, 18, 0, 13, 0, 1'b0);
        program_mem[3] = wait_op(4);
        program_mem[4] = repeat_op(13, 1, STEP_RA | STEP_ELEMENT, 2'd0);
        program_mem[5] = lane_op_at(LANE_STORE, slots[slot_index], SOURCE_NONE, REGION_WORK, 0, 1'b0, 0, 1, 0, 0, 1'b1);
        program_mem[6] = control(OP_HALT, 40'd0);
        write_program(7);
        run_self_halting_program();

        list_clear();
        for (int lane = 0; lane < LANES; lane++) begin
          row = slots[slot_index] == 7 ? lane : lane + LANES * slots[slot_index];
          if (row >= 12) continue;
          for (int element = 0; element <= 12; element++) begin
            list_add(work_address(row, element), 1'b0, 32'd0);
          end
        end
        ahb_run_list();
        // by delta, then lane: entry 13 k + e holds delta e (18 for e = 12) of the k-th active lane
        total = list_count;
        differ = 0;
        shown = 0;
        wrong = "";
        deltas_wrong = "";
        for (int element = 0; element <= 12; element++) begin
          bit delta_wrong;
          delta_wrong = 1'b0;
          for (int entry = element; entry < total; entry += 13) begin
            row = (slots[slot_index] == 7 ? 0 : LANES * slots[slot_index]) + entry / 13;
            source_row = (row + (element == 12 ? 18 : element)) % 12;
            expected = distinct_word(regions[index], source_row, elements[index]);
            if (list_rdata[entry] !== expected) begin
              differ++;
              delta_wrong = 1'b1;
              if (shown < 4) begin
                wrong = joined(wrong, "; ", $sformatf("delta %0d, lane %0d read %s for %s", element == 12 ? 18 : element,
                               entry / 13, distinct_name(list_rdata[entry]), distinct_name(expected)));
                shown++;
              end
            end
          end
          if (delta_wrong) begin
            deltas_wrong = joined(deltas_wrong, " ", $sformatf("%0d", element == 12 ? 18 : element));
          end
        end
        $display("row-relative read of %s element %0d, slot %0d: %0d of %0d words wrong (deltas %s)", names[index], elements[index],
                 slots[slot_index], differ, total, or_none(deltas_wrong));
        if (differ != 0) begin
          fail($sformatf("row-relative read of %s element %0d, slot %0d, %0d lanes: %0d of %0d words wrong (deltas %s); %s", names[index],
                         elements[index], slots[slot_index], LANES, differ, total, deltas_wrong, wrong));
        end
      end
    end
  endtask

  // STICKY FLAGS
  // Specification, Control instructions: CLEAR_FLAGS (code 6) clears LANE_BAD and DS_BAD, and
  // SKIP (code 5) only reads them. A DS of a NaN sets DS_BAD and an FMA of a NaN sets LANE_BAD
  // in every lane. Each SKIP stands in front of one BWRITE of the divide result into WORK row
  // 20, so each element of that row shows whether its SKIP was taken; element 0 is written
  // with no SKIP in front. The program and the pattern are those of the model test of the
  // sticky flags, which runs them on the reference model.
  task automatic check_clear_flags();
    localparam int MARKERS = 10;
    localparam int MARKER_ROW = 20;
    localparam logic [31:0] NAN = 32'h7FC0_0000;
    localparam logic [39:0] ON_LANE_BAD = 40'h041;   // skip one word if LANE_BAD
    localparam logic [39:0] ON_DS_BAD = 40'h081;     // skip one word if DS_BAD
    bit written [MARKERS] = '{1, 1, 0, 0, 1, 1, 0, 0, 1, 1};
    string shows [MARKERS] = '{"reference, no SKIP",
                               "LANE_BAD clear after the first CLEAR_FLAGS",
                               "DS_BAD set by a non-finite divide result",
                               "DS_BAD still set after a SKIP that read it",
                               "DS_BAD clear after CLEAR_FLAGS",
                               "DS_BAD clear after CLEAR_FLAGS, with no SKIP since the DS",
                               "LANE_BAD set by a non-finite lane result",
                               "LANE_BAD still set after a SKIP that read it",
                               "LANE_BAD clear after CLEAR_FLAGS, with both flags set before it",
                               "DS_BAD clear after the same CLEAR_FLAGS"};
    logic [47:0] nan_divide;
    logic [47:0] nan_product;
    logic [31:0] seen [MARKERS];
    logic [31:0] expected;
    int words;
    int misses;

    list_clear();
    list_add(bank_address(1, CONST_BASE, 0), 1'b1, NAN);
    for (int lane = 0; lane < LANES; lane++) begin
      list_add(work_address(lane, 16), 1'b1, NAN);
    end
    for (int element = 0; element < MARKERS; element++) begin
      list_add(work_address(MARKER_ROW, element), 1'b1, UNWRITTEN);
    end
    ahb_run_list();

    nan_divide = control_read(OP_DS, REGION_CONST, 0, 1, 25'd0);
    nan_product = lane_op(LANE_FMA, SOURCE_NONE, 0, 0, 1, 1, 5, MODE_RB_ZERO, 1'b0);
    words = 0;
    program_mem[words++] = control(OP_CLEAR_FLAGS, 40'd0);
    program_mem[words++] = nan_divide;
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 0);
    program_mem[words++] = wait_op(31);
    program_mem[words++] = control(OP_SKIP, ON_LANE_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 1);
    program_mem[words++] = control(OP_SKIP, ON_DS_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 2);
    program_mem[words++] = control(OP_SKIP, ON_DS_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 3);
    program_mem[words++] = control(OP_CLEAR_FLAGS, 40'd0);
    program_mem[words++] = control(OP_SKIP, ON_DS_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 4);
    program_mem[words++] = nan_divide;
    program_mem[words++] = wait_op(31);
    program_mem[words++] = control(OP_CLEAR_FLAGS, 40'd0);
    program_mem[words++] = control(OP_SKIP, ON_DS_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 5);
    program_mem[words++] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
    program_mem[words++] = wait_op(7);
    program_mem[words++] = nan_product;
    program_mem[words++] = wait_op(15);
    program_mem[words++] = control(OP_SKIP, ON_LANE_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 6);
    program_mem[words++] = control(OP_SKIP, ON_LANE_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 7);
    program_mem[words++] = nan_product;
    program_mem[words++] = nan_divide;
    program_mem[words++] = wait_op(31);
    program_mem[words++] = control(OP_CLEAR_FLAGS, 40'd0);
    program_mem[words++] = control(OP_SKIP, ON_LANE_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 8);
    program_mem[words++] = control(OP_SKIP, ON_DS_BAD);
    program_mem[words++] = bwrite_divide(REGION_WORK, MARKER_ROW, 9);
    program_mem[words++] = control(OP_HALT, 40'd0);
    write_program(words);
    run_self_halting_program();

    list_clear();
    for (int element = 0; element < MARKERS; element++) begin
      list_add(work_address(MARKER_ROW, element), 1'b0, 32'd0);
    end
    ahb_run_list();
    for (int element = 0; element < MARKERS; element++) begin
      seen[element] = list_rdata[element];
    end
    if (seen[0] === UNWRITTEN) begin
      fail("sticky flags: the BWRITE with no SKIP in front did not write its marker");
    end
    misses = 0;
    for (int element = 0; element < MARKERS; element++) begin
      expected = written[element] ? seen[0] : UNWRITTEN;
      if (seen[element] !== expected) begin
        misses++;
        fail($sformatf("sticky flags, marker %0d (%s): its SKIP was %s", element, shows[element],
                       written[element] ? "taken, expected not taken" : "not taken, expected taken"));
      end
    end
    $display("sticky flags: %0d of %0d markers as expected", MARKERS - misses, MARKERS);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
  endtask

  function automatic logic [15:0] window_address(int memory, int word, int half);
    if (memory < 8) return bank_address(memory, word, half);
    if (memory < 11) return map_address(memory - 8, word, half);
    return schedule_address(word, half);
  endfunction

  // Bits 31:16 of the schedule's upper half do not exist.
  function automatic logic [31:0] window_value(int memory, int half, logic [31:0] value);
    if (memory == 11 && half == 1) return {16'd0, value[15:0]};
    return value;
  endfunction

  // RESET JUDGING
  // Judges a list that ran across one core reset: transfers done before the reset are
  // normal, those in flight may end either way, those whose address phase came until
  // two fabric edges after the release get ERROR, the third edge is free, and later
  // ones are served from the reset state.
  function automatic void judge_core_reset_list(string what);
    int edge_after_rise;
    logic [31:0] expected;
    for (int index = 0; index < list_count; index++) begin
      if (!list_done[index] || !list_select[index] || !list_trans[index][1]) begin
        continue;
      end
      edge_after_rise = list_accept_edge[index] - core_rise_edge;
      if (list_done_edge[index] <= core_fall_edge) begin
        if (list_error[index] !== 1'b0) begin
          fail($sformatf("%s: transfer %0d to %h before the reset got ERROR", what, index, list_address[index]));
        end
        if (!list_write[index] && !pre_reset_matches(list_address[index], list_rdata[index])) begin
          fail($sformatf("%s: read %0d of %h before the reset gave %h", what, index, list_address[index], list_rdata[index]));
        end
      end else if (list_accept_edge[index] <= core_fall_edge) begin
        if (list_error[index] === 1'b0 && !list_write[index] && !pre_reset_matches(list_address[index], list_rdata[index])) begin
          fail($sformatf("%s: read %0d of %h cut by the reset gave OKAY with %h", what, index, list_address[index], list_rdata[index]));
        end
      end else if (edge_after_rise <= 2) begin
        if (list_error[index] !== 1'b1) begin
          fail($sformatf("%s: transfer %0d to %h with its address phase at fabric edge %0d (reset %0d to %0d) got OKAY, expected ERROR",
                         what, index, list_address[index], list_accept_edge[index], core_fall_edge, core_rise_edge));
        end
      end else begin
        if (edge_after_rise >= 4 && list_error[index] !== 1'b0) begin
          fail($sformatf("%s: transfer %0d to %h with its address phase %0d fabric edges after the reset got ERROR, expected OKAY",
                         what, index, list_address[index], edge_after_rise));
        end
        if (list_error[index] === 1'b0 && !list_write[index] && !shadow_matches(list_address[index], list_rdata[index])) begin
          fail($sformatf("%s: read %0d of %h after the reset: expected %h, seen %h", what, index, list_address[index],
                         shadow_value[list_address[index] / 4], list_rdata[index]));
        end
      end
    end
  endfunction

  // Outcome of each transfer of the list by its address phase's edge after the release.
  function automatic string reset_outcomes();
    string text;
    text = "";
    for (int index = 0; index < list_count; index++) begin
      if (list_done[index]) begin
        text = {text, $sformatf(" %0d:%s", list_accept_edge[index] - core_rise_edge, list_error[index] ? "ERROR" : "OKAY")};
      end
    end
    return text;
  endfunction

  function automatic void keep_pre_reset_shadow();
    pre_known = shadow_known;
    pre_value = shadow_value;
  endfunction

  function automatic bit pre_reset_matches(logic [15:0] address, logic [31:0] data);
    int kind;
    kind = register_kind(address);
    if (kind == KIND_UNMAPPED || kind == KIND_WINDOW || !pre_known[address / 4]) return 1'b1;
    if (kind == KIND_CTRL) return data[0] === pre_value[0][0];
    return data === pre_value[address / 4];
  endfunction

  // A stream of reads with a few same-value writes, for traffic across a reset.
  function automatic void list_reset_traffic(int count, bit gaps);
    logic [15:0] reads [5] = '{REG_LANES, REG_PIVOT_FLOOR, REG_STATUS, REG_CTRL, REG_SAMPLE_COUNT};
    for (int index = 0; index < count; index++) begin
      if (gaps && $urandom % 3 == 0) begin
        repeat (random_range(1, 4)) list_add_gap();
      end
      if (index % 7 == 6) begin
        list_add(REG_SENSOR_Y + 16'h2C, 1'b1, shadow_value[(REG_SENSOR_Y + 16'h2C) / 4]);
      end else begin
        list_add(reads[(index + (gaps ? $urandom : 0)) % 5], 1'b0, 32'd0);
      end
    end
  endfunction

  // Core reset of minimum length at a given point of a running list.
  task automatic core_reset_during_list(int fabric_cycles, real delta_ns, string what);
    keep_pre_reset_shadow();
    fork
      ahb_run_list();
      begin
        wait_fabric(fabric_cycles);
        #(delta_ns);
        pulse_core_reset(CORE_RESET_NS);
        shadow_reset();
      end
    join
    judge_core_reset_list(what);
  endtask

  // RESET OF THE CORE ALONE
  task automatic test_reset_core(int samples_before);
    logic [31:0] data;
    real delta_ns;

    // the filter runs, then the core is reset between two words of a sample with reads in flight
    reset_stream_state(samples_before + 2);
    plan_plain(0, samples_before + 2);
    word_gap[samples_before][5] = 200;
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, samples_before + 2);
    join_none
    for (int sample = 0; sample < samples_before; sample++) begin
      check_after_sample(sample);
    end
    while (sample_words_accepted[samples_before] < 5) core_tick();
    list_clear();
    list_reset_traffic(24, 1'b0);
    fork
      core_reset_during_list(4, 3.3, "reset during a sample");
      begin
        // strobes and words in every cycle from the reset on are ignored
        wait (core_rst_n === 1'b0);
        wait_drivers();
        smp_strobe = 1'b1;
        smp_valid = 1'b1;
        smp_data = 64'h5555_0000_0000_0001;
        wait (core_rst_n === 1'b1);
        wait_core(24);
        smp_strobe = 1'b0;
        smp_valid = 1'b0;
        smp_data = 64'd0;
      end
    join
    wait_fabric(4);
    ahb_expect(REG_SAMPLE_COUNT, 32'd0, '1);
    ahb_expect(REG_OVERRUN_COUNT, 32'd0, '1);
    ahb_expect(REG_EXTRA_WORD_COUNT, 32'd0, '1);
    ahb_expect(REG_STATUS, 32'h1, '1);
    ahb_expect(REG_COPY_SELECT, 32'd0, '1);
    ahb_expect(REG_PC, 32'd0, '1);

    // the reset swept over a crossing transfer, and the first access placed at each edge after it
    ahb_write(REG_PIVOT_FLOOR, 32'h3DCC_CCCD);
    for (int offset = 0; offset < 16; offset++) begin
      list_clear();
      list_add(REG_PIVOT_FLOOR, 1'b0, 32'd0);
      list_add(REG_LANES, 1'b0, 32'd0);
      list_add(REG_PIVOT_FLOOR, 1'b0, 32'd0);
      list_add(REG_STATUS, 1'b0, 32'd0);
      list_add(REG_PIVOT_FLOOR, 1'b0, 32'd0);
      list_add(REG_CTRL, 1'b0, 32'd0);
      delta_ns = 0.5 + 9.0 * real'($urandom % 1000) / 1000.0;
      core_reset_during_list(offset, delta_ns, $sformatf("reset %0d fabric cycles into a transfer", offset));
      wait_fabric(4);
      ahb_write(REG_PIVOT_FLOOR, 32'h3DCC_CCCD);
    end
    for (int edge_index = 1; edge_index <= 7; edge_index++) begin
      list_clear();
      for (int index = 0; index < 4; index++) begin
        list_add(index % 2 == 0 ? REG_PIVOT_FLOOR : REG_LANES, 1'b0, 32'd0);
      end
      keep_pre_reset_shadow();
      fork
        begin
          align_fabric(2.5);
          pulse_core_reset(CORE_RESET_NS);
          shadow_reset();
        end
        begin
          // the list drives its first address at the edge after it starts
          fabric_tick();
          wait_fabric(edge_index + 1);
          #1.0;
          ahb_run_list();
        end
      join
      judge_core_reset_list($sformatf("access at edge %0d after the reset", edge_index));
      $display("first access at fabric edge %0d after the core reset: %s", edge_index, reset_outcomes());
      if (list_accept_edge[0] - core_rise_edge != edge_index) begin
        fail($sformatf("bench placed the first access at edge %0d, meant %0d", list_accept_edge[0] - core_rise_edge, edge_index));
      end
      wait_fabric(4);
      ahb_write(REG_PIVOT_FLOOR, 32'h3DCC_CCCD);
    end

    // reload, run, and reset the core right behind an OUT_SEND
    shadow_reset();
    reset_stream_state(3);
    plan_plain(0, 3);
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, 3);
    join_none
    check_after_sample(0);
    check_after_sample(1);
    // even seeds reset in the cycle right after the issue, odd ones one to three later
    reset_behind_send(2, seed % 2 == 0 ? 0 : 1 + seed % 3);
    check_release_count();

    // reload and run from the start
    shadow_reset();
    reset_stream_state(2);
    plan_plain(0, 2);
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, 2);
    join_none
    check_after_sample(0);
    check_after_sample(1);
    wait_drivers();
    halt_filter();
  endtask

  // RESET BEHIND AN OUT_SEND
  // Plain samples give their first estimate word a fixed number of cycles after the
  // strobe, measured on the samples before. OUT_SEND issues seven cycles before that word
  // (its action comes from the seventh dispatch stage, and est_valid is registered once
  // more), so the reset can be placed the given number of cycles behind its issue edge.
  // At offset 0 the reset starts 1 ns after that edge and holds for four core edges,
  // which with the two of the synchronizer would just carry an unreset OUT_SEND through
  // the dispatch stages. No estimate word may follow until the sequencer is started.
  task automatic reset_behind_send(int sample, int offset);
    int lead;
    int target;
    lead = stream_start_cycle[0] - strobe_cycle[0];
    for (int earlier = 1; earlier < sample; earlier++) begin
      if (stream_start_cycle[earlier] - strobe_cycle[earlier] != lead) begin
        fail($sformatf("sample %0d gave its first estimate word %0d cycles after the strobe, sample 0 after %0d", earlier,
                       stream_start_cycle[earlier] - strobe_cycle[earlier], lead));
      end
    end
    while (strobe_cycle[sample] < 0) core_tick();
    target = strobe_cycle[sample] + lead - 7 + offset;
    if (core_cycle >= target - 1) begin
      abort($sformatf("OUT_SEND of sample %0d passed before the bench could place the reset", sample));
    end
    while (core_cycle != target - 1) @(negedge core_clk);
    @(posedge core_clk);
    #(DRIVE_NS);
    $display("core reset %0d cycles behind the OUT_SEND of sample %0d (first estimate word due in cycle %0d)", offset, sample,
             strobe_cycle[sample] + lead);
    pulse_core_reset(CORE_RESET_NS);
    shadow_reset();
    wait_drivers();
    wait_core(300);
    if (est_done != sample || est_word != 0) begin
      fail($sformatf("%0d estimate streams and %0d words after a reset behind the OUT_SEND of sample %0d", est_done, est_word, sample));
    end
    ahb_expect(REG_STATUS, 32'h1, '1);
    ahb_expect(REG_SAMPLE_COUNT, 32'd0, '1);
  endtask

  // RELEASE OF THE CORE RESET
  // The status timers count from the cycle the core leaves reset, so a MARK with no strobe
  // or update start before it records that time. The program MARKs the update and sample
  // ends and sends an estimate in the next word. Counted in core_cycle from the moment
  // core_rst_n rose to the falling-edge sample of the first est_valid, both timers must
  // read 11 less: two edges of the reset synchronizer, one to the first count, and eight
  // from the MARK's issue to est_valid. Without the synchronizer they read 9 less.
  task automatic check_release_count();
    int first_valid;
    int expected;
    logic [31:0] status;
    logic [31:0] data;
    program_mem[0] = control(OP_MARK, 40'h6);
    program_mem[1] = control(OP_OUT_SEND, 40'd0);
    program_mem[2] = control(OP_HALT, 40'd0);
    write_program(3);
    first_valid = -1;
    est_hold = 1'b1;
    ready_expect = 2;
    fork
      begin
        for (int cycle = 0; cycle < 2000 && first_valid < 0; cycle++) begin
          @(negedge core_clk);
          if (est_valid === 1'b1) first_valid = core_cycle;
        end
      end
      ahb_write(REG_CTRL, 32'h1);
    join
    wait_core(20);
    est_hold = 1'b0;
    poll_status(STATUS_HALTED, 1'b1, 50, status);
    ready_expect = 0;
    if (first_valid < 0) begin
      fail("no estimate from the release-count program");
      return;
    end
    expected = first_valid - core_rise_cycle - 11;
    ahb_read(REG_LAST_SAMPLE_CYCLES, data);
    if (data !== expected) begin
      fail($sformatf("LAST_SAMPLE_CYCLES after the release is %0d, expected %0d (est_valid %0d cycles after core_rst_n rose)",
                     data, expected, first_valid - core_rise_cycle));
    end
    ahb_read(REG_LAST_UPDATE_CYCLES, data);
    if (data !== expected) begin
      fail($sformatf("LAST_UPDATE_CYCLES after the release is %0d, expected %0d", data, expected));
    end
    $display("timers after the release: %0d cycles, est_valid %0d cycles after core_rst_n rose", data, first_valid - core_rise_cycle);
  endtask

  // RESET OF THE BUS ALONE
  // Starts a transfer, pulls ahb_hresetn low for one fabric cycle at the given offset
  // from the edge that takes the address phase (-1 puts it on the address phase), and
  // presents the next transfer in the first cycle after the release.
  task automatic bus_reset_cut(input logic [15:0] cut_address, input logic cut_write, input logic [31:0] cut_wdata, input int offset,
                               input logic [15:0] next_address, input logic next_write, input logic [31:0] next_wdata,
                               output logic cut_done, output logic cut_error, output logic [31:0] cut_rdata,
                               output logic [31:0] next_rdata, output logic next_error, output int next_waits);
    int cycle;
    bit in_data;
    logic ready;
    logic response;
    logic [31:0] read_data;
    cut_done = 1'b0;
    cut_error = 1'b0;
    cut_rdata = 32'd0;
    in_data = 1'b0;
    fabric_tick();
    list_clear();
    list_add(cut_address, cut_write, cut_wdata);
    list_add(next_address, next_write, next_wdata);
    drive_entry(0);
    cycle = -1;
    forever begin
      if (cycle == offset) begin
        ahb_hresetn = 1'b0;
      end
      @(negedge fabric_clk);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      fabric_tick();
      cycle++;
      if (cycle == offset + 1) begin
        ahb_hresetn = 1'b1;
        slave_data_phase = 1'b0;
        drive_entry(1);
        break;
      end
      if (cycle == 0) begin
        if (ready !== 1'b1) begin
          abort("bus not ready for the address phase of a cut transfer");
        end
        drive_idle();
        ahb_hwdata = cut_wdata;
        slave_data_phase = 1'b1;
        in_data = 1'b1;
      end else if (in_data && ready === 1'b1) begin
        cut_done = 1'b1;
        cut_error = response;
        cut_rdata = read_data;
        slave_data_phase = 1'b0;
        in_data = 1'b0;
      end
    end

    // the next transfer
    next_waits = 0;
    @(negedge fabric_clk);
    if (ahb_hready !== 1'b1) begin
      fail("bus not ready in the first cycle after the bus reset");
    end
    fabric_tick();
    drive_idle();
    ahb_hwdata = next_wdata;
    slave_data_phase = 1'b1;
    forever begin
      @(negedge fabric_clk);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      fabric_tick();
      if (ready === 1'b1) begin
        break;
      end
      next_waits++;
      if (next_waits > TRANSFER_WAIT_LIMIT) begin
        abort($sformatf("transfer after a bus reset at offset %0d never completed", offset));
      end
    end
    slave_data_phase = 1'b0;
    next_rdata = read_data;
    next_error = response;
    last_progress_ns = $realtime;
  endtask

  task automatic test_reset_bus(int samples);
    logic cut_done;
    logic cut_error;
    logic [31:0] cut_rdata;
    logic [31:0] next_rdata;
    logic next_error;
    int next_waits;
    int waits_max;
    logic [15:0] cut_address;
    logic cut_write;
    logic [31:0] cut_wdata;
    logic [15:0] next_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int kind;
    waits_max = 0;
    reset_stream_state(samples);
    plan_plain(0, samples);
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, samples);
    join_none
    check_after_sample(0);

    // while running: cut reads, cut writes of unchanged values and cut window accesses
    for (int round = 0; round < 5; round++) begin
      for (int offset = -1; offset <= 16; offset++) begin
        case (round)
          0: begin cut_address = REG_LANES; cut_write = 1'b0; end
          1: begin cut_address = REG_PIVOT_FLOOR; cut_write = 1'b0; end
          2: begin cut_address = REG_SENSOR_Y + 16'h14; cut_write = 1'b1; end
          3: begin cut_address = REG_CTRL; cut_write = 1'b1; end
          default: begin cut_address = bank_address(3, 250, 1); cut_write = offset % 2 == 0; end
        endcase
        cut_wdata = register_kind(cut_address) == KIND_WINDOW ? 32'h0BAD_F00D : shadow_value[cut_address / 4];
        next_address = round % 2 == 0 ? REG_PIVOT_FLOOR : REG_LANES;
        bus_reset_cut(cut_address, cut_write, cut_wdata, offset, next_address, 1'b0, 32'd0,
                      cut_done, cut_error, cut_rdata, next_rdata, next_error, next_waits);
        if (next_waits > waits_max) waits_max = next_waits;
        if (next_error !== 1'b0) begin
          fail($sformatf("first read of %h after a bus reset at offset %0d got ERROR", next_address, offset));
        end else if (!shadow_matches(next_address, next_rdata)) begin
          fail($sformatf("first read of %h after a bus reset at offset %0d: expected %h, seen %h", next_address, offset,
                         shadow_value[next_address / 4], next_rdata));
        end
        if (cut_done) begin
          kind = register_kind(cut_address);
          if (cut_error !== (kind == KIND_WINDOW)) begin
            fail($sformatf("transfer to %h completed before a bus reset with response %b", cut_address, cut_error));
          end
          if (!cut_write && !cut_error && !shadow_matches(cut_address, cut_rdata)) begin
            fail($sformatf("read of %h completed before a bus reset gave %h", cut_address, cut_rdata));
          end
        end
        wait_fabric(random_range(0, 3));
      end
    end
    for (int sample = 1; sample < samples; sample++) begin
      while (est_done <= sample) core_tick();
    end
    wait_drivers();
    halt_filter();
    if (samples == sample_count) begin
      check_readbacks(1'b1);
    end
    $display("longest wait of the first transfer after a bus reset: %0d fabric cycles", waits_max);

    // while halted: writes of new values cut at each offset are done whole or not at all
    for (int round = 0; round < 2; round++) begin
      for (int offset = -1; offset <= 16; offset++) begin
        cut_address = round == 0 ? REG_PIVOT_FLOOR : bank_address(offset & 7, 236 + offset + 1, offset & 1);
        old_value = pattern(200 + round, offset + 1, 0, 0);
        ahb_write(cut_address, old_value);
        new_value = ~old_value ^ 32'(offset * 'h0101_0101);
        bus_reset_cut(cut_address, 1'b1, new_value, offset, cut_address, 1'b0, 32'd0,
                      cut_done, cut_error, cut_rdata, next_rdata, next_error, next_waits);
        if (next_error !== 1'b0) begin
          fail($sformatf("read of %h after a cut write at offset %0d got ERROR", cut_address, offset));
        end else if (next_rdata !== old_value && next_rdata !== new_value) begin
          fail($sformatf("write of %h to %h cut at offset %0d left %h (before %h)", new_value, cut_address, offset, next_rdata, old_value));
        end else if (cut_done && cut_error === 1'b0 && next_rdata !== new_value) begin
          fail($sformatf("write of %h to %h completed before the bus reset but reads %h", new_value, cut_address, next_rdata));
        end
        ahb_read(cut_address, data);
        if (data !== next_rdata) begin
          fail($sformatf("%h changed from %h to %h after a cut write", cut_address, next_rdata, data));
        end
        if (round == 0) shadow_write(cut_address, data);
      end
    end

    // slow accesses cut by a bus reset
    check_slow_cuts();
  endtask

  // SLOW ACCESSES CUT BY A BUS RESET
  // A window access takes the core several times longer than a register access. A window
  // access is cut by a bus reset at each offset, and the first transfer after the reset
  // reads another word and must return that word, never the cut access's data. At the
  // core clock's period a program of eight stores runs and halts before each cut, and the
  // cut access starts as soon as HALTED is seen. Then the core clock runs 3.9 and 6.5
  // times slower, since the handshake must hold at any ratio of the two clocks, and the
  // offsets reach over the whole of the slower access.
  task automatic check_slow_cuts();
    real slowdowns [3] = '{1.0, 3.9, 6.5};
    real period_ns;
    logic cut_done;
    logic cut_error;
    logic [31:0] cut_rdata;
    logic [31:0] next_rdata;
    logic next_error;
    int next_waits;
    int waits_max;
    logic [15:0] cut_address;
    logic cut_write;
    logic [31:0] cut_value;
    logic [31:0] old_value;
    logic [15:0] next_address;
    logic [31:0] next_value;
    bit next_register;
    logic [31:0] status;
    logic [31:0] data;
    int polls;

    program_mem[0] = lane_op(LANE_LOAD, SOURCE_ROW, REGION_WORK, 16, 0, 0, 1, 0, 1'b0);
    program_mem[1] = control(OP_WAIT, 40'd7);
    for (int element = 0; element < 8; element++) begin
      program_mem[2 + element] = lane_op(LANE_STORE, SOURCE_NONE, REGION_WORK, element, 1, 0, 0, 0, 1'b0);
    end
    program_mem[10] = control(OP_HALT, 40'd0);
    write_program(11);
    period_ns = core_period_ns;

    foreach (slowdowns[speed]) begin
      set_core_period(period_ns * slowdowns[speed]);
      waits_max = 0;
      // cut at the core period: a bank read, a map read, a bank write, and a bank read followed by a register read
      for (int round = 0; round < (speed == 0 ? 4 : 1); round++) begin
        for (int offset = -1; offset <= $rtoi(28.0 * slowdowns[speed]); offset++) begin
          next_register = speed == 0 ? round == 3 : offset % 2 == 1;
          cut_write = speed == 0 && round == 2;
          cut_address = speed == 0 && round == 1 ? map_address((offset & 3) % 3, 200 + offset + 1, offset & 1)
                                                 : work_address(offset & 3, 8 + (offset & 7));
          next_address = next_register ? REG_PIVOT_FLOOR : bank_address(4 + (offset & 3), 248 + (offset & 7), ~offset & 1);
          old_value = pattern(600 + round + 4 * speed, offset + 1, 0, 0);
          next_value = pattern(700 + round + 4 * speed, offset + 1, 0, 0);
          cut_value = ~old_value;
          list_clear();
          list_add(cut_address, 1'b1, old_value);
          if (!next_register) begin
            list_add(next_address, 1'b1, next_value);
          end
          if (speed == 0) begin
            list_add(REG_CTRL, 1'b1, 32'h1);
          end
          ready_expect = 2;
          ahb_run_list();
          if (next_register) begin
            next_value = shadow_value[REG_PIVOT_FLOOR / 4];
          end
          if (speed == 0) begin
            shadow_write(REG_CTRL, 32'h1);
            polls = 0;
            do begin
              ahb_read(REG_STATUS, status);
              polls++;
              if (polls > 50) abort("HALTED not seen within 50 reads of the store program");
            end while (status[STATUS_HALTED] !== 1'b1);
          end
          ready_expect = 0;

          bus_reset_cut(cut_address, cut_write, cut_value, offset, next_address, 1'b0, 32'd0,
                        cut_done, cut_error, cut_rdata, next_rdata, next_error, next_waits);
          if (next_waits > waits_max) waits_max = next_waits;
          if (next_error !== 1'b0) begin
            fail($sformatf("read of %h after a bus reset cut a slow access to %h at offset %0d (core %0.1f ns) got ERROR",
                           next_address, cut_address, offset, core_period_ns));
          end else if (next_rdata !== next_value) begin
            fail($sformatf("read of %h after a bus reset cut a slow %s of %h at offset %0d (core %0.1f ns): expected %h, seen %h%s",
                           next_address, cut_write ? "write" : "read", cut_address, offset, core_period_ns, next_value, next_rdata,
                           next_rdata === old_value ? ", the cut read's word" : ""));
          end
          if (cut_done && cut_error !== 1'b0) begin
            fail($sformatf("window access to %h cut at offset %0d completed with ERROR while halted", cut_address, offset));
          end
          if (cut_done && !cut_write && cut_rdata !== old_value) begin
            fail($sformatf("window read of %h completed before a bus reset at offset %0d gave %h, expected %h", cut_address,
                           offset, cut_rdata, old_value));
          end
          ahb_read(cut_address, data);
          if (cut_write ? data !== old_value && data !== cut_value : data !== old_value) begin
            fail($sformatf("%h holds %h after a %s cut at offset %0d (before %h)", cut_address, data, cut_write ? "write" : "read",
                           offset, old_value));
          end else if (cut_write && cut_done && data !== cut_value) begin
            fail($sformatf("write of %h to %h completed before a bus reset at offset %0d but reads %h", cut_value, cut_address,
                           offset, data));
          end
        end
      end
      $display("core clock %0.3f ns: longest wait of the first transfer after a bus reset cut a slow access: %0d fabric cycles",
               core_period_ns, waits_max);
    end
    set_core_period(period_ns);
  endtask

  // Changes the core clock period from its next rising edge on.
  task automatic set_core_period(real period_ns);
    @(posedge core_clk);
    core_period_ns = period_ns;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
  endtask

  // BOTH RESETS
  task automatic test_reset_both(int samples);
    int start_cycles;
    real delta_ns;
    logic [31:0] data;
    reset_stream_state(samples);
    plan_plain(0, samples);
    for (int sample = 0; sample < samples; sample++) begin
      for (int word = 0; word < SAMPLE_WORDS; word++) begin
        word_gap[sample][word] = $urandom % 3 == 0 ? random_range(1, 30) : 0;
      end
    end
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, samples);
    join_none

    // random traffic, and both resets at a random point of the first samples
    start_cycles = random_range(0, (samples > 2 ? 2 : samples) * SAMPLE_PERIOD * 645 / 1000);
    delta_ns = 0.5 + 9.0 * real'($urandom % 1000) / 1000.0;
    $display("both resets %0d fabric cycles after the first strobe, %0.3f ns after the edge", start_cycles, delta_ns);
    list_clear();
    list_reset_traffic(start_cycles / 8 + 40, 1'b1);
    keep_pre_reset_shadow();
    fork
      ahb_run_list();
      begin
        wait_fabric(start_cycles);
        #(delta_ns);
        fork
          pulse_core_reset(CORE_RESET_NS);
          begin
            fabric_tick();
            ahb_hresetn = 1'b0;
            wait_fabric(3);
            ahb_hresetn = 1'b1;
          end
        join
        shadow_reset();
      end
    join
    judge_core_reset_list("traffic cut by both resets");
    wait_drivers();

    // accesses from the first cycle after the bus reset
    list_clear();
    for (int index = 0; index < 8; index++) begin
      list_add(index % 2 == 0 ? REG_STATUS : REG_PIVOT_FLOOR, 1'b0, 32'd0);
    end
    ahb_run_list();
    judge_core_reset_list("accesses after both resets");
    ahb_expect(REG_SAMPLE_COUNT, 32'd0, '1);
    ahb_expect(REG_STATUS, 32'h1, '1);

    // reload and run
    reset_stream_state(2);
    plan_plain(0, 2);
    load_case();
    start_filter();
    core_tick();
    fork
      drive_samples(0, 2);
    join_none
    check_after_sample(0);
    check_after_sample(1);
    wait_drivers();
    halt_filter();
  endtask

  // TEST LIST
  // +test names a test, and after commas short-program tests that run behind it in the same
  // simulation (+test=ahb,sequencer).
  function automatic void split_tests(string text);
    int start;
    tests.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        tests.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Tests of short programs, each from any halted state; known is 0 for another name. The
  // sequencer test runs them all and goes on after a failed check, so that one run reports
  // each of them.
  task automatic run_program_test(string name, output bit known);
    known = 1'b1;
    case (name)
      "back_edge": begin
        check_back_edge_cost();
        check_back_edge_data();
      end
      "interp_restart": check_interp_restart();
      "broadcast_relative": check_broadcast_relative();
      "row_wrap": check_row_wrap();
      "clear_flags": check_clear_flags();
      "sequencer": begin
        keep_going = 1'b1;
        check_back_edge_cost();
        check_back_edge_data();
        check_interp_restart();
        check_broadcast_relative();
        check_row_wrap();
        check_clear_flags();
      end
      default: known = 1'b0;
    endcase
  endtask

  // MAIN
  initial begin
    bit known;
    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("samples=%d", sample_limit)) sample_limit = 0;
    keep_going = $test$plusargs("keep_going");
    split_tests(test_name);
    commit_check = tests[0] == "stiff";
    trace_transfers = $test$plusargs("trace_transfers");
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 6.451;
    void'($urandom(seed));
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    fabric_phase_ns = 1.3 + 0.9 * real'(seed % 9);

    // bench state
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    smp_strobe = 1'b0;
    smp_valid = 1'b0;
    smp_data = 64'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    slave_data_phase = 1'b0;
    other_ready = 1'b1;
    core_cycle = 0;
    fabric_edge = 0;
    monitors_on = 1'b0;
    ready_expect = 2;
    failures = 0;
    stopping = 1'b0;
    first_failure = "";
    last_progress_ns = 0.0;
    run_limit_ns = 20.0e6;
    previous_error_first = 1'b0;
    est_hold = 1'b0;
    est_stream_error = 1'b0;
    latency_max = 0;
    update_cycles_max = 0;
    update_hint = 0;
    sample_cycles_max = 0;
    lanes_read = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    core_rise_cycle = 0;
    last_strobe_cycle = 0;
    sample_time_check = 1'b0;
    drivers_running = 0;
    overrun_sticky = 1'b0;
    list_count = 0;
    load_count = 0;
    sample_count = 0;
    readback_count = 0;
    case_lanes = 0;
    reset_stream_state(0);
    shadow_reset();
    pre_known = shadow_known;
    pre_value = shadow_value;

    fork
      run_core_clock();
      run_fabric_clock();
      watchdog();
    join_none

    $display("test %s, seed %0d, core period %0.3f ns, %0d lanes", test_name, seed, core_period_ns, LANES);
    initial_reset();

    case (tests[0])
      "workload", "errors", "stiff": begin
        read_case(tests[0]);
        run_case(sample_limit > 0 && sample_limit < sample_count ? sample_limit : sample_count, tests[0] == "workload");
      end
      "gaps": begin
        read_case("workload");
        test_gaps(sample_limit > 0 && sample_limit < sample_count ? sample_limit : sample_count);
      end
      "overrun": begin
        read_case("workload");
        test_overrun(sample_limit > 0 && sample_limit < sample_count ? sample_limit : sample_count);
      end
      "ahb": begin
        test_register_port();
      end
      "reset_core": begin
        read_case("workload");
        test_reset_core(sample_count > 2 ? 2 : 1);
      end
      "reset_ahb": begin
        read_case("workload");
        test_reset_bus(sample_limit > 0 && sample_limit < sample_count ? sample_limit : sample_count);
      end
      "reset_both": begin
        read_case("workload");
        test_reset_both(sample_count > 3 ? 3 : sample_count);
      end
      default: begin
        run_program_test(tests[0], known);
        if (!known) abort($sformatf("unknown test %s", tests[0]));
      end
    endcase
    for (int index = 1; index < tests.size(); index++) begin
      run_program_test(tests[index], known);
      if (!known) abort($sformatf("test %s cannot follow another test in one run", tests[index]));
    end
    finish_run();
  end

endmodule
