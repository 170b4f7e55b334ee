Gunnera-SAS testbench
=====================

The testbench ``gunnera_tb`` checks the block only at its ports. Two link
partners act as SAS initiators on phy0 and phy1. They open and accept
connections, give and use credit, answer every frame with ACK or NAK, close
with DONE and CLOSE, and send BREAK and HARD_RESET when a test asks. A
buffer-manager model takes write beats and offers read beats while
``bm_rd_room`` allows. An FTL model answers descriptors on clk_cmd, whose edges
it finds from ``ftl_phase``, and the register host runs on clk_reg, found from
``reg_phase``. A reference model written from the Gunnera-SAS interface
specification predicts every descriptor, frame, beat, response and register
value, including scrambling and CRC, and every mismatch prints BENCH FAIL and
stops the run.

You select a run with ``+test=NAME`` and can add ``+seed=N``. ``make bench``
runs all twelve under sign-off, and together they simulate in about 20 s.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it does
   * - workload
     - both ports in both directions at once with maximum-size frames and
       sequential WRITEs at queue depth 32, after a prologue of one long
       WRITE and one short READ per port; prints ``FIGURE stall_cycles``,
       ``sof_latency_cycles``, ``pt_latency_cycles`` and ``cycles``; then both
       ports hold credit while write data keep arriving
   * - reset_link, reset_cmd, reset_reg
     - each domain's reset alone in mid-traffic, with an access in the first
       cycle after it ends; stale and same-edge FLUSH_DONE after link resets;
       ``rst_cmd_n`` falling 1 to 6 clk_link cycles before the clk_cmd edge of
       a descriptor handshake; ``reset_cmd`` ends with the nexus loss of an
       initiator whose tag waits for ABORT_DONE after ``rst_cmd_n``, with a new
       initiator in the freed entry
   * - purge
     - HARD_RESET, loss and nexus loss in mid-write and mid-read, BREAK inside
       a frame, the ACK timeout, HARD_RESET inside either side's OPEN and
       while the block waits for OPEN_ACCEPT, a link loss while rejection
       entries wait in the queue and in the command domain, and a nexus loss
       while they wait, with a port-0 initiator in the freed entry
   * - overlap
     - overlapping commands on both ports, held slots, CDB forms and checks,
       6-byte CDBs with length 0, and the hazard steps of the protocol model
   * - crc_error
     - CRC errors in write data and in COMMAND frames, an over-long frame,
       COMMAND and TASK frames of 15, 16 and 34 dwords, a NAK of the
       first or second of three frames outstanding, and one to four resets of
       port 0 while a tag aborted by a CRC error waits for ABORT_DONE
   * - tags
     - tag exhaustion, a burst of 64 commands, lowest free tag, task
       management, WRITEs on tags 87 to 91 with port 0's four burst slots
       full, ABORT TASK SET for READs whose completions were taken during
       another port's purge, a seventeenth initiator
   * - read_stall, credit_hold
     - ``bm_rd`` stalls in mid-frame with no gap inside a frame, one port
       without credit while both read, R_RDY inside maximum-size write
       frames, write data with ``bm_wr_ready`` held low, and 263-dword
       COMMAND frames that get early credit while the dispatcher waits behind
       a full rejection queue, six credits at connection open with no
       more, and a HARD_RESET 0 to 14 cycles after the EOF of a rejected
       COMMAND frame
   * - crossing
     - one-cycle events on every clk_link phase of clk_cmd and clk_reg,
       unanswered and crossed OPENs, bad address frames, the DONE rule,
       no nexus loss within 4 units of failed OPENs at a loss time of 128,
       and rejection entries written in the cycle of their nexus loss
   * - registers
     - every register, counters, interrupts, the nexus table, and an access
       during a command-domain reset

Link checks
-----------

Besides the rules that the reference model checks for each frame, the link
partners check these rules of the interface specification on every run.

- Each frame of the block is answered by one ACK or NAK within 16 cycles of
  its EOF, and each R_RDY of the block follows a received frame, at most one
  for each frame plus one at connection open.
- An R_RDY inside a DATA frame of the partner comes no earlier than its
  dword 14, because 14 dwords of that frame must have left the receive buffer
  before credit for the next maximum-size frame can be given. With
  ``bm_wr_ready`` held low the port takes no more than two maximum-size
  frames.
- After a NAK, every frame that followed the NAKed one, and whose ACK the
  block could not have seen when the frame went out again, is sent again
  right after it, in order. A frame that was already acknowledged may come
  again and is ignored.
- A missing DONE is reported only after 1024 cycles in which the block held
  credit and no frame started.
- With six R_RDYs at connection open and no more, each of three read frames
  starts within 6 cycles of its first ``bm_rd`` beat.

Workload figure
---------------

``FIGURE stall_cycles`` reads 116 against a goal of 0. You can see each run
of stall cycles with ``+stall_trace``. All 116 are receive cycles of the
prologue in which the partner holds the data of the first WRITE and waits for
its XFER_RDY, with nothing else queued. Port 0 counts 52 of them and port 1
counts 64. The figure's definition counts them, so they stay in.

The cycles are the block's latency from the COMMAND frame to its XFER_RDY.
On port 0 the COMMAND frame ends in cycle 136. The dispatcher checks the
frame and the intake captures it 10 cycles later, the tag is taken in 2
more, and the command is in the arrival list 2 cycles after that. The hazard
check and the FTL port then take 14 cycles (7 clk_cmd cycles) up to the
descriptor handshake in cycle 164. The router is asked for the XFER_RDY 9
cycles later, and the 12-dword frame ends on the line in cycle 190, which is
54 cycles after the COMMAND frame. The trace counts 52 of those 54 cycles,
because cycles 179 and 190 are not waits by the definition. Port 1's COMMAND frame ends in the same cycle, and
the intake takes it one command later, so its wait is 12 cycles longer.

