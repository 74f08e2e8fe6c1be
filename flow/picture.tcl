# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# Views
# The rails and cells fill the whole core at this size, so the floorplan
# view leaves them out and shows macros, blockages, pins and straps.
set options {}
if {$::env(PICTURE_VIEW) eq "floorplan"} {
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
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
