Buteo-TGX release notes
=======================

What each release of Buteo-TGX changed, how it was signed off, and its
targets against the release before it, newest first. The README gives the
targets of the newest release, what is closed and what is open, and the
table of releases with their commits, from which each release is rebuilt.

Release 1.3.5
-------------

.. image:: layout.png
   :alt: Layout of release 1.3.5, drawn in run r41

The picture is the routed layout of release 1.3.5 (``make picture``, final
DEF digest 63ab99bd), with the 637 spare cells in cyan.

**Release 1.3.5 mends one defect of the 1.3.4 RTL.** The TX framer took
the next packet off its queue whenever the lane took data, and only an
ordered-set slot stopped it. The link trainer sends no ordered set in
``DISABLED`` and ``WAIT_PHY``, so a clear of ``link_enable`` sent the
packets that were picked and not yet started into lanes that were off,
or, with ``link_enable`` set again at once, into the data blocks of
``WAIT_PHY`` while the far end retrained; after any other exit a waiting
header could reach the lane in the data slots before this end's first
ordered set, which then cut it. The credit recount gave their credit
back, and nothing sent them again. The framer now starts no packet while
the link is not ``ACTIVE``: it reads no queue entry, and a header held in
its output register stays there while the lane gets idle dwords, which
``TX_DWORDS`` does not count. The waiting packets go out whole once the
link is ``ACTIVE`` again, with their credit spent, as the interface has
it. The packet being sent at the exit is still cut there.

A new run, ``+then=enable_exit`` after ``test=lane_reset +lane=0``, clears
``link_enable`` with three packets started, seven times, holding
``DISABLED`` or ``WAIT_PHY``; the grant exit run clears it up to 18 cycles
after the grant's block (51 rounds), so that the granted slot's pick comes
ahead of the clear, and a new assertion in the framer,
``start_needs_active``, watches every cycle. The sign-off bench fails both
runs on the 1.3.4 framer and passes them after the mend, and the
simulator's assertion fails on the 1.3.4 framer in partner retrains, lane
resets and clears (run record r41).

The mended RTL synthesizes to 48,395 cells by sign-off's count (1.3.4:
47,905). The layout is new, made by the same scripts on the outline of
1.3; every mask changes.

**Release 1.3.5 is commit cf88131.** In a clean clone of it (run r42),
``make -j2 signoff SIGNOFF_FLAGS=--record`` rebuilt the layout with the
final DEF digest 63ab99bd of the work build r41, with every hand-off view
equal to the committed one, and ended in SIGNOFF PASS, 29 checks, with 15
of 15 own checks, in 113 minutes. The 18 figures that it wrote to
``runs/signoff.csv`` are committed with the run record (25b8a30). With that
record pulled into the clone, ``signoff run signoff/buteo_tgx.toml
--release`` on the same build passed: SIGNOFF PASS, 30 checks, with the
record compared 20 of 20, in 103 minutes.

Release 1.3.5 against 1.3.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3.5 column is from run r42, whose own-check logs equal those of the
work build r41, the 1.3.4 column from run r38, both at SS unless named.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3.5
     - 1.3.4
   * - core clock
     - 800 ps, both modes, every corner
     - setup +10.9 ps, hold +17.1 ps (FF); all 39 slack items pass
     - setup +1.2 ps, hold +16.9 ps (FF)
   * - standard-cell power on the workload
     - at most 17.0 mW
     - 14.881 mW (total 52.326)
     - 14.845 mW (total 52.290)
   * - static IR drop
     - 1.5% for the block
     - 1.37%
     - 1.37%
   * - utilization, SLVT share
     - 54% +- 1 point; at most 25%
     - 54.7%, 9.5%
     - 54.7%, 6.7%
   * - cells
     - about 48,000
     - 48,395 synthesized, 55,179 by sign-off's count with 637 spares
     - 47,905 synthesized, 55,529 with 650 spares
   * - clocks
     - skew 80 ps, insertion 350 ps
     - ``core_clk`` 56.3 / 192.8 ps; forwarded clock lag 76.0 ps
     - ``core_clk`` 38.0 / 197.9 ps; lag 76.4 ps
   * - PHY windows
     - 260 ps RX, 250 ps TX
     - RX setup 49.0 ps; TX setup 17.4, hold 32.8 ps
     - RX setup 69.7 ps; TX setup 15.3, hold 40.1 ps
   * - hand-off model
     - within 2 ps of the flat timing
     - 404 of 404, 0.76 ps (SS), 0.71 ps (FF)
     - 404 of 404, 0.87 ps (SS), 0.88 ps (FF)
   * - throughput, grant to eligibility
     - at least 96.9%; at most 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles
     - the same
   * - packets waiting at a ``link_enable`` clear
     - sent whole after the retrain, credit spent
     - seven clears: the second and third packet after each retrain, the
       first cut at the exit, then the limit less those two
     - none sent after the retrain (bench FAIL)
   * - coverage
     - 90% of lines and branches
     - 98.573%, 97.137%
     - 98.573%, 97.024%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 (survivors 91 and 109)
     - the same

Open at release 1.3.5: those of 1.3.4 but the lost packets, and the
weaknesses of the enable exit test that the README lists (run record
r41).

CI time of release 1.3.5
~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of the release commit cf88131 passed ``.ci/run`` with an
empty HOME in 2,516 s, beside run r42's ``make signoff`` on the same
machine and not on an idle one. A clean clone of 25b8a30 (the record of
r42) passed it in 3,409 s, beside r42's release run.

Release 1.3.4
-------------

The layout picture of releases 1.3.3 and 1.3.4 is ``doc/layout.png`` at
commit 4c1c2d1 (``make picture``, final DEF digest 92c4f84e), with the 650
spare cells in cyan.

**Release 1.3.4 mends one defect of the 1.3.3 RTL, in an assertion.** 1.3.3
applies no grant while the link is not ``ACTIVE``, but the credit
scheduler's ``grant_to_eligible`` assertion still asked for the slot's
eligibility four cycles after every matched grant, so the simulation
stopped when the link left ``ACTIVE`` in the cycle after a grant was
matched, though the slot's credit comes back through the recount a cycle
later. The assertion now judges only grants applied with the link
``ACTIVE``. A new run, ``+then=grant_exit`` after ``test=descriptors``,
meets a grant with 47 link exits (partner retrains, lane 0 resets and
clears of ``link_enable``); the sign-off bench fails it on the 1.3.3 RTL
and passes it after the mend (run record r37). The interface states two
things as the design does them: a slot stopped with credit out can be
unbound after a retrain once the far end has granted its packets that
left after the exit, and a grant makes its slot eligible in cycle 4 only
while the link stays ``ACTIVE``.

Assertions are not synthesized, and synthesis of the 1.3.4 RTL gives the
1.3.3 netlist byte for byte. The flow rebuilt the layout with the final
DEF digest 92c4f84e of 1.3.3, so every view of 1.3.3 stands: LEF, pin
table, Liberty, SDC and GDS. ``ID`` keeps the value of 1.3.1.

