r17: hand-off views and release 1.0
===================================

Run r17 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 65e15f2, followed by ``signoff run signoff/buteo_tgx.toml --release``
on the same build. The RTL, constraints and layout scripts are those of r16
(cada82c), and the clone rebuilt the same layout: its synthesized netlist
and final DEF are byte-identical to r16's. What is new is the hand-off.

Hand-off views
--------------

The text views are committed under ``handoff/`` and rebuilt by
``make handoff-views``, which ``make signoff`` runs ahead of the sign-off
command. Sign-off's ``rebuilt`` check compares them, and the views of the
clean clone were also byte-identical to the committed ones before that
check ran.

* The LEF is the abstract that the layout tool writes, with its first line
  replaced by the project's.
* The Liberty models are written one corner a session, and then get the TX
  arcs that the writer leaves out (every pin that a clock reaches).
* ``func.sdc`` and ``shift.sdc`` hold the constraints of each mode in one
  file, with the reference registers of the port budgets written in.
* ``buteo_tgx_pins.csv`` and ``doc/pin_order.rst`` list every pin by edge.

TX arcs
~~~~~~~

The TX data leave through a mux whose select is the divided clock
``tx_lclk``, so a bit is launched on every ``core_clk`` rising edge, and
whether the select rises or falls decides which path it takes. On the r16
layout at SS, for ``tx0_data[0]``, the latest arrival after a rising select
was 491.1 ps and after a falling select 504.2 ps. A model with one arc from
``core_clk`` can only give the later of the two for both edges, and its
setup margin against the forwarded clock's rising edge came out 13 ps below
the flat one (8.7 to 13.1 ps over the bits), which the 2 ps bound of the
check does not allow.

The model therefore declares the divider as an internal clock pin
``tx_lclk`` with a rising-edge arc from ``core_clk``, and gives each data bit
a rising-edge arc from it for the data launched when it rises and a
falling-edge arc for the data launched when it falls. The forwarded clocks
have falling-edge arcs from ``core_clk``. The figures come from the per-bit
report (``scripts/phy_margin.tcl``), which now also writes the TX arrivals
of each check at 2, 10 and 40 fF, so the model and the report read the same
timing.

Two other offsets were found on the way and are handled in the check:

* The model's session and the per-bit report first gave different TX figures
  (4 to 5 ps), because the layout tool and the timing tool of the per-bit
  report treat the driving cell of a clock pin differently. Taking the
  figures from the per-bit report itself removed the difference.
* The host port delays of the chip-level run count from the reference
  register's clock arrival. The flat timing takes its late arrival for an
  input's setup and its early one for hold, and the midpoint of the two for
  an output (the clock path shared with the launch register is credited).
  With one figure for every port, inputs were off by 18 ps and outputs by
  17 ps at SS.

Checks
------

Each check was seen to fail on its bad input once (``make own-faults``
targets ``pin-order-fault``, ``model-fault`` and ``sdc-fault``, on the r16
layout):

::

    FAIL  RX lane 0     rx0_data[3] where rx0_data[4] is expected, pin 14 from the north
    tx1_data[7] fall setup             flat   24.27  model   71.96  +47.69  FAIL
    rx0_data[3] rise setup             flat  134.37  model  130.25   -4.12  FAIL
    FAIL  hold group core_clk              -114.617     42.903
    FAIL  setup port m_axis_tdata[0]           none    101.679
    FAIL  build/own/sdc_fault/call.sdc: Error: call.sdc, 74 invalid command name "at_mean_arrival"

The first line is two east pins swapped, the next two a model with one TX
arc removed and one with an RX setup arc 5 ps late, and the last three
hand-off constraints with the ``core_clk`` reference register moved 180 ps
early, with a ``set_output_delay`` removed, and with a call of the sign-off
procedure left in.

Results
-------

``make -j2 signoff SIGNOFF_FLAGS=--record`` in the clean clone took 64
minutes, with the release run started beside it once the views were built.
Sign-off ended in ``SIGNOFF PASS`` with 29 checks passed and ``rebuilt`` at
7 of 7. Its recorded figures equal r16's, so ``runs/signoff.csv`` did not
change:

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        39 of 39 items passed, 328 s
    PASS  ir           2 of 2 items passed, 1781 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.013432 hold_slack_ns=0.016464 ... power_mw=58.72
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, from the same make run:

::

    floorplan       PASS    PASS  utilization      54.2 % (54.0 % +- 1.0); all checks passed
    slvt            PASS    PASS  SLVT share 5.7 % of at most 25.0 %
    clocks          PASS    clock report: PASS
    scan            PASS    scan shift: all 12 chains passed
    reset           PASS    reset check: no output unknown after reset, link enabled at 31.6 ns, lane data changed 435 times
    phy_slow        PASS    summary slow: RX setup 79.1 hold 271.3, TX setup 18.1 hold 29.9, lane skew 4.5 of 200 ps
    phy_fast        PASS    summary fast: RX setup 150.9 hold 250.2, TX setup 49.6 hold 93.1, lane skew 1.7 of 200 ps
    pins            PASS    ... SerDes pin order: PASS
    model_slow      PASS    model check slow: 404 items, largest difference 1.10 ps of 2.0; model check slow: PASS
    model_fast      PASS    model check fast: 404 items, largest difference 0.77 ps of 2.0; model check fast: PASS
    sdc_func_slow   PASS    ... handoff SDC func slow: PASS
    sdc_func_fast   PASS    ... handoff SDC func fast: PASS
    sdc_shift_slow  PASS    ... handoff SDC shift slow: PASS
    sdc_shift_fast  PASS    ... handoff SDC shift fast: PASS
    14 of 14 own checks passed

The largest slack differences of the constraints check were 0.94 ps (func
and shift, SS, host port paths), 0.47 ps (func, FF) and 0.72 ps (shift, FF).

``signoff run signoff/buteo_tgx.toml --release`` on the same build took 32
minutes:

::

    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 65e15f2 is release 1.0. The repository keeps no release tags; the README lists each release with its commit.

Not checked
-----------

* The TX arcs do not vary with the slew of ``core_clk`` at the block's pin,
  and the model check runs at the slew that the block's constraints give it.
* The model check takes the host port budgets' reference arrival from the
  per-bit report of the same layout, so it checks the model's host arcs, not
  how a chip derives that arrival.
* The committed models were not read by a timing tool other than OpenSTA.
