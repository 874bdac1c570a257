# ----------------------------------------------------------------------
# clock_arrival.tcl: clock arrival figures for the tree
# ----------------------------------------------------------------------

# Arrival of a rising clock edge at a pin, {corner seconds}, midway between
# the early and late paths. The constraints must be read first, since their
# helper does the search.
proc pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found core_clk]} {
    utl::error FLW 941 "No core_clk arrival at $name."
  }
  return [dict get $found core_clk]
}

# Mean core_clk arrival at the registers, in ps, for one corner.
proc register_arrival {corner} {
  return [mean_clock_arrival core_clk $corner]
}

# Whether a clock net lies behind a clock gate.
proc behind_gate {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# SRAM clock pins against the register mean, and the registers behind
# clock gates against the free ones, at each corner.
proc report_clock_offsets {} {
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    set mean [register_arrival $corner]
    set offsets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set arrival [expr {[dict get [pin_arrival [$inst getName]/clk] $corner] * 1e12}]
        lappend offsets [expr {$mean - $arrival}]
      }
    }
    utl::report [format "Clock %s: register mean %.1f ps, SRAM clocks early by %.1f to %.1f ps" \
      $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

    set gated {}
    set free {}
    dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      if {[behind_gate [[sta::sta_to_db_pin $pin] getNet]]} {
        lappend gated $arrival
      } else {
        lappend free $arrival
      }
    }
    foreach kind {gated free} {
      set values [set $kind]
      utl::report [format "Clock %s: %d %s registers, arrival %.1f to %.1f ps, mean %.1f ps" \
        $corner [llength $values] $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}
