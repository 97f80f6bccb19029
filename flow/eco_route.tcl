# Chalk-CSU routed ECO: detailed route of the repaired database
# flow/eco.tcl repairs, legalizes, routes the change globally and writes 5_eco_placed.odb. This session routes it in
# detail and writes 5_eco_routed.odb.
#
# The detailed router can stop with DRT-1231 on a pin of a cell that the ECO did not touch: a release build stopped
# so twice on u_unit2.cleared[118]_reg/SE, whose neighbours in its row were the same as in the first route, where the
# pin was routed. The pin access step chooses one access pattern for each run of abutting cells in a row, so a change
# elsewhere in the run can leave one pin without an access point. backend.mk reruns this session after such a stop
# with the cell named in 5_eco_nudge.txt, and this session first moves each named cell by the nearest free site
# distance in its row, which splits its run of abutting cells, and reroutes its nets.

source flow/corners.tcl
source flow/report.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1

# Stage names: the Release 1.1 ECO by default, or the functional ECO's
set input 5_eco_placed
set output 5_eco_routed
set tag 5_eco
if {[info exists ::env(ROUTE_STAGE)]} {
  lassign $::env(ROUTE_STAGE) input output tag
}
open_block $pnr/$input.odb
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

set block [ord::get_db_block]
set names {}
if {[file exists $pnr/${tag}_nudge.txt]} {
  set listing [open $pnr/${tag}_nudge.txt]
  set names [lsort -unique [split [string trim [read $listing]] "\n"]]
  close $listing
}

# Cells other than fill that overlap the span from x0 to x1 in the row at y
proc row_blocked {block y height x0 x1 self} {
  foreach inst [$block getInsts] {
    if {$inst eq $self} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $y + $height || [$box yMax] <= $y} continue
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    return 1
  }
  return 0
}

# Reroute in place where no cell may move
# The functional ECO keeps every cell of its start where it is, so there the nets of each named cell are routed again
# instead, with the cell and its neighbours left in place.
set nudge move
if {[info exists ::env(ROUTE_NUDGE)]} {
  set nudge $::env(ROUTE_NUDGE)
}
if {[llength $names] && $nudge eq "reroute"} {
  global_route -start_incremental
  set touched {}
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: no cell $name to reroute"
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: [dict size $touched] nets of [llength $names] named cells rerouted in place"
  global_route -end_incremental -congestion_report_file [reports_folder]/${tag}_nudge_congestion.rpt
}

if {[llength $names] && $nudge eq "move"} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: no cell $name to move"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set site [[$master getSite] getWidth]
    set moved 0
    foreach step {1 -1 2 -2 3 -3 4 -4} {
      set nx [expr {$x + $step * $site}]
      if {[row_blocked $block $y $height $nx [expr {$nx + $width}] $inst]} continue
      $inst setLocation $nx $y
      set moved $step
      break
    }
    if {!$moved} {
      error "eco_route: no free site within four sites of $name"
    }
    puts "eco_route: moved $name by $moved sites to [$inst getLocation]"
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: [dict size $touched] nets of the moved cells rerouted"
  global_route -end_incremental -congestion_report_file [reports_folder]/${tag}_nudge_congestion.rpt
  set fill_cells {}
  foreach flavour {L SL R} {
    if {[[ord::get_db] findMaster FILLER_ASAP7_75t_$flavour] eq "NULL"} continue
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement
  global_connect
}

# Route in detail
detailed_route -output_drc [reports_folder]/${tag}_drc.rpt \
  -output_maze $pnr/${tag}_maze.log \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

# Stop on a net left without wires
# The incremental global route gives guides only to nets that changed in its own session, and the detailed router
# passes over a net without guides in silence.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco_route: [llength $unrouted] nets without wires: [join [lrange $unrouted 0 19] {, }]"
}

write_db $pnr/$output.odb
