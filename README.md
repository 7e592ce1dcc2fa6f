# Creedite-EXU

Creedite-EXU is the vector execution cluster of an automotive zone-controller processor. It takes decoded RV32
vector operations over a 96-bit issue port, streams their 16 elements through identical lanes, and exchanges load and
store data with the load-store unit over 128-bit credit links. Each lane holds its slice of the 32 x 512-bit vector
register file in 24 two-port SRAMs, an integer ALU, a multiplier with an iterative divider, an FP32 adder and an
FP32 multiplier. Every stored element carries a residue check (moduli 63 and 127), every unit predicts the residue
of its result, and write-back compares the two. A sleep controller gates each unit type's clock. The block is built
on ASAP7 with RVT and LVT cells only (no SLVT) for 1,066 MHz (938 ps) at SS, 0.63 V, 100 C.

The lane `exu_lane` is hardened once and placed twice (`LANES` = 2) under the top `exu_cluster`. The
[specification](doc/plan.rst) derives the lane count and the outline, and [runs/](runs/README.rst) holds a record of
every run that decided something. Releases 1.0, 1.1 and 1.2 are signed off. Release 2.0, a derivative with four
lanes built from the same RTL, is open: its first full pass is done, and its top placed within its aim (below).

<img src="doc/images/exu_cluster_routed.png" width="560" alt="exu_cluster final layout, two lanes">

The routed top of run r13 (e51ea7e), 237.6 x 118.8 um, with the two lane macros between the north band (sequencer, sleep
controller, ring node) and the south band (load and store buffers, refill stages). Only the clock nets are drawn.

## Targets and results

Results are release 1.2's, on the recovered layouts. Release 1.1's figure is given in parentheses where it
differs, and release 1.0's lanes and 1.1's top are release 1.2's starts. The runs are r02 (d2923c6), r10 (af29813),
r13 (e51ea7e), r16 (53eccf0), r18 (de09055), r19 (8a973d4) and r20 (1dff3b2), which repeated r19's figures from a
clean checkout.

