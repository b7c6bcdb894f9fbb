# Buteo-TGX

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester ASIC, one copy beside each port's SerDes. It sends scripted
transport-layer traffic over two 20 Gb/s lanes, checks what comes back, and
is driven by the host over two 32-bit AXI4-Stream ports. It is implemented
flat in ASAP7 at a 1.25 GHz core clock with seven single-port SRAMs, with
source-synchronous DDR lanes on the east edge and the host streams on the
west edge.

![ECO layout of release 1.3.1, run r29](doc/layout_metal.png)

![Routed layout of release 1.3, run r27](doc/layout.png)

![ECO layout of release 1.2, run r23](doc/layout_eco.png)

The first picture is the layout of release 1.3.1 (run r29, the same DEF
digest as the trial of r28), made by `make metal-picture`: the wires of the
ECO's 20 nets in yellow and the eight spare cells it took in red, beside the
629 spares left in cyan. The second is the routed layout of release 1.3 (run r27; r25's
trial t5 and r26 gave the same DEF digest), made by `make picture`: SRAMs in green,
M7 straps in red, the 637 spare cells in cyan (49 clusters of 13), and every
pin as a bar outside the die edge, coloured by group (host ingress blue,
host egress green, `core_clk` and `core_rst_n` red, TX lanes orange, PHY
status and sideband white, RX lanes magenta, test pins yellow).

**Release 1.3.1 is commit 24ab491.** It changes two registers of the
host port with metal layers only, on the database of release 1.3: `STATUS`
bit 11 holds a lane skew error until the host reads `STATUS`, and `ID`
reads `32'h4254_0002` (interface specification, Lane skew error seen and
Identification). Eight spare cells of 1.3 were rewired, no cell was added,
removed, resized or moved, and only M1, V1, M2, V2 and M3 differ from the
1.3 GDS, so the chip orders those five masks again (integration notes,
Release 1.3.1). The plan, its review and the run are in the specification
(Release 1.3.1: metal-only ECO), the design review (M1 and M2) and
`runs/r28_metal.rst`. The RTL, testbench and model of the head stay those
of 1.3, and the change lives in `eco/` as patches applied to a copy. In a
clean clone of it, `make -j2 signoff SIGNOFF_FLAGS=--record` (run r29)
rebuilt release 1.3 with its DEF digest unchanged, made the ECO, and ended
in `SIGNOFF PASS` for both configurations (28 checks for 1.3, whose lock
check found no lock folder beside the clone when it started and passed on
its own afterwards, and 30 for the ECO), with all 15 own checks and the
ECO's own checks passing and exit 0, in 132 minutes, with the CI run
beside it for 20 of them;
`signoff run signoff/buteo_tgx_metal.toml --release` then passed on the
same build (SIGNOFF PASS, 31 checks with the record, 44 minutes).

**Release 1.3 is commit 7402331.** It is the base-layer respin of
release 1.2: a new layout from the RTL, which now holds the counter
snapshot, with the outline, pins and pin order of 1.2 (the abstract is byte
for byte that of 1.2 and every row of the pin table is equal), ready for
later changes made with metal layers only. It adds 637 spare cells in 49
clusters (gates, a scan register and a tie cell each), and takes the hold
buffers from 5,775 to 1,528 at their cause: the SRAM hold was counted twice,
the kit's hold cells were barred, the SRAM clock pins were the latest sinks,
and scan hops crossed leaf nets (specification, Release 1.3: base-layer
respin; design review P1 to P4; `runs/r25_respin.rst`). In a clean clone of
it, `make -j2 signoff SIGNOFF_FLAGS=--record` (run r27) rebuilt every stage
from an empty build, ended in `SIGNOFF PASS` (29 checks) with
all 15 own checks passing and exit 0, in 55 minutes;
`signoff run signoff/buteo_tgx.toml --release` then passed on the same
build (SIGNOFF PASS, 30 checks, 45 minutes, with the CI run beside it). Release 1.2 is rebuilt from its commit, as the earlier
releases are (Releases, below).

