Gunnera-SAS interface specification
===================================

Gunnera-SAS terminates two SAS ports as an SSP target. Each port receives
commands and write data from initiators and sends XFER_RDY, read data and
RESPONSE frames back on the port that carried the command. Commands are turned
into 128-bit descriptors for the FTL processor, write and read data move over
64-bit streams to and from the buffer manager, and a register port on the
management bus holds configuration, status and counters.

This document gives what is seen at the block's ports and registers. The
clocking, floorplan and sizes are in the Gunnera-SAS implementation plan.

Ports
-----

Every port is synchronous to one clock. ``clk_link`` is the only clock input.
``clk_cmd`` (half rate) and ``clk_reg`` (quarter rate) are made inside the
block, and ``ftl_phase`` and ``reg_phase`` show their phase at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_link``
     - in
     -
     - 75 MHz link clock
   * - ``rst_link_n``
     - in
     - async
     - block reset, active low
   * - ``rst_cmd_n``
     - in
     - async
     - command-domain reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - management-port reset, active low
   * - ``phyN_rx_data[31:0]``, ``phyN_rx_k[3:0]``
     - in
     - clk_link
     - received dword and its control-character flags, one every cycle
   * - ``phyN_ready``
     - in
     - clk_link
     - the PHY has a link (N is 0 or 1)
   * - ``phyN_tx_data[31:0]``, ``phyN_tx_k[3:0]``
     - out
     - clk_link
     - transmitted dword and flags, one every cycle
   * - ``bm_wr_valid``, ``bm_wr_ready``, ``bm_wr_data[63:0]``, ``bm_wr_tag[7:0]``
     - out/in
     - clk_link
     - write-data stream to the buffer manager
   * - ``bm_rd_valid``, ``bm_rd_ready``, ``bm_rd_data[63:0]``, ``bm_rd_tag[7:0]``
     - in/out
     - clk_link
     - read-data stream from the buffer manager
   * - ``bm_rd_room[1:0]``
     - out
     - clk_link
     - per port, read beats for that port may be offered
   * - ``pt_in[143:0]``, ``pt_out[143:0]``
     - in, out
     - clk_link
     - pass-through bus, ``pt_out`` equals ``pt_in`` two cycles earlier
   * - ``ftl_desc_valid``, ``ftl_desc_ready``, ``ftl_desc[127:0]``
     - out/in
     - clk_cmd
     - descriptors to the FTL processor
   * - ``ftl_cpl_valid``, ``ftl_cpl_ready``, ``ftl_cpl[31:0]``
     - in/out
     - clk_cmd
     - completions from the FTL processor
   * - ``ftl_phase``
     - out
     - clk_cmd
     - toggles on every rising edge of clk_cmd
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - clk_reg
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - clk_reg
     - register acknowledge and read data
   * - ``reg_irq``
     - out
     - clk_reg
     - interrupt, high while an enabled status bit is set
   * - ``reg_phase``
     - out
     - clk_reg
     - toggles on every rising edge of clk_reg
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - clk_link
     - scan controls, 0 in functional mode
   * - ``scan_out[7:0]``
     - out
     - clk_link
     - scan chain outputs

A valid/ready stream moves one item in each cycle of its clock in which both
valid and ready are high. A source holds valid and its data until the item
moves. Each clk_cmd cycle spans two clk_link cycles and each clk_reg cycle
four, and every clk_cmd and clk_reg rising edge coincides with a clk_link
rising edge. In functional mode ``test_mode`` and ``scan_en`` must be 0.

Resets
------

All three resets are asserted low. ``rst_link_n`` is the block reset. It acts
at once and is released on clk_link, it stops clk_cmd and clk_reg, and it holds
both divided domains in reset. ``rst_cmd_n`` and ``rst_reg_n`` are taken
through two clk_cmd or clk_reg flops, so they act two cycles of their clock
after the pin changes, in both directions.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_link_n``
     - Everything is cleared: connections, frame buffers, tags, nexus table,
       configuration and counters. After release the block sends one FLUSH
       descriptor before any other, and until the FTL answers it with
       FLUSH_DONE it drops every other completion, accepts and drops every
       ``bm_rd`` beat (``bm_rd_room`` stays 0), and allocates no tag, so
       COMMAND frames wait in the receive buffer.
   * - ``rst_cmd_n``
     - The command domain's queues, hazard state and FTL port are cleared.
       Tag ownership, the nexus table and the configuration are kept. When
       the reset ends, every allocated tag is aborted with cause
       command-domain reset (see Aborts). Until that abort has passed every
       tag, no GOOD or MEDIUM ERROR RESPONSE starts on either port, and the
       frames queued behind one wait, so a command whose completion was taken
       before the reset but whose RESPONSE had not started answers CHECK
       CONDITION. Links stay up and keep receiving.
   * - ``rst_reg_n``
     - The register port and the interrupt status and enable are cleared.
       Configuration registers and counters are kept.

