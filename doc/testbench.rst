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

You select a run with ``+test=NAME`` and can add ``+seed=N``. Directed cases
are added to a run with ``+case=NAME[,NAME...]`` (Directed cases, below).
``make bench`` runs all twelve under sign-off, each with the cases that
``design.json`` names beside it. In run 093 the twelve runs simulated in
36.5 s together.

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

Directed cases
--------------

A directed case drives one narrow timing that the runs' own traffic seldom
reaches, and checks the block's answer with its own checks on top of the
reference model's. You add cases to a run with ``+case=NAME[,NAME...]`` beside
``+test=NAME``. They run in turn after the run's own sequence, which is the
same with or without them. The first failure stops the run, so a case after a
failing one is not reached. To judge one case alone, give it as the only
``+case`` of its run. The reference model also fails any frame of a command
that starts after the response of the task management that aborted it.

The last column shows whether the case fails on release 2.0's RTL when it runs
alone after its run under sign-off's bench, with release 3.0's testbench.
Every case passes alone on release 3.0's RTL in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 12 56 12

   * - Case
     - Run
     - What it drives and checks
     - Release 2.0
   * - ``open_collision``
     - reset_link
     - The initiator's OPEN crosses the block's, with an ALIGN pair 1, 4 or
       8 dwords into the block's OPEN. No dword of the block's OPEN follows
       its OPEN_ACCEPT, and no OPEN answer or R_RDY stands inside a frame.
     - fails
   * - ``late_ack``
     - reset_link
     - Each frame of a READ is ACKed d cycles after its EOF at the pins, d
       from 8184 to 8198. No BREAK for d up to 8192, and no frame again after
       its ACK reached the block.
     - fails
   * - ``tag_release``
     - reset_cmd
     - A tag is not given to a new command before its RESPONSE starts (READ
       and WRITE, with credit withheld), no RESPONSE of an aborted READ
       follows the task management response, and a completion whose
       RESPONSE waits across ``rst_cmd_n`` is answered CHECK CONDITION B/44/00.
     - fails
   * - ``purge_cut_by_reset``
     - reset_cmd
     - A HARD_RESET of port 1 whose walk ``rst_cmd_n`` cuts leaves its
       commands unanswered, and a WRITE completed during the reset's walk is
       answered CHECK CONDITION B/44/00.
     - fails
   * - ``completion_before_walk``
     - reset_cmd
     - 64 READs of one port are held at the FTL so that they keep tags 0 to
       63, and a WRITE of the other port gets tag 64 and completes while its
       initiator gives no credit. ``rst_cmd_n`` falls, and credit comes back
       before the walk after the reset reaches tag 64. The WRITE must answer
       CHECK CONDITION B/44/00. Each port holds its own waiting RESPONSE, so
       the case runs with the WRITE on port 0 and then on port 1. The pass on
       port 1 fails with port 1's transmit buffer's hold of GOOD RESPONSEs
       after the reset stuck off.
     - fails
   * - ``cmd_reset_then_task``
     - reset_cmd
     - A READ aborted by ``rst_cmd_n`` waits for its ABORT_DONE while its
       initiator sends ABORT TASK SET. Nothing of the READ may follow the
       task management response.
     - fails
   * - ``abort_done_at_reset``
     - reset_reg
     - ``rst_cmd_n`` falls 1 to 4 cycles before an ABORT_DONE handshake. The
       tag is freed and gets exactly one ABORT.
     - fails
   * - ``aborted_read_data``
     - reset_reg
     - An 8-block READ whose DATA frames wait in the transmit buffer for
       credit is aborted by ABORT TASK SET once the buffer is full, after 16
       beats, or after 40 beats, on both ports, and the FTL answers the ABORT
       200 cycles later (``+abort_wait=N`` sets the wait). No DATA frame of
       the READ reaches the initiator after its ABORT_DONE, and the READ gets
       no RESPONSE.
     - fails
   * - ``data_after_task``
     - reset_reg
     - Two READs with their beats interleaved, so that each beat makes its
       own DATA frame, while the initiator delays its ACKs by 1,200 cycles,
       then ABORT TASK SET. No DATA frame of an aborted READ may start after
       the response or after the READ's ABORT_DONE.
     - fails
   * - ``open_after_task``
     - reset_reg
     - As ``data_after_task``, then a second initiator of the port sends a
       READ. The block must open no connection to the first initiator and
       must not send DONE in the second initiator's connection before it
       should (interface specification, Address frames and connections).
     - fails
   * - ``data_frame_break``
     - purge
     - A DATA frame cut by BREAK after its six header dwords and 0 to 4
       payload dwords ends its WRITE with CHECK CONDITION B/47/03.
     - fails
   * - ``abort_into_held_slot``
     - purge
     - ABORT TASK SET, HARD_RESET or PHY loss timed so that the purge walk
       reaches a WRITE's tag as it moves into a held slot. The WRITE is never
       issued under a freed tag.
     - fails
   * - ``short_task``
     - crc_error
     - TASK frames of every length from dword 0 to dword 14 and past it
       (Short TASK frames, below).
     - passes
   * - ``xfer_rdy_after_task``
     - crc_error
     - Eight one-block WRITEs with their data held back, four open for data
       and four waiting for a slot, then ABORT TASK SET and, in a second
       round, I_T NEXUS RESET. No frame of an aborted WRITE may start after
       the response.
     - fails
   * - ``read_response_order``
     - read_stall
     - Two READs of two initiators on port 0 with their beats offered mixed
       and credit held until the FTL completes the first. Each RESPONSE comes
       after all of its READ's data.
     - fails
   * - ``data_at_slot_release``
     - read_stall
     - A WRITE's first DATA frame arrives 4 to 16 cycles after the port's
       previous one, so that its dword 4 meets the release of that frame's
       burst slot. Its payload reaches ``bm_wr`` and the WRITE completes.
     - fails
   * - ``response_park_hold``
     - credit_hold
     - Three WRITEs of port 0 complete after the initiator has spent its
       credit, while a READ's data fill port 0's transmit buffer. Four READs
       of port 1 that overlap nothing must each be issued within the hazard
       check's bound and answered.
     - fails
   * - ``break_answer``
     - registers
     - Seven BREAKs while closed are each answered, a BREAK while closed after
       one in a connection is answered, and the initiator's BREAK that
       answers the block's time-out BREAK is not.
     - fails
   * - ``short_command``
     - registers
     - COMMAND frames ending at dword 0 to 3 get no answer, and ones ending at
       dword 4 or 5 get invalid field in CDB with their own initiator tag.
     - fails

