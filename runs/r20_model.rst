r20: the hand-off model against the 1.1 layout
==============================================

Run r20 diagnoses the three model check items of release 1.1 (run r19) and
rebuilds the Liberty views of the same layout with the fix. It ran in a copy
of r19's clean-clone build folder: ``make model-diagnosis``, then ``make
handoff-views``, ``make own-model_slow own-model_fast`` and ``make
model-fault`` after the changes below. The final DEF has r19's digest
(``24849e02...``), and the rebuilt LEF, pin table, pin order and both SDC
views equal the committed ones byte for byte, as do the SPEF and netlists
that the hand-off sessions write. Only the two Liberty views changed.

The items
---------

==============================  ==========  =================  ==========
item (r19)                      flat (ps)   model (ps)         difference
==============================  ==========  =================  ==========
``m_axis_tready`` hold, SS      54.34       46.21              -8.13
``m_axis_tdata[23]`` setup, SS  67.19       69.22              +2.03
``m_axis_tready`` hold, FF      21.44       18.24              -3.20
==============================  ==========  =================  ==========

Diagnosis
---------

``scripts/model_diagnosis.tcl`` runs in the layout tool, whose model writer
makes the hand-off model, and in OpenROAD's OpenSTA, which gives the flat
figures of the model check. Both read the final DEF, the same SPEF
(``6_final.spef``, extracted by the layout tool at the finish stage) and the
constraints that the model is written with (the project's, without
``set_driving_cell``), with one corner's libraries. Each reports the worst
``m_axis_tready`` hold path, the paths to the two egress registers where
the tools had ended it, the delay calculation of every cell arc on them, and
the arrival at every host output from an ideal clock edge.

``m_axis_tready`` hold. The clock paths agree to 0.01 ps at every buffer
(capture clock at ``u_host_egress.m_axis_tdata[7]`` 283.79 ps at SS in both,
late derate 1.05 on cells and wires), and so do the library hold times at
equal slews. Each tool counts the input from its own reference register
(211.78 ps in the layout tool, 212.72 ps in OpenSTA at SS, from the
sign-off procedure run in each session); the model check itself takes the
reference register of the per-bit report. The data paths agree arc by arc
but one. At ``AO332x1 _051720_``, pin ``A3`` falling, on the way to
``m_axis_tdata[7]``, with the same input slew (17.51 ps) and load
(1.25 fF):

::

    OpenSTA, SS       1    1.25   14.56   26.73  348.36 v _051720_/Y (AO332x1_ASAP7_75t_SL)
                      Table value = 28.133
    OpenSTA, FF       1    1.36    8.57   15.51  214.46 v _051720_/Y (AO332x1_ASAP7_75t_SL)

The layout tool gives 18.77 ps at SS (output slew 11.39 ps) and 10.89 ps at
FF (6.58 ps) for the same arc, from the same table value (28.131 at SS),
less its own correction of 8.371 ps at SS and 4.961 ps at FF; its report
lines stand in the tool notes (``tools/README.rst``, model diagnosis),
since they carry that tool's own messages.

The layout tool times the inputs of a gate that carry one signal as
switching together, and takes 8.37 ps (4.96 ps at FF) off the early delay
of that arc before the 0.95 derate; ``m_axis_tready`` reaches several inputs
of the egress multiplexers. OpenSTA, as sign-off runs it, times each input
on its own. So the layout tool ends the worst hold path at
``m_axis_tdata[7]`` (43.77 ps at SS, against 50.47 ps at
``m_axis_tdata[17]``), and OpenSTA at ``m_axis_tdata[17]`` (52.40 ps,
against 53.24 ps at ``m_axis_tdata[7]``; at FF ``m_axis_tdata[28]``,
20.45 ps). The model's hold arc carries the credit, and is 8.1 ps (SS) and
3.2 ps (FF) more pessimistic than the flat timing. The cause is the model
writer's delay calculation, not the layout.

