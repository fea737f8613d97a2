Top 13 to 17: a taller north band and an east channel
======================================================

Run top 12's global route kept its overflow through fifteen extra iterations.
Its congestion reports (the router writes one every five iterations) list
10,633 overflowing grid cells at iteration 5, 10,313 at iteration 10 and 10,071 at iteration 15, so
it was not converging. By region at iteration 15:

.. list-table::
   :header-rows: 1

   * - region
     - grid cells
     - overflow
   * - north band, horizontal
     - 2,570
     - 3,870
   * - spine, horizontal
     - 1,011
     - 1,379
   * - over the banks, horizontal (no capacity there)
     - 6,419
     - 7,567
   * - over the banks, vertical
     - 71
     - 120

The horizontal wires over the banks are the router's way out of a full north
band and spine. A count of the nets whose pins span each vertical cut through
run top 12's database gives 2,227 nets across x = 220 um, 1,736 of them with
pins only in the north band. The router counts about 24 horizontal tracks per
0.57 um grid cell on M2, M4 and M6 together, about 42 per um of height, so the
42 um band held about 1,770 against that count before any local wiring.

Band height
-----------

Runs top 13a and 13b place run top 10's netlist (RTL of commit 444800c) in
the same floorplan with a north band of 64.8 and 75.6 um. The 2:1 outline then
widens the west band to 119.88 and 141.48 um. Short global routes of the
placements (three extra iterations, congestion allowed, M8 in the range under
a blockage as in ``flow/htm_home/grt_pre.tcl``):

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - placed WNS / TNS at SS (ps)
     - short route overflow
     - north band
     - spine and over the banks
   * - top 13a, 64.8 um
     - 632.88 x 316.44
     - -579.7 / -28,426
     - 14,808
     - 1
     - 14,807, most at the west end
   * - top 13b, 75.6 um
     - 654.48 x 327.24
     - -635.3 / -30,955
     - 5,110
     - 0
     - 5,110, at both ends
   * - top 13a, M7 not derated
     - as 13a
     - as 13a
     - 12,639
     - 1
     - 12,638
   * - top 13b, M7 not derated
     - as 13b
     - as 13b
     - 4,206
     - 0
     - 4,206

The north band is clean at 64.8 um. What is left sits at the ends of the
spine. In run top 13a the registers of ``g_dispatch[0]`` and ``g_dispatch[4]``
(the first column's request routing) were placed at a mean of (119, 155) um, in
the west band beside the west end of the spine, and the nets in the overflowing
cells there are mostly ``g_dispatch``, ``g_arrival`` and the banks' response
outputs running along the spine. At the east end, nets from arrival logic in
the middle of the band drop down the channel between the third and fourth
columns and turn east along the spine.

With M7 at the default derating of 0.25 the router also overflowed vertically
over the top row, at capacity 3 a grid cell. M7 carries only the straight
drops over the banks, and the M7 straps already take about 40% of its tracks
from the router's count, so M7 is no longer derated.

Fixes
-----

* ``flow/htm_home/floorplan.mk``: ``HOME_NORTH_BAND`` 64.8 um.
* ``flow/htm_home/macros.tcl``: the west band beside the banks is a soft
  blockage, like the spine.
* ``flow/htm_home/route.mk`` and ``grt_pre.tcl``: M7 adjustment 0.
* ``rtl/home/htm_home.sv``: the ``wake`` registers are plain registers. With
  their update condition, synthesis gave each a clock gate whose enable took
  the bank's ``rsp_valid`` from the spine against the gate's early clock, run
  top 10's worst path. The change is cycle-identical (bench and coverage
  pass; mutants 27 of 30 and 14 of 20).

A trial with per-column regions for the ``g_dispatch`` and ``g_arrival``
registers in the lower north band stopped in global placement
(``GPL-0304``, diverged at the first iteration) and was dropped.

Run top 14
----------

Run top 14 builds the committed flow (commit dd867e6) from synthesis (33,141
cells). Placement at SS, estimated wires, with ``scan_en`` and ``test_mode``
held at 0:

* WNS -482.8 ps, TNS -6,075 ps. The worst endpoints are scan paths into the
  banks' ``scan_in`` pins and to ``scan_out`` ports (a 2,234 ps slew on the
  wire from ``scan_in[12]`` to ``u_bank6``), which the flow's constraints time
  at the functional clock because ``scan_en`` is left free there. Sign-off
  times them in shift mode.
