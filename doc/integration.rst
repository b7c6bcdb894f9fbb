Buteo-TGX integration notes
===========================

Buteo-TGX is delivered as one flat hard block, ``buteo_tgx``, placed twice on
the tester ASIC, each copy beside the SerDes of its USB4 port with its east
edge facing the SerDes. The north variant of release 1.4 (below) is the
same block laid out for a SerDes above it. Its behaviour at the ports is given in Buteo-TGX
interface, and its structure and budgets in Buteo-TGX specification.

Outline and pins
----------------

The block is a rectangle with its short edges east and west. Pins sit on the
west, east and south edges, and the north edge has none. The figures below
are those of the final layout (run r19).

=====================  ======================================================
item                   final layout
=====================  ======================================================
die (block outline)    202.608 x 144.720 um, 1 : 1.4000
core                   200.448 x 140.400 um
west edge              81 pins on M4
east edge              79 pins on M4
south edge             25 pins on M5
north edge             none
supplies               ``VDD`` and ``VSS`` on the M9 straps
=====================  ======================================================

The die is the outline, and its origin is the block's lower left corner.
``scan_in[0]`` is placed on the west edge beside ``core_clk``, next to the
flops where chain 0 begins, so the west edge holds one pin more and the
south edge one pin fewer than the specification plans. The hand-off LEF
(``make handoff``) is written from the same database and gives the same
pins with their shapes.

Signals are routed on M1 to M7. M8 and M9 carry only the block's power
straps, so the chip has no routing tracks over the block.

On the west edge, host ingress takes the north half, ``scan_in[0]``,
``core_clk`` and ``core_rst_n`` the middle, and host egress the south half.
The host pins are about 1.73 um apart. The host DMA is expected across the
die, and the block leaves it 520 ps of each 800 ps cycle on every host port.
The test pins are 1.008 um apart on the south edge, from x = 130.5 to
154.7 um.

SerDes pin order
~~~~~~~~~~~~~~~~

The east edge holds five groups, from north to south: TX lane 1, TX lane 0,
PHY status and sideband, RX lane 0 and RX lane 1. Within a group the pins
are 1.296 um apart, and the groups are 6.0 to 12.5 um apart. Every lane runs
from bit 15 in the north to bit 0 in the south, with its lane clock
(``tx_lclkN`` or ``rx_lclkN``) between bits 8 and 7. Each RX lane reset
(``rxN_rst_n``) is the northmost pin of its group. The SerDes neighbour must
present its pins in the same order.

The tables below are written from the signed-off layout by
``scripts/pin_order.py``, which also writes them as CSV with the hand-off
views (``build/handoff/views/buteo_tgx_pins.csv``). Its order check fails
when the east groups leave the order above, when a lane's bits leave index
order, or when a lane clock or reset leaves its place. The hand-off is
complete only when the tables match the signed-off layout and the check
passes.

.. include:: pin_order.rst

Power
-----

We assume that the chip feeds VDD and VSS from bumps 40 um apart on each
rail, the VSS grid offset by 20 um in both directions from the VDD grid,
each with a 16 um pad landed directly on the block's M9 straps of its net.
The sign-off IR analysis feeds each rail at points 4 um apart along every
strap under its pads (``scripts/power_sources.py`` writes them from the
floorplan).

The SRAMs are counted at 2.5 mW per 256 x 128, 1.5 mW per 256 x 64 and
1.0 mW for the 256 x 32, on top of what the kit's SRAM models give. With
the workload run's activity at SS the block takes:

====================================  =======  =======
group, mW                             1.0      1.1
====================================  =======  =======
SRAMs                                 37.45    37.44
registers                             13.33    8.18
clock network                         5.08     3.61
logic                                 2.87     2.87
total                                 58.72    52.11
standard cells (total less SRAMs)     21.27    14.66
====================================  =======  =======

Release 1.1 takes 6.6 mW off the standard cells with 16 clock gates over
4,707 registers (specification, Power plan). The figures are those of the
signed-off layouts, runs r17 and r19. Glitch power is not counted.

