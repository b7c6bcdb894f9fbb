Buteo-TGX design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
Findings R1 to R13 come from the review of the plan. S1 to S4 come from the
review of the changes that those fixes made to the architecture. Every fix is
now part of the specification. G1 to G5 come from the review of the clock
gating plan of release 1.1 (specification, Power plan), made by one reviewer
with no part in it before the gates were written into the RTL. E1 to E5 come
from the review of the snapshot ECO of release 1.2 (specification, Release
1.2), made by one reviewer with no part in it, given the requirements, the
specification and the ECO plan, before the change was written into the
RTL. P1 to P4 come from the review of the base-layer respin of release 1.3
(specification, Release 1.3: base-layer respin), made by one reviewer with
no part in it, given the requirements, the specification and the respin's
plan, before the layout work. M1 and M2 come from the review of the metal
ECO of release 1.3.1 (specification, Release 1.3.1: metal-only ECO), made
by one reviewer with no part in it, given the requirements, the
specification and the plan, with the connections list and a trial route in
a scratch folder, before the ECO stage was committed. It found no fault in
function, reset, scan or timing. N1 to N3 come from the review of the north
variant of release 1.4 (specification, Release 1.4: north variant), made by
one reviewer with no part in it, given the requirements, the specification
and the plan, with the first placed and routed trial of the variant, before
its closure.

