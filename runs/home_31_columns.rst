Run top 31: route registers over their columns
==============================================

Runs top 29 and 30 placed the route registers of all eight columns in the
middle of the north band. Their data inputs are the two port entries, which
run to every column, and their room feeds the ports' advance, so the placer
had nothing but the banks' pins to pull them outwards. An inclusive region per
column made the global placer diverge.

Since commit 1b337b6 the placement stage sets each column's route-register
cells (``g_dispatch[b]``, 172 cells a column, 1,376 in all) by script before
global placement, in a strip of eight rows at the foot of the north band from
8 um to 68 um right of the bank's left edge, over the request pins (``in_*``
at 19.5 to 53 um). The columns of the top row take the lowest eight rows, the
bottom row's the eight above. The cells are FIRM through global placement and
PLACED again after it, so timing repair may size them and detailed placement
legalizes them.

Placement
---------

Run top 31 ran on the RTL of commit a24d916 with the final bank views of run
bank 12, from the floorplan of the previous session::

   [INFO FLW-0965] 1376 route-register cells set above their columns and held FIRM for global placement
   [INFO FLW-0967] 1376 route-register cells released for repair and detailed placement

   column 0 172 x 117-174 y 254.9-256.8
   column 4 172 x 117-174 y 252.7-254.6
   column 3 172 x 509-566 y 254.9-256.8
   column 7 172 x 509-566 y 252.7-254.6

.. list-table::
   :header-rows: 1

   * - figure at placement (SS, estimated wires)
     - run top 30 (commit 89f40be)
     - run top 31 (commit a24d916)
   * - setup WNS
     - -114.3 ps
     - -116.4 ps
   * - setup TNS
     - -632.6 ps
     - -260.8 ps
   * - failing endpoints
     - not recorded
     - 5
   * - route registers
     - x 318 to 404 um, all columns
     - over their own banks

The worst endpoints::

   -116.4 u_bank0/array_addr[8]   <- u_reg_core.array_addr_q[8]
   -115.2 u_bank4/array_addr[8]   <- u_reg_core.array_addr_q[8]
    -16.2 abort_slots[3]
    -10.9 u_bank7/scan_in[0]      (false in the functional mode at sign-off)
     -2.1 u_bank3/scan_in[0]
    +20.4 g_dispatch[7].u_dispatch.route1_q[6]/D

The route registers' own inputs keep 20 ps. The worst path leaves the
register block, which the placer put in the middle of the north band
(x 300 to 340 um) and not in the west band, which holds only the scan head and
tail flops. Its buffer tree runs from the register at (313, 299) um up and
down the band, into the spine, out to the west band at x = 2.8 um and back to
the pins of banks 0 and 4, with two segments of 191 and 208 ps. Timing repair
before global route takes this up.

The tree stage added 5,101 hold buffers, about 4,000 of them while the worst
hold endpoint (``scan_head_7/SI``, -56.6 ps) did not move.

Global route
------------

The repair before global route ended at -4.1 ps setup (TNS -4.1 ps) and +29.5 ps
hold, from -230.1 ps after the long-wire repair. The global route then did not
converge. Its congestion reports listed 4,511 congested edges at the fifth
extra iteration, 3,889 at the tenth and 3,064 at the fifteenth, against 536
at the twentieth and 330 at the end in run top 30, which failed with 364
overflows. The run was stopped at iteration 16. The overflow lay across
the whole height of the band at x 372 to 392 um, and where it ran out of the
band it crossed banks 5 and 6, where no horizontal track exists (919 edges of
capacity 0)::

   y\x   364  368  372  376  380  384  388  392      (overflowing edges in 4 x 10 um bins)
   300     2    9   39   43   54   78   64    8
   270     6    9   42   48   51   81   52    4
   250     2   24   78   66   54   84   60    8
   240     0   35  115  115   96   89   64   21
   220     0    8   28   28   13   13   14   20

The nets most often named are the banks' responses on their way to the
arrival registers in the middle (``rsp_marks``, ``rsp_line``, ``rsp_overflow``,
``swept``). Counting every net with a pin in the band whose pins lie on both
sides of a vertical cut gives the demand on the band's horizontal tracks:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - 200
     - 260
     - 320
     - 380
     - 440
     - 500
   * - run top 29 (global routes before repair)
     - 1,001
     - 2,002
     - 2,030
     - 1,739
     - 1,234
     - 703
   * - run top 31 (tree database)
     - 759
     - 1,655
     - 2,033
     - 2,282
     - 1,123
     - 763

With the route registers over their columns the two port entries cross every
cut, and the logic's middle moved east, so the busiest cut carries 2,282 nets
against 2,030. The band is 63.8 um high, and its horizontal layers M2, M4 and
M6 keep 63, 74 and 68% of their tracks for the global router.

