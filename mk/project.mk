# VERIFICATION AND CHECKS
SIGNOFF_CONFIG := signoff/coe_array.toml
PLACED_ODB     := build/flow/results/asap7/coe_array/base/3_place.odb
SYNTH_ODB      := build/flow/results/asap7/coe_array/base/1_synth.odb

.PHONY: bench mutants early check-floorplan check-floorplan-fault clock-report clock-report-fault unit-cells model ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# MUTANT_JOBS limits the cores of the mutants run; empty leaves sign-off's own.
MUTANT_JOBS ?=
mutants:
	signoff run $(SIGNOFF_CONFIG) $(if $(MUTANT_JOBS),-j $(MUTANT_JOBS)) --only lock,design,bench,mutants --out build/signoff/mutants

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) CHECK_SYNTH_ODB=$(SYNTH_ODB) CHECK_CONFIG=flow/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The checker must reject a database with a turned macro, a pin moved off its
# place in the pin order file and onto the wrong edge, and a moved die, and
# settings with another outline; this target passes only if it does.
check-floorplan-fault: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) openroad -exit -no_init tests/cases/damage_floorplan.tcl
	! CHECK_ODB=build/checks/damaged.odb CHECK_CONFIG=tests/cases/bad_config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > build/checks/damaged.log
	grep -q "FAIL  macro/row" build/checks/damaged.log
	grep -q "FAIL  pins/side" build/checks/damaged.log
	grep -q "FAIL  layers/max_routing" build/checks/damaged.log
	grep -q "FAIL  outline/die" build/checks/damaged.log
	grep -q "FAIL  outline/settings" build/checks/damaged.log
	grep -q "FAIL  pins/order" build/checks/damaged.log

# Delay and slew of one trunk stage against cell, layer, routing rule and
# length, at SS and FF.
.PHONY: clock-stage-table
clock-stage-table:
	mkdir -p build/stage_table
	STAGE_TABLE_OUT=build/stage_table/table.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/clock_stage_table.tcl

# Insertion delay and skew of the built tree in every mode, at SS.
CTS_ODB ?= build/flow/results/asap7/coe_array/$(or $(FLOW_VARIANT),base)/4_cts.odb

clock-report: $(CTS_ODB)
	CLOCK_ODB=$(CTS_ODB) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/clock_report.tcl

# The script must pass the tree at limits just above its own figures, and
# fail it once one hub flop is moved to the far corner on its old leaf net,
# and again at a skew limit of 20 ps.
clock-report-fault: $(CTS_ODB)
	mkdir -p build/checks
	CLOCK_ODB=$(CTS_ODB) CLOCK_MAX_INSERTION=500 CLOCK_MAX_SKEW=100 FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/clock_report.tcl > build/checks/clock_good.log
	CHECK_ODB=$(CTS_ODB) openroad -exit -no_init tests/cases/move_clock_sink.tcl
	! CLOCK_ODB=build/checks/clock_moved.odb CLOCK_MAX_INSERTION=500 CLOCK_MAX_SKEW=100 FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/clock_report.tcl > build/checks/clock_moved.log
	grep -q "^func .*FAIL" build/checks/clock_moved.log
	! CLOCK_ODB=$(CTS_ODB) CLOCK_MAX_SKEW=20 FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/clock_report.tcl > build/checks/clock_tight.log
	grep -q "^func .*FAIL" build/checks/clock_tight.log

# Cells by unit, from a hierarchical synthesis beside the flat one.
unit-cells:
	$(MAKE) synth FLOW_WORK=$(CURDIR)/build/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	sed -n '/design hierarchy/,$$p' build/units/reports/asap7/coe_array/base/synth_stat.txt

-include model/model.mk

# CONTINUOUS INTEGRATION
# The steps of make ci run side by side, each logged to build/ci/STEP.log and
# printed whole when it ends. The flow keeps its 8 threads and the mutants run
# gets 6 of the 15 cores. With -k every step that can run does, and ci fails
# if any step failed.
CI_LOG         := build/ci
CI_JOBS        ?= 8
CI_MUTANT_JOBS ?= 6
CI_PLACED      := early check-floorplan check-floorplan-fault scan-flush counts scan-flush-fault counts-fault
CI_STEPS       := synth place x-check x-check-fault $(CI_PLACED)

ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG) $(CHECK_WORK)
	status=0; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k -O ci-mutants $(CI_STEPS:%=ci-%) || status=1; \
	echo "CI SUMMARY"; cat $(CI_LOG)/summary; exit $$status

