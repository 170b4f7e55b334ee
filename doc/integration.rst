==============================
Gunnera-SAS integration notes
==============================

Gunnera-SAS is delivered as one hard block, ``gunnera_sas``, of 3356.48 by 1678.24 um.
You connect the two SAS PHYs on its south edge, the buffer manager on its east edge, and the FTL processor, the management bus and the test controller on its north edge.
A 144-bit buffer-manager bus enters on the west edge and leaves on the east edge at the same heights, two clk_link cycles later.
The block takes one clock, ``clk_link``, and makes its two slower clocks itself.
The port and register formats are given in the Gunnera-SAS interface specification, and the structure behind them in the Gunnera-SAS implementation plan.

The figures in these notes come from the whole sign-off of release 3.0, run 095, and from the hand-off views of its layout (``runs/036_release_3_0.rst``), except where a figure of release 2.0 (run 058, ``runs/034_release_2_0.rst``), release 1.1 (run 034, ``runs/029_release_1_1.rst``) or release 1.2 (run 040, ``runs/031_release_1_2.rst``) is named.
Pin sides and layers, port budgets, clocks and resets follow the implementation plan and do not depend on the layout.

Changes in release 3.0
======================

Release 3.0 mends faults at the ports of release 2.0 and lays the block out again from the mended sources, with release 2.0's pins, pin positions and outline.
What you can see at the ports is the behaviour that the Gunnera-SAS interface specification gives in its sections TASK frames, Aborts, Resets, Commands and tags, and Read data, and a read-data beat reaches its frame's SOF in 6 clk_link cycles where release 2.0 takes 7.
The mends were first made as a second functional ECO on release 2.0's layout, which met every limit but the clock targets at ss and was not handed off.
The views below were written by ``make views`` and checked by ``make handoff`` in the clean clone of run 095, from its final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - view
     - release 2.0 (run 058)
     - release 3.0 (run 095)
   * - LEF pins and shapes
     - 858 pins, 1,098 shapes
     - the same pins, layers and rectangles
   * - clock latency in the Liberty view at ss (``min_clock_tree_path`` to ``max_clock_tree_path``, over both edges and every input slew)
     - 2.43 to 3.65 ns
     - 2.27 to 3.61 ns
   * - the same at ff
     - 0.93 to 1.48 ns
     - 0.86 to 1.53 ns
   * - Liberty arcs against the layout's own timing, ss and ff
     - within 9.8 and 2.6 ps
     - within 9.3 and 1.9 ps
   * - views' SDC read on the layout, func: worst setup and hold
     - +0.931 and +0.148 ns, against sign-off's +0.930 and +0.148 ns
     - +1.352 and +0.151 ns, against sign-off's +1.353 and +0.151 ns
   * - the same in shift
     - +5.165 and +0.118 ns
     - +3.846 and +0.060 ns

At zero clock slew the rising clock-tree arcs are 2.37 and 3.29 ns at ss and 0.89 and 1.30 ns at ff.
The netlist and SPEF are new: the whole block was synthesized, placed and routed again, and it holds 56,520 synthesized cells where release 2.0 held 53,623, with 178 clusters of spare gates.
The scan chains hold 1,647 or 1,648 registers on clk_link, 2,423 on clk_cmd and 244 on clk_reg.

Changes in release 2.0
======================

Release 2.0 is commit 7d3de03, signed off by run 058 (``runs/034_release_2_0.rst``).
It keeps release 1.2's function, pins, pin positions and outline, and rebuilds the layout with new clock trees and spare cells (Gunnera-SAS implementation plan, sections Clock trees, Pins and Floorplan).
The views below were written by ``make views`` and checked by ``make handoff`` in the clean clone of run 058, from its final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - view
     - release 1.2 (run 040)
     - release 2.0 (run 058)
   * - LEF pins and shapes
     - 858 pins, 1,098 shapes
     - the same pins, layers and rectangles
   * - clock latency in the Liberty view at ss (``min_clock_tree_path`` to ``max_clock_tree_path``, over both edges and every input slew)
     - 1.97 to 3.48 ns
     - 2.43 to 3.65 ns
   * - the same at ff
     - 0.78 to 1.42 ns
     - 0.93 to 1.48 ns
   * - Liberty arcs against the layout's own timing, ss and ff
     - within 8.6 and 5.3 ps
     - within 9.8 and 2.6 ps
   * - views' SDC read on the layout, func: worst setup and hold
     - +0.252 and +0.137 ns, against sign-off's +0.559 and +0.135 ns
     - +0.931 and +0.148 ns, against sign-off's +0.930 and +0.148 ns