While a domain is in reset no port that it serves accepts a transfer: in
clk_link reset every ready and valid output is 0 and ``phyN_tx_*`` are 0. In
command-domain reset ``ftl_desc_valid`` and ``ftl_cpl_ready`` are 0 and command
frames wait. In register-domain reset ``reg_ack`` is 0. A register access that
needs the command domain (nexus table, command counters) is not acknowledged
while that domain is in reset, and is acknowledged after it.

Link layer
----------

Dword format
~~~~~~~~~~~~

``data[31:24]`` is the first character on the line and ``k[3]`` flags it. A
primitive is a dword with ``k`` equal to ``4'b1000``, ``data[31:24]`` equal to
``8'hBC`` (K28.5), ``data[23:16]`` its code below, and ``data[15:0]`` zero. Any
other dword with a ``k`` bit set is ignored. A dword with ``k`` zero is a data
dword.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Primitive
     - Code
     - Use
   * - IDLE
     - ``8'h01``
     - sent when there is nothing else to send
   * - ALIGN
     - ``8'h02``
     - clock-skew management, ignored on receive
   * - SOF, EOF
     - ``8'h10``, ``8'h11``
     - start and end of an SSP frame
   * - SOAF, EOAF
     - ``8'h12``, ``8'h13``
     - start and end of an address frame
   * - ACK, NAK
     - ``8'h20``, ``8'h21``
     - a received frame was good, or failed its CRC
   * - R_RDY
     - ``8'h22``
     - credit for one frame
   * - CREDIT_BLOCKED
     - ``8'h23``
     - no more credit will be given in this connection
   * - OPEN_ACCEPT, OPEN_REJECT
     - ``8'h30``, ``8'h31``
     - answers to an OPEN address frame
   * - DONE, CLOSE
     - ``8'h32``, ``8'h33``
     - connection close
   * - BREAK
     - ``8'h34``
     - connection abandoned
   * - HARD_RESET
     - ``8'h35``
     - port hard reset

Note that these codes are the block's own. The PHY adaptation outside the block
maps them to the characters of the SAS standard.

Scrambling and CRC
~~~~~~~~~~~~~~~~~~

Every data dword between SOF and EOF, and between SOAF and EOAF, is scrambled,
the CRC dword included. The scrambler restarts at each SOF and SOAF, and
primitives inside a frame do not advance it. The CRC covers the frame's dwords
before scrambling, and the CRC dword is the inverted result. Both are defined
by these functions, applied to dwords in line order:

.. code-block:: systemverilog

   // one dword of scrambler: returns {next state, mask}
   function automatic logic [47:0] scramble_step(input logic [15:0] state);
     logic [15:0] s;
     logic [31:0] mask;
     s = state;
     for (int i = 0; i < 32; i++) begin
       mask[i] = s[15];
       s = {s[14:0], s[15] ^ s[14] ^ s[12] ^ s[3]};
     end
     return {s, mask};
   endfunction

   // one dword of CRC-32, data[31] first
   function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
     logic feedback;
     for (int i = 31; i >= 0; i--) begin
       feedback = crc[31] ^ data[i];
       crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
     end
     return crc;
   endfunction

The scrambler state is ``16'hFFFF`` at SOF or SOAF, and the line dword is
``dword ^ mask``. The CRC starts at ``32'hFFFF_FFFF`` and the frame's last data
dword is ``~crc`` after all earlier dwords.

Transmit rules
~~~~~~~~~~~~~~

A port sends one dword every cycle. Outside a frame, with nothing to send, it
sends IDLE. Any 2048 consecutive dwords that it sends hold two ALIGNs in a row,
inside frames too. ACK, NAK and R_RDY are sent as soon as they are due, and may
stand between two data dwords of an SSP frame being sent. OPEN_ACCEPT and
OPEN_REJECT never stand inside a frame being sent, and R_RDY never stands
inside an address frame. A frame that the block sends never has an IDLE inside
it.

