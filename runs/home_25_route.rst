Top 25: the M6 keep-out seen by the global router, three repair rounds
=====================================================================

Run top 25 goes on from run top 24's tree database (RTL of commit 581f82c,
run bank 11's final views). Figures are the flow's unless named as
``signoff``'s.


Global route
------------

``make route-home`` at commit 3442659 routed globally with the flow of commit
07fd8c6: the banks' M6 keep-out (the 1.08 um strips west and east of each
bank's obstructions, where the bank's M6 supply straps end) moved into
``flow/htm_home/bank_obstructions.tcl``, which the global-route hook sources,
so that the global router's guides keep out of it as the detailed router must.
Global route ended with 0 overflow and 1,605,895 um (run top 24 without the
keep-out at global route: 1,646,554 um). The previous session ended during the
repair rounds.

The build folder survived to the next session. ``make grt-resume-home`` ran
the repair rounds again from the saved unrepaired global routes
(``5_1_grt_unrepaired.odb``), first with the two rounds of run top 24 and,
after the probe below, with three (commit 10d3237).

Probe on run top 24's repaired global routes (``estimate_parasitics
-global_routing`` on its ``5_1_grt.odb``): setup WNS -165.4 ps, TNS -4,689 ps
at SS. The worst path, from ``column_overflowed_q[3]`` to
``u_bank4/overflowed[3]``, runs through a repeater of the second round whose
net had 166.6 ps of wire and a 501 ps slew at its load once routed round the
banks; the rounds estimate a new repeater's nets from the placement until the
round's incremental route. TNS had fallen from -23,194 to -8,980 to -4,689 ps
over the two rounds, so a third round was added (about 10 minutes).

.. code-block:: text

   global routes before repair: setup WNS -231.9 ps TNS -44906.1 ps at slow, hold WNS -24.9 ps at fast
   round 1, global-route parasitics read back: setup WNS -226.0 ps TNS -36353.9 ps at slow, hold WNS -25.5 ps at fast
     275 slew buffers, 56 setup buffers and 348 resized, 71 hold buffers
   after repair round 1: setup WNS -130.1 ps at slow, hold WNS -3.0 ps at fast, 2 clock nets over the slew threshold
   round 2, global-route parasitics read back: setup WNS -124.7 ps TNS -9781.4 ps at slow, hold WNS -2.2 ps at fast
     117 slew misses found, no buffer; 10 setup buffers and 199 resized, 104 hold buffers
   after repair round 2: setup WNS -84.8 ps at slow, hold WNS 6.5 ps at fast, 1 clock nets over the slew threshold
   round 3, global-route parasitics read back: setup WNS -82.7 ps TNS -4119.4 ps at slow, hold WNS 7.8 ps at fast
     117 slew misses found, no buffer; 4 setup buffers and 81 resized, 11 hold buffers
   after repair round 3: setup WNS -84.0 ps at slow, hold WNS 24.2 ps at fast, 1 clock nets over the slew threshold

Probe on the result (same script): setup WNS -84.0 ps, TNS -4,029 ps at SS,
hold +24.2 ps at FF. The worst path ends at the output ``abort_slots[27]``
from ``u_table.g_slot[27].pulse_q``. Violating endpoints by kind: 84 clock-gate
enables, 27 ``u_bank*/in_line``, 26 ``u_bank*/overflowed``, 21 each of
``u_bank*/in_older``, the dispatch route registers and the ports'
``head_requester_age``, 16 ``abort_slots``.

What the third round shows, read from its log: setup repair reported every
endpoint met (+0.055 ps) after 81 resizes and 4 buffers, yet the slack on the
global routes after the round was -84.0 ps, as before it. A cell that the
repair resizes or buffers has its nets estimated again from the placement, so
the repair judges the nets it touches on wires without the detours round the
banks; rounds after the third would repeat that. The 117 slew misses that
``repair_design`` found in rounds 2 and 3 got no buffer for the same reason:
on the placement's estimate their nets need none. 246 pins stay over the
320 ps slew limit on the global routes (up to 564.2 ps at ``wire41311/A``;
the banks' ``overflowed`` inputs at up to 513.9 ps).

A fault in the make rule: ``grt-resume-home`` wrote the stage's stamp without
the stage's flow option ``HOME_BANK_LEF`` (added to the stage rule in commit
8fb1205), so ``make route-home`` after the resume started global route again;
it was stopped within a minute, before it wrote a result. Commit 40d89ff keeps
the options in one variable for both rules, and the stamp was written again
with it.


