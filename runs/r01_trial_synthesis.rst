r01: first synthesis and placement at four lanes
================================================

The first synthesis of each level counted the cells that decide the lane count. Both levels were then placed with
scan flops, the unit clock gates, 5% OCV and 28 ps of setup uncertainty.

========================================== ============ ============ ==============
Level (LANES = 4)                          Cells        Registers    Cell area um2
========================================== ============ ============ ==============
exu_lane, first synthesis                  29,243       3,422        4,845
exu_cluster, lane as an empty box          15,025       5,542        2,579
========================================== ============ ============ ==============

At four lanes the block would hold about 4 x 29,243 + 15,025 = 132,000 synthesized cells, far above the planned
84,000. The lane is larger than the plan's estimate of 19,000 because of its residue checks: the FP adder and
multiplier alone took 11,500 cells a lane before their checks were rebuilt as carry-save rows.

At placement the lane missed by 9 ps (``operand_b[3][10]`` into the FP multiplier's first-stage rows) and the top by
678 ps. Of the top's 1,074 failing endpoints, 927 were in the load and store buffers: each buffer is 8 beats of 128
bits spread over the south band, and one pointer and enable register drove all of it, so the paths were chains of
buffers across the band. The fix is in the RTL (a copy of the pointer and enable registers for each lane's slice).

Decision: LANES = 2, recorded in r02.
