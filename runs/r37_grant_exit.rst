r37 to r40: release 1.3.4, the grant-to-eligibility assertion at a link exit
=============================================================================

Run r37 is the development of release 1.3.4 in the work tree: the credit
scheduler's ``grant_to_eligible`` assertion mended, a test that meets a
grant with a link exit, and sign-off of the unchanged layout in the work
build. Run r38 is the clean clone of the release commit, and runs r39 and
r40 the same on replaced machines of the same kind.

The defect
----------

Release 1.3.3 applies no grant while the link is not ``ACTIVE``
(``grant_add`` is gated by ``link_active``), and the exit's recount gives
the slot its credit back instead. The assertion still asked, of every grant
matched in cycle 1 whose slot had work and no pick in cycles 2 and 3, that
the slot be eligible in cycle 4. When the link left ``ACTIVE`` in cycle 2,
the grant was not applied, the recount cleared the slot's spent credit in
cycle 3, and its registered eligibility rose in cycle 5, so the assertion
failed though nothing was lost. The mend adds ``$past(link_active, 2)`` to
the antecedent: the assertion judges only a grant applied with the link
``ACTIVE``.

No other assertion or check of the project expects a grant to take effect
while the link is down. The grant pipeline model (protocol models
document, Credit grant pipeline) leaves link changes out, and the
workload's grant to pick figure is measured with the link ``ACTIVE``
throughout.

The netlist
-----------

Assertions are not synthesized. Synthesis of the mended RTL wrote a netlist
equal byte for byte to the 1.3.3 one (sha256 1923ee68...; the stage's input
stamp names the new ``credit_scheduler.v``, aa41df78...). The flow then
placed, routed and finished it again from the floorplan, because the
floorplan stage follows the netlist file, and reached the final DEF digest
92c4f84e of release 1.3.3, with the handoff views equal.

The test
--------

``+then=grant_exit`` after ``test=descriptors`` binds HopIDs 3D and 3E to
slots 14 and 15 at credit limit 12, on looping chains of 0 to 3 dword
packets with gaps of 0 to 6 cycles, and grants nothing until each has sent
its limit. Each of 47 rounds then sends one grant of 1 to HopID 3D (every
other round also one to 3E: two dwords ahead of it in a partner retrain,
right behind it otherwise) and takes the link out of ``ACTIVE`` around
the grant:

* 16 partner retrains. The link partner can now be given the dwords of its
  next block pairs; the grant sits at dword 0 to 7 of the first of two
  scripted pairs, and the partner sends TS1 on both lanes from the pair
  after the second, keeping the queued blocks. With the grant in the last
  pair before the TS1 the design dropped it at the exit in every round,
  since lane 1 runs a block late and the merge still waited for its half
  when lane 0's TS1 ended the link;
* 16 resets of lane 0, 8 to 23 cycles after the grant's block went on the
  lane;
* 15 clears of ``link_enable``, 0 to 14 cycles after it, set again 50
  cycles later.

After each exit each slot must send exactly its limit with no grant, and
at the end a grant of the whole limit and a grant per packet must bring
twice the limit within 3,000 cycles and both unbinds ``OK``.

The distance from the grant's match to the exit is not visible at the
ports. A probe of the scheduler's ``grant_match`` and ``link_active`` in
the simulator (outside the bench, not committed) read it once:

========================  =========================  ==============
exit                      match to exit (cycles)     rounds at 1
========================  =========================  ==============
partner TS1               0 to 7                     2
lane 0 reset              1 to 9                     1
``link_enable`` cleared   0 to 2                     1
========================  =========================  ==============

A distance of 1 is the link leaving ``ACTIVE`` in cycle 2. On the 1.3.3 RTL
the simulator's assertion failed in exactly those four rounds, and in none
with the mend. The sign-off bench (a scratch clone of the release before,
with the new ``tb/`` and ``design.json``) failed the run on 1.3.3 at
36,316 ns, in the first such partner retrain:

::

    [36316000] %Error: credit_scheduler.v:617: Assertion failed in
    tb_buteo_tgx.dut.u_credit_scheduler.g_grant_check[14].grant_to_eligible

With the mend the sign-off bench passed 17 of 17 items, in r37's full run
as well.

A first version of the run called the round task once for each exit kind
and was also dispatched as a first test. The sign-off simulator inlines
every task of the main block at each call, and its bench compile took 35
minutes against 26 in r36. With one call of each task the larger of the
two main coroutines is 10.0 MB of C++ against 10.3 MB before the change,
and the other 4.3 MB against 3.0 MB.

A defect found on the way
-------------------------

Clearing ``link_enable`` later than 14 cycles after the grant's block put
the granted slot's pick ahead of the clear, and the partner then found
packets missing from the descriptor chain. The probe showed the framer
putting their headers out with ``link_active`` low and ``phy_tx_enable``
``2'b00``: in ``DISABLED`` the link trainer requests no ordered sets, the
lanes take data, and the framer sends its waiting packets into lanes that
are off. In ``TS1`` and ``TS2`` the ordered-set slots hold it, which is why
the retrains and lane resets lose nothing. The interface has packets that
were picked and not yet started sent whole once the link is ``ACTIVE``
again, after any exit. ``+test=descriptors +then=enable_pick`` clears
``link_enable`` 15 to 18 cycles after the grant's block and fails: four
packets lost in the four clears (one, one and two, in the simulator), each
slot still sending exactly its limit after the exit, since the recount
returns their credit. 1.3.4 does not mend it; the run is listed as a miss
and left out of the sign-off runs. The testbench note that took such
losses for the partner's (Release 1.3.1, limits of the bit 11 checks) now
names the design's cause.

Run r37: the work build
-----------------------

``make -j2 signoff`` in the work tree at 1694bc8 (the mend, the test and the
interface statements), with the release documents being written:

::

    PASS  rtl          6 of 6 items passed, 1971 s
    PASS  coverage     3 of 3 items passed, 2215 s
    PASS  gatesim      24 of 24 items passed, 2307 s
    PASS  bench        17 of 17 items passed, 3655 s
    PASS  mutants      2 of 2 items passed, 3783 s
          note: survivor 91 (control): rtl/return_checker.v:431 ...
          note: survivor 109 (control): rtl/tx_framer.v:328 ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal r36's: setup +1.183 ps at SS, hold +16.914 ps at FF,
cell power 14.845 mW, IR drop 1.37%, utilization 54.65%, coverage
98.573% of lines and 97.024% of branches (the new run covers no line or
branch that the others left), mutants 100% and 90%, throughput 96.970% TX
and 96.961% RX, grant to eligibility 3 cycles. The bench build took 60
minutes beside the other checks' builds. The own checks passed 15 of 15,
with the clock, PHY margin and model figures of r36 (``core_clk`` skew
38.0 ps, insertion 197.9 ps; model 404 of 404 within 0.87 ps at SS). The
whole make target took 81 minutes.

Run r38: the clean clone
------------------------

A clean clone of the release commit 4c1c2d1 under /var/cache, with an
empty build folder and HOME set to an empty folder, ran ``make -j2 signoff
SIGNOFF_FLAGS=--record``: synthesis, the layout from the floorplan to the
GDS, the hand-off views, the gate duty table, sign-off and the own checks,
in 84 minutes.

::

    PASS  rtl          6 of 6 items passed, 1748 s
    PASS  bench        17 of 17 items passed, 2143 s
    PASS  coverage     3 of 3 items passed, 2165 s
    PASS  mutants      2 of 2 items passed, 2360 s
    PASS  gatesim      24 of 24 items passed, 3686 s
    PASS  ir           2 of 2 items passed, 3874 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    15 of 15 own checks passed

