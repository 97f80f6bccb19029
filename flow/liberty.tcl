# ASAP7 slow corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# standard cells first, so the SDC units are ps and fF
foreach vt {L SL} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