``m_axis_tdata[23]`` setup. Both tools give the same arrival at the pin
from an ideal clock edge (436.26 and 436.27 ps at SS), through the same
clock path and delay buffer. The model's late arc at that slew and load is
415.88 ps. ``scripts/model_output_arcs.py`` sets every host output's model
arcs against the arrivals:

::

    SS  late flat arrival over model arc: 1.0488 to 1.0490 over 35 outputs
        early flat arrival over model arc: 0.9500 to 0.9500 over 35 outputs
    FF  late flat arrival over model arc: 1.0487 to 1.0488 over 35 outputs
        early flat arrival over model arc: 0.9499 to 0.9500 over 35 outputs

The model writer takes the block's derates (0.95 and 1.05 on cells and
wires) out of every delay arc and leaves them in the setup and hold arcs.
The model check set no derates at the chip (it took the model's arcs to
carry them), so every clock-to-output arc read about 5% early, 20.4 ps at
``m_axis_tdata[23]``. The check also counted the host outputs from the
midpoint of the reference register's late and early arrival, while the flat
report, which takes no CRPR credit since 1.1, counts setup from the late
arrival (258.35 ps at SS) and hold from the early one (220.96 ps): a credit
of 18.7 ps for the model that the flat side does not take. The two errors
offset each other to within 2 ps at most outputs, and left 2.03 ps at
``m_axis_tdata[23]``, whose clock comes latest. A derate applied on one
side only, which the 8.1 ps figure (about 5% of the clock insertion)
suggested, holds for the output arcs (all of each arc, not only its clock
path); the 8.1 ps hold item itself was the gate timing above.

Fix
---

* ``tools/model_writer.tcl``, sourced by ``flow/handoff.tcl`` ahead of the
  model writer, has the layout tool time each input of a gate on its own,
  as sign-off does (the tool notes give the setting). The layout stages are not
  touched.
* The model keeps the writer's convention: delay arcs nominal, check arcs
  with the block's derates. ``scripts/model_tx_arcs.py`` divides each TX
  figure by the derate of its side, read from the constraints, so the TX
  and divider arcs follow it too; with the chip's derate they give the
  per-bit report's figures back.
* The model check (``scripts/model_check.tcl``) applies the block's global
  derates at the chip, read from ``constraints/environment.sdc``, and counts
  host outputs from the reference register's late arrival for setup and
  early arrival for hold, as the flat report does. Neither side takes a
  credit that the other cannot carry.
* The integration notes (Timing model) tell the chip to apply the block's
  derates to the block instance, and why.

A trial in this run with only the writer setting changed, against the 1.1
check, brought ``m_axis_tready`` hold to within 0.03 ps of the flat timing
at SS and passed every item at FF (largest difference 0.98 ps), and still
failed ``m_axis_tdata[23]`` setup by 2.03 ps at SS. The derate and budget
changes of the check and the TX arcs cleared it.

Results
-------

::

    model check slow: 404 items, largest difference 0.89 ps of 2.0
    model check slow: PASS
    model check fast: 404 items, largest difference 0.80 ps of 2.0
    model check fast: PASS

    m_axis_tready hold                 flat   54.34  model   54.07   -0.27  PASS   (SS)
    m_axis_tdata[23] setup             flat   67.19  model   66.59   -0.60  PASS   (SS)
    m_axis_tready hold                 flat   21.44  model   21.28   -0.16  PASS   (FF)

Every one of the 404 items stays in the comparison at each corner, with the
2 ps tolerance. ``make model-fault`` fails the check on each of its bad
models: the TX arc removed (``tx1_data[7] fall setup``), the RX setup arc
5 ps late (``rx0_data[3] rise setup``) and, new, the ``m_axis_tready`` hold
arc 5 ps larger (``m_axis_tready hold``, -5.27 ps, FAIL).

The layout tool's own worst slacks in each hand-off session (its session
constraints, its own reference registers, reported after the setting) moved
from 5.2 ps setup and 36.3 ps hold at SS and 44.4 and 15.0 ps at FF in r19
to 10.6 and 41.7 ps at SS and 46.9 and 16.0 ps at FF, since the setting
also changes late delays. They are no sign-off figures; sign-off's slack is
that of r19, on the same layout.
