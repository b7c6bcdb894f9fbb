Testbench
=========

The top-level testbench ``tb_buteo_tgx`` checks Buteo-TGX at its ports only.
It was written from the interface description and never looks inside the
design. It contains four parts:

* Clocks and resets. ``core_clk`` comes from ``+period_ns``. The link
  partner makes ``rx_lclk0`` and ``rx_lclk1`` at twice that period, offset by
  ``+ppm`` (positive is fast), with lane 1 a fraction of a nanosecond apart
  in phase. Edges are placed on an absolute time grid, so a 300 ppm offset
  stays exact at a picosecond resolution.
* The host driver and monitor. The driver sends command packets on
  ``s_axis`` and keeps every command in order. The monitor takes every beat
  of ``m_axis`` once, splits responses from event records, matches each
  response to the oldest command, and checks its opcode, index and length.
  It drives ``m_axis_tready`` at a random duty where a run asks for
  backpressure, and checks that an offered beat holds until it is taken.
* The link partner (``tb/link_partner.sv``). It receives both TX lanes on
  ``tx_lclk0`` and ``tx_lclk1``, locks each lane, descrambles, destripes and
  parses the transport stream, and checks every packet against the
  descriptors and patterns that the host wrote. It sends on its own clocks a
  stream of TS1, TS2 and data blocks, built from the looped TX packets, its
  own packets, injected grants and bit errors. It also runs both sides of
  the sideband.
* The reference model (``model/reference_model.sv``). It holds the HEC, the
  payload patterns, the lane scrambler and ordered sets, a model of the
  return checker that predicts bytes and errors per HopID from what the
  partner sends, and a model of the slots that gives the next packet due
  from each HopID's descriptors. It also gives the link event records with
  their causes, whether a lane skew is absorbed, and the ``STATUS`` bits of
  a settled link. While the skew is beyond the deskew range the checker
  model takes no packet.

Every run ends with ``BENCH PASS`` only when no check failed. A watchdog
ends a run that hangs with ``BENCH FAIL``. Behavioural models of the three
fakeram macros are in ``tb/macros`` and are listed with the bench files,
because the sign-off bench check brings models for the kit cells only.

Link partner
------------

The partner locks a lane only on a whole ordered set (sync header, type,
lane number and the ``8'h4A`` filler). A header search alone can lock
falsely inside a TS1, because the filler byte holds the data sync pattern,
and a period of one block keeps such a false lock stable.

Training mirrors the states of the design. The partner sends TS1 until both
lanes are locked and each has received two TS1 or TS2, and TS2 until it has
received eight TS2 on each lane and sent eight. It then sends data blocks,
ignores a late TS2 and returns to TS1 on a received TS1. We normally stop
sending TS2 after eight, not sixteen, so that none of ours reaches the design
after it has entered ``ACTIVE``. In the fast partner run the partner instead
sends TS2 until the design's first data block arrives. Its late TS2 then reach
the design in ``ACTIVE``, and its first data block carries a packet header in
its first dword. At the sideband run's ``LANE_INIT`` retrain the partner
enters ``TS2`` six block times after it could and sends 24 TS2, which is
allowed because 16 is a minimum, so its last TS2 arrive well after the
design has gone ``ACTIVE``.

The partner locks on the first whole ordered set that its search finds,
while the design slips one bit a block. After a core reset it therefore
enters ``TS2`` first, and with the design's own rule (``ts2_send_count``
16) it leaves ``TS2`` 55 to 63 cycles before the design. Its own stream
then starts in its first data block, which the partner ahead run uses.

With ``grant_cut_packets`` set, the partner grants a packet cut by a retrain
as it would a whole one. The grants of one HopID can be stopped at once,
which drops those queued and leaves its later packets ungranted.

A test can script the dwords of the partner's next block pairs in
``ACTIVE``, eight a pair, in place of its stream, and have the partner send
TS1 on both lanes from the pair after the last of them, keeping the blocks
already queued. The grant exit run places a grant at a chosen dword this
way, with the link's exit right behind it.

The partner can also replace the sync header of one block in every N on a
lane with ``4'b0000``, for a given number of blocks or without end.

When both lane clocks are stopped and restarted at one instant they run in
phase. For the reset of both lanes the partner also drops the bits left over
from its last block on each lane, so that both streams start on a block
boundary with the first edge after the restart, and it sends them with no
skew.

Lane skew is given in whole blocks (``+skew``, positive makes lane 1 late).
The phase offset goes on the early lane, so the skew in time stays just
under the number of blocks. The interface absorbs up to three blocks and
overflows at five or more. The runs use one and three with lane 1 late, and
two with lane 0 late (the fast partner run, unless ``+skew`` is given). The
run at three blocks goes on to four, five and six. A new skew takes effect
at the partner's next restart of training, which adds the late lane's
ordered sets again.

A retrain cuts the TX packet that the design is sending when the link
leaves ``ACTIVE``: the packet ends at the ordered sets and is never resumed,
and its credit is refilled while the link retrains. Packets that were picked but not yet started are
sent whole once the link is ``ACTIVE`` again, with their credit still spent (interface, Lane initialization
and link states). The partner drops a packet cut by ordered sets, spends its
pick and sequence number, and parses the first dword of the data blocks
after them as a header. A core reset, seen as ``phy_tx_enable`` falling,
starts the parse afresh, and so does a clear of ``link_enable``. A packet
that the design started before its lanes were turned off may go into them
whole, so the partner sees none of it; a run that allows this names the
sequence number of that one packet, and the partner passes it over once,
only if the next packet of its HopID comes with a later number.

