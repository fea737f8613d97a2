// Request port stage. A request taken at an edge sits in the check register for one cycle,
// in which the transaction table checks it, and then leaves for its bank's route register
// or the table's answer queue. When that place has no room, the checked request and the
// table's result wait in a two-entry queue, so a wait never moves the check. The port holds
// two requests at most, so ready comes from a register.
//
// Each request also keeps its requester age: the stored age of its slot if the slot is open
// in the check cycle, else the request's own age. It is looked up as the request enters and
// takes an open of its slot in the check cycle, so the table's row of older slots, which is
// compared as the request leaves, starts from a register and not from the slot state and
// age selects. In any other slot state the request does not reach a bank and the value is
// not used.
module htm_home_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [63:0]       req_data,
  output logic              accept,

  // request under check
  output logic              check_valid,
  output logic [63:0]       check_data,
  output logic [31:0]       check_slot_select,
  input  logic              check_to_bank,
  input  logic [2:0]        check_status,
  input  logic              check_commit,
  input  logic              check_hold,
  input  logic              check_tie,

  // oldest checked request, which leaves on head_take
  output logic              head_valid,
  output logic              head_queued,
  output logic              head_tie,
  output logic              ties_behind,
  output logic [63:0]       head_data,
  output logic [31:0]       head_slot_select,
  output logic [7:0]        head_bank_select,
  output logic [15:0]       head_requester_age,
  output logic              head_to_bank,
  output logic [2:0]        head_status,
  output logic              head_commit,
  input  logic              head_take,

  // checked requests of a slot that still have to reach a bank
  output logic [31:0]       slots_waiting,

  // table state and its opens in this cycle
  input  logic [31:0]       slots_open,
  input  logic [511:0]      slot_ages,
  input  logic [1:0]        open_valid,
  input  logic [1:0][4:0]   open_slot,
  input  logic [1:0][15:0]  open_age
);

  typedef struct packed {
    logic [63:0] data;
    logic [39:0] select;
    logic [15:0] requester;
    logic        to_bank;
    logic [2:0]  status;
    logic        commit;
    logic        tie;
  } checked_t;

  logic        reset;
  logic        check_valid_q;
  logic [63:0] check_q;
  logic [39:0] check_select_q;
  logic [15:0] requester_q;
  logic [39:0] req_select;
  logic [15:0] req_requester;
  logic [15:0] checked_requester;
  checked_t    checked;
  checked_t    wait0_q;
  checked_t    wait1_q;
  logic [1:0]  wait_count_q;
  logic [1:0]  wait_count_next;
  logic        waiting;
  logic        take;
  logic        push;
  logic        load0;
  logic        load1;
  logic        ready_q;
  logic        ready_next;

  // Age that a request on this slot compares with in the next cycle: an open in this
  // cycle gives the opener's age, an open slot its stored age, and a free slot the own age.
  // The opens of this cycle are folded into the open-slot test as one sum of products, so
  // the stored-age select and the open-slot test are followed by one AND-OR level only.
  function automatic logic [15:0] lookup(input logic [4:0] slot, input logic [31:0] select,
                                         input logic [15:0] own, input logic [31:0] open,
                                         input logic [511:0] ages, input logic [1:0] opened,
                                         input logic [1:0][4:0] opened_slot,
                                         input logic [1:0][15:0] opened_age);
    logic [31:0] open_select;
    logic [15:0] stored;
    logic        stored_hit;
    logic        opened1;
    logic        opened0;
    logic        opened_any;
    open_select = open & select;
    stored = '0;
    for (int s = 0; s < 32; s++) begin
      stored = stored | (ages[s * 16 +: 16] & {16{open_select[s]}});
    end
    stored_hit = open_select != 32'd0;
    opened1 = opened[1] & opened_slot[1] == slot;
    opened0 = opened[0] & opened_slot[0] == slot & ~opened1;
    opened_any = opened1 | opened0;
    return (stored & {16{~opened_any}})
         | (own & {16{~stored_hit & ~opened_any}})
         | (opened_age[1] & {16{opened1}})
         | (opened_age[0] & {16{opened0}});
  endfunction

  // The same for a checked request, whose age already holds unless its slot opens now
  function automatic logic [15:0] follow(input logic [4:0] slot, input logic [15:0] held,
                                         input logic [1:0] opened,
                                         input logic [1:0][4:0] opened_slot,
                                         input logic [1:0][15:0] opened_age);
    if (opened[0] & opened_slot[0] == slot) begin
      return opened_age[0];
    end
    if (opened[1] & opened_slot[1] == slot) begin
      return opened_age[1];
    end
    return held;
  endfunction

  // A checked read or write that the table sends on still has to reach its bank
  function automatic logic [31:0] waiting_slot(input checked_t entry);
    if (!entry.to_bank || entry.data[63:61] == 3'd4) begin
      return 32'd0;
    end
    return 32'd1 << entry.data[60:56];
  endfunction

  assign reset = ~rst_n;

  // The synchronizer output forces ready low as soon as the core reset is asserted
  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;

  // Check register
  assign req_select = {32'd1 << req_data[60:56], 8'd1 << req_data[2:0]};
  assign req_requester = lookup(req_data[60:56], req_select[39:8], req_data[55:40], slots_open,
                                slot_ages, open_valid, open_slot, open_age);

  always_ff @(posedge clk) begin
    if (reset | accept | check_valid_q) begin
      check_valid_q <= ~reset & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_q <= req_data;
      check_select_q <= req_select;
      requester_q <= req_requester;
    end
  end

  assign check_valid = check_valid_q;
  assign check_data = check_q;
  assign check_slot_select = check_select_q[39:8];

  assign checked_requester = follow(check_q[60:56], requester_q, open_valid, open_slot, open_age);
  assign checked = {check_q, check_select_q, checked_requester, check_to_bank, check_status, check_commit,
                    check_tie};

  // Head: the oldest waiting entry, or the request just checked when none waits and the
  // top does not hold it back
  assign waiting = wait_count_q != 2'd0;
  assign head_valid = waiting | (check_valid_q & ~check_hold);
  assign head_queued = waiting;
  assign head_data = waiting ? wait0_q.data : check_q;
  assign head_slot_select = waiting ? wait0_q.select[39:8] : check_select_q[39:8];
  assign head_bank_select = waiting ? wait0_q.select[7:0] : check_select_q[7:0];
  assign head_requester_age = waiting ? wait0_q.requester : requester_q;
  assign head_to_bank = waiting ? wait0_q.to_bank : check_to_bank;
  assign head_status = waiting ? wait0_q.status : check_status;
  assign head_commit = waiting ? wait0_q.commit : check_commit;
  assign head_tie = waiting ? wait0_q.tie : check_tie;
  assign ties_behind = (waiting & check_valid_q & check_tie) | (wait_count_q == 2'd2 & wait1_q.tie);
  assign take = head_take & head_valid;

  // Wait queue. A checked request joins it unless it leaves at once, and the port never
  // holds more than two requests, so a third entry is never needed.
  assign push = check_valid_q & (waiting | ~take);
  assign wait_count_next = wait_count_q + {1'b0, push} - {1'b0, waiting & take};
  assign load0 = (check_valid_q & ~waiting) | (take & wait_count_q == 2'd1 & check_valid_q)
                 | (take & wait_count_q == 2'd2);
  assign load1 = check_valid_q & wait_count_q == 2'd1 & ~take;

  always_ff @(posedge clk) begin
    if (reset | push | (waiting & take)) begin
      wait_count_q <= reset ? 2'd0 : wait_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      wait0_q <= (wait_count_q == 2'd2) ? wait1_q : checked;
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      wait1_q <= checked;
    end
  end

  assign slots_waiting = (waiting ? waiting_slot(wait0_q) : 32'd0)
                         | ((wait_count_q == 2'd2) ? waiting_slot(wait1_q) : 32'd0);

  assign ready_next = (3'(accept) + 3'(wait_count_next)) < 3'd2 & enable;

  always_ff @(posedge clk) begin
    if (reset | (ready_q ^ ready_next)) begin
      ready_q <= ~reset & ready_next;
    end
  end

endmodule
