Floorplan
=========

The block is a flat ASAP7 layout of six lanes and 16 SRAM macros. Events
enter and work requests leave on the west edge, the host's packets arrive on
the north edge, and the lanes hang off a spine that runs east from the hub at
mid-height. The floorplan follows that flow: the hub on the west, three lane
columns to its east, and the spine between the north and south rows of lanes.

Coordinates are in um on the die, with the origin at its southwest corner.
Macro sizes and pins come from the platform's abstract SRAM models.

Outline
-------

The outline was derived at the RTL freeze from the synthesized netlist at a
starting utilization of 54%, and is fixed since then: the flow's settings
carry the die and core boxes (``DIE_AREA`` and ``CORE_AREA``), the floorplan
step only reports the utilization that a netlist gives on them, and the
floorplan check holds the placed database and the settings to them to the
database unit. The derivation below is from the trial placement, six lanes;
the frozen netlist gave 6,895.7 um2 of cells, the same 460 rows and 53.3%
(runs/rtl-freeze.rst).

==========================  ================================================
Item                        Value
==========================  ================================================
Standard cells              6,918.5 um2 as synthesized
Task SRAMs                  12 x 16.72 x 42.0 = 8,426.9 um2
Counter SRAMs               4 x 8.36 x 33.6 = 1,123.6 um2
Core at 54%                 (6,918.5 + 9,550.5) / 0.54 = 30,498 um2
Core height                 sqrt(30,498 x 0.5) = 123.49 um, taken to 460 rows
                            of 0.27 um = 124.20 um
Core width                  2 x 124.20 = 248.40 um
Die                         252.72 x 126.36 um, margins 2.16 um (40 sites)
                            east and west, 1.08 um (4 rows) north and south
Starting utilization        16,469.0 / 30,851.3 = 53.4%
==========================  ================================================

The row count is taken to the nearest value that is 4 modulo 8. Only then is
the core top less the 42.0 um SRAM height on the M4 track grid (0.048 um), so
the north SRAMs end exactly on the core edge with their pins on track. At
this netlist that means 460 rows instead of 457.4, which moves the
utilization from 54.0% to 53.4%. The margins keep the die at 2:1.

The macros also set a floor on the width. The hub and three macro pairs with
their collars need 55 + 3 x 47.44 = 197.3 um, so the area governs here with
51.1 um to spare.

The scan swap runs after sizing and adds about 0.073 um2 a flop, 596 um2 for
the 8,167 flops, so placement starts near 55%. The outline is fixed with the
RTL.

Regions
-------

=================  ==========================================================
Region             Contents
=================  ==========================================================
Hub, x 2.16 to     event port registers and output buffer at the west edge,
57.16              loader under the north pins, MBIST controller and reset
                   staging at the southwest corner by ``clk`` and ``rst_n``
Counter banks      two pairs of ``fakeregfile_128x64`` at the spine's west
                   end (x 26.44 to 57.16), one pair on each side of it,
                   ending at the hub's east edge, with their bank logic in
                   the 14 um channel between the pins of each pair
Lane columns       three pairs of 47.44 um from x 74.22, lanes 0 to 2 in the
                   north row and 3 to 5 in the south row, west to east
Spine, y 53.18     wake matchers, broadcast, task-write bus, start and status
to 73.18           buses, MBIST bus, probes and fail bits, with no macros
=================  ==========================================================

Each lane's two ``fakeram_256x64`` sit flush on the outer core edge with
their pins facing each other across a 14 um collar. The lane logic fills the
collar and the 10.1 um band between the macros and the spine.

The width that the pairs leave east of the hub (51.08 um) is shared out as
three equal gaps of 17.0 um, one west of each column, and the last column
ends on the east core edge. The columns start at x 74.22, 138.67 and 203.12.
Every lane then has a strip of logic beside its collar, and the first gap
(17.06 um between the hub and lane column 0) is the spine's west junction,
open at every height. A gap narrower than a collar would hold rows that get
neither straps nor taps. An earlier layout with gaps of 1 to 2 um stopped the
grid with PDN-0179 for that reason, so below one collar width the pairs abut
on their pinless sides instead.

A lane's area in its row, 64.45 x 52.10 um less its two macros, is about
1,950 um2. Its logic is about 919 um2 as synthesized, so the local
utilization is about 47%.

Macros
------

The macros are found by master name. The lane number is the first number
after ``lane`` in the instance name, and the wrapper with ``lo_sram`` in its
name goes west. Every macro has its pins on one vertical M4 edge, so a pair
is placed as mirror images and no macro is turned by 90 degrees.

