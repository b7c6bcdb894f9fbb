Buteo-TGX integration notes
===========================

Buteo-TGX is delivered as one flat hard block, ``buteo_tgx``, placed twice on
the tester ASIC, each copy beside the SerDes of its USB4 port with its east
edge facing the SerDes. Its behaviour at the ports is given in Buteo-TGX
interface, and its structure and budgets in Buteo-TGX specification.

Outline and pins
----------------

The block is a rectangle with its short edges east and west. Pins sit on the
west, east and south edges, and the north edge has none.

===========================  ===================  ============================
item                         planned              frozen
===========================  ===================  ============================
core                         192 x 137 um         200.448 x 140.400 um
die (block outline)          about 196 x 141 um   202.608 x 144.720 um
die aspect                   1 : 1.4              1 : 1.4000
west edge                    80 pins              81 pins, M4 (``scan_in[0]`` too)
east edge                    79 pins              79 pins, M4
south edge                   26 pins              25 pins, M5
===========================  ===================  ============================

The die is the outline, and its origin is the block's lower left corner.
The coordinates and layers of every pin are those of the hand-off LEF
(``make handoff``), which is written from the signed-off layout.

Signals use M1 to M7, and M8 and M9 carry the block's power straps, so the
chip has no routing tracks over the block.

SerDes pin order
~~~~~~~~~~~~~~~~

The east edge holds five groups, from north to south:

#. TX lane 1: ``tx1_data[15:0]`` with ``tx_lclk1`` in the middle
#. TX lane 0: ``tx0_data[15:0]`` with ``tx_lclk0`` in the middle
#. PHY status and sideband: ``phy_pll_locked``, ``phy_rx_detect[1:0]``,
   ``phy_tx_enable[1:0]``, ``phy_rx_enable[1:0]``, ``sb_rx``, ``sb_tx``
#. RX lane 0: ``rx0_data[15:0]`` with ``rx_lclk0`` in the middle, and
   ``rx0_rst_n`` at the end of the group
#. RX lane 1: ``rx1_data[15:0]`` with ``rx_lclk1`` in the middle, and
   ``rx1_rst_n`` at the end of the group

The SerDes neighbour must present its pins in the same order. The per-pin
order and pitch are listed here at freeze with the outline, and the hand-off
is complete only when they match the signed-off layout.

On the west edge, host ingress takes the north half, ``core_clk`` and
``core_rst_n`` the middle, and host egress the south half. The host DMA is
expected across the die, and the block leaves it 520 ps of each 800 ps cycle
on every host port.

Power
-----

We assume that the chip feeds VDD and VSS from bumps 40 um apart on each
rail, the VSS grid offset by 20 um in both directions from the VDD grid,
each with a 16 um pad landed directly on the block's M9 straps of its net.
The sign-off IR analysis feeds each rail at points 4 um apart along every
strap under its pads (``scripts/power_sources.py`` writes them from the
floorplan). Since the drops of the chip
and block levels add, the block takes the whole 3% static drop budget of each
rail (19 mV at 0.63 V, SS), which holds only if no chip grid lies between the
bumps and these straps. If the chip needs a share of the 3%, the block must
be signed off again against the smaller figure. The SRAMs are counted at
2.5 mW per 256 x 128, 1.5 mW per 256 x 64 and 1.0 mW for the 256 x 32. With the
workload run's activity the block takes 58.7 mW at SS (run r11), of which
37.4 mW is the SRAMs, and the static drop is 1.30% on VDD and 1.06% on VSS.

Clocks
------

================  ===========  =========================================
clock             direction    supplied by and relation
================  ===========  =========================================
``core_clk``      in           tester PLL, 1.25 GHz, the master clock
``rx_lclk0``      in           PHY, 625 MHz, lane 0, asynchronous
``rx_lclk1``      in           PHY, 625 MHz, lane 1, asynchronous
``tx_lclk0``      out          block, ``core_clk`` / 2, forwarded
``tx_lclk1``      out          block, ``core_clk`` / 2, forwarded
================  ===========  =========================================

* ``rx_lclk0`` and ``rx_lclk1`` follow the far end within 300 ppm and are
  asynchronous to ``core_clk`` and to each other. Each lane's data is
  centre-aligned DDR, valid 260 ps before and after each edge of its clock at
  the pins.
* The forwarded TX clocks are centred in the data eye. TX data is valid
  250 ps before and after each forwarded clock edge at the pins, and the two
  TX lanes are within 200 ps of each other.
* The forwarded clocks are timed from the falling edge of ``core_clk``, so
  any duty-cycle error of ``core_clk`` moves them inside the data window one
  for one. It must stay within the 48 ps setup uncertainty of the lane
  clocks.
* In scan shift the chip drives ``core_clk``, ``rx_lclk0`` and ``rx_lclk1`` at
  100 MHz. The TX lane registers then shift on ``core_clk`` through the
  bypass muxes.
