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
