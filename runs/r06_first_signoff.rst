r06: first full sign-off
========================

The layout of commit 5f4c4f1 (the r05 layout stages, the shift-mode reset
constraints and the ECO stage in the make chain) was rebuilt from a clean
build folder in 4.5 minutes at eight threads, and ``make signoff`` ran every
check on it, in both modes at the SS, TT and FF corners. The sign-off
configuration was that of commit 418ec87, which adds the bump feed points.

::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
          fail constant_output: 4 constant outputs not listed: m_axis_tkeep[0] ...
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.001618 ns, scan_in[8] to u_tx1_lane.collected[23]/SI
    PASS  crossings    8 of 8 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  constrained  18 of 19 items passed
          fail port_hold: 3 ports are timed against a clock for setup, with hold cut: core_rst_n, rx0_rst_n, rx1_rst_n
    FAIL  clocks       23 of 28 items passed
          fail port_skew/func/SS/core_clk: 0.17733 ns (at most 0.04), u_tx_clock_gen.div_fall/CLK
          fail slew/func/TT: 88.493 ps (at most 60), u_tx_framer.pattern_value[27]/CLK; 207 of 10954 pins over
    PASS  sdc          24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 7.1233 % (at most 3), 44.9 mV at u_return_checker.u_expect_memory.u_macro
    ERROR record       runs/signoff.csv has no row for buteo_tgx

The project's own checks on the same layout: scan shift, four-state reset,
SLVT share (4.4%) and the PHY margins at both corners passed. The floorplan
check and the clock report stopped on commands that the open layout tool
does not have (a wire shape walk, ``extract_parasitics -for_timing``), so
both were rewritten.

Causes and fixes
----------------

* Shift-mode reset pins. The reset pins had been given tester input delays
  in shift, with hold cut. Sign-off wants an asynchronous pin bounded by
  ``set_max_delay`` instead, so shift mode now bounds them at 6 ns from the
  pin, the part of the 10 ns scan period that the tester leaves.
* ``scan_in[8]`` (-1.6 ps). The router's extraction read this path at
  +3.4 ps. The ECO stage now repairs setup to 8 ps.
* Port skew of ``div_fall``. The falling-edge divider copy headed chain 0,
  so it was the port register of ``scan_in[0]``, while it is clocked from
  the root about 180 ps ahead of the tree. It is now left out of the chains,
  as its output is bypassed in test mode anyway.
* Clock slew at TT. The widest leaf clusters (up to 33 x 20 um, 49 sinks)
  and the leaves that the SRAM clock pins hung on reached 88 ps. Leaf
  clusters are bounded to 32 sinks and 20 um, and each SRAM gets a leaf
  buffer of its own.
* IR drop. The average drop on VDD was 30 mV (4.7%), so the upper grid,
  not a local spot, was too weak: M8 and M9 straps of 1.6 um every 20 um
  over 2 W/mm2. Those straps are now 1.8 um wide every 6 um (30% of each
  layer for each net), and each bump is modelled as a 16 um pad over the
  straps of its net instead of one point.
* ``m_axis_tkeep`` is ``4'hF`` by the interface and is listed as an
  allowed constant output.
* The outline was frozen at 54% utilization of the routed layout: core
  198.828 x 142.560 um, die 203.148 x 146.880 um (0.02984 mm2), from the
  cell growth of this run (routed area 1.245 times the netlist's).

The record check wants a row that ``signoff run --record`` writes; that is
done for the signed-off run only.
