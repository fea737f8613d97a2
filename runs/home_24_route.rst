Top 24: the top on the bank's early views, the banks' outlines kept out on M1 to M6
===================================================================================

Run top 24 builds the top of the frozen RTL (commit 581f82c) from synthesis in
an empty build folder on a new machine, beside run bank 11, which rebuilt the
bank from an empty folder (placement to views in 1 h 32 min, SIGNOFF PASS).
Figures are the flow's unless named as ``signoff``'s.


Early views
-----------

A top run took longer than a session's length once it had to wait for the
bank's routed views (bank about 1.5 h, top placement to detailed-route end
about 6 h on eight threads). From commit 57cba40 ``make abstract-bank-early``
writes the bank's views from its clock-tree database with the placement's
wire estimate (1 min 7 s for three corners), and the top's floorplan and
placement ran on them while the bank was routed. The early abstract's outline
(size and pins) is the routed one's, compared line by line, so the top's
floorplan and placement stamps stayed valid on the final views.

The early view's clock insertion at SS was 293 ps (mean of 225.9 and
359.9 ps), the routed view's 281 ps (210.95 and 350.73 ps). The tree stage
hashes that figure to the ps from commit bfb5bc2, so the top's tree, built
first on the early views, was rebuilt on the final ones, with the banks' pins
at 293 ps for a bank insertion of 281 ps against the top registers' mean of
587 ps at SS. The routed abstract obstructs M1 to M6 from 0.469 um above the
bank's south edge; the early one from 1.057 um.


Global route
------------

Three changes from run top 22, each from a sign-off or router figure:

- hold on the global routes repaired to 25 ps instead of 10 (commit 57cba40):
  run top 21's and 22's routed hold at FF after the ECO came out up to 20 ps
  below what the global routes showed;
- register clock pins over 65 ps at SS get a clock buffer, instead of 80 ps
  (commit cb4956b): at 80 ps run top 21's sign-off found 83 clock pins over
  the 60 ps limit at TT, up to 73.4 ps;
- the routed bank's obstructions enter before global route (commit 8fb1205),
  so that the global and the detailed router see the same obstructions.

.. code-block:: text

   before global route, after the long-wire repair: setup WNS -138.8 ps TNS -12441.1 ps at slow, hold WNS 14.7 ps at fast
   before global route, after setup and hold repair: setup WNS -0.5 ps TNS -0.5 ps at slow, hold WNS 29.4 ps at fast
   Total  14295417  2602526  18.21%  0 / 0 / 0      (overflow)
   Total wirelength: 1646554 um
   global routes before repair: setup WNS -188.8 ps TNS -30231.4 ps at slow, hold WNS -25.8 ps at fast
   round 1: 11 clock nets over 65 ps at slow, each given clock buffers
   after repair round 1: setup WNS -223.1 ps at slow, hold WNS 10.1 ps at fast, 3 clock nets over the slew threshold
   round 2: 13 clock nets over 65 ps at slow, each given clock buffers
   after repair round 2: setup WNS -165.4 ps at slow, hold WNS 22.8 ps at fast, 1 clock nets over the slew threshold

The stage took 1 h 22 min 36 s. Setup after the rounds is 72 ps worse than run
top 22's (-93.2 ps); the endpoints that the repair worked on longest were
``u_bank0/array_addr[8]``, ``u_port0.entry1_q[57]``, ``u_port1.select1_q[38]``
and the ``abort_slots`` outputs. The Vt-swap ECO on the routed wires took run
top 21 from -141.3 ps to -22.7 ps and run top 22 to +10.2 ps.


The M6 shorts of run top 22
---------------------------

