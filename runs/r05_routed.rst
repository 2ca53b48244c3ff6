==============================================
r05 first full pass: clock tree to sign-off
==============================================

Run r05 takes the placed database of r04 (RTL and placement of commit 775d495) through the clock tree and global routing into detailed routing.
Its clock tree and routing come from commit af59623, with the west and east pins drawn again by the pin script of commit e34a48e before global routing.
The flow ran in a work folder of its own (``build/r05``) with OpenROAD-flow-scripts' steps called one by one, 8 threads for every step but detailed routing, which took 14.
Detailed routing was stopped in its second pass, so the run has no routed database, no GDS and no sign-off run of the layout.

Clock tree
==========

The tree builder gives the same tree as in the r04 trial (``runs/r04_cts.rst``).
The post-tree step of ``flow/cts_post.tcl`` then makes the three corrections that the specification describes (section Clock tree): each SRAM on a buffer of its own, late SRAMs moved up the tree, and early clock-gate branches delayed.

::

    Clock tree: u_corner_turn.g_bank\[1\].u_set_a.u_macro at 744.2 ps moves onto clknet_4_13_0_clk_regs
    Clock tree: u_corner_turn.g_bank\[1\].u_set_a.u_macro at 718.9 ps moves onto clknet_3_6_0_clk_regs
    Clock tree: round 1, free mean 667.7 ps, 4 gates delayed
    Clock tree: round 2, free mean 667.7 ps, 1 gates delayed
    Clock tree: 5 delay buffers at clock gates

Register latency at SS, estimated from placement with M5 clock wires (min, mean, max in ps):

==============================  ====================  ====================
Registers                       r04 trial             r05
==============================  ====================  ====================
Free flops (5,674)              607.3, 666.7, 758.6   610.1, 667.8, 761.5
SRAM clock pins (8)             705.8, 718.9, 744.8   604.9, 662.4, 691.2
Delay IDFT gate (5,577)         595.2, 632.1, 677.8   642.4, 679.3, 724.9
Top-K list gate (1,217)         573.2, 583.5, 592.7   651.2, 661.5, 670.7
Output buffer gate (688)        648.4, 658.2, 667.8   646.0, 655.7, 665.3
==============================  ====================  ====================

A first version fed each SRAM's buffer from the leaf level and tapped upper tree nets in place. It brought the SRAMs to 632 to 687 ps, but the long stubs on the upper nets slowed the free flops' latest arrival from 759 to 790 ps, so the moved buffer now sits beside the tree buffer that it shares a net with.

Repair against the propagated clock, setup at SS and hold over both corners:

::

    [INFO RSZ-0094] Found 861 endpoints with setup violations.
           0* | ... | -124.451 |   -13276.6 |   -28885.7 |    861 | u_power.square_re\[3\]\[28\]$_DFF_P_/D
        final | ... |    0.019 |        0.0 |        0.0 |      0 | u_power.square_re\[2\]\[30\]$_DFF_P_/D
    [INFO RSZ-0046] Found 4027 endpoints with hold violations.
            0 | ... | -101.195 | -39890.105 | u_spatial_dft.word_settings[27]$_DFF_P_/SI
        final | ... |  -34.641 |  -2331.678 | u_spatial_dft.g_half[0].g_slot[0].slot_data[50]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 387 hold buffers.

Hold repair now ends by itself after 8 minutes with 387 buffers, where the r04 trial was stopped after 8,914.
The worst hold path before repair was a scan link from a delay IDFT register (clocked at 351 ps at FF, behind its gate and one delay buffer) to a spatial DFT register on a slow leaf (439 ps, the leaf buffer taking 88 ps).

Global routing
==============

The first attempt stopped at once:

::

    [ERROR DRT-0074] No access point for PIN/s_axis_tdata[49].

All 67 west pins were drawn 0.024 um wide and 0.192 um tall on M4, which runs east to west, so they covered no M4 track.
The pin script now draws them along M4, and the clock-tree database had its pins placed again by that script before global routing started over.

