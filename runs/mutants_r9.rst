=====================================
Surviving mutants of sign-off run 9
=====================================

1 Survivors
===========

Sign-off run 9 left six surviving mutants. Three of them act on clock
gates and are caught by the checkers that ``make macro-idle`` binds into
every clock gate: 22 and 93 (a busy flag held at 1) by the idle check, whose
fault case ``gate-idle-fault`` holds the ``pred_out`` busy flag, and 28 (the
luma aligner gate's clock pin inverted) by the phase check, whose fault case
``gate-phase-fault`` applies that very change. The table below lists the
other three with the check written for each.

=======  ============================================  =========================  ==================
Mutant   Change                                        Check                      With the change
=======  ============================================  =========================  ==================
10       ``u_axi_reader.u_core_running_sync.q`` never  ``make reset-async``       fails
         reset
13       ``u_chroma_interp.sample_valid`` never reset  ``make reset-async``       fails
108      chroma ``victim_free`` reads the LRU way's    ``make victim-choice``     passes, state
         lock twice                                                               never reached
=======  ============================================  =========================  ==================

Both flops of mutants 10 and 13 load an input that the reset holds at 0, so
each is cleared by the first clock edge inside the reset, and the minimum
reset of 8 cycles of both clocks hides the change at every port. The reset is
asserted asynchronously, however, and the domain in reset must be cleared at
once. ``make reset-async`` asserts the resets with both clocks stopped and
reads the flops in Icarus before any edge: at power-up with every flop
unknown, then each reset alone after the block has run. Mutant 10 shows an
unknown value at power-up and a stale 1 under the AXI reset alone. Mutant 13
shows only the unknown value, because the Icarus run sends no commands and
``sample_valid`` is 0 whenever a reset is asserted there.

Mutant 108 differs from the RTL only when a miss finds the LRU way of its set
locked and the other way free. The lock and lookup order leave that state
unreachable (*Ardara-MC unit interfaces*, section 5.2), so no test at the
ports or at the lookup's own ports within its contract can reach it. This is
an argument, not a proof. ``make victim-choice`` binds a checker into both
lookup pipelines and fails on the state in any of the twelve testbench runs.

2 Runs
======

Each mutation was applied to a copy of its RTL file outside the checkout, and
the check was built with the copy in place of the file. Mutant 10 was applied
to its instance alone, through a renamed copy of ``sync_2ff``. The lines
below are the checks' own.

Mutant 10::

    RESET ASYNC: u_axi_reader.u_core_running_sync.q is x, not 0, after power-up with both resets asserted and no clock edge
    RESET ASYNC: u_axi_reader.u_core_running_sync.q is 1, not 0, with axi_rst_n asserted alone and both clocks stopped
    RESET ASYNC FAIL: 2 of 180 register checks failed

Mutant 13::

    RESET ASYNC: u_chroma_interp.sample_valid is x, not 0, after power-up with both resets asserted and no clock edge
    RESET ASYNC FAIL: 1 of 180 register checks failed

Mutant 108, applied to both lookups, passed all twelve runs with both
checkers silent. Their sums over the runs were exactly those of the RTL as it
stands, which ``make victim-choice`` printed as::

    victim-choice: u_chroma over 12 runs, 138782 compare cycles, 135497 miss cycles, 130 with the LRU way locked, 13696 with the other way locked
    victim-choice: u_luma over 12 runs, 205899 compare cycles, 192637 miss cycles, 1603 with the LRU way locked, 13430 with the other way locked

A miss found the LRU way locked in 130 chroma and 1,603 luma cycles, all of
them with both ways locked. In the chroma lookup these come from the
``random`` run alone.

The checks and their fault cases gave the results below on the RTL as it
stands.

=========================  ======  ========  ==================================================
Target                     Result  Time (s)  Line
=========================  ======  ========  ==================================================
``reset-async``            pass    1.2       ``RESET ASYNC PASS: 180 register checks``
``reset-async-fault``      fails   1.3       19 of 180 checks with both resets removed in every
                                             ``sync_2ff`` and in ``chroma_interp``
``victim-choice``          pass    17.6      12 runs, build included
``victim-choice-fault``    fails   15.0      ``set 60 has its LRU way 0 locked and way 1 free``
=========================  ======  ========  ==================================================

3 Open
======

The sign-off mutant check reads only the ports of its testbenches, so it will
still count these three mutants as survivors. The checks above look inside the
design and run in ``make signoff``, not in sign-off. No formal proof of the
victim state was run.
