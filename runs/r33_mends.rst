r33 and r34: release 1.3.2, six RTL defects mended
==================================================

Run r33 is the development of release 1.3.2 in the work tree: six defects
of the 1.3.1 RTL mended in the RTL itself (the metal ECO's patches were
first applied to ``rtl/``, ``tb/`` and ``model/``), a test for each in the
testbench, and a new layout on the frozen outline of release 1.3. Run r34
is the clean clone of the release commit.

Defects and tests
-----------------

Every new test was run on the RTL of commit 4822c25 (release 1.3.1's
function in the tree, before any mend) with the new testbench, and on the
mended RTL, in the simulator. Each run is one of the twelve that sign-off
runs.

=====  ===========================  ====================================  ==========================================  =========
no.    unit                         mend                                  run, result on 1.3.1                        after
=====  ===========================  ====================================  ==========================================  =========
1      ``tx_framer``                queue of five entries, ``pick_ready``  ``test=back_to_back``: 32 idle dwords        0 and 0
                                    while two are free beyond those        among 1,000 header-only packets of one
                                    held                                   slot, 29 among 899 of three slots
2      ``link_trainer``             requester out of step after every     ``test=sideband``: 7 errors, the write      pass
                                    core reset                            after a core reset answered with the old
                                                                          data 0x11 and not acted on
3      ``credit_scheduler``         a round-robin pointer for each        ``test=credit``: HopID 3c took none of 461  pass
                                    priority, runs counted at their own   priority-0 picks (gap 2 at priority 5),
                                    level                                 4c none of 615 (gap 3)
4      ``return_checker``           the merged stream taken in ``TS2``    ``+then=partner_ahead`` after               pass
                                    as well as ``ACTIVE``                 ``test=fast_partner``: 10 errors, a
                                                                          header error and dwords lost at each
                                                                          bring-up
5      ``credit_scheduler``         every bound slot's credit held at     ``+then=credit_retrain`` after              pass
                                    its limit while the link is not       ``test=lane_reset +lane=1``: no packet
                                    ``ACTIVE``                            after any of eight retrains, unbind
                                                                          ``REFUSED``
6      ``rx_elastic_buffer``        the lane reset pin synchronized into  ``test=lane_reset`` (both lanes): 6         pass
                                    ``core_clk`` as a flush request       errors, ``STATUS`` 0xa87 with the lane
                                                                          held in reset and locked
=====  ===========================  ====================================  ==========================================  =========

Lines from the simulator on the 1.3.1 RTL::

    header-only packets: 32 idle dwords among 1000
    header-only packets of three slots: 29 idle dwords among 899
    BENCH ERROR: SB_REQUEST write answer after a core reset is 17 (0x11), expected 34 (0x22)
    BENCH ERROR: STATUS 00000a87 with lane 1 held in reset and its clock stopped
    BENCH ERROR: HEADER_ERRORS after bring-up 0 is 1 (0x1), expected 0 (0x0)
    BENCH ERROR: HopID 35 sent 0 packets in 400 cycles after retrain 1

The runs that fail on 1.3.1 with the new testbench: ``back_to_back`` (2
errors), ``sideband`` (7), ``credit`` (2), ``lane_reset +lane=0`` (6),
``fast_partner +ppm=300 +then=partner_ahead`` (10) and ``lane_reset +lane=1
+then=credit_retrain`` (20). The other six pass on both.

Choices
-------

* Defect 5 allows two rules. We refill: while the link is not ``ACTIVE``
  every slot's credit is held at its limit, since the far end's buffers are
  empty after training. Letting the host unbind a stopped slot with credit
  out was not taken, because grants still owed for the HopID could then land
  on its next binding.
* Defect 6: a first version sampled the output of the lane's reset
  synchronizer. Synthesis then built the bypass mux in front of it with a
  consensus term that ``test_mode`` does not block, and sign-off's crossing
  check found the raw pins reaching 664 lane registers. Sampling the pin
  itself leaves the muxes as in 1.3.1. A reset within about six blocks of
  the clock stop now ends ``ACTIVE`` with cause 2 rather than 4, so the first
  reset of ``test=lane_reset`` and every retrain of ``credit_retrain``
  expect cause 2.
* Defect 1: eight entries, as first written, removed the idle dwords, and so
  does five. Each entry holds 97 registers. With five entries the netlist's
  cell area is 116.6 um2 (1.7%) above 1.3.1's and the routed utilization
  54.5%, and eight would add 291 registers more against the band's upper
  edge of 55%; the eight-entry netlist was not laid out. Five entries hold
  two free beyond those held for the two-cycle pick path, so one lane stall
  costs no pick.

Layout
------

The floorplan sizes the core from the netlist's cell area and stops when
that gives another core than the frozen one. The growth factor from netlist
to routed cell area was still run r06's 1.245. On the 1.3.1 RTL, laid out
on the frozen outline in this run, it was 1.216 (8,519.6 um2 routed from
7,008.5 um2 synthesized, 54.0% utilization). With 1.245 the mended RTL
(five entries, 7,125.1 um2) estimated a core one height step (2.16 um)
taller than the frozen one, while its routed utilization on the frozen core
is 54.5%. The factor was set to the measured 1.216, and the mended RTL then
sizes to the frozen core.