Checks in every run
-------------------

* Every TX packet has a good HEC, ``pdf`` 1, zero reserved bits and the
  length, sequence number and payload of the next packet due on its HopID.
  A packet on an unbound HopID, or after its descriptors are done, fails.
* Every response matches its command in order, with the right length for
  its opcode and status. Every event record is two dwords.
* ``m_axis_tkeep`` is ``4'hF`` with every beat.
* While ``core_rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are
  low from the third ``core_clk`` edge of the reset on, and ``tx_lclk0`` and
  ``tx_lclk1`` are low from the fourth, since both dividers are held at 0.
  In a reset that follows running traffic the TX data pins are zero from the
  fourth edge as well. At power-up they are not judged, because the output
  registers need not have seen a lane clock edge.
* Wherever a run waits for an active link, ``STATUS`` must also show the
  lanes aligned and no lane skew error, within 200 cycles of the first read
  that finds the link ``ACTIVE``. The alignment point is the first data
  block after the last TS2, which can come after the entry into ``ACTIVE``,
  and a skew error from an earlier training stays until the alignment.
* Link events are compared whole, with their cause, through the reference
  model.
* At the end no command is left unanswered.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - checks
   * - ``test=workload``
     - one slot with credit limit 1 and a grant per packet, then four
       slots (priorities 7, 4, 4 and 1, weights 1 and 3, one with a gap of
       700 cycles) looped back for 23,100 cycles
     - ``FIGURE grant_to_eligible_cycles`` (largest pick minus grant
       timestamp, at most 6), ``FIGURE tx_throughput_pct`` and
       ``FIGURE rx_throughput_pct`` (at least 96.9), the weighted runs in
       TX order, the starved low-priority slot and its 20 packets after the
       others stop, the gap, exact counters, ``RX_DWORDS`` and ``TX_DWORDS``
   * - ``test=core_reset``
     - one slot, the partner stream and host reads under 50% backpressure,
       reset asserted 0.85 of a cycle after an edge with beats offered both
       ways
     - handshakes low from the third edge, first command accepted at once
       and answered after the sweep with zero counters, ``STATUS``,
       ``TIMESTAMP``, register reset values, path entries cleared, patterns
       kept, traffic and exact counters after retraining
   * - ``test=lane_reset +lane=0``, ``+lane=1``
     - one slot and the partner stream, then the lane clock stopped, the
       lane reset asserted and released on the first edge after restart,
       with one invalid sync header in every 12 blocks on that lane until
       70,000 cycles after the reset. Later three invalid headers 20 blocks
       apart, then eight in a row. Last, both lane clocks stopped and
       restarted together and both lane resets released between the same
       two edges, with the partner's TS1 on both lanes from a block boundary.
       Then the lane clock stopped until the link leaves ``ACTIVE``, and the
       lane reset held for 4,000 cycles with the clock still stopped
     - no lane lock in STATUS (read every 100 cycles) while the headers are
       broken, and the lane skew error in every read, because the stopped
       lane lets the other lane's deskew FIFO overflow. ``TRAIN_RETRIES`` 1
       and then 0 after the clearing read,
       link events ``ACTIVE`` to ``TS1`` (cause 2) to ``ACTIVE``, no header
       error and no payload error across the cut, TX traffic resumes, exact counters
       afterwards, lock kept through the three invalid headers with no link
       event, lost after the eight with a retrain of cause 2. After the
       reset of both lanes, ``STATUS`` read back to back first shows each
       lane's lock in the same read, then the retrain with its link events
       and no header error. With the reset held after the clock stop, link
       events of cause 4, that lane unlocked and the other locked in
       ``STATUS`` and at sideband address ``8'h01``, link in ``TS1``
   * - ``+then=enable_exit`` after ``test=lane_reset +lane=0``
     - HopID 33 on slot 3 with credit limit 8, descriptor 60 of three
       64-dword packets started, and ``link_enable`` cleared 0, 8, 16 and
       24 cycles after the ``START_SLOT`` response, so that at most the
       first packet has started: four rounds with ``DISABLED`` held 400 to
       600 cycles, and three with ``phy_pll_locked`` low from before the
       start and two ``CONTROL`` writes back to back (clear, then set), so
       that the link waits in ``WAIT_PHY`` until ``phy_pll_locked`` rises
       400 to 600 cycles later. After each retrain descriptor 61 (eight
       2-dword packets) with no grant, then a grant of every packet since
       the retrain. Last, the HopID unbound
     - no link exit when ``phy_pll_locked`` falls in ``ACTIVE``; link
       events ``ACTIVE`` to ``DISABLED`` to ``WAIT_PHY`` to ``TS1`` to
       ``TS2`` to ``ACTIVE``; no packet received before the exit, and after
       the retrain the three packets, or the second and third with the
       first lost at the exit and no other loss; then exactly the limit
       less the packets sent since the retrain from descriptor 61, the rest
       after the grant, and the unbind ``OK``
   * - ``+then=credit_retrain`` after ``test=lane_reset +lane=1``
     - one slot with credit limit 4 and a gap of 24 cycles sending 3-dword
       packets, a grant of one credit per packet, cut ones included, and
       eight lane resets with the lane clock stopped in mid-traffic
     - at least 8 packets in the 400 cycles after each retrain, link events
       of cause 2 for each, and the unbind of the stopped slot ``OK`` once
       every grant has arrived
   * - ``test=back_to_back``
     - one HopID looped at 2 dwords (300 packets) then 65 dwords (40), then
       3,000 partner packets, half of them header-only, over ten HopIDs,
       then one HopID at full rate at 2, 65 and mixed lengths. One HopID
       has PRBS seed 5, so its start state is zero at sequence number 5.
       Last, 1,200 header-only packets from one slot with limit 255 and a
       grant per packet, then 400 from each of three slots at one priority
     - 11,440 bytes and no error on the looped HopID, exact counters on
       every HopID, ``RX_DWORDS`` delta equal to the dwords sent, no idle
       dword among 1,000 header-only packets of one slot nor among about 900
       of three
   * - ``test=trace``
     - 2-dword packets for about 3,000 cycles with ``trace_enable``, and
       every bank read out with ``m_axis_tready`` high 40% of cycles
     - both banks closed after 1,400 cycles, 256 entries in each closed
       bank, every entry equal to a sent header and its first dword, in
       order and with rising timestamps, also where the read-out stalls,
       grant flags, logged plus ``TRACE_OVERFLOW`` equal to the headers
       sent
   * - ``+then=credit_exit`` after ``test=trace``
     - one slot with credit limit 7 sending 48-dword packets back to back
       with a grant per packet, and four partner retrains with the grants
       stopped 0, 120, 200 and 270 cycles ahead. Then one slot with limit 16
       and 44-dword packets, and three resets of lane 0 in mid-traffic with the
       grants stopped 0, 560 and 1,200 cycles ahead. After each exit one
       grant of the whole limit, then a grant per packet again
     - exactly the limit of packets after each exit, counted from the end
       of the design's data blocks at the partner to 3,000 cycles after
       ``ACTIVE``, whether picked packets waited at the exit or the slot had
       run dry. Link events of cause 3 or 2, twice the limit sent within
       3,000 cycles of the grants resuming, and each slot's unbind ``OK``
       at the end
   * - ``test=backpressure``
     - ``m_axis_tready`` high 15% of cycles, the PLL unlocked for 300 cycles
       after ``link_enable``, 300 commands with known answers and a looping
       descriptor chain with done events
     - PHY enables ``2'b00`` in ``DISABLED`` and ``2'b11`` in ``WAIT_PHY``,
       link state 1 in STATUS, link events at start-up in order, every
       response value, descriptor events in order, seen plus
       ``EVENT_OVERFLOW`` equal to the descriptors done
   * - ``test=fast_partner +ppm=300``
     - the partner 300 ppm fast with lane 0 two blocks late, sending TS2
       until the design is active and then its own full-rate stream on eight
       HopIDs from the first data dword, for 100,000 cycles
     - exact counters, no header error, ``RX_DWORDS`` delta, no retraining
   * - ``+then=partner_ahead`` after ``test=fast_partner +ppm=300``
     - the partner's own stream of 2 to 4 dword packets on four HopIDs from
       its first data block, at two bring-ups after a core reset, then a
       partner retrain in mid-stream, then ``link_enable`` cleared in
       mid-stream and set again
     - the partner ``ACTIVE`` before the design at every bring-up, exact
       counters, ``RX_DWORDS`` delta and no header error after each, no
       header error across either retrain, link events of cause 3 for the
       partner's retrain
   * - ``test=credit``
     - header-only packets with limit 8 and 300 grants of one credit,
       rebinding, a grant sweep, host expected-entry writes, injected
       errors. Then the model cases below: a grant swept around an unbind,
       a HopID moved to another slot, slot fields 16, 17, 18 and 63 in
       ``WRITE_PATH`` with ``enable`` 1 and 0, and ``STOP_SLOT`` followed by
       an unbind in 16 rounds. Last, two slots at priority 0 (weights 1 and
       1, then 1 and 2) beside a slot at priority 5 with a gap of 2, then 3,
       for 950 header-only packets each time
     - exactly 308 packets, unbind and rebind ``REFUSED`` with credit out,
       ``OK`` once it is back, a rewrite refused only for a short, unbroken
       range of grant offsets, one sequence error for a host write during a
       packet stream, a seed write swept from 30 cycles before to 29 after
       the header of the packet before giving 0 or 64 errors over the two
       packets (both seen), seven injected errors counted, a bad-HEC grant in
       ``HEADER_ERRORS``, an unmatched grant in ``GRANT_UNMATCHED`` and as
       event 5. Out-of-range slot fields ``REFUSED`` with the path entry
       unchanged, slot 0 still unbound and grants to the unbound HopID
       unmatched. With ``enable`` 0 the fields 63, 16 and 18 complete
       ``OK`` and read back as written. HopID 5 then leaves slot 1, which
       refuses ``START_SLOT``, grants to both HopIDs are unmatched, and
       HopID 6 keeps slot 2, which field 18 would alias. The priority-0
       slots take turns, each for its weight
   * - ``test=descriptors``
     - a three-descriptor chain, a gap of 300, a long descriptor stopped and
       restarted. Then all 16 slots twice, with complementary HopIDs
       (``{slot, ~slot}`` and ``{~slot, slot}``), each on a chain of one
       packet, a descriptor of count 0 and eight packets with a gap of
       60 + 40 x slot cycles, every slot unbound once its credit is back
       while the higher slots still run. A descriptor of count 0 alone,
       ``START_SLOT`` on slot 63, a bad ``tkeep`` on each beat of a
       five-beat and a two-beat command, five and six data dwords, an
       address walk over the four host memories (index ``8'h99`` and its
       eight one-bit neighbours), ``READ_MEMORY`` of memory 5, every
       register. Between the sweep and the walk, every slot runs one chain
       (a header-only packet, eight descriptors of count 0, a header-only
       packet) alone and then beside the 15 other slots, which loop on a
       descriptor of count 0 that names itself
     - seven chain packets and two done events in order, ``START_SLOT``
       refused unbound and running, packet spacing, nothing after
       ``STOP_SLOT``, memory read-back, ``BAD_COMMAND``, ``BAD_KEEP``,
       ``REFUSED`` on read-only registers. In the slot sweep nine packets
       per slot, spacing at least the gap, done events for the first and
       last descriptor in order, exact counters, unbinding ``OK`` and
       ``START_SLOT`` ``REFUSED`` after it, ``EVENT_OVERFLOW`` 0. Nothing
       sent for count 0 and a second ``START_SLOT`` ``OK``, the descriptor
       unchanged by refused writes, every walked entry read back, one
       response for memory 5, every register value. For every slot the
       chain's span between its two done events grows beside the looping
       slots by at most 135 cycles (9 fetches x 15), and by more than 0
   * - ``+then=grant_exit`` after ``test=descriptors``
     - two slots (HopIDs 3D and 3E, slots 14 and 15) with credit limit 12
       on looping chains of 0 to 3 dword packets with gaps of 0 to 6
       cycles, and no grant until each has sent its limit. Then 51 link
       exits, each right after one grant of 1 to HopID 3D (every other
       round also one to HopID 3E, two dwords ahead of it in a partner
       retrain from the third dword on, right behind it otherwise): 16
       partner retrains with the grant at each dword of the last pair but
       one before the partner's TS1, twice each; 16 resets of lane 0, 8 to
       23 cycles after the grant's block went on the lane; 19 clears of
       ``link_enable``, 0 to 18 cycles after it, each set again 50 cycles
       later (from 15 cycles on a packet of the granted slot is picked
       ahead of the clear). Last, a grant of the whole limit to each, then a grant per
       packet
     - the credit scheduler's ``grant_to_eligible`` assertion on every
       grant, exactly 12 packets of each HopID after each exit with no
       grant (from the end of the design's data blocks at the partner to
       800 cycles after ``ACTIVE``), link events of cause 3, cause 2, or
       ``ACTIVE`` to ``DISABLED`` and back, every packet checked by the
       partner, twice the limit within 3,000 cycles of the grants resuming,
       and both unbinds ``OK``
   * - ``test=sideband``
     - bit time 16 cycles, requests from the partner and from the host.
       Last, two core resets, each after a host write to scratch 3 that the
       partner answered with sequence bit 0
     - identification, link state, scratch write and read, a repeated
       sequence bit answered with the previous response, a bad checksum
       dropped, unknown address and type, answers within 4 bit times, a
       retry after a dropped frame, a bad answer and a wrong sequence bit
       dropped, ``TIMEOUT`` after four frames, the read of ``8'h00`` before
       the next request after each of two time-outs, requests from both ends
       at once, ``LANE_INIT`` retraining with the partner late into ``TS2``.
       After each core reset the read of ``8'h00`` with bit 0 ahead of the
       next host write (to scratch 3, then 4), which completes ``OK`` with
       the partner holding the new data
   * - ``test=workload +ppm=-300 +skew=3 +seed=2``
     - the workload with the partner 300 ppm slow and lane 1 three blocks
       late. Then the partner's own stream on two HopIDs at 4, 5, 6 and 3
       blocks, each taken up by clearing and setting ``link_enable``, except
       that 3 after 6 is set while the link retrains with ``link_enable``
       kept. Last, 6 blocks again through a retrain started by the partner,
       then ``link_enable`` cleared and 3 blocks
     - as the workload. At 4 blocks the outcome that ``STATUS`` shows,
       checked as at 3 or at 6 blocks. At 6 blocks link events of cause 4
       and none of cause 1 or 2, the skew error and no alignment in every
       ``STATUS`` read (every 250 cycles), no change of ``RX_DWORDS``, no
       header error and zero counters while the partner sends. At 5
       blocks, with header-only packets, events of cause 4 and no header
       error. At 3 blocks the link active and aligned with the skew error
       cleared, both with ``link_enable`` kept and after it was cleared,
       and exact counters and ``RX_DWORDS``. The partner's retrain gives
       cause 3, and clearing ``link_enable`` clears the skew error

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1

   * - finding or case
     - run
   * - R1, back-to-back packets of one HopID at 2 and 65 dwords
     - ``test=back_to_back``
   * - R2, trace banks under short packets
     - ``test=trace``
   * - R3, random egress backpressure
     - ``test=backpressure``, and the monitor in every run
   * - R4, a far end 300 ppm fast at full rate
     - ``test=fast_partner +ppm=300``
   * - R10, core reset between clock edges
     - ``test=core_reset``
   * - R11, lane reset with its clock stopped
     - ``test=lane_reset +lane=0`` and ``+lane=1``
   * - lane reset held with its clock stopped after a lane skew exit
     - ``test=lane_reset +lane=0`` and ``+lane=1``
   * - host sideband request after a core reset
     - ``test=sideband``
   * - R12, counter read in the first cycle the sweep allows
     - ``test=core_reset``
   * - R13, grant to eligibility from the ports
     - ``test=workload``
   * - header-only packets back to back on different HopIDs
     - ``test=back_to_back``
   * - core reset asserted late in a cycle
     - ``test=core_reset``
   * - slot HopID change with credit out or a grant in flight
     - ``test=credit``
   * - host seed write during a packet of that HopID
     - ``test=credit``
   * - lane skew beyond the deskew range
     - ``test=workload +ppm=-300 +skew=3 +seed=2``

