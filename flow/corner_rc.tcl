# ==============================================================================
# corner_rc.tcl : wire estimates at sign-off's extraction corners
# ==============================================================================
# Sign-off extracts with the kit's nominal rules and takes the capacitance
# times 1.12 at the slow corner and 0.88 at the fast one. The kit's layer
# values are nominal too, so the flow's estimates take the same factors. On
# run T2 the reorder write enable's buffer chain, whose delay follows its
# loads, read +0.095 ns at nominal capacitance and -0.470 ns at sign-off.
#
# A session that reads one corner reads it at slow (load_views slow).

array set corner_cap_factor {slow 1.12 fast 0.88}

# Runs each set_layer_rc and set_wire_rc line of the kit's setRC.tcl once for
# every corner, with its capacitance scaled. corners: the session's corner
# names, or an empty list for a single-corner session at slow.
proc load_corner_rc {corners} {
  global platform_dir corner_cap_factor
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] "\n"]
  close $channel
  set applied 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
      if {$line ne "" && ![string match "#*" $line]} {
        error "corner_rc: unexpected line in setRC.tcl: $line"
      }
      continue
    }
    foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
      set factor $corner_cap_factor([expr {$corner eq "" ? "slow" : $corner}])
      set words $line
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}]
      }
      if {$corner ne ""} {
        lappend words -corner $corner
      }
      {*}$words
    }
    incr applied
  }
  if {$applied == 0} {
    error "corner_rc: no layer values in $platform_dir/setRC.tcl"
  }
}

# The clock wire estimate of the top level, scaled the same way
proc clock_wire_rc {resistance capacitance corners} {
  global corner_cap_factor
  foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
    set factor $corner_cap_factor([expr {$corner eq "" ? "slow" : $corner}])
    set words [list set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]]
    if {$corner ne ""} {
      lappend words -corner $corner
    }
    {*}$words
  }
}
