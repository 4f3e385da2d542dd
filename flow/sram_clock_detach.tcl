# The SRAM clock pins leave the clock net while the register tree is built, so that the tree
# builder does not balance them with the registers. flow/sram_clock_attach.tcl joins them early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held off the tree: [expr {[llength $::sram_clock_pins] / 2}]"
