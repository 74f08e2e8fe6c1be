# Hand-off views of the finished block, one corner a session

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Only this corner's libraries are read, because with both loaded the timing
# model takes the slow clock-to-output at the fast corner too.
set corners [list $corner]
read_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1

# Model constraints
# The functional constraints without their input driving cells, which the
# timing model would otherwise count into every arc from an input.
set source_sdc constraints/metadata_unit.sdc
set model_sdc $views/${design}_model.sdc
set channel [open $source_sdc r]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $channel

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Corner-free views
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/$design.sdc
}
