# Clock tree preparation

# Take the macro clock pins off the net
# The tree builder would put the macros on a tree of their own; they are
# hung on the register tree once it is built, ahead of their registers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
