# Markermeer-MMSE scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held on
# Shift mode: every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the synchronized resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files come with a typical view only, so we double their margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# Port budgets
# The tester drives and samples every port at 100 MHz, scan_in and scan_out
# as well as the functional ports. We give the outside 40% of the 10 ns
# period each way, 4 ns as on APB in functional mode, which leaves 6 ns for
# the wire to the first stage of a chain and from its last stage. Chains 0
# to 6 shift on clk and chain 7 on apb_clk, with the other ports of each
# domain.
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]
set core_inputs [get_ports {in_valid in_data[*] in_first in_exp[*] wt_ready bus_in_data[*] bus_in_valid bus_in_tag[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready wt_valid wt_data[*] wt_first wt_exp[*] wt_fault wt_clip bus_out_data[*] bus_out_valid bus_out_tag[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# The resets stay asynchronous in shift mode. We bound each to one shift period
# and leave hold out, since neither pin has a timing relation to the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Crossings between clk and apb_clk
# The functional crossings remain between asynchronous clocks, where hold has
# no meaning. Each direction is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The acknowledge and the control levels cross back with the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
