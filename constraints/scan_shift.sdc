source /opt/signoff/sdc.tcl

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ck_hi and ck_lo clock only the switch's own registers here, which are not on a chain
create_clock -name ck_hi -period 1066.667 [get_ports ck_hi]
create_clock -name ck_lo -period 2133.333 [get_ports ck_lo]

# shift: the test muxes put scan_clk on the ck_core and hclk trees
set_case_analysis 1 [get_ports test_mode]
# every scan register takes its chain input
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets inactive for the whole shift. Test mode bypasses the reset synchronizers,
# so a reset pin would otherwise reach the registers' reset terms and hreadyout through logic.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

# scan_clk as it leaves each test mux. The two trees are not balanced against each other in test mode,
# so each interface is budgeted against its own tree and the crossings between the trees are named by it.
create_generated_clock -name scan_ck_core -combinational -source [get_ports scan_clk] -master_clock scan_clk \
  [get_pins u_clock_switch.u_test_mux.u_mux/Y]
create_generated_clock -name scan_hclk -combinational -source [get_ports scan_clk] -master_clock scan_clk \
  [get_pins u_hclk_test_mux.u_mux/Y]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_ck_core scan_hclk}]
set_clock_uncertainty -setup 32 [get_clocks ck_hi]
set_clock_uncertainty -setup 64 [get_clocks ck_lo]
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
set scan_period 10000
set outside [at_mean_arrival scan_ck_core]
# scan pins 0 to 14 carry the ck_core chains, and pin 15 the hclk chain
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < 15} {incr k} {
  lappend core_scan_in scan_in\[$k\]
  lappend core_scan_out scan_out\[$k\]
}
set core_inputs [get_ports [concat {req*_valid req*_data* wd*_valid wd*_data* core_rst_n test_mode scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {req*_ready wd*_ready phy* slice_rate_lo} $core_scan_out]]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# hclk ports
set outside [at_mean_arrival scan_hclk]
set ahb_inputs [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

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

# hclk and ck_core crossings
set into_core_sync [get_pins {u_config_sync.u_go_request_sync.first_stage*/D u_config_sync.u_load_ack_sync.first_stage*/D}]
set into_core_held [get_pins {u_config_sync.go_target_lo*/D u_config_sync.cfg0*/D}]
set into_ahb_sync [get_pins {u_config_sync.u_go_ack_sync.first_stage*/D u_config_sync.u_load_request_sync.first_stage*/D
  u_config_sync.u_status_sync.first_stage*/D}]
# go and the load acknowledge enter their ck_core synchronizers here. scan_en holds every scan register on SI
# through shift, so these D captures are never taken, and in functional use the crossing has no hold relation.
set_false_path -hold -from [get_clocks scan_hclk] -to $into_core_sync
# the requested rate and the holding copy, sampled by ck_core only after a handshake in functional use, and
# not selected at all in shift, where every scan register takes SI
set_false_path -hold -from [get_clocks scan_hclk] -to $into_core_held
# the acknowledge, the load request and the status into their hclk synchronizers, not selected in shift either
set_false_path -hold -from [get_clocks scan_ck_core] -to $into_ahb_sync
