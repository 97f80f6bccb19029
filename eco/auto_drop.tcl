# Chalk-CSU functional ECO: CONTROL.AUTO_DROP

source flow/corners.tcl
source flow/report.tcl
source eco/cells.tcl
set pnr $::env(BUILD)/pnr
set start $::env(START_PNR)
set ::clock_tree_built 1
open_block $start/6_final.odb
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1]
report_stage eco_start

# Name of the new register in the synthesized netlist
set synth [open $::env(BUILD)/synth/chalk_csu.v]
set found [regexp -all -inline {\\(u_csr\.auto_drop\S*_reg)\s} [read $synth]]
close $synth
if {[llength $found] != 2} {
  fail "synthesis has [expr {[llength $found] / 2}] AUTO_DROP registers, where the patch expects one"
}
set register_name [lindex $found 1]
puts "eco: new register $register_name"

# Find the write enable terms from the DROP request
# The request register's next state is the AND of the write fire, the registered config reset, the two halves of the
# address decode and the selected strobe and data bit 0. AUTO_DROP takes the same terms with the strobe alone.
set request_gate [driver [pin_net [instance u_csr.drop_request_reg] D]]
expect_master $request_gate AND5x*
set enable_terms {}
set strobe ""
dict for {pin net} [input_nets $request_gate] {
  set gate [driver $net]
  if {$gate ne "NULL" && [string match AND2x* [[$gate getMaster] getName]] \
    && [reaches $net u_csr.held_strobe\[0\]_reg 4] && [reaches $net u_csr.held_data\[0\]_reg 4]} {
    dict for {gate_pin gate_net} [input_nets $gate] {
      if {[reaches $gate_net u_csr.held_strobe\[0\]_reg 3]} {
        set strobe $gate_net
      }
    }
    continue
  }
  lappend enable_terms $net
}
if {[llength $enable_terms] != 4 || $strobe eq ""} {
  fail "the DROP request gate [$request_gate getName] does not have the expected terms"
}
puts "eco: write enable from [join [lmap net $enable_terms {$net getName}] {, }] and strobe [$strobe getName]"

# Find the write data bit 1 sources
# Synthesis merged the held-or-port select of bit 1 into the origin logic, so the patch selects it again.
set wdata_port [port_logic_net {s_axil_wdata[1]}]
set wdata_held [pin_net [instance u_csr.held_data\[1\]_reg] QN]
set data_held [pin_net [instance u_csr.data_held_reg] QN]
puts "eco: write data bit 1 from [$wdata_port getName] and [$wdata_held getName], held flag [$data_held getName]"

# Find the read data bit 1 terms
# read_data[1] takes the config reset AND (its own value without a read, or the read value with an accepted read).
# The accepted read value is the OA21 whose B input is the accept term.
set read_gate [driver [pin_net [instance u_csr.read_data\[1\]_reg] D]]
expect_master $read_gate AND2x*
set read_hold ""
dict for {pin net} [input_nets $read_gate] {
  set gate [driver $net]
  if {$gate ne "NULL" && [string match AO21x* [[$gate getMaster] getName]]} {
    set read_hold $gate
  }
}
if {$read_hold eq ""} {
  fail "no hold-or-load gate ahead of u_csr.read_data\[1\]_reg"
}
set read_value [pin_net $read_hold B]
set read_value_gate [driver $read_value]
expect_master $read_value_gate OA21x*
set accept [pin_net $read_value_gate B]
puts "eco: read value [$read_value getName] through [$read_hold getName], accept [$accept getName]"

# Other sources
set config_reset [pin_net [instance u_config_reset.reset_out_n_reg] QN]
set drop_pulse [instance u_csr.drop_pulse_reg]
set drop_net [pin_net $drop_pulse QN]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [port_logic_net "s_axil_araddr\[$bit\]"]
}

# Open the routes for the change
# The incremental global route takes only the nets that change in this session, so it opens before the first edit.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
global_route -start_incremental

