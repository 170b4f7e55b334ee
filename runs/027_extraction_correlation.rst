Extraction correlation with sign-off
====================================

The released layout (commit a7b0861, run 026) was timed on three extractions that disagreed.
At ss, the worst clk_link setup slack was +1.042 ns on the flow's own SPEF, +0.922 ns in sign-off and +0.843 ns on the hand-off views' SPEF.
At ff, the worst clk_cmd hold slack was +0.033, +0.061 and +0.049 ns.
This record finds the causes, changes the flow so that its repair and timing read the wires as sign-off does, and shows the result on the released layout and on a new routing of its clock-tree database.

Causes
------

The flow extracted the routed wires with the platform's pattern rules and read that one SPEF for both corners.
Sign-off extracts each corner on its own, with the kit's maximum rules at ss and its minimum rules at ff, and sets the kit's resistance on every cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohms), because the technology LEF gives the cut layers none.
Against sign-off, the pattern rules read 20% less wire resistance at ss (26% less on the longest nets) and 11% more at ff, and 19% more capacitance at ff.
The slow corner was therefore read too fast, which hid slew on long routes, and the fast corner too slow.

The views extracted each corner with the right rules, but without the cut resistances, which took about 1% off the resistance in sum and 10% off a clock trunk's.
The rest of the gap between the views and sign-off lies in how the layout tool's extractor counts capacitance, since it reads the same rules file.
It adds about 0.16 fF on every met1 to met2 via and 0.06 fF on every contact, where sign-off's extractor adds none, so its ground capacitance is 12% higher in sum (30% on the median net) and its coupling 9% lower.
Its coupling threshold, coupling reach and context depth were tried at sign-off's values and changed nothing.
In total it reads 3.8% more wire capacitance than sign-off at ss and 1.2% more at ff.
That is pessimistic on most paths, yet not on all of them: the clk_reg setup paths read up to 0.09 ns better than in sign-off.

Two more differences were found in the layout stages.
The routing and ECO stages read the constraints without knowing that the clock tree was built.
So their clocks stayed ideal, and their setup and hold repair never saw the tree's skew.
On the released layout, the ECO's own report read +1.26 ns of setup and +0.15 ns of hold.
The estimates before routing came from the platform's wire values, whose met1 and met2 resistance is about half of the slow corner's and whose via3 and via4 resistance is ten and sixty times too low.

The layout tool's timer itself agrees with sign-off.
Both corners were loaded in one session of the layout tool, with sign-off's two SPEFs and the clocks propagated.
It read the worst clk_link setup as +0.9222 ns, where sign-off reads +0.9219 ns.
It read clk_cmd hold as +0.0611 ns against +0.0613 ns, and the worst slew (``rebuffer25485/A``) as 0.665 ns against 0.664 ns.
The slew misses of ``runs/020_long_wires.rst`` and ``runs/023_routed_repair.rst`` were put down to the timers.
On this layout the gap in slew comes from the extraction instead, since the flow read the slew at the end of the long net below as 0.377 ns, where sign-off reads 0.478 ns.
The layouts of those runs were not timed again.

Three nets of the released layout
---------------------------------

Each net is given as each extraction reads it.
Wire delay and slew are at the named load, timed by the layout tool with that extraction.
The long net (``net23627``, a ``buf_12`` to three loads) is routed for 1,467 um over an 899 um box.
The trunk net (``clknet_0_clk_link_trunk28719``) is 767 um, mostly on met3.
The hold net is the Q of ``u_rst_cmd.u_sync.first_stage`` to the scan input of ``u_nexus_table.g_entry[9].stored_address[31]``, which is 38 um and sign-off's worst hold path at ff.

