# Placement stage

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
file mkdir $reports

read_libraries
read_db $results/2_floorplan.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock lead
# The clock tree stage clocks each SRAM ahead of its bank's registers, for
# the macros' input hold. Ahead of the tree their clock pins take that lead
# as an ideal latency, so that repair sees the SRAM paths as they will be.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins

# Density
# The target follows from the cells over the free rows, with a margin
# for repair and the clock tree.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "placement density %.3f (cells %.1f um2 in rows of %.1f um2)" $density $cell_area $row_area]

# Stream port registers
# The entry and exit buffers of each stream are fenced into the edge column
# of their pins, since the placer otherwise keeps a whole stream on the
# compressor's side and its fabric ports cross the die unregistered.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set column [expr {round($port_column * $dbu)}]
foreach {side patterns} {
    left  {u_write_stream*.u_entry.* u_read_stream*.u_exit.*}
    right {u_write_stream*.u_exit.* u_read_stream*.u_entry.*}
} {
    set region [odb::dbRegion_create $block port_column_$side]
    $region setRegionType EXCLUSIVE
    if {$side eq "left"} {
        odb::dbBox_create $region $core_x0 $core_y0 [expr {$core_x0 + $column}] $core_y1
    } else {
        odb::dbBox_create $region [expr {$core_x1 - $column}] $core_y0 $core_x1 $core_y1
    }
    set group [odb::dbGroup_create $region port_group_$side]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "port column $side: $members cells"
}

# First placement
global_placement -skip_io -density $density

# Scan chains
source $flow_dir/scan_stitch.tcl

# Pins for the placed cells
source $flow_dir/pins.tcl

# Timing-driven placement
# The placer's own buffering is left out. It sees ideal clocks and kept some
# 11,000 buffers that the repair behind the tree then took out or doubled.
global_placement -timing_driven -routability_driven -density $density \
    -keep_resize_below_overflow 0

# Partial blockages
# Those of the channels and the keep-out ring only steer global placement.
# The legalizer counts the fixed taps under them as misplaced, so they go
# before it.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $repair_buffer
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Setup repair on ideal clocks
# The long paths get their sizes and buffers here, while the rows still have
# room, and the placed timing is read after it.
allow_fast_cells 1
repair_timing -setup -setup_margin $setup_margin
allow_fast_cells 0

detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures place

write_stage 3_place
