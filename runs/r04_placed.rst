=========================================
r04: RTL fixes of the r03 paths, placed
=========================================

Commit 775d495: the RTL changes that r03's worst paths called for, with the same flow settings.

- W16 rotation: the fixed-constant products are formed first and then selected, and each lane has its own select registers (a ``keep`` on the ``always_ff`` block stops synthesis from merging the four lanes' registers into one with a fanout of about 90).
- Spatial DFT: the rounding half is added with the sum of four, and the shift is decoded into a one-hot select one stage early, so the output stage only shifts and saturates.
- Power: the two squares of each lane are reduced and registered apart and added in the next stage.

Output bits and latencies are unchanged; the bench passed every run on this commit.

Floorplan and size
==================

::

    Floorplan: cells 19500.4 um2, macros 11235.8 um2, core 367.7 x 181.7 um (66822.0 um2, 46.0%), die 372.060 x 186.030 um

Synthesis gave 166,883 cells (19,500 um2), against 146,600 in r03.
The sign-off's size check on this netlist:

::

    FAIL  size         1 of 2 items passed, 63 s
            fail cells: 1.6025e+05 cells (at most 1.56e+05), buffers and ties aside; 104000 planned

The RTL changes add a few hundred flops and about 400 um2 by the per-module syntheses, so most of the 20,000 extra cells come from the mapping of the whole design, which moves with the logic around it.
The miss stands in ``signoff/pending``.

The floorplan check passed (utilization 46.00%, die 2:1, row x 87.8 to 273.6 um and centred, keep-outs, pin sides and order, top layer M7, eight chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops on them).
Vt mix after placement: RVT 78.0%, LVT 21.9%, SLVT 0.1% of 177,519 cells.

.. image:: r04_placed.png

Timing
======

After detailed placement, ideal clocks:

::

    Timing of 3_place.odb under srsc_flow.sdc
    setup WNS -9.5 ps, TNS -101.5 ps (slow)
    hold WNS -5.8 ps, TNS -94.2 ps (fast)
        -9.5 ps  18 cells  u_delay_idft.lane[3].w64_multiply.u_w64.operand_im[16]$_DFF_P_/QN -> u_delay_idft.lane[3].w64_multiply.u_w64.cross_re_low[24]$_DFF_P_/D
        -8.4 ps  18 cells  u_topk.list_tag$_DFF_P_/QN -> u_out_framer.threshold_sum[34]$_DFF_P_/D
        -7.7 ps  18 cells  u_delay_idft.label_pos[12][3]$_DFF_P_/QN -> u_delay_idft.lane[3].u_w16.operand_im[15]$_DFF_P_/D
    Failing endpoints by unit: u_delay_idft 14 u_out_framer 9 u_spatial_dft 5

The sign-off mode ``func`` (``scan_en`` held at 0) gives the same figures.

==============================  =========  =========
Figure                          r03        r04
==============================  =========  =========
Setup WNS                       -40.4 ps   -9.5 ps
Setup TNS                       -7.32 ns   -0.10 ns
Failing endpoints               519        28
Hold WNS (before repair)        -5.0 ps    -5.8 ps
Cells after synthesis           146,600    166,883
==============================  =========  =========

Early sign-off on the placed database:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 33 s
    PASS  exceptions   3 of 3 items passed, 195 s
    PASS  constrained  19 of 19 items passed, 196 s
    PASS  sdc          20 of 20 items passed, 196 s
    SIGNOFF PARTIAL srsc (not signed off): 5 passed

What was not run: the clock tree, routing and the sign-off checks other than size and the early run.
