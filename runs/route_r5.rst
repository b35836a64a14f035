===========
Route run 5
===========

1 Run
=====

Route run 5 is route run 4's detailed route with a new ECO stage. The ECO
stage of commit d2bdd9d, the final stage and the GDS ran with ``make gds``
in a build folder of their own, on the RTL of commit 5e32c19 and route run
4's databases up to detailed routing, which were marked old with ``-o``.
The results were then copied to the folder that sign-off reads. The ECO
stage ran 4 threads and 8 in its detailed routing.

Sign-off run 4 left two checks open on route run 4, and the own clock
report failed:

- 21 register clock pins of the fill FIFO saw up to 301 ps at the typical
  corner against 150 ps, and the own clock report found 211 ps at the luma
  cache's ``stage_data`` registers;
- one ``axi_clk`` port register (``fill_storage[1005]``) sat 0.536 ns after
  the mean arrival of its clock, against 0.5 ns;
- three SRAM data outputs were over their 64 fF limit;
- the ``core_clk`` registers spread over 1.841 ns, against the budget of
  1.8 ns.

2 Causes
========

The worst clock pin, ``fill_storage[339]``, hangs on a leaf buffer that the
tree builder placed 246 um north of it, across ``u_bank_luma0``. Its route
goes round the bank, with 1,470 um of wire (1,070 um of it on Metal5) and
0.29 pF on one buffer::

    clknet_1_0__leaf_clock_gate_clone_168_net  sg13g2_buf_16  fo 1  hpwl 268.6 um
    Metal2 0.74 um, Metal3 52.94 um, Metal4 346.08 um, Metal5 1070.40 um

The builder clusters the registers of a group gate without regard to the
SRAMs, and the other slow pins (``stage_data[23]`` of the luma cache among
them) lie the same way across the bank.

``fill_storage[1005]`` is the last flop of scan chain 11, so it drives
``scan_out[11]``. It sits at the east end of the AXI trunk, two leaf
buffers below its gate clone.

The ECO stage of route run 4 put each SRAM output buffer at the pin itself.
The buffer's centre then lay inside the macro, and ``pull_off_macros``
moved it on to the far register, 221 um away, where it left the pin's
capacitance as it was.

The register spread came from one ``weight_pred`` register at 1.016 ns
against a latest register at 2.857 ns.

3 Fixes in the ECO stage
========================

Before its repairs, the ECO stage now:

- places each SRAM output buffer just outside the macro edge that holds the
  pin, past the 20 um halo;
- moves a port register that is more than 0.35 ns after the mean of its
  clock up its branch, to the first net above it that a buffer drives and
  that has room under the fanout limit of 8;
- puts a delay cell ahead of each register more than 1.65 ns before the
  latest of its clock;
- puts a buffer beside each clock pin over 0.14 ns of slew at the slow
  corner, so that the long wire ends at the buffer's input.

After its route and extraction, a second round buffers any SRAM output that
the route took over its limit, and routes and extracts again::

    eco: port register u_axi_reader.fill_storage[1005]_reg/CLK at 2.454 ns (mean 1.892) moved up to clknet_0_clock_gate_clone_151_net, which arrives at 2.135 ns
    eco: 5 early registers padded
    eco: 23 buffers beside 28 clock pins over 0.14 ns at the slow corner
    eco: repaired, slow setup 0.288/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 1
    eco: 193 cells added, 23 resized or moved, 414 nets to route again
    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup 0.131/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 1 fanout 2
    eco: u_ref_cache.u_bank_luma0.u_macro/A_DOUT[39] buffered at (1012.8, 1407.5)
    eco: second, slow setup 0.131/0.000 hold 0.097/0.000, fast setup 2.668/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2
    final: func, insertion 2.896 ns, slow setup 0.131/0.000 hold 0.097/0.000, fast setup 2.651/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2
    final: shift, insertion 2.896 ns, slow setup 18.085/0.000 hold 0.097/0.000, fast setup 18.537/0.000 hold 0.041/0.000, slew 0 cap 0 fanout 2

A first run of this stage (commit e59609a) moved three more port registers,
one of them (``stage_data[143]`` of the luma cache) onto the output of a
weak group-gate clone. That clone's other registers then came 0.46 ns
later, and the insertion delay rose to 3.314 ns. Its route also took
``A_DOUT[39]`` of ``u_bank_luma0`` from 44.9 to 64.3 fF of wire by coupling
alone, with the net's own route unchanged. Port registers now move only
onto nets that a buffer drives, and the second round was added for such
pins. That first run is not otherwise used.

4 Result
========

``make clock-report`` on the final database passes: insertion 2.896 ns,
register spread 1.673 ns and clock-pin slew 132 ps (``axi_clk``) and 102 ps
(``core_clk``) at the typical corner. The latest register is still
``stage_data[23]`` of the luma cache.

========  =====  =====  =========  ============  ==========  ======  =====
Register  Port   Trunk  Unit gate  Distribution  Group gate  Leaves  Total
========  =====  =====  =========  ============  ==========  ======  =====
Latest    0.086  0.157  0.208      1.420         0.317       0.709   2.896
Median    0.086  0.159  0.210      0.981         0.237       0.401   2.075
Budget    0.10   0.20   0.25       1.50          0.25        0.70    3.00
========  =====  =====  =========  ============  ==========  ======  =====

