Barreleye-HTM conflict home: interface
======================================

The conflict home answers every transactional access of one L3 slice with a
grant or a NACK, and aborts the younger side of a conflict. This document says
what is seen at the ports and registers of ``htm_home``, fully enough to verify
the block from the outside. The internal partition interface of ``htm_bank`` is
given at the end, because both levels are hardened and timed against it.

Ports
-----

All ports except the register port and the test pins are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1111 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - request ready
   * - ``req0_data``, ``req1_data``
     - in
     - 64
     - ``clk``
     - request word
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - ``clk``
     - response valid
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - ``clk``
     - response ready
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 48
     - ``clk``
     - response word
   * - ``abort_slots``
     - out
     - 32
     - ``clk``
     - one-cycle pulse per slot aborted by the conflict home
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5000 ps, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - four-phase request, write when 1
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     -
     - scan chains: 16 through the banks, 2 on ``clk`` and 1 on ``reg_clk`` in the top

Both request ports and both response channels use valid/ready: a transfer
happens at a rising edge of ``clk`` where valid and ready are both 1. A sender
holds valid and the word stable until the transfer. ``req*_ready`` and
``rsp*_valid`` come from registers and are forced to 0 from the moment
``rst_n`` is asserted, without waiting for a clock.

Request and response words
--------------------------

The mesh stop removes the slice-select bits, so ``line`` is a 35-bit
slice-local line address. ``line[2:0]`` selects the bank, ``line[10:3]`` the
set and ``line[34:11]`` is the tag.

.. list-table::
   :header-rows: 1

   * - field
     - request bits
     - response bits
   * - opcode or status
     - [63:61]
     - [47:45]
   * - slot
     - [60:56]
     - [44:40]
   * - age
     - [55:40]
     - none
   * - request id
     - [39:35]
     - [39:35]
   * - line
     - [34:0]
     - [34:0]

The response echoes the slot, request id and line of its request, and leaves
on the response channel of the port that took the request. Every accepted
request gets exactly one response. Responses of one port can leave in another
order than their requests, because they come from different banks; two requests
that go to the same bank from the same port are answered in order.

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - opcode
     - meaning
   * - 0
     - read
     - transactional read of ``line`` by ``slot``
   * - 1
     - write
     - transactional write of ``line`` by ``slot``
   * - 2
     - commit
     - end of the transaction in ``slot``
   * - 3
     - abort
     - abort of the transaction in ``slot`` by its core
   * - 4
     - evict
     - ``line`` has left the L3; ``slot`` and age are ignored
   * - 5 to 7
     - none
     - answered with status error by the transaction table, nothing else happens

.. list-table:: Statuses
   :header-rows: 1

   * - code
     - status
     - meaning
   * - 0
     - grant
     - the access may go ahead, and the line is tracked for ``slot``
   * - 1
     - nack_conflict
     - conflict with a holder that keeps priority; retry later
   * - 2
     - nack_signature
     - the line hits an overflow signature of another open slot; retry later
   * - 3
     - nack_retiring
     - ``slot`` is still retiring its previous transaction; retry later
   * - 4
     - committed
     - the transaction has committed in this slice
   * - 5
     - aborted
     - the transaction is aborted in this slice
   * - 6
     - acknowledged
     - answer to evict
   * - 7
     - error
     - unknown opcode, a duplicate commit, or an uncorrectable tracker entry

Ages are 16-bit serial numbers: ``a`` is older than ``b`` when ``(b - a) mod
2^16`` lies in [1, 2^15). Of two equal ages, the lower slot number is older.
The system keeps the ages of open transactions within 2^15 of each other.

Latency
-------

Latency is counted in ``clk`` edges from the edge that accepts the request to
the first edge at which its response is valid on the pins. With both response
channels ready and no other traffic, a read, write or evict takes 10 cycles. It
takes 11 or 12 when it meets the background work of its bank (a sweep row or a
victim drain), which can hold its issue for one or two slots. A commit or abort
and every request answered by the transaction table take 9 cycles. When a
response channel is not ready, responses wait in the block and requests stop
being accepted once its buffers are full. The bound of the requirements is 12.

