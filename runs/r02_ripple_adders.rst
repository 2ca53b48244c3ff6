=========================================
r02: placed timing 440 ps short (ripples)
=========================================

Commit 2b44b4a (RTL) with the flow of f4f78c5 was synthesized (124,276 cells, 16,180.6 um2), floorplanned at 46% (core 347.2 x 171.5 um) and placed with repair.

::

    Timing of 3_3_place_gp.odb under srsc_flow.sdc
    setup WNS -652.7 ps, TNS -864575.8 ps (slow)
    Timing of 3_place.odb under srsc_flow.sdc
    setup WNS -439.7 ps, TNS -692861.7 ps (slow)
    Failing endpoints by unit: u_delay_idft 1726 u_power 187 u_spatial_dft 1239 u_out_framer 108 u_topk 77 top 2

Diagnosis
=========

Every arithmetic unit failed by about 500 ps before repair, even where a stage holds a single 46-bit compare.
The output framer's threshold compare shows the cause: after the start flop the path is a chain of 23 majority cells, one carry per bit, at about 47 ps each.

::

    u_out_framer.threshold[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    81.7   81.7
    _217359_/Y (MAJx2_ASAP7_75t_R)                                56.8  259.1
    _217360_/Y (MAJx2_ASAP7_75t_R)                                48.1  307.1
    ...                                                     (21 more MAJx2)
    u_out_framer.survivor[1]$_DFF_P_/D                                 1365.3
    slack (VIOLATED)                                                   -494.9

The top-K compare had 22 majority cells in series.
Yosys maps adders and comparators to Kogge-Stone prefix logic, but the flow's default ABC script (``abc_speed.script``) maps for area and carries no delay target, so ABC folded the prefix trees back into ripples.
A 46-bit adder and compare taken through the same steps alone gave 523 ps with that script and 370 ps with the platform's delay-driven script (``map -B 0.9``, chosen by ``ABC_AREA = 1``).

Fix and result
==============

``ABC_AREA = 1`` in the synthesis settings.
Static timing of the synthesized netlist with an ideal clock and no wires:

=========================  ========  ===========
Mapping                    Cells     Worst slack
=========================  ========  ===========
default (area)             124,276   -434.1 ps
delay-driven               146,600   +99.5 ps
=========================  ========  ===========

The delay-driven mapping costs 18% more cells.
Run r03 placed it.
