# Papeete-LPM

Papeete-LPM is the eBPF longest-prefix-match map engine of a 2x400G SmartNIC. It takes one lookup per clock on a 64-bit
key in one of four maps, walks a stride-4 tree-bitmap trie through sixteen pipelined levels, each with its own 256x64
node bank, reads the value from two 2048x39 result banks, and returns it 53 cycles later. The map-management core
changes the tries by copy-on-write commits on an update port and learns through an 8-bit epoch when replaced nodes may
be reused. A register ring at 250 MHz carries status, error counters and epochs. The block is hardened flat in ASAP7 at
943 ps (1.06 GHz) as an L-shaped macro whose northeast quarter is left to the packet buffer, and since release 1.2
also at 833 ps (1.2 GHz) in the same footprint.

![Final layout of run 48](runs/images/run48_layout.png)

The picture shows the final base database of the 1.06 GHz grade in run 48: node banks and result banks in grey,
flops in orange, other cells in blue. The notch is empty on every layer.

## Release 1.3

Release 1.3 mends the counting of core events. Each event count that the core hands to the ring is now 32 bits,
as wide as its counter, with a flag per error kind that sets its status bit, so every event made while the ring takes
no transfer (a ring reset of any length) is counted exactly once and no status bit is lost (see the interface note,
Events from the core). Both grades are laid out again with it, and both revisions of each are signed off.

| Level | What it is | Built and signed off | Release sign-off |
|---|---|---|---|
| `papeete_lpm` | the 1.06 GHz base revision with the 32-bit event counts; pins from the pin file of release 1.1 | run 48, `make signoff` of f4f7f24 in a clean clone from an empty build folder: every check passed but `crossings` (27 passed), whose configuration did not yet list the payload's new error flags; every own check passed, views read back | run 51: `signoff run --release` with the corrected configuration on run 48's database, `SIGNOFF PASS papeete_lpm` (30 passed) |
| `papeete_lpm_poison` | the poison change in spare cells of that base, metal only | run 48, the same `make signoff`: every check passed but `crossings` (27 passed), for the same reason; 123 spare cells rewired, 324 nets routed again (321 connected, 3 released); every own check passed, clock arrivals compared, views read back | run 52: `signoff run --release` with the corrected configuration on run 48's poison database, `SIGNOFF PASS papeete_lpm_poison` (30 passed) |
| `papeete_lpm_1200` | the same RTL at 833 ps, whose post-route repair now repairs hold again after routing its own cells | run 53, `make signoff GRADE=1200` of 050127e in a clean clone from an empty build folder, taken up again from the post-route repair at 22d918f after its first base sign-off missed the hold goal (+1.4 ps at FF): `SIGNOFF PASS papeete_lpm_1200` (28 passed), every own check passed, views read back | run 54: `signoff run --release` on run 53's database, `SIGNOFF PASS papeete_lpm_1200` (30 passed) |
| `papeete_lpm_1200_poison` | the poison change on the grade's base, metal only, with three spare cells in series in front of the payload flop's D | run 53, the poison part again at 99090e4 (`make signoff-revisions GRADE=1200`) on the same base, after the change without them missed hold there (−11.8 ps at FF): `SIGNOFF PASS papeete_lpm_1200_poison` (28 passed); 126 spare cells rewired, 321 nets routed again, none released; every own check passed, clock arrivals compared, views read back | run 55: `signoff run --release` on run 53's poison database, `SIGNOFF PASS papeete_lpm_1200_poison` (30 passed) |

### Targets of the 1.06 GHz grade

Every target of the requirements and every bar of `signoff` is met by both revisions of the 1.06 GHz grade. Figures
are from run 48's sign-off and the release sign-offs of runs 51 and 52.

