# Chalk-CSU floorplan

set platform $::env(PLATFORM_DIR)

# read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
source flow/liberty.tcl
read_verilog $::env(BUILD)/synth/chalk_csu.v
link_design chalk_csu

# measure the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# fix the outline
# The outline was sized at RTL freeze. The core holds cells and SRAMs at 54%
# inside a 2.16 um margin m (8 rows, and a multiple of the M4 pitch), so the die
# height h solves (2.5 h - 2 m) (h - 2 m) = area / 0.54, with the row count
# rounded to 4 mod 8, which puts the MX banks' pins on M4 tracks as well as the
# R0 banks'. The frozen netlist (11,666 um2 of cells, 15,561 um2 of SRAM) gave
# 524 rows and a 364.50 x 145.80 um die at 53.4%. The floorplan check holds the
# start utilization to 54% within one point, so an area change shows there.
set utilization 0.54
set margin 2.16
set row_height 0.27
set rows 524
set die_height [expr {$rows * $row_height + 2.0 * $margin}]
set die_width [format %.3f [expr {2.5 * $die_height}]]
puts [format "outline %.2f x %.2f um, start utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin))}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# record the sizing for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area
odb::dbDoubleProperty_create $block start_utilization $utilization

# keep signals below M8
set_routing_layers -signal M2-M7 -clock M2-M7

# split the width into columns
# Every gap scales with the core. At the planned 345 um the west strip is 35 um,
# each unit channel 24 um and the east strip 25 um.
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set ram [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set free [expr {$core_east - $core_west - 5 * $ram_width}]
set west_strip [expr {$free * 35.0 / 180.0}]
set channel [expr {$free * 24.0 / 180.0}]
set band [expr {$core_north - $core_south - 2 * $ram_height}]
puts [format "west strip %.2f um, channels %.2f um, east strip %.2f um, middle band %.2f um" \
  $west_strip $channel [expr {$free - $west_strip - 5 * $channel}] $band]
if {$band < 20.0} {
  error "middle band under 20 um, the core is too low for stacked banks"
}

# place the banks
# Even banks sit on the south core edge in R0 and odd banks on the north edge in
# MX, so both have their data pins on the west edge and clk, ce, we and addr
# towards the middle band. Both edges are row and M4 track aligned by the outline.
set site_width 0.054
set banks [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
if {[llength $banks] != 10} {
  error "found [llength $banks] SRAMs, want 10"
}
foreach bank $banks {
  if {![regexp {u_unit(\d)\M.*_(even|odd)\M} [get_full_name $bank] -> unit side]} {
    error "SRAM [get_full_name $bank] is not a unit's even or odd bank"
  }
  set bank_cell($unit,$side) $bank
}
for {set unit 0} {$unit < 5} {incr unit} {
  if {![info exists bank_cell($unit,even)] || ![info exists bank_cell($unit,odd)]} {
    error "unit $unit does not have an even and an odd bank"
  }
  set x [expr {$west_strip + $unit * ($channel + $ram_width) + $channel}]
  set x [format %.3f [expr {$core_west + floor($x / $site_width) * $site_width}]]
  place_macro -macro_name [get_full_name $bank_cell($unit,even)] -location [list $x $core_south] -orientation R0
  place_macro -macro_name [get_full_name $bank_cell($unit,odd)] -location [list $x [expr {$core_north - $ram_height}]] -orientation MX
  lappend bank_columns $x
}

# keep rows clear around the banks
# The data pins leave on M4 into the channel and the clock and address pins face
# the band, so the halo is narrow at the sides and two rows deep.
set halo_x 1.08
set halo_y 2.16
foreach bank $banks {
  odb::dbBox_create [sta::sta_to_db_inst $bank] [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
    [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
}

# keep the channel mouths clear
# Each channel carries the banks' 1,024 data wires and the unit's retire gather
# out into the band. Soft blockages keep global placement from filling the
# last 4 um of the channel and the first 2 um of the band beside each bank
# corner, while the legalizer may still use them.
set mouth_inside 4.0
set mouth_outside 2.0
foreach x $bank_columns {
  set west [expr {$x - $channel + $halo_x}]
  set east [expr {$x - $halo_x}]
  set south_top [expr {$core_south + $ram_height}]
  set north_bottom [expr {$core_north - $ram_height}]
  create_blockage -soft -region [list $west [expr {$south_top - $mouth_inside}] $east [expr {$south_top + $mouth_outside}]]
  create_blockage -soft -region [list $west [expr {$north_bottom - $mouth_outside}] $east [expr {$north_bottom + $mouth_inside}]]
}

# insert taps as the platform does
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $halo_x
set ::env(MACRO_ROWS_HALO_Y) $halo_y
source $platform/openRoad/tapcell.tcl

# spread a list of pins evenly along a die edge, one track each
proc place_edge_pins {names edge layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  if {$edge eq "south" || $edge eq "north"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 1.0} {
    error "[llength $names] pins do not fit on the $edge edge"
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set length [expr {4 * [$layer getPitch]}]
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set box [list [$die xMin] [expr {$track - $half_width}] [expr {[$die xMin] + $length}] [expr {$track + $half_width}]] }
      east  { set box [list [expr {[$die xMax] - $length}] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]] }
      south { set box [list [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [expr {[$die yMin] + $length}]] }
      north { set box [list [expr {$track - $half_width}] [expr {[$die yMax] - $length}] [expr {$track + $half_width}] [$die yMax]] }
    }
    # a netlist with split buses names the bit s_part_tdata\[0\]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus PLACED
    incr index
  }
  puts "placed [llength $names] pins on the $edge edge on $layer_name"
}

# list the bits of a bus
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# particles west, south to north, handshake in the middle
# The handshake pins sit between the two halves of the data, nearest the
# control logic, because tready and tvalid fan out widely inside the block.
set data [bus s_part_tdata 128]
set west_pins [concat [lrange $data 0 63] s_part_tvalid s_part_tready s_part_tlast [lrange $data 64 end]]
place_edge_pins $west_pins west M4 [expr {$core_south + 4.0}] [expr {$core_north - 4.0}]

# grid beats east, south to north, handshake and tuser in the middle
set data [bus m_grid_tdata 256]
set east_pins [concat [lrange $data 0 127] m_grid_tvalid m_grid_tready m_grid_tlast [bus m_grid_tuser 9] [lrange $data 128 end]]
place_edge_pins $east_pins east M4 [expr {$core_south + 4.0}] [expr {$core_north - 4.0}]

# configuration north, over the west strip
set north_pins [concat cfg_rst_n cfg_phase \
  s_axil_awvalid s_axil_awready [bus s_axil_awaddr 8] \
  s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 8] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
set first_bank_west [expr {[lindex $bank_columns 0] - $halo_x}]
place_edge_pins $north_pins north M5 [expr {$core_west + 2.0}] $first_bank_west

# clock and reset at the southwest corner
# The clock takes the first M5 track inside the core's west edge, the nearest
# spot to the corner from which the tree root can reach a row directly.
place_edge_pins clk south M5 $core_west [expr {$core_west + 0.048}]
place_edge_pins rst_n south M5 [expr {$core_west + 0.384}] [expr {$core_west + 0.432}]

# scan south, west of the first bank
set scan_pins scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_pins south M5 [expr {$core_west + 1.0}] $first_bank_west

# check that every port has a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(BUILD)/pnr/1_floorplan.odb
