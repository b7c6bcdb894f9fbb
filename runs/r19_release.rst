r19: release 1.1
================

Run r19 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 1b1f72d, followed by ``signoff run signoff/buteo_tgx.toml
--release`` on the same build. The clone rebuilt the layout of r18: its
final DEF has the same digest (``24849e02...``) as the r18 trial folder
and the main work tree, and the views it built equal the committed ones.

Results
-------

The make run took 40 minutes. Sign-off ended in ``SIGNOFF PASS`` with 29
checks passed, ``rebuilt`` at 8 of 8 (the seven hand-off views and the
clock gate duty table), and the goals met:

::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        39 of 39 items passed, 222 s
    PASS  clocks       28 of 28 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 957 s
    PASS  power        5 of 5 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=47492 ... power_mw=52.107 period_ns=0.8 setup_slack_ns=0.001039 hold_slack_ns=0.017085 ... cell_power_mw=14.662
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Placed cells 58,380, utilization 54.9%, coverage 98.5% of lines and 97.0%
of branches, mutants 30 of 30 and 19 of 20, DRC clean on the windows
judged with 38,116 stock-rule markers not judged. ``runs/signoff.csv``
holds the recorded figures.

The own checks, from the same make run:

::

    floorplan       PASS    PASS  utilization      54.9 % (54.0 % +- 1.0); all checks passed
    slvt            PASS    PASS  SLVT share 5.7 % of at most 25.0 %
    clocks          PASS    clock report: PASS
    scan            PASS    scan shift: all 12 chains passed
    reset           PASS    reset check: no output unknown after reset, link enabled at 31.6 ns, lane data changed 435 times
    phy_slow        PASS    summary slow: RX setup 78.9 hold 265.7, TX setup 7.1 hold 38.3, lane skew 8.4 of 200 ps
    phy_fast        PASS    summary fast: RX setup 153.3 hold 250.0, TX setup 45.3 hold 96.0, lane skew 5.3 of 200 ps
    pins            PASS    ... SerDes pin order: PASS
    model_slow      FAIL    model check slow: 404 items, largest difference 8.13 ps of 2.0; model check slow: FAIL, 2 items
    model_fast      FAIL    model check fast: 404 items, largest difference 3.20 ps of 2.0; model check fast: FAIL, 1 items
    sdc_func_slow   PASS    ... handoff SDC func slow: PASS
    sdc_func_fast   PASS    ... handoff SDC func fast: PASS
    sdc_shift_slow  PASS    ... handoff SDC shift slow: PASS
    sdc_shift_fast  PASS    ... handoff SDC shift fast: PASS
    12 of 14 own checks passed

So the make target failed on the own checks, while sign-off passed. The
three model check items stand in ``signoff/pending`` and are described in
the integration notes (Known limitations). Release 1.1 therefore does not
meet the release rule that every own check passes.

On the way to this commit, and on the main work tree's identical layout,
the model check first failed on six TX items as well, where a path launched
from a TX output register took a credit for the clock path shared with the
forwarded clock (CRPR, up to 5.6 ps) that the model cannot carry. The
per-bit report now takes no such credit (7acd2e6). The constraints check
failed on every host port at SS by 1.24 ps, because the register chosen
over both corners sat behind a clock gate with a wider early-late spread;
the hand-off writer now matches early and late arrivals (0.79 ps).

Every own check's fault target (``make own-faults``, with the new
``clock-gate-fault``) was run on the main work tree's layout and each check
failed on its bad input:

::

    clock slow gate u_credit_scheduler.u_clock_gate_config.u_icg                432 sinks    0 timed  FAIL

Release run
-----------

``signoff run signoff/buteo_tgx.toml --release`` on the same build took 26
minutes:

::

    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked
-----------

* A clean-clone run of ``.ci/run`` on this commit was not made.
* The shift-mode and OpenSTA limitation on gated registers, and the other
  open items, are listed in the README.
