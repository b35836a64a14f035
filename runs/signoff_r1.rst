==========================================
Sign-off run 1: the first routed database
==========================================

1 Run
=====

``signoff run signoff/ardara_mc.toml -j 12``, whole, in the modes ``func``
and ``shift`` at the slow, typical and fast corners, on the final database
and GDS of route run 1 (commit aa89ef0 RTL, flow of commit 53ec6e1). Power
comes from the ``workload`` run between its steady-state marks, and the IR
drop from the six TopMetal2 feed points a rail. The design is one flat level,
so this flat timing is the main timing run.

2 Result by check
=================

The checks and their results are listed below as the run printed them.

===========  ======  ====================================================================
Check        Result  Figure or first failing item
===========  ======  ====================================================================
lock         pass
design       pass
bench        pass    16 of 16 items
size         pass
placement    pass
structure    pass    20 constant outputs and 3 unread inputs listed
coverage     pass    99.86% of lines, 98.66% of branches
antenna      fail    1 net at ``u_list1`` ``A_DIN[35]``, ratio 209 against 200
crossings    fail    ``u_fill_read.binary[2]`` to its synchronizer: synthesis merged the
                     top Gray bit with the equal binary bit; the entry is added since
equiv        pass    compared with ``scan_en`` at 0
grid         pass
parasitics   pass
electrical   fail    332 slew and 202 capacitance misses at the slow corner
slack        fail    setup -4.04 ns (slow, ``func``), recovery -0.66 ns, hold -0.29 ns
                     (fast), shift setup -0.57 ns
corners      pass
macros       pass
gatesim      pass    24 of 24 items
exceptions   pass
clocks       fail    clock-pin slew 869 ps at typical against 150 ps, 198 pins
constrained  pass
sdc          pass
power        pass
mutants      pass    the survivors are listed in the run's notes
routing      pass
ir           pass
lvs          pass    the kit's SRAMs as black boxes
rtl          pass    134 of 43,344 compare points rest on random cycles
drc          pass    6,708 s; density not checked
record       fail    no row in runs/signoff.csv yet (needs a run with --record)
===========  ======  ====================================================================

The slack misses are those of the final stage of route run 1, made slightly
worse by sign-off's own extraction (setup -4.04 against -3.46 ns). Their
causes and fixes are in *Route run 1: the first pass to GDS*, section 6.

3 Own checks on this database
=============================

``make scan-shift`` on the final netlist flushed all twelve chains (``SCAN
SHIFT PASS: 12 chains``). The clock, power and IR reports of the project were
not run on this database before the record was written.
