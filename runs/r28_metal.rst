r28 and r29: metal-only ECO of release 1.3.1
============================================

Run r28 is the development of the release 1.3.1 ECO (specification,
Release 1.3.1: metal-only ECO) on the final database of release 1.3 in the
work tree's build, whose final DEF has the digest of run r27
(7d182079...). Trial ECO layouts were judged with the router's own rule
check, ``scripts/metal_kept.py``, the project's own checks and
``signoff run signoff/buteo_tgx_metal.toml --only ...`` on every check but
the bench, coverage, mutants, gate simulation and the rebuilt views. Run
r29 is the clean clone of the release commit.

The change
----------

Eight spares are taken, and 629 are left:

=======  ===========================================  ======================================
cluster  spares taken                                 function
=======  ===========================================  ======================================
39       ``nand2_0`` (NAND2x1), ``inv_0`` (INVx2)     ``response_word[1]`` bit 0: old D and
                                                      not an ``ID`` read
39       ``nand2_1`` (NAND2x1)                        bit 1: old D or an ``ID`` read
35       ``flop_0`` (SDFHx1), ``inv_0`` (INVx2),      ``lane_skew_seen`` and its next state
         ``aoi22_0`` (AOI22x1), ``nor2_0`` (NOR2x1)
13       ``oai22_0`` (OAI22x1)                        bit 11: old D or (a ``STATUS`` read
                                                      and ``lane_skew_seen``)
=======  ===========================================  ======================================

The connections list moves 27 pins. Cut are the D pins of
``response_word[1]`` bits 0, 1 and 11, which leave ``_016824_``,
``_016869_`` and ``_016975_``, and 17 spare inputs, which leave the tie
nets of clusters 39 (5), 35 (8) and 13 (4). Seven nets are new
(``eco_id_bit0_n``, ``eco_id_bit0``, ``eco_id_bit1``, ``eco_skew_seen``,
``eco_skew_hold_n``, ``eco_skew_next``, ``eco_status_bit11``). Seven nets
only gain loads and keep their wires with a branch added: the ``ID`` and
``STATUS`` selects (``_017035_``, ``net2306``), ``core_reset``
(``net4763``), ``lane_skew_error`` (``_047364_``), the old D logic of bits 1
and 11 (``_016868_``, ``_016974_``) and the spare flop's scan net
(``scan_chain_4_32``). The six nets that lost a pin lose their wires and
are routed again; two of them (``_016869_`` and ``_016975_``) now have only
their driver, an inverter that stays placed and drives nothing. Sign-off
counts 20 nets rerouted (``nets_rerouted``), the 13 routed and the 7
branched, and 0 cells added, removed, resized or moved.

How it is routed
----------------

The router cannot be kept from moving other nets' wires on a routed
database, so the ECO's nets are routed in a scratch session
(``flow/metal_route.tcl``) in which every other wire is made a special
wire, which the router leaves alone, and only M2 and M3 are offered. A
branched net's old pins leave it in that session, and the router joins its
new pins to a block pin that stands on the net's nearest via on M2 or M3.
``scripts/metal_splice.py`` then copies the routed nets into the connected
layout, the branches after the old wires, and cuts a branch segment back
where it runs along an old wire of its net. ``flow/metal_finish.tcl``
encodes those wires into the connected database, which holds every other
wire as 1.3 left it, counts the rule violations with the router's check
(none) and extracts the layout. The whole stage takes under a minute.

What failed on the way
----------------------

* With an old pin as the anchor of a branch, the router found no access
  to it (``_054156_/B1`` of ``net2306``), because the net's own via on that
  pin stood as fixed metal of the net in the scratch session.
* With an old wire segment as the anchor, the branches of ``_047364_``
  ended on a patch of the old wire rather than on a point of its paths,
  and the router's check counted 26 dead ends, 5 overlaps, an open and a
  tie on the spliced layout. The anchor is now the old via nearest to the
  new pins, so each branch ends on the via's centre. One branch of
  ``net2306`` then ran 21 nm along its old wire (one overlap), which the
  splice now cuts back.
* The first final database was read whole from the spliced DEF. Its
  abstract gained the VDD and VSS pins that the abstract of 1.3 leaves out
  (162 lines), although every net and cell was equal. The finish step now
  writes the ECO's wires into the connected database, and the abstract is
  byte for byte that of 1.3.
* The sub-make that runs the released rules on the ECO's folders also read
  the ECO's own make include, so its connect rule ran again on the ECO's
  final database and its synthesis rule on doubled paths. The include is
  now left out of that sub-make, and the ECO folder was rebuilt from the
  1.3 database, with the same DEF digest as before.
* The work tree's 1.3 GDS was older than its DEF, so the first layer
  comparison listed nearly every layer as changed. The comparison was made
  against run r27's GDS of the same DEF, and a clean build (r29) makes
  both GDS files from their DEFs.
* The equivalence checker did not decide the connected netlist against the
  patched RTL within its budget in any of five jobs: against the patched
  RTL with the hints of its synthesis (1,200 s), with the register renamed
  to the RTL's name in the proof's copy (1,200 s, and 3,600 s), with the
  hints of both syntheses (stopped at 600 s), with only moved registers
  searched (refused at once), and against the patched synthesized netlist
  (stopped at 300 s). Routing does not wait for this proof. Sign-off's
  ``equiv`` (the final netlist against the patched synthesis, 6 of 6) and
  ``rtl`` (against the patched RTL, 7 of 7, one compare point in
  ``u_rx1_descrambler`` resting on random cycles as in 1.3) stand for it.
