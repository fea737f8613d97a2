Power 8: bank wake
==================

The bank's partial-load power was 46.2% of full load against at most 40%
(``make power-bank`` on the final bank of run bank 7, activity from the RTL of
commit faebf6a), with the root gate open in about 85% of the partial-load
cycles. We narrowed the top's ``wake`` to the edges that a bank must sample,
and counted what holds each gate open before and after.

Cause counts
------------

``scripts/wake_causes.sh OUT partial`` runs the bench's ``partial`` run with
``tests/wake_causes.sv`` around it and counts, for each bank and cycle of the
run's window (4,000 cycles, 32,000 bank-cycles), whether the gate is open, held
by the bank's ``busy`` (by its parts), or by ``wake`` alone (by the event of
the cycle before, or a linger of the last one). The partial run retires 71
slots in the window, changes ``retiring`` in 114 cycles, never changes
``overflowed`` and runs no register command.

.. list-table::
   :header-rows: 1

   * - bank-cycles
     - before (faebf6a)
     - after (e17f991)
   * - gate open
     - 27,527 (86.0%)
     - 26,855 (83.9%)
   * - held by ``busy``
     - 26,393 (82.5%)
     - 26,393 (82.5%)
   * - of that, an active sweep
     - 25,193 (78.7%), 14,102 with nothing else
     - the same
   * - of that, a valid pipeline stage
     - 11,423
     - the same
   * - ``wake`` alone
     - 1,134 (3.5%)
     - 462 (1.4%)
   * - of that, a response waiting at the top or its credit
     - 341 by the event, 442 lingering
     - 179, 1
   * - of that, a request at a port head
     - 176, 6
     - 176, 0
   * - of that, a change of ``retiring``
     - 55, 90
     - 59, 47 (the second cycle)
   * - of that, the reset's clear before the window
     - 0, 24
     - 0, 0

So the gate was open mainly through the bank's own sweep. A sweep round visits
the 256 rows and passes an empty row at one a cycle (16,095 of the 25,168
bank-cycles in which a sweep walks), and with a retire about every 56 cycles
every bank sweeps most of the time. ``wake`` alone held the gate in 3.5% of the
bank-cycles, and ``overflowed``, quiesce and MBIST none in this run.

Change
------

``wake`` (the ``g_wake`` block of ``htm_home``) no longer lingers. It is
raised a cycle before each edge that the bank must sample and falls once the
bank's ``busy`` can hold the gate. A change of ``retiring`` raises it in every
bank for two cycles, for the bank's copy and then the sweep's join or release.
Every bank needs both edges of every bit, because the table frees a slot only
when all eight banks report it swept, and a bank that slept through the fall of
a bit keeps the slot as finished and does not sweep it at its next commit. A
change of ``overflowed`` wakes no bank, because the bank loads its copy on
every open edge and reads it only in a decision, whose request kept the edge
before open. The response queue's ``pending`` no longer counts the credit
itself, because the credit leaves in the cycle after its entry, which is the
cycle that the entry's wake opens.

The bench's ``hazards`` run now commits a one-bank transaction three times, the
last two with every other bank asleep since the slot was freed. Each of these
edits to ``wake`` makes the bench fail (a bench copy, not kept):

.. list-table::
   :header-rows: 1

   * - edit
     - result
   * - a change of ``retiring`` wakes for one cycle
     - ``hazards``: slot not free 2,500 cycles after the second commit
   * - only a rise of ``retiring`` wakes
     - ``hazards``: slots not free after their commits
   * - no wake for the response queue
     - ``hazards``, ``stalls`` and ``partial``: requests never answered

Results
-------

``make power-bank FINAL_BANK_DB=<run bank 7>/6_final.odb`` with the activity
rebuilt from each RTL (typical corner, final parasitics):

.. list-table::
   :header-rows: 1

   * - RTL
     - full load (8 banks)
     - idle
     - partial load
   * - faebf6a
     - 37.086 mW
     - 0.156 mW, 0.4%
     - 17.141 mW, 46.2% (FAIL)
   * - e17f991 (ff26867 gives the same)
     - 37.087 mW
     - 0.156 mW, 0.4%
     - 16.807 mW, 45.3% (FAIL)

The 2.1 points of gate time saved 0.334 mW, about 0.16 mW a point. With
``wake`` never open beyond ``busy`` (82.5%) the ratio would be about 44.7%, so
no ``wake`` rule at the top can meet the limit; 40% needs the gate open in
about 71.5% of the cycles. Two ways remain, neither built here:

* a sweep round that passes several empty rows a cycle, a change of the
  signed-off bank;
* a ``retiring`` vector per bank, with the table counting a bank as swept when
  it was sent no request of the slot since the slot's last retire. Rounds of
  256 cycles from every retire cover 69.7% of the bank-cycles in this run, and
  from the retires of slots that sent the bank a request 50.2%, but the
  average retire still reaches 6.18 of the 8 banks. This changes the table's
  rule for freeing a slot and the bank's ``retiring`` input, and adds about 500
  flops to a top that synthesizes to 35,723 cells against its bar of 36,000.

Function after the change: the bench's 12 runs pass with coverage of 99.8% of
lines and 99.7% of branches (``signoff run --only bench,coverage``), the
mutant check catches 27 of 30 and 15 of 20 in control logic against bars of 26
and 15 (``signoff run --only mutants``, 26 and 15 before), and the four-state
run shows no unknown control output in 438,460 checks (``make
sim-fourstate``). The idle ratio is unchanged, and the partial ratio still
fails.
