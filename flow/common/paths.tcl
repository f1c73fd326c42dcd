# -----------------------------------------------------------------------------
# paths.tcl : worst setup paths of a stage, grouped by unit
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EMTF_STAGE).odb $::env(EMTF_STAGE).sdc
estimate_parasitics -placement

# Unit of a pin from its hierarchical name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Totals
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Worst paths by start and end point
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 25 -format summary -digits 1

# Violating endpoints by the units they start and end in
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $counts $key]} {
    lassign [dict get $counts $key] count worst
    dict set counts $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set counts $key [list 1 $slack]
  }
}
puts [format "%-50s %8s %10s" "units (start -> end)" endpoints "worst ps"]
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $counts $key] count worst
  puts [format "%-50s %8d %10.1f" $key $count $worst]
}

# Worst path in full
report_checks -path_delay max -fields {slew cap fanout} -digits 1
