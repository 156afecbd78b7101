# release 2.1: power and area recovered by ECO on release 2.0's routed levels. Cells on paths with setup slack
# move to a higher threshold of the same footprint, then the hold buffer trees that no corner or mode needs
# are taken out and their nets routed again; RTL, netlist, floorplan, pins and clock trees stay as built
REC_PART := $(BUILD)/nlss_diffusion_1200_eco
REC_TOP := $(BUILD)/nlss_top_1200_eco
include grades/1200.aims.mk
REC_FOLDER_nlss_diffusion := $(REC_PART)
REC_FOLDER_nlss_top := $(REC_TOP)
REC_START_nlss_diffusion := $(PARTITION)
REC_START_nlss_top := $(TOP)
rec_block_libs_nlss_diffusion =
rec_block_libs_nlss_top = $(REC_PART)/final_$(1).lib
rec_corner_libs = $(subst _SS_,_$(corner_code_$(2))_,$(STDCELL_LIBS)) $(call macro_libs,$(1)) $(call rec_block_libs_$(1),$(2))
rec_env = DESIGN=$(1) FLOW_DIR=flow REPORTS=$(REC_FOLDER_$(1))/reports SDC=$(SDC_DIR)/$(1).func.sdc \
  MACRO_LIBS="$(call macro_libs,$(1)) $(call rec_block_libs_$(1),slow)" MACRO_LEFS="$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))" \
  FAST_MACRO_LIBS="$(call macro_libs,$(1)) $(call rec_block_libs_$(1),fast)"
rec_inputs = $(call stage_inputs,$(1)) $(call hash,flow/lib/corners.tcl $(call rec_block_libs_$(1),slow) $(call rec_block_libs_$(1),fast))

define recovery_rules
.PHONY: recover-$(1)
recover-$(1): $(REC_FOLDER_$(1))/final.odb

$(REC_FOLDER_$(1))/1_threshold.odb $(REC_FOLDER_$(1))/1_threshold.def &: $(call rec_inputs,$(1)) \
    $(call hash,flow/lib/eco_threshold.tcl $(REC_START_$(1))/final.odb $(REC_START_$(1))/final.spef grades/1200.aims.mk)
	@mkdir -p $(REC_FOLDER_$(1))/logs $(REC_FOLDER_$(1))/reports
	@$$(call timed,$$(call rec_env,$(1)) STAGE_IN=$(REC_START_$(1))/final.odb SPEF=$(REC_START_$(1))/final.spef \
	  STAGE_OUT=$(REC_FOLDER_$(1))/1_threshold SETUP_AIM=$(REC_SETUP_AIM_$(1)) \
	  $$(call layout,flow/lib/eco_threshold.tcl,$(REC_FOLDER_$(1))/logs/1_threshold.log) > /dev/null,1_threshold,$(notdir $(REC_FOLDER_$(1))))

# the hold stages check on the swapped database with the start's wires, which the swaps leave as they are
$(REC_FOLDER_$(1))/hold_stages/buffers.csv: $(call hash,scripts/hold_stages.tcl scripts/hold_stage_names.tcl \
    $(REC_FOLDER_$(1))/1_threshold.odb $(REC_START_$(1))/final.spef $(foreach corner,$(CORNERS),$(call rec_block_libs_$(1),$(corner))))
	@mkdir -p $(REC_FOLDER_$(1))/hold_stages
	@for pair in $(STAGES_$(1)); do \
	  DESIGN=$(1) DB=$(REC_START_$(1))/$$$${pair#*=}.odb OUT=$(REC_FOLDER_$(1))/hold_stages/$$$${pair%%=*}.tsv \
	    $$(call layout,scripts/hold_stage_names.tcl,$(REC_FOLDER_$(1))/hold_stages/$$$${pair%%=*}.log) > /dev/null || exit 1; done
	@$$(call timed,DESIGN=$(1) FLOW_DIR=flow DB=$(REC_FOLDER_$(1))/1_threshold.odb SPEF=$(REC_START_$(1))/final.spef \
	  SDC=$(SDC_DIR)/$(1).func.sdc SHIFT_SDC=$(SDC_DIR)/$(1).shift.sdc \
	  $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIBS="$(call rec_corner_libs,$(1),$(corner))") \
	  STAGES="$(foreach pair,$(STAGES_$(1)),$(firstword $(subst =, ,$(pair))) $(REC_FOLDER_$(1))/hold_stages/$(firstword $(subst =, ,$(pair))).tsv)" \
	  OUT=$$@ WORK=$(REC_FOLDER_$(1))/hold_stages \
	  $$(call layout,scripts/hold_stages.tcl,$(REC_FOLDER_$(1))/hold_stages/hold_stages.log) > $(REC_FOLDER_$(1))/hold_stages/run.log,hold_candidates,$(notdir $(REC_FOLDER_$(1))))