| Target (from the requirements, and sign-off's own bars) | Base (run 48) | Poison (run 48) |
|---|---|---|
| Core clock 943 ps, setup at SS with 5% OCV, mode func | +63.7 ps at SS, +183.2 at TT, +222.7 at FF | +44.8 ps at SS, +183.4 at TT, +222.0 at FF |
| Scan shift at 100 MHz, setup, mode shift | +804.4 ps at SS, +835.7 at TT, +851.5 at FF | the same |
| Hold at every corner, both modes | +25.1 ps at SS, +14.4 at TT, +3.8 at FF | +25.1 ps at SS, +14.3 at TT, +3.8 at FF |
| Ring clock 4 ns, setup uncertainty 120 ps | in the setup figures above | in the setup figures above |
| Lookup input 425 ps, result output 380 ps, update and completion 470 ps, ring 1.8 ns each way | the constraints of both modes; `sdc` passed and every path meets them | the same |
| Port registers near the mean clock arrival, sign-off's 47.15 ps for `core_clk` | 26.2 ps at SS, none of 271 over | 26.3 ps at SS, none of 271 over |
| Latency 53 cycles request to result | 53 | 53 |
| One lookup per clock less one slot per node write | 0 lost slots | 0 lost slots |
| Workload reads every bank | at least 3,653 reads per bank | at least 3,780 reads per bank |
| Events during a ring reset of any length counted exactly once | `+test=reset_crossing`: 256 and 300 lookups in one long ring reset, every counter exact and `STATUS` 05h | the same, and `+test=poison`: 256 poisoned lookups in one, `NODE_FAILED` 256 and `STATUS` 12h |
| SLVT at most 32% of cells | 5.2% of 35,181 cells | the same cells |
| Outline L, about 1.3:1, frozen box | 275.616 x 211.680 um (1.30:1), die area 58,342 um²; `frozen` against the pin file: 0 changes to ports, pins, pin order, outline, M8, V8 and M9 | the same (`frozen` against the base: 0 changes) |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch; the pins of release 1.1 | the same |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | the same |
| Static IR drop at most 3% per rail | 1.02% on VDD (6.43 mV), 1.15% on VSS (7.25 mV), at 136.4 mW | 1.02% on VDD (6.44 mV), 1.15% on VSS (7.26 mV), at 136.5 mW |
| DRC | 0 router violations; the deck found no error beyond a stock block's in its sample | the same |
| LVS | passed | passed |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 38.1 ps | 46.4 ps |
| Size about 50,000 cells | 30,467 cells at synthesis; 35,181 placed | the base's cells |
| Metal-only change: no cell added, removed, resized or moved; `base_layers` and clock tree kept | - | 0 of each; 324 nets rerouted (at most 326); `frozen` 9 of 9, clock tree kept; clock arrivals moved at most 3.25 ps (0.05 ps at a bank) |
| Equivalence with the RTL | proved against the synthesized RTL (8,163 registers, 116 outputs) | proved against the resynthesized changed RTL (8,169 registers, 116 outputs) |
| Bench, coverage, mutants | 11 bench runs pass on RTL (`bench` 15 of 15) and `gatesim` 22 of 22 at gate level; lines 413 of 413 and branches 112 of 112; mutants 30 of 30 in run 48 and 29 of 30 in run 51 (mutant 17 proved equivalent in one and not in the other), 20 of 20 in control logic | 12 bench runs pass on RTL, `poison` among them (`bench` 16 of 16), and `gatesim` 24 of 24; lines 423 of 423 and branches 112 of 112; mutants 30 of 30 and 20 of 20 (runs 48 and 52) |

### Targets of the 1.2 GHz grade

Every target of the requirements at the grade's period, every bar of `signoff` and the grade's locked limits are met
by both revisions of the 1.2 GHz grade. Figures are from run 53's sign-offs and the release sign-offs of runs 54 and
55.

| Target (from the requirements and the grade's limits, and sign-off's own bars) | Base (run 53) | Poison (run 53) |
|---|---|---|
| Core clock 833 ps, setup at SS with 5% OCV, mode func | +35.6 ps at SS, +157.9 at TT, +191.2 at FF | +35.7 ps at SS, +157.2 at TT, +190.1 at FF |
| Scan shift at 100 MHz, setup, mode shift | +740.5 ps at SS, +770.3 at TT, +786.0 at FF | the same |
| Hold at every corner, both modes, goal at least +6 ps | +15.3 ps at SS, +13.8 at TT, +8.8 at FF | +15.2 ps at SS, +14.3 at TT, +9.0 at FF; the payload flop's D +27.2 ps at FF |
| Ring clock 4 ns, setup uncertainty 120 ps | in the setup figures above | in the setup figures above |
| Port budgets in the same shares of the period: lookup input 376 ps, result output 336 ps, update and completion 416 ps, ring 1.8 ns each way; every bound 833 ps | the constraints of both modes; `sdc` passed and every path meets them | the same |
| Port registers near the mean clock arrival, sign-off's 41.65 ps for `core_clk` | 29.6 ps at SS, none of 271 over | 29.6 ps at SS, none of 271 over |
| Latency 53 cycles request to result | 53 | 53 |
| One lookup per clock less one slot per node write | 0 lost slots | 0 lost slots |
| Workload reads every bank | at least 3,669 reads per bank | at least 3,356 reads per bank |
| Events during a ring reset of any length counted exactly once | `+test=reset_crossing` at 833 ps: 256 and 300 lookups in one long ring reset, every counter exact and `STATUS` 05h | the same, and `+test=poison`: 256 poisoned lookups in one, `NODE_FAILED` 256 and `STATUS` 12h |
| SLVT at most 32% of cells | 5.7% of 35,250 cells | the same cells |
| Outline L, about 1.3:1, frozen box | 275.616 x 211.680 um (1.30:1), die area 58,342 um²; `frozen` against the pin file: 0 changes to ports, pins, pin order, outline, M8, V8 and M9 | the same (`frozen` against the base: 0 changes) |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch; the pins of release 1.1 | the same |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | the same |
| Static IR drop at most 3% per rail | 1.74% on VDD (11.0 mV), 1.55% on VSS (9.76 mV), at 154.2 mW | 1.74% on VDD (11.0 mV), 1.55% on VSS (9.76 mV), at 153.9 mW |
| DRC | 0 router violations; the deck found no error beyond a stock block's in its sample | the same |
| LVS | passed | passed |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 40.3 ps | 40.3 ps |
| Size about 50,000 cells | 30,467 cells at synthesis; 35,250 placed | the base's cells |
| Metal-only change: no cell added, removed, resized or moved; `base_layers` and clock tree kept | - | 0 of each; 321 nets rerouted (at most 325); `frozen` 9 of 9, clock tree kept; clock arrivals moved at most 1.51 ps (0.32 ps at a bank) |
| Equivalence with the RTL | proved against the synthesized RTL (8,166 registers, 116 outputs) | proved against the resynthesized changed RTL (8,170 registers, 116 outputs) |
| Bench at 833 ps, coverage, mutants | 11 bench runs pass on RTL (`bench` 15 of 15) and `gatesim` 22 of 22 at gate level; lines 413 of 413 and branches 112 of 112; mutants 30 of 30 and 20 of 20 (runs 53 and 54) | 12 bench runs pass on RTL, `poison` among them (`bench` 16 of 16), and `gatesim` 24 of 24; lines 423 of 423 and branches 112 of 112; mutants 30 of 30 and 20 of 20 (runs 53 and 55) |

### What changed from 1.2

- The ring unit's event counts are 32 bits with an error flag per kind, and the poison flag follows the same rule
  (`rtl/lpm_ring.sv`, `eco/rtl.patch`). The bench's `+test=reset_crossing` ends with two long ring resets and the
  poison bench's `+test=poison` with a long ring reset of poisoned lookups; all three failed on the 8-bit RTL at both
  grades.
- Equivalence counts 247 more registers (8,163 against 7,916), and synthesis 2,509 more cells (30,467). The 185 tap
  nets (all bits of the five 32-bit counts among them) are marked in the floorplan's first hook, before its removal
  of dead logic.
- The 1.06 GHz grade takes its pins from the pin file, as the 1.2 GHz grade does (`flow/scripts/pins_from_file.tcl`).
  Its own pin placement would have moved 165 of the 384 pins of the new netlist.
- The sign-off configurations list the payload's error flags with the payload's crossing.
- The new layout of the 1.06 GHz grade has +3.8 ps of hold at FF (release 1.2: +0.03 ps) and a port-register
  spread of 26.2 ps at SS (45.7 ps), with setup at +63.7 ps at SS (+42.5 ps).
- CI simulates both revisions of both grades at RTL (see Use).
- The 1.2 GHz grade's tree hook gives a port register that arrives more than 26 ps before the mean a clock buffer of
  its own (run 49 had `u_result.rs_valid_q` 48.6 ps early; run 53 has 29.6 ps at most), and the grade's repairs swap
  no pins (`SKIP_PIN_SWAP`), since a pin swap on a `dont_touch` tap net stopped global route with ODB-0372 in run 50,
  a known issue of the tool.
- The grade's post-route repair works in rounds. After the first round's cells are routed, each later round extracts
  the design again and adds cells wherever hold is under 7 ps, until a round changes no wire (run 53: the routing of
  the first round's hold buffers had left `u_ingress.slot_key[16]` at +1.4 ps at FF). `make signoff-revisions` takes
  a run up again from the repaired base.
- At the grade, the poison change puts the ring cluster's spare HB1, buffer and second AND2 in series in front of the
  payload flop's D (`POISON_PAYLOAD_DELAY`), because that flop is clocked up to 59 ps after the pending flop at FF.
  The 1.06 GHz grade's change does not use them.
- The integration notes give release 1.3's figures of both grades.

### Open in release 1.3

- The 1.06 GHz grade's repairs still swap pins. Its flow made no such move in run 48, but nothing keeps it from the
  ODB-0372 stop in a later flow of changed inputs.
- At the 1.2 GHz grade the repair after global route still ends 19.2 ps short of its 30 ps setup margin on the 32-bit
  counts' carry paths from the core reset (runs 50 and 53). The routed layout keeps +35.6 ps at SS (run 53), and the
  worst setup path at sign-off is a result bank's read data, whose timing view is typical only.
- Run 53 is not one `make signoff` from an empty build folder. Its flow up to the first post-route round ran from
  050127e; the later repair rounds ran at 22d918f and the poison change at 99090e4, on the same databases. The flow
  inputs of the earlier stages did not change between those commits.
- Run 48's own `signoff run` of both revisions failed `crossings`, because the configuration at f4f7f24 did not list
  the payload's error flags; the release sign-offs of runs 51 and 52 ran with the corrected configuration on run 48's
  databases. No `make signoff` of the 1.06 GHz grade from the corrected configuration has run.
- `flow/scripts/pins.tcl`, the 1.06 GHz grade's pin hook up to release 1.2, is read by no stage; it ran last at
  bf2f790. The grade's `flow/postroute/papeete_lpm_1200_hold_extra.tsv` is still read by the grade's post-route
  repair but was made from the sign-off tables of runs 41 and 42, of release 1.2's layout. It cannot name the poison
  change's new paths into spare flops, whose D is tied low in the base, such as the one that failed in run 53.
- The DRC deck ran on sign-off's sample of windows only.

## Release 1.2

Release 1.2 (bf2f790) is of the RTL before the 32-bit event counts. It adds a 1.2 GHz speed grade of the same RTL, spare cells, tap nets and entry gates, pin-compatible with
release 1.1: `papeete_lpm_1200` and its metal-only poison revision `papeete_lpm_1200_poison`, with `core_clk` at
833 ps in mode func (see the specification, Speed grade 1.2 GHz). `make GRADE=1200 ...` builds and judges the grade
under `build/grade1200`; without `GRADE` every target is that of the 1.06 GHz grade, whose flow inputs and stage keys
did not change. Both grades' base configurations compare ports, pins, pin order, outline and the supply grid on M8, V8
and M9 with the pin file written once from release 1.1's final base database (`frozen`).

| Level | What it is | Built and signed off | Release sign-off |
|---|---|---|---|
| `papeete_lpm` | the 1.06 GHz base revision, as released in 1.1 | run 45, `make signoff` of dc06173 in a clean clone from an empty build folder: `SIGNOFF PASS papeete_lpm` (28 passed; `lock` and `record` do not apply in a clone), `frozen` 7 of 7 against the pin file, every own check passed, views read back; the flow and its databases equal run 37's (release 1.1) byte for byte | run 47: `signoff run --release` with the pin comparison, `SIGNOFF PASS papeete_lpm` (30 passed); release 1.1's was run 31 |
| `papeete_lpm_poison` | the 1.06 GHz poison revision, as released in 1.1 | run 45, the same `make signoff`: `SIGNOFF PASS papeete_lpm_poison` (28 passed, the same two not applicable), every own check passed, views read back; run 37's routing sessions and wires | run 36 (release 1.1); not run again with the poison bench's new reset sweep |
| `papeete_lpm_1200` | the same RTL, spares and pins at 833 ps: the grade's constraints, flow settings and post-route repair (see the specification, Speed grade 1.2 GHz) | run 44, `make signoff GRADE=1200` of f6a900b in a clean clone from an empty build folder: `SIGNOFF PASS papeete_lpm_1200` (28 passed; `lock` and `record` do not apply in a clone), every own check passed, views read back | run 44: `signoff run --release`, `SIGNOFF PASS papeete_lpm_1200` (30 passed) |
| `papeete_lpm_1200_poison` | release 1.1's poison change in the grade base's spare cells, metal only: no cell added, removed, resized or moved, 319 nets routed again (317 whose pins change and 2 held nets that the first routing session named) | run 44, the same `make signoff GRADE=1200`: `SIGNOFF PASS papeete_lpm_1200_poison` (28 passed, the same two not applicable), every own check passed, clock arrivals compared, views read back | run 44: `signoff run --release`, `SIGNOFF PASS papeete_lpm_1200_poison` (30 passed); run 46, again with the grade's own bound on rerouted nets (325): `SIGNOFF PASS papeete_lpm_1200_poison` (30 passed, 319 nets) |

Run 44 built both revisions in one `make signoff GRADE=1200` from 16:43 to 22:18 (5 h 35 min), with the flow and the routing sessions at eight threads; for its first 2 h 20 min it shared the machine with another routing run. Its databases equal those of the runs that closed the grade step by step: the flow is run 39's byte
for byte, the repaired base run 43's, and the poison revision has run 42's wires with run 43's one extra swap.

Run 45 built the 1.06 GHz grade's two revisions in one `make signoff` of dc06173 in a clean clone from an empty build
folder, from 22:51 to 04:15 (5 h 24 min), with its pin comparison and `make pins-selftest`: the flow, the repaired base,
the poison change's routing sessions and wires, the sign-off figures and the hand-off views repeat run 37's (see its
record for the few differences).

### Targets of the 1.2 GHz grade

Every target of the requirements at the grade's period, every bar of `signoff` and the grade's locked limits are met
by both revisions. Figures are run 44's.

| Target (from the requirements and the grade's limits, and sign-off's own bars) | Base (run 44) | Poison (run 44) |
|---|---|---|
| Core clock 833 ps, setup at SS with 5% OCV, mode func | +44.4 ps at SS, +159.0 at TT, +195.0 at FF (output paths included) | +47.7 ps at SS, +160.4 at TT, +195.9 at FF |
| Scan shift at 100 MHz, setup, mode shift | +744.6 ps at SS, +773.0 at TT, +787.9 at FF | the same |
| Hold at every corner, both modes, goal at least +6 ps | +14.7 ps at SS, +14.7 at TT, +9.0 at FF | +14.4 ps at SS, +14.0 at TT, +9.0 at FF |
| Ring clock 4 ns, setup uncertainty 120 ps | in the setup figures above | in the setup figures above |
| Port budgets in the same shares of the period: lookup input 376 ps, result output 336 ps, update and completion 416 ps, ring 1.8 ns each way; every bound 833 ps | the constraints of both modes; `sdc` passed and every path meets them | the same |
| Port registers near the mean clock arrival, sign-off's 41.65 ps for `core_clk` | 29.5 ps at SS, none of 270 over | 29.6 ps at SS, none of 270 over |
| Latency 53 cycles request to result | 53 | 53 |
| One lookup per clock less one slot per node write | 0 lost slots | 0 lost slots |
| Workload reads every bank | at least 3,669 reads per bank | at least 3,356 reads per bank |
| SLVT at most 32% of cells | 9.3% of 32,944 cells | the same cells |
| Outline L, about 1.3:1, frozen box | 275.616 x 211.680 um (1.30:1), die area 58,342 um²; `frozen` against the pin file: 0 changes to ports, pins, pin order, outline, M8, V8 and M9 | the same (`frozen` against the base: 0 changes) |
| Utilization over the L | 52.7% of the L's 43,757 um² (own floorplan check) | the same cells in the same places |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch; the pins of release 1.1 | the same |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | the same |
| Static IR drop at most 3% per rail | 1.14% on VDD (7.19 mV), 1.30% on VSS (8.20 mV), at 154.4 mW | 1.14% on VDD (7.18 mV), 1.30% on VSS (8.19 mV), at 154.0 mW |
| DRC | 0 router violations; the deck found no error beyond a stock block's in its sample | the same |
| LVS | passed | passed |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 39.3 ps | 39.3 ps |
| Size about 50,000 cells | 27,958 cells at synthesis; 32,944 placed | the base's cells |
| Metal-only change: no cell added, removed, resized or moved; `base_layers` and clock tree kept | - | 0 of each; 319 nets rerouted (at most 325, the grade's 317 connected nets and at most eight released ones; run 46); `frozen` 9 of 9, clock tree kept; clock arrivals moved at most 0.53 ps (0.34 ps at a bank) |
| Equivalence with the RTL | proved against the synthesized RTL (7,916 registers, 116 outputs) | proved against the resynthesized changed RTL (7,923 registers, 116 outputs) |
| Bench at 833 ps, coverage, mutants | 11 bench runs pass on RTL (`bench` 15 of 15), and `gatesim` 22 of 22 at gate level; lines and branches 100%; mutants 29 of 30 and 20 of 20 | 12 bench runs pass on RTL, `poison` among them (`bench` 16 of 16), and `gatesim` 24 of 24; lines and branches 100%; mutants 29 of 30 and 20 of 20 |

### What changed from 1.1

- A second grade, not a change of the first: the 1.06 GHz grade's flow inputs and stage keys are those of release
  1.1, and its configuration only gained the pin comparison (runs 40, 45 and 47).
- The first measurement (run 38): sign-off's timing of release 1.1's final databases at 833 ps failed on the core
  reset into five clock-gate enables (−64.6 ps) and on `scan_in[0]` (−13.5 ps), with a port-register spread of
  45.7 ps, and the poison change cost the reset's endpoints 28 to 38 ps. That sized the grade's flow settings: the
  core reset's paths closed 45 ps inside the period once the tree is built, 30 ps of setup repair margin, 15 ps of
  extra flow hold margin on the scan inputs, and a step after the tree that gives back balance buffers of late
  port-register branches (port-register spread 29.5 ps at SS against 41.65).
- The pin file of release 1.1 (`make pin-file`, `flow/pins/papeete_lpm.pins.def`): 384 pins and 408 rectangles equal
  to release 1.1's hand-off LEF; the grade places its pins from it, and `make pins-selftest` shows `frozen` failing on
  a moved pin.
- The grade's post-route repair adds its own delay cells in front of an endpoint that `repair_timing` leaves under
  the hold margin (run 41), and repairs the endpoints from which the poison change took hold on a candidate base that
  much above the margin (`make hold-extra`, `flow/postroute/papeete_lpm_1200_hold_extra.tsv`: one scan hop in level 4,
  7 ps; runs 42 and 43).
- The bench at 833 ps for both grade revisions, a poison bench whose reset sweep reaches past the delivery bound at
  either period, and the four-state run at the grade's period.
- CI builds the grade through global placement and runs its early sign-off beside the 1.06 GHz grade's checks.

### Open in release 1.2

- The 1.06 GHz grade's poison revision had no release sign-off in release 1.2. Its configuration is release 1.1's
  (run 36), but the poison bench's core reset sweep is now derived from the delivery bound (60 steps at 943 ps);
  run 45's whole sign-off ran it and passed.
- Hold at FF in the 1.06 GHz grade's base revision stays at +0.03 ps on one endpoint (+0.08 ps in its poison
  revision), as released in 1.1, with no margin for flat chip timing; the +6 ps goal and the post-route delay cells
  are the 1.2 GHz grade's only.
- The port-register spread of the 1.06 GHz grade stays at 45.7 ps at SS against 47.15 ps (release 1.1).
- CI builds the grade only through global placement and its early sign-off; the grade's routing, repair and poison
  change run only in `make signoff GRADE=1200` (5 h 35 min in run 44, partly beside another routing run).
- The DRC deck ran on sign-off's sample of windows in every run, as in release 1.1; the rest of the layout was not
  checked by the deck.

## Release 1.1

Release 1.1 adds spare cells to the base revision and makes the poison revision a metal-only change on it, the form
that the change would take if the node format were approved after the base masks. Both revisions are signed off.

| Revision | What it is | Built and signed off | Release sign-off |
|---|---|---|---|
| base | the block with 19 spare clusters (361 cells, 44 of them scan flops in the chains), 65 tap nets kept through synthesis and 128 entry gates ahead of the walk registers (see the specification, Spare cells and metal-only changes) | run 37, `make signoff` of 9d12210 in a clean clone from an empty build folder: `SIGNOFF PASS papeete_lpm` (27 passed), every own check passed, views read back; 96 of its 97 sign-off figures equal run 29's (efd9cc7) and the other is a run time | run 31: `SIGNOFF PASS papeete_lpm`, 29 passed |
| poison | the poison change in 123 spare cells and the entry gates' tied inputs: no cell added, removed, moved or resized, 321 nets routed again (318 whose pins change and 3 held nets that the first routing session's remaining violations named, released and routed with them), every other wire held | the same run 37: `SIGNOFF PASS papeete_lpm_poison` (28 passed), every own check passed, views read back; the routing sessions and figures equal run 34's, the poison part of `make signoff` on a copy of run 29's base build | run 36: `SIGNOFF PASS papeete_lpm_poison`, 30 passed |

Run 37 built both revisions in one `make signoff` from an empty build folder, in a clean clone of 9d12210, in
4 hours 51 minutes (the flow and the routing sessions at eight threads). 9d12210 is the tagged commit (`v1.1`,
3f16d8c) with one change to the make file: `make signoff` runs the stages that do not read each other side by side, which changes no input of any stage. The release
sign-off runs 31 and 36 ran on runs 29 and 34, whose figures run 37 repeated.

### Targets

Every target of the requirements and every bar of `signoff` is met by both revisions. The base figures are run 29's,
the poison figures run 34's; run 37 gave the same figures for both.

| Target (from the requirements, and sign-off's own bars) | Base (run 29) | Poison (run 34) |
|---|---|---|
| Core clock 943 ps, setup at SS with 5% OCV, mode func | +42.5 ps at SS, +165.8 at TT, +218.9 at FF | +39.3 ps at SS, +165.8 at TT, +219.8 at FF |
| Scan shift at 100 MHz, setup, mode shift | +811.7 ps at SS, +840.1 at TT, +855.1 at FF | the same |
| Hold at every corner, both modes | +17.3 ps at SS, +10.1 at TT, +0.03 at FF | +17.3 ps at SS, +10.1 at TT, +0.08 at FF |
| Ring clock 4 ns, setup uncertainty 120 ps | in the setup figures above | in the setup figures above |
| Lookup input 425 ps, result output 380 ps, update and completion 470 ps, ring 1.8 ns each way | the constraints of both modes; `sdc` passed and every path meets them | the same |
| Port registers near the mean clock arrival, sign-off's 47.15 ps for `core_clk` | 45.7 ps at SS, none of 269 over | 45.7 ps at SS, none of 269 over |
| Latency 53 cycles request to result | 53 | 53 |
| One lookup per clock less one slot per node write | 0 lost slots | 0 lost slots |
| Workload reads every bank (release 1.0 review) | at least 3,653 reads per bank | at least 3,780 reads per bank |
| 3 cycles per level | 3 by construction (R, C, D) | the same |
| SLVT at most 32% of cells | 9.1% of 33,268 cells | the same cells |
| Outline L, about 1.3:1, 53% start, frozen box | 275.616 x 211.680 um (1.30:1), die area 58,342 um² (goal at most 58,343) | the same (`frozen` outline: 0 changes) |
| Utilization over the L | 52.7% of the L's 43,757 um² (own floorplan check) | the same cells in the same places |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch | the same (`frozen` ports, pins and pin order: 0 changes) |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | the same (`frozen` M8, V8 and M9: 0 changes) |
| Static IR drop at most 3% per rail | 1.10% on VDD (6.96 mV), 1.15% on VSS (7.25 mV), at 136.7 mW | 1.11% on VDD (6.97 mV), 1.15% on VSS (7.26 mV), at 136.8 mW |
| DRC | 0 router violations; the deck found no error beyond a stock block's in its sample | the same |
| LVS | passed | passed |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 33.9 ps | 34.1 ps |
| Size about 50,000 cells | 27,958 cells at synthesis; 33,268 placed | the base's cells |
| Metal-only change: no cell added, removed, resized or moved; `base_layers` and clock tree kept | - | 0 of each; 321 nets rerouted (at most 326); clock arrivals moved at most 0.48 ps |
| Equivalence with the RTL | proved against the synthesized RTL (7,916 registers, 116 outputs) | proved against the resynthesized changed RTL (7,923 registers, 116 outputs) |
| Bench, coverage, mutants | lines and branches 100%; mutants 29 of 30 and 20 of 20 | lines and branches 100%; mutants 29 of 30 and 20 of 20 |

### What changed from 1.0

- Spare cells, tap nets and entry gates in the base revision. Against release 1.0 (run 17) the base has 221 more
  synthesized cells and 947 more placed ones, 1.3 ps less setup at SS, and hold at FF fell from +5.0 to +0.03 ps on
  `u_result.word_t[17]` into result bank 1, through cells that are all RVT already (run 26's record). The
  port-register spread grew from 25.1 to 45.7 ps at SS. Several pins moved with the placement; the integration notes
  give their new extents.
- The poison revision is a metal-only change instead of 1.0's ECO of 237 added cells and about 1,500 rerouted nets.
  Its routing holds every wire that the change does not connect: held as special wiring, the router applies no rule
  that starts from a held wire's corner or line end, so the held nets near the new wires (corner to corner or at a
  line end, `flow/scripts/eco_near.py`, the router's patches included) are read as `FIXED` in the next session, which
  keeps the wires of the nets that came near nothing. Runs 29, 33 and 34 were the three attempts: run 29 measured
  corners only and failed on five violations, run 33 missed the router's patches and failed on one, run 34 passed.
- The findings of the release 1.0 review are closed: the workload reads every node bank and both result banks and
  fails on an unread one; the three surviving mutants are killed by a first-cycle check after long core resets or
  proved unable to reach a port; NODE_FAILED and STATUS are checked at the same ring take; the specification's
  constraints section accounts for each of the 11 exceptions, and the shift-mode cut that covered 495 endpoints now
  covers its one synchronizer; the post-route repair judges scan inputs with sign-off's constraints; every figure of
  the integration notes names its run.
- The hand-off read-back compares the physical and logical netlists cell by cell (run 35).

### Open in release 1.1

- Hold at FF in the base revision is +0.03 ps on one endpoint (+0.08 ps in the poison revision), which leaves no
  margin for flat chip timing (the integration notes, Clocks). The post-route repair's cell tier, which could add a
  delay cell there, is off.
- The port-register spread of `core_clk` is 45.7 ps at SS against sign-off's 47.15 ps.
- The DRC deck ran on sign-off's sample of 124 of 616 windows; the rest of the layout was not checked by the deck.
- The metal-only routing takes 20 to 30 minutes per session however few nets it routes, because the router's first
  pass sweeps the whole die; run 34's six sessions took 2 hours 35 minutes at eight threads.
- `make poison-metal-signoff` run twice side by side races on `make poison-src`; run 34 ran its own checks one by
  one beside the sign-off run to avoid it.
- `make integration-figures` derives the supply voltage from rounded figures, so its block current reads 217.1 mA
  where 136.68 mW at 0.63 V gives 217.0 mA.

`make signoff` builds the metal-only poison revision, and `signoff/papeete_lpm_poison.toml` is its configuration.
The all-layer ECO of release 1.0 stays buildable with `make poison-eco poison-signoff` and
`signoff/papeete_lpm_poison_all_layers.toml`.

## Release 1.0

Release 1.0 is two revisions of the block, base and poison, and both are signed off. `make signoff` of commit
4a3e531 built both from an empty build folder, with their hand-off views, in 4 hours 17 minutes (run 20). The release
sign-off, `signoff run --release`, passed on each revision's final database (runs 22 and 24), in the main checkout
beside the locked limits.

| Revision | What it is | `make signoff` (run 20) | Release sign-off |
|---|---|---|---|
| base | the block as planned; RTL frozen (see the specification, RTL freeze) | `SIGNOFF PASS papeete_lpm` (27 passed), every own check passed | run 22: `SIGNOFF PASS papeete_lpm`, 29 passed |
| poison | the functional ECO on the base revision's final database: a lookup that reads a node with bit 51 set fails as uncorrectable, and `STATUS[4]` reports it (see the interface note, Poison revision) | `SIGNOFF PASS papeete_lpm_poison` (28 passed), every own check passed, 0 placed cells moved | run 24: `SIGNOFF PASS papeete_lpm_poison`, 30 passed (on run 21's database) |

Release 1.0 is commit a03987e, tagged `v1.0`; the commits after it only name it. Its RTL, patches, flow, constraints
and sign-off configuration are those of 4a3e531. The commits between the two add the poison revision's recorded
figures to `runs/signoff.csv`, change records, documents, comments (the flow's incremental-routing library among them)
and the picture scripts, and move the own checks' two broken inputs to `tests/cases/`. CI passed on the release
commit. `signoff/pending` is empty, so nothing is open. What the checks leave out is listed under Known limits below.

Run 20 rebuilt the base revision to the same final database as run 17, and its poison ECO at eight threads gave the
same database as run 21's at four threads (equal DEF checksums in both cases). Runs 17 and 21 have the records with
the layout pictures and the ECO's picture of its changed area.

### Targets

Every target of the requirements and every bar of `signoff` is met by both revisions. The base figures are those of
runs 17 and 22 (equal), the poison figures those of run 21.

| Target (from the requirements, and sign-off's own bars) | Base (run 17) | Poison (run 21) |
|---|---|---|
| Core clock 943 ps, setup at SS with 5% OCV, mode func | +43.8 ps at SS, +180.0 at TT, +245.2 at FF | +37.2 ps at SS, +179.7 at TT, +247.1 at FF |
| Scan shift at 100 MHz, setup, mode shift (capture and the `scan_en` tree included) | +818.7 ps at SS, +845.8 at TT, +859.2 at FF | the same |
| Hold at every corner, both modes | +11.3 ps at SS, +9.3 at TT, +5.0 at FF | +12.4 ps at SS, +9.5 at TT, +4.4 at FF |
| Ring clock 4 ns, setup uncertainty 120 ps | in the setup figures above | in the setup figures above |
| Lookup input 425 ps, result output 380 ps, update and completion 470 ps, ring 1.8 ns each way | input and output delays from the mean clock arrival in both modes' constraints; `sdc` passed (no budget easier than the specification's) and every path meets them | the same constraints; `sdc` passed |
| Port registers near the mean clock arrival, sign-off's 47.15 ps for `core_clk` | 25.1 ps at SS, none of 271 over | 25.6 ps at SS, none of 271 over |
| Latency 53 cycles request to result | 53 (`bench_result_latency_cycles`) | 53 |
| One lookup per clock less one slot per node write | 0 lost slots (`bench_lost_lookup_slots`) | 0 lost slots |
| 3 cycles per level | 3 by construction (R, C, D) | the same |
| SLVT at most 32% of cells | 8.3% of 32,321 cells (`make check-vt-final`) | 8.3% of 32,558 cells |
| Outline L, about 1.3:1, 53% start, frozen box | 275.616 x 211.680 um (1.30:1), die area 58,342 um² (goal at most 58,343) | the same (`frozen` outline: 0 changes) |
| Utilization over the L | 52.6% of the L's 43,757 um² at placement (own floorplan check) | the base placement and 237 cells (cell area 5,425.4 um² against 5,392.5) |
| Pins on their edges, notch empty | all 382 pins on their edges, nothing in the notch | the same (`frozen` ports, pins and pin order: 0 changes; own check 0 failures) |
| Signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, none above M7, supply pins on M9 | the same (`frozen` M8, V8 and M9: 0 changes) |
| Static IR drop at most 3% per rail | 1.04% on VDD (6.53 mV), 1.15% on VSS (7.25 mV), at 136.3 mW | 1.04% on VDD (6.55 mV), 1.15% on VSS (7.26 mV), at 136.5 mW |
| DRC | 0 violations after detailed routing; the deck found no error beyond a stock block's | the same |
| LVS | passed: 0 opens, 0 shorts, every port labelled | passed |
| Clock edges at register and bank clock pins, sign-off's 60 ps at TT | 38.1 ps, none over | 38.1 ps, none over |
| Size about 50,000 cells | 27,737 cells at synthesis with `LEVELS` = 16, the largest allowed; 32,321 placed | 28,146 at synthesis; 32,558 placed |
| ECO: at most 300 placed cells move; macros, pins, grid and clock tree kept | - | 0 moved, 237 added, 0 resized or removed; `frozen` passed with the 22 new flops on existing clock leaves |
| Equivalence with the RTL | proved against the synthesized RTL | proved against the resynthesized changed RTL (7,903 registers, 116 outputs) |
| Bench, coverage, mutants | 11 runs pass on RTL and gate level; lines and branches 100%; mutants 28 of 30 and 19 of 20 | 12 runs pass on RTL and gate level; 100%; mutants 28 of 30 and 19 of 20 (29 of 30 in run 21, see Known limits) |

### Known limits

- The banks' Liberty views are typical only, so timing through the banks, power and IR drop are estimates.
- The DRC deck ran on `signoff`'s sample of 124 of 616 windows in every run; the rest was not checked by the deck.
  Antennas are not judged, because the kit has no antenna rules. LVS traces the GDS's metal and vias to the cell
  pins; the kit has no LVS deck and no device was extracted.
- Equivalence compares only with `scan_en` low, and 149 (base) and 150 (poison) of about 25,200 compare points rest
  on 20,000 random cycles instead of a proof.
- In mode shift, hold between the two clocks is not checked; the tester must mask captures across them (see the
  integration notes, Scan).
- Mutants that survive, within the bars: three in the base bench (two reset constants overwritten a cycle after reset
  and one clock-gate enable term, none observable at the ports). The poison bench has the same three in runs 20, 23
  and 24; in run 21 the prover found one of them (a reset constant of `control_r`) equivalent, so that run reports
  two.
- No bench check reads `NODE_FAILED` at the same ring edge as `STATUS[1]` and `STATUS[4]` (design review, F1).
- The poison revision's workload never reads result bank 1 (run 23). The base bench prints no reads per bank, so the
  base workload was not checked for this. Sign-off gives that bank 2.982 mW against bank 0's 2.988 mW (run 22),
  because the fakeram's power hardly follows its reads.
- The requirements' size of about 50,000 cells does not fit the architecture: 27,737 cells at `LEVELS` = 16.
- The ECO adds 237 cells, not the requirements' estimate of about 50 gates, because the layout keeps no internal net
  to tap and every next state is rebuilt from register outputs. Its detailed routing changed the wires of about
  1,000 nets beside the 340 that it freed (run 21).
- The post-route repair session reads the flow's constraints, so it reports the scan inputs 25 ps worse than sign-off.
- The `scan_en` window in the integration notes is derived from run 11's clock latencies, not run 17's.

## Use

The project needs the machine's tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Rumur (`apt-get install rumur`, for `make model` only) and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/papeete_lpm.toml --only lock,design,bench,coverage,mutants` |
| `GRADE=1200` | With any target: the 1.2 GHz grade (`signoff/papeete_lpm_1200.toml`, `flow/config_1200.mk`, the grade's SDC), built under `build/grade1200` |
| `make pin-file`, `make pin-file-compare`, `make pins-selftest`, `make pins-from-file-test` | The pin file of release 1.1 written from a final base database, its comparison with the hand-off LEF, the `frozen` check on a database with one pin moved, which must fail, and the grade's pin hook on a placed database |
| `make design-grade GRADE=1200`, `make design-grade-check GRADE=1200` | `design_1200.json`, a generated file, written from `design.json` by `scripts/grade_design.py`, and the check that the committed file equals it (with `design-grade-selftest` on broken copies) |
| `make poison-metal-trial GRADE=1200` | The poison change and its first routing session on a candidate base, with sign-off's timing of the result (not a sign-off of the poison revision) |
| `make sim` | The eleven testbench runs in Verilator, outside `signoff` |
| `make model` | The two Murphi models of the update protocol (outside CI) |
| `make place` | Synthesis, floorplan and global placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | The floorplan and scan check on the placed database, and `check-floorplan-selftest` on a broken copy |
| `make scan-sim` | A shift through all seventeen chains of the placed netlist |
| `make four-state` | A four-state Icarus run of the synthesized netlist: no control output unknown after reset |
| `make check-vt` | The SLVT share of the placed database |
| `make route` | The flow from synthesis to GDS in `build/flow` (variant `base`) |
| `make postroute-repair` | Timing repair on the routed `base` design: `signoff run --only parasitics` extracts it, `flow/scripts/postroute_repair.tcl` swaps threshold voltages where sign-off's parasitics show a hold miss or a slow clock edge (and, with `REPAIR_ADD_CELLS=1`, adds or resizes cells and routes their nets again, then extracts and repairs the result in further rounds, with cells, wherever hold is under 7 ps, until a round changes no wire), and the flow writes the final report and GDS of the variant `postroute`, which is the design that sign-off reads |
| `make hold-extra GRADE=1200` | Writes `flow/postroute/papeete_lpm_1200_hold_extra.tsv` with `scripts/poison_hold_losses.py` from the sign-off folders of a base revision and its poison revision (`HOLD_EXTRA_BASE`, `HOLD_EXTRA_POISON`, `HOLD_EXTRA_NOTE`): each endpoint that the poison change leaves under 9 ps of hold and the ps that it lost, which the base revision's post-route repair adds to its margin there |
| `make hold-extra-test` | `tests/postroute/hold_losses_test.py`: the generator of `make hold-extra` on small tables that the test writes (it must list the one endpoint that lost hold under the aim, with its loss rounded up, and fail on a missing table, a table without hold rows and an endpoint timed only in the poison revision), and the format of the grade's committed table; CI runs it with the grade. With the loss rounded to the nearest ps instead, it failed |
| `make signoff` | Both revisions from an empty `build/flow`: the base revision to GDS, the post-route repair, the whole `signoff run` (with `--record`), the own checks on the final database (floorplan, spares and scan, placed and final; SLVT share; scan shift and four-state reset on the final netlist; each with its run on a broken input) and the hand-off views; then the poison revision as a metal-only change on that database (`make poison-metal-eco`), its sign-off, own checks, clock-arrival comparison and views. Stages that do not read each other run side by side (the poison synthesis beside the base flow; the base sign-off, checks and views beside the ECO's routing sessions on `SIGNOFF_BESIDE_CORES`, 6; the poison sign-off on `SIGNOFF_ALONE_CORES`, 13, with its own checks beside it), with logs in `build/signoff-logs`; the flow and the routing sessions keep their fixed eight threads. `make signoff-revisions` runs the part from the repaired base onwards, to take a run up again once only its later stages changed |
| `make poison-src` | The poison revision's sources: a copy of `rtl`, `model`, `tb`, `tests` and `design.json` in `build/poison/src` with the patches of `eco/` applied |
| `make poison-test` | The poison revision's functional checks, part of CI at each grade: `make poison-src`, then `signoff run signoff/papeete_lpm_poison.toml --only lock,design,bench,coverage,mutants` |
| `make poison-synth` | Synthesis of the changed RTL (variant `poison`), the netlist that equivalence compares the poison revision with |
| `make poison-metal-eco` | The poison change in spare cells on the base revision's final database (variant `poison_metal`): `flow/scripts/poison_metal_eco.tcl` rewires spares, tap nets and the entry gates' tied inputs and lists every net whose pins change, `flow/scripts/eco_route.py` routes those nets with every other wire held: a first session holds them all as special wiring, and a second one routes the change again with the held nets near its wires (corner to corner or at a line end, `flow/scripts/eco_near.py`) read as `FIXED`, so that the corner and end-of-line rules apply to them too, and with the held nets that cover a spare pin released; it fails if a `FIXED` wire changed, and up to eight such sessions follow while new wires come near special wiring, each keeping the wires of the nets that came near nothing and routing the others afresh, `flow/scripts/eco_apply.py` writes their wires into the changed database, then the final report and GDS |
| `make poison-metal-signoff` | The whole `signoff run` of `signoff/papeete_lpm_poison.toml` (metal-only: `base_layers` kept, no cell added, removed, resized or moved) and the own checks on the poison revision's final database |
| `make poison-metal-arrivals` | The late clock arrival at SS at every register and bank clock pin of both revisions, with their own sign-off parasitics, and the largest change |
| `make poison-metal-picture` | The metal-only change over the dimmed base layout, as `build/images/poison_metal.png`: every net whose wire changed |
| `make poison-eco`, `make poison-signoff` | The all-layer poison ECO of release 1.0 (`flow/scripts/poison_eco.tcl`, variant `poison`) and its sign-off with `signoff/papeete_lpm_poison_all_layers.toml`, kept as the fallback |
| `make poison-logic` | The all-layer ECO's edits without routing in a scratch variant, and `signoff` equivalence against the changed RTL |
| `make handoff` | The hand-off views of the final design in `build/handoff/base`, each read back (see below), and `handoff-physical-selftest`, the physical netlist's read-back on a copy without one flop, which must fail |
| `make poison-picture` | The all-layer ECO's change over the dimmed base layout, as `build/images/poison_eco.png`: added, moved and resized cells and every net whose wire changed, with their counts |
| `make pictures` | The final layout and the global-route congestion map as PNG files in `build/images` |
| `make eco-near-test` | The metal-only routing's measurement of held wiring near new wiring (`flow/scripts/eco_near.py`) on run 29's two geometries that sign-off failed, on run 33's patch (read from its DEF statement) and on cases beyond the rules' reach |
| `make integration-figures` | The measured figures of the integration notes from a final database and its sign-off folder (`INTEGRATION_ODB`, `INTEGRATION_SIGNOFF`, `INTEGRATION_OUT`): outline, pins, clock latency per corner in sessions of one corner, flops and chains, and sign-off's slack, power and drop |

`make handoff` writes the views of the final design into `build/handoff/base` and reads each one back: the GDS, a LEF
abstract, timing models at SS, TT and FF, the logical netlist `papeete_lpm.v` (no fill, tap or decap cells) and the
physical `papeete_lpm_physical.v` (with them and their supply connections), sign-off's SPEF of each corner, and the SDC
of modes func and shift as sign-off reads them, written at SS in ps and fF. The timing models are of mode func. Each
is written in a session with only its own corner loaded, with that corner's parasitics and without the input driving
cell, because with several corners loaded the fast model gets the slow clock-to-output. The read-back compares the
physical netlist with the logical one cell by cell, leaving out fill, tap and decap cells. The abstract blocks M1 to M9
over the L and leaves the notch free, and gives VDD and VSS on M9. `make signoff` builds the views of both revisions,
the poison revision's in `build/handoff/poison` with `make handoff HANDOFF_REVISION=poison
HANDOFF_VARIANT=poison_metal HANDOFF_PARASITICS=build/signoff/papeete_lpm_poison`, which takes the parasitics that its
sign-off run extracted. The
views are never committed. In run 20 the base revision's views took 5 minutes with sign-off's parasitics at hand.

The targets that `signoff` does not measure are held by the project's own checks, each with a run on a broken
input that must fail: the SLVT share, the outline, utilization, notch, pin edges, routing layers and scan chains
(`check-floorplan`), a shift through every chain of the final netlist and a four-state reset run of the final netlist.
The SDC sets no slew limit on clock paths, so no clock-slew measurement of the project's own is needed; `signoff`'s
clocks check reads the slew at every register clock pin at each corner.

CI (`.ci/run`) runs `make ci`: the test command, the poison revision's functional checks (`make poison-test`: its
sources built from the patches of `eco/`, then `lock`, `design`, bench, coverage and mutants), the flow through global
placement, the early sign-off run, the floorplan, Vt and four-state checks, for each of the project's own checks a run
on a broken input that must fail, and `make eco-near-test`, the metal-only routing's near measurement on run 29's two
missed geometries, run 33's missed patch and cases beyond reach. Beside these, CI runs the 1.2 GHz grade's test
command and `make poison-test`, its flow through global placement, its early sign-off run, its floorplan and Vt
checks, the pin hook's test and the check of `design_1200.json` (log in `build/grade1200/ci.log`). So each landing
builds and simulates both revisions of both grades at RTL; the gate-level bench (`gatesim`), the layout and the
poison change in metal run only in `make signoff`.
CI took 12 minutes at 0eb6bd4 in a clean clone with an empty HOME on an otherwise idle machine (19 minutes 47 seconds
at c8c1f89 beside a routing session and a sign-off run).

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
