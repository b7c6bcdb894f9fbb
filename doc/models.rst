Protocol models
===============

Two Murphi models check the two protocols whose ordering and replay rules
carry the design: the sideband transactions with lane initialization, and
the credit grant pipeline against the one-cycle pick. They sit in
``model/`` and are checked with rumur. ``make model`` generates each
verifier, compiles it with ``-O2 -mcx16`` and runs it with four threads.
CI does not run them, and the target installs the Debian package ``rumur``
when it is missing.

Each model has switches, off by default, that restore a rule as it was first
written or plant a bug. ``make model-as-written`` and ``make model-planted``
run a copy with one switch flipped and pass only when the copy fails. The
figures below come from these three targets.

Sideband and lane initialization
--------------------------------

The model has two identical ends, the exerciser and its link partner. Each
has a requester, a responder and a link trainer. The frames an end sends, its
own requests and its answers to the other end, share one line and arrive in
order. A line holds two frames, which the rules below make enough, and the
model asserts that it never overflows.

Time is abstract. A requester time-out fires only when no copy of its
request and no response is left on either line, so a response is never
overtaken by a resend. The real timer needs a matching bound (see the
decisions below). Frames are dropped or corrupted within a budget, and a
corrupted frame always fails its checksum. Ghost flags mark which requests
and responses belong to the transaction that is outstanding.

The link states follow the interface description with both lanes merged into
one. Ordered sets move in block times: in one block time every end in
``TS1`` or ``TS2`` sends one set, delivered at once or lost within the link
budget. The 65,536-cycle training time-out fires only when the far end sends
nothing that can move this end on, because it is far longer than any
exchange. A ``LANE_INIT`` request acted on restarts the responder's trainer.

Sizes:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - specification
   * - resends after the first copy
     - 1
     - 3
   * - frames lost or corrupted
     - 2
     -
   * - block lock losses or corrupted ordered sets
     - 1
     -
   * - ``link_enable`` writes (exerciser)
     - 2
     -
   * - request contents
     - register access, ``LANE_INIT`` (different addresses)
     - read, write, ``LANE_INIT``
   * - sets received to leave ``TS1``
     - 1
     - 2
   * - TS2 sent, TS2 received to leave ``TS2``
     - 2, 1
     - 16, 8

The resend count is cut to keep the run under five minutes. Every fault below
needs one more lost frame than there are resends, so a larger count only
takes a larger loss budget. The ordered-set counts keep the relation of the
real ones: sets sent in ``TS2`` less those the far end may spend in ``TS1``
still cover the sets it needs in ``TS2``.

Checks:

* a request is acted on at most once, and never after its transaction ended
  (ownership)
* a completed request was acted on, and its response belongs to it: right
  sequence bit, right address, produced for this transaction (data and order)
* no response arrives when no request is outstanding
* training restarts while both ends train, with no loss, ``LANE_INIT`` or
  ``link_enable`` write since, are at most 2
* from every state both links can reach ``ACTIVE`` while both ends are
  enabled (rumur liveness)
* no deadlock (stuttering)

Left out: bit timing and the UART framing, checksum escapes, status 1,
register contents, two separate lanes and deskew, core and lane resets, and
a partner that breaks the rules.

Credit grant pipeline
---------------------

One rule is one ``core_clk`` cycle, and cycles are numbered as in the
specification's credit grant pipeline. Its inputs are a grant header at the
checker input (cycle 0), ``pick_ready``, the work of each running slot for
the next cycle, and at most one host command (``WRITE_PATH`` bind or unbind,
``START_SLOT``, ``STOP_SLOT``). In a cycle:

* the pick takes the first registered-eligible slot at or after the
  round-robin pointer, when ``pick_ready`` is high, and takes one credit
* a grant in cycle 2 adds its count to its slot's credit in the same
  update, ``min(limit, credit - pick + count)``
* the command changes binding and running at the end of the cycle, and a
  bind sets the credit to the limit
* the eligibility register is loaded with work, binding and the new credit
* the cycle 1 grant is compared with this cycle's bindings and goes to
  cycle 2 with its slot, or is dropped as unmatched

``pick_ready`` is low for at most one cycle in a row (the framer's 32 of 33
cycles). The partner returns only credits it owes, plus one surplus grant
that it did not owe. Both slots have one priority and weight 1.

Sizes: 2 slots, 3 HopIDs, credit limit 2, grants of 1 or 2 credits, 1
surplus grant.

Checks:

* credit stays within 0 and the limit (range checks)
* a pick finds its slot bound and with credit (order)
* a grant is applied only to a slot bound to its HopID, matches at most one
  slot, and finds a slot whenever credit for its HopID is owed (ownership)
* credit held, credit owed and credit in the pipeline add up to the limit of
  a bound HopID and to zero for an unbound one, until the surplus grant
  (data)
* at most one slot is bound to a HopID
* a slot that got a grant in cycle 2 and has work is eligible in cycle 3 and
  a pick happens in cycle 3 when ``pick_ready`` is high
* an eligible slot is passed over at most once while ``pick_ready`` is high
  (no starvation)

A liveness property that every bound slot can get back to its limit ran for
more than five minutes and was dropped. The conservation sum covers it,
because the partner can always return what it owes.

