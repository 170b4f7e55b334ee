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
runs all twelve under sign-off, and together they simulate in about 27 s.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it does
   * - workload
     - both ports in both directions at once with maximum-size frames and
       sequential WRITEs at queue depth 32, after a prologue of one long
       WRITE and one short READ per port; prints ``FIGURE stall_cycles``,
       ``first_xfer_rdy_cycles``, ``sof_latency_cycles``,
       ``pt_latency_cycles`` and ``cycles``; then both ports hold credit
       while write data keep arriving
   * - reset_link, reset_cmd, reset_reg
     - each domain's reset alone in mid-traffic, with an access in the first
       cycle after it ends; stale and same-edge FLUSH_DONE after link resets;
       ``rst_cmd_n`` falling 1 to 6 clk_link cycles before the clk_cmd edge of
       a descriptor handshake, and in each of the 16 cycles after a COMMAND
       frame's EOF; ``reset_cmd`` ends with the nexus loss of an initiator
       whose tag waits for ABORT_DONE after ``rst_cmd_n``, with a new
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
       COMMAND frame; prints ``FIGURE credit_hold_stall_cycles``
   * - crossing
     - one-cycle events on every clk_link phase of clk_cmd and clk_reg,
       unanswered and crossed OPENs, bad address frames, the DONE rule,
       no nexus loss within 4 units of failed OPENs at a loss time of 128,
       and rejection entries written in the cycle of their nexus loss
   * - registers
     - every register, counters, interrupts, the nexus table, and an access
       during a command-domain reset

TASK frames of the wrong length
-------------------------------

The first functional ECO patches the testbench together with the RTL. Its
reference model drops a TASK frame that ends before dword 4 without an answer,
answers one that ends at dword 4 to 11 with response code 02 (invalid frame),
and lets neither abort anything. Its case ``short_task`` is selected with
``+case=short_task`` next to a run's ``+test=NAME`` and runs after that run's
own sequence, which stays as released. The ECO's design description adds it to
the crc_error run, which then simulates 59,575 cycles in place of 32,271.

The case runs these steps on port 0 and then on port 1, and ends with three
block resets. A frame that ends past dword 12 is a full frame followed by more
dwords with a good CRC.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Last dwords
     - Frames
   * - 0 to 14
     - Each length right after a full ABORT TASK SET of a second initiator,
       first from an initiator whose two READs are held at the FTL and then
       from the initiator of the ABORT TASK SET. Frames that reach dword 8
       carry function 02, and the full frame carries function 08.
   * - 0 to 11, 13, 14
     - One after the other after COMMAND frames of their own initiator, whose
       READ and WRITE are held, with function 02, 04 or 10. A full frame with
       function 08 comes last.
   * - 1 to 4
     - Each after a held READ of the same initiator, then each after a NAKed
       COMMAND frame of it, which has a CRC error in its last dword or runs to
       dword 14.
   * - 1, 2, 3
     - The first frame on both ports after a block reset, one length for each
       reset. A full frame with function 08 and a frame that ends at dword 4
       of the same initiator follow it.

A frame that ends at dword 4 to 11 must be answered with code 02 and its own
initiator tag on its own port, and a full frame is answered by its function. A
frame that ends before dword 4 must get no RESPONSE at all, so no RESPONSE can
carry the initiator tag of an earlier frame or of another initiator. A frame
that runs past dword 12 must be NAKed and left unanswered. No held command may
get an ABORT descriptor, each ends with its own GOOD RESPONSE once the FTL
completes it, and the counter registers must match the model after the frames
and after the resets.

On the release 1.1 RTL the case stops in its first step, at the frame that ends
at dword 1 and follows the second ABORT TASK SET on port 0:
``ABORT for cmd 32 READ port 0 init 3 itag 0400 ... which had no cause to be
aborted``. Run on past that mismatch, the same frame is answered with function
complete and the initiator tag of the other initiator's ABORT TASK SET before
it, and a frame that ends at dword 1 after a held READ is answered with the
READ's initiator tag.

Directed cases of the second ECO
--------------------------------