Protocol model cases
--------------------

Each counterexample of the protocol models has a case at the ports. The
checks follow the interface, which in one case differs from the rule the
model suggested (a HopID written with another slot moves).

.. list-table::
   :header-rows: 1

   * - counterexample
     - run
     - check
   * - stale response after a time-out, request acted on
     - ``test=sideband``
     - the partner writes scratch 5 and loses all four answers, so the host
       gets ``TIMEOUT``. A write of other data to scratch 5 must reach the
       line as a read of ``8'h00`` with the unchanged sequence bit, answered
       with the stored response, and then the write with the bit toggled.
       It completes ``OK`` and the partner holds the new data
   * - stale response after a time-out, request never received
     - ``test=sideband``
     - after a ``TIMEOUT`` with all four frames dropped, the partner acts on
       the read of ``8'h00`` as a plain read (answer ``8'h5C``), and the
       host's read then completes ``OK``
   * - TS2 tail in ``ACTIVE``
     - ``test=sideband``
     - the partner enters ``TS2`` six block times late and sends 24 TS2.
       The link is ``ACTIVE`` 3,000 cycles later, with link events
       ``TS1``, ``TS2``, ``ACTIVE`` only, ``TRAIN_RETRIES`` 0, and at least
       one partner TS2 sent after the design's first data block
   * - grant still in cycle 1 at an unbind
     - ``test=credit``
     - an unowed grant to HopID 38 (slot 7 at limit 8) enters the checker
       at offsets from -8 to +8 cycles around the unbind's response.
       ``REFUSED`` comes with one grant event. ``OK`` comes with either an
       unmatched event and ``GRANT_UNMATCHED`` 1, or a grant event before
       the response, and never with a grant event for slot 7 after it
   * - one HopID on two slots
     - ``test=credit``
     - HopID 5 moved from slot 0 to slot 1 gives ``OK``, the new entry,
       grant events naming slot 1 and ``START_SLOT`` 0 ``REFUSED``. A move
       onto the slot of HopID 6 is ``REFUSED`` and changes neither
   * - pick after ``STOP_SLOT``
     - ``test=credit``
     - slot 8 (HopID 39, limit 4, gap 120, header-only packets) gets
       ``STOP_SLOT`` and the unbind back to back, at 16 points across the
       gap, with grants held back from the stop. Every packet is on HopID
       39, the unbind is ``REFUSED`` while credit is out (one credit short
       when more is out), and ``OK`` once the partner has returned all of it

