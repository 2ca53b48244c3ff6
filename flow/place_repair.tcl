# Setup repair of the placed design against ideal clocks, ahead of legalization.
# It works on the worst path and a tenth of the failing endpoints, for a bounded
# number of moves; the full repair comes after the clock tree, against the
# propagated clock.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 1500