The static drop limit is 3% of each rail (18.9 mV at 0.63 V, SS). The drops
of the chip grid and of the block add, so the limit is shared between them:

=================================  =====  =========  ===========================
share of each rail                 limit  at 0.63 V  final run (r19)
=================================  =====  =========  ===========================
block, from its M9 straps          1.5%   9.45 mV    1.37% (8.6 mV), worst rail
chip grid, from the bumps to them  1.5%   9.45 mV
=================================  =====  =========  ===========================

The chip's grid above the block must keep its own drop within its 1.5%.
The block's sign-off holds its drop to 1.5% by a goal on the reported drop,
on top of the 3% limit of the specification.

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
* Inside the block, ``core_clk`` reaches 4,900 of its 10,526 register and
  SRAM clock pins through 17 clock gates (``ICGx1``, release 1.3), each
  with ``scan_en`` as its test enable. The gated registers are clocked within the ``core_clk`` tree's
  skew, so the gates are not seen at the pins. The hand-off model carries
  their paths inside its arcs, and the gates' enable checks are the
  block's own.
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
  the clock restarts. Each pin is also synchronized into ``core_clk``, so
  that a lane held in reset with its clock stopped loses block lock. The
  constraints bound that path at one ``core_clk`` period and cut its hold.
* The three resets are independent and may be asserted and released in any
  order.
* At power-up the memory contents are undefined. The host writes the
  descriptors, patterns and expected entries before use, and the block clears
  the path configuration and counters itself.
* ``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Hand-off views
--------------

The text views are committed under ``handoff/`` (the pin tables also as
``doc/pin_order.rst``) and are rebuilt from the signed-off layout by
``make handoff-views``. Every sign-off run proves the committed files equal
to the rebuilt ones, with Liberty figures allowed to differ by 1% or 0.5 ps.
GDS, netlists and SPEF are not committed and are written by ``make handoff``
into ``build/handoff``.

===========================  ================================================
file                         content
===========================  ================================================
``buteo_tgx.lef``            abstract: outline, pins, supply pins on the M9
                             straps, every layer in use obstructed
``buteo_tgx_slow.lib``       timing model at SS, 0.63 V and 100 C
``buteo_tgx_fast.lib``       timing model at FF, 0.77 V and 0 C
``func_slow.sdc`` and so on  constraints of each mode as signed off, one
                             file a mode and corner (``func_slow``,
                             ``func_fast``, ``shift_slow``, ``shift_fast``)
``buteo_tgx_pins.csv``       every pin with layer, centre and pitch, by edge
``buteo_tgx.gds``            layout merged with the cell layouts (SRAM
                             cells empty, see below)
``buteo_tgx.v``              netlist without tap, filler and decap cells
``buteo_tgx_lvs.v``          netlist with every cell and the supplies
``buteo_tgx_slow.spef``      parasitics of the slow corner
``buteo_tgx_fast.spef``      parasitics of the fast corner
===========================  ================================================

Timing model
~~~~~~~~~~~~

Each corner's model is written in a session of its own from constraints
without ``set_driving_cell``, so that no arc carries the block's assumed
input driver. The writer leaves out every pin that a clock reaches, which
holds for the forwarded clocks and, through the select of each TX output
mux, for the TX data. Those arcs are added from the per-bit report of the
same corner (``scripts/model_tx_arcs.py``):

* An internal clock pin ``tx_lclk`` stands for the on-block divider, with a
  rising-edge arc from ``core_clk``.
* Every ``txN_data`` bit has a rising-edge arc from ``tx_lclk`` for the data
  launched when the divider rises and a falling-edge arc for the data
  launched when it falls. The two take different paths through the output
  mux, so they are kept apart.
* Each forwarded clock ``tx_lclkN`` has a falling-edge arc from
  ``core_clk``.
* Each arc has an early and a late timing group (the early one carries an
  ``sdf_cond``), with tables over the output load at 2, 10 and 40 fF.