# Add the cells
set prefix eco_auto_drop
set added {}
set register [add_cell $register_name SDFHx1_ASAP7_75t_L]
set setting [add_net ${prefix}_setting]
connect $register QN $setting

# Write the setting
set enable_gate [add_cell ${prefix}_enable AND5x1_ASAP7_75t_L]
set enable [add_net ${prefix}_enable]
foreach pin {A B C D} net $enable_terms {
  connect $enable_gate $pin $net
}
connect $enable_gate E $strobe
connect $enable_gate Y $enable

set keep_gate [add_cell ${prefix}_keep NOR3x1_ASAP7_75t_L]
set keep [add_net ${prefix}_keep]
connect $keep_gate A $enable
connect $keep_gate B $setting
connect $keep_gate C $config_reset
connect $keep_gate Y $keep

set held_gate [add_cell ${prefix}_data_held NOR2x1_ASAP7_75t_L]
set held [add_net ${prefix}_data_held]
connect $held_gate A $data_held
connect $held_gate B $wdata_held
connect $held_gate Y $held

set data_gate [add_cell ${prefix}_data AO21x1_ASAP7_75t_L]
set wdata [add_net ${prefix}_data]
connect $data_gate A1 $data_held
connect $data_gate A2 $wdata_port
connect $data_gate B $held
connect $data_gate Y $wdata

set next_gate [add_cell ${prefix}_next AO21x1_ASAP7_75t_L]
set next [add_net ${prefix}_next]
connect $next_gate A1 $enable
connect $next_gate A2 $wdata
connect $next_gate B $keep
connect $next_gate Y $next
connect $register D $next

# Merge the setting into the drop
# The drop pulse register's inverted output feeds the drop term. Its functional loads move behind an OA21 that also
# goes low for the setting, masked by the registered config reset. The scan chain keeps the register's own output.
set merge_gate [add_cell ${prefix}_merge OA21x2_ASAP7_75t_L]
set merged [add_net ${prefix}_merge]
set moved_loads 0
foreach iterm [$drop_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  connect [$iterm getInst] [[$iterm getMTerm] getName] $merged
  incr moved_loads
}
if {$moved_loads != 2} {
  fail "u_csr.drop_pulse_reg has $moved_loads functional loads, where the patch expects two"
}
connect $merge_gate A1 $setting
connect $merge_gate A2 $config_reset
connect $merge_gate B $drop_net
connect $merge_gate Y $merged

# Read the setting back in bit 1 of CONTROL
set low_gate [add_cell ${prefix}_address_low NOR4xp75_ASAP7_75t_L]
set high_gate [add_cell ${prefix}_address_high NOR4xp75_ASAP7_75t_L]
set low [add_net ${prefix}_address_low]
set high [add_net ${prefix}_address_high]
foreach pin {A B C D} bit {0 1 2 3} {
  connect $low_gate $pin [lindex $address $bit]
  connect $high_gate $pin [lindex $address [expr {$bit + 4}]]
}
connect $low_gate Y $low
connect $high_gate Y $high

set select_gate [add_cell ${prefix}_read_select NAND3x1_ASAP7_75t_L]
set select [add_net ${prefix}_read_select]
connect $select_gate A $accept
connect $select_gate B $low
connect $select_gate C $high
connect $select_gate Y $select

set term_gate [add_cell ${prefix}_read_term NOR2x1_ASAP7_75t_L]
set term [add_net ${prefix}_read_term]
connect $term_gate A $select
connect $term_gate B $setting
connect $term_gate Y $term

set value_gate [add_cell ${prefix}_read_value OR2x2_ASAP7_75t_L]
set value [add_net ${prefix}_read_value]
connect $value_gate A $read_value
connect $value_gate B $term
connect $value_gate Y $value
connect $read_hold B $value