In the sweep of a grant around an unbind, the offset is the grant's entry
cycle, from its event timestamp, less the accept cycle of the ``WRITE_PATH``
header plus the response delay of a rewrite with no grant near. A refusal
answers a cycle or two later, so the response itself is not used. The write
is timed from the cycle in which the partner put the grant's block on the
later lane. The measured entry still moves by a cycle with the phase of the
lanes and of the write, so a missed offset is tried again with the write
moved by up to two cycles either way. Single offsets can stay out of reach,
and the run asks for both ends of the range and no two missed in a row.

Fetch order and lane flush
--------------------------

Two rules of the interface are timing rules that a single run cannot pin
down, so each is checked against a twin run.

Descriptor fetch order. A slot gets every descriptor at most 15 cycles
later than it would with no other slot fetching. The chain's span is taken
between the timestamps of its two done events, so neither the command path
nor the partner enters it, and no host command touches the descriptor
memory during a span. The looping slots ask for a fetch again as soon as
their last one lands, so the arbiter has a waiting slot in every cycle.
Each of the chain's nine fetches may wait 15 cycles, 135 in all. We see 106
for every slot. A slot that the arbiter passes over while others wait never
finishes its chain beside the loop, and the run fails on that.

Lanes reset together. The time from a lane reset to block lock depends on
where the search starts in the partner's stream, and so on how many early
words the buffer drops, which the interface leaves open. No bound on it
would catch a buffer that starts a word early or late. The interface
promises no common lock time, because each lane's release and flush
handshake pass synchronizers of their own. In the bench the two lane clocks
are in phase with fixed phases against ``core_clk``, every synchronizer
resolves on the same edge on both lanes, and the test asks for the same
lock cycle on both, which needs no such figure. This is stricter than the
interface and holds only for these phases. We see both locks in the same
read, 2,124 cycles after the release. A word from before
the flush ahead of one lane's stream moves that lane's search by at least
32 bits, and its lock by tens of blocks.

