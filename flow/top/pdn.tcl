# kaolin_smu power grid: rails and M5/M6 straps in the spine and channels,
# an M7 to M9 mesh over the die, and vias onto the banks' M6 supply pins
source flow/top/views.tcl

read_top_libraries SS
read_db $::env(STAGE_INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# M7 is also a signal layer at the top, so its straps are kept to a pair
# every 10.8 um. M8 and M9 carry power alone. The sign-off's resistance for
# them is M7's (0.401 ohm a square), so a pair every 21.6 um left 2.93% of
# drop in run top-15, most of it along the M9 straps from the bumps to the
# north banks. A pair every 7.2 um, just under the 2 um width limit, gave
# 1.29% on the same layout.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.7 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.7 -pitch 7.2 -offset 1.8

# Vias
# The stock via arrays break the deck's cut spacing on V6 and V8, so those
# connections get an explicit cut pitch. V8 is kept to a 0.3 um pitch, which
# leaves about 36 cuts at each of the mesh's 4,400 crossings.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.3 0.3}

# Banks
# Each bank's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells smu_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check
# The kit's rules give M8 and M9 no resistance, which stops the grid check,
# so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/pdn.txt w]
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts $report "$net grid connected"
}
close $report

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