# Hang the register on the nearest config clock leaf
# The register goes to the centre of the pins that its logic joins, and the leaf, the chain link and the scan enable
# are chosen by distance from there.
lassign [centre [list $wdata_port $strobe $drop_net $accept]] register_x register_y
set leaf ""
set best 1e30
foreach net [$block getNets] {
  if {![string match *cfg_clk* [$net getName]]} continue
  set source [driver $net]
  if {$source eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
      && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set gap [distance $source $register_x $register_y]
  if {$gap < $best} {
    set best $gap
    set leaf $net
  }
}
if {$leaf eq ""} {
  fail "no cfg_clk leaf net"
}
connect $register CLK $leaf
puts "eco: register clocked by [$leaf getName], [format %.1f [expr {$best / double($dbu)}]] um from its driver"

# Read the chains of the start and choose the link that the register lengthens least
# Only the shortest chains are taken, so that the chains stay balanced to one flop. Every config clock register is in
# one of the longest chains, so the register's shift paths cross between the two clock trees, and the hold step below
# times them.
set listing [open $start/scan_chains.txt]
set chains {}
set chain ""
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
    dict set chains $chain length $length
    dict set chains $chain flops {}
  } elseif {[string trim $line] ne ""} {
    dict with chains $chain {
      lappend flops [string trim $line]
    }
  }
}
close $listing
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {dict get $chains $chain length}]]
set link ""
set best 1e30
dict for {chain fields} $chains {
  if {[dict get $fields length] != $shortest} continue
  set flops [dict get $fields flops]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set before [instance [lindex $flops [expr {$index - 1}]]]
    set after [instance [lindex $flops $index]]
    lassign [$after getLocation] after_x after_y
    set added_length [expr {[distance $before $register_x $register_y] + [distance $after $register_x $register_y] \
      - [distance $before $after_x $after_y]}]
    if {$added_length < $best} {
      set best $added_length
      set link [list $chain $before $after]
    }
  }
}
lassign $link chain before after
set scan_in [pin_net $after SI]
connect $register SI $scan_in
connect $after SI $setting
connect $register SE [pin_net $after SE]
puts "eco: register in chain $chain of $shortest flops between [$before getName] and [$after getName]"

# Place the register at the centre of its logic's pins, and each gate beside its loads
# Gates are placed after their loads, so that each goes beside them.
load_rows
place_cell $register $register_x $register_y
foreach role {merge read_value read_term read_select address_low address_high next keep data data_held enable} {
  place_beside_loads [instance ${prefix}_$role]
}
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed"

# Mend hold on the new branches at this corner
# Only the OA21's two inputs and the link into the next register of the chain carry nothing but new paths, and these
# are the paths from the config clock tree into the core clock tree. The functional constraints leave the scan enable
# free, so the link is timed here as in shift, where both trees have the same delays. New nets are timed on placement
# estimates.
est::set_parasitics_src placement
set aim 12
delay_branch ${prefix}_merge A1 ${prefix}_hold_setting_[lindex $corners 0] $aim
delay_branch ${prefix}_merge A2 ${prefix}_hold_reset_[lindex $corners 0] $aim
delay_branch [$after getName] SI ${prefix}_hold_scan_[lindex $corners 0] $aim
set through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
puts [format "eco: %s worst setup %.1f ps, hold %.1f ps through the new cells" [lindex $corners 0] \
  [through_setup $through] [through_hold $through]]

global_connect

# Route every net of a new cell globally
# Every net whose pins changed has a new cell on it: the drop pulse, the read value and the scan link among them.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route, $destroyed of them routed before"
global_route -end_incremental -congestion_report_file [reports_folder]/eco_1_cells_congestion.rpt

# Keep the new cells' names for the next stages
set listing [open $pnr/eco_1_cells.txt w]
puts $listing [join [lmap inst $added {$inst getName}] \n]
close $listing
set listing [open $pnr/eco_1_removed_fill.txt w]
puts $listing [join $removed_fill \n]
close $listing
write_db $pnr/eco_1_cells.odb
