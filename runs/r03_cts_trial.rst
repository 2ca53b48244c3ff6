===========================================
r03 clock tree trial: repair not converging
===========================================

The placed database of r03 (commit 3937524) was taken through the flow's clock-tree stage to see what the tree does to timing.
The run was stopped in the post-tree repair, which was not converging.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 35 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5565 sinks.
    [INFO CTS-0010]  Clock net "u_topk.list_clk" has 1217 sinks.
    [INFO CTS-0010]  Clock net "u_spatial_dft.g_half\[1\].g_slot\[9\].slot_clk" has 64 sinks.
    [INFO RSZ-0094] Found 9947 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -408.137 |   -19374.9 |  -320735.0 |   9947 | u_delay_idft.u_clock_gate.u_icg/SE
         700* |       1 |     495 |       76 |      8 |    22 |    +0.0% | -142.810 |   -17762.0 |  -422483.8 |   9947 | u_delay_idft.u_clock_gate.u_icg/SE

Diagnosis
=========

Two causes show in these lines.
The tree builder counts the 35 clock gates as macro sinks and gives them a tree of their own, so the gated registers (two thirds of the 15,079 flops sit behind a gate) are not balanced against the 5,565 free-running ones.
The worst endpoint is the test enable of the delay IDFT's clock gate: the flow's constraints leave ``scan_en`` free with the 380 ps input budget of the other inputs (review finding R8), and a clock gate near the root of the tree has little time left after it.
Neither sign-off mode times that path, because both hold ``scan_en`` constant.

Next steps, not yet run: build the tree with the clock gates as ordinary sinks of the register tree (or one tree through each gate, balanced against the free branches), and give ``scan_en`` in the flow's constraints an input budget that reflects a static test signal, with its reason, while keeping it free for hold repair of the shift paths.
