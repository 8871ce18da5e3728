Design review
=============

The plan was reviewed twice before design work. Every row is a fault shown
with a failing case, and the fix is now part of the specification. Rows R1 to
R14 come from the first review, S1 to S5 from the second, and C1 to C5 from
the review of the clock distribution for release 1.1. Rows E1 to E6, from
the review of the CANCEL change for release 1.2, are in `CANCEL functional
ECO`_. No target was eased. The result column names the run that covers each
row. Bench results are from the RTL at six lanes; sign-off also runs the
bench on the six-lane synthesized and final netlists. Routed figures are from
run release2, ``make signoff`` from a clean clone at 6ae1059, which gave
SIGNOFF PASS with every check of our own passing; its X-after-reset check
read the synthesized netlist. Run xcontrol, ``make signoff`` from a clean
clone at 09fa91a, passed that check on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Lane 0 has seven runnable contexts and one woken. Round robin delays
       the woken fetch by up to 7 cycles, so completion to issue takes 14
       cycles with the issue port free.
     - serious
     - A woken context fetches first in its lane. The bound is specified
       with the issue port free, and latency under full load is reported.
     - ``+test=wake``, ``+test=workload`` (``bench_wake_latency_cycles``)
     - Bench passed (six lanes), ``bench_wake_latency_cycles`` 8 (7
       when the event goes at once, 8 when it lost its bank once)
   * - R2
     - An ADD on counter 0 writes word 0 of bank 0 at edge 3, where an ADD
       on counter 4 (same word, other half) reads it. A bypass on the
       counter index misses and counter 4 takes the undefined read data.
     - serious
     - Stage registers carry the whole word, and the bypass is selected on
       the word address ``index[9:3]``, registered a cycle early.
     - ``model/coe_bank_pipe.m``, ``+test=hotbank`` (counters i and i + 4,
       SRAM model returns X on the collision)
     - Model passes and catches the index-keyed variant. Bench passed (eight
       lanes)
   * - R3
     - With both streams busy on banks 0 and 1, a probe for a quiet counter
       in bank 0 ages at the head of a single side queue and blocks a
       READ_COUNTER for bank 2. The forced take can also fall on an event
       that already lost a cycle, which pushes the wake past 8.
     - serious
     - One side queue per bank. The aged take never falls on an event that
       has lost a cycle. The exception to one update per stream per cycle
       is specified with its cost.
     - ``+test=hotbank``, ``model/coe_messages.m``
     - Bench passed (six lanes). Model passes
   * - R4
     - ``rst_n`` falls while the registered ``ev*_ready`` and ``cfg_ready``
       stay high for two more edges. A word is taken and lost to the reset,
       and a packet's last word can vanish.
     - serious
     - Every ready and valid output is ANDed with raw ``rst_n``. The
       ``rst_n`` input budget (300 ps) leaves room for the path to the north
       pins.
     - ``+test=reset``, sign-off timing of the ``rst_n`` paths
     - Bench passed (six lanes). Trial placement: ``rst_n`` to
       ``rsp_valid`` and ``cfg_ready`` -17.7 ps, closed once the port
       budgets followed the built tree. Run release2: sign-off setup
       +21.9 ps at SS and hold +21.2 ps at SS, +7.9 ps at
       FF in every mode, the ``rst_n`` paths included (``rst_n`` to
       ``cfg_ready`` +67.6 ps at SS)
   * - R5
     - Reset after word 5 of a 17-word WRITE_TASKS. After the sweep the
       loader takes word 6 as a header and acts on task data.
     - serious
     - A reset of the array ends the packets in progress. The adapter
       restarts its router's packets with the array's reset and discards a
       response cut short. *Interface* states the rule.
     - ``+test=reset`` (reset mid-packet, then a full packet in the first
       open cycle)
     - Bench passed (six lanes)
   * - R6
     - START with SEND, SEND, WAIT. The wake fetches past the last address,
       or the context never reaches DONE and every later START is refused.
     - serious
     - The scheduler never fetches past the last address. A context is DONE
       when its address passes the last, which for a final WAIT is its wake.
     - ``+test=waits`` (READ_STATUS shows DONE, a second START is accepted)
     - Bench passed (six lanes)
   * - R7
     - START at 250 with count 10 wraps to task 3 and runs another
       schedule's tasks. Count 0 acts as 256 under an equality test.
       WRITE_TASKS wraps and overwrites.
     - serious
     - Count 0 and address + count > 256 are refused with BAD_RANGE.
     - ``+test=errors``
     - Bench passed (six lanes)
   * - R8
     - READ_COUNTER at cycle 500 of March C- returns March data with OK.
       SET_COUNTER or WRITE_TASKS corrupts a macro under test, which then
       fails. START sends probes into banks under test.
     - serious
     - In MBIST mode every kind but READ_STATUS is refused with MBIST_MODE,
       and the schedulers and side port stay idle.
     - ``+test=mbist`` (every kind sent during the test, all macros pass)
     - Bench passed (six lanes), ``bench_mbist_cycles`` 2,569
   * - R9
     - 47,700 logic cells plus 1,760 to 8,800 hold cells, 2,400 scan-shift
       hold cells, 500 tree cells and 3,000 spine repeaters give 57,000 to
       62,000 placed cells at eight lanes.
     - serious
     - The size table counts these cells. Hold at macro inputs takes one
       delay cell per pin where possible. ``NUM_LANES`` is set from the
       projected placed count.
     - Cell counts at first synthesis and first placement, and the trial
       placement at the chosen lane count
     - First synthesis and placement, eight lanes: 66,214 and 64,628
       cells. ``NUM_LANES`` = 6. Trial placement, six lanes: 50,838 cells.
       Run eco (routed, six lanes): 60,726 cells, 8,823 of them hold cells;
       6,977 stand ahead of scan inputs (the estimate was 2,400), and 546
       macro inputs have one ``HB1xp67`` ahead, none a chain. Run cl2eco2
       (signed off): 60,966 cells, 9,029 of them hold cells (7,067 at scan
       inputs). Run release2, chains stitched again by clock leaf in bands
       and a hold margin of 15 ps: 55,820 cells, 4,032 hold cells (1,857 at
       scan inputs, 258 at macro inputs, 1,917 other). No lane
       count in range reaches 48,000 (*Plan*, Size)
   * - R10
     - 570 to 700 nets through a 10 um spine against about 420 usable
       horizontal tracks.
     - serious
     - The spine is 20 um. The two issue buses run over their rows' logic
       bands on M6.
     - Global-route congestion map of the first routed run, no overflow
     - Run lanes6: two overflowing cells in the first pass, at the lane 0
       collar, none after; no hot spot in the spine (M6 29% used). Run base:
       33 gcells one track over in the first pass, 31 of them along the west
       edge of lane 0's and lane 3's low task SRAMs, none in the spine; no
       overflow after (M6 30% used). Run release2: no overflow after global
       route (M6 32% used), 0 router violations
   * - R11
     - Taps along a spine trunk arrive about 94 ps apart at SS (0.44 ps/um
       over 213 um), and a hand-built trunk leaves gated branches
       unbalanced.
     - serious
     - Trunk from the southwest pin to the die centre, then a balanced
       H-tree to the taps. Coarse gating (about 40 gates), every gated net
       listed for the tree builder. SRAM clocks not advanced.
     - Clock skew script over all flops and macro clock pins in each mode
     - Run lanes6, routed: skew 73.5 ps in every mode, insertion 404.5 ps
       against 350 ps. The H-tree was built and missed (154 ps of skew), so
       the stock tree builder is in use. Run eco, routed: 275.1 to 347.8 ps,
       skew 72.8 ps in every mode, both met; sign-off's clock-pin slew failed
       (117.1 ps at TT on 16 pins, sinks 70 um from their leaf buffer). Run
       cl2eco2 (far-sink buffers, leaf repair after global route, clock ECO),
       routed: 275.4 to 348.7 ps, skew 73.3 ps in every mode, clock-pin slew
       45.0 ps at TT; sign-off passes. Run release2: 279.3 to
       344.1 ps, skew 64.8 ps in every mode at SS (354.5 ps before the
       ECO's four SLVT clock cells), clock-pin slew 35.5 ps at TT
   * - R12
     - With a two-entry issue queue and registered credits, one lane alone
       fetches two tasks in three cycles, not one a cycle as first claimed.
     - serious
     - The claim is corrected. The array issues one a cycle with two or more
       lanes busy, and one lane alone two in three.
     - ``+test=workload`` (``bench_wr_per_cycle``), ``+test=wake``
       (single lane)
     - Bench passed (six lanes), ``bench_wr_per_cycle`` 1.000
   * - R13
     - Counter 0xFFFFFFF0, threshold 0xFFFFFFF8, an event of 0x20 gives
       0x10, which an unsigned compare never accepts.
     - minor
     - Wake when value minus threshold is not negative as a signed 32-bit
       number.
     - ``+test=waits`` (wrap case)
     - Bench passed (six lanes)
   * - R14
     - The platform's Verilog ORs a write into the old word (1 then 2 reads
       back 3), and its register-file model has the wrong ports.
     - minor
     - Each SRAM wrapper's macro has a behavioural model of our own.
     - ``+test=mbist`` on RTL, which fails with an OR-ing model
     - Bench passed (six lanes) on RTL and on the synthesized netlist
   * - S1
     - Both streams on one bank keep an event with the lost flag in a port
       register every cycle. The aged take is never allowed, so the bank's
       side operations starve and a satisfied wait hangs.
     - serious
     - Drain rule. While an aged side operation is pending for a bank, a
       stream whose port register holds an event for that bank accepts no
       new one. The bank drains and the side operation takes it within 3
       cycles.
     - ``+test=hotbank``, ``model/coe_bank_pipe.m`` (bound on the aged
       take)
     - Model passes and catches the variant without the drain rule. Bench
       passed (six lanes)
   * - S2
     - A short ``rst_n`` pulse let the ports accept transfers in the staging
       cycles, which the staged reset then erased.
     - serious
     - ``ports_open`` is cleared directly by raw ``rst_n`` and set only when
       the sweep ends. Every ready and valid output is gated by it and by
       ``rst_n``.
     - ``+test=reset`` (one-cycle pulse)
     - Bench passed (six lanes)
   * - S3
     - Loading tasks into a lane held its SRAM port for the length of the
       packet and blocked its woken contexts, which broke the 8-cycle bound.
     - serious
     - A woken context's fetch goes ahead of task writes. The write is held
       and the loader stalls through its credits and ``cfg_ready``.
     - ``+test=wake`` (task writes during a wake)
     - Bench passed (six lanes)
   * - S4
     - An event accepted into a skid entry could lose two cycles, one in the
       entry and one to the other stream, giving 9 cycles of latency.
     - serious
     - No skid entry. Each stream has one port register whose ready is
       derived in the same cycle from the bank conflict, and the event that
       has already waited goes first.
     - ``model/coe_bank_pipe.m`` (at most one lost cycle per event),
       ``+test=hotbank``
     - Model passes. Bench passed (six lanes)
   * - S5
     - Woken contexts whose next task is another WAIT were fetched ahead of
       a dependent SEND and delayed it past 8 cycles.
     - serious
     - Among woken contexts, those whose next task is SEND or RECV are
       fetched first. The lane notes the next task's opcode while a context
       waits.
     - ``+test=wake``
     - Bench passed (six lanes)
   * - C1
     - The latest gated flop lands near 350 ps: port driver 29 ps, two trunk
       stages of 39 and 43 ps, a root driving four 107 um feeds 65 ps, tap
       50 ps, ICGx2 RVT into its gated tree 65 ps, leaf 61 ps, 352 ps at SS.
     - serious
     - The path from the pin to the latest gated flop is budgeted stage by
       stage to at most 320 ps, and the clock gates are resized to ICGx4
       LVT.
     - ``report_checks -format full_clock_expanded`` to the latest gated
       flop on the tree stage's database; the clock report on the routed
       database with no clock ECO, in every mode
     - Spine as built (run sp6): 480.6 ps at the tree stage, five stages
       more than the budget (a feed branch, two builder levels above the
       gate, two more inside the gated tree). Best of six spine variants
       439.6 ps (sp9). Missed; the spine is not the release tree. Release
       tree (run release12, builder with ICGx4 LVT gates and our balance,
       no clock ECO): 312.9 ps routed at SS in every mode, which meets the
       320 ps of the budget (release11: 312.3 ps)
   * - C2
     - Taps in the spine are up to 95 um from their sinks, and the builder
       pulled such taps 20 to 60 um and left them 45 ps apart.
     - serious
     - Lane taps in their collars at mid-height of the row, hub taps in the
       counter-bank channels, held in place and fed from the spine.
     - The farthest sink of each tap in the clock report; the clock report
       on the tree stage's database
     - Taps held where placed (run sp12). Farthest sink 65.9 to 91.8 um, and
       118.0 um under the north tap of lane column 1, where a gate's far
       flops hang. The placement put no flop east of x 200 um, so the two
       taps of lane column 2 serve only their SRAMs and two gates. The
       71 um aim is missed
   * - C3
     - Each net given to the builder starts a tree with no parent, so the
       tap trees and any listed gated net are never balanced.
     - serious
     - Only the tap nets go to the builder, and early taps are padded at
       their inputs after the build.
     - The clock report with a row per tap (earliest and latest sink), at
       SS and FF
     - Given the tap nets alone (run sp2), the builder built no tree below
       any gate. It now finds the clock from the pin with the feed nets
       skipped and builds each gated tree as a child of its tap's tree
       (sp6). After padding (sp12) the taps' latest sinks lie within 19.4 ps
       at SS (576.3 to 595.7 ps). In the release tree every gated tree and
       the free register tree are balanced by our own padding
   * - C4
     - Cell padding near the taps balances one corner only, since cells at
       FF run at 0.62 of SS and wire does not.
     - minor
     - An equal-length feed from the root, balanced by wire; taps within
       10 ps at SS and at FF.
     - The per-tap rows of the clock report at SS and FF
     - Feed of two branch buffers placed for 127.3 um of wire from the root
       to every tap. Before padding (run sp6) the tap outputs spread
       55.3 ps at SS (219.7 to 275.0 ps) and 31.0 ps at FF (148.6 to
       179.6 ps), because each tap drives a different wire to the builder's
       first buffer at the centre of its sinks. Missed
   * - C5
     - Task SRAM clock pins are the farthest sinks; hung on a leaf they
       arrive about 25 ps after the collar registers, so each macro input
       needs two hold cells at FF.
     - minor
     - Each SRAM clock pin gets a buffer of its own beside the pin, fed from
       the first level below its tap, so that it is not later than its
       collar registers.
     - FF hold at the macro input pins, and the hold cells at macro inputs
       in the cell counts
     - In the spine each SRAM buffer is fed from the first level below the
       nearest tap. In the release tree each SRAM has a buffer beside its
       pin fed two levels above the nearest leaf, as in release 1.0. Run
       release12: 132 hold cells at macro inputs (release2: 258), and no
       macro input among the five worst hold paths that sign-off reports
       at FF; sign-off hold +2.1 ps at FF, on a configuration input

