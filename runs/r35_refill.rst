r35 and r36: release 1.3.3, the credit of waiting packets kept at a retrain
==========================================================================

Run r35 is the development of release 1.3.3 in the work tree: the credit
refill of 1.3.2 mended so that packets still waiting in the framer at a
link exit keep their credit spent, the TX dividers' reset copy moved from
the clock tree stage into the RTL, and a new layout on the frozen outline of
release 1.3. Run r36 is the clean clone of the release commit.

The defect
----------

While the link is not ``ACTIVE`` the 1.3.2 scheduler set every slot's spent
credit to 0, so a far end that had just trained with empty buffers got a
full limit of new packets on top of those that were picked before the exit
and sent after it. The mend keeps those packets' credit spent. On the exit,
and after every change of the framer's queue while the link is down, the
scheduler clears every slot's spent credit and the framer walks its five
entries and a header held in its output register, one a cycle, taking one
credit back for the HopID of each waiting packet through the grant HopID
compare. Grants are not applied while the link is down, a grant in the
same cycle holds the walk, and ``WRITE_PATH`` waits in its decode step
while the walk runs, so the binding rule sees the counted credit. An
assertion checks that the walk is idle when ``link_active`` rises.

The walk was taken over a count for each slot because the netlist had to
stay in the frozen outline's band: the floorplan allowed about 77 um2 more
synthesized cell area than 1.3.2, and counters for 48 slots would have
taken more. The mend added 22.1 um2 (13,660.9 to 13,683.0 um2 with the
SRAMs) and six registers.

The test
--------

``+then=credit_exit`` after ``test=trace`` runs seven link exits, four
partner retrains at limit 7 with 48-dword packets and three resets of
lane 0 at limit 16 with 44-dword packets. The partner stops its grants 0 to
1,200 cycles ahead, so the framer holds from five waiting packets to none
at the exit, and the run asks for exactly the limit of packets after each
exit with no grant returned.

====  ===============  =====  ============  ===============  ==========  =======
exit  kind             limit  grants        ungranted        1.3.2       mended
                              stopped       before / cut
                              ahead
====  ===============  =====  ============  ===============  ==========  =======
1     partner retrain  7      0             1 / 1            11 (fail)   7
2     partner retrain  7      120           3 / 1            10 (fail)   7
3     partner retrain  7      200           5 / 1            8 (fail)    7
4     partner retrain  7      270           6 / 1            7           7
5     lane reset       16     0             1 / 1            21 (fail)   16
6     lane reset       16     560           13 / 1           18 (fail)   16
7     lane reset       16     1,200         16 / 0           16          16
====  ===============  =====  ============  ===============  ==========  =======

Lines from the simulator on the 1.3.2 RTL::

    BENCH ERROR: HopID 3a packets after exit 1 with no grant is 11 (0xb), expected 7 (0x7)
    BENCH ERROR: HopID 3b packets after exit 5 with no grant is 21 (0x15), expected 16 (0x10)
    BENCH FAIL: 5 errors

The other eleven runs pass on both RTLs in the simulator. In the sign-off
bench (Verilator) on the mended RTL the run took 0.539 s (0.18 s before the
test was added), and all twelve 7.39 s.

The RTL check and the dividers' reset
-------------------------------------

The dividers took ``core_reset`` from deep in the tree, and since 1.3 the
clock tree stage placed a root-clocked copy of its register in front of
``div_fall``. The RTL check did not pair that copy in runs r32 and r33, and
1.3.2 passed only with ``div_fall`` listed under ``[[retimed]]``, which it
was not. The copy is now a register of ``tx_clock_gen``, ``divider_reset``,
which loads ``core_reset``'s D and resets both dividers. The tree stage
keeps it on the root with the rest of ``tx_clock_gen`` and no longer adds a
cell. Synthesis now names the dividers ``$_DFF_P_`` and ``$_DFF_N_``, so the
tree stage finds them by their RTL names. The ``[[retimed]]`` entry is gone,
and sign-off's RTL check passed 6 of 6 on the first layout of this run::

    PASS  rtl          6 of 6 items passed, 189 s

with ``tb/pending`` as locked, which then failed the check on the row
``buteo_tgx:rtl`` (nothing fails under it). That row is dropped; the north
and metal rows stay.

Layout
------

