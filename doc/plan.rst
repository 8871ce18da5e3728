Plan
====

Design
------

``coe_array`` (Rhodizite-COE) is the collective offload engine array of the
host channel adapter. It sits between the transport engine, on its west edge,
and the host interface's packet router, on its north edge. Host software loads
each collective's schedule into the engine lanes as 128-bit WAIT, SEND and RECV
tasks through configuration packets. The transport engine streams completion
events in, each of which adds to one of 1,024 32-bit counters, and the array
streams work requests back out once the waits that guard them are satisfied.

We build the array flat in ASAP7 at 800 MHz (1,250 ps) with six lanes
(``NUM_LANES`` = 6) and 2 x 6 + 4 = 16 SRAM macros, 12 task SRAMs and 4
counter SRAMs. The requirement's 20 macros hold at the planned eight lanes.
The size rule in `Size`_ set six lanes, because six come nearest the target of
about 48,000 placed cells (about 56,000 projected). The ports, packet formats
and visible behaviour are specified in *Interface*, and the outline, regions,
pins and power grid are derived in *Floorplan*.

Units
-----

N is ``NUM_LANES``.

======================  ===========  =======================================
Module                  Count        Contents
======================  ===========  =======================================
``coe_event_port``      2            stream port register, ``waited`` flag
``coe_counter_bank``    4            bank pipeline, bypass, broadcast slot
``coe_counter_unit``    1            ports, banks, steering, side queues,
                                     sweep
``coe_lane``            N            contexts, scheduler, fetch, issue queue
``coe_wake_matcher``    1 per lane   index match, signed compare
``coe_issue_arbiter``   1            round robin, two-entry output buffer
``coe_cfg_loader``      1            packet checks, task writes, responses
``coe_mbist_ctrl``      1            March C- sequencer
``coe_sram_collar``     2N + 4       MBIST mux, compare, sticky fail bit
``coe_task_sram``       2N           ``fakeram_256x64`` wrapper
``coe_counter_sram``    4            ``fakeregfile_128x64`` wrapper
``coe_clock_gate``      32           ``ICGx2_ASAP7_75t_R`` wrapper
``coe_reset_pipe``      1            reset staging, ``ports_open``
``coe_array``           1            output gating, wiring, status OR
======================  ===========  =======================================

Pipeline
--------

The path that the latency bound counts runs through two SRAM reads, one in a
counter bank and one in a lane. Edge 0 is the edge on which the event is
accepted at ``ev*``.

====  ==========================================================  ===========
Edge  Registered at this edge                                     Where
====  ==========================================================  ===========
0     event in its stream's port register                         west edge
1     bank steering done, counter read address latched            hub
2     read data, half select, bypass and add give the new value   hub
      in the bank's sum register
3     write lands from the sum register, the broadcast is         spine,
      compared in every lane and registered as a wake             lanes
4     scheduler picks the woken context, task address latched     lane
      in both task SRAMs
5     task data in the issue queue, in work-request format        lane
6     arbiter grants the lane and loads the output buffer         hub
7     work request accepted at ``wr_*``                           west edge
====  ==========================================================  ===========

That is 7 cycles against the bound of 8. An event that loses its bank for one
cycle (to the other stream or to an aged side operation) is steered at edge 2
instead of edge 1, and its work request is accepted at edge 8. No event loses
its bank twice, which `Bank steering`_ shows. Because the bound has one cycle
of slack and that cycle is already taken by the lost bank, neither the
broadcast nor the issue path may take a repeater stage.

The bound holds when the issue port is free (``wr_ready`` high and no other
work request queued in the array), the context is already waiting when the
update is broadcast, its next task is SEND or RECV, and no other woken context
of its lane is ahead of it in fetch order. Latency under full load is reported
by the workload run and is not bounded.

Throughput follows from three rules:

* The arbiter grants one lane a cycle, so the array issues one work request
  per cycle whenever two or more lanes have SEND or RECV tasks ready and
  ``wr_ready`` is high.
* A lane's two-entry issue queue is guarded by registered credits. A credit
  freed by a grant at edge k+2 is reused for a fetch at edge k+3, three
  cycles after the fetch that used it, so one lane alone issues two requests
  in three cycles.
