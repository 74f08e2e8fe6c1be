include = "signoff/metadata_unit.limits.toml"
design = "design.json"
patience = 8

[vars]
synth = "build/synth/metadata_unit.v"
layout = "build/layout"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/metadata_unit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
stages = 3
reason = "outside resets, asserted and released at any time; each enters the three-stage reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
reason = "APB request level into the core through the request synchronizer of the core registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge$*"]
reason = "core acknowledge level back to the APB side through the acknowledge synchronizer of the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[2]$*"]
reason = "core reset state seen by the APB side through the bridge's core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address*", "u_apb_bridge.request_write*", "u_apb_bridge.request_data*"]
reason = "held request fields, read in the core only while the synchronized request is high and not yet acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data*"]
reason = "held read data, taken into prdata only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Directed runs of the service bounds, with the bound probes bound in
[[extra_bench]]
top = "metadata_unit_tb"
files = ["model/metadata_model.sv", "tb/metadata_bench_pkg.sv", "tb/metadata_tests.sv", "tb/metadata_unit_tb.sv", "tb/schedule_probes.sv"]
plusargs = ["+test=starved_record", "+test=tag_churn", "+test=late_worst", "+test=starved_retry", "+test=victim_churn", "+test=workload +streams_in_step=4", "+test=late_chain", "+test=record_order", "+test=mark_raw_race", "+test=mark_raw_queued", "+test=queued_update", "+test=queued_second", "+test=raw_guard_wait", "+test=workload +clean_lines", "+test=update_after_mark", "+test=mark_slot_reuse", "+test=mark_retry_update", "+test=mark_land_update", "+test=workload +raw_misses"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "client*_req_addr[0]", "client*_req_addr[1]", "client*_req_addr[2]", "client*_req_addr[3]", "client*_req_addr[4]", "client*_req_addr[5]", "client*_req_addr[6]", "client*_req_addr[7]"]
reason = "APB addresses are word aligned and a tile address ignores its byte offset, as the interface specification states"
