r17: two mends of release 1.0's scripts, with results unchanged
================================================================

Two scripts of release 1.0 were mended after its release. Each was kept only because the results came out the same
byte for byte, in a copy of the build folder with 4 threads.

Loading the views
-----------------

Six scripts that measure or draw a finished level (scripts/port_timing.tcl, flow/measure_clocks.tcl,
flow/placed_parasitics.tcl, flow/picture.tcl, flow/flat_timing.tcl and scripts/write_sim_netlist.tcl) each read
the kit's LEFs, the macros' LEFs, one corner's Liberty files and the layout in lines of their own. They now share
``load_views`` in flow/load_views.tcl. No layout stage reads that file, so no stage input changed. The targets that
run the six scripts (check-clocks, flat-timing, check-views, placed-parasitics, scan-sim with both simulation
netlists, pictures and test-check-clocks) were run before and after: all 43 outputs are identical, among them every
measure/*.tsv table, the reports, the placed SPEF and netlist, the simulation netlists and the pictures.

Clearance of the SRAM clock buffers
-----------------------------------

flow/cts.tcl kept each SRAM's clock buffer 1.0 um beyond the macro halo. The clearance is now half the buffer's
width, read from its master, so that the buffer centred on its seat just clears the halo. BUFx24 is 1.62 um wide,
so the clearance went from 1.0 to 0.81 um. Every one of the 24 buffers kept its seat, the nearest 2.506 um from its
SRAM's edge. The lane's clock-tree stage ran again and wrote an identical database, so the later stages did not
run. The 7_cts, 9_route and 10_final DEFs and the GDS of both levels, and the lane's views, equal those from before.
