# ============================================================
# tools.mk  Tool commands, flags and libraries of the build
# ============================================================

# ------------------------------------------------------------
# Commands
# ------------------------------------------------------------
GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
VERILATOR ?= verilator
SIGNOFF   ?= signoff
PYTHON    ?= python3

THREADS   ?= 4

# Neutral names for the project's scripts and make rules outside this folder
PLACE_ROUTE     ?= $(LAYPNR)
NETLIST_SIM_ARGS := -nospecify

# ------------------------------------------------------------
# Kit libraries
# ------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Synthesis maps at SS with three Vt flavours. The macros' views come last,
# since the first library sets the units.
VT_FLAVOURS := LVT RVT SLVT

SS_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

MACRO_LIBS := \
  $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeram_256x64.lib \
  $(LIB_DIR)/fakeregfile_64x64.lib

# Barred are fractional drives, scan flops (layout inserts them), latches,
# and flops whose scan twin is missing
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* SDFL* DHL* DLL*

# Setup maps without RVT cells. At 1.0 ns they had it build faster adders,
# 1.2 points more utilization (59.1%) than at 1.111 ns and over its band,
# where LVT and SLVT let it keep most of the full adders.
DONT_USE_genet_setup := *_ASAP7_75t_R

SLVT_SHARE := 0.25

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# $(call synthesize,FOLDER,TOP,SDC,FILES,BLACKBOXES,RESETS,EXTRA_LIBS)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis of $(2) into $(1)"
	@$(GATESYN) tools/synth.tcl \
	  top        '$(2)' \
	  out        '$(1)' \
	  sdc        '$(3)' \
	  files      '$(4)' \
	  blackboxes '$(5)' \
	  resets     '$(6)' \
	  libs       '$(SS_CELL_LIBS) $(MACRO_LIBS) $(7)' \
	  dont_use   '$(DONT_USE) $(DONT_USE_$(2))' \
	  threads    '$(THREADS)' \
	  slvt_share '$(SLVT_SHARE)' \
	  > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|SLVT share" $(1)/synth.log
endef

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
# Both simulators build the bench with the macros' and the clock gate's models
VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
                   --x-initial unique --x-assign unique \
                   --output-groups $(THREADS) --output-split-cfuncs 1000
POPPY_FLAGS     := --threads 1 -Irtl

# $(call two_state_build,TOP,FILES,FOLDER)
define two_state_build
	mkdir -p $(3)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(3) -o $(1) $(2) > $(3)/build.log 2>&1 || { tail -40 $(3)/build.log; exit 1; }
	$(MAKE) -s -C $(3) -f V$(1).mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(3)/build.log 2>&1 || { tail -40 $(3)/build.log; exit 1; }
endef

# $(call four_state_run,TOP,FILES,PLUSARGS,LOG)
define four_state_run
	$(POPPY) sim $(POPPY_FLAGS) --top $(1) $(2) $(3) > $(4) 2>&1
endef

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
SIGNOFF_FLAGS ?= -j $(THREADS)

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------
# $(call reference,TOP,FILES,BLACKBOXES,REMOVED_PORTS,OUT)
define reference
	$(GATESYN) ref --top $(1) $(foreach lib,$(SS_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
	  --findings $(5).found -o $(5) $(2)
endef

# $(call equivalence_level,FOLDER,TOP,FILES,NETLIST,CLOCKS,RESET)
# The scan outputs leave both designs, and the run starts in the real folder
define equivalence_level
	rm -rf $(1)/eqcheck
	mkdir -p $(1)/eqcheck/in
	$(call reference,$(2),$(3),,scan_out,$(1)/eqcheck/in/ref.v)
	$(PYTHON) tools/drop_outputs.py $(4) $(1)/eqcheck/in/net.v scan_out
	cp -r $(1)/stages $(1)/eqcheck/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(5)|' -e 's|@RESET@|$(6)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SS_CELL_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
	  tools/eqcheck.job > $(1)/eqcheck/job.yaml
	cd $$(realpath $(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

comma := ,
space := $(subst ,, )