Each row names the testbench run (``test=NAME``) or the later run that
covers it. The status says whether that run has been made and passed; the
later-stage runs (clock tree, routing, gate simulation) have not been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 16 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - 256-byte packets on HopID 9 back to back. Header B is read in cycle 65, but packet A's state can be written back in cycle 66 at the earliest, so B starts from stale state, all 64 of its payload dwords are flagged and 256 bytes go uncounted.
     - high
     - The packet in progress is held in registers. Each header's HopID is compared with it and with a one-entry write-back buffer, and a match is forwarded. The write-back takes a cycle with no header read.
     - ``test=back_to_back``
     - bench passes
   * - R2
     - 2-dword packets give 16 headers per 33 cycles, and each 128-bit trace entry is 4 egress dwords, so draining needs 64 dwords per 33 cycles against 33. After about 1,056 cycles the checker returns to a bank that is still being read.
     - medium
     - The checker fills only a free bank. A header that finds none is not logged and is counted in ``TRACE_OVERFLOW``.
     - ``test=trace``
     - bench passes
   * - R3
     - With a registered ``m_axis_tready``, the beat on the pins when ready falls is dropped and the next beat is sent twice.
     - medium
     - ``m_axis_tready`` drives the load enables of the egress output registers directly. About 40 registers are placed around the pin with a 150 ps budget.
     - ``test=backpressure``, placed timing at SS, trial netlist
     - bench passes; placed timing not yet run
   * - R4
     - A far end 300 ppm fast sends 32.0096 dwords per 33 cycles. A merge with a fixed gap of 1 in 33 gains a dword every 3,440 cycles and overflows after about 27,500. A loop-back partner never shows it.
     - medium
     - Every RX unit after the elastic buffers is driven by the valid flag and takes a dword every cycle. The partner model can send a full-rate stream on its fast clock.
     - ``test=fast_partner``
     - bench passes
   * - R5
     - 650 ps of logic in the pick loop misses by about 50 ps at SS after a scan flop's clock-to-q (95 ps) and setup (30 ps), 24 ps of uncertainty, derate and clock OCV. Gating the slot registers costs another 40 to 120 ps.
     - high
     - About 560 ps of logic with RVT scan flops, 600 ps with LVT. Slot registers are never gated, and the specification lists what is computed a cycle ahead.
     - placed timing at SS, trial netlist, with the SLVT share from the same run
     - placed at SS, trial netlist
   * - R6
     - Upright SRAMs pin out along one long side. Two 84 um macros facing each other need 168 um of core height, and descriptors overlapped trace 0 by 36 um.
     - high
     - A placement table with x ranges in which no two 84 um macros, and no 84 um macro and a macro on the opposite edge, share a range. 8 um pin channels, 2 um halos and named bands.
     - floorplan check in CI, layout picture
     - floorplan check passes on the routed layout (r11)
   * - R7
     - A ``tx_lclk`` divider 250 um from the ``core_clk`` pin gets about 300 ps of core tree before its own clock-to-q, mux and tree, 485 to 535 ps against 420 ps.
     - high
     - ``tx_clock_gen`` sits beside the pin with its dividers on the root, and two matched trunks run east (about 345 ps). Hold on ``core_clk`` to ``tx_lclk`` paths carries the offset.
     - clock tree skew script after every tree run
     - met in r11: ``tx_lclk`` insertion 246.5 ps and skew 5.1 ps at SS, ``tx_lclk_q`` 78.8 ps behind it at the lane muxes
   * - R8
     - A hand-built ``core_clk`` trunk feeding about 70 clock gates leaves the gated branches unbalanced, above 80 ps of skew. An ICG whose test enable is held at 1 passes no edge in the timer, so gated registers go untimed in shift.
     - medium
     - The tree builder builds ``core_clk`` from the pin with M5 wire estimates and bounded skew. The flow's constraints leave ``scan_en`` and ``test_mode`` free, and the sign-off modes set them.
     - clock tree skew script after every tree run, shift-mode hold at sign-off
     - met in r11: ``core_clk`` skew 23.8 ps, insertion 157.0 ps at SS, shift hold passes. The design has no clock gates, and the flow holds ``test_mode`` low, since a free ``test_mode`` gave ``tx_lclk_q`` a false early latency
   * - R9
     - Cell area grows 8 to 24% from the scan netlist to the routed layout on this kit, and the 678 SRAM inputs need about 3,400 hold buffers. A core sized from synthesis area lands at 56 to 60% after the outline is frozen.
     - medium
     - The core is sized from the trial synthesis area times a stated growth factor (1.15 first), corrected at the first routed run before the freeze.
     - utilization script at every routed run
     - growth 1.245 measured at r06 (55.1% routed); outline frozen from it, 53.8% in r11
   * - R10
     - ``core_rst_n`` falls 300 ps before edge k. The registered ``s_axis_tready`` stays high through edge k, so the host counts a dword that the reset then drops. ``m_axis_tvalid`` offers a beat from a block in reset.
     - medium
     - Both handshakes pass through an AND gate at the port with the core reset. The final form is S2.
     - ``test=core_reset``
     - bench passes
   * - R11
     - The PHY stops ``rx_lclk0`` and holds ``rx0_rst_n``. Synchronous resets do nothing without a clock, and a release on the first edge after restart leaves the write pointer at its old value, so the core reads stale words. The raw pin to about 300 flops also fails the crossing check.
     - medium
     - A ``reset_sync`` per lane clock asserts at once and releases after two edges. The lane reset pins are constrained as asynchronous and listed as reset crossings.
     - ``test=lane_reset +lane=0`` and ``+lane=1``
     - bench passes
   * - R12
     - Gate simulation starts the memories random or all ones. Four 64-byte packets on HopID 3 then read back 255 bytes and 0xFFFFFFFF errors instead of 256 and 0.
     - medium
     - After each core reset a 256-cycle sweep writes zero to the counters and the path configuration, and host accesses to them wait for it.
     - sign-off gate simulation, ``test=core_reset``
     - bench passes; gate simulation not yet run
   * - R13
     - The testbench may not look inside, and RX pin-to-checker latency varies by up to 8 cycles, so grant-to-eligibility cannot be measured at the ports against the 6-cycle limit.
     - medium
     - Egress events carry the timestamp at which a grant entered the checker and that of the slot's next pick. The testbench takes the difference with one slot active, and an RTL assertion checks every grant.
     - ``test=workload`` (``FIGURE grant_to_eligible_cycles``), ``test=credit``
     - bench passes (3 cycles)
   * - S1
     - A 2-dword packet on HopID 1 is followed by header-only packets on HopIDs 2 and 3 in consecutive cycles. If those headers read and write back their entries, HopID 2's write-back finds HopID 1's still in the one-entry buffer, since every cycle since was a header read, and one is lost.
     - medium
     - Header-only data packets and grants neither read nor write the expected or counter memories, so every packet with payload leaves a free cycle for the write-back before it.
     - ``test=back_to_back``
     - bench passes
   * - S2
     - The R10 gate used the synchronizer's asynchronous assertion, which also fed every synchronous reset. ``core_rst_n`` falling 50 ps before an edge resets near flops at that edge and far ones a cycle later, and drops ``s_axis_tready`` at an arbitrary time inside the host's window, so host and block can disagree on a dword. The gate arc also needed an exception.
     - high
     - Two ``core_clk`` flops after the synchronizer make the assertion synchronous. The last one, ``core_reset``, drives every synchronous reset and both gates, which are timed as ordinary paths. Handshakes are low after edge 2 and registers reset at edge 3.
     - ``test=core_reset``, four-state reset check, sign-off timing in ``func``
     - bench passes; four-state check and sign-off timing not yet run
   * - S3
     - Slot 5, bound to HopID 9 with credit 2 of 8, is rebound to HopID 12 while a grant for HopID 9 is in cycle 2 of the pipeline. The grant lands on HopID 12, which then sends packets the far end has no buffer for.
     - medium
     - A slot may change its HopID only when it is stopped, its credit is back at its limit and no grant for it is in the pipeline. Otherwise ``WRITE_PATH`` is ``REFUSED``.
     - ``test=credit``, grant pipeline model
     - bench passes
   * - S4
     - The host writes the expected entry of HopID 9 while a 64-dword packet of HopID 9 is in progress. The packet's write-back then overwrites the host's entry with the old sequence and seed, and every later packet is flagged.
     - medium
     - A host write of the expected entry whose HopID matches the packet in progress or the write-back buffer cancels that write-back's sequence and seed part. The counters are still written, and the next header uses the host's entry.
     - ``test=credit``
     - bench passes

