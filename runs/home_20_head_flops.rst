Top 20: scan head flops, array landing, repair at global route
===============================================================

Run top 19 (``make grt-home`` at commit c8899cf) was lost with its build
folder when the machine was replaced during its global route, so nothing of it
is recorded. Run top 20 starts again from synthesis with the build folder
empty, and the bank is rebuilt first.

Bank
----

Run bank 9 rebuilds run bank 8 (the same RTL and scripts) from a clean build
folder, with ``make abstract-bank``. Its ECO stage reports the same figures as
run bank 8, so the bank's build repeats exactly::

    [INFO FLW-0961] routed, extracted: setup WNS -24.6 ps TNS -455.8 ps at slow, hold WNS 13.2 ps at fast
    [INFO FLW-0965] 137 cells swapped to a faster Vt
    [INFO FLW-0961] after the ECO, same wires: setup WNS 10.7 ps TNS 0.0 ps at slow, hold WNS 9.6 ps at fast

What changed at the top
-----------------------

- RTL (commit 581f82c): each bank's array access result lands in a register
  set of its own, and the register block selects the addressed bank a cycle
  later. Run top 18's worst functional path (-104.0 ps placed) went from the
  register block's ``array_addr_q`` through the eight-way select of the banks'
  read data. Synthesis gives 35,304 cells (34,556 before).
- Scan (commit eebbf90): each of the sixteen bank chains gets a head and a
  tail SDFH beside the west-edge ports (``flow/htm_home/scan_stitch.tcl``),
  so the 500 um wires to the banks run between registers and not against the
  functional port budget (-384.8 ps in run top 18).
- Grid (commit eebbf90): M8 and M9 straps of 2.0 um instead of 1.6 um. On the
  floorplan, with each bank at run bank 8's sign-off power (37.3 mW), the drop
  at the bank pins fell from 1.69% to 1.46% on VDD and from 1.95% to 1.75% on
  VSS (``make ir-floorplan-home`` with that load, no top cells).
- Global route (commit 89a5a6d): clock-slew buffers, setup repair with a
  20 ps margin and hold repair, each inside its own incremental route.

Early start on the bank's abstracts
-----------------------------------

The top was floorplanned and placed while the bank was still routing. The
floorplan read an abstract of the placed bank and its placement views
(``write_abstract_lef`` and ``write_timing_model`` on the bank's
``3_place.odb``, a working copy). The views of the placed bank, with an ideal
clock, turned out useless for timing: the placer reported -1,733.6 ps on
paths into the banks' inputs. The top's clock tree and global route then ran
on views written from the bank's global-route database with its clock tree
propagated, whose insertion delay at SS was 293 ps. Sign-off reads run bank
9's final views.

The placed bank's abstract has the final bank's size and pins, but its M1 to
M6 obstructions end 0.59 um short of the routed bank's south edge (y 1.057
against 0.469 um in the bank). The floorplan stage now hashes only the
abstract's size and pins (commit 1159f1c), so the floorplan and the stages
after it stand; their stamps were recomputed under that rule once the bank's
final outline was seen to match. The route stage's hook
``flow/htm_home/bank_obstructions.tcl`` obstructs the missing strips at the
top before detailed routing (48 pieces: M1 to M6 over eight banks).

Placement
---------

Timing at SS with ideal clocks, the placement's wire estimate and the bank's
final views, ``scan_en`` and ``test_mode`` held at 0:

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS (ps)
     - worst endpoint
   * - top 17 (RTL of 545cb63)
     - -351.6 / -4,336.6
     - a bank's ``scan_in`` pin, from the ``scan_in`` ports
   * - top 18 (RTL of c9c556a)
     - -384.8 / -3,451.8
     - ``u_bank3/scan_in[1]`` from the ``scan_in`` port
   * - top 20 (RTL of 581f82c, head flops)
     - -25.8 / -178.9
     - ``u_port1.requester1_q[4]``, the request port's age lookup

Hold at FF with ideal clocks is -1.3 ps. The placed setup goal of -56 ps is
met. The head flops sit at x 1.62 um, between y 121.5 and 130.1 um, beside
the spine's west end.

Clock tree
----------

::

    [INFO FLW-0950] clk registers at slow before balancing: n 8396 min 356 p10 384 mean 409 p90 432 max 512 ps
    [INFO FLW-0953] bank clock pins at 349 ps, target 151 ps (top registers 444 ps, bank insertion 293 ps): -9 buffers at the root
    [INFO FLW-0956] banks late by 9 buffers: the top's registers delayed at the port; n 8396 min 573 p10 587 mean 598 p90 607 max 680 ps
    [INFO RSZ-0032] Inserted 5260 hold buffers.

After the tree, on the placement's estimate, setup is -184.1 ps (TNS
-10,395 ps) and hold +14.8 ps at FF. The worst paths are the head flops'
wires into the far banks (``u_bank3/scan_in[1]`` -184.1 ps,
``u_bank7/scan_in[1]`` -170.3 ps) and the port's age lookup
(``u_port0.requester1_q[8]`` -155.8 ps), none of which any stage had repaired
for setup. Five clock nets had register pins over 80 ps at SS (up to 134 ps on
a leaf net of one clock gate). Both led to the global-route hook of commit
89a5a6d; on the tree's placement estimate its clock buffers leave no net over
80 ps.

Global route
------------

The first global route of run top 20 (commit 89a5a6d) reached no overflow
after 56 minutes (1,641,003 um, 597,543 vias; M2 22.0%, M3 20.3%, M4 21.8%,
M5 14.6%, M6 17.9%, M7 9.0% of the router's resources). The hook then found
14 clock nets over 80 ps at SS on the global routes and buffered them, but its
``repair_design`` ran inside an incremental route, where every new repeater
reroutes its nets at once. After 51,000 of its 54,322 nets (795 buffers) it
made no progress for 20 minutes; a stack sample showed it in FastRoute under
the resizer's wire parasitics. It was stopped, and the hook now repairs first
and legalizes inside the incremental route, as the flow's own repair at global
route does (commit 4d44037). Global route runs again from the tree's database
with run bank 9's final views. That diagnosis was wrong, as the second attempt
showed.

The second global route (commit 4d44037, run bank 9's final views) reached no
overflow in 70 minutes 32 seconds while other jobs shared the machine
(1,639,577 um; M2 22.1%, M3 20.4%, M4 21.6%, M5 14.5%, M6 18.0%, M7 8.9% of
the router's resources). Its hook again found 14 clock nets over 80 ps at SS
and buffered them, and its ``repair_design``, now outside any incremental
route, passed 51,000 of 54,322 nets in about 12 minutes and then slowed down
as before. Three stack samples showed it in the same place: each repeater that
``repair_design`` makes on a long net has ``ensureWireParasitic`` call the
global router's ``updateDirtyRoutes``, which runs FastRoute with its overflow
count over the whole grid. The slowness comes from repairing on global-route
parasitics at this size, not from the incremental route. The hook's setup and
hold repair, and everything after it, had not run when this record was
written: the top has not been routed with the present RTL and scripts, and
sign-off's figures for the top are still run top 17's.

Next: repair slew and long wires before global route, on the placement's
estimate with a maximum wire length or with wire resistance set to what the
routed layers give, so that global route only has to legalize; then judge
setup and hold on the global routes before detailed routing.

Not checked on run top 20: the clock-pin slew at the typical corner (the
hook's 80 ps at SS stands in for sign-off's 60 ps at TT), the IR drop with
its 2.0 um straps on a routed layout, and the scan shift on a final netlist
(it passed on the tree's database with the port nets renamed as the route
hook does).
