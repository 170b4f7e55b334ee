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
runs all twelve under sign-off, and together they simulate in about 18 s.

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
       a descriptor handshake
   * - purge
     - HARD_RESET, loss and nexus loss in mid-write and mid-read, BREAK inside
       a frame, the ACK timeout, HARD_RESET inside either side's OPEN and
       while the block waits for OPEN_ACCEPT, and a link loss while rejection
       entries wait in the queue and in the command domain
   * - overlap
     - overlapping commands on both ports, held slots, CDB forms and checks,
       6-byte CDBs with length 0, and the hazard steps of the protocol model
   * - crc_error
     - CRC errors in write data and in COMMAND frames, an over-long frame,
       COMMAND and TASK frames of 15, 16 and 34 dwords, and a NAK of the
       first or second of three frames outstanding
   * - tags
     - tag exhaustion, a burst of 64 commands, lowest free tag, task
       management, WRITEs on tags 87 to 91 with port 0's four burst slots
       full, a seventeenth initiator
   * - read_stall, credit_hold
     - ``bm_rd`` stalls in mid-frame with no gap inside a frame, one port
       without credit while both read, R_RDY inside maximum-size write
       frames, write data with ``bm_wr_ready`` held low, and 263-dword
       COMMAND frames that get early credit while the dispatcher waits behind
       a full rejection queue, and six credits at connection open with no
       more
   * - crossing
     - one-cycle events on every clk_link phase of clk_cmd and clk_reg,
       unanswered and crossed OPENs, bad address frames, the DONE rule, and
       no nexus loss within 4 units of failed OPENs at a loss time of 128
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

All twelve runs pass on the frozen RTL, and the sign-off's bench, coverage
and mutants checks pass. Coverage is 99.06% of
lines and 98.37% of branches, with three exclusions whose reasons stand in the
sign-off configuration. Mutants: 29 of 30 over all modules and 17 of 20 in
control logic were caught in the testbench's own sign-off run, and 29 of 30
and 16 of 20 in the CI run of commit 8bdfcdb, whose draw of control mutants
held mutant 98.

The link loss with rejection entries waiting (purge) failed on the RTL before
commit 00635d9. The intake's fifth rejection entered the emptied queue four
cycles after the loss, and a RESPONSE (initiator tag 0608) for a COMMAND frame
received before the loss went out about 1,400 cycles later.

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
checked), rejection entries dropped on nexus loss (coverage shows that drop
branch of ``reject_queue`` never taken), the races listed in the
implementation plan's Open points, scan and ``test_mode``.

Gate-level runs pass since the command's additional CDB length has a fixed
value. Before that, the gate-level check filled the field from random and
all-ones starts, and 20 of 24 runs sent COMMAND frames that the block rightly
rejected. From an all-ones start the RTL's assertion
``cmd_intake.one_port_at_a_time`` fires at 7 ns, before reset has acted,
because its ready registers start at 1. The bench starts the RTL from zeros
and the netlists carry no assertions, so no sign-off run sees it.