Slot states
-----------

The transaction table keeps one state for each of the 32 slots.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - free
     - no transaction of this slot is known to the slice
     - a read or write opens the slot
   * - open
     - a transaction runs, with the age of its first request in this slice
     - a commit or core abort makes it retiring, a bank abort makes it aborted
   * - retiring
     - committed or aborted by its core, and being swept from the banks
     - all eight banks have swept it and its commit was answered: free
   * - aborted
     - aborted by the conflict home, being swept, waiting for the core to close it
     - closed by a commit or abort from the core: retiring, and free once swept

The table answers a request by the state of its slot at the cycle after it is
accepted. Requests that go to a bank are then decided there.

.. list-table::
   :header-rows: 1

   * - request
     - free
     - open
     - retiring
     - aborted
   * - read, write
     - open with the request's age, then bank
     - bank
     - nack_retiring
     - aborted
   * - commit
     - committed
     - retiring, answered after the settle window
     - error
     - aborted, and the slot is closed
   * - abort
     - aborted
     - retiring, aborted
     - aborted
     - aborted, and the slot is closed
   * - evict
     - bank
     - bank
     - bank
     - bank

An aborted slot keeps answering aborted until its core closes it. A late
request of a transaction that a bank has aborted can therefore neither reopen
the slot nor be answered committed. The core must close the slot with an abort
(or a commit) once its other responses from this slice have returned, as it
does after any abort.

Conflict decision
-----------------

The bank of ``line`` decides reads and writes. Holders are the slots recorded
for the line, other than the requester, and without slots that are retiring or
aborted. A line is recorded in the bank's tracker, and for a short time also in
its victim buffer. In a bank with no other work, a victim has drained into the
signatures by the time the request or evict that displaced it is answered. A read conflicts with a holder that is the line's writer,
and a write conflicts with any holder. The signatures hit a slot when both rows
of the line have its bit, counting the write-set bits for a read and both sets
for a write. The requester's own bits and those of retiring or aborted slots
never hit. The first case that applies gives the outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the requester's slot is retiring or aborted at the bank
     - nack_retiring, nothing recorded
   * - a signature hit
     - nack_signature, nobody aborted
   * - a conflict with a holder that is older, or younger and overflowed
     - nack_conflict, nobody aborted
   * - a conflict only with younger holders that have not overflowed
     - those holders are aborted, grant
   * - no conflict
     - grant

A grant records the requester. The line's mode becomes writer when the
requester writes, or when the line was in writer mode and its writer is still
recorded (the requester itself or a holder that remains). Otherwise the mode is
readers. So a transaction that reads a line it has written keeps it in writer
mode.

When a granted line is not tracked, it takes an empty way of its set, else a
victim way. The victim's open slots move to the victim buffer and drain into
the signatures, and those slots become overflowed until they are free. Signatures fill in no other
way. An evict removes a tracked line the same way and is acknowledged. Evicts
and victims of lines with no open slot leave no trace.

Conflict outcomes are exact while no line of a set has been displaced, that is
while each set has held at most four lines since the slots concerned opened,
and no evict has named one of them. After a displacement, the outcome for that
line is any conflict outcome of the table above that a tracker entry or a
signature would give, because whether it is found in the victim buffer or
already in the signatures depends on internal timing. Signature hits from hash
aliasing are NACKs that a per-line record would not give, and are allowed.

Signature rows are indexed by two hashes of ``x = line[34:3]``:
``h0 = x[7:0] ^ x[15:8] ^ x[23:16] ^ x[31:24]`` and
``h1 = x[11:4] ^ x[19:12] ^ x[27:20] ^ {x[3:0], x[31:28]}``.

