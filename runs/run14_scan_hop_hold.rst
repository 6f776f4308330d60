Runs 14 to 16: hold buffers on the scan hops
============================================

The flow's hold repair (``HOLD_SLACK_MARGIN`` = 10 ps) put about 4,100 hold buffers into the design after the tree,
most of them between the QN of one scan flop and the SI of the next. We looked for the cause on run 11's database
after the tree and then tried three changes to the scan stitching. A clone of commit f15e535 was first run with
``make grt NUM_CORES=4`` as the baseline, and then once for each change, which the make files restart at the stage
whose hook changed. The commits after f15e535 change only comments in the flow's constraints, so the baseline stands
for the current flow. Detailed routing, extraction and ``signoff`` were not run on any of them.

Every figure of the runs was read the same way from the databases after the tree step (``4_cts.odb``) and after
global routing (``5_1_grt.odb``): both corners, the flow's constraints, ``set_wire_rc -clock -layer M5``, placement
parasitics after the tree, and parasitics of a fresh global route after global routing, as
``scripts/measure_tree.tcl`` does, with the constraints read again once the tree has parasitics, as the post-tree
hook does. The scripts that read them are not part of the repository. Hold buffers are the cells named ``hold*``
(``HB4xp67_ASAP7_75t_R`` from the repair after the tree, ``BUFx2_ASAP7_75t_R`` from the one at global route). Each
is classed by the pins that it finally drives through other hold buffers: an SI pin, an inverter (a register copy,
``QN`` to an inverter to ``D``), a D pin or other logic.

Cause
-----

The slack of every scan hop without its buffers was read on run 11's ``4_cts.odb``, with the hold buffers taken out
in the session and each SI pin joined to its driver again. Each hop is classed by where its two flops hang on the
tree: the leaf buffer that drives the clock pin, the clock gate above it (or none for an ungated flop), and the tap.
The effective skew is the capture flop's late clock arrival less the launch flop's early one, less the clock
reconvergence credit, so that the hold slack is the data delay less the hold time, the 8 ps uncertainty and that
skew.

.. list-table:: Scan hops of run 11 after the tree, hold buffers removed
   :header-rows: 1

   * - Launch and capture flop
     - Hops
     - Hops that got buffers
     - Under 10 ps
     - Under 0 ps
     - Slack at FF, median (ps)
     - Effective skew at FF, median (ps)
   * - on one leaf buffer
     - 3,598
     - 0
     - 0
     - 0
     - 16.8
     - 0.1
   * - on two leaves of one clock gate
     - 1,216
     - 39
     - 34
     - 1
     - 14.6
     - 3.0
   * - on two clock gates of one tap
     - 2,656
     - 2,234
     - 2,233
     - 622
     - 3.0
     - 13.8
   * - on two taps
     - 394
     - 380
     - 380
     - 363
     - −12.9
     - 31.6

The other 17 SI pins are the first flops of the chains. The hop itself has enough slack. At FF the clock-to-QN delay
and the wire give 29.9 ps (median), the SI hold time takes 5.0 ps and the uncertainty 8 ps, which leaves 16.8 ps
before any skew (13.1 ps at least). Where both flops share a leaf, no hop reads less than 14.1 ps at FF and 39.6 ps
at SS, above the repair's margin. The difference of the mean clock arrivals is 0.0 ps (median) in every class, so
the branch balance of the post-tree hook works. What costs the hold slack is the derate on the part of the two clock
paths that is not shared. At FF the late clock arrival at a register lies 35 ps after the early one (median), from
the 5% derates, and the clock reconvergence credit gives back only the shared part: 34.8 ps on one leaf, 31.9 ps
under one clock gate, 20.9 ps across two clock gates of one tap and 3.1 ps across two taps (medians). FF binds on
2,479 of the 2,647 hops under 10 ps.

The chains are stitched by location after global placement, while the clock gates' branches of a street interleave
there. Run 11's 17 chains hold 3,067 runs of one clock branch in 7,881 flops, so 3,050 hops cross branches, and
2,614 of them got hold buffers. Of run 11's 4,056 hold buffers, 2,654 end at an SI pin. The tree has 743 leaf
buffers on 107 branches.

The SI hold check of ``SDFHx*`` does not depend on ``scan_en``. Besides two arcs under ``D * SE`` and ``!D * SE``,
the Liberty has a third ``hold_rising`` arc on SI without a condition. With ``scan_en`` held at 0, as sign-off does
in mode ``func``, all 7,881 SI pins kept their hold check with the same hold times.

Run 14: one run of flops for each clock branch
----------------------------------------------

