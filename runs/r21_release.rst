r21: release 1.1.1
==================

Run r21 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit e284229, followed by ``signoff run signoff/buteo_tgx.toml
--release`` on the same build, and a clean-clone run of ``.ci/run`` on the
same commit. The clone rebuilt every stage from the committed files. Its
final DEF has the digest of r19 (``24849e02...``), and the views it built
equal the committed ones (sign-off's ``rebuilt``, 8 of 8): the LEF, the pin
table and both SDC views are those of release 1.1, and the two Liberty views
are those of run r20.

Results
-------

The make run took 43 minutes (2,566 s) and exited 0. Sign-off ended in
``SIGNOFF PASS`` with 29 checks passed:

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        39 of 39 items passed, 267 s
    PASS  clocks       28 of 28 items passed, 1127 s
    PASS  power        5 of 5 items passed, 1179 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1327 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=47492 ... power_mw=52.107 period_ns=0.8 setup_slack_ns=0.001039 hold_slack_ns=0.017085 ... cell_power_mw=14.662
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every recorded figure equals r19's, so ``runs/signoff.csv`` is unchanged.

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
    model_slow      PASS    model check slow: 404 items, largest difference 0.89 ps of 2.0; model check slow: PASS
    model_fast      PASS    model check fast: 404 items, largest difference 0.80 ps of 2.0; model check fast: PASS
    sdc_func_slow   PASS    ... handoff SDC func slow: PASS
    sdc_func_fast   PASS    ... handoff SDC func fast: PASS
    sdc_shift_slow  PASS    ... handoff SDC shift slow: PASS
    sdc_shift_fast  PASS    ... handoff SDC shift fast: PASS
    14 of 14 own checks passed

Release run
-----------

``signoff run signoff/buteo_tgx.toml --release`` on the same build took 27
minutes (1,593 s) and exited 0:

::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        39 of 39 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

Mutants were 30 of 30 and 19 of 20 caught in both the make run and the
release run.

Continuous integration
----------------------

A clean clone of commit e284229, run as ``.ci/run`` with an empty HOME on
this machine after the release run had ended (no other run going), passed
(exit 0) in 25 minutes 49 seconds (1,549 s), over the 20-minute aim. The
function branch set the time: its mutant check ended at 1,546 s, after the
design, bench and coverage checks (643 and 651 s). On the layout branch,
early sign-off on the placed layout passed placement, constrained,
exceptions and sdc, and the floorplan check passed with its outline fault
failing as intended:

::

    PASS  bench        17 of 17 items passed, 643 s
    PASS  coverage     3 of 3 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 1546 s
    PASS  die_aspect       202.608 x 144.720 um, 1 : 1.4000 (1 : 1.4 +- 0.5 %)
    FAIL  die_aspect       211.788 x 153.360 um, 1 : 1.3810 (1 : 1.4 +- 0.5 %)   (outline fault)

Not checked
-----------

* ``make own-faults`` was not run whole on this commit. Its model check
  faults (``make model-fault``, three bad models) ran in r20 on the same
  layout and views and each failed on its item; the other fault targets
  are unchanged since r19.
* The open items of release 1.1 other than the model check stay as listed
  in the README.