# Each step's make is started without MAKEFLAGS, so the flow's own make gets
# no job server and stays serial, and is given the command line's variables
# again. MAKE is named only through CI_MAKE because -O does not collect the
# output of a recipe line that names it.
CI_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory $(MAKEOVERRIDES)

define ci_step
@start=$$(date +%s); status=0; \
$(1) > $(CI_LOG)/$(2).log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
line="$$verdict  $(2)  $$(( $$(date +%s) - start )) s"; \
echo "== $$line"; cat $(CI_LOG)/$(2).log; echo "$$line" >> $(CI_LOG)/summary; \
exit $$status
endef

.PHONY: ci-mutants $(CI_STEPS:%=ci-%)

ci-mutants:
	$(call ci_step,$(CI_MAKE) mutants MUTANT_JOBS=$(CI_MUTANT_JOBS),mutants)

$(filter-out ci-x-check ci-x-check-fault,$(CI_STEPS:%=ci-%)): ci-%:
	$(call ci_step,$(CI_MAKE) $*,$*)

# CI has no routed database, so its X-after-reset runs take the synthesized
# netlist, by name.
ci-x-check:
	$(call ci_step,$(CI_MAKE) x-check X_NETLIST=$(SYNTH_NETLIST),x-check)

ci-x-check-fault:
	$(call ci_step,$(CI_MAKE) x-check-fault X_FAULT_NETLIST=$(SYNTH_NETLIST),x-check-fault)

ci-place ci-x-check ci-x-check-fault: ci-synth
$(CI_PLACED:%=ci-%): ci-place

# OWN CHECKS
# X after reset, scan shift flush and cell counts. The fault targets feed each
# check a damaged input and pass only when the check rejects it.
CHECK_RESULTS ?= build/flow/results/asap7/coe_array/base
CHECK_WORK    := build/checks
COUNT_ODB     ?= $(CHECK_RESULTS)/3_place.odb

SYNTH_NETLIST := $(CHECK_RESULTS)/1_2_yosys.v

.PHONY: x-check x-check-final scan-flush counts checks-fault x-check-fault x-check-final-fault \
	scan-flush-fault counts-fault

# X after reset on the RTL and on the netlist named by X_NETLIST, which every
# caller gives: the check fails when it is not given or missing. X_RUNS picks
# some of the runs rtl, rtl-mbist, netlist and netlist-mbist.
X_NETLIST ?=
X_RUNS    ?=
x-check:
	X_NETLIST=$(X_NETLIST) tests/x_after_reset/run.sh $(X_RUNS)

# The same on the final netlist of the database that a sign-off target
# signs off (FINAL_RESULTS).
x-check-final:
	$(MAKE) x-check X_NETLIST=$(FINAL_RESULTS)/6_final.v

scan-flush:
	CHECK_RESULTS=$(CHECK_RESULTS) tests/scan_flush/run.sh

counts:
	COUNT_ODB=$(COUNT_ODB) openroad -exit -no_init scripts/count_cells.tcl

# Three bad inputs, each of which must fail: RTL in which the event port
# keeps no reset on its valid flag (ev0_ready must go X once the ports open),
# a netlist run with no netlist named, and a copy of X_FAULT_NETLIST whose
# flop for that valid flag is cut from its reset logic.
X_FAULT_NETLIST ?=
x-check-fault:
	@test -n "$(X_FAULT_NETLIST)" || { echo "FAIL  x-check-fault  no netlist given (X_FAULT_NETLIST)"; exit 1; }
	rm -rf $(CHECK_WORK)/x_fault
	mkdir -p $(CHECK_WORK)/x_fault
	cp -r rtl $(CHECK_WORK)/x_fault/
	patch -s -p1 -d $(CHECK_WORK)/x_fault < tests/cases/x_lost_reset.patch
	! X_RTL_DIR=$(CHECK_WORK)/x_fault/rtl X_WORK=$(CHECK_WORK)/x_fault/work \
	  tests/x_after_reset/run.sh rtl > $(CHECK_WORK)/x_fault.log
	grep "FAIL  rtl  ev0_ready" $(CHECK_WORK)/x_fault.log
	! $(MAKE) x-check X_NETLIST= X_RUNS=netlist X_WORK=$(CHECK_WORK)/x_fault/none > $(CHECK_WORK)/x_fault_none.log
	grep "FAIL  netlist  no netlist given" $(CHECK_WORK)/x_fault_none.log
	python3 tests/cases/x_netlist_lost_reset.py $(X_FAULT_NETLIST) $(CHECK_WORK)/x_fault/netlist.v
	! $(MAKE) x-check X_NETLIST=$(CHECK_WORK)/x_fault/netlist.v X_RUNS=netlist X_WORK=$(CHECK_WORK)/x_fault/netlist \
	  > $(CHECK_WORK)/x_fault_netlist.log
	grep "FAIL  netlist  ev0_ready" $(CHECK_WORK)/x_fault_netlist.log

