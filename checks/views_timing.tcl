# Flat timing at the ports that the views check compares with the timing model

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set out $::env(CHECK_OUT)

set corner_libs(typical) [string map {_SS_ _TT_} $corner_libs(slow)]
set corners [list $corner]
read_libraries
read_db $results/6_final.odb
read_spef -corner $corner $views/${design}_$corner.spef
read_sdc $views/${design}_model.sdc
set_propagated_clock [all_clocks]

# Ports by interface, APB on pclk and the rest on clk
set ports {
    client0_req_valid {client2_req_addr[20]} client3_req_ready {client1_rsp_data[7]}
    compressor0_valid {compressor1_data[100]} compressor0_ready decompressor1_ready {decompressor0_data[200]}
    fabric_write0_ready {fabric_write1_data[5]} fabric_read1_valid {fabric_read0_data[77]}
    l2_rsp_valid {l2_rsp_data[64]} l2_req_valid {l2_req_addr[10]}
    apb_psel {apb_pwdata[3]} apb_pready {apb_prdata[5]}
    {fault_lockstep[3]} fault_uncorrectable
}

# Each port is timed from or to the ideal clock edge at its clock pin, with
# no delay outside, no driver and no load, which are the table corners of
# the model's arcs. The model leaves clock uncertainty to the top, and the
# top derates the model's delay arcs but not its checks, so uncertainty is
# taken out here and outputs are timed without the derate.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set channel [open $out.new w]
foreach name $ports {
    set port [get_ports $name]
    set clock [expr {[string match apb_* $name] ? "pclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock $port
        foreach edge {rise fall} {
            set setup [find_timing_paths -${edge}_from $port -path_delay max -sort_by_slack -group_path_count 1]
            set hold [find_timing_paths -${edge}_from $port -path_delay min -sort_by_slack -group_path_count 1]
            if {[llength $setup] == 0 || [llength $hold] == 0} {
                puts $channel "$name\tinput\t$edge\tnone\tnone"
                continue
            }
            set setup_slack [get_property [lindex $setup 0] slack]
            set hold_slack [get_property [lindex $hold 0] slack]
            puts $channel [format "%s\tinput\t%s\t%.2f\t%.2f" $name $edge \
                [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
        }
    }
}
unset_timing_derate
foreach name $ports {
    set port [get_ports $name]
    set clock [expr {[string match apb_* $name] ? "pclk" : "clk"}]
    if {[get_property $port direction] eq "output"} {
        set_output_delay 0 -clock $clock $port
        set_load 0 $port
        foreach edge {rise fall} {
            set late [find_timing_paths -${edge}_to $port -path_delay max -sort_by_slack -group_path_count 1]
            set early [find_timing_paths -${edge}_to $port -path_delay min -sort_by_slack -group_path_count 1]
            if {[llength $late] == 0 || [llength $early] == 0} {
                puts $channel "$name\toutput\t$edge\tnone\tnone"
                continue
            }
            puts $channel [format "%s\toutput\t%s\t%.2f\t%.2f" $name $edge \
                [get_property [lindex $late 0] arrival] [get_property [lindex $early 0] arrival]]
        }
    }
}
close $channel
file rename -force $out.new $out
