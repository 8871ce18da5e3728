Test integration
================

The array has two test features for the adapter's test plan: a memory BIST
that checks all 16 SRAM macros at speed, and full scan in 16 chains. Both use
the functional clock ``clk`` and need no other clock or supply. The figures
below are from run release12, the clean build of commit e546af1 (release
1.1), which is signed off.

MBIST
-----

The MBIST controller runs March C- on every macro in parallel. It is
requested by holding ``mbist_mode`` high while ``rst_n`` is low. The array
samples the pin at every edge in reset, so it may change only while
``rst_n`` is low.

=================  =========  ================================================
Port               Direction  Use
=================  =========  ================================================
``mbist_mode``     in         high through reset to run the test
``mbist_done``     out        rises when the last compare has landed and stays
                              high until the next reset
``mbist_fail``     out        OR of the 16 per-macro fail bits, valid once
                              ``mbist_done`` is high
=================  =========  ================================================

Procedure:

1. Hold ``rst_n`` low with ``mbist_mode`` high for at least three cycles of
   ``clk`` at 1,250 ps or slower.
2. Release ``rst_n`` and keep ``mbist_mode`` high.
3. Wait for ``mbist_done``, which is first high after edge R + 2,569 against
   a limit of 6,000, edge R being the first edge that samples ``rst_n`` high
   (the edge R of the integration notes, Reset).
4. Read ``mbist_fail``, or send READ_STATUS with the MBIST target (header bit
   52 set) to read each macro's fail bit.

The sequence is up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0 over
256 addresses with solid data backgrounds, one operation per cycle, which is
2,560 cycles. Reset staging, the lane register, the read and the last compare
add the other 9. The 128-word counter SRAMs take the same sequence and act
only on addresses 0 to 127, writing through their write port and reading
through their read port.

The cycle count is the same on the RTL and on both netlists of run release12. The
gate-level runs are sign-off's, without cell delays, and start from four
register states (three random seeds and all ones). Every MBIST result rests
on our behavioural SRAM models.

===================  ===============  ======================================
Design               Bench run        ``mbist_done`` after release
===================  ===============  ======================================
RTL                  ``+test=mbist``  2,569 cycles
Synthesized netlist  ``+test=mbist``  2,569 cycles from every start state
Final netlist        ``+test=mbist``  2,569 cycles from every start state
===================  ===============  ======================================

The fault runs (``+test=mbist_fault``) stick one data bit in one macro model
and pass only when that macro's fail bit is set alone with ``mbist_fail``
high. Both cases pass on the RTL and on both netlists.

==========================  ==================  ============
Macro model                 Stuck bit           Fail bit set
==========================  ==================  ============
lane 5, ``hi`` task SRAM    data bit 37 at 1    11
counter bank 2              data bit 40 at 0    14
==========================  ==================  ============

Fail-bit map
~~~~~~~~~~~~

The READ_STATUS MBIST word has ``done`` in bit 63, ``fail`` in bit 62, MBIST
mode in bit 61 and the fail bits in [15:0]. At six lanes the map is:

===  ==================================================  ================
Bit  Macro instance                                      Holds
===  ==================================================  ================
0    ``lanes[0].u_lane.u_lo_sram.u_macro``               task bits 63:0
1    ``lanes[0].u_lane.u_hi_sram.u_macro``               task bits 127:64
2    ``lanes[1].u_lane.u_lo_sram.u_macro``               task bits 63:0
3    ``lanes[1].u_lane.u_hi_sram.u_macro``               task bits 127:64
4    ``lanes[2].u_lane.u_lo_sram.u_macro``               task bits 63:0
5    ``lanes[2].u_lane.u_hi_sram.u_macro``               task bits 127:64
6    ``lanes[3].u_lane.u_lo_sram.u_macro``               task bits 63:0
7    ``lanes[3].u_lane.u_hi_sram.u_macro``               task bits 127:64
8    ``lanes[4].u_lane.u_lo_sram.u_macro``               task bits 63:0
9    ``lanes[4].u_lane.u_hi_sram.u_macro``               task bits 127:64
10   ``lanes[5].u_lane.u_lo_sram.u_macro``               task bits 63:0
11   ``lanes[5].u_lane.u_hi_sram.u_macro``               task bits 127:64
12   ``u_counter_unit.g_bank[0].u_bank.u_sram.u_macro``  counter bank 0
13   ``u_counter_unit.g_bank[1].u_bank.u_sram.u_macro``  counter bank 1
14   ``u_counter_unit.g_bank[2].u_bank.u_sram.u_macro``  counter bank 2
15   ``u_counter_unit.g_bank[3].u_bank.u_sram.u_macro``  counter bank 3
===  ==================================================  ================

In general bit 2l is lane l's ``lo`` SRAM, bit 2l + 1 its ``hi`` SRAM and bit
2N + b counter bank b, with N = ``NUM_LANES``.

While MBIST mode is active the event and work-request ports stay idle, and
the loader answers every request kind but READ_STATUS with status
MBIST_MODE. A functional reset (``rst_n`` low with ``mbist_mode`` low) ends
MBIST mode. A passing test leaves every task SRAM word and every counter word
at zero, so schedules must be loaded again after MBIST.

Scan
----

Every flop is an ``SDFHx*`` scan flop. The flops are stitched into 16
chains, from ``scan_in[k]`` to ``scan_out[k]``, with their ports on the
south edge. They are first stitched by position after placement, and again
once the clock tree is built: each chain then takes a strip of the core
and goes north through the west half of the strip and back south through
the east half, 12 um of height at a time, taking the clock leaves of each
band from the latest clock arrival to the earliest. Nearly every hop stays
on one clock leaf and needs no hold cell, and no hop crosses the core. The flow writes the chain lengths and the flop order of each
build to ``coe_array.scan_chains`` in its results folder, and that file is
part of the hand-off. The order changes with every build, so the pattern
generator must read it from the build that is delivered.

The SDFH flop has only a QN output, so every flop inverts the shifted data.
A chain of odd length gives ``scan_out`` inverted against ``scan_in``, one of
even length gives it true. The table below is printed from the chain file of
run release12. Head and tail name the flop next to ``scan_in[k]`` and the flop
that drives ``scan_out[k]``.

.. include:: scan_chains.inc

Shift procedure:

1. Hold ``scan_en`` high and ``mbist_mode`` low. ``scan_en`` selects the scan
   input of every flop and opens every clock gate through its test enable,
   and the collars hold every macro's chip enable and write enable low, so
   shifting leaves the SRAMs untouched.
2. Clock ``clk`` at 100 MHz (10 ns). Scan inputs and outputs are timed at 40%
   of that period from the clock.
3. Shift for the longest chain's length (511 cycles in run release12) to load or
   unload.

Capture uses the functional clock at its functional period with ``scan_en``
low. ``rst_n`` is synchronous and takes no part in shift, so the pattern
controls it like any other input. The flow adds no lockup latches, because
there is one clock and the tree balances gated and free branches together.
Sign-off times shift at 10 ns with +5,718.4 ps of setup at SS and the hold of
every mode, +2.1 ps at FF at worst (a configuration input, the same in every
mode).

Our shift simulation (``make scan-flush``) pushes a pattern through every
chain of the netlist and checks each ``scan_out`` after the chain's length
with the expected inversion. It passes all 16 chains of the routed
database of run release12.
