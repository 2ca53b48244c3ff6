=============================
Sorrel-SRSC integration notes
=============================

Sorrel-SRSC is one flat ASAP7 hard macro with one clock and one reset.
The SoC places it twice, each instance compressing the channel estimates of half the radio's cells between an estimator on its west edge and a beam-weight engine across a channel on its east edge.
The ports, the stream formats and the timing budgets are given in the Sorrel-SRSC interface description, and the design in the Sorrel-SRSC specification.

Hand-off views
==============

==========================  ==========================================================
View                        Content
==========================  ==========================================================
GDS                         Layout of the block
LEF                         Outline, pins, supply pins and obstructions
Liberty, SS and FF          Timing model of the block at 0.63 V, 100 C and 0.77 V, 0 C
Netlist                     Scan-inserted netlist of the final layout
SDC                         One file per mode, ``func`` and ``shift``
SPEF                        Parasitics extracted from the final layout
==========================  ==========================================================

The layout and all of these views are produced by the flow (``make signoff`` builds them), and none of them is committed.

Placement and pins
==================

The block is a rectangle twice as wide as it is tall.
Its exact size is set by the first synthesis and given by the LEF.
Both instances are placed in orientation R0, so that the input stream faces the estimator on the west, the output stream faces the beam-weight engine on the east, and bit 0 of every bus stays the southmost pin, which is the order agreed with both neighbours.
The clock, reset and scan pins are on the south edge, the clock pin in its middle, and the north edge has no pins.
Signals inside the block use M1 to M7 and its supply mesh uses M8 and M9, so any SoC route over the block must keep to what the LEF's obstructions leave free.

Power
=====

The supply pins are the M9 straps of the block's mesh, about 2 µm wide every 12 µm for each net.
The SoC feeds them from above at a 50 µm grid of points along the M9 straps, which is the connection assumed in the block's static IR analysis.
The block's limit is 2% static drop per rail inside the block, from the feed points down, with each SRAM taken as 3 mW.
The drop of the SoC's grid down to the feed points adds to it, so the SoC budget must keep its own share apart from the block's 2%.

Clock and reset
===============

``clk`` has a period of 941 ps in operation and 10 ns in scan shift, with the default waveform of a 50% duty cycle, which the clock gates' latches rely on.
The port budgets count from the mean clock arrival at the block's registers, so the SoC balances the neighbours' clocks to that arrival.
The sign-off reports the block's clock insertion delay at each corner, and the port registers are held near the mean.

``make clock-report`` measures the clock tree of a database at the slow, fast and typical corners, in one openroad session per corner.
Each register's latency from ``clk`` is taken as the midpoint of its early and late clock arrival under the functional constraints, derates included, which is how the port budgets count the mean.
The report gives the count, minimum, mean, maximum and skew of these latencies for all register clock pins, for the flops alone, for the flops behind each clock gate, for the free flops and for the eight SRAM clock pins.
It also gives the registers that capture ``s_axis_*`` and launch ``m_axis_*``, found from the timing paths at those ports, with their offset from the mean arrival at the flops, and the largest clock-pin transition.
``CLOCK_ODB`` names the database (the final one by default, ``4_cts.odb`` after the clock tree) and ``CLOCK_SPEF_DIR`` a folder with one SPEF per corner.
Without that folder the database's own SPEF is read if one lies beside it, and otherwise the parasitics are estimated from placement with the clock wires on M5, and the report says which.
It ends in ``CLOCK PASS``, or in ``CLOCK FAIL`` with the reason when the clock is ideal or reaches a register from the port without a buffer (no tree is built), when a register clock pin is unclocked, when a corner's Liberty files or parasitics can't be read, or when a figure can't be computed.

``rst_n`` may be asserted at any time, and its release is synchronized inside the block.
The reset acts on clock edges, so the clock must run while ``rst_n`` is low.
The output stream goes quiet in the third cycle after ``rst_n`` falls, and the first input beat is accepted in the fourth cycle after it rises.
The exact cycles are in the interface description (section Reset).

Scan
====

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge.
Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every clock gate, and ``scan_en`` must be 0 in operation.
The chains are made of scan flops with an inverted output, so each chain inverts as many times as it has flops, and the chain report gives each chain's length and polarity.
Every flop is on a chain except the two stages of the reset synchronizer.

What is not yet delivered
=========================

No layout and no view comes with these notes.
They are produced by the flow, and the README lists which of them exist and whether the design is signed off.
The figures of each run are recorded in runs/, with the run that made them.
