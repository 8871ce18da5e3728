CANCEL models
=============

We check CANCEL with two Murphi models and rumur. The message model of
release 1.1 gets CANCEL through ``eco/model.patch``, and a new model,
``coe_context_pipe.m``, follows one lane's context pipeline cycle by cycle.
``make model-cancel`` runs both from the patched copy that ``make eco-source``
builds, each with a limit of 300 s, and writes the logs to
``build/model_cancel/``. ``make model-cancel-bad-variants`` fails unless every
known-bad setting below is caught. ``make model`` and ``make
model-bad-variants`` run these targets as well.

Context pipeline (coe_context_pipe.m)
-------------------------------------

The model is one lane with two contexts. It holds the lane's context table
(state, task address, ``passed``, ``woken`` and ``next_known``), the
matcher's ``armed`` and ``wake`` registers, the fetch stage, which is one
register deep and holds a fetch or a note of the next opcode, and the loader's
packet sequence on the START bus. Tasks 0 and 1 are WAITs and task 2 is a
SEND. Context 0 runs tasks 0 to 1 and becomes DONE when its last WAIT wakes,
and context 1 runs tasks 1 to 2 and becomes DONE when the SEND decodes.

In each cycle the lane may take any candidate that its registers allow, or
none. A woken context can always be fetched, and a runnable context can be
fetched or a waiting one peeked only while no context is woken. This covers
every scheduling order, credit stall and task write slot. An armed matcher
may match in any cycle, and a free loader may take a START or a CANCEL of
either context. The lane follows the patched RTL:

* The context update gives START priority, then the cancel, then the arm,
  then fetch, wake, decode and note.
* The cancel is refused when the context is RUN, or WAIT with its wake
  registered for that edge. Otherwise a WAIT or DONE context goes IDLE with
  ``passed``, ``woken`` and ``next_known`` cleared, and its matcher is
  disarmed, which also drops a match found in that cycle.
* A run fetch of a context whose WAIT arms at the same edge becomes a note.
* A note that lands on an IDLE context is ignored.

The loader's timing sets the shortest gaps between packets. Edges are
counted from the edge at which the header is taken.

========  ============================  ============  ===========
Packet    Status read                   Applied       Next header
========  ============================  ============  ===========
START     in the cycle after edge 1     edge 4        edge 5
CANCEL    none                          edge 3        edge 6
========  ============================  ============  ===========

The lane registers a cancel request before it decides, so a CANCEL is
applied at edge 3. The model takes the next header at edge 5 after either
packet, one edge sooner than the loader does after a CANCEL, which only adds
cases. A START therefore follows an accepted CANCEL by 6 edges at the least
in the model (7 in the RTL), and a CANCEL follows a START by 4.

Every fetch, note and matcher entry carries a ghost bit that is set when a
cancel or a START of its context comes before it lands. The model checks
that

* no fetch from before a cancel or START decodes (as an arm or as a task),
* no note from before a cancel or START changes ``next_known``,
* no wake from before a cancel or START is applied,
* a START never lands on a context that has left IDLE or DONE since its
  status was read,
* an IDLE context has ``passed``, ``woken``, ``next_known``, ``armed`` and
  ``wake`` clear, and only a WAIT context is armed or has a wake registered.

Message model with CANCEL (eco/model.patch)
-------------------------------------------

The patch gives each context a matcher entry (``armed``, the registered
``wake`` and the WAIT it was armed for). A broadcast that meets the armed
threshold is registered and wakes the context at the next clock, and the
woken context can be fetched in that same cycle, as before. The existing
checks stay, and "no lost wake" now leaves out a context whose wake is
registered.

CANCEL is a choice of the clock rule, for the context named by
``CANCEL_CONTEXT`` (context 1). It is decided from the state and the
registered wake before the cycle's broadcasts, as at the lane's edge. A
waiting context without a registered wake goes IDLE and its matcher is
disarmed, so a match in the same cycle is dropped. Its probe stays where it
is and still runs, and work requests already decoded stay in the issue
queue. A RUN context or a woken one refuses, which changes nothing. START and
CANCEL are both whole steps at this level, so they keep their order. A cancel
of a DONE context only renames the state, because START takes IDLE and DONE
alike, so it is left out here. The pipeline model covers it.

Two new invariants are checked:

* No idle context wakes. A wake is registered only for a context that is not
  IDLE, and the existing check that no task decodes for a context that is
  not running still holds.
* No wake from a stale entry. A registered wake belongs to a waiting context
  and to the WAIT that context is in, so a wait armed again after CANCEL and
  START is woken only through its own entry. With "no lost wake" it is also
  never left waiting with its threshold met.

The order check of work requests knows where a run was cut. At a cancel, the
youngest queued request of the context is marked as the last of its run, or
the ghost is cleared when none is queued, and the next request must then be
the first transfer of the program. This checks that requests decoded before
the cancel leave in task order and ahead of the new run's requests.