Three results on release 2.0's RTL need a word more:

- The credit_hold run itself fails there first, at its beat-to-SOF check
  (7 cycles against 6). ``response_park_hold`` was therefore judged once with
  that check printed as a note and once after the reset_reg run, and both
  times it failed its own hazard bound (a port-1 READ not issued 353 and 321
  cycles after its COMMAND frame).
- ``open_after_task`` stops at the same late DATA frame as
  ``data_after_task``, so its connection checks are not reached there.
- ``short_task`` passes on release 2.0's RTL and fails on release 1.1's. There
  it stops in its first step, at the frame that ends at dword 1 and follows
  the second ABORT TASK SET on port 0: ``ABORT for cmd 32 READ port 0 init 3
  itag 0400 ... which had no cause to be aborted``.

Short TASK frames
~~~~~~~~~~~~~~~~~

The reference model drops a TASK frame that ends before dword 4 without an
answer, answers one that ends at dword 4 to 11 with response code 02 (invalid
frame), and lets neither abort anything. The ``short_task`` case runs these
steps on port 0 and then on port 1, and ends with three block resets. A frame
that ends past dword 12 is a full frame followed by more dwords with a good
CRC.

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
and after the resets. Two mutants made by hand on the first functional ECO's
RTL, the purge without the length check and the answer without code 02, were
each caught by the case.

What the cases leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The reference model accepts a GOOD RESPONSE at any time for a completion
  taken before ``rst_cmd_n``, so only the cases' own checks catch a late GOOD.
- ``completion_before_walk`` shows the fault only while credit comes back
  before the walk reaches the WRITE's tag, about 130 cycles after the reset.
- ``data_after_task`` and ``open_after_task`` hold the frames back with a
  1,200-cycle ACK delay, and ``response_park_hold`` completes the WRITEs 600
  cycles after the credit is spent, because an earlier completion let a frame
  drain. None of them follows the traffic in which the faults were first
  seen.
- A DATA frame that started before the task management response and is sent
  again after a NAK or BREAK is not dropped, by design, and no case sends
  one.
- While a port's RESPONSEs cannot leave, the router gives the third one back
  again and again, and each pass takes the route channel and ``bm_rd_room``
  for a cycle. What that costs the other port was not measured.
- ``abort_into_held_slot`` leaves out the FTL waiting for data that never
  comes and the freed tag given to a new command, which a block reset ends
  first.
- ``short_command`` leaves out a frame ending at dword 0, which release 2.0
  already answered correctly.
