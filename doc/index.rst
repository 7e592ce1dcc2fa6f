Creedite-EXU
============

Creedite-EXU is the vector execution cluster of the zone-controller processor: two 32-bit lanes, each with a
residue-checked register file of 24 SRAMs, an ALU, a multiplier and divider, an FP32 adder and an FP32 multiplier,
behind a sequencer that takes one operation a cycle. It is built on ASAP7 without SLVT for 938 ps (1,066 MHz) at
SS. Both levels are routed to GDS on the specification's outline, and the figures of their sign-off runs are in
the repository's README and runs/.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units_integer
   units_fp
   integration
   flow
   design_review
