..
   ----------------------------------------------------------------------------
   protocol_models.rst    Murphi models of training, commit and ring bridge
   ----------------------------------------------------------------------------

Protocol models
===============

The training-and-commit protocol and the ring bridge are model-checked in
Murphi before their RTL is written. Two models are used. The message model
(``model/murphi/protocol_messages.m``) holds every unit that takes part in a
tap change, with both clock domains and both resets, and checks the protocol
at the level of requests, toggles and register copies. The pipeline model
(``model/murphi/engine_pipeline.m``) holds the training engine clock by clock,
with a reduced tap set, and checks the stalls, the limit rules and the reset
margin. Both are checked with Rumur, and ``make -f model/murphi/model.mk
model`` builds and runs them.

The models check the protocol with the changes listed in section 3. Each
finding there can be reproduced with the ``model-counterexamples`` target.


1 Message model
---------------

1.1 Contents
~~~~~~~~~~~~

The model holds the partner, the training engine (accept, read, write with
status), the ring node (held access, ``req_toggle``, held request, two-flop
synchronizer of ``ack_toggle``), the main side of the bridge (two-flop
synchronizer of ``req_toggle``, ``ack_toggle``, response register, waiting
command), the shadow, the pending set, the broadcast register, two tiles and
the PCS words with ``pcs_frame``. Each reset passes through three phases: the
synchronizer output rises and the accepting output falls, the logic resets,
and the reset is released. Steps of the two domains interleave freely, so no
ratio of ``clk`` to ``ring_clk`` is assumed, and a main reset shorter than one
ring cycle is one of the orders checked.

Tap sets are tracked by tag. The trained tag k is the c(-3)..c(+1) result of
partner request k, and the ring tag k is the shadow (ring taps and both
limits) after ring access k. Tag 0 is the preset, or the reset shadow.
Fields of idle units are undefined, so they do not multiply states.

The bounds of the checked run are given in the following table.

=====================  ==========================================
Item                   Bound
=====================  ==========================================
Partner requests       2, each accepted or refused
Ring accesses          3, each a write, read, apply, preset or
                       commit now
Main resets            1, at any point
Ring resets            1, at any point
Tiles                  2
State                  172 bits
=====================  ==========================================

1.2 Properties
~~~~~~~~~~~~~~

The properties checked are given in the following table. Any message that
arrives in a state not expecting it fails an assertion.

==================  ==========================================================
Group               Property
==================  ==========================================================
Ownership           A training write never changes ring taps or limits. Ring
                    taps and limits in the pending set only come from a shadow
                    write through an apply. Trained taps only come from an
                    accepted request, a ring preset or a reset.
Data                The broadcast register and every tile's active set always
                    equal a set that the pending register held at one
                    instant. Both tiles hold the same set on every word.
Order               Each status belongs to the outstanding request and each
                    response to the outstanding access. An apply answered OK
                    loads the shadow that the ring last wrote, and a commit
                    now answered OK commits the ring taps last applied.
Training status     Every accepted request gets exactly one status, and no
                    status arrives without a request.
Ring transfers      Every raised access is answered exactly once, and the ring
                    side takes the answer unless a ring reset discarded the
                    access. ``ack_toggle`` never arrives with nothing
                    outstanding.
Resets              The main side never executes a transfer that was not
                    raised, or one twice. RESET is answered only after a main
                    reset, and only for an access that did not take effect or
                    whose effect the reset cleared.
Held data           The response register changes only with ``ack_toggle``
                    while the ring side may sample it. The held request does
                    not change while the main side may read it.
Progress            No state is stuck, and from every state all traffic can
                    settle (Rumur liveness).
==================  ==========================================================

1.3 Not covered
~~~~~~~~~~~~~~~

Tap values, the limit rules and the engine's stages are left to the pipeline
model. The engine's accept-or-refuse outcome is a free choice. The main logic
reset is taken only once the engine is idle, which the pipeline model proves
for the three-stage delay line. A read returns the ring tag of the pending
set, and a shadow write stands for any write of ring taps or limits. Mode
registers, the capture unit and scan are not modelled. Two wider runs (``model-wide``) check four ring accesses, and
two resets of each domain, without the liveness property.


