Run 05: first full pass to GDS and the first whole sign-off run
===============================================================

``make route`` from an empty work folder at commit 4790a0c (stock clock tree with the post-tree hook of run 04,
eight threads), then ``make signoff-checks`` on its database at commit ad5ec79 with the testbench of that commit.
The flow took 160 minutes, 133 of them in detailed routing.

.. image:: images/run05_layout.png

The picture is the final database: banks in grey, flops in orange, other cells in blue. The hold buffers of the tree
step fill the channels beside the flops.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree and repair
     - setup +60.2 ps (SS), hold +10.3 ps (SS) and +9.9 ps (FF), 4,002 hold buffers, register latency 365 to
       523 ps at SS
   * - bank offsets at FF
     - node banks 17.7 to 34.9 ps ahead, ``u_result.u_bank0`` 22.3 ps ahead, ``u_result.u_bank1`` 5.1 ps late
   * - global route
     - overflow 0, usage 7.87%, 257,946 um, repair 192 hold buffers, no setup miss, 0 antenna violations
   * - detailed route
     - 8,718 violations after the first pass, 8 from the 15th pass to the 64th

The eight that detailed routing could not remove were all the same::

    violation type: Metal Spacing
        srcs: inst:g_level\[0\].u_level.u_bank.u_ram net:g_level\[11\].u_level.bank_data\[0\]
        bbox = (81.5500, 57.3120) - (81.5740, 57.3600) on Layer M4

The pin ``rd_out[0]`` lies 48 nm above the lower edge of a ``fakeram_256x64`` on M4. Where two banks are stacked
with no gap, that pin sits 48 nm from the M4 obstruction of the bank below, which no routing can mend. The macro
script now leaves 0.864 um between stacked banks.

.. image:: images/run05_congestion.png

The congestion map shows, for each GCell, the largest share over M2 to M7 of its tracks that global-route guides
cross (``scripts/congestion_map.tcl``; dark blue under 20%, then blue, green, yellow, red at 80% and more). It counts
neither blockages nor the grid, so it is a relative map. The load is in the channels beside the banks and in the
south band, and the router reported no overflow anywhere.

Sign-off
--------

The whole ``signoff run`` on this database gave these items that failed (rows of ``signoff/pending`` that no longer
failed aside)::

    FAIL routing  rules/Metal_Spacing/M4: 8 ... g_level[11].u_level.bank_data[0] and inst:g_level[0].u_level.u_bank.u_ram
    FAIL slack    hold/func/FF: -0.015509 ns, u_result.word_t[13]$_DFF_P_/QN to u_result.u_bank1.u_ram/wd_in[13];
                  12 of 17142 endpoints miss
    FAIL slack    hold/func/SS: -0.007973 ns, scan_in[8] to g_level[8].u_level.internal_c[3]$_DFF_P_/SI
    FAIL clocks   slew/func/TT: 75.711 ps (at most 60), g_level[7].u_level.slot_out[75]$_DFF_P_/CLK; 16 of 7881
                  pins over
    FAIL electrical port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[12], scan_in[15],
                  scan_in[7], scan_in[8]
    FAIL gatesim  final/test=directed (and every other run) from seed2: cp_epoch changed while cp_valid is low
                  (45 to 32), core cycle 1, in the power-up reset

Worst paths of each mode and corner, from the run's report (``scripts/slack_table.py``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +70.1
     - ``up_valid to u_update.u_command_gate.u_icg/ENA``
     - -8.0
     - ``scan_in[8] to g_level[8].u_level.internal_c[3]$_DFF_P_/SI``
   * - func, TT
     - +190.6
     - ``up_valid to u_update.u_command_gate.u_icg/ENA``
     - -1.4
     - ``scan_in[8] to g_level[8].u_level.internal_c[3]$_DFF_P_/SI``
   * - func, FF
     - +257.5
     - ``up_valid to u_update.u_command_gate.u_icg/ENA``
     - -15.5
     - ``u_result.word_t[13]$_DFF_P_/QN to u_result.u_bank1.u_ram/wd_in[13]``
   * - shift, SS
     - +297.9
     - ``u_ring.payload_count[0][7]$_DFFE_PP_/QN to u_ring.counter[0][31]$_SDFF_PP0_/D``
     - -8.0
     - ``scan_in[8] to g_level[8].u_level.internal_c[3]$_DFF_P_/SI``
   * - shift, TT
     - +477.7
     - ``u_ring.payload_count[0][7]$_DFFE_PP_/QN to u_ring.counter[0][31]$_SDFF_PP0_/D``
     - -1.4
     - ``scan_in[8] to g_level[8].u_level.internal_c[3]$_DFF_P_/SI``
   * - shift, FF
     - +570.8
     - ``u_ring.payload_count[0][0]$_DFFE_PP_/QN to u_ring.counter[0][31]$_SDFF_PP0_/D``
     - -15.5
     - ``u_result.word_t[13]$_DFF_P_/QN to u_result.u_bank1.u_ram/wd_in[13]``

Setup met in both modes at every corner. Hold missed in both modes by the same paths, since the shift mode keeps
the functional paths. Structure, equivalence, crossings, placement, macros, grid, antennas, LVS (traced to the cell
pins, since the kit has no LVS deck), power, IR drop, parasitics, corners, SDC, constraints, exceptions, bench,
coverage and mutants passed.

Other figures of the run: power 136.1 mW at SS on the workload's activity (112.0 mW of it the banks at the
specification's 3 and 5 mW each, 8.2 mW clock), static IR drop 7.5 mV or 1.19% of 0.63 V against 3% (the whole
drop, grid above and below M7 together), clock skew 83 ps and port skew 45 ps at SS, 0 DRC violations in the 124
sampled windows of 616, 4,002 + 192 hold buffers, 34,165 placed instances.

The project's own checks on the final database all passed, and each failed on its broken input: the floorplan
and scan check on the placed and the final database, the SLVT share, a shift through all 17 chains of the final
netlist (``SCAN SHIFT PASS: 17 chains, 730 shift cycles``) and the four-state run of the final netlist (``FOUR STATE
PASS: 5 control outputs known for 500 core and 100 ring cycles after reset``).

Causes and fixes:

- ``u_result.u_bank1`` was the one bank whose clock pin ended late (5.1 ps at FF), so its write data missed the
  fakeram's hold. The trunk of run 06 puts both result banks 12.6 and 12.9 ps ahead.
- The scan inputs had no buffer: the flow buffers ports before the chains are stitched, and only some ports got a
  buffer later from repair. The stitch script now adds one to each scan input.
- The clock slew miss is one leaf net: a BUFx12 placed 40 um from its 16 registers, beside a dummy load of the tree
  builder. Nothing in the flow bounds leaf slew at 60 ps at TT, and this was not changed before run 07.
- The gate-level failure was the testbench's: it armed the rule that ``cp_epoch`` holds while ``cp_valid`` is low on
  a valid that the random power-up state drove, before any reset. The specification leaves the outputs unknown
  until the first valid after a reset, and the bench now arms the rule only once the domain has been reset. With
  that change, ``signoff run --only gatesim`` on this netlist passed all 22 runs.

Not checked
-----------

The DRC deck had not finished when this record was written; run 07 gives the DRC figures of the fixed layout.
