==========================================
Trial synthesis at 4 and 6 columns
==========================================

1 Purpose
=========

The plan sets ``INTERP_COLUMNS`` to 4 or 6, whichever gives the cell count
nearer 32,000. Both values were synthesized with ``flow/synth.tcl`` from the
same RTL (commit 72877ed with the cache files not yet committed),
with ``INTERP_COLUMNS`` set in the environment.

2 Result
========

The counts below are the ``cells.txt`` figures that the synthesis stage writes.

==============  ======  ========  ===================  ===========
Columns         Cells   Buffers   Cells less buffers   Area (um2)
==============  ======  ========  ===================  ===========
4               57,006  2,681     54,325               1,177,957
6               62,710  3,084     59,626               1,271,112
==============  ======  ========  ===================  ===========

Four columns is nearer 32,000 and stays the design value. Both counts are far
above the planned 32,000 cells. Of the 54,325 cells at 4 columns, 13,170 are
flip-flops (0.645 mm2 of the 1.178 mm2), most of them in the 16-store frame
table, the lock and miss tables of the cache, the crossing FIFOs and the
list-0 strip buffers. The plan's estimate did not count these tables, so the
core is sized from this synthesis as the plan prescribes (area times 1.3 at
53%), and the cell count stays open in signoff/pending.

3 Earlier synthesis
===================

The first synthesis inferred register-group clock gates before the
fine-grained pass and found only 88 groups, so 6,334 enable multiplexers
remained (63,122 cells less buffers). Inferring them after the fine-grained
pass found 321 groups and removed 3,228 multiplexers and about 8,800 cells.
