Mutants at both levels
======================

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and counts those that make some bench run
fail or hang. The bars are 26 of 30 and 14 of 20. The first bank run took
214 s, the first top run 1,231 s.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all
     - control
   * - htm_bank
     - twelve runs as first written
     - 18 of 30
     - 11 of 20
   * - htm_bank
     - with the tests below
     - 25 of 30
     - 13 of 20
   * - htm_home
     - twelve runs as first written
     - 16 of 30
     - 9 of 20 (2 proved equivalent)
   * - htm_home
     - with the tests below
     - 17 of 30
     - 9 of 20 (2 proved equivalent)
   * - htm_bank
     - second round, tests spread over all banks
     - 25 of 30
     - 14 of 20
   * - htm_home
     - second round, tests spread over all banks
     - 23 of 30
     - 13 of 20 (4 proved equivalent)
   * - htm_bank
     - third round, second-round bench on the RTL of d63f286
     - 25 of 30
     - 13 of 20
   * - htm_home
     - third round, second-round bench on the RTL of d63f286
     - 21 of 30
     - 13 of 20 (3 proved equivalent)
   * - htm_bank
     - third round, final bench
     - 26 of 30
     - 14 of 20
   * - htm_home
     - third round, final bench
     - 26 of 30
     - 15 of 20 (3 proved equivalent)

Tests added after the first runs: every conflict pair repeated with the line in
ways 1 to 3; a read or write one issue slot behind a grant that takes a victim,
with older and younger reader and writer holders; four evicts in a row filling
the victim buffer, with reads at offsets 0 to 5 cycles; two victims sharing a
signature row; 30 slots' victims draining into one row during another slot's
sweep; a sweep under a two-port flood of one bank; a single error at every
stored bit of all four ways of one bank, with ``ECC_COUNT`` checked exactly;
double errors in every way; 31 slots retiring one at a time from every set of
one bank.

Bank survivors, each with the reason no port shows it:

- MBIST mismatch stuck at 0: the arrays have no fault to find, and no array
  command runs while MBIST runs, so a failing array cannot be planted.
- Occupancy set inverted and row 91 never cleared: rows stay marked occupied,
  so a sweep visits more rows and takes longer. The interface gives no upper
  bound on a sweep.
- The sweep not waiting for a lookup in the write stage: even a two-port flood
  of one bank leaves idle issue slots, because response credits limit it.
- A victim-buffer entry keeping retiring bits: every use masks slots with the
  live retiring vector.
- The victim way after reset: the interface leaves the victim way free.
- A drain of an entry already draining: probably equivalent, since another
  drain can't issue in that cycle; the proof did not finish.
- The finished flag never set: a retiring slot is swept again, with no visible
  effect.
- The drain and sweep row-hazard checks and the release of victim entry 3: the
  directed drains do not reach the hazard timing, since the sweep pointer and
  drain issue cycles are not visible at the ports. This is an open weakness of
  the bench.

Most top survivors lie in a bank other than the one a directed test uses (ECC
in ``u_bank6``, stale conflicts in ``u_bank0`` and ``u_bank3``, sweep in
``u_bank5`` and ``u_bank6``). Spreading those tests over all eight banks is the
next step. The others (arrival credit, age row, queue slots, way chip enable,
fill hash bit, clock-gate test pin, MBIST engine, array write flag, a table
pending flag, port load) are not yet analysed.

Second round
------------

The victim-grant, same-set, shared-row drain, evict-burst and drain-during-sweep
tests now run in every bank; a single-error entry is planted in every way of
every bank with ``ECC_COUNT`` checked per bank; holders with ages either side
of the 16-bit wrap meet requesters of every slot on both ports; a nonzero row
is planted in every bank before MBIST and checked to be cleared; the workload
run fails under 1.95 requests per cycle. The twelve runs take 12.5 s together.
This caught ECC correction in ``u_bank6``, a way's corrected flag, the array
write flag, the age row across the wrap, the MBIST clear, the signature fill
hash, the drain pick and lost response credits in ``u_bank2``.