Runs
----

=======================================  =====================================
Run                                      Result
=======================================  =====================================
Bench on RTL, six lanes, all eleven      passed
runs (``config``, ``waits``,
``hotbank``, ``wake``, ``errors``,
``reset``, ``mbist``, two
``mbist_fault`` runs, ``workload``,
``random``)
``bench_wr_per_cycle``                   1.000 (goal at least 1.0)
``bench_ev_per_cycle``                   1.000 (goal at least 1.0)
``bench_wake_latency_cycles``            8 (goal at most 8)
``bench_mbist_cycles``                   2,569 (goal at most 6,000)
Coverage, six lanes                      99.1% of lines, 96.5% of branches (run release2)
Mutants, six lanes                       27 of 30 caught over all modules,
                                         18 of 20 in control logic
Bench on the synthesized and final       passed (sign-off's gatesim, run
netlists, six lanes                      release2)
Murphi models (``make model``)           pass
Murphi bad variants                      all three caught: bypass keyed on
                                         the counter index, no drain rule,
                                         probe before arming
Trial placement, six lanes               50,838 cells, setup -17.7 ps on
                                         ``rst_n`` paths only, hold +1.8 ps
X after reset, RTL and synthesized       passed (run release2,
netlist                                  ``make x-check``; the final
                                         netlist was not simulated)
