===================================
r03: placed within 5% of the period
===================================

Commit 3937524: the RTL of r02 mapped with ABC's delay-driven script, floorplanned by ``flow/floorplan.tcl`` and placed with the flow's repair.

Floorplan
=========

::

    Floorplan: cells 17714.3 um2, macros 11235.8 um2, core 356.9 x 176.3 um (62932.1 um2, 46.0%), die 361.260 x 180.630 um

The project's floorplan check (``make floorplan-check``) on the placed database:

::

    ok   utilization 46.00% (28950.2 um2 of cells and macros in 62932.1 um2)
    ok   die 361.260 x 180.630 um, 2:1
    ok   macro row x 84.240 to 270.000, 82.080 um into the core (share 0.28), centred vertically
    ok   keep-outs of 2.0 by 2.0 um around every macro
    ok   s_axis_* on the west edge on M4, bit 0 southmost
    ok   m_axis_* on the east edge on M4, bit 0 southmost
    ok   clk, rst_n, scan_en, scan_in and scan_out on the south edge around its middle
    ok   signals route up to M7
    ok   8 chains of 1884 1885 1884 1885 1885 1884 1885 1885 flops, 15077 of 15079 flops
    FLOORPLAN CHECK PASS

The two flops off the chains are the asynchronously cleared synchronizer stages.

.. image:: r03_placed.png

The picture colours the cells by unit: spatial DFT blue, corner turn green, delay IDFT purple, power orange, top-K brown, output framer pink, input framer red; grey cells are those that synthesis named without their unit.
The spatial DFT fills the west, the delay IDFT wraps the macro row above and below, and the top-K and output framer sit against the east edge.

Timing
======

After detailed placement, ideal clocks, flow constraints (scan_en free):

::

    Timing of 3_place.odb under srsc_flow.sdc
    setup WNS -40.4 ps, TNS -7318.1 ps (slow)
    hold WNS -5.0 ps, TNS -49.2 ps (fast)
    Failing endpoints by unit: u_delay_idft 360 u_spatial_dft 90 u_topk 2 u_power 60 u_out_framer 7

The worst setup slack is within the 47 ps (5% of 941 ps) allowed at this stage.
Worst endpoint of each unit:

=====================  =========  ==========================================================
Unit                   Slack      Worst path
=====================  =========  ==========================================================
``u_delay_idft``       -40.4 ps   W16 exponent register to the selected product term (26 cells)
``u_spatial_dft``      -33.7 ps   spatial shift to the rounded output word
``u_topk``             -27.4 ps   held candidate against the list, into the compare results
``u_power``            -25.8 ps   IDFT output register into the folded square sum
``u_out_framer``       -7.1 ps    list tag, settings select and floor into the threshold sum
``u_corner_turn``      +180.4 ps  SRAM read into the channel register
``u_in_framer``        +149.6 ps  settings decode
=====================  =========  ==========================================================

The W16 path starts at one exponent register that synthesis shares between the four lanes and selects the products before they are added; moving the selection after the products is the RTL fix if the clock tree leaves it short.
Hold is repaired after the clock tree, which this run did not reach.

Early sign-off and Vt mix
=========================

``signoff run signoff/srsc.toml --early build/.../3_place.odb``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 40 s
    PASS  exceptions   3 of 3 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 203 s
    PASS  sdc          20 of 20 items passed, 203 s
    SIGNOFF PARTIAL srsc (not signed off): 5 passed

``scripts/vt_mix.tcl`` on the same database: RVT 74.1%, LVT 24.8%, SLVT 1.1% of 165,964 cells.

Size and the choice of LANES
============================

Cells of each unit, from a hierarchical synthesis of the same RTL (``make flow-units``, Yosys's own delay mapping, so the total is lower than the flat run's 146,600):

=====================  ========  ===============================
Unit                   Cells     Share that scales with lanes
=====================  ========  ===============================
Delay IDFT             45,071    about 0.6 at 2 lanes
Spatial DFT            27,423    all but the input buffer
Top-K                  17,541    about 0.55 at 2 lanes
Power                  8,255     half
Output framer          4,973     none
Corner turn            4,661     none
Input framer           586       none
Total                  108,561
=====================  ========  ===============================

At 4 lanes the block has 146,600 cells after synthesis and 158,096 as placed, three times the planned 52,000.
Halving the lane-proportional parts gives about 67,000 cells in the hierarchical count, about 90,000 after the flat mapping, and about 97,000 as placed.
The plan's rule (the 4 or 2 lanes whose count comes nearer 52,000 as placed) therefore picks 2 lanes.
The design stays at 4 lanes in this run, because at 2 lanes a matrix takes 2,048 cycles and the latency bound becomes 2,240, while the locked limits bind 1,024 cycles, 512 matrices per slot and 1,120 cycles of latency, which only 4 lanes meet.
The conflict stands open in ``signoff/pending`` under the key ``lanes``.

What was not run: the clock tree, routing, extraction and every sign-off check but the early one.
