source /opt/signoff/sdc.tcl

create_clock -name ck_hi -period 1066.667 [get_ports ck_hi]
create_clock -name ck_lo -period 2133.333 [get_ports ck_lo]
create_clock -name hclk -period 2500 [get_ports hclk]

# full rate: the switch passes ck_hi. The enables are held rather than the select, which passes synchronizers first
set_case_analysis 1 [get_pins u_clock_switch.u_enable_hi/QN]
set_case_analysis 0 [get_pins u_clock_switch.u_enable_lo/QN]

# the switched clock that every scheduler register sees
create_generated_clock -name ck_core -combinational -source [get_ports ck_hi] -master_clock ck_hi \
  [get_pins u_clock_switch.u_or/Y]

# functional use, with the test muxes passing the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional use. Left free, it was timed from ck_core into the hclk registers' SE pins
# after the tree (-1.8 ns), and hold repair took every scan flop; shift paths are timed in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 32 [get_clocks ck_hi]
set_clock_uncertainty -setup 64 [get_clocks ck_lo]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 32 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays take 10% and their setup and hold checks grow by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ck_core ports
set core_period 1066.667
set outside [at_mean_arrival ck_core]
# scan pins 0 to 14 carry the ck_core chains, and pin 15 the hclk chain
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < 15} {incr k} {
  lappend core_scan_in scan_in\[$k\]
  lappend core_scan_out scan_out\[$k\]
}
set core_inputs [get_ports [concat {req*_valid req*_data* wd*_valid wd*_data* test_mode scan_clk scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {req*_ready wd*_ready slice_rate_lo} $core_scan_out]]
set_input_delay {*}$outside -max [expr {0.403125 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.403125 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports phy*]
set_output_delay {*}$outside -min 0 [get_ports phy*]

# hclk ports
set ahb_period 2500
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.5 * $ahb_period}] $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max [expr {0.5 * $ahb_period}] $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# asynchronous resets, whose input delays only give them a launch clock
set_input_delay 0 -clock ck_core [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# core_rst_n meets only synchronizers and is bounded by the period of the fastest clock there
set_max_delay 1066.667 -ignore_clock_latency -from [get_ports core_rst_n]
# the asynchronous core_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is asynchronous at the pin and is bounded by one hclk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# the asynchronous hresetn has no hold relation to any clock
set_false_path -hold -from [get_ports hresetn]

# clock switch crossings, each bounded by one period of the synchronizer's clock
set rate_select [get_cells u_rate_ctrl.clock_select_lo*]
set select_sync [get_cells u_clock_switch.u_select_sync.first_stage*]
set grant [get_cells u_clock_switch.grant_lo*]
set grant_sync [get_cells u_clock_switch.u_grant_sync.first_stage*]
set grant_echo [get_cells u_clock_switch.u_grant_sync.data_out*]
set active_sync [get_cells u_clock_switch.u_active_sync.first_stage*]
set system_reset [get_cells u_clock_switch.system_reset_hi*]
set system_reset_sync [get_cells u_system_reset_sync.first_stage*]
# the rate select from ck_core into the ck_hi side of the switch
set_max_delay 1066.667 -ignore_clock_latency -from $rate_select -to $select_sync
# the grant from the ck_hi side into the ck_lo side
set_max_delay 2133.333 -ignore_clock_latency -from $grant -to $grant_sync
# the grant's echo from the ck_lo side back into the ck_hi side
set_max_delay 1066.667 -ignore_clock_latency -from $grant_echo -to $active_sync
# no hold relation between ck_core and the ck_hi side
set_false_path -hold -from $rate_select -to $select_sync
# no hold relation between the ck_hi and ck_lo sides
set_false_path -hold -from $grant -to $grant_sync
# nor in the other direction
set_false_path -hold -from $grant_echo -to $active_sync
# the system reset from the ck_hi side into ck_core passes a synchronizer and holds for the core reset's length
set_max_delay 1066.667 -ignore_clock_latency -from $system_reset -to $system_reset_sync
set_false_path -hold -from $system_reset -to $system_reset_sync

# hclk and ck_core crossings, each bounded by one period of the receiving clock
set into_core [get_cells {u_config_sync.u_go_request_sync.first_stage* u_config_sync.u_load_ack_sync.first_stage*
  u_config_sync.go_target_lo* u_config_sync.cfg0*}]
set into_ahb [get_cells {u_config_sync.u_go_ack_sync.first_stage* u_config_sync.u_load_request_sync.first_stage*
  u_config_sync.u_status_sync.first_stage*}]
# go and the load acknowledge pass synchronizers, and the requested rate and the holding copy stay still while ck_core samples them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $into_core
# the acknowledge, the load request and the status pass synchronizers into hclk
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks ck_core] -to $into_ahb
# these crossings have no hold relation between the two clocks
set_false_path -hold -from [get_clocks hclk] -to $into_core
# the same for the crossings into hclk
set_false_path -hold -from [get_clocks ck_core] -to $into_ahb