When the prologue's WRITE is queued together with the queue-depth-32
traffic instead, the partner sends later COMMAND frames during the wait and
the figure reads 0. That is a change of workload, and the workload is left as
the implementation plan describes it.

Results
-------

All twelve runs passed on the frozen RTL before the race cases below were
added, and the sign-off's bench, coverage and mutants checks passed. Coverage is 99.06% of
lines and 98.37% of branches, with three exclusions whose reasons stand in the
sign-off configuration. Mutants: 29 of 30 over all modules and 17 of 20 in
control logic were caught in the testbench's own sign-off run, and 29 of 30
and 16 of 20 in the CI run of commit 8bdfcdb, whose draw of control mutants
held mutant 98.

The link loss with rejection entries waiting (purge) failed on the RTL before
commit 00635d9. The intake's fifth rejection entered the emptied queue four
cycles after the loss, and a RESPONSE (initiator tag 0608) for a COMMAND frame
received before the loss went out about 1,400 cycles later.

The race cases of the implementation plan's Open points stand at the end of
six runs, one case in each run, because the first mismatch stops a run. Each
was checked in a trace of its run to reach its race. All six fail on the RTL
of commit cff2252, and all twelve runs pass with the RTL changes that the
plan lists for them (sign-off bench, 15 of 15 items).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - case
     - first mismatch on cff2252
   * - crc_error
     - ``epoch_wrap``
     - ``RESPONSE CRC_ERROR for cmd 26 WRITE port 0 init 0 itag 010b ... after 2 resets of port 0``
   * - reset_cmd
     - ``cmd_reset_then_nexus_loss``
     - ``RESPONSE COMMAND_DOMAIN_RESET for initiator tag 0300, no such command of initiator 3``
   * - tags
     - ``abort_after_completion``
     - ``ABORT for cmd 412 READ port 0 init 0 itag 019f ... tag 115, whose completion was taken 19 cycles before the ABORT TASK SET arrived``
   * - purge
     - ``rejection_held_at_nexus_loss``
     - ``[port 1 link] OPEN to unknown SAS address 5001438000000800``
   * - crossing
     - ``rejection_at_nexus_loss_cycle``
     - ``[port 1 link] OPEN to unknown SAS address 5001438000000700``
   * - credit_hold
     - ``command_at_port_reset``
     - ``RESPONSE INVALID_OPCODE for cmd 27 op 12 port 1 init 3 itag 0406 ..., expected NO_RESPONSE``

The reference model still owes a CHECK CONDITION to a tag aborted by
``rst_cmd_n`` or a CRC error after its port is reset or its nexus is lost.
The cases take such a command out of the model's wait and check themselves
that no RESPONSE comes.

These mutants survive:

- ``u_rx_dispatch1.cmd_tmf_function[3]`` stuck at 1 and ``cdb_length_bad``
  stuck at 0 on the LUN load at dword 6: both registers are loaded again at
  dword 8. A frame that ends before dword 8 is a bad frame, whose answer does
  not depend on them for a COMMAND frame and is not specified for a TASK
  frame.
- ``u_cmd_intake.cmd0_ready`` and ``u_link1.rx_frame_count`` without reset:
  both are loaded before they are used.
- ``u_nexus_purge`` with ``taking[0] || taking[1]`` stuck at 1 as the
  condition that loads ``event_port`` (mutant 98) is equivalent to the RTL,
  so no test can catch it. With the condition stuck, ``event_port`` is also
  loaded when the purge sequencer takes a tag abort, and it then holds 0.
  The register is read only by the walk's match for a port purge
  (``event_kind`` is ``KIND_PORT``). That kind is set only when a port purge
  is taken, and the same step loads ``event_port``. The walk follows that
  step with only the drain in between, and an abort sets ``KIND_TAG``, which
  leads to the single abort step and no walk. The value loaded on an abort is
  therefore always overwritten before it is read. A sequential equivalence
  proof of ``nexus_purge`` against a copy that loads any value into
  ``event_port`` on an abort passed from reset with every input free; it was
  run once by hand and is not among the project's scripts. The same proof
  failed for a copy with the whole condition stuck at 1. The CI run of commit
  8bdfcdb counted mutant 98 as a survivor, and a later run of the mutants
  check proved it equivalent.

Known misses
------------

``FIGURE stall_cycles`` is 116 against a goal of 0 (see Workload figure).

What the testbench does not check yet: R_RDY timing against the dwords that
have actually left the receive buffer (only the partner's dword index is
checked), scan and ``test_mode``.

With the race cases and the RTL changes of the implementation plan's Open
points, the sign-off's coverage run gives 99.14% of lines and 98.59% of
branches, and the drop of rejection entries on a nexus loss in
``reject_queue`` is now taken. The mutants check has not been run with them.

Gate-level runs pass since the command's additional CDB length has a fixed
value. Before that, the gate-level check filled the field from random and
all-ones starts, and 20 of 24 runs sent COMMAND frames that the block rightly
rejected. From an all-ones start the RTL's assertion
``cmd_intake.one_port_at_a_time`` fires at 7 ns, before reset has acted,
because its ready registers start at 1. The bench starts the RTL from zeros
and the netlists carry no assertions, so no sign-off run sees it.