Top survivors with no effect at the ports: memory read enables toggling while
idle; terms that only keep a bank's clock gate open; a clock gate's test pin,
held at 0 in functional runs; a pipeline input held low during reset; the
commit's pending flag, since a sweep (256 cycles or more) always outlasts the
settle window; the port queue's load term, whose value is unused. Reachable
but not reached: one row's sweep occupancy, a queued-read case, and drain and
sweep pick hazards inside one or two cycles. The one missing bank catch is most
likely the drain row-hazard check, which needs a drain and a sweep row on one
signature row within a cycle or two; the ports don't show those cycles.

While writing these tests, a slot NACKed by several banks in the same cycle was
aborted later than a per-NACK count predicts, because the table counts such
NACKs once. The interface now states that rule, and the bench's wait check
around that step runs with the limit off.

Third round
-----------

The bank RTL of d63f286 loads the table vectors, the response credits and the
queue pointers on every edge, which moved the draw at both levels. We measured
first with the second-round bench, then added tests and measured again. Every
run used ``--only lock,design,bench,mutants`` with signoff 1.6d, one mutant
check at a time, beside two flow runs. ``signoff run -j`` sets the cores of
the mutant check: the bank run took 1,269 s at ``-j 1`` and the top run 2,383
s at ``-j 2``.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all
     - control
     - time
   * - htm_bank
     - second round
     - 25 of 30
     - 13 of 20
     - 1,269 s at ``-j 1``
   * - htm_bank
     - final, on 9b78e94
     - 26 of 30
     - 14 of 20
     - 708 s at ``-j 2``
   * - htm_home
     - second round
     - 21 of 30
     - 13 of 20 (3 proved equivalent)
     - 2,383 s at ``-j 2``
   * - htm_home
     - final, on d63f286
     - 26 of 30
     - 15 of 20 (3 proved equivalent)
     - 1,960 s at ``-j 2``
   * - htm_home
     - final, on 9b78e94
     - 26 of 30
     - 15 of 20 (3 proved equivalent)
     - 1,322 s at ``-j 3``
   * - htm_home
     - on 545cb63 (plain ``wake`` registers)
     - 27 of 30
     - 14 of 20
     - 537 s

The sweep's join rows (1f3e0f2) and the top's cycle-1 and response-select
changes (merged in 9b78e94) landed while the final runs went on. The final bank
run and the last top run are on 9b78e94, the first final top run on the RTL of
d63f286, and both top runs leave the same survivors. Both levels meet the bars. The check then fails only on the pending rows
``htm_bank:mutants`` and ``htm_home:mutants``, which no longer cover a failure
(``nothing fails under the pending row``) and are to be removed.

On the RTL of commit 545cb63 the top's draw changes with the design. Its
survivors are three of all kinds (a stuck issue request in a bank's signature
read, a stuck bit of the sweep's row compare, and a bank root gate's test
enable stuck at 1, which functional runs cannot see) and six control mutants:
a datapath stage's load condition, the engine's busy compare, the victim
buffer's second row compare and its candidate valid, a slot's ``pending_q`` in
the table's next state, and a port queue's full count. Both bars are still met.

With the final bench the twelve runs take 15.3 s together, the ``sweep`` run
7.4 s of it. Coverage stays at 99.80% of lines and 99.69% of branches at the
top and 99.65% and 99.67% at the bank (``--only coverage``).

New tests, all but the flood in every bank:

- ``sweep``, first after reset: a sweep row meets a victim drain of the same
  signature row at twelve offsets. Just after reset the pointer is at row 0 and
  a one-slot round ends where it joined, so the sweep reaches row R about R
  cycles after the commit, and the evict is timed from that. An alias of each
  victim must then hit in the signatures. Each round is also held to 256 cycles
  over empty rows and six for each occupied one, with 250 cycles for the commit,
  the reports and the register polls.
- ``sweep``: in every set of every bank a victim drains right after a request for
  a line of that set, which the bank's idle request pins keep, by a slot that
  retires later. Once swept, that slot opens again older than a writer of all
  those lines, and every write must be granted. One victim per bank on rows apart
  from its set is read back as zero after the sweep.
