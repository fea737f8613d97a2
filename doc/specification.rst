Barreleye-HTM conflict home: specification
==========================================

The conflict home decides, for one L3 slice, whether a transactional read or
write may go ahead. It records which of the chip's 32 transaction slots have
read or written each tracked line, answers every request with a grant or a NACK
within the mesh's snoop response window, and aborts the younger side of a
conflict. Each of the eight banks tracks its lines in a tracker of four ways
(``TRACKER_WAYS = 4``) and remembers lines that fall out of the tracker in two
hashed overflow signatures, following the split between per-line tracking and
signatures in "Unbounded Hardware Transactional Memory for a Hybrid DRAM/NVM
Memory System" (MICRO 2020). The block is built in ASAP7 at 900 MHz as one top
level, ``htm_home``, holding the port logic, the transaction table and eight
copies of one hardened partition, ``htm_bank``. Each bank holds six
``fakeram_256x64`` macros, 48 in all.

What is seen at the ports and registers, and every outcome where requests meet,
is given in the interface specification. This document says how the block is
built to meet it.

Normal operation
----------------

A request enters on one of the two request ports and is registered in the north
band of the top. In the next cycle the top looks up the slot in the transaction
table. A read or write from a free slot opens it with the request's age.
Requests that the table answers by itself (commit, abort, and reads or writes
of a retiring or aborted slot) go to the table's answer queue of their port.
Reads, writes and evicts go to the route register of their port for bank
``line[2:0]``, together with the requester's row of older slots (``in_older``),
which the table computes from the stored ages while it checks the request. No
bank ever compares ages, and the top keeps no age matrix.

The bank reads the set's four way entries and one row of each signature macro,
corrects the entries, compares tags, and decides the request against the
holders it finds in the tracker, the victim buffer and the signatures. A granted
read or write is written back into its way four slots after the read. A miss
with no empty way takes a victim, whose open slots go to the victim buffer and
later drain into both signature rows of the victim's line.

The response crosses back to the top into the arrival registers of its bank,
and then joins a queue for its bank and port. The top applies its side effects
to the table (aborts, possible-cycle marks, overflowed slots, wait counts) and
sends it out on the response channel of the request's port. A commit or core
abort makes the slot retiring, every bank sweeps the slot's bits out of its
macros in the background, and the slot is free once all eight banks report it
swept.

For example, slot 4 (age 100) reads line 0x1234 while slot 9 (age 200) holds
it as writer. Bank 4 finds a read against a younger writer that has not
overflowed, so it aborts slot 9, rewrites the entry as readers with slot 4
alone, and grants. The top pulses ``abort_slots[9]`` and marks slot 9 aborted
in the table. Ten cycles after the request was taken, the grant leaves on the
response channel.

Pipeline and latency
--------------------

Latency is counted from the clock edge that accepts a request to the first edge
at which its response is valid on the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - level and place
     - work
   * - 0
     - top, north band
     - input delay, check register of the port
   * - 1
     - top, north band
     - bank decode, table check, slot open, row of older slots from the stored
       ages, write to the bank's route register for the port or to the table's
       answer queue, or to the port's wait queue when that place has no room
   * - 2
     - top, over the top row and the spine
     - route register to the input register of the bank, when the bank has a
       request credit
   * - 3
     - bank
     - queue and issue, SRAM address and enable
   * - 4
     - bank
     - SRAM read (218 ps in the typical view), ECC syndrome of each way
   * - 5
     - bank
     - correction, merge with the pending updates two and three slots ahead,
       tag compare, victim-buffer compare, signature AND, same-set and
       same-line flags against the update one slot ahead
   * - 6
     - bank
     - distance-one bypass, conflict decision, new entry and its way, victim
       choice, response register at the pin
   * - 7
     - bank, then spine to north band
     - ECC encode and SRAM write, response crossing into the top's arrival
       registers and response queue entries for that bank
   * - 8
     - top, north band
     - table side effects, status rewrite, the entry joins the response queue
       of its port
   * - 9
     - top, north band
     - response select of the port, output register
   * - 10
     - top, north band
     - response on the pins

An uncontended read, write or evict therefore takes 10 cycles. Background work
in its bank (a victim drain or a sweep row) can hold its issue back by one or
two slots (see Issue below), so it takes at most 12 cycles, which is the bound.
Requests that the table answers leave after 9 cycles through the answer queue,
a cycle ahead of a bank's answer. The cycles 2 and 7 carry nothing but the
crossing, so the wire from the north band to the spine has a full cycle in each
direction with registers at both ends. At the top end of cycle 7 no clock gate
takes its enable from the crossing (see Transaction table).

Bank
----

Issue
~~~~~

The macros are single-port, so a read-modify-write takes one slot to read and
the slot exactly four later to write. That write slot is used only when the
decision writes something (not for a NACK or an unchanged entry). Way macros and
signature macros are scheduled as two groups. A lookup reads every macro of the
bank, so it needs both groups free. A victim drain uses only the signature
macros, and a sweep row uses both. A way write in the present slot holds back
lookups and sweep rows, and a signature write holds back lookups, drains and
sweep rows.

In each slot the issue stage takes the first of these that can go:

1. the clear, MBIST or array-access engine, which runs only while the bank is
   otherwise idle,
2. an owed sweep row (the sweep has lost 15 slots), unless a drain or sweep row
   is in cycle 6,
3. the request at the head of the queue, if its port has a response credit
   and the victim buffer has a free entry for every lookup in flight and this
   one,
4. a victim drain,
5. a sweep row.

A background access (a drain or a sweep row) never issues in the slot right
after another one. Drain and sweep candidates are chosen one cycle ahead from
registered state, which keeps the victim buffer and the occupancy vector out
of the path to the macro address. A drain or sweep row never issues while
another signature write to the same row of sig0 or sig1 is pending, so
signature rows need no bypass.

