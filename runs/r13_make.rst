=====================================================================
r13 clean make to routing, and the incremental ECO stage
=====================================================================

Run r13 is ``make route`` in a fresh ``git clone`` of commit 4d160ac with an empty ``build/`` (a link to a folder under ``/var/cache``), on 2026-12-24, on a machine of this kind (15 cores, 47 GB, no swap), followed by trials of the new ECO stage on its routed database.
It is the baseline that the hold work of this session starts from, and it is not a release run: the ECO stage changed four times during it, and its later steps were run by hand with the stage's own commands, as written below.

Stages to routing
=================

``/usr/bin/time -v make route``: 1 h 56 min 38 s, largest process 28.6 GB.
Every stage repeated runs r11 and r12 exactly where the logs can be compared: 160,253 cells after synthesis (buffers and ties aside), 2,650 hold buffers in the clock tree's repair, and the route stage's passes 25,268 / 5,678 / 5,289 / 155 / 15 / 0 violations.

================  ============  =============
Step              Wall time     Peak memory
================  ============  =============
synthesis         about 3 min   \
floorplan         1 min 4 s     1.5 GB
global place      7 min 12 s    3.0 GB
place             4 min 13 s    1.8 GB
clock tree        18 min 58 s   4.0 GB
global route      31 min 17 s   5.8 GB
detailed route    48 min 42 s   28.0 GB
fill              19 s          1.4 GB
================  ============  =============

ECO stage before the repair
===========================

The ECO stage's extraction of the routed block at SS and FF gave setup -7.67 ps and hold -27.01 ps, as in run r12 and the issue's baseline.
The worst hold path at SS starts in the delay IDFT's gated branch and ends at a free register of the power unit, with 105.8 ps between the two clock pins and a data path of 85.6 ps (one QN to D through an inverter):

