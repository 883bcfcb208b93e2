# kaolin_smu clock trees: the clk_core trunk to the banks and the hub, the hub's and pclk's trees, then repair at both corners
source flow/top/views.tcl
source flow/top/spine.tcl
source flow/top/corners.tcl
source flow/top/tree_figures.tcl
source flow/common/hold.tcl
read_top_repair_corners
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# Tree settings
# The platform estimates clock wires at 51 ohm/um, while the trunk runs on
# M7 at 12.5, so the tree is built with the trunk layer's resistance.
set_wire_rc -clock -layer $::env(TRUNK_LAYER)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Banks off the tree
# Left to the builder, the eight bank pins and the hub's 103 clock gates
# share one tree rooted in the middle of the die, and the banks were clocked
# 350 ps after the pin, which leaves no room for the bank's own 336 ps. The
# banks get a trunk of their own below, so they are taken off the net here.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk_core]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}

# Hub and pclk trees
# The builder takes each clock gate's pin as a macro sink. Clustering those
# by at most 8 within 40 um, in place of its own 4 within 250 um, brought
# the spread between the gates' groups from 105 to 68 ps.
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none
report_cts -out_file $reports/cts_builder.txt

# Builder's delay buffers
# The builder delays its register tree to meet the gates' groups by its own
# estimate, and left some ungated flops 65 ps after the banks' flops in run
# top-13, which no later delay can take back. Its delay buffers are removed,
# and the delay chains below balance every group instead.
set builder_delays [lmap cell [get_cells -quiet delaybuf_*] {get_full_name $cell}]
if {[llength $builder_delays]} {
  remove_buffers {*}$builder_delays
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hub root
# The builder drives its root from the pin through a chain of wire buffers.
# The chain is followed from the pin to the first net with more than one
# load, whose loads are the roots of the hub's tree.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_net [[$block findBTerm clk_core] getNet]
set chain {}
set net $port_net
while {[llength [input_loads $net]] == 1} {
  set inst [[lindex [input_loads $net] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend chain $inst
  set net [[$inst findITerm Y] getNet]
}
set hub_roots [input_loads $net]
foreach iterm $hub_roots {
  $iterm disconnect
}
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $chain] wire buffers removed, [llength $hub_roots] hub roots"

# Trunk geometry
# The bank pins face the spine at four heights, two banks a height. The
# trunk runs down the spine's centre line from a root under the pin to a
# centre buffer midway between the north and the south pairs of rows, and
# branches as an H: a north and a south buffer midway between their two
# rows, and a buffer beside each bank pin. Every bank is then the
# same length of wire and the same number of buffers from the pin.
set west_edges {}
set east_edges {}
set rows {}
foreach iterm $bank_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "MY"} {
    lappend west_edges [$box xMax]
  } else {
    lappend east_edges [$box xMin]
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y $iterm
}
if {[dict size $rows] != 4} {
  error "cts: the bank clock pins lie at [dict size $rows] heights, 4 expected"
}
set x_centre [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2}]

