Second functional ECO
=====================

The second ECO mends eleven faults at the ports of release 2.0 on its routed database (``eco/eco2/``).
The RTL patch touches ten files and the testbench patch adds a directed case for each fault, which failed on release 2.0 in the four-state simulator and passes on the patched copy.
Under sign-off's bench on the patched copy (``make ECO=eco2 eco-bench``), 11 of the 12 runs pass with the new cases, and ``credit_hold`` fails its beat-to-SOF check with 7 cycles, the listed miss of release 2.0.
The patched copy synthesizes to 55,942 cells against 53,623.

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

Next steps
----------

- Find why released cells move in run 063. ``_040568_`` stands at 2194.2 1411.68 in the release and in run 062's final layout, and at 2191.44 1411.68 in run 063's routed change, so the move comes from the step that run 063 added, the repair on the global routes with its legalization, although that legalization locks the released cells as the other stages do.
- Let the repair and final stages of run 063 finish, write the except list from its final DEF, and run the whole ``make ECO=eco2 eco-signoff SIGNOFF_FLAGS=--record``.
