// Table response path of one port. Answers given by the transaction table wait in a
// queue until they are DELAY cycles old, so they leave after 9 cycles, one cycle ahead of
// an uncontended bank answer, which lands in a register at the top first.
// The age is kept by a chain of single-bit tokens beside the queue rather than by moving
// the answers themselves. A commit's status is decided as it leaves, from the slot's
// commit-failed flag, so the delay is also the settle window. The free entry at the write
// pointer is loaded whenever a port advances a request that the table may answer, and is
// counted only when the table does answer it.
module htm_home_table_path #(
  parameter int DELAY = 7,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        enter,
  input  logic [2:0]  enter_status,
  input  logic        enter_commit,
  input  logic [4:0]  enter_slot,
  input  logic [4:0]  enter_id,
  input  logic [34:0] enter_line,
  output logic        room,
  input  logic [31:0] commit_failed,
  output logic        source_valid,
  output logic [47:0] source_word,
  input  logic        source_taken,
  output logic        decide_valid,
  output logic [4:0]  decide_slot
);

  localparam logic [2:0] ST_COMMITTED = 3'd4;
  localparam logic [2:0] ST_ABORTED = 3'd5;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic                   reset;
  logic [DEPTH*49-1:0]    queue;
  logic [DEPTH-1:0]       failed;
  logic [POINTER-1:0]     read_q;
  logic [POINTER-1:0]     write_q;
  logic [COUNT-1:0]       count_q;
  logic [COUNT-1:0]       count_next;
  logic [DELAY-2:0]       token_q;
  logic [COUNT-1:0]       ripe_q;
  logic [COUNT-1:0]       ripe_next;
  logic                   ripe_any_q;
  logic                   room_q;
  logic                   pop;
  logic [48:0]            head;
  logic [4:0]             head_slot;

  assign reset = ~rst_n;

  // The queue holds answers in arrival order
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [48:0] entry_q;

    always_ff @(posedge clk) begin
      if (load & write_q == POINTER'(i)) begin
        entry_q <= {enter_commit, enter_status, enter_slot, enter_id, enter_line};
      end
    end

    assign queue[i * 49 +: 49] = entry_q;
    assign failed[i] = commit_failed[entry_q[44:40]];
  end

  assign pop = source_taken & ripe_any_q;
  assign count_next = count_q + COUNT'(enter) - COUNT'(pop);

  always_ff @(posedge clk) begin
    if (reset | enter | pop) begin
      read_q <= reset ? '0 : read_q + POINTER'(pop);
      write_q <= reset ? '0 : write_q + POINTER'(enter);
      count_q <= reset ? '0 : count_next;
    end
  end

  // An answer is ripe DELAY cycles after it entered, the last of them counted in ripe_q
  always_ff @(posedge clk) begin
    if (reset | enter | token_q != '0) begin
      token_q <= reset ? '0 : {token_q[DELAY-3:0], enter};
    end
  end

  // The response select's round robin reads a flop of its own for any ripe answer
  assign ripe_next = reset ? '0 : ripe_q + COUNT'(token_q[DELAY-2]) - COUNT'(pop);

  always_ff @(posedge clk) begin
    if (reset | token_q[DELAY-2] | pop) begin
      ripe_q <= ripe_next;
      ripe_any_q <= ripe_next != '0;
    end
  end

  // Room is a register, so the ports see it without a path from the response channels
  always_ff @(posedge clk) begin
    if (reset | enter | pop) begin
      room_q <= reset | count_next != COUNT'(DEPTH);
    end
  end

  assign room = room_q;

  // Commit decision as the answer leaves. Each entry looks up its own slot's flag, so the
  // flag select does not wait for the head select.
  assign head = queue[read_q * 49 +: 49];
  assign head_slot = head[44:40];
  assign source_valid = ripe_any_q;
  assign decide_valid = pop & head[48];
  assign decide_slot = head_slot;

  always_comb begin
    source_word = head[47:0];
    if (head[48]) begin
      source_word[47:45] = failed[read_q] ? ST_ABORTED : ST_COMMITTED;
    end
  end

endmodule