These rules bound the wait of a lone request. The write of a background access
can take the request's slot, and an owed sweep row the next one, but the sweep
row is deferred when a background access would then write in the slot after
it. So a lone request waits at most two slots. For example, a drain issues in
slot t. A request reaches the head at t+4 and finds the drain's signature write
there. At t+5 the sweep is owed and takes the slot, because nothing issued at
t+2 is in cycle 6. At t+6 the request issues, since nothing was issued at t+2.

Bypass
~~~~~~

Any two read-modify-writes of one set issued one, two or three slots apart are
a hazard, because the later one reads the row before the earlier one's write
lands. This covers requests and sweep rows alike. The bank keeps the decoded
new entries of its last three updates, with a valid bit for each way written.
In cycle 5 a lookup merges the updates two and three slots ahead way by way,
the youngest winning for each way, and computes its same-set and same-line
flags against the update one slot ahead. In cycle 6 it applies that last
update, so the loop in cycle 6 holds only the bypass multiplexer and the update
logic. Hit, empty-way and victim choices all use the merged ways.

A way that a pending update has filled with another line hits only for that
line. A stale hit on a way that a pending update replaced counts as a
victim-buffer hit with the stale entry's holders. For example, a write of line
A issues in slot t, misses, and takes way 2 from line B. A read of B issued at
t+1 still finds B in way 2 of the macro, and its buffer compare in cycle 5 runs
while the write is being decided, before B's entry is filled. When the read
applies the write in cycle 6, way 2 holds A, and B's holders are seen through
the stale hit.

A granted entry is rewritten from the holders that remain open plus the
requester. Its mode is writer when the requester writes, or when the old entry
is writer and its writer slot remains (the requester or a holder that is
neither aborted nor retiring). Bits of retiring slots are dropped from every
entry and signature row that the bank writes.

Victim buffer
~~~~~~~~~~~~~

The victim buffer has four entries of line, mode and slot vector. An entry is
filled at a decision that takes a victim, and only if the victim has an open
slot. Its slots are masked with the live ``retiring`` vector every cycle, and
an entry whose slots have all retired is dropped, unless a drain of it issues
in that cycle or is in flight: such an entry stays valid, and is not filled
again, until that drain's write releases it. Every lookup compares its line
with the buffer's entries as it does with the tracker's.

A drain reads both signature rows of the entry's line (``h0`` in sig0, ``h1``
in sig1), ORs in the entry's slots (write-set bits for a writer entry,
read-set bits otherwise) masked with the live ``retiring``, and writes the rows
four slots later. The entry stays valid until the cycle after the drain write,
so every lookup that read the old rows is decided while the entry still shows.
An evict that finds its line in the tracker writes the entry empty and sends
its open slots to the buffer in the same way. This is the only way the
signatures fill.

Sweep
~~~~~

The sweep walks the 256 rows with a circular pointer and keeps one row in
flight. It reads all six macros at the row, clears the bits of every retiring
slot after the bypass merge, and writes the row back in its write slot. A row
with no retiring bit is not written back. A 256-bit occupancy vector lets the
pointer skip empty rows at one a cycle without enabling a macro. A decision or
drain that puts slot bits in a row sets the row's bit. A sweep row's decision
clears it when the row it leaves is empty, and a later decision that sets it
wins. A clear at the sweep's write could hide an update decided after the sweep
row and still waiting for its write, which is the case that the pipeline model
found (see Model-checking results).

A slot joins when its retiring bit rises in the ``retiring`` register of the
bank, at the row the pointer issues next, and its round ends when the pointer
comes back to that row. Decisions use the same live register. A request decided
before the bank sees the bit therefore writes its entry and sets the row's
occupancy before the sweep can pass the row, and any later decision for the
slot is ``nack_retiring``. The bank pulses ``swept`` for the slot once its
round has ended and none of the slot's requests is left in the bank's queue or
pipeline. The pointer stops while no slot is being swept.

An occupied row takes six cycles (issue, three cycles to the decision, the
write, and the pick one cycle ahead), so in a bank whose rows are all occupied
a sweep takes about 1,540 cycles, and with every row empty 256 cycles. When
requests keep every slot busy, the sweep issues a row after it has lost 15
slots, about one row in 20 cycles, so a full bank takes about 5,100 cycles
(5.7 us).

Error correction
~~~~~~~~~~~~~~~~

Tracker entries carry the (64,57) SEC-DED code of the interface specification.
The syndrome is formed in cycle 4 beside the macro outputs, the correction and
the error flags in cycle 5, and the check bits of the new entry in cycle 7.
A corrected entry goes back to the macro whenever its row is next written. An
uncorrectable entry makes a request answer ``error`` and write nothing, and the
sweep leaves such a row as it is. Each event pulses ``ecc_corrected`` or
``ecc_uncorrectable``, which the top counts per bank. Signature rows carry no
code.

Clear, MBIST and array access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros power up with random contents and MBIST leaves its last pattern in
them. After the core reset and after every MBIST run, each bank writes zero to
the 256 rows of its six macros in parallel and then raises ``clear_done``. The
top keeps the request ports' ready low until all eight banks are clear.

