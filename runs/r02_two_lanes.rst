r02: two lanes
==============

From the counts of r01, two lanes come nearest to the planned size, so ``exu_pkg::LANES`` was set to 2. The lane then
holds 8 banks of 3 SRAMs, and each operation takes a unit for 8 cycles.

========================================== ============ ============ ==============
Level (LANES = 2)                          Cells        Registers    Cell area um2
========================================== ============ ============ ==============
exu_lane, synthesis                        35,300       4,662        6,761
exu_cluster, lane as an empty box          14,103       5,335        2,504
========================================== ============ ============ ==============

That is 2 x 35,300 + 14,103 = 84,700 synthesized cells, against about 132,000 at four lanes. The placed lane holds
40,600 standard cells beside its 4,210 taps and 24 SRAMs. The placed top holds 24,400 standard cells, about 10,000 of
them buffers that placement added on the load and store buffers' paths. Those should go with the RTL fix of r01.

Placement (``make place`` with ``BUILD`` set to a separate folder):

================ ========== =========== ========== ========================
Level            WNS ps     TNS ps      Hold ps    Die um
================ ========== =========== ========== ========================
exu_lane         -6.4       -10.8       +19.7      119.8 x 101.5
exu_cluster      -93.6      -1,843      +22.7      257.0 x 128.5
================ ========== =========== ========== ========================

The lane's worst paths are in write-back: ``g_bank[1].u_wb.word`` into its held copy (-6.4 ps) and
``g_bank[6].u_wb.word`` into ``err_multi`` (-3.1 ps). The top's are still in the load and store buffers.
