# bank_pair, functional mode (ps, fF)

# clock
create_clock -name clk -period 1176 [get_ports clk]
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

# port electrical, as the top's repeaters drive and load the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Minimum input delays
#
# A port that a register drives gets about two thirds of the earliest
# arrival that flat timing of release 1.1 read at FF on its pins, counted
# from the partition's mean early register clock arrival over all eight
# copies (request fields 20.8 ps, the return bus 47.2, collector control
# 52.5, sweep and inject 52.4, rst_n 90.0, coll_all_done 93.8). With 0 on
# every input, 459 of the partition's 1,288 hold buffers stood at its input
# pins, 62 of them on the return bus's fields ahead of the slot select and
# 108 on the request fields, and each added about 35 ps to those setup
# paths. Ports that come from the top's own ports (the writeback lanes and
# broadcast, opnd_ready) stay at 0, as the top's port budgets do, or go
# below it (the lanes, below).

# requests and control from top registers in the strip
set from_strip [get_ports {req_valid* req_sram* req_row* req_tag* req_mask* coll_alloc coll_used* wb_sweep wb_inject* rst_n}]
set_input_delay {*}$core_clock -max 300 $from_strip
set_input_delay {*}$core_clock -min 15 [get_ports {req_valid* req_sram* req_row* req_tag* req_mask*}]
set_input_delay {*}$core_clock -min 35 [get_ports {coll_alloc coll_used* wb_sweep wb_inject*}]
set_input_delay {*}$core_clock -min 60 [get_ports rst_n]

# return bus from the other partitions' output registers
set return_bus [get_ports {ret_valid* ret_tag* ret_mask* ret_data*}]
set_input_delay {*}$core_clock -max 640 $return_bus
set_input_delay {*}$core_clock -min 30 $return_bus

# writeback and operand ready, broadcast from the top's ports
set broadcast [get_ports {wb_valid wb_thread* wb_reg* opnd_ready}]
set_input_delay {*}$core_clock -max 700 $broadcast
set_input_delay {*}$core_clock -min 0 $broadcast

# writeback lanes, from the port pins under this partition
#
# Their minimum is below the partition's own clock reference: in flat timing
# of release 1.1 at FF these pins held by -3.2 ps (wb_lane_en) and +1.0 ps
# (wb_data) while the partition's own hold check on them read about 17 ps,
# since the top's clock trunk ahead of the partition's tree is derated late
# on the capture side and the data from the port has no clock path to share
# it. Their setup has 217 ps or more to spare.
set lanes_in [get_ports {wb_lane_en* wb_data*}]
set_input_delay {*}$core_clock -max 530 $lanes_in
set_input_delay {*}$core_clock -min -15 $lanes_in

# release round trip through the top's AND of every partition
#
# Split from the flat routed timing of release 1.1 at SS: the partition takes
# 124 ps from its clock reference to the coll_head_done pin (register,
# inverter, port buffer), the top 530 ps from that pin through the AND to
# another partition's coll_all_done pin, and the loop closes there with
# 29.4 ps to spare. The partition gets 141 ps for its launch (output delay
# 1000), and the input delay of 660 leaves the top 519 ps and the partition
# about 40 ps more than its path into the output clock gates took in
# release 1.1 (87 ps to spare at 620). The former 1026 and 620 left the
# launch 115 ps, which the three cells cannot meet (-7.6 ps at sign-off).
set_input_delay {*}$core_clock -max 660 [get_ports coll_all_done]
set_input_delay {*}$core_clock -min 60 [get_ports coll_all_done]
set_output_delay {*}$core_clock -max 1000 [get_ports coll_head_done]
set_output_delay {*}$core_clock -min 0 [get_ports coll_head_done]

# bank output registers onto the return bus
set to_return_bus [get_ports {rd_valid* rd_tag* rd_mask* rd_data*}]
set_output_delay {*}$core_clock -max 991 $to_return_bus
set_output_delay {*}$core_clock -min 0 $to_return_bus

# status to the top's intake, credit and parity logic
set to_strip [get_ports {req_credit* wb_room* wb_empty* wb_urgent* perr_valid* perr_sram* perr_row*}]
set_output_delay {*}$core_clock -max 700 $to_strip
set_output_delay {*}$core_clock -min 0 $to_strip

# operands, to the port pins under this partition
set lanes_out [get_ports {opnd_data*}]
set_output_delay {*}$core_clock -max 590 $lanes_out
set_output_delay {*}$core_clock -min 0 $lanes_out

# Scan pins are static in this mode and scan_out is held at zero. They get
# the top's scan port budgets plus the strip wire so that nothing behind them
# goes untimed.
set_input_delay {*}$core_clock -max 700 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 750 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
