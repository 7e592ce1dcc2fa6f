r05: the lane's workload power
==============================

The sign-off power check ran on the routed lane of r04 (commit bcf4fbe) with the testbench's workload run as its
activity, at the typical corner: 175.8 mW in all, of which 164.9 mW is the 24 SRAM macros and 10.9 mW the cells
(internal 144.3, switching 4.4, leakage 3.1 mW over the whole lane; clock 3.0 mW). The workload lasted 12.6 us.

The SRAM figure is the macro's Liberty internal power (1.345 pJ on each edge of each clock pin, both clocks running
every cycle) plus the 1.0 mW a macro that the lane's limits add. The specification takes each SRAM at 1.0 mW for the
IR-drop budget, so the top counts each lane at 10.9 + 24 x 1.0 = 34.9 mW (signoff/exu_cluster.toml, [power]). This is
an estimate: the SRAM has a typical view only, and activity comes from a simulation without cell delays.
