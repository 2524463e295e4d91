include = ["signoff/bcdr.limits.toml", "signoff/bcdr.power.toml"]
design = "eco/lock_qualification.json"
patience = 4

[vars]
flow = "build/flow"

# release 1.1: the lock qualification ECO on the final database of release 1.0
[files]
synth = "$flow/results/asap7/bcdr/lock_qualification/1_2_yosys.v"
odb = "$flow/results/asap7/bcdr/lock_qualification/6_final.odb"
gds = "$flow/results/asap7/bcdr/lock_qualification/6_final.gds"

[frozen]
start = "$flow/results/asap7/bcdr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.1 changes the lock rule of the burst report by one gate on the routed database of release 1.0, so the macro stays a drop-in replacement."

# the plan: one OR2 next to its load, its input and output nets and the
# decode that loses a load routed again, nothing moved
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 4
max = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# clock-domain crossings, as for release 1.0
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
reason = "The response is held from the acknowledge toggle on and sampled under the synchronized acknowledge."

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
