=====================================================================
r14 make signoff with the gated output stream
=====================================================================

Run r14 is ``SIGNOFF_CORES=8 SIGNOFF_RECORD=1 make signoff`` (``/usr/bin/time -v``) in a fresh ``git clone`` with an empty ``build/`` (a link to a folder under ``/var/cache``), on 2026-12-24, on a machine of this kind (15 cores, 47 GB, no swap).
Its flow is that of commit d47b4c1: the output registers drive their pins through the kit's AND2 gates, enabled by the reset synchronizer's second stage, and the ECO stage is main's incremental one with one repair round.
Commits after d47b4c1 were pulled into the clone while it ran; none of them changes an input of a flow stage, and the views, the sign-off and the project's checks ran on the files of the commit named in section The sign-off.

Two starts that stopped
=======================

The first start, at commit 5a81f13 with the gate written as RTL ANDs, stopped in the floorplan stage:

::

    Scan: kept u_reset_sync.output_enable$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)
    Scan: kept u_reset_sync.sync_first$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)
    [ERROR FLW-0904] Flops other than the two synchronizer stages have no scan twin: ...

Synthesis names the second stage after the ``output_enable`` port that it now drives, and the scan swap and the floorplan check knew the stages by the names ``sync_first`` and ``sync_second``.
Commit d29784e finds them as the cleared flops of ``u_reset_sync`` instead.

The second start, at d29784e, passed the floorplan stage, but a CI rehearsal of the same commit failed the floorplan check with ``FAIL utilization 46.60%, not 46% within 0.5``.
Its synthesis had 171,091 cells and 31,142.3 µm\ :sup:`2` with the macros, against 166,883 and 30,736.2 µm\ :sup:`2` for commit 7facc35's RTL in a synthesis run beside it, and all of the difference was in the logic that ABC maps, none in the named registers of any unit.
The 54 ANDs had changed ABC's mapping of the whole block.
Commit d47b4c1 makes the gates kit cells behind a wrapper (``srsc_output_gate``), which ABC does not see: the synthesis of that tree gave 166,937 cells (the 54 gates more) and 30,741.0 µm\ :sup:`2`.
The run was stopped in global placement and started again at d47b4c1 with an empty ``build/`` at 18:21.

Stages
======

Times are each step's own (ORFS's line); the ECO stage's is the make's, and its memory the largest process that a sampler saw every 30 s (``ps``).

================  ============  =============  ===================================================================
Step              Wall time     Peak memory    Result
================  ============  =============  ===================================================================
synthesis         3 min 56 s    2.6 GB         166,937 cells with the macros
floorplan         1 min 36 s    1.5 GB         the two synchronizer stages kept off the chains
global place      10 min 16 s   3.1 GB         \
place             4 min 54 s    1.9 GB         \
clock tree        23 min 6 s    4.2 GB         \
global route      49 min 9 s    5.8 GB         1,030 setup endpoints repaired, 1,345 hold buffers
detailed route    1 h 2 min     28.6 GB        0 violations after seven passes
ECO               34 min        28.2 GB        1,562 cells changed, 3,069 nets routed again; 0 violations after four passes
================  ============  =============  ===================================================================

The clock tree and global routing took longer than in run r13 (19 and 31 minutes): the netlist is new, since the gates change the names and the order of the cells, and so are its placement and routes.
Detailed routing at 12 threads ended its seven passes with 25,324, 5,764, 5,247, 198, 15, 1 and 0 violations (run r13: 25,268, 5,678, 5,289, 155, 15 and 0 in six).

ECO stage
=========

