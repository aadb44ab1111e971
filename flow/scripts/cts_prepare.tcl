# Clock tree preparation

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They are hung on the register tree afterwards,
# so the net above any buffers that repair added is kept as the root.
set ::sram_clock_pins [list]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set root [$pin getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$root getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  lappend ::sram_clock_pins [list [$inst getName] [$root getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
