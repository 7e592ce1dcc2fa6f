r24: the surviving mutants of the four-lane derivative
======================================================

Sign-off's mutant check on release 2.0 ran the locked testbench's ten runs at four lanes. It left two control
mutants alive in the lane (30 of 30 and 18 of 20 caught) and four at the top (29 of 30 and 17 of 20). Three of
the top's survivors change a port, and the derivative's link testbench now catches each of them. The other three
are the kinds that r15 answered at two lanes. For those we wrote each mutant into a copy of the patched RTL by hand
and ran it beside the unmutated RTL over the ten runs, tracing every port of the cluster and of all four lanes.
No trace differed. The RTL and the locked bench were not changed.

=========== ============================================= ===============================================
Mutant      Change (sign-off's words)                     Outcome
=========== ============================================= ===============================================
top 9       exu_lsu_store.sv:287, ``beat_done_next``      killed by ``+test=full``: slice 3 writes the
(all)       stuck at 1 for ``g_slice[3].write_enable``    entry at the write pointer in every cycle, so
                                                          the full buffer's oldest beat loses word 3
top 94      exu_lsu_store.sv:246, the write condition     killed by ``+test=poison``: a poisoned beat held
            of ``entry_err`` stuck at 1                   in the full buffer leaves with ``lsu_st_err`` 0
top 106     exu_div.sv:216, ``finish_valid`` stuck at 0   killed by ``+test=divide`` from an X or 0 start
            for lane 2's ``check_constant_ok``            value, invisible from a start value of 1
top 101     exu_seq.sv:342, the reset term of             ports identical in all ten runs, every count 0
            ``u_seq.raw_count`` stuck at 1                at all 145 releases of the sequencer's reset
lane 93     exu_div.sv:115, ``setup`` inverted for        ports identical in all ten runs, the flags at
            ``divide_by_zero``                            each finish identical over 2,560 finishes (773
lane 111    exu_div.sv:115, ``setup`` stuck at 1 for      divides by zero, 1 source fault)
            ``source_fault``
=========== ============================================= ===============================================


New tests
---------

Each killed mutant is a case of ``make test-mutants-x4``. The case edits one line of a copy of the patched RTL,
runs the link testbench on it and expects the failure below. Each edit is as narrow as sign-off's mutant, which we
read from its mutated netlist. Mutant 9 is slice 3 alone (``l == 3 || beat_done_next``). Mutant 94 is entry 4
alone, the only bit whose mux takes the mutant's select (``i == 4 || ...``). Mutant 106 is lane 2 alone. The
divider has no lane number, so that edit finds lane 2 from the instance's name.

=================== ============== ==========================================================================
Case                Bench test     First failure
=================== ============== ==========================================================================
``slice_write``     ``full``       ``store beat 00000000cef43faf69454b79cd729fc6, expected 1bb3dc10cef4...``
``entry_err``       ``poison``     ``lsu_st_err 0 on a store beat, expected 1``
``constant_check``  ``divide``     ``unknown output: iss_err_valid x``, then ``lsu_st_err x`` on 16 beats
=================== ============== ==========================================================================

The link testbench already caught mutant 9. The existing ``store_write`` case changes every slice, and
``+test=full`` sends the buffer's oldest beat after the buffer has been held full. The locked bench never holds
store credits long enough to fill the buffer, so this mutant survived there.

Mutant 94 rewrites entry 4's error flag in every cycle with the current beat's error, which is 0 when nothing is
being captured. A beat that still waits in entry 4 a cycle after it was written therefore takes a later cycle's
error instead of its own. Beats wait that long only when store credits are withheld. That is legal, because a
slower load-store unit only lowers the rate (Interface, Load and store links). ``+test=poison`` now ends with
eight stores sent while the credits are held. The last four are of the poisoned v25 and v20, so all 16 entries
hold poisoned beats when the buffer is full. The task that holds the buffer full was taken out of ``+test=full``,
which still runs it as before. By hand (not in make) we also ran the same edit on entries 0, 9 and 15, and each
failed the same way.

Mutant 106 leaves lane 2's ``check_constant_ok`` at its start value. The divider reads that register only for a
division by zero or ``-2^31 / -1``. ``+test=divide`` loads operands with such cases in all four lanes (lane 2
holds elements 2, 6, 10 and 14), runs div, rem, divu and remu, stores the four results and checks them against
the RISC-V values. Every error report fails the test. One check was also added to every test. An unknown
``iss_err_valid``, ``lsu_st_valid`` or ``lsu_ld_credit`` after reset now fails, once for each run of such cycles.


Why the other three cannot show at a port under legal inputs
------------------------------------------------------------

- **Top 101.** This mutant is the same as top 97 in r15. The counts are read only with an operation at the head,
  and the head stays empty through reset and through the register-file clear after it. A count holds at most 3
  and counts down by itself. Once the first reset edge has emptied the head nothing loads it again, so it is 0
  within four edges of the reset's start. A difference would need a reset that the logic sees for fewer than four
  edges, far below the 33-cycle minimum (Integration, Resets). Sign-off's netlist applies the mutant only to count
  31's load in reset. Our hand edit takes the reset away from all 32 counts and lets them load and count down
  through reset, so it covers more than the mutant.
- **Lane 93 and 111.** These are lane 94 and 111 of r15. Both flags are read only in an element's finish cycle.
  The mutants load them again in other cycles, but always from the same element's operands, which do not change
  between setup and finish. A difference would need a second divide while the divider runs. The sequencer never
  sends one, and the divider's assertion rejects it.

The comparison is ``make compare-mutants-x4``. A monitor of our own (``tb_x4/exu_x4_port_trace.sv``) is bound
into ``exu_cluster``, ``exu_lane`` and ``exu_div`` and compiled beside the derivative's copy of the locked bench.
The bench itself is unchanged. The monitor samples every port of the cluster at each falling ``core_clk`` edge,
and the ring ports at each falling ``ring_clk`` edge. It samples every port of each lane at each falling
``core_clk`` edge. It prints a port group whenever its value changes, so two traces match exactly when every port
matched at every sample. The monitor also prints each divider's ``divide_by_zero`` and ``source_fault`` at every
finish, and all 32 counts at every release of the sequencer's reset.

The mutant edits are in ``tests/cases/x4_mutants``. The runs use the plusargs of the derivative's design file.
``scripts/compare_port_traces.py`` then checks each pair, line by line within each port group. Each group is
printed by one process, so the order of processes in a time step cannot move its lines. The script fails if any
trace differs, if any run does not exit 0 with BENCH PASS, or if a trace is cut short. An excerpt of its report,
from the run for this record:

.. code-block:: text

   case       run        result     core samples  trace lines  finishes  by zero  faults  releases
   raw_reset  ring       identical         56912       272466         0        0       0        97
   raw_reset  resets     identical         14876        62547        64       64       0        26
   div_zero   total                       174302       770063      2560      773       1       145
   div_fault  total                       174302       770063      2560      773       1       145
   raw_reset  total                       174302       770063      2560      773       1       145
   30 of 30 comparisons identical

The simulator starts every register at X, and X minus one stays X. A count that loses its reset would therefore
stay X in the simulator, although silicon holds some value from 0 to 3 there. So, with ``+port_trace_raw_start``,
the monitor gives count ``r`` the value ``r mod 4`` in the second cycle of the first reset. It does this in the
reference and in all three mutants. The unmutated sequencer clears the counts at the next edge. By hand we ran the
reference without this deposit, and its ten traces matched those made with it. Without the deposit, five of the
ten runs fail on the raw-reset mutant (directed, resets and links on an unknown control output, and sleep and
ring by never reaching idle). This comes from how the simulator handles X, not from the design.


Mutant 106 and the start value
------------------------------

Lane 2's ``check_constant_ok`` has no reset, so the mutant's output depends on the register's start value. We
ran each start value by hand on ``+test=divide``:

=============== =========================================================================================
Start value     Result
=============== =========================================================================================
X               ``iss_err_valid`` and ``lsu_st_err`` unknown for every constant case (the make case)
0               false divider errors on lane 2 (``error reported: 026c4``), and the stored beats poisoned
1               BENCH PASS
=============== =========================================================================================

With a start value of 1, no test can catch it. For a constant case the divider's result is right by construction,
so the correct check gives 1 too. Only a fault inside the divider's loop would show the difference, and nothing at
the ports can make one. Sign-off's runs start every register at all ones (``+verilator+rand+reset+1`` in each
mutant run's command), and that is why the mutant survived there even though the locked bench divides by zero in
every lane. In silicon the register can power up at 0, so the mutant is a real fault, and the new test catches
it in the simulator's four-state runs. We also checked by hand, with a probe, that under the lane-2 edit the register
follows the checks in lanes 0, 1 and 3 and keeps its start value in lane 2 through all 16 of its checks on
``+test=divide``. The same edit for lane 0, 1 or 3 from a start value of 0 fails with that lane's divider error.


Results
-------

``make links-x4 test-links-x4 test-mutants-x4 test-bench-x4`` passed. The link bench's run with no ``+test``
(``all``) now takes 1,818 core cycles, up from 1,061, and about a second:

.. code-block:: text

   FIGURE cycles 1818
   BENCH PASS
   links_x4_slice_write: rejected, as it must be
   links_x4_entry_err: rejected, as it must be
   links_x4_constant_check: rejected, as it must be
   links_x4_early: rejected, as it must be
   links_x4_late: rejected, as it must be

``make compare-mutants-x4`` passed: 30 of 30 comparisons were identical, in about 90 s.


Not run or still open
---------------------

- Sign-off was not run again. Its mutant check runs only the locked bench of the design file, so these tests do
  not change its counts. Mutant 106 also stays invisible there from its all-ones start.
- CI does not run ``compare-mutants-x4``. It takes about 90 s.
- No comparison ran from random start states, as r15's did. The simulator's random-start option would have to go
  into the simulator's make include. The counts of mutant 101 are the one place where a start value matters, and
  the monitor's deposit covers their four values. Every other register starts at X in both runs.
- The lane mutants were written into every lane's divider, where sign-off mutated lane 0 only. Equal lane ports
  in all four lanes cover the narrower mutant.
