=========================
Sorrel-SRSC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step (ordinary operation, limits, errors and mode changes, area, pins, timing and power budgets) and reported only faults that they could show with a failing case.
A second reading of the plan gave R13 to R15.
Every finding has been fixed in the specification, and each is covered by the test case or run in its last column.
The cases are those of the specification's verification section (workload, settings, ties, gaps, framing, reset, rounding, random, sensitivity, flush_reset, long_reset, reset_cut).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back to back with new settings before every matrix, the back end's single copy already holds the next matrix's settings while the last beams and the header of the current one are formed, so a matrix with K 4 is reported with 16 taps
     - Serious
     - A start-of-matrix marker travels with the first sample, each stage latches its own fields as it passes, and the back end keeps two copies chosen by a one-bit matrix tag
     - workload, settings
   * - R2
     - The IDFT gives taps out of index order, so a list that keeps the earlier of two equal entries keeps bins 0 to 3, 8 to 11, 16 to 19 and 24 to 27 of an all-zero matrix with K 16, where the model keeps 0 to 15
     - Serious
     - The list is ordered by the unique key {P, 2047 - bin}, and empty entries are invalid
     - ties
   * - R3
     - After an input pause the IDFT delay lines hold 15 samples of the last beam, so the header comes late by the length of the gap and the last matrix of a burst is never reported
     - Serious
     - The IDFT shifts until a flush counter loaded at the last read runs out, and the end-of-matrix marker closes the top-K list and the sums
     - gaps, workload
   * - R4
     - A rule that scales the lane count to the cell target can pick 3 lanes, which 64 points and a four-bank read cannot use
     - Serious
     - ``LANES`` is 4 or 2, whichever comes nearer 52,000 cells as placed, and the 2-lane mapping is specified
     - Run r03: the rule picks 2 lanes at the measured count, while the limits hold the 4-lane rates; the release keeps 4 lanes with the planned size corrected to about 165,000 cells as placed (specification, section Sizing parameter), and a 2-lane derivative is later work
   * - R5
     - The stock grid fed at a 50 µm grid of points drops 2.7% under a macro row at about 1.6 W/mm\ :sup:`2`, against a 2% limit
     - Serious
     - M8 and M9 straps 2 µm wide for each net, M9 every 12 µm and M8 every 6 µm (from run r07), each SRAM taken as 3 mW
     - Sign-off ir check (run r06's layout with the old M8 pitch: 1.76% on VSS, 1.70% on VDD)
   * - R6
     - A settings beat between two matrices moves the next header one cycle later, so the throughput figure reads 1,025 although the slot budget holds
     - Minor
     - The figure is measured over back-to-back stretches with no settings beat, at least three pairs
     - workload (FIGURE lines)
   * - R7
     - The macro row moved 25 µm east leaves the east region at 61 to 70% and the west under 30%, because the back end is twice the front end's area
     - Minor
     - The row sits west of centre, by the area per unit of the first synthesis
     - Run r03 (front end 28% of the cells, row from 84.2 to 270.0 µm)
   * - R8
     - With ``scan_en`` held at 1 in the flow's constraints no edge passes the clock gates, so the shift links of the gated flops get no hold repair, while sign-off times them
     - Minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off modes set it
     - Sign-off hold in mode shift
   * - R9
     - A late ``tlast`` on matrix m was flagged in the next header to go out, which is that of matrix m-1
     - Minor
     - Error flags travel with their matrix, and a discard flags the next matrix that is kept
     - framing
   * - R10
     - Flops reset directly by ``rst_n`` map to a flop with asynchronous reset that has no scan equivalent in the kit, and stay off the chains
     - Minor
     - Only the two synchronizer stages see ``rst_n``, and every other flop resets synchronously
     - Chain report, reset
   * - R11
     - The kit's SRAM model ORs every write into the old word, so the third matrix, written into set A over the first, reads back their OR
     - Minor
     - The simulations use a model of the macro of our own
     - workload
   * - R12
     - A rounding constant written as 1 << (s - 1) fails at a shift of 0
     - Minor
     - The constant is (1 << s) >> 1
     - rounding
   * - R13
     - ``rst_n`` falling just before a clock edge reaches some output flops through the reset tree before the edge and the valid flop after it, so the neighbour sees a valid beat with partly cleared data, and no timing check covers the event
     - Serious
     - Two plain flops follow the synchronizer stages, so the core sees the assertion on a clock edge too and the path is timed.
       The output registers then reach their reset only two edges after ``rst_n`` falls, so they drive the pins through an AND gate with the second synchronizer stage, which holds the stream at 0 from the fall of ``rst_n`` until the core reset has cleared them.
       A fall of ``rst_n`` within that gate path's delay before an edge can still show a partly cleared beat at that edge, which a neighbour on the same ARESETn does not take, since ``rst_n`` is low there
     - reset, long_reset, reset_cut, flush_reset, the bench's ``quiet_in_reset`` from cycle a, four-state run
   * - R14
     - One beam holding a strong tone at a single delay sums four aligned samples in the radix-4 stage to about 80,000, which a 16-bit multiplier input cannot hold, so the tap comes out near half its value while a model with the same widths agrees
     - Serious
     - The IDFT keeps full growth (19-bit data into the W64 multipliers, 21-bit into the W16 ones) and applies the delay shift and the saturation once, at the end
     - rounding, sensitivity, random
   * - R15
     - The missing-tlast flag is known only at beat 1023, after the matrix's start record has passed the spatial DFT and the corner turn, so its header shows no error, and a repair that reads the flag later takes the next matrix's when it follows at once
     - Minor
     - The flag travels with the end-of-matrix marker and joins the matrix's record at the last write
     - framing (1,025-beat packet followed at once by a matrix)