Address frames and connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An OPEN address frame is SOAF, seven data dwords, the CRC dword and EOAF:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Dword
     - Contents
   * - 0
     - ``[31:24]`` frame type ``8'h01`` (OPEN), ``[23:16]`` protocol ``8'h01``
       (SSP), ``[15:0]`` ignored
   * - 1, 2
     - destination SAS address, bits 63:32 then 31:0
   * - 3, 4
     - source SAS address, bits 63:32 then 31:0
   * - 5, 6
     - ignored (sent as 0)

A port answers a good OPEN with OPEN_ACCEPT when the port is enabled, the
protocol is SSP and the destination equals the port's SAS address register, and
with OPEN_REJECT otherwise. Either answer is sent within 16 cycles of EOAF. An
address frame with a bad CRC or another frame type gets no answer. The
connection is open from the OPEN_ACCEPT.

A port with a frame to send and no connection to that frame's initiator opens
one with an OPEN address frame whose destination is the initiator's SAS address
from the nexus table and whose source is the port's SAS address. It waits up to
1024 cycles for OPEN_ACCEPT. On OPEN_REJECT or no answer it tries again 256
cycles later. The 1024 cycles run from the EOAF at the PHY output to the
OPEN_ACCEPT at the PHY input. When an OPEN arrives while the port's own OPEN is
being sent or is waiting for its answer, the port drops its own, handles the
arriving one as above, and tries again after that connection closes. An OPEN
address frame that the port has started is always finished with its CRC dword
and EOAF before the answer, so the answer goes out 3 cycles after the arriving
EOAF or in the cycle after the port's own EOAF, whichever is later, and no
dword of the dropped OPEN is sent inside the connection.

Inside a connection both sides start with no credit. The block sends R_RDY
when its receive buffer has room for a maximum-size frame beyond what the frame
being received can still bring, which is about 20 dwords into a maximum-size
frame, and at most one R_RDY for each received frame plus one at connection
open. It starts a frame only while it holds credit, and each SOF uses one.
CREDIT_BLOCKED is accepted and changes nothing.

Each received frame is answered by exactly one ACK (CRC good) or NAK (CRC bad,
the frame ran past 263 dwords, or a COMMAND or TASK frame ran past 14 dwords
with its CRC), sent within 16 cycles of its EOF. A COMMAND or TASK frame is
stored up to its 14th dword and the rest is dropped, so credit for the next
frame can be sent as soon as its first header dword has arrived. A NAKed
frame is dropped. When the block receives NAK for a frame that it sent, it
sends that frame and every later unacknowledged frame again, in order, in this
connection. A frame stays in the transmit buffer until it is acknowledged.

The block sends DONE when it has no more frames for this connection's
initiator, every frame that it sent has been acknowledged, every frame that it
received has been answered, and one of these holds: the initiator has sent
DONE, a frame for another initiator is waiting, or no frame has started in
either direction for 1024 cycles. It keeps an idle connection open that long
because the initiator's next command, and the XFER_RDY and read data that
follow it, would otherwise wait for a new connection. It sends no frame after
DONE. After the block's DONE, the initiator may send frames until its own
DONE, and the block gives credit for them, even if its DONE went out before
any R_RDY. When the block has sent DONE and received DONE it sends CLOSE, and
the connection is closed when CLOSE has been sent and received.

A received BREAK closes the connection at once. The block drops a frame being
received and sends its unacknowledged frames again in a later connection.
Frames that were acknowledged are not sent again, so a frame sent again can
reach the initiator after later frames of the same command, and the initiator
places read data by their data offset. If a sent frame waits 8192 cycles for
its ACK or NAK, the block sends BREAK and closes in the same way. These cycles
are counted from the frame's EOF at the PHY output, or from the previous ACK or
NAK at the PHY input if that came later, to the ACK or NAK at the PHY input.

A received BREAK is answered with BREAK, in a connection or not, unless it
answers one that the block sent on its answer time-out. The first BREAK
received after the block's own, before another connection opens, is taken as
that answer.

A DATA frame that a BREAK, received or sent, cuts short after its six-dword
header ends its write as a CRC error does (Buffer manager, Write data). One cut
before the end of its header ends nothing, and its write still waits for that
data. A HARD_RESET that cuts a DATA frame aborts its write with the port's
other commands, so the write gets no RESPONSE (Hard reset and loss).

Hard reset and loss
~~~~~~~~~~~~~~~~~~~

A HARD_RESET received on a port, or ``phyN_ready`` falling, resets that port:
its connection ends without a primitive, its frame buffers and rejection queue
are emptied, and every tag that the port holds is aborted with cause host reset.

