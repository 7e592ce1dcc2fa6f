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
nearest the planned 84,000 (runs/r01_trial_synthesis.rst, runs/r02_two_lanes.rst). Each lane then holds 24 of the
48 SRAMs.

![exu_cluster final layout, two lanes](doc/images/exu_cluster_routed.png)

The top level routed (commit 7fac498): the two lane macros between the north band (sequencer, sleep controller,
ring node) and the south band (load and store buffers, refill stages), under the top's M8 and M9 supply straps.
The lane's own layout is doc/images/exu_lane_routed.png, and both levels at placement are beside it.

## Targets and results

Figures come from the layouts built at 7fac498 (4 threads) unless a row names another commit. Runs are recorded in
runs/.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lane count and size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02, d2923c6 |
| Unit throughput | at least 95% | 98.7% | sign-off's goals, r09 |
| Wake overhead | at most 5 cycles | 5 cycles | sign-off's goals, r09 |
| Setup at SS, extracted, 5% OCV, 28 ps uncertainty | not negative | lane +15.3 ps, top +61.4 ps, flat +15.3 ps | final timing reports, `make flat-timing` |
| Hold at FF, extracted | not negative | lane +9.4 ps, top +12.9 ps, flat +9.4 ps | as above |
| Clock-path slew | at most 60 ps at every clock pin, every corner and mode | met at both levels | `make check-clocks` |
| Port-register skew | within 30 ps of the mean | lane 13.8 ps, top 11.2 ps (SS) | `make check-clocks` |
| No SLVT; RVT share | none; at least 30% | none; lane 56.5%, top 99.3% | `make vt-report` |
| Router violations | none | 0 at both levels, no global-route overflow | final stage reports |
| Static IR drop | lane 0.5%, top 1.5% | lane 1.36% / 1.57%, top 0.91% / 1.27% (VDD / VSS) | sign-off, r09 |
| Outline | 2:1, 62% starting utilization | top 257.0 x 128.5 um, 53% at the floorplan | r02 |
| Coverage | 90% of lines and branches | top 99.9% / 99.7%, lane 99.8% / 99.4% | sign-off coverage |
| Mutants (all / control) | 85% of 30 / 70% of 20 | 30 of 30 / 17 of 20 at each level | sign-off mutants |
| Sign-off | SIGNOFF PASS at both levels | see below | r09 |

## Sign-off

Whole runs of the installed sign-off command on the layouts of 7fac498 (run r09). The lane is SIGNOFF OPEN: 26
checks pass and its IR drop is listed as pending. The top is SIGNOFF OPEN: 28 checks pass, among them record
against runs/signoff.csv, its levels check is open because the lane is, and its DRC deck found 328 markers of one
rule in a lane's SRAM field (run again at 1f46653 once they were listed). Every miss is in signoff/pending, and
neither level is signed off.

| Check group | exu_lane | exu_cluster |
|---|---|---|
| function: design, bench, coverage, mutants, gatesim | pass | pass |
| logic: size, equiv, rtl, structure, crossings | pass | pass |
| timing: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass | pass |
| layout: placement, macros, grid, routing, power | pass | pass |
| layout: antenna | not applicable (the kit has no antenna rules) | not applicable |
| layout: ir | open: 1.36% / 1.57% against 0.5% | pass: 0.91% / 1.27% against 1.5% |
| decks: drc, lvs | pass (drc drew no window over the SRAMs) | drc: 328 markers of M4.W.3, listed; lvs pass |
| project: lock, goals, levels | pass, no goal bounds | pass, goals pass, levels open |

## RTL freeze

The RTL is frozen at 11f8603: nothing under rtl/ has changed since. The changes made on the way there each came
from a failing check. Sign-off's gate-level simulation, which starts every register at random or at all ones,
fired RTL assertions on state from before the first reset, so each module's assertions now wait for 16 cycles of
reset (3f9ad0f, c589595, 11f8603; run r06). The assertion flag is dropped by synthesis, and the lane's netlist came
out byte-identical. Any later RTL change needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Closed: the specification and review table (doc/), the RTL of both levels, the reference model, the testbench (ten
runs, at both levels in sign-off's bench, coverage, mutant and gate-level checks), the unit benches, the flow from
RTL to GDS at both levels with scan, clock trees, routing, fill and hand-off views, equivalence of both final
netlists with the RTL, and the project's own checks on the final layouts (`make signoff-checks`): Vt mix, refill
pins and stages, floorplan and scan targets, clock skew, insertion delay, port-register skew and clock-path slew,
flat timing across the hierarchy, the scan shift through every chain, and the four-state runs from reset.

Open:
- The lane's static IR drop, 1.36% (VDD) and 1.57% (VSS) against its 0.5% share. Sign-off adds the limits' 1.0 mW
  to each SRAM's own Liberty power, 6.87 mW in all, where the requirements take 1.0 mW, but at 1.0 mW the drop is
  still about 1.3%. Two grids were tried (r09).
- M4.W.3 at the SRAM supply bars: the via enclosures over the empty register-file stub stand alone in the GDS
  (328 markers at the top, none drawn at the lane). A layout of the macro, or enclosures that the rule allows, is
  needed.
- The top's outline starts at 53% utilization, below the specification's 62%, because its bands sit at their
  minimum heights around the lane macros. At 62% the content (17,070 um2) gives a core of 27,532 um2, a 2:1 die of
  237.9 x 118.9 um (28,298 um2), narrower than the two lanes side by side (239.5 um), so the lanes would have to
  change shape.
- Hold at FF keeps only the repair margin inside the lane (+7.9 ps at sign-off, +9.4 ps flat), and the refill input
  registers at the top were the tightest paths flat before the top's margin went to 20 ps.
- Three mutants at each level survive and none was found to change the ports: at the top the load buffer's empty
  flag while a short load streams out, lane 1's store slice flag and the scoreboard counters' reset; in the lane two
  divider setup conditions and the write-back flag's reset. Sign-off proves two others equivalent at each level.
- The lane's clock-tree stage stops if the insertion delay passes its 255 ps target by more than 10 ps, which small
  placement changes have tripped during grid work.

## Using it

The project needs the installed sign-off command `signoff` and the four tools named in tools/README.rst (synthesis,
place and route, simulation, equivalence). Everything else is in this repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with coverage and mutants at both levels, the unit benches, both levels to GDS, sign-off's constraint, macro, supply, routing and slack checks on the final layouts, the project's own checks and their bad cases, and equivalence |
| `make signoff` | both levels to GDS, the whole sign-off run on the lane and then the top, then `make signoff-checks` |
| `make signoff-checks` | the project's own checks on the final layouts, one PASS or FAIL line each |
| `make place` | both levels from RTL to placement (`make lane`, `make top` for one) |
| `make route` | the lane from placement to its final stage, its timing in both modes, and its views for the top in build/exu_lane/views (the same set) |
| `make top-route` | the top from placement to its final stage, its timing in both modes, and its hand-off views in build/exu_cluster/views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) |
| `make gds` | the GDS of both levels, the top with the lane as a child cell |
| `make equiv` | equivalence of each level's final netlist with the RTL |
| `make check-clocks`, `make flat-timing` | clock figures of each final layout, and the top timed flat with both lanes |
| `make scan-sim`, `make xprop-sim` | the scan shift through every chain, and the four-state runs from reset |
| `make vt-report`, `make check-refill`, `make check-floorplan` | Vt mix, refill pins and stages, floorplan and scan targets |
| `make test-signoff-scripts` and the other `test-*` targets | each check's bad inputs, which it must reject |
| `make unit` | the unit benches |
| `make pictures` | the layout pictures |

`bash .ci/run` passed 20 of 20 steps at 4d2df04 in a clean clone with an empty HOME, in 26 minutes, and its final
layouts were identical to the ones measured here. `build/` is a scratch folder; every result rebuilds from committed files. The thread count is pinned at 4 (`THREADS`),
at which the flow repeats exactly.
