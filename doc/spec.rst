Buteo-TGX specification
=======================

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester. The tester ASIC carries two of them, one beside each USB4
port's SerDes. The block sends scripted transport-layer traffic over two
20 Gb/s lanes, checks the traffic that the far end returns, and is driven by
the host over two 32-bit AXI4-Stream ports. It is built in ASAP7 as one flat
level, ``buteo_tgx``, with a 1.25 GHz core clock, about 48,000 placed standard
cells and seven single-port SRAMs.

Data crosses the block twice. Received lane data enters at the PHY pins on
the east edge and is captured on each lane's forwarded clock. An elastic
buffer per lane carries it into ``core_clk``, where it is block-locked,
descrambled, deskewed and merged into one 32-bit transport stream. The return
checker parses that stream, checks payloads, hands credit grants to the
scheduler and logs headers, and host egress sends the results out at the west
edge. In the other direction host commands enter at the west edge, fill the
memories and start slots. The descriptor engine offers work to the credit
scheduler, which picks one packet a cycle for the TX framer, and the two TX
lanes encode, scramble and send it at the east edge.

Port behaviour, registers, memory fields and the outcome where requests meet
are given in Buteo-TGX interface and are not repeated here.

Clocks
------

=============  =======================  =======  ============  =========  =====
clock          source                   period   kind          insertion  skew
=============  =======================  =======  ============  =========  =====
``core_clk``   pin, west edge           800 ps   master        350 ps     80 ps
``tx_lclk``    ``core_clk`` / 2         1600 ps  generated     420 ps     80 ps
``tx_lclk_q``  ``core_clk`` / 2, fall   1600 ps  generated     matched    80 ps
``tx_lclkN``   output ports             1600 ps  on ports
``rx_lclk0``   pin, east edge           1600 ps  asynchronous  350 ps     30 ps
``rx_lclk1``   pin, east edge           1600 ps  asynchronous  350 ps     30 ps
=============  =======================  =======  ============  =========  =====

``core_clk`` comes from the tester PLL. ``tx_lclk`` is created at the output
of the bypass mux ``u_lclk_mux`` in ``tx_clock_gen``, and ``tx_lclk_q`` at the
output of ``u_lclk_q_mux``. The second divider copies the first on the falling
edge, so the edges of ``tx_lclk_q`` sit 400 ps after those of ``tx_lclk``.
Both are synchronous to ``core_clk``, and their insertion counts from the
``core_clk`` pin (about 345 ps planned, matched to each other). The forwarded
clocks ``tx_lclk0`` and ``tx_lclk1`` are generated on their output ports from
``tx_lclk_q``. The RX clocks are asynchronous to every other clock and to each
other, follow the far end within 300 ppm of 625 MHz, and have their 30 ps skew
bound over their lane's capture flops.

Setup uncertainty is 24 ps on ``core_clk`` and 48 ps on every lane clock, and
hold uncertainty is 8 ps on all. Setup and hold are checked at SS (0.63 V,
100 C) with a 5% OCV derate, and hold also at FF.

=========  =============================  ======================================
mode       clocks                         case analysis
=========  =============================  ======================================
``func``   all of the above               ``test_mode`` = 0, ``scan_en`` = 0
``shift``  three clock pins at 10 ns      ``test_mode`` = 1, ``scan_en`` = 1
=========  =============================  ======================================

The modes are ``constraints/func.sdc`` and ``constraints/shift.sdc``. In shift
``tx_lclk`` and ``tx_lclk_q`` are ``core_clk`` through the bypass muxes, each
still created under its own name. The constraints used inside the layout flow
leave ``scan_en`` free, so that the clock gates, whose test enable it is,
pass the clock in the timer, gated registers are timed and shift paths get
hold repair. They hold ``test_mode`` low as in ``func``, since a free
``test_mode`` gives ``tx_lclk_q`` a false early latency through the bypass
mux. Only the sign-off modes hold ``scan_en`` by case analysis.

Resets
------

Every register that has a reset has a synchronous one, except the eight flops
of the four reset synchronizers (``reset_sync``). The ``sync_cell`` flops
have no reset. A reset synchronizer asserts at once, releases
after two edges of its own clock, and passes its pin straight through in
``test_mode``.

=====================  ==============  ============  =========================
synchronizer           pin             clock         drives
=====================  ==============  ============  =========================
``u_core_reset_sync``  ``core_rst_n``  ``core_clk``  two flops to ``core_reset``
``u_tx_reset_sync``    ``core_rst_n``  ``tx_lclk``   TX output stages
``u_rx0_reset_sync``   ``rx0_rst_n``   ``rx_lclk0``  lane 0 capture, write side
``u_rx1_reset_sync``   ``rx1_rst_n``   ``rx_lclk1``  lane 1 capture, write side
=====================  ==============  ============  =========================

Core reset pipeline
~~~~~~~~~~~~~~~~~~~

The core synchronizer's output falls asynchronously with ``core_rst_n``. Two
more ``core_clk`` flops follow it, and the second is ``core_reset``, which
drives every synchronous reset in the domain and the AND gates at
``s_axis_tready`` and ``m_axis_tvalid``. The assertion is therefore
synchronous too, and the gates are timed as ordinary paths with no exception.
Edges are counted from the first ``core_clk`` edge that samples the pin's new
level.

====  ======================================  ================================
edge  ``core_rst_n`` falls                    ``core_rst_n`` rises
====  ======================================  ================================
1     first flop sets                         synchronizer stage 1 releases
2     ``core_reset`` rises, handshakes low    synchronizer output rises
3     registers load reset values             first flop clears
4                                             ``core_reset`` falls, gates open
5                                             logic runs, sweeps start
====  ======================================  ================================

Edge 2 is the last edge at which a dword can move on either host port, and
the registers behind the ports take reset one edge later. At edge 4 the
registers load their reset values for the last time. The skid buffer's ready
register resets low and sets at edge 5, so ``s_axis_tready`` rises after
edge 5 and the first command dword can move at edge 6. The timestamp counts
from edge 5.

Outcome of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n``. Every ``core_clk`` register takes its reset value as listed in
Buteo-TGX interface, section Resets. The TX synchronizer asserts with the pin.
The divider still toggles at edges 1 and 2 and is held at 0 from edge 3, so
both TX output register groups see at least one edge with ``tx_reset`` high.
The TX data pins then hold zero and the forwarded clocks stop. ``phy_tx_enable`` and ``phy_rx_enable`` fall
at edge 3. Each elastic buffer is emptied on both sides through its reset
handshake, and the other lane registers on ``rx_lclkN`` are left alone.

After release the divider toggles from edge 5. The TX synchronizer releases
on the second ``tx_lclk`` rising edge and the TX output stage runs from the
third. The path configuration and counter sweeps take 256 cycles from edge 5.
Commands that touch those two memories complete after ``STATUS.sweep_done``
is set, and all other commands complete at once. Descriptors, patterns,
expected entries and trace contents keep their values, and both trace banks
are free.

``rx0_rst_n``. The PHY holds it low while ``rx_lclk0`` is unstable or stopped.
Lane 0 capture and the buffer's write side reset on ``rx_lclk0`` edges, and
the synchronizer holds them in reset for at least two edges after the clock
restarts, whenever the pin is released. The pin also goes into ``core_clk``
through a ``sync_cell`` of the buffer as a flush request, which needs no
``rx_lclk0`` edge, and raises ``lane_reset_core``, which
empties the read side and clears lane 0's block sync, descrambler and deskew
FIFO. Lane 0 loses block lock, so an ``ACTIVE`` link goes to ``TS1`` with a
link event of cause 2. When the clock stops more than about six blocks
before the reset, lane 1's deskew FIFO has already overflowed and the link
has left ``ACTIVE`` for lane skew (cause 4). A packet cut
off in the checker is ended at the cut, and its received dwords are checked,
counted and written back as at a normal end. The missing payload is not
counted as errors. Slots, configuration, counters, trace and lane 1 are
untouched, and the credit of every bound slot is at its limit while the link
retrains. On the TX side the packet being sent when the link leaves
``ACTIVE`` is cut and dropped, so that the far end's checker, which ends it
at the cut, sees a header as the first dword after retraining. No other
packet starts until the link is ``ACTIVE`` again (Scheduler, engine and
framer), so the packets waiting in the framer are sent whole after the
retrain.

The first access after release is a word at the lane 0 pins on the first
``rx_lclk0`` edge. Neither side of the buffer moves its pointer until both
have seen the reset end, so early words are discarded and no word captured
before the reset reaches the checker. Both pointers restart at entry 0, so
the first word that block sync receives is the first word written after the
flush, and the search starts at its bit 0. Lane 0 locks again after 16
consecutive valid sync headers, and the link retrains through ``TS1`` and
``TS2``.

``rx1_rst_n`` does the same for lane 1. Each lane locks on its own, and
the lock times can differ by many blocks even when both pins are released
together; the deskew FIFOs align the lanes.

Units and data flow
-------------------

=============================  ==========  ====================================
RX unit, east to west          clock       function
=============================  ==========  ====================================
``rx_capture`` (x2)            rx_lclkN    16 rising- and 16 falling-edge flops
``rx_elastic_buffer`` (x2)     both        8 x 32-bit FIFO, Gray pointers
``rx_block_sync`` (x2)         core_clk    gearbox to 132-bit blocks, lock
``rx_descrambler`` (x2)        core_clk    descrambles data block payloads
``rx_deskew_merge``            core_clk    deskew, one dword stream
``return_checker``             core_clk    parse, check, grants, log, counters
``host_egress``                core_clk    responses, trace readout, events
=============================  ==========  ====================================

=============================  ==========  ====================================
TX unit, west to east          clock       function
=============================  ==========  ====================================
``host_ingress``               core_clk    skid buffer, commands, registers
``descriptor_engine``          core_clk    slot transfer state, fetch
``credit_scheduler``           core_clk    ``N_SLOTS`` slots, one pick a cycle
``tx_framer``                  core_clk    headers, payloads, packet queue
``tx_lane`` (x2)               both        encode, scramble, DDR output
``tx_clock_gen``               core_clk    dividers and bypass muxes
=============================  ==========  ====================================

``link_trainer`` runs lane initialization and the sideband on ``core_clk``
and synchronizes the PHY status pins and ``sb_rx`` with ``sync_cell``. The
kit cells are reached only through the wrappers ``sram_256x128``,
``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_cell``,
``reset_sync`` and ``clock_mux``.

Host memory ports
~~~~~~~~~~~~~~~~~

Every memory that the host reaches has the same port shape. ``host_ingress``
holds ``host_X_valid`` with its write flag, index and data until
``host_X_ready`` is high, and the request is taken in that cycle.
``host_X_done`` pulses once per request when the write is done or the read
data is on ``host_X_rdata``, which is valid only in that cycle. The path port
adds ``host_path_refused``, valid with done. A counter read with
``host_count_clear`` is a read-modify-write by the checker that leaves zero.

The timestamp is owned by ``return_checker``. It is zero while ``core_reset``
is high and increments every cycle after, and every event source samples it
in the cycle of its event.

Scheduler, engine and framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* For each slot the engine drives two registered flags. ``work_if_idle`` and
  ``work_if_picked`` say whether the slot has a packet ready next cycle if it
  is not picked, or is picked, in this one. Work means running, a descriptor
  with packets left, and the gap elapsed (after a pick at cycle t, the slot is
  pickable from t + gap, and gaps 0 and 1 both allow t + 1).
* The framer's registered ``pick_ready`` guarantees a place for one more
  packet, because its five-entry queue then has two entries free.
* A pick needs ``tx_enable``, ``link_active`` and ``pick_ready``.
  ``pick_valid``, ``pick_onehot`` and ``pick_slot`` are combinational in the
  pick cycle.
* In the next cycle the engine pulses ``packet_valid`` with slot, length,
  pattern and sequence number, the scheduler gives ``pick_hop_q``, and the
  framer enqueues them.
* The framer starts a packet only while ``link_active`` is high. While it
  is low, the framer takes no entry off its queue, and a header held in its
  output register stays there while the lane is given idle dwords in its
  place, which ``TX_DWORDS`` does not count. Both act only in cycles in
  which the lane takes data, so no dword is replaced before the lane has
  taken it. The link trainer requests no ordered set in ``DISABLED`` and
  ``WAIT_PHY``, so every block there is a data slot, and so are the slots
  between any exit from ``ACTIVE`` and the first ordered set; the waiting
  packets stay in the framer through all of them and go out whole once the
  link is ``ACTIVE``. The packet being sent at the exit goes on until the
  first ordered set cuts it or it ends, in ``DISABLED`` into lanes that are
  off, and after a short ``DISABLED`` into ``WAIT_PHY``'s data blocks. The
  assertion ``start_needs_active`` checks in every run that no queue entry
  is read and no held header reaches the lane while ``link_active`` is low.
* While the link is down the framer drives the credit recount:
  ``recount_clear`` in the walk's first cycle, then ``recount_valid`` with
  ``recount_hop`` for each waiting packet, and ``recount_busy`` until the
  walk ends. The scheduler's ``recount_stall``, high with a grant, holds the
  walk.
* ``slot_bound`` tells the engine which slots are bound. A ``slot_rebind``
  pulse stops the slot and clears its sequence number.
* Slot commands are held until ``slot_command_done``. ``START_SLOT`` is
  refused on an unbound or running slot, and ``STOP_SLOT`` never is.
* The engine makes one descriptor access a cycle and yields to the host.
  Fetches are granted round-robin in slot order, from the slot after the
  last one served, with the pointer held as a thermometer mask like the
  scheduler's. A slot that needs a descriptor therefore waits for at most
  ``N_SLOTS`` - 1 fetches of other slots, one a cycle while the host is
  idle.

Eligibility of every slot is registered. Its next value is formed for both
outcomes in parallel, as the matching work flag AND bound AND next credit
nonzero, and the pick selects one. A grant and a pick on one slot in one
cycle both apply, and the credit becomes the lower of the limit and
credit + count - 1.

While ``link_active`` is low, grants are not applied and every slot's
credit is its limit less the packets of its HopID that wait in the TX
framer, because the far end's buffers are empty after training and those
packets are sent after it. The framer walks its five queue entries and then
a header held in its output register, after the exit and again after every
change of its queue. The walk's first cycle clears every slot's spent
credit, and each waiting packet then takes one credit back through the grant
HopID compare, one entry a cycle (a grant in the same cycle holds the walk
for a cycle). No pick is made then, so the count takes the picked outcome
and stays off the pick path. The walk ends seven cycles after the last
change, long before training can end (an assertion checks that it is idle
when ``link_active`` rises), and ``WRITE_PATH`` waits in its decode step
while it runs, so the binding rule sees the counted credit. The credit of
cut packets and of grants lost in a retrain comes back without a host
command.

A slot may change its HopID, by unbinding or by rewriting its own HopID's
entry, only when it is not running, its credit is back at its limit and no
grant for it is in the pipeline (matched in cycle 1 or being added in
cycle 2). Otherwise ``WRITE_PATH`` is ``REFUSED``. A grant whose HopID
compare comes after the change sees the new binding, and one that then finds
no slot is counted in ``GRANT_UNMATCHED``. This keeps credit earned under
the old HopID off the new one.

Return checker
~~~~~~~~~~~~~~

The expected sequence, seed and counters of the packet in progress are held
in registers. They are read at the header and written back at the packet end
through a one-entry write-back buffer. Each new header's HopID is compared
with the packet in progress and with the buffer, and a match is forwarded,
so back-to-back packets of one HopID never read stale state.

* Data packets of length 0 and credit grants neither read nor write the
  expected or counter memories. Every packet with payload therefore has at
  least one payload cycle with no header read, and the previous write-back
  takes it, so the buffer is free whenever the next packet ends.
* A host write of the expected entry whose HopID matches the packet in
  progress or the buffer cancels the sequence and seed part of that
  write-back and its forwarding. The counters are still written, and the next
  header of that HopID uses the host's entry.
* A counter clear of such a HopID makes that write-back start from zero, so
  the packet's own bytes and errors are written after the clear.

Grants leave the checker as ``grant_valid``, ``grant_hop``, ``grant_count``
and ``grant_timestamp`` from registers (see the grant pipeline below).

The checker takes the merged stream while the link is in ``TS2`` or
``ACTIVE``, since a far end that locks first leaves ``TS2`` up to about eight
blocks earlier and sends from its first data block. A packet in progress is
ended when the link leaves these states. A far end that retrains while this
end is in ``TS2`` needs eight more TS2 from this end, more than this end has
left to send, so this end goes ``ACTIVE`` first and leaves it at the far
end's TS1 or time-out before any new data is merged.

RX lanes
~~~~~~~~

``rx_capture`` registers ``{falling-edge bits, rising-edge bits}`` on the
rising edge, one word per ``rx_lclkN`` cycle with stream bit 0 in word bit 0.
The elastic buffer is written every ``rx_lclkN`` cycle and read whenever it
is not empty. The core side runs at twice the write rate, so about every
other core cycle carries a valid word and 300 ppm costs nothing.
``lane_reset_core`` is high in ``core_clk`` while the lane is in reset or
its buffer is being flushed, and every later RX unit clears on it.

Block sync slips one bit at a time until 16 consecutive valid headers,
with at least one complete ordered set among them, lock it, and loses lock
at the fourth invalid header within one of the 64-block windows counted from
lock. The ordered set is needed because
the filler byte holds both sync header patterns, so a TS1 stream shows valid
headers at about 28 wrong offsets. It passes blocks
only while locked. The descrambler reloads its seed on every ordered set and
lane reset and has a registered output. The merge keeps a deskew FIFO of at
five data blocks per lane (the head block keeps its entry while its eight
dwords leave), flushed on that lane's ordered set or
reset. It reads one block from each lane together and emits their eight
dwords at up to one a cycle. ``aligned`` is high once both lanes have had data
blocks since their last ordered set and neither FIFO has overflowed, and
``skew_error`` is high while either has. Both are registered. Every
unit after the buffer is driven by the valid flag and can take a word every
cycle.

TX lanes
~~~~~~~~

The divider flop ``div_rise`` toggles on ``core_clk`` rising edges and is
reset by ``divider_reset``, a copy of ``core_reset`` beside it, and
``div_fall`` copies it on the falling edge.
Each lane takes its 16-bit half of the framer dword in every cycle with
``ready``, eight halves per block, and starts an ordered set at a block
boundary while ``os_request`` is nonzero (1 TS1, 2 TS2). ``ready`` is high in
32 of every 33 cycles while data blocks are sent, and low while an ordered set
is sent. A phase flop reset together with the divider pairs two halves into
one word per ``tx_lclk`` cycle.

In the output stage each pin has a ``clock_mux`` selected by ``tx_lclk``,
which passes ``out_high`` while ``tx_lclk`` is high and ``out_low`` while it
is low. The forwarded clock leaves through an identical ``clock_mux``
selected by ``tx_lclk_q`` with constant inputs. Each output register is
loaded on the edge that deselects it (``out_high`` on the falling edge,
``out_low`` on the rising edge), so its value is settled before the mux
turns to it and a pin changes only with the select. A first version loaded
each register on the edge that selects it, which showed the old value
through the select arc and cost one clock-to-q (about 60 ps) of the TX
window.

Memories
--------

================  ===============  =========  =================  ============  ===============
memory            macro            size       owner              also          arbitration
================  ===============  =========  =================  ============  ===============
descriptors       fakeram_256x128  256 x 128  descriptor_engine  host_ingress  host first
path config       fakeram7_256x32  256 x 32   credit_scheduler   host_ingress  sweep first
expected entries  fakeram_256x64   256 x 64   return_checker     host_ingress  checker first
counters          fakeram_256x64   256 x 64   return_checker     host_ingress  checker first
patterns          fakeram_256x64   256 x 64   tx_framer          host_ingress  host first
trace 0 and 1     fakeram_256x128  256 x 128  return_checker     host_egress   never one bank
================  ===============  =========  =================  ============  ===============

The path configuration holds slot, priority, weight and credit limit per
HopID, and the expected entries hold sequence and seed per HopID. Where two
requesters meet:

* Descriptors. The host goes first, and the fetch follows in the next free
  cycle and reads the new entry.
* Path configuration. The sweep runs first, then only the host reaches it.
* Expected entries and counters. The checker goes first, and the host waits
  for a cycle with no checker access. At the line rate one cycle in 33
  carries no dword, so the wait is short. The sweep clears the counters
  before either reaches them.
* Patterns. The host goes first and the framer waits one cycle.
* Trace. The checker fills only a free bank and the host reads only a closed
  one.

