// Shkhara-SFB testbench

`timescale 1ns/1ps

module sfb_tb;

  import sfb_ref_pkg::*;

  // Register indices
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_QUIET_CYCLES = 8'h01;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ID = 8'h04;
  localparam logic [7:0] REG_PARAMS = 8'h05;
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h10;
  localparam logic [7:0] REG_CREDIT_COUNT = 8'h20;
  localparam logic [7:0] REG_COUNTERS = 8'h50;

  localparam logic [31:0] BLOCK_ID = 32'h5FB00100;
  localparam int QUIET_DEFAULT = 1024;

  // Far-die answer policies per line
  localparam int POLICY_AUTO = 0;
  localparam int POLICY_HOLD = 1;
  localparam int POLICY_ACK = 2;
  localparam int POLICY_RETRY_THEN_ACK = 3;
  localparam int POLICY_RETRY_ALL = 4;
  localparam int POLICY_DECLINE = 5;

  // Far-die answers for POLICY_AUTO
  localparam int MODE_ACK = 0;
  localparam int MODE_DECLINE = 1;
  localparam int MODE_MIX = 2;

  localparam int TAG_MEASURE = 1000000;

  // The pipeline allowance taken off the tracker's round-trip coverage (entries x 8/3)
  localparam int PIPELINE_ALLOWANCE = 42;

  // Lowest decline-all rate at any START moment, lines per flit
  localparam real DECLINE_RATE_FLOOR = 3.0;

  string counter_name[COUNTERS] = '{"LINES_ACCEPTED", "LINES_ISSUED", "LINES_REISSUED",
                                    "FLITS_SENT", "ACKS", "RETRIES", "DECLINES", "FABRIC_WRITES",
                                    "UNEXPECTED_RESPONSES", "CREDIT_OVERFLOWS", "DROPPED_BEATS"};

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_req_valid = 1'b0;
  wire          fab_req_ready;
  logic [41:0]  fab_req_addr = '0;
  logic [3:0]   fab_req_target = '0;
  logic         fab_req_class = 1'b0;
  logic         fab_req_last = 1'b0;
  logic [255:0] fab_req_data = '0;
  wire          fab_wr_valid;
  logic         fab_wr_ready = 1'b0;
  wire  [41:0]  fab_wr_addr;
  wire          fab_wr_last;
  wire  [255:0] fab_wr_data;
  wire          d2d_tx_valid;
  logic         d2d_tx_ready = 1'b0;
  wire          d2d_tx_start;
  wire  [255:0] d2d_tx_data;
  logic         d2d_rx_valid = 1'b0;
  logic [63:0]  d2d_rx_data = '0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  shkhara_sfb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (fab_req_addr),
    .fab_req_target (fab_req_target),
    .fab_req_class  (fab_req_class),
    .fab_req_last   (fab_req_last),
    .fab_req_data   (fab_req_data),
    .fab_wr_valid   (fab_wr_valid),
    .fab_wr_ready   (fab_wr_ready),
    .fab_wr_addr    (fab_wr_addr),
    .fab_wr_last    (fab_wr_last),
    .fab_wr_data    (fab_wr_data),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_ready   (d2d_tx_ready),
    .d2d_tx_start   (d2d_tx_start),
    .d2d_tx_data    (d2d_tx_data),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_data    (d2d_rx_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sfb_ref model = new();

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  longint cycle = 0;
  bit started = 0;
  int entries = 256;
  int overflow_slots = 96;

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register clock at 10 ns, offset by a fraction of the core period so the edges never line up
  initial begin
    #3.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = random32();
    end
    return data;
  endfunction

  function automatic logic [41:0] random_addr();
    logic [63:0] value;
    value = {random32(), random32()};
    return value[41:0];
  endfunction

  // Pick any target but 5
  function automatic logic [3:0] other_target();
    int target;
    target = random_below(15);
    return 4'(target >= 5 ? target + 1 : target);
  endfunction

  // Address with the same tag set as base, one for each index below 4096
  function automatic logic [41:0] same_set_addr(logic [41:0] base, int index);
    logic [41:0] addr;
    logic [5:0] low;
    logic [5:0] high;
    low = 6'(index);
    high = 6'(index >> 6);
    addr = base;
    addr[5:0] = addr[5:0] ^ low;
    addr[11:6] = addr[11:6] ^ low;
    addr[17:12] = addr[17:12] ^ high;
    addr[23:18] = addr[23:18] ^ high;
    return addr;
  endfunction

  function automatic void fail(string message);
    model.now = cycle;
    model.fail(message);
  endfunction

  // Fabric request driver
  typedef struct {
    logic [41:0]  addr;
    logic [3:0]   target;
    logic         line_class;
    logic [511:0] data;
    int           gap;
    int           mid_gap;
    longint       at_cycle;
    bit           stray;
    int           tag;
    int           policy;
    int           serial;
  } request_t;

  request_t request_queue[$];
  request_t request_now;
  int request_phase = 0;
  int request_wait = 0;
  int request_line = 0;
  bit request_pause = 0;
  int serial_next = 0;
  int serial_line[int];

  function automatic int push_line(logic [41:0] addr, logic [3:0] target, int policy = POLICY_AUTO,
                                   int tag = 0, int gap = 0, int mid_gap = 0, longint at_cycle = 0);
    request_t item;
    item.addr = addr;
    item.target = target;
    item.line_class = 1'b0;
    item.data = random_line();
    item.gap = gap;
    item.mid_gap = mid_gap;
    item.at_cycle = at_cycle;
    item.stray = 1'b0;
    item.tag = tag;
    item.policy = policy;
    item.serial = serial_next;
    serial_next++;
    request_queue.push_back(item);
    return item.serial;
  endfunction

  // Offer a lone beat with last set where a first beat is expected
  function automatic void push_stray_first(logic [41:0] addr, logic [255:0] data);
    request_t item;
    item.addr = addr;
    item.target = 4'd0;
    item.line_class = 1'b0;
    item.data = {data, 256'd0};
    item.gap = 0;
    item.mid_gap = 0;
    item.at_cycle = 0;
    item.stray = 1'b1;
    item.tag = 0;
    item.policy = POLICY_AUTO;
    item.serial = serial_next;
    serial_next++;
    request_queue.push_front(item);
  endfunction

  function automatic int line_of(int serial);
    return serial_line.exists(serial) ? serial_line[serial] : -1;
  endfunction

  function automatic bit request_idle();
    return request_queue.size() == 0 && request_phase == 0;
  endfunction

  // Far-die model
  typedef struct {
    longint due;
    int     entry;
    int     code;
    int     target;
    int     epoch;
    int     id;
    bit     exact;
  } answer_t;

  typedef struct {
    int     target;
    int     amount;
    bit     credit_class;
    longint at_cycle;
  } credit_t;

  answer_t answer_queue[$];
  answer_t answer_staged;
  bit answer_staged_valid = 0;
  credit_t credit_queue[$];
  int held_lines[$];
  int far_mode = MODE_ACK;
  int round_trip = 40;
  int round_trip_jitter = 0;
  int mix_retry_pct = 0;
  int mix_decline_pct = 0;
  int limit_plan[16] = '{default: 0};
  int buffer_limit[16] = '{default: 0};
  int buffers_used[16] = '{default: 0};
  int credit_pending[16] = '{default: 0};
  int old_credit[16] = '{default: 0};
  bit credit_hold[16] = '{default: 0};
  int lines_received[16] = '{default: 0};
  longint credit_cycle[16] = '{default: 0};
  int buffers_peak[16] = '{default: 0};
  int credit_turn = 0;
  longint first_answer_cycle = -1;
  bit credit_with_answer = 0;
  int credit_batch = 0;
  int credit_batch_delay = 0;
  credit_t credit_late[$];

  function automatic int far_code(int id);
    int sends;
    int roll;
    sends = model.lines[id].sends;
    case (model.lines[id].policy)
      POLICY_HOLD: return -1;
      POLICY_ACK: return CODE_ACK;
      POLICY_RETRY_THEN_ACK: return sends <= 3 ? CODE_RETRY : CODE_ACK;
      POLICY_RETRY_ALL: return CODE_RETRY;
      POLICY_DECLINE: return CODE_DECLINE;
      default: begin
        if (far_mode == MODE_DECLINE) begin
          return CODE_DECLINE;
        end
        if (far_mode == MODE_MIX) begin
          roll = random_below(100);
          if (roll < mix_retry_pct) begin
            return CODE_RETRY;
          end
          if (roll < mix_retry_pct + mix_decline_pct) begin
            return CODE_DECLINE;
          end
        end
        return CODE_ACK;
      end
    endcase
  endfunction

  function automatic void schedule_answer(int id, int code, longint due, bit exact);
    answer_t answer;
    answer.due = due;
    answer.entry = model.lines[id].entry;
    answer.code = code;
    answer.target = model.lines[id].target;
    answer.epoch = model.epoch;
    answer.id = id;
    answer.exact = exact;
    answer_queue.push_back(answer);
  endfunction

  // Take a line into a far-die buffer and plan its answer one round trip after its header beat
  function automatic void far_receive(int id);
    int target;
    int code;
    target = model.lines[id].target;
    if (buffers_used[target] >= buffer_limit[target]) begin
      fail($sformatf("%s sent with all %0d buffers of target %0d in use", model.describe(id),
                     buffer_limit[target], target));
    end
    buffers_used[target]++;
    if (buffers_used[target] > buffers_peak[target]) begin
      buffers_peak[target] = buffers_used[target];
    end
    lines_received[target]++;
    code = far_code(id);
    if (code < 0) begin
      held_lines.push_back(id);
    end else begin
      schedule_answer(id, code, cycle + round_trip + random_below(round_trip_jitter + 1), 1'b0);
    end
  endfunction

  function automatic void release_held(int code, int policy = POLICY_AUTO);
    foreach (held_lines[i]) begin
      model.lines[held_lines[i]].policy = policy;
      schedule_answer(held_lines[i], code, cycle + 2 + i, 1'b0);
    end
    held_lines.delete();
  endfunction

  // Answer one held line so that the bridge samples it in the given cycle
  function automatic void answer_at(int id, int code, longint at_cycle);
    foreach (held_lines[i]) begin
      if (held_lines[i] == id) begin
        held_lines.delete(i);
        model.lines[id].policy = POLICY_AUTO;
        schedule_answer(id, code, at_cycle, 1'b1);
        return;
      end
    end
    fail($sformatf("%s is not held by the far die", model.describe(id)));
  endfunction

  // Return withheld credits at a given cycle (0 for the next free beat)
  function automatic void return_credit(int target, int amount, longint at_cycle = 0);
    credit_t credit;
    credit_pending[target] -= amount;
    credit.target = target;
    credit.amount = amount;
    credit.credit_class = 1'b0;
    credit.at_cycle = at_cycle;
    credit_queue.push_back(credit);
  endfunction

  // Hold a batch of returns for up to credit_batch_delay cycles
  function automatic void queue_late_credit(int target, int amount);
    credit_t credit;
    credit_pending[target] -= amount;
    credit.target = target;
    credit.amount = amount;
    credit.credit_class = 1'b0;
    credit.at_cycle = cycle + 2 + random_below(credit_batch_delay + 1);
    credit_late.push_back(credit);
  endfunction

  // Send a credit return that frees no buffer
  function automatic void inject_credit(int target, int amount, bit credit_class);
    credit_t credit;
    credit.target = target;
    credit.amount = amount;
    credit.credit_class = credit_class;
    credit.at_cycle = 0;
    credit_queue.push_back(credit);
  endfunction

  // Send a response that the bridge must count as unexpected
  function automatic void inject_response(int entry, int code);
    answer_t answer;
    answer.due = cycle + 2;
    answer.entry = entry;
    answer.code = code;
    answer.target = 0;
    answer.epoch = model.epoch;
    answer.id = -1;
    answer.exact = 1'b0;
    answer_queue.push_back(answer);
  endfunction

  function automatic bit far_idle();
    return answer_queue.size() == 0 && credit_queue.size() == 0 && credit_late.size() == 0 && !answer_staged_valid;
  endfunction

  // Transmit monitor state
  int transmit_ready_pct = 100;
  bit transmit_ready_d1 = 0;
  bit transmit_ready_d2 = 0;
  bit transmit_prev_valid = 0;
  bit transmit_prev_ready = 0;
  bit transmit_prev_start = 0;
  logic [255:0] transmit_prev_data = '0;
  int flit_beat = 0;
  int flit_lines = 0;
  int flit_ids[3] = '{default: 0};
  longint flit_start_log[$];
  int flit_lines_log[$];
  int flit_tag_log[$];
  int flit_unsent_log[$];
  int reissue_log[$];
  bit trace_flits = 0;
  longint fabric_idle_cycles = 0;
  longint ingress_hold_cycles = 0;
  int flit_live_log[$];
  int flit_ready_log[$];
  int flit_funded_log[$];
  int flit_age_log[$];
  int latency_max = -1;
  int latency_count = 0;

  // Fabric model state
  int fabric_ready_pct = 100;
  bit fabric_hold_last = 0;
  longint fabric_release_cycle = 0;
  bit fabric_have_beat0 = 0;
  logic [41:0] fabric_addr = '0;
  logic [255:0] fabric_data0 = '0;
  longint fabric_last_cycle = -1;
  bit fabric_prev_valid = 0;
  bit fabric_prev_ready = 0;
  bit fabric_prev_last = 0;
  logic [41:0] fabric_prev_addr = '0;
  logic [255:0] fabric_prev_data = '0;
  bit fabric_beat1_due = 0;
  bit fabric_beat1_late = 0;
  longint fabric_beat0_cycle = 0;
  int fabric_lines = 0;
  int fabric_beat_gaps = 0;
  longint fabric_gap_worst = 0;

  int reset_low_edges = 0;
  int reset_active_edges = 0;
  longint reset_release_cycle = 0;
  longint watchdog_cycles = 150000;

  // Link restart on rst_n
  function automatic void link_restart();
    model.restart(cycle);
    model.retry_limit = 3;
    started = 1'b0;
    for (int t = 0; t < 16; t++) begin
      credit_pending[t] = 0;
      credit_hold[t] = 1'b0;
      buffer_limit[t] = 16;
    end
    credit_queue.delete();
    credit_late.delete();
    foreach (held_lines[i]) begin
      buffers_used[model.lines[held_lines[i]].target]--;
    end
    held_lines.delete();
    flit_beat = 0;
    transmit_prev_valid = 1'b0;
    fabric_have_beat0 = 1'b0;
    fabric_beat1_due = 1'b0;
    fabric_beat1_late = 1'b0;
    fabric_prev_valid = 1'b0;
  endfunction

  // Apply the receive beat that the bridge samples now
  function automatic void take_receive();
    if (!answer_staged_valid) begin
      return;
    end
    answer_staged_valid = 1'b0;
    if (answer_staged.epoch == model.epoch) begin
      model.response(answer_staged.entry, answer_staged.code, cycle);
      if (first_answer_cycle < 0) begin
        first_answer_cycle = cycle;
      end
    end
  endfunction

  function automatic void take_request();
    if (trace_flits && started && model.count[COUNT_ACCEPTED] > 0) begin
      if (fab_req_ready && !fab_req_valid && !request_idle()) begin
        if (fabric_idle_cycles == 0) begin
          $display("[%0d] fab_req idle with ready high and %0d lines queued", cycle, request_queue.size());
        end
        fabric_idle_cycles++;
      end
      if (!fab_req_ready && fab_req_valid) begin
        ingress_hold_cycles++;
      end
    end
    if (!(fab_req_valid && fab_req_ready)) begin
      return;
    end
    if (request_phase == 2) begin
      if (request_now.stray) begin
        model.dropped_beat();
        request_phase = 0;
      end else begin
        request_line = model.accept(request_now.addr, request_now.target, request_now.data,
                                    request_now.tag, request_now.policy, cycle);
        serial_line[request_now.serial] = request_line;
        request_phase = 3;
        request_wait = request_now.mid_gap;
      end
    end else if (request_phase == 4) begin
      request_phase = 0;
    end
  endfunction

  // Credits the bridge holds for a target, as far as the far die can tell
  function automatic int credit_left(int target);
    return buffer_limit[target] - buffers_used[target] - credit_pending[target];
  endfunction

  // Hold a target's returns and use up its credits with lines that the far die acknowledges
  task automatic spend_credits(input int target);
    int serials[$];
    int amount;
    credit_hold[target] = 1'b1;
    amount = credit_left(target);
    for (int i = 0; i < amount; i++) begin
      serials.push_back(push_line(random_addr(), 4'(target), POLICY_ACK));
    end
    foreach (serials[i]) begin
      wait_line_state(serials[i], LINE_DONE, 1000);
    end
  endtask

  // Count unsent lines that no older write to their line holds back, and those with credit
  function automatic void waiting_census(output int ready, output int funded, output int age);
    ready = 0;
    funded = 0;
    age = 0;
    foreach (model.lines[i]) begin
      if (model.lines[i].state == LINE_WAITING && model.lines[i].epoch == model.epoch &&
          (model.lines[i].older < 0 || !model.is_live(model.lines[i].older))) begin
        ready++;
        if (credit_left(model.lines[i].target) > 0) begin
          funded++;
        end
        if (cycle - model.lines[i].accept_cycle > age) begin
          age = int'(cycle - model.lines[i].accept_cycle);
        end
      end
    end
  endfunction

  // Check one flit header and hand its lines to the far die
  function automatic void take_header();
    logic [63:0] field;
    int id;
    flit_lines = 0;
    for (int k = 0; k < 3; k++) begin
      field = d2d_tx_data[64*k +: 64];
      flit_ids[k] = -1;
      if (field[0]) begin
        if (k != flit_lines) begin
          fail($sformatf("flit header slot %0d valid after an empty slot", k));
        end
        flit_lines++;
        if (field[63:57] != 7'd0) begin
          fail($sformatf("flit header slot %0d has reserved bits %h", k, field[63:57]));
        end
        id = model.header(field[42:1], field[46:43], int'(field[54:47]), field[55], field[56], cycle);
        flit_ids[k] = id;
        if (id >= 0) begin
          if (field[56]) begin
            reissue_log.push_back(id);
          end else if (model.lines[id].tag == TAG_MEASURE) begin
            latency_count++;
            $display("[%0d] lone line %h latency %0d cycles", cycle, model.lines[id].addr,
                     cycle - model.lines[id].accept_cycle);
            if (cycle - model.lines[id].accept_cycle > latency_max) begin
              latency_max = int'(cycle - model.lines[id].accept_cycle);
            end
          end
          far_receive(id);
        end
      end
    end
    if (d2d_tx_data[255:192] != '0) begin
      fail("flit header bits 255:192 are not zero");
    end
    if (flit_lines == 0) begin
      fail("flit with no line");
    end
    model.flit(cycle);
    flit_start_log.push_back(cycle);
    flit_lines_log.push_back(flit_lines);
    flit_unsent_log.push_back(model.unsent);
    flit_tag_log.push_back(flit_ids[0] >= 0 ? model.lines[flit_ids[0]].tag : -1);
    if (trace_flits) begin
      int ready;
      int funded;
      int age;
      waiting_census(ready, funded, age);
      flit_live_log.push_back(model.live);
      flit_ready_log.push_back(ready);
      flit_funded_log.push_back(funded);
      flit_age_log.push_back(age);
    end
  endfunction

  function automatic void take_transmit();
    int slot;

    // Check that a beat waiting for ready holds
    if (transmit_prev_valid && !transmit_prev_ready) begin
      if (!d2d_tx_valid) begin
        fail("d2d_tx_valid fell before the beat was taken");
      end else if (d2d_tx_data !== transmit_prev_data || d2d_tx_start !== transmit_prev_start) begin
        fail("d2d_tx beat changed while waiting for ready");
      end
    end

    // Check for a bubble inside a flit with ready held high
    if (flit_beat != 0 && !d2d_tx_valid && transmit_ready_d1 && transmit_ready_d2) begin
      fail($sformatf("bubble before beat %0d of a flit with d2d_tx_ready high", flit_beat));
    end
    if (d2d_tx_valid && !started) begin
      fail("d2d_tx_valid before START");
    end

    if (d2d_tx_valid && d2d_tx_ready) begin
      if (flit_beat == 0) begin
        if (!d2d_tx_start) begin
          fail("first beat of a flit without d2d_tx_start");
        end
        take_header();
      end else begin
        if (d2d_tx_start) begin
          fail($sformatf("d2d_tx_start on beat %0d of a flit", flit_beat));
        end
        if (flit_beat <= 6) begin
          slot = (flit_beat - 1) / 2;
          if (slot < flit_lines) begin
            if (flit_ids[slot] >= 0) begin
              model.data_check(flit_ids[slot], (flit_beat - 1) % 2, d2d_tx_data);
            end
          end else if (d2d_tx_data != '0) begin
            fail($sformatf("empty slot %0d of a flit carries data", slot));
          end
        end else if (d2d_tx_data != '0) begin
          fail("beat 7 of a flit is not zero");
        end
      end
      flit_beat = (flit_beat + 1) % 8;
    end

    transmit_prev_valid = d2d_tx_valid;
    transmit_prev_ready = d2d_tx_ready;
    transmit_prev_start = d2d_tx_start;
    transmit_prev_data = d2d_tx_data;
    transmit_ready_d2 = transmit_ready_d1;
    transmit_ready_d1 = d2d_tx_ready;
  endfunction

  function automatic void take_fabric();

    // Check that a beat waiting for ready holds
    if (fabric_prev_valid && !fabric_prev_ready) begin
      if (!fab_wr_valid) begin
        fail("fab_wr_valid fell before the beat was taken");
      end else if (fab_wr_addr !== fabric_prev_addr || fab_wr_data !== fabric_prev_data ||
                   fab_wr_last !== fabric_prev_last) begin
        fail("fab_wr beat changed while waiting for ready");
      end
    end
    if (fab_wr_valid && !started) begin
      fail("fab_wr_valid before START");
    end

    // Fail a line whose beat 1 is not presented in the cycle after beat 0 is accepted
    if (fabric_beat1_due) begin
      fabric_beat1_due = 1'b0;
      if (!(fab_wr_valid && fab_wr_last)) begin
        fabric_beat_gaps++;
        fabric_beat1_late = 1'b1;
        fail($sformatf("fab_wr beat 1 of the write to %h not presented in the cycle after beat 0 was accepted",
                       fabric_addr));
      end
    end
    if (fabric_beat1_late && fab_wr_valid && fab_wr_last) begin
      fabric_beat1_late = 1'b0;
      if (cycle - fabric_beat0_cycle - 1 > fabric_gap_worst) begin
        fabric_gap_worst = cycle - fabric_beat0_cycle - 1;
      end
    end

    // Assemble whole writes
    if (fab_wr_valid && fab_wr_ready) begin
      if (!fabric_have_beat0) begin
        if (fab_wr_last) begin
          fail($sformatf("fabric write to %h starts with last set", fab_wr_addr));
        end else begin
          fabric_addr = fab_wr_addr;
          fabric_data0 = fab_wr_data;
          fabric_have_beat0 = 1'b1;
          fabric_beat1_due = 1'b1;
          fabric_beat0_cycle = cycle;
          fabric_lines++;
        end
      end else begin
        if (!fab_wr_last) begin
          fail($sformatf("second beat of the fabric write to %h without last", fabric_addr));
        end
        if (fab_wr_addr !== fabric_addr) begin
          fail($sformatf("fabric write beats to %h and %h", fabric_addr, fab_wr_addr));
        end
        model.fabric_write(fabric_addr, {fab_wr_data, fabric_data0}, cycle);
        fabric_have_beat0 = 1'b0;
        fabric_last_cycle = cycle;
      end
    end

    fabric_prev_valid = fab_wr_valid;
    fabric_prev_ready = fab_wr_ready;
    fabric_prev_last = fab_wr_last;
    fabric_prev_addr = fab_wr_addr;
    fabric_prev_data = fab_wr_data;
  endfunction

  function automatic void drive_request();
    if (!rst_n) begin
      if (request_phase == 1 || request_phase == 2) begin
        request_queue.push_front(request_now);
      end
      request_phase = 0;
      fab_req_valid <= 1'b0;
      return;
    end

    // Start the next line
    if (request_phase == 0 && !request_pause && request_queue.size() > 0) begin
      request_now = request_queue.pop_front();
      request_phase = 1;
      request_wait = request_now.gap;
    end

    // Present the first beat
    if (request_phase == 1) begin
      if (request_wait > 0) begin
        request_wait--;
      end else if (cycle + 1 >= request_now.at_cycle) begin
        fab_req_addr <= request_now.addr;
        fab_req_target <= request_now.target;
        fab_req_class <= request_now.line_class;
        fab_req_last <= request_now.stray;
        fab_req_data <= request_now.stray ? request_now.data[511:256] : request_now.data[255:0];
        request_phase = 2;
      end
    end

    // Present the second beat
    if (request_phase == 3) begin
      if (request_wait > 0) begin
        request_wait--;
      end else begin
        fab_req_last <= 1'b1;
        fab_req_data <= request_now.data[511:256];
        request_phase = 4;
      end
    end

    fab_req_valid <= request_phase == 2 || request_phase == 4;
  endfunction

  // Build the receive beat that the bridge samples in the next cycle
  function automatic void drive_receive();
    logic [63:0] beat;
    int index;
    int target;
    int amount;
    bit sent;
    beat = '0;

    // Pick an answer: an exact one for this cycle, else the earliest due
    index = -1;
    foreach (answer_queue[i]) begin
      if (answer_queue[i].exact && answer_queue[i].due == cycle + 1) begin
        index = i;
      end
      if (answer_queue[i].exact && answer_queue[i].due <= cycle) begin
        fail($sformatf("exact answer for entry %0d due at %0d was not sent", answer_queue[i].entry,
                       answer_queue[i].due));
        answer_queue[i].exact = 1'b0;
      end
    end
    if (index < 0) begin
      foreach (answer_queue[i]) begin
        if (!answer_queue[i].exact && answer_queue[i].due <= cycle + 1 &&
            (index < 0 || answer_queue[i].due < answer_queue[index].due)) begin
          index = i;
        end
      end
    end
    if (index >= 0) begin
      answer_staged = answer_queue[index];
      answer_staged_valid = 1'b1;
      answer_queue.delete(index);
      beat[16] = 1'b1;
      beat[24:17] = answer_staged.entry[7:0];
      beat[26:25] = answer_staged.code[1:0];
      if (answer_staged.id >= 0) begin
        target = answer_staged.target;
        buffers_used[target]--;
        if (answer_staged.epoch != model.epoch) begin
          old_credit[target]++;
        end else if (credit_with_answer) begin
          beat[0] = 1'b1;
          beat[4:1] = 4'(target);
          beat[9:5] = 5'd1;
          credit_cycle[target] = cycle + 1;
        end else begin
          credit_pending[target]++;
          if (credit_batch > 0 && credit_pending[target] >= credit_batch) begin
            queue_late_credit(target, credit_batch);
          end
        end
      end
    end

    // Queue the batches that are due
    for (int i = 0; i < credit_late.size(); i++) begin
      if (credit_late[i].at_cycle <= cycle + 1) begin
        credit_late[i].at_cycle = 0;
        credit_queue.push_back(credit_late[i]);
        credit_late.delete(i);
        i--;
      end
    end

    // Pick a credit return, unless one rides with the answer: a queued one first, then round robin
    if (!beat[0] && credit_queue.size() > 0 && credit_queue[0].at_cycle <= cycle + 1) begin
      beat[0] = 1'b1;
      beat[4:1] = 4'(credit_queue[0].target);
      beat[9:5] = 5'(credit_queue[0].amount);
      beat[10] = credit_queue[0].credit_class;
      credit_cycle[credit_queue[0].target] = cycle + 1;
      void'(credit_queue.pop_front());
    end else if (!beat[0]) begin
      sent = 1'b0;
      for (int k = 0; k < 16 && !sent; k++) begin
        target = (credit_turn + k) % 16;
        amount = 0;
        if (old_credit[target] > 0) begin
          amount = old_credit[target] > 31 ? 31 : old_credit[target];
          old_credit[target] -= amount;
        end else if (credit_pending[target] > 0 && !credit_hold[target]) begin
          amount = credit_pending[target] > 31 ? 31 : credit_pending[target];
          credit_pending[target] -= amount;
        end
        if (amount > 0) begin
          beat[0] = 1'b1;
          beat[4:1] = 4'(target);
          beat[9:5] = 5'(amount);
          credit_cycle[target] = cycle + 1;
          credit_turn = target + 1;
          sent = 1'b1;
        end
      end
    end

    d2d_rx_valid <= beat[0] | beat[16];
    d2d_rx_data <= beat;
  endfunction

  function automatic void drive_ready();
    d2d_tx_ready <= random_below(100) < transmit_ready_pct;
    if (fabric_hold_last) begin
      fab_wr_ready <= fabric_have_beat0 ? cycle + 1 == fabric_release_cycle : 1'b1;
    end else begin
      fab_wr_ready <= random_below(100) < fabric_ready_pct;
    end
  endfunction

  // Core clock work, in a fixed order each cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        link_restart();
      end
      // Judge the outputs from the fourth cycle of a reset, because rst_n can reach the core
      // through the two-flop synchronizer, and later for the first reset, which has no edge
      if (fab_req_ready || d2d_tx_valid || fab_wr_valid) begin
        reset_active_edges = reset_low_edges;
      end
      if (reset_low_edges > (cycle < 40 ? 12 : 3) && (fab_req_ready || d2d_tx_valid || fab_wr_valid)) begin
        fail($sformatf("outputs active %0d cycles into a core reset (fab_req_ready %b d2d_tx_valid %b fab_wr_valid %b)",
                       reset_low_edges, fab_req_ready, d2d_tx_valid, fab_wr_valid));
      end
    end else begin
      reset_low_edges = 0;
    end

    // Take answers last, so that a send in the cycle of its predecessor's answer fails
    if (rst_n) begin
      take_request();
      take_transmit();
      take_fabric();
    end
    take_receive();

    drive_request();
    drive_receive();
    drive_ready();
    if (model.errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    cycle++;
  end

  // Register port handshake checks
  bit reg_prev_ack = 0;
  bit reg_prev_req = 0;
  longint reg_ack_rise_cycle = 0;
  logic [31:0] reg_prev_rdata = '0;
  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      // The front end takes its reset on the third edge, and this samples before the edge,
      // so reg_ack is checked from the fourth. Earlier it may still hold a power-up value.
      if (reg_reset_edges >= 4 && reg_ack) begin
        fail("reg_ack high while the register port is in reset");
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_ack && !reg_prev_ack && !reg_req && !reg_prev_req) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack && !reg_prev_ack) begin
        reg_ack_rise_cycle = cycle;
      end
      if (!reg_ack && reg_prev_ack && reg_req && reg_prev_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && reg_prev_ack && reg_rdata !== reg_prev_rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_prev_rdata, reg_rdata));
      end
    end
    // Forget the acknowledge in reset, because reset clears it on the third edge and the pin can
    // rise just after that edge with reg_req still high
    reg_prev_ack = reg_rst_n ? reg_ack : 1'b0;
    reg_prev_req = reg_req;
    reg_prev_rdata = reg_rdata;
  end

  // Register access tasks
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for register %h", addr));
    end
    value = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack) begin
      fail($sformatf("acknowledge for register %h stays high", addr));
    end
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (register %h) reads %h, expected %h", name, addr, value, expected));
    end
  endtask

  // Acknowledged read data, sampled in mid-cycle while a read is cut by reg_rst_n
  bit reg_sampling = 1'b0;
  logic [31:0] reg_sampled_data[$];
  bit reg_sampled_in_reset[$];
  int reg_sampled_acks = 0;
  int reg_sampled_acks_in_reset = 0;
  bit reg_sampled_prev_ack = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_sampling && reg_ack) begin
      reg_sampled_data.push_back(reg_rdata);
      reg_sampled_in_reset.push_back(!reg_rst_n);
      if (!reg_sampled_prev_ack) begin
        reg_sampled_acks++;
        if (!reg_rst_n) begin
          reg_sampled_acks_in_reset++;
        end
      end
    end
    reg_sampled_prev_ack = reg_ack;
  end

  // Hold a read while reg_rst_n falls fall_ns after the request and stays low for three reg_clk
  // cycles, then keep the request until the read is served again after release
  task automatic reg_read_across_reset(input logic [7:0] addr, input real fall_ns);
    int waited;
    reg_sampled_data = {};
    reg_sampled_in_reset = {};
    reg_sampled_acks = 0;
    reg_sampled_acks_in_reset = 0;
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= addr;
    reg_req <= 1'b1;
    reg_sampling = 1'b1;
    #(fall_ns);
    reg_rst_n = 1'b0;
    #30.0;
    if (reg_ack) begin
      fail("reg_ack still high when reg_rst_n rises, three reg_clk edges into the reset");
    end
    reg_rst_n = 1'b1;

    // Wait for the read after release
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for register %h held across reg_rst_n", addr));
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    reg_sampling = 1'b0;
  endtask

  // Check every sampled acknowledge of a cut read against the bounds of the register's value
  function automatic void check_cut_read(string name, real fall_ns, logic [31:0] low, logic [31:0] high);
    foreach (reg_sampled_data[i]) begin
      if (reg_sampled_data[i] < low || reg_sampled_data[i] > high) begin
        fail($sformatf("%s read with reg_rst_n falling %0.2f ns after the request gives %h with reg_ack high%s, expected %s%h",
                       name, fall_ns, reg_sampled_data[i], reg_sampled_in_reset[i] ? " and reg_rst_n low" : "",
                       low == high ? "" : $sformatf("%h to ", low), high));
        break;
      end
    end
    $display("[%0d] %s, reg_rst_n %0.2f ns after the request: %0d acknowledges (%0d with reg_rst_n low), last read %h",
             cycle, name, fall_ns, reg_sampled_acks, reg_sampled_acks_in_reset,
             reg_sampled_data.size() > 0 ? reg_sampled_data[$] : 32'd0);
  endfunction

  // Write a register and check that the acknowledge shows the last read's data
  task automatic reg_write_echo(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] last_read);
    logic [31:0] value;
    reg_access(1'b1, addr, data, value);
    if (value !== last_read) begin
      fail($sformatf("write of register %h acknowledged with %h, last read %h", addr, value, last_read));
    end
  endtask

  // Waiting tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(input int serial, input int limit);
    int waited;
    waited = 0;
    while (line_of(serial) < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (line_of(serial) < 0) begin
      fail($sformatf("request %0d not accepted within %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_line_state(input int serial, input line_state_e state, input int limit);
    int waited;
    int id;
    waited = 0;
    id = line_of(serial);
    while ((id < 0 || model.lines[id].state != state) && waited < limit) begin
      @(posedge clk);
      waited++;
      id = line_of(serial);
    end
    if (id < 0 || model.lines[id].state != state) begin
      fail($sformatf("request %0d did not reach %s within %0d cycles%s", serial, state.name(), limit,
                     id < 0 ? "" : $sformatf(": %s", model.describe(id))));
    end
  endtask

  task automatic wait_held(input int count, input int limit);
    int waited;
    waited = 0;
    while (held_lines.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (held_lines.size() < count) begin
      fail($sformatf("far die holds %0d lines, expected %0d", held_lines.size(), count));
    end
  endtask

  // Wait until every accepted line is delivered, releasing held lines as they arrive
  task automatic wait_drained(input int limit, input bit release_held_lines = 1'b0);
    int waited;
    int idle;
    waited = 0;
    idle = 0;
    while (idle < 20 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (release_held_lines && held_lines.size() > 0) begin
        release_held(CODE_ACK);
      end
      if (request_idle() && model.live == 0 && far_idle() && held_lines.size() == 0 &&
          !fabric_have_beat0 && flit_beat == 0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 20) begin
      fail($sformatf("traffic did not drain within %0d cycles (%0d lines live, %0d requests queued)",
                     limit, model.live, request_queue.size()));
      model.final_check();
    end
  endtask

  // Reset and start-up
  task automatic reset_core(input int length);
    @(posedge clk);
    reset_active_edges = 0;
    #(period_ns * 0.37);
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted", cycle);
    wait_cycles(length);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    $display("[%0d] rst_n released, outputs were last active %0d cycles into the reset", cycle,
             reset_active_edges);
  endtask

  task automatic read_params();
    logic [31:0] value;
    reg_read_word(REG_PARAMS, value);
    entries = int'(value[8:0]);
    overflow_slots = int'(value[23:16]);
    if (entries < 192 || entries > 256 || value[15:9] != 0 || value[31:24] != 0) begin
      fail($sformatf("PARAMS reads %h", value));
      entries = 256;
    end
    if (overflow_slots != 96) begin
      fail($sformatf("PARAMS gives %0d overflow slots, expected 96", overflow_slots));
    end
    model.entries = entries;
    model.overflow_slots = overflow_slots;
  endtask

  task automatic wait_quiet_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_CONTROL, value);
      polls++;
    end while (!value[1] && polls < 200);
    if (!value[1]) begin
      fail("QUIET_DONE never set");
    end
  endtask

  // Program the quiet period and limits from limit_plan, then START
  task automatic bring_up(input int quiet = 32);
    read_params();
    reg_write_word(REG_QUIET_CYCLES, quiet);
    wait_quiet_done();
    for (int t = 0; t < 16; t++) begin
      if (limit_plan[t] != 16) begin
        reg_write_word(REG_CREDIT_LIMIT + 8'(t), limit_plan[t]);
      end
    end
    start_bridge();
  endtask

  task automatic start_bridge();
    for (int t = 0; t < 16; t++) begin
      buffer_limit[t] = limit_plan[t];
      if (buffers_used[t] != 0) begin
        fail($sformatf("target %0d still has %0d far-die buffers in use at START", t, buffers_used[t]));
      end
    end
    started = 1'b1;
    reg_write_word(REG_CONTROL, 32'd1);
    $display("[%0d] START written", cycle);
  endtask

  task automatic set_retry_limit(input int limit);
    reg_write_word(REG_RETRY_LIMIT, limit);
    model.retry_limit = limit;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read_word(REG_COUNTERS + 8'(i), value);
      model.check_counter(i, counter_name[i], value);
    end
  endtask

  task automatic check_status_live();
    logic [31:0] value;
    reg_read_word(REG_STATUS, value);
    if (value[15:8] != 8'(model.live)) begin
      fail($sformatf("STATUS live count %0d, expected %0d", value[15:8], model.live));
    end
    if (value[2] != (model.live == 0)) begin
      fail($sformatf("STATUS tracker empty bit %b with %0d lines live", value[2], model.live));
    end
  endtask

  task automatic finish_run();
    wait_drained(20000);
    check_status_live();
    check_counters();
    model.final_check();
    $display("[%0d] %0d flits, %0d lines accepted since reset, %0d errors", cycle,
             flit_start_log.size(), model.count[COUNT_ACCEPTED], model.errors);
    $display("fab_wr beat 1 late for %0d of %0d declined lines, by up to %0d cycles", fabric_beat_gaps,
             fabric_lines, fabric_gap_worst);
    $display("FIGURE wr_beat_gaps %0d", fabric_beat_gaps);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
    end
    $finish;
  endtask

  // Lines per eight-cycle flit, from the first flit of one phase to the first of the next. The
  // rate is taken over cycles and not over flits, so a gap between flits counts against it.
  function automatic real window_rate(int tag, int next_tag, output int lines, output longint span);
    int first;
    int last;
    int short;
    longint short_live;
    longint short_ready;
    longint short_funded;
    longint short_age;
    int short_unfunded;
    first = -1;
    last = -1;
    foreach (flit_tag_log[i]) begin
      if (first < 0 && flit_tag_log[i] == tag) begin
        first = i;
      end
      if (first >= 0 && last < 0 && flit_tag_log[i] == next_tag) begin
        last = i;
      end
    end
    lines = 0;
    span = 0;
    if (first < 0 || last < 0) begin
      fail($sformatf("no flit window for phase %0d", tag));
      return 0.0;
    end
    short = 0;
    short_live = 0;
    short_ready = 0;
    short_funded = 0;
    short_unfunded = 0;
    short_age = 0;
    for (int i = first; i < last; i++) begin
      lines += flit_lines_log[i];
      if (i > first && flit_start_log[i] - flit_start_log[i - 1] != 8) begin
        $display("  flit at %0d follows the previous one after %0d cycles", flit_start_log[i],
                 flit_start_log[i] - flit_start_log[i - 1]);
      end
      if (flit_lines_log[i] != 3) begin
        short++;
        if (short <= 6) begin
          $display("  flit at %0d carries %0d lines with %0d more accepted and not yet sent",
                   flit_start_log[i], flit_lines_log[i], flit_unsent_log[i]);
        end
        if (trace_flits && i < flit_ready_log.size()) begin
          if (short <= 6) begin
            $display("    %0d lines live, %0d unsent lines free to go, %0d of them with credit, oldest waiting %0d cycles",
                     flit_live_log[i], flit_ready_log[i], flit_funded_log[i], flit_age_log[i]);
          end
          short_live += flit_live_log[i];
          short_ready += flit_ready_log[i];
          short_funded += flit_funded_log[i];
          short_age += flit_age_log[i];
          if (flit_funded_log[i] == 0) begin
            short_unfunded++;
          end
        end
      end
    end
    if (short > 0) begin
      $display("  %0d of %0d flits short", short, last - first);
    end
    if (trace_flits && short > 0) begin
      $display("  at short flits: mean %.1f lines live, %.1f unsent lines free to go, %.1f with credit, oldest waiting %.1f cycles, and %0d had no funded line waiting",
               real'(short_live) / short, real'(short_ready) / short, real'(short_funded) / short,
               real'(short_age) / short, short_unfunded);
    end
    span = flit_start_log[last] - flit_start_log[first];
    return 8.0 * lines / span;
  endfunction

  // Print the mean wait to the first header and the mean time from acceptance to retirement
  function automatic void report_lifetimes();
    longint wait_sum;
    longint life_sum;
    int count;
    wait_sum = 0;
    life_sum = 0;
    count = 0;
    foreach (model.lines[i]) begin
      if (model.lines[i].tag inside {[1:3]} && model.lines[i].state == LINE_DONE) begin
        wait_sum += model.lines[i].first_header_cycle - model.lines[i].accept_cycle;
        life_sum += model.lines[i].retire_cycle - model.lines[i].accept_cycle;
        count++;
      end
    end
    if (count > 0) begin
      $display("measured lines: mean %.1f cycles to the header, mean %.1f cycles from acceptance to acknowledge",
               real'(wait_sum) / count, real'(life_sum) / count);
    end
  endfunction

  // Lines per eight-cycle flit over the flits that start from one cycle up to another. The span
  // runs to the start of the next flit, so a gap between flits counts against the rate.
  function automatic real span_rate(longint from_cycle, longint to_cycle, output int lines,
                                    output int flits, output int short, output longint span);
    int first;
    int last;
    first = -1;
    last = -1;
    foreach (flit_start_log[i]) begin
      if (first < 0 && flit_start_log[i] >= from_cycle) begin
        first = i;
      end
      if (last < 0 && flit_start_log[i] >= to_cycle) begin
        last = i;
      end
    end
    lines = 0;
    flits = 0;
    short = 0;
    span = 0;
    if (first < 0 || last <= first) begin
      fail($sformatf("no flits from cycle %0d to %0d", from_cycle, to_cycle));
      return 0.0;
    end
    for (int i = first; i < last; i++) begin
      lines += flit_lines_log[i];
      flits++;
      if (flit_lines_log[i] != 3) begin
        short++;
        if (short <= 3) begin
          $display("  flit at %0d carries %0d lines", flit_start_log[i], flit_lines_log[i]);
        end
      end
    end
    span = flit_start_log[last] - flit_start_log[first];
    return 8.0 * lines / span;
  endfunction

  // Offer random lines whenever fab_req_ready allows until a given cycle, pausing the source for
  // 0 to 7 cycles once every pause_every cycles (0 for no pauses)
  task automatic feed_lines(longint until_cycle, int pause_every);
    longint next_pause;
    next_pause = cycle + pause_every;
    while (cycle < until_cycle) begin
      while (request_queue.size() < 4) begin
        void'(push_line(random_addr(), 4'(random_below(16))));
      end
      if (pause_every > 0 && cycle >= next_pause) begin
        request_pause = 1'b1;
        wait_cycles(random_below(8));
        request_pause = 1'b0;
        next_pause += pause_every;
      end
      @(posedge clk);
    end
  endtask

  // Time each declined line from its response on d2d_rx to beat 0 of its fabric write, and
  // count the fabric writes of other lines in between
  // The pins are sampled at the falling edge, where they hold what the bridge takes at the next
  // rising edge and cycle already counts that edge.
  bit decline_watch = 0;
  longint decline_seen[int];
  int decline_mark[int];
  int decline_id;
  int decline_writes = 0;
  int decline_waits = 0;
  longint decline_wait_worst = 0;
  int decline_wait_passed = 0;
  int decline_passed_worst = 0;

  always @(negedge clk) begin
    if (decline_watch && rst_n) begin
      if (fab_wr_valid && fab_wr_ready && !fab_wr_last) begin
        decline_id = model.oldest_live(fab_wr_addr);
        if (decline_id >= 0 && decline_seen.exists(decline_id)) begin
          if (cycle - decline_seen[decline_id] > decline_wait_worst) begin
            decline_wait_worst = cycle - decline_seen[decline_id];
            decline_wait_passed = decline_writes - decline_mark[decline_id];
          end
          if (decline_writes - decline_mark[decline_id] > decline_passed_worst) begin
            decline_passed_worst = decline_writes - decline_mark[decline_id];
          end
          decline_waits++;
          decline_seen.delete(decline_id);
          decline_mark.delete(decline_id);
        end
        decline_writes++;
      end
      if (d2d_rx_valid && d2d_rx_data[16] && d2d_rx_data[26:25] == 2'(CODE_DECLINE)) begin
        decline_id = model.entry_line[d2d_rx_data[24:17]];
        if (decline_id >= 0 && model.lines[decline_id].state == LINE_SENT) begin
          decline_seen[decline_id] = cycle;
          decline_mark[decline_id] = decline_writes;
        end
      end
    end
  end

  // Run full-rate random traffic with every limit open, take the rate over a window after a
  // warm-up and time every declined line.
  // While a declined line waits, the merger may write each other entry once and the eight lines
  // already in its queue, its slots and the two hand-off registers. More writes ahead of it mean
  // that it was passed over. At the merger's rate of one line in three cycles that bound is also
  // 3 x entries + 24 cycles, which is shown next to the measured wait.
  task automatic open_phase(string name, int warm, int window, int pause_every, bit check_rate,
                            bit check_wait);
    longint start;
    int lines;
    int flits;
    int short;
    longint span;
    real rate;
    int passed_limit;
    start = cycle;
    decline_seen.delete();
    decline_mark.delete();
    decline_writes = 0;
    decline_waits = 0;
    decline_wait_worst = 0;
    decline_wait_passed = 0;
    decline_passed_worst = 0;
    decline_watch = 1'b1;
    $display("[%0d] random %s: round trip %0d to %0d cycles, rate over cycles %0d to %0d", cycle,
             name, round_trip, round_trip + round_trip_jitter, start + warm, start + warm + window);
    feed_lines(start + warm + window + 100, pause_every);
    wait_drained(20000);
    decline_watch = 1'b0;

    rate = span_rate(start + warm, start + warm + window, lines, flits, short, span);
    $display("random %s: %0d lines in %0d flits over %0d cycles, %.3f lines per flit, %.3f per 8 cycles, %0d flits short",
             name, lines, flits, span, flits > 0 ? real'(lines) / flits : 0.0, rate, short);
    if (check_rate && 8 * lines < 3 * span) begin
      fail($sformatf("random %s: %.3f lines per 8 cycles, below 3.0", name, rate));
    end

    passed_limit = entries - 1 + 8;
    if (decline_waits == 0) begin
      $display("random %s: no declined line", name);
    end else begin
      $display("random %s: %0d declined lines written, at most %0d other lines written ahead of one (limit %0d)",
               name, decline_waits, decline_passed_worst, passed_limit);
      $display("random %s: longest wait %0d cycles from d2d_rx to fab_wr, with %0d lines written ahead (%0d at three cycles a line)",
               name, decline_wait_worst, decline_wait_passed, 3 * entries + 24);
    end
    if (decline_seen.size() != 0) begin
      fail($sformatf("random %s: %0d declined lines never written", name, decline_seen.size()));
    end
    if (check_wait && decline_waits == 0) begin
      fail($sformatf("random %s: no declined line timed", name));
    end
    if (check_wait && decline_passed_worst > passed_limit) begin
      fail($sformatf("random %s: %0d other lines were written to the fabric while a declined line waited, above %0d",
                     name, decline_passed_worst, passed_limit));
    end
  endtask

  // Workload: sustained traffic, no retries and every credit funded, at the largest round trip
  // that the tracker covers (640 cycles at 256 entries). A 700-line fill lets the round trip
  // fill, then sequential, random and 4 KB-stride phases are measured. This is also the power run.
  task automatic test_workload();
    string phase_name[3] = '{"sequential", "random", "4 KB stride"};
    real rate[3];
    real lowest;
    int peak;
    int lines;
    longint span;
    logic [41:0] base;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 64;
    end
    bring_up();
    round_trip = (entries * 8) / 3 - PIPELINE_ALLOWANCE;
    trace_flits = 1'b1;
    $display("[%0d] %0d entries, round trip %0d cycles", cycle, entries, round_trip);

    // Queue every phase, each tagged for the measurement
    base = random_addr();
    for (int i = 0; i < 700; i++) begin
      void'(push_line(base + 42'(i), 4'(random_below(16)), POLICY_AUTO, 0));
    end
    base = random_addr();
    for (int i = 0; i < 350; i++) begin
      void'(push_line(base + 42'(i), 4'(random_below(16)), POLICY_AUTO, 1));
    end
    for (int i = 0; i < 350; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16)), POLICY_AUTO, 2));
    end
    base = random_addr();
    for (int i = 0; i < 350; i++) begin
      void'(push_line(base + 42'(64 * i), 4'(random_below(16)), POLICY_AUTO, 3));
    end
    base = random_addr();
    for (int i = 0; i < 250; i++) begin
      void'(push_line(base + 42'(i), 4'(random_below(16)), POLICY_AUTO, 4));
    end
    $display("[%0d] %0d lines queued", cycle, request_queue.size());
    wait_drained(40000);

    // Measure each phase
    lowest = 8.0;
    for (int p = 0; p < 3; p++) begin
      rate[p] = window_rate(p + 1, p + 2, lines, span);
      $display("phase %s: %0d lines in %0d cycles, %.3f lines per flit", phase_name[p], lines, span, rate[p]);
      if (rate[p] < lowest) begin
        lowest = rate[p];
      end
    end
    $display("first answer at cycle %0d, first flit at cycle %0d", first_answer_cycle, flit_start_log[0]);
    report_lifetimes();

    // Check that the fabric and the far die never held the bridge back
    peak = 0;
    for (int t = 0; t < 16; t++) begin
      if (buffers_peak[t] > peak) begin
        peak = buffers_peak[t];
      end
    end
    $display("fab_req idle with ready high for %0d cycles, held by ready low for %0d cycles",
             fabric_idle_cycles, ingress_hold_cycles);
    $display("most lines in flight to one target %0d, credit limit %0d", peak, limit_plan[0]);
    if (fabric_idle_cycles != 0) begin
      fail($sformatf("the fabric model left fab_req idle for %0d cycles", fabric_idle_cycles));
    end
    if (peak >= limit_plan[0]) begin
      fail($sformatf("a target used all %0d credits, so credit and not the bridge bounds the rate", peak));
    end
    $display("FIGURE lines_per_flit %.3f", lowest);
    if (lowest < 3.0) begin
      fail($sformatf("sustained throughput %.3f lines per flit, below 3.0", lowest));
    end
    finish_run();
  endtask

  // Latency: lone lines to every target on an idle bridge, lone lines after a burst, and a line
  // to a funded target behind nine lines to a target with no credit. The figure is the largest
  // count of cycles from the first beat at fab_req to the header beat on d2d_tx.
  task automatic test_latency();
    int serial;
    int held;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 16;
    end
    limit_plan[2] = 2;
    bring_up();
    round_trip = 40;

    // Send one lone line to each target
    $display("[%0d] lone lines", cycle);
    for (int t = 0; t < 16; t++) begin
      void'(push_line(random_addr(), 4'(t), POLICY_AUTO, TAG_MEASURE));
      wait_drained(2000);
      wait_cycles(10);
    end

    // Send lone lines after a burst has drained
    $display("[%0d] lone lines after a burst", cycle);
    for (int i = 0; i < 60; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    wait_drained(4000);
    for (int i = 0; i < 4; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16)), POLICY_AUTO, TAG_MEASURE, 0));
      wait_drained(2000);
    end

    // Fill the fresh-line store with lines for target 2, which has no credit left
    $display("[%0d] line behind eight lines to a target with no credit", cycle);
    void'(push_line(random_addr(), 4'd2, POLICY_HOLD));
    void'(push_line(random_addr(), 4'd2, POLICY_HOLD));
    wait_held(2, 200);
    for (int i = 0; i < 7; i++) begin
      serial = push_line(random_addr(), 4'd2, POLICY_AUTO);
    end
    wait_accepted(serial, 200);
    wait_cycles(30);
    serial = push_line(random_addr(), 4'd5, POLICY_AUTO, TAG_MEASURE);
    wait_line_state(serial, LINE_DONE, 500);
    release_held(CODE_ACK);
    wait_drained(4000);

    if (latency_count != 21) begin
      fail($sformatf("%0d lone lines measured, expected 21", latency_count));
    end
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    if (latency_max > 7) begin
      fail($sformatf("idle latency %0d cycles, above 7", latency_max));
    end
    finish_run();
  endtask

  // Ordering: repeated writes to one line, the acknowledge and decline completion of A swept from
  // 12 cycles before to 8 after the compare of B (same line), same-set and same-line pairs at gaps
  // of 0 to 3 cycles, a decline behind a same-set pair, and a full set with a full overflow table.
  task automatic test_ordering();
    logic [41:0] addr;
    logic [41:0] other;
    int serial_a;
    int serial_b;
    int serial_p;
    int serial_r;
    int id_a;
    int id_b;
    longint b_cycle;
    longint event_cycle;
    int offset;
    bit covered[int];
    bring_up();
    round_trip = 30;

    // Write one line many times, with a retry and a decline among them
    $display("[%0d] same-line writes", cycle);
    addr = random_addr();
    for (int i = 0; i < 6; i++) begin
      void'(push_line(addr, 4'(random_below(16))));
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    void'(push_line(addr, 4'd1, POLICY_RETRY_THEN_ACK));
    void'(push_line(addr, 4'd2, POLICY_DECLINE));
    for (int i = 0; i < 4; i++) begin
      void'(push_line(addr, 4'(random_below(16))));
    end
    wait_drained(4000);

    // Acknowledge A at each offset around the compare of B, a same-line write
    $display("[%0d] acknowledge window sweep", cycle);
    for (int k = -12; k <= 8; k++) begin
      addr = random_addr();
      serial_a = push_line(addr, 4'(random_below(16)), POLICY_HOLD);
      wait_held(1, 200);
      id_a = line_of(serial_a);
      wait_cycles(12);
      b_cycle = cycle + 20;
      answer_at(id_a, CODE_ACK, b_cycle + 2 + k);
      serial_b = push_line(addr, 4'(random_below(16)), POLICY_AUTO, 0, 0, 0, b_cycle);
      wait_line_state(serial_b, LINE_DONE, 400);
      id_b = line_of(serial_b);
      if (id_b >= 0) begin
        offset = int'(model.lines[id_a].retire_cycle - (model.lines[id_b].accept_cycle + 2));
        covered[offset] = 1'b1;
      end
    end
    for (int k = -8; k <= 4; k++) begin
      if (!covered.exists(k)) begin
        fail($sformatf("acknowledge offset %0d from the compare was not reached", k));
      end
    end

    // Complete the fabric write of declined A at each offset around the compare of B
    $display("[%0d] decline completion window sweep", cycle);
    covered.delete();
    fabric_hold_last = 1'b1;
    fabric_release_cycle = 0;
    for (int k = -12; k <= 8; k++) begin
      addr = random_addr();
      serial_a = push_line(addr, 4'(random_below(16)), POLICY_DECLINE);
      while (!fabric_have_beat0) begin
        @(posedge clk);
      end
      b_cycle = cycle + 20;
      fabric_release_cycle = b_cycle + 2 + k;
      serial_b = push_line(addr, 4'(random_below(16)), POLICY_ACK, 0, 0, 0, b_cycle);
      wait_line_state(serial_b, LINE_DONE, 400);
      id_a = line_of(serial_a);
      id_b = line_of(serial_b);
      if (id_b >= 0) begin
        offset = int'(model.lines[id_a].retire_cycle - (model.lines[id_b].accept_cycle + 2));
        covered[offset] = 1'b1;
      end
    end
    fabric_hold_last = 1'b0;
    for (int k = -8; k <= 4; k++) begin
      if (!covered.exists(k)) begin
        fail($sformatf("decline completion offset %0d from the compare was not reached", k));
      end
    end
    wait_drained(2000);

    // Hold pairs in one set, or on one line, at gaps of 0 to 3 cycles, then write both lines again
    $display("[%0d] tag write queue gaps", cycle);
    for (int same_line = 0; same_line < 2; same_line++) begin
      for (int gap = 0; gap < 4; gap++) begin
        addr = random_addr();
        other = same_line ? addr : same_set_addr(addr, 1 + random_below(4000));
        void'(push_line(addr, 4'(random_below(16)), POLICY_HOLD));
        void'(push_line(other, 4'(random_below(16)), POLICY_HOLD, 0, gap));
        void'(push_line(same_set_addr(addr, 4001), 4'(random_below(16)), POLICY_ACK, 0, 0));
        void'(push_line(addr, 4'(random_below(16)), POLICY_ACK, 0, 6));
        void'(push_line(other, 4'(random_below(16)), POLICY_ACK, 0, gap));
        wait_cycles(80);
        wait_drained(3000, 1'b1);
      end
    end

    // Decline the first of two back-to-back lines in one set while a later write to it waits
    $display("[%0d] decline behind a same-set pair", cycle);
    addr = random_addr();
    serial_p = push_line(addr, 4'd3, POLICY_HOLD);
    void'(push_line(same_set_addr(addr, 77), 4'd4, POLICY_ACK));
    serial_r = push_line(addr, 4'd5, POLICY_ACK, 0, 4);
    wait_held(1, 200);
    wait_accepted(serial_r, 200);
    wait_cycles(60);
    if (model.lines[line_of(serial_r)].state != LINE_WAITING) begin
      fail("a later write to a held line was sent");
    end
    release_held(CODE_DECLINE);
    wait_line_state(serial_r, LINE_DONE, 600);
    wait_drained(2000);

    // Fill a tag set and the whole overflow table, then offer one more line to that set and
    // one to another set, which must wait behind it
    $display("[%0d] set and overflow table fill", cycle);
    addr = random_addr();
    for (int i = 0; i < 4 + overflow_slots; i++) begin
      serial_a = push_line(same_set_addr(addr, i), 4'(random_below(16)), POLICY_HOLD);
    end
    wait_accepted(serial_a, 1500);
    serial_b = push_line(same_set_addr(addr, 4 + overflow_slots), 4'(random_below(16)), POLICY_HOLD);
    serial_p = push_line(addr ^ 42'h1, 4'(random_below(16)), POLICY_HOLD);
    wait_cycles(150);
    if (line_of(serial_p) >= 0) begin
      fail("line accepted behind a line that waits for room in a full set and overflow table");
    end
    if (line_of(serial_b) >= 0 && model.lines[line_of(serial_b)].state != LINE_WAITING) begin
      fail("line sent while its set and the overflow table were full");
    end
    wait_held(1, 200);
    answer_at(held_lines[0], CODE_ACK, cycle + 3);
    wait_accepted(serial_p, 300);
    wait_drained(6000, 1'b1);
    finish_run();
  endtask

  // Retry: target 5 lines, spaced hundreds of lines apart, retried three times with target 5
  // credits withheld while other targets run; once into the sequence window and once across
  // the sequence wrap. Then lines retried past retry limits of 3, 1 and 0, and a retry in every
  // tracker entry at limit 1.
  task automatic test_retry();
    int serial;
    int waiting[$];
    int pushed;
    int first_reissue[$];
    int spacing[2][4] = '{'{100, 600, 1000, 1500}, '{3700, 3900, 4100, 4300}};
    int limits[3] = '{3, 1, 0};
    int last_line[2] = '{2400, 4400};
    bit used_entry[int];
    longint accepted_before;
    int stall;
    int stuck;
    logic [41:0] base;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 32;
    end
    limit_plan[5] = 4;
    bring_up();
    round_trip = 60;
    base = random_addr();
    pushed = 0;

    for (int episode = 0; episode < 2; episode++) begin
      $display("[%0d] retry episode %0d", cycle, episode);
      credit_hold[5] = 1'b1;
      reissue_log.delete();
      waiting.delete();

      // Queue the episode with four target 5 lines among the others
      while (pushed < last_line[episode]) begin
        if (pushed inside {spacing[episode][0], spacing[episode][1], spacing[episode][2], spacing[episode][3]}) begin
          waiting.push_back(push_line(base + 42'(pushed), 4'd5, POLICY_HOLD));
        end else begin
          void'(push_line(base + 42'(pushed), other_target()));
        end
        pushed++;
      end

      // Retry all four once they have taken every credit, then wait for ingress to stall on the
      // sequence window, or for all four to wait for a reissue
      stall = 0;
      stuck = 0;
      accepted_before = model.count[COUNT_ACCEPTED];
      while (stall < 300 && !(episode == 1 && stuck == 4) && cycle < watchdog_cycles) begin
        @(posedge clk);
        if (held_lines.size() == 4) begin
          release_held(CODE_RETRY, POLICY_RETRY_THEN_ACK);
        end
        if (model.count[COUNT_ACCEPTED] == accepted_before) begin
          stall++;
        end else begin
          stall = 0;
          accepted_before = model.count[COUNT_ACCEPTED];
        end
        stuck = 0;
        foreach (waiting[i]) begin
          if (line_of(waiting[i]) >= 0 && model.lines[line_of(waiting[i])].state == LINE_RETRY) begin
            stuck++;
          end
        end
      end
      if (stuck != 4) begin
        fail($sformatf("%0d of 4 target 5 lines wait for a reissue", stuck));
      end
      $display("[%0d] %0d requests queued, releasing target 5 credits", cycle, request_queue.size());
      credit_hold[5] = 1'b0;
      wait_drained(40000);

      // Check that the first reissues of the four follow acceptance order
      first_reissue.delete();
      foreach (reissue_log[i]) begin
        if (!(reissue_log[i] inside {first_reissue})) begin
          first_reissue.push_back(reissue_log[i]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (i >= first_reissue.size() || first_reissue[i] != line_of(waiting[i])) begin
          fail($sformatf("reissue %0d was not of %s", i, model.describe(line_of(waiting[i]))));
        end
      end
      foreach (waiting[i]) begin
        if (model.lines[line_of(waiting[i])].sends != 4) begin
          fail($sformatf("%s sent %0d times, expected 4", model.describe(line_of(waiting[i])),
                         model.lines[line_of(waiting[i])].sends));
        end
      end

      // Fill up to the next episode
      while (episode == 0 && pushed < spacing[1][0] - 200) begin
        void'(push_line(base + 42'(pushed), other_target()));
        pushed++;
      end
    end

    // Retry lines until the limit declines them
    foreach (limits[k]) begin
      $display("[%0d] retry limit %0d", cycle, limits[k]);
      set_retry_limit(limits[k]);
      waiting.delete();
      for (int i = 0; i < 6; i++) begin
        waiting.push_back(push_line(random_addr(), 4'(random_below(16)), POLICY_RETRY_ALL));
      end
      wait_drained(6000);
      foreach (waiting[i]) begin
        if (model.lines[line_of(waiting[i])].sends != limits[k] + 1) begin
          fail($sformatf("%s sent %0d times at retry limit %0d", model.describe(line_of(waiting[i])),
                         model.lines[line_of(waiting[i])].sends, limits[k]));
        end
      end
    end

    // Fill the tracker with held lines, so every entry holds one, then retry them all at retry
    // limit 1. Each line must be sent exactly twice and then declined.
    $display("[%0d] one retry in every entry at retry limit 1", cycle);
    set_retry_limit(1);
    waiting.delete();
    for (int i = 0; i < entries; i++) begin
      waiting.push_back(push_line(random_addr(), other_target(), POLICY_HOLD));
    end
    wait_held(entries, 4000);
    used_entry.delete();
    foreach (waiting[i]) begin
      used_entry[model.lines[line_of(waiting[i])].entry] = 1'b1;
    end
    if (used_entry.num() != entries) begin
      fail($sformatf("the held lines use %0d of %0d entries", used_entry.num(), entries));
    end
    release_held(CODE_RETRY, POLICY_RETRY_ALL);
    wait_drained(20000);
    foreach (waiting[i]) begin
      if (model.lines[line_of(waiting[i])].sends != 2) begin
        fail($sformatf("%s sent %0d times at retry limit 1", model.describe(line_of(waiting[i])),
                       model.lines[line_of(waiting[i])].sends));
      end
    end
    finish_run();
  endtask

  // Decline all: the far die declines every line at full rate, with hot lines mixed in, then
  // again with fabric backpressure. Every fabric write is checked against its line and order.
  // Then, after core resets, START at six moments after QUIET_DONE with every limit at 255,
  // each of which must keep three lines per flit.
  task automatic test_decline_all();
    logic [41:0] hot[8];
    logic [41:0] base;
    int lines;
    longint span;
    real rate;
    real lowest;
    int start_delays[6] = '{0, 1, 5, 13, 20, 24};
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 32;
    end
    bring_up();
    far_mode = MODE_DECLINE;
    round_trip = 64;
    foreach (hot[i]) begin
      hot[i] = random_addr();
    end

    // Run at full rate with a hot line now and then
    base = random_addr();
    for (int i = 0; i < 900; i++) begin
      void'(push_line(i % 10 == 9 ? hot[random_below(8)] : base + 42'(i), 4'(random_below(16)),
                      POLICY_AUTO, i < 150 ? 0 : (i < 750 ? 1 : 2)));
    end
    wait_drained(20000);
    rate = window_rate(1, 2, lines, span);
    $display("decline_all: %0d lines in %0d cycles, %.3f lines per flit", lines, span, rate);

    // Repeat with fabric backpressure
    $display("[%0d] declines with fabric backpressure", cycle);
    fabric_ready_pct = 40;
    for (int i = 0; i < 200; i++) begin
      void'(push_line(i % 4 == 3 ? hot[random_below(8)] : random_addr(), 4'(random_below(16))));
    end
    wait_drained(20000);
    check_counters();

    // Restart with every limit at 255 and exact round trips, START at several moments
    fabric_ready_pct = 100;
    round_trip = 100;
    credit_with_answer = 1'b1;
    lowest = 8.0;
    foreach (start_delays[i]) begin
      decline_at_moment(start_delays[i], rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE decline_lines_per_flit %.3f", lowest);
    finish_run();
  endtask

  // Lines per eight-cycle flit over the flits that start from cycle first to cycle last - 1. The
  // span runs from the first of them to the next flit after, so that whole flit periods are counted.
  function automatic real flit_rate(longint first, longint last, output int lines, output longint span);
    longint opened;
    longint closed;
    lines = 0;
    opened = -1;
    closed = -1;
    foreach (flit_start_log[i]) begin
      if (flit_start_log[i] >= first && flit_start_log[i] < last) begin
        lines += flit_lines_log[i];
        if (opened < 0) begin
          opened = flit_start_log[i];
        end
      end
      if (closed < 0 && flit_start_log[i] >= last) begin
        closed = flit_start_log[i];
      end
    end
    if (opened < 0 || closed < 0) begin
      span = last - first;
    end else begin
      span = closed - opened;
    end
    return 8.0 * lines / span;
  endfunction

  // Restart the core, write START a given number of cycles after QUIET_DONE is read, offer a line
  // whenever fab_req_ready allows, and measure cycles 2,500 to 4,000 after START
  task automatic decline_at_moment(input int delay, output real rate);
    longint start_cycle;
    longint span;
    int lines;
    reset_core(20);
    reg_write_word(REG_QUIET_CYCLES, 32);
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 255;
      reg_write_word(REG_CREDIT_LIMIT + 8'(t), 255);
    end
    wait_quiet_done();
    wait_cycles(delay);
    start_bridge();

    // Keep the fabric queue full
    start_cycle = cycle;
    while (cycle < start_cycle + 4020) begin
      if (request_queue.size() < 4) begin
        void'(push_line(random_addr(), 4'(random_below(16))));
      end
      @(posedge clk);
    end
    rate = flit_rate(start_cycle + 2500, start_cycle + 4000, lines, span);
    $display("[%0d] START %0d cycles after QUIET_DONE: %0d lines in %0d cycles, %.3f lines per flit",
             cycle, delay, lines, span, rate);
    if (rate < DECLINE_RATE_FLOOR) begin
      fail($sformatf("decline-all traffic at %.3f lines per flit with START %0d cycles after QUIET_DONE, below %.3f",
                     rate, delay, DECLINE_RATE_FLOOR));
    end
    wait_drained(5000);
  endtask

  // Credits: a credit returned in cycle n gives a header in n + 3 (issue in n + 1), three credits
  // give exactly three back-to-back issues, a target at zero credits is held while others run,
  // returns past the limit are clamped and counted, class 1 returns and requests are base only,
  // lines evicted from the fresh-line store are fetched back in bursts, an issue from a full
  // store meets a fresh arrival at offsets of -3 to 4 cycles, and a stalled adapter holds the
  // issues at seven. After a core reset, declined lines meet flits read back from the line RAMs.
  task automatic test_credits();
    int serial;
    int received;
    logic [31:0] value;
    longint returned;
    int header_cycle;
    int reuse_targets[2] = '{3, 11};
    int churn_targets[4] = '{10, 12, 13, 14};
    int funded_targets[6] = '{0, 1, 2, 4, 6, 8};
    int burst_targets[4] = '{1, 6, 12, 13};
    logic [41:0] pool[4];
    longint unsigned saved_random;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 16;
    end
    limit_plan[3] = 1;
    limit_plan[11] = 1;
    limit_plan[7] = 3;
    limit_plan[5] = 4;
    limit_plan[9] = 2;
    limit_plan[15] = 255;
    foreach (churn_targets[i]) begin
      limit_plan[churn_targets[i]] = 5;
    end
    bring_up();
    round_trip = 20;

    // Check the counts loaded at START
    for (int t = 0; t < 16; t++) begin
      reg_expect(REG_CREDIT_COUNT + 8'(t), limit_plan[t], $sformatf("CREDIT_COUNT[%0d]", t));
    end

    // Return a credit in cycle n, expect the waiting line's header in n + 3
    foreach (reuse_targets[i]) begin
      int target;
      target = reuse_targets[i];
      $display("[%0d] credit reuse on target %0d", cycle, target);
      credit_hold[target] = 1'b1;
      serial = push_line(random_addr(), 4'(target));
      wait_line_state(serial, LINE_DONE, 300);
      serial = push_line(random_addr(), 4'(target));
      wait_accepted(serial, 100);
      wait_cycles(40);
      if (model.lines[line_of(serial)].state != LINE_WAITING) begin
        fail($sformatf("line to target %0d sent with no credit", target));
      end
      returned = cycle + 6;
      return_credit(target, 1, returned);
      wait_line_state(serial, LINE_SENT, 100);
      header_cycle = int'(model.lines[line_of(serial)].first_header_cycle);
      $display("[%0d] credit at %0d, header at %0d", cycle, credit_cycle[target], header_cycle);
      if (credit_cycle[target] != returned) begin
        fail("credit return was not sent in its cycle");
      end
      if (header_cycle != returned + 3) begin
        fail($sformatf("credit returned in cycle %0d gave a header in cycle %0d, expected %0d",
                       returned, header_cycle, returned + 3));
      end
      credit_hold[target] = 1'b0;
      wait_drained(1000);
    end

    // Issue back-to-back to target 7 with three credits
    $display("[%0d] exact credit count on target 7", cycle);
    credit_hold[7] = 1'b1;
    received = lines_received[7];
    for (int i = 0; i < 6; i++) begin
      void'(push_line(random_addr(), 4'd7));
    end
    wait_cycles(100);
    if (lines_received[7] - received != 3) begin
      fail($sformatf("target 7 got %0d lines on 3 credits", lines_received[7] - received));
    end
    reg_expect(REG_CREDIT_COUNT + 8'd7, 0, "CREDIT_COUNT[7]");
    check_status_live();
    return_credit(7, 1);
    wait_cycles(40);
    if (lines_received[7] - received != 4) begin
      fail($sformatf("target 7 got %0d lines after one more credit", lines_received[7] - received));
    end
    return_credit(7, 2);
    wait_cycles(40);
    if (lines_received[7] - received != 6) begin
      fail($sformatf("target 7 got %0d lines after two more credits", lines_received[7] - received));
    end
    credit_hold[7] = 1'b0;
    wait_drained(1000);

    // Hold target 5 at zero credits while the other targets run
    $display("[%0d] target 5 held at zero credits", cycle);
    credit_hold[5] = 1'b1;
    received = lines_received[5];
    for (int i = 0; i < 80; i++) begin
      void'(push_line(random_addr(), i % 6 == 0 ? 4'd5 : 4'(random_below(4))));
    end
    wait_cycles(800);
    if (lines_received[5] - received != 4) begin
      fail($sformatf("target 5 got %0d lines on 4 credits", lines_received[5] - received));
    end
    foreach (model.lines[i]) begin
      if (model.is_live(i) && model.lines[i].target != 5) begin
        fail($sformatf("%s not delivered while target 5 was held", model.describe(i)));
        break;
      end
    end
    credit_hold[5] = 1'b0;
    wait_drained(2000);

    // Clamp returns past the limit of target 9
    $display("[%0d] credit clamping on target 9", cycle);
    inject_credit(9, 1, 1'b0);
    model.credit_overflow();
    wait_cycles(20);
    reg_expect(REG_CREDIT_COUNT + 8'd9, 2, "CREDIT_COUNT[9]");
    inject_credit(9, 5, 1'b0);
    model.credit_overflow();
    inject_credit(9, 0, 1'b0);
    wait_cycles(20);
    reg_expect(REG_CREDIT_COUNT + 8'd9, 2, "CREDIT_COUNT[9]");
    reg_read_word(REG_COUNTERS + 8'(COUNT_OVERFLOWS), value);
    model.check_counter(COUNT_OVERFLOWS, "CREDIT_OVERFLOWS", value);

    // Ignore a class 1 return, then check the clamped count holds target 9 to two lines
    credit_hold[9] = 1'b1;
    received = lines_received[9];
    for (int i = 0; i < 4; i++) begin
      void'(push_line(random_addr(), 4'd9));
    end
    wait_cycles(100);
    inject_credit(9, 2, 1'b1);
    wait_cycles(60);
    if (lines_received[9] - received != 2) begin
      fail($sformatf("target 9 got %0d lines on 2 credits", lines_received[9] - received));
    end
    reg_expect(REG_CREDIT_COUNT + 8'd9, 0, "CREDIT_COUNT[9]");
    credit_hold[9] = 1'b0;
    wait_drained(1000);

    // Send class 1 requests, which the base revision treats as base class
    $display("[%0d] class 1 requests", cycle);
    for (int i = 0; i < 4; i++) begin
      serial = push_line(random_addr(), 4'(random_below(16)));
      request_queue[request_queue.size() - 1].line_class = 1'b1;
    end
    wait_drained(1000);

    // Withhold the credits of four targets while lines to them and to funded targets arrive,
    // so the waiting lines are evicted from the fresh-line store, then return the credits while
    // lines still arrive, so the evicted lines are fetched from the line RAMs in a burst
    $display("[%0d] fresh-line store churn", cycle);
    for (int round = 0; round < 10; round++) begin
      foreach (churn_targets[i]) begin
        credit_hold[churn_targets[i]] = 1'b1;
      end
      for (int i = 0; i < 64; i++) begin
        void'(push_line(random_addr(), 4'(i % 2 == 0 ? churn_targets[random_below(4)] : funded_targets[random_below(6)]),
                        POLICY_AUTO, 0, random_below(3) == 0 ? 1 : 0));
      end
      while (request_queue.size() > 16) begin
        @(posedge clk);
      end
      foreach (churn_targets[i]) begin
        credit_hold[churn_targets[i]] = 1'b0;
      end
      while (request_queue.size() > 0) begin
        @(posedge clk);
      end
    end
    wait_drained(4000);

    // Fill the store with the adapter stalled, so that five issued lines stay locked beside an
    // older and a younger line to target 3 and a line to target 11, all with no credit. Then
    // return the credit of target 11 around the arrival of one more line. When its issue meets
    // that arrival, the new line must take the slot of the older waiting line and no other.
    $display("[%0d] eviction beside an issue from a full store", cycle);
    for (int offset = -3; offset <= 4; offset++) begin
      int serial_spent;
      int serial_younger;
      int serial_new;
      longint arrival;

      // Spend the single credits of targets 3 and 11
      credit_hold[3] = 1'b1;
      credit_hold[11] = 1'b1;
      serial_spent = push_line(random_addr(), 4'd3);
      serial = push_line(random_addr(), 4'd11);
      wait_line_state(serial_spent, LINE_DONE, 300);
      wait_line_state(serial, LINE_DONE, 300);
      wait_cycles(10);

      // Fill the store, five funded lines locked
      transmit_ready_pct = 0;
      void'(push_line(random_addr(), 4'd0));
      void'(push_line(random_addr(), 4'd1));
      void'(push_line(random_addr(), 4'd2));
      void'(push_line(random_addr(), 4'd3));
      void'(push_line(random_addr(), 4'd4));
      void'(push_line(random_addr(), 4'd11));
      void'(push_line(random_addr(), 4'd6));
      serial_younger = push_line(random_addr(), 4'd3);
      wait_accepted(serial_younger, 200);
      wait_cycles(20);

      // Return one credit to target 11 near the next arrival
      arrival = cycle + 10;
      serial_new = push_line(random_addr(), 4'd8, POLICY_AUTO, 0, 0, 0, arrival);
      return_credit(11, 1, arrival + offset);
      wait_accepted(serial_new, 100);
      wait_cycles(30);
      $display("[%0d] credit to target 11 %0d cycles after the new line's first beat", cycle,
               credit_cycle[11] - model.lines[line_of(serial_new)].accept_cycle);

      // Release the adapter and the withheld credits
      transmit_ready_pct = 100;
      credit_hold[3] = 1'b0;
      credit_hold[11] = 1'b0;
      wait_drained(2000);
    end

    // Stall the adapter under ten lines to target 15. The store locks at most seven slots and
    // none is freed, so exactly seven lines issue and take a credit. A slot left locked by the
    // cases above would show as one issue fewer.
    $display("[%0d] issues into a stalled adapter", cycle);
    credit_hold[15] = 1'b1;
    wait_cycles(10);
    reg_read_word(REG_CREDIT_COUNT + 8'd15, value);
    transmit_ready_pct = 0;
    for (int i = 0; i < 10; i++) begin
      void'(push_line(random_addr(), 4'd15));
    end
    wait_cycles(200);
    reg_expect(REG_CREDIT_COUNT + 8'd15, value - 7, "CREDIT_COUNT[15] after seven issues into a stalled adapter");
    transmit_ready_pct = 100;
    credit_hold[15] = 1'b0;
    wait_drained(2000);

    // Run all targets together with small limits
    $display("[%0d] mixed targets", cycle);
    for (int i = 0; i < 300; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    wait_drained(4000);
    check_counters();

    // Return a credit in cycle n to a line that waits in the fresh-line store amid a full-rate
    // stream of lines to target 9, which has no credit, and expect its header in n + 3
    // The stream's row writes take the line RAMs in every other cycle, and the return is swept over
    // four cycles so that the issue meets both write phases. Four stream lines go ahead of the
    // waiting line and eight after it, so it is not the oldest resident line until after its issue.
    // The sweep runs four times, so that the waiting line lands in every slot of the store. The
    // random state is put back afterwards, so the phase after it sees the same traffic as before.
    saved_random = random_state;
    for (int round = 0; round < 16; round++) begin
      int offset;
      offset = round % 4;
      $display("[%0d] credit reuse on target 11 amid a stream, return %0d cycles later", cycle, 6 + offset);
      spend_credits(11);
      spend_credits(9);
      for (int i = 0; i < 4; i++) begin
        void'(push_line(random_addr(), 4'd9));
      end
      serial = push_line(random_addr(), 4'd11);
      for (int i = 0; i < 8; i++) begin
        void'(push_line(random_addr(), 4'd9));
      end
      wait_accepted(serial, 100);
      returned = cycle + 6 + offset;
      return_credit(11, 1, returned);
      wait_line_state(serial, LINE_SENT, 100);
      header_cycle = int'(model.lines[line_of(serial)].first_header_cycle);
      $display("[%0d] credit at %0d, header at %0d", cycle, credit_cycle[11], header_cycle);
      if (credit_cycle[11] != returned) begin
        fail("credit return was not sent in its cycle");
      end
      if (header_cycle != returned + 3) begin
        fail($sformatf("credit returned in cycle %0d gave a header in cycle %0d amid the stream, expected %0d",
                       returned, header_cycle, returned + 3));
      end
      credit_hold[11] = 1'b0;
      credit_hold[9] = 1'b0;
      wait_drained(1000);
    end
    random_state = saved_random;

    // Restart with six credits a target returned in late batches of six, so that lines fetched
    // back from the line RAMs leave in back-to-back flits while declined lines go to the fabric
    $display("[%0d] declines beside flits read from the line RAMs", cycle);
    reset_core(20);
    reg_write_word(REG_QUIET_CYCLES, 32);
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 6;
      reg_write_word(REG_CREDIT_LIMIT + 8'(t), 6);
    end
    wait_quiet_done();
    start_bridge();
    far_mode = MODE_MIX;
    mix_retry_pct = 20;
    mix_decline_pct = 30;
    round_trip = 8;
    round_trip_jitter = 112;
    credit_batch = 6;
    credit_batch_delay = 300;
    for (int t = 0; t < 16; t++) begin
      credit_hold[t] = 1'b1;
    end
    foreach (pool[i]) begin
      pool[i] = random_addr();
    end
    for (int i = 0; i < 600; i++) begin
      void'(push_line(random_below(100) < 5 ? pool[random_below(4)] : random_addr(), 4'(random_below(16))));
    end
    wait_drained(20000);

    // Fetch evicted lines in bursts amid a full-rate stream
    // Each round sends 24 lines to four targets without credit, so the first lines are evicted from
    // the fresh-line store, and returns six credits a target while the last eight lines still
    // arrive. The fetches then come one a cycle, and the stream's beat 1 writes take the beat 1
    // line RAMs in every other cycle, so the fetches queue for the packer's read port of that group.
    // The return moves by one cycle a round, so that the queued fetches meet every slot of the store.
    $display("[%0d] fetch bursts amid a stream", cycle);
    far_mode = MODE_ACK;
    mix_retry_pct = 0;
    mix_decline_pct = 0;
    round_trip = 20;
    round_trip_jitter = 0;
    credit_batch = 0;
    for (int t = 0; t < 16; t++) begin
      credit_hold[t] = 1'b0;
    end
    foreach (burst_targets[i]) begin
      spend_credits(burst_targets[i]);
    end
    for (int round = 0; round < 8; round++) begin
      int serial_return;
      int delivered;
      received = 0;
      foreach (burst_targets[i]) begin
        received += lines_received[burst_targets[i]];
      end
      for (int i = 0; i < 24; i++) begin
        serial = push_line(random_addr(), 4'(burst_targets[i % 4]));
        if (i == 15) begin
          serial_return = serial;
        end
      end
      wait_accepted(serial_return, 200);
      returned = cycle + round;
      foreach (burst_targets[i]) begin
        return_credit(burst_targets[i], limit_plan[burst_targets[i]], returned);
      end

      // Expect every line of the round delivered, the evicted ones read back from the line RAMs
      wait_drained(600);
      delivered = -received;
      foreach (burst_targets[i]) begin
        delivered += lines_received[burst_targets[i]];
      end
      $display("[%0d] round %0d: credits returned from cycle %0d, %0d lines delivered", cycle, round,
               returned, delivered);
      if (delivered != 24) begin
        fail($sformatf("round %0d of the fetch bursts delivered %0d of 24 lines", round, delivered));
      end
    end
    foreach (burst_targets[i]) begin
      credit_hold[burst_targets[i]] = 1'b0;
    end
    finish_run();
  endtask

  // Registers: every reset value, read-only and unused indices, field widths, START ignored in the
  // quiet period and once started, limits frozen after START, each counter against the model and
  // cleared by a write, and a master that holds the request after the acknowledge.
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] expected;
    longint release_cycle;
    int serial;
    logic [7:0] unused_index[9] = '{8'h06, 8'h0F, 8'h5B, 8'h5F, 8'h60, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    release_cycle = cycle;

    // Read the reset values during the default quiet period
    $display("[%0d] reset values", cycle);
    reg_expect(REG_CONTROL, 32'd0, "CONTROL");
    reg_write_word(REG_CONTROL, 32'd1);
    reg_read_word(REG_CONTROL, value);
    if (value[0] || value[31:2] != 0 || (cycle - release_cycle < QUIET_DEFAULT - 100 && value[1])) begin
      fail($sformatf("CONTROL reads %h after START in the quiet period", value));
    end
    reg_read_word(REG_STATUS, value);
    if (value[1:0] != 2'b00 || value[2] != 1'b1 || value[15:8] != 0) begin
      fail($sformatf("STATUS reads %h out of reset", value));
    end
    reg_expect(REG_QUIET_CYCLES, QUIET_DEFAULT, "QUIET_CYCLES");
    reg_expect(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT");
    reg_expect(REG_ID, BLOCK_ID, "ID");
    read_params();
    while (cycle - release_cycle < QUIET_DEFAULT + 100) begin
      @(posedge clk);
    end
    reg_expect(REG_CONTROL, 32'd2, "CONTROL after the quiet period");
    reg_read_word(REG_STATUS, value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("STATUS reads %h after the quiet period", value));
    end
    for (int t = 0; t < 16; t++) begin
      reg_expect(REG_CREDIT_LIMIT + 8'(t), 32'd16, $sformatf("CREDIT_LIMIT[%0d]", t));
      reg_expect(REG_CREDIT_COUNT + 8'(t), 32'd0, $sformatf("CREDIT_COUNT[%0d]", t));
    end
    for (int i = 8'h30; i < 8'h50; i++) begin
      reg_expect(8'(i), 32'd0, "reserved register");
    end
    for (int i = 0; i < COUNTERS; i++) begin
      reg_expect(REG_COUNTERS + 8'(i), 32'd0, counter_name[i]);
    end
    foreach (unused_index[i]) begin
      reg_expect(unused_index[i], 32'd0, "unused register");
    end

    // Write every read-only and unused register, then read them back
    $display("[%0d] read-only registers", cycle);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_PARAMS, 32'h0);
    reg_write_word(REG_CREDIT_COUNT + 8'd4, 32'hFF);
    reg_write_word(8'h35, 32'hFF);
    reg_write_word(8'h44, 32'hFF);
    foreach (unused_index[i]) begin
      reg_write_word(unused_index[i], 32'hA5A5_A5A5);
    end
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_read_word(REG_STATUS, value);
    if (value[15:0] != 16'h0006) begin
      fail($sformatf("STATUS reads %h after a write", value));
    end
    reg_expect(REG_CREDIT_COUNT + 8'd4, 32'd0, "CREDIT_COUNT[4]");
    reg_expect(8'h35, 32'd0, "reserved register");
    reg_expect(8'h44, 32'd0, "reserved register");
    foreach (unused_index[i]) begin
      reg_expect(unused_index[i], 32'd0, "unused register");
    end

    // Restart the link, then shorten the quiet period while it runs
    $display("[%0d] quiet period", cycle);
    reset_core(20);
    release_cycle = cycle;
    wait_cycles(200);
    reg_read_word(REG_CONTROL, value);
    if (value[1]) begin
      fail("QUIET_DONE set 200 cycles into a 1024-cycle quiet period");
    end
    serial = push_line(random_addr(), 4'd0);
    wait_accepted(serial, 100);
    reg_write_word(REG_QUIET_CYCLES, 32'hABCD_0040);
    reg_expect(REG_CONTROL, 32'd2, "CONTROL after shortening the quiet period");
    reg_expect(REG_QUIET_CYCLES, 32'h0000_0040, "QUIET_CYCLES");
    reg_write_word(REG_RETRY_LIMIT, 32'hFFFF_FFF5);
    reg_expect(REG_RETRY_LIMIT, 32'd5, "RETRY_LIMIT");
    reg_write_word(REG_RETRY_LIMIT, 32'd3);
    reg_write_word(REG_CONTROL, 32'h0000_0002);
    reg_expect(REG_CONTROL, 32'd2, "CONTROL after writing QUIET_DONE");

    // Program limits through the full register width, then START
    $display("[%0d] limits and START", cycle);
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = (t * 13 + 5) & 8'hFF;
      reg_write_word(REG_CREDIT_LIMIT + 8'(t), 32'hFFFF_FF00 | limit_plan[t]);
    end
    for (int t = 0; t < 16; t++) begin
      reg_expect(REG_CREDIT_LIMIT + 8'(t), limit_plan[t], $sformatf("CREDIT_LIMIT[%0d]", t));
    end
    start_bridge();
    reg_expect(REG_CONTROL, 32'd3, "CONTROL after START");
    for (int t = 0; t < 16; t++) begin
      reg_expect(REG_CREDIT_COUNT + 8'(t), limit_plan[t], $sformatf("CREDIT_COUNT[%0d]", t));
    end
    reg_write_word(REG_CREDIT_LIMIT + 8'd2, 32'd100);
    reg_expect(REG_CREDIT_LIMIT + 8'd2, limit_plan[2], "CREDIT_LIMIT[2] after START");
    wait_drained(1000);

    // Hold three lines to target 0, then START again, which must not reload the count
    $display("[%0d] second START and live count", cycle);
    for (int i = 0; i < 3; i++) begin
      void'(push_line(random_addr(), 4'd0, POLICY_HOLD));
    end
    wait_held(3, 300);
    reg_write_word(REG_CONTROL, 32'd1);
    reg_expect(REG_CREDIT_COUNT, limit_plan[0] - 3, "CREDIT_COUNT[0] after a second START");
    check_status_live();
    release_held(CODE_ACK);
    wait_drained(1000);

    // Run traffic with every event once or more, then compare every counter
    $display("[%0d] counters", cycle);
    far_mode = MODE_MIX;
    mix_retry_pct = 20;
    mix_decline_pct = 15;
    for (int i = 0; i < 200; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
      if (i == 100) begin
        void'(push_line(random_addr(), 4'd1));
        request_queue[request_queue.size() - 1].stray = 1'b1;
      end
    end
    wait_drained(8000);
    inject_response(5, CODE_ACK);
    inject_response(6, 0);
    inject_credit(2, 3, 1'b0);
    model.credit_overflow();
    wait_cycles(20);
    check_counters();

    // Clear every counter by writing it
    $display("[%0d] counter clear", cycle);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write_word(REG_COUNTERS + 8'(i), 32'h1234_5678);
      model.clear(i);
    end
    check_counters();
    for (int i = 0; i < 50; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    wait_drained(4000);
    check_counters();

    // Hold the request high well after the acknowledge
    $display("[%0d] slow four-phase master", cycle);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    repeat (10) @(posedge reg_clk);
    if (!reg_ack || reg_rdata !== BLOCK_ID) begin
      fail("acknowledge or data lost while the request was held");
    end
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
    reg_expect(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT");
    finish_run();
  endtask

  // Core reset alone with all but 32 entries in flight while the far die keeps answering old
  // entries, with a register read raised inside the reset and requests offered in the first cycle
  // after it. A reset in test mode acts at the first edge. A third reset cuts a line between its
  // beats, and its second beat is offered first.
  task automatic test_reset_core();
    logic [31:0] value;
    int serial;
    int stray_serial;
    int in_flight;
    int waited;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 32;
    end
    bring_up();
    round_trip = 560;
    far_mode = MODE_MIX;
    mix_retry_pct = 10;
    mix_decline_pct = 15;
    fabric_ready_pct = 40;

    // Build up traffic
    for (int i = 0; i < 700; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    // Wait for most of the tracker to fill
    in_flight = entries - 32;
    waited = 0;
    while (model.live < in_flight && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (model.live < in_flight) begin
      fail($sformatf("only %0d lines live before the core reset, expected %0d", model.live, in_flight));
    end
    for (int i = 0; i < 300 && !fabric_have_beat0; i++) begin
      @(posedge clk);
    end
    $display("[%0d] %0d lines live, fabric write half done %b", cycle, model.live, fabric_have_beat0);

    // Reset the core with a register read raised inside the reset
    fork
      reset_core(20);
      begin
        wait_cycles(5);
        reg_read_word(REG_ID, value);
        if (value !== BLOCK_ID) begin
          fail($sformatf("ID read across a core reset gives %h", value));
        end
      end
    join
    if (reg_ack_rise_cycle <= reset_release_cycle) begin
      fail($sformatf("register read acknowledged in cycle %0d, inside the core reset that ended in %0d",
                     reg_ack_rise_cycle, reset_release_cycle));
    end
    $display("[%0d] far die still answering %0d old lines", cycle, answer_queue.size());

    // Let the default quiet period cover the old answers
    wait_quiet_done();
    foreach (answer_queue[i]) begin
      if (answer_queue[i].epoch != model.epoch) begin
        fail("old answers outlast the default quiet period");
        break;
      end
    end
    reg_read_word(REG_COUNTERS + 8'(COUNT_UNEXPECTED), value);
    model.check_counter(COUNT_UNEXPECTED, "UNEXPECTED_RESPONSES", value);
    reg_read_word(REG_COUNTERS + 8'(COUNT_OVERFLOWS), value);
    model.check_counter(COUNT_OVERFLOWS, "CREDIT_OVERFLOWS", value);
    for (int t = 0; t < 16; t++) begin
      reg_expect(REG_CREDIT_COUNT + 8'(t), 32'd0, $sformatf("CREDIT_COUNT[%0d] before START", t));
    end
    check_status_live();
    for (int t = 0; t < 16; t++) begin
      reg_write_word(REG_CREDIT_LIMIT + 8'(t), limit_plan[t]);
    end
    start_bridge();
    wait_drained(20000);
    check_counters();

    // Reset the core from the pin in test mode, which bypasses the synchronizer, so the
    // registered outputs must fall at the first clk edge
    $display("[%0d] core reset in test mode", cycle);
    @(posedge clk);
    #(period_ns * 0.37);
    if (!fab_req_ready) begin
      fail("fab_req_ready low on an idle bridge before the test-mode reset");
    end
    test_mode = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.25);
    if (fab_req_ready || d2d_tx_valid || fab_wr_valid) begin
      fail($sformatf("outputs active one clk edge into a test-mode reset (fab_req_ready %b d2d_tx_valid %b fab_wr_valid %b)",
                     fab_req_ready, d2d_tx_valid, fab_wr_valid));
    end

    // Leave test mode while the synchronized reset is already asserted
    wait_cycles(3);
    #(period_ns * 0.3);
    test_mode = 1'b0;
    wait_cycles(3);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    $display("[%0d] rst_n released after the test-mode reset", cycle);

    // Reset between the two beats of a line, then offer its second beat first
    $display("[%0d] stray second beat", cycle);
    fabric_ready_pct = 100;
    far_mode = MODE_ACK;
    round_trip = 40;
    serial = push_line(random_addr(), 4'd6, POLICY_AUTO, 0, 0, 40);
    wait_accepted(serial, 100);
    wait_cycles(5);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(10);
    push_stray_first(model.lines[line_of(serial)].addr, model.lines[line_of(serial)].data[511:256]);
    stray_serial = push_line(random_addr(), 4'd6);
    @(posedge reg_clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    $display("[%0d] rst_n released, stray beat offered", cycle);

    // Read a register in the first register cycle after the reset
    reg_expect(REG_QUIET_CYCLES, QUIET_DEFAULT, "QUIET_CYCLES after reset");
    wait_accepted(stray_serial, 100);
    reg_write_word(REG_QUIET_CYCLES, 32);
    wait_quiet_done();
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 16;
    end
    start_bridge();
    wait_line_state(stray_serial, LINE_DONE, 500);
    for (int i = 0; i < 100; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    finish_run();
  endtask

  // Register-port reset alone in mid-traffic, with a write held on the port and with a read in
  // flight and in test mode, and swept across held reads that the core has taken. Then a core
  // reset during an acknowledged read and swept across a read.
  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] expected_count;
    logic [31:0] params_value;
    logic [31:0] accepted_before;
    logic [31:0] last_read;
    real fall_ns;
    int acks_in_reset;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 32;
    end
    bring_up();
    round_trip = 120;
    round_trip_jitter = 40;
    far_mode = MODE_MIX;
    mix_retry_pct = 10;
    mix_decline_pct = 10;
    fabric_ready_pct = 70;
    transmit_ready_pct = 80;
    for (int i = 0; i < 1500; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16)), POLICY_AUTO, 0, random_below(3)));
    end
    wait_cycles(1200);

    // Reset the register port with a write held on the request lines
    $display("[%0d] reg_rst_n with a write pending", cycle);
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    reg_write <= 1'b1;
    reg_addr <= REG_RETRY_LIMIT;
    reg_wdata <= 32'd6;
    reg_req <= 1'b1;
    repeat (3) @(posedge reg_clk);
    reg_req <= 1'b0;
    @(posedge reg_clk);
    #2.9;
    reg_rst_n = 1'b1;

    // Read in the first register cycle after the reset
    reg_expect(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT after reg_rst_n");
    reg_expect(REG_QUIET_CYCLES, 32'd32, "QUIET_CYCLES after reg_rst_n");
    reg_expect(REG_CONTROL, 32'd3, "CONTROL after reg_rst_n");

    // Reset the register port with a read in flight
    $display("[%0d] reg_rst_n during a read", cycle);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    @(posedge reg_clk);
    #0.6;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
    #4.1;
    reg_rst_n = 1'b1;
    reg_expect(REG_ID, BLOCK_ID, "ID after reg_rst_n");

    // Reset the register port from the pin in test mode while a read is acknowledged, which
    // must drop reg_ack at the first reg_clk edge even with reg_req still high
    $display("[%0d] reg_rst_n in test mode during an acknowledged read", cycle);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    #1.1;
    test_mode = 1'b1;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #1.0;
    if (reg_ack) begin
      fail("reg_ack still high one reg_clk edge into a test-mode reset");
    end
    reg_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.0;
    test_mode = 1'b0;
    repeat (2) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
    reg_expect(REG_ID, BLOCK_ID, "ID after the test-mode reset");

    // Cut held reads with reg_rst_n falling 10 to 39 ns after the request, moving the clk phase by
    // 0.35 ns each step. The core can take and acknowledge a read before the reset reaches it, so
    // reg_ack can rise before the front end takes its reset.
    $display("[%0d] reg_rst_n across held reads, %0d lines live", cycle, model.live);
    params_value = {8'd0, 8'(overflow_slots), 7'd0, 9'(entries)};
    acks_in_reset = 0;
    for (int step = 0; step < 13; step++) begin
      fall_ns = 10.3 + 2.35 * step;
      reg_read_across_reset(REG_PARAMS, fall_ns);
      check_cut_read("PARAMS", fall_ns, params_value, params_value);
      acks_in_reset += reg_sampled_acks_in_reset;
      reg_write_echo(REG_RETRY_LIMIT, 32'd3, params_value);
    end
    if (acks_in_reset == 0) begin
      fail("no PARAMS read was acknowledged while reg_rst_n was low, so the sweep missed the window");
    end

    // Repeat inside that window for LINES_ACCEPTED while lines are being accepted
    for (int step = 5; step < 11; step++) begin
      for (int i = 0; i < 20; i++) begin
        void'(push_line(random_addr(), 4'(random_below(16))));
      end
      fall_ns = 10.3 + 2.35 * step;
      accepted_before = 32'(model.count[COUNT_ACCEPTED]);
      reg_read_across_reset(REG_COUNTERS, fall_ns);
      check_cut_read("LINES_ACCEPTED", fall_ns, accepted_before, 32'(model.count[COUNT_ACCEPTED]));
      acks_in_reset += reg_sampled_acks_in_reset;
      last_read = reg_sampled_data.size() > 0 ? reg_sampled_data[$] : 32'd0;
    end

    // Reset the idle port between a read and a write
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.3;
    reg_rst_n = 1'b1;
    reg_write_echo(REG_RETRY_LIMIT, 32'd3, last_read);
    $display("[%0d] %0d cut reads acknowledged while reg_rst_n was low, write after an idle reset shows %h",
             cycle, acks_in_reset, last_read);
    wait_drained(30000);
    check_status_live();
    check_counters();

    // Reset the core while an acknowledged read of LINES_ACCEPTED is held
    $display("[%0d] rst_n during an acknowledged read", cycle);
    expected_count = 32'(model.count[COUNT_ACCEPTED]);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= REG_COUNTERS;
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    #1.3;
    rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    if (reg_rdata !== expected_count) begin
      fail($sformatf("LINES_ACCEPTED read across a core reset gives %0d, expected %0d", reg_rdata, expected_count));
    end
    rst_n = 1'b1;
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end

    // Move the core reset across the read, expecting the old value or the value after reset
    for (int delay = 0; delay < 10; delay++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
      void'(push_line(random_addr(), 4'(random_below(16))));
      wait_cycles(40);
      expected_count = 32'(model.count[COUNT_ACCEPTED]);
      @(posedge reg_clk);
      reg_write <= 1'b0;
      reg_addr <= REG_COUNTERS;
      reg_req <= 1'b1;
      #(0.3 + 2.7 * delay);
      rst_n = 1'b0;
      wait_cycles(20);
      #(period_ns * 0.5);
      rst_n = 1'b1;
      while (!reg_ack) begin
        @(posedge reg_clk);
      end
      value = reg_rdata;
      reg_req <= 1'b0;
      while (reg_ack) begin
        @(posedge reg_clk);
      end
      $display("[%0d] reset %0.1f ns after the request: read %0d", cycle, 0.3 + 2.7 * delay, value);
      if (value !== expected_count && value !== 32'd0) begin
        fail($sformatf("LINES_ACCEPTED read across a core reset gives %0d, expected %0d or 0", value, expected_count));
      end
    end

    // Restart traffic after the last reset
    $display("[%0d] traffic after the resets", cycle);
    round_trip_jitter = 0;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 16;
    end
    reg_write_word(REG_QUIET_CYCLES, 32);
    wait_quiet_done();
    start_bridge();
    for (int i = 0; i < 200; i++) begin
      void'(push_line(random_addr(), 4'(random_below(16))));
    end
    finish_run();
  endtask

  // Random: small credit limits, retry limit 2, mixed answers with a spread of round trips, hot
  // lines and same-set lines, and backpressure on fab_req, fab_wr and d2d_tx. Then, after a core
  // restart with every limit at 255, full-rate random lines with every line declined, with three
  // in ten declined, and with every line acknowledged after a round trip that varies per line.
  task automatic test_random();
    logic [41:0] hot[6];
    logic [41:0] set_base;
    int roll;
    logic [41:0] addr;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 2 + random_below(11);
    end
    bring_up();
    set_retry_limit(2);
    far_mode = MODE_MIX;
    mix_retry_pct = 15;
    mix_decline_pct = 10;
    round_trip = 20;
    round_trip_jitter = 160;
    transmit_ready_pct = 70;
    fabric_ready_pct = 60;
    foreach (hot[i]) begin
      hot[i] = random_addr();
    end
    set_base = random_addr();
    for (int i = 0; i < 1500; i++) begin
      roll = random_below(100);
      if (roll < 15) begin
        addr = hot[random_below(6)];
      end else if (roll < 25) begin
        addr = same_set_addr(set_base, random_below(200));
      end else begin
        addr = random_addr();
      end
      void'(push_line(addr, 4'(random_below(16)), POLICY_AUTO, 0,
                      random_below(4) == 0 ? random_below(4) : 0,
                      random_below(5) == 0 ? random_below(3) : 0));
    end
    wait_drained(20000);
    check_status_live();
    check_counters();

    // Restart the core with every limit at 255 and no backpressure
    reset_core(20);
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 255;
    end
    transmit_ready_pct = 100;
    fabric_ready_pct = 100;
    round_trip_jitter = 0;
    bring_up();

    // Decline every line at a 100-cycle round trip, with short pauses in the source
    far_mode = MODE_DECLINE;
    round_trip = 100;
    open_phase("all declined", 2500, 1500, 1500, 1'b0, 1'b1);

    // Decline three lines in ten
    far_mode = MODE_MIX;
    mix_retry_pct = 0;
    mix_decline_pct = 30;
    open_phase("three in ten declined", 2000, 7000, 0, 1'b1, 1'b1);

    // Acknowledge every line after a round trip that varies from line to line
    far_mode = MODE_ACK;
    round_trip = 135;
    round_trip_jitter = 200;
    open_phase("round trip 135 to 335", 1500, 3200, 0, 1'b1, 1'b0);
    round_trip = 40;
    round_trip_jitter = 430;
    open_phase("round trip 40 to 470", 1500, 3200, 0, 1'b1, 1'b0);
    finish_run();
  endtask

  // Protocol cases: the counterexamples of the lookup pipeline and link models, driven at the pins,
  // then the sets beside a full set and second writes to every overflow line
  task automatic test_protocol();
    logic [41:0] addr;
    logic [41:0] other;
    logic [41:0] base;
    logic [41:0] hits[3];
    logic [31:0] value;
    int serial_a;
    int serial_b;
    int serial_c;
    int serial_d;
    int id_a;
    int id_b;
    int way_serials[$];
    int second_serials[$];
    longint b_cycle;
    int offset;
    bit covered[int];
    int received;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 32;
    end
    limit_plan[9] = 4;
    round_trip = 30;

    // Fill every entry but one before START, then offer two lines back to back
    read_params();
    reg_write_word(REG_QUIET_CYCLES, 32);
    $display("[%0d] last free entry taken with the next line offered", cycle);
    for (int i = 0; i < entries - 1; i++) begin
      serial_a = push_line(random_addr(), 4'(random_below(16)));
    end
    wait_accepted(serial_a, 4 * entries);
    wait_cycles(10);
    reg_read_word(REG_STATUS, value);
    $display("[%0d] STATUS %h, %0d lines live, fab_req_ready %b", cycle, value, model.live, fab_req_ready);
    serial_b = push_line(random_addr(), 4'd1);
    serial_c = push_line(random_addr(), 4'd2);
    wait_cycles(150);
    if (line_of(serial_b) < 0) begin
      fail($sformatf("line not accepted in 150 cycles with %0d of %0d entries live", model.live, entries));
    end
    if (line_of(serial_c) >= 0) begin
      fail("line accepted after the last free entry was taken");
    end
    check_status_live();
    wait_quiet_done();
    for (int t = 0; t < 16; t++) begin
      if (limit_plan[t] != 16) begin
        reg_write_word(REG_CREDIT_LIMIT + 8'(t), limit_plan[t]);
      end
    end
    start_bridge();
    wait_accepted(serial_c, 2000);
    wait_drained(6000);

    // Two new lines of one empty set back to back, each with a later write waiting behind it.
    // A is retried, so its reissue header is read from the tag row, then declined.
    $display("[%0d] two lines of one empty set back to back", cycle);
    for (int gap = 0; gap < 2; gap++) begin
      addr = random_addr();
      other = same_set_addr(addr, 1 + random_below(4000));
      serial_a = push_line(addr, 4'd3, POLICY_HOLD);
      serial_b = push_line(other, 4'd4, POLICY_HOLD, 0, gap);
      serial_c = push_line(addr, 4'd5, POLICY_ACK);
      serial_d = push_line(other, 4'd6, POLICY_ACK);
      wait_held(2, 300);
      wait_accepted(serial_d, 100);
      wait_cycles(40);
      if (model.lines[line_of(serial_c)].state != LINE_WAITING ||
          model.lines[line_of(serial_d)].state != LINE_WAITING) begin
        fail("a later write to a held line of a shared set was sent");
      end
      id_a = line_of(serial_a);
      id_b = line_of(serial_b);
      answer_at(id_a, CODE_RETRY, cycle + 3);
      model.lines[id_a].policy = POLICY_DECLINE;
      wait_line_state(serial_a, LINE_DONE, 600);
      wait_line_state(serial_c, LINE_DONE, 600);
      answer_at(id_b, CODE_ACK, cycle + 3);
      wait_line_state(serial_d, LINE_DONE, 600);
      wait_drained(2000);
    end

    // Three writes to one line back to back
    $display("[%0d] one line written three times back to back", cycle);
    addr = random_addr();
    serial_a = push_line(addr, 4'd7, POLICY_HOLD);
    serial_b = push_line(addr, 4'd8, POLICY_ACK);
    serial_c = push_line(addr, 4'd10, POLICY_ACK);
    wait_held(1, 300);
    wait_accepted(serial_c, 100);
    wait_cycles(40);
    if (model.lines[line_of(serial_b)].state != LINE_WAITING ||
        model.lines[line_of(serial_c)].state != LINE_WAITING) begin
      fail("a later write to a held line was sent");
    end
    release_held(CODE_ACK);
    wait_line_state(serial_c, LINE_DONE, 600);
    wait_drained(2000);

    // Acknowledge A around the compare and the alloc register of B, with C right behind B. B must
    // go exactly once, and C must wait for B.
    $display("[%0d] acknowledge swept across B's lookup with C behind it", cycle);
    for (int k = -10; k <= 6; k++) begin
      addr = random_addr();
      serial_a = push_line(addr, 4'(random_below(16)), POLICY_HOLD);
      wait_held(1, 200);
      id_a = line_of(serial_a);
      wait_cycles(12);
      b_cycle = cycle + 20;
      answer_at(id_a, CODE_ACK, b_cycle + 2 + k);
      serial_b = push_line(addr, 4'(random_below(16)), POLICY_HOLD, 0, 0, 0, b_cycle);
      serial_c = push_line(addr, 4'(random_below(16)), POLICY_ACK);
      wait_line_state(serial_b, LINE_SENT, 400);
      wait_accepted(serial_c, 100);
      wait_cycles(40);
      if (model.lines[line_of(serial_c)].state != LINE_WAITING) begin
        fail($sformatf("third write sent before the second was answered, offset %0d", k));
      end
      answer_at(line_of(serial_b), CODE_ACK, cycle + 3);
      wait_line_state(serial_c, LINE_DONE, 400);
      covered[int'(model.lines[id_a].retire_cycle - (model.lines[line_of(serial_b)].accept_cycle + 2))] = 1'b1;
    end
    for (int k = -8; k <= 4; k++) begin
      if (!covered.exists(k)) begin
        fail($sformatf("acknowledge offset %0d from B's compare was not reached", k));
      end
    end
    wait_drained(2000);

    // Hold four lines in the ways of one set, so each further line of the set takes an overflow
    // slot, then acknowledge that line's only write around the lookup of the next write to it
    $display("[%0d] overflow slot retired across a lookup", cycle);
    covered.delete();
    base = random_addr();
    way_serials.delete();
    for (int i = 0; i < 4; i++) begin
      way_serials.push_back(push_line(same_set_addr(base, i), 4'(random_below(16)), POLICY_HOLD));
    end
    wait_held(4, 300);
    for (int k = -10; k <= 6; k++) begin
      addr = same_set_addr(base, 10 + k + 10);
      serial_a = push_line(addr, 4'(random_below(16)), POLICY_HOLD);
      wait_held(5, 200);
      id_a = line_of(serial_a);
      wait_cycles(12);
      b_cycle = cycle + 20;
      answer_at(id_a, CODE_ACK, b_cycle + 2 + k);
      serial_b = push_line(addr, 4'(random_below(16)), POLICY_HOLD, 0, 0, 0, b_cycle);
      serial_c = push_line(addr, 4'(random_below(16)), POLICY_ACK);
      wait_line_state(serial_b, LINE_SENT, 400);
      wait_accepted(serial_c, 100);
      wait_cycles(40);
      if (model.lines[line_of(serial_c)].state != LINE_WAITING) begin
        fail($sformatf("write to an overflow line sent before the one ahead was answered, offset %0d", k));
      end
      answer_at(line_of(serial_b), CODE_ACK, cycle + 3);
      wait_line_state(serial_c, LINE_DONE, 400);
      covered[int'(model.lines[id_a].retire_cycle - (model.lines[line_of(serial_b)].accept_cycle + 2))] = 1'b1;
    end
    for (int k = -8; k <= 4; k++) begin
      if (!covered.exists(k)) begin
        fail($sformatf("overflow acknowledge offset %0d from the compare was not reached", k));
      end
    end
    release_held(CODE_ACK);
    wait_drained(2000);

    // Keep rewriting the tag rows of one set with hits on three lines while a new line of the set
    // is declined or retried soon after its header, so header reads meet queued rows
    $display("[%0d] header reads against queued tag rows", cycle);
    base = random_addr();
    foreach (hits[i]) begin
      hits[i] = same_set_addr(base, 1 + i);
    end
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 3; i++) begin
        void'(push_line(hits[i], 4'(random_below(16))));
      end
      addr = same_set_addr(base, 100 + k);
      serial_a = push_line(addr, 4'(random_below(16)), POLICY_HOLD);
      for (int i = 0; i < 9; i++) begin
        void'(push_line(hits[i % 3], 4'(random_below(16))));
      end
      wait_held(1, 300);
      id_a = line_of(serial_a);
      answer_at(id_a, k % 2 == 0 ? CODE_DECLINE : CODE_RETRY, cycle + 2 + k / 2);
      wait_drained(3000);
    end

    // Decline a line on its first send while a second write to it waits, with the fabric holding
    // the last beat of the declined line for 60 cycles
    $display("[%0d] decline with a second write waiting and the fabric slow", cycle);
    fabric_hold_last = 1'b1;
    fabric_release_cycle = 0;
    for (int i = 0; i < 2; i++) begin
      addr = random_addr();
      serial_a = push_line(addr, 4'd11, POLICY_DECLINE);
      serial_b = push_line(addr, 4'd12, POLICY_ACK, 0, i * 20);
      while (!fabric_have_beat0) begin
        @(posedge clk);
      end
      fabric_release_cycle = cycle + 60;
      wait_cycles(55);
      if (model.lines[line_of(serial_b)].state != LINE_WAITING) begin
        fail("second write sent while the fabric held the declined line's last beat");
      end
      wait_line_state(serial_b, LINE_DONE, 600);
      if (model.lines[line_of(serial_b)].first_header_cycle <= model.lines[line_of(serial_a)].retire_cycle) begin
        fail("second write's header not after the declined line's last fabric beat");
      end
    end
    fabric_hold_last = 1'b0;
    wait_drained(2000);

    // Retry a line to target 9 while the far die has one of its four buffers free
    $display("[%0d] retry with one far-die buffer free", cycle);
    received = lines_received[9];
    for (int i = 0; i < 3; i++) begin
      void'(push_line(random_addr(), 4'd9, POLICY_HOLD));
    end
    wait_held(3, 300);
    serial_a = push_line(random_addr(), 4'd9, POLICY_RETRY_THEN_ACK);
    serial_b = push_line(random_addr(), 4'd9, POLICY_ACK);
    wait_line_state(serial_a, LINE_DONE, 2000);
    reg_read_word(REG_CREDIT_COUNT + 8'd9, value);
    if (value > 1) begin
      fail($sformatf("CREDIT_COUNT[9] reads %0d with three of four buffers held", value));
    end
    if (model.lines[line_of(serial_a)].sends != 4) begin
      fail($sformatf("%s sent %0d times, expected 4", model.describe(line_of(serial_a)),
                     model.lines[line_of(serial_a)].sends));
    end
    release_held(CODE_ACK);
    wait_drained(2000);
    reg_expect(REG_CREDIT_COUNT + 8'd9, 32'd4, "CREDIT_COUNT[9]");
    if (lines_received[9] - received != 8) begin
      fail($sformatf("target 9 received %0d sends, expected 8", lines_received[9] - received));
    end

    // Fill one set and every overflow slot with held lines. A line of each neighbouring set,
    // one fold bit away, must still pass.
    $display("[%0d] neighbouring sets beside a full set and overflow table", cycle);
    base = random_addr();
    way_serials.delete();
    for (int i = 0; i < 4 + overflow_slots; i++) begin
      way_serials.push_back(push_line(same_set_addr(base, i), 4'(i % 8), POLICY_HOLD));
    end
    wait_held(4 + overflow_slots, 3000);
    for (int k = 0; k < 6; k++) begin
      serial_a = push_line(base ^ (42'd1 << k), 4'(k), POLICY_ACK);
      wait_line_state(serial_a, LINE_DONE, 300);
    end

    // Retire the lines in the ways, then write every overflow line again. Each second write
    // must go as soon as its own first write is acknowledged, while the far die holds the rest.
    $display("[%0d] second writes to every overflow line", cycle);
    for (int i = 0; i < 4; i++) begin
      answer_at(line_of(way_serials[i]), CODE_ACK, cycle + 3 + i);
    end
    wait_line_state(way_serials[3], LINE_DONE, 200);
    second_serials.delete();
    for (int i = 4; i < 4 + overflow_slots; i++) begin
      second_serials.push_back(push_line(same_set_addr(base, i), 4'(i % 8), POLICY_HOLD));
    end
    wait_accepted(second_serials[overflow_slots - 1], 2000);
    wait_cycles(40);
    release_held(CODE_ACK);
    wait_held(overflow_slots, 2000);
    foreach (second_serials[i]) begin
      if (model.lines[line_of(second_serials[i])].state != LINE_SENT) begin
        fail($sformatf("second write %s not sent after its first write retired",
                       model.describe(line_of(second_serials[i]))));
        break;
      end
    end
    release_held(CODE_ACK);
    wait_drained(4000);
    finish_run();
  endtask

  // Hot line: one write in eight goes to one line, far more often than once a round trip, so its
  // writes fill the tracker. Order and data of every write are checked, and the rate is shown next
  // to the specification's estimate.
  task automatic test_hotline();
    logic [41:0] hot;
    logic [41:0] base;
    int hot_ids[$];
    int lines;
    longint span;
    real rate;
    real estimate;
    int hot_round_trip = 120;
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 64;
    end
    bring_up();
    round_trip = hot_round_trip;
    hot = random_addr();
    base = random_addr();
    $display("[%0d] %0d entries, round trip %0d cycles, one write in 8 to line %h", cycle, entries,
             round_trip, hot);

    // Queue a fill, the measured window and a tail
    for (int i = 0; i < 1740; i++) begin
      void'(push_line(i % 8 == 5 ? hot : base + 42'(i), 4'(random_below(16)), POLICY_AUTO,
                      i < 1500 ? 0 : (i < 1700 ? 1 : 2)));
    end

    // Shorten the far die's answer once the window has passed, so the hot chain drains quickly
    while (flit_tag_log.size() == 0 || flit_tag_log[flit_tag_log.size() - 1] != 2) begin
      @(posedge clk);
    end
    round_trip = 8;
    $display("[%0d] window passed with %0d lines live, round trip now %0d cycles", cycle, model.live,
             round_trip);
    wait_drained(30000);

    // Check that the hot writes went one at a time in acceptance order
    foreach (model.lines[i]) begin
      if (model.lines[i].addr == hot && model.lines[i].epoch == model.epoch) begin
        hot_ids.push_back(i);
      end
    end
    foreach (hot_ids[i]) begin
      if (model.lines[hot_ids[i]].sends != 1) begin
        fail($sformatf("%s sent %0d times", model.describe(hot_ids[i]), model.lines[hot_ids[i]].sends));
      end
      if (i > 0 && model.lines[hot_ids[i]].first_header_cycle <= model.lines[hot_ids[i - 1]].retire_cycle) begin
        fail($sformatf("%s sent before the write ahead of it retired", model.describe(hot_ids[i])));
      end
    end
    $display("%0d hot writes delivered in order", hot_ids.size());

    rate = window_rate(1, 2, lines, span);
    estimate = 8.0 * 8.0 / (hot_round_trip + 8);
    $display("hot line window: %0d lines in %0d cycles, %.3f lines per flit, estimate %.3f",
             lines, span, rate, estimate);
    report_lifetimes();
    $display("FIGURE hotline_lines_per_flit %.3f", rate);
    finish_run();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    for (int t = 0; t < 16; t++) begin
      limit_plan[t] = 16;
      buffer_limit[t] = 16;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Reset both domains
    // Wait for three reg_clk edges before counting core cycles, because the register front end
    // takes its reset only on the third reg_clk edge and can otherwise start a request from power-up.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    repeat (20) @(posedge clk);
    #0.23;
    reg_rst_n = 1'b1;
    #1.41;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "retry": test_retry();
      "decline_all": test_decline_all();
      "credits": test_credits();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "random": test_random();
      "protocol": test_protocol();
      "hotline": test_hotline();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
