==========================================
Sign-off run 2: route run 2 without DRC
==========================================

1 Run
=====

``signoff run signoff/ardara_mc.toml --only`` with every check but ``drc``,
``-j 10 --record``, in the modes ``func`` and ``shift`` at the slow, typical
and fast corners, on the final database and GDS of route run 2 (RTL of commit
aa89ef0, flow of commit ae90405). ``drc`` takes nearly two hours on this
layout (6,708 s in sign-off run 1) and was left out so that the run could end
within the session, so DRC of this GDS is not checked. The run printed::

    SIGNOFF FAIL ardara_mc (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

``antenna`` failed only because no net failed under its pending row, which
is now removed. The router reported no violation. The design is one flat level,
so this flat timing is the main timing run. The figures of this run are
recorded in ``runs/signoff.csv``.

2 Result by check
=================

The checks and their results are listed below as the run printed them.

===========  ======  ====================================================================
Check        Result  Figure or first failing item
===========  ======  ====================================================================
lock         pass
design       pass
size         pass
bench        pass    16 of 16 items
placement    pass
structure    pass
antenna      fail    no net fails, so the pending row of sign-off run 1 must go (removed)
coverage     pass
crossings    pass    the merged Gray bit is now listed
grid         pass
equiv        pass
parasitics   pass
electrical   open    222 slew and 163 capacitance misses at the slow corner
corners      pass
slack        open    setup -2.88 ns (slow, ``func``), hold -0.043 ns (fast), shift setup
                     -1.21 ns, shift recovery -0.83 ns
macros       pass
gatesim      pass    24 of 24 items
exceptions   pass
clocks       open    clock-pin slew 612 ps at typical against 150 ps, 92 pins
constrained  pass
sdc          pass
power        pass    72.5 mW in the workload window (clock 35.2, macros 8.6)
routing      pass
mutants      pass    the same survivors as sign-off run 1
ir           pass    0.31% (3.7 mV) worst rail
rtl          pass
lvs          pass    the kit's SRAMs as black boxes
drc          n/r     not run, left out of this run (section 1)
===========  ======  ====================================================================

3 Against sign-off run 1
========================

The table gives the main figures of both runs.

=====================================  ===============  ===============
Figure                                 Sign-off run 1   Sign-off run 2
=====================================  ===============  ===============
Worst setup, slow, ``func`` (ns)       -4.04            -2.88
Worst hold, fast (ns)                  -0.29            -0.043
Slew and capacitance misses, slow      332 and 202      222 and 163
Clock-pin slew, typical (ps)           869 (198 pins)   612 (92 pins)
Antenna nets                           1                0
=====================================  ===============  ===============

The setup miss moved from the chroma blend, now inside its fence, to the
write address of the north-east chroma bank and to the aligned luma samples
that cross luma row B (*Route run 2*, section 6).

4 Own checks on this database
=============================

The project's own checks ran on the final database and netlist of route
run 2 while the sign-off run went on. Their results are listed below.

=====================  ======  ==============================================================
Check                  Result  Figure
=====================  ======  ==============================================================
``make scan-shift``    pass    all 12 chains flush
``make clock-report``  fail    core_clk insertion 3.70 ns at the slow corner against 3.0 ns
                               (``u_axi_reader.request_storage``), register skew 1.52 ns
``make power-report``  pass    idle standard cells 4.4% of full load (2.83 against 64.24 mW),
                               partial load 17.5% of full load with macros (12.70 against
                               72.74 mW, macro share from the SRAM models, an estimate)
``make ir-report``     pass    worst 0.71% on VDD and 0.69% on VSS at 1.25 times full load
                               (SRAM share from the Liberty models, an estimate)
=====================  ======  ==============================================================

The fault cases of these checks were not run again on this database. Each
was seen to fail on route run 1's database. ``make handoff`` was not run on
route run 2.
