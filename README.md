# Buteo-TGX

Buteo-TGX is the USB4 Gen 3 x2 traffic generator and exerciser of the
protocol tester ASIC, one copy beside each port's SerDes. It sends scripted
transport-layer traffic over two 20 Gb/s lanes, checks what comes back, and
is driven by the host over two 32-bit AXI4-Stream ports. It is implemented
flat in ASAP7 at a 1.25 GHz core clock with seven single-port SRAMs, with
source-synchronous DDR lanes on the east edge and the host streams on the
west edge.

![Placed layout, run r03](doc/layout.png)

The picture is the placed layout of run r03 (SRAMs in green, M9 supply
straps in red). The design is **not signed off**. It has been routed with
no router violation (runs r04 and r05), and sign-off's placement, routing
and electrical checks pass on r05, but its slack check still fails in two
items, and the full sign-off run (DRC, LVS, power, IR, gate simulation,
equivalence of the routed netlist) has not been made.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 800 ps at SS with OCV, 24 ps setup uncertainty | +46.8 ps register to register after placement, placement parasitics and ideal clocks (estimate) | r03, ba17e23 |
| scheduler pick and credit update | one cycle | +49.7 ps after placement (estimate) | r03, ba17e23 |
| TX throughput | at least 96.9% | 96.970% | bench `test=workload`, 6f011ca |
| RX throughput | at least 96.9% | 96.961% (96.931% with the partner 300 ppm slow and 3 blocks of lane skew) | bench, 6f011ca |
| grant to eligibility | at most 6 cycles | 3 cycles | bench `test=workload`, 6f011ca |
| placed cells | about 48,000 | 51,612 at the smallest slot count allowed (16) | r03, ba17e23 |
| utilization | 54% | 53.3% after placement (routed figure not yet made) | r03, ba17e23 |
| outline | 1 : 1.4, short edges east and west | core 196.7 x 140.9 um | r03, ba17e23 |
| SLVT share | at most 25% of cells | 5.1% | r03, ba17e23 |
| skew, insertion, RX capture skew, TX lane-to-lane skew | 80 ps, 350/420 ps, 30 ps, 200 ps | core_clk 34.5 ps / 243 ps, tx_lclk 7.7 ps / 325 ps, RX capture 5.1 ps, TX lanes 2.9 ps (slow corner, own extraction) | r04, 7f6e09e |
| routed timing | SIGNOFF slack in both modes | register to register passes both modes at all corners; TX data -11.8 ps (r04); scan and shift-mode reset paths still fail (r05) | r04, r05 |
| static IR drop | 3% per rail | not yet measured | |
| PHY windows per bit | 260 ps RX, 250 ps TX, both corners | not yet measured | |
| sign-off, both modes, both corners | SIGNOFF PASS | slack, electrical, clocks, placement and routing run on r05; the rest not run | r05 |

Placement figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates. Runs are recorded in `runs/`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis and the layout
through placement, the equivalence proofs of the synthesized and placed
netlists, early sign-off on the placed layout, and the floorplan check.

Other targets:

* `make signoff` rebuilds every stage from a clean checkout and runs the full
  sign-off and the project's own checks.
* `make model` runs the two protocol models (needs the Debian package rumur,
  which the target installs).
* `make synth`, `make flow-place`, `make eqcheck`, `make early`,
  `make floorplan-check` run single steps.

The project needs these tools on the machine:

* `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. Open items stand in `signoff/pending` and `tb/pending`.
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
| `flow/` | the layout stages: floorplan, power grid, placement, scan |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, testbench and model notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
