Routed layout of the registered read-data inputs
=================================================

The RTL with the read-data input register (run 018 of the table, ``runs/016_read_input_register.rst``) was taken through the whole flow from a clean build folder: synthesis of the 53,142-cell netlist, floorplan, grid, placement, clock trees, routing, the ECO stage and the GDS.
The flow took about eight minutes at eight threads, and equivalence of the placed netlist with the RTL was proved.
Sign-off was then run on the routed layout for the timing and limit checks alone (``signoff run signoff/gunnera_sas.toml --only slack,electrical,structure,clocks -j 4``), together with the clock report and the timing report per domain pair.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 61 s
   PASS  electrical   19 of 19 items passed, 548 s
   PASS  slack        45 of 45 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 1139 s
   figures: period_ns=13.333 setup_slack_ns=0.59924 hold_slack_ns=0.043896

In run 015 the routed design missed setup by 2.038 ns on 157 endpoints, all from ``bm_rd_tag`` and ``bm_rd_valid`` into the router.
With those inputs registered at the pins, the worst setup slack at ss_100C_1v60 is +0.599 ns in func and +4.187 ns in shift.
The ECO stage now finds no setup or hold miss on the flow's own extraction, and it no longer leaves the slew misses on the reset bypass selects or the unbuffered reset inputs of run 015.
The structure check passes with the new ``[[allow]]`` entries for the descriptor bits, K flags, completion bits and address bits that the interface specification fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - this run
   * - setup WNS at ss, func (ns)
     - -2.038
     - +0.599
   * - setup WNS at ss, shift (ns)
     - +2.120
     - +4.187
   * - worst hold over modes and corners (ns)
     - +0.058
     - +0.044 (shift, ff_n40C_1v95)
   * - slew misses, unbuffered inputs
     - 14, 2
     - 0, 0
   * - flow's WNS and worst hold after the ECO (ns)
     - -1.470, +0.180
     - +0.76, +0.16
   * - router violations, antenna violations after the ECO
     - 0, 0
     - 0, 0
   * - mean clock arrival at ss, clk_link (ns)
     - 4.72 to 4.77
     - 4.19 to 4.27

The clock report (``make clock-report``) still fails on insertion delay at the slow corner, at 4.32 to 4.36 ns against 3.5 ns for every clock in both modes.
At tt_025C_1v80 insertion is 2.45 to 2.55 ns and at ff_n40C_1v95 1.67 to 1.79 ns, and skew is at most 0.42 ns within a domain and 0.30 ns across a crossing.
The timing report per domain pair (``make domain-timing``) passes in both modes at every corner, with the smallest setup slack +0.695 ns within clk_link at ss and the smallest hold slack +0.064 ns from the ports to clk_link in shift at ff.

The tree's clock paths show where the insertion delay goes.
At ss the clk_link pin, a buffer that the tree builder adds beside it and the root buffer take 0.88 ns to the die centre.
A clk_cmd register behind a functional gate is then reached through the divider gate (``sdlclkp_1``, 0.42 ns), a ``clkbuf_16``, four inverter levels (1.3 ns), the functional gate (0.36 ns) and five more levels (1.03 ns), for 4.02 ns before OCV.
The tree builder also put five buffers in front of the clk_reg divider gate to balance it against the clk_link trunk.
The clock trees are the subject of ``runs/018_clock_tree_structure.rst``.

Not run on this layout: the testbench, gate-level simulation, DRC, LVS, IR drop and the other sign-off groups, which the whole run of ``runs/019_signoff_freeze.rst`` covers.