Possible cycles and long waits
------------------------------

A signature hit or a younger overflowed holder can make an older transaction
wait for a younger one, and a cycle of such waits would never end. A NACK
marks the younger overflowed holders and the younger slots of a signature hit
that it meets, even when an older holder conflicts too. When a marked slot is NACKed for a conflict or a
signature, it is aborted instead and gets status aborted. Marks clear when the
slot becomes free. Marks set by responses in one cycle count from the next.

Marks cannot see a cycle that spans slices. So the table also counts, for each
open slot, the NACKs caused by younger slots (those that mark a slot, even when
an older holder conflicts too) since its last grant. NACKs of one slot from several banks that reach the table in the same
cycle count once. When the count is at or above the limit in register
``CONTROL``, the next such NACK aborts the waiting slot instead. A grant or the slot's retirement clears
the count.

Commit, abort and the abort broadcast
-------------------------------------

A commit makes the slot retiring at once. A bank can still abort the slot on a
decision made before it saw the slot retiring, so the commit is answered after
a fixed settle window that covers the table-to-bank-and-back path. It is
answered committed unless a bank aborted the slot inside the window, and then
aborted. A core abort is answered aborted. A bank's answer for a slot that the
table has aborted meanwhile may be passed on or answered aborted.

``abort_slots[s]`` pulses for one cycle each time slot ``s`` enters state
aborted: by a bank abort of an open slot, by a mark, or by the wait limit. A
bank abort of a slot that is already retiring or aborted is dropped, apart from
its effect on a commit inside the settle window.

Sweep
-----

A retiring or aborted slot is swept from every bank. Each bank walks its 256
rows and clears the slot's bits from its tracker entries and signature rows.
An entry left with no slot is written as zero.
Requests take priority over the sweep, which still takes at least one issue
slot in 16. A slot is free again once all eight banks have swept it and, for an
aborted slot, its core has closed it. A closed slot that is not yet swept is
retiring. A read or write from the slot before it is free is answered
nack_retiring (retiring) or aborted (aborted). A sweep takes at
least 256 cycles and, in a bank whose rows are all occupied, about 1,540.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports, one line or one bank, one cycle
     - port 0's request is decided first and port 1's sees its result
   * - requests to one set one, two or three issue slots apart
     - decided as if one after the other, in issue order
   * - one port, two requests to one bank
     - decided in the order accepted
   * - the two ports, one bank, different cycles
     - decided in either order
   * - requests of one port to different banks
     - decided in any order; responses may cross
   * - commit against a bank abort of the same slot
     - committed, or aborted if the bank's decision came first; never committed
       after a grant that aborted the slot
   * - core abort against a bank abort
     - answered aborted; ``abort_slots`` pulses only if the bank abort came first
   * - read or write of a slot in flight when it starts retiring
     - decided by the bank with the state it sees, so granted or nack_retiring;
       any record it leaves is swept before the slot is free
   * - MBIST start with a slot not free or a request outstanding
     - refused, ``MBIST_CTRL.refused`` set
   * - register access needing the core while ``rst_n`` is asserted
     - completes with ``REG_STATUS.access_error`` set, reads return 0, writes are lost
   * - first cycle after ``rst_n`` ends
     - ``req*_ready`` stays 0 until every bank has cleared its arrays, 256 to
       270 cycles; a request held valid meanwhile is taken then
   * - ``reg_rst_n`` asserted during a register access
     - the access is not acknowledged and its write or command may or may not
       take effect; a command that the core domain has started runs to its end,
       and the next access is served after it
   * - first cycle after ``reg_rst_n`` ends
     - a request held high is served once the reset synchronizer releases

Reset
-----

