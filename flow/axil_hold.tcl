# Chalk-CSU AXI4-Lite input hold as the models see it

# One corner a session, since with both loaded the divided clock's early and late arrivals mix the corners and the
# hold without the clock reconvergence credit reads about 90 ps worse than it is.
source flow/corners.tcl
set pnr $::env(BUILD)/pnr
set ::clock_tree_built 1
set corner [lindex $corners 0]
open_block $pnr/5_route.odb
set_propagated_clock [all_clocks]
read_spef -corner $corner $pnr/5_route.spef

# Write each input's worst hold slack without the credit, in ps
sta::set_crpr_enabled 0
set path $pnr/5_axil_hold_$corner.txt
set handle [open $path w]
set count 0
foreach port [get_ports -filter "direction == input" s_axil_*] {
  set worst ""
  foreach found [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$found slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} continue
  puts $handle [format "%s %.1f" [get_full_name $port] $worst]
  incr count
}
close $handle
puts "axil_hold: $count inputs at $corner written to $path"
