Release 2.0 sign-off
====================

Runs 052 and 053 mended the trial of run 051 for the review rows S1 to S3, and run 054 is the whole sign-off of commit 62a0f22 from a clean clone, which passed but moved 370 pins (Pins, below), so that commit is not release 2.0.
Every run took the flow from synthesis to the final layout at eight threads.
Run 053's final DEF is byte for byte run 054's (MD5 ``5fb259f536230a0f2f7414a763d8dca3``), so the flow's figures of run 053 are the release layout's, and ``doc/layout.png`` is drawn from it.

Run 051's slew misses
---------------------

Run 051 (branch ``release-2.0-spare-mix``, ``runs/033_clock_tree_rebuild.rst``) failed sign-off's electrical check on two signal pins at ss, ``antbuf41557/A`` at 0.897 ns and ``load_slew40084/X`` at 0.880 ns, against 0.75 ns.
Both pins sit on one constant net.
Sign-off's layout of run 051 was read in OpenROAD, and the net's fan-in and fan-out were walked:

.. code-block:: text

   _040512_   conb_1 _079979_/LO (604, 1099 um)
              -> u_cmd_intake.free_tag[7] D, diode, load_slew40084/A (buf_6, 899 um)
   net38043   load_slew40084/X -> antbuf41557/A (buf_12, 1496 um), 0.277 pF, 790 ohm at ss
   antnet41556 -> load_slew40085 (buf_6) -> u_tag_state.tags_in_use[8] D (1793, 808 um)

One tie cell held the constant input of two registers 1.2 mm apart, and repair had carried it across the die through two buffers and an antenna buffer.
The placed database (``4_place``) of run 051 already had that tie cell with its two loads; it was the only tie net with more than one load apart from the spares'.
The antenna jumpers of the ECO stage, the lead that run 051's record left open, were not the cause.

Two changes went into the flow:

- The place stage gives every constant input a tie cell of its own, 2 um from it, before repair (commit 509e2b9). Its log reports 56 ``LO`` and 38 ``HI`` tie cells inserted, which take the place of the tie cells that synthesis and repair had placed, and the final layout holds one tie cell more than run 051's (269 ``conb_1``, of which 174 are the spare clusters' and one the clock head's).
- The ECO stage repairs slew and load again on the final extracted wires, with its own incremental routing, while any pin is over a limit, for two rounds at most (commit 62a0f22). No round was needed in runs 052 to 054. The round was forced once, in a copy of the stage run by hand on run 052's routed database: it resized two cells, routed four nets again, extracted the layout and counted 0 slew and 0 load violations, as the stage's log shows (``limit repair round 1``, ``extracted wires: 0 slew and 0 load violations``).

Run 052
-------

Run 052 is the working tree of run 051's spare mix, used-spare list and trim margin, with the two changes above, and one round of the ECO stage's trim.
Sign-off's placement, power, electrical, slack and clocks groups passed (``--only power,slack,electrical,clocks,placement``): clock power 21.31 mW, total 100.53 mW, cell area 908,996 um², setup +1.412 ns and hold +0.110 ns.
The clock report failed one figure in each mode: skew within clk_link at ss 0.621 ns against 0.6, from ``u_tx_buffer1.in_frame`` at 2.80 ns to ``u_resp_router.g_port[1].u_builder.xfer_held_offset_high[8]`` at 3.43 ns.

The clock paths of those two registers were reported at ss on the routed database before the ECO stage and on the final one, each with its own extraction:

.. list-table:: Early arrival of the capture clock at ss (ns), before and after the ECO stage of run 052
   :header-rows: 1
   :widths: 40 20 20 20

   * - register
     - before (7_route)
     - after (final)
     - change
   * - ``xfer_held_offset_high[8]``
     - 2.736
     - 3.102
     - +0.366
   * - ``u_tx_buffer1.in_frame``
     - 2.794
     - 2.509
     - -0.285

The trim had sped the second register's branch on purpose.
The first register's cells kept their sizes from the root to its gate copy, yet every net on its path grew: the root's from 0.356 to 0.439 pF, its trunk's from 0.293 to 0.349 pF and its branch's from 0.334 to 0.401 pF.
The trim had resized cells on those nets (faster trunks below the root, faster taps below the branch), so the ECO stage took their wires off and routed them again among the finished signal wires, and the new routes carried about a fifth more capacitance than the tree stage's.
The trim's measure, taken on the old wires, could not see that.