The grant exit sweep found a defect that 1.3.4 does not mend: clearing
``link_enable`` loses the packets that are picked and not yet started,
which the framer sends into the lanes while the link is ``DISABLED``.
Release 1.3.5 mends it.

**Release 1.3.4 is commit 4c1c2d1.** In the work build (run r37) one
sign-off run passed every check (SIGNOFF PASS, 30 checks, with the record
of r36 compared 20 of 20), and the own checks passed 15 of 15. In a clean
clone of the release commit (run r38), ``make -j2 signoff
SIGNOFF_FLAGS=--record`` rebuilt the layout with the final DEF digest
92c4f84e, with every hand-off view equal to the committed one and every
own-check log equal to the work build's, and ended in SIGNOFF PASS, 29
checks, with 15 of 15 own checks, in 84 minutes. The 18 figures that it
wrote to ``runs/signoff.csv`` were those of r36, so the file did not
change. ``signoff run signoff/buteo_tgx.toml --release`` on the same build
passed: SIGNOFF PASS, 30 checks, with the record compared 20 of 20, in 63
minutes.
On a replaced machine of the same kind with the same tool versions, a
clean clone (run r39) rebuilt the same netlist, final DEF digest and
hand-off views, and both runs passed again (SIGNOFF PASS, 29 checks and
15 of 15 own checks; 30 checks with the record compared 20 of 20).

Release 1.3.4 against 1.3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3.4 column is from run r37 (run r38 gave the same figures), the
1.3.3 column from run r36, both at SS unless named. The layout is the same
(final DEF digest 92c4f84e), and so is every layout figure.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3.4
     - 1.3.3
   * - core clock
     - 800 ps, both modes, every corner
     - setup +1.2 ps, hold +16.9 ps (FF); all 39 slack items pass
     - the same
   * - standard-cell power on the workload
     - at most 17.0 mW
     - 14.845 mW (total 52.290)
     - the same
   * - cells
     - about 48,000
     - 47,905 synthesized, 55,529 by sign-off's count with 650 spares
     - the same
   * - throughput, grant to eligibility
     - at least 96.9%; at most 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles
     - the same
   * - a grant met by a link exit
     - not applied, the slot's credit counted again
     - 47 exits, no assertion failing, the limit after each
     - the simulation stops at the first exit in the cycle after a grant's match (bench FAIL)
   * - coverage
     - 90% of lines and branches
     - 98.573%, 97.024%
     - 98.573%, 97.024%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 (survivors 91 and 109)
     - the same

Open at release 1.3.4: those of 1.3.3, the packets lost when
``link_enable`` is cleared, and the grant exit test's weaknesses that the
README lists (run record r37).

CI time of release 1.3.4
~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of the release commit 4c1c2d1 passed ``.ci/run`` with an
empty HOME in 29 minutes 46 seconds (1,786 s), beside run r38's
``make signoff`` on the same machine and not on an idle one.
On the replaced machine of run r39, a clean clone of 6740b30 passed it
in 3,014 s, beside r39's ``make signoff``.

Release 1.3.3
-------------

The layout picture of release 1.3.3 is that of release 1.3.4 (above).

**Release 1.3.3 mends one defect of the 1.3.2 RTL.** While the link was not
``ACTIVE``, 1.3.2 returned every slot's credit to its limit, including the
credit of packets that were picked before the exit and still waited in the
TX framer, so a far end whose buffers were emptied by training could receive
more than the limit of a path's packets before its first grant. The credit
held while the link is down now leaves those packets' credit spent, since
they are sent after the retrain, and a far end receives at most the limit
before it grants (interface, Traffic, Credits). A new test in the
``credit_exit`` run fails on the 1.3.2 RTL and passes after the mend (run
record r35). The interface also states two things as the design does them:
a slot's gap is kept between its picks, and its packet starts can come
closer, and the drop after a header error ends when the link leaves
``TS2`` or ``ACTIVE``.

The TX dividers now take their reset from a register of the RTL,
``u_tx_clock_gen.divider_reset``, where 1.3 to 1.3.2 had a copy that the
clock tree stage added and the RTL check did not always pair. Sign-off's
RTL check now proves ``div_fall`` with no register listed as retimed. The
layout is made by the same scripts as 1.3.2 on the outline of 1.3, with
the ECO stage's routed trim of the forwarded clock lag, which the north
variant had, now set for the east layout too. The LEF is byte for byte that
of 1.3, and every pin row is equal; the Liberty and SDC views are rebuilt.
``ID`` keeps the value of 1.3.1.

**Release 1.3.3 is commit 4c9b126.** In the work build (run r35) every
sign-off check passed in two runs of parts, and the own checks 15 of 15. In
a clean clone of the release commit (run r36), ``make -j2 signoff
SIGNOFF_FLAGS=--record`` rebuilt the layout with the final DEF digest
92c4f84e of the work build, with every hand-off view, the gate duty table
and every own-check log equal to the work build's, and ended in SIGNOFF
PASS, 29 checks, with 15 of 15 own checks, in 76 minutes. With the record committed (5edad90, pulled into
the clone), ``signoff run signoff/buteo_tgx.toml --release`` on the same
build passed: SIGNOFF PASS, 30 checks, with the record compared 20 of 20,
in 62 minutes.

Release 1.3.3 against 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3.3 column is from run r35 (the work build of the release layout,
final DEF digest 92c4f84e, which run r36 rebuilt with the same digest), at
SS unless named; the 1.3.2 column from run r34.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3.3
     - 1.3.2
   * - core clock
     - 800 ps, both modes, every corner
     - setup +1.2 ps (``m_axis_tready`` to ``u_host_egress.queue_read[1]``), hold +16.9 ps (FF, a scan shift path); all 39 slack items pass
     - setup +8.7 ps, hold +3.1 ps (FF)
   * - standard-cell power on the workload
     - at most 17.0 mW
     - 14.845 mW (total 52.290)
     - 14.756 mW (52.201)
   * - static IR drop
     - 1.5% block share
     - 1.37%
     - 1.37%
   * - utilization, SLVT share
     - 54% +- 1 point; at most 25%
     - 54.7%, 6.7%
     - 54.5%, 6.5%
   * - cells
     - about 48,000
     - 47,905 synthesized, 55,529 by sign-off's count with 650 spares
     - 48,394 synthesized, 55,342 with 637 spares
   * - outline, pins
     - 1 : 1.4, die at most 29,900 um2
     - 202.608 x 144.720 um; LEF byte for byte that of 1.3, pin rows equal
     - the same
   * - ``core_clk`` skew and insertion
     - 80 ps, 350 ps
     - 38.0 / 197.9 ps, SRAMs 169.5 to 176.6 ps
     - 46.2 / 183.9 ps, SRAMs 137.7 to 161.3 ps
   * - ``tx_lclk``, forwarded clock lag
     - 80 / 420 ps; at most 80 ps
     - 5.6 / 239.5 ps; 76.4 ps
     - 5.6 / 240.9 ps; 67.7 ps
   * - RX capture skew, TX lane skew
     - 30 ps, 200 ps
     - 0.6 and 3.3 ps; 6.9 ps
     - 1.8 and 3.3 ps; 2.0 ps
   * - PHY windows at SS
     - 260 ps RX, 250 ps TX, every bit
     - RX setup 69.7 ps; TX setup 15.3, hold 40.1 ps
     - RX setup 68.9 ps; TX setup 8.7, hold 42.2 ps
   * - hand-off model
     - within 2 ps at SS and FF
     - 404 of 404, 0.87 ps (SS), 0.88 ps (FF)
     - 404 of 404, 0.85 ps (SS), 0.78 ps (FF)
   * - scan chains
     - every flop on a chain of its own domain
     - 1,169 x 8, 1,166, 128, 340, 340
     - 1,168 x 8, 1,167, 128, 340, 340
   * - throughput, grant to eligibility
     - at least 96.9%; at most 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles
     - 96.970%, 96.961%, 3 cycles
   * - packets after a retrain with no grant
     - at most the limit
     - the limit after each of seven exits
     - the limit plus the packets waiting at the exit (up to 11 at limit 7)
   * - coverage
     - 90% of lines and branches
     - 98.573%, 97.024%
     - 98.556%, 97.097%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 (survivors 91 and 109)
     - 30 of 30, 18 of 20 (survivors 91 and 109)