The reset acts on the port's link layer 2 cycles after the HARD_RESET, or the
low ``phyN_ready``, is at the pins, and empties the port's transmit buffer one
cycle later. Up to 2 cycles after the pins the port may still send a dword
that it chose before the reset, such as an OPEN_ACCEPT, an OPEN_REJECT or a
BREAK. After a HARD_RESET it may also send, 3 cycles after the pins, the SOAF
of an OPEN for a frame that the reset removes. A connection that such an OPEN
opens carries no frame from before the reset.

When a port has not managed to open a connection to one initiator for
``NEXUS_LOSS_TIME`` units of 1024 clk_link cycles, that initiator's nexus is
lost. The time counts from the end of the port's first failed OPEN to that
initiator, which is its OPEN_REJECT, a BREAK, or the end of its 1024-cycle
wait. The loss is declared only between OPEN attempts and outside a
connection, and a ``NEXUS_LOSS_TIME`` of 0 declares it right after the first
failed OPEN. Every frame queued for the initiator is then dropped, its
rejection entries are dropped, and its tags are aborted with cause host reset.
The nexus entry is freed once its tags are aborted.

SSP frames
----------

Header
~~~~~~

Every SSP frame has a six-dword header.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Dword
     - Contents
   * - 0
     - ``[31:24]`` frame type, ``[23:0]`` hashed destination SAS address
   * - 1
     - ``[23:0]`` hashed source SAS address
   * - 2, 3
     - 0 when sent, ignored on receive
   * - 4
     - ``[31:16]`` initiator tag, ``[15:0]`` target port transfer tag
   * - 5
     - data offset in bytes

Frame types are DATA ``8'h01``, XFER_RDY ``8'h05``, COMMAND ``8'h06``,
RESPONSE ``8'h07`` and TASK ``8'h16``. Frames that the block sends carry the
initiator's hashed address, taken from that initiator's last COMMAND or TASK
frame, in dword 0, and the port's ``HASHED_ADDRESS`` register in dword 1. Their
target port transfer tag is the block's tag in bits 7:0 with bits 15:8 zero,
and it is 16'hFFFF in a RESPONSE to a command that got no tag.

Frames that the block receives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A COMMAND frame has a seven-dword payload. The LUN is byte 1 of the payload
(dword 6, bits 23:16). The CDB is payload bytes 12 to 27 (dwords 9 to 12, byte
12 in bits 31:24 of dword 9). A COMMAND frame that ends at dword 4 to 11, and
one whose additional CDB length (payload byte 11, bits 7:2) is not 0, is
answered with CHECK CONDITION, invalid field in CDB. A COMMAND frame that ends
before dword 4 is dropped without an answer, as a TASK frame of that length is,
because it has not carried an initiator tag.

.. list-table:: CDB decoding
   :header-rows: 1
   :widths: 22 18 30 30

   * - Command
     - Opcode
     - Logical block address
     - Transfer length (blocks)
   * - READ(6), WRITE(6)
     - ``08``, ``0A``
     - byte 1 bits 4:0, bytes 2, 3
     - byte 4, 0 means 256
   * - READ(10), WRITE(10)
     - ``28``, ``2A``
     - bytes 2 to 5
     - bytes 7, 8
   * - READ(12), WRITE(12)
     - ``A8``, ``AA``
     - bytes 2 to 5
     - bytes 6 to 9
   * - READ(16), WRITE(16)
     - ``88``, ``8A``
     - bytes 2 to 9
     - bytes 10 to 13

Multi-byte fields are big-endian. A block is 512 bytes. A command with another
opcode is answered with CHECK CONDITION, invalid command operation code. A
transfer length of 0 is answered with GOOD at once, and no descriptor is sent.
A command whose last block lies beyond block ``2**40 - 1`` is answered with
CHECK CONDITION, LBA out of range, and one with a transfer length above
``2**24 - 2`` with invalid field in CDB. None of these uses a tag.

When a command fails more than one check, the first check that it fails in
this order decides its answer:

.. list-table:: Order of the command checks
   :header-rows: 1
   :widths: 8 52 40

   * - Order
     - Check
     - Answer
   * - 1
     - no nexus entry for the initiator and none free
     - TASK SET FULL
   * - 2
     - frame ends at dword 4 to 11, or additional CDB length not 0
     - invalid field in CDB
   * - 3
     - opcode not in the table above
     - invalid command operation code
   * - 4
     - transfer length 0
     - GOOD
   * - 5
     - transfer length above ``2**24 - 2``
     - invalid field in CDB
   * - 6
     - last block beyond ``2**40 - 1``
     - LBA out of range
   * - 7
     - no tag free
     - TASK SET FULL

