Clock structure redesign, third round
=====================================

Run 023 (``runs/021_second_signoff.rst``) left clock insertion at 4.42 to 4.45 ns at ss_100C_1v60 against the specification's 3.5 ns.
``runs/018_clock_tree_structure.rst`` traced it to the spread of the divided domains over 2.5 mm of the die and to the tree builder, which joins cells in twos to fours and pads every gated branch to the slowest one.
This round redesigned the floorplan and the clock structure from the plan's corrected clock section.
Every trial ran the stage scripts by hand at four to eight threads in separate build folders, from the power grid stage of the current netlist, and was judged at the clock stage on placement estimates at ss (latest register, 5% late derate) and then at global routing.

What was built
--------------

- A region for the clk_cmd and clk_reg registers, their clock gates and the logic that feeds only them (27,691 cells, 338,117 um²), found by a walk backward from the data inputs of every register, macro and output port.
  It was tried as one box in the middle band at densities of 0.50 and 0.45, and as three boxes around the key macros (the gap east of them, the north strip above them and 0.7 mm of the band).
- A box for the registers of each clock gate with more than four registers, at a density of 0.6, laid on a 10 um grid without overlaps and released before legalization.
  Without the grid the 16 gates of the nexus table, whose registers the placer mixes, shared one heap of 220 by 245 um.
- A clock structure built by script in place of the tree builder: a buffer at the clk_link pin, the divider gates and a trunk inverter in a box kept free at the die centre, three spines, six branches and 24 taps of ``clkinv_16`` for clk_link, four branches and 32 taps for clk_cmd cut from its sinks by count, leaf buffers over clusters of at most 32 registers within 150 um, every functional gate at ``sdlclkp_4`` on its tap, and delay cells at the leaves and gates that came out more than 0.25 ns early.

Trials
------

.. list-table:: Latest register at ss, placement estimates, with the derate
   :header-rows: 1

   * - trial
     - clk_link (ns)
     - clk_cmd (ns)
     - what limited it
   * - region in the band, tree builder for every tree
     - 4.72
     - 5.19
     - the full region pushed the root cells 300 um from the centre, and the tree builder padded to a gate 2.5 ns deep
   * - designed clk_link trunk, tree builder below the taps
     - 5.67
     - 6.14
     - nine to thirteen levels below each tap
   * - own leaves, gates through leaf buffers
     - 4.8 to 6.3
     - 4.9 to 5.2
     - a gate driving 18 leaves over 700 by 630 um took 1.86 ns, and the balancing padded every leaf to it
   * - gate boxes without overlap, groups released before legalization
     - 3.72
     - 3.78
     - taps with 40 to 60 loads needed a level of mid buffers
   * - 24 and 32 taps, gates kept on the taps
     - 3.62
     - 3.49
     - router registers behind a mid buffer under a crowded tap

The best structure at the clock stage came within about 0.1 ns of the limit for clk_cmd and 0.3 ns for clk_link, before routing.
None of the layouts with the region routed.
After 50 rounds global routing was still short of 384,304 tracks with the region in the band and 292,041 with the region around the key macros, against none for the stock flow, and the router reported that 4,914 nets had to cross a 324 um wide stretch of the band west of the die centre where it counted 2,376 tracks (the log lines are in ``tools/log_excerpts.rst``).

With the region in the band the clk_link transport logic moved into the north strip, which then carried 58 routes where 13 tracks were free.
With three boxes the band part still cut the band in two, and 4,914 nets between the dispatchers, the router and the command logic had to cross 2,376 tracks.
The divided domains are too closely tied to the clk_link logic on both sides of them for a region at the die centre to leave routes for that traffic.

Two further trials left the region out and kept the gate boxes and the designed trees.
With a box for every gate over four registers (density 0.6 and 0.4), global routing still overflowed (118,570 and 145,147 tracks after 50 rounds, against none for the stock flow), and the latest register came to 4.69 and 4.66 ns.
With boxes only for the 89 gates of 32 registers or more, placed at most 100 um from their registers, routing converged, but with the divided registers spread over the die again the designed trees came to 5.3 ns, worse than the tree builder's 4.4 ns.

.. list-table:: Summary
   :header-rows: 1

   * - layout
     - latest register at the clock stage (ns)
     - global routing
   * - stock flow (run 023 structure)
     - 4.22 (4.42 routed)
     - no overflow
   * - region, gate boxes, designed trees
     - 3.62 to 3.78
     - overflow
   * - gate boxes, designed trees
     - 4.66 to 4.69
     - overflow
   * - boxes for large gates only, designed trees
     - 5.31
     - converged

Outcome
-------

No layout of this round both routed and came under the stock flow's insertion, so the flow keeps the stock tree (commit b6faca6 takes the redesign, committed in 994adbe, back out).
``clock_report`` stays in ``signoff/pending`` with the figure of the whole sign-off of ``runs/025_release_signoff.rst``.
What limits it is the floorplan: the divided domains either sit at the centre, where their traffic with the clk_link logic on both sides does not route, or spread over the die, where no tree reaches every gated register in 3.5 ns.
Closing it would need the clk_link logic that talks to the command domain (dispatchers, router, tag context) to sit around the same centre as well, which is a new floorplan of the whole middle band, or a divided tree that starts nearer its registers than the die centre.

The trial layouts were not taken to detailed routing or sign-off, and the reviewer's findings on the redesigned plan (``doc/design_review.rst``, D1 to D11) were not built into any of them.
