// Arrival stage of one bank's responses. Every response pin of the bank ends at a register
// here. The valid lands in a plain register, and the rest of the response is taken into the
// arrival registers and the free entry of each port's three-entry queue on every edge while
// the bank owes a response, so no clock gate takes its enable from the long wire from the
// bank. In the cycle after the response was on the pins, its table effects are applied
// whatever the response channel does, a NACK of a marked slot, or of a slot at its wait
// limit, is rewritten to aborted in its queue entry, and the entry joins its port's queue.
// The head is offered to the port's response select from the next cycle. The bank sends a
// response only on a credit, and a credit returns from a register in the cycle after an
// entry leaves, so with three credits a port's queue cannot overflow.
//
// The bank sees a credit only while its root clock gate is open, so pending keeps the
// bank's wake raised while an entry waits. The credit leaves in the cycle after its entry,
// which is the cycle that this wake opens.
module htm_home_arrival #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sent,
  input  logic             rsp_valid,
  input  logic [2:0]       rsp_status,
  input  logic             rsp_port,
  input  logic [4:0]       rsp_id,
  input  logic [4:0]       rsp_slot,
  input  logic [31:0]      rsp_line,
  input  logic [31:0]      rsp_abort,
  input  logic [31:0]      rsp_marks,
  input  logic [31:0]      rsp_overflow,
  output logic             landed,

  input  logic [31:0]      abort_on_nack,
  input  logic [31:0]      abort_on_wait_nack,
  input  logic [1:0]       retire_take,
  input  logic [1:0][4:0]  retire_slot,
  output logic [31:0]      effect_abort,
  output logic [31:0]      effect_marks,
  output logic [31:0]      effect_grant,
  output logic [31:0]      effect_wait_nack,
  output logic [31:0]      holder_abort,
  output logic [31:0]      overflow,

  output logic [1:0]       source_valid,
  output logic [1:0][47:0] source_word,
  input  logic [1:0]       source_taken,
  output logic [1:0]       rsp_credit,
  output logic             pending
);

  localparam logic [2:0] ST_GRANT = 3'd0;
  localparam logic [2:0] ST_NACK_CONFLICT = 3'd1;
  localparam logic [2:0] ST_NACK_SIGNATURE = 3'd2;
  localparam logic [2:0] ST_ABORTED = 3'd5;

  logic        reset;
  logic        landed_q;
  logic [3:0]  owed_q;
  logic        owed;
  logic        port_q;
  logic        nack_q;
  logic        grant_q;
  logic [4:0]  slot_q;
  logic [31:0] slot_select_q;
  logic [31:0] marks_q;
  logic        from_younger_q;
  logic [31:0] abort_q;
  logic [31:0] overflow_q;
  logic [1:0]  queued;

  logic        rsp_nack;
  logic        fresh_nack;
  logic        fresh_grant;
  logic        retired_now;
  logic        rewrite;
  logic [31:0] slot_bit;

  assign reset = ~rst_n;

  // Landing. The valid loads on every edge, because an enable from the pin would end at a
  // clock gate that sees the clock ahead of the registers.
  always_ff @(posedge clk) begin
    landed_q <= ~reset & rsp_valid;
  end

  assign landed = landed_q;

  // Responses owed by the bank, from the route register's sends and the landed valids. The
  // bank can answer in back-to-back cycles, so the rest of a response must be taken on the
  // edge of its valid, and owed stands in for the valid as the enable.
  always_ff @(posedge clk) begin
    if (reset | (sent ^ landed_q)) begin
      owed_q <= reset ? 4'd0 : owed_q + 4'(sent) - 4'(landed_q);
    end
  end

  assign owed = owed_q != 4'd0;

  // The response that landed last, for the table effects. Its status and slot are decoded
  // and the test for any mark is taken on the way in, so the rewrite and the effects start
  // from flops and not from a decoder or a 32-input OR.
  assign rsp_nack = rsp_status == ST_NACK_CONFLICT | rsp_status == ST_NACK_SIGNATURE;

  always_ff @(posedge clk) begin
    if (owed) begin
      port_q <= rsp_port;
      nack_q <= rsp_nack;
      grant_q <= rsp_status == ST_GRANT;
      slot_q <= rsp_slot;
      slot_select_q <= 32'd1 << rsp_slot;
      marks_q <= rsp_marks;
      from_younger_q <= rsp_marks != 32'd0;
      abort_q <= rsp_abort;
      overflow_q <= rsp_overflow;
    end
  end

  // A bank answers each request that it is sent exactly once
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rsp_valid || owed);
      assert (!(sent && owed_q == 4'd15));
    end
  end

  // Status rewrite and table effects
  assign fresh_nack = landed_q & nack_q;
  assign fresh_grant = landed_q & grant_q;
  assign slot_bit = slot_select_q;

  // A slot retired by its core in this cycle keeps its NACK, so its commit cannot be
  // answered committed beside an aborted response. Any commit or abort that reaches an
  // open or aborted slot retires or closes it, so the op alone tells. The slot compare
  // is done here from registers, so the port's take comes in at the last gate.
  assign retired_now = (retire_take[0] & slot_q == retire_slot[0]) | (retire_take[1] & slot_q == retire_slot[1]);
  assign rewrite = fresh_nack & ~retired_now
                   & ((abort_on_nack & slot_select_q) != 32'd0
                      | (from_younger_q & (abort_on_wait_nack & slot_select_q) != 32'd0));

  assign effect_abort = rewrite ? slot_bit : 32'd0;
  assign effect_marks = (fresh_nack & ~rewrite) ? marks_q : 32'd0;
  assign effect_grant = fresh_grant ? slot_bit : 32'd0;
  assign effect_wait_nack = (fresh_nack & ~rewrite & from_younger_q) ? slot_bit : 32'd0;

  // Holder aborts and overflowed slots need no rewrite
  assign holder_abort = landed_q ? abort_q : 32'd0;
  assign overflow = landed_q ? overflow_q : 32'd0;

  // Response queues, one per port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [2:0][41:0] entry_q;
    logic [2:0][2:0]  entry_status_q;
    logic [2:0]       read_q;
    logic [1:0]       write_q;
    logic [1:0]       write_next;
    logic [1:0]       target;
    logic [1:0]       count_q;
    logic [1:0]       count_next;
    logic             offered_q;
    logic             credit_q;
    logic             push;
    logic             pop;
    logic             room;
    logic             rewrite_here;
    logic [2:0]       head_status;
    logic [41:0]      head_entry;

    // A response that landed for this port joins the queue in the entry that took it
    assign push = landed_q & port_q == 1'(p);
    assign pop = source_taken[p];
    assign rewrite_here = rewrite & port_q == 1'(p);
    assign write_next = write_q == 2'd2 ? 2'd0 : write_q + 2'd1;

    // The free entry that the next response would join follows the pins while the bank owes
    // a response. A response on the pins while the last one joins this queue goes to the
    // entry after it, and a full queue has no free entry.
    assign target = push ? write_next : write_q;
    assign room = 3'(count_q) + 3'(push) < 3'd3;

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic follow;
      logic rewrite_entry;

      assign follow = owed & room & target == 2'(e);
      assign rewrite_entry = rewrite_here & write_q == 2'(e);

      always_ff @(posedge clk) begin
        if (follow) begin
          entry_q[e] <= {rsp_slot, rsp_id, rsp_line};
        end
      end

      always_ff @(posedge clk) begin
        if (follow | rewrite_entry) begin
          entry_status_q[e] <= rewrite_entry ? ST_ABORTED : rsp_status;
        end
      end
    end

    assign count_next = reset ? 2'd0 : count_q + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
      if (reset | push | pop) begin
        read_q <= reset ? 3'b001 : (pop ? {read_q[1:0], read_q[2]} : read_q);
        write_q <= reset ? 2'd0 : (push ? write_next : write_q);
        count_q <= count_next;
      end
    end

    // The response select's round robin reads a flop of its own that copies count_q != 0,
    // so placement can keep it beside the select, away from the queue above the column.
    always_ff @(posedge clk) begin
      if (reset | push | pop) begin
        offered_q <= count_next != 2'd0;
      end
    end

    // The read pointer is one-hot, so the head reaches the response select through one
    // AND-OR level from flops and no decode
    always_comb begin
      head_entry = '0;
      head_status = '0;
      for (int e = 0; e < 3; e++) begin
        head_entry = head_entry | (entry_q[e] & {42{read_q[e]}});
        head_status = head_status | (entry_status_q[e] & {3{read_q[e]}});
      end
    end

    assign source_valid[p] = offered_q;
    assign queued[p] = count_q != 2'd0;
    assign source_word[p] = {head_status, head_entry, BANK};

    // The credit leaves from a register, because the pop follows rsp_ready, an input with
    // 440 ps of the cycle spent outside, and the bank pin lies a long wire away.
    always_ff @(posedge clk) begin
      if (reset | pop | credit_q) begin
        credit_q <= ~reset & pop;
      end
    end

    assign rsp_credit[p] = credit_q;

    // The bank's response credits must never let a queue overflow
    always_ff @(posedge clk) begin
      if (rst_n && push) begin
        assert (count_q != 2'd3 || pop);
      end
    end
  end

  assign pending = queued != 2'd0;

endmodule
