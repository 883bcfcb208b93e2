// Self-checking testbench of one bank partition
`timescale 1ns/1ps

module smu_bank_tb;

  import smu_pkg::*;
  import smu_bank_ref_pkg::*;

  localparam int PORTS = PIPES;
  localparam int ENTRIES = 1024;
  localparam int RSP_SLOTS = RSP_QUEUE_DEPTH;
  localparam int RSP_CREDITS = RSP_BUFFER_DEPTH;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CYCLES = 60000;
  localparam int IDLE_TIMEOUT = 400;

  // Clock

  real period_ns;
  logic clk_core = 1'b0;
  bit started = 1'b0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Design under test

  logic rst_n;
  logic [2:0] bank_id;
  logic scan_en;
  logic [BANK_SCAN_CHAINS-1:0] scan_in;
  wire [BANK_SCAN_CHAINS-1:0] scan_out;

  logic [PORTS-1:0] req_valid;
  logic [ENTRY_WIDTH-1:0] req_index [PORTS];
  logic [PROG_WIDTH-1:0] req_prog [PORTS];
  logic [31:0] req_opa [PORTS];
  logic [31:0] req_opb [PORTS];
  logic [TAG_WIDTH-1:0] req_tag [PORTS];
  wire [PORTS-1:0] req_deq;
  wire [PORTS-1:0] rsp_valid;
  wire [31:0] rsp_data [PORTS];
  wire [TAG_WIDTH-1:0] rsp_tag [PORTS];
  logic [PORTS-1:0] rsp_credit;

  logic cfg_valid;
  logic [2:0] cfg_bank;
  logic [1:0] cfg_op;
  logic [ENTRY_WIDTH-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;

  smu_bank dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .bank_id(bank_id),
    .req0_valid(req_valid[0]),
    .req0_index(req_index[0]),
    .req0_prog(req_prog[0]),
    .req0_opa(req_opa[0]),
    .req0_opb(req_opb[0]),
    .req0_tag(req_tag[0]),
    .req0_deq(req_deq[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_credit(rsp_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_index(req_index[1]),
    .req1_prog(req_prog[1]),
    .req1_opa(req_opa[1]),
    .req1_opb(req_opb[1]),
    .req1_tag(req_tag[1]),
    .req1_deq(req_deq[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_credit(rsp_credit[1]),
    .req2_valid(req_valid[2]),
    .req2_index(req_index[2]),
    .req2_prog(req_prog[2]),
    .req2_opa(req_opa[2]),
    .req2_opb(req_opb[2]),
    .req2_tag(req_tag[2]),
    .req2_deq(req_deq[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_credit(rsp_credit[2]),
    .req3_valid(req_valid[3]),
    .req3_index(req_index[3]),
    .req3_prog(req_prog[3]),
    .req3_opa(req_opa[3]),
    .req3_opb(req_opb[3]),
    .req3_tag(req_tag[3]),
    .req3_deq(req_deq[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_credit(rsp_credit[3]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state

  string test_name;
  int cycle;
  int errors;
  bit judging;
  bit exact;
  longint unsigned random_state;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 50) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Inputs staged for the next cycle

  typedef struct {
    bit valid;
    logic [ENTRY_WIDTH-1:0] index;
    logic [PROG_WIDTH-1:0] prog;
    logic [31:0] opa;
    logic [31:0] opb;
    logic [TAG_WIDTH-1:0] tag;
  } request_t;

  request_t stage_req [PORTS];
  bit stage_cfg;
  logic [2:0] stage_cfg_bank;
  logic [1:0] stage_cfg_op;
  logic [ENTRY_WIDTH-1:0] stage_cfg_addr;
  logic [31:0] stage_cfg_wdata;
  bit stage_reset;
  bit hold_credit [PORTS];
  bit release_one [PORTS];

  // Top-side bookkeeping from the outputs

  int queue_credit [PORTS];
  int owed_credit [PORTS];
  int rsp_window [PORTS];
  bit rsp_seen_since_reset [PORTS];
  logic [31:0] last_rsp_data [PORTS];
  logic [TAG_WIDTH-1:0] last_rsp_tag [PORTS];
  int sent_count [PORTS];
  int deq_count [PORTS];
  int rsp_count [PORTS];
  bit record_rsp;
  logic [31:0] recorded_rsp [int];
  int recorded_cycle [int];
  int beat_number;
  logic [31:0] read_beat [2];
  int read_beat_cycle [2];

  // Reference model of the bank

  typedef struct {
    request_t request;
    bit mergeable;
    int head_since;
  } queued_t;

  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    logic [31:0] data;
    bit known;
    int ready;
  } response_t;

  typedef struct {
    int due;
    logic [31:0] data;
    bit known;
    int entry;
    bit high;
  } beat_t;

  typedef struct {
    int granted;
    int entry;
    logic [63:0] previous;
    logic [63:0] written;
    bit known;
  } write_log_t;

  typedef struct {
    int entry;
    logic [63:0] value;
  } candidate_t;

  queued_t port_queue [PORTS][$];
  response_t rsp_queue [PORTS][$];
  beat_t beat_queue [$];
  write_log_t write_log [$];
  candidate_t candidates [$];
  logic [63:0] entry_value [ENTRIES];
  bit lo_known [ENTRIES];
  bit hi_known [ENTRIES];
  logic [31:0] program_word [PROGRAMS];
  bit program_loaded [PROGRAMS];
  int slots_used [PORTS];
  int rsp_counter [PORTS];
  int pointer;
  bit deq_next [PORTS];
  bit cfg_pending;
  bit pending_addressed;
  logic [1:0] pending_op;
  logic [ENTRY_WIDTH-1:0] pending_addr;
  logic [31:0] pending_wdata;
  bit model_in_reset;
  logic [63:0] unknown_beat_lo;

  function automatic logic [31:0] program_in_use(input int number);
    return program_loaded[number] ? program_word[number] : PROG_UNLOADED;
  endfunction

  function automatic bit entry_is_known(input int entry);
    return lo_known[entry] && hi_known[entry];
  endfunction

  function automatic void model_reset();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      rsp_queue[p].delete();
      slots_used[p] = 0;
      rsp_counter[p] = RSP_CREDITS;
      deq_next[p] = 1'b0;
    end
    for (int n = 0; n < PROGRAMS; n++) begin
      program_loaded[n] = 1'b0;
      program_word[n] = '0;
    end
    beat_queue.delete();
    pointer = 0;
    cfg_pending = 1'b0;
  endfunction

  // Writes back from grants of the last 3 cycles may or may not land when reset falls
  function automatic void mark_in_flight(input int reset_cycle);
    bit seen [int];
    bit clean [int];
    foreach (write_log[i]) begin
      int entry;
      if (write_log[i].granted < reset_cycle - 3) continue;
      entry = write_log[i].entry;
      if (!seen.exists(entry)) begin
        seen[entry] = 1'b1;
        clean[entry] = write_log[i].known;
        if (write_log[i].known) candidates.push_back('{entry, write_log[i].previous});
      end
      if (!write_log[i].known) clean[entry] = 1'b0;
      if (write_log[i].known) candidates.push_back('{entry, write_log[i].written});
    end
    foreach (seen[entry]) begin
      lo_known[entry] = 1'b0;
      hi_known[entry] = 1'b0;
      if (!clean[entry]) begin
        for (int i = candidates.size() - 1; i >= 0; i--) begin
          if (candidates[i].entry == entry) candidates.delete(i);
        end
      end
    end
    write_log.delete();
  endfunction

  function automatic void log_write(input int granted, input int entry, input logic [63:0] previous,
                                    input logic [63:0] written, input bit known);
    write_log.push_back('{granted, entry, previous, written, known});
    while (write_log.size() > 0 && write_log[0].granted < granted - 8) void'(write_log.pop_front());
  endfunction

  function automatic bit older_head(input int first, input int second);
    if (port_queue[first][0].head_since != port_queue[second][0].head_since) begin
      return port_queue[first][0].head_since < port_queue[second][0].head_since;
    end
    return first < second;
  endfunction

  function automatic void grant_head(input int port, input int now, ref bit deq_now [PORTS]);
    queued_t head;
    logic [63:0] previous;
    logic [63:0] written;
    logic [31:0] result;
    bit known;
    int entry;
    head = port_queue[port].pop_front();
    entry = int'(head.request.index);
    previous = entry_value[entry];
    known = entry_is_known(entry);
    result = run_program(program_in_use(int'(head.request.prog)), previous, head.request.opa, head.request.opb, written);
    entry_value[entry] = written;
    log_write(now, entry, previous, written, known);
    rsp_queue[port].push_back('{head.request.tag, result, known, now + 4});
    slots_used[port]++;
    deq_now[port] = 1'b1;
  endfunction

  function automatic void arbitrate(input int now, ref bit deq_now [PORTS]);
    bit eligible [PORTS];
    int chosen;
    int followers [$];
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = port_queue[p].size() > 0 && slots_used[p] < RSP_SLOTS;
      if (!eligible[p]) continue;
      for (int q = 0; q < PORTS; q++) begin
        if (q == p || port_queue[q].size() == 0) continue;
        if (port_queue[q][0].request.index == port_queue[p][0].request.index && older_head(q, p)) eligible[p] = 1'b0;
      end
    end
    chosen = -1;
    for (int offset = 0; offset < PORTS; offset++) begin
      int p;
      p = (pointer + offset) % PORTS;
      if (eligible[p] && chosen < 0) chosen = p;
    end
    if (chosen < 0) return;
    pointer = (chosen + 1) % PORTS;

    // Younger heads on the same entry in age order
    for (int p = 0; p < PORTS; p++) begin
      if (p == chosen || port_queue[p].size() == 0) continue;
      if (port_queue[p][0].request.index == port_queue[chosen][0].request.index) followers.push_back(p);
    end
    for (int i = 0; i < followers.size(); i++) begin
      for (int j = i + 1; j < followers.size(); j++) begin
        if (older_head(followers[j], followers[i])) begin
          int swap;
          swap = followers[i];
          followers[i] = followers[j];
          followers[j] = swap;
        end
      end
    end

    begin
      queued_t leader;
      leader = port_queue[chosen][0];
      grant_head(chosen, now, deq_now);
      if (!leader.mergeable) return;
      foreach (followers[i]) begin
        int p;
        p = followers[i];
        if (port_queue[p][0].request.prog != leader.request.prog || !port_queue[p][0].mergeable
            || slots_used[p] >= RSP_SLOTS) break;
        grant_head(p, now, deq_now);
      end
    end
  endfunction

  function automatic void grant_config(input int now, output int program_written, output logic [31:0] program_value);
    int entry;
    logic [63:0] previous;
    program_written = -1;
    program_value = pending_wdata;
    entry = int'(pending_addr);
    previous = entry_value[entry];
    case (pending_op)
      CFG_PROG_WRITE: program_written = int'(pending_addr[3:0]);
      CFG_READ: begin
        beat_queue.push_back('{now + 4, previous[31:0], lo_known[entry], entry, 1'b0});
        beat_queue.push_back('{now + 5, previous[63:32], hi_known[entry], entry, 1'b1});
      end
      CFG_WRITE_LO: begin
        entry_value[entry][31:0] = pending_wdata;
        log_write(now, entry, previous, entry_value[entry], entry_is_known(entry));
        lo_known[entry] = 1'b1;
      end
      default: begin
        entry_value[entry][63:32] = pending_wdata;
        log_write(now, entry, previous, entry_value[entry], entry_is_known(entry));
        hi_known[entry] = 1'b1;
      end
    endcase
  endfunction

  function automatic bit rsp_expected(input int port, input int now);
    return rsp_queue[port].size() > 0 && rsp_queue[port][0].ready <= now && rsp_counter[port] > 0;
  endfunction

  function automatic void model_step(input int now);
    bit deq_now [PORTS];
    int program_written;
    logic [31:0] program_value;
    if (!rst_n) begin
      if (!model_in_reset) mark_in_flight(now);
      model_reset();
      model_in_reset = 1'b1;
      return;
    end
    model_in_reset = 1'b0;
    for (int p = 0; p < PORTS; p++) deq_now[p] = 1'b0;
    program_written = -1;
    program_value = '0;

    // Grant
    if (cfg_pending) begin
      if (pending_addressed) grant_config(now, program_written, program_value);
      cfg_pending = 1'b0;
    end else begin
      arbitrate(now, deq_now);
    end

    // Responses leaving and credits
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_expected(p, now)) begin
        void'(rsp_queue[p].pop_front());
        slots_used[p]--;
        rsp_counter[p]--;
      end
      if (rsp_credit[p]) rsp_counter[p]++;
    end
    while (beat_queue.size() > 0 && beat_queue[0].due <= now) void'(beat_queue.pop_front());

    // Capture
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p]) begin
        queued_t item;
        item.request = '{1'b1, req_index[p], req_prog[p], req_opa[p], req_opb[p], req_tag[p]};
        item.mergeable = is_mergeable(program_in_use(int'(req_prog[p])));
        item.head_since = -1;
        port_queue[p].push_back(item);
      end
    end
    if (cfg_valid) begin
      cfg_pending = 1'b1;
      pending_addressed = cfg_op == CFG_PROG_WRITE || cfg_bank == bank_id;
      pending_op = cfg_op;
      pending_addr = cfg_addr;
      pending_wdata = cfg_wdata;
    end

    // Program table at the write's grant
    if (program_written >= 0) begin
      for (int p = 0; p < PORTS; p++) begin
        foreach (port_queue[p][i]) begin
          if (int'(port_queue[p][i].request.prog) == program_written) port_queue[p][i].mergeable = 1'b0;
        end
      end
      program_word[program_written] = program_value;
      program_loaded[program_written] = 1'b1;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 && port_queue[p][0].head_since < 0) port_queue[p][0].head_since = now + 1;
      deq_next[p] = deq_now[p];
    end
  endfunction

  // Output checks

  function automatic void resolve_beat(input beat_t beat, input logic [31:0] seen);
    logic [63:0] value;
    bit listed;
    bit matched;
    if (!beat.high) begin
      unknown_beat_lo = {32'd0, seen};
      return;
    end
    value = {seen, unknown_beat_lo[31:0]};
    listed = 1'b0;
    matched = 1'b0;
    for (int i = candidates.size() - 1; i >= 0; i--) begin
      if (candidates[i].entry != beat.entry) continue;
      listed = 1'b1;
      if (candidates[i].value == value) matched = 1'b1;
      candidates.delete(i);
    end
    if (listed && !matched) begin
      fail($sformatf("entry %0d reads %016h after reset, which is neither its old value nor one of its in-flight updates",
                     beat.entry, value));
    end
    entry_value[beat.entry] = value;
    lo_known[beat.entry] = 1'b1;
    hi_known[beat.entry] = 1'b1;
  endfunction

  function automatic void check_outputs();
    if (!judging) return;
    for (int p = 0; p < PORTS; p++) begin
      if (exact && req_deq[p] !== deq_next[p]) begin
        fail($sformatf("req%0d_deq is %0b, expected %0b", p, req_deq[p], deq_next[p]));
      end
      if (exact) begin
        bit expected;
        expected = rsp_expected(p, cycle);
        if (rsp_valid[p] !== expected) begin
          if (expected) begin
            fail($sformatf("rsp%0d_valid is low, expected the response with tag %02h", p, rsp_queue[p][0].tag));
          end else begin
            fail($sformatf("rsp%0d_valid is high (tag %02h data %08h) with no response due", p, rsp_tag[p], rsp_data[p]));
          end
        end else if (expected) begin
          if (rsp_tag[p] !== rsp_queue[p][0].tag) begin
            fail($sformatf("rsp%0d_tag is %02h, expected %02h", p, rsp_tag[p], rsp_queue[p][0].tag));
          end
          if (rsp_queue[p][0].known && rsp_data[p] !== rsp_queue[p][0].data) begin
            fail($sformatf("rsp%0d_data is %08h for tag %02h, expected %08h", p, rsp_data[p], rsp_tag[p],
                           rsp_queue[p][0].data));
          end
        end
      end
      if (!rsp_valid[p] && rsp_seen_since_reset[p] && rst_n) begin
        if (rsp_data[p] !== last_rsp_data[p] || rsp_tag[p] !== last_rsp_tag[p]) begin
          fail($sformatf("rsp%0d_data and rsp%0d_tag changed to %08h/%02h while rsp%0d_valid is low (held %08h/%02h)",
                         p, p, rsp_data[p], rsp_tag[p], p, last_rsp_data[p], last_rsp_tag[p]));
        end
      end
      if (rsp_valid[p] && rsp_window[p] <= 0) begin
        fail($sformatf("rsp%0d_valid is high with no response credit left", p));
      end
    end
    if (!cfg_rvalid && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata is %08h while cfg_rvalid is low", cfg_rdata));
    end
    if (exact) begin
      bit expected;
      expected = beat_queue.size() > 0 && beat_queue[0].due == cycle;
      if (cfg_rvalid !== expected) begin
        fail($sformatf("cfg_rvalid is %0b, expected %0b", cfg_rvalid, expected));
      end else if (expected) begin
        if (!beat_queue[0].known) begin
          resolve_beat(beat_queue[0], cfg_rdata);
        end else if (cfg_rdata !== beat_queue[0].data) begin
          fail($sformatf("cfg_rdata is %08h for the %s half of entry %0d, expected %08h", cfg_rdata,
                         beat_queue[0].high ? "hi" : "lo", beat_queue[0].entry, beat_queue[0].data));
        end
      end
    end
  endfunction

  // Credits returned one cycle after each response
  function automatic void drive_credits();
    for (int p = 0; p < PORTS; p++) begin
      rsp_credit[p] = 1'b0;
      if (stage_reset || owed_credit[p] == 0) continue;
      if (hold_credit[p] && !release_one[p]) continue;
      rsp_credit[p] = 1'b1;
      owed_credit[p]--;
      rsp_window[p]++;
    end
  endfunction

  function automatic void observe_outputs();
    if (!judging) return;
    for (int p = 0; p < PORTS; p++) begin
      if (req_deq[p] === 1'b1) begin
        queue_credit[p]++;
        deq_count[p]++;
        if (queue_credit[p] > QUEUE_DEPTH) fail($sformatf("req%0d_deq returned more credits than requests sent", p));
      end
      if (rsp_valid[p] === 1'b1) begin
        owed_credit[p]++;
        rsp_window[p]--;
        rsp_count[p]++;
        rsp_seen_since_reset[p] = 1'b1;
        last_rsp_data[p] = rsp_data[p];
        last_rsp_tag[p] = rsp_tag[p];
        if (record_rsp) begin
          int key;
          key = p * 256 + int'(rsp_tag[p]);
          if (recorded_rsp.exists(key)) fail($sformatf("second response on port %0d with tag %02h", p, rsp_tag[p]));
          recorded_rsp[key] = rsp_data[p];
          recorded_cycle[key] = cycle;
        end
      end
    end
    if (cfg_rvalid === 1'b1 && beat_number < 2) begin
      read_beat[beat_number] = cfg_rdata;
      read_beat_cycle[beat_number] = cycle;
      beat_number++;
    end
  endfunction

  function automatic void drive_inputs();
    rst_n = !stage_reset;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = stage_req[p].valid;
      req_index[p] = stage_req[p].index;
      req_prog[p] = stage_req[p].prog;
      req_opa[p] = stage_req[p].opa;
      req_opb[p] = stage_req[p].opb;
      req_tag[p] = stage_req[p].tag;
    end
    cfg_valid = stage_cfg;
    cfg_bank = stage_cfg_bank;
    cfg_op = stage_cfg_op;
    cfg_addr = stage_cfg_addr;
    cfg_wdata = stage_cfg_wdata;
  endfunction

  function automatic void clear_stage();
    for (int p = 0; p < PORTS; p++) begin
      stage_req[p] = '{1'b0, '0, '0, '0, '0, '0};
      release_one[p] = 1'b0;
    end
    stage_cfg = 1'b0;
    stage_cfg_bank = '0;
    stage_cfg_op = '0;
    stage_cfg_addr = '0;
    stage_cfg_wdata = '0;
  endfunction

  // One clock cycle of checks, bookkeeping and stimulus
  event cycle_done;

  always @(negedge clk_core) begin
    if (started) begin
      check_outputs();
      drive_credits();
      observe_outputs();
      drive_inputs();
      model_step(cycle);
      if (!rst_n) begin
        judging = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          queue_credit[p] = QUEUE_DEPTH;
          owed_credit[p] = 0;
          rsp_window[p] = RSP_CREDITS;
          rsp_seen_since_reset[p] = 1'b0;
        end
      end
      clear_stage();
      cycle++;
      if (cycle >= MAX_CYCLES) begin
        fail("watchdog: run is over its cycle limit");
        $display("BENCH FAIL");
        $finish;
      end
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Stimulus helpers

  task automatic send(input int port, input int index, input int prog, input logic [31:0] opa,
                      input logic [31:0] opb, input int tag);
    if (queue_credit[port] <= 0) begin
      fail($sformatf("bench sends on port %0d with no queue credit", port));
      return;
    end
    stage_req[port] = '{1'b1, ENTRY_WIDTH'(index), PROG_WIDTH'(prog), opa, opb, TAG_WIDTH'(tag)};
    queue_credit[port]--;
    sent_count[port]++;
  endtask

  int last_read_cycle;

  function automatic bit read_allowed();
    return cycle >= last_read_cycle + 2;
  endfunction

  // Reads closer than 2 cycles would overlap their beats
  task automatic stage_config(input logic [1:0] op, input int addr, input logic [31:0] wdata);
    if (op == CFG_READ) begin
      if (!read_allowed()) fail("bench issues entry reads closer than 2 cycles");
      last_read_cycle = cycle;
    end
    stage_cfg = 1'b1;
    stage_cfg_bank = bank_id;
    stage_cfg_op = op;
    stage_cfg_addr = ENTRY_WIDTH'(addr);
    stage_cfg_wdata = wdata;
  endtask

  task automatic load_program(input int number, input logic [31:0] word);
    stage_config(CFG_PROG_WRITE, number, word);
    tick();
  endtask

  task automatic write_entry(input int entry, input logic [63:0] value);
    stage_config(CFG_WRITE_LO, entry, value[31:0]);
    tick();
    stage_config(CFG_WRITE_HI, entry, value[63:32]);
    tick();
  endtask

  task automatic read_entry(input int entry, output logic [63:0] value);
    int start;
    beat_number = 0;
    start = cycle;
    stage_config(CFG_READ, entry, '0);
    tick();
    while (beat_number < 2 && cycle < start + 12) tick();
    value = {read_beat[1], read_beat[0]};
    if (beat_number < 2) begin
      fail($sformatf("entry read of %0d presented in cycle %0d returned %0d beats", entry, start, beat_number));
    end else if (read_beat_cycle[0] != start + 5 || read_beat_cycle[1] != start + 6) begin
      fail($sformatf("entry read presented in cycle %0d returned beats in cycles %0d and %0d, expected %0d and %0d",
                     start, read_beat_cycle[0], read_beat_cycle[1], start + 5, start + 6));
    end
  endtask

  task automatic expect_entry(input int entry, input logic [63:0] expected, input string label);
    logic [63:0] value;
    read_entry(entry, value);
    if (value !== expected) begin
      fail($sformatf("%s: entry %0d holds %016h, expected %016h", label, entry, value, expected));
    end
  endtask

  task automatic expect_rsp(input int port, input int tag, input logic [31:0] expected, input string label);
    int key;
    key = port * 256 + tag;
    if (!recorded_rsp.exists(key)) begin
      fail($sformatf("%s: no response on port %0d with tag %02h", label, port, tag));
    end else if (recorded_rsp[key] !== expected) begin
      fail($sformatf("%s: response on port %0d tag %02h carries %08h, expected %08h", label, port, tag,
                     recorded_rsp[key], expected));
    end
  endtask

  function automatic bit model_idle();
    if (cfg_pending || beat_queue.size() > 0) return 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 || rsp_queue[p].size() > 0 || deq_next[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit bench_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_count[p] != sent_count[p] || deq_count[p] != sent_count[p] || owed_credit[p] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic release_holds();
    for (int p = 0; p < PORTS; p++) hold_credit[p] = 1'b0;
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    release_holds();
    while (!(bench_idle() && (!exact || model_idle()))) begin
      if (cycle > start + IDLE_TIMEOUT) begin
        for (int p = 0; p < PORTS; p++) begin
          fail($sformatf("port %0d not idle: %0d sent, %0d dequeued, %0d responses, %0d credits owed", p,
                         sent_count[p], deq_count[p], rsp_count[p], owed_credit[p]));
        end
        return;
      end
      tick();
    end
    tick();
  endtask

  task automatic clear_counts();
    for (int p = 0; p < PORTS; p++) begin
      sent_count[p] = 0;
      deq_count[p] = 0;
      rsp_count[p] = 0;
    end
  endtask

  task automatic apply_reset(input bit noisy);
    stage_reset = 1'b1;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      if (noisy) begin
        for (int p = 0; p < PORTS; p++) begin
          stage_req[p] = '{chance(70), ENTRY_WIDTH'(random_word()), PROG_WIDTH'(random_word()), random_word(),
                           random_word(), TAG_WIDTH'(random_word())};
        end
        stage_cfg = chance(60);
        stage_cfg_bank = chance(50) ? bank_id : 3'(random_word());
        stage_cfg_op = 2'(random_word());
        stage_cfg_addr = ENTRY_WIDTH'(random_word());
        stage_cfg_wdata = random_word();
      end
      tick();
    end
    stage_reset = 1'b0;
    clear_counts();
  endtask

  // Programs used by the directed runs

  logic [31:0] add_lo_old;
  logic [31:0] add_lo_new;
  logic [31:0] add_hi_old_hi;
  logic [31:0] min_hi_new;
  logic [31:0] max_lo_new;
  logic [31:0] or_hi_old;
  logic [31:0] or_lo_new;
  logic [31:0] set_lo_old;
  logic [31:0] inc_both_new_hi;
  logic [31:0] compare_swap;
  logic [31:0] xor_lo_new;
  logic [31:0] sub_hi_cond;
  logic [31:0] add_hi_new;
  logic [31:0] min_lo_new;
  logic [31:0] max_hi_new;

  task automatic define_programs();
    add_lo_old = make_program(COND_ALWAYS, 0, 0, UPD_ADD, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_OLD_LO);
    add_lo_new = make_program(COND_ALWAYS, 0, 0, UPD_ADD, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_NEW_LO);
    add_hi_old_hi = make_program(COND_ALWAYS, 0, 0, UPD_KEEP, UPD_KEEP, UPD_ADD, UPD_KEEP, 0, 1, RET_OLD_HI);
    min_hi_new = make_program(COND_ALWAYS, 0, 0, UPD_KEEP, UPD_KEEP, UPD_UMIN, UPD_KEEP, 0, 1, RET_NEW_HI);
    max_lo_new = make_program(COND_ALWAYS, 0, 0, UPD_UMAX, UPD_KEEP, UPD_KEEP, UPD_KEEP, 1, 0, RET_NEW_LO);
    or_hi_old = make_program(COND_ALWAYS, 0, 0, UPD_KEEP, UPD_KEEP, UPD_OR, UPD_KEEP, 0, 0, RET_OLD_HI);
    or_lo_new = make_program(COND_ALWAYS, 0, 0, UPD_OR, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_NEW_LO);
    set_lo_old = make_program(COND_ALWAYS, 0, 0, UPD_SET, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_OLD_LO);
    inc_both_new_hi = make_program(COND_ALWAYS, 0, 0, UPD_ADD, UPD_KEEP, UPD_ADD, UPD_KEEP, 0, 1, RET_NEW_HI);
    compare_swap = make_program(COND_EQ, 0, 0, UPD_SET, UPD_KEEP, UPD_KEEP, UPD_KEEP, 1, 0, RET_COND);
    xor_lo_new = make_program(COND_ALWAYS, 0, 0, UPD_XOR, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_NEW_LO);
    sub_hi_cond = make_program(COND_SGE, 1, 1, UPD_KEEP, UPD_CLEAR, UPD_SUB, UPD_AND, 0, 1, RET_COND);
    add_hi_new = make_program(COND_ALWAYS, 0, 0, UPD_KEEP, UPD_KEEP, UPD_ADD, UPD_KEEP, 0, 0, RET_NEW_HI);
    min_lo_new = make_program(COND_ALWAYS, 0, 0, UPD_UMIN, UPD_KEEP, UPD_KEEP, UPD_KEEP, 0, 0, RET_NEW_LO);
    max_hi_new = make_program(COND_ALWAYS, 0, 0, UPD_KEEP, UPD_KEEP, UPD_UMAX, UPD_KEEP, 0, 0, RET_NEW_HI);
  endtask

  // Slots 0 to 11 hold the directed programs, 12 to 15 stay unloaded
  task automatic load_directed_programs();
    load_program(0, add_lo_old);
    load_program(1, add_lo_new);
    load_program(2, add_hi_old_hi);
    load_program(3, min_hi_new);
    load_program(4, max_lo_new);
    load_program(5, or_hi_old);
    load_program(6, set_lo_old);
    load_program(7, inc_both_new_hi);
    load_program(8, compare_swap);
    load_program(9, xor_lo_new);
    load_program(10, sub_hi_cond);
    load_program(11, or_lo_new);
    tick();
  endtask

  function automatic logic [31:0] random_program();
    logic [31:0] word;
    word = random_word() & 32'h03FF_FFFF;
    if (chance(40)) word[2:0] = COND_ALWAYS;
    return word;
  endfunction

  function automatic logic [31:0] random_operand();
    case (random_below(8))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'hFFFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'h7FFF_FFFF;
      5: return 32'(random_below(16));
      default: return random_word();
    endcase
  endfunction

  // Hold port credits and park responses until the port has no free response slot
  task automatic fill_slots(input int port, input int scratch);
    hold_credit[port] = 1'b1;
    for (int i = 0; i < RSP_SLOTS + RSP_CREDITS; i++) begin
      while (queue_credit[port] == 0) tick();
      send(port, scratch + i, 7, 32'd1, 32'd1, 8'hE0 + i);
      tick();
    end
    idle(8);
  endtask

  // Directed case file

  logic [31:0] case_words [65536];

  function automatic int record_length(input logic [31:0] kind);
    case (kind)
      32'd0: return 1;
      32'd1: return 3;
      32'd2: return 4;
      32'd3: return 8;
      32'd4: return 4;
      32'd5: return 4;
      32'd6: return 4;
      32'd7: return 4;
      32'd8: return 2;
      default: return 0;
    endcase
  endfunction

  task automatic run_case(input int first, input int last);
    int id;
    int horizon;
    bit initialised [int];
    bit used [int];
    logic [63:0] value;
    id = int'(case_words[first + 1]);
    wait_idle();
    apply_reset(1'b0);

    // Setup
    for (int at = first; at < last; at += record_length(case_words[at])) begin
      case (case_words[at])
        32'd1: load_program(int'(case_words[at + 1]), case_words[at + 2]);
        32'd2: initialised[int'(case_words[at + 1] & 32'h3FF)] = 1'b1;
        32'd3: used[int'(case_words[at + 3] & 32'h3FF)] = 1'b1;
        32'd5: used[int'(case_words[at + 1] & 32'h3FF)] = 1'b1;
        default: ;
      endcase
    end
    foreach (used[entry]) begin
      if (!initialised.exists(entry)) write_entry(entry, 64'd0);
    end
    for (int at = first; at < last; at += record_length(case_words[at])) begin
      if (case_words[at] == 32'd2) write_entry(int'(case_words[at + 1] & 32'h3FF), {case_words[at + 3], case_words[at + 2]});
    end
    tick();

    // Traffic from cycle 0
    horizon = 0;
    for (int at = first; at < last; at += record_length(case_words[at])) begin
      if (case_words[at] == 32'd3 || case_words[at] == 32'd7) horizon = int'(case_words[at + 1]) > horizon ? int'(case_words[at + 1]) : horizon;
      if (case_words[at] == 32'd6) horizon = int'(case_words[at + 3]) > horizon ? int'(case_words[at + 3]) : horizon;
    end
    recorded_rsp.delete();
    record_rsp = 1'b1;
    for (int now = 0; now <= horizon; now++) begin
      for (int p = 0; p < PORTS; p++) hold_credit[p] = 1'b0;
      for (int at = first; at < last; at += record_length(case_words[at])) begin
        logic [31:0] field [7];
        for (int k = 0; k < 7; k++) field[k] = case_words[at + 1 + k];
        if (case_words[at] == 32'd6 && int'(field[1]) <= now && now <= int'(field[2])) hold_credit[field[0] % PORTS] = 1'b1;
        if (case_words[at] == 32'd3 && int'(field[0]) == now) begin
          if (queue_credit[field[1] % PORTS] <= 0 || stage_req[field[1] % PORTS].valid) begin
            fail($sformatf("case %0d: request in cycle %0d on port %0d exceeds the queue credits", id, now, field[1]));
          end else begin
            send(int'(field[1] % PORTS), int'(field[2]), int'(field[3]), field[4], field[5], int'(field[6]));
          end
        end
        if (case_words[at] == 32'd7 && int'(field[0]) == now) stage_config(CFG_PROG_WRITE, int'(field[1]), field[2]);
      end
      tick();
    end
    wait_idle();
    record_rsp = 1'b0;

    // Expected values
    for (int at = first; at < last; at += record_length(case_words[at])) begin
      if (case_words[at] == 32'd4) begin
        expect_rsp(int'(case_words[at + 1]), int'(case_words[at + 2]), case_words[at + 3], $sformatf("case %0d", id));
      end
      if (case_words[at] == 32'd5) begin
        expect_entry(int'(case_words[at + 1] & 32'h3FF), {case_words[at + 3], case_words[at + 2]}, $sformatf("case %0d", id));
      end
    end
  endtask

  task automatic test_cases();
    string path;
    int handle;
    int at;
    int count;
    path = "tests/cases/bank_cases.mem";
    void'($value$plusargs("cases=%s", path));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      return;
    end
    $fclose(handle);
    foreach (case_words[i]) case_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    at = 0;
    count = 0;
    while (case_words[at] != 32'd0) begin
      int last;
      if (case_words[at] != 32'd8) begin
        fail($sformatf("case file word %0d is %08h where a CASE record should start", at, case_words[at]));
        return;
      end
      last = at + 2;
      while (case_words[last] != 32'd0 && case_words[last] != 32'd8) begin
        if (record_length(case_words[last]) == 0) begin
          fail($sformatf("case file word %0d holds the unknown record type %08h", last, case_words[last]));
          return;
        end
        last += record_length(case_words[last]);
      end
      run_case(at, last);
      count++;
      at = last;
    end
    if (count == 0) fail("the case file holds no case");
    $display("cases run: %0d", count);
  endtask

  // Response credits, queue credits and latency

  task automatic test_credits();
    int start;
    int latency;
    logic [63:0] value;
    load_directed_programs();
    for (int e = 0; e < 64; e++) write_entry(e, {32'(e), 32'(100 + e)});
    write_entry(200, 64'd0);
    tick();

    // Uncontended latency
    record_rsp = 1'b1;
    recorded_rsp.delete();
    start = cycle;
    send(0, 200, 1, 32'd7, 32'd0, 8'h11);
    tick();
    wait_idle();
    record_rsp = 1'b0;
    latency = recorded_cycle.exists(8'h11) ? recorded_cycle[8'h11] - start : -1;
    $display("FIGURE bank_latency_cycles %0d", latency);
    if (latency != 5) fail($sformatf("uncontended latency is %0d cycles, expected 5", latency));

    // One request on each port alone
    for (int p = 0; p < PORTS; p++) begin
      send(p, 10 + p, 7, 32'd1, 32'd2, 8'h20 + p);
      idle(3);
    end
    wait_idle();

    // Fill each queue behind a full response queue, then drain
    for (int p = 0; p < PORTS; p++) begin
      int responses;
      responses = rsp_count[p];
      hold_credit[p] = 1'b1;
      for (int i = 0; i < 30; i++) begin
        if (queue_credit[p] > 0) send(p, 16 * p + (i % 16), 7, 32'd1, 32'd3, i);
        tick();
      end
      if (queue_credit[p] != 0) fail($sformatf("port %0d still has %0d queue credits behind a full response queue", p, queue_credit[p]));
      if (rsp_count[p] - responses != RSP_CREDITS) begin
        fail($sformatf("port %0d gave %0d responses with credits held", p, rsp_count[p] - responses));
      end
      for (int i = 0; i < 12; i++) begin
        release_one[p] = (i % 4) == 0;
        tick();
      end
      wait_idle();
    end

    // All ports at once, credits trickled back
    for (int p = 0; p < PORTS; p++) hold_credit[p] = 1'b1;
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (queue_credit[p] > 0 && chance(80)) send(p, 16 * p + random_below(16), random_below(12), random_operand(), random_operand(), i);
        release_one[p] = chance(30);
      end
      tick();
    end
    wait_idle();

    // Merged grants pulse every port in one cycle
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++) send(p, 40, round == 3 ? 3 : round, 32'(p + 1), 32'(p + 9), 8'h30 + p);
      tick();
      idle(2);
    end
    wait_idle();

    // One port streaming into the bank
    for (int i = 0; i < 80; i++) begin
      if (queue_credit[i % 2] > 0) send(i % 2, 48 + (i % 3), 1, 32'd1, 32'd0, i);
      if (queue_credit[2] > 0) send(2, 52, 7, 32'd1, 32'd1, i);
      tick();
    end
    wait_idle();
    for (int e = 0; e < 64; e++) read_entry(e, value);
    read_entry(200, value);
  endtask

  // Same-entry order

  task automatic test_order();
    int combos [8][PORTS] = '{'{0, 0, 0, 0}, '{0, 0, 6, 0}, '{0, 3, 0, 0}, '{6, 0, 0, 0},
                              '{1, 1, 1, 12}, '{4, 4, 4, 4}, '{5, 5, 11, 5}, '{3, 3, 3, 3}};
    int mixed [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    logic [63:0] value;
    load_directed_programs();
    for (int e = 0; e < 8; e++) write_entry(e, {32'h1000 + 32'(e), 32'd10});

    // Four heads of one cycle on one entry
    foreach (combos[c]) begin
      write_entry(1, {32'h0000_00F0, 32'd10});
      tick();
      for (int p = 0; p < PORTS; p++) send(p, 1, combos[c][p], 32'(p + 1), 32'(p * 16 + 3), 8'h40 + c);
      tick();
      wait_idle();
      read_entry(1, value);
    end

    // Staggered arrivals with mixed programs
    for (int round = 0; round < 40; round++) begin
      int offset [PORTS];
      for (int p = 0; p < PORTS; p++) offset[p] = random_below(4);
      for (int now = 0; now < 4; now++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (offset[p] == now) send(p, 2 + random_below(2), mixed[random_below(10)], random_operand(), random_operand(), round);
        end
        tick();
      end
      wait_idle();
    end
    read_entry(2, value);
    read_entry(3, value);

    // A full response queue holds back later heads on its entry
    for (int variant = 0; variant < 3; variant++) begin
      write_entry(4, {32'd0, 32'd10});
      fill_slots(0, 600);
      recorded_rsp.delete();
      record_rsp = 1'b1;
      send(0, 4, 0, 32'd1, 32'd0, 8'h50);
      if (variant == 0) send(1, 4, 0, 32'd2, 32'd0, 8'h51);
      tick();
      if (variant == 1) send(1, 4, 0, 32'd2, 32'd0, 8'h51);
      if (variant == 2) begin
        send(1, 4, 6, 32'd5, 32'd0, 8'h51);
        send(2, 4, 0, 32'd2, 32'd0, 8'h52);
      end
      idle(15);
      wait_idle();
      record_rsp = 1'b0;
      expect_rsp(0, 8'h50, 32'd10, "full response queue");
      expect_rsp(1, 8'h51, 32'd11, "full response queue");
      if (variant == 2) expect_rsp(2, 8'h52, 32'd5, "full response queue");
      expect_entry(4, {32'd0, variant == 2 ? 32'd7 : 32'd13}, "full response queue");
    end

    // Order is the order of becoming heads
    for (int variant = 0; variant < 2; variant++) begin
      write_entry(5, {32'd0, 32'd0});
      write_entry(6, {32'd0, 32'd0});
      if (variant == 0) begin
        fill_slots(0, 620);
      end else begin
        fill_slots(2, 640);
        send(2, 6, 7, 32'd1, 32'd1, 8'h60);
        tick();
      end
      recorded_rsp.delete();
      record_rsp = 1'b1;
      send(0, 6, 7, 32'd1, 32'd1, 8'h61);
      tick();
      send(0, 5, 6, 32'd5, 32'd0, 8'h62);
      tick();
      send(1, 5, 1, 32'd1, 32'd0, 8'h63);
      tick();
      idle(15);
      wait_idle();
      record_rsp = 1'b0;
      expect_rsp(1, 8'h63, 32'd1, "head order");
      expect_rsp(0, 8'h62, 32'd1, "head order");
      expect_entry(5, {32'd0, 32'd5}, "head order");
    end

    // Random short patterns with withheld credits
    for (int round = 0; round < 25; round++) begin
      for (int now = 0; now < 12; now++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (now == 0) hold_credit[p] = chance(40);
          if (now == 8) hold_credit[p] = 1'b0;
          if (queue_credit[p] > 0 && chance(45)) send(p, random_below(3), mixed[random_below(10)], random_operand(), random_operand(), now);
        end
        tick();
      end
      wait_idle();
    end
    for (int e = 0; e < 8; e++) read_entry(e, value);
    merge_values();
  endtask

  // Merged values

  int merge_tag = 0;

  function automatic logic [31:0] ones_below(input int count);
    return count >= 32 ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1;
  endfunction

  // The members go to their ports in ascending order, so position k is the k-th member
  task automatic merge_group(input int entry, input bit high, input logic [31:0] start, input int prog,
                             input bit use_opb, input logic [PORTS-1:0] members, input logic [31:0] operand [PORTS]);
    int position;
    stage_config(high ? CFG_WRITE_HI : CFG_WRITE_LO, entry, start);
    tick();
    for (int p = 0; p < PORTS; p++) begin
      while (members[p] && queue_credit[p] == 0) tick();
    end
    position = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!members[p]) continue;
      if (use_opb) send(p, entry, prog, random_word(), operand[position], merge_tag);
      else send(p, entry, prog, operand[position], random_word(), merge_tag);
      position++;
    end
    merge_tag++;
    tick();
  endtask

  function automatic logic [PORTS-1:0] member_set(input int size, input int pick);
    logic [PORTS-1:0] three [4] = '{4'b0111, 4'b1011, 4'b1101, 4'b1110};
    logic [PORTS-1:0] two [6] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
    case (size)
      2: return two[pick % 6];
      3: return three[pick % 4];
      default: return 4'b1111;
    endcase
  endfunction

  // A carry made at bit start runs for up to 16 bits, to where the partner stops propagating
  function automatic logic [31:0] carry_partner(input logic [31:0] base, input int start);
    logic [31:0] partner;
    int stop;
    stop = start + 1 + random_below(1 << random_below(5));
    partner = random_word();
    partner[start] = 1'b1;
    for (int b = start + 1; b < 32 && b < stop; b++) partner[b] = !base[b];
    if (stop < 32) partner[stop] = base[stop];
    return partner;
  endfunction

  function automatic int carry_start(input logic [31:0] base);
    int start;
    start = random_below(32);
    for (int k = 0; k < 32; k++) begin
      if (base[(start + k) % 32]) return (start + k) % 32;
    end
    return start;
  endfunction

  // Each prefix meets the old half as a long carry chain
  task automatic merge_carries(input int first, input int entries);
    int programs [4] = '{0, 1, 2, 12};
    bit high [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
    bit use_opb [4] = '{1'b0, 1'b0, 1'b1, 1'b0};
    int group;
    group = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int start = 0; start < 32; start++) begin
        for (int target = 0; target < 3; target++) begin
          for (int kind = 0; kind < 4; kind++) begin
            logic [31:0] base;
            logic [31:0] prefix [PORTS];
            logic [31:0] operand [PORTS];
            int size;
            base = random_word();
            base[start] = 1'b1;
            for (int k = 0; k < PORTS; k++) begin
              prefix[k] = carry_partner(base, k == target ? start : carry_start(base));
              operand[k] = k == 0 ? prefix[0] : prefix[k] - prefix[k - 1];
            end
            size = chance(60) ? 4 : target < 2 && chance(40) ? 2 : 3;
            if (size <= target) size = target + 1;
            merge_group(first + group % entries, high[kind], base, programs[kind], use_opb[kind], member_set(size, group), operand);
            group++;
          end
        end
      end
    end
  endtask

  // Two members share their upper bits down to a sweep position and win against the rest
  task automatic merge_compares(input int first, input int entries);
    int pairs [9][3] = '{'{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}, '{0, 1, 4}, '{0, 2, 4}, '{1, 2, 4},
                         '{0, 3, 4}, '{1, 3, 4}, '{2, 3, 4}};
    int programs [4] = '{3, 13, 4, 15};
    bit high [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    bit use_opb [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    int group;
    group = 0;
    for (int position = 0; position < 32; position++) begin
      foreach (pairs[c]) begin
        for (int kind = 0; kind < 4; kind++) begin
          logic [31:0] upper;
          logic [31:0] smaller;
          logic [31:0] larger;
          logic [31:0] base;
          logic [31:0] operand [PORTS];
          bit minimum;
          bit swap;
          minimum = kind < 2;
          upper = random_word() & ~ones_below(position + 1);
          smaller = upper | (random_word() & ones_below(position));
          larger = upper | (32'd1 << position) | ((chance(50) ? ~smaller : random_word()) & ones_below(position));
          base = minimum ? upper | ones_below(position + 1) : upper;
          for (int k = 0; k < PORTS; k++) operand[k] = minimum ? 32'hFFFF_FFFF : 32'd0;
          swap = chance(50);
          operand[pairs[c][0]] = swap ? larger : smaller;
          operand[pairs[c][1]] = swap ? smaller : larger;
          merge_group(first + group % entries, high[kind], base, programs[kind], use_opb[kind],
                      member_set(pairs[c][2], group), operand);
          group++;
        end
      end
    end
  endtask

  // Program 14 is loaded, another configuration write follows, then four heads meet on one entry
  task automatic merge_once(input int entry, input logic [31:0] word);
    load_program(14, word);
    tick();
    stage_config(CFG_WRITE_HI, entry + 1, random_word());
    tick();
    for (int p = 0; p < PORTS; p++) send(p, entry, 14, random_operand(), random_operand(), merge_tag);
    merge_tag++;
    tick();
    idle(3);
  endtask

  // Merge class of every true update, the other half on keep, set, add, clear or a spare keep code
  task automatic merge_classes(input int entry);
    int others [6] = '{0, 1, 2, 9, 10, 15};
    int merging [4] = '{UPD_ADD, UPD_UMIN, UPD_UMAX, UPD_OR};
    for (int code = 0; code < 16; code++) begin
      foreach (others[k]) begin
        logic [2:0] condition;
        bit swap;
        swap = chance(50);
        condition = chance(80) ? COND_ALWAYS : 3'(random_below(8));
        merge_once(entry, make_program(condition, 0, 0, swap ? 4'(others[k]) : 4'(code), UPD_KEEP,
                                       swap ? 4'(code) : 4'(others[k]), UPD_KEEP, chance(50), chance(50), RET_NEW_LO));
      end
    end

    // Mergeable words with either operand
    for (int i = 0; i < 48; i++) begin
      bit high;
      logic [3:0] code;
      high = chance(50);
      code = 4'(merging[random_below(4)]);
      merge_once(entry, make_program(COND_ALWAYS, 0, 0, high ? UPD_KEEP : code, 4'(random_below(16)),
                                     high ? code : UPD_KEEP, 4'(random_below(16)), chance(50), chance(50),
                                     high ? RET_NEW_HI : RET_OLD_LO));
    end
  endtask

  task automatic merge_values();
    logic [63:0] value;
    load_program(12, add_hi_new);
    load_program(13, min_lo_new);
    load_program(15, max_hi_new);
    for (int e = 0; e < 18; e++) write_entry(64 + e, {random_word(), random_word()});
    tick();
    merge_carries(64, 16);
    merge_compares(64, 16);
    merge_classes(80);
    wait_idle();
    for (int e = 0; e < 18; e++) read_entry(64 + e, value);
  endtask

  // Forwarding at short distances

  task automatic test_forward();
    int pairs [6][2] = '{'{7, 7}, '{1, 1}, '{6, 1}, '{1, 6}, '{9, 2}, '{8, 10}};
    logic [63:0] value;
    load_directed_programs();
    for (int distance = 1; distance <= 4; distance++) begin
      for (int same_port = 0; same_port < 2; same_port++) begin
        foreach (pairs[k]) begin
          int second;
          second = same_port ? 0 : 1 + (k % 3);
          write_entry(20, {32'h8000_0000, 32'd10});
          tick();
          send(0, 20, pairs[k][0], 32'd3, 32'h8000_0000, 8'h01);
          idle(distance);
          send(second, 20, pairs[k][1], 32'd10, 32'd5, 8'h02);
          tick();
          wait_idle();
          read_entry(20, value);
        end
      end
    end

    // Back-to-back chains on one entry
    write_entry(21, 64'd0);
    tick();
    begin
      int sent;
      sent = 0;
      while (sent < 12) begin
        if (queue_credit[0] > 0) begin
          send(0, 21, 7, 32'd1, 32'd1, sent);
          sent++;
        end
        tick();
      end
    end
    wait_idle();
    expect_entry(21, {32'd12, 32'd12}, "increment chain");
    begin
      int sent;
      sent = 0;
      while (sent < 16) begin
        if (queue_credit[sent % PORTS] > 0) begin
          send(sent % PORTS, 21, 7, 32'd1, 32'd1, sent);
          sent++;
        end
        tick();
      end
    end
    wait_idle();
    expect_entry(21, {32'd28, 32'd28}, "increment chain across ports");

    // Neighbours in row and macro must not forward
    write_entry(22, 64'd0);
    write_entry(22 + 128, 64'd0);
    write_entry(23, 64'd0);
    tick();
    begin
      int sent;
      sent = 0;
      while (sent < 9) begin
        if (queue_credit[0] > 0) begin
          send(0, (sent % 3 == 0) ? 22 : (sent % 3 == 1) ? 22 + 128 : 23, 7, 32'(sent + 1), 32'(sent + 1), sent);
          sent++;
        end
        tick();
      end
    end
    wait_idle();
    expect_entry(22, {32'd12, 32'd12}, "neighbour entries");
    expect_entry(150, {32'd15, 32'd15}, "neighbour entries");
    expect_entry(23, {32'd18, 32'd18}, "neighbour entries");

    // Overwrite of a set entry
    write_entry(24, {32'h0000_0003, 32'd10});
    tick();
    send(1, 24, 6, 32'd5, 32'd0, 8'h10);
    tick();
    wait_idle();
    expect_entry(24, {32'h0000_0003, 32'd5}, "overwrite");
    write_entry(24, {32'h0000_0001, 32'd2});
    tick();
    expect_entry(24, {32'h0000_0001, 32'd2}, "overwrite");

    // Configuration writes and reads around updates
    for (int distance = 0; distance <= 4; distance++) begin
      write_entry(25, {32'd100, 32'd100});
      tick();
      stage_config(CFG_WRITE_LO, 25, 32'd50 + 32'(distance));
      if (distance == 0) send(2, 25, 7, 32'd1, 32'd1, 8'h20);
      tick();
      if (distance > 0) begin
        idle(distance - 1);
        send(2, 25, 7, 32'd1, 32'd1, 8'h20);
      end
      tick();
      wait_idle();
      read_entry(25, value);
      send(3, 25, 1, 32'd4, 32'd0, 8'h21);
      idle(distance);
      stage_config(CFG_READ, 25, '0);
      tick();
      wait_idle();
      send(3, 25, 7, 32'd1, 32'd1, 8'h22);
      idle(distance);
      stage_config(CFG_WRITE_HI, 25, 32'd7);
      tick();
      wait_idle();
      read_entry(25, value);
    end
  endtask

  // Program writes between enqueue and grant

  task automatic progwrite_case(input int family, input int offset, input logic [31:0] old_word,
                                input logic [31:0] new_word, input bit old_loaded);
    logic [63:0] start_value;
    logic [63:0] value;
    logic [31:0] words [3][2];
    string names [3] = '{"old/old", "old/new", "new/new"};
    int matched;
    int last;
    apply_reset(1'b0);
    load_program(7, inc_both_new_hi);
    if (old_loaded) load_program(13, old_word);
    write_entry(30, {32'h0000_0100, 32'd10});
    tick();
    if (family == 1) begin
      fill_slots(2, 660);
      send(2, 30, 7, 32'd1, 32'd1, 8'h70);
      tick();
    end
    recorded_rsp.delete();
    record_rsp = 1'b1;
    last = family == 0 ? 3 : 14;
    for (int now = -3; now <= last; now++) begin
      if (now == 0) begin
        send(0, 30, 13, 32'd3, 32'h20, 8'h71);
        send(1, 30, 13, 32'd5, 32'h40, 8'h72);
      end
      if (now == offset) stage_config(CFG_PROG_WRITE, 13, new_word);
      if (family == 1 && now == 8) hold_credit[2] = 1'b0;
      tick();
    end
    wait_idle();
    record_rsp = 1'b0;
    read_entry(30, value);

    // Each request saw the old or the new program, never new before old
    words = '{'{old_loaded ? old_word : PROG_UNLOADED, old_loaded ? old_word : PROG_UNLOADED},
              '{old_loaded ? old_word : PROG_UNLOADED, new_word}, '{new_word, new_word}};
    start_value = {32'h0000_0100, 32'd10};
    if (family == 1) start_value = {32'h0000_0101, 32'd11};
    matched = -1;
    for (int k = 2; k >= 0; k--) begin
      logic [63:0] entry;
      logic [31:0] first;
      logic [31:0] second;
      first = run_program(words[k][0], start_value, 32'd3, 32'h20, entry);
      second = run_program(words[k][1], entry, 32'd5, 32'h40, entry);
      if (recorded_rsp.exists(8'h71) && recorded_rsp.exists(256 + 8'h72) && recorded_rsp[8'h71] == first
          && recorded_rsp[256 + 8'h72] == second && value == entry) matched = k;
    end
    if (matched < 0) begin
      fail($sformatf("program write at offset %0d (%s pair): responses %08h and %08h, entry %016h fit no order of old and new program",
                     offset, family == 0 ? "free" : "held", recorded_rsp.exists(8'h71) ? recorded_rsp[8'h71] : 32'hx,
                     recorded_rsp.exists(256 + 8'h72) ? recorded_rsp[256 + 8'h72] : 32'hx, value));
    end else begin
      $display("progwrite %s pair, write at offset %0d: %s", family == 0 ? "free" : "held", offset, names[matched]);
    end
  endtask

  // Program write while a request waits in the port register behind a full queue
  task automatic port_register_case(input int offset, input bit leads, input logic [31:0] old_word,
                                    input logic [31:0] new_word);
    logic [63:0] value;
    apply_reset(1'b0);
    load_program(7, inc_both_new_hi);
    load_program(13, old_word);
    write_entry(31, {32'h0000_0200, 32'd20});
    for (int e = 32; e < 35; e++) write_entry(e, 64'd0);
    tick();
    fill_slots(0, 680);
    if (!leads) fill_slots(1, 700);

    // Three ahead of it fill the queue
    for (int e = 32; e < 35; e++) begin
      send(0, e, 7, 32'd1, 32'd1, 8'h80 + e);
      tick();
    end
    send(0, 31, 13, 32'd3, 32'd6, 8'h90);
    for (int now = 0; now < 8; now++) begin
      if (now == offset) stage_config(CFG_PROG_WRITE, 13, new_word);
      tick();
    end

    // It meets a head of port 1 on its entry and must go alone
    if (leads) begin
      for (int i = 0; i < 3; i++) begin
        release_one[0] = 1'b1;
        tick();
        idle(3);
      end
      send(1, 31, 13, 32'd5, 32'd9, 8'h91);
      tick();
      idle(4);
      hold_credit[0] = 1'b0;
    end else begin
      send(1, 31, 13, 32'd5, 32'd9, 8'h91);
      tick();
      hold_credit[0] = 1'b0;
      idle(12);
      hold_credit[1] = 1'b0;
    end
    wait_idle();
    read_entry(31, value);
  endtask

  // A write to each program slot just after a request that names it
  task automatic program_slot_sweep();
    logic [63:0] value;
    write_entry(36, {32'h0000_0300, 32'h0000_00F0});
    tick();
    for (int number = 0; number < PROGRAMS; number++) begin
      for (int offset = 0; offset < 3; offset++) begin
        load_program(number, add_lo_new);
        tick();
        for (int now = 0; now <= offset; now++) begin
          if (now == 0) send(number % PORTS, 36, number, 32'h0000_0011, 32'd0, number);
          if (now == offset) stage_config(CFG_PROG_WRITE, number, set_lo_old);
          tick();
        end
        wait_idle();
      end
    end
    read_entry(36, value);
  endtask

  task automatic test_progwrite();
    logic [31:0] old_words [4];
    logic [31:0] new_words [4];
    bit old_loaded [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
    old_words = '{add_lo_old, add_lo_old, add_lo_old, max_lo_new};
    new_words = '{set_lo_old, add_hi_old_hi, add_lo_new, xor_lo_new};
    for (int k = 0; k < 4; k++) begin
      for (int offset = -3; offset <= 3; offset++) progwrite_case(0, offset, old_words[k], new_words[k], old_loaded[k]);
    end
    for (int k = 0; k < 4; k += 2) begin
      for (int offset = -3; offset <= 14; offset++) progwrite_case(1, offset, old_words[k], new_words[k], old_loaded[k]);
    end
    for (int offset = -1; offset <= 3; offset++) begin
      port_register_case(offset, 1'b0, add_lo_new, add_lo_new);
      port_register_case(offset, 1'b1, add_lo_new, or_lo_new);
      port_register_case(offset, 1'b0, set_lo_old, add_lo_new);
    end
    program_slot_sweep();
  endtask

  // Configuration access

  task automatic config_phase(input logic [2:0] own_bank);
    int rows [3] = '{0, 127, 85};
    logic [63:0] value;
    stage_reset = 1'b1;
    tick();
    bank_id = own_bank;
    apply_reset(1'b0);
    load_directed_programs();

    // Every macro, first and last rows
    for (int m = 0; m < 8; m++) begin
      foreach (rows[r]) write_entry(m * 128 + rows[r], {32'hA500_0000 | 32'(m * 128 + rows[r]), ~32'(m * 128 + rows[r])});
    end
    tick();
    for (int m = 0; m < 8; m++) begin
      foreach (rows[r]) read_entry(m * 128 + rows[r], value);
    end

    // Reads every other cycle, writes every cycle
    for (int i = 0; i < 8; i++) begin
      stage_config(CFG_READ, i * 128 + 85, '0);
      tick();
      tick();
    end
    for (int i = 0; i < 8; i++) begin
      stage_config(i % 2 ? CFG_WRITE_HI : CFG_WRITE_LO, i * 128 + 127, 32'h1234_5670 + 32'(i));
      tick();
    end
    idle(8);
    for (int m = 0; m < 8; m++) read_entry(m * 128 + 127, value);

    // Other banks are ignored
    for (int other = 0; other < 8; other++) begin
      if (3'(other) == own_bank) continue;
      stage_config(CFG_WRITE_LO, 0, 32'hBAD0_0000 | 32'(other));
      stage_cfg_bank = 3'(other);
      tick();
      stage_config(CFG_WRITE_HI, 0, 32'hBAD1_0000 | 32'(other));
      stage_cfg_bank = 3'(other);
      tick();
      stage_config(CFG_READ, 0, '0);
      stage_cfg_bank = 3'(other);
      tick();
      idle(7);
    end
    expect_entry(0, {32'hA500_0000, ~32'd0}, "configuration for other banks");

    // An operation for another bank still takes the grant slot
    write_entry(3, 64'd0);
    tick();
    send(0, 3, 7, 32'd1, 32'd1, 8'h01);
    tick();
    stage_config(CFG_READ, 3, '0);
    stage_cfg_bank = own_bank + 3'd1;
    send(1, 3, 7, 32'd1, 32'd1, 8'h02);
    tick();
    wait_idle();

    // Program writes ignore the bank and the upper address bits
    stage_config(CFG_PROG_WRITE, 10'h3C0 | 14, add_lo_new);
    stage_cfg_bank = own_bank ^ 3'd5;
    tick();
    tick();
    write_entry(5, {32'd0, 32'd40});
    tick();
    send(2, 5, 14, 32'd2, 32'd0, 8'h03);
    tick();
    wait_idle();
    expect_entry(5, {32'd0, 32'd42}, "program write to another bank number");

    // Configuration against data requests on one entry
    for (int distance = 0; distance < 3; distance++) begin
      write_entry(6, {32'd6, 32'd6});
      tick();
      send(3, 6, 7, 32'd1, 32'd1, 8'h10);
      if (distance > 0) begin
        idle(distance);
      end
      stage_config(CFG_READ, 6, '0);
      tick();
      send(2, 6, 1, 32'd4, 32'd0, 8'h11);
      stage_config(CFG_WRITE_LO, 6, 32'd100);
      tick();
      stage_config(CFG_WRITE_HI, 6, 32'd200);
      send(1, 6, 7, 32'd1, 32'd1, 8'h12);
      tick();
      wait_idle();
      read_entry(6, value);
    end
  endtask

  task automatic test_config();
    config_phase(3'd5);
    config_phase(3'd2);
  endtask

  // Core reset in mid-traffic

  task automatic random_traffic(input int cycles, input int entries, input int programs);
    for (int i = 0; i < cycles; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (chance(3)) hold_credit[p] = !hold_credit[p];
        if (queue_credit[p] > 0 && chance(50)) begin
          int entry;
          entry = random_below(entries);
          if (entry_is_known(entry)) send(p, entry, random_below(programs), random_operand(), random_operand(), random_word());
        end
      end
      if (chance(5) && read_allowed()) stage_config(CFG_READ, random_below(entries), '0);
      tick();
    end
  endtask

  task automatic resolve_entries(input int entries);
    logic [63:0] value;
    for (int e = 0; e < entries; e++) begin
      if (!entry_is_known(e)) read_entry(e, value);
    end
  endtask

  function automatic int known_entry(input int entries);
    for (int e = 0; e < entries; e++) if (entry_is_known(e)) return e;
    return -1;
  endfunction

  task automatic test_reset();
    logic [63:0] value;
    int entry;
    load_directed_programs();
    for (int e = 0; e < 32; e++) write_entry(e, {32'(e * 3), 32'(e * 5)});
    tick();
    for (int round = 0; round < 8; round++) begin
      random_traffic(30 + random_below(40), 32, 16);

      // Reset at a chosen point
      case (round % 4)
        1: begin
          for (int p = 0; p < PORTS; p++) if (queue_credit[p] > 0) send(p, 7, 0, 32'(p + 1), 32'd0, 8'h80 + p);
          tick();
          idle(round / 2);
        end
        2: begin
          stage_config(CFG_READ, 9, '0);
          tick();
          idle(round / 3);
        end
        3: begin
          fill_slots(round % PORTS, 700);
          for (int i = 0; i < 3; i++) begin
            if (queue_credit[round % PORTS] > 0) send(round % PORTS, 11, 7, 32'd1, 32'd1, i);
            tick();
          end
        end
        default: ;
      endcase
      release_holds();
      apply_reset(1'b1);

      // First cycle after reset
      entry = known_entry(32);
      case (round % 4)
        0: send(round % PORTS, entry, 1, 32'd9, 32'd9, 8'h90);
        1: stage_config(CFG_WRITE_LO, entry, 32'h0BAD_CAFE);
        2: begin
          for (int p = 0; p < PORTS; p++) send(p, entry, 0, 32'(p + 1), 32'd0, 8'h91);
        end
        default: stage_config(CFG_PROG_WRITE, 0, add_lo_old);
      endcase
      tick();
      if (round % 4 == 3) begin
        for (int p = 0; p < PORTS; p++) send(p, entry, 0, 32'(p + 1), 32'd0, 8'h92);
        tick();
      end
      wait_idle();
      resolve_entries(32);
      read_entry(entry, value);
      load_directed_programs();
    end
    for (int e = 0; e < 32; e++) read_entry(e, value);
  endtask

  // Compares decided at each bit position, one request at a time
  task automatic compare_sweep(input int entry);
    logic [2:0] returns [3] = '{RET_COND, RET_NEW_LO, RET_NEW_HI};
    for (int r = 0; r < 3; r++) begin
      load_program(r, make_program(COND_ULT, 0, 0, UPD_UMIN, UPD_UMAX, UPD_ADD, UPD_SUB, 0, 1, returns[r]));
      load_program(3 + r, make_program(COND_SGE, 1, 1, UPD_SUB, UPD_ADD, UPD_UMAX, UPD_UMIN, 0, 1, returns[r]));
    end
    tick();
    for (int position = 0; position < 32; position++) begin
      for (int k = 0; k < 12; k++) begin
        logic [31:0] upper;
        logic [31:0] compared;
        logic [31:0] operand;
        logic [31:0] other;
        logic [31:0] partner;
        bit high;
        upper = random_word() & ~ones_below(position + 1);
        compared = upper | (k < 6 ? 32'd1 << position : 32'd0) | (random_word() & ones_below(position));
        operand = upper | (k < 6 ? 32'd0 : 32'd1 << position) | ((chance(50) ? ~compared : random_word()) & ones_below(position));
        other = random_word();
        partner = carry_partner(other, carry_start(other));
        high = k % 6 >= 3;
        write_entry(entry, high ? {compared, other} : {other, compared});
        if (high) send(k % PORTS, entry, k % 6, partner, operand, position);
        else send(k % PORTS, entry, k % 6, operand, partner, position);
        tick();
      end
    end
    wait_idle();
  endtask

  // Random traffic from four ports

  task automatic test_random();
    int own [PORTS][16];
    int shared [8];
    int shared_programs [6] = '{8, 9, 10, 11, 14, 12};
    logic [63:0] value;
    for (int n = 0; n < 8; n++) load_program(n, random_program());
    load_program(8, add_lo_old);
    load_program(9, min_hi_new);
    load_program(10, max_lo_new);
    load_program(11, or_hi_old);
    load_program(14, add_lo_new);
    load_program(15, random_program());
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        own[p][k] = ((k % 8) << 7) | ((k / 8) << 4) | p;
        write_entry(own[p][k], {random_word(), random_word()});
      end
    end
    for (int k = 0; k < 8; k++) begin
      shared[k] = (k << 7) | 8 | (k % 2);
      write_entry(shared[k], {random_operand(), random_operand()});
    end
    tick();

    for (int i = 0; i < 2500; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (chance(2)) hold_credit[p] = !hold_credit[p];
        if (queue_credit[p] > 0 && chance(55)) begin
          if (chance(70)) send(p, own[p][random_below(16)], random_below(16), random_operand(), random_operand(), i);
          else send(p, shared[random_below(8)], shared_programs[random_below(6)], random_operand(), random_operand(), i);
        end
      end
      if (i % 40 == 7) stage_config(CFG_READ, chance(50) ? shared[random_below(8)] : own[random_below(PORTS)][random_below(16)], '0);
      if (i % 40 == 21) stage_config(chance(50) ? CFG_WRITE_LO : CFG_WRITE_HI, own[random_below(PORTS)][random_below(16)], random_operand());
      if (i % 150 == 77) stage_config(CFG_PROG_WRITE, random_below(8), random_program());
      tick();
    end
    wait_idle();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) read_entry(own[p][k], value);
    end
    for (int k = 0; k < 8; k++) read_entry(shared[k], value);
    compare_sweep(shared[0]);
  endtask

  // Run

  initial begin
    int seed;
    int bank;
    cycle = 0;
    errors = 0;
    judging = 1'b0;
    exact = 1'b1;
    record_rsp = 1'b0;
    beat_number = 0;
    last_read_cycle = -10;
    model_in_reset = 1'b0;
    stage_reset = 1'b1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    rsp_credit = '0;
    cfg_valid = 1'b0;
    cfg_bank = '0;
    cfg_op = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_index[p] = '0;
      req_prog[p] = '0;
      req_opa[p] = '0;
      req_opb[p] = '0;
      req_tag[p] = '0;
      hold_credit[p] = 1'b0;
      queue_credit[p] = QUEUE_DEPTH;
      owed_credit[p] = 0;
      rsp_window[p] = RSP_CREDITS;
      rsp_seen_since_reset[p] = 1'b0;
      last_rsp_data[p] = '0;
      last_rsp_tag[p] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_value[e] = '0;
      lo_known[e] = 1'b0;
      hi_known[e] = 1'b0;
    end
    clear_stage();
    clear_counts();
    model_reset();
    define_programs();
    started = 1'b1;

    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    case (test_name)
      "cases": bank = 0;
      "order": bank = 1;
      "forward": bank = 2;
      "credits": bank = 3;
      "progwrite": bank = 4;
      "config": bank = 5;
      "random": bank = 6;
      default: bank = 7;
    endcase
    void'($value$plusargs("bank=%d", bank));
    bank_id = 3'(bank);

    apply_reset(1'b0);
    case (test_name)
      "cases": test_cases();
      "random": test_random();
      "order": test_order();
      "forward": test_forward();
      "progwrite": test_progwrite();
      "config": test_config();
      "reset": test_reset();
      "credits": test_credits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    $display("%s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
