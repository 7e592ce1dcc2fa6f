# Creedite-EXU

Creedite-EXU is the vector execution cluster of an automotive zone-controller processor. It takes decoded RV32
vector operations over a 96-bit issue port, streams their 16 elements through identical lanes, and exchanges load
and store data with the load-store unit over 128-bit credit links. Each lane holds its slice of the 32 x 512-bit
register file in two-port SRAMs, an integer ALU, a multiplier with an iterative divider and two FP32 units. Every
stored element carries a residue check that write-back compares with the unit's prediction, and a sleep controller
gates each unit type's clock. The block is built on ASAP7 with RVT and LVT cells for 1,066 MHz (938 ps) at SS,
0.63 V, 100 C. The lane `exu_lane` is hardened once and placed `LANES` times under the top `exu_cluster`. Release
1.3 is the two-lane block and release 2.1 its four-lane derivative, both built from one RTL and signed off.

<img src="doc/images/exu_cluster_routed.png" width="420" alt="exu_cluster routed, two lanes">

The routed two-lane top of r27, 237.6 x 118.8 um, with the lanes between the north and south bands.

## Targets and results

The figures are those of r27, from `make signoff SIGNOFF_FLAGS=--release` in a clone of 1de5515 that was brought
to 0ae44d5 before its sign-off runs began, except where the table names an older run. The commits between them
change only the sign-off record, the recovered top's netlist path in its sign-off configuration and documents. The
lane's RTL did not change, and the two-lane lane before its recovery and the four-lane lane came out byte for byte
as in a build of 1921e34.

| Target | Limit | Two lanes (1.3) | Four lanes (2.1) |
|---|---|---|---|
| Size | about 84,000 cells (two lanes), 138,000 (four) | 84,700 cells, 48 SRAMs (r02) | 136,501 cells, 48 SRAMs (r22) |
| Outline | 2:1, 62% at the start; at most 28,400 um2 (two lanes), 39,800 um2 (four) | 237.6 x 118.8 um, 28,227 um2 | 281.34 x 140.67 um, 39,576.1 um2 |
| Cell leakage at SS | at most 290.50 uW, a quarter below release 1.1 | 277.5 uW | not recovered yet (the next job) |
| Vt | no SLVT, at least 30% RVT | no SLVT, RVT lane 79.6%, top 99.8% | no SLVT, RVT lane 52.5%, top 97.5% |
| Unit throughput | at least 95% | 98.7% | 97.5% |
| Wake overhead | at most 5 cycles | 5 | 5 |
| Setup at SS | not negative | lane +10.9, top +17.8, flat +6.7 ps | lane +16.8, top +87.7, flat +12.9 ps |
| Hold at FF | not negative | lane +11.4, top +8.6, flat +10.7 ps | lane +10.5, top +10.2, flat +11.0 ps |
| Clock slew at SS, our check | at most 60 ps | lane 52.4, top 51.6 ps | lane 52.6, top 51.4 ps |
| Port-register skew | 46.9 ps in sign-off, 30 ps in our check | lane 9.4, top 9.3 ps, our check 8.6 and 9.0 ps | lane 14.1, top 6.7 ps, our check 13.9 and 4.6 ps |
| Lane insertion at SS | 280 ps (two lanes), 253 ps (four) | 226.4 ps | 197.7 ps |
| IR drop, VDD / VSS | lane 1.4%, top 0.6% | lane 1.252 / 1.083%, top 0.487 / 0.557% | lane 1.097 / 1.270%, top 0.504 / 0.535% |
| Router violations, DRC, LVS | none, the kit's decks | 0, pass, pass | 0, pass, pass |
| Timing views | match the layout | within 1.08 ps | within 0.95 ps |
| Coverage, lines / branches | 90% | lane 99.77 / 99.42%, top 99.88 / 99.71% | lane 99.77 / 99.42%, top 99.88 / 99.70% |
| Mutants, all / control | 85% of 30 / 70% of 20 | lane 30 / 17, top 30 / 19 | lane 30 / 18, top 29 / 17 |
| Equivalence | final netlist equal to the RTL | equal | equal |
| Sign-off | SIGNOFF PASS | PASS on all four configurations, release bars | PASS at both levels, release bars |

The two-lane rows give the recovered levels that release 1.3 delivers. The SRAMs leak 3,093.6 uW a lane at their
typical-only Liberty figure, so the two-lane block leaks 6.46 mW at SS in all.

## Releases

