# ----------------------------------------------------------------------
# scan_trace.tcl: scan chain lengths and parity from a netlist
# ----------------------------------------------------------------------

if {[llength $argv] != 2} {
  puts "FAIL scan_trace: usage: tclsh scan_trace.tcl NETLIST OUTDIR"
  exit 2
}
lassign $argv netlist outdir

set errors {}
proc error_line {text} {
  global errors
  lappend errors $text
  puts "ERROR scan_trace: $text"
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [regsub -all {\s} $text ""]
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text

set output_pins {Y QN Q GCLK CON SN H L rd_out}
set modules     0
set ports       {}
set masters     [dict create]
set connections [dict create]
set drivers     [dict create]

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regsub {^endmodule\s*} $statement "" statement]} {
    set statement [string trim $statement]
  }
  if {$statement eq ""} {
    continue
  }

  if {[regexp {^module\s} $statement]} {
    incr modules
    continue
  }
  if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low name]} {
    set name [net_name $name]
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    continue
  }
  if {[regexp {^wire\s} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    set left [net_name $left]
    dict lappend drivers $left [list assign:$left = $right]
    dict set masters assign:$left assign
    continue
  }
  if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master instance body]} {
    error_line "unparsed statement: [string range [regsub -all {\s+} $statement " "] 0 120]"
    continue
  }
  set instance [net_name $instance]
  dict set masters $instance $master
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body] {
    if {[string match "\{*" [string trim $net]]} {
      set members [split [string trim [string trim $net] "{}"] ","]
    } else {
      set members [list $net]
    }
    foreach member $members {
      set member [net_name $member]
      if {$member eq ""} {
        continue
      }
      dict set pins $pin $member
      if {$pin in $output_pins} {
        dict lappend drivers $member [list $instance $pin]
      }
    }
  }
  dict set connections $instance $pins
}

if {$modules != 1} {
  error_line "$modules modules in $netlist, one flat module expected"
}

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

proc cell_class {master} {
  switch -regexp -- $master {
    {^(BUFx|HB\d)}        { return buffer }
    {^(INVx|CKINVDCx)}    { return inverter }
    {^SDFH}               { return scan }
    {^ICGx}               { return gate }
    {^DFF}                { return flop }
    {^assign$}            { return assign }
    default               { return other }
  }
}

proc single_driver {net} {
  global drivers
  if {![dict exists $drivers $net]} {
    return ""
  }
  set list [dict get $drivers $net]
  if {[llength $list] != 1} {
    return multiple
  }
  return [lindex $list 0]
}

proc pin_net {instance pin} {
  global connections
  if {![dict exists $connections $instance $pin]} {
    return ""
  }
  return [dict get $connections $instance $pin]
}

# The clock port behind a clock pin, through the clock tree and gates.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots ports masters
  set path {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    lappend path $net
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
      set root $net
      break
    }
    set driver [single_driver $net]
    if {$driver eq "" || $driver eq "multiple"} {
      set root "none"
      break
    }
    lassign $driver instance pin
    switch [cell_class [dict get $masters $instance]] {
      buffer   -
      inverter { set net [pin_net $instance A] }
      gate     { set net [pin_net $instance CLK] }
      assign   { set net [net_name [lindex $driver 2]] }
      default  { set root "none"; break }
    }
  }
  foreach step $path {
    dict set clock_roots $step $root
  }
  return $root
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set scan_flops {}
set plain_flops 0
dict for {instance master} $masters {
  switch [cell_class $master] {
    scan { lappend scan_flops $instance }
    flop { incr plain_flops }
  }
}

set chain_count 0
while {[dict exists $ports "scan_out\[$chain_count\]"]} {
  incr chain_count
}
if {$chain_count == 0} {
  error_line "no scan_out ports"
}

