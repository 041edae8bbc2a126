# A scalar port, or the bits of a bus in index order.
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp [format {^%s\[(\d+)\]$} $name] $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Tracks of one layer between from and to (um), at least min_pitch apart,
# clear of supply straps. Each strap set is {centre_of_first pitch width
# spacing}, a VDD and VSS pair per pitch.
proc free_tracks {from to offset pitch min_pitch straps keepout} {
  set free {}
  set first [expr {int(ceil(($from - $offset) / $pitch - 1e-9))}]
  for {set track $first} {$offset + $track * $pitch <= $to + 1e-9} {incr track} {
    set x [expr {$offset + $track * $pitch}]
    set clear 1
    foreach strap $straps {
      lassign $strap centre strap_pitch width spacing
      set band_start [expr {$centre - $width / 2.0}]
      set band [expr {2 * $width + $spacing}]
      set phase [expr {fmod($x - $band_start + $keepout, $strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
      }
      if {$phase < $band + 2 * $keepout} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    if {[llength $free] > 0 && $x - [lindex $free end] < $min_pitch - 1e-6} {
      continue
    }
    lappend free $x
  }
  return $free
}

# Places the ports of a group on one die edge, spread evenly over the given
# tracks, and returns their names.
proc place_port_group {block ports edge layer tracks pin_width pin_length} {
  set names {}
  foreach port $ports {
    set bits [port_bits $block $port]
    if {[llength $bits] == 0} {
      utl::error FLW 901 "No port $port."
    }
    lappend names {*}$bits
  }
  if {[llength $tracks] < [llength $names]} {
    utl::error FLW 902 "Ports from [lindex $ports 0] need [llength $names] tracks on the $edge edge, the group has [llength $tracks]."
  }

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set index 0
  foreach name $names {
    set slot [expr {$count == 1 ? [llength $tracks] / 2 : round(double($index) * ([llength $tracks] - 1) / ($count - 1))}]
    set position [lindex $tracks $slot]
    switch $edge {
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      west  {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
      east  {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
    }
    if {$edge in {south north}} {
      set size [list $pin_width $pin_length]
    } else {
      set size [list $pin_length $pin_width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $names
}

# Fails on a signal port that no group placed.
proc check_all_placed {block placed} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      utl::error FLW 903 "Port [$bterm getName] belongs to no pin group."
    }
  }
  utl::info FLW 904 "Placed [llength $placed] ports."
}
