Top 8: RTL passes on the placed paths with the bank's timing views
==================================================================

Run top 7 placed the RTL of run top 6b at -154.5 ps over the bank's timing
views. These runs take the placed paths of the top, with the bank's abstract
and its slow and fast Liberty views of run bank 7, and change only the RTL of
``rtl/home``. The flow is that of run top 7: scan flops, clock gates,
timing-driven placement with repair at SS with 5% OCV and 33 ps setup
uncertainty, ideal clocks (``make place-home`` and ``make report-home
STAGE=3_place``). Each run used two threads, beside another placement or the
mutant check.
The target is -56 ps, 5% of the 1,111 ps period. Every change is cycle-exact
with the specification, and every RTL passed the top-level testbench (16 of 16
items, 1.983 requests per cycle, uncontended latency 10 cycles) and the
coverage check (99.8% of lines, 99.7% of branches).

The same RTL as run top 7 was placed again first, over the views of run bank
7 and on two threads (run top 8). It came out at -212.7 ps against -154.5 ps,
with the same worst groups in another order. The netlist of the final RTL,
placed twice (runs top 8d and top 8g), gave the same WNS, TNS and worst 400
paths both times, so the placement of one netlist repeats, and the spread
between runs comes from the netlist that each RTL change gives. One WNS figure
therefore says little about an RTL change here. We judge each change by the
groups of endpoints that it removes from the worst 400, grouped by the start
and end of each endpoint's worst path, and by the logic on those paths.

RTL changes
-----------

Run top 8a (commit c49e050):

* the arrival stage takes the test for any mark (a 32-input OR) beside the
  bank's pins as the response arrives, and keeps it in a flop beside the marks;
* the register read select is decoded one-hot from the held address as the
  access is taken, so the read in ``EXECUTE`` is one AND-OR level from flops.
  The held address is stable while the request is high, so it is decoded ahead
  of the flops that the synchronized request enables;
* each ECC counter keeps a flag for its top value and counts with a prefix
  increment, so the counter's clock-gate enable is no longer the 16-input
  compare behind the carry chain;
* the requester-age lookup folds the opens of the same cycle into one AND-OR
  level after the stored-age select, and the looked-up age enters at the last
  select before the register. The register keeps its enable.

Run top 8b (commits 386a2d4 and 7fc607a):

* each slot keeps ``at_limit_q``, its wait count against the limit, set from
  the next count and the next limit, so a NACK's rewrite reads a flop and not
  an 8-bit compare. An assertion in the table holds the flop to the compare;
* the response select tests the valid bits against masks that follow from its
  round-robin register alone, in place of the candidate select ahead of the
  lowest-bit test;
* the arrival queues read their head through a one-hot pointer, and the table
  path looks up each entry's commit-failed flag by its own slot and keeps a
  flop for any ripe answer.

Run top 8c (commit 9ef463b): both table checks are repeated at each slot from
its own state, with port 0's effect on port 1 patched in there, and port 1's
older row takes port 0's open from the same local test. A head's one-hot select
picks exactly one slot, so the slot's effects no longer wait for the 32-way
state select.

Run top 8d (commit 9d7cd8f): the arrival stage decodes the status into a
fresh-NACK and a fresh-grant flag as the response arrives.

Run top 8e is the RTL of run top 8b with the change of run top 8d only, as a
second placement without the per-slot checks. It was not landed.

Run top 8f is the RTL of run top 8d with the pop of the response select
entering the next value of each queue's valid copy and the table path's ripe
flag at the last gate. It placed worse than run top 8d and was not landed.