Limits
------

* The deskew FIFO levels and the pick of each cycle are not visible at the
  ports. We check the outcome instead: no loss, exact counters and the
  order of packets on the lanes.
* Whether a grant and a pick met in one cycle is inferred from the count of
  packets, which is exact only if both apply.
* The refusal for a grant in flight is found by sweeping the grant against
  the command, so its exact window is not checked.
* The partner answers sideband requests one bit time after their stop bit.
  Other answer delays are not tried.
* Lock loss is tried with eight invalid sync headers in a row, not with
  exactly four, so where the 64-block window starts is not checked.
* Memory 5 is read for a single response only, and its status is not
  judged.
* At 5 blocks of skew the link can be active for a few cycles at each
  retrain, and some packets get through. Which ones is not predicted. The
  partner then sends header-only packets, so a cut packet cannot show as a
  header error, and a pair of blocks put out of step would show as one
  unless both halves come from headers of the same HopID.
* The skew between three and five blocks is tried at one phase only (4
  blocks minus the phase offset), where the deskew absorbs it.
* The number of packets waiting in the framer at a link exit is not
  visible at the ports. The credit exit run infers it from the count on
  the 1.3.2 RTL less the limit (four and five at the first exits at limits
  7 and 16, down to none), so the filed counts of one waiting packet (8 and
  17) are not reproduced at the exit itself. Only lane 0 is reset there.
