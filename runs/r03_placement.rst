r03: placement at 16 slots with setup repair
============================================

With N_SLOTS at 16 the synthesized netlist has 47,079 cells (10,922
registers), and placement gives 51,612 placed cells on a 196.7 x 140.9 um
core at 53.3% utilization. That is 7.5% over the 48,000 of the plan, at the
smallest slot count the specification allows.

The first placement of this netlist had no timing repair and missed on
core_clk by 73.9 ps register to register, with the scheduler loop at
-21.9 ps. We added setup repair with a 20 ps margin to the place stage, after
design repair and before detailed placement, and kept SLVT available to it.
A comparison run with SLVT barred reached only +15.2 ps and left 15 host
port endpoints failing, so SLVT stays allowed. It ends at 5.1% of cells,
against the 25% cap.

::

    Register to register
    clock          WNS (ps)   TNS (ps)  failing
    core_clk           46.8        0.0        0
    rx_lclk0          490.9        0.0        0
    rx_lclk1          512.4        0.0        0
    tx_lclk           467.1        0.0        0

.. list-table::
   :header-rows: 1

   * - figure
     - no repair
     - setup repair
   * - placed cells
     - 50,958
     - 51,612
   * - utilization
     - 54.8%
     - 53.3%
   * - SLVT share
     - 8.2%
     - 5.1%
   * - core_clk, register to register
     - -73.9 ps
     - +46.8 ps
   * - scheduler loop
     - -21.9 ps
     - +49.7 ps
   * - ``m_axis_tready`` to the egress output registers
     - -52.2 ps
     - +17.4 ps

Both the synthesized and the placed netlist were proved equal to the RTL
by the equivalence checker in the same run (placed netlist with
``scan_en`` held at 0 and the scan outputs removed).

What is still open at this stage:

* ``scan_in`` paths miss by 293 to 425 ps because chains 0, 9, 10 and 11
  start on falling-edge flops while ``scan_in`` is timed from the rising
  edge. The constraints must time those inputs from the falling edge of the
  chain's clock. A trial of that change, made outside the repository, met
  every ``scan_in`` path (+78.0 ps worst).
* The TX pin paths (-160.4 ps) use ``tx_lclk`` as data through each lane's
  output mux, and the capture clock is still ideal, so they can only be
  judged after the clock tree.
* Hold before the tree reads -6.8 ps at the host inputs, which the tree and
  hold repair will change.
* The growth factor is now 1.20, from the measured 1.157 netlist-to-
  placement growth plus an estimate of 4% for the tree and hold buffers.