A chip-level run derives the TX window at the SerDes pins from the model by
declaring the divider and the forwarded clocks as generated clocks of
``core_clk`` and the output delays of the window against them:

.. code-block:: tcl

   create_generated_clock -name tx_lclk -source [get_ports core_clk] \
     -edges {1 3 5} [get_pins u_block/tx_lclk]
   create_generated_clock -name tx_lclk0 -source [get_ports core_clk] \
     -edges {2 4 6} [get_pins u_block/tx_lclk0]
   set_output_delay -clock tx_lclk0 -max 250 [get_pins u_block/tx0_data*]
   set_output_delay -clock tx_lclk0 -min -250 [get_pins u_block/tx0_data*]
   # and the same with -clock_fall -add_delay, and for lane 1

The RX windows are setup and hold arcs of every ``rxN_data`` pin against
both edges of its ``rx_lclkN``, and the host ports have clock-to-output and
setup and hold arcs against ``core_clk``. Every arc includes the clock tree
of the block from its pin. The host budgets of the block count from the
clock arrival at a reference register (see the constraints below), so a
chip-level run that times the host ports against the model must add that
arrival to the 520 ps: the late arrival for setup and the early one for
hold, at inputs and outputs alike.

Derates. The delay arcs of the model (clock-to-output, the TX arcs and the
divider) are nominal: the block's on-chip-variation derates, 0.95 early and
1.05 late on cells and wires (``constraints/environment.sdc``), are taken out
of them, and the early arcs are the timing groups with an ``sdf_cond``. The
setup and hold arcs keep the derates of the block's inner paths. A chip-level
run applies the same derates to the block instance, as it does to its own
cells:

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
   set_timing_derate -late 1.05 -cell_delay [get_cells u_block]

A chip run that sets these derates globally covers the block with them. A
chip run without derates on the block reads every clock-to-output arc about
5% early (about 20 ps at SS), which is optimistic for setup at the host
outputs and the TX pins. The model writer of the layout tool divides the
derates out of the arcs it writes (measured on the 1.1 layout: flat arrival
over the model's arc 1.049 late and 0.950 early at every host output,
``make model-diagnosis``), and ``scripts/model_tx_arcs.py`` divides the
measured TX figures by the derate of their side in the same way.

Gates with several inputs on one signal. The model is written with every
input of a gate timed on its own, as sign-off's timing tool times the block.
By default the layout tool times inputs of a gate that carry one signal as
switching together, which made the early path from ``m_axis_tready``
through an ``AO332x1`` 8.0 ps faster and the model's hold arc of that port
8.1 ps more pessimistic than the flat timing at SS in release 1.1
(run r20). Release 1.1.1 writes the model without that credit.

The model is checked by ``scripts/model_check.tcl`` at each corner. It
builds a chip top with one instance of the block, times it through the
model with the hand-off constraints at the block's pins (the host port
delays counted from the reference register's arrival in the per-bit
report), and compares the
setup and hold slack of every RX and TX bit on both clock edges, and of
every host port, with the per-bit report and the flat timing of the layout
at the same corner. Both sides take no credit for the clock path that
launch and capture share inside the block (CRPR), which the model cannot
carry. The chip applies the block's derates to the model, as above. A
difference of more than 2 ps fails. On the 1.1 layout with the 1.1.1 models
(run r20) 404 items were compared at each corner and all passed, the
largest difference 0.89 ps at SS and 0.80 ps at FF. A model with one TX arc
removed, with an RX setup arc 5 ps late, or with the ``m_axis_tready`` hold
arc 5 ps larger fails the check on that item (``make model-fault``).

Constraints
~~~~~~~~~~~

