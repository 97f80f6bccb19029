# Placed block constraints and supplies

read_db $::env(BUILD)/pnr/3_place.odb
source flow/liberty.tcl
set failures 0

# read the constraints and stop on any name that matches nothing
# OpenSTA only warns when a get_ command finds nothing, so each one is
# wrapped to raise an error instead.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND -quiet {*}$args]
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
puts "reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL  constraints: $message"
  incr failures
} else {
  puts "pass  constraints: every name matches"
}

# look for unconstrained endpoints and other setup gaps
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the gated registers look unclocked and only the names are checked.
set report $::env(BUILD)/pnr/check_setup.rpt
set endpoint_checks {-unconstrained_endpoints -no_clock}
if {[info exists ::env(CHECK_ENDPOINTS)] && !$::env(CHECK_ENDPOINTS)} {
  set endpoint_checks {}
}
check_setup -verbose {*}$endpoint_checks -loops -generated_clocks -multiple_clock > $report
set handle [open $report]
set issues [string trim [read $handle]]
close $handle

# set aside the spare flops' tied clocks
# Spare flops keep their clock pin tied low until an ECO hangs them on a leaf, so they are the only unclocked
# registers allowed, and only as a block that lists nothing else.
set spares 0
if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n?)+)(.*)$} $issues -> count pins rest]} {
  set pins [split [string trim $pins] \n]
  set named [lsearch -all -inline -regexp $pins {^\s*spare_\S+/CLK$}]
  if {[llength $named] == [llength $pins] && [llength $pins] == $count} {
    set spares $count
    set issues [string trim $rest]
  }
}
if {$spares > 0} {
  puts "note: $spares spare flop clock pins are tied low and left unclocked"
}
if {$issues ne ""} {
  puts [join [lrange [split $issues \n] 0 9] \n]
  puts "FAIL  timing setup: check_setup reports gaps, all of them in $report"
  incr failures
} elseif {$endpoint_checks eq ""} {
  puts "pass  timing setup: no loops or clock faults, endpoints left to sign-off"
} else {
  puts "pass  timing setup: every endpoint constrained, every register clocked"
}

# every supply pin on a supply net of its kind
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$loose < 5} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "FAIL  supplies: $loose supply pins unconnected"
  incr failures
} else {
  puts "pass  supplies: every supply pin connected"
}

# macros inside the core, fixed, on the site grid and apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
  if {!$inside || !$on_grid || ![$macro isFixed]} {
    puts "illegal macro: [$macro getName] at [$box xMin] [$box yMin]"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "overlapping macros: [$macro getName] and [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  puts "FAIL  macros: $illegal illegal positions"
  incr failures
} else {
  puts "pass  macros: [llength $macros] inside the core, fixed, on the site grid, apart"
}

# legal cell placement
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement: $message"
  incr failures
} else {
  puts "pass  placement: check_placement clean"
}

if {$failures > 0} {
  error "$failures constraint and layout checks failed"
}
puts "constraint and layout checks passed"