* Each stream takes one update per cycle when the two streams hit different
  banks. When they hit one bank they share it, one update per cycle between
  them. The one exception is an aged side operation (see `Side queues and
  the aged take`_), which costs the streams aimed at its bank up to two
  accept cycles and one of their events one cycle of latency, at most once
  per side operation, and no side operation ages in less than 16 cycles.

Counter banks
-------------

Each of the four banks is a ``fakeregfile_128x64`` holding two 32-bit
counters per word. A counter index maps to bank ``index[1:0]``, word
``index[9:3]`` and half ``index[2]``, so consecutive counters spread over the
banks. Every operation reads its word, computes the new half, writes the word
back under the half's write mask and broadcasts ``{valid, index, value}`` on
its bank's slot. The operations are ADD (event), PROBE (adds 0, from a lane
arming a wait), SET and READ (configuration, READ broadcasts like a PROBE).
Counters wrap modulo 2^32.

Bypass
~~~~~~

Operation n writes at edge 3, the edge at which operation n+2 latches its
read address, and the macro's read data for a word that is being written is
undefined in both halves. Operation n+1 reads at edge 2 and sees the old
word. So every stage register carries the whole 64-bit word with the new half
merged in, and each operation takes its word from the sum register (one
ahead) or the write-stage register (two ahead) when their word address
matches its own. The match is on the word address ``index[9:3]``, not on the
counter index, because a counter and its neighbour ``index + 4`` share a word
and a read of either during the other's write is undefined. The select is
computed a cycle early and registered, so the loop on one counter is only sum
register, 2:1 mux and 32-bit adder (about 450 ps).

Bank steering
~~~~~~~~~~~~~

Each stream has exactly one port register. Each bank takes at most one
operation per cycle.

* Events for different banks both go.
* Of two events for one bank, the one whose ``waited`` flag is set goes,
  else the one on stream 0. The loser sets ``waited`` and goes in the next
  cycle.
* A stream's ready is derived in the same cycle from the conflict between the
  two port registers, as ``ev*_ready = ports_open & rst_n & (empty | (goes &
  no aged side operation pending for its bank))``. It depends on registers
  only.

A skid entry behind the port register would let an accepted event lose two
cycles (one in the skid entry, one to the other stream), which gives 9
cycles. With one register and a same-cycle ready, an event that has waited
always goes first, and only one event can lose in a given cycle on a bank, so
no event loses twice.

Side queues and the aged take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane probes and the loader's SET and READ enter a small queue for their bank
(depth 2 or more). A request aimed at a full queue waits without blocking
requests to other banks, and a lane holds its probe until the bank queue has
room. A side operation takes its bank in any cycle that no stream event
claims it.

A side operation that has waited 16 cycles at the head of its queue is aged.
It takes its bank in a cycle in which no port register holds a ``waited``
event for that bank and at most one holds any event for it. That event loses
the cycle and sets ``waited``. The take never falls on an event that has
already lost a cycle, which keeps the latency bound.

That rule alone can starve the side operation. With both streams aimed at one
bank, one of the two port registers holds a ``waited`` event in every cycle,
and a wait on a quiet counter in that bank is never checked. So we add the
drain rule: while an aged side operation is pending for bank b, a stream whose
port register holds an event for bank b accepts no new event, even in the
cycle its event goes. The bank then drains. In the worst case (both port
registers hold events for b when the operation ages) the waited event goes in
the second cycle, and in the third at most one fresh event is present and
loses to the side operation. An aged side operation therefore takes its bank
within 3 cycles of ageing, and no side operation stays more than 19 cycles at
the head of its queue.

Reset sweep
~~~~~~~~~~~

After the staged reset releases, the four banks write zero to their 128 words
in 128 cycles through the write port. The sweep is skipped in MBIST mode.

Lanes
-----

A lane holds eight contexts, each IDLE, RUN, WAIT or DONE, with its task
address, last address, wait index and threshold. The scheduler makes one fetch
per cycle, reading the same address in both task SRAMs. Fetch order is:

#. Woken contexts whose next task is SEND or RECV, or not yet known.
#. Woken contexts whose next task is a WAIT.
#. Runnable contexts, round robin.

The lane notes the opcode of the task after a WAIT while its context waits,
when it has read it (the fetch that arming drops, or a spare SRAM cycle). The
second rule keeps a context whose next task is another WAIT from delaying a
dependent SEND. Task writes from the loader take the SRAM cycle ahead of
ordinary fetches but behind a woken fetch. A held write stalls the loader
through its credits and ``cfg_ready``, so a long WRITE_TASKS packet does not
delay a wake.

