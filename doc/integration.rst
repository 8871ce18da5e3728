Integration
===========

``coe_array`` goes into the adapter as a hard macro of 252.72 x 126.36 um in
ASAP7. It has one clock, ``clk``, at 800 MHz, 370 signal pins on the west,
north and south edges and its supply pins on M9. The east edge has no pins.
The figures in these notes are from run release12, the clean build of
release 1.1 (commit e546af1), unless a table names another source. That
build is signed off: SIGNOFF PASS, with every check of the project's own
passing (runs/release12.rst), the X-after-reset check then on the
synthesized netlist. Run xcontrol, a clean build of 09fa91a with the same
databases, passed sign-off and every check of ours again, that check on
the final netlist among them (runs/xcontrol.rst). The boundary margins table is from run
release2, the clean build of release 1.0 (commit 6ae1059, also signed off,
runs/release2.rst), and was not read again on release12.

Figures that involve the SRAM macros (their timing, power and the IR drop)
are estimates, because the platform's ``fakeram_256x64`` and
``fakeregfile_128x64`` models are abstract and have a typical view only.
MBIST results rest on our behavioural SRAM models.

Ports and budgets
-----------------

The budgets are the input and output delays of the three mode constraint
files. They count from the clock edge at a reference register, the port
register whose clock arrival is closest to the mean arrival of the tree (see
`Clock`_). An input budget is how late after that edge the adapter may
present data at the pin. An output budget is the part of the cycle that is
left to the adapter from the pin to its own capture register, its setup
included. Every port also has a minimum delay of 0. The adapter must
therefore hold every input until the reference edge, and it must cover its
own hold from an output pin.

=============  ==============================  ===  ========  ========  ========
Interface      Ports                           Dir  func      mbist     shift
=============  ==============================  ===  ========  ========  ========
clock          ``clk``                         in   1,250 ps  1,250 ps  10 ns
                                                    period    period    period
reset          ``rst_n``                       in   300 ps    300 ps    300 ps
event0         ``ev0_valid``, ``ev0_data``     in   450 ps    450 ps    450 ps
event0         ``ev0_ready``                   out  500 ps    500 ps    500 ps
event1         ``ev1_valid``, ``ev1_data``     in   450 ps    450 ps    450 ps
event1         ``ev1_ready``                   out  500 ps    500 ps    500 ps
write          ``wr_valid``, ``wr_data``       out  500 ps    500 ps    500 ps
write          ``wr_ready``                    in   450 ps    450 ps    450 ps
config         ``cfg_valid``, ``cfg_data``,    in   650 ps    650 ps    650 ps
               ``cfg_last``
config         ``cfg_ready``                   out  650 ps    650 ps    650 ps
response       ``rsp_valid``, ``rsp_data``,    out  650 ps    650 ps    650 ps
               ``rsp_last``
response       ``rsp_ready``                   in   650 ps    650 ps    650 ps
mbist          ``mbist_mode``                  in   held 0    held 1    held 0
mbist          ``mbist_done``, ``mbist_fail``  out  500 ps    500 ps    500 ps
scan           ``scan_en``                     in   held 0    held 0    held 1
scan           ``scan_in[15:0]``               in   500 ps    500 ps    4 ns
scan           ``scan_out[15:0]``              out  500 ps    500 ps    4 ns
=============  ==============================  ===  ========  ========  ========

The widths, the handshake and the packet formats are given in *Interface*.
What the adapter must meet at the pins:

* Transport inputs must be valid at the pin 450 ps after the reference edge,
  host inputs 650 ps after it.
* Transport outputs leave the adapter 500 ps to its capture register, host
  outputs 650 ps, and the MBIST flags 500 ps.
* ``rst_n`` must be valid 300 ps after the reference edge. It is the one
  input with a combinational path to outputs, through one AND gate into every
  ready and valid output (``ev0_ready``, ``ev1_ready``, ``wr_valid``,
  ``cfg_ready``, ``rsp_valid``). The block meets the output budgets on that
  path with ``rst_n`` at 300 ps.
