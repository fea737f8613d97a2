Run top 17: detailed route, finishing and the top's first sign-off
===================================================================

Run top 17 (RTL of commit 545cb63, bank views of run bank 8) went on from its
global route (record "Top 13 to 17") with ``make finish-home`` at the scripts
of commit a516132: detailed route, the timing ECO, finishing and the GDS. It
is the top's first routed layout, and ``signoff run signoff/htm_home.toml``
ran on it in full.

Detailed route
--------------

The edge-strip hook of commit a77bd36 was the cause of the 767,014 violations
of the first attempt: without it, on the same database, the first pass stood
at 135 violations at 10% and 6,570 at 20%, against 452 and 91,865 with it. The
route stage now stops the router after twelve passes (commit f397b0e), since
run top 15 kept 21 violations from its sixth pass to its tenth. It did not need
them here. Eight threads, peak 24.4 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 1
     - 32,947
     - 39 min 51 s
   * - 2
     - 7,144
     - 42 min 35 s
   * - 3
     - 6,119
     - 18 min 34 s
   * - 4
     - 394
     - 8 min 55 s
   * - 5
     - 90
     - 2 min 11 s
   * - 6
     - 6
     - 1 min 28 s
   * - 7, 8
     - 2, 2
     - 10 s, 7 s
   * - 9
     - 0
     - 1 min 13 s

The routed top has 1,460,760 um of signal wire (M2 314,049, M3 362,694, M4
290,099, M5 188,347, M6 133,659, M7 171,902 um) and 789,571 vias. It also has
9 um on M8, on nine nets: the global-route hook puts M8 in the routing range
under a blockage, and that range stays in the database, so the detailed router
could use M8. Sign-off's routing check fails on those nine nets (the
specification's top routing layer is M7). The M6 shorts along ``u_bank5`` of
run top 15 did not come back.

.. figure:: home_17_final.png

   Run top 17 finished (``make report-home STAGE=6_final``): M7 over the top
   row of banks, the north band and the west band.

Timing on the routed wires
--------------------------

The ECO stage extracts the routed wires (``flow/common/eco.tcl``). It stopped
at first on a slew driver whose name the timer gives with escaped brackets;
the drivers are now kept as database objects (commit a516132). Its report:

::

    [INFO FLW-0961] routed, extracted: setup WNS -607.3 ps TNS -177321.7 ps at slow, hold WNS -40.3 ps at fast
    [INFO FLW-0971] 1260 drivers of pins over the slew limit take the fastest Vt
    [INFO FLW-0961] after the ECO, same wires: setup WNS -588.0 ps TNS -130151.5 ps at slow, hold WNS -40.3 ps at fast

After the tree the same database had -475.3 ps and +14.7 ps at FF on the
placement's wire estimate. The extracted wires show 2,968 pins over the 320 ps
slew limit, up to 1.6 ns, on long nets between placement buffers
(``place26608/A`` 1,635 ps): the estimate that the placement and tree stages
repair against is far short of the routed wires on these nets, and the top's
flow has no repair at global route. Setup repair by Vt swaps was left out
(``ECO_REPAIR_htm_home = 0``): with the slew misses it needs buffers and new
wires.

Sign-off
--------

``signoff run signoff/htm_home.toml`` on this layout at commit a516132 (45
minutes; SIGNOFF FAIL, 22 checks passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, placement, equiv, coverage,
       grid, parasitics, gatesim, corners, macros, rtl, power, constrained,
       exceptions, sdc, lvs, mutants
     - pass (gatesim: the bench on the final netlist with the banks' final
       netlists; lvs: traced, the kit has no deck)
   * - crossings
     - FAIL: no ``[[crossing]]`` entries were listed. Listed since (the
       register port's two synchronizers, the two resets, and the request and
       read data qualified by them); ``signoff run --only crossings`` then
       passes, 7 of 7
   * - slack
     - FAIL: setup -588.0 ps at SS (``u_bank2/rsp_abort[19]`` to a response
       clock gate's enable, 1,436 of 17,399 endpoints), -301.6 ps at TT and
       -159.2 ps at FF (scan ports); output setup -391.9 ps at SS (bank
       ``scan_out`` to the ``scan_out`` ports); hold -40.3 ps at FF and
       -26.7 ps at TT in both modes (14 endpoints at FF, scan hops inside
       ``g_arrival[3]``)
   * - electrical
     - FAIL: 1,623 pins over the 320 ps slew limit at SS, up to 1.635 ns
   * - clocks
     - FAIL: clock-pin slew at TT up to 174.9 ps against 60, 38 of 7,718 pins
       (``g_arrival[3]`` response registers)
   * - ir
     - FAIL: VDD 2.258% and VSS 2.171% against 2.0%, worst at ``u_bank3``
       (560.4, 59.8 um), fed at the 216 bump points of
       ``signoff/htm_home.sources.toml``
   * - routing
     - FAIL: router markers 0, opens and shorts none; nine nets on M8
   * - drc
     - pass on 410 of the die's 2,048 windows; 394,115 markers lie in 23 rules
       that stock blocks break too, and are not judged
   * - levels
     - FAIL: the bank's sign-off report (run bank 8) was made before the top's
       RTL of commit 545cb63, and the bank's bench runs through the top's RTL
   * - record
     - error: ``runs/signoff.csv`` had no row for the top

Own checks on the final databases (run top 17 with the final banks of run bank
8):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat`` (both netlists, each bank's SPEF)
     - setup -566.9 ps at slow (worst into a bank -539.7 ps from
       ``scan_in[12]``, out of a bank -566.9 ps from ``u_bank2``'s
       ``rsp_abort[19]`` register), hold -40.3 ps at fast: FAIL
   * - ``make power-home`` (extracted wires, typical)
     - workload 13.912 mW of cells (clock 6.306 mW); idle 4.216 mW, 30.3%;
       partial 6.270 mW, 45.1%: both FAIL against 15% and 40%
   * - ``make sim-scan-home``
     - 19 chains shift, 4,068 cycles: PASS
   * - ``make check-gating``, ``check-vt``, ``check-utilization``,
       ``check-port-clocks``
     - PASS: SLVT 2.92% of 48,302 cells after the ECO's swaps; channels
       11.856 to 11.904 um

With the crossings listed and the misses in ``signoff/pending`` (commit
28c2493), the bank's sign-off was run again at that commit (SIGNOFF PASS, 28
checks, the bank's report now made with the top's RTL of commit 545cb63) and
then the top's with ``--record``, which wrote the top's rows of
``runs/signoff.csv``: SIGNOFF OPEN, 24 checks passed (crossings 7 of 7 and
levels among them, DRC again on 410 windows); open: routing, ir, slack,
clocks, electrical, with the figures above. The run took 54 minutes on a
loaded machine, DRC most of it.

What follows
------------

* The response landing registers of the next RTL (record "Top 18") take the
  clock-gate enables, ``wake_q`` and the arrival queues off the banks' pins.
* Slew and hold are to be repaired on the global routes' parasitics, and the
  detailed router kept within M2 to M7 (``flow/htm_home/grt_post.tcl``).
* The scan ports need a top register beside the port ahead of each bank
  chain, or another way to keep them out of functional timing.
* The top grid misses the IR limit at the east end of the bottom row.