Open at release 1.3.3: the worst setup of +1.2 ps at SS on a host ready
path, the TX window 15.3 / 40.1 ps off its centre, ``ID`` unchanged, and
the test weaknesses that the README lists (run record r35).

CI time of release 1.3.3
~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 5edad90, whose build files are those of the release
commit 4c9b126, passed ``.ci/run`` with an empty HOME in 30 minutes
18 seconds (1,818 s), beside run r36's release run on the same machine and
not on an idle one.

Release 1.3.2
-------------

The layout picture of release 1.3.2 is ``doc/layout.png`` at its commit.

**Release 1.3.2 mends six defects of the 1.3.1 RTL** and lays the RTL out
again on the outline, abstract and pins of 1.3. The RTL, testbench and
model patches of the 1.3.1 metal ECO are now part of ``rtl/``, ``tb/`` and
``model/``, and the mends are made there:

* the TX framer's queue holds five packets, so header-only packets go back
  to back through a lane stall;
* the sideband requester comes out of every core reset out of step, so its
  first request is preceded by the resynchronizing read;
* each priority has its own round-robin pointer, so a slot at one priority
  is not starved by the picks at another;
* the return checker takes the merged stream in ``TS2`` as well as
  ``ACTIVE``, so a far end that leaves ``TS2`` first is checked from its
  first data block;
* every bound slot's credit is held at its limit while the link is not
  ``ACTIVE``, so a retrain leaves no path without credit;
* each lane reset pin is synchronized into ``core_clk`` as a flush request,
  so a lane held in reset with its clock stopped loses block lock.

Each mend has a test in one of the twelve runs that fails on the 1.3.1 RTL
and passes after it (run record r33). The interface and the specification
give the behaviour of the mended RTL, and the integration notes list what
software and the far end see differently (Release 1.3.2). ``ID`` keeps the
value of 1.3.1. The layout is made by the same scripts as 1.3, with the
floorplan's growth factor measured again (1.216) and the framer queue held
to five entries, so the core of 1.3 takes the larger netlist at 54.5%. The
LEF is byte for byte that of 1.3, and every pin row is equal; the Liberty
and SDC views are rebuilt. The metal ECO's scripts and patches and the
north variant stay in the tree and run at commit a3991ba.

**Release 1.3.2 is commit df69c53.** In a clean clone of it (run r34),
``make signoff`` rebuilt the layout with the final DEF digest 7be5f76a of
the work build (run r33) and ran the own checks, 15 of 15 passing, with
every view and own-check log equal to the work build's. Its sign-off was
given ``--release --record`` together, which the command refuses (SIGNOFF
ERROR: the record is written in a run of its own), so ``signoff run
signoff/buteo_tgx.toml --record`` followed on the same build: SIGNOFF PASS,
29 checks, in 55 minutes, with the same two mutant survivors as 1.3.1.
``signoff run signoff/buteo_tgx.toml --release`` then passed on the same
build, at commit cd40c93 with the record: SIGNOFF PASS, 30 checks, with
the record compared 20 of 20, in 60 minutes.

Release 1.3.2 against 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3.2 column is from run r33 (the work build of the release layout,
final DEF digest 7be5f76a, which run r34 rebuilt with the same digest), at
SS unless named; the 1.3.1 column from run r29.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3.2
     - 1.3.1
   * - core clock
     - 800 ps, both modes, every corner
     - setup +8.7 ps (the TX output ``tx0_data[12]``), hold +3.1 ps (FF, ``m_axis_tready`` to ``m_axis_tdata[24]``); all 39 slack items pass
     - setup +4.9 ps, hold +13.6 ps (FF)
   * - standard-cell power on the workload
     - at most 17.0 mW
     - 14.756 mW (total 52.201)
     - 14.664 mW (52.109)
   * - static IR drop
     - 1.5% block share
     - 1.37%
     - 1.37%
   * - utilization, SLVT share
     - 54% +- 1 point; at most 25%
     - 54.5%, 6.5%
     - 53.9%, 6.2%
   * - cells
     - about 48,000
     - 48,394 synthesized, 55,342 by sign-off's count with 637 spares
     - 47,424 synthesized (1.3), 54,518
   * - outline, pins
     - 1 : 1.4, die at most 29,900 um2
     - 202.608 x 144.720 um; LEF byte for byte that of 1.3, pin rows equal
     - the same
   * - ``core_clk`` skew and insertion
     - 80 ps, 350 ps
     - 46.2 / 183.9 ps, SRAMs 137.7 to 161.3 ps
     - 40.4 / 191.1 ps, SRAMs 153.2 to 168.0 ps
   * - ``tx_lclk``, forwarded clock lag
     - 80 / 420 ps; at most 80 ps
     - 5.6 / 240.9 ps; 67.7 ps
     - 5.2 / 243.7 ps; 78.7 ps
   * - RX capture skew, TX lane skew
     - 30 ps, 200 ps
     - 1.8 and 3.3 ps; 2.0 ps
     - 0.7 and 3.9 ps; 6.4 ps
   * - PHY windows at SS
     - 260 ps RX, 250 ps TX, every bit
     - RX setup 68.9 ps; TX setup 8.7, hold 42.2 ps
     - RX setup 60.2 ps; TX setup 20.1, hold 32.9 ps
   * - hand-off model
     - within 2 ps at SS and FF
     - 404 of 404, 0.85 ps (SS), 0.78 ps (FF)
     - 404 of 404, 0.99 ps, 1.17 ps
   * - scan chains
     - every flop on a chain of its own domain
     - 1,168 x 8, 1,167, 128, 340, 340
     - 1,144 x 8, 1,136, 128, 340, 340
   * - throughput, grant to eligibility
     - at least 96.9%; at most 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles; no idle dword between header-only packets
     - 96.970%, 96.961%, 3 cycles; 32 idle dwords in 1,000 header-only packets
   * - coverage
     - 90% of lines and branches
     - 98.556%, 97.097%
     - 98.56%, 97.18%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20 (survivors 91 and 109)
     - 30 of 30, 18 of 20

