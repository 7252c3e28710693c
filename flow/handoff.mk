# ============================================================
# handoff.mk  Hand-off views of both revisions
# ============================================================

HANDOFF_DIR       ?= $(BUILD_ROOT)/handoff
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_REVISIONS := base eco
HANDOFF_DESIGNS   := genet_slice genet_setup genet_bin
HANDOFF_CORNERS   := ss tt ff
STA               ?= sta

RUN_STA = $(STA) -threads $(THREADS) -no_splash -exit

# Each revision's folder is removed before it is gathered
ifeq ($(strip $(HANDOFF_DIR)),)
$(error HANDOFF_DIR is empty)
endif

.PHONY: handoff handoff-sdc-check eco-top-views

# ------------------------------------------------------------
# Views of the revision's top
# ------------------------------------------------------------
# The revision's top is the base top's database and parasitics with the
# revision's slice views, so the view step runs again on them, in a folder
# of its own and one corner a session.
ECO_TOP_DIR         := $(ECO_DIR)/top
ECO_TOP_VIEWS       := $(ECO_TOP_DIR)/views
ECO_TOP_BLOCK_VIEWS := $(ECO_SLICE_VIEWS)/genet_slice $(BUILD_ROOT)/setup/views/genet_setup
ECO_TOP_BLOCK_LIBS  := $(foreach view,$(ECO_TOP_BLOCK_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(view)_$(corner).lib))
ECO_TOP_ENV         := LEVEL=top BUILD_DIR=$(ECO_TOP_DIR) SDC_FILE=$(backend_sdc_top) \
                       BLOCK_LIBS="$(addsuffix _ss.lib,$(ECO_TOP_BLOCK_VIEWS))"

eco-top-views: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_VIEWS)/genet_bin_$(corner).lib)

$(ECO_TOP_DIR)/views.sums: backend-inputs-changed $(BUILD_ROOT)/top/5_final.odb $(ECO_TOP_BLOCK_LIBS)
	$(call backend_sums,$(BUILD_ROOT)/top/5_final.odb $(top_backend_views)/genet_bin.spef \
	  $(top_backend_inputs) $(FLOW_DIR)/views.tcl $(ECO_TOP_BLOCK_LIBS))

# The view step reads the database and parasitics from its own folder. The
# link is relative, so that the build folder can be moved.
$(ECO_TOP_VIEWS)/genet_bin.spef: $(ECO_TOP_DIR)/views.sums
	@mkdir -p $(@D)
	ln -sfn ../../top/5_final.odb $(ECO_TOP_DIR)/5_final.odb
	cp $(top_backend_views)/genet_bin.spef $@

$(ECO_TOP_VIEWS)/genet_bin_ss.lib $(ECO_TOP_VIEWS)/genet_bin.lef $(ECO_TOP_VIEWS)/genet_bin.v \
$(ECO_TOP_VIEWS)/genet_bin.sdc &: $(ECO_TOP_VIEWS)/genet_bin.spef
	$(ECO_TOP_ENV) CORNER=ss $(RUN_BACKEND) -log $(ECO_TOP_DIR)/views_ss.log $(FLOW_DIR)/views.tcl

$(ECO_TOP_VIEWS)/genet_bin_tt.lib: $(ECO_TOP_VIEWS)/genet_bin.spef
	$(ECO_TOP_ENV) CORNER=tt $(RUN_BACKEND) -log $(ECO_TOP_DIR)/views_tt.log $(FLOW_DIR)/views.tcl

$(ECO_TOP_VIEWS)/genet_bin_ff.lib: $(ECO_TOP_VIEWS)/genet_bin.spef
	$(ECO_TOP_ENV) CORNER=ff $(RUN_BACKEND) -log $(ECO_TOP_DIR)/views_ff.log $(FLOW_DIR)/views.tcl

# ------------------------------------------------------------
# Sources of each revision
# ------------------------------------------------------------
# The revision shares setup with the base
handoff_views_base_genet_slice := $(BUILD_ROOT)/slice/views
handoff_views_base_genet_setup := $(BUILD_ROOT)/setup/views
handoff_views_base_genet_bin   := $(BUILD_ROOT)/top/views
handoff_gds_base_genet_slice   := $(BUILD_ROOT)/slice/final.gds
handoff_gds_base_genet_setup   := $(BUILD_ROOT)/setup/final.gds
handoff_gds_base_genet_bin     := $(BUILD_ROOT)/top/final.gds

handoff_views_eco_genet_slice  := $(ECO_SLICE_VIEWS)
handoff_views_eco_genet_setup  := $(BUILD_ROOT)/setup/views
handoff_views_eco_genet_bin    := $(ECO_TOP_VIEWS)
handoff_gds_eco_genet_slice    := $(ECO_SLICE_DIR)/final.gds
handoff_gds_eco_genet_setup    := $(BUILD_ROOT)/setup/final.gds
handoff_gds_eco_genet_bin      := $(ECO_TOP_DIR)/final.gds

