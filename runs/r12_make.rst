=====================================================================
r12 make with pass-by-pass routing, from the global-routing stamp
=====================================================================

Run r12 is ``make`` in a fresh ``git clone`` of commit c29c372, which routes the route and ECO stages pass by pass (``flow/route_passes.tcl``): the three passes that rip up and route every net use workers of 14 by 14 global-routing cells instead of the router's 7 by 7, for the router's memory (item ``dr_memory``).
It ran on 2026-12-23 on the machine of run r11 (48.3 GB, 15 cores).
Its ``build/`` held a copy of run r11's ``build/flow``: the stages synthesis to global routing had the same inputs at c29c372 as at r11's commit 9569aa1, so their content-keyed stamps stood and the make began at the route stage, whose inputs now include ``flow/route_passes.tcl``; the route, ECO and finish stages ran from the start.
Run r11's stages up to global routing are themselves a ``make`` from a fresh clone with an empty ``build/`` (``runs/r11_make.rst``).
The machine's 24 GB swap file, made by hand for run r11, was turned off (``swapoff``) at 14:27, before the router's first pass; the rest of the run had no swap.
A memory sampler logged the machine's used memory and swap every 10 s (``free -m``), and the largest OpenROAD process's resident size.

Trial t14
=========

Before the run, the router's first pass ran outside ``make`` on run r11's globally routed database (``5_1_grt.odb``, ORFS's ``run`` target in a folder outside the checkout, 12 threads, jemalloc preloaded), with ``detailed_route -single_step_dr`` and one ``drt::detailed_route_step_drt`` at a size of 14.
It peaked at 26.6 GB, where run r11's same pass at the router's size of 7 peaked at 47.6 GB; it took 22 min 21 s against 32 min 32 s and ended with 25,268 violations against 33,829.
The trial was stopped in its second pass, and the run repeated its first pass exactly.

Stages
======

``make -f flow/flow.mk finish`` (``/usr/bin/time -v``) from 14:25 to 18:05: 3 h 40 min 5 s, largest process 33.4 GB.
A rehearsal of CI ran beside the ECO stage (16:19 to 16:56, ``nice -n 19``), which lengthened it.

================  ============  ============  =============  ===================================================================
Stage             Wall time     r11           Peak memory    Result
================  ============  ============  =============  ===================================================================
synth to grt      stamps        \             \              run r11's, unchanged inputs
route             1 h 27 min    1 h 36 min    28.6 GB        0 router violations after six passes
eco               1 h 40 min    1 h 38 min    33.4 GB        setup -7.7 to +4.7 ps, hold -27.0 to -10.3 ps; 0 violations after seven passes
finish            32 min        \             6.9 GB         setup +4.69 ps, hold +1.65 ps (the flow's own view); GDS
================  ============  ============  =============  ===================================================================

Peak memory is ORFS's line for each step (route, finish) and, for the ECO stage, which prints none, the largest process of the make (``/usr/bin/time``); the ECO stage's process holds about 8 GB of design and timing data beside the router.

Detailed routing
================

Route stage, 12 threads, jemalloc preloaded.
Passes 0 to 2 at a size of 14, the rest at the router's own size of 7; run r11's passes, at the router's own schedule, beside them.

======  ============================  ===========  ============================
Pass    Size, offset                  Violations   Wall time (r11)
======  ============================  ===========  ============================
0       14, 0                         25,268       20 min 4 s (32 min 32 s)
1       14, -4                        5,678        24 min 36 s (33 min 43 s)
2       14, -10                       5,289        23 min 28 s (16 min 7 s)
3       7, 0                          155          13 min 43 s (8 min 32 s)
4       7, -1                         15           1 min 38 s (2 min 0 s)
5       7, -2                         0            8 s (8 s)
======  ============================  ===========  ============================

``detailed_route`` took 5,081 s (run r11: 5,673 s).
The router's peak was 27,977 MB (run r11: 47,638 MB), and the machine's used memory reached 28,716 MB of its 48,330 MB, with no swap.
The antenna check found 0 net and 0 pin violations, so there was no second routing.

ECO stage, 12 threads: the repair changed 439 cells, destroyed the wires of all 182,550 routed signal nets and routed the block again.

======  ============================  ===========  ============================
Pass    Size, offset                  Violations   Wall time
======  ============================  ===========  ============================
0       14, 0                         25,042       22 min 3 s
1       14, -4                        5,730        25 min 23 s
2       14, -10                       5,230        18 min 23 s
3       7, 0                          190          10 min 13 s
4       7, -1                         5            2 min 2 s
5       7, -2                         5            8 s
6       7, -3                         0            44 s
======  ============================  ===========  ============================

The router's line gave a peak of 32,633 MB for the process (run r11: 47,772 MB, with up to 5.3 GB in swap), 7.8 GB of it held before the router started; ``/usr/bin/time`` gave 33.4 GB.
The machine's used memory reached 40,387 MB with the CI rehearsal beside it, and 27,998 MB after the rehearsal ended, with no swap.

The ECO stage's lines::

    ECO: 439 cells new, moved or resized; the wires of all 182550 routed signal nets destroyed, their global routes kept
    ECO: the router ended with 0 violations
    ECO: setup -7.7 -> 4.7 ps, hold -27.0 -> -10.3 ps

The finish stage's lines::

    finish_vt: 4 hold misses at the fast corner, -2.37 ps at worst; 1 padded gates capture them
    finish_vt: clock gate u_delay_idft.u_clock_gate.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL, hold 1.65 ps at worst
    finish_vt: 138 port registers, -20.8 to +28.9 ps from the mean arrival at the slow corner
    finish_vt: 4 port leaves swapped to SLVT; port registers -20.7 to +17.4 ps from the mean arrival
    finish_vt: 7 drivers swapped to SLVT; 0 pins over the limit; setup 4.69 -> 4.69 ps, hold -10.28 -> 1.65 ps

Views
=====

``make -j 8 views VIEWS_THREADS=1`` on the final database took 14 min 10 s, and every view's own check passed.
The two Liberty models differ from run r11's, as the database does, so they were committed at 4b001ec for the sign-off's ``rebuilt`` check before ``make signoff`` ran.

The layout
==========

``runs/r12_routed.png`` is drawn from the final GDS by ``flow/gds_image.py``, as run r11's picture was.

The sign-off
============

In the same clone, at commit 4b001ec, ``SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` (``/usr/bin/time -v``) ran from 18:22 to 20:12, 1 h 49 min 20 s, largest process 14.5 GB, the swap still off.
Every flow stage was up to date by its stamp; the views took 21 min (at ``-j 4``), ``signoff run -j 12 --record`` 69 min 46 s, the four-state run, Vt mix and floorplan check 2 min, the scan shift simulation 8 min and the clock report 9 min.
Its lines, as printed::

    signoff: PASS flow
    signoff: PASS views
    signoff: PASS command
    signoff: PASS fourstate
    signoff: PASS vt_mix
    signoff: PASS floorplan
    signoff: PASS scan_shift
    signoff: PASS clock
    SIGNOFF PASS srsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views step rebuilt both Liberty models byte for byte as committed at 4b001ec (``rebuilt`` 2 of 2), and ``--record`` rewrote ``runs/signoff.csv`` with five changed figures: setup 4.577 to 4.689 ps, hold 2.181 to 1.654 ps, power 97.7173 to 97.6602 mW, cell area 22,030.4 to 22,029.2 um2, wire length 811,222 to 807,732 um.

The sign-off's figures against run r11's (final database at 746bdfe):

================================  ==========================  ================================
Figure                            r11                         r12
================================  ==========================  ================================
Setup, func, SS / TT / FF         +4.58 / +250.6 / +306.3 ps  +4.69 / +252.7 / +309.8 ps
Setup, shift, SS                  +1.366 ns                   +1.368 ns
Hold, SS / TT / FF                +5.54 / +7.59 / +2.18 ps    +2.63 / +6.54 / +1.65 ps
Port-register skew, SS / TT / FF  21.1 / 8.6 / 13.4 ps        20.7 / 9.0 / 14.8 ps
Clock-pin slew at TT              51.1 ps                     51.0 ps
Static drop, VSS / VDD            1.26% / 1.19%               1.25% / 1.19%
Power at TT                       97.7 mW                     97.7 mW
Placed cells                      182,179                     182,165
Wire length                       811,222 um                  807,732 um
Vias                              1,617,488                   1,571,033
Worst slew at SS                  297.9 ps                    291.7 ps
LVS                               0 shorts, 0 opens           0 shorts, 0 of 182,988 nets open
================================  ==========================  ================================

The project's clock report at SS: input registers -20.3 to +17.4 ps, output registers -20.7 to +17.4 ps from the mean arrival of 587.2 ps (budget 30 ps); at FF -11.5 to +14.8 ps, at TT -7.7 to +9.0 ps; clock-pin slew at TT 51.0 ps over 15,276 register pins and 31.0 ps at the SRAMs.
The Vt mix: SLVT 2.0% of 182,165 cells. The scan shift simulation: 8 chains of 1,909 or 1,910 flops, 3,852 shift cycles, every flop in place.

Hold at FF is now the block's smallest margin at +1.65 ps beyond the 8 ps hold uncertainty, 0.5 ps less than run r11's; the routing is new, and the ECO and finish stages' hold repair aims at the flow's own margin, not at a larger one.
The flat timing with the neighbours that the integration notes ask for may read a few ps worse than the block alone.
