// Conflict home of one L3 slice. Requests from the two mesh-stop ports are checked
// against the transaction table, and reads, writes and evicts are routed by line[2:0]
// to one of the eight bank partitions, which decide conflicts and answer on credits.
// Bank responses land in registers of their arrival stage before anything reads them.
// Table answers and bank answers meet in a round-robin select per response channel, so an
// uncontended request is answered 10 cycles after it is taken, or 9 when the table answers.
module htm_home (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,

  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [47:0] rsp0_data,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [47:0] rsp1_data,

  output logic [31:0] abort_slots,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);


  localparam int REQUEST_CREDITS = 4;
  localparam int TABLE_DELAY = 7;
  localparam int TABLE_DEPTH = 8;
  localparam int ENTRY = 77;

  // resets
  logic                         core_sync_rst_n;
  logic                         core_late_rst_n_q;
  logic                         core_rst_n;
  logic                         core_reset;
  logic [7:0]                   bank_rst_n_q;
  logic                         reg_rst_sync_n;
  logic                         core_reset_reg_n;

  // request ports
  logic [1:0]                   port_accept;
  logic [1:0]                   check_valid;
  logic [1:0][63:0]             check_data;
  logic [1:0][31:0]             check_slot_select;
  logic [1:0]                   check_hold;
  logic                         check_pair;
  logic                         order_hold;
  logic [1:0]                   head_tie;
  logic [1:0]                   ties_behind;
  logic [1:0]                   head_valid;
  logic [1:0]                   head_queued;
  logic [1:0][63:0]             head_data;
  logic [1:0][31:0]             head_slot_select;
  logic [1:0][7:0]              head_bank_select;
  logic [1:0][15:0]             head_requester_age;
  logic [1:0]                   head_to_bank;
  logic [1:0][2:0]              head_status;
  logic [1:0]                   head_commit;
  logic [1:0][31:0]             port_waiting;
  logic [1:0]                   advance;
  logic [1:0]                   table_take;
  logic [1:0]                   bank_offer;
  logic                         ports_enable;

  // table check
  logic [1:0][2:0]              check_op;
  logic [1:0][4:0]              check_slot;
  logic [1:0][15:0]             check_age;
  logic [1:0][2:0]              head_op;
  logic [1:0][4:0]              head_slot;
  logic [1:0][1:0]              bank_op;
  logic [1:0]                   to_bank;
  logic [1:0][2:0]              table_status;
  logic [1:0]                   commit_answer;
  logic [1:0][31:0]             older;
  logic [1:0][ENTRY-1:0]        dispatch_entry;
  logic [1:0]                   bank_room;
  logic [1:0]                   needs_bank;
  logic [1:0]                   needs_table;
  logic [1:0]                   table_load;
  logic [1:0]                   open_valid;
  logic [511:0]                 slot_ages;
  logic [15:0][31:0]            route_waiting;
  logic [31:0]                  slots_waiting_next;
  logic [31:0]                  slots_waiting_q;
  logic [31:0]                  slots_waiting_last_q;

  // table state
  logic [31:0]                  retiring;
  logic [31:0]                  overflowed;
  logic [31:0]                  marked;
  logic [31:0]                  slots_open;
  logic [31:0]                  abort_on_nack;
  logic [31:0]                  abort_on_wait_nack;
  logic [1:0]                   retire_take;
  logic [31:0]                  commit_failed;
  logic [7:0]                   wait_limit;
  logic [31:0]                  column_retiring_q;
  logic [31:0]                  column_overflowed_q;
  logic                         column_update;
  logic [3:0][31:0]             column_retiring;
  logic [3:0][31:0]             column_overflowed;

  // dispatch
  logic [7:0][1:0]              dispatch_offer;
  logic [7:0][1:0]              dispatch_room;
  logic [1:0][7:0]              port_room;
  logic [7:0]                   route_valid;
  logic [7:0][ENTRY-1:0]        route_entry;
  logic [7:0]                   dispatch_busy;
  logic [7:0][1:0]              dispatch_waiting_valid;
  logic [7:0][1:0][4:0]         dispatch_waiting_slot;

  // bank outputs
  logic [7:0]                   bank_in_credit;
  logic [7:0]                   bank_rsp_valid;
  logic [7:0][2:0]              bank_rsp_status;
  logic [7:0]                   bank_rsp_port;
  logic [7:0][4:0]              bank_rsp_id;
  logic [7:0][4:0]              bank_rsp_slot;
  logic [7:0][34:0]             bank_rsp_line;
  logic [7:0][31:0]             bank_rsp_abort;
  logic [7:0][31:0]             bank_rsp_marks;
  logic [7:0][31:0]             bank_rsp_overflow;
  logic [7:0][31:0]             bank_swept;
  logic [7:0]                   bank_clear_done;
  logic [7:0]                   bank_mbist_done;
  logic [7:0]                   bank_mbist_fail;
  logic [7:0]                   bank_array_done;
  logic [7:0][31:0]             bank_array_rdata;
  logic [7:0]                   bank_ecc_corrected;
  logic [7:0]                   bank_ecc_uncorrectable;

  // bank outputs at the top's arrival registers
  logic [7:0]                   clear_done_q;
  logic [7:0]                   mbist_done_q;
  logic [7:0]                   mbist_fail_q;
  logic [7:0]                   array_land_done_q;
  logic [7:0][31:0]             array_land_rdata_q;
  logic [7:0]                   array_done_q;
  logic [31:0]                  array_rdata_q;
  logic [7:0]                   ecc_corrected_q;
  logic [7:0]                   ecc_uncorrectable_q;
  logic                         all_clear;

  // responses
  logic [7:0][31:0]             effect_abort;
  logic [7:0][31:0]             effect_marks;
  logic [7:0][31:0]             effect_grant;
  logic [7:0][31:0]             effect_wait_nack;
  logic [7:0][31:0]             holder_abort;
  logic [7:0][31:0]             new_overflow;
  logic [7:0]                   landed;
  logic [31:0]                  bank_abort;
  logic [31:0]                  bank_overflow;
  logic [31:0]                  bank_marks;
  logic [31:0]                  bank_grant;
  logic [31:0]                  bank_wait_nack;
  logic [7:0][1:0]              arrival_valid;
  logic [7:0][1:0][47:0]        arrival_word;
  logic [7:0][1:0]              arrival_taken;
  logic [7:0][1:0]              rsp_credit;
  logic [7:0]                   arrival_pending;
  logic [1:0]                   table_enter;
  logic [1:0]                   table_room;
  logic [1:0]                   table_valid;
  logic [1:0][47:0]             table_word;
  logic [1:0]                   table_taken;
  logic [1:0]                   decide_valid;
  logic [1:0][4:0]              decide_slot;
  logic [1:0][8:0]              source_valid;
  logic [1:0][431:0]            source_word;
  logic [1:0][8:0]              source_taken;
  logic [1:0]                   rsp_transfer;
  logic [1:0][7:0]              outstanding_q;
  logic                         outstanding;

  // register port
  logic                         core_req;
  logic                         hold_write;
  logic [5:0]                   hold_addr;
  logic [31:0]                  hold_wdata;
  logic                         core_ack;
  logic [31:0]                  core_rdata;
  logic                         quiesce;
  logic                         mbist_start;
  logic                         mbist_busy;
  logic [7:0]                   array_valid;
  logic [3:0]                   array_write;
  logic [3:0][11:0]             array_addr;
  logic [3:0][31:0]             array_wdata;
  logic [2:0]                   array_addr_bank;
  logic                         slot_busy;

  // bank clock gates
  logic [7:0]                   wake_q;

  // Reset synchronizers. The third one brings the core reset to the register side with
  // asynchronous assertion, so a core reset shorter than a reg_clk period is still seen.
  htm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(core_sync_rst_n)
  );

  htm_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_sync_n(reg_rst_sync_n)
  );

  htm_reset_sync u_core_reset_reg (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .rst_sync_n(core_reset_reg_n)
  );

  // Each bank takes the core reset through a plain register of its own, so the reset has a
  // whole cycle to reach the far banks. A bank then enters reset an edge later, and its last
  // credit, response or clear_done before the reset can show in the edge after the
  // synchronizer releases. The top's own logic therefore leaves reset one edge later as well,
  // while assertion still reaches the ports at once. The registers are equal, so they are
  // kept from merging, and placement can put each beside its own bank.
  for (genvar b = 0; b < 8; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n_q[b] <= core_sync_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_late_rst_n_q <= core_sync_rst_n;
  end

  assign core_rst_n = core_sync_rst_n & core_late_rst_n_q;
  assign core_reset = ~core_rst_n;

  // Request ports
  assign ports_enable = all_clear & ~mbist_busy & ~quiesce;

  htm_home_port u_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (ports_enable),
    .req_valid       (req0_valid),
    .req_ready       (req0_ready),
    .req_data        (req0_data),
    .accept          (port_accept[0]),
    .check_valid     (check_valid[0]),
    .check_data      (check_data[0]),
    .check_slot_select(check_slot_select[0]),
    .check_to_bank   (to_bank[0]),
    .check_status    (table_status[0]),
    .check_commit    (commit_answer[0]),
    .check_hold      (check_hold[0]),
    .check_tie       (check_pair),
    .head_valid      (head_valid[0]),
    .head_queued     (head_queued[0]),
    .head_tie        (head_tie[0]),
    .ties_behind     (ties_behind[0]),
    .head_data       (head_data[0]),
    .head_slot_select(head_slot_select[0]),
    .head_bank_select(head_bank_select[0]),
    .head_requester_age(head_requester_age[0]),
    .head_to_bank    (head_to_bank[0]),
    .head_status     (head_status[0]),
    .head_commit     (head_commit[0]),
    .head_take       (advance[0]),
    .slots_waiting   (port_waiting[0]),
    .slots_open      (slots_open),
    .slot_ages       (slot_ages),
    .open_valid      (open_valid),
    .open_slot       (check_slot),
    .open_age        (check_age)
  );

  htm_home_port u_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (ports_enable),
    .req_valid       (req1_valid),
    .req_ready       (req1_ready),
    .req_data        (req1_data),
    .accept          (port_accept[1]),
    .check_valid     (check_valid[1]),
    .check_data      (check_data[1]),
    .check_slot_select(check_slot_select[1]),
    .check_to_bank   (to_bank[1]),
    .check_status    (table_status[1]),
    .check_commit    (commit_answer[1]),
    .check_hold      (check_hold[1]),
    .check_tie       (check_pair),
    .head_valid      (head_valid[1]),
    .head_queued     (head_queued[1]),
    .head_tie        (head_tie[1]),
    .ties_behind     (ties_behind[1]),
    .head_data       (head_data[1]),
    .head_slot_select(head_slot_select[1]),
    .head_bank_select(head_bank_select[1]),
    .head_requester_age(head_requester_age[1]),
    .head_to_bank    (head_to_bank[1]),
    .head_status     (head_status[1]),
    .head_commit     (head_commit[1]),
    .head_take       (advance[1]),
    .slots_waiting   (port_waiting[1]),
    .slots_open      (slots_open),
    .slot_ages       (slot_ages),
    .open_valid      (open_valid),
    .open_slot       (check_slot),
    .open_age        (check_age)
  );

  // Table check and routing. Every request is checked in the cycle after it is taken, port
  // 0's before port 1's, and its head then leaves when both places that its opcode can send
  // it have room. Each port has its own route register in every bank, so the two heads never
  // compete for room.
  //
  // Port 1's request waits for a cycle when it is checked on the same slot as port 0's while
  // port 0's head is an older, queued request. Port 0's check may open the slot, and port 1's
  // row of older slots then needs port 0's age as the requester age, which it takes on the
  // way into its queue.
  assign check_hold[0] = 1'b0;
  assign check_hold[1] = check_valid[0] & check_valid[1] & check_slot[0] == check_slot[1] & head_queued[0];

  // Two requests taken in one cycle for one bank are tied, and port 1's leaves no earlier
  // than port 0's, so the bank decides port 0's first. Both written in one cycle go to the
  // bank in port order.
  assign check_pair = check_valid[0] & check_valid[1] & check_data[0][2:0] == check_data[1][2:0];
  assign order_hold = head_tie[1] & ((head_valid[0] & head_tie[0] & ~advance[0]) | ties_behind[0]);

  for (genvar p = 0; p < 2; p++) begin : g_head
    assign check_op[p] = check_data[p][63:61];
    assign check_slot[p] = check_data[p][60:56];
    assign check_age[p] = check_data[p][55:40];
    assign head_op[p] = head_data[p][63:61];
    assign head_slot[p] = head_data[p][60:56];
    assign bank_op[p] = (head_op[p] == 3'd4) ? 2'd2 : {1'b0, head_op[p][0]};
    assign dispatch_entry[p] = {bank_op[p], 1'(p), head_data[p][39:35], head_slot[p], head_data[p][34:3], older[p]};
    assign bank_room[p] = (port_room[p] & head_bank_select[p]) != 8'd0;
    assign needs_bank[p] = head_op[p] == 3'd0 | head_op[p] == 3'd1 | head_op[p] == 3'd4;
    assign needs_table[p] = head_op[p] != 3'd4;
    assign table_take[p] = head_valid[p] & (p == 0 | ~order_hold) & (table_room[p] | ~needs_table[p]);
    assign bank_offer[p] = table_take[p] & needs_bank[p];
    assign advance[p] = table_take[p] & (bank_room[p] | ~needs_bank[p]);
    assign table_load[p] = advance[p] & needs_table[p];
    assign table_enter[p] = advance[p] & ~head_to_bank[p];
  end

  // Slots with a checked read or write on its way to a bank, which the table does not free.
  // The route registers' slots arrive a cycle later than the wait queues', through their
  // columns' copies, so a request that moves from a wait queue to a route register would leave
  // a one-cycle gap. The table therefore takes the last two cycles' sets together.
  for (genvar b = 0; b < 8; b++) begin : g_route_waiting
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign route_waiting[b * 2 + e] = dispatch_waiting_valid[b][e] ? 32'd1 << dispatch_waiting_slot[b][e] : 32'd0;
    end
  end

  always_comb begin
    slots_waiting_next = port_waiting[0] | port_waiting[1];
    for (int i = 0; i < 16; i++) begin
      slots_waiting_next = slots_waiting_next | route_waiting[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | slots_waiting_q != slots_waiting_next | slots_waiting_last_q != slots_waiting_q) begin
      slots_waiting_q <= core_reset ? 32'd0 : slots_waiting_next;
      slots_waiting_last_q <= core_reset ? 32'd0 : slots_waiting_q;
    end
  end

  htm_home_table u_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .check_op          (check_op),
    .check_slot        (check_slot),
    .check_slot_select (check_slot_select),
    .check_age         (check_age),
    .check_valid       (check_valid),
    .slots_waiting     (slots_waiting_q | slots_waiting_last_q),
    .head_op           (head_op),
    .head_slot         (head_slot),
    .head_slot_select  (head_slot_select),
    .head_requester_age(head_requester_age),
    .to_bank           (to_bank),
    .table_status      (table_status),
    .commit_answer     (commit_answer),
    .older             (older),
    .open_valid        (open_valid),
    .slot_ages         (slot_ages),
    .bank_abort        (bank_abort),
    .bank_marks        (bank_marks),
    .bank_overflow     (bank_overflow),
    .bank_grant        (bank_grant),
    .bank_wait_nack    (bank_wait_nack),
    .bank_swept        (bank_swept),
    .abort_on_nack     (abort_on_nack),
    .abort_on_wait_nack(abort_on_wait_nack),
    .retire_take       (retire_take),
    .decide_valid      (decide_valid),
    .decide_slot       (decide_slot),
    .commit_failed     (commit_failed),
    .wait_limit        (wait_limit),
    .retiring          (retiring),
    .overflowed        (overflowed),
    .marked            (marked),
    .slots_open        (slots_open),
    .abort_pulse       (abort_slots)
  );

  // Table state to the banks. The central register decides when the state changes, and each
  // column (banks c and c + 4) has a copy of its own, loaded with it, which the placement sets
  // in the north band above the column's pins. The table's wires then run in the band, where
  // repeaters can stand, and only a copy's drop crosses the top row's bank. With one register
  // for all eight banks, the global routes of run top 31 read -274.8 ps on overflowed and
  // -157.9 ps on retiring into banks 0 and 4 before repair, on nets that cross a bank in one
  // piece. Each copy equals the central register at every edge. keep: synthesis would merge
  // the equal registers into one.
  assign column_update = column_retiring_q != retiring | column_overflowed_q != overflowed;

  (* keep *) always_ff @(posedge clk) begin
    if (core_reset | column_update) begin
      column_retiring_q <= core_reset ? 32'd0 : retiring;
      column_overflowed_q <= core_reset ? 32'd0 : overflowed;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [31:0] retiring_q;
    logic [31:0] overflowed_q;

    (* keep *) always_ff @(posedge clk) begin
      if (core_reset | column_update) begin
        retiring_q <= core_reset ? 32'd0 : retiring;
        overflowed_q <= core_reset ? 32'd0 : overflowed;
      end
    end

    assign column_retiring[c] = retiring_q;
    assign column_overflowed[c] = overflowed_q;
  end

  // Route registers. Each column loads from the offer and its own room, which is the
  // ports' advance for that bank without the wire back from the middle of the band.
  for (genvar b = 0; b < 8; b++) begin : g_dispatch
    assign dispatch_offer[b][0] = bank_offer[0] & head_bank_select[0][b];
    assign dispatch_offer[b][1] = bank_offer[1] & head_bank_select[1][b];
    assign port_room[0][b] = dispatch_room[b][0];
    assign port_room[1][b] = dispatch_room[b][1];

    htm_home_dispatch #(
      .CREDITS(REQUEST_CREDITS),
      .WIDTH  (ENTRY)
    ) u_dispatch (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .offer      (dispatch_offer[b]),
      .to_bank    (head_to_bank),
      .entry0     (dispatch_entry[0]),
      .entry1     (dispatch_entry[1]),
      .room       (dispatch_room[b]),
      .in_credit  (bank_in_credit[b]),
      .route_valid(route_valid[b]),
      .route_entry(route_entry[b]),
      .busy       (dispatch_busy[b]),
      .waiting_valid(dispatch_waiting_valid[b]),
      .waiting_slot (dispatch_waiting_slot[b])
    );
  end

  // Bank partitions
  htm_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[0]),
    .wake              (wake_q[0]),
    .in_valid          (route_valid[0]),
    .in_op             (route_entry[0][76:75]),
    .in_port           (route_entry[0][74]),
    .in_id             (route_entry[0][73:69]),
    .in_slot           (route_entry[0][68:64]),
    .in_line           ({route_entry[0][63:32], 3'd0}),
    .in_older          (route_entry[0][31:0]),
    .retiring          (column_retiring[0]),
    .overflowed        (column_overflowed[0]),
    .in_credit         (bank_in_credit[0]),
    .rsp_credit        (rsp_credit[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_status        (bank_rsp_status[0]),
    .rsp_port          (bank_rsp_port[0]),
    .rsp_id            (bank_rsp_id[0]),
    .rsp_slot          (bank_rsp_slot[0]),
    .rsp_line          (bank_rsp_line[0]),
    .rsp_abort         (bank_rsp_abort[0]),
    .rsp_marks         (bank_rsp_marks[0]),
    .rsp_overflow      (bank_rsp_overflow[0]),
    .swept             (bank_swept[0]),
    .clear_done        (bank_clear_done[0]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[0]),
    .mbist_fail        (bank_mbist_fail[0]),
    .array_valid       (array_valid[0]),
    .array_write       (array_write[0]),
    .array_addr        (array_addr[0]),
    .array_wdata       (array_wdata[0]),
    .array_done        (bank_array_done[0]),
    .array_rdata       (bank_array_rdata[0]),
    .ecc_corrected     (bank_ecc_corrected[0]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  htm_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[1]),
    .wake              (wake_q[1]),
    .in_valid          (route_valid[1]),
    .in_op             (route_entry[1][76:75]),
    .in_port           (route_entry[1][74]),
    .in_id             (route_entry[1][73:69]),
    .in_slot           (route_entry[1][68:64]),
    .in_line           ({route_entry[1][63:32], 3'd1}),
    .in_older          (route_entry[1][31:0]),
    .retiring          (column_retiring[1]),
    .overflowed        (column_overflowed[1]),
    .in_credit         (bank_in_credit[1]),
    .rsp_credit        (rsp_credit[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_status        (bank_rsp_status[1]),
    .rsp_port          (bank_rsp_port[1]),
    .rsp_id            (bank_rsp_id[1]),
    .rsp_slot          (bank_rsp_slot[1]),
    .rsp_line          (bank_rsp_line[1]),
    .rsp_abort         (bank_rsp_abort[1]),
    .rsp_marks         (bank_rsp_marks[1]),
    .rsp_overflow      (bank_rsp_overflow[1]),
    .swept             (bank_swept[1]),
    .clear_done        (bank_clear_done[1]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[1]),
    .mbist_fail        (bank_mbist_fail[1]),
    .array_valid       (array_valid[1]),
    .array_write       (array_write[1]),
    .array_addr        (array_addr[1]),
    .array_wdata       (array_wdata[1]),
    .array_done        (bank_array_done[1]),
    .array_rdata       (bank_array_rdata[1]),
    .ecc_corrected     (bank_ecc_corrected[1]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  htm_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[2]),
    .wake              (wake_q[2]),
    .in_valid          (route_valid[2]),
    .in_op             (route_entry[2][76:75]),
    .in_port           (route_entry[2][74]),
    .in_id             (route_entry[2][73:69]),
    .in_slot           (route_entry[2][68:64]),
    .in_line           ({route_entry[2][63:32], 3'd2}),
    .in_older          (route_entry[2][31:0]),
    .retiring          (column_retiring[2]),
    .overflowed        (column_overflowed[2]),
    .in_credit         (bank_in_credit[2]),
    .rsp_credit        (rsp_credit[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_status        (bank_rsp_status[2]),
    .rsp_port          (bank_rsp_port[2]),
    .rsp_id            (bank_rsp_id[2]),
    .rsp_slot          (bank_rsp_slot[2]),
    .rsp_line          (bank_rsp_line[2]),
    .rsp_abort         (bank_rsp_abort[2]),
    .rsp_marks         (bank_rsp_marks[2]),
    .rsp_overflow      (bank_rsp_overflow[2]),
    .swept             (bank_swept[2]),
    .clear_done        (bank_clear_done[2]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[2]),
    .mbist_fail        (bank_mbist_fail[2]),
    .array_valid       (array_valid[2]),
    .array_write       (array_write[2]),
    .array_addr        (array_addr[2]),
    .array_wdata       (array_wdata[2]),
    .array_done        (bank_array_done[2]),
    .array_rdata       (bank_array_rdata[2]),
    .ecc_corrected     (bank_ecc_corrected[2]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  htm_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[3]),
    .wake              (wake_q[3]),
    .in_valid          (route_valid[3]),
    .in_op             (route_entry[3][76:75]),
    .in_port           (route_entry[3][74]),
    .in_id             (route_entry[3][73:69]),
    .in_slot           (route_entry[3][68:64]),
    .in_line           ({route_entry[3][63:32], 3'd3}),
    .in_older          (route_entry[3][31:0]),
    .retiring          (column_retiring[3]),
    .overflowed        (column_overflowed[3]),
    .in_credit         (bank_in_credit[3]),
    .rsp_credit        (rsp_credit[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_status        (bank_rsp_status[3]),
    .rsp_port          (bank_rsp_port[3]),
    .rsp_id            (bank_rsp_id[3]),
    .rsp_slot          (bank_rsp_slot[3]),
    .rsp_line          (bank_rsp_line[3]),
    .rsp_abort         (bank_rsp_abort[3]),
    .rsp_marks         (bank_rsp_marks[3]),
    .rsp_overflow      (bank_rsp_overflow[3]),
    .swept             (bank_swept[3]),
    .clear_done        (bank_clear_done[3]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[3]),
    .mbist_fail        (bank_mbist_fail[3]),
    .array_valid       (array_valid[3]),
    .array_write       (array_write[3]),
    .array_addr        (array_addr[3]),
    .array_wdata       (array_wdata[3]),
    .array_done        (bank_array_done[3]),
    .array_rdata       (bank_array_rdata[3]),
    .ecc_corrected     (bank_ecc_corrected[3]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  htm_bank u_bank4 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[4]),
    .wake              (wake_q[4]),
    .in_valid          (route_valid[4]),
    .in_op             (route_entry[4][76:75]),
    .in_port           (route_entry[4][74]),
    .in_id             (route_entry[4][73:69]),
    .in_slot           (route_entry[4][68:64]),
    .in_line           ({route_entry[4][63:32], 3'd4}),
    .in_older          (route_entry[4][31:0]),
    .retiring          (column_retiring[0]),
    .overflowed        (column_overflowed[0]),
    .in_credit         (bank_in_credit[4]),
    .rsp_credit        (rsp_credit[4]),
    .rsp_valid         (bank_rsp_valid[4]),
    .rsp_status        (bank_rsp_status[4]),
    .rsp_port          (bank_rsp_port[4]),
    .rsp_id            (bank_rsp_id[4]),
    .rsp_slot          (bank_rsp_slot[4]),
    .rsp_line          (bank_rsp_line[4]),
    .rsp_abort         (bank_rsp_abort[4]),
    .rsp_marks         (bank_rsp_marks[4]),
    .rsp_overflow      (bank_rsp_overflow[4]),
    .swept             (bank_swept[4]),
    .clear_done        (bank_clear_done[4]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[4]),
    .mbist_fail        (bank_mbist_fail[4]),
    .array_valid       (array_valid[4]),
    .array_write       (array_write[0]),
    .array_addr        (array_addr[0]),
    .array_wdata       (array_wdata[0]),
    .array_done        (bank_array_done[4]),
    .array_rdata       (bank_array_rdata[4]),
    .ecc_corrected     (bank_ecc_corrected[4]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  htm_bank u_bank5 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[5]),
    .wake              (wake_q[5]),
    .in_valid          (route_valid[5]),
    .in_op             (route_entry[5][76:75]),
    .in_port           (route_entry[5][74]),
    .in_id             (route_entry[5][73:69]),
    .in_slot           (route_entry[5][68:64]),
    .in_line           ({route_entry[5][63:32], 3'd5}),
    .in_older          (route_entry[5][31:0]),
    .retiring          (column_retiring[1]),
    .overflowed        (column_overflowed[1]),
    .in_credit         (bank_in_credit[5]),
    .rsp_credit        (rsp_credit[5]),
    .rsp_valid         (bank_rsp_valid[5]),
    .rsp_status        (bank_rsp_status[5]),
    .rsp_port          (bank_rsp_port[5]),
    .rsp_id            (bank_rsp_id[5]),
    .rsp_slot          (bank_rsp_slot[5]),
    .rsp_line          (bank_rsp_line[5]),
    .rsp_abort         (bank_rsp_abort[5]),
    .rsp_marks         (bank_rsp_marks[5]),
    .rsp_overflow      (bank_rsp_overflow[5]),
    .swept             (bank_swept[5]),
    .clear_done        (bank_clear_done[5]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[5]),
    .mbist_fail        (bank_mbist_fail[5]),
    .array_valid       (array_valid[5]),
    .array_write       (array_write[1]),
    .array_addr        (array_addr[1]),
    .array_wdata       (array_wdata[1]),
    .array_done        (bank_array_done[5]),
    .array_rdata       (bank_array_rdata[5]),
    .ecc_corrected     (bank_ecc_corrected[5]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  htm_bank u_bank6 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[6]),
    .wake              (wake_q[6]),
    .in_valid          (route_valid[6]),
    .in_op             (route_entry[6][76:75]),
    .in_port           (route_entry[6][74]),
    .in_id             (route_entry[6][73:69]),
    .in_slot           (route_entry[6][68:64]),
    .in_line           ({route_entry[6][63:32], 3'd6}),
    .in_older          (route_entry[6][31:0]),
    .retiring          (column_retiring[2]),
    .overflowed        (column_overflowed[2]),
    .in_credit         (bank_in_credit[6]),
    .rsp_credit        (rsp_credit[6]),
    .rsp_valid         (bank_rsp_valid[6]),
    .rsp_status        (bank_rsp_status[6]),
    .rsp_port          (bank_rsp_port[6]),
    .rsp_id            (bank_rsp_id[6]),
    .rsp_slot          (bank_rsp_slot[6]),
    .rsp_line          (bank_rsp_line[6]),
    .rsp_abort         (bank_rsp_abort[6]),
    .rsp_marks         (bank_rsp_marks[6]),
    .rsp_overflow      (bank_rsp_overflow[6]),
    .swept             (bank_swept[6]),
    .clear_done        (bank_clear_done[6]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[6]),
    .mbist_fail        (bank_mbist_fail[6]),
    .array_valid       (array_valid[6]),
    .array_write       (array_write[2]),
    .array_addr        (array_addr[2]),
    .array_wdata       (array_wdata[2]),
    .array_done        (bank_array_done[6]),
    .array_rdata       (bank_array_rdata[6]),
    .ecc_corrected     (bank_ecc_corrected[6]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  htm_bank u_bank7 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q[7]),
    .wake              (wake_q[7]),
    .in_valid          (route_valid[7]),
    .in_op             (route_entry[7][76:75]),
    .in_port           (route_entry[7][74]),
    .in_id             (route_entry[7][73:69]),
    .in_slot           (route_entry[7][68:64]),
    .in_line           ({route_entry[7][63:32], 3'd7}),
    .in_older          (route_entry[7][31:0]),
    .retiring          (column_retiring[3]),
    .overflowed        (column_overflowed[3]),
    .in_credit         (bank_in_credit[7]),
    .rsp_credit        (rsp_credit[7]),
    .rsp_valid         (bank_rsp_valid[7]),
    .rsp_status        (bank_rsp_status[7]),
    .rsp_port          (bank_rsp_port[7]),
    .rsp_id            (bank_rsp_id[7]),
    .rsp_slot          (bank_rsp_slot[7]),
    .rsp_line          (bank_rsp_line[7]),
    .rsp_abort         (bank_rsp_abort[7]),
    .rsp_marks         (bank_rsp_marks[7]),
    .rsp_overflow      (bank_rsp_overflow[7]),
    .swept             (bank_swept[7]),
    .clear_done        (bank_clear_done[7]),
    .mbist_start       (mbist_start),
    .mbist_done        (bank_mbist_done[7]),
    .mbist_fail        (bank_mbist_fail[7]),
    .array_valid       (array_valid[7]),
    .array_write       (array_write[3]),
    .array_addr        (array_addr[3]),
    .array_wdata       (array_wdata[3]),
    .array_done        (bank_array_done[7]),
    .array_rdata       (bank_array_rdata[7]),
    .ecc_corrected     (bank_ecc_corrected[7]),
    .ecc_uncorrectable (bank_ecc_uncorrectable[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );

  // Bank status at the top's arrival registers. Request credits and swept pulses go
  // straight into the credit counters and the table's sweep masks, which are registers.
  always_ff @(posedge clk) begin
    if (core_reset | (bank_clear_done != clear_done_q) | (bank_mbist_done != mbist_done_q)
        | (bank_mbist_fail != mbist_fail_q)) begin
      clear_done_q <= core_reset ? 8'd0 : bank_clear_done;
      mbist_done_q <= core_reset ? 8'd0 : bank_mbist_done;
      mbist_fail_q <= core_reset ? 8'd0 : bank_mbist_fail;
    end
  end

  // Array access results land per bank, each on its own done, and the addressed bank's
  // result is selected a cycle later. Selecting on arrival put the register block's address
  // and the eight banks' read data, which are far apart, on one path into array_rdata_q.
  always_ff @(posedge clk) begin
    if (core_reset | (bank_array_done != 8'd0) | (array_land_done_q != 8'd0)) begin
      array_land_done_q <= core_reset ? 8'd0 : bank_array_done;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_array_land
    always_ff @(posedge clk) begin
      if (bank_array_done[b]) begin
        array_land_rdata_q[b] <= bank_array_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | (array_land_done_q != 8'd0) | (array_done_q != 8'd0)) begin
      array_done_q <= core_reset ? 8'd0 : array_land_done_q;
    end
  end

  // Only the addressed bank answers an array access
  always_ff @(posedge clk) begin
    if (array_land_done_q[array_addr_bank]) begin
      array_rdata_q <= array_land_rdata_q[array_addr_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | (bank_ecc_corrected != 8'd0) | (bank_ecc_uncorrectable != 8'd0)
        | (ecc_corrected_q != 8'd0) | (ecc_uncorrectable_q != 8'd0)) begin
      ecc_corrected_q <= core_reset ? 8'd0 : bank_ecc_corrected;
      ecc_uncorrectable_q <= core_reset ? 8'd0 : bank_ecc_uncorrectable;
    end
  end

  assign all_clear = clear_done_q == 8'hff;

  // Response arrival and table effects
  for (genvar b = 0; b < 8; b++) begin : g_arrival
    htm_home_arrival #(
      .BANK(3'(b))
    ) u_arrival (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .sent              (route_valid[b]),
      .rsp_valid         (bank_rsp_valid[b]),
      .rsp_status        (bank_rsp_status[b]),
      .rsp_port          (bank_rsp_port[b]),
      .rsp_id            (bank_rsp_id[b]),
      .rsp_slot          (bank_rsp_slot[b]),
      .rsp_line          (bank_rsp_line[b][34:3]),
      .rsp_abort         (bank_rsp_abort[b]),
      .rsp_marks         (bank_rsp_marks[b]),
      .rsp_overflow      (bank_rsp_overflow[b]),
      .landed            (landed[b]),
      .abort_on_nack     (abort_on_nack),
      .abort_on_wait_nack(abort_on_wait_nack),
      .retire_take       (retire_take),
      .retire_slot       (check_slot),
      .effect_abort      (effect_abort[b]),
      .effect_marks      (effect_marks[b]),
      .effect_grant      (effect_grant[b]),
      .effect_wait_nack  (effect_wait_nack[b]),
      .holder_abort      (holder_abort[b]),
      .overflow          (new_overflow[b]),
      .source_valid      (arrival_valid[b]),
      .source_word       (arrival_word[b]),
      .source_taken      (arrival_taken[b]),
      .rsp_credit        (rsp_credit[b]),
      .pending           (arrival_pending[b])
    );
  end

  // Table effects of all banks
  always_comb begin
    bank_abort = 32'd0;
    bank_overflow = 32'd0;
    bank_marks = 32'd0;
    bank_grant = 32'd0;
    bank_wait_nack = 32'd0;
    for (int b = 0; b < 8; b++) begin
      bank_abort = bank_abort | holder_abort[b] | effect_abort[b];
      bank_overflow = bank_overflow | new_overflow[b];
      bank_marks = bank_marks | effect_marks[b];
      bank_grant = bank_grant | effect_grant[b];
      bank_wait_nack = bank_wait_nack | effect_wait_nack[b];
    end
  end

  // Table answers
  for (genvar p = 0; p < 2; p++) begin : g_table_path
    htm_home_table_path #(
      .DELAY(TABLE_DELAY),
      .DEPTH(TABLE_DEPTH)
    ) u_table_path (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .load         (table_load[p]),
      .enter        (table_enter[p]),
      .enter_status (head_status[p]),
      .enter_commit (head_commit[p]),
      .enter_slot   (head_slot[p]),
      .enter_id     (head_data[p][39:35]),
      .enter_line   (head_data[p][34:0]),
      .room         (table_room[p]),
      .commit_failed(commit_failed),
      .source_valid (table_valid[p]),
      .source_word  (table_word[p]),
      .source_taken (table_taken[p]),
      .decide_valid (decide_valid[p]),
      .decide_slot  (decide_slot[p])
    );
  end

  // Response channels: the eight banks, then the table
  for (genvar p = 0; p < 2; p++) begin : g_channel
    for (genvar b = 0; b < 8; b++) begin : g_source
      assign source_valid[p][b] = arrival_valid[b][p];
      assign source_word[p][b * 48 +: 48] = arrival_word[b][p];
      assign arrival_taken[b][p] = source_taken[p][b];
    end

    assign source_valid[p][8] = table_valid[p];
    assign source_word[p][431:384] = table_word[p];
    assign table_taken[p] = source_taken[p][8];
  end

  htm_home_response #(
    .SOURCES(9)
  ) u_response0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .source_valid(source_valid[0]),
    .source_word (source_word[0]),
    .source_taken(source_taken[0]),
    .rsp_valid   (rsp0_valid),
    .rsp_ready   (rsp0_ready),
    .rsp_data    (rsp0_data),
    .transfer    (rsp_transfer[0])
  );

  htm_home_response #(
    .SOURCES(9)
  ) u_response1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .source_valid(source_valid[1]),
    .source_word (source_word[1]),
    .source_taken(source_taken[1]),
    .rsp_valid   (rsp1_valid),
    .rsp_ready   (rsp1_ready),
    .rsp_data    (rsp1_data),
    .transfer    (rsp_transfer[1])
  );

  // Requests taken and not yet answered, for the MBIST and array command checks
  for (genvar p = 0; p < 2; p++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (core_reset | (port_accept[p] ^ rsp_transfer[p])) begin
        outstanding_q[p] <= core_reset ? 8'd0 : outstanding_q[p] + 8'(port_accept[p]) - 8'(rsp_transfer[p]);
      end
    end
  end

  assign outstanding = outstanding_q[0] != 8'd0 | outstanding_q[1] != 8'd0;

  // Register port
  htm_home_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_reset_n(core_reset_reg_n),
    .core_req    (core_req),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  htm_home_reg_core u_reg_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_req         (core_req),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .wait_limit       (wait_limit),
    .quiesce          (quiesce),
    .all_clear        (all_clear),
    .slot_busy        (slot_busy),
    .outstanding      (outstanding),
    .slots_open       (slots_open),
    .slots_retiring   (retiring),
    .slots_overflowed (overflowed),
    .slots_marked     (marked),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done_q),
    .mbist_fail       (mbist_fail_q),
    .array_valid      (array_valid),
    .array_write      (array_write),
    .array_addr       (array_addr),
    .array_wdata      (array_wdata),
    .array_done       (array_done_q),
    .array_rdata      (array_rdata_q),
    .array_bank       (array_addr_bank),
    .ecc_corrected    (ecc_corrected_q),
    .ecc_uncorrectable(ecc_uncorrectable_q)
  );

  assign slot_busy = slots_open != 32'd0 | retiring != 32'd0;

  // Bank clock gates. wake is raised a cycle before the bank must sample something new (a
  // routed request, a response credit, a change of retiring, an MBIST start or an array
  // access) and falls as soon as the bank's own busy state can hold its gate open. It stays
  // high while a request for the bank waits at a port head or in its route registers, while a
  // request credit is on its way back, in the cycle in which a response of the bank lands and
  // while one waits in its response queues, and from reset until the bank's arrays are clear.
  // A credit leaves in the cycle after its entry, and the entry is still pending in the cycle
  // that it leaves, so wake covers the edge that takes the credit. A change of retiring wakes
  // every bank for two edges, one to load the bank's copy and one for its sweep to take the
  // slot on or let a finished one go. A change of overflowed wakes no bank: the bank loads
  // its copy on every edge of its gate and reads it only in a decision, a cycle after an edge
  // that was open.
  logic retiring_update;
  logic retiring_update_q;

  assign retiring_update = column_retiring_q != retiring;

  always_ff @(posedge clk) begin
    if (core_reset | retiring_update | retiring_update_q) begin
      retiring_update_q <= ~core_reset & retiring_update;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_wake
    logic event_now;

    assign event_now = (head_valid[0] & head_bank_select[0][b]) | (head_valid[1] & head_bank_select[1][b])
                       | dispatch_busy[b] | landed[b] | arrival_pending[b]
                       | retiring_update | retiring_update_q
                       | quiesce | mbist_busy | ~clear_done_q[b];

    // A plain register on purpose: an update condition would repeat the terms of the value
    // and end at a clock gate, which sees the clock ahead of the registers.
    always_ff @(posedge clk) begin
      wake_q[b] <= core_reset | event_now;
    end
  end

  // The top's own chains are stitched after placement
  assign scan_out[18:16] = 3'd0;

endmodule