Run top 8g is the final RTL (commit 6fd8427, the RTL of run top 8d with the
bench's new checks), whose netlist is byte for byte that of run top 8d, placed
again.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - routability inflation
     - WNS (ps)
     - TNS (ps)
     - endpoints negative (below -56 ps)
   * - top 7 (bank views of run bank 6, 8 threads)
     - 35,723
     - not recorded
     - -154.5
     - -32,753
     - not recorded
   * - top 8 (RTL of top 7)
     - 35,723
     - +41.0%
     - -212.7
     - -40,631
     - 964 (230)
   * - top 8a
     - 34,792
     - +23.7%
     - -192.1
     - -53,085
     - over 400 (392 of the worst 400)
   * - top 8b
     - 33,501
     - +29.2%
     - -309.4
     - -10,273
     - 194 (73)
   * - top 8c
     - 33,894
     - +34.7%
     - -385.0
     - -42,896
     - 401 (242)
   * - top 8d
     - 33,604
     - +44.2%
     - -194.9
     - -8,074
     - 236 (45)
   * - top 8e
     - 33,871
     - +26.5%
     - -306.0
     - -65,381
     - 871 (536)
   * - top 8f
     - 34,447
     - +39.6%
     - -223.8
     - -10,283
     - 232 (72)
   * - top 8g (netlist of top 8d)
     - 33,604
     - +44.2%
     - -194.9
     - -8,074
     - 236 (45)

Report lines of run top 8d, the smallest TNS::

   slow  setup WNS   -194.9 ps  TNS    -8073.9 ps  hold WNS     17.4 ps  hold TNS      0.0 ps
   fast  setup WNS    146.3 ps  TNS        0.0 ps  hold WNS    -15.0 ps  hold TNS   -618.2 ps
   cells: 22737 logic, 7733 flops, 426 clock gates, 9843 buffers, 8 macros, 10559 taps and fill
   Vt: RVT 70.0%, LVT 30.0%, SLVT 0.0% of 40739 cells; standard cell area 6323 um2

Worst groups, by the start and end of each endpoint's worst path (worst slack
in ps, and in parentheses the endpoints of the group among the worst 400):

.. list-table::
   :header-rows: 1

   * - start to end
     - top 8
     - top 8a
     - top 8b
     - top 8c
     - top 8d
     - top 8f
   * - ``marks_q`` to the slot flags
     - -159.0 (216)
     - none
     - none
     - none
     - none
     - none
   * - arrival status, ``fresh_q`` or slot select to the table
     - none
     - -192.1 (20)
     - -309.4 (32)
     - -142.5 (58)
     - none
     - -118.9 (3)
   * - ``marked_q`` through the rewrite back to the slot flags
     - none
     - none
     - -7.5 (2)
     - -110.2 (9)
     - none
     - -208.8 (91)
   * - wait limit to ``rsp*_data`` and the slot flags
     - none
     - -177.5 (15)
     - -94.9 (1)
     - none
     - none
     - none
   * - port head or slot state to route registers and slot state
     - -42.7 (5)
     - -151.2 (269)
     - -11.4 (7)
     - -42.0 (5)
     - -51.3 (95)
     - -129.6 (27)
   * - ``offered_q`` to ``rsp*_data``
     - -212.7 (88)
     - -176.7 (46)
     - -83.2 (38)
     - -385.0 (95)
     - -194.9 (45)
     - -223.8 (20)
   * - ``rsp0_ready`` into the queues and the table path
     - none
     - none
     - none
     - -213.8 (103)
     - -163.5 (4)
     - -162.8 (4)
   * - ``req*_data`` to the requester ages
     - -71.6 (45)
     - -92.4 (36)
     - -81.4 (59)
     - -84.9 (64)
     - -89.5 (53)
     - -70.7 (52)
   * - slot state to ``wake_q`` and ``linger_q``
     - none
     - -92.5 (1)
     - -82.8 (6)
     - -33.1 (4)
     - -18.6 (1)
     - -46.1 (7)
   * - ``pulse_q`` to ``abort_slots``
     - -89.9 (2)
     - none
     - none
     - -92.1 (9)
     - -74.6 (4)
     - -128.9 (6)

In run top 7 the register read (``u_reg_core.addr_q`` to ``core_rdata``,
-154.5 ps) and the ECC counters (``corrected_q`` into a clock gate's enable,
-135.9 ps) led. Neither has a path among the worst 400 in any run from top 8a
on.

Diagnosis
---------