Each bank has a March C- engine that tests its six macros in parallel at the
core clock. March C- takes ten operations a row, so a run takes at least 2,560
cycles (2.8 us) and the clear 256 more. The register port starts all eight
engines together and reads back done and fail per bank. An array access result
lands at the top in a register set per bank, loaded on that bank's
``array_done``, and the addressed bank's word is selected for the register block
a cycle later. The register block sees done and data together two cycles after
the bank's pulse, and the bank select starts from registers and not from the
long wires of the eight banks. Each column (banks c and c + 4) takes the
access from registers of its own in the register block, set in the north band
above its pins and loaded as the access is issued: ``array_valid`` for one
cycle, and ``array_write``, ``array_addr`` and ``array_wdata`` with the half
that the access moves, held until the next access. A bank takes them only at
the edge where its ``array_valid`` is high. MBIST and array access are refused while a slot
is not free or a request is outstanding, and run only while the bank is
otherwise idle. Macro enables are held low while ``scan_en`` is high.

Clock gating and wake
~~~~~~~~~~~~~~~~~~~~~

Registers have an enable wherever one exists, from which synthesis infers ICG
clock gates behind our wrapper. Registers with a synchronous reset take it
through their enable, so that they can be gated too. No enable may come from a
bank's input pin, since an inferred gate sees the clock ahead of the registers
while the pin's budget counts from the registers' mean arrival: the bank's
copies of ``retiring`` and ``overflowed``, its response credit counts, its
request queue's pointers and count load on every edge of the root gate, the
free queue entry at the write index follows the pins until a push moves the
index on, and the array request registers follow the pins until a request is
pending. These registers are still behind the root gate. Each bank also has a gate at its
clock root, enabled by ``wake``, by the bank's own ``busy`` (a queue entry, a
valid pipeline stage, an active sweep, a victim-buffer entry, an active engine
or an output pulse) and by its reset. The bank registers ``rst_n`` once behind
the gate and fans the reset out from that flop.

The top registers ``wake`` for each bank, one cycle ahead of the edge on which
the bank must sample something new, and lowers it as soon as the bank's own
``busy`` can hold the gate. It is high while a request for the bank waits at a
port head or in the bank's route registers, while a request credit is still
owed, in the cycle in which a response of the bank lands and while one waits in
its response queues, during an MBIST run or array access, and from a reset
until the bank's ``clear_done``. A response credit leaves the cycle after its
entry, and that is the cycle this wake opens. Once a request has entered the
bank's queue, its ``busy`` takes over. The bank's ``rsp_valid`` pin reaches
``wake`` only through its landed copy. No edge is missed that way, because the
only thing that a response leads the bank to sample is the credit of its queue
entry, and the entry is pending up to the cycle in which it leaves, one cycle
ahead of its credit.

A change of ``retiring`` raises ``wake`` of every bank for two cycles. The first
open edge loads the bank's copy, and on the second the sweep takes on a slot
that started retiring, after which the active sweep keeps the bank busy, or
lets go of a slot it has finished. Every bank must see both edges of every bit.
The table frees a slot only when all eight banks report it swept, and a bank
that never saw the bit fall would still hold the slot as finished at its next
commit and never sweep it again. A change of ``overflowed`` raises no ``wake``.
The bank loads its copy on every open edge and reads it only in a decision, and
the request of that decision kept the gate open on the edge before, so the copy
is the same as in a bank that is never gated.

Test mode opens every gate through its test enable.

Top
---

Routing
~~~~~~~

Each bank has one route register per port above its column. The two form a
two-entry queue: the older entry goes to the bank first, and of two entries
written in one cycle port 0's goes first. A port's head is its oldest checked
request. It leaves when both places that its opcode can send it have room: the
route register of the addressed bank (free or being sent) for a read, write or
evict, and the port's answer queue for every opcode but evict. The two ports
never compete for room. When the head cannot leave it waits in the
port's two-entry wait queue with the table's result, and the requests behind
it join the queue after their own checks, so a port's requests leave in the
order taken. Two requests for one bank that the ports take in the same cycle
are tied: port 1's leaves no earlier than port 0's, so that the bank decides
port 0's first, and two entries written in one cycle go to the bank in port
order. A port holds two requests at most, in its check register and its wait
queue together, which is what its registered ready allows for. The route register drives the bank's request pins for one
cycle per request credit, and the bank returns a credit as each request leaves
its four-entry queue.

The room of each route register is itself a register, computed one cycle ahead
from the next valid bits, the next order bit and the next credit count, so a
port's advance starts from flops and not from the credit counter above the
column. Each column also decides its own load from the port's offer (a valid
read, write or evict for this bank whose answer queue has room) and its own
room. That is the same decision as the port's advance for the bank, so the
route register does not wait for a wire back from the middle of the band.

Transaction table
~~~~~~~~~~~~~~~~~

The table sits in the middle of the north band, beside the ports. It keeps, for
each slot, its state (free, open, retiring or aborted, as in the interface
specification), its 16-bit age, flags for overflowed, marked, commit pending
and commit failed, a wait counter, and a mask of the banks that have swept it.

Every request is checked in the cycle after it is accepted, from its port's
check register, whether or not it can leave the port then. The two ports'
requests of one cycle are checked together, port 0 first, and port 1 sees port
0's effect on the same slot, so the table takes effect in the order in which
the requests were accepted. Each slot also repeats both checks from its own
state, so its own changes do not wait for the select of the checked slot's
state.
As each port's head leaves, the table compares the requester's age with the
stored age of every other slot as 16-bit serial numbers, ties going to the
lower slot, and sends the row of older slots with the request. The row is
taken when the request leaves and not at its check, so a slot that was freed
and opened again by another transaction while the request waited is compared
by its new age. A slot that port 0's check opens in the same cycle is compared
with port 1's requester directly. The ``retiring`` and ``overflowed`` vectors reach the
banks through a register in each column (banks c and c + 4), a copy of one
central register that decides when they change, set in the north band above
the column's pins.

