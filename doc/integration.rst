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

Scan shift simulation
---------------------

The shift is simulated on the gate-level netlist, with cell models that yosys derives from the kit's Liberty at run time, the project's own models of the clock gate and the SRAM, and Verilator as the simulator.
``scan_en`` is held at 1 and ``rst_n`` at 1 for the whole run, and the input stream is idle.
Every ``scan_in`` takes a PRBS31 sequence of its own (x^31 + x^28 + 1, one seed per chain) for twice the longest chain plus 32 cycles.
The chain lengths come from the chain list that the flow writes when it stitches the chains, and each ``scan_out`` must give its sequence back after exactly that many cycles, inverted when the length is odd.
Over the last 32 cycles every flop must also hold the bit of its place in the list, which checks the order of the chain as well as its length.
Before the simulation starts, the list and the netlist must name the same scan flops.
A chain that fails is reported with the number of wrong and unknown bits, the length and polarity at which its sequence does come back, if any, and the number of flops out of place.

.. code-block:: sh

   make scan-shift                                   # the final netlist
   make scan-shift SCAN_NETLIST=path/to/netlist.v    # any netlist, or a database (.odb)
   make scan-shift-selftest                          # the bad inputs below, which must be caught
   SCAN_SIMULATOR=icarus scripts/scan_shift.sh ...   # four-state, about 40 minutes

Verilator is a two-state simulator, so flops without a known value start at random and an unknown output shows up as wrong bits rather than as X.
Icarus keeps X and Z and counts them apart.
The simulation has no delays, so it checks the connections of the chains and not their timing, which the sign-off checks in mode ``shift``.
Capture (``scan_en`` low for a cycle) is not simulated.

The final netlist does not exist yet.
The placed database of run r04 (commit 775d495) was written out as a netlist and simulated, with these results.

=====  =====  =============  ================================================
Chain  Flops  Polarity       Result
=====  =====  =============  ================================================
0-2    1909   inverting      pass, 1,943 bits compared, every flop in place
3      1910   non-inverting  pass, 1,942 bits compared, every flop in place
4-6    1909   inverting      pass, 1,943 bits compared, every flop in place
7      1910   non-inverting  pass, 1,942 bits compared, every flop in place
=====  =====  =============  ================================================

With Verilator and 4 threads the build took 343 s and the run of 3,852 shift cycles 15 s.
Icarus passed the same netlist with every compared bit known, in a build of 49 s and a run of 2,188 s.

The self-test breaks a copy of the netlist and of the chain list, both in one run.
In chain 5 the scan input of the flop at position 1000 is moved to the output of the flop at 998, which leaves the chain one flop shorter and of the other polarity, and in chain 2 the flops at positions 500 and 501 are swapped in the list.
On the r04 netlist the run gave SCAN FAIL, with these two lines, and the six other chains passed.

.. code-block:: text

   SCAN chain 2: length 1909, inverting, FAIL: 2 flops out of place, the first at position 500
   SCAN chain 5: length 1909, inverting, FAIL: 964 wrong and 0 unknown of 1943 bits, the sequence comes back after 1908 cycles, not inverted, 909 flops out of place

With the scan input of that flop left unconnected instead (``SCAN_BREAK_MODE=cut``), chain 5 failed in Verilator with 994 wrong bits and a sequence that never came back.
In Icarus the same cut left all 1,943 compared bits of chain 5 unknown, and the chain failed on them.

What is not yet delivered
=========================

No layout and no view comes with these notes.
They are produced by the flow, and the README lists which of them exist and whether the design is signed off.
The figures of each run are recorded in runs/, with the run that made them.
