Top 10, 11 and 12: closed channels, the spine soft or open
==========================================================

Both runs build the present top RTL (the merge of the retimed top of runs top
8a to 8d and the ``wake`` rules of record "Power 8: bank wake", commit
444800c) over the bank of run bank 8, with the clock tree of record "Top 7b
and 9" and the six vertical channels closed to cells. They differ in the
spine: a soft blockage in run top 10, open in run top 11. Synthesis gives
33,333 cells (``signoff`` design figure).

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - setup WNS / TNS at SS (ps)
     - cells by region
     - worst path
   * - top 10
     - soft blockage
     - -522.0 / -20,313
     - not counted (the interface logic in the north band)
     - ``u_bank6/rsp_valid`` through eight buffers (one a BUFx2 with 72 fF
       and 353 ps of slew) and an OR tree into the gate enable of
       ``wake_q[6]``
   * - top 11
     - open
     - -238.6 / -41,986
     - north band 33,051, spine 6,281, west band 1,987
     - ``u_table.g_slot[3].marked_q`` through the table check into
       ``g_slot[31].marked_q`` and ``swept_q``

Hold at placement is clean at both corners in both runs (fast corner -5.2 ps
in run top 11 before any hold repair).

Clock tree
----------

``flow/htm_home/clock_balance.tcl`` at work on a new placement (run top 10)::

    [INFO FLW-0950] clk registers at slow before balancing: n 7627 min 521 p10 588 mean 622 p90 648 max 684 ps
    [INFO FLW-0952] pass 1: 262 buffers; ... min 604 p10 649 mean 658 p90 668 max 684 ps
    [INFO FLW-0952] pass 2: 20 buffers; ...
    [INFO FLW-0953] bank clock pins at 298 ps, target 382 ps (top registers 663 ps, bank insertion 281 ps): 4 buffers at the root
    [INFO FLW-0954] u_bank0/clk: slow 388 ps fast 248 ps      (all eight within 1 ps)
    [INFO RSZ-0032] Inserted 5862 hold buffers.
    [INFO FLW-0955] clk registers after repair: slow ... min 609 p10 655 mean 663 p90 673 max 688 ps; fast ... mean 404 ps

The first try stopped in the hook's legalization (DPL-0036): repair after the
tree puts long-wire buffers over the banks, which the default search window
cannot place, and the flow clears ``DETAIL_PLACEMENT_ARGS`` before the tree
step, so the hook now takes the window as ``HOME_DETAIL_PLACEMENT_ARGS``.

Run top 11 after the tree (``make report-home STAGE=4_cts``): 6,848 hold
buffers; register arrival at SS 621 to 806 ps (p10 692, mean 700, p90 710),
mean 415 ps at FF; setup -478.1 ps, TNS -152,824 ps at SS, led by
``u_bank7/rsp_valid`` into the same gate enable; hold +15.1 ps at SS and
+13.7 ps at FF; 51,445 cells, 7,697 um2 of standard cells, SLVT 0.4%.

Global route
------------

