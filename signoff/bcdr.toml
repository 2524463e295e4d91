include = ["signoff/bcdr.limits.toml", "signoff/bcdr.power.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"
layout = "eco"
flow = "build/flow"

# the signed-off layout is the ECO variant's final database
[files]
synth = "$flow/results/asap7/bcdr/$variant/1_2_yosys.v"
odb = "$flow/results/asap7/bcdr/$layout/6_final.odb"
gds = "$flow/results/asap7/bcdr/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_register_file.acknowledge_toggle"]
reason = "Each toggle passes through a two-stage sync_2ff in the receiving domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage_n", "u_ring_reset_sync.second_stage_n"]
modes = ["func"]
reason = "Each domain's registered reset passes through a two-stage sync_2ff in the other domain."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "The request fields are held until the acknowledge and loaded under the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data", "u_register_file.response_error"]
reason = "The response is held from the acknowledge toggle on, a window read's data from one core edge after it, and sampled under the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset pin is asserted asynchronously and feeds only its own reset_sync."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and chained after global placement."
