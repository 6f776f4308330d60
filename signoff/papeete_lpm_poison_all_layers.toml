include = "signoff/papeete_lpm.limits.toml"
design = "build/poison/src/design.json"
patience = 4

# The poison revision of release 1.0, the all-layer ECO on the signed-off base database, kept buildable as the
# fallback of the metal-only change (signoff/papeete_lpm_poison.toml). Its sources are the base sources with
# the patches of eco/ applied to a copy (make poison-src), and its netlist for equivalence is that copy synthesized
# with the base settings (make poison-synth).
[vars]
variant = "poison"

[files]
synth = "build/flow/results/asap7/papeete_lpm/poison/1_2_yosys.v"
odb = "build/flow/results/asap7/papeete_lpm/$variant/6_final.odb"
gds = "build/flow/results/asap7/papeete_lpm/$variant/6_final.gds"

# The ECO starts from the base revision's final database. Placement is not kept, since legalization may move start
# cells, and the goal on cells_moved bounds the moves instead. M8, V8 and M9 carry only the power grid.
[frozen]
start = "build/flow/results/asap7/papeete_lpm/postroute/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["g_level*.u_level.poison_c*", "u_result.poisoned_*", "u_ring.poison_pending*", "u_ring.payload_poison*", "u_ring.status[4]*"]
reason = "the new registers of the poison revision, each a sink added to an existing clock leaf net; no clock buffer or gate is added, moved or resized"

[[goal]]
figure = "cells_moved"
max = 300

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
from = ["u_ring.payload_count*", "u_ring.payload_occurred*", "u_ring.payload_issued*", "u_ring.payload_completed*", "u_ring.payload_poison*"]
reason = "the payload is loaded only when a request starts and is held until the acknowledge returns, so the ring takes it when its synchronized request is high"