``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc`` and
``shift_fast.sdc`` are the constraints of the two modes as signed off, one
file a mode and corner, each of which reads in a timing tool without the
sign-off command's SDC procedures. ``scripts/handoff_sdc.tcl`` writes them
from the project's constraints and the signed-off layout. The files that
the constraints source are written in place, and every comment stays, so
each exception keeps its written reason. The port budgets of the project's
constraints count from the register whose clock arrival is nearest the mean
of its clock, chosen on the layout by a procedure of the sign-off command
at each corner, and each file holds the registers chosen at its own
corner. Until release 1.2 one file a mode named one register for both
corners; on the 1.3 layout no register came within 1 ps of both corners'
own choices (1.11 ps at best, at FF), so the files were split by corner.
The chip reads the file of the corner it times. In ``func``:

============  ==============================================================  ========================================================
clock         reference register (clock pin) at SS                            at FF
============  ==============================================================  ========================================================
``core_clk``  ``u_rx_deskew_merge.deskew[1].entries[0][3]$_SDFFE_PP0P_/CLK``  ``u_host_egress.event_word[5][21]$_SDFFE_PP0P_/CLK``
``tx_lclk``   ``u_tx0_lane.word_high[14]$_SDFF_PP0_/CLK``                     ``u_tx0_lane.word_low[14]$_SDFF_PP0_/CLK``
``rx_lclk0``  ``u_rx0_elastic_buffer.entries[2][20]$_SDFFE_PP0P_/CLK``        ``u_rx0_elastic_buffer.entries[7][18]$_SDFFE_PP0P_/CLK``
``rx_lclk1``  ``u_rx1_elastic_buffer.entries[6][22]$_SDFFE_PP0P_/CLK``        ``u_rx1_elastic_buffer.entries[4][31]$_SDFFE_PP0P_/CLK``
============  ==============================================================  ========================================================

``scripts/handoff_sdc_check.tcl`` reads each file on the signed-off layout
with none of those procedures loaded, and compares its timing with that of
the project's constraints read with them, one mode and corner a session: the
worst setup and hold slack of every path group, clock and port, the
unconstrained endpoints and every clock's waveform. Slacks must agree within
0.1 ps, and within 1 ps on paths that start or end at a port. A copy with the ``core_clk`` reference moved to a register
180 ps early, one without a ``set_output_delay``, and one that still calls
the procedure each fail the check (``make sdc-fault``).

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a
clock domain. The lengths were traced with ``scripts/scan_chains.py`` in the
netlist of the release 1.3.5 layout (run r41).

=====  ================  =====  ====================  ========
chain  shift clock       flops  contents              output
=====  ================  =====  ====================  ========
0      ``core_clk``      1,169  core registers        inverted
1      ``core_clk``      1,169  core registers        inverted
2      ``core_clk``      1,169  core registers        inverted
3      ``core_clk``      1,169  core registers        inverted
4      ``core_clk``      1,169  core registers        inverted
5      ``core_clk``      1,169  core registers        inverted
6      ``core_clk``      1,169  core registers        inverted
7      ``core_clk``      1,169  core registers        inverted
8      ``core_clk``      1,165  core registers        inverted
9      ``core_clk``      128    TX lane registers     true
10     ``rx_lclk0``      340    RX lane 0 registers   true
11     ``rx_lclk1``      340    RX lane 1 registers   true
=====  ================  =====  ====================  ========

The chains hold all 11,325 scan flops of the layout, the 49 spare
registers among them. Every scan flop has only an inverted output, and the
inverters that repair adds on the chains come in pairs, so a chain of odd
length returns the pattern inverted, as chains 0 to 8 do.
Within each ``core_clk`` chain the flops follow one leaf net of the clock
tree after another. ``div_fall`` of ``tx_clock_gen``, the copy of
``core_reset`` that resets the dividers (``u_tx_clock_gen.divider_reset``)
and the two stages of each of the four reset synchronizers are not on any
chain.

In test mode (``test_mode`` = 1) the TX dividers and the reset synchronizers
are bypassed, so the tester controls the resets through the reset pins.
``scan_en`` = 1 selects shift and opens every clock gate. In capture
(``scan_en`` = 0) the gated registers load only when their functional
enables are high. The tester
must hold ``core_rst_n``, ``rx0_rst_n`` and ``rx1_rst_n`` high while it
shifts, because test mode passes them straight to the registers. The
shift-mode constraints set them constant.