| Release | What it is | Commit | Sign-off | Run |
|---|---|---|---|---|
| 1.0 | both levels from RTL to GDS | 912e327 | PASS, also with `--release` | [r14](runs/r14_release.rst) |
| 1.1 | functional ECO of 1.0's routed top (the sleep request one cycle later, ID 0x0E12), 16 cells added | de09055 | PASS at the release bars | [r18](runs/r18_release.rst) |
| 1.2 | leakage recovery at both levels, LVT cells swapped to their RVT twins | 1dff3b2 | PASS at the release bars | [r20](runs/r20_release.rst) |
| 2.0 | four lanes from 1.1's RTL with `EXU_LANES=4` and 16-beat load and store buffers | ec46255 | PASS at the release bars | [r21](runs/r21_x4_first_outline.rst) to [r25](runs/r25_x4_closure.rst), [r26](runs/r26_release.rst) |
| 1.3 | two lanes laid out again from the RTL with the link flush and sleep image mends and the load-store pins under their slices, then recovered as in 1.2 | 0ae44d5 | PASS at the release bars | [r27](runs/r27_mends.rst) |
| 2.1 | four lanes laid out again from the same RTL | 0ae44d5 | PASS at the release bars | [r27](runs/r27_mends.rst) |

`make signoff` builds releases 1.3 and 2.1, the two-lane levels before and after the recovery and the four-lane
levels, from one RTL (rtl/, which holds release 1.1's change), with the bench patches in eco/ and tb_x4/. Releases
1.0 to 2.0 build with `make signoff` at 1921e34, where release 1.1's ECO stage runs. Its files stay in the tree,
outside the build and CI: `flow/eco.tcl`, `eco/release_1.1_rtl.patch`, `signoff/exu_cluster_eco1.toml`,
`designs/exu_cluster_eco1.json`, and the scripts of `make eco-registers` and `make eco-drc-window`
(`scripts/register_slack.tcl`, `scripts/drc_window.py`). How each release came about is in its runs, which
[runs/](runs/README.rst) lists.

## What is closed and what is open

Closed:
- the specification and review table, the RTL, the reference model and the locked testbench, with the bench patches
  in eco/ and tb_x4/
- releases 1.0 to 2.0 from RTL to GDS, with their hand-off sets, timing models and abstracts (at 1921e34)
- releases 1.3 and 2.1 (r27): a link flush held only by loads dispatched up to its first cycle, a sleep decision that
  reads one configuration image, each with a test that fails without its mend at both lane counts; the two-lane
  load-store data pins under the lane whose slice holds their word, held to it by the floorplan check; hand-off sets
  with both levels' views and Vt reports and the top's refill pin order; CI through detailed routing, layout checks,
  equivalence, coverage and mutants at four lanes

Open for release 2.1:
- The leakage recovery of the two-lane release is not yet applied to the derivative; it is the next job.
- Six mutants survive sign-off's draw over the testbench at four lanes (two in the lane, four at the top), the
  same six as in r24. The derivative's own bench kills the three that change a port (one of them only from an unknown
  or zero start value), and the other three cannot change a port under legal inputs
  ([r24](runs/r24_x4_mutant_survivors.rst)).
- Lane 3 drops most on VSS at the top, since the lanes' pitch and M9's do not line up for all four.
- The trial tree's insertion moved between 327 and 413 ps on the outlines tried (r22) and was 344.0 ps on the final
  split (r25); the lane's limit follows the last trial.

Open for release 1.3:
- One control mutant at the top and three in the lane survive, and none can change a port under legal inputs
  ([r15](runs/r15_mutant_survivors.rst)).
- The top's VSS drop is 0.3 mV under its share at TT (0.557% of 0.6%).
- The SRAM's Liberty is typical only and the kit's register file has no layout, so every SRAM figure is an estimate.
- The leakage report reads the lane's cells 29% below sign-off at TT, though the level totals agree within 0.2% (r19).
- The recovery spends the top's setup slack down to its guard band (+17.8 ps after it, +60.1 ps before), and
  the top's hold at FF is +8.6 ps, on a refill input's first stage.

## Using it

The project needs the installed sign-off command `signoff` and the four tools in [Tools](tools/README.rst), for
synthesis, place and route, simulation and equivalence. That page says which tool runs each step, and tools/ holds
every part of the flow that is specific to them. The specification, flow and interface are in [doc/](doc/index.rst),
and the full list of make targets is in [Building and checking](doc/flow.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI calls (60 of 60 steps at 6432b76 in 28 minutes, r27) |
| `make gds`, `make gds-x4` | both levels to GDS, at two and at four lanes |
| `make signoff` | every configuration to GDS with its sign-off run, then `make signoff-checks` |
| `make signoff SIGNOFF_FLAGS=--release` | the same, held to the release bars |
| `make signoff-checks` | our own checks, one PASS or FAIL line each |
| `make handoff-1.3`, `make handoff-2.1` | the hand-off sets of releases 1.3 and 2.1 in build/, a folder per level |
| `make synth-x4`, `make trial-x4` | the four-lane synthesis and trial top |

`build/` is a scratch folder, and every result rebuilds from committed files. The thread count is pinned at 4
(`THREADS`), at which the flow repeats exactly.
