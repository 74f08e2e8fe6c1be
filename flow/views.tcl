# Hand-off views of the finished block, one corner or one mode a session

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEW_DIR)
file mkdir $views

# Sign-off times the typical corner as well, which the flow never reads.
set corner_libs(typical) [string map {_SS_ _TT_} $corner_libs(slow)]

# Mode session: that mode's constraints, and the corner-free views
# Each mode is written from a session that has read no other, because
# read_sdc adds to the constraints already read and never clears them.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corners slow
    read_libraries
    read_db $results/6_final.odb
    set ::clock_tree_built 1
    read_sdc [dict get {func constraints/metadata_unit.sdc shift constraints/shift.sdc} $mode]
    set_propagated_clock [all_clocks]
    write_sdc $views/${design}_$mode.sdc
    if {$mode ne "func"} {
        exit
    }

    write_verilog -remove_cells $fill_cells $views/$design.v

    # Abstract
    # The keep-out's blockages cover every layer, and the abstract would
    # turn them into obstructions. They are taken out of this session's copy,
    # so the keep-out stays open for the sensor that the GPU places there.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    write_abstract_lef $views/$design.lef
    exit
}

# Corner session: parasitics and timing model
# Only this corner's libraries are read, because with both loaded the timing
# model takes the slow clock-to-output at the fast corner too.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
read_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1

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

# The extraction reaches the timer only through the SPEF file, and the port
# budgets follow the clock arrival, so the constraints come after it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
