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

![Routed design, six lanes (run lanes6)](runs/route-six-lanes.png)

The block is **not signed off**. The first full pass (run `lanes6`) went
through clock tree, routing with no overflow and no router violations, fill
and GDS, and the sign-off command judged it `SIGNOFF FAIL` with 19 checks
passed and 10 failed. Every miss stands in [signoff/pending](signoff/pending)
with its figure. The main ones are the counter SRAMs' supply connection (fixed
in the grid script, not yet rebuilt), a 4.65 ps hold miss on one scan path,
slew after routing and the clock insertion delay. The specification is in
[doc/](doc/index.rst), the run records in [runs/](runs/runs.rst).

## Targets and results

The routed figures are from run `lanes6`, whose netlist is the six-lane RTL
before commit b9413cb (one reset added in the loader). Timing is sign-off's,
with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | 1,250 ps at SS | +36.2 ps | lanes6, routed |
| Hold | not negative at SS and FF | +35.0 ps at SS, -4.65 ps at FF on one scan path | lanes6, routed |
| Shift mode | 10 ns | +5,689 ps setup, hold as above | lanes6, routed |
| Clock insertion | at most 350 ps | 331 to 404.5 ps, missed | lanes6, routed, `make clock-report` |
| Clock skew | at most 80 ps | 73.5 ps in every mode | lanes6, routed |
| Work requests per cycle | 1.0 | 1.000 | bench, +test=workload |
| Counter updates per cycle per stream | 1.0 | 1.000 | bench, +test=workload |
| Completion to work request | 8 cycles | 8 (7 alone, 8 after a lost bank cycle) | bench, +test=workload |
| MBIST on all macros | 6,000 cycles | 2,569 cycles, all 16 pass | bench, +test=mbist |
| Scan | 16 chains within 5% | 16 chains of 510 to 511 flops, flush passes | trial-six-lanes |
| SLVT share | at most 35% | 9.8% | lanes6, routed |
| Starting utilization, outline | 54%, 2:1 | 53.4%, 252.72 x 126.36 um die | trial-six-lanes |
| Placed cells | about 48,000 | 59,388 after routing (7,286 hold cells) | lanes6, routed |
| Routing | M1 to M7 for signals | no overflow, 0 router violations, nothing above M7 | lanes6, routed |
| Static IR drop | 3% per rail | no figure: counter SRAMs off the grid | lanes6, routed |
| Power | | 77.8 mW, 68.8 mW of it in the macros (estimate: abstract SRAM model) | lanes6, workload |
| Coverage | 90% lines and branches | 99.1% and 96.4% | bench, RTL |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | bench, RTL |

NUM_LANES is 6: the sizing rule of the plan (placed count nearest 48,000
within 6 to 10 lanes) picked it from the eight-lane trial placement, which
projected to about 70,000 cells. The requirement's 20 macros belong to the
planned eight lanes, so the block has 16.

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
| doc/ | plan, interface, floorplan, design review (reStructuredText) |
| runs/ | run table and records |

## Tools

The build needs the installed tools of this machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog and, for `make
model` only, the Debian package rumur. `build/` holds everything built.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement, the early sign-off on the placed database, our floorplan and scan check, and each of our checks against a bad input |
| `make bench` | the testbench runs on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, each restarting from the saved database of the stage before |
| `make eco`, then `make finish FLOW_VARIANT=eco` | the ECO on the routed database (`flow/eco.tcl`): hold and slew judged on parasitics extracted from the wires, mended by swapping cells between the LVT, RVT and SLVT flavours of one footprint, so no wire moves; `flow/eco_report.tcl` times the result in a session of its own |
| `make clock-report` | insertion delay and skew over every flop and macro clock pin in each mode |
| `make signoff` | the whole layout from a clean checkout (through the ECO), the sign-off command on the ECO's result and our own checks on the final database; hours, outside CI |
| `make check-floorplan` | utilization, outline, macro rows and orientations, keep-outs, pin edges, routing layers, supplies and scan chains of the placed database |
| `make x-check`, `make scan-flush`, `make counts` | no control output unknown after reset, shift through every chain, cell counts and SLVT share |
| `make model` | the Murphi models (outside CI) |
| `make unit-cells` | cells by unit from a hierarchical synthesis |
