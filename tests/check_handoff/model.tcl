# Timing model port timing for the hand-off check

proc say {message} {
  puts "check_handoff: model: $message"
  flush stdout
}
foreach name {MODEL_LIB WRAPPER CONSTRAINTS HANDOFF_FIGURES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "HANDOFF_FIGURES"} {
    say "FAIL, no $name"
    exit 1
  }
}
source [file join [file dirname [info script]] ports.tcl]
set figures $::env(HANDOFF_FIGURES)
file delete $figures

# Read the model under a wrapper with the block's ports
say "reading $::env(MODEL_LIB)"
sta::redirect_file_begin $figures.log
set failed [catch {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design handoff_wrapper
} message]
sta::redirect_file_end
set channel [open $figures.log]
set log [read $channel]
close $channel
if {$failed} {
  say "FAIL, the model does not read or link: $message"
  exit 1
}
if {[regexp -line {^Warning.*$} $log line]} {
  say "FAIL, reading the model: $line"
  exit 1
}

# Constrain the ports like the flat run
source $::env(CONSTRAINTS)
write_port_figures $figures model
say "figures in $figures"
say "PASS"
