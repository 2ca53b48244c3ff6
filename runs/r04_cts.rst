=====================================================
r04 clock tree: test enable budget, gated branches
=====================================================

The placed database of r04 (commit 775d495) was copied to a work folder of its own and taken through the flow's clock-tree stage (``do-cts``) with the two suspects of the r03 trial looked at again: the clock gates on a tree of their own, and ``scan_en`` with the 380 ps budget of the streams.
The tree was first tried in three ways on r03's placement without repair.
The run on r04 was stopped in hold repair after 17 minutes, when its total negative slack had not moved for 160 iterations.

Tool lines
==========

The tree on r04, as the flow builds it:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 35 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5674 sinks.
    [INFO CTS-0037] Total number of delay buffers: 35

Before repair (``report_clock_skew``, ``report_worst_slack`` and ``report_tns`` in the post-tree step):

::

    Clock clk
     762.39 source latency u_corner_turn.read_valid$_SDFF_PN0_/CLK ^
    -247.69 target latency u_delay_idft.u_clock_gate.u_icg/CLK ^
      28.00 clock uncertainty
      -6.31 CRPR
    --------------
     536.39 setup skew

    worst slack max -129.04
    worst slack min -160.20
    tns max -39413.13

Setup repair converged:

::

    [INFO RSZ-0094] Found 1293 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -129.035 |    -8757.0 |   -39413.1 |   1293 | u_reset_sync.sync_second$_DFF_PN0_/RESETN
        final |      20 |     983 |      270 |      0 |    26 |    +0.1% | -123.237 |     -123.2 |     -246.4 |      2 | u_reset_sync.sync_second$_DFF_PN0_/RESETN
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair did not:

::

    [INFO RSZ-0046] Found 4775 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -160.204 | -71438.094 | u_corner_turn.g_bank[1].address_b[2]$_DFF_P_/SI
         6290 |       0 |    8914 |            0 |    +2.0% | -83.198 | -4112.868 | u_spatial_dft.word_settings[29]$_DFF_P_/SI

Diagnosis
=========

The test enable was the larger fault.
With ``scan_en`` at 380 ps, the r03 trial's repair started from 9,947 failing endpoints and a worst slack of -408 ps at the delay IDFT clock gate's test enable, which is clocked about 400 ps ahead of the registers.
With a zero budget, the same kind of tree on r03's placement left 1,430 failing endpoints before any repair, and on r04 setup repair now converges to two endpoints.
Those two are the reset synchronizer's clear pins, reached from ``rst_n`` under the flow's 941 ps maximum delay, and repair cannot move them (-123 ps).

The clock gates are not the fault we took them for.
The tree builder does put the 35 gates on a "macro" tree, but it then builds a tree below each gate and pads the shorter branches with delay buffers (35 on r04) until every branch meets the register tree.
We measured the latency of every register at both corners.
On r03's placement the gated registers averaged 637.5 ps at the slow corner and the free ones 635.6 ps.
Building the tree with ``-no_insertion_delay`` puts the gates on the register tree as ordinary sinks, as suggested, but it also drops the padding: the gated registers then came 281 ps after the free ones, and setup and hold both got far worse.
``-balance_levels`` changed nothing, with or without the padding.

What remains is skew inside the tree, about 185 ps from the earliest register to the latest at the slow corner on r04.
Two causes show in the latencies and the worst hold path:

- The padding comes in steps of one delay buffer (about 35 ps at the slow corner) and overshoots on the small branches. On r03's placement, 25 of the 32 spatial DFT slot gates landed 24 to 73 ps after the free registers.
- The worst hold path is a scan chain link from a delay IDFT register clocked at 563 ps to a corner turn register at 787 ps. Its leaf buffer, ``clkbuf_leaf_419_clk_regs``, drives 12 loads in 146 ps where its neighbours take 40 to 60 ps. That leaf net also carries the clock pin of the SRAM ``u_corner_turn.g_bank[1].u_set_b``, which the post-tree step hangs there. The SRAM clock pins slow the leaf buffers they join, so the free registers beside the SRAMs run late (the SRAMs themselves at 706 to 745 ps).

Hold repair then has to pad every chain link that crosses from an early branch to a late one, which is where its 8,900 buffers went.

Change
======

- ``constraints/srsc_flow.sdc``: ``scan_en`` gets an input delay of 0 (``-max`` and ``-min``) against the mean clock arrival, with the reason in a comment, and stays free of case analysis, so hold repair still sees the shift paths through the clock gates. The sign-off constraints are unchanged.
- ``flow/cts_post.tcl``: the skew, worst slacks and total negative slack are reported before repair as well as after.
- ``flow/cts.mk``: a comment on why the tree keeps the builder's handling of the clock gates. No tree setting changed.

A script that took out a delay buffer above each gate that came late was tried on both placements. It found only one buffer on each that fed late gates alone, and the latencies did not move, so it was not kept.

Figures
=======

Setup at the slow corner and hold at the fast corner, before repair, under the flow's constraints. The first row is from the r03 trial's repair log. The other rows before repair come from a report in the same session after the tree, with failing endpoints counted by ``find_timing_paths``.

================================  =========  =========  =======  =========  =========  ========
Tree and constraints              Setup WNS  Setup TNS  Failing  Hold WNS   Hold TNS   Failing
================================  =========  =========  =======  =========  =========  ========
r03, stock tree, ``scan_en`` 380  -408.1 ps  -320.7 ns  9,947    not read   not read   -
r03, stock tree, ``scan_en`` 0    -134.5 ps  -52.8 ns   1,430    -68.3 ps   -49.4 ns   3,256
r03, ``-no_insertion_delay``      -477.2 ps  -112.4 ns  1,547    -233.4 ps  -182.3 ns  5,442
r04, stock tree, ``scan_en`` 0    -129.0 ps  -39.4 ns   1,293    -95.1 ps   -71.5 ns   3,364
r04, after setup repair           -123.2 ps  -0.25 ns   2        -          -          -
r04, hold repair stopped          -          -          -        -83.2 ps   -4.1 ns    not read
================================  =========  =========  =======  =========  =========  ========

The r04 hold figures before repair are for the fast corner alone. ``report_worst_slack -min`` and the repair, which see both corners, read -160.2 ps, at the slow corner. The stopped repair's figures are over both corners.

Register latency on r04 before repair (slow corner, fast in parentheses), from the same tree rebuilt in a second session:

==========================  =======================  ==========================
Registers                   Mean                     Range
==========================  =======================  ==========================
All 15,284                  648.7 ps (363.1 ps)      573.2 to 758.6 ps (328.3 to 436.5 ps)
Free 5,674                  666.7 ps                 607.3 to 758.6 ps
Gated 9,602                 638.0 ps                 573.2 to 710.5 ps
SRAM clock pins 8           718.9 ps                 705.8 to 744.8 ps
Input stream registers 67   -                        658.5 to 671.3 ps (358.9 to 365.0 ps)
Output stream registers 54  -                        654.9 to 688.9 ps (355.6 to 370.8 ps)
==========================  =======================  ==========================

The stream registers sit 6 to 40 ps after the mean, inside 5% of the period.

Not run
=======

The r04 repair was stopped, so no 4_cts database, no post-repair skew report and no hold figure per corner after repair exist.
The old ``scan_en`` budget was not timed on the r04 tree, so its share of r04's figures is taken from the r03 trial.
Neither cause of the remaining skew has been fixed: the SRAM clock pins could take a buffer of their own, or join the net above a leaf, and the slot gates' padding could be trimmed by a finer step.
Routing, extraction and sign-off were not run.
