# ----------------------------------------------------------------------
# cts_pre.tcl: SRAM clock pins off the tree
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
