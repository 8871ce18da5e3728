Interface
=========

The array has one clock, ``clk``, and five valid/ready interfaces: two
completion-event streams and the work-request port on the west edge, towards
the transport engine, and the configuration request and response streams on
the north edge, towards the host interface's packet router. Every data port is
registered inside the array. ``NUM_LANES`` sets the number of lanes. It is 6
in this design (6 to 10 allowed), and lane ids are 4 bits. Widths are in bits,
cycles are ``clk`` cycles and edge N is the Nth rising edge.

Ports
-----

Budgets are input and output delays against ``clk``, with a minimum of 0.
The clock period is 1,250 ps in the ``func`` and ``mbist`` modes and 10 ns in
``shift``. Every budget given in ps holds in all three modes. The scan ports
take 40% of the period in every mode (4 ns in ``shift``, 500 ps in ``func``
and ``mbist``). ``scan_en`` is 0 in ``func`` and ``mbist`` and 1 in
``shift``, and ``mbist_mode`` is 1 in ``mbist`` only.

========================  ===  =====  ======  ==============================
Port                      Dir  Width  Edge    Budget
========================  ===  =====  ======  ==============================
``clk``                   in   1      south   at the southwest corner
``rst_n``                 in   1      south   input 300 ps, at the southwest
                                                corner
``ev0_valid``             in   1      west    input 450 ps
``ev0_data``              in   32     west    input 450 ps
``ev0_ready``             out  1      west    output 500 ps
``ev1_valid``             in   1      west    input 450 ps
``ev1_data``              in   32     west    input 450 ps
``ev1_ready``             out  1      west    output 500 ps
``wr_valid``              out  1      west    output 500 ps
``wr_data``               out  128    west    output 500 ps
``wr_ready``              in   1      west    input 450 ps
``cfg_valid``             in   1      north   input 650 ps
``cfg_data``              in   64     north   input 650 ps
``cfg_last``              in   1      north   input 650 ps
``cfg_ready``             out  1      north   output 650 ps
``rsp_valid``             out  1      north   output 650 ps
``rsp_data``              out  64     north   output 650 ps
``rsp_last``              out  1      north   output 650 ps
``rsp_ready``             in   1      north   input 650 ps
``scan_en``               in   1      south   held per mode
``scan_in``               in   16     south   input 40% of the period
``scan_out``              out  16     south   output 40% of the period
``mbist_mode``            in   1      south   held per mode, changed only in
                                                reset
``mbist_done``            out  1      south   output 500 ps
``mbist_fail``            out  1      south   output 500 ps
========================  ===  =====  ======  ==============================

Handshake
~~~~~~~~~

A word transfers on an edge at which its valid and ready are both high. Once
the array raises ``wr_valid`` or ``rsp_valid`` it holds the valid and the data
until the transfer, except when ``rst_n`` goes low. The array does not require
the same of its senders. Its ready outputs depend on its own registers and on
``rst_n`` only, never on a valid input, and ``wr_ready`` and ``rsp_ready``
reach only registers. No input port has a combinational path to an output
port other than ``rst_n``.

Every ready and valid output is low while ``rst_n`` is low and until the
ports open after reset (see `Reset`_). Once the ports are open, with nothing
offered and every response taken, ``cfg_ready``, ``ev0_ready`` and
``ev1_ready`` are high.

Events, tasks and work requests
-------------------------------

An event word carries the counter index in ``[9:0]`` and an unsigned
increment in ``[31:10]``, zero-extended to 32 bits. Counters are 32 bits and
wrap modulo 2^32. The index maps to bank ``index[1:0]``, word ``index[9:3]``
and half ``index[2]`` (half 0 is word bits 31:0, half 1 bits 63:32).

.. table:: Task (128 bits)

   ==============  =========  ==============================================
   Field           Bits       Note
   ==============  =========  ==============================================
   opcode          [127:124]  WAIT 1, SEND 2, RECV 3, others refused at load
   queue pair      [123:100]
   counter index   [99:90]    WAIT only
   threshold       [89:58]    WAIT only
   buffer offset   [57:26]
   length          [25:0]
   ==============  =========  ==============================================

Bits 127:64 of a task are stored in the lane's ``hi`` SRAM and 63:0 in its
``lo`` SRAM, at the same address. A lane holds 256 tasks at addresses 0 to
255.

A work request is a SEND or RECV task with bits [89:58] replaced by a tag.
Every other bit is as stored. WAIT tasks never appear at ``wr_*``.