X after reset, final netlist             passed (run xcontrol,
                                         ``make x-check-final``)
Run release2: global and detailed route  no overflow; 0 router violations
Run release2: clock script               279.3 to 344.1 ps, skew
                                         64.8 ps in every mode
Run release2: sign-off timing            setup +21.9 ps, hold
                                         +7.9 ps at FF, in func,
                                         mbist and shift
Run release2: IR drop                    2.33% on VDD, 2.40% on VSS (16.8 mV) (estimate)
Run release2: sign-off                   SIGNOFF PASS, 27 checks passed
Run release11: clock script              241.5 to 312.3 ps, skew 70.8 ps
                                         in every mode, no clock ECO
Run release11: sign-off                  SIGNOFF FAIL on electrical alone
                                         (slew of seven pins at FF, up to
                                         324.6 ps against 320 ps)
Run release12: clock script              239.9 to 312.9 ps, skew 73.0 ps
                                         in every mode, no clock ECO
Run release12: sign-off                  SIGNOFF PASS, 28 checks passed,
                                         lock judged
=======================================  =====================================

Before the lane count was set, the gate-level bench also ran on the
eight-lane synthesized netlist. The lanes6 runs and their open items are
recorded in runs/.

CANCEL functional ECO
---------------------

The CANCEL change of release 1.2 was reviewed against the requirements and
the plan, with cases worked through the lanes, the loader, the counter side
port, reset, MBIST, scan, the clock and the physical steps of the ECO. Each
fix is written into *Plan*, section Functional ECO for release 1.2, or into
*Interface*, section Cancel. The results below name the run that gave them.
The bench results are on the patched RTL (``make cancel-bench``, 2026-12-22:
lock, design 14 of 14, bench 15 of 15 passed); the runs on the ECO netlist
are the ECO sign-off's gatesim check, listed under E1 and E2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - CANCEL changes the loader's packet-state register, whose fan-in
       starts at ``cfg_valid``, ``cfg_last`` and ``cfg_data`` with 650 ps
       of input delay (release 1.0's worst setup path). Copying the whole
       cone from a fresh synthesis replaces release 1.1's sized and buffered
       gates with unsized ones placed near the register, and the input nets
       then drive two cones. The hold and slew ECO repairs no setup, so
       setup fails at the loader. The lane's context-state registers, fed
       from the task SRAM outputs, are exposed in the same way.
     - serious
     - Each change is spliced in where its logic departs from the
       database's, and release 1.1's gates are kept for the rest of the
       cone. Filler is removed only where new cells go. Setup is repaired by
       sizing and buffering ``eco_`` cells only, and setup and hold are
       judged at the ECO's placement, before routing.
     - The ECO's timing at placement and at sign-off, with the worst paths
       through ``eco_`` cells, and the frozen check (start cells left
       unchanged)
     - not yet run
   * - E2
     - Lane 5 has all eight contexts in WAIT, so its gated clocks are idle.
       A new cancel flop hung on the nearest leaf, under one of those gates,
       never captures the CANCEL. No verdict returns and the loader holds
       ``cfg_ready`` low until a reset. A gate in front of the context
       state would also need a cancel term in its enable, which copying the
       registers' D cones never brings in. Extra sinks on the latest leaves
       use up the 7 ps left under the 80 ps skew target.
     - serious
     - In this RTL the context table, the matcher's armed and wake
       registers and the new verdict registers run on the free clock, and
       CANCEL changes no clock-gate enable. Each new flop gets the gated
       clock that it has in the patched netlist, on a leaf of that tree
       chosen by arrival with a cap on added loads. Clock-gate enable pins
       are among the changed endpoints, and skew is measured again.
     - Equivalence of the ECO database with the patched netlist,
       ``+test=cancel`` on the RTL and the ECO netlist (a cancel in a lane
       whose contexts all wait), and the clock report on the ECO database in
       every mode
     - not yet run
   * - E3
     - Lane 2 context 3 is in WAIT, and a CANCEL applies at edge E with OK.
       The next packet is a START of the same context. If its busy check
       reads a status sampled before E, the context still reads WAIT and the
       START gets CONTEXT_BUSY although the context is IDLE. A READ_STATUS
       in the same window shows the old wait.
     - serious
     - The CANCEL response leaves only after the lane has applied the
       cancel, and every status read for a later packet is sampled after
       that edge.
     - ``+test=cancel`` on the RTL and the netlists (CANCEL then START, and
       CANCEL then READ_STATUS, of one context at the shortest gap, expecting
       OK and an all-zero word)
     - passed on the RTL: CANCEL then START reads OK, and CANCEL
       then READ_STATUS reads an all-zero word, at the shortest gap, in
       each phase of a next-opcode note
   * - E4
     - A CANCEL header without ``cfg_last`` and one payload word, on a WAIT
       context. CONTEXT_BUSY is checked ahead of BAD_LENGTH, so the lane
       must give a verdict. If it also applies the cancel, the context goes
       IDLE behind a BAD_LENGTH answer, unlike every other refused packet.
     - minor
     - The loader sees the wrong length at the header and asks the lane for
       a verdict that changes nothing: it reads the context's status word
       on the query bus, as the busy check of START does, and sends
       nothing on the START bus.
     - ``+test=cancel`` on the RTL and the netlists (an over-long CANCEL on
       a RUN and on a WAIT context, checking the code and that the context
       is unchanged)
     - passed on the RTL: an over-long CANCEL on a RUN context
       answers CONTEXT_BUSY and on a WAIT context BAD_LENGTH, with the
       context unchanged. A wake at the edge of the status read is not
       exercised (listed in *Interface*, section Cancel)
   * - E5
     - On a separate, shorter path to the lane, a CANCEL right behind a
       START of the same context finds it still IDLE and answers OK, and the
       START then runs.
     - minor
     - CANCEL travels on the START bus with one more bit.
     - ``+test=cancel`` on the RTL and the netlists (START then CANCEL of
       one context at the shortest gap, expecting CONTEXT_BUSY)
     - passed on the RTL. The message model showed that START
       then CANCEL at the shortest gap can find the context already WAIT
       and answer OK; *Interface* states that outcome, and the bench
       expects it
   * - E6
     - A next-opcode note or an arm issued before the cancel lands after a
       START that follows it. Neither Murphi model has the lane's fetch
       pipeline, so such races go unchecked.
     - minor
     - A cycle-by-cycle model of one lane's context pipeline with two
       contexts, holding only the stalls and bypasses that the specification
       states. Its counterexamples become bench cases.
     - ``make model`` (the message model with CANCEL, and the context
       pipeline model) and its bad variant, a note or arm that ignores the
       cancel, which must be caught
     - passed: ``make model-cancel`` (message model 7,101,063
       states in 277 s, under its 300 s limit; context pipeline model 3,437
       states) found no error, and all five bad variants, among them a note
       and a wake that ignore the cancel, were caught