A fetched task decodes in the next cycle. A WAIT arms its context when it
decodes (state WAIT, index, threshold) and drops the context's younger
fetches that are in flight. A fetch picked for the same context in the cycle
the WAIT decodes is dropped with them and kept only as a note of the next
opcode. The context is armed before its probe reads the counter, so either
the probe's broadcast or a later update's wakes it and no wake is lost.

The lane sends its probes to the counter unit through one probe register.
An armed context whose probe is not yet in the register keeps a pending bit,
and the register takes pending probes round robin as it frees. A probe that
is pending or held still goes to its bank after its context has woken from
another update. Its broadcast then finds the context in RUN and is ignored.

The scheduler never fetches past a context's last address. A context becomes
DONE when its last task decodes as SEND or RECV, or when the WAIT at its last
address wakes, and not when its last task is fetched. A START therefore never
meets a task of the previous run that is fetched but not yet decoded.

Wake matcher
~~~~~~~~~~~~

Each waiting context looks only at the slot of its own bank (wait index bits
1:0), which leaves an 8-bit match of ``index[9:2]`` and one 32-bit subtract.
The context wakes when the slot is valid, the index matches and bit 31 of the
32-bit difference ``value - threshold`` is clear, that is, when (value -
threshold) modulo 2^32 is below 2^31. An unsigned compare would miss a counter
that wraps. For example, a counter at 0xFFFFFFF0 with threshold 0xFFFFFFF8
that gains 0x20 reads 0x00000010, which is 0x18 past the threshold. The signed
compare accepts any value within 2^31 after the threshold. The compare
completes in the broadcast cycle, and the matchers sit in the spine beside the
broadcast.

Issue path
~~~~~~~~~~

A SEND or RECV task leaves the SRAM, has its threshold field replaced by the
tag and enters the lane's issue queue. The arbiter grants one lane a cycle
round robin, and the grant pops that lane's head in the same cycle. Each row
merges its lanes by AND-OR under the one-hot grant, so two 128-bit buses run
west, each over its own row's logic band on M6. The round trip (lane valid to
the hub, grant back, data west to the output buffer) is about 900 ps and is
the tightest path in the design. The output buffer has two entries and grants
only while it holds at most one, so ``wr_ready`` reaches only registers.

Reset
-----

``rst_n`` is synchronous and is staged through two register stages
(``coe_reset_pipe``) before it reaches the units. Staging alone would leave
the ports open for two cycles after ``rst_n`` falls, and a short pulse could
let a port accept a transfer that the staged reset then erases. So
``ports_open`` is a register that raw ``rst_n`` clears directly and that is
set only when the counter sweep ends (in MBIST mode, when the staged reset
releases). It also waits for both reset stages to be high, because after a
short pulse the sweep flag from before the reset is still set for a cycle or
two. Every ready and valid output is its register AND raw ``rst_n``
AND ``ports_open``. The ports are then closed from the first cycle ``rst_n``
is low until the sweep ends, for a pulse of any length.

What a reset keeps and ends is specified in *Interface*, section Reset.

Modes and test
--------------

=========  ========  =============================================
Mode       Period    Held
=========  ========  =============================================
``func``   1,250 ps  ``scan_en`` = 0, ``mbist_mode`` = 0
``mbist``  1,250 ps  ``scan_en`` = 0, ``mbist_mode`` = 1
``shift``  10 ns     ``scan_en`` = 1, ``mbist_mode`` = 0
=========  ========  =============================================

MBIST
~~~~~

``mbist_mode`` is sampled while the array is in reset. With it high the
controller runs March C- after reset on all macros in parallel:
up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. The task SRAMs run
256 addresses. The counter SRAMs follow the same sequence and act only on
addresses 0 to 127, writing through the write port and reading through the
read port. The controller sits at the hub and its bus is registered once in
each lane before the collars. Each collar compares the read data one cycle
after its read and keeps a sticky fail bit.

The sequence is 10 operations per address, one per cycle, so 10 x 256 =
2,560 cycles. The reset staging, the lane register, the read and the last
compare add fewer than 10. The bench on RTL at six lanes measured 2,569
cycles from reset against the limit of 6,000, a margin of 2.3 times. The count
does not depend on the number of lanes. Both collar paths (functional and
MBIST) are timed at 800 MHz with no exception.

