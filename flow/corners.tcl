# Back-end corners and parasitics

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# Copy of a SEQ library with the clock gates' arcs mended as sign-off mends them
# OpenSTA disables a clock gate's unconditional CLK to GCLK arc, the only one with a rising edge, once the condition
# "(ENA) + (!ENA * SE)" of its falling-only arc is true. A gate whose ENA or SE is held at 1 then passes no rising
# edge, which leaves the registers behind it untimed. Sign-off drops that condition in its copy of the library, and a session
# run with MENDED_GATES reads the same text. The build's own stages read the kit's library and time the shift paths
# in the functional mode with the scan enable free. Parallel sessions each write their own file and rename it into
# place.
proc mended_liberty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $path
  }
  set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
  set folder [file join $build liberty]
  file mkdir $folder
  set copy [file join $folder [file tail $path]]
  set handle [open $copy.[pid] w]
  fconfigure $handle -translation binary
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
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
    set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    if {[info exists ::env(MENDED_GATES)]} {
      set sequential [mended_liberty $sequential]
    }
    read_liberty -corner $corner $sequential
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

# Read the constraints of a mode, func by default or shift
# With SCAN_EN_FREE the shift paths are timed in the functional mode for hold repair. The functional mode holds the
# scan enable at 0 and the shift mode times its paths at 5 ns, so they are left out here rather than repaired as 1 ns
# paths.
# Read over the functional constraints, the shift ones replace every clock, case and port delay, but the session's
# own exceptions stay.
proc read_constraints {{mode func}} {
  switch $mode {
    func {
      read_sdc $::env(FUNC_SDC)
      if {[info exists ::env(SCAN_EN_FREE)]} {
        set_false_path -from [get_ports scan_en]
      }
    }
    shift {
      read_sdc $::env(SHIFT_SDC)
    }
    default {
      error "read_constraints: unknown mode $mode"
    }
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