Read data is valid in the cycle after the read only and goes straight into a
register. The macros have a typical timing view only, so they carry a 10%
derate and every figure that rests on them is an estimate.

Throughput
----------

Each lane pin carries 1.25 Gb/s, so a 16-bit lane moves 16 bits per core
cycle. Four 132-bit blocks are 528 bits, which is 33 cycles, and carry
512 payload bits per lane. Across both lanes that is 32 dwords in 33 cycles,
so 32 of every 33 cycles carry a dword (96.97%, or 38.8 Gb/s of transport
data). The one stall is the cycle with ``lane_ready`` low.

A 256-byte packet is a header and 64 payload dwords, so it issues in 65 ready
cycles. The framer starts a packet in the cycle after the previous one ends,
and header-only packets can go every ready cycle, because the scheduler picks
once a cycle and ``work_if_picked`` lets a slot with a gap of 0 or 1 go again
at once. The RX path takes a dword every cycle, more than the 32.0096 per 33
cycles of a far end 300 ppm fast. Five blocks of deskew FIFO absorb up to
three blocks (about 20 ns) of lane-to-lane skew at any phase, and five
blocks or more always overflow it. The head block keeps its entry while its
eight dwords leave and a block arrives every 8.25 cycles, so the limit
falls close to four blocks, where the phase of the lanes decides. An
overflow drops the newest block of the early lane and raises the registered
``skew_error``. The trainer takes it a cycle later and goes from ``TS2`` or
``ACTIVE`` to ``TS1`` with a link event of cause 4, so it never enters
``ACTIVE`` for a single cycle on a known overflow. ``STATUS`` bit 7 holds
the error until the lanes align again or ``link_enable`` is cleared. The four blocks
still queued ahead of the drop pair correctly, so the link has left ``TS2``
and ``ACTIVE`` long before a wrong pair could reach the checker. While the skew persists
the link keeps retraining, since the overflow returns after every ordered
set.

Timing budgets
--------------

Host ports
~~~~~~~~~~

The host DMA sits across the die and takes 520 ps (65%) of each 800 ps
cycle, which leaves 280 ps inside the block. Budgets count from the mean clock arrival, so
the port registers must sit near the mean of the tree.

==========================  ==========================================  ======
path                        taken from 280 ps                           left
==========================  ==========================================  ======
pin to input register       24 uncertainty, 30 setup, 10 derate         215 ps
output register to pin      24 uncertainty, 95 clock-to-q, 10 derate    150 ps
``m_axis_tready`` enables   24 uncertainty, setup, load mux, derate     150 ps
==========================  ==========================================  ======

Every host input and output is therefore registered at the pin with only a
buffer between. ``m_axis_tready`` is the exception, because a registered
ready would lose or repeat a beat, and it drives the load enables of about 40
output registers placed around the pin. The reset gates on ``s_axis_tready``
and ``m_axis_tvalid`` add one AND gate after a register.

RX capture
~~~~~~~~~~

Data is valid 260 ps either side of each ``rx_lclkN`` edge at the pins in an
800 ps unit interval, which gives input delays of 540 ps maximum and 260 ps
minimum against both clock edges at the pin. With Dc the clock delay and Dd
the data delay from the pins to a capture flop:

* setup slack = 800 - 540 - 30 - 48 - (Dd - Dc) = 182 - (Dd - Dc) ps
* hold slack = 260 - 10 - 8 - (Dc - Dd) = 242 - (Dc - Dd) ps

The capture flops sit within a few microns of their pins on a small local
tree, which holds Dc - Dd within about 100 ps and leaves at least 80 ps on
each side before derate.

TX output
~~~~~~~~~

Data leaves on ``tx_lclk`` edges and the forwarded clock on ``tx_lclk_q``
edges 400 ps later. With Dd and Dfc the delays from the two clock sources to
the data and clock pins, the 250 ps window either side of the forwarded edge
needs:

* setup: Dd + 250 <= 400 + Dfc - 48, so Dd - Dfc <= 102 ps
* hold: 800 + Dd >= 400 + Dfc + 250 + 8, so Dd - Dfc >= -142 ps

After about 20 ps of derate on each side, data must match the forwarded clock
within -120 to +80 ps. Both arcs into each output mux are timed with no
exception. The register arc is launched half a cycle before its mux input is
selected, so the window is set by the select arc, and the data and forwarded
clock muxes see the same select delays when the two trunks are matched. Data and clock leave through identical muxes
placed as one group per lane on matched trunks.
The two lanes sit side by side, which keeps lane-to-lane skew well under the
specification's 200 ps.

Scheduler loop
~~~~~~~~~~~~~~

One cycle covers the priority pick over ``N_SLOTS``, the round-robin choice
within the top priority, the one-hot grant, and the picked slot's credit and
eligibility update.

==============================  ======  ======
item, ps                        RVT     LVT
==============================  ======  ======
period                          800     800
setup uncertainty               -24     -24
clock-to-output at SS           -95     -70
setup                           -30     -20
5% derate on the data path      -35     -35
local skew and clock OCV        -55     -55
logic left                      561     596
==============================  ======  ======

We therefore plan about 560 ps of logic with RVT scan flops and about 600 ps
with LVT. The slot registers are never clock-gated, because an ICG's enable
setup and early clock would cost another 40 to 120 ps. Each priority has
its own round-robin pointer as a thermometer mask, set from the prefix OR
that finds its pick, so the pointers add no depth. Computed a cycle ahead
and registered are the engine's two work flags, each slot's eligibility split
by priority level (which keeps the priority compare out of the loop), and the
grant's match, count and count less one. If the trial synthesis still comes
in above the budget, the grant's add moves into a cycle of its own, which the
spare cycle of the grant pipeline allows. Long paths elsewhere are cut by
pipeline registers, never by multicycle paths.

Credit grant pipeline
~~~~~~~~~~~~~~~~~~~~~

=====  ========================================================================
cycle  action
=====  ========================================================================
0      header at the checker input, timestamp taken, checked and registered
1      grant fields from registers, HopID compared with every bound slot
2      match and count from registers, credit updated with any pick, event
3      slot eligible, the pick can take it
4      latest cycle allowed for eligibility
=====  ========================================================================

The budget is eligibility in cycle 4, which meets the specification's
6 cycles with 2 to spare. With the link ``ACTIVE`` in cycle 2 the scheduler
applies the count then and registers eligibility at its end, so the slot is
eligible from cycle 3; a grant met by a link exit is not applied. The
cycle left over can take a register stage between the match and the add if
the scheduler loop needs it.

Crossings
~~~~~~~~~

Gray pointers, reset handshakes, each lane reset pin into its buffer's
``core_clk`` flush request, and asynchronous inputs (``phy_pll_locked``,
``phy_rx_detect``, ``sb_rx`` and the three reset pins) are bounded with
``set_max_delay -ignore_clock_latency`` at 800 ps, the faster clock's period,
with hold cut. Elastic buffer data words are read only after the pointer has
been synchronized, so they are bounded the same way and listed as qualified.
``core_clk`` to ``tx_lclk`` is synchronous and timed normally.

Floorplan
---------

Core size
~~~~~~~~~

Utilization is the placed standard cells (taps included, fill and decap
excluded) plus the SRAMs, over the core area, on the routed layout.

=======================================  ======================================
item                                     figure
=======================================  ======================================
standard cells                           48,000 x 0.135 um2 = 6,480 um2
grown for scan, tree, repair, hold       x 1.15 = 7,452 um2
SRAMs                                    3 x 1404.5 + 3 x 702.2 + 351.1
                                         = 6,671 um2
area at 54% utilization                  14,123 / 0.54 = 26,154 um2
core at 1 : 1.4                          192 x 137 um
=======================================  ======================================

The macros are 16.72 x 84 um (``fakeram_256x128``), 16.72 x 42 um
(``fakeram_256x64``) and 8.36 x 42 um (``fakeram7_256x32``). The 678 SRAM
inputs are expected to need about 3,400 hold buffers, most of the 15%
growth. The cell area and growth factor are now the measured ones: the routed
cell area of run r06 was 1.245 times the netlist's, and the floorplan sizes
the core from the netlist area times that factor.

The die is the outline that the chip sees, so the aspect applies to it: the
die is 1.4 times as wide as it is tall, with the short edges east and west.
The core sits 2.16 um inside the die on the north and south edges, which
keeps the rows on the M2 and M4 track patterns (they repeat every 2.16 um in
y), and 1.08 um inside on the east and west edges. The core height is the
multiple of 2.16 um nearest to the one that gives both the planned aspect and
the planned area, and the core width follows from the die.

=======================================  ======================================
item                                     figure
=======================================  ======================================
core                                     200.448 x 140.400 um
die                                      202.608 x 144.720 um, 1 : 1.4000
die area                                 29,321 um2
utilization, routed                      54.2% (run r16), 54.9% with the clock gates (run r19),
                                         53.9% in 1.3 with 637 spare cells (run r25)
=======================================  ======================================

The outline was frozen with the RTL, and the floorplan stage stops if the
netlist gives another core. The floorplan check holds the die aspect within
0.5% and the routed utilization within one point of 54%.

Macros
~~~~~~

Every SRAM stands upright against the north or south core edge, because all
its signal pins are on M4 along one long side. No macro is rotated (R0 puts
the pins west, MY puts them east). Each has an 8 um pin channel in front of
its pin edge and a 2 um halo elsewhere. Two 84 um macros never share an x
range, and an 84 um macro never shares one with a macro on the opposite
edge.

=========  ==========================  ==========================  ============
x (um)     north edge                  south edge                  logic
=========  ==========================  ==========================  ============
0-8                                                                host I/O
8-61                                   trace 0 at 16.0, pins W     host units
                                       trace 1 at 34.7, pins E     above
61-69                                                              column
69-96      path config at 77.0, W      counters at 77.0, W         band
96-123     patterns at 98.0, E         expected at 98.0, E         band
123-131                                                            column
131-158    descriptors at 139.0, W                                 engine,
                                                                   merge below
160-192                                                            lane groups
=========  ==========================  ==========================  ============

The 84 um macros span y 0 to 84 (trace) and y 53 to 137 (descriptors), and
the 42 um ones y 0 to 42 and y 95 to 137.

* The middle band (y 44 to 93) and the two full-height columns carry the
  flows. RX words run from the east strip to the checker and on to the trace
  banks, and TX packets run from the scheduler to the framer and the east
  strip. Long wires cross the macros on M5 to M7, which the macros leave
  free.
