r10: the top's outline at 62%, and the lanes reshaped to fit it
================================================================

The outline became a limit of the top: a die of at most 28,400 um\ :sup:`2` and an aspect ratio between 1.98 and
2.02. Until r09 the lane was sized for its own content at 62% and the top was built around two of them, which gave
a top of 257.04 x 128.52 um (33,035 um\ :sup:`2`, 53.0%). The floorplan script now derives the top's die from the
synthesized content of both levels (17,065 um\ :sup:`2`) at 62% and 2:1, and gives each lane its share of the
field between the top's bands. The derivation is in the plan (Floorplan), and a reading of it found R3-1 to R3-7
(design review table).

The first build rounded the die up to 441 rows (238.14 x 119.07 um). It routed cleanly (lane +14.1 ps setup at SS
and +8.5 ps hold at FF, top +120.8 and +13.1 ps), but the review showed that 40 um\ :sup:`2` more content would
add a row and break the area limit (R3-1), so the die is now taken to the nearest row, 440 rows. The same first
build stopped once in the lane's clock-tree stage::

    Error: cts.tcl, 96 insertion delay 265.6 ps is over the target of 255 ps

The tree itself came to 234.2 ps. The stage padded it with one 31 ps buffer towards its 255 ps target and then
found it 0.6 ps over the 10 ps tolerance. A padding step wider than the window makes the stop trip on any small
change. The lane no longer pads, and its stage stops only when its tree is over 280 ps, which the plan derives
from the top's clock budget (Clocking). The top's own stage stops if its root needs more than one buffer.

================================ ======================= =======================
Figure                           r09                     r10 (af29813)
================================ ======================= =======================
Top die                          257.04 x 128.52 um      237.60 x 118.80 um
Top die area, utilization        33,035 um2, 53.0%       28,227 um2, 62.2%
Lane die, utilization            119.77 x 101.52, 61.9%  116.10 x 93.96, 69.2%
Top bands north / south          10.80 / 14.04 um        8.64 / 14.04 um
Lane setup SS / hold FF          +15.3 / +9.4 ps         +9.8 / +10.7 ps
Top setup SS / hold FF           +61.4 / +12.9 ps        +82.9 / +13.9 ps
Lane cells at the end            5,713 um2               5,666 um2 (41,953 cells)
Top cells at the end             3,532 um2               3,525 um2 (20,650 cells)
Lane tree at SS (own, view)      260.0, 255.4 ps         221.2, 209.1 ps
Top registers at SS              369.7 ps                319.5 ps
Global route overflow            0, 0                    0, 0
Router violations                0, 0                    0, 0
================================ ======================= =======================

Slacks are the flow's final reports with extracted parasitics. The top's utilization is the floorplan's, from the
synthesized content. Flat timing across the hierarchy gives +10.7 ps of hold at FF (inside a lane), and the
project's own checks (``make signoff-checks``) pass. With the top smaller, its tree is 50 ps shorter and the
lane's tree 39 ps shorter, so the top's inputs need less hold repair.

Not yet run on this layout: the whole sign-off. Sign-off's power and IR checks on the lane give 151.4 mW at TT
(140.9 mW of it the SRAMs' Liberty power) and a drop of 1.567% on VDD and 1.421% on VSS against the lane's new
share of 1.4%.
