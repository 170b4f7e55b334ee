Second functional ECO
=====================

The second ECO mends eleven faults at the ports of release 2.0 on its routed database (``eco/eco2/``).
The RTL patch touches ten files and the testbench patch adds a directed case for each fault, which failed on release 2.0 in the four-state simulator and passes on the patched copy.
With those two patches alone, 11 of the 12 runs of sign-off's bench pass on the patched copy (``make ECO=eco2 eco-bench``), and ``credit_hold`` fails its beat-to-SOF check with 7 cycles, the listed miss of release 2.0.
The third patch takes the read beat to SOF to 6 cycles (implementation plan, Read data to SOF), and the fourth adds the ``aborted_read_data`` case, which catches a mutant that survived the mutants check on the patched RTL.
The patched copy synthesizes to 56,330 cells against 53,623 (55,942 without the third patch).

Every trial ran at eight threads on the released database, which the working build rebuilt from commit 5022c19 (release 2.0's sources) in 15.6 minutes.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - measure
     - figure
   * - registers and clock gates added, removed, replaced (same name, other reset)
     - 236 (2 clock gates), 2, 19
   * - changed points of the register comparison
     - 2,753
   * - cells of their fan-in cones in the patched netlist
     - 25,103
   * - patched gate outputs proved equal to released ones (of 22,248 candidates)
     - 17,688
   * - cone cells still needed after reading the proved nets from the layout
     - 14,087, of which 243 reused and 13,844 new
   * - released cells removed
     - 12,460

The ECO is large because the tag's life now ends at its RESPONSE frame, which changes the next state of every tag's six state registers, and because the link engine's connection and answer timing feed most of its registers.
A trial of the patch without the tag release changed 1,285 points and needed 3,909 new cells.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - 059
     - Patch without the tag release. Whole cones copied, new cells pulled between their drivers and loads, only changed nets routed again
     - 18,471 new cells at first; with the proved nets read from the layout 3,909. Routed, repaired and finished: setup -2.53 ns at the end, on ``u_rx_dispatch1.header_hit`` through eleven new cells, each followed by a slew buffer, so the pulled places left long wires. The floorplan check failed on clk_link's chains (1589, 1587, 1589, 1589), both removed registers having been on chain 1.
   * - 060
     - Whole patch. New cells spread by incremental global placement at density 0.75 with every released cell locked, chains evened out
     - Setup +0.01 ns after repair, but incremental routing of 9,782 nets left an overflow of 40,934, and the detailed route rested at 16,768 violations (DRT-9976), so antenna repair could not run (788 nets). Stopped.
   * - 061
     - Density 0.6, and every signal net routed again as the routing stage does (commit 3440472)
     - Global routing put 4.2% of the die above 100%, worst at (1007, 773) um. The detailed route closed with 0 violations after 20 minutes. The repair stage then added 2,133 buffers against 2,373 slew violations of the new wires, and its route of them took 27 minutes to reach 0 violations: setup +0.23 ns, hold +0.15 ns. The final stage's antenna check found none, and its first write read 230 slew and 4 load violations on the extracted wires. Its slew and load round added buffers whose route still swung between 7 and 45 violations after 40 minutes, and the run was stopped there.
   * - 062
     - No slew and load round in the final stage (commit 9fd6a9d), from run 061's routed database
     - The final stage wrote the layout in 4 minutes, with the same 230 slew and 4 load violations, setup +0.23 ns and hold +0.15 ns in the layout tool. The floorplan check passed all 107 items: 53.0% placed, the chains at 1614/1615 on clk_link, 2422/2423 on clk_cmd and 244 on clk_reg, every pin in place. ``make ECO=eco2 eco-signoff SIGNOFF_FLAGS=--record`` started on it at 04:10 and was stopped in DRC at 04:39, once equivalence had failed (below).
   * - 063
     - Candidates kept only where the released layout's net of that name reads as the released netlist's (1,027 left out), at most two added registers on a clock leaf, each added clock gate amid its registers, repair on the global routes before the detailed route
     - 14,005 new cells and 12,471 removed. The function stage's detailed route ended at 1,034 violations after 34 minutes, with setup +0.32 ns and hold +0.05 ns, and its routed change (``build/eco2/db/7_change``) passed sign-off's equivalence with the patched netlist: ``signoff run signoff/gunnera_sas_eco2.toml --only equiv -D layout=`` a folder with that DEF and its netlist written from it by OpenROAD's ``write_verilog``, 6 of 6 items. On the same folder ``--only rtl,gatesim,frozen`` gave rtl 6 of 6 (the netlist against the patched RTL), gatesim 22 of 24 (only ``credit_hold`` on both netlists, the listed beat-to-SOF miss), and frozen 5 of 7: 1,796 released cells had moved by a few um (``_040568_`` was at 2194.2 1411.68, is at 2191.44 1411.68), and 30 names of the except list, written from run 062, matched no change. The repair stage was still routing at hand-off, at 178 violations.

   * - 064
     - The added registers clocked again after the placer's spread, from the leaf nearest their place (commit d2edcd2), then with new leaf buffers and copies of released gates where no leaf with room stands within half a leaf's span (commit 4d7def8)
     - The first try clocked the registers over a median of 139 um and up to 575 um, and the second stopped on a register under a released gate, whose leaves are gate copies. The third put added registers on 42 released leaves and 38 new ones (8 gate copies) and was stopped in its route for run 065.
   * - 065
     - The third patch, the forwarding of the transmit buffer (commit 7f2abb7): 368 registers and clock gates added, 2,959 changed points
     - The change stage routed with 0 violations, 51 released leaves and 66 new ones took the added registers. On the routed change 102 pins were over the slew or load limit before repair, two of them clock pins, a released leaf's input and a new leaf's at 1.37 ns, whose feed net held several new leaves, and the clock divider's registers came 0.29 ns later than in the release (3.45 against 3.16 ns at ss). 2,641 released cells had moved by a few um, since the detailed route's own antenna repair legalized its 111 diodes. Stopped in the repair stage.
   * - 066
     - The released cells locked through the detailed routes, and a clock feed given a second new cell only where no free feed stands within a leaf's span (commits ac7e252 to 3de6b92)
     - The change stage routed with 0 violations, setup +0.55 ns and hold +0.07 ns, and still 1,838 released cells had moved. A trace of the stage, with the moved cells counted after each step, found every move in the repair on the global routes, which legalizes the buffers that it inserts around cells that are only held: none had moved before it, 1,834 after it. The repair stage ended at setup +0.55 ns and hold +0.15 ns, with 6 shorts left where more nets than tracks meet at (1047 to 1068, 811 to 839) um. The final stage's first route, with every cell locked, swung between 1 and 89 violations for 25 minutes and was stopped; without the lock (commit 7e7019c) it swung between 2 and 27 for 50 minutes and was stopped too. Sign-off's function and equivalence groups passed on the routed change (below).

The repair stage's route and the final stage's slew round show what the change costs: the new tag-state and link-engine logic sits where the removed logic was, around (1000 to 1200, 600 to 1000) um, and the detailed routes there take tens of minutes for each round of buffers.
A smaller change would need the patch to touch fewer registers' next state, or the placer to be given the whole region to spread, which a functional ECO with its frozen placement does not allow.

Sign-off of run 062
-------------------

The groups that ended before the run was stopped:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, antenna, grid, parasitics,
         slack (45 of 45), corners, placement, macros, routing, exceptions,
         constrained, sdc
   FAIL  bench        14 of 15 items passed (credit_hold, the listed miss)
   FAIL  electrical   9 of 19 items passed
         slew/func/ss_100C_1v60: 230 pins over; worst u_tx_buffer1.release_aborted$_DFF_PP0_/CLK 3.119 ns (at most 0.75)
         capacitance/func/ss_100C_1v60: 4 pins over; worst clk_cmd_leaf344/X 547.8 fF (at most 330.5)
   FAIL  gatesim      11 of 24 items passed
         final/test=workload: [port 0 link] OPEN not answered within 16 cycles of EOAF
   FAIL  equiv        4 of 6 items passed
         registers: 2103 of 13971 registers' next states differ from the synthesised netlist
         macros: 4 of 464 macro inputs differ from the synthesised netlist
   FAIL  clocks       11 of 16 items passed
         port_skew/func/ss_100C_1v60/clk_cmd: 1.4471 ns (at most 0.79998), u_tag_state.abort_sent[65]$_DFF_PP0_/CLK at 4.498

2,027 of the 2,103 registers are changed points, and the other 76 sit behind changed clock gates (``u_rx_buffer0.g_out[2].u_gate_out``, whose enable is new logic).
A simulation of the ECO's final netlist and the patched netlist on shared random values found that 396 of the 17,369 nets that the layout stage had read from the layout by name read otherwise than the patched nets that the proof had paired them with: the proof pairs synthesized netlists, and in the released layout repair had given some of those names to nets of another value (the first six were inverter outputs, ``_002884_`` driven by ``_042406_`` among them).
The new logic that reads them is therefore wrong.
Run 063 checks each pair on the released layout's own netlist as well.
The clock misses come from the clock connection: two clk_cmd leaves took 58 and 54 added registers, and the added clock gate ``u_tx_buffer1.u_release_gate`` drove its nine registers over a long unbuffered net.

Run 067
-------

Run 067 built the layout with commit 578a142. The change stage routed with 0 violations in 23 minutes, setup +0.54 ns and hold +0.08 ns, and a comparison of its DEF with the release's found no released cell moved but antenna diodes. The repair stage ended at setup +0.47 ns and hold +0.15 ns with one short left on met3, which the final stage's route closed: 0 violations, 0 antenna faults in the first round. The floorplan check passed all 107 items. ``make ECO=eco2 eco-except`` wrote 13,676 removed cells and 379 added registers and gates into the frozen table (commit 06971a6).

A partial sign-off (``signoff run signoff/gunnera_sas_eco2.toml -j 8 --only lock,design,size,structure,frozen,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv``) gave:

.. code-block:: text

   PASS  lock, design, size, structure, grid, equiv (6 of 6), placement, antenna,
         macros, parasitics, slack (45 of 45), corners, routing
   FAIL  electrical   13 of 19 items passed
         slew/func/ss_100C_1v60: 12 pins over; worst load_slew58187/A 1.611 ns (at most 0.75)
         capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew42163/X 87.86 fF (at most 81.49)
   FAIL  frozen       6 of 7 items passed
         clock_tree: 58 changes: eco2_clock_leaf0 (added), eco2_clock_leaf1 (added), ... and 53 more
   FAIL  clocks       14 of 16 items passed
         slew/func/tt_025C_1v80: 290.33 ps (at most 150), u_tx_buffer1.stage1_data[13]$_DFFE_PP0P_/CLK; 154 of 14101 pins over
   PASS  exceptions, constrained, sdc
   figures: setup_slack_ns=0.46695 hold_slack_ns=0.14623 cell_area_um2=9.936e+05 synth_cells=56322

The clock-tree item counts the new leaf buffers and gate copies of the added registers, which ``flow/frozen_except.py`` does not write into the except list. The slew misses are on buffers that repair added in the change.

Run 068
-------

Run 068 keeps run 067's change and repair stages (``build/eco2/db/7_route``) and runs the final stage of commit 0a56651 (``flow/eco_final.tcl`` with ``flow/eco_clock_fix.tcl``). A typical-corner timing of run 067's final layout had found each of the 154 clock pins over 150 ps on a net that the ECO had loaded: released taps with 14 to 19 loads (the release's take at most 12), released leaves with added registers, copies of added gates with eight registers up to 35 um round them, and a new leaf hung on a released trim delay cell (``clock_trim_delay402``, 1.38 ns at ss, one of the 12 slew misses). Before its route the stage now:

- moves 4 new clock cells off released delay cells whose output read over 200 ps, onto those cells' inputs;
- gives 29 clock cells the next larger kind (20 of them released taps, leaves and gates) and hands half the registers of 4 new gate copies to a new copy each; 15 steps were refused, because the stepped cell's input would read over 0.675 ns at ss or its input is a branch net;
- repairs slew and load with margins of 10% and 5% (5 slew and 1 load miss found, 5 buffers inserted), with every placed cell held.

Its route needed 78 nets, and its first write read 0 clock pins over 147 ps at tt and 4 pins over the slew limit; the round on the extracted wires stepped up 3 new repair buffers (``load_slew58404`` from buf_4 to buf_8) and routed 6 nets. The final write: 0 route violations, 0 antenna faults, 0 clock pins over 147 ps at tt (worst 146 ps), 0 slew and load violations at the three corners, setup +0.58 ns and hold +0.12 ns in the layout tool; the floorplan check passed 107 items, and a comparison of the released and final DEFs found no released cell moved or resized but 20 clock cells. ``make ECO=eco2 eco-except`` wrote 13,676 removed cells, 383 added registers and gates and 78 new or resized clock tree cells into the frozen table (commit 34f4cde).

Tries of the final stage before it, in the same session, each judged and mended:

- the release's clock cells are fixed in the database, so a larger kind overlapped its neighbours until the stage freed and legalized them;
- a tap stepped to clkinv_16 loaded its branch net to 0.89 ns at ss; the step now stands only within the input bar;
- a tap stepped to clkinv_8 was moved by the legalizer, and its 974 um branch net, routed again, read 0.76 ns where it had read under 0.675 ns; released cells on branch nets now keep their kind, and new drivers are stepped or split before released ones;
- with an input bar of 0.6 ns, 31 clock pins stayed at up to 153 ps at tt; the bar is 0.675 ns again;
- a repair buffer's 195 um connection routed round the congested change over 1,185 um (0.27 pF) and read 1.15 ns at ss; the round on the extracted wires steps up such drivers;
- repair in the final stage moved 4 released cells a few um, which ``signoff run signoff/gunnera_sas_eco2.toml --only frozen`` counted in its placement item (clock_tree passed with the new except list); the stage now holds every placed cell while it fixes and repairs.

The whole ``make ECO=eco2 eco-signoff SIGNOFF_FLAGS=--record`` on this layout (sign-off 80 minutes of DRC among its groups, then the project's scripts) gave:

.. code-block:: text

   PASS  lock, design, size, structure, bench (15 of 15), grid, crossings, antenna,
         equiv (6 of 6), coverage (6 of 6), placement, parasitics, electrical (19 of 19),
         slack (45 of 45), corners, macros, power, rtl (6 of 6), gatesim (24 of 24),
         routing, ir, exceptions, clocks (16 of 16), constrained, sdc, frozen (7 of 7),
         mutants (2 of 2; survivors 10, 98, 99), lvs (11 of 11), drc (3 of 3)
   FAIL  goals        11 of 13 items passed
         fail cell_area_um2: 9.9389e+05 (at most 9.8e+05)
         fail cells_moved: 7 (at most 0)
   figures: bench_sof_latency_cycles=6 setup_slack_ns=0.57967 hold_slack_ns=0.12473
            cell_area_um2=9.9389e+05 power_mw=105.62 synth_cells=56322
   SIGNOFF FAIL gunnera_sas_eco2 (not signed off): 29 passed; failed: goals
   clock report: 6 failed
     func/shift ss_100C_1v60 insertion clk_link 3.990 (3.5) FAIL u_tx_buffer0.stage2_data[27]
     func/shift ss_100C_1v60 skew clk_link 1.133 (0.6) FAIL u_resp_router.last_tag[2] to u_tx_buffer0.stage2_data[27]
     func/shift ss_100C_1v60 crossing clk_cmd/clk_link 0.966 (0.6) FAIL u_nexus_table...stored_address[32] to u_tx_buffer0.answer_index[0][1]
   domain timing: pass;  scan-shift: PASS, 8 chains;  reset-x: PASS, 858 checks

The cell-area goal is the locked goal of the release 2.0 re-spin; the ECO's new cells (about 14,000 against about 13,700 removed, with repair and hold buffers) take the area from 914,612 um² to 993,890. ``cells_moved`` counts the 7 released clock cells that the final stage gave a larger kind and the legalizer moved; the frozen table excepts them, but the ECO's own goal holds every released cell in place. The clock report's misses are at ``u_tx_buffer0.stage2_data``, whose leaf ``eco2_clock_leaf38`` the change stage hung on the released trim delay cell ``clock_trim_delay217``, whose leaf is trimmed late: its registers arrive at 3.80 ns at ss against a mean of about 3.05. Sign-off's clocks group judges port registers only and passed.

Sign-off of run 066's routed change
-----------------------------------

The routed change (``build/eco2/db/7_route``) was written as DEF and netlist into a folder and judged with ``signoff run signoff/gunnera_sas_eco2.toml -j 4 --only design,bench,coverage,mutants,equiv,rtl,gatesim -D layout=FOLDER``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     6 of 6 items passed (lines 99.373 %, branches 98.767 %)
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (29 of 30 and 18 of 20 caught; survivors 10, 98, 99)
   figures: bench_stall_cycles=0 bench_first_xfer_rdy_cycles=63 bench_sof_latency_cycles=6
            bench_pt_latency_cycles=2 bench_cycles=37610 bench_credit_hold_stall_cycles=1242

The frozen, layout and timing groups were not run, because the layout was not finished and its released cells had moved.

A trace of the change stage, a copy of ``flow/eco_function.tcl`` with the moved released cells counted after each step and run at four threads, gave:

.. code-block:: text

   MOVES after place_new_cells, global_placement, detailed_placement, the first repair: 0
   MOVES after the repair on the global routes: 1834  _040547_ 2145440 1365440 -> 2144980 1365440
   with the released cells locked from that repair on (commit 578a142):
   MOVES global_route_repair: 0
   MOVES antennas: 0

Runs 069 to 075
---------------

These runs rebuilt the released database from release 2.0's sources (``make flow-final``, eight threads) and ran ``make ECO=eco2 eco`` at eight threads on the working tree after each change below. Cell area is sign-off's measure (cells without fill, decap and taps), read from each DEF by a short script, and the clock figures are those of ``scripts/clock_report.tcl`` at ss in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 9 9 18

   * - run
     - change
     - cell area um²
     - setup ns
     - hold ns
     - clk_link insertion, skew, clk_cmd/clk_link crossing (ns)
   * - 068
     - as recorded above
     - 993,890
     - +0.58
     - +0.12
     - 3.990, 1.133, 0.966
   * - 069
     - a new leaf or gate is fed from ahead of a trim delay cell that serves one leaf; a released clock cell steps only where the larger kind fits in its place, else hands the ECO's loads to a copy
     - 991,573
     - +0.76
     - +0.15
     - 3.574, 0.718, 0.630 (clk_cmd insertion 3.498)
   * - 070
     - a copy of each released tap drives the new leaves and gates on it; setup margin 0.1 ns in the change stage
     - 991,383 (change stage)
     - 
     - 
     - stopped: a tap copy on ``clock_delay166`` read 1.85 ns at its input and clocked its registers at 4.8 ns
   * - 071
     - no tap copy behind a delay cell; change stage setup margin 0, scan_en low for setup repair, slew and load margins 10% and 5%; sizing down in the repair stage
     - 980,454 (repair stage)
     - 
     - 
     - stopped: tap copies loaded the branch nets (``clk_link_branch10`` 5 to 8 loads), clk_link insertion 3.925 before the final stage
   * - 072
     - no tap copies; feeds that drive a balance delay cell passed over
     - 981,865
     - +0.11
     - +0.12
     - 3.828, 0.975, 0.766; 32 leaf inputs at 0.86 ns on ``clk_link_tap4``, which took 14 new cells
   * - 073
     - final stage mends clock nets over the slew limit; repair stage sizes down ahead of its slew repair
     - 981,849
     - −0.67
     - +0.14
     - 3.627, 0.783, 0.649 (clk_cmd 3.502)
   * - 074
     - final stage repairs setup behind its slew repair; sizing down before the incremental route, with released cells locked
     - 981,861
     - +0.10
     - +0.14
     - not measured
   * - 075
     - sizing down with released cells held only by their mark, to a 0.1 ns margin, moved released cells put back
     - 978,161
     - +0.11
     - +0.14
     - sign-off run below

The area came from repair on estimates. In run 069 the change stage's global routes read 0.26 ns of setup slack where the same netlist's extracted wires read 0.78 ns, and repair for the 0.3 ns margin on them had taken 1,611 buffers and sized up 3,656 new cells. Repair's new cells in run 070's change stage were 4,399 slew buffers (31,876 um²), 2,208 setup buffers (14,151 um²), 2,211 cells of rebuilt logic (13,111 um²) and 408 hold buffers (1,968 um²), against 86,508 um² of removed cells and 88,486 um² of new cone cells. Without a setup margin on estimates and with scan_en held low in setup repair, run 071's change stage added no setup buffers in its placement round and 289 on the global routes. A trial change stage with slew and load margins of 10% and 5% (at four threads, in a scratch folder) took 5,000 um² less than one with 25% and 10%, and one whose setup repair rebuilt no logic (``-skip_pin_swap``) took the same area and ended at −0.58 ns on the extracted wires, so it was not kept.

Sizing down (``repair_timing -recover_power 100``) gives back area only where it can end above its margin, and is otherwise taken back whole. On the global routes of the change stages of runs 069 and 070 it sized nothing, and in the repair stage it was taken back three times: under the incremental global route (run 073), with the released cells locked (run 074), and, in a trial at eight threads on run 073's change, with a 0.05 ns margin (ended at 0.017 ns). With the released cells held only by their mark and a 0.1 ns margin it sized 3,066 cells and gave back about 4,100 um² (run 075). It moved 4 released cells, which the stage put back before legalizing.

Tap copies (runs 070 and 071) were dropped: a copy loads its tap's input net, which is a branch net or the output of one of the balance's small delay cells, and every register behind that net came later.

Run 075
-------

Run 075 is ``make ECO=eco2 eco`` on commit edca810's flow scripts, built before two comments in ``flow/eco_function.tcl`` were reworded for that commit; no command changed. The change stage added 1,535 and 2,385 slew buffers, 2,733 setup buffers on the global routes and 157 hold buffers, and read +0.37 ns of setup and +0.11 ns of hold on its extracted wires. The repair stage sized 3,066 new cells, added 72 slew buffers and 370 hold buffers, and routed 7,566 nets. The final stage found ``clk_link_tap4`` (0.80 ns), ``clk_link_tap137`` (0.89 ns) and ``clock_trim_delay258`` (1.10 ns) over the slew limit at their loads, gave the tap clkinv_8 in its place and handed the new loads of the other two to copies, took the register clock pins over 147 ps at tt from 184 to 0 in four rounds, and after one round on the extracted wires (8 slew violations, a copy for ``clock_delay73``) ended with 0 slew and load violations, setup +0.11 ns and hold +0.14 ns. The floorplan check passed, and ``make ECO=eco2 eco-except`` wrote 13,676 removed cells, 384 added registers and clock gates and 77 new or resized clock tree cells into the frozen table. A partial sign-off (``--only lock,design,size,frozen,goals``) read ``cells_moved`` 0 and ``cells_resized`` 10, and the frozen group passed 7 of 7.

The whole sign-off of this layout and the except list of commit edca810 (``make ECO=eco2 eco-signoff SIGNOFF_FLAGS=--record``, given ``-o`` for the GDS and the floorplan check's stamp so that make did not build the layout again for the two reworded comments) took 37 minutes and gave:

.. code-block:: text

   PASS  lock, design, size, structure, bench (15 of 15), crossings, grid, equiv (6 of 6),
         parasitics, electrical (19 of 19), corners, slack (45 of 45), antenna, placement,
         coverage (6 of 6), macros, exceptions, clocks (16 of 16), constrained, sdc, routing,
         rtl (6 of 6), power, frozen (7 of 7), ir, gatesim (24 of 24), mutants (2 of 2;
         survivors 10, 98, 99), lvs (11 of 11), drc (3 of 3), goals (13 of 13)
   figures: bench_stall_cycles=0 bench_first_xfer_rdy_cycles=63 bench_sof_latency_cycles=6
            bench_pt_latency_cycles=2 cell_area_um2=9.7816e+05 power_mw=105.47
            setup_slack_ns=0.10957 hold_slack_ns=0.14458 synth_cells=56322
   SIGNOFF PASS gunnera_sas_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   clock report: 8 failed
     func/shift ss_100C_1v60 insertion clk_cmd  3.504 (3.5) FAIL u_tag_state.routed[34]
     func/shift ss_100C_1v60 insertion clk_link 3.616 (3.5) FAIL u_tx_buffer1.release_tag[6]
     func/shift ss_100C_1v60 skew clk_link      0.772 (0.6) FAIL u_resp_router.last_tag[2] to u_tx_buffer1.release_tag[6]
     func/shift ss_100C_1v60 crossing clk_cmd/clk_link 0.650 (0.6) FAIL u_tag_state.aborted[42] to u_resp_router.s2_dropped
   domain timing: pass;  scan-shift: PASS, 8 chains;  reset-x: PASS, 858 checks

Every row at tt and ff passed, and clk_reg passed at every corner. The late registers are the ECO's own. ``u_tx_buffer1.release_tag`` hangs on a copy of the added gate ``u_tx_buffer1.u_release_gate``, and ``u_tx_buffer1.stage1_data`` on the new leaf ``eco2_clock_leaf53``, both fed from ``clk_link_tap142``. That tap drove 2 leaves in the release (registers at up to 3.22 ns at ss) and sits behind the trim delay ``clock_trim_delay318``; the change stage hung 10 new leaves and 3 gate copies on it, the feed limit's last step allowing any number, and its new registers arrive at 3.59 to 3.62 ns. The added ``u_tag_state`` registers at 3.50 ns sit on the released leaf ``clk_cmd_leaf259`` under ``clk_cmd_tap136``, a clkinv_2. The earliest clk_link registers (``u_resp_router.last_tag``, 2.81 ns) are released ones, as in the release, so the skew follows the late new registers.

A trial change stage that passed over every leaf whose registers arrive after 3.3 ns at ss (in a scratch folder at four threads, run through the final stage and the clock report) took clk_cmd to 3.467 ns, but sent new leaves up to 1,118 um from their feeds and left clk_link at 3.872 ns, skew 0.990 ns, and 986,670 um² of cell area, so it was not kept. A second trial at eight threads, which also took no feed behind one of the balance's delay cells and at most three new cells on a tap, hung new leaves a median 204 um and up to 901 um from their feeds; 17 tap nets read 0.68 to 1.86 ns at their loads before the final stage, and its route was stopped with 81 violations left in its later passes, so that trial has no clock report.

Run 076 tried the mend in the final stage instead, on run 075's change and repair stages (make rebuilt the change stage at commit 6414344, whose comments had changed, and it came out the same, so the repair stage was kept): each new leaf, gate or added register whose registers arrived after 3.40 ns at ss moved to the feed or leaf of the nearest released leaf of its clock whose registers arrived by 3.20 ns, within a leaf's span and two to a target. It moved 32 of them and found no earlier feed within reach for 14. The stage ended with 0 slew and load violations, setup +0.10 ns, hold +0.10 ns and 978,190 um² of cell area, but the clock report read worse: clk_cmd insertion 3.657 ns and skew 0.689 ns (at ``u_tag_state.cause[98]``, on a leaf that had taken moved registers), clk_link insertion 3.635 ns and skew 0.789 ns, and the clk_cmd/clk_link crossing 0.655 ns, 10 rows failed. The moved loads made their new leaves late in turn, so the change was not committed.

After it, ``make ECO=eco2 eco`` at commit 0f2b5d6 rebuilt run 075's final stage: the layout came out with the same cell area (978,160 um² by the short script), setup +0.11 ns, hold +0.14 ns and 0 slew and load violations, and ``make ECO=eco2 eco-except`` left the frozen table unchanged.

Runs 077 to 079: late clock drivers split in the final stage
------------------------------------------------------------

Three trials ran the final stage alone on run 075's repair database (``build/eco2/db/7_route``, in scratch folders, at four or eight threads) with a new step ahead of the clock-pin slew repair, and were judged by ``scripts/clock_report.tcl`` on the first written layout (func, ss). None was kept; the code stands in no commit.

.. list-table::
   :header-rows: 1
   :widths: 8 50 12 30

   * - run
     - step
     - cell area um²
     - clk_cmd insertion; clk_link insertion, skew; crossing (ns)
   * - 077
     - for every register over 3.38 ns at ss, the first released driver above it that carries ECO loads hands them to copies of itself beside it, up to seven loads a copy (30 drivers, 52 copies)
     - 978,931
     - 3.471; 3.816, 0.961; 0.815
   * - 078
     - as 077, each copy fed through its own copy of the chain of balance delay cells above the driver (``clock_delay169`` and ``clock_trim_delay318`` above ``clk_link_tap142``)
     - 978,587
     - 3.465; 3.796, 0.993; 0.797
   * - 079
     - as 078, four loads a copy, copies keep their kind, and taps fed straight from a branch net keep their loads
     - 978,623
     - 3.509; 4.031, 1.165; 0.680

Run 077 mended clk_cmd, but the final stage's own feed step moved the copies of ``clk_link_tap142`` and ``clk_link_tap137`` ahead of their delay cells onto ``clock_delay169`` and ``clock_delay165`` (clkbuf_1 and clkdlybuf4s15_1), which then read 0.77 ns at their loads, and the registers behind ``clk_link_tap137``'s copy arrived at 3.82 ns. In run 078 the copied chains kept the released delay cells' loads, but the slew repair gave the copy of ``clk_link_tap21`` a clkinv_8, which loaded ``clk_link_branch10`` to 0.89 ns, and the net repair then copied ``clk_link_branch10`` onto ``clk_link_trunk3`` and the trunk in turn: every register under ``clk_link_branch11`` and the delay cells ``clock_delay146`` to ``clock_delay149`` came 0.40 ns later than in the release. Run 079 held the copies' kind, so the slew repair split them again behind the clkbuf_1 chain copies, and clk_link reached 4.03 ns. The tap copies of runs 070 and 071 and these three trials show the same limit: a copy anywhere in the trees loads a net that was balanced for its released loads, and the late registers are the ECO's added registers in ``u_tx_buffer0`` and ``u_tx_buffer1``, whose nearest taps are weak or trimmed.

Runs 080 to 082: six more faults in the ECO
-------------------------------------------

The fifth and sixth patches mend six more faults at the ports (a completion taken before ``rst_cmd_n`` answered GOOD, XFER_RDY and DATA frames and a CHECK CONDITION after a task management response, a DONE and an OPEN for an initiator with nothing left to send, and a port whose RESPONSEs cannot leave stopping every command of both ports), with a directed case for each (``doc/testbench.rst``). The patched copy synthesizes to 56,520 cells and 608,718 um² of standard cells, against 56,322 cells and 605,911 um² with the first four patches. Every run below was ``make ECO=eco2 eco`` at eight threads on the released database.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 12 12 12

   * - run
     - RTL
     - changed points
     - cells removed
     - area, change stage (um²)
     - area, repair stage (um²)
     - area, final (um²)
   * - 075
     - patches 01 to 04
     - 2,959
     - 13,678
     - 979,498
     - 
     - 978,161
   * - 080
     - first form of patch 05, and 06
     - 2,967
     - 14,536
     - 994,914
     - 988,302
     - stopped in the final stage
   * - 081
     - patch 05 with the give-back registered, and 06 with the reset case on both ports
     - 3,375
     - 15,667
     - 994,286
     - 990,176
     - 992,032
   * - 082
     - as 081, with no setup repair on the change stage's global routes (scratch flow copy, six threads)
     - 3,375
     - 15,667
     - 969,536
     - 988,087
     - stopped

Cell area is sign-off's measure, read from each DEF by a short script. The growth is repair, not the new logic: against the release, run 081's final layout holds 101,190 um² of new cone cells for 99,169 um² of removed cells, and 36,360 um² of slew and load buffers (5,260), 14,943 um² of setup buffers (2,926), 7,914 um² of rebuilt logic (1,446) and 2,342 um² of hold buffers (585), where run 075 had 28,037, 11,361, 5,500 and 2,016 um². On the change stage's global routes run 080 started its setup repair at −3.57 ns with 1,067 failing endpoints, where run 075's netlist started at −2.27 ns with 546; the worst routed path ran from ``u_link1.port_reset`` through the router's give-back into ``u_tag_state.allocated`` in one clk_link period. With the give-back registered (run 081) the start was −2.25 ns and 423 endpoints, but the repair took the same area: 2,758 cells sized up and 2,926 buffers to −0.54 ns, then rebuilt logic to +0.26 ns. Run 082 left setup to the repair stage, which read −1.71 ns on the extracted wires, ended at −0.26 ns with 2,113 buffers, and came to the same area. Sizing down in the repair stage gave back about 3,000 um² in runs 080 and 081.

The whole ``make ECO=eco2 eco-signoff`` on run 081's layout and the except list that it wrote took 41 minutes and gave:

.. code-block:: text

   PASS  lock, design, size, structure, bench (15 of 15), crossings, equiv (6 of 6), grid,
         parasitics, electrical (19 of 19), slack (45 of 45), placement, corners, coverage (6 of 6),
         macros, antenna, gatesim (24 of 24), power, rtl (6 of 6), exceptions, clocks (16 of 16),
         constrained, sdc, ir, routing, frozen (7 of 7), mutants (2 of 2; survivors 10, 98, 99),
         lvs (11 of 11), drc (3 of 3)
   FAIL  goals        12 of 13 items passed
           fail cell_area_um2: 9.9203e+05 (at most 9.8e+05)
   FAIL  record       20 of 22 items passed
           fail excepted_endpoints: 18422, recorded as 18416 (within 0.02)
           fail wire_length_um: 8.2389e+06, recorded as 7.952e+06 (within 1.59e+05)
   figures: bench_sof_latency_cycles=6 synth_cells=56520 cell_area_um2=9.9203e+05
            power_mw=106.06 setup_slack_ns=0.21903 hold_slack_ns=0.1307
   SIGNOFF FAIL gunnera_sas_eco2 (not signed off): 29 passed; failed: goals, record
   clock report: 10 failed
     func/shift ss_100C_1v60 insertion clk_cmd  3.550 (3.5) FAIL u_tag_state.routed[109]
     func/shift ss_100C_1v60 insertion clk_link 3.692 (3.5) FAIL u_tx_buffer1.stage1_data[27]
     func/shift ss_100C_1v60 skew clk_link      0.791 (0.6) FAIL u_resp_router.park_code[0][3] to u_tx_buffer1.stage1_data[27]
     func/shift ss_100C_1v60 crossing clk_cmd/clk_link 0.700 (0.6) FAIL
     func/shift ss_100C_1v60 crossing clk_link/clk_reg 0.622 (0.6) FAIL u_reg_block.port_enable[0] to u_link0.open_nexus[1]
   domain timing: pass;  scan-shift: PASS, 8 chains;  reset-x: PASS, 858 checks

The record group compares with ``runs/signoff.csv``, which held run 075's figures. A second whole run, ``signoff run signoff/gunnera_sas_eco2.toml -j 8 --record`` on the same layout (38 minutes), wrote run 081's figures there and ended ``SIGNOFF FAIL gunnera_sas_eco2 (not signed off): 29 passed; failed: goals``, with the same cell area, slack and power.

The mutants check of the first form of the sixth patch found survivor 111, the hold of GOOD RESPONSEs after ``rst_cmd_n`` stuck off in port 1's transmit buffer, because ``completion_before_walk`` ran on port 0 only; the case now runs on both ports, and with it the survivors are 10, 98 and 99, as before.

Before run 081, run 080's match stage was the first to meet changed clears: the patched netlist changes the clear of three registers (``u_nexus_purge.event_port``, ``u_ftl_port.cpl_held``, ``u_ftl_port.cpl_after_flush``), which the proof of equal nets counts but does not list, and ``tools/eco_points.py`` now counts them with the data points that it leaves unlisted.

A restart of the released flow at four threads (a trial make target given another thread count) rewrote the release's stamps and its early stages; ``make ECO=eco2 eco`` at eight threads then rebuilt synthesis with the same netlist (same digest as before) and the layout stages from it, before run 081.

Runs 083 to 085: the cell area of the change
--------------------------------------------

These trials ran the change stage of run 081's commit in a scratch copy of the flow, on the released database that the working build holds, and measured the cell area in each session, by sign-off's measure, after repair on the global routes (the point at which run 081 read 993,000 um² and its routed change 994,286). Each ran at three or four threads, so the reference row is the same stage at four threads; the change and its cones were those of run 081 throughout.

.. list-table:: Run 083, settings of the change stage, stopped after repair on the global routes
   :header-rows: 1
   :widths: 52 16 14 18

   * - setting
     - cell area um²
     - setup ns
     - overflow (tracks)
   * - reference, run 081's settings
     - 993,000
     - +0.28
     - 61,458
   * - the same with the placer's seed 2
     - 991,205
     - +0.31
     - 
   * - new cells spread to a density of 0.45, or 0.5 (0.6 in run 081)
     - 990,751, 993,581
     - +0.34, +0.31
     - 60,104, 59,757
   * - slew and load margins 0 (10% and 5%)
     - 993,385
     - +0.02
     - 
   * - ``set_opt_config -spend_slack 1``
     - 994,343
     - +0.23
     - 
   * - ``set_opt_config -area_per_period 3``
     - 992,919
     - −0.83
     - 
   * - margins 0, with both settings above
     - 990,491
     - +0.06
     - 
   * - global-route layer adjustments 0.3, 0.3, 0.2, 0.05 on met1 to met4
     - 989,298
     - +0.25
     - 19,329
   * - the same, 0.15, 0.15, 0.1, 0
     - 988,020
     - +0.26
     - 5,251
   * - timing-driven placement of the new cells, with the placer's own buffering
     - 1,012,478
     - 
     - 
   * - the same with the netlist left alone (``-keep_resize_below_overflow 0``), seed 1 and seed 2
     - 997,344, 995,627
     - +0.24, +0.25
     - 
   * - the same with net weights up to 10 on 30% of the endpoints
     - 997,096
     - −0.31
     - 
   * - routability-driven placement of the new cells
     - 993,000
     - +0.28
     - 61,458
   * - high effort in repair
     - 995,712
     - +0.31
     - 
   * - released leaves take added registers up to 10 loads each, within 75 um (two added registers a leaf in run 081), seed 1 and seed 2
     - 984,105, 994,174
     - +0.01, +0.17
     - 
   * - the same up to 12 loads, within 100 um
     - 988,152
     - −0.05
     - 
   * - the same up to 12 loads, within 150 um, seed 1 and seed 2
     - 993,858, 995,820
     - +0.30, +0.37
     - 

The placer's seed alone moves the area by about 2,000 um² in the reference and 10,000 um² with the leaf limit of 10, so no row above is a gain beyond that spread. The global routes run long (10.33 million um, where the released flow's routing stage read 8.47 million and run 081's final layout 8.24 million), but lower layer adjustments took the overflow from 61,458 to 5,251 tracks and the wire length down by 1.7% alone, and the repair took about as much area.

Run 084 left the repair on the global routes out (parasitics of the placement there, with the released nets' extracted ones), so that all repair ran on the extracted wires of the routed change, at eight threads through the repair stage. The routed change read −20.95 ns before any repair, at 948,220 um². The repair stage's slew repair added 2,468 buffers, and setup repair started at −2.36 ns on 509 endpoints and added 2,323 buffers and 1,052 larger cells; it ended at 985,321 um² and −0.21 ns, where run 081's settings, in the same scratch flow at six threads, ended that stage at 989,954 um² and +0.17 ns. The repair therefore follows the real wires, not the estimates. The layout tool's list of failing paths on that routed change, after slew repair, gives the cause: 56 of the 70 registers that missed setup are fed from ``u_link0.nexus_select`` or ``u_link1.nexus_select``, through 17 to 24 gates and up to 18 buffers, over 2.6 to 4.8 mm of wire between registers 230 to 1,760 um apart. These cones run from the link engines' registers in the middle band to their receive logic by the south edge and back, because the placer puts each new cell by wire length among the released cells that it reads. The same paths also lose 0.3 to 1.2 ns to clock skew, since the taps ``clk_link_tap137`` and ``clk_link_tap142`` above ``nexus_select`` take new leaves in the ECO (15 loads each in run 075, against 6 and 2 in the release), which makes the launch late.

Run 085 took the leaf limit of 10 through all three stages in the scratch flow at eight threads (seed 1, the draw that had read 984,105 um²). The repair stage ended at 983,508 um² and +0.11 ns, and the final stage at 989,909 um² and −0.07 ns of setup in the layout tool, and the clock report failed the same rows as run 081's, worse: clk_link insertion 3.714 ns and skew 0.849 ns, clk_cmd insertion 3.547 ns, crossings 0.735 and 0.625 ns. More registers on released leaves (48 leaves took them, 59 new leaves against 65) left the late new leaves of ``u_tx_buffer1`` where they were. It was not kept.

The cell-area goal has now been missed by the settings of runs 069 to 075 on the first four patches' cones, by the six further mends (runs 080 to 082) and by the settings above, all within 984,000 to 1,012,000 um² after repair. The release's own repair added 70 buffers on its global routes; this change needs 5,000 to 6,000 to rebuild the buffering of cones that span the die, on a placement in which no released cell may move. Following the specification's rule for a target missed by three well-founded attempts, run 081's layout is the ECO's best routed database, and its views are handed off with the miss stated (README, Status).

Runs 086 and 087: complements of released nets
----------------------------------------------

Of the patched gate outputs that no released net computes alike, 3,732 read as the complement of a released net on every pattern of the match step. Commit db8bcd4 paired them too: the register comparison proved 3,182 of them through an inverter on the patched side of each port, and the change stage read each such net through an inverter on the released net, or through a layout inverter already there, so that the cone behind it was not copied. A count on the cones first gave 11,953 um² less cone logic for 1,211 inverters.

Run 086 is ``make ECO=eco2 eco`` at that commit (eight threads, 27 minutes). The change removed 14,913 released cells (15,667 in run 081) and made 16,170 new ones; the repair stage sized 2,434 new cells down and read 976,575 um² after it, and the final layout came to 981,230 um² by sign-off's measure. The same change in the scratch flow at six threads gave the same figures to the square micron. The whole ``make ECO=eco2 eco-signoff SIGNOFF_FLAGS=--record`` on it (38 minutes, except list of 14,911 removed cells, 385 added registers and gates and 83 clock tree cells) gave:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew55482/A 4.064 ns (at most 0.75),
                load_slew55442/A 1.856 ns (at most 0.75)
   FAIL  goals        12 of 13 items passed
           fail cell_area_um2: 9.8123e+05 (at most 9.8e+05)
   figures: cell_area_um2=9.8123e+05 power_mw=105.26 setup_slack_ns=0.12682 hold_slack_ns=0.13155
            wire_length_um=8.0905e+06
   SIGNOFF FAIL gunnera_sas_eco2 (not signed off): 28 passed; failed: electrical, goals
   clock report: 8 failed
     func/shift ss_100C_1v60 insertion clk_cmd  3.523 (3.5) FAIL u_tag_state.routed[106]
     func/shift ss_100C_1v60 insertion clk_link 3.557 (3.5) FAIL u_tx_buffer1.stage1_data[26]
     func/shift ss_100C_1v60 skew clk_link      0.674 (0.6) FAIL u_resp_router.last_tag[2] to u_tx_buffer1.stage1_data[26]
     func/shift ss_100C_1v60 crossing clk_cmd/clk_link 0.609 (0.6) FAIL
   domain timing: pass;  scan-shift: PASS, 8 chains;  reset-x: PASS, 858 checks

The equivalence, gate-level simulation, bench, mutants (survivors 10, 98 and 99) and frozen groups passed, so the inverters read the right nets. The clk_link/clk_reg crossing passed (0.622 ns in run 081). The slew misses sit on two repair buffers (``wire55507`` and ``wire55508``, clkbuf_16) whose loads stand 150 um away, at about (830 to 1050, 720 to 775) um, where the router took their connections round the crowded change in 416 and 628 segments; the final stage's two rounds on the extracted wires found no larger kind for either driver and left them.

Three trials ran on run 086's change in the scratch flow (IA, six threads, the same layout):

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - run
     - change
     - cell area um²
     - result
   * - 087a
     - the final stage also sizes the new cells down (0.1 ns margin) before its fixes
     - 981,806
     - no gain
   * - 087b
     - global-route layer adjustments of 0.3, 0.3, 0.2 and 0.05 in the change stage
     - 986,576 after the repair stage
     - the repair stage's sizing was taken back; stopped
   * - 087c
     - the repair stage's setup margin 0.10 ns (0.15)
     - 980,342
     - setup +0.07 ns in the layout tool; 3 slew violations left; clk_link 3.539 ns, skew 0.660 ns; clk_cmd 3.557 ns; crossing 0.653 ns

Run 086 misses a limit that run 081 meets (slew), so it is not handed off. Commit f93e9f5 takes the complement matching out again, so that ``make ECO=eco2 eco`` rebuilds run 081's layout. Run 088 is that rebuild at commit f93e9f5 (eight threads, 25 minutes): its database, DEF and netlist have the same SHA-256 digests as run 081's, from which the hand-off views were written, and its SPEF differ only in their date line.

Next steps
----------

- ECO 2's layout (run 081) is handed off without sign-off, on cell area (992,030 um² against 980,000) and the clock report at ss. A re-spin that folds ECO 2 into ``rtl/`` and places the whole block again is the way left to both goals, because the change's cones join the link engines' registers in the middle band to their receive logic by the south edge, and with the released cells fixed their repair takes 5,000 to 6,000 buffers in every setting tried.
- Within the ECO, complement matching (runs 086 and 087) takes the area within 1,300 um² of the goal and mends one clock row; the long connections of its last repair buffers need a route of their own, or a buffer at their loads, before it can be kept. The other ways not yet tried are to place the cones of the registers fed from ``nexus_select`` by their paths' timing with the released cells fixed, and to clock the added registers of ``u_tx_buffer0`` and ``u_tx_buffer1`` from a leaf of their own on a trunk net, through a delay matched to the taps' arrival.
