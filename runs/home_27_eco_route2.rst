Top 27: second routing ECO on run top 26's first routing ECO
============================================================

Run top 27 goes on from run top 26's first routing ECO (RTL of commit 581f82c,
run bank 11's final views) with the second routing ECO stage of commits
a32700a, af28309 and 169ab89 (``make eco-route2-home``,
``flow/htm_home/eco_extract.tcl``, ``flow/htm_home/eco_hang.tcl``,
``flow/htm_home/eco_route2.tcl``, ``flow/htm_home/eco_route_common.tcl``).
Figures are the flow's unless named as ``signoff``'s. Run top 27 signed off
worse than run top 26 (below); the README's figures stay run top 26's.


Probe: run top 26's sign-off misses
-----------------------------------

A probe on run top 26's final database and sign-off's SS extraction:

- Slew, 262 nets over 320 ps: 121 are driven by bank outputs, 78 by BUFx12f
  and 42 by BUFx16f repeaters in the 11.9 um channel between the bank rows,
  and 21 by cells in the band above the banks. Every such route runs 160 to
  300 um from the channel to the band. It crosses a top-row bank on M6 and M7
  (the banks take M1 to M6), or climbs a vertical channel between banks on M3;
  those channels carry hard placement blockages. Sign-off's extraction gives
  these routes 3.5 to 7.0 kOhm and 35 to 65 fF (``net33186``: 302 um, 65 um of
  it M2, 7.0 kOhm, 60.4 fF, 551.5 ps at ``wire33189/A``). The first routing
  ECO looked for a repeater's point on the straight line or the L-shaped routes
  between the pins. Those lie over the banks, so it left 518 nets as they were.
- Port skew, 70 registers over 55.6 ps: every one is in ``u_port0`` or
  ``u_port1`` (select, head_data and entry registers), behind four clock gates
  (``_60437_``, ``_60438_``, ``_60442_``, ``_60443_``). Each gate drives four
  to five BUFx12 levels, about 190 to 230 ps of insertion. Sign-off's mean is
  the mean of all 8,396 ``clk`` registers (0.6295 ns). The latest register,
  ``u_port1.head_data[60]``, also starts paths with only +17 ps of setup
  slack, so clocking it earlier helps setup as well.
- Setup, worst endpoint: the enable of ``_60442_``. Its path runs from
  ``req0_valid`` 57 um west to ``_48134_`` and back 58 um east to the gate,
  and the gate is clocked 200 ps before the port budget's reference register.
- Flat timing's 24 drivers without parasitics: each is the output buffer of
  the low three bits of a bank's ``rsp_line``, which the top does not read
  (``bank_rsp_line[0..2]`` has no load at the top). They are not a fault of
  the flat SPEF. The check now skips a driver whose net reaches no leaf load.
  On run top 26's views it passes its annotation part (3,040 drivers without
  parasitics, all tie cells, unconnected or unread), still fails setup at
  -75.6 ps, and ``make flat-spef-fault`` still fails as it must.


The second routing ECO
----------------------

Three sessions, each in its own process:

1. ``eco_extract.tcl`` extracts the first ECO's routed database.
2. ``eco_hang.tcl`` gives each clock gate whose enable misses setup at slow
   BUFx12 stages ahead of its clock pin (23.5 ps each, as measured on the
   root's balancing chain). It then hangs each clock leaf buffer whose
   registers come more than 40 ps after the mean at slow on the nearest
   ancestor buffer's net that is early enough. It never goes onto a clock
   gate's own output, and never so far that a register comes more than 40 ps
   before the mean. Buffers left without a load are removed. Done in the ECO's
   own session, these moves made the resizer stop (EST-0104). Once the wires
   were estimated again and the extraction read back, the clock's mean arrival
   read 44 ps earlier after setup repair (dry run 3).
3. ``eco_route2.tcl`` handles the rest:

   - Repeaters stand on each slow net's own route, at the point on the rows
     nearest half the route's resistance, between a quarter and three quarters
     of it. A bank output with no such point gets its repeater at the point
     on the rows nearest its pin.
   - Setup and hold are repaired.
   - The changed nets and the first ECO's marker net are routed again.

From the full run's log (the dry runs read the same):

.. code-block:: text

   first routing ECO, extracted: clk registers at slow -359.0 ps to 88.5 ps about their mean of 670.1 ps; 259 later and 8 earlier than 40.0 ps from it
   clock gate _60442_: enable misses setup by 42.3 ps at slow; 2 BUFx12_ASAP7_75t_L stages ahead of its clock
   clock gate _60447_: enable misses setup by 10.0 ps at slow; 1 BUFx12_ASAP7_75t_L stages ahead of its clock
   25 of 46 late clock leaves of clk hung higher (mean 670.6 ps, target 40.0 ps)
   13 clock buffers left without loads removed
   late clock leaves hung higher: clk registers at slow -358.0 ps to 63.5 ps about their mean of 669.1 ps; 192 later and 8 earlier than 40.0 ps from it
   extracted first routing ECO: setup WNS -3.3 ps TNS -9.6 ps at slow, hold WNS -12.2 ps at fast
   524 nets with 613 pins over 300 ps at slow on the extracted wires
   319 repeaters on the routes (204 near half the resistance, 115 beside a bank's pin); left as they are: 205 nets with no point on the rows
   setup repair: 20 resized (5 up, 15 Vt), 5 pin swaps; setup WNS 5.2 ps TNS 0.0 ps at slow
   hold repair: 5 hold buffers; hold WNS 6.0 ps at fast
   678 nets lose their wires: 677 on new, resized or moved cells or changed by the ECO, 1 more from the router's report (net32511)

With the two gates clocked later, the flow's setup goes from -41.4 ps to
-3.3 ps before any repair. The late leaves of all 70 late port registers move
up by 48 to 122 ps on the session's wires. Their new wires are not yet
extracted there, so the gain is optimistic by the wire to each moved leaf.
The 205 nets left are those whose route has no row point between a quarter
and three quarters, and whose driver is not a bank. They are channel repeaters
whose routes cross a bank or climb a blocked vertical channel.

A setup repair whose last pass read +4.7 ps ended with 131 misses down to
-41.0 ps in dry run 3, when the pins had been moved in the same session. With
the moves in their own session (dry runs 5 to 7 and the full run), its figures
stay as its passes read them.


Detailed route
--------------

14 threads, incremental on the 678 nets:

.. code-block:: text

   pass 0: 19,287 violations, 26 min 53 s, peak 31.0 GB
   pass 1: 612, 32 min 51 s
   pass 2: 227, 3 min 15 s
   pass 3: 15, 2 min 8 s
   pass 4 (guides tiles): 3, 1 min 13 s, peak 37.0 GB
   pass 5 (guides tiles): 3, 41 s
   pass 6 (stubborn tiles): killed for memory at 48.9 GB

Nothing was written. The stage now ends its detailed route after pass 5
(``ECO_ROUTE_END_ITERATION=5``, commit 169ab89) and was run again from the
first ECO's database. The rerun took the same passes to 3 violations after
pass 5 and wrote its result; finishing (``make finish-home``) then ran in
full on the next stop, its first attempt having died with the session.


Sign-off and own checks
-----------------------

``signoff run signoff/htm_home.toml -j 10 --record`` on run top 27 (checkout
of commit 2b55843; longest group DRC, 6,491 s): **SIGNOFF FAIL**, 24 groups
passed; failed: LVS trace; open: routing, slack, clocks, electrical. Run
top 27 is worse than run top 26 in every open group, and its ``--record``
figures were not kept in ``runs/signoff.csv``, which still holds run top 26's.

.. code-block:: text

   slack       setup/func/SS -49.8 ps, u_port0.head_data[58] to g_dispatch[7].u_dispatch.route1_q[13]; 189 of 18897 endpoints miss, 4.022 ns in all
               hold/func/FF -28.7 ps, g_arrival[1].u_arrival.marks_q[21] to u_port0.select0_q[25]/SI; 110 of 18853 miss (SS -3.5 ps on 1, TT -10.0 ps on 14); shift mode the same
   electrical  slew/func/SS 207 pins over 320 ps, worst place29593/A 913.3 ps (TT 184, FF 171)
   clocks      port_skew/func/SS 97.5 ps against 55.6 ps, u_port0.head_data[49] at 727.7 ps against the mean 630.3 ps; 180 of 792 over (TT 85.6 ps on 172, FF 78.6 ps on 177)
   routing     M2 spacing eco2_slew_net_16652645 to u_bank4 at (110.08, 133.43) um; M6 short eco2_slew_net_18152660 to an obstruction at (501.27, 219.54) um; M7 short eco2_slew_net_18152660 to net32861 at (501.26, 175.57) um (3 markers)
   lvs         1 short: eco2_slew_net_18152660 to net32861

It passes DRC on 410 windows, IR (1.634% VDD, 1.881% VSS), power (315.5 mW),
equivalence, the gate-level bench and mutants. The own checks on its views
(``make flat-hold``, ``make flat-setup``, ``make power-home``,
``make sim-scan-home``, ``make check-vt``, ``check-gating``,
``check-utilization``, ``check-port-clocks``, ``check-scan-in``): flat hold
-28.7 ps at fast (TNS -1,283 ps; run top 26: +6.0 ps), flat setup -61.4 ps at
slow (run top 26: -75.6 ps), power ratios 26.4% idle and 41.5% partial (fail,
as before), scan shift on all 19 chains and the other five checks pass.


Diagnosis
---------

Read from sign-off's reports, the flow's finishing report and the final
database:

- Setup: the two BUFx12 stages ahead of ``_60442_`` clock everything behind
  that gate 47 ps later, and nine leaves hung on ``clkbuf_0__33636_`` load it
  with 67 fF (197 ps of slew at the leaves, up to 63 ps of wire at slow) that
  the moves were judged without. The launch of ``u_port0.head_data`` moves
  later, and its paths to the dispatch registers fail. The enable of
  ``_60442_`` itself meets (+4.3 ps at SS, sign-off).
- Hold: the same late capture clock of ``u_port0``: the scan-shift paths into
  ``u_port0``'s registers (``marks_q[21]`` to ``select0_q[25]/SI``, through a
  single hold buffer) miss by up to 28.7 ps at FF. The ECO's hold repair ran
  on the placement's estimate of the moved leaves' wires and saw +6.0 ps.
- Port skew: ``u_port0``'s registers are now the late ones (97.5 ps after the
  mean against 84.0 ps in run top 26), for the same reason.
