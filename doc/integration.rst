=============================
Sorrel-SRSC integration notes
=============================

Sorrel-SRSC is one flat ASAP7 hard macro with one clock and one reset, 372.06 by 186.03 µm.
The SoC places it twice, each instance compressing the channel estimates of half the radio's cells between an estimator that abuts its west edge and a beam-weight engine across a channel on its east edge.
The ports, the stream formats and the cycle-level behaviour are given in the Sorrel-SRSC interface description, and the design in the Sorrel-SRSC specification.

.. note::

   Release 1.0 is commit d1f410d (its ``signoff run --release`` gives ``SIGNOFF PASS``, the README's section Release 1.0), with run r11's views and figures.
   Main's RTL has changed since: the output stream is gated by the reset synchronizer's second stage (section Reset).
   The views in ``views/`` and the figures in these notes are from run r17 (``make signoff`` from a fresh clone, flow at commit 597bd53, ``runs/r17_make.rst``) unless a figure names another run.
   Run r17's sign-off gives ``SIGNOFF PASS``, and every project check passes; the hold margin that the hand-off aims at (+6 ps) is not yet met at FF (section What was not checked), so no release has been made from it.

Hand-off views
==============

``make views`` writes the views of the final database into ``build/flow/results/asap7/srsc/base/views``, after ``make finish`` has built it.
``FLOW_RESULTS`` names the results folder of another run, and ``VIEWS_SPEF_DIR`` a folder with the sign-off's extraction at each corner (``SS.spef``, ``TT.spef`` and ``FF.spef``).
``make signoff`` builds them with

.. code-block:: sh

   make views -j 4 VIEWS_THREADS=1

which took 9 minutes in run r10 and 17 minutes in run r11 on a machine about half as fast, most of it in the 20 timing sessions of the SDC and Liberty steps and their checks.
Each step is an OpenROAD session of its own (``flow/views.tcl`` and the scripts named below), with its log in ``build/views/logs``.
The folder's ``contents.txt`` lists every file and where it came from, and every view that these steps write names its generator in its first line.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Content
     - Written and checked by
   * - ``srsc.gds``
     - Layout, a copy of ``6_final.gds``
     - the flow
   * - ``srsc.lef``
     - Abstract with the outline, every pin on its layer and the obstructions
     - ``write_abstract_lef``, its pins compared with the database
   * - ``srsc_SS.lib``, ``srsc_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode ``func``
     - ``write_timing_model``, read back by OpenSTA
   * - ``srsc.v``
     - Scan-inserted netlist of the final layout, a copy of ``6_final.v``
     - the flow
   * - ``srsc.spef``, or ``srsc_SS.spef``, ``srsc_TT.spef``, ``srsc_FF.spef``
     - Parasitics for every corner (one extraction; see below)
     - a copy of the flow's ``6_final.spef``, or with ``VIEWS_SPEF_DIR`` copies of the sign-off's extraction
   * - ``srsc_func_SS.sdc`` and the other five
     - Stand-alone SDC of mode ``func`` and ``shift`` at SS, TT and FF
     - ``write_sdc`` with the budgets resolved, port slacks compared
   * - ``srsc_pins.csv``
     - Pin order along each edge
     - ``scripts/pin_order.tcl``, compared with ``doc/pin_order.csv``
   * - ``srsc_scan.txt``
     - Scan chains for the tester
     - ``scripts/scan_description.tcl``, compared with the stitcher's list

The SRAMs are the platform's ``fakeram_256x128``, which has LEF and Liberty views and no layout.
The GDS therefore holds an empty cell of that name at each of the eight macro places, and a real memory's layout must take their place before the SoC's GDS can be checked.
Without ``VIEWS_SPEF_DIR`` the flow's own ``6_final.spef`` is copied as ``srsc.spef`` for every corner, and ``contents.txt`` says so.
The kit has one set of extraction rules, so the sign-off's three SPEF files are the same extraction and differ only in the corner they are read at.
``make signoff`` builds the views that way, from the flow's own extraction and before ``signoff run``, because the sign-off compares the committed Liberty models with the ones just built.
The models are committed as ``views/srsc_SS.lib`` and ``views/srsc_FF.lib`` (run r17), and ``[[rebuilt]]`` in ``signoff/srsc.toml`` names them, so that every later sign-off run fails where its own models differ from them by more than 1%.

Timing models
-------------

Each Liberty model is written in a session that loads the libraries of its corner alone, with that corner's SPEF and the stand-alone SDC of mode ``func`` at that corner.
``write_timing_model`` counts a port's driving cell into every arc, so the model is written without the SDC's driving cells.
It is also written without the SDC's derates and clock uncertainty, because the SoC applies its own to the model like to any cell.
The supplies are ``pg_pin`` groups at the corner's voltage, and the cell area is the outline's, 69,214.3 µm\ :sup:`2`.
``scan_en`` has no arc, since mode ``func`` holds it at 0.
The clock insertion delay that the models carry on ``clk`` is that of the registers behind each port, as section Clock gives it.

Stand-alone SDC
---------------

``constraints/srsc_func.sdc`` and ``srsc_shift.sdc`` count the port budgets from the mean clock arrival at the registers, through a helper of the sign-off (``at_mean_arrival``) that the SoC's tools don't have.
The helper picks the register whose clock arrival is nearest that mean and names its clock pin as ``-reference_pin`` of every port delay.
That arrival differs by corner and between early and late analysis, so the views have one SDC for each mode and corner, with every delay a plain number.
OpenSTA takes the reference's late arrival for a ``-max`` delay and its early arrival for a ``-min`` delay, so an input delay grows by that arrival and an output delay shrinks by it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 12 12

   * - Mode
     - Corner
     - Reference register (run r17)
     - Early (ps)
     - Late (ps)
   * - func
     - SS
     - ``u_spatial_dft.stage4_re[3][110]$_DFF_P_``
     - 557.2
     - 633.2
   * - func
     - TT
     - ``u_spatial_dft.g_half[0].g_slot[11].slot_data[22]$_DFF_P_``
     - 402.7
     - 458.6
   * - func
     - FF
     - ``u_topk.entry_iq[1][110]$_DFF_P_``
     - 313.4
     - 357.7
   * - shift
     - SS
     - ``u_power.square_im[2][17]$_DFF_P_``
     - 554.2
     - 631.3
   * - shift
     - TT
     - ``u_power.square_member[1]$_DFF_P_``
     - 395.2
     - 448.7
   * - shift
     - FF
     - ``u_power.square_iq[124]$_DFF_P_``
     - 303.3
     - 344.3

For example, at SS in mode ``func`` the 380 ps input budget becomes ``set_input_delay 1013.165 -max`` and the 425 ps output budget ``set_output_delay -208.165 -max``.
``scripts/sdc_compare.tcl`` times the final database with its SPEF under each SDC in a session of its own and compares the worst setup and hold slack of the paths at every port.
On run r17 all six stand-alone SDCs gave the slacks of their mode's own SDC within 0.001 ps, at each of the 154 ports that it lists (``SDC COMPARE PASS srsc_func_SS.sdc: 154 ports, every setup and hold slack within 0.001 ps``).
With one input budget raised by 5 ps in a copy of ``srsc_func_SS.sdc``, the comparison failed on that port, as it must (run r06):

.. code-block:: text

   SDC COMPARE s_axis_tdata[5] setup: 204.664 ps here, 209.664 ps in the reference
   SDC COMPARE FAIL 1 port slacks of srsc_func_SS_bad.sdc differ from slack_func_SS_constraints.tsv by more than 1.0 ps

Placement and pins
==================

Both instances are placed in orientation R0, so that the input stream faces the estimator on the west, the output stream faces the beam-weight engine on the east, and bit 0 of every bus stays the southmost pin, which is the order agreed with both neighbours.
``doc/pin_order.csv`` lists every signal pin in its order along its edge with its direction, layer and centre, generated by ``scripts/pin_order.tcl`` from run r10's final database (the same order and centres as run r06's); the floorplan check found run r14's final database in the same order (153 pins).
The floorplan check (``make floorplan-check``, also in CI) compares it with the database that it checks and fails on any difference, and ``make views`` compares it with the pins of the database that it writes views of.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 8 28

   * - Edge
     - Pins, in order
     - Count
     - Layer
     - Centres (run r10)
   * - West
     - ``s_axis_tdata[0]`` to ``[63]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, from south to north
     - 67
     - M4
     - y 61.356 to 124.716 µm, every 0.96 µm
   * - East
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, from south to north
     - 67
     - M4
     - y 61.356 to 124.716 µm, every 0.96 µm
   * - South
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``clk``, ``rst_n``, ``scan_out[0]`` to ``[7]``, from west to east
     - 19
     - M5
     - x 176.412 to 195.612 µm, ``clk`` at 186.012 µm
   * - North
     - none
     - 0
     -
     -