A TASK frame has a seven-dword payload with the task management function in
payload byte 10 (dword 8, bits 15:8) and the tag of the task to be managed in
payload bytes 12 and 13 (dword 9, bits 31:16).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Function
     - Code
     - Action
   * - ABORT TASK SET, CLEAR TASK SET, I_T NEXUS RESET
     - ``02``, ``04``, ``10``
     - aborts every command of this nexus with cause host reset; answered with
       function complete
   * - any other, ABORT TASK included
     -
     - answered with function not supported

ABORT TASK is not supported, because the command domain keeps no initiator
tag for each tag. An initiator can abort the task set instead.

The response to ABORT TASK SET, CLEAR TASK SET or I_T NEXUS RESET is queued
once every command of the nexus has been aborted, and it waits for the read
data of the nexus already staged for the port and for any RESPONSE that the
router has already taken. Answers queued ahead of it may still go out before
it, but nothing of a command that it aborted (XFER_RDY, DATA frame or
RESPONSE) follows it, and the block opens no connection for such a command
after it.

A TASK frame that reached dword 4 but whose payload is shorter than seven
dwords (28 bytes) is answered with a task management response whose response
code is ``02`` (invalid frame), and it aborts nothing, whatever its function
byte holds. This is the customary
SSP answer to a TASK information unit of the wrong length. A frame that ends
before dword 8 carries no function at all, and one that ends at dword 8 to 11
carries a function byte in a frame that the initiator did not send whole.
The response is built like any other task management response: it goes to the
frame's initiator on the port that carried the frame, with the initiator tag of
dword 4 and target port transfer tag ``16'hFFFF``. The frame itself is
acknowledged by the link layer like any frame with a good CRC. A TASK frame
that runs past dword 12 is NAKed by the link layer and dropped (Connections),
so it is never answered and aborts nothing.

.. list-table:: TASK frames by length
   :header-rows: 1
   :widths: 24 46 30

   * - Last dword of the frame
     - Answer
     - Commands aborted
   * - 0 to 3
     - none, the frame is dropped
     - none
   * - 4, 5 (header only), 6, 7
     - response code ``02``
     - none
   * - 8 to 11
     - response code ``02``
     - none
   * - 12 (seven-dword payload)
     - ``00`` or ``04`` by function, as in the table above
     - the nexus's, for ``02``, ``04`` and ``10``
   * - 13 and later
     - none, the link layer NAKs the frame
     - none

This holds on either port and in every state of the port. A TASK frame that
arrives while its port's rejection queue is full waits, like a COMMAND frame,
at its first dword until an entry is free, and is then answered or dropped as
above. A dropped frame takes no entry. A
frame that arrives after its port's hard reset or loss is answered as above,
and one that arrived before it is never answered (Aborts). A short frame
never changes the answer to a later full TASK frame, because a full frame
always loads its own function byte.

A TASK frame that ends before dword 4 is dropped without an answer, because it
has not carried the initiator tag that a response would need. It is
acknowledged like any frame with a good CRC, and it changes nothing else: the
hashed address that later frames to its initiator carry still comes from that
initiator's last COMMAND or TASK frame that was not dropped.

A DATA frame is accepted when its target port transfer tag names a WRITE tag of
this port for which an XFER_RDY is open, its initiator tag matches, and its data
offset is the next byte expected. Its payload then goes to ``bm_wr`` as it
arrives. Any other DATA frame is acknowledged and its payload dropped. DATA
frames of an aborted tag are dropped too.

Frames that the block sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An XFER_RDY frame has a three-dword payload: the requested offset in bytes,
the write data length in bytes, and 0. For each issued WRITE the block sends
XFER_RDY for the first 128 blocks (or the whole transfer, if shorter), and the
next XFER_RDY when all data of the previous one has arrived.

A DATA frame carries read data in the order of ``bm_rd`` beats, at most 1024
bytes. The block ends a DATA frame early when the tag's next beat has not
arrived in time, and the next frame continues at the following data offset. A
frame's payload is therefore any whole number of dwords.

A RESPONSE frame has a payload of six dwords followed by sense or response data:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Payload dword
     - Contents
   * - 0, 1
     - 0
   * - 2
     - ``[15:8]`` DATAPRES (0 none, 1 response data, 2 sense data), ``[7:0]``
       status
   * - 3
     - 0
   * - 4
     - sense data length in bytes (20 or 0)
   * - 5
     - response data length in bytes (4 or 0)
   * - 6 to 10
     - sense data, fixed format: byte 0 ``70``, byte 2 sense key, byte 7
       ``0C``, byte 12 ASC, byte 13 ASCQ, other bytes 0
   * - 6
     - response data: byte 3 the response code

