r41 and r42: release 1.3.5, no packet starts while the link is down
====================================================================

Run r41 is the development of release 1.3.5 in the work tree: the TX
framer mended so that it starts no packet while the link is not
``ACTIVE``, the tests that show the defect, a new layout on the outline,
abstract and pins of 1.3, and the layout checks of sign-off with the own
checks in the work build. Run r42 is the clean clone of the release
commit.

The defect
----------

The framer took the next entry off its queue and loaded its header
whenever the lane took data (``lane_ready``), and only an ordered-set slot
stopped it; ``link_active`` played no part. The link trainer requests
ordered sets only in ``TS1`` and ``TS2``, so in ``DISABLED`` and
``WAIT_PHY`` every block is a data slot, and so are the slots between an
exit from ``ACTIVE`` and this end's first ordered set. The framer emptied
its queue into the lanes there, and the output-register mark
(``header_held``) kept a header only when an ordered-set slot came next.
The credit recount then found the queue empty and gave the packets'
credit back, so nothing sent them again. The interface has packets that
were picked and not yet started sent whole once the link is ``ACTIVE``
again, with their credit spent.

The mend
--------

In ``tx_framer``, ``dequeue`` and the header load need ``link_active``.
While it is low, a header held in the output register stays there
(``header_kept``), the lane is given an idle dword in its place, and
``TX_DWORDS`` does not count it; the main register block and
``header_held`` hold in the cycles in which the lane takes data, so no
dword is replaced before the lane has taken it. The recount no longer
sees a held header taken while the link is down. The packet being sent at
the exit goes on as before until the first ordered set cuts it or it
ends. A new assertion, ``start_needs_active``, checks that in a cycle in
which the lane takes data with ``link_active`` low no queue entry is read
and no held header reaches the lane.

The tests
---------

All runs below were made with the simulator on the RTL of this release
and on the 1.3.4 framer (commit 4c1c2d1), with the rest of the tree as
at the mend, in a scratch folder outside the repository.

``+then=enable_exit`` after ``test=lane_reset +lane=0`` is new. HopID 33
on slot 3 at credit limit 8 starts descriptor 60 (three packets of 64
dwords), and ``link_enable`` is cleared 0, 8, 16 and 24 cycles after the
``START_SLOT`` response with ``DISABLED`` held 400 to 600 cycles (cases
of the defect with ``DISABLED`` held), or, with ``phy_pll_locked`` low
from before the start, cleared and set by two ``CONTROL`` writes back to
back, so that ``WAIT_PHY`` is held until it rises 400 to 600 cycles later
(three rounds). After each retrain the partner must have the three
packets, or the second and third with the first lost at the exit;
descriptor 61 then sends exactly the limit less the packets sent since the
retrain with no grant, and the HopID unbinds at the end.

==========================  ==========================================
RTL                         ``+then=enable_exit``
==========================  ==========================================
1.3.4 framer                BENCH FAIL: in each of the 7 rounds no
                            packet after the retrain (0 of 3); the
                            partner then finds descriptor 61's packets
                            out of sequence
mended, N_SLOTS 16          BENCH PASS, 7 rounds, the first packet lost
                            at the exit in each
mended, N_SLOTS 48          BENCH PASS, the same
==========================  ==========================================

``+then=grant_exit`` now clears ``link_enable`` 0 to 18 cycles after the
grant's block (51 rounds), and so takes in the four clears of the former
``+then=enable_pick``, which put the granted slot's pick ahead of the
clear. On the 1.3.4 framer the partner found 131 packets out of the
descriptor chain from 94,063 ns on (BENCH FAIL); mended, it passes at
``N_SLOTS`` 16 and 48.

The assertion was added to a copy of the 1.3.4 framer and run in the
grant exit run, with a line in a copy of the bench naming each round
(both outside the repository). It failed in 40 cycles: 22 in 14 of the
16 partner retrains, 9 in four of the lane 0 resets (shifts 17, 18, 22
and 23), and 9 in the four clears from shift 15 on. In the retrains and
lane resets the packet given to the lane after the exit was cut by this
end's first TS1, and the recount gave its credit back, so the ports show
nothing there; this is the case that only the assertion sees. With the
mend it holds in every run.

The other runs that take the link out of ``ACTIVE`` under traffic
(``+then=credit_exit`` after ``test=trace``) pass on the mended RTL in
the simulator.

The layout
----------

Synthesis of the mended RTL gives 48,402 cells, area 13,706.0 um2, against
47,912 and 13,683.0 for 1.3.4 by the same count. The flow rebuilt the
layout from the floorplan with the same scripts on the frozen outline; the
whole of it, from synthesis to the merged GDS, took 3.5 minutes on 8
threads. The router ended with no violation, and the ECO stage's lag trim
took four lag buffers to SLVT (67.1 and 67.5 ps on the router's
extraction). The final DEF digest is 63ab99bd. The LEF is byte for byte
that of 1.3 and every pin row is equal; both Liberty views and the four
SDC files were rebuilt and committed, and the gate duty table did not
change. A second run of the flow in the work build, started because the
netlist file was written again when ``design.json`` changed, gave the
same timing reports.

Run r41: the work build
-----------------------

``signoff run signoff/buteo_tgx.toml --only slack,electrical`` on the
final layout::

    PASS  slack        39 of 39 items passed, 420 s
    figures: period_ns=0.8 setup_slack_ns=0.010888 hold_slack_ns=0.017137

The worst setup is +10.9 ps at SS (``scan_in[4]`` to
``u_tx_framer.in_length_q[6]``), the worst hold +17.1 ps at FF (a scan
shift path from ``u_host_egress.state[2]`` into ``u_return_checker``).
The sign-off bench (``make bench``) passed 17 of 17 items with throughput
96.970% TX and 96.961% RX and grant to eligibility 3 cycles. The own
checks passed 15 of 15:

==============  ==========================================================
check           figure
==============  ==========================================================
floorplan       utilization 54.7% (54.0% +- 1.0)
slvt            SLVT share 9.5% of at most 25.0%
clocks          ``core_clk`` skew 56.3 ps, insertion 192.8 ps at SS;
                forwarded clock 76.0 ps behind ``tx_lclk``
phy_slow        RX setup 49.0, hold 273.1; TX setup 17.4, hold 32.8 ps
phy_fast        RX setup 138.9, hold 249.1; TX setup 50.8, hold 92.4 ps
model           404 of 404 within 0.76 ps (SS), 0.71 ps (FF)
scan            twelve chains, 1,169 x 8, 1,165, 128, 340, 340
spares          637 cells in 49 clusters
==============  ==========================================================

The sign-off bench on the 1.3.4 framer
--------------------------------------

A scratch clone of cf88131 with ``rtl/tx_framer.v`` of 4c1c2d1 ran
``signoff run signoff/buteo_tgx.toml --only lock,design,bench`` beside
run r42::

    FAIL  bench        15 of 17 items passed, 2533 s
          fail run/test=lane_reset,lane=0,then=enable_exit: BENCH FAIL: 8 errors, after:
          82642000 BENCH ERROR: link_enable exit 1 (DISABLED held, clear 0 cycles after
          START_SLOT): packets received after the retrain and lost at the exit is 0 (0x0),
          expected 3 (0x3)
          fail run/test=descriptors,then=grant_exit: BENCH FAIL: 1 errors, after:
          94083200 partner: HopID 3d sequence 395, expected 391

The other fifteen runs pass there, as they do on the mend.

Run r42: the clean clone
------------------------

A clean clone of the release commit cf88131 under /var/cache, with an
empty build folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``:
synthesis, the layout from the floorplan to the GDS, the hand-off views,
the gate duty table, sign-off and the own checks, beside a CI run on
another clone and the bench of the 1.3.4 framer above, in 113
minutes::

    PASS  equiv        6 of 6 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 2769 s
    PASS  bench        17 of 17 items passed, 2853 s
    PASS  rtl          6 of 6 items passed, 2872 s
    PASS  gatesim      24 of 24 items passed, 2979 s
    PASS  mutants      2 of 2 items passed, 4970 s
          note: survivor 91 (control): rtl/return_checker.v:431 ...
          note: survivor 109 (control): rtl/tx_framer.v:328 ...
    PASS  power        5 of 5 items passed, 5059 s
    PASS  ir           2 of 2 items passed, 5205 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    15 of 15 own checks passed

Synthesis wrote the netlist of the work build (sha256 a67d95aa...), the
flow the final DEF digest 63ab99bd, and the LEF, both Liberty views, the
four SDC files and the pin table are equal byte for byte to the committed
ones. The fifteen own-check logs and the gate duty table are equal to the
work build's. The figures written to ``runs/signoff.csv``
(committed with this record): setup +10.888 ps at SS, hold +17.137 ps at
FF, cell power 14.881 mW (total 52.326), cell area 8,592.6 um2, 48,395
synthesized cells, wire length 407,064 um; from the report also IR drop
1.37%, utilization 54.66%, 55,179 placed cells, coverage 98.573% of lines
and 97.137% of branches, mutants 100% and 90%, throughput 96.970% TX and
96.961% RX, grant to eligibility 3 cycles.

In the gate-level runs of the synthesized and final netlists (four starts
each) the enable exit run printed seven rounds with the first packet lost
in each, and the grant exit run 51 rounds, as in the RTL run.

With the record committed (25b8a30) and pulled into the clone,
``signoff run signoff/buteo_tgx.toml --release --out
build/signoff/release`` on the same build::

    PASS  rtl          6 of 6 items passed, 3338 s
    PASS  bench        17 of 17 items passed, 3706 s
    PASS  coverage     3 of 3 items passed, 3771 s
    PASS  mutants      2 of 2 items passed, 4046 s
    PASS  gatesim      24 of 24 items passed, 5957 s
    PASS  ir           2 of 2 items passed, 6180 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

in 103 minutes, beside a CI run for most of it.

A clean clone of cf88131 passed ``.ci/run`` with an empty HOME in 2,516 s,
beside r42's ``make signoff``, and a clean clone of 25b8a30 in 3,409 s,
beside the release run.

Weaknesses
----------

* The partner locks only on ordered sets, so the enable exit run cannot
  see what the lanes carry in ``WAIT_PHY``; it judges the packets that
  arrive after the retrain. In all seven rounds the first packet had
  started before the exit and was lost, so the case of all three packets
  waiting is not reached, and only one slot is tried.
* A packet given to the lane in the data slots between a partner's TS1
  and this end's first ordered set is cut there and its credit comes back,
  so the ports do not show it; only the RTL assertion sees it, and
  gate-level runs have no assertions.
* ``TX_DWORDS`` is not compared with the dwords received around an exit,
  so that it counts no idle dword in place of a held header is argued
  from the RTL.
* The rest of a packet cut by a clear of ``link_enable`` can go out in
  ``WAIT_PHY``'s data blocks when ``link_enable`` is set again before its
  end; the interface now says so, and no run looks at those blocks.
* The new layout's RX setup margin at SS is 49.0 ps against 69.7 ps in
  1.3.4, and ``core_clk`` skew 56.3 ps against 38.0 ps, from the same
  scripts on a netlist 490 cells larger; both are within their limits,
  and the cause was not looked into.
* The Makefile's floorplan stage still follows the netlist file, so the
  change of ``design.json`` that synthesis reads rewrote an equal netlist
  and ran the layout again (it reached the same reports).
