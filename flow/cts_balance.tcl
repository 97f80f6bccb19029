# Chalk-CSU clock tree balancing and hold repair
# The second half of the tree stage, in a session of its own on the database that the first half repaired.

source flow/corners.tcl
source flow/report.tcl
source flow/clock_cells.tcl
source flow/clock_balance.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
open_block $pnr/4_cts_repaired.odb
set_repair_cells
set block [ord::get_db_block]
set db [ord::get_db]
set lead 20e-12
set slow [lindex $corners 0]

# The same session exception as in the first half: no hold repair from the core clock into the config clock here
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

# Each SRAM with its own clock gate, as the first half hung it
# New delay cells are numbered on from 1000, past those that the first half named.
set sram_feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    puts "cts: [$inst getName] has no clock gate of its own"
    exit 1
  }
  lappend sram_feeds [list $inst 0 0 0 "" [[$gate getInst] getName]]
}
set balance_count 1000
set delay_count 1000
estimate_parasitics -placement

# Balance the tree again and touch up the SRAMs, since sizing and legalization moved the subtrees apart
balance_groups
adjust_srams
detailed_placement

# Repair slew, capacitance and fanout on the data nets
# Once routed, the worst data nets showed 20 to 80% more slew than their placement estimate, so this repair keeps
# a 20% margin. The clock nets keep the tree's own repair.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Repair hold at SS and FF
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose
detailed_placement

# Mend any design rule that the hold buffers broke
estimate_parasitics -placement
repair_design
detailed_placement

# Take back the delay that drifted onto balanced groups
estimate_parasitics -placement
trim_balance
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree_stage 4_cts

# Count the slew, capacitance and fanout misses left
set electrical [reports_folder]/4_cts_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set handle [open $electrical]
puts "cts: [regexp -all {VIOLATED} [read $handle]] slew, capacitance and fanout misses left"
close $handle

write_db $pnr/4_cts.odb