Scan
~~~~

Every flop is a scan flop (``SDFHx*``), swapped in after the floorplan with
its SE pin on ``scan_en``. After a first global placement the flops are
sorted by x and cut into 16 strips of equal count. Chain i runs north through
the west half of strip i and back south through its east half, from
``scan_in[i]`` to ``scan_out[i]``, and replaces the tie cell that the RTL
puts on the port. The lengths must lie within 5% of each other. The trial
placement, six lanes, has 8,167 scan flops in chains of 510 and 511. The chain
list, with each flop's inversion parity, is written to
``coe_array.scan_chains`` beside the flow's results.

The SDFH cell's ``QN`` drives the next cell's scan input, so a bit is
inverted at every stage, and the shift test expects the pattern inverted once
per flop in the chain.

``scan_en`` is also the test enable of every clock gate, so every gated
branch is clocked during shift. The clock gates stay out of the chains.
Gated and free flops share one clock and one balanced tree, so no lockup
latches are used, and any hold risk between branches is left to hold repair.
In shift the collars hold every macro's chip and write enables low, so shift
leaves the SRAM contents unchanged.

Clocking
--------

There is one clock, ``clk``. Its pin is at the southwest corner, where the
adapter's clock spine ends, and lanes 2 and 5 are at the far end of the die.
The targets are at most 350 ps insertion delay and 80 ps skew in every mode,
over all flops and macro clock pins, measured by the project's skew script.

The die is 252.72 x 126.36 um (see *Floorplan*). A buffered trunk on M6 and M7
with a non-default rule runs from the pin to the die centre, 123 + 63 = about
186 um. From the centre a balanced H-tree branches east and west by 63.2 um,
north and south by 15 um into the logic bands on either side of the spine,
then east and west by 31.6 um. Its eight taps sit at one, three, five and
seven eighths of the die width (x = 31.6, 94.8, 157.9 and 221.1 um) in both
bands, every one 110 um of wire from the centre and behind the same buffers.
The western pair serves the hub and the other six the three lane columns,
whose centres lie within 6 um of their taps. The counter banks cover the
western pair's spot, so that pair sits just west of the banks, on a last
branch about 8 um shorter (about 3.5 ps). The tree builder works below the
taps, with every gated net (32 gates) in its list. The SRAM clock pins join
the register tree, and the SRAM clocks are not advanced. Clock buffers are
LVT.

At about 0.44 ps/um for buffered clock wire at SS, the trunk and H-tree give
about 296 um x 0.44 = 130 ps to the taps, which leaves about 220 ps for the
tree below them, three or four buffer levels. The taps are matched by
construction, so the skew is mostly that of the trees below the taps.

We do not use a trunk along the spine. Its end taps would be about 190 um
apart along the wire, about 0.44 x 190 = 84 ps at SS, which exceeds the skew
target before the local trees add their own. A hand-built trunk also leaves
gated branches unbalanced, which is why gating is kept coarse.

The tree in use is not yet this one. Built on the six-lane placement, the
trunk and H-tree put the taps at 270 to 310 ps, because a buffered stage
with 60 um of wire cost 30 to 50 ps here rather than the 0.44 ps/um assumed
above, and the tree builder moved the taps towards their sinks. Its best
result was 330 to 483 ps with 154 ps of skew. The flow therefore uses the
stock tree builder from the pin. Every SRAM clock pin gets a buffer of its
own, fed from the net two levels above the nearest leaf buffer; the builder's
delay padding at the root of the free register tree is trimmed until the
latest free flop is within 10 ps of the latest gated flop; and every clock
buffer whose sinks see more than 45 ps at SS is upsized, to BUFx24 at most
(``flow/post_cts.tcl``, ``flow/clock_slew.tcl``). The clock port is driven
by a BUFx8, a buffer of the parent's clock tree. On the six-lane placement
this tree reads 300.2 to 369.3 ps with 69.2 ps of skew in every mode, from
372 to 433 ps for the tree of the first routed run (see the clock tree record
in ``runs/``); the routed figure is in the sign-off record.

Floorplan
---------

The outline is a 2:1 rectangle, long east-west, sized by the floorplan step
from the synthesized cell area and the macro area at a starting utilization
of 54%. The outline, regions, macro placement, pins, spine capacity and power
grid are derived in *Floorplan*. The main sizes at six lanes are these:

* die 252.72 x 126.36 um, core 248.40 x 124.20 um, 53.4% utilization
* hub 55 um wide on the west, with the counter banks at the spine's west end
* three lane columns of 47.44 um, each with a 17.0 um gap on its west side
* spine 20 um at mid-height, logic bands of 10.1 um between it and the lane
  macros

Timing budget
-------------

The usable period at SS is 1,250 ps less 40 ps setup uncertainty and the 5%
derate, about 1,150 ps. The macros have a typical view only and carry a 10%
derate, so their 218 ps clock-to-output becomes 240 ps. Figures that involve
a macro are estimates.

=============================================================  ========  ======
Path                                                           SS        Margin
=============================================================  ========  ======
Counter loop: sum register, bypass mux, 32-bit add             450 ps    700 ps
Counter read: SRAM out, half select, bypass, add (estimate)    650 ps    500 ps
Broadcast: sum register, 190 um to the far lane, match,        550 ps    600 ps
compare
Issue: lane valid to arbiter, grant back, data west            900 ps    250 ps
SRAM input: register, bank or scheduler mux, collar mux,       300 ps    850 ps
setup (estimate)
=============================================================  ========  ======

The trial placement, six lanes, meets every register path at SS with at
least +130 ps (an estimate where the path starts or ends at a macro), and
hold at FF with +1.8 ps. Its only failing paths run from ``rst_n`` to
``rsp_valid`` and ``cfg_ready``, with a worst slack of -17.7 ps (see
`Constraints by mode`_).

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macro inputs need about 70 ps of hold at FF (50 ps typical-view hold with
its 10% derate, 10 ps uncertainty and the clock derate). The flop and collar
mux give about 60 ps, so each pin is about 10 ps short (estimate). There are
1,464 such pins at six lanes: 74 on each task SRAM (12 x 74 = 888) and 144 on
each counter SRAM (4 x 144 = 576). Each is fixed with one ``HB1xp67`` delay
cell where that is enough, not a chain of buffers, and the count is part of
the size projection.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

``constraints/coe_array.sdc`` holds every statement, arranged by clock and
interface. Each mode file (``coe_array_func.sdc``, ``coe_array_mbist.sdc``,
``coe_array_shift.sdc``) names its mode and reads it, and sign-off reads the
three mode files. The flow reads ``coe_array.sdc`` alone, with no mode named.
It then leaves ``scan_en`` and ``mbist_mode`` free with an input delay of 0,
so their buffer trees only have to settle within a cycle, and the shift and
MBIST paths get setup and hold repair at the functional period of 1,250 ps.

Every mode has 40 ps of setup and 10 ps of hold uncertainty, derates of 0.95
and 1.05 (0.90 and 1.10 on both macros), a ``BUFx2_ASAP7_75t_R`` driver on
every input but the clock, which has a ``BUFx8_ASAP7_75t_R``, and 4 fF on
every port. Every port has a minimum delay of 0. Port
delays count from the mean arrival of the built clock tree, so the flow reads
the constraints again after the clock tree.

============================  ========  ========  ========  ========
Item                          func      mbist     shift     Flow
============================  ========  ========  ========  ========
``clk`` period                1,250 ps  1,250 ps  10 ns     1,250 ps
``scan_en``                   case 0    case 0    case 1    free
``mbist_mode``                case 0    case 1    case 0    free
Transport inputs              450 ps    450 ps    450 ps    450 ps
(``ev*``, ``wr_ready``)
Transport outputs             500 ps    500 ps    500 ps    500 ps
(``ev*_ready``, ``wr_*``)
Host inputs                   650 ps    650 ps    650 ps    650 ps
(``cfg_*``, ``rsp_ready``)
Host outputs                  650 ps    650 ps    650 ps    650 ps
(``cfg_ready``, ``rsp_*``)
``rst_n`` input               300 ps    300 ps    300 ps    300 ps
``mbist_done``,               500 ps    500 ps    500 ps    500 ps
``mbist_fail`` output
``scan_in`` input,            500 ps    500 ps    4 ns      500 ps
``scan_out`` output
============================  ========  ========  ========  ========

The budgets of the transport and host ports are the specification's. The
rest are our own:

* ``rst_n`` passes one AND gate into every ready and valid output, the north
  ones included. A north output leaves 1,250 - 40 - 650 = 560 ps, and 300 ps
  of input delay leaves 260 ps for about 155 um of wire from the southwest pin
  to the north pins and the gate. A larger budget would squeeze that path,
  which is the one path that the trial placement, six lanes, still misses
  (-17.7 ps).
* The MBIST flags are driven from registers and are sampled like the
  transport outputs, so they take 500 ps.
* The scan ports take 40% of the period in every mode, as the specification
  gives for shift.
* The functional ports keep their functional budgets in ps in ``shift``.

Size
----

We counted cells at the first synthesis and placement, eight lanes. Flat
synthesis gave 66,214 cells (8,755.7 um2, 10,267 flops, 40 clock gates), and
placement without tap cells gave 64,628. Register paths had positive slack at
SS, and the worst slack of -23 ps was on ``rst_n`` to the north outputs only.
A hierarchical synthesis of the same RTL splits the count by unit. Flat
synthesis is about 11% smaller than the sum.

=====================================================  ==============
Unit (hierarchical synthesis, eight lanes)             Cells
=====================================================  ==============
Lane, with matcher and two collars                     about 7,680
                                                       each
  lane                                                 3,850
  wake matcher                                         3,327
  two collars                                          496
Counter unit, with four banks and collars              7,262
Loader                                                 2,654
Arbiter and output buffer                              2,732
MBIST controller                                       166
Top and reset staging                                  163
=====================================================  ==============

Hold cells at the macro inputs, scan-shift hold cells, the clock tree and
timing repair come on top of the placed count. With them we project about
70,000 placed cells at eight lanes, 63,000 at seven and 56,000 at six.
``NUM_LANES`` is set within 6 to 10 to bring the projected placed count
nearest 48,000, which gives six lanes and 2 x 6 + 4 = 16 macros. Logic is
neither added nor cut to reach a size.

The requirement sizes the block at about 48,000 standard cells and 20 SRAM
macros, the planned eight lanes. The locked ``cells`` figure is that
48,000, and sign-off's size check allows the synthesized netlist up to 1.5
times it, 72,000 cells with buffers and ties aside. Run xfinal2 counts 46,606
such cells (52,115 in all, as in runs release2 and release12), which
passes. The
signed-off layouts of release 1.0 (run release2) and release 1.1 (run
release12) place these standard cells:

=============================  ========  =========
Placed standard cells          release2  release12
=============================  ========  =========
Logic gates                    35,327    35,327
Flops                          8,167     8,167
Buffers                        3,916     4,628
Inverters                      3,605     3,605
Clock gates                    32        32
Clock tree buffers             703       686
Hold cells at scan inputs      1,857     1,921
Hold cells at macro inputs     258       132
Other hold cells               1,917     1,412
Tie cells                      38        38
Total                          55,820    55,948
=============================  ========  =========

No lane count from 6 to 10 reaches 48,000. Six is the fewest the rule
allows, and at six lanes the logic, flops, buffers and inverters alone come
to 51,015 cells before any clock tree or hold cell. Each further lane adds
about 7,700 cells (a lane with its matcher and collars in the hierarchical
count above) and two macros, so seven lanes would project to about 63,000
and eight to about 70,000.

===============================  ========================================
Trial placement, six lanes       Value
===============================  ========================================
Standard cells, synthesized      6,918.5 um2
Macros                           9,550.5 um2 (12 task SRAMs, 4 counter
                                 SRAMs)
Placed cells                     50,838, before clock tree and hold repair
Scan flops                       8,167, in 16 chains of 510 and 511
Clock gates                      32
Setup at SS                      -17.7 ps, ``rst_n`` to ``rsp_valid`` and
                                 ``cfg_ready`` only, register paths
                                 +130 ps or more (estimate)
Hold at FF                       +1.8 ps (estimate)
===============================  ========================================

Verification
------------

The reference model (``model/coe_ref_model.sv``) works at the level of port
transactions. It predicts every response, counter value and work request, and
the per-context order of work requests, and it allows the orders that
*Interface* leaves free. The self-checking testbench (``tb/coe_tb.sv``) is
written from the specification and checks the RTL against the model. The SRAM
models under ``tb/models`` are our own, because the platform's models OR a
write into the old word and the register-file model has the wrong ports. They
return X for a read of a word that is being written.

=====================  ======================================================
Run                    Cases
=====================  ======================================================
``+test=config``       every packet kind, READ_STATUS words, START to DONE,
                       a schedule run end to end