The requester's age is kept in the port beside the request, so the compare
starts from registers and not from the slot state and the stored-age select.
It is looked up as the request enters: the age of an open in that cycle, else
the stored age of an open slot, else the request's own age. A request that
joins the wait queue also takes an open of its slot in its check cycle. In the
retiring and aborted states the request does not reach a bank, so the value is
not used there. For example, port 1 takes a read of free slot 7 with age 40 in
the cycle in which port 0's read of slot 7 with age 38 is checked and opens it.
Port 1's check register then holds 38, which is what its row compares with.

The route decision of port 1 sees only port 0's retire on a shared slot, since
an open does not change whether a read or write goes to a bank. When both
ports' requests of one cycle are on the same free slot, port 0's check opens
it, and port 1's request, which looked up its own age, takes port 1's row from
port 0's. That row belongs to port 0's head only if port 0 has no request
queued, so otherwise the top holds port 1's request back into its wait queue
for a cycle. Port 1's bit for another slot that port 0's check opens in the
same cycle is set from port 0's age, and a slot that port 1's check opens
reaches every bank behind port 0's head, so it is never a holder for it.

A checked read or write can wait in its port's wait queue or in a route
register while its slot starts retiring. The bank then decides it with the
state it sees, and a grant leaves a record that the sweep must find. The table
therefore keeps a slot retiring while any checked read or write of it waits in
a wait queue or a route register. The wait queues' slots reach the table a
cycle after a request is written. The route registers' slots reach it a cycle
later, through a register beside each column, so that the route registers keep
their place above their banks and only the copy crosses the band. The table
takes the last two cycles' sets together, which covers a request that moves
from a wait queue to a route register.

A response from a bank lands in registers of the bank's arrival stage at the
top. The valid bit is a plain register that loads on every edge. A bank can
answer in back-to-back cycles, so the rest of the response must be taken on the
same edge as its valid. It loads on every edge while the bank owes a response,
a count that the top keeps from its route register's sends and the landed valid
bits, so the clock gates of these registers take their enable from registers
beside them and not from the long wire from the bank. The slot, marks, holder
aborts, overflowed slots and the decoded status go to the arrival registers,
and slot, request id, line and status to the free entry of each port's response
queue, which follows the pins while the bank owes a response. The slot is
decoded and the test for any mark is taken on the way in, so the rewrite and
the table effects start from flops.

In the cycle after a response was on the pins, when its valid has landed, the
table applies its side effects whatever the response channel does: aborts of
younger holders, marks of the younger slots behind a NACK, new overflowed
slots, and the wait count. A NACK of a marked slot, or one at the wait limit,
is rewritten as an abort of the requester in its queue entry, and the entry
joins the queue of its port, to be offered from the next cycle. Each queue has
as many entries as the bank's response credits, ``RESPONSE_CREDITS``, and
returns a credit from a register in the cycle after an entry leaves. The
landing needs no entry of its own, because the bank takes a response's credit
when the request issues. A credit comes back to the bank's count eight cycles
after the issue that took it, so three credits allow 3/8 of a response per
cycle and port, three times a bank's share at full load (1/8). Each response
channel takes the queue heads of its port and the table's answer queue in
round-robin order into its output register. The round robin reads a copy of
each queue's valid bit, a flop of its own beside the select, so that the queue
counts above the columns reach only their own queues. The sources that come
ahead of each source follow from the round robin's register alone, so each
choice is a single test of the valid bits against a mask.

The wait counter of a slot counts the NACKs caused by younger slots (those
whose response carries marks) since the slot's last grant, up to the limit in
``CONTROL`` (8 bits, 64 at reset). At the limit the next such NACK aborts the
waiting slot, and a limit of 0 disables it. A grant or the slot's leaving the
open state clears the count. The counter breaks wait cycles that run through
another slice, which marks local to one slice cannot see. Each slot keeps the
test of its count against the limit in a flop, set from the next count and the
next limit, so a NACK's rewrite reads that flop and not an 8-bit compare.

A commit makes the slot retiring at once, but a bank can still abort it on a
decision made with the old ``retiring`` vector. The commit is therefore answered
at the end of the answer queue, from the slot's commit-failed flag. The table
writes ``retiring`` at the end of cycle 1, the column register and the register
in the bank follow one edge each, and the last bank decision made with the old
vector reaches the commit-failed flag at the end of cycle 5. The answer is
taken in cycle 8, which leaves two cycles of margin. The RTL asserts that no
bank abort meets a commit answered committed.

A slot aborted by a bank answers ``aborted`` to every request until its core
closes it. A close makes it retiring until all banks have swept it, and it is
then free. Late requests of an aborted transaction therefore neither reopen
the slot nor get a commit.

Floorplan
---------

Bank
~~~~

The bank is a fixed square, sized from the first synthesis at a starting
utilization of 53% (run bank 1, kept since).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 2,754 um2
   * - scan flops in place of plain flops
     - 250 um2
   * - macros, 6 x 16.72 x 42.0 um
     - 4,213 um2
   * - core at 53%
     - 13,618 um2, so 116.64 um square on the site and row grid
   * - die, with a 1.08 um margin
     - 118.8 x 118.8 um

The placement baseline (run bank 3) has 53.7% utilization on this outline. The
four way macros stand in two columns of two, 84 um high, along the west and
east edges. The west pair is placed MY and the east pair R0, so that their pins
face the datapath between them. The two signature macros stand side by side at
the south edge between the way columns, MY on the west and R0 on the east, with
their pins facing each other across a channel. Each macro pin column keeps room
for hold buffers, because every macro input needs 50 ps of hold at every
corner.

The pins of the bank are on its north edge on M5. It has 201 input pins and 219
output pins, which fill about 40 um of the edge at two tracks a pin. The bank
uses M1 to M6.

Top
~~~

