Run bank 13 and run top 33: the victim-buffer mend
==================================================

Commit 7cfbfb1 keeps a victim-buffer entry valid from the cycle its drain issues to the drain's
release. Before it, an entry whose last slot started retiring in the issuing cycle was freed at
that edge, the next victim filled it, and the old drain's release cleared the new entry, so that
victim's slots never reached the signature rows. The bench's ``hazards`` run has the case in every
bank; before the mend it fails in banks 1, 4 and 7, and after it all twelve bench runs pass.

Run bank 13
-----------

The bank flow from synthesis (build at commit 4b8f5ab, ``make abstract-bank`` on 8 threads):

- 62 min from synthesis to the views; detailed route 46 min with 0 violations, 218,274 um.
- Extracted after detailed route: setup -17.4 ps (TNS -28.7 ps), hold +12.5 ps. The Vt-swap ECO
  moved 87 cells to a faster Vt.
- ``signoff run signoff/htm_bank.toml -j 3 --record`` at commit 42d3461: SIGNOFF PASS, 27
  checks, 1,804 s. Setup +12.0 ps at SS, hold +8.4 ps at FF, power 37.011 mW, 20,294 cells at
  synthesis (run bank 12: 19,602), 3,448.9 um2 of cells.
- The bank's clock insertion delay at SS, from its timing view, is 263 ps (run bank 12: 281 ps).
- The pins on the bank's north edge are placed by the pin placer after global placement, which
  follows the netlist: their order differs from run bank 12's (1,708 lines of the abstract differ).
  The top's floorplan follows the bank's pins, so the top is laid out again from its floorplan
  (run top 33), and run top 32's routed database is not used with this bank.

Run top 32's first routing ECO, detailed route in sessions of its own
----------------------------------------------------------------------

Before run bank 13 moved the bank's pins, run top 32's first routing ECO
(``make eco-route-home``, commit 4b8f5ab) was run again from ``5_6_eco.odb``, with the detailed
route in OpenROAD sessions of its own (``flow/htm_home/eco_detailed_route.tcl``):

- The repair before the route gave the same figures as before: 126 repeaters, 10 clock nets
  given clock buffers, +5.0 ps setup and +3.4 ps hold on the estimate, 434 nets without wires.
- Attempt 1 stopped with DRT-1231 at the start of the router's first pass, on the SE pin of
  ``g_arrival[6].u_arrival.g_port[0].entry_status_q[8]`` (net ``net32117``).
- Attempt 2, with that net's wires destroyed, stopped with DRT-1231 at the end of the first pass
  (18 min), on the SE pin of ``g_arrival[0].u_arrival.g_port[0].entry_status_q[1]``
  (``net32059``). Neither flop nor any cell beside it was moved or changed by the ECO.
- Attempt 3, with both nets' wires destroyed, routed: 16,874 violations after the first pass,
  then 1,990, 1,198, 282, 147, 106, 67, 64 and 64. It was stopped in its tenth pass, at
  28 GB, to give the memory to run top 33's detailed route, since that layout replaces this one.
  The retry in one session of the earlier run had ended with 20,652 markers after twelve passes.

Run top 33
----------

The top's RTL (commit 37dac9f) did not change, and its synthesized netlist with the new bank RTL
is byte-identical to run top 32's. Run bank 13's pins lie in another order, so the top was laid
out again from its floorplan with run bank 13's views (``make eco-home`` at commit 42d3461, in a
build folder of its own, the bank's folder shared):

- Placement: -108.87 ps (TNS -500.2 ps), against the goal of -56 ps (run top 32: +0.31 ps). The
  worst path runs from ``u_table.g_slot[19].pulse_q`` to the output ``abort_slots[19]``: the
  register's QN drives 15.7 fF at 250 ps of slew, and the path arrives at 576.9 ps against
  468.0 ps required (610 ps of output budget).
- Tree: 6,849 hold buffers (run top 32: 6,336). The banks' clock pins can be reached at 322 ps
  at the earliest, against the 267 ps that run bank 13's 263 ps insertion asks, so the top's
  registers are delayed by three buffers at the port: 542 to 595 ps at SS (mean 579 ps), 333 to
  375 ps at FF.
- Before global route: -113.5 ps after the long-wire repair, -4.6 ps and +28.8 ps hold after
  setup and hold repair.
- Global route: no overflow, 1,589,812 um; the stage took 32.5 min. Before repair -193.0 ps
  (TNS -8,638.7 ps) and hold -38.4 ps; after the three rounds -194.2 / +8.7, -146.0 / -19.3
  and -57.4 / +17.6 ps (run top 32: -151.5 / -30.0 ps).
- Detailed route: 1 h 24 min 39 s on 14 threads, 30.0 GB peak, 1,447,001 um. The violations
  after each of the twelve passes: 54,473, 16,981, 13,953, 1,384, 389, 81, 19, 16, 16, 6, 6, 6.
  The 6 markers are 3 shorts, 2 metal spacings and one end-of-line spacing.
- Extracted: setup -165.3 ps (TNS -23,322.6 ps), hold +8.7 ps (run top 32: -215.2 ps and
  -36.4 ps).
- Vt-swap ECO: 1,469 swaps, 688 of them drivers of pins over the slew limit. Its session read
  -18.8 ps (TNS -34.8 ps) on the same wires. The hold step, which reads the constraints again,
  reads -33.7 ps (TNS -78.4 ps) and +7.6 ps hold on 0 endpoints, so no cell was slowed.

The layout after the Vt-swap ECO (``make report-home STAGE=5_6_eco NUM_CORES=1``):

.. image:: home_33_route.png

First routing ECO (``make eco-route-home``, commit 42d3461):

- Read again on the extracted wires: -33.7 ps (TNS -78.4 ps) and +7.6 ps hold. 915 nets with
  1,203 pins over 300 ps of slew; 113 repeaters half way to the far pins, 801 nets with no row
  point near their middle; 7 clock nets given clock buffers. After repair on the estimate:
  +5.1 ps setup and +7.6 ps hold. 263 nets lost their wires (2 of them from the router's report).
- Detailed route attempt 1 stopped with DRT-1231 at the start of the first pass, on the SE pin
  of ``array_done_q[6]``, a flop that the ECO did not move, on ``net31789``, a 52-pin leaf net of
  the scan enable. The detailed router raises DRT-1231 when a pin of a net in a worker's region
  has no access point inside the worker's route box (``FlexDRWorker::initNet_term_helper``).
  Without wires, the net's pins are reached in another way.
- Attempt 2, with that net's wires destroyed, routed: 10,145, 677, 331, 40, 23, 23, 6 and 6
  violations after passes 1 to 8. Its ninth pass, the first on stubborn tiles, grew to 44 GB and
  was killed for memory (the kernel's OOM killer, beside the ECO's own session of about 5 GB), so
  the stage failed. Since commit 09ba5e7 the first routing ECO stops after its eighth pass, as
  the second already stops before that pass, and the stage runs again.
- The second run of the stage (commit 09ba5e7, 13:19) repeated the same figures: attempt 1
  stopped on the same SE pin, and attempt 2 gave the same counts after passes 1 to 8. With
  ``-droute_end_iter 8`` the router still ran iteration 8, the stubborn-tiles pass, which grew
  to 44 GB and was killed for memory again: the option names the last pass run, counted from 0.
  Commit e054fe8 sets 7, and the stage was started a third time at 14:32. It had not ended at
  this record's commit.

Its finishing and sign-off are still to run.
