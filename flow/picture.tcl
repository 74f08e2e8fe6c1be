# Layout pictures from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set view $::env(PICTURE_VIEW)
set supplies {Nets/Power Nets/Ground}
set options [list -display_option [list "Misc/Instances/Names" false]]

# Floorplan: macros, blockages, pins and straps
# The rails and cells fill the whole core at this size, so they are left out.
if {$view eq "floorplan"} {
    foreach control {
        Layers/M1 Layers/M2 Layers/V1 Layers/V2
        Instances/StdCells/Combinational Instances/StdCells/Sequential
        "Instances/StdCells/Clock tree/Buffer/Inverter"
        "Instances/StdCells/Clock tree/Clock gate"
        "Instances/StdCells/Buffers/Inverters/Timing opt."
        "Instances/StdCells/Buffers/Inverters/Netlist"
        "Instances/Physical/Fill cell"
    } {
        lappend options -display_option [list $control false]
    }
}

# Routes: signal and clock wires over the cells, the grid left out
if {$view eq "routes"} {
    foreach control $supplies {
        lappend options -display_option [list $control false]
    }
}

# Units: cells coloured by unit, every wire and the grid off
# The signal nets stay on with their wires hidden, since the pin markers
# are drawn with their nets.
if {$view eq "units"} {
    # Flat synthesis keeps the module path in most register and logic names.
    set units {
        {bank 0} {^banks\[0\]}
        {bank 1} {^banks\[1\]}
        {bank 2} {^banks\[2\]}
        {bank 3} {^banks\[3\]}
        {bank 4} {^banks\[4\]}
        {bank 5} {^banks\[5\]}
        {bank 6} {^banks\[6\]}
        {bank 7} {^banks\[7\]}
        {crossbar} {^u_(crossbar|response_router|work_router)}
        {streams and CRC} {^u_(write_stream|read_stream|record_queue|verify_queue|retry_controller)}
        {L2} {^u_l2_port}
        {APB} {^u_(apb_bridge|core_registers|apb_reset|core_reset)}
    }
    array set unit_of {}
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        set plain [string map {\\ ""} $name]
        set found ""
        foreach {unit pattern} $units {
            if {[regexp $pattern $plain]} {
                set found $unit
                break
            }
        }
        if {$found eq ""} {
            lappend open $inst
        } else {
            set unit_of($name) $found
        }
    }
    puts "picture: [array size unit_of] cells named by unit, [llength $open] left"

    # Buffers, remapped gates and repair cells lost the module path. Each
    # takes the unit that most of its neighbours on small signal nets have,
    # over a few rounds. Clock, reset and scan enable trees stay unassigned.
    for {set round 0} {$round < 6 && [llength $open] > 0} {incr round} {
        set still {}
        set taken {}
        foreach inst $open {
            array unset votes
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[info exists unit_of($other_name)]} {
                        incr votes($unit_of($other_name))
                    }
                }
            }
            set best ""
            set most 0
            foreach {unit count} [array get votes] {
                if {$count > $most} {
                    set best $unit
                    set most $count
                }
            }
            if {$best eq ""} {
                lappend still $inst
            } else {
                lappend taken [$inst getName] $best
            }
        }
        array set unit_of $taken
        set open $still
    }
    puts "picture: [llength $open] cells in no unit"

    # One module a unit
    # The viewer colours modules in creation order from a fixed palette, whose
    # neighbouring entries are close (three greens, two blues). Empty modules
    # take up the entries that we skip, so that neighbouring units differ.
    # The colour names are those of the viewer's palette, for the caption.
    set palette {
        1 {bank 0} orange
        2 {bank 1} gold
        3 {streams and CRC} {lime green}
        4 {bank 2} violet
        6 {bank 3} crimson
        7 crossbar cyan
        8 {bank 4} {sky blue}
        9 {bank 5} blue
        11 {bank 6} orchid
        12 L2 magenta
        18 APB {pale yellow}
        21 {bank 7} brown
        27 other navy
    }
    set next 1
    foreach {slot unit colour} $palette {
        for {} {$next < $slot} {incr next} {
            odb::dbModule_create $block "unused $next"
        }
        set module($unit) [odb::dbModule_create $block $unit]
        incr next
    }
    foreach {name unit} [array get unit_of] {
        $module($unit) addInst [$block findInst $name]
    }
    foreach inst $open {
        $module(other) addInst $inst
    }
    foreach {slot unit colour} $palette {
        puts "picture: $unit in $colour, [llength [$module($unit) getInsts]] cells"
    }

    foreach control [concat $supplies {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Instances/Physical/Fill cell"}] {
        lappend options -display_option [list $control false]
    }
    lappend options -display_option [list "Misc/Module view" true]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