``+test=waits``        waits satisfied before, during and after arming, a
                       schedule that ends on a WAIT, a counter that wraps,
                       two contexts on one counter, a SET that wakes a wait
``+test=hotbank``      one counter hit back to back, counters i and i + 4
                       both one and two cycles apart (the SRAM model returns
                       X on the collision), both streams on one bank, a side
                       operation aged in a bank that both streams keep busy,
                       the drain rule
``+test=wake``         seven busy contexts and one woken, woken contexts
                       whose next task is a WAIT, task writes during a wake,
                       one lane alone at two in three
``+test=errors``       every status code, the check order, partial task
                       writes
``+test=reset``        reset in mid-traffic and mid-packet, a one-cycle
                       pulse, an access in the first cycle the ports open
``+test=mbist``        MBIST pass, every kind sent during MBIST, fail-bit
                       order
``+test=workload``     saturated phase (``bench_wr_per_cycle``,
                       ``bench_ev_per_cycle``), free-port phase
                       (``bench_wake_latency_cycles``), activity for power
``+test=random``       random schedules over a small pool of counters that
                       share words, events on both streams, counters and
                       status read back at the end
``+test=mbist_fault``  one data bit stuck in the macro model named by
                       ``+mbist_fault``, whose fail bit (``+mbist_expect``)
                       must be set alone, with ``mbist_fail`` high
=====================  ======================================================

The MBIST run prints ``bench_mbist_cycles``. The goals are at least 1.0 work
request and 1.0 event per stream per cycle, at most 8 cycles of latency and at
most 6,000 MBIST cycles.

The counter and wake protocol is model-checked in Murphi before its RTL, with
``make model``, outside CI:

* ``model/coe_messages.m`` holds the messages: both streams, the side port
  with its bank queues, one lane with two contexts, three counters in two
  banks. A message that a state does not expect is an error. It checks
  counter values, no lost wake, in-order issue within a context, at most one
  lost cycle per event, the bound on the aged take and freedom from deadlock.
* ``model/coe_bank_pipe.m`` holds one bank's pipeline cycle by cycle, with a
  stream port register, a side operation register and the bypass on the word
  address, with an undefined read during a write. It checks every sum and the
  memory against a ghost copy of the counters.

Both pass. ``make model-bad-variants`` runs three wrong designs and each is
caught: a bypass keyed on the counter index, an aged take without the drain
rule, and a probe sent before its context is armed. Their counterexamples
became the bench cases for counters i and i + 4 one and two cycles apart, a
probe aged in a bank that both streams keep busy, and waits satisfied
before, during and after arming. The decisions that the models forced are
written into `Lanes`_ and `Side queues and the aged take`_.

The models leave out a few things. The pipeline model has one stream and no
PROBE or READ. The message model applies and broadcasts an update in the
cycle its bank takes it, has no loader SET or READ, and checks the aged bound
with an ageing limit of 1 cycle rather than 16. Its counters are 2 bits wide,
so the signed compare is tried only at the threshold and the value after it.
It stalls a WAIT's decode while the lane's probe register is full instead of
keeping a pending bit per context. Liveness was not checked beyond the
deadlock test. *Counter and wake protocol models* (``model/README.rst``),
section What is left out, gives the detail and the run times.

Functional ECO for release 1.2
------------------------------

A context whose peer has failed waits for ever, and in release 1.1 only an
array reset frees it, which loses every context, queued event, work request
and counter. Release 1.2 adds request kind 6, CANCEL, which returns a WAIT or
DONE context to IDLE and refuses a RUN one with CONTEXT_BUSY. The packet,
its checks and its effects are specified in *Interface*, section Cancel. We
make the change as a functional ECO on release 1.1's signed-off database and
keep the rest of that layout as it is.

Path to the lanes
~~~~~~~~~~~~~~~~~

The loader sends CANCEL on the START bus with one more bit
(``start_cancel``). It therefore stays in order with START and the task
writes, and a CANCEL right behind a START of the same context finds it
started. ``start_valid`` stays low in a cancel's bus cycle, so the START
logic of the lanes is left as it was. A CANCEL with payload words is not
sent to the lane at all. The loader sees the wrong length at the header,
drops the payload and then reads the context's status word on the query
bus, as the busy check of START does, and answers CONTEXT_BUSY for a RUN
context and BAD_LENGTH otherwise. A status read changes nothing.

