# Creedite-EXU

Creedite-EXU is the vector execution cluster of an automotive zone-controller processor. It takes decoded RV32
vector operations over a 96-bit issue port, streams their 16 elements through identical lanes, and exchanges load
and store data with the load-store unit over 128-bit credit links. Each lane holds its slice of the 32 x 512-bit
register file in two-port SRAMs, an integer ALU, a multiplier with an iterative divider and two FP32 units. Every
stored element carries a residue check that write-back compares with the unit's prediction, and a sleep controller
gates each unit type's clock. The block is built on ASAP7 with RVT and LVT cells for 1,066 MHz (938 ps) at SS,
0.63 V, 100 C. The lane `exu_lane` is hardened once and placed `LANES` times under the top `exu_cluster`. Releases
1.0 to 1.2 have two lanes, and release 2.0 is a four-lane derivative of the same RTL. All four are signed off.

<img src="doc/images/exu_cluster_routed.png" width="420" alt="exu_cluster routed, two lanes">

The routed two-lane top of r13 (e51ea7e), 237.6 x 118.8 um, with the lanes between the north and south bands.

## Targets and results

Two-lane figures are release 1.2's (r19 at 8a973d4, repeated by r20 from a clean checkout of 1dff3b2). Four-lane
figures are release 2.0's (r25 at d90e25e, with the lane's layout of r22 rebuilt byte for byte, repeated by r26 from
a clean checkout of ec46255). Older runs are r02 (d2923c6), r10 (af29813), r13 (e51ea7e) and r16 (53eccf0).

| Target | Limit | Two lanes | Four lanes |
|---|---|---|---|
| Size | about 84,000 cells (two lanes), 138,000 (four) | 84,700 cells, 48 SRAMs (r02) | 136,501 cells, 48 SRAMs (r22) |
| Outline | 2:1, 62% at the start; at most 28,400 um2 (two lanes), 39,800 um2 (four) | 237.6 x 118.8 um, 28,227 um2 (r10) | 281.34 x 140.67 um, 39,576.1 um2 (r22, r25) |
| Cell leakage at SS | at most 290.50 uW, a quarter below release 1.1 | 279.2 uW, 27.9% less (r19) | not recovered yet (the next job) |
| Vt | no SLVT, at least 30% RVT | no SLVT, RVT lane 79.6%, top 99.8% (r19) | no SLVT, RVT top 99.0% (r22) |
| Unit throughput | at least 95% | 98.7% (r16) | 97.5% (r25) |
| Wake overhead | at most 5 cycles | 5 (r16) | 5 (r25) |
| Setup at SS | not negative | lane +10.9, top +15.3, flat +6.7 ps (r19) | lane +16.8, top +85.5, flat +12.9 ps (r25) |
| Hold at FF | not negative | lane +11.4, top +18.8, flat +11.1 ps (r19) | lane +10.5, top +19.1, flat +11.0 ps (r25) |
| Clock slew at SS | at most 60 ps | lane 52.4, top 50.7 ps (r19) | lane 52.6, top 53.2 ps (r25) |
| Port-register skew | 46.9 ps in sign-off, 30 ps in our check | lane 9.4, top 7.6 ps, our check 8.6 and 6.7 ps (r19, r20) | lane 14.1, top 7.5 ps, our check 13.9 ps (r25) |
| Lane insertion at SS | 280 ps (two lanes), 253 ps (four) | 226.4 ps (r19) | 197.7 ps (r22, r25) |
| IR drop, VDD / VSS | lane 1.4%, top 0.6% | lane 1.246 / 1.082%, top 0.472 / 0.557% (r19) | lane 1.097 / 1.270%, top 0.504 / 0.535% (r25) |
| Router violations, DRC, LVS | none, the kit's decks | 0, pass, pass (r19) | 0, pass, pass (r25) |
| Timing views | match the layout | within 1.06 ps (r19) | within 0.58 ps (r25) |
| Coverage, lines / branches | 90% | lane 99.8 / 99.4%, top 99.9 / 99.7% (r13, r16) | lane 99.77 / 99.42%, top 99.88 / 99.70% (r25) |
| Mutants, all / control | 85% of 30 / 70% of 20 | lane 30 / 17, top 30 / 19 (r13, r16) | lane 30 / 18, top 29 / 17 (r24, r25) |
| Equivalence | final netlist equal to the RTL | equal (r19) | equal (r25) |
| Sign-off | SIGNOFF PASS | PASS on all five configurations, release bars (r20) | PASS at both levels (r25), release bars (r26) |

