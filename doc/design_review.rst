=============
Design review
=============

Two reviews by readers who had no part in the plan worked concrete cases through it, and each fault that they could show is listed below with its fix and the test or run that covers it.
Rows R1 to R13 come from the first review and R14 to R18 from the second.
Rows C1 to C4 correct the plan after the first full pass, from its layout, sign-off and run records, and rows D1 to D11 come from a third reader who was given the requirements and the plan with the redesigned floorplan and clock trees of C1.
Rows E1 to E13 come from a fourth reader who was given the requirements and the plan with the scripted clock trees of release 1.1, and worked its farthest registers, crossings, hold, port budgets, clock-pin slew and gate copies through by hand.
The result column gives what the named test or run showed, mostly in the whole sign-off of run 023 (``runs/021_second_signoff.rst``), and for rows E1 to E13 in the whole sign-off of release 1.1, run 034 (``runs/029_release_1_1.rst``).
Each fix is part of the Gunnera-SAS implementation plan, in the section named.
Rows S1 to S7 come from a fifth reader who was given the requirements and the plan's sections Floorplan and Clock trees as rewritten for release 2.0, with the kit's Liberty and SRAM views, and who worked the cases of the section Release 2.0 through them by hand.
Row P1 comes from comparing the views of run 054, the first whole sign-off of release 2.0's work, with release 1.2's final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 18 19

   * - id
     - case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A divider built from a two-bit counter raises clk_reg on a falling edge of clk_cmd. Clocks declared with ``-divide_by 2`` and ``-divide_by 4`` then give clk_cmd to clk_reg paths 26.7 ns, while the silicon gives them 13.3 ns.
     - high
     - Divide by clock gating, with ``sdlclkp`` gates on clk_link enabled from one counter, every clk_reg pulse on a clk_cmd pulse, and generated clocks with ``-edges {1 2 5}`` and ``{1 2 9}`` (Clocking).
     - the ``clk_gen`` assertion in every testbench run, and the per-domain-pair timing report showing a 26.667 ns clk_cmd to clk_reg requirement
     - Met. The assertion held in every testbench run of the whole ``make signoff`` of run 023 (``runs/021_second_signoff.rst``). The flow's timing at the clock tree stage of run 019 launches ``u_rst_cmd.u_sync.data_out`` on clk_cmd at 26.666 ns and captures ``u_reg_block.reg_ack`` on clk_reg at 53.332 ns, 26.667 ns as the edges give.
   * - R2
     - The counter flop, a clock buffer, a bypass multiplexer and a functional gate take 2.2 to 2.6 ns at ss before any distribution. The divided trees reach the north-west logic at about 4 ns, over the 3.5 ns insertion limit.
     - high
     - The gate dividers remove about 1.4 ns. The divided-domain logic and the FTL and register pins sit within about 1 mm of the die centre, against an insertion budget per stage (Timing budgets, Floorplan).
     - ``scripts/clock_report.tcl``, every clock at every corner
     - Open. Insertion at ss_100C_1v60 is 4.42 to 4.45 ns in run 023, against 3.5 ns. No tree tried reached it with this floorplan (``runs/018_clock_tree_structure.rst``). tt and ff pass.
   * - R3
     - In shift the bypass multiplexer skipped the counter, and divided-domain registers were clocked about 1 ns earlier at ss than in func. Skew across crossings exceeded 0.6 ns, and short crossings failed hold at ff in shift.
     - high
     - ``test_mode`` drives the divider gates' test enable, so both modes share one clock path and no clock multiplexer exists (Clocking).
     - ``scripts/clock_report.tcl`` in both modes, and sign-off hold in shift at ff
     - Met. Skew within domains and across crossings is the same in func and shift (at most 0.35 and 0.31 ns at ss), and hold in shift at ff_n40C_1v95 is +0.060 ns in run 023.
   * - R4
     - A clock taken from a counter register changes after the other updates of its edge. In simulation a clk_cmd register caught a one-cycle clk_link strobe that the silicon misses.
     - medium
     - Gate dividers, whose outputs change in the same simulation step as clk_link (Clocking).
     - ``test=crossing`` on the RTL and in gate-level simulation of both netlists
     - Met. ``test=crossing`` passed on the RTL and on both netlists in run 023, once the testbench fix of commit 3df21c1 removed the gate-level failures.
   * - R5
     - With store-and-forward receive, R_RDY for the next frame waited for the current frame's CRC check and a 14-dword drain, and write data arrived at about 0.90 dword a cycle.
     - high
     - Cut-through DATA payload once the header matches an open XFER_RDY, and R_RDY about 20 dwords into the current frame. A CRC error gives NAK and an abort with the data-error cause (Data paths).
     - ``test=workload`` (``stall_cycles`` 0) and ``test=crc_error``
     - Partly met. ``test=crc_error`` passed in run 023. ``stall_cycles`` is 116, all of it the first WRITE's wait for its XFER_RDY on each port (then in the list of open items).
   * - R6
     - Cut-through transmit ran dry when ``bm_rd`` fed the other port back to back or a transmit buffer was full, leaving about 250 cycles without a dword inside an open frame.
     - high
     - A DATA frame ends early with CRC and EOF when its next dword is late, and the next frame continues at the next offset. ``bm_rd`` carries one beat per port every second cycle, interleaved, and the router stages a few beats per port (Data paths).
     - ``test=read_stall``, with the assertion that no frame has a gap
     - Met. ``test=read_stall`` passed in run 023 with the no-gap assertion.
   * - R7
     - A key of the LBA shifted right by 8 put sequential 4 KB WRITEs into one granule, and a blocked head stopped every later command. Port 0 ran at about 78%, and READs on port 1 waited.
     - high
     - Exact key (first LBA of 40 bits, length of 24 bits), four held slots with blocker bits so that later commands are checked at once, and a READ head scans only earlier WRITEs (Units).
     - ``test=workload`` with sequential WRITEs at queue depth 32, ``test=overlap`` and ``model/hazard.m``
     - Partly met. ``test=overlap`` passed in run 023 and ``model/hazard.m`` passed. The sequential WRITEs keep the 116 stall cycles of the first WRITE's XFER_RDY, and none from the hazard check.
   * - R8
     - Commands from both ports arrive about every 5.5 clk_cmd cycles, while a check takes up to the outstanding tags plus 8 cycles. A 16-entry queue overflowed at the 28th command and rejected commands with 190 tags free.
     - medium
     - The arrival-order list holds ``NUM_TAGS`` commands, and TASK SET FULL is returned only when no tag is free (Units).
     - ``test=tags``, a burst of 64 commands on both ports with no TASK SET FULL
     - Met. ``test=tags`` passed in run 023 with no TASK SET FULL in the burst.
   * - R9
     - A command rejected without a tag (TASK SET FULL) had no context for its RESPONSE, and was either not answered or answered with another tag's fields.
     - medium
     - A rejection queue from the intake to the router carries port, nexus, initiator tag and status, and the router builds the RESPONSE from it (Units).
     - ``test=tags``, tag exhaustion with each RESPONSE's port and initiator tag checked
     - Met. ``test=tags`` passed in run 023.
   * - R10
     - After a hard reset in mid-write, the purged tag waited for an FTL completion that never came, because the FTL waits for data that will not be sent. The held command behind it stopped both ports.
     - high
     - An abort descriptor goes to the FTL, which answers exactly one ABORT_DONE after any normal completion, and the tag is freed only then. A tag never issued is answered and freed at once. The router and dispatcher drop beats and frames of aborted tags (Units).
     - ``test=purge`` with hard reset and nexus loss in mid-write and mid-read, and ``model/hazard.m`` with an FTL that holds a write until its data arrive
     - Met. ``test=purge`` passed in run 023, and ``model/hazard.m`` passed with every cover reached.
   * - R11
     - A lone ``rst_cmd_n`` freed tags that the FTL, the buffer manager and the router still held. A new command got one of those tags, and the old command's remaining read data were framed with the new context and sent to the wrong initiator.
     - high
     - Tag ownership and configuration are cleared by ``rst_link_n`` only, and a lone ``rst_cmd_n`` aborts every allocated tag. Register accesses that need the command domain wait for it, and a lone ``rst_reg_n`` resets only the management port and interrupt logic (Resets).
     - ``test=reset_cmd``, ``test=reset_reg`` and ``test=reset_link``, each in mid-traffic with an access in the first cycle after the reset, and ``test=registers``
     - Met. The three reset runs and ``test=registers`` passed in run 023.
   * - R12
     - The stall figure counted an R_RDY or ACK sent inside an outgoing frame as a transmit stall, so its goal of 0 could not be met, while it excused credit waits that the block caused.
     - medium
     - ``stall_cycles`` counts credit and XFER_RDY waits directly and leaves out the primitives that SAS requires, which the testbench bounds by assertion (Timing budgets).
     - the figures of ``test=workload``
     - Met as a measure. The workload prints the figure in run 023, with the bounds on primitives asserted. The figure itself is open (R5).
   * - R13
     - On both macro sizes the read port's address pins sit at the east corners, and the 256x32 uses both long edges. 28 nets of each frame buffer and 36 to 40 of each 256x32 had to wrap round the macro in 60 um channels.
     - medium
     - A pin-side table per orientation, address and control registers at the corner of their pins, channels of at least 80 um on the east side of every macro, and orientations held in CI (Floorplan).
     - ``scripts/check_floorplan.tcl`` in CI, and the congestion map of the first global placement in ``runs/``
     - Met. The floorplan check passed in run 023, global routing had no overflow, and sign-off's routing and DRC checks passed.
   * - R14
     - With both ports reading, a port whose partner withholds R_RDY fills its transmit buffer. ``bm_rd_ready`` falls, and read data for the other port stop as well.
     - high
     - ``bm_rd_room[1:0]`` tells the buffer manager which ports can take a beat, and a beat is offered only for a port with room. Room is low while the port's staging plus free transmit-buffer space is below 8 beats (Data paths).
     - ``test=credit_hold``, with R_RDY withheld on port 1 while both ports read
     - Met. ``test=credit_hold`` passed in run 023.
   * - R15
     - Rejections for a port whose link is down cannot be sent. They fill the shared rejection queue, and the dispatchers stop taking COMMAND frames on the other port too.
     - high
     - One rejection queue of four entries per port, cleared on that port's HARD_RESET or link loss, with an initiator's entries dropped on its nexus loss. A dispatcher stops only while its own queue is full (Units).
     - the transport unit testbench (a full queue on one port while the other answers), and ``test=purge`` with port 1's link lost while its rejections wait
     - Met after an RTL fix. The top-level case failed with a RESPONSE sent after the loss and passed once commit 00635d9 dropped the waiting rejection. Three related races are open (implementation plan, section Open points).
   * - R16
     - Every aborted tag got the same outcome whatever the cause. A command aborted by a host reset could still get a RESPONSE, and one aborted by a CRC error or a command-domain reset could end without CHECK CONDITION.
     - medium
     - A 2-bit abort cause per tag (host reset, command-domain reset, data error), each with its own outcome at the port, and no RESPONSE for a normal completion of an aborted tag (Units, and the Gunnera-SAS interface specification, section Aborts).
     - ``test=purge``, ``test=reset_cmd`` and ``test=crc_error``
     - Met. ``test=purge``, ``test=reset_cmd`` and ``test=crc_error`` passed in run 023.
   * - R17
     - ``rst_cmd_n`` asserted asynchronously in the cycle in which the FTL accepts a descriptor clears the FTL port before the handshake is recorded. The tag is then treated as never issued and freed while the FTL holds it.
     - high
     - ``rst_cmd_n`` and ``rst_reg_n`` are synchronized on both edges to their own clock, and only ``rst_link_n`` asserts them asynchronously. In shift each raw pin bypasses its synchronizer (Resets).
     - ``test=reset_cmd``, with ``rst_cmd_n`` asserted while descriptors are in flight and one to six cycles before a descriptor handshake
     - Met. ``test=reset_cmd`` passed in run 023, with the descriptor taken and aborted for leads of one to four cycles and not taken for five and six.
   * - R18
     - After ``rst_link_n`` the FTL and the buffer manager may still hold read data and completions of old commands. A new command that gets the same tag can be answered with the old data.
     - high
     - After a link reset the FTL port sends one FLUSH first. Until FLUSH_DONE every other completion is discarded, every ``bm_rd`` beat is taken and dropped, and no tag is allocated (Resets).
     - ``test=reset_link``, with old read beats and completions offered after the reset
     - Met. ``test=reset_link`` passed in run 023.
   * - C1
     - The divided domains' 7,400 registers were placed from x = 51 to 2604 um and one gate's 89 registers over 800 by 800 um, so every divided-clock path crossed six or more buffer levels ahead of its gate, and no tree reached 3.5 ns at ss (4.42 to 4.45 ns routed).
     - high
     - A region for the clk_cmd and clk_reg logic at the die centre, a box for each gate's registers, designed trunks with local leaves, and a budget per stage (Clock trees).
     - ``scripts/clock_report.tcl`` at every corner in both modes, sign-off timing and routing
     - Not met. The redesign came to 3.6 to 3.8 ns at the clock stage but overflowed global routing in every form tried, and without the region its trees were slower than the tree builder's (``runs/022_clock_redesign.rst``). The flow keeps the stock tree, and insertion at ss stayed open in the list of open items with the figure of run 026.
   * - C2
     - The stall figure counted the wait for the first WRITE's XFER_RDY (52 and 64 cycles), which is command latency, so its goal of 0 could not be met and it said nothing of the sustained rate.
     - medium
     - Each port direction is counted from its first DATA frame dword to its last, and the start-up wait is printed as ``first_xfer_rdy_cycles`` (Throughput figures).
     - ``test=workload`` and ``test=credit_hold``
     - Met. The workload reads 0 stall cycles and 64 cycles of start-up wait, and the credit-hold run counts 1,242 stall cycles, so the figure counts (run 026).
   * - C3
     - Five clk_link and two clk_cmd chains gave 1,270 and 3,568 registers a chain, so shift took 2.8 times longer than the register count needs.
     - low
     - Four clk_link, three clk_cmd and one clk_reg chain, balanced within each domain (Scan).
     - ``scripts/scan_shift.tcl`` on the final netlist, ``scripts/check_floorplan.tcl`` in CI, hold in shift at ff
     - Met in the layout: 1,589 registers on each clk_link chain, 2,379 on each clk_cmd chain and 244 on the clk_reg chain. The scan shift result is that of run 026 (``runs/025_release_signoff.rst``).
   * - C4
     - The first synthesis gave 81,241 cells at 256 tags and 53,310 at 128, against the estimate of 35,000.
     - low
     - The planned size is the frozen netlist's, with ``NUM_TAGS`` at 128, and no function is cut or padded (Sizes).
     - the cell count in every run record
     - Met. The netlist after the open-point fixes has 53,410 cells, 100 more than at the freeze, inside the frozen outline (run 026).
   * - D1
     - In the redesigned trees a functional gate driving 8 to 16 leaf buffers loads its output with 0.12 to 0.23 pF, which takes 0.8 to 1.1 ns at ss, and the balancing pads every other point up to it: a 512-register gate puts every clock at about 3.9 ns.
     - high
     - Copy each gate down to clusters of about 20 registers within 100 um, or keep each gate's registers in one box, and balance to a stated target.
     - ``scripts/clock_report.tcl``
     - Seen in the trials: the worst points were gates driving leaves over large areas until the gate boxes kept their registers together (``runs/022_clock_redesign.rst``). The redesign is not in the flow.
   * - D2
     - The plan said clk_reg stays about 1 ns below the other clocks, while the balancing rule pads every point to the latest register, and clk_link to clk_reg pairs must stay within 0.6 ns.
     - medium
     - Pad the clk_reg root once and state an insertion target per clock.
     - ``scripts/clock_report.tcl``, skew across crossings
     - The sentence described the redesign, which is not in the flow. The stock tree balances clk_reg with the other clocks (run 026).
   * - D3
     - The Rows table put the command logic in the north strip while the region put it in the middle band, and the key macros' read data and ``clk1`` face north, 400 um from the region.
     - medium
     - Make the two agree, and give the clk_cmd tree a branch north of the key macros.
     - the floorplan check and the clock report
     - The three-box region of ``runs/022_clock_redesign.rst`` took the north strip and the gap beside the key macros. The region is not in the flow, and the Rows table stands.
   * - D4
     - The pass-through bus needs 144 clear met3 tracks in its 196 um slice, and strap via stacks block some, while the region's clk_cmd taps added double-width met3 runs there.
     - medium
     - Put the bus pins on the clear tracks of each row and keep clock runs out of its slice.
     - global routing of the pass-through nets
     - The stock flow routes the bus without violations (run 026). The double-width clk_cmd runs left with the redesign.
   * - D5
     - The plan's pin table names no divided clock or phase for the FTL and register ports.
     - medium
     - Name ``ftl_phase`` and ``reg_phase``, which the interface specification already gives (Pins).
     - the testbench's FTL and register models, which take their edges from these pins
     - Met in the plan's pin table. The pins exist in the RTL since the first synthesis.
   * - D6
     - The redesign's stage table allowed less wire than its geometry has, about 0.1 ns too optimistic.
     - low
     - Build the table from extracted loads.
     - the clock report on a routed layout
     - The redesign is not in the flow.
   * - D7
     - A fanout limit of 24 against clusters of 32 adds an unbudgeted level.
     - low
     - One number for both.
     - the clock report
     - The redesign is not in the flow.
   * - D8
     - The first stage budget sums to 3.5 ns before the 5% derate.
     - low
     - One table whose derated total is at most 3.5 ns.
     - none
     - The redesign's table was taken out with it.
   * - D9
     - Two middle-band clk_link taps stood inside the divided region, which holds no clk_link registers.
     - low
     - Place the middle taps over clk_link cells.
     - the clock report
     - The redesign is not in the flow.
   * - D10
     - The band heights sum to 1600 um against a 1656.48 um core, and the key macros' east edge is 68 um west of the core centre.
     - low
     - Correct the tables.
     - the floorplan check in CI, with its ``key_centre`` verdict
     - Met in the plan (Floorplan, Rows and Macros). The bands are 146.08, 416.54, 540.90, 397.5 and 155.46 um, 1656.48 um in all, and the macro table gives the places in the placed DEFs of runs 026 and 029. The east edge of ``u_key_hi`` is on the core's centre line at 1667.96 um, 0.16 um west of the die centre. ``key_centre`` passed on run 029's placed DEF and failed on a copy with the macro moved 68 um west.
   * - D11
     - Stitching by location may put another register after a synchronizer's first stage, which should drive nothing but its second stage.
     - low
     - Stitch each first stage right before its second stage.
     - the ``sync_`` verdicts of the floorplan check, and the sign-off crossings check after layout
     - Met in run 029 (run record "Synchronizer first stages on the scan chains"). Each first stage drives only the D and scan inputs of its second stage, with chain lengths unchanged at 1589, 2379 and 244, and scan shift and the crossings check pass. The verdicts failed on all three first stages of run 026's layout, which the crossings check had passed, and on a copy of run 029's with one pair swapped.
   * - E1
     - Rounding the leaves to the nearest step can put a register up to half a step after the latest one, because a delay cell's real delay depends on its load and input slew.
     - high
     - Round down at every level, at a step above the cell's real delay ahead of each kind of cell, and finish with smaller cells (Clock trees, Balancing).
     - the clock stage log, whose latest register stays the same figure through every balance round, and the clock report
     - Met. In the flow of the release (run 034) the latest register stays at 3.203 ns through all ten balance rounds of the clock stage, and the clock report reads 3.284 ns at ss on the routed layout, against 3.5 ns.
   * - E2
     - The budget table took the setup check's capture path, an early clk_cmd arrival, and its loads do not match the root's six inverter inputs. It does not show the register that sets the insertion.
     - medium
     - Give the late path of the latest register at ss from the routed layout, with each stage's load and delay (Clock trees, Insertion budget).
     - the timer's clock path report at ss on the final layout
     - Met in the plan (Clock trees, Insertion budget): the late path of the latest register at ss on run 034's layout, eight cells and 3.28 ns with the derate.
   * - E3
     - The plan's latest clk_cmd register was 0.32 ns before the latest register of all three clocks, twice the balancing window, which could leave a crossing pair near the bar.
     - medium
     - Balance all three clocks to the latest register of any of them, and measure each crossing pair.
     - the clock report's crossing rows in both modes at every corner
     - Met in run 034. Crossing skew at ss is 0.337 ns (clk_cmd to clk_link) and 0.234 ns (clk_link to clk_reg) in both modes, and lower at tt and ff.
   * - E4
     - The plan does not say whether skew is judged with the derate, and the trees share only the pin net, so derated early and late arrivals could count twice as skew. Paths balanced at ss may reorder at ff.
     - medium
     - Judge skew on the mean of each register's early and late arrival, as the clock report does, and judge every corner (Clock trees, Skew and checks).
     - the clock report at ss, tt and ff in both modes
     - Met in run 034. On the mean of early and late arrival, skew within a domain is at most 0.432 ns at ss, 0.261 ns at tt and 0.183 ns at ff, and across crossings at most 0.337, 0.230 and 0.182 ns, in both modes.
   * - E5
     - Skew left by the balance makes hold at ff negative on a direct register hop, in function and shift alike, and the plan named no hold repair.
     - medium
     - Repair hold at ff in both modes after the tree and after routing (Clock trees, Balancing).
     - sign-off's slack check at ff in both modes
     - Met. The flow repairs hold at both corners after the tree and after routing, on the built tree, and sign-off's worst hold in run 034 is +0.135 ns at ff in both modes.
   * - E6
     - If a synchronizer's two stages fall under different leaves, a hold miss between them could not be mended by a buffer without breaking the rule that the first stage drives only the second.
     - medium
     - Rely on the stitch that puts both stages side by side, and check hold on every synchronizer pair.
     - sign-off's slack and crossings checks, and the floorplan check's ``sync_`` verdicts
     - Met in run 034. The ``sync_`` verdicts of the floorplan check, sign-off's crossings check and its hold check at every corner pass.
   * - E7
     - The plan does not say how the mean clock arrival that the port budgets count from is found, at which corner, or how the port registers' spread around it is held.
     - medium
     - Take it as sign-off does, from the built tree at each corner through its constraint helper, and hold the port registers within its bar.
     - sign-off's clocks check (port registers within 2% of the period or 300 ps of the mean at every corner) and slack check
     - Met in run 034. The port budgets count from the mean arrival that sign-off's constraint helper takes on the built tree at each corner, and its clocks check, which holds the port registers within 2% of the period or 300 ps of that mean at every corner, passes (16 of 16 items).
   * - E8
     - A copy with ten reset registers and 180 um of wire carries 44 to 51 fF, which gives 143 to 160 ps of clock-pin slew at tt against 150 ps.
     - low
     - Copy each gate for at most eight registers within 60 um.
     - sign-off's clocks check (clock-pin slew at tt)
     - Met in run 034. The worst clock-pin slew at tt is 113.6 ps against 150 ps in sign-off's clocks check.
   * - E9
     - A copy's enable is timed against a clock that the copy itself delays, and one enable can spread over nine or more copies across 1.5 mm, which the budgets do not name.
     - medium
     - Time every copy's enable as an endpoint in the flow's repair and in sign-off.
     - sign-off's slack check in both modes
     - Met in run 034. Sign-off's slack check, which times each copy's enable, passes in both modes at every corner (setup +1.100 in func and +5.354 in shift ns at ss).
   * - E10
     - The plan did not say that the divider gates are left out of the copying, and a copied divider gate would put registers outside the generated clock.
     - low
     - Leave out the divider cells by name and say so (Clock trees).
     - sign-off's sdc and crossings checks, and the clock report's domain walk
     - Met in the plan (Clock trees). The two divider gates keep their one source pin each, and sign-off's sdc and crossings checks pass in run 034.
   * - E11
     - The floorplan still put ``clk_gen`` at the die centre, and Timing budgets kept the stage table of the earlier tree.
     - medium
     - Place ``clk_gen`` beside the clock pin in the south strip, and keep one budget, in Clock trees.
     - the document
     - Met in the plan (Floorplan, Rows, and Timing budgets).
   * - E12
     - The 16 macro clock pins are neither placed nor balanced by the tree.
     - low
     - Hang them on leaves with registers, leave them out of the balance, and time their paths.
     - sign-off's slack check, which times each macro by its typical view with twice the derate
     - Met in run 034. Sign-off's slack check times each macro by its typical view with twice the cells' derate, and passes.
   * - E13
     - The plan's cell count, wire figure and buffer-tree comparison did not follow from its own table.
     - low
     - Correct the text.
     - the document
     - Met in the plan (Clock trees).

