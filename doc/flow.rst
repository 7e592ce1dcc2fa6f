Building and checking
=====================

Both levels are built from RTL to GDS by make, from the repository's root. The lane is built first, because the top
places it from its abstract and its timing model in ``build/exu_lane/views``. The two-lane release is then made by a
leakage-recovery stage on both routed levels, in ``build/exu_lane_lkg`` and ``build/exu_cluster_lkg``, and the
four-lane derivative is the same RTL built with ``EXU_LANES=4`` in ``build/exu_lane_x4`` and
``build/exu_cluster_x4``. The testbench runs take a copy of ``tb/`` with the bench patches in ``eco/`` applied
(``make bench-src``, in ``build/src``).
``build/`` is a scratch folder, and every result rebuilds from committed files. The thread count is pinned at 4
(``THREADS``), at which the flow repeats exactly.


Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make place``
     - both levels from RTL to placement (``make lane`` or ``make top`` for one)
   * - ``make early``
     - sign-off's early checks on both placed levels
   * - ``make route``
     - the lane from placement to its final stage, its timing in both modes, and its views for the top in
       ``build/exu_lane/views``
   * - ``make top-route``
     - the top from placement to its final stage, its timing in both modes, and its views in
       ``build/exu_cluster/views``
   * - ``make gds``
     - the GDS of both levels, the top with the lane as a child cell
   * - ``make equiv``
     - equivalence of each level's final netlist with the RTL
   * - ``make bench-src``, ``make test-eco-bench``, ``make test-mends-bench``
     - the patched copy of the testbench, release 1.1's bench patch on release 1.0's sleep request and ID, and the
       link flush and configuration image tests on RTL without their mends, which each must reject
   * - ``make leakage``
     - standard-cell leakage of the lane, the top and the block at SS and TT, by Vt and class, before the recovery
       (``LEAKAGE_LANE`` and ``LEAKAGE_TOP`` name other levels)
   * - ``make recovery-estimate``
     - the estimate of the recovery, on the routed levels before it
   * - ``make exu_lane_lkg-recover``, ``make exu_cluster_lkg-recover``
     - the recovery of the lane, then of the top, each with its final stage, timing, GDS and views
   * - ``make handoff-1.3``, ``make equiv-lkg``, ``make leakage-lkg``
     - release 1.3's hand-off set in ``build/handoff_1.3``, equivalence of its netlists, and its leakage held to
       the target
   * - ``make signoff``
     - both levels to GDS, the recovery, the four-lane derivative's levels to GDS, the whole sign-off run on all six
       configurations, then ``make signoff-checks``
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - the same, with each run held to the release bars (``--record`` renews ``runs/signoff.csv``)
   * - ``make signoff-checks``
     - the project's own checks on the final layouts, the recovered and four-lane levels' included, one PASS or
       FAIL line each
   * - ``make check-clocks``, ``make flat-timing``
     - clock figures of each final layout, and the top timed flat with both lanes
   * - ``make check-views``, ``make check-abstract``
     - each level's timing models and abstract against its final layout and GDS
   * - ``make scan-sim``, ``make xprop-sim``
     - the scan shift through every chain, and the four-state runs from reset
   * - ``make vt-report``, ``make vt-report-lkg``
     - the Vt mix of every netlist, stage and GDS, before and after the recovery
   * - ``make check-refill``, ``make check-floorplan``
     - refill pins and stages, floorplan and scan targets
   * - ``make refill-pins``
     - the generated refill pin table in doc/, from the recovered top's final layout
   * - ``make unit``
     - the unit benches
   * - ``make test-cell-classes``
     - the cell-class table that the Vt report and the leakage recovery both read, and three bad tables that each
       reader must reject
   * - ``make test-band-cut``
     - the four-lane top's band assignment (``scripts/band_cut.py``) on a graph worked by hand, and a graph with a
       line it cannot read, one with a cell and one with an anchor out of range, which it must reject
   * - ``make test-bench``, ``make test-signoff-scripts`` and the other ``test-*`` targets
     - each check's bad inputs, which it must reject
   * - ``make pictures``
     - the layout pictures below
   * - ``make synth-x4``, ``make trial-x4``
     - the four-lane derivative: synthesis of both levels with ``EXU_LANES=4`` (the top's reads the four-lane lane's views), and the trial top with the lanes as boxes, its
       trial clock tree and its worst paths (``build/exu_cluster_x4_trial/reports/trial_paths.txt``)
   * - ``make place-x4``, ``make lane-x4-route``, ``make top-x4-route``, ``make gds-x4``
     - the derivative's levels to placement, to their final stages with timing and views, and to GDS, in
       ``build/exu_lane_x4`` and ``build/exu_cluster_x4``. The top's first placement gives each cell a band
       (``flow/band_seeds.tcl`` with ``scripts/band_cut.py``, which writes ``band_cut.graph`` and
       ``band_cut.out`` in the top's folder), and both placements hold the cells there
   * - ``make x4-src``, ``make test-bench-x4``
     - the derivative's copy of the patched testbench with ``tb_x4/release_2.0_bench.patch``, which computes the
       link-up cycles from the lane count (``build/exu_cluster_x4/src``), and that bench's links run at two lanes,
       which must pass, and at four lanes on a link a cycle early and a cycle late
       (``tests/cases/links_x4_bad``), which it must reject
   * - ``make bench-x4``, ``make unit-x4``, ``make links-x4``, ``make test-links-x4``, ``make test-mutants-x4``
     - the locked testbench's runs and the unit benches at four lanes, the derivative's own bench (link streams, a
       store behind stores, a full store buffer, loads poisoned at a link-down and their poison carried into a
       store, divides by zero and overflows in every lane), and that bench on the two-lane depths and on the six
       mutants that the locked bench lets through at four lanes and that change a port, each of which it must reject
   * - ``make compare-mutants-x4``, ``make test-compare-mutants-x4``
     - the port traces of the three mutants that cannot show at a port, beside the unmutated RTL's over the ten
       runs (``build/exu_cluster_x4/reports/compare_mutants_x4.txt``), and the comparison's bad cases
   * - ``make handoff-2.1``, ``make refill-pins-x4``
     - release 2.1's hand-off set in ``build/handoff_2.1``, and the four-lane top's refill pin order
       (``doc/refill_pins_x4.rst``)
   * - ``make equiv-x4``, ``make test-equiv-x4``
     - equivalence of the derivative's final netlists with the RTL at four lanes, and a lane netlist with
       one gate changed, which must fail
   * - ``make vt-report-x4``, ``make check-refill-x4``, ``make check-floorplan-x4``, ``make flat-timing-x4``,
       ``make xprop-sim-x4``, ``make check-clocks-exu_lane_x4``, ``make check-clocks-exu_cluster_x4`` and the other
       checks in ``SIGNOFF_CHECKS_X4``
     - the project's own checks on the derivative, which ``make signoff-checks`` runs too

Continuous integration
----------------------

CI calls ``bash .ci/run``. At two and at four lanes it runs sign-off's function checks with coverage and mutants at
both levels, the unit benches and the benches' bad cases, every level to GDS with sign-off's early checks on the
placed levels and its constraint, exception, macro, supply, routing, parasitics and slack checks on the final ones,
and equivalence of every level's last netlist with the RTL. At two lanes it also runs the leakage recovery of both
levels with their frozen and slack checks, the leakage reports, and the project's own checks on the layouts before
the recovery with their bad cases. For the four-lane derivative it runs the derivative's own bench with its bad
cases, the trial top and the floorplan check. The project's checks on the recovered and four-lane layouts and the
whole sign-off runs are in ``make signoff``. The two-lane flow is the longest path, and the sign-off runs, benches
and equivalence run beside it, the function chains at a lower priority. Its time is recorded in run r27.


Layouts
-------

.. image:: images/exu_cluster_routed.png
   :alt: exu_cluster final layout, two lanes

The two-lane top as routed in run r27, on a 237.6 x 118.8 um die. The two lane macros sit between the north band
(sequencer, sleep controller, ring node) and the south band (load and store buffers, refill stages), and the three
darker boxes in the south band are the refill stages' regions. The recovery of release 1.3 keeps it with its LVT
cells in their RVT twins where slack allows. The supply grid, fill and taps are not drawn, and of the routing only
the clock nets are, because the signal wiring would cover the cells at this size. Each lane shows as its
abstract.

.. image:: images/exu_lane_routed.png
   :alt: exu_lane final layout

The lane as routed in run r27, with its eight columns of three SRAMs above the lane's logic. The picture is the
same as that of r13.

.. image:: images/exu_cluster_placed.png
   :alt: exu_cluster after placement

.. image:: images/exu_lane_placed.png
   :alt: exu_lane after placement

Both levels after placement, the top in r27 with its load-store data pins in four groups on the south edge, each
under the lane whose slice holds its word.

.. image:: images/exu_cluster_x4_routed.png
   :alt: exu_cluster of the four-lane derivative, final layout

The four-lane derivative's top as routed in run r27, on a 281.34 x 140.67 um die, with its four lanes between the
north band (8.91 um) and the south band (19.44 um). Only the clock nets are drawn.

.. image:: images/exu_lane_x4_routed.png
   :alt: exu_lane of the four-lane derivative, final layout

The four-lane lane as routed in r27 (drawn the same as in r22), 67.878 x 110.16 um, with its four columns of three
SRAMs in two facing pairs.

.. image:: images/exu_cluster_x4_placed.png
   :alt: exu_cluster of the four-lane derivative after placement

.. image:: images/exu_lane_x4_placed.png
   :alt: exu_lane of the four-lane derivative after placement

Both levels of the derivative after placement in r27. The lane's pictures are the same as those of r22.

