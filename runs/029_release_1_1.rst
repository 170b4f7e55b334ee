Release 1.1 sign-off
====================

Run 034 is the whole sign-off of release 1.1, commit fd6dacd.
It brings the scripted clock trees of ``runs/028_scripted_clock_tree.rst``, the per-corner extraction and the routing and ECO stages timed on the built tree of ``runs/027_extraction_correlation.rst``, and the synchronizer stitching of ``runs/026_synchronizer_stitch.rst``.
A fresh clone of the commit, beside the locked limits, ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views
   make handoff
   signoff run signoff/gunnera_sas.toml --release

The flow took 7 minutes from synthesis to the merged GDS at eight threads, and the sign-off 63 minutes, most of it DRC.
The clone's layout is byte for byte the layout that the working build made from the same commit.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  electrical   19 of 19 items passed, 818 s
   PASS  slack        45 of 45 items passed, 827 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  lvs          11 of 11 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3751 s
   SIGNOFF PASS gunnera_sas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/gunnera_sas.toml --release`` then ran in the same clone, after ``make handoff``, and compared its figures with the record that run 034 had written:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gunnera_sas: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 71 minutes, most of it in DRC (4,243 s).

.. list-table:: Figures of run 034 against run 026 (release 1.0)
   :header-rows: 1

   * - figure
     - run 026
     - run 034
   * - setup at ss, func and shift (ns)
     - +0.922, +4.267
     - +1.100, +5.354
   * - worst hold, ff (ns)
     - +0.061
     - +0.135
   * - clock insertion at ss, late (ns)
     - 4.48 to 4.52
     - 3.14 to 3.28
   * - skew within a domain, across crossings, at ss (ns)
     - 0.43, 0.30
     - 0.43, 0.34
   * - clock-pin slew at tt (ps)
     - -
     - 113.6
   * - cell area (um2), utilization
     - 876,528, 51.3%
     - 1,001,497, 53.6%
   * - power at tt, of it clock (mW)
     - 93.5
     - 124.5, 45.2
   * - IR drop
     - 0.30%
     - 0.43% (7.67 mV)

The clock trees account for most of the growth in area and power: 1,760 tree cells, 3,898 copies of the 417 functional clock gates and 2,970 delay cells.
The rest is repair, since the routing and ECO stages now time the built tree and sign-off's extraction.

Project checks
--------------

.. list-table:: Clock report, both modes alike (ns)
   :header-rows: 1

   * - corner
     - insertion cmd / link / reg
     - skew within cmd / link / reg
     - crossing cmd-link / link-reg
   * - ss_100C_1v60
     - 3.284 / 3.221 / 3.141
     - 0.432 / 0.426 / 0.252
     - 0.337 / 0.234
   * - tt_025C_1v80
     - 1.826 / 1.813 / 1.700
     - 0.261 / 0.234 / 0.155
     - 0.220 / 0.230
   * - ff_n40C_1v95
     - 1.236 / 1.235 / 1.140
     - 0.183 / 0.163 / 0.111
     - 0.164 / 0.182

The latest register at ss is a clk_cmd register behind a functional gate, eight cells from the pin with no delay cell (implementation plan, Clock trees, Insertion budget).
The timing per domain pair passed in both modes at ss and ff, on the flow's SPEF in ``make signoff`` and on the views' SPEF in ``make handoff``.
Scan shift passed a pattern through all eight chains of the final netlist (four of 1,589 registers, three of 2,379 and one of 244), and the four-state reset check passed 858 checks.

Hand-off views
--------------

Every view check passed on this layout: the LEF's 858 pins and 1,098 shapes match the DEF, the Liberty views differ from the layout's timing by at most 8.5 ps at ss and 5.4 ps at ff over 787 ports (limit 20 ps), each view reads back, and both SDCs read on the layout with 0 warnings.
The Liberty views' clock-tree arcs at zero clock slew are 1.97 (early) and 3.01 ns (late) at ss, and 0.78 and 1.14 ns at ff.

Not run
-------

``.ci/run`` passed from a clean clone of commit d9c3fcb, which holds release 1.1 and these records, with an empty ``HOME`` in 820 seconds.
The testbench and the RTL are the locked copies, unchanged since release 1.0, so the testbench figures are the same as run 026's.
