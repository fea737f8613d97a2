Run top 32: column copies of the table state and the array bus
===============================================================

Run top 31 (:doc:`home_31_columns`) held the route registers over their
columns, but its global routes read far worse than the placement's estimate
on nets that left one register in the middle of the north band for all eight
banks. Read before repair, from ``5_1_grt_unrepaired.odb`` and the first
round's SPEF (504 failing endpoints, TNS -27,811 ps), the functional misses
fell into these groups, among others::

   endpoints  worst (ps)  TNS (ps)  from -> to (any bank)
        42      -157.9    -2,819.1  column_retiring_q -> retiring
        32      -274.8    -2,118.2  column_overflowed_q -> overflowed
        40      -103.7    -1,739.5  u_table.g_slot[].state_q -> route1_q (route registers)
        28      -141.9    -1,494.8  g_dispatch[].valid_q -> in_line
        38      -109.0    -1,426.9  g_arrival[].landed -> u_table.g_slot[].wait_q
        28      -180.3    -1,285.6  u_port0.wait_count_q -> route0_q
         6      -328.0      -899.1  u_reg_core.array_addr_q -> array_addr
        16      -122.0      -559.1  u_reg_core.array_half_q -> array_wdata

On the worst overflowed path the register drove a chain of six ``wire*``
repeaters from the long-wire repair, one of whose nets read 50.3 fF and
190 ps of wire once routed (on the worst array_addr path 63.5 fF and 264 ps):
the nets cross the top row's banks and the spine, where no repeater can
stand.

Commit 37dac9f gives each column (banks c and c + 4) its own copies: of
``column_retiring_q`` and ``column_overflowed_q`` (same data and enable as the
central register, which still decides when they change), and, in the
register block, of the array bus (``array_valid`` bits, and ``array_write``,
``array_addr`` and ``array_wdata`` loaded as an access is issued, with the
half that it moves). The placement hook sets the 444 copies FIRM in the eight
lowest rows of the band from 70 to 116 um right of the column's left edge,
over the banks' ``retiring``, ``array_addr`` and ``array_wdata`` pins, and
releases them after global placement with the route registers. The table's
and the register block's wires then run in the band, and only a copy's drop
crosses the top row's bank. Synthesis keeps the copies (``keep``): 37,787
cells, and ``signoff run --only size`` passes.

Run top 32 ran the whole top flow from synthesis on commit 37dac9f with the
final bank views of run bank 12, 8 threads to global route and 14 for
detailed routing.

Placement
---------

::

   [INFO FLW-0965] 1376 route-register cells set above their columns and held FIRM for global placement
   [INFO FLW-0969] 444 column-copy cells set above their columns and held FIRM for global placement
   [INFO FLW-0967] 1820 route-register and column-copy cells released for repair and detailed placement

Setup after detailed placement (SS, placement's estimate, ideal clocks) is
met: worst slack +0.31 ps, TNS 0, against -116.4 ps (TNS -260.8 ps) in run
top 31. The worst path runs from ``u_port1.wait_count_q[0]`` through the
port's head select and the table's row of older slots to
``g_dispatch[7].u_dispatch.route1_q[27]``. The placement goal of -56 ps is met
again on the present RTL. The report lists 42 slew and 16 hold violators
before the tree.

Nets with a pin in the band that cross a vertical cut, counted on the tree
database (``4_cts.odb``) as in run top 31:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - 200
     - 260
     - 320
     - 380
     - 440
     - 500
   * - run top 31
     - 759
     - 1,655
     - 2,033
     - 2,282
     - 1,123
     - 763
   * - run top 32
     - 692
     - 1,744
     - 1,880
     - 1,758
     - 1,185
     - 718

Clock tree
----------

The tree stage balanced the top's registers to 528 to 627 ps at SS (p10 to
p90 566 to 584 ps), the bank clock pins at 291 to 292 ps, and added 6,336 hold
buffers (run top 31: 5,101), most of them while ``scan_head_0/SI`` stayed at
-82.4 ps. Hold then met with its margin (+15.0 ps).

Global route
------------