The flow's global route of each run was stopped in its extra iterations to
remove overflow (run top 10 at iteration 8 of 30 after about 15 minutes, run
top 11 at iteration 6). Short global routes of each tree database (three extra
iterations, congestion allowed, the clock nets' non-default rules taken off):

.. list-table::
   :header-rows: 1

   * - layer
     - top 10 demand / overflow
     - top 11 demand / overflow
   * - M2
     - 515,649 / 12,454
     - 684,709 / 211,179
   * - M3
     - 663,140 / 130,748
     - 626,464 / 132,353
   * - M4
     - 493,846 / 8,262
     - 460,870 / 48,205
   * - M5
     - 313,534 / 43,313
     - 159,375 / 15,489
   * - M6
     - 283,879 / 1,744
     - 215,371 / 8,230
   * - M7
     - 29,418 / 1,116 (2.9% of its resource)
     - 10,795 / 44 (1.1%)
   * - total
     - 2,299,466 / 197,637
     - 2,157,584 / 415,500

In the first 20,000 boxes of run top 10's report, the overflow is vertical
over the top row of banks (14,915 in 9,964 boxes), horizontal over the banks
(5,973), in the north band (6,006) and in the spine (4,486); in run top 11 it
is horizontal over both rows (23,652), vertical over the top row (12,023) and
in the spine (3,901). Cells in the spine (run top 11) crowd M2 there.

Diagnosis: the router's original resources of M7 (1,485,238 over the die)
stand to M3's (2,879,072) as their pitches do (0.52 against 0.56), and M3 is
blocked over the banks; so the router counts no M7 capacity over the banks
either, although the bank's abstract obstructs M1 to M6 only and the top's M7
straps (0.544 um every 5 um) take about a tenth of the tracks. A short global
route of the same database with M8 in the routing range gave M7 2,606,695 of
original resources: the router blocks a layer over a macro when the macro
obstructs the layer below and the routing range ends above it. Taking the
bank master's obstructions out in a scratch session had not taken effect
(``odb::dbBox_destroy`` left all twelve).

Short global routes with M8 in the range under a blockage over the whole die
(so that M8 carries nothing), three extra iterations, clock nets on the
default rule:

.. list-table::
   :header-rows: 1

   * - layer
     - top 10 demand / overflow
     - top 11 demand / overflow
   * - M2
     - 489,574 / 4,326
     - 476,270 / 32,975
   * - M4
     - 481,365 / 5,543
     - 462,370 / 42,083
   * - M6
     - 293,263 / 8,717
     - 399,903 / 171,860
   * - M7
     - 241,180 / 394 (13.1% of 1,840,546)
     - 218,110 / 3,612
   * - total
     - 2,256,342 / 20,378
     - 2,147,890 / 253,805

So ``flow/htm_home/grt_pre.tcl`` puts M8 in the global router's range under
that blockage (``grt_post.tcl`` removes it again), the detailed router keeps
to M2 to M7, and the spine is a soft blockage again, since run top 11's spine
cells crowd its horizontal layers.

Power estimate
--------------

``make power-home PARASITICS=placement CLOCK_TREE=1`` on the tree database of
run top 11, with the activity of the present RTL::

    dut  workload cells 16.239 mW (sequential 2.350, combinational 5.587, clock 8.303)
    dut  idle     cells  5.959 mW (sequential 0.265, combinational 0.690, clock 5.005)
    dut  partial  cells  8.163 mW (sequential 0.682, combinational 1.521, clock 5.960)
    FAIL idle: cells 5.959 mW, 36.7% of full load (limit 15%)
    FAIL partial: cells 8.163 mW, 50.3% of full load (limit 40%)

The clock network runs every cycle above the gates; the balancing chains and
the banks' tree use the tree's BUFx12, where a smaller delay cell would do.

Run top 12: global route with M7 open over the banks
----------------------------------------------------

Run top 12 takes the tree database of run top 10, removes the 2,640 rows of the
closed channels in place (``flow/htm_home/taps.tcl``; the committed flow does
this at the floorplan together with the taps), and runs the flow's global route
with ``flow/htm_home/grt_pre.tcl`` and ``grt_post.tcl``::

    [INFO FLW-0960] M8 blocked over the die for global route; non-default rule taken off 882 clock nets
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 19/30        (75 minutes in, iterations of 5 to 8 minutes)

It was stopped there, since the rest would not have ended within the
session; the router prints no overflow between its extra iterations, so the
remaining overflow is not known (20,378 after three in the short route).
The top has no routed layout.

What these runs leave
---------------------

* The floorplan keeps the spine soft (run top 10), which routes far better
  once M7 is open over the banks, at a cost in placed setup.
* Next: register ``rsp_valid`` ahead of the ``wake`` logic, or move that logic
  to the spine; and the table check of run top 11's worst path.