Run top 22's detailed route left 6 M6 shorts of three signal nets at about
(110.1, 144.3) um by ``u_bank4`` and (357.3, 243.7 to 244.1) um by
``u_bank5``. Read against the banks' places (``u_bank4`` MX at x 109.008,
y 131.76; ``u_bank5`` MX at x 239.664 to 358.464) and the bank's LEF, both lie
inside the bank's outline, 1.08 um from its west or east edge, on the ends of
the bank's M6 supply straps: ``u_bank4``'s VDD strap at local y 106.08 to
106.368 and ``u_bank5``'s at 6.72 to 7.008. The straps run from x 1.08 to
117.72, where the abstract's obstructions also end, so the strips between
them and the bank's edges are free to the top's router on every layer.

From commit 4bd0377 the route stage's hook adds obstructions over the rest of
each bank's outline on M1 to M6 (240 on the eight banks), so that the top's
wires keep out of the strips; M7, the top's layer over the banks, stays open.
The bank's signal pins (M5, at its north edge) lie within its own
obstructions already. The comment in ``flow/htm_home/grt_pre.tcl`` that
gives the south strip as the shorts' place is wrong; it is corrected when the
global-route stage next reruns, since it is one of that stage's inputs. The
global router does not see the new obstructions yet.


Detailed route
--------------

``make route-home`` from commit 4bd0377 (``DETAILED_ROUTE_END_ITERATION=12``,
14 threads), started at the end of global route. The router's count after
each pass, with its elapsed time:

.. code-block:: text

   pass   violations   elapsed
   0         857,528   39 min 07 s   (peak 27.8 GB)
   1          31,854   32 min 15 s
   2          10,811   17 min 08 s
   3           3,926   14 min 56 s
   4           3,398   10 min 43 s
   5           3,303   10 min 34 s
   6           3,188    8 min 13 s
   7           3,136    7 min 49 s
   8           3,033    9 min 18 s
   9           2,956   10 min 28 s
   10          2,864   13 min 09 s
   11          2,698   17 min 47 s

   pass 6 by type and layer:
   Viol/Layer      M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   CutSpcTbl        0    0    0    7    0   11    0   26    0  328    0
   EOL              0    0    1    0    8    0   18    0   11    0    1
   Metal Spacing   20    0    0    0   18    0   58    0  115    0   73
   Short          101    3  108    1  127    1  151    3  504   59  729
   eolKeepOut       6    0    6    0   71    0   73    0  370    0  180

The route does not converge: run top 21 reached 0 after 7 passes and run top
22 ended at 6. The router went on past its twelfth pass (index 11) and was
still running when this record was written; the run stops here, without ECO,
finishing or sign-off, since its wiring is not worth signing off. What changed for the detailed router alone is the keep-out of
commit 4bd0377, which takes the 1.08 um strips west and east of each bank, on
M1 to M6, from vertical channels 11.9 um wide (about 18% of a channel's width
on those layers), which the global router counted as free. The
likely cause is guides through the strips that the detailed router may no
longer use. The router's marker report after pass 5
(``5_route_drc.rpt-5.rpt``, 3,303 markers), read by place against the banks'
outlines:

.. code-block:: text

   within 1.2 um of a bank's outline   3,091 (94%)
     largest groups by edge and what the net meets: east, nets 832; spine (pin) side,
     nets 696; west, nets 614; west, obstructions 549; east, obstructions 158;
     spine side, obstructions 92; east, supply nets 87
     by layer: M7 978, M6 897, V6 367, M5 302, M4 220, M2 145, M3 130
   over a bank's interior                188 (M6 129, V6 30, M7 29)
   elsewhere                              24

Most are between the top's own signal nets at the channels' edges, where the
global routes put more wires than the narrowed channels hold; the rest touch
the new obstructions.

Change for the next run (commit after this record's figures): the keep-out
moves into ``flow/htm_home/bank_obstructions.tcl``, which the global-route
hook sources too, so that the global router sees it, and it covers M6 only,
where the straps end; M6 runs across the vertical channels, so the strips take
little of its capacity. The wrong comment in ``grt_pre.tcl`` is replaced.
Both change the global-route stage's inputs; the next run reruns from global
route. Neither has been run.
