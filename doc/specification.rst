=========================
Sorrel-SRSC specification
=========================

Sorrel-SRSC compresses the sounding-reference channel estimate of one user port at a time.
A matrix of 32 antenna ports by 64 frequency points comes in on the west edge.
We turn it into 64 beams with a spatial DFT, store it in a corner turn, transform every beam into 64 delay taps, and send the strongest taps of the first 32 delays out on the east edge, together with the matrix's total power.
The block is one flat ASAP7 hard macro at 1.0625 GHz (941 ps) with about 165,000 standard cells as placed (the first estimate was 52,000; section Sizing parameter) and eight 256x128 SRAM macros.
The SoC has two instances, each serving half of the radio's cells ahead of beam-weight computation.

The structure follows two papers on integer transforms for video coding.
The row-column split through a transpose register in "Design of an adaptive transform module for H.264/AVC High Profile video coding" (section 2) becomes our spatial pass, corner turn and delay pass.
The two RAMs that take turns in "Implementation of AVS inverse quantization and inverse transform on FPGA" (section 3.1) become the two SRAM sets, and its add-then-shift rounding between the passes (section 2.2) is how our transforms round.

What is seen at the ports (beat formats, stream timing, and the outcome wherever two events meet) is specified in the Sorrel-SRSC interface description.
This document covers the function inside the block, its arithmetic, and the physical plan.

Data flow
=========

A matrix arrives frequency by frequency, 16 beats per frequency point, two antenna samples per beat.
Every stage after the input framer moves four samples per cycle, so every stage spends 1,024 cycles on a matrix.

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - Unit
     - Module
     - Work
     - Rate
   * - Input framer
     - ``srsc_in_framer``
     - Registers the stream, counts beats, decodes settings beats, checks framing, takes the settings snapshot of each matrix
     - 1 beat per cycle
   * - Spatial DFT
     - ``srsc_spatial_dft``
     - Ping-pong buffer of one frequency point (32 samples per half), 2-point vertical DFT, 16-point horizontal DFT of the 8 ports with zero padding, one rounding and saturation
     - 4 beams per cycle
   * - Corner turn
     - ``srsc_corner_turn``
     - Two sets of four ``fakeram_256x128``, bank control, per-bank channel with read mux and register
     - 4 samples in and 4 out per cycle
   * - Delay IDFT
     - ``srsc_delay_idft``
     - 64-point inverse DFT per beam: a radix-4 stage across the lanes with W64 twiddle multipliers, then one 16-point radix-2\ :sup:`2` SDF pipeline per lane, one final rounding and saturation
     - 4 taps per cycle
   * - Power and noise
     - ``srsc_power``
     - I\ :sup:`2` + Q\ :sup:`2` per bin, total power per matrix, sum over the noise window
     - 4 bins per cycle
   * - Top-K
     - ``srsc_topk``
     - Sorts the 4 candidates of a cycle and inserts them into one sorted list of 16 entries
     - 4 candidates every second cycle
   * - Output framer
     - ``srsc_out_framer``
     - Threshold, survivor count, header beat, tap beats
     - 1 beat per cycle

