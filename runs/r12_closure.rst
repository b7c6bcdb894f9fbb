r12 to r15: outline at 1 : 1.4, lane skew outcome, signed off
==============================================================

These runs answer the findings on the r11 hand-off (design review, findings
C1 to C9). r12 to r14 were trial layouts judged with ``--only``; r15 is the
recorded sign-off from a clean clone.

Outline
-------

r11's aspect of 1.4 applied to the core, so the die came out at 1 : 1.383.
The floorplan now applies it to the die and takes the core from it: 65
steps of 2.16 um tall (the M2 and M4 track patterns repeat at that step from
the die origin), margins of 2.16 um north and south and 1.08 um east and
west. Only a core of 65 steps meets both the aspect within 0.5% and the
die area goal of 29,900 um2 at 54% utilization: 66 steps need a die of at
least 204.6 x 146.88 um (30,052 um2).

=====================  ============================  ============================
figure                 r11                           r12 (r11 netlist, new die)
=====================  ============================  ============================
die                    203.148 x 146.880 um, 1.383   202.608 x 144.720 um, 1.4000
core                   198.828 x 142.560 um          200.448 x 140.400 um
die area               29,838 um2                    29,321 um2
utilization, routed    53.8%                         54.1%
setup / hold           +12.6 / +17.2 ps              +15.2 / +16.1 ps
router violations      0                             0
=====================  ============================  ============================

r12 is commit 87939df built into the work tree's layout folder and judged
with ``--only slack,electrical`` (both pass). The floorplan check failed on
the r11 layout (``die_aspect 1 : 1.3831``) and on the 3% wider die that CI
makes from the placed layout, and the utilization band failed on a core 5%
wider (``make floorplan-fault``).

RTL change after freeze
-----------------------

The finding that lane skew beyond the deskew range left the link ``ACTIVE``
with no RX data was answered in the RTL (commit a33d439): a deskew overflow
now retrains the link with a link event of cause 4 and sets ``STATUS`` bit 7.
The bench written for it moved the moment at which a lane reset ends
``ACTIVE``, and ``test=lane_reset +lane=1`` then failed: the TX framer lost
a packet whose header waited in its output register when the first ordered
set came (HopID 22 sequence 119 received where 118 was expected). The
defect was older than the change, since moving the lane stop by 124 to 131
cycles showed it on the frozen RTL too. Commit 0f13d86 holds such a header
until the lane takes it. Both are RTL changes after freeze, and their
reasons are these findings.

r13 was the new RTL on the new outline (trial): every slack item passed but
one. ``m_axis_tready`` to ``u_host_egress.m_axis_tdata[0]`` missed by 1.1
ps at func SS (7 endpoints, 4.7 ps in all), where the ECO's own extraction
read +7.2 ps and could not repair further. The egress output registers were
clocked 37 ps ahead of the mean arrival from which the ready input's delay
counts, and their outputs had 121 ps to spare at the pins. Commit ab00762
puts them a BUFx2 later on each of their 11 leaf groups. r14 (trial, same
files as r15): all 39 slack items, 13 electrical and 28 clock items pass,
setup +4.6 ps, hold +16.2 ps.

r15 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 52169b1 in a
clean clone: SIGNOFF PASS with all 28 checks, setup +4.6 ps and hold +16.2
ps, but the project's clock report failed one item. The forwarded clock
reached the TX output muxes 80.1 ps after ``tx_lclk`` at SS, against 80 ps:
the trunk matching had inserted six whole BUFx2 steps of about 19 ps
without measuring the last, and routing added 3.4 ps to the placement
estimate. Commit cada82c measures after every step, stops within 5 ps of
the 70 ps lag and takes an SLVT BUFx2 for a last gap under 15 ps. A
release run on r15's layout passed (29 checks, ``SIGNOFF PASS``, 37 minutes).

