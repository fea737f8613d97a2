Top 21 and 22: the routed top at sign-off
=========================================

Run top 21 (the present RTL, commit 581f82c, routed with the global-route
stage of commit fe9211c) was the first routed top of the frozen RTL to reach
sign-off; run top 22 is the same tree database routed with the global-route
stage of commit 0ebb9d0 (the vertical channels' M2 and M3 cut to a tenth for
the global router) and finished with the ECO and finishing of this record's
commits. Figures are ``signoff`` 1.6d's unless named as the flow's.


Run top 21: finishing
---------------------

The GDS merge of run top 21 stopped twice: KLayout reads every LEF in the
DEF's folder, and the top's build folder held two copies that the stages hash
for their inputs, the bank's outline (``bank_outline.lef``, a second MACRO
htm_bank: "Duplicate MACRO name") and its obstructions alone
(``bank_obstructions.lef``, not a LEF: "Unexpected end of file"). From commit
ba906ab the finishing stage sets both aside while it runs (the floorplan rule
writes them again at every ``make``). Run top 21's GDS was merged by hand with
them set aside (45 s).


Run top 21: sign-off
--------------------

``signoff run signoff/htm_home.toml -D results=... -j 6 --record`` on run
top 21's final database and GDS. The run was stopped at 1,699 s, when it and
run top 22's detailed route together came within 7 GB of the machine's
memory (the detailed route at 17.6 GB and growing, sign-off's own process at
14.1 GB); the groups it had ended:

.. code-block:: text

   PASS  size, design, structure, placement, crossings, equiv, parasitics,
         corners, coverage, bench, grid, power, gatesim, rtl, lock
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   OPEN  electrical   slew/func/SS: 578 pins over; worst wire34856/A 1.296 ns (at most 0.32)
                      (TT 415 pins, FF 432; shift mode the same)
   OPEN  slack        setup/func/SS: -0.214 ns, scan_head_15/QN to u_bank7/scan_in[1];
                      85 of 18913 endpoints miss, by 1.758 ns in all
                      hold/func/FF and hold/shift/FF: -0.010044 ns,
                      u_port0.select0_q[2]$_DFFE_PP_/QN to wake_q[2]$_DFF_P_/D; 13 endpoints, 47.7 ps in all
   FAIL  macros       lef/htm_bank: 12 differences from the LEF that the layout was made with:
                      the obstructions on LVTN, LVTP, RVTN, RVTP, M1 and 7 more

``ir`` and ``clocks`` ran after it on their own (``--only ir,clocks -j 2``):

.. code-block:: text

   FAIL  ir      nothing fails under the pending row htm_home:ir: remove the row
                 (VDD 1.63%, VSS 1.88% against 2.0%; run top 17: 2.258% and 2.171%)
   OPEN  clocks  port_skew/func/SS/clk: 0.087689 ns (at most 0.05555),
                 g_arrival[2].u_arrival.g_port[1].credit_q$_DFFE_PP_/CLK at 0.7425, mean 0.6548;
                 37 of 790 port registers over (TT 33, FF 46)
                 slew/func/TT: 73.353 ps (at most 60),
                 g_table_path[0].u_table_path.g_entry[0].entry_q[20]$_DFFE_PP_/CLK; 83 of 8487 pins over

``routing``, ``mutants`` and the other groups did not run on run top 21 (a
``routing`` tile session alone took 9.2 GB beside the detailed route, and was
stopped); ``drc`` was run on its own after them (below).

What each miss was, and what was done:

- **macros.** The top's database carried the bank's master as it stood at the
  top's floorplan; the bank's ECO (run bank 9) moved its abstract's
  obstructions (lower edge 1.057 um to 0.469 um, SLVT implant layers added).
  The routing stage had already added the difference as blockages over the
  banks. From commit 2d98ee4 the top's ECO stage reads the bank's present LEF
  as a library of its own, gives every bank that master (same size and pin
  shapes, checked) and removes the old one
  (``flow/htm_home/bank_master.tcl``). On a copy of run top 21's ECO
  database: ``PASS macros 7 of 7``.
- **setup to the banks' scan_in.** The worst path runs from a head flop at
  the west edge, clocked at 0.735 ns by the register tree, over 0.85 ns of
  buffered wire to ``u_bank7/scan_in[1]``, whose bank clock arrives at
  0.296 ns plus a period. The flow drops setup to these pins from global
  route on (flow/htm_home/grt_pre.tcl), on the grounds that the sign-off
  holds them at 0 in the functional mode; it does so only for equivalence
  (the ``[[inserted]]`` entry), not for timing, and the banks' timing views
  keep an unconditional setup arc on ``scan_in``. From commit b39a298 the
  functional mode reads a second SDC with that exception
  (``constraints/htm_home/func_bank_scan.sdc``), proved by ``make
  check-scan-in``: in the bank, each ``scan_in`` reaches only the SI pin of a
  scan flop whose SE comes from ``scan_en`` (the kit's next-state function
  evaluated for each flop master), and at the top every bank's ``scan_en`` is
  the port's; ``make check-scan-in-fault`` (one SE moved to ``test_mode``)
  fails. With it, run top 21's functional setup at SS is -22.7 ps (a second
  partial sign-off, ``--only slack,...``, stopped after timing for memory;
  worst slack from its reports), the flow's own figure after the ECO.
