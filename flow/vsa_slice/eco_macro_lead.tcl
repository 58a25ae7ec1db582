# Macro clock lead on the routed partition
#
# The partition's tree (cts_post.tcl) hangs each macro pair's clock buffer
# on the tree net and at the size that put the pair 30 to 40 ps ahead of the
# registers that drive its macros, on placement estimates.  Routed wires
# move that lead by a few picoseconds, and flat timing across the top reads
# every pair's lead 1.5 to 1.9 ps below the partition's own (run 35: pair
# h0 led by 30.5 and 33.0 ps in the partition alone and 29.0 and 31.4 ps
# flat).  Here, on the ECO's extraction at the slow corner, a pair whose
# lead lies outside 32 to 40 ps gets the size of its buffer, among those of
# the tree buffer's flavour, that brings both macros nearest 35 ps.  The
# ECO then legalizes the buffer and routes its nets again.  Sourced by
# flow/common/eco_timing.tcl (ECO_EDIT_TCL).

set ::lead_low 32.0
set ::lead_high 40.0
set ::lead_target 35.0

# Latest arrival of a clock rise at a pin, slow corner
proc lead_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "ECO: no slow clock arrival at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# Clock pins of the registers that drive a macro's inputs
# The macro's own clock gate is no register here.
proc lead_launch_pins {macro} {
  set pins {}
  foreach cell [get_fanin -flat -startpoints_only -only_cells \
      -to [get_pins $macro/* -filter "direction == input"]] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  if {![llength $pins]} {
    error "ECO: no register drives $macro"
  }
  return $pins
}

# Lead of a macro's clock over the mean of its registers
proc lead_of {macro} {
  set arrivals [lmap pin [dict get $::lead_launch $macro] {lead_clock_arrival $pin}]
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$registers - [lead_clock_arrival $macro/clk]}]
}

# Leads of a pair, and their largest distance from the target
proc lead_pair {macros} {
  set leads [lmap macro $macros {lead_of $macro}]
  set miss [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $::lead_target)}}]]
  return [list $miss $leads]
}

# The macros by pair
set lead_pairs [dict create]
set ::lead_launch [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {r[01]_h([01])} [$inst getName] -> half]} {
    dict lappend lead_pairs $half [$inst getName]
    dict set ::lead_launch [$inst getName] [lead_launch_pins [$inst getName]]
  }
}
if {[dict size $lead_pairs] != 2} {
  error "ECO: [dict size $lead_pairs] macro pairs found, two expected"
}

set lead_resized 0
dict for {half macros} $lead_pairs {
  set buffer [$block findInst macro_clkbuf_h$half]
  if {$buffer eq "NULL"} {
    error "ECO: no clock buffer macro_clkbuf_h$half"
  }
  set master [$buffer getMaster]
  lassign [lead_pair $macros] miss leads
  puts "ECO: macro pair h$half through [$master getName] leads by [join [lmap lead $leads {format %.1f $lead}] {, }] ps"
  if {[tcl::mathfunc::min {*}$leads] >= $::lead_low && [tcl::mathfunc::max {*}$leads] <= $::lead_high} {
    continue
  }
  set best [list $miss $master $leads]
  foreach size {x16f x12f x12 x10 x8 x6f x5 x4f x3 x2} {
    set other [[ord::get_db] findMaster [regsub {x[0-9]+f?_} [$master getName] "${size}_"]]
    if {$other eq "NULL" || $other eq $master} {
      continue
    }
    $buffer swapMaster $other
    lassign [lead_pair $macros] other_miss other_leads
    puts "ECO: macro pair h$half through [$other getName] would lead by [join [lmap lead $other_leads {format %.1f $lead}] {, }] ps"
    if {$other_miss < [lindex $best 0]} {
      set best [list $other_miss $other $other_leads]
    }
  }
  lassign $best miss chosen leads
  $buffer swapMaster $chosen
  if {$chosen ne $master} {
    incr lead_resized
  }
  puts "ECO: macro pair h$half takes [$chosen getName], leads by [join [lmap lead $leads {format %.1f $lead}] {, }] ps"
}
puts "ECO: $lead_resized macro clock buffers resized"
