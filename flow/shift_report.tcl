# Chalk-CSU shift-mode hold report

# One corner a session, with the clock gates' arcs as sign-off reads them (MENDED_GATES).
source flow/corners.tcl
source flow/report.tcl
source flow/shift_hold.tcl
set pnr $::env(BUILD)/pnr
set corner [shift_hold_corner]
set aim 12
read_db $pnr/6_final.odb
read_spef -corner $corner $pnr/views/chalk_csu_$corner.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# List the shift-mode endpoints under the aim
set report [file join [reports_folder] 6_final_shift_hold_$corner.txt]
set handle [open $report w]
set endpoints [shift_hold_endpoints $aim]
enter_shift_mode
puts $handle "corner $corner shift mode worst hold [shift_hold_worst min] ps, worst setup [shift_hold_worst max] ps"
puts $handle "endpoints under $aim ps: [llength $endpoints]"
foreach endpoint $endpoints {
  lassign $endpoint pin slack start launch capture
  puts $handle [format "%s %.1f %s %s %s" $pin $slack $start $launch $capture]
}
close $handle
puts "shift_report: written to $report"