# the removal, tried again with the trees that fell under their aim kept, up to REC_TRIES times
$(REC_FOLDER_$(1))/2_hold.odb $(REC_FOLDER_$(1))/2_hold.def $(REC_FOLDER_$(1))/2_hold.spef &: THREADS := $(ROUTE_THREADS)
$(REC_FOLDER_$(1))/2_hold.odb $(REC_FOLDER_$(1))/2_hold.def $(REC_FOLDER_$(1))/2_hold.spef &: $(call rec_inputs,$(1)) \
    $(call hash,flow/lib/eco_hold.tcl $(REC_FOLDER_$(1))/1_threshold.odb $(REC_START_$(1))/final.spef \
    $(REC_FOLDER_$(1))/hold_stages/buffers.csv grades/1200.aims.mk)
	@rm -f $(REC_FOLDER_$(1))/2_hold.kept $(REC_FOLDER_$(1))/logs/2_hold_*.log
	@for try in $$$$(seq $(REC_TRIES)); do \
	  $$(call rec_env,$(1)) STAGE_IN=$(REC_FOLDER_$(1))/1_threshold.odb SPEF=$(REC_START_$(1))/final.spef \
	    STAGE_OUT=$(REC_FOLDER_$(1))/2_hold CANDIDATES=$(REC_FOLDER_$(1))/hold_stages/buffers.csv \
	    KEEP=$(REC_FOLDER_$(1))/2_hold.kept HOLD_AIM=$(REC_HOLD_AIM_$(1)) PORT_HOLD_AIM=$(REC_PORT_HOLD_AIM_$(1)) \
	    CROSSING_HOLD_AIM=$(REC_CROSSING_HOLD_AIM_$(1)) \
	    ESTIMATE_GUARD=$(REC_ESTIMATE_GUARD) \
	    $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIBS="$(call rec_corner_libs,$(1),$(corner))") \
	    $$(call layout,flow/lib/eco_hold.tcl,$(REC_FOLDER_$(1))/logs/2_hold_$$$$try.log) > /dev/null && exit 0; \
	  test -s $(REC_FOLDER_$(1))/2_hold.refused || exit 1; \
	  cat $(REC_FOLDER_$(1))/2_hold.refused >> $(REC_FOLDER_$(1))/2_hold.kept; echo >> $(REC_FOLDER_$(1))/2_hold.kept; \
	  echo "hold: try $$$$try refused $$$$(wc -w < $(REC_FOLDER_$(1))/2_hold.refused) trees, kept for the next"; \
	done; exit 1

$(REC_FOLDER_$(1))/final.odb $(REC_FOLDER_$(1))/final.def $(REC_FOLDER_$(1))/final.v $(REC_FOLDER_$(1))/final.lef \
    $(REC_FOLDER_$(1))/final.spef &: $(call rec_inputs,$(1)) $(call hash,flow/lib/finish.tcl $(REC_FOLDER_$(1))/2_hold.odb)
	@$$(call timed,$$(call rec_env,$(1)) STAGE_IN=$(REC_FOLDER_$(1))/2_hold.odb STAGE_OUT=$(REC_FOLDER_$(1))/final \
	  $$(call layout,flow/lib/finish.tcl,$(REC_FOLDER_$(1))/logs/final.log) > /dev/null,final,$(notdir $(REC_FOLDER_$(1))))
endef
$(foreach level,nlss_diffusion nlss_top,$(eval $(call recovery_rules,$(level))))

