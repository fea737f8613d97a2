// Route registers of one bank, one for each port, above the bank's column. Together they
// form a two-entry queue: the older entry goes first, and of two entries written in one
// cycle port 0's goes first. The entry sent drives the bank's request pins for one cycle
// per request credit, so an uncontended request reaches the bank's input register at the
// end of cycle 2. An entry's data is loaded whenever its port offers a request for this
// bank and the entry has room, and its valid bit is set only when the table sends the
// request on.
//
// Room is kept in a register computed from the next valid bits and credits, so the ports'
// advance starts from a flop rather than from the credit count above the column. The
// load is decided here from the offer and the local room, which is the same decision
// as the port's advance for this bank, so it needs no wire back from the middle.
module htm_home_dispatch #(
  parameter int CREDITS = 4,
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       offer,
  input  logic [1:0]       to_bank,
  input  logic [WIDTH-1:0] entry0,
  input  logic [WIDTH-1:0] entry1,
  output logic [1:0]       room,
  input  logic             in_credit,
  output logic             route_valid,
  output logic [WIDTH-1:0] route_entry,
  output logic             busy,
  output logic [1:0]       waiting_valid,
  output logic [1:0][4:0]  waiting_slot
);

  logic             reset;
  logic [WIDTH-1:0] route0_q;
  logic [WIDTH-1:0] route1_q;
  logic [1:0]       valid_q;
  logic [1:0]       valid_next;
  logic [1:0]       keep;
  logic             first1_q;
  logic             first1_next;
  logic [2:0]       credit_q;
  logic [2:0]       credit_next;
  logic [1:0]       room_q;
  logic [1:0]       room_next;
  logic [1:0]       load;
  logic [1:0]       write;
  logic             send;
  logic             pick1;
  logic [1:0]       sent;
  logic             send_next;
  logic             pick1_next;
  logic [1:0]       sent_next;
  logic [1:0]       waiting_valid_q;
  logic [1:0][4:0]  waiting_slot_q;

  assign reset = ~rst_n;

  assign load = offer & room_q;
  assign write = load & to_bank;

  // Port 1's entry goes first only when it is the older one
  assign send = valid_q != 2'd0 & credit_q != 3'd0;
  assign pick1 = valid_q[1] & (~valid_q[0] | first1_q);
  assign sent = {send & pick1, send & ~pick1};
  assign keep = valid_q & ~sent;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      route0_q <= entry0;
    end
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      route1_q <= entry1;
    end
  end

  assign valid_next = reset ? 2'd0 : (keep | write);
  assign first1_next = ~reset & keep[1] & (~keep[0] | first1_q);

  always_ff @(posedge clk) begin
    if (reset | write != 2'd0 | send) begin
      valid_q <= valid_next;
      first1_q <= first1_next;
    end
  end

  // Request credits
  assign credit_next = reset ? 3'(CREDITS) : credit_q + 3'(in_credit) - 3'(send);

  always_ff @(posedge clk) begin
    if (reset | (send ^ in_credit)) begin
      credit_q <= credit_next;
    end
  end

  // Room of the next cycle, from the same rules applied to the next state. The flops
  // above hold their value when nothing is written, sent or credited, and so does room.
  assign send_next = valid_next != 2'd0 & credit_next != 3'd0;
  assign pick1_next = valid_next[1] & (~valid_next[0] | first1_next);
  assign sent_next = {send_next & pick1_next, send_next & ~pick1_next};
  assign room_next = ~(valid_next & ~sent_next);

  always_ff @(posedge clk) begin
    if (reset | write != 2'd0 | send | in_credit) begin
      room_q <= room_next;
    end
  end

  assign room = room_q;
  assign route_valid = send;
  assign route_entry = pick1 ? route1_q : route0_q;
  assign busy = valid_q != 2'd0 | credit_q != 3'(CREDITS);

  // Slots of the reads and writes held here, which the table must not free yet. The copy is
  // a register beside the column, so that the route registers keep their place above it and
  // only this copy crosses to the table.
  always_ff @(posedge clk) begin
    waiting_valid_q <= {2{~reset}} & valid_q & {route1_q[WIDTH-1:WIDTH-2] != 2'd2, route0_q[WIDTH-1:WIDTH-2] != 2'd2};
    waiting_slot_q <= {route1_q[WIDTH-9:WIDTH-13], route0_q[WIDTH-9:WIDTH-13]};
  end

  assign waiting_valid = waiting_valid_q;
  assign waiting_slot = waiting_slot_q;

endmodule
