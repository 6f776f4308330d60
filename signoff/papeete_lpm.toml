include = "signoff/papeete_lpm.limits.toml"
design = "design.json"
patience = 4

# The final design is the variant postroute, written by the post-route repair of the routed base design, which reads
# sign-off's parasitics of the base variant, by -D variant=base.
[vars]
variant = "postroute"

[files]
synth = "build/flow/results/asap7/papeete_lpm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/papeete_lpm/$variant/6_final.odb"
gds = "build/flow/results/asap7/papeete_lpm/$variant/6_final.gds"

# Both speed grades keep the pins, outline and supply straps of release 1.1's base revision, as written to the pin file
# by make pin-file.
[frozen]
start = "flow/pins/papeete_lpm.pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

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
from = ["u_ring.payload_count*", "u_ring.payload_occurred*", "u_ring.payload_issued*", "u_ring.payload_completed*"]
reason = "the payload is loaded only when a request starts and is held until the acknowledge returns, so the ring takes it when its synchronized request is high"
