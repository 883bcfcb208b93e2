# Clock trunk hold: the trunk nets' routed wires kept out of later routes
#
# Not used by the flow. In run trunk-3 the route stages used it (two
# sessions, the second holding the trunk) and the bank's sign-off then
# failed its routing and DRC checks on 32 M4 spacing, end-of-line and
# corner markers between held trunk nets and their neighbours, which the
# router had not reported. The route stages and ECO rounds are as in
# release 1.1; these procedures and their self-test (make check-trunk-hold)
# stay for a trunk drawn by script, which must be held the same way.
#
# The detailed router moves every regular net's wires while it mends its
# neighbours, the trunk's included, and a FIXED wire or a dont_touch net
# does not stop it. It leaves a special net alone: it reads the net's
# special wiring as fixed shapes of that net, routes the other nets around
# them, and writes back only the regular nets. The global router skips a
# special net too. So after the trunk nets are routed, trunk_hold copies
# each one's wire, shape for shape, into special wiring and marks the net
# special. The router's write-back takes a special net's own wire away (a
# scratch session on bank-12's route database found all 29 held nets
# without wires after one detailed_route), so the wire is detached from the
# net meanwhile and kept in the block. trunk_release takes the copies away
# and the mark off again and attaches each net's wire back, so that
# extraction, the written database and everything after it see ordinary
# clock nets with the wires that the trunk route drew. It checks that each
# net's wire is the one it held and that the net has no other.
#
# The copy: every segment and patch of the wire becomes a rectangle of the
# same layer and extent, with truncated ends (so the router reads exactly
# the drawn metal), and every via a via of the same definition at the same
# origin. The patches (the router's minimum-area rectangles, 209 in the
# bank's 29 trunk wires of release 1.1) are read from the wire's encoding,
# since the path iterator skips them; run trunk-3's held layout, whose
# copies lacked them, failed the bank's routing and DRC checks on M4.

# Trunk nets: those that carry one of the tree stages' trunk rules
# (clock_trunk in the bank, clock_trunk and clock_trunk_hub at the top).
proc trunk_rule_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# a routed wire's shapes: {M5 x1 y1 x2 y2} for a segment or patch,
# {via NAME x y} for a via
proc trunk_wire_shapes {wire} {
  if {$wire eq "NULL"} {
    error "trunk_wire_shapes: no wire"
  }
  set shapes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# a routed wire's patch rectangles, as {M4 x1 y1 x2 y2}. The path iterator
# above skips them. The router writes each patch as a path of its own: the
# path's layer, its point (x, then y) and the rectangle's corners relative
# to that point; any other encoding stops the proc.
proc trunk_wire_patches {wire} {
  set tech [ord::get_db_tech]
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} {
      continue
    }
    set codes [lmap k {-3 -2 -1 1 2 3} {expr {[$wire getOpcode [expr {$i + $k}]] & 0x1f}}]
    if {$codes ne {0 4 5 11 11 11}} {
      error "trunk_wire_patches: [[$wire getNet] getName]: a patch encoded as $codes"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$i - 3}]]]
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    lappend patches [list $layer [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
      [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
  }
  return $patches
}

# a wire's fingerprint: its shapes in order
proc trunk_wire_print {wire} {
  set shapes {}
  foreach shape [concat [trunk_wire_shapes $wire] [trunk_wire_patches $wire]] {
    if {[lindex $shape 0] eq "via"} {
      lappend shapes [list via [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
    } else {
      lappend shapes [list [[lindex $shape 0] getName] {*}[lrange $shape 1 end]]
    }
  }
  return $shapes
}

# Holds each routed, not yet held net of nets; returns how many it held.
proc trunk_hold {nets} {
  set held 0
  foreach net $nets {
    if {[$net isSpecial] || [llength [$net getSWires]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes 0
    foreach shape [concat [trunk_wire_shapes $wire] [trunk_wire_patches $wire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        set box [odb::dbSBox_create $swire $via $x $y COREWIRE]
      } else {
        lassign $shape layer x1 y1 x2 y2
        # The router reads a rectangle as a centre line and a width, so the
        # width is taken across an even side (a 9 by 18 M2 piece lies on
        # the bank's trunk).
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        if {$dx % 2 && $dy % 2} {
          error "trunk_hold: [$net getName]: a rectangle with two odd sides ($shape)"
        } elseif {$dx % 2 || (!($dy % 2) && $dx > $dy)} {
          set direction $::odb::dbSBox_HORIZONTAL
        } else {
          set direction $::odb::dbSBox_VERTICAL
        }
        set box [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction]
      }
      if {$box eq "NULL"} {
        error "trunk_hold: [$net getName]: a shape was not copied ($shape)"
      }
      incr boxes
    }
    if {!$boxes} {
      error "trunk_hold: [$net getName]: its wire has no shapes"
    }
    dict set ::trunk_held [$net getName] [list $wire [trunk_wire_print $wire]]
    $wire detach
    # The router reads a special net's guides but not its pins, and stops
    # on guides that reach no pin of the net (DRT-0218).
    $net clearGuides
    $net setSpecial
    incr held
  }
  return $held
}

# Releases every held net and checks that its wire is the one it held;
# returns how many it released.
proc trunk_release {} {
  set block [ord::get_db_block]
  set released 0
  if {![info exists ::trunk_held]} {
    return 0
  }
  dict for {name held} $::trunk_held {
    lassign $held wire print
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_release: held net $name is gone"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunk_release: $name was given a wire while it was held"
    }
    $wire attach $net
    if {[$net getWire] eq "NULL" || [trunk_wire_print [$net getWire]] ne $print} {
      error "trunk_release: $name: its wire changed while it was held"
    }
    incr released
  }
  set ::trunk_held {}
  return $released
}
