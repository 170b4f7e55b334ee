==============================
Gunnera-SAS integration notes
==============================

Gunnera-SAS is delivered as one hard block, ``gunnera_sas``, with a core of about 3.2 by 1.6 mm.
You connect the two SAS PHYs on its south edge, the buffer manager on its east edge, and the FTL processor, the management bus and the test controller on its north edge.
A 144-bit buffer-manager bus enters on the west edge and leaves on the east edge at the same heights, delayed by two clk_link cycles.
The port and register formats are given in the Gunnera-SAS interface specification, and the structure behind them in the Gunnera-SAS implementation plan.

Clock
=====

The block has one clock pin, ``clk_link``, at the centre of the south edge.
Drive it at 75.00 MHz (13.333 ns) from the chip clock generator in func and at 25 MHz in scan shift.
The block makes clk_cmd (37.50 MHz) and clk_reg (18.75 MHz) itself by clock gating, and both rise on a clk_link rising edge.
PHY receive data must arrive already retimed to clk_link.

The FTL port runs on clk_cmd and the register port on clk_reg, and the block gives you their phase at the boundary.
``ftl_phase`` and ``reg_phase`` are registers in clk_cmd and clk_reg that toggle on every rising edge of their own clock.
If you sample ``ftl_phase`` with a clk_link register, a change seen at one clk_link edge means that the next clk_link edge is a clk_cmd edge.
That holds only if the path meets one clk_link period in your timing with the block's Liberty view, because the 12.0 ns FTL budget alone allows a later change.
A change of ``reg_phase`` seen in the same way means that the third clk_link edge after it is a clk_reg edge.

The specification limits insertion delay from the pin to any register to 3.5 ns at every corner.
The current layout meets it at tt_025C_1v80 (2.5 ns) and ff_n40C_1v95 (1.8 ns) but gives 4.42 to 4.45 ns at ss_100C_1v60, which is open.
The port arcs of the Liberty view include the layout's own insertion delay.
The port budgets below count from the mean clock arrival at the block's registers, and your tree should be balanced to that latency.

Resets
======

The three reset pins are active low.

.. list-table::
   :header-rows: 1
   :widths: 13 37 50

   * - pin
     - resets
     - notes
   * - ``rst_link_n``
     - the whole block, including tag ownership and configuration
     - Asserted asynchronously and released on clk_link. Both divided clocks stop while it is low. See below for the flush that follows it.
   * - ``rst_cmd_n``
     - the command domain (intake, hazard checker, purge, FTL port)
     - Synchronized to clk_cmd on both edges. Hold it low for at least two clk_cmd periods (53.3 ns) to be sure it is seen. The links stay up. After it, every allocated tag is aborted. A tag never issued gets CHECK CONDITION at once, and an issued tag gets an abort descriptor and CHECK CONDITION when its ABORT_DONE arrives.
   * - ``rst_reg_n``
     - the management port and interrupt logic
     - Synchronized to clk_reg on both edges. Hold it low for at least two clk_reg periods (106.7 ns). Configuration is kept.

While a domain is in reset, no port served by it accepts a transfer, and a register access that needs the command domain is not acknowledged until that domain is out of reset.
The outcome of each reset at every port is given in the Gunnera-SAS interface specification, section Resets.

When the block leaves a link reset, the FTL port sends one FLUSH descriptor before any other.
Until FLUSH_DONE comes back, the block discards every other completion, accepts and drops every ``bm_rd`` beat (``bm_rd_room`` low, ``bm_rd_ready`` high), and allocates no tag.
COMMAND frames wait in the receive buffers meanwhile.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 10 8 8

   * - interface
     - pins
     - edge
     - clock
     - input delay (ns)
     - output delay (ns)
   * - PHY
     - ``phy0_*``, ``phy1_*``
     - south
     - clk_link
     - 4.7
     - 5.3
   * - buffer manager
     - ``bm_wr_*``, ``bm_rd_*``, ``bm_rd_room[1:0]``
     - east
     - clk_link
     - 6.7
     - 6.7
   * - pass-through
     - ``pt_in[143:0]`` (west), ``pt_out[143:0]`` (east)
     - west, east
     - clk_link
     - 7.3
     - 5.3
   * - FTL
     - ``ftl_desc_*``, ``ftl_cpl_*``, ``ftl_phase``
     - north, west of centre
     - clk_cmd
     - 12.0
     - 12.0
   * - register
     - ``reg_*``
     - north, east of centre
     - clk_reg
     - 24.0
     - 24.0
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - clk_link in shift
     - 20.0
     - 20.0
   * - clock and reset
     - ``clk_link``, ``rst_link_n``, ``rst_cmd_n``, ``rst_reg_n``
     - south, centre
     -
     - asynchronous
     -