Every pin is a rectangle 0.192 µm deep and 0.024 µm wide at the die edge, on a routing track of its layer.

Halo and keep-outs
------------------

Inside the block, no standard-cell row comes within 2 µm of an SRAM (``MACRO_ROWS_HALO_X`` and ``_Y`` in ``flow/floorplan.mk``), and the power grid leaves out its cell rails within the same 2 µm (the ``-halo`` of the SRAM grid in ``flow/pdn.tcl``).
The eight macros stand in one row across the middle of the die, as ``flow/macros.tcl`` places them.
The core sits eight rows (2.16 µm) in from every edge of the die, and that margin holds no cell.
The abstract obstructs M1 to M9 over the whole outline, the north margin included, which the tool's own abstract had left open.
The SoC therefore routes nothing over the block and connects to it only at the signal pins on the edges and at the supply straps on M9.

Clock
=====

``clk`` has a period of 941 ps in operation and 10 ns in scan shift, with a 50% duty cycle, on which the clock gates' latches rely.
``clk`` may be stopped low between rising edges, since every rule counts rising edges.
The tree is built inside the block from the pin in the middle of the south edge.
The insertion delay below is each register's latency from ``clk``, the midpoint of its early and late arrival with the 5% derates, from the clock report on run r17 with the sign-off's extraction.

