# Read-back of the hand-off abstracts and of the top's netlist linked against the bank's Liberty

source flow/common/kit.tcl
foreach variable {BANK_LEF TOP_LEF TOP_NETLIST BANK_LIBERTY} {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    error "views_read_back: $variable $path is missing or empty"
  }
}
set db [ord::get_db]
set failures {}

# Abstracts
read_lef $tech_lef
read_lef [kit_cell_lef LVT]
read_lef [kit_cell_lef SLVT]
read_lef $::env(BANK_LEF)
read_lef $::env(TOP_LEF)

set dbu [[$db getTech] getDbUnitsPerMicron]
foreach {name lef} [list smu_bank $::env(BANK_LEF) kaolin_smu $::env(TOP_LEF)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "views_read_back: $lef holds no macro $name"
  }
  if {[$master getType] ne "BLOCK"} {
    lappend failures "abstract: $name is of class [$master getType], not BLOCK"
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {!$shapes} {
      lappend failures "abstract: pin $name/[$mterm getName] has no shape"
    }
  }
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  puts [format "views_read_back abstract %s: %.3f x %.3f um, %d signal pins, %d supply pins, obstructions on %s" \
    $name [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $signals [expr {[llength [$master getMTerms]] - $signals}] [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]]
}

# Netlist
# The bank links as the cell of its own Liberty on the master of its LEF.
read_kit_libraries SS
read_liberty $::env(BANK_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design kaolin_smu
set block [ord::get_db_block]

# Instances in the netlist text
set netlist [open $::env(TOP_NETLIST)]
set text [read $netlist]
close $netlist
set statements [regexp -all -line {^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text]
set modules [regexp -all -line {^\s*module\s} $text]
unset text
set written [expr {$statements - $modules}]
set linked [llength [$block getInsts]]
if {$written != $linked} {
  lappend failures "netlist: $written instances written, $linked linked"
}

# Unresolved cells
# Taps and fill have no Liberty and no connection, so they count as physical.
set unresolved 0
set physical 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "smu_bank"} {
    lappend banks [$inst getName]
  }
  if {[llength [get_lib_cells -quiet */[$master getName]]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    incr physical
  } else {
    incr unresolved
    if {$unresolved <= 10} {
      lappend failures "netlist: [$inst getName] ([$master getName]) has no Liberty cell"
    }
  }
}
if {$unresolved > 10} {
  lappend failures "netlist: [expr {$unresolved - 10}] more instances without a Liberty cell"
}
if {[llength $banks] != 8} {
  lappend failures "netlist: [llength $banks] instances of smu_bank, 8 expected"
}

# Ports against the abstract
proc io_names {objects direction} {
  set names {}
  foreach object $objects {
    if {[$object getSigType] ni {POWER GROUND}} {
      lappend names [list [$object getName] [$object $direction]]
    }
  }
  return [lsort $names]
}

set abstract [io_names [[$db findMaster kaolin_smu] getMTerms] getIoType]
set ports [io_names [$block getBTerms] getIoType]
foreach port $ports {
  if {$port ni $abstract} {
    lappend failures "ports: [join $port { }] of the netlist is not in the abstract"
  }
}
foreach pin $abstract {
  if {$pin ni $ports} {
    lappend failures "ports: [join $pin { }] of the abstract is not in the netlist"
  }
}

# Bank pins against its Liberty
set liberty_pins {}
foreach pin [get_lib_pins -quiet */smu_bank/*] {
  if {[$pin is_bus]} {
    continue
  }
  lappend liberty_pins [get_name $pin]
}
set bank_pins [lmap pin [io_names [[$db findMaster smu_bank] getMTerms] getIoType] {lindex $pin 0}]
foreach pin $bank_pins {
  if {$pin ni $liberty_pins} {
    lappend failures "bank: pin $pin of the abstract is not in the Liberty"
  }
}
foreach pin $liberty_pins {
  if {$pin ni $bank_pins && $pin ni {VDD VSS}} {
    lappend failures "bank: pin $pin of the Liberty is not in the abstract"
  }
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "views_read_back: [llength $failures] faults"
}
puts [format "views_read_back passed: %s linked, %d instances (%d banks, %d physical only), %d ports as in the abstract" \
  $::env(TOP_NETLIST) $linked [llength $banks] $physical [llength $ports]]
