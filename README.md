# Papeete-LPM

Papeete-LPM is the eBPF longest-prefix-match map engine of a 2x400G SmartNIC. It takes one lookup per clock on a 64-bit
key in one of four maps, walks a stride-4 tree-bitmap trie through sixteen pipelined levels, each with its own 256x64
node bank, reads the value from two 2048x39 result banks, and returns it 53 cycles later. The map-management core
changes the tries by copy-on-write commits on an update port and learns through an 8-bit epoch when replaced nodes may
be reused. A register ring at 250 MHz carries status, error counters and epochs. The block is hardened flat in ASAP7 at
943 ps (1.06 GHz) as an L-shaped macro whose northeast quarter is left to the packet buffer.

![Final layout of run 11](runs/images/run11_layout.png)

The picture shows the final database of run 11: node banks and result banks in grey, flops in orange, other cells
in blue. The notch is empty on every layer.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, RTL freeze). `make signoff` of the
current flow (run 11) goes from a clean checkout to GDS, applies the scripted timing repair on the routed database, and runs
the whole `signoff` in both modes and the project's own checks. Every check passed but `slack`: hold misses by
5.8 ps at SS and 2.5 ps at TT and FF on two scan inputs, whose first registers are clocked 30 ps or more after the
mean arrival that the input delay counts from. The post-route repair mends such misses only by swapping threshold voltages, since
its routing of new cells stopped with DRT-1231 (run 10). Run 09 found static IR drop on VDD of 3.25% on one rail
under a bank row that the core straps did not reach; the bank grid's smaller halo fixed it (1.18% in run 11). The
miss stands in `signoff/pending` with its figure.

| Target (from the requirements, and sign-off's own bars) | Measured | Run |
|---|---|---|
| Core clock 943 ps at SS with 5% OCV, setup | met in `func` and `shift` at SS, TT and FF: +59.8 ps at SS | run 11 |
| Hold at every corner | **-5.8 ps at SS, -2.5 at TT and FF** on two scan inputs (`scan_in[4]`, `scan_in[13]`); every other endpoint met | run 11 |
| Latency 53 cycles request to result | 53 (`bench_result_latency_cycles`) | run 11 |
| One lookup per clock less one slot per node write | 0 lost slots (`bench_lost_lookup_slots`) | run 11 |
| 3 cycles per level | 3 by construction (R, C, D) | RTL |
| SLVT at most 32% of cells | 7.8% of 34,271 cells on the final database (`make check-vt-final`) | run 11 |
| Outline L, 1.3:1, 53% start | 275.616 x 211.680 um box (1.30:1), frozen; 52.6% of the L at placement | run 11 |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch on the final database | run 11 |
| Signals on M2 to M7, M8 and M9 for the grid | no signal wire above M7, supply pins on M9 | run 11 |
| Static IR drop at most 3% per rail | 1.18% on VDD (7.5 mV), 1.49% on VSS, at 136.5 mW (`signoff` ir); run 09 read 3.25% on VDD before the grid fix | run 11 |
| Size about 50,000 cells | 27,737 cells at synthesis with `LEVELS` = 16, the largest allowed; 34,271 placed | run 11 |
| Routing | 0 overflow, 0 violations after detailed routing, 0 rule errors in sign-off | run 11 |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 43.5 ps, none over | run 11 |
| Port registers near the mean clock arrival, sign-off's 47.15 ps for `core_clk` | 21.6 ps at SS, none of 269 over | run 11 |

The banks' Liberty views are typical only, so timing through the banks, power and IR drop are estimates.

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
| `make route` | The flow from synthesis to GDS in `build/flow` (variant `base`) |
| `make postroute-repair` | Timing repair on the routed `base` design: `signoff run --only parasitics` extracts it, `flow/scripts/postroute_repair.tcl` swaps threshold voltages where sign-off's parasitics show a hold miss or a slow clock edge (and, with `REPAIR_ADD_CELLS=1`, adds or resizes cells and routes their nets again), and the flow writes the final report and GDS of the variant `postroute`, which is the design that sign-off reads |
| `make signoff` | From an empty `build/flow` to GDS, the post-route repair, then the whole `signoff run` (with `--record`) and the own checks on the final database: floorplan and scan (placed and final), SLVT share, scan shift on the final netlist, four-state reset on the final netlist, each with its run on a broken input |
| `make handoff` | The hand-off views of the final design in `build/handoff/base`, each read back (see below) |
| `make pictures` | The final layout and the global-route congestion map as PNG files in `build/images` |

`make handoff` writes the views of the final design into `build/handoff/base` and reads each one back: the GDS, a LEF
abstract, timing models at SS, TT and FF, the logical netlist `papeete_lpm.v` (no fill, tap or decap cells) and the
physical `papeete_lpm_physical.v` (with them and their supply connections), sign-off's SPEF of each corner, and the SDC
of modes func and shift as sign-off reads them, written at SS in ps and fF. The timing models are of mode func. Each
is written in a session with only its own corner loaded, with that corner's parasitics and without the input driving
cell, because with several corners loaded the fast model gets the slow clock-to-output. The abstract blocks M1 to M9
over the L and leaves the notch free, and gives VDD and VSS on M9. Another revision sets `HANDOFF_REVISION` and its
own database, GDS and netlist, or its flow variant. In run 11 the target took 13 minutes, 4.6 of them in sign-off's
extraction.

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