The top is a 2:1 rectangle, 632.88 x 316.44 um (run top 15), with the banks in
two rows of four. The bottom row is placed R0 and the top row MX, so that both
rows face the horizontal spine between them with their pins, and the two banks
of a column share one stretch of the spine. The channels between columns are
11.904 um and the spine 11.88 um, whole numbers of sites and rows within the
12 um limit, so the bank array is 510.9 x 249.5 um. A channel of the same
width stands between the east column and the core's east edge, so that the
spine's east end can be reached from both sides like the middle columns. The
north band is 64.8 um high and the west band, which takes what the 2:1 outline
leaves beside the array, is 108 um wide.

The band height is set by routing, not by area. About 2,200 nets cross a
vertical cut through the middle of the band, and the global router counts
about 42 horizontal tracks per um of band height on M2, M4 and M6 together. A
42 um band overflowed across its middle (run top 12), and a 64.8 um band does
not (run top 13). The first floorplans had a 20 um band (runs top 3 and top
4), whose cycle-1 paths ran along the whole die.

Cells are kept out of the vertical channels and the east channel (hard
blockages, with their rows and taps removed), the spine and the part of the
west band beside the banks (soft blockages, which repair buffers may still
use). With cells in the spine or beside its west end, the wires to the bank
pins run along the spine, whose 11.88 um carry about 500 horizontal tracks
(runs top 11 and top 13). With the east column flush with the core's edge,
the wires to its pins came down the channel west of it and turned east along
the spine, which overflowed there (run top 14).

The north band holds the port registers, the table, the response select, the
route registers and response queues of the banks, and the abort output
registers at its east end. The west band holds the register block, its
synchronizers, the MBIST control and the scan pins, in its part beside the
north band. Requests and responses drop between the north band and the spine
on M7, which runs vertically over the top row. About 420 pins a bank, less the
inputs that the two banks of a column share, come to about 730 wires over each
top-row bank. The bank's pins lie within 90 um of its width, and the M7 straps
leave the global router about 7 tracks per um there, about 630 in all, so some
drops run beside the pins' span and reach their pins along the spine (run top
14). At the platform's M7 resistance and capacitance (12.5 ohm and 0.147 fF a
um) a 250 um crossing has under 60 ps of wire delay, so no repeater is needed
over the banks (estimate).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, middle
     - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``, ``clk``, ``rst_n``
       (234 pins on M5)
   * - east, beside the north band
     - ``abort_slots`` (32 pins on M4)
   * - west
     - register port, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (119 pins on M4)

The top routes signals on M1 to M7. M8 and M9 carry power.

Clocks and port budgets
-----------------------

``clk`` runs at 1111 ps at both levels, with 33 ps of setup and 8 ps of hold
uncertainty. ``reg_clk`` runs at 5000 ps in the top only, asynchronous to
``clk``. In shift mode both run at 10,000 ps. Register-port control crosses to
``clk`` through two-flop synchronizers with its data held stable, and the core
reset reaches the register side through a reset synchronizer of its own on
``reg_clk`` that asserts asynchronously, so a short pulse is not missed. Each reset has its own synchronizer with
asynchronous assertion, which also forces the port handshake outputs low at
once. What each reset does alone is given in the interface specification.

The core reset reaches each bank from a plain register of its own, loaded from
the synchronizer on every edge, so the reset has a whole cycle to cross to the
far banks. A bank therefore enters and leaves reset one edge after the
synchronizer. After the shortest reset, a bank in mid-traffic can still send a
credit, a response or its ``clear_done`` from before its reset in the cycle
after the synchronizer releases. The top's own logic is held in reset for that
edge too, by the AND of the synchronizer's output and a register of it, while
assertion still reaches the handshake outputs at once. Without that edge the
top could count such a credit or response after the reset, or take the banks'
old ``clear_done`` for the end of the clear and raise ``req*_ready`` too early.
Synthesis keeps the eight equal registers apart, so that placement can put each
beside its bank.

Port budgets count from the mean clock arrival at the registers. Every
functional port of the block ends at a register in one of the bands of the top,
so the top keeps the whole inside part of each budget and the banks take none
of it. This holds for ``rsp*_ready`` too, because the response credit that it
frees reaches the bank from a register in the next cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside, less 33 ps uncertainty
     - where
   * - request and response
     - 440 ps
     - 638 ps
     - port and output registers at the middle of the north band
   * - ``abort_slots``
     - 610 ps
     - 468 ps
     - abort registers at the east end of the north band, beside the pins
   * - register port
     - 2.5 ns of 5 ns
     - 2,467 ps
     - register block in the west band

Between the levels, cycle 2 runs from a route register to the input register of
a bank and cycle 7 from the response register of the bank to the arrival
registers and queue entries of the top. Both registers on the bank side sit at
the pins. Registers in a bank are clocked through its root clock gate and its
own tree, so they see the clock later than the ``clk`` pin of the bank by the
delay of the gate and the tree. The top clocks its route registers and arrival
registers to the latency published with the bank, but it matches that latency
only as well as its own tree does at each corner, and whatever is left over
falls on the top side of the crossing.

.. list-table::
   :header-rows: 1

   * - bank side
     - bank share
     - bank constraint
     - top part, less 33 ps
   * - inputs (cycle 2)
     - 30%, 333 ps
     - input delay 778 ps
     - 745 ps
   * - outputs (cycle 7)
     - 20%, 222 ps
     - output delay 889 ps
     - 856 ps

On the output side a late bank clock launches late against the capture in the
top, so the bank keeps only what the response register at the pin and one
output buffer need, and the top gets the larger part to absorb any mismatch. On the
input side a late capture returns setup time but costs hold, and the input pins
may need hold buffers at the fast corner, so the bank keeps more. The top part
is far larger than the crossing itself, about 200 ps of register, buffer and
wire (estimate), because that margin is what covers the mismatch.