Release 1.2
-----------

Release 1.2 adds the counter snapshot of the interface (registers 13 to 15)
as an ECO on the layout of release 1.1.1. Nothing changes at the pins.

=============================  =============================================
view                           change from 1.1.1
=============================  =============================================
outline, pins, pin order       none: the abstract is byte for byte that of
                               1.1.1, and every row of the pin tables is
                               equal (only the layout digest that the
                               tables name differs)
timing models                  rebuilt from the ECO layout, committed
                               then as ``buteo_tgx_slow.lib`` and
                               ``_fast.lib`` of the ECO's view folder
constraints                    rebuilt as ``func.sdc`` and
                               ``shift.sdc`` (one file a mode); the ``core_clk`` reference
                               register that the ECO layout gives is written
                               in, the budgets are unchanged
scan                           96 flops more on one ``core_clk`` chain (Scan)
registers                      ``SNAP_TIMESTAMP``, ``SNAP_RX_DWORDS`` and
                               ``SNAP_TX_DWORDS`` at indexes 13 to 15; a
                               write to 13 takes a snapshot
=============================  =============================================

The 1.2 views were built from the ECO database, and the 1.2 sign-off
configuration proved them equal to the ones then committed. Both 1.1.1 and
1.2 are rebuilt from their own release commits (README, Releases). From
release 1.3 the counter snapshot is part of the RTL, and ``handoff/`` holds
the views of the layout built from it.

Release 1.3
-----------

Release 1.3 is a new layout of the block from its RTL, which holds the
counter snapshot of 1.2. It keeps the outline, pins and pin order of 1.2,
so the chip's floorplan and the block's abstract stand.

=============================  =============================================
view                           change from 1.2
=============================  =============================================
abstract (LEF)                 none: byte for byte that of 1.2
pin table, pin order           every row equal to 1.2's (the tables name the
                               new layout's digest)
GDS                            new: a new placement and routing, spare cells
timing models                  rebuilt from the new layout
constraints                    rebuilt, now one file a mode and corner
                               (``func_slow.sdc``, ``func_fast.sdc``,
                               ``shift_slow.sdc``, ``shift_fast.sdc``) in
                               place of ``func.sdc`` and ``shift.sdc``, each
                               with the reference registers of its corner;
                               the budgets are unchanged
scan                           the same twelve chains with new lengths and a
                               new order (Scan)
function                       none
=============================  =============================================

