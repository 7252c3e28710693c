# ============================================================
# flow.mk  Floorplan, placement and abstracts of every level
# ============================================================

# The place-and-route command, THREADS and PYTHON come from the tools' make include
FLOW_DIR    ?= flow
BUILD_ROOT  ?= build
OPENROAD    ?= openroad

LEVELS        := slice setup top
design_slice  := genet_slice
design_setup  := genet_setup
design_top    := genet_bin
pdn_slice     := pdn_partition.tcl
pdn_setup     := pdn_partition.tcl
pdn_top       := pdn_top.tcl
blocks_slice  :=
blocks_setup  :=
blocks_top    := slice setup
CORNERS       := ss tt ff

SDC_slice ?= constraints/genet_slice.sdc
SDC_setup ?= constraints/genet_setup.sdc
SDC_top   ?= constraints/genet_bin.sdc

PNR_RUN = $(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) abstract-$(level) check-floorplan-$(level) check-floorplan-final-$(level) check-place-$(level))
.PHONY: $(foreach level,$(LEVELS),check-spares-$(level))
.PHONY: stage-inputs-changed

# A stage reruns only when the content of one of its inputs changes: each
# stage keeps a list of its inputs' sums, rewritten only when it differs.
define write_sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
# ------------------------------------------------------------
# Level $(1)
# ------------------------------------------------------------
$(1)_dir         := $(BUILD_ROOT)/$(1)
$(1)_block_lefs  := $$(foreach block,$$(blocks_$(1)),$(BUILD_ROOT)/$$(block)/$$(design_$$(block)).lef)
$(1)_block_libs  := $$(foreach block,$$(blocks_$(1)),$(BUILD_ROOT)/$$(block)/$$(design_$$(block))_ss.lib)
$(1)_block_views := $$(foreach block,$$(blocks_$(1)),$$(foreach corner,$(CORNERS),$(BUILD_ROOT)/$$(block)/$$(design_$$(block))_$$(corner).lib))
$(1)_settings    := $(FLOW_DIR)/settings_common.tcl $(FLOW_DIR)/settings_$(1).tcl
$(1)_environment := LEVEL=$(1) BUILD_DIR=$$($(1)_dir) SDC_FILE=$$(SDC_$(1)) \
                    NETLIST=$$($(1)_dir)/synth.v BLOCK_LEFS="$$($(1)_block_lefs)" BLOCK_LIBS="$$($(1)_block_libs)"

floorplan-$(1): $$($(1)_dir)/1_floorplan.odb
place-$(1): $$($(1)_dir)/2_place.odb $$($(1)_dir)/2_place.png
abstract-$(1): $$(foreach corner,$(CORNERS),$$($(1)_dir)/$$(design_$(1))_$$(corner).lib) $$($(1)_dir)/$$(design_$(1)).lef
check-floorplan-$(1): $$($(1)_dir)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --stage place --def $$($(1)_dir)/2_place.def --flow $(FLOW_DIR) \
	  --pending signoff/pending \
	  --lefs $$($(1)_block_lefs)

# The same check on the routed level, where utilization meets its target
check-floorplan-final-$(1):
	$(PYTHON) scripts/check_floorplan.py --level $(1) --stage final --def $$($(1)_dir)/final.def --flow $(FLOW_DIR) \
	  --pending signoff/pending \
	  --lefs $$($(1)_block_lefs)

# Spare clusters: their mix and their reach over the placed cells; the
# share of the routed level is held by make checks
check-spares-$(1): $$($(1)_dir)/2_place.odb
	$(PYTHON) scripts/check_spares.py --level $(1) --def $$($(1)_dir)/2_place.def --flow $(FLOW_DIR)

$$($(1)_dir)/floorplan.sums: stage-inputs-changed $$($(1)_dir)/synth.v $$($(1)_block_lefs)
	$$(call write_sums,$$($(1)_dir)/synth.v $$(SDC_$(1)) $$($(1)_settings) $(FLOW_DIR)/floorplan_$(1).tcl \
	  $(FLOW_DIR)/$$(pdn_$(1)) $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/regions.tcl $$($(1)_block_lefs))

$$($(1)_dir)/1_floorplan.odb: $$($(1)_dir)/floorplan.sums
	$$($(1)_environment) $$(PNR_RUN) -log $$($(1)_dir)/1_floorplan.log $(FLOW_DIR)/floorplan_$(1).tcl

$$($(1)_dir)/place.sums: stage-inputs-changed $$($(1)_dir)/1_floorplan.odb $$($(1)_block_libs)
	$$(call write_sums,$$($(1)_dir)/1_floorplan.odb $$(SDC_$(1)) $$($(1)_settings) $(FLOW_DIR)/place.tcl \
	  $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $$($(1)_block_libs))

$$($(1)_dir)/2_place.odb: $$($(1)_dir)/place.sums
	$$($(1)_environment) $$(PNR_RUN) -log $$($(1)_dir)/2_place.log $(FLOW_DIR)/place.tcl

# The placed design must have no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply
check-place-$(1): $$($(1)_dir)/2_place_checks.ok

$$($(1)_dir)/2_place_checks.ok: $$($(1)_dir)/2_place.odb $(FLOW_DIR)/check_place.tcl
	$$($(1)_environment) $$(PNR_RUN) -log $$($(1)_dir)/2_place_checks.log $(FLOW_DIR)/check_place.tcl
	@! grep -E "STA-[0-9]+.*(not found|no match|matches nothing)" $$($(1)_dir)/2_place_checks.log
	@touch $$@

$$($(1)_dir)/2_place.png: $$($(1)_dir)/2_place.odb
	QT_QPA_PLATFORM=offscreen EXTRA_LEFS="$$($(1)_block_lefs)" PICTURE_DEF=$$($(1)_dir)/2_place.def PICTURE_PNG=$$@ \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $$($(1)_dir)/2_place_picture.log

$$($(1)_dir)/abstract.sums: stage-inputs-changed $$($(1)_dir)/2_place.odb $$($(1)_block_views)
	$$(call write_sums,$$($(1)_dir)/2_place.odb $$(SDC_$(1)) $$($(1)_settings) $(FLOW_DIR)/abstract.tcl $$($(1)_block_views))

$$($(1)_dir)/$$(design_$(1)).lef: $$($(1)_dir)/abstract.sums
	$$($(1)_environment) CORNER=ss WRITE_LEF=1 $$(PNR_RUN) -log $$($(1)_dir)/abstract_lef.log $(FLOW_DIR)/abstract.tcl

$$($(1)_dir)/$$(design_$(1))_%.lib: $$($(1)_dir)/abstract.sums
	$$($(1)_environment) CORNER=$$* WRITE_LEF=0 $$(PNR_RUN) -log $$($(1)_dir)/abstract_$$*.log $(FLOW_DIR)/abstract.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

stage-inputs-changed:
