# Sorrel-SRSC, scan shift mode at 100 MHz (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. The SRAM has a typical view only, so it carries 10% either way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Shift: every scan flop takes SI, and the clock gates are held open by their
# test enable, so each chain shifts on every edge.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [get_ports m_axis_*]
set_load 5 [get_ports scan_out*]

# Budgets against the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Tester: every input and output port
set_input_delay {*}$outside -max 3000 [get_ports {s_axis_* scan_in* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_* scan_in* rst_n}]
set_output_delay {*}$outside -max 3000 [get_ports {m_axis_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_* scan_out*}]

# Asynchronous reset, as in functional mode: rst_n only clears the two
# synchronizer stages, whose release is retimed, so hold does not apply. The
# bound holds the tester's 3 ns budget and the tree's latency as well as the
# wire, so it is half the shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5000
set_false_path -hold -from [get_ports rst_n]
