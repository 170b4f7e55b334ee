Second whole sign-off, with the clock routing rule
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit c97a3ae, with an empty build folder.
That commit holds the frozen RTL, the testbench with its new port, reset and credit cases, and the clock tree routed with double spacing (``runs/018_clock_tree_structure.rst``).
The flow took about five minutes and the sign-off run about 70 minutes, 3,568 s of it in the DRC deck.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  electrical   19 of 19 items passed, 760 s
   PASS  slack        45 of 45 items passed, 776 s
   PASS  lvs          11 of 11 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 3568 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_stall_cycles: 116 (at most 0) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gunnera_sas (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Every group passed but the goals, where the stall figure stays open as ``signoff/pending`` lists it.
The slew miss of ``runs/019_signoff_freeze.rst`` is gone on this layout; the layout tool still cannot see such a miss, so it can come back on another layout (``runs/020_long_wires.rst``).
The lock check does not apply in a clone outside the project's own folder; it passed in the project's checkout in the testbench runs of the same day.
``runs/signoff.csv`` holds this run's figures.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 020
     - this run
   * - setup WNS at ss, func and shift (ns)
     - +1.171, +4.737
     - +1.111, +4.419
   * - setup WNS at tt and ff, func (ns)
     - +3.644, +4.402
     - +3.966, +4.648
   * - worst hold, func and shift (ns)
     - +0.024, +0.014
     - +0.060, +0.060 (both at ff_n40C_1v95)
   * - slew misses at ss
     - 1
     - 0
   * - mean clock arrival at ss (ns)
     - 4.41 to 4.44
     - 4.32
   * - clock skew at port registers, clock slew at tt
     - 0.410 ns, 106 ps
     - 0.456 ns, 106 ps
   * - coverage, lines and branches
     - 99.06%, 98.37%
     - 99.06%, 98.37%
   * - mutants caught, all and control
     - 90% (27 of 30), 70% (14 of 20)
     - 96.7% (29 of 30), 85% (17 of 20)
   * - static IR drop at tt
     - 5.5 mV (0.31%)
     - 5.5 mV (0.31%)
   * - power in the workload at tt
     - 94.6 mW
     - 94.5 mW, 45.3 of it in the SRAMs
   * - placed cell area, utilization
     - 847,281 um², 50.8%
     - 846,848 um², 50.8%
   * - routed wire (m)
     - 6.43
     - 6.48 (met1 2.11, met2 1.96, met3 1.62, met4 0.79)
   * - router and DRC violations
     - 0, 0
     - 0, 0

The clock report after the sign-off, with the same figures in shift:

.. code-block:: text

   func   ss_100C_1v60  insertion  clk_cmd              4.421   3.5  FAIL
   func   ss_100C_1v60  insertion  clk_link             4.434   3.5  FAIL
   func   ss_100C_1v60  insertion  clk_reg              4.447   3.5  FAIL
   func   ss_100C_1v60  skew       clk_link             0.345   0.6  pass
   func   ss_100C_1v60  crossing   clk_cmd/clk_link     0.307   0.6  pass
   func   ss_100C_1v60  crossing   clk_link/clk_reg     0.188   0.6  pass
   func   tt_025C_1v80  insertion  clk_link             2.564   3.5  pass
   func   ff_n40C_1v95  insertion  clk_link             1.775   3.5  pass
   clock report: 6 failed

The routing rule took 0.12 to 0.14 ns off insertion at ss against run 020 (4.54 to 4.58 ns), which leaves it about 0.9 ns over the limit.
The timing report per domain pair passed in both modes at every corner, with the smallest setup slack +1.237 ns within clk_link at ss and the smallest hold slack +0.073 ns from the ports to clk_cmd in shift at ff, on the flow's own extraction.
The scan shift simulation passed a pattern through all eight chains of the final netlist (1,270 or 1,271 registers on each clk_link chain, 3,568 on each clk_cmd chain and 244 on the clk_reg chain), and the four-state reset check passed 858 checks with no control output unknown.
``make`` ended with an error because the clock report failed.