# The spine's centre line fell beside an M7 supply strap in run top-15, and
# the router took 42 um of the vertical trunk down M5 under it. The trunk is
# moved to the middle of the nearest gap of at least 2 um between M7 straps.
set strap_edges {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend strap_edges [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_edges [lsort -unique -integer -index 0 $strap_edges]
set best_gap ""
foreach left [lrange $strap_edges 0 end-1] right [lrange $strap_edges 1 end] {
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {[lindex $right 0] - [lindex $left 1] >= 2 * $dbu && ($best_gap eq "" || abs($middle - $x_centre) < abs($best_gap - $x_centre))} {
    set best_gap $middle
  }
}
if {$best_gap eq ""} {
  error "cts: no M7 strap gap found for the trunk"
}
puts "cts: trunk moved from [expr {$x_centre / double($dbu)}] to [expr {$best_gap / double($dbu)}] um"
set x_centre $best_gap
lassign [lsort -integer -decreasing [dict keys $rows]] row0 row1 row2 row3
set y_north [expr {($row0 + $row1) / 2}]
set y_south [expr {($row2 + $row3) / 2}]
set y_centre [expr {($y_north + $y_south) / 2}]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set y_root [expr {[$pin_box yMin] - 3 * $dbu}]

# a trunk buffer centred at x y, driven by input_net; returns its output net
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUFFER)] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Bank trunk
# The run from the root under the pin to the centre buffer is about 185 um,
# which one buffer drove to 122 ps of slew at aged SS in run top-15, so a
# spine buffer halves it.
set y_spine [expr {($y_root + $y_centre) / 2}]
set root [trunk_buffer clkbuf_trunk_root $x_centre $y_root $port_net]
set spine [trunk_buffer clkbuf_trunk_spine $x_centre $y_spine $root]
set centre [trunk_buffer clkbuf_trunk_centre $x_centre $y_centre $spine]
# The branches from the centre to the north and south buffers are about
# 95 um of M7 each, which read 72 ps at the branch buffers at aged SS in
# run top-16 and 62 ps even behind a BUFx24, so each gets a buffer midway.
set north_middle [trunk_buffer clkbuf_trunk_north_middle $x_centre [expr {($y_centre + $y_north) / 2}] $centre]
set south_middle [trunk_buffer clkbuf_trunk_south_middle $x_centre [expr {($y_centre + $y_south) / 2}] $centre]
set north [trunk_buffer clkbuf_trunk_north $x_centre $y_north $north_middle]
set south [trunk_buffer clkbuf_trunk_south $x_centre $y_south $south_middle]
# Bank buffers
# A row buffer on the centre line drove both pins of its row in top-18, and
# the global router took that net for a leaf, since a bank's clock pin is a
# register clock pin to it: it ran 40 um along M4 beside the M6 straps, 54
# trunk wires and vias off M6 and M7 a row. Each bank pin gets a buffer of
# its own beside it instead, across the bank's halo, so the north and south
# nets carry the trunk on M6 and M7 to the pins and the last hop is pin
# access. The depth of the tree stays the same.
set bank_gap [expr {int(($::env(BANK_HALO) + 0.3) * $dbu)}]
foreach row [list $row0 $row1 $row2 $row3] parent [list $north $north $south $south] index {0 1 2 3} {
  foreach iterm [dict get $rows $row] {
    set bank [$iterm getInst]
    set width [[[ord::get_db] findMaster $::env(TRUNK_BUFFER)] getWidth]
    if {[$bank getOrient] eq "MY"} {
      set x [expr {[[$bank getBBox] xMax] + $bank_gap + $width / 2}]
    } else {
      set x [expr {[[$bank getBBox] xMin] - $bank_gap - $width / 2}]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    $iterm connect [trunk_buffer clkbuf_trunk_[$bank getName] $x $pin_y $parent]
  }
}

# Hub tap
# The hub hangs on the centre buffer, at the middle of the spine where the
# hub lies, so the hub and the banks share the trunk down to the centre.
set hub_net [trunk_buffer clkbuf_trunk_hub $x_centre [expr {$y_centre - 2 * $dbu}] $centre]
foreach iterm $hub_roots {
  $iterm connect $hub_net
}
global_connect
estimate_parasitics -placement

# Tree slew
# In run top-15 the builder left leaves driving 21 flops up to 130 um apart
# and upper nets reaching 110 um, 100 to 127 ps at aged SS on the routed
# top. A leaf net whose flops see more than CLOCK_SLEW_TARGET at the slow
# corner is split by location into groups of at most CLOCK_SPLIT_DIAMETER
# (width plus height), each behind a buffer at its centre, so every flop of
# the net gains the same buffer. An upper net with a load over the target
# is split the same way, each group behind a buffer midway from the driver.
# Its near loads are grouped too: in run outline-1 only the far ones were,
# and the flops of one clock gate then lay one buffer apart (49 ps on the
# routed top), which no delay chain at the gate can take back. The delay
# chains below then balance the groups.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_nets {root_net} {
  set nets {}
  set level [list $root_net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
          set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {[$output getNet] ne "NULL"} {
            lappend next_level [$output getNet]
          }
        }
      }
    }
    set level $next_level
  }
  return $nets
}

proc load_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# loads split at the median of the longer side until each group fits
proc load_groups {loads diameter} {
  set done {}
  set work [list $loads]
  while {[llength $work]} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $diameter || [llength $group] < 2} {
      lappend done $group
      continue
    }
    set keys [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -real -indices $keys]
    set half [expr {[llength $group] / 2}]
    lappend work [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $group $index}]
    lappend work [lmap index [lrange $order $half end] {lindex $group $index}]
  }
  return $done
}

proc split_clock_nets {root_nets limit diameter buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set count 0
  foreach root $root_nets {
    foreach net [tree_nets $root] {
      set loads {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match ICG* $master] || ([string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL")} {
            set leaf 0
          }
        }
      }
      set far [lsearch -all -inline -not -exact [lmap iterm $loads {expr {[load_slew $iterm] > $limit ? $iterm : ""}}] ""]
      set driver [clock_driver $net]
      if {![llength $far] || $driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x_driver y_driver
      foreach group [load_groups $loads [expr {$diameter * $dbu}]] {
        set xs {}
        set ys {}
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
        set x [mean $xs]
        set y [mean $ys]
        if {!$leaf} {
          set x [expr {($x + $x_driver) / 2}]
          set y [expr {($y + $y_driver) / 2}]
        }
        set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clkbuf_split_$count \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr count
      }
    }
  }
  estimate_parasitics -placement
  return $count
}

