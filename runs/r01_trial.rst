r01 and r02: trial synthesis and placement, and the slot count
===============================================================

The first synthesis of the full RTL with 32 active path slots gave 60,909
cells, and placement of that netlist gave 67,296 placed cells (taps, fill
and decap excluded) on a 207.8 x 149.0 um core at 54.8% utilization. That is
40% over the 48,000 cells that the plan expects.

Most of the cells are per-slot state. The scheduler and the descriptor
engine hold about 150 registers per slot. Synthesis of the same RTL with 16
slots gave 45,923 cells, so one slot costs about
(60,909 - 45,923) / 16 = 937 cells.

Placement added 10.5% to the synthesized count at 32 slots (67,296 /
60,909). At that ratio the projected placed counts are:

.. list-table::
   :header-rows: 1

   * - N_SLOTS
     - synthesized
     - projected placed
   * - 16
     - 45,923
     - 50,700
   * - 24
     - 53,400 (interpolated)
     - 59,000
   * - 32
     - 60,909
     - 67,296 (measured)

The smallest allowed value, 16, comes nearest 48,000, so N_SLOTS is set to
16. No value in the allowed range reaches 48,000 itself. The logic was not
cut to get nearer.

Trial placement timing (r01, 32 slots, ideal clocks, placement
parasitics):

::

    Worst setup per path group, register to register
    core_clk                             -146.0
    rx_lclk0                              504.3
    rx_lclk1                              493.3
    tx_lclk                               448.8

* The worst core_clk path runs from ``wait_count`` in the descriptor engine,
  and the scheduler loop was at -46.5 ps. No timing repair ran in that
  placement stage.
* Every clock group's overall worst path started at a ``scan_in`` port. The
  chains begin with falling-edge flops, while ``scan_in`` had a rising-edge
  input delay of 65% of the period, which makes a half-cycle path that cannot
  be met. This is a constraint fault, not a design one.
* ``s_axis_tready`` missed setup by 18.5 ps because its AND gate was driven by
  the shared ``core_reset`` register through its fan-out buffers. The top
  level now has its own copy, ``handshake_reset``, placed at the west pins.
