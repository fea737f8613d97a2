Runs bank 12, top 29 and top 30: the port stage that checks every request the cycle after it is taken
=======================================================================================================

The RTL of commit 581f82c checked a request in the transaction table only when
its port's head advanced, which needed room in the answer queue and the route
register. A head that waited was checked late, after later requests of the
other port and against a later state of its slot. The bench's cases A to D
(``hazards`` run) and the register-port reset during an array command
(``resets`` run) fail on that RTL with these lines, among others::

   case A, abort one cycle after the write that opens its slot: slot 2 open after its abort was answered (SLOTS_OPEN 0x00000006)
   case B, 4 reads ahead: write answered nack_retiring at cycle 69828, before the evict taken a cycle ahead of it to its bank (cycle 69833)
   case C, write of a line read by an older slot opened by a waiting read: answered grant, expected nack_conflict
   case D, port 1 write beside an older port 0 read of its line: answered grant, expected nack_conflict
   ... CONTROL read after the reset returns 0x00000000, holds 0x00000040

The port stage now has a check register, which the table checks in the cycle
after acceptance, and a two-entry wait queue of checked requests (commit
9c93a77). The first bench run of it still failed case D: port 0's read waited
for room while port 1's write of the same line, taken in the same cycle, went
to the bank first. Two requests for one bank taken in one cycle are now tied,
and port 1's leaves no earlier than port 0's (commit b4454f3). The register
port's core side acknowledges only the access that it ran (commit cd6098e).
All twelve runs pass, with 1.987 requests per cycle at full load and 11 cycles
uncontended (1.985 and 11 before).

Run bank 12
-----------

The machine was new and the build folder empty. The bank's RTL did not
change, so run bank 12 repeats run bank 11 from synthesis: placement to GDS
and the three timing views took 63 minutes on 8 threads. Its first sign-off
(commit 78dacba) failed only the mutant check, 25 of 30 against 26. The
survivor that had been caught before writes the victim buffer's second entry's
line into the fourth entry. The old bench caught it in ``hazards`` by chance
timing, with a lookup one slot behind a victim grant, and the new port stage
moved that timing. The bench now takes two victims in consecutive slots and
reads every line of the second set before the drains, in every bank (commit
0ca7cf7). A copy of the bank with that mutant fails the new test in all eight
banks, and the mutant check then passes. The second sign-off, with
``--record``, gives SIGNOFF PASS, 27 checks: setup +10.7 ps at SS, hold +9.6 ps
at FF, power 36.995 mW, as runs bank 8 to 11.

Run top 29
----------

The whole top flow ran from synthesis on the early bank views. On commit
b4454f3 placement ended at -157.4 ps (TNS -2,192 ps). Apart from the outputs
``abort_slots``, the misses ran from port 1's new check register through the
slot's next state into the ``marked_q`` enables of 23 slots (up to -115.0 ps).
A slot's marked and overflowed flags now follow registers alone (commit
78dacba): a slot that is free or being freed drops them. The same placement on
78dacba ended at -80.4 ps on 7 endpoints:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
   * - -80.4
     - ``u_bank3/array_wdata[17]``
     - ``u_reg_core.array_half_q``
   * - -51.0
     - ``u_bank3/scan_in[0]`` (false in the functional mode at sign-off)
     - ``scan_head_6``
   * - -30.3
     - ``abort_slots[17]``
     - ``u_table.g_slot[17].pulse_q``

The global route had no overflow after 30 iterations (2,203 s, 1,708,932 um),
but setup was -589.4 ps before repair (TNS -73.9 ns) and -710.7 ps after the
first round, against -231.9 ps and -130.1 ps in run top 25. The worst
endpoints were the banks' request pins, fed by their route registers::

   -589.4 u_bank5/in_valid     <- g_dispatch[5].u_dispatch.credit_q[1]
   -493.0 u_bank1/in_slot[4]   <- g_dispatch[1].u_dispatch.valid_q[0]
   -378.1 u_bank0/overflowed[1] <- column_overflowed_q[1]

The route registers of all eight columns stood at x 337 to 378 um and y 265 to
294 um, in the middle of the north band, instead of above their banks (bank 0
spans x 109 to 228 um, bank 3 x 501 to 620 um). The run was stopped in the
repair rounds. The decoders that told the table which slots still had a
request in a route register hung on those registers, and we took them for the
pull. Since commit 89f40be each column keeps a register copy of its route
registers' valid bits and slots, which is what crosses to the table, and the
table decodes them there. Run top 30 shows that this was not the cause.

Run top 30
----------

Run top 30 ran the whole top flow again on commit 89f40be, with the final bank
views from the floorplan on. Synthesis gave 36,721 cells, 33,501 without
buffers and ties, which is what the size bar of 36,000 counts. Placement ended
at -114.3 ps (TNS -632.6 ps), on ``array_wdata`` from ``u_reg_core.array_half_q``
into banks 3 and 7 and on the outputs ``abort_slots`` (up to -68.0 ps). The
route registers still stood in the middle of the north band (``valid_q[0]`` of
the eight columns at x 318 to 404 um, ``credit_q`` beside them), so the copy
registers were not what held them there. Each route register's data input is
one net from the port to all eight columns, and its room and credit feed the
ports' advance, so the placer has no pull toward the bank except the bank's
pins.

The global route did not converge: 364 overflows after 30 iterations (M4 159,
M6 134, M2 69), 1,798,038 um of wire against 1,708,932 um in run top 29, and
the flow stopped with ``GRT-0116`` after 67 minutes. 266 of the 330 congested
cells lie at x 350 to 386 um and y 220 to 316 um, the vertical channel between
banks 5 and 6 and the band above it, where the nets from the route registers
in the middle go down to the banks.

One attempt followed on commit a24d916, with the flow changed only in a
working copy: an inclusive region over the band above each column, holding
that column's 1,376 route-register cells in all, created before global
placement. The global placer diverged at its first iteration (``GPL-0304``,
step length NaN), so the change was not kept. The next step is to hold each
column's route registers above their bank by other means (an exclusive fence
that leaves room for the other cells, or the registers placed by script and
fixed before global placement), and then to judge the global route again. Not run: detailed route,
the ECOs, finishing and the top's sign-off of the present RTL.
