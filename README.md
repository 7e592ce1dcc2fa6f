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
every run that decided something. Releases 1.0 and 1.1 are signed off, and release 1.2 is in progress.

<img src="doc/images/exu_cluster_routed.png" width="560" alt="exu_cluster final layout, two lanes">

The routed top of run r13 (e51ea7e), 237.6 x 118.8 um, with the two lane macros between the north band (sequencer, sleep
controller, ring node) and the south band (load and store buffers, refill stages). Only the clock nets are drawn.

## Targets and results

Results are release 1.1's, on the ECO's layout with the lanes as released. Release 1.0's figure is given in
parentheses where it differs. The runs are r02 (d2923c6), r10 (af29813), r13 (e51ea7e), r16 (53eccf0) and
r18 (de09055). The lane's figures come from r13 and the top's from r16, which r18 repeated from a clean checkout.

| Target | Specification | Result | Run |
|---|---|---|---|
| Size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02 |
| Outline | 2:1 (1.98 to 2.02), long edges north and south, 62% starting utilization, die at most 28,400 um2 | 237.6 x 118.8 um, 2.00:1, 28,227 um2, 62.2%, kept by the ECO | r10, r16 |
| ECO | at most 22 cells added and 96 nets rerouted, no cell removed, resized or moved | 16 cells added, 44 nets rerouted, none removed, resized or moved | r16 |
| Unit throughput | at least 95% | 98.7% | r16 |
| Wake overhead | at most 5 cycles | 5 cycles | r16 |
| Setup at SS, func and shift, 5% OCV, 28 ps uncertainty | not negative | lane +10.5 ps, top +89.7 ps, flat +6.3 ps | r13, r16, r18 |
| Hold at FF, 8 ps uncertainty | not negative | lane +11.4 ps, top +18.8 ps (+18.3 ps), flat +11.1 ps | r13, r16 |
| Clock-path slew | at most 60 ps at every clock pin, corner and mode | worst at SS, lane 52.4 ps (an SRAM clock buffer), top 50.7 ps | r13, r16, r18 |
| Port-register skew | within 46.9 ps of the mean (30 ps in the project's check) | lane 8.6 ps, top 7.6 ps | r13, r16 |
| Lane insertion delay | at most 280 ps at SS | 226.4 ps | r13 |
| No SLVT, RVT share | no SLVT cell, at least 30% RVT | no SLVT, RVT lane 58.0%, top 97.8% | r18 |
| Static IR drop, VDD / VSS | lane 1.4%, top 0.6% | lane 1.246% / 1.083%, top 0.472% / 0.557% (0.471% / 0.557%) | r13, r16 |
| Router violations, DRC, LVS | none, the kit's decks | 0, pass, pass | r13, r16 |
| Timing model against the layout | the model stands for the block | within 1.06 ps at SS, TT and FF | r13, r18 |
| Coverage, lines / branches | 90% | lane 99.8% / 99.4%, top 99.9% / 99.7% | r13, r16 |
| Mutants, all / control | 85% of 30 / 70% of 20 | lane 30 of 30 / 17 of 20, top 30 of 30 / 19 of 20 | r13, r16 |
| Equivalence | final netlist equal to the RTL | the ECO's netlist equal to the patched RTL | r16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on all three configurations | r18 |

## Releases

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 912e327 | both levels from RTL to GDS | SIGNOFF PASS at both levels, also with `--release` ([r14](runs/r14_release.rst)) |
| 1.1 | de09055 | functional ECO of the top on 1.0's routed database, 16 cells added | SIGNOFF PASS at the release bars at both levels and on the ECO ([r18](runs/r18_release.rst)) |
| 1.2 | in progress | leakage recovery at both levels | not yet run |

In release 1.1, `pm_pdn_req[u]` rises in the second cycle of a sleep and the ID register reads 0x0E12. The lanes
are as released. The change is a patch in eco/ applied by its own ECO stage, so `make` still rebuilds release 1.0.

## Release 1.2

Release 1.2 swaps LVT cells to RVT on the routed databases of both levels to recover leakage, and will be signed
off under the configurations `exu_lane_lkg` and `exu_cluster_lkg`. It is in progress.

## What is closed and what is open

Closed, with the figures above (the lane's from e51ea7e, the top's from 53eccf0, both repeated at de09055): the
specification and review table (doc/), the RTL of both levels (frozen at 11f8603, see r06), the reference model,
the testbench and unit benches, the flow from RTL to GDS at both levels with scan, clock trees, routing and fill,
the outline and both levels' IR drop within their shares, M4.W.3 at the SRAM supply bars (r13), equivalence, the
project's own checks, and both hand-off sets with their timing models and abstracts held to the layouts. For
release 1.1 also the specification of both changes, the patched benches seen to reject release 1.0, and the ECO
within its bounds (r16, r18). The commits after de09055 change documents and run records only.

Open:
- One control mutant at the top and three in the lane survive in both releases. None can change a port under
  legal inputs ([r15](runs/r15_mutant_survivors.rst)).
- Release 1.0's bench keeps its racing-wake case, which never meets the decision cycle (review finding E1-2).
  Release 1.1's bench covers that cycle.
- The top's VSS drop has 0.3 mV of margin (3.9 mV against 4.2 mV at TT, r13 and r18), in both releases.
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every figure that involves the
  SRAMs is an estimate.
- Release 1.2, which is in progress.

## Using it

The project needs the installed sign-off command `signoff` and the four tools listed in [Tools](tools/README.rst)
in tools/ (synthesis, place and route, simulation, equivalence). That page says which tool runs each step, and
tools/ holds every part of the flow that is specific to them. Everything else is in this repository, and the full
list of make targets is in [Building and checking](doc/flow.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI calls, which passed 35 of 35 steps at de09055 (r18) |
| `make signoff` | both levels to GDS and the ECO, sign-off on all three, then `make signoff-checks` |
| `make signoff SIGNOFF_FLAGS=--release` | the same, held to the release bars |
| `make handoff`, `make handoff-1.1` | the hand-off set of release 1.0 (build/handoff) and of 1.1 (build/handoff_1.1) |
| `make place`, `make route`, `make top-route`, `make gds` | the flow up to placement, the routed lane, the routed top, GDS |
| `make eco` | the ECO stage on release 1.0's routed top |
| `make equiv`, `make equiv-eco` | equivalence of each final netlist with its RTL |
| `make signoff-checks` | the project's own checks, one PASS or FAIL line each |

`build/` is a scratch folder, and every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