.. list-table::
   :header-rows: 1

   * - net, corner
     - flow's pattern rules
     - views
     - new extraction
     - sign-off
   * - long, ss: C (coupling) in fF, R in ohms
     - 244 (76), 1,778
     - 267 (83), 2,309
     - 267 (83), 2,334
     - 256 (91), 2,400
   * - long, ss: wire delay and slew at ``rebuffer3109/A`` (ns)
     - 0.173, 0.377
     - 0.242, 0.494
     - 0.245, 0.499
     - 0.235, 0.478
   * - trunk, ss: C (coupling) in fF, R in ohms
     - 140 (31), 317
     - 157 (42), 403
     - 157 (42), 446
     - 163 (45), 453
   * - trunk, ss: wire delay and slew at ``clkbuf_2_1_0_clk_link_trunk28719/A`` (ns)
     - 0.021, 0.266
     - 0.030, 0.294
     - 0.034, 0.295
     - 0.037, 0.301
   * - hold, ff: C (coupling) in fF, R in ohms
     - 6.09 (0.58), 87
     - 5.13 (0.71), 76
     - 5.13 (0.71), 76
     - 4.30 (1.53), 78
   * - hold, ff: clock-to-Q, slew at the scan input and slack (ns)
     - 0.201, 0.071, +0.033
     - 0.197, 0.065, +0.049
     - 0.197, 0.065, +0.048
     - 0.194, 0.061, +0.061

Changes
-------

The routing and ECO stages now extract each corner with the rules that sign-off takes, after the kit's cut resistances are set.
They write one SPEF for each corner (``7_route_CORNER.spef``, and ``gunnera_sas_CORNER.spef`` beside the final DEF) and read each with ``read_spef -corner``.
The settings hold the rules, cut resistances and corner names, and two procedures do the extraction and the reading.
The views take the same rules and cut resistances.
The layout session of the project's reports reads the SPEF of its corner beside the DEF.

Both stages now set ``clock_tree_built`` before they read the constraints, so their clocks are propagated and their port budgets count from the tree, as in the clock-tree stage.

The estimates now come from ``flow/rc.tcl`` in place of the platform's script.
Its layer values, for each corner, are fitted by least squares to sign-off's extraction of the released layout, from each net's length on every layer and its cuts.
The fit gives back the total wire capacitance within 0.6% and the resistance within 0.1%, with the cut resistances coming out within 8% of the kit's values.
The wires before global routing take those values, weighted by the routed length of nets over 200 um on each layer.
A session with one corner takes the slow corner's values.
``flow/cts.tcl`` was not changed, but its estimates now come from the same file through the settings.

Released layout, extracted again
--------------------------------

The flow's new extraction was run on the final database of run 026.
Each SPEF was then timed by the project's layout session, one corner at a time, as the domain table does.
The sign-off column is the same timer on sign-off's own SPEFs, which gives the figures of its report (setup +0.921903 ns at ss, hold +0.061328 ns at ff).
No extraction gave a pin over the slew or capacitance limit at either corner.
The largest load in each was an SRAM output, at most 20.7 of 27.6 fF.

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - flow's pattern rules
     - views
     - new extraction
     - sign-off
   * - setup at ss, clk_link
     - +1.042
     - +0.843
     - +0.844
     - +0.922
   * - setup at ss, clk_cmd
     - +3.922
     - +3.753
     - +3.752
     - +3.909
   * - setup at ss, clk_reg
     - +2.862
     - +2.718
     - +2.710
     - +2.616
   * - hold at ff, clk_link
     - +0.090
     - +0.089
     - +0.088
     - +0.086
   * - hold at ff, clk_cmd
     - +0.033
     - +0.049
     - +0.048
     - +0.061
   * - hold at ff, clk_reg
     - +0.186
     - +0.175
     - +0.177
     - +0.172
   * - largest slew at ss, other than SRAM pins
     - 0.605
     - 0.668
     - 0.678
     - 0.664
   * - total wire capacitance at ss, ff (pF)
     - 1,236, 1,236
     - 1,330, 1,050
     - 1,330, 1,050
     - 1,281, 1,038

The ECO stage's own session, which loads both corners, read +1.259 ns of clk_link setup and +0.180 ns of clk_cmd hold before the change, on ideal clocks.
It now reads +0.844 and +0.048 ns.
With both corners in one session, clk_reg hold at ff reads about 0.08 ns worse than in a session of its own corner, which errs on the safe side.

On the same layout, the placement estimates of the layout tool now read clk_link setup at +0.854 ns, against +1.077 ns with the platform's values.
The extraction gives +0.844 ns.
The global-route estimates, read from the final database's guides, stayed far from the extraction with either set of values, and showed slew misses that the extraction does not have.
One 462 um net there reads 0.34 pF against 0.09 to 0.10 pF extracted.