- ``review``, first after reset: a read of a committing slot waits alone in its
  bank's queue at each of the four entries. Reset leaves every queue at entry 0
  and every request moves it on by one, so padding reads place the waiting read.
- ``registers``: row 0 of every array and one row per row-address bit get their
  own words in every bank, and all of them read back.
- ``conflicts``: every slot holds a line in every bank, younger than a requester
  that writes it and aborts it; then one slot's sweep after all the conflict
  tests must end within 256 cycles, six for its one occupied row and 250 more.
- ``hazards``: the sweep under a two-port flood of bank 3 must end within one
  cycle for each empty row and 22 for each of the 17 occupied rows (15 lost
  slots, its own and six to its pick), with 150 more for the commit and polls.
- ``hazards``: an alias of each victim of the shared-row pairs must hit.

Mutants caught by the new tests: at the bank, the write-stage flag of the sweep
inverted (the flooded sweep took 2,012 cycles against 763) and the sweep's wait
for a pending drain row removed; at the top, a lost row-address bit of the array
access in ``u_bank6``, a way macro enabled on every cycle in ``u_bank1``, a slot
seen as overflowed in ``u_bank4``, a lost occupancy clear of row 27 in
``u_bank5`` (cleared at any change while cycle 6 holds that row), the queue's
entry count of one index in ``u_bank1``, the sweep's wait for a pending drain
row in ``u_bank0`` and a sweep row never finding its row empty in ``u_bank4``.

While writing these tests we found that the second signature hash of the
interface is the first with its nibbles swapped (``h1 = {h0[3:0], h0[7:4]}``
for every line). Two lines on one first row always share the second row, so a
hit on both rows filters no more than a hit on one, and the AND of the two
macros adds nothing against aliasing. The bench's pairs meant to share only the
second row share neither row. This is a weakness of the interface's hash pair,
listed here and not changed.

Bank survivors, with the reason no port shows each:

- MBIST mismatch stuck at 0 (``htm_bank_engine.sv``): the arrays have no fault
  to find, and no array command runs while MBIST runs.
- Bit 7 of a victim entry's first row inverted in the drain's check for pending
  writes (``htm_bank_victim_buffer.sv``): a line's second row follows from its
  first, so the second-row compare still finds every pending drain of the same
  rows. A drain behind a sweep row of its first row reads the row before the
  sweep's write, but it drops retiring bits as well, so the row ends the same.
- Row 0xC3 always set in the occupancy vector (``htm_bank_sweep.sv``): every
  clear leaves the row marked, so each round reads it once more and takes five
  cycles longer, which the specification does not bound that closely.
- Row 91 never cleared in the occupancy vector: the same, once it is set.
- Entry 2 of the victim buffer keeping retiring bits: every use masks the slots
  with the live ``retiring``, and an entry drains within a few cycles, long
  before its slots can be swept and opened again.
- The victim way after reset: the interface leaves the victim way free.
- A drain of an entry already draining: the drain that set the flag blocks the
  next issue slot, so the flag is never needed.
- The array request registers following the pins during an access
  (``htm_bank_engine.sv``): the top holds the array address, write flag and data
  from the request to its done.
- The drain candidate not cleared (``htm_bank_victim_buffer.sv``): a stale
  candidate skips the pending-write check only for an entry filled at the index
  of a pick that was dropped before it issued, because all its slots retired in
  that cycle. If a drain of the same rows issued two or three cycles earlier,
  its bits would be lost. The bench does not reach that timing, and this stays
  an open weakness.
- The finished flag never set: a retiring slot is swept again while it stays
  retiring, with no effect at the ports.

Top survivors:

- Signature macros of ``u_bank4`` read in idle cycles: reads that no output
  uses. The set-aside analysis did not finish on the top.
- ``pending`` of the arrival stage of bank 7 always high: the bank's ``wake``
  stays raised, which only keeps its root clock gate open.
- A drain with first row 0x39 not marking that row occupied in ``u_bank6``: the
  victim's bits stay in row 0x39 of the first signature after its slot is swept.
  No lookup hits on them, since the second row is swept clean, and only an array
  read of that row shows them. The bench reads back one victim's rows per bank,
  and a read-back of all 256 rows of every bank (about 4,000 register reads) is
  not run. This is an open weakness.
