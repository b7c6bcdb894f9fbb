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
stays within 0.03 mW of 1.2's: the 4,247 fewer hold buffers and the 637
idle spares and their leakage about balance, on the same workload.
