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
   * - r06
     - 5f4c4f1
     - GDS; full sign-off and own checks
     - 47,932 synthesized; 61,579 placed with 4,148 taps
     - -1.6 func SS (scan_in[8])
     - -2.0 func SS
     - +11.1 (FF)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 8,504 (die 199.2 x 146.9 um)
     - :doc:`r06_first_signoff`
   * - r07
     - d5f6625 without the grid and clock leaf changes (trial folder)
     - GDS; sign-off slack, clocks, constrained, structure
     - not recorded
     - +18.0 (all 42 slack items pass)
     - 0
     - +16.7
     - 0
     - not run
     - not recorded
     - below
   * - r08
     - d5f6625 without the SRAM leaf buffers (trial folder)
     - GDS; sign-off slack, clocks, constrained, power, IR, DRC, routing, grid
     - not recorded
     - +14.5
     - 0
     - +17.3
     - 0
     - 0
     - not recorded (die 203.1 x 146.9 um, utilization 54.0%)
     - below
   * - r09
     - d5f6625 (trial folder)
     - GDS; sign-off slack and clocks
     - not recorded
     - +12.6
     - 0
     - +17.2
     - 0
     - not run
     - not recorded
     - below
   * - r10
     - 2a04547 (clean clone)
     - GDS; full sign-off and own checks
     - 47,932 synthesized; 56,494 placed
     - +12.6 func SS
     - 0
     - +17.2 (FF)
     - 0
     - 0
     - 8,449 (die 203.1 x 146.9 um)
     - :doc:`r11_signoff`
   * - r11
     - 3db4779
     - GDS; full sign-off (SIGNOFF PASS) and own checks, recorded
     - 47,932 synthesized; 56,494 placed
     - +12.6 func SS
     - 0
     - +17.2 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,449 (die 203.1 x 146.9 um)
     - :doc:`r11_signoff`
   * - r12
     - 87939df (trial, r11 netlist on the new die)
     - GDS; sign-off slack and electrical
     - not recorded
     - +15.2 func SS
     - 0
     - +16.1 (FF)
     - 0
     - 0 router violations
     - not recorded (die 202.6 x 144.7 um, utilization 54.1%)
     - :doc:`r12_closure`
   * - r13
     - a33d439 without the egress clock delay (trial)
     - GDS; sign-off slack and electrical
     - 47,354 synthesized
     - -1.1 func SS (``m_axis_tready`` to ``m_axis_tdata[0]``)
     - -4.7
     - +17.0 (FF)
     - 0
     - 0 router violations
     - not recorded
     - :doc:`r12_closure`
   * - r14
     - ab00762 (trial)
     - GDS; sign-off slack, electrical and clocks
     - 47,354 synthesized
     - +4.6 func SS
     - 0
     - +16.2 (FF)
     - 0
     - 0 router violations
     - not recorded
     - :doc:`r12_closure`
   * - r15
     - 52169b1 (clean clone)
     - GDS; full sign-off (SIGNOFF PASS), release run passed; own clock report failed (forwarded clock lag 80.1 ps)
     - 47,347 synthesized; 56,248 placed
     - +4.6 func SS
     - 0
     - +16.2 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,452 (die 202.6 x 144.7 um)
     - :doc:`r12_closure`
   * - r16
     - cada82c (clean clone)
     - GDS; full sign-off (SIGNOFF PASS) and all own checks, recorded
     - 47,347 synthesized; 56,450 placed
     - +13.4 func SS
     - 0
     - +16.5 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,466 (die 202.6 x 144.7 um)
     - :doc:`r12_closure`
   * - r17
     - 65e15f2 (clean clone, release 1.0)
     - GDS and hand-off views; full sign-off and release run (SIGNOFF PASS), all 14 own checks, recorded
     - 47,347 synthesized; 56,450 placed
     - +13.4 func SS
     - 0
     - +16.5 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,466 (die 202.6 x 144.7 um)
     - :doc:`r17_release`
   * - r18
     - e36befc (clock gates, trial folder)
     - GDS; sign-off slack, clocks, electrical, power, IR (partial run); clock report
     - 47,499 synthesized
     - +1.0 func SS
     - 0
     - +17.1 (FF)
     - 0
     - not run
     - not recorded
     - :doc:`r18_clock_gating`
   * - r19
     - 1b1f72d (clean clone, release 1.1)
     - GDS and hand-off views; full sign-off and release run, own checks, recorded
     - 47,492 synthesized; 58,380 placed
     - +1.0 func SS
     - 0
     - +17.1 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,673 (die 202.6 x 144.7 um)
     - :doc:`r19_release`
   * - r20
     - work tree on 6f3f3ff, the layout of r19 (build of 1b1f72d)
     - hand-off views and model check only; layout unchanged (same DEF digest)
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - :doc:`r20_model`
   * - r21
     - e284229 (clean clone, release 1.1.1)
     - GDS and hand-off views; full sign-off and release run, own checks 14 of 14, recorded
     - 47,492 synthesized; 58,380 placed
     - +1.0 func SS
     - 0
     - +17.1 (FF)
     - 0
     - 0 (on 63 of 315 windows)
     - 8,673 (die 202.6 x 144.7 um)
     - :doc:`r21_release`
   * - r22
     - 917f4cf to 7a7ebaf (work tree)
     - ECO of release 1.2 on the 1.1.1 database, first ECO sign-off
     - 359 added, 2,261 resized
     - +0.7 (first layout, sign-off)
     - 0
     - +11.1 (first layout)
     - none
     - 0
     - 54.955% utilization
     - :doc:`r22_eco`
   * - r23
     - 2848fba (clean clone)
     - release 1.2: both configurations to GDS and SIGNOFF PASS
     - 47,424 synthesized (ECO)
     - +0.8
     - 0
     - +13.6
     - none
     - 0
     - 8,675.1
     - :doc:`r22_eco`
   * - r24
     - ebf176d (clean clone, rebuilt machine)
     - release 1.2 again from an empty build: both configurations to GDS, SIGNOFF PASS, then the ECO release run (SIGNOFF PASS, 31 checks)
     - 47,424 synthesized (ECO)
     - +0.8
     - 0
     - +13.6
     - none
     - 0
     - 8,675.1
     - :doc:`r22_eco`
   * - r25
     - 40a1fac to the release commit (trial folders t1 to t5 of the work tree)
     - respin of release 1.3 to GDS: spare cells, hold at its cause, scan by leaf; sign-off slack, electrical and clocks on t3, a full sign-off of the main build on t3 (every check but the views of 1.2)
     - 47,424 synthesized, 58,618 placed with taps (t5)
     - +3.1 (t3, sign-off); t5 +8.5 in the layout tool
     - 0
     - +15.05 (t3, sign-off); t5 +9.5 in the layout tool
     - none
     - 0
     - 8,433.5 (t3, sign-off)
     - :doc:`r25_respin`
   * - r26
     - d2a4b6d (clean clone, empty build)
     - release candidate of 1.3 to GDS: SIGNOFF PASS (29 checks), 14 of 15 own checks (constraints at FF in func, 1.11 ps against 1 ps)
     - 47,424 synthesized, 54,518 placed
     - +4.9
     - 0
     - +13.8
     - none
     - 0
     - 8,390.8
     - :doc:`r25_respin`
   * - r27
     - 7402331 (clean clone, empty build)
     - release 1.3: SIGNOFF PASS (29 checks), 15 of 15 own checks, exit 0; release run on the same build
     - 47,424 synthesized, 54,518 placed
     - +4.9
     - 0
     - +13.8
     - none
     - 0
     - 8,390.8
     - :doc:`r25_respin`
   * - r28
     - 8f09404 to the release commit (the work tree's build, ECO folder build/metal/flow)
     - metal ECO of release 1.3.1 on the 1.3 database: connections, scratch route of the ECO's nets on M2 and M3, splice, router check (0 violations); sign-off of the ECO configuration on every check but the bench, coverage, mutants, gate simulation and views (22 pass, antenna and levels not applicable); 15 of 15 own checks
     - 48,064 synthesized (patched RTL), 54,518 placed
     - +4.9
     - 0
     - +13.6
     - none
     - 0
     - 8,390.8
     - :doc:`r28_metal`
   * - r29
     - 24ab491 (clean clone, empty build)
     - release 1.3.1: release 1.3 again (DEF digest 7d182079...) and the ECO (DEF digest 4a43d777...), SIGNOFF PASS for both configurations, 15 of 15 own checks on each; release run of the ECO configuration
     - 48,064 synthesized (patched RTL), 54,518 placed
     - +4.9
     - 0
     - +13.6
     - none
     - 0
     - 8,390.8
     - :doc:`r28_metal`
   * - r30
     - 015926e to 3747c66 (the work tree's build, build/north)
     - north variant of release 1.4: 14 trials from floorplan to the final database; one partial sign-off (slack and electrical) and one of power and IR; own clock and PHY reports on each
     - 48,064 synthesized (patched RTL), about 54,800 placed
     - +8.9 (final trial, flow)
     - 0
     - +17.5
     - none
     - 0
     - not recorded
     - :doc:`r30_north`
   * - r31
     - cea8e62 (clean clone, empty build)
     - release 1.3 again (DEF digest 7d182079), SIGNOFF PASS; north variant SIGNOFF FAIL on the IR goal (2.43% against 1.5%); stopped during the ECO's sign-off
     - 48,064 synthesized (patched RTL)
     - +10.1 (north, flow)
     - 0
     - +17.8
     - none
     - 0
     - not recorded
     - :doc:`r30_north`
   * - r32
     - 3747c66 (clean clone, empty build)
     - release 1.3 again (DEF digest 7d182079), SIGNOFF PASS, 15 of 15 own checks; north variant (DEF digest b00d7647) SIGNOFF FAIL on ``rtl`` and ``electrical``, 27 of 29 checks, 15 of 15 own checks
     - 48,064 synthesized (patched RTL), 54,818 placed (north)
     - +13.0 (north)
     - 0
     - +16.5 (north, FF)
     - none
     - 0
     - not recorded
     - :doc:`r30_north`
   * - r33
     - work tree, 4822c25 to 85758b3
     - release 1.3.2 development: trial layouts of the mended RTL, the last one the release layout (DEF digest 7be5f76a); full sign-off FAIL on ``bench``, ``gatesim`` (one run, the wait for an active link), ``rtl`` (``div_fall``), with ``coverage`` and ``mutants`` unjudged after the bench failure, 15 of 15 own checks; ``rtl`` alone 6 of 6 with ``div_fall`` listed as retimed
     - 48,394 synthesized, 55,342 placed
     - +8.7
     - 0
     - +3.1 (FF)
     - none
     - 0
     - 8,534 (with taps)
     - :doc:`r33_mends`
   * - r34
     - df69c53 (clean clone, empty build)
     - release 1.3.2 (DEF digest 7be5f76a, as r33): ``make signoff`` with ``--release --record`` stopped at SIGNOFF ERROR (the record needs a run of its own), 15 of 15 own checks; then ``--record`` on the same build, SIGNOFF PASS, 29 checks; then ``--release`` on it with the record, SIGNOFF PASS, 30 checks
     - 48,394 synthesized, 55,342 placed
     - +8.7
     - 0
     - +3.1 (FF)
     - none
     - 0
     - 8,534 (with taps)
     - :doc:`r33_mends`
   * - r35
     - work tree, from 064d93c to the release commit of 1.3.3
     - release 1.3.3 development: the layout of the mended RTL (forwarded clock lag 82.3 ps, own clock report FAIL), then with the routed lag trim the release layout (DEF digest 92c4f84e); sign-off's layout checks 24 of 24 with ``rtl`` passing and no register retimed, function checks (bench, coverage, mutants, gatesim) passing, own checks 15 of 15
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r35_refill`
   * - r36
     - 4c9b126 (clean clone, empty build)
     - release 1.3.3 (DEF digest 92c4f84e, as r35): ``make signoff`` with ``--record``, SIGNOFF PASS, 29 checks, 15 of 15 own checks; then ``--release`` on it with the record, SIGNOFF PASS, 30 checks
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r35_refill`
   * - r37
     - work tree at 1694bc8 (the assertion mend, the grant exit run, the interface statements)
     - release 1.3.4 development: synthesis gives the 1.3.3 netlist byte for byte and the flow the final DEF digest 92c4f84e; one sign-off run, SIGNOFF PASS, 30 checks with the record of r36 compared 20 of 20; own checks 15 of 15
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r37_grant_exit`
   * - r38
     - 4c1c2d1 (clean clone, empty build)
     - release 1.3.4 (DEF digest 92c4f84e, as r37 and 1.3.3): ``make signoff`` with ``--record``, SIGNOFF PASS, 29 checks, 15 of 15 own checks; then ``--release`` on it, SIGNOFF PASS, 30 checks with the record compared 20 of 20
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r37_grant_exit`
   * - r39
     - 6740b30 (clean clone, empty build, replaced machine; design files as at 4c1c2d1)
     - release 1.3.4 rebuilt (DEF digest 92c4f84e, as r38): ``make signoff`` with ``--record``, SIGNOFF PASS, 29 checks, 15 of 15 own checks; then ``--release`` on it, SIGNOFF PASS, 30 checks with the record compared 20 of 20
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r37_grant_exit`
   * - r40
     - afdfd62 (clean clone, empty build, second replaced machine; design files as at 4c1c2d1)
     - release 1.3.4 rebuilt (DEF digest 92c4f84e, as r38): ``make signoff`` with ``--record``, SIGNOFF PASS, 29 checks, 15 of 15 own checks; no ``--release`` run
     - 47,905 synthesized, 55,529 placed
     - +1.2
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 8,590 (with taps)
     - :doc:`r37_grant_exit`
   * - r41
     - work tree at f0e743c (the framer mend, the enable exit run, the new layout and views)
     - release 1.3.5 development: new layout on the frozen outline, DEF digest 63ab99bd; sign-off's slack and electrical checks and the bench pass; own checks 15 of 15
     - 48,395 synthesized, 55,179 placed
     - +10.9
     - 0
     - +17.1 (FF)
     - none
     - 0
     - 8,593 (with taps)
     - :doc:`r41_enable_exit`
   * - r42
     - cf88131 (clean clone, empty build)
     - release 1.3.5 (DEF digest 63ab99bd, as r41): ``make signoff`` with ``--record``, SIGNOFF PASS, 29 checks, 15 of 15 own checks; then ``--release`` on it, SIGNOFF PASS, 30 checks with the record compared 20 of 20
     - 48,395 synthesized, 55,179 placed
     - +10.9
     - 0
     - +17.1 (FF)
     - none
     - 0
     - 8,593 (with taps)
     - :doc:`r41_enable_exit`

r05 was made from layout changes that were committed later as 0e8a41c.
Sign-off on it:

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

r07 to r09 were trial layouts built into folders of their own from the
files then in the work tree and judged with ``-D layout=FOLDER``. r07 took
the shift reset bound, ``div_fall`` out of scan, the ECO margin and the
frozen outline: every slack item passed, and only the clock slew at TT
still failed (107 ps). r08 added the denser M8 and M9 straps: IR drop fell
from 7.1% to 1.30% (8.2 mV on VDD) and DRC stayed clean, with the same slew
miss. r09 added a leaf buffer for each SRAM clock pin, after which the
clocks check passed all 28 items (core_clk skew 23.8 ps, insertion 157 ps
at SS in the clock report).