=====================================  ==========  ==========  ==========
trial                                  setup (ps)  hold (ps)   util.
=====================================  ==========  ==========  ==========
1.3.1 RTL, frozen outline              +2.0        +15.3       54.0%
mended, eight-entry framer queue       floorplan stopped (core 203.472 x 142.560 um)
mended, five entries, factor 1.245     floorplan stopped (the same core)
mended, five entries, factor 1.216     +9.7        +5.1        54.5%
=====================================  ==========  ==========  ==========

Setup and hold are the finish stage's worst (ps). The last is the release
layout (final DEF digest 7be5f76a). Sign-off's slack check read it at
+8.7 ps setup (the TX output ``tx0_data[12]`` at SS) and +3.1 ps hold (FF,
``m_axis_tready`` to ``m_axis_tdata[24]``). The ECO stage's hold repair
left the host ready paths at +5.1 ps on its own extraction, with
RSZ-0064, since padding them costs their setup at SS (run record r25).

Sign-off in the work build
--------------------------

The full sign-off of the release layout in the work build (commit
8bdf184 with the views rebuilt) failed on three checks, with 24 passing
and 15 of 15 own checks::

    FAIL  bench        16 of 17 items passed
    FAIL  gatesim      22 of 24 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 1 of 11326 registers' next states differ from the RTL: u_tx_clock_gen.div_fall
          note: 1 registers of the final netlist have no partner: u_tx_clock_gen.div_reset_copy

``coverage`` and ``mutants`` could not be judged, since a run failed with no
mutant in. The failing run was ``test=workload +ppm=-300 +skew=3 +seed=2``
in Verilator and at every gate-level start, and it passed in the simulator::

    48023600 BENCH ERROR: link active without deskew alignment or with a lane skew error, STATUS 00000c8f

``STATUS`` 0xc8f is ``ACTIVE`` with the lanes not aligned and the skew error
of the six-block trainings before it. The skew error is cleared by the
alignment, and the alignment point is the first data block after the last
TS2, which can come after the entry into ``ACTIVE``. The bench read
``STATUS`` once, at the first poll that found the link ``ACTIVE``, and on
the mended RTL that read fell in the gap. The wait now gives the alignment
200 cycles from that read before it judges the same two bits (testbench
notes). The run passes in the simulator with the change; its result in
Verilator is in run r34.

The RTL check pairs each register of the final netlist with the RTL.
``div_reset_copy``, the clone of ``core_reset``'s register that the clock
tree stage puts in front of ``div_fall`` (specification, Watched paths),
has no RTL partner, and the check left ``div_fall`` unproved through it, as
in the north and metal configurations of run r32. The equivalence check,
which compares the final netlist with the synthesized one, passed 6 of 6
with the clone. ``div_fall`` is now listed under ``[[retimed]]`` with that
reason, and ``signoff run signoff/buteo_tgx.toml --only rtl`` on the same
layout then passed 6 of 6 in 146 s.

What stays open or unchecked from the development:

* the host ready paths hold the worst hold, +3.1 ps at FF (1.3.1: +13.6 ps);
* the filed input of defect 1 gives a credit limit of 8, at which the grant
  round trip (about 58 cycles) makes the slot wait for credit on either
  RTL, so the test uses a limit of 255;
* the protocol models document assumes ``pick_ready`` low for at most one
  cycle in a row; a cycle model of the framer's count showed two-cycle lows
  before and after the mend, not checked on the RTL;
* the held lane reset case runs on idle blocks, not under traffic as filed;
  both lanes reset together now lock 2,124 cycles after the release
  (1,368 before), since the link leaves ``ACTIVE`` when the resets are
  asserted;
* ``credit_retrain`` cuts a packet only once in its eight retrains, so the
  grant of a cut packet is exercised once; a far end that retrains while
  this end is in ``TS2`` is covered by argument only, since the link
  partner has no ``TS2`` time-out;
* ``skew_episode`` still holds the partner's packets across the lane skew
  retrains, which the mended checker no longer needs;
* the bypass mux of ``u_core_reset_sync`` has a consensus term in 1.3.1 and
  now, and passes the crossings check only because its output feeds
  nothing but its own chain;
* the binding rule's grant window in the interface (4 or 5 cycles after the
  command's last dword) is derived from the RTL and was not simulated;
* ``ID`` keeps the value of 1.3.1.

Run r34
-------

A clean clone of df69c53 with an empty build ran ``make signoff
SIGNOFF_FLAGS="--release --record"``. The layout came out with the final
DEF digest 7be5f76a of the work build, and every hand-off view, the gate
duty table and every own-check log were equal to the work build's. The
sign-off command refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

and the own checks passed 15 of 15. ``signoff run signoff/buteo_tgx.toml
--record`` then ran on the same build::

    PASS  rtl          6 of 6 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  bench        17 of 17 items passed, 3200 s
    PASS  ir           2 of 2 items passed, 3312 s
    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The bench and every gate-level start passed the drift run with the
changed wait, and the RTL check passed with ``div_fall`` listed as
retimed. The mutant check caught 30 of 30 and 18 of 20 in control, with
survivors 91 and 109 as in 1.3.1. Coverage was 98.556% of lines and
97.097% of branches.

With the record committed (cd40c93, pulled into the clone), ``signoff run
signoff/buteo_tgx.toml --release`` on the same build passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buteo_tgx: 30 passed; not applicable: frozen, antenna, levels, faults
