# Creedite-EXU

Creedite-EXU is the vector execution cluster of an automotive zone-controller processor. It takes decoded RV32
vector operations over a 96-bit issue port, streams their 16 elements through identical lanes, and exchanges load and
store data with the load-store unit over 128-bit credit links. Each lane holds its slice of the 32 x 512-bit vector
register file in two-port SRAMs, an integer ALU, a multiplier with an iterative divider, an FP32 adder and an FP32
multiplier. Every stored element carries a residue check (moduli 63 and 127), every unit predicts the residue of its
result, and write-back compares the two. A sleep controller gates each unit type's clock. The block is built on ASAP7
with RVT and LVT cells only (no SLVT) for 1,066 MHz (938 ps) at SS, 0.63 V, 100 C.

The lane `exu_lane` is hardened once and placed `LANES` times under the top `exu_cluster`. `LANES` is 2: the first
synthesis gave 29,243 cells a lane at four lanes, about 132,000 cells for the block, while two lanes come to 84,700,
nearest the planned 84,000 (runs/r01_trial_synthesis.rst, runs/r02_two_lanes.rst). Each lane holds 24 of the 48
SRAMs.

Release 1.1 is a functional ECO of the top on release 1.0's routed database. `pm_pdn_req[u]` now rises in the
second cycle of a sleep, so a sleep that a wake ends in its first cycle raises no power-down request, and the ID
register reads 0x0E12. The lanes are as released. Release 1.0's RTL, testbench and flow are unchanged, so `make`
still rebuilds release 1.0, and the change is a patch in eco/ with the ECO stage flow/eco.tcl
(doc/plan.rst, "Wake path"; runs/r16_eco.rst).

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 912e327 | both levels from RTL to GDS | SIGNOFF PASS at both levels, also with --release (r14) |
| 1.1 | de09055 | the ECO of the top on release 1.0's routed top, 16 cells added | SIGNOFF PASS at the release bars on the ECO's configuration and at both levels, from `make signoff` (r18) |

![exu_cluster final layout, two lanes](doc/images/exu_cluster_routed.png)

The top level as routed in release 1.0 (e51ea7e), which release 1.1 keeps but for 16 cells in the north band: a
237.6 x 118.8 um die with the two lane macros between the north band
(sequencer, sleep controller, ring node) and the south band (load and store buffers, refill stages). The three
darker boxes in the south band are the refill stages' regions. The supply grid, fill and taps are not drawn, and of
the routing only the clock nets are, since the signal wiring would cover the cells at this size. Each lane shows as
its abstract, so its SRAM columns are seen in the lane's own layout, doc/images/exu_lane_routed.png, which has
eight columns of three SRAMs above the lane's logic. Both levels at placement are beside it.

## Targets and results

Each row gives release 1.1's figure for the ECO's layout, with the lanes as released, and names its run and commit.
Release 1.0's figures (r13 at e51ea7e, rebuilt in r14 at 912e327) are given where they differ. The ECO's figures
are from its whole sign-off run r16 at 53eccf0, and the release run r18 at de09055 gave the same from a
clean checkout.