CI time of release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of cd40c93, whose build files are those of the release
commit df69c53, passed ``.ci/run`` with an empty HOME in 30 minutes
17 seconds (1,817 s), beside run r34's release run on the same machine and
not on an idle one. CI now runs three branches; the mutant check ended at
1,813 s, bench and coverage at 1,801 s, and the layout branch in about
seven minutes.

Release 1.4 (deferred)
----------------------

.. image:: layout_north.png
   :alt: North variant of release 1.4, run r32

Release 1.4 adds a north variant of the block, a layout of its own with the
PHY lanes on the north edge and the host streams on the south edge, made by
the same scripts as the east layout with ``VARIANT=north`` (specification,
Release 1.4: north variant; design review, N1 to N3; run record r30). The
picture is its final layout (``make VARIANT=north picture``), with the
spare cells in cyan. At commit 3747c66 the clean clone of run r32 rebuilt
release 1.3 with its DEF digest unchanged and passed its sign-off, and the
north variant met every target but two sign-off items, which are open: the RTL check's report on ``div_fall`` through the
unpaired reset copy, and six pins of one net at 0.3298 ns of slew against
0.32. The release run of the north configuration is not made, and 1.4 has
no release commit. The variant is deferred, and its scripts and settings
stay in the tree; they ran last at commit a3991ba, from the 1.3.1 patches,
and the head neither builds it nor signs it off. Its figures of run r32,
at SS unless named: setup +13.0 ps (``m_axis_tready`` to
``m_axis_tdata[25]``), hold +16.5 ps (FF), standard-cell power 14.626 mW,
IR drop 1.44% (VSS), utilization 53.4%, SLVT 5.9%, die 145.044 x
203.040 um (29,450 um2), ``core_clk`` skew 50.8 ps and insertion
200.8 ps, forwarded clock 78.0 ps behind ``tx_lclk``, RX setup 34.5 ps, TX
setup 8.1 and hold 35.4 ps, model check 404 of 404 (0.69 ps SS, 0.43 ps FF),
scan 1,144 x 8, 1,143, 128, 340, 340, and 715 spares in 55 clusters. The
north variant has more spare clusters than the east layout, since the
same rules give a second cluster to more control tiles on its outline.

Release 1.3.1
-------------

.. image:: layout_metal.png
   :alt: ECO layout of release 1.3.1, run r29

The picture is the layout of release 1.3.1 (run r29, the same DEF digest as
the trial of r28), made by ``make metal-picture``: the wires of the ECO's 20
nets in yellow and the eight spare cells it took in red, beside the 629
spares left in cyan.

**Release 1.3.1 is commit 24ab491.** It changes two registers of the
host port with metal layers only, on the database of release 1.3: ``STATUS``
bit 11 holds a lane skew error until the host reads ``STATUS``, and ``ID``
reads ``32'h4254_0002`` (interface specification, Lane skew error seen and
Identification). Eight spare cells of 1.3 were rewired, no cell was added,
removed, resized or moved, and only M1, V1, M2, V2 and M3 differ from the
1.3 GDS, so the chip orders those five masks again (integration notes,
Release 1.3.1). The plan, its review and the run are in the specification
(Release 1.3.1: metal-only ECO), the design review (M1 and M2) and
``runs/r28_metal.rst``. The RTL, testbench and model of the head stay those
of 1.3, and the change lives in ``eco/`` as patches applied to a copy. In a
clean clone of it, ``make -j2 signoff SIGNOFF_FLAGS=--record`` (run r29)
rebuilt release 1.3 with its DEF digest unchanged, made the ECO, and ended
in ``SIGNOFF PASS`` for both configurations (28 checks for 1.3, whose lock
check found no lock folder beside the clone when it started and passed on
its own afterwards, and 30 for the ECO), with all 15 own checks and the
ECO's own checks passing and exit 0, in 132 minutes, with the CI run
beside it for 20 of them;
``signoff run signoff/buteo_tgx_metal.toml --release`` then passed on the
same build (SIGNOFF PASS, 31 checks with the record, 44 minutes).

Open at release 1.3.1, and carried no further, since release 1.3.2 is a
new layout:

* the equivalence checker did not decide the connected ECO netlist against
  the patched RTL in five jobs of up to an hour, so the ECO stage has no
  proof of its own before routing; sign-off's ``equiv`` and ``rtl`` checks
  of the final netlist passed (r28 record);
* sign-off's DRC ran on 63 of 315 windows of the ECO layout, as on every
  layout, and they held 216 of the 759 wire pieces of the ECO's nets (r28);
  the rest is covered by the router's own rule check of the whole spliced
  layout, which counts no violation, and not by the kit's deck;
* two inverters of 1.3 (``_054092_``, ``_054198_``), which drove bits 1 and
  11, stay placed with no load;
* the ECO layout, rebuilt in run r32 with its DEF digest unchanged
  (4a43d777), failed sign-off's ``rtl`` check on ``div_fall`` through the
  unpaired ``div_reset_copy``, where the same layout passed it in r29 (run
  record r30).

