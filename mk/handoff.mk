# HAND-OFF VIEWS
# Views of the final database for the top level, and our own check of them
# against the database, the pin order file and flat timing of the block.
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_DIR     ?= build/handoff
HANDOFF_ORDER   ?= flow/pin_order.csv
HANDOFF_JOBS    ?= 4
HANDOFF_FAULT   ?= build/handoff_dev/fault
HANDOFF_DESIGN  := coe_array
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CHECK    = $(HANDOFF_DIR)/check
HANDOFF_BASE     = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_VIEWS    = $(addprefix $(HANDOFF_BASE),.gds .v .pg.v .lef _slow.spef _fast.spef \
                     _ss.lib _ff.lib _func.sdc _mbist.sdc _shift.sdc .scan_chains)

# Library corner, parasitics and role of each timing view.
HANDOFF_LIBS_ss := SLOW_LIB_FILES
HANDOFF_LIBS_ff := FAST_LIB_FILES
HANDOFF_SPEF_ss := slow
HANDOFF_SPEF_ff := fast
HANDOFF_VIEW_ss := setup
HANDOFF_VIEW_ff := hold

.PHONY: handoff handoff-views handoff-check handoff-check-parts handoff-check-fault

handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) handoff-check

handoff-views: $(HANDOFF_BASE).manifest

# Library lists, extraction rules and top signal layer, as the stock flow
# sets them for this design.
%/flow.env:
	mkdir -p $(@D)
	MAKEFLAGS= $(ORFS) -s --no-print-directory \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES print-MAX_ROUTING_LAYER \
	  | sed -n "s/^\([A-Z_]*\): *\(.*[^ ]\) *$$/\1='\2'/p" > $@.part
	test $$(grep -c . $@.part) -eq 4
	mv $@.part $@

# COPIES AND CONSTRAINTS
$(HANDOFF_BASE).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).scan_chains: $(HANDOFF_RESULTS)/$(HANDOFF_DESIGN).scan_chains
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE)_%.sdc: constraints/$(HANDOFF_DESIGN)_%.sdc constraints/$(HANDOFF_DESIGN).sdc flow/handoff/flatten_sdc.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/flatten_sdc.tcl $< $@

# The models and their check read the func constraints without the driving
# cells, because write_timing_model adds the clock driver's delay to every arc.
$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_func.nodrive.sdc: $(HANDOFF_BASE)_func.sdc
	mkdir -p $(@D)
	tclsh flow/handoff/flatten_sdc.tcl $< $@ strip_driving_cell

# NETLISTS, LEF AND PARASITICS
$(addprefix $(HANDOFF_BASE),.v .pg.v .lef _slow.spef _fast.spef) &: \
    $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_WORK)/flow.env flow/handoff/write_views.tcl
	. $(abspath $(HANDOFF_WORK))/flow.env && \
	VIEWS_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEWS_DIR=$(HANDOFF_DIR) \
	VIEWS_RCX_RULES="$$RCX_RULES" VIEWS_OBS_TOP="$$MAX_ROUTING_LAYER" \
	  openroad -exit -no_init -threads 1 flow/handoff/write_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# TIMING MODELS
# One session a corner, with only that corner's libraries loaded.
$(HANDOFF_BASE)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_func.nodrive.sdc $(HANDOFF_BASE)_slow.spef \
    $(HANDOFF_BASE)_fast.spef $(HANDOFF_WORK)/flow.env flow/handoff/write_model.tcl
	. $(abspath $(HANDOFF_WORK))/flow.env && \
	MODEL_LIBS="$$$(HANDOFF_LIBS_$*)" MODEL_ODB=$(HANDOFF_RESULTS)/6_final.odb MODEL_SDC=$< \
	MODEL_SPEF=$(HANDOFF_BASE)_$(HANDOFF_SPEF_$*).spef MODEL_LIB_NAME=$(HANDOFF_DESIGN)_$* \
	MODEL_VIEW=$(HANDOFF_VIEW_$*) MODEL_OUT=$@.part \
	  openroad -exit -no_init -threads 2 flow/handoff/write_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_BASE).manifest: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/flow.env flow/handoff/write_manifest.tcl
	. $(abspath $(HANDOFF_WORK))/flow.env && \
	  tclsh flow/handoff/write_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_RESULTS) "$$RCX_RULES"

# CHECK
# Every part runs even when another fails; the summary fails if any part
# failed or left no verdict.
handoff-check:
	rm -rf $(HANDOFF_CHECK)
	status=0; \
	$(MAKE) -k -j$(HANDOFF_JOBS) handoff-check-parts || status=1; \
	[ -f $(HANDOFF_CHECK)/flow.env ] && . $(abspath $(HANDOFF_CHECK))/flow.env; \
	tclsh flow/handoff/check_summary.tcl $(HANDOFF_DIR) $(HANDOFF_CHECK) $(HANDOFF_RESULTS) "$$RCX_RULES" || status=1; \
	exit $$status

handoff-check-parts: $(addprefix $(HANDOFF_CHECK)/,pins.rpt sdc_func.rpt sdc_mbist.rpt sdc_shift.rpt \
    timing_ss.rpt timing_ff.rpt)
.PRECIOUS: $(HANDOFF_CHECK)/block_%.ports $(HANDOFF_CHECK)/model_%.ports

$(HANDOFF_CHECK)/pins.rpt: $(HANDOFF_CHECK)/flow.env
	. $(abspath $(HANDOFF_CHECK))/flow.env && \
	PINS_ODB=$(HANDOFF_RESULTS)/6_final.odb PINS_LEF=$(HANDOFF_BASE).lef PINS_ORDER=$(HANDOFF_ORDER) \
	PINS_OBS_TOP="$$MAX_ROUTING_LAYER" PINS_REPORT=$@ \
	  openroad -exit -no_init flow/handoff/check_pins.tcl > $(HANDOFF_CHECK)/pins.log 2>&1

# Each mode's constraints on their own, on the model in its wrapper.
$(HANDOFF_CHECK)/sdc_%.rpt: $(HANDOFF_CHECK)/flow.env $(HANDOFF_CHECK)/wrapper.v
	. $(abspath $(HANDOFF_CHECK))/flow.env && \
	SDC_LIBS="$$SLOW_LIB_FILES $(HANDOFF_BASE)_ss.lib" SDC_NETLIST=$(HANDOFF_CHECK)/wrapper.v \
	SDC_TOP=$(HANDOFF_DESIGN)_wrapper SDC_FILE=$(HANDOFF_BASE)_$*.sdc SDC_MODE=$* SDC_REPORT=$@ \
	  sta -no_init -exit flow/handoff/check_sdc.tcl > $(HANDOFF_CHECK)/sdc_$*.log 2>&1

# Both sides are timed in sta with the same constraints and without derates,
# which write_timing_model leaves out of the model.
$(HANDOFF_CHECK)/block_%.ports: $(HANDOFF_CHECK)/flow.env $(HANDOFF_CHECK)/$(HANDOFF_DESIGN)_func.nodrive.sdc
	. $(abspath $(HANDOFF_CHECK))/flow.env && \
	PORTS_LIBS="$$$(HANDOFF_LIBS_$*)" PORTS_NETLIST=$(HANDOFF_BASE).v PORTS_TOP=$(HANDOFF_DESIGN) \
	PORTS_SPEF=$(HANDOFF_BASE)_$(HANDOFF_SPEF_$*).spef PORTS_SDC=$(HANDOFF_CHECK)/$(HANDOFF_DESIGN)_func.nodrive.sdc \
	PORTS_OUT=$@.part \
	  sta -no_init -exit flow/handoff/time_ports.tcl > $(HANDOFF_CHECK)/block_$*.log 2>&1
	mv $@.part $@

$(HANDOFF_CHECK)/model_%.ports: $(HANDOFF_CHECK)/flow.env $(HANDOFF_CHECK)/$(HANDOFF_DESIGN)_func.nodrive.sdc \
    $(HANDOFF_CHECK)/wrapper.v
	. $(abspath $(HANDOFF_CHECK))/flow.env && \
	PORTS_LIBS="$$$(HANDOFF_LIBS_$*) $(HANDOFF_BASE)_$*.lib" PORTS_NETLIST=$(HANDOFF_CHECK)/wrapper.v \
	PORTS_TOP=$(HANDOFF_DESIGN)_wrapper PORTS_SPEF= PORTS_SDC=$(HANDOFF_CHECK)/$(HANDOFF_DESIGN)_func.nodrive.sdc \
	PORTS_OUT=$@.part \
	  sta -no_init -exit flow/handoff/time_ports.tcl > $(HANDOFF_CHECK)/model_$*.log 2>&1
	mv $@.part $@

# The check takes the views as they are and never rebuilds one.
$(HANDOFF_CHECK)/$(HANDOFF_DESIGN)_func.nodrive.sdc:
	mkdir -p $(@D)
	tclsh flow/handoff/flatten_sdc.tcl $(HANDOFF_BASE)_func.sdc $@ strip_driving_cell

$(HANDOFF_CHECK)/wrapper.v:
	mkdir -p $(@D)
	tclsh flow/handoff/make_wrapper.tcl $(HANDOFF_BASE).v $(HANDOFF_DESIGN) $@

$(HANDOFF_CHECK)/timing_%.rpt: $(HANDOFF_CHECK)/block_%.ports $(HANDOFF_CHECK)/model_%.ports
	tclsh flow/handoff/compare_ports.tcl $* $(HANDOFF_VIEW_$*) $^ $@ $(HANDOFF_CHECK)/timing_$*.ports.txt

# The check must reject a setup model taken from the FF corner and a LEF
# with one pin moved along its edge; this target passes only if it does.
handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	tclsh tests/cases/damage_handoff.tcl $(HANDOFF_DIR) $(HANDOFF_FAULT)
	! $(MAKE) handoff-check HANDOFF_DIR=$(HANDOFF_FAULT) > $(HANDOFF_FAULT)/check.log 2>&1
	grep "^FAIL  timing/ss/setup" $(HANDOFF_FAULT)/check/timing_ss.rpt
	grep "^FAIL  lef/centre .*ev0_valid" $(HANDOFF_FAULT)/check/pins.rpt
