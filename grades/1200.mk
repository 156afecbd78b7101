# the 1.2 GHz grade: release 1.1's sources as the build copies and patches them, with the grade's own patches
# after release 1.1's, timed at 833.3 ps, laid out with the grade's settings and judged by its own configurations
BUILD := build/g1200
SDC_DIR := constraints/1200
LEVEL_nlss_diffusion := nlss_diffusion_1200
LEVEL_nlss_top := nlss_top_1200
LIMITS_nlss_diffusion := signoff/nlss_diffusion_1200.limits.toml
LIMITS_nlss_top := signoff/nlss_top_1200.limits.toml
GRADE_PERIODS := clk=0.8333 reg_clk=1.6666
IMAGE_TAG := _1200

# the grade's changes of the RTL, applied in name order after release 1.1's patch
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(sort $(wildcard grades/1200/*.patch))
RTL_nlss_diffusion = $(addprefix $(GRADE_SRC)/,$(call design_files,nlss_diffusion))
RTL_nlss_top = $(addprefix $(GRADE_SRC)/,$(call design_files,nlss_top))
BENCH_PERIOD_NS := $(patsubst clk=%,%,$(firstword $(GRADE_PERIODS)))
BENCH_FILES = $(addprefix $(GRADE_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/nlss_top.json'))['bench']['files']))"))

# layout settings of the grade, which each level's setup reads after its own
export GRADE_FLOW := flow/1200
export SDC_DIR

.PHONY: grade-src
grade-src: $(BUILD)/nlss_top.json $(BUILD)/nlss_diffusion.json
$(BUILD)/src.stamp: $(BUILD)/eco/nlss_top.json $(call hash,$(GRADE_PATCHES))
	@rm -rf $(GRADE_SRC) && cp -r $(ECO_SRC) $(GRADE_SRC)
	@for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	@touch $@
$(GRADE_SRC)/%: $(BUILD)/src.stamp ;
# the copy's files are kept once made, though only the stamp's rule names them
.PRECIOUS: $(GRADE_SRC)/%

# design descriptions with their paths into the copy and the grade's clocks
$(BUILD)/nlss_top.json: $(BUILD)/src.stamp $(call hash,scripts/design_copy.py grades/1200.mk)
	@$(PYTHON) scripts/design_copy.py --design $(GRADE_SRC)/designs/nlss_top.json --root $(GRADE_SRC) \
	  $(addprefix --period ,$(GRADE_PERIODS)) --sdc $(SDC_DIR)/nlss_top.func.sdc --out $@
$(BUILD)/nlss_diffusion.json: $(BUILD)/src.stamp $(call hash,scripts/design_copy.py designs/nlss_diffusion.json grades/1200.mk)
	@$(PYTHON) scripts/design_copy.py --design designs/nlss_diffusion.json --root $(GRADE_SRC) \
	  --period $(firstword $(GRADE_PERIODS)) --sdc $(SDC_DIR)/nlss_diffusion.func.sdc --out $@

# the grade's layout settings and shift constraints are inputs of every layout stage
grade_inputs = $(GRADE_FLOW)/$(1).tcl $(SDC_DIR)/$(1).shift.sdc

# sign-off reads the grade's design descriptions
signoff-nlss_diffusion early-nlss_diffusion signoff-nlss_top early-nlss_top: $(BUILD)/nlss_diffusion.json $(BUILD)/nlss_top.json
$(SIGNOFF_RUNS)/$(LEVEL_nlss_diffusion)/report.json: $(BUILD)/nlss_diffusion.json

# hand-off views and reports of the grade's levels, release 2.0's and release 2.1's recovered ones, without the
# release ECO levels of 1.1 and 1.2
HANDOFF_LEVELS := nlss_diffusion nlss_top nlss_diffusion_1200_eco nlss_top_1200_eco
HANDOFF_TOPS := nlss_top nlss_top_1200_eco
HANDOFF_REPORTS := reports reports-recovered
MODULE_nlss_diffusion_1200_eco := nlss_diffusion
MODULE_nlss_top_1200_eco := nlss_top
BLOCK_LEFS_nlss_top_1200_eco := $(BUILD)/nlss_top_1200_eco/nlss_diffusion.lef
ABSTRACT_nlss_diffusion_1200_eco := $(BUILD)/nlss_top_1200_eco/nlss_diffusion.lef
ABSTRACT_nlss_top_1200_eco := $(BUILD)/nlss_top_1200_eco/final.lef
LAYOUT_LEFS_nlss_diffusion_1200_eco = $(LAYOUT_LEFS_nlss_diffusion)
LAYOUT_LEFS_nlss_top_1200_eco = $(STDCELL_LEFS) $(call macro_lefs,nlss_top) $(BLOCK_LEFS_nlss_top_1200_eco)
TOP_METAL_nlss_diffusion_1200_eco := 6
TOP_METAL_nlss_top_1200_eco := 9
SCAN_HANDOFF_nlss_diffusion_1200_eco := $(BUILD)/nlss_diffusion_1200_eco/handoff.v
SCAN_HANDOFF_nlss_top_1200_eco := $(BUILD)/nlss_top_1200_eco/handoff.v $(BUILD)/nlss_diffusion_1200_eco/handoff.v
SCAN_CHAINS_nlss_diffusion_1200_eco = $(SCAN_CHAINS_nlss_diffusion)
SCAN_CHAINS_nlss_top_1200_eco = $(SCAN_CHAINS_nlss_top)
MACROS_nlss_diffusion_1200_eco := $(MACROS_nlss_diffusion)
MACROS_nlss_top_1200_eco := $(MACROS_nlss_top)
PARTITION_OF_nlss_top_1200_eco := $(BUILD)/nlss_diffusion_1200_eco
PARTITION_OF_$(BUILD)/nlss_top_1200_eco := $(BUILD)/nlss_diffusion_1200_eco
HANDOFF_PARTITION_OF_nlss_top_1200_eco := nlss_diffusion_1200_eco

