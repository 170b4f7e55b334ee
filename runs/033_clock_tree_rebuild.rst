Clock trees rebuilt for power and area
======================================

Release 1.2's trees took 45.3 mW of the block's 125.2 mW at tt and 154,930 um² of cells (implementation plan, Clock trees, Cost of the release 1.2 trees).
Most of it went to ``clkbuf_16`` taps and leaves (17.3 mW with their own inputs), to 3,898 gate copies that drive 1.9 registers on average (9.2 mW), and to 2,970 delay cells that padded every near register up to the latest arrival of all three clocks (4.7 mW).
This record follows the trials that rebuilt the trees as the plan now describes them, on the base of release 2.0 (commit eaa2806 and later, release 1.2's function folded into the sources).

Every trial ran the tree stage by hand at four threads on the detailed placement of the flow, in a build folder of its own, and was judged by the stage's own report: the register arrivals at ss on placement estimates, with the constraints' 5% late derate, the cells by class, and the layout tool's power estimate at ss with its default activity (``Clock`` row), which serves to compare trees and not to judge the goal.
Routed trials went through the flow's routing and ECO stages at eight threads and were measured with ``scripts/clock_report.tcl`` and ``signoff run --only power,slack,electrical,clocks`` (runs 044 to 050 of ``runs/runs.csv``).
Run 043 is the spare-cell stage's own run, whose figures the implementation plan gives (Floorplan, Spare cells).

Trials at the tree stage
------------------------

.. list-table:: Register arrivals at ss on placement estimates
   :header-rows: 1
   :widths: 7 43 16 12 22

   * - trial
     - structure
     - arrivals (ns)
     - clock power estimate (mW)
     - gates and copies, delay cells
   * - t0
     - release 1.2's trees on the new base
     - 2.78 to 3.21
     - 38.0
     - 4,096, 2,997
   * - t1
     - leaf drivers by estimated load (40 fF), taps and leaves sized for load, copies of spread gates at the tap level driving leaf buffers, an always-enabled gate at the head of clk_link; no balance
     - 2.48 to 3.78
     - 18.6
     - 1,351, 0
   * - t3
     - t1 with one or two roots a clock and a balance that gives early cells weaker sizes
     - 2.11 to 3.36
     - 15.8
     - 1,351, 0
   * - t4
     - cuts that split groups evenly, balance on each cell's latest register, delay cells only above the taps
     - 2.54 to 3.13
     - 15.1
     - 1,370, 22
   * - t5
     - t4 with clock delay buffers as the slowest leaf and tap kind
     - 2.71 to 3.13
     - 15.2
     - 1,370, 22
   * - t6
     - an input buffer at the pin, every gate copy at the leaf level, inverting taps, no buffer level between taps and leaves
     - 2.28 to 3.16
     - 17.3
     - 2,915, 6
   * - t7
     - t6 with one root a clock and small groups folded into their neighbours
     - 2.61 to 3.08
     - 17.0
     - 2,915, 28
   * - t8
     - t7 with light leaf groups folded too
     - 2.59 to 3.15
     - 15.8
     - 2,574, 90
   * - t12
     - t8 with four taps a branch, three branches a trunk, branches pulled half way to the pin, a 36 fF leaf bar and a balance target capped at 3.25 ns
     - 2.78 to 3.26
     - 18.4
     - 2,743, 133

Routed trials
-------------

.. list-table:: Clock report at ss (func and shift alike) and sign-off's checks
   :header-rows: 1
   :widths: 10 18 16 16 16 24

   * - layout
     - insertion cmd / link / reg (ns)
     - skew within cmd / link (ns)
     - crossing cmd-link / link-reg (ns)
     - clock power, total (mW)
     - sign-off checks failed
   * - r1 (t5)
     - 3.352 / 3.330 / 3.173
     - 0.529 / 0.549
     - 0.515 / 0.206
     - 17.7, 96.9
     - electrical (clk_link meets the gates with no buffer), clocks (6 pins over the clock-pin slew bar)
   * - r2 (t7)
     - 3.285 / 3.332 / 3.235
     - 0.568 / 0.624
     - 0.586 / 0.462
     - 18.5, 97.6
     - clocks (12 pins over the slew bar); the clock report failed clk_link skew
   * - r3 (t10, trimmed after routing at the taps and leaves)
     - 3.364 / 3.317 / 3.290
     - 0.593 / 0.572
     - 0.564 / 0.396
     - 19.4, 98.8
     - clocks (221 pins over the slew bar)
   * - r4 (t12, trimmed at every level with delay cells)
     - 3.336 / 3.362 / 3.230
     - 0.388 / 0.503
     - 0.471 / 0.231
     - 21.5, 100.6
     - none of power, slack, electrical and clocks; clock-pin slew 148.7 ps
   * - r5 (commit 3304afc, run 050)
     - 3.366 / 3.350 / 3.263
     - 0.425 / 0.416
     - 0.342 / 0.333
     - 21.5, 100.7
     - none of power, slack, electrical, clocks and placement; clock-pin slew 123.4 ps

What decided the structure
--------------------------

Gating higher in the tree (t1 to t5) took the gates and copies from 4,096 to 1,370 and the flow's clock power estimate to 15.2 mW, and r1 routed it at 3.35 ns.
But r1 failed sign-off's port-buffer rule, because the clk_link pin met the three clock gates directly, and an input buffer at the pin costs 0.25 ns on every path, which put that structure at about 3.6 ns.
t6 took the buffer level out between the taps and the registers, so that every gate copy drives its registers directly, and made the taps inverting.
That restored the insertion budget with the input buffer in, at 2,574 to 2,915 gates and copies.

Routing moved the arrivals unevenly.
On r2 the routed skew came out 0.15 ns wider than the estimate's spread, because the cells that the balance had made weakest (``clkinv_1`` and ``clkinv_2`` taps, clock delay buffers at the leaves) slowed most on the routed wires.
The ECO stage now takes the balance again on the extracted wires.
On r3 it could not lift the earliest registers: their leaves were ``clkbuf_4`` cells whose every slower kind broke the leaf slew limit, and their taps were ``clkinv_4`` cells that no weaker inverter could follow within the tap limit.
r4 lets the trim put delay cells ahead of early branches and taps, and that closed the skew to 0.50 ns.

A trim of every level (layout e1, on r3's routing, without delay cells) gave 0.629 and 0.620 ns, because a faster cell loads its parent and slows its neighbours, so the trim uses faster cells only within the window of the target.
The trial t11, with five branches a trunk, routed a trunk net of 1.7 mm to 0.55 pF and a 1.21 ns slew at a branch input at ss, against the 0.75 ns limit, and the balance then aimed every register at 3.76 ns.
It was stopped before its ECO stage finished, and t12 takes three branches a trunk, pulls the branches half way to the pin and caps the balance target at 3.25 ns.

The clock-pin slew bar at tt binds the leaf drivers.
The leaf bar of 40 fF left 6 to 12 pins over 150 ps on r1 and r2, and the trim's slew limit of 0.24 ns at ss left 221 pins over on r3.
r4 has a 36 fF bar and a limit of 0.21 ns at ss and read 148.7 ps, so r5 takes 0.18 ns and read 123.4 ps.

Run 050 (r5)
------------

Run 050 is the flow of commit 3304afc from synthesis, at eight threads, with the spare cells and OpenROAD's extraction.
Sign-off's power, slack, electrical, clocks and placement checks passed on its layout (``signoff run -D layout=... --only power,slack,electrical,clocks,placement -j 4``), and so did the clock report in both modes at every corner.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 99 s
   PASS  power        3 of 3 items passed, 711 s
   PASS  electrical   19 of 19 items passed, 723 s
   PASS  slack        45 of 45 items passed, 724 s
   PASS  clocks       16 of 16 items passed, 1189 s
   figures: cell_area_um2=9.0503e+05 power_mw=100.71 setup_slack_ns=1.3183 hold_slack_ns=0.10471

.. list-table:: Release 1.2 against run 050
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (run 041, ECO layout)
     - run 050
   * - tree cells (input buffer, head, roots to taps, leaf buffers)
     - 1,760
     - 1,356
   * - functional gates and copies
     - 4,315
     - 2,326
   * - delay cells
     - 2,970
     - 194 (133 at the tree stage, 61 from the trim)
   * - clock-cell area (um²)
     - 154,930
     - 65,016
   * - clock power, total power at tt (mW)
     - 45.3, 125.2
     - 21.5, 100.7
   * - cell area (um²), utilization
     - 1,014,028, 53.8%
     - 905,027, 51.8%
   * - insertion at ss (ns)
     - 3.14 to 3.29
     - 3.26 to 3.37
   * - skew at ss within a domain, across crossings (ns)
     - 0.437, 0.346
     - 0.425, 0.342
   * - setup at ss, hold at ff (ns)
     - +0.559, +0.135
     - +1.318, +0.105
   * - flow's worst setup and hold beside sign-off's (ns)
     - +0.25 and +0.14, against +0.559 and +0.135
     - +1.32 and +0.10, against +1.318 and +0.105

A second sign-off of run 050's layout (``--only equiv,rtl,structure,crossings,routing,antenna,grid,macros,sdc,constrained,exceptions,parasitics -j 8``) passed all twelve groups, so the always-enabled head gate, the input buffer and the spare cells pass the equivalence, structure and crossing checks.
A third (``--only lvs,ir,size,corners -j 8``) passed all four, with a static IR drop of 0.38% (6.8 mV), and a fourth (``--only gatesim -j 8``) passed 24 of 24 items.
DRC and the goals group were not run on this layout.

The class table of ``scripts/clock_classes.py`` on run 050's sign-off power table gives 21.46 mW: the clock nets' wire 8.0 mW (69.8 pF, against 56.9 pF in release 1.2), gate copies and gates 5.6 mW, leaf buffers 3.0 mW, register and macro clock pins 2.4 mW, the taps and everything above them 2.2 mW, and delay cells 0.35 mW.
The wire grew because release 1.2's taps and leaves sat closer to their loads in larger numbers, while the new leaf drivers reach further with fewer cells; it is now the largest class.

Run 051
-------

Run 051 is a trial on the branch ``release-2.0-spare-mix`` (commit 337bf85): eight or nine spare gates a cluster, the floorplan check's list of used spares, and a margin of 0.1 ns below the target for the ECO stage's delay cells (review rows S1 to S3).
The floorplan check, equivalence, structure, placement, slack and power passed, and the clock report passed, but the margin left only 3 delay cells in the trim, and the skew at ss rose to 0.515 ns in clk_cmd and 0.536 ns in clk_link (insertion 3.39 ns).
Sign-off's electrical check failed two signal pins at ss, ``antbuf41557/A`` at 0.897 ns and ``load_slew40084/X`` at 0.880 ns against 0.75 ns, on a layout whose placement the larger spare clusters had moved.
Neither failure was diagnosed in this round, and the branch stays off the main line.
``antbuf41557`` is one of the 330 antenna buffers that every layout of this flow carries, and the ECO stage's log shows the router inserting 96 antenna jumpers on 81 nets after the stage's last slew repair; whether those jumpers lengthened the two failing nets was not checked.

Not run
-------

The routed trials were not taken through DRC, LVS, antennas, IR drop, equivalence or the testbench on their netlists, and their hand-off views were not written.
r1 and r2 were extracted by the layout tool, and r3 and r4 by OpenROAD as sign-off extracts (``runs/032_extraction_in_openroad.rst``).
r1 to r3 ran without the spare cells, which r4 has.
The flow's power estimate was not compared with sign-off's beyond the routed trials' figures above.
