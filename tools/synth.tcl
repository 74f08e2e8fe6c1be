# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC KIT_DIR [PARAMETER=VALUE ..]
set parameters [lassign $argv out_dir file_list sdc_file kit_dir]
set top metadata_unit
file mkdir $out_dir $out_dir/reports

proc read_list {path} {
    set words {}
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        regsub {(//|#).*$} $line {} line
        lappend words {*}$line
    }
    close $channel
    return $words
}

set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 8) : 8}]

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach group {SIMPLE INVBUF AO OA SEQ} {
    foreach flavour {LVT SLVT} {
        set tag [expr {$group eq "SEQ" ? "220123" : $group eq "INVBUF" ? "220122" : "211120"}]
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_$tag.$suffix
    }
}
read_liberty {*}[read_list $kit_dir/lib.list]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[read_list $kit_dir/lef.list]
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, and the falling-edge and asynchronous flops have no
# place in this design. Scan flops and clock gates come only from later steps
# or from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Both lockstep copies of each bank compute the same function, and their delay
# registers are equal to the primary's by construction, so every register is
# kept under its source name to stop sequential merging from removing the check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set includes {}
foreach word [read_list $file_list] {
    if {[string match +incdir+* $word]} {
        lappend includes {*}[lrange [split $word +] 2 end]
    } else {
        lappend sources $word
    }
}
set options {}
foreach folder $includes { lappend options -include $folder }
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the tree must not be charged to the ports here.
set_clock_latency 0 [all_clocks]

# Clock gates
# The RTL instantiates its ICGs through clock_gate; some are enabled all the
# time, which synthesis would otherwise replace by a plain clock wire.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} { set_dont_touch $gates }

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/reports/registers.tsv

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -format end > $out_dir/reports/worst_ends.txt
report_checks -path_count 3 > $out_dir/reports/worst_paths.txt
report_check_types > $out_dir/reports/design_rules.txt

# Cell count and threshold mix
set cells 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set summary [open $out_dir/reports/summary.txt w]
puts $summary "standard cells $cells"
puts $summary "macros [llength [get_cells -filter {is_macro == true}]]"
puts $summary [format "area %.1f um2, macros included" $area]
puts $summary [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "worst setup slack %.1f ps, ideal clocks and wires by fanout" [worst_slack]]
close $summary
