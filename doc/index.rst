Creedite-EXU
============

Creedite-EXU is the vector execution cluster of the zone-controller processor: four 32-bit lanes with a
residue-checked register file, an ALU, a multiplier and divider, an FP32 adder and an FP32 multiplier each, behind
a sequencer that takes one operation a cycle. It is closed on ASAP7 without SLVT at 1,066 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units_integer
   units_fp
   integration
   design_review