Release 1.3.1 against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3.1 column is from run r29 (clean clone of 24ab491), at SS unless
named; the 1.3 column from run r27 (clean clone of 7402331). The new paths
are timed by the layout tool on the extracted ECO layout (r28, the same DEF
digest as r29).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3.1
     - 1.3
   * - sign-off
     - SIGNOFF PASS
     - PASS, 30 checks (lock included), 15 of 15 own checks, abstract and pin rows, kept wires, layer comparison and the fault cases pass; release run PASS, 31 checks
     - PASS, 29 checks, 15 of 15 own checks; release run 30 checks
   * - metal only
     - no cell added, removed, resized or moved; only the layers the routes need
     - 0, 0, 0, 0 (``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``); ``frozen`` 19 of 19 with base layers, placement, clock tree, ports, pins, pin order, outline and M4 to M9, V3 to V8 held; 20 nets rerouted; GDS layers changed: M1, V1, M2, V2, M3 only
     - \-
   * - wires kept
     - every net the ECO does not route
     - 55,635 of 55,648 nets word for word, 7 more with their wires kept ahead of a branch (``make metal-kept``)
     - \-
   * - core clock
     - 800 ps, both modes, every corner
     - setup +4.9 ps (``m_axis_tready`` to ``m_axis_tdata[17]``), hold +13.6 ps (FF, ``m_axis_tready`` to ``m_axis_tdata[21]``); all 39 slack items pass
     - +4.9 ps, +13.8 ps
   * - new paths
     - in the 800 ps cycle at SS and FF
     - setup at least 53.5 ps (SS, the ``ID`` select into bit 1), hold at least 54.0 ps (FF, the new register into bit 11)
     - \-
   * - standard-cell power
     - at most 17.0 mW
     - 14.664 mW (total 52.109)
     - 14.663 mW (52.108)
   * - static IR drop
     - 1.5% block share
     - 1.37%
     - 1.37%
   * - utilization, SLVT share
     - 54% +- 1 point; at most 25%
     - 53.9%, 6.2%
     - 53.9%, 6.2%
   * - outline, pins, pin order
     - those of 1.3
     - LEF byte for byte, every pin row equal, order check passes
     - \-
   * - clock skew and insertion
     - 80 ps; 350 ps
     - ``core_clk`` 40.4 / 191.1 ps, SRAMs 153.2 to 168.0 ps; ``tx_lclk`` 5.2 / 243.7 ps, ``rx_lclk0`` 4.2 / 64.0 ps, ``rx_lclk1`` 4.2 / 63.3 ps; forwarded clock 78.7 ps behind ``tx_lclk`` (at most 80)
     - the same
   * - RX capture skew, TX lane skew
     - 30 ps, 200 ps
     - RX 0.7 ps (lane 0), 3.9 ps (lane 1); TX 6.4 ps
     - the same
   * - PHY windows per bit, SS
     - every bit, both corners
     - RX setup 60.2 ps, TX setup 20.1, hold 32.9 ps; FF passes
     - the same
   * - hand-off model
     - 2 ps at SS and FF
     - 404 of 404 at each, largest 0.99 ps (SS), 1.17 ps (FF)
     - the same
   * - hand-off constraints
     - as signed off
     - ``func`` and ``shift`` pass at SS and FF
     - pass
   * - scan chains
     - order and lengths of 1.3
     - 1,144 x 8, 1,136, 128, 340, 340; every chain shifts
     - the same
   * - spare cells
     - \-
     - 8 taken, 629 left, each left one placed, tied and untouched against 1.3 (spare report)
     - 637
   * - throughput, grant to eligibility
     - 96.9%, 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles (patched bench)
     - 96.970%, 96.961%, 3 cycles
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 98.56% lines, 97.18% branches; 30 of 30 (100%), 18 of 20 (90%); survivors 91 and 109 as in 1.3
     - 98.6%, 97.2%; 30 of 30, 18 of 20

CI time of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.3.1, a clean clone of the release commit 24ab491 passed
``.ci/run`` with an empty HOME in 20 minutes 20 seconds (1,220 s), 20 seconds
over the 20-minute aim, while run r29's sign-off of the ECO configuration
shared the machine. The bench of the patched copy, new in this release,
set the time: its sign-off run ended at 1,220 s (bench 17 of 17 at
1,217 s), on 4 cores beside the other branches. The mutant check ended at
1,053 s, bench and coverage at 971 s and the layout branch at 303 s. On an
idle machine, in a clone with no lock folder beside it, the same commit
passed in 18 minutes 11 seconds (1,091 s), within the aim; the patched
bench again set the time (1,090 s), the mutant check ended at 962 s, bench
and coverage at 909 s and the layout branch at 192 s.

Release 1.3
-----------

The layout picture of release 1.3 is ``doc/layout.png`` at its commit
7402331, the routed layout of run r27 (r25's trial t5 and r26 gave the
same DEF digest), made by ``make picture``: SRAMs in green, M7
straps in red, the 637 spare cells in cyan (49 clusters of 13), and every
pin as a bar outside the die edge, coloured by group (host ingress blue,
host egress green, ``core_clk`` and ``core_rst_n`` red, TX lanes orange, PHY
status and sideband white, RX lanes magenta, test pins yellow).

**Release 1.3 is commit 7402331.** It is the base-layer respin of
release 1.2: a new layout from the RTL, which now holds the counter
snapshot, with the outline, pins and pin order of 1.2 (the abstract is byte
for byte that of 1.2 and every row of the pin table is equal), ready for
later changes made with metal layers only. It adds 637 spare cells in 49
clusters (gates, a scan register and a tie cell each), and takes the hold
buffers from 5,775 to 1,528 at their cause: the SRAM hold was counted twice,
the kit's hold cells were barred, the SRAM clock pins were the latest sinks,
and scan hops crossed leaf nets (specification, Release 1.3: base-layer
respin; design review P1 to P4; ``runs/r25_respin.rst``). In a clean clone of
it, ``make -j2 signoff SIGNOFF_FLAGS=--record`` (run r27) rebuilt every stage
from an empty build, ended in ``SIGNOFF PASS`` (29 checks) with
all 15 own checks passing and exit 0, in 55 minutes;
``signoff run signoff/buteo_tgx.toml --release`` then passed on the same
build (SIGNOFF PASS, 30 checks, 45 minutes, with the CI run beside it). Release 1.2 is rebuilt from its commit, as the earlier
releases are (README, Releases).