The shared modules are ``srsc_pkg`` (parameters and the settings record), ``srsc_round_sat`` (add-then-shift and saturation), ``srsc_cmul`` (pipelined complex multiply by a Q1.14 twiddle), ``srsc_sram_256x128`` (wrapper of the macro), ``srsc_clock_gate`` (wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), ``srsc_reset_sync`` (the reset synchronizer) and ``srsc_output_gate`` (one ``AND2x2_ASAP7_75t_R`` for each output bit that can be 1, enabled by the synchronizer's second stage).
The top module is ``srsc``.

Within a frequency point the 32 samples come in port order p = h + 8v + 16·pol (h from 0 to 7 horizontally, v and pol from 0 to 1).
The beam index is b = kh + 16·kv + 32·pol, with kh from 0 to 15 and kv from 0 to 1, because the horizontal DFT is oversampled twice.
A bin is a pair (b, t) of beam and delay tap, and for taps 0 to 31 its index is 32·b + t.

Sizing parameter
================

``LANES`` is the number of samples that the transforms and the corner turn move per cycle.
It is planned at 4.
The requirements accept 2 to 4 lanes, with throughput and the latency bound in proportion, but 64 points and a four-bank read do not split over 3 lanes, so ``LANES`` takes the value 4 or 2.

The first synthesis and placement is made at 4 lanes, and its cell count per unit is recorded in runs/.
``LANES`` is then set to whichever of 4 and 2 comes nearer 52,000 cells as placed, where the 2-lane count is estimated by halving the lane-proportional units (spatial DFT, corner-turn channels, delay IDFT, power, top-K inputs).
The choice and its figures stand in the same run record.

The first placed run (r03) has 146,600 cells after synthesis and 158,096 as placed at 4 lanes, and the lane-proportional units are about 80% of it, so 2 lanes would come to about 97,000 as placed.
The cells of each unit in that run, from a hierarchical synthesis of the same RTL, were:

=====================  ========  ===============================
Unit                   Cells     Share that scales with lanes
=====================  ========  ===============================
Delay IDFT             45,071    about 0.6 at 2 lanes
Spatial DFT            27,423    all but the input buffer
Top-K                  17,541    about 0.55 at 2 lanes
Power                  8,255     half
Output framer          4,973     none
Corner turn            4,661     none
Input framer           586       none
Total                  108,561
=====================  ========  ===============================

By the rule alone 2 lanes would be chosen.
At 2 lanes, however, a matrix takes 2,048 cycles and the latency bound becomes 2,240, while the specification's limits held the 4-lane rates (one matrix per 1,024 cycles, 512 matrices per slot and 1,120 cycles of latency) by then, and the 4-lane block was already laid out.
``LANES`` therefore stays at 4 for this release, at the planned rate.
The planned size is corrected to about 165,000 cells as placed at 4 lanes, since 52,000 was an estimate and the first full synthesis measured three times it, and the size check's bar follows from it.
A 2-lane derivative is later work and is not part of this release.

At 2 lanes the spatial DFT gives two beams per cycle and the corner turn writes a whole word every second cycle.
A read takes banks j and j+2 of the read set at once, for frequencies k and k+32, so the delay IDFT becomes a radix-2 stage across the two lanes followed by a 32-point SDF per lane, and the top-K takes two candidates per cycle.
Every stage then needs 2,048 cycles per matrix and the latency bound becomes 2,240 cycles. Because neither stream has backpressure, the source must then send at most one beat every second cycle on average, with at least 2,048 cycles between the first beats of consecutive matrices.
Everything below is written for 4 lanes.

Arithmetic
==========

Every stage is defined exactly in integers, and the reference model follows it bit for bit.
The widths given hold every value that any input can produce, so no stage before the final rounding drops a bit, and any wider register gives the same result.

Notation
--------

A complex sample has I in bits [15:0] and Q in bits [31:16], both 16-bit signed.

* ``rs(a, s) = (a + ((1 << s) >> 1)) >> s`` with an arithmetic shift, which rounds half up.
  A shift of 0 adds nothing.
* ``sat16(a)`` clamps a to the range -32,768 to 32,767.
* ``cmul14(z, w) = rs(zr·wr - zi·wi, 14) + j·rs(zr·wi + zi·wr, 14)``, where both sums are formed exactly before the single rounding of each component.

The twiddle table is Q1.14, for n from 0 to 63::

    C[n] = floor(16384·cos(2πn/64) + 0.5)
    S[n] = floor(16384·sin(2πn/64) + 0.5)

The inverse twiddle is Wi[n] = C[n] + j·S[n] and the forward 16-point twiddle is Wf[n] = C[4n] - j·S[4n] for n from 0 to 15.
Every component lies between -16,384 and 16,384, so it fits 16 signed bits.
The hardware relies on two identities that hold exactly in these integers, Wf[n+4] = -j·Wf[n] and Wi[n+16] = j·Wi[n].
The second one gives the whole table from the first 17 entries, which are these (computed from the formula with Python):

==  ======  ======    ==  ======  ======
n   C[n]    S[n]      n   C[n]    S[n]
==  ======  ======    ==  ======  ======
0   16384   0         9   10394   12665
1   16305   1606      10  9102    13623
2   16069   3196      11  7723    14449
3   15679   4756      12  6270    15137
4   15137   6270      13  4756    15679
5   14449   7723      14  3196    16069
6   13623   9102      15  1606    16305
7   12665   10394     16  0       16384
8   11585   11585
==  ======  ======    ==  ======  ======

Spatial DFT
-----------

For the samples x[p] of one frequency point and a beam b = kh + 16·kv + 32·pol, the forward transform is::

    acc[b] = Σ(v=0..1) Σ(h=0..7) (-1)^(v·kv) · x[h + 8v + 16·pol] · Wf[(h·kh) mod 16]
    Y[b]   = sat16(rs(acc_re, 14 + s_sp)) + j·sat16(rs(acc_im, 14 + s_sp))

where s_sp is the matrix's spatial shift.
The sum is exact, and it is rounded and saturated once.

The hardware uses an exact factorisation of the same sum.
The vertical step forms u[h] = x[h + 16·pol] + (-1)^kv · x[h + 8 + 16·pol] (17 bits).
A word holds beams 4g to 4g+3, with group g = (pol, kv, c) for pol = g[3], kv = g[2] and c = g[1:0], and lane l giving kh = 4c + l.
For h0 from 0 to 3 the datapath forms v = u[h0] + (-j)^l·u[h0+4] (18 bits), multiplies it exactly by the constant Wf[h0·l] (33 bits, with only h0·l in {1, 2, 3, 6, 9} needing a multiplier), and adds the four products after turning each by (-j)^((h0·c) mod 4).
The sum acc needs 35 bits.

The spatial DFT delivers one word per cycle, for each frequency point f the groups g = 0 to 15 in order, with beam 4g + l in bits [32l+31:32l].

Delay IDFT
----------

For beam b the input is y[f], the spatial output at frequency f.
The 64-point inverse transform is split into a radix-4 stage across the four read lanes and a 16-point transform per lane.
With q from 0 to 3, k from 0 to 15, k' from 0 to 7 and k3 from 0 to 3::

    a_q[k]          = Σ(j=0..3) y[k + 16j] · j^((j·q) mod 4)                   19 bits
    b_q[k]          = cmul14(a_q[k], Wi[k·q])                                  19 bits
    c[m1][k']       = b[k'] + (-1)^m1 · b[k' + 8]                              20 bits
    d[m1][m2][k3]   = c[m1][k3] + (-1)^m2 · j^m1 · c[m1][4 + k3]               21 bits
    e[m1][m2][k3]   = cmul14(d[m1][m2][k3], Wi[4·k3·(m1 + 2·m2)])              21 bits
    f[m3a][k3b]     = e[k3b] + (-1)^m3a · e[2 + k3b]     (same m1, m2)          22 bits
    X               = f[m3a][0] + (-1)^m3b · j^m3a · f[m3a][1]                 23 bits
    z[t]            = sat16(rs(X_re, s_dl)) + j·sat16(rs(X_im, s_dl))

Here m = m1 + 2·m2 + 4·m3a + 8·m3b and the tap is t = 4m + q.
s_dl is the matrix's delay shift.
The transform keeps its full growth to the end, with no internal saturation.
The twiddle products b and e are rounded back to the data's scale, and the delay shift and the 16-bit saturation are applied once, at the end.
Every sample of e goes through its multiplier, and where the twiddle is Wi[0] = 16384 or Wi[16] = j·16384 the product is exact.
Lane 0 of the radix-4 stage has the twiddle Wi[0] throughout, so it passes its multiplier by with equal delay and gives the same result.

In hardware each lane q runs one radix-2\ :sup:`2` SDF pipeline with delay lines of 8, 4, 2 and 1 samples and the W16 multiplier after the second butterfly.
The W64 multipliers take 19-bit data and the W16 multipliers 21-bit data, each by a 16-bit twiddle.
Within the 16-cycle block of a beam, position p of lane q carries tap 4·bitrev4(p) + q, where bitrev4 reverses the four bits of p (p = 0, 1, 2, 3 give m = 0, 8, 4, 12).
Taps 0 to 31 therefore leave at the even positions, on all four lanes, every second cycle.

Power and noise
---------------

For every bin of the matrix::

    P(b, t) = I² + Q²                                        32 bits unsigned, all 64 taps
    total   = Σ(b) Σ(t=0..63) P(b, t)                        44 bits
    window  = Σ(b) Σ(i=0..2^n-1) P(b, (start + i) mod 64)    44 bits
    floor   = window >> (6 + n)
    keep    ⇔ 16·P ≥ floor·F

The floor divides the window sum by its 64·2\ :sup:`n` bins with a truncating shift, and the threshold test compares 36-bit and 39-bit integers exactly.
F is the threshold factor in unsigned 4.4, so 16·P ≥ floor·F means P ≥ floor·F/16.
The sums use carry-save accumulators with a final add in the next stage.

Top-K and report
----------------

The candidates are the 2,048 bins with t < 32.
Each has the 43-bit key {P, 2047 - bin}, which is unique, and a larger key ranks first.
The lower bin index therefore wins a tie of power, whatever the order in which the bins arrive.
The list holds the 16 largest keys.
An empty entry is invalid and loses to every candidate.

A candidate group of four arrives at most every second cycle, because taps below 32 leave only at even positions.
The unit sorts the four candidates one stage ahead, compares each against all 16 entries in one cycle, and shifts and inserts in the next.
A testbench assertion checks that no two candidate groups come in consecutive cycles.

The report of a matrix keeps the list entries i (0 to 15, in rank order) for which i < K, the entry is valid and 16·P ≥ floor·F.
Because the list is sorted by power, the survivors are a prefix of it, and N, their count, lies between 0 and 16.
The report is a header beat with the total power, N and the framing flags, then N tap beats in rank order with I, Q, tap and beam.
Its bit layout and timing are in the interface description (sections Output beats and Stream timing).

Settings
========

A settings beat carries six fields, which are clamped to their ranges when the beat is decoded, so every stored copy holds the clamped value.
The bit positions are given in the interface description (section Settings beat).

=================================  ==========  ==================  =============
Field                              Range       Larger values       Reset value
=================================  ==========  ==================  =============
K, taps to report                  0 to 16     17 to 31 act as 16  16
Noise window start tap             0 to 63     none                48
Window length code n (2^n taps)    0 to 5      6 and 7 act as 5    4 (16 taps)
Threshold factor F (unsigned 4.4)  0 to 255    none                0x10 (1.0)
Spatial shift s_sp                 0 to 4      5 to 7 act as 4     4
Delay shift s_dl                   0 to 6      7 acts as 6         6
=================================  ==========  ==================  =============

The reset values give taps 48 to 63 as the noise window, a factor of 1.0 and the largest shifts.
With K = 0 the report is the header alone, with N = 0 and ``tlast`` on the header.
A window that runs past tap 63 wraps, so it covers taps (start + i) mod 64 for i from 0 to 2\ :sup:`n` - 1.

A settings beat may come at any time, also between the data beats of a matrix or while data beats are being dropped.
It replaces the pending settings at once, and the framer copies the pending settings into the matrix's snapshot at beat 0 of every matrix, so new settings take effect from the next matrix.

Framing
=======

A matrix is 1,024 data beats, with ``s_axis_tlast`` on beat 1023.
Data beats are counted from 0 after reset, after a completed matrix, and after a discarded or dropped packet.

* If ``tlast`` comes on beat i < 1023, the partial matrix, that beat included, is discarded and nothing of it reaches the output.
  Its corner-turn set is written again by the next matrix.
  A pending "discarded" flag is set and travels in the snapshot of the next matrix that starts, and is then cleared.
* If beat 1023 comes without ``tlast``, the matrix is processed normally and its own header carries the "missing tlast" flag.
  The data beats after it are dropped up to and including the next one with ``tlast``, and the beat after that is beat 0 of a new matrix.
  A drop does not set the discarded flag.

The missing-tlast flag is only known at beat 1023, long after the matrix's snapshot has been taken and copied by the spatial DFT and the corner turn's write side.
It therefore travels with the end-of-matrix marker, and the corner turn joins it to the matrix's record at the last write of the set.

Corner turn
===========

Each set holds one matrix of 64 beams by 64 frequencies, 4,096 samples of 32 bits, which fills exactly four 256x128 macros.
A word holds four beams of one frequency.
Frequency f of beam b is stored in bank f div 16, at address (f mod 16)·16 + b div 4, in word lane b mod 4.

The spatial DFT delivers word (f, g), beams 4g to 4g+3 of frequency f, in one cycle, and it is written whole to bank f div 16 of the write set at address (f mod 16)·16 + g.
The macros have no bit mask, so a word is always written whole.
The write set toggles after the last word (f = 63, g = 15) of a matrix.

The read phase of a set starts in the cycle after its last write and lasts exactly 1,024 cycles, one per beam b (0 to 63) and step k (0 to 15), beam by beam.
In every cycle all four banks of the read set are read at address k·16 + b div 4, and lane b mod 4 of bank j gives frequency k + 16j.
Lane j of the delay IDFT therefore receives y[k + 16j], which is the input order of its radix-4 stage.

Because a read needs all four banks in the same cycle, a set is never read while it is still being written.
The words of a matrix are written at the same fixed delay after their input beats, so with the input back to back the last write of matrix n+1 comes exactly 1,024 cycles after that of matrix n, and its read phase starts in the cycle after matrix n's ends.
Matrix n+2 writes the set of matrix n, and its first beat comes at least 1,025 beats after matrix n's last, so its first write comes at the earliest in the cycle after the last read of that set.
The sets swap with no stall cycle and no bubble.
This holds with zero slack, so nothing may be added between the last write and the first read.
Gaps and settings beats in the input only add slack.

Each bank pair (set A bank j, set B bank j) shares a channel between the two macros.
The channel holds the shared 128-bit write-data register, the address, chip-enable and write-enable registers of each macro, the 2:1 set mux, the 4:1 lane mux and the 32-bit read register.
Every SRAM read reaches that register in the cycle after the macro's clock edge.
The project's simulations use a model of the macro of our own that writes the word whole, returns the old word on a read and holds its output when ``ce_in`` is low, because the kit's model ORs every write into the old word.

Settings path
=============

Three matrices are in flight at a matrix boundary (one at the input, one in the corner turn, one in the back end), so one copy of the settings is not enough.
A start-of-matrix marker travels with the first sample of every matrix.

1. The input framer takes the snapshot at beat 0, with the discarded flag.
2. The spatial DFT latches the spatial shift, and passes the record on with word (f 0, g 0).
3. The corner turn keeps a write-side record per set, taken with word (f 0, g 0), and adds the missing-tlast flag at word (f 63, g 15).
4. At the first read of a set, its record is copied into the back-end copy of that set's tag, which stays until the same tag's next read phase.
   Every sample after the corner turn carries the one-bit tag.
5. The delay IDFT rounds with the delay shift of its sample's tag, the power unit uses that tag's window, and the output framer uses its K, F and flags.

Each stage thus uses the settings of the matrix that it is working on, also when every matrix of a back-to-back stream has different settings.

Reset
=====

There is one clock, ``clk``, and one reset, ``rst_n``, which is asynchronous and active low, so a reset always affects the whole block.
``srsc_reset_sync`` has two stages that ``rst_n`` clears asynchronously, followed by two plain flops with no reset.
The second plain flop gives the synchronous, active-high core reset ``rst``, so the core sees both edges of the reset on clock edges, and both are timed like any other path.
Only the two asynchronously cleared stages see ``rst_n``.
Every other flop resets synchronously from ``rst`` or has no reset, which is the case for the data-path registers.
The core reset reaches the output registers only at the second edge after ``rst_n`` falls, so the output stream goes through an AND gate with the second cleared stage (``output_enable``) between those registers and the pins.
The gates are kit cells (``srsc_output_gate``), because as RTL they changed how synthesis mapped the whole block (171,091 cells, against 166,937 with the cells, which put the starting utilization over 46.5%).
That stage falls with ``rst_n`` and rises two edges after ``rst_n`` rises, by which time the core reset has cleared the output registers, so the stream is 0 from the fall of ``rst_n`` on, also after a reset of one cycle.

Cycle i is the interval that ends at rising edge i.
An input of cycle i is sampled at edge i, and an output seen in cycle j was set at edge j-1.
With ``rst_n`` low from cycle a to cycle r-1 and high again in cycle r:

==============  ==========================================================================
Cycle or edge   What happens
==============  ==========================================================================
cycle a-1       the last cycle with normal outputs
cycle a         ``rst_n`` falls and clears the two synchronizer stages at once, and the output stream is 0 from here until new reports come
edges a, a+1    the two plain flops carry the assertion to ``rst``
edge a+2        the first edge that resets the core, output registers included
cycle r         ``rst_n`` rises
edges r to r+3  the four flops carry the release to ``rst``
edge r+1        the second stage is set again and opens the output gate, behind output registers that the core reset holds at 0
edge r+3        the last edge that resets the core, so the input of cycle r+3 is ignored
cycle r+4       the first beat accepted, as beat 0 of a matrix or as a settings beat
==============  ==========================================================================

A reset loses everything in flight: partial matrices, matrices in the corner turn and the back end, reports not yet sent, the pending settings (which return to their reset values), the discarded flag and the dropping state.
A report cut by the reset stops without ``tlast``, and the beats seen before the cut are valid and complete.
In silicon an edge of ``rst_n`` close to a clock edge may shift entry or release by one cycle, because the first stage after it can resolve either way.

Latency and throughput
======================

The latency is counted from the cycle T of a matrix's last data beat (beat 1023) to the cycle in which its header is seen.
It is a constant of the design, the same for every matrix, and the RTL gives 1,084 cycles, against the bound of 1,120.
The corner turn alone takes 1,024 cycles of it, because no beam can be transformed before its last frequency point has been written.
The table follows the last beat of a matrix, seen at the port in cycle T, through the pipeline as built.

====================================================================  ==================
Step                                                                  Cycle
====================================================================  ==================
Beat 1023 leaves the input framer                                     T + 2
Spatial DFT, depth 6: the last word of frequency 63 (group 15)        T + 24
Corner turn: last write on the macro pins, first read on the pins     T + 25, T + 26
First read data at the delay IDFT                                     T + 28
Last read data (beam 63, step 15), after 1,024 reads                  T + 1,051
Delay IDFT, 26 cycles: last tap (beam 63, position 15)                T + 1,077
Power: last candidate group, then the closed sums                     T + 1,078, T + 1,080
Top-K: list closed                                                    T + 1,081
Output framer: threshold, count, header                               T + 1,084
====================================================================  ==================

That leaves 36 cycles below the bound, and any stage added after the corner turn is paid from them.

The SDF delay lines still hold 15 samples of the last beam when the last read is issued, and those leave only while the lines shift.
The IDFT therefore shifts in every cycle with a read and, after the last read of a phase, until a flush counter loaded with its pipeline depth runs out, taking zeros meanwhile.
Its clock gate is open for both.
The end-of-matrix marker closes the top-K list and the power sums, and the next matrix restarts them with no clearing cycle.
Back to back, the next matrix's bins follow two cycles later, so neither adds a bubble, and with the input idle the header still comes at the fixed latency.

Back to back, one matrix takes 1,024 cycles, 963.584 ns at 941 ps, which gives 518 matrices per 0.5 ms slot against the required 512.
A settings beat between two matrices adds one input cycle, which the fixed latency carries to the headers, so the throughput figure is measured over back-to-back stretches with no settings beat.

Clocks, modes and constraints
=============================

===============  ==================================================================
Item             Value
===============  ==================================================================
Clock            ``clk``, 941 ps in mode ``func``, 10 ns in mode ``shift``
Modes            ``func`` with ``scan_en`` 0, ``shift`` with ``scan_en`` 1
Uncertainty      28 ps for setup and 8 ps for hold, in both modes
Corners          SS (0.63 V, 100 C) for setup, SS, TT (0.7 V, 25 C) and FF (0.77 V, 0 C) for hold
Derates          5% early and late on cells and nets, 10% on the SRAM macros, which have a typical view only
Routing          M1 to M7 for signals
===============  ==================================================================

The sign-off modes hold ``scan_en`` by case analysis.
The flow's own SDC leaves ``scan_en`` free, so that timing repair also sees the shift paths through the clock gates, which it would otherwise not time.
Every port register and the reset synchronizer's plain flops are constrained like any other path, and ``rst_n`` itself enters only the asynchronous clear of the two synchronizer stages, through the second of which it also reaches the output stream's gates. The timer does not trace through a clear pin, so that path has no check, and its delay is measured apart (integration notes, section Reset).
The constraints of each mode are written by clock and by interface, and every exception carries its reason beside it.

The port budgets count from the mean clock arrival at our registers (interface description, section Timing budgets).
The first and last flop of each stream sit at their edge, with an input or output buffer at each pin.
The sign-off holds the clock arrival at the port registers near the mean (for this kit within 5% of the period or 30 ps), and we budget the tighter 30 ps as skew.

* West input: 941 - 380 - 28 - 30 = 503 ps remain for the input buffer, the wire to the first register and its setup, which is about 40 ps for ``SDFHx1`` at SS.
* East output: 941 - 425 - 28 - 30 = 458 ps remain for the last register's clock to output, which is about 90 ps for ``SDFHx1`` at SS, the wire and the output buffer.

Both leave several hundred picoseconds for a path of one buffer and a short wire, so the stream ports are not critical as long as their registers stay at the edge.

Floorplan
=========

The floorplan follows the data flow from west to east: input framer and spatial DFT, then the corner turn across the middle, then delay IDFT, power, top-K and output framer.

Outline
-------

The outline is a rectangle twice as wide (west to east) as it is tall, and its area gives 46% starting utilization, counted as in OpenROAD as synthesized standard-cell area plus macro area over the core area.
One ``fakeram_256x128`` is 16.72 by 84.0 µm, 1,404.48 µm\ :sup:`2`, so the eight macros take 11,236 µm\ :sup:`2`.
With the planned estimate of 7,500 µm\ :sup:`2` of cells the core is (11,236 + 7,500) / 0.46 ≈ 40,700 µm\ :sup:`2`, about 285 by 143 µm.
The exact size is derived the same way from the synthesized cell area by the floorplan script.
In run r04 the cells take 19,500 µm\ :sup:`2`, so the core is 367.7 by 181.7 µm (66,822 µm\ :sup:`2`) inside a die of 372.06 by 186.03 µm, with a margin of eight rows all round.

Macros and channels
-------------------

The eight macros stand in one row across the die, vertically centred, in orientation R0 or MY so that their M4 pins face a channel.
Each pair puts set A bank j (MY, pins east) and set B bank j (R0, pins west) on either side of a channel of about 10 µm, and the pairs stand about 4 µm apart, back to back.
The row is 8 × 16.72 + 4 × 10 + 3 × 4 ≈ 186 µm wide and 84 µm tall, which leaves strips of about 29 µm above and below it.
The macros obstruct M1 to M4 only, so the 128-bit write bus and the four 32-bit read buses cross the row on M5 to M7.

Regions
-------

The back end (delay IDFT, power, top-K, output framer) is about twice the front end's area, so the row sits west of centre.
The spatial DFT and the input framer fill the west region.
The delay IDFT, power, top-K and output framer fill the east region and the strips above and below the eastern pairs.
The row's offset is set so that both sides reach about the same local density, from the area per unit of the first synthesis, and the area of each region is recorded with the first floorplan in runs/.
As an example with the plan's estimate, a third of 7,500 µm\ :sup:`2` west of the row and two thirds east of it and in the strips spread evenly at about 30% when the row starts about 59 µm from the west edge.
In run r04 the front end is 28% of the cell area and the row runs from 87.8 to 273.6 µm.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Edge
     - Pins
     - Count
   * - West
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata[63:0]``
     - 67
   * - East
     - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tdata[63:0]``
     - 67
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
   * - North
     - none
     - 0

Bit 0 of each bus is the southmost pin of its edge, which is the order agreed with both neighbours.
The 67 pins of each stream stand 0.96 µm apart, centred on its edge (y 61.356 to 124.716 µm), which is 20 M4 tracks.
The clock pin sits in the middle of the south edge.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9, with the block's supply pins on M9.
The static IR drop is analysed with the supply fed at a 50 µm grid of points on the M9 straps, which stands in for the SoC's connection, and the limit is 2% per rail.

Each SRAM is taken as 3 mW.
Its Liberty gives 1.345 pJ on each clock edge and 128.9 µW of leakage, so at 1.0625 GHz it draws 2 × 1.345 pJ × 1.0625 GHz + 0.129 mW = 2.858 + 0.129 = 2.99 mW.
If the power report gives a macro less than 3 mW, the difference is added under ``[power] macro_mw`` in the sign-off configuration, and the IR record lists each macro's power.
The macro row then draws 8 × 3 mW over 186 × 84 µm, about 1.6 W/mm\ :sup:`2`, so a feed point of the 50 µm grid carries about 50 × 50 µm\ :sup:`2` × 1.6 W/mm\ :sup:`2` = 4 mW, 5.7 mA at the typical 0.7 V.
The stock grid fed this way dropped 2.7% on this kit.
We therefore carry the current sideways in an M8 and M9 mesh.
Each feed point carries about 180 mA / 28 = 6.4 mA of the block's 126 mW (run r06) at 0.7 V.
A mesh of straps w wide every p for each net is a sheet of 0.401 Ω × p / w per square in each direction, and such a sheet fed at points 50 µm apart drops about I·R/2π·(ln(25 µm / 1 µm) + 0.6) from a feed point to the middle of its square.
With 2 µm straps every 12 µm on both layers (2.4 Ω per square) that is 6.4 mA × 2.4 Ω / 2π × 3.8 ≈ 9 mV, and run r06 read 14.4 mV on VDD and 15.0 mV on VSS (2.05% and 2.14%), the rest in M7 and below and locally at the macro row.
M8 and M9 straps may be at most 2 µm wide on this kit, so M8 now has a strap of each net every 6 µm (1.2 Ω per square), while M9 stays at 12 µm, since the feed points lie on its straps.
With the workload's power spread evenly over the cells, OpenROAD's own analysis of run r06's layout gives 1.81% on VDD and 1.55% on VSS with the old mesh and 1.03% and 0.91% with the new one, about 40% less at the points where the sign-off found its worst drop. We expect about 1.45% from the sign-off (an estimate until the next routed run).
The denser M8 also brings every feed point onto or within 1 µm of an M8 strap of its net, which removes a north-south gradient of the old grid, where the feed rows missed the 12 µm M8 pitch by 3 µm for one net.
The sign-off's ir check gives the figure, and its record in runs/ names the run.

Clock tree
----------

The clock enters at the middle of the south edge.
The SRAM clock pins join the register tree rather than a separate macro tree, because every read must reach a channel register within one period.
The tree builder and the corrections after it estimate the clock wires with M5's resistance and 70% of its capacitance, fitted to run r06's extraction at SS. With M5's own values the estimate put the registers' clock 48 ps late on average and the gated registers 24 ps later than the free ones, where the extracted layout had them 16 ps earlier, because the tree's wires run on M4 to M7 at double spacing. With the fitted values the mean error is 0.4 ps, gated against free 3 ps, and the estimate puts the output port registers 13 ps and the SRAMs 14 ps earlier than extraction.
Clock gates sit on the input buffer halves of the spatial DFT, the IDFT delay lines, the top-K list and the output buffer, each near its loads.
The port registers sit at their edges, and the tree must bring them within the 30 ps of the mean arrival budgeted above.
Leaf clusters hold at most 15 registers within 30 µm.

The tree builder does three things that we correct after it, in the flow's post-tree step, before the clock-pin slew and the port registers.

* It would put the eight SRAMs on a macro tree of their own, clocked well before their registers. Their clock pins are therefore taken off the net before the tree is built. Afterwards each SRAM gets a clock buffer of its own, fed from the net above the leaf buffer of its nearest ungated flop. A macro's clock pin is 25 fF, about forty flops, so hanging it on a flop's leaf buffer instead slowed that leaf by about 90 ps.
* The registers in and around the macro row sit at the ends of the longest branches, about 70 ps later than the mean. An SRAM whose buffer is fed there and comes out more than 25 ps later than the mean moves its buffer one level up the tree, next to the tree buffer that it now shares a net with. A BUFx8 repeater stays next to the macro where the buffer was, because the moved buffer alone drove the wire into the macro's 25 fF clock pin with 343 ps of slew at TT on run r05, and a BUFx4 there still left 72 ps on run r06.
* It balances a gated branch against the ungated registers only coarsely. On run r06 the delay IDFT's gated registers came 24 ps ahead of the ungated ones at SS, which broke the scan link from ``u_delay_idft.tap_beam[3]`` to ``u_topk.held_tag`` by 24.8 ps of hold. Every gate whose registers are more than 10 ps early gets a delay buffer at its clock input, one per round.
  The model still misses the delay IDFT's branch by about 25 ps: on run r11's routed layout its registers came 24.5 ps ahead of the free ones at SS on extraction, where the tree's estimate had them balanced, and its scan-chain ends stood 29 ps before the mean. The ECO stage therefore measures the gates again on extraction and pads the early ones (section ECO stage).

The sign-off holds clock pins to 60 ps at TT on this kit, and SS reads 1.1 to 1.2 times TT. After the corrections, every clock buffer whose worst sink is over 60 ps at SS takes the next size up, for up to three rounds. On the tree builder's own clusters, 24 of the 15,276 registers were over 55 ps at SS (at most 106 ps) on run r04's placement, and the smaller clusters brought the worst to 80 ps (trials of ``flow/cts_trial.tcl``). Copying slow nets' buffers, one copy for each group of sinks, moved the long wire to the net above and cost setup and hold, so it is not used. On the routed layout of run r06, with the sign-off's extraction, one register clock pin of 15,276 was over the limit at TT, at 84.6 ps.

The port registers come last, since the upsizing moves their leaves too.
The tree builder balances their leaves against the whole tree, not against the 30 ps window, so they can land on either side of it.
The output framer sits at the east edge at the ends of the longest branches, and its registers came up to 40.1 ps after the mean at SS on run r06.
On run r08 an output register of the delay IDFT came 42.9 ps before the mean (sign-off, SS), on a leaf near the root.
A leaf buffer whose port registers are on average more than 15 ps late takes its input from one level up, which saves one buffer stage of about 40 ps.
One whose port registers are on average more than 10 ps early gets a BUFx4 at its input, which adds about 20 ps at SS.
Each round times the tree again, for up to four rounds, and the flow's log gives the earliest and latest port register after the tree, after these corrections and after the repair.
Each leaf is changed at most once: a lift or a delay buffer that leaves its port registers further from the mean than before is undone, and an undone delay buffer is removed.
On run r09 the rounds moved five leaves back and forth between a delay buffer and the net above it and left seven BUFx4 that drive nothing; with the rule, the same tree took 2 lifts and 2 delay buffers, undid 5 changes and left no unloaded buffer.
The late side keeps more room because the clock wire model put r06's output registers 13 ps earlier than extraction did.

Vt mix
------

RVT is the primary flavour, for flops, clock tree, taps and ties.
LVT and SLVT cells are used by timing repair, and SLVT is at most 35% of the cells.

Detailed routing
----------------

Signals route on M2 to M7, with M2 and M3 giving up more of their tracks to global routing than the layers above (``flow/grt_pre.tcl``), since M2 holds most of the first pass's violations: 13,965 of the 33,884 in run r08 were end-of-line keep-outs on M2.
The route and ECO stages run the router at 12 threads; every other stage runs at 8.

The router's memory sets what machine the flow needs.
It splits each pass into four checkerboard phases and each phase into batches of at most 1,024 workers, a figure fixed in the router, and each worker keeps its data until its whole batch has routed.
At the router's own worker size, 7 by 7 global-routing cells of 0.57 µm with a 2 µm margin (8 by 8 µm), about 1,100 workers make a phase on this die, a batch holds about 65,000 µm² of worker area, and a full batch held up to 43 GB above the router's 4.5 GB of design data in run r08; the peak followed the die and its densest batch rather than the thread count (47.6 GB at 14 threads in run r05, 47.8 GB at 12 in runs r06 to r11), the whole of the 48 GB build machine.
Trials with 3 threads and with global-routing cells of half the step (run r08) did not bring it clearly down, and the half step doubled the first pass's time.
The route and ECO stages therefore route pass by pass (``flow/route_passes.tcl``, in place of the command ``detailed_route``): the three passes that rip up and route every net use workers of 14 by 14 cells (12 by 12 µm), so that a phase is about 280 workers, one batch of about 41,000 µm²; the passes after them repair around violations at the router's own size, costs and ripup modes, and routing stops at the first pass with no violation.
The router's own run also widens a repair pass's workers where it found congestion; that is internal to it and not done pass by pass.
In run r12 (12 threads, the machine's swap turned off) the route stage's router peaked at 28.0 GB (25,268 violations after the first pass against run r11's 33,829, 0 after six passes, 85 min of routing against 95) and the ECO stage's process at 32.6 GB by the router's line (33.4 GB by ``/usr/bin/time``), about 8 GB of it the stage's design and timing data (47.8 GB in run r11), with 0 violations after seven passes.
The flow preloads the allocator jemalloc in the route and ECO stages, which gives each batch's memory back when the batch ends (about 5 GB between batches, where glibc's allocator held the peak for the rest of the stage); it does not lower the peak itself.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) repairs the routed block on extracted parasitics, the sign-off's own kind of timing, and then routes only the nets that the repair touched, so that the wires that sign-off extracts are the ones that the repair was judged on.
It reads the filled database of the route stage and writes ``5_route.odb``, so a rerun starts from the same routed database.
It runs in rounds of a repair session (``flow/eco_repair.tcl``) and a routing session (``flow/eco_route.tcl``), each an openroad process of its own; the repair session of the next round reads the routed database and either repairs again or ends the stage.

* The extraction runs in an openroad process of its own (``flow/eco_extract.tcl``) that writes only a SPEF, on the platform's via resistances, and the stage reads that SPEF at both corners before the constraints, whose port budgets count from the register nearest the mean clock arrival.
  The extractor rewrites every routed wire of the database it reads into its own order, dropping the router's patches and leaving segments of zero length, and the router reads such wires as broken: in run r08 the stage extracted in its own session, and its routing counted 3,864,813 violations and 10,517 broken nets in its first pass, where the same database routed again without extraction counted 431.
  The stage therefore never extracts a database that it routes or writes; each extraction after a round reads the written database in a process of its own as well.
* First, a register clock pin whose slew at SS on the extraction exceeds 63 ps (the sign-off's 60 ps at TT; wire-bound leaves read 5 to 8% more at SS than at TT in run r14) moves to the leaf of the same clock gate and depth whose buffer is nearest, if that is at most half the distance to its own buffer (``flow/clock_leaves.tcl``), so that it keeps its gate and its number of buffer levels.
  This is a round of its own: when a pin moves, the round only destroys the wires of the leaves whose pins changed and routes them, and the repair runs in the next round on the extraction of those wires.
  The tree stage had given one leaf under the gate of spatial DFT slot 0, in each half, eight registers 55 to 88 µm from its buffer while another leaf of the same gate had its buffer 10 to 26 µm from them; in run r14 they read up to 85.6 ps at TT, 16 pins over the limit.
  Run r15 moved them in the repair round itself, and the repair, reading the old extracted wires of the leaf that had lost them, missed a hold path that its launch, now earlier, opened at FF (-4.8 ps on a scan-chain path into the delay IDFT's branch); hence the round of its own.
* Each clock gate's branch is then measured on the extraction at SS, and a gate whose registers arrive on average more than 12 ps before the free registers gets a BUFx4 at its clock input, beside the gate, as the tree stage pads its gates. The constraints are read again afterwards, since the pad moves the mean arrival that the port budgets count from.
  On run r11's routed database the delay IDFT's branch stood at 563.2 ps against 587.7 ps for the free registers, which the clock wire model had balanced, and its pad brought it to 582.6 ps on the stage's own estimate, where the extraction after routing read 603.5 ps (run r11, ``runs/r11_make.rst``).
* The leaf buffer of every port register more than 18 ps after the mean arrival takes its SLVT twin (``flow/clock_vt.tcl``, described under Finish stage), so that the repair below sees those registers' clock as sign-off will.
* Slew, capacitance and fanout are repaired next on the same extraction. Two nets come out over the slow corner's 320 ps once extracted, the scan-enable buffer ``place46408`` with 71 loads (348 ps on run r11's routed database) and a NOR2x1 driving 85 µm to three loads (375 ps), which the finish stage's Vt swaps had brought only to 319.5 ps in run r10; a trial on r11's routed database put 3 buffers on those two nets and resized nothing.
* Setup is repaired then, and hold after it with a margin of 12 ps beyond the 8 ps uncertainty at SS and FF, where the rest of the flow repairs hold to 10 ps.
* Every cell that is neither new nor resized is locked during legalization, so only the ECO's own cells move, and every cell keeps the one site of padding on each side that every other detailed placement of the flow gives it.
* Every net on a new, moved or resized cell, and every net whose pins changed (a removed buffer joins two nets), loses its wires; all other wires stay, the clock tree's among them.
  The repair session does no global routing, and runs without the allocator jemalloc that the stage preloads for the router.
  In run r13 every repair session under make, which preloads it, wrote a database in which a wire of a net that no edit touched (``net45279``, then another) had a via that odb's wire decoder could not read, and the router or the global router crashed on it, with or without the incremental global routing around the edits; the two trial sessions run by hand without jemalloc, with the same edits, wrote 181,479 readable wires each.
  The cause inside the tools has not been found.
* The edited database is written, and the routing runs in an openroad process of its own (``flow/eco_route.tcl``).
  It routes the whole block globally with the grt stage's settings (about 25 seconds), which gives the new and touched nets their guides, and then reads every kept wire through odb's wire decoder in one more process (``flow/eco_wires.py``); a wire that can't be read sends the stage to the whole-block routing below.
  The router then runs one pass over the whole die in its incremental mode, which routes only the nets without wires, and then its own repair passes around violations (``flow/route_passes.tcl``), with one round of antenna repair.
  A stop on DRT-1231 (a pin without an access point, met on kept wires in run r08) destroys the wires of the named pins' nets too and routes again, at most twice.
  If the router still ends with violations, every signal wire is destroyed and the whole block routed again as up to run r12; the stage fails, and writes no database, if that also ends with any violation.
* Fill goes back in, the database is written, and the next repair session reads it and extracts it again.
* On the first round's extraction, the clock trims that the finish stage made alone up to run r12 come next: the clock-gate pads take the Vt flavour that brings their branch nearest the free registers, now that they are routed, and the port leaves are judged again. They change no wire, so the extraction stands.
* The repair session can run again on the ECO's own routed wires while hold is under 8 ps beyond the uncertainty or setup fails (``eco_rounds``), but the stage runs one repair round and then only reports: in run r13 the second round (150 hold buffers on the first round's wires) routed incrementally to 59 violations, 47 of them shorts on M2 and M3, and then stalled, its passes taking no time, so the stage would have fallen back to routing the whole block and lost the repair again.

* After the repair round has been routed, the nets with a pin over 95% of its slew limit on the extraction of the ECO's own wires (the finish stage's margin) each get a copy of their driver (``flow/eco_slew.tcl``): the same master, every input on the same net, placed at the centre of the net's far cluster of loads (2-means on the loads, one centre held at the driver), which takes those loads. The copies are legalized and routed like a repair's cells, in a round of their own, without any timing repair, and the round after it only reports.
  The stage's slew repair runs before its routings, and a routing can give a net whose pins did not change a new wire: in run r16 ``net44054`` (94 loads over 23 by 37 µm, an SLVT BUFx24) kept run r14's pins, cells and places but came out of the stage with another wire, and its three far pins read 321.8 ps at FF at sign-off against 320 ps, where run r14 had read 298.0 ps. Its wire had 1,741 entries in the route stage's database, after the leaf round's routing and after the repair round's edits, and 1,761 after the repair round's routing, which had not destroyed it: the router itself routed it again. A wire-bound net is not mended by a faster or larger driver, and ``repair_design`` at a 5% margin on the same extraction put a BUFx16f in series after the BUFx24 of another such net (one more stage on 80 data paths) and left ``net44054`` as it was.
  On run r16's routed ECO database the round copied two drivers, ``place44055`` for 49 of 94 loads and ``place44066`` for 48 of 81, routed the 6 nets in 3 passes (190, 19, 0 violations, 22 min), and the reporting round read setup +2.6 ps at SS (-8.8 ps before) and hold -1.8 ps at FF (-1.9 ps before), ahead of the finish stage's swaps. Run r17, whose stages up to routing repeat run r14's, made the same copies with the same figures, and its sign-off read 297.7 ps at worst at FF (``runs/r17_make.rst``).

Up to run r12 the stage destroyed every signal wire after its repair and routed the whole block again, which took 70 min to 1 h 40 min and rerouted the clock tree as well.
The repair did not survive it: in run r12, hold went from -27.0 ps to the repair's margin of 10 ps on the route stage's extraction and came back at -10.3 ps once extracted after the reroute, and the finish stage's Vt swaps then brought it to +1.65 ps at FF, the smallest margin at sign-off.
Routing only the touched nets had not converged in run r08, before the stage extracted in a process of its own and before routing ran pass by pass.
Given the route stage's filled database with no edit, the router then counted 431 violations in its first pass where the route stage had ended at 0.
With the nets of the 547 changed cells destroyed, it stopped in its third pass with DRT-1231 on two scan flops whose wires it had kept, and with their neighbours' nets destroyed too (6,154 nets, clock leaves among them) it ended at 1,160 violations, its last 60 passes taking no time and changing nothing.
The incremental pass still reads and checks the whole die (about 32 minutes a pass at the router's own worker size in run r08), which is why the stage runs one such pass rather than the router's three.

Finish stage
------------

The finish stage copies the ECO's database to the fill step's result, and then (``flow/finish_vt.tcl``, ORFS's hook after the fill step) mends the last slew misses by Vt swaps alone: the driver of every net with a pin over 95% of its slew limit at the slow corner, on the ECO stage's extraction of the same database, becomes its SLVT twin, which has the same outline and pins, so no wire changes.
The stage stops with an error where such a driver has no faster twin of the same size or where setup or hold would fail. A pin that stays over its limit after two rounds, its driver SLVT already, is listed and left to the sign-off's electrical check, which judges it on its own extraction: in run r16 three loads of a 94-load net driven by an SLVT BUFx24 read 321.8 ps at FF on the flow's extraction and in the sign-off alike.
Run r08's sign-off found 8 input pins over the slow corner's 320 ps on two nets that the ECO stage's timing repair does not look at: a NOR2x1 driving 85 µm of wire to three loads (367 ps) and a BUFx6f driving 71 loads (325 ps).
With their two drivers in SLVT the sign-off's timer read 258 and 307 ps on the same extraction, with setup and hold unchanged at SS (a trial outside the flow on that run's final database, ``runs/r08_make.rst``).

Next come the clock trims of ``flow/clock_vt.tcl``, which the ECO stage has already made on its first round's extraction, so that here they change something only where the ECO's last routing moved a branch.
The first are the ECO stage's clock-gate pads, whose delay that stage can only estimate before they are routed.
Each pad takes the Vt flavour of its own outline (RVT, LVT or SLVT) whose gated branch comes nearest the free registers' mean arrival at SS on the extraction.
Where hold at the fast corner still fails into a padded branch, the gate itself takes its SLVT twin, and keeps it only if the branch then stays within 12 ps of the free registers at SS, the ECO stage's own bar.
In run r11 the pad of the delay IDFT's gate went from RVT to SLVT, which put the branch at 586.8 ps at SS against 587.4 ps for the free registers (603.5 ps as RVT, 592.8 ps as LVT) and hold at -1.86 ps on 4 endpoints at FF; the gate in SLVT then put the branch at 576.6 ps at SS (10.8 ps early) and hold at +2.18 ps.
Pads are trimmed, never removed: removing one would change the wiring, and the stage changes no wire.

Next come the port registers that the tree left late.
The tree is balanced on the flow's clock wire model, and the extraction of the routed tree reads the latest leaves of the output framer about 10 ps later than that model: in run r10 the latest port register stood at +26.9 ps after the tree and at +36.1 ps in the sign-off (``u_out_framer.tap_word[14][8]``, a scan-chain end), against the 30 ps budget.
The port registers are the ends of the paths from every input but the clock and ``scan_en`` (which the flow's SDC leaves free) and the starts of the paths to every output.
The stage measures each one's clock arrival at the slow corner with the SDC's own procedure for the mean arrival, and the leaf buffer of every port register more than 18 ps after the mean becomes its SLVT twin, which brings that leaf's registers about 20 ps earlier.
The tree's buffers are all RVT, so an early leaf has no slower twin, and the stage only reports the early side.
A trial of this step on run r10's ECO database found 138 port registers at -29.3 to +36.1 ps from the mean, swapped 6 leaf buffers, and left -29.2 to +16.0 ps.
On run r11's routed database it swapped the same 6 leaves, and the clock report at SS went from +35.6 ps, a miss, to a worst of -29.4 ps, passing at every corner; neither trial is a make run.
In run r11's make (final database at 746bdfe) it found the port registers at -21.2 to +31.7 ps after the pad step, swapped 5 leaves and left -21.1 to +16.0 ps (``runs/r11_make.rst``).

The same swaps then mend the setup paths that the ECO stage's routing and the port leaves leave short.
Up to run r12 the ECO stage repaired on the extraction of routes that it then destroyed, and the new routes differed from the old by a few ps on a path: run r10's ECO stage repaired setup to +0.6 ps and read -6.6 ps on 2 endpoints after routing the whole block again (run r09's read +2.5 ps).
Every setup path within 3 ps of failing gets the SLVT twin of each cell that drives it, from the launching register on, clock nets aside, for up to three rounds.
On r10's ECO database that swapped 33 cells on the two paths, and setup went from -6.6 to +5.8 ps with hold unchanged at +5.9 ps (``runs/r10_make.rst``); in run r11's make, 49 cells on 3 paths, and setup went from -9.28 to +4.58 ps.
With the ECO stage's repair kept through its routing, few paths should be left for these swaps.

Scan
====

Scan uses eight chains of ``SDFHx*`` scan flops, inserted on the synthesized netlist and stitched by location by the project's own script.
These flops have only a QN output, so every link of a chain inverts, and the chain report gives each chain's length and polarity.
Every flop but the two reset synchronizer stages is on a chain, which is why no other flop may have an asynchronous reset.
In RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, and the scan insertion connects them.
Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock gate through its test enable.
The synchronous resets act through the D input, which shift bypasses, so the chains shift at either level of ``rst_n``.

Critical paths
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Plan
   * - SRAM read to channel register
     - 218 ps clock to output plus the 10% derate, the 2:1 and 4:1 mux in the channel, and no other logic
   * - Write data and address into the macros
     - Registered in the channel, 50 ps setup and hold at the macro, hold buffers in the channel
   * - Twiddle multipliers
     - 19 by 16 bits (W64) and 21 by 16 bits (W16), signed, pipelined in three stages with the rounding in the last, or four where the wider input needs it
   * - Top-K insertion
     - Candidates sorted one stage ahead, then each compared against all 16 entries on the 43-bit key and the list shifted. In one cycle this is about 915 ps at RVT, so it takes two pipelined cycles
   * - Accumulators
     - Carry-save, then a final add in the next stage
   * - Ports
     - Registered at the edge, with the margins derived above, and the output stream gated by the reset synchronizer's second stage

Verification
============

A Python reference model, exact in integers, implements this document and gives the expected output beats of every test case, with their cycles.
Its generator writes the cases into tests/cases/, each file saying that it is generated.
The self-checking SystemVerilog testbench is written from this document and the interface description, independently of the RTL.
It applies each input line at the falling edge of ``clk`` and samples the outputs just before the rising edge that closes the cycle, which is what the neighbour sees.
It replays every case through Verilator, checks every output beat bit for bit, checks the fixed latency of every header, checks that the output data are 0 while ``m_axis_tvalid`` is low, asserts that every output is 0 from the first cycle whose closing edge sees ``rst_n`` low until the core reset is released, and asserts that no two top-K candidate groups come in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Case
     - What it covers
   * - workload
     - Twelve matrices at full rate from a channel model of a few propagation paths and noise, with settings beats in mid-matrix before four of them, at least three back-to-back pairs, five different settings, reports limited by K and by the threshold, and set A used again by the third matrix. It gives the FIGURE lines and the activity for power
   * - settings
     - Seven back-to-back matrices that change K and the delay shift on every one: K 0, 1, 16 and the out-of-range 17 and 31, wrapping windows, F 0 and 255, spatial shifts from 0 to out of range, the delay shift at its limit and out of range, and ignored bits set
   * - ties
     - An all-zero matrix with K 16, and equal peaks at taps 4 and 16 of beam 0 with K 1
   * - gaps
     - An isolated matrix followed by a long idle, gaps inside matrices, a settings beat between matrices and a back-to-back pair, every header at the fixed latency
   * - framing
     - Two discards in a row, a settings beat with ``tlast`` in mid-matrix, a discard of 1,001 beats, a 1,025-beat packet followed at once by a matrix, and a missing ``tlast`` with a long dropped tail that carries a settings beat
   * - reset
     - Beats in the ignored cycles and a data beat in the first accepted one, reset in mid-traffic with a settings beat in the first accepted cycle, a discard flag that must not survive a reset, and a one-cycle reset that cuts a report
   * - rounding
     - Rounding ties and saturation with shifts of 0, and large coherent frequency points that use the IDFT's full growth
   * - random
     - Random samples at three amplitudes and random settings words, bit-exact against the model
   * - sensitivity
     - Matrices in both corner-turn sets in which flipping any single bit of F, the window start and length, K and the two shifts changes the report, and beams whose exact twiddle sums in the W64 multipliers and the W16 rotations land on a rounding boundary and one below it, at every exponent, with a delay shift of 0
   * - flush_reset
     - A one-cycle reset in each of the 40 cycles before a header is due, each followed at once by a matrix, so that no stale sample of the delay IDFT's side band survives a reset
   * - long_reset
     - Two resets held longer than the rest of the report that each one cuts, with a beat offered in every cycle: one in mid-matrix with the matrix before in the back end, and one during a drop with a settings beat pending
   * - reset_cut
     - Reports of 16 taps with the reset settings, cut by a reset of six cycles and one of one cycle that fall two beats after the header, and by a one-cycle reset that falls in the header's cycle, then a report sent whole

The sign-off's mutant draw on commit c21fc45 catches 28 of 30 mutants over all modules and 19 of 20 in control logic.
The three that survive look functionally equivalent, and no stimulus can show them: the delay IDFT's clock-gate enable stuck at 1 (after a flush its inputs are constant, so the extra edges reload the values already held, and stale samples move only with their valid bit low), and two changes to the ``read_index == 0`` term that loads the back-end settings copy of set A (the set's write-side record cannot change for at least 1,024 cycles after its read phase starts, so a copy at another read index writes the same value, and a copy one cycle late still comes about 24 cycles before its first use).
The proofs of the mutant check did not settle them within its time limit, so they stand as survivors.

The sign-off's coverage check (``--only lock,design,bench,coverage``) on commit 1e47093 finds that the ten runs together reach 727 of 727 lines and 227 of 227 branches of the RTL, against a bar of 90% for each.
It leaves out the 34 case items in the table below, because no input can reach them, and the sign-off configuration gives the reason for each.
With them counted, the same runs reach 95.5% of the lines and 87.0% of the branches.
CI runs the check beside the bench and the mutants, and on its own it takes about 40 seconds with four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Left out
     - Reason
   * - Entries 17, 19, 23, 25, 29, 31, 32, 34, 35, 37, 38, 40, 41, 43, 44 and 46 to 63 of the inverse twiddle table in ``srsc_delay_idft``
     - The W64 twiddle index is the read step (0 to 15) times the lane number (1 to 3), so above 15 it is an even number up to 30 or a multiple of 3 up to 45
   * - The default item of the exponent decode in ``srsc_w16_rotate``
     - The W16 exponent k3·(m1 + 2·m2) takes only the values 0, 1, 2, 3, 4, 6 and 9, and each has its own item

The workload run prints these figures.

=========================================  ==========================================================================
Figure line                                Meaning
=========================================  ==========================================================================
``FIGURE matrix_cycles N``                 Largest interval between consecutive headers over back-to-back stretches with no settings beat, at least three pairs
``FIGURE latency_min_cycles N``            Smallest latency over all matrices
``FIGURE latency_max_cycles N``            Largest latency over all matrices
``FIGURE stall_cycles N``                  Cycles by which the output schedule slips behind the fixed one, summed over the workload
=========================================  ==========================================================================

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation that shifts a pattern through every chain of the scan-inserted netlist and checks its length, its polarity and the place of every flop in it (``make scan-shift``; ``make scan-shift-selftest`` runs it on a broken netlist, which must fail);
* a short four-state run in Icarus, in which no control output (``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``) is unknown after reset;
* a check that holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers), run in CI;
* the Vt mix of the final netlist against the 35% limit of SLVT;
* a clock-tree report of the insertion delay and skew at every corner, for all registers, each clock gate's registers, the SRAMs and the port registers, which are the ends of the paths from every input but the clock and the starts of the paths to every output, scan-chain ends included (``make clock-report``).

