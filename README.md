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

![exu_cluster placed, two lanes](doc/images/exu_cluster_placed.png)

The top level at placement (run r02): two lane macros between the north band (sequencer, sleep controller, ring node)
and the south band (load and store buffers, refill stages). The lane's own picture is doc/images/exu_lane_placed.png.

## Targets and results

Figures from the commit named in each row; runs are recorded in runs/.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lane count and size | 2 to 4 lanes, about 84,000 instances plus 48 SRAMs | 2 lanes, 84,700 synthesized cells, 48 SRAMs | r02, d2923c6 |
| Unit throughput | at least 95% | 98.7% | testbench workload, 642ae92 |
| Wake overhead | at most 5 cycles | 5 cycles | testbench workload, 642ae92 |
| Setup at placement, SS, 5% OCV, 28 ps uncertainty | WNS no worse than -47 ps | lane -6.4 ps, top met (0 ps) | r02, r03 (15660be) |
| Hold at placement | not negative | lane +19.7 ps, top +22.5 ps | r02, r03 |
| No SLVT | none in any netlist or database | none in either synthesized netlist or layout | `make vt-report`, bd91e78 |
| RVT share of standard cells | at least 30% | lane 54.9% (routed), top 90.0% (placed) | `make vt-report`, bd91e78 |
| Outline | 2:1, 62% starting utilization | top 257.0 x 128.5 um, 52.7% at the floorplan | r02 |
| Lane routed, SS setup / FF hold (extracted) | not negative | +5.2 ps / +12.1 ps, no router violation | r04 (990b9dd) |
| Mutants caught (top, all / control) | 26 of 30 / 14 of 20 | passed (3 survivors) | sign-off mutants, 70e6733 |
| Mutants caught (lane) | 26 of 30 / 14 of 20 | passed (3 survivors) | sign-off mutants, 70e6733 |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants and the early checks pass; the rest not run | |

## What is closed and what is open

Closed: the specification and review table (doc/), the RTL of both levels at full size, the reference model, the
top-level testbench (ten runs, passing in the sign-off's bench and mutant checks at both levels), the unit benches,
the flow to placement at both levels with scan, the floorplan check, the early sign-off checks on both placed levels,
equivalence of both placed netlists with the RTL, and the lane through clock tree and detailed routing.

Open:
- The lane misses 938 ps by 6.4 ps at placement (within the 5% allowed there) and meets it once routed (r04). The
  top meets it at placement at 15660be; at 286af0f a store output register placed far from its pin missed by 30.4 ps
  (r03), so its margin is thin until the south band has a region for those registers.
- The top's outline starts at 52.7% utilization, below the specification's 62%, because the bands sit at their
  minimum heights around the lane macros.
- The top has no clock tree or routing yet: a trial global route overflowed because the lane's abstract blocks every
  layer over the lanes (r04). No GDS, hand-off views or full sign-off run exist, so DR-21 and the scan shift, skew
  and Vt scripts are still open. DR-13 and DR-14 were measured on the routed lane only (r04).
- Six mutant survivors have no test because none was found to change the ports: the load buffer's empty flag while
  a short load streams out, lane 1's store slice flag, the scoreboard counters' reset, two divider setup conditions
  and the write-back flag's reset. Both levels pass the mutant bars (CI at 70e6733).
- The RTL is not frozen.

## Using it

The project needs the installed sign-off command `signoff` and the four tools named in tools/README.rst (synthesis,
place and route, simulation, equivalence). Everything else is in this repository.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with mutants at both levels, unit benches, the flow to placement and the lane's routing, the floorplan, Vt and refill checks with their bad cases, early sign-off, and equivalence |
| `make unit` | the unit benches |
| `make place` | both levels from RTL to placement (`make lane`, `make top` for one) |
| `make route` | the lane through clock tree, global and detailed route, and its routed timing report |
| `make equiv` | equivalence of each level's placed netlist with the RTL |
| `make early` | sign-off's early checks on both placed levels |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make vt-report` | standard cells by class and Vt flavour at both levels; fails on SLVT or under 30% RVT |
| `make check-refill` | the refill pins' order on both edges and the three register stages |
| `make pictures` | the layout pictures |
| `signoff run signoff/exu_lane.toml --only lock,design,bench` | sign-off's function checks on the lane (the top likewise) |

`build/` is a scratch folder; every result rebuilds from committed files.