First functional ECO
--------------------

Release 1.2 changes the answer to a TASK frame of the wrong length as an ECO on the layout of release 1.1.
Row T1 is the fault that the change removes.
Rows F1 to F4 come from a fresh reader who was given the requirements, the changed section of the interface specification and the RTL patch, and who worked every short length on both ports, back-to-back frames, a short frame beside a full one from another initiator, a short frame during a nexus purge and a full rejection queue through the patched RTL and in simulation.
Rows F5 and F6 were found by reasoning and by that reader's runs, outside the change.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 18 19

   * - id
     - case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - A TASK frame that ends before dword 8 is answered with the function that the port's register still holds from its last COMMAND or TASK frame that reached dword 8. After an ABORT TASK SET on a port, a truncated TASK frame from any initiator on that port aborts every command of its own nexus and is answered with function complete.
     - high
     - A TASK frame whose payload is shorter than seven dwords is answered with response code ``02`` (invalid frame) and aborts nothing (interface specification, Frames that the block receives). The intake reads the dispatcher's frame-length check for TASK frames, and a new response code builds the answer, with no new register.
     - the ``short_task`` case of the ECO's testbench, in the crc_error run
     - Met. The case passes on the patched RTL and, in the ECO's sign-off of run 040 (``runs/031_release_1_2.rst``), on both of its netlists. On the released RTL it stops at its first short frame after an ABORT TASK SET, with an ABORT descriptor for a held READ that had no cause to be aborted (``doc/testbench.rst``).
   * - F1
     - A TASK frame whose last dword is 13 or later. The first table by length said it is answered with code ``02``, while the link layer NAKs a COMMAND or TASK frame that runs past 14 dwords with its CRC, and the RTL drops it unanswered.
     - medium
     - Correct the specification: such a frame is NAKed and never answered.
     - the ``short_task`` case, with frames that end at dwords 13 and 14
     - Met. The case expects NAK and no answer for both on both ports, and passes on the patched RTL.
   * - F2
     - The ECO patched only the RTL. No released run sends a TASK frame of another length, so the ECO's bench passed with or without the fix.
     - medium
     - A testbench patch with the reference model's new answer and the directed case ``short_task``.
     - the same case, and the mutants check on the patched RTL
     - Met. The case fails on the released RTL. Two mutants made by hand on the changed lines of the intake (the purge without the length check, the answer without code ``02``) are each caught by it. The mutants check of run 040 on the patched RTL caught 29 of 30 and 17 of 20 in control logic, with no drawn mutant on the changed lines.
   * - F3
     - A TASK frame that ends at dword 1 to 3 was answered with the initiator tag that the port's last frame to reach dword 4 left behind, which may belong to a live command of the same or another initiator.
     - low
     - Drop a TASK frame that ends before dword 4 without an answer, as a one-dword frame is dropped (the dispatcher raises no command for it).
     - the ``short_task`` case, with header-cut frames after a held READ, after a NAKed COMMAND frame and first after each of three block resets
     - Met. The case expects no answer and passes on the patched RTL. A scratch copy of the patched RTL that answers a frame ending at dword 2 failed it with a RESPONSE carrying another initiator's tag.
   * - F4
     - A TASK frame whose last dword is 4 was given by neither the table nor the text.
     - low
     - Add it to the table (code ``02``, its own initiator tag).
     - the ``short_task`` case, with last dword 4 on both ports
     - Met. Code ``02`` with the frame's own tag on both ports, in every step of the case.
   * - F5
     - A COMMAND frame that ends before dword 4 is still answered with invalid field in CDB and the initiator tag that the port's last frame to reach dword 4 left behind, as in release 1.1.
     - low
     - None in the first ECO, which changes TASK frames only. Release 3.0 drops a COMMAND frame that ends before dword 4 without an answer (interface specification, Frames that the block receives).
     - the ``short_command`` case of the run ``registers``, frames ending at dwords 0 to 5 on both ports
     - Met in release 3.0: no answer for dwords 0 to 3, and invalid field in CDB with the frame's own tag for dwords 4 and 5, in the four-state simulator and under sign-off's bench. The case fails on release 2.0 for dwords 1 to 3.
   * - F6
     - The released testbench leaves a TASK frame's LUN unset, which reads X in a four-state simulation, so the ACK of such a frame is X there. Sign-off runs the testbench in two states, where it reads 0.
     - low
     - None in the locked testbench.
     - none
     - Open, listed in ``doc/testbench.rst``.

