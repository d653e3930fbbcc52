# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, and the M8 and M9 mesh over the whole
# die, whose M9 straps are the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 strap must clear the M6 straps below it, or the stack from M5
# finds no room: at an offset of 2.0 every VDD strap met a VDD M6 strap
# by 0.09 um and the east region's VDD mesh hung on the partitions' side.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.62 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins meet the M9 straps through via stacks
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fau_lane -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M9}

# window memories: the core's M5 straps cross their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
