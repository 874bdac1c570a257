# ----------------------------------------------------------------------
# netlist_dump.tcl: instances and pin nets of a database, as text
# ----------------------------------------------------------------------

read_db $::env(ECO_DUMP_DB)

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]
set count 0

# Macros and physical cells carry no logic that the ECO reads.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "pin [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  if {![llength $pins]} {
    continue
  }
  puts $out "inst [$inst getName] [$master getName]"
  puts $out [join $pins "\n"]
  incr count
}
puts $out "end"
close $out
utl::report "Netlist dump: $count instances written to $::env(ECO_DUMP)"
