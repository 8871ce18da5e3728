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

![Routed design, six lanes (run cl2eco2)](runs/route-cl2eco2.png)

The block is **signed off** at its routed database of run `cl2eco2`:
`signoff run signoff/coe_array.toml -D variant=cl2eco2 --record` gave
`SIGNOFF PASS` (28 checks pass, six do not apply: frozen, antenna, rebuilt,
levels, faults, record), with our own checks passing on the same database
(clock insertion and skew, scan flush, counts and SLVT share, X after
reset, floorplan). Its routed database is the one that `make signoff`
built from a clean checkout at ba6ecfc (the flow's logs give the same
SHA-1 for both routed databases); the ECO of 105151c was then run on it in the working
tree, and again from committed files in the same clean clone fast-forwarded
to 6f28be5 (`make signoff-eco`, the part of `make signoff` after detailed
routing: `SIGNOFF PASS`, every check of ours passing, exit 0, the same
figures in runs/signoff.csv). `make signoff` has not been run end to end at
the final flow: the clean run at ba6ecfc, with the ECO of that commit,
ended `SIGNOFF FAIL` only on two stale rows of signoff/pending (nothing
failed under them) and missed our clock insertion target by 15.4 ps, which
the ECO of 105151c closes (see
[runs/slew-closure.rst](runs/slew-closure.rst)). No row is left in signoff/pending: the locked `cells` is the ceiling of the
size check, not the placed-size estimate (see Size below the targets). The clock tree is the stock tree builder's, with the
project's own steps for the SRAM clock pins, the root padding, far sinks
and leaf slew; the plan's trunk and H-tree were built and missed the skew
target (see the clock tree record in runs/). The specification is in
[doc/](doc/index.rst), the run records in [runs/](runs/runs.rst).

RTL freeze: commit f250c00 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). The
outline that the 54% starting utilization gives is a die of 252.72 x 126.36 um
(31,933.7 um2) around a core of 248.40 x 124.20 um: (6,895.7 um2 of
synthesized standard cells + 9,550.5 um2 of macros) / 0.54 = 30,455.9 um2,
height sqrt(30,455.9 x 0.5) = 123.40 um, rounded up to 460 rows of 0.27 um,
width twice the height. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

## Targets and results

The routed figures are from variant `cl2eco2` (RTL of f250c00, flow of
105151c), sign-off's unless the row names our own script. Timing is
sign-off's, with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | 1,250 ps at SS | +37.7 ps at SS | cl2eco2, routed |
| Hold | not negative at SS and FF | +27.1 ps at SS, +8.4 ps at FF, in every mode | cl2eco2, routed |
| Shift mode | 10 ns | +5,675 ps setup at SS, hold as above | cl2eco2, routed |
| Clock insertion | at most 350 ps | 275.4 to 348.7 ps at SS in every mode | cl2eco2, routed, `make clock-report` |
| Clock skew | at most 80 ps | 73.3 ps in every mode | cl2eco2, routed, `make clock-report` |
| Clock-pin slew (sign-off) | at most 60 ps at TT | 45.0 ps at worst, 0 of 8,167 pins over | cl2eco2, routed |
| Slew (sign-off) | Liberty's 320 ps | 0 pins over, worst 318.7 ps at SS | cl2eco2, routed |
| Work requests per cycle | 1.0 | 1.000 | bench, +test=workload |
| Counter updates per cycle per stream | 1.0 | 1.000 | bench, +test=workload |
| Completion to work request | 8 cycles | 8 (7 alone, 8 after a lost bank cycle) | bench, +test=workload |
| MBIST on all macros | 6,000 cycles | 2,569 cycles, all 16 pass | bench, +test=mbist; netlist, `make x-check` |
| Scan | 16 chains within 5% | 16 chains of 510 to 511 flops, flush passes on the final netlist | cl2eco2, `make scan-flush` |
| SLVT share | at most 35% | 7.9% | cl2eco2, `make counts` |
| Starting utilization, outline | 54%, 2:1 | 53.3%, 252.72 x 126.36 um die | base, `make check-floorplan` |
| Placed cells | about 48,000 | 60,966 after routing (9,029 hold cells), missed | cl2eco2, `make counts` |
| Routing | M1 to M7 for signals | no overflow, 0 router violations, routing and drc checks pass | cl2 and cl2eco2 |
| Static IR drop | 3% per rail | 2.33% on VDD, 2.40% on VSS (16.8 mV); estimate, SRAM power from the abstract model | cl2eco2 |
| Power | | 77.8 mW (estimate: abstract SRAM model) | cl2eco2, workload |
| Coverage | 90% lines and branches | 99.1% and 96.5% | bench, RTL (cl2eco2 sign-off) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | bench, RTL (cl2eco2 sign-off) |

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
model` only, the Debian package rumur, and for `make routed-pictures` only,
ImageMagick's `convert`. `build/` holds everything built.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement, the early sign-off on the placed database, our floorplan and scan check, and each of our checks against a bad input |
| `make bench` | the testbench runs on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, each restarting from the saved database of the stage before |
| `make eco`, then `make finish FLOW_VARIANT=eco` | the ECO on the routed database: `flow/eco.tcl` judges hold and slew on parasitics extracted from the wires and picks swaps between the LVT, RVT and SLVT flavours of one footprint, `flow/eco_apply.tcl` makes them on the database as the router saved it (no wire moves), `flow/eco_report.tcl` times the result in a session of its own |
| `make routed-pictures` | the routed and congestion pictures in runs/, from the flow's report images |
| `make clock-report` | insertion delay and skew over every flop and macro clock pin in each mode |
| `make signoff` | the whole layout from a clean checkout (through the ECO), the sign-off command on the ECO's result and our own checks on the final database; about three and a half hours on eight threads, outside CI (`SIGNOFF_FLAGS=--record` records runs/signoff.csv). Run end to end from a clean clone at ba6ecfc (see runs/slew-closure.rst); not yet at 105151c or later, whose ECO changed. `make signoff-eco` is its part after detailed routing, run in that clone at 6f28be5 (35.5 minutes, passed) |
| `make check-floorplan` | utilization, outline, macro rows and orientations, keep-outs, pin edges, routing layers, supplies and scan chains of the placed database |
| `make x-check`, `make scan-flush`, `make counts` | no control output unknown after reset, shift through every chain, cell counts and SLVT share |
| `make model` | the Murphi models (outside CI) |
| `make unit-cells` | cells by unit from a hierarchical synthesis |
