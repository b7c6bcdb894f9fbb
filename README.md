# Buteo-TGX

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester ASIC, one copy beside each port's SerDes. It sends scripted
transport-layer traffic over two 20 Gb/s lanes, checks what comes back, and
is driven by the host over two 32-bit AXI4-Stream ports. It is implemented
flat in ASAP7 at a 1.25 GHz core clock with seven single-port SRAMs, with
source-synchronous DDR lanes on the east edge and the host streams on the
west edge.

![Routed layout, run r16](doc/layout.png)

The picture is the routed layout of run r16 (SRAMs in green, M7 straps in
red), which run r17 rebuilt unchanged. **Release 1.0 is commit 65e15f2,
tagged `v1.0`.** In a clean clone of it, `make signoff
SIGNOFF_FLAGS=--record` (run r17) rebuilt every stage and the hand-off views
from the committed files and ended in `SIGNOFF PASS`, with 29 checks passed
in both modes (`func`, `shift`) at the SS, TT and FF corners, nothing
pending, the committed hand-off views proved equal to the rebuilt ones, and
all fourteen of the project's own checks passed, among them the model check
at both corners and the pin order check. `signoff run
signoff/buteo_tgx.toml --release` then passed on the same build. What
sign-off states it did not judge is listed under the table.

The block is handed to chip integration as the views in `handoff/` (LEF,
Liberty at SS and FF with the PHY windows, one SDC a mode, the pin table),
with GDS, netlists and SPEF written by `make handoff`. How each is built and
checked, and what integration must know, is in the integration notes
(`doc/integration.rst`).

## Targets and results

Every row is from run r17 (commit 65e15f2, release 1.0), which rebuilt the layout of run r16 (commit cada82c) byte for byte. Slack is
at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% OCV and
the specification's uncertainty.

| target | specification | measured (run, commit) |
|---|---|---|
| core clock | 800 ps at SS in both modes | worst setup +13.4 ps, worst hold +16.5 ps; all 39 slack items pass (r17, 65e15f2) |
| scheduler pick and credit update | one cycle | worst scheduler register path +51.5 ps at SS (r17, 65e15f2) |
| TX throughput | at least 96.9% | 96.970% (bench `test=workload`, r17, 65e15f2) |
| RX throughput | at least 96.9% | 96.961%, 96.931% with the partner 300 ppm slow and 3 blocks of lane skew (r17, 65e15f2) |
| grant to eligibility | at most 6 cycles | 3 cycles (r17, 65e15f2) |
| lane skew beyond the deskew range | the host is told | link retrains with link events of cause 4 and `STATUS` bit 7 (bench, r17, 65e15f2) |
| placed cells | about 48,000 | 47,347 synthesized and 56,450 placed by sign-off's count, at 16 slots, the smallest allowed; see below (r17, 65e15f2) |
| utilization | 54% of the core, routed | 54.2% (cells with taps, and SRAMs, over the core; r17, 65e15f2) |
| outline | 1 : 1.4, short edges east and west | die 202.608 x 144.720 um, 1 : 1.4000, 29,321 um2 (goal at most 29,900); core 200.448 x 140.400 um, frozen (r17, 65e15f2) |
| SLVT share | at most 25% of cells | 5.7% (r17, 65e15f2) |
| clock skew and insertion, SS | 80 ps; 350 ps, 420 ps for `tx_lclk` | `core_clk` 34.0 / 164.2 ps, `tx_lclk` 4.5 / 244.5 ps, `rx_lclk0` 3.7 / 63.5 ps, `rx_lclk1` 5.0 / 67.6 ps; forwarded clock 77.2 ps behind `tx_lclk` (at most 80) (clock report, r17, 65e15f2) |
| RX capture skew | 30 ps | 3.0 ps (lane 0), 5.0 ps (lane 1) (r17, 65e15f2) |
| TX lane-to-lane skew at the pins | 200 ps | 7.0 ps (worst data bit), forwarded clocks equal (r17, 65e15f2) |
| PHY windows per bit | 260 ps RX, 250 ps TX, both corners | every bit passes; least margin at SS: RX setup 79.1 ps, TX setup 18.1 ps, TX hold 29.9 ps (r17, 65e15f2) |
| static IR drop at SS | 3% per rail, of which the block takes 1.5% | 1.40% (8.8 mV, worst rail) at 58.7 mW, bumps 40 um apart (r17, 65e15f2) |
| coverage | 90% of lines and branches | 98.4% lines, 97.6% branches (r17, 65e15f2) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 19 of 20 (95%) (r17, 65e15f2) |
| hand-off model against the layout | every RX and TX bit on both clock edges and every host port within 2 ps of the flat timing, at SS and FF | 404 items at each corner; largest difference 1.10 ps at SS and 0.77 ps at FF (r17, 65e15f2) |
| hand-off constraints | read without the sign-off procedures and time as signed off | `func` and `shift` pass at SS and FF; largest difference 0.94 ps, on host port paths (r17, 65e15f2) |
| SerDes pin order | the order of the integration notes, taken from the layout | order check passes; 79 east pins 1.296 um apart within a group (r17, 65e15f2) |
| hand-off views | equal to the views rebuilt from the signed-off layout | 7 of 7 equal (sign-off's `rebuilt`, r17, 65e15f2) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (r17, 65e15f2); release run SIGNOFF PASS on the same build (r17, 65e15f2) |

Sign-off's own notes on r17 say what it did not judge: the DRC deck ran on
63 of the die's 315 windows, and 38,317 markers in 15 rules that stock
blocks also break were not judged. ASAP7 has no LVS deck, so LVS traced the
GDS's metal and vias to the cell pins without device extraction. The fakeram
macros have no layout in the kit and are black boxes taken as their LEF
pins, their timing views are typical only (estimates, derated by 10%), and
their power is what Liberty and the locked macro figures state. Activity for
power comes from a run without cell delays, so glitch power is left out.

### Closed and open

Closed with release 1.0: function and throughput, timing in both modes at
every corner, the PHY windows of every bit at both corners, the clock
targets, the static drop within the block's share, the outline and
utilization, and the hand-off views, which sign-off proves equal to the
layout and the model and pin order checks hold to it.

Open, or not judged:

* the items above that sign-off does not judge (DRC outside its windows and
  the stock-rule markers, LVS without device extraction, the SRAMs' typical
  views, glitch power);
* the size is about 18% over the estimate of 48,000 cells (below);
* the model's TX arcs were measured at the slew that the constraints give
  ``core_clk`` and do not vary with it;
* host access to the checker memories gets one cycle in 33 under full-rate
  traffic of two-dword packets (integration notes, Known limitations);
* CI took 20 minutes 6 seconds on an idle machine, just over its 20-minute
  aim (below).

### Size against the estimate

The specification estimates about 48,000 placed cells. At `N_SLOTS` 16,
the smallest value it allows, synthesis gives 47,347 cells and the routed
layout 56,450 by sign-off's count, about 18% over the estimate (r11
gave 47,932 and 56,494). No logic was added or cut to move the count. The
locked limits take 96,000 as the size check's ceiling, twice the estimate.
`make unit-counts` gives the cells of the synthesized netlist by unit:
registers and macros by their names, and every unnamed gate for the unit of
the nearest named cell that it feeds (r16 netlist).

| unit | cells | share | registers |
|---|---|---|---|
| `descriptor_engine` | 7,675 | 16.2% | 1,914 |
| `credit_scheduler` | 7,120 | 15.0% | 1,180 |
| `rx_deskew_merge` | 4,932 | 10.4% | 1,355 |
| `return_checker` | 4,847 | 10.2% | 1,101 |
| `host_egress` | 4,153 | 8.8% | 1,030 |
| `tx_framer` | 3,103 | 6.6% | 696 |
| `tx0_lane` | 2,215 | 4.7% | 541 |
| `tx1_lane` | 2,188 | 4.6% | 538 |
| `host_ingress` | 1,814 | 3.8% | 500 |
| `link_trainer` | 1,759 | 3.7% | 411 |
| `rx0_block_sync` | 1,592 | 3.4% | 292 |
| `rx1_block_sync` | 1,579 | 3.3% | 292 |
| `rx0_elastic_buffer` | 1,178 | 2.5% | 333 |
| `rx0_descrambler` | 1,016 | 2.1% | 153 |
| `rx1_descrambler` | 1,004 | 2.1% | 153 |
| `rx1_elastic_buffer` | 895 | 1.9% | 333 |
| `rx1_capture` | 132 | 0.3% | 64 |
| `rx0_capture` | 130 | 0.3% | 64 |
| clock generator and reset synchronizers | 22 | 0.0% | 10 |
| total | 47,354 | 100% | 10,960 |

## RTL freeze

The RTL was frozen with the r11 sign-off at commit 3db4779 (last RTL change
8d53bcb). It changed twice after freeze, each for a finding on the r11
hand-off recorded in `runs/`: lane skew beyond the deskew range now retrains
the link and sets a status bit (a33d439), and the TX framer keeps a packet
whose header the lane has not taken when the link retrains (0f13d86). The
outline was frozen with the RTL at 54% utilization of the routed layout and
resized once, to put the die at 1 : 1.4 (87939df). The floorplan stage stops
if the netlist gives another core.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It checks that the
tools are installed, then runs two branches side by side: the sign-off
command's lock, design, bench, coverage and mutant checks on 7 cores, and
synthesis, the layout through placement, the equivalence proofs of the
synthesized and placed netlists, early sign-off on the placed layout and the
floorplan check (with its outline fault) on 8 threads. A clean clone of
commit 0145323 passed `.ci/run` in 20 minutes 6 seconds on an otherwise idle
machine, just over the 20-minute aim. The layout branch ended after about
15 minutes, and the function branch (bench, coverage and mutants) set the
time.

Other targets:

* `make signoff` rebuilds every stage from a clean checkout to GDS and runs
  the full sign-off and the project's own checks; `SIGNOFF_FLAGS=--record`
  writes the run's figures to `runs/signoff.csv`.
* `make flow-final` builds the layout to GDS (clock tree, routing, ECO and
  finish stages after placement). `make handoff-views` rebuilds the text
  views of `handoff/` into `build/handoff/views`, and `make handoff` adds
  GDS, netlists and SPEF in `build/handoff`. After a change to the layout,
  `make handoff-update` copies the rebuilt views over the committed ones.
* `make own-checks` runs the project's own checks on the final layout:
  floorplan, SLVT share, clock report, scan shift, four-state reset, PHY
  margins at both corners, pin order, model check at both corners, and the
  constraints check for both modes at both corners.
* `make model` runs the two protocol models (needs the Debian package rumur,
  which the target installs).
* `make synth`, `make flow-place`, `make equivalence`, `make early`,
  `make floorplan-check` run single steps, and `make unit-counts` counts the
  synthesized cells by unit.
* `make own-faults` shows each own check failing on its bad input (after
  `make flow-final`).

The project needs these tools on the machine:

* `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. Nothing is pending; an open item would stand in
  `signoff/pending`.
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
| `flow/` | the layout stages: floorplan, power grid, placement, scan, clock tree, routing, ECO, finish and hand-off views |
| `scripts/` | the project's own checks, the hand-off view writers and the layout picture |
| `handoff/` | the committed hand-off views: LEF, Liberty at SS and FF, SDC for each mode, pin table (generated, see the integration notes) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, testbench and model notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
