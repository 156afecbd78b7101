include tools/tools.mk

BUILD := build

# constraints, sign-off configurations and their limits
SDC_DIR := constraints
SIGNOFF_RUNS := build/signoff
LEVEL_nlss_diffusion := nlss_diffusion
LEVEL_nlss_top := nlss_top
LIMITS_nlss_diffusion := signoff/nlss_diffusion.limits.toml
LIMITS_nlss_top := signoff/nlss_top.limits.toml
BUMPS_nlss_top := signoff/nlss_top.bumps.toml
IMAGE_TAG :=

# a speed grade: make GRADE=1200 TARGET builds the same stages in a folder of its own, with the grade's sources,
# constraints, layout settings and configurations
GRADE ?=
grade_inputs =
ifneq ($(GRADE),)
include grades/$(GRADE).mk
endif
HASH := $(BUILD)/hash

DESIGNS := nlss_diffusion nlss_top
LAYOUT_DESIGNS := nlss_diffusion nlss_top

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_nlss_diffusion ?= $(call design_files,nlss_diffusion)
RTL_nlss_top ?= $(call design_files,nlss_top)
BLACKBOXES_nlss_top := nlss_diffusion

# the top places the partition by an abstract of its routed layout and times it through its slow-corner model
BLOCK_LEFS_nlss_top := $(BUILD)/nlss_top/nlss_diffusion.lef
BLOCK_LIBS_nlss_top := $(BUILD)/nlss_diffusion/final_slow.lib

.PHONY: all synth place images FORCE
.DELETE_ON_ERROR:
all: place synth equivalence-nlss_diffusion check-floorplan early
synth: $(addprefix synth-,$(DESIGNS))
place: $(addprefix place-,$(LAYOUT_DESIGNS))

# a stamp whose date moves only when the content of its file changes, so that a stage is
# redone for a new input and not for a new date
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
hash = $(patsubst %,$(HASH)/%.sha,$(1))

# the list of sources, stamped the same way
$(BUILD)/%/1_synth.files: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# elapsed time of each step
timed = start=$$(date +%s); $(1); status=$$?; mkdir -p $(CURDIR)/$(BUILD)/$(3); \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(CURDIR)/$(BUILD)/$(3)/times.txt; exit $$status

define synthesis_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.files $(call hash,$(RTL_$(1)) $(SDC_DIR)/$(1).func.sdc tools/synth.tcl tools/tools.mk)
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/hints
	@$$(call timed,$$(call synthesize,$(1),$$<,$(SDC_DIR)/$(1).func.sdc,$$@,$(BUILD)/$(1)/reports,$(BUILD)/$(1)/hints,$(BLACKBOXES_$(1))) > $(BUILD)/$(1)/logs/1_synth.log 2>&1,1_synth,$(1))
endef
$(foreach design,$(DESIGNS),$(eval $(call synthesis_rules,$(design))))

# layout stages: $(call stage,DESIGN,SCRIPT,INPUT,OUTPUT)
stage_env = DESIGN=$(1) FLOW_DIR=flow REPORTS=$(BUILD)/$(1)/reports SDC=$(SDC_DIR)/$(1).func.sdc \
  NETLIST=$(BUILD)/$(1)/1_synth.v STAGE_IN=$(BUILD)/$(1)/$(3).odb STAGE_OUT=$(BUILD)/$(1)/$(4) \
  MACRO_LIBS="$(call macro_libs,$(1)) $(BLOCK_LIBS_$(1))" MACRO_LEFS="$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))"
stage = $(call timed,$(stage_env) $(call layout,flow/lib/$(2).tcl,$(BUILD)/$(1)/logs/$(4).log) > /dev/null,$(4),$(1))
stage_inputs = $(call hash,flow/lib/libraries.tcl flow/lib/timing.tcl flow/lib/checks.tcl flow/lib/modes.tcl flow/lib/save.tcl flow/$(1)/setup.tcl \
  $(SDC_DIR)/$(1).func.sdc tools/tools.mk $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(call grade_inputs,$(1)))

define layout_rules
.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/6_place.odb