A region adjustment only reduces a layer's tracks further: a probe with the
band's M2 to M6 set to 0.10 as a region gave M4 2,232,507 tracks against
2,374,911 without it. The layers' own adjustment was therefore lowered from
the stock 0.25, and two global routes ran side by side from the same tree
database:

.. list-table::
   :header-rows: 1

   * - layers at 0.10
     - congested edges at extra iteration 5, 10, 15, 20
     - result
   * - M4 to M6
     - 708, 312, 280, not reached
     - stopped at iteration 18, with the overflow still over the edges of
       banks 5 and 6 (capacity 0)
   * - M2 to M6 (commit 876f3e2)
     - 143, 259, 38, 13
     - no overflow after 30 iterations in 30 minutes, 1,680,692 um

A third copy placed the top with a north band of 75.6 um instead of 64.8 um
(die 654.48 x 327.24 um) and the M4-to-M6 setting. Its placement ended at
-84.0 ps (TNS -1,114 ps), worst on a bank's ``scan_in``. It was not routed,
since the second global route converged, and the change is not kept.

Global routes and their repair
------------------------------

The converged global route was repaired in the stage's three rounds, each read
back from the global routes and routed again incrementally::

   [INFO FLW-0984] global routes before repair: setup WNS -485.9 ps TNS -27810.6 ps at slow, hold WNS -72.4 ps at fast
   [INFO FLW-0982] after repair round 1: setup WNS -415.2 ps at slow, hold WNS -70.0 ps at fast
   [INFO FLW-0982] after repair round 2: setup WNS -415.5 ps at slow, hold WNS -65.5 ps at fast
   [INFO FLW-0988] round 3, global-route parasitics read back: setup WNS -410.3 ps TNS -13516.7 ps at slow
   [INFO FLW-0982] after repair round 3: setup WNS -368.9 ps at slow, hold WNS -16.7 ps at fast

The stage took 1 h 46 min on 8 threads. Run top 25 went into detailed routing
at -84.0 ps after its three rounds. Before repair the worst endpoint was a
scan path (``u_bank6`` to ``scan_tail_12/SI``, -485.9 ps at the functional
clock, which sign-off times in shift mode only). The functional misses come
from nets that run far in one piece. Read with the third round's parasitics
(the nets that the third round changed keep the placement's estimate)::

   -384.6 g_dispatch[3].u_dispatch.route0_q[9]/D   <- u_port0.wait_count_q[0]
   -363.9 u_bank0/overflowed[31]                   <- column_overflowed_q[31]
   -274.4 u_bank2/array_wdata[21]                  <- u_reg_core.array_half_q
   -163.6 _62646_/ENA (clock gate)                 <- g_dispatch[7].u_dispatch.waiting_slot[7]
    -85.9 abort_slots[18]

On the first, the port's entry reaches the east columns through one BUFx16f
(``wire38416`` at x 268 um), whose net runs to a BUFx10 at x 414 um and to the
route registers of columns 1 and 5. Its parasitics as read back in the third
round carry 68 fF and give 340 ps of wire delay, while its final guide is
180 um long, 125 um of it on M4. On the second, ``wire31866`` in the band
drives 69 fF (12.6 kOhm) to the spine over bank 5 with 358 ps of wire delay,
while its final guide is 120 um of M7 and 60 um below. Whether the third
round's reroute shortened these nets is not known until they are extracted
from a routed or globally routed database again. The
repair before global route buffers nets to 150 um on the placement's estimate,
which gives these branches far less delay than the routed wire.

A fourth copy ran the stage again with nets buffered to 100 um before global
route (``HOME_GRT_MAX_WIRE_LENGTH``). It inserted 4,854 and 2,675 buffers in
the two long-wire passes (1,661 and 94 at 150 um), moved 3,084 and 2,672 of
them from over the banks and channels onto the nearest rows, and ended the
repair before global route at -266.0 ps against -230.1 ps. A drop over a bank
is 119 um long, so at 100 um most crossing nets got a buffer over the bank,
which then left the net's path for a row. The copy was stopped before global
route and the setting is not kept.

The rounds themselves show the same effect. Round 1's repair reached -68.8 ps
on its own estimate, and the global routes after it read -415.2 ps: the
repair puts new buffers on the straight line between their pins, over the
banks, and 424 of them were then moved onto the nearest row. The long
broadcast nets need their repeaters planned in the band, the channels and
the spine, or per-column copies of the registers that drive them, as the
route registers already have. Detailed routing was not started, since setup
on the global routes is far from met.
