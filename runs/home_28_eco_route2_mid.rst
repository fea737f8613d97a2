Top 28: second routing ECO with repeaters near half the resistance only
=======================================================================

Run top 28 goes on from run top 26's first routing ECO (RTL of commit 581f82c,
run bank 11's final views), as run top 27 did, with the second routing ECO
stage of commit bc57558 (``make eco-route2-home``). Run top 27's diagnosis
(:doc:`home_27_eco_route2`) turned two of that stage's moves off
(``HOME_ECO_HANG = 0`` and ``HOME_ECO_BANK_PIN_REPEATERS = 0`` in
flow/htm_home/htm_home.mk):

- the clock gates' delay stages and the late clock leaves hung higher, which
  clocked ``u_port0`` later and overloaded one clock buffer;
- the repeaters beside the banks' output pins, whose nets the router took
  along the channel on M2 and up a vertical channel on M3.

The repeaters near half each slow net's route resistance, the setup and hold
repair and the incremental route stay. The stage now also logs its slack
after repair with the first ECO's extraction read back over the nets it still
names. Figures are the flow's unless named as ``signoff``'s.


The ECO
-------

From the stage's log (flow/htm_home/eco_route2.tcl, 14 threads):

.. code-block:: text

   extracted first routing ECO: setup WNS -42.3 ps TNS -61.9 ps at slow, hold WNS 6.0 ps at fast
   after flow/htm_home/eco_hang.tcl (ECO_HANG = 0): clk registers at slow -359.0 ps to 88.5 ps about their mean of 670.1 ps
   524 nets with 613 pins over 300 ps at slow on the extracted wires
   204 repeaters on the routes (204 near half the resistance, 0 beside a bank's pin); left as they are: 320 nets with no point on the rows
   after setup repair, new and touched nets estimated: setup WNS 4.7 ps TNS 0.0 ps at slow, hold WNS 6.0 ps at fast
   after repair, the extraction read back over the nets it names: setup WNS -1.2 ps TNS -1.2 ps at slow, hold WNS 6.0 ps at fast
   433 nets lose their wires: 432 on new, resized or moved cells or changed by the ECO, 1 more from the router's report (net32511)

The setup repair resized 12 cells (7 up, 5 Vt) and swapped pins on 7; hold
needed no buffer.

Detailed route, incremental on the 433 nets, 14 threads, 1 h 22 min, peak
34.0 GB:

.. code-block:: text

   pass 0: 12,545 violations, 41 min 53 s
   pass 1: 375, 35 min 18 s
   pass 2: 118, 1 min 57 s
   pass 3: 9, 1 min 28 s
   pass 4: 0, 1 min 17 s

Wire 1,428,977 um (run top 26: 1,429,157 um). Finishing (``make
finish-home``, 29 min): setup WNS -37.3 ps, TNS -47.3 ps on 4 endpoints at
slow, hold met, 324 pins over 320 ps (run top 26's finishing: -41.4 ps,
-56.5 ps on 6, 411 pins). The worst slew is now at the input of two of the
new repeaters (587.3 and 567.3 ps), on the half of the net before them.


Sign-off and own checks
-----------------------

``signoff run signoff/htm_home.toml -j 10 --record`` on run top 28 (checkout
of commit 69eacc7; longest group DRC, 4,830 s): SIGNOFF FAIL, 25 groups
passed; open: slack, clocks, electrical. The one failure is the routing
group's pending row: the route now has no marker, so ``signoff`` asked for
the row ``htm_home:routing`` to be removed, which this record's commit does.
The routing group was then run again on its own with the row removed
(``--only routing``, below). ``runs/signoff.csv`` holds this run's figures.

.. code-block:: text

   slack       setup/func/SS -35.2 ps, req0_valid to _60442_/ENA; 3 of 18897 endpoints miss, 45.1 ps in all
               hold passes in both modes: +25.7 ps SS, +18.8 ps TT, +5.9 ps FF
   electrical  slew/func/SS 186 pins over 320 ps, worst eco2_slew_buffer_12952612/A 587.3 ps (TT 114, FF 91)
   clocks      port_skew/func/SS 82.9 ps against 55.6 ps, u_port1.head_data[60] at 712.4 ps against the mean 629.6 ps; 85 of 792 over (TT 69.6 ps on 76, FF 70.7 ps on 45)
   routing     no marker; the pending row is to be removed
   routing     (--only routing, row removed, checkout of commit 5fc389e): PASS, 6 of 6 items, 2,552 s

It passes DRC on 410 windows, the LVS trace (no short, no open), IR (1.634%
VDD, 1.881% VSS), power (315.5 mW), equivalence, the gate-level bench and
mutants. Against run top 26: setup -35.2 ps on 3 against -41.7 ps on 6, hold
+5.9 ps against +6.0 ps, slew 186 pins against 264 (the worst 587.3 ps
against 551.5 ps), port skew 82.9 ps on 85 against 84.0 ps on 70, no router
marker against 1.

The worst setup path is the same as in run top 26. Its last net, from the
NAND2x2 ``_48136_`` to the gate's enable, carries 23.5 fF and reaches the
enable at 182 ps of slew, so the gate's setup time is 57 ps. The ECO's
repair swapped pins on ``_48134_`` and ``_48136_``. The extraction read back
after repair names their pins as they were before (``STA-1651``, "not
connected to net"), so those nets kept their placement estimate. The
read-back figure (-1.2 ps) is optimistic for that reason, and sign-off gained
6.5 ps where the repair had counted about 38 (-42.3 ps to -4.2 ps in its
first five moves).

Own checks on run top 28's views: ``make flat-hold`` passes (+5.9 ps at
fast); ``make flat-setup`` fails at -83.2 ps at slow (TNS -5,255 ps), all on
paths into the banks, the worst from ``u_reg_core.array_half_q`` to
``u_bank0/u_engine.request_wdata[0]`` (run top 26: -75.6 ps);
``make power-home`` fails as before (26.3% idle, 41.4% partial);
``make sim-scan-home`` passes on all 19 chains (4,436 shift cycles);
``check-vt`` (2.93% SLVT), ``check-gating`` (97.17%), ``check-utilization``,
``check-port-clocks`` and ``check-scan-in`` pass.


A third round
-------------

A dry run of the same stage on run top 28's routed result, in a folder of its
own, found 386 nets with 466 pins over 300 ps on the extracted wires. It
placed 29 repeaters near half the resistance and left 357 nets without a
point on the rows. The ECO cannot place repeaters on those nets. They are the
banks' outputs and the channel repeaters' nets to the north band. Of run top
26's 262 slow nets, 52 run more than 20 um of their route, mostly on M3 and
M5, in the 1.08 um strips along the banks' east and west edges. Those strips lie inside the banks'
outlines but outside their obstructions (the abstract obstructs M1 to M6 from
1.08 um inside the outline), so the global router's adjustment of the
channels' M2 and M3 does not reach them. The rest cross a top-row bank on M7
and are 160 to 300 um long. The third round was not run.

The layout picture of the final top is ``home_28_final.png`` (the stage
report of ``make report-home STAGE=6_final``).

.. image:: home_28_final.png