**Release 1.2 is commit ebf176d.** It adds the counter snapshot of the
interface (a write to register 13 copies `TIMESTAMP`, `RX_DWORDS` and
`TX_DWORDS` in one cycle into registers 13 to 15) as an ECO on the signed-off
database of release 1.1.1, whose RTL, testbench, model and scripts stay as
they are. In the second picture (run r23, made then by `make eco-picture`)
the 359 added cells are white and the 2,261 hold and repair buffers resized
in place to keep the utilization in its band are blue. In a
clean clone of it, on a machine whose build folders had all been lost,
`make -j2 signoff SIGNOFF_FLAGS=--record` (run r24) rebuilt release 1.1.1
with its DEF digest unchanged, made the ECO on it with the same DEF digest
as the earlier run r23 (commit 2848fba, the same design files), and ended
in `SIGNOFF PASS` for both configurations (29 and 30 checks), with all
fourteen own checks passing on each and exit 0. `signoff run
signoff/buteo_tgx_eco.toml --release` then passed on the same build
(SIGNOFF PASS, 31 checks). The second picture is that ECO layout. The ECO kept every
port, pin, the pin order, the outline, the placement of every released cell
and the clock tree (sign-off's `frozen`, 0 changes), and its abstract and
pin rows equal those of 1.1.1. The ECO's plan, review and run are in the
specification (Release 1.2), the design review (E1 to E5) and
`runs/r22_eco.rst`; the 1.2 views were in the ECO's view folder of that commit (integration
notes, Release 1.2).

**Release 1.1.1 is commit e284229.** It keeps the layout, function, outline
and pins of release 1.1 and corrects the hand-off timing model: the model is
now written with each input of a gate timed on its own, as sign-off times
the block, and the chip applies the block's derates to it (integration
notes, Timing model; diagnosis in run r20). In a clean clone of it,
`make signoff SIGNOFF_FLAGS=--record` (run r21) rebuilt every stage and the
hand-off views from the committed files, ended in `SIGNOFF PASS` with every
check passed in both modes at the SS, TT and FF corners and the committed
views proved equal to the rebuilt ones, passed all fourteen of the
project's own checks and exited 0. `signoff run signoff/buteo_tgx.toml --release` then passed on the
same build (SIGNOFF PASS, 30 checks).

Release 1.1 (commit 1b1f72d, run r19) added 16 clock gates over 4,707
registers to release 1.0 and took the standard cells from 21.27 mW to
14.66 mW on the workload; its model check failed on three host port items,
which 1.1.1 closes.
What sign-off states it did not judge is listed under the table.

The block is handed to chip integration as the views in `handoff/` (LEF,
Liberty at SS and FF with the PHY windows, one SDC a mode and corner, the pin table),
with GDS, netlists and SPEF written by `make handoff`. How each is built and
checked, and what integration must know, is in the integration notes
(`doc/integration.rst`).

## Releases

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | 65e15f2 | 2026-12-23 | first release: function, timing, PHY windows, hand-off views | run r17 |
| 1.1 | 1b1f72d | 2026-12-23 | 16 clock gates over 4,707 registers; standard cells 21.27 to 14.66 mW; gated clock trees; views rebuilt, LEF and pins unchanged | run r19 |
| 1.1.1 | e284229 | 2026-12-23 | hand-off model corrected at its cause (each gate input timed on its own; the chip applies the block's derates); model check 404 of 404 at SS and FF; only the Liberty views changed, layout of 1.1 | run r21 |
| 1.2 | ebf176d | 2026-12-24 | counter snapshot, registers 13 to 15, as an ECO on the 1.1.1 database: 96 scan registers behind a 17th clock gate, ECO logic in front of 43 released registers, 2,261 buffers downsized in place; LEF and pin rows unchanged, Liberty and SDC rebuilt | runs r23 (2848fba) and r24 (ebf176d) |
| 1.3 | 7402331 | 2026-12-24 | base-layer respin: new layout from the RTL with the snapshot, outline, pins and pin order of 1.2 (LEF unchanged, pin rows equal); 637 spare cells in 49 clusters; hold buffers 5,775 to 1,528; core_clk chains balanced and stitched by leaf; Liberty and GDS rebuilt, SDC one file a mode and corner | run r27 |
| 1.3.1 | 24ab491 | 2026-12-24 | metal-only ECO on the 1.3 database: `STATUS` bit 11 (lane skew error seen) and `ID` 0x4254_0002; eight spares rewired, 20 nets routed or branched on M2 and M3, masks M1, V1, M2, V2, M3; LEF and pin rows unchanged, Liberty and SDC rebuilt | run r29 |

The repository holds no release tags. Each release is rebuilt from its
commit in a clean clone. Release 1.0, for example: `git clone` this repository, `git checkout
65e15f2`, and `make signoff` (run r17 took 64 minutes with `-j2`). The
layout, netlists and views of each release are rebuilt byte for byte from
its commit at the layout tool's fixed thread count.

## Targets and results

The targets of release 1.3 stand in the table "Release 1.3 against 1.2"
below, with 1.2 beside them. The first table gives releases 1.1 and 1.1.1,
whose layout 1.2 kept.

Every row is from run r19 (commit 1b1f72d, release 1.1), which
rebuilt the layout of run r18 byte for byte, except the model check and
sign-off rows, which give run r21 (commit e284229, release 1.1.1) on the
same layout (same DEF digest, every recorded figure equal to r19's). The
last column gives release 1.0's figure
(run r17, commit 65e15f2) beside it where it changed. Slack is at the slow
corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% OCV and the
specification's uncertainty.

| target | specification | 1.1 measured (run, commit) | 1.0 (r17) |
|---|---|---|---|
| standard-cell power on the workload, SS | at most 17.0 mW (1.1 goal `cell_power_mw`) | 14.66 mW (r19, 1b1f72d) | 21.27 mW |
| total power on the workload, SS | recorded (`power_mw`) | 52.11 mW, of which 37.44 mW SRAMs (r19, 1b1f72d) | 58.72 mW |
| registers, clock network, logic | by sign-off group | 8.18, 3.61, 2.87 mW (r19, 1b1f72d) | 13.33, 5.08, 2.87 mW |
| core clock | 800 ps at SS in both modes | worst setup +1.0 ps (`scan_in[6]` in `func`), worst hold +17.1 ps (FF); all 39 slack items pass (r19, 1b1f72d) | +13.4, +16.5 ps |
| clock gate enables | timed at both corners | in sign-off's slack items, every one passes (r19, 1b1f72d) | no gates |
| TX throughput | at least 96.9% | 96.970% (bench `test=workload`, r19, 1b1f72d) | same |
| RX throughput | at least 96.9% | 96.961%, 96.931% with the partner 300 ppm slow and 3 blocks of lane skew (r19, 1b1f72d) | same |
| grant to eligibility | at most 6 cycles | 3 cycles (r19, 1b1f72d) | same |
| lane skew beyond the deskew range | the host is told | link retrains with link events of cause 4 and `STATUS` bit 7 (bench, r19, 1b1f72d) | same |
| placed cells | about 48,000 | 47,492 synthesized and 58,380 placed by sign-off's count, at 16 slots, the smallest allowed; see below (r19, 1b1f72d) | 47,347 and 56,450 |
| utilization | 54% of the core, routed, within one point | 54.9% (cells with taps, and SRAMs, over the core; r19, 1b1f72d) | 54.2% |
| outline and pins | 1 : 1.4, short edges east and west; pins of 1.0 | die 202.608 x 144.720 um, 1 : 1.4000, 29,321 um2; core 200.448 x 140.400 um; LEF and every pin row of the pin table equal to 1.0's (r19, 1b1f72d) | same |
| SLVT share | at most 25% of cells | 5.7% (r19, 1b1f72d) | 5.7% |
| clock skew and insertion, SS | 80 ps; 350 ps, 420 ps for `tx_lclk` | `core_clk` 46.2 / 194.5 ps with 4,707 registers behind 16 gates at 157.6 to 182.2 ps, `tx_lclk` 3.1 / 246.2 ps, `rx_lclk0` 4.0 / 63.7 ps, `rx_lclk1` 3.0 / 63.3 ps; forwarded clock 77.2 ps behind `tx_lclk` (at most 80) (clock report, r19, 1b1f72d) | `core_clk` 34.0 / 164.2 ps |
| RX capture skew | 30 ps | 2.0 ps (lane 0), 3.0 ps (lane 1) (r19, 1b1f72d) | 3.0, 5.0 ps |
| TX lane-to-lane skew at the pins | 200 ps | 6.1 ps (worst data bit), forwarded clocks equal (clock report, r19, 1b1f72d) | 7.0 ps |
| PHY windows per bit | 260 ps RX, 250 ps TX, both corners | every bit passes; least margin at SS without CRPR credit: RX setup 78.9 ps, TX setup 7.1 ps, TX hold 38.3 ps (r19, 1b1f72d) | 79.1, 18.1, 29.9 ps |
| static IR drop at SS | 3% per rail, of which the block takes 1.5% | 1.37% (8.6 mV, worst rail) at 52.1 mW, bumps 40 um apart (r19, 1b1f72d) | 1.40% |
| coverage | 90% of lines and branches | 98.5% lines, 97.0% branches (r19, 1b1f72d) | 98.4%, 97.6% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 19 of 20 (95%) (r19, 1b1f72d) | same |
| hand-off model against the layout | every RX and TX bit on both clock edges and every host port within 2 ps of the flat timing, at SS and FF | 1.1.1: 404 of 404 items pass at each corner, largest difference 0.89 ps (SS) and 0.80 ps (FF) (r21, e284229); 1.1: 401 at SS and 403 at FF, the `m_axis_tready` hold arc 8.1 ps (SS) and 3.2 ps (FF) pessimistic, `m_axis_tdata[23]` 2.03 ps optimistic at SS (r19, 1b1f72d) | 404 of 404 |
| hand-off constraints | read without the sign-off procedures and time as signed off | `func` and `shift` pass at SS and FF (r19, 1b1f72d) | pass |
| SerDes pin order | the order of the integration notes, taken from the layout | order check passes (r19, 1b1f72d) | pass |
| hand-off views | equal to the views rebuilt from the signed-off layout | 8 of 8 equal, the duty table included (sign-off's `rebuilt`, r19, 1b1f72d) | 7 of 7 |
| sign-off | SIGNOFF PASS | 1.1.1: SIGNOFF PASS, 29 checks, 14 of 14 own checks, `make signoff` exit 0 (r21, e284229); release run SIGNOFF PASS, 30 checks, on the same build (r21, e284229). 1.1: SIGNOFF PASS, 29 checks, release run 30 checks (r19, 1b1f72d) | SIGNOFF PASS |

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

### Release 1.3.1 against 1.3

The 1.3.1 column is from run r29 (clean clone of 24ab491), at SS unless
named; the 1.3 column from run r27 (clean clone of 7402331). The new paths
are timed by the layout tool on the extracted ECO layout (r28, the same DEF
digest as r29).

| target | specification | 1.3.1 | 1.3 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks (lock included), 15 of 15 own checks, abstract and pin rows, kept wires, layer comparison and the fault cases pass; release run PASS, 31 checks | PASS, 29 checks, 15 of 15 own checks; release run 30 checks |
| metal only | no cell added, removed, resized or moved; only the layers the routes need | 0, 0, 0, 0 (`cells_added`, `cells_removed`, `cells_resized`, `cells_moved`); `frozen` 19 of 19 with base layers, placement, clock tree, ports, pins, pin order, outline and M4 to M9, V3 to V8 held; 20 nets rerouted; GDS layers changed: M1, V1, M2, V2, M3 only | - |
| wires kept | every net the ECO does not route | 55,635 of 55,648 nets word for word, 7 more with their wires kept ahead of a branch (`make metal-kept`) | - |
| core clock | 800 ps, both modes, every corner | setup +4.9 ps (`m_axis_tready` to `m_axis_tdata[17]`), hold +13.6 ps (FF, `m_axis_tready` to `m_axis_tdata[21]`); all 39 slack items pass | +4.9 ps, +13.8 ps |
| new paths | in the 800 ps cycle at SS and FF | setup at least 53.5 ps (SS, the `ID` select into bit 1), hold at least 54.0 ps (FF, the new register into bit 11) | - |
| standard-cell power | at most 17.0 mW | 14.664 mW (total 52.109) | 14.663 mW (52.108) |
| static IR drop | 1.5% block share | 1.37% | 1.37% |
| utilization, SLVT share | 54% +- 1 point; at most 25% | 53.9%, 6.2% | 53.9%, 6.2% |
| outline, pins, pin order | those of 1.3 | LEF byte for byte, every pin row equal, order check passes | - |
| clock skew and insertion | 80 ps; 350 ps | `core_clk` 40.4 / 191.1 ps, SRAMs 153.2 to 168.0 ps; `tx_lclk` 5.2 / 243.7 ps, `rx_lclk0` 4.2 / 64.0 ps, `rx_lclk1` 4.2 / 63.3 ps; forwarded clock 78.7 ps behind `tx_lclk` (at most 80) | the same |
| RX capture skew, TX lane skew | 30 ps, 200 ps | RX 0.7 ps (lane 0), 3.9 ps (lane 1); TX 6.4 ps | the same |
| PHY windows per bit, SS | every bit, both corners | RX setup 60.2 ps, TX setup 20.1, hold 32.9 ps; FF passes | the same |
| hand-off model | 2 ps at SS and FF | 404 of 404 at each, largest 0.99 ps (SS), 1.17 ps (FF) | the same |
| hand-off constraints | as signed off | `func` and `shift` pass at SS and FF | pass |
| scan chains | order and lengths of 1.3 | 1,144 x 8, 1,136, 128, 340, 340; every chain shifts | the same |
| spare cells | - | 8 taken, 629 left, each left one placed, tied and untouched against 1.3 (spare report) | 637 |
| throughput, grant to eligibility | 96.9%, 6 cycles | 96.970% TX, 96.961% RX, 3 cycles (patched bench) | 96.970%, 96.961%, 3 cycles |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.56% lines, 97.18% branches; 30 of 30 (100%), 18 of 20 (90%); survivors 91 and 109 as in 1.3 | 98.6%, 97.2%; 30 of 30, 18 of 20 |

### Release 1.3 against 1.2

The 1.3 column is from run r27 (clean clone of 7402331), at SS unless
named; the 1.2 column from run r24 (clean clone of ebf176d). An earlier
clean-clone run of the candidate d2a4b6d (r26) gave the same layout and
sign-off figures, but failed the project's constraints check at FF, which
led to the hand-off constraints one file a corner (r25 record). After
7402331 only the CI's equivalence rules (997d3b9), the README and the run
records changed.

| target | specification | 1.3 | 1.2 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks, 15 of 15 own checks; release run PASS, 30 checks | PASS, 30 checks, 14 of 14; release run 31 checks |
| core clock | 800 ps, both modes, every corner | setup +4.9 (`m_axis_tready` to `m_axis_tdata[17]`) ps, hold +13.8 ps (FF); all 39 slack items pass | +0.8 ps (`scan_in[6]`), +13.6 ps |
| standard-cell power | at most 17.0 mW | 14.663 mW (total 52.108) | 14.631 mW (52.076) |
| static IR drop | 1.5% block share | 1.37% | 1.37% |
| utilization | 54% +- 1 point, with the spares | 53.9% | 54.955% |
| outline, pins, pin order | those of 1.2 | LEF byte for byte, every pin row equal, order check passes | - |
| cells by kind (final DEF, fill aside) | - | logic 40,544, registers 11,057, hold buffers 1,528, clock cells 752, spares 637, taps 4,100 | 41,271, 11,056, 5,775, 637, 0, 4,100 |
| hold buffers | - | 1,528 in 94.5 um2: 1,281 `HB1xp67`, 134 `HB2xp67`, 75 `HB3xp67`, 10 `HB4xp67`, 28 `BUFx2` to `BUFx4` | 5,775 in 428.0 um2: 5,539 `BUFx2`, 215 `BUFx4`, 21 others |
| spare cells | planned population | 49 clusters, 637 cells, 72.2 um2; spare report passes (placed, tied, untouched) | none |
| scan chains | longest `core_clk` chain within 2% of the mean | 1,144 x 8 and 1,136 (longest 0.08% over the mean of 1,143.1), 128, 340, 340; every chain shifts | 1,127 x 8, 1,223 (7.5% over), 128, 340, 340 |
| clock skew and insertion | 80 ps; 350 ps | `core_clk` 40.4 / 191.1 ps with the SRAMs at 153.2 to 168.0 ps; `tx_lclk` 5.2 / 243.7 ps, `rx_lclk0` 4.2 / 64.0 ps, `rx_lclk1` 4.2 / 63.3 ps; forwarded clock 78.7 ps behind `tx_lclk` (at most 80) | 47.5 / 195.8 ps, SRAMs the latest sinks; 77.2 ps |
| RX capture skew, TX lane skew | 30 ps, 200 ps | RX 0.7 ps (lane 0), 3.9 ps (lane 1); TX 6.4 ps (worst data bit) | 2.0, 3.0 ps; 6.1 ps |
| PHY windows per bit, SS | every bit, both corners | RX setup 60.2 ps, TX setup 20.1, hold 32.9 ps; FF passes | 78.9; 7.9, 37.6 ps |
| hand-off model | 2 ps at SS and FF | 404 of 404 at each, largest 0.99 ps (SS), 1.17 ps (FF) | 404 of 404, 0.89, 0.80 ps |
| hand-off constraints, pin order | as signed off | `func` and `shift` pass at SS and FF; order check passes | pass |
| throughput, grant to eligibility | 96.9%, 6 cycles | 96.970% TX, 96.961% RX, 3 cycles | 96.970%, 96.961%, 3 cycles |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.6% lines, 97.2% branches; 30 of 30 (100%), 18 of 20 (90%); survivors 91 and 109 as in 1.2 | as 1.2's bench |
| SLVT share | at most 25% | 6.2% | 5.7% |

The spares are counted apart from the size estimate: synthesis gives
47,424 cells, and the layout 54,518 by sign-off's count, of which 637
are spares.

### Release 1.2 against 1.1.1

Both columns are from run r23 (clean clone of 2848fba), at SS unless named;
run r24 (clean clone of ebf176d) recorded the same figures.

| target | specification | 1.2 | 1.1.1 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks, 14 of 14 own checks | PASS, 29 checks, 14 of 14 |
| core clock | 800 ps, both modes, every corner | setup +0.8 ps (`scan_in[6]`), hold +13.6 ps (FF) | +1.0, +17.1 ps |
| standard-cell power | at most 17.0 mW | 14.631 mW (total 52.076) | 14.662 mW (52.107) |
| static IR drop | 1.5% block share | 1.37% | 1.37% |
| utilization | 54% +- 1 point | 54.955% (floorplan check prints 55.0%) | 54.949% |
| PHY windows, TX at SS | every bit | setup 7.9, hold 37.6 ps | 7.1, 38.3 ps |
| hand-off model | 2 ps at SS and FF | 404 of 404 at each, largest 0.89 ps | same |
| throughput, grant to eligibility | 96.9%, 6 cycles | 96.970% TX, 96.961% RX, 3 cycles | same |
| scan chains | every chain shifts | 1,127 x 8, 1,223, 128, 340, 340; all pass | 1,127 x 9, 128, 340, 340 |
| ECO figures | cells moved 0 | 359 added, 0 removed, 2,261 resized, 0 moved, 4,025 nets rerouted by sign-off's count; the ECO stage routed 4,357: 359 new nets and 3,998 released nets whose wires it removed (r24 DEFs) | - |

Run r24 (clean clone of ebf176d, empty build) repeated r23 with the same
DEF digests and recorded figures, and `signoff run
signoff/buteo_tgx_eco.toml --release` passed on its build (31 checks,
43 minutes). A clean clone of ebf176d passed `.ci/run` in 15 minutes 49
seconds (Using the repository). The new registers sit on one chain, which is now
96 flops longer than the others. The layout stages of 1.1.1 still time gate
inputs on one signal as switching together; the ECO stage does not, and
the next full layout should follow it (r22 record).

### Closed and open

Closed with release 1.1: the standard-cell power goal, and every target of
release 1.0 with it: function and throughput on the 1.0 testbench and
reference model, now locked, timing in both modes at every corner with the
clock gate enables, the PHY windows of every bit at both corners, the clock
targets with gated and ungated branches, the static drop within the block's
share, the outline, pins and utilization, and the hand-off views, which
sign-off proves equal to the layout.

Closed with release 1.1.1: the model check's three host port items. The
layout tool timed the inputs of a gate that carry one signal as switching
together when it wrote the model, which sign-off's timing tool does not,
and the model check set no derates at the chip although the model writer
takes them out of the delay arcs; run r20 records the diagnosis and the fix.
The hand-off model now asks the chip to apply the block's derates to it
(integration notes, Timing model).

Closed with release 1.2: the counter snapshot of the interface, made as
an ECO on the signed-off database of 1.1.1 with its own sign-off
configuration, which passed with the placement, clock tree, pins and
outline of 1.1.1 frozen (runs r23 and r24) and in a release run (r24).

Closed with release 1.3: a layout that later changes can reach with metal
layers only, with 637 spare cells in 49 clusters that the spare report
finds placed, tied and untouched; the hold buffers taken from 5,775 to
1,528 at their cause; the `core_clk` chains within 0.1% of their mean; and
every target of 1.2 on a new layout with the outline, abstract and pins of
1.2 (run r27). The worst `func` setup path of 1.2 (`scan_in[6]`, +0.8 ps)
is gone with the new chain order; the worst is now a host ready path. The
TX window is nearer its centre (setup 20.1, hold 32.9 ps at SS against
7.9 and 37.6).

Closed with release 1.3.1: `STATUS` bit 11 and the new `ID`, made with
spare cells and metal layers only on the 1.3 database, signed off with a
configuration of its own that holds every cell, the clock tree, the pins
and every layer above M3 (run r29); the GDS differs from 1.3's on M1, V1,
M2, V2 and M3 only.

Open, or not judged:

* the equivalence checker did not decide the connected ECO netlist against
  the patched RTL in five jobs of up to an hour, so the ECO stage has no
  proof of its own before routing; sign-off's `equiv` and `rtl` checks of
  the final netlist pass (r28 record);
* sign-off's DRC ran on 63 of 315 windows of the ECO layout, as on every
  layout, and they held 216 of the 759 wire pieces of the ECO's nets (r28);
  the rest is covered by the router's own rule check of the whole spliced
  layout, which counts no violation, and not by the kit's deck;
* two inverters of 1.3 (`_054092_`, `_054198_`), which drove bits 1 and 11,
  stay placed with no load;
* the bench does not clear `link_enable` while bit 11 is set, because the
  link partner then finds packets out of sequence (testbench notes);

* the host ready paths (`m_axis_tready` to the egress output registers)
  hold both the worst setup (+4.9 ps at SS) and the worst hold (+13.6 ps at
  FF in 1.3.1, +13.8 ps in 1.3), because padding them for hold at FF costs
  setup at SS (r25 record);
* the forwarded clock lag is 78.7 ps at SS against the clock report's
  80 ps, and the TX window stays about 6 ps off its centre for it;
* the RX capture setup margin at SS fell from 78.9 to 60.2 ps, since the
  shift hold padding of the RX data inputs now takes the kit's hold cells
  (r25 record); every bit passes at both corners;
* the spares reach every `core_clk` register within 28 um, and the
  control units' registers within 10 um at the median; a fix farther than
  about 15 um from a cluster costs more than 40 ps of detour (specification,
  Spare cells);
* in `shift`, OpenSTA passes no clock through a gate whose test enable is
  held at 1, so a chip-level run with the `shift` constraints there leaves the gated
  registers untimed; sign-off times them;
* a clock gate enable that is wider than needed changes no function and is
  seen only in the duty table and the power; no ATPG run measures the
  testability of the enables;
* the items above that sign-off does not judge (DRC outside its windows and
  the stock-rule markers, LVS without device extraction, the SRAMs' typical
  views, glitch power);
* the size is about 12% over the estimate of 48,000 cells with the spares
  left out (below);
* the model's TX arcs were measured at the slew that the constraints give
  ``core_clk`` and do not vary with it;
* host access to the checker memories gets one cycle in 33 under full-rate
  traffic of two-dword packets (integration notes, Known limitations).

### Size against the estimate

The specification estimates about 48,000 placed cells. At `N_SLOTS` 16,
the smallest value it allows, synthesis gives 47,424 cells in release 1.3
and the routed layout 54,518 by sign-off's count, of which 637 are spare
cells: 53,881 without them, about 12% over the estimate (release 1.1:
47,492 and 58,380, 22% over, with 4,247 more hold buffers; release 1.0:
47,347 and 56,450). The unit table below counts 47,499, because it
counts the synthesized netlist's cells itself.
No logic was added or cut to move the count. The clock gates added 16 cells
and moved the enable logic of the gated groups. The locked limits take
96,000 as the size check's ceiling, twice the estimate. `make unit-counts`
gives the cells of the synthesized netlist by unit: registers and macros by
their names, and every unnamed gate for the unit of the nearest named cell
that it feeds (release 1.1 netlist).

| unit | cells | share | registers |
|---|---|---|---|
| `descriptor_engine` | 7,822 | 16.5% | 1,914 |
| `credit_scheduler` | 7,160 | 15.1% | 1,180 |
| `rx_deskew_merge` | 5,011 | 10.5% | 1,355 |
| `return_checker` | 4,846 | 10.2% | 1,101 |
| `host_egress` | 4,356 | 9.2% | 1,030 |
| `tx_framer` | 3,127 | 6.6% | 696 |
| `tx1_lane` | 2,197 | 4.6% | 538 |
| `tx0_lane` | 2,191 | 4.6% | 541 |
| `link_trainer` | 1,803 | 3.8% | 411 |
| `host_ingress` | 1,698 | 3.6% | 500 |
| `rx1_block_sync` | 1,585 | 3.3% | 292 |
| `rx0_block_sync` | 1,581 | 3.3% | 292 |
| `rx0_descrambler` | 1,031 | 2.2% | 153 |
| `rx1_descrambler` | 1,022 | 2.2% | 153 |
| `rx0_elastic_buffer` | 894 | 1.9% | 333 |
| `rx1_elastic_buffer` | 890 | 1.9% | 333 |
| `rx0_capture` | 132 | 0.3% | 64 |
| `rx1_capture` | 131 | 0.3% | 64 |
| clock generator and reset synchronizers | 22 | 0.0% | 10 |
| total | 47,499 | 100% | 10,960 |

## RTL freeze

The RTL was frozen with the r11 sign-off at commit 3db4779 (last RTL change
8d53bcb). It changed twice after freeze, each for a finding on the r11
hand-off recorded in `runs/`: lane skew beyond the deskew range now retrains
the link and sets a status bit (a33d439), and the TX framer keeps a packet
whose header the lane has not taken when the link retrains (0f13d86). The
outline was frozen with the RTL at 54% utilization of the routed layout and
resized once, to put the die at 1 : 1.4 (87939df). The floorplan stage stops
if the netlist gives another core.

Release 1.1 changed the RTL once more after freeze, for the power finding
recorded in `runs/r18_clock_gating.rst`: the clock gates of the specification's
Power plan (e99b90e, f97a924), after the plan review whose findings G1 to
G5 stand in the design review. The testbench and the reference model are
locked as they stood in 1.0 and judge the function of 1.1 unchanged.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It checks that the
tools are installed, then runs four branches side by side:

* the sign-off command's lock, design, bench and coverage checks
  (`make bench-coverage`, 8 cores);
* its mutant check, in a run of its own (`make mutants`, 15 cores);
* synthesis, the layout through placement, the equivalence proofs of the
  synthesized and placed netlists, early sign-off on the placed layout and
  the floorplan check with its outline fault (8 threads);
* the lock, design and bench checks of the release 1.3.1 configuration on
  the patched copy (`make metal-bench`, 4 cores), whose bench runs the lane
  skew test after the backpressure test (`+test=backpressure
  +then=skew_seen`).

The bench runs the snapshot test of the counter snapshot after the core
reset test (`+test=core_reset +then=snapshot`).

Every bench build of the sign-off command spends about nine minutes
compiling one large file of the testbench on a single core, whatever the
core count. In one run the mutant check waited for the bench and coverage
builds to end before it began its own, so it now starts at once in a run of
its own, and its mutant runs take the machine once the other branches are
done. `make bench-mutants` still runs the four checks in one run.

A clean clone of commit 85f2d61 passed `.ci/run` with an empty HOME in 12
minutes 43 seconds (763 s), within the 20-minute aim. Other work shared the
machine: the load average was 2.4 at the start, and other jobs kept six to
eight cores busy from the sixth minute on. There was no ECO
configuration yet, so `ci-eco` ran nothing. The mutant check set the time:
its bench build ended at 586 s and its runs at 762 s. Bench and coverage
ended at 625 s, and the layout branch at 209 s. The same commit merged with
the ECO rules and configuration of release 1.2 (59cc705) passed in 11
minutes 14 seconds (674 s) on an idle machine, the ECO bench passing at
522 s and the mutant check again last (build to 532 s, runs to 672 s).

For release 1.3.1, a clean clone of the release commit 24ab491 passed
`.ci/run` with an empty HOME in 20 minutes 20 seconds (1,220 s), 20 seconds
over the 20-minute aim, while run r29's sign-off of the ECO configuration
shared the machine. The bench of the patched copy, new in this release,
set the time: its sign-off run ended at 1,220 s (bench 17 of 17 at
1,217 s), on 4 cores beside the other branches. The mutant check ended at
1,053 s, bench and coverage at 971 s and the layout branch at 303 s. On an
idle machine, in a clone with no lock folder beside it, the same commit
passed in 18 minutes 11 seconds (1,091 s), within the aim; the patched
bench again set the time (1,090 s), the mutant check ended at 962 s, bench
and coverage at 909 s and the layout branch at 192 s.

For release 1.3, a clean clone of commit 997d3b9 (the release commit
7402331 with the equivalence rules of `make ci` ordered) passed `.ci/run`
with an empty HOME in 19 minutes 59 seconds (1,199 s), just within the
20-minute aim, while the release run of `signoff --release` shared the
machine (run r27). The mutant check set the time, ending at 1,198 s; bench
and coverage ended at 1,164 s and the layout branch at 332 s. A clean-clone
run of 7402331 itself failed in the layout branch after 6 minutes: the
equivalence proofs of the synthesized and placed netlists both copy the
synthesis hints into one folder, and under `make -j` they raced for it
(997d3b9 makes the placed proof wait). An idle machine has not been
measured for 1.3.

For release 1.2, a clean clone of commit ebf176d passed `.ci/run` with an
empty HOME in 15 minutes 49 seconds (949 s) on an otherwise idle machine,
within the 20-minute aim (run r24). The ECO bench set the time, ending at
948 s; the mutant check ended at 784 s, bench and coverage at 732 s, and
the layout branch at 254 s (times of the last file each branch wrote).

For release 1.1.1, a clean clone of commit e284229 passed `.ci/run` with an
empty HOME in 25 minutes 49 seconds on an otherwise idle machine (run r21),
over the 20-minute aim; the mutant check, run after the bench in the same
sign-off run, ended at 25 minutes 46 seconds. For release 1.0,
commit 0145323 passed in 20 minutes 6 seconds, where the layout branch
ended after about 15 minutes and the function branch (bench, coverage and
mutants) set the time.

Other targets:

* `make signoff` rebuilds every stage from a clean checkout to GDS and runs
  the full sign-off and the project's own checks for release 1.3, then
  makes the metal ECO of release 1.3.1 on it and runs its sign-off
  (`signoff/buteo_tgx_metal.toml`), the own checks on the ECO layout and
  the ECO's own checks (abstract and pin rows, kept wires, the GDS layer
  comparison and its faults, the spare report's faults);
  `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`.
* `make metal-layout` builds the ECO layout of release 1.3.1 in
  `build/metal/flow`, `make metal-views` its hand-off views and
  `make metal-views-update` copies them to `eco/handoff/`;
  `make metal-masks` compares its GDS with 1.3's layer by layer,
  `make metal-picture` draws it (`doc/layout_metal.png`), and
  `make metal-equivalence` runs the undecided proof of the connected
  netlist.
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

The project needs these tools on the machine:

* `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. `tb/pending` lists the open items (sign-off keeps one list);
  it holds only the locked row `*`.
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
| `handoff/` | the committed hand-off views: LEF, Liberty at SS and FF, SDC for each mode and corner, pin table (generated, see the integration notes) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, testbench and model notes |
| `eco/` | release 1.3.1: the RTL and bench patches, the connections list of the metal ECO, its make include and its committed hand-off views |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