.. table:: Work-request tag (``wr_data[89:58]``)

   =========  ============
   Bits       Field
   =========  ============
   [89:73]    0
   [72:69]    lane
   [68:66]    context
   [65:58]    task address
   =========  ============

Configuration packets
---------------------

A request packet is a header word followed by its payload words, with
``cfg_last`` high on its final word. Every request packet gets exactly one
response packet (a header word, then payload words, ``rsp_last`` high on the
final word), and responses leave in request order. The loader handles one
packet at a time. Packets take effect in order: every check and status read
of a packet sees the effects of all packets before it, so a START right
behind a WRITE_TASKS fetches the new tasks. ``cfg_ready`` can go low in the
middle of a packet (while a lane's task write buffer is full) and can stay low
until the previous packet's response has been taken, so the router must
accept responses without waiting to send its next request.

.. table:: Request header

   =======  =============  ==================================================
   Bits     Field          Meaning
   =======  =============  ==================================================
   [63:60]  kind           1 WRITE_TASKS, 2 SET_COUNTER, 3 READ_COUNTER,
                           4 START, 5 READ_STATUS, 6 CANCEL (release 1.2)
   [59:56]  lane           WRITE_TASKS, START, CANCEL, READ_STATUS of a lane
   [55:53]  context        START, CANCEL
   [52]     target         READ_STATUS, 0 for the lane's eight contexts, 1
                           for the MBIST result (lane ignored)
   [47:40]  address        first task address (WRITE_TASKS, START)
   [39:31]  count          number of tasks, 1 to 256 (WRITE_TASKS, START)
   [29:20]  counter index  SET_COUNTER, READ_COUNTER
   [15:0]   tag            echoed in the response header
   =======  =============  ==================================================

Header bits not listed are ignored.

.. table:: Payload and response

   ====================  ===========================  ========================
   Kind                  Request payload              Response payload
                                                      (OK only)
   ====================  ===========================  ========================
   WRITE_TASKS           2 x count words, for task i  none
                         ``task[127:64]`` then
                         ``task[63:0]``, written to
                         address + i
   SET_COUNTER           1 word, new value in [31:0]  none
                         and bits [63:32] ignored
   READ_COUNTER          none                         1 word, value in [31:0],
                                                      upper bits 0
   START                 none                         none
   READ_STATUS           none                         8 context words
                                                      (target 0) or 1 MBIST
                                                      word (target 1)
   CANCEL (release 1.2)  none                         none
   ====================  ===========================  ========================

The response header carries the kind as received in [63:60], the status code
in [59:56] and the tag as received in [15:0], with all other bits 0. A
response with a status other than OK is a header only.

Status codes
~~~~~~~~~~~~

The checks run in this order and the first that fails gives the code.

====  ============  =========================================================
Code  Name          Condition
====  ============  =========================================================
0     OK
1     BAD_KIND      kind not 1 to 6
2     MBIST_MODE    MBIST mode is active and the kind is not READ_STATUS
3     BAD_LANE      lane >= ``NUM_LANES`` (WRITE_TASKS, START, CANCEL,
                    READ_STATUS target 0)
4     BAD_RANGE     count = 0, or address + count > 256 (WRITE_TASKS, START)
5     CONTEXT_BUSY  START on a context that is RUN or WAIT, or CANCEL on a
                    context that is RUN (release 1.2, see `Cancel`_)
6     BAD_OPCODE    a WRITE_TASKS task whose opcode is not WAIT, SEND or RECV
7     BAD_LENGTH    ``cfg_last`` before or after the final word that the
                    header implies
====  ============  =========================================================

On an error the rest of the packet, up to and including the word with
``cfg_last``, is dropped, and the response is sent after that word has been
accepted. Codes 1 to 5 are header checks and win over a wrong length. A
task's opcode is checked when its first word arrives, so BAD_OPCODE also wins
over a length error found on or after that word.

What an erroneous packet leaves behind:

* WRITE_TASKS with BAD_OPCODE: the tasks before the bad one are written, the
  bad one and all later ones are not.
* WRITE_TASKS with BAD_LENGTH: every task received in full (both words) is
  written. When the packet is too long, all count tasks are written and the
  extra words are dropped.
* Every packet refused with a code from 1 to 5 has no effect, and neither
  has a SET_COUNTER, READ_COUNTER, START, READ_STATUS or CANCEL with
  BAD_LENGTH.

Effects
~~~~~~~

* WRITE_TASKS writes the tasks into the lane's SRAMs. Its response is sent
  only after every written task is in the SRAMs.
* SET_COUNTER sets the 32-bit counter and broadcasts the new value like any
  update, so it can wake a waiting context.
* READ_COUNTER returns the value at the moment its operation runs in the
  bank, and broadcasts it like a PROBE.
* A SET_COUNTER or READ_COUNTER runs in its bank after every event accepted
  up to the edge that takes its last word, and before its response leaves.
* START (lane, context, address, count) is allowed on an IDLE or DONE
  context. It sets RUN, task address = address and last address =
  address + count - 1.
* CANCEL (lane, context) returns a WAIT or DONE context to IDLE and refuses
  a RUN one (release 1.2, see `Cancel`_).
* READ_STATUS returns a snapshot. Each context's word is sampled when it is
  built, with no atomicity between contexts.

.. table:: READ_STATUS context word (target 0, contexts 0 to 7 in order)

   =======  ============  ====================================================
   Bits     Field         Value
   =======  ============  ====================================================
   [63:62]  state         0 IDLE, 1 RUN, 2 WAIT, 3 DONE
   [61:54]  task address  next task to fetch, or the WAIT task itself in WAIT,
                          or last + 1 modulo 256 in DONE (0 when last = 255)
   [53:46]  last address
   [45:42]  0
   [41:32]  wait index    of the context's most recent WAIT since the last
                          reset, 0 before its first
   [31:0]   threshold     of the context's most recent WAIT since the last
                          reset, 0 before its first
   =======  ============  ====================================================

An IDLE context's word is all zero. Wait index and threshold are written only
when a WAIT arms the context, so in RUN and DONE they show the most recent
WAIT since the last reset, and they read 0 until the context's first WAIT
after a reset. Because fetches run ahead of issue, a RUN word's task address
can be any address from the oldest SEND or RECV not yet issued, or WAIT not
yet armed, to last + 1.

.. table:: READ_STATUS MBIST word (target 1)

   ========  =================================================
   Bits      Field
   ========  =================================================
   [63]      done
   [62]      fail, the OR of all per-macro fail bits
   [61]      MBIST mode active
   [2N+3:0]  per-macro fail bits, N = ``NUM_LANES``
   others    0
   ========  =================================================

.. table:: Per-macro fail bits

   ======  =========================  =============
   Bit     Macro                      At six lanes
   ======  =========================  =============
   2l      lane l, ``lo`` SRAM        0, 2, ... 10
   2l + 1  lane l, ``hi`` SRAM        1, 3, ... 11
   2N + b  counter bank b (0 to 3)    12 to 15
   ======  =========================  =============

At six lanes the fail bits occupy [15:0] of the MBIST word.

In functional mode the MBIST word reads done, fail, active and every fail bit
as 0.

Contexts and scheduling
-----------------------

A RUN context fetches its tasks in address order and never past its last
address. SEND and RECV tasks become work requests. Within one context the work
requests of a run leave in task-address order, and ahead of those of a later
START of the same context. Order between contexts and between
lanes is free.

A WAIT (index i, threshold t) arms its context: state WAIT with wait index i
and threshold t, and a PROBE of counter i, which adds 0 and broadcasts the
current value. The context wakes on the first broadcast of counter i whose
value v gives a non-negative (v - t) as a signed 32-bit number, that is,
(v - t) modulo 2^32 below 2^31. The context is
armed before its probe reads the counter, so a wait that is already satisfied
when it arms wakes on the probe's broadcast. On its wake the context becomes
RUN at the task after the WAIT, or DONE if the WAIT was at the last address.
A context whose last task is a SEND or RECV becomes DONE when that task is
decoded in its lane, which is before its work request leaves. A START on the
context is accepted from then on.

Each lane fetches one task per cycle, in this priority:

#. Woken contexts whose next task is SEND or RECV, or not yet known to the
   lane.
#. Woken contexts whose next task is a WAIT.
#. Runnable contexts, round robin.

Task writes take the lane's SRAM cycle ahead of the third group and behind
the first two.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

* An event accepted at edge 0 that satisfies a wait gives the dependent work
  request with its ``wr_*`` handshake at edge 7, or at edge 8 when the event
  lost its bank for one cycle (to the other stream or to an aged side
  operation). This holds when the issue port is free (``wr_ready`` high and
  no other work request queued in the array), the context is waiting when
  the update is broadcast, its next task is SEND or RECV and no other woken
  context of its lane is ahead of it in the order above.
* The array issues one work request per cycle while two or more lanes have
  SEND or RECV tasks ready and ``wr_ready`` is high. One lane alone issues at
  most two in three cycles.
* Each stream accepts one event per cycle while the two streams hit different
  banks and no aged side operation is pending for its bank. Two streams on
  one bank share it at one event per cycle.
* A side operation (PROBE, SET, READ) that has waited 16 cycles at the head
  of its bank's queue takes the bank within 3 more cycles.
* WRITE_TASKS writes one task every five cycles into a lane that has no
  woken fetch: the loader sends a task's two words only when both write
  credits are back, so 64 tasks take 325 cycles with the words offered every
  cycle.

Cancel
------

CANCEL (kind 6, release 1.2) frees a context whose schedule cannot finish,
such as a WAIT on a peer that has failed, without the array reset that would
also clear the other contexts, the queued events and work requests and every
counter. The request is a header with ``cfg_last`` high that names the lane
in [59:56] and the context in [55:53], and it is answered by a header alone.
The checks that apply are MBIST_MODE, BAD_LANE, CONTEXT_BUSY and
BAD_LENGTH, in that order. In MBIST mode a CANCEL is refused with
MBIST_MODE and reaches no lane.

The lane applies the cancel at one edge and decides from the context's state
at that edge.

.. table:: CANCEL by context state

   ==========================  ==========  ============
   State at the cancel's edge  New state   Status
   ==========================  ==========  ============
   IDLE                        IDLE        OK
   WAIT                        IDLE        OK
   DONE                        IDLE        OK
   RUN, started or woken       unchanged   CONTEXT_BUSY
   ==========================  ==========  ============

CANCEL reaches the lanes in packet order with START and the task writes. Its
response leaves after the cancel's edge, and every status that a later
packet reads (the busy check of START, READ_STATUS) is sampled after that
edge. A cancelled context therefore accepts the next START and reads all
zero in READ_STATUS, as every IDLE context does.

A cancelled WAIT context is disarmed at the cancel's edge, and no later
broadcast wakes it, not even that of its own probe. The probe still runs and
broadcasts the counter, as it does when its context wakes from another
update.

Work requests decoded before the cancel still leave, in task-address order
and ahead of every work request of a later START of the same context. These
are a WAIT context's SEND and RECV tasks ahead of its WAIT and a DONE
context's last task. Nothing else of the cancelled run changes the context
after the cancel or after a START that follows it.

A CANCEL with payload words changes nothing. After its last word the
context's status is read, as for the busy check of START, and the answer is
CONTEXT_BUSY when it shows RUN and BAD_LENGTH otherwise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two streams on one bank in one cycle
     - The event that has already lost a cycle goes first, else stream 0.
       The other goes in the next cycle. No event loses more than one cycle.
   * - A side operation and a stream event on one bank
     - The event goes. The side operation takes any cycle that no event
       claims. Once aged (16 cycles at the head of its queue) it takes the
       bank when no event for that bank has already lost a cycle and at most
       one port register holds an event for it, which then loses one cycle.
       While it is pending, a stream whose port register holds an event for
       that bank does not accept a new event, so it runs within 3 cycles.
   * - A task write and a fetch in one lane
     - A woken context's fetch goes first. The write is held and the loader
       stalls, which can hold ``cfg_ready`` low. The write goes ahead of
       ordinary fetches.
   * - A task write into the range of a RUN or WAIT context
     - The context runs the old or the new task, and the order is free.
       Host software must not do this.
   * - Two operations on one counter word (one counter, or both halves)
     - The results are those of running the operations one after the other
       in bank order, because the bypass works on the word address.
   * - A SET (or READ) and an event ADD on one counter
     - Applied one after the other in the bank's order, which is free. Each
       is atomic and each broadcasts its result.
   * - A probe still pending or held when its context wakes from another
       update
     - The probe still runs and broadcasts the counter. The context is
       already RUN and ignores it.
   * - START on a context whose last task is fetched but not yet decoded
     - Refused with CONTEXT_BUSY, because the context is still RUN.
   * - Two contexts waiting on one counter
     - Both compare the same broadcast, and each wakes if its threshold is
       met, in the same cycle.
   * - Two work requests from one context
     - Leave in task-address order.
   * - A wake and a CANCEL of one context at one edge (release 1.2)
     - The wake wins. The context becomes RUN, or DONE if its WAIT was at
       the last address, and the CANCEL is refused with CONTEXT_BUSY.
   * - CANCEL of a WAIT context whose probe is still queued in a busy bank
       (release 1.2)
     - The CANCEL is accepted and the context stays IDLE. The probe still
       runs and broadcasts the counter, and its broadcast does not wake the
       cancelled context.
   * - An accepted START and then CANCEL of the same context, back to back
       (release 1.2)
     - The CANCEL is judged on the state that the START left, never on the
       IDLE state before it. A context that is still running is refused
       with CONTEXT_BUSY. A schedule whose first task is a WAIT can arm in
       the three edges between the two, and the CANCEL then finds it WAIT
       and returns it to IDLE with OK.
   * - An accepted CANCEL and then START of the same context, back to back
       (release 1.2)
     - START is accepted, because its busy check reads the context after the
       cancel's edge.
   * - An accepted CANCEL and then READ_STATUS of the lane, back to back
       (release 1.2)
     - The cancelled context's word is all zero.
   * - CANCEL of a WAIT context whose SEND or RECV work requests from ahead
       of its WAIT are still queued (release 1.2)
     - The CANCEL is accepted. The queued requests leave in task-address
       order, ahead of every work request of a later START of the context.

Reset
-----

``rst_n`` is synchronous and active low. It is a reset of the array alone,
and the adapter's other blocks may keep running.

* From the first cycle ``rst_n`` is low until the counter sweep has finished,
  every ready and valid output is low (``ev0_ready``, ``ev1_ready``,
  ``wr_valid``, ``cfg_ready``, ``rsp_valid``). This holds for a pulse of one
  cycle too. A word offered in that time is not taken, and the sender can
  offer it again once the ports open.
* The sweep zeroes all 1,024 counters. The ports open about 131 cycles after
  ``rst_n`` returns high (two staging cycles and 128 sweep cycles). A bench
  must wait for the ready signals rather than count cycles, and a transfer in
  the first open cycle is taken normally.
* Contexts go IDLE and every queue empties. Events accepted and work requests
  queued before the reset are lost.
* Task SRAM contents are kept. A task whose write was in progress when
  ``rst_n`` fell may be left with old data in one SRAM and new data in the
  other.
* A reset ends every packet in progress on ``cfg_*`` and ``rsp_*``. The
  adapter restarts its router's packets with the array's reset. A request
  packet cut short gets no response, and a response cut short (no
  ``rsp_last``) is discarded by the router. After the reset, the first
  ``cfg_*`` word accepted is a header.

MBIST mode
----------

``mbist_mode`` is sampled while ``rst_n`` is low, and the value in the last
reset cycle holds until the next reset. With it high, the controller runs
March C- on every macro in parallel once the staged reset releases, with no
counter sweep. In this mode:

* ``ev0_ready``, ``ev1_ready`` and ``wr_valid`` stay low, and the schedulers
  and the counters' side port are idle.
* ``cfg_*`` and ``rsp_*`` open when the staged reset releases. The loader
  answers READ_STATUS (every lane context reads IDLE) and refuses every other
  kind with MBIST_MODE.
* ``mbist_done`` rises within 6,000 cycles after ``rst_n`` returns high and
  stays high until the next reset. In the bench on RTL at six lanes it is
  first high after edge R + 2,569, edge R being the first edge that samples
  ``rst_n`` high (the edge R of the integration notes, Reset), and the count
  does not depend on the number of lanes. ``mbist_fail`` is the OR of the
  per-macro fail bits and is meaningful once ``mbist_done`` is high.
* A passing test leaves every task SRAM word and every counter word at zero,
  so schedules must be loaded again after MBIST.

The result is cleared by the next reset, which returns to functional mode when
``mbist_mode`` is low. In functional mode ``mbist_done`` and ``mbist_fail``
are 0.

Scan
----

``scan_en`` high selects shift. It also opens every clock gate through its
test enable, and it holds every macro's chip and write enables low, so shift
leaves the SRAM contents unchanged. Sixteen chains run from ``scan_in[k]`` to
``scan_out[k]``, with lengths within 5% of each other. Every stage inverts the
shifted bit, so a bit arrives at ``scan_out[k]`` inverted once for each flop
in chain k. In RTL ``scan_in`` is unused and ``scan_out`` is 0, because the
chains are stitched after placement. Outside shift, ``scan_out[k]`` shows
the last flop of chain k, which can be unknown after reset. ``scan_en`` must
be low in functional and MBIST operation.

Changes in release 1.2
----------------------

Release 1.2 adds request kind 6, CANCEL (see `Cancel`_), and BAD_KIND now
means a kind other than 1 to 6. The rows marked release 1.2 in the tables
above are new. Release 1.1 has no kind 6 and answers it BAD_KIND, in MBIST
mode too. Ports, timing, reset and the other kinds are unchanged.
