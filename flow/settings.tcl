# Layout settings of metadata_unit, by stage

set design metadata_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Paths
set netlist $::env(LAYOUT_NETLIST)
set flow_sdc $::env(LAYOUT_SDC)
set results $::env(LAYOUT_DIR)
set reports $results/reports

# Tool hooks
# Where the tool layer has a file named after a step, it is sourced there,
# at global level. A hook that stands in for a step returns 1.
set hooks [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : ""}]
proc hook {step} {
    global hooks
    set path [file join $hooks $step.tcl]
    if {$hooks eq "" || ![file exists $path]} {
        return 0
    }
    uplevel #0 [list source $path]
    return 1
}

# Technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit $::env(LAYOUT_KIT)
proc read_list {path} {
    set channel [open $path r]
    set words [split [string trim [read $channel]] "\n"]
    close $channel
    return $words
}
set macro_lefs [read_list $kit/lef.list]
set macro_libs [read_list $kit/lib.list]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Corners
# The SRAM views are typical only, so the flow reads the same view at both
# corners and the constraints derate it.
set corners {slow fast}
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach vt {L SL} {
    set flavour [dict get {L LVT SL SLVT} $vt]
    foreach {corner tag} {slow SS fast FF} {
        lappend corner_libs($corner) \
            $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
}
foreach corner $corners {
    lappend corner_libs($corner) {*}$macro_libs
}

# Floorplan
# Frozen with the RTL at commit 4b0f205: the die that 62% utilization gave
# for that netlist. Leave it empty to size the die from the netlist again.
set utilization 0.62
set aspect [expr {4.0 / 3.0}]
set outline {210.816 281.070}
set core_margin 2.16
set keepout_size 25.0
set keepout_x 0.40
set keepout_y 0.50
set keepout_ring 15.0
set keepout_ring_density 10

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_sides {
    left   {compressor* decompressor*}
    right  {fabric*}
    top    {client*}
    bottom {l2_* apb_* fault_* scan_* test_mode clk pclk rst_n presetn}
}
set pin_corner_avoidance 2.0
# Every signal pin where release 1.0 placed it (scripts/pin_plan.py)
set pin_plan [file join [file dirname [info script]] pin_plan_1_0.txt]

# Macro tiles
set bank_pattern {bank[^0-9]*([0-9]+)}
set data_master fakeram_256x64
set tag_master fakeram7_256x32
set tile_channel 10.0
set edge_column 15.0
set stack_gap 2.16
set north_band 12.0
set south_band 10.0
set macro_halo 2.0
set channel_density 60

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 32.4
set m8_width 0.8
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set mesh_spacing 1.6
set supply_pin_layers {M9}
set stack_cut_pitch 0.078
set stack_rows 4
set m8_m9_cut_pitch 0.114

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains 16
set scan_clocks {clk pclk}
set synchronizer_pattern {*_reset.stage* *_sync.stage*}

# Placement
set place_density_margin 0.20
# Width of the fences that hold each stream's entry and exit buffers in the
# edge column of their pins, within the edge_column that the macro tiles
# leave free
set port_column 8.0

# Clock tree and timing repair, in ps
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
# Leaf slew at the slow corner, which leaves the 60 ps limit at the typical
# corner in hand and lets a leaf drive up to clock_cluster_size pins.
set clock_leaf_slew 50
set clock_cluster_size 40
set macro_clock_lead 50
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set setup_margin 0
# Hold repair on global routes stops just short of zero, so ends that
# already meet narrowly get no padding. The ECO on extracted wires takes
# the last picoseconds.
set hold_margin -1
set repair_buffer BUFx2_ASAP7_75t_L
set fast_flavour *_ASAP7_75t_SL
# The delay cells are barred by the xp pattern above and freed for hold
# repair alone, since one gives the delay of two or three small buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Input port buffers whose registers miss hold become this delay cell, where
# the port's setup slack covers the extra delay with room to spare.
set port_hold_cell HB4xp67_ASAP7_75t_L
set port_hold_setup_room 60

# Static IR estimate, at the slow corner
# The technology LEF gives no resistance, so the grid takes ohms a square
# from the platform's RC per um at minimum width, and ohms a cut. M8 and M9
# have none there and take M7's.
set macro_power {fakeram_256x64 1.5e-3 fakeram7_256x32 1.0e-3}
set supply_voltage 0.63
set sheet_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing keeps a quarter of M2 and M3 in hand for pin access, and
# less on the upper layers, where detailed routing fills the tracks. The
# horizontal M4 and M6 carry the streams past the keep-out and keep only a
# twentieth, because the router left no marker where global routes overflowed
# them by single tracks at a tenth.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.05 M5 0.15 M6 0.05 M7 0.15}

# ECO on extracted wires
# Sign-off read hold at the fast corner 3.3 ps (run 9) and 4.4 ps (run 14)
# worse than the flow's session on the streams' exit buffers, where two gated
# branches of the tree meet, so the ECO aims 8 ps past zero. Setup at SS read
# 6.2 ps worse in sign-off than here on the SRAM reads of run 23. A setup
# margin of 8 ps left hold at 2.1 ps (run 25), because hold repair keeps the
# setup margin, so the repair works the worst paths further once the clock is
# met instead.
set eco_setup_margin 0
set eco_hold_margin 8

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Session setup
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs corners corner_libs threads
    set_thread_count $threads
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_timing {} {
    global platform flow_sdc dont_use fast_flavour clock_wire_layer
    read_sdc $flow_sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    hook timing
    set_dont_use [concat $dont_use [list $fast_flavour]]
}

# SLVT cells are kept for setup repair; every other step adds LVT only.
proc allow_fast_cells {allow} {
    global dont_use fast_flavour
    if {$allow} {
        unset_dont_use $fast_flavour
        set_dont_use $dont_use
    } else {
        set_dont_use $fast_flavour
    }
}

proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    hook hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
}

# Extracted wires for timing
# The extraction reaches the timer only through a SPEF file, read for each
# corner. Port budgets count from the mean clock arrival, which moves with
# the wires, so the constraints are read again after it.
proc read_extracted {name} {
    global platform results corners flow_sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $results/$name.spef
    }
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
}

proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set fast 0
    set cell_area 0.0
    set taken_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[string match CORE_SPACER $type] || [string match *FILLER* [$master getName]]} {
            continue
        }
        set taken_area [expr {$taken_area + $area}]
        if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr fast
        }
    }
    puts [format "figures %s: cells %d, cell area %.1f um2, utilization %.2f%%, SLVT %.1f%%" \
        $stage $cells $cell_area [expr {100 * $taken_area / $core_area}] [expr {100.0 * $fast / max(1, $cells)}]]
    puts [format "figures %s: setup WNS %s, TNS %s, hold WNS %s, TNS %s" $stage \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}

proc write_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