``wake`` is the exception. It ends at the root gate's enable, which sees the
clock ahead of the tree in the bank, so the insertion delay of that tree comes
off its share. Its input delay in the constraints of the bank is 500 ps, 278 ps
below the other inputs: the first built tree (run bank 5) had a mean register
latency of 381 ps at the slow corner, and the path from the pin through the
enable's OR to the root gate took 116 ps, so 500 ps leaves that path its time
beside a tree of up to about 400 ps. The top launches ``wake`` from a register
that is not delayed to the latency of the bank.

Memory occupancy at full load
-----------------------------

At full load both ports take a request every cycle, spread evenly, so each bank
sees 0.25 requests a cycle. We take the worst case in which every request
misses, takes a victim with open slots, and is granted, while a sweep runs in
every bank at one row in 16 cycles. A sweep row reads and writes every macro.

.. list-table::
   :header-rows: 1

   * - macros
     - requests
     - drains
     - sweep
     - occupied
   * - way0 to way3
     - 0.25 x 2 = 0.50
     - none
     - 0.125
     - 0.625
   * - sig0, sig1
     - 0.25
     - 0.25 x 2 = 0.50
     - 0.125
     - 0.875

Each way macro counts the write slot of every granted request, although only
the chosen way is written, so its enable is on less often than this. The
signature macros set the limit of a bank. In 16 cycles a bank needs four
lookups, four way writes, four drain reads, four drain writes and one sweep
row. Lookups and sweep accesses need both groups, and way writes can share a
cycle with drain reads, so the 16 cycles hold 4 + 4 + 4 + 2 = 14 busy slots,
leaving two (12.5%) for bursts. Averaged over a bank, 4 x 0.625 + 2 x 0.875 =
4.25 macros are busy in each cycle, 34 of the 48 in the block.

Power
-----

Grid
~~~~

Banks use M5 and M6 straps with their supply pins on M6. The top has its own
grid with M7 straps that land on the banks' M6 pins, and M8 and M9 straps fed
from VDD and VSS bumps that alternate on a 50 um grid over the whole block, 25
of each rail over the outline. The nearest bumps of one rail are then on the
diagonal, 71 um apart. Each bump feeds every node of its own rail's M9 straps
under its 16 um pad, not one point. The M8 and M9 straps of each rail are on a
6.25 um pitch, so that three straps of each rail and about a dozen M8 to M9
vias sit under every pad.

Static IR drop must stay within 3% per rail at 1.25 times full-load power. Drop
is proportional to current, so the limit at full load is 3% / 1.25 = 2.4%. The
drops of the two levels add, and we split them as follows.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - share at full load
   * - bank
     - its M6 supply pins
     - its cells and macros
     - 0.4%
   * - top
     - the bumps
     - the banks' supply pins and its own cells
     - 2.0%

For IR each SRAM counts an estimated 3 mW as if always enabled, 18 mW a bank
and 144 mW for the block, which is more than the 34 busy macros above draw
(102 mW).

The top grid was checked for IR on the floorplan before placement (run top 1),
with each bank drawing 30 mW at its pins (six SRAMs at 3 mW and an estimated
12 mW of cells), 240 mW at 0.70 V. The top's own cells were left out. Every
figure rests on estimated power and an abstract of the bank, so all are
estimates.

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch per rail
     - bank abstract
     - VDD drop
     - VSS drop
   * - 12.5 um
     - planned outline, 110.16 um
     - 2.92%
     - 3.05%
   * - 6.25 um
     - planned outline, 110.16 um
     - 1.66%
     - 1.48%
   * - 6.25 um
     - placed bank, 118.8 um
     - 1.40%
     - 1.55%

The first grid failed the 2.0% share, with most of the drop next to the bumps,
and the denser grid is the one built. Drop is linear in the load, so the
share is reached at about 310 mW on VSS, 29% above the estimated full load.

Power intent
~~~~~~~~~~~~

The block has one supply pair and no switched domain. Idle means no open
transaction and no request. In idle no SRAM is enabled and every clock gate is
closed, the root gates of the banks included, so only the ungated flops and the
clock tree of the top up to the gates are clocked. Standard-cell power must stay
within 15% of full load in idle, and within 40% at partial load (one port busy
in 25% of cycles).

Scan
----

Scan is full, with chains per clock domain, so no chain changes clock and no
lockup latch is needed. Each bank has two chains on ``clk``. They are reached
through the top, as ``scan_in[2b+c]`` and ``scan_out[2b+c]`` for chain ``c``
of bank ``b``. Each of these chains has a head flop and a tail flop of the top
beside the west-edge pins, so the long wire to the bank runs between registers
for a full cycle, and not against the port budget. In functional mode the head
flop captures a tied 1 and holds the bank's ``scan_in`` pin at 0. A bank chain
seen from the top is the bank's chain plus two flops, and its polarity is
unchanged, since both added flops invert. The top has two chains of its own
on ``clk`` (indices 16 and 17) and one on ``reg_clk`` (index 18).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - run
   * - bank, 0 and 1
     - 1,738 and 1,739
     - bank 3
   * - top, 16 and 17
     - 5,660 and 5,661
     - top 3 (first top RTL)
   * - top, 18
     - 81
     - top 3 (first top RTL)

ASAP7 scan flops have no asynchronous reset, so the RTL uses synchronous resets
behind the reset synchronizers. The flops of the reset synchronizers and of the
two-flop synchronizers are left out of the chains and listed in the scan script
and the sign-off configuration. Scan flops and chains are inserted by our own
script, because ``scan_replace`` does not work on ASAP7. In shift mode
``test_mode`` opens every clock gate and ``scan_en`` holds every macro enable
low.

