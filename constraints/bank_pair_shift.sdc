# bank_pair, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds both scan controls high, which opens every clock gate and puts
# each scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# port electrical, as the top's repeaters drive and load the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# every port, 40% of the period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set data_inputs [get_ports {req_* ret_* wb_* coll_alloc coll_used* coll_all_done opnd_ready rst_n scan_in*} -filter "direction == input"]
set data_outputs [all_outputs]
set_input_delay {*}$core_clock -max 4000 $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
# Inputs that a register drives keep the functional mode's minimum delays
# (bank_pair_func.sdc says where they come from): in shift mode the same
# registers drive the same wires. The writeback lanes keep 0 here.
set_input_delay {*}$core_clock -min 15 [get_ports {req_valid* req_sram* req_row* req_tag* req_mask*}]
set_input_delay {*}$core_clock -min 35 [get_ports {coll_alloc coll_used* wb_sweep wb_inject*}]
set_input_delay {*}$core_clock -min 60 [get_ports {rst_n coll_all_done}]
set_input_delay {*}$core_clock -min 30 [get_ports {ret_valid* ret_tag* ret_mask* ret_data*}]
set_output_delay {*}$core_clock -max 4000 $data_outputs
set_output_delay {*}$core_clock -min 0 $data_outputs