.. list-table:: Responses
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Case
     - Status
     - Sense key
     - ASC
     - ASCQ
   * - command done, FTL status good; transfer length 0
     - ``00``
     -
     -
     -
   * - FTL status medium error
     - ``02``
     - ``3``
     - ``11``
     - ``00``
   * - CRC error in write data
     - ``02``
     - ``B``
     - ``47``
     - ``03``
   * - aborted by a command-domain reset
     - ``02``
     - ``B``
     - ``44``
     - ``00``
   * - invalid command operation code
     - ``02``
     - ``5``
     - ``20``
     - ``00``
   * - LBA out of range
     - ``02``
     - ``5``
     - ``21``
     - ``00``
   * - invalid field in CDB
     - ``02``
     - ``5``
     - ``24``
     - ``00``
   * - no tag free
     - ``28``
     -
     -
     -

A task management response has DATAPRES 1, status 0 and response code ``00``
(function complete), ``02`` (invalid frame) or ``04`` (function not
supported).

Commands and tags
-----------------

Commands are taken in the order in which their COMMAND frames arrive. The block
does not check whether an initiator tag is already in use in its nexus, so a
COMMAND frame that an initiator sends again after a BREAK becomes a second
command. When both
ports present a command in the same clk_cmd cycle, the order is free (the
block alternates). Each accepted READ or WRITE takes the lowest-numbered free
tag of 128. When no tag is free, the command is answered with TASK SET FULL. A
tag that an abort frees while its command still waits in arrival order is
given to a new command only once that command has left the order.

An initiator is identified by its SAS address and port, and the nexus table
holds 16. A COMMAND or TASK frame from an initiator without an entry takes a
free one, whether its command gets a tag or not (a rejection, a transfer
length of 0, a task management request). The entry stays until that
initiator's nexus is lost. A command from a seventeenth initiator is answered
with TASK SET FULL in the connection that carried it, and that answer is
dropped if the connection has closed before it is sent, because the block
keeps no address to open a connection with.

A command is held back while any earlier command whose LBA range overlaps its
own, where either of the two is a WRITE, is still outstanding. A command is
outstanding from the arrival of its COMMAND frame until its FTL completion, or
its ABORT_DONE if it was aborted after issue. A later command that overlaps
nothing outstanding is issued at once, ahead of held ones. At most four
commands are held. While four are held, a command that overlaps an outstanding
one waits at the head of the arrival order, and every later command waits
behind it. Two READs never hold each other. The check takes at most one
clk_cmd cycle for each outstanding tag plus 8.

A READ or WRITE is issued by sending its descriptor to the FTL. For a WRITE,
the first XFER_RDY is queued when the FTL takes the descriptor. A port has at
most four WRITEs open for data, so the first XFER_RDY of a further WRITE waits
until one of them has all its data or is aborted, and XFER_RDYs of different
commands leave in any order. The RESPONSE is sent after the FTL's completion,
and for a READ after the tag's last DATA frame. The tag is free once its
RESPONSE frame has started on the line, or once an abort has dropped that
frame. A port whose initiator holds back credit holds at most two RESPONSEs
that wait to be sent. A further RESPONSE for that port is put back and offered
again later, so it never holds up commands or frames of the other port, and
RESPONSEs of different tags then leave in any order.

Aborts
~~~~~~

A tag is aborted with one of three causes. An aborted tag that was issued
stays outstanding, and gets an ABORT descriptor, until the FTL answers
ABORT_DONE. One that was never issued is freed at once, and its tag is given
again as Commands and tags says. A normal completion of an aborted tag sends
no RESPONSE.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cause
     - Never issued
     - Issued
   * - host reset (HARD_RESET, loss, nexus loss, task management)
     - freed, no RESPONSE
     - no RESPONSE, freed at ABORT_DONE
   * - command-domain reset
     - RESPONSE CHECK CONDITION at once, freed
     - RESPONSE CHECK CONDITION at ABORT_DONE, freed
   * - CRC error in write data
     - not possible
     - RESPONSE CHECK CONDITION at ABORT_DONE, freed

A tag aborted twice keeps its first cause, but for one case. A HARD_RESET,
loss, nexus loss or task management function that reaches a tag already
aborted by a command-domain reset or a CRC error turns its cause into host
reset, so it sends no RESPONSE after all. After a HARD_RESET, loss or nexus
loss the initiator that would receive it is gone and its nexus entry may
already serve another initiator, and after task management the initiator has
been told that the command is over. Such a tag is freed at its ABORT_DONE, or
at once if its RESPONSE was already due. A RESPONSE that a tag still owes is
dropped once the tag's own port has been reset by HARD_RESET or loss since the
command arrived, for the same reason.

