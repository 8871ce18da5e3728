# BACK-END FLOW
# Each target drives the stock flow in build/flow and restarts from the saved
# database of the stage before it.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RTL  ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))

# The platform sets DONT_USE_CELLS itself, so only the command line can extend
# it. DFFHQx4 has no scan twin, so synthesis must not pick it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_RTL="$(FLOW_RTL)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	TMPDIR=/tmp

.PHONY: synth floorplan place cts grt route finish
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Each stage below starts again from the database that the stage before it
# saved, so a change to a hook reruns only its own stage and the ones after.
cts:
	$(ORFS) do-cts

grt:
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish do-gds

# ECO on the routed database: a copy of the source variant's results becomes
# the ECO variant; flow/eco.tcl decides the swaps on extracted parasitics,
# flow/eco_apply.tcl makes them on its 5_route.odb, and flow/eco_report.tcl
# times the result in a session of its own. Then
# 'make finish FLOW_VARIANT=$(ECO_VARIANT)'.
ECO_FROM    ?= base
ECO_VARIANT ?= eco
.PHONY: eco
eco:
	rm -rf $(FLOW_WORK)/results/asap7/coe_array/$(ECO_VARIANT)
	cp -a $(FLOW_WORK)/results/asap7/coe_array/$(ECO_FROM) $(FLOW_WORK)/results/asap7/coe_array/$(ECO_VARIANT)
	rm -f $(FLOW_WORK)/results/asap7/coe_array/$(ECO_VARIANT)/6_*
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_5_eco_report

# Pictures of the saved floorplan and placement, drawn without a display.
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/coe_array/$(or $(FLOW_VARIANT),base)
FLOW_PICTURES = $(FLOW_WORK)/pictures

# The routed pictures in runs/ are the flow's own report images (final
# report stage), reduced to 640 pixels.
ROUTED_REPORTS = $(FLOW_WORK)/reports/asap7/coe_array/$(or $(FLOW_VARIANT),base)
.PHONY: routed-pictures
routed-pictures:
	convert $(ROUTED_REPORTS)/final_routing.webp.png -resize 640x -colors 64 -strip runs/route-$(or $(FLOW_VARIANT),base).png
	convert $(ROUTED_REPORTS)/final_congestion.webp.png -resize 640x -colors 64 -strip runs/congestion-$(or $(FLOW_VARIANT),base).png

.PHONY: pictures
pictures:
	mkdir -p $(FLOW_PICTURES)
	for stage in 2_floorplan 3_place; do \
	  PICTURE_ODB=$(FLOW_RESULTS)/$$stage.odb PICTURE_DATA=$(FLOW_PICTURES)/$$stage.txt \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_PICTURES)/$$stage.log && \
	  python3 flow/picture.py $(FLOW_PICTURES)/$$stage.txt $(FLOW_PICTURES)/$$stage.png; \
	done

include mk/project.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_model.mk
