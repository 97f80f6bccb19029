# Chalk-CSU copies of late enable logic beside clock gates

# A clock gate's enable is checked at the gate's clock pin, which the tree clocks a gate and a subtree ahead of the
# gate's registers, about 140 ps at SS for the output buffer's gates. Where the enable depends on an input port that
# arrives late in the cycle, the logic between the port and the gate sits wherever its other inputs pulled it in
# placement: m_grid_tready ran 170 um west to the beat gate's enable logic and 88 um back east to the gate. For each
# clock gate farther than min_distance um from its enable's driver whose enable depends on one of the ports within
# max_depth logic cells, the cells on those paths are copied beside the gate, and the copy alone drives the enable.
# The originals keep their other loads. Inputs that do not depend on the ports come from the original nets, and
# nets that carry a port through buffers alone are shared as they are. The function is unchanged.
namespace eval enable_clone {
  variable count 0
}

# Nets that carry a port's value through buffers only
proc enable_clone::port_nets {block ports} {
  set carried {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "enable_clone: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $carried [$net getName]]} continue
    dict set carried [$net getName] 1
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set inst [$pin getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $carried
}

# Single-output combinational cell driving a net, or "" for a port, a register, a clock gate or a macro
proc enable_clone::logic_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} {
    return ""
  }
  set outputs 0
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs == 1 ? $inst : ""}]
}

# Whether a net depends on the carried nets within depth logic cells; the cells on such paths are added to cone
proc enable_clone::collect {net carried depth cone_var} {
  upvar 1 $cone_var cone
  if {[dict exists $carried [$net getName]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set inst [logic_driver $net]
  if {$inst eq ""} {
    return 0
  }
  set found 0
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set input [$pin getNet]
    if {$input eq "NULL"} continue
    if {[collect $input $carried [expr {$depth - 1}] cone]} {
      set found 1
    }
  }
  if {$found} {
    dict set cone [$inst getName] $inst
  }
  return $found
}

# Copy the cone ahead of one gate's enable pin, placed at x y in database units, and return the number of cells
proc enable_clone::copy_cone {block enable cone x y} {
  variable count
  set copies {}
  dict for {name inst} $cone {
    set copy [odb::dbInst_create $block [$inst getMaster] enable_copy[incr count]]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block enable_copy${count}_net]
    dict set copies $name [list $copy $output]
  }
  dict for {name inst} $cone {
    lassign [dict get $copies $name] copy output
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [[$pin getMTerm] getSigType] ni {SIGNAL}} continue
      set term [[$pin getMTerm] getName]
      if {[$pin getIoType] eq "OUTPUT"} {
        [$copy findITerm $term] connect $output
        continue
      }
      set driver [logic_driver $net]
      if {$driver ne "" && [dict exists $copies [$driver getName]]} {
        [$copy findITerm $term] connect [lindex [dict get $copies [$driver getName]] 1]
      } else {
        [$copy findITerm $term] connect $net
      }
    }
  }
  # The copy of the enable's own driver takes over the enable pin
  set top [logic_driver [$enable getNet]]
  set output [lindex [dict get $copies [$top getName]] 1]
  $enable disconnect
  $enable connect $output
  return [dict size $cone]
}

# Copy the late enable logic of every clock gate that stands far from it
proc enable_clone::run {ports max_depth min_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set carried [port_nets $block $ports]
  set total 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set driver [logic_driver $net]
    if {$driver eq ""} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
    if {$distance < $min_distance} continue
    set cone {}
    if {![collect $net $carried $max_depth cone]} continue
    set cells [copy_cone $block $enable $cone $gate_x $gate_y]
    puts [format "enable_clone: %s %.1f um from its enable's driver, %d cells copied beside it" [$inst getName] \
      $distance $cells]
    incr total $cells
  }
  puts "enable_clone: $total cells copied"
  return $total
}