Detailed route
--------------

``make route-home`` at commit 40d89ff (14 threads,
``DETAILED_ROUTE_END_ITERATION=12``), started at the end of the resume.
The router's count after each pass (0 to 5 optimization, then the guide-tile
and later passes up to the stage's limit):

.. code-block:: text

   41,751 / 9,846 / 8,104 / 566 / 170 / 75 / 46 / 44 / 42 / 41 / 26 / 26 / 5
   detailed route 2 h 15 min 58 s (peak 27.8 GB), stage 2 h 22 min
   wire 1,429,080 um (M2 269,059, M3 283,633, M4 284,324, M5 168,961, M6 142,347, M7 280,754; M8 and M9 0)
   891,439 vias

Run top 24, with the M1 to M6 keep-out for the detailed router alone, had
857,528 after pass 0 and 2,698 after its last; the M6-only keep-out that the
global router also sees routes as run top 21 did. Pass 5's 75 markers
(``5_route_drc.rpt-5.rpt``) were of two kinds: shorts and spacing among the
top's own nets on M2 to M4 in one crowded spot of the north band at about
(308 to 312, 287 to 291) um, and M6 wires of the west band that ended inside
the keep-out strip of ``u_bank4`` (x 109.0 to 109.9 um). The five that remain
(``5_route_drc.rpt``):

.. code-block:: text

   M2 end-of-line spacing and keep-out (4 markers, one place): nets _00712_ and net27054 at (308.381, 289.242) um
   M6 spacing to the keep-out obstruction: net32511 at (108.971 to 109.008, 188.736) um, west of u_bank4's edge

The keep-out is an obstruction of the top's own, not a shape of the layout;
sign-off's DRC judges what the GDS holds.


The bank's power ratios on the frozen RTL
-----------------------------------------

``make power-bank`` in this session, with the activity of the three bench runs
rebuilt from the present RTL (commit 581f82c) and run bank 11's final bank
with its extracted wires (typical corner), over the eight banks:

.. code-block:: text

   level workload: cells 36.989 mW, macros 122.693 mW
   PASS idle: cells 0.158 mW, 0.4% of full load (limit 15%); macros 6.187 mW
   PASS partial: cells 14.326 mW, 38.7% of full load (limit 40%); macros 91.785 mW
   POWER PASS

The figure of 45.3% before came from the final banks of runs bank 7 and bank 8
with the activity of earlier RTL (record "Power 8: bank wake"). The RTL has
changed since in the banks' responses and reset (landing in registers) and in
the array results (landing per bank); which change moved the ratio was not
analysed.


ECO and finishing
-----------------

``make finish-home`` at commit 40d89ff (ECO stage of commit 2d98ee4 with the
banks' master, then fill, final report and GDS merge), 36 minutes:

.. code-block:: text

   routed, extracted: setup WNS -137.1 ps TNS -26802.0 ps at slow, hold WNS 4.3 ps at fast
   388 drivers of pins over the slew limit take the fastest Vt
   932 cells swapped to a faster Vt
   after the ECO, same wires: setup WNS 10.1 ps TNS 0.0 ps at slow, hold WNS 4.3 ps at fast
   hold step: 0 endpoints under its margin, 0 cells slowed
   8 banks take the master of build/htm_bank/htm_bank.lef

``make report-home STAGE=6_final`` (the flow's SPEF; its SDC has no
exception for the banks' ``scan_in``, hence -32.7 ps at slow on that path):

.. code-block:: text

   slow  setup WNS -32.7 ps  TNS -32.7 ps  hold WNS 5.7 ps
   fast  setup WNS 130.7 ps  TNS 0.0 ps    hold WNS 3.1 ps
   cells: 24031 logic, 8487 flops, 426 clock gates, 31015 buffers, 8 macros, 254524 taps and fill
   Vt: RVT 75.2%, LVT 21.9%, SLVT 2.9% of 63959 cells; standard cell area 9473 um2
   slow  mean register clock arrival 629.0 ps

The layout picture of the final top is ``home_25_final.png`` (this stage's
report).

.. image:: home_25_final.png
