# Papeete-LPM

Papeete-LPM is the eBPF longest-prefix-match map engine of a 2x400G SmartNIC. It takes one lookup per clock on a 64-bit
key in one of four maps, walks a stride-4 tree-bitmap trie through sixteen pipelined levels, each with its own 256x64
node bank, reads the value from two 2048x39 result banks, and returns it 53 cycles later. The map-management core
changes the tries by copy-on-write commits on an update port and learns through an 8-bit epoch when replaced nodes may
be reused. A register ring at 250 MHz carries status, error counters and epochs. The block is hardened flat in ASAP7 at
943 ps (1.06 GHz) as an L-shaped macro whose northeast quarter is left to the packet buffer.

![Final layout of run 05](runs/images/run05_layout.png)

The picture shows the routed database of run 05: node banks and result banks in grey, flops in orange, other cells
in blue. The notch is empty on every layer.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, RTL freeze) and the flow goes from a clean
checkout to GDS with `make signoff`, which also runs the whole `signoff` and the project's own checks. The first full
pass (run 05) met setup in both modes at every corner and passed structure, equivalence, crossings, placement, grid,
antennas, DRC on the sampled windows, LVS, power and IR drop. Its misses and their fixes are in the run record, and
every item that still fails stands in `signoff/pending` with its figure. A `make signoff` build with the trunk and
those fixes (run 07) routed with no violation and passed placement, grid, LVS, electrical and corners, but the trunk
had given its buffers the names of their nets, which stopped every check that reads the final netlist. That is
fixed, and a whole run on the current commit is still to come. Run 08 then moved the tree's leaf buffers to their
registers, which cuts the register clock pins over 60 ps in the global-route estimate from 140 to 18.

| Target (from the requirements) | Measured | Run |
|---|---|---|
| Core clock 943 ps at SS with 5% OCV, setup | met in `func` and `shift` at SS, TT and FF | run 05 |
| Hold at FF | −15.5 ps at `u_result.u_bank1` write data (bank clock late), 12 endpoints; the trunk puts that bank 22.5 ps ahead (run 07, tree step) | run 05 |
| Latency 53 cycles request to result | 53 (`bench_result_latency_cycles`) | run 05 |
| One lookup per clock less one slot per node write | 0 lost slots (`bench_lost_lookup_slots`) | run 05 |
| 3 cycles per level | 3 by construction (R, C, D) | RTL |
| SLVT at most 32% of cells | 7.9% of 34,165 cells on the final database (`make check-vt-final`) | run 05 |
| Outline L, 1.3:1, 53% start | 275.616 x 211.680 um box (1.30:1), frozen; 52.6% of the L at placement | run 05 |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch on the final database | run 05 |
| Signals on M2 to M7, M8 and M9 for the grid | no signal wire above M7, supply pins on M9 | run 05 |
| Static IR drop at most 3% per rail | 1.19% (7.5 mV) at 136 mW (`signoff` ir) | run 05 |
| Size about 50,000 cells | 27,755 cells at synthesis with `LEVELS` = 16, the largest allowed | run 05 |
| Routing | 0 overflow; 8 M4 spacing errors at stacked banks, which now stand 0.864 um apart (not yet confirmed) | run 05 |
| Clock edges at register clock pins | 75.7 ps at TT on one leaf, against sign-off's 60 ps; leaf buffers now move to their registers (run 08, not yet confirmed) | run 05 |

## Use

The project needs the machine's tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Rumur (`apt-get install rumur`, for `make model` only) and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/papeete_lpm.toml --only lock,design,bench,coverage,mutants` |
| `make sim` | The eleven testbench runs in Verilator, outside `signoff` |
| `make model` | The two Murphi models of the update protocol (outside CI) |
| `make place` | Synthesis, floorplan and global placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | The floorplan and scan check on the placed database, and `check-floorplan-selftest` on a broken copy |
| `make scan-sim` | A shift through all seventeen chains of the placed netlist |
| `make four-state` | A four-state Icarus run of the synthesized netlist: no control output unknown after reset |
| `make check-vt` | The SLVT share of the placed database |
| `make route` | The flow from synthesis to GDS in `build/flow` |
| `make signoff` | From an empty `build/flow` to GDS, then the whole `signoff run` (with `--record`) and the own checks on the final database: floorplan and scan (placed and final), SLVT share, scan shift on the final netlist, four-state reset on the final netlist, each with its run on a broken input |
| `make pictures` | The final layout and the global-route congestion map as PNG files in `build/images` |

The targets that `signoff` does not measure are held by the project's own checks, each with a run on a broken
input that must fail: the SLVT share, the outline, utilization, notch, pin edges, routing layers and scan chains
(`check-floorplan`), a shift through every chain of the final netlist and a four-state reset run of the final netlist.
The SDC sets no slew limit on clock paths, so no clock-slew measurement of the project's own is needed; `signoff`'s
clocks check reads the slew at every register clock pin at each corner.

CI (`.ci/run`) runs `make ci`: the test command, the flow through global placement, the early sign-off run, the
floorplan, Vt and four-state checks, and for each of the project's own checks a run on a broken input that must fail.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | The testbench, the reference model and the Murphi models |
| `flow/` | ORFS configuration, hooks and the SDC of each mode |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, verification, protocol models and the design review |
| `runs/` | The run table and the run records |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
