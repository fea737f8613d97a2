// Request port stage with a two-entry skid buffer, so ready comes from a register. The
// slot and bank fields are decoded one-hot on the way in, so the table check and the
// routing in the next cycle start from registered selects.
//
// Each entry also keeps its requester age: the stored age of its slot while the slot is
// open, or the request's own age while it is free. It is looked up as the request enters
// and follows the table's opens and frees while the request waits, so the table's row of
// older slots starts from a register and not from the slot state and age selects. In any
// other slot state the request does not reach a bank and the value is not used.
module htm_home_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [63:0]       req_data,
  output logic              accept,
  output logic              head_valid,
  output logic [63:0]       head_data,
  output logic [31:0]       head_slot_select,
  output logic [7:0]        head_bank_select,
  output logic [15:0]       head_requester_age,
  input  logic              head_take,

  // table state and its changes in this cycle
  input  logic [31:0]       slots_open,
  input  logic [511:0]      slot_ages,
  input  logic [31:0]       slots_freeing,
  input  logic [1:0]        open_valid,
  input  logic [1:0][4:0]   open_slot,
  input  logic [1:0][15:0]  open_age
);

  logic        reset;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic [39:0] select0_q;
  logic [39:0] select1_q;
  logic [15:0] requester0_q;
  logic [15:0] requester1_q;
  logic [39:0] req_select;
  logic        ready_q;
  logic        ready_next;
  logic        take;
  logic        load0;
  logic        load1;
  logic [15:0] req_requester;
  logic [15:0] entry0_requester;
  logic [15:0] entry1_requester;
  logic        enter0;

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

  // The same for a waiting request, whose age already holds unless its slot opens or frees
  function automatic logic [15:0] follow(input logic [4:0] slot, input logic [31:0] select,
                                         input logic [15:0] own, input logic [15:0] held,
                                         input logic [31:0] freeing, input logic [1:0] opened,
                                         input logic [1:0][4:0] opened_slot,
                                         input logic [1:0][15:0] opened_age);
    if (opened[1] & opened_slot[1] == slot) begin
      return opened_age[1];
    end
    if (opened[0] & opened_slot[0] == slot) begin
      return opened_age[0];
    end
    if ((freeing & select) != 32'd0) begin
      return own;
    end
    return held;
  endfunction

  assign reset = ~rst_n;

  // The synchronizer output forces ready low as soon as the core reset is asserted
  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;

  // slot and bank decode
  assign req_select = {32'd1 << req_data[60:56], 8'd1 << req_data[2:0]};

  assign head_valid = count_q != 2'd0;
  assign head_data = entry0_q;
  assign head_slot_select = select0_q[39:8];
  assign head_bank_select = select0_q[7:0];
  assign head_requester_age = requester0_q;
  assign take = head_take & head_valid;

  assign count_next = count_q + {1'b0, accept} - {1'b0, take};

  // entry0 is the head
  assign load0 = (accept & (count_q == 2'd0 | (count_q == 2'd1 & take))) | (take & count_q == 2'd2);
  assign load1 = accept & count_q == 2'd1 & ~take;

  always_ff @(posedge clk) begin
    if (reset | accept | take) begin
      count_q <= reset ? 2'd0 : count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      entry0_q <= (count_q == 2'd2) ? entry1_q : req_data;
      select0_q <= (count_q == 2'd2) ? select1_q : req_select;
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      entry1_q <= req_data;
      select1_q <= req_select;
    end
  end

  // Requester ages
  assign req_requester = lookup(req_data[60:56], req_select[39:8], req_data[55:40], slots_open,
                                slot_ages, open_valid, open_slot, open_age);
  assign entry0_requester = follow(entry0_q[60:56], select0_q[39:8], entry0_q[55:40], requester0_q,
                                   slots_freeing, open_valid, open_slot, open_age);
  assign entry1_requester = follow(entry1_q[60:56], select1_q[39:8], entry1_q[55:40], requester1_q,
                                   slots_freeing, open_valid, open_slot, open_age);

  // The looked-up age of an entering request comes in at the last select before the flop
  assign enter0 = load0 & count_q != 2'd2;

  always_ff @(posedge clk) begin
    if (load0 | open_valid != 2'd0 | slots_freeing != 32'd0) begin
      requester0_q <= enter0 ? req_requester : (load0 ? entry1_requester : entry0_requester);
    end
  end

  always_ff @(posedge clk) begin
    if (load1 | open_valid != 2'd0 | slots_freeing != 32'd0) begin
      requester1_q <= load1 ? req_requester : entry1_requester;
    end
  end

  assign ready_next = count_next != 2'd2 & enable;

  always_ff @(posedge clk) begin
    if (reset | (ready_q ^ ready_next)) begin
      ready_q <= ~reset & ready_next;
    end
  end

endmodule
