source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# trunk from the corner pin to the die centre
# evenly spaced buffers carry clk to the centre, where the tree starts on the last one's net
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set die [$block getDieArea]
set start_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin])}]
set start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin])}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set length [microns [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]]
set segments [expr {int(ceil($length / $trunk_spacing))}]
set buffer_master [$db findMaster $trunk_buffer]
set trunk {}
set net $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set inst [odb::dbInst_create $block $buffer_master clk_trunk_buffer_$index]
  set x [expr {round($start_x + ($centre_x - $start_x) * $index / double($segments)) - [$buffer_master getWidth] / 2}]
  set y [expr {round($start_y + ($centre_y - $start_y) * $index / double($segments))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clk_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk $inst
}
set tap_net $net

# sinks move from the port to the tap
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect
detailed_placement
puts [format "cts: trunk of %d %s over %.0f um, %d sinks on %s" [llength $trunk] $trunk_buffer $length [llength $sinks] [$tap_net getName]]

# trunk wires at double width and spacing
create_ndr -name trunk -width *2 -spacing *2
foreach inst $trunk {
  assign_ndr -ndr trunk -net [[[$inst findITerm X] getNet] getName]
}
set_dont_touch $trunk

# gated trees first
# the tree from the tap is built after them, so that it sees their delay and balances the gated registers against the free ones
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cluster_size -max_skew $max_skew

# tree from the tap, and pclk
set pclk_net [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [list [$tap_net getName] $pclk_net] -sink_clustering_size $cluster_size -max_skew $max_skew

# root fanout
# the tree builder can hang more leaf buffers on a root than the kit's fanout limit of 8 allows, so such a root's loads
# are shared by place among new buffers, which puts every branch one level deeper and keeps the balance
foreach root [list [$tap_net getName] $pclk_net] {
  set places {}
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend places [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $places] <= $cluster_size} continue
  set middle_x [expr {[tcl::mathop::+ {*}[lmap entry $places { lindex $entry 1 }]] / double([llength $places])}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap entry $places { lindex $entry 2 }]] / double([llength $places])}]
  set loads [lsort -real -index 1 [lmap entry $places {
    lassign $entry pin x y
    list $pin [expr {atan2($y - $middle_y, $x - $middle_x)}]
  }]]
  set groups [expr {int(ceil([llength $loads] / double($cluster_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set share [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    insert_buffer -buffer_cell $root_buffer -load_pins [get_pins [lmap entry $share { lindex $entry 0 }]] \
      -buffer_name ${root}_split_$group -net_name ${root}_split_$group
  }
  puts "cts: [llength $loads] loads of $root shared among $groups buffers"
}

# constraints with the tree
# they are read again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -clock clk -digits 3

# setup and hold repair
# hold into the macros is repaired with extra margin, given as uncertainty on their clock pins in this session only
repair_timing -setup -setup_margin $setup_margin
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement
check_placement

# timing after the tree
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
report_clock_latency -clock clk -digits 3
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

save_stage 6_cts
