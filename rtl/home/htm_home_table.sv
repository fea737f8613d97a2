// Transaction table: the state, age and flags of the 32 slots. Each port's request is
// checked in the cycle after it is taken, both in one cycle against the state before it,
// and port 1's check is patched when port 0's request is on the same slot. The row of slots
// older than a requester is compared afresh from the stored ages as each port's head leaves,
// against the requester age that the port stage keeps, so no age matrix is kept. Bank responses from
// the arrival stage are applied after both ports, so a commit and a bank abort of one slot
// in one cycle answer the commit aborted without a pulse on abort_slots.
module htm_home_table (
  input  logic              clk,
  input  logic              rst_n,

  // table check of both ports' requests
  input  logic [1:0]        check_valid,
  input  logic [1:0][2:0]   check_op,
  input  logic [1:0][4:0]   check_slot,
  input  logic [1:0][31:0]  check_slot_select,
  input  logic [1:0][15:0]  check_age,
  input  logic [31:0]       slots_waiting,

  // row of older slots for both port heads
  input  logic [1:0][2:0]   head_op,
  input  logic [1:0][4:0]   head_slot,
  input  logic [1:0][31:0]  head_slot_select,
  input  logic [1:0][15:0]  head_requester_age,
  output logic [1:0]        to_bank,
  output logic [1:0][2:0]   table_status,
  output logic [1:0]        commit_answer,
  output logic [1:0][31:0]  older,

  // opens in this cycle and the stored ages, for the ports' requester ages
  output logic [1:0]        open_valid,
  output logic [511:0]      slot_ages,

  // arrival effects
  input  logic [31:0]       bank_abort,
  input  logic [31:0]       bank_marks,
  input  logic [31:0]       bank_overflow,
  input  logic [31:0]       bank_grant,
  input  logic [31:0]       bank_wait_nack,
  input  logic [7:0][31:0]  bank_swept,
  output logic [31:0]       abort_on_nack,
  output logic [31:0]       abort_on_wait_nack,
  output logic [1:0]        retire_take,

  // commit decisions at the end of the table response path
  input  logic [1:0]        decide_valid,
  input  logic [1:0][4:0]   decide_slot,
  output logic [31:0]       commit_failed,

  input  logic [7:0]        wait_limit,

  output logic [31:0]       retiring,
  output logic [31:0]       overflowed,
  output logic [31:0]       marked,
  output logic [31:0]       slots_open,
  output logic [31:0]       abort_pulse
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] RETIRING = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_ABORT = 3'd3;
  localparam logic [2:0] OP_EVICT = 3'd4;

  localparam logic [2:0] ST_NACK_RETIRING = 3'd3;
  localparam logic [2:0] ST_COMMITTED = 3'd4;
  localparam logic [2:0] ST_ABORTED = 3'd5;
  localparam logic [2:0] ST_ERROR = 3'd7;

  typedef struct packed {
    logic       to_bank;
    logic [2:0] status;
    logic       opens;
    logic       retires;
    logic       closes;
    logic       commits;
  } check_t;

  logic              reset;
  logic [31:0]       state_high;
  logic [31:0]       state_low;
  logic [511:0]      ages;
  logic [1:0][1:0]   slot_state;
  logic [1:0][1:0]   seen_state;
  logic              shared_slot;
  logic              retire_patch;
  logic              open_patch;
  check_t            check0;
  check_t            patched_check0;
  check_t            check1;
  logic [1:0]        retire_op;
  logic [7:0]        wait_limit_q;
  logic              limit_set_q;
  logic              limit_change;
  logic              limit_zero;
  logic [7:0]        limit_less_one;
  logic [1:0]        opens;
  logic [1:0]        retires;
  logic [1:0]        closes;
  logic [1:0]        commits;
  logic              port0_older;
  logic [1:0][31:0]  row;
  logic [31:0]       own_row0;
  logic [31:0]       base_row1;
  logic [31:0]       opens0;
  logic              row1_patch;

  // Serial-number order: a is older than b when (b - a) mod 2^16 lies in [1, 2^15),
  // and of two equal ages the lower slot is older. In the same half of the circle that
  // is a plain compare of the lower 15 bits. Across halves it is the reverse, and lower
  // bits that are equal mean a distance of exactly 2^15, which is neither.
  function automatic logic is_older(input logic [15:0] age_a, input logic [4:0] slot_a,
                                    input logic [15:0] age_b, input logic [4:0] slot_b);
    logic below;
    logic equal;
    logic [15:0] less;
    logic [15:0] same;

    // The lower 15 bits are compared as a tree of bit pairs, most significant first,
    // since the row leaves for the far columns in the same cycle. Entry 0 pads the tree.
    less = {~age_a[14:0] & age_b[14:0], 1'b0};
    same = {~(age_a[14:0] ^ age_b[14:0]), 1'b1};
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2 * i + 1] | (same[2 * i + 1] & less[2 * i]);
        same[i] = same[2 * i + 1] & same[2 * i];
      end
    end
    below = less[0];
    equal = same[0];
    if (age_a[15] == age_b[15]) begin
      return below | (equal & slot_a < slot_b);
    end
    return ~below & ~equal;
  endfunction

  // Table check of one request against the state that it sees
  function automatic check_t check(input logic [2:0] op, input logic [1:0] state);
    check_t result;
    result = '0;
    result.status = ST_ERROR;
    case (op)
      OP_READ, OP_WRITE: begin
        case (state)
          FREE: begin
            result.opens = 1'b1;
            result.to_bank = 1'b1;
          end
          OPEN: result.to_bank = 1'b1;
          RETIRING: result.status = ST_NACK_RETIRING;
          default: result.status = ST_ABORTED;
        endcase
      end
      OP_COMMIT: begin
        case (state)
          FREE: result.status = ST_COMMITTED;
          OPEN: begin
            result.retires = 1'b1;
            result.commits = 1'b1;
            result.status = ST_COMMITTED;
          end
          RETIRING: result.status = ST_ERROR;
          default: begin
            result.closes = 1'b1;
            result.status = ST_ABORTED;
          end
        endcase
      end
      OP_ABORT: begin
        result.status = ST_ABORTED;
        case (state)
          OPEN: result.retires = 1'b1;
          ABORTED: result.closes = 1'b1;
          default: ;
        endcase
      end
      OP_EVICT: result.to_bank = 1'b1;
      default: ;
    endcase
    return result;
  endfunction

  assign reset = ~rst_n;

  // State of each head's slot, selected one-hot
  always_comb begin
    slot_state = '0;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 32; s++) begin
        slot_state[p] = slot_state[p] | ({state_high[s], state_low[s]} & {2{check_slot_select[p][s]}});
      end
    end
  end

  // Port 0 check
  assign seen_state[0] = slot_state[0];
  assign check0 = check(check_op[0], seen_state[0]);

  // Port 1 sees port 0's effect on a shared slot. Both ports then hold the same slot state,
  // so the patched check starts from port 1's own select and not from port 0's result.
  assign shared_slot = check_slot[1] == check_slot[0];
  assign patched_check0 = check(check_op[0], slot_state[1]);
  assign retire_patch = check_valid[0] & shared_slot & (patched_check0.retires | patched_check0.closes);
  assign open_patch = check_valid[0] & shared_slot & patched_check0.opens;

  always_comb begin
    seen_state[1] = slot_state[1];
    if (open_patch) begin
      seen_state[1] = OPEN;
    end
    if (retire_patch) begin
      seen_state[1] = RETIRING;
    end
  end

  assign check1 = check(check_op[1], seen_state[1]);

  // An open leaves the upper state bit alone, so port 1's routing waits only for the
  // retire patch, which does not depend on the banks' room
  assign to_bank[0] = check0.to_bank;
  assign to_bank[1] = check_op[1] == OP_EVICT
                      | ((check_op[1] == OP_READ | check_op[1] == OP_WRITE) & ~retire_patch & ~slot_state[1][1]);
  assign table_status = {check1.status, check0.status};
  assign opens = {check1.opens, check0.opens};
  assign retires = {check1.retires, check0.retires};
  assign closes = {check1.closes, check0.closes};
  assign commits = {check1.commits, check0.commits};
  assign commit_answer = commits;
  assign open_valid = check_valid & opens;

  // Commits and aborts retire or close every open or aborted slot that they reach
  assign retire_op[0] = check_op[0] == OP_COMMIT | check_op[0] == OP_ABORT;
  assign retire_op[1] = check_op[1] == OP_COMMIT | check_op[1] == OP_ABORT;
  assign retire_take = check_valid & retire_op;

  // Port 1 compares with port 0's own age for a slot that port 0 opens
  assign port0_older = is_older(check_age[0], check_slot[0], head_requester_age[1], head_slot[1]);

  // Older rows sent with the heads. A slot that port 1's check opens in this cycle reaches
  // every bank behind port 0's head, so it can never be a holder for that request. When port
  // 0's check opens port 1's slot, port 0's head is that request (the top holds port 1's
  // back otherwise), and both requesters have port 0's age and the same row.
  assign row[0] = own_row0;
  assign row1_patch = check_valid[0] & (check_slot_select[0] & head_slot_select[1] & opens0) != 32'd0;
  assign row[1] = row1_patch ? own_row0 : base_row1;
  assign older[0] = (head_op[0] == OP_EVICT) ? 32'd0 : row[0];
  assign older[1] = (head_op[1] == OP_EVICT) ? 32'd0 : row[1];

  // The wait limit is copied beside the slots. A write takes effect one cycle later.
  assign limit_change = reset | wait_limit_q != wait_limit;
  assign limit_zero = wait_limit == 8'd0;
  assign limit_less_one = wait_limit - 8'd1;

  always_ff @(posedge clk) begin
    if (limit_change) begin
      wait_limit_q <= wait_limit;
      limit_set_q <= wait_limit != 8'd0;
    end
  end

  // Slots
  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic [1:0]  state_q;
    logic [1:0]  after_ports;
    logic [1:0]  state_next;
    logic [15:0] age_q;
    logic [7:0]  swept_q;
    logic [7:0]  swept_in;
    logic [7:0]  wait_q;
    logic        at_limit_q;
    logic        at_limit_next;
    logic        wait_step;
    logic        pending_q;
    logic        pending_next;
    logic        failed_q;
    logic        failed_next;
    logic        marked_q;
    logic        overflowed_q;
    logic        pulse_q;
    logic        pulse_next;
    logic        committed_q;
    logic [1:0]  hit;
    logic        freeing;
    check_t      local0;
    check_t      local1;
    logic [1:0]  seen1;
    logic        open_slot;
    logic        retire;
    logic        close;
    logic        commit;
    logic        decided;
    logic        entering;
    logic        stays;
    logic        holds_flags;
    logic        wait_clear;

    assign hit[0] = check_valid[0] & check_slot_select[0][s];
    assign hit[1] = check_valid[1] & check_slot_select[1][s];
    // Both checks again from this slot's own state, with port 0's effect on port 1 patched
    // in here. A head's select picks exactly this slot, so the slot's own effects do not
    // wait for the 32-way state select.
    assign local0 = check(check_op[0], state_q);

    always_comb begin
      seen1 = state_q;
      if (hit[0] & local0.opens) begin
        seen1 = OPEN;
      end
      if (hit[0] & (local0.retires | local0.closes)) begin
        seen1 = RETIRING;
      end
    end

    assign local1 = check(check_op[1], seen1);
    assign open_slot = (hit[0] & local0.opens) | (hit[1] & local1.opens);
    assign retire = (hit[0] & local0.retires) | (hit[1] & local1.retires);
    assign close = (hit[0] & local0.closes) | (hit[1] & local1.closes);
    assign commit = (hit[0] & local0.commits) | (hit[1] & local1.commits);
    assign opens0[s] = local0.opens;
    assign decided = (decide_valid[0] & decide_slot[0] == 5'(s)) | (decide_valid[1] & decide_slot[1] == 5'(s));

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign swept_in[b] = bank_swept[b][s];
    end

    // Both ports first, then the arrival effects, then freeing
    always_comb begin
      after_ports = state_q;
      if (open_slot) begin
        after_ports = OPEN;
      end
      if (retire | close) begin
        after_ports = RETIRING;
      end

      state_next = after_ports;
      pending_next = pending_q | commit;
      failed_next = failed_q & ~commit;
      pulse_next = 1'b0;

      if (bank_abort[s]) begin
        if (after_ports == OPEN) begin
          state_next = ABORTED;
          pulse_next = 1'b1;
        end else if (after_ports == RETIRING && pending_next) begin
          failed_next = 1'b1;
        end
      end

      if (decided) begin
        pending_next = 1'b0;
      end

      if (freeing) begin
        state_next = FREE;
      end
    end

    assign entering = ~state_q[1] & state_next[1];
    assign stays = state_next != FREE;

    // Marks and overflow are kept from registers alone: a slot that is free, or is freed in
    // this cycle, drops them, since a response that reaches a free slot belongs to a
    // transaction that has ended
    assign holds_flags = state_q != FREE & ~freeing;

    always_ff @(posedge clk) begin
      if (reset | (state_next != state_q)) begin
        state_q <= reset ? FREE : state_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | commit | decided | bank_abort[s]) begin
        pending_q <= ~reset & pending_next;
        failed_q <= ~reset & failed_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | bank_marks[s] | (marked_q & ~holds_flags)) begin
        marked_q <= ~reset & holds_flags & (marked_q | bank_marks[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset | bank_overflow[s] | (overflowed_q & ~holds_flags)) begin
        overflowed_q <= ~reset & holds_flags & (overflowed_q | bank_overflow[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset | pulse_next | pulse_q) begin
        pulse_q <= ~reset & pulse_next;
      end
    end

    always_ff @(posedge clk) begin
      if (open_slot) begin
        age_q <= (hit[1] & local1.opens) ? check_age[1] : check_age[0];
      end
    end

    // Sweep progress is only read in the retiring and aborted states, and is cleared on entry
    always_ff @(posedge clk) begin
      if (entering | (swept_in != 8'd0)) begin
        swept_q <= entering ? 8'd0 : (swept_q | swept_in);
      end
    end

    // NACKs caused by younger slots since the last grant. The count stops at the limit,
    // and a limit of 0 counts nothing and aborts nobody.
    assign wait_clear = bank_grant[s] | state_next != OPEN;
    assign wait_step = bank_wait_nack[s] & ~at_limit_q;

    always_ff @(posedge clk) begin
      if (reset | (wait_clear & wait_q != 8'd0) | wait_step) begin
        wait_q <= (reset | wait_clear) ? 8'd0 : wait_q + 8'd1;
      end
    end

    // at_limit_q is wait_q >= wait_limit_q, taken from the next count and the next limit,
    // so the status rewrite at arrival reads a flop and not an 8-bit compare
    assign at_limit_next = (reset | wait_clear) ? limit_zero
                           : (wait_step ? (limit_zero | wait_q >= limit_less_one) : wait_q >= wait_limit);

    always_ff @(posedge clk) begin
      if (limit_change | wait_clear | wait_step) begin
        at_limit_q <= at_limit_next;
      end
    end

    // Status rewrite at arrival, for open and aborted slots. The arrival stage leaves out a
    // slot that its core retires in this cycle (retire_take).
    assign abort_on_nack[s] = state_q[0] & marked_q;
    assign abort_on_wait_nack[s] = state_q[0] & at_limit_q & limit_set_q;

    // Row of the slots older than each requester
    assign own_row0[s] = ~head_slot_select[0][s] & is_older(age_q, 5'(s), head_requester_age[0], head_slot[0]);
    assign base_row1[s] = ~head_slot_select[1][s]
                          & ((hit[0] & local0.opens)
                             ? port0_older : is_older(age_q, 5'(s), head_requester_age[1], head_slot[1]));

    // The settle window must cover the path from a retire to the last bank decision made
    // with the old retiring vector, so no bank abort may meet a commit answered committed.
    always_ff @(posedge clk) begin
      if (reset | decided | committed_q) begin
        committed_q <= ~reset & stays & (committed_q | (decided & ~failed_q));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bank_abort[s] && committed_q));
        assert (at_limit_q == (wait_q >= wait_limit_q));
      end
    end

    assign state_high[s] = state_q[1];
    assign state_low[s] = state_q[0];
    assign ages[s * 16 +: 16] = age_q;
    assign overflowed[s] = overflowed_q;
    assign marked[s] = marked_q;
    assign commit_failed[s] = failed_q;
    assign abort_pulse[s] = pulse_q;
    assign slots_open[s] = state_q == OPEN;
    // A slot is freed once every bank has swept it, its commit is answered and none of its
    // checked reads or writes still waits to reach a bank
    assign freeing = state_q == RETIRING & swept_q == 8'hff & ~pending_q & ~slots_waiting[s];
  end

  assign retiring = state_high;
  assign slot_ages = ages;

endmodule
