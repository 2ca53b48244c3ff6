==============================
r01: first full-size synthesis
==============================

The first synthesis of the complete RTL (commit afd7422, all units at ``LANES`` = 4) was run through the floorplan only, to size the die.

::

    Floorplan: cells 20036.6 um2, macros 11235.8 um2, core 371.0 x 183.3 um (68011.8 um2, 46.0%), die 375.300 x 187.650 um
    [INFO IFP-0105] Number of instances:                 157608

That is three times the plan's 52,000 cells.
A hierarchical count of the same RTL showed where it went: each of the seven ``srsc_cmul`` instances of the delay IDFT took 6,571 to 7,087 cells (48,000 together), the spatial DFT 25,458 and the power unit 12,915.

Cause and fix
=============

The four W16 multipliers of the SDF pipelines were general 21 x 16 complex multipliers, although their twiddle exponent 4·k3·(m1 + 2·m2) takes only seven values.
They became constant rotations (``srsc_w16_rotate``): each part is multiplied by 15137 or 11585 and by 6270 or 16384 in canonical signed digits, and two of the exact products are added and rounded once, which gives the same bits as the general product.
The three W64 multipliers use the three-multiplier complex form, and each power is one folded sum of the partial products of both squares.
Output bits and pipeline depths are unchanged, which the bench confirmed on every run.

Each module synthesized alone with the flow's settings:

==========================  ====================  ====================
Module                      Before                After
==========================  ====================  ====================
W16 rotation (one lane)     9,762 cells           4,198 cells
W64 multiplier (one lane)   8,693 cells           7,382 cells
``srsc_power``              17,020 cells          8,925 cells
``srsc_delay_idft``         78,104 cells          53,253 cells
==========================  ====================  ====================

What was not checked: the counts are from synthesis alone, not from placement.