The ECO stage's extraction of the routed block read setup -14.66 ps and hold -14.64 ps before its repair.
Its one repair padded the delay IDFT's clock gate (``eco_clkpad_0``, branch at 580.2 ps at SS), resized 3 cells (2 of them Vt swaps) for setup and inserted 1,558 hold buffers to its 12 ps margin.
The routing session read 178,814 kept wires, routed the 3,069 touched nets incrementally (1,349, 342, 8 and 0 violations in 538, 620, 363 and 3 s), and wrote ``5_route.odb``.
On its own routed wires, the pad took its SLVT twin (the gate's branch +4.8 ps from the free registers at SS) and one port leaf its SLVT twin, and the stage read:

::

    ECO: round 2, setup 1.1 ps, hold -1.9 ps (13.5 ps at SS, -1.9 ps at FF) on the extraction of the ECO's routed wires
    ECO: done after round 2

At FF the padded branch stood at 351.1 ps against 323.8 ps for the free registers, 27 ps late, where it was 4.8 ps late at SS: the same cause as in run r13, which the ECO stage does not mend.

Finish stage
============

The finish stage (13 min with its report) found 3 hold misses at FF, -1.90 ps at worst, all into the padded branch, and gave the delay IDFT's clock gate its SLVT twin, which brought the branch to 587.3 ps at SS and 347.3 ps at FF (free registers 592.8 and 323.8 ps).
Its setup swaps then took 50 cells on the worst paths to SLVT:

::

    finish_vt: 51 drivers swapped to SLVT; 0 pins over the limit; setup 1.14 -> 3.40 ps, hold -1.90 -> 2.18 ps

The port registers stood -9.9 to +16.9 ps from the mean arrival at SS on the flow's extraction, and no port leaf was swapped.

Views
=====

``make -j 4 views VIEWS_THREADS=1`` on the final database ran from the end of the finish stage to 22:02, and every view's own check passed, among them ``SDC COMPARE PASS`` on all six stand-alone SDCs (154 ports each) and ``SCAN PASS 8 chains of 1909 or 1910 flops``.
The two Liberty models differ from run r12's, as the database does.
A watcher committed them as soon as the views step ended (commit 91824dd, at 22:02:55, with ``signoff/srsc.toml``'s note of their run) and pulled that commit into the run's clone, all before the ``signoff run`` step started, so that its ``rebuilt`` check compares the models with the ones that this run built.

The output stream's drop
========================

No timing check covers the path from ``rst_n`` through the second synchronizer stage's clear to the output pins, since the timer leaves clear arcs out.
A query of the final database with the flow's SPEF and ``sta_preset_clear_arcs_enabled`` set gave, at SS:

::

    380.0 1017.0 v input external delay
     21.6 1038.6 v rst_n (in)
    113.0 1190.8 ^ u_reset_sync.output_enable$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
     58.9 1392.3 v u_out_framer.u_output_gate.g_bit[27].u_and/Y (AND2x2_ASAP7_75t_R)
     52.8 1445.1 v output116/Y (BUFx2_ASAP7_75t_L)
          1448.7   data arrival time, m_axis_tdata[27]
             8.3   slack (MET) against the 1,882 ps bound less the 425 ps output budget

So the stream falls 410.1 ps after ``rst_n`` falls at its pin.
On the clock-tree database the same query had read 538.6 ps and a miss of 148.6 ps against that bound.
The clocked path from the second stage to the pins is timed like any other and is the tightest output path: +123.3 ps at SS on ``m_axis_tdata[27]`` (``make views``' port slacks).

``make leakage`` on the final database: 1.771 mW at SS (0.740 mW of standard cells), 1.116 mW at TT and 1.084 mW at FF, the SRAMs at their one corner's 1.031 mW.

The sign-off
============

``signoff run -j 8 --record`` ran from 22:03 to 22:59 on the files of commit 91824dd, and the project's checks after it to 23:06.
The make ended at 23:06 after 4 h 44 min 39 s (largest process 29.4 GB) and exited with status 2:

::

    signoff: PASS flow
    signoff: PASS views
    signoff: PASS picture
    signoff: FAIL command (exit 1, log build/signoff/command.log)
    signoff: PASS fourstate
    signoff: PASS vt_mix
    signoff: PASS floorplan
    signoff: PASS scan_shift
    signoff: FAIL clock (exit 2, log build/signoff/clock.log)
    SIGNOFF FAIL srsc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The one miss::

    fail slew/func/TT: 85.561 ps (at most 60), u_spatial_dft.g_half[1].g_slot[0].slot_data[34]$_DFF_P_/CLK; 16 of 15276 pins over

The leaf ``clknet_3_4_0_u_spatial_dft.g_half[1].g_slot[0].slot_clk`` is a BUFx24 at (91.0, 138.0) µm that drives 11 pins spread from x 27.4 to 91.1 µm and y 93.2 to 138.2 µm; the project's clock report reads the same pins at 89.8 ps at SS and 85.6 ps at TT.
The clock tree stage sizes clock buffers by their sinks' slew on its wire model, and a BUFx24 has no larger size, so the leaf had to be split or its registers placed closer; neither was tried in this run.
The miss stands in ``signoff/pending``.

=====================================  ==========================  ================================
Figure                                 r12 (sign-off at 4b001ec)   r14
=====================================  ==========================  ================================
Setup, func, SS / TT / FF              +4.69 / +252.7 / +309.8 ps  +3.40 / +234.3 / +342.3 ps
Setup, shift, SS                       +1.368 ns                   +6.64 ns
Hold, SS / TT / FF                     +2.63 / +6.54 / +1.65 ps    +10.93 / +15.38 / +2.18 ps
Port-register skew, SS / TT / FF       20.7 / 9.0 / 14.8 ps        16.9 / 18.7 / 25.3 ps
Clock-pin slew at TT                   51.0 ps                     85.6 ps (fails)
Static drop, VSS / VDD                 1.25% / 1.19%               1.23% / 1.14%
Power at TT                            97.7 mW                     96.9 mW
Placed cells                           182,165                     181,067
Worst slew at SS                       291.7 ps                    301.9 ps
LVS                                    0 of 182,988 nets open      0 of 181,885 nets open
=====================================  ==========================  ================================

The shift setup figure is 5.3 ns above run r12's; its worst path now runs from ``scan_in[4]``, and the cause of the difference was not looked into.
Every other check passed: the 12 bench runs on the RTL and, from four starts each, on the synthesised and final netlists, coverage (727 of 727 lines, 227 of 227 branches), mutants (28 of 30 and 19 of 20), equivalence, crossings, drc on 145 of 722 windows, lvs, routing, the grid and drop, and ``rebuilt`` on the models committed at 91824dd.
``--record`` rewrote ``runs/signoff.csv`` with this run's figures.

Not run or not judged
=====================

* ``signoff run --release``: not run, since the sign-off fails.
* The drop of the output stream after ``rst_n`` has no timing check (section The output stream's drop); the figure above is a query of the flow's extraction, not the sign-off's.
* The flow's SDC (``constraints/srsc_flow.sdc``) still says that the reset bound reaches ``m_axis_*`` through the second stage's clear, which the timer does not trace; it was left as it is, since it is an input of every flow stage and this run's stages are keyed on it.
* The hold margin of +6 ps that the hand-off aims at is missed at FF (+2.18 ps), for the cause given in section ECO stage.