Every port is held to 20.0 ns in shift.
The budgets assume inputs driven by ``sky130_fd_sc_hd__buf_4``, the clock by ``sky130_fd_sc_hd__clkbuf_8``, and 20 fF on every output.

Buffer manager
==============

Write data leave on ``bm_wr`` as 64-bit valid/ready beats, each carrying two dwords of one command and its 8-bit tag.
The block forwards write data cut-through, and the beats of one tag come in data-offset order.
When you hold ``bm_wr_ready`` low, the receive buffers fill and the block stops giving the initiators credit.
A beat that has been sent is not taken back.
If a DATA frame fails its CRC check after some of its beats have gone out, the command is aborted, and the FTL learns of it through an abort descriptor.

Read data come in on ``bm_rd`` as 64-bit valid/ready beats with their tag, and the rules are these:

* Offer a beat for port P only in a cycle in which ``bm_rd_room[P]`` is high. You learn each tag's port from its descriptor.
* Send at most one beat per port every second cycle, interleaving the ports.
* Send the read data of each tag in order.

When you keep to these rules, ``bm_rd_ready`` stays high for every beat that you offer, and a port without credit never holds up the other port.
Beats of an aborted tag are accepted and dropped, and during the flush after a link reset every beat is accepted and dropped whatever ``bm_rd_room`` shows.

FTL processor
=============

The block sends 128-bit descriptors on ``ftl_desc`` and takes 32-bit completions on ``ftl_cpl``, both valid/ready on clk_cmd.
Their bit formats are given in the Gunnera-SAS interface specification, section FTL port.

The FTL must keep to these rules:

* Answer each READ or WRITE descriptor with one completion, sent only after the command's last ``bm_rd`` or ``bm_wr`` beat has moved. A write may wait in the FTL until its data have arrived.
* Answer each abort descriptor with exactly one ABORT_DONE, sent after any normal completion of that tag. The block frees the tag only at ABORT_DONE.
* Answer the FLUSH descriptor that follows a link reset with FLUSH_DONE, and send it only once neither the FTL nor the buffer manager holds any tag from before the reset.

A normal completion of an aborted tag is accepted but sends no RESPONSE to the initiator.

Scan
====

The test pins are ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north edge.
Tie ``test_mode`` and ``scan_en`` low in func.
With ``test_mode`` high, every clk_link pulse reaches all three domains and each reset pin bypasses its synchronizer.
The tester then drives one clock at 25 MHz and controls the resets directly.
``scan_en`` high shifts the eight chains.
Chains 0 to 4 are on clk_link, chains 5 and 6 on clk_cmd and chain 7 on clk_reg, and the chains of one domain are balanced in length.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - GDS
     - the merged layout of the block
   * - LEF
     - the abstract, with signal pins on all four edges and the ``VPWR`` and ``VGND`` feed points at the west and east ends of the met5 straps
   * - Liberty
     - the timing model at ss_100C_1v60 and ff_n40C_1v95, each written in a session of its own, in func mode, with the SDC's 5% OCV derates and without its input drivers
   * - netlist
     - the final gate-level netlist, with scan, without fill and tap cells
   * - SPEF
     - the extracted parasitics of the final layout, with the kit's maximum rules at ss_100C_1v60 and its minimum rules at ff_n40C_1v95
   * - SDC
     - the constraints for func and shift
   * - timing report
     - the worst setup and hold slack for each domain pair in each mode

``make views`` builds all of these from a clean checkout into ``build/flow/views``, except the GDS, which stays in ``build/flow/final``.
Shift mode has no timing model, so time scan shift at your level with the netlist and SPEF.

The block uses met1 to met4 for signals and met4 and met5 for its grid, which leaves no layer for your routing over it.

IR drop
=======

The specification's static IR-drop limit of 3% per rail (48 mV at 1.60 V) is the block's own share, measured from its met5 feed points.
The block's estimate is about 4 mV, with 3 mW for each 512x32 macro, 2 mW for each 256x32 macro and 25 mW of standard cells.
Drops add across levels, so a parent must budget its own drop from the supply to these feed points on top of the block's 3%.