* ``mbist_mode`` and ``scan_en`` are held per mode, and sign-off times each
  mode with them as constants. ``mbist_mode`` may change only while ``rst_n``
  is low. The flow times both with an input delay of 0 at 1,250 ps, so a
  change settles inside the block within one cycle.
* The ready outputs depend on registers and ``rst_n`` only, never on a valid
  input, and ``wr_ready`` and ``rsp_ready`` reach only registers.

The budgets hold for the port environment of the constraints: every input
but ``clk`` driven like a ``BUFx2_ASAP7_75t_R`` output, ``clk`` driven like a
``BUFx8_ASAP7_75t_R`` output, and 4 fF on every port. A weaker driver or a
larger load must be timed with the Liberty view. Inside the block sign-off
uses 40 ps of setup and 10 ps of hold uncertainty and derates of 0.95 and
1.05 (0.90 and 1.10 on the SRAMs).

At the boundary run release2 (release 1.0) has these margins, the same in
func and mbist. Run release12 (release 1.1) has at least +38.6 ps of setup
at SS on every path, its worst being inside the block, and +2.1 ps of hold
at FF, its worst on the input ``cfg_data[18]`` to the loader; its boundary
paths were not listed separately.

=========================================  =========  ======  ============================
Check                                      Slack      Corner  Worst path
=========================================  =========  ======  ============================
Input to register, setup                   +21.9 ps   SS      ``cfg_valid`` to the loader
Input or register to output, setup         +67.6 ps   SS      ``rst_n`` to ``cfg_ready``
Register to output, hold                   +40.7 ps   FF      to ``scan_out[11]``
=========================================  =========  ======  ============================

Pin order
---------

Every signal pin is 0.024 um wide and 0.084 um long and touches the die
edge. The west pins are on M4 and the north and south pins on M5. The pins
are placed from the pin order file (``flow/pin_order.csv``), which gives each
port its interface, edge, layer, order along the edge and centre. Order runs
north to south on the west edge and west to east on the north and south
edges, counted from 0 on each edge. Spans are the pin centres in um, y on the
west edge and x on the others.

=========  =====  =====  ===================  =====  ==========  ==============
Interface  Edge   Layer  Span (um)            Count  Order       Pitch (um)
=========  =====  =====  ===================  =====  ==========  ==============
event0     west   M4     117.468 to 100.044   34     0 to 33     0.528
event1     west   M4     97.500 to 80.076     34     34 to 67    0.528
write      west   M4     77.532 to 9.420      130    68 to 197   0.528
config     north  M5     3.180 to 28.524      67     0 to 66     0.384
response   north  M5     30.876 to 56.220     67     67 to 133   0.384
clock      south  M5     3.180                1      0
reset      south  M5     3.564                1      1
mbist      south  M5     5.916 to 6.684       3      2 to 4      0.384
scan       south  M5     7.068 to 243.180     33     5 to 37     pairs at 0.384
=========  =====  =====  ===================  =====  ==========  ==============

Each bus is in bit order within its interface. On the west edge the event
ports come as valid, data, ready, and the write port as ``wr_ready``,
``wr_valid``, data. On the north edge the configuration port comes as valid,
data, last, ready and the response port as ready, valid, data, last. The
south edge has ``clk``, ``rst_n``, ``mbist_mode``, ``mbist_done``,
``mbist_fail`` and ``scan_en`` from the southwest corner, then one
``scan_in[k]``, ``scan_out[k]`` pair in the middle of each sixteenth of the
core width. The gaps of 2.0 um between buses follow *Floorplan*, section
Pins.

Clock
-----

``clk`` is on M5 at x = 3.180 um on the south edge, at the southwest corner
where the adapter's clock spine ends. There is one clock tree, with 32 clock
gates balanced together with the free registers. The block has no generated
clock and no clock output. Every clock cell is LVT.

.. table:: Clock tree of run release12, from the ``clk`` pin

   ======  ==================  ========  ========  =======  ====================
   Corner  Modes               Min (ps)  Max (ps)  Skew     Mean arrival, budget
                                                   (ps)     reference (ps)
   ======  ==================  ========  ========  =======  ====================
   SS      func, mbist, shift  239.9     312.9     73.0     266.1
   TT      func, mbist, shift  not run   not run   not run  209.6
   FF      func, mbist, shift  161.2     220.1     58.9     179.0
   ======  ==================  ========  ========  =======  ====================

