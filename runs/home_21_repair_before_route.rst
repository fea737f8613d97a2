Top 21: long wires, setup and hold repaired before global route
=================================================================

Run top 21 goes on from run top 20's clock-tree database (RTL of commit
581f82c, run bank 9's final views) with a new global-route stage. Run top 20's
repair on the global routes had not ended (record "Top 20"): each repeater
that ``repair_design`` made on a long net had the global router route its nets
again. Run top 21 moves that work before the global route.

Diagnosis on the tree's database
--------------------------------

Read on the placement's estimate (a probe on ``4_cts.odb``), the tree's
database had 14 pins over the 320 ps slew limit (``u_bank4/in_line[1]``
605.5 ps) and 1,259 signal nets with a bounding box over 150 um (up to
341 um); 43,941 nets were under 50 um. ``repair_design -max_wire_length 150``
buffered 1,231 long wires with 1,246 buffers in 22 s.

Detailed placement of those buffers had not finished after 13 minutes (two
attempts, stopped). The resizer puts repeaters along each net's Steiner tree,
which at the top runs over the banks and over the vertical channels, where
there are no rows; detailed placement, with the top's window of 1,200 um,
searched outward from each of them. ``flow/htm_home/onto_rows.tcl`` now moves
every cell whose origin lies over a bank (with its 2 um halo) or under a hard
blockage to the nearest point of the nearest row first: 1,259 cells moved in
2 s, and detailed placement then took 3 s (largest displacement 4.9 um).

The worst setup endpoints after that repair were the bank chains' ``scan_in``
pins (``u_bank7/scan_in[1]`` -253.3 ps, from ``scan_head_15`` at the west edge
through 15 buffers and about 550 um). The flow times the functional and shift
paths together at the functional clock, but sign-off holds
``u_bank*/scan_in`` at 0 in the functional mode (its ``[[inserted]]`` entry:
the head flop's output is constant outside shift) and times them at the
10 ns shift clock in the shift mode. A probe's setup repair spent its passes
on them. From global route on, the flow drops their setup check
(``set_false_path -setup`` in ``flow/htm_home/grt_pre.tcl``, which the stage
writes into its SDC for the later stages); their hold check stays.

What the global-route stage does now
------------------------------------

Before global route, on the placement's estimate (``flow/htm_home/grt_pre.tcl``,
commit 2e4da89):

::

    repair_design -max_wire_length 150 -slew_margin 10: 1,612 buffers in 1,244 nets (232 slew misses with the margin, 1,231 long wires)
    [INFO FLW-0985] 1259 cells moved from over the banks and channels onto the nearest row
    repair_design, second round after legalization: 78 buffers in 78 nets
    [INFO FLW-0985] 76 cells moved from over the banks and channels onto the nearest row
    [INFO FLW-0983] before global route, after the long-wire repair: setup WNS -155.8 ps TNS -9698.7 ps at slow, hold WNS 14.8 ps at fast
    repair_timing -setup -setup_margin 20: 295 endpoints; 477 cells resized (384 to another Vt), 35 buffers, 14 pin swaps; worst slack +20.0 ps
    repair_timing -hold -hold_margin 30: 6,350 endpoints; 391 hold buffers
    [INFO FLW-0986] before global route, after setup and hold repair: setup WNS -4.8 ps TNS -5.1 ps at slow, hold WNS 28.6 ps at fast
    Took 1529 seconds: source flow/htm_home/grt_pre.tcl

Global route
------------