The repair before global route ended at +0.3 ps setup (TNS 0) and +29.4 ps
hold, after the long-wire repair left -78.2 ps (run top 31: -4.1 ps and
+29.5 ps, from -230.1 ps). The global route, with M2 to M6 at 0.10 (commit
876f3e2), had no overflow and took 6 minutes (1,555,672 um), against 30
minutes and 1,680,692 um in run top 31. The whole stage took 35 minutes
(run top 31: 1 h 46 min)::

   [INFO FLW-0984] global routes before repair: setup WNS -116.0 ps TNS -5758.6 ps at slow, hold WNS -11.9 ps at fast
   [INFO FLW-0982] after repair round 1: setup WNS -231.5 ps at slow, hold WNS -108.6 ps at fast, 4 clock nets over the slew threshold
   [INFO FLW-0982] after repair round 2: setup WNS -163.8 ps at slow, hold WNS 1.3 ps at fast, 4 clock nets over the slew threshold
   [INFO FLW-0988] round 3, global-route parasitics read back: setup WNS -153.6 ps TNS -3454.2 ps at slow, hold WNS -1.4 ps at fast
   [INFO FLW-0982] after repair round 3: setup WNS -151.5 ps at slow, hold WNS -30.0 ps at fast, 4 clock nets over the slew threshold

Each round's setup repair ended at or above 0 on its own estimate (the nets it
changes keep the placement's estimate until the round's incremental route),
and the global routes after it read worse. Round 1 also gave 22 clock nets
clock buffers, and hold fell to -108.6 ps until round 2 repaired it.

Read with the third round's parasitics, 66 endpoints fail (TNS -3,454 ps),
and 45 of them are the two ports' entries into the route registers::

   endpoints  worst (ps)  TNS (ps)  from -> to
        21      -153.6    -1,021.1  u_port1.wait_count_q -> route1_q
        24       -88.3      -894.7  u_port0.wait_count_q -> route0_q
         4       -51.4      -119.5  u_table.g_slot[].state_q -> route1_q
         2       -41.5       -80.2  u_table.g_slot[].pulse_q -> abort_slots
         1       -45.3              u_table.g_slot[].state_q -> a clock gate's enable

No copy's path is among them. The worst path takes 673 ps of logic from the
port's ``wait_count_q`` through the head select and the row of older slots
(bit 23 of ``in_older``) to the entry's last gate in the middle of the band,
then 350 ps to reach column 7's route register through two buffers, whose nets
carry 37.0 and 34.4 fF, with 310 ps of slew at the register.

A copy ran the stage again with M2 to M6 at the stock 0.25, to see whether
the smaller demand now lets the global route converge with more room for the
detailed router. Its congestion reports listed 750, 29, 258 and 16 congested
edges at extra iterations 5, 10, 15 and 20, and it had not converged after
26 minutes. It was stopped, since the detailed route on the 0.10 routes had
by then finished, and the setting is not changed.

Detailed route
--------------

``make route-home`` on 14 threads took 1 h 25 min (peak 28.6 GB), against
2 h 22 min for run top 25. Violations after each pass::

   65,232  22,382  20,050  4,092  1,913  1,200  727  492  294  183  90  39  20

.. figure:: home_32_route.png

   Run top 32 detail-routed (``5_route_routed.odb``, before the ECOs), drawn
   by ``make report-home STAGE=5_route_routed``: the band's wires and the
   drops on M7 over the top row to the spine.

The router stopped after pass 12 (the thirteenth), as set, with 20 markers (9 metal
spacing, 8 LEF, 3 shorts), which the routing ECOs repair. The routed wires
are 1,447,607 um.

ECO on the routed database
--------------------------

``make eco-home`` extracted the routed wires and swapped Vt on the same
wires::

   [INFO FLW-0961] routed, extracted: setup WNS -215.2 ps TNS -43415.4 ps at slow, hold WNS -36.4 ps at fast
   [INFO FLW-0971] 976 drivers of pins over the slew limit take the fastest Vt
   [INFO FLW-0965] 2194 cells swapped to a faster Vt
   [INFO FLW-0961] after the ECO, same wires: setup WNS -51.5 ps TNS -964.5 ps at slow, hold WNS -36.4 ps at fast
   [INFO FLW-0979] 23 cells swapped to a slower Vt for hold
   [INFO FLW-0969] 2217 Vt swaps made on the routed database

