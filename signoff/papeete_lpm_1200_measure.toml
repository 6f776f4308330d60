include = "signoff/papeete_lpm_1200.limits.toml"
design = "design_1200.json"
patience = 4

# A scratch configuration for the grade's first measurement: sign-off's timing of an earlier release's final
# database under the grade's limits and constraints, run with --only and its own --out. The database is the 1.06 GHz
# grade's, so every check but timing is left to that grade's own configurations. -D build=... names the build folder
# that holds it and -D variant=postroute (base) or poison_metal (poison revision) the database.
[vars]
build = "build"
variant = "postroute"

[files]
synth = "$build/flow/results/asap7/papeete_lpm/base/1_2_yosys.v"
odb = "$build/flow/results/asap7/papeete_lpm/$variant/6_final.odb"
gds = "$build/flow/results/asap7/papeete_lpm/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/papeete_lpm_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/papeete_lpm_1200_shift.sdc"]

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
from = ["u_ring.payload_count*", "u_ring.payload_issued*", "u_ring.payload_completed*", "spare_ring_payload_flop"]
reason = "the payload is loaded only when a request starts and is held until the acknowledge returns, so the ring takes it when its synchronized request is high"
