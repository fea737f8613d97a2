Top 7b and 9: the top's clock tree and the channels
===================================================

Run top 7 built the top's clock tree with the banks' clock pins on it, added
9,736 hold buffers, and its global route did not converge (record "Top 7: the
first full pass"). These runs find the two causes on the placement of run top
7 (RTL of commit 9b78e94, bank views of run bank 7) and mend them in the flow.

Clock tree (run top 7b)
-----------------------

Tool lines, clock tree of run top 7, arrivals at SS from
``::clock_arrival::measure`` (the procedure that the constraints use)::

    top registers: n 7556 min 667 p10 733 p50 789 p90 827 max 951 ps
    u_bank2/clk at 426 ps, through clkbuf_3_5_1_clk and three delay buffers
    a register of u_table: eleven delay buffers (delaybuf_247 to _257) ahead of its gate

Diagnosis: the builder puts the banks (with the 350 ps insertion delay of
their views) and the 402 inferred clock gates on one macro tree, balances the
gates' clock pins, and then builds a tree behind each gate. The trees behind
the gates differ by up to 250 ps, with the large gated groups (49 to 76
registers) earliest and the small ones (8 to 16) latest, so the top's
registers spread over 284 ps, and most hold buffers mend skew inside the top.

Trials, each a clock tree on the same placement, no repair:

.. list-table::
   :header-rows: 1

   * - trial
     - register arrival at SS (min, p10, mean, p90, max), ps
     - note
   * - banks off the net, stock options
     - 536, 639, 679, 724, 805
     - 2,061 clock buffers
   * - the same with ``-balance_levels``
     - the same to the picosecond
     - the option changed nothing here
   * - banks on the net with ``-balance_levels``
     - 681, 742, 795, 846, 973
     - as in run top 7
   * - banks off, without ``-repair_clock_nets``
     - 705, 803, 871, 937, 1065
     - long clock wires left unbuffered: slower everywhere

Fix (``flow/htm_home/cts_pre.tcl``, ``cts_post.tcl``, ``clock_balance.tcl``):
the banks' pins leave the net during the tree; afterwards every branch of the
register tree whose latest register is early against the 95th percentile is
delayed there, at the highest cell of the tree where that holds, by a chain of
the tree's own buffer (about 22 ps each at SS); the banks get a tree of their
own (a root at the clock port, a trunk in the middle of the spine, one buffer
for each half and one for each column), whose root is delayed until the pin
arrival plus the bank's insertion delay (the midpoint of the view's minimum
and maximum clock tree paths, 285 ps at SS) meets the top registers' mean.

Result on the same placement::

    [INFO FLW-0950] clk registers at slow before balancing: n 7556 min 536 p10 639 mean 679 p90 724 max 805 ps
    [INFO FLW-0952] pass 1: 428 buffers; ... min 638 p10 722 mean 731 p90 741 max 803 ps
    [INFO FLW-0952] pass 2: 7 buffers; ...
    [INFO FLW-0953] bank clock pins at 289 ps, target 450 ps (top registers 735 ps, bank insertion 285 ps): 7 buffers at the root
    [INFO FLW-0954] u_bank0/clk: slow 445 ps fast 282 ps      (all eight within 1 ps)
    [INFO RSZ-0032] Inserted 5298 hold buffers.                (9,736 in run top 7)
    [INFO FLW-0955] clk registers after repair: slow ... min 644 p10 727 mean 736 p90 746 max 808 ps; fast ... mean 468 ps

The banks' registers then arrive at about 445 + 285 = 730 ps at SS and
282 + 180 = 462 ps at FF, against the top's means of 736 and 468 ps. Of the
hold misses left before repair (worst -114 ps, TNS -32,583 ps at FF), 1,289 of
the first 1,597 endpoints are register to register, most of them scan hops
(``QN`` to ``SI``) between registers of different gates; 262 are request
data ports into the port registers.

Global route (run top 7b)
-------------------------

Global route of that database ran its extra iterations to remove overflow at
about two and a half minutes each, and was stopped at iteration 11 of 30
after 27 minutes. A short global route of the same database (three extra
iterations, congestion allowed, the clock nets' non-default rules taken off,
since the router spent its time dropping them one by one) gave::

    Layer  Resource   Demand  Usage  Overflow
    M2      1701675   648714  38.1%   216384
    M3      2126537   606751  28.5%   109532
    M4      1633491   429481  26.3%    95307
    M7      1002267    57287   5.7%      134
    Total   9014629  2091594  23.2%   453549

Usage is low; the overflow sits at grid cells of no capacity over the banks
(first 20,000 boxes of the report: 9,672 and 9,605 horizontal and 4,170 and
10,255 vertical overflow over the bottom and the top row, 2,725 in the spine,
19 in the vertical channels). Cells by region of that placement:

.. list-table::
   :header-rows: 1

   * - region
     - cells
   * - north band (42 um)
     - 28,428
   * - vertical channels (six, 11.88 x 118.8 um)
     - 11,986
   * - spine (11.88 um)
     - 10,881
   * - west band (74.28 um)
     - 1,870

Diagnosis: a cell in a vertical channel reaches the bands only along the
spine or around a bank, and, for example, a net from a channel cell at
(198.2, 35.9) to the west band at (61.7, 36.2) has no horizontal track over
bank 0, so the router crossed the banks.

Fix (``flow/htm_home/macros.tcl``): hard placement blockages over the six
vertical channel segments. The spine first had a partial blockage at 30%
density (run top 9, RTL as in run top 7): global placement then put 34,769
cells in the north band, 2,748 in the spine, 1,494 in the west band, 264 in
the channels and 2,245 over the banks (the resizer's buffers), but detailed
placement ran 24 minutes without an end and was stopped. On the same database
with the spine a soft blockage, detailed placement took 102 s and left
35,706 cells in the north band, 4,243 in the spine and 1,571 in the west
band; its only check failures were the 5,280 tap cells under the channels'
blockages, which ``flow/htm_home/taps.tcl`` now removes after the tap step.
So the spine is a soft blockage.
