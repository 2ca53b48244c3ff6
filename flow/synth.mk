# Synthesis. The stock full-adder map and ABC inside synth give slow arithmetic
# at this clock, so both are left out.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# ABC's delay-driven mapping (map -B 0.9 in the platform's "area" script). The
# default script maps for area and turned every adder and comparator into a
# ripple of majority cells: 124,276 cells at -434 ps against an ideal clock,
# where this mapping gives 146,600 cells at +99 ps.
export ABC_AREA               = 1