* ``credit_scheduler`` and ``return_checker`` share the middle band, so the
  grant path is short. ``tx_framer`` sits near the patterns and the east
  strip, ``link_trainer`` near the PHY status pins, and ``host_ingress`` and
  ``host_egress`` above the trace banks (y 86 to 137).
* ``descriptor_engine`` and ``rx_deskew_merge`` sit below the descriptors
  (y 0 to 51).
* Any path between the host and PHY edges that crosses more than about
  100 um is pipelined.
* There are no hard fences. Macros, pins and I/O registers are fixed by
  script and found by query, and the timing-driven placer places the rest.

Pins
~~~~

=======  ================================================================  ===
edge     pins, in order                                                    n
=======  ================================================================  ===
west     host ingress (north), ``scan_in[0]``, ``core_clk``,                81
         ``core_rst_n``, host egress
east     tx1, tx0, PHY status and sideband, rx0, rx1 (north to south)      79
south    ``test_mode``, ``scan_en``, ``scan_in[11:1]``, ``scan_out``       25
=======  ================================================================  ===

Each lane clock pin sits in the middle of its 16 data pins, between bits 8
and 7, and each RX reset pin at the north end of its lane group.
``scan_in[0]`` moved to the west edge during closure, beside the flops
where chain 0 begins. The east order is the pin order handed to
the SerDes neighbour, and a project script holds the layout to it. The test
pins go in the gaps between the south macros (x 61 to 69 and 123 to 160).
Each RX lane's capture registers and each TX lane's output registers are
placed by script next to their pins, in the same pattern for both lanes.

Clock trees
-----------

* ``core_clk`` is built by the tree builder from the west pin, with clock
  wires estimated on M5 and bounded skew, so that gated branches are
  balanced with the rest. Clock gates cover register groups that are idle
  most cycles, never the slot registers (Power plan). The tree is built
  through the gates, and each gate is placed with its group. SRAM clock
  pins hang on the register tree.
* ``tx_clock_gen`` sits at the west middle beside the ``core_clk`` pin, and
  its dividers are clocked from the root ahead of the tree. ``tx_lclk`` and
  ``tx_lclk_q`` run east on two matched buffered trunks and end in a small
  tree each. The planned insertion is 30 (root buffer) + 73 (divider) + 45
  (mux) + 125 (trunk) + 70 (tree) = 345 ps against 420 ps. Hold on the
  ``core_clk`` to ``tx_lclk`` paths in ``tx_lane`` carries the offset this
  leaves.
* Each ``rx_lclkN`` enters in the middle of its lane's pins and drives a
  local tree of one or two levels with a skew bound, so that the 30 ps
  capture skew holds.
* Skew and insertion per domain are measured by script after every tree run.

Power grid
----------

VDD and VSS rails run on M1 and M2, straps on M5 and M6 (M5 also over the
SRAMs, whose supply pins are on M4), sparse M7 straps for the via stack, and
wide straps on M8 and M9. Signals use M1 to M7 only, and M8 and M9 carry
power only.

We assume that the chip feeds each rail from bumps 40 um apart, landed on the
M9 straps, which gives 15 to 20 feed points per rail over the core. Since
drops at different levels add, the block's share of the 3% static drop must
be stated. The bumps land directly on these straps with no chip grid in
between, so we take the whole 3% at this block level, 19 mV per rail at
0.63 V and SS. The SRAMs are taken at 2.5 mW per 256 x 128, 1.5 mW per
256 x 64 and 1.0 mW for the 256 x 32, 13 mW in all. The standard cell power
comes from the workload run's activity.

Power plan
----------

Release 1.0 (run r17) drew 58.72 mW at SS on the workload, as sign-off
reports it:

======================================  =======
group (sign-off figure)                 mW
======================================  =======
SRAMs (``macro_power_mw``)              37.45
registers (``sequential_power_mw``)     13.33
clock network (``clock_power_mw``)      5.08
logic (``combinational_power_mw``)      2.87
standard cells (total less SRAMs)       21.27
======================================  =======

The SRAM figure is the fixed 13.0 mW of the Power grid section plus the
kit's SRAM models, whose clock pin costs 1.345 pJ on every edge. The
standard cells are the target of release 1.1: at most 17.0 mW on the same
workload (``cell_power_mw``, 20% under 1.0), with the function, outline,
pins and every 1.0 target kept.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the 10,960 registers, 10,526 are ``SDFHx1`` (RVT), and in r17 each drew
1.18 uW of internal power on average, almost all of it from the clock pin:
a register whose data never changes draws the same. The clock network added
about 0.45 uW per register. Release 1.0 had no clock gate, so every register
was clocked in every cycle, though many are written far less often. A
register behind a gate whose enable is high a fraction *d* of the cycles
saves about (1 - *d*) x 1.18 uW, and part of the 0.45 uW of the leaf clock
nets behind the gate. An ``ICGx1`` costs about as much as one register
clocked every cycle (its latch and its output load).

Gating rules
~~~~~~~~~~~~