What is left of an aborted command is dropped, also after its tag has been
freed, until the tag is given to a new command: an XFER_RDY that waits for one
of the port's four WRITE slots, DATA frames and RESPONSEs that wait in the
transmit buffer, and ``bm_rd`` beats, which are accepted and dropped.

A tag whose FTL completion has been taken is no longer with the FTL, even while
its GOOD RESPONSE or read data are still to be sent. An abort then gets no ABORT
descriptor. Host reset frees the tag without a RESPONSE, a command-domain reset
answers CHECK CONDITION at once, and a CRC error in write data answers with its
own RESPONSE.

A command whose COMMAND frame arrived before a HARD_RESET or loss of its port,
or before the loss of its nexus, is never answered after that event, whether it
was allocated a tag or would have been rejected. This holds also for a frame
that reaches the command intake in the same clk_cmd cycle as the reset, and for
a rejection written into its queue in the cycle of its nexus loss.

Rejection queues
~~~~~~~~~~~~~~~~

Responses that need no tag (TASK SET FULL, the CDB checks, transfer length 0,
and task management responses) go through a queue of four entries for each
port. A port stops taking COMMAND and TASK frames while its own queue is full,
so it never holds up the other port. A port's queue is emptied by that port's
hard reset or loss, and an initiator's entries are dropped on its nexus loss,
including an entry that the command domain still holds while the queue is full
and a frame that is being written into the transmit buffer at that moment.

Buffer manager
--------------

Write data
~~~~~~~~~~

Write payload leaves on ``bm_wr`` in order for each tag, two dwords a beat
with the lower offset in ``bm_wr_data[63:32]``. Beats of the two ports
interleave. A tag's last beat holds the transfer's last dword, and a transfer
is a whole number of blocks, so every beat is full. When an accepted DATA
frame is NAKed, or is cut short by BREAK after its header (Address frames and
connections), the beats already sent stay sent, and the command ends with the
CRC-error response.

Read data
~~~~~~~~~

The buffer manager offers read data on ``bm_rd`` in order for each tag, two
dwords a beat with the lower offset in ``bm_rd_data[63:32]``. It learns each
tag's port from the descriptor. It may offer a beat for port P only in a cycle
in which ``bm_rd_room[P]`` is high, and it must offer at most one beat for each
port in any two consecutive cycles. While room is high for a beat's port,
``bm_rd_ready`` is high for it. ``bm_rd_room[P]`` is high while the port's
staging and free transmit-buffer space can take at least 8 more beats, which
covers the round trip, so a port whose initiator holds back credit never holds
up the other port.

A beat of another tag than the port's previous beat starts a new DATA frame,
with its own six header dwords and CRC. A port therefore carries one dword per
clk_link cycle only on runs of one tag's beats. Beats that alternate between
tags give a frame of two payload dwords each, eleven dwords on the line with
its SOF, header, CRC and EOF, and with two initiators on the port each frame
also needs a connection of its own.

During the flush after a link reset the buffer manager may still offer beats
from before the reset, whatever ``bm_rd_room`` shows. The block accepts and
drops every beat until FLUSH_DONE, and ``bm_rd_room`` stays 0.

Pass-through
~~~~~~~~~~~~

``pt_out`` equals ``pt_in`` as it was two clk_link cycles earlier. Its value in
the first two cycles after power-up is not defined.

FTL port
--------

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 127:124
     - kind: 0 READ, 1 WRITE, 2 ABORT, 3 FLUSH
   * - 123:120
     - 0
   * - 119:112
     - tag
   * - 111:104
     - LUN
   * - 103:100
     - nexus entry
   * - 99
     - port
   * - 98:96
     - 0
   * - 95:56
     - first logical block address
   * - 55:32
     - transfer length in blocks
   * - 31:0
     - 0

An ABORT descriptor carries the tag, LUN, nexus entry and port of its command, and 0 in the address and length fields. A FLUSH
descriptor carries only its kind. The FTL answers each READ or WRITE with one
completion, each ABORT with exactly one ABORT_DONE that comes after any normal
completion of that tag, and each FLUSH with one FLUSH_DONE once neither it nor
the buffer manager holds a tag from before the link reset. The FTL completes a
READ only after its last ``bm_rd`` beat has moved, and a WRITE only after its
last ``bm_wr`` beat has moved.