The second functional ECO's testbench patch lets ``+case`` name several cases,
separated by commas, which run in turn after the run's own sequence. It adds
one case for each fault that the ECO mends. Each failed on release 2.0 in the
four-state simulator, and each passes on the patched RTL there and under
sign-off's bench (``make ECO=eco2 eco-bench``). ``aborted_read_data`` was not
run on release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Case
     - Run
     - What it checks
   * - ``read_response_order``
     - read_stall
     - Two READs of two initiators on port 0 with their beats offered mixed
       and credit held until the FTL completes the first. Each RESPONSE comes
       after all of its READ's data.
   * - ``data_at_slot_release``
     - read_stall
     - A WRITE's first DATA frame arrives 4 to 16 cycles after the port's
       previous one, so that its dword 4 meets the release of that frame's
       burst slot. Its payload reaches ``bm_wr`` and the WRITE completes.
   * - ``open_collision``
     - reset_link
     - The initiator's OPEN crosses the block's, with an ALIGN pair 1, 4 or
       8 dwords into the block's OPEN. No dword of the block's OPEN follows
       its OPEN_ACCEPT, and no OPEN answer or R_RDY stands inside a frame.
   * - ``late_ack``
     - reset_link
     - Each frame of a READ is ACKed d cycles after its EOF at the pins, d
       from 8184 to 8198. No BREAK for d up to 8192, and no frame again after
       its ACK reached the block.
   * - ``tag_release``
     - reset_cmd
     - A tag is not given to a new command before its RESPONSE starts (READ
       and WRITE, with credit withheld), no RESPONSE of an aborted READ
       follows the task management response, and a completion whose
       RESPONSE waits across ``rst_cmd_n`` is answered CHECK CONDITION B/44/00.
   * - ``purge_cut_by_reset``
     - reset_cmd
     - A HARD_RESET of port 1 whose walk ``rst_cmd_n`` cuts leaves its
       commands unanswered, and a WRITE completed during the reset's walk is
       answered CHECK CONDITION B/44/00.
   * - ``break_answer``
     - registers
     - Seven BREAKs while closed are each answered, a BREAK while closed after
       one in a connection is answered, and the initiator's BREAK that
       answers the block's time-out BREAK is not.
   * - ``short_command``
     - registers
     - COMMAND frames ending at dword 0 to 3 get no answer, and ones ending at
       dword 4 or 5 get invalid field in CDB with their own initiator tag.
   * - ``data_frame_break``
     - purge
     - A DATA frame cut by BREAK after its six header dwords and 0 to 4
       payload dwords ends its WRITE with CHECK CONDITION B/47/03.
   * - ``abort_into_held_slot``
     - purge
     - ABORT TASK SET, HARD_RESET or PHY loss timed so that the purge walk
       reaches a WRITE's tag as it moves into a held slot. The WRITE is never
       issued under a freed tag.
   * - ``abort_done_at_reset``
     - reset_reg
     - ``rst_cmd_n`` falls 1 to 4 cycles before an ABORT_DONE handshake. The
       tag is freed and gets exactly one ABORT.
   * - ``aborted_read_data``
     - reset_reg
     - An 8-block READ whose DATA frames wait in the transmit buffer for
       credit is aborted by ABORT TASK SET once the buffer is full, after 16
       beats, or after 40 beats, and the FTL answers the ABORT 200 cycles
       later. No DATA frame of the READ reaches the initiator after its
       ABORT_DONE, and the READ gets no RESPONSE. This case came later than
       the others, from a mutant that survived sign-off's mutants check on the
       patched RTL, and it failed 16 checks with that mutant.
   * - ``completion_before_walk``
     - reset_cmd
     - 64 READs of one port are held at the FTL so that they keep tags 0 to
       63, and a WRITE of the other port gets tag 64 and completes while its
       initiator gives no credit. ``rst_cmd_n`` falls, and credit comes back
       before the walk after the reset reaches tag 64. The WRITE must answer
       CHECK CONDITION B/44/00. The case runs with the WRITE on port 0 and
       then on port 1.
   * - ``cmd_reset_then_task``
     - reset_cmd
     - A READ aborted by ``rst_cmd_n`` waits for its ABORT_DONE while its
       initiator sends ABORT TASK SET. Nothing of the READ may follow the
       task management response.
   * - ``xfer_rdy_after_task``
     - crc_error
     - Eight one-block WRITEs with their data held back, four open for data
       and four waiting for a slot, then ABORT TASK SET and, in a second
       round, I_T NEXUS RESET. No frame of an aborted WRITE may start after
       the response.
   * - ``data_after_task``
     - reset_reg
     - Two READs with their beats interleaved, so that each beat makes its
       own DATA frame, while the initiator delays its ACKs by 1,200 cycles,
       then ABORT TASK SET. No DATA frame of an aborted READ may start after
       the response or after the READ's ABORT_DONE.
   * - ``open_after_task``
     - reset_reg
     - As ``data_after_task``, then a second initiator of the port sends a
       READ. The block must open no connection to the first initiator and
       must not send DONE in the second initiator's connection before it
       should (interface specification, Address frames and connections).
   * - ``response_park_hold``
     - credit_hold
     - Three WRITEs of port 0 complete after the initiator has spent its
       credit, while a READ's data fill port 0's transmit buffer. Four READs
       of port 1 that overlap nothing must each be issued within the hazard
       check's bound and answered.