The ECO stage now trims in rounds: trim, repair, legalize, route the changed nets, write and extract the layout, and trim again on the new wires, until a trim changes nothing or three rounds have run (``clock_trim_rounds`` in ``flow/settings.tcl``).

Run 053
-------

Run 053 is commit 62a0f22 in the working build.
Its ECO stage ran three rounds, and none ended the loop early:

.. code-block:: text

   clock trim 1: 479 cells changed, 3 delay cells
   cells added or resized: 1826
   nets to route again: 3450
   clock trim 2: 96 cells changed, 2 delay cells
   cells added or resized: 680
   nets to route again: 1305
   clock trim 3: 169 cells changed, -9 delay cells
   cells added or resized: 525
   nets to route again: 1027
   extracted wires: 0 slew and 0 load violations

The third round changed more clock cells than the second, so the rounds had not settled when the loop ended; their result is judged by the clock report, not by the loop.
The clock report passed in both modes at every corner, with skew at ss of 0.467 ns within clk_cmd, 0.513 ns within clk_link, 0.229 ns within clk_reg, and 0.367 and 0.232 ns across the crossings, and insertion at ss of 3.16 to 3.41 ns.
Sign-off's placement, power, electrical, slack and clocks groups passed: clock power 21.40 mW, total 100.65 mW, cell area 912,640 um², setup +1.456 ns and hold +0.137 ns, where the flow's last report read +1.45 and +0.14 ns.
The floorplan check passed, with 174 clusters of 1,490 gates and every unit in reach.

``scripts/clock_classes.py`` on run 053's sign-off power table gives 21.395 mW, equal to sign-off's clock power: the clock nets' wire 8.12 mW (70.4 pF), gate copies and gates 5.6 mW, leaf buffers 3.0 mW, register and macro clock pins 2.4 mW, the taps and everything above them 2.2 mW, and 64 delay cells 0.12 mW.

Run 054
-------

A fresh clone of commit 62a0f22, beside the locked limits and with an empty build folder, ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/gunnera_sas.toml --release --out build/signoff/release
   make views
   make handoff

``make signoff`` took 1 hour 45 minutes: 26 minutes from the clone to the merged GDS at eight threads, 61 minutes of sign-off (DRC 3,562 s of it), and 17 minutes of the project's own scripts.
It ended ``SIGNOFF PASS gunnera_sas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every own script passed:

.. code-block:: text

   clock report: pass
   domain timing: pass
   tb_scan_shift: PASS, 8 chains
   tb_reset_x: PASS, 858 checks
   exit 0

The run wrote its 20 figures into ``runs/signoff.csv``, which is committed from that clone.
The final DEF is run 053's byte for byte (MD5 ``5fb259f536230a0f2f7414a763d8dca3``); the merged GDS differs from run 053's in its bytes only.

.. list-table:: Sign-off of run 054
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 054
   * - testbench, coverage, mutants
     - 12 of 12 runs pass (15 of 15 items); lines 99.15%, branches 98.59%; 29 of 30 and 18 of 20 caught (survivors 10, 96 and 97)
   * - gate-level simulation
     - 24 of 24 items pass
   * - equivalence
     - the final netlist equal to the synthesized netlist and to the RTL at 458 outputs, 13,739 registers and 464 macro inputs
   * - setup at ss, func and shift (ns)
     - +1.456 and +6.257
   * - worst hold, every mode and corner (ns)
     - +0.137 (ff_n40C_1v95)
   * - clock power and total power at tt (mW)
     - 21.395 and 100.65
   * - cell area (um²) and utilization
     - 912,640 and 52.0%
   * - clock-pin slew at tt (ps)
     - 133.0
   * - static IR drop
     - 0.385% (6.94 mV) on VGND, 0.381% on VPWR
   * - DRC, LVS, routing, antennas
     - pass (236 rules), pass (485,235 instances, 86,659 nets, 858 ports), 0 violations, 0 nets
   * - goals
     - 10 of 10, clock power 21.395 mW against 34 and cell area 912,640 um² against 980,000 among them

The clock report's figures equal run 053's in every line.

``signoff run signoff/gunnera_sas.toml --release`` ran in the same clone from 00:57 to 02:00, beside the project's own scripts and the views, and ended ``SIGNOFF PASS gunnera_sas: 30 passed; not applicable: frozen, rebuilt, levels, faults``, its record check comparing 22 figures with the ``runs/signoff.csv`` that ``make signoff`` had just written.
``make views`` and ``make handoff`` passed: the LEF's 858 pins and 1,098 shapes match the final DEF, the Liberty ports lie within 8.1 ps of the layout's timing at ss and 1.9 ps at ff, every view reads back, the views' SDC reads setup +1.455 ns and hold +0.137 ns in func, and every domain pair passes.

