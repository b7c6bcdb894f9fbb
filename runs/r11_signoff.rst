r11: signed off
===============

Run r11 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 3db4779, from
the committed files with synthesis and every layout stage rebuilt (26
minutes in all at eight threads). Run r10 was the same command on commit
2a04547 in a clean clone; it passed every check but ``sdc``, because shift
mode still bounded the reset pins with a 6 ns ``set_max_delay`` and the
limits allow 0.8 ns at most. Shift mode now holds the reset pins high by
case analysis, as the tester does, and the layout is the same as r10's.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS buteo_tgx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks in the same run:

::

    floorplan  PASS    utilization 53.8 % (54.0 % +- 5.0); all checks passed
    slvt       PASS    SLVT share 6.6 % of at most 25.0 %
    clocks     PASS    clock report: PASS
    scan       PASS    scan shift: all 12 chains passed
    reset      PASS    no output unknown after reset, link enabled at 31.6 ns
    phy_slow   PASS    RX setup 76.3 hold 268.9, TX setup 26.2 hold 22.7, lane skew 8.1 of 200 ps
    phy_fast   PASS    RX setup 151.9 hold 251.4, TX setup 54.4 hold 89.5, lane skew 4.0 of 200 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r11
   * - worst setup / hold slack
     - -1.6 / +11.1 ps
     - +12.6 / +17.2 ps
   * - core_clk skew / insertion at SS (clock report)
     - not read (report stopped)
     - 23.8 / 157.0 ps
   * - clock slew at TT, worst register pin
     - 88.5 ps
     - 34.9 ps
   * - IR drop VDD / VSS at SS
     - 7.12% / passed
     - 1.30% / 1.06%
   * - power (workload activity, SS)
     - 58.6 mW
     - 58.7 mW
   * - die
     - 199.152 x 146.880 um
     - 203.148 x 146.880 um
   * - utilization (routed)
     - 55.1%
     - 53.8%
   * - wire length / vias
     - 407,290 um / not read
     - 399,232 um / 565,115

What was not judged
-------------------

Sign-off states these in its notes, and none is covered by another check
here:

* DRC ran on 63 of the die's 315 windows (``--seed`` draws others), and
  37,741 markers in 15 rules that stock ASAP7 blocks also break were not
  judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The fakeram macros have no layout in
  the kit and are black boxes taken as their LEF pins.
* Paths through the SRAMs rest on typical-only timing views, derated by 10%.
  One set of RC rules serves both the slow and the fast corner.
* Power takes its activity from the workload run without cell delays, so
  glitch power is left out, and the SRAMs' power is only what Liberty and
  the locked macro figures state.
* The equivalence and RTL checks compare with ``scan_en`` low and leave the
  scan outputs out. The scan chains are checked by the project's own shift
  simulation instead.
* In shift mode the crossings check searches nothing, since that mode only
  shifts the chains.
