================================
Gunnera-SAS implementation plan
================================

Gunnera-SAS is the dual-port SAS target front end of an enterprise SSD controller.
It terminates two 3 Gb/s SAS ports, keeps their frames in on-block SRAM, turns READ and WRITE commands into descriptors for the FTL processor, and holds back any command whose LBA range overlaps an earlier command that involves a write.
Read data and responses go back on the port that issued the command.
The block runs on a 75 MHz link clock with on-block 2:1 and 4:1 divided domains, and is built in sky130hd with eight sky130 SRAM macros and about 52,000 standard cells (planned at 35,000, see Sizes).
It is hardened flat as one level, ``gunnera_sas``.

What you see at the ports and registers, and the outcome wherever two requests meet, is given in the Gunnera-SAS interface specification.
This plan gives the structure behind it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 9 47

   * - unit
     - module
     - instances
     - domain
     - function
   * - link engine
     - ``link_engine``
     - ``u_link0``, ``u_link1``
     - clk_link
     - descrambler, CRC-32 check, primitive decode, connection control (OPEN, DONE, CLOSE, BREAK, HARD_RESET), ACK/NAK, R_RDY credit, clock-skew ALIGN insertion, timers, framer, CRC append, scrambler
   * - receive buffer
     - ``rx_buffer``
     - two, one per port
     - clk_link
     - pointers, frame boundaries and credit accounting around one ``sram_512x32``
   * - transmit buffer
     - ``tx_buffer``
     - two, one per port
     - clk_link
     - pointers and frame boundaries around one ``sram_512x32``, cut-through start
   * - receive dispatcher
     - ``rx_dispatch``
     - two, one per port
     - clk_link
     - header match, COMMAND and TASK frames to the command queue, DATA payload to the write stream, DATA frames of aborted tags dropped
   * - write-data stream
     - ``bm_write_arb``
     - one
     - clk_link
     - merges both ports' write data into the 64-bit ``bm_wr`` stream
   * - response router
     - ``resp_router``
     - one
     - clk_link
     - steers ``bm_rd`` beats to the issuing port, per-port staging and ``bm_rd_room``, builds DATA, XFER_RDY and RESPONSE frames from the tag context or a rejection entry
   * - command intake
     - ``cmd_intake``
     - one
     - clk_cmd
     - decodes 6, 10, 12 and 16 byte READ and WRITE CDBs, maps initiator SAS address and port to one of 16 nexus entries, allocates one of ``NUM_TAGS`` tags, keeps the arrival order, feeds one rejection queue per port
   * - hazard checker
     - ``hazard_check``
     - one
     - clk_cmd
     - compares the head command's key with earlier keys, one tag a cycle, and keeps four held commands with their blockers
   * - purge
     - ``nexus_purge``
     - one
     - clk_cmd
     - aborts a port's tags on HARD_RESET or link loss, one nexus's tags on nexus loss, and every allocated tag after a lone ``rst_cmd_n``
   * - FTL port
     - ``ftl_port``
     - one
     - clk_cmd
     - 128-bit descriptors out (commands, aborts, FLUSH), 32-bit completions in
   * - register block
     - ``reg_block``
     - one
     - clk_reg
     - configuration, status, counters, interrupt, nexus table access
   * - pass-through
     - ``pt_stage``
     - ``u_pt_west``, ``u_pt_east``
     - clk_link
     - one register stage each for the 144-bit buffer-manager bus
   * - clock divider
     - ``clk_gen``
     - one
     - clk_link
     - two-bit counter and the two divider gates
   * - wrappers
     - ``clk_gate``, ``rst_sync``, ``sync_bit``, ``sram_512x32``, ``sram_256x32``
     - where used
     - all
     - clock gates, reset and bit synchronizers, SRAM macros

``NUM_TAGS`` sets the tag count. It was planned at 256 and is set to 128 after the first synthesis (see Sizes).
The tag fields at the ports stay 8 bits wide at any setting.

A command frame is taken out of the receive buffer as soon as the intake can accept it.
The intake keeps every allocated command in an arrival-order list as long as ``NUM_TAGS``, and it returns TASK SET FULL only when no tag is free.
A command that gets no tag, or is rejected for another reason, goes into its port's rejection queue (four entries) with its nexus, initiator tag and status, and the router builds the RESPONSE from that entry.
A port's queue is cleared on that port's HARD_RESET or link loss, and an initiator's entries are dropped on its nexus loss.
The dispatcher of a port stops taking COMMAND and TASK frames only while its own queue is full, and one port's rejections cannot hold up the other port.

Each command's hazard key is its first LBA (40 bits) and its transfer length (24 bits, all ones meaning to the end of the LBA space).
The key is written into ``u_key_lo`` and ``u_key_hi`` at allocation.
A command that reaches past 2^40 blocks is rejected with CHECK CONDITION.
The head command is compared with every earlier command that is issued or held, found one tag a cycle by a find-next over a vector of those tags.
A READ head scans only earlier WRITEs.
A head that overlaps an earlier command involving a write moves into one of four held slots, with a blocker count and a blocker bit per tag, and the next command is checked at once.
A held command is issued when none of its blocker bits is still set (the count of the plan is kept as the bits themselves, because a purge can clear many tags at one edge), and the head waits only while all four slots are full.

A purged tag is not freed by the purge itself.
The abort cause is kept per tag in 2 bits (host reset, command-domain reset, data error), and the outcome of each cause at the port is given in the Gunnera-SAS interface specification, section Aborts.
For an issued tag the FTL port sends an abort descriptor, and the tag stays outstanding for the hazard check until its ABORT_DONE arrives.
An aborted bit per tag is mirrored into clk_link, where the router drops ``bm_rd`` beats and the dispatcher drops DATA frames of aborted tags.
The purge walks the tags one per clk_cmd cycle through the read port of the per-tag record (LUN, nexus, port and direction), so a port or nexus purge takes about 130 clk_cmd cycles.
Descriptors wait during a walk, and a RESPONSE is sent only for a tag that the walk has passed.
Because the purge is that slow, the router also stamps each context with a 2-bit reset count of its port, and drops read beats, XFER_RDY, RESPONSE and waiting writes of tags older than the port's last reset before the purge reaches them.

Data paths
==========

Write data
----------

Write DATA frames are forwarded cut-through.
The dispatcher holds a DATA frame's header until it matches a transfer that the port opened with XFER_RDY (initiator tag, target port transfer tag and data offset).
The payload then goes to ``bm_wr`` as it arrives, and its buffer space is freed as the beats leave.
Each port brings one dword a cycle, and ``bm_write_arb`` packs two dwords of one port into each 64-bit beat.
Both ports together fill ``bm_wr`` at one beat a cycle.

Because ``bm_wr`` cannot take beats back, a DATA frame whose CRC fails is answered with NAK, and its command is aborted with the data-error cause.
COMMAND and TASK frames are checked in full before they are dispatched.

Credit
------

R_RDY for the next frame is sent as soon as the receive buffer has room for a maximum-size frame beyond what the current frame can still bring.
A maximum-size frame is 263 dwords, and a 512-dword buffer can promise the next frame once 263 + 263 - 512 = 14 dwords of the current frame have left it.
With the header held for its match and the payload draining one dword a cycle, that point is about 20 dwords into the frame, well before the partner needs the credit.

Read data
---------

Read data are sent cut-through as well.
The first ``bm_rd`` beat of a frame starts it.
The router looks up the tag's context on the clk_link read port of ``u_ctx_lo`` and ``u_ctx_hi``, writes the frame into the issuing port's transmit buffer, and the link engine reads it out from the SOF on.
Because each transmit buffer takes one dword a cycle, ``bm_rd`` carries at most one beat per port every second cycle, and the buffer manager interleaves the ports.
The router stages a few beats per port.

The buffer manager may offer a beat for port P only in a cycle in which ``bm_rd_room[P]`` is high.
Room is deasserted while the port's staging plus free transmit-buffer space is below 8 beats, which covers the round trip through the buffer manager.
``bm_rd_ready`` therefore never falls for a beat whose port has room, and a port that has no credit cannot stop read data on the other port.
Read data of one tag arrive in order.

Early frame end
---------------

When the next data dword of an open DATA frame is not in the transmit buffer in time, the frame is closed with its CRC and EOF.
The next frame continues at the following data offset.
A frame therefore never has a gap, and a late beat costs one frame's overhead instead of stalling the link.

Read data to SOF
----------------

With a connection open and credit held, a read-data beat that is on ``bm_rd`` in cycle t puts its frame's SOF on the PHY port in cycle t + 6.
The count is the pass-through's: a cycle for each register from the ``bm_rd`` input register to the PHY output register.
The target is at most 6 cycles, which the path meets with no cycle to spare.
The beat is registered at the pins before any logic, because with the tag taken straight from the ``bm_rd`` pins to the context read port only about 5.5 ns remained after the 6.7 ns input budget for the tag's port lookup and the room arithmetic, and clk_link missed by 7.2 ns at placement (``runs/016_read_input_register.rst``).
Each step below takes one cycle from cycle t on and ends in a register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - the beat is taken into the ``bm_rd`` input register
   * - 1
     - the registered tag is presented to the context read port, and its port is looked up for room and staging
   * - 2
     - the context macros capture the address and drive data after the falling edge
   * - 3
     - the context is valid at the wrapper's read register, and the router checks the port, the aborted bit and the open connection
   * - 4
     - the router writes the frame's first header dword into the transmit buffer, whose read stages take the same dword beside the SRAM, and the link engine's nexus select takes the frame's nexus
   * - 5
     - the link engine sees the new frame with its first dword under way and selects SOF, which enters the PHY output register

The transmit buffer forwards each dword that the router writes to its read stages while the reader has caught up with the writer, and reads the SRAM otherwise, as after a rewind.
The rest of the frame then follows its SOF a dword a cycle.
Without the forwarding the first dword would come from the SRAM in the cycle after its write and SOF would leave in cycle t + 7.
The forwarding adds two 32-bit registers and a word multiplexer behind the wrapper's read register in each transmit buffer.

The testbench measures this path as ``FIGURE sof_latency_cycles`` against its goal of 6.

Memories
========

Every memory is a dual-port sky130 macro (one read-write port 0, one read port 1) behind its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 17 27 12 9 35

   * - instances
     - macro
     - wrapper
     - clock
     - contents and ports
   * - ``u_rxbuf0``, ``u_rxbuf1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``sram_512x32``
     - clk_link
     - received frames. Port 0 is written by the link engine, port 1 is read by the dispatcher
   * - ``u_txbuf0``, ``u_txbuf1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``sram_512x32``
     - clk_link
     - frames to send. Port 0 is written by the router, port 1 is read by the link engine
   * - ``u_ctx_lo``, ``u_ctx_hi``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``sram_256x32``
     - clk_link
     - tag context (port, nexus, LUN, initiator tag, direction, remaining block count). Port 0 is written by the intake and by the router's count update, port 1 is read by the router
   * - ``u_key_lo``, ``u_key_hi``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``sram_256x32``
     - clk_cmd
     - first LBA and transfer length of each allocated tag. Port 0 is written by the intake, port 1 is read by the hazard checker

The macros drive read data about 0.5 ns after the falling edge of their clock, and each data pin may drive no more than 27.6 fF.
The wrappers therefore register read data at the pins, and the data are valid two cycles after the address is presented.
On clk_link the read register gets about 6 ns from the macro output.
A divided clock is high for only half a clk_link period, and on clk_cmd the key macros' data arrive about 7.2 ns into a 26.667 ns cycle.
These figures come from the kit's typical view, which is the only view of these macros, and are estimates (10% derate in timing).

