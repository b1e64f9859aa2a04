# Markermeer-MMSE functional mode of the 1351.68 MHz grade (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 739.8 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# Scan shifting is idle in normal operation, so the scan multiplexers and the
# clock gates' test enables are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
# The test mode holds the synchronized resets inactive; it is off in normal operation.
set_case_analysis 0 [get_ports scan_mode]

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

# Input link, west
set core_clock [at_mean_arrival clk]
set in_link_inputs [get_ports {in_valid in_data[*] in_first in_exp[*]}]
set_input_delay {*}$core_clock -max 366 $in_link_inputs
set_input_delay {*}$core_clock -min 0 $in_link_inputs
set_output_delay {*}$core_clock -max 366 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Weight link, east
set wt_link_outputs [get_ports {wt_valid wt_data[*] wt_first wt_exp[*] wt_fault wt_clip}]
set_input_delay {*}$core_clock -max 326 [get_ports wt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports wt_ready]
set_output_delay {*}$core_clock -max 326 $wt_link_outputs
set_output_delay {*}$core_clock -min 0 $wt_link_outputs

# Sample bus, north to south
set bus_inputs [get_ports {bus_in_data[*] bus_in_valid bus_in_tag[*]}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_valid bus_out_tag[*]}]
set_input_delay {*}$core_clock -max 448 $bus_inputs
set_input_delay {*}$core_clock -min 0 $bus_inputs
set_output_delay {*}$core_clock -max 407 $bus_outputs
set_output_delay {*}$core_clock -min 0 $bus_outputs

# APB, west
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# The SoC asserts rst_n from a register on clk within 110 ps of the edge,
# and apb_rst_n from a register on apb_clk within 4 ns. The assertion clears
# reset_sync at once, and from there it reaches in_ready, apb_pready and the
# synchronous reset of every register in the same cycle, so the timer follows
# the clear arcs of the synchronizer flops.
set sta_preset_clear_arcs_enabled 1
set_input_delay {*}$core_clock -max 110 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]
# The release needs no removal time at the second synchronizer flop, which
# holds 0 on its data input when the reset ends. The first keeps its check,
# so that the release is counted from the edge that the SoC intends.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync_core.second_stage*/RESETN}]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins {u_reset_sync_apb.second_stage*/RESETN}]

# Crossings between clk and apb_clk
# Events go to the APB side as a held 4-bit payload under a request and
# acknowledge through sync_2ff, and control and status bits cross as static
# levels through sync_2ff. The clocks are asynchronous, so hold has no meaning
# here. We bound every crossing wire to one clk period, which keeps the payload
# settled long before its synchronized request can be seen and leaves the
# first synchronizer stage nearly a whole cycle to resolve. The payload only
# loads with a new request, and after a core reset apb_regs raises none until
# the APB side can no longer take one that the reset dropped.
set_max_delay 739.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The acknowledge and the control levels cross back the same way, with the same bound.
set_max_delay 739.8 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Scan ports
# Nothing samples the scan ports in this mode, but their paths stay timed:
# they take the budgets of their neighbours on the west edge, the input
# link's for chains 0 to 6 on clk and APB's for chain 7 on apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 366 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 366 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]
