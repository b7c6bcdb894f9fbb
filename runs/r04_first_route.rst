r04: first routed layout
========================

The first pass through the clock tree, routing and finish stages started
from the r03 placement (16 slots). Global routing had no overflow and the
detailed router ended with no violations. Sign-off's placement and routing
checks pass on it. The clock report passes every figure at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - core_clk skew / insertion
     - 34.5 / 243 ps
     - 21.3 / 147 ps
     - 80 / 350 ps
   * - tx_lclk skew / insertion from the core_clk pin
     - 7.7 / 325 ps
     - 4.1 / 185 ps
     - 80 / 420 ps
   * - RX capture skew, lane 0 / lane 1
     - 3.3 / 5.1 ps
     - 2.1 / 4.1 ps
     - 30 ps
   * - TX lane-to-lane skew, worst data bit
     - 2.9 ps
     - 1.3 ps
     - 200 ps

Sign-off's timing and electrical checks on this layout (run with
``--only slack,electrical,clocks,placement,routing``):

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 74 ports meet logic with no buffer or pad between
    FAIL  slack        38 of 42 items passed
          fail output_setup/func/SS: -0.011759 ns, u_tx1_lane.out_fall[13] to tx1_data[13]
          fail setup/func/SS: -0.04411 ns, scan_in[0] to u_tx_clock_gen.div_fall/SI
          fail hold/shift/TT: -0.004265 ns, rx0_data[8] to u_rx0_capture.capture_rise[8]/D
          fail hold/shift/FF: -0.007467 ns, rx0_data[1] to u_rx0_capture.capture_rise[1]/D

Register-to-register paths pass in both modes at every corner (func setup
+466 ps at SS, hold +4.6 ps at FF). The causes and the fixes taken into the
next run:

* TX data (-11.8 ps, 32 ports). Each DDR output register was loaded on the
  edge that selects it at the output mux, so the pin settled one
  clock-to-q after the select switched. The RTL now loads each register on
  the edge that deselects it.
* ``scan_in[0]`` (-44.1 ps). Chain 0 begins with the falling-edge divider
  copy at the west pins, and its scan input is timed from the falling edge,
  half a cycle. The pin sat on the south edge, about 70 um away. It moves
  to the west edge beside ``core_clk``.
* RX data hold in shift mode (-4 to -7 ps). The flow repairs only the
  functional mode, and the minimum input delay in shift is 0. The port
  buffers that the electrical check asks for add delay on these paths.
* Port buffers. The pin registers were fixed at placement with no buffer
  between them and their ports. Every switching port gets a buffer.
* The flow's constraints left ``test_mode`` free, and the bypass arc of the
  ``tx_lclk_q`` mux gave the forwarded clock an early latency about 200 ps
  short, so repair chased TX misses that exist in neither mode. The flow
  now holds ``test_mode`` low and leaves ``scan_en`` free.
* Three SRAMs sat 12 nm off the M4 track grid, and the router found no
  access to their pins until the routing stage moved them. The floorplan
  will place them on the grid.

Not run on this layout: DRC, LVS, power and IR, gate simulation, the
equivalence and RTL checks, and the per-bit PHY report from extracted
parasitics.