``flow/scripts/scan_stitch.tcl`` already traces each flop's clock from its port. It now also notes the clock gate
that the flop hangs on, or the domain for an ungated flop. Each chain keeps its flops (the same cut along the bank
path as before). Its serpentine order is worked out as before, and then the flops of each clock gate are taken out
in one run. The runs follow one another in the order of their mean place in that serpentine, and each run is a
serpentine of its own from the end of the run before. The chains now hold 211 runs of one branch (3,067 in the
baseline), and the stitch log reads 15,764 um of scan wire (10,760 um in the baseline)::

    Scan stitch: chain  0  core    473 flops    8 branches    1063 um  g_level\[0\].u_level.external_c\[1\]$_DFF_P_ ...
    Scan stitch: chain 15  core    474 flops   15 branches    1251 um  u_update.completed_epoch\[5\]$_SDFF_PP0_ to ...

Global placement is the baseline's, and the tree again has 743 leaf buffers on 107 branches. Scan hops under 10 ps
(buffers removed) fell from 2,647 to 168, and hold buffers that end at an SI pin from 2,657 to 181 after the tree.

Run 15: chains cut at clock branches
------------------------------------

Run 14 still splits a branch wherever two chains meet and wherever a branch's flops lie in two chains' stretches of
the path. In run 15 every core flop is projected on the bank path as before, but each branch's flops then follow one
another at the mean position of the branch, and the chains are cut from that order. Ungated core flops count as one
branch. The runs within each chain are ordered as in run 14. The chains hold 139 runs of one branch, and the stitch
log reads 16,424 um. Chains still hold 473 or 474 flops each, but they no longer follow the banks as closely. Chain 8
now runs from ``g_level[4]`` to ``g_level[8]`` over 2,017 um of scan wire (509 um in the baseline), since whole
branches now go to one chain.

Run 16: chains restitched by leaf after the tree
------------------------------------------------

Run 16 is run 15 with one more step in ``flow/scripts/post_cts.tcl``, ahead of the timing repair. Each chain is
traced from its scan-input buffer, and each part of it between repeaters (``wire*`` buffers from the placement's
repair) is stitched again with the flops of each leaf buffer one after another, the leaves in the order of their
mean place in the part. Each part keeps its flops, its input net and its last flop. The step changes no placement,
so run 16 starts from run 15's placement and tree::

    Scan chains by leaf: 18 parts, leaf runs from 2241 to 796

The scan wire grows by about 4,400 um (22,594 um from hop to hop on the placement after the tree, against 18,176 um
in run 15).

Results
-------

.. list-table:: Baseline (f15e535) and runs 14 to 16, four threads each
   :header-rows: 1

   * - Figure
     - Baseline
     - Run 14
     - Run 15
     - Run 16
   * - scan hops under 10 ps after the tree, buffers removed
     - 2,647
     - 168
     - 121
     - 61
   * - runs of one clock branch along the chains
     - 3,067
     - 211
     - 139
     - 131
   * - hold endpoints under the margin before repair (``RSZ-0046``)
     - 4,947
     - 2,227
     - 2,473
     - 2,346
   * - hold buffers after the tree
     - 4,065
     - 2,024
     - 2,295
     - 2,202
   * - of them ending at an SI pin / an inverter / a D pin / other
     - 2,657 / 1,166 / 36 / 206
     - 181 / 1,591 / 40 / 212
     - 128 / 1,874 / 56 / 237
     - 68 / 1,844 / 56 / 234
   * - hold buffer area / cell area after the tree (um²)
     - 414.9 / 5,589.6
     - 206.6 / 5,378.8
     - 234.2 / 5,405.5
     - 224.7 / 5,396.0
   * - hold buffers added at global route (``RSZ-0032``)
     - 100
     - 181
     - 112
     - 110
   * - hold buffers after global route
     - 4,165
     - 2,205
     - 2,407
     - 2,312
   * - of them ending at an SI pin
     - 2,699
     - 228
     - 144
     - 74
   * - hold buffer area after global route (um²)
     - 422.2
     - 219.8
     - 242.4
     - 232.8
   * - cell area after global route, macros and taps aside (um²)
     - 5,597.4
     - 5,392.5
     - 5,414.2
     - 5,404.5
   * - setup / hold at SS after the tree (ps)
     - +21.8 / +12.2
     - +24.6 / +13.1
     - +20.1 / +14.3
     - +20.1 / +14.3
   * - setup / hold at FF after the tree (ps)
     - +177.4 / +9.4
     - +198.4 / +9.7
     - +193.0 / +9.9
     - +193.2 / +9.9
   * - setup / hold at SS after global route (ps)
     - +27.6 / +7.7
     - +19.9 / +17.9
     - +23.3 / +13.7
     - +19.7 / +13.7
   * - setup / hold at FF after global route (ps)
     - +171.5 / +3.6
     - +193.1 / +6.0
     - +190.9 / +9.6
     - +191.1 / +9.5
   * - power after global route, SS / FF (mW)
     - 91.6 / 114
     - 91.2 / 113
     - 91.6 / 114
     - 91.7 / 114
   * - global-route wirelength (um)
     - 257,862
     - 261,048
     - 261,704
     - 266,336
   * - global-route usage, M2 / M3 / all layers
     - 13.89 / 14.54 / 7.89%
     - 14.47 / 15.19 / 8.06%
     - 14.52 / 14.93 / 8.09%
     - 14.74 / 15.27 / 8.26%
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