The clock pin now meets a single ``clkbuf_8`` input, where release 1.2 loaded it with a ``clkbuf_16`` and the two divider gates.
The earliest registers of release 2.0 are clocked about 0.5 ns later at ss than release 1.2's, because the new trees balance by the choice of their cells and leave no near register far ahead of the others, so a top level that balances its own clock to the block's latency sees a narrower spread.
The latest registers are clocked later too, and the block's clock latency at ss ends at 3.65 ns in the Liberty view at the largest clock slew, where release 1.2's ended at 3.48 ns; at zero clock slew the rising arcs are 2.53 and 3.17 ns at ss and 0.96 and 1.24 ns at ff.
The views' SPEF now equals sign-off's extraction, where release 1.2's views were extracted by the layout tool and read setup 0.31 ns low.
The netlist holds 176 clusters of spare gates (``spare_c<nnn>_<kind><n>``), each with its own tie cell, which drive nothing and sit on no scan chain (implementation plan, Floorplan, Spare cells).

The first whole sign-off of the re-spin (run 054, commit 62a0f22) had 370 of the 856 signal pins elsewhere than release 1.2, each inside its edge region, because the pin placer ordered them anew from the new netlist, and these notes then claimed the same places for an earlier trial's views.
From commit 485f011 on, every layout takes its pins from release 1.2's final DEF (implementation plan, Pins), and the floorplan check holds them there.

Changes in release 1.2
======================

Release 1.2 is the first functional ECO on the layout of release 1.1.
Pins, pin positions, the outline, the clock trees and the place of every released cell are unchanged, so a floorplan and pin plan made for release 1.1 still fit.
The only change that you can see at the ports is the answer to a TASK frame of the wrong length, as the Gunnera-SAS interface specification gives it (SSP frames, Frames that the block receives).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - last dword of a TASK frame
     - release 1.1
     - release 1.2
   * - 0
     - dropped
     - dropped
   * - 1 to 3
     - answered with the function and the initiator tag that the port's last long frame left behind, and that function carried out
     - dropped
   * - 4 to 11
     - answered with the function that the port's last frame to reach dword 8 left behind, and that function carried out
     - response code ``02`` (invalid frame), nothing aborted
   * - 12
     - answered by its own function
     - unchanged
   * - 13 and later
     - NAKed by the link layer
     - unchanged

The timing views, the netlist and the SPEF of release 1.2 are written from the ECO's layout with ``make eco1-handoff`` of commit 46e0ae9, into ``build/eco1/views``.
Timing figures in these notes that differ between the releases are given for both.

Pins
====

Signal pins on the north and south edges are on met2, and those on the west and east edges on met3.
The supply pins are on met5 (see Power).
Positions along the north and south edges are given in um from the die centre, east positive, and along the west and east edges in um above the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 8 22

   * - interface
     - pins
     - edge
     - layer
     - position on the final layout of run 034 (um)
   * - PHY port 0
     - ``phy0_rx_data[31:0]``, ``phy0_rx_k[3:0]``, ``phy0_ready`` in, ``phy0_tx_data[31:0]``, ``phy0_tx_k[3:0]`` out
     - south
     - met2
     - -1492 to -314
   * - PHY port 1
     - ``phy1_*``, as port 0
     - south
     - met2
     - +285 to +1201
   * - clock and resets
     - ``clk_link``, ``rst_link_n``, ``rst_cmd_n``, ``rst_reg_n``
     - south
     - met2
     - -4 to +40
   * - buffer manager
     - ``bm_wr_ready``, ``bm_rd_valid``, ``bm_rd_data[63:0]``, ``bm_rd_tag[7:0]`` in, ``bm_wr_valid``, ``bm_wr_data[63:0]``, ``bm_wr_tag[7:0]``, ``bm_rd_ready``, ``bm_rd_room[1:0]`` out
     - east
     - met3
     - 655 to 869
   * - pass-through in
     - ``pt_in[143:0]``
     - west
     - met3
     - 890 to 1084
   * - pass-through out
     - ``pt_out[143:0]``
     - east
     - met3
     - 890 to 1084
   * - FTL
     - ``ftl_desc_ready``, ``ftl_cpl_valid``, ``ftl_cpl[31:0]`` in, ``ftl_desc_valid``, ``ftl_desc[127:0]``, ``ftl_cpl_ready``, ``ftl_phase`` out
     - north
     - met2
     - -700 to -20
   * - register
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``, ``reg_phase`` out
     - north
     - met2
     - +20 to +498
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - north
     - met2
     - -1000 to -720

