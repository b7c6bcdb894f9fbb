# Buteo-TGX

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester ASIC, one copy beside each port's SerDes. It sends scripted
transport-layer traffic over two 20 Gb/s lanes, checks what comes back, and
is driven by the host over two 32-bit AXI4-Stream ports. It is implemented
flat in ASAP7 at a 1.25 GHz core clock with seven single-port SRAMs, with
source-synchronous DDR lanes on the east edge and the host streams on the
west edge.

![Routed layout, run r11](doc/layout.png)

The picture is the routed layout of run r11 (SRAMs in green, M7 straps in
red). **Run r11 is signed off**: `make signoff` on commit 3db4779 rebuilt
every stage from the committed files and ended in `SIGNOFF PASS`, with 28
checks passed in both modes (`func`, `shift`) at the SS, TT and FF corners,
and all seven of the project's own checks passed. What sign-off states it
did not judge is listed under the table.

## Targets and results

All figures are from run r11, commit 3db4779, unless a row says otherwise.
Slack is at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics,
5% OCV and the specification's uncertainty.

| target | specification | measured |
|---|---|---|
| core clock | 800 ps at SS in both modes | worst setup +12.6 ps, worst hold +17.2 ps; all 39 slack items pass |
| scheduler pick and credit update | one cycle | met within the core clock above |
| TX throughput | at least 96.9% | 96.970% (bench `test=workload`) |
| RX throughput | at least 96.9% | 96.961%, 96.931% with the partner 300 ppm slow and 3 blocks of lane skew |
| grant to eligibility | at most 6 cycles | 3 cycles |
| placed cells | about 48,000 | 47,932 synthesized, 56,494 placed by sign-off's count (clock tree, repair, hold and port buffers added), at 16 slots, the smallest allowed |
| utilization | 54% of the core, routed | 53.8% (cells with taps, and SRAMs, over the core) |
| outline | 1 : 1.4, short edges east and west | die 203.148 x 146.880 um (0.02984 mm2), core 198.828 x 142.560 um, frozen |
| SLVT share | at most 25% of cells | 6.6% |
| clock skew and insertion, SS | 80 ps; 350 ps, 420 ps for `tx_lclk` | `core_clk` 23.8 / 157.0 ps, `tx_lclk` 5.1 / 246.5 ps, `rx_lclk0` 6.1 / 64.1 ps, `rx_lclk1` 5.0 / 67.6 ps |
| RX capture skew | 30 ps | 6.1 ps (lane 0), 5.0 ps (lane 1) |
| TX lane-to-lane skew at the pins | 200 ps | 4.4 ps (worst data bit), forwarded clocks equal |
| PHY windows per bit | 260 ps RX, 250 ps TX, both corners | every bit passes; least margin at SS: RX setup 76.3 ps, TX setup 26.2 ps, TX hold 22.7 ps |
| static IR drop at SS | 3% per rail | VDD 1.30% (8.2 mV), VSS 1.06% (6.7 mV) at 58.7 mW, bumps 40 um apart |
| coverage | 90% of lines and branches | 98.4% lines, 97.6% branches |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS |

Sign-off's own notes on r11 say what it did not judge: the DRC deck ran on
63 of the die's 315 windows, and 37,741 markers in 15 rules that stock
blocks also break were not judged. ASAP7 has no LVS deck, so LVS traced the
GDS's metal and vias to the cell pins without device extraction. The fakeram
macros have no layout in the kit and are black boxes taken as their LEF
pins, their timing views are typical only (estimates, derated by 10%), and
their power is what Liberty and the locked macro figures state. Activity for
power comes from a run without cell delays, so glitch power is left out.

The locked limits plan 96,000 cells, twice the 48,000 of the requirements;
the design is sized to the requirements, and the row stands in
`signoff/pending`.

## RTL freeze

The RTL was frozen with the r11 sign-off. Its last change is commit 8d53bcb;
freeze was declared at commit 3db4779, and from then on an RTL change needs a
reason from a report, a review or a failing test. The outline was frozen
with it at 54% utilization of the routed layout, from the growth of the
routed cell area over the netlist's (1.245, run r06): die 203.148 x 146.880
um, 0.02984 mm2. The floorplan stage stops if the netlist gives another
core.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis and the
layout through placement, the equivalence proofs of the synthesized and
placed netlists, early sign-off on the placed layout, and the floorplan
check.

Other targets:

* `make signoff` rebuilds every stage from a clean checkout to GDS and runs
  the full sign-off and the project's own checks; `SIGNOFF_FLAGS=--record`
  writes the run's figures to `runs/signoff.csv`.
* `make flow-final` builds the layout to GDS (clock tree, routing, ECO and
  finish stages after placement), and `make handoff` writes the hand-off
  views (GDS, LEF, netlists, SPEF and Liberty at both corners, SDC) into
  `build/handoff`.
* `make model` runs the two protocol models (needs the Debian package rumur,
  which the target installs).
* `make synth`, `make flow-place`, `make equivalence`, `make early`,
  `make floorplan-check` run single steps.

The project needs these tools on the machine:

* `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. Open items stand in `signoff/pending`.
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
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, testbench and model notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
