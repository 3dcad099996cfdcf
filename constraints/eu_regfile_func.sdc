# eu_regfile, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in this mode. The enables only open clock gates and select
# scan inputs, so holding them low leaves every functional path timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports on clk
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {issue_valid issue_thread* issue_src* issue_lane_addr* wb_valid wb_thread* wb_reg* wb_lane_en* wb_data* opnd_ready rst_n}]
set core_outputs [get_ports {issue_ready opnd_valid opnd_data* wb_ready}]
set_input_delay {*}$core_clock -max 470 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 530 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 600 [get_ports parity_error]
set_output_delay {*}$core_clock -min 0 [get_ports parity_error]

# AHB-Lite ports on hclk
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata*}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus_clock -max 1300 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1300 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan pins are static in this mode and scan_out is held at zero. They keep
# the core and AHB budgets so that nothing behind them goes untimed.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 470 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 530 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$bus_clock -max 1300 [get_ports {scan_in[20]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$bus_clock -max 1300 [get_ports {scan_out[20]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[20]}]

# clk and hclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is a held word qualified by one, so setup is bounded to one
# core period to keep the handshake latency known, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Unrelated clocks have no edge to hold against, and the synchronizers absorb
# any capture that goes metastable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