The global route itself (commit 2e4da89) reached no overflow after 26 extra
iterations in 68 minutes (1,717,786 um, 661,137 vias, 62,951 nets; M2 23.0%,
M3 21.2%, M4 22.2%, M5 15.7%, M6 18.3%, M7 9.4% of the router's resources),
against 1,639,577 um in 56 to 70 minutes for run top 20. Its hook saves the
routes before any repair as ``5_1_grt_unrepaired.odb``.

On the global routes the placement's figures did not hold::

    [INFO FLW-0984] global routes before repair: setup WNS -444.3 ps TNS -44075.8 ps at slow, hold WNS -50.5 ps at fast

with 1,784 pins over the 320 ps slew limit, up to 1.58 ns. The worst nets
join the spine to the north band (pins at y = 126 to 131 um and 252 to
256 um). Their global routes are three to four times their bounding boxes:

.. list-table::
   :header-rows: 1

   * - net
     - bounding box (um)
     - global route (um)
     - M3 (um)
     - M7 (um)
   * - ``bank_array_rdata[165]`` (to ``place31443``)
     - 185.9
     - 521.6
     - 217.2
     - 59.9
   * - ``net34388`` (to ``wire41268``)
     - 143.5
     - 447.5
     - 220.0
     - 32.5
   * - ``net40637`` (to ``u_bank5/in_slot[3]``)
     - 150.9
     - 525.0
     - 198.9
     - 87.2
   * - ``net35028`` (to ``wire35031``)
     - 135.6
     - 475.4
     - 172.1
     - 83.2

Each takes about 200 um of M3 (36 ohm/um in the platform's figures) where
its crossing over a bank on M7 (12.5 ohm/um) would be about 125 um: the
routes climb through the vertical channels beside the banks, on the lowest
vertical layer, and the placement's estimate, a Steiner tree over the banks,
sees none of it. Run top 17's 1.6 ns slews after routing had the same cause.

The hook's first form repaired on the live global-route parasitics (commit
7f361b8). Its ``repair_design`` passed 59,000 of 64,000 nets in 16 minutes and
then made about one repeater in 4 s; two stack samples showed each repeater
in ``resizeToTargetSlew``, ``ensureWireParasitic``,
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::run``, in FastRoute's
congestion bookkeeping over the whole grid (``check2DEdgesUsage``,
``updateCongestionHistory``), although the reroutes ran 3 congestion
iterations instead of 30. It was stopped before its setup repair.

The hook now (commit f90393b) writes the global routes' parasitics as SPEF,
reads them back for each corner under the placement's estimator, and repairs
clock slew, design rules, setup (to 0) and hold (to 10 ps) against them; the
changed nets are estimated from the placement and routed in one incremental
route at the end. ``make grt-resume-home`` (``flow/htm_home/grt_resume.tcl``)
runs that end of the stage again from the saved routes, without routing again,
and writes the stage's stamp as the stage rule does. One round::

    [INFO FLW-0988] global-route parasitics read back: setup WNS -438.8 ps TNS -36451.0 ps at slow, hold WNS -51.3 ps at fast
    [INFO FLW-0981] 12 clock nets over 80 ps at slow, each given clock buffers
    repair_design: 1,167 slew misses, 584 buffers, 7 cells resized (about a minute)
    [INFO FLW-0985] 458 cells moved from over the banks and channels onto the nearest row
    repair_timing -setup: 778 endpoints; 36 buffers removed, 41 inserted, 246 cells resized (219 to another Vt), 1 clone; worst slack +0.2 ps on the snapshot
    repair_timing -hold: 426 endpoints, 198 hold buffers
    [INFO FLW-0982] after repair: setup WNS -349.1 ps at slow, hold WNS -17.3 ps at fast, 1 clock nets over the slew threshold

with 485 pins over the slew limit on the new global routes, up to 2.1 ns on
bank inputs (``u_bank0/array_wdata[19]``): the nets that the round made or
changed were estimated from the placement until its incremental route took
them round the banks again. The TNS read back from the SPEF (-36,451 ps)
differs from the live estimate's (-44,076 ps) while the worst slack agrees
within 6 ps; the cause was not looked into. The hook now repairs in rounds
(commit fe9211c, two rounds), each on a snapshot of the routes that the
previous round left.

Run top 21's global-route stage ended with ``make grt-resume-home`` at commit
fe9211c, two rounds from the saved routes. The first round repeated the
figures above exactly; the second::

    [INFO FLW-0988] round 2, global-route parasitics read back: setup WNS -343.7 ps TNS -10240.8 ps at slow, hold WNS -16.3 ps at fast
    [INFO FLW-0981] round 2: 12 clock nets over 80 ps at slow, each given clock buffers
    repair_design: 351 slew misses found, 9 buffers inserted
    repair_timing -setup: 231 endpoints; 13 buffers removed, 11 inserted, 126 cells resized (81 to another Vt), 2 clones
    repair_timing -hold: 172 endpoints, 170 hold buffers
    [INFO FLW-0982] after repair round 2: setup WNS -178.5 ps at slow, hold WNS 1.2 ps at fast, 1 clock nets over the slew threshold
    [INFO FLW-0961] M8 blockage removed after global route; signal layers M2 to M7

464 pins stay over the slew limit (up to 1.55 ns, ``u_bank5/in_slot[3]``).
``repair_design`` found the misses of the read-back nets but buffered few of
them: it rebuilds a net from its Steiner tree over the placement, which for
these nets is short, so the detour in the channel that the global route
takes is not what it repairs. The stage's inputs changed while it ran (the
hook's margins, then the snapshot and the rounds), and the stamp that
``make grt-resume-home`` wrote is that of commit fe9211c, whose hook and
settings made the database that detailed routing took: the global route
itself and the repair before it ran at commit 2e4da89, whose files for those
steps are the same.

Channels on the global router's low layers
------------------------------------------

The detours come from the router: the vertical channels are hard placement
blockages but hold every routing layer, and a crossing between the spine and
the north band routed in a channel takes its lowest free vertical layer, M3.
Two probes routed again from the saved routes' database (4 threads, while the
repair ran):

