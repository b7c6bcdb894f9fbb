Buteo-TGX interface
===================

Buteo-TGX sends scripted USB4 transport-layer traffic over two lanes, checks
the traffic that comes back, and is controlled by the host over two 32-bit
AXI4-Stream ports. This document gives everything that is visible at the
ports: pins, the transport stream and its packets, the lane coding, the host
command packets, registers, response and event records, and the outcome
wherever two requests meet on one address or resource. The unit structure
behind it is in the specification.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
and a 32-bit dword sent over a 16-bit lane path sends bits 15:0 first.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``core_clk``
     - host ingress data
   * - ``s_axis_tkeep``
     - in
     - 4
     - ``core_clk``
     - byte enables, must be ``4'hF``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last dword of a command packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - host egress data
   * - ``m_axis_tkeep``
     - out
     - 4
     - ``core_clk``
     - always ``4'hF`` while ``m_axis_tvalid`` is high
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last dword of a response or event record
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``tx0_data``, ``tx1_data``
     - out
     - 16
     - ``tx_lclk`` both edges
     - TX lane data, DDR
   * - ``tx_lclk0``, ``tx_lclk1``
     - out
     - 1
     -
     - forwarded TX clocks, 625 MHz, edges centred in the data eye
   * - ``rx0_data``, ``rx1_data``
     - in
     - 16
     - ``rx_lclkN`` both edges
     - RX lane data, DDR, centre-aligned
   * - ``rx_lclk0``, ``rx_lclk1``
     - in
     - 1
     -
     - forwarded RX clocks from the PHY
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - in
     - 1
     - async
     - lane resets from the PHY, active low
   * - ``phy_pll_locked``
     - in
     - 1
     - async
     - PHY PLL locked
   * - ``phy_rx_detect``
     - in
     - 2
     - async
     - far-end receiver detected, one bit per lane
   * - ``phy_tx_enable``
     - out
     - 2
     - ``core_clk``
     - enable of each TX lane driver
   * - ``phy_rx_enable``
     - out
     - 2
     - ``core_clk``
     - enable of each RX lane receiver
   * - ``sb_rx``
     - in
     - 1
     - async
     - sideband receive line, idle high
   * - ``sb_tx``
     - out
     - 1
     - ``core_clk``
     - sideband transmit line, idle high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the TX clock dividers and the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     - each chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - each chain's clock
     - scan chain outputs

Host ports follow AXI4-Stream: a dword moves on a rising ``core_clk`` edge at
which ``tvalid`` and ``tready`` are both high. ``tkeep`` other than ``4'hF``
on any ingress dword makes the whole command fail with status ``BAD_KEEP``,
which goes before ``BAD_COMMAND`` when the number of dwords is wrong too.

Transport stream
----------------

The TX framer produces, and the RX merge delivers, a stream of 32-bit dwords.
A dword slot that carries no packet holds the idle dword ``32'h0000_0000``.

Header dword
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - ``pdf``: 1 data packet, 2 credit grant, 0 idle; other values are undefined
   * - 27:20
     - ``hop_id``
   * - 19:16
     - reserved, 0
   * - 15:8
     - data packet: payload length in dwords, 0 to 64. Credit grant: number of credits, 1 to 255
   * - 7:0
     - ``hec``: CRC-8 over bits 31:8

The HEC is CRC-8 with polynomial ``x^8 + x^2 + x + 1`` (0x07), initial value 0,
taken over header bits 31 down to 8 in that order, with no reflection and no
final XOR. The idle dword has a correct HEC of 0 and ``pdf`` 0.

Data packet payload
~~~~~~~~~~~~~~~~~~~