- Slew: the 115 repeaters beside the banks' output pins made those nets
  worse. From a repeater on the channel's rows the router took the net along
  the channel on M2 and up a vertical channel on M3: ``eco2_slew_net_21452693``
  (from ``u_bank5``'s ``array_rdata[175]``) runs 347 um (54 um M2, 124 um M3)
  for about 130 um between its pins, and reads 913 ps at ``place29593/A``.
  92 of the flow's 361 slew pins are at such repeaters' loads and 34 at their
  own inputs (the stub from the bank's pin, up to 660 ps). The 204 repeaters
  near half the resistance work: 1 of their loads is over 320 ps (332 ps).
- Routing: the 3 markers left after the router's fifth pass are on two of the
  ECO's repeater nets; one is a short, which fails the LVS trace.

Fix (commit bc57558): the clock moves and the bank-pin repeaters are off
(``HOME_ECO_HANG`` and ``HOME_ECO_BANK_PIN_REPEATERS`` in
flow/htm_home/htm_home.mk), and the ECO logs its slack once more after repair
with the first ECO's extraction read back over the nets it still names. A
dry run with both off: 204 repeaters near half the resistance, setup repair
from -42.3 ps to +4.7 ps on its own estimate and -1.2 ps with the extraction
read back, hold +6.0 ps; 433 nets to route again. That is run top 28.