======  ===========================  ===============================  ===============================  =================
Corner  Flops, min / mean / max      Input registers from the mean    Output registers from the mean   SRAM clock pins
======  ===========================  ===============================  ===============================  =================
SS      534.8 / 595.2 / 642.2 ps     -8.6 to +8.6 ps                  -9.7 to +16.7 ps                 589.2 to 614.5 ps
TT      381.9 / 430.6 / 463.2 ps     -9.4 to +19.0 ps                 -15.4 to +14.7 ps                413.5 to 440.3 ps
FF      294.1 / 335.5 / 363.2 ps     -12.8 to +25.5 ps                -18.9 to +24.1 ps                312.9 to 340.1 ps
======  ===========================  ===============================  ===============================  =================

The port budgets count from the mean arrival at the flops, 595.2 ps at SS, 430.6 ps at TT and 335.5 ps at FF in run r17.
The SoC must therefore clock the neighbours' port registers at that mean, which means driving this block's ``clk`` pin earlier than them by the block's insertion delay at every corner.
The input and output groups are every port register that the sign-off counts: the ends of the paths from every input but the clock and ``scan_en``, and the starts of the paths to every output, scan-chain ends and the reset synchronizer included (139 registers, 76 at the inputs and 63 at the outputs; the sign-off counts 137).
All of them lie within the specification's 30 ps of the mean at every corner: the project's report reads +25.5 ps at worst at FF, at a delay IDFT register, and the sign-off 16.7 ps at SS, 19.0 ps at TT and 25.5 ps at FF.
The ECO and finish stages bring the latest port registers there by swapping their leaf clock buffers for SLVT (one leaf in run r17) and trim the delay IDFT's clock-gate pad on the extraction (``runs/r17_make.rst``).
Every register clock pin is within the sign-off's 60 ps of slew at TT in run r17 (56.8 ps at worst), and the SRAMs' read 31.0 ps at most; the ECO stage moves registers far from their leaf buffer to a nearer leaf of the same gate (run r14 had 16 pins of spatial DFT slot 0 at up to 85.6 ps).

Port budgets
============

The budgets hold at every corner, count from the mean clock arrival at the block's registers, and are the ones that the block was closed with (``constraints/srsc_func.sdc`` and ``srsc_shift.sdc``).

======================================  ======  ==========  ===========  ======================================
Ports                                   Mode    Max (ps)    Min (ps)     Environment
======================================  ======  ==========  ===========  ======================================
``s_axis_*`` (west), input              func    380         0            driven by ``BUFx4_ASAP7_75t_R``
``m_axis_*`` (east), output             func    425         0            15 fF load
``scan_in*``, ``rst_n``, input          func    380         0            driven by ``BUFx4_ASAP7_75t_R``
``scan_out*``, output                   func    425         0            5 fF load
every port                              shift   3,000       0            the same drivers and loads
======================================  ======  ==========  ===========  ======================================