Context 1 was chosen because it has work requests on both sides of its WAIT
and waits on B, which shares bank 0 with A. A first version that let CANCEL
reach both contexts, as a rule of its own, had 29,046,250 states and ran
727 s. To fit the time limit we also no longer fire ``wr_ready`` high with
an empty issue queue, and the order ghost is cleared after a run's final
transfer. Neither changes what is checked.

Results
-------

Runs of ``make model-cancel`` on the shared 15-thread machine, which other
jobs kept at a load average of 10 to 20.

===================================  ==========  ============  ==========
model                                states      rules fired   time
===================================  ==========  ============  ==========
coe_messages, patched                7,101,063   154,613,801   208 s, 216 s
coe_context_pipe                     3,437       11,771        below 1 s
===================================  ==========  ============  ==========

No error was found in either model with its committed settings. The patched
message model used up to 216 s of its 300 s in two runs, so a busier
machine can push it over the limit. We also ran it once with ``CANCEL_CONTEXT`` set to 0, which found
no error in 8,907,372 states and 210,982,500 rules fired, but took 329 s and
so is not part of ``make model``. The bad variants below take about 20 s
together.

We made sure the pipeline model reaches the cases it is meant to cover by
adding a temporary error at each and seeing it reported: a drop of a WAIT and
of a DONE context, a cancel refused for a registered wake, a note landing at
the cancel's edge and one landing a cycle later on the IDLE context, and a
WAIT armed again after CANCEL and START. A note still in flight when a START
lands on an IDLE context was not reached, as the gap of at least 6 edges leads one to
expect. In the same way the patched message model reaches the probe of a
cancelled wait broadcasting a value that meets its threshold while the
context is IDLE, and context 1 arming on B again while the probe of its
cancelled wait is still queued.

Bad variants
------------

==========================  ========================  ==========================================
variant                     setting                   caught by
==========================  ========================  ==========================================
messages_no_drain           ``DRAIN_RULE`` false      side operation kept from its bank
messages_late_arm           ``ARM_BEFORE_PROBE``      invariant "no lost wake"
                            false
messages_no_disarm          ``DISARM_ON_CANCEL``      invariant "no idle context wakes"
                            false
context_pipe_late_note      ``NOTE_SEES_CANCEL``      a note from before a cancel or START lands
                            false
context_pipe_wake_ignored   ``CANCEL_SEES_WAKE``      an arm from before a cancel or START lands
                            false
==========================  ========================  ==========================================

The first two are release 1.1's variants, run again on the patched model.

Matcher left armed. Context 1 arms on B, and an event on B meets the
threshold in the cycle whose edge cancels the context. The match is
registered for the IDLE context within seven steps. The traces differ from
run to run, because the search is spread over threads. A bench test needs a
cancel with an event that meets the threshold in the same cycle, and one with
an event that meets it while the probe of the cancelled wait is still
queued.

Note kept on an IDLE context. A context starts and its WAIT arms. The lane
peeks at that context in the cycle whose edge applies the cancel, and the note
lands one edge later on the IDLE context and sets ``next_known``.

Cancel that ignores the wake. Context 0's WAIT arms and matches, and the
cancel's edge is the one at which the wake is applied. Decided from the state
alone, the cancel drops the context, but the woken fetch of task 1 taken at
the same edge still decodes and arms the cancelled context. This is why the
lane reads the registered wake and lets it win.

Findings
--------

An accepted START and then CANCEL of the same context, back to back, does
not always end in CONTEXT_BUSY. When the context's first task is a WAIT and
the lane fetches it at once, the steps are these:

#. START is applied at edge S and the context is RUN.
#. At edge S+1 the lane fetches the WAIT, and the loader takes the CANCEL
   header.
#. At edge S+2 the WAIT arms and the context is WAIT.
#. At edge S+3 the cancel finds WAIT with no wake, and the context goes IDLE
   with status OK.

The outcome follows the table of CANCEL by state, but the row for this case
in Interface, section "Where requests meet", gives CONTEXT_BUSY and is wrong
for such a schedule. The bench test of this case needs a schedule that starts
with a WAIT as well as one that starts with a SEND or RECV, and must expect OK
and an IDLE context for the first when nothing else delays the fetch. No
other counterexample was found.

What is left out
----------------

* The pipeline model has no issue queue, credits, write buffer, MBIST or
  probes, and ``next_wait`` is left out because it only ranks woken contexts.
  Counter values are not modelled, so a match can come in any cycle while a
  matcher is armed.
* A CANCEL of the wrong length is in neither model. It only reads the status,
  which changes nothing.
* The message model sends CANCEL to context 1 only. Context 0 cancels are in
  the pipeline model and in the one-off run above.
* READ_STATUS is not modelled. The pipeline model reads the status only for
  the busy check of START.
* Liveness is not checked, as in release 1.1.
