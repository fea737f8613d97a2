`timescale 1ns / 1ps

// Runs the top testbench and counts, per bank and cycle of the window +count_from_ns to
// +count_to_ns, what holds the bank's root clock gate open: the bank's own busy state by
// its parts, or wake alone by the event that raised it. wake is a register, so a cycle
// with wake alone is put down to the events of the cycle before; with none there, the
// cycle is a linger of the last event.

module wake_causes;

  htm_home_tb bench ();

  localparam int EVENTS = 9;
  localparam int PARTS = 7;
  localparam string EVENT_NAMES [EVENTS] = '{"request", "route", "response", "response queue",
                                             "retiring rise", "retiring fall", "overflowed",
                                             "register command", "reset"};
  localparam string PART_NAMES [PARTS] = '{"queue", "pipeline", "victim buffer", "sweep", "engine",
                                           "swept pulse", "array done"};

  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("count_from_ns=%f", from_ns)) $fatal(1, "wake_causes: +count_from_ns is missing");
    if (!$value$plusargs("count_to_ns=%f", to_ns)) $fatal(1, "wake_causes: +count_to_ns is missing");
  end

  // bank state, one bank a macro call
  logic [7:0]       enable;
  logic [7:0]       reset_low;
  logic [7:0][6:0]  part;
  logic [7:0]       walking;
  logic [7:0]       skip;

  `define BANK_STATE(B) \
    assign enable[B] = bench.dut.u_bank``B.u_root_gate.enable; \
    assign reset_low[B] = !bench.dut.u_bank``B.reset_n; \
    assign part[B] = {bench.dut.u_bank``B.array_done, bench.dut.u_bank``B.swept != 32'd0, \
                      bench.dut.u_bank``B.engine_busy, bench.dut.u_bank``B.sweep_active, \
                      bench.dut.u_bank``B.buffer_nonempty, bench.dut.u_bank``B.datapath_busy, \
                      bench.dut.u_bank``B.head_valid}; \
    assign walking[B] = bench.dut.u_bank``B.u_sweep.walking; \
    assign skip[B] = bench.dut.u_bank``B.u_sweep.skip;

  `BANK_STATE(0)
  `BANK_STATE(1)
  `BANK_STATE(2)
  `BANK_STATE(3)
  `BANK_STATE(4)
  `BANK_STATE(5)
  `BANK_STATE(6)
  `BANK_STATE(7)

  // counts
  longint cycles;
  longint open_cycles [8];
  longint busy_cycles [8];
  longint sweep_alone [8];
  longint part_cycles [PARTS];
  longint event_cycles [EVENTS];
  longint linger_cycles [EVENTS];
  longint event_present [EVENTS];
  longint walking_cycles;
  longint skip_cycles;
  longint retires;
  longint banks_requested;
  longint round_all;
  longint round_requested;

  // history
  logic [EVENTS-1:0] events_before [8];
  int                last_event [8];
  logic [7:0]        requested [32];
  longint            round_end_all [8];
  longint            round_end_requested [8];

  always @(posedge bench.dut.clk) begin
    logic [EVENTS-1:0] events [8];
    logic [31:0]       rises;
    logic [31:0]       falls;

    rises = bench.dut.retiring & ~bench.dut.column_retiring_q;
    falls = ~bench.dut.retiring & bench.dut.column_retiring_q;
    for (int b = 0; b < 8; b++) begin
      events[b] = '0;
      events[b][0] = (bench.dut.head_valid[0] & bench.dut.head_bank_select[0][b])
                     | (bench.dut.head_valid[1] & bench.dut.head_bank_select[1][b]);
      events[b][1] = bench.dut.dispatch_busy[b];
      events[b][2] = bench.dut.landed[b];
      events[b][3] = bench.dut.arrival_pending[b];
      events[b][4] = rises != 32'd0;
      events[b][5] = falls != 32'd0;
      events[b][6] = bench.dut.overflowed != bench.dut.column_overflowed_q;
      events[b][7] = bench.dut.quiesce | bench.dut.mbist_busy;
      events[b][8] = bench.dut.core_reset | ~bench.dut.clear_done_q[b];
    end

    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      for (int k = 4; k < 8; k++) if (events[0][k]) event_present[k]++;
      for (int b = 0; b < 8; b++) begin
        if (enable[b]) open_cycles[b]++;
        if (walking[b]) walking_cycles++;
        if (skip[b]) skip_cycles++;
        if (part[b] != '0) begin
          busy_cycles[b]++;
          for (int k = 0; k < PARTS; k++) if (part[b][k]) part_cycles[k]++;
          if (part[b] == 7'b0001000) sweep_alone[b]++;
        end else if (enable[b] && !reset_low[b]) begin
          if (events_before[b] != '0) begin
            for (int k = 0; k < EVENTS; k++) if (events_before[b][k]) begin
              event_cycles[k]++;
              break;
            end
          end else begin
            linger_cycles[last_event[b]]++;
          end
        end
      end

      // Rounds of 256 cycles from each retire, in every bank or only in the banks that
      // were sent a request of the slot since its last retire
      for (int s = 0; s < 32; s++) begin
        if (rises[s]) begin
          retires++;
          banks_requested += $countones(requested[s]);
          for (int b = 0; b < 8; b++) begin
            round_end_all[b] = cycles + 256;
            if (requested[s][b]) round_end_requested[b] = cycles + 256;
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (cycles < round_end_all[b]) round_all++;
        if (cycles < round_end_requested[b]) round_requested++;
      end
    end

    for (int s = 0; s < 32; s++) if (rises[s]) requested[s] = '0;
    for (int b = 0; b < 8; b++) begin
      if (bench.dut.route_valid[b]) requested[bench.dut.route_entry[b][68:64]][b] = 1'b1;
      events_before[b] = events[b];
      for (int k = 0; k < EVENTS; k++) if (events[b][k]) begin
        last_event[b] = k;
        break;
      end
    end
  end

  final begin
    longint total;
    longint open_total;
    longint busy_total;
    longint sweep_alone_total;
    longint wake_total;

    if (cycles == 0) $fatal(1, "wake_causes: no cycle in the window");
    total = 8 * cycles;
    open_total = 0;
    busy_total = 0;
    sweep_alone_total = 0;
    for (int b = 0; b < 8; b++) begin
      $display("WAKE bank %0d: open %0d of %0d cycles (%0.1f%%), busy %0d", b, open_cycles[b], cycles,
               100.0 * open_cycles[b] / cycles, busy_cycles[b]);
      open_total += open_cycles[b];
      busy_total += busy_cycles[b];
      sweep_alone_total += sweep_alone[b];
    end
    wake_total = open_total - busy_total;
    $display("WAKE all banks: open %0d of %0d bank-cycles (%0.1f%%), busy %0d (%0.1f%%), wake alone %0d (%0.1f%%)",
             open_total, total, 100.0 * open_total / total, busy_total, 100.0 * busy_total / total,
             wake_total, 100.0 * wake_total / total);
    for (int k = 0; k < PARTS; k++) $display("WAKE busy, %s: %0d", PART_NAMES[k], part_cycles[k]);
    $display("WAKE busy, sweep alone: %0d", sweep_alone_total);
    for (int k = 0; k < EVENTS; k++)
      $display("WAKE wake alone, %s: %0d by the event, %0d lingering", EVENT_NAMES[k], event_cycles[k], linger_cycles[k]);
    for (int k = 4; k < 8; k++) $display("WAKE %s in %0d cycles, each an event for every bank", EVENT_NAMES[k], event_present[k]);
    $display("WAKE sweep walking %0d bank-cycles, %0d of them passing an empty row", walking_cycles, skip_cycles);
    $display("WAKE retires %0d, %0.2f banks sent a request of the slot on average", retires, real'(banks_requested) / retires);
    $display("WAKE 256 cycles from each retire cover %0.1f%% of bank-cycles, from the retires of the banks' own slots %0.1f%%",
             100.0 * round_all / total, 100.0 * round_requested / total);
  end

endmodule