r16: signed off
---------------

Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` on commit cada82c in a
clean clone, with synthesis and every layout stage rebuilt from the
committed files (34 minutes in all, layout at eight threads). Its figures are in
``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   13 of 13 items passed, 257 s
    PASS  slack        39 of 39 items passed, 258 s
    PASS  corners      11 of 11 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 660 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  bench        17 of 17 items passed, 957 s
    PASS  coverage     3 of 3 items passed, 962 s
    PASS  power        5 of 5 items passed, 979 s
    PASS  macros       15 of 15 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  constrained  19 of 19 items passed, 1123 s
    PASS  clocks       28 of 28 items passed, 1123 s
    PASS  exceptions   3 of 3 items passed, 1123 s
    PASS  sdc          24 of 24 items passed, 1123 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  gatesim      24 of 24 items passed, 1361 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 28 passed; not applicable: frozen, ant
    PASS  die_aspect       202.608 x 144.720 um, 1 : 1.4000 (1 : 1
    PASS  utilization      54.2 % (54.0 % +- 1.0)
    PASS  macros_legal     7 SRAMs
    PASS  macro_placement
    PASS  keepouts         0 cells inside channels or halos
    PASS  pin_sides        185 pins
    PASS  east_order       tx1 tx0 status rx0 rx1
    PASS  routing_layers   signals M2-M7, 57384 nets wired
    PASS  scan_chains      lengths 1127/1127/1127/1127/1127/1127/1
    PASS  SLVT share 5.7 % of at most 25.0 %
    PASS  s_axis_tready known in 5084 samples
    PASS  m_axis_tvalid known in 5084 samples
    PASS  m_axis_tlast known in 5084 samples
    PASS  m_axis_tkeep known in 5084 samples
    PASS  phy_tx_enable known in 5084 samples
    PASS  phy_rx_enable known in 5084 samples
    PASS  sb_tx known in 5084 samples
    PASS  tx_lclk0 known in 5084 samples
    PASS  tx_lclk1 known in 5084 samples
    PASS  tx0_data known in 4800 samples
    PASS  tx1_data known in 4800 samples

The own checks in the same run:

::

    floorplan  PASS    PASS  utilization      54.2 % (54.0 % +- 1.0); all checks passed
    slvt       PASS    PASS  SLVT share 5.7 % of at most 25.0 %
    clocks     PASS    clock report: PASS
    scan       PASS    scan shift: all 12 chains passed
    reset      PASS    reset check: no output unknown after reset, link enabled at 31.6 ns, lane data changed 435 times
    phy_slow   PASS    summary slow: RX setup 79.1 hold 271.3, TX setup 18.1 hold 29.9, lane skew 4.5 of 200 ps
    phy_fast   PASS    summary fast: RX setup 150.9 hold 250.2, TX setup 49.6 hold 93.1, lane skew 1.7 of 200 ps

``signoff run signoff/buteo_tgx.toml --release`` on the same layout:

::

    the release run on r16's layout had not finished when this record was written;
    r15's release run passed (29 checks). The release run on the same layout
    passed in r17 (see r17: hand-off views and release 1.0).

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r16
   * - worst setup / hold slack
     - +12.6 / +17.2 ps
     - +13.4 / +16.5 ps
   * - core_clk skew / insertion at SS (clock report)
     - 23.8 / 157.0 ps
     - 34.0 / 164.2 ps
   * - forwarded clock lag at SS (clock report, at most 80 ps)
     - not recorded
     - 77.2 ps
   * - IR drop at SS, power
     - VDD 1.30% / VSS 1.06%, 58.7 mW
     - 1.40% (8.8 mV) worst rail, 58.7 mW
   * - die
     - 203.148 x 146.880 um, 1 : 1.383
     - 202.608 x 144.720 um, 1 : 1.4000
   * - utilization (routed)
     - 53.8%
     - 54.2%
   * - cells synthesized / placed
     - 47,932 / 56,494
     - 47,347 / 56,450
   * - mutants
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

Worst paths
-----------

From r16's sign-off reports (``python3 scripts/worst_paths.py
build/signoff/full``); the scheduler path's detail comes from
``scripts/path_report.tcl`` on the same database and parasitics, which gave
the same slack.

::

    Setup, func SS
    slack ps  launch    capture   cells  largest stage                           start -> end
        13.4  core_clk  core_clk     11   32.8 AND2x2_ASAP7_75t_R              m_axis_tready -> u_host_egress.queue_read[0]$_SDFFE_PP0P_
        18.8  core_clk  core_clk     11   68.6 OR3x4_ASAP7_75t_L               m_axis_tready -> u_host_egress.m_axis_tdata[17]$_SDFFE_PP0P_
        19.2  tx_lclk   tx_lclk0     10   69.3 SDFHx1_ASAP7_75t_L              u_tx_clock_gen.u_lclk_mux.u_mux/Y -> tx0_data[15]
        19.3  core_clk  core_clk     11   68.6 OR3x4_ASAP7_75t_L               m_axis_tready -> u_host_egress.m_axis_tdata[18]$_SDFFE_PP0P_
        19.3  tx_lclk   tx_lclk0     10   69.3 SDFHx1_ASAP7_75t_L              u_tx_clock_gen.u_lclk_mux.u_mux/Y -> tx0_data[11]
    
    Hold, func FF
    slack ps  launch    capture   cells  largest stage                           start -> end
        16.5  rx_lclk1  rx_lclk1      3   31.0 SDFHx1_ASAP7_75t_L              u_rx1_capture.capture_rise[12]$_SDFF_PP0_ -> u_rx1_elastic_buffer.entries[7][9]$_SDFFE_PP0P_
        16.6  core_clk  core_clk      3   32.6 SDFHx1_ASAP7_75t_L              u_tx_framer.pattern_value[0]$_SDFFE_PP0P_ -> u_tx_framer.pattern_value[29]$_SDFFE_PP0P_
        16.8  core_clk  core_clk      3   32.8 SDFHx1_ASAP7_75t_L              u_host_ingress.pin_data_q[13]$_DFF_P_ -> u_descriptor_engine.gap_less_one[11][11]$_SDFFE_PP0P_
        16.8  rx_lclk0  rx_lclk0      3   31.1 SDFHx1_ASAP7_75t_L              u_rx0_capture.capture_rise[12]$_SDFF_PP0_ -> u_rx0_capture.capture_rise[11]$_SDFF_PP0_
        16.9  core_clk  core_clk      3   32.8 SDFHx1_ASAP7_75t_L              u_descriptor_engine.land_address_q[7]$_SDFF_PP0_ -> u_descriptor_engine.chain[4]$_SDFFE_PP0P_
    
    Worst scheduler pick-and-update path, func SS
        51.5 ps  u_credit_scheduler.grant_count_q[2]$_SDFF_PP0_/QN -> u_credit_scheduler.slot_headroom[7][3]$_SDFFE_PP0P_/D

What limits each, and what would be tried next:

* ``m_axis_tready`` to ``queue_read[0]`` (+13.4 ps) and to the egress
  output registers (+18.8 ps). The ready input arrives 520 ps after the mean
  clock arrival and must reach the egress queue's read pointer and all 34
  output register enables within the cycle (design review R3). The output
  registers already take their clock a buffer later. Next: give the queue
  read pointer registers the same later clock, and split the OR3x4 that
  drives the enables (68.6 ps) into one copy for each half of the register
  bank.
* ``tx_lclk`` to ``tx0_data[15]`` and ``[11]`` (+19.2 ps). These are the
  TX window's setup side at the pins, set by the output registers'
  clock-to-output (69 ps), the data mux and the port buffer against the
  forwarded clock's lag of 77.2 ps. The PHY report shows setup 18.1 ps and
  hold 29.9 ps, so a lag about 6 ps larger would center the window, but the
  clock report holds the lag to 80 ps. Next: a finer last delay step.
* Hold at FF (+16.5 to +16.9 ps) is set by the repair margin of 15 ps on
  short register-to-register paths (the lane capture registers into the
  elastic buffer, and neighbouring core registers). Nothing needs to be
  gained here, and a lower margin would save hold buffers.
* The scheduler loop (+51.5 ps): ``grant_count_q[2]`` drives 17 loads
  through two BUFx2 in series (61 and 91 ps, slews up to 143 ps), then a
  ripple of six FAx1 carries (290 ps) in the headroom compare, an AND5 and
  the slot's next-state mux. Next: stronger or duplicated buffers on the
  grant count, and a carry-lookahead compare in place of the ripple.

What was not judged
-------------------

Sign-off states these in its notes, and none is covered by another check
here:

* DRC ran on 63 of the die's 315 windows (``--seed`` draws others), and
  38,317 markers in 15 rules that stock ASAP7 blocks also break were
  not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The fakeram macros have no layout in
  the kit and are black boxes taken as their LEF pins.
* Paths through the SRAMs rest on typical-only timing views, derated by 10%.
  One set of RC rules serves both the slow and the fast corner.
* Power takes its activity from the workload run without cell delays, so
  glitch power is left out.
* The equivalence and RTL checks compare with ``scan_en`` low and leave the
  scan outputs out. The scan chains are checked by the project's own shift
  simulation instead.
* At 4 blocks of lane skew the outcome depends on the lane clocks' phase,
  and at the bench's phases the FIFO absorbs it, so the overflow itself is
  exercised at 5 and 6 blocks.

CI
--

A clean clone of commit f07a94e ran ``.ci/run`` in 16 minutes 30 seconds, with other runs sharing the machine: the function checks (bench 425 s, coverage, mutants 987 s on 7 cores) set the time, and the layout branch finished well before them. A clean clone of cada82c passed in 23 minutes 32 seconds while the release run on r16 shared the machine.
