# FUNCTIONAL ECO OF RELEASE 1.2 (CANCEL)
# The patches in eco/ are applied to a copy of rtl/, tb/ and model/ under
# build/eco/src. A patch that needs fuzz or an offset stops the build, since
# it was written against other sources.
ECO_SRC     := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/ref_model.patch eco/model.patch

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -q -i "offset\|fuzz" $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; fi; \
	  cat $(ECO_SRC)/patch.log; \
	done
	cp eco/model/*.m $(ECO_SRC)/model/ 2>/dev/null || true

# Synthesis of the patched copy with release 1.1's settings. Its netlist is
# the ECO's files.synth and the source of the spliced gates.
ECO_SYNTH_VARIANT := cancel_synth
ECO_RTL = $(patsubst $(CURDIR)/rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(FLOW_RTL))

.PHONY: eco-synth
eco-synth: eco-source
	rm -rf $(FLOW_WORK)/results/asap7/coe_array/$(ECO_SYNTH_VARIANT) $(FLOW_WORK)/logs/asap7/coe_array/$(ECO_SYNTH_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) FLOW_RTL="$(ECO_RTL)" synth

# Functional patch: the gates that the new netlist needs where its logic
# departs from release 1.1's final database, proved equal at every endpoint.
ECO_START   := $(FLOW_WORK)/results/asap7/coe_array/$(FINAL_VARIANT)
ECO_SPLICE  := build/eco/splice
ECO_LIBERTY  = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))

.PHONY: eco-splice
eco-splice:
	rm -rf $(ECO_SPLICE)
	mkdir -p $(ECO_SPLICE)
	python3 flow/eco_splice.py $(ECO_START)/6_final.v \
	  $(FLOW_WORK)/results/asap7/coe_array/$(ECO_SYNTH_VARIANT)/1_2_yosys.v $(ECO_SPLICE) $(ECO_LIBERTY)

# Flow variant cancel_route holds the spliced, placed and routed database;
# the hold and slew ECO then makes variant cancel from it.
# flow/cancel_eco.tcl splices and places (5_eco_1_place.odb), and
# flow/cancel_route.tcl routes the changed nets from that database. When the
# router stops on a pin without access points (DRT-1231), the pin goes into
# cancel_extra_pins.txt and the route runs again, at most CANCEL_TRIES times.
CANCEL_ROUTE   := cancel_route
CANCEL_VARIANT := cancel
CANCEL_STOP    ?= route
CANCEL_TRIES   ?= 4
CANCEL_ARGS     = COE_SPLICE=$(CURDIR)/$(ECO_SPLICE)/splice.txt \
	COE_SCAN_CHAINS=$(ECO_START)/coe_array.scan_chains COE_LEAF_CAP=2 COE_LEAF_RADIUS=25 \
	COE_CANCEL_SETUP_MARGIN=20 COE_HOLD_CELL=BUFx2_ASAP7_75t_R COE_CANCEL_REROUTE=$(CANCEL_REROUTE) \
	NUM_CORES=$(CANCEL_CORES)
# changed: only the nets whose pins changed or moved lose their wires; all:
# every signal net is routed again. The ECO runs on 12 threads, a fixed count
# so that it repeats exactly.
CANCEL_REROUTE ?= changed
CANCEL_CORES   ?= 12
CANCEL_DIR      = $(FLOW_WORK)/results/asap7/coe_array/$(CANCEL_ROUTE)
CANCEL_LOGS     = $(FLOW_WORK)/logs/asap7/coe_array/$(CANCEL_ROUTE)

.PHONY: cancel-route cancel-place cancel-route-only cancel
cancel-route: cancel-place
	if [ "$(CANCEL_STOP)" != place ]; then $(MAKE) cancel-route-only; fi

cancel-place:
	rm -rf $(CANCEL_DIR) $(CANCEL_LOGS)
	mkdir -p $(CANCEL_DIR)
	cp $(ECO_START)/6_final.odb $(CANCEL_DIR)/5_eco_0_start.odb
	cp $(ECO_START)/6_final.sdc $(CANCEL_DIR)/5_eco_0_start.sdc
	cp $(FLOW_WORK)/results/asap7/coe_array/$(ECO_SYNTH_VARIANT)/1_2_yosys.v $(CANCEL_DIR)/
	$(ORFS) FLOW_VARIANT=$(CANCEL_ROUTE) $(CANCEL_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/cancel_eco.tcl RUN_LOG_NAME_STEM=5_eco_cancel

cancel-route-only:
	rm -f $(CANCEL_DIR)/cancel_extra_pins.txt $(CANCEL_DIR)/5_route.odb
	for try in $$(seq 1 $(CANCEL_TRIES)); do \
	  if $(ORFS) FLOW_VARIANT=$(CANCEL_ROUTE) $(CANCEL_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/cancel_route.tcl RUN_LOG_NAME_STEM=5_eco_cancel_route_$$try; then exit 0; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(CANCEL_LOGS)/5_eco_cancel_route_$$try.log); \
	  if [ -z "$$pins" ]; then echo "ECO route try $$try failed, not on DRT-1231"; exit 1; fi; \
	  echo "ECO route try $$try stopped on pins without access: $$pins"; \
	  echo "$$pins" >> $(CANCEL_DIR)/cancel_extra_pins.txt; \
	done; \
	echo "ECO route failed in $(CANCEL_TRIES) tries"; exit 1

cancel: cancel-route
	$(MAKE) eco ECO_FROM=$(CANCEL_ROUTE) ECO_VARIANT=$(CANCEL_VARIANT)
	$(MAKE) finish FLOW_VARIANT=$(CANCEL_VARIANT)

# The ECO's bench on the patched copy, run by make ci beside release 1.1's.
.PHONY: cancel-bench ci-cancel-bench
cancel-bench: eco-source
	signoff run signoff/coe_array_cancel.toml --only lock,design,bench --out build/signoff/cancel_bench

CI_STEPS += cancel-bench
ci-cancel-bench:
	$(call ci_step,$(CI_MAKE) cancel-bench,cancel-bench)

# The exceptions of the ECO's frozen check come from the changes that the
# ECO recorded. The committed list must equal the one of this build.
CANCEL_FROZEN := signoff/coe_array_cancel.frozen.toml

.PHONY: cancel-frozen
cancel-frozen:
	python3 flow/cancel_frozen.py $(FLOW_WORK)/reports/asap7/coe_array/$(CANCEL_ROUTE)/cancel_changes.txt build/eco/frozen.toml
	cmp build/eco/frozen.toml $(CANCEL_FROZEN) || { echo "$(CANCEL_FROZEN) differs from this build's changes (build/eco/frozen.toml)"; exit 1; }

# SIGN-OFF OF THE ECO
# After release 1.1's sign-off: the patched copy, its synthesis, the splice,
# the ECO variant and its final stage, then the sign-off command and our own
# checks on the ECO database.
CANCEL_RESULTS := build/flow/results/asap7/coe_array/$(CANCEL_VARIANT)

.PHONY: signoff-cancel
signoff-cancel:
	$(MAKE) eco-synth
	$(MAKE) eco-splice
	$(MAKE) cancel
	status=0; \
	$(MAKE) cancel-frozen || status=1; \
	signoff run signoff/coe_array_cancel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D variant=$(CANCEL_VARIANT) --out build/signoff/coe_array_cancel || status=1; \
	$(MAKE) check-floorplan PLACED_ODB=$(CANCEL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) x-check-final FINAL_RESULTS=$(CANCEL_RESULTS) X_RTL_DIR=$(ECO_SRC)/rtl X_WORK=build/checks/x_cancel || status=1; \
	$(MAKE) x-check-final-fault FINAL_RESULTS=$(CANCEL_RESULTS) X_RTL_DIR=$(ECO_SRC)/rtl CHECK_WORK=build/checks/cancel || status=1; \
	$(MAKE) scan-flush CHECK_RESULTS=$(CANCEL_RESULTS) SCAN_ODB=$(CANCEL_RESULTS)/6_final.odb SCAN_WORK=build/checks/scan_cancel || status=1; \
	$(MAKE) counts COUNT_ODB=$(CANCEL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock-report CTS_ODB=$(CANCEL_RESULTS)/6_final.odb CLOCK_SPEF=$(CANCEL_RESULTS)/6_final.spef || status=1; \
	exit $$status

# Picture of the ECO database with the new cells in red.
.PHONY: cancel-picture
cancel-picture:
	mkdir -p build/eco/picture
	PICTURE_ODB=$(CANCEL_RESULTS)/6_final.odb PICTURE_DATA=build/eco/picture/cancel.txt \
	  ECO_FLOPS="$$(awk '$$1 == "added_flop" {print $$2}' $(FLOW_WORK)/reports/asap7/coe_array/$(CANCEL_ROUTE)/cancel_changes.txt)" \
	  openroad -exit -no_init scripts/eco_picture.tcl > build/eco/picture/picture.log
	python3 scripts/eco_picture.py build/eco/picture/cancel.txt build/eco/picture/cancel.png
	convert build/eco/picture/cancel.png -colors 16 -strip runs/eco-cancel.png