Minimum and maximum are the late arrival at all 8,187 register and macro
clock pins, on the routed database with its final SPEF and sign-off's late
derate of 1.05, from our clock report (``make clock-report``) at SS and the
same report with ``CLOCK_CORNER=FF`` at FF. The mean arrival is sign-off's
figure, the midpoint of early and late arrival averaged over the registers.
The 478 port registers lie within 19.6 ps of it at worst.

The adapter balances its own registers at these ports against the mean
arrival, 266.1 ps at SS and 179.0 ps at FF after the edge at the ``clk`` pin.
An adapter clock later than that comes out of the input budgets and the
hold margin at the outputs, and an earlier one comes out of the output
budgets and the hold margin at the inputs. In the Liberty views the arcs start at the ``clk`` pin, so the
insertion delay is inside them.

Clock-pin slew in run release12 is 41.7 ps at worst.

Reset
-----

``rst_n`` is synchronous and active low and resets the array alone. ``clk``
must run while ``rst_n`` is low.

* One rising edge of ``clk`` with ``rst_n`` low is a full reset. The minimum
  pulse is therefore one cycle, and ``+test=reset`` in the bench applies one.
* Every ready and valid output goes low in the cycle in which ``rst_n``
  falls, through the AND gate, and stays low until the counter sweep has
  ended. A word offered in that time is not taken.
* The array stages ``rst_n`` through two registers and then zeroes the 1,024
  counters in 128 cycles. If edge R is the first edge that samples ``rst_n``
  high, the ready outputs rise after edge R + 131 and a transfer at edge
  R + 132 is taken normally. In MBIST mode ``cfg_ready`` rises after edge
  R + 2. We read these edges in an RTL simulation with pulses of one and six
  cycles. The adapter should wait for the ready outputs rather than count.
* Contexts go IDLE, queues empty, and accepted events and queued work
  requests are lost. Task SRAM contents are kept, except that a task being
  written when ``rst_n`` fell can be left half old and half new.
* Every packet in progress on ``cfg_*`` and ``rsp_*`` ends, and the first
  ``cfg_*`` word accepted after the reset is a header.
* ``mbist_mode`` is sampled at every edge with ``rst_n`` low, and the last
  value holds until the next reset.

The details are in *Interface*, section Reset, and in *Plan*, section Reset.

Power
-----

The supply pins are the block's M9 straps, 12 for VDD and 12 for VSS. Each
is 1.6 um wide and runs from y = 1.071 to 125.289 um. They repeat every
21.6 um, VSS from x = 3.36 um and VDD from x = 5.76 um. The adapter's grid
must reach every strap, because the IR drop below takes an ideal supply at
all 24 of them. Under M9 the grid has M1 and M2 rails on the rows, an M5 and
M6 mesh at 5.4 um, M7 at 10.8 um and an M8 mesh at 21.6 um. The SRAMs have
M5 and M6 straps of their own, and each counter SRAM has its own M7 pair.
The layers and widths are derived in *Floorplan*, section Power grid.

Power is sign-off's, at TT (0.70 V, 25 C), with the activity of
``+test=workload`` (8,131.9 ns, 632.5 nJ). The activity comes from a
simulation without cell delays, so glitch power is left out.

=====  ===================  =======================================
Mode   Power                Of which
=====  ===================  =======================================
func   77.8 mW (estimate)   SRAM macros 68.8 mW (estimate), clock
                            4.1 mW, registers 3.7 mW, logic 1.1 mW
mbist  not measured
shift  not measured
=====  ===================  =======================================

The static IR drop is sign-off's, at TT, with the workload's power and an
ideal supply on the 12 M9 pins of each rail. Both worst points are on
counter bank 1's SRAM, at x = 52.98 um and y = 89.8 to 90.1 um.

=====  ================  ==================  ================================
Rail   Drop (estimate)   Share of the 3%     Left for the adapter's grid
=====  ================  ==================  ================================
VDD    2.33%, 16.3 mV    78%                 0.67%, 4.7 mV
VSS    2.40%, 16.8 mV    80%                 0.60%, 4.2 mV
=====  ================  ==================  ================================