Routing the clock-tree database again
-------------------------------------

The routing and ECO stages were run on a copy of run 026's clock-tree database at four threads, once with the scripts of the release and once with the changes.
The first run gave a final DEF and SPEF byte for byte equal to run 026's, so run 026's sign-off stands for it.
The flow's figures below come from each run's final SPEFs, timed with the clocks propagated.
Sign-off of the second layout (``signoff run --only slack,electrical -j 4``) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 553 s
   PASS  slack        45 of 45 items passed, 555 s
   figures: period_ns=13.333 setup_slack_ns=1.1358 hold_slack_ns=0.14637

.. list-table::
   :header-rows: 1

   * - figure
     - release scripts (run 026)
     - changed scripts
   * - ECO's own final report: setup, hold (ns)
     - +1.26, +0.15, on ideal clocks
     - +1.01, +0.15
   * - flow's extraction at ss: setup clk_link, clk_cmd, clk_reg (ns)
     - +1.042, +3.922, +2.862
     - +1.005, +3.785, +2.677
   * - sign-off at ss: setup clk_link, clk_cmd, clk_reg (ns)
     - +0.922, +3.909, +2.616
     - +1.136, +4.038, +2.633
   * - flow's extraction at ff: hold clk_link, clk_cmd, clk_reg (ns)
     - +0.090, +0.033, +0.186
     - +0.167, +0.153, +0.199
   * - sign-off at ff: hold clk_link, clk_cmd, clk_reg (ns)
     - +0.086, +0.061, +0.172
     - +0.158, +0.146, +0.195
   * - largest slew at ss, flow's extraction and sign-off's (ns)
     - 0.605, 0.664
     - 0.671, 0.666
   * - slew, capacitance and fanout misses in sign-off
     - none
     - none
   * - hold buffers in routing and ECO
     - none
     - 417 and 1,737
   * - placed cells, cell area (um²)
     - 78,717, 876,528
     - 80,948, 893,372

The domain table of the second layout, which now reads each corner's SPEF beside the DEF, passed in both modes, with clk_link setup at +1.008 ns at ss and clk_cmd hold at +0.153 ns at ff.

The changed flow now repairs on what sign-off reads.
Setup in sign-off rose by 0.21 ns, and hold at ff from +0.061 to +0.146 ns, because the stages after the tree now repair to the 0.1 ns hold margin on propagated clocks.
That margin cost 2,154 hold buffers and 1.9% of cell area.
The flow read setup 0.13 ns below sign-off on clk_link, and clk_reg 0.04 ns above it.
It read clk_cmd hold 0.007 ns above sign-off, which the hold margin covers.

Open points
-----------

- The remaining gap is the layout tool's extractor, whose via capacitance sign-off does not count.
  It moves slack by up to 0.13 ns either way at ss and by 0.015 ns at ff, so a layout that meets timing in the flow with no margin can still miss in sign-off by that much.
  No option of the extraction command removes it.
  An older extraction version of the layout tool, which only a setting in ``tools/`` can choose, came within 0.9% of sign-off in sum, but still read the median net 7% high, and was not adopted.
- The global-route estimates read about 0.5 ns worse than the routed extraction (+0.50 ns at global route, +1.00 ns after routing).
  That cost setup repair at global route (6,070 cells resized, against 2,226 in run 026).
  The cause was not isolated, but some guides of the final database run far longer than their routes.
- With the flow now agreeing with sign-off, a hold margin under 0.1 ns could save most of the new hold buffers.
  That margin was not changed or tried.
- The whole flow from synthesis was not run with the changes.
  Placement and the clock-tree stage now take the new estimates, and their effect there, and on the rest of sign-off (DRC, LVS, antennas, IR drop and the clock report), is unchecked.
  On run 026's detailed placement alone, the new estimates read the worst setup slack as -0.40 ns, against -0.31 ns with the platform's values.
  The clock-tree stage on the main branch balances its trees on these estimates too.
  The views of the new layout were not written.
