# Chalk-CSU global placement

read_db $::env(BUILD)/pnr/3_2_spares.odb
source flow/liberty.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# place the free cells around the fixed registers
# Timing-driven mode is left off because its resizer pass on the 16,000-load
# reset and scan enable nets ran for over 20 minutes without finishing.
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(BUILD)/pnr/3_3_global.odb