Verification
------------

The table's protocol and the bank pipeline are model-checked in Murphi with
``make model`` (rumur) outside CI. The message model has three slots and two
lines with a one-way tracker, and covers the conflict rules, the table with its
settle window and possible-cycle marks, the victim buffer and the sweep. The
pipeline model runs one bank cycle by cycle with its bypasses, the write slot,
the victim drain and the sweep. Both check ownership, data, order and deadlock,
and each counterexample is written up as a directed test case.

A reference model is written from this specification and the interface
specification, and the top-level testbench, written by someone other than the
RTL's author, compares every response and every ``abort_slots`` pulse with it.
Where the interface specification leaves the outcome free, after a line has
been displaced, the model accepts any outcome that it allows.

.. list-table::
   :header-rows: 1

   * - bench run
     - checks
   * - ``workload``
     - both ports busy, spread evenly over the banks (each request's bank drawn
       uniformly at random), with victims and sweeps, printing ``FIGURE
       requests_per_cycle`` over its steady window (at least 1.95), and giving
       the activity for power
   * - ``latency``
     - lone requests to every bank and every kind of table answer, also while
       every bank sweeps, printing ``FIGURE uncontended_latency_cycles`` (at
       most 12)
   * - ``conflicts``
     - the conflict rules against older, younger and overflowed holders,
       signature hits, marks and the two-slot wait cycle, ages as serial numbers
   * - ``hazards``
     - same-set requests one to three slots apart, both ports on one line, a
       victim looked up at once, commit against a bank abort, retiring
       requesters, writer mode, a one-bank transaction committed three times
       with the other banks asleep in between, and requests that wait at their
       port after they are taken (for room in the answer queue or the route
       register) while later requests of the other port change their slot
   * - ``review``
     - the cases S1 to S6 of the design review
   * - ``registers``
     - registers, array access, SEC-DED errors planted through it, MBIST and
       traffic after it
   * - ``resets``
     - each reset alone in mid-traffic, with an access in the first cycle after
       it ends; a core reset pulse shorter than one clock cycle, with the banks
       idle and in mid-traffic, with a request offered from the next cycle; a
       register port reset while the core side runs an array read or an MBIST
       start, with an access of ``CONTROL`` raised as it ends
   * - ``idle``, ``partial``, ``stalls``
     - idle, partial load, and both response channels held back

The command ``signoff`` is the project's sign-off, configured in signoff/ for
``htm_bank`` and ``htm_home``. It runs the bench on RTL and on netlists from
random and all-ones starts, coverage and mutants, and a surviving mutant gets a
better test. Our own scripts cover a scan shift simulation through every chain,
a four-state simulation in which no control output is unknown after reset, flat
timing across both levels, and the targets that ``signoff`` does not measure.
CI runs the lock, design and bench checks and the early check of each level on
every landing, and ``make signoff`` rebuilds both levels from a clean checkout
and runs the command and those scripts outside CI.

Model-checking results
----------------------

The runs, their sizes and what the models leave out are in "Protocol models".
Each model has a constant per resolution of the second design review, and the
plan variants turn one resolution off to reproduce its review case.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - result
   * - ``msg_safety``
     - 3 slots, 2 lines, 1 access per transaction
     - pass
   * - ``msg_liveness``
     - 2 slots, 2 accesses, cores retry
     - pass, liveness proved
   * - ``msg_two_slices``
     - 2 slots, 2 slices, writes and evicts
     - pass, liveness proved
   * - ``msg_plan_wait_limit``, ``msg_plan_mode``, ``msg_plan_aborted``,
       ``msg_plan_live_retiring``
     - as above, one resolution off
     - each fails with its review case (S1, S2, S3, S6)
   * - ``pipe_occupancy``
     - all six resolutions, 2 victim entries, no occupancy rule
     - slot freed with a write in flight (new case)
   * - ``pipe_safety``
     - with the occupancy rule, 2 victim entries, one transaction per slot
     - pass
   * - ``pipe_reuse``
     - as ``pipe_safety`` with 1 victim entry and slot reuse
     - pass
   * - ``pipe_plan_stale_hit``, ``pipe_plan_per_way``,
       ``pipe_plan_live_retiring``
     - one resolution off
     - each fails with its review case (S4, S5, S6)

``make model`` gives the expected result for all 13 variants. Both models pass
with every resolution, the wait limit across two slices included, and every
review case that the models cover is reproduced without its fix. The pipeline
model found one case that the review had not: a sweep write that clears a
row's occupancy while a later update of the row waits for its write lets the
slot of that update be freed with a tracker write in flight. The bank
clears occupancy at the sweep row's decision, so such a later decision sets
it again.

The models took the following decisions, which this specification and the
interface specification follow.

* An aborted slot that its core closes before the sweep ends goes on as
  retiring until the sweep ends.
* A sweep clears a row's occupancy only when no update of that row decided
  after the sweep row is still to be written.
* Ages are begin times, so a transaction that begins later is younger in every
  slice.
* The wait limit counts NACKs caused by younger slots, not cycles.
* The settle window covers every response that was in the channel when the
  commit arrived. A decision made after the bank's retiring register rises
  cannot abort the slot, because retiring slots are never holders.

The models leave out signature aliasing, the settle window's cycle count
(asserted in the RTL), overflow priority and marks in the pipeline model, more
than one set, the request queue, the sweep's slot in 16, credits, ECC, MBIST
and reset. Liveness is checked at two slots only.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level and run
     - cells
     - flops
     - clock gates
     - notes
   * - bank, three ways (trial)
     - 18,679
     - 3,231
     - 84
     - five macros, not placed
   * - bank, four ways (bank 4)
     - 20,609
     - 3,482
     - 85
     - 22,056 placed instances, taps and fill aside
   * - bank, five ways (trial)
     - 22,176
     - 3,730
     - 86
     - seven macros, about 23,600 placed (estimate)
   * - top, first RTL (top 2)
     - 64,149
     - 11,405
     - 691
     - 8,293 um2 without the banks

