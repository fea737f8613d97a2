`timescale 1ns / 1ps

// Self-checking testbench of htm_home, one test per run (+test=NAME)

module htm_home_tb;
  import htm_ref_pkg::*;

  // clocks and resets
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // mesh-stop ports
  logic [1:0] req_valid;
  logic [63:0] req_data[2];
  logic [1:0] rsp_ready;
  wire req0_ready;
  wire req1_ready;
  wire rsp0_valid;
  wire rsp1_valid;
  wire [47:0] rsp0_data;
  wire [47:0] rsp1_data;
  wire [31:0] abort_slots;

  // register port
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // test pins
  logic scan_en;
  logic test_mode;
  logic [18:0] scan_in;
  wire [18:0] scan_out;

  htm_home dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req0_ready),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req1_ready),
    .req1_data(req_data[1]),
    .rsp0_valid(rsp0_valid),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp1_data),
    .abort_slots(abort_slots),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [1:0] req_ready = {req1_ready, req0_ready};
  wire [1:0] rsp_valid = {rsp1_valid, rsp0_valid};
  wire [47:0] rsp_data[2];
  assign rsp_data[0] = rsp0_data;
  assign rsp_data[1] = rsp1_data;

  // run state
  string test_name;
  int seed;
  bit trace;
  int errors;
  longint cycle;
  bit core_in_reset;
  longint reset_release_cycle;

  // The banks clear one row of every array a cycle after a core reset, so no port may be
  // ready up to this cycle
  longint clear_end_cycle;
  string clear_case;

  htm_ref_model model;
  htm_safety safety;

  // -------------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR run %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // register clock is asynchronous to clk, so it starts at an unrelated phase
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // -------------------------------------------------------------------------
  // requests and responses

  typedef struct {
    bit [2:0] op;
    int slot;
    bit [15:0] age;
    bit [34:0] line;
    longint at;
    int handle;
    bit race;
    int core;
  } item_t;

  typedef struct {
    bit valid;
    item_t item;
    longint accept_cycle;
    longint first_valid_cycle;
    longint order;
    prediction_t prediction;
    bit exact_applied;
    bit [7:0] loose;
    int transaction;
    bit overtaken;
  } outstanding_t;

  item_t queue0[$];
  item_t queue1[$];
  bit [1:0] presenting;
  item_t presented[2];
  bit [4:0] presented_id[2];
  bit [1:0] accepted_now;
  bit [31:0] id_busy[2];
  outstanding_t outstanding[2][32];
  longint accept_sequence;
  int next_handle;

  int result_status[int];
  longint result_latency[int];
  longint result_accept[int];
  longint result_cycle[int];

  // pulses seen per slot, for tests that count them
  int pulse_count[SLOTS];
  longint pulse_cycle[SLOTS];

  // latency checks of the latency run
  bit check_latency;
  int latency_max;
  int latency_count;

  // response-ready policy: percentage of cycles ready, and forced stalls
  int rsp_ready_pct[2];
  bit [1:0] rsp_hold_low;

  function automatic bit [63:0] request_word(item_t item, bit [4:0] id);
    bit [63:0] word;
    word[63:61] = item.op;
    word[60:56] = 5'(item.slot);
    word[55:40] = item.age;
    word[39:35] = id;
    word[34:0] = item.line;
    return word;
  endfunction

  function automatic int push(int port, bit [2:0] op, int slot, bit [15:0] age, bit [34:0] line, longint at,
                              bit race = 1'b0, int core = -1);
    item_t item;
    item.op = op;
    item.slot = slot;
    item.age = age;
    item.line = line;
    item.at = at;
    item.handle = next_handle;
    item.race = race;
    item.core = core;
    next_handle++;
    if (port == 0) queue0.push_back(item);
    else queue1.push_back(item);
    return item.handle;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 32; i++) if (outstanding[p][i].valid) count++;
    end
    return count;
  endfunction

  function automatic bit all_quiet();
    return outstanding_count() == 0 && queue0.size() == 0 && queue1.size() == 0 && presenting == 2'b00;
  endfunction

  function automatic void drop_traffic();
    queue0.delete();
    queue1.delete();
    presenting = 2'b00;
    for (int p = 0; p < 2; p++) begin
      id_busy[p] = '0;
      for (int i = 0; i < 32; i++) outstanding[p][i].valid = 1'b0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // generated traffic: each slot is a core running transactions

  typedef enum int {
    CORE_OFF,
    CORE_WAIT,
    CORE_ACTIVE,
    CORE_COMMIT,
    CORE_DOOMED,
    CORE_CLOSE
  } core_phase_e;

  core_phase_e core_phase[SLOTS];
  int core_outstanding[SLOTS];
  int core_left[SLOTS];
  longint core_wake[SLOTS];
  bit [15:0] core_age[SLOTS];
  bit core_pulse[SLOTS];
  longint core_pulse_at[SLOTS];
  bit core_poll_out[SLOTS];
  bit core_pulse_in_poll[SLOTS];
  int core_port[SLOTS];
  int core_pointer[2];

  bit [1:0] generate_on;
  int generate_pct[2];
  bit [1:0] filler_evicts;
  int transaction_length;
  int hot_sets;
  int hot_tags;
  int generated_accepts;
  int generated_answers[8];

  function automatic void cores_start(bit [31:0] slots, int port_mode);
    for (int s = 0; s < SLOTS; s++) begin
      core_phase[s] = slots[s] ? CORE_WAIT : CORE_OFF;
      core_outstanding[s] = 0;
      core_left[s] = 0;
      core_wake[s] = cycle + (s % 8);
      core_pulse[s] = 1'b0;
      core_poll_out[s] = 1'b0;
      core_pulse_in_poll[s] = 1'b0;
      core_port[s] = port_mode < 0 ? s % 2 : port_mode;
    end
  endfunction

  function automatic bit cores_idle();
    for (int s = 0; s < SLOTS; s++) begin
      if (core_phase[s] == CORE_ACTIVE || core_phase[s] == CORE_COMMIT || core_phase[s] == CORE_DOOMED
          || core_phase[s] == CORE_CLOSE || core_poll_out[s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit [34:0] random_line();
    int bank;
    int set;
    int tag;
    bank = $urandom_range(7, 0);
    if ($urandom_range(99, 0) < 60) begin
      set = $urandom_range(hot_sets - 1, 0);
      tag = $urandom_range(hot_tags - 1, 0);
    end else begin
      set = $urandom_range(255, 0);
      tag = $urandom_range(4095, 0);
    end
    return make_line(bank, set, tag);
  endfunction

  // Picks the next generated request of a port, if any core has one
  function automatic bit generate_item(int port, output item_t item);
    int start;
    item.at = 0;
    item.race = 1'b0;
    item.handle = next_handle;
    start = core_pointer[port];
    for (int step = 0; step < SLOTS; step++) begin
      int s;
      s = (start + step) % SLOTS;
      if (core_port[s] != port) continue;
      case (core_phase[s])
        CORE_WAIT: begin
          if (!core_poll_out[s] && cycle >= core_wake[s]) begin
            core_age[s] = 16'(cycle);
            item.op = $urandom_range(1, 0) == 1 ? OP_WRITE : OP_READ;
            item.slot = s;
            item.age = core_age[s];
            item.line = random_line();
            item.core = s;
            core_poll_out[s] = 1'b1;
            core_pulse_in_poll[s] = 1'b0;
            core_pointer[port] = (s + 1) % SLOTS;
            next_handle++;
            return 1'b1;
          end
        end
        CORE_ACTIVE: begin
          if (core_left[s] > 0 && core_outstanding[s] < 4) begin
            item.op = $urandom_range(1, 0) == 1 ? OP_WRITE : OP_READ;
            item.slot = s;
            item.age = core_age[s];
            item.line = random_line();
            item.core = s;
            core_left[s]--;
            core_outstanding[s]++;
            core_pointer[port] = (s + 1) % SLOTS;
            next_handle++;
            return 1'b1;
          end
          if (core_left[s] == 0 && core_outstanding[s] == 0) begin
            item.op = OP_COMMIT;
            item.slot = s;
            item.age = core_age[s];
            item.line = '0;
            item.core = s;
            core_phase[s] = CORE_COMMIT;
            core_pointer[port] = (s + 1) % SLOTS;
            next_handle++;
            return 1'b1;
          end
        end
        CORE_DOOMED: begin
          if (core_outstanding[s] == 0) begin
            item.op = OP_ABORT;
            item.slot = s;
            item.age = core_age[s];
            item.line = '0;
            item.core = s;
            core_phase[s] = CORE_CLOSE;
            core_pointer[port] = (s + 1) % SLOTS;
            next_handle++;
            return 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
    if (filler_evicts[port]) begin
      item.op = OP_EVICT;
      item.slot = 0;
      item.age = '0;
      item.line = random_line();
      item.core = -2;
      next_handle++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // driver, on the falling edge

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && accepted_now[p]) presenting[p] = 1'b0;
      accepted_now[p] = 1'b0;
      if (!presenting[p] && id_busy[p] != 32'hFFFF_FFFF) begin
        item_t item;
        bit have;
        have = 1'b0;
        if (p == 0 && queue0.size() > 0 && queue0[0].at <= cycle) begin
          item = queue0.pop_front();
          have = 1'b1;
        end else if (p == 1 && queue1.size() > 0 && queue1[0].at <= cycle) begin
          item = queue1.pop_front();
          have = 1'b1;
        end else if (generate_on[p] && !core_in_reset && $urandom_range(99, 0) < generate_pct[p]) begin
          have = generate_item(p, item);
        end
        if (have) begin
          int id;
          id = 0;
          while (id_busy[p][id]) id++;
          id_busy[p][id] = 1'b1;
          presented[p] = item;
          presented_id[p] = 5'(id);
          presenting[p] = 1'b1;
        end
      end
      req_valid[p] = presenting[p];
      req_data[p] = presenting[p] ? request_word(presented[p], presented_id[p]) : 64'($urandom()) << 32 | 64'($urandom());
      if (rsp_hold_low[p]) rsp_ready[p] = 1'b0;
      else rsp_ready[p] = $urandom_range(99, 0) < rsp_ready_pct[p];
    end
  end

  // -------------------------------------------------------------------------
  // monitor, on the rising edge

  function automatic void on_pulse(int s);
    if (trace) $display("%0d abort_slots pulse slot %0d", cycle, s);
    pulse_count[s]++;
    pulse_cycle[s] = cycle;
    if (core_phase[s] != CORE_OFF) begin
      case (core_phase[s])
        CORE_ACTIVE: begin
          core_pulse[s] = 1'b1;
          core_pulse_at[s] = cycle;
          core_phase[s] = CORE_DOOMED;
        end
        CORE_COMMIT, CORE_DOOMED, CORE_CLOSE: begin
          if (core_pulse[s]) fail($sformatf("second abort_slots pulse for slot %0d in one transaction", s));
          core_pulse[s] = 1'b1;
          core_pulse_at[s] = cycle;
        end
        default: begin
          if (core_poll_out[s]) core_pulse_in_poll[s] = 1'b1;
          else fail($sformatf("abort_slots pulse for slot %0d, which has no open transaction", s));
        end
      endcase
      return;
    end
    if (model.pulses_expected[s] > 0) model.pulses_expected[s]--;
    else if (model.pulses_maybe[s] > 0) model.pulses_maybe[s]--;
    else fail($sformatf("abort_slots pulse for slot %0d, expected none (slot state %s)", s, model.state[s].name()));
  endfunction

  function automatic void on_accept(int p);
    outstanding_t entry;
    item_t item;
    item = presented[p];
    accepted_now[p] = 1'b1;
    entry = '{default: '0};
    entry.valid = 1'b1;
    entry.item = item;
    entry.accept_cycle = cycle;
    entry.first_valid_cycle = -1;
    entry.order = accept_sequence;
    accept_sequence++;
    entry.transaction = -1;
    result_accept[item.handle] = cycle;
    if (item.core != -1) begin
      int s;
      int phase;
      s = item.slot;
      generated_accepts++;
      phase = 1;
      if (item.core >= 0 && core_phase[s] == CORE_WAIT) phase = 0;
      if (item.core >= 0 && core_pulse[s] && core_pulse_at[s] < cycle) phase = 2;
      entry.loose = model.loose_mask(item.op, phase);
      if (item.core >= 0 && (item.op == OP_READ || item.op == OP_WRITE)) entry.transaction = safety.transaction_of(s);
      if (item.core >= 0 && item.op == OP_COMMIT) safety.commit_accepted(s, cycle);
      if (item.core >= 0 && item.op == OP_ABORT) safety.abort_accepted(s, cycle);
    end else begin
      // A read or write of this slot still in flight meets the bank with the slot retiring or
      // not, so it may also be answered nack_retiring, and any record it leaves is swept.
      if ((item.op == OP_COMMIT || item.op == OP_ABORT) && model.state[item.slot] == SLOT_OPEN) begin
        for (int q = 0; q < 2; q++) begin
          for (int i = 0; i < 32; i++) begin
            if (outstanding[q][i].valid && outstanding[q][i].item.core == -1 && outstanding[q][i].item.slot == item.slot
                && (outstanding[q][i].item.op == OP_READ || outstanding[q][i].item.op == OP_WRITE)
                && !outstanding[q][i].prediction.from_table) outstanding[q][i].prediction.mask |= M_NACK_RETIRING;
          end
        end
      end
      entry.prediction = model.predict(item.op, item.slot, item.age, item.line, cycle);
      if (item.race) begin
        if (item.op == OP_COMMIT) entry.prediction.mask |= M_COMMITTED | M_ABORTED;
        // in flight while the table changes the slot's state: any bank answer, or the table's
        if (item.op == OP_READ || item.op == OP_WRITE) entry.prediction.mask |= M_GRANT | M_NACKS | M_NACK_RETIRING | M_ABORTED;
        if (entry.prediction.exact) model.expect_possible_pulses(item.slot, entry.prediction);
        entry.prediction.race = 1'b1;
        entry.prediction.exact = 1'b0;
      end
      if (entry.prediction.exact) begin
        model.apply(item.op, item.slot, item.age, item.line, cycle, entry.prediction, 3'($clog2(int'(entry.prediction.mask))));
        entry.exact_applied = 1'b1;
      end
      if (item.op == OP_READ || item.op == OP_WRITE) entry.transaction = safety.transaction_of(item.slot);
      if (item.op == OP_COMMIT || item.op == OP_ABORT) safety.commit_accepted(item.slot, cycle);
    end
    outstanding[p][presented_id[p]] = entry;
    if (trace) $display("%0d accept port %0d id %0d slot %0d %s age %0d line 0x%09h", cycle, p, presented_id[p], item.slot,
                        op_name(item.op), item.age, item.line);
  endfunction

  function automatic bit bank_status(bit [2:0] op, bit [2:0] status);
    if (op == OP_EVICT) return 1'b1;
    if (op != OP_READ && op != OP_WRITE) return 1'b0;
    return status == ST_GRANT || status == ST_NACK_CONFLICT || status == ST_NACK_SIGNATURE || status == ST_ERROR;
  endfunction

  function automatic void core_response(outstanding_t entry, bit [2:0] status);
    int s;
    item_t item;
    item = entry.item;
    s = item.slot;
    if (item.core < 0) return;
    case (item.op)
      OP_READ, OP_WRITE: begin
        if (core_phase[s] == CORE_WAIT && core_poll_out[s]) begin
          core_poll_out[s] = 1'b0;
          if (status == ST_NACK_RETIRING || status == ST_ABORTED) begin
            if (core_pulse_in_poll[s]) fail($sformatf("abort_slots pulse for slot %0d while its first request was answered %s", s, status_name(status)));
            core_wake[s] = cycle + 48;
            return;
          end
          core_phase[s] = CORE_ACTIVE;
          core_left[s] = transaction_length - 1;
          core_outstanding[s] = 0;
          core_pulse[s] = core_pulse_in_poll[s];
          core_pulse_at[s] = pulse_cycle[s];
          if (core_pulse[s]) core_phase[s] = CORE_DOOMED;
        end else begin
          core_outstanding[s]--;
        end
        if (status == ST_GRANT) safety.granted(entry.transaction, item.line, item.op == OP_WRITE, cycle);
        if ((status == ST_ABORTED || status == ST_NACK_RETIRING) && core_phase[s] == CORE_ACTIVE) core_phase[s] = CORE_DOOMED;
      end
      OP_COMMIT: begin
        string problem;
        if (core_pulse[s] && status != ST_ABORTED) fail($sformatf("slot %0d answered %s after its abort pulse", s, status_name(status)));
        problem = safety.ended(s, status == ST_COMMITTED, cycle);
        if (problem != "") fail(problem);
        core_phase[s] = CORE_WAIT;
        core_wake[s] = cycle + SWEEP_MIN;
        core_pulse[s] = 1'b0;
      end
      OP_ABORT: begin
        string problem;
        problem = safety.ended(s, 1'b0, cycle);
        if (problem != "") fail(problem);
        core_phase[s] = CORE_WAIT;
        core_wake[s] = cycle + SWEEP_MIN;
        core_pulse[s] = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void on_response(int p);
    bit [47:0] word;
    bit [2:0] status;
    bit [4:0] slot;
    bit [4:0] id;
    bit [34:0] line;
    outstanding_t entry;
    bit [7:0] allowed;
    word = rsp_data[p];
    status = word[47:45];
    slot = word[44:40];
    id = word[39:35];
    line = word[34:0];
    if (!outstanding[p][id].valid) begin
      fail($sformatf("port %0d response %s id %0d slot %0d line 0x%09h has no outstanding request", p,
                     status_name(status), id, slot, line));
      return;
    end
    entry = outstanding[p][id];
    if (trace) $display("%0d answer port %0d id %0d slot %0d %s line 0x%09h: %s", cycle, p, id, slot, op_name(entry.item.op),
                        line, status_name(status));
    outstanding[p][id].valid = 1'b0;
    id_busy[p][id] = 1'b0;
    if (slot != 5'(entry.item.slot) || line != entry.item.line)
      fail($sformatf("port %0d id %0d echoes slot %0d line 0x%09h, request had slot %0d line 0x%09h", p, id, slot, line,
                     entry.item.slot, entry.item.line));

    // one port, one bank: answered in the order accepted
    if (bank_status(entry.item.op, status)) begin
      if (entry.overtaken) fail($sformatf("port %0d %s of line 0x%09h answered after a later request to bank %0d", p,
                                          op_name(entry.item.op), entry.item.line, line_bank(entry.item.line)));
      for (int i = 0; i < 32; i++) begin
        if (outstanding[p][i].valid && outstanding[p][i].order < entry.order
            && (outstanding[p][i].item.op == OP_READ || outstanding[p][i].item.op == OP_WRITE || outstanding[p][i].item.op == OP_EVICT)
            && outstanding[p][i].item.line[2:0] == entry.item.line[2:0]) outstanding[p][i].overtaken = 1'b1;
      end
    end

    result_status[entry.item.handle] = int'(status);
    result_cycle[entry.item.handle] = cycle;
    result_latency[entry.item.handle] = (entry.first_valid_cycle >= 0 ? entry.first_valid_cycle : cycle) - entry.accept_cycle;

    if (entry.item.core != -1) begin
      generated_answers[status]++;
      allowed = entry.loose;
      if (!allowed[status])
        fail($sformatf("port %0d slot %0d %s line 0x%09h (accepted at %0d) answered %s, allowed %s", p, entry.item.slot,
                       op_name(entry.item.op), entry.item.line, entry.accept_cycle, status_name(status), mask_names(allowed)));
      core_response(entry, status);
      return;
    end

    allowed = entry.prediction.mask;
    if (!allowed[status])
      fail($sformatf("port %0d slot %0d %s line 0x%09h (accepted at %0d) answered %s, expected %s", p, entry.item.slot,
                     op_name(entry.item.op), entry.item.line, entry.accept_cycle, status_name(status), mask_names(allowed)));
    if (!entry.exact_applied)
      model.apply(entry.item.op, entry.item.slot, entry.item.age, entry.item.line, entry.accept_cycle, entry.prediction, status);

    if (status == ST_GRANT && entry.transaction >= 0)
      safety.granted(entry.transaction, entry.item.line, entry.item.op == OP_WRITE, cycle);
    if (entry.item.op == OP_COMMIT || entry.item.op == OP_ABORT) begin
      string problem;
      problem = safety.ended(entry.item.slot, status == ST_COMMITTED, cycle);
      if (problem != "") fail(problem);
    end

    if (check_latency) begin
      int latency;
      latency = int'(result_latency[entry.item.handle]);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (entry.prediction.from_table || status == ST_NACK_RETIRING || status == ST_ABORTED || status == ST_COMMITTED) begin
        if (latency != 9) fail($sformatf("%s of slot %0d answered %s by the table in %0d cycles, expected 9",
                                         op_name(entry.item.op), entry.item.slot, status_name(status), latency));
      end else if (latency < 10 || latency > 11) begin
        fail($sformatf("uncontended %s of line 0x%09h (bank %0d) answered in %0d cycles, expected 10 or 11",
                       op_name(entry.item.op), entry.item.line, line_bank(entry.item.line), latency));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (req_ready != 2'b00 && cycle <= clear_end_cycle) begin
      fail($sformatf("%s: req*_ready 2'b%b in cycle %0d, before the banks can have cleared (cycle %0d)", clear_case,
                     req_ready, cycle, clear_end_cycle));
      clear_end_cycle = -1;
    end
    if (!rst_n) begin
      if (req_ready != 2'b00) fail("req*_ready high while rst_n is asserted");
      if (rsp_valid != 2'b00) fail("rsp*_valid high while rst_n is asserted");
      accepted_now = 2'b00;
    end else begin
      if (cycle > reset_release_cycle + 2) begin
        for (int s = 0; s < SLOTS; s++) if (abort_slots[s]) on_pulse(s);
      end
      for (int p = 0; p < 2; p++) if (req_valid[p] && req_ready[p] && presenting[p]) on_accept(p);
      for (int p = 0; p < 2; p++) begin
        if (rsp_valid[p]) begin
          bit [4:0] id;
          id = rsp_data[p][39:35];
          if (outstanding[p][id].valid && outstanding[p][id].first_valid_cycle < 0) outstanding[p][id].first_valid_cycle = cycle;
          if (rsp_ready[p]) on_response(p);
        end
      end
    end
  end

  // ports drop at once when rst_n is asserted
  always @(negedge rst_n) begin
    #0.01;
    if (req_ready != 2'b00) fail("req*_ready still high just after rst_n was asserted");
    if (rsp_valid != 2'b00) fail("rsp*_valid still high just after rst_n was asserted");
  end

  // -------------------------------------------------------------------------
  // pin drivers

  // Every pin is written by a module process. Verilator 5.046 does not re-evaluate continuous
  // assignments behind a signal that a class task writes while it waits on the design, nor wake
  // an event control on it, so test steps post requests that these processes sample at clock edges.

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rsp_ready = 2'b11;
    req_valid = 2'b00;
    req_data[0] = '0;
    req_data[1] = '0;
  end

  // Requests and completions are counters, each written by one side only. Verilator 5.046 can
  // also keep a value that a class task wrote before a wait, though a module process changed it.

  // reset pins: a new level, set a delay after the next rising edge of the pin's clock
  int reset_asked[2] = '{0, 0};
  int reset_served[2] = '{0, 0};
  bit [1:0] reset_level;
  real reset_delay[2];
  real core_pulse_width = 0.0;
  real reg_pulse_width = 0.0;

  // with a pulse width, the pin goes back to its old level that much later
  initial begin
    forever begin
      @(posedge clk);
      if (reset_asked[0] != reset_served[0]) begin
        #(reset_delay[0]);
        rst_n = reset_level[0];
        if (core_pulse_width > 0.0) begin
          #(core_pulse_width);
          rst_n = !reset_level[0];
        end
        reset_served[0] = reset_asked[0];
      end
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      if (reset_asked[1] != reset_served[1]) begin
        #(reset_delay[1]);
        reg_rst_n = reset_level[1];
        if (reg_pulse_width > 0.0) begin
          #(reg_pulse_width);
          reg_rst_n = !reset_level[1];
        end
        reset_served[1] = reset_asked[1];
      end
    end
  end

  // Drives rst_n (pin 0) or reg_rst_n (pin 1) and waits until it has changed
  task automatic reset_pin_step(int pin, bit level, real delay);
    reset_level[pin] = level;
    reset_delay[pin] = delay;
    reset_asked[pin]++;
    wait (reset_served[pin] == reset_asked[pin]);
  endtask

  // Pulses rst_n low between two rising edges of clk and waits until it is high again
  task automatic core_reset_pulse(real delay, real width);
    core_pulse_width = width;
    reset_pin_step(0, 1'b0, delay);
    core_pulse_width = 0.0;
  endtask

  // register port steps: a whole access, or raising or lowering the request alone
  typedef enum int {
    REG_STEP_ACCESS,
    REG_STEP_RAISE,
    REG_STEP_LOWER
  } reg_step_e;

  reg_step_e reg_step;
  bit reg_step_write;
  bit [9:0] reg_step_addr;
  bit [31:0] reg_step_wdata;
  int reg_step_asked = 0;
  int reg_step_served = 0;
  bit reg_step_acked;
  bit reg_step_released;
  bit [31:0] reg_step_rdata;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_step_asked != reg_step_served) begin
        int guard;
        reg_step_acked = 1'b0;
        reg_step_released = 1'b0;
        case (reg_step)
          REG_STEP_RAISE: begin
            reg_req = 1'b1;
            reg_write = reg_step_write;
            reg_addr = reg_step_addr;
            reg_wdata = reg_step_wdata;
          end
          REG_STEP_LOWER: begin
            reg_req = 1'b0;
          end
          default: begin
            reg_req = 1'b1;
            reg_write = reg_step_write;
            reg_addr = reg_step_addr;
            reg_wdata = reg_step_wdata;
            guard = 0;
            do begin
              @(posedge reg_clk);
              guard++;
            end while (!reg_ack && guard < 200);
            reg_step_acked = reg_ack;
            reg_step_rdata = reg_rdata;
            @(negedge reg_clk);
            reg_req = 1'b0;
            guard = 0;
            do begin
              @(posedge reg_clk);
              guard++;
            end while (reg_ack && guard < 200);
            reg_step_released = !reg_ack;
          end
        endcase
        reg_step_served = reg_step_asked;
      end
    end
  end

  // Posts one step to the register port process and waits until it has been taken
  task automatic reg_port_step(reg_step_e step, bit write, bit [9:0] addr, bit [31:0] wdata);
    reg_step = step;
    reg_step_write = write;
    reg_step_addr = addr;
    reg_step_wdata = wdata;
    reg_step_asked++;
    wait (reg_step_served == reg_step_asked);
  endtask

  int next_set[BANKS];
  bit [31:0] slots_used;
  int age_base;

  // Test steps live in a class, so that each is compiled once and not inlined at every call
  class test_sequence;

    // -------------------------------------------------------------------------
    // waiting

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_ready(int limit = 3000);
      int waited;
      waited = 0;
      while (!(req0_ready && req1_ready) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!(req0_ready && req1_ready)) fail($sformatf("req*_ready still low %0d cycles after reset or MBIST", limit));
    endtask

    // All requests answered, then the model's abort pulses accounted for
    task settle(int extra = 12, int limit = 4000);
      int waited;
      waited = 0;
      while (!all_quiet() && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!all_quiet()) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles", outstanding_count() + queue0.size() + queue1.size(), limit));
        drop_traffic();
      end
      wait_cycles(extra);
      for (int s = 0; s < SLOTS; s++) begin
        if (model.pulses_expected[s] > 0) fail($sformatf("abort_slots pulse for slot %0d expected but not seen", s));
        model.pulses_expected[s] = 0;
        model.pulses_maybe[s] = 0;
      end
    endtask

    // -------------------------------------------------------------------------
    // register port, on reg_clk

    task reg_access(bit write, bit [9:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
      reg_port_step(REG_STEP_ACCESS, write, addr, wdata);
      rdata = reg_step_rdata;
      if (!reg_step_acked) fail($sformatf("register %s of 0x%03h not acknowledged", write ? "write" : "read", addr));
      else if (!reg_step_released) fail($sformatf("reg_ack stays high after the request of 0x%03h fell", addr));
    endtask

    task reg_read(bit [9:0] addr, output bit [31:0] value);
      reg_access(1'b0, addr, '0, value);
    endtask

    task reg_write_word(bit [9:0] addr, bit [31:0] value);
      bit [31:0] unused;
      reg_access(1'b1, addr, value, unused);
      if (addr == R_CONTROL) model.wait_limit = int'(value[7:0]);
    endtask

    task reg_expect(bit [9:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(addr, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value, expected, mask));
    endtask

    task array_write(int bank, int array, int row, bit [63:0] word);
      reg_write_word(R_ARRAY_ADDR, 32'(row) | (32'(array) << 8) | (32'(bank) << 12));
      reg_write_word(R_ARRAY_DATA_LO, word[31:0]);
      reg_write_word(R_ARRAY_DATA_HI, word[63:32]);
      reg_write_word(R_ARRAY_CMD, 32'd2);
    endtask

    task array_read(int bank, int array, int row, output bit [63:0] word);
      bit [31:0] low;
      bit [31:0] high;
      reg_write_word(R_ARRAY_ADDR, 32'(row) | (32'(array) << 8) | (32'(bank) << 12));
      reg_write_word(R_ARRAY_CMD, 32'd1);
      reg_read(R_ARRAY_DATA_LO, low);
      reg_read(R_ARRAY_DATA_HI, high);
      word = {high, low};
    endtask

    // The table agrees with the model on open, retiring, overflowed and marked slots
    task check_slot_registers(string what);
      bit [31:0] open;
      open = model.open_mask();
      reg_expect(R_SLOTS_OPEN, 32'hFFFF_FFFF, open, {what, ", SLOTS_OPEN"});
      reg_expect(R_SLOTS_RETIRING, open, 32'h0, {what, ", SLOTS_RETIRING"});
      reg_expect(R_SLOTS_OVERFLOWED, open & ~model.maybe_overflowed, model.overflowed, {what, ", SLOTS_OVERFLOWED"});
      reg_expect(R_SLOTS_MARKED, open & ~model.maybe_marked, model.marked, {what, ", SLOTS_MARKED"});
    endtask

    // -------------------------------------------------------------------------
    // directed-test helpers


    function bit [34:0] fresh_line(int bank, int tag = 1);
      int set;
      set = next_set[bank];
      next_set[bank] = (next_set[bank] + 1) % SETS;
      return make_line(bank, set, tag + 16 * set);
    endfunction

    function bit [15:0] new_age(int step = 16);
      age_base += step;
      return 16'(age_base);
    endfunction

    // Every used slot committed or closed, then all free by STATUS
    task recycle();
      bit [31:0] status;
      longint retired_at;
      int waited;
      settle();
      for (int s = 0; s < SLOTS; s++) begin
        int h;
        if (model.state[s] == SLOT_OPEN) h = push(s % 2, OP_COMMIT, s, model.age[s], '0, cycle + 1);
        else if (model.state[s] == SLOT_ABORTED) h = push(s % 2, OP_ABORT, s, model.age[s], '0, cycle + 1);
      end
      settle();
      // free means neither open nor retiring nor aborted in the table, and no sweep can be that quick
      retired_at = cycle;
      waited = 0;
      status = 32'hFFFF_FFFF;
      while (status != '0 && waited < 60) begin
        bit [31:0] open;
        bit [31:0] retiring;
        reg_read(R_SLOTS_OPEN, open);
        reg_read(R_SLOTS_RETIRING, retiring);
        status = open | retiring;
        waited++;
      end
      if (status != '0) fail($sformatf("slots 0x%08h still not free 60 register reads after their commits and aborts", status));
      if (cycle - retired_at < 600) wait_cycles(int'(600 - (cycle - retired_at)));
      for (int s = 0; s < SLOTS; s++) model.set_free(s);
      slots_used = '0;
    endtask

    task take_slot(output int slot);
      slot = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slots_used[s] && model.state[s] == SLOT_FREE) begin
          slot = s;
          break;
        end
      end
      if (slot < 0) begin
        recycle();
        slot = 0;
      end
      slots_used[slot] = 1'b1;
      pulse_count[slot] = 0;
    endtask

    // One request, answered and checked before returning
    task single(int port, bit [2:0] op, int slot, bit [15:0] age, bit [34:0] line, output int status);
      int h;
      h = push(port, op, slot, age, line, cycle + 1);
      settle(4);
      status = result_status.exists(h) ? result_status[h] : -1;
    endtask

    // Opens a slot with a read of a line nobody else uses
    task open_slot(int slot, bit [15:0] age);
      int status;
      single(slot % 2, OP_READ, slot, age, fresh_line((slot + 3) % BANKS, 7), status);
      if (status != ST_GRANT) fail($sformatf("opening read of slot %0d answered %0d", slot, status));
    endtask

    function void expect_handle(int h, bit [7:0] mask, string what);
      if (!result_status.exists(h)) fail($sformatf("%s: no answer", what));
      else if (!mask[result_status[h]]) fail($sformatf("%s: answered %s, expected %s", what, status_name(3'(result_status[h])), mask_names(mask)));
    endfunction

    // An alias of a line: another set of the same bank with the same two signature rows
    function bit [34:0] alias_of(bit [34:0] line, int which);
      bit [31:0] x;
      bit [31:0] d;
      int found;
      x = line[34:3];
      found = 0;
      for (int unsigned candidate = 1; candidate < 32'h0100_0000; candidate++) begin
        d = candidate * 32'h9E37_79B1;
        if ((d[7:0] ^ d[15:8] ^ d[23:16] ^ d[31:24]) == 8'h0
            && (d[11:4] ^ d[19:12] ^ d[27:20] ^ {d[3:0], d[31:28]}) == 8'h0 && d[7:0] != 8'h0) begin
          if (found == which) return {x ^ d, line[2:0]};
          found++;
        end
      end
      return line;
    endfunction

    // -------------------------------------------------------------------------
    // reset sequences

    task power_on();
      core_in_reset = 1'b1;
      wait_cycles(8);
      reset_pin_step(1, 1'b1, 0.3);
      wait_cycles(4);
      reset_pin_step(0, 1'b1, 0.2);
      core_in_reset = 1'b0;
      reset_release_cycle = cycle;
      wait_ready();
    endtask

    // -------------------------------------------------------------------------
    // test: workload

    task start_generated(bit [31:0] slots, int port_mode, int pct0, int pct1, bit [1:0] fillers);
      cores_start(slots, port_mode);
      generate_pct[0] = pct0;
      generate_pct[1] = pct1;
      filler_evicts = fillers;
      generate_on = 2'b11;
    endtask

    task stop_generated(int limit = 6000);
      int waited;
      for (int s = 0; s < SLOTS; s++) begin
        if (core_phase[s] == CORE_WAIT && !core_poll_out[s]) core_phase[s] = CORE_OFF;
      end
      filler_evicts = 2'b00;
      waited = 0;
      // open transactions finish and commit or close; nothing new starts
      while (!cores_idle() && waited < limit) begin
        for (int s = 0; s < SLOTS; s++) if (core_phase[s] == CORE_WAIT && !core_poll_out[s]) core_phase[s] = CORE_OFF;
        @(negedge clk);
        waited++;
      end
      if (!cores_idle()) fail("generated transactions did not finish");
      $display("generated answers: %0d grant, %0d nack_conflict, %0d nack_signature, %0d nack_retiring, %0d committed, %0d aborted, %0d acknowledged, %0d error",
               generated_answers[0], generated_answers[1], generated_answers[2], generated_answers[3], generated_answers[4],
               generated_answers[5], generated_answers[6], generated_answers[7]);
      if (generated_answers[ST_GRANT] == 0 || generated_answers[ST_COMMITTED] == 0) fail("generated traffic saw no grant or no commit");
      generate_on = 2'b00;
      settle(12, 2000);
      for (int s = 0; s < SLOTS; s++) core_phase[s] = CORE_OFF;
    endtask

    task test_workload();
      longint window_start;
      longint window_accepts;
      real rate;
      // few hot sets, so that sets overflow and victims fill the signatures
      transaction_length = 40;
      hot_sets = 8;
      hot_tags = 12;
      if ($value$plusargs("length=%d", transaction_length)) begin
      end
      if ($value$plusargs("hot_sets=%d", hot_sets)) begin
      end
      if ($value$plusargs("hot_tags=%d", hot_tags)) begin
      end
      rsp_ready_pct[0] = 100;
      rsp_ready_pct[1] = 100;
      start_generated(32'hFFFF_FFFF, -1, 100, 100, 2'b11);
      wait_cycles(1500);
      window_start = cycle;
      window_accepts = generated_accepts;
      $display("FIGURE workload_window_start_ns %0.1f", $realtime);
      wait_cycles(3000);
      rate = real'(generated_accepts - window_accepts) / real'(cycle - window_start);
      $display("FIGURE workload_window_end_ns %0.1f", $realtime);
      $display("workload window: %0d requests in %0d cycles", generated_accepts - window_accepts, cycle - window_start);
      $display("FIGURE requests_per_cycle %0.3f", rate);
      if (rate < 1.95) fail($sformatf("requests per cycle %0.3f is under the 1.95 of the specification", rate));
      stop_generated();
    endtask

    // -------------------------------------------------------------------------
    // test: partial load, one port busy in a quarter of the cycles

    task test_partial();
      transaction_length = 12;
      hot_sets = 24;
      hot_tags = 8;
      rsp_ready_pct[0] = 90;
      rsp_ready_pct[1] = 100;
      start_generated(32'hFFFF_FFFF, 0, 25, 0, 2'b00);
      $display("partial window starts at %0t", $realtime);
      wait_cycles(4000);
      $display("partial window ends at %0t, %0d requests", $realtime, generated_accepts);
      stop_generated();
    endtask

    // -------------------------------------------------------------------------
    // test: both ports with responses held back

    task test_stalls();
      transaction_length = 8;
      hot_sets = 8;
      hot_tags = 6;
      rsp_ready_pct[0] = 60;
      rsp_ready_pct[1] = 70;
      start_generated(32'hFFFF_FFFF, -1, 80, 80, 2'b00);
      for (int burst = 0; burst < 6; burst++) begin
        wait_cycles(300);
        rsp_hold_low = 2'b01 << (burst % 2);
        if (burst == 5) rsp_hold_low = 2'b11;
        wait_cycles(60);
        rsp_hold_low = 2'b00;
      end
      wait_cycles(300);
      rsp_ready_pct[0] = 100;
      rsp_ready_pct[1] = 100;
      stop_generated();
    endtask

    // -------------------------------------------------------------------------
    // test: idle

    task test_idle();
      int y;
      int h;
      int status;
      bit [31:0] value;
      take_slot(y);
      open_slot(y, new_age());
      single(0, OP_COMMIT, y, model.age[y], '0, status);
      recycle();
      reg_expect(R_STATUS, 32'hF, 32'h1, "idle, STATUS");
      $display("idle window starts at %0t", $realtime);
      for (int i = 0; i < 4000; i++) begin
        @(negedge clk);
        if (rsp_valid != 2'b00) fail("response while idle");
        if (abort_slots != '0) fail("abort_slots pulse while idle");
        if (req_ready != 2'b11) fail("req*_ready low while idle");
      end
      $display("idle window ends at %0t", $realtime);
      take_slot(y);
      h = push(1, OP_WRITE, y, new_age(), fresh_line(6), cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "write after the idle window");
    endtask

    // -------------------------------------------------------------------------
    // test: latency

    task test_latency();
      int a;
      int b;
      int c;
      int status;
      int h;
      bit [15:0] age_b;
      check_latency = 1'b1;
      take_slot(a);
      take_slot(b);
      take_slot(c);

      // alone, to every bank, and every kind answered by the table
      for (int bank = 0; bank < BANKS; bank++) single(bank % 2, bank == 0 ? OP_READ : (bank % 2 == 1 ? OP_WRITE : OP_READ), a, 16'd100, fresh_line(bank), status);
      single(1, OP_EVICT, 0, '0, fresh_line(3), status);
      single(0, OP_COMMIT, a, 16'd100, '0, status);
      single(1, OP_READ, a, 16'd100, fresh_line(2), status);
      single(0, OP_ABORT, c, 16'd0, '0, status);
      single(1, 3'd6, c, 16'd0, fresh_line(5), status);

      // a transaction with lines in every set region, so its sweep writes many rows
      check_latency = 1'b0;
      age_b = 16'd200;
      for (int i = 0; i < 48; i++) begin
        for (int bank = 0; bank < BANKS; bank++) h = push(bank % 2, OP_WRITE, b, age_b, fresh_line(bank, 3), cycle + 1 + i);
      end
      settle();
      h = push(0, OP_COMMIT, b, age_b, '0, cycle + 1);
      settle(1);

      // lone requests while every bank sweeps
      check_latency = 1'b1;
      for (int i = 0; i < 96; i++) begin
        single(i % 2, i % 3 == 0 ? OP_WRITE : OP_READ, c, 16'd300, fresh_line(i % BANKS, 5), status);
        wait_cycles(i % 5);
      end
      check_latency = 1'b0;
      $display("latency: %0d requests measured", latency_count);
      $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    endtask

    // -------------------------------------------------------------------------
    // test: conflicts

    // Lines of the set ahead of the one under test, read by a slot of their own, so that
    // the line under test is recorded behind them (in a later way of the set)
    task fill_set_ahead(bit [34:0] line, int count);
      int f;
      int h;
      bit [15:0] age;
      if (count == 0) return;
      take_slot(f);
      age = new_age();
      for (int i = 0; i < count; i++) h = push(f % 2, OP_READ, f, age, make_line(line_bank(line), line_set(line), 900 + i), cycle + 1 + i);
      settle();
    endtask

    task conflict_pair(bit holder_writes, bit requester_writes, bit holder_older, string what, int ahead = 0);
      int y;
      int r;
      int h;
      bit [34:0] line;
      bit [15:0] age_y;
      bit [15:0] age_r;
      take_slot(y);
      take_slot(r);
      age_r = new_age();
      age_y = holder_older ? age_r - 16'd5 : age_r + 16'd5;
      open_slot(r, age_r);
      line = fresh_line($urandom_range(7, 0));
      fill_set_ahead(line, ahead);
      h = push(y % 2, holder_writes ? OP_WRITE : OP_READ, y, age_y, line, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, {what, ", holder access"});
      h = push(r % 2, requester_writes ? OP_WRITE : OP_READ, r, age_r, line, cycle + 1);
      settle();
      if (!holder_writes && !requester_writes) expect_handle(h, M_GRANT, {what, ", read after read"});
      else if (holder_older) expect_handle(h, M_NACK_CONFLICT, what);
      else begin
        expect_handle(h, M_GRANT, what);
        if (pulse_count[y] == 0) fail({what, ": younger holder not aborted"});
      end
    endtask

    // Moves a holder's other line to the signatures, so the holder has overflowed
    task overflow_slot(int slot, bit writes, output bit [34:0] moved);
      int h;
      moved = fresh_line($urandom_range(7, 0), 9);
      h = push(slot % 2, writes ? OP_WRITE : OP_READ, slot, model.age[slot], moved, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "access before the evict");
      h = push(0, OP_EVICT, 0, '0, moved, cycle + 1);
      settle(VICTIM_WINDOW + 8);
      expect_handle(h, M_ACK, "evict of a tracked line");
    endtask

    task test_conflicts();
      int y;
      int r;
      int z;
      int o;
      int h;
      int status;
      bit [34:0] line;
      bit [34:0] moved;
      bit [34:0] other;
      bit [15:0] age;

      // RAW, WAR, WAW and read after read, against older and younger holders
      conflict_pair(1, 0, 1, "RAW against an older writer");
      conflict_pair(1, 0, 0, "RAW against a younger writer");
      conflict_pair(0, 1, 1, "WAR against an older reader");
      conflict_pair(0, 1, 0, "WAR against a younger reader");
      conflict_pair(1, 1, 1, "WAW against an older writer");
      conflict_pair(1, 1, 0, "WAW against a younger writer");
      conflict_pair(0, 0, 1, "read after an older reader");
      recycle();

      // the same pairs with one to three other lines of the set recorded first
      for (int ahead = 1; ahead < WAYS; ahead++) begin
        string where;
        where = $sformatf(", %0d other lines of the set ahead", ahead);
        conflict_pair(1, 0, 1, {"RAW against an older writer", where}, ahead);
        conflict_pair(1, 0, 0, {"RAW against a younger writer", where}, ahead);
        conflict_pair(0, 1, 1, {"WAR against an older reader", where}, ahead);
        conflict_pair(0, 1, 0, {"WAR against a younger reader", where}, ahead);
        conflict_pair(1, 1, 1, {"WAW against an older writer", where}, ahead);
        conflict_pair(1, 1, 0, {"WAW against a younger writer", where}, ahead);
        conflict_pair(0, 0, 1, {"read after an older reader", where}, ahead);
        conflict_pair(0, 0, 0, {"read after a younger reader", where}, ahead);
      end
      recycle();

      // several readers, then writers younger and older than all of them
      take_slot(y);
      take_slot(z);
      take_slot(r);
      take_slot(o);
      age = new_age();
      line = fresh_line(4);
      h = push(0, OP_READ, y, age + 16'd10, line, cycle + 1);
      h = push(1, OP_READ, z, age + 16'd20, line, cycle + 3);
      settle();
      h = push(0, OP_WRITE, r, age + 16'd30, line, cycle + 1);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "write against two older readers");
      h = push(1, OP_WRITE, o, age, line, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "write older than two readers");
      if (pulse_count[y] == 0 || pulse_count[z] == 0) fail("both younger readers should be aborted by the older writer");
      check_slot_registers("after readers aborted");
      recycle();

      // younger and older overflowed holders
      take_slot(y);
      take_slot(r);
      take_slot(o);
      age = new_age();
      open_slot(r, age);
      open_slot(y, age + 16'd40);
      line = fresh_line(1);
      h = push(y % 2, OP_WRITE, y, model.age[y], line, cycle + 1);
      settle();
      overflow_slot(y, 1'b1, moved);
      check_slot_registers("holder overflowed");
      h = push(r % 2, OP_READ, r, age, line, cycle + 1);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "RAW against a younger overflowed writer");
      check_slot_registers("younger overflowed holder marked");
      // the marked slot is aborted on its next NACK
      open_slot(o, age - 16'd10);
      other = fresh_line(2);
      h = push(o % 2, OP_WRITE, o, model.age[o], other, cycle + 1);
      settle();
      h = push(y % 2, OP_READ, y, model.age[y], other, cycle + 1);
      settle();
      expect_handle(h, M_ABORTED, "marked slot NACKed");
      if (pulse_count[y] == 0) fail("marked slot aborted without an abort_slots pulse");
      recycle();

      take_slot(y);
      take_slot(r);
      age = new_age();
      open_slot(y, age);
      open_slot(r, age + 16'd40);
      line = fresh_line(6);
      h = push(y % 2, OP_READ, y, model.age[y], line, cycle + 1);
      settle();
      overflow_slot(y, 1'b0, moved);
      h = push(r % 2, OP_WRITE, r, model.age[r], line, cycle + 1);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "WAR against an older overflowed reader");
      check_slot_registers("older overflowed holder not marked");
      recycle();

      // signature hits through aliases of an evicted line
      take_slot(y);
      take_slot(z);
      take_slot(r);
      age = new_age();
      open_slot(r, age);
      open_slot(y, age + 16'd30);
      open_slot(z, age + 16'd60);
      overflow_slot(y, 1'b1, moved);
      h = push(r % 2, OP_READ, r, model.age[r], alias_of(moved, 0), cycle + 1);
      settle();
      expect_handle(h, M_NACK_SIGNATURE, "read of an alias of a younger written line");
      h = push(y % 2, OP_WRITE, y, model.age[y], alias_of(moved, 1), cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "own signature bits never hit");
      overflow_slot(z, 1'b0, other);
      h = push(r % 2, OP_READ, r, model.age[r], alias_of(other, 0), cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "read of an alias of a line only read");
      h = push(r % 2, OP_WRITE, r, model.age[r], alias_of(other, 2), cycle + 1);
      settle();
      expect_handle(h, M_NACK_SIGNATURE, "write of an alias of a line read");
      check_slot_registers("signature hits mark younger slots");
      h = push(z % 2, OP_WRITE, z, model.age[z], alias_of(moved, 3), cycle + 1);
      settle();
      expect_handle(h, M_ABORTED, "marked slot hit by a signature");
      recycle();

      // the two-slot wait cycle, broken by a mark
      take_slot(y);
      take_slot(z);
      age = new_age();
      open_slot(y, age);
      open_slot(z, age + 16'd100);
      line = fresh_line(3);
      h = push(y % 2, OP_READ, y, model.age[y], line, cycle + 1);
      settle();
      overflow_slot(z, 1'b1, moved);
      h = push(y % 2, OP_WRITE, y, model.age[y], moved, cycle + 1);
      settle();
      expect_handle(h, M_NACK_SIGNATURE | M_NACK_CONFLICT, "older slot waits on the younger overflowed writer");
      h = push(z % 2, OP_WRITE, z, model.age[z], line, cycle + 1);
      settle();
      expect_handle(h, M_ABORTED, "younger marked slot NACKed by the older reader");
      h = push(y % 2, OP_WRITE, y, model.age[y], moved, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "older slot goes ahead once the cycle is broken");
      recycle();

      // ages as serial numbers, and equal ages ordered by slot
      take_slot(y);
      take_slot(r);
      line = fresh_line(5);
      h = push(0, OP_WRITE, y, 16'hFFF0, line, cycle + 1);
      settle();
      h = push(1, OP_READ, r, 16'h0010, line, cycle + 1);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "age 0xFFF0 is older than 0x0010");
      recycle();
      line = fresh_line(7);
      h = push(0, OP_WRITE, 9, 16'h1234, line, cycle + 1);
      settle();
      h = push(1, OP_READ, 5, 16'h1234, line, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "equal ages, lower slot is older");
      h = push(0, OP_READ, 12, 16'h1234, line, cycle + 1);
      settle();
      expect_handle(h, M_GRANT, "equal ages, reader after reader");
      h = push(1, OP_WRITE, 20, 16'h1234, line, cycle + 1);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "equal ages, higher slot is younger");
      slots_used |= (32'd1 << 9) | (32'd1 << 5) | (32'd1 << 12) | (32'd1 << 20);
      recycle();

      // table answers
      take_slot(y);
      single(0, 3'd5, y, '0, fresh_line(0), status);
      single(1, 3'd7, y, '0, fresh_line(1), status);
      single(0, OP_EVICT, y, '0, fresh_line(2), status);
      single(1, OP_COMMIT, y, '0, '0, status);
      single(0, OP_ABORT, y, '0, '0, status);
      open_slot(y, new_age());
      single(1, OP_COMMIT, y, '0, '0, status);
      single(0, OP_COMMIT, y, '0, '0, status);
      single(1, OP_READ, y, model.age[y], fresh_line(3), status);
      single(0, OP_ABORT, y, '0, '0, status);
      recycle();

      ages_across_halves();
      tracker_every_bank();
      younger_holders_every_bank();
      sweep_time("after the conflict tests");
    endtask

    // Every slot but the requester writes a line in one bank, younger than the requester,
    // which then writes all of them: each write is granted and aborts its holder. Eight rounds
    // place every slot in every bank, with a requester that changes from round to round.
    task younger_holders_every_bank();
      int h;
      int requester;
      int handles[$];
      bit [34:0] lines[SLOTS];
      bit [15:0] age;
      for (int round = 0; round < BANKS; round++) begin
        recycle();
        requester = (7 * round + 3) % SLOTS;
        age = new_age(64);
        pulse_count = '{default: 0};
        h = push(0, OP_READ, requester, age, fresh_line(round, 45), cycle + 1);
        settle(4);
        for (int s = 0; s < SLOTS; s++) begin
          if (s != requester) begin
            lines[s] = fresh_line((round + s) % BANKS, 47);
            h = push(s % 2, OP_WRITE, s, age + 16'(1 + s), lines[s], cycle + 1 + s / 2);
          end
        end
        settle();
        slots_used = 32'hFFFF_FFFF;
        handles.delete();
        for (int s = 0; s < SLOTS; s++) begin
          if (s != requester) handles.push_back(push((s + 1) % 2, OP_WRITE, requester, age, lines[s], cycle + 1 + s / 2));
        end
        settle();
        foreach (handles[i]) expect_handle(handles[i], M_GRANT, $sformatf("round %0d: write by slot %0d of a line of a younger holder", round, requester));
        for (int s = 0; s < SLOTS; s++) begin
          if (s != requester && pulse_count[s] != 1)
            fail($sformatf("round %0d: younger holder %0d in bank %0d pulsed abort_slots %0d times", round, s, (round + s) % BANKS, pulse_count[s]));
        end
      end
      recycle();
    endtask

    // One slot reads a line in every bank and commits. With no other slot open and every row
    // of its past swept, each bank's sweep passes 255 empty rows and one occupied one, so the
    // slot is free within the specification's 256 cycles and six for that row, with 250 cycles
    // for the commit, the swept reports and the polls.
    task sweep_time(string where);
      int y;
      int h;
      int taken;
      bit [15:0] age;
      longint base;
      recycle();
      take_slot(y);
      age = new_age();
      for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_READ, y, age, fresh_line(b, 53), cycle + 1 + b / 2);
      settle(4);
      base = cycle + 2;
      h = push(0, OP_COMMIT, y, age, '0, base);
      settle(4);
      cycles_until_free(y, base, 3000, taken);
      if (taken < 0 || taken > 256 + 6 + 250)
        fail($sformatf("sweep %s: slot %0d free %0d cycles after its commit, over the %0d of a sweep with one occupied row", where, y, taken, 256 + 6 + 250));
      $display("sweep %s: slot free %0d cycles after its commit", where, taken);
      model.set_free(y);
    endtask

    // Every holder slot writes with an age in the upper half of the circle, and a requester in
    // the lower half, younger by a short distance, reads each line from both ports
    task ages_across_halves();
      int h;
      int handles[$];
      bit [34:0] lines[SLOTS];
      recycle();
      for (int requester = 0; requester < SLOTS; requester += SLOTS - 1) begin
        handles.delete();
        for (int s = 0; s < SLOTS; s++) begin
          if (s != requester) begin
            lines[s] = fresh_line(s % BANKS, 51);
            h = push(s % 2, OP_WRITE, s, 16'hFFE0 + 16'(s), lines[s], cycle + 1 + s / 2);
          end
        end
        settle();
        for (int s = 0; s < SLOTS; s++) begin
          if (s != requester) begin
            for (int p = 0; p < 2; p++) handles.push_back(push(p, OP_READ, requester, 16'h0020, lines[s], cycle + 1 + s));
          end
        end
        settle();
        foreach (handles[i]) expect_handle(handles[i], M_NACK_CONFLICT, $sformatf("read by slot %0d, age 0x0020, of a line written at an age near 0xFFF0", requester));
        slots_used = 32'hFFFF_FFFF;
        recycle();
      end
    endtask

    // Every slot but the youngest writes a line into each way of a set of every bank, and one
    // way of a further set of every bank holds an entry with a single error. The youngest slot
    // reads them all, so a lost holder, tag or mode bit in any way of any bank turns its NACK
    // into a grant.
    task tracker_every_bank();
      int youngest;
      int h;
      int handles[$];
      bit [34:0] lines[$];
      bit [15:0] age;
      recycle();
      youngest = SLOTS - 1;
      lines.delete();

      // a corrected entry in every way of every bank
      for (int b = 0; b < BANKS; b++) begin
        for (int way = 0; way < WAYS; way++) begin
          bit [34:0] line;
          bit [63:0] word;
          int position;
          int index;
          int holder;
          line = fresh_line(b, 24'h3C0000 | (way << 4));
          position = (b * WAYS + way) * 2 + b % 2;
          index = position < 63 ? data_index(position + 1) : -1;
          holder = index >= 0 && index < youngest ? index : (b * WAYS + way) % youngest;
          word = ecc_encode(entry_data(line[34:11], 1'b1, 32'd1 << holder));
          word[position] ^= 1'b1;
          array_write(b, way, line_set(line), word);
          model.plant_entry(line, 32'd1 << holder, 1'b1);
          lines.push_back(line);
        end
        reg_write_word(R_ECC_COUNT0 + 10'(b), 32'd0);
      end

      // every slot open, older by slot number
      age = new_age(64);
      for (int s = 0; s < SLOTS; s++) h = push(s % 2, OP_READ, s, age + 16'(s), fresh_line(s % BANKS, 41), cycle + 1 + s / 2);
      settle();
      slots_used = 32'hFFFF_FFFF;

      // four writers' lines fill each set
      for (int s = 0; s < youngest; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          bit [34:0] first;
          first = fresh_line(b, 43);
          for (int way = 0; way < WAYS; way++) begin
            lines.push_back(make_line(b, line_set(first), 24'h4D0000 | (s << 8) | (way << 4) | b));
            h = push((s + way) % 2, OP_WRITE, s, age + 16'(s), lines[$], cycle + 1 + way / 2);
          end
        end
        settle(4);
      end

      handles.delete();
      foreach (lines[i]) handles.push_back(push(i % 2, OP_READ, youngest, age + 16'(youngest), lines[i], cycle + 1 + i / 2));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_NACK_CONFLICT, $sformatf("read of line 0x%09h held by an older writer", lines[i]));
      // counted before any slot retires, because sweep rows count what they correct as well
      for (int b = 0; b < BANKS; b++) reg_expect(R_ECC_COUNT0 + 10'(b), 32'hFFFF_FFFF, 32'd4, $sformatf("one corrected entry in each way of bank %0d", b));
      recycle();
    endtask

    // -------------------------------------------------------------------------
    // test: hazards

    task test_hazards();
      int y;
      int z;
      int o;
      int w;
      int v;
      int h;
      int h2;
      int status;
      bit [34:0] p_line;
      bit [34:0] q_line;
      bit [34:0] lines[5];
      longint base;
      bit [15:0] age;

      // same set, 1, 2 and 3 issue slots apart
      for (int distance = 1; distance <= 3; distance++) begin
        int bank;
        take_slot(y);
        take_slot(z);
        take_slot(o);
        age = new_age();
        bank = distance * 2;
        p_line = fresh_line(bank);
        q_line = make_line(bank, line_set(p_line), 700 + distance);
        base = cycle + 2;
        h = push(0, OP_WRITE, y, age + 16'd10, p_line, base);
        h = push(distance == 2 ? 0 : 1, OP_READ, z, age + 16'd20, p_line, base + distance);
        h = push(0, OP_WRITE, y, age + 16'd10, q_line, base + 2 * distance);
        h = push(1, OP_WRITE, z, age + 16'd20, q_line, base + 3 * distance);
        h = push(0, OP_READ, o, age, p_line, base + 4 * distance);
        settle();
      end
      recycle();

      // a write and a read of its line one to three issue slots apart, with the line in each
      // way of a set of every bank
      take_slot(y);
      take_slot(z);
      take_slot(o);
      age = new_age();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int distance = 1; distance <= 3; distance++) begin
            p_line = fresh_line(bank, 800);
            for (int i = 0; i < way; i++) h = push(i % 2, OP_READ, o, age, make_line(bank, line_set(p_line), 900 + i), cycle + 1 + i);
            settle(4);
            base = cycle + 2;
            h = push(0, OP_WRITE, y, age + 16'd10, p_line, base);
            h2 = push(1, OP_READ, z, age + 16'd20, p_line, base + distance);
            settle(4);
            expect_handle(h, M_GRANT, $sformatf("write %0d issue slots ahead of a read, %0d lines in the set of bank %0d", distance, way, bank));
            expect_handle(h2, M_NACK_CONFLICT, $sformatf("read %0d issue slots behind a younger write, %0d lines in the set of bank %0d", distance, way, bank));
          end
        end
      end
      recycle();

      // both ports on one line in one cycle
      take_slot(y);
      take_slot(z);
      take_slot(o);
      take_slot(w);
      age = new_age();
      p_line = fresh_line(1);
      base = cycle + 2;
      h = push(0, OP_WRITE, y, age + 16'd10, p_line, base);
      h2 = push(1, OP_WRITE, z, age + 16'd20, p_line, base);
      settle();
      expect_handle(h, M_GRANT, "port 0 write, both ports one line");
      expect_handle(h2, M_NACK_CONFLICT, "port 1 write, both ports one line");
      q_line = fresh_line(2);
      base = cycle + 2;
      h = push(0, OP_WRITE, w, age + 16'd30, q_line, base);
      h2 = push(1, OP_READ, o, age, q_line, base);
      settle();
      expect_handle(h2, M_GRANT, "older reader on port 1 behind a younger writer on port 0");
      p_line = fresh_line(3);
      q_line = make_line(3, line_set(p_line), 999);
      base = cycle + 2;
      h = push(0, OP_READ, o, age, p_line, base);
      h2 = push(1, OP_READ, y, age + 16'd10, q_line, base);
      h = push(0, OP_WRITE, y, age + 16'd10, p_line, base + 1);
      h = push(1, OP_WRITE, o, age, q_line, base + 1);
      settle();
      recycle();

      // a full set, a fifth line, and its victim looked up at once
      take_slot(v);
      take_slot(w);
      take_slot(z);
      age = new_age();
      p_line = fresh_line(5);
      for (int i = 0; i < 5; i++) lines[i] = make_line(5, line_set(p_line), 100 + i);
      base = cycle + 2;
      for (int i = 0; i < 4; i++) h = push(0, OP_READ, v, age + 16'd10, lines[i], base + i);
      settle();
      base = cycle + 2;
      h = push(0, OP_READ, w, age, lines[4], base);
      for (int i = 0; i < 4; i++) h = push(i % 2, OP_WRITE, z, age + 16'd50, lines[i], base + 1 + i);
      h = push(1, OP_WRITE, z, age + 16'd50, lines[4], base + 5);
      settle();
      recycle();

      // commit against a bank abort of the same slot
      for (int k = -1; k <= 12; k += (k < 4 ? 1 : 4)) begin
        int t;
        int hw;
        int hc;
        take_slot(t);
        take_slot(o);
        age = new_age();
        p_line = fresh_line(k & 7);
        h = push(1, OP_READ, t, age + 16'd10, p_line, cycle + 1);
        settle();
        pulse_count[t] = 0;
        base = cycle + 4;
        hw = push(0, OP_WRITE, o, age, p_line, base, 1'b1);
        hc = push(1, OP_COMMIT, t, age + 16'd10, '0, base + k, 1'b1);
        settle();
        expect_handle(hw, M_GRANT, "older write racing a commit");
        if (pulse_count[t] > 1) fail("more than one abort pulse for a committing slot");
        if (pulse_count[t] == 1 && result_status[hc] != ST_ABORTED)
          fail($sformatf("commit %0d cycles after a conflicting write answered %s after the slot's abort pulse", k, status_name(3'(result_status[hc]))));
        if (result_accept[hc] > result_cycle[hw] && result_status[hc] != ST_ABORTED)
          fail($sformatf("commit accepted after the grant that aborts its slot was answered %s", status_name(3'(result_status[hc]))));
        if (t % 4 == 3) recycle();
      end
      recycle();

      // retiring requester, and a request in the same cycle as the commit
      take_slot(y);
      age = new_age();
      open_slot(y, age);
      base = cycle + 2;
      h = push(0, OP_COMMIT, y, age, '0, base);
      h2 = push(1, OP_READ, y, age, fresh_line(4), base + 1);
      h = push(0, OP_WRITE, y, age, fresh_line(5), base + 2);
      settle();
      expect_handle(h2, M_NACK_RETIRING, "read the cycle after its commit");
      take_slot(z);
      open_slot(z, age + 16'd1);
      base = cycle + 2;
      h = push(0, OP_READ, z, age + 16'd1, fresh_line(6), base, 1'b1);
      h2 = push(1, OP_COMMIT, z, age + 16'd1, '0, base);
      settle();
      expect_handle(h, M_GRANT | M_NACK_RETIRING, "read in the cycle of its commit");
      expect_handle(h2, M_COMMITTED, "commit beside its own read");

      // writer mode is kept when the writer reads its own line
      take_slot(y);
      take_slot(z);
      age = new_age();
      p_line = fresh_line(0);
      base = cycle + 2;
      h = push(0, OP_WRITE, y, age, p_line, base);
      h = push(0, OP_READ, y, age, p_line, base + 1);
      h2 = push(1, OP_READ, z, age + 16'd5, p_line, base + 6);
      settle();
      expect_handle(h2, M_NACK_CONFLICT, "read of a line its writer has read back");
      h2 = push(1, OP_READ, z, age + 16'd5, p_line, cycle + 1);
      settle();
      expect_handle(h2, M_NACK_CONFLICT, "read of a line its writer has read back, later");

      // a one-bank transaction committed, then its slot reused
      take_slot(y);
      age = new_age();
      single(0, OP_READ, y, age, fresh_line(5), status);
      single(0, OP_COMMIT, y, age, '0, status);
      begin
        longint committed_at;
        bit reopened;
        committed_at = cycle;
        reopened = 1'b0;
        while (!reopened && cycle - committed_at < 2500) begin
          single(1, OP_WRITE, y, age + 16'd1, fresh_line(2), status);
          if (status != ST_NACK_RETIRING) reopened = 1'b1;
          else wait_cycles(40);
        end
        if (!reopened) fail("slot of a one-bank transaction not free 2500 cycles after its commit");
        else $display("one-bank transaction: slot free again %0d cycles after its commit", cycle - committed_at);
      end

      // The same slot committed twice more, each time with one bank in use since the slot was
      // freed. Every other bank's gate stays closed from the fall of retiring to its next rise,
      // so a bank that missed the fall never sweeps the slot again and it is never freed.
      for (int round = 1; round <= 2; round++) begin
        longint committed_at;
        bit reopened;
        single(0, OP_COMMIT, y, age + 16'(round), '0, status);
        if (status != ST_COMMITTED) fail($sformatf("one-bank transaction, commit %0d: answered %s", round + 1, status_name(3'(status))));
        committed_at = cycle;
        reopened = 1'b0;
        while (!reopened && cycle - committed_at < 2500) begin
          single(1, OP_WRITE, y, age + 16'(round + 1), fresh_line(5), status);
          if (status != ST_NACK_RETIRING) reopened = 1'b1;
          else wait_cycles(40);
        end
        if (!reopened) fail($sformatf("slot of a one-bank transaction not free 2500 cycles after commit %0d", round + 1));
        else $display("one-bank transaction, commit %0d: slot free again %0d cycles after it", round + 1, cycle - committed_at);
      end

      // responses held back on both channels
      recycle();
      take_slot(y);
      take_slot(z);
      age = new_age();
      rsp_hold_low = 2'b11;
      for (int i = 0; i < 24; i++) h = push(i % 2, i % 3 == 0 ? OP_WRITE : OP_READ, i % 2 == 0 ? y : z, age + 16'(i % 2), fresh_line(i % BANKS), cycle + 1 + i / 2);
      wait_cycles(80);
      rsp_hold_low = 2'b00;
      settle();
      check_slot_registers("after held responses");

      // lookups one issue slot behind a grant that takes a victim way, in every bank
      recycle();
      for (int trial = 0; trial < 4 * BANKS; trial++) begin
        behind_victim(1, 0, 1, trial, "read behind a victim grant, older writer");
        behind_victim(1, 0, 0, trial, "read behind a victim grant, younger writer");
        behind_victim(0, 1, 1, trial, "write behind a victim grant, older reader");
        behind_victim(0, 1, 0, trial, "write behind a victim grant, younger reader");
        behind_victim(0, 0, 1, trial, "read behind a victim grant, older reader");
        behind_victim(0, 0, 0, trial, "read behind a victim grant, younger reader");
      end
      for (int trial = 0; trial < BANKS; trial++) begin
        for (int gap = 2; gap <= 5; gap++) begin
          behind_victim(1, 0, 1, trial, $sformatf("read %0d slots behind a victim grant, older writer", gap), gap);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) two_victims(bank);
      recycle();
      for (int bank = 0; bank < BANKS; bank++) victim_refill_during_drain(bank, 3 + bank % 3);

      evict_burst();
      recycle();
      shared_row_drains();
      drains_during_sweep(8'h33, 0);
      drains_during_sweep(8'hC4, 100);
      for (int bank = 0; bank < BANKS; bank++) drains_during_sweep(8'h5E ^ 8'(bank * 43), 16 * bank, bank);
      sweep_under_flood();
      checked_after_acceptance();
      aborted_stay_unclosed();
    endtask

    // Slot state after a sweep: neither open nor retiring within limit cycles
    task expect_swept_free(int slot, int limit, string what);
      bit [31:0] open;
      bit [31:0] retiring;
      bit [1:0] left;
      longint start;
      start = cycle;
      left = 2'b11;
      while (left != 2'b00 && cycle - start < limit) begin
        wait_cycles(50);
        reg_read(R_SLOTS_OPEN, open);
        reg_read(R_SLOTS_RETIRING, retiring);
        left = {retiring[slot], open[slot]};
      end
      if (left[0]) fail($sformatf("%s: slot %0d still in SLOTS_OPEN %0d cycles later", what, slot, cycle - start));
      else if (left[1]) fail($sformatf("%s: slot %0d still in SLOTS_RETIRING %0d cycles later", what, slot, cycle - start));
    endtask

    // Slots aborted by a bank stay aborted until their own core closes them, also while port 1
    // commits and aborts other slots and a sweep's time passes. Every other slot is a victim.
    task aborted_stay_unclosed();
      int o;
      int b;
      int h;
      int status;
      int victims[$];
      bit [34:0] lines[$];
      bit [15:0] age;
      recycle();
      take_slot(o);
      take_slot(b);
      age = new_age();
      for (int s = 0; s < SLOTS; s++) begin
        if (s == o || s == b) continue;
        slots_used[s] = 1'b1;
        pulse_count[s] = 0;
        victims.push_back(s);
      end
      foreach (victims[i]) begin
        lines.push_back(fresh_line(i % BANKS, 53));
        h = push(0, OP_READ, victims[i], age + 16'd40, lines[i], cycle + 1 + i);
      end
      settle();
      foreach (victims[i]) h = push(i % 2, OP_WRITE, o, age, lines[i], cycle + 1 + i);
      settle();
      foreach (victims[i])
        if (pulse_count[victims[i]] != 1)
          fail($sformatf("aborted and unclosed: slot %0d pulsed abort_slots %0d times, expected once", victims[i], pulse_count[victims[i]]));
      open_slot(b, age + 16'd1);
      single(1, OP_COMMIT, b, age + 16'd1, '0, status);
      single(1, OP_COMMIT, o, age, '0, status);
      wait_cycles(700);
      foreach (victims[i]) begin
        single(0, OP_READ, victims[i], age + 16'd40, fresh_line(i % BANKS, 54), status);
        if (status != ST_ABORTED)
          fail($sformatf("aborted and unclosed: slot %0d answered %s a sweep's time after port 1's commits, expected aborted",
                         victims[i], status >= 0 ? status_name(3'(status)) : "nothing"));
      end
      recycle();
    endtask

    // Slot state and age are checked in the cycle after a request is taken, port 0 before
    // port 1, also while the request then waits at its port for room in the answer queue or
    // the route register. Each case makes a head wait in that way.
    task checked_after_acceptance();
      int r;
      int o;
      int s;
      int t;
      int p;
      int f;
      int w;
      int h;
      int hw;
      int he;
      int hc;
      int ha;
      int hl;
      int status;
      int closers[10];
      bit [31:0] open;
      bit [34:0] x_line;
      bit [15:0] age;
      longint base;

      // Case A: port 1's write that opens S waits a cycle for room in its answer queue, full of
      // nack_retiring answers, and an abort or commit of S is taken on port 0 one cycle after
      // the write. S must retire, and be free once swept.
      for (int variant = 0; variant < 2; variant++) begin
        string closer;
        string what;
        closer = variant == 0 ? "abort" : "commit";
        what = {"case A, ", closer, " one cycle after the write that opens its slot"};
        recycle();
        take_slot(r);
        take_slot(o);
        take_slot(s);
        age = new_age();
        single(1, OP_READ, r, age, fresh_line(3), status);
        single(1, OP_COMMIT, r, age, '0, status);
        open_slot(o, age + 16'd1);
        base = cycle + 2;
        h = push(1, OP_READ, o, age + 16'd1, fresh_line(4), base);
        for (int i = 0; i < 9; i++) h = push(1, OP_READ, r, age, fresh_line(5), base + 1 + i);
        hw = push(1, OP_WRITE, s, age + 16'd2, fresh_line(6), base + 10);
        hc = push(0, variant == 0 ? OP_ABORT : OP_COMMIT, s, age + 16'd2, '0, base + 11);
        settle();
        if (!result_accept.exists(hw) || !result_accept.exists(hc) || result_accept[hc] != result_accept[hw] + 1)
          fail($sformatf("%s: setup, the write and the %s not taken one cycle apart", what, closer));
        expect_handle(hw, M_GRANT | M_NACK_RETIRING, what);
        expect_handle(hc, variant == 0 ? M_ABORTED : M_COMMITTED, what);
        reg_read(R_SLOTS_OPEN, open);
        if (open[s]) begin
          fail($sformatf("%s: slot %0d open after its %s was answered (SLOTS_OPEN 0x%08h)", what, s, closer, open));
          // closes the slot that the table left open, so that later cases start clean
          h = push(0, OP_COMMIT, s, age + 16'd2, '0, cycle + 1, 1'b1);
          settle();
        end else begin
          expect_swept_free(s, 3000, what);
        end
      end

      // Case B: port 1's evict waits in its route register of a bank whose request credits port
      // 0 keeps busy, so port 1's write behind it waits at the head while port 0 takes a commit
      // of the writer. The write was taken with its slot open, so it goes to the bank behind
      // the evict and is answered after it. Four to six reads fill the credits.
      recycle();
      take_slot(p);
      age = new_age();
      open_slot(p, age);
      for (int reads = 4; reads <= 6; reads++) begin
        string what;
        what = $sformatf("case B, %0d reads ahead", reads);
        take_slot(t);
        open_slot(t, age + 16'd1);
        base = cycle + 2;
        for (int i = 0; i < reads; i++) h = push(0, OP_READ, p, age, fresh_line(2), base + i);
        he = push(1, OP_EVICT, 0, '0, fresh_line(2), base + reads - 1);
        hw = push(1, OP_WRITE, t, age + 16'd1, fresh_line(2), base + reads);
        hc = push(0, OP_COMMIT, t, age + 16'd1, '0, base + reads + 1);
        settle();
        if (!result_accept.exists(he) || !result_accept.exists(hw) || !result_accept.exists(hc)
            || result_accept[hw] != result_accept[he] + 1 || result_accept[hc] != result_accept[hw] + 1)
          fail($sformatf("%s: setup, the evict, the write and the commit not taken in consecutive cycles", what));
        expect_handle(hw, M_GRANT | M_NACK_RETIRING, {what, ", write taken a cycle before its commit"});
        if (result_cycle.exists(hw) && result_cycle.exists(he) && result_cycle[hw] <= result_cycle[he])
          fail($sformatf("%s: write answered %s at cycle %0d, before the evict taken a cycle ahead of it to its bank (cycle %0d)",
                         what, status_name(3'(result_status[hw])), result_cycle[hw], result_cycle[he]));
      end

      // Case C: port 0's answer queue is full while its response channel is held, so its read
      // that opens F waits at the head; port 1 then takes a read of F with a younger age. F
      // opened with the age of port 0's read, older than W, so W's write of the line nacks.
      recycle();
      for (int i = 0; i < 10; i++) take_slot(closers[i]);
      take_slot(f);
      take_slot(w);
      age = new_age();
      x_line = fresh_line(6);
      rsp_hold_low[0] = 1'b1;
      base = cycle + 2;
      for (int i = 0; i < 10; i++) h = push(0, OP_COMMIT, closers[i], age, '0, base + i);
      ha = push(0, OP_READ, f, age, fresh_line(1), base + 10);
      hl = push(1, OP_READ, f, age + 16'd14, x_line, base + 12);
      while (!result_accept.exists(hl) && cycle < base + 40) wait_cycles(1);
      hw = push(0, OP_WRITE, w, age + 16'd7, x_line, cycle + 1);
      wait_cycles(30);
      rsp_hold_low[0] = 1'b0;
      settle();
      if (!result_accept.exists(ha) || !result_accept.exists(hl) || result_accept[ha] >= result_accept[hl])
        fail("case C: setup, the read that opens the slot not taken before port 1's read");
      expect_handle(ha, M_GRANT, "case C, read that opens its slot while it waits at port 0");
      expect_handle(hl, M_GRANT, "case C, port 1 read of a slot opened by a waiting read");
      expect_handle(hw, M_NACK_CONFLICT, "case C, write of a line read by an older slot opened by a waiting read");
      // the model is brought in line with an abort that it did not expect, so later cases start clean
      if (pulse_count[f] != 0) begin
        fail($sformatf("case C: slot %0d aborted, though its age is that of its first request", f));
        model.enter_aborted(f, cycle, 1'b0);
      end

      // Case D: port 0's read that opens F waits a cycle for room in its answer queue, beside a
      // write of the same line by W on port 1 in the same cycle. Port 0 is decided first, so the
      // older read is granted and the write nacks.
      recycle();
      take_slot(r);
      take_slot(o);
      take_slot(f);
      take_slot(w);
      age = new_age();
      single(0, OP_READ, r, age, fresh_line(3), status);
      single(0, OP_COMMIT, r, age, '0, status);
      open_slot(o, age + 16'd1);
      open_slot(w, age + 16'd14);
      x_line = fresh_line(7);
      base = cycle + 2;
      h = push(0, OP_READ, o, age + 16'd1, fresh_line(4), base);
      for (int i = 0; i < 9; i++) h = push(0, OP_READ, r, age, fresh_line(5), base + 1 + i);
      ha = push(0, OP_READ, f, age, x_line, base + 10);
      hw = push(1, OP_WRITE, w, age + 16'd14, x_line, base + 10);
      settle();
      if (!result_accept.exists(ha) || !result_accept.exists(hw) || result_accept[ha] != result_accept[hw])
        fail("case D: setup, the read and the write not taken in one cycle");
      expect_handle(ha, M_GRANT, "case D, port 0 read that opens its slot, beside a port 1 write of its line");
      expect_handle(hw, M_NACK_CONFLICT, "case D, port 1 write beside an older port 0 read of its line");
      if (pulse_count[w] != 0) begin
        fail($sformatf("case D: slot %0d aborted by a read decided after its write", w));
        model.enter_aborted(w, cycle, 1'b0);
      end
      recycle();
    endtask

    // A full set takes a fifth line, and a lookup of one of the four old lines follows one issue
    // slot behind, while the grant may be moving that line's holder to the victim buffer. The
    // target line steps through the set so that it meets the victim way in some trials.
    // A gap of 0 puts the lookup one issue slot behind the grant (port 1 in the same cycle on
    // even trials, port 0 a cycle later on odd ones); a larger gap puts it that many slots
    // behind on port 0, where it finds the victim in the victim buffer before the drain writes
    // the signature rows.
    // Two victims taken in consecutive slots sit in two victim-buffer entries. Every line of
    // the second set is then read by a younger slot before the drains: the victim among them
    // is found in the second entry and the others in the tracker, so each read is NACKed.
    task two_victims(int bank);
      int y;
      int x;
      int r;
      int h;
      int handles[WAYS];
      int reads[WAYS];
      bit [34:0] sets[2][WAYS];
      bit [34:0] fifth[2];
      bit [15:0] age;
      longint base;
      int held;
      take_slot(y);
      take_slot(x);
      take_slot(r);
      age = new_age();
      for (int k = 0; k < 2; k++) begin
        held = 0;
        for (int attempt = 0; attempt < 4 && held < WAYS; attempt++) begin
          bit [34:0] first;
          first = fresh_line(bank);
          for (int i = 0; i < WAYS; i++) begin
            sets[k][i] = make_line(bank, line_set(first), int'($urandom_range(24'hFFFFFF, 1)));
            handles[i] = push(0, OP_WRITE, y, age, sets[k][i], cycle + 1 + i);
          end
          fifth[k] = make_line(bank, line_set(first), int'($urandom_range(24'hFFFFFF, 1)));
          settle();
          held = 0;
          for (int i = 0; i < WAYS; i++) if (result_status[handles[i]] == ST_GRANT) held++;
        end
        if (held < WAYS) fail($sformatf("two victims in bank %0d: four tries found no set whose four lines were all granted", bank));
      end
      pulse_count[y] = 0;
      base = cycle + 2;
      h = push(0, OP_READ, x, age + 16'd40, fifth[0], base);
      h = push(0, OP_READ, x, age + 16'd40, fifth[1], base + 1);
      for (int i = 0; i < WAYS; i++) reads[i] = push(i == WAYS - 1 ? 0 : 1, OP_READ, r, age + 16'd20, sets[1][i], base + 2 + (i == WAYS - 1 ? 0 : i));
      settle();
      for (int i = 0; i < WAYS; i++) expect_handle(reads[i], M_NACKS, $sformatf("two victims in bank %0d, read of line %0d of the second set by a younger slot", bank, i));
      if (pulse_count[y] != 0) fail($sformatf("two victims in bank %0d: older writer aborted", bank));
    endtask

    // A victim-buffer entry whose last slot starts retiring in the cycle its drain issues stays
    // taken until that drain's write. X holds all four ways of set A and W writes all four of
    // set B. Y's read of a fifth line of A moves X to the buffer, X's commit follows while that
    // drain is taken, and W's write of a fifth line of B moves W to the buffer as a writer. A
    // younger Q's write of any line of B must then be NACKed, never granted.
    task victim_refill_during_drain(int bank, int commit_at);
      int x;
      int y;
      int w;
      int q;
      int h;
      int status;
      int handles[WAYS];
      bit [34:0] set_a[WAYS + 1];
      bit [34:0] set_b[WAYS + 1];
      bit [15:0] age;
      longint base;
      take_slot(x);
      take_slot(y);
      take_slot(w);
      take_slot(q);
      age = new_age(64);
      set_a[0] = fresh_line(bank, 61);
      set_b[0] = fresh_line(bank, 62);
      for (int i = 1; i <= WAYS; i++) begin
        set_a[i] = make_line(bank, line_set(set_a[0]), 61 + 16 * i + 4096 * (i + 1));
        set_b[i] = make_line(bank, line_set(set_b[0]), 62 + 16 * i + 4096 * (i + 1));
      end
      for (int i = 0; i < WAYS; i++) handles[i] = push(0, OP_READ, x, age, set_a[i], cycle + 1 + i);
      settle();
      for (int i = 0; i < WAYS; i++) expect_handle(handles[i], M_GRANT, $sformatf("refill during drain, bank %0d: read of line %0d of set A", bank, i));
      for (int i = 0; i < WAYS; i++) handles[i] = push(0, OP_WRITE, w, age + 16'd20, set_b[i], cycle + 1 + i);
      settle();
      for (int i = 0; i < WAYS; i++) expect_handle(handles[i], M_GRANT, $sformatf("refill during drain, bank %0d: write of line %0d of set B", bank, i));
      wait_cycles(30);
      base = cycle + 1;
      h = push(0, OP_READ, y, age + 16'd10, set_a[WAYS], base);
      handles[0] = push(1, OP_COMMIT, x, age, '0, base + commit_at);
      handles[1] = push(0, OP_WRITE, w, age + 16'd20, set_b[WAYS], base + commit_at + 2);
      settle();
      expect_handle(h, M_GRANT, $sformatf("refill during drain, bank %0d: read of a fifth line of set A", bank));
      expect_handle(handles[0], M_COMMITTED, $sformatf("refill during drain, bank %0d: commit of the victim's slot", bank));
      expect_handle(handles[1], M_GRANT, $sformatf("refill during drain, bank %0d: write of a fifth line of set B", bank));
      wait_cycles(60);
      pulse_count[w] = 0;
      for (int i = 0; i <= WAYS; i++) begin
        single(q % 2, OP_WRITE, q, age + 16'd30, set_b[i], status);
        if (status < 0 || !M_NACKS[status])
          fail($sformatf("refill during drain, bank %0d, commit %0d cycles after the fifth read: younger write of line %0d of set B answered %s, expected a NACK",
                         bank, commit_at, i, status < 0 ? "nothing" : status_name(3'(status))));
      end
      if (pulse_count[w] != 0) fail($sformatf("refill during drain, bank %0d: older writer aborted", bank));
      recycle();
    endtask

    task behind_victim(bit holder_writes, bit requester_writes, bit holder_older, int trial, string what,
                       int gap = 0);
      int y;
      int x;
      int r;
      int h;
      int hr;
      int target;
      bit conflict;
      bit [34:0] first;
      bit [34:0] lines[WAYS];
      bit [34:0] fifth;
      bit [15:0] age;
      bit [15:0] age_y;
      longint base;
      int held;
      int bank;
      bank = trial % BANKS;
      take_slot(y);
      take_slot(x);
      take_slot(r);
      age = new_age();
      age_y = holder_older ? age + 16'd10 : age + 16'd30;
      // Victims of earlier trials stay in the signatures, so random tags keep alias hits rare,
      // and a set whose lines were not all granted is tried again with new tags.
      held = 0;
      for (int attempt = 0; attempt < 4 && held < WAYS; attempt++) begin
        int handles[WAYS];
        first = fresh_line(bank);
        for (int i = 0; i < WAYS; i++) begin
          lines[i] = make_line(bank, line_set(first), int'($urandom_range(24'hFFFFFF, 1)));
          handles[i] = push(0, holder_writes ? OP_WRITE : OP_READ, y, age_y, lines[i], cycle + 1 + i);
        end
        fifth = make_line(bank, line_set(first), int'($urandom_range(24'hFFFFFF, 1)));
        settle();
        held = 0;
        for (int i = 0; i < WAYS; i++) if (result_status[handles[i]] == ST_GRANT) held++;
      end
      if (held < WAYS) fail($sformatf("%s, trial %0d: four tries found no set whose four lines were all granted", what, trial));
      pulse_count[y] = 0;
      target = (trial / BANKS + trial / 2) % WAYS;
      base = cycle + 2;
      h = push(0, OP_READ, x, age + 16'd40, fifth, base);
      if (gap > 0) hr = push(0, requester_writes ? OP_WRITE : OP_READ, r, age + 16'd20, lines[target], base + gap);
      else if (trial % 2 == 0) hr = push(1, requester_writes ? OP_WRITE : OP_READ, r, age + 16'd20, lines[target], base);
      else hr = push(0, requester_writes ? OP_WRITE : OP_READ, r, age + 16'd20, lines[target], base + 1);
      settle();
      // a NACK from an alias in the signatures leaves the set as it was, and the rules below still hold
      expect_handle(h, M_GRANT | M_NACK_SIGNATURE, {what, ", fifth line of the set"});
      conflict = holder_writes || requester_writes;
      if (!conflict) begin
        expect_handle(hr, M_GRANT, what);
        if (pulse_count[y] != 0) fail($sformatf("%s, trial %0d: reader aborted by a read", what, trial));
      end else if (holder_older) begin
        expect_handle(hr, M_NACKS, what);
        if (pulse_count[y] != 0) fail($sformatf("%s, trial %0d: older holder aborted", what, trial));
      end else begin
        expect_handle(hr, M_GRANT | M_NACKS, what);
        if (result_status.exists(hr) && result_status[hr] == ST_GRANT && pulse_count[y] != 1)
          fail($sformatf("%s, trial %0d: granted without aborting the younger holder", what, trial));
      end
    endtask

    // Four evicts in a row take every victim-buffer entry, and lookups meet them before, during
    // and after their drains; later the lines answer from the signatures alone. Six rounds
    // use bank 3, then one round each bank.
    task evict_burst();
      int y;
      int r;
      int h;
      bit [34:0] lines[4][14];
      bit [15:0] age;
      longint base;
      take_slot(y);
      take_slot(r);
      age = new_age();
      open_slot(y, age);
      open_slot(r, age + 16'd30);
      for (int round = 0; round < 14; round++) begin
        for (int i = 0; i < 4; i++) begin
          lines[i][round] = fresh_line(round < 6 ? 3 : round - 6, 21);
          h = push(i % 2, OP_WRITE, y, age, lines[i][round], cycle + 1 + i);
        end
        settle();
        base = cycle + 2;
        for (int i = 0; i < 4; i++) h = push(0, OP_EVICT, 0, '0, lines[i][round], base + i);
        for (int i = 0; i < 4; i++) h = push(1, OP_READ, r, age + 16'd30, lines[3 - i][round], base + round % 6 + i);
        settle();
      end
      settle(VICTIM_WINDOW + 8);
      for (int round = 0; round < 14; round++) begin
        for (int i = 0; i < 4; i++) h = push(i % 2, OP_READ, r, age + 16'd30, lines[i][round], cycle + 1 + i);
      end
      settle();
      // y's sweep leaves no trace in the buffer: its lines are free for anyone once it is free
      recycle();
      take_slot(r);
      age = new_age();
      for (int round = 0; round < 14; round++) begin
        for (int i = 0; i < 4; i++) begin
          h = push(i % 2, OP_WRITE, r, age, lines[i][round], cycle + 1 + i);
          settle();
          expect_handle(h, M_GRANT, "write of a line evicted by a transaction since swept");
        end
      end
    endtask

    // Two victims of different slots on one first signature row, evicted in consecutive issue
    // slots, so that both drains write that row; six pairs in bank 2, one in every bank, one
    // more in every bank meant to share only the second row, and two more in every bank, so
    // that each bank sees all three orders of the evicts. The second hash of the interface is
    // the first with its nibbles swapped, so lines on one first row share the second row too,
    // and the pairs meant to share only the second row share neither.
    task shared_row_drains();
      int o;
      int ya;
      int yb;
      int yc;
      int h;
      bit [34:0] a[38];
      bit [34:0] b[38];
      bit [15:0] age;
      longint base;
      take_slot(o);
      take_slot(ya);
      take_slot(yb);
      age = new_age();
      open_slot(o, age);
      open_slot(ya, age + 16'd10);
      open_slot(yb, age + 16'd20);
      for (int pair = 0; pair < 38; pair++) begin
        bit [7:0] row;
        int variant;
        int bank;
        int style;
        bank = pair < 6 ? 2 : (pair - 6) % BANKS;
        style = pair < 22 ? pair % 3 : ((pair - 22) / BANKS + bank + 1) % 3;
        row = 8'h81 + 8'(pair * 37);
        if (pair < 14 || pair >= 22) begin
          a[pair] = line_on_row0(bank, 200 + 2 * pair, row, 40 + pair);
          b[pair] = line_on_row0(bank, 201 + 2 * pair, row, 70 + pair);
          for (variant = 71 + pair; variant < 120 + pair && hash1(b[pair]) == hash1(a[pair]); variant++) b[pair] = line_on_row0(bank, 201 + 2 * pair, row, variant);
        end else begin
          a[pair] = line_on_rows(bank, 8'(200 + 2 * pair), row, 8'h4B + 8'(pair * 19));
          b[pair] = line_on_rows(bank, 8'(201 + 2 * pair), row ^ 8'h5A, 8'h4B + 8'(pair * 19));
        end
        h = push(0, OP_WRITE, ya, age + 16'd10, a[pair], cycle + 1);
        h = push(1, OP_WRITE, yb, age + 16'd20, b[pair], cycle + 1);
        settle();
        base = cycle + 2;
        if (style == 0) begin
          h = push(0, OP_EVICT, 0, '0, a[pair], base);
          h = push(1, OP_EVICT, 0, '0, b[pair], base);
        end else begin
          h = push(0, OP_EVICT, 0, '0, style == 1 ? a[pair] : b[pair], base);
          h = push(0, OP_EVICT, 0, '0, style == 1 ? b[pair] : a[pair], base + 1);
        end
        settle();
      end
      settle(VICTIM_WINDOW + 8);
      // each line hits its own slot through both rows
      for (int pair = 0; pair < 38; pair++) begin
        h = push(0, OP_READ, o, age, a[pair], cycle + 1);
        h = push(1, OP_READ, o, age, b[pair], cycle + 1);
        settle();
      end

      // An older reader may be granted a displaced line, so an alias of each line, which only
      // the signatures can answer, shows a drain that lost the other victim's bits in the
      // shared row. The reader is the youngest slot, so the hits mark nobody.
      take_slot(yc);
      open_slot(yc, age + 16'd40);
      for (int pair = 0; pair < 38; pair++) begin
        int ha;
        int hb;
        ha = push(0, OP_READ, yc, age + 16'd40, alias_of(a[pair], 0), cycle + 1);
        hb = push(1, OP_READ, yc, age + 16'd40, alias_of(b[pair], 0), cycle + 1);
        settle(4);
        expect_handle(ha, M_NACK_SIGNATURE, $sformatf("alias of the first victim of shared-row pair %0d in bank %0d", pair, line_bank(a[pair])));
        expect_handle(hb, M_NACK_SIGNATURE, $sformatf("alias of the second victim of shared-row pair %0d in bank %0d", pair, line_bank(b[pair])));
      end
      recycle();
    endtask

    // Victims of many slots drain into one signature row while the sweep of another slot walks
    // the bank; every victim keeps its own bits in both of its rows
    task drains_during_sweep(bit [7:0] row, int lead, int bank = 4);
      int o;
      int r;
      int h;
      int count;
      int v[$];
      bit [34:0] v_lines[$];
      bit [34:0] r_line;
      bit [15:0] age;
      longint base;
      recycle();
      reg_write_word(R_CONTROL, 32'd0);
      take_slot(o);
      take_slot(r);
      age = new_age();
      open_slot(o, age);
      open_slot(r, age + 16'd1);
      count = SLOTS - 2;
      v.delete();
      v_lines.delete();
      for (int i = 0; i < count; i++) begin
        int s;
        take_slot(s);
        v.push_back(s);
        v_lines.push_back(line_on_row0(bank, 120 + i, row, 5 + 3 * i));
        h = push(i % 2, OP_WRITE, s, age + 16'(2 + i), v_lines[i], cycle + 1 + i);
      end
      r_line = line_on_row0(bank, 8, row, 1);
      h = push(0, OP_READ, r, age + 16'd1, r_line, cycle + 1);
      settle();
      h = push(0, OP_EVICT, 0, '0, r_line, cycle + 1);
      settle(VICTIM_WINDOW);
      base = cycle + 4;
      h = push(0, OP_COMMIT, r, age + 16'd1, '0, base);
      foreach (v_lines[i]) h = push(1, OP_EVICT, 0, '0, v_lines[i], base + lead + 8 * i);
      settle(VICTIM_WINDOW + 8);
      foreach (v_lines[i]) h = push(i % 2, OP_WRITE, o, age, v_lines[i], cycle + 1 + i);
      settle();
      reg_write_word(R_CONTROL, CONTROL_RESET);
      recycle();
    endtask

    // The sweep keeps one issue slot in 16 while one bank takes a lookup in every slot
    task sweep_under_flood();
      int f;
      int s;
      int h;
      int commit;
      bit [31:0] retiring;
      bit [34:0] flood_line;
      bit [15:0] age;
      longint base;
      longint freed;
      recycle();
      take_slot(f);
      take_slot(s);
      age = new_age();
      for (int i = 0; i < 16; i++) h = push(i % 2, OP_READ, s, age, fresh_line(3, 31), cycle + 1 + i);
      flood_line = fresh_line(3, 33);
      h = push(0, OP_READ, f, age + 16'd1, flood_line, cycle + 1);
      settle();
      base = cycle + 2;
      // both ports flood the bank, and the commit waits in port 0's queue behind 40 of them
      for (int i = 0; i < 3200; i++) begin
        h = push(i % 2, OP_READ, f, age + 16'd1, flood_line, base + i / 2);
        if (i == 80) commit = push(0, OP_COMMIT, s, age, '0, base + 40);
      end
      h = commit;
      while (!result_accept.exists(h) && cycle < base + 400) wait_cycles(1);
      if (!result_accept.exists(h)) fail("commit not accepted during the flood");
      freed = -1;
      retiring = 32'hFFFF_FFFF;
      while (retiring[s] && cycle < base + 2000) begin
        bit [31:0] open;
        wait_cycles(20);
        reg_read(R_SLOTS_OPEN, open);
        reg_read(R_SLOTS_RETIRING, retiring);
        retiring |= open;
        if (!retiring[s]) freed = cycle;
      end
      if (freed < 0) fail($sformatf("slot %0d still retiring %0d cycles into a flood of bank 3 after its commit", s, cycle - base));
      else $display("sweep under a flood: slot free %0d cycles after its commit was accepted", freed - result_accept[h]);
      // Bank 3 has 17 occupied rows. An empty row takes a cycle, and an occupied one at most 15
      // lost slots, its own slot and the six cycles to its pick, with 150 cycles left for the
      // commit, the swept reports and the polls.
      if (freed >= 0 && freed - result_accept[h] > 239 + 17 * 22 + 150)
        fail($sformatf("sweep under a flood of bank 3 took %0d cycles, over the %0d that one sweep row in 16 slots allows",
                       freed - result_accept[h], 239 + 17 * 22 + 150));
      if (queue0.size() == 0 && queue1.size() == 0) fail("flood of bank 3 ended before the sweep was checked");
      settle(12, 8000);
      recycle();
    endtask

    // -------------------------------------------------------------------------
    // test: second-review cases

    // Requests of one slot, each answered before the next is sent; returns how many NACKs
    // came before the first other answer, and that answer
    task nacks_until_answer(int port, bit [2:0] op, int slot, bit [34:0] line, int limit, output int nacks,
                            output int answer);
      nacks = 0;
      answer = -1;
      for (int i = 0; i < limit; i++) begin
        single(port, op, slot, model.age[slot], line, answer);
        if (answer != ST_NACK_CONFLICT && answer != ST_NACK_SIGNATURE) break;
        nacks++;
      end
    endtask

    // Requests sent to each bank since reset, for tests that place a request at a given entry
    // of a bank's request queue
    int bank_pushes[BANKS];

    function int bank_push(int port, bit [2:0] op, int slot, bit [15:0] age, bit [34:0] line, longint at, bit race = 1'b0);
      bank_pushes[line_bank(line)]++;
      return push(port, op, slot, age, line, at, race);
    endfunction

    // A read of a committing slot waits alone in its bank's request queue while port 0's
    // responses are held, and the slot must not be free before that read is decided, as in
    // the sweep run. Here the read waits in each of the four entries of every bank's queue:
    // counted from reset, zero to three more requests to the bank ahead of a trial move the
    // waiting read on by one entry each. Banks are tried four at a time, and a response of a
    // fifth bank takes port 0's output first.
    task swept_held_every_entry();
      int h;
      int waiter[BANKS];
      bit [34:0] held[BANKS];
      bit [15:0] age;
      for (int b = 0; b < BANKS; b++) bank_pushes[b] = 0;
      for (int trial = 0; trial < 8; trial++) begin
        int first;
        int entry;
        int blocker;
        int f;
        int o;
        first = (trial % 2) * 4;
        entry = trial / 2;
        blocker = (first + 4) % BANKS;
        f = 30;
        o = 31;
        recycle();
        slots_used = 32'hFFFF_FFFF;
        age = new_age();
        h = bank_push(0, OP_READ, o, age, fresh_line(blocker, 81), cycle + 1);
        h = bank_push(1, OP_READ, f, age + 16'd1, fresh_line(blocker, 81), cycle + 1);
        for (int b = first; b < first + 4; b++) begin
          waiter[b] = b;
          held[b] = fresh_line(b, 83);
          h = bank_push(b % 2, OP_READ, waiter[b], age + 16'(2 + b), fresh_line(blocker, 81), cycle + 2 + b);
        end
        settle(4);
        // three reads use up the bank's credits for port 0, and the waiting read comes fourth
        for (int b = first; b < first + 4; b++) begin
          int pad;
          pad = ((entry - 3 - bank_pushes[b]) % 4 + 4) % 4;
          for (int i = 0; i < pad; i++) h = bank_push(b % 2, OP_READ, f, age + 16'd1, fresh_line(b, 85), cycle + 1 + i);
        end
        settle(4);
        rsp_hold_low = 2'b01;
        h = bank_push(0, OP_READ, f, age + 16'd1, fresh_line(blocker, 85), cycle + 1);
        wait_cycles(20);
        for (int b = first; b < first + 4; b++) begin
          for (int i = 0; i < 3; i++) h = bank_push(0, OP_READ, f, age + 16'd1, fresh_line(b, 85), cycle + 1);
          h = bank_push(0, OP_READ, waiter[b], age + 16'(2 + b), held[b], cycle + 1, 1'b1);
        end
        wait_cycles(40);
        for (int b = first; b < first + 4; b++) h = push(1, OP_COMMIT, waiter[b], age + 16'(2 + b), '0, cycle + 1);
        wait_cycles(700);
        rsp_hold_low = 2'b00;
        settle();
        recycle();
        slots_used = 32'hFFFF_FFFF;
        for (int b = first; b < first + 4; b++) pulse_count[waiter[b]] = 0;
        age = new_age();
        h = bank_push(0, OP_READ, o, age, fresh_line(blocker, 81), cycle + 1);
        for (int b = first; b < first + 4; b++) h = bank_push(b % 2, OP_READ, waiter[b], age + 16'(1 + b), fresh_line(blocker, 81), cycle + 2 + b);
        settle(4);
        for (int b = first; b < first + 4; b++) begin
          h = bank_push(b % 2, OP_WRITE, o, age, held[b], cycle + 1);
          settle(4);
          expect_handle(h, M_GRANT, $sformatf("queued read at entry %0d of bank %0d: write of a line read by its committing slot", entry, b));
          if (pulse_count[waiter[b]] != 0) fail($sformatf("queued read at entry %0d of bank %0d: reused slot %0d aborted by a record of a read decided after its sweep", entry, b, waiter[b]));
        end
      end
      recycle();
    endtask

    // Takes a given free slot for a directed test
    task claim_slot(int slot);
      if (model.state[slot] != SLOT_FREE) fail($sformatf("slot %0d not free for a directed test", slot));
      slots_used[slot] = 1'b1;
      pulse_count[slot] = 0;
    endtask

    // S1, a limit lowered under a running count: every slot but the younger one counts two
    // NACKs against a limit of 4, then the limit drops to 2, and the next NACK of each slot
    // must be its abort. The younger slot is tested in a second pass.
    task wait_limit_lowered();
      bit [34:0] moved;
      bit [15:0] age;
      int status;
      int younger;
      for (int pass = 0; pass < 2; pass++) begin
        reg_write_word(R_CONTROL, 32'd4);
        recycle();
        younger = (pass == 0) ? SLOTS - 1 : 0;
        age = new_age();
        claim_slot(younger);
        open_slot(younger, age + 16'd50);
        overflow_slot(younger, 1'b1, moved);
        for (int s = 0; s < SLOTS; s++) begin
          if (s == younger || (pass == 1 && s != SLOTS - 1)) continue;
          claim_slot(s);
          open_slot(s, age);
          for (int i = 0; i < 2; i++) begin
            single(s % 2, OP_WRITE, s, age, moved, status);
            if (status != ST_NACK_SIGNATURE)
              fail($sformatf("slot %0d, NACK %0d of 2 under limit 4 answered %s", s, i + 1, status < 0 ? "nothing" : status_name(3'(status))));
          end
        end
        reg_write_word(R_CONTROL, 32'd2);
        for (int s = 0; s < SLOTS; s++) begin
          if (s == younger || (pass == 1 && s != SLOTS - 1)) continue;
          single(s % 2, OP_WRITE, s, age, moved, status);
          if (status != ST_ABORTED)
            fail($sformatf("slot %0d at a count of 2 after the limit fell to 2 answered %s, expected aborted", s, status < 0 ? "nothing" : status_name(3'(status))));
        end
      end
    endtask

    // S1, a grant clears the count: under a limit of 2 a slot gets NACK, grant, NACK, NACK,
    // grant for a grant from each bank in turn, and none of those NACKs may be its abort
    task wait_count_grants();
      bit [34:0] moved;
      bit [15:0] age;
      int status;
      int younger;
      int waiter;
      reg_write_word(R_CONTROL, 32'd2);
      recycle();
      take_slot(younger);
      take_slot(waiter);
      age = new_age();
      open_slot(younger, age + 16'd50);
      overflow_slot(younger, 1'b1, moved);
      open_slot(waiter, age);
      for (int b = 0; b < BANKS; b++) begin
        for (int step = 0; step < 5; step++) begin
          if (step == 1 || step == 4) begin
            single(waiter % 2, OP_READ, waiter, age, fresh_line(b, 5), status);
            if (status != ST_GRANT)
              fail($sformatf("grant from bank %0d, step %0d, answered %s", b, step, status < 0 ? "nothing" : status_name(3'(status))));
          end else begin
            single(waiter % 2, OP_WRITE, waiter, age, moved, status);
            if (status != ST_NACK_SIGNATURE)
              fail($sformatf("NACK after a grant from bank %0d, step %0d, answered %s, expected nack_signature", b, step, status < 0 ? "nothing" : status_name(3'(status))));
          end
        end
      end
    endtask

    task test_review();
      int y;
      int r;
      int r2;
      int t;
      int o;
      int z;
      int w;
      int h;
      int h2;
      int status;
      int first_abort;
      int nack_count;
      int handles[$];
      int probe_slots[$];
      bit [34:0] probe_lines[$];
      bit [34:0] moved;
      bit [34:0] held;
      bit [34:0] p_line;
      bit [34:0] q_line;
      longint base;
      bit [15:0] age;

      // first, while every request queue's pointer is where reset left it
      swept_held_every_entry();

      // S1, cross-slice wait cycle: the older slot is NACKed only by a younger overflowed slot,
      // so exactly 16 NACKs come back, then the waiter is aborted
      reg_write_word(R_CONTROL, 32'd16);
      take_slot(y);
      take_slot(r);
      age = new_age();
      open_slot(r, age);
      open_slot(y, age + 16'd50);
      held = fresh_line(5);
      single(1, OP_WRITE, r, age, held, status);
      overflow_slot(y, 1'b1, moved);
      nacks_until_answer(0, OP_WRITE, r, moved, 40, nack_count, status);
      if (nack_count != 16 || status != ST_ABORTED)
        fail($sformatf("cross-slice wait cycle, limit 16: %0d NACKs, then %s", nack_count, status < 0 ? "nothing" : status_name(3'(status))));
      if (pulse_count[r] != 1) fail($sformatf("cross-slice wait cycle: waiter pulsed abort_slots %0d times", pulse_count[r]));
      single(1, OP_WRITE, y, model.age[y], held, status);
      if (status != ST_GRANT) fail("cross-slice wait cycle: younger slot not granted the line of the aborted waiter");

      // S3 with the closed slot: closed before its sweep ends, so retiring
      single(0, OP_ABORT, r, age, '0, status);
      if (status != ST_ABORTED) fail("close of a slot aborted by the wait limit not answered aborted");
      single(0, OP_READ, r, age, fresh_line(2), status);
      if (status != ST_NACK_RETIRING) fail($sformatf("read of a closed, unswept slot answered %s, expected nack_retiring", status_name(3'(status))));
      single(1, OP_WRITE, r, age, fresh_line(3), status);
      if (status != ST_NACK_RETIRING) fail($sformatf("write of a closed, unswept slot answered %s, expected nack_retiring", status_name(3'(status))));
      single(0, OP_COMMIT, r, age, '0, status);
      if (status != ST_ERROR) fail($sformatf("commit of a closed, unswept slot answered %s, expected error", status_name(3'(status))));
      single(1, OP_ABORT, r, age, '0, status);
      if (status != ST_ABORTED) fail("abort of a closed, unswept slot not answered aborted");
      reg_expect(R_SLOTS_RETIRING, 32'd1 << r, 32'd1 << r, "closed, unswept slot counts as retiring");

      // S1, back to back: the count runs over responses, so the 17th answer is the abort
      take_slot(r2);
      open_slot(r2, age - 16'd5);
      base = cycle + 2;
      handles.delete();
      for (int i = 0; i < 40; i++) handles.push_back(push(0, OP_WRITE, r2, model.age[r2], moved, base + i, 1'b1));
      settle();
      first_abort = -1;
      nack_count = 0;
      foreach (handles[i]) begin
        if (result_status[handles[i]] == ST_ABORTED && first_abort < 0) first_abort = i;
        if (first_abort < 0 && (result_status[handles[i]] == ST_NACK_CONFLICT || result_status[handles[i]] == ST_NACK_SIGNATURE)) nack_count++;
      end
      if (first_abort != 16 || nack_count != 16)
        fail($sformatf("wait limit 16, back to back: first abort at answer %0d after %0d NACKs, expected after 16", first_abort + 1, nack_count));
      if (pulse_count[r2] != 1) fail($sformatf("waiter aborted by the wait limit pulsed abort_slots %0d times", pulse_count[r2]));
      h = push(0, OP_READ, r2, model.age[r2], fresh_line(1), cycle + 1);
      settle();
      expect_handle(h, M_ABORTED, "request after the wait-limit abort");

      // S1 through a tracker conflict: a younger overflowed writer keeps priority
      reg_write_word(R_CONTROL, 32'd4);
      take_slot(o);
      open_slot(o, age - 16'd7);
      p_line = fresh_line(4);
      single(1, OP_WRITE, y, model.age[y], p_line, status);
      if (status != ST_GRANT) fail("younger overflowed slot not granted a new line");
      nacks_until_answer(0, OP_READ, o, p_line, 12, nack_count, status);
      if (nack_count != 4 || status != ST_ABORTED)
        fail($sformatf("wait limit 4 through a tracker conflict: %0d NACKs, then %s", nack_count, status < 0 ? "nothing" : status_name(3'(status))));

      // S1 with the limit off: no abort over 4,096 cycles of NACKs
      reg_write_word(R_CONTROL, 32'd0);
      reg_expect(R_CONTROL, 32'hFF, 32'd0, "wait limit disabled");
      take_slot(z);
      open_slot(z, age - 16'd9);
      handles.delete();
      base = cycle + 2;
      for (int i = 0; i < 4096; i++) handles.push_back(push(1, OP_WRITE, z, model.age[z], moved, base + i));
      settle(12, 12000);
      nack_count = 0;
      foreach (handles[i]) if (result_status.exists(handles[i]) && result_status[handles[i]] == ST_NACK_SIGNATURE) nack_count++;
      if (nack_count != 4096) fail($sformatf("wait limit off: %0d of 4096 writes answered nack_signature", nack_count));
      if (pulse_count[z] != 0) fail("waiter aborted with the wait limit disabled");
      wait_limit_lowered();
      wait_count_grants();
      reg_write_word(R_CONTROL, CONTROL_RESET);
      recycle();

      // S3, commit after a bank abort: the aborted slot outlasts its sweep until its core closes it
      take_slot(t);
      take_slot(o);
      age = new_age();
      p_line = fresh_line(2);
      h = push(1, OP_READ, t, age + 16'd10, p_line, cycle + 1);
      settle();
      base = cycle + 2;
      h = push(0, OP_WRITE, o, age, p_line, base);
      for (int i = 1; i <= 6; i++) h2 = push(1, OP_READ, t, age + 16'd10, fresh_line(i), base + i, 1'b1);
      settle();
      if (pulse_count[t] != 1) fail("slot aborted by an older writer did not pulse abort_slots once");
      h = push(0, OP_WRITE, t, age + 16'd10, fresh_line(3), cycle + 1);
      h2 = push(1, OP_READ, t, age + 16'd10, fresh_line(4), cycle + 1);
      settle();
      expect_handle(h, M_ABORTED, "late write of a bank-aborted slot");
      expect_handle(h2, M_ABORTED, "late read of a bank-aborted slot");
      wait_cycles(1500);
      single(0, OP_WRITE, t, age + 16'd10, fresh_line(5), status);
      if (status != ST_ABORTED) fail("write of a bank-aborted slot after its sweep not answered aborted");
      reg_expect(R_SLOTS_RETIRING, 32'd1 << t, 32'd1 << t, "bank-aborted slot, swept but not closed");
      reg_expect(R_SLOTS_OPEN, 32'd1 << t, 32'd0, "bank-aborted slot not reopened by late requests");
      single(0, OP_COMMIT, t, age, '0, status);
      if (status != ST_ABORTED) fail("commit of a bank-aborted slot not answered aborted");
      reg_expect(R_SLOTS_RETIRING, 32'd1 << t, 32'd0, "swept slot free once closed");
      single(1, OP_READ, t, age + 16'd20, fresh_line(6), status);
      if (status != ST_GRANT) fail("read of a slot closed after its sweep not granted as a new transaction");
      recycle();

      // S4, conflict on a line being evicted by the request one slot ahead
      for (int older = 0; older < 2; older++) begin
        take_slot(y);
        take_slot(r);
        age = new_age();
        open_slot(y, age + 16'd20);
        open_slot(r, older ? age : age + 16'd40);
        p_line = fresh_line(4);
        h = push(0, OP_WRITE, y, model.age[y], p_line, cycle + 1);
        settle();
        base = cycle + 2;
        h = push(0, OP_EVICT, 0, '0, p_line, base);
        h2 = push(0, OP_READ, r, model.age[r], p_line, base + 1);
        settle();
        expect_handle(h2, older ? (M_NACK_CONFLICT | M_NACK_SIGNATURE | M_GRANT) : (M_NACK_CONFLICT | M_NACK_SIGNATURE),
                      "read of a line evicted one slot ahead");
        h2 = push(1, OP_READ, r, model.age[r], p_line, cycle + 1);
        settle();
      end
      recycle();

      // S5, two pending updates to different ways, looked up at issue distances (1, 2), (1, 3) and (2, 3)
      for (int pair = 0; pair < 3; pair++) begin
        int second;
        int third;
        bit [34:0] r_line;
        second = pair == 2 ? 2 : 1;
        third = pair == 0 ? 2 : 3;
        take_slot(y);
        take_slot(z);
        take_slot(w);
        age = new_age();
        p_line = fresh_line(6);
        q_line = make_line(6, line_set(p_line), 4321);
        r_line = make_line(6, line_set(p_line), 4329);
        base = cycle + 2;
        h = push(0, OP_WRITE, y, age, p_line, base);
        h = push(0, OP_WRITE, y, age, q_line, base + second);
        h2 = push(0, OP_READ, z, age + 16'd9, p_line, base + third);
        h = push(1, OP_READ, w, age + 16'd11, r_line, base + third);
        settle();
        expect_handle(h2, M_NACK_CONFLICT, $sformatf("read of the first update's line at distances (%0d, %0d)", second, third));
        expect_handle(h, M_GRANT, $sformatf("new line in the set at distances (%0d, %0d)", second, third));
        h = push(0, OP_READ, z, age + 16'd9, p_line, cycle + 1);
        h2 = push(1, OP_READ, z, age + 16'd9, q_line, cycle + 2);
        settle();
        expect_handle(h, M_NACK_CONFLICT, $sformatf("first update's line later, distances (%0d, %0d)", second, third));
        expect_handle(h2, M_NACK_CONFLICT, $sformatf("second update's line later, distances (%0d, %0d)", second, third));
      end
      recycle();
      take_slot(y);
      take_slot(z);
      age = new_age();
      p_line = fresh_line(7);
      q_line = make_line(7, line_set(p_line), 4322);
      base = cycle + 2;
      h = push(1, OP_WRITE, y, age, p_line, base);
      h = push(1, OP_WRITE, z, age + 16'd9, q_line, base + 1);
      h2 = push(1, OP_WRITE, z, age + 16'd9, p_line, base + 2);
      h = push(1, OP_READ, y, age, q_line, base + 3);
      settle();
      expect_handle(h2, M_NACK_CONFLICT, "write P after writes of P and Q by two slots");
      recycle();

      // S6, decision with a stale retiring vector: an access reaches the bank around its slot's
      // commit, then the slot is reused on the same set and must find no record of its past
      probe_slots.delete();
      probe_lines.delete();
      for (int k = 0; k < 14; k++) begin
        int s;
        take_slot(s);
        probe_slots.push_back(s);
        probe_lines.push_back(fresh_line(k % BANKS, 11));
        open_slot(s, new_age());
      end
      foreach (probe_slots[k]) begin
        int s;
        int offset;
        s = probe_slots[k];
        offset = k / 2 - 1;
        base = cycle + 3;
        h = push(0, k % 2 == 0 ? OP_READ : OP_WRITE, s, model.age[s], probe_lines[k], base, 1'b1);
        h2 = push(1, OP_COMMIT, s, model.age[s], '0, base + offset);
        settle(2);
        expect_handle(h2, M_COMMITTED, $sformatf("commit %0d cycles after its own access", offset));
      end
      recycle();
      foreach (probe_slots[k]) slots_used[probe_slots[k]] = 1'b1;
      take_slot(z);
      foreach (probe_slots[k]) begin
        int s;
        s = probe_slots[k];
        pulse_count[s] = 0;
        single(k % 2, OP_READ, s, new_age(), make_line(line_bank(probe_lines[k]), line_set(probe_lines[k]), 77), status);
        if (status != ST_GRANT) fail($sformatf("reused slot %0d: read of the same set answered %s", s, status_name(3'(status))));
      end
      age = new_age();
      foreach (probe_slots[k]) begin
        single(k % 2, OP_WRITE, z, age, probe_lines[k], status);
        if (status != ST_GRANT)
          fail($sformatf("write of a line accessed around slot %0d's commit answered %s", probe_slots[k], status_name(3'(status))));
        if (pulse_count[probe_slots[k]] != 0) fail($sformatf("reused slot %0d aborted by a record of its previous transaction", probe_slots[k]));
      end
      recycle();

      sweep_every_set();
    endtask

    // -------------------------------------------------------------------------
    // test: sweep against updates, drains and queued requests

    // A line of a bank and set whose first signature row is the given one
    function bit [34:0] line_on_row0(int bank, int set, bit [7:0] row, int variant);
      bit [7:0] t1;
      bit [7:0] t2;
      bit [7:0] t0;
      t1 = 8'(variant);
      t2 = 8'(variant >> 8) ^ 8'h3C;
      t0 = 8'(set) ^ row ^ t1 ^ t2;
      return make_line(bank, set, int'({t2, t1, t0}));
    endfunction

    // Slot bits left in the tracker ways of one set
    task way_slots_left(int bank, int set, output bit [31:0] slots);
      bit [63:0] word;
      slots = '0;
      for (int way = 0; way < WAYS; way++) begin
        bit [56:0] data;
        array_read(bank, way, set, word);
        data = ecc_data(word);
        slots |= data[31:0];
      end
    endtask

    // Polls the table until a retiring slot is free; the cycles from the given one, or -1
    task cycles_until_free(int slot, longint from, int limit, output int taken);
      bit [31:0] busy;
      taken = -1;
      busy = 32'hFFFF_FFFF;
      while (busy[slot] && cycle - from < limit) reg_read(R_SLOTS_RETIRING, busy);
      if (!busy[slot]) taken = int'(cycle - from);
    endtask

    // In every set of every bank a victim drains just after a request for a line of that set,
    // which is held by a slot that retires later. Once every slot is swept, that slot opens
    // again, older than a second slot that writes all those lines, so a record left in any set
    // NACKs a write. Then, in every bank, the signature rows of one victim whose first row is
    // neither its own set nor its second row read zero.
    task drain_after_request();
      int s;
      int t;
      int o;
      int h;
      int handles[$];
      bit [34:0] probe[BANKS];
      bit [15:0] age;
      longint base;
      recycle();
      take_slot(s);
      take_slot(t);
      age = new_age();
      for (int set = 0; set < SETS; set++) begin
        for (int b = 0; b < BANKS; b++) begin
          h = push(b % 2, OP_WRITE, s, age, make_line(b, set, 24'h3A0000 | set), cycle + 1 + (set * BANKS + b) / 2);
          h = push(b % 2, OP_WRITE, t, age + 16'd1, make_line(b, set ^ 8'h80, 24'h3B0000 | set), cycle + 2 + SETS * BANKS / 2 + (set * BANKS + b) / 2);
        end
      end
      settle(12, 8000);

      // port 0 carries both, so the read is the last request that the bank's pins hold
      base = cycle + 2;
      for (int set = 0; set < SETS; set++) begin
        for (int b = 0; b < BANKS; b++) begin
          h = push(0, OP_EVICT, 0, '0, make_line(b, set ^ 8'h80, 24'h3B0000 | set), base + 2 * (set * BANKS + b));
          h = push(0, OP_READ, s, age, make_line(b, set, 24'h3A0000 | set), base + 2 * (set * BANKS + b) + 1);
        end
      end
      settle(VICTIM_WINDOW + 8, 12000);
      recycle();

      // the old holder opens again, older than the writer, so a record left of it NACKs the write
      slots_used[s] = 1'b1;
      open_slot(s, age + 16'd2);
      take_slot(o);
      handles.delete();
      for (int set = 0; set < SETS; set++) begin
        for (int b = 0; b < BANKS; b++) handles.push_back(push(b % 2, OP_WRITE, o, age + 16'd3, make_line(b, set, 24'h3A0000 | set), cycle + 1 + (set * BANKS + b) / 2));
      end
      settle(12, 8000);
      foreach (handles[i]) expect_handle(handles[i], M_GRANT, $sformatf("write of set %0d of bank %0d after its holder was swept", i / BANKS, i % BANKS));
      recycle();

      take_slot(t);
      age = new_age();
      for (int b = 0; b < BANKS; b++) begin
        bit [7:0] row;
        row = 8'h12 + 8'(32 * b);
        probe[b] = line_on_row0(b, row ^ 8'hAA, row, 3);
        h = push(b % 2, OP_WRITE, t, age, probe[b], cycle + 1 + b / 2);
      end
      settle();
      for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_EVICT, 0, '0, probe[b], cycle + 1 + b / 2);
      settle(VICTIM_WINDOW + 8);
      recycle();
      for (int b = 0; b < BANKS; b++) begin
        bit [63:0] word;
        array_read(b, 4, hash0(probe[b]), word);
        if (word != '0) fail($sformatf("bank %0d, signature 0 row 0x%02h of a victim reads 0x%016h with every slot swept", b, hash0(probe[b]), word));
        array_read(b, 5, hash1(probe[b]), word);
        if (word != '0) fail($sformatf("bank %0d, signature 1 row 0x%02h of a victim reads 0x%016h with every slot swept", b, hash1(probe[b]), word));
      end
    endtask

    // Sweep row against a victim drain of the same signature row, at known sweep times. Just
    // after reset every row is empty and the pointer is at row 0, and a round that one slot
    // sweeps alone ends where it joined, so the sweep reaches row R about R cycles after the
    // commit. In each trial, set R of every bank holds a line of slot v, and slot r's victim,
    // on the same rows, sits in row R of the first signature. Then r commits, and v's line is
    // evicted at an offset around R, so that its drain and the sweep row of R meet a few issue
    // slots apart. Every victim of v must keep its bits. Rows fall from trial to trial, and
    // their second rows (nibbles swapped) are all above 0xF0, so the rows that v's victims keep
    // lie behind the pointer's path. Each round is also held to the specification's sweep
    // time, 256 cycles over empty rows and six for each occupied one.
    task sweep_meets_drain();
      int o;
      int h;
      int handles[$];
      bit [34:0] victims[$];
      bit [15:0] age;
      reg_write_word(R_CONTROL, 32'd0);
      victims.delete();
      for (int trial = 0; trial < 12; trial++) begin
        int r;
        int v;
        int offset;
        int taken;
        int bound;
        bit [7:0] row;
        bit [34:0] r_lines[BANKS];
        bit [34:0] v_lines[BANKS];
        longint base;
        r = 2 * trial;
        v = 2 * trial + 1;
        slots_used[r] = 1'b1;
        slots_used[v] = 1'b1;
        offset = trial - 9;
        row = 8'hBF - 8'(16 * trial);
        age = new_age();
        for (int b = 0; b < BANKS; b++) begin
          r_lines[b] = line_on_row0(b, row, row, 1);
          v_lines[b] = line_on_row0(b, row, row, 2);
        end
        for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_WRITE, v, age + 16'd1, v_lines[b], cycle + 1 + b / 2);
        settle(4);
        for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_WRITE, r, age, r_lines[b], cycle + 1 + b / 2);
        settle(4);
        for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_EVICT, 0, '0, r_lines[b], cycle + 1 + b / 2);
        settle(VICTIM_WINDOW + 8);
        base = cycle + 4;
        h = push(0, OP_COMMIT, r, age, '0, base);
        for (int b = 0; b < BANKS; b++) begin
          h = push(b % 2, OP_EVICT, 0, '0, v_lines[b], base + int'(row) + offset);
          victims.push_back(v_lines[b]);
        end
        settle(4);
        // two occupied rows per trial so far, and 250 cycles for the commit, the reports and the polls
        bound = 256 + 6 * 2 * (trial + 1) + 250;
        cycles_until_free(r, base, 3000, taken);
        if (taken < 0) fail($sformatf("sweep meets drain, trial %0d: slot %0d not free 3000 cycles after its commit", trial, r));
        else if (taken > bound)
          fail($sformatf("sweep meets drain, trial %0d: slot %0d free %0d cycles after its commit, over the %0d of a sweep with %0d occupied rows",
                         trial, r, taken, bound, 2 * (trial + 1)));
        $display("sweep meets drain, trial %0d: row 0x%02h, evicts %0d cycles after the commit, slot free after %0d cycles", trial, row,
                 int'(row) + offset, taken);
        model.set_free(r);
      end

      // v's victims, read through aliases by the youngest slot, so that no hit marks a slot
      take_slot(o);
      open_slot(o, new_age(64));
      handles.delete();
      foreach (victims[i]) handles.push_back(push(i % 2, OP_READ, o, model.age[o], alias_of(victims[i], 0), cycle + 1 + i / 2));
      settle();
      foreach (handles[i])
        expect_handle(handles[i], M_NACK_SIGNATURE, $sformatf("sweep meets drain: alias of victim %0d (bank %0d, trial %0d)", i, i % BANKS, i / BANKS));
      reg_write_word(R_CONTROL, CONTROL_RESET);
      recycle();
    endtask

    task test_sweep();
      int r;
      int v;
      int o;
      int f;
      int z;
      int h;
      int status;
      int probe[BANKS];
      int handles[$];
      bit [34:0] r_line;
      bit [34:0] v_lines[$];
      bit [34:0] queued[3];
      bit [34:0] probe_line[BANKS];
      bit [31:0] left;
      bit [63:0] word;
      bit [15:0] age;
      longint base;

      // first, while every row is empty and every pointer at row 0
      sweep_meets_drain();
      drain_after_request();

      // Sweep occupancy clear: a read of a set decided just after the sweep row of that set.
      // The sweep row's time is not visible, so eight banks and twelve rounds place the probe
      // reads 0 to 95 cycles after the commit; each probe slot retires only after the sweep.
      r = 20;
      z = 29;
      for (int b = 0; b < BANKS; b++) probe[b] = 21 + b;
      for (int round = 0; round < 12; round++) begin
        slots_used = 32'h3FF0_0000;
        age = new_age();
        for (int b = 0; b < BANKS; b++) begin
          h = push(b % 2, OP_READ, r, age, make_line(b, 16, 500 + round), cycle + 1 + b);
          probe_line[b] = make_line(b, 16, 600 + round);
          h = push((b + 1) % 2, OP_READ, probe[b], age + 16'(1 + b), make_line((b + 3) % BANKS, 40 + round, 700), cycle + 1 + b);
        end
        settle(4);
        base = cycle + 4;
        h = push(0, OP_COMMIT, r, age, '0, base);
        for (int b = 0; b < BANKS; b++) h = push(1, OP_READ, probe[b], model.age[probe[b]], probe_line[b], base + 8 * round + b);
        wait_cycles(int'(base + 420 - cycle));
        for (int b = 0; b < BANKS; b++) h = push(b % 2, OP_COMMIT, probe[b], model.age[probe[b]], '0, cycle + 1 + b / 2);
        recycle();
        slots_used = 32'h3FF0_0000;
        age = new_age();
        for (int b = 0; b < BANKS; b++) begin
          pulse_count[probe[b]] = 0;
          h = push(b % 2, OP_READ, probe[b], age + 16'(b), make_line((b + 5) % BANKS, 80 + round, 701), cycle + 1 + b);
        end
        settle(4);
        for (int b = 0; b < BANKS; b++) begin
          h = push(b % 2, OP_WRITE, z, age + 16'd20, probe_line[b], cycle + 1 + b);
        end
        settle(4);
        for (int b = 0; b < BANKS; b++) begin
          if (pulse_count[probe[b]] != 0) fail($sformatf("sweep occupancy clear, round %0d: reused slot %0d aborted by a record of its probe read", round, probe[b]));
        end
        recycle();
      end

      // Sweep row against a victim drain of the same signature row: slot r's bits in row 0x5A of
      // bank 4 are swept while victims of slot v drain into that row every four cycles
      recycle();
      reg_write_word(R_CONTROL, 32'd0);
      take_slot(o);
      take_slot(r);
      take_slot(v);
      age = new_age();
      open_slot(o, age);
      open_slot(r, age + 16'd10);
      open_slot(v, age + 16'd20);
      v_lines.delete();
      for (int i = 0; i < 90; i++) begin
        v_lines.push_back(line_on_row0(4, 20 + i, 8'h5A, 2 + i));
        h = push(i % 2, OP_WRITE, v, model.age[v], v_lines[i], cycle + 1 + i);
      end
      settle();
      r_line = line_on_row0(4, 10, 8'h5A, 1);
      single(0, OP_READ, r, model.age[r], r_line, status);
      if (status != ST_GRANT) fail("sweep against a drain: read of the retiring slot's line not granted");
      single(0, OP_EVICT, 0, '0, r_line, status);
      settle(VICTIM_WINDOW);
      base = cycle + 4;
      h = push(0, OP_COMMIT, r, model.age[r], '0, base + 20);
      foreach (v_lines[i]) h = push(1, OP_EVICT, 0, '0, v_lines[i], base + 4 * i);
      settle(VICTIM_WINDOW + 8);
      handles.delete();
      foreach (v_lines[i]) handles.push_back(push(i % 2, OP_WRITE, o, model.age[o], alias_of(v_lines[i], 0), cycle + 1 + i));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_NACK_SIGNATURE, $sformatf("sweep against a drain: victim %0d's bits in both rows", i));
      reg_write_word(R_CONTROL, CONTROL_RESET);
      recycle();
      array_read(4, 4, 8'h5A, word);
      if (word != '0) fail($sformatf("sweep against a drain: signature 0 row 0x5A reads 0x%016h with every slot swept", word));
      array_read(4, 5, hash1(r_line), word);
      if (word != '0) fail($sformatf("sweep against a drain: signature 1 row 0x%02h reads 0x%016h with every slot swept", hash1(r_line), word));

      // swept held while a request of the slot waits in a busy bank: bank 6 is flooded,
      // a read of each queued slot waits behind the flood while that slot commits
      take_slot(f);
      age = new_age();
      open_slot(f, age);
      for (int j = 0; j < 3; j++) begin
        take_slot(probe[j]);
        open_slot(probe[j], age + 16'(1 + j));
        queued[j] = fresh_line(6, 15);
      end
      base = cycle + 3;
      for (int i = 0; i < 48; i++) h = push(1, OP_WRITE, f, age, fresh_line(6, 13), base + i);
      for (int j = 0; j < 3; j++) begin
        h = push(0, OP_READ, probe[j], model.age[probe[j]], queued[j], base + 8 + 12 * j, 1'b1);
        h = push(0, OP_COMMIT, probe[j], model.age[probe[j]], '0, base + 9 + 12 * j);
      end
      settle();
      recycle();
      for (int j = 0; j < 3; j++) begin
        slots_used[probe[j]] = 1'b1;
        pulse_count[probe[j]] = 0;
      end
      take_slot(z);
      age = new_age();
      for (int j = 0; j < 3; j++) open_slot(probe[j], age + 16'(j));
      for (int j = 0; j < 3; j++) begin
        single(j % 2, OP_WRITE, z, age + 16'd10, queued[j], status);
        if (status != ST_GRANT) fail($sformatf("swept held: write of a line queued for slot %0d at its commit answered %s", probe[j], status_name(3'(status))));
        if (pulse_count[probe[j]] != 0) fail($sformatf("swept held: reused slot %0d aborted by a record of its queued read", probe[j]));
      end
      recycle();
      for (int j = 0; j < 3; j++) begin
        way_slots_left(6, line_set(queued[j]), left);
        if (left != '0) fail($sformatf("swept held: set %0d of bank 6 keeps slot bits 0x%08h with every slot swept", line_set(queued[j]), left));
      end

      swept_held_every_bank();
      sweep_every_bank();
    endtask

    // A line of a bank and set on the given two signature rows
    function bit [34:0] line_on_rows(int bank, bit [7:0] set, bit [7:0] row0, bit [7:0] row1);
      bit [34:0] line;
      line = line_on_row0(bank, set, row0, 0);
      for (int variant = 1; variant < 65536 && hash1(line) != row1; variant++) line = line_on_row0(bank, set, row0, variant);
      return line;
    endfunction

    // A read of a committing slot waits alone in the request queue of its bank while port 0's
    // responses are held, so the bank can issue sweep rows but not requests. The slot must not
    // be free before that read is decided. A response of another bank takes port 0's output
    // first, then three reads per bank use up its response credits. One more read per bank
    // ahead of each trial moves the waiting read to the next entry of the queue.
    task swept_held_every_bank();
      int f;
      int o;
      int h;
      int waiter[BANKS];
      bit [34:0] held[BANKS];
      bit [15:0] age;
      for (int trial = 0; trial < 8; trial++) begin
        int first;
        first = (trial / 4) * 4;
        recycle();
        take_slot(f);
        take_slot(o);
        age = new_age();
        open_slot(o, age);
        open_slot(f, age + 16'd1);
        for (int b = first; b < first + 4; b++) begin
          take_slot(waiter[b]);
          open_slot(waiter[b], age + 16'(2 + b));
          held[b] = fresh_line(b, 71);
          h = push(b % 2, OP_READ, f, model.age[f], fresh_line(b, 73), cycle + 1);
        end
        settle(4);
        rsp_hold_low = 2'b01;
        h = push(0, OP_READ, f, model.age[f], fresh_line((first + 4) % BANKS, 73), cycle + 1);
        wait_cycles(20);
        for (int b = first; b < first + 4; b++) begin
          for (int i = 0; i < 4; i++) begin
            if (i == 3) h = push(0, OP_READ, waiter[b], model.age[waiter[b]], held[b], cycle + 1, 1'b1);
            else h = push(0, OP_READ, f, model.age[f], fresh_line(b, 73), cycle + 1);
          end
        end
        wait_cycles(40);
        for (int b = first; b < first + 4; b++) h = push(1, OP_COMMIT, waiter[b], model.age[waiter[b]], '0, cycle + 1);
        wait_cycles(1700);
        rsp_hold_low = 2'b00;
        settle();
        recycle();
        for (int b = first; b < first + 4; b++) begin
          slots_used[waiter[b]] = 1'b1;
          pulse_count[waiter[b]] = 0;
        end
        take_slot(o);
        age = new_age();
        open_slot(o, age);
        for (int b = first; b < first + 4; b++) open_slot(waiter[b], age + 16'(1 + b));
        for (int b = first; b < first + 4; b++) begin
          int status;
          single(b % 2, OP_WRITE, o, age, held[b], status);
          if (status != ST_GRANT) fail($sformatf("queued read: write of a line read by committing slot %0d answered %s", waiter[b], status_name(3'(status))));
          if (pulse_count[waiter[b]] != 0) fail($sformatf("queued read: reused slot %0d aborted by a record of a read decided after its sweep", waiter[b]));
        end
      end
      recycle();
    endtask

    // A line of the slot in the tracker and an evicted one in the signatures, in every bank,
    // each on two rows whose numbers are complements, so that any wrong bit in the occupancy of
    // a row leaves one of them unswept. The slot is reused after its sweep, and an older slot
    // writes all those lines, which meets no record of it.
    task sweep_every_bank();
      int y;
      int o;
      int h;
      int handles[$];
      bit [34:0] tracked[$];
      bit [34:0] evicted[$];
      bit [15:0] age;
      recycle();
      reg_write_word(R_CONTROL, 32'd0);
      take_slot(y);
      age = new_age();
      tracked.delete();
      evicted.delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 2; k++) begin
          bit [7:0] set;
          bit [7:0] row0;
          bit [7:0] row1;
          bit [34:0] line;
          set = 8'h5A ^ 8'(b * 37);
          row0 = 8'h93 ^ 8'(b * 53);
          row1 = 8'h2E ^ 8'(b * 71);
          if (k == 1) begin
            set = ~set;
            row0 = ~row0;
            row1 = ~row1;
          end
          tracked.push_back(make_line(b, set, 24'h0A0000 | (b << 4) | k));
          line = line_on_row0(b, set ^ 8'h11, row0, 0);
          for (int variant = 1; variant < 65536 && hash1(line) != row1; variant++) line = line_on_row0(b, set ^ 8'h11, row0, variant);
          evicted.push_back(line);
        end
        // and three lines that take each value of every line bit, on rows of their own, for the
        // hashes of the victim buffer
        begin
          bit [7:0] set;
          bit [23:0] tag;
          set = 8'hC6 ^ 8'(b * 29);
          tag = 24'h69A5C3 ^ 24'(b * 24'h012345);
          evicted.push_back(make_line(b, set, tag));
          evicted.push_back(make_line(b, ~set ^ 8'h01, ~tag));
          evicted.push_back(make_line(b, set ^ 8'h03, tag));
        end
      end
      foreach (tracked[i]) h = push(i % 2, OP_WRITE, y, age + 16'd10, tracked[i], cycle + 1 + i);
      foreach (evicted[i]) h = push(i % 2, OP_WRITE, y, age + 16'd10, evicted[i], cycle + 1 + i);
      settle();
      foreach (evicted[i]) h = push(i % 2, OP_EVICT, 0, '0, evicted[i], cycle + 1 + i);
      settle(VICTIM_WINDOW + 8);

      // once drained, each victim is found through both signature rows of its own line
      take_slot(o);
      open_slot(o, age);
      handles.delete();
      foreach (evicted[i]) handles.push_back(push(i % 2, OP_READ, o, age, alias_of(evicted[i], 0), cycle + 1 + i));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_NACK_SIGNATURE, $sformatf("read of an alias of victim %0d of a younger writer", i));
      handles.delete();
      foreach (evicted[i]) handles.push_back(push(i % 2, OP_READ, o, age, evicted[i], cycle + 1 + i));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_NACKS, $sformatf("read of victim %0d of a younger writer", i));
      recycle();

      slots_used[y] = 1'b1;
      pulse_count[y] = 0;
      take_slot(o);
      age = new_age();
      open_slot(o, age);
      open_slot(y, age + 16'd10);
      handles.delete();
      foreach (tracked[i]) handles.push_back(push(i % 2, OP_WRITE, o, age, tracked[i], cycle + 1 + i));
      foreach (evicted[i]) handles.push_back(push(i % 2, OP_WRITE, o, age, evicted[i], cycle + 1 + i));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_GRANT, $sformatf("write of line %0d of a slot since swept and reused", i));
      if (pulse_count[y] != 0) fail($sformatf("reused slot %0d aborted by a record left from before its sweep", y));
      reg_write_word(R_CONTROL, CONTROL_RESET);
      recycle();
    endtask

    // Data index of a codeword position, or -1 for a check bit position
    function int data_index(int position);
      int index;
      if ((position & (position - 1)) == 0) return -1;
      index = 0;
      for (int p = 3; p < position; p++) if ((p & (p - 1)) != 0) index++;
      return index;
    endfunction

    // A single error at every stored bit of every way of bank 1, and double errors in every way
    // of bank 5. Each entry names an older writer, so a read by the youngest slot is NACKed only
    // when the entry is corrected. An error on a slot bit names that slot, so a lost correction
    // drops the holder.
    task ecc_every_position();
      int youngest;
      int h;
      int status;
      bit [34:0] probes[$];
      bit [34:0] last[$];
      bit [34:0] doubles[$];
      bit [15:0] age;
      recycle();
      youngest = SLOTS - 1;
      probes.delete();
      last.delete();
      for (int way = 0; way < WAYS; way++) begin
        for (int j = 0; j < 64; j++) begin
          bit [34:0] line;
          bit [63:0] word;
          int holder;
          int index;
          line = make_line(1, way * 64 + j, 24'h5A0000 | (way << 8) | j);
          index = j < 63 ? data_index(j + 1) : -1;
          holder = index >= 0 && index < SLOTS ? index : 6;
          word = ecc_encode(entry_data(line[34:11], 1'b1, 32'd1 << holder));
          word[j] ^= 1'b1;
          array_write(1, way, line_set(line), word);
          model.plant_entry(line, 32'd1 << holder, 1'b1);
          if (holder == youngest) last.push_back(line);
          else probes.push_back(line);
        end
      end
      doubles.delete();
      for (int way = 0; way < WAYS; way++) begin
        for (int pair = 0; pair < 3; pair++) begin
          bit [34:0] line;
          bit [63:0] word;
          line = make_line(5, 100 + way * 3 + pair, 24'h6B0000 | (way << 8) | pair);
          word = ecc_encode(entry_data(line[34:11], 1'b1, 32'd1 << 6));
          word[pair == 0 ? 0 : (pair == 1 ? 33 : 63)] ^= 1'b1;
          word[pair == 0 ? 40 : (pair == 1 ? 50 : 10)] ^= 1'b1;
          array_write(5, way, line_set(line), word);
          model.plant_uncorrectable(5, line_set(line));
          doubles.push_back(line);
        end
      end
      reg_write_word(R_ECC_COUNT0 + 10'd1, 32'd0);
      reg_write_word(R_ECC_COUNT0 + 10'd5, 32'd0);

      // every slot open, older by slot number
      age = new_age(64);
      for (int s = 0; s < SLOTS; s++) h = push(s % 2, OP_READ, s, age + 16'(s), make_line(2 + s % 2, 150 + s, 31), cycle + 1 + s / 2);
      settle();
      slots_used = 32'hFFFF_FFFF;

      foreach (probes[i]) h = push(i % 2, OP_READ, youngest, age + 16'(youngest), probes[i], cycle + 1 + i / 2);
      settle();
      foreach (doubles[i]) h = push(i % 2, OP_READ, youngest, age + 16'(youngest), doubles[i], cycle + 1 + i / 2);
      settle();
      // counted before any slot retires, because sweep rows count what they correct as well
      reg_expect(R_ECC_COUNT0 + 10'd1, 32'hFFFF_FFFF, 32'(probes.size()), "single errors at every stored bit of every way");
      reg_expect(R_ECC_COUNT0 + 10'd5, 32'hFFFF_FFFF, 32'(doubles.size()) << 16, "double errors in every way");

      // an error on the youngest slot's own bit: the next youngest reads, and aborts it
      foreach (last[i]) begin
        h = push(0, OP_READ, youngest - 1, age + 16'(youngest - 1), last[i], cycle + 1);
        settle();
      end
      recycle();
      foreach (doubles[i]) begin
        array_write(5, i / 3, line_set(doubles[i]), '0);
        model.set_uncorrectable.delete(5 * SETS + line_set(doubles[i]));
      end
    endtask

    // Array access decodes every address bit: in each bank, row 0 of every array and one row
    // for each row bit get their own word, and all of them read back. A row or array bit that
    // is lost, or a macro enabled by another's access, leaves some word overwritten. The rows
    // stay as written until the MBIST that follows clears them.
    task array_addresses();
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < 6; a++) array_write(b, a, 0, {32'hA0A0_0000 | 32'(b << 8) | 32'(a), 32'h5F5F_0000 | 32'(b << 8) | 32'(a)});
        for (int k = 0; k < 8; k++) array_write(b, k % 6, 1 << k, {32'hC3C3_0000 | 32'(b << 8) | 32'(k), 32'h3C3C_0000 | 32'(b << 8) | 32'(k)});
        for (int a = 0; a < 6; a++) begin
          bit [63:0] word;
          array_read(b, a, 0, word);
          if (word != {32'hA0A0_0000 | 32'(b << 8) | 32'(a), 32'h5F5F_0000 | 32'(b << 8) | 32'(a)})
            fail($sformatf("array %0d of bank %0d, row 0, reads 0x%016h after writes to other rows and arrays", a, b, word));
        end
        for (int k = 0; k < 8; k++) begin
          bit [63:0] word;
          array_read(b, k % 6, 1 << k, word);
          if (word != {32'hC3C3_0000 | 32'(b << 8) | 32'(k), 32'h3C3C_0000 | 32'(b << 8) | 32'(k)})
            fail($sformatf("array %0d of bank %0d, row %0d, reads 0x%016h after writes to other rows and arrays", k % 6, b, 1 << k, word));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // test: registers, array access, SEC-DED and MBIST

    task test_registers();
      bit [31:0] value;
      bit [63:0] word;
      bit [34:0] lines[4];
      bit [34:0] bad_line;
      bit [34:0] moved;
      int y;
      int r;
      int h;
      int status;
      bit [15:0] age;

      // identification, status and control
      reg_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_read(R_REG_STATUS, value);
      reg_expect(R_REG_STATUS, 32'h7, 32'h0, "REG_STATUS after a read cleared it");
      reg_expect(R_CONTROL, 32'hFF, CONTROL_RESET, "CONTROL reset value");
      reg_write_word(R_CONTROL, 32'h0000_00C5);
      reg_expect(R_CONTROL, 32'hFF, 32'hC5, "CONTROL written");
      reg_write_word(R_CONTROL, 32'h0000_1234);
      reg_expect(R_CONTROL, 32'hFF, 32'h34, "CONTROL holds bits [7:0] of a wider write");
      reg_write_word(R_CONTROL, CONTROL_RESET);
      reg_expect(R_STATUS, 32'hF, 32'h1, "STATUS after the clear");
      reg_expect(R_MBIST_CTRL, 32'h3, 32'h0, "MBIST_CTRL idle");
      reg_expect(R_SLOTS_OPEN, 32'hFFFF_FFFF, 32'h0, "SLOTS_OPEN");
      reg_expect(R_SLOTS_RETIRING, 32'hFFFF_FFFF, 32'h0, "SLOTS_RETIRING");
      reg_expect(R_SLOTS_OVERFLOWED, 32'hFFFF_FFFF, 32'h0, "SLOTS_OVERFLOWED");
      reg_expect(R_SLOTS_MARKED, 32'hFFFF_FFFF, 32'h0, "SLOTS_MARKED");
      for (int b = 0; b < BANKS; b++) reg_expect(R_ECC_COUNT0 + 10'(b), 32'hFFFF_FFFF, 32'h0, "ECC_COUNT after reset");
      reg_write_word(10'h030, 32'hDEAD_BEEF);
      reg_expect(10'h030, 32'hFFFF_FFFF, 32'h0, "unmapped address");
      reg_expect(10'h3FF, 32'hFFFF_FFFF, 32'h0, "unmapped address at the top");
      reg_write_word(R_ARRAY_ADDR, 32'h0000_75AB);
      reg_expect(R_ARRAY_ADDR, 32'h0000_77FF, 32'h0000_75AB, "ARRAY_ADDR");
      reg_write_word(R_ARRAY_DATA_LO, 32'hA5A5_0F0F);
      reg_write_word(R_ARRAY_DATA_HI, 32'h0123_4567);
      reg_expect(R_ARRAY_DATA_LO, 32'hFFFF_FFFF, 32'hA5A5_0F0F, "ARRAY_DATA_LO");
      reg_expect(R_ARRAY_DATA_HI, 32'hFFFF_FFFF, 32'h0123_4567, "ARRAY_DATA_HI");

      // array round trips on a way and a signature row of two banks, then cleared again
      for (int i = 0; i < 2; i++) begin
        int bank;
        int array;
        bank = i == 0 ? 3 : 6;
        array = i == 0 ? 5 : 1;
        array_write(bank, array, 200 + i, 64'hC3C3_5A5A_0000_FFFF ^ 64'(i));
        array_read(bank, array, 200 + i, word);
        if (word != (64'hC3C3_5A5A_0000_FFFF ^ 64'(i))) fail($sformatf("array %0d of bank %0d reads back 0x%016h", array, bank, word));
        array_write(bank, array, 200 + i, '0);
        array_read(bank, array, 200 + i, word);
        if (word != '0) fail("array row not written back to zero");
      end

      // array command and MBIST refused while a slot is open
      take_slot(y);
      open_slot(y, new_age());
      reg_expect(R_STATUS, 32'h2, 32'h2, "STATUS some slot not free");
      reg_write_word(R_ARRAY_ADDR, 32'h0000_0010);
      reg_write_word(R_ARRAY_CMD, 32'd1);
      reg_expect(R_STATUS, 32'h8, 32'h8, "array command refused while a slot is open");
      reg_write_word(R_MBIST_CTRL, 32'd1);
      reg_expect(R_MBIST_CTRL, 32'h2, 32'h2, "MBIST refused while a slot is open");
      check_slot_registers("one slot open");
      recycle();

      // SEC-DED: single errors in a data bit, a check bit and the overall parity
      take_slot(y);
      take_slot(r);
      age = new_age();
      for (int i = 0; i < 3; i++) begin
        lines[i] = fresh_line(2);
        word = ecc_encode(entry_data(lines[i][34:11], 1'b1, 32'd1 << y));
        word[i == 0 ? 20 : (i == 1 ? 0 : 63)] ^= 1'b1;
        array_write(2, 0, line_set(lines[i]), word);
      end
      bad_line = fresh_line(2);
      word = ecc_encode(entry_data(bad_line[34:11], 1'b0, 32'd1 << y));
      word[5] ^= 1'b1;
      word[40] ^= 1'b1;
      array_write(2, 1, line_set(bad_line), word);
      open_slot(y, age);
      for (int i = 0; i < 3; i++) model.plant_entry(lines[i], 32'd1 << y, 1'b1);
      model.plant_uncorrectable(2, line_set(bad_line));
      for (int i = 0; i < 3; i++) begin
        h = push(r % 2, OP_READ, r, age + 16'd10, lines[i], cycle + 1);
        settle();
        expect_handle(h, M_NACK_CONFLICT, "read of a corrected entry held by an older writer");
      end
      reg_expect(R_ECC_COUNT0 + 10'd2, 32'hFFFF_FFFF, 32'd3, "three corrected errors");
      h = push(r % 2, OP_WRITE, r, age + 16'd10, bad_line, cycle + 1);
      settle();
      expect_handle(h, M_ERROR, "write of a line with an uncorrectable entry");
      reg_expect(R_ECC_COUNT0 + 10'd2, 32'hFFFF_0000, 32'h0001_0000, "one uncorrectable error");
      reg_write_word(R_ECC_COUNT0 + 10'd2, 32'd0);
      reg_expect(R_ECC_COUNT0 + 10'd2, 32'hFFFF_FFFF, 32'd0, "ECC_COUNT cleared by a write");
      ecc_every_position();

      // signature rows are swept clean before the slots are free
      overflow_slot(y, 1'b1, moved);
      recycle();
      array_read(line_bank(moved), 4, hash0(moved), word);
      if (word != '0) fail($sformatf("signature 0 row of an evicted line reads 0x%016h after its slot was swept", word));
      array_read(line_bank(moved), 5, hash1(moved), word);
      if (word != '0) fail($sformatf("signature 1 row of an evicted line reads 0x%016h after its slot was swept", word));

      array_addresses();

      // MBIST on all 48 arrays, which begins by writing, so rows left nonzero fail nothing
      for (int b = 0; b < BANKS; b++) array_write(b, b % 6, 8'h5C + b, 64'hA5C3_0F96_5AA5_3CC3 ^ 64'(b));
      reg_write_word(R_MBIST_CTRL, 32'd1);
      reg_expect(R_STATUS, 32'h4, 32'h4, "STATUS MBIST busy");
      if (req_ready != 2'b00) fail("req*_ready high while MBIST runs");
      begin
        int polls;
        polls = 0;
        value = 32'h1;
        while (value[0] && polls < 200) begin
          reg_read(R_MBIST_CTRL, value);
          if (value[0] && req_ready != 2'b00) fail("req*_ready high while MBIST runs");
          polls++;
        end
        if (value[0]) fail("MBIST still busy after 200 register reads");
      end
      reg_expect(R_MBIST_RESULT, 32'hFFFF, 32'h00FF, "MBIST done on all banks, none failed");
      wait_ready();
      model.clear_arrays();
      array_read(2, 1, line_set(bad_line), word);
      if (word != '0) fail("array row not cleared after MBIST");
      for (int b = 0; b < BANKS; b++) begin
        array_read(b, b % 6, 8'h5C + b, word);
        if (word != '0) fail($sformatf("array %0d of bank %0d keeps 0x%016h after MBIST", b % 6, b, word));
      end

      // traffic after MBIST, through the set that held the double error
      take_slot(y);
      take_slot(r);
      age = new_age();
      h = push(0, OP_WRITE, y, age, bad_line, cycle + 1);
      h = push(1, OP_READ, r, age + 16'd3, bad_line, cycle + 3);
      settle();
      expect_handle(h, M_NACK_CONFLICT, "read after MBIST of a line written by an older slot");
      recycle();
    endtask

    // -------------------------------------------------------------------------
    // test: each reset alone in mid-traffic

    // A core reset pulse shorter than a clk cycle, between two rising edges, with a request
    // held from the next cycle on. The pulse is a full core reset, so the request waits for the
    // banks to clear every row, and their clear_done from before must not open the ports.
    task core_pulse_case(bit traffic, real delay, real width, string what);
      bit [31:0] value;
      int h;
      longint pulsed;
      reg_write_word(R_CONTROL, 32'd77);
      reg_read(R_REG_STATUS, value);
      if (traffic) begin
        start_generated(32'hFFFF_FFFF, -1, 70, 70, 2'b00);
        wait_cycles(500);
      end

      core_reset_pulse(delay, width);
      pulsed = cycle;
      clear_case = what;
      clear_end_cycle = pulsed + SETS;
      reset_release_cycle = pulsed;
      generate_on = 2'b00;
      drop_traffic();
      for (int s = 0; s < SLOTS; s++) core_phase[s] = CORE_OFF;
      model.reset();
      safety.reset();
      h = push(0, OP_WRITE, 3, 16'd60, make_line(5, 40, 9), cycle);
      @(negedge clk);
      #0.01;
      if (req_valid[0] != 1'b1) fail($sformatf("%s: request not presented in the cycle after the pulse", what));

      settle(12, 3000);
      clear_end_cycle = -1;
      if (!result_accept.exists(h)) fail($sformatf("%s: request held from the cycle after the pulse never accepted", what));
      else if (result_accept[h] - pulsed <= SETS)
        fail($sformatf("%s: request accepted %0d cycles after the pulse, before the clear", what, result_accept[h] - pulsed));
      else $display("%s: request held from the cycle after the pulse accepted %0d cycles after it", what, result_accept[h] - pulsed);
      expect_handle(h, M_GRANT, {what, ": first request after the pulse"});
      reg_expect(R_REG_STATUS, 32'h7, 32'h4, {what, ": REG_STATUS core reset seen"});
      reg_expect(R_CONTROL, 32'hFF, CONTROL_RESET, {what, ": CONTROL back to its reset value"});
      reg_expect(R_SLOTS_OPEN, 32'hFFFF_FFFF, 32'd1 << 3, {what, ": only the new slot open"});
      recycle();
    endtask

    // A register port reset while the core side still runs a command, and an access of
    // CONTROL raised at the first falling edge of reg_clk after the reset ends. The command
    // starts at T, when reg_req rises, and the request falls at the last falling edge before
    // the reset at T + offset, which lasts width. The new access must run and answer for
    // itself, not with the acknowledge of the command that the reset ended.
    task reset_during_command(bit [9:0] command, bit [31:0] command_data, real offset, real width, bit write_next,
                              string what);
      bit [31:0] value;
      bit acked;
      int guard;
      reg_write_word(R_CONTROL, 32'h40);
      reg_port_step(REG_STEP_RAISE, 1'b1, command, command_data);
      reg_pulse_width = width;
      reset_level[1] = 1'b0;
      reset_delay[1] = offset - 2.5;
      reset_asked[1]++;
      repeat (int'($floor(offset / 5.0)) - 1) @(negedge reg_clk);
      #0.1;
      reg_port_step(REG_STEP_LOWER, 1'b0, '0, '0);
      wait (reset_served[1] == reset_asked[1]);
      reg_pulse_width = 0.0;
      reg_port_step(REG_STEP_RAISE, write_next, R_CONTROL, 32'h2D);

      guard = 0;
      do begin
        @(posedge reg_clk);
        guard++;
      end while (!reg_ack && guard < 100);
      acked = reg_ack;
      value = reg_rdata;
      reg_port_step(REG_STEP_LOWER, 1'b0, '0, '0);
      guard = 0;
      do begin
        @(posedge reg_clk);
        guard++;
      end while (reg_ack && guard < 100);
      if (!acked) fail($sformatf("%s, reset of %0.1f ns at %0.1f ns: access of CONTROL after the reset not acknowledged", what,
                                 width, offset));
      else if (!write_next && value != 32'h40)
        fail($sformatf("%s, reset of %0.1f ns at %0.1f ns: CONTROL read after the reset returns 0x%08h, holds 0x00000040", what,
                       width, offset, value));
      if (reg_ack) fail($sformatf("%s: reg_ack stays high after the request fell", what));
      if (write_next)
        reg_expect(R_CONTROL, 32'hFF, 32'h2D, $sformatf("%s, reset of %0.1f ns at %0.1f ns: CONTROL written after the reset", what,
                                                         width, offset));
      reg_expect(R_REG_STATUS, 32'h2, 32'h0, $sformatf("%s, reset of %0.1f ns at %0.1f ns: REG_STATUS access error", what, width,
                                                       offset));
    endtask

    task test_resets();
      bit [31:0] value;
      int h;
      longint released;
      transaction_length = 10;
      hot_sets = 12;
      hot_tags = 6;
      rsp_ready_pct[0] = 85;
      rsp_ready_pct[1] = 85;
      reg_write_word(R_CONTROL, 32'd77);
      reg_read(R_REG_STATUS, value);

      // core reset alone
      start_generated(32'hFFFF_FFFF, -1, 70, 70, 2'b00);
      wait_cycles(500);
      reset_pin_step(0, 1'b0, 0.27);
      core_in_reset = 1'b1;
      generate_on = 2'b00;
      drop_traffic();
      for (int s = 0; s < SLOTS; s++) core_phase[s] = CORE_OFF;
      model.reset();
      safety.reset();
      reg_read(R_CONTROL, value);
      if (value != 32'h0) fail($sformatf("register read needing the core returns 0x%08h during core reset", value));
      reg_expect(R_REG_STATUS, 32'h3, 32'h3, "REG_STATUS core in reset, access error");
      wait_cycles(20);
      reset_pin_step(0, 1'b1, 0.4);
      core_in_reset = 1'b0;
      reset_release_cycle = cycle;
      released = cycle;
      h = push(0, OP_WRITE, 3, 16'd50, make_line(2, 17, 5), cycle);
      @(negedge clk);
      #0.01;
      if (req_valid[0] != 1'b1) fail("request not presented in the first cycle after the core reset");
      settle(12, 3000);
      if (!result_accept.exists(h)) fail("request held through the clear never accepted");
      else begin
        if (result_accept[h] - released < 200) fail($sformatf("request accepted %0d cycles after the core reset, before the clear", result_accept[h] - released));
        $display("core reset: request held from the first cycle accepted %0d cycles after release", result_accept[h] - released);
      end
      expect_handle(h, M_GRANT, "first request after the core reset");

      // The read of REG_STATUS during the reset cleared bits 1 and 2, and no access has failed
      // since. Whether the reset, still asserted then, sets bit 2 again is not specified.
      reg_expect(R_REG_STATUS, 32'h3, 32'h0, "REG_STATUS after the core reset");
      reg_expect(R_REG_STATUS, 32'h7, 32'h0, "REG_STATUS cleared by its read");
      reg_expect(R_CONTROL, 32'hFF, CONTROL_RESET, "CONTROL back to its reset value");
      reg_expect(R_SLOTS_OPEN, 32'hFFFF_FFFF, 32'd1 << 3, "only the new slot open after the core reset");
      recycle();

      // a short core reset with no register access during it
      reset_pin_step(0, 1'b0, 0.3);
      core_in_reset = 1'b1;
      drop_traffic();
      model.reset();
      safety.reset();
      wait_cycles(3);
      reset_pin_step(0, 1'b1, 0.3);
      core_in_reset = 1'b0;
      reset_release_cycle = cycle;
      wait_ready();
      reg_expect(R_REG_STATUS, 32'h7, 32'h4, "REG_STATUS after a short core reset with no access during it");
      reg_expect(R_REG_STATUS, 32'h7, 32'h0, "REG_STATUS cleared by its read after the short reset");

      // core reset pulses shorter than a cycle, first in the high phase of clk with every bank
      // idle, then in the low phase in mid-traffic
      core_pulse_case(1'b0, 0.2, 0.3, "core reset pulse, banks idle");
      core_pulse_case(1'b1, 0.65, 0.35, "core reset pulse, mid-traffic");

      // register reset alone, in the middle of a register access
      reg_write_word(R_CONTROL, 32'd55);
      start_generated(32'hFFFF_FFFF, -1, 70, 70, 2'b00);
      wait_cycles(300);
      reg_port_step(REG_STEP_RAISE, 1'b1, R_CONTROL, 32'd91);
      reset_pin_step(1, 1'b0, 0.9);
      #0.01;
      if (reg_ack) fail("reg_ack high while reg_rst_n is asserted");
      reg_port_step(REG_STEP_LOWER, 1'b0, '0, '0);
      repeat (6) begin
        @(posedge reg_clk);
        if (reg_ack) fail("reg_ack high while reg_rst_n is asserted");
      end
      reg_port_step(REG_STEP_RAISE, 1'b0, R_ID, '0);
      reset_pin_step(1, 1'b1, 0.7);
      begin
        int guard;
        guard = 0;
        do begin
          @(posedge reg_clk);
          guard++;
        end while (!reg_ack && guard < 100);
        if (!reg_ack) fail("register read held from the first cycle after reg_rst_n not served");
        else if (reg_rdata != ID_VALUE) fail($sformatf("ID reads 0x%08h after the register reset", reg_rdata));
        reg_port_step(REG_STEP_LOWER, 1'b0, '0, '0);
        guard = 0;
        do begin
          @(posedge reg_clk);
          guard++;
        end while (reg_ack && guard < 100);
        if (reg_ack) fail("reg_ack stays high after the request fell, after the register reset");
      end
      reg_expect(R_REG_STATUS, 32'h7, 32'h0, "REG_STATUS after the register reset");
      reg_read(R_CONTROL, value);
      if (value[7:0] != 8'd55 && value[7:0] != 8'd91) fail($sformatf("CONTROL reads %0d after a register reset", value[7:0]));
      wait_cycles(300);
      stop_generated();
      reg_write_word(R_CONTROL, CONTROL_RESET);

      // Register reset while an array read runs on the core side. The new access reaches the
      // core side before the read has ended when the reset comes about 13 to 16 ns after the
      // start, so the steps cover that window and a little on each side.
      recycle();
      reg_write_word(R_ARRAY_ADDR, 32'h0000_3000 | 32'h5A);
      for (real offset = 11.3; offset < 17.5; offset += 1.0) begin
        for (real width = 1.0; width < 4.5; width += 1.5)
          reset_during_command(R_ARRAY_CMD, 32'd1, offset, width, 1'b0,
                               "register reset during an array read, CONTROL read after it");
        reset_during_command(R_ARRAY_CMD, 32'd1, offset, 2.5, 1'b1, "register reset during an array read, CONTROL written after it");
      end

      // the same during an MBIST start, of which only the first runs and the rest are refused
      for (real offset = 12.3; offset < 15.5; offset += 1.0)
        reset_during_command(R_MBIST_CTRL, 32'd1, offset, 2.5, 1'b0,
                             "register reset during an MBIST start, CONTROL read after it");
      begin
        int polls;
        bit [31:0] mbist;
        polls = 0;
        mbist = 32'h1;
        while (mbist[0] && polls < 200) begin
          reg_read(R_MBIST_CTRL, mbist);
          polls++;
        end
        if (mbist[0]) fail("MBIST started before a register reset still busy after 200 register reads");
      end
      reg_expect(R_MBIST_RESULT, 32'hFFFF, 32'h00FF, "MBIST started before a register reset: done on all banks, none failed");
      wait_ready();
      model.clear_arrays();
      reg_write_word(R_CONTROL, CONTROL_RESET);
    endtask


    // Every slot but one holds a line in each set of bank 7; once swept, no set keeps a
    // record of them, and the same holds for the last set that the remaining slot wrote
    task sweep_every_set();
      int h;
      int handles[$];
      bit [34:0] lines[SETS];
      bit [15:0] age;
      recycle();
      age = new_age(64);
      for (int set = 0; set < SETS; set++) lines[set] = make_line(7, set, 24'h000777);
      for (int s = 0; s < SLOTS - 1; s++) begin
        for (int set = 0; set < SETS; set++) h = push(set % 2, OP_READ, s, age + 16'(s), lines[set], cycle + 1);
      end
      settle(12, 40000);

      // one slot retires at a time, so no other round passes its rows
      for (int s = 0; s < SLOTS - 1; s++) begin
        bit [31:0] busy;
        int polls;
        h = push(s % 2, OP_COMMIT, s, age + 16'(s), '0, cycle + 1);
        settle(4);
        busy = 32'hFFFF_FFFF;
        polls = 0;
        while (busy[s] && polls < 200) begin
          bit [31:0] open;
          wait_cycles(40);
          reg_read(R_SLOTS_OPEN, open);
          reg_read(R_SLOTS_RETIRING, busy);
          busy |= open;
          polls++;
        end
        if (busy[s]) fail($sformatf("slot %0d not free after its sweep of a bank with every row occupied", s));
        model.set_free(s);
      end
      pulse_count = '{default: 0};
      handles.delete();
      for (int set = 0; set < SETS; set++) handles.push_back(push(set % 2, OP_WRITE, SLOTS - 1, age + 16'd40, lines[set], cycle + 1));
      settle();
      foreach (handles[i]) expect_handle(handles[i], M_GRANT, $sformatf("write of set %0d of bank 7 after every slot holding it was swept", i));
      for (int s = 0; s < SLOTS; s++) if (pulse_count[s] != 0) fail($sformatf("slot %0d aborted by a record left from before its sweep", s));
      slots_used = 32'h8000_0000;
      recycle();
      for (int set = 0; set < SETS; set += 85) begin
        h = push(0, OP_WRITE, 0, age + 16'd50, lines[set], cycle + 1);
        settle();
        expect_handle(h, M_GRANT, $sformatf("write of set %0d of bank 7 after its last writer was swept", set));
      end
      if (pulse_count[SLOTS - 1] != 0) fail("swept slot aborted by a record left in the last set it wrote");
      recycle();
    endtask

  endclass

  test_sequence sequence_runner;

  // -------------------------------------------------------------------------
  // run

  initial begin
    errors = 0;
    cycle = 0;
    reset_release_cycle = 1 << 30;
    clear_end_cycle = -1;
    clear_case = "";
    accept_sequence = 0;
    next_handle = 0;
    presenting = 2'b00;
    accepted_now = 2'b00;
    id_busy[0] = '0;
    id_busy[1] = '0;
    generate_on = 2'b00;
    filler_evicts = 2'b00;
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    rsp_hold_low = 2'b00;
    check_latency = 1'b0;
    latency_max = 0;
    latency_count = 0;
    generated_accepts = 0;
    for (int i = 0; i < 8; i++) generated_answers[i] = 0;
    transaction_length = 16;
    hot_sets = 16;
    hot_tags = 8;
    slots_used = '0;
    age_base = 1000;
    core_pointer[0] = 0;
    core_pointer[1] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      core_phase[s] = CORE_OFF;
      pulse_count[s] = 0;
      pulse_cycle[s] = 0;
      core_port[s] = s % 2;
    end
    for (int b = 0; b < BANKS; b++) next_set[b] = 0;
    model = new();
    safety = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    begin
      int unused;
      unused = $urandom(seed);
    end
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    sequence_runner = new();
    sequence_runner.power_on();
    case (test_name)
      "workload": sequence_runner.test_workload();
      "latency": sequence_runner.test_latency();
      "conflicts": sequence_runner.test_conflicts();
      "hazards": sequence_runner.test_hazards();
      "review": sequence_runner.test_review();
      "sweep": sequence_runner.test_sweep();
      "resets": sequence_runner.test_resets();
      "registers": sequence_runner.test_registers();
      "idle": sequence_runner.test_idle();
      "partial": sequence_runner.test_partial();
      "stalls": sequence_runner.test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequence_runner.settle();
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: run did not finish in 200 us");
    finish_run();
  end

endmodule