The layout holds 49 clusters of spare cells for later changes made with
metal layers only, 637 cells in all: in each cluster two ``INVx2``, two
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x2`` and an ``SDFHx1``, all RVT, with every gate
input and the register's D on the cluster's ``TIELOx1``. The spare
registers are clocked by ``core_clk`` on its ungated tree and stand in
the ``core_clk`` chains. The clusters sit on a grid of about 30 um, with a
second cluster in each grid tile whose registers are mostly control logic.
``make`` lists them by master and by the unit nearest to each cluster
(``scripts/spare_report.py``, part of the project's own checks):

========================  ========  ===========================================================================================================
unit nearest              clusters  cluster sites, x and y in um from the die origin
========================  ========  ===========================================================================================================
``u_credit_scheduler``    7         (9,44) (9,73) (15,100) (15,129) (1,30) (1,58) (1,114)
``u_descriptor_engine``   12        (44,100) (72,101) (44,129) (73,129) (101,128) (58,114) (58,89) (92,114) (30,115) (58,142) (72,114) (92,141)
``u_host_egress``         8         (8,16) (72,16) (73,45) (73,72) (1,2) (65,2) (87,58) (87,86)
``u_host_ingress``        3         (130,73) (101,100) (116,86)
``u_link_trainer``        1         (137,59)
``u_return_checker``      4         (101,46) (130,44) (101,72) (116,58)
``u_rx0_elastic_buffer``  2         (165,73) (187,72)
``u_rx1_elastic_buffer``  1         (187,16)
``u_rx_deskew_merge``     5         (130,16) (159,16) (159,44) (187,44) (144,30)
``u_tx0_lane``            2         (165,101) (187,100)
``u_tx1_lane``            1         (187,129)
``u_tx_framer``           3         (130,101) (130,129) (165,129)
========================  ========  ===========================================================================================================

Release 1.3.1
-------------

Release 1.3.1 is a metal-only change of the 1.3 layout. Every cell keeps its
master and its place, fill and taps included, and only wires and vias on
M1, V1, M2, V2 and M3 change. The chip orders those five masks again and
keeps every other mask of 1.3.

=============================  =============================================
view                           change from 1.3
=============================  =============================================
abstract (LEF)                 none: byte for byte that of 1.3
pin table, pin order           every row equal to 1.3's (the tables name the
                               ECO layout's digest)
GDS                            new masks M1, V1, M2, V2 and M3 only; every
                               other layer is shape for shape that of 1.3
                               (layer comparison of the two GDS files)
timing models                  rebuilt from the ECO layout; no value moves
                               by more than 0.02 ps (SS) or 0.01 ps (FF)
constraints                    rebuilt, one file a mode and corner as in 1.3;
                               only the reference register of each file
                               may differ
scan                           the same chains, order and lengths
function                       ``STATUS`` bit 11 and ``ID``, below
=============================  =============================================

* ``ID`` reads ``32'h4254_0002``, so that software can tell the metal
  revision from 1.3, which reads ``32'h4254_0001``.
* ``STATUS`` bit 11 (lane skew error seen) holds a lane skew error until
  the host reads ``STATUS``, as the interface specification gives it (Lane
  skew error seen). Software that polls bit 7 can read bit 11 as well to
  see an error that came and went between two polls.

Eight spare cells of clusters 13, 35 and 39 were taken (two ``NAND2x1``,
two ``INVx2``, an ``AOI22x1``, a ``NOR2x1``, an ``OAI22x1`` and the
``SDFHx1`` of cluster 35, which holds the new bit). 629 spares are left,
by master: 96 ``INVx2``, 98 ``BUFx2``, 96 ``NAND2x1``, 97 ``NOR2x1``, 48
``AOI22x1``, 48 ``OAI22x1``, 49 ``XOR2x2``, 48 ``SDFHx1`` and 49
``TIELOx1``.

Release 1.3.5
-------------

Release 1.3.5 is a new layout of the RTL with one defect of 1.3.4 mended,
on the outline, abstract and pins of 1.3. Every mask changes.

=============================  =============================================
view                           change from 1.3.4
=============================  =============================================
abstract (LEF)                 none: byte for byte that of 1.3
pin table, pin order           every row equal to 1.3's (the tables name the
                               new layout's digest)
GDS                            every layer new
timing models                  rebuilt from the new layout, 404 of 404 items
                               within 2 ps of the flat timing
constraints                    rebuilt, one file a mode and corner; new
                               reference registers
scan                           the same twelve chains; lengths in Scan
function                       the mend below; ``ID`` unchanged
=============================  =============================================

What the far end and software see differently:

* Packets that were picked and not yet started when the link left
  ``ACTIVE`` are sent whole once it is ``ACTIVE`` again, after a clear of
  ``link_enable`` as after any other exit. Before, a clear sent them into
  lanes that were off, and the far end never received them.
* No packet starts in the data slots between an exit and the first
  ordered set, nor in ``DISABLED`` or ``WAIT_PHY``. The packet being sent
  at the exit is still cut, and where ``link_enable`` is cleared and set
  again before its end, its last dwords can go out in ``WAIT_PHY``'s data
  blocks.
* ``TX_DWORDS`` counts no idle dword given to the lane in place of a
  waiting header.

The spare cells follow the rules of 1.3 on the new placement: 49 clusters,
637 cells, by unit nearest ``u_credit_scheduler`` 6, ``u_descriptor_engine``
17, ``u_host_egress`` 5, ``u_link_trainer`` 3, ``u_return_checker`` 5,
``u_rx0_elastic_buffer`` 1, ``u_rx1_elastic_buffer`` 1,
``u_rx_deskew_merge`` 5, ``u_tx0_lane`` 1, ``u_tx1_lane`` 2 and
``u_tx_framer`` 3. The spare report of the build lists their sites.

Release 1.3.4
-------------

Release 1.3.4 has the netlist, the layout and every view of release 1.3.3.
Synthesis of its RTL gives the 1.3.3 netlist byte for byte, because only an
assertion of ``credit_scheduler`` changed, and assertions are not
synthesized. Neither the far end nor software sees a change. The interface
states two things more exactly: a slot stopped with credit out can be
unbound after a retrain once the far end has granted its packets that left
after the exit, and a grant makes its slot eligible within four cycles
only while the link stays ``ACTIVE``.

Release 1.3.3
-------------

Release 1.3.3 is a new layout of the RTL with one defect of 1.3.2 mended,
on the outline, abstract and pins of 1.3. Every mask changes.

=============================  =============================================
view                           change from 1.3.2
=============================  =============================================
abstract (LEF)                 none: byte for byte that of 1.3
pin table, pin order           every row equal to 1.3's (the tables name the
                               new layout's digest)
GDS                            every layer new
timing models                  rebuilt from the new layout, 404 of 404 items
                               within 2 ps of the flat timing
constraints                    rebuilt, one file a mode and corner; new
                               reference registers
scan                           the same twelve chains; lengths in Scan
function                       the mend below; ``ID`` unchanged
=============================  =============================================

What the far end and software see differently:

* After a retrain a slot sends at most its credit limit before the far
  end's first grant, the packets picked before the exit included. A far
  end must grant only the packets that it receives after the retrain.
* A ``WRITE_PATH`` made within about eight cycles of a link exit, or of a
  change of the framer's queue while the link is down, completes after the
  credit is counted again.

The spare cells follow the rules of 1.3 on the new placement: 50 clusters,
650 cells, by unit nearest ``u_credit_scheduler`` 8, ``u_descriptor_engine``
12, ``u_host_egress`` 8, ``u_host_ingress`` 3, ``u_link_trainer`` 2,
``u_return_checker`` 5, ``u_rx0_block_sync`` 1, ``u_rx1_elastic_buffer`` 1,
``u_rx_deskew_merge`` 5, ``u_tx0_lane`` 1, ``u_tx1_lane`` 2 and
``u_tx_framer`` 2. The spare report of the build lists their sites.

Release 1.3.2
-------------

Release 1.3.2 is a new layout of the RTL with six defects of 1.3.1 mended,
on the outline, abstract and pins of 1.3. Every mask changes.

=============================  =============================================
view                           change from 1.3.1
=============================  =============================================
abstract (LEF)                 none: byte for byte that of 1.3
pin table, pin order           every row equal to 1.3's (the tables name the
                               new layout's digest)
GDS                            every layer new
timing models                  rebuilt from the new layout, 404 of 404 items
                               within 2 ps of the flat timing
constraints                    rebuilt, one file a mode and corner; new
                               reference registers, and the path from each
                               lane reset pin into ``core_clk``
scan                           the same twelve chains; lengths in Scan
function                       the mends below; ``ID`` unchanged
=============================  =============================================

What software and the far end see differently:

* Header-only packets of a slot with work and credit go back to back.
* The first ``SB_REQUEST`` after a core reset is preceded by a read of
  ``8'h00``, as after a ``TIMEOUT``.
* Slots at one priority take the round-robin turns among themselves,
  whatever the picks at other priorities.
* The far end's stream is checked from its first data block, also when the
  far end leaves ``TS2`` first.
* While the link is not ``ACTIVE`` every bound slot's credit is held at its
  limit, so a retrain leaves no path without credit.
* A lane held in reset shows no block lock, also with its clock stopped. A
  reset within about six blocks of the clock stop gives a link event of
  cause 2 rather than 4.

Release 1.4: north variant
--------------------------

Release 1.4 adds a second layout of the block for a chip that places each
copy below its port's SerDes. The PHY lanes leave on the north edge and the
host streams on the south edge. Its function is that of release 1.3.1
(``ID`` ``32'h4254_0002`` and ``STATUS`` bit 11), and its views are in
``handoff/north``, one set as for the east layout. The east layout of 1.3
and 1.3.1 is unchanged. The variant is deferred: its views are those of
commit 3747c66, from the 1.3.1 function, without the mends of 1.3.2.

=====================  ======================================================
item                   north variant
=====================  ======================================================
die (block outline)    145.044 x 203.040 um, 1.4 times as tall as it is wide
core                   142.884 x 198.720 um
north edge             79 pins on M5
south edge             106 pins on M5
west and east edges    none
supplies               ``VDD`` and ``VSS`` on the M9 straps
=====================  ======================================================

The north edge holds the five groups of the east edge in the same order,
read west to east: TX lane 1, TX lane 0, PHY status and sideband, RX lane 0
and RX lane 1. Within a group the pins are 1.296 um apart. Every lane runs
from bit 15 in the west to bit 0 in the east, with its lane clock between
bits 8 and 7, and each RX lane reset is the westmost pin of its group. The
SerDes above the block must present its pins in that order. The pin order
tables of the variant are in ``handoff/north/pin_order.rst`` and its CSV
table beside them.

On the south edge, host ingress takes the west part, ``scan_in[0]``,
``core_clk`` and ``core_rst_n`` follow at x = 58.0 to 60.6 um, then host
egress, about 1.43 um apart, and the 25 test pins take the east end
1.008 um apart, from x = 119.3 to 143.5 um.

What differs from the east layout:

* The pins are on M5 (vertical tracks), where the east edge and the host
  edge of the east layout use M4. The chip's wires reach them from the
  north and from the south.
* The timing models and constraints are the variant's own. Their arcs
  differ from the east views because the cells and wires differ, while
  the port budgets and the PHY windows that they must meet are the same.
* The chip feeds the supplies from bumps 40 um apart on each rail, laid on
  the variant's outline in the same way as for the east layout, with 16 um
  pads on the M9 straps. The sign-off IR analysis uses the feed points that
  ``scripts/power_sources.py`` writes from the variant's floorplan.
* Each constraints file names the reference registers that were chosen on
  the variant's layout at its corner, as for the east layout.
* Scan has the same twelve chains in the same domains, each of which
  starts and ends near the south edge, and the same spare cell clusters on
  a 5 by 7 grid of tiles (7 by 5 in the east layout).

Known limitations
-----------------

* Host access to the checker memories (expected sequence and seed, error
  and byte counters) shares their single port with the return checker.
  Under full-rate traffic of two-dword packets the host gets one cycle in 33,
  so its reads and writes there complete slowly while the link is loaded.
* The SRAMs are the kit's fakeram macros, timed as black boxes with a
  typical view only. Their timing carries twice the standard cells' derate
  (0.90 and 1.10) at both corners, and the kit has no layout for them, so
  their cells are empty in the merged GDS.
* Sign-off checks DRC on 63 of 315 windows of the layout, and lists the
  markers of the kit's stock rules that it does not judge. LVS compares
  connectivity without device extraction, which the kit does not support.
* In ``shift``, ``scan_en`` holds the test enable of every clock gate at 1,
  and OpenSTA then passes no clock edge through an ``ICGx1``. A chip-level
  run in OpenSTA with the ``shift`` constraints leaves the gated registers untimed
  (4,900 behind 17 gates in 1.3.2; in 1.1 the constraints check counted
  4,905 unconstrained endpoints, with the project's constraints and the
  hand-off file alike). Sign-off times them
  in shift, and its shift-mode slack passes.
* The TX arcs of the model were measured at the slew that the block's
  constraints give ``core_clk`` (a ``BUFx4`` driver) and do not vary with
  it. A chip clock with a much slower edge at the block's pin moves the TX
  arrivals by a few picoseconds that the model does not show.
* Sign-off power does not count glitches.
