`timescale 1ns/1ps

// Self-checking testbench of kaolin_smu
module kaolin_smu_tb;

  import smu_pkg::*;

  localparam int SCAN_WIDTH = TOP_SCAN_CHAINS;
  localparam int ENTRIES = 1 << INDEX_WIDTH;
  localparam int TAGS = 1 << TAG_WIDTH;
  localparam int CREDITS = INGRESS_DEPTH;
  localparam int LATENCY_CYCLES = 8;
  localparam int CREDIT_RETURN_CYCLES = 2;
  localparam int FIRST_CREDIT_EDGE = 20;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_LIMIT = 6000;
  localparam int APB_WAIT_LIMIT = 60;
  localparam int APB_CORE_WAIT_LIMIT = 16;

  // A synchronizer without asynchronous reset delays the reset's assertion, so outputs are
  // judged from this many cycles after the reset pin falls.
  localparam int CORE_RESET_GRACE = 4;
  localparam int APB_RESET_GRACE = 3;

  // register map
  localparam logic [11:0] ADDR_PROG = 12'h000;
  localparam logic [11:0] ADDR_ENTRY_INDEX = 12'h040;
  localparam logic [11:0] ADDR_ENTRY_LO = 12'h044;
  localparam logic [11:0] ADDR_ENTRY_HI = 12'h048;
  localparam logic [11:0] ADDR_ENTRY_CMD = 12'h04C;
  localparam logic [11:0] ADDR_STATUS = 12'h050;

  // program slots
  localparam int P_ADD_LO_NEW = 0;
  localparam int P_ADD_LO_OLD = 1;
  localparam int P_MAX_HI_OLD = 2;
  localparam int P_OR_LO_NEW = 3;
  localparam int P_MIN_LO_OLD = 4;
  localparam int P_ADD_HI_NEW = 5;
  localparam int P_TEST_SET = 6;
  localparam int P_XOR_SUB = 7;
  localparam int P_SET_BOTH = 12;
  localparam int P_READ_LO = 13;
  localparam int P_READ_HI = 14;
  localparam int P_UNLOADED = 15;

  // entry groups by index[12:5]
  localparam int GROUP_SHARED = 0;
  localparam int GROUP_APB = 1;

  typedef enum int {
    CHECK_EXACT,
    CHECK_SHARED,
    CHECK_CAPTURE,
    CHECK_EXPECT,
    CHECK_ANY
  } check_t;

  typedef enum int {
    STYLE_RANDOM,
    STYLE_ROTATE,
    STYLE_FIXED
  } style_t;

  typedef struct {
    logic [12:0] index;
    logic [3:0]  prog;
    logic [31:0] opa;
    logic [31:0] opb;
    int          at_cycle;
    check_t      check;
    logic [31:0] expected;
    int          tag;
    int          key;
    int          group;
  } intent_t;

  typedef struct {
    bit          busy;
    logic [12:0] index;
    logic [3:0]  prog;
    check_t      check;
    logic [31:0] expected;
    int          sent_cycle;
    int          serial;
    int          key;
    int          group;
  } pending_t;

  typedef struct {
    int          pipe;
    logic [12:0] index;
    logic [3:0]  prog;
    logic [31:0] opa;
    logic [31:0] opb;
    logic [31:0] data;
    bit          done;
    realtime     presented;
  } record_t;

  typedef struct {
    logic [PIPES-1:0][15:0] position;
    logic [63:0] value;
    logic [15:0] newer;
    int          choice;
  } frame_t;

  // clocks
  real core_period;
  real pclk_phase;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    int phase_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    if (!$value$plusargs("pclk_phase_ps=%d", phase_ps)) begin
      phase_ps = 3137;
    end
    pclk_phase = phase_ps / 1000.0;
  end

  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(pclk_phase);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // design ports
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic pipe_req_valid [PIPES];
  logic [12:0] pipe_req_index [PIPES];
  logic [3:0] pipe_req_prog [PIPES];
  logic [31:0] pipe_req_opa [PIPES];
  logic [31:0] pipe_req_opb [PIPES];
  logic [7:0] pipe_req_tag [PIPES];
  logic pipe_req_credit [PIPES];
  logic pipe_rsp_valid [PIPES];
  logic [31:0] pipe_rsp_data [PIPES];
  logic [7:0] pipe_rsp_tag [PIPES];
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  kaolin_smu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe0_req_valid(pipe_req_valid[0]),
    .pipe0_req_index(pipe_req_index[0]),
    .pipe0_req_prog(pipe_req_prog[0]),
    .pipe0_req_opa(pipe_req_opa[0]),
    .pipe0_req_opb(pipe_req_opb[0]),
    .pipe0_req_tag(pipe_req_tag[0]),
    .pipe0_req_credit(pipe_req_credit[0]),
    .pipe0_rsp_valid(pipe_rsp_valid[0]),
    .pipe0_rsp_data(pipe_rsp_data[0]),
    .pipe0_rsp_tag(pipe_rsp_tag[0]),
    .pipe1_req_valid(pipe_req_valid[1]),
    .pipe1_req_index(pipe_req_index[1]),
    .pipe1_req_prog(pipe_req_prog[1]),
    .pipe1_req_opa(pipe_req_opa[1]),
    .pipe1_req_opb(pipe_req_opb[1]),
    .pipe1_req_tag(pipe_req_tag[1]),
    .pipe1_req_credit(pipe_req_credit[1]),
    .pipe1_rsp_valid(pipe_rsp_valid[1]),
    .pipe1_rsp_data(pipe_rsp_data[1]),
    .pipe1_rsp_tag(pipe_rsp_tag[1]),
    .pipe2_req_valid(pipe_req_valid[2]),
    .pipe2_req_index(pipe_req_index[2]),
    .pipe2_req_prog(pipe_req_prog[2]),
    .pipe2_req_opa(pipe_req_opa[2]),
    .pipe2_req_opb(pipe_req_opb[2]),
    .pipe2_req_tag(pipe_req_tag[2]),
    .pipe2_req_credit(pipe_req_credit[2]),
    .pipe2_rsp_valid(pipe_rsp_valid[2]),
    .pipe2_rsp_data(pipe_rsp_data[2]),
    .pipe2_rsp_tag(pipe_rsp_tag[2]),
    .pipe3_req_valid(pipe_req_valid[3]),
    .pipe3_req_index(pipe_req_index[3]),
    .pipe3_req_prog(pipe_req_prog[3]),
    .pipe3_req_opa(pipe_req_opa[3]),
    .pipe3_req_opb(pipe_req_opb[3]),
    .pipe3_req_tag(pipe_req_tag[3]),
    .pipe3_req_credit(pipe_req_credit[3]),
    .pipe3_rsp_valid(pipe_rsp_valid[3]),
    .pipe3_rsp_data(pipe_rsp_data[3]),
    .pipe3_rsp_tag(pipe_rsp_tag[3]),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int cycle = 0;
  int case_id = -1;
  int errors = 0;
  int error_limit = 20;
  string test_name;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  initial begin
    wait (errors >= error_limit);
    finish_run();
  end

  // reference model
  logic [31:0] prog_word [PROGRAMS];
  bit prog_loaded [PROGRAMS];
  bit prog_uncertain [PROGRAMS];
  bit prog_stable [PROGRAMS];
  logic [63:0] entry_value [ENTRIES];
  bit entry_known [ENTRIES];

  function automatic logic [31:0] program_word(input int cond, input int half, input int operand,
                                              input int lo_true, input int lo_false, input int hi_true,
                                              input int hi_false, input int lo_operand, input int hi_operand,
                                              input int ret);

    logic [31:0] word;
    word = '0;
    word[2:0] = cond[2:0];
    word[PW_COND_HALF] = half[0];
    word[PW_COND_OPERAND] = operand[0];
    word[8:5] = lo_true[3:0];
    word[12:9] = lo_false[3:0];
    word[16:13] = hi_true[3:0];
    word[20:17] = hi_false[3:0];
    word[PW_LO_OPERAND] = lo_operand[0];
    word[PW_HI_OPERAND] = hi_operand[0];
    word[25:23] = ret[2:0];
    return word;
  endfunction

  function automatic logic [31:0] random_program();
    return program_word($urandom_range(7), $urandom_range(1), $urandom_range(1), $urandom_range(15),
                        $urandom_range(15), $urandom_range(15), $urandom_range(15), $urandom_range(1),
                        $urandom_range(1), $urandom_range(7));
  endfunction

  function automatic logic [31:0] standard_program(input int slot);

    case (slot)
      P_ADD_LO_NEW: return 32'h0100_0040;
      P_ADD_LO_OLD: return program_word(0, 0, 0, 2, 0, 0, 0, 0, 0, 0);
      P_MAX_HI_OLD: return program_word(0, 0, 0, 0, 0, 5, 0, 0, 1, 1);
      P_OR_LO_NEW: return program_word(0, 0, 0, 6, 0, 0, 0, 1, 0, 2);
      P_MIN_LO_OLD: return program_word(0, 0, 0, 4, 0, 0, 0, 0, 0, 0);
      P_ADD_HI_NEW: return program_word(0, 0, 0, 0, 0, 2, 0, 0, 0, 3);
      P_TEST_SET: return 32'h0200_003A;
      P_XOR_SUB: return program_word(0, 0, 0, 8, 0, 3, 0, 0, 1, 2);
      8: return program_word(4, 0, 0, 1, 0, 0, 2, 0, 1, 0);
      9: return program_word(6, 1, 1, 3, 7, 8, 9, 0, 1, 3);
      10: return program_word(7, 1, 0, 5, 1, 6, 0, 1, 0, 4);
      11: return program_word(5, 0, 1, 12, 9, 8, 11, 0, 0, 6);
      P_SET_BOTH: return program_word(0, 0, 0, 1, 0, 1, 0, 0, 1, 2);
      P_READ_LO: return program_word(1, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      P_READ_HI: return program_word(1, 0, 0, 0, 0, 0, 0, 0, 0, 1);
      default: return PROG_UNLOADED;
    endcase
  endfunction

  function automatic logic [31:0] update_half(input logic [3:0] code, input logic [31:0] half, input logic [31:0] operand);

    case (code)
      UPD_SET: return operand;
      UPD_ADD: return half + operand;
      UPD_SUB: return half - operand;
      UPD_UMIN: return (half < operand) ? half : operand;
      UPD_UMAX: return (half > operand) ? half : operand;
      UPD_OR: return half | operand;
      UPD_AND: return half & operand;
      UPD_XOR: return half ^ operand;
      UPD_CLEAR: return '0;
      default: return half;
    endcase
  endfunction

  // returns {new hi, new lo, response}
  function automatic logic [95:0] apply_program(input logic [31:0] word, input logic [63:0] entry,
                                               input logic [31:0] opa, input logic [31:0] opb);

    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] new_lo;
    logic [31:0] new_hi;
    logic [31:0] result;
    logic holds;
    lo = entry[31:0];
    hi = entry[63:32];
    x = word[PW_COND_HALF] ? hi : lo;
    y = word[PW_COND_OPERAND] ? opb : opa;
    case (word[2:0])
      COND_ALWAYS: holds = 1'b1;
      COND_NEVER: holds = 1'b0;
      COND_EQ: holds = (x == y);
      COND_NE: holds = (x != y);
      COND_ULT: holds = (x < y);
      COND_UGE: holds = (x >= y);
      COND_SLT: holds = ($signed(x) < $signed(y));
      default: holds = ($signed(x) >= $signed(y));
    endcase
    new_lo = update_half(holds ? word[8:5] : word[12:9], lo, word[PW_LO_OPERAND] ? opb : opa);
    new_hi = update_half(holds ? word[16:13] : word[20:17], hi, word[PW_HI_OPERAND] ? opb : opa);
    case (word[25:23])
      RET_OLD_LO: result = lo;
      RET_OLD_HI: result = hi;
      RET_NEW_LO: result = new_lo;
      RET_NEW_HI: result = new_hi;
      RET_COND: result = {31'd0, holds};
      default: result = '0;
    endcase
    return {new_hi, new_lo, result};
  endfunction

  // the outcome does not depend on the old entry
  function automatic bit sets_both_halves(input logic [31:0] word);

    return word[2:0] == COND_ALWAYS && word[8:5] == UPD_SET && word[16:13] == UPD_SET && word[25:24] != 2'b00;
  endfunction

  function automatic logic [31:0] effective_program(input int slot);
    return prog_loaded[slot] ? prog_word[slot] : PROG_UNLOADED;
  endfunction

  function automatic logic [12:0] make_index(input int group, input int pipe, input int bank);

    return {group[7:0], pipe[1:0], bank[2:0]};
  endfunction

  // pipeline models
  intent_t intents [PIPES][$];
  pending_t pending [PIPES][TAGS];
  int credits [PIPES];
  int outstanding [PIPES];
  int next_tag [PIPES];
  logic [31:0] last_data [PIPES];
  logic [7:0] last_tag [PIPES];
  bit have_last [PIPES];
  int last_send_cycle [PIPES];
  int window_sent [PIPES];
  int serial_counter = 0;
  int window_cycles = 0;
  bit measuring = 1'b0;
  bit latency_mode = 1'b0;
  int latency_max = 0;
  int latency_count = 0;
  bit reset_done = 1'b0;
  bit core_in_reset = 1'b0;
  int reset_low_edges = 0;
  int edges_since_rise = 0;
  bit credit_window = 1'b0;
  int first_credit = -1;
  bit request_noise = 1'b0;
  record_t records [$];
  logic [31:0] captured [int];

  // A response overtaken by this many responses to later requests of its pipeline counts as starved.
  localparam int STARVE_LIMIT = 32;
  localparam int STARVE_KEY = -7;
  int starve_serial [PIPES];
  int starve_overtaken [PIPES];
  event core_tick;

  // Members of one merged group are granted together, so they answer in one cycle.
  int group_cycle [int];
  int group_serial = 0;

  task automatic clear_pipelines();
    for (int p = 0; p < PIPES; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        if (pending[p][t].busy) begin
          entry_known[pending[p][t].index] = 1'b0;
        end
        pending[p][t].busy = 1'b0;
      end
      intents[p].delete();
      credits[p] = 0;
      outstanding[p] = 0;
      have_last[p] = 1'b0;
      starve_serial[p] = -1;
    end
  endtask

  function automatic int allocate_tag(input int pipe);
    for (int step = 0; step < TAGS; step++) begin
      int tag;
      tag = (next_tag[pipe] + step) % TAGS;
      if (!pending[pipe][tag].busy) begin
        next_tag[pipe] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic check_response(input int pipe);
    int tag;
    logic [31:0] data;
    pending_t entry;
    tag = pipe_rsp_tag[pipe];
    data = pipe_rsp_data[pipe];
    last_data[pipe] = data;
    last_tag[pipe] = pipe_rsp_tag[pipe];
    have_last[pipe] = 1'b1;
    if (!pending[pipe][tag].busy) begin
      fail($sformatf("pipe%0d response with tag %02h that is not outstanding", pipe, tag));
      return;
    end
    entry = pending[pipe][tag];
    for (int t = 0; t < TAGS; t++) begin
      if (pending[pipe][t].busy && pending[pipe][t].index == entry.index && pending[pipe][t].serial < entry.serial) begin
        fail($sformatf("pipe%0d tag %02h to entry %04h answered before the older tag %02h to that entry", pipe, tag,
                       entry.index, t));
        break;
      end
    end
    case (entry.check)
      CHECK_EXACT: begin
        if (data !== entry.expected) begin
          fail($sformatf("pipe%0d tag %02h entry %04h prog %0d sent in cycle %0d: data %08h, expected %08h", pipe, tag,
                         entry.index, entry.prog, entry.sent_cycle, data, entry.expected));
        end
      end
      CHECK_EXPECT: begin
        if (data !== entry.expected) begin
          fail($sformatf("case %0d: pipe%0d tag %02h entry %04h prog %0d sent in cycle %0d: data %08h, expected %08h",
                         case_id, pipe, tag, entry.index, entry.prog, entry.sent_cycle, data, entry.expected));
        end
      end
      CHECK_SHARED: begin
        records[entry.key].data = data;
        records[entry.key].done = 1'b1;
      end
      CHECK_CAPTURE: begin
        captured[entry.key] = data;
      end
      default: begin
      end
    endcase
    if (entry.group >= 0) begin
      if (!group_cycle.exists(entry.group)) begin
        group_cycle[entry.group] = cycle;
      end else if (group_cycle[entry.group] != cycle) begin
        fail($sformatf("pipe%0d tag %02h to entry %04h answered in cycle %0d, not with its merge group in cycle %0d",
                       pipe, tag, entry.index, cycle, group_cycle[entry.group]));
      end
    end
    if (starve_serial[pipe] >= 0) begin
      if (entry.serial == starve_serial[pipe]) begin
        starve_serial[pipe] = -1;
      end else if (entry.serial > starve_serial[pipe]) begin
        starve_overtaken[pipe]++;
        if (starve_overtaken[pipe] > STARVE_LIMIT) begin
          fail($sformatf("pipe%0d response overtaken by %0d responses to later requests", pipe,
                         starve_overtaken[pipe]));
          starve_serial[pipe] = -1;
        end
      end
    end
    if (latency_mode) begin
      int latency;
      latency = cycle - 1 - entry.sent_cycle;
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY_CYCLES) begin
        fail($sformatf("pipe%0d uncontended request to entry %04h answered after %0d cycles, not %0d", pipe,
                       entry.index, latency, LATENCY_CYCLES));
      end
    end
    pending[pipe][tag].busy = 1'b0;
    outstanding[pipe]--;
  endtask

  task automatic send_request(input int pipe, input intent_t request);
    int tag;
    logic [31:0] word;
    logic [95:0] outcome;
    pending_t entry;
    tag = (request.tag >= 0) ? request.tag : allocate_tag(pipe);
    if (tag < 0 || pending[pipe][tag].busy) begin
      fail($sformatf("pipe%0d has no free tag (%0d)", pipe, tag));
      return;
    end
    word = effective_program(request.prog);
    entry.busy = 1'b1;
    entry.index = request.index;
    entry.prog = request.prog;
    entry.check = request.check;
    entry.expected = request.expected;
    entry.sent_cycle = cycle;
    entry.serial = serial_counter++;
    entry.key = request.key;
    entry.group = request.group;
    case (request.check)
      CHECK_EXACT: begin
        if (!entry_known[request.index] && sets_both_halves(word)) begin
          entry_value[request.index] = '0;
          entry_known[request.index] = 1'b1;
        end
        if (!entry_known[request.index] || prog_uncertain[request.prog]) begin
          fail($sformatf("bench sends an exact request to entry %04h prog %0d whose state it does not know",
                         request.index, request.prog));
        end
        outcome = apply_program(word, entry_value[request.index], request.opa, request.opb);
        entry_value[request.index] = outcome[95:32];
        entry.expected = outcome[31:0];
      end
      CHECK_SHARED: begin
        record_t record;
        record.pipe = pipe;
        record.index = request.index;
        record.prog = request.prog;
        record.opa = request.opa;
        record.opb = request.opb;
        record.data = '0;
        record.done = 1'b0;
        record.presented = $realtime;
        entry.key = records.size();
        records.push_back(record);
      end
      default: begin
      end
    endcase
    if (request.key == STARVE_KEY) begin
      starve_serial[pipe] = entry.serial;
      starve_overtaken[pipe] = 0;
    end
    pending[pipe][tag] = entry;
    credits[pipe]--;
    outstanding[pipe]++;
    last_send_cycle[pipe] = cycle;
    if (measuring) begin
      window_sent[pipe]++;
    end
    pipe_req_valid[pipe] <= 1'b1;
    pipe_req_index[pipe] <= request.index;
    pipe_req_prog[pipe] <= request.prog;
    pipe_req_opa[pipe] <= request.opa;
    pipe_req_opb[pipe] <= request.opb;
    pipe_req_tag[pipe] <= tag[7:0];
  endtask

  task automatic drive_idle(input int pipe, input bit valid);
    pipe_req_valid[pipe] <= valid;
    pipe_req_index[pipe] <= 13'($urandom);
    pipe_req_prog[pipe] <= 4'($urandom);
    pipe_req_opa[pipe] <= $urandom;
    pipe_req_opb[pipe] <= $urandom;
    pipe_req_tag[pipe] <= 8'($urandom);
  endtask

  // initial credits
  task automatic check_credit_window();
    int sampled;
    bit any;
    bit all;
    sampled = edges_since_rise - 1;
    any = 1'b0;
    all = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      any |= pipe_req_credit[p];
      all &= pipe_req_credit[p];
    end
    if (any && !all) begin
      fail($sformatf("initial credit pulses differ between pipelines in cycle %0d after reset", sampled));
    end
    if (first_credit < 0) begin
      if (any) begin
        if (sampled != FIRST_CREDIT_EDGE && sampled != FIRST_CREDIT_EDGE + 1) begin
          fail($sformatf("first credit pulse in the cycle after edge %0d, not %0d or %0d", sampled,
                         FIRST_CREDIT_EDGE, FIRST_CREDIT_EDGE + 1));
        end
        first_credit = sampled;
      end else if (sampled >= FIRST_CREDIT_EDGE + 1) begin
        fail("no credit pulse in the cycle after edge 20 or 21");
        first_credit = sampled;
      end
    end else if (sampled < first_credit + CREDITS && !all) begin
      fail($sformatf("initial credit pulse %0d missing in the cycle after edge %0d", sampled - first_credit + 1,
                     sampled));
    end
    if (first_credit >= 0 && sampled >= first_credit + CREDITS - 1) begin
      credit_window = 1'b0;
    end
  endtask

  // core-side driver and monitor
  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_low_edges = 0;
        credit_window = 1'b0;
        for (int slot = 0; slot < PROGRAMS; slot++) begin
          prog_loaded[slot] = 1'b0;
        end
        clear_pipelines();
      end
      reset_low_edges++;
      if (reset_done && reset_low_edges > CORE_RESET_GRACE) begin
        for (int p = 0; p < PIPES; p++) begin
          if (pipe_req_credit[p] !== 1'b0 || pipe_rsp_valid[p] !== 1'b0) begin
            fail($sformatf("pipe%0d credit %b response valid %b while rst_n is low", p, pipe_req_credit[p],
                           pipe_rsp_valid[p]));
          end
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        drive_idle(p, request_noise ? 1'($urandom) : 1'b0);
      end
    end else if (!reset_done && !core_in_reset) begin
      for (int p = 0; p < PIPES; p++) begin
        drive_idle(p, request_noise ? 1'($urandom) : 1'b0);
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_done = 1'b1;
        edges_since_rise = 0;
        credit_window = 1'b1;
        first_credit = -1;
      end else begin
        edges_since_rise++;
      end

      // credits
      if (credit_window) begin
        check_credit_window();
      end
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_req_credit[p] === 1'b1) begin
          credits[p]++;
          if (credits[p] > CREDITS) begin
            fail($sformatf("pipe%0d holds %0d credits, more than the ingress queue's %0d", p, credits[p], CREDITS));
          end
          if (latency_mode && cycle - 1 - last_send_cycle[p] != CREDIT_RETURN_CYCLES) begin
            fail($sformatf("pipe%0d credit returned %0d cycles after an uncontended request, not %0d", p,
                           cycle - 1 - last_send_cycle[p], CREDIT_RETURN_CYCLES));
          end
        end else if (pipe_req_credit[p] !== 1'b0) begin
          fail($sformatf("pipe%0d credit is %b", p, pipe_req_credit[p]));
        end
      end

      // responses
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_rsp_valid[p] === 1'b1) begin
          check_response(p);
        end else if (pipe_rsp_valid[p] !== 1'b0) begin
          fail($sformatf("pipe%0d response valid is %b", p, pipe_rsp_valid[p]));
        end else if (have_last[p] && (pipe_rsp_data[p] !== last_data[p] || pipe_rsp_tag[p] !== last_tag[p])) begin
          fail($sformatf("pipe%0d idle response moved to data %08h tag %02h from %08h %02h", p, pipe_rsp_data[p],
                         pipe_rsp_tag[p], last_data[p], last_tag[p]));
          last_data[p] = pipe_rsp_data[p];
          last_tag[p] = pipe_rsp_tag[p];
        end
      end

      // requests
      if (measuring) begin
        window_cycles++;
      end
      for (int p = 0; p < PIPES; p++) begin
        bit sent;
        sent = 1'b0;
        if (intents[p].size() > 0) begin
          intent_t head;
          head = intents[p][0];
          if (head.at_cycle < 0 || head.at_cycle <= cycle) begin
            if (head.at_cycle >= 0 && head.at_cycle < cycle) begin
              fail($sformatf("pipe%0d request for cycle %0d goes out late", p, head.at_cycle));
            end
            if (credits[p] > 0) begin
              void'(intents[p].pop_front());
              send_request(p, head);
              sent = 1'b1;
            end else if (head.at_cycle >= 0) begin
              fail($sformatf("pipe%0d holds no credit for its request in cycle %0d", p, head.at_cycle));
              intents[p][0].at_cycle = -1;
            end
          end
        end
        if (!sent) begin
          drive_idle(p, 1'b0);
        end
      end
    end

    -> core_tick;
  end

  task automatic tick(input int count);
    repeat (count) @(core_tick);
  endtask

  function automatic bit pipelines_idle();
    for (int p = 0; p < PIPES; p++) begin
      if (intents[p].size() > 0 || outstanding[p] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait for every response and every credit
  task automatic do_wait_idle();
    int waited;
    waited = 0;
    while (!pipelines_idle() && waited < IDLE_LIMIT) begin
      tick(1);
      waited++;
    end
    if (!pipelines_idle()) begin
      for (int p = 0; p < PIPES; p++) begin
        if (intents[p].size() > 0 || outstanding[p] > 0) begin
          fail($sformatf("pipe%0d stuck with %0d requests unsent, %0d unanswered, %0d credits", p,
                         intents[p].size(), outstanding[p], credits[p]));
        end
      end
      clear_pipelines();
      return;
    end
    tick(4);
    for (int p = 0; p < PIPES; p++) begin
      if (credits[p] != CREDITS && !core_in_reset) begin
        fail($sformatf("pipe%0d holds %0d credits when idle, not %0d", p, credits[p], CREDITS));
      end
    end
  endtask

  function automatic intent_t make_intent(input logic [12:0] index, input int prog, input logic [31:0] opa,
                                          input logic [31:0] opb, input check_t check);

    intent_t request;
    request.index = index;
    request.prog = prog[3:0];
    request.opa = opa;
    request.opb = opb;
    request.at_cycle = -1;
    request.check = check;
    request.expected = '0;
    request.tag = -1;
    request.key = 0;
    request.group = -1;
    return request;
  endfunction

  task automatic push(input int pipe, input intent_t request);
    intents[pipe].push_back(request);
  endtask

  // traffic generator
  bit traffic_on = 1'b0;
  style_t traffic_style = STYLE_RANDOM;
  int traffic_depth = 3;
  int traffic_count [PIPES];
  int traffic_programs [$];
  int traffic_bank = 0;

  function automatic logic [31:0] random_operand();
    case ($urandom_range(3))
      0: return $urandom_range(15);
      1: return 32'hFFFF_FFF0 | $urandom_range(15);
      default: return $urandom;
    endcase
  endfunction

  task automatic make_traffic(input int pipe, output intent_t request, output bit made);
    int bank;
    int prog;
    logic [12:0] index;
    made = 1'b0;
    case (traffic_style)
      STYLE_ROTATE: bank = (traffic_count[pipe] + 2 * pipe) % BANKS;
      STYLE_FIXED: bank = (2 * pipe + traffic_bank) % BANKS;
      default: bank = $urandom_range(BANKS - 1);
    endcase
    for (int attempt = 0; attempt < 8 && !made; attempt++) begin
      index = {3'($urandom_range(7)), 5'($urandom_range(5, 2)), 2'(pipe), 3'(bank)};
      prog = traffic_programs[$urandom_range(traffic_programs.size() - 1)];
      if (!entry_known[index]) begin
        prog = P_SET_BOTH;
      end
      if (prog_stable[prog] && !prog_uncertain[prog] && (entry_known[index] || prog_loaded[P_SET_BOTH])) begin
        request = make_intent(index, prog, random_operand(), random_operand(), CHECK_EXACT);
        made = 1'b1;
      end
    end
    traffic_count[pipe]++;
  endtask

  initial begin
    process generator;
    int seed;
    generator = process::self();
    if ($value$plusargs("seed=%d", seed)) begin
      generator.srandom(seed + 1);
    end
    forever begin
      @(core_tick);
      if (traffic_on && !core_in_reset) begin
        for (int p = 0; p < PIPES; p++) begin
          while (intents[p].size() < traffic_depth) begin
            intent_t request;
            bit made;
            make_traffic(p, request, made);
            if (made) begin
              intents[p].push_back(request);
            end else begin
              break;
            end
          end
        end
      end
    end
  end

  // APB master
  realtime apb_edge_time = -1.0;
  realtime apb_setup_time = 0.0;
  realtime presetn_rise_time = -1.0e9;
  int apb_reset_edges = 0;
  logic [31:0] reg_index = '0;
  logic [31:0] reg_lo = '0;
  logic [31:0] reg_hi = '0;
  int core_up = 0;
  int apb_core_waits_max = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (reset_done && apb_reset_edges > APB_RESET_GRACE && (pready !== 1'b0 || pslverr !== 1'b0)) begin
        fail($sformatf("pready %b pslverr %b while presetn is low", pready, pslverr));
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  // A process resumed at a rising edge may see the flops' new values, and its writes may reach flops
  // of that edge. The master therefore drives 1 ns after the rising edge and samples at the falling edge.
  localparam real APB_DRIVE_DELAY = 1.0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits,
                              output bit aborted);
    logic ready;
    if ($realtime != apb_edge_time) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    aborted = 1'b0;
    waits = 0;
    ready = 1'b0;
    apb_setup_time = $realtime - APB_DRIVE_DELAY;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        @(negedge pclk);
        ready = pready;
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        #(APB_DRIVE_DELAY);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (ready === 1'b1) begin
          break;
        end
        if (ready !== 1'b0) begin
          fail($sformatf("pready is %b", ready));
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %03h hangs", address));
          aborted = 1'b1;
          break;
        end
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = $urandom;
    apb_edge_time = $realtime;
  endtask

  // what a transfer should do: 0 local, 1 core operation, 2 error, 3 read of zero
  function automatic int access_kind(input logic write, input logic [11:0] address, input logic [31:0] data);

    if (address[1:0] != 2'b00) begin
      return 2;
    end
    if (address < 12'h040) begin
      return write ? 1 : 3;
    end
    case (address)
      ADDR_ENTRY_INDEX, ADDR_ENTRY_LO, ADDR_ENTRY_HI, ADDR_STATUS: return 0;
      ADDR_ENTRY_CMD: begin
        if (!write) begin
          return 3;
        end
        return (data == 1 || data == 2 || data == 3) ? 1 : 2;
      end
      default: return 2;
    endcase
  endfunction

  // transfer checked against the register map
  task automatic apb_perform(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    logic error;
    int waits;
    bit aborted;
    int kind;
    bit syncing;
    kind = access_kind(write, address, data);
    apb_transfer(write, address, data, read_data, error, waits, aborted);
    done = 1'b0;
    if (aborted) begin
      return;
    end

    // The slave takes no access until the release of presetn has passed its synchronizer.
    syncing = (apb_setup_time - presetn_rise_time) < 40.0;
    if (apb_setup_time - presetn_rise_time < 10.0 && waits == 0) begin
      fail($sformatf("APB access to %03h in the first cycle after presetn completed with no wait state", address));
    end

    case (kind)
      0: begin
        if (waits != 0 && !syncing) begin
          fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, waits));
        end
        if (error !== 1'b0) begin
          fail($sformatf("APB %s of %03h ended with pslverr", write ? "write" : "read", address));
        end
        done = 1'b1;
      end
      1: begin
        if (error === 1'b1) begin
          if (core_up == 1) begin
            fail($sformatf("core operation %03h <= %08h ended with pslverr while the core is up", address, data));
          end else if (waits != 0 && !syncing) begin
            fail($sformatf("core operation %03h refused with pslverr after %0d wait states", address, waits));
          end
        end else begin
          if (core_up == 0) begin
            fail($sformatf("core operation %03h <= %08h completed while the core is in reset", address, data));
          end
          if (waits == 0) begin
            fail($sformatf("core operation %03h <= %08h completed with no wait state", address, data));
          end else if (waits > APB_CORE_WAIT_LIMIT && core_up == 1 && !syncing) begin
            fail($sformatf("core operation %03h took %0d wait states", address, waits));
          end
          if (waits > apb_core_waits_max && core_up == 1) begin
            apb_core_waits_max = waits;
          end
          core_up = 1;
          done = 1'b1;
        end
      end
      2: begin
        if (error !== 1'b1) begin
          fail($sformatf("APB %s of %03h (data %08h) ended without pslverr", write ? "write" : "read", address, data));
        end
      end
      default: begin
        if (error !== 1'b0) begin
          fail($sformatf("APB read of %03h ended with pslverr", address));
        end
        if (read_data !== 32'h0) begin
          fail($sformatf("APB read of %03h returned %08h, not zero", address, read_data));
        end
        done = 1'b1;
      end
    endcase
  endtask

  // One process makes every checked transfer, which keeps the bench small and back-to-back calls back to back.
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_call_t;

  apb_call_t apb_calls [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data;
  bit apb_result_done;

  initial begin
    forever begin
      apb_call_t call;
      logic [31:0] read_data;
      bit done;
      wait (apb_calls.size() > 0);
      call = apb_calls.pop_front();
      apb_perform(call.write, call.address, call.data, read_data, done);
      apb_result_data = read_data;
      apb_result_done = done;
      apb_completed++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    apb_call_t call;
    int ticket;
    call.write = write;
    call.address = address;
    call.data = data;
    ticket = apb_issued;
    apb_issued++;
    apb_calls.push_back(call);
    wait (apb_completed > ticket);
    read_data = apb_result_data;
    done = apb_result_done;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    apb_access(1'b1, address, data, unused, done);
    if (done && address == ADDR_ENTRY_INDEX) begin
      reg_index = data;
    end else if (done && address == ADDR_ENTRY_LO) begin
      reg_lo = data;
    end else if (done && address == ADDR_ENTRY_HI) begin
      reg_hi = data;
    end
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit done;
    apb_access(1'b0, address, 32'h0, data, done);
    if (done && ((data ^ expected) & mask) != 0) begin
      fail($sformatf("APB read of %03h returned %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // core operations that retry while the core is still coming out of reset
  task automatic core_operation(input logic [11:0] address, input logic [31:0] data, output bit done);
    logic [31:0] unused;
    done = 1'b0;
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      apb_access(1'b1, address, data, unused, done);
      if (!done && core_up == 1) begin
        break;
      end
    end
    if (!done) begin
      fail($sformatf("core operation %03h <= %08h never completed", address, data));
    end
  endtask

  task automatic do_load_program(input int slot, input logic [31:0] word);
    bit done;
    prog_stable[slot] = 1'b0;
    if (traffic_on) begin
      tick(40);
    end
    prog_uncertain[slot] = 1'b1;
    core_operation(ADDR_PROG + 12'(4 * slot), word, done);
    if (done) begin
      prog_word[slot] = word;
      prog_loaded[slot] = 1'b1;
      prog_uncertain[slot] = 1'b0;
    end
    prog_stable[slot] = 1'b1;
  endtask

  task automatic load_standard_programs();
    for (int slot = 0; slot < P_UNLOADED; slot++) begin
      load_program(slot, standard_program(slot));
    end
  endtask

  task automatic do_entry_write(input logic [12:0] index, input logic [63:0] value);
    bit done_lo;
    bit done_hi;
    apb_write(ADDR_ENTRY_INDEX, {19'd0, index});
    apb_write(ADDR_ENTRY_LO, value[31:0]);
    apb_write(ADDR_ENTRY_HI, value[63:32]);
    entry_known[index] = 1'b0;
    core_operation(ADDR_ENTRY_CMD, 32'd2, done_lo);
    core_operation(ADDR_ENTRY_CMD, 32'd3, done_hi);
    if (done_lo && done_hi) begin
      entry_value[index] = value;
      entry_known[index] = 1'b1;
    end
  endtask

  task automatic entry_read(input logic [12:0] index, output logic [63:0] value, output bit done);
    logic [31:0] lo;
    logic [31:0] hi;
    bit done_lo;
    bit done_hi;
    apb_write(ADDR_ENTRY_INDEX, {19'd0, index});
    core_operation(ADDR_ENTRY_CMD, 32'd1, done);
    apb_access(1'b0, ADDR_ENTRY_LO, 32'h0, lo, done_lo);
    apb_access(1'b0, ADDR_ENTRY_HI, 32'h0, hi, done_hi);
    value = {hi, lo};
    done = done && done_lo && done_hi;
  endtask

  task automatic do_entry_check(input logic [12:0] index);
    logic [63:0] value;
    bit done;
    entry_read(index, value, done);
    if (done && entry_known[index] && value !== entry_value[index]) begin
      fail($sformatf("APB read of entry %04h gives %016h, expected %016h", index, value, entry_value[index]));
    end
  endtask

  // wait until STATUS shows the core up
  task automatic wait_core_up();
    logic [31:0] data;
    bit done;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, done);
      if (done && data[0] === 1'b1) begin
        core_up = 1;
        return;
      end
    end
    fail("STATUS bit 0 never rose after rst_n");
  endtask

  // resets

  task automatic core_reset(input int cycles, input bit first_requests);
    realtime start;
    start = $realtime;
    core_up = 2;
    rst_n = 1'b0;
    request_noise = 1'b1;
    @(core_tick);
    if (first_requests) begin
      queue_first_requests();
    end
    #(start + core_period * 5.0 + 35.0 - $realtime);
    core_up = 0;
    #(start + core_period * (cycles - 4) - $realtime);
    request_noise = 1'b0;
    #(start + core_period * cycles - $realtime);
    rst_n = 1'b1;
    core_up = 2;
  endtask

  task automatic apb_reset(input int cycles);
    presetn = 1'b0;
    #(10.0 * cycles);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    reg_index = '0;
    reg_lo = '0;
    reg_hi = '0;
  endtask

  // requests that go out in the cycle after the first credit pulse
  task automatic queue_first_requests();
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 3; k++) begin
        logic [12:0] index;
        index = make_index(2 + p, p, (k + p) % BANKS);
        push(p, make_intent(index, P_UNLOADED, $urandom, $urandom, entry_known[index] ? CHECK_EXACT : CHECK_ANY));
      end
    end
  endtask

  task automatic start_unit(input bit standard_programs);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_up = 0;
    tick(60);
    #(core_period * 0.37);
    presetn = 1'b1;
    reg_index = '0;
    reg_lo = '0;
    reg_hi = '0;
    #(core_period * 3.21);
    rst_n = 1'b1;
    core_up = 2;
    tick(40);
    wait_core_up();
    if (standard_programs) begin
      load_standard_programs();
    end
  endtask

  // shared entries: replay every serial order that the responses allow
  logic [31:0] phase_old_word [PROGRAMS];
  logic [31:0] phase_new_word [PROGRAMS];
  bit phase_rewritten [PROGRAMS];
  realtime phase_done_time [PROGRAMS];

  task automatic begin_phase();
    records.delete();
    for (int slot = 0; slot < PROGRAMS; slot++) begin
      phase_old_word[slot] = effective_program(slot);
      phase_new_word[slot] = phase_old_word[slot];
      phase_rewritten[slot] = 1'b0;
      phase_done_time[slot] = 1.0e12;
    end
  endtask

  // 1 when some order fits, 0 when none does, 2 when the search gives up
  function automatic int serialize(input logic [12:0] index, input logic [63:0] start, input logic [63:0] target);
    int list [PIPES][$];
    frame_t stack [$];
    bit visited [string];
    frame_t top;
    frame_t next;
    int visits;
    for (int r = 0; r < records.size(); r++) begin
      if (records[r].index == index) begin
        list[records[r].pipe].push_back(r);
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      top.position[p] = 0;
    end
    top.value = start;
    top.newer = '0;
    top.choice = 0;
    stack.push_back(top);
    visits = 0;
    while (stack.size() > 0 && visits < 400000) begin
      bit finished;
      bit found;
      top = stack[$];
      finished = 1'b1;
      for (int p = 0; p < PIPES; p++) begin
        if (top.position[p] < list[p].size()) begin
          finished = 1'b0;
        end
      end
      if (finished) begin
        if (top.value == target) begin
          return 1;
        end
        void'(stack.pop_back());
        continue;
      end
      found = 1'b0;
      while (top.choice < 2 * PIPES && !found) begin
        int p;
        int version;
        record_t record;
        logic [31:0] word;
        logic [95:0] outcome;
        string key;
        p = top.choice / 2;
        version = top.choice % 2;
        top.choice++;
        if (top.position[p] >= list[p].size()) begin
          continue;
        end
        record = records[list[p][top.position[p]]];
        if (phase_rewritten[record.prog]) begin
          if (version == 0) begin
            if (top.newer[record.prog] || record.presented >= phase_done_time[record.prog]) begin
              continue;
            end
            word = phase_old_word[record.prog];
          end else begin
            word = phase_new_word[record.prog];
          end
        end else begin
          if (version == 1) begin
            continue;
          end
          word = phase_old_word[record.prog];
        end
        outcome = apply_program(word, top.value, record.opa, record.opb);
        if (outcome[31:0] != record.data) begin
          continue;
        end
        next = top;
        next.position[p]++;
        next.value = outcome[95:32];
        if (version == 1) begin
          next.newer[record.prog] = 1'b1;
        end
        next.choice = 0;
        key = $sformatf("%0d.%0d.%0d.%0d.%h.%h", next.position[0], next.position[1], next.position[2],
                        next.position[3], next.value, next.newer);
        if (visited.exists(key)) begin
          continue;
        end
        visited[key] = 1'b1;
        visits++;
        found = 1'b1;
      end
      stack[$] = top;
      if (found) begin
        stack.push_back(next);
      end else begin
        void'(stack.pop_back());
      end
    end
    return (stack.size() > 0) ? 2 : 0;
  endfunction

  task automatic do_settle_shared(input int reader);
    logic [12:0] list [$];
    do_wait_idle();
    for (int r = 0; r < records.size(); r++) begin
      bit seen;
      seen = 1'b0;
      foreach (list[i]) begin
        if (list[i] == records[r].index) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        list.push_back(records[r].index);
      end
    end
    captured.delete();
    foreach (list[i]) begin
      intent_t request;
      request = make_intent(list[i], P_READ_LO, $urandom, $urandom, CHECK_CAPTURE);
      request.key = 2 * i;
      push(reader, request);
      request = make_intent(list[i], P_READ_HI, $urandom, $urandom, CHECK_CAPTURE);
      request.key = 2 * i + 1;
      push(reader, request);
    end
    do_wait_idle();
    foreach (list[i]) begin
      logic [63:0] target;
      int count;
      count = 0;
      foreach (records[r]) begin
        if (records[r].index == list[i]) begin
          count++;
        end
      end
      if (!captured.exists(2 * i) || !captured.exists(2 * i + 1)) begin
        fail($sformatf("no read-back of shared entry %04h", list[i]));
        entry_known[list[i]] = 1'b0;
      end else begin
        target = {captured[2 * i + 1], captured[2 * i]};
        case (serialize(list[i], entry_value[list[i]], target))
          0: fail($sformatf("no order of the %0d requests to entry %04h from %016h gives their responses and %016h",
                            count, list[i], entry_value[list[i]], target));
          2: fail($sformatf("search over the orders of the %0d requests to entry %04h gave up", count, list[i]));
          default: begin
          end
        endcase
        entry_value[list[i]] = target;
        entry_known[list[i]] = 1'b1;
      end
    end
    records.delete();
  endtask

  task automatic init_entry(input int pipe, input logic [12:0] index);
    push(pipe, make_intent(index, P_SET_BOTH, $urandom, $urandom, CHECK_EXACT));
  endtask

  // Every task call is inlined, so the longer operations run in one process and exist once.
  typedef enum int {
    SERVICE_WAIT_IDLE,
    SERVICE_LOAD_PROGRAM,
    SERVICE_ENTRY_WRITE,
    SERVICE_ENTRY_CHECK,
    SERVICE_SETTLE
  } service_t;

  typedef struct {
    service_t    kind;
    int          number;
    logic [12:0] index;
    logic [63:0] value;
  } service_call_t;

  service_call_t service_calls [$];
  int service_issued = 0;
  int service_completed = 0;

  initial begin
    forever begin
      service_call_t call;
      wait (service_calls.size() > 0);
      call = service_calls.pop_front();
      case (call.kind)
        SERVICE_WAIT_IDLE: do_wait_idle();
        SERVICE_LOAD_PROGRAM: do_load_program(call.number, call.value[31:0]);
        SERVICE_ENTRY_WRITE: do_entry_write(call.index, call.value);
        SERVICE_ENTRY_CHECK: do_entry_check(call.index);
        default: do_settle_shared(call.number);
      endcase
      service_completed++;
    end
  end

  task automatic service(input service_t kind, input int number, input logic [12:0] index, input logic [63:0] value);
    service_call_t call;
    int ticket;
    call.kind = kind;
    call.number = number;
    call.index = index;
    call.value = value;
    ticket = service_issued;
    service_issued++;
    service_calls.push_back(call);
    wait (service_completed > ticket);
  endtask

  task automatic wait_idle();
    service(SERVICE_WAIT_IDLE, 0, '0, '0);
  endtask

  task automatic load_program(input int slot, input logic [31:0] word);
    service(SERVICE_LOAD_PROGRAM, slot, '0, {32'd0, word});
  endtask

  task automatic entry_write(input logic [12:0] index, input logic [63:0] value);
    service(SERVICE_ENTRY_WRITE, 0, index, value);
  endtask

  task automatic entry_check(input logic [12:0] index);
    service(SERVICE_ENTRY_CHECK, 0, index, '0);
  endtask

  task automatic settle_shared(input int reader);
    service(SERVICE_SETTLE, reader, '0, '0);
  endtask

  // tests
  task automatic run_workload();
    real rate;
    traffic_programs = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    for (int slot = 8; slot < 12; slot++) begin
      load_program(slot, random_program());
    end
    traffic_style = STYLE_ROTATE;
    traffic_depth = 4;
    for (int p = 0; p < PIPES; p++) begin
      traffic_count[p] = 0;
    end
    traffic_on = 1'b1;
    tick(300);
    for (int p = 0; p < PIPES; p++) begin
      window_sent[p] = 0;
    end
    window_cycles = 0;
    measuring = 1'b1;
    tick(2500);
    measuring = 1'b0;
    traffic_on = 1'b0;
    wait_idle();
    rate = 0.0;
    for (int p = 0; p < PIPES; p++) begin
      rate += real'(window_sent[p]) / real'(window_cycles);
    end
    $display("FIGURE spread_req_per_cycle %0.3f", rate);
    if (rate < 3.99) begin
      fail($sformatf("workload accepted %0.3f requests a cycle", rate));
    end
  endtask

  task automatic run_fixedmap();
    real rate;
    real lowest;
    traffic_programs = '{0, 1, 3, 5, 6, 7, 8, 9, 10, 12, 13, 14};
    lowest = 4.0;
    for (int round = 0; round < 2; round++) begin
      traffic_style = STYLE_FIXED;
      traffic_bank = round;
      traffic_depth = 4;
      traffic_on = 1'b1;
      tick(200);
      for (int p = 0; p < PIPES; p++) begin
        window_sent[p] = 0;
      end
      window_cycles = 0;
      measuring = 1'b1;
      tick(1200);
      measuring = 1'b0;
      traffic_on = 1'b0;
      wait_idle();
      rate = 0.0;
      for (int p = 0; p < PIPES; p++) begin
        rate += real'(window_sent[p]) / real'(window_cycles);
      end
      if (rate < 4.0) begin
        fail($sformatf("pipe p to bank 2p+%0d accepted %0.3f requests a cycle, below 4", round, rate));
      end
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE fixedmap_req_per_cycle %0.3f", lowest);
  endtask

  task automatic run_latency();
    int prog_list [$];
    prog_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15};

    // first touch of every entry used
    for (int p = 0; p < PIPES; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        init_entry(p, make_index(2 + bank, p, bank));
      end
    end
    wait_idle();

    latency_mode = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        intent_t request;
        request = make_intent(make_index(2 + bank, p, bank), prog_list[$urandom_range(prog_list.size() - 1)],
                              random_operand(), random_operand(), CHECK_EXACT);
        request.at_cycle = cycle + 2;
        push(p, request);
        wait_idle();
      end
    end

    // four pipelines at once, each to its own bank
    for (int round = 0; round < 8; round++) begin
      int start;
      start = cycle + 2;
      for (int p = 0; p < PIPES; p++) begin
        intent_t request;
        int bank;
        bank = (round + 2 * p) % BANKS;
        request = make_intent(make_index(2 + bank, p, bank), prog_list[$urandom_range(prog_list.size() - 1)],
                              random_operand(), random_operand(), CHECK_EXACT);
        request.at_cycle = start;
        push(p, request);
      end
      wait_idle();
    end
    latency_mode = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_count != 4 * BANKS + 8 * PIPES) begin
      fail($sformatf("%0d latency samples", latency_count));
    end
  endtask

  task automatic init_shared(input logic [12:0] index);
    init_entry(0, index);
    wait_idle();
  endtask

  task automatic hot_phase(input logic [12:0] targets [$], input int programs [$], input int count, input int gap);
    begin_phase();
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < PIPES; p++) begin
        intent_t request;
        request = make_intent(targets[$urandom_range(targets.size() - 1)], programs[$urandom_range(programs.size() - 1)],
                              $urandom_range(1000, 1), random_operand(), CHECK_SHARED);
        push(p, request);
      end
      if (gap > 0) begin
        tick(gap);
      end
    end
    settle_shared(0);
  endtask

  task automatic run_hot();
    logic [12:0] one [$];
    logic [12:0] two [$];
    int merge_add [$];
    int mergeable [$];
    int mixed [$];
    one = '{make_index(GROUP_SHARED, 1, 3)};
    two = '{make_index(GROUP_SHARED, 0, 5), make_index(GROUP_SHARED, 2, 5), make_index(GROUP_SHARED, 3, 6)};
    foreach (one[i]) init_shared(one[i]);
    foreach (two[i]) init_shared(two[i]);
    merge_add = '{P_ADD_LO_OLD};
    mergeable = '{P_ADD_LO_NEW, P_ADD_LO_OLD, P_MAX_HI_OLD, P_OR_LO_NEW, P_MIN_LO_OLD, P_ADD_HI_NEW};
    mixed = '{P_ADD_LO_NEW, P_ADD_LO_OLD, P_OR_LO_NEW, P_ADD_HI_NEW, P_TEST_SET, P_XOR_SUB, 8, 9, 10, 11, P_SET_BOTH,
              P_READ_LO, P_UNLOADED};
    for (int round = 0; round < 3; round++) begin
      hot_phase(one, merge_add, 24, 0);
      hot_phase(one, mergeable, 16, 0);
      hot_phase(one, mixed, 16, 0);
      hot_phase(one, mixed, 12, 2);
      hot_phase(two, mergeable, 16, 0);
      hot_phase(two, mixed, 16, 0);
    end
  endtask

  // Pipe 0 spreads over every bank so that its collector is busy, and the others hit one entry.
  task automatic run_order();
    logic [12:0] hot;
    int mixed [$];
    hot = make_index(GROUP_SHARED, 0, 4);
    init_shared(hot);
    for (int p = 0; p < PIPES; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        init_entry(p, make_index(2 + bank, p, bank));
      end
    end
    wait_idle();
    mixed = '{P_ADD_LO_NEW, P_ADD_LO_OLD, P_MAX_HI_OLD, P_XOR_SUB, P_TEST_SET, 8, 9, 10, P_SET_BOTH};
    for (int round = 0; round < 6; round++) begin
      begin_phase();
      for (int n = 0; n < 24; n++) begin
        for (int p = 1; p < PIPES; p++) begin
          push(p, make_intent(hot, mixed[$urandom_range(mixed.size() - 1)], $urandom_range(1000, 1), random_operand(),
                              CHECK_SHARED));
        end
        for (int burst = 0; burst < 3; burst++) begin
          int bank;
          bank = $urandom_range(BANKS - 1);
          if (bank == 4 || $urandom_range(3) == 0) begin
            push(0, make_intent(hot, mixed[$urandom_range(mixed.size() - 1)], $urandom_range(1000, 1),
                                random_operand(), CHECK_SHARED));
          end else begin
            push(0, make_intent(make_index(2 + bank, 0, bank), mixed[$urandom_range(mixed.size() - 1)],
                                random_operand(), random_operand(), CHECK_EXACT));
          end
        end
        if (round >= 3) begin
          tick($urandom_range(3));
        end
      end
      settle_shared(1);
    end
  endtask

  task automatic run_forward();
    int prog_list [$];
    prog_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    for (int p = 0; p < PIPES; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        init_entry(p, make_index(2, p, bank));
        init_entry(p, make_index(3, p, bank));
      end
    end
    wait_idle();

    // one pipeline, two and three updates at set distances
    for (int p = 0; p < PIPES; p++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          int start;
          int bank;
          logic [12:0] index;
          bank = $urandom_range(BANKS - 1);
          index = make_index(2, p, bank);
          start = cycle + 2;
          for (int k = 0; k < 3; k++) begin
            intent_t request;
            request = make_intent(index, prog_list[$urandom_range(prog_list.size() - 1)], random_operand(),
                                  random_operand(), CHECK_EXACT);
            request.at_cycle = start + k * distance;
            push(p, request);
          end
          wait_idle();
        end
      end
    end

    // all pipelines at once on their own entries of one bank
    for (int round = 0; round < 24; round++) begin
      int start;
      int bank;
      bank = $urandom_range(BANKS - 1);
      start = cycle + 2;
      for (int p = 0; p < PIPES; p++) begin
        int distance;
        distance = 1 + (round + p) % 4;
        for (int k = 0; k < 4; k++) begin
          intent_t request;
          request = make_intent(make_index(2 + (k % 2), p, bank), prog_list[$urandom_range(prog_list.size() - 1)],
                                random_operand(), random_operand(), CHECK_EXACT);
          request.at_cycle = start + k * distance;
          push(p, request);
        end
      end
      wait_idle();
    end

    // overwrite of a set entry
    for (int p = 0; p < PIPES; p++) begin
      logic [12:0] index;
      index = make_index(4, p, p);
      entry_write(index, 64'h0000_000A_0000_000A);
      entry_check(index);
      push(p, make_intent(index, P_SET_BOTH, 32'h5, 32'h5, CHECK_EXACT));
      push(p, make_intent(index, P_READ_LO, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(index, P_READ_HI, $urandom, $urandom, CHECK_EXACT));
      wait_idle();
      entry_check(index);
      entry_write(index, 64'hFFFF_0000_1234_5678);
      entry_write(index, 64'h0000_FFFF_0000_0001);
      entry_check(index);
    end
  endtask

  task automatic rewrite_program(input int slot, input logic [31:0] word);
    bit done;
    phase_rewritten[slot] = 1'b1;
    phase_new_word[slot] = word;
    core_operation(ADDR_PROG + 12'(4 * slot), word, done);
    phase_done_time[slot] = $realtime;
    prog_word[slot] = word;
    prog_loaded[slot] = 1'b1;
  endtask

  task automatic run_progwrite();
    intent_t planned [100][PIPES];
    int slot;
    logic [31:0] words [4];
    logic [12:0] targets [$];
    words[0] = standard_program(P_ADD_LO_OLD);
    words[1] = program_word(0, 0, 0, 8, 0, 0, 0, 0, 0, 2);
    words[2] = program_word(0, 0, 0, 5, 0, 0, 0, 1, 0, 0);
    words[3] = program_word(3, 0, 0, 3, 1, 2, 0, 0, 1, 2);
    slot = 9;
    for (int p = 0; p < PIPES; p++) begin
      targets.push_back(make_index(2, p, p));
      targets.push_back(make_index(3, p, p + 4));
    end
    targets.push_back(make_index(GROUP_SHARED, 0, 2));
    foreach (targets[i]) begin
      init_entry(0, targets[i]);
    end
    wait_idle();
    load_program(slot, words[0]);

    for (int round = 0; round < 8; round++) begin
      logic [31:0] word;
      word = words[(round + 1) % 4];
      if (round % 2 == 1) begin
        word = random_program();
        word[25:23] = 3'($urandom_range(3));
      end
      begin_phase();

      // Stimulus is drawn before the fork, because forked processes do not follow the seed.
      for (int n = 0; n < 100; n++) begin
        for (int p = 0; p < PIPES; p++) begin
          logic [12:0] index;
          index = targets[2 * p + $urandom_range(1)];
          if ($urandom_range(9) == 0) begin
            index = targets[8];
          end
          planned[n][p] = make_intent(index, slot, $urandom_range(200, 1), random_operand(), CHECK_SHARED);
        end
      end
      fork
        begin
          for (int n = 0; n < 100; n++) begin
            for (int p = 0; p < PIPES; p++) begin
              if (intents[p].size() < 3) begin
                push(p, planned[n][p]);
              end
            end
            tick(1);
          end
        end
        begin
          tick(20 + 7 * round);
          rewrite_program(slot, word);
        end
      join
      settle_shared(0);
    end

    // a program that was never loaded reads lo and changes nothing
    for (int p = 0; p < PIPES; p++) begin
      push(p, make_intent(targets[2 * p], P_UNLOADED, random_operand(), random_operand(), CHECK_EXACT));
      push(p, make_intent(targets[2 * p], P_READ_HI, random_operand(), random_operand(), CHECK_EXACT));
    end
    wait_idle();
    entry_check(targets[0]);
  endtask

  task automatic run_register_map();
    logic [31:0] data;
    logic [31:0] index_value;
    bit done;
    index_value = 32'($urandom_range(8191));
    apb_write(ADDR_ENTRY_INDEX, index_value);
    apb_read_check(ADDR_ENTRY_INDEX, index_value, 32'h0000_1FFF);
    data = $urandom;
    apb_write(ADDR_ENTRY_LO, data);
    apb_read_check(ADDR_ENTRY_LO, data, 32'hFFFF_FFFF);
    data = $urandom;
    apb_write(ADDR_ENTRY_HI, data);
    apb_read_check(ADDR_ENTRY_HI, data, 32'hFFFF_FFFF);
    apb_read_check(ADDR_STATUS, 32'h1, 32'h1);
    apb_write(ADDR_STATUS, 32'h0);
    apb_read_check(ADDR_STATUS, 32'h1, 32'h1);
    for (int slot = 0; slot < PROGRAMS; slot += 5) begin
      apb_read_check(ADDR_PROG + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF);
    end
    apb_read_check(ADDR_ENTRY_CMD, 32'h0, 32'hFFFF_FFFF);

    // refused accesses change nothing
    begin
      logic [11:0] bad [$];
      bad = '{12'h054, 12'h058, 12'h0FC, 12'h400, 12'hFFC, 12'h041, 12'h046, 12'h04B, 12'h051, 12'h002, 12'h03D};
      foreach (bad[i]) begin
        apb_access(1'b1, bad[i], $urandom, data, done);
        apb_access(1'b0, bad[i], 32'h0, data, done);
      end
    end
    apb_read_check(ADDR_ENTRY_INDEX, reg_index, 32'h0000_1FFF);
    apb_read_check(ADDR_ENTRY_LO, reg_lo, 32'hFFFF_FFFF);
    apb_read_check(ADDR_ENTRY_HI, reg_hi, 32'hFFFF_FFFF);
    begin
      logic [31:0] codes [$];
      codes = '{32'h0, 32'h4, 32'h7, 32'hFF, 32'h102, 32'h8000_0001};
      foreach (codes[i]) begin
        apb_access(1'b1, ADDR_ENTRY_CMD, codes[i], data, done);
      end
    end
    apb_read_check(ADDR_ENTRY_LO, reg_lo, 32'hFFFF_FFFF);
    apb_read_check(ADDR_ENTRY_HI, reg_hi, 32'hFFFF_FFFF);
  endtask

  task automatic run_apb();
    logic [12:0] index;
    logic [31:0] data;
    bit done;
    run_register_map();

    // entry accesses and program loads during traffic
    traffic_programs = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 13, 14, 15};
    traffic_style = STYLE_RANDOM;
    traffic_depth = 3;
    traffic_on = 1'b1;
    for (int round = 0; round < 12; round++) begin
      index = make_index(GROUP_APB, $urandom_range(3), $urandom_range(7));
      entry_write(index, {$urandom, $urandom});
      entry_check(index);
      apb_write(ADDR_ENTRY_LO, $urandom);
      core_operation(ADDR_ENTRY_CMD, 32'd2, done);
      if (done) begin
        entry_value[index][31:0] = reg_lo;
      end
      apb_write(ADDR_ENTRY_HI, $urandom);
      core_operation(ADDR_ENTRY_CMD, 32'd3, done);
      if (done) begin
        entry_value[index][63:32] = reg_hi;
      end
      entry_check(index);
      apb_access(1'b1, ADDR_ENTRY_CMD, 32'd0, data, done);
      entry_check(index);
      if (round % 3 == 0) begin
        load_program(10 + round % 2, random_program());
      end
      run_register_map();
    end
    traffic_on = 1'b0;
    wait_idle();

    // pipelines read what APB wrote
    for (int p = 0; p < PIPES; p++) begin
      index = make_index(GROUP_APB, p, 7 - p);
      entry_write(index, {$urandom, $urandom});
      push(p, make_intent(index, P_READ_LO, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(index, P_READ_HI, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(index, P_XOR_SUB, $urandom, $urandom, CHECK_EXACT));
      wait_idle();
      entry_check(index);
    end
    $display("FIGURE apb_core_wait_states %0d", apb_core_waits_max);
  endtask

  // directed cases from the reference model
  task automatic run_cases(input string path);
    logic [31:0] words [65536];
    bit named [PROGRAMS];
    int helpers [$];
    int position;
    int cases;
    int kind;
    for (int i = 0; i < 65536; i++) begin
      words[i] = 32'hDEAD_BEEF;
    end
    $readmemh(path, words);
    if (words[0] === 32'hDEAD_BEEF) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end

    // Entries are set and read back through three programs that no case names, which is much
    // faster than APB. Every 32nd case still uses APB.
    position = 0;
    while (position < 65536 && words[position] != 0) begin
      case (words[position])
        1: begin
          named[words[position + 1] & 15] = 1'b1;
          position += 3;
        end
        2, 4, 5: position += 4;
        3: begin
          named[words[position + 4] & 15] = 1'b1;
          position += 8;
        end
        8: position += 2;
        default: position = 65536;
      endcase
    end
    for (int slot = 0; slot < PROGRAMS; slot++) begin
      if (!named[slot] && helpers.size() < 3) begin
        helpers.push_back(slot);
      end
    end
    if (helpers.size() == 3) begin
      load_program(helpers[0], standard_program(P_SET_BOTH));
      load_program(helpers[1], standard_program(P_READ_LO));
      load_program(helpers[2], standard_program(P_READ_HI));
    end

    position = 0;
    cases = 0;
    kind = words[0];
    while (kind != 0) begin
      int base;
      bit use_apb;
      int request_list [$];
      int expect_list [$];
      int entry_list [$];
      int touched [$];
      if (kind != 8) begin
        fail($sformatf("case file word %0d is %08h, not a CASE record", position, words[position]));
        return;
      end
      case_id = words[position + 1];
      use_apb = helpers.size() < 3 || case_id % 32 == 0;
      position += 2;
      wait_idle();

      // setup records, then the traffic records
      kind = words[position];
      while (kind != 8 && kind != 0) begin
        case (kind)
          1: begin
            int slot;
            slot = words[position + 1];
            if (!prog_loaded[slot] || prog_word[slot] != words[position + 2]) begin
              load_program(slot, words[position + 2]);
            end
            position += 3;
          end
          2: begin
            logic [12:0] index;
            index = 13'(words[position + 1]);
            if (use_apb) begin
              entry_write(index, {words[position + 3], words[position + 2]});
            end else begin
              push(0, make_intent(index, helpers[0], words[position + 2], words[position + 3], CHECK_EXACT));
            end
            position += 4;
          end
          3: begin
            request_list.push_back(position);
            position += 8;
          end
          4: begin
            expect_list.push_back(position);
            position += 4;
          end
          5: begin
            entry_list.push_back(position);
            position += 4;
          end
          default: begin
            fail($sformatf("case %0d has record type %0d, which the top level does not use", case_id, kind));
            return;
          end
        endcase
        if (position >= 65536) begin
          fail("case file ends without an END record");
          return;
        end
        kind = words[position];
      end
      wait_idle();

      base = cycle + 4;
      for (int p = 0; p < PIPES; p++) begin
        int order [$];
        foreach (request_list[i]) begin
          if (words[request_list[i] + 2] == p) begin
            order.push_back(request_list[i]);
          end
        end
        order.sort() with (words[item + 1]);
        foreach (order[i]) begin
          intent_t request;
          int at;
          at = order[i];
          request = make_intent(13'(words[at + 3]), words[at + 4], words[at + 5], words[at + 6], CHECK_ANY);
          request.at_cycle = base + words[at + 1];
          request.tag = words[at + 7] & 32'hFF;
          foreach (expect_list[k]) begin
            if (words[expect_list[k] + 1] == p && words[expect_list[k] + 2] == words[at + 7]) begin
              request.check = CHECK_EXPECT;
              request.expected = words[expect_list[k] + 3];
            end
          end
          touched.push_back(words[at + 3]);
          push(p, request);
        end
      end
      foreach (touched[i]) begin
        entry_known[touched[i]] = 1'b0;
      end
      wait_idle();

      // final entries
      foreach (entry_list[i]) begin
        logic [12:0] index;
        intent_t request;
        index = 13'(words[entry_list[i] + 1]);
        entry_value[index] = {words[entry_list[i] + 3], words[entry_list[i] + 2]};
        entry_known[index] = 1'b1;
        if (use_apb) begin
          entry_check(index);
        end else begin
          request = make_intent(index, helpers[1], $urandom, $urandom, CHECK_EXPECT);
          request.expected = words[entry_list[i] + 2];
          push(0, request);
          request = make_intent(index, helpers[2], $urandom, $urandom, CHECK_EXPECT);
          request.expected = words[entry_list[i] + 3];
          push(0, request);
        end
      end
      wait_idle();
      cases++;
    end
    case_id = -1;
    $display("%0d directed cases from %s", cases, path);
  endtask

  // per-bank merge and update sweep
  localparam int SWEEP_ROLES = 16;
  localparam int SWEEP_SET_ROLE = 8;
  localparam int SWEEP_GROUP = 200;

  int sweep_shift = 0;
  int sweep_variant = 0;
  logic [63:0] sweep_shadow [BANKS];

  function automatic int sweep_slot(input int role);
    return (role + sweep_shift) % PROGRAMS;
  endfunction

  // Roles 0 to 7 merge add, minimum, maximum and OR on lo and then hi, role 8 sets both halves, and
  // roles 9 to 15 are conditional with every update code from 0 to 9 in both branches over the variants.
  function automatic logic [31:0] sweep_program(input int role);
    int merge_codes [4];
    int code;
    int ret;
    int step;
    merge_codes = '{UPD_ADD, UPD_UMIN, UPD_UMAX, UPD_OR};
    if (role < SWEEP_SET_ROLE) begin
      code = merge_codes[role % 4];
      case ((role + 3 * sweep_variant) % 5)
        0, 1: ret = (role < 4) ? RET_OLD_LO : RET_OLD_HI;
        2, 3: ret = (role < 4) ? RET_NEW_LO : RET_NEW_HI;
        default: ret = sweep_variant % 2 == 0 ? RET_COND : ((role < 4) ? RET_NEW_HI : RET_NEW_LO);
      endcase
      if (role < 4) begin
        return program_word(0, $urandom_range(1), $urandom_range(1), code, $urandom_range(15), 0, $urandom_range(15),
                            (role + sweep_variant) % 2, $urandom_range(1), ret);
      end
      return program_word(0, $urandom_range(1), $urandom_range(1), 0, $urandom_range(15), code, $urandom_range(15),
                          $urandom_range(1), (role + sweep_variant) % 2, ret);
    end
    if (role == SWEEP_SET_ROLE) begin
      return program_word(0, 0, 0, UPD_SET, $urandom_range(15), UPD_SET, $urandom_range(15), 0, 1, RET_NEW_LO);
    end
    step = 3 * (role - SWEEP_SET_ROLE - 1) + sweep_variant;
    return program_word(2 + (role + sweep_variant) % 6, role % 2, (role / 2 + sweep_variant) % 2, step % 10,
                        (step + 4) % 10, (step + 7) % 10, (step + 2) % 10, $urandom_range(1), $urandom_range(1),
                        (role + sweep_variant) % 5);
  endfunction

  // An operand that shares the bits above bit `span` with the half that it meets
  function automatic logic [31:0] near_value(input logic [31:0] anchor, input int span);
    logic [31:0] mask;
    mask = (span >= 31) ? '1 : ((32'd1 << (span + 1)) - 1);
    return (anchor & ~mask) | ($urandom & mask);
  endfunction

  // Half the spans end at a set bit of the half, so that operands fall below it there as often as above.
  function automatic int pick_span(input logic [31:0] anchor);
    int ones [$];
    if ($urandom_range(1) == 0) begin
      return $urandom_range(31);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (anchor[bit_index]) begin
        ones.push_back(bit_index);
      end
    end
    if (ones.size() == 0) begin
      return $urandom_range(31);
    end
    return ones[$urandom_range(ones.size() - 1)];
  endfunction

  function automatic logic [31:0] sweep_operand(input logic [31:0] half, input int span, input int style);
    case (style)
      0: return half;
      1: return 32'd0 - half + $urandom_range(3);
      2: return (span >= 31) ? '1 : ((32'd1 << (span + 1)) - 1);
      default: return near_value(half, span);
    endcase
  endfunction

  // Merge roles take every operand near their own half, the others near either half.
  function automatic logic [31:0] sweep_anchor(input int role, input logic [63:0] shadow);
    if (role < 4) begin
      return shadow[31:0];
    end
    if (role < SWEEP_SET_ROLE || $urandom_range(1) == 1) begin
      return shadow[63:32];
    end
    return shadow[31:0];
  endfunction

  task automatic sweep_group(input int role, input int bank, input int members, input int at, input bit timed);
    logic [12:0] index;
    logic [31:0] word;
    int pipes [$];
    int span;
    int style;
    int key;
    index = make_index(SWEEP_GROUP, 0, bank);
    word = effective_program(sweep_slot(role));
    for (int p = 0; p < PIPES; p++) begin
      pipes.push_back(p);
    end
    pipes.shuffle();
    pipes = pipes[0:members - 1];
    pipes.sort();
    span = pick_span(sweep_anchor(role, sweep_shadow[bank]));
    style = 3;
    if ($urandom_range(7) == 0) begin
      style = $urandom_range(2);
    end

    // In a round of merge roles alone every group answers in one cycle, so no two groups meet in a
    // collector and each group's members answer together.
    key = -1;
    if (timed) begin
      key = group_serial;
      group_serial++;
    end
    foreach (pipes[i]) begin
      intent_t request;
      logic [95:0] outcome;
      request = make_intent(index, sweep_slot(role), sweep_operand(sweep_anchor(role, sweep_shadow[bank]), span, style),
                            sweep_operand(sweep_anchor(role, sweep_shadow[bank]), span, style), CHECK_EXACT);
      request.at_cycle = at;
      request.group = key;
      push(pipes[i], request);
      outcome = apply_program(word, sweep_shadow[bank], request.opa, request.opb);
      sweep_shadow[bank] = outcome[95:32];
    end
  endtask

  // Every listed role in every bank, one bank a cycle, from 2 to 4 pipelines at once on one entry
  task automatic sweep_round(input int roles [$], input int members, input int repeats);
    int order [$];
    int start;
    bit timed;
    timed = 1'b1;
    foreach (roles[i]) begin
      for (int count = 0; count < repeats; count++) begin
        order.push_back(roles[i]);
      end
      if (roles[i] >= SWEEP_SET_ROLE) begin
        timed = 1'b0;
      end
    end
    order.shuffle();
    start = cycle + 6;
    foreach (order[i]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        sweep_group(order[i], bank, members > 0 ? members : $urandom_range(2, PIPES), start + BANKS * i + bank,
                    timed);
      end
    end
    wait_idle();
  endtask

  // Each round follows a program write of another merge class than most slots hold (the last merge
  // role, the set role, then a merge role with the other operand), so that a class written into the
  // wrong slot shows up as a wrong merge.
  task automatic run_sweep(input int variant);
    int every_role [$];
    int merge_roles [$];
    int compare_roles [$];
    sweep_variant = variant;
    sweep_shift = (8 * variant + 3 * (variant / 2)) % PROGRAMS;
    for (int role = SWEEP_ROLES - 1; role >= 0; role--) begin
      load_program(sweep_slot(role), sweep_program(role));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [12:0] index;
      index = make_index(SWEEP_GROUP, 0, bank);
      sweep_shadow[bank] = {$urandom, $urandom};
      push(0, make_intent(index, sweep_slot(SWEEP_SET_ROLE), sweep_shadow[bank][31:0], sweep_shadow[bank][63:32],
                          CHECK_EXACT));
    end
    wait_idle();

    for (int role = 0; role < SWEEP_ROLES; role++) begin
      every_role.push_back(role);
    end
    merge_roles = every_role[0:SWEEP_SET_ROLE - 1];
    compare_roles = '{1, 2, 5, 6};
    sweep_round(every_role, 0, 1);
    load_program(sweep_slot(SWEEP_SET_ROLE), effective_program(sweep_slot(SWEEP_SET_ROLE)));
    sweep_round(every_role, 0, 1);
    load_program(sweep_slot(1), effective_program(sweep_slot(1)));
    sweep_round(every_role, 0, 1);

    // merges of four, minimum and maximum twice as often
    sweep_round(merge_roles, PIPES, 5);
    sweep_round(compare_roles, PIPES, 5);
  endtask

  // collector fairness
  localparam int STARVE_STREAM = 120;

  // One response from bank 7 meets one from a lower bank held back a cycle by a same-entry order, and
  // then the pipeline streams to banks 0 to 6. A collector that stopped rotating would hold the bank 7
  // response until the stream ends.
  task automatic collector_trial(input int pipe, input int offset);
    logic [12:0] shared;
    int others [$];
    int start;
    shared = make_index(SWEEP_GROUP + 1, 0, 3);
    for (int p = 0; p < PIPES; p++) begin
      if (p != pipe && others.size() < 2) begin
        others.push_back(p);
      end
    end
    start = cycle + 6;
    foreach (others[i]) begin
      intent_t request;
      request = make_intent(shared, P_SET_BOTH, $urandom, $urandom, CHECK_EXACT);
      request.at_cycle = start;
      push(others[i], request);
    end
    begin
      intent_t request;
      request = make_intent(shared, P_XOR_SUB, $urandom, $urandom, CHECK_EXACT);
      request.at_cycle = start + 1;
      push(pipe, request);
    end
    for (int n = 0; n < STARVE_STREAM; n++) begin
      intent_t request;
      int bank;
      bank = n % 7;
      if (n == offset) begin
        bank = 7;
      end
      request = make_intent(make_index(SWEEP_GROUP + 2, pipe, bank), P_XOR_SUB, $urandom, $urandom, CHECK_EXACT);
      request.at_cycle = start + 2 + n;
      if (n == offset) begin
        request.key = STARVE_KEY;
      end
      push(pipe, request);
    end
    wait_idle();
    if (starve_serial[pipe] >= 0) begin
      fail($sformatf("pipe%0d response from bank 7 missing after the stream", pipe));
      starve_serial[pipe] = -1;
    end
  endtask

  task automatic run_collector_fairness();
    for (int p = 0; p < PIPES; p++) begin
      init_entry(p, make_index(SWEEP_GROUP + 1, 0, 3));
      for (int bank = 0; bank < BANKS; bank++) begin
        init_entry(p, make_index(SWEEP_GROUP + 2, p, bank));
      end
      wait_idle();
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int offset = 0; offset < 3; offset++) begin
        collector_trial(p, offset);
      end
    end
  endtask

  // A gapless stream from one bank against one response held back two cycles by a same-entry order.
  // The collector must still take the held response while the stream bank offers in every cycle.
  localparam int HELD_GROUP = SWEEP_GROUP + 3;
  localparam int COLLECTOR_STREAM = 48;

  task automatic collector_stream(input int pipe, input int stream_bank, input int held_bank);
    logic [12:0] held;
    int start;
    held = make_index(HELD_GROUP, 0, held_bank);
    start = cycle + 6;
    for (int step = 1; step <= 2; step++) begin
      intent_t request;
      request = make_intent(held, P_SET_BOTH, $urandom, $urandom, CHECK_EXACT);
      request.at_cycle = start;
      push((pipe + step) % PIPES, request);
    end
    begin
      intent_t request;
      request = make_intent(held, P_XOR_SUB, $urandom, $urandom, CHECK_EXACT);
      request.at_cycle = start + 1;
      request.key = STARVE_KEY;
      push(pipe, request);
    end
    for (int n = 0; n < COLLECTOR_STREAM; n++) begin
      intent_t request;
      request = make_intent(make_index(SWEEP_GROUP + 2, pipe, stream_bank), P_XOR_SUB, $urandom, $urandom,
                            CHECK_EXACT);
      request.at_cycle = start + 2 + n;
      push(pipe, request);
    end
    wait_idle();
    if (starve_serial[pipe] >= 0) begin
      fail($sformatf("pipe%0d response from bank %0d missing after a stream from bank %0d", pipe, held_bank,
                     stream_bank));
      starve_serial[pipe] = -1;
    end
  endtask

  task automatic run_collector_streams();
    for (int bank = 0; bank < BANKS; bank++) begin
      init_entry(bank % PIPES, make_index(HELD_GROUP, 0, bank));
    end
    wait_idle();
    for (int p = 0; p < PIPES; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        collector_stream(p, bank, (bank + 3 + 2 * p) % BANKS);
      end
    end
  endtask

  // merge streams
  // All four pipelines send the same sequence of groups to one bank: a merge group on a shared entry,
  // or single updates on each pipeline's own entry. Single groups keep the port queues full, and
  // program writes land while requests are captured, held in full port registers and queued. The mixed
  // patterns never send three merge groups in a row, so every port still holds its next request when
  // its head leaves, and the members of a merge group become heads together.
  localparam int STREAM_GROUP = SWEEP_GROUP + 4;
  localparam int STREAM_MERGE = 11;
  localparam int STREAM_SINGLE = P_XOR_SUB;

  bit stream_on = 1'b0;
  int stream_pattern = 0;
  int stream_bank = 0;
  int stream_count = 0;

  task automatic push_stream_group();
    bit single;
    int key;
    case (stream_pattern)
      1: single = stream_count % 3 == 0;
      2: single = stream_count % 2 == 0;
      3: single = stream_count % 3 != 2;
      default: single = 1'b0;
    endcase
    key = -1;
    if (!single) begin
      key = group_serial;
      group_serial++;
    end
    for (int p = 0; p < PIPES; p++) begin
      intent_t request;
      logic [12:0] index;
      logic [31:0] opa;
      logic [31:0] opb;
      index = single ? make_index(STREAM_GROUP, p, stream_bank) : make_index(STREAM_GROUP + 1, stream_count % 4, stream_bank);
      opa = 32'(stream_count) * 32'h9E37_79B1 ^ 32'(p + 1) * 32'h85EB_CA6B;
      opb = ~opa;
      request = make_intent(index, single ? STREAM_SINGLE : STREAM_MERGE, opa, opb, CHECK_EXACT);
      request.group = key;
      push(p, request);
    end
    stream_count++;
  endtask

  initial begin
    forever begin
      @(core_tick);
      while (stream_on && intents[0].size() < 6 && intents[PIPES - 1].size() < 6) begin
        push_stream_group();
      end
    end
  end

  task automatic run_merge_streams();
    int written [4];
    written = '{STREAM_MERGE ^ 1, STREAM_MERGE ^ 2, STREAM_MERGE ^ 4, STREAM_MERGE ^ 8};
    load_program(P_SET_BOTH, standard_program(P_SET_BOTH));
    load_program(STREAM_SINGLE, standard_program(P_XOR_SUB));
    load_program(STREAM_MERGE, program_word(0, 0, 0, UPD_ADD, 0, UPD_KEEP, 0, 0, 0, RET_OLD_HI));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int p = 0; p < PIPES; p++) begin
        init_entry(p, make_index(STREAM_GROUP, p, bank));
        init_entry(p, make_index(STREAM_GROUP + 1, p, bank));
      end
    end
    wait_idle();

    // Each write differs from the merge slot in one bit of the program number.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        stream_bank = bank;
        stream_pattern = pattern;
        stream_count = 0;
        stream_on = 1'b1;
        tick(24);
        foreach (written[i]) begin
          load_program(written[i], effective_program(written[i]));
        end
        stream_on = 1'b0;
        wait_idle();
      end
    end
  endtask

  // reset tests
  task automatic random_start();
    rst_n = 1'b1;
    presetn = 1'b1;
    request_noise = 1'b1;
    for (int n = 0; n < 60; n++) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      psel = 1'($urandom);
      penable = 1'($urandom);
      pwrite = 1'($urandom);
      paddr = 12'($urandom_range(12'h054));
      pwdata = $urandom;
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // after each reset: a known state, then back-to-back checked accesses
  task automatic after_reset_checks(input bit core_was_reset);
    logic [12:0] index;
    if (core_was_reset) begin
      wait_core_up();
      load_program(P_SET_BOTH, standard_program(P_SET_BOTH));
      load_program(P_READ_HI, standard_program(P_READ_HI));
      load_program(P_ADD_LO_OLD, standard_program(P_ADD_LO_OLD));
      load_program(P_XOR_SUB, standard_program(P_XOR_SUB));
    end
    index = make_index(GROUP_APB, $urandom_range(3), $urandom_range(7));
    entry_write(index, {$urandom, $urandom});
    entry_check(index);
    apb_read_check(ADDR_STATUS, 32'h1, 32'h1);
    for (int p = 0; p < PIPES; p++) begin
      logic [12:0] own;
      own = make_index(2 + p, p, $urandom_range(7));
      if (!entry_known[own]) begin
        init_entry(p, own);
      end
      push(p, make_intent(own, P_ADD_LO_OLD, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(own, P_XOR_SUB, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(own, P_UNLOADED, $urandom, $urandom, CHECK_EXACT));
      push(p, make_intent(own, P_READ_HI, $urandom, $urandom, CHECK_EXACT));
    end
    wait_idle();
  endtask

  // a core operation with resets starting at chosen times after its setup phase
  task automatic reset_during_operation(input int operation, input real core_delay, input real apb_delay,
                                        input bit do_core, input bit do_apb, input bit traffic);
    logic [12:0] index;
    logic [11:0] address;
    logic [31:0] data;
    index = make_index(GROUP_APB, operation, 3);
    case (operation)
      0: begin
        address = ADDR_PROG + 12'(4 * P_MAX_HI_OLD);
        data = standard_program(P_MAX_HI_OLD);
      end
      1: begin
        address = ADDR_ENTRY_CMD;
        data = 32'd2;
      end
      default: begin
        address = ADDR_ENTRY_CMD;
        data = 32'd1;
      end
    endcase
    if (operation != 0) begin
      if (!entry_known[index]) begin
        entry_write(index, {$urandom, $urandom});
      end
      apb_write(ADDR_ENTRY_INDEX, {19'd0, index});
      apb_write(ADDR_ENTRY_LO, $urandom);
    end
    traffic_programs = '{0, 1, 3, 5, 6, 7, 12, 13, 14, 15};
    traffic_style = STYLE_RANDOM;
    traffic_on = traffic;
    tick(20);
    @(posedge pclk);
    apb_edge_time = $realtime;
    fork
      begin
        logic [31:0] read_data;
        logic error;
        int waits;
        bit aborted;
        apb_transfer(1'b1, address, data, read_data, error, waits, aborted);
        if (!aborted && error !== 1'b0) begin
          fail($sformatf("core operation %03h <= %0h held through a reset ended with pslverr", address, data));
        end
        if (!aborted && do_core) begin
          core_up = 1;
        end
      end
      begin
        if (do_core) begin
          #(core_delay);
          if (operation == 0) begin
            prog_uncertain[P_MAX_HI_OLD] = 1'b1;
          end
          core_reset(CORE_RESET_CYCLES, 1'b1);
        end
      end
      begin
        if (do_apb) begin
          #(apb_delay);
          apb_reset(APB_RESET_CYCLES);
          apb_read_check(ADDR_ENTRY_INDEX, 32'h0, 32'hFFFF_FFFF);
          apb_read_check(ADDR_ENTRY_LO, 32'h0, 32'hFFFF_FFFF);
          apb_read_check(ADDR_ENTRY_HI, 32'h0, 32'hFFFF_FFFF);
        end
      end
    join
    if (operation == 1) begin
      entry_known[index] = 1'b0;
    end
    if (operation == 0) begin
      prog_uncertain[P_MAX_HI_OLD] = 1'b1;
    end
    traffic_on = 1'b0;
    if (operation == 2 && !do_apb && entry_known[index]) begin
      apb_read_check(ADDR_ENTRY_LO, entry_value[index][31:0], 32'hFFFF_FFFF);
      apb_read_check(ADDR_ENTRY_HI, entry_value[index][63:32], 32'hFFFF_FFFF);
    end
    wait_idle();
    after_reset_checks(do_core);
    load_program(P_MAX_HI_OLD, standard_program(P_MAX_HI_OLD));
  endtask

  // a long core reset: STATUS reads 0 and core operations are refused at once
  task automatic long_core_reset();
    logic [12:0] index;
    logic [31:0] data;
    bit done;
    index = make_index(GROUP_APB, 0, 1);
    if (!entry_known[index]) begin
      entry_write(index, {$urandom, $urandom});
    end
    apb_write(ADDR_ENTRY_INDEX, {19'd0, index});
    apb_write(ADDR_ENTRY_LO, ~entry_value[index][31:0]);
    fork
      core_reset(200, 1'b1);
      begin
        #(core_period * 6.0 + 40.0);
        apb_read_check(ADDR_STATUS, 32'h0, 32'h1);
        apb_access(1'b1, ADDR_ENTRY_CMD, 32'd2, data, done);
        apb_access(1'b1, ADDR_PROG + 12'(4 * P_UNLOADED), standard_program(P_ADD_LO_NEW), data, done);
        apb_read_check(ADDR_STATUS, 32'h0, 32'h1);
      end
    join
    wait_idle();
    after_reset_checks(1'b1);
    entry_check(index);
  endtask

  // core resets with full bank queues
  localparam int LOAD_GROUP = 210;
  localparam int LOAD_CYCLES = 30;
  localparam int BANK_STREAM = 32;

  // Pipes 0 and 1 send to one entry of bank_a, pipes 2 and 3 to one entry of bank_b. Each bank
  // retires one a cycle, so the four queues and their counters at the top are full when rst_n falls.
  // Every program is unloaded after the first reset, and an unloaded program changes no entry, so
  // the entries stay known.
  task automatic reset_under_load(input int bank_a, input int bank_b);
    logic [12:0] hot [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      hot[p] = (p < 2) ? make_index(LOAD_GROUP, 0, bank_a) : make_index(LOAD_GROUP, 2, bank_b);
    end
    for (int n = 0; n < LOAD_CYCLES; n++) begin
      for (int p = 0; p < PIPES; p++) begin
        if (intents[p].size() < 2) begin
          push(p, make_intent(hot[p], P_UNLOADED, $urandom, $urandom, entry_known[hot[p]] ? CHECK_EXACT : CHECK_ANY));
        end
      end
      tick(1);
    end
    core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_idle();

    // One request a cycle into one bank takes every credit of the dispatch loop, so a queue counter
    // that the reset left short shows as a request without a credit.
    for (int phase = 0; phase < 2; phase++) begin
      int start;
      start = cycle + 6;
      for (int p = phase; p < PIPES; p += 2) begin
        logic [12:0] index;
        index = make_index(LOAD_GROUP + 1, p, (p < 2) ? bank_a : bank_b);
        for (int n = 0; n < BANK_STREAM; n++) begin
          intent_t request;
          request = make_intent(index, P_UNLOADED, $urandom, $urandom, entry_known[index] ? CHECK_EXACT : CHECK_ANY);
          request.at_cycle = start + n;
          push(p, request);
        end
      end
      wait_idle();
    end
  endtask

  // every bank of every pipeline
  task automatic resets_under_load();
    for (int bank = 0; bank < BANKS; bank++) begin
      init_entry(0, make_index(LOAD_GROUP, 0, bank));
      init_entry(2, make_index(LOAD_GROUP, 2, bank));
      for (int p = 0; p < PIPES; p++) begin
        init_entry(p, make_index(LOAD_GROUP + 1, p, bank));
      end
    end
    wait_idle();
    for (int bank = 0; bank < BANKS; bank++) begin
      reset_under_load(bank, (bank + 3) % BANKS);
    end
  endtask

  task automatic run_resets(input bit core, input bit apb);
    bit done;

    // both resets at their minimum length from a random start
    random_start();
    fork
      core_reset(CORE_RESET_CYCLES, 1'b1);
      begin
        apb_reset(APB_RESET_CYCLES);
        apb_read_check(ADDR_ENTRY_INDEX, 32'h0, 32'hFFFF_FFFF);
        apb_read_check(ADDR_ENTRY_HI, 32'h0, 32'hFFFF_FFFF);
      end
    join
    wait_idle();
    wait_core_up();
    load_standard_programs();
    after_reset_checks(1'b0);

    // mid-traffic
    for (int round = 0; round < 3; round++) begin
      traffic_programs = '{0, 1, 3, 5, 6, 7, 8, 12, 13, 14, 15};
      traffic_style = STYLE_RANDOM;
      traffic_on = 1'b1;
      tick(100 + 37 * round);
      fork
        begin
          if (core) begin
            core_reset(CORE_RESET_CYCLES, 1'b0);
            if (!apb) begin
              core_operation(ADDR_PROG + 12'(4 * P_READ_LO), standard_program(P_READ_LO), done);
              if (done) begin
                prog_loaded[P_READ_LO] = 1'b1;
                prog_word[P_READ_LO] = standard_program(P_READ_LO);
              end
            end
          end
        end
        begin
          if (apb) begin
            #(core_period * (7.3 * round));
            apb_reset(APB_RESET_CYCLES);
            apb_read_check(ADDR_ENTRY_LO, 32'h0, 32'hFFFF_FFFF);
          end
        end
      join
      tick(60);
      traffic_on = 1'b0;
      wait_idle();
      after_reset_checks(core);
    end

    // sweep across a core operation's handshake
    for (int step = 0; step < 18; step++) begin
      real core_delay;
      real apb_delay;
      if (core && apb) begin
        core_delay = core_period * (4.0 * step) + 0.13;
        apb_delay = core_delay + 10.0 * (step % 3);
      end else if (core) begin
        core_delay = core_period * (3.0 * step) + 0.29 * (step % 4) + 0.13;
        apb_delay = 0.0;
      end else begin
        core_delay = 0.0;
        apb_delay = 5.0 * step + 0.7;
      end
      reset_during_operation(step % 3, core_delay, apb_delay, core, apb, step % 2 == 1);
    end
    if (core) begin
      long_core_reset();
      resets_under_load();
    end
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog_us=%d", limit)) begin
      limit = 400;
    end
    #(limit * 1000.0);
    fail($sformatf("watchdog after %0d us", limit));
    finish_run();
  end

  initial begin
    int seed;
    string cases_path;
    process main_process;
    $timeformat(-9, 3, " ns", 0);
    main_process = process::self();
    if ($value$plusargs("seed=%d", seed)) begin
      main_process.srandom(seed);
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("cases=%s", cases_path)) begin
      cases_path = "tests/cases/top_cases.mem";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int slot = 0; slot < PROGRAMS; slot++) begin
      prog_word[slot] = PROG_UNLOADED;
      prog_loaded[slot] = 1'b0;
      prog_uncertain[slot] = 1'b0;
      prog_stable[slot] = 1'b1;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      entry_known[index] = 1'b0;
    end
    for (int p = 0; p < PIPES; p++) begin
      next_tag[p] = 0;
      traffic_count[p] = 0;
      drive_idle(p, 1'b0);
    end
    clear_pipelines();

    case (test_name)
      "reset_core": run_resets(1'b1, 1'b0);
      "reset_apb": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      default: begin
        start_unit(test_name != "cases");
        case (test_name)
          "workload": run_workload();
          "latency": run_latency();
          "fixedmap": run_fixedmap();
          "hot": run_hot();
          "order": run_order();
          "cases": run_cases(cases_path);
          "forward": run_forward();
          "progwrite": run_progwrite();
          "apb": run_apb();
          default: fail($sformatf("unknown test %s", test_name));
        endcase

        // bank sweep after the test's own traffic
        case (test_name)
          "latency": begin
            run_collector_fairness();
            run_collector_streams();
            run_sweep(0);
          end
          "fixedmap": run_sweep(1);
          "hot": run_sweep(2);
          "order": run_sweep(3);
          "forward": run_sweep(4);
          "progwrite": begin
            run_sweep(5);
            run_merge_streams();
          end
          default: begin
          end
        endcase
      end
    endcase
    wait_idle();
    finish_run();
  end

endmodule
