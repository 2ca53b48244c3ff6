# Synthesis. The stock full-adder map and ABC inside synth give slow arithmetic
# at this clock, so both are left out.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 941
