include = "signoff/papeete_lpm.limits.toml"
design = "build/poison/src/design.json"
patience = 4

# The poison revision as a metal-only change of the signed-off base database: spare cells and the entry gates' tied
# inputs are rewired, and only the nets that the change connects are routed again. Its sources are the base sources
# with the patches of eco/ applied to a copy (make poison-src), and its netlist for equivalence is that copy
# synthesized with the base settings (make poison-synth).
[vars]
variant = "poison_metal"

[files]
synth = "build/flow/results/asap7/papeete_lpm/poison/1_2_yosys.v"
odb = "build/flow/results/asap7/papeete_lpm/$variant/6_final.odb"
gds = "build/flow/results/asap7/papeete_lpm/$variant/6_final.gds"

# Every cell, fill included, stays where the base revision put it, and the clock tree keeps its cells, places and
# sinks. The spare flops that the change uses were sinks of their leaves in the base revision already.
[frozen]
start = "build/flow/results/asap7/papeete_lpm/postroute/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that the change connects (build/poison_metal/changed_nets.txt: 318 on release 1.1's base, 321 on release
# 1.3's in run 48) and the held nets whose wires cover the only access to a spare pin, which the router releases
# (build/poison_metal/released_nets.txt: 3 in run 48). The bound is release 1.1's, 318 nets and eight released ones.
[[goal]]
figure = "nets_rerouted"
max = 326
[[mode]]
name = "func"
sdc = ["flow/sdc/papeete_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/papeete_lpm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["up_cmd[64]", "up_cmd[65]", "up_cmd[66]", "up_cmd[67]", "up_cmd[68]", "up_cmd[69]", "up_cmd[70]", "up_cmd[71]", "up_cmd[72]", "up_cmd[73]", "up_cmd[92]"]
reason = "reserved bits of the update command, written as zero by firmware and read by no logic"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin is asynchronous and reaches only the two-flop synchronizer of its own domain"


[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "the four-phase request and acknowledge between core_clk and ring_clk, each behind an lpm_sync of two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.payload_count*", "u_ring.payload_occurred*", "u_ring.payload_issued*", "u_ring.payload_completed*", "spare_ring_payload_flop"]
reason = "the payload is loaded only when a request starts and is held until the acknowledge returns, so the ring takes it when its synchronized request is high"