Power is ``report_power`` with the tool's default activity, so it only compares the runs. Slack after the tree
agrees with the hook's own report at the end of the tree step within 0.2 ps (run 14)::

    Cells added by repair: 2024, hold buffers: 2024
      fast hold: worst slack 9.7 ps, total negative slack 0.0 ps

After global route the session's own global route differs from the one that the flow repaired on, so hold can read
under the repair's margin there, as in run 06. The worst hold paths at FF are ``lk_key[12]`` into
``u_ingress.slot_key[12]`` in the baseline (+3.6 ps) and, in run 14, the scan hop from
``g_level[7].u_level.slot_out[0]`` into the SI of ``g_level[6].u_level.slot_out[32]`` (+6.0 ps, one buffer), whose
capture clock arrives 51 ps after the launch clock.

Each run takes 42 to 47% fewer hold buffers after global route, and the cell area falls by 183 to 205 um² (3.3
to 3.7%). The hold buffers on the scan hops fall from 2,699 to 228, 144 and 74 after global route. The buffers that
end at a register copy's inverter rise at the same time, from 1,166 to between 1,591 and 1,874 after the tree. In the
baseline 912 of the buffers that end at an SI pin also delay another load, mostly such a copy, so part of the
copies' hold need was met there before. The copies run between the gated and ungated registers of one level (run
06), and their hold need comes from the same derates on unshared clock paths. The stitching cannot reach them.

Run 14 has the fewest hold buffers after global route (2,205) and the least extra wire, and it changes only the
stitch order within each chain. Runs 15 and 16 take fewer buffers on the scan hops, but more at the register copies,
whose count moves with the tree (run 06 saw 130 buffers between two small changes of the balance). That difference
outweighs their gain here. Run 16 also adds 4,400 um of scan wire and changes the chains after the floorplan and
scan check of the placed database has read them. Run 14's stitching is therefore the one in
``flow/scripts/scan_stitch.tcl``, and the post-tree step of run 16 is not.

Global route
------------

.. image:: images/run14_congestion_before.png

.. image:: images/run14_congestion_after.png

The pictures are the global-route load of the baseline (above) and of run 14 (below), from
``scripts/congestion_map.tcl`` and ``scripts/layout_image.py``. Run 14 reads 201,401 guides, a median load of 0.00,
a 99th percentile of 0.69 and a largest GCell load of 1.33 (baseline 205,503 guides, 0.00, 0.69 and 1.26). The
longer scan wires add about 0.6 points of usage on M2 and M3, and global routing overflows nowhere.

Scan chains
-----------

The floorplan and scan check (``scripts/check_floorplan.tcl``) passed on the placed databases of runs 14 and 15: all
17 chains end at their ``scan_out`` on the right clock, with 473 or 474 flops in each core chain and 311 in the ring
chain. ``make scan-sim`` passed on the databases after global route of runs 14, 15 and 16, hold buffers included::

    traced 7881 flops in 17 chains
    chain  0    473 flops   257 bits checked     0 mismatches  first at cycle -1
    SCAN SHIFT PASS: 17 chains, 730 shift cycles

Not checked
-----------

- No run went beyond global routing, so the shift simulation read the netlist after global routing rather than the
  final one, and no figure here is a sign-off figure.
- Each run was made once. The runs' register-copy buffers differ by up to 283, and we did not separate what the
  stitching does to them from the spread of the tree.
- Only the flow's constraints were timed (mode ``func`` with ``scan_en`` free). Mode ``shift`` was not timed
  separately.
- Runs 14 to 16 change the first flop of most chains, and the scan inputs missed hold at sign-off in run 11. With
  the flow's constraints, which keep 25 ps of extra margin there, and placement parasitics on the database after
  global route, run 14's scan-input paths keep at least +17.9 ps at FF and +20.8 ps at SS (baseline +13.8 and
  +36.0 ps). Their sign-off figure was not read.
- Run 16's chains, which change after placement, were only shifted, since the floorplan and scan check reads the
  placed database. ``make scan-selftest`` was not run, since neither the check nor its inputs changed.
