Clock tree structure
====================

The first clock tree was built by the tree builder from the clk_link pin, with one root buffer inserted at the die centre and every other choice left to the tool.
On the placement of the 52,756-cell netlist (run 008 of the table) it gave a tree of 18 levels and 3,169 buffers, with latencies of 4.91 to 5.25 ns, 346 ps of skew, and clk_link reaching a clock gate or divider 3.98 ns before its last register (the tree builder's lines are in ``tools/log_excerpts.rst``).

The clock path to a clk_cmd register showed the cause.
The tree builder treated the two divider gates of ``clk_gen`` as ordinary sinks and put them eight buffer levels below the root, although they stand beside it.
The divided trees then added their own nine to twelve levels below the gates, and the whole clk_link tree was padded to their latency.
Each level costs 0.25 to 0.45 ns at ss_100C_1v60, so the insertion delay came out at 5.3 ns against the specification's 3.5 ns.

Fix: the root buffer now drives only the two divider gates and one trunk buffer, and the trunk buffer takes every other clk_link sink (2,461 pins).
Both are placed at the die centre, the counter and gates of ``clk_gen`` are moved beside them, and the three cells are held with ``set_dont_touch``.
The divided trees now start one gate delay (about 0.35 ns) behind the root, level with the clk_link tree behind the trunk buffer.

The tree builder's own settings were then tried on one placement (the 52,671-cell netlist), each with the same root and trunk:

.. list-table:: Latency range at ss_100C_1v60 on placement estimates
   :header-rows: 1

   * - tree cells and options
     - latency (ns)
     - skew (ps)
     - levels
   * - clkbuf_4, 8, 16 (before the root change, 52,756 cells)
     - 4.91 to 5.25
     - 346
     - 18
   * - clkbuf_4, 8, 16 (root and trunk, 52,756 cells)
     - 4.48 to 4.72
     - 240
     - 18
   * - the same, buffers at most 400 um apart (before the root change)
     - 5.87 to 6.14
     - 272
     - 21
   * - clkbuf_16 alone, buffers at most 250 um apart
     - 6.41 to 6.91
     - 500
     - 28
   * - clkbuf_4, 8, 16, leaf slew 0.20 ns, clusters up to 150 um
     - 4.30 to 4.57
     - 271
     - 16
   * - clkbuf_4, 8, 16, clusters of 32
     - 4.66 to 4.95
     - 290
     - 18
   * - clkinv_8, 16 alone
     - 4.25 to 4.51
     - 255
     - 30
   * - clkbuf_16, clkinv_4, 8, 16, leaf slew 0.20 ns
     - 4.11 to 4.44
     - 330
     - 17
   * - clkbuf_8, 16 and clkinv_8, 16
     - 3.97 to 4.26
     - 289
     - 17

The flow now builds the tree from clkbuf_8, clkbuf_16, clkinv_8 and clkinv_16 with a skew bound of 0.3 ns.
None of these settings brought the insertion delay under 3.5 ns.
Below the divider gates the tree builder still joins cells in twos to fours over nine or more levels, where the budget of the plan allows about four.

A fixed leaf level was tried last: the sinks of the three clock nets were split by position into 258 groups of at most 24, each behind a ``clkbuf_16`` at its centre, and the tree builder was given only the three clock nets and the 114 gated nets of more than 16 sinks (``-clk_nets``).
Without that list it rebuilt the tree through the fixed leaves (4.27 to 4.58 ns).
With it, the trees of the listed nets were no longer balanced against each other, and the fixed leaves were overloaded.
The clk_link trunk's registers had latencies of 2.37 to 3.12 ns (753 ps of skew, 764 ps of slew at a register) and clk_cmd's 2.80 to 3.95 ns (1,154 ps of skew, 951 ps of slew), and the timer put clk_cmd's registers 4.0 ns apart.

That structure was dropped.
A tree with fixed upper levels and balanced gated branches would need the flow to size and balance every level itself, which is not done yet.
The figures of the routed design are in run 009 and in the clock report.