An input delay is the time that the neighbour takes from the clock edge at the mean arrival to the data at the pin, its clock-to-output and wire included.
The estimator has 380 ps for that, and the block keeps the other 941 - 380 - 28 = 533 ps of the period, after the setup uncertainty, for the skew at its port registers, its input buffer, wire and register.
An output delay is the time that the neighbour needs before its capturing edge, so the beam-weight engine has 425 ps for the channel wire, its input logic and its setup, and the block must have the data at the pin 941 - 425 - 28 = 488 ps after the edge.
With minimum delays of 0 ps, the estimator's data may change right at the clock edge, and the beam-weight engine's hold requirement, its wire and skew included, must be met by data that changes no earlier than the edge.
Run r17 meets every port path at every corner with these margins left over (the port slacks that ``make views`` times on the flow's own extraction with ``constraints/``):

======  ======  =======================  =======================
Mode    Corner  Inputs, setup / hold     Outputs, setup / hold
======  ======  =======================  =======================
func    SS      +206.0 / +32.1 ps        +122.2 / +133.3 ps
func    TT      +324.8 / +20.2 ps        +246.3 / +94.1 ps
func    FF      +363.4 / +5.6 ps         +307.2 / +61.9 ps
======  ======  =======================  =======================

The tightest input setup margin is that of a ``scan_in`` port, and on the input stream alone it is +255.2 ps at SS. The tightest output setup margin, +122.2 ps at SS, is on ``m_axis_tdata[27]``, from the reset synchronizer's second stage through the output gate. The smallest hold margin, +5.6 ps at FF, is at a ``scan_in`` port.
``rst_n`` is also bound by a maximum delay of 1,882 ps in mode ``func`` (5,000 ps in ``shift``), which holds its 380 ps budget, the tree's latency and the wire to the two clears of the reset synchronizer, and it has no hold check.
Run r17 meets that bound by 833.1 ps at SS.

Reset
=====

``rst_n`` is asynchronous and active low, resets the whole block, and may be asserted at any time.
Its release is synchronized inside the block by two cleared stages and two plain flops, and the reset acts on clock edges, so ``clk`` must run while ``rst_n`` is low.
With ``rst_n`` low from cycle a to cycle r-1, the ports behave as follows (the exact rules are in the interface description, section Reset).

======================  =============================================================================
Cycles                  At the ports
======================  =============================================================================
up to a-1               The output stream goes on normally, and a report being sent stops after the beat of cycle a-1, without ``m_axis_tlast``.
a until new reports     ``m_axis_tvalid`` is 0, and so are ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``, from the fall of ``rst_n``.
up to r+3               Every input beat is ignored.
r+4                     The first input beat is accepted, as beat 0 of a matrix or as a settings beat.
======================  =============================================================================

A reset of one cycle has the same effect, and an edge of ``rst_n`` close to a rising edge of ``clk`` may be taken one cycle later.
The output stream falls through the reset synchronizer's second stage and the output gates, 410.2 ps after ``rst_n`` falls at its pin at SS in run r17 (the flow's extraction, timed with the timer's clear arcs turned on, which the sign-off's timing leaves off).
Against the 425 ps output budget and the 28 ps setup uncertainty (section Port budgets), the beam-weight engine therefore sees the stream at 0 from edge a when ``rst_n`` falls at most 941 - 425 - 28 - 410.2 = 77.8 ps after the mean clock arrival of edge a-1, and from edge a+1 for any later fall that meets the 380 ps input budget.
At an edge inside that window it can see a beat with only some of its bits cleared, while ``rst_n`` is already low, so a neighbour on the same reset must not take a beat at an edge where its own reset is asserted.
``scan_out`` carries no meaning in operation.
In scan shift the tester holds ``rst_n`` high.

Scan
====

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge, which hold every flop but the two cleared stages of the reset synchronizer.
Shift runs at 100 MHz (10 ns), with ``scan_en`` at 1, which also opens every clock gate through its test enable.
``scan_en`` is active high and static. It is 1 for the whole shift, and 0 for the capture cycle and in operation.
Neither mode times a change of ``scan_en``, which each holds by case analysis, so the tester must let it settle for at least one shift period before the next clock edge.
The scan flops have only an inverted output, so every link of a chain inverts.

=========  ======  ===============================================
Chain k    Flops   ``scan_out[k]`` against ``scan_in[k]`` (run r17)
=========  ======  ===============================================
0, 1, 2    1,909   inverted
3          1,910   not inverted
4, 5, 6    1,909   inverted
7          1,910   not inverted
=========  ======  ===============================================