Release 1.3 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 column is from run r27 (clean clone of 7402331), at SS unless
named; the 1.2 column from run r24 (clean clone of ebf176d). An earlier
clean-clone run of the candidate d2a4b6d (r26) gave the same layout and
sign-off figures, but failed the project's constraints check at FF, which
led to the hand-off constraints one file a corner (r25 record). After
7402331 only the CI's equivalence rules (997d3b9), the README and the run
records changed.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.3
     - 1.2
   * - sign-off
     - SIGNOFF PASS
     - PASS, 29 checks, 15 of 15 own checks; release run PASS, 30 checks
     - PASS, 30 checks, 14 of 14; release run 31 checks
   * - core clock
     - 800 ps, both modes, every corner
     - setup +4.9 (``m_axis_tready`` to ``m_axis_tdata[17]``) ps, hold +13.8 ps (FF); all 39 slack items pass
     - +0.8 ps (``scan_in[6]``), +13.6 ps
   * - standard-cell power
     - at most 17.0 mW
     - 14.663 mW (total 52.108)
     - 14.631 mW (52.076)
   * - static IR drop
     - 1.5% block share
     - 1.37%
     - 1.37%
   * - utilization
     - 54% +- 1 point, with the spares
     - 53.9%
     - 54.955%
   * - outline, pins, pin order
     - those of 1.2
     - LEF byte for byte, every pin row equal, order check passes
     - \-
   * - cells by kind (final DEF, fill aside)
     - \-
     - logic 40,544, registers 11,057, hold buffers 1,528, clock cells 752, spares 637, taps 4,100
     - 41,271, 11,056, 5,775, 637, 0, 4,100
   * - hold buffers
     - \-
     - 1,528 in 94.5 um2: 1,281 ``HB1xp67``, 134 ``HB2xp67``, 75 ``HB3xp67``, 10 ``HB4xp67``, 28 ``BUFx2`` to ``BUFx4``
     - 5,775 in 428.0 um2: 5,539 ``BUFx2``, 215 ``BUFx4``, 21 others
   * - spare cells
     - planned population
     - 49 clusters, 637 cells, 72.2 um2; spare report passes (placed, tied, untouched)
     - none
   * - scan chains
     - longest ``core_clk`` chain within 2% of the mean
     - 1,144 x 8 and 1,136 (longest 0.08% over the mean of 1,143.1), 128, 340, 340; every chain shifts
     - 1,127 x 8, 1,223 (7.5% over), 128, 340, 340
   * - clock skew and insertion
     - 80 ps; 350 ps
     - ``core_clk`` 40.4 / 191.1 ps with the SRAMs at 153.2 to 168.0 ps; ``tx_lclk`` 5.2 / 243.7 ps, ``rx_lclk0`` 4.2 / 64.0 ps, ``rx_lclk1`` 4.2 / 63.3 ps; forwarded clock 78.7 ps behind ``tx_lclk`` (at most 80)
     - 47.5 / 195.8 ps, SRAMs the latest sinks; 77.2 ps
   * - RX capture skew, TX lane skew
     - 30 ps, 200 ps
     - RX 0.7 ps (lane 0), 3.9 ps (lane 1); TX 6.4 ps (worst data bit)
     - 2.0, 3.0 ps; 6.1 ps
   * - PHY windows per bit, SS
     - every bit, both corners
     - RX setup 60.2 ps, TX setup 20.1, hold 32.9 ps; FF passes
     - 78.9; 7.9, 37.6 ps
   * - hand-off model
     - 2 ps at SS and FF
     - 404 of 404 at each, largest 0.99 ps (SS), 1.17 ps (FF)
     - 404 of 404, 0.89, 0.80 ps
   * - hand-off constraints, pin order
     - as signed off
     - ``func`` and ``shift`` pass at SS and FF; order check passes
     - pass
   * - throughput, grant to eligibility
     - 96.9%, 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles
     - 96.970%, 96.961%, 3 cycles
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 98.6% lines, 97.2% branches; 30 of 30 (100%), 18 of 20 (90%); survivors 91 and 109 as in 1.2
     - as 1.2's bench
   * - SLVT share
     - at most 25%
     - 6.2%
     - 5.7%

The spares are counted apart from the size estimate: synthesis gives
47,424 cells, and the layout 54,518 by sign-off's count, of which 637
are spares.

Size against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification estimates about 48,000 placed cells. At ``N_SLOTS`` 16,
the smallest value it allows, synthesis gives 47,424 cells in release 1.3
and the routed layout 54,518 by sign-off's count, of which 637 are spare
cells: 53,881 without them, about 12% over the estimate (release 1.1:
47,492 and 58,380, 22% over, with 4,247 more hold buffers; release 1.0:
47,347 and 56,450). The unit table below counts 47,499, because it
counts the synthesized netlist's cells itself.
No logic was added or cut to move the count. The clock gates added 16 cells
and moved the enable logic of the gated groups. The locked limits take
96,000 as the size check's ceiling, twice the estimate. ``make unit-counts``
gives the cells of the synthesized netlist by unit: registers and macros by
their names, and every unnamed gate for the unit of the nearest named cell
that it feeds (release 1.1 netlist).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
     - registers
   * - ``descriptor_engine``
     - 7,822
     - 16.5%
     - 1,914
   * - ``credit_scheduler``
     - 7,160
     - 15.1%
     - 1,180
   * - ``rx_deskew_merge``
     - 5,011
     - 10.5%
     - 1,355
   * - ``return_checker``
     - 4,846
     - 10.2%
     - 1,101
   * - ``host_egress``
     - 4,356
     - 9.2%
     - 1,030
   * - ``tx_framer``
     - 3,127
     - 6.6%
     - 696
   * - ``tx1_lane``
     - 2,197
     - 4.6%
     - 538
   * - ``tx0_lane``
     - 2,191
     - 4.6%
     - 541
   * - ``link_trainer``
     - 1,803
     - 3.8%
     - 411
   * - ``host_ingress``
     - 1,698
     - 3.6%
     - 500
   * - ``rx1_block_sync``
     - 1,585
     - 3.3%
     - 292
   * - ``rx0_block_sync``
     - 1,581
     - 3.3%
     - 292
   * - ``rx0_descrambler``
     - 1,031
     - 2.2%
     - 153
   * - ``rx1_descrambler``
     - 1,022
     - 2.2%
     - 153
   * - ``rx0_elastic_buffer``
     - 894
     - 1.9%
     - 333
   * - ``rx1_elastic_buffer``
     - 890
     - 1.9%
     - 333
   * - ``rx0_capture``
     - 132
     - 0.3%
     - 64
   * - ``rx1_capture``
     - 131
     - 0.3%
     - 64
   * - clock generator and reset synchronizers
     - 22
     - 0.0%
     - 10
   * - total
     - 47,499
     - 100%
     - 10,960

CI time of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

For release 1.3, a clean clone of commit 997d3b9 (the release commit
7402331 with the equivalence rules of ``make ci`` ordered) passed ``.ci/run``
with an empty HOME in 19 minutes 59 seconds (1,199 s), just within the
20-minute aim, while the release run of ``signoff --release`` shared the
machine (run r27). The mutant check set the time, ending at 1,198 s; bench
and coverage ended at 1,164 s and the layout branch at 332 s. A clean-clone
run of 7402331 itself failed in the layout branch after 6 minutes: the
equivalence proofs of the synthesized and placed netlists both copy the
synthesis hints into one folder, and under ``make -j`` they raced for it
(997d3b9 makes the placed proof wait). An idle machine has not been
measured for 1.3.

Release 1.2
-----------

.. image:: layout_eco.png
   :alt: ECO layout of release 1.2, run r23

**Release 1.2 is commit ebf176d.** It adds the counter snapshot of the
interface (a write to register 13 copies ``TIMESTAMP``, ``RX_DWORDS`` and
``TX_DWORDS`` in one cycle into registers 13 to 15) as an ECO on the signed-off
database of release 1.1.1, whose RTL, testbench, model and scripts stay as
they are. In the picture above (run r23, made then by ``make eco-picture``)
the 359 added cells are white and the 2,261 hold and repair buffers resized
in place to keep the utilization in its band are blue. In a
clean clone of it, on a machine whose build folders had all been lost,
``make -j2 signoff SIGNOFF_FLAGS=--record`` (run r24) rebuilt release 1.1.1
with its DEF digest unchanged, made the ECO on it with the same DEF digest
as the earlier run r23 (commit 2848fba, the same design files), and ended
in ``SIGNOFF PASS`` for both configurations (29 and 30 checks), with all
fourteen own checks passing on each and exit 0. ``signoff run
signoff/buteo_tgx_eco.toml --release`` then passed on the same build
(SIGNOFF PASS, 31 checks). The picture is that ECO layout. The ECO kept every
port, pin, the pin order, the outline, the placement of every released cell
and the clock tree (sign-off's ``frozen``, 0 changes), and its abstract and
pin rows equal those of 1.1.1. The ECO's plan, review and run are in the
specification (Release 1.2), the design review (E1 to E5) and
``runs/r22_eco.rst``; the 1.2 views were in the ECO's view folder of that commit (integration
notes, Release 1.2).

