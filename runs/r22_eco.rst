r22: counter snapshot ECO
=========================

Run r22 is the development of the release 1.2 ECO (specification, Release
1.2: counter snapshot) on the released database of release 1.1.1, made in
the work tree from the committed scripts: ``make eco-layout eco-views``,
then ``make signoff-eco`` on the first complete ECO layout. The ECO stage
is ``flow/snapshot_eco.tcl`` (netlist edit, placement, area recovery, scan,
clock, repair of the new paths) and ``flow/snapshot_route.tcl``
(incremental routing, repair on the routed ECO, fill, parasitics), with the
placed ECO netlist proved equal to the patched RTL between them. The
layout tool runs both at 8 threads and repeats them exactly: a second run
into another folder gave the same final DEF.

What the ECO changed
--------------------

=====================================  ===========================================
item                                   figure
=====================================  ===========================================
released registers with new next state 43 (``response_word[1]``, ``status``,
                                       ``response_total``)
cells added                            359: 96 ``SDFHx1``, the gate, 3 leaf
                                       buffers, 237 cells of ECO logic, a scan
                                       hop buffer and 21 repair cells
cells removed, cells moved             0, 0
cells resized in place                 2,261: 1,732 ``BUFx4`` and 529 ``BUFx3``
                                       hold and repair buffers to ``BUFx2``
nets routed again                      4,357 by the ECO stage's own count:
                                       359 new nets and 3,998 released nets
                                       whose wires it removed (counted on the
                                       r24 DEFs); sign-off's
                                       ``nets_rerouted`` gives 4,025 (r23, r24)
utilization                            54.955% (released 54.949%, band 53 to 55%)
scan chains                            1,127 x 8 and 1,223 on ``core_clk``,
                                       128, 340, 340 (released 1,127 x 9)
leaf buffers                           ``BUFx8``, mean arrival at the new
                                       registers 0.2 ps from the released
                                       ``core_clk`` mean (placement wires)
layout tool, routed and extracted      setup +0.7 ps, hold +16.0 ps (released
                                       +5.3, +17.6 in the same timing)
=====================================  ===========================================

What failed on the way
----------------------

* **Whole cones.** The first plan copied the fan-in cones of the changed
  registers from the new netlist. Its review (design review E1 to E3)
  showed that this would rebuild about 530 routed cells and miss the clock
  gate's enable. The ECO instead puts its own logic in front of the
  released D logic, and no released cell is removed.
* **Status logic too narrow.** The first ECO logic kept ``status`` for a
  write of index 13 only when the opcode was the write opcode. The RTL's
  register state takes every opcode but a read as a write, so the two
  differed in states that commands never reach. The equivalence run of the
  placed ECO netlist against the patched RTL found no relation between the
  registers and ended INCONCLUSIVE after its 1,200 s budget; with the ECO
  logic corrected it proved them equal in 14 s.
* **Mux on a released path.** The first mapped mux (``AO32x1``, 50 ps)
  took ``status[2]``, whose released path had 50.7 ps of setup slack, to
  -28.0 ps after routing. The ECO logic is now mapped against a budget that
  gives the released D inputs 660 ps of the 800 ps cycle, so they take the
  fast pin of an ``OA21x2`` (22 ps), and each mux is placed beside its
  register. Repair on the routed ECO closed the rest.
* **Port budgets.** The new gate's clock pin on ``clknet_leaf_2_core_clk``
  slowed that leaf by 1.9 ps, and the gated branches behind it by about
  3 ps. The mean ``core_clk`` arrival rose 0.37 ps and the register nearest
  it, from which the port budgets count, changed from one arriving at
  255.0 ps to one at 259.8 ps. ``scan_in[6]``, the released worst path,
  went from +5.3 to +0.6 ps in the layout tool. The leaf buffers are now
  sized to the released mean; sign-off's own mean chose another register
  again, and the worst setup stayed ``scan_in[6]`` (table below).
* **Hold of the new scan hop.** Sign-off read the hop from the last
  snapshot register into the released chain at +5.7 ps at FF, about 10 ps
  under the layout tool's figure. The new paths are now padded to 25 ps.
* **Names.** The new registers were first created without the escaped
  brackets of the released names, and new nets took names with brackets.
  Sign-off's parasitics check then failed on 209 nets (no parasitics found
  for them) and its power and IR checks stopped. The names now follow the
  released convention, and a trial layout passed the parasitics check.