- ``data_frame_break`` leaves out a cut before the header is complete.
- ``late_ack`` logs a missing BREAK for d above 8192 but does not fail it.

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
  credit and no frame started, and never while an answer of the partner is
  still on its way to the block.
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
workload run printed 0 in run 093.

The only waits outside the windows are in the prologue, where each partner
holds the data of its first WRITE until the XFER_RDY arrives. That wait is the
block's command latency and not a throughput loss, so it is printed on its own
as ``FIGURE first_xfer_rdy_cycles``, the larger of the two ports, with no
goal. In run 093 port 0 waited 51 cycles and port 1 waited 63, because the
intake takes port 1's COMMAND frame one command later. The run also prints the
time from each first WRITE's COMMAND frame to its descriptor (30 and 42
cycles in run 093) and to the end of its XFER_RDY (53 and 65 cycles).

The credit_hold run shows that the count works. While ``bm_wr_ready`` is held
low, port 1's partner holds write data and waits for credit, and ``FIGURE
credit_hold_stall_cycles`` counts those waits in port 1's receive window. It
read 1242 in run 093, and the run fails if it reads 0.

Race cases
----------

The race cases of the implementation plan's Open points stand at the end of
six runs, one case in each run, because the first mismatch stops a run. Each
was checked in a trace of its run to reach its race. All six fail on the RTL
of commit cff2252, with these first mismatches.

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

The link loss with rejection entries waiting (purge) fails on the RTL before
commit 00635d9. There the intake's fifth rejection enters the emptied queue
four cycles after the loss, and a RESPONSE (initiator tag 0608) for a COMMAND
frame received before the loss goes out about 1,400 cycles later.

The reference model still owes a CHECK CONDITION to a tag aborted by
``rst_cmd_n`` or a CRC error after its port is reset or its nexus is lost.
The cases take such a command out of the model's wait and check themselves
that no RESPONSE comes.

Results
-------

Run 093 ran sign-off's bench, coverage and mutants checks on release 3.0's
RTL and testbench. Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result in run 093
   * - bench
     - 15 of 15 items, every run with its directed cases
   * - coverage, lines
     - 99.38% (2565 of 2581)
   * - coverage, branches
     - 98.88% (1063 of 1075)
   * - mutants, all modules
     - 29 of 30 caught
   * - mutants, control logic
     - 18 of 20 caught

Coverage counts three exclusions, whose reasons stand in the sign-off
configuration. They leave out 5 of 1353 points. The mutants check set aside
mutants 18, 25 and 26 of its draw by its own rule, without proof, and drew
others in their place. Each changes only a RAM's idle pins, unused reads or
order of words, or scan mode. The check also proved two control mutants
equivalent and drew others in their place:

- ``u_rx_dispatch1.cdb_length_bad`` stuck at 0 on the LUN load at dword 6
  (mutant 92). The register is read only in the cycle that ends a COMMAND
  frame, and only matters when the frame reached dword 12, because a shorter
  frame is bad whatever the register holds. Such a frame passed dword 8, where
  the register is loaded from the frame's own additional CDB length, so the
  value loaded at dword 6 is always overwritten before it is read. A TASK
  frame never reads it.
- ``u_link1.normal_close`` stuck at 0 as the condition that sets
  ``conn_state`` to closed, in the logic of ``conn_timer`` (mutant 107).

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive in run 093, numbered as in its draw. Mutant 10 is argued
equivalent at the ports and was proved so on release 2.0's RTL. Mutants 98 and
99 are argued only, and no proof of them has been run.

