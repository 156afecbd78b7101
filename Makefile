include tools/tools.mk

BUILD := build
HASH := $(BUILD)/hash
DESIGNS := nlss_diffusion nlss_top
LAYOUT_DESIGNS := nlss_diffusion nlss_top

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_nlss_diffusion ?= $(call design_files,nlss_diffusion)
RTL_nlss_top ?= $(call design_files,nlss_top)
BLACKBOXES_nlss_top := nlss_diffusion

# the top places the partition by its placed abstract and times it through its slow-corner model
BLOCK_LEFS_nlss_top := $(BUILD)/nlss_diffusion/6_place.lef
BLOCK_LIBS_nlss_top := $(BUILD)/nlss_diffusion/6_place_slow.lib

.PHONY: all synth place images FORCE
.DELETE_ON_ERROR:
all: place synth equivalence-nlss_diffusion check-floorplan early
synth: $(addprefix synth-,$(DESIGNS))
place: $(addprefix place-,$(LAYOUT_DESIGNS))

# a stamp whose date moves only when the content of its file changes, so that a stage is
# redone for a new input and not for a new date
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
hash = $(patsubst %,$(HASH)/%.sha,$(1))

# the list of sources, stamped the same way
$(BUILD)/%/1_synth.files: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# elapsed time of each step
timed = start=$$(date +%s); $(1); status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s" >> $(CURDIR)/$(BUILD)/$(3)/times.txt; exit $$status

define synthesis_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.files $(call hash,$(RTL_$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk)
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/hints
	@$$(call timed,$$(call synthesize,$(1),$$<,constraints/$(1).func.sdc,$$@,$(BUILD)/$(1)/reports,$(BUILD)/$(1)/hints,$(BLACKBOXES_$(1))) > $(BUILD)/$(1)/logs/1_synth.log 2>&1,1_synth,$(1))
endef
$(foreach design,$(DESIGNS),$(eval $(call synthesis_rules,$(design))))

# layout stages: $(call stage,DESIGN,SCRIPT,INPUT,OUTPUT)
stage_env = DESIGN=$(1) FLOW_DIR=flow REPORTS=$(BUILD)/$(1)/reports SDC=constraints/$(1).func.sdc \
  NETLIST=$(BUILD)/$(1)/1_synth.v STAGE_IN=$(BUILD)/$(1)/$(3).odb STAGE_OUT=$(BUILD)/$(1)/$(4) \
  MACRO_LIBS="$(call macro_libs,$(1)) $(BLOCK_LIBS_$(1))" MACRO_LEFS="$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))"
stage = $(call timed,$(stage_env) $(call layout,flow/lib/$(2).tcl,$(BUILD)/$(1)/logs/$(4).log) > /dev/null,$(4),$(1))
stage_inputs = $(call hash,flow/lib/libraries.tcl flow/lib/timing.tcl flow/lib/checks.tcl flow/lib/save.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc tools/tools.mk $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)))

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
$(BUILD)/nlss_diffusion/model.sdc: $(call hash,constraints/nlss_diffusion.func.sdc)
	grep -v set_driving_cell constraints/nlss_diffusion.func.sdc > $@
define view_rules
$(BUILD)/nlss_diffusion/6_place_$(1).lib: $(call hash,flow/lib/timing_model.tcl flow/lib/libraries.tcl \
    $(BUILD)/nlss_diffusion/6_place.odb $(BUILD)/nlss_diffusion/model.sdc tools/tools.mk)
	@$$(call timed,DESIGN=nlss_diffusion CORNER=$(1) FLOW_DIR=flow SDC=$(BUILD)/nlss_diffusion/model.sdc \
	  STAGE_IN=$(BUILD)/nlss_diffusion/6_place.odb MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_diffusion)" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/timing_model.tcl,$(BUILD)/nlss_diffusion/logs/model_$(1).log) > /dev/null,model_$(1),nlss_diffusion)
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(corner))))

# feed points of the top's grid at the bump array, for the sign-off configuration
.PHONY: bumps-nlss_top
bumps-nlss_top: signoff/nlss_top.bumps.toml
signoff/nlss_top.bumps.toml: $(call hash,flow/nlss_top/bumps.tcl flow/nlss_top/setup.tcl $(BUILD)/nlss_top/2_floorplan.odb)
	DESIGN=nlss_top FLOW_DIR=flow STAGE_IN=$(BUILD)/nlss_top/2_floorplan.odb BUMPS_OUT=$@ \
	  $(call layout,flow/nlss_top/bumps.tcl,$(BUILD)/nlss_top/logs/bumps.log) > /dev/null

# the top's strip macros routed once: the placed top as it stands, and a trial with one line buffer
# turned on its side (review row R2); each ends with the router's markers near every strip macro
TRIALS := $(BUILD)/flow_top
trial_stage = DESIGN=nlss_top FLOW_DIR=flow REPORTS=$(TRIALS)/$(1)/reports SDC=constraints/nlss_top.func.sdc \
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

# sign-off's early checks: constraints and taps on each placed level, the top with the placed partition's views
.PHONY: early early-nlss_diffusion early-nlss_top
early: early-nlss_diffusion early-nlss_top
early-nlss_diffusion: $(BUILD)/nlss_diffusion/6_place.def
	signoff run signoff/nlss_diffusion.toml --early $<
early-nlss_top: $(BUILD)/nlss_top/6_place.def views-nlss_diffusion signoff/nlss_top.bumps.toml
	signoff run signoff/nlss_top.toml --early $< -D partition=6_place

# pictures of the placed levels, in eight colors to keep the files small
images: doc/images/nlss_diffusion_placed.png doc/images/nlss_top_placed.png
doc/images/nlss_diffusion_placed.png: $(BUILD)/nlss_diffusion/6_place.def $(call hash,scripts/layout_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(BUILD)/nlss_diffusion/placed.png RESOLUTION=0.25 MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" \
	  $(call openroad_gui,scripts/layout_image.tcl) > $(BUILD)/nlss_diffusion/logs/image.log 2>&1
	magick $(BUILD)/nlss_diffusion/placed.png -colors 8 -strip $@
doc/images/nlss_top_placed.png: $(BUILD)/nlss_top/6_place.def $(BLOCK_LEFS_nlss_top) $(call hash,scripts/layout_image.tcl)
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
NETLIST_nlss_diffusion ?= $(BUILD)/nlss_diffusion/$(CHECK_STAGE).v
NETLIST_nlss_top ?= $(BUILD)/nlss_top/$(CHECK_STAGE).v
SLVT_LIMIT := 0.35
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_64x64.v

# the kit models its cells at one threshold, so the other two are the same models under their own names
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
RTL_CELL_MODELS := $(filter $(CELL_MODELS)/asap7sc7p5t_SEQ_%,$(RVT_MODELS))
netlist_cell_models = $(RVT_MODELS) $(wildcard $(CHECKS)/cells/*.v) $(CELL_MODELS)/empty.v
$(CHECKS)/cells/stamp: $(RVT_MODELS)
	@mkdir -p $(@D)
	@for model in $(RVT_MODELS); do for threshold in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${threshold}VT_/"); \
	done; done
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

# the landing gate: function checks of sign-off, both levels placed, the own checks and the early runs
.PHONY: ci
ci:
	scripts/check_all.sh