handoff_blocks_genet_slice :=
handoff_blocks_genet_setup :=
handoff_blocks_genet_bin   := genet_slice genet_setup

# ------------------------------------------------------------
# Probes of each view
# ------------------------------------------------------------
# One session a corner reads the view with its write_sdc constraints and
# notes the reference registers' clock arrivals, the worst slacks and the
# ports whose timing reaches an SRAM macro. The top reads its partitions'
# probes of the same corner.
define handoff_level
handoff_files_$(1)_$(2) := $$(handoff_gds_$(1)_$(2)) \
  $$(foreach suffix,.lef .v .spef .sdc $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib), \
    $$(handoff_views_$(1)_$(2))/$(2)$$(suffix))

$$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(1)/$(2)_$$(corner).probe): $(HANDOFF_LOGS)/$(1)/$(2)_%.probe: \
  $$(foreach suffix,.v .spef .sdc,$$(handoff_views_$(1)_$(2))/$(2)$$(suffix)) \
  $$(foreach block,$$(handoff_blocks_$(2)),$$(handoff_views_$(1)_$$(block))/$$(block)_%.lib $(HANDOFF_LOGS)/$(1)/$$(block)_%.probe) \
  scripts/handoff_probe.tcl
	@mkdir -p $$(@D)
	HANDOFF_DESIGN=$(2) HANDOFF_VIEWS=$$(handoff_views_$(1)_$(2)) HANDOFF_CORNER=$$* HANDOFF_PROBE=$$@.part \
	  HANDOFF_BLOCK_LIBS="$$(foreach block,$$(handoff_blocks_$(2)),$$(handoff_views_$(1)_$$(block))/$$(block)_$$*.lib)" \
	  HANDOFF_BLOCK_PROBES="$$(foreach block,$$(handoff_blocks_$(2)),$(HANDOFF_LOGS)/$(1)/$$(block)_$$*.probe)" \
	  $$(RUN_STA) scripts/handoff_probe.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.part $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach design,$(HANDOFF_DESIGNS),\
  $(eval $(call handoff_level,$(revision),$(design)))))

# ------------------------------------------------------------
# Gathering
# ------------------------------------------------------------
# Each revision's folder is written afresh from its views and probes
define handoff_revision
$(HANDOFF_LOGS)/$(1)/gathered: scripts/handoff.py \
  $$(foreach design,$(HANDOFF_DESIGNS),$$(handoff_files_$(1)_$$(design)) \
    $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(1)/$$(design)_$$(corner).probe))
	rm -rf $(HANDOFF_DIR)/$(1)
	$(PYTHON) scripts/handoff.py gather --revision $(1) --out $(HANDOFF_DIR)/$(1) --probes $(HANDOFF_LOGS)/$(1) \
	  $$(foreach design,$(HANDOFF_DESIGNS),--level $$(design):$$(handoff_views_$(1)_$$(design)):$$(handoff_gds_$(1)_$$(design)))
	touch $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# ------------------------------------------------------------
# SDC check
# ------------------------------------------------------------
# Each SDC is read in a plain analyzer session with the netlist, SPEF and
# Liberty of its folder and the kit's Liberty, and fails on any message of
# the reading. Its worst slacks must match those of the write_sdc original.
HANDOFF_CHECKS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach design,$(HANDOFF_DESIGNS),\
  $(foreach corner,$(HANDOFF_CORNERS),$(revision):$(design):$(corner):$(subst $(space),$(comma),$(handoff_blocks_$(design))))))

handoff-sdc-check: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_LOGS)/$(revision)/gathered)
	@rm -f $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.txt)
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  set -- $$(echo $$check | tr : ' '); revision=$$1; design=$$2; corner=$$3; blocks=$$4; \
	  log=$(HANDOFF_LOGS)/$$revision/$${design}_$$corner.sdc_check.log; \
	  HANDOFF_FOLDER=$(HANDOFF_DIR)/$$revision HANDOFF_DESIGN=$$design HANDOFF_CORNER=$$corner \
	    HANDOFF_BLOCKS=$$blocks HANDOFF_PROBE=$(HANDOFF_LOGS)/$$revision/$${design}_$$corner.probe \
	    $(RUN_STA) scripts/handoff_sdc_check.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "SDC CHECK PASS" $$log; then \
	    echo "$$revision $${design}_$$corner.sdc: pass, worst slack $$(awk '/^worst/ {printf " %s %s ps", $$2, $$4}' $$log)"; \
	  else \
	    echo "$$revision $${design}_$$corner.sdc: FAIL, $$log"; grep "^FAIL" $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed SDC checks failed"; exit $$failed

# ------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------
# The manifest is written only once every SDC has passed
handoff: handoff-sdc-check
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(PYTHON) scripts/handoff.py manifest --revision $$revision $(HANDOFF_DIR)/$$revision || exit 1; \
	done