set pclk_net [[$block findBTerm pclk] getNet]
set split_buffers [split_clock_nets [list $hub_net $pclk_net] $::env(CLOCK_SLEW_TARGET) \
  $::env(CLOCK_SPLIT_DIAMETER) $::env(CLOCK_SPLIT_BUFFER)]
puts "cts: $split_buffers buffers split the leaves"

# Hub delay
# The hub's flops are clocked with the banks' flops: at the bank pins' mean
# arrival plus the bank's own mean insertion, from the bank's tree report
# (late at aged SS). The builder's tree reaches the hub's groups, one for
# each clock gate and one for each leaf buffer of the ungated flops, early
# and unevenly. Each group therefore gets a chain of delay buffers at its
# entry, after a chain shared below each of the builder's roots, in two
# passes because each chain loads the net before it.
# flop clock pins by the entry of their group: a clock gate's clock pin,
# or for an ungated flop the input of its leaf buffer, or of the buffer that
# split its leaf
proc hub_groups {hub_net} {
  set groups {}
  foreach pin [hub_clock_pins clk_core] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set entry {}
    set leaf_input {}
    while {$net ne $hub_net} {
      set driver [clock_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
      if {$leaf_input eq ""} {
        set leaf_input $input
      }
      if {$gate} {
        set entry $input
        break
      }
      set net [$input getNet]
    }
    if {$entry eq ""} {
      set entry $leaf_input
    }
    dict lappend groups $entry $pin
  }
  return $groups
}

proc group_means {groups} {
  set means {}
  dict for {entry pins} $groups {
    dict set means $entry [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  }
  return $means
}

lassign [bank_insertion slow] bank_insertion
set bank_pin_mean [mean [lmap iterm $bank_pins {get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise}]]
set step $::env(DELAY_STEP)
set groups [hub_groups $hub_net]
set means [group_means $groups]

# Routed drift
# On the routed top-20 the hub's flops were clocked 29.6 ps later than on
# these placement estimates (mean; 15 to 61 ps), the bank pins 5.4 ps later.
# Much of it lies in the leaf and builder nets, which route on the signal
# layers but are estimated at the trunk layer's resistance, and a flop's
# drift fell with the delay buffers on its path: 44.2 ps less 3.9 ps for
# each (7.1 ps rms left). The target is the banks' flops on the routed
# layout, so each group is set to the estimate that this drift takes there.
lassign $::env(HUB_DRIFT) drift_base drift_per_buffer bank_pin_drift
set target [expr {$bank_pin_mean + $bank_pin_drift + $bank_insertion}]
set shortfalls [lmap value [dict values $means] {expr {$target - $drift_base - $value}}]

# delay buffers on the path from the hub tap to a group's entry
proc chain_count {entry hub_net} {
  set count 0
  set net [$entry getNet]
  while {$net ne $hub_net} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match clkbuf_*_delay_* [$inst getName]]} {
      incr count
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $count
}

# Each of the builder's roots on the hub tap first gets the delay that all
# groups below it share, less one buffer, so the chains that follow are
# short and every group keeps one buffer of its own to repeat its wire.
proc root_of {entry hub_net} {
  set inst [$entry getInst]
  while {1} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$input getNet] eq $hub_net} {
      return $input
    }
    set inst [[clock_driver [$input getNet]] getInst]
  }
}

# Each chain is spread evenly along the line from the net's driver to the
# group's entry, so that it also repeats the wire across the hub. With the
# chains at the entries, one BUFx12 drove 13 of them up to 120 um apart
# (run top-15).
proc chain_locations {iterm count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[clock_driver [$iterm getNet]] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set locations {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    lappend locations [list [expr {($x0 + ($x1 - $x0) * $fraction) / $dbu}] [expr {($y0 + ($y1 - $y0) * $fraction) / $dbu}]]
  }
  return $locations
}