Findings on the signed-off layout
---------------------------------

Reading the r11 hand-off as a chip integrator would gave findings C1 to C9.
C6 came from the bench written for C3, and C10 from the first clean-clone
sign-off after the fixes (r15). Each was fixed at its cause, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 16 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The locked size limit of 96,000 cells read as a plan of twice the specification's 48,000, and stood as a pending row.
     - low
     - The locked limits now state that 96,000 is the size check's ceiling, set at twice the estimate. The pending row is gone, and the README and the specification give the size against the estimate with a count by unit.
     - sign-off size check, run r16
     - passes
   * - C2
     - The specification asks for an outline of 1 : 1.4 with the short edges east and west. The aspect was applied to the core, so the die, which is the outline the chip sees, came out at 1 : 1.383 (203.148 x 146.880 um).
     - medium
     - The aspect applies to the die. The core is 65 steps of 2.16 um tall (the M2 and M4 track patterns repeat at that step), its margins 2.16 um north and south and 1.08 um east and west: die 202.608 x 144.720 um (1 : 1.4000, 29,321 um2 against the 29,900 um2 goal). The floorplan check holds the die aspect within 0.5% and the routed utilization within one point of 54%.
     - floorplan check (own check and CI), its outline and utilization faults, sign-off goal ``die_area_um2``, runs r12 and r16
     - passes
   * - C3
     - Lane-to-lane skew beyond the deskew range overflowed the early lane's FIFO. The link stayed ``ACTIVE`` with no RX data, only ``STATUS`` showed it, and the merge went on delivering pairs out of step.
     - high
     - A deskew overflow in ``TS2`` or ``ACTIVE`` sends the trainer to ``TS1`` with a link event of cause 4, so training restarts while the skew persists. ``STATUS`` bit 7 (lane skew error) is held until the next alignment or until ``link_enable`` is cleared. Link events give their cause in byte c.
     - ``test=workload +ppm=-300 +skew=3 +seed=2`` (4, 5 and 6 blocks, then 3 again), ``test=lane_reset``
     - bench passes
   * - C4
     - The lane skew run checked only what the link did at 3 blocks. At 4 blocks the partner's skew is just under 4 blocks in time and the FIFO absorbs it at the bench's phases, so a 4-block case alone cannot show the overflow.
     - low
     - The interface states that 3 blocks are always absorbed, 5 or more always overflow, and at 4 the phase decides. The run reads the outcome at 4 blocks and checks it against the model, and checks the overflow at 5 and 6.
     - ``test=workload +ppm=-300 +skew=3 +seed=2``
     - bench passes
   * - C5
     - Mutants 12 (lane 0 elastic buffer write pointer loaded with 2 on a flush) and 29 (a bit of the descriptor fetch arbiter's round-robin mask) survived with reasons instead of tests.
     - medium
     - The specification and interface now state the fetch order (each waiting slot within ``N_SLOTS`` - 1 fetches of others) and that two lanes released together lock together. The descriptors and lane reset runs check both at the ports. Mutant 91 is argued equivalent in the testbench notes.
     - sign-off mutant check, run r16
     - passes (30 of 30, 19 of 20)
   * - C6
     - When the link left ``ACTIVE``, the TX framer could take a packet off its queue and load its header in the last data slot before the first ordered set, which then cleared the register. The packet was lost with no dword sent and its sequence number spent, against the rule that a picked packet that has not started is sent whole.
     - high
     - The framer marks a header that the lane has not taken yet, and starts a packet only while the link is ``ACTIVE``. After an exit it takes no entry off its queue, and a marked header stays in its output register while the lane is given idle dwords in its place, through the data slots before the first ordered set and through ``DISABLED`` and ``WAIT_PHY``, which send no ordered sets; an ordered-set slot leaves it in place too. Such packets go out whole after the retrain, and the assertion ``start_needs_active`` watches every run.
     - ``test=lane_reset +lane=1`` (failed before the fix); ``test=lane_reset +lane=0 +then=enable_exit`` and ``test=descriptors +then=grant_exit``
     - bench passes
   * - C7
     - ``.ci/run`` and the Makefile named the synthesis, layout and equivalence tools outside ``tools/``.
     - low
     - The installed-tool check is ``make tools-check`` in ``tools/``, and the equivalence step is ``make equivalence``.
     - CI
     - passes
   * - C8
     - The sign-off records gave slack figures but no paths.
     - low
     - ``scripts/worst_paths.py`` lists the five worst setup paths of ``func`` at SS, the five worst hold paths at FF and the worst scheduler path from a sign-off run, and ``scripts/path_report.tcl`` reports one path from its database and parasitics.
     - run r16 record
     - recorded
   * - C9
     - CI took about 30 minutes against an aim of 20.
     - low
     - The mutant check runs in a sign-off run of its own, beside the bench and coverage run, the layout branch and the ECO bench, so that its bench build no longer waits for theirs.
     - clean-clone CI run, README
     - see README
   * - C10
     - In r15 the own clock report read the forwarded clock 80.1 ps behind ``tx_lclk`` at SS, against 80 ps. The trunk matching inserted six whole delay steps of about 19 ps without measuring the last, and routing added 3.4 ps.
     - medium
     - The matching measures after every step, stops within 5 ps of the 70 ps lag and takes an SLVT buffer for a last gap under 15 ps (77.2 ps in r16).
     - clock report (own check), PHY margin report, run r16
     - passes
   * - G1
     - The core tree was built with ``-clk_nets core_clk``, and the tree builder leaves nets behind gates as they are unless they are named. Each ``ICGx1`` would drive its whole group, 128 clock pins or 57 fF against its 46 fF limit, with about 1.1 ns of slew at the registers.
     - high
     - The tree stage names the output net of every gate. Named in the same call as ``core_clk``, the gated trees came out unbalanced (236 ps of skew at SS at the tree stage, with 70 gates), so they are built first and the core tree then balances each gate by the latency behind it (55 ps).
     - clock report (own check) with the sinks behind every gate, sign-off ``clocks`` and ``electrical``
     - passes in r19: 16 gates, every sink timed, ``core_clk`` skew 46.2 ps
   * - G2
     - With the test enable tied to ``test_mode``, every gate passes every capture edge, so no scan pattern can see a gate enable stuck at 0, which stops its group in the field.
     - medium
     - Every gate takes ``scan_en`` as its test enable. It passes the clock in shift, and in capture the registers load on the functional enable.
     - scan shift simulation through every chain (own check). The design has no ATPG run, so the testability of the enables is not measured.
     - scan shift passes in r19
   * - G3
     - Nothing checked that an enable covers every write of its group. A too-narrow enable is seen only if the testbench reads the lost value, and a too-wide one has no functional effect.
     - medium
     - Where a gate's enable is not the group's load condition itself, an assertion checks that the load condition, with its resets, implies the enable. A too-wide enable still shows only in the duty table and the power. The proposed equivalence run of the gated RTL against the 1.0 RTL, and a duty check against the registers' change rate, were not made.
     - the 12 testbench runs, with the assertions
     - bench passes
   * - G4
     - The plan gated the block sync ``block_data`` on a block being cut, but the RTL loads it on every word, so the gate would have dropped three loads in four and the lane reset.
     - low
     - The group stays ungated, since its duty on its own load condition is about 0.5 and the saving would be small. It is listed with the ungated registers.
     - specification, Power plan
     - plan changed
   * - G5
     - The Clocks section said that the layout flow leaves ``test_mode`` free so that clock gates pass the clock, while the flow constraints hold it low since R8.
     - low
     - The flow holds ``test_mode`` low, and ``scan_en``, the gates' test enable, stays free. The Clocks section and the comment in the flow constraints say so.
     - sign-off ``shift`` mode at both corners
     - passes in r19
   * - E1
     - The plan copied the fan-in cones of the registers' D pins. With no load mux, the snapshot strobe reaches only the new clock gate's enable, which a D-cone walk never reaches, so the registers would never load (or load every cycle) and nothing before sign-off would show it.
     - high
     - The gate enable is an output of the ECO's own logic, beside the register data and the changed next states, and the layout netlist of the ECO is proved equal to the patched RTL by the equivalence checker before it is routed.
     - the ECO stage's equivalence run; ``test=snapshot`` on the ECO netlist in sign-off
     - passes in r23 (ECO netlist proved equal before routing; sign-off equiv, rtl, gatesim)
   * - E2
     - Cone leaves were taken at the named register's own pin. ``core_reset``'s flop drives one buffer, so 97 new loads (30 to 43 fF of pins alone against its 46 fF limit) would land there, slow every reset path, and no repair was planned on released nets.
     - high
     - Inputs of the new logic join the branch of the signal's buffer tree nearest to the new cell. Slew, capacitance and fanout are repaired on every net whose loads changed, and every path through a changed net is timed again after routing.
     - sign-off ``electrical`` and ``slack`` on the ECO layout
     - passes in r23 (electrical 13 of 13, slack 39 of 39)
   * - E3
     - Copying whole cones of ``response_word[1]`` and ``status`` from the new netlist would delete and rebuild about 530 routed and repaired cells (53 um2), including the SRAM read data paths, against a read mux estimated at 12 um2.
     - high
     - The released logic stays. Each changed register gets a mux between its released D logic and its new value, synthesized from the ECO's logic, and no released cell is removed. Sign-off proves the result equal to the whole patched netlist.
     - sign-off ``equiv`` and ``rtl`` on the ECO layout
     - passes in r23 (equiv 6 of 6, rtl 6 of 6; no released cell removed)
   * - E4
     - The area plan recovered 50 of 57 um2 and still ended above its own 54.95% target, left out hold buffers (about 10 um2 at one ``BUFx4`` a counter path), and named a recovery pool (``BUFx12f`` off the clock tree) that has 4 cells.
     - medium
     - The area table counts hold buffers. The target is at most 54.98% with the band unchanged, and the pool is measured on the released layout: mainly 1,847 ``BUFx4`` hold buffers, 54 um2 as ``BUFx2``, resized only where their paths keep margin.
     - floorplan check on the ECO layout (own check)
     - passes in r23 (54.955%, floorplan check)
   * - E5
     - A snapshot as ``CONTROL`` bit 6 is a read-modify-write: a host that writes 0x40 to take a snapshot clears ``link_enable`` and ``tx_enable``, stops the link and cuts a packet, and a core reset between the read and the write restores stale bits.
     - medium
     - The snapshot is a write to register 13, which changes no other register. Writes to 14 and 15 complete with ``REFUSED``.
     - ``test=snapshot``
     - passes in r23 (bench 17 of 17 with test=snapshot)
   * - P1
     - On the head's layout under the 1.2 flow, ``core_reset`` to ``u_tx_clock_gen.div_fall`` failed setup by 32.6 ps at SS: a half-cycle path from a register clocked at 260.8 ps to a falling-edge flop clocked from the root at 34.1 ps, with 86 ps of reset buffering and a NOR, and no part of the plan touched it.
     - high
     - The path is named in the plan as watched and reported in the run record. The RTL keeps the reset of ``div_fall`` (the function of 1.2 is carried unchanged); if sign-off finds it failing, it is mended in the layout's ECO stage.
     - sign-off slack at SS; the run record
     - passes in r26 (sign-off slack 39 of 39; the path no longer among the misses)
   * - P2
     - Scan hold buffers were only swapped for hold cells. On the head's layout 4,377 of 10,978 scan hops joined flops on different leaf nets, and they carried 2,533 of the 2,627 shift hold buffers (96%), because the chains are cut by location before the tree exists.
     - medium
     - After the tree is built, each ``core_clk`` chain keeps its flops and is stitched again leaf net by leaf net (specification, Release 1.3, Scan), before hold repair.
     - hold buffers by class in the run record; sign-off hold in shift at FF; the scan shift simulation
     - passes in r26 (hops between leaf nets 4,165 to 585, scan-only hold cells 536 against 2,426; shift hold and the scan shift simulation pass)
   * - P3
     - The pitch assumed an x2 driver on both legs and no gate delay. A ``NOR2x1`` qualifier 30 um away on a net driven by an ``AO32x1`` costs 75 to 85 ps at SS, against the 40 ps budget, which held only to about 11 um; in a control tile at x 91 to 121, y 32 to 62 a register at (91.4, 62.0) stays 29.5 um from any site.
     - medium
     - The budget is restated as a tenth of the cycle (80 ps), which the 30 um pitch meets with x1 gates, and control tiles keep the second cluster for about 15 um. The spare report gives the farthest register from a cluster in each unit.
     - the spare report on the final layout
     - passes in r26 (spare report; farthest control-unit register 27.3 um from a cluster, median 9.4 to 10.3 um)
   * - P4
     - The cluster table adds up to 13 cells, not 14. The plan's rules give 49 clusters (637 cells, 72 um2) on the head's placement, not about 45. The spares were LVT, while 78% of the logic and 96% of the registers are RVT.
     - low
     - The counts are corrected, the spares are RVT, and the spare report checks every cell that the placement created rather than a count of its own.
     - the spare report on the final layout
     - passes in r26 (spare report: 49 clusters, 637 RVT cells, each placed, tied and untouched)
   * - M1
     - The plan holds M4 to M9 and V3 to V8, but the GDS comparison failed only on base layers: a GDS with one M4 shape of the top cell moved listed 40/0 as changed, printed that the base layers were unchanged and passed.
     - medium
     - The comparison holds every base layer and every metal and via layer above M3, and fails on any change there. A fault case with one M4 shape moved must fail, beside the cases with an active shape and a cell moved.
     - ``make mask-faults``; the comparison of the 1.3 and 1.3.1 GDS in the run record
     - passes in r29 (the M4 fault fails on 40/0; 1.3.1 changes M1, V1, M2, V2 and M3 only)
   * - M2
     - The reach figures in the plan's spare table did not match the route: the reset branch starts 19.1 um from the NOR2, not 13.7, the select branch about 17 um from the AOI22, not 10, and the bit 0 spares stand about 10.8 um from their register, not 9.1.
     - low
     - The table gives, for each taken spare, the distance to the register it feeds and to the via from which the router branches, as the route stage reports them.
     - the plan in the specification and the run record
     - corrected in the plan before the release commit (figures of r28's route, equal in r29)
   * - N1
     - The test pins sit together at the east end of the south edge, while each ``core_clk`` chain was still cut into a full-height stripe and could end at the north edge. Chain 2 ended at ``u_tx0_lane.pair_word[23]`` (40.9, 198.7 um), 283 um from ``scan_out[2]``; with the 520 ps that the port budget takes in ``func``, the path missed by 18.0 ps at SS after the finish stage (-83.6 ps after the tree).
     - high
     - Each ``core_clk`` chain runs north through one half of its stripe and back through the other, and the leaf-by-leaf order after the tree does the same, so that both ends are at the south edge. A chain starts on neither a root-clocked nor a pin register. The test pins stay at the east end of the south edge.
     - sign-off slack in ``func`` at SS; the scan shift simulation
     - passes in r32 (worst ``func`` setup at SS +13.0 ps on a host ready path; every chain shifts)
   * - N2
     - The plan said the spare clusters were those of 1.3, but three tile columns are 82 to 87% keep-out, and the rule of 1.3 (a fifth of the tile in rows) left 10 tiles without a cluster: 39 clusters and 507 cells, and 13 ``core_clk`` registers more than 30 um from any cluster.
     - medium
     - The north variant takes a cluster in every tile with a tenth of its area in rows, so those clusters stand in the free rows beside the pin channels; the plan states the count (55 clusters, 715 cells).
     - the spare report on the final layout
     - passes in r32 (55 clusters, 715 cells, each placed, tied and untouched)
   * - N3
     - Stacked macros left one free row between their halos (y 99.09 to 99.36 between the descriptors and the path config, and the same in the east column). The placer put 38 cells there, among them a repeater of the failing ``scan_out[2]`` path.
     - low
     - Keep-outs of stacked macros closer than three rows are joined into one.
     - the floorplan check (keep-outs) on the final layout
     - passes in r32
