# Bank tiles

# A tile holds the bank's even and odd data arrays stacked, and its tag
# array facing them across the logic channel. Every second tile is mirrored,
# so neighbouring tiles share a back edge and the pins of each macro face
# its own channel. Banks 0 to 3 form the north row and the rest the south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array unset data_arrays
array unset tag_arrays
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp $bank_pattern [$inst getName] -> bank]} {
        error "macro [$inst getName] names no bank"
    }
    switch [$master getName] \
        $data_master {lappend data_arrays($bank) $inst} \
        $tag_master {lappend tag_arrays($bank) $inst} \
        default {error "macro [$inst getName] of [$master getName] is no bank array"}
}
set banks [lsort -integer [array names tag_arrays]]
set bank_count [llength $banks]
if {$bank_count == 0 || $bank_count % 2 != 0} {
    error "found $bank_count banks"
}
foreach bank $banks {
    if {[llength $tag_arrays($bank)] != 1 || ![info exists data_arrays($bank)]
            || [llength $data_arrays($bank)] != 2} {
        error "bank $bank does not have one tag and two data arrays"
    }
}

# Even array first: by name, where the names say even and odd, else by order
proc array_rank {inst} {
    set name [$inst getName]
    return [list [regexp -nocase {odd} $name] $name]
}
proc by_rank {a b} {
    return [string compare [array_rank $a] [array_rank $b]]
}

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
proc place_array {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

set data_master_db [[ord::get_db] findMaster $data_master]
set tag_master_db [[ord::get_db] findMaster $tag_master]
set data_width [expr {double([$data_master_db getWidth]) / $dbu}]
set data_height [expr {double([$data_master_db getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master_db getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master_db getHeight]) / $dbu}]
set tile_height [expr {2 * $data_height + $stack_gap}]
set tiles_per_row [expr {$bank_count / 2}]

# Channel width
# The edge columns keep edge_column for the stream port registers and the
# channels share the rest of the width, since they hold the bank logic.
set core_width [expr {$core_x1 - $core_x0}]
set channel [expr {($core_width - 2 * $edge_column) / $tiles_per_row - $data_width - $tag_width}]
set channel [expr {max($tile_channel, floor($channel / 0.054) * 0.054)}]
set tile_width [expr {$data_width + $channel + $tag_width}]
puts [format "tiles: channel %.3f um, tile %.3f x %.3f um" $channel $tile_width $tile_height]

# Rows of tiles
# x snaps to the site grid and y to 2.16 um, where rows and M4 tracks meet.
# The stacked data arrays stand stack_gap apart, because the lowest pin of
# the upper one is too close to the M4 obstruction of the lower one to be
# reached.
set row_width [expr {$tiles_per_row * $tile_width}]
set row_x [expr {$core_x0 + [snap [expr {($core_width - $row_width) / 2}] 0.054]}]
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $north_band - $tile_height - $core_y0}] 2.16]}]
set south_y [expr {$core_y0 + [snap $south_band 2.16]}]
set tag_lift [snap [expr {($tile_height - $tag_height) / 2}] 2.16]

set channels {}
foreach bank $banks {
    set slot [expr {$bank % $tiles_per_row}]
    set y [expr {$bank < $tiles_per_row ? $north_y : $south_y}]
    set x [expr {$row_x + $slot * $tile_width}]
    lassign [lsort -command by_rank $data_arrays($bank)] even odd
    set tag $tag_arrays($bank)
    if {$slot % 2 == 0} {
        set data_x $x
        set data_orient MY
        set tag_x [expr {$x + $data_width + $channel}]
        set tag_orient R0
        set channel_x [expr {$x + $data_width}]
    } else {
        set tag_x $x
        set tag_orient MY
        set data_x [expr {$x + $tag_width + $channel}]
        set data_orient R0
        set channel_x [expr {$x + $tag_width}]
    }
    place_array $even $data_x [expr {$y + $data_height + $stack_gap}] $data_orient
    place_array $odd $data_x $y $data_orient
    place_array $tag $tag_x [expr {$y + $tag_lift}] $tag_orient
    lappend channels [list $channel_x $y [expr {$channel_x + $channel}] [expr {$y + $tile_height}]]
    puts [format "bank %d: data %s at %.3f, tag %s at %.3f, y %.3f" $bank $data_orient $data_x $tag_orient $tag_x $y]
}

# Channel blockages
# The bank logic sits in the channel, so its density is capped to leave
# room for the wires into the macro pins on both sides.
foreach box $channels {
    create_blockage -region $box -max_density $channel_density
}