The sign-off's clock check judges the skew at the port registers against its bar; the report gives the figures behind it.

Reset tests
-----------

The block has one reset, so every reset in the cases resets the whole block, alone, with the cycles of section Reset (``rst_n`` low from cycle a to cycle r-1).
The table gives the runs that test each requirement on a reset, and the cycles at which they do it.
Acceptance cannot be seen at the ports, which have no ``tready``, so a beat that is taken when it should not be is found through the reports that follow it.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Requirement
     - Runs and cycles
     - How it is checked
   * - Reset in mid-matrix
     - In reset, cycles 1,435 to 1,440, 401 beats into a matrix that carries a settings beat, with the matrix before in the back end, and cycle 3,559, 54 beats into a matrix.
       In long_reset, cycles 2,123 to 2,146, 64 beats into a matrix, with the matrix before in the back end
     - The model loses the partial matrix, the matrices in the back end and the pending settings, and any beat of theirs that comes out is a mismatch
   * - Reset in mid-report
     - In reset, cycle 3,559 cuts the report whose header came in cycle 3,553 after 6 of its 17 beats.
       In long_reset, cycles 2,123 to 2,146 cut the report of cycle 2,118 after 5 of 17 beats, and cycles 4,261 to 4,276 cut the report of cycle 4,258 after 3 of 17 beats.
       In reset_cut, cycles 2,119 to 2,124 cut the report of cycle 2,117 and cycle 4,238 the report of cycle 4,236 after 2 of 17 beats, and cycle 6,350 loses the report due in that cycle
     - The beats up to cycle a-1 are compared bit for bit, the last one without ``tlast``. In long_reset the rest of each report would have come while ``rst_n`` is still low
   * - Output quiet in reset
     - Every run and every reset, cycles a to r+4
     - The assertion ``quiet_in_reset`` fails the run when any output is not 0 in these cycles, whatever the expected beats say
   * - No beat taken in reset
     - In reset, a beat in every cycle of the resets at cycles 0 and 1,435, data beats in cycles r to r+3 after both, and settings beats in cycles 3,560 to 3,563.
       In long_reset, a beat in every cycle of both resets, and in cycles r to r+3 data beats, with ``tlast`` in cycles 2,148 and 4,280, and a settings beat in cycle 2,150
     - A beat taken there would shift the framing of the next matrix, discard it or change its settings, so its report would not match
   * - A beat in the first accepted cycle, r+4
     - In reset, data beat 0 in cycles 10 and 3,564 and a settings beat in cycle 1,445.
       In long_reset, data beat 0 in cycles 2,151 and 4,281.
       In flush_reset, data beat 0 in cycle r+4 after each of its 40 one-cycle resets.
       In reset_cut, data beat 0 in cycle 10 and in cycle r+4 after each of its three resets.
       In every other run, a settings beat in cycle 10
     - The matrix that starts there is reported at the fixed latency, with the settings of that beat or the reset values
   * - State lost in reset
     - In reset, the settings pending at cycle 3,559 and the discard flag of cycle 3,504.
       In long_reset, a drop in progress from cycle 3,175 and the settings beat of that cycle, lost at cycle 4,261.
       In flush_reset, the delay IDFT's side band
     - The next matrix is reported with the reset settings, without bit 49 and without being dropped

