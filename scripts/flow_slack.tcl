# slack on a routed database at named endpoints, as the flow sees it (the kit's Liberty and the router's
# extraction) or as the sign-off does (the flow platform's Liberty and the sign-off's SPEF of each corner), for the
# correlation of the two
source [file join [file dirname [info script]] .. flow settings.tcl]
set corners {slow typical fast}
set mode $::env(SLACK_MODE)
set view $::env(SLACK_VIEW)

read_db $::env(FLOW_FROM)
define_corners {*}$corners
if {$view eq "flow"} {
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro $macro_masters {
      read_liberty -corner $corner $kit_refs/sg13g2_sram/lib/${macro}_$macro_lib_corner($corner).lib
    }
  }
} else {
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  array set signoff_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
  foreach corner $corners {
    read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$signoff_corner($corner).lib
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_lib/${macro}_$macro_lib_corner($corner).lib
    }
  }
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_sdc] $mode.sdc]
if {$view eq "flow"} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SLACK_SPEF)/$signoff_corner($corner).spef
  }
}

proc pin_of {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "flow_slack: no single pin or port $name"
  }
  return $pins
}

proc worst_of {paths count} {
  set sorted [lsort -real -index 0 [lmap path $paths { list [$path slack] [get_full_name [$path pin]] }]]
  set seen {}
  set worst {}
  foreach entry $sorted {
    if {[lindex $entry 1] in $seen} continue
    lappend seen [lindex $entry 1]
    lappend worst $entry
    if {[llength $worst] == $count} break
  }
  return $worst
}

# the worst path of each corner and check, and the worst three between registers
set out [open $::env(SLACK_OUT) w]
set from [all_registers -clock_pins]
set to [all_registers -data_pins]
foreach corner $corners {
  foreach kind {max min} {
    lassign [lindex [worst_of [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] 1] 0] slack name
    puts $out [format "%s\t%s\t%s\tworst\t%s\t%.4f" $mode $corner $kind $name [expr {$slack * 1e9}]]
    set paths [find_timing_paths -from $from -to $to -path_delay $kind -scenes $corner -group_path_count 20 -endpoint_path_count 1]
    foreach entry [worst_of $paths 3] {
      lassign $entry slack name
      puts $out [format "%s\t%s\t%s\tregister\t%s\t%.4f" $mode $corner $kind $name [expr {$slack * 1e9}]]
    }
  }
}

# each endpoint named by the sign-off's reports, or by the flow's own list of paths between registers
set names {}
set file [open $::env(SLACK_ENDPOINTS)]
foreach line [split [string trim [read $file]] \n] {
  lappend names [list {*}[lrange [split $line \t] 0 3] endpoint]
}
close $file
if {[info exists ::env(SLACK_REGISTERS)]} {
  set file [open $::env(SLACK_REGISTERS)]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] line_mode corner kind what name
    if {$what eq "register"} {
      lappend names [list $line_mode $corner $kind $name register]
    }
  }
  close $file
}
foreach entry $names {
  lassign $entry endpoint_mode corner kind name what
  if {$endpoint_mode ne $mode} continue
  # a path between registers is compared with paths between registers only
  set options [expr {$what eq "register" ? [list -from $from] : {}}]
  set paths [find_timing_paths {*}$options -to [pin_of $name] -path_delay $kind -scenes $corner]
  if {[llength $paths] == 0} {
    error "flow_slack: no $kind path to $name at $corner"
  }
  set slack [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e9}]
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f" $mode $corner $kind [expr {$what eq "register" ? "between" : "endpoint"}] $name $slack]
}
close $out