The last six cases came with the ECO's fifth and sixth patches. Each failed on
the RTL of the first four patches, under sign-off's simulator, and each passes
with the fifth (sign-off's bench, 15 of 15 items, and three seeds in the same
simulator). ``completion_before_walk`` ran on port 0 only at first, and its
second pass on port 1 came from a mutant of port 1's transmit buffer (the
hold of GOOD RESPONSEs after the reset stuck off) that survived sign-off's
mutants check; the port-1 pass fails with that mutant. With it, the
mutants check of the ECO's configuration (run 081) leaves three survivors,
numbered 10, 98 and 99 in its draw: the same three changes as mutants 10, 96
and 97 below, described there.

What the last six cases leave out, or depend on:

- The reference model still accepts a GOOD RESPONSE at any time for a
  completion taken before ``rst_cmd_n``, so only the case's own check catches
  a late GOOD.
- ``completion_before_walk`` shows the fault only while credit comes back
  before the walk reaches the WRITE's tag, about 130 cycles after the reset.
- ``data_after_task`` and ``open_after_task`` hold the frames back with a
  1,200-cycle ACK delay, and ``response_park_hold`` completes the WRITEs 600
  cycles after the credit is spent, because an earlier completion let a frame
  drain. Neither follows the traffic in which the faults were first seen.
- Under sign-off's simulator ``open_after_task`` stops on the RTL of the
  first four patches at the first late DATA frame, so its connection checks
  were seen to fail there only in the four-state simulator.
- A DATA frame that started before the task management response and is sent
  again after a NAK or BREAK is not dropped, by design, and no case sends
  one.
- While a port's RESPONSEs cannot leave, the router gives the third one back
  again and again, and each pass takes the route channel and ``bm_rd_room``
  for a cycle. What that costs the other port was not measured.

What the earlier cases leave out: the FTL waiting for data that never comes and the
freed tag given to a new command in ``abort_into_held_slot``, which a block
reset ends first; a frame ending at dword 0 in
``short_command``, which release 2.0 already answered correctly; a cut before
the header is complete in ``data_frame_break``; and a missing BREAK for d above
8192 in ``late_ack``, which is logged but not failed.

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

``FIGURE stall_cycles`` counts the stall cycles of the implementation plan
(Throughput figures) in a window for each port and direction. The window opens
at the first dword of a DATA frame in that direction and closes at the last,
so a wait counts only when a DATA frame in the same direction follows it. The
count ends before the workload's tail, in which both ports hold back credit.
With ``+stall_trace`` every run of stall cycles is printed, and a run outside
its window is marked "before the window" or "after the window". The
workload run prints 0.

