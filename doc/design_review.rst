Barreleye-HTM conflict home: design review
==========================================

The plan's design review, which worked concrete cases through the plan with
only the requirements beside it, recomputed its budgets and kept only faults
shown by a failing case, gave R1 to R11. A second review of the same kind,
once the bank pipeline and the transaction table were worked out in detail,
gave S1 to S6. The specification carries every fix.

Model runs are those of "Protocol models", where ``make model`` gives the
expected result for all 13 variants. Bench runs are the twelve runs of the
``htm_home`` testbench, and all of them pass on the current RTL. The bench
meets the sign-off mutant bars at both levels (run record "Mutants at both
levels"), which still allow some survivors, so a pass below shows that the case
is tested, not that every variant of it is.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - R1
     - An older slot is NACKed by a younger overflowed writer of one line,
       which is NACKed in turn on a line that the older slot holds. Both retry
       forever. A signature hit can close the same loop.
     - high
     - A NACK caused by younger overflowed holders or a signature hit marks
       those slots, and a marked slot that is NACKed is aborted.
     - message model (deadlock), bench run ``conflicts``
     - ``msg_liveness`` passes, liveness proved at two slots. ``conflicts``
       passes.
   * - R2
     - A victim must be ORed into two signature rows that were never read, and
       the macro has no write mask. With no slot set aside for it, a lookup of
       the victim line a few slots later misses its holders. Reserving the
       signature macros at issue would need 0.75 to 1.25 of their cycles.
     - high
     - Four-entry victim buffer, seen by every lookup and drained by
       read-modify-write when the signature macros are free. Way and signature
       macros scheduled apart. Victims with no open slot dropped.
     - pipeline model, bench runs ``hazards`` and ``workload``
     - ``pipe_safety`` passes. ``hazards`` and ``workload`` pass, the
       workload at 1.985 requests per cycle.
   * - R3
     - A commit answered at once can be followed by bank aborts of the same
       slot decided with the old ``retiring`` vector, so another slot is
       ordered both before and after the committed one.
     - high
     - Commit answered after a fixed settle window, aborted if a bank abort
       arrives inside it. Aborts of retiring slots dropped.
     - message model, RTL assertion on the window, bench run ``hazards``
     - ``msg_safety`` passes. The window's cycle count is not modelled but is
       asserted in the RTL. ``hazards`` passes.
   * - R4
     - With sweep rows reserving the write slots ahead, a lone request waited
       four slots and answered in 14 to 15 cycles. A greedy sweep also kept the
       macros busy at partial load.
     - high
     - One sweep row in flight, requests first with one slot in 16 kept for the
       sweep, empty rows skipped, unchanged rows not written back. Background
       accesses never take two slots in a row, and an owed sweep row waits
       while a background access is in cycle 6, so a lone request waits at
       most two slots.
     - bench run ``latency`` with every bank sweeping, partial-load power
       script
     - ``latency`` passes, with lone requests answered in at most 11 cycles. The
       partial-load power script (``make power``) gave 45.3% of full load
       at the bank against at most 40% (run bank 8, earlier RTL): the root
       gate stayed open in 83.9% of partial-load cycles, and an active sweep,
       which passes empty rows at one a cycle, held it in 78.7%. On the frozen
       RTL (final bank of run bank 11, ``make power-bank``) it gives 38.7%,
       within the limit; the gate's open time was not measured again.
   * - R5
     - A request from a slot that has just started retiring puts its bit back
       behind the sweep. Separately, a writer entry kept writer mode after its
       writer was aborted, so reads then conflicted with reads.
     - medium
     - Requests of retiring slots NACKed at the decision, retiring bits dropped
       on every write, mode computed from the holders that remain.
     - both models, bench runs ``hazards`` and ``conflicts``
     - ``msg_safety``, ``msg_liveness`` and ``pipe_safety`` pass.
       ``hazards`` and ``conflicts`` pass.
   * - R6
     - Requests to one set issued one to three slots after an update read the
       old row, but only two stages were bypassed and the tag compare used the
       stale row. Both ports writing one line in one cycle were both granted.
       The sweep had no bypass.
     - high
     - Hazard covers any two read-modify-writes of a set one to three slots
       apart, sweep rows included. The last three new entries are kept and the
       hit way is overridden by same-line and replaced-way flags.
     - pipeline model, bench run ``hazards``
     - ``pipe_safety`` and ``hazards`` pass.
   * - R7
     - The macros power up random and keep their contents over a core reset and
       after MBIST, so reads are NACKed by signature bits of slots that never
       touched the line.
     - high
     - Every bank writes zero to all rows after reset and after MBIST, ready
       stays low until all banks are clear, MBIST refused while a slot is open.
     - gate-level runs from random and all-ones starts, bench runs
       ``resets`` and ``registers``
     - ``resets`` and ``registers`` pass on RTL. At the bank, sign-off's
       gate-level runs pass every bench run on the synthesized and the final
       netlist from three random starts and from all ones (run bank 6). At
       the top they pass on the final netlists of run top 17 with the final
       banks of run bank 8 (sign-off's gate-level check).
   * - R8
     - With synchronous resets, ready fell one edge after ``rst_n``, so a
       transfer in that cycle was accepted and lost. A register write completed
       with an error as the core reset ended could still take effect.
     - medium
     - Handshake outputs forced low by the asynchronously asserted reset, core
       reset passed to the register side through its own reset synchronizer on
       ``reg_clk`` with asynchronous assertion, a new register request waits
       for acknowledge low.
     - bench run ``resets``
     - ``resets`` passes.
   * - R9
     - A transaction touches only bank 0 and commits. The other banks keep
       their root clock gates closed, never see the retire and never sweep, so
       the slot never frees. MBIST and reset fail the same way.
     - high
     - ``wake`` raised by every event for a bank (request, retire, MBIST start,
       reset) and held until the bank's own busy state takes over.
     - bench runs ``hazards`` (one-bank commit, slot reused) and
       ``registers``
     - ``hazards`` and ``registers`` pass.
   * - R10
     - Counted from the pins, the pipeline took 11 cycles, not 10, and its
       extra spine register was not needed for a crossing of about 420 um.
     - medium
     - Latency recounted from the pins, spine register dropped, route
       registers in the north band above each column.
     - bench run ``latency``, placed timing of the crossing paths
     - ``latency`` passes at 11 cycles. Open for timing: with the bank's
       timing views the top places at -154.5 ps (run top 7), and its worst
       paths are inside the north and west bands (register read select, marks
       into the table), not on the crossing. In runs top 14 and 15 the worst
       paths cross to the banks, on wires into bank inputs that repair left
       unbuffered (no transition limit in the bank's views). Run top 20, with
       the banks' responses and array results landing in registers and head
       flops on the bank scan chains, places at -25.8 ps at SS with ideal
       clocks (the request port's age lookup), within the -56 ps goal. On
       the global routes the crossings between the spine and the north band
       ran up the vertical channels on M3 at three to four times their
       length (run top 21: -444.3 ps before repair); with the channels' M2
       and M3 cut to a tenth for the global router they cross the banks on
       M7, and the repaired global routes stand at -93.2 ps (run top 22). Not
       yet routed in detail and signed off with this RTL.
   * - R11
     - With VDD and VSS bumps alternating on a 50 um grid and one feed point a
       bump, the top's drop came to about 6% against a 1.8% share.
     - high
     - Feed points spread over each pad, M8 and M9 straps sized for 71 um
       between a rail's bumps, split moved to 0.4% bank and 2.0% top, top grid
       checked on the floorplan.
     - IR run on the floorplan grid, sign-off IR at both levels
     - Run top 1: the first grid failed at 2.92% VDD and 3.05% VSS. The denser
       grid gives 1.40% and 1.55% against 2.0% on the floorplan, and 1.36% and
       1.57% on the larger floorplan of run top 15 (estimates). Sign-off IR at
       the bank is 0.30% VSS and 0.27% VDD against 0.4% (run bank 8). The
       top's sign-off IR, fed at three points on each M9 strap under a bump's
       pad, was 2.258% VDD and 2.171% VSS on run top 17, over the share. With
       2.0 um M8 and M9 straps (run top 20) the floorplan estimate at the
       banks' sign-off power fell from 1.69% to 1.46% on VDD and from 1.95%
       to 1.75% on VSS. Routed with them (run top 21), the top's sign-off IR
       is 1.63% VDD and 1.88% VSS, within the 2.0% share.
   * - S1
     - Slot 4 waits here on a younger overflowed holder, slot 9, while slot 9
       waits on slot 4 in another slice. Marks are local to one slice, so
       neither slice sees the cycle and both retry forever.
     - high
     - Per-slot count of NACKs caused by younger slots since the last grant.
       At the limit in ``CONTROL`` (64 at reset, 0 disables) the next such
       NACK aborts the waiting slot.
     - message model, bench run ``review``
     - ``msg_plan_wait_limit`` shows the cycle without the limit, and
       ``msg_two_slices`` passes with it, liveness proved. ``review`` passes.
   * - S2
     - Slot 4 writes line X and then reads it. The entry is rewritten as
       readers, so a later read of X by slot 9 is granted against an
       uncommitted write.
     - high
     - Mode stays writer when the old entry is writer and its writer remains,
       the requester included.
     - message model, bench run ``hazards``
     - ``msg_plan_mode`` shows the fault, ``msg_liveness`` passes with the fix.
       ``hazards`` passes.
   * - S3
     - A bank aborts slot 9 and the slot retires. Requests of the old
       transaction still in flight then reopen the slot as a new transaction,
       or its commit is answered committed.
     - high
     - A bank-aborted slot answers aborted until its core closes it, and is
       freed only once swept and closed.
     - message model, bench run ``review``
     - ``msg_plan_aborted`` shows the fault, ``msg_safety`` passes with the
       fix. ``review`` passes.
   * - S4
     - A write takes way 2 from line B. A lookup of B one slot behind still
       reads B in the macro, but the bypass shows the new line in way 2 and B's
       victim-buffer entry is not filled yet, so B's holders are seen nowhere.
     - high
     - A stale hit on a replaced way counts as a victim-buffer hit with the
       stale entry's holders. Buffer entries stay until lookups that read the
       old signature rows are decided.
     - pipeline model, bench run ``review``
     - ``pipe_plan_stale_hit`` shows the fault, and ``pipe_safety`` passes
       with the fix. ``review`` passes.
   * - S5
     - Updates to ways 0 and 1 of one set are pending when a lookup of the set
       reads. The bypass took only the youngest update, so the lookup saw way
       1 as it was before and could take it as empty and write over it.
     - high
     - Per-way merge of the last three updates, youngest per way, with the
       merged ways used for hit, empty way, victim and sweep.
     - pipeline model, bench run ``review``
     - ``pipe_plan_per_way`` shows the fault, and ``pipe_safety`` passes
       with the fix. ``review`` passes.
   * - S6
     - A request issues just before its slot's retiring bit reaches the bank.
       The sweep passes the row before the request's write lands, so a bit of
       the slot stays behind and the slot is reported swept.
     - medium
     - Decisions use the bank's live ``retiring`` register, occupancy is set at
       the decision, and the sweep joins on the same register. A sweep row
       clears occupancy at its decision, so a later decision sets it again.
     - both models, bench run ``review``
     - Both plan variants show the fault, and ``msg_safety`` passes with the
       fix. ``pipe_occupancy`` then found the sweep clearing occupancy under a
       later update, which the last sentence of the fix covers.
       ``pipe_safety`` passes with it. ``review`` passes.

One concern was accepted without change. The ``overflowed`` vector reaches a
bank a few cycles after a victim is taken elsewhere, so for those cycles a bank
can abort a slot that has just overflowed. This only weakens the overflowed
holder's priority briefly, and the possible-cycle marks and the wait limit
still break any wait cycle.

No review of the later changes is recorded yet: the top's route registers per
port, its response queues per bank and port, the row of older slots computed
per request, the bank's rules for background accesses, and the top's floorplan
of runs top 13 to 15 (a 64.8 um north band, the west band beside the banks
kept free of logic, and a channel east of the last column).