Pins
----

``make handoff`` of run 054 passed its own checks, which compare the views with the layout that they come from, but the views were then compared with release 1.2's.
370 of the 856 signal pins lie elsewhere than in release 1.2's final DEF (MD5 ``9af5c931c4f6e08489751121be1894a1``, run 040): 146 of the buffer-manager group, 142 of the FTL group, 73 of the register group, the three resets and six of the test group.
Each group stayed in its edge region, but the pin placer of the floorplan stage ordered the pins anew from the re-spin's netlist.
The PHY, clock and pass-through pins, which the floorplan stage places by rule, did not move.
Release 2.0 must keep every pin, so commit 62a0f22 is not released, and the integration notes' claim for run 050's views (the same pins at the same places) was wrong.

The floorplan stage now puts every signal pin on its rectangle in ``flow/pin_plan.tsv``, which ``scripts/pin_plan.py`` generated from release 1.2's final DEF, and stops on any pin off the plan (commit 485f011).
Release 1.1's final DEF gives the same plan.
The floorplan check gained ``pins_plan``, which failed on run 054's final DEF (370 pins off their rectangles) and passed on release 1.2's.

Run 055
-------

Run 055 is commit dfc8408, with the pin plan, in the working build.
The floorplan stage put all 856 signal pins on their rectangles, and the floorplan check's ``pins_plan`` passed on the placed and the final DEF.
The ECO stage's trim changed 447, 73 and 78 cells in its three rounds, and the flow's last report read setup +1.20 ns and hold +0.15 ns.
The clock report failed skew within clk_link at ss in both modes, 0.634 ns against 0.6, from ``u_link1.tx_crc[25]`` at 2.72 ns to ``u_ctx_lo.read_data[13]`` at 3.39 ns; every other figure passed.
A clean clone of the same commit (run 056) was stopped in its ECO stage once this was known.

The early register hangs on ``clk_link_leaf437``, a ``clkbuf_4`` with three registers, under ``clk_link_tap117``, whose 34 registers arrive from 2.72 to 3.01 ns.
Each case below was timed at ss on run 055's final database and extraction, with the trim's own procedures:

.. list-table:: Ways to bring ``u_link1.tx_crc[25]`` later (run 055, ss)
   :header-rows: 1
   :widths: 50 25 25

   * - change
     - latest register under the changed cell (ns)
     - output slew of the changed cell (ns)
   * - a delay cell ahead of the tap, ``clkbuf_1``
     - 3.236 (tap)
     - 0.223
   * - the same, ``clkbuf_2``
     - 3.212 (tap)
     - 0.110
   * - the leaf as ``clkdlybuf4s15_1``
     - 2.885 (leaf)
     - 0.186, over the leaf limit of 0.18
   * - the leaf as ``clkdlybuf4s25_1``
     - 3.038 (leaf)
     - 0.203, over the limit
   * - a delay cell ahead of the leaf, ``clkbuf_2``
     - 2.873 (leaf)
     - 0.048
   * - the same, ``clkdlybuf4s15_1``
     - 3.035 (leaf)
     - 0.056
   * - the same, ``clkdlybuf4s25_1``
     - 3.185 (leaf)
     - 0.068

A delay cell at the tap leaves the tap's latest register above 3.15 ns, the target less the trim's margin, so the trim takes it out again, and no slower leaf kind keeps the leaf's slew under its limit.
Commit 5c4336a lets a delay cell take the kind that leaves its subtree latest below the margin, and commit 3c86dde lets the ECO stage's trim put one delay cell ahead of a leaf driver; together they would give this leaf a ``clkdlybuf4s15_1`` and its registers 3.03 ns.
The message of commit 5c4336a gives the tap as the case that its kinds mend; the table shows that they do not mend it there, and they serve the leaf's delay cell instead.

Runs 057 and 058
----------------

