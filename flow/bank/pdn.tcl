# smu_bank power grid: rails, M5 and M6 straps, macro straps and M6 pins
source flow/common/kit.tcl
read_db $::env(STAGE_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The register file's supply is a set of full-width M4 bars, so M5 straps
# cross each macro at a finer pitch and drop onto every bar.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_names \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