* The grant exit run places each exit by its distance in cycles from the
  grant's block on the lane, not from the cycle in which the grant is
  matched, which the ports do not show. Read once in the simulator from
  the scheduler's grant match and ``link_active`` (a probe that is not part
  of the bench), the partner's TS1 falls 0 to 7 cycles after the match,
  the lane reset 0 to 9 cycles and the cleared ``link_enable`` 0 to 3
  cycles (at the first 15 distances), so that each kind has the link leave
  ``ACTIVE`` in the cycle right after a match at least once. The run does
  not check that it does, nor that the last four clears come after the
  pick of the granted slot, which the same probe found.
  ``LANE_INIT`` and lost block lock by bad sync headers are not tried
  there, and no grant meets an exit while the slot is being picked in a
  stream of grants.
* Whether the framer starts a packet after an exit is visible at the
  ports only where the packet is then missing after the retrain, as in the
  enable exit run and the clears of the grant exit run. In the data slots
  between a partner's TS1 and this end's first ordered set, a packet given
  to the lane there is cut by that ordered set, which the ports cannot
  tell from a packet started before the exit; the RTL assertion
  ``start_needs_active`` checks it in every run of the simulators, and
  gate-level runs have no such assertion.
* The enable exit run cannot see what the lanes carry in ``WAIT_PHY``,
  since the partner locks only on ordered sets; it judges the packets
  received after the retrain. In all seven rounds of the simulator run the
  first packet had started and was lost at the exit, so the case of all
  three waiting is not reached. One slot is tried, and ``TX_DWORDS`` is
  not compared with the dwords received around an exit.
* After a retrain the partner still sends grants that it queued before it,
  and with ``grant_cut_packets`` it grants a cut packet, though the
  interface asks a far end to grant only packets received after the
  retrain. The limit caps them and no run checks them. The credit exit run
  stops the grants and is not affected.

Surviving mutants
-----------------

The one sign-off mutant that no run catches reloads the return checker's
context seed in every cycle from the start seed, not only when a header is
at stage 3. Its proof does not finish in the mutant check's time, so the
argument that it is equivalent, with every output the same in every cycle,
is given here.

* The context seed reaches the outputs only through three registers: the
  PRBS start state, the pattern start and the seed of the write-back
  buffer. Each loads it only in a cycle with the sequence dword at stage 3,
  so an output can change only if the context seed differs in such a cycle.
* In that cycle the design holds the start seed taken with the packet's
  header at stage 3, and the mutant holds the start seed of the cycle
  before. Where the sequence dword follows its header directly, these are
  the same cycle.
* Otherwise the cycles in between carry no dword. The merge holds its
  output register then, so stage 3 repeats the header's HopID. It loads
  the register without delivering only in a lane flush, which in ``ACTIVE``
  comes with a lane reset or an ordered set that cuts the packet, or with a
  late TS2, which the far end sends only before its first data block. No
  header is at stage 2 either, so the seed captured from the expected
  memory does not change. The buffer's HopID and seed change only with a
  sequence dword.
* Only the buffer's pending flag can fall in between, when its write-back
  is done, and then the start seed of a header with the buffer's HopID
  moves from the buffer's seed to the captured one. These are equal. While
  the buffer holds an entry, the host cannot write that HopID's entry (a
  host write waits for the buffer, and one during the packet before cancels
  the write-back), so the memory from which the header's seed was captured
  holds the buffer's seed.

Back-to-back packets of one HopID (``test=back_to_back``) and host seed
writes swept around a packet (``test=credit``) agree with this.

The mutant that changes the reset value of a framer queue entry's pattern
mode (``entry_mode`` in ``tx_framer``) is also equivalent, since that value
can reach no output.

* The mode is copied into the send register with the entry's header and
  steps the pattern only in the pattern phase, which a packet enters from
  payload dword 2 on.
* A packet of two or more dwords makes its entry ready only when its
  pattern is prepared, and the preparation writes the mode in that same
  cycle. The enqueue clears the ready flag of such a packet, so the mode it
  leaves with is always one that a preparation wrote after the last reset.
* A packet of one dword or none is ready at once and may copy a mode left
  from reset or from an earlier packet, but it has no pattern phase, and
  the next header replaces the send mode before any pattern dword is sent.

The mutant check proves this within its time in some runs and not in
others, so the mutant is replaced by another draw in one run and counted
as a survivor in the next. Run r17 caught 19 of its 20 control mutants, and
a later clean-clone run of the same commit 18, with this mutant surviving
beside the context seed mutant above.

Release 1.2: counter snapshot
-----------------------------

Release 1.2 adds the counter snapshot described in Buteo-TGX interface
(Registers, Counter snapshot), with ``test=snapshot`` as the new test. In
release 1.2 the bench changes stood as a patch applied to a copy of the
design; from release 1.3 they are part of the bench. Sign-off takes twelve
runs at most and the bench already had twelve, so the test follows the core reset test in the same run
(``+test=core_reset +then=snapshot``), starting from a core reset of its
own. It also runs alone as ``+test=snapshot``.

The run checks the following.

* Indexes 13 to 15 read 0 before any snapshot and again after a core reset.
  Before release 1.2 they completed ``REFUSED``. The descriptors run now
  reads them as 0 beside the other registers.
