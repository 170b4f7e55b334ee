Extraction in OpenROAD
======================

The routing and ECO stages extracted the routed wires inside the layout tool and repaired on that extraction.
On release 1.2's layout the ECO stage read the worst clk_link setup at +0.99 ns, where sign-off reads +1.0995 ns, and on the ECO's layout at +0.25 ns, where sign-off reads +0.559 ns.
This record (run 042) finds two causes, moves the extraction to OpenROAD, reads the constraints on the extracted wires, and shows the result on both layouts of release 1.2 and on a full flow run of commit eaa2806 with the changed scripts.

Causes
------

The layout tool's extractor counts a capacitance on every via that sign-off's extractor does not, as "Extraction correlation with sign-off" (section Causes) found.
The routing and ECO stages take the same rules and cut resistances as sign-off, but no option of the tool's extraction command removes that via capacitance.
On the released layout the flow's own SPEFs hold 4.6% more wire capacitance than sign-off's at ss (1,321 against 1,264 pF) and 2.0% more at ff (1,044 against 1,024 pF).
On the ECO's layout they hold 4.4% and 2.0% more.
The clock trunks read about a third less resistance, for a reason that was not isolated:

.. list-table::
   :header-rows: 1

   * - net of the released layout, corner
     - flow's own extraction: C (coupling) in fF, R in ohms
     - sign-off's extraction
   * - ``clk_link_trunk0_net``, ss
     - 343.1 (95.2), 451
     - 332.4 (124.9), 693
   * - ``clk_cmd_trunk4_net``, ss
     - 358.4 (110.7), 454
     - 318.0 (95.4), 670
   * - ``net26417`` (largest signal net), ss
     - 277.1 (90.9), 1,222
     - 284.2 (94.6), 1,259
   * - ``u_tag_record.g_tag[118].stored_nexus[1]`` (sign-off's worst clk_cmd hold path), ff
     - 2.6 (0.8), 50
     - 2.1 (1.0), 51

The second cause lies in the constraints.
Their port budgets count from the register whose clock arrival lies nearest the mean, and that register is picked on the wires that the timer holds when the constraints are read.
The routing and ECO stages read the constraints before the SPEFs, so the register was picked on the wire estimates, while sign-off picks it on its extraction.
With sign-off's own SPEFs loaded after the constraints, the layout tool still read clk_reg setup 0.084 ns below sign-off on the released layout (input ``phy1_ready``, whose input delay counted from a clock arrival 0.083 ns later).
In a session with the fast corner alone, clk_link hold read 0.060 ns below sign-off.

Changes
-------

``flow/extract.tcl`` extracts one corner in OpenROAD from the saved DEF, with the kit's cut resistances and the corner's rules from the settings, and ends with exit code 1 on any error.
The extraction procedure of the settings starts one such run for each corner, side by side, deletes the old SPEF first, and stops the stage when a run fails or leaves no SPEF.
A missing or broken DEF was seen to stop it (``extraction failed at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95``).
The layout tool then reads each corner's SPEF, the constraints, and each SPEF again, and the ECO stage loads the routed database in the same order.
Because the constraints are read again, the final reports of both stages time the functional mode with ``scan_en`` held at 0, as sign-off does.
Before, they left ``scan_en`` free, and the worst clk_cmd setup path of the ECO stage's report started at ``scan_en``.
The repair itself still runs with ``scan_en`` free.
The OpenROAD version enters the stamps of both stages.

The ECO stage now repairs slew and load once more after its hold repair.
On the first full run below, hold repair put a ``buf_1`` between the port buffer of ``phy1_tx_data[1]`` and the port, although that port's hold slack was +0.18 ns before the repair, and sign-off failed the slew limit there:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst phy1_tx_data[1] 0.8363 ns (at most 0.75), hold43665/X 0.8363 ns (at most 0.75)

The second repair resized that one buffer and changed neither worst slack.

OpenROAD's SPEFs equal sign-off's byte for byte, apart from the date line, on both layouts of release 1.2 and on the final layout below, at all three corners.
The timing differences left are those of the two timers.

Release 1.2, extracted again
----------------------------

Each layout was timed in the layout tool with both corners in one session, as the ECO stage does, and with one corner a session.
The flow's column reads its own SPEFs with the constraints first, as the ECO stage did.
The third column reads the new SPEFs in that order, and the last two in the new order.
Sign-off's figures are the worst slack of each path group in its reports.

.. list-table:: Released layout, worst slack in ns
   :header-rows: 1

   * - check, clock
     - sign-off
     - flow's own SPEFs
     - new SPEFs, constraints first
     - new, both corners
     - new, one corner
   * - setup at ss, clk_link
     - +1.0995
     - +0.9876
     - +1.0979
     - +1.0979
     - +1.0979
   * - setup at ss, clk_cmd
     - +4.3691
     - +4.2073
     - +4.3699
     - +4.3699
     - +4.3699
   * - setup at ss, clk_reg
     - +2.6350
     - +2.5353
     - +2.5510
     - +2.6309
     - +2.6332
   * - hold at ff, clk_link
     - +0.1483
     - +0.1542
     - +0.1531
     - +0.1465
     - +0.1483
   * - hold at ff, clk_cmd
     - +0.1355
     - +0.1370
     - +0.1355
     - +0.1355
     - +0.1355
   * - hold at ff, clk_reg
     - +0.1793
     - +0.1813
     - +0.1793
     - +0.1793
     - +0.1793

.. list-table:: ECO layout, worst slack in ns
   :header-rows: 1

   * - check, clock
     - sign-off
     - flow's own SPEFs
     - new SPEFs, constraints first
     - new, both corners
     - new, one corner
   * - setup at ss, clk_link
     - +0.5591
     - +0.2522
     - +0.5566
     - +0.5566
     - +0.5566
   * - setup at ss, clk_cmd
     - +2.4356
     - +2.2428
     - +2.4348
     - +2.4348
     - +2.4348
   * - setup at ss, clk_reg
     - +2.6101
     - +2.5181
     - +2.5306
     - +2.6079
     - +2.6084
   * - hold at ff, clk_link
     - +0.1474
     - +0.1550
     - +0.1535
     - +0.1488
     - +0.1473
   * - hold at ff, clk_cmd
     - +0.1355
     - +0.1370
     - +0.1355
     - +0.1355
     - +0.1355
   * - hold at ff, clk_reg
     - +0.1793
     - +0.1813
     - +0.1793
     - +0.1793
     - +0.1793

Full flow
---------

``make flow-final`` ran the changed flow from synthesis at eight threads, and ``signoff run signoff/gunnera_sas.toml -j 4 --only slack,electrical`` judged its layout.
For comparison, the routing and ECO stages of commit eaa2806 ran unchanged on the same clock-tree database, whose routing stage gave the same DEF up to its extraction, and sign-off judged that layout too.
The flow's figures come from a session of the final database with both corners and the functional constraints, read in the order of each version's scripts.
For the changed scripts this is the ECO stage's own report (``worst slack max 1.18``, ``worst slack min 0.14``).
The report of the scripts of eaa2806 read +1.08 and +0.14 ns, with clk_cmd setup at +2.61 ns on a path from ``scan_en``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        45 of 45 items passed, 471 s
   figures: period_ns=13.333 setup_slack_ns=1.1855 hold_slack_ns=0.13578

.. list-table:: Worst slack in ns, flow against sign-off
   :header-rows: 1

   * - check, clock
     - scripts of eaa2806: flow
     - sign-off
     - changed scripts: flow
     - sign-off
   * - setup at ss, clk_link
     - +1.0827
     - +1.1861
     - +1.1848
     - +1.1855
   * - setup at ss, clk_cmd
     - +3.4452
     - +3.5805
     - +3.5830
     - +3.5814
   * - setup at ss, clk_reg
     - +2.7848
     - +2.7151
     - +2.7118
     - +2.7137
   * - hold at ff, clk_link
     - +0.1407
     - +0.1385
     - +0.1385
     - +0.1385
   * - hold at ff, clk_cmd
     - +0.1372
     - +0.1347
     - +0.1358
     - +0.1358
   * - hold at ff, clk_reg
     - +0.1813
     - +0.1647
     - +0.1657
     - +0.1866
   * - worst hold in any mode and corner
     - 
     - +0.1020 (shift, ff)
     - 
     - +0.1358

The flow now reads the worst setup at ss 0.7 ps and the worst hold at ff 0.0 ps from sign-off.
Every clock's setup lies within 2 ps.
clk_reg hold reads 0.021 ns below sign-off (0.018 ns in a session of the fast corner alone), on a path from the input ``reg_write`` to a clock gate.
Sign-off credits 0.018 ns of clock reconvergence pessimism between the register that the input delay counts from and the gate, and the layout tool credits none, so the flow errs on the safe side there.
The ECO stage inserted 1,124 hold buffers, against 1,082 with the scripts of eaa2806, and sign-off's worst shift-mode hold rose from +0.102 to +0.136 ns.

Extraction time
---------------

The extractor runs on one thread, whatever thread count it is given (99% of one core, and equal SPEFs, at one and at four threads).
One corner of the released layout took 76 s and 0.7 GB.
Three corners side by side took 93 s in the routing stage and 84 s and 83 s in the two ECO runs, against about 20 s for the layout tool's own extraction at eight threads.
The flow from the floorplan to the final check took 484 s.

Not checked
-----------

- The functional ECO's stages (``flow/eco_function.tcl``, ``flow/eco_repair.tcl``) now read the SPEFs, constraints and SPEFs in the same order, and their make rules depend on the extraction script, but no functional ECO was run with the changes.
- The hand-off views now copy the final layout's SPEFs, which the ECO stage extracted as sign-off does, in place of their own extraction in the layout tool. They were not written from this run's layout.
- The clock report, the domain table and the rest of sign-off (DRC, LVS, antennas, IR drop) were not run on this run's layout, whose clock trees are those of release 1.2.
- The hold margin of 0.1 ns was not revisited, and the clock reconvergence credit on clk_reg hold was not pursued.
