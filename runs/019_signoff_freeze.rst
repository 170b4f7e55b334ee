Whole sign-off of the frozen RTL
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6666136, the RTL freeze, with an empty build folder.
It rebuilt the block from synthesis of the 53,310-cell netlist to the GDS, proved the placed netlist equal to the RTL, and ran ``signoff run signoff/gunnera_sas.toml -j 8 --record`` and the project's own scripts.
The flow took about five minutes and the sign-off run about 75 minutes, 4,370 s of it in the DRC deck.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1012 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_tag_state.tags_in_use[8]$_DFF_PP0_/D 0.7554 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_tag_state.tags_in_use[8]$_DFF_PP0_/D 0.7554 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 1025 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  lvs          11 of 11 items passed, 2515 s
   PASS  drc          3 of 3 items passed, 4370 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_stall_cycles: 116 (at most 0) [open: ...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gunnera_sas:record: remove the row
   SIGNOFF FAIL gunnera_sas (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The other 24 groups passed, among them the testbench (12 runs), coverage, mutants, crossings, equivalence, the rtl check, placement, routing, antennas, grid, IR drop and the timing groups in both modes at every corner.
Gate-level simulation passed 24 of 24 items on both netlists for the first time, after the testbench fix of commit 3df21c1.
The lock check does not apply in a clone outside the project's own folder; it passed in the project's checkout in the testbench runs of the same day.

The record check failed only because its pending row was still listed while the run wrote ``runs/signoff.csv``.
The slew miss is on a net that the layout tool's timer cannot see (``runs/020_long_wires.rst``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at ss, func and shift (ns)
     - +1.171, +4.737
   * - setup WNS at tt and ff, func (ns)
     - +3.644, +4.402
   * - worst hold, func and shift (ns)
     - +0.024, +0.014 (both at ff_n40C_1v95)
   * - mean clock arrival at ss, clk_cmd, clk_link, clk_reg (ns)
     - 4.44, 4.42, 4.41
   * - clock skew at port registers, clock slew at tt
     - 0.410 ns, 106 ps
   * - static IR drop at tt
     - 5.5 mV (0.31%)
   * - power in the workload at tt
     - 94.6 mW, 45.3 of it in the SRAMs
   * - placed cell area, utilization (cells, taps and macros over the core)
     - 847,281 um², 50.8%
   * - routed wire
     - 6.43 m (met1 2.05, met2 1.90, met3 1.66, met4 0.82)

The project's own scripts ran after sign-off:

.. code-block:: text

   func   ss_100C_1v60  insertion  clk_cmd              4.539   3.5  FAIL
   func   ss_100C_1v60  insertion  clk_link             4.542   3.5  FAIL
   func   ss_100C_1v60  insertion  clk_reg              4.583   3.5  FAIL
   func   ss_100C_1v60  skew       clk_link             0.338   0.6  pass
   func   ss_100C_1v60  crossing   clk_cmd/clk_link     0.308   0.6  pass
   clock report: 6 failed
   domain timing: pass
   tb_scan_shift: PASS, 8 chains
   tb_reset_x: PASS, 858 checks

Shift mode gives the same clock figures as func.
Insertion at ss is 0.2 ns later than on the layout of ``runs/017_current_rtl_route.rst``, with the same flow, because the small RTL change of commit 00635d9 moved the placement; tt (2.56 to 2.59 ns) and ff (1.74 to 1.79 ns) pass.
The clock tree is the subject of ``runs/018_clock_tree_structure.rst``.
