# ----------------------------------------------------------------------
# cts_pre.tcl: SRAM clock pins off the tree, clock gates in SLVT
# ----------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, balanced to
# the registers. They are taken off here and hung early on the register
# tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_net [[$block findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::report "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Clock gates in SLVT
# Synthesis maps the clock gates to the first Vt named (LVT). Each gate is
# a stage of its branch, so it takes the tree's Vt.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9p]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::report "Clock: $swapped clock gates swapped to SLVT"
