=====================================================================
r09 make signoff from a fresh clone, cut off after the ECO stage
=====================================================================

Run r09 is ``SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` on a fresh ``git clone`` at commit cfe9e5f with an empty ``build/``, started at 07:45 on 2026-12-22 on a fresh machine of this kind (48 GB, 15 cores, no swap until a 24 GB swap file was added by hand before the run).
A first clone at commit 1abf8ee was stopped before its clock-tree stage and cloned again at cfe9e5f, which adds the scan-chain ends and the reset synchronizer to the port registers that the tree balances; r09 is the second clone's run.
The machine stopped at the end of the session, after the ECO stage and before ``signoff run`` had given a verdict, and its ``build/`` went with it: r09 has no sign-off verdict, no ``runs/signoff.csv`` and no layout picture.
The figures below were read from the stages' logs while the run went on, before the stop; the logs themselves are lost.

Stages
======

Wall times from the ORFS logs' times and the stamps; peak memory from ORFS's own lines.

==============  ==================  =============  =========================================================================================================================================================
Stage           Wall time           Peak memory    Result
==============  ==================  =============  =========================================================================================================================================================
synth           about 2 min 35 s    -              yosys 2 min 11 s
floorplan       about 1 min 5 s     -              -
global_place    about 5 min 55 s    -              -
place           about 3 min 40 s    -              -
cts             13 min 35 s         4.1 GB         6 gate buffers, 40 clock buffers upsized, setup repair of 956 endpoints with 13 buffers, 2,694 hold buffers, worst slack +0.03 ps setup and +7.10 ps hold
grt             20 min 53 s         5.9 GB         repair_timing 1,088 s: 1,068 setup endpoints, 73 buffers, 1,530 hold buffers
route           42 min 8 s          47.6 GB        router 41 min; 0 violations after five passes, 0 antenna violations
eco             about 53 min        47.5 GB        setup -13.98 to +2.48 ps, hold -14.53 to +7.18 ps; whole block rerouted to 0 violations
==============  ==================  =============  =========================================================================================================================================================

This machine ran the stages about twice as fast as r08's (synthesis to placement in 13 minutes, against 25 min 50 s).

Clock tree
==========

Commit cfe9e5f balances the port registers (138 with the scan-chain ends and the reset synchronizer) on both sides after the clock-pin slew upsizing.
As built, they stood from -25.3 to +27.3 ps of the mean at SS (the flow's estimate); balanced and repaired, from -11.6 to +24.7 ps, with 11 lifts and 11 BUFx4 delay buffers.
The balancing rounds moved five leaves back and forth between a delay buffer and the net above it, and left 7 BUFx4 that drive nothing (``clkpad_6``, ``7``, ``10`` and ``13`` to ``16``): a weakness of r09's tree, found by a count of the cells that drive no load on its clock-tree database.
Commit cf6bb41 changes each port leaf once and undoes a change that leaves it further from the mean; a trial of that step on r09's tree database gave 2 lifts, 2 delay buffers, 5 changes undone, no unloaded buffer, and port registers from -12.5 to +27.0 ps at SS.

Detailed routing
================

The router took 41 min 0 s at 12 threads and reached 0 violations at its own pass count, with 0 antenna violations.

======  ===========  ===========
Pass    Violations   Wall time
======  ===========  ===========
0       33,834       13 min 5 s
1       5,158        15 min 55 s
2       4,195        7 min 19 s
3       123          3 min 47 s
4       0            52 s
======  ===========  ===========

811,160 um of wire and 1,616,103 vias.
The router's peak was 47,625 MB; the machine's used memory peaked at 47,059 MB with 484 MB in the swap file.

ECO stage
=========

On its own extraction of the routed block the ECO stage read setup -13.98 ps and hold -14.53 ps (TNS -25.63 ps), repaired 2 setup endpoints and 563 hold endpoints with 86 hold buffers (558 cells changed), and routed all 182,262 signal nets again from their global routes: 33,928, 5,210, 4,228, 214, 9 and 0 violations in six passes, 42 min 25 s, router peak 47,469 MB.
The machine's used memory peaked at 48,169 MB with 5,611 MB in the swap file.
After it, setup +2.48 ps and hold +7.18 ps on the stage's extraction.

What r09 leaves
===============

- No sign-off verdict: the stop came before ``signoff run`` ended.
- The route and ECO stages needed the hand-made swap file (``dr_memory`` stays open).
- Run r10 repeats ``make signoff`` from a fresh clone at cf6bb41.