* The review (design review M1 and M2) found that the layer comparison
  failed only on base layers, and that the reach figures of the plan did
  not match the route. Both were fixed before the release commit.

New paths
---------

Slack of the paths through every moved pin, by endpoint, in the layout
tool on the extracted ECO layout with the flow's constraints (r28):

=================================  =========  =========  ========  ========
endpoint                           setup SS   setup FF   hold SS   hold FF
=================================  =========  =========  ========  ========
``response_word[1]`` bit 0         144.1      461.4      185.8     80.7
``response_word[1]`` bit 1         53.5       398.8      165.8     80.2
``response_word[1]`` bit 11        76.0       399.0      130.5     54.0
``spare_35_flop_0`` (seen)         163.0      458.5      146.2     66.6
=================================  =========  =========  ========  ========

No spare buffer was needed for hold. The worst setup path is the ``ID``
select through the NAND2 into bit 1, and the worst hold path is the spare
flop's QN through the OAI22 into bit 11, as the plan expected.

Watched paths
-------------

Sign-off and the project's own checks on the 1.3 layout (r27) and on the
ECO layout (r28; r29 gave the same figures):

===========================================  ============  ============
watched path                                 1.3 (r27)     1.3.1
===========================================  ============  ============
host ready paths, setup at SS                +4.926 ps     +4.922 ps
host ready paths, hold at FF                 +13.842 ps    +13.640 ps
forwarded clock lag (clock report, at most   78.7 ps       78.7 ps
80 ps)
TX window at SS, setup and hold              20.1, 32.9    20.1, 32.9
===========================================  ============  ============

The hold path is still ``m_axis_tready`` to ``m_axis_tdata[21]``. Its 0.2 ps
comes from the reference register of the host port budgets, which the
constraints take nearest to the mean ``core_clk`` arrival: the ECO's loads
moved that mean by 0.002 ps, and another register of nearly the same
arrival became the reference (``u_return_checker.s2_time[14]`` in place of
``u_tx_framer.pattern_left[5]`` at SS).

Masks
-----

``make metal-masks`` compared the GDS of 1.3 (run r27's, from the DEF of
digest 7d182079...) with the ECO's, layer by layer:

::

    19/0      M1 drawing       changed          27       32      1
    20/0      M2 drawing       changed          86      292      1
    21/0      V1 drawing       changed          27       32      1
    25/0      V2 drawing       changed          15      146      1
    30/0      M3 drawing       changed          26      229      1
    INSTANCES buteo_tgx VIA_VIA12: 32 added, 27 removed
    INSTANCES buteo_tgx VIA_VIA23: 146 added, 15 removed
    held layers unchanged
    changed layers: 19/0 (M1 drawing), 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing)

M1 changes only by the landings of the V1 vias. The mask set of 1.3.1 is
therefore M1, V1, M2, V2 and M3, and every base layer, V3 to V8 and M4 to
M9 stand as in 1.3. Sign-off's ``frozen`` held the base layers and M4 to
M9 with V3 to V8 on the DEF (19 of 19 items, 0 changes).

The layout picture of the ECO (``doc/layout_metal.png``, ``make
metal-picture``) marks the eight taken spares red and the wires of the 20
nets yellow.

Run r29
-------

A clean clone of the release commit 24ab491 ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from an empty build in 131 minutes 35 seconds,
with exit 0. It rebuilt release 1.3 with its final DEF digest unchanged
(7d182079...) and made the ECO with the digest of r28 (4a43d777...):

::

    SIGNOFF PASS buteo_tgx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    15 of 15 own checks passed
    PASS  frozen       19 of 19 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
    SIGNOFF PASS buteo_tgx_metal: 30 passed; not applicable: antenna, levels, faults, record
    15 of 15 own checks passed
    PASS  abstract equal to release 1.3's
    kept nets: PASS, 55635 of 55648 nets of release 1.3 word for word, 7 kept with a branch, 13 routed (7 of them new), 0 failures
    spare report: PASS, 49 clusters, 637 cells planned, 8 taken, 629 left
    changed layers: 19/0 (M1 drawing), 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing)

The clone stood in a folder with no lock folder beside it when the 1.3
sign-off started, so its lock check was not applicable; one was placed
there before the ECO's sign-off, whose lock check passed, and a run of the
lock check alone on the 1.3 configuration then passed (3 of 3). Every
figure of the 1.3 configuration equals r27's, and the ECO's equal r28's.
The ECO's fault cases (spare report, kept wires, layer comparison) each
failed on their bad input as they must. The CI run of the same commit
shared the machine for 20 of the 132 minutes.

``signoff run signoff/buteo_tgx_metal.toml --release`` then ran on the same
build, with the ECO's own checks still running beside it for its first
minutes, and passed in 43 minutes 54 seconds:

::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS buteo_tgx_metal: 31 passed; not applicable: antenna, levels, faults

The mutant check gave 30 of 30 and 18 of 20 in both runs, with the
survivors 91 and 109 of 1.3, which the testbench notes argue equivalent.

What was not run
----------------

* The equivalence checker's proof of the connected netlist, undecided (see
  above); sign-off's ``equiv`` and ``rtl`` stand for it.
* The kit's DRC deck outside sign-off's 63 windows, which held 216 of the
  759 wire pieces of the ECO's nets in r28.
* Bit 11 with ``link_enable`` cleared while it is set, which the bench
  leaves out (testbench notes).