The ECO's files, its sign-off configuration ``signoff/buteo_tgx_eco.toml``
and its view folder are in the release commit ebf176d. Commit 4242b55 folded
the snapshot into the RTL for release 1.3 and removed them.

Release 1.2 against 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from run r23 (clean clone of 2848fba), at SS unless named;
run r24 (clean clone of ebf176d) recorded the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.2
     - 1.1.1
   * - sign-off
     - SIGNOFF PASS
     - PASS, 30 checks, 14 of 14 own checks
     - PASS, 29 checks, 14 of 14
   * - core clock
     - 800 ps, both modes, every corner
     - setup +0.8 ps (``scan_in[6]``), hold +13.6 ps (FF)
     - +1.0, +17.1 ps
   * - standard-cell power
     - at most 17.0 mW
     - 14.631 mW (total 52.076)
     - 14.662 mW (52.107)
   * - static IR drop
     - 1.5% block share
     - 1.37%
     - 1.37%
   * - utilization
     - 54% +- 1 point
     - 54.955% (floorplan check prints 55.0%)
     - 54.949%
   * - PHY windows, TX at SS
     - every bit
     - setup 7.9, hold 37.6 ps
     - 7.1, 38.3 ps
   * - hand-off model
     - 2 ps at SS and FF
     - 404 of 404 at each, largest 0.89 ps
     - same
   * - throughput, grant to eligibility
     - 96.9%, 6 cycles
     - 96.970% TX, 96.961% RX, 3 cycles
     - same
   * - scan chains
     - every chain shifts
     - 1,127 x 8, 1,223, 128, 340, 340; all pass
     - 1,127 x 9, 128, 340, 340
   * - ECO figures
     - cells moved 0
     - 359 added, 0 removed, 2,261 resized, 0 moved, 4,025 nets rerouted by sign-off's count; the ECO stage routed 4,357: 359 new nets and 3,998 released nets whose wires it removed (r24 DEFs)
     - \-

Run r24 (clean clone of ebf176d, empty build) repeated r23 with the same
DEF digests and recorded figures, and ``signoff run
signoff/buteo_tgx_eco.toml --release`` passed on its build (31 checks,
43 minutes). A clean clone of ebf176d passed ``.ci/run`` in 15 minutes 49
seconds (CI time of release 1.2, below). The new registers sit on one chain, which is now
96 flops longer than the others. The layout stages of 1.1.1 still time gate
inputs on one signal as switching together; the ECO stage does not, and
the next full layout should follow it (r22 record).

CI time of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

For release 1.2, a clean clone of commit ebf176d passed ``.ci/run`` with an
empty HOME in 15 minutes 49 seconds (949 s) on an otherwise idle machine,
within the 20-minute aim (run r24). The ECO bench set the time, ending at
948 s; the mutant check ended at 784 s, bench and coverage at 732 s, and
the layout branch at 254 s (times of the last file each branch wrote).

A clean clone of commit 85f2d61 passed ``.ci/run`` with an empty HOME in 12
minutes 43 seconds (763 s), within the 20-minute aim. Other work shared the
machine: the load average was 2.4 at the start, and other jobs kept six to
eight cores busy from the sixth minute on. There was no ECO
configuration yet, so ``ci-eco`` ran nothing. The mutant check set the time:
its bench build ended at 586 s and its runs at 762 s. Bench and coverage
ended at 625 s, and the layout branch at 209 s. The same commit merged with
the ECO rules and configuration of release 1.2 (59cc705) passed in 11
minutes 14 seconds (674 s) on an idle machine, the ECO bench passing at
522 s and the mutant check again last (build to 532 s, runs to 672 s).

Release 1.1.1
-------------

**Release 1.1.1 is commit e284229.** It keeps the layout, function, outline
and pins of release 1.1 and corrects the hand-off timing model: the model is
now written with each input of a gate timed on its own, as sign-off times
the block, and the chip applies the block's derates to it (integration
notes, Timing model; diagnosis in run r20). In a clean clone of it,
``make signoff SIGNOFF_FLAGS=--record`` (run r21) rebuilt every stage and the
hand-off views from the committed files, ended in ``SIGNOFF PASS`` with every
check passed in both modes at the SS, TT and FF corners and the committed
views proved equal to the rebuilt ones, passed all fourteen of the
project's own checks and exited 0. ``signoff run signoff/buteo_tgx.toml --release`` then passed on the
same build (SIGNOFF PASS, 30 checks).

Its model check and sign-off figures are the 1.1.1 entries of the table
under Release 1.1 (run r21).

CI time of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.1.1, a clean clone of commit e284229 passed ``.ci/run`` with an
empty HOME in 25 minutes 49 seconds on an otherwise idle machine (run r21),
over the 20-minute aim; the mutant check, run after the bench in the same
sign-off run, ended at 25 minutes 46 seconds.

Release 1.1
-----------

Release 1.1 (commit 1b1f72d, run r19) added 16 clock gates over 4,707
registers to release 1.0 and took the standard cells from 21.27 mW to
14.66 mW on the workload; its model check failed on three host port items,
which 1.1.1 closes.
What sign-off states it did not judge is listed under the table.

Targets of releases 1.1 and 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This table gives releases 1.1 and 1.1.1, whose layout 1.2 kept. The
targets of release 1.3 stand in the table "Release 1.3 against 1.2" above,
with 1.2 beside them.