$(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.def &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/floorplan.tcl $(wildcard flow/$(1)/*.tcl) $(BUILD)/$(1)/1_synth.v)
	@$$(call stage,$(1),floorplan,,2_floorplan)
$(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/3_scan.def &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/scan_swap.tcl $(BUILD)/$(1)/2_floorplan.odb)
	@$$(call stage,$(1),scan_swap,2_floorplan,3_scan)
$(BUILD)/$(1)/4_global.odb $(BUILD)/$(1)/4_global.def &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/global_place.tcl $(BUILD)/$(1)/3_scan.odb)
	@$$(call stage,$(1),global_place,3_scan,4_global)
$(BUILD)/$(1)/5_stitch.odb $(BUILD)/$(1)/5_stitch.def &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/scan_stitch.tcl $(BUILD)/$(1)/4_global.odb)
	@$$(call stage,$(1),scan_stitch,4_global,5_stitch)
$(BUILD)/$(1)/6_place.odb $(BUILD)/$(1)/6_place.def $(BUILD)/$(1)/6_place.v $(BUILD)/$(1)/6_place.lef &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/detail_place.tcl $(BUILD)/$(1)/5_stitch.odb)
	@$$(call stage,$(1),detail_place,5_stitch,6_place)
endef
$(foreach design,$(LAYOUT_DESIGNS),$(eval $(call layout_rules,$(design))))

# timing views of the placed partition, one corner a session, from its constraints without the input
# drivers, since the model would count the clock port's driver into every arc
CORNERS := slow typical fast
corner_code_slow := SS
corner_code_typical := TT
corner_code_fast := FF
.PHONY: views-nlss_diffusion
views-nlss_diffusion: $(BUILD)/nlss_diffusion/6_place.lef $(foreach corner,$(CORNERS),$(BUILD)/nlss_diffusion/6_place_$(corner).lib)
$(BUILD)/nlss_diffusion/model.sdc: $(call hash,$(SDC_DIR)/nlss_diffusion.func.sdc)
	grep -v set_driving_cell $(SDC_DIR)/nlss_diffusion.func.sdc > $@
define view_rules
$(BUILD)/nlss_diffusion/6_place_$(1).lib: $(call hash,flow/lib/timing_model.tcl flow/lib/libraries.tcl \
    $(BUILD)/nlss_diffusion/6_place.odb $(BUILD)/nlss_diffusion/model.sdc tools/tools.mk)
	@$$(call timed,DESIGN=nlss_diffusion CORNER=$(1) FLOW_DIR=flow SDC=$(BUILD)/nlss_diffusion/model.sdc \
	  STAGE_IN=$(BUILD)/nlss_diffusion/6_place.odb MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_diffusion)" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/timing_model.tcl,$(BUILD)/nlss_diffusion/logs/model_$(1).log) > /dev/null,model_$(1),nlss_diffusion)
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(corner))))

# partition back end: clock tree, routing and finishing, repaired at the slow and fast corners, then the
# stream, the views for the top and the sign-off run
PARTITION := $(BUILD)/nlss_diffusion
export FAST_STDCELL_LIBS := $(subst _SS_,_FF_,$(STDCELL_LIBS))
export LAYOUT_HOOKS := tools/layout_hooks.tcl
ROUTE_THREADS ?= 4
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
backend_inputs = $(call stage_inputs,nlss_diffusion) $(call hash,flow/lib/corners.tcl flow/lib/hold_classes.tcl)

.PHONY: cts-nlss_diffusion route-nlss_diffusion final-nlss_diffusion gds-nlss_diffusion views-final-nlss_diffusion \
  signoff-nlss_diffusion
cts-nlss_diffusion: $(PARTITION)/7_cts.odb
route-nlss_diffusion: $(PARTITION)/8_route.odb
final-nlss_diffusion: $(PARTITION)/final.odb
gds-nlss_diffusion: $(PARTITION)/final.gds

$(PARTITION)/7_cts.odb $(PARTITION)/7_cts.def &: $(backend_inputs) \
    $(call hash,flow/lib/clock_tree.tcl flow/lib/scan_leaves.tcl flow/nlss_diffusion/clock.tcl $(LAYOUT_HOOKS) $(PARTITION)/6_place.odb)
	@$(call stage,nlss_diffusion,clock_tree,6_place,7_cts)
$(PARTITION)/8_route.odb $(PARTITION)/8_route.def &: THREADS := $(ROUTE_THREADS)
$(PARTITION)/8_route.odb $(PARTITION)/8_route.def &: $(backend_inputs) $(call hash,flow/lib/route.tcl $(PARTITION)/7_cts.odb)
	@$(call stage,nlss_diffusion,route,7_cts,8_route)
$(PARTITION)/final.odb $(PARTITION)/final.def $(PARTITION)/final.v $(PARTITION)/final.lef $(PARTITION)/final.spef &: \
    $(backend_inputs) $(call hash,flow/lib/finish.tcl $(PARTITION)/8_route.odb)
	@$(call stage,nlss_diffusion,finish,8_route,final)

# the kit's cells placed as instances of their own layouts; the line buffers have none and stay empty
$(PARTITION)/final.gds: $(call hash,flow/lib/stream_gds.py $(PARTITION)/final.def)
	@$(call timed,DEF=$(PARTITION)/final.def GDS_OUT=$@ TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_diffusion)" CELL_GDS="$(KIT_GDS)" EMPTY_CELLS="$(MACROS_nlss_diffusion)" \
	  $(PYTHON) flow/lib/stream_gds.py > $(PARTITION)/logs/stream.log 2>&1,stream,nlss_diffusion)

# timing views of the routed partition for the top, one corner a session, from the extracted wires
views-final-nlss_diffusion: $(PARTITION)/final.lef $(foreach corner,$(CORNERS),$(PARTITION)/final_$(corner).lib)
define final_view_rules
$(PARTITION)/final_$(1).lib: $(call hash,flow/lib/block_model.tcl flow/lib/libraries.tcl $(PARTITION)/final.odb \
    $(PARTITION)/final.spef $(PARTITION)/model.sdc tools/tools.mk)
	@$$(call timed,DESIGN=nlss_diffusion CORNER=$(1) FLOW_DIR=flow SDC=$(PARTITION)/model.sdc STAGE_IN=$(PARTITION)/final.odb \
	  SPEF=$(PARTITION)/final.spef MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_diffusion)" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/block_model.tcl,$(PARTITION)/logs/final_model_$(1).log) > /dev/null,final_model_$(1),nlss_diffusion)
endef
$(foreach corner,$(CORNERS),$(eval $(call final_view_rules,$(corner))))

# the whole sign-off of the partition from a clean checkout; outside the landing gate, since it takes about
# 20 minutes and most of the machine's memory
signoff-nlss_diffusion: $(PARTITION)/final.def $(PARTITION)/final.gds views-final-nlss_diffusion
	signoff run signoff/$(LEVEL_nlss_diffusion).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# top back end: the tree against the partitions' clock pins and their insertion delay, routing, an ECO on the
# routed database, finishing and the stream with the partitions' own layouts; repair at the fast corner reads
# the partition's fast view
TOP := $(BUILD)/nlss_top
FAST_BLOCK_LIBS_nlss_top := $(PARTITION)/final_fast.lib
top_fast_libs = export FAST_MACRO_LIBS="$(call macro_libs,nlss_top) $(FAST_BLOCK_LIBS_nlss_top)";
top_backend_inputs = $(call stage_inputs,nlss_top) $(call hash,flow/lib/corners.tcl flow/lib/hold_classes.tcl $(FAST_BLOCK_LIBS_nlss_top))

.PHONY: cts-nlss_top route-nlss_top eco-nlss_top final-nlss_top gds-nlss_top signoff-nlss_top

# the partition's abstract for the top, with its wires exact along the pin row and each pin's own wire there
# taken into the pin
$(TOP)/nlss_diffusion.lef: $(call hash,flow/nlss_top/abstract.tcl flow/nlss_top/abstract_pins.py $(LAYOUT_HOOKS) \
    $(PARTITION)/final.odb tools/tools.mk)
	@mkdir -p $(TOP)/logs
	@STAGE_IN=$(PARTITION)/final.odb LEF_OUT=$(TOP)/nlss_diffusion.written.lef \
	  $(call layout,flow/nlss_top/abstract.tcl,$(TOP)/logs/abstract.log) > /dev/null
	@$(PYTHON) flow/nlss_top/abstract_pins.py $(TOP)/nlss_diffusion.written.lef $@ >> $(TOP)/logs/abstract.log
cts-nlss_top: $(TOP)/7_cts.odb
route-nlss_top: $(TOP)/8_route.odb
eco-nlss_top: $(TOP)/9_eco.odb
final-nlss_top: $(TOP)/final.odb
gds-nlss_top: $(TOP)/final.gds

$(TOP)/7_cts.odb $(TOP)/7_cts.def &: $(top_backend_inputs) \
    $(call hash,flow/lib/clock_tree.tcl flow/lib/scan_leaves.tcl flow/nlss_top/clock.tcl $(LAYOUT_HOOKS) $(TOP)/6_place.odb)
	@$(top_fast_libs) $(call stage,nlss_top,clock_tree,6_place,7_cts)
$(TOP)/8_route.odb $(TOP)/8_route.def &: THREADS := $(ROUTE_THREADS)
$(TOP)/8_route.odb $(TOP)/8_route.def &: $(top_backend_inputs) $(call hash,flow/lib/route.tcl $(TOP)/7_cts.odb)
	@$(top_fast_libs) $(call stage,nlss_top,route,7_cts,8_route)
$(TOP)/9_eco.odb $(TOP)/9_eco.def &: THREADS := $(ROUTE_THREADS)
$(TOP)/9_eco.odb $(TOP)/9_eco.def &: $(top_backend_inputs) $(call hash,flow/lib/eco.tcl $(TOP)/8_route.odb)
	@$(top_fast_libs) $(call stage,nlss_top,eco,8_route,9_eco)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.lef $(TOP)/final.spef &: \
    $(top_backend_inputs) $(call hash,flow/lib/finish.tcl $(TOP)/9_eco.odb)
	@$(top_fast_libs) $(call stage,nlss_top,finish,9_eco,final)

# the kit's cells as instances of their own layouts, the strip macros empty, then each partition as an
# instance of the partition's own stream
$(TOP)/final.gds: $(call hash,flow/lib/stream_gds.py flow/nlss_top/merge_gds.py $(TOP)/final.def $(PARTITION)/final.gds)
	@$(call timed,DEF=$(TOP)/final.def GDS_OUT=$(TOP)/cells.gds TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)" CELL_GDS="$(KIT_GDS)" \
	  EMPTY_CELLS="$(MACROS_nlss_top) $(BLACKBOXES_nlss_top)" $(PYTHON) flow/lib/stream_gds.py > $(TOP)/logs/stream.log 2>&1 \
	  && GDS_IN=$(TOP)/cells.gds GDS_OUT=$@ BLOCK_GDS="$(PARTITION)/final.gds" \
	  $(PYTHON) flow/nlss_top/merge_gds.py >> $(TOP)/logs/stream.log 2>&1,stream,nlss_top)

# release 1.1: the change of eco/ applied to a copy of the sources, synthesized alone, and made as an ECO on
# the routed top of release 1.0, whose sources, scripts and databases stay as they are
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(BUILD)/nlss_top_eco
ECO_PART := $(BUILD)/nlss_diffusion_eco
ECO_PATCH := eco/percentile.patch
ECO_REGISTERS := eco/percentile.registers
ECO_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v model/*.py model/*.rst) designs/nlss_top.json)
RTL_nlss_top_eco := $(addprefix $(ECO_SRC)/,$(RTL_nlss_top))

.PHONY: eco-src synth-nlss_top_eco eco-nlss_top_eco final-nlss_top_eco gds-nlss_top_eco
eco-src: $(ECO)/nlss_top.json
synth-nlss_top_eco: $(ECO_TOP)/1_synth.v
eco-nlss_top_eco: $(ECO_TOP)/1_eco.odb
final-nlss_top_eco: $(ECO_TOP)/final.odb
gds-nlss_top_eco: $(ECO_TOP)/final.gds

# the copy, and the design description of 1.1 with its paths into the copy
$(ECO)/nlss_top.json: $(call hash,$(ECO_PATCH) $(ECO_COPIED))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['files'] = [sys.argv[2] + '/' + f for f in d['files']]; \
	  d['bench']['files'] = [sys.argv[2] + '/' + f for f in d['bench']['files']]; \
	  d['model'] = sys.argv[2] + '/' + d['model']; json.dump(d, open(sys.argv[3], 'w'), indent=2)" \
	  $(ECO_SRC)/designs/nlss_top.json $(ECO_SRC) $@

$(ECO_TOP)/1_synth.files: $(ECO)/nlss_top.json
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_nlss_top_eco) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
$(ECO_TOP)/1_synth.v: $(call hash,$(ECO_TOP)/1_synth.files $(RTL_nlss_top_eco) $(SDC_DIR)/nlss_top.func.sdc tools/synth.tcl \
    tools/tools.mk)
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs $(ECO_TOP)/hints
	@$(call timed,$(call synthesize,nlss_top,$(ECO_TOP)/1_synth.files,$(SDC_DIR)/nlss_top.func.sdc,$@,$(ECO_TOP)/reports,\
	  $(ECO_TOP)/hints,$(BLACKBOXES_nlss_top)) > $(ECO_TOP)/logs/1_synth.log 2>&1,1_synth,nlss_top_eco)

# the edits that give the routed top the new cones, then the ECO stage on the routed top of 1.0 and the
# finishing of 1.0's own flow
$(ECO_TOP)/edits.tcl: $(call hash,flow/lib/eco_cones.py $(ECO_REGISTERS) $(ECO_TOP)/1_synth.v $(TOP)/final.v \
    $(BLOCK_LIBS_nlss_top) tools/tools.mk)
	@$(PYTHON) flow/lib/eco_cones.py --top nlss_top --new $(ECO_TOP)/1_synth.v --start $(TOP)/final.v \
	  --registers $(ECO_REGISTERS) --libs "$(STDCELL_LIBS) $(call macro_libs,nlss_top) $(BLOCK_LIBS_nlss_top)" --out $@.new \
	  | tee $(ECO_TOP)/logs/edits.log && mv $@.new $@
eco_stage_env = DESIGN=nlss_top FLOW_DIR=flow REPORTS=$(ECO_TOP)/reports SDC=$(SDC_DIR)/nlss_top.func.sdc \
  MACRO_LIBS="$(call macro_libs,nlss_top) $(BLOCK_LIBS_nlss_top)" MACRO_LEFS="$(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)"
$(ECO_TOP)/1_eco.odb $(ECO_TOP)/1_eco.def &: THREADS := $(ROUTE_THREADS)
$(ECO_TOP)/1_eco.odb $(ECO_TOP)/1_eco.def &: $(top_backend_inputs) $(call hash,flow/lib/eco_function.tcl $(ECO_TOP)/edits.tcl \
    $(TOP)/final.odb)
	@$(top_fast_libs) $(call timed,$(eco_stage_env) STAGE_IN=$(TOP)/final.odb STAGE_OUT=$(ECO_TOP)/1_eco \
	  ECO_EDITS=$(ECO_TOP)/edits.tcl $(call layout,flow/lib/eco_function.tcl,$(ECO_TOP)/logs/1_eco.log) > /dev/null,1_eco,nlss_top_eco)
# the enable's port buffer and its hold in the shift mode, which release 1.0's layout never timed
$(ECO_TOP)/2_scan_enable.odb $(ECO_TOP)/2_scan_enable.def &: $(top_backend_inputs) \
    $(call hash,flow/lib/eco_scan_enable.tcl $(SDC_DIR)/nlss_top.shift.sdc $(ECO_TOP)/1_eco.odb)
	@$(top_fast_libs) $(call timed,$(eco_stage_env) SDC=$(SDC_DIR)/nlss_top.shift.sdc STAGE_IN=$(ECO_TOP)/1_eco.odb \
	  STAGE_OUT=$(ECO_TOP)/2_scan_enable $(call layout,flow/lib/eco_scan_enable.tcl,$(ECO_TOP)/logs/2_scan_enable.log) \
	  > /dev/null,2_scan_enable,nlss_top_eco)
# release 1.2: release 1.1's new clock gate beside the buffer of its tree leaf, at its neighbours' size, and its
# registers beside it; release 1.1's layout ends at 2_scan_enable
ECO_GATES := u_regs.u_percentile_gate.u_icg
ECO_GATE_MASTER := ICGx2_ASAP7_75t_R
$(ECO_TOP)/3_gate.odb $(ECO_TOP)/3_gate.def &: THREADS := $(ROUTE_THREADS)
$(ECO_TOP)/3_gate.odb $(ECO_TOP)/3_gate.def &: $(top_backend_inputs) \
    $(call hash,flow/lib/eco_gate_place.tcl $(ECO_TOP)/2_scan_enable.odb)
	@$(top_fast_libs) $(call timed,$(eco_stage_env) STAGE_IN=$(ECO_TOP)/2_scan_enable.odb STAGE_OUT=$(ECO_TOP)/3_gate \
	  ECO_GATES="$(ECO_GATES)" ECO_GATE_MASTER=$(ECO_GATE_MASTER) \
	  $(call layout,flow/lib/eco_gate_place.tcl,$(ECO_TOP)/logs/3_gate.log) > /dev/null,3_gate,nlss_top_eco)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.lef $(ECO_TOP)/final.spef &: \
    $(top_backend_inputs) $(call hash,flow/lib/finish.tcl $(ECO_TOP)/3_gate.odb)
	@$(top_fast_libs) $(call timed,$(eco_stage_env) STAGE_IN=$(ECO_TOP)/3_gate.odb STAGE_OUT=$(ECO_TOP)/final \
	  $(call layout,flow/lib/finish.tcl,$(ECO_TOP)/logs/final.log) > /dev/null,final,nlss_top_eco)

# the stream as the top's, with release 1.2's partition
$(ECO_TOP)/final.gds: $(call hash,flow/lib/stream_gds.py flow/nlss_top/merge_gds.py $(ECO_TOP)/final.def $(ECO_PART)/final.gds \
    $(ECO_TOP)/nlss_diffusion.lef)
	@$(call timed,DEF=$(ECO_TOP)/final.def GDS_OUT=$(ECO_TOP)/cells.gds TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(ECO_TOP)/nlss_diffusion.lef" CELL_GDS="$(KIT_GDS)" \
	  EMPTY_CELLS="$(MACROS_nlss_top) $(BLACKBOXES_nlss_top)" $(PYTHON) flow/lib/stream_gds.py > $(ECO_TOP)/logs/stream.log 2>&1 \
	  && GDS_IN=$(ECO_TOP)/cells.gds GDS_OUT=$@ BLOCK_GDS="$(ECO_PART)/final.gds" \
	  $(PYTHON) flow/nlss_top/merge_gds.py >> $(ECO_TOP)/logs/stream.log 2>&1,stream,nlss_top_eco)

# release 1.2: release 1.0's routed partition with a port buffer on scan_en and hold repaired in the shift mode on
# the enable's tree alone, by the top's stage with the partition's settings, then finished as 1.0's. Release 1.1's
# top, unchanged, takes its stream, abstract and timing views
.PHONY: eco-nlss_diffusion_eco final-nlss_diffusion_eco gds-nlss_diffusion_eco views-final-nlss_diffusion_eco
eco-nlss_diffusion_eco: $(ECO_PART)/1_scan_enable.odb
final-nlss_diffusion_eco: $(ECO_PART)/final.odb
gds-nlss_diffusion_eco: $(ECO_PART)/final.gds
views-final-nlss_diffusion_eco: $(ECO_TOP)/nlss_diffusion.lef $(foreach corner,$(CORNERS),$(ECO_PART)/final_$(corner).lib)
part_eco_env = DESIGN=nlss_diffusion FLOW_DIR=flow REPORTS=$(ECO_PART)/reports \
  MACRO_LIBS="$(call macro_libs,nlss_diffusion)" MACRO_LEFS="$(call macro_lefs,nlss_diffusion)"
$(ECO_PART)/1_scan_enable.odb $(ECO_PART)/1_scan_enable.def &: THREADS := $(ROUTE_THREADS)
$(ECO_PART)/1_scan_enable.odb $(ECO_PART)/1_scan_enable.def &: $(backend_inputs) \
    $(call hash,flow/lib/eco_scan_enable.tcl $(SDC_DIR)/nlss_diffusion.shift.sdc $(PARTITION)/final.odb)
	@mkdir -p $(ECO_PART)/logs $(ECO_PART)/reports
	@$(call timed,$(part_eco_env) SDC=$(SDC_DIR)/nlss_diffusion.shift.sdc STAGE_IN=$(PARTITION)/final.odb \
	  STAGE_OUT=$(ECO_PART)/1_scan_enable $(call layout,flow/lib/eco_scan_enable.tcl,$(ECO_PART)/logs/1_scan_enable.log) \
	  > /dev/null,1_scan_enable,nlss_diffusion_eco)
$(ECO_PART)/final.odb $(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.lef $(ECO_PART)/final.spef &: \
    $(backend_inputs) $(call hash,flow/lib/finish.tcl $(ECO_PART)/1_scan_enable.odb)
	@$(call timed,$(part_eco_env) SDC=$(SDC_DIR)/nlss_diffusion.func.sdc STAGE_IN=$(ECO_PART)/1_scan_enable.odb \
	  STAGE_OUT=$(ECO_PART)/final $(call layout,flow/lib/finish.tcl,$(ECO_PART)/logs/final.log) > /dev/null,final,nlss_diffusion_eco)
$(ECO_PART)/final.gds: $(call hash,flow/lib/stream_gds.py $(ECO_PART)/final.def)
	@$(call timed,DEF=$(ECO_PART)/final.def GDS_OUT=$@ TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_diffusion)" CELL_GDS="$(KIT_GDS)" EMPTY_CELLS="$(MACROS_nlss_diffusion)" \
	  $(PYTHON) flow/lib/stream_gds.py > $(ECO_PART)/logs/stream.log 2>&1,stream,nlss_diffusion_eco)
define eco_part_view_rules
$(ECO_PART)/final_$(1).lib: $(call hash,flow/lib/block_model.tcl flow/lib/libraries.tcl $(ECO_PART)/final.odb \
    $(ECO_PART)/final.spef $(PARTITION)/model.sdc tools/tools.mk)
	@$$(call timed,DESIGN=nlss_diffusion CORNER=$(1) FLOW_DIR=flow SDC=$(PARTITION)/model.sdc STAGE_IN=$(ECO_PART)/final.odb \
	  SPEF=$(ECO_PART)/final.spef MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_diffusion)" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/block_model.tcl,$(ECO_PART)/logs/final_model_$(1).log) > /dev/null,final_model_$(1),nlss_diffusion_eco)
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_part_view_rules,$(corner))))

# the ECO partition's abstract for release 1.2's top, made as 1.0's
$(ECO_TOP)/nlss_diffusion.lef: $(call hash,flow/nlss_top/abstract.tcl flow/nlss_top/abstract_pins.py $(LAYOUT_HOOKS) \
    $(ECO_PART)/final.odb tools/tools.mk)
	@mkdir -p $(ECO_TOP)/logs
	@STAGE_IN=$(ECO_PART)/final.odb LEF_OUT=$(ECO_TOP)/nlss_diffusion.written.lef \
	  $(call layout,flow/nlss_top/abstract.tcl,$(ECO_TOP)/logs/abstract.log) > /dev/null
	@$(PYTHON) flow/nlss_top/abstract_pins.py $(ECO_TOP)/nlss_diffusion.written.lef $@ >> $(ECO_TOP)/logs/abstract.log

# the top's check of levels reads the partition's whole run on the same layout, so that run comes first;
# a run that does not pass still leaves its report for the top to judge
$(SIGNOFF_RUNS)/$(LEVEL_nlss_diffusion)/report.json: $(PARTITION)/final.def $(PARTITION)/final.gds \
    $(foreach corner,$(CORNERS),$(PARTITION)/final_$(corner).lib)
	signoff run signoff/$(LEVEL_nlss_diffusion).toml -j $(THREADS) $(SIGNOFF_FLAGS) || test -f $@

# the whole sign-off of the top from a clean checkout; outside the landing gate, as the partition's.
# SIGNOFF_FLAGS, given to both levels: --record renews their figures in the run table, --release applies
# the release bars
signoff-nlss_top: $(TOP)/final.def $(TOP)/final.gds views-final-nlss_diffusion $(BUMPS_nlss_top) \
    $(SIGNOFF_RUNS)/$(LEVEL_nlss_diffusion)/report.json
	signoff run signoff/$(LEVEL_nlss_top).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the whole sign-off of release 1.2's partition, and of its top, which reads the partition's run as the top's does
.PHONY: signoff-nlss_diffusion_eco signoff-nlss_top_eco
signoff-nlss_diffusion_eco: $(ECO_PART)/final.def $(ECO_PART)/final.gds views-final-nlss_diffusion_eco
	signoff run signoff/nlss_diffusion_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
$(SIGNOFF_RUNS)/nlss_diffusion_eco/report.json: $(ECO_PART)/final.def $(ECO_PART)/final.gds \
    $(foreach corner,$(CORNERS),$(ECO_PART)/final_$(corner).lib)
	signoff run signoff/nlss_diffusion_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || test -f $@
signoff-nlss_top_eco: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds views-final-nlss_diffusion_eco $(BUMPS_nlss_top) \
    $(SIGNOFF_RUNS)/nlss_diffusion_eco/report.json $(ECO)/nlss_top.json
	signoff run signoff/nlss_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# feed points of the top's grid at the bump array, for the sign-off configuration
.PHONY: bumps-nlss_top
bumps-nlss_top: $(BUMPS_nlss_top)
$(BUMPS_nlss_top): $(call hash,flow/nlss_top/bumps.tcl flow/nlss_top/setup.tcl $(BUILD)/nlss_top/2_floorplan.odb)
	DESIGN=nlss_top FLOW_DIR=flow STAGE_IN=$(BUILD)/nlss_top/2_floorplan.odb BUMPS_OUT=$@ \
	  $(call layout,flow/nlss_top/bumps.tcl,$(BUILD)/nlss_top/logs/bumps.log) > /dev/null

# the top's strip macros routed once: the placed top as it stands, and a trial with one line buffer
# turned on its side (review row R2); each ends with the router's markers near every strip macro
TRIALS := $(BUILD)/flow_top
trial_stage = DESIGN=nlss_top FLOW_DIR=flow REPORTS=$(TRIALS)/$(1)/reports SDC=$(SDC_DIR)/nlss_top.func.sdc \
  NETLIST=$(BUILD)/nlss_top/1_synth.v STAGE_IN=$(3).odb STAGE_OUT=$(TRIALS)/$(1)/$(4) \
  MACRO_LIBS="$(call macro_libs,nlss_top) $(BLOCK_LIBS_nlss_top)" MACRO_LEFS="$(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)" \
  $(call layout,$(2),$(TRIALS)/$(1)/logs/$(4).log) > /dev/null
.PHONY: route-check-nlss_top trial-turned-sram
route-check-nlss_top: $(BUILD)/nlss_top/6_place.odb
	@rm -rf $(TRIALS)/route_check && mkdir -p $(TRIALS)/route_check/logs $(TRIALS)/route_check/reports
	@$(call timed,$(call trial_stage,route_check,flow/nlss_top/route_check.tcl,$(BUILD)/nlss_top/6_place,7_route),route_check,nlss_top)
	@grep "route check" $(TRIALS)/route_check/logs/7_route.log
trial-turned-sram: $(BUILD)/nlss_top/1_synth.v $(BLOCK_LEFS_nlss_top) $(BLOCK_LIBS_nlss_top)
	@rm -rf $(TRIALS)/turned_sram && mkdir -p $(TRIALS)/turned_sram/logs $(TRIALS)/turned_sram/reports
	@FLOORPLAN_TRIAL=flow/nlss_top/turned_sram.tcl $(call trial_stage,turned_sram,flow/lib/floorplan.tcl,,2_floorplan)
	@$(call trial_stage,turned_sram,flow/lib/scan_swap.tcl,$(TRIALS)/turned_sram/2_floorplan,3_scan)
	@$(call trial_stage,turned_sram,flow/lib/global_place.tcl,$(TRIALS)/turned_sram/3_scan,4_global)
	@$(call trial_stage,turned_sram,flow/lib/scan_stitch.tcl,$(TRIALS)/turned_sram/4_global,5_stitch)
	@$(call trial_stage,turned_sram,flow/lib/detail_place.tcl,$(TRIALS)/turned_sram/5_stitch,6_place)
	@$(call timed,$(call trial_stage,turned_sram,flow/nlss_top/route_check.tcl,$(TRIALS)/turned_sram/6_place,7_route),turned_sram,nlss_top)
	@grep "route check" $(TRIALS)/turned_sram/logs/7_route.log

# equivalence of the placed, scan-stitched netlist with the RTL
define equivalence_rules
.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/$(1)/equivalence/report.json
$(BUILD)/$(1)/equivalence/report.json: $(BUILD)/$(1)/1_synth.files \
    $(call hash,$(RTL_$(1)) $(BUILD)/$(1)/6_place.odb $(EQUIVALENCE_SCRIPTS) tools/tools.mk)
	@$$(call timed,$$(call equivalence,$(1),$(BUILD)/$(1)/6_place.odb,$(BUILD)/$(1)/1_synth.files,$(BUILD)/$(1)/equivalence,$(BUILD)/$(1)/hints,clk),equivalence,$(1))
endef
$(foreach design,$(LAYOUT_DESIGNS),$(eval $(call equivalence_rules,$(design))))

# floorplan, placement, scan and gating held to their targets
check_env = LEVEL=$(1) STAGE=$(2) DEF=$(BUILD)/$(1)/$(3).def NETLIST=$(4) MACRO_LIBS="$(call macro_libs,$(1))" \
  MACRO_LEFS="$(call macro_lefs,$(1)) $(5)"
.PHONY: check-floorplan check-floorplan-nlss_diffusion check-floorplan-nlss_top check-gating-nlss_top
check-floorplan: check-floorplan-nlss_diffusion check-floorplan-nlss_top check-gating-nlss_top
check-floorplan-nlss_diffusion: $(BUILD)/nlss_diffusion/2_floorplan.def $(BUILD)/nlss_diffusion/6_place.def
	$(call check_env,nlss_diffusion,floorplan,2_floorplan) $(call openroad_batch,scripts/check_floorplan.tcl)
	$(call check_env,nlss_diffusion,placed,6_place) $(call openroad_batch,scripts/check_floorplan.tcl)
check-floorplan-nlss_top: $(BUILD)/nlss_top/2_floorplan.def $(BUILD)/nlss_top/6_place.def $(BLOCK_LEFS_nlss_top)
	$(call check_env,nlss_top,floorplan,2_floorplan,,$(BLOCK_LEFS_nlss_top)) $(call openroad_batch,scripts/check_floorplan.tcl)
	$(call check_env,nlss_top,placed,6_place,,$(BLOCK_LEFS_nlss_top)) $(call openroad_batch,scripts/check_floorplan.tcl)
check-gating-nlss_top: $(BUILD)/nlss_top/1_synth.v $(BUILD)/nlss_diffusion/6_place.lef
	$(call check_env,nlss_top,netlist,,$(BUILD)/nlss_top/1_synth.v,$(BUILD)/nlss_diffusion/6_place.lef) \
	  $(call openroad_batch,scripts/check_floorplan.tcl)

# the placement targets of both levels on their final layouts
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/nlss_diffusion/final.def $(BUILD)/nlss_top/final.def $(BLOCK_LEFS_nlss_top)
	$(call check_env,nlss_diffusion,placed,final) $(call openroad_batch,scripts/check_floorplan.tcl)
	$(call check_env,nlss_top,placed,final,,$(BLOCK_LEFS_nlss_top)) $(call openroad_batch,scripts/check_floorplan.tcl)

# sign-off's early checks: constraints and taps on each placed level, the top with the routed partition's views
.PHONY: early early-nlss_diffusion early-nlss_top early-nlss_top_eco early-nlss_diffusion_eco
early: early-nlss_diffusion early-nlss_top
early-nlss_diffusion: $(BUILD)/nlss_diffusion/6_place.def
	signoff run signoff/$(LEVEL_nlss_diffusion).toml --early $<
early-nlss_top: $(BUILD)/nlss_top/6_place.def views-final-nlss_diffusion $(BUMPS_nlss_top)
	signoff run signoff/$(LEVEL_nlss_top).toml --early $<
early-nlss_top_eco: $(ECO_TOP)/final.def views-final-nlss_diffusion_eco $(BUMPS_nlss_top) $(ECO)/nlss_top.json
	signoff run signoff/nlss_top_eco.toml --early $<
early-nlss_diffusion_eco: $(ECO_PART)/final.def
	signoff run signoff/nlss_diffusion_eco.toml --early $<

# pictures of the placed levels, in eight colors to keep the files small
images: doc/images/nlss_diffusion$(IMAGE_TAG)_placed.png doc/images/nlss_top$(IMAGE_TAG)_placed.png doc/images/nlss_diffusion$(IMAGE_TAG)_routed.png \
  doc/images/nlss_top$(IMAGE_TAG)_routed.png
doc/images/nlss_diffusion$(IMAGE_TAG)_placed.png: $(BUILD)/nlss_diffusion/6_place.def $(call hash,scripts/layout_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(BUILD)/nlss_diffusion/placed.png RESOLUTION=0.25 MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" \
	  $(call openroad_gui,scripts/layout_image.tcl) > $(BUILD)/nlss_diffusion/logs/image.log 2>&1
	magick $(BUILD)/nlss_diffusion/placed.png -colors 8 -strip $@
doc/images/nlss_diffusion$(IMAGE_TAG)_routed.png: $(PARTITION)/final.def $(call hash,scripts/routed_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(PARTITION)/routed.png RESOLUTION=0.25 MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" \
	  $(call openroad_gui,scripts/routed_image.tcl) > $(PARTITION)/logs/routed_image.log 2>&1
	magick $(PARTITION)/routed.png -colors 8 -strip $@
doc/images/nlss_top$(IMAGE_TAG)_routed.png: $(TOP)/final.def $(BLOCK_LEFS_nlss_top) $(call hash,scripts/routed_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(TOP)/routed.png RESOLUTION=0.5 MACRO_LEFS="$(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)" \
	  $(call openroad_gui,scripts/routed_image.tcl) > $(TOP)/logs/routed_image.log 2>&1
	magick $(TOP)/routed.png -colors 8 -strip $@
doc/images/nlss_top$(IMAGE_TAG)_placed.png: $(BUILD)/nlss_top/6_place.def $(BLOCK_LEFS_nlss_top) $(call hash,scripts/layout_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(BUILD)/nlss_top/placed.png RESOLUTION=0.25 \
	  MACRO_LEFS="$(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)" \
	  $(call openroad_gui,scripts/layout_image.tcl) > $(BUILD)/nlss_top/logs/image.log 2>&1
	magick $(BUILD)/nlss_top/placed.png -colors 8 -strip $@

# own checks, each printing one PASS or FAIL line: control outputs known after reset from an unknown start,
# the scan shift through every chain of a placed level, and the share of SLVT cells
CHECKS := $(BUILD)/checks
PYTHON := /usr/bin/python3
# netlists judged, the placed ones unless CHECK_STAGE names another stage
CHECK_STAGE ?= 6_place
LAYOUT_nlss_diffusion ?= $(BUILD)/nlss_diffusion
LAYOUT_nlss_top ?= $(BUILD)/nlss_top
NETLIST_nlss_diffusion ?= $(LAYOUT_nlss_diffusion)/$(CHECK_STAGE).v
NETLIST_nlss_top ?= $(LAYOUT_nlss_top)/$(CHECK_STAGE).v
SLVT_LIMIT := 0.35
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_64x64.v

# the kit models its cells at one threshold, so the other two are the same models under their own names
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
RTL_CELL_MODELS := $(filter $(CELL_MODELS)/asap7sc7p5t_SEQ_%,$(RVT_MODELS))
netlist_cell_models = $(RVT_MODELS) $(wildcard $(CHECKS)/cells/*.v) $(CELL_MODELS)/empty.v
$(CHECKS)/cells/stamp: $(RVT_MODELS) $(CELL_MODELS)/empty.v
	@mkdir -p $(@D)
	@for model in $(RVT_MODELS); do for threshold in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${threshold}VT_/"); \
	done; done
	@for threshold in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CELL_MODELS)/empty.v > $(@D)/empty_$$threshold.v; \
	done
	@touch $@

# the line that a run printed, or a failure where it printed none or failed after it: $(call verdict,COMMAND,LOG,NAME)
verdict = ( $(1) ) > $(2) 2>&1; status=$$?; line=$$(grep -E '^(PASS|FAIL) ' $(2) | tail -1); \
  if [ -z "$$line" ]; then line="FAIL $(strip $(3)): no result in $(strip $(2))"; \
  elif [ $$status -ne 0 ] && [ "$${line%% *}" = PASS ]; then \
    line="FAIL $(strip $(3)): run failed after its result, see $(strip $(2))"; fi; \
  echo "$$line"; [ "$${line%% *}" = PASS ]

.PHONY: check-xprop check-vt
check-xprop: check-xprop-nlss_top check-xprop-nlss_diffusion
check-vt: $(addprefix check-vt-,$(LAYOUT_DESIGNS))

# reset from an unknown start, each bench holding the resets for exactly their minimum lengths
xprop_sources = $(RTL_$(1)) $(MACRO_MODELS) tests/xprop/$(1)_xprop_tb.sv +source=$(filter %/$(1).v,$(RTL_$(1)))
xprop_run = $(call four_state_sim,$(1)_xprop_tb,$(call xprop_sources,$(1)),$(RTL_CELL_MODELS),$(CHECKS)/xprop/$(1))
define xprop_rules
.PHONY: check-xprop-$(1)
check-xprop-$(1):
	@mkdir -p $(CHECKS)/xprop
	@$$(call timed,$$(call verdict,$$(call xprop_run,$(1)),$(CHECKS)/xprop/$(1).log,xprop $(1)),xprop_$(1),checks)
endef
$(foreach design,$(DESIGNS),$(eval $(call xprop_rules,$(design))))

# clock gates against the bench's runs: the partitions' root gates closed without a pass that enables them,
# every root gate open through the core reset and its hold, and each partition's fine gates open while its
# reset acts. The rules are bound into the design here, since sign-off's bench stays outside it.
GATING_RUNS := idle bypass frame reset_core reset_both
GATING_PLUSARGS_reset_core := +seed=1
GATING_PLUSARGS_reset_both := +seed=3
gating_sources = $(RTL_nlss_top) $(MACRO_MODELS) $(BENCH_FILES) tests/gating/nlss_gate_rules.sv \
  +test=$(1) $(GATING_PLUSARGS_$(1)) +period_ns=$(BENCH_PERIOD_NS)
gating_run = $(call four_state_sim,nlss_tb,$(call gating_sources,$(1)),$(RTL_CELL_MODELS),$(CHECKS)/gating/$(1))
.PHONY: check-gating
check-gating: $(addprefix check-gating-,$(GATING_RUNS))
define gating_rules
.PHONY: check-gating-$(1)
check-gating-$(1):
	@mkdir -p $(CHECKS)/gating
	@$$(call timed,$$(call verdict,$$(call gating_run,$(1)),$(CHECKS)/gating/$(1).log,gating $(1)),gating_$(1),checks)
endef
$(foreach run,$(GATING_RUNS),$(eval $(call gating_rules,$(run))))

# scan shift: chain lengths and inversions traced in the netlist, then a random pattern through every chain.
# The top's netlist takes the partition as a cell, so its run also reads the partition's netlist.
SCAN_CHAINS_nlss_diffusion := 4
SCAN_CHAINS_nlss_top := 8
SCAN_NETLISTS_nlss_diffusion = $(NETLIST_nlss_diffusion)
SCAN_NETLISTS_nlss_top = $(NETLIST_nlss_top) $(NETLIST_nlss_diffusion)
scan_sources = $(SCAN_NETLISTS_$(1)) $(MACRO_MODELS) tests/scan/nlss_scan_checker.sv tests/scan/$(1)_scan_tb.sv \
  +chains=$(CHECKS)/scan/$(1)/chains.hex +netlist=$(NETLIST_$(1))
scan_run = $(call four_state_netlist_sim,$(1)_scan_tb,$(call scan_sources,$(1)),$(netlist_cell_models),$(CHECKS)/scan/$(1))
define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): $(SCAN_NETLISTS_$(1)) $(CHECKS)/cells/stamp
	@mkdir -p $(CHECKS)/scan/$(1)
	@rm -f $(CHECKS)/scan/$(1)/chains.hex
	@trace=0; $(PYTHON) scripts/scan_chains.py --top $(1) --chains $(SCAN_CHAINS_$(1)) \
	  --out $(CHECKS)/scan/$(1)/chains.hex $(SCAN_NETLISTS_$(1)) > $(CHECKS)/scan/$(1)/chains.log 2>&1 \
	  || { grep '^FAIL ' $(CHECKS)/scan/$(1)/chains.log || echo "FAIL scan $(1) netlist: no trace in $(CHECKS)/scan/$(1)/chains.log"; \
	  trace=1; }; \
	( $$(call timed,$$(call verdict,$$(call scan_run,$(1)),$(CHECKS)/scan/$(1)/shift.log,scan $(1)),scan_$(1),checks) ); \
	[ $$$$? -eq 0 ] && [ $$$$trace -eq 0 ]
endef
$(foreach design,$(LAYOUT_DESIGNS),$(eval $(call scan_rules,$(design))))

# threshold mix of each level's netlist
define vt_rules
.PHONY: check-vt-$(1)
check-vt-$(1): $(NETLIST_$(1))
	@$(PYTHON) scripts/check_vt.py --limit $(SLVT_LIMIT) $(NETLIST_$(1))
endef
$(foreach design,$(LAYOUT_DESIGNS),$(eval $(call vt_rules,$(design))))

# power of the idle run and of a pass with two partitions bypassed, against the workload's, at the typical
# corner as sign-off takes it. The bench runs on a copy of the judged netlists, first for its window and then
# traced in it. Placed levels get wires estimated from placement; a later stage brings its extracted ones.
POWER := $(BUILD)/power
POWER_RUNS := workload idle bypass
POWER_WINDOW_workload := pass
POWER_WINDOW_idle := idle

# the bypass run measures whole full-width rows between the fill and the drain of the two active partitions,
# which would take a third of a short frame's pass
POWER_WINDOW_bypass := bypass_steady
POWER_CASE_bypass := bypass_wide
POWER_FOLDER_workload ?= $(POWER)/workload
POWER_FOLDER_idle ?= $(POWER)/idle
POWER_FOLDER_bypass ?= $(POWER)/bypass
IDLE_POWER_LIMIT ?= 0.15
BYPASS_POWER_LIMIT ?= 0.60
DISABLED_MACRO_MW := 0.05
ACTIVITY_COVERAGE := 0.95
BENCH_PERIOD_NS ?= $(shell python3 -c "import json; print(json.load(open('designs/nlss_top.json'))['clocks'][0]['period_ns'])")
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/nlss_top.json'))['bench']['files']))")
POWER_LIBS = $(subst _SS_,_TT_,$(STDCELL_LIBS)) $(call macro_libs,nlss_top)
POWER_INPUTS := $(POWER)/inputs
# step times beside the run's own results
POWER_TIMES = $(patsubst $(BUILD)/%,%,$(POWER))
ifeq ($(CHECK_STAGE),6_place)
POWER_BASIS ?= estimate on the placed netlists, with wires estimated from placement and no clock tree, at the typical corner
else
POWER_SPEF_nlss_top ?= $(LAYOUT_nlss_top)/$(CHECK_STAGE).spef
POWER_SPEF_nlss_diffusion ?= $(LAYOUT_nlss_diffusion)/$(CHECK_STAGE).spef
POWER_BASIS ?= $(CHECK_STAGE) netlists with their extracted wires, at the typical corner
endif

# one consistent copy of the netlists and layouts, since a level may be rebuilt during the runs
power_sources = $(foreach level,$(LAYOUT_DESIGNS),$(NETLIST_$(level)) $(LAYOUT_$(level))/$(CHECK_STAGE).def $(POWER_SPEF_$(level)))
$(POWER_INPUTS)/stamp: $(call hash,$(power_sources))
	@mkdir -p $(@D)
	@$(foreach level,$(LAYOUT_DESIGNS),cp $(NETLIST_$(level)) $(@D)/$(level).v && \
	  cp $(LAYOUT_$(level))/$(CHECK_STAGE).def $(@D)/$(level).def && \
	  $(if $(POWER_SPEF_$(level)),cp $(POWER_SPEF_$(level)) $(@D)/$(level).spef,rm -f $(@D)/$(level).spef) &&) true
	@( $(foreach level,$(LAYOUT_DESIGNS),echo "$(NETLIST_$(level)) sha256 $$(sha256sum < $(@D)/$(level).v | cut -c1-12)";) ) \
	  > $(@D)/netlists.txt
	@touch $@

# extracted wires come with the copy
ifneq ($(CHECK_STAGE),6_place)
$(foreach level,$(LAYOUT_DESIGNS),$(POWER_INPUTS)/$(level).spef): $(POWER_INPUTS)/stamp ;
endif

# wires of the placed levels, where no extracted ones are given
$(POWER_INPUTS)/%.estimated.spef: $(POWER_INPUTS)/stamp $(call hash,scripts/power_parasitics.tcl)
	@LIBS="$(POWER_LIBS)" MACRO_LEFS="$(call macro_lefs,$*) $(if $(filter nlss_top,$*),$(BUILD)/nlss_diffusion/$(CHECK_STAGE).lef)" \
	  DEF=$(POWER_INPUTS)/$*.def SPEF=$@ $(call openroad_batch,scripts/power_parasitics.tcl) > $(POWER)/wires_$*.log 2>&1
power_spef = $(if $(POWER_SPEF_$(1)),$(POWER_INPUTS)/$(1).spef,$(POWER_INPUTS)/$(1).estimated.spef)
POWER_WIRES = $(foreach level,$(LAYOUT_DESIGNS),$(call power_spef,$(level)))

# the bench with the netlists, the kit's cell models and a harness that writes the window's activity, built
# twice: plain, to find the window fast, and able to trace
POWER_BENCH_SOURCES = $(POWER_INPUTS)/nlss_top.v $(POWER_INPUTS)/nlss_diffusion.v $(MACRO_MODELS) $(BENCH_FILES) \
  tests/power/nlss_power_harness.cpp
power_bench_inputs = $(POWER_INPUTS)/stamp $(CHECKS)/cells/stamp \
  $(call hash,$(BENCH_FILES) $(MACRO_MODELS) tests/power/nlss_power_harness.cpp tools/activity_trace.vlt tools/tools.mk)
$(POWER)/plain/Vnlss_tb: $(power_bench_inputs)
	@( $(call timed,$(call netlist_sim_build,nlss_tb,$(POWER_BENCH_SOURCES),$(netlist_cell_models),$(@D)) \
	  > $(POWER)/plain.log 2>&1,build_plain,$(POWER_TIMES)) ) || { echo "FAIL power: no bench, see $(POWER)/plain.log"; exit 1; }
$(POWER)/traced/Vnlss_tb: $(power_bench_inputs)
	@( $(call timed,$(call netlist_sim_build,nlss_tb,$(POWER_BENCH_SOURCES),$(netlist_cell_models),$(@D),$(activity_trace_options)) \
	  > $(POWER)/traced.log 2>&1,build_traced,$(POWER_TIMES)) ) || { echo "FAIL power: no bench, see $(POWER)/traced.log"; exit 1; }

# each run's activity in its window, and its power
power_plusargs = +test=$* $(if $(POWER_CASE_$*),+case=$(POWER_CASE_$*)) +period_ns=$(BENCH_PERIOD_NS)
.PRECIOUS: $(POWER)/%/activity.txt
$(POWER)/%/activity.txt: $(POWER)/plain/Vnlss_tb $(POWER)/traced/Vnlss_tb $(call hash,scripts/power_window.sh scripts/power_activity.py)
	@mkdir -p $(@D)
	@( $(call timed,BENCH_RUN="$(call netlist_sim,nlss_tb,$(POWER)/plain,$(power_plusargs))" \
	  TRACED_RUN="$(call netlist_sim,nlss_tb,$(POWER)/traced,$(power_plusargs))" \
	  scripts/power_window.sh $(POWER_WINDOW_$*) TOP/nlss_tb/dut $(@D) > $(@D)/window.log 2>&1,activity_$*,$(POWER_TIMES)) ) \
	  || { grep '^FAIL' $(@D)/window.log || echo "FAIL power $*: see $(@D)/window.log"; exit 1; }
$(POWER)/bypass/activity.txt: $(call hash,$(addprefix tests/cases/$(POWER_CASE_bypass)/,count.hex passes.hex input.hex output.hex cand.hex))
$(POWER)/%/power.txt: $(POWER)/%/activity.txt $(POWER_WIRES) $(call hash,scripts/power_report.tcl $(SDC_DIR)/nlss_top.func.sdc)
	@( $(call timed,LIBS="$(POWER_LIBS)" NETLISTS="$(POWER_INPUTS)/nlss_top.v $(POWER_INPUTS)/nlss_diffusion.v" TOP=nlss_top \
	  SDC=$(SDC_DIR)/nlss_top.func.sdc PARTITION=nlss_diffusion MACROS="$(MACROS_nlss_top)" \
	  SPEF_TOP=$(call power_spef,nlss_top) SPEF_PARTITION=$(call power_spef,nlss_diffusion) ACTIVITY=$< RESULT=$@ \
	  $(call sta_batch,scripts/power_report.tcl) > $(@D)/power.log 2>&1,power_$*,$(POWER_TIMES)) ) \
	  || { echo "FAIL power $*: no power report, see $(@D)/power.log"; exit 1; }

.PHONY: check-power
check-power: $(foreach run,$(POWER_RUNS),$(POWER_FOLDER_$(run))/power.txt)
	@$(PYTHON) scripts/check_power.py --workload $(POWER_FOLDER_workload) --idle $(POWER_FOLDER_idle) \
	  --bypass $(POWER_FOLDER_bypass) --bypass-case tests/cases/$(POWER_CASE_bypass) \
	  --bypass-window $(POWER_WINDOW_bypass) --limits $(LIMITS_nlss_top) \
	  --disabled-mw $(DISABLED_MACRO_MW) --idle-limit $(IDLE_POWER_LIMIT) --bypass-limit $(BYPASS_POWER_LIMIT) \
	  --coverage $(ACTIVITY_COVERAGE) --netlists $(POWER_INPUTS)/netlists.txt --basis "$(POWER_BASIS)"

# the landing gate: function checks of sign-off, both levels placed, the own checks and the early runs
.PHONY: ci
ci:
	scripts/check_all.sh

# both levels from the committed files to their whole sign-off runs, the own checks on the final layouts
# and the hand-off views; about two hours, so outside the landing gate
.PHONY: signoff
signoff:
	scripts/check_signoff.sh

# hand-off views of both levels from the final databases: stream, abstract, timing views at three corners,
# netlist, parasitics, constraints of each mode and the scan chains, copied into one folder, each copy read
# back by the tool that uses it, and a manifest with the commit, the checks and the checksums
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_LEVELS ?= nlss_diffusion nlss_top nlss_diffusion_eco nlss_top_eco
MODULE_nlss_diffusion := nlss_diffusion
MODULE_nlss_diffusion_eco := nlss_diffusion
MODULE_nlss_top := nlss_top
MODULE_nlss_top_eco := nlss_top
MODES := func shift
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ABSTRACT_nlss_diffusion := $(TOP)/nlss_diffusion.lef
ABSTRACT_nlss_top := $(TOP)/final.lef
ABSTRACT_nlss_top_eco := $(ECO_TOP)/final.lef
ABSTRACT_nlss_diffusion_eco := $(ECO_TOP)/nlss_diffusion.lef
LAYOUT_LEFS_nlss_diffusion = $(STDCELL_LEFS) $(call macro_lefs,nlss_diffusion)
LAYOUT_LEFS_nlss_top = $(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top)
LAYOUT_LEFS_nlss_diffusion_eco = $(LAYOUT_LEFS_nlss_diffusion)
LAYOUT_LEFS_nlss_top_eco = $(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top_eco)
TOP_METAL_nlss_diffusion := 6
TOP_METAL_nlss_top := 9
TOP_METAL_nlss_top_eco := 9
TOP_METAL_nlss_diffusion_eco := 6
SCAN_HANDOFF_nlss_diffusion := $(PARTITION)/handoff.v
SCAN_HANDOFF_nlss_top := $(TOP)/handoff.v $(PARTITION)/handoff.v
SCAN_HANDOFF_nlss_top_eco := $(ECO_TOP)/handoff.v $(ECO_PART)/handoff.v
SCAN_HANDOFF_nlss_diffusion_eco := $(ECO_PART)/handoff.v
SCAN_CHAINS_nlss_diffusion_eco := $(SCAN_CHAINS_nlss_diffusion)
MACROS_nlss_diffusion_eco := $(MACROS_nlss_diffusion)
SCAN_CHAINS_nlss_top_eco := $(SCAN_CHAINS_nlss_top)
MACROS_nlss_top_eco := $(MACROS_nlss_top)
BLOCK_LEFS_nlss_top_eco := $(ECO_TOP)/nlss_diffusion.lef

# the partition's folder under each top: release 1.2's top takes the ECO partition
PARTITION_OF_nlss_top := $(PARTITION)
PARTITION_OF_nlss_top_eco := $(ECO_PART)
PARTITION_OF_$(TOP) := $(PARTITION)
PARTITION_OF_$(ECO_TOP) := $(ECO_PART)
HANDOFF_PARTITION_OF_nlss_top := nlss_diffusion
HANDOFF_PARTITION_OF_nlss_top_eco := nlss_diffusion_eco

# each level's netlist without the cells that have no signal pin (fill, decap, taps), its wires extracted
# from the final layout as sign-off extracts them, and its scan chains in order
define handoff_level_rules
$(BUILD)/$(1)/handoff.v: $(call hash,flow/lib/netlist.tcl $(BUILD)/$(1)/final.odb tools/tools.mk)
	@$$(call timed,STAGE_IN=$(BUILD)/$(1)/final.odb NETLIST_OUT=$$@ \
	  $$(call layout,flow/lib/netlist.tcl,$(BUILD)/$(1)/logs/handoff_netlist.log) > /dev/null,handoff_netlist,$(1))
$(BUILD)/$(1)/handoff.spef $(BUILD)/$(1)/handoff.spef.txt &: \
    $(call hash,flow/lib/parasitics.tcl $(BUILD)/$(1)/final.def $(BLOCK_LEFS_$(1)) tools/tools.mk)
	@$$(call timed,DEF=$(BUILD)/$(1)/final.def MACRO_LEFS="$$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))" \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF_OUT=$(BUILD)/$(1)/handoff.spef NOTE_OUT=$(BUILD)/$(1)/handoff.spef.txt \
	  $$(call openroad_batch,flow/lib/parasitics.tcl) > $(BUILD)/$(1)/logs/handoff_parasitics.log 2>&1,handoff_parasitics,$(1))
$(BUILD)/$(1)/handoff.scan.txt: $(call hash,scripts/scan_chains.py $(SCAN_HANDOFF_$(1)))
	@$(PYTHON) scripts/scan_chains.py --top $(MODULE_$(1)) --chains $(SCAN_CHAINS_$(1)) --order $$@.new $(SCAN_HANDOFF_$(1)) \
	  > $(BUILD)/$(1)/logs/handoff_scan.log && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# the constraints of each mode with the register that the port budgets count from named, which the helper
# that the committed constraints source finds in the layout
corner_libs = $(subst _SS_,_$(corner_code_$(2))_,$(STDCELL_LIBS)) $(call macro_libs,$(1)) \
  $(if $(filter nlss_top,$(MODULE_$(1))),$(PARTITION_OF_$(1))/final_$(2).lib)
define handoff_constraints_rules
$(BUILD)/$(1)/handoff.$(2).sdc: $(call hash,flow/lib/constraints.tcl $(SDC_DIR)/$(MODULE_$(1)).$(2).sdc $(BUILD)/$(1)/final.odb \
    $(BUILD)/$(1)/handoff.spef $(if $(filter nlss_top,$(MODULE_$(1))),$(foreach corner,$(CORNERS),$(PARTITION_OF_$(1))/final_$(corner).lib)) \
    tools/tools.mk)
	@$$(call timed,STAGE_IN=$(BUILD)/$(1)/final.odb SDC=$(SDC_DIR)/$(MODULE_$(1)).$(2).sdc SPEF=$(BUILD)/$(1)/handoff.spef SDC_OUT=$$@ \
	  SLOW_LIBS="$$(call corner_libs,$(1),slow)" TYPICAL_LIBS="$$(call corner_libs,$(1),typical)" \
	  FAST_LIBS="$$(call corner_libs,$(1),fast)" \
	  $$(call layout,flow/lib/constraints.tcl,$(BUILD)/$(1)/logs/handoff_$(2)_sdc.log) > /dev/null,handoff_$(2)_sdc,$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_constraints_rules,$(level),$(mode)))))

# timing views of the routed top, made as the partition's are: one corner a session, from its functional
# constraints without the input drivers, with its extracted wires and the partition's view of that corner
$(TOP)/model.sdc: $(call hash,$(SDC_DIR)/nlss_top.func.sdc)
	grep -v set_driving_cell $(SDC_DIR)/nlss_top.func.sdc > $@
define top_view_rules
$(2)/final_$(1).lib: $(call hash,flow/lib/block_model.tcl flow/lib/libraries.tcl $(2)/final.odb $(2)/handoff.spef \
    $(TOP)/model.sdc $(PARTITION_OF_$(2))/final_$(1).lib tools/tools.mk)
	@$$(call timed,DESIGN=nlss_top CORNER=$(1) FLOW_DIR=flow SDC=$(TOP)/model.sdc STAGE_IN=$(2)/final.odb \
	  SPEF=$(2)/handoff.spef MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_top) $(PARTITION_OF_$(2))/final_$(1).lib" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/block_model.tcl,$(2)/logs/final_model_$(1).log) > /dev/null,final_model_$(1),$(notdir $(2)))
endef
$(foreach top,$(TOP) $(ECO_TOP),$(foreach corner,$(CORNERS),$(eval $(call top_view_rules,$(corner),$(top)))))

# the hand-off folder: $(call handoff_files,LEVEL) and the files they are copied from, in the same order
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(MODULE_$(1)),.gds .lef $(foreach corner,$(CORNERS),_$(corner).lib) .v .spef \
  $(foreach mode,$(MODES),.$(mode).sdc) .scan.txt)
handoff_sources = $(BUILD)/$(1)/final.gds $(ABSTRACT_$(1)) $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).lib) \
  $(BUILD)/$(1)/handoff.v $(BUILD)/$(1)/handoff.spef $(foreach mode,$(MODES),$(BUILD)/$(1)/handoff.$(mode).sdc) \
  $(BUILD)/$(1)/handoff.scan.txt
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)))
$(HANDOFF_FILES) &: $(call hash,$(HANDOFF_SOURCES))
	@rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@for pair in $(join $(addsuffix :,$(HANDOFF_SOURCES)),$(HANDOFF_FILES)); do cp $${pair%%:*} $${pair#*:} || exit 1; done

# one check's line into its result file, and a failure where it fails: $(call handoff_result,COMMAND,LOG,NAME,RESULT)
handoff_result = mkdir -p $(HANDOFF_CHECKS); ( $(call timed,$(call verdict,$(1),$(2),$(3)),$(notdir $(basename $(4))),handoff_checks) ) \
  > $(4).new; status=$$?; cat $(4).new; if [ $$status -eq 0 ]; then mv $(4).new $(4); else rm -f $(4).new; exit 1; fi

# the timer reads each level's netlist with its wires and the constraints of each mode, and its timing view as
# the one cell of a netlist with the level's ports, at each corner: $(call handoff_timing,LEVEL,KIND,MODE,CORNER,
# SETTINGS). A view has none of the registers that the hand-off constraints name, so it takes the committed
# ones, whose port delays then count from the clock's arrival at the view's clock pin.
handoff_libs = $(subst _SS_,_$(corner_code_$(2))_,$(STDCELL_LIBS)) $(call macro_libs,$(1)) \
  $(if $(filter nlss_top,$(MODULE_$(1))),$(HANDOFF)/$(HANDOFF_PARTITION_OF_$(1))/nlss_diffusion_$(2).lib)
handoff_file = $(HANDOFF)/$(1)/$(MODULE_$(1))$(2)
handoff_sdc = $(if $(filter netlist,$(2)),$(call handoff_file,$(1),.$(3).sdc),$(SDC_DIR)/$(MODULE_$(1)).$(3).sdc)
handoff_timing = LEVEL=$(MODULE_$(1)) LABEL=$(1) KIND=$(2) MODE=$(3) CORNER=$(corner_code_$(4)) \
  LIBS="$(call handoff_libs,$(1),$(4))" NETLIST=$(call handoff_file,$(1),.v) SPEF=$(call handoff_file,$(1),.spef) \
  SDC=$(call handoff_sdc,$(1),$(2),$(3)) VIEW=$(call handoff_file,$(1),_$(4).lib) WRAPPER=$(HANDOFF_CHECKS)/$(1)_view_$(4).v \
  $(5) $(call sta_batch,scripts/handoff_timing.tcl)
handoff_timing_inputs = $(call handoff_file,$(1),.v) $(call handoff_sdc,$(1),$(2),$(3)) \
  $(if $(filter netlist,$(2)),$(call handoff_file,$(1),.spef),$(call handoff_file,$(1),_$(4).lib)) \
  $(if $(filter nlss_top,$(MODULE_$(1))),$(HANDOFF)/$(HANDOFF_PARTITION_OF_$(1))/nlss_diffusion_$(4).lib)
HANDOFF_TIMING := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),\
  $(level)+netlist+$(mode)+$(corner)) $(level)+view+func+$(corner)))

# each top's slow view is compared with that top's sign-off at these ports, the run named by the level's
# configuration where it has one
HANDOFF_PORTS := s_axis_tdata[0] m_axis_tready cand_ready s_axil_awaddr[7] m_axis_tdata[0] cand_data[0] m_axis_tvalid \
  s_axil_rdata[0]
HANDOFF_TOPS ?= nlss_top nlss_top_eco
handoff_signoff = $(SIGNOFF_RUNS)/$(or $(LEVEL_$(1)),$(1))/timing/func/SS
handoff_ports = $(if $(filter $(addsuffix _view_func_slow,$(HANDOFF_TOPS)),$(1)_$(2)_$(3)_$(4)),PORTS="$(HANDOFF_PORTS)")

define handoff_timing_rules
$(HANDOFF_CHECKS)/timing_$(1)_$(2)_$(3)_$(4).txt: $(call hash,scripts/handoff_timing.tcl \
    $(call handoff_timing_inputs,$(1),$(2),$(3),$(4)) tools/tools.mk)
	@$$(call handoff_result,$$(call handoff_timing,$(1),$(2),$(3),$(4),$(call handoff_ports,$(1),$(2),$(3),$(4))),\
	  $(HANDOFF_CHECKS)/timing_$(1)_$(2)_$(3)_$(4).log,handoff timing $(1) $(2) $(3) $(corner_code_$(4)),$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),\
  $(eval $(call handoff_timing_rules,$(level),netlist,$(mode),$(corner))))$(eval $(call handoff_timing_rules,$(level),view,func,$(corner)))))

# the layout tool reads each abstract against the final layout, and the layout viewer each stream
handoff_abstract = LEVEL=$(MODULE_$(1)) LABEL=$(1) LEF=$(2) DEF=$(BUILD)/$(1)/final.def LEFS="$(LAYOUT_LEFS_$(1))" \
  $(call layout,scripts/handoff_lef.tcl,$(HANDOFF_CHECKS)/abstract_$(1).layout.log)
handoff_stream = $(PYTHON) scripts/handoff_gds.py --top $(MODULE_$(1)) --label $(1) --def $(BUILD)/$(1)/final.def \
  --layer-tech $(LAYER_MAP) --metals $(TOP_METAL_$(1)) $(2)
define handoff_layout_rules
$(HANDOFF_CHECKS)/abstract_$(1).txt: $(call hash,scripts/handoff_lef.tcl $(call handoff_file,$(1),.lef) $(BUILD)/$(1)/final.def \
    $(BLOCK_LEFS_$(1)) tools/tools.mk)
	@$$(call handoff_result,$$(call handoff_abstract,$(1),$(call handoff_file,$(1),.lef)),$(HANDOFF_CHECKS)/abstract_$(1).log,\
	  handoff abstract $(1),$$@)
$(HANDOFF_CHECKS)/stream_$(1).txt: $(call hash,scripts/handoff_gds.py $(call handoff_file,$(1),.gds) $(BUILD)/$(1)/final.def)
	@$$(call handoff_result,$$(call handoff_stream,$(1),$(call handoff_file,$(1),.gds)),$(HANDOFF_CHECKS)/stream_$(1).log,\
	  handoff stream $(1),$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout_rules,$(level))))

# each top's slow view against that top's own sign-off at the ports above
define handoff_port_rules
$(HANDOFF_CHECKS)/ports_$(1).txt: $(HANDOFF_CHECKS)/timing_$(1)_view_func_slow.txt \
    $(call hash,scripts/handoff_ports.py $(addprefix $(call handoff_signoff,$(1))/,sta.tsv setup.rpt hold.rpt))
	@$(PYTHON) scripts/handoff_ports.py --signoff $(call handoff_signoff,$(1)) \
	  --view $(HANDOFF_CHECKS)/timing_$(1)_view_func_slow.log > $(HANDOFF_CHECKS)/ports_$(1).log; status=$$$$?; \
	  cat $(HANDOFF_CHECKS)/ports_$(1).log; [ $$$$status -eq 0 ] && tail -1 $(HANDOFF_CHECKS)/ports_$(1).log > $$@
endef
$(foreach level,$(HANDOFF_TOPS),$(eval $(call handoff_port_rules,$(level))))

# each check ends in FAIL for its own cause on a bad input: a truncated Liberty, a SPEF of one net, an abstract of
# another outline with one pin, and a stream whose top cell is named otherwise
HANDOFF_BAD := tests/cases/handoff/truncated.lib tests/cases/handoff/one_net.spef tests/cases/handoff/short.lef \
  tests/cases/handoff/wrong_top.txt
$(HANDOFF_CHECKS)/bad.txt: $(call hash,$(HANDOFF_BAD) scripts/handoff_timing.tcl scripts/handoff_lef.tcl scripts/handoff_gds.py \
    $(call handoff_timing_inputs,nlss_top,netlist,func,slow) $(HANDOFF)/nlss_diffusion/nlss_diffusion.v \
    $(BUILD)/nlss_diffusion/final.def)
	@mkdir -p $(HANDOFF_CHECKS)/bad
	@strm2gds tests/cases/handoff/wrong_top.txt $(HANDOFF_CHECKS)/bad/wrong_top.gds > /dev/null
	@{ $(call expect_fail,$(call handoff_timing,nlss_diffusion,view,func,slow,VIEW=tests/cases/handoff/truncated.lib),\
	  $(HANDOFF_CHECKS)/bad/truncated.log,handoff timing nlss_diffusion view func SS,read_liberty) && \
	  $(call expect_fail,$(call handoff_timing,nlss_top,netlist,func,slow,SPEF=tests/cases/handoff/one_net.spef),\
	  $(HANDOFF_CHECKS)/bad/one_net.log,handoff timing nlss_top netlist func SS,without parasitics) && \
	  $(call expect_fail,$(call handoff_abstract,nlss_diffusion,tests/cases/handoff/short.lef),\
	  $(HANDOFF_CHECKS)/bad/short.log,handoff abstract nlss_diffusion,against the die) && \
	  $(call expect_fail,$(call handoff_stream,nlss_diffusion,$(HANDOFF_CHECKS)/bad/wrong_top.gds),\
	  $(HANDOFF_CHECKS)/bad/wrong_top.log,handoff stream nlss_diffusion,top cells); } > $@.new; status=$$?; \
	  cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach check,$(filter $(level)+%,$(HANDOFF_TIMING)),\
  $(HANDOFF_CHECKS)/timing_$(subst +,_,$(check)).txt) $(HANDOFF_CHECKS)/abstract_$(level).txt \
  $(HANDOFF_CHECKS)/stream_$(level).txt) \
  $(foreach level,$(HANDOFF_TOPS),$(HANDOFF_CHECKS)/ports_$(level).txt) $(HANDOFF_CHECKS)/bad.txt

.PHONY: handoff reports-eco
HANDOFF_REPORTS ?= reports reports-eco
handoff: $(HANDOFF)/manifest.txt $(HANDOFF_REPORTS)

# the same reports of release 1.1's top, from its own power runs and combined drop
reports-eco: $(HANDOFF)/manifest.txt
	@$(MAKE) --no-print-directory REPORTS=$(HANDOFF)/reports_eco REPORTS_WORK=$(BUILD)/reports_eco \
	  REPORTS_POWER=$(BUILD)/power_final_eco IR=$(BUILD)/ir_eco reports
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_RESULTS)
	@( echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "parasitics $(level): $$(cat $(BUILD)/$(level)/handoff.spef.txt), for the slow, typical and fast corners";) \
	  echo "timing views: one corner a session, from the functional constraints without the input drivers; the partition's with the wires that the layout flow extracted, the top's with its parasitics above and the partition's view of the same corner"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "scan $$(cat $(BUILD)/$(level)/logs/handoff_scan.log)";) \
	  cat $(HANDOFF_RESULTS); \
	  cd $(HANDOFF) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(level)/*) ) > $@.new && mv $@.new $@
	@cat $@

# flat timing and clock skew of both levels together: each level's netlist and extracted wires, every
# partition instance under its own path, the top's constraints of each mode, one corner a session. The
# netlists and each corner's wires are those that the whole sign-off runs wrote from the final layouts;
# FLAT_RUNS names another folder of such runs
FLAT := $(BUILD)/flat
FLAT_RUNS ?= $(SIGNOFF_RUNS)
FLAT_TOP_RUN ?= $(LEVEL_nlss_top)
FLAT_PARTITION_RUN ?= $(LEVEL_nlss_diffusion)
FLAT_NETLISTS = $(FLAT_RUNS)/$(FLAT_TOP_RUN)/layout/final.v $(FLAT_RUNS)/$(FLAT_PARTITION_RUN)/layout/final.v
flat_spef = $(FLAT_RUNS)/$(1)/parasitics/$(corner_code_$(2)).spef
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
SKEW_LIMIT_PS := 100
flat_inputs = $(FLAT_NETLISTS) scripts/flat_timing.tcl
flat_env = CHECK=$(1) MODE=$(2) CORNER=$(corner_code_$(3)) CLOCK=clk SKEW_LIMIT=$(SKEW_LIMIT_PS) \
  LIBS="$(subst _SS_,_$(corner_code_$(3))_,$(STDCELL_LIBS)) $(call macro_libs,nlss_top)" \
  NETLISTS="$(FLAT_NETLISTS)" TOP=nlss_top PARTITION=nlss_diffusion SPEF_TOP=$(call flat_spef,$(FLAT_TOP_RUN),$(3)) \
  SPEF_PARTITION=$(call flat_spef,$(FLAT_PARTITION_RUN),$(3)) SDC=$(SDC_DIR)/nlss_top.$(2).sdc

# one session: $(call flat_run,CHECK,MODE,CORNER,NAME,INPUTS), where INPUTS replaces any of the inputs above
flat_run = $(call flat_env,$(1),$(2),$(3)) $(5) $(call layout,scripts/flat_timing.tcl,$(FLAT)/logs/$(4).log)

.PHONY: check-flat check-flat-timing check-flat-skew check-flat-bad
check-flat: check-flat-timing check-flat-skew check-flat-bad
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))
check-flat-skew: $(foreach corner,$(FLAT_CORNERS),check-flat-skew-$(corner))

# setup and hold of every mode at both corners
define flat_timing_rules
.PHONY: check-flat-timing-$(1)-$(2)
check-flat-timing-$(1)-$(2): $(flat_inputs) $(SDC_DIR)/nlss_top.$(1).sdc
	@mkdir -p $(FLAT)/logs
	@$$(call timed,$$(call verdict,$$(call flat_run,timing,$(1),$(2),timing_$(1)_$(2)),$(FLAT)/timing_$(1)_$(2).log,flat timing $(1) $(corner_code_$(2))),timing_$(1)_$(2),flat)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rules,$(mode),$(corner)))))

# skew of the core clock over the registers of both levels, in the functional mode
define flat_skew_rules
.PHONY: check-flat-skew-$(1)
check-flat-skew-$(1): $(flat_inputs) $(SDC_DIR)/nlss_top.func.sdc
	@mkdir -p $(FLAT)/logs
	@$$(call timed,$$(call verdict,$$(call flat_run,skew,func,$(1),skew_$(1)),$(FLAT)/skew_$(1).log,flat skew clk $(corner_code_$(1))),skew_$(1),flat)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_skew_rules,$(corner))))

# each bad input must end in FAIL for its own cause: $(call expect_fail,COMMAND,LOG,NAME,CAUSE)
expect_fail = ( $(1) ) > $(2) 2>&1; line=$$(grep -E '^(PASS|FAIL) ' $(2) | tail -1); echo "bad input: $$line"; \
  case "$$line" in "FAIL $(strip $(3)): "*"$(strip $(4))"*) ;; \
  *) echo "FAIL $(strip $(3)): a bad input was not caught, see $(strip $(2))"; exit 1 ;; esac

# both clocks too fast, one partition clocked late, the partition's wires missing, the top's wires
# absent and the partition's netlist left out
FLAT_FIXTURES := tests/cases/flat/short_period.sdc tests/cases/flat/late_partition.sdc tests/cases/flat/one_net.spef
check-flat-bad: $(flat_inputs) $(FLAT_FIXTURES)
	@mkdir -p $(FLAT)/logs
	@$(call expect_fail,$(call flat_run,timing,func,slow,bad_period,SDC=tests/cases/flat/short_period.sdc),$(FLAT)/bad_period.log,flat timing func SS,setup -)
	@$(call expect_fail,$(call flat_run,skew,func,slow,bad_skew,SDC=tests/cases/flat/late_partition.sdc),$(FLAT)/bad_skew.log,flat skew clk SS,between related registers)
	@$(call expect_fail,$(call flat_run,timing,func,slow,bad_wires,SPEF_PARTITION=tests/cases/flat/one_net.spef),$(FLAT)/bad_wires.log,flat timing func SS,without parasitics)
	@$(call expect_fail,$(call flat_run,timing,func,slow,bad_missing,SPEF_TOP=$(FLAT)/no_such.spef),$(FLAT)/bad_missing.log,flat timing func SS,missing input)
	@$(call expect_fail,$(call flat_run,timing,func,slow,bad_unlinked,NETLISTS=$(firstword $(FLAT_NETLISTS))),$(FLAT)/bad_unlinked.log,flat timing func SS,unlinked)

# the comparison with a pending row that make signoff makes where a flat run fails
PENDING_FLAT = $(PYTHON) scripts/check_pending_flat.py --pending signoff/pending
PENDING_CASES := tests/cases/pending
.PHONY: check-pending-flat-bad

# the pending row read back with logs in its form, and a register path, a setup miss, a crash and a missing
# corner that must each fail
check-pending-flat-bad:
	@mkdir -p $(FLAT)
	@$(PENDING_FLAT) --key flat_timing_shift --log SS=$(PENDING_CASES)/timing_shift_slow.txt \
	  --log FF=$(PENDING_CASES)/timing_shift_fast.txt
	@for bad in "SS=timing_shift_slow.txt FF=register_path_fast.txt" "SS=setup_slow.txt FF=timing_shift_fast.txt" \
	  "SS=crash_slow.txt FF=timing_shift_fast.txt" "SS=timing_shift_slow.txt"; do \
	  if $(PENDING_FLAT) --key flat_timing_shift $$(for log in $$bad; do echo "--log $${log%%=*}=$(PENDING_CASES)/$${log#*=}"; done) \
	    > $(FLAT)/pending_bad.log 2>&1; then \
	    echo "FAIL pending flat: a bad input ($$bad) was not caught"; exit 1; fi; \
	  echo "bad input: $$(grep '^FAIL' $(FLAT)/pending_bad.log | head -1)"; \
	done

# static drop of the top and a partition together, scaled to 1.25 times the heaviest load: the top's drop at
# each partition's supply pins adds to the partition's own worst, per rail, against 3%. The activity is the
# workload's on the final netlists, from the power runs with CHECK_STAGE=final POWER=$(IR_POWER), which this
# check does not start
IR := $(BUILD)/ir
IR_TOP ?= $(BUILD)/nlss_top
IR_PARTITION ?= $(BUILD)/nlss_diffusion
IR_BLOCK_LEFS ?= $(BLOCK_LEFS_nlss_top)
IR_POWER ?= $(BUILD)/power_final
IR_ACTIVITY ?= $(IR_POWER)/workload/activity.txt
IR_BUMPS ?= $(BUMPS_nlss_top)
IR_BAD_BUMPS := tests/cases/ir/single_bump.toml
IR_SCALE := 1.25
IR_LIMIT_PCT := 3
ir_run = $(PYTHON) scripts/ir_combined.py --folder $(1) --bumps $(2) --activity $(IR_ACTIVITY) \
  --coverage $(ACTIVITY_COVERAGE) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --tech-lef $(TECH_LEF) \
  --stdcell-libs "$(subst _SS_,_TT_,$(STDCELL_LIBS))" --partition-master nlss_diffusion \
  --top-def $(IR_TOP)/final.def --top-spef $(IR_TOP)/final.spef --top-sdc $(SDC_DIR)/nlss_top.func.sdc \
  --top-lefs "$(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(IR_BLOCK_LEFS)" \
  --top-libs "$(call macro_libs,nlss_top)" --top-limits $(LIMITS_nlss_top) \
  --partition-def $(IR_PARTITION)/final.def --partition-spef $(IR_PARTITION)/final.spef \
  --partition-sdc $(SDC_DIR)/nlss_diffusion.func.sdc --partition-lefs "$(STDCELL_LEFS) $(call macro_lefs,nlss_diffusion)" \
  --partition-libs "$(call macro_libs,nlss_diffusion)" --partition-limits $(LIMITS_nlss_diffusion) \
  --openroad "$(call openroad_batch,)"

.PHONY: check-ir check-ir-bad
check-ir:
	@mkdir -p $(IR)
	@$(call timed,$(call verdict,$(call ir_run,$(IR),$(IR_BUMPS)),$(IR)/check.log,ir combined),ir,ir)

# the same layouts fed at one point of each supply must fail on the figure itself
check-ir-bad:
	@mkdir -p $(IR)/bad_bumps
	@( $(call verdict,$(call ir_run,$(IR)/bad_bumps,$(IR_BAD_BUMPS)),$(IR)/bad_bumps/check.log,ir combined) ) \
	  > $(IR)/bad_bumps/verdict.txt; line=$$(cat $(IR)/bad_bumps/verdict.txt); echo "bad input: $$line"; \
	  if ! echo "$$line" | grep -Eq '^FAIL ir combined: [0-9.]+% at '; then \
	  echo "FAIL ir combined: $(IR_BAD_BUMPS) was not caught, see $(IR)/bad_bumps/check.log"; exit 1; fi

# the routed hold repair of a level again from its tree database, with the repair's input saved and HOLD_OPTIONS
# added (for example $(HOLD_MISSED_ONLY)); the input and the routed result are timed in the repair's session and
# with one corner and mode a session
HOLD_PROBE := $(BUILD)/hold_probe
HOLD_PROBE_LEVEL ?= nlss_diffusion
HOLD_OPTIONS ?=
HOLD_PROBE_NAME ?= $(HOLD_PROBE_LEVEL)$(if $(HOLD_OPTIONS),_options)
hold_probe_dir = $(HOLD_PROBE)/$(HOLD_PROBE_NAME)
hold_probe_env = $(if $(filter nlss_top,$(HOLD_PROBE_LEVEL)),$(top_fast_libs)) $(call stage_env,$(HOLD_PROBE_LEVEL),,7_cts,)
hold_timing = $(hold_probe_env) DB=$(1) OUT=$(hold_probe_dir)/$(2).txt $(3) \
  $(call layout,scripts/hold_timing.tcl,$(hold_probe_dir)/$(2).log) | grep '^hold timing\|^reference'
.PHONY: hold-probe
hold-probe:
	@mkdir -p $(hold_probe_dir)/reports
	@$(hold_probe_env) REPORTS=$(hold_probe_dir)/reports STAGE_OUT=$(hold_probe_dir)/8_route SAVE=$(hold_probe_dir)/input \
	  HOLD_OPTIONS="$(HOLD_OPTIONS)" $(call layout,scripts/hold_probe.tcl,$(hold_probe_dir)/route.log) > /dev/null
	@grep 'hold probe\|RSZ-0046\|RSZ-0032\|^ *final' $(hold_probe_dir)/route.log
	@$(call hold_timing,$(hold_probe_dir)/input,input)
	@$(call hold_timing,$(hold_probe_dir)/input,input_fast_func,CORNER=fast MODE=func)
	@for corner in slow fast; do for mode in func shift; do \
	  $(call hold_timing,$(hold_probe_dir)/8_route,routed_$${corner}_$${mode},CORNER=$$corner MODE=$$mode) || exit 1; done; done

# the top's clock trees at one corner with its extracted wires and the partition's view of that corner: tree
# cells, levels and wire from the clock port, and the arrival of every sink; TREE_BUILD may name the build of
# another commit
CLOCK_TREES := $(BUILD)/clock_trees
TREE_BUILD ?= $(BUILD)
TREE_NAME ?= $(notdir $(TREE_BUILD))
TREE_CORNER ?= SS
tree_view_SS := slow
tree_view_TT := typical
tree_view_FF := fast
.PHONY: clock-trees
clock-trees:
	@mkdir -p $(CLOCK_TREES)
	@LIBS="$(subst _SS_,_$(TREE_CORNER)_,$(STDCELL_LIBS)) $(call macro_libs,nlss_top) $(TREE_BUILD)/nlss_diffusion/final_$(tree_view_$(TREE_CORNER)).lib" \
	  DB=$(TREE_BUILD)/nlss_top/final.odb SDC=$(SDC_DIR)/nlss_top.func.sdc SPEF=$(TREE_BUILD)/nlss_top/final.spef \
	  OUT=$(CLOCK_TREES)/$(TREE_NAME)_$(TREE_CORNER).tsv \
	  $(call layout,scripts/clock_trees.tcl,$(CLOCK_TREES)/$(TREE_NAME)_$(TREE_CORNER).log) > /dev/null
	@grep -v '^\[' $(CLOCK_TREES)/$(TREE_NAME)_$(TREE_CORNER).log | tee $(CLOCK_TREES)/$(TREE_NAME)_$(TREE_CORNER).txt

# clock slew at the typical corner and rising arrival of named registers and of the other registers on their
# clock nets, in a routed top with its partition's typical view (design review, row S3); release 1.2's top,
# whose net carries 57.0 ps, must fail a limit of 50 ps
CLOCK_NET := $(BUILD)/clock_net
CLOCK_NET_REGISTERS := u_sequencer.load_percentile
CLOCK_SLEW_LIMIT_PS := 60
clock_net = LIBS="$(subst _SS_,_TT_,$(STDCELL_LIBS)) $(call macro_libs,nlss_top) $(PARTITION_OF_$(1))/final_typical.lib" \
  DB=$(1)/final.odb SDC=$(SDC_DIR)/nlss_top.func.sdc SPEF=$(1)/final.spef REGISTERS=$(CLOCK_NET_REGISTERS) SLEW_LIMIT=$(2) \
  $(call layout,scripts/clock_net.tcl,$(3))
.PHONY: check-clock-net check-clock-net-bad
check-clock-net: $(TOP)/final.odb $(TOP)/final.spef $(PARTITION)/final_typical.lib
	@mkdir -p $(CLOCK_NET)
	@$(call timed,$(call verdict,$(call clock_net,$(TOP),$(CLOCK_SLEW_LIMIT_PS),$(CLOCK_NET)/layout.log),$(CLOCK_NET)/clock_net.log,clock net $(CLOCK_NET_REGISTERS)),clock_net,checks)
check-clock-net-bad: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_PART)/final_typical.lib
	@mkdir -p $(CLOCK_NET)/bad
	@$(call expect_fail,$(call clock_net,$(ECO_TOP),50,$(CLOCK_NET)/bad/layout.log),$(CLOCK_NET)/bad/limit_50.log,clock net $(CLOCK_NET_REGISTERS),over 50 ps)

# reports for the hand-off: the static drop at full load from the combined drop check's outputs, with a
# picture of each level, and the power of the workload, bypass and idle runs by unit and level. Neither
# starts the runs that it reads; the unit step repeats the power check's analysis of each run's activity
# and lists every instance's power, which must add up to the check's figures
REPORTS := $(HANDOFF)/reports
REPORTS_WORK := $(BUILD)/reports
REPORTS_POWER ?= $(IR_POWER)
REPORT_RUNS := full:workload partial:bypass idle:idle
REPORT_BAD_CHECK := tests/cases/reports/ir_check_unparsed.log
REPORT_BAD_UNITS := tests/cases/reports/units_unparsed.txt

.PRECIOUS: $(REPORTS_WORK)/%/units.txt
$(REPORTS_WORK)/%/units.txt: $(REPORTS_POWER)/%/activity.txt $(REPORTS_POWER)/%/power.txt \
  $(call hash,scripts/power_units.tcl scripts/power_report.tcl $(SDC_DIR)/nlss_top.func.sdc)
	@mkdir -p $(@D)
	@( $(call timed,LIBS="$(POWER_LIBS)" TOP=nlss_top PARTITION=nlss_diffusion MACROS="$(MACROS_nlss_top)" \
	  NETLISTS="$(REPORTS_POWER)/inputs/nlss_top.v $(REPORTS_POWER)/inputs/nlss_diffusion.v" \
	  SPEF_TOP=$(REPORTS_POWER)/inputs/nlss_top.spef SPEF_PARTITION=$(REPORTS_POWER)/inputs/nlss_diffusion.spef \
	  SDC=$(SDC_DIR)/nlss_top.func.sdc ACTIVITY=$< RESULT=$(@D)/power.txt UNITS=$@.new \
	  $(call sta_batch,scripts/power_units.tcl) > $(@D)/units.log 2>&1 && mv $@.new $@,units_$*,reports) ) \
	  || { echo "FAIL report power: no units of the $* run, see $(@D)/units.log"; exit 1; }

# $(call report_ir,CHECK_LOG,FOLDER) and $(call report_power,UNITS_OF_THE_FULL_RUN,FOLDER)
report_ir = $(PYTHON) scripts/report_ir.py --folder $(IR) --check-log $(1) \
  --voltages $(foreach level,partition top,$(foreach rail,VDD VSS,$(IR)/$(level).$(rail).csv)) \
  --typical-libs "$(subst _SS_,_TT_,$(STDCELL_LIBS))" --slow-libs "$(STDCELL_LIBS)" --lefs "$(call macro_lefs,nlss_top)" \
  --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --out $(2) --excerpt $(REPORTS_WORK)/$(notdir $(2))_ir.txt
report_run = --run $(word 1,$(subst :, ,$(2))) $(word 2,$(subst :, ,$(2))) \
  $(if $(filter full:%,$(2)),$(1),$(REPORTS_WORK)/$(word 2,$(subst :, ,$(2)))/units.txt) \
  $(REPORTS_WORK)/$(word 2,$(subst :, ,$(2)))/power.txt $(REPORTS_POWER)/$(word 2,$(subst :, ,$(2)))/power.txt.json
report_power = $(PYTHON) scripts/report_power.py $(foreach run,$(REPORT_RUNS),$(call report_run,$(1),$(run))) \
  --rtl $(lastword $(RTL_nlss_top)) --partition-master nlss_diffusion --limits $(LIMITS_nlss_top) \
  --disabled-mw $(DISABLED_MACRO_MW) --bypass-case tests/cases/$(POWER_CASE_bypass) \
  --bypass-window $(POWER_WINDOW_bypass) --libs "$(subst _SS_,_TT_,$(STDCELL_LIBS))" \
  --clock clk --netlists $(REPORTS_POWER)/inputs/netlists.txt --idle-limit $(IDLE_POWER_LIMIT) \
  --bypass-limit $(BYPASS_POWER_LIMIT) --out $(2)/power.txt --excerpt $(REPORTS_WORK)/$(notdir $(2))_power.txt

.PHONY: reports reports-bad
reports: $(foreach run,$(POWER_RUNS),$(REPORTS_WORK)/$(run)/units.txt) $(HANDOFF)/manifest.txt
	@mkdir -p $(REPORTS)
	@$(call timed,$(call report_ir,$(IR)/check.log,$(REPORTS)),report_ir,reports)
	@$(call timed,$(call report_power,$(REPORTS_WORK)/workload/units.txt,$(REPORTS)),report_power,reports)
	@cat $(REPORTS_WORK)/$(notdir $(REPORTS))_ir.txt $(REPORTS_WORK)/$(notdir $(REPORTS))_power.txt > $(REPORTS_WORK)/excerpt.txt
	@cd $(dir $(REPORTS)) && sha256sum $(notdir $(REPORTS))/* > $(notdir $(REPORTS)).sha256

# a line that the generators cannot read, and an input that is not there, must each end in FAIL
reports-bad: $(foreach run,$(POWER_RUNS),$(REPORTS_WORK)/$(run)/units.txt) $(REPORT_BAD_CHECK) $(REPORT_BAD_UNITS)
	@mkdir -p $(REPORTS_WORK)/bad
	@$(call expect_fail,$(call report_ir,$(REPORT_BAD_CHECK),$(REPORTS_WORK)/bad),$(REPORTS_WORK)/bad/ir_unparsed.log,report ir,unparsed line)
	@$(call expect_fail,$(call report_ir,$(IR)/no_such.log,$(REPORTS_WORK)/bad),$(REPORTS_WORK)/bad/ir_missing.log,report ir,missing)
	@$(call expect_fail,$(call report_power,$(REPORT_BAD_UNITS),$(REPORTS_WORK)/bad),$(REPORTS_WORK)/bad/power_unparsed.log,report power,unparsed line)
	@$(call expect_fail,$(call report_power,$(REPORTS_WORK)/no_such.txt,$(REPORTS_WORK)/bad),$(REPORTS_WORK)/bad/power_missing.log,report power,missing)

# standard-cell power of each level and the whole block by class at the typical corner: clock gates, clock tree
# buffers, the registers' clock pins, hold buffers, the rest of the data path and leakage by threshold. Classes
# come from the routed databases and power from the power runs' activity, through one timing session per run
# that repeats the power check's analysis; no power run is started. The classes must cover every instance and
# add up to each run's report.
BREAKDOWN ?= $(BUILD)/power_breakdown
BREAKDOWN_POWER ?= $(BUILD)/power_final
BREAKDOWN_RUNS ?= full:workload idle:idle
BREAKDOWN_DB_nlss_diffusion ?= $(PARTITION)/final.odb
BREAKDOWN_DB_nlss_top ?= $(TOP)/final.odb
BREAKDOWN_CLOCKS_nlss_diffusion := clk
BREAKDOWN_CLOCKS_nlss_top := clk reg_clk
BREAKDOWN_BASIS ?= final netlists with their extracted wires, on the bench's activity
BREAKDOWN_TOLERANCE := 0.001
breakdown_run_names = $(foreach run,$(BREAKDOWN_RUNS),$(word 2,$(subst :, ,$(run))))
breakdown_inputs = $(BREAKDOWN_POWER)/inputs/nlss_top.v $(BREAKDOWN_POWER)/inputs/nlss_diffusion.v \
  $(BREAKDOWN_POWER)/inputs/nlss_top.spef $(BREAKDOWN_POWER)/inputs/nlss_diffusion.spef \
  $(BREAKDOWN_POWER)/$(1)/activity.txt $(BREAKDOWN_POWER)/$(1)/power.txt.json $(BREAKDOWN_POWER)/$(1)/power.txt.instances.json
require_files = for file in $(1); do [ -s $$file ] || { echo "FAIL $(strip $(2)): missing $$file"; exit 1; }; done

# a stamp of the inputs' checksums, since the databases and runs have rules of their own that this target
# must not start
breakdown_stamp = @mkdir -p $(@D) && $(call require_files,$(1),power breakdown) \
  && sha256sum $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each level's classes, from its database
define breakdown_class_rules
$(BREAKDOWN)/classes_$(1).sha: FORCE
	$$(call breakdown_stamp,$(BREAKDOWN_DB_$(1)))
$(BREAKDOWN)/classes_$(1).csv: $(BREAKDOWN)/classes_$(1).sha scripts/power_classes.tcl
	@mkdir -p $$(@D)
	@( $$(call timed,DESIGN=$(1) DB=$(BREAKDOWN_DB_$(1)) CLOCK_PORTS="$(BREAKDOWN_CLOCKS_$(1))" OUT=$$@.new \
	  $$(call layout,scripts/power_classes.tcl,$$(@D)/classes_$(1).log) > /dev/null,classes_$(1),$(patsubst $(BUILD)/%,%,$(BREAKDOWN))) ) \
	  || { grep '^FAIL ' $$(@D)/classes_$(1).log || echo "FAIL power classes $(1): see $$(@D)/classes_$(1).log"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(LAYOUT_DESIGNS),$(eval $(call breakdown_class_rules,$(level))))

# each run's power by instance and the registers' clock pins
define breakdown_run_rules
$(BREAKDOWN)/$(1)/inputs.sha: FORCE
	$$(call breakdown_stamp,$(call breakdown_inputs,$(1)))
$(BREAKDOWN)/$(1)/clock_pins.txt: $(BREAKDOWN)/$(1)/inputs.sha \
  scripts/power_clock_pins.tcl scripts/power_units.tcl scripts/power_report.tcl $(SDC_DIR)/nlss_top.func.sdc
	@( $$(call timed,LIBS="$$(POWER_LIBS)" TOP=nlss_top PARTITION=nlss_diffusion MACROS="$(MACROS_nlss_top)" \
	  NETLISTS="$(BREAKDOWN_POWER)/inputs/nlss_top.v $(BREAKDOWN_POWER)/inputs/nlss_diffusion.v" \
	  SPEF_TOP=$(BREAKDOWN_POWER)/inputs/nlss_top.spef SPEF_PARTITION=$(BREAKDOWN_POWER)/inputs/nlss_diffusion.spef \
	  SDC=$(SDC_DIR)/nlss_top.func.sdc ACTIVITY=$(BREAKDOWN_POWER)/$(1)/activity.txt RESULT=$$(@D)/power.txt \
	  UNITS=$$(@D)/units.txt CLOCK_PINS=$$@.new $$(call sta_batch,scripts/power_clock_pins.tcl) > $$(@D)/session.log 2>&1 \
	  && grep -q '^PASS ' $$(@D)/session.log && mv $$@.new $$@,session_$(1),$(patsubst $(BUILD)/%,%,$(BREAKDOWN))) ) \
	  || { grep '^FAIL ' $$(@D)/session.log || echo "FAIL power breakdown: no power by instance of the $(1) run, see $$(@D)/session.log"; exit 1; }
endef
$(foreach run,$(call breakdown_run_names),$(eval $(call breakdown_run_rules,$(run))))

# $(call power_breakdown,PARTITION_CLASSES,TOP_CLASSES,RUNS as LABEL:RUN:UNITS,OUT)
breakdown_run = $(foreach item,$(1),--run $(word 1,$(subst :, ,$(item))) $(word 2,$(subst :, ,$(item))) \
  $(word 3,$(subst :, ,$(item))) $(dir $(word 3,$(subst :, ,$(item))))clock_pins.txt \
  $(BREAKDOWN_POWER)/$(word 2,$(subst :, ,$(item)))/power.txt.json \
  $(BREAKDOWN_POWER)/$(word 2,$(subst :, ,$(item)))/power.txt.instances.json)
power_breakdown = $(PYTHON) scripts/power_breakdown.py --classes nlss_diffusion=$(1) --classes nlss_top=$(2) \
  --top nlss_top --partition-master nlss_diffusion $(call breakdown_run,$(3)) \
  --tolerance $(BREAKDOWN_TOLERANCE) --basis "$(BREAKDOWN_BASIS)" --out $(4)
breakdown_classes = $(BREAKDOWN)/classes_nlss_diffusion.csv $(BREAKDOWN)/classes_nlss_top.csv
breakdown_runs = $(foreach run,$(BREAKDOWN_RUNS),$(run):$(BREAKDOWN)/$(word 2,$(subst :, ,$(run)))/units.txt)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(breakdown_classes) \
  $(foreach run,$(call breakdown_run_names),$(BREAKDOWN)/$(run)/clock_pins.txt)
	@$(call timed,$(call verdict,$(call power_breakdown,$(BREAKDOWN)/classes_nlss_diffusion.csv,$(BREAKDOWN)/classes_nlss_top.csv,$(breakdown_runs),$(BREAKDOWN)),$(BREAKDOWN)/breakdown.log,power breakdown),breakdown,$(patsubst $(BUILD)/%,%,$(BREAKDOWN)))
	@sed -n '/^Standard-cell/,/^PASS /p' $(BREAKDOWN)/breakdown.log | grep -v '^PASS '

# bad inputs: a register left out of the partition's classes, a run without its power by instance, the full
# run's cells against the idle run's report, and a level without its database
power-breakdown-bad: power-breakdown
	@rm -rf $(BREAKDOWN)/bad && mkdir -p $(BREAKDOWN)/bad
	@awk -F, '$$3 == "register" && !dropped { dropped = 1; next } { print }' $(BREAKDOWN)/classes_nlss_diffusion.csv \
	  > $(BREAKDOWN)/bad/classes_nlss_diffusion.csv
	@$(call expect_fail,$(call power_breakdown,$(BREAKDOWN)/bad/classes_nlss_diffusion.csv,$(BREAKDOWN)/classes_nlss_top.csv,$(breakdown_runs),$(BREAKDOWN)/bad),$(BREAKDOWN)/bad/unclassified.log,power breakdown,has no class)
	@$(call expect_fail,$(call power_breakdown,$(BREAKDOWN)/classes_nlss_diffusion.csv,$(BREAKDOWN)/classes_nlss_top.csv,full:workload:$(BREAKDOWN)/bad/units.txt,$(BREAKDOWN)/bad),$(BREAKDOWN)/bad/missing.log,power breakdown,missing)
	@$(call expect_fail,$(call power_breakdown,$(BREAKDOWN)/classes_nlss_diffusion.csv,$(BREAKDOWN)/classes_nlss_top.csv,full:idle:$(BREAKDOWN)/workload/units.txt,$(BREAKDOWN)/bad),$(BREAKDOWN)/bad/totals.log,power breakdown,the classes add up to)
	@$(call expect_fail,DESIGN=nlss_diffusion DB=$(BREAKDOWN)/bad/no_such.odb CLOCK_PORTS=clk OUT=$(BREAKDOWN)/bad/classes.csv \
	  $(call layout,scripts/power_classes.tcl,$(BREAKDOWN)/bad/classes_layout.log),$(BREAKDOWN)/bad/database.log,power classes nlss_diffusion,missing database)

# own checks of release 1.2 on the final layouts of release 1.1's top and the ECO partition: the floorplan targets,
# scan shift through both levels, thresholds, flat timing and skew beside the whole sign-off runs, power of the
# three runs with the bench of 1.1, and the combined drop, each in folders of their own
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
eco_layout = LAYOUT_nlss_top=$(ECO_TOP) LAYOUT_nlss_diffusion=$(ECO_PART) CHECK_STAGE=final
.PHONY: check-eco check-floorplan-nlss_top_eco check-floorplan-nlss_diffusion_eco check-scan-eco check-vt-eco check-flat-eco \
  check-power-eco check-ir-eco
check-eco: check-floorplan-nlss_top_eco check-floorplan-nlss_diffusion_eco check-scan-eco check-vt-eco check-flat-eco \
  check-power-eco check-ir-eco
check-floorplan-nlss_top_eco: $(ECO_TOP)/final.def $(BLOCK_LEFS_nlss_top_eco)
	LEVEL=nlss_top STAGE=placed DEF=$(ECO_TOP)/final.def MACRO_LIBS="$(call macro_libs,nlss_top)" \
	  MACRO_LEFS="$(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top_eco)" $(call openroad_batch,scripts/check_floorplan.tcl)
check-floorplan-nlss_diffusion_eco: $(ECO_PART)/final.def
	LEVEL=nlss_diffusion STAGE=placed DEF=$(ECO_PART)/final.def MACRO_LIBS="$(call macro_libs,nlss_diffusion)" \
	  MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" $(call openroad_batch,scripts/check_floorplan.tcl)
check-scan-eco: $(ECO_TOP)/final.v $(ECO_PART)/final.v
	@$(MAKE) --no-print-directory $(eco_layout) CHECKS=$(BUILD)/checks_eco check-scan-nlss_diffusion check-scan-nlss_top
check-vt-eco: $(ECO_TOP)/final.v $(ECO_PART)/final.v
	@$(MAKE) --no-print-directory $(eco_layout) check-vt-nlss_diffusion check-vt-nlss_top
check-flat-eco:
	@$(MAKE) --no-print-directory FLAT=$(BUILD)/flat_eco FLAT_TOP_RUN=nlss_top_eco FLAT_PARTITION_RUN=nlss_diffusion_eco check-flat
check-power-eco: $(ECO)/nlss_top.json $(ECO_TOP)/final.v $(ECO_PART)/final.v
	@$(MAKE) --no-print-directory $(eco_layout) POWER=$(BUILD)/power_final_eco BENCH_FILES="$(ECO_BENCH_FILES)" check-power
check-ir-eco:
	@$(MAKE) --no-print-directory IR=$(BUILD)/ir_eco IR_TOP=$(ECO_TOP) IR_PARTITION=$(ECO_PART) \
	  IR_BLOCK_LEFS=$(BLOCK_LEFS_nlss_top_eco) IR_POWER=$(BUILD)/power_final_eco check-ir

# hold buffers of each routed level by path class: the worst path through each tree of them, its clock
# terms, and its slack with the buffers taken out, at the fast corner
HOLD := $(BUILD)/hold
hold_libs = $(subst _SS_,_FF_,$(STDCELL_LIBS)) $(call macro_libs,$(1))
.PHONY: hold-classes
hold-classes: $(HOLD)/nlss_diffusion.csv $(HOLD)/nlss_top.csv
$(HOLD)/nlss_diffusion.csv: $(call hash,scripts/hold_classes.tcl flow/lib/hold_classes.tcl $(PARTITION)/final.odb $(PARTITION)/final.spef)
	@mkdir -p $(HOLD)
	@DESIGN=nlss_diffusion FLOW_DIR=flow LIBS="$(call hold_libs,nlss_diffusion)" DB=$(PARTITION)/final.odb \
	  SDC=$(SDC_DIR)/nlss_diffusion.func.sdc SPEF=$(PARTITION)/final.spef OUT=$@ \
	  $(call layout,scripts/hold_classes.tcl,$(HOLD)/nlss_diffusion.log) | grep -A20 '^class'
$(HOLD)/nlss_top.csv: $(call hash,scripts/hold_classes.tcl flow/lib/hold_classes.tcl $(TOP)/final.odb $(TOP)/final.spef \
    $(PARTITION)/final_fast.lib)
	@mkdir -p $(HOLD)
	@DESIGN=nlss_top FLOW_DIR=flow LIBS="$(call hold_libs,nlss_top) $(PARTITION)/final_fast.lib" DB=$(TOP)/final.odb \
	  SDC=$(SDC_DIR)/nlss_top.func.sdc SPEF=$(TOP)/final.spef PARTITION_MASTER=nlss_diffusion OUT=$@ \
	  $(call layout,scripts/hold_classes.tcl,$(HOLD)/nlss_top.log) | grep -A20 '^class'

# hold buffers of each routed level by the stage whose repair made them, found in the stage databases, and the
# hold slack of the paths through each tree of them with every tree taken out, in both modes at three corners.
# It reads the layouts as they stand and builds none of them.
HOLD_STAGES := $(BUILD)/hold_stages
STAGES_nlss_diffusion := place=6_place clock=7_cts route=8_route
STAGES_nlss_top := place=6_place clock=7_cts route=8_route eco=9_eco
hold_corner_libs = $(subst _SS_,_$(corner_code_$(2))_,$(STDCELL_LIBS)) $(call macro_libs,$(1)) \
  $(if $(filter nlss_top,$(1)),$(PARTITION)/final_$(2).lib)
hold_stages_run = mkdir -p $(2) && for pair in $(STAGES_$(1)); do \
    DESIGN=$(1) DB=$(3)/$${pair\#*=}.odb OUT=$(2)/$${pair%%=*}.tsv \
      $(call layout,scripts/hold_stage_names.tcl,$(2)/$${pair%%=*}.log) || exit 1; \
  done && DESIGN=$(1) FLOW_DIR=flow DB=$(3)/final.odb SPEF=$(3)/final.spef SDC=$(SDC_DIR)/$(1).func.sdc \
    SHIFT_SDC=$(SDC_DIR)/$(1).shift.sdc $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIBS="$(call hold_corner_libs,$(1),$(corner))") \
    STAGES="$(foreach pair,$(STAGES_$(1)),$(firstword $(subst =, ,$(pair))) $(2)/$(firstword $(subst =, ,$(pair))).tsv)" \
    OUT=$(2)/buffers.csv WORK=$(2) $(call layout,scripts/hold_stages.tcl,$(2)/hold_stages.log)
uppercase = $(shell echo $(1) | tr a-z A-Z)
hold_stages_check = mkdir -p $(2); $(call verdict,$(call hold_stages_run,$(1),$(2),$(3)),$(2)/run.log,hold stages $(1)); status=$$?; \
  sed -n '/^scene /,$$p' $(2)/run.log | grep -v '^PASS \|^FAIL '; exit $$status
.PHONY: hold-stages hold-stages-bad
hold-stages:
	@$(call hold_stages_check,nlss_diffusion,$(HOLD_STAGES)/nlss_diffusion,$(PARTITION))
	@$(call hold_stages_check,nlss_top,$(HOLD_STAGES)/nlss_top,$(TOP))

# bad inputs: a level without its placement database, and a layout without hold buffers (the placed partition
# taken for its final database)
hold-stages-bad:
	@rm -rf $(HOLD_STAGES)/bad && mkdir -p $(HOLD_STAGES)/bad/stages
	@cd $(HOLD_STAGES)/bad/stages && for file in 7_cts.odb 8_route.odb final.odb final.spef; do \
	  ln -s $(CURDIR)/$(PARTITION)/$$file $$file; done
	@$(call expect_fail,$(call hold_stages_run,nlss_diffusion,$(HOLD_STAGES)/bad/missing,$(HOLD_STAGES)/bad/stages),$(HOLD_STAGES)/bad/missing.log,hold stages nlss_diffusion,missing stage database)
	@mkdir -p $(HOLD_STAGES)/bad/none && for file in 6_place.odb 7_cts.odb 8_route.odb final.spef; do \
	  ln -sf $(CURDIR)/$(PARTITION)/$$file $(HOLD_STAGES)/bad/none/$$file; done
	@ln -sf $(CURDIR)/$(PARTITION)/6_place.odb $(HOLD_STAGES)/bad/none/final.odb
	@$(call expect_fail,$(call hold_stages_run,nlss_diffusion,$(HOLD_STAGES)/bad/empty,$(HOLD_STAGES)/bad/none),$(HOLD_STAGES)/bad/empty.log,hold stages nlss_diffusion,no hold buffers)

# the partition alone on an even and an odd frame, both streams always ready, held to the latency limit
# bad inputs: ten more register stages on the output, and a limit below the measured figure
LATENCY := $(CHECKS)/latency
LATENCY_RTL ?= $(RTL_nlss_diffusion)
LATENCY_LIMIT ?= 32
LATENCY_PATCH := tests/cases/latency/slow_output.patch
latency_run = $(call four_state_sim,nlss_latency_tb,$(1) tb/models/fakeram_256x64.v tests/latency/nlss_latency_tb.sv \
  +limit=$(2),$(RTL_CELL_MODELS),$(3))
.PHONY: check-latency check-latency-bad
check-latency:
	@mkdir -p $(LATENCY)
	@$(call timed,$(call verdict,$(call latency_run,$(LATENCY_RTL),$(LATENCY_LIMIT),$(LATENCY)/sim),$(LATENCY)/latency.log,latency nlss_diffusion),latency,checks)
check-latency-bad: $(LATENCY_PATCH)
	@rm -rf $(LATENCY)/bad && mkdir -p $(LATENCY)/bad/src
	@cp --parents $(RTL_nlss_diffusion) $(LATENCY)/bad/src && patch -p1 -s -d $(LATENCY)/bad/src < $(LATENCY_PATCH)
	@$(call expect_fail,$(call latency_run,$(addprefix $(LATENCY)/bad/src/,$(RTL_nlss_diffusion)),32,$(LATENCY)/bad/sim_slow),$(LATENCY)/bad/slow_output.log,latency nlss_diffusion,4 rows + 34 cycles (limit 32))
	@$(call expect_fail,$(call latency_run,$(RTL_nlss_diffusion),22,$(LATENCY)/bad/sim_limit),$(LATENCY)/bad/limit_22.log,latency nlss_diffusion,4 rows + 24 cycles (limit 22))

# a register-port reset alone with detector passes queued, on release 1.1's sources as the grade copies them and
# against the copy's model. Bad input: the copy without the reset's clear of DET_THRESHOLD and DET_SHIFT
ifeq ($(GRADE),)
.PHONY: check-register-reset check-register-reset-bad
check-register-reset check-register-reset-bad:
	@$(MAKE) --no-print-directory GRADE=1200 $@
else
REGISTER_RESET := $(CHECKS)/register_reset
REGISTER_RESET_CASE := $(REGISTER_RESET)/case
REGISTER_RESET_PATCH := tests/cases/register_reset/detector_registers_kept.patch
register_reset_run = $(call four_state_sim,nlss_register_reset_tb,$(1) $(MACRO_MODELS) \
  tests/register_reset/nlss_register_reset_tb.sv +case=$(REGISTER_RESET_CASE) +period_ns=$(BENCH_PERIOD_NS),$(RTL_CELL_MODELS),$(2))
$(REGISTER_RESET_CASE)/passes.hex: $(BUILD)/src.stamp $(call hash,tests/register_reset/make_case.py)
	@mkdir -p $(REGISTER_RESET)
	@$(PYTHON) tests/register_reset/make_case.py --model $(GRADE_SRC)/model --output $(@D) > $(REGISTER_RESET)/case.log
.PHONY: check-register-reset check-register-reset-bad
check-register-reset: $(REGISTER_RESET_CASE)/passes.hex
	@$(call timed,$(call verdict,$(call register_reset_run,$(RTL_nlss_top),$(REGISTER_RESET)/sim),$(REGISTER_RESET)/register_reset.log,register_reset),register_reset,checks)
check-register-reset-bad: $(REGISTER_RESET_CASE)/passes.hex $(REGISTER_RESET_PATCH)
	@rm -rf $(REGISTER_RESET)/bad && mkdir -p $(REGISTER_RESET)/bad/src
	@cp -r $(GRADE_SRC)/rtl $(REGISTER_RESET)/bad/src && patch -p1 -s -d $(REGISTER_RESET)/bad/src < $(REGISTER_RESET_PATCH)
	@$(call expect_fail,$(call register_reset_run,$(patsubst $(GRADE_SRC)/%,$(REGISTER_RESET)/bad/src/%,$(RTL_nlss_top)),$(REGISTER_RESET)/bad/sim),$(REGISTER_RESET)/bad/register_reset.log,register_reset,cand words of A1 B1 C1 differ)
endif

# a grade's rules that build on the release's, read once those are defined
ifneq ($(GRADE),)
include $(wildcard grades/$(GRADE).rules.mk)
endif