Global routing left no overflow, with 15% of the routing resources used:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1522106        475954           31.27%             0 /  0 /  0
    M3             2001160        573432           28.65%             0 /  0 /  0
    M4             1541059        178166           11.56%             0 /  0 /  0
    M5             1598325         71434            4.47%             0 /  0 /  0
    M6             1123734         51687            4.60%             0 /  0 /  0
    M7             1155775             5            0.00%             0 /  0 /  0
    Total          8942159       1350678           15.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1043871 um

The flow's repair on the global routes took 77 minutes, most of it in setup:

::

    [INFO RSZ-0094] Found 1328 endpoints with setup violations.
        final | ... |   -0.140 |       -0.1 |       -0.1 |      1 | u_delay_idft.lane\[3\].w64_multiply.u_w64.cross_re_hi
    [INFO RSZ-0046] Found 779 endpoints with hold violations.
        final | ... |  10.015 |   0.000 | u_spatial_dft.g_half[1].g_slot[5].slot_data[46]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 963 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing
================

Pin access took 8 minutes, and the first pass of the router 38 minutes, with 8 hours of CPU time and a peak of 47.6 GB, the whole memory of the machine (a swap file of 24 GB kept the run alive).
It left 41,696 violations, three quarters of them on M2:

::

    [INFO DRT-0199]   Number of violations = 41696.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    215      0    101      0     10      0
    EOL                  0      0   2778      0    361      0    103      0      3      0      1
    Metal Spacing      222      0   1036      0   1931      0    157      0     43      0      5
    Recheck             34      0   7090      0   3958      0    695      0     67      0      5
    Short                0      2   3434     77    590     24    117      7     39      3     18
    eolKeepOut           0      0  16854      0   1256      0    448      0      9      0      3
    [INFO DRT-0267] cpu time = 08:02:14, elapsed time = 00:38:26, memory = 44798.04 (MB), peak = 47598.84 (MB)

The second pass reached 10% in 4.6 minutes, with the machine swapping, and was then stopped: at that rate the router would have needed several hours more, which did not fit the session.
Its DRC report, which the flow writes every fifth pass, does not exist yet.

Diagnosis and next run
======================

M2 carries 31% of the global routes and most of the violations, while M5 and M6 carry 5% and M7 nothing.
Global routing now keeps back 0.55 of M2's tracks and 0.40 of M3's, and 0.15 above (``flow/grt_pre.tcl``, commit a2ff5fa), so that it lifts wires to the upper layers and leaves the router room on M2.
Detailed routing takes 10 threads, since 14 took the whole memory.

The new setting was tried at global routing alone, on the same clock-tree database, without the repair and the antenna step (``build/r05g``, commit a2ff5fa). M2's demand fell by 29% and M3's by 11%, M4 and M5 took the difference, the total wire length stayed within 0.1%, and there was still no overflow:

==========  ===================  ===================
Layer       Demand, r05          Demand, 0.55/0.40
==========  ===================  ===================
M2          475,954 (31.3%)      336,078 (39.9%)
M3          573,432 (28.7%)      507,896 (33.1%)
M4          178,166 (11.6%)      301,346 (17.5%)
M5          71,434 (4.5%)        138,774 (7.7%)
M6          51,687 (4.6%)        63,899 (5.0%)
M7          5 (0.0%)             1,344 (0.1%)
Wire        1,043,871 um         1,044,893 um
==========  ===================  ===================

The percentages are of each layer's capacity after the adjustment, so M2's share rises although its demand falls.
Whether the router converges faster with it has not been tried.
The next run starts again from the clock-tree database, with the repeater of commit e432a37, global routing and its repair (77 minutes here), and detailed routing.

Clock tree report
=================