Each met2 pin is 0.14 um wide and about 0.49 um deep, and each met3 pin 0.3 um wide and 0.8 um deep, at the die edge.
``pt_in`` and ``pt_out`` use every second met3 track (1.36 um), bit for bit at the same heights, so that each bit can run straight across a neighbour.

Some pins carry nothing.
``ftl_cpl[23:8]`` and ``reg_addr[1:0]`` are not read, and ``ftl_desc[31:0]``, ``ftl_desc[98:96]``, ``ftl_desc[123:120]`` and ``phyN_tx_k[2:0]`` are driven low.
These pins have no arc in the Liberty views.
No path runs from an input straight to an output.

The block uses met1 to met4 for signals and met4 and met5 for its grid, which leaves no layer for your routing over it.

Clock
=====

The block has one clock pin, ``clk_link``, on the south edge near the centre.
Drive it at 75.00 MHz (13.333 ns) in func and at 25 MHz (40 ns) in scan shift.
The block makes clk_cmd (37.50 MHz) and clk_reg (18.75 MHz) from it by clock gating, and every clk_cmd and clk_reg rising edge is a clk_link rising edge.
Neither divided clock leaves the block, and PHY receive data must arrive already retimed to clk_link.

The block's insertion delay from the pin to its registers is as follows.
The specification allows 3.5 ns at every corner, and every corner meets it in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - latest register of each clock, late (release 3.0, run 095)
     - the Liberty view's clock-tree arc, early and late (release 3.0)
     - the same arc, release 2.0
   * - ss_100C_1v60
     - 3.20 to 3.50 ns
     - 2.37 and 3.29 ns
     - 2.53 and 3.17 ns
   * - tt_025C_1v80
     - 1.72 to 2.02 ns
     - no view
     - no view
   * - ff_n40C_1v95
     - 1.13 to 1.38 ns
     - 0.89 and 1.30 ns
     - 0.96 and 1.24 ns

The clock-tree arcs are those of the views of each release's layout, rising, at zero clock slew, and the early arc takes the earliest macro clock pin, which the tree does not balance.
The latest clk_cmd register arrives at 3.497 ns at ss, 3 ps inside the limit.
The port budgets count from the mean of the early and late arrival at the block's registers, so balance your tree to the middle of the two arcs.
The timer adds the arcs when your clock is propagated, and leaves them out when it is ideal.

FTL and register ports
----------------------

The FTL port runs on clk_cmd and the register port on clk_reg, but the Liberty view times every port against ``clk_link``.
Its setup and hold times on FTL and register inputs count from the clk_link edge on which clk_cmd or clk_reg rises, and its output delays from the edge that launches them.
The view cannot tell which clk_link edges those are, so you must tell your timer.
``ftl_phase`` and ``reg_phase`` show the phase at the boundary.
Each is a register in its own domain that toggles on every rising edge of its clock, and only ``rst_link_n`` clears it.

If you sample ``ftl_phase`` with a clk_link register, a change seen at one clk_link edge means that the next clk_link edge is a clk_cmd edge.
A change of ``reg_phase`` seen in the same way means that the third clk_link edge after it is a clk_reg edge.
That holds only if the phase path meets one clk_link period in your timing with the Liberty view, because the 12.0 ns FTL budget and the 24.0 ns register budget alone allow a later change.

The logic that drives and takes the FTL and register ports must launch and capture only on the edges that the phases mark.
Then the FTL paths get two clk_link periods and the register paths four, and you time them with multicycle paths at the block's pins:

.. code-block:: tcl

   set ftl_inputs [get_pins -filter "direction == input" u_sas/ftl_*]
   set ftl_outputs [get_pins -filter "direction == output && name != ftl_phase" u_sas/ftl_*]
   set register_inputs [get_pins -filter "direction == input" u_sas/reg_*]
   set register_outputs [get_pins -filter "direction == output && name != reg_phase" u_sas/reg_*]
   set_multicycle_path -setup 2 -to $ftl_inputs
   set_multicycle_path -hold 1 -to $ftl_inputs
   set_multicycle_path -setup 2 -through $ftl_outputs
   set_multicycle_path -hold 1 -through $ftl_outputs
   set_multicycle_path -setup 4 -to $register_inputs
   set_multicycle_path -hold 3 -to $register_inputs
   set_multicycle_path -setup 4 -through $register_outputs
   set_multicycle_path -hold 3 -through $register_outputs

``u_sas`` stands for your instance of the block.
With the Liberty view alone these lines add one clk_link period to the FTL setup checks and three to the register ones, and leave the hold checks on the launch edge (hand-off views run).
``ftl_phase`` and ``reg_phase`` keep the single-cycle check.
Leave ``reg_irq`` out of the register outputs as well if your interrupt logic samples it on every clk_link edge.

Port budgets
============

The block was closed to these budgets.
Each counts from the mean clock arrival at the block's registers, so a budget is what your logic outside may take when your tree is balanced to the block's insertion.

.. list-table:: Func mode
   :header-rows: 1
   :widths: 22 16 12 16 16

   * - interface
     - pins
     - clock
     - input delay (ns)
     - output delay (ns)
   * - PHY, and any pin not listed
     - ``phy0_*``, ``phy1_*``
     - clk_link
     - 4.7
     - 5.3
   * - buffer manager
     - ``bm_*``
     - clk_link
     - 6.7
     - 6.7
   * - pass-through
     - ``pt_in``, ``pt_out``
     - clk_link
     - 7.3
     - 5.3
   * - FTL
     - ``ftl_*``
     - clk_cmd
     - 12.0
     - 12.0
   * - register
     - ``reg_*``
     - clk_reg
     - 24.0
     - 24.0

.. list-table:: Scan shift mode
   :header-rows: 1
   :widths: 22 16 12 16 16

   * - interface
     - pins
     - clock
     - input delay (ns)
     - output delay (ns)
   * - every pin
     - all but ``clk_link`` and the resets
     - clk_link, 40 ns
     - 20.0
     - 20.0

The minimum input and output delay is 0 ns everywhere.
The budgets assume inputs driven by ``sky130_fd_sc_hd__buf_4``, the clock by ``sky130_fd_sc_hd__clkbuf_8``, and 20 fF on every output.
The setup uncertainty is 0.4 ns on clk_link, 0.8 ns on clk_cmd and 1.6 ns on clk_reg in func, and 1.2 ns in shift. The hold uncertainty is 0.05 ns.

The reset pins are not timed to a clock edge.
Their paths inside the block are bounded by a maximum delay from the pin of 18.033 ns in func (the 4.7 ns input budget and one clk_link period) and 40.0 ns in shift, and they have no hold check.
The Liberty view turns that bound into a setup time to ``clk_link`` and gives no hold time, so your timer checks the reset pins as clk_link inputs without a hold check.

Resets
======

The three reset pins are active low.
``rst_link_n`` alone resets the whole block, so you can tie ``rst_cmd_n`` and ``rst_reg_n`` high if you never reset a domain by itself.

.. list-table::
   :header-rows: 1
   :widths: 13 37 50

   * - pin
     - resets
     - notes
   * - ``rst_link_n``
     - the whole block, including tag ownership and configuration
     - Asserted asynchronously and released through two clk_link flops. Both divided clocks stop while it is low, and both divided domains are held in reset.
   * - ``rst_cmd_n``
     - the command domain (intake, hazard checker, purge, FTL port)
     - Taken through two clk_cmd flops on both edges. Hold it low for at least two clk_cmd periods (53.3 ns) to be sure that it is seen. The links stay up and keep receiving. After it, every allocated tag is aborted. A tag never issued gets CHECK CONDITION at once, and an issued tag gets an abort descriptor and CHECK CONDITION when its ABORT_DONE arrives. No tag is allocated until the purge walk ends, about 130 clk_cmd cycles later.
   * - ``rst_reg_n``
     - the register port and the interrupt status and enable
     - Taken through two clk_reg flops on both edges. Hold it low for at least two clk_reg periods (106.7 ns). Configuration registers and counters are kept.