- **hold.** The 13 endpoints are registers clocked 120 to 160 ps after their
  launching flops: ``wake_q[2]`` at 506.9 ps at FF behind a leaf buffer with
  107 ps of wire, launched at 385.6 ps; the ``credit_q`` registers of
  ``g_arrival`` behind nine hold buffers already. From commit 2d98ee4 the
  top's ECO slows data cells on hold misses to their next Vt where setup
  keeps 30 ps (``flow/htm_home/eco_hold.tcl``). On run top 21's extraction it
  slowed 7 cells, 13 to 11 endpoints, worst -10.0 ps unchanged (12 ps of
  margin instead of 30 gave the same): the paths left are all RVT, and their
  launching flops are on setup-critical paths. Mending them needs delay
  cells and new wires, or a tree that clocks those registers earlier.
- **clocks.** The late port registers are the same registers (47 sinks over
  the mean plus 55.5 ps at SS: 22 of ``u_port1.select0_q``, 11 ``credit_q``
  of ``g_arrival``, 4 ``wake_q``, 4 ``bank_rst_n_q``), all behind leaf
  buffers with long wires (``clkbuf_leaf_27_clk_regs``: 107 ps at FF for a
  BUFx12 with 15 fF, most of it wire). A Vt swap of a leaf buffer would not
  shorten its wire, and the ECO's swaps up to the clock port move every
  register alike; neither was tried. Not mended.
- **slew.** 578 pins at SS, from the global router's detours (record
  [home_21_repair_before_route](home_21_repair_before_route.rst)); run top 22
  is the answer in hand.

Own checks on run top 21's final database (with the final bank of run bank
9):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-setup`` (both netlists, each bank's SPEF; the functional
       mode's two SDC files)
     - -19.5 ps at slow, TNS -204.8 ps (worst into a bank -16.9 ps,
       ``column_retiring_q[12]`` to ``u_bank2/retiring_q[12]``; out of a bank
       +26.9 ps): FAIL. With the exception written with -to, flat timing
       kept the head flops' paths through the banks' pins (-236.1 ps from
       ``scan_head_15``), hence -through (commit caca430). Hold was not run.
   * - ``make sim-scan-home``
     - 19 chains shift, 4,436 cycles: PASS (24 min 48 s)
   * - ``make check-gating``, ``check-vt``, ``check-utilization``,
       ``check-port-clocks``, ``check-scan-in``
     - PASS: gated flops 97.17%, SLVT 4.53% after the ECO's swaps, channels
       11.856 to 11.904 um, port registers' mean insertion 284.7 ps at slow;
       every bank's ``scan_en`` from the port


Run top 22: detailed route and ECO
----------------------------------

Run top 22 went on from its repaired global routes (0 overflow, 227 pins over
the slew limit) with the route, ECO and finishing stages of commit 2d98ee4.
The figures below were read from the stages' logs while the run was on; the
build folder that held the run, its logs and its databases was lost with its
machine before finishing had ended, so none of them can be shown again here
and sign-off did not run on it.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route (12 passes at most, eight threads)
     - 4 h 12 min, peak 25.7 GB; **6 violations** left: M6 shorts of three
       signal nets with the banks' obstructions and supply straps at the
       edges of ``u_bank4`` (net41646, about x 110.1, y 144.3 um) and
       ``u_bank5`` (net25119 and net40678, about x 357.3, y 243.7 to
       244.1 um)
   * - Vt-swap ECO, extracted wires
     - before: setup -152.7 ps at slow (TNS -39,165 ps), hold -1.3 ps at
       fast; 504 drivers of pins over the slew limit to SLVT and 1,132
       swaps in all; after: setup +10.2 ps (TNS 0) at slow, hold -8.8 ps
       at fast on 4 endpoints, 3 after the hold step's swap of one cell
   * - the banks' master (commit 2d98ee4)
     - applied to the eight banks

The six shorts had stayed through the router's last passes. The script
``flow/htm_home/route_fix.tcl`` (removes the wires of the nets in the router's
report and routes them again, keeping every other route) was being probed on
the routed database when the machine was lost; it has no result, and is not
part of the flow.


Rebuild from an empty build folder (run bank 10, run top 23)
-------------------------------------------------------------

With the build folder gone, ``make abstract-bank`` rebuilt the bank from an
empty folder at commit 0d58862 (run bank 10): the Vt-swap ECO reads setup
-24.6 ps before and +10.7 ps after at slow, hold +9.6 ps at fast, 137 swaps,
the figures of runs bank 8 and 9. ``signoff run signoff/htm_bank.toml -j 6``
on it: SIGNOFF PASS, 28 checks passed (setup +10.7 ps, hold +9.6 ps, power
37.27 mW). ``make route-home`` then started run top 23
on the same commit, the first top of the frozen RTL built in one go from
synthesis with the present flow.