.. list-table::
   :header-rows: 1

   * - global route
     - time
     - wire (um)
     - setup before repair (ps)
     - TNS (ps)
     - hold at FF (ps)
     - pins over the slew limit
   * - as in run top 21
     - 68 min
     - 1,717,786
     - -444.3
     - -44,076
     - -50.5
     - 1,784
   * - channels' M2 and M3 at a tenth
     - 36 min
     - 1,623,880
     - -206.0
     - -23,021
     - -59.7
     - 1,022
   * - ``-resistance_aware``
     - 92 min
     - 1,665,255
     - -21.3
     - -447
     - +6.6
     - 1,380

With the channels cut, the four nets of the table above took 132 to 235 um,
119 to 128 um of it on M7 over the banks. The resistance-aware router moved
the timing-critical nets onto M7 (``net40637`` to ``u_bank5/in_slot[3]``
142 um, 121 um of it on M7) and left the others on their detours
(``bank_array_rdata[165]`` still 521.6 um, 225.2 um on M3): its slack before
repair is far better, its slew misses barely fewer, and it took the longest.
The two act on different nets and were not tried together. The figures are
before any repair; the times are of single-threaded global routes sharing
the machine with the repair and the detailed route. Commit 65116a9 sets that for the
global router (``flow/htm_home/grt_layers.tcl``, ``HOME_GRT_CHANNEL_LAYERS``
and ``HOME_GRT_CHANNEL_ADJUSTMENT``). Run top 21 itself was not routed again
with it.

Run top 22: the global-route stage with the channels
----------------------------------------------------

Run top 22 ran the whole global-route stage of commit 65116a9 from run top
20's tree database, in a build folder of its own beside run top 21's detailed
route. Its repair before global route repeated run top 21's figures exactly
(FLW-0983 -155.8 ps, FLW-0986 -4.8 ps and +28.6 ps at FF); its global route
repeated the probe's (1,623,880 um in 36 minutes 39 seconds, 0 overflow,
-206.0 ps before repair). The hook's first round then stopped in the setup
repair::

    [ERROR GRT-0013] Net net50460 is not present in FastRouteCore structures when trying to merge with net net25920