The any-mark flop removed the 32-input OR of ``marks_q`` (about 540 ps of the
-153.0 ps path in run top 7). The rewrite chain behind it then led in run top
8a: from the table's wait counters through the 8-bit limit compare, the
32-way select of ``abort_on_wait_nack`` in each arrival stage, and back to the
table and the response select. The ``at_limit_q`` flop removed the compare,
and that group is gone from run top 8b on. What is left of the chain is a
round trip between the table and the arrival stages in one cycle, and its
length follows where placement puts the arrival flops. In run top 8b one arrival
stage lay far from the table and its 32 ``marked_q`` paths spent about 850 ps
in buffers.

The table check group of run top 8a (the port's slot select through the
32-way state select, the check and port 1's older row into all eight route
registers) is gone in runs top 8c and top 8d, the first two runs with the
per-slot checks, and came back in run top 8e without them (``state_q`` to the
route registers, -191.5 ps over 102 endpoints). In run top 8f the route group
(-129.6 ps) is another path: from port 0's head age through the age compare of
port 1's row, which synthesis mapped to a chain of ``MAJx2`` cells, and 500 ps
of buffers to the far column.

The response select is the group that moves most with the placement: -83.2 ps
in run top 8b and -385.0 ps in run top 8c with the same select. With the masks
the choice takes three gate levels (367 ps from ``offered_q`` in run top 8b,
against 428 ps and five levels in run top 8a). The rest is wire: the choice
fans out to 48 bits of nine sources whose queues sit above the bank columns,
and in run top 8c the select was placed 100 ps of buffers away from the
``rsp0_ready`` pin. In run top 8d the pop from ``rsp0_ready`` also reached the
queues' valid copies through the count arithmetic (-163.5 ps). Run top 8f put
the pop at the last gate of those copies. The same path then ended at the
queues' counts (-162.8 ps), and the run came out worse than run top 8d on WNS,
TNS and cells (-223.8 ps, -10,283 ps, 34,447 cells), with the arrival rewrite's
loop from ``marked_q`` back to the slot flags at -208.8 ps over 91 endpoints. It
was not landed.

The requester-age lookup from the port pins stays between -71 and -93 ps in
every run. After the 440 ps input delay it takes the slot decode, a buffer
tree for the 16-bit select and the AND-OR over 32 slots, about 690 ps, and the
fold of the opener checks changed it by less than the spread between runs.
The path from the slot states into ``wake_q`` and ``linger_q`` (the bank
wake generation) was left as it is and is listed here only.

A synthesis trial with ``ABC_CLOCK_PERIOD_IN_PS=500`` on make's command line
gave a netlist identical to that with 1,111 ps (``1_synth.v`` compared byte for
byte), because the flow's ABC speed script does not use the delay target. Its
placement was stopped.

Bench and mutants
-----------------

The mutant check on the RTL of commit 9d7cd8f (``signoff run
signoff/htm_home.toml --only mutants``) first caught 26 of 30 mutants and 13 of
20 in control logic, below the bar of 14. Two survivors were new: a slot's
``at_limit_q`` not updated on a clear or a limit change (slot 12), and the
fresh-grant flag of bank 7's arrival stage not loaded when a response follows
an idle cycle. The review run now lowers the limit under a running count in
every slot, and clears a count with a grant from each bank (commit 6fd8427).
With that bench the check catches 26 of 30 and 15 of 20 (3 proved equivalent,
1 set aside, 684 s), and the survivors are those of the last top record in
"Mutants at both levels". The twelve runs take 21.7 s of RTL simulation
together, against 18.6 s before. ``make sim-fourstate`` passes on the final RTL
(2,610 cycles, 438,460 signal checks, no unknown value).

Not checked and open
--------------------

The target of -56 ps is missed in every run. The best TNS and endpoint count
are those of run top 8d. The response select, the arrival rewrite's round trip
to the table and the requester-age lookup from the port pins remain; each is
within the spread of the placement, so the next step is to hold the arrival
stages and the response select in place (regions or a tighter band) rather than
more logic changes. ``abort_slots`` from the table's pulse flops to the east
edge (-74.6 ps in run top 8d, 610 ps output delay) has no fix without a cycle
of latency. Hold at the fast corner is before the clock tree (-12.6 to
-19.4 ps, repaired after the tree in run top 7). The clock tree, global route
and the ``size`` check were not run.