# the recovered partition's stream, timing views and abstract, made as release 2.0's
$(REC_PART)/final.gds: $(call hash,flow/lib/stream_gds.py $(REC_PART)/final.def)
	@$(call timed,DEF=$(REC_PART)/final.def GDS_OUT=$@ TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_diffusion)" CELL_GDS="$(KIT_GDS)" EMPTY_CELLS="$(MACROS_nlss_diffusion)" \
	  $(PYTHON) flow/lib/stream_gds.py > $(REC_PART)/logs/stream.log 2>&1,stream,$(notdir $(REC_PART)))
define rec_part_view_rules
$(REC_PART)/final_$(1).lib: $(call hash,flow/lib/block_model.tcl flow/lib/libraries.tcl $(REC_PART)/final.odb \
    $(REC_PART)/final.spef $(PARTITION)/model.sdc tools/tools.mk)
	@$$(call timed,DESIGN=nlss_diffusion CORNER=$(1) FLOW_DIR=flow SDC=$(PARTITION)/model.sdc STAGE_IN=$(REC_PART)/final.odb \
	  SPEF=$(REC_PART)/final.spef MODEL_OUT=$$@ MACRO_LIBS="$$(call macro_libs,nlss_diffusion)" \
	  STDCELL_LIBS="$$(subst _SS_,_$(corner_code_$(1))_,$$(STDCELL_LIBS))" \
	  $$(call layout,flow/lib/block_model.tcl,$(REC_PART)/logs/final_model_$(1).log) > /dev/null,final_model_$(1),$(notdir $(REC_PART)))
endef
$(foreach corner,$(CORNERS),$(eval $(call rec_part_view_rules,$(corner))))
$(REC_TOP)/nlss_diffusion.lef: $(call hash,flow/nlss_top/abstract.tcl flow/nlss_top/abstract_pins.py $(LAYOUT_HOOKS) \
    $(REC_PART)/final.odb tools/tools.mk)
	@mkdir -p $(REC_TOP)/logs
	@STAGE_IN=$(REC_PART)/final.odb LEF_OUT=$(REC_TOP)/nlss_diffusion.written.lef \
	  $(call layout,flow/nlss_top/abstract.tcl,$(REC_TOP)/logs/abstract.log) > /dev/null
	@$(PYTHON) flow/nlss_top/abstract_pins.py $(REC_TOP)/nlss_diffusion.written.lef $@ >> $(REC_TOP)/logs/abstract.log
.PHONY: views-recovered
views-recovered: $(REC_TOP)/nlss_diffusion.lef $(foreach corner,$(CORNERS),$(REC_PART)/final_$(corner).lib)

# the recovered top's stream with the recovered partition's
$(REC_TOP)/final.gds: $(call hash,flow/lib/stream_gds.py flow/nlss_top/merge_gds.py $(REC_TOP)/final.def $(REC_PART)/final.gds \
    $(REC_TOP)/nlss_diffusion.lef)
	@$(call timed,DEF=$(REC_TOP)/final.def GDS_OUT=$(REC_TOP)/cells.gds TECH_LEF=$(TECH_LEF) LAYER_TECH=$(LAYER_MAP) \
	  LEFS="$(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(REC_TOP)/nlss_diffusion.lef" CELL_GDS="$(KIT_GDS)" \
	  EMPTY_CELLS="$(MACROS_nlss_top) $(BLACKBOXES_nlss_top)" $(PYTHON) flow/lib/stream_gds.py > $(REC_TOP)/logs/stream.log 2>&1 \
	  && GDS_IN=$(REC_TOP)/cells.gds GDS_OUT=$@ BLOCK_GDS="$(REC_PART)/final.gds" \
	  $(PYTHON) flow/nlss_top/merge_gds.py >> $(REC_TOP)/logs/stream.log 2>&1,stream,$(notdir $(REC_TOP)))
.PHONY: recovered
recovered: $(REC_PART)/final.gds views-recovered $(REC_TOP)/final.odb $(REC_TOP)/final.gds

# own checks of release 2.1 on the recovered layouts, each in folders of its own: the placement targets, scan
# shift through both levels, thresholds, flat timing and skew at three corners from the whole runs' netlists
# and wires, power of the three runs, the combined drop, the clock net of row S3 and the hold buffers by stage
rec_layout = LAYOUT_nlss_top=$(REC_TOP) LAYOUT_nlss_diffusion=$(REC_PART) CHECK_STAGE=final
REC_CHECKS := $(BUILD)/checks_recovered
.PHONY: check-recovered check-floorplan-recovered check-scan-recovered check-vt-recovered check-flat-recovered \
  check-power-recovered check-ir-recovered check-clock-net-recovered hold-stages-recovered