The intake's context write crosses into clk_link and shares port 0 with the router's remaining-count update.
The router never reads an address on port 1 in a cycle in which port 0 writes it.
The macros' address and mask pins carry a 0.04 ns slew limit that no standard cell meets.
These pins are held to the design's own slew limit instead and are listed, with that reason, in the sign-off configuration.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - clock
     - source
     - period (ns)
     - domain
   * - clk_link
     - input pin, south edge
     - 13.333
     - link engines, frame buffers, dispatchers, buffer-manager streams, router, tag context, pass-through
   * - clk_cmd
     - divide-by-2 gate in ``clk_gen``
     - 26.667
     - intake, hazard checker, tag state, purge, FTL port
   * - clk_reg
     - divide-by-4 gate in ``clk_gen``
     - 53.333
     - register block, management port

``clk_gen`` divides by clock gating.
A two-bit counter on clk_link makes two enables, and each drives a ``sky130_fd_sc_hd__sdlclkp`` gate on clk_link behind the ``clk_gate`` wrapper.
The clk_cmd gate passes every second clk_link pulse and the clk_reg gate every fourth, and every clk_reg pulse coincides with a clk_cmd pulse.
The gate outputs carry generated clocks against clk_link with ``-edges {1 2 5}`` (clk_cmd) and ``-edges {1 2 9}`` (clk_reg).
Both divided clocks are therefore high for half a clk_link period and rise on a clk_link rising edge.
An assertion in ``clk_gen`` checks that clk_reg never rises without clk_cmd.

A divider built from counter registers was rejected for three reasons.
The second counter bit rises when the first one falls, which puts the clk_reg rising edge on a clk_cmd falling edge.
Plain ``-divide_by`` clocks would then time clk_cmd to clk_reg paths over twice the time the silicon gives them.
The counter's clock-to-output delay and its buffering add about 1.4 ns of insertion delay to both divided trees.
In simulation a clock taken from a register changes after the other updates of its edge, and a clk_cmd register can then catch a one-cycle clk_link strobe that the silicon misses.

The gates' test enable is ``test_mode``, which makes them pass every pulse in scan shift.
Both modes therefore use one clock path, and no clock multiplexer exists.

Resets
======

There are three active-low reset pins.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - pin
     - synchronization
     - what it resets
   * - ``rst_link_n``
     - asserted asynchronously, released through a two-flop ``rst_sync`` on clk_link
     - the whole block, including the tag ownership state and the configuration. It clears the divider counter, which stops both divided clocks, and asserts the clk_cmd and clk_reg resets asynchronously
   * - ``rst_cmd_n``
     - asserted and released through two flops on clk_cmd
     - the command domain alone, while clk_link keeps running
   * - ``rst_reg_n``
     - asserted and released through two flops on clk_reg
     - the management port and interrupt logic alone

``rst_cmd_n`` and ``rst_reg_n`` are synchronized on both edges to avoid a reset that lands inside a cycle.
Asserted asynchronously, ``rst_cmd_n`` could clear the FTL port in the cycle in which the FTL accepts a descriptor, and the tag would then be treated as never issued and freed while the FTL still holds it.

The tag ownership state (allocated, issued, aborted, cause) and the configuration registers that other domains read are cleared by ``rst_link_n`` only.
After a lone ``rst_cmd_n`` every allocated tag is aborted with the command-domain cause, to avoid reusing a tag that the FTL, the buffer manager or the router may still hold.
While a domain is in reset, no port served by that domain accepts a transfer, a register access that needs the command domain is not acknowledged, and the neighbouring domains see its handshakes idle.
The outcome at each port, and of an access in the first cycle after each reset, is given in the Gunnera-SAS interface specification, section Resets.

When the block leaves a link reset, the FTL port sends one FLUSH descriptor before any other.
Until the FTL answers with FLUSH_DONE, every completion other than FLUSH_DONE is discarded, every ``bm_rd`` beat is accepted and dropped (``bm_rd_room`` low, ``bm_rd_ready`` high), and no tag is allocated.
COMMAND frames wait in the receive buffer during that time.
The flush keeps read data or a completion of a command from before the reset from being taken for a new command that got the same tag.

In shift mode (``test_mode`` high) each raw reset pin bypasses its synchronizer, and the tester controls every reset directly.

Crossings
=========

Every crossing between the three domains is a timed synchronous path with default setup and hold.
There are no asynchronous clocks.
A clk_link signal that a divided domain must see is held until a divided-clock edge has captured it.
It is either launched only in the clk_link cycle that ends on that edge, with the divider's phase from ``clk_gen``, or held until the divided domain answers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - launch
     - capture
     - setup requirement (ns)
     - hold check
   * - clk_link
     - clk_cmd or clk_reg
     - 13.333
     - same edge
   * - clk_cmd or clk_reg
     - clk_link
     - 13.333
     - same edge
   * - clk_cmd
     - clk_reg
     - 26.667
     - same edge
   * - clk_reg
     - clk_cmd
     - 26.667
     - same edge

The capturing clock's uncertainty applies, so a clk_link launch into clk_reg gets 13.333 - 1.6 = 11.7 ns.
A multicycle path is allowed only behind an enable that holds its source stable over the whole capture window.
The RTL documents that enable beside the register, and the testbench asserts it.
No crossing is left untimed, and no false path is set between the domains.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 32 30 28

   * - mode
     - constraints
     - clocks
     - case analysis
   * - func
     - ``constraints/gunnera_sas_func.sdc``
     - clk_link 13.333 ns, clk_cmd and clk_reg generated at the divider gates
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``constraints/gunnera_sas_shift.sdc``
     - clk_link 40.0 ns, passed through both divider gates
     - ``test_mode`` 1, ``scan_en`` 1

Capture cycles run on the shift clock with ``scan_en`` low.
They need no mode of their own, because their setup times are all longer than in func and their clock paths and hold checks are those of func.

Setup is signed off at ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95, both with 5% OCV.
You get the worst setup and hold slack for each domain pair in each mode from the per-domain-pair timing report.

Timing budgets
==============

Setup uncertainty is 3% of each clock's period, and hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - clk_link, func
     - 13.333
     - 0.4
     - 0.05
   * - clk_cmd
     - 26.667
     - 0.8
     - 0.05
   * - clk_reg
     - 53.333
     - 1.6
     - 0.05
   * - clk_link, shift
     - 40.0
     - 1.2
     - 0.05

The port budgets count from the mean clock arrival at the registers.
The time left inside the block is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 13 13 13 13

   * - interface
     - edge
     - clock
     - input delay (ns)
     - inside (ns)
     - output delay (ns)
     - inside (ns)
   * - PHY ports
     - south
     - clk_link
     - 4.7
     - 8.2
     - 5.3
     - 7.6
   * - buffer-manager streams
     - east
     - clk_link
     - 6.7
     - 6.2
     - 6.7
     - 6.2
   * - pass-through
     - west in, east out
     - clk_link
     - 7.3
     - 5.6
     - 5.3
     - 7.6
   * - FTL port
     - north
     - clk_cmd
     - 12.0
     - 13.9
     - 12.0
     - 13.9
   * - register port
     - north
     - clk_reg
     - 24.0
     - 27.7
     - 24.0
     - 27.7
   * - every port in shift
     - all
     - clk_link
     - 20.0
     - 18.8
     - 20.0
     - 18.8

Ports not listed are held to the PHY budgets in func.
Inputs are driven by ``sky130_fd_sc_hd__buf_4``, the clock by ``sky130_fd_sc_hd__clkbuf_8``, and every output drives 20 fF.
The buffer-manager ports have the least room, and their first and last registers stand at the east edge.
The pass-through bus is registered once at each far edge (``u_pt_west``, ``u_pt_east``), which gives a latency of two cycles, and the 3.2 mm run between the two stages gets a full clk_link period less its uncertainty (12.9 ns).

Clock insertion delay is measured from the clk_link pin to each register clock pin, including the divider gate.
The specification allows 3.5 ns for every clock at every corner with 5% OCV.
The budget per stage at ss is given with the trees in Clock trees, and every clock spends the same six levels below its source.

The key compare fits one clk_cmd cycle.
The key read is registered at the macro, and in the next cycle the stored command's 40-bit end is computed, compared with the head command's range (whose end is computed once, when it becomes the head), and its blocker count is updated.
That cycle has 25.9 ns after uncertainty, and a 40-bit carry-lookahead add with two 40-bit compares takes about 8 ns at ss (an estimate), which leaves room for the count update and the wire from the key macros.

A hazard check takes at most one clk_cmd cycle per outstanding tag plus 8, and an assertion in ``hazard_check`` holds that bound.
With N earlier tags to scan, the planned pipeline needs N + 5 cycles: one to load the head, one find-next slot per tag, two for the key read, one to compare and count, and one to issue or hold.

Throughput figures
------------------

The workload run drives both ports in both directions at once with maximum-size frames.
The link partner answers ACK and R_RDY at once, and the buffer-manager and FTL models never stall.
The workload's LBA ranges overlap nothing earlier and include sequential WRITEs at queue depth 32 on each port.
The testbench prints these figures, and the limits hold their goals.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - line
     - meaning
     - goal
   * - ``FIGURE stall_cycles N``
     - cycles in which a port direction carried no frame dword although the outside models had one ready for it, counted in each port and direction from its first DATA frame dword to its last. A receive stall is a cycle in which the partner has a frame ready and waits for credit or for the XFER_RDY of a write. A transmit stall is a cycle in which the buffer manager has offered the next frame's data and the block holds credit. A dword that carries ACK, NAK, R_RDY, CREDIT_BLOCKED or an ALIGN that SAS requires is not a stall, nor are the first 6 cycles after a frame's first beat. The testbench asserts at most one ACK or NAK and one R_RDY per received frame
     - 0
   * - ``FIGURE first_xfer_rdy_cycles N``
     - the receive stalls before a port's first DATA frame while the partner waits for the first WRITE's XFER_RDY, for the port with more of them
     - none
   * - ``FIGURE sof_latency_cycles N``
     - the longest time from a read-data beat to its frame's SOF, with a connection open and credit held
     - at most 6
   * - ``FIGURE pt_latency_cycles N``
     - the pass-through latency measured at the ports
     - 2

Sizes
=====

A maximum-size SSP frame is 263 dwords (a 6-dword header, 256 dwords of payload and the CRC).
A 512-dword buffer holds one such frame plus the next frame's header, and the 249 spare dwords give the early R_RDY described under Credit.

``NUM_TAGS`` was planned at 256, and any setting from 128 to 256 is accepted once synthesis reports the area.
The tag count moves the size most, because every tag has its own ownership, cause, arrival-list and blocker registers with their selection logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - unit
     - estimated cells
   * - link engines, two
     - 10,000
   * - frame-buffer control, four
     - 1,600
   * - receive dispatchers, two
     - 2,400
   * - write-data stream
     - 800
   * - response router
     - 3,800
   * - command intake
     - 7,000
   * - hazard checker
     - 4,000
   * - purge
     - 1,200
   * - FTL port
     - 1,200
   * - register block
     - 2,000
   * - pass-through
     - 600
   * - clock divider and wrappers
     - 400
   * - total
     - 35,000

At about 11.5 um² per cell the estimate is 0.40 mm² of standard cells.
The first synthesis of the full design gave 81,241 cells (0.98 mm² of standard cells) at 256 tags, and 60,660 cells with the same RTL at 128 tags.
Most of the excess over the estimate was per-tag state of the command group, which kept the initiator tag, LUN, nexus, port and direction of every tag in reset registers.
``NUM_TAGS`` is therefore set to 128, the setting nearest 35,000 cells, and the command group keeps no initiator tag per tag (so ABORT TASK is not supported) and stores the other per-tag fields in registers without reset.
The block then synthesizes to 52,144 cells (0.57 mm²), above the estimate but within the planned ceiling of 70,000 cells.
By group the link engines with their buffers take about 10,500 cells, the transport group about 12,600, the command group about 23,600 and the register block about 1,300.
The run records ``runs/010_tag_count.rst`` and ``runs/006_full_design.rst`` give the figures.
The core area is set from the synthesized netlist at 45% utilization, as described under Floorplan, and fixed at RTL freeze.

