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


Sign-off
--------

``signoff run signoff/htm_home.toml -j 9 --record --out
build/signoff/htm_home.run25`` on run top 25's final database and GDS
(``signoff`` 1.6d, checkout of commit c3004d4), the first whole sign-off run
of a routed top of the frozen RTL, 6,274 s: **SIGNOFF OPEN htm_home (not
signed off): 25 passed; open: routing, slack, clocks, electrical**. The
``--record`` step wrote 17 figures to ``runs/signoff.csv`` (setup -0.043737 ns,
hold +0.005243 ns, power 315.44 mW, wire 1,429,080 um). Each group as it
ended:

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, crossings, equiv, coverage, grid,
         parasitics, corners, macros, gatesim, power, rtl, exceptions, constrained, sdc, lvs, ir
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   OPEN  electrical  slew/func/SS: 425 pins over; worst wire33189/A 0.5525 ns (at most 0.32);
                     TT 261, FF 227; shift mode the same
   OPEN  slack       setup/func/SS: -0.043737 ns, req0_valid to _60442_/ENA;
                     11 of 18897 endpoints miss, by 0.05017 ns in all
                     (35 of 36 items pass: hold at FF in both modes among them)
   OPEN  clocks      port_skew/func/SS/clk: 0.084636 ns (at most 0.05555),
                     u_port1.head_data[60]$_DFFE_PP_/CLK at 0.7136, mean 0.629; 53 of 792 port registers over
                     (TT 0.070903 ns on 62, FF 0.068145 ns on 41)
                     slew/func/TT: 62.963 ps (at most 60), g_table_path[1].u_table_path.g_entry[4].entry_q[10]$_DFFE_PP_/CLK;
                     6 of 8487 pins over (shift mode the same)
   IR                VDD 1.63%, VSS 1.88% (at most 2.0%)
   PASS  mutants     2 of 2 (4,228 s)
   OPEN  routing     5 of 8 items pass (no wire on M8 any more); the router's 5 markers:
                     Lef58EolKeepOut/M2 3 and Lef58SpacingEndOfLine/M2 1, _00712_ and net27054 at 308.394 289.242 to 289.260 um;
                     Metal_Spacing/M6 1, net32511 and the keep-out obstruction at 108.989 188.752 um
   PASS  drc         3 of 3 (6,274 s): the deck ran on 410 of the die's 2,048 windows; 443,422 markers
                     lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels, goals
   N/A   faults, record

Against run top 21's sign-off (in parts): hold at FF from -10.0 ps on 13
endpoints to passing; setup at SS from -22.7 ps to -43.7 ps, now on 11
endpoints of which 10 are within 1.1 ps; slew misses from 578 (up to
1.296 ns) to 425 (up to 552.5 ps); clock-pin slew at TT from 83 pins up to
73.4 ps to 6 pins up to 62.96 ps (the tree's clock buffers above 65 ps at
SS, commit cb4956b); port skew from 87.7 ps on 37 registers to 84.6 ps on 53.

The setup miss: the worst path runs from the input ``req0_valid`` through
seven cells, all SLVT already, to the enable of the clock gate ``_60442_``,
whose clock arrives at 467.9 ps, 200 ps before the register that sign-off
takes as the port budget's reference (``core_late_rst_n_q`` at 667.5 ps, the
register nearest the mean arrival of 629 ps). The flow's ECO saw +10.1 ps
because the stage SDC it reads keeps the reference register that the mean
arrival gave when the SDC was first written (``u_table.g_slot[13].age_q[0]``),
not the one that the extracted tree gives; so the ECO did not see these 11
endpoints at all. A Vt swap cannot mend the worst of them; the rest are
within 1.1 ps.


Own checks
----------

On run top 25's final database, with run bank 11's final bank:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-setup`` (both netlists, each bank's SPEF; the functional
       mode's two SDC files)
     - -12.1 ps at slow, TNS -125.6 ps (worst into a bank -8.9 ps,
       ``g_dispatch[7].u_dispatch.valid_q[0]`` to
       ``u_bank7/u_queue.entries[2][68]``; out of a bank +37.3 ps): FAIL
   * - ``make flat-hold``
     - -27.5 ps at fast, TNS -797.5 ps, all out of the banks (worst
       ``u_bank1/u_datapath.rsp_abort[21]`` to
       ``g_arrival[1].u_arrival.abort_q[21]``; into a bank +51.4 ps): FAIL,
       first run on a routed top. See the weakness below.
   * - ``make sim-scan-home``
     - 19 chains, 4,436 shift cycles: PASS (1,985 s)
   * - ``make check-gating``, ``check-vt``, ``check-utilization``,
       ``check-scan-in``, ``check-port-clocks``
     - PASS: gated flops 97.17%, SLVT 2.92% (bank 1.18%), utilization and
       the ten channels as before (11.856 to 11.904 um), every bank's
       ``scan_en`` from the port; the port-clock check reads the bank (mean
       284.7 ps at slow)
   * - ``make power-home`` (activity of the frozen RTL, extracted wires,
       typical corner)
     - full load 19.301 mW of cells (clock 9.246 mW); idle 5.077 mW,
       26.3%, and partial 7.989 mW, 41.4%, against 15% and 40%: FAIL
       (run top 17, older RTL: 30.3% and 45.1%); the clock takes 3.844 of
       the 5.077 mW at idle
   * - ``make power-bank``
     - idle 0.4%, partial 38.7%: PASS (above)
   * - ``make check-ir-scaled HOME_REPORT=build/signoff/htm_home.run25/report.json``
       (with the bank's own drop added)
     - VDD 1.904% at full load, 2.380% at 1.25 times; VSS 2.181% and
       2.726%; at most 3.0%: PASS

A weakness of the flat check, found by timing the flat-hold path with the
bank's timing views in OpenROAD on the same database and SPEF: with the views,
``u_bank1/rsp_abort[21]`` drives 30.9 fF of the top's wire (81.5 ps of slew),
and the path meets hold by 55.7 ps. In the flat session the net that crosses
the bank's pin is driven from inside the bank (``u_bank1/output332``), and
only the bank's part of it (0.5 fF) has parasitics; the top's part is lost
(the script counts 2,886 such drivers, "parasitics on part of their net").
Flat timing therefore understates every path out of a bank: its hold misses
there are not real as measured, and its setup figures there are optimistic.
The script has to join the two parts of each net that crosses a bank pin
before its figures out of the banks can stand; not done.
