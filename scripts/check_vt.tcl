# ----------------------------------------------------------------------
# check_vt.tcl: SLVT share of the standard cells
# ----------------------------------------------------------------------

if {![info exists ::env(DB)]} {
  puts "FAIL DB is not set"
  exit 1
}
if {![file exists $::env(DB)]} {
  puts "FAIL no database at $::env(DB)"
  exit 1
}

set limit 35
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}
if {![string is double -strict $limit]} {
  puts "FAIL SLVT_LIMIT_PCT is not a number: $limit"
  exit 1
}

read_db $::env(DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0 tap 0 fill 0 decap 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown $name
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set counted [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set failures 0

puts [format "%-6s %8d" LVT  [dict get $counts L]]
puts [format "%-6s %8d" RVT  [dict get $counts R]]
puts [format "%-6s %8d" SLVT [dict get $counts SL]]
puts [format "%-6s %8d" total $counted]
puts [format "tap, fill and decap cells (%d, %d, %d) and %d SRAM macros are left out of the share" \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts decap] [dict get $counts macro]]

dict for {name number} $unknown {
  puts "FAIL $number instances of $name match no threshold flavour"
  incr failures
}

if {$counted == 0} {
  puts "FAIL no standard cells found"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $counted}]
puts [format "SLVT share %.2f%%, limit %g%%" $share $limit]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f%% is above %g%%" $share $limit]
  incr failures
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "VT CHECK FAILED: $failures findings"
  exit 1
}
puts "VT CHECK PASSED"