The last column holds if the 3% limit per rail is to be kept from the
adapter's supply to the cells.

Test
----

The test features are described in *Test integration*. The block has a
March C- MBIST on all 16 SRAMs, started by holding ``mbist_mode`` high
through reset, and full scan in 16 chains from ``scan_in[k]`` to
``scan_out[k]``, shifted at 10 ns with ``scan_en`` high. Both use ``clk``
and need no other clock or supply. *Test integration* gives the procedures,
the fail-bit map, the MBIST cycle count and the chain lengths, heads and
tails of the signed-off build. The chain order changes with every build and
is delivered in the scan chain file. The adapter should not use
``scan_out`` outside shift (*Interface*, section Scan).

Views
-----

The hand-off views are built by ``make handoff`` from the final database
into ``build/handoff/``, with a manifest that names the source of each and
the SHA-256 of the database. None is committed.

=============================  ============  ==========================================
View                           Corner        Rests on
=============================  ============  ==========================================
``coe_array.gds``              none          the routed database, with the SRAMs as
                                             empty cells because the abstract models
                                             have no layout
``coe_array.v``                none          the final netlist, which sign-off proved
                                             equal to the synthesized netlist and the
                                             RTL
``coe_array.pg.v``             none          the same cells with VDD and VSS
                                             connected; taps, fill and decap cells are
                                             not in it
``coe_array.lef``              none          the routed database: signal pins as the
                                             pin order file places them, VDD and VSS on
                                             every M8 and M9 strap, M1 to M7 obstructed
                                             but for the pins
``coe_array_ss.lib``           SS, setup     the routed block and its parasitics, and
``coe_array_ff.lib``           FF, hold      for paths through the SRAMs their
                                             typical-only views (estimate)
``coe_array_slow.spef``,       slow, fast    the platform's one set of extraction
``coe_array_fast.spef``                      rules, so the two files are the same
                                             extraction
``coe_array_<mode>.sdc``       func, mbist,  the mode constraint files with their
                               shift         budgets and case analysis
``coe_array.scan_chains``      none          the chain stitch of the build
=============================  ============  ==========================================

Each Liberty model is written in a session with only its corner loaded and
from constraints without ``set_driving_cell``, so the clock port's driver is
not counted into the arcs. Its arcs carry no derate (the top applies its
own), and its clock-to-output tables are shifted so that at the 4 fF of the
constraints they give the flat block's latest (SS) or earliest (FF)
arrival, because the tool's own arcs left out the port wire. ``make
handoff`` then times every port through each model against the flat block at
the same corner and fails beyond 5 ps; on runs release2 and release12 the
two agreed within 0.001 ps except the ``rst_n`` arc at FF (2.6 ps). The mode SDC files measure
the port budgets from the block's mean clock arrival through a procedure of
the sign-off tool (``/opt/signoff/sdc.tcl``), so reading them elsewhere
needs that file or the budgets restated against the clock pin.

SS is 0.63 V at 100 C and FF 0.77 V at 0 C. The SRAMs' typical view is read
at both, with the wider SRAM derate. Sign-off of run release2 read the same
wire capacitance, 98.8 pF, at SS, TT and FF.

Release 1.2
-----------

Release 1.2 adds configuration request kind 6, CANCEL, which returns a
waiting or finished context to IDLE without a reset of the array. The
request is a header alone that names the lane and the context, and the
response is a header alone with OK, MBIST_MODE, BAD_LANE, CONTEXT_BUSY or
BAD_LENGTH. *Interface*, section Cancel, gives the checks and the effects. A
release 1.1 block answers kind 6 with BAD_KIND.

The ports, pins and budgets do not change. The hand-off views of release 1.2
are built from the ECO database (flow variant ``cancel``), which is release
1.1's final database with the CANCEL logic spliced in. Release 1.1's views
stay buildable with ``make``, because its RTL, constraints and flow are left
as they are. The figures in these notes are those of release 1.1 and have
not been measured on the ECO database.
