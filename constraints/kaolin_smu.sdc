# Kaolin-SMU top level constraints, in ps and fF

# mode, as the sign-off or the flow names it
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set constraints_dir [file dirname [file normalize [info script]]]

# clk_core
set core_period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# long-life grade
source [file join $constraints_dir long_life_grade.tcl]

# port drive and load
# The hand-off views are written with ::sdc_port_drivers at 0, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# pipeline links
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_inputs [get_ports {pipe*_req_valid pipe*_req_index* pipe*_req_prog* pipe*_req_opa* pipe*_req_opb* pipe*_req_tag*}]
set_input_delay {*}$core_outside -max 470 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set link_outputs [get_ports {pipe*_req_credit pipe*_rsp_valid pipe*_rsp_data* pipe*_rsp_tag*}]
set_output_delay {*}$core_outside -max 470 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# APB slave
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# The tester's budget at the scan pins is taken equal to the pipeline links'
# 470 ps, so the chains are timed at the functional clock as well as in shift.
# The last chain is the pclk domain's.
set pclk_chain 112
set core_scan_inputs [get_ports -filter "name != scan_in\[$pclk_chain\]" {scan_in[*]}]
set core_scan_outputs [get_ports -filter "name != scan_out\[$pclk_chain\]" {scan_out[*]}]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 470 [get_ports scan_in\[$pclk_chain\]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in\[$pclk_chain\]]
set_output_delay {*}$apb_outside -max 470 [get_ports scan_out\[$pclk_chain\]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out\[$pclk_chain\]]

# scan enable
# scan_en gets the scan pins' 470 ps. It switches only between shift and
# capture, with the clocks slow, and its tree to the banks' own trees takes
# longer than the rest of a functional period (run top-5). The sign-off's
# func mode therefore holds it low as in mission mode, and its shift mode
# holds it high. The flow leaves it free, so that shift paths get their hold
# repair.
set_input_delay {*}$core_outside -max 470 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set signoff_run [expr {![info exists ::env(FLOW_RUN)]}]
if {$signoff_run && $mode eq "func"} {
  # mission mode: scan_en is tied low
  set_case_analysis 0 [get_ports scan_en]
}
if {!$signoff_run} {
  # The flow gives the tester no share, so that repair still buffers the
  # tree at the functional clock without chasing the 470 ps.
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}

# Crossings and asynchronous inputs. Each is bounded to one functional core
# period with the clock latencies left out, and its hold check is dropped,
# because a synchronizer or a handshake decides when the value is taken.
set crossing_bound 1176

# core reset pin
set_input_delay -clock clk_core 0 [get_ports rst_n]
# rst_n is asynchronous and enters its two-flop synchronizer in clk_core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# rst_n has no hold check before its synchronizer.
set_false_path -hold -from [get_ports rst_n]

# APB reset pin
set_input_delay -clock pclk 0 [get_ports presetn]
# presetn is asynchronous and enters its two-flop synchronizer in pclk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn]
# presetn has no hold check before its synchronizer.
set_false_path -hold -from [get_ports presetn]

# scan enable into the pclk chain
# The synthesized netlist has no scan flops yet, and then no such path.
# Sign-off holds scan_en in both modes, so the paths exist only in the flow.
set pclk_scan_enables [get_pins -quiet -of_objects [all_registers -clock pclk] -filter "name == SE"]
if {[llength $pclk_scan_enables] && !$signoff_run} {
  # scan_en is timed against clk_core and switches only between shift and
  # capture, so its paths into the pclk flops are bounded like a crossing.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en] -to $pclk_scan_enables
  # scan_en has no hold check into the pclk flops.
  set_false_path -hold -from [get_ports scan_en] -to $pclk_scan_enables
}

# APB request
set request_sync [get_cells *u_request_sync.stage1*]
# The request is held until its acknowledge is seen and enters clk_core
# through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $request_sync
# The request has no hold check before its synchronizer.
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# held operation fields
set held_operation [get_cells {request_op*_reg request_bank*_reg request_addr*_reg request_wdata*_reg}]
# The operation's code, bank, address and data stay stable in pclk registers
# from before the request rises until the acknowledge falls, so clk_core
# reads them at least two core cycles after they settle.
set_max_delay -ignore_clock_latency $crossing_bound -from $held_operation -to [get_clocks clk_core]
# The held fields have no hold check, being stable while they are read.
set_false_path -hold -from $held_operation -to [get_clocks clk_core]

# APB acknowledge
set acknowledge_sync [get_cells *u_ack_sync.stage1*]
# The acknowledge returns to pclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $acknowledge_sync
# The acknowledge has no hold check before its synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# held read result
set held_result [get_cells {read_lo*_reg read_hi*_reg}]
# An entry read's two beats stay stable in clk_core registers from before the
# acknowledge rises until the next request, so pclk reads them at least two
# pclk cycles after they settle.
set_max_delay -ignore_clock_latency $crossing_bound -from $held_result -to [get_clocks pclk]
# The held beats have no hold check, being stable while they are read.
set_false_path -hold -from $held_result -to [get_clocks pclk]

# core ready flag
set ready_sync [get_cells *u_ready_sync.stage1*]
# The ready flag (STATUS bit 0) changes only at a core reset and reaches
# pclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $ready_sync
# The ready flag has no hold check before its synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to $ready_sync