Floorplan
=========

Core size
---------

The outline is a rectangle twice as wide as tall.
Starting utilization is the area of the synthesized netlist's standard cells and macros over the core area, taken before scan replacement, taps, tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size (um)
     - area (mm²)
   * - four sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - 1.138
   * - four sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - 0.763
   * - standard cells, estimate
     -
     - 0.40
   * - total
     -
     - 2.30

At 45% the core needs 2.30 / 0.45 = 5.1 mm², and a 2:1 outline of that area is about 3.2 by 1.6 mm.
The core fixed at RTL freeze (below) is 3335.92 by 1656.48 um, and its lower-left corner lies at (10.12, 10.88) um in the die.
The rest of this section gives places in that core, with x and y measured from its lower-left corner.

RTL freeze
----------

The RTL is frozen at commit 4af21c3.
Its synthesized netlist has 53,310 standard cells of 577,091 um² and eight macros of 1,901,004 um², 2,478,095 um² in all.
That fixed the core at 3335.92 by 1656.48 um (609 rows), with a die of 3356.48 by 1678.24 um, and the starting utilization is 44.8%.
``core_height`` in ``flow/settings.tcl`` holds the height, and a goal of the sign-off configuration holds the core area at 5,525,885 um² at most.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and CI runs the coverage check.
The six directed cases of the Open points section failed on the frozen RTL, and their fixes (commit fed8147) added 100 cells, 53,410 in all, inside the same outline.

Rows
----

The core is cut into five horizontal bands, from south to north.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - band
     - height (um)
     - contents
   * - south strip
     - 146.08
     - link engines 0 (west) and 1 (east), PHY pins, clock and reset pins at the centre, ``clk_gen`` beside the clock pin
   * - frame-buffer row
     - 416.54
     - ``u_rxbuf0``, ``u_txbuf0``, ``u_txbuf1``, ``u_rxbuf1``
   * - middle band
     - 540.90
     - pass-through stages and bus, dispatchers, ``bm_write_arb``, router, crossing registers
   * - 256x32 row
     - 397.5
     - ``u_key_lo``, ``u_key_hi`` west of centre, ``u_ctx_lo``, ``u_ctx_hi`` near the east edge, logic between them
   * - north strip
     - 155.46
     - ``ftl_port``, ``cmd_intake``, ``hazard_check``, ``nexus_purge``, ``reg_block``, test, FTL and register pins

The bands sum to the core height of 1656.48 um.
The strips were set at 150 um, and each macro row then moved down to the routing grid (see Macros), which took 3.92 um from the south strip and gave 5.46 um to the north strip.
The middle band holds the clk_link transport logic and the crossing registers between clk_link and the divided domains, which puts both ends of every crossing in one neighbourhood.
The FTL and register pins sit within about 1 mm of the die centre.


Macros
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 40

   * - instance
     - orientation
     - x (um)
     - y (um)
     - reason
   * - ``u_rxbuf0``
     - R0
     - 60.26
     - 146.08
     - write data face link engine 0 below, read data face the dispatcher above
   * - ``u_txbuf0``
     - MX
     - 823.40
     - 146.08
     - write data face the router above, read data face link engine 0 below
   * - ``u_txbuf1``
     - MX
     - 1809.64
     - 146.08
     - as ``u_txbuf0``
   * - ``u_rxbuf1``
     - R0
     - 2572.78
     - 146.08
     - as ``u_rxbuf0``
   * - ``u_key_lo``
     - R0
     - 628.36
     - 1103.52
     - read data face the hazard checker above, where the compare starts
   * - ``u_key_hi``
     - R0
     - 1188.18
     - 1103.52
     - as ``u_key_lo``, with its east edge on the core's centre line
   * - ``u_ctx_lo``
     - R0
     - 2216.28
     - 1103.52
     - write port and read address face the router below, read data are registered at the north pins
   * - ``u_ctx_hi``
     - R0
     - 2776.10
     - 1103.52
     - as ``u_ctx_lo``

These are the places in the placed DEFs of runs 026 and 029, which ``flow/floorplan.tcl`` derives from the frozen core, and the floorplan check holds the east edge of ``u_key_hi`` to the core's centre line.
Each macro's x is on the site grid, and its top edge is moved down to 0.8 um above a multiple of 6.9 um in the die, where the router reached the macros' edge pins best.
The east edge of ``u_key_hi`` is at x = 1667.96 um, the core's centre line, which is 0.16 um west of the die centre because the core's west margin is 0.32 um narrower than its east one.
Channels between macros, and between a macro and the core edge, are at least 60 um and get soft blockages.
The channel on the east side of every macro is at least 80 um, because both east corners carry read-port pins (see the tables below).
In the frame-buffer row this gives 60.26 um at the west edge, 80.04 um after each buffer, and 303.14 um at the centre, where the clock and reset trunks run north.
In the 256x32 row the key macros are 80.04 um apart, and the logic between ``u_key_hi`` and ``u_ctx_lo`` has 548.32 um.

Macro pin sides
---------------

These tables were computed from the pin rectangles of the kit's macro LEFs.
Positions are distances in um along the named edge from the macro's lower-left corner in that orientation (x on the north and south edges, y on the west and east edges).
Port 0 is the read-write port and port 1 the read port.

.. list-table:: sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um)
   :header-rows: 1
   :widths: 24 38 38

   * - pins
     - R0 (``u_rxbuf0``, ``u_rxbuf1``)
     - MX (``u_txbuf0``, ``u_txbuf1``)
   * - ``clk0``, ``csb0``, ``web0``
     - west, 40 to 50
     - west, 367 to 376
   * - ``addr0[1:0]``
     - south, 80 to 86
     - north, 80 to 86
   * - ``addr0[8:2]``
     - west, 141 to 185
     - west, 232 to 276
   * - ``wmask0[3:0]``
     - south, 91 to 109
     - north, 91 to 109
   * - ``din0[31:0]``
     - south, 116 to 296
     - north, 116 to 296
   * - ``dout0[31:0]`` (unused)
     - south, 142 to 530
     - north, 142 to 530
   * - ``addr1[1:0]``
     - north, 592 to 599
     - south, 592 to 599
   * - ``clk1``
     - north, 654
     - south, 654
   * - ``csb1``
     - east, 396
     - east, 21
   * - ``addr1[6:2]``
     - east, 68 to 97
     - east, 320 to 348
   * - ``addr1[8:7]``
     - south, 616 to 617
     - north, 616 to 617
   * - ``dout1[31:0]``
     - north, 144 to 531
     - south, 144 to 531
   * - ``vssd1`` ring
     - 1.36 to 3.1 inside every edge, met3 on north and south, met4 on west and east
     - same
   * - ``vccd1`` ring
     - 4.76 to 6.5 inside every edge, met3 on north and south, met4 on west and east
     - same

.. list-table:: sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um)
   :header-rows: 1
   :widths: 24 38 38

   * - pins
     - R0 (all four instances)
     - MX (not used)
   * - ``clk0``
     - south, 29
     - north, 29
   * - ``csb0``, ``web0``
     - west, 28 to 36
     - west, 361 to 369
   * - ``addr0[0]``
     - south, 78
     - north, 78
   * - ``addr0[7:1]``
     - west, 129 to 171
     - west, 227 to 269
   * - ``wmask0[3:0]``
     - south, 84 to 101
     - north, 84 to 101
   * - ``din0[31:0]``
     - south, 107 to 289
     - north, 107 to 289
   * - ``dout0[31:0]`` (unused)
     - south, 140 to 334
     - north, 140 to 334
   * - ``addr1[0]``
     - north, 397
     - south, 397
   * - ``clk1``
     - north, 450
     - south, 450
   * - ``csb1``
     - east, 382
     - east, 15
   * - ``addr1[3:1]``
     - east, 68 to 83
     - east, 314 to 329
   * - ``addr1[7:4]``
     - south, 414 to 416
     - north, 414 to 416
   * - ``dout1[31:0]``
     - north, 141 to 335
     - south, 141 to 335
   * - ``vssd1`` ring
     - 1.36 to 3.1 inside every edge, met3 on north and south, met4 on west and east
     - same
   * - ``vccd1`` ring
     - 4.76 to 6.5 inside every edge, met3 on north and south, met4 on west and east
     - same

The read port's pins are split between the two east corners on both macro sizes.
Most address bits sit at one east corner, while ``csb1``, ``clk1`` and the lowest address bits sit at the other.
Each port's address and control registers are placed at the corner that holds most of its pins, and the remaining nets run along the 80 um east channel.
Pins on a macro's north and south edges are on met4, and those on its west and east edges on met3.
The CI floorplan check holds each macro's orientation and pin sides to these tables.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - interface
     - edge
     - placement
   * - PHY port 0
     - south
     - under link engine 0, west half
   * - PHY port 1
     - south
     - under link engine 1, east half
   * - ``clk_link``, resets
     - south
     - centre, ``clk_link`` in the middle of the edge
   * - pass-through in
     - west
     - middle band, upper part
   * - pass-through out
     - east
     - middle band, at the same heights as ``pt_in``
   * - buffer manager
     - east
     - middle band, below ``pt_out``
   * - test
     - north
     - west of the FTL pins
   * - FTL port, with ``ftl_phase``
     - north
     - west of centre
   * - register port, with ``reg_phase``
     - north
     - east of centre

Pins on the north and south edges are on met2, and pins on the west and east edges on met3.
Both edges of the pass-through use every second met3 track at the same heights.
The 144 bits then span about 196 um, and each bit can run straight across.

Because the macros block met1 to met4, the pass-through bus runs in the middle band on met3 from ``pt_in`` to ``pt_out``, with ``u_pt_west`` and ``u_pt_east`` placed next to their pins.
The band is about 486 um tall, which is 486 / 0.68 = 714 met3 tracks, and the bus needs 144 of them.
Even if the via stacks where the met4 straps meet the cell rails took half of the tracks at each strap, 357 would remain.
The bus adds 288 clk_link sinks at the two far edges, which the clk_link tree reaches on its longer trunk.

The table set the pins of release 1.1: the floorplan stage put the PHY, clock and pass-through pins by rule and let the pin placer order the other groups inside their edge regions.
The pin placer orders pins by the netlist, so a new synthesis moves them, and the first full layout of release 2.0 (run 054) had 370 pins elsewhere than release 1.2.
Every layout since takes its pins from the pin plan ``flow/pin_plan.tsv``, the layer and rectangle of each of the 856 signal pins in release 1.2's final DEF, which ``scripts/pin_plan.py`` wrote and which equals release 1.1's.
The floorplan stage puts each pin on its rectangle and stops on a pin that is not in the plan or does not land on it, and the floorplan check holds the placed and final DEFs to the plan (``pins_plan``).
A change of pins is made in a new plan, written by the script from a layout or by hand, and is a change of the block's interface for chip integration.

Spare cells
-----------

The block carries clusters of spare gates so that a later change of function can be made in the metal layers alone.
Each cluster is a row of eight or nine gates beside its own tie cell, and every unit's logic has a cluster within about 100 um.
The spare stage (``flow/spares.tcl``) places them after global placement, and detailed placement then legalizes them with the rest of the design.
It reads ``4_place`` and writes ``4_spares``.

