# Buteo-TGX

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester ASIC, one copy beside each port's SerDes. It sends scripted
transport-layer traffic over two 20 Gb/s lanes, checks what comes back, and
is driven by the host over two 32-bit AXI4-Stream ports. It is implemented
flat in ASAP7 at a 1.25 GHz core clock with seven single-port SRAMs, with
source-synchronous DDR lanes on the east edge and the host streams on the
west edge. Release 1.3.5 mends the TX framer, which sent packets that
were picked and not yet started into the lanes while the link was not
`ACTIVE`, on a new layout with the outline, abstract and pins of 1.3. The
north variant of release 1.4 is deferred.

![Layout of release 1.3.5 (final DEF digest 63ab99bd), drawn in run r41](doc/layout.png)

Each release's changes, sign-off runs, targets against the release before
and pictures are in the release notes (`doc/release_notes.rst`).

The block is handed to chip integration as the views in `handoff/` (LEF,
Liberty at SS and FF with the PHY windows, one SDC a mode and corner, the pin table),
with GDS, netlists and SPEF written by `make handoff`. How each is built and
checked, and what integration must know, is in the integration notes
(`doc/integration.rst`).

## Targets of the newest release

Release 1.3.5 is commit cf88131, signed off in run r42, a clean clone of
it that rebuilt the layout with the final DEF digest 63ab99bd of the work
build r41, with every own-check log equal to r41's. Figures are from r42,
at SS unless named.

| target | specification | 1.3.5 |
|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks (lock included), 15 of 15 own checks, with the run's figures recorded (r42); release run (`--release`) on the same build PASS, 30 checks with the record compared 20 of 20 |
| core clock | 800 ps, both modes, every corner | setup +10.9 ps (`scan_in[4]` to `u_tx_framer.in_length_q[6]`; the host ready paths +17.8 ps), hold +17.1 ps (FF, a scan chain path from `u_host_egress.state[2]` into `u_return_checker`); all 39 slack items pass |
| standard-cell power on the workload | at most 17.0 mW | 14.881 mW, total 52.326 mW |
| static IR drop | 3% per rail, of which the block takes 1.5% | 1.37% |
| utilization, SLVT share | 54% of the core, routed, +- 1 point; at most 25% of cells | 54.7%, 9.5% |
| placed cells | about 48,000 | 48,395 synthesized and 55,179 by sign-off's count, of which 637 spares |
| outline, pins, pin order | 1 : 1.4, short edges east and west, die at most 29,900 um2 | die 202.608 x 144.720 um (29,321 um2), 1 : 1.4000; LEF byte for byte that of 1.3, every pin row equal, order check passes |
| clock skew and insertion | 80 ps; 350 ps, 420 ps for `tx_lclk` | `core_clk` 56.3 / 192.8 ps, SRAMs 136.5 to 159.8 ps; `tx_lclk` 4.3 / 240.0 ps, `rx_lclk0` 4.6 / 63.6 ps, `rx_lclk1` 4.3 / 63.3 ps; forwarded clock 76.0 ps behind `tx_lclk` (at most 80) |
| RX capture skew, TX lane skew | 30 ps, 200 ps | RX 3.9 ps (lane 0), 4.3 ps (lane 1); TX 4.9 ps |
| PHY windows per bit | 260 ps RX, 250 ps TX, every bit, both corners | RX setup 49.0 ps, TX setup 17.4, hold 32.8 ps; FF passes |
| hand-off model against the layout | every RX and TX bit on both clock edges and every host port within 2 ps of the flat timing, at SS and FF | 404 of 404 at each, largest 0.76 ps (SS), 0.71 ps (FF) |
| hand-off constraints | read without the sign-off procedures and time as signed off | `func` and `shift` pass at SS and FF |
| scan chains | every flop on a chain of its own domain | 1,169 x 8, 1,165, 128, 340, 340; every chain shifts |
| spare cells | - | 637 in 49 clusters, each placed and tied (spare report) |
| throughput, grant to eligibility | at least 96.9%; at most 6 cycles | 96.970% TX, 96.961% RX, 3 cycles; header-only packets with no idle dword among 1,000 of one slot and about 900 of three |
| packets after a retrain | at most the limit before the far end's first grant (interface, Credits) | exactly the limit after each of seven exits with none to five packets waiting (bench) |
| a grant met by a link exit | not applied; the slot's credit counted again (interface, Credits) | 51 exits right after a grant (partner TS1, lane 0 reset, `link_enable` cleared, the last four after the granted slot's pick): no assertion fails, exactly the limit after each (bench) |
| packets waiting at a link exit | sent whole once the link is `ACTIVE` again, credit spent (interface, Lane initialization and link states) | seven clears of `link_enable` with three 64-dword packets started, `DISABLED` held in four and `WAIT_PHY` in three: after each retrain the second and third packet, the first cut at the exit, then exactly the limit less those two (bench); no packet starts with the link down (assertion `start_needs_active`, every RTL run) |
| lane skew beyond the deskew range | the host is told | link retrains with link events of cause 4, `STATUS` bit 7, and bit 11 until `STATUS` is read (bench) |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 98.573% lines, 97.137% branches; 30 of 30 (100%), 18 of 20 (90%), survivors 91 and 109 as in 1.3.2 |

