# ----------------------------------------------------------------------
# pins.tcl    Port positions on the west, east and south edges
# ----------------------------------------------------------------------

# ======================================================================
# Port lists
# ======================================================================

# Bus bits in index order, then the handshake bits
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %05d" $base $index]
  }
  return "$name~"
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      lappend found [list [port_key $name] $name]
    }
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc on_track {value pitch} {
  format %.3f [expr {round($value / $pitch) * $pitch}]
}

# ======================================================================
# Chained ports, west and east
# ======================================================================

# Each east port takes the height and layer of its west partner, so
# abutted copies join with straight wires.
set west_ports [concat [ports_like {^dem_in_t(data|valid|last|ready)}] \
                       [ports_like {^ro_in_t(data|valid|last|ready)}]]
set count  [llength $west_ports]
set step   [lindex [dict get $track_pitches $side_pin_layer] 1]
set first  [expr {$middle_centre + ($count - 1) / 2.0 * $side_pin_pitch}]

set index 0
foreach west $west_ports {
  set east [regsub {_in_} $west {_out_}]
  if {[$block findBTerm $east] eq "NULL"} {
    error "west port $west has no east partner $east"
  }
  set y [on_track [expr {$first - $index * $side_pin_pitch}] $step]
  place_pin -pin_name $west -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $side_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
  incr index
}

# ======================================================================
# South edge
# ======================================================================

# Clocks at the centre, resets beside them, then the write side of the
# AXI4-Lite port to the west and the read side to the east, with the
# scan ports outermost.
set south_west [concat {rst_n} \
                       [ports_like {^cfg_(aw|w|b)}] \
                       {scan_en} \
                       [lreverse [ports_like {^scan_in}]]]
set south_east [concat {cfg_rst_n} \
                       [ports_like {^cfg_(ar|rdata|rresp|rvalid|rready)}] \
                       {cfg_irq} \
                       [ports_like {^scan_out}]]

set step    [lindex [dict get $track_pitches $south_pin_layer] 0]
set centre  [expr {$die_x1 / 2.0}]
set clk_x   [on_track [expr {$centre - $clock_pin_gap / 2.0}] $step]
set cfg_x   [on_track [expr {$centre + $clock_pin_gap / 2.0}] $step]
place_pin -pin_name clk     -layer $south_pin_layer -location [list $clk_x 0] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $south_pin_layer -location [list $cfg_x 0] -force_to_die_boundary

set index 1
foreach name $south_west {
  set x [on_track [expr {$clk_x - $index * $south_pin_pitch}] $step]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  incr index
}
set index 1
foreach name $south_east {
  set x [on_track [expr {$cfg_x + $index * $south_pin_pitch}] $step]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# ======================================================================
# Every port placed
# ======================================================================

set placed [concat $west_ports [lmap west $west_ports { regsub {_in_} $west {_out_} }] \
                   {clk cfg_clk} $south_west $south_east]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