Removing a buffer merges its two nets inside the round's incremental route,
and one of them had been made in the same round and had no route yet. The
setup repair of the rounds now skips buffer removal (commit 0ebb9d0), and
``make grt-resume-home`` finished the stage from the saved routes:

.. list-table::
   :header-rows: 1

   * - after
     - run top 21 (commit fe9211c)
     - run top 22 (commit 0ebb9d0)
   * - global route, before repair
     - -444.3 ps, TNS -44,076 ps; hold -50.5 ps; 1,784 slew misses
     - -206.0 ps, TNS -23,021 ps; hold -59.7 ps; 1,022 slew misses
   * - round 1
     - -349.1 ps; hold -17.3 ps; 485 slew misses
     - -108.5 ps; hold -26.3 ps; 227 slew misses
   * - round 2
     - -178.5 ps; hold +1.2 ps; 464 slew misses (up to 1.55 ns)
     - -93.2 ps; hold +0.5 ps; 227 slew misses (up to 783 ps, ``u_bank4/in_line[1]``)

Round 1 of run top 22 buffered 677 slew misses with 421 buffers, repaired
471 setup endpoints (31 buffers, 187 cells resized) and 492 hold endpoints
(154 hold buffers); round 2 found 172 slew misses and buffered none of them,
repaired 191 setup endpoints and added 108 hold buffers. No clock net was
over 80 ps at SS after either round.

Run top 22's remaining slew misses (a probe on its global routes, the twelve
worst) are again crossings between the spine and the north band, now over
the west column: ``net42128`` from (164, 126) to (164, 254) um took 264.5 um,
124.8 um of M2 and 139.7 um of M3, out to the west band, whose M2 and M3 are
not cut, and up it; ``net35052`` and ``net41646`` likewise. The three inputs
``u_bank4/in_line[0..2]`` come from the west band's north end (about 280 um
to the bank pin, 290 to 340 um routed on M2 and M3, up to 783 ps). What is
left calls for steering long vertical runs off M3 over the whole core (or the
resistance-aware router for them), or for buffering along the routed path;
the repair rounds do neither. Run top 22 was not routed in detail:
the machine's memory holds one detailed route of the top at a time (run top
17 peaked at 24.4 GB), and run top 21's was running.


Detailed route
--------------

``make finish-home`` (detailed route, timing ECO, finishing) started on this
database at 18:46 with eight threads. The detailed router reached 0
violations after 7 passes (74,093 after the first, 22 after the sixth) in
3 hours 48 minutes, peak 24.9 GB (run top 17: 9 passes, about 2 hours). The
ECO stage's extraction of the routed wires, against run top 17's::

    run top 21: [INFO FLW-0961] routed, extracted: setup WNS -141.3 ps TNS -31601.5 ps at slow, hold WNS -6.4 ps at fast
    run top 17: [INFO FLW-0961] routed, extracted: setup WNS -607.3 ps TNS -177321.7 ps at slow, hold WNS -40.3 ps at fast

with 1,224 pins over the slew limit (up to 1.41 ns, ``u_bank5/in_slot[3]``)
against 2,968; 685 slew drivers took the fastest Vt. These are the flow's
figures (its SDC, both modes together, the banks' ``scan_in`` setup
dropped), not sign-off's. The ECO's setup repair by Vt swaps alone (commit
fe9211c's ``ECO_REPAIR_htm_home = 1``) then gave, on the same wires::

    [INFO FLW-0965] 1262 cells swapped to a faster Vt
    [INFO FLW-0961] after the ECO, same wires: setup WNS -22.7 ps TNS -45.2 ps at slow, hold WNS -10.0 ps at fast

(989 endpoints repaired, 596 of the swaps from the repair, the rest slew
drivers; RSZ-0062: not every setup miss repaired). Finishing and sign-off had
not ended when this record was written.