The extracted wires read far worse than the global routes (TNS -43,415 ps
against -3,454 ps read back in the third round), and the Vt swaps took back
most of it. Read from ``5_6_eco.odb`` with the stage's SPEF, 60 endpoints fail
setup::

   endpoints  worst (ps)  TNS (ps)  from -> to
        1       -51.7               g_dispatch[].room -> a clock gate's enable
        1       -51.5               g_dispatch[].credit_q -> a bank
        6       -49.8      -143.3   u_port1.wait_count_q -> route1_q
       23       -49.7      -618.6   u_table.g_slot[].pulse_q -> abort_slots
        7       -20.7       -75.2   u_port0.wait_count_q -> route0_q

Hold misses (8 endpoints, -36.4 ps worst) are scan-shift paths into the
column copies, such as ``u_reg_core.g_column[1].valid_q[1]/SI`` (-36.4 ps) and
``g_column[0].overflowed_q[0]/SI`` (-14.8 ps). Each set of copies shares one
clock gate with its central register, because the copies share its enable,
and the gate stands in the middle of the band (read from ``5_6_eco.odb``:
``_63984_`` clocks the central table-state register and all 256 of its
copies, ``_63932_`` and ``_63931_`` the array bus's copies, all three at x 397
to 399 um). The copies' clock arrives at
up to 623 ps at FF, against about 350 ps for their neighbours in the scan
chain. A gate of each column's own, set beside its copies, would need either
clock-gate instances in the RTL kept apart from synthesis's merging, or a
clone of the gate for each column after placement. Neither is in this run.
The same gate's enable (``column_update``) is also among the misses at
global route (-45.3 ps from ``u_table.g_slot[].state_q``).

First routing ECO (stopped, not kept)
-------------------------------------

``make eco-route-home`` read the ECO stage's database with the constraints
again and repaired on the extracted wires::

   [INFO FLW-0940] extracted, constraints read again: setup WNS -51.7 ps TNS -707.7 ps at slow, hold WNS -36.4 ps at fast
   [INFO FLW-0943] 1174 nets with 1519 pins over 300 ps at slow on the extracted wires
   [INFO FLW-0945] 126 repeaters half way to the far pins, 0 nets left as they are, 1048 with no point on the rows near their middle
   [INFO FLW-0949] 10 clock nets with register pins over 62 ps at slow, each given clock buffers
   [INFO FLW-0940] after setup and hold repair, new wires estimated: setup WNS 5.0 ps TNS 0.0 ps at slow, hold WNS 3.4 ps at fast
   [INFO FLW-0947] 434 nets lose their wires: 417 on new, resized or moved cells, 17 more from the router's report

Its detailed route stopped six minutes in with DRT-1231 (``Pin
g_arrival\[6\].u_arrival.g_port\[0\].entry_status_q\[8\]$_SDFFCE_PP1P_/SE
does not have access point``), on a branch of the scan enable that the ECO
had not touched. A retry in the same session (commit fe35001) destroyed that
net's wires (``net32117``) and ran the route again; the second attempt
stopped the same way at ``g_arrival[0]``'s ``entry_status_q[1]/SE``
(``net32059``), and the third ran to its end with 20,652 markers (9,871
shorts and 8,940 LEF violations between nets, on M2 to M7): 37,519 after
pass 0, 22,630 after pass 1 and 20,694 after pass 12, against 12,545 after
pass 0 and none after pass 4 in run top 28's incremental route. A router run
again in the session that raised the error does not give a usable route.
The retry was reverted (commit 22ef9c9), the stage's stamp was removed from
the build folder, and its database is not used: the stage reads
``5_6_eco.odb``, which it does not change, so it can run again from there.

Not run on this layout: the first routing ECO to a clean route, the second
routing ECO, finishing and sign-off. The next attempt needs the nets of the
pins without access points (at least ``net32117`` and ``net32059``) to lose
their wires before the route, or the route run again in a session of its own.
