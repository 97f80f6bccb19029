# Chalk-CSU flop mirroring on the legalized database

# optimize_mirroring runs in a session of its own on the legalized database. In the session of the repairs before it,
# even on one thread, it flipped other flops now and then on equal input (runs/repeat_placement.rst); read from the
# legalized database in a fresh session it gave the same result in every run.
set_thread_count 1
read_db $::env(BUILD)/pnr/3_6_legal.odb
optimize_mirroring
check_placement -verbose

# report
source flow/liberty.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && ![string match TAPCELL* [$master getName]]} {
    incr placed
  }
}
puts "placed cells: $placed, without taps and SRAMs"
report_design_area
report_worst_slack -max
report_tns
set report $::env(BUILD)/pnr/3_place.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
puts "worst paths in $report"

write_db $::env(BUILD)/pnr/3_place.odb