The only waits outside the windows are in the prologue, where each partner
holds the data of its first WRITE until the XFER_RDY arrives. That wait is the
block's command latency and not a throughput loss, so it is printed on its own
as ``FIGURE first_xfer_rdy_cycles``, the larger of the two ports, with no
goal. Port 0 waits 52 cycles and port 1 waits 64, because the intake takes
port 1's COMMAND frame one command later. The run also prints the time from
each first WRITE's COMMAND frame to its descriptor (30 and 42 cycles) and to
the end of its XFER_RDY (54 and 66 cycles).

The credit_hold run shows that the count works. While ``bm_wr_ready`` is held
low, port 1's partner holds write data and waits for credit, and ``FIGURE
credit_hold_stall_cycles`` counts those waits in port 1's receive window. It
reads 1242, and the run fails if it reads 0.

Results
-------

All twelve runs pass on the RTL with the open-point fixes (commit fed8147) in
the whole sign-off of run 026 (``runs/025_release_signoff.rst``), whose bench,
coverage and mutants checks passed. Coverage is 99.14% of lines and 98.59% of
branches, with three exclusions whose reasons stand in the sign-off
configuration. Mutants: 29 of 30 over all modules and 17 of 20 in control
logic were caught, with mutant 98 proved equivalent. When the proof of mutant
98 does not finish in time, it counts as a survivor and the control count is
16 of 20, as in one of the two mutants runs on this testbench before the
fixes.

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

These mutants survive, numbered as in the mutants check's draw:

- ``u_rx_dispatch1.cmd_tmf_function[3]`` stuck at 1 on the LUN load at
  dword 6 (mutant 10) changed, on the released RTL, only the answer to a TASK
  frame that ends before dword 8, where the register is loaded again. The
  released RTL answered such a frame with the function that the register
  still held from the port's last frame to reach dword 8, and after an ABORT
  TASK SET on that port it aborted the commands of the short frame's nexus.
  That is the fault that the first functional ECO removes. On the ECO's
  patched RTL, which release 2.0 takes as its sources, the mutant is
  equivalent at the ports: a TASK frame whose
  payload is short of seven dwords is answered with code ``02`` and purges
  nothing whatever the register holds, and a full frame loads the register
  from its own dword 8 before the intake reads it. The mutants check of the
  ECO's configuration, run on the patched RTL, still counted it as a
  survivor. A sequential proof over port 1's dispatcher and the intake
  settled it. Two copies of that pair, one with the mutant, share every input
  (port 0's command, the purge handshakes, the nexus lookup and the router's
  readies are free), with both resets applied at the first step and free
  afterwards, ``scan_en`` and ``test_mode`` at 0, and the kit's clock gate
  modelled as its latch and AND. k-induction at depth 4 proved that every
  output of the pair is equal in both copies on the patched RTL, helped by 98
  assertions of equal registers and 7 of where the copies may differ, each
  proved too. The same setup on the released RTL, with the search narrowed to
  a quiet port 0, no reset after the first step and the purge's answer held
  back, failed at clk_link cycle 23: a TASK frame ended with a CRC error at
  dword 8 and left function ``04``, the next TASK frame ended at dword 6, and
  only the copy without the mutant asked for a purge. The proof ran once by
  hand and is not among the project's scripts. That the dispatcher's function
  output has no reader besides the intake was read in the top level, not
  proved. No mutant of that run fell on the
  lines that the RTL patch changes. Two made by hand there, the purge without
  the length check and the answer without code ``02``, were each caught by
  the ``short_task`` case.
- ``u_rx_dispatch1.cdb_length_bad`` stuck at 0 on the LUN load at dword 6
  (mutant 91) is equivalent at the ports. The register is read only in the
  cycle that ends a COMMAND frame, and only matters when the frame reached
  dword 12, because a shorter frame is bad whatever the register holds. Such
  a frame passed dword 8, where the register is loaded from the frame's own
  additional CDB length, so the value loaded at dword 6 is always overwritten
  before it is read. A TASK frame never reads it.