.. list-table:: Contents of a cluster
   :header-rows: 1
   :widths: 14 30 12 44

   * - kind
     - cell
     - per cluster
     - reason
   * - ``nand``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2
     - with the NOR and the inverters, builds any function
   * - ``nor``
     - ``sky130_fd_sc_hd__nor2_1``
     - 1
     - as the NAND
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
     - polarity and light buffering, at the width of ``inv_1``
   * - ``aoi``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 1
     - the AND-OR term of a changed condition
   * - ``oai``
     - ``sky130_fd_sc_hd__o21ai_1``
     - 1
     - the OR-AND term of a changed condition
   * - ``mux``
     - ``sky130_fd_sc_hd__mux2_1``
     - 1
     - a new value under a new condition
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_4``
     - 0 or 1
     - a new net of a few hundred microns, in about every second cluster
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1
     - its ``LO`` output holds every spare input

The AND-OR and OR-AND spares are the inverting ``a21oi`` and ``o21ai``.
Synthesis chose these about ten times as often as ``a21o`` and ``o21a`` in this design (4,903 against 433 in the synthesized netlist), so a change that is synthesized and mapped by hand will mostly ask for them, and they take two thirds of the area.
The multiplexer is the usual form of a change that picks a new value under a new condition.
The buffer is ``buf_4``, the size that the flow gives the port buffers.
The stage gives a cluster a buffer when the nearest cluster with one is further away than the nearest cluster without one, which spreads the buffers evenly and put one in 98 of the 174 clusters.

Every spare input is on the ``LO`` net of its cluster's tie cell, ``HI`` is left open for a change that needs a one, and every spare output is left open.
The spares, their tie cells and the tie nets are held (``dont_touch``) in the database, so that repair neither sizes, buffers nor removes them.
Like every tie cell, the spare ones are legalized with one free site on each side (npc.2).
Instances are named ``spare_<cluster>_<kind><n>``, for example ``spare_c042_nand1``, the tie cell ``spare_<cluster>_tie`` and its net ``spare_<cluster>_tie_lo``.
The number ``<n>`` counts from 0 within the cluster.

There are no spare flip-flops, so a change that adds a register cannot be made in the metal layers.
A spare scan flip-flop could be clocked from a nearby leaf net and stitched into a chain by metal alone, but with its clock pin tied off it is a register without a clock, which the flow's checks fail as an unclocked endpoint, and on a leaf net it loads the tree and adds a register that the equivalence checks must accept.
Neither form was tried.

Count and spacing
~~~~~~~~~~~~~~~~~

The spare stage first finds the unit of every logic cell.
Registers, clock gates and macros carry the name of their unit's instance (``u_cmd_intake``, ``u_rx_dispatch0`` and so on).
Synthesis names the gates between them anew, so a gate takes the unit of the nearest register or macro that it feeds, or else the unit of a cell that drives it.
Placement and repair buffers are counted with the unit that they serve.
The 45 tie cells of output ports belong to no unit.

Cluster sites stand on a hexagonal lattice centred on the core, 173.2 um apart in rows 150 um apart, so that no point of the core is further than 100 um from a site.
A site is kept if at least ten logic cells have it as their nearest site.
A site that falls in a macro, a halo or a channel's soft blockage, or within 10 um of one or of the core edge, moves to the nearest free logic cell among those.
The stage then groups each unit's cells by 100 um square of the core.
A square of ten cells or more whose centre lies further than 100 um from every cluster gets one more cluster, at the free logic cell nearest that centre.

You can trade count against reach with the lattice spacing alone (``spare_reach`` in ``flow/spares.tcl``).
The table gives what each spacing gave on the same placement, measured by the floorplan check after detailed placement.

.. list-table:: Reach against count (placed DEF, 53,623 synthesized cells)
   :header-rows: 1
   :widths: 16 12 12 14 16 16 14

   * - lattice reach (um)
     - clusters
     - gates
     - share of synthesized cells
     - logic within 100 um
     - worst unit, 95th percentile (um)
     - units that fail
   * - 100
     - 174
     - 696
     - 1.30%
     - 99.7%
     - 93.4
     - 0 of 33
   * - 120
     - 134
     - 536
     - 1.00%
     - 89.8%
     - 116.9
     - 12 of 33
   * - 140
     - 98
     - 392
     - 0.73%
     - 72.6%
     - 132.4
     - 28 of 33
   * - 170
     - 70
     - 280
     - 0.52%
     - 50.2%
     - 159.8
     - 30 of 33

The worst unit counts units of 100 cells or more.
At a placement density of 0.30 the logic covers the whole free core, and even a single unit spreads across much of it, so reach, not the cell count, sets the number of clusters.
A 100 um circle holds about 1% of the free core, so 1% of the cells, spread evenly, leaves about five spare gates within 100 um of any point.
The lattice is set for 100 um, which takes 174 clusters.
With four gates a cluster that was 696 gates, 1.3% of the synthesized cells, but a change of a dozen gates with multiplexers and AND-OR terms at one point then reached out to about 330 um (review row S2), so each cluster now holds eight or nine gates.
That is 2.8% of the synthesized cells but 0.94% of the placed cell area, because the spares are small gates.
A lattice set for 1% (120 um) leaves a tenth of the logic beyond 100 um and fails the check for 12 units.
Three gates a cluster at 100 um would also come to 1%, but would take the inverter or the NOR out of most clusters.

.. list-table:: Spares of the placed DEF
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - four gates a cluster
     - eight or nine gates a cluster
   * - clusters
     - 174
     - 174
   * - spare gates
     - 696
     - 1,490
   * - share of synthesized cells
     - 1.30%
     - 2.78%
   * - spare cells with the tie cells
     - 870
     - 1,664
   * - area with the tie cells (um²)
     - 3,862
     - 8,356
   * - share of placed cell area
     - 0.44%
     - 0.94%
   * - placed utilization
     - 50.3%
     - 50.4%

The 1,490 gates are 348 NAND gates, 174 NOR gates, 348 inverters, 174 each of ``a21oi``, ``o21ai`` and ``mux2``, and 98 buffers.
Release 3.0's layout (run 095), placed with the pins of the pin plan, holds 178 clusters and 1,516 gates (356 NAND, 178 NOR, 356 inverters, 178 each of ``a21oi``, ``o21ai`` and ``mux2``, and 92 buffers), and every unit has a cluster in reach.
The larger mix costs 4,494 um² over the four-gate one.

Reach of the changed units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL patch of the first functional ECO changed a few terms of the intake's response code and purge request and of each receive dispatcher's ``cmd_valid``, and added no register.
The table counts the spare gates of each kind near those registers, from the centre of each changed register to the centre of each spare.
A range runs over the intake's ten changed registers.

.. list-table:: Spare gates near the changed registers of the first ECO (placed DEF)
   :header-rows: 1
   :widths: 18 10 9 9 9 9 9 9 9 9

   * - unit, radius
     - ``nand``
     - ``nor``
     - ``inv``
     - ``aoi``
     - ``oai``
     - ``mux``
     - ``buf``
     - all
     - four-gate mix
   * - ``u_cmd_intake``, 100 um
     - 2 to 4
     - 1 to 2
     - 2 to 4
     - 1 to 2
     - 1 to 2
     - 1 to 2
     - 0 to 1
     - 8 to 17
     - 4 to 8
   * - ``u_cmd_intake``, 150 um
     - 2 to 6
     - 1 to 3
     - 2 to 6
     - 1 to 3
     - 1 to 3
     - 1 to 3
     - 0 to 2
     - 9 to 26
     - 5 to 12
   * - ``u_cmd_intake``, 200 um
     - 8 to 14
     - 4 to 7
     - 8 to 14
     - 4 to 7
     - 4 to 7
     - 4 to 7
     - 1 to 5
     - 34 to 61
     - 16 to 28
   * - ``u_rx_dispatch0``, 100 um
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 0
     - 8
     - 4
   * - ``u_rx_dispatch0``, 150 um
     - 4
     - 2
     - 4
     - 2
     - 2
     - 2
     - 0
     - 16
     - 8
   * - ``u_rx_dispatch0``, 200 um
     - 12
     - 6
     - 12
     - 6
     - 6
     - 6
     - 2
     - 50
     - 24
   * - ``u_rx_dispatch1``, 100 um
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 0
     - 8
     - 4
   * - ``u_rx_dispatch1``, 150 um
     - 6
     - 3
     - 6
     - 3
     - 3
     - 3
     - 2
     - 26
     - 12
   * - ``u_rx_dispatch1``, 200 um
     - 10
     - 5
     - 10
     - 5
     - 5
     - 5
     - 3
     - 43
     - 18

Every changed register has a whole cluster within 100 um, though not always one with a buffer, and within 200 um it has at least four of every kind but the buffer and at least one buffer.
A change of a dozen gates with multiplexers and AND-OR terms near a receive dispatcher is found within 200 um.
Within 100 um of any of its registers, the intake has 294 spare gates, ``u_rx_dispatch0`` 194 and ``u_rx_dispatch1`` 260.
The buffers are the thinnest kind, so a change that needs more than one ``buf_4`` takes the second from up to 200 um away or uses an inverter pair.

Used spares
~~~~~~~~~~~

A metal change that connects spares lists them in a plain text file, one instance name a line (``eco/<change>/used_spares.txt`` by convention), and you give the file to the floorplan check in ``FLOW_USED_SPARES``.
Blank lines are ignored.
Without the variable no spare is in use.
A used spare keeps its name and place, and its inputs must leave the ``LO`` net of its tie cell.
A used spare can take a one from the ``HI`` pin of its cluster's tie cell, while a zero must come from a tie cell of its own, because the check cannot tell an input left on ``LO`` by mistake from one put there on purpose.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check (``scripts/check_floorplan.tcl``) holds the spares on the placed DEF and on the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - fails when
   * - ``spares``
     - there is no cluster, one of the seven gate kinds is missing from the block, or a cluster does not hold exactly one tie cell, two NAND gates, one NOR, two inverters and one each of ``a21oi``, ``o21ai`` and ``mux2``, at most one buffer and nothing else. Used spares count toward their cluster. The line counts the spares by kind.
   * - ``spares_open``
     - an unused spare's output reaches a cell or a port, or a spare tie cell feeds anything but its own cluster's spares (antenna diodes are allowed)
   * - ``spares_tied``
     - an unused spare's input is not on a net driven by its own cluster's tie cell
   * - ``spares_used``
     - the list of used spares cannot be read or holds a line that is not a spare's name, a listed spare is not in the layout, or an input of a listed spare is on the ``LO`` net of a spare tie cell
   * - ``spares_scan``
     - a pin of an unused spare, or an output of a used one, sits on a net of a scan chain, including the nets through the chains' buffers
   * - ``units``
     - fewer than 20 units were found
   * - ``reach_<unit>``
     - a group of the unit's cells has no cluster within reach, as defined below

A used spare may read a register's output, and the nets of the chains include the registers' outputs, so only a used spare's outputs are held against the chains.
Reach is measured to the unused spares alone.
A cluster's centre is the mean of its unused cells' centres, and a cluster whose cells are all in use no longer counts.

The check was run on copies of the placed DEF, edited as text.
In the first six, the ``D`` pin of ``u_rx_dispatch0.cmd_valid`` was moved to the output of ``spare_c114_inv0``, the spare inverter nearest to it (32 um), on a net of its own.

