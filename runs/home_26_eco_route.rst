Top 26: routing ECO on run top 25's routed database
===================================================

Run top 26 goes on from run top 25's Vt-swap ECO (RTL of commit 581f82c, run
bank 11's final views) with the routing ECO stage of commit 060be41
(``make eco-route-home``, ``flow/htm_home/eco_route.tcl``). Figures are the
flow's unless named as ``signoff``'s.


Probe: what the slew misses are
-------------------------------

Run top 25's sign-off found 425 pins over the 320 ps slew limit at SS. A
probe on its final database with sign-off's SS extraction grouped them by
net: 293 nets, 267 of them with one load; 119 driven by the banks' outputs,
77 by BUFx12f and 48 by BUFx16f repeaters, 24 by BUFx3 and 12 by BUFx2. The
pins lie 90 to 150 um from their drivers, and the nets hold 27 to 65 fF of
wire (median 42.7 fF), that is routes of roughly two to three times the pins'
distance on M2 and M3 round the banks. A BUFx16f that drives one load over
146.6 um of such wire gives 552.5 ps at the load: the slew is the wire's RC,
which a stronger driver or a faster Vt does not shorten. Each such wire needs
a repeater half way.

The worst clock pin at TT (62.96 ps, ``g_table_path[1]...entry_q[10]``) is
one of 17 registers on one BUFx12 leaf (``clknet_2_2_0__33609_``, 11.3 fF
of wire): 30.9 ps at the driver, 66.9 ps at the far registers at SS on the
same extraction.

The worst setup endpoint at sign-off (-43.7 ps, ``req0_valid`` to the clock
gate ``_60442_``) ends in a NAND2x2 that drives 23.7 fF to the gate's enable
(39 ps of wire, 184 ps of slew at the pin); the gate's clock arrives 200 ps
before the port budget's reference register.


The routing ECO
---------------

The stage reads the ECO stage's database (kept as ``5_6_eco.odb``) with the
ECO stage's extraction of the same wires, reads the constraints again, and
repairs:

.. code-block:: text

   extracted, stage constraints: setup WNS -32.7 ps TNS -32.7 ps at slow, hold WNS 4.3 ps at fast
   extracted, constraints read again: setup WNS -46.9 ps TNS -121.6 ps at slow, hold WNS 5.2 ps at fast
   651 nets with 1087 pins over 300 ps at slow on the extracted wires
   651 repeaters half way to the far pins, 0 nets left as they are
   3 clock nets with register pins over 62 ps at slow, each given clock buffers
   setup repair: 37 endpoints; 4 buffers, 33 resized (18 up, 15 Vt), 10 pin swaps
   hold repair: 1 endpoint, 1 hold buffer
   after setup and hold repair, new wires estimated: setup WNS 5.7 ps TNS 0.0 ps at slow, hold WNS 5.2 ps at fast
   518 cells moved from over the banks and channels onto the nearest row
   1370 nets lose their wires: 1367 on new, resized or moved cells, 3 more from the router's report

With the constraints read again the flow's slack equals sign-off's within
3.2 ps (-46.9 against -43.7 ps), and hold is sign-off's +5.2 ps: the
ECO stage's -32.7 ps came from the port budget's reference register as chosen
at global route. Of the 1,087 pins over 300 ps, 240 are bank inputs, which
the flow's constraints limit (320 ps on the whole design) and sign-off does
not list.


First ECO: repeaters at the middle of each net (run top 26a)
------------------------------------------------------------

The first version of the stage put each repeater (BUFx4f) at the middle
between the driver and its far pins and moved those that fell over a bank or
a channel onto the nearest row (518 of the 651). The incremental routes then
took 1 h 19 min on 14 threads (peak 42.7 GB): 27,022 violations after the
first pass, 1,122 after the second, 560 after the third, 2 after the
twelfth, both M6 shorts between a signal net and the banks' M6 keep-out
(``net33564`` at (488.95, 136.26) um, ``bank_array_rdata[147]`` at
(109.01, 185.15) um); the 3 nets of the router's report were routed clean.
The finishing report then read setup -136.5 ps (TNS -1,099 ps) and 448 pins
over 320 ps, up to 1.157 ns, 207 of them at the new repeaters' inputs: a
repeater moved onto a row far from its net's path lengthened the net, and a
BUFx4f that stood next to its driver drove 50.7 fF of wire with 118 ps of
delay (``eco_slew_buffer_487``, on the worst path from ``u_bank3/swept[21]``
to the clock gate ``_60313_``). That result was not signed off.

The stage was changed (flow/htm_home/eco_route.tcl, ``make`` variable
``ECO_SLEW_BUFFER``): a repeater takes the point nearest the middle on the
straight line from driver to far pins (a quarter to three quarters of the
way) or at the middle of either L-shaped route between them that lies on the
rows, 3 um clear of the banks and off the channels' blockages; a net with no
such point is left as it is; and the repeater is a BUFx12f.