``make clock-report`` on the clock-tree database, parasitics estimated from placement with M5 clock wires (latency in ps, min, mean, max, skew; slew is the largest clock-pin transition):

=====================  ============================  ============================  ============================
Registers              SS                            FF                            TT
=====================  ============================  ============================  ============================
All flops (15,276)     610.1 672.6 761.5 151.3       332.0 376.0 438.5 106.5       433.5 485.2 557.9 124.4
Free flops (5,674)     610.1 667.8 761.5, slew 84    332.0 364.4 438.5, slew 59    433.5 475.1 557.9, slew 66
Delay IDFT gate        642.4 679.3 724.9, slew 107   366.9 387.6 425.0, slew 92    471.2 495.6 536.7, slew 96
SRAMs (8)              604.9 662.4 691.2, slew 357   363.3 378.3 397.6, slew 335   461.9 481.7 500.3, slew 343
Input registers (67)   -14.1 to -1.3 from the mean   -17.0 to -11.0                -17.0 to -8.4
Output registers (54)  -14.8 to +19.2 from the mean  -18.3 to -3.2                 -17.8 to +3.4
=====================  ============================  ============================  ============================

The port registers sit within 20 ps of the mean at every corner, inside the 30 ps budgeted in the specification.
The clock slews are not: the sign-off holds clock pins to 60 ps at the typical corner on this kit, and the delay IDFT's gated tree reaches 96 ps there, the free tree 66 ps and the SRAMs 343 ps.
The SRAMs' slew comes from the moved buffers, which drove the whole wire from the upper tree buffer to the macro alone.
Commit e432a37 leaves a BUFx4 repeater where the buffer was, next to the macro. On r05's tree, rebuilt from its checkpoint without repair, the SRAM clock pins then see 52 ps at TT, and the SRAMs sit at 673 to 691 ps at SS against the free flops' mean of 667 ps.
The gated and free trees' 96 and 66 ps remain, and need smaller leaf clusters or a clock slew limit for the tree builder.

Figures
=======

Setup at SS under the flow's constraints, hold over both corners, as the repair reports them:

=====================================  =========  ==========  ========  =========  ==========  ========
Step                                   Setup WNS  Setup TNS   Failing   Hold WNS   Hold TNS    Failing
=====================================  =========  ==========  ========  =========  ==========  ========
Clock tree, before repair              -124.5 ps  -28.9 ns    861       -101.2 ps  -39.9 ns    4,027
Clock tree, after repair               +0.0 ps    0           0         -34.6 ps   -2.3 ns     not read
Global routes, before repair           -47.8 ps   -26.1 ns    1,328     -16.3 ps   -0.76 ns    779
Global routes, after repair            -0.1 ps    -0.1 ps     1         +10.0 ps   0           0
=====================================  =========  ==========  ========  =========  ==========  ========

After the clock tree's repair and legalization, ``report_worst_slack`` read -2.1 ps for setup and -34.5 ps for hold.
Global routing left no overflow and the antenna check found no violation.

Not run
=======

Detailed routing did not finish, so there is no routed database, no GDS and no final netlist.
The ECO stage, the final steps, the hand-off views and the sign-off of the layout (``signoff run`` in both modes) have not run on r05.
The sign-off's logic checks ran on the clock-tree netlist as a trial: design, equiv, crossings, rtl and structure pass (structure once the 13 constant output bits were listed), and the size check fails as before.
The scan shift simulation ran on the clock-tree netlist, whose chains now hold the hold buffers of the repair, and passed (``make scan-shift`` with the r05 database and chain list):

::

    SCAN chain 0: length 1909, inverting, pass (1943 bits compared, every flop in place)
    SCAN chain 3: length 1910, non-inverting, pass (1942 bits compared, every flop in place)
    SCAN PASS: 8 chains, 3852 shift cycles

The floorplan and scan check passes on the clock-tree database with the new pins, and the Vt mix after global routing is 2.9% SLVT (5,535 of 190,106 cells).