* Each gate is an instance of ``clock_gate`` (the kit's ``ICGx1``) with
  ``test_enable`` tied to ``scan_en``. Every gate passes the clock in
  shift, and in capture the registers behind it load on the functional
  enable, which scan patterns can then test.
* A gate's enable is its group's write condition OR ``core_reset`` (and OR
  the lane reset or slot rebind where that also writes the group), taken
  from registers or through a short path. Where the exact write condition
  has a long path, the enable is a registered superset of it. No enable
  comes from the scheduler's pick or from a port.
* The registers keep their names and their own load condition, so the gate
  only stops the clock in cycles in which the group keeps its value. The
  load mux stays, which keeps the cell area and the utilization of 1.0.
  Where the enable is not the load condition itself, an assertion beside
  the registers (``*_covers_load``) checks in every testbench run that the
  enable is high whenever the group loads. An enable that is wider than
  needed changes no function and shows only in the duty below and in the
  power.
* A group gets a gate only if it has at least 16 registers. The entries of
  one register array share one gate, open whenever any entry loads, since
  an array written on several clocks cannot be mapped by the sign-off
  mutant check's prover. At the duties below, a gate for each entry would
  save about 0.1 mW more.
* The gate sits in the unit that owns the group and is named
  ``u_clock_gate`` or ``u_clock_gate_NAME``.
* The tree builder builds a tree behind every gate, and balances the gated
  branches against the rest of ``core_clk``. The gate itself is placed by
  the placer, which pulls it to its registers.

Gated groups
~~~~~~~~~~~~

================  =================================================  =====  =========
unit              group and enable                                   gates  registers
================  =================================================  =====  =========
rx_deskew_merge   FIFO entries of each lane: a block written          2      640
descriptor\_      descriptor fields of all slots (``descriptor``,     1      1008
engine            ``next_descriptor``, ``length``, ``pattern``,
                  ``gap_less_one``, ``seq_number``): a slot rebind,
                  start, fetch issue or landing, or a slot in
                  ``pick_q``
descriptor\_      ``read_data_q``: a memory read returning            1      128
engine
credit_scheduler  configuration of all slots (``slot_hop``,           1      432
                  ``slot_priority``, ``slot_weight``,
                  ``slot_limit``): the apply state, whether or not
                  the bind is refused
host_egress       event queue entries (``event_word``,                1      472
                  ``event_time``): a valid record
host_egress       trace entry ``entry_data``: a trace read arriving   1      128
tx_framer         header fields of the queue entries                  1      315
                  (``entry_header``, ``entry_length``,
                  ``entry_pattern``, ``entry_seq``): an enqueue
tx_framer         first dword and mode of the queue entries           1      170
                  (``entry_first``, ``entry_mode``): a pattern
                  read returning
tx_lane           block register and scrambler (``block_data``,       2      156
                  ``block_is_os``, ``scrambler_state``):
                  ``block_done``
rx_descrambler    ``block_out``, ``block_is_os_out``,                 2      152
                  ``scrambler_state``: a block valid or a lane
                  reset
return_checker    host read registers of the expected and count       2      64
                  memories: the host read
host_ingress      command data words: a data dword taken from the     1      128
                  skid buffer
host_ingress      counter snapshot (``snapshot_timestamp``,           1      96
                  ``snapshot_rx_dwords``, ``snapshot_tx_dwords``):
                  a write to register 13 (Counter snapshot)
================  =================================================  =====  =========

Every enable also holds ``core_reset``. Synthesis merges the
``block_is_os`` registers of the two TX lanes, so the lane 1 gate drives
155 registers. That made 16 gates over 4,707 registers, 43% of the 10,960,
in release 1.1; the counter snapshot adds a 17th gate over its 96
registers.

Before the RTL was written we expected duties of 0.01 to 0.25 from the data
rates of the workload. The duties measured on the workload run of the RTL,
and the saving derived from them, are given below. The saving counts
1.18 uW per register for each cycle in which its gate is closed, less
1.18 uW for each gate, and gives no credit for the leaf clock nets behind
the gates. The table is written by ``scripts/gate_duty.py`` (``make
gate-duty``) from the duty probe of every gate in ``test=workload`` and the
register count behind each gate in the synthesized netlist.

.. include:: gate_duty.rst

The registers behind the gates are therefore expected to save 5.25 mW, and
the standard cells to come to about 16.0 mW on the workload (21.27 mW less
5.25 mW), 1.0 mW inside the goal before the layout is built. The leaf clock
nets behind the gates should save more, since the clock network drew about
0.45 uW per register in 1.0, and the hold buffers and clock buffers that
the gates add will cost some of it back.

Left ungated
~~~~~~~~~~~~

* The scheduler loop: ``slot_headroom``, ``slot_run``, ``eligible_level``,
  ``bound``, ``report`` and ``pointer_mask`` in ``credit_scheduler``, and
  ``running``, ``loaded``, ``use_next``, ``remaining`` and ``wait_count``
  in ``descriptor_engine``. Their write condition is the pick, the end of
  the one-cycle loop, and an enable taken from it would have to settle
  before the gate's earlier clock edge, 40 to 120 ps that the loop does not
  have (Scheduler loop).
* The RX capture registers and the TX output registers, whose clock paths
  are part of the PHY windows and are matched by placement, and the TX lane
  clock trees, which are matched trunks.
* The RX elastic buffers' entries on ``rx_lclk0`` and ``rx_lclk1`` (512
  registers, about 0.6 uW each at the lane clock's rate, 0.3 mW in all).
  The lane clock trees are one or two levels with a skew bound built for
  the capture registers; a gate level would change them for little.
* Registers written in most cycles: the block sync ``history`` and
  ``block_data`` (loaded on every word, though only read after a block is
  cut), the TX gearbox, the checker and merge pipelines, the host port
  registers and the timestamp counters.
* The host response words in ``host_ingress``, which four states of the
  command sequencer write (128 registers, about 0.15 mW).
* Groups under 16 registers, and the link trainer, whose registers are
  small groups with separate write conditions.

SRAM clocks are not gated in 1.1. The goal counts standard cells only, and
an SRAM's clock pin sits on the register tree with its hold repair, which a
gate would move.

Scan
----

The design is full scan with synchronous resets. The eight reset synchronizer
flops and ``div_fall`` and ``divider_reset`` of ``tx_clock_gen`` are the only
non-scan registers. ``test_mode`` lets the reset pins through the
synchronizers and bypasses both divider outputs. ``div_fall`` and
``divider_reset`` take ``core_clk`` from the root, well ahead of the tree, so
they are left out of the chains rather than made the port register of a scan
input. Every clock gate takes ``scan_en`` as its test enable, so
it passes the clock in shift, and in capture its registers load on their
functional enable.

=======  ===================  ===============================================
chains   shift clock          contents
=======  ===================  ===============================================
0-8      ``core_clk``         every ``core_clk`` flop but ``div_fall``
9        ``core_clk`` by mux  ``tx_lclk`` flops of both lanes
10       ``rx_lclk0``         lane 0 capture and write side
11       ``rx_lclk1``         lane 1 capture and write side
=======  ===================  ===============================================

* Chains are stitched by location after global placement, one clock domain
  per chain, with falling-edge flops first.
* No chain ends on a synchronizer's first stage, so that flop never drives the
  long wire to a scan-out pin.
* ``scan_en`` gets its own buffer tree.

Counter snapshot
----------------

The counter snapshot of the interface (Registers, Counter snapshot): a
write to register 13 copies ``TIMESTAMP``, ``RX_DWORDS`` and ``TX_DWORDS``
in one cycle into three read-only registers at indexes 13 to 15. It came
with release 1.2 as an ECO on the layout of release 1.1.1. From release 1.3
it is part of the RTL, the testbench and the model, and the layout is built
from that RTL like the rest of the block. The subsections after Logic are
the plan by which release 1.2 was made, kept as history; release 1.2 is
rebuilt from its own commit (README, Releases).

Logic
~~~~~

All of the change is in ``host_ingress``.

==============================  ==============================================
registers                       change
==============================  ==============================================
``snapshot_timestamp``,         new, 3 x 32 bits, reset to 0, loaded from the
``snapshot_rx_dwords``,         three counters when a write to register 13 is
``snapshot_tx_dwords``          carried out
``response_word[1]``            loads a snapshot register on a read of 13 to 15
``response_total``              2 on a read of 13 to 15
``status``                      kept (``OK``) on a read of 13 to 15 and a
                                write to 13, where it was set to ``REFUSED``
==============================  ==============================================

The decode is the register state with the opcode and the whole index, so it
comes from registers through a few gates. The 96 new registers are one
group behind a new clock gate, ``u_clock_gate_snapshot``, under the gating
rules of the Power plan, since they are idle in all but the snapshot
cycles. Their gate enable is the snapshot strobe OR ``core_reset``, which is
exactly their load condition, so unlike the gated groups of release 1.1
they have no load mux of their own. This saves about 96 mux cells in a
layout at the top of its utilization band. Their data input is the counter
AND NOT ``core_reset``.

Release 1.2 ECO (history): how the netlist changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized whole, and that netlist is the reference of
the ECO: sign-off proves the final netlist equal to it. The layout does not
copy its cones, which would replace about 530 routed and repaired cells of
the read and status logic. Instead, the difference is added in front of
the released logic:

* The ECO's logic file gives the new next state of each changed
  register as a mux between its released D logic and the new value, the
  snapshot strobe and gate enable, and the data of the new registers. Its
  inputs are released register outputs and the released D nets. It is
  synthesized with the block's libraries and settings.
* The ECO stage inserts those cells, puts each changed register's D pin on
  the mux output, and adds the 96 registers (as ``SDFHx1`` scan flops) and
  the gate under the names that the patched netlist gives them. No released
  cell is removed.
* Inputs of the new logic that come from a released register with a
  buffer tree behind it (``core_reset``, the counters, the decode
  registers) join the branch of that tree nearest to the new cell, not the
  register's own pin.
* Before routing, the layout netlist of the ECO is proved equal to the
  patched RTL by the equivalence checker, as the placed netlist is in CI.

Release 1.2 ECO (history): where the cells went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three counters and ``response_word[1]`` sit in the centre of the core,
between the middle SRAM bands: ``response_word[1]`` at x 94 to 117 um, y
65 to 85 um, the ``RX_DWORDS`` counter at x 92 to 110 um, y 63 to 80 um,
``core_reset`` at (115.7, 67.2) um. Each new cell starts at the centroid of
the placed cells that it connects to, and the legalizer puts it in the
filler gaps there with every released cell locked. No released cell moves.

Release 1.2 ECO (history): clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_clock_gate_snapshot`` is an ``ICGx1`` with ``scan_en`` as its test
enable, like the other sixteen gates. Its clock pin joins the ``core_clk``
tree net that drives the nearest gated branch (that of
``u_clock_gate_data``), and behind it the 96 registers get leaf buffers of
the tree's own kinds in clusters of at most 32 sinks (Clock trees). The
leaf buffer size is the one that brings the mean arrival at the new
registers nearest the released mean arrival of ``core_clk``, because the
port budgets count from the register nearest that mean. The branch must arrive within the
80 ps skew of the other ``core_clk`` registers at SS; the released gated
branches arrive at 157.6 to 182.2 ps, the whole domain at up to 194.5 ps.
No other part of the tree changes.

The new registers join the ``core_clk`` chain whose stripe holds their
centroid, after the chain flop nearest to them, through a buffer on the
new hop so that its hold can be padded. One of chains 0 to 8 grows from
1,127 to 1,223 flops and the rest keep their length. No ``core_clk`` chain
holds a falling-edge flop, so the order rule of the chains holds. The
chain table (Scan) keeps its contents; the lengths stand in the ECO run
record.

Release 1.2 ECO (history): timing and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage times the block as sign-off does, with each gate input on its
own. Slew,
capacitance and fanout are repaired on every net whose loads changed, and
setup and hold on the new paths only: every released net and cell is kept
as it is by the repair. The new paths are padded for hold to 25 ps, above
the 15 ps of the released flow, because sign-off read the first ECO
layout's scan hop into the released chain 10 ps under the router. Every path through a changed net is timed again
once routed, and the stage stops if a path that passed in the released
layout fails. Every net whose pins changed is routed again by incremental
global and detailed routing, the filler cells are put back and the GDS is
merged.

Release 1.2 ECO (history): area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==========
cells                                          um\ :sup:`2`
=============================================  ==========
96 ``SDFHx1`` (0.365 um\ :sup:`2` each)        35.0
96 AND-NOT gates on their data inputs          8.4
read muxes of ``response_word[1]``, status     about 9
and total muxes, decode
clock gate and 3 to 4 leaf buffers             about 1.5
hold buffers on the new paths (one per         about 10
counter path, ``BUFx4``)
total added                                    about 64
=============================================  ==========

The released layout uses 15,464 of the core's 28,143 um\ :sup:`2`
(54.95%), and the band of the floorplan check ends at 55.0%,
14.5 um\ :sup:`2` above it. The change alone would give about 55.18%. We
therefore recover area by downsizing cells in place on paths with ample
slack, outside the clock tree and the port cells, to at most 54.98%, which
leaves 5.6 um\ :sup:`2` to the edge of the band for what routing repair may
add. The pool on the released layout is mainly its hold buffers: 1,847
``BUFx4`` hold buffers, each 0.029 um\ :sup:`2` smaller as ``BUFx2``
(54 um\ :sup:`2` in all), and 3,907 that are ``BUFx2`` already. A smaller
hold buffer is slower, which keeps its hold path and costs setup slack, so
a cell is resized only where its paths keep a setup margin at SS and a hold
margin at FF, and the stage times every resized cell's paths again. Only
the master changes and every cell keeps its origin, so no released cell
moves; the resized cells' nets are routed again. The band is left as it is.

Release 1.3: base-layer respin
------------------------------

Release 1.3 is a new layout of the block from its RTL, which since 1.3
holds the counter snapshot. It keeps the outline, pins and pin order of
1.2, so that the chip's floorplan stands, and it is the base layer for the
changes that follow it, which are to be made with metal layers only. It
adds spare cells and takes the hold buffers back to what sign-off needs.

What the 1.2 layout spent
~~~~~~~~~~~~~~~~~~~~~~~~~

Counted on the final DEF of 1.1.1 (run r24, the database under the 1.2 ECO)
by following each hold buffer forward to the pins it serves:

==========================  =======  ===============  ==========
hold buffers serving        count    masters          um\ :sup:`2`
==========================  =======  ===============  ==========
SRAM inputs                 2,607    BUFx2, BUFx4     219.5
scan inputs (SI) only       2,426    BUFx2, BUFx4     193.4
register data inputs        742      BUFx2, BUFx4     62.2
total                       5,775                     475.1
==========================  =======  ===============  ==========

475 um\ :sup:`2` is 1.7 points of the 28,143 um\ :sup:`2` core. The head's
RTL, laid out by the 1.2 flow unchanged, ends at 55.1% with 32.6 ps of
setup missed, out of the 54 +- 1% band before any spare is added.

Causes, each measured with the layout tool on that layout and on the
head's:

* **The SRAM hold was counted twice.** The fakeram views carry a 50 ps hold
  time on every input, which the layout tool applies ("library hold time
  50.0" on each SRAM input path), and the flow added a 50 ps hold
  uncertainty on every SRAM clock pin for repair on top of it. Repair
  therefore padded each SRAM input for about 115 ps (50 + 50 + the 15 ps
  margin) where sign-off asks for 50 + 8. The head's routed layout holds 62
  to 67 ps of hold slack at FF at every SRAM's inputs, and up to eight
  buffers in one input path.
* **The kit's hold cells were barred.** The don't-use list bars every
  ``xp`` cell, the weak logic cells for which it was written and with them
  ``HB1xp67`` to ``HB4xp67``. At FF an ``HB4xp67`` gives about 38 ps in the
  area of a ``BUFx4`` (22 ps), and an ``HB1xp67`` 15 ps in 0.058 um\
  :sup:`2` against 17 ps in 0.073 for a ``BUFx2``.
* **The SRAM clock pins are among the last sinks.** Each SRAM clock pin has
  a leaf buffer of its own fed beside a register leaf buffer. Routed at SS
  they arrive at 173 to 194.5 ps, against 148 to 194 ps for the registers
  (mean 170), and at FF at 99 to 110 against 87 to 133 (mean 99): the SRAMs
  set the ``core_clk`` insertion and get their hold from buffers.

Hold plan
~~~~~~~~~

1. The SRAM hold uncertainty is removed: repair sees the views' 50 ps and
   the specification's 8 ps uncertainty, as sign-off does.
2. Hold repair may use ``HB1xp67`` to ``HB4xp67``. They are freed for the
   hold repair command alone and barred again before any other repair, so
   that setup, slew and capacitance repair still never use a weak ``xp``
   cell, the reason the list was written.
3. Each SRAM clock pin is tapped one tree level earlier: its own buffer is
   fed from the net that drives the leaf buffer's input, not from the
   leaf buffer's input net. One level is about 25 to 30 ps at SS and 15 at
   FF, which puts the SRAMs near the earliest registers (148 ps at SS)
   rather than the latest, inside the register spread. The ``core_clk``
   skew limit of 80 ps counts the SRAM pins; the registers alone spread
   46 ps at SS in 1.1.1, so the offset must not take an SRAM more than
   about 25 ps below the earliest register, and the clock report checks
   it on every layout.

   * SRAM input paths (register to SRAM) lose the offset from their setup.
     On the head's layout under the 1.2 flow their worst setup slack is
     21.5 ps (``trace_bank0``) to 69.8 ps, with up to eight hold buffers
     in the path; with the double count gone about four of those buffers
     (some 100 ps at SS) leave each path, so the setup budget of an SRAM
     input becomes 800 - 50 (setup time) - 24 (uncertainty) - 25
     (offset) = about 700 ps from the launching clock edge, and the
     paths kept more than 20 ps of it before any buffer was removed.
   * SRAM read paths (SRAM clock to register) gain the offset. They have
     378 to 423 ps of setup slack, so the gain is stated, not needed.
   * Hold at SRAM inputs needs the offset less: about 15 ps at FF.

4. The repair hold margin stays at 15 ps. Sign-off read the worst hold at
   +17.1 ps (FF) on the 1.1.1 layout repaired to 15 ps, 2 ps more than the
   layout tool, and the 1.2 ECO's new scan hop at +13.6 ps where the tool
   had padded it to 25 ps, 11 ps less. A smaller margin would save about
   a third of a cell on each padded path, and these two figures do not
   show that sign-off would keep it.
5. Every layout stage times each input of a gate on its own, as sign-off
   and the 1.2 ECO stage do; the layout tool's default takes inputs that
   carry one signal as switching together.

Expected: about a fifth of the 2,607 SRAM buffers stay (one ``HB`` cell on
most inputs at most), scan and data hold buffers become ``HB`` cells of
the same count or fewer, and the hold area falls from 475 to about 200
um\ :sup:`2`, about 1 point of utilization. The run record gives hold
buffers by master, their area and the standard-cell power before and after.

Measured on the 1.3 layout (run r25, trial t5): 1,528 hold buffers in
94.5 um\ :sup:`2` by the cells' LEF sizes, against 5,775 in 428.0 um\
:sup:`2` in 1.2, of which 211 serve SRAM inputs (2,607 in 1.1.1), 536
scan hops alone (2,426) and 781 register data inputs (742). The SRAM clock
pins arrive at 153 to 168 ps at SS against 151 to 191 ps for the registers
(mean about 172),
and the ``core_clk`` skew with them is 40.4 ps (clock report).

Spare cells
~~~~~~~~~~~

Spares are placed by the layout, after global placement, so that the
netlist that synthesis gives and the RTL stay free of them. Each spare
cluster holds the gates that a metal-only fix of this design needs: a
decode term, an extra condition in an enable, an inverted or delayed
signal, a parity or compare bit, and one more register.

============================  =====  ==============================
master                        count  use
============================  =====  ==============================
``INVx2_ASAP7_75t_R``         2      polarity, a second copy
``BUFx2_ASAP7_75t_R``         2      a long wire, a hold pad
``NAND2x1_ASAP7_75t_R``       2      AND with an inversion, decode
``NOR2x1_ASAP7_75t_R``        2      OR terms, a qualifier
``AOI22x1_ASAP7_75t_R``       1      a 2:1 mux with an inverter
``OAI22x1_ASAP7_75t_R``       1      an OR of two ANDed pairs
``XOR2x2_ASAP7_75t_R``        1      parity, compare, toggle
``SDFHx1_ASAP7_75t_R``        1      a register (scan flop)
``TIELOx1_ASAP7_75t_R``       1      drives every input above
============================  =====  ==============================

A cluster is 13 cells and 1.47 um\ :sup:`2`. The gates are RVT, the
flavour of 78% of the logic cells and 96% of the registers in the layout,
so that a fix behaves like the logic around it. None is an ``xp`` cell,
whose drive a wire of the cluster's reach would make slow.

**Pitch.** A metal-only fix routes a signal to a spare and back. We let
such a detour spend at most a tenth of the 800 ps cycle, 80 ps at SS. A
signal wire costs 0.173 fF and 32 ohm a micron (the flow's estimate). For
a ``NOR2x1`` qualifier 30 um away on a net driven by an ``AO32x1`` (about
6.7 kohm at SS), the first leg adds about 35 ps to the existing driver and
the spare, driving the second leg at about 5 kohm, takes about 40 ps, 75 to
85 ps in all. On a square grid of pitch P the Manhattan distance from any
point to the nearest site is at most P, so the pitch is 30 um: 7 columns by
5 rows of tiles over the 200 x 140 um core, 28.6 x 28.1 um each, with a
site at the centre of each.

**Control logic.** A fix on a path with less slack, such as the scheduler
loop (about 50 ps after placement), must find a nearer cluster. Where the
registers of a tile are mostly those of the control units,
``credit_scheduler``, ``descriptor_engine``, ``return_checker``,
``host_ingress`` and ``host_egress``, the tile gets a second cluster at one
of its corners, the one that lands farthest from the first. That halves the
distance over most of the tile, to about 15 um and 40 ps. The spare report
gives, for each region, the distance from the farthest ``core_clk``
register to its nearest cluster.

**Sites.** A site inside an SRAM, its halo or a pin channel moves to the
nearest free row in its tile; a tile with less than a fifth of its area in
rows gets no cluster, since it has almost no logic to fix. The layout
places each cluster's cells in a row from its site, and the legalizer
settles them in the gaps.

**Registers.** Each cluster's ``SDFHx1`` takes ``core_clk`` from the root
net before the tree is built, so the tree builder gives it the ungated
tree, and ``scan_en`` on SE; the stitcher puts it in the ``core_clk``
chain of its stripe like any other register, with D on the tie. Only
``core_clk`` gets spare registers: the lane clocks' capture and
elastic-buffer registers sit on trees of one or two levels bounded for
the 30 ps capture skew, and the ``tx_lclk`` registers on matched trunks,
where an added sink would change a window rather than fix logic.

**Ties.** Every input of the cluster's gates and the register's D take the
cluster's ``TIELOx1`` output on one net, so a metal change cuts an input off
that net and routes it to the signal it needs. Outputs are left open, the
register's QN aside, which the chain uses.

**Kept.** The gates and tie cells are under dont_touch from creation, so
repair, the tree builder and routing keep them; the register stays free,
because a dont_touch register stops the tree builder. Fill goes around
them. Names are ``spare_C_KIND_N`` and ``spare_C_tie`` for cluster C.

**Size.** On the head's placement the rules give 31 first clusters (four
tiles over the trace banks and the south middle have too few rows) and 18
second ones: 49 clusters, 637 cells and 72.2 um\ :sup:`2` (0.26 points of
the core), as the 1.3 layout holds them (run r25). They are counted apart from the 48,000-cell estimate, and the
run record gives the size figures with and without them.

**Report.** ``scripts/spare_report.py`` reads the final DEF and lists the
spares by master and by region, and fails unless every cell that the
placement created is still present with the same master, placed, every
gate input and register D on its cluster's tie net with nothing else on
that net, and every gate output open. It is seen to fail on a layout with
one spare input taken onto a logic net and on one with a spare missing.
After a metal ECO it takes the ECO's connections list (``--taken``) and
the released layout (``--released``): every pin of a taken spare that the
list names must be on its net and its other inputs still tied, and every
spare not taken must stand as in the released layout. It is seen to fail on
an ECO layout with a taken input left on its tie net and on one with an
untaken spare's input moved onto a logic net (``make metal-spare-faults``).

Area budget
~~~~~~~~~~~

=============================================  ============  ======
item                                           um\ :sup:`2`  points
=============================================  ============  ======
head's RTL with the 1.2 flow, routed           15,507        55.1
hold buffers, 475 down to about 200            about -275    -1.0
spare cells                                    about +72     +0.26
expected                                       about 15,300  54.3
=============================================  ============  ======

The band is 53 to 55% and is not widened. If the hold recovery falls short
by more than 0.3 points, the spare count is not cut to fit; the plan and the
run record say what fell short.

Scan
~~~~

The chains are stitched by location after global placement as before, so
the snapshot registers and spare registers fall into the stripes where
they are placed, and the nine ``core_clk`` chains are equal stripes of the
rising-edge flops (the longest is within a few flops of the mean; 2% is
about 23 flops). On the head's layout 4,377 of the 10,978 scan hops joined
flops on different leaf nets, and those hops carried 96% of the shift hold
buffers. Once the tree stands, each ``core_clk`` chain therefore keeps its
flops but is stitched again leaf net by leaf net, the leaves in 20 um
columns of the stripe and the flops of a leaf in 4 um columns, which
leaves about one hop between leaves for each leaf net.

Watched paths
~~~~~~~~~~~~~

* ``core_reset`` to ``u_tx_clock_gen.div_fall`` is a half-cycle path from a
  register deep in the tree (about 260 ps at SS in the flow's timing) to a
  falling-edge flop clocked from the root (34 ps). It failed by 32.6 ps on
  the head's layout under the 1.2 flow and passed by 13.6 ps in 1.1.1, so
  the layout's repair alone decided it. Both dividers therefore take their
  reset from ``u_tx_clock_gen.divider_reset``, a register of
  ``tx_clock_gen`` that loads ``core_reset``'s own D and so holds the same
  value every cycle. It is clocked from the root with the dividers, so the
  path from it to ``div_fall`` runs root to root, and the path into it,
  launched in the tree and captured at the root, has about 600 ps at SS. It
  is not on a scan chain, like ``div_fall``.
* The worst ``func`` setup of 1.2 (+0.8 ps, ``scan_in[6]`` through its
  shift hold buffers) and the TX window off its centre (setup 7.9, hold
  37.6 ps at SS) were carried. The window comes out nearer its centre in
  1.3 (setup 20.1, hold 32.9 ps at SS, run r25), since the lag of
  ``tx_lclk_q`` is now aimed at 66 ps in the layout tool, which times gate
  inputs one by one, and lands at 78.7 ps routed against the clock
  report's 80 ps. Centring it fully would need about 6 ps more lag, which
  the 80 ps limit does not leave. The aim at the tree rests on placement
  estimates, which the routed lag exceeded by 8.7 to 13.9 ps in later
  layouts, so the ECO stage now trims the routed lag as in the north
  variant (Release 1.4, Flow), in the east layout too.

Release 1.3.1: metal-only ECO
-----------------------------

Release 1.3.1 changes two registers of ``host_ingress`` on the routed layout
of 1.3 (commit 7402331, final DEF digest 7d182079...). Every cell keeps its
master and its place, fill and taps included, and only wires and vias
change. The RTL, testbench and model of the head stay those of 1.3; the
change lives in ``eco/`` as patches applied to a copy.

- ``STATUS`` bit 11 holds a lane skew error until the host reads ``STATUS``.
  The new register ``lane_skew_seen`` is cleared by a core reset, set at the
  edge after any cycle with ``STATUS`` bit 7 set, and otherwise cleared at
  the edge that ends the cycle in which a ``READ_REGISTER`` of ``STATUS``
  loads its response word. That read returns the bit as it stood before
  it. A lane reset leaves it alone.
- ``ID`` reads ``32'h4254_0002``.

The change in gates
~~~~~~~~~~~~~~~~~~~

The read word of a ``READ_REGISTER`` is loaded into
``response_word[1]``, whose D logic the synthesis built as one AND-OR tree
a bit, with an active-low select a register index. Two selects exist as
nets and are used as they stand (both carry ``core_reset``, so they are
high in reset):

==============  =============================================================
net             low exactly when
==============  =============================================================
``_017035_``    ``state`` is ``REGISTER``, ``opcode`` is ``READ_REGISTER``,
                ``index`` is 0, ``core_reset`` low (``ID`` read)
``_016831_``    the same with ``index`` 2 (``STATUS`` read); ``net2306`` is
                its buffered copy
==============  =============================================================

Both were found by random simulation of the cones with the select inputs
biased to the decoded values (no mismatch in 3 x 65,536 vectors).
Sign-off's equivalence checks of the final netlist are what stand for
them. Other
nets used: ``_047364_`` is ``lane_skew_error`` (inverter after its QN),
``net4763`` is ``core_reset`` (a buffer of the reset tree),
``_016824_``, ``_016868_`` and ``_016974_`` are the old D logic of
``response_word[1]`` bits 0, 1 and 11 (``_016868_`` and ``_016974_`` are
the inputs of the inverters that drove D).

================================  ============================================
new function                      gates (spare, inputs)
================================  ============================================
bit 0 = old & ``_017035_``        ``NAND2`` (``_016824_``, ``_017035_``),
                                  ``INV``
bit 1 = old or ID read            ``NAND2`` (``_016868_``, ``_017035_``)
bit 11 = old or (STATUS read      ``OAI22`` (``net2306``, seen_n;
and seen)                         ``_016974_``, ``_016974_``)
seen next = not reset and         ``INV`` (seen_n), ``AOI22`` (``_047364_``,
(error or (seen and not read))    ``_047364_``; seen, ``net2306``), ``NOR2``
                                  (``net4763``, AOI22 output)
================================  ============================================

Seen_n is the QN of the spare flop. Eight spares are taken. Distances are
Manhattan, in um, between cell origins on the 1.3 layout, and a branch
runs from the via of the old net that the route stage picks (the nearest
to the new pins) to the new pin:

=======  =======================  ============================  ========  =================================
cluster  spares                   feed                          distance  branches
=======  =======================  ============================  ========  =================================
39       ``nand2_0``, ``inv_0``   bit 0 of ``response_word``    10.8      ID select 8.0
39       ``nand2_1``              bit 1 of ``response_word``    10.3      ID select 8.9, old D logic 10.4
35       ``flop_0``, ``inv_0``,   ``lane_skew_seen``, from      38.7      error 26.4, STATUS select 17.1,
         ``aoi22_0``, ``nor2_0``  ``lane_skew_error``                     reset 19.1, scan net 14.6
13       ``oai22_0``              bit 11 of ``response_word``   9.1       STATUS select 10.6, old D logic
                                  (the flop of cluster 35 is              8.5, scan net 12.7
                                  20.7 away)
=======  =======================  ============================  ========  =================================

The connections are listed in ``eco/metal_connections.txt`` and made by
``flow/metal_connect.tcl`` on the 1.3 database. The cuts are the D pins of
``response_word[1]`` bits 0, 1 and 11, which leave ``_016824_``,
``_016869_`` and ``_016975_``, and every input of a taken spare, which
leaves its cluster's tie net. The inverters ``_054092_`` and ``_054198_``
that drove bits 1 and 11 keep their inputs and drive nothing; nothing else
loses a load, so no other path changes in function, and the only old paths
that change in timing are those whose nets gain a load or a wire.

Timing budget
~~~~~~~~~~~~~

Every new path lies inside ``core_clk`` and starts and ends on registers
within 40 um of each other. At SS a spare gate with 10 to 25 um of wire
costs about 25 to 40 ps, against the 53 ps and more that the flow reports
for the paths through the moved pins after the route (setup at SS and hold
at FF, layout tool, trial t1 of run r28). The slowest new path is the
``ID`` select through the NAND2 into bit 1 (two gates and 17 um more than
the path it replaces), and the shortest is seen_n through the OAI22 into
bit 11, whose hold rests on a clock-to-QN of about 45 ps at FF and a 20 um
wire. Hold is met by wire on every new path. Should a path miss, the
spare ``BUFx2`` cells of clusters 13, 35 and 39 (two each) are the delay
at hand, and no cell is added.

The register
~~~~~~~~~~~~

The spare ``SDFHx1`` of cluster 35 sits on leaf 232 of the ungated
``core_clk`` tree and in chain 4 between two return-checker registers. Its
D leaves the tie net for the NOR2, so it captures ``lane_skew_seen``; SE,
SI and QN keep their nets, so the chain keeps its order and length and
shift is unchanged. The reset is synchronous through the NOR2, as the
RTL's. The register keeps the name ``spare_35_flop_0``, so equivalence
matches it to the RTL's ``lane_skew_seen`` by its next-state function:
sign-off's ``equiv`` against the synthesis of the patched RTL and its
``rtl`` check against the patched RTL, both with ``scan_en`` low. Our own
proof of the connected netlist before the route gives the register the
name that synthesis gives it in a copy of the netlist, but the checker
has not decided that job within its budget, so the route does not wait
for it (run record r28).

Masks
~~~~~

Every pin of the change is on M1, and every wire that the ECO draws is
on M2 and M3 with vias V1 and V2, which are the only layers the router is
given. A net that lost a pin (the three tie nets and the three old D nets)
loses its wires and is routed again whole; these nets used M1 to M3 only.
A net that only gained pins (the selects, the reset, ``lane_skew_error``,
the old D logic and the flop's scan net) keeps every wire, and the router
draws a branch from its nearest via on M2 or M3 to the new pins. So the
layers that may change are M1 (via landings), V1, M2, V2 and M3; every
base layer, M4 to M9, V3 to V8 and the supply straps stay as in 1.3. The
comparison of the two GDS files gives the mask set that the chip orders.

Release 1.4: north variant
--------------------------

A second tester ASIC places each Buteo-TGX below its port's SerDes, so the
PHY lanes leave the block on its north edge and the host streams on its
south edge. Rows run east to west and a block can't be turned by a quarter
turn, so the north variant is a layout of its own with a taller outline.
Its function is that of release 1.3.1 (``STATUS`` bit 11, ``ID``
``32'h4254_0002``): it is synthesized from the patched copy of the RTL that
release 1.3.1 made, and judged by the 1.3.1 testbench. The east layouts of
1.3 and 1.3.1 stay as they are and are rebuilt by the same scripts.

Outline
~~~~~~~

The variant takes the east core area and the same sizing rule with the
aspect turned: the die is 1.4 times as tall as it is wide.

=======================================  ======================================
item                                     figure
=======================================  ======================================
core                                     142.884 x 198.720 um
die                                      145.044 x 203.040 um, 1 : 1.3999
die area                                 29,450 um2 (limit 29,900)
planned utilization at the frozen core   54.2%
=======================================  ======================================

Data flow and macros
~~~~~~~~~~~~~~~~~~~~

The flow runs south to north. Host ingress enters at the south edge, the
descriptor engine, scheduler and framer carry TX traffic up to the lanes at
the north edge, and RX words come down from the north edge through the lane
units and the checker to the trace banks and host egress at the south edge.
The macros are upright as before, so a column against the west or east core
edge holds at most 168 um of them in the 198.7 um core (84 + 42 + 42 with
their halos), while the seven need 420 um. The TX memories take the west
column and the RX memories the east one, and trace bank 0 stands inside.

===========  ==============  =============  =========  ============================
memory       place           y (um)         pins       logic in front of the pins
===========  ==============  =============  =========  ============================
descriptors  west edge       13.0 - 97.0    east (MY)  host ingress, engine
path config  west edge       101.5 - 143.5  east (MY)  credit scheduler
patterns     west edge       146.9 - 188.9  east (MY)  framer, TX lanes above
trace 1      east edge       13.0 - 97.0    west (R0)  checker writes, egress reads
counters     east edge       101.5 - 143.5  west (R0)  checker
expected     east edge       146.9 - 188.9  west (R0)  checker, RX lanes above
trace 0      x 65.5, inside  13.0 - 97.0    east (MY)  checker writes, egress reads
===========  ==============  =============  =========  ============================

Each macro keeps the 8 um pin channel and the 2 um halo of the east layout.
Both columns end 12 um short of the north core edge and 10.8 um above the
south one, which leaves the rows under the PHY and host pins to their
registers, and every y is a multiple of 2.16 um from the core edge, which
keeps the macro pins on the M4 tracks. Where two stacked macros' keep-outs
leave a gap of less than three rows (0.56 um between the descriptors and
the path config), the keep-outs are joined, so that no lone row is left
between two halos.

* Host ingress sits between the descriptors' pin channel and trace bank 0
  (x 26 to 63, y 0 to 97), next to the descriptors it writes.
* Host egress and the trace write side sit between the two trace banks,
  whose pin channels face each other (x 90 to 119), next to the egress pins.
* The scheduler, engine and framer fill the west half above y 97, the
  checker and the RX lane units the east half, and the TX and RX lane
  groups and ``link_trainer`` the rows under the north edge.
* The longest data paths run between the host and PHY edges, 190 um apart
  as in the east layout (there across x), so the pipelining of the east
  plan holds: no path crosses more than about 100 um unregistered.

Pins
~~~~

The pins of the north and south edges are on M5, whose tracks are vertical
(pitch 0.048 um). The PHY order, west to east, is the east layout's, north
to south, turned with the block.

=======  ===================================================================  ===
edge     pins, west to east                                                   n
=======  ===================================================================  ===
north    tx1, tx0, PHY status and sideband, rx0, rx1                          79
south    host ingress, ``scan_in[0]``, ``core_clk``, ``core_rst_n``, host     106
         egress, ``test_mode``, ``scan_en``, ``scan_in[11:1]``, ``scan_out``
=======  ===================================================================  ===

* North edge. Five slots of 28.512 um (66 steps of 0.432 um, the common
  step of the sites and the M5 tracks), so both lanes of a kind sit alike.
  Pins are 1.296 um apart (27 tracks), the widest group (18 pins) spans
  22.0 um, and each lane clock pin sits between bits 8 and 7, each RX reset
  pin at the west end of its group.
* South edge. The 25 test pins take the east end at 1.008 um (21 tracks),
  x 118.8 to 144.0, under the east column and never among the PHY pins.
  The host pins spread over x 1.1 to 117.5, ingress west of the clock group
  and egress east of it, about 1.43 um apart. ``core_clk`` is at x 59.3.
* The pin registers are placed by script row by row inward from the edge,
  first within four sites of the pin's x, so that each pin's cells stack
  in a column of their own, and only then further aside. Both lanes of a
  kind take the same pattern. With the cells spread twelve sites aside in
  the first trial the wires of the TX data paths grew, and the TX window
  lost about 10 ps on the setup side.

Clocks
~~~~~~

``tx_clock_gen`` stands beside ``core_clk`` at the south edge, and its
dividers are clocked from the root ahead of the tree. ``tx_lclk`` and
``tx_lclk_q`` run north on two buffered trunks to the TX lane groups about
190 um away, the same length as east, so the insertion plan of 345 ps and
the forwarded clock lag aim of 66 ps at placement stand. Each ``rx_lclkN``
enters in the middle of its lane's pins and drives a local tree. The core
tree starts at the south pin and has the same skew and slew bounds.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid script is the same: rails on M1 and M2, straps on M5 and M6, M7 at
21.6 um, and 1.8 um straps every 6 um on M8 and M9, offset from the die
origin. The feed points come from the same generator on the north
floorplan: bumps 40 um apart for each rail with VSS shifted by half a pitch,
16 um pads on the M9 straps.

Spares
~~~~~~

The spare clusters stand on tiles of the same 30 um pitch, which the spare
script now derives from the core: 5 columns by 7 rows on the north core
(7 by 5 on the east one). The three tile columns over the macro columns are
81 to 87% keep-out, so the rule of 1.3 (no cluster in a tile with less than
a fifth of its area in rows) would leave 10 tiles without one and 507
spare cells. The north variant takes every tile with a tenth in rows, so
those clusters stand in the free rows beside the pin channels. Every tile
then has a cluster, as in 1.3, and the control tiles a second one: 55
clusters of 13 cells, 715 spare cells, where the east layout has 49 and
637.

Scan
~~~~

The twelve chains and their domains are those of the east layout. The test
pins sit at the east end of the south edge, so a chain that ended at the
north edge of its stripe left its last flop up to 283 um from its
``scan_out`` pin, which missed the 150 ps that the port budget leaves by
18 ps. Each ``core_clk`` chain therefore runs north through the east half
of its stripe and back south through the west half, in 4 um bands of
alternating direction, and the leaf-by-leaf order after the tree does the
same with its leaves, so that both ends are at the south edge. A chain
starts on neither a register clocked from the root ahead of the tree nor a
pin register, whose clocks arrive early near the root at the south edge.

Routed database
~~~~~~~~~~~~~~~

Two steps of the ECO stage were set for the north variant only. The second
now serves the east layout as well:

* A buffer that placement repair put between a TX output register and its
  fixed output logic is taken out, because placement repair works before
  the lane clocks have their lag, when the TX outputs miss by about 145 ps.
* The forwarded clock lag is trimmed to 70 ps on the router's extraction by
  taking lag buffers to the SLVT cell of the same size, about 3 ps each.
  The routed lag had come out between 68 and 86 ps in the first trials,
  and the final extraction reads about 5 ps above the router's.

Flow
~~~~

``VARIANT=north`` selects the variant in make and in the layout scripts,
and builds it in its own folder. The scripts read their edges, outline and
macro places from the settings (``flow/settings_north.tcl`` adds to the
common settings), find every object by query, and copy no coordinate from
the east layout.

================  ===============================================================
script            what the north variant changes
================  ===============================================================
floorplan         aspect and frozen core from the settings, macro columns by
                  role, orientation by pin side
pins              PHY groups on the north edge, host and test pins on the south
I/O registers     pin registers and ``tx_clock_gen`` placed row by row inward
                  from a north or south pin
spares            tile columns and rows from the core and the 30 um pitch, and
                  the least share of rows for a cluster from the settings
scan              chain shape (out and back) from the settings, and no chain
                  starts on a root-clocked register (both variants)
ECO               the two steps above, set for the north variant only
power grid        none
clock tree,       none
routing
================  ===============================================================

The east layout is rebuilt by the same scripts with its DEF digest
unchanged, which shows that nothing of the variant leaks into it.

Path slots
----------

``N_SLOTS`` was planned at 32 and could be set from 16 to 48 after the trial
synthesis, to the value whose placed cell count comes nearest 48,000.
Throughput does not depend on it. It is set in the RTL and never overridden
by the testbench.

The trial synthesis gave 60,909 cells at 32 slots and 45,923 at 16, so one
slot costs about 940 cells, and placement added about 10% to the count. At
32 slots the placed count was 67,296. The smallest allowed value, 16, is
therefore the nearest, and ``N_SLOTS`` is 16. Its placement gives 51,612
cells, 7.5% over the plan. No allowed value reaches 48,000, and no function
was cut to get nearer.

The specification's locked planned size reads 96,000 cells, twice the 48,000
that the requirements give. The design is sized to 48,000, and the locked
figure is left as it stands.

Verification
------------

This specification and Buteo-TGX interface come first, then a transaction
level reference model in ``model/``, then the RTL. The self-checking testbench
is written from the two documents by an engineer who does not write the RTL.
Its link partner model loops TX back to RX, runs its own clock 300 ppm fast or
slow, adds lane skew, injects credit grants and errors, and can send its own
full-rate stream on its fast clock.

=========================  ====================================================
run                        checks
=========================  ====================================================
``test=workload``          sustained traffic both ways, figures below, activity
``test=reset_core``        reset between edges in mid-traffic, no beat after
                           edge 2, a command as soon as ready rises, counters
                           in the first cycle the sweep allows
``test=reset_rx0``         lane 0 reset with its clock stopped, release on the
                           first edge after restart, no stale word, retraining
``test=reset_rx1``         the same for lane 1
``test=same_hop``          back-to-back packets of one HopID at 2 and 65
                           dwords among header-only packets, host expected
                           writes and counter clears during a packet
``test=trace``             short packets for over 1,100 cycles, overflow count
``test=backpressure``      random ``m_axis_tready``, every beat exactly once
``test=fast_partner``      100,000 cycles at full rate 300 ppm fast, no loss
``test=credit_rules``      grant with pick, cap, refused rebinding, unmatched
=========================  ====================================================

The workload run prints ``FIGURE tx_throughput_pct`` and
``FIGURE rx_throughput_pct``, dwords over cycles in a window of a multiple of
33 cycles, which must reach 96.9. It also prints
``FIGURE grant_to_eligible_cycles``, the largest difference between a grant
event's timestamp and the next pick event's timestamp of that slot with one
slot active, which must not exceed 6. An assertion in ``credit_scheduler``
checks every grant matched and applied with the link ``ACTIVE`` against
cycle 4.

Project scripts cover what sign-off does not measure: utilization, skew and
insertion per domain, RX capture skew, TX lane-to-lane skew, the SLVT share
(at most 25% of cells), a scan shift simulation through every chain, a
four-state reset check with no control output unknown, a per-bit PHY margin
report at both corners from extracted parasitics, and the floorplan check in
CI (utilization, keep-outs, pin sides, macro orientation, chains, routing
layers).

Decisions settled by the protocol models
----------------------------------------

The sideband and lane initialization messages and the credit grant pipeline
are each checked by a small protocol model in ``model/``, at the smallest size
at which requests collide. Their findings, and what their writer had to
decide, are listed in the protocol models document beside this one, and will
be carried into this section.

Known risks
-----------

* The scheduler loop under the 25% SLVT cap. We keep it to registered
  eligibility, ungated slot registers and one-hot updates, and count SLVT
  cells at every placement.
* The host edge. Any logic between a pin and its register breaks the 280 ps
  budget.
* Data crossing the 192 um core between the host and PHY edges. Pipeline
  stages are placed by the data flow.
* RX capture matching on both edges, with scripted placement and a bounded
  local tree per lane.
* ``tx_lclk`` reaches the TX data pins both as a clock and through the mux
  selects. The window check depends on the constraints timing both arcs
  against the forwarded clocks.
* The SRAM timing is typical-only, so every figure resting on it stays an
  estimate.
