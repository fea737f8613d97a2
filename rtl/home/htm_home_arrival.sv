// Arrival stage of one bank's responses. A response from the bank goes straight into the
// three-entry queue of its port, and the queue head is offered to the port's response
// select in the next cycle. The table effects of the response that arrived last are
// applied in that cycle whatever the response channel does, and a NACK of a marked slot,
// or of a slot at its wait limit, is rewritten to aborted in its queue entry. The bank
// sends a response only on a credit, and a credit returns from a register in the cycle
// after an entry leaves, so with three credits a port's queue cannot overflow.
//
// The bank sees a credit only while its root clock gate is open, so pending keeps the
// bank's wake raised while an entry waits. The credit leaves in the cycle after its entry,
// which is the cycle that this wake opens.
module htm_home_arrival #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             rsp_valid,
  input  logic [2:0]       rsp_status,
  input  logic             rsp_port,
  input  logic [4:0]       rsp_id,
  input  logic [4:0]       rsp_slot,
  input  logic [31:0]      rsp_line,
  input  logic [31:0]      rsp_marks,

  input  logic [31:0]      abort_on_nack,
  input  logic [31:0]      abort_on_wait_nack,
  input  logic [1:0]       retire_take,
  input  logic [1:0][4:0]  retire_slot,
  output logic [31:0]      effect_abort,
  output logic [31:0]      effect_marks,
  output logic [31:0]      effect_grant,
  output logic [31:0]      effect_wait_nack,

  output logic [1:0]       source_valid,
  output logic [1:0][47:0] source_word,
  output logic [1:0]       source_rewrite,
  input  logic [1:0]       source_taken,
  output logic [1:0]       rsp_credit,
  output logic             pending
);

  localparam logic [2:0] ST_GRANT = 3'd0;
  localparam logic [2:0] ST_NACK_CONFLICT = 3'd1;
  localparam logic [2:0] ST_NACK_SIGNATURE = 3'd2;
  localparam logic [2:0] ST_ABORTED = 3'd5;

  logic        reset;
  logic        fresh_q;
  logic        fresh_nack_q;
  logic        fresh_grant_q;
  logic        fresh_port_q;
  logic [1:0]  fresh_index_q;
  logic [4:0]  slot_q;
  logic [31:0] slot_select_q;
  logic [31:0] marks_q;
  logic        from_younger_q;
  logic [1:0][1:0] write_index;
  logic [1:0]  queued;

  logic        rsp_nack;
  logic        from_younger;
  logic        retired_now;
  logic        rewrite;
  logic [31:0] slot_bit;

  assign reset = ~rst_n;

  // The response that arrived last, for the table effects. Its status is decoded as it
  // arrives, so the rewrite and the effects start from flops.
  assign rsp_nack = rsp_status == ST_NACK_CONFLICT | rsp_status == ST_NACK_SIGNATURE;

  always_ff @(posedge clk) begin
    if (reset | rsp_valid | fresh_q) begin
      fresh_q <= ~reset & rsp_valid;
      fresh_nack_q <= ~reset & rsp_valid & rsp_nack;
      fresh_grant_q <= ~reset & rsp_valid & rsp_status == ST_GRANT;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      fresh_port_q <= rsp_port;
      fresh_index_q <= write_index[rsp_port];
      slot_q <= rsp_slot;
      slot_select_q <= 32'd1 << rsp_slot;
      marks_q <= rsp_marks;
      from_younger_q <= rsp_marks != 32'd0;
    end
  end

  // Status rewrite and table effects. The test for any mark is taken beside the bank's
  // pins as the marks arrive, so the rewrite and the effects start from a flop and not
  // from a 32-input OR.
  assign from_younger = from_younger_q;
  assign slot_bit = slot_select_q;

  // A slot retired by its core in this cycle keeps its NACK, so its commit cannot be
  // answered committed beside an aborted response. Any commit or abort that reaches an
  // open or aborted slot retires or closes it, so the op alone tells. The slot compare
  // is done here from registers, so the port's take comes in at the last gate.
  assign retired_now = (retire_take[0] & slot_q == retire_slot[0]) | (retire_take[1] & slot_q == retire_slot[1]);
  assign rewrite = fresh_nack_q & ~retired_now
                   & ((abort_on_nack & slot_select_q) != 32'd0
                      | (from_younger & (abort_on_wait_nack & slot_select_q) != 32'd0));

  assign effect_abort = rewrite ? slot_bit : 32'd0;
  assign effect_marks = (fresh_nack_q & ~rewrite) ? marks_q : 32'd0;
  assign effect_grant = fresh_grant_q ? slot_bit : 32'd0;
  assign effect_wait_nack = (fresh_nack_q & ~rewrite & from_younger) ? slot_bit : 32'd0;

  // Response queues, one per port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [2:0][41:0] entry_q;
    logic [2:0][2:0]  entry_status_q;
    logic [2:0]       read_q;
    logic [1:0]       write_q;
    logic [1:0]       count_q;
    logic [1:0]       count_next;
    logic             offered_q;
    logic             credit_q;
    logic             capture;
    logic             pop;
    logic             rewrite_here;
    logic [2:0]       head_status;
    logic [41:0]      head_entry;

    assign capture = rsp_valid & rsp_port == 1'(p);
    assign pop = source_taken[p];
    assign rewrite_here = rewrite & fresh_port_q == 1'(p);
    assign write_index[p] = write_q;

    // A rewrite lands in the entry that the response took one cycle earlier
    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic load;
      logic rewrite_entry;

      assign load = capture & write_q == 2'(e);
      assign rewrite_entry = rewrite_here & fresh_index_q == 2'(e);

      always_ff @(posedge clk) begin
        if (load) begin
          entry_q[e] <= {rsp_slot, rsp_id, rsp_line};
        end
      end

      always_ff @(posedge clk) begin
        if (load | rewrite_entry) begin
          entry_status_q[e] <= load ? rsp_status : ST_ABORTED;
        end
      end
    end

    assign count_next = reset ? 2'd0 : count_q + 2'(capture) - 2'(pop);

    always_ff @(posedge clk) begin
      if (reset | capture | pop) begin
        read_q <= reset ? 3'b001 : (pop ? {read_q[1:0], read_q[2]} : read_q);
        write_q <= (reset | (capture & write_q == 2'd2)) ? 2'd0 : write_q + 2'(capture);
        count_q <= count_next;
      end
    end

    // The response select's round robin reads a flop of its own that copies count_q != 0,
    // so placement can keep it beside the select, away from the queue above the column.
    always_ff @(posedge clk) begin
      if (reset | capture | pop) begin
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

    // A head that arrived in the last cycle is rewritten in the response select, after the
    // choice, since the rewrite comes from the table late in the cycle.
    assign source_rewrite[p] = rewrite_here & (read_q & (3'd1 << fresh_index_q)) != 3'd0;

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
      if (rst_n && capture) begin
        assert (count_q != 2'd3 || pop);
      end
    end
  end

  assign pending = queued != 2'd0;

endmodule