When you release ``rst_link_n``, the clk_link domain leaves reset first, the divided clocks then start, and each divided domain leaves reset two of its own clock edges later if its own pin is high.
The block then sends one FLUSH descriptor on the FTL port before any other.
Until FLUSH_DONE comes back, the block discards every other completion, accepts and drops every ``bm_rd`` beat (``bm_rd_room`` low, ``bm_rd_ready`` high), and allocates no tag.
COMMAND frames wait in the receive buffers meanwhile.

While a domain is in reset, no port served by it accepts a transfer, and a register access that needs the command domain is not acknowledged until that domain is out of reset.
``ftl_phase`` and ``reg_phase`` keep toggling through a reset of their own domain.
The outcome of each reset at every port is given in the Gunnera-SAS interface specification, section Resets.

Pass-through bus
================

``pt_out`` equals ``pt_in`` two clk_link cycles earlier.
The bus is registered once next to each pin row, so one clk_link period covers your path to ``pt_in``, one covers the 3.2 mm run across the block, and one covers your path from ``pt_out``.
The testbench measures the latency as 2 cycles (run 095, as in runs 034, 040 and 058).
The two stages have no reset, and ``pt_out`` carries bus data from the second clk_link edge after the clock starts.
The bus keeps running in every reset.

Scan
====

The test pins are ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north edge.
Tie ``test_mode`` and ``scan_en`` low in func.
With ``test_mode`` high, every clk_link pulse reaches all three domains, and each reset pin bypasses its synchronizer.
The tester then drives one clock at 25 MHz and controls the resets directly.
``scan_en`` high shifts the chains, and capture runs with ``scan_en`` low on the same clock.

There are four chains on clk_link, three on clk_cmd and one on clk_reg, each balanced within its domain (run 095: 1,647 or 1,648 registers in each clk_link chain, 2,423 in each clk_cmd chain and 244 in the clk_reg chain).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - domain
     - registers per chain
   * - 0 to 3
     - clk_link
     - 1,647 (chain 0), 1,648
   * - 4 to 6
     - clk_cmd
     - 2,423
   * - 7
     - clk_reg
     - 244

At 25 MHz, a load of the longest chain takes about 97 us.

In shift, every pin has a 20.0 ns budget against the 40 ns clock, as given under Port budgets.
Shift mode has no timing model, so time scan shift at your level with the netlist, the SPEF and the shift SDC.

Power
=====

The supply nets are ``VPWR`` and ``VGND`` at 1.60 V (ss) to 1.95 V (ff).
Their pins are 1.6 by 1.6 um squares on met5 at the west and east ends of every met5 strap of the block's grid, which are 1.6 um wide and 27.2 um apart for each net.
Connect every one of them on met5 at both edges, because the block is fed only there and its IR-drop figure assumes it.

The specification allows a static drop of 3% of 1.60 V (48 mV) from the supply to any cell, and the percentages below are of 1.60 V as well.
The block's own grid drops 7.05 mV (0.44%) from its feed points in release 3.0 (run 095), which leaves 40.9 mV (2.56%) for your grid from the supply to the feed points; release 2.0's dropped 6.87 mV (0.43%).
The workload draws 103.1 mW at tt in release 3.0, 22.9 mW of it in the clock trees, where release 2.0 drew 100.9 mW, 21.8 mW of it in the clock trees.
Both figures rest on the SRAMs' typical-only views and their stated power, so they are estimates.

Figures that are estimates
==========================

The SRAMs have only a typical timing and power view, which the block uses at every corner with a 10% derate on their delays and checks.
These figures rest on that view and are therefore estimates:

- every path into or out of an SRAM at ss_100C_1v60 and ff_n40C_1v95, which the timing table per domain pair includes,
- the SRAMs' 45.3 mW of the workload power,
- the IR drop, whose analysis takes each 512x32 macro at 3 mW and each 256x32 macro at 2 mW.

No path from an input or to an output passes through an SRAM (hand-off views run), so the Liberty views' port arcs do not rest on that view.

Hand-off views
==============

