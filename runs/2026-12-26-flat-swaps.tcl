# trial session of runs/2026-12-26-flat-swaps.rst: appended to the first 116 lines of
# scripts/flat_timing.tcl at e2852b2 (the flat session's setup) and run as that script is

# trial: faster flavors on the top's own cells of the failing core_clk setup paths
set flavors {R L SL}
proc flavor_of {cell} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}
proc slack_to {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  return [get_property $path slack]
}
puts [format "trial before: core_clk setup %.1f ps" [expr {1e3 * [sta::worst_slack -max]}]]
set swaps {}
if {[info exists ::env(TRIAL_SWAPS)]} {
  source $::env(TRIAL_SWAPS)
} else {
for {set pass 0} {$pass < 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max -1e-6 -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  foreach end $ends { lappend endpoints [get_property $end endpoint] }
  set changed 0
  foreach endpoint $endpoints {
    set slack [slack_to $endpoint]
    if {$slack >= 0} continue
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match u_chan* $name] || [llength [flavor_of $cell]] == 0} continue
      if {[lindex [flavor_of $cell] 1] eq "SL"} continue
      lappend cells $cell
    }
    foreach cell $cells {
      lassign [flavor_of $cell] stem old
      set new [lindex [get_lib_cells -quiet */${stem}SL] 0]
      if {$new eq ""} continue
      replace_cell $cell $new
      set after [slack_to $endpoint]
      if {$after > $slack} {
        lappend swaps [list [get_full_name $cell] $stem$old ${stem}SL]
        puts [format "trial: %s %s -> %s (%s %.1f -> %.1f ps)" [get_full_name $cell] $stem$old ${stem}SL [get_full_name $endpoint] [expr {1e3*$slack}] [expr {1e3*$after}]]
        set changed 1
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$stem$old] 0]
    }
  }
  if {!$changed} break
}
set out [open $::env(TRIAL_OUT) w]
foreach swap $swaps {
  puts $out "replace_cell \[get_cells {[lindex $swap 0]}\] \[lindex \[get_lib_cells */[lindex $swap 2]\] 0\]"
}
close $out
}
puts [format "trial after: core_clk setup %.1f ps, hold %.1f ps, %d swaps" [expr {1e3 * [sta::worst_slack -max]}] [expr {1e3 * [sta::worst_slack -min]}] [llength $swaps]]
foreach group {core_clk cfg_clk} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $group] 0]
  set hpath [lindex [find_timing_paths -path_delay min -group_path_count 1 -path_group $group] 0]
  puts [format "trial %s: setup %.1f ps hold %.1f ps" $group [expr {1e3*[get_property $path slack]}] [expr {1e3*[get_property $hpath slack]}]]
}
exit
