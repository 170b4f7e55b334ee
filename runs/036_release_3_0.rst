Release 3.0 sign-off
====================

Release 3.0 folds ECO 2's six patches into ``rtl/``, ``tb/`` and ``tests/cases/`` (commit 5470640), so the mended function is laid out whole by the flow, as release 2.0 was from release 1.2's function.
Ports, pins, pin places and the outline are release 2.0's: the floorplan stage takes every signal pin from ``flow/pin_plan.tsv``.
Synthesis gives 56,520 cells against release 2.0's 53,623.
Every run took the flow at eight threads.

On the folded sources sign-off's bench passed 15 of 15 items (``sof_latency_cycles`` 6, stall cycles 0, first XFER_RDY 63, pass-through 2), and coverage (lines 99.38%, branches 98.88%) and mutants (29 of 30 and 18 of 20, survivors 10, 98 and 99) passed, in ``signoff run --only lock,design,bench,coverage,mutants`` of the working tree.
Each directed case of the port faults was also run alone on release 2.0's RTL with the same testbench, and every case but ``short_task``, the first ECO's, failed there (testbench guide, Directed cases).
The unit bench of the command group (``tests/unit/cmd``), which ``make unit`` does not run, fails on the new RTL (testbench guide, Known misses).

Run 093
-------

Run 093 is commit 5470640 in the working build (``make flow-final``).
The flow's last report read setup +1.35 ns and hold +0.15 ns, with 0 routing violations and placed utilization 52.7%.
The clock report passed in both modes at every corner, with insertion at ss from 3.204 ns (clk_reg) to 3.431 ns (clk_cmd), skew at most 0.468 ns within a domain and 0.405 ns across the crossings.

The ECO stage's two rounds of slew and load repair on the extracted wires each ended with ``extracted wires: 2 slew and 0 load violations``, and sign-off's electrical check failed the same two pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 535 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst clk_cmd_tap60/A 0.7596 ns (at most 0.75),
              clk_cmd_tap134/A 0.757 ns (at most 0.75)

Both are taps on ``clk_cmd_branch17_net``, which the largest inverter (``clkinv_16``) drives over about 1.1 mm from its place halfway to the trunk.
Repair leaves clock nets alone, so its rounds could not mend them.
On the routed database before the ECO stage the same net read 0.42 ns at its four taps, each a ``clkinv_4``:

.. list-table:: ``clk_cmd_branch17_net`` at ss, before and after the ECO stage of run 093
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 7_route
     - final
   * - taps 60, 134, 81, 150
     - ``clkinv_4`` each, 150 behind a delay cell
     - ``clkinv_16`` each, no delay cell
   * - pin and wire capacitance (pF)
     - 0.031 and 0.306
     - 0.143 and 0.303
   * - worst slew at a tap input (ns)
     - 0.422
     - 0.760

The trim had taken the taps to the fastest kind because their registers were late, and had taken out the delay cell ahead of tap 150.
Each of these changes loads the branch's net more, and the trim judged only its own registers' arrival.
The trim now takes a faster cell, takes out a delay cell, or takes a slower cell only while every load of the nets it touches keeps 0.675 ns at ss, the constraints' 0.75 ns less a tenth (commit c24a4c1).
The tree stage, on placement estimates, passes no such limit and is unchanged.

Run 094
-------

Run 094 ran the ECO stage of commit c24a4c1 alone on run 093's routed database, in a scratch build folder.
The first round of trim made the same changes as run 093's, and the second sped no tap where run 093's sped two.
The stage ended with 0 slew and 0 load violations, and sign-off's electrical and slack groups on its final layout passed (19 of 19 and 45 of 45; setup +1.353 ns, hold +0.151 ns).

Taps 60 and 134 kept the ``clkinv_16`` of the first round, and after the later rounds' routing their inputs read 0.730 and 0.732 ns, above the trim's 0.675 ns and 18 ps inside sign-off's limit, so the tenth of margin did not hold through the routing.
Tap 150 stayed a ``clkinv_4``, and its registers are now the latest of clk_cmd:

.. list-table:: Clock paths at ss, run 093 against run 094
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 093
     - run 094
   * - clk_cmd insertion (ns)
     - 3.431
     - 3.497
   * - skew within clk_cmd and across clk_cmd/clk_link (ns)
     - 0.468 and 0.405
     - 0.553 and 0.553
   * - clk_link and clk_reg insertion (ns)
     - 3.324 and 3.204
     - 3.324 and 3.204
   * - worst slew at a tap of ``clk_cmd_branch17`` (ns)
     - 0.760
     - 0.732

