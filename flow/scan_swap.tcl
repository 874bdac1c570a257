# ----------------------------------------------------------------------
# scan_swap.tcl: swap the plain flops for scan flops
# ----------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set kept        0

# Each scan flop keeps the name, drive and threshold of the flop it
# replaces. SI takes the flop's own QN until the chains are stitched after
# global placement, which loads each output as its chain will.
foreach inst [$block getInsts] {

  # A synchronizer's first stage stays a plain flop, so that no shift path
  # ends on it and its only input is the foreign signal.
  if {[string match "*_sync*stage1*" [$inst getName]]} {
    incr kept
    continue
  }
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {SDFH\1} scan_name]} {
    continue
  }
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  [$flop findITerm QN]  connect $output
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm SI]  connect $output
  incr swapped
}

utl::report "Scan: $swapped flops swapped for SDFH, $kept synchronizer first stages kept"