* Two slots send 64 and 40 dword packets while the partner sends its own
  stream on two HopIDs, both at 0.97 data dwords per cycle. Under this
  traffic we take 33 single snapshots with the port idle, one at each phase
  of the 33-cycle lane frame, and eight pairs of snapshots on consecutive
  commands. Every value of every snapshot is compared exactly.
* ``CONTROL``, the settled ``STATUS`` of the link and ``TRAIN_RETRIES`` are
  unchanged after the snapshots, no event arrives and the partner sees no
  link drop. Half of the snapshots carry a data dword of 0, which would
  stop the link if it reached ``CONTROL``.
* Writes to 14 and 15 complete ``REFUSED``, and so do reads and writes of
  16, 29 and 255. Index 29 has the low four bits of 13. A write to 13
  without its data dword, with two data dwords, or with a bad ``tkeep`` on
  either beat takes no snapshot. The snapshot registers read the same
  afterwards, and again after a reset of lane 1.
* A snapshot is the first command after a core reset. It must be accepted at
  the first edge with ``s_axis_tready`` high and complete ``OK`` while
  ``STATUS`` still shows the sweep running. Its ``SNAP_TIMESTAMP`` is
  exact, below 256, and both dword counts are 0.
* At the end of the traffic, ``RX_DWORDS`` and ``TX_DWORDS`` equal the
  dwords that the partner logged, and the counters of both HopIDs are exact.

Exact values
~~~~~~~~~~~~

The interface puts the copy of a command with the port idle at the fourth
rising edge after the edge that moves its last dword, and a
``READ_REGISTER`` of ``TIMESTAMP`` at the same place returns the same
value. After each core reset we read ``TIMESTAMP`` with the port idle and
keep its value less its copy edge. Every later read must give the same
difference, and ``SNAP_TIMESTAMP`` must be that difference plus the
snapshot's copy edge.

The interface does not say where in the stream ``RX_DWORDS`` and
``TX_DWORDS`` count. The reference model therefore takes each counter as the data-packet dwords
seen at the pins before the copy edge, less a fixed latency, and measures
that latency with reads of the live counter. The partner logs every
data-packet dword with a ``core_clk`` edge.

* A TX dword is logged at the edge that sends its last bit. The framer hands
  the lanes one dword per cycle and each lane sends 16 bits per cycle, so
  this edge follows the count by a fixed number of cycles. The first bit
  does not, because the four-bit sync headers move the dwords of one block
  in each frame by a cycle against the others.
* An RX dword is logged at the first edge after both lanes have captured the
  word that holds the last bit of its block, plus its place in the block
  (0 to 7). A lane captures a whole 32-bit word with its falling-edge half,
  and the merge delivers a block one dword per cycle once both lanes have
  it.

Each read with the port idle leaves the latencies, from -200 to +200 edges,
that give its value. The reads fall once at each of the 33 frame phases for
each counter. A snapshot is judged only where every latency left gives the
same value, and the run fails if no latency is left or the values differ.
We see one latency for each counter: the RX count 11 edges behind the pins
and the TX count 14 edges ahead of them.

The second of two consecutive commands waits in the port, and the interface
gives no cycle for it. Its copy edge is taken as its response edge less the
response delay of the single snapshots, which must be the same for all 33
(5 edges).

Fault runs
~~~~~~~~~~

The run was tried on the released RTL of the command port and on three
copies of the patched RTL with one fault each. It failed every time.

.. list-table::
   :header-rows: 1

   * - RTL
     - first failures
   * - released, before release 1.2
     - reads of 13 to 15 ``REFUSED`` before any snapshot, then each
       snapshot ``REFUSED`` until the run stopped at 20 errors
   * - copy one cycle late
     - all three values one above the model from the first snapshot on
   * - ``RX_DWORDS`` and ``TX_DWORDS`` swapped in the copy
     - both dword counts of every snapshot wrong
   * - snapshot decoded from the low four bits of the index
     - the refused write to index 29 took a snapshot

An earlier version of the model logged TX dwords at their first bit. It
fitted a single latency to 24 reads at random phases and then missed 13 of
36 snapshots by one. The reads now cover every frame phase.

Limits of the snapshot checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The latencies are measured in the run, from the design's own reads. A
  fault that moved register reads and snapshots alike by a cycle would
  shift the measured ``TIMESTAMP`` difference and latencies with it and go
  unseen. The interface does not tie ``TIMESTAMP`` to a pin edge, so the
  difference itself is not judged.
* The copy edge of the second of two consecutive snapshots rests on a fixed
  response delay, which the interface does not give.
* The pin timing is exact only with the lane clocks in a fixed phase to
  ``core_clk``. The run uses the partner at 0 ppm with lane 1 one block
  late, and no snapshot is taken with a frequency offset or a lane skew
  other than that.
* A snapshot during a retrain or in the cycle of a lane reset is not tried.
  The lane reset check resets lane 1 with its clock running.
* The test clears ``link_enable`` before each of its core resets. The TX
  lanes are defined only from the fourth edge of a core reset, and the
  partner judges them until ``phy_tx_enable`` falls. On an active link with
  no packet in flight, it read the stream cut off by the reset as a header
  with a bad HEC, in one sign-off run and in two of seven seeds with the
  team's simulator. A core reset on an active link is therefore tried
  only mid-packet, in the core reset run.

Release 1.3.1: lane skew error seen
-----------------------------------