The SRAMs leak 3,093.6 uW a lane at their typical-only Liberty figure, so the two-lane block leaks 6.47 mW at SS in
all (r19).

## Releases

| Release | What it is | Commit | Sign-off | Run |
|---|---|---|---|---|
| 1.0 | both levels from RTL to GDS | 912e327 | PASS, also with `--release` | [r14](runs/r14_release.rst) |
| 1.1 | functional ECO of 1.0's routed top (the sleep request one cycle later, ID 0x0E12), 16 cells added | de09055 | PASS at the release bars | [r18](runs/r18_release.rst) |
| 1.2 | leakage recovery at both levels, LVT cells swapped to their RVT twins | 1dff3b2 | PASS at the release bars | [r20](runs/r20_release.rst) |
| 2.0 | four lanes from 1.1's RTL with `EXU_LANES=4` and 16-beat load and store buffers | ec46255 | PASS at the release bars | [r21](runs/r21_x4_first_outline.rst) to [r25](runs/r25_x4_closure.rst), [r26](runs/r26_release.rst) |

`make signoff` builds all four releases, since 1.1 is a patch in eco/ with an ECO stage, 1.2 a recovery stage and
2.0 a build option with its own bench patch in tb_x4/, which leaves the two-lane outputs unchanged (r22, r26).
How each release came about is in its runs, which [runs/](runs/README.rst) lists.

## What is closed and what is open

Closed:
- the specification and review table, the RTL (frozen at 11f8603, r06), the reference model and the locked
  testbench
- releases 1.0, 1.1 and 1.2 from RTL to GDS, with their hand-off sets, timing models and abstracts
- release 2.0 from RTL to GDS at both levels with its hand-off set: the links run at four lanes through the
  derivative's own bench patch, the mutant survivors answered (r24), the bands split from their content, the top's
  drop 5% under its share on both rails, and the review findings X4-1 to X4-10 (r21 to r26)

Open for release 2.0:
- The leakage recovery of release 1.2 is not yet applied to the derivative; it is the next job.
- Six mutants survive sign-off's draw over the locked bench at four lanes (two in the lane, four at the top). The
  derivative's own bench kills the three that change a port (one of them only from an unknown or zero start value),
  and the other three cannot change a port under legal inputs ([r24](runs/r24_x4_mutant_survivors.rst)).
- Lane 3 still drops most on VSS at the top (0.535%), since the lanes' pitch and M9's do not line up for all four.
- The trial tree's insertion moved between 327 and 413 ps on the outlines tried (r22) and is 344.0 ps on the final
  split (r25); the lane's limit follows the last trial.

Open for releases 1.0 to 1.2:
- One control mutant at the top and three in the lane survive, and none can change a port under legal inputs
  ([r15](runs/r15_mutant_survivors.rst)).
- Release 1.0's racing-wake case never meets the decision cycle (review finding E1-2). Release 1.1's bench covers it.
- The top's VSS drop has 0.3 mV of margin at TT (r13, r18, r19).
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every SRAM figure is an estimate.
- The leakage report reads the lane's cells 29% below sign-off at TT, though the level totals agree within 0.2% (r19).
- Release 1.2's top keeps +15.3 ps of setup at SS (1.1 had +89.7 ps), since the recovery spends slack down to its
  guard band.

## Using it

The project needs the installed sign-off command `signoff` and the four tools in [Tools](tools/README.rst), for
synthesis, place and route, simulation and equivalence. That page says which tool runs each step, and tools/ holds
every part of the flow that is specific to them. The specification, flow and interface are in [doc/](doc/index.rst),
and the full list of make targets is in [Building and checking](doc/flow.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI calls (59 of 59 steps at 474a84e in 20 minutes, r26) |
| `make gds`, `make gds-x4` | both levels to GDS, at two and at four lanes |
| `make signoff` | every configuration to GDS with its sign-off run, then `make signoff-checks` |
| `make signoff SIGNOFF_FLAGS=--release` | the same, held to the release bars |
| `make signoff-checks` | our own checks, one PASS or FAIL line each |
| `make handoff`, `make handoff-1.1`, `make handoff-1.2` | the hand-off sets of releases 1.0 to 1.2 in build/ |
| `make handoff-2.0` | release 2.0's hand-off set, both levels, in build/handoff_2.0 |
| `make synth-x4`, `make trial-x4` | the four-lane synthesis and trial top |

`build/` is a scratch folder, and every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
