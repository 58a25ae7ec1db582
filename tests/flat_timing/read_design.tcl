# Hierarchy reader for flat timing

suppress_msg 1212
set started [clock seconds]
set failures {}

# Report progress and faults
proc say {message} {
  puts "$::tool: $message"
  flush stdout
}

proc stop {message} {
  say "FAIL, $message"
  exit 1
}

proc fault {message} {
  lappend ::failures $message
  say "FAIL, $message"
}

# Read a whole file
proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

# Read the settings
set corner [setting TIMING_CORNER]
set mode [setting TIMING_MODE]
set out [setting TIMING_OUT]
set depth [setting TIMING_DESC_DEPTH]
set development [setting TIMING_DEVELOPMENT 0]
set top_netlist [setting TIMING_TOP_NETLIST]
set slice_netlist [setting TIMING_SLICE_NETLIST]
set slice_spef [setting TIMING_SLICE_SPEF]
set sdc [setting TIMING_SDC]
set libraries [setting TIMING_LIBS]

# A development run may time the top without parasitics, never a sign-off run.
set top_spef ""
if {[info exists ::env(TIMING_TOP_SPEF)]} {
  set top_spef $::env(TIMING_TOP_SPEF)
}
if {$top_spef eq "" && !$development} {
  stop "TIMING_TOP_SPEF is not set"
}
set run ${mode}_$corner
if {$development} {
  say "$run: DEVELOPMENT RUN, not a sign-off figure"
}

# Check the inputs
foreach file [concat $libraries [list $top_netlist $slice_netlist $slice_spef $sdc] $top_spef] {
  if {![file readable $file]} {
    stop "$file does not exist"
  }
}

# Open the report
file mkdir $out
set report [open $out/$run.rpt w]
proc write {text} {
  puts $::report $text
}
write "$title of lautoka_vsa, mode $mode, corner $corner"
if {$development} {
  write "DEVELOPMENT RUN: the top is read from a placed database, not from the routed top."
}
foreach {label file} [list "top netlist" $top_netlist "top parasitics" $top_spef "slice netlist" $slice_netlist \
    "slice parasitics" $slice_spef "constraints" $sdc] {
  if {$file eq ""} {
    write [format "%-17s none" $label]
  } else {
    write [format "%-17s %s (%s)" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
  }
}

# Mend the clock gate views
# Sign-off removes the condition from the gate's falling-only arc.  Held
# open by scan_en in shift mode, that condition would disable the default
# arc, and no rising clock edge would reach the gated registers.
file mkdir $out/liberty_$corner
set views {}
foreach file $libraries {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended} {
    set copy $out/liberty_$corner/[file rootname [file tail $file]].lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    say "$run: mended $mended clock gate arcs in [file tail $file]"
    lappend views $copy
  } else {
    lappend views $file
  }
}

# Read the libraries of the corner
say "$run: reading [llength $views] libraries"
foreach file $views {
  read_liberty $file
}

# Read both netlists
# Every warning while linking counts, because a port that the top connects
# and the partition lacks is dropped with a warning only.
say "$run: reading the netlists"
sta::redirect_file_begin $out/$run.link.log
read_verilog $slice_netlist
read_verilog $top_netlist
set linked [link_design lautoka_vsa]
sta::redirect_file_end
set warnings [regexp -all -line {^Warning} [file_text $out/$run.link.log]]
if {!$linked} {
  stop "lautoka_vsa does not link, see $out/$run.link.log"
}
if {$warnings} {
  fault "$warnings warnings while linking, see $out/$run.link.log"
}

# Check that every partition is the slice netlist
set partitions {}
foreach cell [get_cells u_slice*] {
  set name [get_full_name $cell]
  if {![regexp {^u_slice[0-7]$} $name]} {
    continue
  }
  if {[get_property $cell ref_name] ne "vsa_slice" || ![get_property $cell is_hierarchical]} {
    fault "$name is [get_property $cell ref_name], not the vsa_slice netlist"
    continue
  }
  lappend partitions $name
}
say "$run: partitions [lsort $partitions]"
write "partitions        [lsort $partitions]"
if {[llength $partitions] != 8} {
  fault "[llength $partitions] partitions link to the slice netlist, not eight"
}

