// Schedule sequencer with its fetch, loop and repeat engines, dispatch pipeline and host access.
module kf_seq
  import kf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // host access, fields held from host_valid until host_done
  input  logic            host_valid,
  input  logic            host_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     host_address,       // word aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     host_wdata,
  output logic            host_done,
  output logic [31:0]     host_rdata,
  output logic            host_error,

  // sample input unit
  output logic            running,
  output logic            waiting,
  input  logic            sample_start,
  input  logic [3:0]      sample_words,
  input  logic            sample_u_bad,
  input  logic            sample_y_bad,
  input  logic            overrun_pulse,
  input  logic            extra_word_pulse,

  // dispatch
  output bank_request_t   bank_request [NUM_BANKS],   // t+5
  output logic [31:0]     host_bank_data,             // t+5
  output bwrite_t         bwrite,                     // t+4, the crossbar registers the value for t+5
  output lane_op_t        store_op,                   // t+4
  output logic [LANES-1:0] store_active,              // t+4
  output logic [LANES-1:0] store_high_half,           // t+4
  output lane_op_t        exec_op,                    // t+7
  output lane_select_t    lane_select [LANES],        // t+7
  output broadcast_t      broadcast,                  // t+6, the crossbar registers the selects for t+7
  output action_t         action,                     // t+7
  input  logic [63:0]     bus_word,                   // t+7

  // map macros, host access while halted
  output logic            map_host_enable,
  output logic            map_host_write,
  output logic [1:0]      map_host_select,
  output logic [7:0]      map_host_address,
  output logic [63:0]     map_host_wdata,
  output logic [1:0]      map_host_mask,
  input  logic [63:0]     map_host_rdata,

  // unit status
  input  logic [LANES-1:0] lane_nonfinite,
  input  logic [LANES-1:0] lane_clamped,
  input  logic            ds_done,
  input  logic            ds_nonfinite,
  input  logic            ds_clamped,
  input  logic            interp_done,
  input  logic            est_sending,
  input  logic            est_error_sent,

  // programmed values
  output logic [31:0]     pivot_floor,
  output logic [31:0]     grid_scale_x,
  output logic [31:0]     grid_scale_y,
  output logic [31:0]     grid_offset_x,
  output logic [31:0]     grid_offset_y,
  output logic [31:0]     sensor_x [12],
  output logic [31:0]     sensor_y [12]
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BODY_MAX = 4;
  localparam logic [4:0] DS_READ_GAP = 5'd20;   // issue cycles from DS to its first reader, less one
  // BWRITE takes the divide result in t+4, three cycles before a lane reader, so it waits
  // three more.
  localparam logic [4:0] DS_WRITE_GAP = 5'd23;
  // The last write of an issued operation is a divide result with its flags, 30 cycles
  // after the DS issues. The window accesses wait for it.
  localparam logic [4:0] DRAIN_CYCLES = 5'd30;

  // DISPATCHED OPERATION
  typedef struct packed {
    logic       lane;            // FMA, LOAD or STORE
    logic [1:0] kind;
    logic       bank_read;
    logic       bus_operand;
    logic [2:0] source;
    logic [2:0] slot;
    logic       low;
    logic       relative;
    logic       phase;
    logic [3:0] region;
    logic [4:0] element;         // word address fields
    logic [4:0] delta;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rd;
    logic [2:0] mode;
    logic       negate;
    logic       single;          // one word: control read, BWRITE or host
    logic       single_write;
    logic       host;
    logic       bwrite;
    logic [2:0] value_source;    // value fields of lane sources and BWRITE
    logic [4:0] value_element;
    logic [4:0] value_delta;
    logic       ds_start;
    logic       position_load;
    logic       interp_start;
    logic       out_value;
    logic       out_send;
    logic       out_error;
    logic       host_read;
    logic [4:0] low_bits;        // DS op, position axis or estimate index
  } operation_t;

  // Loop offsets in field order, wrapping at the field width.
  typedef struct packed {
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rd;
    logic [4:0] element;
    logic [4:0] delta;
    logic [2:0] slot;
  } offset_t;

  function automatic logic [4:0] step_value(input logic [1:0] code);
    step_value = code == 2'd3 ? 5'h1F : {3'd0, code};
  endfunction

  function automatic offset_t add_steps(input offset_t base, input logic [11:0] steps);
    add_steps.ra = base.ra + step_value(steps[11:10]);
    add_steps.rb = base.rb + step_value(steps[9:8]);
    add_steps.rd = base.rd + step_value(steps[7:6]);
    add_steps.element = base.element + step_value(steps[5:4]);
    add_steps.delta = base.delta + step_value(steps[3:2]);
    add_steps.slot = base.slot + step_value(steps[1:0])[2:0];
  endfunction

  function automatic logic [6:0] interp_index(input logic [4:0] sensor, input logic [4:0] mode_index);
    interp_index = 7'({sensor, 2'd0}) + 7'({sensor, 1'b0}) + 7'(mode_index);
  endfunction

  function automatic logic [2:0] bus_source(input logic [2:0] source);
    case (source)
      SOURCE_SAMPLE: bus_source = BUS_SAMPLE;
      SOURCE_DIVIDE: bus_source = BUS_DIVIDE;
      SOURCE_INTERP: bus_source = BUS_INTERP;
      default: bus_source = BUS_NONE;
    endcase
  endfunction

  // HOST ADDRESS DECODE
  logic [4:0] host_page;           // 2 KiB page of the address
  logic       register_window;
  logic       bank_window;
  logic       map_window;
  logic       table_window;
  logic       register_mapped;
  logic       host_bad;
  logic       stopped;             // no further issue
  logic       halted;              // stopped and nothing issued in flight

  assign host_page = host_address[15:11];
  assign register_window = host_address[15:12] == 4'd0;
  assign bank_window = host_page >= 5'd2 && host_page <= 5'd9;
  assign map_window = host_page >= 5'd10 && host_page <= 5'd12;
  assign table_window = host_page == 5'd13;
  assign host_bad = (register_window && !register_mapped)
                 || (!register_window && !bank_window && !map_window && !table_window)
                 || ((bank_window || map_window || table_window) && !halted);

  // REGISTERS
  logic        run;
  logic        start;
  logic [31:0] register_read_data;
  logic [7:0]  issue_pc;
  logic        p_select;
  logic        k_select;
  logic        mark_update_begin;
  logic        mark_update_end;
  logic        mark_sample_end;
  logic        register_write;

  // The host fields hold until the access is done, so the write waits a cycle and the
  // decode stays off the enables of the register file.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= host_valid && host_write && register_window && !host_bad;
    end
  end

  kf_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (register_write),
    .index            (host_address[11:2]),
    .write_data       (host_wdata),
    .mapped           (register_mapped),
    .read_data        (register_read_data),
    .halted           (halted),
    .waiting          (waiting),
    .pc               (issue_pc),
    .copy_select      ({k_select, p_select}),
    .run              (run),
    .start            (start),
    .sample_start     (sample_start),
    .overrun_pulse    (overrun_pulse),
    .extra_word_pulse (extra_word_pulse),
    .update_begin     (mark_update_begin),
    .update_end       (mark_update_end),
    .sample_end       (mark_sample_end),
    .clamp_event      (|lane_clamped || (ds_done && ds_clamped)),
    .est_sending      (est_sending),
    .est_error_sent   (est_error_sent),
    .pivot_floor      (pivot_floor),
    .grid_scale_x     (grid_scale_x),
    .grid_scale_y     (grid_scale_y),
    .grid_offset_x    (grid_offset_x),
    .grid_offset_y    (grid_offset_y),
    .sensor_x         (sensor_x),
    .sensor_y         (sensor_y)
  );

  // SCHEDULE TABLE
  logic        fetch_request;        // table read presented this cycle
  logic [7:0]  fetch_pc;
  logic        table_host;           // host access presented this cycle
  logic [47:0] table_read_data;
  logic [47:0] fetch_data;

  kf_sram_256x48 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (fetch_request || table_host),
    .write      (table_host && host_write),
    .address    (table_host ? host_address[10:3] : fetch_pc),
    .write_data ({host_wdata[15:0], host_wdata}),
    .write_mask (host_address[2] ? 2'b10 : 2'b01),
    .read_data  (table_read_data)
  );

  // Captured every cycle with no enable, because the macro's access time leaves only
  // the wire to this register.
  always_ff @(posedge clk) begin
    fetch_data <= table_read_data;
  end

  // INSTRUCTION QUEUE
  // A circular buffer, so leaving the queue moves a pointer and not the entries. An
  // arriving read is written even in a flush cycle, where the pointers then drop it.
  logic [47:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        fetch_valid_1;
  logic        fetch_valid_2;
  logic        pop;
  logic        flush;
  logic        queue_write;

  assign queue_write = fetch_valid_2 && !flush;

  always_ff @(posedge clk) begin
    if (fetch_valid_2) begin
      queue[write_pointer] <= fetch_data;
    end
  end

  // LOOP STATE
  logic        loop_active;
  logic        loop_first;           // first pass, body taken from the queue
  logic [1:0]  loop_index;
  logic [1:0]  loop_last;
  logic [9:0]  inner_total;          // inner count less one, after the repeat adjustment
  logic [9:0]  inner_left;
  logic [5:0]  outer_left;
  logic [11:0] inner_steps;
  logic [11:0] outer_steps;
  offset_t     offset;
  offset_t     outer_offset;
  logic [47:0] loop_body [BODY_MAX];
  logic        replay;

  assign replay = loop_active && !loop_first;

  // REPEAT STATE
  // Level 0 is the outer block. The offset and count adjustment of a level already
  // include those of the level around it.
  logic [1:0]  repeat_depth;
  logic [7:0]  block_start [2];
  logic [7:0]  block_next [2];       // first address after the block
  logic [7:0]  passes_left [2];
  logic [11:0] block_steps [2];
  logic [1:0]  block_adjust [2];
  offset_t     block_offset [2];
  logic [9:0]  block_count_adjust [2];   // signed
  logic        shared_end;           // inner block ends on the last word of the outer one
  logic        top;
  offset_t     repeat_offset;
  logic [9:0]  count_adjust;         // signed
  logic [7:0]  words_to_end;         // words between the issue address and the block end
  logic [7:0]  end_next;             // block_next of the innermost level
  logic [10:0] inner_floor;          // minus count_adjust, signed

  assign top = repeat_depth == 2'd2;
  assign repeat_offset = repeat_depth == 2'd0 ? '0 : block_offset[top];
  assign count_adjust = repeat_depth == 2'd0 ? '0 : block_count_adjust[top];
  assign words_to_end = end_next - issue_pc - 8'd1;

  // HEAD INSTRUCTION
  logic [47:0] head;                 // register, equal to the queue head or the replayed body word
  logic        head_valid;
  logic [1:0]  head_kind;
  logic        head_lane;
  logic [5:0]  head_code;
  logic [2:0]  head_source;
  logic [4:0]  head_element;
  logic [4:0]  head_delta;
  logic [2:0]  head_value_source;

  assign head_valid = !stopped && (replay || queue_count != 3'd0);
  assign head_kind = head[47:46];
  assign head_lane = head_kind != KIND_CONTROL;
  assign head_code = head_lane ? OP_NOP : head[45:40];
  assign head_source = head[42:40];
  assign head_element = head[35:31] + offset.element;
  assign head_delta = head[29:25] + offset.delta;
  assign head_value_source = head_lane ? head_source : head[2:0];

  logic is_halt;
  logic is_wait_strobe;
  logic is_loop;
  logic is_jump;
  logic is_skip;
  logic is_clear_flags;
  logic is_flip;
  logic is_wait;
  logic is_ds;
  logic is_bwrite;
  logic is_position;
  logic is_interpolate;
  logic is_out_value;
  logic is_out_send;
  logic is_mark;
  logic is_repeat;

  assign is_halt = head_code == OP_HALT;
  assign is_wait_strobe = head_code == OP_WAIT_STROBE;
  assign is_loop = head_code == OP_LOOP;
  assign is_jump = head_code == OP_JUMP;
  assign is_skip = head_code == OP_SKIP;
  assign is_clear_flags = head_code == OP_CLEAR_FLAGS;
  assign is_flip = head_code == OP_FLIP;
  assign is_wait = head_code == OP_WAIT;
  assign is_ds = head_code == OP_DS;
  assign is_bwrite = head_code == OP_BWRITE;
  assign is_position = head_code == OP_POSITION;
  assign is_interpolate = head_code == OP_INTERPOLATE;
  assign is_out_value = head_code == OP_OUT_VALUE;
  assign is_out_send = head_code == OP_OUT_SEND;
  assign is_mark = head_code == OP_MARK;
  assign is_repeat = head_code == OP_REPEAT;

  // CONDITION FLAGS
  logic lane_bad;
  logic ds_bad;
  logic condition;

  // LOCAL COPIES OF FAR INPUTS
  // The sample input, the estimate output, the interpolator and the lanes sit far from the
  // sequencer, so their status is registered here before it reaches the issue decision.
  // Each copy is one cycle late, which can only lengthen a stall or delay a flag within the
  // distances of the specification. The copies of the sample count and flags are cleared
  // with the accepted strobe, so a stale count from the previous sample is never seen.
  logic [3:0] sample_words_local;
  logic       sample_u_bad_local;
  logic       sample_y_bad_local;
  logic       est_sending_local;
  logic       interp_done_local;
  logic       lane_bad_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_words_local <= '0;
      sample_u_bad_local <= 1'b0;
      sample_y_bad_local <= 1'b0;
      est_sending_local <= 1'b0;
      interp_done_local <= 1'b0;
      lane_bad_event <= 1'b0;
    end else begin
      sample_words_local <= sample_start ? 4'd0 : sample_words;
      sample_u_bad_local <= !sample_start && sample_u_bad;
      sample_y_bad_local <= !sample_start && sample_y_bad;
      est_sending_local <= est_sending;
      interp_done_local <= interp_done;
      lane_bad_event <= |lane_nonfinite;
    end
  end

  assign condition = |({ds_bad, lane_bad, sample_y_bad_local, sample_u_bad_local} & head[7:4]) ^ head[11];

  // STALLS
  logic [8:0] wait_count;            // idle cycles left of a WAIT and of a back-edge
  logic [4:0] ds_count;              // issue cycles until a DS result can be read
  logic [4:0] ds_write_count;        // the same for BWRITE
  logic       interp_pending;
  logic       send_pending;
  logic       phase;                 // a later issue cycle of a lane operation
  logic       split;                 // split read, table below
  logic       extra;                 // the extra issue cycle of a split read
  logic       more_cycles;           // the lane operation issues again in the next cycle
  logic       reads_sample;
  logic       reads_divide;
  logic       reads_interp;
  logic       uses_interp;
  logic       stalled;
  logic       strobe_taken;

  assign reads_sample = (head_lane || is_bwrite) && head_value_source == SOURCE_SAMPLE;
  assign reads_divide = ((head_lane || is_bwrite) && head_value_source == SOURCE_DIVIDE) || is_ds;
  assign reads_interp = (head_lane || is_bwrite) && head_value_source == SOURCE_INTERP;
  // The unit forms gx and gy from px and py after it starts and ignores a start while
  // busy, so POSITION and INTERPOLATE wait for the interpolation like its readers.
  assign uses_interp = reads_interp || is_position || is_interpolate;
  assign strobe_taken = waiting && sample_start;
  assign stalled = !phase
                && (wait_count != 9'd0
                    || (reads_sample && sample_words_local <= head_element[4:1])
                    || (reads_divide && ds_count != 5'd0)
                    || (reads_divide && is_bwrite && ds_write_count != 5'd0)
                    || (uses_interp && interp_pending)
                    || (is_out_send && (send_pending || est_sending_local))
                    || (is_wait_strobe && !strobe_taken));

  // ISSUE
  // Every decision below that changes the flow is formed as if the head advanced, from
  // registers only, and is gated by the issue decision last.
  logic issue;
  logic halt_now;
  logic two_phase;
  logic advance;
  logic redirect;
  logic redirect_taken;
  logic [7:0] redirect_pc;
  logic [9:0] adjusted_inner;
  logic loop_empty;                  // adjusted inner count of zero or less
  logic [4:0] skip_words;
  logic redirect_to_end;
  logic loop_start;
  logic head_last;                   // head is the last word of a loop body
  logic loop_ends;                   // head is the last word of the last pass
  logic pass_end;
  logic block_closes;
  logic block_end;
  logic inner_again;
  logic outer_again;
  logic back_edge_taken;
  logic back_edge;
  logic [7:0] next_pc;

  assign issue = head_valid && !stalled;
  assign halt_now = (issue && is_halt)
                 || (head_valid && is_wait_strobe && wait_count == 9'd0 && !run && !strobe_taken);
  assign two_phase = LANES > 8 && head_lane;
  assign advance = issue && !more_cycles;
  assign pop = advance && !replay && !is_halt;

  assign adjusted_inner = 10'(head[39:32]) + count_adjust;
  assign loop_empty = $signed(inner_floor) > $signed({3'd0, head[39:32]});
  assign skip_words = is_skip ? {1'b0, head[3:0]} : 5'(head[25:24]) + 5'd1;
  assign redirect_taken = is_jump || (is_skip && condition) || (is_loop && loop_empty);
  assign redirect = issue && redirect_taken;
  assign redirect_pc = is_jump ? head[7:0] : issue_pc + 8'd1 + 8'(skip_words);
  assign redirect_to_end = is_jump ? head[7:0] == end_next : 8'(skip_words) == words_to_end;

  assign loop_start = issue && is_loop && !loop_empty;
  assign head_last = loop_active && loop_index == loop_last;
  assign loop_ends = head_last && inner_left == 10'd0 && outer_left == 6'd0;
  assign pass_end = advance && head_last;

  // BLOCK END
  // The block ends when the issue address would move to the word after it, by a pop, by
  // the exit of a loop whose body closes the block, or by a redirect to that word.
  assign block_closes = repeat_depth != 2'd0 && !is_halt
                     && !(loop_active && !loop_ends) && !(is_loop && !loop_empty)
                     && (redirect_taken ? redirect_to_end
                         : !replay ? words_to_end == 8'd0
                         : words_to_end == 8'hFF);
  assign block_end = advance && block_closes;
  assign inner_again = passes_left[top] != 8'd0;
  assign outer_again = top && shared_end && passes_left[0] != 8'd0;
  assign back_edge_taken = block_closes && (inner_again || outer_again);
  assign back_edge = advance && back_edge_taken;
  assign next_pc = back_edge_taken ? block_start[inner_again ? top : 1'b0] : redirect_pc;
  assign flush = redirect || back_edge || halt_now || start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      waiting <= 1'b0;
      phase <= 1'b0;
      issue_pc <= '0;
    end else begin
      if (start) begin
        stopped <= 1'b0;
      end else if (halt_now) begin
        stopped <= 1'b1;
      end
      waiting <= head_valid && is_wait_strobe && wait_count == 9'd0 && run && !strobe_taken && !start;
      phase <= issue && more_cycles && !start;
      if (start) begin
        issue_pc <= '0;
      end else if (redirect || back_edge) begin
        issue_pc <= next_pc;
      end else if (pop) begin
        issue_pc <= issue_pc + 8'd1;
      end
    end
  end

  assign running = !stopped;

  // SPLIT READS
  // Row q is in bank q mod 8, and a row read (source 1) of a 12-row region wraps at 12, so
  // from five lanes in a phase its rows can include t and t + 8 of one bank. Such a read
  // issues in one more cycle after its phases, in which the lanes of phase 0 (lanes 0 to 7)
  // whose source row is 8 or above read; the address generator keeps them out of their
  // phase's cycle. The table marks the slot and delta values (after offsets) that need it
  // at this LANES. Four lanes never need it, and there the split signals are constant 0.
  logic split_2;                     // split and extra of the operation in t+2
  logic extra_2;

  assign more_cycles = (two_phase && !phase) || (split && !extra);

  function automatic logic [255:0] split_table();
    logic [255:0] table_bits;
    logic [7:0]   banks;
    int           row;
    table_bits = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int delta = 0; delta < 32; delta++) begin
        banks = '0;
        for (int l = 0; l < LANES && l < 8; l++) begin
          row = slot == 7 ? l : l + LANES * slot;
          if (row < 12) begin
            if (banks[(row + delta) % 12 % 8]) begin
              table_bits[32 * slot + delta] = 1'b1;
            end
            banks[(row + delta) % 12 % 8] = 1'b1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  if (LANES > 4) begin : gen_split
    localparam logic [255:0] SPLIT_TABLE = split_table();

    logic [2:0] split_slot;
    logic       split_1;
    logic       extra_1;

    assign split_slot = head[45:43] + offset.slot;
    assign split = head_lane && head_kind != KIND_STORE && head_source == SOURCE_ROW
                && (head[39:36] == 4'd6 || head[39:36] == 4'd7 || head[39:36] == 4'd8)
                && SPLIT_TABLE[{split_slot, head_delta}];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        extra <= 1'b0;
        split_1 <= 1'b0;
        extra_1 <= 1'b0;
        split_2 <= 1'b0;
        extra_2 <= 1'b0;
      end else begin
        extra <= issue && split && !extra && !(two_phase && !phase) && !start;
        split_1 <= issue && split;
        extra_1 <= issue && extra;
        split_2 <= split_1;
        extra_2 <= extra_1;
      end
    end
  end else begin : gen_no_split
    assign split = 1'b0;
    assign extra = 1'b0;
    assign split_2 = 1'b0;
    assign extra_2 = 1'b0;
  end

  // DRAIN BEFORE HALTED
  // The windows open only once the last issued operation has written its result, so a
  // host access right after a halt never meets a late store, write-back or divide result,
  // nor an interpolation still reading the maps.
  logic [4:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      halted <= 1'b1;
    end else begin
      if (issue) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
      if (start) begin
        halted <= 1'b0;
      end else if (stopped && drain_count == 5'd0 && !interp_pending) begin
        halted <= 1'b1;
      end
    end
  end

  // FETCH
  // A new read starts while the queue has room for every read in flight, counting the
  // instruction that leaves in this cycle.
  logic [2:0] fetch_room;

  assign fetch_room = queue_count - 3'(pop) + 3'(fetch_request) + 3'(fetch_valid_1) + 3'(fetch_valid_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_pc <= '0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      queue_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      fetch_valid_1 <= fetch_request && !flush;
      fetch_valid_2 <= fetch_valid_1 && !flush;
      if (start) begin
        fetch_pc <= '0;
        fetch_request <= 1'b1;
      end else if (halt_now || stopped) begin
        fetch_request <= 1'b0;
      end else if (redirect || back_edge) begin
        fetch_pc <= next_pc;
        fetch_request <= 1'b1;
      end else begin
        fetch_pc <= fetch_pc + 8'(fetch_request);
        fetch_request <= fetch_room < 3'(QUEUE_DEPTH);
      end
      if (flush) begin
        queue_count <= '0;
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        queue_count <= queue_count - 3'(pop) + 3'(queue_write);
        read_pointer <= read_pointer + 2'(pop);
        write_pointer <= write_pointer + 2'(queue_write);
      end
    end
  end

  // LOOP ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= 1'b0;
      loop_first <= 1'b0;
      loop_index <= '0;
      loop_last <= '0;
      inner_total <= '0;
      inner_left <= '0;
      outer_left <= '0;
      inner_steps <= '0;
      outer_steps <= '0;
      outer_offset <= '0;
    end else if (start) begin
      loop_active <= 1'b0;
    end else if (loop_start) begin
      loop_active <= 1'b1;
      loop_first <= 1'b1;
      loop_index <= '0;
      loop_last <= head[25:24];
      inner_total <= adjusted_inner;
      inner_left <= adjusted_inner;
      outer_left <= head[31:26];
      inner_steps <= head[23:12];
      outer_steps <= head[11:0];
      outer_offset <= offset;
    end else if (pass_end) begin
      loop_index <= '0;
      loop_first <= 1'b0;
      if (inner_left != 10'd0) begin
        inner_left <= inner_left - 10'd1;
      end else if (outer_left != 6'd0) begin
        outer_left <= outer_left - 6'd1;
        inner_left <= inner_total;
        outer_offset <= add_steps(outer_offset, outer_steps);
      end else begin
        loop_active <= 1'b0;
      end
    end else if (loop_active && advance) begin
      loop_index <= loop_index + 2'd1;
    end
  end

  // ISSUE OFFSET
  // Outside a loop the offset is that of the innermost block, and a loop starts from it.
  // A back-edge steps the level in the next cycle, which the refetch leaves free of issue,
  // to keep the late issue decision off the level registers.
  logic    again;
  logic    again_level;
  logic    again_redirect;           // the back-edge came with a redirect
  offset_t stepped_offset;

  assign stepped_offset = add_steps(block_offset[again_level], block_steps[again_level]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      again <= 1'b0;
      again_level <= 1'b0;
      again_redirect <= 1'b0;
    end else begin
      again <= back_edge && !start;
      again_level <= inner_again && top;
      again_redirect <= redirect_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (start) begin
      offset <= '0;
    end else if (again) begin
      offset <= stepped_offset;
    end else if (block_end) begin
      offset <= top && !shared_end ? block_offset[0] : '0;
    end else if (pass_end) begin
      if (inner_left != 10'd0) begin
        offset <= add_steps(offset, inner_steps);
      end else if (outer_left != 6'd0) begin
        offset <= add_steps(outer_offset, outer_steps);
      end else begin
        offset <= repeat_offset;
      end
    end
  end

  // REPEAT ENGINE
  logic       repeat_start;
  logic       push_level;
  logic [7:0] pushed_next;
  logic [9:0] stepped_adjust;
  logic       outer_remains;         // a closing block leaves the outer level open

  function automatic logic [9:0] adjust_step(input logic [1:0] code);
    case (code)
      2'd1: adjust_step = 10'd1;
      2'd3: adjust_step = 10'h3FF;
      default: adjust_step = 10'd0;
    endcase
  endfunction

  // A third level is a program error and is not entered.
  assign repeat_start = issue && is_repeat && !top;
  assign push_level = repeat_depth[0];
  assign pushed_next = issue_pc + head[31:24] + 8'd2;
  assign stepped_adjust = block_count_adjust[again_level] + adjust_step(block_adjust[again_level]);
  assign outer_remains = top && (!shared_end || outer_again);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_depth <= '0;
      shared_end <= 1'b0;
      end_next <= '0;
      inner_floor <= '0;
      for (int k = 0; k < 2; k++) begin
        block_start[k] <= '0;
        block_next[k] <= '0;
        passes_left[k] <= '0;
        block_steps[k] <= '0;
        block_adjust[k] <= '0;
        block_offset[k] <= '0;
        block_count_adjust[k] <= '0;
      end
    end else if (start) begin
      repeat_depth <= '0;
      inner_floor <= '0;
    end else if (again) begin
      passes_left[again_level] <= passes_left[again_level] - 8'd1;
      block_offset[again_level] <= stepped_offset;
      block_count_adjust[again_level] <= stepped_adjust;
      inner_floor <= -{stepped_adjust[9], stepped_adjust};
    end else if (block_end && !inner_again) begin
      end_next <= block_next[0];
      inner_floor <= outer_remains ? -{block_count_adjust[0][9], block_count_adjust[0]} : '0;
      if (outer_again) begin
        repeat_depth <= 2'd1;
      end else if (top && shared_end) begin
        repeat_depth <= 2'd0;
      end else begin
        repeat_depth <= repeat_depth - 2'd1;
      end
    end else if (repeat_start) begin
      repeat_depth <= repeat_depth + 2'd1;
      shared_end <= push_level && pushed_next == block_next[0];
      block_start[push_level] <= issue_pc + 8'd1;
      block_next[push_level] <= pushed_next;
      end_next <= pushed_next;
      passes_left[push_level] <= head[39:32];
      block_steps[push_level] <= head[23:12];
      block_adjust[push_level] <= head[11:10];
      block_offset[push_level] <= offset;
      block_count_adjust[push_level] <= count_adjust;
    end
  end

  // The entry follows the head for the whole first pass, so it holds the body instruction
  // when that issues, and the write enable stays off the issue decision.
  always_ff @(posedge clk) begin
    if (loop_active && loop_first) begin
      loop_body[loop_index] <= head;
    end
  end

  // HEAD REGISTER
  // The head is loaded with the word that the pointers and the loop index select after
  // this edge, so the issue decision starts from a register. An arriving read that goes
  // to the head entry bypasses the queue, and the first word of a one-word body bypasses
  // the body entry written at the same edge.
  logic        replay_next;
  logic [47:0] queue_head;           // queue[read_pointer] whenever the queue is not empty
  logic [47:0] queue_stay;
  logic [47:0] queue_pop;
  logic [47:0] body_first;

  assign queue_stay = fetch_valid_2 && write_pointer == read_pointer ? fetch_data : queue_head;
  assign queue_pop = fetch_valid_2 && write_pointer == read_pointer + 2'd1 ? fetch_data
                   : queue[read_pointer + 2'd1];
  assign body_first = loop_first && loop_index == 2'd0 ? head : loop_body[0];
  assign replay_next = start || loop_start ? 1'b0
                     : pass_end ? !loop_ends
                     : replay;

  always_ff @(posedge clk) begin
    queue_head <= pop ? queue_pop : queue_stay;
    if (!replay_next) begin
      head <= pop ? queue_pop : queue_stay;
    end else if (pass_end) begin
      head <= body_first;
    end else if (advance) begin
      head <= loop_body[loop_index + 2'd1];
    end
  end

  // CONTROL ACTIONS AT ISSUE
  assign mark_update_begin = issue && is_mark && head[0];
  assign mark_update_end = issue && is_mark && head[1];
  assign mark_sample_end = issue && is_mark && head[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bad <= 1'b0;
      ds_bad <= 1'b0;
      p_select <= 1'b0;
      k_select <= 1'b0;
      wait_count <= '0;
      ds_count <= '0;
      ds_write_count <= '0;
      interp_pending <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      lane_bad <= lane_bad_event || (lane_bad && !(issue && is_clear_flags));
      ds_bad <= (ds_done && ds_nonfinite) || (ds_bad && !(issue && is_clear_flags));
      if (issue && is_flip) begin
        p_select <= p_select ^ head[0];
        k_select <= k_select ^ head[1];
      end
      // A back-edge's 3 idle cycles come on top of the block's last word. The refetch
      // alone gives them after a word of one cycle. In the next cycle, which it leaves
      // free of issue, the count takes 2 more than what is left of a WAIT, or than the
      // 3 cycles of a redirect (taken SKIP, skipped LOOP) that shares the refetch.
      if (issue && is_wait) begin
        wait_count <= 9'(head[7:0]);
      end else if (again) begin
        wait_count <= wait_count + (again_redirect ? 9'd5 : 9'd2);
      end else if (wait_count != 9'd0) begin
        wait_count <= wait_count - 9'd1;
      end
      if (issue && is_ds) begin
        ds_count <= DS_READ_GAP;
      end else if (ds_count != 5'd0) begin
        ds_count <= ds_count - 5'd1;
      end
      if (issue && is_ds) begin
        ds_write_count <= DS_WRITE_GAP;
      end else if (ds_write_count != 5'd0) begin
        ds_write_count <= ds_write_count - 5'd1;
      end
      interp_pending <= (issue && is_interpolate) || (interp_pending && !interp_done_local);
      send_pending <= (issue && is_out_send) || (send_pending && !est_sending_local);
    end
  end

  // OPERATION AT ISSUE
  // Only lane operations take the ra, rb, rd and slot offsets. In a control instruction
  // those bits belong to its own fields. The destination of BWRITE and the index of
  // OUT_VALUE move with the delta offset.
  logic       host_bank_access;
  operation_t issued;
  logic [3:0] region_field;

  assign host_bank_access = host_valid && bank_window && halted;

  always_comb begin
    region_field = is_bwrite ? head[21:18] : head[39:36];
    issued = '0;
    issued.lane = issue && head_lane;
    issued.kind = head_kind;
    issued.bank_read = head_kind != KIND_STORE
                    && (head_source == SOURCE_ROW || head_source == SOURCE_PARTNER
                        || head_source == SOURCE_BROADCAST);
    // The reserved source takes the broadcast bus with no bus source selected, so the
    // crossbar gives the lane an all-zero operand word.
    issued.bus_operand = head_kind != KIND_STORE
                      && (head_source == SOURCE_SAMPLE || head_source == SOURCE_DIVIDE
                          || head_source == SOURCE_INTERP || head_source == SOURCE_RESERVED);
    issued.source = head_source;
    issued.slot = head[45:43] + offset.slot;
    issued.low = head[5];
    // A broadcast read gives every lane the one word of row delta, so relative leaves it.
    issued.relative = head[30] && head_lane
                   && (head_kind == KIND_STORE || head_source == SOURCE_ROW
                       || head_source == SOURCE_PARTNER);
    issued.phase = phase && !extra;
    case (region_field)
      4'd0, 4'd1: issued.region = {3'd0, region_field[0] ^ p_select};
      4'd3: issued.region = k_select ? 4'd4 : 4'd3;
      4'd4: issued.region = k_select ? 4'd3 : 4'd4;
      default: issued.region = region_field;
    endcase
    issued.element = is_bwrite ? head[12:8] + offset.element : head_element;
    issued.delta = is_bwrite ? head[17:13] + offset.delta : head_delta;
    issued.ra = head[24:20] + offset.ra;
    issued.rb = head[19:15] + offset.rb;
    issued.rd = head[14:10] + offset.rd;
    issued.mode = head[9:7];
    issued.negate = head[6];
    issued.single = issue && (is_ds || is_position || is_out_value || is_bwrite);
    issued.single_write = is_bwrite;
    issued.bwrite = issue && is_bwrite;
    issued.value_source = head_value_source;
    issued.value_element = head_element;
    issued.value_delta = head_delta;
    issued.ds_start = issue && is_ds;
    issued.position_load = issue && is_position;
    issued.interp_start = issue && is_interpolate;
    issued.out_value = issue && is_out_value;
    issued.out_send = issue && is_out_send;
    issued.out_error = condition;
    issued.low_bits = is_out_value ? head[4:0] + offset.delta : head[4:0];
    if (host_bank_access) begin
      issued.single = 1'b1;
      issued.single_write = host_write;
      issued.host = 1'b1;
      issued.host_read = !host_write;
    end
  end

  // DISPATCH PIPELINE
  operation_t stage [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[1] <= issued;
      for (int k = 2; k <= 7; k++) begin
        stage[k] <= stage[k - 1];
      end
    end
  end

  kf_address_gen #(
    .LANES (LANES)
  ) u_address_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane            (stage[2].lane),
    .store           (stage[2].kind == KIND_STORE),
    .bank_read       (stage[2].bank_read),
    .bus_operand     (stage[2].bus_operand),
    .source          (stage[2].source),
    .slot            (stage[2].slot),
    .low             (stage[2].low),
    .relative        (stage[2].relative),
    .phase           (stage[2].phase),
    .split           (split_2),
    .extra           (extra_2),
    .region          (stage[2].region),
    .element         (stage[2].element),
    .delta           (stage[2].delta),
    .single          (stage[2].single),
    .single_write    (stage[2].single_write),
    .host            (stage[2].host),
    .host_bank       (3'(host_page - 5'd2)),
    .host_word       (host_address[10:3]),
    .host_half       (host_address[2]),
    .bank_request    (bank_request),
    .store_active    (store_active),
    .store_high_half (store_high_half),
    .lane_select     (lane_select)
  );

  assign host_bank_data = host_wdata;

  // STORE AT t+4
  always_comb begin
    store_op.kind = stage[4].lane && stage[4].kind == KIND_STORE ? KIND_STORE : KIND_CONTROL;
    store_op.ra = stage[4].ra;
    store_op.rb = stage[4].rb;
    store_op.rd = stage[4].rd;
    store_op.mode = stage[4].mode;
    store_op.negate = stage[4].negate;
  end

  // BWRITE VALUE SELECT AT t+4
  // The value is read a cycle ahead of the bank request, so the crossbar can register it
  // and the falling-edge write data register of the bank sees only its write-source mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bwrite <= '0;
    end else begin
      bwrite.source <= stage[3].bwrite ? bus_source(stage[3].value_source) : BUS_NONE;
      bwrite.sample_word <= stage[3].value_element[4:1];
      bwrite.sample_high <= stage[3].value_element[0];
      bwrite.interp_index <= interp_index(stage[3].value_delta, stage[3].value_element);
    end
  end

  // BUS SELECT AT t+6
  // One cycle ahead of the bus, so the crossbar and the units register the selects and
  // the read values and the bus in t+7 is an AND-OR of registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else begin
      if (stage[5].lane && stage[5].bus_operand) begin
        broadcast.source <= bus_source(stage[5].value_source);
      end else if (stage[5].single && !stage[5].single_write) begin
        broadcast.source <= BUS_BANK;
      end else begin
        broadcast.source <= BUS_NONE;
      end
      broadcast.bank <= stage[5].host ? 3'(host_page - 5'd2) : stage[5].value_delta[2:0];
      broadcast.sample_word <= stage[5].value_element[4:1];
      broadcast.interp_index <= interp_index(stage[5].value_delta, stage[5].value_element);
      broadcast.high_half <= stage[5].host ? host_address[2] : stage[5].value_element[0];
    end
  end

  // LANE OPERATION AND ACTIONS AT t+7

  always_comb begin
    exec_op.kind = stage[7].lane && stage[7].kind != KIND_STORE ? stage[7].kind : KIND_CONTROL;
    exec_op.ra = stage[7].ra;
    exec_op.rb = stage[7].rb;
    exec_op.rd = stage[7].rd;
    exec_op.mode = stage[7].mode;
    exec_op.negate = stage[7].negate;
  end

  always_comb begin
    action.ds_start = stage[7].ds_start;
    action.ds_op = stage[7].low_bits[1:0];
    action.position_load = stage[7].position_load;
    action.position_y = stage[7].low_bits[0];
    action.interp_start = stage[7].interp_start;
    action.out_value = stage[7].out_value;
    action.out_index = stage[7].low_bits;
    action.out_send = stage[7].out_send;
    action.out_error = stage[7].out_error;
    action.host_read = stage[7].host_read;
  end

  // HOST ACCESS COMPLETION
  // The read data is selected in the cycle that the access ends (the next cycle for
  // registers, the third for the table and map macros, the seventh for the banks, when
  // the word is on the broadcast bus) and registered once more with the done pulse, so
  // the crossing register in the interface sees a register and no select.
  logic host_quick;
  logic host_error_q;
  logic host_macro_2;
  logic host_macro_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_quick <= 1'b0;
      host_error_q <= 1'b0;
      table_host <= 1'b0;
      map_host_enable <= 1'b0;
      map_host_select <= 2'd0;
      host_macro_2 <= 1'b0;
      host_macro_3 <= 1'b0;
    end else begin
      host_quick <= host_valid && (register_window || host_bad);
      host_error_q <= host_valid && host_bad;
      table_host <= host_valid && table_window && halted;
      map_host_enable <= host_valid && map_window && halted;
      map_host_select <= 2'(host_page - 5'd10);
      host_macro_2 <= table_host || map_host_enable;
      host_macro_3 <= host_macro_2;
    end
  end

  assign map_host_write = host_write;
  assign map_host_address = host_address[10:3];
  assign map_host_wdata = {host_wdata, host_wdata};
  assign map_host_mask = host_address[2] ? 2'b10 : 2'b01;

  logic [31:0] host_read_value;

  always_comb begin
    if (bank_window) begin
      host_read_value = host_address[2] ? bus_word[63:32] : bus_word[31:0];
    end else if (map_window) begin
      host_read_value = host_address[2] ? map_host_rdata[63:32] : map_host_rdata[31:0];
    end else if (table_window) begin
      host_read_value = host_address[2] ? {16'd0, fetch_data[47:32]} : fetch_data[31:0];
    end else begin
      host_read_value = register_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done <= host_quick || host_macro_3 || stage[7].host;
      host_error <= host_error_q;
    end
  end

  always_ff @(posedge clk) begin
    host_rdata <= host_read_value;
  end

endmodule
