# ----------------------------------------------------------------------
# scan_enable_paths.tcl: scan_en paths of one mode at both corners
# ----------------------------------------------------------------------

set mode $::env(SCAN_ENABLE_MODE)
set sdc  $::env(SCAN_ENABLE_SDC)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ENABLE_DB)

foreach corner {slow fast} spef [list $::env(SCAN_ENABLE_SPEF_SLOW) $::env(SCAN_ENABLE_SPEF_FAST)] {
  if {![file exists $spef]} {
    puts "FAIL no parasitics at $spef"
    exit 1
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

if {![file exists $sdc]} {
  puts "FAIL no constraints at $sdc"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------
# Test enable pins
# ----------------------------------------------------------------------

set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enables {}
foreach inst [concat $flops $gates] {
  set pin [sta::find_pin "[get_full_name $inst]/SE"]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL [get_full_name $inst] has no SE pin"
    exit 1
  }
  lappend enables $pin
}
set flops [llength $flops]
set gates [llength $gates]
puts [format "Mode %s, %s: %d SE pins (%d scan flops, %d clock gates)" \
  $mode [file tail $sdc] [llength $enables] $flops $gates]
if {![llength $enables]} {
  puts "FAIL no SE pin found"
  exit 1
}

# ----------------------------------------------------------------------
# Paths from the pin
# ----------------------------------------------------------------------

# Every endpoint's worst path from scan_en, so that the count shows how
# many SE pins are timed; then the worst path in full.
foreach kind {max min} check {setup hold} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts [format "%-5s %-5s %-4s no path from scan_en" $mode $check $corner]
      continue
    }
    set worst ""
    set ends {}
    foreach path $paths {
      dict set ends [get_full_name [$path pin]] 1
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set timed 0
    foreach pin $enables {
      if {[dict exists $ends [get_full_name $pin]]} {
        incr timed
      }
    }
    puts [format "%-5s %-5s %-4s %6d of %d SE pins timed, worst slack %8.1f ps at %s" $mode $check $corner \
      $timed [llength $enables] [get_property $worst slack] [get_full_name [$worst pin]]]
  }
}

foreach kind {max min} corner {slow fast} {
  puts ""
  puts "report_checks -from \[get_ports scan_en\] -path_delay $kind -corner $corner"
  report_checks -from [get_ports scan_en] -path_delay $kind -corner $corner -format full_clock_expanded
}
