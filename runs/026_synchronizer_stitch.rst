Synchronizer first stages on the scan chains
============================================

A synchronizer's first stage may go metastable in function, so its output must reach nothing but its second stage.
Stitching by location put the first stage wherever its place fell in the serpentine of its stripe.
In the placed layout of run 026 (run record "Whole sign-off of the release candidate") each of the three first stages drove its second stage's D pin and the scan input of an unrelated register, and in ``u_rst_cmd`` the second stage came before the first on the chain.
The sign-off crossings check passed on that layout, so it does not hold this rule.

Fix
---

``flow/scan_stitch.tcl`` now takes every scan register whose name holds ``first_stage`` (the first register of ``sync_bit``, used by the three ``rst_sync`` instances) and pairs it with the one scan register whose D pin its Q drives.
Each stripe is ordered without the first stages, and each first stage is then put right before its second stage.
Where a pair lies in two stripes, the first stage joins its second stage's stripe and the register of that stripe nearest to it in x goes the other way, so no chain changes length.
Because the second stage always follows, no chain can end on a first stage.

``scripts/check_floorplan.tcl`` gets a verdict for each first stage (``sync_u_rst_link`` and so on).
Through buffers and inverters its Q may reach only the D and SCD pins of one register.
A further verdict, ``synchronizers``, fails when no first stage is found, so that a renamed register cannot make the check pass empty.

Run 029
-------

Run 029 is the flow of this change in a build folder seeded with run 026's stages, at four threads:

.. code-block:: text

   make TOOL_THREADS=4 flow-reports flow-check
   make TOOL_THREADS=4 flow-equivalence flow-final
   make TOOL_THREADS=4 scan-shift
   signoff run signoff/gunnera_sas.toml --only crossings -j 4 --out build/so_cross

The thread count enters every stage's stamp, so every stage ran again from synthesis (53,410 cells, as in run 026).
Synthesis to detailed placement took 2 minutes, and equivalence and the clock, routing, ECO and GDS stages 7 minutes.
In each of the three domains the pair already lay in one stripe, so no register was traded:

.. code-block:: text

   chain 0: u_rst_link.u_sync.first_stage$_DFF_PN0_ ahead of its second stage
   chain 6: u_rst_cmd.u_sync.first_stage$_DFF_PN0_ ahead of its second stage
   chain 7: u_rst_reg.u_sync.first_stage$_DFF_PN0_ ahead of its second stage

The floorplan check passed every verdict on the placed DEF and on the final DEF.
In the final netlist each first stage's Q goes to the D and SCD pins of its second stage and nowhere else.

.. code-block:: text

   chains_clk_link          pass  lengths 1589 1589 1589 1589, target 4 chains
   chains_clk_cmd           pass  lengths 2379 2379 2379, target 3 chains
   chains_clk_reg           pass  lengths 244, target 1 chains
   sync_u_rst_cmd           pass  feeds D and SCD of u_rst_cmd.u_sync.data_out$_DFF_PN0_ only
   sync_u_rst_link          pass  feeds D and SCD of u_rst_link.u_sync.data_out$_DFF_PN0_ only
   sync_u_rst_reg           pass  feeds D and SCD of u_rst_reg.u_sync.data_out$_DFF_PN0_ only
   synchronizers            pass  3 first stages on chains

.. code-block:: text

   tb_scan_shift: chain 0 length 1589 measured 1589, pattern good
   tb_scan_shift: chain 6 length 2379 measured 2379, pattern good
   tb_scan_shift: chain 7 length 244 measured 244, pattern good
   tb_scan_shift: PASS, 8 chains
   PASS  crossings    5 of 5 items passed, 98 s

.. list-table:: Figures against run 026
   :header-rows: 1

   * - figure
     - run 026
     - run 029
   * - chain lengths, clk_link
     - 1589 x 4
     - 1589 x 4
   * - chain lengths, clk_cmd and clk_reg
     - 2379 x 3, 244
     - 2379 x 3, 244
   * - first stages that feed another register
     - 3 of 3
     - 0 of 3
   * - crossings check
     - pass
     - pass, 5 of 5 items
   * - scan shift
     - pass
     - pass, every length measured as reported
   * - setup WNS of clk_link at placement, flow's report (ns)
     - -0.313
     - -0.036
   * - worst setup and hold slack after the ECO, flow's report (ns)
     - +1.27, +0.15
     - +1.18, +0.14

Run 026 ran at eight threads, so its placement differs for that reason as well.
Detailed routing ended with no violation, antenna repair with none left, and the placed netlist was proven equal to the RTL.

Bad inputs
----------

The new verdicts were run on bad DEFs in scratch folders of the build folder.
Each folder held copies of the flow's ``lef``, ``lib`` and ``reports/floorplan.txt``, and the check ran with ``FLOW_BUILD`` set to the folder and ``FLOW_CHECK_DEF`` to the DEF, which left the flow's own reports alone.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - input
     - result
   * - placed DEF of run 026, stitched by the old script
     - FAIL on all three, for example ``sync_u_rst_cmd  FAIL  second stage u_rst_cmd.u_sync.data_out$_DFF_PN0_ takes D, also drives u_nexus_table.g_entry\[9\].stored_address\[31\]$_DFF_PP0_/SCD``; every chain verdict passed
   * - placed DEF of run 029 with the two stages of ``u_rst_cmd`` swapped on their chain, so that the chain runs through the second stage, then the first, then the register that followed
     - FAIL on ``sync_u_rst_cmd`` alone, with the same text; chain lengths and the other two pairs passed
   * - placed and final DEF of run 029
     - pass

The swapped copy was written by an OpenROAD session that read the placed DEF and moved three scan inputs: the second stage's SCD onto the net that fed the first stage, the first stage's SCD onto the second stage's Q, and the SCD of the register after the second stage onto the first stage's Q.

The trade between stripes did not occur in run 029.
It was run on a copy of run 029's global placement database with the three second stages moved to the east or west edge of the core before the stitching script was sourced again.
``u_rst_link``'s first stage then joined chain 3 and one clk_link register went to chain 0, and the floorplan check of the result gave lengths of 1589, 2379 and 244 and passed every scan verdict (its halo verdicts failed, as they do on any database before legalization).

Macro places
------------

The floorplan of run 029 is that of run 026, and its placed DEF puts the macros' lower-left corners at these die coordinates (um), against a core from (10.12, 10.88) to (3346.04, 1667.36):

.. code-block:: text

   u_rxbuf0 (70.38, 156.96)     u_txbuf0 (833.52, 156.96) FS   u_txbuf1 (1819.76, 156.96) FS   u_rxbuf1 (2582.90, 156.96)
   u_key_lo (638.48, 1114.40)   u_key_hi (1198.30, 1114.40)    u_ctx_lo (2226.40, 1114.40)     u_ctx_hi (2786.22, 1114.40)

The floorplan check's ``key_centre`` verdict reads the east edge of ``u_key_hi`` there:

.. code-block:: text

   key_centre               pass  u_key_hi east edge at 1667.96 um, core centre line at 1667.96 um from the core's west edge

On a copy of the DEF with ``u_key_hi`` moved 68 um west it failed, with the channel and keep-out verdicts of the two key macros:

.. code-block:: text

   key_centre               FAIL  u_key_hi east edge at 1599.96 um, core centre line at 1667.96 um from the core's west edge

Not run
-------

The whole sign-off, the slack and electrical groups, and the clock report were not run on this layout.
The clock and routing stages are those of the released flow.
