include tools/tools.mk

BUILD := build
HASH := $(BUILD)/hash
DESIGNS := nlss_diffusion nlss_top
LAYOUT_DESIGNS := nlss_diffusion

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_nlss_diffusion ?= $(call design_files,nlss_diffusion)
RTL_nlss_top ?= $(call design_files,nlss_top)
BLACKBOXES_nlss_top := nlss_diffusion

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
  MACRO_LIBS="$(call macro_libs,$(1))" MACRO_LEFS="$(call macro_lefs,$(1))"
stage = $(call timed,$(stage_env) $(call layout,flow/lib/$(2).tcl,$(BUILD)/$(1)/logs/$(4).log) > /dev/null,$(4),$(1))
stage_inputs = $(call hash,flow/lib/libraries.tcl flow/lib/timing.tcl flow/lib/checks.tcl flow/lib/save.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc tools/tools.mk)

define layout_rules
.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/6_place.odb

$(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.def &: $(call stage_inputs,$(1)) \
    $(call hash,flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(BUILD)/$(1)/1_synth.v)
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
.PHONY: check-floorplan check-floorplan-nlss_diffusion check-gating-nlss_top
check-floorplan: check-floorplan-nlss_diffusion check-gating-nlss_top
check-floorplan-nlss_diffusion: $(BUILD)/nlss_diffusion/2_floorplan.def $(BUILD)/nlss_diffusion/6_place.def
	$(call check_env,nlss_diffusion,floorplan,2_floorplan) $(call openroad_batch,scripts/check_floorplan.tcl)
	$(call check_env,nlss_diffusion,placed,6_place) $(call openroad_batch,scripts/check_floorplan.tcl)
check-gating-nlss_top: $(BUILD)/nlss_top/1_synth.v $(BUILD)/nlss_diffusion/6_place.lef
	$(call check_env,nlss_top,netlist,,$(BUILD)/nlss_top/1_synth.v,$(BUILD)/nlss_diffusion/6_place.lef) \
	  $(call openroad_batch,scripts/check_floorplan.tcl)

# sign-off's early checks: constraints and taps on the placed partition, constraints on the top's netlist
.PHONY: early early-nlss_diffusion early-nlss_top
early: early-nlss_diffusion early-nlss_top
early-nlss_diffusion: $(BUILD)/nlss_diffusion/6_place.def
	signoff run signoff/nlss_diffusion.toml --early $<
early-nlss_top: $(BUILD)/nlss_top/1_synth.v
	signoff run signoff/nlss_top.toml --early $<

# picture of the placed partition, in eight colors to keep the file small
images: doc/images/nlss_diffusion_placed.png
doc/images/nlss_diffusion_placed.png: $(BUILD)/nlss_diffusion/6_place.def $(call hash,scripts/layout_image.tcl)
	DEF=$< IMAGE=$(CURDIR)/$(BUILD)/nlss_diffusion/placed.png RESOLUTION=0.25 MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" \
	  $(call openroad_gui,scripts/layout_image.tcl) > $(BUILD)/nlss_diffusion/logs/image.log 2>&1
	magick $(BUILD)/nlss_diffusion/placed.png -colors 8 -strip $@
