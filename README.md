# Rhodizite-COE

`coe_array` is the collective offload engine array of an InfiniBand-class host
channel adapter. Host software loads schedules of WAIT, SEND and RECV tasks
through configuration packets, the transport engine streams completion events
into 1,024 32-bit counters, and the array issues a work request as soon as the
wait that guards it is met. It is built flat in ASAP7 at 800 MHz from
hand-written Verilog with OpenROAD-flow-scripts and our own Tcl hooks: six
engine lanes of eight contexts and 256 tasks each, four two-port counter
banks, 16 SRAM macros with MBIST collars, full scan in 16 chains and coarse
clock gating.

![Routed design, release 1.1 (run release12)](runs/route-release12.png)

Release 1.1 (commit e546af1) is signed off: its clean build, run release12,
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty
build folder and the locked limits beside it, gave `SIGNOFF PASS
coe_array: 28 passed`, with `lock` judged, and every check of ours passing
([runs/release12.rst](runs/release12.rst)); its X-after-reset check read
the synthesized netlist. Run xcontrol, `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of 09fa91a, rebuilt the same databases and gave
`SIGNOFF PASS coe_array: 28 passed` again, with `lock` judged (the lock's
`cells = 48000`), and every check of ours passed on the final database,
the X-after-reset check on the final netlist among them
([runs/xcontrol.rst](runs/xcontrol.rst)). Its clock tree reads 239.9 to
312.9 ps at SS in every mode, with no SLVT clock cell and no clock ECO
(release 1.0: 354.5 ps before its four SLVT clock cells). The first clean
build of 1.1, run release11 of 8a016f3, had failed sign-off on the slew of
seven pins of one 72-load net ([runs/release11.rst](runs/release11.rst));
e546af1 splits nets over 32 loads after global route, which fixed it. The
release note is [doc/release.rst](doc/release.rst), and the clock work is in
[runs/clock-distribution.rst](runs/clock-distribution.rst).

Release 1.2, request kind 6 (CANCEL, which returns a waiting or finished
context to IDLE without an array reset; *Interface*, section Cancel), is in
progress as a functional ECO on release 1.1's final database and is not
signed off. The patches are in `eco/` and applied to a copy by
`make eco-source`; `make cancel-bench` (in CI) passes the ECO's bench on the
patched copy, and `make model` checks CANCEL in both models. The ECO (run
cancel2, [runs/cancel-eco.rst](runs/cancel-eco.rst)) spliced 1,763 cells,
proved all 9,885 endpoints equal to the new synthesis and placed them at
+8.8 ps of setup; its detailed route ended with 0 violations, but the
check after it found new nets of the splice left unrouted (runs xfinal2 and xcontrol:
1,000 named), so no sign-off of `coe_array_cancel` has run yet.
`make signoff` goes on to the ECO after release 1.1 and fails until it
passes. The X-after-reset check has not been run on the ECO's netlist.

Release 1.0 (commit 6ae1059) was signed off on its clean build, run release2
([runs/release2.rst](runs/release2.rst)). It met the 350 ps clock insertion
target only through four SLVT clock cells of its ECO.

The plan's spine distribution (trunk, eight taps, equal feed) is built by
`flow/cts.tcl` and selectable with `COE_CLOCK_TREE=spine`, but it missed the
insertion target in six variants, by about 90 ps or more: the stages above
its taps cost as much as the whole path to the gates in the builder's tree.
What is open or weak is listed in the release note: skew at SS (73.0 ps
against the 60 ps aim of 1.1), hold at FF (+2.1 ps on configuration
inputs, below 1.0's +7.9 ps), the cell count against the requirement's
estimate (see Size below), and the figures that rest on the abstract SRAM
models.

RTL freeze: commit f250c00 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). The
outline that the 54% starting utilization gave then is a die of 252.72 x
126.36 um (31,933.7 um2) around a core of 248.40 x 124.20 um: (6,895.7 um2 of
synthesized standard cells + 9,550.5 um2 of macros) / 0.54 = 30,455.9 um2,
height sqrt(30,455.9 x 0.5) = 123.40 um, taken to 460 rows of 0.27 um, width
twice the height. The die and core boxes are fixed values of the flow
(`DIE_AREA`, `CORE_AREA`), and `make check-floorplan` holds the database and
the settings to them. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

## Targets and results

Routed figures are from clean builds, each `make signoff` from a fresh
clone: run release2 of 6ae1059 (release 1.0), and run release12 of e546af1
(release 1.1) with run xcontrol of 09fa91a, whose layout databases are
byte-identical to release12's and whose sign-off figures are the same. All three have the RTL of f250c00. Figures are
sign-off's unless the row names our own script. Timing is sign-off's, with
extracted parasitics and 5% OCV. Figures marked estimate rest on the
platform's abstract SRAM models (timing, power, IR drop) or on our
behavioural SRAM models (MBIST).

| Target | Specification | release2 (1.0, 6ae1059) | release12 (1.1, e546af1) and xcontrol (09fa91a) | Source |
|---|---|---|---|---|
| Setup, func and mbist | 1,250 ps at SS | +21.9 ps | +38.6 ps | sign-off |
| Hold | not negative at SS and FF | +21.2 ps at SS, +7.9 ps at FF | +28.4 ps at SS, +2.1 ps at FF | sign-off |
| Shift mode | 10 ns | +5,674.0 ps setup at SS | +5,718.4 ps setup at SS | sign-off |
| Clock insertion | at most 350 ps | 279.3 to 344.1 ps at SS (FF: 176.1 to 234.9 ps); 354.5 ps before the ECO's four SLVT clock cells | 239.9 to 312.9 ps at SS (FF: 161.2 to 220.1 ps), no SLVT clock cell, no clock ECO | `make clock-report` |
| Clock skew | at most 80 ps | 64.8 ps at SS (58.8 ps at FF) | 73.0 ps at SS (58.9 ps at FF) | `make clock-report` |
| Clock-pin slew | at most 60 ps at TT | 35.5 ps | 41.7 ps | sign-off |
| Slew | Liberty's 320 ps | 0 pins over; 288.2 ps at worst | 0 pins over; 300.6 ps at worst | sign-off |
| Work requests per cycle | 1.0 | 1.000 | 1.000 | bench, +test=workload |
| Counter updates per cycle per stream | 1.0 | 1.000 | 1.000 | bench, +test=workload |
| Completion to work request | 8 cycles | 8 | 8 | bench, +test=workload |
| MBIST on all macros | 6,000 cycles | 2,569 cycles, all 16 pass (estimate) | the same | bench, +test=mbist; `make x-check` on the synthesized netlist (release2, release12) and the final netlist (xcontrol) |
| No control output unknown after reset | four-state simulation of the control outputs: the ready and valid outputs, `rsp_last`, `mbist_done` and `mbist_fail`, while `wr_data`, `rsp_data` and `scan_out` are data | RTL and synthesized netlist: passed (the final netlist was not simulated) | release12: RTL and synthesized netlist passed; xcontrol: RTL and final netlist passed | `make x-check-final` |
| Scan | 16 chains within 5% | 16 chains of 510 to 511 flops; flush passes | the same, stitched on the new tree | `make scan-flush` |
| SLVT share | at most 35% | 8.6% | 8.6% (4,784 of 55,948) | `make counts` |
| Starting utilization, outline | 54%, 2:1 | 53.3%, die 252.72 x 126.36 um | the same | `make check-floorplan` |
| Placed cells | about 48,000 | 55,820 (4,032 hold cells) | 55,948 (3,465 hold cells, 132 at macro inputs), see Size | `make counts` |
| Routing | M1 to M7 for signals | 0 router violations, routing and drc pass | the same | sign-off |
| Static IR drop | 3% per rail | 2.40% (16.8 mV) (estimate) | 2.4% (16.8 mV) (estimate) | sign-off |
| Power | | 77.8 mW, clock 4.14 mW (estimate) | 77.7 mW, clock 4.02 mW (estimate) | sign-off |
| Coverage | 90% lines and branches | 99.1% of lines, 96.5% of branches | the same | sign-off, RTL |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | the same | sign-off, RTL |

## Size

The requirement sizes the block at about 48,000 standard cells and 20 SRAM
macros, for the planned eight lanes. The plan's sizing rule sets
`NUM_LANES` within 6 to 10 to bring the placed count nearest 48,000, which
gives six lanes and 2 x 6 + 4 = 16 macros. Run release2 places 55,820
standard cells: 35,327 logic gates, 8,167 flops, 3,916 buffers, 3,605
inverters, 32 clock gates and 703 clock tree buffers, 38 tie cells and
4,032 hold cells (1,857 at scan inputs, 258 at macro inputs, 1,917 other).
No lane count in the range reaches 48,000: at six, the fewest the rule
allows, the logic, flops, buffers and inverters alone come to 51,015, and
each further lane
adds about 7,700 cells. The locked `cells` figure is the requirement's
48,000, and sign-off's size check allows up to 1.5 times it: run xcontrol
counts 46,606 synthesized cells with buffers and ties aside (52,115 in
all) against at most 72,000, which passes. Stitching the scan chains again by clock leaf after the tree
took 4,997 hold cells out against run cl2eco2
([runs/scan-order.rst](runs/scan-order.rst)). Run release12 (release 1.1)
places 55,948: 686 clock tree buffers, 4,628 buffers (about 700 more than
release11, from splitting nets over 32 loads after global route) and 3,465
hold cells (1,921 at scan inputs, 132 at macro inputs, 1,412 other).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench and the behavioural SRAM models |
| model/ | the reference model and the Murphi models of the counter protocol |
| constraints/ | SDC for the func, mbist and shift modes |
| flow/ | the flow settings and Tcl hooks |
| scripts/ | the project's own checks and reports |
| tests/ | the X-after-reset and scan flush benches, and bad inputs for our checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | plan, interface, floorplan, integration notes, test description, design review, release note (reStructuredText) |
| runs/ | run table and records |

## Tools

The build needs the installed tools of this machine. `signoff` is the
command that signs the block off: only its `SIGNOFF PASS` counts, and the
project writes no copy or wrapper of its checks. Besides it:
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and, for `make model` only, the Debian package
rumur, and for `make routed-pictures` only, ImageMagick's `convert`.
`build/` holds everything built.

Our own scripts cover only what `signoff` does not measure: the clock
report (insertion and skew over every sink in each mode), the scan flush
simulation, the X-after-reset simulation, cell counts with the SLVT share,
the SLVT clock cells and utilization, the floorplan and scan check, and the
check of the hand-off views. Each has a fault target that feeds it a bad
input and passes only if it fails. The clock stage table is a measurement,
not a check.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement, the early sign-off on the placed database, our floorplan and scan check, and each of our checks against a bad input, side by side (logs in build/ci) |
| `make bench` | the testbench runs on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, each restarting from the saved database of the stage before |
| `make eco`, then `make finish FLOW_VARIANT=eco` | the ECO on the routed database: `flow/eco.tcl` judges hold and slew on parasitics extracted from the wires and picks swaps between the LVT, RVT and SLVT flavours of one footprint, `flow/eco_apply.tcl` makes them on the database as the router saved it (no wire moves), `flow/eco_report.tcl` times the result in a session of its own |
| `make routed-pictures` | the routed and congestion pictures in runs/, from the flow's report images |
| `make clock-report` | insertion delay and skew over every flop and macro clock pin in each mode (`CLOCK_CORNER=FF` for the fast corner), with a row per tap when the tree is the spine distribution |
| `make clock-stage-table` | delay and slew of one clock trunk stage against cell, layer, routing rule and length, at SS and FF |
| `make signoff` | the whole layout from a clean checkout (through the ECO), the sign-off command on the ECO's result and our own checks on the final database; 95.8 minutes on eight threads in run release12 (149.1 in run release2; 104 minutes for release 1.1's part in run xcontrol), outside CI (`SIGNOFF_FLAGS=--record` records runs/signoff.csv). `make signoff-eco` is its part after detailed routing |
| `make handoff` | the views of the final database in build/handoff (GDS, netlists, LEF, Liberty at SS and FF, SPEF, SDC per mode, chain file, manifest) and our check of them; `make handoff-check-fault` shows the check failing on a wrong-corner model and a moved pin |
| `make check-floorplan` | utilization, the frozen outline, macro rows and orientations, keep-outs, pin edges and the pin order file, routing layers, supplies and scan chains of the placed database |
| `make x-check`, `make scan-flush`, `make counts` | no control output unknown after reset (RTL and the netlist named by `X_NETLIST`; `make x-check-final` takes the final netlist of the database signed off), shift through every chain, cell counts, SLVT share and no SLVT clock cell |
| `make model` | the Murphi models (outside CI) |
| `make unit-cells` | cells by unit from a hierarchical synthesis |