| Target | Specification | Result | Run |
|---|---|---|---|
| Size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02 |
| Outline | 2:1 (1.98 to 2.02), long edges north and south, 62% starting utilization, die at most 28,400 um2 | 237.6 x 118.8 um, 2.00:1, 28,227 um2, 62.2%, kept by the ECO and the recovery | r10, r16, r19 |
| Leakage, standard cells of the block at SS | a quarter below release 1.1, at most 290.50 uW (r19) | 279.2 uW (387.3 uW), 27.9% less; 24.8 uW (36.5 uW) at TT | r19 |
| Recovery | no cell added, removed or moved, no net rerouted, at most the start's LVT cells resized | lane 8,950 of 17,411 LVT cells swapped, top 419 of 465, nothing else changed | r19 |
| No SLVT, RVT share | no SLVT cell, at least 30% RVT | no SLVT, RVT lane 79.6% (58.0%), top 99.8% (97.8%) | r19 |
| Unit throughput | at least 95% | 98.7% | r16 |
| Wake overhead | at most 5 cycles | 5 cycles | r16 |
| Setup at SS, func and shift, 5% OCV, 28 ps uncertainty | not negative | lane +10.9 ps (+10.5 ps), top +15.3 ps (+89.7 ps), flat +6.7 ps (+6.3 ps) | r19 |
| Hold at FF, 8 ps uncertainty | not negative | lane +11.4 ps, top +18.8 ps, flat +11.1 ps | r19 |
| Clock-path slew | at most 60 ps at every clock pin, corner and mode | worst at SS, lane 52.4 ps (an SRAM clock buffer), top 50.7 ps | r13, r16, r19 |
| Port-register skew | within 46.9 ps of the mean (30 ps in the project's check) | sign-off lane 9.4 ps, top 7.6 ps; the project's check 8.6 and 6.7 ps | r19, r20 |
| Lane insertion delay | at most 280 ps at SS | 226.4 ps | r13, r19 |
| Static IR drop, VDD / VSS | lane 1.4%, top 0.6% | lane 1.246% / 1.082% (1.246% / 1.083%), top 0.472% / 0.557% | r19 |
| Router violations, DRC, LVS | none, the kit's decks | 0, pass, pass | r19 |
| Timing model against the layout | the model stands for the block | within 1.06 ps at SS, TT and FF | r13, r18, r19 |
| Coverage, lines / branches | 90% | lane 99.8% / 99.4%, top 99.9% / 99.7% | r13, r16 |
| Mutants, all / control | 85% of 30 / 70% of 20 | lane 30 of 30 / 17 of 20, top 30 of 30 / 19 of 20 | r13, r16 |
| Equivalence | final netlist equal to the RTL | each recovered netlist equal to the RTL of the release that it recovers | r19 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on all five configurations, at the release bars | r20 |

The SRAMs add 3,093.6 uW to each lane at their Liberty's typical-only figure, which the recovery cannot change:
the block leaks 6.47 mW at SS (6.57 mW in release 1.1), of which 0.28 mW are standard cells.

## Release 2.0, four lanes (open)

The derivative builds release 1.1's RTL with `EXU_LANES=4` (`LANES` = 4) in build/exu_lane_x4 and
build/exu_cluster_x4, with 16-beat load and store buffers, its own outline, lane shape, trial top and sign-off
settings (`signoff/exu_lane_x4.toml`, `signoff/exu_cluster_x4.toml`). Part 1, the build option, the trial top,
synthesis, the outline and a first full pass at both levels, is done; closure to SIGNOFF PASS, the leakage recovery
and the release follow. The first full pass is r22 (layouts of cc99159, sign-off runs at 9761c6c, repeated byte for
byte by `make signoff` from a clean checkout of 0f91211, which also gave SIGNOFF PASS on the five two-lane
configurations at the release bars). r23 placed the top within its aim: each of its cells now takes its band from
its paths' ends and the fewest nets across the lane field, and placement holds it there (layouts of 6920b8c; the
lane is r22's, unchanged). Figures marked r23 are the top's, from that run; `make signoff` from a clean checkout of
510298d repeated them byte for byte, with SIGNOFF PASS on the five two-lane configurations at the release bars. The two-lane releases rebuild to the
same outputs after the build option and after r23's placement change (r22 and r23, "Two-lane outputs").

| Figure | Result at four lanes | Run |
|---|---|---|
| Cells, synthesized | lane 28,387 (3,550 registers), top 22,953 (8,031); block 136,501 against the plan's 138,000 | r22 |
| Outline at 62% | die 281.34 x 140.67 um, **39,576.1 um2**, 2.00:1; lane 67.878 x 110.16 um | r22 |
| Trial top | registers at 367.7 ps at SS, lane 0's chain 134.7 ps: lane insertion limit 275 ps; dispatch into the four lanes +72.4 to +105.0 ps; with r23's placement 366.2 and 126.5 ps (limit 281.7, so 275 holds), dispatch +117.9 to +135.5 ps | r22, r23 |
| Placement, worst setup at SS | lane -13.3 ps (r22); top meets timing (r23; -77.7 ps in r22, -484.7 ps before the cells started in their bands) | r22, r23 |
| Setup at SS / hold at FF | lane +16.8 / +10.5 ps (r22), top +109.6 / +15.4 ps, flat +12.9 ps (SS) / +11.0 ps (FF) | r22, r23 |
| Clock insertion at SS, port skew | lane 197.7 ps (limit 275, r22), top 373.3 ps; top's port registers within 11.3 ps at SS | r22, r23 |
| IR drop VDD / VSS | lane 1.097% / 1.270% (1.4%, r22), top 0.550% / 0.594% (0.6%), lanes at 19.6 mW each | r22, r23 |
| Router violations, DRC, LVS | 0 at both levels, pass, pass; the top's global route has no overflow | r22, r23 |
| Throughput, chain, wake, load rate | 97.5%, 95.2%, 5 cycles, 94.1%; own bench: 256 beats in 264 (loads) and 267 (stores) cycles | r22 |
| Coverage, lines / branches (nine passing runs) | lane 99.77% / 99.13%, top 99.88% / 99.56% | r22 |
| Mutants, all / control (nine passing runs) | lane 29 of 30 / 18 of 20, top 28 of 30 / 16 of 20; the derivative's own bench catches the three "all" survivors | r22 |
| Sign-off | OPEN at both levels on the locked links run (bench, coverage, mutants, gatesim), and at the top on levels, since the lane's run is OPEN | r22, r23 |

## Releases

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 912e327 | both levels from RTL to GDS | SIGNOFF PASS at both levels, also with `--release` ([r14](runs/r14_release.rst)) |
| 1.1 | de09055 | functional ECO of the top on 1.0's routed database, 16 cells added | SIGNOFF PASS at the release bars at both levels and on the ECO ([r18](runs/r18_release.rst)) |
| 1.2 | 1dff3b2 | leakage recovery at both levels, LVT cells swapped to their RVT twins | SIGNOFF PASS at the release bars on all five configurations ([r19](runs/r19_leakage.rst), [r20](runs/r20_release.rst)) |
| 2.0 | open | four lanes from the same RTL: part 1 to a first full pass | OPEN at both levels ([r21](runs/r21_x4_first_outline.rst), [r22](runs/r22_x4_first_pass.rst), [r23](runs/r23_x4_placement.rst)) |

In release 1.1, `pm_pdn_req[u]` rises in the second cycle of a sleep and the ID register reads 0x0E12, by a patch
in eco/ and an ECO stage, so `make` still rebuilds release 1.0. Release 1.2 keeps 1.1's function. Its recovery stage
(`exu_lane_lkg`, `exu_cluster_lkg`) swaps LVT cells to their RVT twins on each routed level where the slack at SS
keeps a 13.2 ps guard band in both modes, and moves no cell, wire or clock cell. r19 holds the derivation of its
target and its failed tries.

## What is closed and what is open

Closed, with the figures above: the specification and review table (doc/), the RTL of both levels (frozen at
11f8603, see r06), the reference model, the testbench and unit benches (locked since release 1.2), the flow from
RTL to GDS at both levels with scan, clock trees, routing and fill, the outline and both levels' IR drop within
their shares, M4.W.3 at the SRAM supply bars (r13), equivalence, the project's own checks, and the hand-off sets
with their timing models and abstracts held to the layouts. For release 1.1 also the specification of both
changes, the patched benches seen to reject release 1.0, and the ECO within its bounds (r16, r18). For release 1.2
the leakage report, the derivation of its target before the recovery, the recovery at both levels within its
frozen goals, and the block's standard-cell leakage at SS under its target (r19, r20). The commits after 1dff3b2
add the four-lane derivative beside the two-lane block, change documents, run records, a picture and mends, and
the two-lane releases' outputs came out identical (r22).

Closed for release 2.0, part 1 (r22, r23): the build option (`EXU_LANES`, two-lane netlists unchanged), the
16-beat links with their derivation and tests, the trial top and the lane's limit, synthesis and the outline, the
four-lane floorplan, placement of both levels within about 5% of the period (the top meets timing, r23), a first
full pass of both levels to GDS with sign-off judged in both modes, the project's checks and equivalence on the
derivative, and the review findings X4-1 to X4-5 with their tests. r23 also closed three items that r22 had left
for closure: the top's VDD drop (north band straps), its two slew pins, and the global route's overflow.

Open for release 2.0:
- The locked bench's links run fails at four lanes: it expects `lsu_link_up` in D+14, the two-lane cycle, where
  the four-lane block raises it in D+10 as the interface specifies. Coverage and mutants are therefore scored on
  the other nine runs (the variant `-passing`), and gate simulation fails the same run.
- The top therefore fails `levels` on the lane's OPEN run.
- With its cells held in their bands the top's south band holds 85% of its free rows and the north band 45%
  (r23); it routes without a violation, and a split of the rows nearer that content is open for closure.
- The top's VSS drop, 4.16 mV (0.594%) against its 4.2 mV share (0.6%), leaves 0.04 mV (r22, r23).
- The trial tree's insertion moves by tens of ps with its placement (327 to 413 ps on the outlines tried); the
  lane's limit takes the lower figure on the final outline, and r23's trial allows it too.
- The die area, 39,576.1 um2, goes into the top's locked limits before closure.

Open for releases 1.0 to 1.2:
- One control mutant at the top and three in the lane survive in every release. None can change a port under
  legal inputs ([r15](runs/r15_mutant_survivors.rst)).
- Release 1.0's bench keeps its racing-wake case, which never meets the decision cycle (review finding E1-2).
  Release 1.1's bench covers that cycle.
- The top's VSS drop has 0.3 mV of margin (3.9 mV against 4.2 mV at TT, r13, r18 and r19), in every release.
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every figure that involves the
  SRAMs is an estimate. They are 96% of the block's leakage.
- The leakage report's engine weighs the kit's leakage states apart from the workload: its lane figure at TT is 29%
  below sign-off's for the standard cells, though the level totals agree within 0.2% (r19).
- Release 1.2's top keeps +15.3 ps of setup at SS where release 1.1 had +89.7 ps, since the recovery spends the
  slack down to its guard band.

## Using it

The project needs the installed sign-off command `signoff` and the four tools listed in [Tools](tools/README.rst)
in tools/ (synthesis, place and route, simulation, equivalence). That page says which tool runs each step, and
tools/ holds every part of the flow that is specific to them. Everything else is in this repository, and the full
list of make targets is in [Building and checking](doc/flow.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI calls, which passed 56 of 56 steps at 1d3e781 in 26 minutes (r23) |
| `make signoff` | both levels to GDS, the ECO and the recovery, sign-off on all five, the derivative's two levels to GDS with their sign-off runs, then `make signoff-checks` |
| `make signoff SIGNOFF_FLAGS=--release` | the same, held to the release bars |
| `make handoff`, `make handoff-1.1`, `make handoff-1.2` | the hand-off set of each release (build/handoff, build/handoff_1.1, build/handoff_1.2) |
| `make place`, `make route`, `make top-route`, `make gds` | the flow up to placement, the routed lane, the routed top, GDS |
| `make eco`, `make exu_lane_lkg-recover exu_cluster_lkg-recover` | the ECO stage on release 1.0's routed top, the recovery at both levels |
| `make leakage`, `make leakage-lkg` | the leakage report of release 1.1, and of release 1.2 against its target |
| `make equiv`, `make equiv-eco`, `make equiv-lkg`, `make equiv-x4` | equivalence of each final netlist with its RTL |
| `make synth-x4`, `make trial-x4`, `make place-x4`, `make lane-x4-route`, `make top-x4-route`, `make gds-x4` | the four-lane derivative's flow, with its trial top |
| `make bench-x4`, `make unit-x4`, `make links-x4` | the locked testbench, the unit benches and the derivative's own link bench at four lanes |
| `make signoff-checks` | the project's own checks, one PASS or FAIL line each |

CI lays out the two-lane levels to GDS with release 1.1's ECO and release 1.2's recovery, and of the derivative its
lane to GDS (the top's synthesis reads its views) and its top to placement, with the trial top; the derivative's
routed top and its whole sign-off runs are in `make signoff`.

`build/` is a scratch folder, and every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
