r30 and r31: north variant of release 1.4
=========================================

Run r30 is the development of the north variant (specification, Release
1.4: north variant) in the work tree's build, ``build/north``, with
``VARIANT=north``. Each trial ran the whole layout from the stage that
changed to the final database (about five minutes), and was judged on the
flow's reports, the project's clock report and per-bit PHY report, and once
by ``signoff run signoff/buteo_tgx_north.toml --only slack,electrical``. Each
change to the shared scripts was followed by a rebuild of the east layout
in a scratch copy, whose final DEF kept the digest 7d182079 of release 1.3
except where the table says otherwise. Run r31 is the clean clone of the
release commit.

Floorplans
----------

The east floorplan can't be turned: the macros stay upright, so a column
against the west or east edge holds at most 168 um of them in the 198.7 um
core, and the seven need 420 um. One floorplan was tried and kept: the TX
memories (descriptors, path config, patterns) in a west column with their
pins east, the RX memories (trace 1, counters, expected) in an east column
with their pins west, and trace bank 0 inside at x 65.5 facing trace 1, so
that host ingress sits between the descriptors and trace 0 and host egress
between the trace banks. Its first placement read -16.9 ps on
``core_clk`` (east, 1.3: -4.6 ps) at 52.6% utilization, the same order as
the east layout, so it went on to routing. The reviewer's three faults
(design review, N1 to N3) were fixed in it rather than by another
floorplan.

Trials
------

=====  ===============================================  ======  =====  =========  ===========
trial  change                                           setup   hold   lag (ps)   TX window
=====  ===============================================  ======  =====  =========  ===========
1      first north layout                               -21.6   +17.5  not run    not run
2      no chain starts on a root-clocked flop, at       -21.6   +17.5  not run    not run
       stitching only
3      the same rule in the order after the tree        +4.2    +17.6  85.6 FAIL  0.2 / 33.2
4      repair's buffer on a TX output register taken    +4.1    +17.6  not run    0.2 / 33.2
       out by ``remove_buffers`` (refused; east DEF
       changed to 760b44c0)
5      its fixed loads moved back to the register       +4.1    +17.6  not run    5.9 / 33.2
       (east DEF changed to 91e238fc)
6      that step for the north variant only             +4.1    +17.6  85.6 FAIL  5.9 / 33.2
7      pin cells stacked in a column at their pin       -18.0   +17.8  67.6       13.5 / 37.7
8      chains out and back to the south edge, every     -3.0    +17.6  not run    not run
       spare tile kept, stacked keep-outs joined
9      chains start on their east side                  -4.5    +17.8  not run    not run
10     no chain starts on a pin register                -503.5  +17.3  not run    not run
11     that rule on the ``core_clk`` chains only        +10.1   +17.8  84.0 FAIL  17.4 / 24.8
12     lag trimmed to 76 ps on the router's extraction  +10.1   +17.8  80.9 FAIL  13.8 / 28.8
13     lag trimmed to 70 ps (release commit of r31)     +10.1   +17.8  75.1       7.2 / 36.5
14     M7 straps every 10.8 um (release commit of r32)  +8.9    +17.5  78.0       8.1 / 35.4
=====  ===============================================  ======  =====  =========  ===========

Setup and hold are the finish stage's worst at SS (ps). The lag is the clock
report's forwarded clock offset at SS against 80 ps, and the TX window is
the per-bit report's worst setup and hold at SS (ps).

* Trials 1 to 3. The worst path ran from ``scan_in[3]`` into
  ``u_tx_clock_gen.div_rise``, the head of chain 3: with ``tx_clock_gen``
  at the south edge beside ``core_clk``, its flops start the stripe's
  chain, and they are clocked from the root about 230 ps before the mean
  arrival that the port budget counts from. The stitching rule alone did
  nothing, because the order after the tree put the flop back at the head.
* Trial 3's sign-off run (slack and electrical only) passed: setup +1.5 ps
  in ``func`` at SS (``scan_in[0]`` into a descriptor engine register),
  hold +17.1 ps at FF, TX output setup +7.2 ps.
* Trials 3 to 6. ``tx0_data[1]`` had 0.2 ps of setup in the TX window: its
  output register drove a buffer that placement repair had added while the
  TX outputs still missed by about 145 ps before the lag existed. Repair
  refuses to remove a buffer between dont_touch cells, so the ECO stage
  moves the fixed loads back to the register. On the east layout the same
  step moved four loads and changed the released database, so it runs for
  the north variant only.
* Trial 7. The pin cells had been placed twelve sites aside before going a
  row deeper, which spread each TX pin's seven cells among its neighbours'.
  Stacked in a column at the pin, the TX window gained about 8 ps and the
  lag fell to 67.6 ps. The worst path was now ``scan_out[2]``, 283 um from
  the end of chain 2 at the north edge (design review, N1).
* Trials 8 to 11. Chains out and back put both ends at the south edge, but
  the chain heads became host pin registers, whose clocks arrive about
  40 ps early next to the root and whose scan input hold repair padded
  (-3.0 and -4.5 ps, ``scan_in[1]`` into ``u_host_ingress.pin_data_q``).
  The rule that no chain starts on a pin register first reached the TX and
  RX chains too, which hold mostly pin registers, and broke their scan
  inputs by 500 ps (trial 10).