The table gives the stages of the latest and the median ``core_clk``
register at the slow corner with the derate (ns). The leaf stage of the
latest register is 9 ps over its budget, since that register now has a
buffer beside its pin, and the group gate stage is still 67 ps over.

=================================  ==============  ==============
Figure (final stage)               Route run 4     Route run 5
=================================  ==============  ==============
Worst setup, slow, func (ns)       +0.262          +0.131
Worst setup, slow, shift (ns)      +18.093         +18.085
Worst hold, fast (ns)              +0.041          +0.041
Insertion delay, slow (ns)         2.857           2.896
Register spread, slow (ns)         1.841           1.673
Clock-pin slew, typical (ps)       301 axi, 211    132 axi, 102
                                   core            core
Capacitance misses, slow           3               0
=================================  ==============  ==============

Sign-off read 64.2 fF on ``A_DOUT[43]`` of ``u_bank_luma2``, which this
stage's extraction put just under 64 fF (*Sign-off run 5: route run 5*).
The ECO stage now finds SRAM outputs on the slow corner's extraction with
5% more capacitance, which flags that pin and two more on this run's ECO
database. That change came after this run and has not been run.

The layout is in ``route_r5.png``.

5 Rebuild from a clean checkout
===============================

While route run 5 ran, the whole flow was rebuilt in a clean clone with an
empty build folder: ``make droute`` on commit 4003886, then, after a pull
that changed only the ECO stage and the sign-off steps, ``make gds`` on
commit d2bdd9d. Every stage ran 4 threads and detailed routing 12. This is
the first run since route run 3 in which synthesis, placement and stitching
ran again. The synthesized netlist equals that of route run 3, but the
placement now reads the platform Liberty, so the placed database differs
from route run 4's and every later figure is its own::

    place: worst setup slack -0.185 ns at the slow corner
    cts: insertion 2.840 ns, register spread 1.709 ns, slow setup -0.047/-0.471 hold -0.062/-0.080, fast setup 2.347/0.000 hold -0.042/-0.638, slew 6 cap 9 fanout 0, 551 gates
    detour: after 1 rounds, antenna nets 11, slow setup -1.030/-200.577 hold 0.129/0.000, fast setup 2.591/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    droute: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: before, slow setup -1.336/-291.535 hold 0.010/0.000, fast setup 2.684/0.000 hold -0.028/-0.060, slew 0 cap 9 fanout 5
    eco: repaired, slow setup -1.271/-283.090 hold 0.125/0.000, fast setup 2.684/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: second, slow setup -1.241/-276.115 hold 0.125/0.000, fast setup 2.685/0.000 hold 0.036/0.000, slew 0 cap 0 fanout 2
    final: func, insertion 2.922 ns, slow setup -1.241/-276.115 hold 0.125/0.000, fast setup 2.685/0.000 hold 0.036/0.000, slew 0 cap 0 fanout 2

The rebuild does not close. The ECO stage's repair stopped at -1.271 ns
(RSZ-0062, 258 endpoints). The worst paths run from ``stage_way`` of the
luma cache into the ``error_flag`` update, as in route run 4 before its ECO
stage. The decode is strung along the luma channel just above luma row B (y
about 1,130 um) between x = 987 and 2,208 um, and two ``sg13g2_nor4_2``
gates on it each drive one load about 550 um away, over 615 and 583 um of
route (0.13 to 0.14 pF, 1.57 and 1.38 ns at the slow corner). Route run 4's
ECO stage repaired the same logic from -2.340 to +0.288 ns, so the miss
rests on where placement put this decode and on the repair, which left both
nets unbuffered. Sign-off was not run on the rebuild. A release from a clean
checkout needs this path fixed first: a limit on unbuffered wire length in
the repairs, placement of the decode beside its registers, or a register
stage in the ``error_flag`` update, which is off the hit path.

A trial of the ECO stage on the rebuild's routed database, in a scratch
folder, with ``-max_wire_length 500`` on its two ``repair_design`` calls,
repaired the same paths to +0.108 ns on its estimate::

    eco: repaired, slow setup 0.108/0.000 hold 0.125/0.000, fast setup 2.636/0.000 hold 0.040/0.000, slew 0 cap 0 fanout 0
    eco: 2964 cells added, 39 resized or moved, 4913 nets to route again

Its route ended clean and the extraction read -0.140 ns (3.6 ns total on
the failing endpoints), against -1.241 ns without the limit::

    eco: 0 DRC violations, 0 antenna nets, 0 unrouted nets
    eco: after, slow setup -0.140/-3.626 hold 0.115/0.000, fast setup 2.643/0.000 hold 0.026/0.000, slew 0 cap 4 fanout 2

The trial was stopped in its second round for the four SRAM outputs, and
its worst paths were not read. That limit buffers some 3,000 long nets at
once, so it belongs in the global-route repair rather than on the routed
database. It is not in the committed flow.
