# Flat port timing for the hand-off check

set tool check_handoff
set title "Flat port timing"
source [file join [file dirname [info script]] .. flat_timing read_design.tcl]
source [file join [file dirname [info script]] ports.tcl]
set figures [setting HANDOFF_FIGURES]
file delete $figures

# Time the ports with the block's own derates
# The clock uncertainty is left out, because the chip's analysis adds its own
# to every check at the model's pins.
set_clock_uncertainty 0 [all_clocks]
say "$run: port timing with the block's derates"
write_port_figures $figures derated

# Time the ports as the timing model does
# The model is written without derates, so the comparison drops them too.
unset_timing_derate
say "$run: port timing without derates"
write_port_figures $figures nominal

if {[llength $failures]} {
  foreach message $failures {
    say "FAIL, $message"
  }
  exit 1
}
say "$run: figures in $figures"
say "$run: PASS"
