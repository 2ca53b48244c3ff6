====
Runs
====

One row for each run of the flow that decided something.
Timing is at the slow corner under the flow's constraints (5% derates, 28 ps setup uncertainty, scan flops and clock gates in), with ideal clocks before the clock tree; hold is at the fast corner before hold repair.
Areas are standard-cell areas from synthesis; the macros add 11,235.8 um2.

===  ==========  ==========================  ===============  =========  =========  =========  ========  ======  ====================================
Run  Date        Commit                      Stage reached    WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC     Area
===  ==========  ==========================  ===============  =========  =========  =========  ========  ======  ====================================
r01  2026-12-20  afd7422 (first full RTL)    floorplan        not timed  not timed  not timed  -         -       157,608 instances, 20,036.6 um2
r02  2026-12-20  2b44b4a (RTL), f4f78c5      detailed place   -439.7     -692.9     -6.2       -         -       124,276 cells, 16,180.6 um2
r03  2026-12-20  3937524                     detailed place   -40.4      -7.3       -5.0       -         -       146,600 cells, 17,714.3 um2
r03  2026-12-20  3937524                     clock tree       -142.8     -422.5     not read   -         -       repair stopped after 700 iterations
r04  2026-12-20  775d495                     detailed place   -9.5       -0.1       -5.8       -         -       166,883 cells, 19,500.4 um2
r04  2026-12-20  775d495, deb47cd            clock tree       -123.2     -0.25      -83.2      -         -       hold repair stopped, 8,914 hold buffers
r05  2026-12-20  775d495, af59623            clock tree       -2.1       -0.01      -34.6      -         -       387 hold buffers
r05  2026-12-21  af59623, e34a48e            global route     -0.1       -0.0001    +10.0      0         -       182,058 cells, 22,154.6 um2
r05  2026-12-21  af59623, e34a48e            detailed route   not timed  not timed  not timed  0         41,696  stopped after the router's first pass
r05  2026-12-21  a2ff5fa                     global route     not timed  not timed  not timed  0         -       trial of the M2 and M3 adjustment, no repair
r06  2026-12-21  970b37d on r05              global route     +0.1       0          +10.0      0         -       514 hold buffers more, SRAM clock repeaters
r06  2026-12-21  970b37d on r05              detailed route   not timed  not timed  not timed  0         8       five passes, 2 h 25 min at 12 threads
r06  2026-12-21  b644d09 (sign-off)          GDS, sign-off    -17.2      -0.38      -24.8      0         8       182,577 cells, 33,663 um2 with macros, 50%
r07  2026-12-21  28879c2 (make, clean)       detailed place   +0.2       0          not read   -         -       from a clean build/, every stage keyed on content
r07  2026-12-21  28879c2 (make, clean)       clock tree       -0.7       -0.0007    +7.1       -         -       2,602 hold buffers, fitted clock wire model
r07  2026-12-21  28879c2 (make, clean)       global route     +0.1       0          +10.0      0         -       1,354 hold buffers more, 1,091,921 um, 60 min
r08  2026-12-21  c87ad32 (make, clean)       global route     +0.1       0          +10.0      0         -       as r07 in every stage; 2 h 1 min from clean
r08  2026-12-21  7f3c2d0 (make signoff)      detailed route   -13.6      -0.03      -27.1      0         0       six passes, 1 h 46 min at 12 threads, 47.6 GB
r08  2026-12-21  f54f5f6 (make eco)          ECO routing      not timed  not timed  not timed  -         463     extraction apart; stopped on DRT-1231 in pass 3
r08  2026-12-21  36afd11 (make eco)          ECO routing      +0.8       0          +5.4       -         1,160   6,154 nets rerouted; 59 passes without change
r08  2026-12-22  129f8e6 (make eco)          ECO routing      +6.2       0          +5.4       -         0       whole block rerouted, eight passes, 47.8 GB
r08  2026-12-22  129f8e6 (make signoff)      GDS, sign-off    +6.2       0          +5.4       0         0       160,253 cells; fails electrical only (8 pins)
r09  2026-12-22  cfe9e5f (make signoff)      clock tree       +0.03      0          +7.1       -         -       fresh clone; 2,694 hold buffers, 7 unloaded BUFx4
r09  2026-12-22  cfe9e5f (make signoff)      global route     not read   not read   not read   0         -       1,068 setup endpoints, 1,530 hold buffers, 21 min
r09  2026-12-22  cfe9e5f (make signoff)      ECO routing      +2.5       0          +7.2       -         0       route 42 min, ECO 53 min; cut off before sign-off
r10  2026-12-22  cf6bb41 (make signoff)      global route     not read   not read   not read   0         -       fresh clone; 1,053 setup endpoints, 1,349 hold buffers
r10  2026-12-22  cf6bb41 (make signoff)      ECO routing      -6.6       -0.007     +5.8       -         0       whole block rerouted; finish stopped on setup
r10  2026-12-22  abc8102 (make signoff)      GDS, sign-off    +5.8       0          +5.8       0         0       SIGNOFF PASS; clock report +31.2 ps at SS
r11  2026-12-22  9569aa1 (make, fresh)       global route     not read   not read   not read   0         -       as r10 in every stage; 2 h 0 min, slower machine
r11  2026-12-22  9569aa1 (make, fresh)       detailed route   not timed  not timed  not timed  0         0       six passes, 1 h 36 min, 47.6 GB; stopped before ECO
r11  2026-12-23  723a1ce (make signoff)      ECO routing      -9.3       -0.015     -9.8       -         0       gate pad 40.3 ps; finish stopped on hold
r11  2026-12-23  746bdfe (make signoff)      GDS, sign-off    +4.6       0          +2.2       0         0       SIGNOFF PASS; clock report passes
r11  2026-12-23  cff0680 (make signoff)      GDS, sign-off    +4.6       0          +2.2       0         0       from the finish stamp; every check passes
r12  2026-12-23  c29c372 (make)              detailed route   not timed  not timed  not timed  0         0       pass by pass, six passes, 1 h 25 min, 28.0 GB
r12  2026-12-23  c29c372 (make)              ECO routing      +4.7       0          -10.3      -         0       whole block rerouted, seven passes, 32.6 GB
r12  2026-12-23  4b001ec (make signoff)      GDS, sign-off    +4.7       0          +1.7       0         0       SIGNOFF PASS; every check passes; no swap
r13  2026-12-24  4d160ac (make, fresh)       detailed route   not timed  not timed  not timed  0         0       as r12 in every stage; 1 h 57 min from clean
r13  2026-12-24  3fbcc49, cdef5a2 (by hand)  ECO routing      +3.7       0          -0.4       -         0       touched nets only, four passes, 29.3 GB
r13  2026-12-24  cdef5a2 (finish, by hand)   finish           +3.7       0          +3.6       0         0       flow view; delay IDFT gate in SLVT; not signed off
r14  2026-12-24  d47b4c1 (make signoff)      global route     -10.7      not read   not read   0         -       fresh clone; output gates as kit cells; 49 min
r14  2026-12-24  d47b4c1 (make signoff)      ECO routing      +1.1       0          -1.9       -         0       1,558 hold buffers, touched nets only, 34 min
r14  2026-12-24  d47b4c1 (make signoff)      finish           +3.4       0          +2.2       0         0       flow view; delay IDFT gate in SLVT
r14  2026-12-24  91824dd (sign-off)          GDS, sign-off    +3.4       0          +2.2       0         0       SIGNOFF FAIL: clock-pin slew 85.6 ps at TT
r15  2026-12-25  21ad0e3 (make signoff)      ECO routing      +0.7       0          -4.8       -         0       r14's stages; clock pins moved in the repair round
r15  2026-12-25  21ad0e3 (make signoff)      finish           +3.1       0          -0.7       0         0       stopped: hold at FF
r16  2026-12-25  4065f50 (make signoff)      ECO routing      -8.8       not read   -1.9       -         0       r14's stages; leaf round, then one repair; 71 min
r16  2026-12-25  8a64bf8 (make signoff)      finish           +5.1       0          +2.2       0         0       flow view; 3 pins over the slew limit listed
r16  2026-12-25  0f97caa (sign-off)          GDS, sign-off    +5.1       0          +2.2       0         0       SIGNOFF FAIL: slew 321.8 ps at FF (3 pins)
r17  2026-12-25  885c18c (make signoff)      detailed route   not timed  not timed  not timed  0         0       fresh clone; as r14 in every stage; 2 h 14 min
r17  2026-12-25  597bd53 (make signoff)      ECO routing      +2.6       0          -1.8       -         0       r16's rounds, then 2 drivers copied for slew; 80 min
r17  2026-12-25  597bd53 (make signoff)      finish           +5.1       0          +2.3       0         0       flow view; 13 drivers to SLVT; 0 pins over
r17  2026-12-25  3549eb6 (sign-off)          GDS, sign-off    +5.1       0          +2.3       0         0       SIGNOFF PASS; every check passes
===  ==========  ==========================  ===============  =========  =========  =========  ========  ======  ====================================