* ``phy_pll_locked``, ``phy_rx_detect`` and ``sb_rx`` are synchronized inside
  the block and may change at any time. ``phy_tx_enable``, ``phy_rx_enable``
  and ``sb_tx`` are register outputs on ``core_clk``.

Resets
------

* ``core_rst_n`` is asynchronous and active low and must be free of glitches.
  ``core_clk`` must run while it is low, because every register but the
  reset synchronizers resets synchronously. Any low pulse resets the whole
  core and TX side. ``s_axis_tready`` rises after the fifth ``core_clk`` edge
  after release, and commands on the path configuration and counters complete
  256 cycles later, after the clearing sweep.
* ``rx0_rst_n`` and ``rx1_rst_n`` come from the PHY. Each is held low while
  its lane's forwarded clock is unstable or stopped and may be released at
  any time, since the block holds the lane in reset for two clock edges after
  the clock restarts.
* The three resets are independent and may be asserted and released in any
  order.
* At power-up the memory contents are undefined. The host writes the
  descriptors, patterns and expected entries before use, and the block clears
  the path configuration and counters itself.
* ``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Hand-off views
--------------

===================  =========================================================
view                 content
===================  =========================================================
GDS                  the block merged with its standard cells and SRAMs
LEF                  outline, pins, routing obstructions on M1 to M9
Liberty              timing model at SS and FF, carrying the RX lane windows
netlist              Verilog of the signed-off layout, with scan chains
SPEF                 extracted parasitics at both corners
SDC                  ``func`` and ``shift``, one file per mode
===================  =========================================================

The Liberty model carries setup and hold of every ``rxN_data`` pin against
both edges of its ``rx_lclkN``, and the host port budgets against
``core_clk``. The ``txN_data`` and ``tx_lclkN`` pins have no arcs in it.
The model leaves out every pin that a clock reaches, which holds for the
forwarded clocks and, through the select of each TX output mux, for the TX
data too. Their window is checked at the block's pins by the block's own
sign-off.

``make handoff`` writes the views into ``build/handoff`` from the final
database. Each corner's model and SPEF are written in a session of their
own, because with both corners loaded the fast model takes some of its
figures from the slow corner. The models are built from a copy of the
functional constraints without ``set_driving_cell``, so that no arc carries
the input driver that the block assumes in place of the chip's own. ASAP7
has one set of extraction rules, so the two SPEF files hold the same
parasitics.

=========================  ===================================================
file                       content
=========================  ===================================================
``buteo_tgx.gds``          layout merged with the cell and SRAM layouts
``buteo_tgx.lef``          abstract, with the supply pins on the M9 straps and
                           every layer in use obstructed over the outline
``buteo_tgx.v``            netlist without tap, filler and decap cells
``buteo_tgx_lvs.v``        netlist with every cell and the supply connections,
                           for LVS
``buteo_tgx_slow.lib``     timing model at SS, 0.63 V and 100 C
``buteo_tgx_fast.lib``     timing model at FF, 0.77 V and 0 C
``buteo_tgx_slow.spef``    parasitics for the slow corner
``buteo_tgx_fast.spef``    parasitics for the fast corner
``sdc/``                   ``func.sdc`` and ``shift.sdc`` with the files they
                           source
``model_sdc/``             the same constraints without ``set_driving_cell``,
                           from which the models are built
=========================  ===================================================

The port constraints take each budget from the mean clock arrival at the
registers through ``at_mean_arrival``, a procedure that the sign-off
command installs (``/opt/signoff/sdc.tcl``). A chip-level tool that reads
these files needs that procedure, or the delays written out as numbers.

Scan
----

=========  ==================  ==================  ===================
chain      pins                shift clock         contents
=========  ==================  ==================  ===================
0 to 8     ``scan_in[8:0]``    ``core_clk``        core registers
9          ``scan_in[9]``      ``core_clk``        TX lane registers
10         ``scan_in[10]``     ``rx_lclk0``        RX lane 0 registers
11         ``scan_in[11]``     ``rx_lclk1``        RX lane 1 registers
=========  ==================  ==================  ===================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a
clock domain. In test mode (``test_mode`` = 1) the TX dividers and the reset
synchronizers are bypassed, so the tester controls the resets through the
reset pins, and every clock gate is transparent. ``scan_en`` = 1 selects
shift. The tester must hold ``core_rst_n``, ``rx0_rst_n`` and ``rx1_rst_n``
high while it shifts, because test mode passes them straight to the
registers; the shift-mode constraints set them constant. ``div_fall`` of
``tx_clock_gen`` is not on any chain. The chain lengths at freeze (run r11)
are 1,127 flops for chains 0 to 7, 1,121 for chain 8, 128 for chain 9 and
340 for chains 10 and 11. Every scan flop has only an inverted output, so
a chain of odd length returns the pattern inverted.
