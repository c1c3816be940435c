# Clock structure ahead of the tree builder
source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the six macros a tree of their own, clocked up
# to a nanosecond away from the registers around them. Their clock pins are
# taken off here and joined to the register tree once it is built
# (post_cts.tcl).
proc tied { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL" || [tied $net] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets."