Run r06 is the first to finish detailed routing and reach a GDS; its last row gives the sign-off's own figures (setup at SS, hold the worst over the corners, in func) on the extracted layout.
The r03 and r04 clock-tree rows are trials whose repair was stopped. Their WNS and TNS are after setup repair, and the r04 hold figure is where hold repair stood when it was stopped.
The r17 rows are one ``make signoff`` from a fresh clone with an empty ``build/``, stopped when the route stage had written its stamp and started again in the same clone at 597bd53 (``runs/r17_make.rst``); its ECO row is the stage's reporting round after the slew round (setup at SS, hold the worst over SS and FF), its finish row the flow's own view, and its last row the sign-off's figures.
The r15 and r16 rows are ``make signoff`` in clones whose ``build/`` held run r14's stages, which were up to date through detailed routing (``runs/r16_make.rst``): r15 moved the far clock pins in the ECO stage's repair round and stopped in the finish stage on hold, r16 moves them in a round of their own; its ECO row is the stage's last extraction after the clock trims (setup at SS, hold the worst over SS and FF), its finish row the flow's own view, and its last row the sign-off's figures.
The r14 rows are one ``make signoff`` from a fresh clone with an empty ``build/`` (``runs/r14_make.rst``); its global-route row is the stage's own last line, its ECO row the stage's extraction after routing and the clock trims (setup at SS, hold the worst over SS and FF), and its finish row the flow's own view.
The r13 rows are a clean ``make route`` and trials of the ECO stage that routes only the nets that its repair touched (``runs/r13_make.rst``); its ECO row gives the stage's extraction of its one repair round after routing and the clock trims (setup at SS, hold the worst over SS and FF), run by hand with the stage's own sessions.
The r12 rows are the route and ECO stages routed pass by pass (``flow/route_passes.tcl``) from r11's globally routed stamp, the machine's swap off; its last row gives the sign-off's own figures (setup at SS, hold the worst over the corners, in func), and its ECO row the ECO stage's own extraction after its rerouting, before the finish stage's hold mending.
The last two r11 rows give the sign-off's own figures (setup at SS, hold the worst over the corners, in func) on the first layout that passes both the sign-off command and the project's clock report (final database at 746bdfe); the last is the same make taken up at cff0680 from the finish stage's stamp, in which the sign-off and every project check passed together, the figures unchanged. Its ECO row gives the ECO stage's own extraction after its rerouting.
The last r10 row gives the sign-off's own figures (setup at SS, hold the worst over the corners, in func) on the first layout that passes the sign-off command; the r09 and r10 ECO rows give the ECO stage's own extraction after its rerouting.
The last r08 row gives the sign-off's own figures (setup at SS, hold the worst over the corners, in func; the router's and the sign-off's routing check count 0): its only miss is the slew at SS on 8 pins, which the finish stage mends since 2afb117, not yet run in make.
The r08 ECO rows give the stage's extraction after its repair and rerouting (setup at SS, hold the worst over SS and FF) and the router's own count at its end; the first ECO run, which extracted in the session that it routed, crashed and has no row. The r08 detailed-route row gives the ECO stage's own extraction of the routed layout before its repair (setup at SS on 8 endpoints, hold the worst over SS and FF), which matched the sign-off's figures on r06; its DRC count is the router's own.
The r05 rows give slack after the repair of their step, from placement parasitics after the clock tree and from global routes after global routing, with hold over both corners. Its DRC count is the router's own after its first pass, when it was stopped.