The lane decides, not the loader. The loader's status snapshot, which the
busy check of START uses, can be cycles old, and a WAIT context can wake in
between. The START bus crosses the die, so the lane first registers the
request beside its context table (``cancel_hit``, ``cancel_ctx``) and
applies it one edge later. At that edge it reads the context's state and the
wake bit that the matcher registers for that edge.
A RUN context, or a WAIT context whose wake bit is set, is refused, so a wake
at that edge wins. Any other WAIT or DONE context goes IDLE with ``passed``,
``woken`` and ``next_known`` cleared, and an IDLE context is left as it is.
The context update takes START first, then CANCEL, then the arm, then the
rest. Each lane registers its verdict (``cancel_done``, ``cancel_busy``,
reset to 0), the top ORs the lanes' verdicts, and the loader builds the
response from them. The response is pushed only after the verdict is back,
and the next header is taken after that, so the busy check of a START and a
READ_STATUS behind a CANCEL both read the state after the cancel's edge.

The matcher gets a disarm input. At the cancel's edge the context's armed
bit is cleared and a wake registered at that edge is dropped, so no later
broadcast wakes the context, not even that of its own probe still queued in
a busy bank. The probe still runs and broadcasts. Work requests already in
the issue queue leave unchanged and in order. A next-opcode note that lands
on an IDLE context is ignored, because a note picked by the peek in the
cycle of the cancel lands one edge after it.

The context table, the matcher's armed and wake registers and the verdict
registers run on the free clock, and CANCEL changes no clock-gate enable.
A lane whose contexts all wait, with every gated clock idle, still takes a
CANCEL. In MBIST mode the loader refuses CANCEL with MBIST_MODE before
anything reaches a lane.

Making the ECO
~~~~~~~~~~~~~~

Release 1.1's ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/``
stay as they are. The change lives in ``eco/`` as patches, which
``make eco-source`` applies to a copy under ``build/eco/src``, failing on
any fuzz or offset. The ECO script starts from release 1.1's final database
as ``make`` rebuilds it and writes flow variant ``cancel``:

* The patched copy is synthesized with release 1.1's settings.
* New logic is spliced in only where it departs from the database's, and
  release 1.1's sized and buffered gates stay on the rest of each cone. A
  whole cone copied from a fresh synthesis would undo the closure of the
  loader's input paths (650 ps of input delay) and of the lane's paths from
  the task SRAMs.
* New instances get the prefix ``eco_``, and gates left dead are removed.
* Filler is removed only where new cells go, and the new cells are placed
  with every other instance locked.
* Setup is repaired by sizing and buffering ``eco_`` cells only, and setup
  and hold are judged at this placement, before routing.
* Each new flop gets the gated clock that it has in the patched netlist, on
  a leaf of that tree chosen by arrival, with a cap on the loads added to a
  leaf. Clock-gate enable pins count among the changed endpoints. Skew is
  measured again, because release 1.1 leaves 7 ps under the 80 ps target.
* New scan flops join the ends of the shortest chains.
* Global route runs incrementally, then detailed route, release 1.1's hold
  and slew ECO, fill and GDS.

The ECO has its own sign-off configuration, ``signoff/coe_array_cancel.toml``.
It judges variant ``cancel``, proves the database equivalent to the patched
netlist and has a frozen table against release 1.1's final database.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

* ``+test=cancel`` runs on the RTL and on the synthesized and ECO netlists.
  It covers CANCEL in every state, a wake at the cancel's edge, a CANCEL
  with payload words on a RUN and on a WAIT context, START and CANCEL in
  both orders at the shortest gap, READ_STATUS after a CANCEL, queued work
  requests ahead of a cancelled WAIT, a lane whose contexts all wait, and
  MBIST mode.
* ``make model`` runs the message model with CANCEL added, and a context
  pipeline model of one lane with two contexts, cycle by cycle, with only
  the stalls and bypasses that *Interface* states. It checks that no fetch,
  note or arm of the old schedule changes the context after the cancel or
  after a START that follows it. Its bad variant, a note or arm that ignores
  the cancel, must be caught, and its counterexamples become bench cases.
* The ECO's setup and hold at placement and at sign-off, the frozen check
  and the clock report in every mode complete the cover. The review rows
  are in *Design review*, section CANCEL functional ECO.