A data packet of length L (1 to 64) is the header followed by L payload
dwords. A data packet of length 0 is a header only. Payload dword 0 is the
sequence dword ``{hop_id, 8'h00, seq[15:0]}``. Payload dwords 1 to L-1 come
from the path's pattern, which is given by a mode and a 32-bit seed:

* mode 0 (PRBS): a 32-bit Galois LFSR with polynomial
  ``x^32 + x^22 + x^2 + x + 1``. One bit step is
  ``s = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)``. The state starts at
  ``seed ^ {16'h0000, seq}``, replaced by ``32'hFFFF_FFFF`` where that is zero.
  Payload dword k (k >= 1) is the state after 32*k bit steps.
* mode 1 (count): payload dword k is ``seed + k``, modulo 2^32.
* mode 2 (fixed): every payload dword is ``seed``.
* mode 3 behaves as mode 1.

The sequence number of a path starts at 0 when its slot is bound and
increments after each data packet of length 1 or more. A data packet of
length 0 carries no sequence number and does not advance it.

Credit grant
~~~~~~~~~~~~

A credit grant is a header only. It returns ``count`` credits (bits 15:8) to
the path ``hop_id``. A grant with a bad HEC is dropped and counted as a header
error.

Lane coding
-----------

Each lane carries 132-bit blocks: a 4-bit sync header followed by 128 payload
bits. Block bit 0 is sent first. Bits 3:0 are the sync header, bits 131:4 the
payload bits 0 to 127.

.. list-table::
   :header-rows: 1

   * - sync header (bits 3:0)
     - block type
   * - ``4'b1010``
     - data block, scrambled
   * - ``4'b0101``
     - ordered set, not scrambled
   * - any other
     - invalid

Striping. The transport stream is cut into groups of eight dwords. Dword k
(0 to 7) of a group gives bits 15:0 to payload bits 16k+15:16k of lane 0's
data block, and bits 31:16 to the same bits of lane 1's data block. Both
lanes send the blocks of one group at the same time.

Scrambling. Each lane has a 23-bit additive scrambler ``s[22:0]``. For each
payload bit of a data block, in order from bit 0: the payload bit is XORed
with ``s[22]``, then ``s = {s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``.
The scrambler is loaded with the lane's seed (lane 0 ``23'h1DBFBC``, lane 1
``23'h0607BB``) whenever an ordered set is sent or received, and runs only
over data blocks. Sync headers and ordered sets are not scrambled.

Ordered sets. Payload bits 7:0 give the type, bits 15:8 the lane number, and
every other byte is ``8'h4A``.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - use
   * - ``8'h1E``
     - TS1
     - lane initialization, first phase
   * - ``8'h2D``
     - TS2
     - lane initialization, second phase

Rate. A lane sends 16 bits per ``core_clk`` cycle (32 bits per ``tx_lclk``
cycle, 16 on each edge), so four 132-bit blocks take 33 cycles. The framer
therefore sends 32 dwords in every 33 cycles while the link is active, and
the transport stream rate is 32/33 of one dword per cycle.

DDR timing at the pins. Within one ``tx_lclk`` cycle the rising-edge half
carries word bits 15:0 and the falling-edge half bits 31:16, where the lane's
32-bit word holds its next 32 stream bits with the first in bit 0. RX data is
captured the same way: bits 15:0 on the rising edge of ``rx_lclkN``, bits
31:16 on the following falling edge.

Lane initialization and link states
-----------------------------------

.. list-table::
   :header-rows: 1

   * - state
     - code
     - lanes send
     - left when
   * - ``DISABLED``
     - 0
     - nothing (``phy_tx_enable`` = 0)
     - ``CONTROL.link_enable`` is 1
   * - ``WAIT_PHY``
     - 1
     - nothing
     - ``phy_pll_locked`` and both ``phy_rx_detect`` bits are 1 (synchronized)
   * - ``TS1``
     - 2
     - TS1 on both lanes
     - both lanes have block lock and have each received 2 TS1 or TS2, counted from the entry into ``TS1`` (block lock may date from before it)
   * - ``TS2``
     - 3
     - TS2 on both lanes
     - at least 16 TS2 sent and 8 TS2 received on each lane, or back to ``TS1`` when a deskew FIFO overflows
   * - ``ACTIVE``
     - 4
     - data blocks
     - a lane loses block lock, receives an ordered set other than TS2, or is reset; a deskew FIFO overflows; or ``link_enable`` is cleared

From ``TS1`` or ``TS2``, 65,536 cycles without progress return the trainer to
``TS1`` and increment ``TRAIN_RETRIES``. Leaving ``ACTIVE`` for any reason but
``link_enable`` = 0 goes to ``TS1`` and emits a link event with the cause of
the exit. Clearing
``link_enable`` goes to ``DISABLED`` from any state. ``phy_tx_enable`` and
``phy_rx_enable`` are both ``2'b11`` in every state but ``DISABLED``.

A packet that the TX framer is sending when the link leaves ``ACTIVE`` is
cut there and never resumed, because the far end's checker ends it at the
cut. Packets that were picked but not yet started are sent whole once the
link is ``ACTIVE`` again, and their credit stays spent. The credit of a cut
packet is refilled as given under Traffic, Credits. No packet starts while
the link is not ``ACTIVE``. The rest of the cut packet still leaves the
framer until the first ordered set or its end: after a clear of
``link_enable`` it goes into lanes that are off, and where ``link_enable``
is set again before the packet's end, its last dwords can go out in the
data blocks of ``WAIT_PHY``, which a far end that is retraining does not
take.

Block lock. The search starts at bit 0 of the first word received after the
lane's reset or its buffer's flush. The receiver slips one bit at a time
until it has seen 16 consecutive valid sync headers that include at least
one complete ordered set (right type and filler), and loses lock at the fourth invalid header
within one window of 64 blocks (windows follow each other from the moment of
lock, and the count restarts with each). A run of data headers alone never locks, because the filler byte
``8'h4A`` holds both sync header patterns and a stream of ordered sets shows
valid headers at many wrong offsets. A TS2 received in ``ACTIVE`` is
ignored, since the far end can still be finishing its own TS2 phase.

Deskew. Each lane's received data blocks enter a deskew FIFO of five blocks.
The first data block after the last TS2 on each lane marks the alignment
point, and the merge reads both FIFOs together from there on. In ``TS2`` and
``ACTIVE`` the merge delivers up to one dword per cycle to the checker and
never back-pressures the lanes. The far end can leave ``TS2`` first and send
packets from its first data block, and these are checked and counted. A
packet in progress in the checker is ended when the link leaves ``TS2`` or
``ACTIVE``.

Up to three blocks (about 20 ns) of lane-to-lane skew are absorbed at any
phase of the lane clocks. Five blocks or more always overflow the FIFO of
the early lane, and in between the phase decides. A lane that stops
delivering blocks while the other one runs, for example because its clock
has stopped, overflows the other lane's FIFO within about six blocks in the
same way.

An overflow drops the newest block of the early lane and sets the lane skew
error (``STATUS`` bit 7). In ``TS2`` or ``ACTIVE`` it takes the trainer to
``TS1`` within three cycles, with a link event of cause 4, so the link never
enters ``ACTIVE`` while an overflow is known. The blocks ahead of the
dropped one still pair correctly and take at least 32 cycles to leave, so no
wrong dword is received. The overflow is cleared by the next ordered
set on that lane, so while the skew persists the link keeps retraining and
keeps the skew error set.

An overflow is seen only when it happens. Between three and five blocks the
overflow can come at any time in ``ACTIVE``, as the lane clocks drift.
Dwords merged until then are correct and are
received as usual, and a packet cut by the exit is ended at the cut as in
any retrain. The host should therefore treat a link event of cause 4, or
``STATUS`` bit 7, as a link that cannot carry data.

Sideband
--------

``sb_tx`` and ``sb_rx`` are UART lines: idle high, one start bit (0), eight
data bits LSB first, one stop bit (1). The bit time is ``SB_BIT_TIME``
``core_clk`` cycles (reset value 1250, which is 1 Mbit/s). ``sb_rx`` is
sampled in the middle of each bit after a two-flop synchronizer.

A sideband transaction is a request frame and a response frame, each of five
bytes sent back to back:

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - ``8'h5A``
     - ``8'hA5``
   * - 1
     - ``{seq, 3'b000, type[3:0]}``
     - ``{seq, 3'b000, status[3:0]}``
   * - 2
     - register address
     - register address
   * - 3
     - write data, or 0
     - read data, or the written data
   * - 4
     - XOR of bytes 1 to 3
     - XOR of bytes 1 to 3

Request types: 1 read, 2 write, 3 ``LANE_INIT``. Response status: 0 done,
1 unknown address or type. Either end may send requests, and each end has at
most one request of its own outstanding.

Requester. A request from the host (command ``SB_REQUEST``) is sent with the
requester's sequence bit, which toggles after every completed transaction (a
transaction that ends in ``TIMEOUT`` is not completed and leaves it). A
response must start within ``SB_TIMEOUT`` bit times (reset value 64) of the
request's last stop bit. Otherwise the identical request is sent again, up
to three retries, after which the command completes with status
``TIMEOUT``. A response whose sequence bit or address does not match the
outstanding request, or whose checksum fails, is dropped. When a dropped
response started within ``SB_TIMEOUT``, the request is sent again after the
end of that frame, if that is later than ``SB_TIMEOUT`` bit times after the
request's last stop bit.

After a ``TIMEOUT`` the requester cannot know whether the far end acted on
the request, so the two sequence bits may be out of step. The same holds
after a core reset, which sets the sequence bit to 0. The next host
request is then preceded by a read of address ``8'h00`` with the unchanged
sequence bit. Any good response with that bit, whatever its address, puts
both ends back in step, and the host's request follows with the toggled bit.
If that read times out too, the host's command completes with ``TIMEOUT``.
A responder whose partner may be sending a frame of its own answers within
about 54 bit times, so ``SB_TIMEOUT`` should be at least 60.

Responder. A request with a bad checksum is dropped. A request with the same
sequence bit as the previous request that was answered gets the previous
response again, without acting a second time. Any other request is acted on
and answered within 4 bit times, or, when a frame of our own is being sent,
right after that frame's stop bit. A write to a read-only address is
answered with status 1 and the data echoed.

Sideband registers, which the partner reaches:

.. list-table::
   :header-rows: 1

   * - address
     - access
     - content
   * - ``8'h00``
     - R
     - ``8'hB7``, identification
   * - ``8'h01``
     - R
     - link state code (bits 2:0), lane 0 lock (bit 4), lane 1 lock (bit 5)
   * - ``8'h02`` to ``8'h05``
     - R/W
     - scratch bytes, reset to 0

A ``LANE_INIT`` request with ``link_enable`` = 1 restarts lane initialization
at ``TS1`` (or ``WAIT_PHY`` from ``DISABLED``) and is answered with status 0;
in ``WAIT_PHY`` it does nothing. With ``link_enable`` = 0 it is answered with
status 0 and does nothing.

Host command packets
--------------------

Every packet on ``s_axis`` is one command. Its first dword is the command
header, and data dwords follow. ``tlast`` marks the last dword. Each command
is answered by exactly one response on ``m_axis``, in command order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - ``opcode``
   * - 23:16
     - ``index``
   * - 15:0
     - ``argument``

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - data dwords
     - action
   * - ``8'h01``
     - ``WRITE_DESCRIPTOR``
     - 4
     - writes descriptor ``index`` (dword 1 gives bits 31:0)
   * - ``8'h02``
     - ``WRITE_PATH``
     - 1
     - writes the path configuration of HopID ``index`` and binds or unbinds its slot
   * - ``8'h03``
     - ``WRITE_EXPECT``
     - 2
     - writes the expected sequence and seed of HopID ``index`` (dword 1 gives bits 31:0)
   * - ``8'h04``
     - ``WRITE_PATTERN``
     - 2
     - writes payload pattern ``index``
   * - ``8'h05``
     - ``WRITE_REGISTER``
     - 1
     - writes register ``index``
   * - ``8'h06``
     - ``READ_REGISTER``
     - 0
     - reads register ``index``
   * - ``8'h07``
     - ``READ_COUNTERS``
     - 0
     - reads the counters of HopID ``index``; argument bit 0 set clears them
   * - ``8'h08``
     - ``READ_TRACE``
     - 0
     - reads out a closed trace bank
   * - ``8'h09``
     - ``START_SLOT``
     - 0
     - starts slot ``index`` at descriptor ``argument[7:0]``
   * - ``8'h0A``
     - ``STOP_SLOT``
     - 0
     - stops slot ``index`` after its current packet
   * - ``8'h0B``
     - ``SB_REQUEST``
     - 0
     - sends a sideband request: type ``argument[11:8]``, address ``index``, data ``argument[7:0]``
   * - ``8'h0C``
     - ``READ_MEMORY``
     - 0
     - reads entry ``index`` of memory ``argument[2:0]`` (0 descriptors, 1 path configuration, 2 expected sequence, 3 payload patterns)

A packet whose length differs from the table, or with an unknown opcode,
does nothing and completes with status ``BAD_COMMAND``. A command whose index or
argument is out of range does nothing and completes with ``REFUSED``: a slot
at or above ``N_SLOTS`` (in ``START_SLOT``, ``STOP_SLOT``, or the slot field
of a ``WRITE_PATH`` with ``enable`` = 1; with ``enable`` = 0 the slot field
is stored as written and binds nothing), a register index above 15 (above 12 before release 1.2), a memory select above 3,
an ``SB_BIT_TIME`` below 16, or an ``SB_BIT_TIME`` or ``SB_TIMEOUT`` above
65,535. Argument bits that the command table gives no field are ignored.
While the core is in reset ``s_axis_tready`` is low. The port may take up
to three dwords of the next command before the previous one is carried
out; commands are carried out one at a time, in order.

Responses
~~~~~~~~~

Response dword 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - ``8'hC1``
   * - 23:16
     - opcode of the command
   * - 15:8
     - index of the command
   * - 7:0
     - status

Status: 0 ``OK``, 1 ``REFUSED``, 2 ``BAD_COMMAND``, 3 ``TIMEOUT``, 4
``BAD_KEEP``. Data follows for reads with status ``OK``:

.. list-table::
   :header-rows: 1

   * - command
     - data dwords after dword 0
   * - ``READ_REGISTER``
     - 1: the register
   * - ``READ_COUNTERS``
     - 2: byte count, error count
   * - ``READ_TRACE``
     - 1 + 4n: the entry count n (0 to 256), then n entries, each as four dwords from bits 31:0 upward
   * - ``READ_MEMORY``
     - 4, 1, 2 or 2 dwords, by memory, from bits 31:0 upward
   * - ``SB_REQUEST``
     - 1: ``{16'h0, status, read data}`` of the sideband response

Event records
~~~~~~~~~~~~~

Events are sent between responses when their enable bit in ``CONTROL`` is
set. Each is two dwords: ``{8'hE0 + type, byte a, byte b, byte c}`` and a
32-bit timestamp. An event that finds the event queue (eight records) full is
dropped and counted in ``EVENT_OVERFLOW``.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - a, b, c
     - timestamp
     - enable
   * - 1
     - grant
     - HopID, slot, credit count
     - cycle at which the grant header entered the return checker
     - ``grant_events``
   * - 2
     - pick
     - slot, HopID, 0
     - cycle of the slot's first pick after a grant to it was applied
     - ``grant_events``
   * - 3
     - descriptor done
     - slot, descriptor number, 0
     - cycle of the descriptor's last pick (a descriptor with packet count 0 sends no done event)
     - ``descriptor_events``
   * - 4
     - link
     - new link state code, old code, cause
     - cycle of the change
     - ``link_events``
   * - 5
     - unmatched grant
     - HopID, 0, credit count
     - entry cycle of the grant header
     - ``grant_events``

The timestamp is a 32-bit count of ``core_clk`` cycles since the end of the
last core reset (``TIMESTAMP`` register).

A link event gives a cause for a change from ``ACTIVE`` to ``TS1``, and
cause 4 for a change from ``TS2`` to ``TS1`` after a deskew overflow. Every
other change carries 0, including a ``LANE_INIT`` or a time-out in ``TS2``.
When several causes hold in one cycle, the lowest code is given, and in
``TS2`` a ``LANE_INIT`` or time-out goes before the overflow.

.. list-table::
   :header-rows: 1

   * - cause
     - the link returned to ``TS1`` because
   * - 0
     - it did not leave ``ACTIVE`` or ``TS2`` for a fault, or ``link_enable`` was cleared
   * - 1
     - a sideband ``LANE_INIT`` request arrived
   * - 2
     - a lane lost block lock or was reset
   * - 3
     - a lane received an ordered set other than TS2
   * - 4
     - a deskew FIFO overflowed (lane skew beyond the deskew range)

Registers
---------

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - content
   * - 0
     - ``ID``
     - R
     - ``32'h4254_0002``
     - identification, by release (``32'h4254_0001`` in releases 1.0 to 1.3, see Identification)
   * - 1
     - ``CONTROL``
     - R/W
     - 0
     - bit 0 ``tx_enable`` (picks allowed), 1 ``trace_enable``, 2 ``grant_events``, 3 ``descriptor_events``, 4 ``link_events``, 5 ``link_enable``; bits 31:6 are ignored and read 0
   * - 2
     - ``STATUS``
     - R
     -
     - bit 0 sweep done, 1 lane 0 block lock, 2 lane 1 block lock, 3 link active, 4 deskew aligned, 5 trace bank 0 closed, 6 trace bank 1 closed, 7 lane skew error, bits 10:8 link state code, 11 lane skew error seen (release 1.3.1)
   * - 3
     - ``HEADER_ERRORS``
     - R, clear on read
     - 0
     - headers with a bad HEC, unknown ``pdf`` or length over 64
   * - 4
     - ``GRANT_UNMATCHED``
     - R, clear on read
     - 0
     - grants whose HopID is bound to no slot
   * - 5
     - ``TRACE_OVERFLOW``
     - R, clear on read
     - 0
     - headers not logged because no trace bank was free
   * - 6
     - ``EVENT_OVERFLOW``
     - R, clear on read
     - 0
     - events dropped
   * - 7
     - ``TRAIN_RETRIES``
     - R, clear on read
     - 0
     - lane initialization time-outs
   * - 8
     - ``SB_BIT_TIME``
     - R/W
     - 1250
     - sideband bit time in cycles, 16 to 65,535
   * - 9
     - ``SB_TIMEOUT``
     - R/W
     - 64
     - sideband response time-out in bit times, at most 65,535
   * - 10
     - ``TIMESTAMP``
     - R
     - 0
     - current timestamp
   * - 11
     - ``RX_DWORDS``
     - R
     - 0
     - dwords of data packets (headers and payload) received, modulo 2^32
   * - 12
     - ``TX_DWORDS``
     - R
     - 0
     - dwords of data packets sent, modulo 2^32
   * - 13
     - ``SNAP_TIMESTAMP``
     - R, a write takes a snapshot
     - 0
     - ``TIMESTAMP`` at the last snapshot (release 1.2)
   * - 14
     - ``SNAP_RX_DWORDS``
     - R
     - 0
     - ``RX_DWORDS`` at the last snapshot (release 1.2)
   * - 15
     - ``SNAP_TX_DWORDS``
     - R
     - 0
     - ``TX_DWORDS`` at the last snapshot (release 1.2)

Counters saturate at ``32'hFFFF_FFFF`` except ``TIMESTAMP``, ``RX_DWORDS``
and ``TX_DWORDS``, which wrap. A write to a read-only register completes with
``REFUSED``.

Counter snapshot
~~~~~~~~~~~~~~~~

From release 1.2, a ``WRITE_REGISTER`` to index 13 takes a snapshot: it
copies ``TIMESTAMP``, ``RX_DWORDS`` and ``TX_DWORDS`` into
``SNAP_TIMESTAMP``, ``SNAP_RX_DWORDS`` and ``SNAP_TX_DWORDS`` at one
``core_clk`` edge and completes with ``OK``. Its data dword is required, as
for every ``WRITE_REGISTER``, and ignored. No other register changes, so a
snapshot never disturbs ``CONTROL`` or the link.

* The copy takes the values that the three counters hold in the cycle in
  which the command is carried out, the cycle in which a register write
  takes effect. ``SNAP_TIMESTAMP`` is therefore the value that a
  ``READ_REGISTER`` of ``TIMESTAMP`` in the same place of the command
  stream would return. With the command port idle, that cycle ends at the
  fourth ``core_clk`` rising edge after the edge that transfers the
  command's last dword (``s_axis_tvalid``, ``s_axis_tready`` and
  ``s_axis_tlast`` high), and the copy is made at that edge.
* The snapshot registers hold their values until the next snapshot or
  core reset, and read 0 after a core reset and before the first snapshot.
  A snapshot on each of two consecutive commands gives two copies, each of
  its own cycle.
* A write to register 14 or 15 changes nothing and completes with
  ``REFUSED``, as does any access to an index above 15. A write with a bad
  ``tkeep`` or a wrong number of data dwords takes no snapshot.
* A snapshot during the sweep after a core reset is carried out at once
  like any register command, and copies the counters as they stand
  (``RX_DWORDS`` and ``TX_DWORDS`` count from 0 at the end of the reset).
* A lane reset leaves the snapshot registers as they are.

Before release 1.2, a write or read of index 13 to 15 completed with
``REFUSED``.

``STATUS`` bit 7 (lane skew error) is set while ``link_enable`` is 1 and a
deskew FIFO holds an overflow, which the next ordered set or reset of its
lane clears. It rises within three cycles of the overflow. It is then held,
also while the link retrains, until bit 4 (deskew aligned) is set or
``link_enable`` is cleared. A core reset clears it.

Lane skew error seen
~~~~~~~~~~~~~~~~~~~~

From release 1.3.1, ``STATUS`` bit 11 (lane skew error seen) keeps a lane
skew error until the host reads ``STATUS``. Bit 7 shows the error only while
it lasts, and a link that recovers between two polls of ``STATUS`` clears
it, so the host sees through bit 11 an error that came and went between two
polls.

* Bit 11 is set at the ``core_clk`` edge that ends any cycle in which bit 7
  is 1.
* A ``READ_REGISTER`` of ``STATUS`` loads its response word in the cycle in
  which the command is carried out, the cycle in which a snapshot would
  copy the counters (Counter snapshot): with the command port idle, that
  cycle ends at the fourth ``core_clk`` rising edge after the edge that
  transfers the command's last dword. The word holds bit 11 as it stands in
  that cycle, as the edges before the read left it.
* The edge that ends that cycle clears bit 11, unless bit 7 is 1 in the same
  cycle. Such a read returns bit 7 as 1, and bit 11 stays set, so that the
  next read shows the error again.
* A read therefore returns bit 11 as 1 exactly when bit 7 was 1 in some
  cycle from the cycle of the last read of ``STATUS`` (that cycle included)
  up to the cycle before its own, or, for the first read after a core
  reset, in some cycle since the end of the reset.
* A core reset clears bit 11. A lane reset (``rx0_rst_n``, ``rx1_rst_n``)
  and clearing ``link_enable`` leave it as it is; a lane skew error that
  they bring about sets it as any other does. Other commands leave it as
  it is, and so do a ``READ_REGISTER`` of ``STATUS`` that completes with
  ``BAD_COMMAND`` or ``BAD_KEEP`` and a ``READ_REGISTER`` of an index above
  15 (such as 18, whose four low bits are 2), since none is carried out as
  a read of ``STATUS``.

Before release 1.3.1, bit 11 read 0 with bits 31:12, which still read 0.

Identification
~~~~~~~~~~~~~~

``ID`` gives the release of the design's function. Releases 1.3.2 to 1.3.5
keep the value of 1.3.1:

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
   * - 1.0 to 1.3
     - ``32'h4254_0001``
   * - 1.3.1 to 1.3.5
     - ``32'h4254_0002``

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - index
     - entry fields
   * - descriptors, 256 x 128
     - descriptor number
     - 6:0 length in dwords (0 to 64), 15:8 pattern number, 31:16 packet count, 39:32 next descriptor, 40 chain, 41 done event, 63:48 gap in cycles, 127:64 reserved
   * - path configuration, 256 x 32
     - HopID
     - 7:0 credit limit, 15:8 weight, 18:16 priority (7 highest), 29:24 slot, 31 enable
   * - expected sequence and seed, 256 x 64
     - HopID
     - 31:0 seed, 47:32 expected sequence number, 49:48 mode
   * - error and byte counters, 256 x 64
     - HopID
     - 31:0 payload bytes, 63:32 errors
   * - payload patterns, 256 x 64
     - pattern number
     - 31:0 seed, 49:48 mode
   * - capture trace, 2 x 256 x 128
     - entry
     - 31:0 timestamp, 63:32 header, 95:64 payload dword 0 or 0, 127:96 flags (bit 0 sequence mismatch, bit 1 grant unmatched, bit 2 grant)

Descriptor bits 127:64 and the path configuration bits that carry no field
(23:19 and 30) are stored and read back as written.

Memory contents are undefined after power-up. After every core reset a
sweep of 256 cycles writes zero to every path configuration entry (all paths
disabled) and every counter entry. ``STATUS.sweep_done`` is then set.
Commands that touch those two memories wait for the sweep. The other
memories keep their contents through a reset.

Traffic
-------

Slots and binding. ``WRITE_PATH`` with ``enable`` = 1 binds HopID ``index``
to slot ``slot`` (below ``N_SLOTS``), loading the slot's priority, weight and
credit limit, setting its credit to the limit and its sequence number to 0.
``enable`` = 0 unbinds the HopID's slot. The command completes with
``REFUSED``, and neither writes the memory nor changes the slot, when the
slot is bound to another HopID or is running, or when the slot is bound and
its credit is below its limit or a grant to it is in the checker's pipeline.
Rewriting the entry of the slot's own HopID follows the same rule. A retrain
refills the credit of every bound slot but for its packets still waiting to
be sent (Credits), so a slot that stopped with credit out can be unbound
after one, once the far end has granted those. A ``WRITE_PATH`` that gives a bound HopID another slot moves it: the
old slot is unbound and the new one bound, and both must pass the rule, so
a HopID is never bound to two slots. "A grant to it in the checker's
pipeline" covers a decoded grant with the slot's HopID that has not yet been
matched, and the matched grants not yet added to its credit. With the command
port idle, these are the grants whose headers enter the return checker 4 or
5 cycles after the edge that transfers the command's last dword (the cycle
that this edge starts is cycle 0). A slot whose
registered eligibility is high counts as running, which covers a pick in
the cycle of an unbind right after ``STOP_SLOT``.

Descriptors. ``START_SLOT`` sets a bound slot running at a descriptor.
While running, the slot sends ``packet count`` data packets of the
descriptor's length with its pattern, leaving at least ``gap`` cycles
between its own picks. A packet starts on the lanes after those picked
before it, so the starts of one slot can come closer than ``gap``. When the count is done, a descriptor with
``chain`` = 1 continues at ``next descriptor``, and otherwise the slot stops.
A packet count of 0 sends nothing. ``START_SLOT`` on an unbound or running
slot completes with ``REFUSED``. ``STOP_SLOT`` stops the slot after the
packet that is being picked.

Slots that need their next descriptor are served in turn, in slot order from
the slot after the last one served, and one fetch is made per cycle while the
host leaves the descriptor memory alone. A slot therefore gets every
descriptor, one of count 0 included, at most ``N_SLOTS`` - 1 cycles (15)
later than it would with no other slot fetching.

Scheduling. While the link is ``ACTIVE`` and ``tx_enable`` is 1, one packet
can be picked per cycle from the eligible slots: running, with work, with
its gap elapsed, and with credit above 0. The pick takes the highest
priority, and within it the first eligible slot at or after the round-robin
pointer of that priority. Each priority has its own pointer, which only
picks at that priority move. A slot keeps the pointer for ``weight``
consecutive picks at its priority (weight 0 counts as 1), after which the
pointer moves past it. Each pick takes one credit.

Credits. A grant adds its count to the credit of the slot bound to its HopID,
up to the slot's limit. While the link is not ``ACTIVE``, grants are not
applied and the credit of every bound slot is held at its limit less its
packets that were picked and not yet started, because the far end's buffers
are empty after training and those packets are sent after it. This returns
the credit of cut packets and of grants lost in a retrain. After a retrain
the far end therefore receives at most a slot's limit of its packets before
it returns a grant, and it must grant only packets received after the
retrain. A grant that arrives after the link is ``ACTIVE`` again still adds
only up to the limit. The held credit is counted again within eight cycles
of the exit and of every later change of the framer's queue (a cycle more
for each grant that arrives meanwhile), and a ``WRITE_PATH`` made meanwhile
completes after the count. A grant header that enters the return checker in
cycle 0 while the link stays ``ACTIVE`` makes its slot eligible in cycle 4 at
the latest, so the slot can be picked in cycle 4. A grant and a pick on one
slot in one cycle both apply.
A grant to a HopID bound to no slot is counted in ``GRANT_UNMATCHED``.

Checking. For every data packet of length 1 or more on any HopID, the
checker compares the sequence dword with the expected sequence number of the
HopID and each later payload dword with the pattern of the expected entry,
generated from the received sequence number. A sequence mismatch counts one
error and sets the expected number to the received one. Each wrong payload
dword counts one error. At the end of the packet the expected number becomes
the received number plus 1, and the counters add the payload bytes and the
errors. Data packets of length 0 and credit grants neither read nor change
the expected entries or the counters. Only bits 15:0 of the sequence dword
are compared. Bits 31:16 (``hop_id`` and the zero byte) are not checked and
set no error or trace flag.

After a header error the checker drops every dword, idle ones included,
until the next data header of length 64 or less or grant with a good HEC,
or until the link leaves ``TS2`` or ``ACTIVE``. Errors in that time are neither counted
nor logged.

Trace. With ``trace_enable`` = 1, every header with a good HEC is logged with
its timestamp into the filling bank, except while the checker drops dwords
after a header error. A bank is closed when it is full or when
``READ_TRACE`` closes it. The checker then fills the other bank if it is
free, and a header that finds no bank free is not logged and is counted in
``TRACE_OVERFLOW``. ``READ_TRACE`` reads a closed bank, or if none is closed,
closes the filling bank and reads it. The bank is free again once its read
out has ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a grant and a pick on one slot in one cycle
     - both apply: credit changes by count minus 1, capped at the limit
   * - a host write and a descriptor fetch on the descriptor memory
     - the host write goes first; the fetch follows in the next free cycle and reads the new entry
   * - a host write and a pattern read by the framer
     - the host write goes first and the framer waits one cycle; a packet picked after the write ends uses the new pattern
   * - a host write of the expected entry and the checker
     - the checker goes first and the host write waits for a free cycle. If the write's HopID is the packet in progress or waits in the write-back buffer, that write-back keeps its counters but drops its sequence and seed, and the next packet of the HopID uses the host's entry
   * - a host counter read and the checker
     - the checker goes first. The read returns the counters of the packets whose write-back was done before it; a packet in progress is not included
   * - the counter sweep and host commands
     - commands that touch path configuration or counters wait until the sweep is done
   * - the checker filling a bank and the host reading one
     - never the same bank: the checker only fills a free bank
   * - back-to-back packets of one HopID
     - each header sees the state left by the previous packet of that HopID, forwarded from the checker's registers or the write-back buffer
   * - header-only packets back to back
     - they touch neither memory, so the write-back of every packet with payload finds a free cycle
   * - a slot rebound to another HopID
     - refused until its credit is back at its limit and no grant to it is in flight

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n``
     - every ``core_clk`` and ``tx_lclk`` register returns to its reset value: slots unbound and stopped, link ``DISABLED``, queues empty, both trace banks free, counters and snapshot registers zero, timestamp zero. ``s_axis_tready`` and ``m_axis_tvalid`` fall right after the second ``core_clk`` rising edge that follows the fall of ``core_rst_n``, one edge before the registers behind them take the reset, and no dword moves until the reset has ended. Both elastic buffers are emptied. The sweep then clears path configuration and counters. The first command after the reset ends is accepted as soon as ``s_axis_tready`` rises, and one that touches path configuration or counters completes after the sweep
   * - ``rx0_rst_n``
     - lane 0's capture, elastic buffer write side, and through the buffer's reset handshake its read side, block sync, descrambler and deskew FIFO are emptied. Lane 0 loses block lock, also while ``rx_lclk0`` is stopped, so an ``ACTIVE`` link goes to ``TS1`` and a link event is sent. When ``rx_lclk0`` stops more than about six blocks before the reset, lane 1's deskew FIFO overflows first and the link event gives cause 4 instead of 2. A packet cut off in the checker is ended at the cut: its received dwords are checked and counted, and the rest of its payload is not counted as errors. A data packet cut before its sequence dword leaves the HopID's expected sequence number as it was. No stale word from before the reset reaches the checker
   * - ``rx1_rst_n``
     - the same for lane 1
   * - ``rx0_rst_n`` and ``rx1_rst_n`` together
     - each lane as above. Each lane locks on its own, and the lock times
       can differ by many blocks even when both pins are released together;
       the deskew FIFOs align the lanes