Release 2.0 clock trees and spare cells
=======================================

Release 2.0 rebuilds the clock trees for power and area and adds spare cells (implementation plan, sections Clock trees and Floorplan).
A fresh reader worked the latest and earliest register of each clock at ss and ff, the farthest crossing pair, scan shift with the dividers bypassed, a gated branch stopped and started again, and hold across crossings at ff through the two sections, from the kit's Liberty tables, and checked the spare cells against a change of a dozen gates.
Scan shift, the gated branch and hold across crossings were found sound.
The result column gives what the routed trials of ``runs/033_clock_tree_rebuild.rst`` showed; the release's whole sign-off has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 24 14 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - S1
     - A delay cell of the ECO stage's trim adds 0.33 to 0.51 ns against a window of 0.1 ns. The plan's own budget register landed 0.11 ns above the 3.25 ns cap, and a tap 0.11 ns early could land at 3.47 to 3.65 ns, over the 3.5 ns limit, with skew of 0.61 to 0.79 ns.
     - high
     - A delay cell after which the subtree reads later than the target is taken out again at both stages. In the ECO stage a delay cell stays only where its subtree's latest register then reads at least 0.1 ns below the target, which leaves delay cells to deficits of about 0.45 ns and more, after each level has first been resized; and the stage trims in up to three rounds, each on the wires as routed and extracted after the round before (plan, Clock trees, Balancing).
     - clock report at ss on every routed layout
     - Fixed. The margin alone (run 051) left 3 delay cells and raised the skew at ss to 0.54 ns, and with one round on run 052's layout the rerouted clock nets took clk_link's skew to 0.621 ns (``runs/034_release_2_0.rst``). With three rounds the layout of run 054 read insertion 3.16 to 3.41 ns and skew at most 0.513 ns at ss, and with delay cells ahead of leaf drivers more than 0.35 ns early the release's layout (run 058) reads 3.25 to 3.38 ns and at most 0.466 ns, and the clock report passes in both modes at every corner. On run 058 one tap's trim delay cell still landed its latest register at 3.38 ns after the later rounds' routing, 0.13 ns above the target, inside the insertion limit.
   * - S2
     - A dozen-gate change near a receive dispatcher, with multiplexers and AND-OR gates, finds about one of each larger kind and 4 or 5 NAND gates within 200 um, so it reaches out to about 330 um.
     - medium
     - Eight or nine gates a cluster on the same lattice (two NAND, one NOR, two inverters, one each of ``a21oi``, ``o21ai`` and ``mux2``, a ``buf_4`` in every second cluster), about 4,400 um² more.
     - floorplan check; a trial remake of the first ECO's change with spares
     - Fixed in the release (run 058): 176 clusters of 1,507 gates, and the floorplan check passes. Run 051's electrical misses came from a tie net, not from the mix (``runs/034_release_2_0.rst``). The plan's counts by kind near the first ECO's changed registers come from run 051's placement; a remake of the first ECO's change in spare gates was not tried.
   * - S3
     - The first metal ECO that uses a spare fails ``spares_open`` and ``spares_tied`` on its final DEF, and reach still counts used spares.
     - medium
     - A metal change lists the spares that it uses in a file that the floorplan check reads (``FLOW_USED_SPARES``, plan, Floorplan, Used spares); the check holds listed spares off the tie nets, fails on a connected spare that is not listed, and reports reach over unused spares. No ECO script writes the list yet, since no metal ECO has been made.
     - the check on a DEF with a used spare missing from the list
     - Fixed. The check with the list failed on each of six bad cases and passed the good one, on copies of run 051's placed DEF (plan, Floorplan, Used spares), and passes with no list on the release's layout (run 058).
   * - S4
     - Gate copies near the leaf bar have no weaker size within the leaf slew limit, and below about 10 fF the weaker sizes are faster, so their loads of 10 to 36 fF leave about 0.1 ns of spread under one tap.
     - low
     - The plan now states that gate copies are not trimmed in practice. Still to do: narrow the loads of gate-copy groups.
     - clock report
     - Text corrected; narrowing open.
   * - S5
     - The structure table allowed eight trunks a root, while the budget's root drives twelve (0.40 against 0.52 ns).
     - low
     - The table now gives one root for every trunk of its clock, 12 or 13 on clk_link and clk_cmd.
     - run 049's tree
     - Text corrected.
   * - S6
     - There are no spare registers, and the plan's reason (that a register cannot be clocked or chained in metal) does not hold.
     - low
     - The plan now gives the real reason: a spare flop with its clock tied off is an unclocked endpoint, and one on a leaf net loads the tree and adds a register that the equivalence checks must accept. Neither was tried.
     - none
     - Open.
   * - S7
     - The spare figures came from a working tree before the spare stage was committed.
     - low
     - Name the run: the plan's Spare cells figures of the four-gate mix come from commit 35e2d67, and those of the eight-or-nine-gate mix from run 051, commit 337bf85 (branch ``release-2.0-spare-mix``).
     - the plan's text; the floorplan check of run 058
     - Fixed in the text. The release's own spare figures are those of its floorplan check (``runs/034_release_2_0.rst``).
   * - P1
     - The re-spin keeps release 1.2's pins, but its floorplan let the pin placer order the buffer-manager, FTL, register, reset and test groups from the new netlist, and run 054 put 370 of the 856 signal pins elsewhere than release 1.2. A chip floorplanned for release 1.2 would no longer meet them, and the integration notes claimed the same places for run 050's views.
     - high
     - Pins from a pin plan: ``flow/pin_plan.tsv``, generated by ``scripts/pin_plan.py`` from release 1.2's final DEF, which the floorplan stage places from and the floorplan check holds (``pins_plan``); the integration notes corrected (plan, Pins).
     - floorplan check ``pins_plan`` on the placed and final DEF of every layout
     - Fixed from commit 485f011: ``pins_plan`` failed on run 054's final DEF (370 pins off) and passed on release 1.2's, and runs 055 and 058, the release's, kept all 856 pins.