``srsc_scan.txt`` gives the enable's polarity, the shift clock, each chain's ports, length and polarity, and every flop in order from ``scan_in`` with its name in the netlist and whether it holds the inverse of the bit shifted in.
``scripts/scan_description.tcl`` traces the chains through the final database, checks that every ``SE`` is driven from ``scan_en`` without inversion, and fails if the order differs from the list that the flow wrote when it stitched the chains.
On run r17 it found the 8 chains above, 15,274 flops in all, in the stitcher's order (``SCAN PASS 8 chains of 1909 or 1910 flops, scan_en active high, shift at 100 MHz``); with two flops swapped in a copy of that list it failed on chain 0 (run r06).
The scan shift simulation (``make scan-shift``) passed on run r17's final netlist inside its ``make signoff``, 3,852 shift cycles through every chain, every flop in place. Capture is not simulated.

Power
=====

The sign-off's power check on run r17 gives 96.9 mW for the sustained workload (13.7 µs of traffic at 941 ps, mode ``func``, TT, with the activity of the bench's workload run), each SRAM counted once at 3 mW.
The split below is run r11's sign-off (97.7 mW in all), which run r17's report does not give.

==============================================  ==========
Part (run r11 sign-off, TT)                     Power (mW)
==============================================  ==========
Internal                                        63.6
Switching                                       32.9
Leakage                                         1.13
Total                                           97.7
of which the eight SRAMs                        24.0
of which the clock network                      9.0
==============================================  ==========

Of the leakage, 1.03 mW is the SRAMs' own (128.9 µW each in their Liberty, run r06).
The sign-off adds the configuration's per-SRAM allowance (the difference to 3 mW, 0.004 mW) to each SRAM's own power from Liberty, which is already 3.0 mW at the workload; up to run r06 the allowance was 3 mW and the SRAMs counted twice (126.1 mW in r06's total).
Leakage on run r17's final database, by ``make leakage`` (``scripts/leakage.sh``, one OpenROAD session a corner, no activity needed), at the Liberty corners' own conditions (SS at 100 C, TT at 25 C, FF at 0 C):

======================  ============  ============  ============
Group (mW)              SS, 100 C     TT, 25 C      FF, 0 C
======================  ============  ============  ============
Sequential              0.189         0.026         0.017
Combinational           0.536         0.056         0.035
Clock network           0.014         0.002         0.001
Standard cells          0.739         0.084         0.053
Eight SRAMs             1.031         1.031         1.031
Total                   1.770         1.116         1.084
======================  ============  ============  ============

The standard cells leak 8.8 times as much at SS as at TT.
The SRAMs' Liberty has one corner, so their leakage at SS is not modelled and may be higher.
The SoC's leakage budget at SS should hold the block at 1.77 mW or more.

Supply
======

The supply pins are the M9 straps of the block's mesh, 30 for VDD and 31 for VSS, each 2 µm wide, every 12 µm for each net, with VSS 6 µm from VDD (``flow/pdn.tcl``).
They run north to south over the height of the core, from y = 2.151 to 183.879 µm.
The SoC must feed each net on these straps at least as densely as the block's static drop analysis assumed, which is 28 points for each net on a 50 µm grid (``flow/power_sources.tcl``).
The points stand in 4 rows 50 µm apart and 7 columns, each column on the net's nearest strap, so that the columns are 48 to 60 µm apart.
With that feed and each SRAM at 3 mW, run r17's layout drops 1.23% on VSS (8.6 mV, at 206.6, 135.0 µm) and 1.14% on VDD (8.0 mV, at 154.8, 105.6 µm) against the block's limit of 2% (the sign-off's static ir check with ideal supplies at the 28 points of each net).
M8 carries a strap of each net every 6 µm since run r07; run r06, without it, dropped 1.76% and 1.70%.
The SoC's own drop down to the feed points adds to that, so the SoC budget must keep its share apart from the block's.

What was not checked
====================

- Timing flat with the neighbours. The budgets are the only link, and no neighbour's netlist has been timed with this one. The block's smallest hold margin is +2.3 ps at FF in run r17, short of the +6 ps that the hand-off aims at, beyond the 8 ps hold uncertainty that it already meets; hold at the ports and inside the block can read a few ps worse flat than on the block alone, so the SoC should time hold flat across both edges at FF.
- The Liberty models against the block's own timing. They are written and read back, but their arcs have not been compared with the flat paths they stand for.
- The abstract in an SoC tool. No SoC has placed or routed the LEF, and whether SoC cells may abut the outline has not been checked against the kit's rules.
- The stand-alone SDCs in any tool but OpenROAD.
- The scan description in an ATPG tool, and capture in any simulation.
- The SRAMs' leakage at SS, which their Liberty does not model, and the drop of the SoC's grid.
- The SRAM layout, which the platform does not have.
- The sign-off's drc on the whole die. It ran the deck on 145 of the die's 722 windows in run r17, 0 violations there.
