# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 runs over the macros to reach their M4 supply pins. M6 is sparse
# because the stream buses cross the tile rows on it. The M8 and M9 mesh
# holds the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $mesh_spacing \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $mesh_spacing \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias through M6 and M7 at the default cut pitch break the V6 and
# V7 spacing rules, and those between M8 and M9 break the via rules there.
# Each stack from M5 to M8 leaves pads on M6 and M7, and the M6 tracks
# are scarce here, so the stacks are held to a few rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grid
define_pdn_grid -name macros -macro -cells [list $data_master $tag_master] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