* Trials 11 to 13. The lag moved between 68 and 86 ps from trial to trial
  with the routes of the trunks, because the lag buffers are chosen on
  placement estimates. The ECO stage now trims it on the routed database.
  The router's extraction reads about 5 ps under the final one, so the
  routed aim is 70 ps.

* Run r31, the clean clone of trial 13 (cea8e62), gave SIGNOFF PASS for
  the east configuration (29 checks, DEF digest 7d182079) and SIGNOFF FAIL
  for the north one on a single item, the goal ``ir_drop_pct``: 2.43%
  against 1.5%, 15.3 mV on VSS at ``u_credit_scheduler.u_path_memory``
  (5.26, 122.30 um); VDD read 0.99%. The other 28 checks passed. The run
  was stopped there, during the metal ECO's sign-off.
* Trial 14. The 8.36 um path configuration macro stands against the west
  edge, and with a VDD and a VSS M7 strap every 21.6 um only the VDD strap
  crossed it, so its VSS current ran up to 11 um along M6 to the next VSS
  strap, with a VSS bump right above it. In the east layout the same macro
  stands in the middle with straps of both nets within 7 um. M7 pairs
  every 10.8 um for the north variant put both nets over every macro:
  ``--only power,ir`` read 1.44% on VSS and 0.97% on VDD at the same
  macro.

Run r32
-------

Run r32 is a clean clone of trial 14 (3747c66) with an empty build and
``make -j3 signoff SIGNOFF_FLAGS=--record``, the east branch beside the
north one.

==============================  ===================================================
configuration                   result
==============================  ===================================================
``buteo_tgx`` (1.3)             DEF digest 7d182079, SIGNOFF PASS, 29 checks; 15 of
                                15 own checks
``buteo_tgx_north`` (1.4)       DEF digest b00d7647 (that of trial 14), SIGNOFF
                                FAIL: 27 of 29 checks pass, ``rtl`` and
                                ``electrical`` fail; 15 of 15 own checks; the fault
                                cases of the floorplan check, spare report and GDS
                                merge pass
``buteo_tgx_metal`` (1.3.1)     DEF digest 4a43d777 (that of r29), SIGNOFF FAIL:
                                29 checks pass, ``rtl`` fails on the same register
                                as the north variant
==============================  ===================================================

::

    FAIL  rtl  registers: 1 of 11109 registers' next states differ from the RTL: u_tx_clock_gen.div_fall
          note: 1 registers of the final netlist have no partner: u_tx_clock_gen.div_reset_copy
    FAIL  electrical  slew/func/SS: 6 pins over; worst _071052_/B2 0.3298 ns (at most 0.32)

* ``rtl``. The clock tree stage gives the falling divider's reset gate a
  copy of ``core_reset`` clocked from the root. In the north layout the
  path from ``core_reset`` to that gate has no inverter, so the copy drives
  it directly; in the east layout it drives it through an inverter, and the
  check passes there. The check finds no partner for the copy and reports
  the divider through it. ``equiv`` proves all 11,209 registers of the north
  netlist equal to the synthesized netlist, and the gate-level runs pass,
  but the RTL check's claim is not settled, so the item stays open. Trial 3's partial run did not include ``rtl``, so the
  miss was first seen here.
* ``electrical``. The net ``_033121_`` runs from an ``INVx1`` at the north
  edge (x 59.3 um) about 120 um to five loads, one of them 66 um down. Its
  slew read 0.2879 ns in trial 3 and 0.3298 ns with the denser M7 straps of
  trial 14. Repair on the routed database reads it under the limit on the
  router's extraction. A 10% slew margin on that repair was tried after
  r32 and changed nothing (the final DEF kept digest b00d7647), since the
  router's extraction reads the net well under the limit; it was not
  kept. The net needs a buffer or a stronger driver chosen on sign-off's
  extraction.
* The metal ECO of release 1.3.1 was rebuilt with the DEF digest of r29
  (4a43d777), from the same patched copy, and its ``rtl`` check failed in
  r32 exactly as the north variant's: ``div_fall`` through the unpaired
  ``div_reset_copy``, counting 11,101 registers, where in r29 the same
  layout passed with 11,200 of 11,201 registers proved. So the check's
  result on this register changes from run to run on one layout. Why was
  not analysed within this run; until it is, neither result is taken as
  settled, and 1.3.1 is not taken as failed or as passed again by r32.
* The release run of the north configuration was not made, since its
  sign-off fails.

Figures, north against east
---------------------------

=====================================  ============  ================
figure (SS unless named)               east (r32)    north (r32)
=====================================  ============  ================
worst setup, ``func``                  +4.9 ps       +13.0 ps
worst hold, FF                         +13.8 ps      +16.5 ps
forwarded clock lag (at most 80)       78.7 ps       78.0 ps
TX window setup / hold                 20.1 / 32.9   8.1 / 35.4 ps
RX setup                               60.2 ps       34.5 ps
``core_clk`` skew / insertion          40.4 / 191.1  50.8 / 200.8 ps
standard-cell power                    14.663 mW     14.626 mW
static IR drop                         1.37%         1.44%
utilization, SLVT share                53.9%, 6.2%   53.4%, 5.9%
spare cells                            637           715
model check, largest (SS / FF)         0.99 / 1.17   0.69 / 0.43 ps
=====================================  ============  ================

The east figures other than the sign-off digest are those of the same DEF
in runs r27 and r29. Not run on the north variant: the release run and
``make own-faults`` beyond the spare, floorplan and merge cases.
