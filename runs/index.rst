Runs
====

One row per run of the flow. Slacks are at the slow corner (SS, 0.63 V,
100 C) with the specification's uncertainty and a 5% derate. Placement runs
use placement parasitics and ideal clocks, so their slack is an estimate and
rests on the SRAMs' typical-only timing views. Area is the placed standard
cell area without taps, fill or decap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 6f011ca (RTL at 32 slots, before the slot change)
     - placement, N_SLOTS 32
     - 67,296 placed
     - -146.0 core_clk register to register; -483.1 with scan inputs
     - not recorded
     - -6.4 (host inputs, ideal clock)
     - not run
     - not run
     - 10,162
     - :doc:`r01_trial`
   * - r02
     - 6f011ca
     - synthesis, N_SLOTS 16
     - 45,923 synthesized
     - -242.0 (TX pin paths before the tree)
     - -33,439
     - not run
     - not run
     - not run
     - 13,277 (synthesis)
     - :doc:`r01_trial`
   * - r03
     - ba17e23
     - placement, N_SLOTS 16, setup repair
     - 51,612 placed (47,079 synthesized)
     - +46.8 core_clk register to register; -425.4 with scan inputs; -160.4 TX pins before the tree
     - 0.0 register to register
     - -6.8 (host inputs, ideal clock)
     - not run
     - not run
     - 7,996
     - :doc:`r03_placement`
   * - r04
     - 8819038 (RTL before the TX output change)
     - routed, GDS merged; sign-off slack, electrical, placement, routing
     - about 55,500 (utilization 54.8%)
     - -11.8 output setup func SS (TX data); -44.1 scan_in[0] func SS; +466 register to register
     - -337 output setup (32 TX ports)
     - -7.5 shift FF (RX data inputs); +4.6 register to register func FF
     - 0
     - 0 router violations
     - not recorded
     - :doc:`r04_first_route`
   * - r05
     - 2887ab7 plus layout-stage changes not yet committed (port buffers, scan_in[0] on the west edge, SRAMs on the M4 grid)
     - routed, GDS merged; sign-off slack, electrical, clocks, placement, routing
     - not recorded
     - -1.6 func SS (scan_in[8]); -301 shift SS (core_rst_n to TX word registers)
     - -30,920 shift SS
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - below

r05 is not reproducible from the committed files yet, because its layout
changes were still being worked on. Sign-off on it:

::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        40 of 42 items passed
          fail setup/func/SS: -0.001618 ns, scan_in[8] to u_tx1_lane.collected[23]/SI
          fail setup/shift/SS: -0.30105 ns, core_rst_n to u_tx1_lane.word_low[13]/D; 319 of 22464 endpoints miss

The shift-mode misses start at ``core_rst_n``, which ``test_mode`` passes
around the reset synchronizers in shift, so the reset pin reaches the TX
registers as a synchronous input there. That path has not been analysed yet.
