# Barreleye-HTM conflict home

Barreleye-HTM is the hardware transactional memory conflict home of one L3
slice. It records which of the chip's 32 transaction slots have read or
written each tracked line, answers every transactional access with a grant or
a NACK within the mesh's snoop response window, aborts the younger side of a
conflict, and remembers lines that leave its tracker in two hashed overflow
signatures per bank. It is built in ASAP7 at 900 MHz as one top level,
`htm_home`, over eight copies of one hardened bank partition, `htm_bank`, with
six `fakeram_256x64` macros in each bank (48 in all).

![The bank partition routed, run bank 8](runs/bank_08_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and every outcome where requests meet in
[doc/interface.rst](doc/interface.rst), and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/runs.rst). The bank
figures are from run bank 8, built by the RTL and scripts of commit 05fffee
(`runs/signoff.csv` holds its sign-off figures); the top's are from runs top
14, 15 and 17, on the RTL of commit 545cb63 with the scripts of commit 68c1041
(run top 15 with the east channel of commit 6f747e9, and run top 17 with the
scripts of commit 6f747e9).
Figures that rest on the typical-only SRAM view are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | at least 1.95 requests per cycle | 1.983 | bench `workload` |
| request to response without contention | at most 12 cycles | 10 | bench `latency` |
| bank setup at SS after placement | no worse than -56 ps | met (placer +0.8 ps in run bank 6; -11.6 ps at global route in bank 8) | bank 6, bank 8 |
| top setup at SS after placement | no worse than -56 ps | **not met**: -351.6 ps with the present flow, scan paths into the banks included (-421.6 ps without the transition limit); -183.8 ps on functional paths without the east channel | top 17, top 15, top 14 |
| bank setup / hold at sign-off | 0 at SS and FF, both modes | +10.7 ps SS / +9.6 ps FF (after the Vt-swap ECO) | bank 8, `signoff run` |
| top setup / hold | 0 at SS and FF | **not met**: after the tree -475.3 ps setup at SS (scan paths; -437.8 ps on a clock gate's enable), hold +20.8 ps at SS and +14.7 ps at FF; no routed layout | top 17 |
| bank size | about 22,000 placed instances | 17,817 logic cells, 19,602 at synthesis | bank 8 |
| top size | 12,000 planned, 24,000 limit | 33,141 cells at synthesis, **over the plan** (size bar 36,000 met) | top 14 |
| bank utilization | 53% at the start | 52.9% on the floorplan, 56% routed | bank 8, `make check-utilization` |
| top channels | at most 12 um | 11.856 to 11.904 um; outline 632.88 x 316.44 um; the channels hold no cells | top 15, `make check-utilization` |
| static IR at full load | 0.4% in a bank, 2.0% at the top | bank 0.30% VSS, 0.27% VDD (sign-off); top 1.36% VDD, 1.57% VSS on the floorplan of run top 15 (estimate) | bank 8, top 15 |
| SLVT cells | at most 35% | bank 1.2%, top 0.33% after the tree | bank 8, top 15, `make check-vt` |
| gated flops | at least 95% | bank 100% (97.0% behind inferred gates), top 97.53% | bank 8, top 15, `make check-gating` |
| idle and partial-load power | at most 15% and 40% of full load | bank 0.4% and **45.3%, not met** (final bank of run bank 8, activity of the present RTL); top 31.7% and 46.9%, **not met** (estimate on the tree database of run top 15: the clock network takes 3.49 of the 4.23 mW at idle) | `make power` |
| full-load power, bank | (3 mW per enabled SRAM) | 37.30 mW, 33.41 mW of it in the SRAMs | bank 8, `signoff run` |
| MBIST on all 48 macros | passes | passes on RTL, the synthesized and the final bank netlist | bench `registers`, `signoff` gatesim |
| four-state run | no control output unknown after reset | 0 unknown in 438,460 checks | `make sim-fourstate` |
| scan shift | every chain shifts | bank: both chains pass on the final netlist of run bank 7, and again in the top's run on those of run bank 8; top: all 19 chains (4,068 shift cycles) pass on the tree database of run top 15 with the final banks of run bank 8 | `make sim-scan-bank`, `make sim-scan-home` |
| coverage | 90% of lines and branches | top 99.8% / 99.7%, bank 99.7% / 99.7% | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | bank 26 and 14 (run bank 8's sign-off), top 27 and 14 (RTL of commit 545cb63) | [function_mutants](runs/function_mutants.rst) |
| protocol models | checked before the RTL | 13 of 13 variants as expected | `make model` |
| top clock tree | balanced against the bank's published latency | top registers 552 to 610 ps at SS (p10 to p90 563 to 581 ps), delayed at the port to the banks' registers | top 15, record "Top 13 to 17" |
| sign-off | SIGNOFF PASS at both levels | bank: **SIGNOFF PASS**, 28 checks; top: not run, no routed top | bank 8 |

## Status

Closed: the specification and interface, both protocol models, the RTL of both
levels with `TRACKER_WAYS = 4`, the twelve-run bench with coverage and
mutants at the bars, the constraints of both levels and modes, the bank's
flow to GDS with its clock tree and a Vt-swap timing ECO on the routed
database, the bank's sign-off (`signoff run`: SIGNOFF PASS, run bank 8), the
bank's timing views one corner a session, the top's clock tree balanced
against the banks' insertion delay, and the project's own checks (gating,
SLVT, utilization and channels, port-register clocks, IR at 1.25 times,
four-state and scan shift simulation, power ratios, flat timing), each seen to
fail on a bad input.

Open, each in `signoff/pending` where it is a sign-off item:

- The top's setup slack. After placement it is -351.6 ps at SS with the
  present flow (run top 17) and -475.3 ps after the tree, led by scan paths
  from the scan ports over 500 um wires into the banks' `scan_in` pins, which
  sign-off also times in functional mode with the 440 ps mesh budget, then a
  clock gate's enable (-437.8 ps) and `wake_q[0]` (-211.5 ps). The flow's
  320 ps transition limit (commit bcd89af) now buffers the wires into the
  banks, which the bank's timing views left unlimited, and took the banks'
  `retiring` and `array_addr` inputs off the worst list (run top 16).
- The top has no finished layout. The global routes of runs top 15 and 17
  end with no overflow (64.8 um north band, the spine, the west band beside
  the banks and the channels kept free of logic, a channel east of the last
  column, M7 not derated). Run top 15's detailed route fell from 29,869
  violations to 21 in six passes (about two hours) and stayed there for four
  more: shorts on M6 in the 1.08 um strip along a bank's edge that the bank's
  abstract leaves unobstructed. Obstructing those strips before the detailed
  route (run top 17) gave 767,014 violations after the first pass, so that
  hook was taken out again. The top has no GDS, no
  `signoff run`, and no flat timing, top IR or top power on final views.
  `build/htm_home` holds run top 17 through global route, so `make` resumes
  at the route stage.
- The bank's partial-load power is 45.3% of full load against 40%: the bank's
  own sweep holds its root gate open, passing empty rows at one a cycle. The
  top's estimate on the tree database of run top 15 is 31.7% idle and 46.9%
  partial (36.7% and 50.3% in run top 11): its clock network (the tree above
  the gates, the banks' tree, and the 222 balancing buffers and the port's
  delay chain, all BUFx12) takes 3.49 mW of the 4.23 mW at idle.
- The second signature hash is the first with its nibbles swapped, so the
  two signature macros filter no alias apart (specification, known
  weaknesses).
- RTL freeze is not declared: the top's RTL still has to close timing.
- `make ci` is longer than the 20-minute aim: the mutant checks alone take
  about 10 minutes at the bank and 10 to 20 at the top.
- `make flat` ran only on a placed top, and `make power-home` and
  `make sim-scan-home` on the top's tree database (all 19 chains shift).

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
| `make check-*`, `make sim-*`, `make power`, `make flat` | the own checks, each with a `*-fault` target that must see it fail |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` holds every result and may be a link to a cache folder.