- ``u_cmd_intake.cmd0_ready`` without reset (mutant 96) changes only the
  clk_cmd cycle in which a waiting command enters the intake during a
  command-domain reset, which the interface specification leaves open. In
  reset the purge sequencer's ``reset_pending`` holds ``intake_hold`` high,
  so the register loads 0 at the first clk_cmd edge in reset. Up to that edge
  it keeps the value loaded at the edge where the synchronized reset fell,
  and when that value is 1, port 0's command moves into the intake at the
  next edge. The intake's ``busy`` and capture registers are cleared only by
  ``rst_link_n``, and ``act_complete`` waits for ``reset_hold``, so the
  command is checked and answered after the reset as if the intake had taken
  it then, only a few clk_cmd cycles earlier. Under ``rst_link_n`` clk_cmd
  stops and the dispatchers hold no command, and the first clk_cmd edge
  after it loads 0. The reset_cmd run drops ``rst_cmd_n`` in each of the 16
  cycles after a COMMAND frame's EOF on each port and checks that every
  command is answered, either after the reset or as aborted by it. A copy of
  the RTL with this mutant passed that run as well, run once by hand. It
  ended 18 cycles earlier, because one command entered the intake during the
  reset.
- ``u_link1.rx_frame_count`` without reset (mutant 97) is equivalent at the
  ports. Every use of the count is qualified by ``rx_frame_open`` or
  ``rx_frame_store``, which ``rst_link_n`` clears. The only step that sets
  them, on SOF or SOAF, loads the count with 0 in the same cycle, so the value
  kept through a reset is never read.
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

Found while the second ECO's mends and cases were written, and not yet
tested or mended:

- With read data still flowing on port 0 across a HARD_RESET of port 1 and
  ``rst_cmd_n``, one exploratory run of the release reported ``DATA of cmd 74
  READ port 0 ... tag 5 wrong at offset 32``. It was not chased, and the
  directed cases hold read data back to stay clear of it.
- A CRC-error abort that a dispatcher hands over just before ``rst_cmd_n``
  is still forgotten on the patched RTL, so the tag answers CHECK CONDITION
  with the command-domain reset's sense in place of the CRC error's.
- A READ aborted by a host reset while it is with the FTL is freed at
  ABORT_DONE, and DATA frames of it that have not started by then were still
  sent. The fifth patch keeps a tag's abort mark until the tag is allocated
  again, which is the cause; ``data_after_task`` tests one such timing.
- The reference model expects a tag's release at ABORT_DONE when a TASK
  frame arrives before the completion and the walk comes after it, and then
  reports a reused tag as still held; the ``tag_release`` case frees the tag
  in the model itself. Its 96-cycle allowance for a command reset before
  issue gives the same false report.
- The unit bench of the command domain (``tests/unit/cmd``) does not drive
  the ports that the second ECO adds to ``tag_state`` and ``ftl_port``, so it
  serves the released RTL only.

Found while the ``aborted_read_data`` case was written, on ECO 2's patched
RTL, and not mended. The case keeps clear of both timings:

- When the FTL answers the ABORT at once (``+abort_wait=0``), read beats that
  were staged before the abort are written as a new DATA frame after the tag
  is freed, so the transmit buffer no longer sees the tag as aborted, and the
  frame leaves about 84 cycles after the ABORT_DONE.
- The transmit buffer looks up only the record at its send position. DATA
  frames of an aborted READ queued behind another unsent frame reach the send
  position after the ABORT_DONE and were sent. The fifth patch's abort mark,
  kept until the tag is allocated again, covers them too, but no case runs
  this timing or the ``+abort_wait=0`` one above.
- In the same trial the reference model expected no RESPONSE for a READ of
  transfer length 0 queued ahead of the task management response, which the
  interface specification allows to go out.

What the testbench does not check yet: R_RDY timing against the dwords that
have actually left the receive buffer (only the partner's dword index is
checked), scan and ``test_mode``.

The released testbench leaves a TASK frame's LUN unset. It reads 0 in the
two-state simulation that sign-off runs, but X in a four-state simulator,
where the ACK of such a frame is then X. The testbench is locked as released,
so this stays.

The interface specification does not say whether a DATA frame of a READ that
is still being sent when an ABORT TASK SET aborts the READ may be finished
after the tag's ABORT_DONE. The reference model says that it may not. The
``short_task`` case of the first functional ECO waits for a READ's data
before its ABORT TASK SET, as the tags run does, so neither answer is tested.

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