.. list-table:: Used-spare cases (placed DEF of the eight-or-nine-gate mix)
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - list
     - result
   * - output connected, input on the tie net
     - none
     - ``spares_open`` failed
   * - output connected, input on the register's old ``D`` net
     - ``spare_c114_inv0``
     - passed
   * - output connected, input on the tie net
     - ``spare_c114_inv0``
     - ``spares_used`` failed
   * - output connected, input on the register's old ``D`` net
     - ``spare_c114_inv0`` and a name not in the layout
     - ``spares_used`` failed
   * - output connected, input on the register's old ``D`` net
     - none
     - ``spares_open`` and ``spares_tied`` failed
   * - as the second case
     - a list file that does not exist
     - ``spares_used``, ``spares_open`` and ``spares_tied`` failed
   * - every gate of ``spare_c114`` taken off the tie net, none connected
     - the eight gates of ``spare_c114``
     - ``reach_u_rx_dispatch0`` (groups at up to 127 um) and ``reach_u_rx_dispatch1`` (112 um) failed
   * - ``spare_c000_nand1`` taken out of the layout
     - none
     - ``spares`` failed, with one cluster incomplete

A unit's cells are grouped by 100 um square of the core, and the centre of every square that holds ten of them or more must lie within 110 um of a cluster's centre (the mean of its cells' centres).
A unit with no such square is held cell by cell.
A centre in a blockage is left out, because no spare may stand in a channel and the middle of a channel is up to 200 um from a free row.
The 10 um above the lattice's 100 um leaves room for legalization and for the cells that the clock trees and repair add.
For each unit the line also gives its share of cells within 100 um of a cluster, the 95th percentile of that distance, and the furthest group centre.
Removing any one of 145 of the 174 clusters fails the check.
The other 29 stand on the core edge or beside a macro, where the logic that they serve also lies within 110 um of another cluster.

The check of the four-gate mix was seen to fail on three copies of its placed DEF: with the cluster nearest the intake's registers removed (``reach`` failed for the intake, purge, nexus table, register block and clock divider), with a spare NAND's output added to a register's net (``spares_open`` and ``spares_scan``), and with one spare input taken off its tie net (``spares_tied``).

Figures
~~~~~~~

The tables of this section come from ``make flow`` and ``make flow-final`` at eight threads on commit eaa2806 with the spare stage added, before it was committed as 35e2d67, and the trial spacings from the same placement.
Run 050, the flow of commit 3304afc with the rebuilt clock trees, placed the same 174 clusters, and the check of its final layout passed with the intake at 100.0% within 100 um, each receive dispatcher at 99.7%, and every unit's groups within 101.4 um of a cluster.

.. list-table:: Reach by unit, placed DEF
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - unit
     - cells
     - within 100 um
     - 95th percentile (um)
     - furthest group (um)
   * - ``u_cmd_intake``
     - 4,525
     - 100.0%
     - 88.5
     - 93.9
   * - ``u_rx_dispatch0``
     - 2,891
     - 99.6%
     - 90.9
     - 87.6
   * - ``u_rx_dispatch1``
     - 2,776
     - 100.0%
     - 88.4
     - 94.6
   * - ``u_resp_router``
     - 11,740
     - 99.5%
     - 89.2
     - 99.2
   * - ``u_tag_state``
     - 10,751
     - 99.6%
     - 89.9
     - 99.5
   * - ``u_hazard_check``
     - 8,940
     - 100.0%
     - 88.3
     - 100.8
   * - ``u_key_hi``
     - 138
     - 95.7%
     - 93.4
     - 46.5
   * - ``u_ctx_hi``
     - 580
     - 97.6%
     - 90.3
     - 81.0
   * - all 33 units
     - 77,441
     - 99.7%
     -
     - 100.8

The floorplan check's report lists every unit.
On the final DEF, with 87,842 logic cells after the clock trees and repair, the check passed as well, with 99.5% of the logic within 100 um, every group within 101.5 um and the intake at 99.9% with a 95th percentile of 89.4 um.

The spares cost the layout little.
A flow of the unchanged commit to the final layout, in a build folder of its own, gave the figures without them.

.. list-table:: Final layout with and without spares (flow's own figures at the end of the ECO stage)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - without spares
     - with spares
   * - components in the final DEF, taps and fill included
     - 480,732
     - 481,762
   * - utilization
     - 53.3%
     - 53.3%
   * - worst setup slack (ns)
     - +1.08
     - +1.04
   * - worst hold slack (ns)
     - +0.14
     - +0.14
   * - routed wire (um)
     - 6,702,948
     - 6,714,954
   * - router violations
     - 0
     - 0

No spare was resized or lost on the way, and legalization in the later stages moved spares by 12.7 um at most.

The figures of the eight-or-nine-gate mix come from run 051, ``make flow`` at eight threads on commit 337bf85 (branch ``release-2.0-spare-mix``), whose spare stage and check are this section's, and the used-spare cases from copies of its placed DEF. The release's own placement differs from run 051's by the tie cells that the place stage now spreads (section Spare cells is otherwise unchanged), and its floorplan check is in the release's run record.

Power grid
==========

The supply nets are ``VPWR`` and ``VGND`` (macro pins ``vccd1`` and ``vssd1``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - layer
     - width (um)
     - pitch per net (um)
     - use
   * - met1
     - 0.48
     - cell row
     - rails along every standard-cell row
   * - met4
     - 1.6
     - 54.28
     - vertical straps over the standard cells, stopped at the macros
   * - met5
     - 1.6
     - 27.2
     - horizontal straps across the whole core, also over the macros, joined to the macros' met4 ring sides

Every macro is crossed by at least 14 met5 straps of each net, and each of them lands on the matching ring at the macro's west and east sides.
The block is fed at the west and east ends of its met5 straps, and these feed points are given to sign-off as the power sources.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - load
     - power (mW)
   * - four 512x32 macros at 3 mW
     - 12
   * - four 256x32 macros at 2 mW
     - 8
   * - standard cells, estimate
     - 25
   * - total at 1.60 V
     - 45 (28 mA)

The specification allows 3% of 1.60 V, which is 48 mV on each rail.
A met5 strap is 3.2 mm long, which is 2,000 squares at 0.0285 ohm each, or 57 ohm.
Fed at both ends with its load spread along it, its worst drop is at the middle and equals I x R / 8.
Each strap serves a band 27.2 um tall.
The worst strap crosses the frame-buffer row, where it carries 0.78 mW of the four buffers and 0.10 mW of logic, about 0.55 mA in all, for 0.55 mA x 57 ohm / 8 = 3.9 mV.
The met4 straps and met1 rails add well under 1 mV, because no rail carries current more than 27 um.
The estimate is therefore about 4 mV, and twice the logic power would give about 6 mV.
The standard-cell figure is replaced by the figure from the workload's activity once it exists.

Clock trees
===========

The three trees are built by ``flow/cts.tcl`` from the database, without the tree builder.
Release 2.0 rebuilt them to take less power and area than the trees of releases 1.1 and 1.2, with every clock target kept.
The clk_link pin stands at the south edge of the die, 0.8 mm from its centre and 3.3 mm from the far corners.
The divider of ``clk_gen`` (its counter and both gates) is placed beside the pin, so clk_cmd and clk_reg start where clk_link arrives.

Structure
---------

Every register clock pin sits seven cells below the clk_link pin:

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - level
     - cell
     - group
     - placement
   * - input buffer
     - ``clkbuf_8``
     - the three gates
     - beside the pin
   * - gate
     - ``sdlclkp_4``: the clk_link head, or a divider gate
     - one root
     - beside the input buffer
   * - root
     - ``clkinv``, sized for its load
     - every trunk of its clock (12 or 13 on clk_link and clk_cmd)
     - beside its gate
   * - trunk
     - ``clkinv``, sized
     - up to 3 branches
     - beside the source; carries the long run into the die
   * - branch
     - ``clkinv``, sized
     - up to 4 taps
     - half way from its taps' centre towards the source
   * - tap
     - ``clkinv``, sized
     - up to 12 leaf drivers within 300 um
     - centre of its group
   * - leaf driver
     - ``clkbuf_4`` leaf buffer, or a copy of the register's functional gate (``sdlclkp``)
     - registers and macro clock pins up to 36 fF of estimated load within 150 um
     - centre of its group

The input buffer is the clk_link pin's only load, because every input port meets a buffer before any logic.
Its three loads are the two divider gates and the head of clk_link, an always-enabled copy of the divider's gate cell (``sdlclkp_4`` with its enable tied high and its test enable tied low).
Each of the three drives one root inverter beside it, so all three clocks leave the pin through the same cells with the same loads, and no clock is padded to match the divider's delay.
The four inverting levels keep the clock's sense, so every leaf driver passes a rising clock edge.

A leaf group is cut by halves across its longer side until its estimated load, the pins plus a Steiner estimate of the wire at 0.2 fF/um, is at most 36 fF and its span at most 150 um.
Each cut splits the parts that the group needs as evenly as it can, and a group of a quarter of the bar or less joins its nearest neighbour, so leaf drivers carry similar loads.
An ``sdlclkp_4`` or a ``clkbuf_4`` at 36 fF gives about 120 ps of slew at the typical corner, inside the 150 ps clock-pin bar, with room for the routed wire that the estimate misses.
Free registers and macro clock pins hang on leaf buffers.
The registers of each functional clock gate are grouped the same way, the gate drives its first group, and a copy of the gate, with the same enable and test enable, drives each other group.
A copy's enable is timed to the copy like any register input.
The upper levels group their elements by count and span, and each cell is sized for its load from ``clkinv_4``, ``clkinv_8`` and ``clkinv_16``, at bars set so that the three sizes have about the same delay.

The nets above the leaf drivers are routed on met3 and met4 at double width and spacing.

Choices
-------

The trees were rebuilt from the cost of release 1.2's (below), and three directions were weighed on trial layouts of this floorplan.

A tree that spreads each clock from the die centre on trunks of equal length (an H-tree) was not built.
The clk_link pin stands at the south edge, so such a tree starts 0.8 mm from the pin, and its binary levels need six inverters to reach tap regions of about 200 um over a 3.3 by 1.7 mm core.
With the input buffer, the gate and the leaf driver that is nine cells, about 3.9 ns at ss against the 3.5 ns limit, where the tree below reaches every register in seven.
The macro rows also stand in the way: 12 of the 16 points of the fourth H level fall inside a macro, and clock wires cannot cross a macro below met5, so the detours undo the equal lengths.
The tree below gets the same effect from its cells instead: every register sits under the same cells, every cell is sized for its load so that one level's cells have about the same delay, and the balance closes what wire lengths leave open by choosing each cell's size again.

Gating higher in the tree, with one copy of a gate for each neighbourhood of its registers driving leaf buffers, was built and routed.
It cut the gates and copies to 1,370 (against 4,315 in release 1.2) and the flow's clock power estimate by a further 11%, but it puts a buffer level between the taps and the registers.
Routed, it reached 3.35 ns at ss, and the input buffer that the clock port needs adds 0.25 ns to every path, so each gate copy drives its registers directly, as in release 1.2, but up to the slew bar's real room (36 fF of estimated load) where release 1.2 stopped at eight registers within 60 um.
That cuts the gates and copies to 2,743, against 4,315 in release 1.2.

Padding the near registers up to the latest arrival, as release 1.2 did with 2,970 delay cells, is replaced by the choice of cells.
Delay cells are added only ahead of the upper levels and the taps, where one cell serves a whole subtree.

Cost of the release 1.2 trees
-----------------------------

The three trees of release 1.2 take 45.3 mW of the block's 125.2 mW at the typical corner and 154,930 um² of cell area, in release 1.2's sign-off of the ECO layout (run 041).
The figures come from ``scripts/clock_classes.py``, which walks the clock network from the clk_link pin through every buffer, inverter, clock gate and delay cell down to the register and macro clock pins, and books sign-off's per-instance power to classes.
A cell's internal and leakage power is booked to its own class.
The switching power that the power table books on a driver is split over the loads of its net in proportion to their capacitance, with the wire taken from sign-off's extraction and the pins from the typical Liberty.
The wire's share goes to the clock nets' wire, the share of the register and macro pins to their own rows, and the share of a clock cell's input to that cell's class.
The walk finds 9,048 clock cells, which are exactly the instances that sign-off counts as clock power, and the classes add up to sign-off's clock power to the microwatt.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - cells
     - area (um²)
     - power (mW)
     - share
   * - head (``clkbuf_16``)
     - 1
     - 25
     - 0.01
     - 0.0%
   * - roots (``clkinv_16``)
     - 5
     - 150
     - 0.05
     - 0.1%
   * - trunks (``clkinv_16``)
     - 27
     - 811
     - 0.32
     - 0.7%
   * - branches (``clkinv_16``)
     - 44
     - 1,321
     - 0.51
     - 1.1%
   * - mids (``clkinv_16``)
     - 144
     - 4,324
     - 1.59
     - 3.5%
   * - taps (``clkbuf_16``)
     - 638
     - 15,965
     - 7.17
     - 15.8%
   * - leaf buffers (``clkbuf_16``)
     - 901
     - 22,547
     - 10.12
     - 22.4%
   * - divider gates (``sdlclkp_4``)
     - 2
     - 45
     - 0.01
     - 0.0%
   * - functional gates (``sdlclkp_4``)
     - 417
     - 9,392
     - 0.92
     - 2.0%
   * - gate copies (``sdlclkp_4``)
     - 3,898
     - 87,789
     - 9.23
     - 20.4%
   * - delay cells (``clkbuf_1`` and ``clkbuf_2``)
     - 2,970
     - 12,557
     - 4.71
     - 10.4%
   * - other (one ``buf_1``)
     - 1
     - 4
     - 0.00
     - 0.0%
   * - clock nets' wire (56.9 pF)
     -
     -
     - 8.24
     - 18.2%
   * - register clock pins (13,737 pins, 31.6 pF)
     -
     -
     - 2.35
     - 5.2%
   * - macro clock pins (16 pins, 0.11 pF)
     -
     -
     - 0.02
     - 0.1%
   * - total
     - 9,048
     - 154,930
     - 45.27
     - 100%

clk_link takes 30.1 mW of the total, clk_cmd 14.9 mW and clk_reg 0.3 mW.
The released layout has the same 9,048 cells, and its own sign-off gives 45.2 mW because its clock nets carry 0.46 pF less wire.

Every tap and leaf is a ``clkbuf_16``, and the two levels cost 17.3 mW, most of it inside the cells.
A clk_link leaf spends 12.8 uW of internal power, while its mean load of 20 fF (5.1 register pins and their wire) takes 4.9 uW to switch at 75 MHz.
A tap drives 8.2 cells on average, and a clk_link tap's mean load of 47 fF takes 11 uW to switch, against 13.2 uW of the tap's own internal power.
Counted as the power table counts them, with the switching of the nets they drive, the 1,540 ``clkbuf_16`` cells take 24.6 mW, or 54% of clock power.
At these loads the cell's own internal power costs more than the load it drives, and at the leaves more than twice as much.

Each functional gate is copied beside every group of its registers, and each gate copy drives at most 8 registers within 60 um.
The registers of one gate are spread by placement, so the halving meets the 60 um span long before the count of 8.
A copy drives 1.9 registers on average, and 1,804 of the 3,898 copies drive a single register.
A copy costs mostly the internal power of its latch and clock stage, which switch with the clock whether the copy is enabled or not (2.5 uW a copy on clk_link and 1.0 uW on clk_cmd).
Its clock pin (4.5 fF) is about twice a register's (2.3 fF).
The gating itself saves most of the load behind the gates.
The 15.4 pF behind the clk_link gates switches at an average of 7.7 MHz and the 15.5 pF behind the clk_cmd gates at 0.12 MHz, so all the gated nets together cost 0.39 mW.
The originals and copies together take 97,181 um², which is 63% of the trees' area.

The delay cells pad the near registers up to the latest arrival of all three clocks, because the balance window is 0.1 ns and one target serves every clock.
That target is a clk_cmd register behind a functional gate.
Every clk_link and clk_reg register therefore has at least one delay cell above it (2.3 and 2.9 on average), and 41% of the clk_cmd registers have one.
Of the 2,970 delay cells, 2,565 stand ahead of leaves and gate copies, where there are the most cells to pad, and 250 stand ahead of taps.
They cost 3.5 mW of their own and 1.3 mW on their inputs, and the nets they drive hold 1.3 pF of wire at normal width, because they were added after the double-width rule was assigned.

The 220 ``clkinv_16`` cells of the roots, trunks, branches and mids cost 2.5 mW.
Their own internal power is small, and most of their cost is the switching of their inputs, because a ``clkinv_16`` input is 40 fF.
The mids show this best, with 1.04 mW of their 1.59 mW on their 144 inputs.

The clock nets hold 56.9 pF of wire, which costs 8.2 mW.
The nets of the head, roots, trunks, branches, mids and taps are routed at double width and spacing on met3 and met4, and they hold 36.6 pF of the wire and 6.5 mW of its power.
The taps' nets carry the most wire (16.5 pF in 638 nets), followed by the mids' (7.9 pF) and the branches' (7.5 pF).
The trunks' and branches' long runs carry about 175 fF a net, and the trunks' 27 nets hold 4.7 pF.
The leaves' nets add 7.4 pF and 1.3 mW, and the 11.5 pF behind the gates costs little because those nets rarely switch.

The 13,737 register clock pins and the 16 macro clock pins cost 2.4 mW.
This is the load that any tree must switch, and the other 42.9 mW is spent by the tree itself.
One ``buf_1`` (``antload97``) hangs on the net of ``clk_link_trunk9`` with its output unconnected, and two antenna diodes sit on clk_cmd nets, which together take under 2 uW.

The split was checked against the power table.
On the nets that no functional gate drives, the switching power divided by C V² gives 75.00 MHz for clk_link, 37.49 MHz for clk_cmd and 18.74 MHz for clk_reg, which are the clocks' own rates.
This holds only when each load pin is taken at the larger of its rise and fall capacitance, as the power table takes it.
The wire must come from the extraction that the power table used, because the flow's own extraction of the same layout gives 63.4 pF of clock wire, 11% more.

You can repeat the table for any layout and its sign-off folder with ``scripts/clock_classes.py``, which takes the final DEF, the typical Liberty views, sign-off's typical SPEF and its per-instance power table (``power/instances.tsv``), and fails on a clock cell that it cannot class or price.
The name patterns that set the classes stand at the top of the script and follow the tree's cell names.

Balancing
---------

The tree is balanced by construction first.
Every register sits under the same seven cells, the three gates carry the same cell and load, and every cell above the leaves is sized for its load, so that near and far registers see about the same delay although their wires differ.
What wire lengths and loads leave open is closed by the choice of cells, twice.

At the tree stage, on placement estimates at ss, the levels are taken from the roots down.
At each level the latest register of all three clocks sets the target, capped at 3.25 ns.
A cell whose latest register is more than 0.15 ns earlier takes the slower cell of its kind (a weaker inverter, a weaker buffer or clock delay buffer in place of a leaf buffer, a weaker gate copy) that brings it closest to half the window below the target, as far as its output slew allows: 0.55 ns at ss above the taps, 0.45 ns at the taps and 0.18 ns at the leaf drivers, which keeps the clock pins inside the 150 ps bar at the typical corner.
Leaf drivers have little room: a gate copy near the bar has no weaker size within the slew limit, and below about 10 fF the weaker sizes are faster, so gate copies are not trimmed in practice, and the loads of their groups, from about 10 fF to the bar, leave about 0.1 ns of spread under one tap.
A root, trunk, branch or tap that is still early gets up to two delay cells ahead of it, one at a time.
Each delay cell takes the kind, of ``clkbuf_1``, ``clkbuf_2``, ``clkdlybuf4s15_1`` and ``clkdlybuf4s25_1``, that leaves the subtree's latest register latest while still at or below the target, and one that no kind keeps there is taken out again.
No leaf driver is padded at the tree stage.

Routing moves the arrivals of weak cells on long nets most, so the ECO stage takes the levels again on the extracted wires, with a window of 0.1 ns.
A cell within the window of the target may first take a faster cell of its kind, or lose a delay cell ahead of it, where that brings its latest register earlier.
Either change loads the net into the cell more, and a slower cell drives its own net less, so the trim makes a change only while every load of the nets that it touches keeps 0.675 ns at ss on the routed wires, the constraints' 0.75 ns less a tenth.
Without that rule the trim took four taps of one branch from ``clkinv_4`` to ``clkinv_16``, and two of them read 0.76 ns at ss on a net that the largest inverter already drove over 1.1 mm (run 093).
The tenth is not kept through the later rounds' routing: with the rule, the first round still took two of those taps to ``clkinv_16``, and after the later rounds they read 0.73 ns on the release's layout (run 095).
Branches and taps that are early may get one or two delay cells, and leaf drivers that are more than 0.35 ns early one, which the ECO stage places and routes with its repair.
A leaf driver with a few registers is fast and has no slower kind within the leaf slew limit (on run 055 ``clkdlybuf4s15_1`` in place of a ``clkbuf_4`` with three registers read 0.186 ns against 0.18), while the latest register of its tap is on time, so neither the tap nor the leaf's size can bring it later; a delay cell ahead of the leaf drives only the leaf's input, and the registers keep the leaf's slew.
On run 055 such a leaf set clk_link's skew at 0.634 ns, and a ``clkdlybuf4s15_1`` ahead of it would have brought its registers from 2.72 to 3.03 ns.
The 0.35 ns is the 0.6 ns skew limit less the 0.15 ns by which routing after a trim has moved registers and a margin of 0.1 ns; a window of 0.1 ns at the leaves, as at the other levels, made the trim try a delay cell at so many leaves that its first round had not ended after 30 minutes (run 057).
The new cell's own nets have no extracted wire in that session, so a delay cell stays only where the subtree's latest register then reads at least 0.1 ns below the target (review row S1); on the routed trial of run 049, one tap's delay cell without that margin put its latest register 0.11 ns above the cap.

Every cell that the trim changes has its nets routed again, among the finished signal wires, and those routes come out longer than the tree stage's: on run 052 the nets of a root, trunk and branch whose cells kept their sizes gained a fifth of their capacitance, because cells below them were resized, and a register under them arrived 0.37 ns later than before the stage, which the trim, measuring on the old wires, could not foresee (``runs/034_release_2_0.rst``).
The ECO stage therefore trims in rounds: trim, repair, legalize, route the changed nets, extract, and trim again on the new wires, until a trim changes nothing or three rounds have run.
Each round changes fewer nets than the first, though not always fewer than the one before it (323, 36 and 3 cells in release 3.0's three rounds, run 095; 400, 123 and 104 in release 2.0's, run 058), so the clock report, not the loop, judges the result.
Macro clock pins hang on leaves with registers but do not enter the balance, and their paths are timed as they fall.
Hold at ff in both modes is repaired by the flow after the tree, and sign-off's slack check covers it.

Insertion budget
----------------

The budget below follows the latest register of all three clocks at ss, ``u_tag_state.allocated[24]`` on clk_cmd, on the routed layout of release 3.0 (run 095, ``runs/036_release_3_0.rst``), with the flow's extraction, which equals sign-off's.
Every figure carries the constraints' 5% late derate, each delay counts the wire into the next cell's input, and the arrival is of the edge that reaches the register as a rising one.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - stage
     - delay (ns)
     - arrival (ns)
     - load
   * - clk_link pin, from the port's driver
     - 0.02
     - 0.02
     - the input buffer
   * - input buffer ``clkbuf_8``
     - 0.25
     - 0.27
     - three gates beside it
   * - divider gate ``sdlclkp_4``
     - 0.46
     - 0.73
     - one root
   * - root ``clkinv_16``
     - 0.49
     - 1.23
     - 15 trunks
   * - trunk ``clkinv_16``
     - 0.48
     - 1.71
     - three branches
   * - branch ``clkinv_16``
     - 0.47
     - 2.17
     - four taps
   * - tap ``clkinv_4``
     - 0.90
     - 3.07
     - nine leaf drivers
   * - leaf driver ``clkbuf_8``
     - 0.42
     - 3.50
     - five registers

The input buffer, the gate and the root take 1.23 ns before any distribution, and the trunk and branch, which carry the clock over up to 2.5 mm, take 0.95 ns.
This register's tap is the slowest cell on the path.
The trim would take it to a faster inverter, but its larger input would load the branch's net, 1.1 mm long and already driven by the largest inverter, past the trim's slew limit at the other taps (Balancing, above), so the tap keeps its ``clkinv_4`` and the register arrives at 3.497 ns, 3 ps below the 3.5 ns limit at ss.
The latest clk_link register arrives at 3.32 ns and the latest clk_reg register at 3.20 ns.
At tt the latest register arrives at 2.02 ns and at ff at 1.38 ns.

Skew budget and margins
-----------------------

Skew is at most 0.6 ns within each domain, and also between each clk_link register and each divided-clock register that it exchanges data with, in both modes.
It is taken on the mean of each register's early and late arrival, so the 5% derates do not count as skew, while insertion takes the late arrival.
The tree aims below 0.6 ns by the margins that the flow cannot see when it balances:

- Routing. The first balance works on placement estimates, and on the trial layouts the spread of the routed registers came out 0.10 to 0.15 ns wider than the estimate's (runs/033). The ECO stage's trim takes most of that back on the extracted wires.
- Corners. Skew grows with delay, so ss sets it: release 3.0's layout (run 095) reads at most 0.42 ns at tt and 0.30 ns at ff where ss reads 0.55 ns.
- Routing after the trim. Nets of changed clock cells are routed again after each trim, and a route among the finished signal wires can move a subtree by a few tenths of a nanosecond (run 052). The rounds of trim take most of it back; what the last round's routing moves stays in the result, and the last round changes the fewest nets. Setup and hold repair move the clock cells' loads by a few picoseconds at a register.
- Hold across crossings. A clk_link launch into a clk_cmd or clk_reg register, or back, gets hold repair only from the flow, which repairs to a margin of 0.1 ns at ff on propagated clocks. Skew does not add to that margin, because the repair sees it.

The balance therefore takes a window of 0.15 ns on the estimates and 0.1 ns on the extracted wires, and caps its target at 3.25 ns, so that a late branch cannot draw the tree past the insertion budget.
The routed layout of release 3.0 (run 095) reads 0.55 ns of skew within clk_cmd at ss, 0.40 ns within clk_link, 0.27 ns within clk_reg, and 0.55 and 0.26 ns across the crossings, which leaves 0.05 ns below the limit; release 2.0's (run 058) left 0.13 ns. Run 054, with the trim's margin but no delay cells at the leaves, read 0.51 ns within clk_link, and run 050, with one round of trim and no margin, 0.42 ns.

Skew and checks
---------------

Insertion delay and both kinds of skew are measured by ``scripts/clock_report.tcl`` in both modes at every corner, because sign-off checks the clock spread only at the registers on port paths.
Clock-pin slew at the typical corner and the slew of every clock net at ss are sign-off's (the clocks and electrical checks).
``scripts/clock_classes.py`` gives the cost of the trees by class from sign-off's power table.
The cell counts by class and the flow's own power estimate are printed by the tree stage, which judges trials before routing.

Scan
====

Every register is a scan register, and chains never mix domains.
There are eight chains, four on clk_link, three on clk_cmd and one on clk_reg, each balanced in length within its domain, so that the longest chain holds about 2,400 registers.
They are stitched by location after the first global placement.
A synchronizer's first stage must drive nothing but its second stage, so each first stage is stitched right before its own second stage, in that stage's chain.
Its output then reaches only the second stage's D and scan inputs, and no chain ends on it.
The floorplan check fails any first stage whose output reaches another pin.
Every domain has functional clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``clk_gate``) with ``scan_en`` on the test enable.
In shift all three domains are clocked by clk_link through the divider gates, and the tester drives one clock at 25 MHz.
A scan shift simulation passes a pattern through every chain of the final netlist.

Why the block is flat
=====================

The block is one level.
At about 52,000 cells and eight macros a flat run takes minutes, and a partition would add abstract views and split the budgets without any gain.
Because every path lies in one level, one timing run covers every path, including the crossings and the pass-through, and no separate flat timing across a hierarchy is needed.

Protocol models
===============

The SSP link exchange and the hazard checker are model-checked in Murphi before their RTL is written.
``make model`` builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it outside CI.
At two threads the four runs took 109, 215, 136 and 5 s, each under the five-minute limit.
A run fails on an assertion, a deadlock, a cover that is never reached, or a run longer than five minutes.

``model/link.m`` models one port against a link partner.
It covers OPEN, OPEN collision and OPEN_REJECT, DONE, CLOSE and BREAK, and frames with R_RDY credit and ACK/NAK.
It also covers early R_RDY with cut-through receive, cut-through transmit that ends a frame early when a beat is late, CRC errors and HARD_RESET.
Each side keeps a frame in a transmit buffer of two slots until it is acknowledged.
After a NAK the sender waits for the outstanding answers and then sends the NAKed frame and every later unacknowledged frame again in the same connection, and after BREAK it sends them in a later connection.
The partner may send BREAK at any time, and the block only on its ACK/NAK timeout.
A receiver drops a NAKed frame, and a write DATA frame whose payload was already forwarded ends its write.
The model checks that read data reach the initiator and write data reach the buffer manager once each and complete, placed by data offset, that no frame leaves a transmit buffer before its data have been taken, and that a sender never passes over an unacknowledged frame.
To stay within its time limit the run starts from two states: in one the target has two read frames in flight while the partner sends COMMAND frames, and in the other the partner has two write frames in flight while the target sends single read frames.
A message that a state does not expect is an error.
The model checks that no frame is sent without credit and that the receive buffer never overflows.
It checks that each frame gets one ACK or NAK, in order and matching its CRC, that read data arrive in order, and that the link goes idle once errors and resets stop.

``model/hazard.m`` models the clk_cmd pipeline cycle by cycle with three tags.
It includes the arrival list, the find-next scan with its registered key read and compare, and four held slots with blocker counts and bits.
It also includes the descriptor and completion registers, the purge, the three abort causes and the FLUSH after ``rst_link_n``.
The FTL in the model holds a write until its data arrive and answers each abort with one ABORT_DONE after any normal completion.
The model checks that no command is issued, or executed by the FTL, while an earlier overlapping command involving a write may still run.
It also checks that no tag is reused while the FTL, a completion, a descriptor or read data still hold it, and that everything drains once arrivals and resets stop.
A variant with one held slot reaches a head that waits for a free slot.
A variant with two tags adds ``rst_link_n`` and resets of a port that catch an already aborted tag, because three tags with ``rst_link_n`` take 36 million states.
A tag aborted by ``rst_cmd_n`` or a CRC error waits for the router's CHECK CONDITION, and the model checks every RESPONSE against the one that the tag is owed.

The models leave out scrambling, CRC arithmetic, ALIGN and timers (a timeout appears as a free choice), frame contents and transfer matching, the LBA arithmetic (keys are three ranges over two blocks), port and nexus selection (a host reset marks any set of tags, one at a time), the wrap of the 2-bit port epoch, which nexus entry a RESPONSE reaches after a nexus loss, the time the purge walk takes, and the FTL's time to drop its tags after a FLUSH.
``bm_rd_room`` is not modelled, and the per-port rejection queue appears only as a stall of the dispatcher.

Rules fixed by the models
-------------------------

These rules came out of writing the models and are part of this specification.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - H1
     - A tag counts as issued when the FTL takes its descriptor. A descriptor dropped by ``rst_cmd_n`` leaves its tag never issued.
   * - H2
     - Issued, aborted, cause, abort sent, and the flush state belong to the tag ownership state, which only ``rst_link_n`` clears.
   * - H3
     - An aborted command that was never issued leaves when it reaches the head of the arrival list, or from its held slot. A dropped held command clears its blocker bits as a completion does.
   * - H4
     - An issued aborted command gets exactly one ABORT and is freed only at ABORT_DONE, even if its normal completion comes first. A command whose normal completion was taken before it was aborted gets no ABORT.
   * - H5
     - A tag aborted twice keeps its first cause, but a HARD_RESET, loss or nexus loss that reaches a tag already aborted by a command-domain reset or a CRC error gives it the host-reset cause, so it sends no RESPONSE. Task management that reaches such a tag does the same, so that nothing of the command follows the task management response. When its own port is reset by HARD_RESET or loss before the RESPONSE leaves, the port epoch stamped in its context no longer matches, and the router drops the RESPONSE.
   * - H6
     - At most two tags leave the scan set at one clk_cmd edge, and the address stage, key stage, compare, scan vector and every held slot are masked with them at that edge. A held slot issues in the cycle after its count reaches zero.
   * - H7
     - Descriptor priority is FLUSH, then ABORT, then a held command, then the head. A head facing full slots waits with its blocker bits live.
   * - H8
     - After ``rst_cmd_n``, no tag is allocated until the purge walk ends.
   * - L1
     - Early R_RDY is sent when the buffered data, the rest of the current frame and one maximum-size frame fit. None is sent after DONE is received.
   * - L2
     - A DATA frame cut short by BREAK or HARD_RESET after its six-dword header ends its write as a CRC error does (for HARD_RESET the host-reset cause wins). A DATA frame cut before the end of its header cannot be matched to a write, so it ends nothing, and its write still waits for that data. A cut-off COMMAND frame is removed from the buffer.
   * - L4
     - In an OPEN collision the block drops its own OPEN and answers the partner's. A received BREAK is answered with BREAK, in a connection or not, unless it answers one that the block sent on its answer time-out.

Open points
-----------

These were found by reading the RTL against the models and against the rejection-queue case of ``test=purge``.
Each one now has a directed testbench case at the end of one run, and each case was checked in a trace of its run to reach the race it names.
All six cases fail on the RTL of commit cff2252.
The last column names the RTL change that makes the case pass, and with all of them every run passes.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - point
     - testbench case
     - result on cff2252
     - change that makes it pass
   * - The port epoch in the tag context is two bits wide, so a tag whose own port is reset four times before its ABORT_DONE has its CHECK CONDITION sent. Each HARD_RESET of the testbench's partner is three primitives, of which the port counts two, so two such resets are enough.
     - ``epoch_wrap`` in ``test=crc_error``: a WRITE aborted by a CRC error waits for its ABORT_DONE while port 0 is reset one to four times, and its RESPONSE must never come.
     - Fails after two resets, with the CRC-error RESPONSE sent.
     - A port-reset or nexus-loss walk that meets an already aborted tag of its port or nexus gives it the host-reset cause (``abort_silence`` of ``nexus_purge``, ``silenced`` in ``tag_state``). The tag then answers nothing, whatever its epoch.
   * - After a nexus loss, a tag that a CRC error or ``rst_cmd_n`` aborted earlier still sends its CHECK CONDITION at ABORT_DONE, while the purge frees the nexus entry at the end of its walk.
     - ``cmd_reset_then_nexus_loss`` in ``test=reset_cmd``: a READ aborted by ``rst_cmd_n`` waits for its ABORT_DONE while its initiator's nexus is lost, and a new initiator takes the freed entry.
     - Fails, with the CHECK CONDITION sent to the new initiator.
     - The change of the first point. It also alters rule H5, because such a tag no longer gets its CHECK CONDITION after a nexus loss. The initiator cannot be reached then, and the interface specification does not say which initiator the RESPONSE would go to.
   * - A tag whose normal completion was taken while its GOOD RESPONSE has not left yet still counts as issued, so an abort sends an ABORT descriptor, which rule H4 says it does not get.
     - ``abort_after_completion`` in ``test=tags``: eight READs of port 0 complete while a port-1 reset walks over 118 tags, and port 0's ABORT TASK SET arrives before their RESPONSEs have left.
     - Fails, with an ABORT for a READ whose completion was taken 19 cycles before the ABORT TASK SET arrived.
     - In ``tag_state`` a tag whose completion was taken no longer counts as on its way to the FTL. An abort then settles it at once: host reset frees it without a RESPONSE, a command-domain reset answers CHECK CONDITION, and a CRC error its own RESPONSE.
   * - A nexus loss does not reach the rejection that the intake holds in its own register while a port's queue is full, so that entry is still answered after the loss.
     - ``rejection_held_at_nexus_loss`` in ``test=purge``: nine rejected commands of an initiator without credit, which then refuses every OPEN until its nexus is lost, and a port-0 initiator takes the freed entry.
     - Fails, with port 1 opening a connection to the port-0 initiator. The ninth entry enters the queue 18 cycles after the loss. The head entry that the frame builder holds at the loss is also written into the transmit buffer after the buffer's own drop.
     - The queue discards the waiting entry once its nexus is lost, as it does at a port reset. The frame builder marks a rejection frame whose entry was dropped while it was written (``tx_drop``), and the transmit buffer drops it.
   * - A rejection entry written in the same cycle as a nexus loss for its nexus stays live, because the write takes priority over the drop.
     - ``rejection_at_nexus_loss_cycle`` in ``test=crossing``: ``rst_cmd_n`` holds a rejection in the command domain and is released so that the entry is written in the cycle of the loss, with each phase of clk_cmd.
     - Fails in the first step, whose entry is written in the cycle of the loss, with port 1 opening a connection to the initiator that took the entry.
     - The queue discards an entry offered in the cycle of its nexus loss.
   * - A COMMAND frame that the dispatcher hands to the intake in the clk_cmd cycle of a port reset, or that the intake is still decoding then, can be rejected after the reset, and its RESPONSE is then queued and sent.
     - ``command_at_port_reset`` in ``test=credit_hold``: a HARD_RESET of port 1 follows an INQUIRY 0 to 14 cycles after its EOF.
     - Fails for a frame handed to the intake in the cycle of the reset, with its CHECK CONDITION sent after the reset.
     - The intake drops the rejection of a command that it holds while a reset of its port waits on the link side for the purge (``port_reset0_pending``, ``port_reset1_pending``).

Counterexamples
---------------

Each counterexample that the models found is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - case
     - what went wrong, and the rule that fixed it
     - testbench case
   * - 1
     - A second ``rst_link_n`` before FLUSH_DONE let a FLUSH_DONE arrive with no FLUSH pending. Such a completion is dropped.
     - ``test=reset_link``
   * - 2
     - An earlier reset's FLUSH_DONE ended a later flush wait, and a new command got a tag that the FTL still held. The wait ends only after this reset's FLUSH has been taken.
     - ``test=reset_link``
   * - 3
     - A FLUSH_DONE offered before the FLUSH handshake but taken after it let a tag be reused while a ``bm_rd`` beat for it was pending. ``ftl_cpl_ready`` stays high during the wait, and FLUSH_DONE is judged against the registered flush flag.
     - ``test=reset_link``
   * - 4
     - A side that sent BREAK went on to finish its frame. A side stops its frame at once when it sends BREAK, with no EOF.
     - ``test=purge``
   * - 5
     - With a few message slots per direction, both receivers waited for transmit room and deadlocked. Receiving never waits for transmitting.
     - ``test=workload``

Functional ECOs
---------------

The routed database of a release is the block's base, and a change of function is made on it as an ECO.
The released RTL, testbench and scripts stay as they are, so ``make`` rebuilds the released database first.
ECOs are numbered over the block's life.
Release 1.2 was the first (``eco1``) on release 1.1, and release 2.0 folded it into the sources.
The second (``eco2``) was made on release 2.0, and release 3.0 folds it into the sources in turn, so the next change on release 3.0 is ``eco3``.
The rules in ``flow/functional_eco.mk`` take the ECO's name.
ECO 2's patches, configuration and scripts stay in the tree, but they apply to release 2.0's sources and are neither built nor signed off on release 3.0, which holds their change already.
They run at commit 43dbdae, and the steps below are described as they ran there.

ECO 2's change is a set of patches in ``eco/eco2/`` (RTL, reference model and testbench), which ``make ECO=eco2 eco-src`` applies in name order to a copy in ``build/eco2/src``: ``01_rtl.patch`` and ``02_testbench.patch`` mend the eleven faults at the ports of release 2.0 with a directed case for each, ``03_sof_latency.patch`` takes the read beat to SOF from 7 cycles to 6 (Read data to SOF), ``04_aborted_read_case.patch`` adds a case for DATA frames of an aborted READ, and ``05_abort_and_router_mends.patch`` with ``06_port_fault_cases.patch`` mend six further faults with a case for each: a completion taken before a command-domain reset answered GOOD, frames of commands that task management aborted sent after its response, a CHECK CONDITION after that response, and a port whose RESPONSEs cannot leave stopping every command of both ports.
The ECO has its own sign-off configuration, ``signoff/gunnera_sas_eco2.toml``, with the same limits as the block, a frozen table and its own size goals.
The spare cells of the base (Floorplan, Spare cells) serve a change that can be made in the metal layers alone.

``make ECO=eco2 eco`` takes these steps, each in ``build/eco2`` (rules in ``flow/functional_eco.mk``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - step
     - what it does
   * - synthesis
     - The patched copy is synthesized with the release's script and settings.
   * - comparison
     - ``flow/eco_pair.py`` pairs the registers and clock gates of both netlists by name and lists those that the patch adds, removes or replaces (same name, with another function, clock, reset or set source, found by simulating both netlists together on random values). Each netlist gets a stand-in for every cell that only the other one has, and the patched netlist is then compared with the released one register by register, which lists the registers, clock gates and macro inputs whose next state, enable, clear or preset changed (``build/eco2/points.txt``).
   * - cones
     - ``flow/eco_cone.tcl`` walks back from each changed point, and from every input but the clock of an added or replaced register, through the patched netlist to registers, clock gates, macros and ports, and writes the cells of these fan-in cones with their connections.
   * - match
     - Synthesis restructures the whole netlist for a small change, so most of a cone is logic that the released layout already has under other names. ``flow/eco_match.py`` simulates both netlists on random values and pairs each patched gate output with a released one that reads the same on every pattern, and the register comparison proves each pair through an output port for it (``build/eco2/equal_nets.txt``).
   * - change
     - ``flow/eco_function.tcl`` makes each added register as its scan twin, and each added clock gate, and maps the cones' inputs onto the released database by register, macro and port name. A patched net proved equal to a released one is read from that net where the layout still has it with the same driver, and the cone cells behind it are not copied. Of the rest, a cell whose function and inputs the database already has, through buffers, is reused, and the others are made new. Each changed pin is connected to its new driver, removed registers leave their chains, and the released cells left without a load are removed with their diodes. Every released cell is then held (``dont_touch``), so that repair may add buffers and size new cells but never moves or removes a released one. Only the repair stage's sizing for area gives released logic cells another kind, each in its own place. New cells are pulled between their drivers and loads, read a released signal from the nearest net of its buffer tree, and are then spread by the placer with every released cell locked. An added register joins the shortest chain of its domain after the nearest register of its clock; the chains are then evened out to within one register, and their lengths are written for the scan shift run. Once the new cells are placed, each added register takes the leaf of its clock whose driver stands nearest, within half a leaf's span and with at most two added registers on a leaf, and the others get new leaf buffers, or copies of their released clock gate, in groups of a leaf's span; an added clock gate drives at strength 4, is copied for each group of its registers that a leaf's span holds, and is fed, as a new leaf is, from the net that feeds the nearest buffer leaf of its clock, where a feed takes a second new cell only when no free feed stands within a leaf's span. A feed is taken from ahead of a trim delay cell that serves one leaf alone, and a tap net that drives one of the balance's delay cells is passed over while another feed of the clock serves, because such a cell's delay follows the slew at its input. The clock divider's leaf takes no added register. After repair without a setup margin (the estimates read slower than the routed wires) and with slew and load margins of 10% and 5%, the new cells are legalized with every other cell locked, every signal net is routed again, slew, load, setup and hold are repaired on the global routes, and antennas are repaired with every released cell locked before the detailed route. Setup repair holds scan_en low, as the functional mode does, and hold repair leaves it free for the shift paths.
   * - repair
     - ``flow/eco_repair.tcl`` first sizes the released logic cells and the new cells down where their paths keep slack on the extracted wires of the change, with no cell moving, because the change alone ends above the cell-area goal. Registers, clock and delay cells, tie cells, diodes and spares keep their kind. The layout tool takes such a sizing back whole where a path ends under its margin, so the setup margins 0.25, 0.3, 0.2 and 0.35 ns are tried in that order until one stands. A released cell only keeps its outline or shrinks inside it: it takes back its released kind where the sizing made it wider, where one of its nets then breaks the slew or load limit, or where the detailed route finds a pin within 3 um of it without access. The new cells are then sized down again to a 0.1 ns margin, and any released cell that this moved is put back. The stage then repairs slew and load, setup to a 0.15 ns margin, and hold, and routes what it changed.
   * - final
     - ``flow/eco_final.tcl`` times the slow, typical and fast corners on the extracted wires of the repair stage and, with every placed cell held, first mends the clock pins against sign-off's slew bar of 150 ps at the typical corner (``flow/eco_clock_fix.tcl``, to 147 ps): a new clock cell hung on a released delay cell whose output is over 200 ps moves to that cell's input; then, for each leaf net over the bar, its feed takes the next larger kind where the leaf's input is over 200 ps, a new driver takes a larger kind or hands half its registers to a new copy of itself, and a released driver takes a larger kind where it fits in its own place, or else hands the loads that the ECO gave it to a copy of itself. Clock nets whose loads read over the slew limit are mended in the same way. A step stands only while the stepped cell's input keeps within the constraints' 0.75 ns less a tenth at the slow corner, and a released cell fed by a branch net (over four leaf spans) keeps its kind, since a change there routes the whole branch again. Slew and load are then repaired with margins of 10% and 5%, setup is repaired behind them to a 0.05 ns margin, the new and resized cells are legalized with the rest locked, and the changed nets are routed; antennas are repaired, the rows filled, and the final database, DEF, netlist and SPEF written into ``build/eco2/final``, where the GDS is merged too. Up to two rounds on the extracted wires, where a pin is over a limit or setup misses, then step up new drivers of nets over the slew limit, repair, and route what they changed. The release's own ECO stage is not used, because its clock trim would change the clock trees that the ECO keeps.

``make ECO=eco2 eco-size`` measures the change on the cones without editing the layout, and the size goals of the ECO's configuration come from that measure.
The frozen table keeps the ports, pins and their order, the outline, the clock trees and the place of every released cell, except the cells that the change removes, the registers and clock gates that it adds, and the clock tree cells that it adds or gives another kind, which ``make ECO=eco2 eco-except`` writes into it.
``make ECO=eco2 eco-signoff`` signs off the ECO's layout with the project's own scripts, and ``make ECO=eco2 eco-views`` and ``make ECO=eco2 eco-handoff`` write and check its hand-off views in ``build/eco2/views``.