Release 1.3.1 is a metal-only change that adds ``STATUS`` bit 11, lane skew
error seen, and makes ``ID`` read ``32'h4254_0002`` (Buteo-TGX interface,
Registers, Lane skew error seen and Identification). The released RTL,
testbench and reference model stay as they are. The bench changes stand as
``eco/metal_bench.patch``, which ``make metal-source`` applies with the RTL
patch to a copy of the design in ``build/metal/source``, and ``make
metal-bench`` runs the patched bench on the patched RTL. In the patched bench
every run expects the new ``ID``, and nothing else of the existing runs
changes. Sign-off takes twelve runs at most, so the new test follows the
backpressure test in the same run (``+test=backpressure +then=skew_seen``),
starting from a core reset of its own. It also runs alone as
``+test=skew_seen``.

While the test runs, the monitor logs every ``STATUS`` read with its word
and every link event of cause 4, and at each checkpoint the reference model
judges bit 11 of every logged read in order, so no read goes unjudged. A
lane skew error is made by a partner retrain at six blocks of skew, which
overflows a deskew FIFO in ``TS2``. Once the event of cause 4 has come in,
the partner is given the run's skew again and takes it up at the retrain
that the design starts, so the lanes align and bit 7 clears.

* After the core reset, during the sweep and with the link disabled, two
  reads give bit 11 as 0, and ``ID`` reads ``32'h4254_0002``.
* Two slots send 64 and 40 dword packets and the partner sends its own
  stream on two HopIDs, at full rate both ways. Four reads 250 cycles
  apart, with no error, give 0.
* Four errors come and go between two reads, at random points of the
  traffic: a read, the error, the link ``ACTIVE`` again after 400 cycles,
  then two reads. The first gives 1 with bit 7 clear and the link active
  and aligned, the second 0.
* Errors end while ``STATUS`` is read back to back, with the first read a
  number of cycles after the partner is active again that steps from 0 to
  15 over the episodes. Every read with bit 7 set is an error in the cycle
  of the read, which must leave bit 11 set for the next read. Bit 7 falls
  at the edge after the first cycle with bit 4 (deskew aligned) set, so a
  read that shows both bits is made in the last cycle of the error, and
  the next read, with no error since, must still give 1. Episodes go on
  until two such reads have been made, for 48 at most, and the run fails
  without one. Bits 4 and 7 must go from (0, 1) through at most one read of
  (1, 1) to (1, 0).
* An error comes and goes, then both lane clocks stop together, so that
  neither deskew FIFO can overflow, and both lanes are reset and trained
  again. The first read after it gives 1 and the second 0.
* The traffic is then checked exactly again: ``HEADER_ERRORS`` 0 across the
  errors, then 3,000 cycles of full-rate traffic both ways with a read every
  250 cycles, each giving 0, exact counters on both HopIDs and at least 40
  TX packets from the two slots.
* An error comes and goes with no read after it, and a core reset follows.
  The two reads after the reset give 0.

The model takes bit 7 from the word of each read, which gives it in the
cycle of the read, and from the link events of cause 4. The interface puts
both the rise of bit 7 and the trainer's exit within three cycles of the
overflow, so an event marks bit 7 set within six cycles of its timestamp.
A read's cycle lies between the fourth edge after its last dword and the
edge of its response. Bit 11 of a read is 1 when bit 7 was set in the read
before it, or when an event lies wholly between the two, and 0 otherwise.
An event that may lie on either side of a read fails the run as not
predicted. The test therefore makes no read from the partner's retrain
until the design is active again, except in the back-to-back episodes,
where the reads start after the retrain at the run's skew and bit 7 is
already set. Timestamps are turned into edges with a ``TIMESTAMP`` read
after each core reset, as in the snapshot test.

Retrains cut packets both ways. The partner drops a cut TX packet as in
any retrain. Dwords that reach the design before it is ``ACTIVE`` again are
dropped, and the rest of a packet would parse as headers, so the partner
holds its own packets from its retrain until the design's event into
``ACTIVE``, and the checker model takes no packet until the traffic is
checked again.

Fault runs
~~~~~~~~~~

The run ``+test=backpressure +then=skew_seen`` was tried on two copies of
the patched RTL with one fault each in the bit 11 register of
``host_ingress``, and failed on both.

.. list-table::
   :header-rows: 1

   * - RTL
     - first failures
   * - never cleared by a read (the clearing branch taken out)
     - the second read after the first error that came and went, with
       ``STATUS`` ``32'h0000_0C1F``, gives bit 11 as 1 for the model's 0,
       and so does every read with no error after it (154 errors)
   * - cleared by a read even with bit 7 set (the read's clear before the
       error's set)
     - only the two reads after the reads in the last cycle of an error,
       with ``STATUS`` ``32'h0000_0317``, give 0 for the model's 1 (2
       errors). Every other read passes, because bit 7 is still set in the
       cycle after any other read with it set

On the patched RTL the run judges 276 ``STATUS`` reads, 95 of them with
bit 11 set and 68 with bit 7 set. It takes 21 back-to-back episodes to
make two reads in the last cycle of an error, and the run takes 0.63 s.

Limits of the bit 11 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The exact cycle in which bit 7 rises is not seen, so no read is made
  within six cycles of a lane skew event with bit 7 clear in the read
  before.
* A read in the last cycle of an error is found by stepping the start of
  the reads, not aimed at. The number of episodes it takes depends on the
  phase of the lanes.
* The lane reset with bit 11 set resets both lanes with their clocks
  stopped. A reset of one lane overflows the other lane's FIFO, which sets
  bit 11 again and would hide a reset that cleared it.
* Clearing ``link_enable`` with bit 11 set is not tried.
* Reads of ``STATUS`` that complete ``BAD_COMMAND``, ``BAD_KEEP`` or
  ``REFUSED`` (index 18, whose low bits are 2) are not tried with bit 11
  set.
