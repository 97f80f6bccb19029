# Back-end corners and parasitics

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# Read every flavour at each corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The SRAM has a typical view only, which the SDC derates by 10%.
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Open a stage database with its constraints
proc open_block {odb} {
  read_db $odb

  # Add the flavours that the floorplan did not load
  set db [ord::get_db]
  foreach {vt probe} {L INVx2_ASAP7_75t_L SL INVx2_ASAP7_75t_SL} {
    if {[$db findMaster $probe] eq "NULL"} {
      read_lef -library $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
  }

  read_constraints
  set_layer_parasitics
}

# Read the functional constraints
# With SCAN_EN_FREE the shift paths are timed for hold repair. The scan enable itself is held by case analysis in
# every sign-off mode, so its own paths are left out here rather than repaired as 1 ns paths.
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::env(SCAN_EN_FREE)]} {
    set_false_path -from [get_ports scan_en]
  }
}

# Layer RC for estimates
proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147

  # Estimate clock wires on M5 to M7, where the trunk and the tree are routed.
  foreach corner $::corners {
    set_wire_rc -clock -layers {M5 M6 M7} -corner $corner
  }
}

# Keep repairs to cells that route well
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFFL* DHL* DLL*}

  # Delay cells make short hold fixes at the SRAM inputs.
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