check-recovered: check-floorplan-recovered check-scan-recovered check-vt-recovered check-clock-net-recovered \
  hold-stages-recovered check-flat-recovered check-power-recovered check-ir-recovered
check-floorplan-recovered: $(REC_PART)/final.def $(REC_TOP)/final.def $(REC_TOP)/nlss_diffusion.lef
	LEVEL=nlss_diffusion STAGE=placed DEF=$(REC_PART)/final.def MACRO_LIBS="$(call macro_libs,nlss_diffusion)" \
	  MACRO_LEFS="$(call macro_lefs,nlss_diffusion)" $(call openroad_batch,scripts/check_floorplan.tcl)
	LEVEL=nlss_top STAGE=placed DEF=$(REC_TOP)/final.def MACRO_LIBS="$(call macro_libs,nlss_top)" \
	  MACRO_LEFS="$(call macro_lefs,nlss_top) $(REC_TOP)/nlss_diffusion.lef" $(call openroad_batch,scripts/check_floorplan.tcl)
check-scan-recovered: $(REC_TOP)/final.v $(REC_PART)/final.v
	@$(MAKE) --no-print-directory $(rec_layout) CHECKS=$(REC_CHECKS) check-scan-nlss_diffusion check-scan-nlss_top
check-vt-recovered: $(REC_TOP)/final.v $(REC_PART)/final.v
	@$(MAKE) --no-print-directory $(rec_layout) check-vt-nlss_diffusion check-vt-nlss_top
check-flat-recovered:
	@$(MAKE) --no-print-directory FLAT=$(BUILD)/flat_recovered FLAT_TOP_RUN=nlss_top_1200_eco \
	  FLAT_PARTITION_RUN=nlss_diffusion_1200_eco FLAT_CORNERS="slow typical fast" check-flat-timing check-flat-skew
check-power-recovered: $(REC_TOP)/final.v $(REC_PART)/final.v
	@$(MAKE) --no-print-directory $(rec_layout) POWER=$(BUILD)/power_recovered check-power
check-ir-recovered:
	@$(MAKE) --no-print-directory IR=$(BUILD)/ir_recovered IR_TOP=$(REC_TOP) IR_PARTITION=$(REC_PART) \
	  IR_BLOCK_LEFS=$(REC_TOP)/nlss_diffusion.lef IR_POWER=$(BUILD)/power_recovered check-ir
check-clock-net-recovered: $(REC_TOP)/final.odb $(REC_TOP)/final.spef $(REC_PART)/final_typical.lib
	@mkdir -p $(REC_CHECKS)/clock_net
	@$(call verdict,$(call clock_net,$(REC_TOP),$(CLOCK_SLEW_LIMIT_PS),$(REC_CHECKS)/clock_net/layout.log),$(REC_CHECKS)/clock_net/clock_net.log,clock net $(CLOCK_NET_REGISTERS))

# hold buffers by stage through release 2.0's stage databases and the recovery's two
REC_STAGES_nlss_diffusion := $(foreach pair,$(STAGES_nlss_diffusion),$(pair)@$(PARTITION)) threshold=1_threshold@$(REC_PART) \
  removal=2_hold@$(REC_PART)