``TRACKER_WAYS = 4`` was kept from these counts ("Bank size against
TRACKER_WAYS"). It places nearest the planned 22,000 instances and gives the
48 macros of the requirements. Each way costs about 1,750 cells and 250 flops.
In the bank of run bank 3, 79.4% of the flops sat behind an inferred gate and
every flop behind the root gate, with 76% RVT and 24% LVT cells and no SLVT
after placement. The top figures are for the first top RTL, with dispatch
FIFOs, arrival FIFOs and an age matrix, which the present structure no longer
has.

Known weaknesses
----------------

The latency weakness of the earlier issue rules, where four drains could take
consecutive slots and delay a lone request to 14 cycles, is resolved by the
rule that background accesses never take two slots in a row, with an owed
sweep row deferred while a background access is in cycle 6. A lone request
now waits at most two slots. The response credit, which once followed
``rsp*_ready`` to the banks in the same cycle, now leaves from a register in
the next cycle, with three entries in each response queue (run top 4).

The bank's setup miss after its clock tree (run bank 5: -138 ps, inputs into
inferred clock gates and ``wake`` into the root gate) is closed in run bank 6
by the register changes in the section on clock gating, an LVT tree of BUFx12
buffers with LVT gates, and the measured ``wake`` budget: +0.4 ps of setup at
the slow corner and +19.1 ps of hold at the fast corner after the tree.

These remain open.

* The top misses its placement target of -56 ps at the slow corner. On the
  floorplan of run top 7, with the bank's timing views of run bank 7, its best
  placement is at -194.9 ps, TNS -8,074 ps, with 45 endpoints below -56 ps (run
  top 8d); the RTL of run top 7 placed the same way gives -212.7 ps (run top
  8). The marks OR, the register read select, the ECC counters, the wait-limit
  compare and the table check no longer lead. With the vertical channels
  closed to cells, on the present RTL and the views of run bank 8, the
  placement is at -522.0 ps with the spine a soft blockage (run top 10) and
  -238.6 ps, TNS -41,986 ps, with the spine open (run top 11): the worst paths run
  from one slot's ``marked_q`` through the table check into other slots'
  ``marked_q`` and ``swept_q``, and from a bank's ``rsp_valid`` into the gate
  enable of the bank's ``wake`` register. After the clock tree, setup is at
  -478.1 ps (TNS -152,824 ps), led by that ``rsp_valid`` path. No clock
  gate of the top now takes its enable from a bank's response pins, and every
  bank's ``rst_n`` starts at a plain register (see Transaction table and Clocks
  and port budgets), which no placement run has measured yet.
* The first top RTL had 64,149 cells against 12,000 planned and a limit of
  24,000 (run top 2). The present top synthesizes to 33,333 cells (run top
  10; ``signoff`` design figure), above the planned 24,000 and within the size
  bar of 36,000.
* At partial load (one port busy in 25% of cycles) the bank's standard cells
  take 38.7% of their full-load power, within the limit of 40% (``make
  power-bank`` on the final bank of run bank 11, the frozen RTL, with the
  activity of that RTL; record "Top 25"). Earlier RTL gave 45.3% on the final
  banks of runs bank 7 and bank 8 (record "Power 8: bank wake"), where the
  root gate was open in 83.9% of the partial-load cycles, mostly for an active
  sweep that passes empty rows at one a cycle. Which of the RTL changes since
  (the banks' responses and reset landing in registers, the array results
  landing per bank) moved the figure has not been analysed, and the gate's
  open time has not been measured again; the ratio is 1.3 points from the
  limit.
  Idle is 0.4% at the bank. The gated share is 100% of the bank's flops
  behind a gate (97.0% behind an inferred gate) and 97.5% at the top (run
  top 11; ``make check-gating``).
* The top's standard cells take 36.7% of their full-load power at idle and
  50.3% at partial load, against 15% and 40% (``make power-home`` on the tree
  database of run top 11 with placement parasitics, an estimate): the clock
  network takes 5.0 of the 6.0 mW at idle, since the tree above the inferred
  gates, the banks' own tree and the balancing chains run every cycle, all of
  BUFx12 cells.
* The second signature hash is the first with its nibbles swapped, so two
  lines on one first row always share the second row, and the second macro
  filters no alias that the first lets through (run record "Mutants at both
  levels", third round). The bench kills 26 of 30 mutants and 14 of 20 in
  control logic at the bank, and 27 of 30 and 15 of 20 at the top (present
  RTL).
* The top has no routed layout. Its clock tree is balanced (run top 7b) and
  its vertical channels hold no cells, but its global route overflowed: by
  197,637 in a short route of run top 10, mostly at grid cells over the banks.
  The global router blocks a layer over a macro when the macro obstructs the
  layer below and the routing range ends above it, so with M7 the top signal
  layer it counted no M7 over the banks. With M8 in the router's range under a
  blockage over the whole die, the same short route overflowed by 20,378
  (records "Top 7b and 9" and "Top 10, 11 and 12"); the flow's global route of
  that database (run top 12) was still removing overflow at extra iteration
  19 of 30 after 75 minutes and was stopped.
* The top grid's IR drop of 1.40% VDD and 1.55% VSS against 2.0% is an
  estimate on the floorplan (run top 1); the bank's sign-off drop is 0.30%
  against 0.4% (run bank 8).