2 Pipeline model
----------------

2.1 Contents
~~~~~~~~~~~~

One rule is one ``clk`` edge. The engine has its accept, read, evaluate and
write stages, the read stage forming the candidate and the swing and eye sums
from magnitude tables. The model also holds the ``trn_req_ready`` register,
the one-cycle status, a waiting apply or ring preset, the commit strobe (from
``pcs_frame`` or a ring commit now armed on the edge before), the broadcast
register, and the main reset synchronizer with its three-stage delay line.
``rst_n`` is held for at least four cycles. The partner may offer a hold,
increment, decrement or preset on any edge, and a ring command may arrive
between any two edges. Only the stalls and bypasses of the protocol are
modelled: the engine takes one request at a time, an apply or ring preset
fires only while the engine is idle, and an apply waiting on the edge of a
new request goes first.

The tap set is reduced as given in the following table. With c(0) fixed at 3,
the swing is 3 + \|c(+1)\| + \|c(+2)\| and the eye is
3 - 3(\|c(+1)\| + \|c(+2)\|).

=====================  ==========================================
Item                   Value in the model
=====================  ==========================================
c(+1)                  trained, -2 to 1, preset 0
c(+2)                  ring-owned, -2 to 1, reset 0
c(0)                   fixed at 3 (the preset 96, scaled)
``SWING_MAX``          7 (reset), 5 or 4
``EYE_MIN``            -9 (reset), -3 or 0
State                  119 bits
=====================  ==========================================

2.2 Properties
~~~~~~~~~~~~~~

The properties checked are given in the following table. The reference
outcome is written from the rule text, apart from the stage logic.

==================  ==========================================================
Group               Property
==================  ==========================================================
Read to write       No apply or ring preset lands between a read and its
                    write. The set at the write edge equals the set read, and
                    no command writes the pending set on a training write
                    edge.
Rules               The status equals the reference: range first, then swing,
                    then eye, each with the recovery rule. An in-range
                    candidate that meets both limits is accepted. An accepted
                    step never newly breaks a limit, and never moves further
                    past a limit that the current set already breaks.
Status              The status reports the c(+1) value that the pending set
                    holds after the write.
Ready               ``trn_req_ready`` is low while the synchronizer output is
                    high, while the logic is in reset and while the engine is
                    busy. No request is in flight when the logic resets.
Waiting             An apply or ring preset waits at most three edges.
Collisions          Covered: apply and acceptance on one edge, ring preset and
                    acceptance on one edge, strobe on a write, apply or read
                    edge, apply on the edge after a write, frame and ring
                    commit on one word, a request in flight as the reset
                    synchronizer output rises, recovery steps accepted and
                    refused under both limits, range refusals.
==================  ==========================================================

2.3 Not covered
~~~~~~~~~~~~~~~

Only one trained tap moves, so the swing and the eye both follow
\|c(+1)\| + \|c(+2)\|, and a step that trades one limit against the other is
not exercised. Sum widths are not checked. The reset is asserted only while
c(+2) and both limits hold their reset values, to keep the state count down,
because nothing on the reset path reads them. The bridge is reduced to
commands arriving between edges, and the tiles are left to the message model.


3 Results
---------

The results of the checked runs are given in the following table. Times are
wall-clock times with four threads on the shared build machine.

=====================  ============  =============  =========  ========
Run                    States        Rules fired    Time (s)   Result
=====================  ============  =============  =========  ========
Message model          8,189,547     27,935,217     76         pass
Pipeline model         2,365,808     32,043,943     62         pass
Four ring accesses     77,703,382    259,238,242    218        pass
Two resets of each     72,707,826    279,241,191    229        pass
=====================  ============  =============  =========  ========

Every cover was reached in both models. The last two rows are the
``model-wide`` runs, which check safety only.

3.1 Counterexamples
~~~~~~~~~~~~~~~~~~~

Five counterexamples were found against the protocol as first written. Each
is kept as a variant in ``model-counterexamples``, and each sequence below can
be replayed on the testbench.

