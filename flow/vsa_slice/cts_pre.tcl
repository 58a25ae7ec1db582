# Clock tree preparation

# Take the macro clock pins off the net
# The tree builder would put the macros on a tree of their own; they are
# hung on the register tree once it is built, ahead of their registers.  A
# macro behind its own clock gate is held back at the gate's clock pin, and
# the gate stays on the macro.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst findITerm clk] getNet] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm clk]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
  }
  set net [$iterm getNet]
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back\
  ([llength [lsearch -all -exact -index 2 $::macro_clock_pins CLK]] at their clock gates)"
