# Egress FIFO write-data tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Split loads at the median of the longer side until each part is small enough
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# Name a new buffer and its output net
# insert_buffer numbers the names that it is given, and it crashes without them.
proc name_buffer {buffer stem} {
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename ${stem}_buffer
  [[$inst findITerm Y] getNet] rename $stem
}

# Collect the row inputs by write-data bit
# Even rows load even_data and odd rows odd_data, so the row parity and the
# bit name the net even when synthesis has renamed it.
set bits {}
foreach pin [all_registers -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set inst [$iterm getInst]
  if {![regexp {^u_egress_fifo\.g_row\\?\[(\d+)\\?\]\.row_q\\?\[(\d+)\\?\]} [$inst getName] -> row bit]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bits [expr {$row % 2 ? "odd" : "even"}]$bit [list $pin $x $y]
}
if {![dict size $bits]} {
  utl::error FLW 951 "No egress FIFO write-data nets found."
}

# Remove the buffers that placement put on these nets
set buffers {}
dict for {name loads} $bits {
  foreach load $loads {
    set net [get_nets -of_objects [lindex $load 0]]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      dict set buffers [get_full_name $cell] $cell
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
}

# Remove them by instance
# The buffers are passed one by one, because remove_buffers takes every buffer
# in the design when its argument matches nothing.
if {[dict size $buffers]} {
  set count [llength [$block getInsts]]
  remove_buffers {*}[dict values $buffers]
  if {$count - [llength [$block getInsts]] != [dict size $buffers]} {
    utl::error FLW 953 "Removing [dict size $buffers] egress write-data buffers changed the design by\
      [expr {$count - [llength [$block getInsts]]}] instances."
  }
}

# Buffer each group of rows at its centroid
# Placement keeps each bit's rows together but leaves the data mux beside the
# write port, so a lone driver sees the whole trunk and every row at its far end.
set group_size 8
set group_cell BUFx2_ASAP7_75t_L
set trunk_cell BUFx4f_ASAP7_75t_L
set trunk_length 30
set inserted 0
set trunks 0
set flops 0
dict for {name loads} $bits {
  set net [get_nets -of_objects [lindex $loads 0 0]]
  foreach load $loads {
    if {[get_full_name [get_nets -of_objects [lindex $load 0]]] ne [get_full_name $net]} {
      utl::error FLW 952 "The rows of egress write data $name are on more than one net."
    }
  }
  set group 0
  set group_inputs {}
  set x_all 0
  set y_all 0
  foreach part [split_loads $loads $group_size] {
    set x_sum 0
    set y_sum 0
    foreach load $part {
      incr x_sum [lindex $load 1]
      incr y_sum [lindex $load 2]
    }
    set x_all [expr {$x_all + $x_sum}]
    set y_all [expr {$y_all + $y_sum}]
    set stem egress_write_data_${name}_group${group}
    set buffer [insert_buffer -buffer_cell $group_cell -net $net -load_pins [lmap load $part {lindex $load 0}] \
      -location [list [expr {double($x_sum) / [llength $part] / $units}] [expr {double($y_sum) / [llength $part] / $units}]] \
      -buffer_name ${stem}_buffer -net_name $stem]
    name_buffer $buffer $stem
    lappend group_inputs [get_pins -of_objects $buffer -filter "direction == input"]
    incr group
    incr inserted
  }
  incr flops [llength $loads]

  # Drive a long trunk from its midpoint
  set x_rows [expr {double($x_all) / [llength $loads] / $units}]
  set y_rows [expr {double($y_all) / [llength $loads] / $units}]
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]] getBBox]
  set x_driver [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y_driver [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {abs($x_rows - $x_driver) + abs($y_rows - $y_driver) > $trunk_length} {
    set stem egress_write_data_${name}_trunk
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -load_pins $group_inputs \
      -location [list [expr {($x_rows + $x_driver) / 2}] [expr {($y_rows + $y_driver) / 2}]] \
      -buffer_name ${stem}_buffer -net_name $stem]
    name_buffer $buffer $stem
    incr trunks
  }
}
puts "Egress tree: [dict size $bits] write-data nets to $flops row flip-flops,\
  [dict size $buffers] placement buffers removed, $inserted group buffers and $trunks trunk buffers inserted"
