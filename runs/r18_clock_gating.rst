r18: clock gating for release 1.1
=================================

Release 1.0 (run r17) drew 58.72 mW at SS on the workload, 21.27 mW of it in
the standard cells. The design had no clock gate, so all 10,960 registers
were clocked in every cycle, and the registers alone drew 13.33 mW, almost
all of it at their clock pins. Many of them are written far less often:
FIFO and queue entries, descriptor and slot configuration, read data
registers. Release 1.1 puts those behind clock gates, with the function,
outline and pins of 1.0. This is an RTL change after freeze, made for this
finding, in commits e99b90e and f97a924 with the flow and check changes
listed below.

The gating plan (specification, Power plan) was reviewed by one reviewer
with no part in it before the gates were written into the RTL. Its five
findings are G1 to G5 in the design review: the tree builder left the gated
nets unbuilt, the test enable hid the gate enables from capture, nothing
checked that an enable covers every write, the block sync group's enable
was narrower than its load condition, and the Clocks section contradicted
the flow constraints on ``test_mode``.

Run r18 is the layout of commit e36befc, built into a trial folder and
judged with ``signoff run ... -D layout=build/flow_b --only
slack,clocks,electrical,power,ir,goals``, with the clock report beside it.
The function checks ran on the same RTL with ``--only
lock,design,bench,coverage,mutants``. The release run (r19) rebuilt the
same layout from a clean clone.

What was built
--------------

* 16 clock gates (``clock_gate``, the kit's ``ICGx1``) over 4,707
  registers, 43% of them, one gate for each register array or group, each
  with ``scan_en`` as its test enable. The registers keep their names and
  their load muxes. ``scripts/gate_duty.py`` measured enable duties of
  0.000 to 0.121 on the workload run of the RTL and expected 5.25 mW of
  saving at the registers (specification, Gated groups).
* The tree stage builds a tree behind every gate first and the core tree
  after it, which balances each gate by the latency behind it. SRAM clock
  pins hang only on leaf buffers that drive registers.
* The clock report counts the sinks behind every gate and fails a gate
  whose registers the timer does not clock (``make clock-gate-fault``).
* Goals ``cell_power_mw`` (``power_mw - macro_power_mw``, at most 17.0) and
  ``power_mw`` (recorded) in the sign-off configuration.

What failed on the way
----------------------

* Built in one call with ``core_clk``, the gated trees came out unbalanced:
  236 ps of ``core_clk`` skew at SS at the tree stage, with 70 gates (one
  for each FIFO entry and slot). Built first, and the core tree after them,
  the routed skew was 55.4 ps.
* With 70 gates, register arrays were written on several gated clocks. The
  mutant check's prover could not map such an array ("Cannot find the model
  for subcircuit $mem_v2"), so it tried no survivor for equivalence, and
  the scores fell to 27 of 30 and 18 of 20. One gate for each array keeps
  every array on one clock. The prover then ran again, and the scores were
  30 of 30 and 19 of 20. The 70-gate layout drew 14.77 mW in the standard
  cells, against 14.66 mW with 16 gates in r18.
* With 16 gates (f97a924), the SRAM hook-up took the nearest leaf buffer,
  which for the expected-sequence memory drove clock gates and sat a gate's
  latency earlier in the tree. That SRAM was clocked at 119.8 ps, 28 ps
  ahead of every register, and the clock report read 75.2 ps of
  ``core_clk`` skew at SS. Sign-off failed setup by 5.5 ps from
  ``m_axis_tready`` to ``u_host_egress.queue_read[0]`` (three endpoints),
  where hold buffers on the ``m_axis_tready`` paths had taken the slack.
  With the hook-up on register leaves only (e36befc), skew fell to 46.2 ps
  and every slack item passed.
* The first clock gate fault run passed its gate: with the gate's enable
  held at 0, the timer still listed its registers on ``core_clk`` but gave
  them no arrival, and the report counted them as timed. It now counts
  only finite arrivals.

Results
-------

Power on the workload at SS, by sign-off group, r17 against r18
(``scripts/power_by_unit.py`` on the two runs' ``power/instances.tsv`` and
figures):

::

    group (sign-off figure)                 before    after     change
    SRAMs (macro_power_mw)                  37.45     37.44     -0.00
    registers (sequential_power_mw)         13.33     8.18      -5.15
    clock network (clock_power_mw)          5.08      3.61      -1.46
    logic (combinational_power_mw)          2.87      2.87      -0.00
    total (power_mw)                        58.72     52.11     -6.61
    standard cells (total less SRAMs)       21.27     14.66     -6.61

By unit, the registers' power (mW), with the cells that carry no unit name
as totals:

::

    registers of unit, mW           before    after     change
    u_descriptor_engine             2.287     0.960     -1.327
    u_rx_deskew_merge               1.565     0.290     -1.275
    u_credit_scheduler              1.420     0.905     -0.515
    u_return_checker                1.380     1.228     -0.151
    u_host_egress                   1.240     0.531     -0.709
    u_tx_framer                     0.854     0.412     -0.441
    u_tx0_lane                      0.778     0.636     -0.142
    u_tx1_lane                      0.765     0.620     -0.146
    u_host_ingress                  0.599     0.448     -0.151
    u_rx0_descrambler               0.182     0.032     -0.149
    u_rx1_descrambler               0.182     0.031     -0.151
    other units                     2.076     2.085     +0.009
    all registers                   13.328    8.180     -5.148
    all clock gates                 0.000     0.008     +0.008
    all clock tree                  4.943     3.476     -1.467
    all logic                       3.004     2.997     -0.006

The registers saved 5.15 mW against the 5.25 mW that the duties gave, and
the leaf clock nets behind the gates another 1.47 mW, for which the plan
took no credit. The standard cells came to 14.66 mW, 2.34 mW inside the
17.0 mW goal.

Timing, drop and clocks, r17 against r18 (SS unless stated):

==============================  ==========  ==========
figure                          r17         r18
==============================  ==========  ==========
worst setup, func SS            +13.4 ps    +1.0 ps
worst hold, FF                  +16.5 ps    +17.1 ps
static drop, worst rail         1.40%       1.37%
``core_clk`` skew, insertion    34.0, 164.2  46.2, 194.5 ps
``tx_lclk`` skew, insertion     4.5, 244.5  3.1, 246.2 ps
``rx_lclk0`` skew, insertion    3.7, 63.5   4.0, 63.7 ps
``rx_lclk1`` skew, insertion    5.0, 67.6   3.0, 63.3 ps
forwarded clock lag             77.2 ps     77.2 ps
gated registers' arrivals       none        157.6 to 182.2 ps
==============================  ==========  ==========

The worst setup path moved from the host ports to the scan inputs in
``func``: ``scan_in[6]`` reaches the SI pin of the first flop of chain 6, a
deskew FIFO register, through six hold buffers that pad the shift-mode hold
at FF, and keeps 1.0 ps at SS. The next are ``scan_in[3]`` (+1.6 ps) and the
TX data pins (+5.4 ps). The gate level adds about 30 ps to the ``core_clk``
insertion, which stays well inside 350 ps.

::

    PASS  electrical   13 of 13 items passed, 461 s
    PASS  slack        39 of 39 items passed, 461 s
    PASS  power        5 of 5 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  clocks       28 of 28 items passed, 1533 s
    figures: power_mw=52.107 period_ns=0.8 setup_slack_ns=0.001039 hold_slack_ns=0.017085 cell_power_mw=14.662

The ``goals`` check of this partial run stood in error only for the bench
and size figures, which its ``--only`` list left out.

Not checked
-----------

* A gate enable that is wider than needed changes no function, so the
  testbench cannot see it. Only the duty table and the power show it.
* The plan review proposed an equivalence run of the gated RTL against the
  1.0 RTL and a duty check against the registers' change rate. Neither was
  made.
* The design has no ATPG run, so the testability of the gate enables in
  capture is argued, not measured.
* The SRAM clocks are not gated. Their saving would rest on the kit's SRAM
  models and would not count toward the standard-cell goal.
