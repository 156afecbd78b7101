# tool commands and the settings that go with them, for the root Makefile

THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# slow corner, three thresholds
VT_NAMES := RVT LVT SLVT
STDCELL_LIBS := $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
STDCELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# macros of each level
MACROS_nlss_diffusion := fakeram_256x64
MACROS_nlss_top := fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)

# cells that synthesis leaves alone: weak cells as the platform bars them, flops without a scan twin,
# falling-edge flops, latches, scan flops (placed by the swap) and every clock gate but ICGx1
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# leakage weight that holds SLVT under 35% of the cells
SLVT_LEAK_PRICE ?= 0.1
SYNTH_EFFORT ?= medium

export THREADS PLATFORM_DIR STDCELL_LIBS TECH_LEF STDCELL_LEFS DONT_USE SLVT_LEAK_PRICE SYNTH_EFFORT

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR,HINT_DIR,BLACKBOXES)
RESETS_nlss_diffusion := rst_n
RESETS_nlss_top := rst_n reg_rst_n
synthesize = RESETS="$(RESETS_$(1))" MACRO_LIBS="$(call macro_libs,$(1))" MACRO_LEFS="$(call macro_lefs,$(1))" BLACKBOXES="$(7)" \
  gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# a stage of the layout flow: $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# timing and pictures in OpenROAD itself
openroad_batch = openroad -threads $(THREADS) -no_splash -exit $(1)
openroad_gui = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -gui -exit $(1)

# equivalence of a placed level with its RTL, scan held off and the scan outputs taken off both sides:
# $(call equivalence,TOP,ODB,FILE_LIST,FOLDER,HINTS,CLOCKS); the checker refuses linked paths and inputs in
# its own folder, so it runs in the real folder with its inputs one below
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.tcl tools/eqcheck_netlist.tcl
equivalence = rm -rf $(4) && mkdir -p $(4)/in \
  && STAGE_IN=$(2) NETLIST_OUT=$(4)/in/net.v REMOVED_PORTS='scan_out*' MACRO_LIBS="$(call macro_libs,$(1))" \
    laypnr -threads $(THREADS) -no_splash -exit -log $(4)/netlist.log tools/eqcheck_netlist.tcl > /dev/null \
  && gatesyn ref --threads $(THREADS) --top $(1) $(foreach l,$(STDCELL_LIBS) $(call macro_libs,$(1)),--lib $(l)) \
    --remove-port scan_out -o $(4)/in/ref.v $$(cat $(3)) > $(4)/reference.log 2>&1 \
  && cp -r $(5) $(4)/in/hints \
  && cd $$(realpath $(4)) \
  && tclsh $(CURDIR)/tools/eqcheck_job.tcl job.yaml $(1) in/ref.v in/net.v in/hints "$(6)" "scan_en 0" \
    "$(STDCELL_LIBS) $(call macro_libs,$(1))" \
  && eqcheck --config job.yaml > run.log 2>&1

# four-state simulation, compiled and run at once, with plusargs among the sources. The run ends with a
# non-zero status on an error or a failed assertion: $(call four_state_sim,TOP,SOURCES,CELL_MODELS,FOLDER)
four_state_sim = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(4) --top $(1) $(2) \
  $(addprefix -v ,$(3))

# a netlist with the kit's cell models, their specify blocks left out, since the run has no delays
four_state_netlist_sim = $(call four_state_sim,$(1),$(2),$(3),$(4)) -nospecify

# a two-state netlist bench with its own C++ harness: $(call netlist_sim_build,TOP,SOURCES,CELL_MODELS,FOLDER,OPTIONS),
# then $(call netlist_sim,TOP,FOLDER,PLUSARGS)
netlist_sim_build = rm -rf $(4) && poppy verilate --cc --exe --build -j $(THREADS) --threads 1 --timing \
  --timescale 1ns/1ps -Wno-fatal --top-module $(1) --prefix V$(1) -Mdir $(4) $(5) $(2) $(addprefix -v ,$(3))
netlist_sim = $(2)/V$(1) +verilator+rand+reset+2 +verilator+seed+1 $(3)

# options of a bench that can write the activity of the nets of each level as SAIF; the kit's cell models
# stay out of the trace. Such a bench runs about five times slower even untraced.
activity_trace_options = --trace-saif --trace-underscore tools/activity_trace.vlt

# power and timing in OpenSTA alone, which needs no layout database
sta_batch = sta -threads $(THREADS) -no_splash -exit $(1)

# option of the router's hold repair that pads only the ends under the margin; without it the repair also keeps
# slack in hand at ends that meet the margin narrowly
HOLD_MISSED_ONLY := -hold_missed_only