Every row is from run r19 (commit 1b1f72d, release 1.1), which
rebuilt the layout of run r18 byte for byte, except the model check and
sign-off rows, which give run r21 (commit e284229, release 1.1.1) on the
same layout (same DEF digest, every recorded figure equal to r19's). The
last column gives release 1.0's figure
(run r17, commit 65e15f2) beside it where it changed. Slack is at the slow
corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% OCV and the
specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.1 measured (run, commit)
     - 1.0 (r17)
   * - standard-cell power on the workload, SS
     - at most 17.0 mW (1.1 goal ``cell_power_mw``)
     - 14.66 mW (r19, 1b1f72d)
     - 21.27 mW
   * - total power on the workload, SS
     - recorded (``power_mw``)
     - 52.11 mW, of which 37.44 mW SRAMs (r19, 1b1f72d)
     - 58.72 mW
   * - registers, clock network, logic
     - by sign-off group
     - 8.18, 3.61, 2.87 mW (r19, 1b1f72d)
     - 13.33, 5.08, 2.87 mW
   * - core clock
     - 800 ps at SS in both modes
     - worst setup +1.0 ps (``scan_in[6]`` in ``func``), worst hold +17.1 ps (FF); all 39 slack items pass (r19, 1b1f72d)
     - +13.4, +16.5 ps
   * - clock gate enables
     - timed at both corners
     - in sign-off's slack items, every one passes (r19, 1b1f72d)
     - no gates
   * - TX throughput
     - at least 96.9%
     - 96.970% (bench ``test=workload``, r19, 1b1f72d)
     - same
   * - RX throughput
     - at least 96.9%
     - 96.961%, 96.931% with the partner 300 ppm slow and 3 blocks of lane skew (r19, 1b1f72d)
     - same
   * - grant to eligibility
     - at most 6 cycles
     - 3 cycles (r19, 1b1f72d)
     - same
   * - lane skew beyond the deskew range
     - the host is told
     - link retrains with link events of cause 4 and ``STATUS`` bit 7 (bench, r19, 1b1f72d)
     - same
   * - placed cells
     - about 48,000
     - 47,492 synthesized and 58,380 placed by sign-off's count, at 16 slots, the smallest allowed; see below (r19, 1b1f72d)
     - 47,347 and 56,450
   * - utilization
     - 54% of the core, routed, within one point
     - 54.9% (cells with taps, and SRAMs, over the core; r19, 1b1f72d)
     - 54.2%
   * - outline and pins
     - 1 : 1.4, short edges east and west; pins of 1.0
     - die 202.608 x 144.720 um, 1 : 1.4000, 29,321 um2; core 200.448 x 140.400 um; LEF and every pin row of the pin table equal to 1.0's (r19, 1b1f72d)
     - same
   * - SLVT share
     - at most 25% of cells
     - 5.7% (r19, 1b1f72d)
     - 5.7%
   * - clock skew and insertion, SS
     - 80 ps; 350 ps, 420 ps for ``tx_lclk``
     - ``core_clk`` 46.2 / 194.5 ps with 4,707 registers behind 16 gates at 157.6 to 182.2 ps, ``tx_lclk`` 3.1 / 246.2 ps, ``rx_lclk0`` 4.0 / 63.7 ps, ``rx_lclk1`` 3.0 / 63.3 ps; forwarded clock 77.2 ps behind ``tx_lclk`` (at most 80) (clock report, r19, 1b1f72d)
     - ``core_clk`` 34.0 / 164.2 ps
   * - RX capture skew
     - 30 ps
     - 2.0 ps (lane 0), 3.0 ps (lane 1) (r19, 1b1f72d)
     - 3.0, 5.0 ps
   * - TX lane-to-lane skew at the pins
     - 200 ps
     - 6.1 ps (worst data bit), forwarded clocks equal (clock report, r19, 1b1f72d)
     - 7.0 ps
   * - PHY windows per bit
     - 260 ps RX, 250 ps TX, both corners
     - every bit passes; least margin at SS without CRPR credit: RX setup 78.9 ps, TX setup 7.1 ps, TX hold 38.3 ps (r19, 1b1f72d)
     - 79.1, 18.1, 29.9 ps
   * - static IR drop at SS
     - 3% per rail, of which the block takes 1.5%
     - 1.37% (8.6 mV, worst rail) at 52.1 mW, bumps 40 um apart (r19, 1b1f72d)
     - 1.40%
   * - coverage
     - 90% of lines and branches
     - 98.5% lines, 97.0% branches (r19, 1b1f72d)
     - 98.4%, 97.6%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30 (100%), 19 of 20 (95%) (r19, 1b1f72d)
     - same
   * - hand-off model against the layout
     - every RX and TX bit on both clock edges and every host port within 2 ps of the flat timing, at SS and FF
     - 1.1.1: 404 of 404 items pass at each corner, largest difference 0.89 ps (SS) and 0.80 ps (FF) (r21, e284229); 1.1: 401 at SS and 403 at FF, the ``m_axis_tready`` hold arc 8.1 ps (SS) and 3.2 ps (FF) pessimistic, ``m_axis_tdata[23]`` 2.03 ps optimistic at SS (r19, 1b1f72d)
     - 404 of 404
   * - hand-off constraints
     - read without the sign-off procedures and time as signed off
     - ``func`` and ``shift`` pass at SS and FF (r19, 1b1f72d)
     - pass
   * - SerDes pin order
     - the order of the integration notes, taken from the layout
     - order check passes (r19, 1b1f72d)
     - pass
   * - hand-off views
     - equal to the views rebuilt from the signed-off layout
     - 8 of 8 equal, the duty table included (sign-off's ``rebuilt``, r19, 1b1f72d)
     - 7 of 7
   * - sign-off
     - SIGNOFF PASS
     - 1.1.1: SIGNOFF PASS, 29 checks, 14 of 14 own checks, ``make signoff`` exit 0 (r21, e284229); release run SIGNOFF PASS, 30 checks, on the same build (r21, e284229). 1.1: SIGNOFF PASS, 29 checks, release run 30 checks (r19, 1b1f72d)
     - SIGNOFF PASS

Sign-off's own notes on r19 say what it did not judge: the DRC deck ran on
63 of the die's 315 windows, and the markers of the rules that stock blocks
also break were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's
metal and vias to the cell pins without device extraction. The fakeram
macros have no layout in the kit and are black boxes taken as their LEF
pins, their timing views are typical only (estimates, derated by 10%), and
their power is what Liberty and the locked macro figures state. Activity for
power comes from a run without cell delays, so glitch power is left out.

The mutant check proves some survivors equivalent within a time limit. A
proof that is not decided in time leaves its mutant counted as a survivor,
so the same commit can give one mutant more in one run than in another
(the framer's pattern-mode mutant, argued in the testbench notes, is such a
case).

Release 1.0
-----------

Release 1.0 is commit 65e15f2, the first release: function, timing, PHY
windows and hand-off views, signed off by run r17 (README, Releases). In a
clean clone, ``make signoff`` took 64 minutes with ``-j2`` (run r17). Its
figures, where release 1.1 changed them, stand in the last column of the
table under Release 1.1.

CI time of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

For release 1.0,
commit 0145323 passed in 20 minutes 6 seconds, where the layout branch
ended after about 15 minutes and the function branch (bench, coverage and
mutants) set the time.

RTL freeze
~~~~~~~~~~

The RTL was frozen with the r11 sign-off at commit 3db4779 (last RTL change
8d53bcb). It changed twice after freeze, each for a finding on the r11
hand-off recorded in ``runs/``: lane skew beyond the deskew range now retrains
the link and sets a status bit (a33d439), and the TX framer keeps a packet
whose header the lane has not taken when the link retrains (0f13d86). The
outline was frozen with the RTL at 54% utilization of the routed layout and
resized once, to put the die at 1 : 1.4 (87939df). The floorplan stage stops
if the netlist gives another core.

Release 1.1 changed the RTL once more after freeze, for the power finding
recorded in ``runs/r18_clock_gating.rst``: the clock gates of the specification's
Power plan (e99b90e, f97a924), after the plan review whose findings G1 to
G5 stand in the design review. The testbench and the reference model are
locked as they stood in 1.0 and judge the function of 1.1 unchanged.
