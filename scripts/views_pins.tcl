# Pin sides and west-edge order of the top's LEF abstract

source flow/common/kit.tcl
set lef $::env(TOP_LEF)
if {![file readable $lef] || [file size $lef] == 0} {
  error "views_pins: $lef is missing or empty"
}
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster kaolin_smu]
if {$master eq "NULL"} {
  error "views_pins: $lef holds no macro kaolin_smu"
}
if {[$master getOrigin] ne "0 0"} {
  error "views_pins: kaolin_smu has its origin at [$master getOrigin], not at its lower left corner"
}
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}

# Expected pins
# Ports and widths as in the Kaolin-SMU interface specification, Top-level
# ports. The pipeline fields are listed in their order on the west edge from
# the north, bits ascending.
proc port_bits {ports} {
  set names {}
  foreach {port width} $ports {
    if {$width == 1} {
      lappend names $port
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
      }
    }
  }
  return $names
}

set west_order {}
foreach pipe {0 1 2 3} {
  lappend west_order {*}[port_bits [list pipe${pipe}_req_valid 1 pipe${pipe}_req_index 13 pipe${pipe}_req_prog 4 \
    pipe${pipe}_req_opa 32 pipe${pipe}_req_opb 32 pipe${pipe}_req_tag 8 pipe${pipe}_req_credit 1 \
    pipe${pipe}_rsp_valid 1 pipe${pipe}_rsp_data 32 pipe${pipe}_rsp_tag 8]]
}
set north_names [port_bits {psel 1 penable 1 pwrite 1 paddr 12 pwdata 32 prdata 32 pready 1 pslverr 1 \
  pclk 1 presetn 1 clk_core 1 rst_n 1}]
set south_names [port_bits {scan_en 1 scan_in 113 scan_out 113}]

# Pin boxes
proc pin_box {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# Sides
set west {}
set north 0
set south 0
set found {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend found $name
  set box [pin_box $mterm]
  if {![llength $box]} {
    lappend failures "pins: $name has no shape"
    continue
  }
  lassign $box x_low y_low x_high y_high
  if {$name in $west_order} {
    if {$x_low != 0} {
      lappend failures [format "sides: %s at x = %.3f um is not on the west edge" $name [expr {$x_low / double($dbu)}]]
    }
    lappend west [list $name $y_low]
  } elseif {$name in $north_names} {
    incr north
    if {$y_high != $height} {
      lappend failures [format "sides: %s at y = %.3f um is not on the north edge" $name [expr {$y_high / double($dbu)}]]
    }
  } elseif {$name in $south_names} {
    incr south
    if {$y_low != 0} {
      lappend failures [format "sides: %s at y = %.3f um is not on the south edge" $name [expr {$y_low / double($dbu)}]]
    }
  } else {
    lappend failures "pins: $name is no port of the interface specification"
  }
}

# Missing pins
foreach name [concat $west_order $north_names $south_names] {
  if {$name ni $found} {
    lappend failures "pins: $name is missing"
  }
}

# Order from the north
set west [lsort -integer -decreasing -index 1 $west]
set previous -1
set previous_name ""
set previous_y ""
set order_faults 0
foreach pin $west {
  lassign $pin name y
  set rank [lsearch -exact $west_order $name]
  if {$y == $previous_y} {
    incr order_faults
    lappend failures [format "order: %s and %s are both at y = %.3f um" $previous_name $name [expr {$y / double($dbu)}]]
  } elseif {$rank <= $previous} {
    incr order_faults
    if {$order_faults <= 10} {
      lappend failures [format "order: %s at y = %.3f um lies south of %s, which comes after it" \
        $name [expr {$y / double($dbu)}] $previous_name]
    }
  }
  set previous $rank
  set previous_name $name
  set previous_y $y
}
if {$order_faults > 10} {
  lappend failures "order: [expr {$order_faults - 10}] more west pins out of order"
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "views_pins: [llength $failures] faults in $lef"
}
puts [format "views_pins passed: %s, %d pipeline pins on the west edge in order from y = %.3f to %.3f um, %d on the north edge, %d on the south" \
  $lef [llength $west] [expr {[lindex $west 0 1] / double($dbu)}] [expr {[lindex $west end 1] / double($dbu)}] $north $south]
