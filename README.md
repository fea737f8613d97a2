# Barreleye-HTM conflict home

Barreleye-HTM is the hardware transactional memory conflict home of one L3
slice. It records which of the chip's 32 transaction slots have read or
written each tracked line, answers every transactional access with a grant or
a NACK within the mesh's snoop response window, aborts the younger side of a
conflict, and remembers lines that leave its tracker in two hashed overflow
signatures per bank. It is built in ASAP7 at 900 MHz as one top level,
`htm_home`, over eight copies of one hardened bank partition, `htm_bank`, with
six `fakeram_256x64` macros in each bank (48 in all).

![The top level routed, run top 17: the north band, the west band and the eight banks](runs/home_17_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and every outcome where requests meet in
[doc/interface.rst](doc/interface.rst), and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/runs.rst). The bank
figures are from run bank 8, built by the RTL and scripts of commit 05fffee
(`runs/signoff.csv` holds its sign-off figures); run bank 9 rebuilt it from an
empty build folder at commit 581f82c with the same ECO figures, and signs off
with SIGNOFF PASS and the same figures. The top's routed figures are from run
top 17, on the RTL of commit 545cb63, placed and routed with the scripts of
commit 6f747e9 and f397b0e and finished with those of commit a516132; its
sign-off is that of commit 28c2493. The present RTL (commit 581f82c) has been
placed and given its clock tree in run top 20; run top 21 repaired it before
and after global route (commits 2e4da89 to fe9211c), routed it in detail (0
violations) and went through its Vt-swap ECO; its sign-off with `signoff`
1.6d (in parts, for the machine's memory; record
[home_22_signoff](runs/home_22_signoff.rst)) gives the top's present
figures below. Run top 22 repeated the global-route stage with the flow of
commit 0ebb9d0 and was routed (6 router shorts) and put through the ECO of
commit 2d98ee4 (setup +10.2 ps, hold -8.8 ps in the flow's figures), then lost
with its machine before finishing and sign-off. Run bank 10 rebuilt the bank
from an empty build folder at commit 0d58862 with the ECO figures of run bank
8; run top 23, on it, was lost with its machine in global route. Run bank 11
rebuilt the bank again from an empty folder on a new machine (commit 57cba40,
same ECO figures, SIGNOFF PASS with 27 checks and `--record`), and run top 24
([home_24_route](runs/home_24_route.rst)) rebuilt the top from synthesis,
placed on the bank's early views and given its tree and routes on run bank
11's final views; its detailed route did not converge (2,698 violations
under a keep-out that the global router did not see) and it was stopped
without ECO or sign-off, so the top's sign-off figures below are still run
top 21's. The bench figures are
those of the present RTL. Figures that rest on the typical-only SRAM view are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | at least 1.95 requests per cycle | 1.985 (1.983 in the RTL of run top 17) | bench `workload` |
| request to response without contention | at most 12 cycles | 11 (10 in the RTL of run top 17) | bench `latency` |
| bank setup at SS after placement | no worse than -56 ps | met (placer +0.8 ps in run bank 6; -11.6 ps at global route in bank 8) | bank 6, bank 8 |
| top setup at SS after placement | no worse than -56 ps | met: -25.8 ps (TNS -178.9 ps; the request port's age lookup) with the RTL of commit 581f82c, the scan head flops and the final bank views; -384.8 ps in run top 18 | top 20 |
| bank setup / hold at sign-off | 0 at SS and FF, both modes | +10.7 ps SS / +9.6 ps FF (after the Vt-swap ECO) | bank 8, `signoff run` |
| top setup / hold | 0 at SS and FF | **not met** at sign-off: setup -22.7 ps at SS (with the functional mode's exception to the banks' `scan_in`, proved by `make check-scan-in`; -214.0 ps without it), hold -10.0 ps at FF on 13 endpoints; flat timing -19.5 ps setup at slow; run top 17 (older RTL): -588.0 ps and -40.3 ps | top 21, `signoff run`, `make flat-setup`; top 17 |
| bank size | about 22,000 placed instances | 17,817 logic cells, 19,602 at synthesis | bank 8 |
| top size | 12,000 planned, 24,000 limit | 35,304 cells at synthesis with the present RTL (34,556 in run top 18, 33,141 in run top 17), **over the plan** (size bar 36,000 met) | top 20 |
| bank utilization | 53% at the start | 52.9% on the floorplan, 56% routed | bank 8, `make check-utilization` |
| top channels | at most 12 um | 11.856 to 11.904 um; outline 632.88 x 316.44 um; the channels hold no cells | top 15, `make check-utilization` |
| static IR at full load | 0.4% in a bank, 2.0% at the top | bank 0.30% VSS, 0.27% VDD (sign-off); top 1.63% VDD, 1.88% VSS (sign-off of run top 21, with the 2.0 um M8 and M9 straps; run top 17 with 1.6 um straps: 2.258% and 2.171%) | bank 8, top 21 |
| SLVT cells | at most 35% | bank 1.18%, top 4.53% (final, after the ECO's swaps) | bank 9, top 21, `make check-vt` |
| gated flops | at least 95% | bank 100% (97.0% behind inferred gates), top 97.17% (final) | bank 9, top 21, `make check-gating` |
| idle and partial-load power | at most 15% and 40% of full load | bank 0.4% and **45.3%, not met** (final bank of run bank 8, activity of the present RTL); top 30.3% and 45.1%, **not met** (final top of run top 17 with extracted wires: 13.91 mW of cells at full load, of it 6.31 mW clock; the clock network takes 3.40 of the 4.22 mW at idle) | `make power` |
| full-load power | (3 mW per enabled SRAM) | bank 37.30 mW, 33.41 mW of it in the SRAMs; top 310.47 mW with each bank at its own run's figure | bank 8, top 17, `signoff run` |
| MBIST on all 48 macros | passes | passes on RTL, the synthesized and final bank netlists, and the final top netlist with the final banks | bench `registers`, `signoff` gatesim (bank 8, top 17) |
| four-state run | no control output unknown after reset | 0 unknown in 438,460 checks | `make sim-fourstate` |
| scan shift | every chain shifts | bank: both chains pass on the final netlist of run bank 7, and again in the top's run on those of run bank 8; top: all 19 chains (4,068 shift cycles) pass on the final top of run top 17 with the final banks of run bank 8 | `make sim-scan-bank`, `make sim-scan-home` |
| coverage | 90% of lines and branches | top 99.8% / 99.7%, bank 99.7% / 99.7% | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | bank 26 and 14 (run bank 8's sign-off), top 27 and 14 (RTL of commit 545cb63) | [function_mutants](runs/function_mutants.rst) |
| protocol models | checked before the RTL | 13 of 13 variants as expected | `make model` |
| top clock tree | balanced against the bank's published latency | top registers 552 to 610 ps at SS (p10 to p90 563 to 581 ps), delayed at the port to the banks' registers | top 15, record "Top 13 to 17" |
| sign-off | SIGNOFF PASS at both levels | bank: **SIGNOFF PASS**, 28 checks (again at commit 28c2493, and with `--record` at commit 893fd1f with the present RTL: 27 checks, power 37.27 mW); top: **not signed off**; run top 21's sign-off in parts: size, design, structure, placement, crossings, equivalence, parasitics, corners, coverage, bench, grid, power, gate-level bench, RTL and IR pass, macros passes on its database after the ECO stage of commit 2d98ee4; slack, electrical and clocks are open, each in `signoff/pending` (run top 17, older RTL: SIGNOFF OPEN, 24 checks passed, DRC and LVS trace among them) | bank 8, top 21, top 17 |

## RTL freeze

The RTL is frozen at commit 581f82c, the RTL of run top 20, which places
within the -56 ps goal at the top and signs off at the bank. A later RTL
change needs a reason from a timing or power report, a review finding or a
failing test, named in its commit.

## Status

Closed: the specification and interface, both protocol models, the RTL of both
levels with `TRACKER_WAYS = 4`, the twelve-run bench with coverage and
mutants at the bars, the constraints of both levels and modes with the top's
clock-domain crossings listed, the bank's flow to GDS with its clock tree and
a Vt-swap timing ECO on the routed database, the bank's sign-off (`signoff
run`: SIGNOFF PASS, run bank 8), the bank's timing views one corner a session,
the top's flow to GDS (run top 17: detailed route with no violation, sign-off
DRC passing on its windows, LVS trace, equivalence and the gate-level bench on
the final netlists), and the project's own checks (gating, SLVT, utilization
and channels, port-register clocks, IR at 1.25 times, four-state and scan
shift simulation, power ratios, flat timing, the banks' scan_in held in the
functional mode), each seen to fail on a bad input, the top's IR (1.63% VDD
and 1.88% VSS at sign-off, run top 21),
the placed setup goal at both levels (bank +21.0 ps in run bank 9, top
-25.8 ps in run top 20, against -56 ps), and CI from an empty build folder
(22 minutes beside a detailed route of the top).

Open, each in `signoff/pending` where it is a sign-off item:

- The top's timing (record [home_22_signoff](runs/home_22_signoff.rst)).
  Run top 21 (present RTL, routed, Vt-swap ECO) signs off at -22.7 ps setup
  at SS and -10.0 ps hold at FF on 13 endpoints. The hold misses are
  registers clocked 120 to 160 ps after their launching flops, behind data
  cells that are all RVT already; the ECO's hold swaps (commit 2d98ee4)
  took 13 endpoints to 11 on run top 21's extraction. Mending the rest needs
  delay cells on routed wires or an earlier clock for those registers.
- The top's slew: 578 pins over 320 ps at SS (up to 1.296 ns) in run top 21,
  on long nets that the global router takes up the vertical channels on M3.
  Run top 22 cuts the channels' M2 and M3 to a tenth for the global router
  (227 misses on its repaired global routes); no top since run top 21 has
  reached sign-off.
- The top's clocks: port skew 87.7 ps against 55.6 ps on 37 of 790 port
  registers, and clock-pin slew at TT up to 73.4 ps against 60 ps on 83 pins
  (run top 21); the late registers sit behind leaf buffers with long wires.
- Nine top nets had 9 um of wire on M8, above the top routing layer (run top
  17); commit c8899cf keeps the detailed router within M7, and sign-off's
  routing check has not run on a later top.
- Run top 22's detailed route left 6 shorts on M6 of three signal nets onto
  the ends of the banks' M6 supply straps, in the 1.08 um strips west and east
  of the bank abstract's obstructions (read from the bank's LEF, record
  [home_24_route](runs/home_24_route.rst)). From commit 4bd0377 the route
  hook keeps the top's wires out of each bank's whole outline on M1 to M6;
  run top 24, the first detailed route with it, did not converge (2,698
  violations after 12 passes, 94% of them at the banks' edges), most likely
  because the global router did not see those obstructions and filled the channels' edge
  strips that they take. From the commit after its records the keep-out is
  on M6 only, where the straps end, and the global router sees it; no run
  has used that yet. `flow/htm_home/route_fix.tcl`,
  which routes violating nets again, is not in the flow and has no result.
- Run top 21's sign-off ran in parts and left out DRC, routing, LVS and the
  mutants; no routed top of the present RTL has a whole sign-off run yet.
- The scan stitch leaves each bank chain's `scan_out` port bit name on the
  bank-side net; the route stage's hook renames the port nets before
  detailed routing (commit fffdd75). The stitch itself should name them
  right, which would move the placement stage's inputs.
- The bank's partial-load power is 45.3% of full load against 40%: the bank's
  own sweep holds its root gate open, passing empty rows at one a cycle. The
  top's, on its final layout, is 30.3% idle and 45.1% partial: its clock
  network (the tree above the gates, the banks' tree, the balancing buffers
  and the port's delay chain) takes 3.40 mW of the 4.22 mW at idle.
- The second signature hash is the first with its nibbles swapped, so the
  two signature macros filter no alias apart (specification, known
  weaknesses).

## Building and testing

Required tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, and rumur for the protocol models (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants at both levels through `signoff`, the bank through placement, early sign-off of both levels, the floorplan and scan check, the four-state run, scan shift and gating and SLVT checks on the placed bank, and the fault case of each |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | `make`, then `signoff run` at both levels and every own check |
| `make place-bank` ... `make eco-bank`, `make finish-bank`, `make abstract-bank` | the bank's stages; each reruns only when the content of its inputs changes |
| `make synth-home` ... `make finish-home`, `make abstract-home` | the top's stages |
| `make abstract-bank-early`, then `make place-home BANK_DIR=build/htm_bank_early` | the bank's views from its clock-tree database, on which the top's floorplan and placement can run while the bank is routed; `make route-home` then goes on with the final views, rebuilding the top's tree where the bank's insertion delay differs |
| `make check-*`, `make sim-*`, `make power`, `make flat` | the own checks, each with a `*-fault` target that must see it fail |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` holds every result and may be a link to a cache folder.

`make ci` runs its steps in groups side by side. From an empty build folder
and an empty `HOME` (`.ci/run` on a fresh clone of commit 8fb1205) it took
21 minutes 14 seconds, 19 passed, 0 failed, beside the top's global route and
the bank's sign-off (22 minutes 10 seconds at commit b39a298 while the top's
detailed route ran on eight of the machine's cores; 19 minutes 6 seconds at commit 2e4da89 beside
a global route, 17 minutes 50 seconds at commit 1d044ba); with the steps in
order it had taken 28 minutes 55 seconds (commit 5631f23). The twelve bench runs took 30.0 s of simulation together on
a lightly loaded machine.