Completions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:28
     - kind: 0 DONE, 1 ABORT_DONE, 2 FLUSH_DONE
   * - 27:24
     - status of a DONE: 0 good, 1 medium error
   * - 23:8
     - 0
   * - 7:0
     - tag

``ftl_cpl_ready`` is high except in command-domain reset. A completion for a
tag that is not outstanding is dropped.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``, which is high for one clk_reg
cycle. Read data are valid with ``reg_ack``. The host may start the next
request in the cycle after the acknowledge. Addresses are byte addresses of
32-bit registers, bits 1:0 are ignored, an address not listed reads 0, and a
write to it is acknowledged and dropped. Bits that a register does not list
read 0, and writes to them are dropped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0000``
     - ``ID``
     - RO
     - ``4753_0100``
     - block identification
   * - ``0004``
     - ``CONTROL``
     - RW
     - ``0000_0003``
     - ``[0]`` port 0 enable, ``[1]`` port 1 enable. A disabled port
       answers every good OPEN with OPEN_REJECT and opens no connection,
       and the frames that it has to send wait until it is enabled again.
   * - ``0008``
     - ``STATUS``
     - RO
     -
     - ``[0]``, ``[1]`` phy0, phy1 ready; ``[2]``, ``[3]`` port 0, 1 in a
       connection; ``[4]`` command domain in reset; ``[5]`` flush pending
   * - ``0010``, ``0014``
     - ``PORT0_ADDRESS_LO``, ``_HI``
     - RW
     - 0
     - port 0 SAS address bits 31:0, 63:32
   * - ``0018``, ``001C``
     - ``PORT1_ADDRESS_LO``, ``_HI``
     - RW
     - 0
     - port 1 SAS address
   * - ``0020``, ``0024``
     - ``PORT0_HASHED_ADDRESS``, ``PORT1_HASHED_ADDRESS``
     - RW
     - 0
     - ``[23:0]`` hashed SAS address sent in frame headers
   * - ``0028``
     - ``NEXUS_LOSS_TIME``
     - RW
     - ``0000_0092``
     - ``[15:0]`` nexus loss time in units of 1024 clk_link cycles
   * - ``0030``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]``, ``[1]`` port 0, 1 hard reset or loss; ``[2]`` nexus loss;
       ``[3]`` SSP frame NAKed, as ``CRC_ERRORS`` counts; ``[4]`` TASK SET
       FULL sent; ``[5]`` FLUSH_DONE
   * - ``0034``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the bits of ``IRQ_STATUS``
   * - ``0040``, ``0044``
     - ``PORT0_FRAMES_RX``, ``PORT0_FRAMES_TX``
     - RO
     - 0
     - SSP frames received and ACKed by the port, SSP frames sent and ACKed
       by the initiator (wrap at 2**32). Address frames, and frames cut by
       BREAK or HARD_RESET, count nowhere.
   * - ``0048``, ``004C``
     - ``PORT1_FRAMES_RX``, ``PORT1_FRAMES_TX``
     - RO
     - 0
     - the same for port 1
   * - ``0050``
     - ``CRC_ERRORS``
     - RO
     - 0
     - ``[15:0]`` port 0, ``[31:16]`` port 1 SSP frames NAKed for any
       reason, a frame that ran past its length limit included, saturating
   * - ``0054``
     - ``COMMANDS``
     - RO
     - 0
     - READ and WRITE commands given a tag (wraps); needs the command domain
   * - ``0058``
     - ``TAGS``
     - RO
     - 0
     - ``[8:0]`` tags in use, ``[31:16]`` TASK SET FULL count (saturating);
       needs the command domain
   * - ``0100 + 16 n``
     - ``NEXUS_ADDRESS_LO``
     - RO
     - 0
     - entry n (0 to 15) SAS address bits 31:0; needs the command domain
   * - ``0104 + 16 n``
     - ``NEXUS_ADDRESS_HI``
     - RO
     - 0
     - bits 63:32
   * - ``0108 + 16 n``
     - ``NEXUS_INFO``
     - RO
     - 0
     - ``[0]`` valid, ``[1]`` port, ``[31:8]`` hashed address

Counters and the nexus table are cleared by ``rst_link_n`` only. A write to
``IRQ_STATUS`` clears each bit written 1. When an event and a clear meet in one
cycle, the bit stays set. ``reg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE``
is not 0. Configuration written in one clk_reg cycle is used by the links from
the next clk_reg cycle on. A change of a port's SAS address or enable while it
is in a connection takes effect at the next OPEN.
