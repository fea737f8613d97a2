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
