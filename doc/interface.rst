=====================
Sorrel-SRSC interface
=====================

Sorrel-SRSC takes channel-estimate matrices on a stream at its west edge and sends one report per matrix on a stream at its east edge.
Both streams are valid-only AXI4-Stream with 64-bit data and no ``tready``, one beat per cycle, because the slot scheduler relies on a fixed latency.
``rst_n`` is the ARESETn of both streams.
This description gives everything that is seen at the ports, and when, so that the block can be verified from it.
The arithmetic behind the reported values is in the Sorrel-SRSC specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir.
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 941 ps in operation, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs, unused while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs, meaningless while ``scan_en`` is 0
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - A beat is offered in this cycle
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - Two samples, or the settings
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - 1 for a settings beat, 0 for a data beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last data beat of a matrix
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - A report beat is sent in this cycle
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - Header or tap
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - 1 on the header beat
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - Last beat of a report

Every stream port is registered at its edge.
The output registers drive their pins through an AND gate with the reset synchronizer's second stage, so that the output stream drops as soon as ``rst_n`` falls (section Reset).
While ``m_axis_tvalid`` is 0, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0.
While ``s_axis_tvalid`` is 0, the other input stream signals are ignored and may hold any value.

Cycle i is the interval that ends at rising edge i of ``clk``.
An input of cycle i is sampled at edge i, and an output seen in cycle j was set at edge j-1.

Input stream
============

A matrix is 1,024 data beats, frequency point by frequency point, with 16 beats for each of the 64 frequency points.
Data beat n of a matrix (counted from 0) carries frequency f = n div 16 and the antenna ports p = 2i and 2i+1, where i = n mod 16.
The port index is p = h + 8v + 16·pol, with h from 0 to 7 along the horizontal, v from 0 to 1 along the vertical, and pol from 0 to 1 for the polarization.

======  ===================================================
Bits    Data beat (``s_axis_tuser`` = 0)
======  ===================================================
15:0    I of port 2i, 16-bit signed
31:16   Q of port 2i
47:32   I of port 2i+1
63:48   Q of port 2i+1
======  ===================================================

``s_axis_tlast`` is 1 on beat 1023 and 0 on every other data beat.
Beats of a matrix need not be consecutive, and gaps of any length may fall anywhere.

Settings beat
-------------

A settings beat has ``s_axis_tuser`` = 1 and is a packet of one beat, whose ``s_axis_tlast`` is ignored.

======  ==========================================================
Bits    Field
======  ==========================================================
4:0     K, the number of taps to report
13:8    Noise window start tap
18:16   Noise window length code n, for 2\ :sup:`n` taps
31:24   Threshold factor F, unsigned 4.4
34:32   Spatial shift
38:36   Delay shift
others  Ignored
======  ==========================================================

The ranges, the clamping of larger values and the values after reset are given in the specification (section Settings).
A settings beat replaces all pending settings at once, and each matrix uses the settings pending at its beat 0.

Output stream
=============

The report of a matrix is a header beat followed by N tap beats in consecutive cycles, where N (0 to 16) is the number of survivors.
``m_axis_tlast`` is 1 on the last beat of the report, which is the header when N is 0.

Output beats
------------

======  =============================================================================
Bits    Header beat (``m_axis_tuser`` = 1)
======  =============================================================================
43:0    Total power of the matrix, unsigned
48:44   N, the number of tap beats that follow
49      Discarded: a partial matrix was discarded between the previous matrix and this one
50      Missing tlast: beat 1023 of this matrix came without ``s_axis_tlast``
63:51   0
======  =============================================================================

======  =============================================================================
Bits    Tap beat (``m_axis_tuser`` = 0)
======  =============================================================================
15:0    I of the tap, 16-bit signed
31:16   Q of the tap
36:32   Delay tap, 0 to 31
42:37   Beam, 0 to 63
63:43   0
======  =============================================================================

The tap beats come in rank order, by power from the largest down, and among taps of equal power the lower bin index 32·beam + tap comes first.

Stream timing
=============

The header of a matrix whose beat 1023 is seen in cycle T is sent in cycle T + 1,084, whatever came before or after it on the input.
Its tap beats follow in cycles T + 1,085 to T + 1,084 + N.
Two matrices' beats 1023 lie at least 1,024 cycles apart and a report takes at most 17 cycles, so reports never overlap and never wait for each other.
With the input back to back and no settings beat, the headers come exactly 1,024 cycles apart.
The output holds nothing back for later input, so the report of the last matrix before an idle period comes at the same latency.

Where events meet
=================

The input framer handles one beat per cycle, so two input beats never meet in one cycle.
The outcomes below follow from three rules: a matrix takes its settings at its beat 0, a framing error is reported in the header of the matrix it concerns or, for a discard, of the next matrix that is kept, and a reset loses everything that has not been sent.

