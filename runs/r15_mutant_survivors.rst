r15: the surviving mutants
==========================

Sign-off's mutant check left three control mutants alive at each level in r09. Two at the top changed the ports
and now fail the testbench. For the other four, a copy of the RTL with each mutant written in by hand was run
beside the unmutated RTL over all ten testbench runs and over ten runs from random start states
(``+verilator+rand+reset+2``), recording the cluster's ports and both lanes' ports every cycle. These comparison
runs were made outside the flow and are not rebuilt by make; the new tests are.

========== ========================================================= ========================================
Mutant     Change (sign-off's words)                                 Outcome
========== ========================================================= ========================================
top 93     load buffer's empty flag while a short load is read out   killed by ``+test=links``: lsu_link_up
                                                                     rose at D+8 to D+12 instead of D+14
                                                                     after a link reset during a short load
top 95     lane 1's store slice flag                                 killed by the check that lsu_st_data
                                                                     changes only with a store beat
top 97     rtl/exu_seq.sv:342, the reset of u_seq.raw_count          ports identical in all runs; raw_count
                                                                     was 0 at all 590 reset releases
lane 94    rtl/exu_div.sv:115, setup inverted for divide_by_zero     ports identical; the values at each
lane 111   rtl/exu_div.sv:115, setup stuck at 1 for source_fault     element's finish identical over 3,378
                                                                     finishes (839 divides by zero, 1 source
                                                                     fault)
lane 103   rtl/exu_lane_wb.sv:50, bank 5's write flag reset          cluster ports identical; one lane line
                                                                     differs in one random-start run, in the
                                                                     error fields with err_valid 0
========== ========================================================= ========================================

Why the four cannot show at a port under legal inputs:

- Top 97: the hazard counters count down on their own and are read only with an operation at the head. The head
  stays empty through reset and through the 36-cycle register-file clear after it, so the counters are 0 long
  before the first dispatch. Only a reset that the logic sees for a single edge could show the mutant, far below
  the specified minimum of 33 cycles. Sign-off's own proof of it ran out of its time.
- Lane 94 and 111: both registers are used only in an element's finish cycle, and the mutants reload them from
  that same element's operands, which cannot change between setup and finish. A difference would need a second
  divide while the divider runs, which the sequencer never sends and the divider's assertion rejects.
- Lane 103: the only effect at the lane's ports is on ``err_unit``, ``err_reg`` and ``err_bank`` in the first
  cycle of reset, when a failing bank-5 write-back is cut off by the reset. Those fields have no reset value,
  ``err_valid`` is 0 then, and the cluster reads them only with ``err_valid``. The extra write to bank 5 is
  overwritten by the clear after reset before any read.

After the new tests, sign-off counts 30 of 30 mutants and 19 of 20 control mutants at the top, and 30 of 30 and
17 of 20 in the lane (r13, r14). ``make test-bench`` shows the testbench rejecting both killed edits.