set root_shortfalls {}
dict for {entry value} $means {
  dict lappend root_shortfalls [root_of $entry $hub_net] [expr {$target - $drift_base - $value}]
}
set inserted 0
set shared 0
dict for {root values} $root_shortfalls {
  set pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
  foreach location [chain_locations $root [expr {max(0, int(floor([tcl::mathfunc::min {*}$values] / $step)) - 1)}]] {
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $pin -buffer_name clkbuf_hub_delay_$inserted -location $location
    incr inserted
    incr shared
  }
}
estimate_parasitics -placement
# A group with n delay buffers is set to target - drift_base + n *
# drift_per_buffer on the estimates, so each buffer added counts for
# step - drift_per_buffer.
foreach pass {1 2} {
  dict for {entry value} [group_means $groups] {
    set pin [get_pins "[[$entry getInst] getName]/[[$entry getMTerm] getName]"]
    set buffers [chain_count $entry $hub_net]
    set count [expr {max(0, int(round(($target - $drift_base + $drift_per_buffer * $buffers - $value) / ($step - $drift_per_buffer))))}]
    foreach location [chain_locations $entry $count] {
      insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $pin -buffer_name clkbuf_group_delay_$inserted -location $location
      incr inserted
    }
  }
  estimate_parasitics -placement
}
set means [dict values [group_means $groups]]
set report [open $reports/cts_hub_delay.txt w]
puts $report [format "target %.1f ps routed: bank pins %.1f ps on the estimates, %.1f ps of routed drift, the bank's own %.1f ps" $target $bank_pin_mean $bank_pin_drift $bank_insertion]
puts $report [format "routed drift of the hub's flops: %.1f ps less %.1f ps a delay buffer" $drift_base $drift_per_buffer]
puts $report [format "groups %d, shortfall %.1f to %.1f ps before, group means %.1f to %.1f ps after" [dict size $groups] \
  [tcl::mathfunc::min {*}$shortfalls] [tcl::mathfunc::max {*}$shortfalls] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
puts $report "delay buffers $inserted, $shared of them shared by the groups below a root"
close $report

# Post-tree constraints
# Port budgets now count from the mean arrival at the registers. The clocks
# were propagated before the first estimate, because parasitics estimated on
# ideal clocks stop the next estimate (EST-0104) once the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Trunk nets
# The trunk runs from a clock pin through the tree buffers to the last
# buffer level. Dummy loads are buffers with no output net and end no level.
# A bank's clock pin continues the tree inside the bank, so the row nets to
# the bank pins are trunk too (top-18 left them without the rule).
proc trunk_nets {root_net} {
  set trunk {}
  set level [list $root_net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      set buffers {}
      set banks 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
            [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend buffers $inst
        }
        if {[[$inst getMaster] isBlock]} {
          incr banks
        }
      }
      if {[llength $buffers] || $banks} {
        lappend trunk $net
        foreach inst $buffers {
          lappend next_level [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next_level
  }
  return $trunk
}

# Trunk rules
# The bank trunk's own nets (clkbuf_trunk_*) get double spacing on M6 and M7.
# Double width is left out because M4 to M7 allow rectangles only, and wide
# wires left RECTONLY markers at their vias in the bank. The hub's trunk
# nets, down to its delay chains, get a rule of normal spacing, which only
# marks them for the route stage: with double spacing on all 599 trunk nets
# the global router of top-20 did not end its overflow passes, and with it
# on the 16 bank trunk nets alone it ended without overflow after 4.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
create_ndr -name clock_trunk_hub -spacing {M6:M7 *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set hub_trunk_rule [$block findNonDefaultRule clock_trunk_hub]
set trunk {}
foreach clock {clk_core pclk} {
  lappend trunk {*}[trunk_nets [[$block findBTerm $clock] getNet]]
}
foreach net $trunk {
  if {[string match clkbuf_trunk_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
  } else {
    $net setNonDefaultRule $hub_trunk_rule
  }
}
puts "cts: [llength $trunk] trunk nets"

# Tree figures before repair
write_tree_figures $reports/cts_tree_built.txt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_tns -digits 1 >> $reports/cts_before_repair.txt
report_hold $reports/cts_before_repair.txt
write_worst_paths $reports/cts_worst_before_repair.txt

# Timing repair
# SLVT is allowed from here on and counted in the reports. The hold buffers
# can push the scan enable tree past the slew limit, so the electrical repair
# runs again afterwards. Hold gets a margin because flat timing reads hold
# inside a block a few ps worse than the block's view.
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold_fresh $::env(HOLD_MARGIN)
repair_design

# Legal placement
legalize_in_spine
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_tree_figures $reports/cts_tree.txt
sta::with_output_to_variable area {
  report_design_area
}
set report [open $reports/cts.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/cts.txt
report_tns -digits 1 >> $reports/cts.txt
report_hold $reports/cts.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/cts.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/cts_paths.txt
write_cell_counts $reports/cts_cells.txt

# Clock slew at the slow corner, over every load of the two trees
set over {}
foreach root [list $port_net $pclk_net] {
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [load_slew $iterm] > $::env(CLOCK_SLEW_TARGET)} {
        lappend over [format "%.1f %s/%s" [load_slew $iterm] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}
set report [open $reports/cts_clock_slew.txt w]
puts $report "split buffers $split_buffers; clock pins over $::env(CLOCK_SLEW_TARGET) ps at the slow corner: [llength $over]"
foreach line [lrange [lsort -decreasing -real -index 0 $over] 0 19] {
  puts $report "  $line"
}
close $report
write_worst_paths $reports/cts_worst.txt

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