===============================  ==========  ==========  =====================
Row                              West macro  East macro  Placed
===============================  ==========  ==========  =====================
North lanes (0 to 2)             MY          R0          top on the core edge
South lanes (3 to 5)             R180        MX          bottom on the core
                                                         edge
Counter banks north of spine     MY          R0          bottom on the spine
Counter banks south of spine     R180        MX          top on the spine
===============================  ==========  ==========  =====================

The north task SRAMs span y 83.28 to 125.28 and the south ones 1.08 to
43.08. The counter banks span y 73.18 to 106.78 and 19.58 to 53.18. The row
halo is 1 um, so a collar leaves rows of 12 um, each ending in tap cells. A
50% partial blockage that we first put in the collars made detailed
placement fail (DPL-0036), so the collars are left free.

Pins
----

==========================  =================================================  ========================
Edge, layer                 Ports, in order                                    Pitch
==========================  =================================================  ========================
West, M4, north to south    ``ev0_valid``, ``ev0_data[0..31]``,                0.528 um, 2 um between
                            ``ev0_ready``, ``ev1_valid``,                      buses, centred on the
                            ``ev1_data[0..31]``, ``ev1_ready``,                spine
                            ``wr_ready``, ``wr_valid``, ``wr_data[0..127]``
North, M5, west to east     ``cfg_valid``, ``cfg_data[0..63]``,                0.384 um, over the hub
                            ``cfg_last``, ``cfg_ready``, ``rsp_ready``,
                            ``rsp_valid``, ``rsp_data[0..63]``,
                            ``rsp_last``
South, M5, west to east     ``clk``, ``rst_n``, ``mbist_mode``,                0.384 um, from the
                            ``mbist_done``, ``mbist_fail``, ``scan_en``        southwest corner
South, M5                   ``scan_in[i]``, ``scan_out[i]``                    one pair in the middle
                                                                               of each sixteenth of
                                                                               the core width
==========================  =================================================  ========================

The 198 west pins take 11 M4 tracks each (108.5 um in all). The 134 north
pins take eight M5 tracks each and end about 1 um short of the hub's east
edge, because the lane macros cover the outer edges east of it. Every port is
placed by the floorplan, so the flow's own pin placement has nothing left to
do.

Spine
-----

The busiest cut of the spine, at its west junction, carries about 540 nets
at six lanes. East: the broadcast (4 x 43), the task-write bus (78), start
and status query (32) and the MBIST bus (13). West: the probes with their
ready (6 x 12), task-write credits (6), the status return per row (2 x 65),
fail bits (16), the issue handshakes (12) and reset and mode lines. Lane
handshakes and buses that the RTL does not merge can bring it to about 660.

In 10 um the spine's horizontal layers give 278 M2 tracks, 208 M4 and 156 M6.
With M2 taken mostly by cell pins and rails and the power straps on M6, about
420 are usable, so the 20 um spine holds about 840, 64% to 79% used.

The two issue buses stay out of the spine and run over their rows' logic
bands on M6. At six lanes a band is 10.1 um high, which gives about 157 M6
tracks, or about 137 after the straps, for 128 bits. That margin is small,
and the global-route congestion map of the first routed run must show no
overflow there.

Power grid
----------

=========  =============================================  =======  =========
Layer      Use                                            Width    Pitch
=========  =============================================  =======  =========
M1, M2     rails on the rows                              0.018    0.54
M5         core straps                                    0.12     5.4
M5         macro straps across the SRAMs' M4 rails        0.12     2.7
M6         core and macro straps                          0.288    5.4
M7         ties M6 to M8                                  0.544    10.8
M8         mesh                                           1.6      21.6
M9         mesh and supply pins                           1.6      21.6
=========  =============================================  =======  =========

The macro straps put at least one VDD and one VSS strap across every counter
SRAM (8.36 um wide) and two of each across every task SRAM (16.72 um). The
V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, to keep
the via spacing of the rule deck. M8 and M9 get their resistance (8.4e-3 and
8.9e-3) before the final report, because the platform leaves them at zero.

The limit is 3% static IR drop per rail, about 19 mV at 0.63 V. With 1.6 mW
for each task SRAM and 1.1 mW for each counter SRAM the macros draw
12 x 1.6 + 4 x 1.1 = 23.6 mW (estimate, from the abstract SRAM model). The
densest spot is a lane's SRAM pair, 3.2 mW in 47 x 42 um at the outer core
edge, where the macro straps share the drop with the M1 rails of the logic
band beside them. The logic's share comes from the workload run's activity.
