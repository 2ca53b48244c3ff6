# Sorrel-SRSC, constraints that the flow repairs to (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. The SRAM has a typical view only, so it carries 10% either way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en is left free here, unlike the sign-off modes, so that repair sees the
# shift paths from QN to SI and through the clock gates' test enable as well
# as the functional ones.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [get_ports m_axis_*]
set_load 5 [get_ports scan_out*]

# Budgets against the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# West edge: input stream from the abutting estimator
set_input_delay {*}$outside -max 380 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports s_axis_*]

# East edge: output stream to the beam-weight engine
set_output_delay {*}$outside -max 425 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# South edge: reset and scan ports, held to the stream budgets
set_input_delay {*}$outside -max 380 [get_ports {scan_in* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* rst_n}]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is a static test enable, free here only for the hold repair of the
# shift paths. Both sign-off modes hold it by case analysis, and the tester
# changes it only between shift and capture, at the 100 MHz shift rate. It
# gets no share of the period, so that setup repair does not chase the clock
# gates' test enables for a transition that never comes at speed.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Asynchronous reset: rst_n only clears the two synchronizer stages, whose
# release is retimed, so hold does not apply. The bound is the functional
# mode's: two periods, since the port's budget and the tree's latency count in.
# The second stage also gates the output stream, but the timer does not trace
# through a clear pin, so the bound does not reach m_axis_*; the integration
# notes give that drop's delay.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1882
set_false_path -hold -from [get_ports rst_n]