**Held response changes on a main reset.** The ring writes a shadow register.
The main side executes it, sets the response to OK and flips ``ack_toggle``.
``rst_n`` is then held low for four ``clk`` cycles before the ring side has
seen the flip. The logic reset loads RESET into the response and clears the
read data while the ring side is about to sample them, asynchronously, so the
ring can take any mix of old and new bits (for a read, OK with cleared data).
Fix: the response register is written only on the cycle that flips
``ack_toggle``. In reset, the copy that flips ``ack_toggle`` writes RESET on
the same cycle, and a response already given is held.

**The ring side never learns of a main reset between two accesses.** The ring
writes c(+2) to the shadow and takes OK. ``rst_n`` is held low for four
``clk`` cycles while no access is in flight, or while the next toggle is still
in the main synchronizer. The ring then applies, and the apply is answered OK
but loads the reset shadow. A following commit now commits the preset, and no
access was ever answered RESET. Fix: a main reset sets a flag, the first
transfer after the reset is answered RESET without being executed, and that
answer clears the flag. A ring side may therefore see RESET twice for one
reset.

**Reset of the main synchronizer repeats a write.** If the main reset clears
the ``req_toggle`` synchronizer, the copy returns ``ack_toggle`` to 0 after a
write has been answered, which sends the ring side a toggle for nothing, and
after release the main side executes the held write again. The synchronizer
flops in both directions are therefore not reset.

**Reset of the held request.** If the ring reset clears the held request while
the main side has not read it, the main side executes a cleared request. With
the main side answering within about eight ``clk`` cycles, less than one
``ring_clk`` cycle, this cannot happen at the planned clocks, but the bridge
would depend on the clock ratio. The held request is therefore not reset,
like ``req_toggle``.

**Reset margin.** With two delay stages instead of three, a request accepted
on the edge where the reset synchronizer output rises has its write and
status on the edge where the logic resets, so no status is sent. With three
stages, the status comes one edge before the reset, and no accepted request
loses its status. The write of such a request is lost to the reset one edge
after its status.

3.2 Decisions
~~~~~~~~~~~~~

The following choices were made where the protocol text was silent, and the
models check them as listed.

* The engine is idle when no request is in its read, evaluate or write
  stage. An apply or ring preset may fire on the accept edge, where it goes
  first, and from the edge after the status edge.
* The engine writes back the whole candidate as read, ring taps included. Any
  apply between read and write would then overwrite the ring taps, which the
  models check never happens.
* ``trn_req_ready`` is a register, set after the status edge and gated by the
  synchronizer output. A command that starts waiting on an edge is not seen
  by the ready of that edge, which gives the apply-goes-first case.
* The logic takes its reset values on the fourth edge after the
  synchronizer output rises (three delay stages, synchronous reset).
* The limits in force are those of the pending set at the evaluate edge. A
  partner preset is evaluated like a step, and "further past" means strictly
  further, so a hold is accepted while a limit is broken.
* A ring commit now is answered on the word whose strobe it causes, and an
  apply or ring preset when it fires, so no later ring access can overtake
  them at any clock ratio.
* The main reset also resets the shadow to the preset taps and reset limits.
* The RTL keeps the ``trn_req_ready`` stall of the Tradewind-FFE Interface
  Specification, section 6, while an apply or ring preset waits. The
  pipeline model also passes without it. With ``COMMAND_STALL`` false it
  passes with the same state count, because an apply waiting at the next
  acceptance goes first on that edge.


4 Running the models
--------------------

The targets of ``model/murphi/model.mk`` are given in the following table.
Rumur's generated C is compiled with ``cc -O2 -mcx16``, and the build folder
is ``build/murphi``.

=========================  ==================================================
Target                     Action
=========================  ==================================================
``model``                  Builds and runs both models. Fails on any property,
                           or on a run past 300 s.
``model-counterexamples``  Runs the five variants of section 3.1 and fails
                           unless each breaks the named property.
``model-wide``             Runs the message model at the wider bounds of
                           section 3, about four minutes each.
=========================  ==================================================
