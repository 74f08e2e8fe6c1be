# Layout stages

LAYOUT := $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/metadata_unit.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_KIT ?= $(BUILD)/kit
LAYOUT_HOOKS ?= tools/hooks
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ASAP7 = $(FLOW_HOME)/platforms/asap7

.PHONY: floorplan place cts route eco finish picture check-floorplan

floorplan: $(LAYOUT)/2_floorplan.odb
place: $(LAYOUT)/3_place.odb
cts: $(LAYOUT)/4_cts.odb
route: $(LAYOUT)/5_route.odb
eco: $(LAYOUT)/5_1_eco.odb
finish: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.gds
picture: $(LAYOUT)/floorplan.png $(LAYOUT)/units.png $(LAYOUT)/routes.png

# Stage inputs
# Each stage hashes its inputs, the previous stage's database and the
# router's version among them, with the hash rule of the tool layer, so the
# hash file changes only when that content does.
layout_hash = $(call input_hash,$(1),$(PNR) --version)

KIT_FILES = $(LAYOUT_KIT)/lef.list $(LAYOUT_KIT)/lib.list \
	$(shell cat $(LAYOUT_KIT)/lef.list $(LAYOUT_KIT)/lib.list 2>/dev/null)
HOOK_FILES = $(wildcard $(LAYOUT_HOOKS)/*.tcl)
STAGE_COMMON = flow/settings.tcl $(LAYOUT_SDC) $(KIT_FILES) $(HOOK_FILES)

layout_env = LAYOUT_DIR=$(LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_KIT=$(LAYOUT_KIT) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(LAYOUT)/2_floorplan.sha256: $(LAYOUT_NETLIST) $(LAYOUT_KIT)/macros.tsv FORCE
	$(call layout_hash,$(STAGE_COMMON) $(LAYOUT_NETLIST) flow/floorplan.tcl \
		flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl)

$(LAYOUT)/3_place.sha256: $(LAYOUT)/2_floorplan.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< flow/place.tcl flow/scan_stitch.tcl)

$(LAYOUT)/4_cts.sha256: $(LAYOUT)/3_place.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< flow/cts.tcl)

$(LAYOUT)/5_route.sha256: $(LAYOUT)/4_cts.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< flow/route.tcl)

$(LAYOUT)/5_1_eco.sha256: $(LAYOUT)/5_route.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< flow/eco.tcl)

$(LAYOUT)/6_final.sha256: $(LAYOUT)/5_1_eco.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< flow/finish.tcl)

# Stages
$(LAYOUT)/2_floorplan.odb: $(LAYOUT)/2_floorplan.sha256
	$(layout_env) $(call pnr,flow/floorplan.tcl,$(LAYOUT)/2_floorplan.log)

$(LAYOUT)/3_place.odb: $(LAYOUT)/3_place.sha256
	$(layout_env) $(call pnr,flow/place.tcl,$(LAYOUT)/3_place.log)

$(LAYOUT)/4_cts.odb: $(LAYOUT)/4_cts.sha256
	$(layout_env) $(call pnr,flow/cts.tcl,$(LAYOUT)/4_cts.log)

$(LAYOUT)/5_route.odb: $(LAYOUT)/5_route.sha256
	$(layout_env) $(call pnr,flow/route.tcl,$(LAYOUT)/5_route.log)

$(LAYOUT)/5_1_eco.odb: $(LAYOUT)/5_1_eco.sha256
	$(layout_env) $(call pnr,flow/eco.tcl,$(LAYOUT)/5_1_eco.log)

$(LAYOUT)/6_final.odb: $(LAYOUT)/6_final.sha256
	$(layout_env) $(call pnr,flow/finish.tcl,$(LAYOUT)/6_final.log)

$(LAYOUT)/2_floorplan.def: $(LAYOUT)/2_floorplan.odb
$(LAYOUT)/3_place.def: $(LAYOUT)/3_place.odb
$(LAYOUT)/4_cts.def: $(LAYOUT)/4_cts.odb
$(LAYOUT)/5_route.def: $(LAYOUT)/5_route.odb
$(LAYOUT)/6_final.def $(LAYOUT)/6_final.v: $(LAYOUT)/6_final.odb

# GDS
CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.def flow/gds.py
	printf '%s\n' $(CELL_LEFS) $(shell cat $(LAYOUT_KIT)/lef.list) > $(LAYOUT)/gds_lefs.list
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ $(ASAP7)/KLayout/asap7.lyt \
		$(ASAP7)/lef/asap7_tech_1x_201209.lef $(LAYOUT)/gds_lefs.list $(CELL_GDS)

# Hand-off views, one corner or one mode a session
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_SDC = constraints/metadata_unit.sdc constraints/shift.sdc

.PHONY: views
views: $(VIEWS)/views.done $(VIEWS)/metadata_unit.gds

$(VIEWS)/metadata_unit.gds: $(LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/views.sha256: $(LAYOUT)/6_final.odb FORCE
	$(call layout_hash,$(STAGE_COMMON) $< $(VIEW_SDC) flow/views.tcl)

$(VIEWS)/views.done: $(VIEWS)/views.sha256
	rm -f $@
	$(foreach mode,$(VIEW_MODES),$(layout_env) VIEW_DIR=$(VIEWS) VIEW_MODE=$(mode) \
		$(call pnr,flow/views.tcl,$(VIEWS)/views_$(mode).log) &&) true
	$(foreach corner,$(VIEW_CORNERS),$(layout_env) VIEW_DIR=$(VIEWS) VIEW_CORNER=$(corner) \
		$(call pnr,flow/views.tcl,$(VIEWS)/views_$(corner).log) &&) true
	touch $@

# Pictures
# doc/layout.png and runs/layout-routes.png are copies of the units and
# routes pictures of the final layout.
picture_env = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800
picture = $(picture_env) PICTURE_VIEW=$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(abspath $(3)) \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(basename $(3))_picture.log

$(LAYOUT)/floorplan.png: $(LAYOUT)/2_floorplan.def flow/picture.tcl
	$(call picture,floorplan,$<,$@)

$(LAYOUT)/units.png: $(LAYOUT)/6_final.def flow/picture.tcl
	$(call picture,units,$<,$@)

$(LAYOUT)/routes.png: $(LAYOUT)/6_final.def flow/picture.tcl
	$(call picture,routes,$<,$@)

# Floorplan and scan check, at the floorplan and on the placed design
check_floorplan = $(layout_env) CHECK_STAGE=$(1) CHECK_DEF=$(2) \
	$(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl

check-floorplan: $(LAYOUT)/2_floorplan.def $(LAYOUT)/3_place.def
	$(call check_floorplan,floorplan,$(LAYOUT)/2_floorplan.def)
	$(call check_floorplan,placed,$(LAYOUT)/3_place.def)

.PHONY: FORCE
FORCE:
