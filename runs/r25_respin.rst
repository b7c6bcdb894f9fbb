r25: base-layer respin of release 1.3
=====================================

Run r25 is the development of the release 1.3 layout (specification,
Release 1.3: base-layer respin) from the RTL that holds the counter
snapshot. Trial layouts were built into folders of their own with
``make flow-final FLOW_DIR=...`` from the scripts then in the work tree and
judged with the layout tool's reports, the project's own checks and
``signoff run ... --only slack,electrical,clocks -D layout=FOLDER``. The
layout tool ran every stage at 8 threads and repeated it exactly: the main
build and the trial folder of the same scripts gave the same final DEF.

Where it started
----------------

The head's RTL laid out by the 1.2 flow unchanged ended at 55.1%
utilization, out of the band, with the layout tool's setup at -32.6 ps
(``core_reset`` to ``u_tx_clock_gen.div_fall``) and the host ready paths
at -57.5 ps before its ECO stage. Its hold buffers served SRAM inputs
first, with up to eight in one SRAM input path and 62 to 67 ps of hold
slack left at FF on every SRAM's inputs, where the views ask for 50 ps
and repair had been told 50 more.

Steps
-----

=====  ===============================================  ======  ======  =========  ======
trial  change                                           hold    util.   setup      hold
                                                        bufs    %       ps (tool)  ps
=====  ===============================================  ======  ======  =========  ======
t1     SRAM hold counted once, hold cells for hold      4,476   54.5    +6.3       +17.2
       repair, gate inputs one by one, SRAMs a level
       earlier, 49 spare clusters
t2     core_clk chains stitched again by leaf net       1,552   53.9    -36.1      +17.7
t3     div_fall reset from a root-clocked copy of       1,805   54.1    +0.8       +15.4
       core_reset; hold padded to its margin at
       global route only; surplus hold buffers off
       setup-failing paths in the routed ECO
t4     second spare clusters at the corner farthest     1,558   53.9    +3.1       +15.3
       from every site
t5     forwarded clock lag aimed at 66 ps with the      1,528   53.9    +8.5       +9.5
       nearer of two delay steps
=====  ===============================================  ======  ======  =========  ======

What failed on the way
----------------------

* t1's SRAM clock step reused the loop variable that held the SRAM clock
  pin, so every SRAM clock pin was left unconnected and seven leaf buffers
  lost their inputs. The clock report passed it, because an SRAM without a
  clock simply dropped out of its register list (10,289 registers against
  10,296). The report now lists each SRAM clock pin and fails on one that
  is not timed; a layout with ``clkbuf_sram_0`` cut is seen to fail
  (``make clock-gate-fault``).
* t1 put 3,447 hold cells on scan hops alone, more than the 2,426 buffers
  of 1.1.1, because the cheaper ``HB1xp67`` padded every short hop between
  two leaf nets. Stitching the chains again by leaf net in t2 took the
  hops between leaf nets from 4,165 to 585 and those cells to 463.
* The first try at ``div_fall`` gave its reset input an inverter of its own
  on ``core_reset``'s output. Repair buffered the long wire again and the
  path still missed by 6.7 ps. The copy of the register clocked from the
  root beside the dividers takes the whole path off the tree.
* In t2 the host ready paths missed by up to 54 ps at global route. Hold
  had been padded to its margin on placement estimates, at the shared
  ``m_axis_tready`` input, and after routing the least hold slack behind it
  was 29 to 32 ps at FF. From t3 the clock tree stage pads only what
  misses, global route pads to the margin, and the routed ECO takes out
  hold buffers on setup-failing paths where every path through them keeps
  the margin.
* t3 placed three second clusters on the same spot (58, 114) and two on
  (87, 58) and (115, 58), since neighbouring control tiles share corners
  and a corner over an SRAM moved back beside a first site. From t4 each
  second cluster takes the corner farthest from every site placed so far.
* t4's forwarded clock came out 81.8 ps behind ``tx_lclk`` routed against
  70.8 ps estimated, over the clock report's 80 ps. t3 had gone from 71.5
  to 78.9 ps. From t5 the lag aims at 66 ps and each step takes the delay
  buffer that lands nearer the aim.

* The first clean-clone run of the release candidate (d2a4b6d, run r26)
  ended in SIGNOFF PASS (29 checks), but the project's constraints check
  failed at FF in ``func``: the hand-off SDC named one ``core_clk``
  reference register for both corners, and on this layout the best one
  stood 1.11 ps off the fast corner's own choice, against the check's 1 ps
  on port paths (1.107 ps on ``m_axis_tdata`` hold and ``s_axis_tdata``
  setup). Pins of the tree's buffers as candidates came no nearer. The
  hand-off SDC is now written one file a mode and corner, each with its own
  corner's reference registers, and all four checks pass with every item
  equal.

Sign-off on t3
--------------

``signoff run signoff/buteo_tgx.toml --only slack,electrical,clocks -D
layout=build/t3``: slack 39 of 39, electrical 13 of 13, clocks 28 of 28;
setup +3.1 ps, hold +15.05 ps. A full ``make -j2 signoff`` of the main
build on the t3 layout passed every check but ``rebuilt`` (the committed
views were those of 1.2) up to the point that t4 replaced it.

Noticed
-------

* The RX capture setup margin at SS fell from 78.9 ps (1.1) to 60.2 ps. The
  flow pads the RX data inputs for shift hold (specification, Scan), and
  hold repair now takes the kit's hold cells there: ``rx0_data[2]`` has an
  ``HB4xp67`` at its pin (105.5 ps at SS) and two ``HB1xp67``, 167 ps in
  all, where 1.2 had five ``BUFx2`` for 146 ps. Every bit still passes at
  both corners; the specification's planning figure of 80 ps a side before
  derate no longer holds on the setup side.
* The host ready paths keep setup and hold close together: in the layout
  tool t5 ended at +8.5 ps setup and +9.5 ps hold (``m_axis_tready`` to
  ``m_axis_tdata[21]``), the hold repair leaving that path under its 15 ps
  margin because padding it would break setup.
* The forwarded clock lag of t5 is 78.7 ps routed, 1.3 ps under the clock
  report's limit; the layout repeats exactly, so the figure stands for the
  release, but a change of the placement may move it by several ps.

Release runs (r26, r27)
-----------------------

Run r26 was a clean clone of the release candidate d2a4b6d with an empty
build: ``make -j2 signoff SIGNOFF_FLAGS=--record`` rebuilt every stage with
the same final DEF digest as t5 (7d182079...) and ended in SIGNOFF PASS (29
checks), but ``make`` failed on the constraints check at FF in ``func``
(14 of 15 own checks), as told above.

Run r27 was a clean clone of 7402331, with the hand-off constraints split by
corner, from an empty build: SIGNOFF PASS (29 checks; frozen, antenna,
levels and faults not applicable), 15 of 15 own checks, exit 0, in 55
minutes. The final DEF digest is again 7d182079..., and the recorded
figures stand in ``runs/signoff.csv``. ``signoff run signoff/buteo_tgx.toml
--release --out build/signoff/release`` on the same build then passed
(SIGNOFF PASS, 30 checks, record 20 of 20), in 45 minutes with a CI run
sharing the machine.

::

    SIGNOFF PASS buteo_tgx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: synth_cells=47424 cell_area_um2=8390.8 power_mw=52.108 setup_slack_ns=0.004926
             hold_slack_ns=0.013842 cell_power_mw=14.663
    spare report: PASS, 49 clusters, 637 cells planned
    model check slow: 404 items, largest difference 0.99 ps of 2.0
    model check fast: 404 items, largest difference 1.17 ps of 2.0
    summary slow: RX setup 60.2 hold 263.9, TX setup 20.1 hold 32.9, lane skew 4.1 of 200 ps
    15 of 15 own checks passed

Before and after
----------------

=====================================  ==================  ==================
item                                   1.2 (r24)           1.3 (r27)
=====================================  ==================  ==================
logic cells (final DEF, fill aside)    41,271              40,544
registers                              11,056              11,057 (the reset
                                                           copy)
hold buffers                           5,775, 428.0 um2    1,528, 94.5 um2
clock cells                            637                 752
spare cells                            0                   637, 72.2 um2
taps                                   4,100               4,100
utilization                            54.955%             53.9%
setup, SS                              +0.8 ps             +4.9 ps
hold, FF                               +13.6 ps            +13.8 ps
standard-cell power                    14.631 mW           14.663 mW
total power                            52.076 mW           52.108 mW
core_clk chains                        1,127 x 8, 1,223    1,144 x 8, 1,136
TX window at SS, setup and hold        7.9, 37.6 ps        20.1, 32.9 ps
RX setup at SS                         78.9 ps (1.1)       60.2 ps
=====================================  ==================  ==================

Hold buffers by master in 1.3: 1,281 ``HB1xp67``, 134 ``HB2xp67``, 75
``HB3xp67``, 10 ``HB4xp67``, 10 ``BUFx2``, 14 ``BUFx4`` and 4 SLVT buffers
(``scripts/cells_by_kind.py`` on the final DEF). The standard-cell power
is 0.033 mW above 1.2's on the same workload. The hold buffers saved are
outweighed by the clocked spare flops and a larger clock tree, as the next
section shows.

Standard-cell power by group
----------------------------

The power reports of the sign-off runs r24 (release 1.2, configuration
``buteo_tgx_eco``) and r27 (release 1.3) were compared with
``python3 scripts/power_by_group.py`` on their two report folders. Both
runs take the same 26,469 ns workload at SS. The first table holds the
sign-off report's own groups, and the second one the per-instance power,
grouped by the rule of ``scripts/cells_by_kind.py``, so that hold buffers
are the cells named ``hold*`` whatever their master. The kinds add up to
the report's standard-cell figure in both runs.

======================  =========  =========  =======
report groups, mW       r24        r27        change
======================  =========  =========  =======
clock network           3.617      3.717      +0.100
registers (sequential)  8.184      8.256      +0.072
logic (combinational)   2.830      2.691      -0.139
standard cells          14.631     14.663     +0.033
macros                  37.445     37.445     0.000
total                   52.076     52.108     +0.033
======================  =========  =========  =======

============  ======  ======  ======  ======  =======  ========  =========  =======
kind          cells   cells   mW      mW      change   internal  switching  leakage
              r24     r27     r24     r27     mW       change    change     change
============  ======  ======  ======  ======  =======  ========  =========  =======
hold buffers  5,775   1,528   0.204   0.054   -0.149   -0.100    -0.039     -0.011
spares        0       637     0       0.059   +0.059   +0.058    0.000      +0.001
clock cells   637     752     3.541   3.641   +0.100   +0.049    +0.055     -0.003
registers     11,056  11,057  8.184   8.197   +0.013   +0.001    +0.011     +0.002
logic         41,271  40,544  2.702   2.711   +0.009   -0.001    +0.006     +0.004
============  ======  ======  ======  ======  =======  ========  =========  =======

* The 4,247 fewer hold buffers save 0.149 mW, two thirds of it internal
  power.
* The spares are not idle. The 49 spare flops sit on the ungated
  ``core_clk`` tree, so their clock pins toggle every cycle, which costs
  58.4 uW of internal power between them (r27). The leakage of all 637
  spares is 0.8 uW.
* Together the two leave r27 0.090 mW below r24. The clock tree takes that
  back with 115 more clock cells and 0.100 mW more, of which 0.091 mW is on
  LVT clock cells. The leaf buffers went from 509 to 614, while the registers
  and spare flops went only from 11,056 to 11,106.
* Registers add 0.013 mW. The LVT registers went from 364 to 450 (+0.078
  mW) and the RVT ones lost 0.064 mW.
* Logic adds 0.009 mW net, but its flavours moved more. SLVT logic rose by
  0.106 mW (3,046 to 3,082 cells) and LVT logic fell by 0.093 mW (6,611 to
  6,088 cells).

The report's sequential group holds the registers and the spare flops, and
its combinational group the logic, the hold buffers and the spare gates.
Its clock group is 0.076 mW above the cells named as clock cells, in r24
and r27 alike, so the two tables agree on every change. The activity of
both runs comes from a simulation without cell delays, so glitch power is
left out of both.