Second ECO (run top 26)
-----------------------

``make eco-route-home`` at commit 9b895e3's stage (started before its
commit, on the same scripts):

.. code-block:: text

   651 nets with 1087 pins over 300 ps at slow on the extracted wires
   133 repeaters half way to the far pins, 0 nets left as they are, 518 with no point on the rows near their middle
   3 clock nets with register pins over 62 ps at slow, each given clock buffers
   setup repair: 37 endpoints; 4 buffers, 33 resized (18 up, 15 Vt), 10 pin swaps; hold repair: 1 buffer
   after setup and hold repair, new wires estimated: setup WNS 5.7 ps TNS 0.0 ps at slow, hold WNS 5.2 ps at fast
   0 cells moved from over the banks and channels onto the nearest row
   334 nets lose their wires: 331 on new, resized or moved cells, 3 more from the router's report

The incremental routes took 53 min on 14 threads (peak 31.0 GB): 6,963
violations after the first pass, 1 after the twelfth, an M6 spacing between
``net32511`` and the banks' M6 keep-out west of ``u_bank4`` at
(108.97, 188.80) um, 0.05 um from where the route stage had left it. The
route stage's 4 M2 end-of-line markers are gone. Wire 1,429,157 um (route
stage 1,429,080 um).

Finishing took 19 min. Its report (the flow's extraction, the stage's
constraints as read again) gives setup WNS -41.4 ps, TNS -56.5 ps on 6
endpoints at slow, hold met, 411 pins over 320 ps. The worst path is still
``req0_valid`` to the clock gate ``_60442_``, with the same cells: the setup
repair's moves on it (a buffer on the OR3x2's other loads) were judged on
the placement's estimate of the nets they changed, which had them 40 ps
faster than their routes. 518 of the 651 nets over the slew target run
straight across a bank between their driver and far pins, so no repeater
stands near their middle: the repeaters that slew needs go over the banks'
edges or before the nets cross, which the stage does not do.


Sign-off and own checks
-----------------------

``signoff run signoff/htm_home.toml -j 10 --record`` on run top 26 (checkout
of commit 9b895e3 with this record's edits pending; its longest group, DRC,
5,096 s): SIGNOFF OPEN, 25 groups passed (DRC on 410 of 2,048 windows, LVS
trace, equivalence, gate-level bench, mutants, IR 1.63% VDD and 1.88% VSS,
power 315.45 mW); open:

.. code-block:: text

   slack       setup/func/SS -41.7 ps, req0_valid to _60442_/ENA; 6 of 18897 endpoints miss, 58.1 ps in all
               hold met at FF in both modes (+6.0 ps)
   electrical  slew SS 264 pins over (TT 171, FF 144); worst wire33189/A 551.5 ps
   clocks      port skew SS 84.0 ps on 70 of 792 port registers (TT 70.5 ps on 74, FF 69.1 ps on 42);
               clock-pin slew at TT passes (run top 25: 62.96 ps on 6 pins)
   routing     1 marker: Metal_Spacing M6, net32511 and obstruction at (108.989, 188.816) um

The late port registers (probe on run top 25 at SS): ``u_port1.head_data[60]``
at 713.6 ps against a mean of 629.0 ps sits behind the clock gate
``_60437_`` whose tree has three buffer levels over long wires (69.0 and
61.5 ps stages) and a balancing buffer; the other late ones are
``u_port1``'s ``select0_q``, ``select1_q``, ``head_data`` and ``entry1_q``,
``u_port0``'s ``head_data`` and ``entry1_q``, and ``g_arrival[7]``'s
registers, each group behind its own gate.

Own checks on run top 26: ``make check-vt`` 2.93% SLVT, ``make
check-gating`` 97.17%, ``check-utilization``, ``check-port-clocks`` and
``check-scan-in`` pass; ``make sim-scan-home`` PASS (19 chains, 4,436 shift
cycles); ``make power-home`` FAIL as on run top 25 (idle 26.3%, partial
41.4% of 19.33 mW); ``make check-ir-scaled`` with this run's report PASS
(2.380% VDD, 2.726% VSS at 1.25 times).

Flat timing with the joined parasitics (``scripts/flat_spef.py``): setup
-75.6 ps at slow (TNS -5,928 ps), all into the banks, worst
``g_dispatch[7].u_dispatch.valid_q[0]`` to
``u_bank7/u_queue.entries[1][29]``; hold +6.0 ps at fast. The same worst
path on run top 25 read +12.8 ps with the bank's timing view, where the
top's BUFx3 drives 37.8 fF and the bank pin sees 406.9 ps of slew. The check
also fails on 24 drivers without parasitics (``output356``, ``output367``,
``output378`` in each bank, outputs open at the top): their nets are written
to the flat SPEF but the timer does not annotate them; not found yet.
