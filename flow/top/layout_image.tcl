# Layout picture of the top: placement density of the placed top, or the routed wires
read_db $::env(IMAGE_DB)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_KIND)] && $::env(IMAGE_KIND) eq "route"} {
  lappend options -display_option {Nets/Clock true} -display_option [list "Instances/Physical/Fill cell" false]
} else {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
