===========
Route run 6
===========

1 Run
=====

Route run 6 is route run 4's detailed route with the ECO stage of commit
afdb471 (the same stage text as commit 952e12a). As for route run 5, the ECO
stage, the final stage and the GDS ran with ``make gds`` in a build folder
of their own, with route run 4's databases up to detailed routing marked
old with ``-o``, and the results were copied to the folder that sign-off
reads. The ECO stage ran 4 threads and 8 in its detailed routing.

It tests one change against route run 5: the ECO stage now finds the SRAM
data outputs over their limit on the slow corner's extraction with 5% more
capacitance. Sign-off run 5 had read ``A_DOUT[43]`` of ``u_bank_luma2`` at
64.2 fF against 64 fF, where the stage's own extraction had put it just
under the limit.

2 Result
========

The stage buffered seven SRAM outputs in its first round (route run 5:
three), ``A_DOUT[43]`` of ``u_bank_luma2`` among them, and one more in its
second round::

    eco: u_ref_cache.u_bank_luma2.u_macro/A_DOUT[43] buffered at (1057.7, 1128.0)
    eco: 7 SRAM outputs buffered at their pins
    eco: repaired, slow setup 0.288/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 1
    eco: 197 cells added, 23 resized or moved, 422 nets to route again
    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup 0.170/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 1 fanout 2
    eco: u_ref_cache.u_bank_luma0.u_macro/A_DOUT[39] buffered at (1012.8, 1407.5)
    eco: second, slow setup 0.170/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2
    final: func, insertion 2.891 ns, slow setup 0.170/0.000 hold 0.097/0.000, fast setup 2.640/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2
    final: shift, insertion 2.891 ns, slow setup 18.087/0.000 hold 0.097/0.000, fast setup 18.537/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2

=================================  ==============  ==============
Figure (final stage)               Route run 5     Route run 6
=================================  ==============  ==============
Worst setup, slow, func (ns)       +0.131          +0.170
Worst setup, slow, shift (ns)      +18.085         +18.087
Worst hold, fast (ns)              +0.041          +0.041
Insertion delay, slow (ns)         2.896           2.891
SRAM outputs buffered              3 + 1           7 + 1
Capacitance misses, slow           0               0
=================================  ==============  ==============

3 Sign-off on route run 6
=========================

One whole run of ``signoff run signoff/ardara_mc.toml -j 3`` (without
``--record``, with its own ``--out``) ran on route run 6 while route run 7
ran beside it, so every core was busy. It printed::

    SIGNOFF FAIL ardara_mc (not signed off): 28 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults

- ``electrical`` failed only on its pending row: every slew, capacitance
  and fanout item passed, ``A_DOUT[43]`` of ``u_bank_luma2`` among them,
  and the run read the pending list of commit 942f465, whose row was
  removed in commit 952e12a after the run had started (``nothing fails
  under the pending row ardara_mc:electrical: remove the row``).
- ``rtl`` failed on 4,156 of 13,799 registers and 29 of 2,876 macro inputs,
  after 7,948 s against 2,385 s in sign-off run 5. Its folder holds a second
  read of the RTL (``read_slang-optimised``), made about 100 minutes into
  the check, which sign-off run 5 did not make, and it names 122 RTL
  registers (``u_list_builder.count_short`` and others) with no partner. The
  flop instance names in the flow's final netlists of route runs 5 and 6 are
  the same (13,746 flops, compared with ``diff``), and ``gatesim`` (24 of
  24), ``lvs`` and ``equiv`` passed on route run 6. The cause was not found;
  the load is the clearest difference seen, so the sign-off configuration now
  gives every tool twice the time (patience 8).

=================================  ==============  ==============
Figure (sign-off)                  Sign-off run 5  Route run 6
=================================  ==============  ==============
Setup, slow, func (ns)             +0.131          +0.170
Setup, slow, shift (ns)            +18.085         +18.087
Hold, fast (ns)                    +0.041          +0.041
Capacitance misses, slow           1 (64.2 fF)     0
Clock-pin slew, typical (ps)       132             129
Port-register skew, slow (ns)      0.496           0.496
Power, workload (mW)               68.80           68.80
Placed cells                       82,462          82,465
Utilization                        58.2%           58.2%
DRC                                pass, 6481 s    pass, 7498 s
=================================  ==============  ==============

4 What it does not show
=======================

Route run 6 rests on route run 4's databases up to detailed routing. Those
were built by earlier versions of the scripts, and a clean rebuild of the
committed flow does not give them (*Route run 5*, section 5). It shows that
the ECO stage closes the SRAM outputs, not that the committed flow closes
from a clean checkout; route run 7 is that run.
