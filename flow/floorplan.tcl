# Floorplan stage

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
file mkdir $reports

read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell and macro area
# Flops are counted as their scan twins, so the outline is sized for the
# netlist after the swap below.
set twin [dict create]
foreach {plain scan} $scan_swap {
    dict set twin ${plain}_ASAP7_75t_L ${scan}_ASAP7_75t_L
    dict set twin ${plain}_ASAP7_75t_SL ${scan}_ASAP7_75t_SL
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [$db findMaster [dict get $twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Tap estimate
# Taps stand 2 x tap_distance apart in each row, staggered by half that
# from row to row, with an end cap at each end of a row.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
proc tap_estimate {width height} {
    global tap_distance tap_area
    set rows [expr {$height / 0.27}]
    return [expr {$rows * ($width / (2.0 * $tap_distance) + 2.0) * $tap_area}]
}

# Outline
# The die is 4:3, taller than wide; the core is the die less a margin that
# keeps the rows on the M4 track grid.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
if {[llength $outline] == 2} {
    lassign $outline die_width die_height
} else {
    set die_width 100.0
    for {set pass 0} {$pass < 20} {incr pass} {
        set core_width [expr {$die_width - 2 * $core_margin}]
        set core_height [expr {$die_width * $aspect - 2 * $core_margin}]
        set needed [expr {($cell_area + $macro_area + [tap_estimate $core_width $core_height]) / $utilization}]
        set die_width [expr {$die_width * sqrt($needed / ($core_width * $core_height))}]
    }
    set die_width [snap $die_width 0.216]
    set die_height [snap [expr {$die_width * $aspect}] 0.27]
}
set core [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign $core core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "outline %.3f x %.3f um, cell area %.1f um2, macro area %.1f um2" \
    $die_width $die_height $cell_area $macro_area]

# Thermal keep-out
# Blocked for placement and on every routing layer; the grid is cut
# around it further down.
set half [expr {$keepout_size / 2}]
set keepout_cx [snap [expr {$die_width * $keepout_x}] 0.054]
set keepout_cy [snap [expr {$die_height * $keepout_y}] 0.27]
set keepout [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] \
    [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}

# Keep-out ring
# Routes that pass the keep-out crowd its edges, so the placer is held to
# a low density in a ring around it.
lassign $keepout ring_x0 ring_y0 ring_x1 ring_y1
set outer_x0 [expr {max($core_x0, $ring_x0 - $keepout_ring)}]
set outer_y0 [expr {max($core_y0, $ring_y0 - $keepout_ring)}]
set outer_x1 [expr {min($core_x1, $ring_x1 + $keepout_ring)}]
set outer_y1 [expr {min($core_y1, $ring_y1 + $keepout_ring)}]
foreach box [list \
        [list $outer_x0 $outer_y0 $outer_x1 $ring_y0] \
        [list $outer_x0 $ring_y1 $outer_x1 $outer_y1] \
        [list $outer_x0 $ring_y0 $ring_x0 $ring_y1] \
        [list $ring_x1 $ring_y0 $outer_x1 $ring_y1]] {
    create_blockage -region $box -max_density $keepout_ring_density
}

# Scan flops
source $flow_dir/scan_swap.tcl

# Constraints
# They are read after the swap, which makes the flops anew.
read_timing

# Macro tiles
source $flow_dir/macros.tcl

# Rows around the keep-out
# The row cutter sees only macros, so rows over the keep-out are split here.
set margin [expr {round($macro_halo * $dbu)}]
lassign $keepout_dbu kx0 ky0 kx1 ky1
set cut_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ky0 - $margin && [$box yMin] < $ky1 + $margin
            && [$box xMax] > $kx0 - $margin && [$box xMin] < $kx1 + $margin} {
        lappend cut_rows $row
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row $cut_rows {
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site_master [$row getSite]
    set x0 [lindex $origin 0]
    set y0 [lindex $origin 1]
    set x1 [expr {$x0 + [$row getSiteCount] * $site_width}]
    odb::dbRow_destroy $row
    set left_end [expr {(($kx0 - $margin - $x0) / $site_width) * $site_width + $x0}]
    set right_start [expr {(($kx1 + $margin - $x0 + $site_width - 1) / $site_width) * $site_width + $x0}]
    if {$left_end > $x0} {
        odb::dbRow_create $block ${name}_west $site_master $x0 $y0 $orient HORIZONTAL \
            [expr {($left_end - $x0) / $site_width}] $site_width
    }
    if {$right_start < $x1} {
        odb::dbRow_create $block ${name}_east $site_master $right_start $y0 $orient HORIZONTAL \
            [expr {($x1 - $right_start) / $site_width}] $site_width
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/pins.tcl

# Power grid
source $flow_dir/pdn.tcl

report_figures floorplan
write_stage 2_floorplan