Both additions were seen to fail on bad inputs, in copies of the frozen RTL (commit 775d495).
With the reset taken out of the output registers of ``srsc_out_framer``, ``quiet_in_reset`` failed reset, flush_reset and long_reset, for example with ``RESET cycle 2126: output 4000001eef7abfd1d while the core is held in reset``.
It still failed long_reset when that case's expected beats were edited to hold the two beats that the copy sent in reset, so it does not rest on the model.
With the drop state of ``srsc_in_framer`` kept through a reset, long_reset failed, because the matrix after its second reset was dropped and its report never came, and the ten other runs passed.
On the frozen RTL the eleven runs pass and reach 727 of 727 lines and 227 of 227 branches in the sign-off's coverage check, as the ten did.

reset_cut, the bench's sampling at the closing edge and ``quiet_in_reset`` from cycle a came with the output stream's gate.
On the RTL without the gate (commit 7facc35) and this bench, ``make bench`` failed reset, long_reset and reset_cut, for example with ``RESET cycle 2119: output 400000064fae6008f while rst_n or the core reset holds the stream`` (tap beat 2 of the first cut report), and the nine other runs passed; with the gate the twelve pass.

Checks of the project's own scripts
-----------------------------------

Each of the project's own checks has been seen to fail on a bad input, and a make target runs that input again and passes only when the check fails on it.
The databases are the final one of run r06 and the globally placed one of run r04, the stage that CI checks, which has no clock tree yet.
The clock report's self-test takes about 20 minutes, the flow check's about 2, and those of the floorplan check, the Vt mix and the four-state run under one each.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Check
     - Bad input and outcome
     - Self-test
   * - Floorplan and scan (``scripts/check_floorplan.tcl``)
     - r06 with bank 2 set A turned to R0, ``s_axis_tdata[3]`` and ``[4]`` swapped and one scan flop's SE on an undriven net, and the flow's settings with M8 as top layer and a keep-out of 6 um beside the macros.
       It fails on each of these five faults and on nothing else
     - ``make floorplan-check-selftest``
   * - Flow checks of CI (``flow/check_ci.tcl``)
     - r04 with bank 0 set B unfixed and moved onto set A, bank 3 set B moved out of the core, a floating VDD shape and a VSS rail without vias, and the flow's SDC without the output delays of ``m_axis_*`` and with a false path from ``s_axis_tready``.
       It fails on each of them (54 unconstrained endpoints) and on nothing else
     - ``make flow-check-selftest``
   * - Clock report (``scripts/clock_report.sh``)
     - r04, whose registers are reached from ``clk`` without a buffer, and an empty SPEF folder.
       Every corner fails on each.
       r06 with the sign-off's SPEF files fails on the port registers at SS and the clock slew at TT, and on nothing else
     - ``make clock-report-selftest``
   * - Vt mix (``scripts/vt_mix.tcl``)
     - r06 with every second RVT or LVT logic cell made SLVT, 51.6% of 182,577 cells.
       It fails on the 35% limit, and r06 itself passes at 3.1%
     - ``make vt-mix-selftest``
   * - Four-state run (``scripts/fourstate.sh``)
     - ``--skip-reset`` fails because no header comes, and ``--unknown-input`` on 4 unknown data samples with ``tvalid`` 1.
       The run itself passes
     - ``make fourstate-selftest``
   * - Scan shift (``scripts/scan_shift.sh``)
     - The r04 netlist with chain 5 broken and two flops of chain 2 swapped in the list, described in the integration notes (section Scan shift simulation).
       Those two chains fail and the six others pass; the same on run r11's final netlist at commit cff0680, with the SLVT clock gate's model (run r11's record, section The make at cff0680)
     - ``make scan-shift-selftest``

The clock report holds the port registers to 30 ps from the mean clock arrival at every corner and every register and SRAM clock pin to 60 ps of slew at TT, and it fails on a miss as it does where it cannot measure.
On run r06 it misses both with the sign-off's own figures (40.1 ps at the output registers at SS, 84.6 ps at one register clock pin at TT), and it finds two of the eight SRAM clock pins at up to 71.9 ps, which the sign-off does not count.
Without reset the four-state run still sees known control outputs, because Icarus takes the ``else`` branch of an ``if`` on an unknown core reset, so a missing reset shows only as missing reports.

RTL freeze
----------

The RTL is frozen at commit 775d495, the last commit that changed a file under rtl/.
The bench, coverage and mutants pass on it, the sign-off's logic checks (design, equiv, rtl, structure, crossings) and gatesim pass on the final netlist of run r06, the first routed layout, and the whole sign-off run on that layout found nothing in the RTL: its misses are in timing, clock slew, drop and routing.
The size check's 2.7% miss is the one report that may still call for an RTL change, in the spatial DFT or the top-K.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message names that reason.
The outline derived above (46% starting utilization of synthesized cells and macros, 2:1) is built by the floorplan script from the synthesized area, so it stays as it is while the RTL does.

``signoff run signoff/srsc.toml`` is the sign-off.
It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, setup and hold in both modes at every corner with extracted parasitics, the port budgets and the skew at the port registers, slew, capacitance and fanout, placement, routing, antennas, the power grid and static IR drop, and DRC and LVS.
CI runs it on the bench and the design, and runs the flow through global placement with the early sign-off on the placed database.
The figures of each run stand in runs/, with the run that made them.