The clock report passed in both modes at every corner, with 3 ps to spare on clk_cmd insertion at ss.

Run 095
-------

A fresh clone of commit c24a4c1, beside the locked limits and with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` at eight threads.
Its final DEF is run 094's byte for byte (SHA-256 ``22aeb4459f6b...``, MD5 ``ff000d5f8188dec8306cd0c7bf947dbf``), and the clock report's figures equal run 094's in every line.
The flow took 33 minutes from the clone to the merged GDS, sign-off 71 minutes (DRC 3,966 s of it) and the project's own scripts 20 minutes. ``make views`` and ``make handoff`` ran beside sign-off, and the release check beside the own scripts.
The floorplan check passed on the final DEF, with 856 pins on their rectangles of the pin plan, chains of 1,647 or 1,648, 2,423 and 244 registers, and 178 clusters of 1,516 spare gates with every unit in reach.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 971 s
   PASS  slack        45 of 45 items passed, 1019 s
   PASS  clocks       16 of 16 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 2054 s
   PASS  drc          3 of 3 items passed, 3966 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS gunnera_sas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock report: pass
   domain timing: pass
   tb_scan_shift: PASS, 8 chains
   tb_reset_x: PASS, 858 checks

The run wrote its 20 figures into ``runs/signoff.csv``, which is committed from that clone.

.. list-table:: Sign-off of run 095
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 095
   * - testbench, coverage, mutants
     - 12 of 12 runs pass (15 of 15 items); lines 99.38%, branches 98.88%; 29 of 30 and 18 of 20 caught (survivors 10, 98 and 99)
   * - gate-level simulation
     - 24 of 24 items pass
   * - equivalence
     - the final netlist equal to the synthesized netlist and to the RTL
   * - setup at ss, func and shift (ns)
     - +1.353 and +3.847
   * - worst hold, every mode and corner (ns)
     - +0.151 (ff_n40C_1v95)
   * - clock power and total power at tt (mW)
     - 22.899 and 103.06
   * - cell area (um²) and utilization
     - 953,496 and 52.7%
   * - clock-pin slew at tt (ps)
     - 129.3
   * - clock insertion at ss, tt and ff (ns)
     - 3.204 to 3.497, 1.716 to 2.021, 1.128 to 1.379
   * - skew at ss within a domain and across crossings (ns)
     - 0.553 (clk_cmd) and 0.553 (clk_cmd/clk_link)
   * - static IR drop
     - 7.05 mV on VGND and 7.00 mV on VPWR
   * - DRC, LVS, routing, antennas
     - pass, pass, 0 violations, pass
   * - goals
     - 10 of 10, clock power 22.899 mW against 34 and cell area 953,496 um² against 980,000 among them

``scripts/clock_classes.py`` on run 095's sign-off power table gives 22.899 mW, equal to sign-off's clock power: 1,457 tree cells (input buffer, head, 3 roots, 29 trunks, 84 branches, 333 taps, 1,006 leaf buffers), 2,476 gates and copies (2 divider gates, 419 functional gates, 2,055 copies), 126 delay cells (0.22 mW), and 74.8 pF of clock wire (8.57 mW).

``make views`` and ``make handoff`` passed in the same clone: the LEF's 858 pins and 1,098 shapes match the final DEF, the Liberty ports lie within 9.3 ps of the layout's timing at ss and 1.9 ps at ff, every view reads back, the views' SDC reads setup +1.352 ns and hold +0.151 ns in func and +3.846 and +0.060 ns in shift, and every domain pair passes on the views' SPEF.
The release check (``signoff run signoff/gunnera_sas.toml --release --out build/signoff/release``) ran in the same clone from 22:01, when the sign-off verdict appeared, and ended ``SIGNOFF PASS gunnera_sas: 30 passed; not applicable: frozen, rebuilt, levels, faults``, its record check comparing 22 figures with the ``runs/signoff.csv`` that run 095 had written.
Run 095 is release 3.0, commit c24a4c1.

What was not run: the four-state simulator on the whole testbench, a proof of survivor mutants 98 and 99, and the command-group unit bench to completion (stopped after its first seed's failures).

The clock targets pass with 3 ps of room on clk_cmd insertion at ss and 47 ps on skew (Run 094).
The next step for room is at the tree stage: a branch whose taps the largest inverter cannot drive within the trim's slew limit would get a second branch cell, so that its taps can take faster kinds; it has not been tried.