* The worst functional endpoints: a clock gate's enable (-183.8 ps), the
  banks' ``retiring[6]`` inputs (-107.3 ps), ``array_rdata_q[3]`` (-87.3 ps),
  ``array_addr[11]`` into the banks (-48.4 ps) and ``abort_slots[28]``
  (-48.0 ps).
* 40,206 cells, 6,580 um2 of standard cells, hold clean at both corners.

A short global route of the placement overflows by 3,553 (M6 1,459, M3 632,
M4 469, M7 420, M2 357, M5 216). The west end of the spine is clean. What is
left is the east end of the spine with the banks beside it (2,158), and
vertical overflow over the first two top-row banks along single columns of
grid cells (1,242), where the drops of two banks meet over the pins' span.

Clock tree
----------

The tree of the new floorplan is much shorter. Before balancing, the top's
registers arrived from 287 to 366 ps at SS (505 to 801 ps in run top 11), and
the banks' own tree brought their clock pins to 340 ps, so their registers
(plus 281 ps of insertion from the bank's view) were 262 ps later than the
top's::

    [INFO FLW-0953] bank clock pins at 340 ps, target 78 ps (top registers 359 ps, bank insertion 281 ps): -12 buffers at the root

``clock_feed_banks`` could only add delay to the banks. It now delays the
top's tree at the port instead when the banks are late (commit 68c1041)::

    [INFO FLW-0956] banks late by 12 buffers: the top's registers delayed at the port; n 7627 min 566 p10 584 mean 593 p90 604 max 606 ps
    [INFO FLW-0954] u_bank0/clk: slow 301 ps fast 204 ps
    [INFO RSZ-0032] Inserted 4182 hold buffers.

The first tree, with the banks late, needed 5,778 hold buffers.

After the tree (``make report-home STAGE=4_cts`` on the run's database):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - slow
     - -622.7 / -29,211
     - +20.4
   * - fast
     - -349.8 / -1,631
     - +14.7

47,084 cells (15,952 buffers, 4,182 of them for hold), 7,439 um2 of standard
cells, SLVT 0.3%. With ``scan_en`` and ``test_mode`` held at 0 the worst
endpoints are the same scan paths (-622.7 ps, into ``u_bank6/scan_in[0]``),
then clock gate enables (-392.3 ps), the banks' ``retiring`` inputs (-252.3 ps),
``array_addr[11]`` (-196.2 ps) and ``overflow_q[12]`` (-177.4 ps). The flow
repairs no setup at the top after placement.

The long wires into the banks are unbuffered because the bank's timing views
carry no transition limit on their inputs. On the placement, 1,158 bank input
pins are over the cells' 320 ps limit (2,377 ps on ``u_bank3/retiring[6]``).
The flow's constraints now set that limit on the whole design (commit bcd89af),
which run top 16 takes.

Global route
------------

The flow's global route of the tree database, overflowing grid cells in the
router's congestion reports:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
   * - grid cells
     - 3,222
     - 2,099
     - 93
     - 78
     - 76
     - 34

All of the last were horizontal crossings over the east column's lower bank
beside the channel west of it. The router's final count was a total overflow
of 2 on M2 to M7 (16.6% of the derated resources used, 1,554,621 um of wire),
and the flow stopped on ``GRT-0116`` after 81 minutes. The route stage now
passes such a result on with ``-allow_congestion`` after 30 iterations (commit
c8529c4). For this run the stopped database was passed on by hand in the same
way (its M8 blockage removed, its guides written and read back into the
detailed router, since the flow's check for routes does not see guides that
come only from a database).

Run top 15: a channel east of the last column
---------------------------------------------

With the east column flush with the core's edge, the wires to its pins could
reach the spine's east end only along the spine from the channel west of the
column, and the last overflow of run top 14 stayed there. Run top 15 moves the
bank array one channel west (the west band narrows from 119.88 to 108 um) and
closes the new east channel to cells like the others. It builds the RTL of
commit 545cb63 with the scripts of commit 68c1041 and the east channel.

* Placement: WNS -421.6 ps, TNS -11,772 ps at SS (flow constraints, scan
  paths included). A short global route overflows by 3,056.
* Clock tree: the banks late by 10 buffers, the top's registers delayed at the
  port to 552 to 610 ps at SS.
* Global route, overflowing grid cells in the congestion reports: 2,540 at
  extra iteration 5, 2,174 at 10, 650 at 15 and 4 at 20. The route ended with
  no overflow after iteration 23 (1,555,164 um of wire, 16.5% of the derated
  resources used), in 57 minutes.

Own checks on run top 15's databases:

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - top grid IR at full load (``scripts/ir_floorplan.tcl``, estimate)
     - floorplan
     - VDD 1.360%, VSS 1.572% at the worst bank pin, limit 2.0%
   * - ``make check-gating``
     - tree
     - 97.53% of flops behind a clock gate (191 ungated)
   * - ``make check-vt``
     - tree
     - 0.33% SLVT
   * - ``make check-utilization``
     - tree
     - channels 11.856 to 11.904 um, spine 11.880 um
   * - ``make sim-scan-home``
     - tree, final banks of run bank 8
     - 19 chains shift (4,068 cycles)
   * - ``make power-home PARASITICS=placement CLOCK_TREE=1``
     - tree
     - full load 13.37 mW of cells; idle 4.23 mW (31.7%, clock 3.49 mW) and
       partial load 6.27 mW (46.9%), both FAIL against 15% and 40%

The power figures fell from run top 11's 36.7% and 50.3% with the shorter tree
(222 balancing buffers against 378), but the tree above the clock gates still
runs in idle.

Run top 15's detailed route (eight threads) counted 29,869 violations after
its first pass (39 minutes, up to 23 GB), 6,205 after the second (42 minutes),
4,992 after the third (17 minutes), then 196, 27 and 21, where it stayed from
the sixth to the tenth pass, at about three minutes a pass, and was stopped. The router's report after
the fifth pass lists 21 shorts, all on M6 against ``u_bank5``::

    violation type: Short
        srcs: inst:u_bank5 net:bank_array_rdata\[161\]
        bbox = (357.3650, 148.0960) - (357.3840, 148.1280) on Layer M6

They stand in a line 1.1 um inside the bank's east edge. The bank's abstract
obstructs M6 only from 1.08 to 117.72 um of its 118.8 um width, so the router
uses the strip along the edge, and its shapes there reach 15 to 19 nm into the
obstruction. The router was still at 21 when the session's work stopped, so
the top has no routed layout yet. A hook that obstructs the banks' edge strips
on M1 to M6 before detailed routing (commit a77bd36) was tried on run top 17:
its first pass ended with 767,014 violations, against 29,869 for run top 15,
so it was stopped and the hook taken out of the route stage again. What the
obstructions collide with (the grid's connections to the banks' supply pins
are the first suspect) was not examined.

Runs top 16 and 17: the transition limit
----------------------------------------

Run top 16 takes run top 14's placement and builds the tree with the flow's
new 320 ps transition limit. Repair after the tree now buffers 475 nets with
924 buffers (17 nets in run top 14). With ``scan_en`` and ``test_mode`` held
at 0, the banks' ``retiring`` and ``array_addr`` inputs leave the worst
endpoints, and the worst falls from -622.7 to -533.7 ps (TNS -29,211 to
-19,597 ps). It was stopped in global route for run top 17.

.. figure:: home_17_cts.png

   Run top 17 after the tree (``make report-home STAGE=4_cts``): the north
   band, the west band beside the banks (hatched, a soft blockage), and the
   channels, the east channel and the spine.

Run top 17 is ``make finish-home`` from the floorplan with the scripts of
commit 6f747e9, on the RTL of commit 545cb63 in ``build/htm_home``. With the
limit in force at placement too, repair there buffers 1,267 nets with 2,590
buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - notes
   * - placement
     - -351.6 / -4,337
     - flow constraints (scan paths included)
   * - clock tree
     - -475.3 / -23,792; FF -126.5 / -499
     - hold +20.8 SS, +14.7 FF; 4,559 hold buffers; registers 554 to 598 ps at
       SS, banks late by 11 buffers; 48,302 cells, 7,683 um2, SLVT 0.3%
   * - global route
     - not timed
     - no overflow in the final count (1 grid cell at extra iteration 25),
       1,605,539 um of wire, 17.0% of the derated resources used

After the tree the worst endpoints, with the test pins held at 0, are still the
scan paths (-475.3 ps into ``u_bank3/scan_in[0]``, -369.5 ps to
``scan_out[6]``), which stay too long for the 440 ps port budget that sign-off
also gives the scan ports in functional mode even when buffered, then a clock
gate's enable (-437.8 ps) and ``wake_q[0]`` (-211.5 ps, from the bank's
``rsp_valid``). The make was stopped once global route had written its stamp,
so the next build resumes at the route stage.
