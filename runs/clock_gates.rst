=====================================
Clock gates of route run 3
=====================================

1 Run
=====

Both reports read the final database of route run 3 (RTL of commit 5e32c19,
flow of commit 9c1d452). The gate structure was walked with
``make clock-gates BUILD_DIR=<scratch folder> GATES_ODB=build/ardara_mc/final/final.odb``
and the enables were timed with ``make gate-enables`` and the same variables.
The enable report loads the slow corner alone and reads the corner SPEF that
the final stage extracted, with the functional constraints read between two
reads of the parasitics as the final stage does.

2 Gate structure
================

Every register clock pin was walked back to its clock port through buffers,
inverters and clock gates. The walk found no clock pin that fails to reach a
port and no register on an ungated clock apart from the exempt ones. The check
fails because 2,128 registers sit behind their unit gate with no
register-group gate below it. The classes are listed below::

    clock_gates: unit and group 11582, unit only 2128, group only 0, none 0, exempt 37, SRAM pins 12
    clock_gates: FAIL 2128 registers behind no gate or their unit gate alone

The registers of each class are counted below by clock.

==================  =========  =========  =======  =======
Class               core_clk   axi_clk    Total    Verdict
==================  =========  =========  =======  =======
Unit and group      10,067     1,515      11,582   pass
Unit only           2,092      36         2,128    fail
Group only          0          0          0        pass
None                0          0          0        pass
Exempt                                    37       exempt
==================  =========  =========  =======  =======

The 37 exempt registers are the 36 flops of the ``sync_2ff`` and
``reset_sync`` instances, all on the ungated clocks, and ``scan_lockup_10``,
which is behind a unit and a group gate. The 12 SRAM clock pins are taken
from their unit gates, as the clock plan states.

The failing registers are counted below by unit.

==================  ==============  =========
Unit                Unit and group  Unit only
==================  ==============  =========
``ref_cache``       1,871           1,403
``luma_align``      129             286
``chroma_align``    111             160
``pred_out``        44              78
``list_builder``    3,092           68
``axi_reader``      1,739           55
``weight_pred``     2,545           49
``addr_map``        720             12
``cmd_in``          202             8
``luma_interp``     883             6
``chroma_interp``   246             2
top level           0               1
==================  ==============  =========

The failing registers fall into three groups. Registers that load on every
edge have no enable, so synthesis has nothing to gate. The bank captures
``bank_word`` in both aligners (384 flops) are written that way on purpose,
because the bank read path leaves no room for an enable mux. Registers whose
bits each have their own enable form groups of one flop. These are the
per-line ``error_flag`` bits of both cache sides (512), the lock table
``way_table`` (304) and the ``lru`` bits (256). Registers of fewer than four
flops that share an enable, such as counters, FIFO pointers and valid flags
(226 flops in 159 signals), keep their enable muxes, because synthesis
infers group gates with ``clockgate -min_net_size 4``. The one register at
the top level is ``_82326_``, an unnamed ``axi_clk`` flop of ``axi_reader``
behind ``u_cg_axi``. The full list is in ``clock_gates.txt`` of the report
folder.

``make clock-gates-fault`` moved the clock pin of
``u_addr_map.chroma_job[0]_reg`` onto the ``clk`` port net of a copy. The
check then failed with 2,129 registers and listed the moved register as
behind no gate.

SRAM selects in idle windows
----------------------------

The requirement that macros are deselected whenever idle is checked in RTL
simulation, not on route run 3. The testbench opens an idle window after 512
quiet cycles inside a command hold with no reset pending. Quiet means that no
command is offered, no prediction word is valid, no AXI request or beat is
moving and both resets are released. A macroblock takes at most 470 cycles,
so no accepted command can still be at work there. The testbench counts the
window cycles and fails the ``idle`` and ``partial`` runs when there are none.
It sees only the ports, so it stays the sign-off testbench.

The pins are checked by ``tb/macro_idle_check.sv``, which is kept out of the
sign-off testbench because it reaches inside the design. It binds a checker
into each of the three SRAM models, and the run fails when ``A_MEN`` is not 0
at a falling clock edge in a window. ``make macro-idle`` builds the testbench
with it under Verilator and runs ``idle`` and ``partial``.
``make macro-idle-fault`` builds it again with the select of
``u_pred_out.u_out1`` forced high and must see the run fail.

The runs are listed below with a scratch build folder.

===================================================  =======  ==============  ========  ==========
Command                                              Run      Window cycles   Checkers  Result
===================================================  =======  ==============  ========  ==========
``make macro-idle``                                  idle     4,974           12        pass
``make macro-idle``                                  partial  8,802           12        pass
``make macro-idle-fault``                            idle     1               12        fail
``signoff run signoff/ardara_mc.toml --only bench``  all 12   4,974 / 8,802   none      16 of 16
===================================================  =======  ==============  ========  ==========

Every checker counted the whole window of its run. The fault run stopped in
the first window cycle with the checker's message::

    BENCH FAIL test=idle at core cycle 1200 (10435.200 ns): SRAM ardara_tb.dut.u_pred_out.u_out1.u_macro.u_idle_check has A_MEN 1 in an idle window (quiet for 513 cycles)

The check ran on the RTL alone. The synthesized and final netlists were not
checked against it.

3 Unit gate enables
===================

The clock-gating checks at the ``GATE`` pin of every unit gate are listed
below at the slow corner in ``func`` mode, with the startpoint of the setup
path.

======================  ==========  =========  ===============================================
Gate                    Setup (ns)  Hold (ns)  Setup startpoint
======================  ==========  =========  ===============================================
``u_cg_addr_map``       3.498       3.268      ``u_addr_map.luma_job_valid_reg``
``u_cg_axi``            1.597       1.856      ``u_axi_reader.u_core_running_sync.q_reg``
``u_cg_axi_core``       1.337       3.131      ``u_axi_reader.u_axi_running_sync.q_reg``
``u_cg_chroma_align``   0.528       2.824      ``u_ref_cache.u_luma.u_walk.state[0]_reg``
``u_cg_chroma_interp``  3.792       3.714      ``u_chroma_interp.sample_valid_reg``
``u_cg_cmd_in``         0.584       3.061      ``cmd_valid``
``u_cg_list_builder``   2.467       2.751      ``u_list_builder.state[2]_reg``
``u_cg_luma_align``     0.402       2.929      ``u_ref_cache.u_luma.u_walk.state[0]_reg``
``u_cg_luma_interp``    3.486       3.782      ``u_luma_interp.sample_valid_reg``
``u_cg_pred_out``       3.642       3.092      ``u_pred_out.queue_valid[0]_reg``
``u_cg_ref_cache``      0.601       2.692      ``u_axi_reader.u_axi_running_sync.q_reg``
``u_cg_weight_pred``    2.226       2.734      ``u_chroma_interp.sample_valid_reg``
======================  ==========  =========  ===============================================

Every unit gate meets both checks at the slow corner. The smallest setup
margins are at the two aligner gates, whose enables come from the tag walk
state of ``ref_cache``, and at ``u_cg_cmd_in``, whose enable is the
``cmd_valid`` port with its 3.5 ns input delay.

4 Not checked
=============

The enable hold checks were not timed at the fast corner, and the shift mode
was not timed. The SRAM clock pins are listed without a verdict.
