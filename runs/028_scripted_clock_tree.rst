Scripted clock trees
====================

Run 026 (``runs/025_release_signoff.rst``) left clock insertion at 4.48 to 4.52 ns at ss_100C_1v60 against the specification's 3.5 ns.
Three earlier rounds had found the limits (``runs/008_clock_tree.rst``, ``runs/018_clock_tree_structure.rst``, ``runs/022_clock_redesign.rst``): the tree builder's two-to-five-way levels put 11 to 14 cells on a path, a single functional clock gate cannot reach its registers spread over the die, and a region for the divided domains does not route.
This round kept the placement that routes and replaced the tree builder with a tree built by script (``flow/cts.tcl``), as the plan's Clock trees section now describes.

Every trial ran the clock stage by hand at four or eight threads on the detailed placement of the flow, in build folders of its own, and was judged on placement estimates at ss (latest register, with the constraints' 5% late derate).
Three layouts were routed through the flow's routing and ECO scripts and measured with ``scripts/clock_report.tcl`` (with the 5% late derate) and sign-off's slack and electrical checks.
Trials t1 to t16 and r1 used the placement of commit a7b0861, and the later ones the placement of commit 38f5a7b, whose scan stitching differs.
Trial t20 alone used the wire estimates of ``runs/027_extraction_correlation.rst``, fitted to sign-off's extraction.

Where the time goes
-------------------

At ss a ``clkbuf_16`` costs about 0.27 ns before its load and 1.0 ns/pF for it, a ``clkinv_16`` about 0.12 ns and 0.66 ns/pF, and an ``sdlclkp_4`` about 0.34 ns and 3.2 ns/pF.
A clock wire of the estimate is 0.2 fF/um, so a long run costs a buffer about 0.2 ns/mm and an inverter about 0.13 ns/mm.
The pin to the far corners is 3.3 mm, so the cells, not the wire, set the insertion, and the upper levels must be few, wide and inverting.
A gate copy must stay under about 0.045 pF for the 150 ps clock-pin bar at tt, so the gates' 8,600 registers need about 3,600 gates and copies, which the taps must reach.

Trials
------

.. list-table:: Latest register at ss on placement estimates, with the derate
   :header-rows: 1
   :widths: 8 50 12 30

   * - trial
     - structure
     - latest (ns)
     - what limited it
   * - t1
     - divider at the pin, one trunk, branches over 12 taps, taps of 16
     - 5.26
     - the trunk drove 32 branches (2.7 pF, 1.56 ns and a 2.6 ns slew)
   * - t2
     - a mid level between taps and branches
     - 3.74
     - trunk 0.95 pF, branch input slew 1.0 ns
   * - t3
     - three trunks at the pin
     - 3.69
     - the divider gate drove four inverters (0.88 ns)
   * - t4
     - a ``clkbuf_16`` root ahead of eight trunks, taps of 32
     - 3.52
     - root 0.60 ns, branch 0.73 ns
   * - t5
     - four inverting levels (root, trunk, branch, mid), taps of 24
     - 3.22
     - before balancing; registers spread over 0.95 ns
   * - t6, t7
     - buffer root, no mid level, or a mid level over four taps
     - 3.31, 3.92
     - a buffer root of 0.85 pF
   * - t8
     - t5 with delay cells rounded to the nearest step from the trunks down
     - 3.29
     - padding above the latest register made it later
   * - t9 to t11
     - whole steps at upper levels; taps of 24 to 32 or 16
     - 3.15 to 3.25
     - t11 (taps of 16 within 250 um) best
   * - t12 to t14
     - one branch per trunk, three mids per branch, or no mid level
     - 3.24 to 3.52
     - heavier roots or longer tap nets
   * - t15
     - t11 without the clk_link head buffer
     - 3.41
     - two inverters on the clock pin slowed the divider gates
   * - t16
     - t11 with a ``clkbuf_16`` head
     - 3.20
     - registers within 2.64 to 3.20 ns
   * - t17
     - t16 balanced down to the leaves and gate copies at a 0.15 ns window
     - 3.19
     - registers within 2.87 to 3.19 ns (1% to 100%)
   * - t18
     - t17 with each branch 40% of the way towards the pin
     - 3.21
     - worst branch input slew 0.40 ns (0.58 in t17)
   * - t19
     - t18 with rounds that only round down, at a step above the delay cell's real delay, a 0.1 ns window, and copies of at most eight registers within 60 um
     - 3.19
     - registers within 2.79 to 3.19 ns (1% to 100%); 3,880 copies
   * - t20
     - t19 on the fitted wire estimates
     - 3.32
     - registers within 2.92 to 3.32 ns

Routed trials
-------------

.. list-table:: Clock report at ss, with the derate, both modes alike
   :header-rows: 1

   * - layout
     - insertion cmd / link / reg (ns)
     - skew within (ns)
     - crossing cmd-link / link-reg (ns)
   * - r1 (t16)
     - 3.156 / 3.080 / 3.056
     - 0.528 / 0.595 / 0.323
     - 0.522 / 0.365
   * - r2 (t17)
     - 3.181 / 3.275 / 3.158
     - 0.398 / 0.528 / 0.202
     - 0.372 / 0.314
   * - r3 (t19)
     - 3.184 / 3.149 / 3.112
     - 0.457 / 0.486 / 0.238
     - 0.437 / 0.284

Both routed without a router violation, and the flow's own slack after the ECO was +1.22 and +1.26 ns setup and +0.18 and +0.16 ns hold.
At tt r1 read 1.70 to 1.84 ns and at ff 1.17 to 1.30 ns, with skew at most 0.33 ns.
Sign-off's equiv and rtl checks passed on r1 (83 s and 184 s), so the gate copies prove as enables of their registers.
Sign-off's slack check passed on r2 (45 of 45), but its electrical check failed on six clock pins at ss: the inputs of four branches, one branch's delay cell and one clk_link branch read 0.76 to 0.89 ns against 0.75.
These were trunk nets that carried the clock 2 to 2.5 mm to two branches, where the flow's estimate read 0.56 to 0.58 ns.
Trial t18 pulls each branch 40% of the way towards the pin, which halves those runs, and took the worst estimate to 0.40 ns.
Sign-off's clocks check passed on r2 (16 of 16 items, clock-pin slew at tt among them), with copies of up to ten registers.
The routed trials were extracted with the flow's former pattern rules, and r3's shift rows at tt and ff did not run, because the clock report began to read a SPEF for each corner while it ran.

A reader who was given only the requirements and the plan worked the new clock section through (rows E1 to E13 of ``doc/design_review.rst``).
Its findings brought the rounding that never overshoots and the smaller copies of t19, and corrections to the plan's text and budget.
The flow with t19's structure and the fitted estimates is signed off in ``runs/029_release_1_1.rst``.

Not run
-------

No trial was taken through a whole sign-off.
The trials other than t20 did not use the per-corner extraction and fitted estimates of ``runs/027_extraction_correlation.rst``, which was being written at the same time.
Trial r1's equivalence runs are the only ones on a trial layout; the release repeats them on its own.