# Each chain is followed backwards from its scan_out port, because a net
# has one driver while a scan flop output also feeds function logic.
set owner [dict create]
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set from "port scan_out\[$chain\]"
  set flops {}
  set inverters 0
  set buffers 0
  set broken ""
  set steps 0

  while {$broken eq ""} {
    if {[incr steps] > 1000000} {
      set broken "$from is on a loop"
      break
    }
    if {$net eq ""} {
      set broken "$from is open"
      break
    }
    if {[regexp {^[0-9]*'[bBhHdDoO]} $net]} {
      set broken "$from is tied to $net"
      break
    }
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
      if {$net ne "scan_in\[$chain\]"} {
        set broken "$from reaches port $net instead of scan_in\[$chain\]"
      }
      break
    }
    set driver [single_driver $net]
    if {$driver eq ""} {
      set broken "net $net at $from has no driver"
      break
    }
    if {$driver eq "multiple"} {
      set broken "net $net at $from has several drivers"
      break
    }
    lassign $driver instance pin
    set master [dict get $masters $instance]
    switch [cell_class $master] {
      buffer {
        incr buffers
        set net [pin_net $instance A]
        set from "A of $instance"
      }
      inverter {
        incr inverters
        set net [pin_net $instance A]
        set from "A of $instance"
      }
      assign {
        set net [net_name [lindex $driver 2]]
        set from "assign to [string range $instance 7 end]"
        if {![regexp {^[A-Za-z_0-9]} $net]} {
          set broken "$from is the expression [lindex $driver 2]"
        }
      }
      scan {
        if {$pin ne "QN"} {
          set broken "$from is driven by $instance/$pin"
        } elseif {[dict exists $owner $instance]} {
          set broken "$from is driven by $instance of chain [dict get $owner $instance]"
        } else {
          dict set owner $instance $chain
          lappend flops $instance
          set net [pin_net $instance SI]
          set from "SI of $instance"
        }
      }
      default {
        set broken "$from is driven by $master $instance, not a buffer, inverter or scan flop"
      }
    }
  }

  if {$broken eq "" && [llength $flops] == 0} {
    set broken "no scan flops"
  }
  if {$broken ne ""} {
    error_line "chain $chain broken: $broken"
  }
  set roots [lsort -unique [lmap flop $flops { clock_root [pin_net $flop CLK] }]]
  if {[llength $roots] > 1 || "none" in $roots} {
    error_line "chain $chain has clocks from [join $roots {, }]"
  }
  dict set chains $chain [dict create \
    flops     [lreverse $flops] \
    buffers   $buffers \
    inverters $inverters \
    broken    [expr {$broken ne ""}] \
    clock     [expr {$broken ne "" ? "broken" : [join $roots ,]}]]
}

# Flops outside every chain
set orphans {}
foreach flop $scan_flops {
  if {![dict exists $owner $flop]} {
    lappend orphans $flop
  }
}
foreach flop [lrange $orphans 0 9] {
  error_line "scan flop $flop is in no chain"
}
if {[llength $orphans] > 10} {
  error_line "[expr {[llength $orphans] - 10}] more scan flops are in no chain"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

file mkdir $outdir
set summary [open [file join $outdir chains.txt] w]
set order   [open [file join $outdir chain_order.txt] w]
set plusargs [list "+chains=$chain_count"]

puts [format "%-6s %7s %8s %10s %11s %7s  %s" chain flops buffers inverters inversions parity clock]
dict for {chain data} $chains {
  set length    [llength [dict get $data flops]]
  set inversion [expr {$length + [dict get $data inverters]}]
  set parity    [expr {$inversion % 2}]
  set line [format "%-6d %7d %8d %10d %11d %7d  %s" $chain $length [dict get $data buffers] \
    [dict get $data inverters] $inversion $parity [dict get $data clock]]
  puts $line
  puts $summary $line
  set position 0
  foreach flop [dict get $data flops] {
    puts $order "$chain [incr position] $flop"
  }
  if {![dict get $data broken]} {
    lappend plusargs "+length$chain=$length" "+parity$chain=$parity"
  }
}
close $summary
close $order

puts "scan flops [llength $scan_flops], in chains [dict size $owner], plain flops $plain_flops, chains $chain_count"

set channel [open [file join $outdir chains.args] w]
puts $channel [join $plusargs "\n"]
close $channel

if {[llength $errors] > 0} {
  puts "FAIL scan_trace: [llength $errors] errors"
  exit 1
}
puts "PASS scan_trace: $chain_count chains, [dict size $owner] scan flops"