A core reset (``rst_n``) ends every transaction. All slots become free, marks,
ages and counts clear, banks drop their queues and pipelines, and every bank
writes zero to all rows of its six arrays. Requests and responses in flight are
lost. ``req*_ready`` and ``rsp*_valid`` fall when the reset is asserted and
ready rises again after the clear. A pulse on ``rst_n`` shorter than one ``clk``
cycle, even one that falls between two rising edges, is a full core reset, and
ready stays 0 until the banks have cleared again. Register accesses that need
the core domain complete with an error while the core is in reset. A register
port reset (``reg_rst_n``) ends any register access in progress and clears
``REG_STATUS``. It leaves transactions, the core-domain registers and traffic alone.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request starts only after ``reg_ack`` is low.
``ID``, ``REG_STATUS`` and unmapped addresses are answered on ``reg_clk``.
Every other register is in the core domain, and a core reset returns it to its
reset value (``CONTROL`` 64; ``ECC_COUNT``, ``MBIST_RESULT`` and the ``ARRAY``
registers 0). Unmapped addresses and bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - read
     - 0x48540100
   * - 0x001
     - ``REG_STATUS``
     - read, clears bits 1 and 2
     - 0 core in reset, 1 access error (sticky), 2 core reset seen (sticky)
   * - 0x002
     - ``CONTROL``
     - read, write
     - [7:0] wait limit in NACKs caused by younger slots, reset value 64, 0 disables
   * - 0x003
     - ``STATUS``
     - read
     - 0 all banks cleared, 1 some slot not free, 2 MBIST busy, 3 last array command refused
   * - 0x004
     - ``MBIST_CTRL``
     - read, write
     - write 1 to bit 0 to start; read: 0 busy, 1 refused
   * - 0x005
     - ``MBIST_RESULT``
     - read
     - [7:0] done per bank, [15:8] fail per bank
   * - 0x008
     - ``SLOTS_OPEN``
     - read
     - slots in state open
   * - 0x009
     - ``SLOTS_RETIRING``
     - read
     - slots in state retiring or aborted
   * - 0x00A
     - ``SLOTS_OVERFLOWED``
     - read
     - overflowed slots
   * - 0x00B
     - ``SLOTS_MARKED``
     - read
     - marked slots
   * - 0x010 to 0x017
     - ``ECC_COUNT0`` to ``ECC_COUNT7``
     - read, write clears
     - [15:0] corrected, [31:16] uncorrectable, saturating
   * - 0x020
     - ``ARRAY_ADDR``
     - read, write
     - [7:0] row, [10:8] array (0 to 3 ways, 4 signature of h0, 5 signature of h1), [14:12] bank
   * - 0x021
     - ``ARRAY_DATA_LO``
     - read, write
     - word bits [31:0]
   * - 0x022
     - ``ARRAY_DATA_HI``
     - read, write
     - word bits [63:32]
   * - 0x023
     - ``ARRAY_CMD``
     - write
     - 1 reads the word into ``ARRAY_DATA``, 2 writes ``ARRAY_DATA`` to the array

Array commands and MBIST are refused while a slot is not free or a request is
outstanding. An array command completes before its register access is
acknowledged. Array access is how the bench plants ECC errors and reads back
signatures.

Error correction
----------------

A tracker entry is 57 data bits, ``{tag[23:0], mode, slots[31:0]}`` with mode 1
for writer, in a (64,57) SEC-DED code, so the all-zero word is an empty entry.
Check bit ``c[i]`` for ``i`` in 0 to 5 is the even parity of the data bits
whose position in the codeword (data bits fill positions 1 to 63 that are not
powers of two, in order) has bit ``i`` set, and stands at position ``2^i``.
Bit 63 of the stored word is the overall parity of the other 63. Stored bit
``j`` in 0 to 62 is codeword position ``j + 1``. A single error is corrected,
counted in ``ECC_COUNT`` and written back corrected when the row is next
written. A double error makes the request answer error, nothing is recorded,
the sweep leaves the row as it is, and the event is counted. ``ECC_COUNT``
counts each request or sweep row that reads a row holding an error, once for
each kind of error. Signature rows
carry no code: bits [31:0] are the read set and [63:32] the write set.