The same scripts as 1.3.2 and the same growth factor. The floorplan gave
the frozen core, and the first layout routed clean with the flow's own
worst setup +7.7 ps and hold +17.7 ps. Its forwarded clock lag came out at
82.3 ps routed against the clock report's 80 ps, where the tree stage had
aimed it on placement estimates (68.4 ps at the mux; 1.3.2 had 59.0 at the
mux and 67.7 routed). The ECO stage's routed lag trim of the north variant
(70 ps on the router's extraction, lag buffers taken to SLVT one at a time)
is now set for the east layout too. It took two buffers of each lane, and
the lag is 76.4 ps.

======================================  ==========  ==========  =========  ======  ==========
layout                                  setup (ps)  hold (ps)   lag (ps)   util.   TX window
======================================  ==========  ==========  =========  ======  ==========
1.3.2 (r33, 7be5f76a)                   +8.7        +3.1        67.7       54.5%   8.7 / 42.2
mended RTL, first layout                +1.2        +16.9       82.3       54.7%   21.2 / 32.2
mended RTL, lag trimmed (92c4f84e)      +1.2        +16.9       76.4       54.7%   15.3 / 40.1
======================================  ==========  ==========  =========  ======  ==========

Setup and hold are sign-off's worst (SS and FF), lag and TX window (setup /
hold) the own checks' at SS. The worst setup is now the host ready path
``m_axis_tready`` to ``u_host_egress.queue_read[1]`` (+7.7 ps on the
router's extraction, whose ECO repair stopped there with RSZ-0062), and the
worst hold a scan shift path into ``u_link_trainer``'s synchronizer.

Sign-off in the work build
--------------------------

The layout checks of sign-off on the final layout (DEF digest 92c4f84e)
passed 24 of 24 (frozen, antenna and levels N/A) in 30 minutes, among them
``rtl`` with no retimed register and ``rebuilt`` on the committed views.
The function checks passed in a run of their own on the same build::

    PASS  bench        17 of 17 items passed, 3177 s
    PASS  coverage     3 of 3 items passed, 3184 s
    PASS  mutants      2 of 2 items passed, 3627 s
    PASS  gatesim      24 of 24 items passed, 4770 s

Coverage was 98.573% of lines and 97.024% of branches; the one branch of
the new code left uncovered is the wait of ``WRITE_PATH`` in its decode step
during a recount. The mutant check caught 30 of 30 and 18 of 20 in control,
with survivors 91 and 109 as in 1.3.2. Throughput was 96.970% TX and
96.961% RX, and grant to eligibility 3 cycles. The goals check of that run
failed on the layout figures, which a run of parts does not measure. The
own checks passed 15 of 15 on the release layout.

What stays open or unchecked:

* the worst setup is +1.2 ps at SS, on a host ready path;
* the number of packets waiting in the framer at each exit is inferred
  from the counts on 1.3.2, and the filed counts of one waiting packet (8
  and 17) are not reproduced at the exit itself; only lane 0 is reset in
  the run;
* the link partner still sends grants queued before a retrain after it, and
  grants cut packets with ``grant_cut_packets``, which the interface's rule
  for the far end no longer allows; the limit caps them and no run checks
  them;
* no run sends a ``WRITE_PATH`` during a recount, so its wait in the
  decode step is not covered;
* the bound of eight cycles for the walk is argued from the RTL and held by
  the assertion in every run, not measured at the ports;
* ``ID`` keeps the value of 1.3.1.

Run r36
-------

A clean clone of 4c9b126 with an empty build ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in 76 minutes. The layout came out with the final
DEF digest 92c4f84e of the work build, and every hand-off view, the gate
duty table and every own-check log were equal to the work build's::

    PASS  rtl          6 of 6 items passed, 1772 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  gatesim      24 of 24 items passed, 3180 s
    PASS  ir           2 of 2 items passed, 3554 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    15 of 15 own checks passed

The RTL check passed with no register listed as retimed, and the mutant
check caught 30 of 30 and 18 of 20 in control, with survivors 91 and 109.

With the record committed (5edad90, pulled into the clone), ``signoff run
signoff/buteo_tgx.toml --release`` on the same build passed in 62 minutes::

    PASS  mutants      2 of 2 items passed, 3592 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults

A clean clone of 5edad90 passed ``.ci/run`` with an empty HOME in 1,818 s
beside the release run.
