# Chalk-CSU power grid

read_db $::env(BUILD)/pnr/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and core mesh
# M5 to M7 are kept coarse so that they stay signal layers. M8 and M9 carry
# power only, and M9 gives the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4

# bump straps
# Each bump feeds a single M9 strap, and a rail's bumps stand 43.2 um apart, so
# M8 and M9 spread the current sideways. At the 21.6 um pitch of M7 they gave
# half of the worst drop, so they run at a quarter of it. The pitch must divide
# 43.2 um at the same offset to keep every bump on a strap of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4

# connect the layers
# Default via arrays between M6 and M7 and between M8 and M9 stand closer than
# the kit's rule deck allows, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The banks' supply pins are M4 straps across the macro. M5 stripes over each
# bank pick them up and meet the core mesh on M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.08 2.16 1.08 2.16}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pnr/2_pdn.odb
