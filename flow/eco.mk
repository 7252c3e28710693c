# ============================================================
# eco.mk  Functional ECO revision of the slice
# ============================================================

ECO_DIR     := $(BUILD_ROOT)/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_STAGING := $(ECO_DIR)/staging
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# ------------------------------------------------------------
# Source of the revision
# ------------------------------------------------------------
# The base RTL, model and case generator are copied and the patches in eco/
# applied to the copy, whose generator then writes the revision's cases.
# Files whose content is unchanged keep their dates.
eco-source: $(ECO_SOURCE)/done

$(ECO_SOURCE)/done: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v model/*.py tests/cases/gen_cases.py)
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests/cases
	cp -r rtl model $(ECO_STAGING)/
	cp tests/cases/gen_cases.py $(ECO_STAGING)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_STAGING) < $$patch || exit 1; done
	cd $(ECO_STAGING) && $(PYTHON) tests/cases/gen_cases.py > tests/cases/gen_cases.log
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete --exclude done $(ECO_STAGING)/ $(ECO_SOURCE)/
	touch $@

# ------------------------------------------------------------
# Design descriptions of the revision
# ------------------------------------------------------------
ECO_DESIGNS := $(ECO_DIR)/genet_slice.json $(ECO_DIR)/genet_bin.json

$(ECO_DIR)/genet_slice.json: designs/genet_slice.json scripts/eco_design.py $(ECO_SOURCE)/done
	$(PYTHON) scripts/eco_design.py $< --source $(ECO_SOURCE) --out $@

$(ECO_DIR)/genet_bin.json: design.json scripts/eco_design.py $(ECO_SOURCE)/done
	$(PYTHON) scripts/eco_design.py $< --source $(ECO_SOURCE) --out $@

# ------------------------------------------------------------
# Synthesis of the revision
# ------------------------------------------------------------
# The reference netlist of the equivalence check; the layout is patched,
# not rebuilt from it
ECO_SLICE_DIR   := $(ECO_DIR)/slice
ECO_SLICE_FILES  = $(addprefix $(ECO_SOURCE)/,$(SLICE_FILES))

$(ECO_SLICE_DIR)/synth.v: $(ECO_SOURCE)/done constraints/genet_slice.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(@D),genet_slice,constraints/genet_slice.sdc,$(ECO_SLICE_FILES),,rst_n,)

# ------------------------------------------------------------
# Layout of the revision
# ------------------------------------------------------------
# flow/eco.tcl wires the change into spares of the finished base slice,
# in metal and vias only, and writes the final database, netlist and
# parasitics. eco_diff.py then lists what changed against the base, and
# fails on any cell added, removed, moved or resized. Stream and views
# run as for the base.
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
ECO_SLICE_ENV   := LEVEL=slice BUILD_DIR=$(ECO_SLICE_DIR) SDC_FILE=constraints/genet_slice.sdc BLOCK_LIBS=""

.PHONY: eco-slice eco-views eco-top eco

eco-slice: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/eco_diff.txt $(ECO_SLICE_DIR)/synth.v $(ECO_DIR)/genet_slice.json
eco-views: $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/genet_slice_$(corner).lib)
eco-top:   $(ECO_DIR)/top/final.gds $(ECO_DIR)/genet_bin.json
eco:       eco-slice eco-views eco-top

$(ECO_SLICE_DIR)/eco.sums: backend-inputs-changed $(BUILD_ROOT)/slice/5_final.odb
	$(call backend_sums,$(BUILD_ROOT)/slice/5_final.odb $(slice_backend_inputs) flow/eco.tcl)

$(ECO_SLICE_DIR)/5_final.odb $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.v \
$(ECO_SLICE_VIEWS)/genet_slice.spef &: $(ECO_SLICE_DIR)/eco.sums
	$(ECO_SLICE_ENV) BASE_DIR=$(BUILD_ROOT)/slice $(RUN_BACKEND) -log $(ECO_SLICE_DIR)/5_final.log flow/eco.tcl

$(ECO_SLICE_DIR)/eco_diff.txt: $(ECO_SLICE_DIR)/final.def $(BUILD_ROOT)/slice/final.def scripts/eco_diff.py
	$(PYTHON) scripts/eco_diff.py --base $(BUILD_ROOT)/slice/final.def --patched $< --metal-only > $@.new
	mv $@.new $@
	cat $@

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --top genet_slice --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_SLICE_DIR)/final_gds.log

$(ECO_SLICE_DIR)/views.sums: backend-inputs-changed $(ECO_SLICE_DIR)/5_final.odb
	$(call backend_sums,$(ECO_SLICE_DIR)/5_final.odb $(ECO_SLICE_VIEWS)/genet_slice.spef $(slice_backend_inputs) flow/views.tcl)

$(ECO_SLICE_VIEWS)/genet_slice_ss.lib $(ECO_SLICE_VIEWS)/genet_slice.lef $(ECO_SLICE_VIEWS)/genet_slice.v \
$(ECO_SLICE_VIEWS)/genet_slice.sdc &: $(ECO_SLICE_DIR)/views.sums
	$(ECO_SLICE_ENV) CORNER=ss $(RUN_BACKEND) -log $(ECO_SLICE_DIR)/views_ss.log flow/views.tcl

$(ECO_SLICE_VIEWS)/genet_slice_tt.lib: $(ECO_SLICE_DIR)/views.sums
	$(ECO_SLICE_ENV) CORNER=tt $(RUN_BACKEND) -log $(ECO_SLICE_DIR)/views_tt.log flow/views.tcl

$(ECO_SLICE_VIEWS)/genet_slice_ff.lib: $(ECO_SLICE_DIR)/views.sums
	$(ECO_SLICE_ENV) CORNER=ff $(RUN_BACKEND) -log $(ECO_SLICE_DIR)/views_ff.log flow/views.tcl

# ------------------------------------------------------------
# Top of the revision
# ------------------------------------------------------------
# The top's layout is the base one; only its stream takes the revision's
# slice layout.
$(ECO_DIR)/top/final.gds: $(BUILD_ROOT)/top/final.def $(ECO_SLICE_DIR)/final.gds $(BUILD_ROOT)/setup/final.gds \
  $(ECO_SLICE_VIEWS)/genet_slice.lef flow/gds_merge.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD_ROOT)/top/final.def --top genet_bin \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(CELL_LEFS) $(BUILD_ROOT)/setup/views/genet_setup.lef $(ECO_SLICE_VIEWS)/genet_slice.lef \
	  --gds $(CELL_GDS) $(BUILD_ROOT)/setup/final.gds $(ECO_SLICE_DIR)/final.gds \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/final_gds.log