::

    518.6 ^ u_delay_idft.tap_data[10]$_SDFF_PN1_/CLK (SDFHx2_ASAP7_75t_SL)
    604.2 v u_power.square_iq[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)       data arrival
    624.4 ^ u_power.square_iq[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -27.0   slack (VIOLATED)

The delay IDFT's branch came at 561.6 ps at SS against 585.3 ps for the free registers, and 28 of the 29 other gated branches 7.8 to 56.1 ps after them (``u_spatial_dft.g_half[1].g_slot[8]`` at 641.4 ps).
The worst paths at FF were -1.2 ps and -0.8 ps, between spatial DFT slots and from the delay IDFT to the power unit.

ECO trials
==========

All trials read the route stage's ``5_3_fillcell.odb`` of this run.

1. Commit cefed2d (one session repairs and routes the touched nets incrementally), started by ``make finish`` at 04:46.
   The repair (1 gate pad, 3 port leaves in SLVT, 2 buffers for slew, 3 Vt swaps for setup, 1,080 hold buffers to 12 ps) gave 1,089 changed cells and 2,154 nets to route, 1,071 of them with wires.
   The router crashed with a segmentation fault while it read the kept wires (``odb::dbWireDecoder::next``, ``dbTechVia::getTopLayer``).
2. Tests of the cause, each a fresh session on the same database with the router's reading alone (``detailed_route -single_step_dr``): the database as routed, 20 clock leaf buffers swapped to SLVT, 1,000 wires destroyed, an incremental global routing, and 50 moved cells with their wires destroyed before or after it all read cleanly.
   A session with the stage's whole repair, run by hand without jemalloc, wrote a database that the router read.
3. Commit 6bf96e2 (repair and routing in separate processes): the edited database written by the stage itself held a wire on ``net45279`` (an SRAM input, which no edit touched) whose sixth via the decoder could not read; ``flow/eco_wires.py`` and the router both stopped on it.
   Commit 58069d6 (wires destroyed after the incremental global routing) and commit d6b7791 (no incremental global routing; the global router then stopped in ``dbNet::getSignalWireCount``) wrote corrupt databases as well, while a session by hand without jemalloc and without ``-end_incremental`` wrote 181,479 readable wires.
   Every corrupt database came from a session under ``make``, which preloads jemalloc, and every clean one from a session without it; commit 3fbcc49 runs the repair session without it.
4. Commit 3fbcc49: the repair session wrote a clean database (181,479 wires read after the whole-block global routing, which routed 10,910 um for the nets without wires).
   The incremental pass at size 14 took 520 s and ended at 1,186 violations, and the first repair pass at the router's own size of 7 grew to 39.5 GB at 20% and was killed for memory; the route stage's same pass had held 15.5 GB.
5. Commit cdef5a2's routing session (repair passes at size 14), run by hand on the same edited database at 12 threads with jemalloc: 1,186 / 398 / 2 / 0 violations in four passes (495, 540, 325 and 18 s), 24 min 17 s of routing, 29.3 GB largest process.

ECO rounds on the routed wires
==============================

Round 1, as in trial 5 (the repair session under make at 3fbcc49, the routing session by hand at cdef5a2):

* Gate pads: the delay IDFT's branch at 561.6 ps against 585.3 ps got ``eco_clkpad_0`` (BUFx4, RVT).
* Port leaves: port registers at -17.0 to +25.9 ps from the mean at SS; 3 leaves took SLVT, leaving -17.0 to +17.5 ps.
* Slew: 2 buffers on 1 net. Setup: 4 endpoints, 3 Vt swaps, -7.67 to +6.6 ps on the repair's estimate.
* Hold: 1,119 endpoints under the 12 ps margin, 1,080 hold buffers.
* 1,089 cells new, moved or resized, 2,154 nets to route, 1,071 of them with wires; routed to 0 violations in four passes.

Round 2's repair session (by hand, 12 threads, without jemalloc) extracted round 1's routed database: setup +3.66 ps, hold -8.27 ps.
The clock trims then took ``eco_clkpad_0`` to SLVT and no port leaf; hold came to -0.4 ps at FF and +16.2 ps at SS, setup +3.7 ps.
The pad's Vt choice shows why the repair of round 1 did not hold: balanced at SS, the padded branch is late at FF.

==========  ============  ============  ==================
Pad         Branch, SS    Branch, FF    Free registers
==========  ============  ============  ==================
RVT         602.8 ps      347.9 ps      585.6 / 318.8 ps
LVT         592.3 ps      343.0 ps      585.6 / 318.8 ps
SLVT        586.2 ps      340.6 ps      585.6 / 318.8 ps
==========  ============  ============  ==================

The worst hold paths at FF all end in that branch, from free registers: ``u_spatial_dft.stage4_re[3][12]`` (clock pin at 290.3 ps) to ``u_delay_idft.lane[2].w64_multiply.u_w64.weight_sum[9]`` (363.3 ps), -0.4 ps.
Round 1's hold repair judged these paths with the pad unrouted, on the stage's estimate of its delay; once routed the pad put the branch about 29 ps after the free registers at FF, so the 12 ps margin was not enough there.

Round 2 then repaired on the routed wires (148 endpoints, 150 hold buffers) and routed incrementally:

* pass 0, 359 violations (453 s); pass 1, 59 (430 s); pass 2 stopped with DRT-1231 on five nets, among them the clock leaf ``clknet_leaf_316_clk_regs``, whose wires the stage destroyed;
* again: 140 (435 s), 122 (449 s), 59 (69 s), then six passes at 59 that took no time, and the stall limit ended the routing.

The 59 were 47 shorts on M2 and M3 between signal nets, 4 rechecks, 4 cut spacings, 3 end-of-line keep-outs and 1 cut short (``reports/5_4_eco_drc.rpt``).
The stage then began the whole-block routing, which was stopped by hand at 07:50, since it could not end before this session's landing.
The ECO stage now runs one repair round (commit after cdef5a2); the second round's data above is kept as the record of the attempt.

One repair round, end to end
============================

With one repair round, round 2's session only reports, and the stage ends.
That session, run by hand with ``eco_rounds`` at 1 on round 1's routed database, repeated the figures above exactly and wrote the trimmed ``5_route.odb``.
The finish stage then ran by hand with make's own ORFS command (11 min 3 s, 6.9 GB):

::

    finish_vt: before, setup 3.66 ps, hold -0.41 ps
    finish_vt: 1 hold misses at the fast corner, -0.41 ps at worst; 1 padded gates capture them
    finish_vt: clock gate u_delay_idft.u_clock_gate.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL, hold 3.64 ps at worst
    clock_vt: 1 port leaves swapped to SLVT; port registers -21.0 to +17.8 ps from the mean arrival
    finish_vt: 3 drivers swapped to SLVT; 0 pins over the limit; setup 3.66 -> 3.66 ps, hold -0.41 -> 3.64 ps

On the flow's own extraction the final database has setup +3.66 ps at SS and hold +3.64 ps, the worst over SS and FF (run r12: +4.69 and +1.65 ps, which the sign-off repeated), so the ECO stage with one round gains 2 ps of hold and misses the +6 ps target.
The ECO stage took about 35 min in all here (repair 10 min, routing 25 min, check 6 min), against 70 min to 1 h 40 min for the whole-block reroute.
``runs/r13_placed.png`` is the final placement (``make flow-image FLOW_IMAGE_ODB=6_final.odb``), coloured by unit with the new ``flow/layout_image.py``.

The next fix follows from the table above: the gate pad is routed and trimmed after the hold repair has been judged on its estimate, and the padded branch, balanced at SS, stays about 22 ps late at FF.
Routing and trimming the pads in a round of their own before the hold repair, or balancing the delay IDFT's branch in the clock tree stage on a wire model that agrees with extraction, would give the repair the clock that sign-off sees.

Not run or not checked
======================

* The sign-off was not run on this database before the landing; ``signoff run --only timing`` was started on it at 08:48 and its result is not recorded here. The hold figures above are the flow's own, on its extraction at SS and FF; TT was not timed.
* The views, ``make leakage``, ``--release`` and the project's checks were not run on it.
* No ``make`` ran the changed ECO stage end to end: round 1's routing, round 2's check and the finish stage were run by hand with the stage's commands after the failed attempts, so the ECO and finish stamps were never written.
* The ECO stage destroys the wires of clock leaves whose buffer only changed Vt (3 port leaves in round 1), which is not needed, since the flavours share their pins.
* Why jemalloc with ``dbWire_destroy`` leaves a corrupt wire, and why the second round's routing stalled, was not found.