Run 057, a clean clone of commit 3c86dde, spent over 30 minutes in the leaf level of its first round of trim, trying a delay cell of each kind at every leaf driver more than the 0.1 ns window early, each trial a timing update of the whole design, and was stopped at 02:49 without ending the round.
Commit 7d3de03 gives the leaf level a window of its own for delay cells, 0.35 ns: the 0.6 ns skew limit less the 0.15 ns by which routing after a trim has moved registers (runs 052 and 053) and a margin of 0.1 ns.
Run 058, a clean clone of that commit, began ``make signoff SIGNOFF_FLAGS=--record`` at 02:49.
Its flow reached the final layout at 03:17, and its floorplan check passed, ``pins_plan`` among its items (all 856 pins on their rectangles), with 176 spare clusters of 1,507 gates.
The ECO stage's trim changed 400, 123 and 104 cells in its three rounds and added 88, 39 and 47 delay cells, 78 of the first round's ahead of leaf drivers, and the flow's last report read setup +0.93 ns and hold +0.15 ns.
The clock report, run by hand on that final layout while sign-off ran, passed in both modes at every corner: at ss, skew 0.466 ns within clk_link, 0.389 ns within clk_cmd, 0.266 ns within clk_reg, 0.384 and 0.318 ns across the crossings, and insertion 3.25 to 3.38 ns; at tt insertion 1.73 to 1.92 ns and at ff 1.13 to 1.32 ns.
``make signoff`` took 1 hour 52 minutes: 27 minutes from the clone to the merged GDS, 68 minutes of sign-off (DRC 3,951 s of it) and 16 minutes of the project's own scripts.
It ended ``SIGNOFF PASS gunnera_sas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every own script passed (``clock report: pass``, ``domain timing: pass``, ``tb_scan_shift: PASS, 8 chains``, ``tb_reset_x: PASS, 858 checks``, ``exit 0``).
Its figures are committed in ``runs/signoff.csv``, and its final DEF's MD5 is ``a88b400b63b8d9057d13ecd48023954a``.
Run 058 is release 2.0, commit 7d3de03.

.. list-table:: Sign-off of run 058
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 058
   * - testbench, coverage, mutants
     - 12 of 12 runs pass (15 of 15 items); lines 99.15%, branches 98.59%; 29 of 30 and 18 of 20 caught (survivors 10, 96 and 97)
   * - gate-level simulation
     - 24 of 24 items pass
   * - equivalence
     - the final netlist equal to the synthesized netlist and to the RTL
   * - setup at ss, func and shift (ns)
     - +0.930 and +7.218
   * - worst hold, every mode and corner (ns)
     - +0.148 (ff_n40C_1v95)
   * - clock power and total power at tt (mW)
     - 21.793 and 100.86
   * - cell area (um²) and utilization
     - 914,612 and 52.0%
   * - clock-pin slew at tt (ps)
     - 125.0
   * - static IR drop
     - 0.382% (6.87 mV) on VGND, 0.377% on VPWR
   * - DRC, LVS, routing, antennas
     - pass, pass (484,454 instances, 86,222 nets, 858 ports), 0 violations, 0 nets
   * - goals
     - 10 of 10, clock power 21.793 mW against 34 and cell area 914,612 um² against 980,000 among them

``scripts/clock_classes.py`` on run 058's sign-off power table gives 21.793 mW, equal to sign-off's clock power: 1,338 tree cells (input buffer, head, 3 roots, 26 trunks, 77 branches, 305 taps, 925 leaf buffers), 2,366 gates and copies, 348 delay cells (0.65 mW), and 69.6 pF of clock wire (7.95 mW).
The latest register at ss passes through a tap that the trim gave a ``clkbuf_1`` delay cell; the trim had read it at least 0.1 ns below the 3.25 ns target, and after the later rounds' routing it arrives at 3.38 ns.
The views' LEF has every pin of release 1.2's views at the same place and layer (their PIN, LAYER and RECT lines are equal).
``make views`` and ``make handoff`` passed in the same clone: the LEF's 858 pins and 1,098 shapes match the final DEF, the Liberty ports lie within 9.8 ps of the layout's timing at ss and 2.6 ps at ff, every view reads back, the views' SDC reads setup +0.931 ns and hold +0.148 ns in func and +5.165 and +0.118 ns in shift, and every domain pair passes on the views' SPEF.
The release check (``signoff run signoff/gunnera_sas.toml --release --out build/signoff/release``) ran in the same clone from 04:25, when the sign-off verdict appeared, beside the own scripts and the views, and ended ``SIGNOFF PASS gunnera_sas: 30 passed; not applicable: frozen, rebuilt, levels, faults``, its record check comparing 22 figures with the ``runs/signoff.csv`` that run 058 had written.