Settings and data
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - Settings beat between beat 0 and beat 1023 of a matrix
     - The matrix keeps the settings it took at beat 0, and the new ones apply from the next matrix.
       The settings beat takes one input cycle, so it moves T one cycle later.
   * - Settings beat in the cycle just before a beat 0
     - It applies to that matrix.
   * - Settings beat in the cycle just after a beat 1023, and the next beat 0 in the cycle after it
     - It applies to the next matrix, whose header comes 1,025 cycles after the previous header.
   * - Two settings beats before one beat 0
     - The later one applies in full, and the fields are never merged.
   * - Settings beat with ``s_axis_tlast`` = 1
     - It is taken as settings, and it ends neither a matrix nor a drop.
   * - Settings beat while data beats are dropped, or inside a packet that is later discarded
     - It is taken, and it applies to the next matrix that starts.

Framing errors
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - ``s_axis_tlast`` on data beat i < 1023 (also i = 0)
     - The packet, that beat included, is discarded and gives no report.
       The next data beat is beat 0 of a new matrix, and the next matrix that is kept has bit 49 set.
   * - Two or more discarded packets in a row
     - Bit 49 is set once, in the header of the next matrix that is kept.
   * - Beat 1023 without ``s_axis_tlast``
     - The matrix is reported normally, with T the cycle of beat 1023, and its header has bit 50 set.
       The following data beats are dropped up to and including the next data beat with ``s_axis_tlast``.
       A drop gives no report and does not set bit 49.
   * - A 1,025-beat packet followed at once by a matrix
     - The first 1,024 beats are reported with bit 50.
       Beat 1,025 ends the drop, and the next cycle's beat is beat 0 of the following matrix, which is reported normally, 1,025 cycles after the first.
   * - Beat 1023 without ``s_axis_tlast``, followed by a whole matrix with ``s_axis_tlast`` on its last beat
     - The second matrix is dropped entirely, and no report says so.
   * - A discarded packet, then a matrix without ``s_axis_tlast`` on beat 1023
     - The matrix's header has bits 49 and 50 set.

Reset
-----

``rst_n`` is asynchronous and active low, and it resets the whole block, which has one clock domain.
``rst_n`` must stay low across at least one rising edge of ``clk``.
With ``rst_n`` low from cycle a to cycle r-1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycles
     - Seen at the ports
   * - Up to and including a-1
     - The output stream continues normally.
   * - From a until new reports come
     - ``m_axis_tvalid`` is 0, and so are ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``. They fall with ``rst_n``, without waiting for a clock edge.
   * - Up to and including r+3
     - Every input beat is ignored, and no input beat from before r+4 reaches a report or the settings.
   * - r+4
     - The first cycle in which a beat is accepted, as beat 0 of a matrix or as a settings beat. A source on the same reset must hold ``s_axis_tvalid`` at 0 until cycle r+4.

A reset loses every matrix whose header has not been sent by cycle a-1, every partial matrix, the pending settings (which return to their reset values), a pending discard flag and a drop in progress.
A report that is being sent stops after the beat of cycle a-1, without ``m_axis_tlast``.
The beats sent before the cut are valid and complete.
A reset of one cycle (r = a+1) has the same effect.
The cycle counts hold when ``rst_n`` changes away from the rising edge of ``clk``, as the testbench drives it.
An edge of ``rst_n`` close to a rising edge may be taken one cycle later, and the fall of the output stream, which takes about 0.4 ns in the layout, may be seen one cycle later too (integration notes, section Reset).

What is left free
=================

Only the last settings beat before a beat 0 counts, so where settings beats and gaps fall between the beat 0 of two matrices changes no reported value.
The ignored bits of a settings beat and all input stream signals in a cycle without ``s_axis_tvalid`` may have any value.
Nothing of the output is left free: the order of the tap beats and the cycle of every beat are fixed by the rules above.

Timing budgets
==============

The budgets hold at every corner and count from the mean clock arrival at the block's registers, in mode ``func`` (operation) and mode ``shift`` (scan shift).
The neighbours' clocks must be balanced to that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Ports
     - Mode
     - Budget outside the block
   * - ``s_axis_*``
     - ``func``
     - 380 ps input delay (the estimator abuts the west edge), 0 ps minimum, driven by a ``BUFx4`` cell
   * - ``m_axis_*``
     - ``func``
     - 425 ps output delay (the beam-weight engine sits across a channel), 0 ps minimum, 15 fF load
   * - other ports
     - ``func``
     - 380 ps input delay, 425 ps output delay, 0 ps minimum, inputs driven by a ``BUFx4`` cell, 5 fF load
   * - every port
     - ``shift``
     - 3 ns input and output delay at the 10 ns period

Bit 0 of each bus is its southmost pin, and this order is the one agreed with both neighbours.
The exact pin coordinates and layers are in the block's LEF.
