r03: per-lane buffer slices and a registered dispatch into the sleep controller
===============================================================================

Two RTL changes at the top, each placed with ``make top`` (the lane unchanged at -6.4 ps).

First, the load and store buffers were cut into one slice per lane, each with its own registered write enables and
read selects (46c93b7). At four lanes, in a separate build, this took the top from -678 to -396 ps and from 1,074 to
245 failing endpoints. At two lanes the buffers passed, and the 13 remaining misses were all in the sleep controller:

::

   Startpoint: u_sleep.asleep[2]        Endpoint: u_sleep.flight[1][1]
   rebuffer4637/Y  BUFx2   149.65    load_slew11900/Y  BUFx2   263.93
   ... dispatch decision in u_seq ...  load_slew12241/Y  BUFx2   875.99
   slack (VIOLATED) -96.79

The sleep state fed the dispatch decision, whose result fed the flight and idle counters, and u_seq and u_sleep sit
apart in the 257 um north band, so the loop crossed it twice in one cycle. The sequencer now passes a registered copy
of each dispatch, the counters load one lower to make up for it, and a unit's usable state is a register beside the
sequencer (286af0f). The testbench's ten runs give the same logs, cycle for cycle, as before the change.

================ ========== =========== ================ ==========
Top (two lanes)  WNS ps     TNS ps      Failing ends     Hold ps
================ ========== =========== ================ ==========
before           -96.8      -490.7      13               +22.8
after            -30.4      -30.4       1                +22.5
================ ========== =========== ================ ==========

The one miss left is the output ``lsu_st_data[90]``: its register was placed in the north band, about 210 um from its
pin on the south edge. About ten ``lsu_st_data`` registers land outside the south band, which is full. This is a
placement matter for the clock-tree and routing pass (a region for the store output registers), and is within the
5% allowed at placement.

After the sleep controller's wake fix (15660be), the top placed again with no negative slack (worst hold +22.8 ps).
The store output registers' placement is the same kind of luck as before, so the margin stays thin until they get a
region of their own.