MBIST
-----

Writing 1 to ``MBIST_CTRL`` starts a March C- test on all 48 arrays in
parallel at the core clock: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0. Each bank then writes zero to all rows. ``MBIST_RESULT`` gives done and
fail for each bank, and ``req*_ready`` stays 0 until the test and clear end.

Bank partition
--------------

``htm_bank`` is instanced eight times as ``u_bank0`` to ``u_bank7``. All its
ports are on ``clk``. It takes requests on credits and returns responses on
credits, so no ready signal crosses the partition boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset from a register of the top, used synchronously
   * - ``wake``
     - in
     - 1
     - opens the bank's root clock gate; the bank's own busy state holds it
   * - ``in_valid``
     - in
     - 1
     - request valid, at most one per credit
   * - ``in_op``
     - in
     - 2
     - 0 read, 1 write, 2 evict
   * - ``in_port``, ``in_id``, ``in_slot``, ``in_line``
     - in
     - 1, 5, 5, 35
     - echoed in the response; ``in_slot`` and ``in_line`` decide
   * - ``in_older``
     - in
     - 32
     - the requester's row of the age matrix: slots older than the requester
   * - ``retiring``, ``overflowed``
     - in
     - 32, 32
     - table state, taken every cycle; retiring includes aborted slots
   * - ``in_credit``
     - out
     - 1
     - pulse: one request queue entry freed
   * - ``rsp_credit``
     - in
     - 2
     - pulse per port: the top freed one response entry of this bank
   * - ``rsp_valid``, ``rsp_status``
     - out
     - 1, 3
     - bank statuses: grant, nack_conflict, nack_signature, nack_retiring,
       acknowledged, error (uncorrectable entry)
   * - ``rsp_port``, ``rsp_id``, ``rsp_slot``, ``rsp_line``
     - out
     - 1, 5, 5, 35
     - echoed from the request
   * - ``rsp_abort``
     - out
     - 32
     - younger holders aborted by this grant
   * - ``rsp_marks``
     - out
     - 32
     - younger slots that caused this NACK (overflowed holders or signature hits)
   * - ``rsp_overflow``
     - out
     - 32
     - open slots moved to the victim buffer by this request
   * - ``swept``
     - out
     - 32
     - pulse per slot: swept from this bank
   * - ``clear_done``
     - out
     - 1
     - arrays cleared after reset or MBIST, bank ready for requests
   * - ``mbist_start``
     - in
     - 1
     - pulse; starts MBIST on the six arrays
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - result of the last MBIST, cleared at start
   * - ``array_valid``, ``array_write``
     - in
     - 1, 1
     - array access pulse, only while the bank is idle; the bank takes
       ``array_write``, ``array_addr`` and ``array_wdata`` at its edge, and they
       hold their values until the next access
   * - ``array_addr``
     - in
     - 12
     - [7:0] row, [10:8] array, [11] half (0 low word bits, 1 high)
   * - ``array_wdata``
     - in
     - 32
     - a write of the high half is held; a write of the low half writes the whole word
   * - ``array_done``, ``array_rdata``
     - out
     - 1, 32
     - pulse with the selected half of the word read
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1, 1
     - pulse per event
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable; test mode opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the bank's two scan chains

The top takes every response output of a bank on the edge that ends the cycle
of its ``rsp_valid``, so ``rsp_valid`` and the response word need to be valid
for that one cycle only, and a bank may answer in back-to-back cycles. The top
returns ``rsp_credit`` for a response once it has left the top's queue, at the
earliest three cycles after the cycle in which the response was valid on the
bank's pins.

``rst_n`` follows the top's core reset synchronizer one edge later, through a
register per bank, so it is low for at least two edges. The top raises
``wake`` on the edge on which ``rst_n`` falls and holds it until ``clear_done``,
so the bank's root gate passes the reset.
