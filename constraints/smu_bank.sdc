# smu_bank functional mode (times in ps, loads in fF)

if {![info exists scan_shift]} {
  set scan_shift 0
}

# Core clock
# The shift mode file sets scan_shift and reuses everything below at 100 MHz.
set clk_core_period [expr {$scan_shift ? 10000 : 1176}]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

source constraints/long_life_grade.tcl

# Shift mode
if {$scan_shift} {
  # scan_en is held high through shift, so every flop loads from its scan
  # input and every clock gate is open. The flow leaves it free so that the
  # shift paths also get hold repair.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# The views for the top are written with ::sdc_port_drivers at 0, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every path between the top and a bank runs register to register in one
# cycle, and the top's dispatch registers and collectors stand at most about
# 1.5 bank rows (120 to 150 um of repeated wire) from the bank's west edge.
# Measured at aged SS (cells 1.134, nets 1.05) with repair_design on M4/M5:
# a DFFHQNx3 clock-to-output of 105 ps and 150 um of wire in two BUFx3
# stages of 116 ps, so 221 ps from the clock edge to the far end.
# Inputs get 300 ps, leaving 79 ps for a slower scan flop and a detour
# through the channel, and the bank keeps about 790 ps to its port register.
# Outputs get 350 ps: the same 150 um of wire (116 ps), the collector's bypass
# and buffer select (two to three gates, about 100 ps), a setup of 46 ps and
# a detour. The configuration return gets 500 ps, because the top ORs the
# eight banks' beats on the way to the hub (three more gate levels).
# At FF, fresh, a register 20 um away reaches the pin after 35 ps, so
# inputs get a minimum of 30 ps. Outputs get 0, since the top's collector
# has a hold time of a few ps and at least that much wire before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Request ports
set requests [get_ports {req?_valid req?_index* req?_prog* req?_opa* req?_opb* req?_tag*}]
set_input_delay {*}$outside -max 300 $requests
set_input_delay {*}$outside -min 30 $requests

# Queue credit ports
set dequeues [get_ports req?_deq]
set_output_delay {*}$outside -max 350 $dequeues
set_output_delay {*}$outside -min 0 $dequeues

# Response ports
set responses [get_ports {rsp?_valid rsp?_data* rsp?_tag*}]
set_output_delay {*}$outside -max 350 $responses
set_output_delay {*}$outside -min 0 $responses

# Response credit ports
set credits [get_ports rsp?_credit]
set_input_delay {*}$outside -max 300 $credits
set_input_delay {*}$outside -min 30 $credits

# Configuration ports
set configuration [get_ports {cfg_valid cfg_bank* cfg_op* cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 300 $configuration
set_input_delay {*}$outside -min 30 $configuration
set configuration_return [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max 500 $configuration_return
set_output_delay {*}$outside -min 0 $configuration_return

# Reset and bank number
# rst_n comes from the last stage of the top's pipelined reset tree, and
# bank_id from tie cells, so both are timed like any other input.
set control [get_ports {rst_n bank_id*}]
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min 30 $control

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