## Closed and open

Closed:

* 1.1: the standard-cell power goal, and every target of release 1.0 with
  it: function and throughput on the locked 1.0 testbench and reference
  model, timing in both modes at every corner with the clock gate enables,
  the PHY windows, the clock targets, the static drop, the outline, pins and
  utilization, and the hand-off views, which sign-off proves equal.
* 1.1.1: the model check's three host port items, at their cause (run r20;
  integration notes, Timing model).
* 1.2: the counter snapshot, as an ECO on the signed-off database of 1.1.1
  with its own sign-off configuration and the placement, clock tree, pins
  and outline of 1.1.1 frozen (runs r23 and r24, release run r24).
* 1.3: a layout that later changes can reach with metal layers only, with
  637 spare cells in 49 clusters; the hold buffers taken from 5,775 to
  1,528 at their cause; the `core_clk` chains within 0.1% of their mean;
  every target of 1.2 on a new layout with the outline, abstract and pins
  of 1.2 (run r27).
* 1.3.1: `STATUS` bit 11 and the new `ID`, made with spare cells and metal
  layers only on the 1.3 database, signed off with a configuration of its
  own that holds every cell, the clock tree, the pins and every layer above
  M3 (run r29); the GDS differs from 1.3's on M1, V1, M2, V2 and M3 only.

* 1.3.2: six defects of the 1.3.1 RTL mended at their cause, each with a
  test that fails on the 1.3.1 RTL, on a new layout with the outline,
  abstract and pins of 1.3, and every target met (run r34, run record
  r33); the documents made true of the design on fifteen points.
