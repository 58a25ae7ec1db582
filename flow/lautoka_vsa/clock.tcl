# Main clock trunk

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set main_net [$block findNet clk_main]

# Find the central channel from the placed partitions
set partitions {}
foreach iterm [$main_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [regexp {u_slice(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
set south_top [[[dict get $partitions 0] getBBox] yMax]
set north_bottom [[[dict get $partitions 4] getBBox] yMin]
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Find the clock port
set port_box [[lindex [[$block findBTerm clk_main] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# Find the span of the partitions
set partitions_west [tcl::mathfunc::min {*}[lmap inst [dict values $partitions] {[$inst getBBox] xMin}]]
set partitions_east [tcl::mathfunc::max {*}[lmap inst [dict values $partitions] {[$inst getBBox] xMax}]]

# Find the middle of each partition column
set column_middles {}
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $partitions $column] getBBox]
  lappend column_middles [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Split the top's own sinks into the four quarters of the two columns and the channels
# Registers and clock gates of a quarter get roots of their own, so that the gated branches can be
# brought level with the free ones after the tree is built. Registers placed between the partitions
# (the reset pipes beside each partition's reset pin, and parts of the bookkeeping) get a root for
# each partition column; in a column's quarter they stretched its tree across half the die, and
# with one root for each half of the channels a leaf buffer drove reset pipes 100 um apart.
set quarters {}
foreach iterm [$main_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "_gates" : ""}]
  if {$x > $partitions_west && $x < $partitions_east} {
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - [lindex $column_middles $column]) < abs($x - [lindex $column_middles $nearest])} {
        set nearest $column
      }
    }
    set side [expr {$nearest < 2 ? "west" : "east"}]
    set quarter ${side}_channel$kind$nearest
  } else {
    set side [expr {$x < $die_centre * $dbu ? "west" : "east"}]
    set half [expr {$y < $channel_y * $dbu ? "south" : "north"}]
    set quarter ${side}_$half$kind
  }
  dict lappend quarters $quarter [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
}
dict for {quarter sinks} $quarters {
  puts "Clock: [llength $sinks] sinks of clk_main at the $quarter root"
}

# Insert one trunk buffer and return its name
# insert_buffer appends a number to the names it is given. The trunk cell is kept out of the tree
# builder's list, because the builder skips any net that a listed buffer drives.
proc trunk_buffer {loads x y name} {
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk_main -load_pins $loads \
    -location [list $x $y] -buffer_name clk_main_$name -net_name clk_main_${name}_net]
  return [[sta::sta_to_db_inst $buffer] getName]
}

# Place a tap between the two partitions of each column
set taps {}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set south [dict get $partitions $column]
  set north [dict get $partitions [expr {$column + 4}]]
  set pin_box [[$south findITerm clk_main] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  lappend column_x $x
  set loads [get_pins [list [$south getName]/clk_main [$north getName]/clk_main]]
  lappend taps [trunk_buffer $loads $x $channel_y column$column]
}

# Root each quarter of the top's own registers at its centre
set roots {}
dict for {quarter sinks} $quarters {
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $sinks {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  set x [expr {$x_sum / [llength $sinks] / $dbu}]
  set y [expr {$y_sum / [llength $sinks] / $dbu}]
  dict set roots $quarter [trunk_buffer [lmap sink $sinks { lindex $sink 0 }] $x $y $quarter]
}

# Feed the taps and the branches of each half of the channel apart
# Kept off the long wires to the columns, the taps of neighbouring partitions see the same slew.
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set halves {}
lappend halves [trunk_buffer [get_pins [list [lindex $taps 0]/A [lindex $taps 1]/A]] $left_x $channel_y taps_west]
lappend halves [trunk_buffer [get_pins [list [lindex $taps 2]/A [lindex $taps 3]/A]] $right_x $channel_y taps_east]
foreach side {west east} x [list $left_x $right_x] {
  set loads {}
  dict for {quarter root} $roots {
    if {[string match ${side}_* $quarter]} {
      lappend loads $root/A
    }
  }
  lappend halves [trunk_buffer [get_pins $loads] $x $channel_y branch_$side]
}

# Rise from the south edge to the centre
set centre [trunk_buffer [get_pins [lmap half $halves { string cat $half /A }]] $port_x $channel_y centre]
set rise [trunk_buffer [get_pins $centre/A] $port_x 3.0 rise]

# Legalize the trunk and hold it there
detailed_placement
foreach name [concat $taps [dict values $roots] $halves $centre $rise] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Find every net below the branch roots and the other clocks
# Clock gates start nets of their own, which the tree builder buffers only when they are listed.
set tree_nets {}
set pending [list clk_sink clk_ring]
foreach root [dict values $roots] {
  lappend pending [[[[$block findInst $root] findITerm Y] getNet] getName]
}
while {[llength $pending]} {
  set pending [lassign $pending name]
  lappend tree_nets $name
  foreach iterm [[$block findNet $name] getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
puts "Clock: trees for [llength $tree_nets] nets"

# Build the trees from M5 wire estimates
# The platform's clock wire estimate is almost three times M5's resistance.
set_wire_rc -clock -layer M5

# Hand the nets to the tree builder
# The builder splits the names at spaces, so they go to it as plain text, not as a Tcl list. Small
# leaf clusters and balanced levels suit registers spread over a column quarter with clock gates
# among them.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L]