``make handoff`` writes every view into ``build/flow/views`` from the layout in ``build/flow/final``, checks them, and writes the timing table.
``make views`` writes the views alone.
The GDS stays in ``build/flow/final``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``gunnera_sas.gds``
     - the merged layout of the block
   * - ``gunnera_sas.lef``
     - the abstract, with every signal pin on met2 or met3, the ``VPWR`` and ``VGND`` pins on met5, and met1 to met5 blocked over the whole block
   * - ``gunnera_sas_ss_100C_1v60.lib``, ``gunnera_sas_ff_n40C_1v95.lib``
     - the timing model of each corner in func mode, written in a session of its own
   * - ``gunnera_sas.v``
     - the final gate-level netlist, with scan and antenna diodes, without fill and tap cells
   * - ``gunnera_sas_ss_100C_1v60.spef``, ``gunnera_sas_ff_n40C_1v95.spef``
     - the parasitics of the final layout, extracted with the kit's maximum rules at ss_100C_1v60 and its minimum rules at ff_n40C_1v95
   * - ``gunnera_sas_func.sdc``, ``gunnera_sas_shift.sdc``
     - the block's constraints as read on the final layout at both corners, with every object named as in the netlist
   * - ``gunnera_sas_domain_timing.txt``
     - the worst setup and hold slack for each pair of clk_link, clk_cmd, clk_reg, the inputs and the outputs, in func and shift at both corners

Use the Liberty views as they are.
They hold the block's insertion, its 5% on-chip variation in the setup and hold times, and no clock uncertainty, so add your own uncertainty.
Their output delays leave out the variation, which your own 5% cell-delay derates put back when they cover the block too.
They were written without the constraints' input drivers, so each arc counts from the pin.

The SDC files name each port budget's reference as the register nearest the mean clock arrival, and they need no other file.
Read them with the netlist and SPEF when you time the block flat inside your design, and replace the port budgets, drivers and loads with your own paths.

Every view is checked before it is handed over, with these results on release 3.0's layout (run 095):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - LEF pins against the DEF
     - 858 pins and 1,098 shapes equal, signal pins on met2 (418) and met3 (438), both supply pins on met5
   * - Liberty arcs against the layout's timing of the same ports, with 20 fF on each output
     - 787 ports, largest difference 9.3 ps at ss and 1.9 ps at ff, against a limit of 20 ps
   * - LEF and Liberty read back
     - both Liberty views agree with the LEF on all 856 signal pins
   * - SDC read back with the netlist
     - no warning, and the same worst slack as the layout, 1.352 ns setup and 0.151 ns hold in func and 3.846 and 0.060 ns in shift
   * - timing per domain pair
     - every pair passes, with the least setup slack +1.353 ns within clk_link at ss in func and the least hold slack +0.151 ns within clk_cmd at ff in both modes

These slacks are timed on the views' own SPEF with the layout tool's timer. The sign-off command's figures of the same layout are +1.353 ns setup and +0.151 ns hold.
In shift the views' check reads hold +0.060 ns, where sign-off and the timing table per domain pair read +0.151 ns at ff; the difference was not traced for this release, and release 2.0's views showed the same kind of gap (+0.118 against +0.148 ns).

The views of release 2.0, from run 058's layout, passed the same checks: Liberty arcs within 9.8 ps at ss and 2.6 ps at ff, and the SDC read back with 0.931 ns setup and 0.148 ns hold in func and 5.165 and 0.118 ns in shift.

The views of release 1.1, from run 034's layout, passed the same checks: Liberty arcs within 8.5 ps at ss and 5.4 ps at ff, and the SDC read back with 0.988 ns setup and 0.137 ns hold in func and 5.343 and 0.104 ns in shift, where sign-off read +1.100 and +0.135 ns.

The views of release 1.2, written from the ECO's layout in run 040 (``make eco1-handoff``), pass the same checks: the LEF's 858 pins and 1,098 shapes equal the DEF's, the Liberty arcs lie within 8.6 ps at ss and 5.3 ps at ff, both Liberty views agree with the LEF on all 856 signal pins, and the SDC reads back with the layout's worst slack, 0.252 ns setup and 0.137 ns hold in func and 5.281 and 0.103 ns in shift.
Every domain pair passes, with the least setup slack +0.254 ns within clk_link at ss in func.
The sign-off command's figures of the ECO's layout are +0.559 ns setup and +0.135 ns hold.