Records
=======

``signoff.csv`` is written by ``signoff run --record`` (run r17, sign-off at commit 3549eb6): the figures that the next run's record check compares with.

- `r01_first_synthesis.rst`: the first full-size synthesis, three times the planned cell count, and the area cuts that followed.
- `r02_ripple_adders.rst`: placed timing 440 ps short, traced to ABC's area-oriented mapping of adders and comparators.
- `r03_placed.rst`: the placed design within 5% of the period, its floorplan, the early sign-off, and the choice of ``LANES``.
- `r03_cts_trial.rst`: the clock tree on r03, with the clock gates on a tree of their own and ``scan_en`` limiting the repair.
- `r04_placed.rst`: the RTL fixes of r03's worst paths, placed at -9.5 ps, and the size check missed by 2.7%.
- `r04_cts.rst`: the clock tree on r04 with ``scan_en`` given a static budget in the flow's constraints: setup repair converges, hold repair does not yet.
- `r06_routed.rst`: r05's database routed to 8 router violations, streamed, and the first whole sign-off run in both modes: every miss with its figure, the worst paths per mode and corner, and the layout pictures.
- `r07_make.rst`: the first ``make`` from a clean checkout with a fix at the cause of each of r06's misses (clock wire model fitted to extraction, gate and port-register balancing, clock-slew sizing, scan-flop sizing, denser M8, SRAM power counted once, padded placement), to global routing; the router's memory measured.
- `r08_make.rst`: make from a clean build/ into detailed routing (0 violations at the router's own pass count), the router's memory and why it peaks at 47.6 GB, and the ECO stage's three runs inside make: the extraction that broke the routed wires, a stop on DRT-1231, a reroute of the touched nets that stalled at 1,160 violations while the repair held (+0.8/+5.4 ps), the fourth run, which routed the whole block again to 0 violations (+6.2/+5.4 ps), and the finish and sign-off of that make: SIGNOFF FAIL on the slew of 8 pins alone, with routing, lvs, slack, clocks and drop passing, and a second sign-off run after the finish stage's fix, cut off by a machine stop before its verdict.
- `r09_make.rst`: ``make signoff`` from a fresh clone at cfe9e5f, with the port registers balanced on both sides in the tree, through the ECO stage in 2 h 23 min on a faster machine (route 42 min, ECO 53 min), cut off by a machine stop before the sign-off's verdict; its tree left 7 unloaded delay buffers, fixed at cf6bb41.
- `r10_make.rst`: ``make signoff`` from a fresh clone at cf6bb41 to the ECO stage (route 51 min, ECO 69 min, -6.6 ps after the ECO's reroute), the finish stage's setup swaps added at abc8102 and the same make resumed: **SIGNOFF PASS** for level ``srsc``, with the project's clock report failing at SS on the specification's 30 ps port-skew budget (+31.2 ps; the sign-off reads 36.1 ps); the routed picture is ``r10_routed.png``.
- `r11_make.rst`: ``make signoff`` from a fresh clone at 9569aa1 on a machine about half as fast as r10's, which repeated r10's build to detailed routing (0 violations, 47.6 GB), and resumed in the next session: the ECO stage's clock-gate pad, 40.3 ps at SS where it estimated 19.4 ps, left hold at -9.85 ps at FF and stopped the finish stage at 723a1ce; the finish stage of 746bdfe trims the pad on the extraction, and the run gives **SIGNOFF PASS** for level ``srsc`` with the project's clock report passing at every corner (-21.1 to +16.0 ps at SS); taken up again at cff0680 from the finish stage's stamp, the same make gave the sign-off and every project check PASS together, in 1 h 36 min; the trials on its routed database, the leakage at SS (1.82 mW on the routed database, 1.84 mW on the final one), and the routed picture ``r11_routed.png``.
- `r12_make.rst`: trial t14 (the router's first pass at a worker size of 14: 26.6 GB against 47.6 GB), and ``make`` at c29c372 from r11's global-routing stamp with the route and ECO stages routed pass by pass on a machine without swap (route 28.0 GB, ECO 32.6 GB, 0 violations), then ``make signoff`` at 4b001ec: **SIGNOFF PASS** for level ``srsc`` and every project check, with the sign-off's figures beside r11's.
- `r14_make.rst`: ``make signoff`` from a fresh clone at d47b4c1 with the output stream gated by the reset synchronizer: the two starts that stopped (the synchronizer's new name, and ABC's remapping of the block around RTL gates), the stages, the ECO stage's one round, the views committed before the sign-off, the output stream's drop after ``rst_n``, and the sign-off.
- `r16_make.rst`: runs r15 and r16, ``make signoff`` on run r14's stages through detailed routing with the far registers of two clock leaves moved in the ECO stage: r15, which moved them in the repair round and stopped on hold at FF, run r16's first start, which stopped in the finish stage on three slew misses that no Vt swap mends, and run r16: the clock-pin slew closed (56.8 ps at TT), and SIGNOFF FAIL on those three pins at FF (321.8 ps).
- `r17_make.rst`: ``make signoff`` from a fresh clone, stopped at the route stage's stamp and started again at 597bd53 so that the ECO stage's input list is main's: the stages repeat run r14's, the ECO stage's slew round copies the drivers of ``net44054`` and ``net44065``, the trial that led to it, and SIGNOFF PASS with every project check.
- `r05_routed.rst`: the first full pass, from r04's placement: SRAM clocks and clock gates balanced after the tree, hold repair converging, global routing without overflow, and detailed routing stopped after its first pass with 41,696 violations, most on M2.
