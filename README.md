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

![exu_cluster final layout, two lanes](doc/images/exu_cluster_routed.png)

The top level as routed at e51ea7e: a 237.6 x 118.8 um die with the two lane macros between the north band
(sequencer, sleep controller, ring node) and the south band (load and store buffers, refill stages). The three
darker boxes in the south band are the refill stages' regions. The supply grid, fill and taps are not drawn, and of
the routing only the clock nets are, since the signal wiring would cover the cells at this size. Each lane shows as
its abstract, so its SRAM columns are seen in the lane's own layout, doc/images/exu_lane_routed.png, which has
eight columns of three SRAMs above the lane's logic. Both levels at placement are beside it.

## Targets and results

Each row names the run and commit of its figure. The layouts of e51ea7e (r13) are the released ones: the release
run r14 at 912e327 rebuilt them from a clean checkout with the same figures. Runs are recorded in runs/.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane count and size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02, d2923c6 |
| Outline | 2:1, long edges north and south, 62% starting utilization (die at most 28,400 um2, aspect 1.98 to 2.02) | 237.6 x 118.8 um, 28,227 um2, 2.00:1, 62.2% | r10 at af29813, r13 at e51ea7e (sign-off's goals) |
| Unit throughput | at least 95% | 98.7% | r13, e51ea7e, sign-off's goals |
| Wake overhead | at most 5 cycles | 5 cycles | r13, e51ea7e, sign-off's goals |
| Setup at SS, extracted, 5% OCV, 28 ps uncertainty, func and shift | not negative | lane +10.5 ps, top +89.7 ps, flat +6.3 ps | r13, e51ea7e (sign-off's slack, `make flat-timing`) |
| Hold at FF, extracted, 8 ps uncertainty | not negative | lane +11.4 ps, top +18.3 ps, flat +11.1 ps | r13, e51ea7e |
| Clock-path slew | at most 60 ps at every clock pin, every corner and mode | worst at SS: lane 52.4 ps (an SRAM clock buffer), top 50.7 ps | r13, e51ea7e (sign-off's clocks, `make check-clocks`) |
| Port-register skew | within 46.9 ps (sign-off), 30 ps (own check) of the mean | lane 8.6 ps, top 7.6 ps | r13, e51ea7e |
| Lane insertion delay | at most 280 ps at SS (plan) | 226.4 ps | r13, e51ea7e, `make check-clocks` |
| No SLVT; RVT share | none in any netlist or database; at least 30% | none in the 29 netlists, stage DEFs and GDS files read; lane 58.0%, top 97.8% | r13, e51ea7e, `make vt-report` |
| Static IR drop, each SRAM's Liberty power in the lane, 1.0 mW at the top | lane 1.4%, top 0.6% (2% in all) | lane 1.246% / 1.083%, top 0.471% / 0.557% (VDD / VSS) | r13, e51ea7e (sign-off's ir) |
| Router violations, overflow | none | 0 at both levels, no global-route overflow | r13, e51ea7e |
| DRC, LVS | the kit's decks | pass at both levels | r13, e51ea7e |
| Timing model against the layout | the model stands for the block | within 1.06 ps at SS, TT and FF | r13, e51ea7e, `make check-views` |
| Coverage | 90% of lines and branches | top 99.9% / 99.7%, lane 99.8% / 99.4% | r13, e51ea7e |
| Mutants (all / control) | 85% of 30 / 70% of 20 | top 30 of 30 / 19 of 20, lane 30 of 30 / 17 of 20 | r13, e51ea7e |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, also with --release | r14, 912e327 |

## Sign-off

Both levels are signed off. From a clean checkout of the release commit 912e327 (run r14), `make signoff` gave
SIGNOFF PASS at exu_lane (28 checks) and at exu_cluster (30 checks) and all nine of the project's own checks
passed, and `signoff run --release` gave SIGNOFF PASS at both levels again. signoff/pending is empty. The same
layouts were first signed off whole in r13, where the top's levels check still failed on a stale pending row.

| Check group | exu_lane | exu_cluster |
|---|---|---|
| function: design, bench, coverage, mutants, gatesim | pass | pass |
| logic: size, equiv, rtl, structure, crossings | pass | pass |
| timing: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass | pass |
| layout: placement, macros, grid, routing, power, ir | pass | pass |
| layout: antenna | not applicable (the kit has no antenna rules) | not applicable |
| decks: drc, lvs | pass | pass |
| project: lock, levels, goals, record | pass (no goal bounds, no child level) | pass |

## Release 1.0

Release 1.0 is commit 912e327 (runs/r14_release.rst, with excerpts in runs/r14_excerpts.txt). It contains the RTL,
testbench, constraints of both modes, the flow to GDS and the sign-off configuration of both levels, and `make
handoff` builds from it the set for chip integration in build/handoff: the top's GDS with the lanes as child cells
and the kit's cells merged, the LEF abstract, Liberty at SS (the timing model) with TT and FF, the final netlist,
SPEF at each corner and the SDC of each mode. The pass-through pin order is doc/refill_pins.rst, and the Vt report
by instance class is in the release record. doc/integration.rst is the integration note. Later commits change
CI's step order, the prerequisites of `make early`, documents and run records only.

## RTL freeze

The RTL is frozen at 11f8603: nothing under rtl/ has changed since. The changes made on the way there each came
from a failing check. Sign-off's gate-level simulation, which starts every register at random or at all ones,
fired RTL assertions on state from before the first reset, so each module's assertions now wait for 16 cycles of
reset (3f9ad0f, c589595, 11f8603; run r06). The assertion flag is dropped by synthesis, and the lane's netlist came
out byte-identical. Any later RTL change needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Closed: the specification and review table (doc/), the RTL of both levels, the reference model, the testbench (ten
runs, at both levels in sign-off's bench, coverage, mutant and gate-level checks), the unit benches, the flow from
RTL to GDS at both levels with scan, clock trees, routing, fill and hand-off views, the outline at the
specification's 62% (the lanes' shape derived from it, doc/plan.rst), both levels' IR drop within their shares,
M4.W.3 at the SRAM supply bars, equivalence of both final netlists with the RTL, the hand-off set (`make handoff`)
with its timing models and abstracts held to the layouts, the refill pin table (doc/refill_pins.rst), and the
project's own checks on the final layouts (`make signoff-checks`).

Open:
- One mutant at the top and three in the lane survive, and none can change a port under legal inputs. At the top,
  the reset of the scoreboard's hazard counters (rtl/exu_seq.sv:342): the counters count down on their own and are
  read only with an operation at the head, which stays empty through reset and the 36 cycles of register-file
  clear after it, so they are 0 long before the first dispatch; only a reset shorter than the specified 33 cycles
  could show it. In the lane, two divider setup conditions (rtl/exu_div.sv:115): both registers are read only in
  an element's finish cycle and reload from the same element's operands, which cannot change between setup and
  finish, since the sequencer never sends a second divide while one runs. And the write-back flag's reset
  (rtl/exu_lane_wb.sv:50): its only effect at the lane's ports is on the error fields in the first cycle of reset,
  while `err_valid` is 0. Port traces of hand-made copies of each mutant matched the RTL's over all ten runs and
  runs from random start states, but for one lane line of the last mutant in the error fields with `err_valid` at
  0 (r15).
- The top's VSS drop has 0.3 mV of margin (3.9 mV against 4.2 mV at TT), where the check feeds a lane's current in.
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every figure that involves the
  SRAMs is an estimate (doc/plan.rst).

## Using it

The project needs the installed sign-off command `signoff` and the four tools named in tools/README.rst (synthesis,
place and route, simulation, equivalence), which also says which tool runs each step. Everything else is in this
repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with coverage and mutants at both levels, the unit benches and the testbench's bad cases, both levels to GDS with sign-off's early checks on the placed levels, sign-off's constraint, macro, supply, routing and slack checks on the final layouts, the project's own checks and their bad cases, and equivalence |
| `make signoff` | both levels to GDS, the whole sign-off run on the lane and then the top, then `make signoff-checks`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | the top's hand-off set in build/handoff: GDS with the lanes as child cells, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode |
| `make signoff-checks` | the project's own checks on the final layouts, one PASS or FAIL line each |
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

`bash .ci/run` passed 26 of 26 steps at 52d250a in a clean clone with an empty HOME, in 37 minutes on 4 threads;
the later commits change documents and run records only.
`build/` is a scratch folder; every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