REC_STAGES_nlss_top := $(foreach pair,$(STAGES_nlss_top),$(pair)@$(TOP)) threshold=1_threshold@$(REC_TOP) removal=2_hold@$(REC_TOP)
rec_stage_name = $(firstword $(subst =, ,$(1)))
rec_stage_db = $(word 2,$(subst @, ,$(1)))/$(firstword $(subst @, ,$(word 2,$(subst =, ,$(1))))).odb
define rec_hold_stages_rules
hold-stages-recovered-$(1): $(REC_FOLDER_$(1))/final.odb $(REC_FOLDER_$(1))/final.spef
	@mkdir -p $(REC_CHECKS)/hold_stages/$(1)
	@$$(call verdict,$(foreach pair,$(REC_STAGES_$(1)),DESIGN=$(1) DB=$(call rec_stage_db,$(pair)) \
	  OUT=$(REC_CHECKS)/hold_stages/$(1)/$(call rec_stage_name,$(pair)).tsv \
	  $$(call layout,scripts/hold_stage_names.tcl,$(REC_CHECKS)/hold_stages/$(1)/$(call rec_stage_name,$(pair)).log) &&) \
	  DESIGN=$(1) FLOW_DIR=flow DB=$(REC_FOLDER_$(1))/final.odb SPEF=$(REC_FOLDER_$(1))/final.spef SDC=$(SDC_DIR)/$(1).func.sdc \
	  SHIFT_SDC=$(SDC_DIR)/$(1).shift.sdc \
	  $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIBS="$(call rec_corner_libs,$(1),$(corner))") \
	  STAGES="$(foreach pair,$(REC_STAGES_$(1)),$(call rec_stage_name,$(pair)) $(REC_CHECKS)/hold_stages/$(1)/$(call rec_stage_name,$(pair)).tsv)" \
	  OUT=$(REC_CHECKS)/hold_stages/$(1)/buffers.csv WORK=$(REC_CHECKS)/hold_stages/$(1) \
	  $$(call layout,scripts/hold_stages.tcl,$(REC_CHECKS)/hold_stages/$(1)/hold_stages.log),$(REC_CHECKS)/hold_stages/$(1)/run.log,hold stages $(1)); \
	  status=$$$$?; sed -n '/^scene /,$$$$p' $(REC_CHECKS)/hold_stages/$(1)/run.log | grep -v '^PASS \|^FAIL '; exit $$$$status
endef
$(foreach level,nlss_diffusion nlss_top,$(eval $(call rec_hold_stages_rules,$(level))))
hold-stages-recovered: hold-stages-recovered-nlss_diffusion hold-stages-recovered-nlss_top

# timing views of the recovered top for the hand-off, made as release 2.0's, and the reports of release 2.1 from
# its own power runs and combined drop
$(foreach corner,$(CORNERS),$(eval $(call top_view_rules,$(corner),$(REC_TOP))))
.PHONY: reports-recovered
reports-recovered: $(HANDOFF)/manifest.txt
	@$(MAKE) --no-print-directory REPORTS=$(HANDOFF)/reports_recovered REPORTS_WORK=$(BUILD)/reports_recovered \
	  REPORTS_POWER=$(BUILD)/power_recovered IR=$(BUILD)/ir_recovered reports

# the whole runs of release 2.1's levels; the top's check of levels reads the recovered partition's run
.PHONY: signoff-nlss_diffusion_1200_eco signoff-nlss_top_1200_eco
signoff-nlss_diffusion_1200_eco: $(REC_PART)/final.def $(REC_PART)/final.gds views-recovered
	signoff run signoff/nlss_diffusion_1200_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
$(SIGNOFF_RUNS)/nlss_diffusion_1200_eco/report.json: $(REC_PART)/final.def $(REC_PART)/final.gds \
    $(foreach corner,$(CORNERS),$(REC_PART)/final_$(corner).lib)
	signoff run signoff/nlss_diffusion_1200_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || test -f $@
signoff-nlss_top_1200_eco: $(REC_TOP)/final.def $(REC_TOP)/final.gds views-recovered $(BUMPS_nlss_top) \
    $(SIGNOFF_RUNS)/nlss_diffusion_1200_eco/report.json
	signoff run signoff/nlss_top_1200_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# sign-off's early checks on the recovered levels, the top's with the recovered partition's views
.PHONY: early-nlss_diffusion_1200_eco early-nlss_top_1200_eco
early-nlss_diffusion_1200_eco: $(REC_PART)/final.def
	signoff run signoff/nlss_diffusion_1200_eco.toml --early $<
early-nlss_top_1200_eco: $(REC_TOP)/final.def views-recovered $(BUMPS_nlss_top)
	signoff run signoff/nlss_top_1200_eco.toml --early $<

# release 2.1's cell power by class, from its own power runs and final databases
.PHONY: power-breakdown-recovered
power-breakdown-recovered:
	@$(MAKE) --no-print-directory BREAKDOWN=$(BUILD)/power_breakdown_recovered BREAKDOWN_POWER=$(BUILD)/power_recovered \
	  BREAKDOWN_DB_nlss_diffusion=$(REC_PART)/final.odb BREAKDOWN_DB_nlss_top=$(REC_TOP)/final.odb power-breakdown