Left out: priorities, weights above 1 and more slots, the descriptor
engine's work and gap (free inputs here), the framer queue, events,
timestamps, ``GRANT_UNMATCHED``, ``tx_enable`` and link changes (with the
credit refill while the link is not ``ACTIVE``), and reset with the sweep.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - sideband
     - no error
     - 14,533,546
     - 90,363,338
     - 228
   * - grant pipeline
     - no error
     - 534,716
     - 13,508,166
     - 102
   * - sideband, duplicate detection removed (planted)
     - request acted on twice
     - 768
     - 1,412
     - 0
   * - grant pipeline, bind ignores credit (planted)
     - credit not conserved
     - 1,654
     - 6,700
     - 0
   * - sideband, no resynchronization after ``TIMEOUT``
     - response belongs to an earlier request
     - 143,337
     - 602,519
     - 0
   * - sideband, sequence bit toggled on ``TIMEOUT``
     - response belongs to an earlier request
     - 35,049
     - 123,452
     - 0
   * - sideband, any ordered set ends ``ACTIVE``
     - restarts on a clean link unbounded
     - 975,259
     - 4,686,566
     - 4
   * - grant pipeline, cycle 1 not in the pipeline
     - grant applied to another HopID
     - 1,806
     - 8,215
     - 1
   * - grant pipeline, HopID bound to a second slot
     - one slot per HopID
     - 56
     - 88
     - 0
   * - grant pipeline, pick after ``STOP_SLOT`` allowed at bind
     - credit not conserved
     - 422
     - 932
     - 0

The toggle variant flips two switches and was run by hand from a copy in
``build/model``. Figures are from one run on four threads. Failing runs stop
at the first error.

Counterexamples
---------------

Stale response after a time-out. The partner acts on a write, and its
response and the resend are lost, so the request ends in ``TIMEOUT`` with the
sequence bit unchanged. The next request to the same address carries that bit, the
partner answers it with the stored response, and the host gets ``OK`` for a
write that was never done. If the bit toggles on ``TIMEOUT`` instead, the
same happens when both copies of a request are lost and the next request
meets the stored response of the one before. A single bit cannot tell the
two cases apart, so the requester resynchronizes.

TS2 tail in ``ACTIVE``. The end that enters ``TS2`` one block earlier
reaches ``ACTIVE`` first and then receives the partner's last TS2, which as
written restarts it. The two ends then leave ``TS2`` at different times
again, and each restart of one end reaches the other as a TS1 in ``ACTIVE``
or as a training time-out. The model counts three restarts with no loss in
between, and the pair can cycle without end.

Grant still in cycle 1. An unowed grant for HopID h is in cycle 1 when h is
unbound. Its compare still sees the old binding, so it reaches the slot in
cycle 2 after the slot has left h.

One HopID, two slots. As written, ``WRITE_PATH`` checks only the slot it
names, so a HopID bound to slot 0 can be bound to slot 1 as well, and a
grant then matches two slots.

Pick after ``STOP_SLOT``. Eligibility for the cycle after the stop was
loaded before the stop took effect. The slot is picked in the cycle in which
``WRITE_PATH`` unbinds it, with its credit still at the limit when checked,
and the credit taken by that pick is lost with the old binding.

Decisions
---------

Forced by the counterexamples:

.. list-table::
   :header-rows: 1

   * - rule for the specification
     - bench case
   * - After ``TIMEOUT`` the requester is out of step. Its next transaction first sends a read of ``8'h00`` with the unchanged sequence bit, takes any good response with that bit whatever its address, toggles the bit and then sends the request.
     - ``test=sideband``. The partner acts on a host write and loses the answer to it and to every resend, so the command ends in ``TIMEOUT``. The next write to that address, with other data, must be preceded by the read of ``8'h00`` with the unchanged bit, must complete ``OK``, and must leave the new data in the partner.
   * - In ``ACTIVE`` a received TS2 is ignored. Only a TS1, a lost block lock, a lane reset or ``link_enable`` = 0 leave ``ACTIVE``.
     - ``test=sideband``. At the ``LANE_INIT`` retrain the partner enters ``TS2`` six block times late and sends 24 TS2. The link must stay ``ACTIVE`` with one link event into it and ``TRAIN_RETRIES`` at 0.
   * - A grant is in the pipeline for ``WRITE_PATH`` when it is matched in cycle 1 or being added in cycle 2.
     - ``test=credit``. With the slot at its limit, an unowed grant to its HopID enters the checker at offsets from -8 to +8 cycles around an unbind. The unbind must be ``REFUSED``, or ``OK`` with the grant either unmatched or landed before it, and never followed by a grant event for the slot.
   * - ``WRITE_PATH`` with ``enable`` = 1 that names a HopID bound to another slot moves it. The old slot is unbound and the new one bound, both under the binding rule, so a HopID is never bound to two slots.
     - ``test=credit``. The interface moves the HopID instead, with both slots under the binding rule. HopID 5 is bound to slot 0 and written with slot 1, after which its grants must name slot 1 and slot 0 must refuse ``START_SLOT``. A move onto a slot bound to another HopID must be refused.
   * - ``WRITE_PATH`` is refused while the slot's registered eligibility is high, since a pick can still come in that cycle.
     - ``test=credit``. ``STOP_SLOT`` is followed at once by the unbind, swept across the slot's gap, with the partner's grants held back from the stop. Every packet must carry the old HopID, and the unbind must be refused until the partner has returned every credit.

Taken while writing the models:

* A responder that is sending a frame sends its response after that frame.
  A response therefore starts within 54 bit times of the request's last stop
  bit, and ``SB_TIMEOUT`` must be at least 60.
* A responder after reset has no previous request and acts on the first one
  whatever its sequence bit. A requester after reset is out of step, by the
  same reasoning as after ``TIMEOUT``, so both requesters start out of step.
  Resets are not modelled otherwise.
* ``DISABLED`` is left only when ``link_enable`` is 1. A ``LANE_INIT`` with
  ``link_enable`` = 0 is answered with status 0 and does nothing.
* A TS1 received in ``TS2`` is ignored.
* The TS2 counts restart when ``TS2`` is entered.