- ``u_rx_dispatch1.cmd_tmf_function[3]`` stuck at 1 on the LUN load at
  dword 6 (mutant 10) is equivalent at the ports. A TASK frame whose payload
  is short of seven dwords is answered with code ``02`` and purges nothing
  whatever the register holds, and a full frame loads the register from its
  own dword 8 before the intake reads it. A sequential proof over port 1's
  dispatcher and the intake settled it on release 2.0's RTL. Two copies of
  that pair, one with the mutant, share every input (port 0's command, the
  purge handshakes, the nexus lookup and the router's readies are free), with
  both resets applied at the first step and free afterwards, ``scan_en`` and
  ``test_mode`` at 0, and the kit's clock gate modelled as its latch and AND.
  k-induction at depth 4 proved that every output of the pair is equal in
  both copies, helped by 98 assertions of equal registers and 7 of where the
  copies may differ, each proved too. The same setup on release 1.1's RTL,
  with the search narrowed to a quiet port 0, no reset after the first step
  and the purge's answer held back, failed at clk_link cycle 23: a TASK frame
  ended with a CRC error at dword 8 and left function ``04``, the next TASK
  frame ended at dword 6, and only the copy without the mutant asked for a
  purge. The proof ran once by hand and is not among the project's scripts,
  and it has not been run on release 3.0's RTL. Release 3.0's dispatcher
  changes the DATA frame path and also drops a COMMAND frame that ends before
  dword 4, and keeps the TASK frame's function load and length check as they
  were, so the argument still holds. That the dispatcher's function output
  has no reader besides the intake was read in the top level, not proved.
- ``u_cmd_intake.cmd0_ready`` without reset (mutant 98) changes only the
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
  command is answered, either after the reset or as aborted by it. With this
  mutant every run passed in run 093's mutants check.
- ``u_link1.rx_frame_count`` without reset (mutant 99) is equivalent at the
  ports. Every use of the count is qualified by ``rx_frame_open`` or
  ``rx_frame_store``, which ``rst_link_n`` clears. The only step that sets
  them, on SOF or SOAF, loads the count with 0 in the same cycle, so the value
  kept through a reset is never read.

Known misses
------------

These are known and not yet tested or mended:

- With read data still flowing on port 0 across a HARD_RESET of port 1 and
  ``rst_cmd_n``, one exploratory run reported ``DATA of cmd 74 READ port 0
  ... tag 5 wrong at offset 32``. It was not chased, and the directed cases
  hold read data back to stay clear of it.
- A CRC-error abort that a dispatcher hands over just before ``rst_cmd_n``
  is forgotten on release 3.0's RTL, so the tag answers CHECK CONDITION
  with the command-domain reset's sense in place of the CRC error's.
- A READ aborted by a host reset while it is with the FTL is freed at
  ABORT_DONE, and its DATA frames that have not started by then must not be
  sent. The RTL keeps the tag's abort mark until the tag is allocated again
  to drop them, and ``data_after_task`` tests only one such timing.
- The reference model expects a tag's release at ABORT_DONE when a TASK
  frame arrives before the completion and the walk comes after it, and then
  reports a reused tag as still held. The ``tag_release`` case frees the tag
  in the model itself. The model's 96-cycle allowance for a command reset
  before issue gives the same false report.
- The unit bench of the command domain (``tests/unit/cmd``) does not drive
  the ports added to ``tag_state`` and ``ftl_port`` in release 3.0, so it
  serves release 2.0's RTL only. On release 3.0's RTL it builds and fails:
  seed 1 reported 35 failures (the first, ``[flush] traffic drained within
  2000 cycles``, with commands done and answered but their tags still in
  use), and it was stopped there. It is run by hand (``tests/unit/cmd/run.sh``),
  not by ``make unit`` or CI.

These hold on release 3.0's RTL and are not mended. ``aborted_read_data``
keeps clear of the first two timings:

- When the FTL answers the ABORT at once (``+abort_wait=0``), read beats that
  were staged before the abort are written as a new DATA frame after the tag
  is freed, so the transmit buffer no longer sees the tag as aborted, and the
  frame leaves about 84 cycles after the ABORT_DONE.
- The transmit buffer looks up only the record at its send position, so DATA
  frames of an aborted READ queued behind another unsent frame reach the send
  position after the ABORT_DONE. The abort mark kept until the tag is
  allocated again covers them too, but no case runs this timing or the
  ``+abort_wait=0`` one above.
- In a trial of ``aborted_read_data`` the reference model expected no
  RESPONSE for a READ of transfer length 0 queued ahead of the task
  management response, which the interface specification allows to go out.

What the testbench does not check yet: R_RDY timing against the dwords that
have actually left the receive buffer (only the partner's dword index is
checked), scan and ``test_mode``.

The runs' own sequences leave a TASK frame's LUN unset, and only the directed
cases set it to 0. It reads 0 in the two-state simulation that sign-off runs,
but X in a four-state simulator, where the ACK of such a frame is then X. The
testbench is locked as released, so this stays.

The interface specification does not say whether a DATA frame of a READ that
is still being sent when an ABORT TASK SET aborts the READ may be finished
after the tag's ABORT_DONE. The reference model says that it may not. The
``short_task`` case waits for a READ's data before its ABORT TASK SET, as the
tags run does, so neither answer is tested.

The command's additional CDB length has a fixed value in the testbench. The
gate-level check fills the bench's uninitialised variables from random and
all-ones starts, and with that field filled, 20 of 24 gate-level runs sent
COMMAND frames that the block rightly rejected. From an all-ones start the
RTL's assertion ``cmd_intake.one_port_at_a_time`` fires at 7 ns, before reset
has acted, because its ready registers start at 1. The bench starts the RTL
from zeros and the netlists carry no assertions, so no sign-off run sees it.
