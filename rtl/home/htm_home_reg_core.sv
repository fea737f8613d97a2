// Core side of the register port: the core-domain registers, MBIST control, array access
// and ECC counters. An access is taken on the rising synchronized request and acknowledged
// by a level that falls after the request falls. An access whose request falls before it
// ends, as on a register-port reset, runs to its end without an acknowledge, and a request
// that is high again by then is taken as a new access. After a core reset a request that is
// still high is ignored until it falls, so an access that the register side has already
// completed with an error cannot take effect late. MBIST and array commands first stop
// the request ports, then check that no slot is busy and no request is outstanding.
module htm_home_reg_core (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              core_req,
  input  logic              hold_write,
  input  logic [5:0]        hold_addr,
  input  logic [31:0]       hold_wdata,
  output logic              core_ack,
  output logic [31:0]       core_rdata,

  output logic [7:0]        wait_limit,
  output logic              quiesce,
  input  logic              all_clear,
  input  logic              slot_busy,
  input  logic              outstanding,
  input  logic [31:0]       slots_open,
  input  logic [31:0]       slots_retiring,
  input  logic [31:0]       slots_overflowed,
  input  logic [31:0]       slots_marked,

  output logic              mbist_start,
  output logic              mbist_busy,
  input  logic [7:0]        mbist_done,
  input  logic [7:0]        mbist_fail,

  // array bus, one copy for each column c, which serves banks c and c + 4
  output logic [7:0]        array_valid,
  output logic [3:0]        array_write,
  output logic [3:0][11:0]  array_addr,
  output logic [3:0][31:0]  array_wdata,
  input  logic [7:0]        array_done,
  input  logic [31:0]       array_rdata,
  output logic [2:0]        array_bank,

  input  logic [7:0]        ecc_corrected,
  input  logic [7:0]        ecc_uncorrectable
);

  localparam logic [5:0] A_CONTROL = 6'h02;
  localparam logic [5:0] A_STATUS = 6'h03;
  localparam logic [5:0] A_MBIST_CTRL = 6'h04;
  localparam logic [5:0] A_MBIST_RESULT = 6'h05;
  localparam logic [5:0] A_SLOTS_OPEN = 6'h08;
  localparam logic [5:0] A_SLOTS_RETIRING = 6'h09;
  localparam logic [5:0] A_SLOTS_OVERFLOWED = 6'h0a;
  localparam logic [5:0] A_SLOTS_MARKED = 6'h0b;
  localparam logic [5:0] A_ARRAY_ADDR = 6'h20;
  localparam logic [5:0] A_ARRAY_DATA_LO = 6'h21;
  localparam logic [5:0] A_ARRAY_DATA_HI = 6'h22;
  localparam logic [5:0] A_ARRAY_CMD = 6'h23;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    QUIESCE,
    CHECK,
    ARRAY_ISSUE,
    ARRAY_WAIT,
    ACK
  } core_state_t;

  core_state_t  state_q;
  logic         request_sync;
  logic         armed_q;
  logic         ack_q;
  logic         write_q;
  logic [5:0]   addr_q;
  logic [31:0]  wdata_q;
  logic [31:0]  rdata_q;
  logic [31:0]  read_value;
  logic [18:0]  read_select;
  logic [18:0]  read_select_q;
  logic [1:0]   wait_q;
  logic         array_step_q;
  logic         array_read_q;

  logic [7:0]   control_q;
  logic         quiesce_q;
  logic         mbist_busy_q;
  logic         mbist_refused_q;
  logic         mbist_start_q;
  logic [2:0]   mbist_settle_q;
  logic         array_refused_q;
  logic [14:0]  array_addr_q;
  logic [31:0]  array_lo_q;
  logic [31:0]  array_hi_q;
  logic [7:0]   array_valid_q;
  logic         array_half_next;
  logic         array_reply;
  logic         mbist_check;
  logic         mbist_end;
  logic         reset;
  logic [255:0] ecc_counts;
  logic [7:0]   ecc_clear;
  logic         refuse;
  logic         start_access;
  logic         write_control;
  logic         write_array_addr;
  logic         write_array_lo;
  logic         write_array_hi;

  // Count plus one, each bit from its own test of the bits below, so synthesis does not
  // build a ripple carry
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = value[i] ^ (&(value | ~16'((1 << i) - 1)));
    end
    return result;
  endfunction

  htm_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (core_req),
    .sync_out (request_sync)
  );

  assign start_access = state_q == IDLE & request_sync & armed_q & ~ack_q;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      wait_q <= 2'd0;
      array_step_q <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (start_access) begin
            armed_q <= 1'b0;
            state_q <= EXECUTE;
          end else if (ack_q && !request_sync) begin
            ack_q <= 1'b0;
          end
        end
        EXECUTE: begin
          if (write_q && ((addr_q == A_MBIST_CTRL && wdata_q[0])
                          || (addr_q == A_ARRAY_CMD && (wdata_q[1:0] == 2'd1 || wdata_q[1:0] == 2'd2)))) begin
            wait_q <= 2'd3;
            state_q <= QUIESCE;
          end else begin
            state_q <= ACK;
          end
        end
        QUIESCE: begin
          // one request can still be taken on the edge where ready falls
          wait_q <= wait_q - 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          array_step_q <= 1'b0;
          if (refuse || addr_q == A_MBIST_CTRL) begin
            state_q <= ACK;
          end else begin
            state_q <= ARRAY_ISSUE;
          end
        end
        ARRAY_ISSUE: begin
          state_q <= ARRAY_WAIT;
        end
        ARRAY_WAIT: begin
          if (array_reply) begin
            array_step_q <= 1'b1;
            if (array_step_q) begin
              state_q <= ACK;
            end else begin
              state_q <= ARRAY_ISSUE;
            end
          end
        end
        default: begin
          ack_q <= request_sync & ~armed_q;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The request is held stable on the register side while it is high
  always_ff @(posedge clk) begin
    if (start_access) begin
      write_q <= hold_write;
      addr_q <= hold_addr;
      wdata_q <= hold_wdata;
    end
  end

  assign refuse = slot_busy | outstanding | ~all_clear | mbist_busy_q;
  assign reset = ~rst_n;
  assign mbist_check = state_q == CHECK & addr_q == A_MBIST_CTRL;
  assign mbist_end = mbist_busy_q & ~mbist_start_q & mbist_settle_q == 3'd0 & mbist_done == 8'hff & all_clear;

  // Register reads. The read select is decoded one-hot from the held address as the access
  // is taken, with no bit set for a write, so the read in EXECUTE is one AND-OR level from
  // registers. The held address is stable while the request is high, so it may be decoded
  // ahead of the flops that start_access enables.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_select[11 + b] = hold_addr == {3'b010, 3'(b)};
    end
    read_select[0] = hold_addr == A_CONTROL;
    read_select[1] = hold_addr == A_STATUS;
    read_select[2] = hold_addr == A_MBIST_CTRL;
    read_select[3] = hold_addr == A_MBIST_RESULT;
    read_select[4] = hold_addr == A_SLOTS_OPEN;
    read_select[5] = hold_addr == A_SLOTS_RETIRING;
    read_select[6] = hold_addr == A_SLOTS_OVERFLOWED;
    read_select[7] = hold_addr == A_SLOTS_MARKED;
    read_select[8] = hold_addr == A_ARRAY_ADDR;
    read_select[9] = hold_addr == A_ARRAY_DATA_LO;
    read_select[10] = hold_addr == A_ARRAY_DATA_HI;
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      read_select_q <= hold_write ? 19'd0 : read_select;
    end
  end

  always_comb begin
    read_value = {24'd0, control_q} & {32{read_select_q[0]}};
    read_value = read_value | ({28'd0, array_refused_q, mbist_busy_q, slot_busy, all_clear} & {32{read_select_q[1]}});
    read_value = read_value | ({30'd0, mbist_refused_q, mbist_busy_q} & {32{read_select_q[2]}});
    read_value = read_value | ({16'd0, mbist_fail, mbist_done} & {32{read_select_q[3]}});
    read_value = read_value | (slots_open & {32{read_select_q[4]}});
    read_value = read_value | (slots_retiring & {32{read_select_q[5]}});
    read_value = read_value | (slots_overflowed & {32{read_select_q[6]}});
    read_value = read_value | (slots_marked & {32{read_select_q[7]}});
    read_value = read_value | ({17'd0, array_addr_q} & {32{read_select_q[8]}});
    read_value = read_value | (array_lo_q & {32{read_select_q[9]}});
    read_value = read_value | (array_hi_q & {32{read_select_q[10]}});
    for (int b = 0; b < 8; b++) begin
      read_value = read_value | (ecc_counts[b * 32 +: 32] & {32{read_select_q[11 + b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == EXECUTE) begin
      rdata_q <= read_value;
    end
  end

  // CONTROL
  assign write_control = state_q == EXECUTE & write_q & addr_q == A_CONTROL;

  always_ff @(posedge clk) begin
    if (reset | write_control) begin
      control_q <= reset ? 8'd64 : wdata_q[7:0];
    end
  end

  // Port stop while a command checks for outstanding work and runs
  always_ff @(posedge clk) begin
    if (reset | state_q == QUIESCE | state_q == ACK) begin
      quiesce_q <= ~reset & state_q == QUIESCE;
    end
  end

  // MBIST
  always_ff @(posedge clk) begin
    if (reset | mbist_start_q | mbist_check) begin
      mbist_start_q <= ~reset & mbist_check & ~refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | mbist_check) begin
      mbist_refused_q <= ~reset & refuse;
    end
  end

  // The banks' done flags of the last run are ignored until the start has reached them
  always_ff @(posedge clk) begin
    if (reset | mbist_start_q | mbist_settle_q != 3'd0 | mbist_end) begin
      if (reset | mbist_end) begin
        mbist_busy_q <= 1'b0;
        mbist_settle_q <= 3'd0;
      end else if (mbist_start_q) begin
        mbist_busy_q <= 1'b1;
        mbist_settle_q <= 3'd7;
      end else begin
        mbist_settle_q <= mbist_settle_q - 3'd1;
      end
    end
  end

  // Array access: a read takes the low then the high half, a write sends the high half
  // first because the bank writes the whole word with the low half.
  assign write_array_addr = state_q == EXECUTE & write_q & addr_q == A_ARRAY_ADDR;
  assign write_array_lo = state_q == EXECUTE & write_q & addr_q == A_ARRAY_DATA_LO;
  assign write_array_hi = state_q == EXECUTE & write_q & addr_q == A_ARRAY_DATA_HI;
  assign array_reply = state_q == ARRAY_WAIT & array_done[array_addr_q[14:12]];

  always_ff @(posedge clk) begin
    if (reset | (state_q == CHECK & addr_q == A_ARRAY_CMD)) begin
      array_refused_q <= ~reset & refuse;
      array_read_q <= ~reset & wdata_q[1:0] == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | write_array_addr) begin
      array_addr_q <= reset ? 15'd0 : {wdata_q[14:12], 1'b0, wdata_q[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | write_array_lo | (array_reply & array_read_q & ~array_step_q)) begin
      array_lo_q <= reset ? 32'd0 : (write_array_lo ? wdata_q : array_rdata);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | write_array_hi | (array_reply & array_read_q & array_step_q)) begin
      array_hi_q <= reset ? 32'd0 : (write_array_hi ? wdata_q : array_rdata);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset | state_q == ARRAY_ISSUE | array_valid_q != 8'd0) begin
      array_valid_q <= (~reset & state_q == ARRAY_ISSUE) ? (8'd1 << array_addr_q[14:12]) : 8'd0;
    end
  end

  // The bus to the banks. Each column has registers of its own, which the placement sets in
  // the north band above the column's pins, so that the wires from this block run in the band,
  // where repeaters can stand, and only a register's drop crosses the top row's bank. With one
  // bus for all eight banks, the global routes of run top 31 read -328.0 ps on array_addr and
  // -122.0 ps on array_wdata into the banks before repair. Each column's valid bits are copies
  // of array_valid_q. The address, write data and direction are loaded as the access is issued,
  // with the half that it moves; the address and data registers they come from do not change
  // at that edge (they load in EXECUTE and ARRAY_WAIT only), so in the cycle in which
  // array_valid is high the bus carries the registers' half as before. A bank takes the bus
  // only at the edge where its array_valid is high. keep: synthesis would merge equal
  // registers.
  assign array_half_next = array_read_q ? array_step_q : ~array_step_q;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]  valid_q;
    logic        write_q;
    logic [11:0] addr_q;
    logic [31:0] wdata_q;

    (* keep *) always_ff @(posedge clk) begin
      if (reset | state_q == ARRAY_ISSUE | array_valid_q != 8'd0) begin
        valid_q <= (~reset & state_q == ARRAY_ISSUE) ? {array_addr_q[14:12] == 3'(c + 4), array_addr_q[14:12] == 3'(c)}
                                                     : 2'd0;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (state_q == ARRAY_ISSUE) begin
        write_q <= ~array_read_q;
        addr_q <= {array_half_next, array_addr_q[10:0]};
        wdata_q <= array_half_next ? array_hi_q : array_lo_q;
      end
    end

    assign array_valid[c] = valid_q[0];
    assign array_valid[c + 4] = valid_q[1];
    assign array_write[c] = write_q;
    assign array_addr[c] = addr_q;
    assign array_wdata[c] = wdata_q;
  end

  // ECC counters, saturating, cleared by any write. Each keeps a flag for its top value,
  // set as the count steps to it, so the clock gate's enable is not a 16-input compare
  // of the count behind the increment.
  for (genvar b = 0; b < 8; b++) begin : g_ecc
    logic [15:0] corrected_q;
    logic [15:0] uncorrectable_q;
    logic        corrected_full_q;
    logic        uncorrectable_full_q;
    logic        corrected_step;
    logic        uncorrectable_step;

    assign ecc_clear[b] = state_q == EXECUTE & write_q & addr_q == {3'b010, 3'(b)};
    assign corrected_step = ecc_corrected[b] & ~corrected_full_q;
    assign uncorrectable_step = ecc_uncorrectable[b] & ~uncorrectable_full_q;

    always_ff @(posedge clk) begin
      if (reset | ecc_clear[b] | corrected_step) begin
        corrected_q <= (reset | ecc_clear[b]) ? 16'd0 : increment(corrected_q);
        corrected_full_q <= ~(reset | ecc_clear[b]) & corrected_q == 16'hfffe;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | ecc_clear[b] | uncorrectable_step) begin
        uncorrectable_q <= (reset | ecc_clear[b]) ? 16'd0 : increment(uncorrectable_q);
        uncorrectable_full_q <= ~(reset | ecc_clear[b]) & uncorrectable_q == 16'hfffe;
      end
    end

    assign ecc_counts[b * 32 +: 32] = {uncorrectable_q, corrected_q};
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign wait_limit = control_q;
  assign quiesce = quiesce_q;
  assign mbist_start = mbist_start_q;
  assign mbist_busy = mbist_busy_q;
  assign array_bank = array_addr_q[14:12];

endmodule