- The test pin of the root clock gate of ``u_bank4`` stuck at 1: held at 0 in
  functional runs.
- Control: the cycle-4 read flags of ``u_bank2`` not reset (the issue stage
  issues nothing during reset, so they load the reset value); the engine's busy
  term of ``u_bank4`` compared with the clear state instead of idle (the root
  gate stays open in idle, and ``wake`` holds the clock during a clear); the
  second-row compare of the drain check in ``u_bank2`` inverted (drains wait
  longer, and the first-row compare finds every pending drain of the same rows);
  a drain candidate whose entry has just been dropped in ``u_bank1`` (it adds no
  bits and only drops retiring ones); and the commit's pending flag of slot 7
  (a sweep, 256 cycles or more, always outlasts the settle window).

Port stage that checks every request the cycle after it is taken
-----------------------------------------------------------------

The new port stage and its bench (commits 9c93a77 to 89f40be) changed the
bench's timing, and the bank's draw, whose RTL did not change, then missed one
mutant that the earlier bench had caught by chance: the victim buffer's second
entry writing its line into the fourth. Run bank 12's first sign-off gave 25
of 30. The bench now takes two victims in consecutive slots in every bank and
reads every line of the second set before the drains (commit 0ca7cf7). A copy
of the bank with that change fails the new test in all eight banks, and the
bank's check then passes (26 of 30 and the control bar, 439 s at ``-j 3``).

.. list-table::
   :header-rows: 1

   * - level
     - RTL and bench
     - result
     - time
   * - htm_bank
     - commit 78dacba
     - 25 of 30, fails
     - 1,266 s at ``-j 4``
   * - htm_bank
     - commit 0ca7cf7
     - passes both bars
     - 439 s at ``-j 3``
   * - htm_home
     - commit 78dacba
     - passes both bars
     - 1,301 s at ``-j 3``
   * - htm_home
     - commit 89f40be
     - passes both bars
     - 1,390 s at ``-j 3``
   * - htm_home
     - commit 37dac9f (column copies)
     - passes both bars; the seven survivors are among the top survivors listed above
     - 439 s for the mutants alone, run with coverage (``signoff run --only coverage,mutants``)

One top survivor on commit 89f40be lies in the new table check: slot 22's
close taken whenever port 1's check is a commit or an abort, whatever slot it
names. It shows only on a slot that a bank aborted and whose core has not yet
closed it, while port 1 commits other slots: the slot would be swept and freed
without its close. The ``hazards`` run now aborts every slot but two by a
bank, leaves them unclosed while port 1 commits the other two, and reads each
a sweep's time later. A copy of the table with that mutant fails it on slot 22
(answered grant, expected aborted), and the unchanged RTL passes. The mutant
check has not been run again on this bench.

On commit 37dac9f, which gives each column's banks their own copies of the
table state and the array bus, the top's check passes both bars again (CI on
that commit, and a run with coverage alone). Its survivors are the signature
reads of ``u_bank4``, the drain row of ``u_bank6``, the test pin of
``u_bank4``'s root gate and the four control survivors of banks 1, 2 and 4
listed above; none lies in the new copies.

Victim buffer held from a drain's issue to its release
------------------------------------------------------

Commit 7cfbfb1 keeps a victim-buffer entry valid in the cycle its drain issues,
and the ``hazards`` run adds the case that needed it in every bank. CI on
commit 4b8f5ab (``signoff run --only lock,design,bench,coverage,mutants`` at
both levels) passes both bars at both levels. The bank's ten survivors are the
ten bank survivors listed above: MBIST mismatch, the first-row bit, row 0xC3,
row 91, entry 2's retiring bits, the victim way, the drain flag, the array
request registers, the drain candidate and the finished flag. The top's seven
are the signature reads of ``u_bank4``, the drain row of ``u_bank6``, the test
pin of ``u_bank4``'s root gate, and four control survivors: the cycle-4 read
flags of ``u_bank2``, the engine's busy term of ``u_bank4``, the second-row
compare of ``u_bank2`` and the drain candidate of ``u_bank1``.