The final DEF digest is 92c4f84e; the LEF, both Liberty views, the four SDC
files and the pin table are equal byte for byte to the committed hand-off
views, and the fifteen own-check logs to the work build's. The 18 figures
written to ``runs/signoff.csv`` equal r36's, so the file did not change and
no record commit was needed. On the same build, ``signoff run
signoff/buteo_tgx.toml --release``:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

in 63 minutes.

A clean clone of 4c1c2d1 passed ``.ci/run`` with an empty HOME in 1,786 s
beside the record run.

Run r39: the release on a replaced machine
------------------------------------------

The machine of r37 and r38 was replaced by another of the same kind
(Debian 13, 15 cores, 48 GiB), with the same versions of the synthesis,
layout, simulation and equivalence tools (tools/README.rst) and signoff
1.6d. A clean clone of 6740b30 (the record of r38; ``rtl/``, ``tb/``,
``flow/``, ``constraints/`` and ``signoff/`` as at 4c1c2d1) under
/var/cache, with an empty build folder and HOME set to an empty folder,
ran ``make -j2 signoff SIGNOFF_FLAGS=--record``:

::

    PASS  rtl          6 of 6 items passed, 3119 s
    PASS  coverage     3 of 3 items passed, 3404 s
    PASS  bench        17 of 17 items passed, 3469 s
    PASS  ir           2 of 2 items passed, 3801 s
    PASS  gatesim      24 of 24 items passed, 5718 s
    PASS  mutants      2 of 2 items passed, 5985 s
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    15 of 15 own checks passed

in 125 minutes, beside a CI run on another clone. Synthesis wrote the
netlist of 1.3.3 (sha256 1923ee68...), the flow the final DEF digest
92c4f84e, and the LEF, both Liberty views, the four SDC files and the pin
table equal byte for byte to the committed ones. The figures written to
``runs/signoff.csv`` were those of r36 again, so the file did not change.
``signoff run signoff/buteo_tgx.toml --release`` on the same build, alone
on the machine:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

in 100 minutes, of which the gate-level runs took most. A clean clone of
6740b30 passed ``.ci/run`` with an empty HOME in 3,014 s, beside r39's
``make signoff``.

Run r40: the release on a second replaced machine
-------------------------------------------------

The machine of r39 was replaced by another of the same kind (Debian 13,
15 cores, 47 GiB), again with the tool versions of tools/README.rst and
signoff 1.6d. A clean clone of afdfd62 (the record of r39; the design
files as at 4c1c2d1) under /var/cache, with an empty build folder, ran
``make -j2 signoff SIGNOFF_FLAGS=--record``:

::

    PASS  rtl          6 of 6 items passed, 3660 s
    PASS  coverage     3 of 3 items passed, 4047 s
    PASS  bench        17 of 17 items passed, 4216 s
    PASS  ir           2 of 2 items passed, 4527 s
    PASS  mutants      2 of 2 items passed, 6640 s
    PASS  gatesim      24 of 24 items passed, 6716 s
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    15 of 15 own checks passed

in 145 minutes, beside a CI run on another clone. Synthesis wrote the
netlist of 1.3.3 (sha256 1923ee68...), the flow the final DEF digest
92c4f84e, and the LEF, both Liberty views and the four SDC files equal
byte for byte to the committed ones. ``runs/signoff.csv`` did not change.
No ``--release`` run was made on this build. A clean clone of afdfd62
passed ``.ci/run`` with an empty HOME in 3,477 s, beside r40's ``make
signoff``.

Weaknesses
----------

* Whether an exit falls in the cycle after the grant's match was read with
  the probe, once; the bench does not check it, and a change of timing
  ahead of the run could move the sweep. Each kind sweeps one cycle at a
  time over a window wider than the failing cycle.
* ``LANE_INIT`` and lost block lock by bad sync headers are not tried, and
  no grant meets an exit inside a stream of grants with the slot being
  picked in the grant's cycle.
* The new run covers no line or branch that the other runs left; the
  branch of ``credit_scheduler.v`` that coverage lists since 1.3.3 (a
  ``WRITE_PATH`` during the recount) stays uncovered.