* 1.3.3: the credit of packets waiting in the framer stays spent across a
  retrain, with a test that fails on the 1.3.2 RTL; the dividers' reset copy
  is a register of the RTL, so the RTL check proves `div_fall` with no
  register listed as retimed; the forwarded clock lag trimmed on the routed
  layout; every target met on a new layout with the outline, abstract and
  pins of 1.3 (run r36, run record r35); two statements of the interface
  made true of the design (a slot's gap, the drop after a header error).
* 1.3.4: the grant-to-eligibility assertion judges only grants applied
  with the link `ACTIVE`, with a test that fails on the 1.3.3 RTL; the
  netlist and layout of 1.3.3 kept (synthesis gives the same netlist, the
  flow the same final DEF digest); two statements of the interface made
  true of the design (unbinding after a retrain, grant to eligibility at a
  link exit); signed off in run r38, run record r37.
* 1.3.5: the TX framer starts no packet while the link is not `ACTIVE`, so
  packets picked and not yet started wait through `DISABLED`, `WAIT_PHY`
  and the data slots after any exit and are sent whole after the retrain,
  with tests that fail on the 1.3.4 RTL; every target met on a new layout
  with the outline, abstract and pins of 1.3 (run r42, run record r41).
* 1.4, in part (deferred): the north variant laid out and closed on every
  target but two sign-off items (run r32, run record r30); the GDS merge
  fails with its own message on a bad input (`make merge-fault`).

Open, or not judged:

* the north variant of release 1.4 is deferred and not signed off; at
  commit 3747c66 sign-off failed on `rtl` (`div_fall`) and `electrical`
  (six pins at 0.3298 ns of slew against 0.32), and its margins were below
  the east layout's (release notes, Release 1.4; run record r30). Its rows
  stay in `tb/pending`, with the metal ECO's `rtl` row of run r32;
* the worst setup is +10.9 ps at SS, on a scan input path, and the host
  ready paths (`m_axis_tready` to `u_host_egress`) have +17.8 ps; padding
  these paths for hold at FF costs their setup at SS (r25 record). The
  worst hold is +17.1 ps at FF on a scan chain path (1.3.4: setup +1.2 ps
  on a host ready path, hold +16.9 ps);
* the TX window at SS is 17.4 ps on the setup side against 32.8 ps on the
  hold side, with the forwarded clock 76.0 ps behind `tx_lclk` (1.3.4: 15.3
  and 40.1 ps at 76.4 ps); centring it would need about 8 ps more lag,
  which the 80 ps limit does not leave;
* the RX setup margin at SS is 49.0 ps, against 69.7 ps in 1.3.4, on the
  same scripts; `core_clk` skew is 56.3 ps against 38.0 ps, within the 80 ps
  limit (run record r41);
* `ID` reads `32'h4254_0002` in 1.3.1 to 1.3.5 alike, so software cannot
  tell the mended releases apart by `ID`;
* weaknesses of the credit exit test (run record r35): the number of packets
  waiting at each exit is inferred from the counts on 1.3.2, and the filed
  counts of one waiting packet are not reproduced at the exit itself; only
  lane 0 is reset; no run sends a `WRITE_PATH` during the credit recount,
  so its wait in the decode step is not covered (the one branch that
  coverage lists in the new code); the recount's bound of eight cycles is
  held by an assertion in every run, not measured at the ports;
* weaknesses of the grant exit test (run record r37): each exit is placed
  by its distance from the grant's block on the lane, and whether it falls
  in the cycle after the grant's match was read once with a probe of the
  scheduler, not checked by the bench; `LANE_INIT` and lost lock by bad
  sync headers are not tried; no grant meets an exit inside a stream of
  grants with the slot being picked;
* weaknesses of the enable exit test and the framer's assertion (run record
  r41): the partner cannot see what the lanes carry in `WAIT_PHY`, so the
  run judges the packets after the retrain; in all seven rounds the first
  packet had started, so all three waiting is not reached; one slot only;
  `TX_DWORDS` is not compared around an exit; the case of a packet given
  to the lane in the data slots before this end's first ordered set shows
  only in the RTL assertion, which gate-level runs do not have;
* the rest of a packet cut by a clear of `link_enable` can go out in the
  data blocks of `WAIT_PHY` when `link_enable` is set again before its end
  (interface, Lane initialization and link states); no run looks at those
  blocks;
* the link partner sends grants that it queued before a retrain after it,
  and with `grant_cut_packets` grants a cut packet, which the interface's
  rule for the far end no longer allows; the limit caps them and no run
  checks them (testbench notes);
* weaknesses of the new tests (run record r33): the header-only test uses a
  credit limit of 255, since at the filed limit of 8 the grant round trip
  holds the slot on either RTL; the held lane reset runs on idle blocks;
  the credit retrain test cuts no packet in its eight retrains; a far end that
  retrains while this end is in `TS2` is covered by argument only; the
  binding rule's grant window in the interface is derived from the RTL and
  not simulated; the protocol models document's bound of one cycle for a
  low `pick_ready` was not checked on the RTL;
* the bench does not clear `link_enable` while bit 11 is set (testbench
  notes);
* the wait for an active link now gives the deskew 200 cycles from the
  first read in `ACTIVE` to align and clear a skew error, where it judged
  that read alone (testbench notes, run record r33);
* the spares reach every `core_clk` register within 28.1 um, and the
  control units' registers within 10.8 um at the median; a fix farther than
  about 15 um from a cluster costs more than 40 ps of detour (specification,
  Spare cells);
* in `shift`, OpenSTA passes no clock through a gate whose test enable is
  held at 1, so a chip-level run with the `shift` constraints there leaves
  the gated registers untimed; sign-off times them;
* a clock gate enable that is wider than needed changes no function and is
  seen only in the duty table and the power; no ATPG run measures the
  testability of the enables;
* what sign-off does not judge: DRC outside 63 of the die's 315 windows
  and the stock-rule markers; LVS without device extraction (ASAP7 has no
  LVS deck); the fakeram macros, black boxes with typical timing views only
  (estimates, derated by 10%); glitch power (release notes, Release 1.1);
* a mutant whose equivalence proof is not decided in the time limit counts
  as a survivor, so one run can count one mutant more than another
  (testbench notes);
* the size is about 14% over the estimate of 48,000 cells with the spares
  left out (54,542 of sign-off's 55,179; 1.3 was 12% over, release notes,
  Size against the estimate);
* the model's TX arcs were measured at the slew that the constraints give
  `core_clk` and do not vary with it;
* host access to the checker memories gets one cycle in 33 under full-rate
  traffic of two-dword packets (integration notes, Known limitations).

## Releases

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 65e15f2 | 2026-12-23 | first release: function, timing, PHY windows, hand-off views | run r17 |
| 1.1 | 1b1f72d | 2026-12-23 | 16 clock gates over 4,707 registers; standard cells 21.27 to 14.66 mW; gated clock trees; views rebuilt, LEF and pins unchanged | run r19 |
| 1.1.1 | e284229 | 2026-12-23 | hand-off model corrected at its cause (each gate input timed on its own; the chip applies the block's derates); model check 404 of 404 at SS and FF; only the Liberty views changed, layout of 1.1 | run r21 |
| 1.2 | ebf176d | 2026-12-24 | counter snapshot, registers 13 to 15, as an ECO on the 1.1.1 database: 96 scan registers behind a 17th clock gate, ECO logic in front of 43 released registers, 2,261 buffers downsized in place; LEF and pin rows unchanged, Liberty and SDC rebuilt | runs r23 (2848fba) and r24 (ebf176d) |
| 1.3 | 7402331 | 2026-12-24 | base-layer respin: new layout from the RTL with the snapshot, outline, pins and pin order of 1.2 (LEF unchanged, pin rows equal); 637 spare cells in 49 clusters; hold buffers 5,775 to 1,528; core_clk chains balanced and stitched by leaf; Liberty and GDS rebuilt, SDC one file a mode and corner | run r27 |
| 1.3.1 | 24ab491 | 2026-12-24 | metal-only ECO on the 1.3 database: `STATUS` bit 11 (lane skew error seen) and `ID` 0x4254_0002; eight spares rewired, 20 nets routed or branched on M2 and M3, masks M1, V1, M2, V2, M3; LEF and pin rows unchanged, Liberty and SDC rebuilt | run r29 |
| 1.3.2 | df69c53 | 2026-12-25 | six RTL defects of 1.3.1 mended, with a test each; new layout on the outline, abstract and pins of 1.3; LEF and pin rows unchanged, Liberty and SDC rebuilt; the metal ECO and the north variant leave the build | run r34 |
| 1.3.3 | 4c9b126 | 2026-12-25 | the credit of packets waiting in the framer kept across a retrain, with a test; the dividers' reset copy in the RTL and no register listed as retimed; new layout on the outline, abstract and pins of 1.3 with the forwarded clock lag trimmed routed; LEF and pin rows unchanged, Liberty and SDC rebuilt | run r36 |
| 1.3.4 | 4c1c2d1 | 2026-12-26 | the grant-to-eligibility assertion judges only grants applied with the link `ACTIVE`, with a test; two interface statements; netlist, layout and every view of 1.3.3 | run r38 |
| 1.3.5 | cf88131 | 2026-12-26 | the TX framer starts no packet while the link is not `ACTIVE`, with tests; new layout on the outline, abstract and pins of 1.3; LEF and pin rows unchanged, Liberty and SDC rebuilt | run r42 |
| 1.4 | deferred | - | north variant, a layout of its own with the PHY lanes on the north edge, from the same scripts; at 3747c66 two sign-off items are open | not signed off (run r32) |

The repository holds no release tags. Each release is rebuilt from its
commit in a clean clone. Release 1.0, for example: `git clone` this repository, `git checkout
65e15f2`, and `make signoff` (run r17 took 64 minutes with `-j2`). The
layout, netlists and views of each release are rebuilt byte for byte from
its commit at the layout tool's fixed thread count.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It checks that the
tools are installed, then runs three branches side by side:

* the sign-off command's lock, design, bench and coverage checks
  (`make bench-coverage`, 8 cores);
* its mutant check, in a run of its own (`make mutants`, 15 cores);
* synthesis, the layout through placement, the equivalence proofs of the
  synthesized and placed netlists, early sign-off on the placed layout and
  the floorplan check with its swapped-lanes, outline and wrong-edge
  faults (8 threads).

Every bench build of the sign-off command spends most of its time
compiling one large function of the testbench on a single core, whatever
the core count (26 minutes in run r36, 27 beside a sign-off run in r37),
so the mutant check starts its own build at once in a run of its own.
`make bench-mutants` still runs the four checks in one run. The CI
time of each release is in the release notes.

Other targets:

* `make signoff` rebuilds every stage from a clean checkout to GDS and runs
  the full sign-off and the project's own checks. `SIGNOFF_FLAGS=--record`
  writes the run's figures to `runs/signoff.csv`.
* `make flow-final` builds the layout to GDS (clock tree, routing, ECO and
  finish stages after placement). `make handoff-views` rebuilds the text
  views of `handoff/` into `build/handoff/views`, and `make handoff` adds
  GDS, netlists and SPEF in `build/handoff`. After a change to the layout,
  `make handoff-update` copies the rebuilt views over the committed ones.
* `make own-checks` runs the project's own checks on the final layout:
  floorplan, SLVT share, clock report, scan shift, four-state reset, PHY
  margins at both corners, pin order, model check at both corners, the
  constraints check for both modes at both corners, and the spare report.
* `make picture` draws the routed layout with the spare cells marked
  (`doc/layout.png`).
* `make merge-fault` shows the GDS merge failing, with its own message and
  a non-zero status, on a DEF with the design renamed, one with an unknown
  cell and a missing DEF.
* `make model` runs the two protocol models (needs the Debian package rumur,
  which the target installs).
* `make synth`, `make flow-place`, `make equivalence`, `make early`,
  `make floorplan-check` run single steps, and `make unit-counts` counts the
  synthesized cells by unit.
* `make model-diagnosis` reports the hand-off model's host items arc by
  arc in the layout tool and in OpenSTA at both corners (run r20).
* `make own-faults` shows each own check failing on its bad input (after
  `make flow-final`), among them a clock gate held closed and an SRAM clock
  buffer cut for the clock report (`make clock-gate-fault`), and a spare
  input taken onto a logic net and a spare missing for the spare report
  (`make spare-faults`).
* `make gate-duty` measures the enable duty of every clock gate on the
  workload run of the RTL and writes the table that the specification
  includes (`doc/gate_duty.rst`, compared by sign-off).

Files kept in the tree that the head's make and CI no longer run, since the
function they patched is now part of the RTL and the north variant is
deferred, run at commit a3991ba:

* the metal ECO of release 1.3.1 (`eco/`, `flow/metal_*.tcl`,
  `signoff/buteo_tgx_metal.toml`, `scripts/metal_kept.py`,
  `scripts/metal_splice.py`, `scripts/gds_layers.py`): `make metal-layout`,
  `make metal-views`, `make metal-masks`, `make metal-picture`;
* the north variant of release 1.4 (`flow/settings_north.tcl`,
  `signoff/buteo_tgx_north.toml`, `handoff/north/`): `make VARIANT=north
  flow-final` and the other layout targets with `VARIANT=north`. At the head
  `VARIANT=north` still selects its settings, on the mended RTL, for which
  its frozen core was not sized.

The project needs these tools on the machine:

* `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. `tb/pending` lists the open items (sign-off keeps one list,
  which is locked); its rows name the north variant and the metal ECO,
  which the head does not sign off. The locked list's row `buteo_tgx:rtl`
  is left out, because the RTL check passes and sign-off fails a row under
  which nothing fails.
* the synthesis, layout, simulation and equivalence tools, with their versions
  and the step each runs, in `tools/README.rst`.
* OpenROAD (pictures, the floorplan check), KLayout (GDS merge), Verilator,
  Yosys and OpenSTA (run by the sign-off command), and the ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/` | the top-level testbench, the link partner model, the reference model and the protocol models |
| `constraints/` | constraints by mode (`func.sdc`, `shift.sdc`) and the flow copy |
| `flow/` | the layout stages: floorplan, power grid, placement, spare cells, scan, clock tree, routing, ECO, finish and hand-off views |
| `scripts/` | the project's own checks, the hand-off view writers and the layout picture |
| `handoff/` | the committed hand-off views: LEF, Liberty at SS and FF, SDC for each mode and corner, pin table (generated, see the integration notes); those of the north variant in `handoff/north/` |
| `signoff/` | the sign-off configuration of the block and the locked limits; those of the metal ECO 1.3.1 and the north variant 1.4, which run at commit a3991ba |
| `doc/` | specification, interface, integration notes, design review, testbench and model notes, release notes |
| `eco/` | release 1.3.1: the RTL and bench patches (now part of `rtl/`, `tb/` and `model/`), the connections list of the metal ECO, its make include and its committed hand-off views, which run at commit a3991ba |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
