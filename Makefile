# ============================================================
# Makefile  Build, checks and sign-off of Genet-BIN
# ============================================================

BUILD_ROOT ?= build

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
include flow/eco_bench.mk
include flow/handoff.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-slice synth-setup synth-top bench bench-two-state bench-four-state bench-depth4 bench-probe bench-fabric-reset model
.PHONY: signoff-early signoff-bench signoff-mutants signoff-run equivalence-slice mutant-proofs ci

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
# Each level's files come from its design description, which sign-off reads too
json_list  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
json_value = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)"))$(2))')

SLICE_FILES := $(call json_list,designs/genet_slice.json,["files"])
SETUP_FILES := $(call json_list,designs/genet_setup.json,["files"])
TOP_FILES   := $(call json_list,design.json,["files"])
BENCH_FILES := $(call json_list,design.json,["bench"]["files"])
BENCH_RUNS  := $(call json_list,design.json,["bench"]["plusargs"])
BENCH_TOP   := $(call json_value,design.json,["bench"]["top"])
MACRO_MODELS := $(wildcard rtl/macros/*.v) tb/cells/icg_model.sv

# The top reads each partition's final SS view, else the view of its placement
PARTITIONS     := genet_setup genet_slice
PARTITION_LIBS := $(foreach level,setup slice,$(firstword $(wildcard \
                    $(BUILD_ROOT)/$(level)/views/genet_$(level)_ss.lib $(BUILD_ROOT)/$(level)/genet_$(level)_ss.lib)))

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
synth: synth-slice synth-setup synth-top

synth-slice: $(BUILD_ROOT)/slice/synth.v
synth-setup: $(BUILD_ROOT)/setup/synth.v
synth-top:   $(BUILD_ROOT)/top/synth.v

$(BUILD_ROOT)/slice/synth.v: $(SLICE_FILES) constraints/genet_slice.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(@D),genet_slice,constraints/genet_slice.sdc,$(SLICE_FILES),,rst_n,)

$(BUILD_ROOT)/setup/synth.v: $(SETUP_FILES) constraints/genet_setup.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(@D),genet_setup,constraints/genet_setup.sdc,$(SETUP_FILES),,rst_n,)

# The partitions stay black boxes, timed by their views once layout has written them
$(BUILD_ROOT)/top/synth.v: $(TOP_FILES) $(PARTITION_LIBS) constraints/genet_bin.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(@D),genet_bin,constraints/genet_bin.sdc,$(TOP_FILES),$(PARTITIONS),rst_core_n rst_fabric_n,$(PARTITION_LIBS))

# ------------------------------------------------------------
# Bench
# ------------------------------------------------------------
# Each run passes when its last line is BENCH PASS, as sign-off reads it
PERIOD_ARG := +period_ns=1.0

bench: bench-two-state bench-four-state bench-probe bench-fabric-reset

bench-two-state:
	$(call two_state_build,$(BENCH_TOP),$(TOP_FILES) $(MACRO_MODELS) $(BENCH_FILES),$(BUILD_ROOT)/bench/two-state)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BUILD_ROOT)/bench/two-state/$${run#+test=}.log; \
	  timeout 300 $(BUILD_ROOT)/bench/two-state/$(BENCH_TOP) $$run $(PERIOD_ARG) > $$log 2>&1; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "two-state $$run: pass"; else echo "two-state $$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

# The port bench again with checkers inside the design: the crossings' hold
# registers, every macro enable, every memory clock and the divider's clock
# gates. Sign-off's mutant runs flatten the RTL, so this bench runs here and
# in CI, not under the sign-off command.
PROBE_FILES := $(BENCH_FILES) tb/genet_bin_tb_crossing_check.sv tb/genet_bin_tb_slice_access_check.sv \
               tb/genet_bin_tb_queue_access_check.sv tb/genet_bin_tb_divider_gate_check.sv \
               tb/genet_bin_tb_memory_gate_check.sv tb/genet_bin_probe_tb.sv
PROBE_RUNS  := workload reset_both ahb_errors ratio

bench-probe:
	$(call two_state_build,genet_bin_probe_tb,$(TOP_FILES) $(MACRO_MODELS) $(PROBE_FILES),$(BUILD_ROOT)/bench/probe)
	@failed=0; for run in $(PROBE_RUNS); do \
	  log=$(BUILD_ROOT)/bench/probe/$$run.log; \
	  timeout 300 $(BUILD_ROOT)/bench/probe/genet_bin_probe_tb +test=$$run $(PERIOD_ARG) > $$log 2>&1; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "probe +test=$$run: pass"; else echo "probe +test=$$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

# Register access in the first cycles after a fabric reset, at four clock
# ratios, through the ports alone; three seeds in the two-state simulator
# and one in the four-state simulator
FABRIC_RESET_TB  := tb/genet_bin_fabric_reset_tb.sv
FABRIC_RESET_DIR := $(BUILD_ROOT)/bench/fabric_reset

bench-fabric-reset:
	$(call two_state_build,genet_bin_fabric_reset_tb,$(TOP_FILES) $(MACRO_MODELS) $(FABRIC_RESET_TB),$(FABRIC_RESET_DIR))
	@failed=0; for seed in 1 2 3; do \
	  log=$(FABRIC_RESET_DIR)/seed$$seed.log; \
	  timeout 300 $(FABRIC_RESET_DIR)/genet_bin_fabric_reset_tb +seed=$$seed > $$log 2>&1; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then echo "fabric reset two-state +seed=$$seed: pass"; \
	  else grep "^ERROR" $$log | head -n 3; echo "fabric reset two-state +seed=$$seed: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	log=$(FABRIC_RESET_DIR)/four_state.log; \
	$(call four_state_run,genet_bin_fabric_reset_tb,$(TOP_FILES) $(MACRO_MODELS) $(FABRIC_RESET_TB),+seed=1,$$log); \
	if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then echo "fabric reset four-state +seed=1: pass"; \
	else grep "^ERROR" $$log | head -n 3; echo "fabric reset four-state +seed=1: FAIL"; failed=$$((failed + 1)); fi; \
	exit $$failed

# The throughput figures at the planned record queue depth of 4, from a copy
# of the RTL with only the package's depth changed
DEPTH4_DIR := $(BUILD_ROOT)/bench/depth4

bench-depth4:
	@mkdir -p $(DEPTH4_DIR)/rtl
	cp $(TOP_FILES) $(DEPTH4_DIR)/rtl/
	sed -i 's/RECORD_QUEUE_DEPTH = [0-9]*;/RECORD_QUEUE_DEPTH = 4;/' $(DEPTH4_DIR)/rtl/genet_pkg.sv
	grep -q "RECORD_QUEUE_DEPTH = 4;" $(DEPTH4_DIR)/rtl/genet_pkg.sv
	$(call two_state_build,$(BENCH_TOP),$(addprefix $(DEPTH4_DIR)/,$(TOP_FILES)) $(MACRO_MODELS) $(BENCH_FILES),$(DEPTH4_DIR)/obj)
	@for run in "+test=workload +seed=1" "+test=peak +seed=2"; do \
	  $(DEPTH4_DIR)/obj/$(BENCH_TOP) $$run $(PERIOD_ARG) | grep -E "^(FIGURE|BENCH)"; \
	done

bench-four-state:
	@mkdir -p $(BUILD_ROOT)/bench/four-state
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BUILD_ROOT)/bench/four-state/$${run#+test=}.log; \
	  $(call four_state_run,$(BENCH_TOP),$(TOP_FILES) $(MACRO_MODELS) $(BENCH_FILES),$$run $(PERIOD_ARG),$$log); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "four-state $$run: pass"; else echo "four-state $$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

# ------------------------------------------------------------
# Models
# ------------------------------------------------------------
model:
	bash model/murphi/run_models.sh
	$(PYTHON) model/test_genet_model.py

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
# Every run writes to a folder of its own, build/signoff/LEVEL-KIND
signoff-early: synth
	bash scripts/ci_signoff.sh early

signoff-bench:
	bash scripts/ci_signoff.sh bench

signoff-mutants:
	$(SIGNOFF) run signoff/genet_bin.toml $(SIGNOFF_FLAGS) --only mutants --out $(BUILD_ROOT)/signoff/top-mutants

# One run: make signoff-run CONFIG=signoff/genet_slice.toml OUT=build/signoff/x [ONLY=..] [EARLY=..] [VARS=..]
signoff-run:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(OUT) $(if $(ONLY),--only $(ONLY)) $(if $(EARLY),--early $(EARLY)) \
	  $(foreach var,$(VARS),-D $(var))

# ------------------------------------------------------------
# Equivalence of the placed slice
# ------------------------------------------------------------
equivalence-slice: place-slice
	$(call equivalence_level,$(BUILD_ROOT)/slice,genet_slice,$(SLICE_FILES),$(BUILD_ROOT)/slice/2_place.v,clk_core,rst_n: 0)

# ------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ------------------------------------------------------------
# Fails unless every proof holds, in both revisions
mutant-proofs: eco-source
	bash tests/mutants/run_walker_row.sh --out $(BUILD_ROOT)/mutant_proofs/walker_row
	bash tests/mutants/run_walker_row.sh --source $(ECO_SOURCE) --out $(BUILD_ROOT)/mutant_proofs/walker_row_eco

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
ci:
	bash .ci/run

# ------------------------------------------------------------
# Sign-off of every level and the project's own checks
# ------------------------------------------------------------
# Every level is rebuilt to GDS and views, and the target fails if any run
# or check fails. Each level's run stays in its default folder,
# build/signoff/NAME, where the top's levels check reads the partitions'.
.PHONY: signoff layouts checks area-report clock-leaves

# The top reads the partitions' final views only where they exist when make
# starts, so it is made in a second pass, after the partitions.
layouts:
	$(MAKE) finish-slice views-slice finish-setup views-setup
	$(MAKE) finish-top views-top

# A release run takes the release bars, under which nothing may stand open
RELEASE_FLAGS ?= --release

signoff: layouts
	@mkdir -p $(BUILD_ROOT)/signoff
	@failed=0; for design in genet_slice genet_setup genet_bin; do \
	  log=$(BUILD_ROOT)/signoff/$$design.log; \
	  $(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_FLAGS) $(RELEASE_FLAGS) > $$log 2>&1; \
	  tail -n 1 $$log; \
	  grep -q "^SIGNOFF PASS" $$log || failed=$$((failed + 1)); \
	done; \
	$(MAKE) -s checks || failed=$$((failed + 1)); \
	$(MAKE) eco || failed=$$((failed + 1)); \
	for design in genet_slice_eco genet_bin_eco; do \
	  log=$(BUILD_ROOT)/signoff/$$design.log; \
	  $(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_FLAGS) $(RELEASE_FLAGS) > $$log 2>&1; \
	  tail -n 1 $$log; \
	  grep -q "^SIGNOFF PASS" $$log || failed=$$((failed + 1)); \
	done; \
	$(MAKE) -s checks-eco || failed=$$((failed + 1)); \
	exit $$failed

FINAL_NETLISTS := $(BUILD_ROOT)/top/final.v $(BUILD_ROOT)/setup/final.v $(BUILD_ROOT)/slice/final.v
FLAT_SPEFS     := TOP_SPEF=$(BUILD_ROOT)/top/views/genet_bin.spef SETUP_SPEF=$(BUILD_ROOT)/setup/views/genet_setup.spef \
                  SLICE_SPEF=$(BUILD_ROOT)/slice/views/genet_slice.spef

# The project's own checks of the hierarchy with the ECO revision's slices
ECO_NETLISTS := $(BUILD_ROOT)/top/final.v $(BUILD_ROOT)/setup/final.v $(BUILD_ROOT)/eco/slice/final.v
ECO_SPEFS    := TOP_SPEF=$(BUILD_ROOT)/top/views/genet_bin.spef SETUP_SPEF=$(BUILD_ROOT)/setup/views/genet_setup.spef \
                SLICE_SPEF=$(BUILD_ROOT)/eco/slice/views/genet_slice.spef SLICE_NETLIST=$(BUILD_ROOT)/eco/slice/final.v
ECO_CHECKS   := $(BUILD_ROOT)/eco/checks

.PHONY: checks-eco

checks-eco:
	@mkdir -p $(ECO_CHECKS)
	@failed=0; \
	bash scripts/xcheck.sh --rtl $(ECO_SOURCE)/rtl --out $(ECO_CHECKS)/xcheck_rtl || failed=$$((failed + 1)); \
	bash scripts/xcheck.sh --out $(ECO_CHECKS)/xcheck $(ECO_NETLISTS) || failed=$$((failed + 1)); \
	$(PYTHON) scripts/scan_shift.py $(ECO_NETLISTS) --design design.json --out $(ECO_CHECKS)/scan_shift \
	  || failed=$$((failed + 1)); \
	$(PYTHON) scripts/vt_share.py $(BUILD_ROOT)/eco/slice/final.v || failed=$$((failed + 1)); \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode FLAT_OUT=$(ECO_CHECKS)/flat_timing/$$mode $(ECO_SPEFS) \
	    sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(ECO_CHECKS)/flat_timing_$$mode.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  tail -n 3 $(ECO_CHECKS)/flat_timing_$$mode.log; \
	done; \
	echo "$$failed checks of the ECO revision failed"; exit $$failed

checks:
	@failed=0; \
	bash scripts/xcheck.sh || failed=$$((failed + 1)); \
	bash scripts/xcheck.sh $(FINAL_NETLISTS) || failed=$$((failed + 1)); \
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLISTS) --design design.json || failed=$$((failed + 1)); \
	$(PYTHON) scripts/vt_share.py $(BUILD_ROOT)/slice/final.v $(BUILD_ROOT)/setup/final.v $(BUILD_ROOT)/top/final.v \
	  || failed=$$((failed + 1)); \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(FLAT_SPEFS) sta -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl \
	    > $(BUILD_ROOT)/flat_timing_$$mode.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 3 $(BUILD_ROOT)/flat_timing_$$mode.log; \
	done; \
	for level in slice setup top; do \
	  $(MAKE) -s check-floorplan-final-$$level > $(BUILD_ROOT)/check_floorplan_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(BUILD_ROOT)/check_floorplan_$$level.log; \
	  $(PYTHON) scripts/check_spares.py --level $$level --def $(BUILD_ROOT)/$$level/final.def --final \
	    > $(BUILD_ROOT)/check_spares_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(BUILD_ROOT)/check_spares_$$level.log; \
	done; \
	echo "$$failed checks failed"; exit $$failed

# Cell area of each routed level by group
area-report:
	@for level in slice setup top; do \
	  $(PYTHON) scripts/area_groups.py --level $$level --final $(BUILD_ROOT)/$$level/final.v \
	    --synth $(BUILD_ROOT)/$$level/synth.v --lefs $(CELL_LEFS) || exit 1; \
	done

# Earliest and latest clock leaves of the hierarchy and of each partition
clock-leaves:
	@mkdir -p $(BUILD_ROOT)/clock_leaves
	@for level in flat slice setup; do \
	  LEAVES_LEVEL=$$level $(FLAT_SPEFS) sta -threads $(THREADS) -no_splash -exit scripts/clock_leaves.tcl \
	    > $(BUILD_ROOT)/clock_leaves/$$level.log 2>&1 || { tail -n 3 $(BUILD_ROOT)/clock_leaves/$$level.log; exit 1; }; \
	  grep -h "^GROUP" $(BUILD_ROOT)/clock_leaves/$$level.log; \
	done

# The specification's pictures of the routed partitions, small enough to commit
doc/slice_layout.png doc/setup_layout.png: doc/%_layout.png: $(BUILD_ROOT)/%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.3 PICTURE_DEF=$< PICTURE_PNG=$@ EXTRA_LEFS= \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(BUILD_ROOT)/$*_doc_picture.log 2>&1

# The README's picture of the routed top, kept small enough to commit
doc/layout.png: $(BUILD_ROOT)/top/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.6 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  EXTRA_LEFS="$(BUILD_ROOT)/slice/views/genet_slice.lef $(BUILD_ROOT)/setup/views/genet_setup.lef" \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(BUILD_ROOT)/readme_picture.log 2>&1