* **Frozen exceptions.** ``FILLER*`` under ``[frozen] except`` matched no
  change, which sign-off fails, and was taken out.

First ECO sign-off
------------------

``make signoff-eco`` on the first complete layout (before the name fix and
the hold margin) passed 25 checks, among them ``bench`` (17 of 17, the
released bench on the patched RTL), ``gatesim``, ``equiv``, ``rtl``,
``slack`` (setup +0.7 ps, hold +11.1 ps), ``clocks``, ``drc``, ``lvs`` and
``mutants``, and failed ``frozen``, ``parasitics``, ``power``, ``ir``,
``goals`` (no power figures) and ``record`` (no row yet), each for a cause
above.

Should the released stages time gates as sign-off does?
-------------------------------------------------------

The ECO stage times every gate input on its own, as sign-off does. The
released stages still use the layout tool's default, which times inputs on
one signal as switching together and so took a hold credit that sign-off
does not give (run r20). We did not change them here, since that would
change the frozen database. The next full layout of the block should
follow the ECO stage, so that its repair aims at the figures that sign-off
reads.

Release run (r23)
-----------------

Run r23 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 2848fba. It rebuilt release 1.1.1 (final DEF ``24849e02...``, as
r21) and the ECO on it (final DEF ``b68db4f9...``, as the work tree), ran
both sign-off configurations side by side and the fourteen own checks on
each, and exited 0 after 85 minutes.

::

    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS buteo_tgx_eco: 30 passed; not applicable: antenna, levels, faults, record
    frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    14 of 14 own checks passed   (each configuration)

=====================================  ============  ============
figure (SS unless named)               1.1.1 (r23)   1.2 (r23)
=====================================  ============  ============
worst setup                            +1.0 ps       +0.8 ps
worst hold (FF)                        +17.1 ps      +13.6 ps
standard-cell power                    14.662 mW     14.631 mW
total power                            52.107 mW     52.076 mW
static IR drop, worst rail             1.37%         1.37%
synthesized cells                      47,492        47,424
TX window, least setup / hold          7.1 / 38.3    7.9 / 37.6 ps
model check, largest difference        0.89 ps       0.89 ps
=====================================  ============  ============

Run r23 did not include ``signoff run signoff/buteo_tgx_eco.toml
--release`` or a timed ``.ci/run`` of its commit. Run r24 below did both.

Release run on a rebuilt machine (r24)
--------------------------------------

The machine was replaced after r23, with every build folder lost. Run r24
is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
ebf176d, whose design, constraints, flow, ECO and sign-off files are those
of 2848fba (the commits between them changed the README, records, the
design review and testbench notes, and the picture script). The build
folder began empty.

* Exit 0 after 82 minutes (wall 81 min 59 s). Release 1.1.1 came out with
  the same final DEF digest (``24849e02...``) and the ECO with the same
  (``b68db4f9...``) as in r23.
* ``SIGNOFF PASS buteo_tgx: 29 passed`` and ``SIGNOFF PASS buteo_tgx_eco:
  30 passed``; fourteen of fourteen own checks on each configuration; the
  ECO's pin rows equal to the released ones, and the pin row check seen to
  fail on a changed row.
* ``--record`` wrote the same figures as r23: ``runs/signoff.csv`` was
  unchanged in the clone after the run.

Then, on the same build, ``signoff run signoff/buteo_tgx_eco.toml
--release --out build/signoff/eco_release`` took 43 minutes 42 seconds:

::

    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 91 (control) ... u_return_checker.context_seed
          note: survivor 109 (control) ... u_tx_framer.entry_mode
    PASS  goals        7 of 7 items passed
          note: cells_added = 359, with no bound
          note: cells_removed = 0, with no bound
          note: cells_resized = 2261, with no bound
          note: nets_rerouted = 4025, with no bound
    PASS  record       20 of 20 items passed
    figures: ... setup_slack_ns=0.000845 hold_slack_ns=0.013594 ...
             cell_power_mw=14.631 power_mw=52.076 synth_cells=47424
    SIGNOFF PASS buteo_tgx_eco: 31 passed; not applicable: antenna, levels, faults

The two surviving mutants are those that the testbench notes argue
equivalent (91 and 109), as on release 1.1.1.

A clean clone of ebf176d then ran ``.ci/run`` on the idle machine; its time
is in the README (Using the repository).