| Target | Specification | Release 1.1 | Run, commit |
|---|---|---|---|
| Lane count and size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02, d2923c6 |
| Outline | 2:1, long edges north and south, 62% starting utilization (die at most 28,400 um2, aspect 1.98 to 2.02) | 237.6 x 118.8 um, 28,227 um2, 2.00:1, 62.2%; the ECO keeps it (frozen) | r10 at af29813; r16, 53eccf0 (sign-off's goals and frozen) |
| ECO: cells added, removed, resized, moved | at most 22, 0, 0, 0 (derived before the first run, runs/r16_eco.rst) | 16, 0, 0, 0 | r16, 53eccf0 (sign-off's frozen and goals) |
| ECO: nets rerouted | at most 96 | 44: 16 new, 26 with new pins, 2 neighbours | r16, 53eccf0 |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | r16, 53eccf0 |
| Unit throughput | at least 95% | 98.7% | r16, 53eccf0, sign-off's goals |
| Wake overhead | at most 5 cycles | 5 cycles | r16, 53eccf0, sign-off's goals |
| Setup at SS, extracted, 5% OCV, 28 ps uncertainty, func and shift | not negative | lane +10.5 ps, top +89.7 ps, flat +6.3 ps (1.0 the same) | r16, 53eccf0; flat r18, de09055 (`make flat-timing-eco`); lane r13, e51ea7e |
| Hold at FF, extracted, 8 ps uncertainty | not negative | lane +11.4 ps, top +18.8 ps (1.0: +18.3 ps), flat +11.1 ps | r16, 53eccf0; lane r13, e51ea7e |
| Clock-path slew | at most 60 ps at every clock pin, every corner and mode | worst at SS: lane 52.4 ps (an SRAM clock buffer), top 50.7 ps | r16, 53eccf0 (sign-off's clocks); r18, de09055 (`make check-clocks-exu_cluster_eco1`); lane r13 |
| Port-register skew | within 46.9 ps (sign-off), 30 ps (own check) of the mean | lane 8.6 ps, top 7.6 ps | r16, 53eccf0; lane r13 |
| Lane insertion delay | at most 280 ps at SS (plan) | 226.4 ps | r13, e51ea7e, `make check-clocks` |
| No SLVT; RVT share | none in any netlist or database; at least 30% | none: each Vt report prints 0 SLVT in its layout and in the other sources it read, 5 for the ECO (its synthesized and final netlists, ECO and final DEFs, GDS), 13 for the lane and 13 for release 1.0's top; RVT lane 58.0%, top 97.8% of 21,112 | r18, de09055, `make vt-report`, `make vt-report-eco` |
| Static IR drop, each SRAM's Liberty power in the lane, 1.0 mW at the top | lane 1.4%, top 0.6% (2% in all) | lane 1.246% / 1.083%, top 0.472% / 0.557% (VDD / VSS; 1.0: 0.471% / 0.557%) | r16, 53eccf0 (sign-off's ir); lane r13 |
| Router violations, overflow | none | 0 at both levels and in the ECO's route | r16, 53eccf0; lane r13 |
| DRC, LVS | the kit's decks | pass; on a window around the ECO's cells only two stock-class rules move (M4.S.5 +4, M5.S.5 -2) | r16, 53eccf0 (sign-off's drc and lvs); the window by scripts/drc_window.py on the same layouts, as `make eco-drc-window` runs it |
| Timing model against the layout | the model stands for the block | within 1.06 ps at SS, TT and FF, for release 1.1's views as for 1.0's | r18, de09055 (`make check-views-exu_cluster_eco1`) |
| Coverage | 90% of lines and branches | top 99.9% / 99.7% with release 1.1's bench, lane 99.8% / 99.4% | r16, 53eccf0; lane r13 |
| Mutants (all / control) | 85% of 30 / 70% of 20 | top 30 of 30 / 19 of 20, lane 30 of 30 / 17 of 20 | r16, 53eccf0; lane r13 |
| Equivalence | final netlist equal to the RTL | the ECO's netlist equal to the patched RTL, and told apart from release 1.0's | r16, 53eccf0 (sign-off's equiv and rtl); CI at de09055 (`make equiv-eco`, `make test-equiv-eco`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on the ECO's configuration and at both levels, at the release bars | r18, de09055 |

## Sign-off

Release 1.1 is signed off, and release 1.0 with it. From a clean checkout of de09055 (run r18), `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and the ECO and gave SIGNOFF PASS at exu_lane (28 checks),
at exu_cluster (30 checks) and on the ECO's configuration exu_cluster_eco1 (31 checks), each held
to the release bars, and all 16 of the project's own checks passed, nine on release 1.0's levels and seven on the
ECO. signoff/pending is empty. The commits after de09055 change documents and run records only.

| Check group | exu_lane | exu_cluster (1.0) | exu_cluster_eco1 (1.1) |
|---|---|---|---|
| function: design, bench, coverage, mutants, gatesim | pass | pass | pass, with release 1.1's bench |
| logic: size, equiv, rtl, structure, crossings | pass | pass | pass, against the patched RTL |
| logic: frozen | not used | not used | pass: ports, pins, pin order, outline, clock tree and placement kept |
| timing: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass | pass | pass |
| layout: placement, macros, grid, routing, power, ir | pass | pass | pass |
| layout: antenna | not applicable (the kit has no antenna rules) | not applicable | not applicable |
| decks: drc, lvs | pass | pass | pass |
| project: lock, levels, goals, record | pass (no goal bounds, no child level) | pass | pass, with the ECO's bounds as goals |

## Release 1.1

Release 1.1 is commit de09055 (runs/r16_eco.rst for the ECO, runs/r18_release.rst for the release run). The
RTL and testbench changes are eco/release_1.1_rtl.patch and eco/release_1.1_bench.patch, which `make eco-src`
applies to a copy of rtl/, tb/ and model/ in build/exu_cluster_eco1/src. flow/eco.tcl starts from release 1.0's
routed top before fill, writes the change into the netlist by design (an inverter and an AND2 in front of each
power-down request register, eight gates that flip the answer's two low bits on an ID access), places the 16 new
cells in free sites with every start cell locked, and routes only the changed nets. The final stage then fills,
checks and extracts it in the ECO's own folder. signoff/exu_cluster_eco1.toml holds the ECO to the same locked
limits, with release 1.0's routed top as the frozen start and the bounds of runs/r16_eco.rst as goals. `make
handoff-1.1` builds the set for chip integration in build/handoff_1.1, as `make handoff` does for release 1.0.
The interface and specification give each release's behaviour (doc/interface.rst, "Sleep and wake").

## Release 1.0

Release 1.0 is commit 912e327 (runs/r14_release.rst, with excerpts in runs/r14_excerpts.txt). It contains the RTL,
testbench, constraints of both modes, the flow to GDS and the sign-off configuration of both levels, and `make
handoff` builds from it the set for chip integration in build/handoff: the top's GDS with the lanes as child cells
and the kit's cells merged, the LEF abstract, Liberty at SS (the timing model) with TT and FF, the final netlist,
SPEF at each corner and the SDC of each mode. The pass-through pin order is doc/refill_pins.rst, and the Vt report
by instance class is in the release record. doc/integration.rst is the integration note. Since then, two scripts
were mended and the results came out identical (runs/r17_mends.rst), and the top's sign-off setup moved to
signoff/exu_cluster_setup.toml, which both releases' configurations include.

## RTL freeze

The RTL is frozen at 11f8603: nothing under rtl/ has changed since. The changes made on the way there each came
from a failing check. Sign-off's gate-level simulation, which starts every register at random or at all ones,
fired RTL assertions on state from before the first reset, so each module's assertions now wait for 16 cycles of
reset (3f9ad0f, c589595, 11f8603; run r06). The assertion flag is dropped by synthesis, and the lane's netlist came
out byte-identical. Any later RTL change needs a reason from a report, a review finding or a failing test.
Release 1.1's change came from review finding E1-1 (doc/design_review.rst) and is a patch in eco/, so rtl/ stays
as frozen.

## What is closed and what is open

Closed: the specification and review table (doc/), the RTL of both levels, the reference model, the testbench (ten
runs, at both levels in sign-off's bench, coverage, mutant and gate-level checks), the unit benches, the flow from
RTL to GDS at both levels with scan, clock trees, routing, fill and hand-off views, the outline at the
specification's 62% (the lanes' shape derived from it, doc/plan.rst), both levels' IR drop within their shares,
M4.W.3 at the SRAM supply bars, equivalence of both final netlists with the RTL, the hand-off set (`make handoff`)
with its timing models and abstracts held to the layouts, the refill pin table (doc/refill_pins.rst), and the
project's own checks on the final layouts (`make signoff-checks`). For release 1.1: the specification of both
changes, the RTL and bench patches with each changed check seen to reject release 1.0 (`make test-eco-bench`), the
ECO stage within its bounds, the ECO's sign-off, equivalence and own checks, and its hand-off set (`make
handoff-1.1`).

Open:
- One mutant at the top and three in the lane survive, and none can change a port under legal inputs. At the top,
  the reset of the scoreboard's hazard counters (rtl/exu_seq.sv:342): the counters count down on their own and are
  read only with an operation at the head, which stays empty through reset and the 36 cycles of register-file
  clear after it, so they are 0 long before the first dispatch; only a reset shorter than the specified 33 cycles
  could show it. It survives in release 1.1 too. In the lane, two divider setup conditions (rtl/exu_div.sv:115):
  both registers are read only in an element's finish cycle and reload from the same element's operands, which
  cannot change between setup and finish, since the sequencer never sends a second divide while one runs. And the
  write-back flag's reset (rtl/exu_lane_wb.sv:50): its only effect at the lane's ports is on the error fields in
  the first cycle of reset, while `err_valid` is 0. Port traces of hand-made copies of each mutant matched the
  RTL's over all ten runs and runs from random start states, but for one lane line of the last mutant in the
  error fields with `err_valid` at 0 (r15).
- Release 1.0's bench stays as released, with its racing-wake case that never meets the decision cycle (E1-2).
  Release 1.1's bench covers that cycle.
- The top's VSS drop has 0.3 mV of margin (3.9 mV against 4.2 mV at TT), where the check feeds a lane's current in,
  in both releases.
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every figure that involves the
  SRAMs is an estimate (doc/plan.rst).

## Using it

The project needs the installed sign-off command `signoff` and the four tools named in tools/README.rst (synthesis,
place and route, simulation, equivalence), which also says which tool runs each step. Everything else is in this
repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with coverage and mutants at both levels and on release 1.1's patched sources, the unit benches and the benches' bad cases, both levels to GDS with sign-off's early checks on the placed levels, sign-off's constraint, macro, supply, routing and slack checks on the final layouts, the ECO on the routed top with its frozen and slack checks, the project's own checks on release 1.0's layouts and their bad cases, and equivalence of both levels and of the ECO |
| `make signoff` | both levels to GDS and the ECO, the whole sign-off run on the lane, the top and the ECO, then `make signoff-checks`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` holds each run to the release bars |
| `make handoff` | release 1.0's hand-off set in build/handoff: GDS with the lanes as child cells, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode |
| `make handoff-1.1` | release 1.1's hand-off set in build/handoff_1.1, the same files from the ECO's layout |
| `make eco-src`, `make eco`, `make eco-route` | the patched sources, the ECO stage with its final stage and the patched RTL's synthesis, and the ECO's timing in both modes and its GDS |
| `make equiv-eco`, `make test-equiv-eco` | the ECO's netlist against the patched RTL, and against release 1.0's, which must fail |
| `make eco-unit`, `make test-eco-bench` | the patched ring unit bench, and the patched benches run on release 1.0's RTL, which each changed check must reject |
| `make eco-registers`, `make eco-drc-window` | slack at the six changed registers, and the kit's DRC deck on a window around the new cells, in both releases |
| `make signoff-checks` | the project's own checks on the final layouts, the ECO's included, one PASS or FAIL line each |
| `make place` | both levels from RTL to placement (`make lane`, `make top` for one) |
| `make early` | sign-off's early checks on both placed levels |
| `make route` | the lane from placement to its final stage, its timing in both modes, and its views for the top in build/exu_lane/views |
| `make top-route` | the top from placement to its final stage, its timing in both modes, and its views in build/exu_cluster/views |
| `make gds` | the GDS of both levels, the top with the lane as a child cell |
| `make equiv` | equivalence of each level's final netlist with the RTL |
| `make check-clocks`, `make flat-timing` | clock figures of each final layout, and the top timed flat with both lanes |
| `make check-views`, `make check-abstract` | each level's timing models and abstract against its final layout and GDS |
| `make scan-sim`, `make xprop-sim` | the scan shift through every chain, and the four-state runs from reset |
| `make vt-report`, `make check-refill`, `make check-floorplan` | Vt mix of every netlist, stage and GDS, refill pins and stages, floorplan and scan targets |
| `make refill-pins` | the refill pin table of doc/refill_pins.rst from the top's final layout |
| `make test-bench`, `make test-signoff-scripts` and the other `test-*` targets | each check's bad inputs, which it must reject |
| `make unit` | the unit benches |
| `make pictures` | the layout pictures |

`bash .ci/run` passed 35 of 35 steps at de09055 in a clean clone with an empty HOME, in 19 minutes 56 seconds on 4
threads. Release 1.0's CI ran its steps one after another and took 37 minutes in the same kind of run; the flow is
now the longest path, and the sign-off runs, benches and equivalence go beside it at a lower priority. The later
commits change documents and run records only.
`build/` is a scratch folder; every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