# Check the slice netlist against the sizing parameter
# The descriptor queue keeps one bad flag for each entry.
set entries 0
foreach cell [get_cells -quiet u_slice0/*] {
  if {[regexp {^u_queue/bad_q\[\d+\]} [get_name $cell]]} {
    incr entries
  }
}
write "slice netlist     descriptor queue of $entries entries, the RTL sets DESC_DEPTH $depth"
if {$entries != $depth} {
  if {$development} {
    say "$run: slice netlist has $entries descriptor entries and the RTL $depth, accepted in a development run"
  } else {
    fault "slice netlist has $entries descriptor entries, the RTL sets DESC_DEPTH $depth"
  }
}

# Read the parasitics
# Each partition takes the slice's parasitics under its own instance name.
proc read_parasitics {} {
  global out run top_spef slice_spef partitions
  sta::redirect_file_begin $out/$run.spef.log
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach name $partitions {
    read_spef -path $name $slice_spef
  }
  sta::redirect_file_end
}
say "$run: reading the parasitics"
read_parasitics
set text [file_text $out/$run.spef.log]
set warnings [regexp -all -line {^Warning} $text]
if {$warnings} {
  fault "$warnings warnings while reading the parasitics, see $out/$run.spef.log"
  write "parasitics        $warnings warnings, first ones:"
  foreach line [lrange [regexp -all -inline -line {^Warning.*$} $text] 0 4] {
    write "  $line"
  }
}

# Check the annotation
# A driver whose net reaches no load has no wire to annotate (the tree
# builder's dummy loads, an unread port).
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set listed {}
set sections 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {$sections && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    fault "report_parasitic_annotation gave an unread line: $line"
  }
}
if {$sections != 2} {
  fault "report_parasitic_annotation gave $sections of its two sections"
}
# Without the top's parasitics every net that crosses a partition edge is
# unannotated too, so a development run without them skips the check.
if {$top_spef eq ""} {
  set listed {}
}
set missing {}
set floating 0
foreach name $listed {
  if {[has_load $name]} {
    lappend missing $name
  } else {
    incr floating
  }
}
write "annotation        [llength $missing] loaded drivers unannotated or partly annotated, $floating drivers without load"
if {$top_spef eq ""} {
  write "annotation        not checked, no top parasitics in this development run"
}
set channel [open $out/$run.unannotated w]
puts -nonewline $channel [join [lmap name $missing {string cat $name \n}] ""]
close $channel
if {[llength $missing]} {
  fault "[llength $missing] loaded drivers lack parasitics, first ones: [join [lrange $missing 0 4]], all in $out/$run.unannotated"
  foreach name [lrange $missing 0 19] {
    write "  $name"
  }
}

# Read the constraints as sign-off does
# Sign-off reads the partitions and SRAMs by their views, so its port
# budgets count from the mean clock arrival at the top's own registers.
# The register list is narrowed to those while the constraints are read.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set found {}
  foreach object [sta::all_registers_flat {*}$args] {
    if {[regexp {^u_slice[0-7]/} [get_full_name $object]]} {
      continue
    }
    if {[get_property [get_lib_cells -quiet -of_objects [get_cells -of_objects $object]] is_memory] == 1} {
      continue
    }
    lappend found $object
  }
  return $found
}
say "$run: reading $sdc"
set ::clock_tree_built 1
sta::redirect_file_begin $out/$run.sdc.log
set failed [catch {source $sdc} message]
sta::redirect_file_end
if {$failed} {
  stop "reading $sdc: $message"
}
rename sta::all_registers ""
rename sta::all_registers_flat sta::all_registers
set text [file_text $out/$run.sdc.log]
set unmatched [regexp -all -inline -line {^Warning.* not found\.$} $text]
if {[llength $unmatched]} {
  fault "[llength $unmatched] names in the constraints match nothing, see $out/$run.sdc.log"
  write "constraints       [llength $unmatched] names match nothing:"
  foreach line $unmatched {
    write "  $line"
  }
}
foreach name [array names ::clock_arrival::chosen] {
  write "port reference    [lindex [split $name ,] 0] at [lindex [split $name ,] 1]"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
write ""