# The final netlist with event port 0's valid flop cut from its reset logic
# (tests/cases/x_netlist_lost_reset.py) stands in for FINAL_RESULTS, and the
# sign-off targets' own call, make x-check-final, must fail on it.
x-check-final-fault:
	rm -rf $(CHECK_WORK)/x_final_fault
	mkdir -p $(CHECK_WORK)/x_final_fault/results
	python3 tests/cases/x_netlist_lost_reset.py $(FINAL_RESULTS)/6_final.v $(CHECK_WORK)/x_final_fault/results/6_final.v
	! $(MAKE) x-check-final FINAL_RESULTS=$(CHECK_WORK)/x_final_fault/results \
	  X_WORK=$(CHECK_WORK)/x_final_fault/work > $(CHECK_WORK)/x_final_fault.log
	grep "FAIL  netlist  ev0_ready" $(CHECK_WORK)/x_final_fault.log

# Two flops of chains 3 and 7 trade their SI nets, so both chains must miss.
scan-flush-fault:
	CHECK_RESULTS=$(CHECK_RESULTS) openroad -exit -no_init tests/cases/scan_swap_si.tcl
	! CHECK_RESULTS=$(CHECK_RESULTS) SCAN_NETLIST=$(CHECK_WORK)/scan_fault/stitched.v SCAN_WORK=$(CHECK_WORK)/scan_fault \
	  tests/scan_flush/run.sh > $(CHECK_WORK)/scan_fault.log
	grep "FAIL  chain 3 " $(CHECK_WORK)/scan_fault.log
	grep "FAIL  chain 7 " $(CHECK_WORK)/scan_fault.log

counts-fault:
	! env $$(cat tests/cases/slvt_limit.env) COUNT_ODB=$(COUNT_ODB) \
	  openroad -exit -no_init scripts/count_cells.tcl > $(CHECK_WORK)/counts_fault.log
	grep "FAIL  slvt" $(CHECK_WORK)/counts_fault.log
	CHECK_ODB=$(COUNT_ODB) openroad -exit -no_init tests/cases/slvt_clock_cell.tcl
	! COUNT_ODB=$(CHECK_WORK)/clock_slvt.odb \
	  openroad -exit -no_init scripts/count_cells.tcl > $(CHECK_WORK)/counts_clock_fault.log
	grep "FAIL  clock_vt" $(CHECK_WORK)/counts_clock_fault.log

checks-fault: x-check-fault scan-flush-fault counts-fault

# SIGN-OFF
# The layout is rebuilt stage by stage, then the sign-off command and our own
# checks of what it does not measure run on it. Every step runs even when an
# earlier one fails, and the target fails if any did.
.PHONY: signoff
FINAL_VARIANT := eco
FINAL_RESULTS := build/flow/results/asap7/coe_array/$(FINAL_VARIANT)
# Cores for the sign-off run, and further flags (--record writes
# runs/signoff.csv).
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) place cts grt route finish
	status=0; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-cancel || status=1; \
	exit $$status

# The part of make signoff after detailed routing: the ECO on the routed base
# database, its final stage, the sign-off command and our own checks.
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) eco
	$(MAKE) finish FLOW_VARIANT=$(FINAL_VARIANT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D variant=$(FINAL_VARIANT) --out build/signoff/coe_array || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) x-check-final || status=1; \
	$(MAKE) x-check-final-fault || status=1; \
	$(MAKE) scan-flush CHECK_RESULTS=$(FINAL_RESULTS) SCAN_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) counts COUNT_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock-report CTS_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status
