# ============================================================
# backend.mk  Clock tree, routing, finishing and views of every level
# ============================================================

# The place-and-route command, THREADS and PYTHON come from the tools' make include
FLOW_DIR    ?= flow
BUILD_ROOT  ?= build
OPENROAD    ?= openroad
THREADS     ?= 4
PYTHON_EXE  ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BACKEND_LEVELS  := slice setup top
backend_design_slice := genet_slice
backend_design_setup := genet_setup
backend_design_top   := genet_bin
backend_blocks_slice :=
backend_blocks_setup :=
backend_blocks_top   := slice setup
backend_sdc_slice    := constraints/genet_slice.sdc
backend_sdc_setup    := constraints/genet_setup.sdc
backend_sdc_top      := constraints/genet_bin.sdc

# Cell layouts of the kit; the memories have none and stay black boxes
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_ALLOW_EMPTY := fake.*

RUN_BACKEND = $(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit

.PHONY: $(foreach level,$(BACKEND_LEVELS),cts-$(level) route-$(level) finish-$(level) views-$(level))
.PHONY: backend-inputs-changed

# A stage reruns only when the content of one of its inputs changes: each
# stage keeps a list of its inputs' sums, rewritten only when it differs.
define backend_sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define backend_rules
# ------------------------------------------------------------
# Level $(1)
# ------------------------------------------------------------
$(1)_backend_dir    := $(BUILD_ROOT)/$(1)
$(1)_backend_design := $$(backend_design_$(1))
$(1)_backend_views  := $$($(1)_backend_dir)/views
$(1)_block_views    := $$(foreach block,$$(backend_blocks_$(1)),$(BUILD_ROOT)/$$(block)/views/$$(backend_design_$$(block)))
$(1)_block_ss_libs  := $$(foreach view,$$($(1)_block_views),$$(view)_ss.lib)
$(1)_block_all_libs := $$(foreach view,$$($(1)_block_views),$$(view)_ss.lib $$(view)_tt.lib $$(view)_ff.lib)
$(1)_block_lefs     := $$(foreach view,$$($(1)_block_views),$$(view).lef)
$(1)_block_arrivals := $$(foreach view,$$($(1)_block_views),$$(view)_ss.arrival $$(view)_ff.arrival)
$(1)_block_gds      := $$(foreach block,$$(backend_blocks_$(1)),$(BUILD_ROOT)/$$(block)/final.gds)
$(1)_backend_inputs := $$(backend_sdc_$(1)) $(FLOW_DIR)/settings_common.tcl $(FLOW_DIR)/settings_$(1).tcl \
                       $(FLOW_DIR)/settings_backend.tcl
$(1)_backend_env    := LEVEL=$(1) BUILD_DIR=$$($(1)_backend_dir) SDC_FILE=$$(backend_sdc_$(1)) \
                       BLOCK_LIBS="$$($(1)_block_ss_libs)"

cts-$(1):    $$($(1)_backend_dir)/3_cts.odb
route-$(1):  $$($(1)_backend_dir)/4_route.odb
finish-$(1): $$($(1)_backend_dir)/final.gds $$($(1)_backend_dir)/layout.png
views-$(1):  $$(foreach corner,ss tt ff,$$($(1)_backend_views)/$$($(1)_backend_design)_$$(corner).lib)

# Clock tree and repair
$$($(1)_backend_dir)/cts.sums: backend-inputs-changed $$($(1)_backend_dir)/2_place.odb $$($(1)_block_all_libs)
	$$(call backend_sums,$$($(1)_backend_dir)/2_place.odb $$($(1)_backend_inputs) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_reorder.tcl \
	  $$($(1)_block_all_libs) $$($(1)_block_arrivals))

$$($(1)_backend_dir)/3_cts.odb: $$($(1)_backend_dir)/cts.sums
	$$($(1)_backend_env) $$(RUN_BACKEND) -log $$($(1)_backend_dir)/3_cts.log $(FLOW_DIR)/cts.tcl

# Routing
$$($(1)_backend_dir)/route.sums: backend-inputs-changed $$($(1)_backend_dir)/3_cts.odb
	$$(call backend_sums,$$($(1)_backend_dir)/3_cts.odb $$($(1)_backend_inputs) $(FLOW_DIR)/route.tcl \
	  $$($(1)_block_all_libs))

$$($(1)_backend_dir)/4_route.odb: $$($(1)_backend_dir)/route.sums
	$$($(1)_backend_env) $$(RUN_BACKEND) -log $$($(1)_backend_dir)/4_route.log $(FLOW_DIR)/route.tcl

# Fillers, final database and parasitics
$$($(1)_backend_dir)/finish.sums: backend-inputs-changed $$($(1)_backend_dir)/4_route.odb
	$$(call backend_sums,$$($(1)_backend_dir)/4_route.odb $$($(1)_backend_inputs) $(FLOW_DIR)/finish.tcl \
	  $$($(1)_block_all_libs))

$$($(1)_backend_dir)/5_final.odb $$($(1)_backend_dir)/final.def $$($(1)_backend_dir)/final.v \
$$($(1)_backend_views)/$$($(1)_backend_design).spef &: $$($(1)_backend_dir)/finish.sums
	$$($(1)_backend_env) $$(RUN_BACKEND) -log $$($(1)_backend_dir)/5_final.log $(FLOW_DIR)/finish.tcl

# Layout stream with the cells' and the blocks' layouts
$$($(1)_backend_dir)/gds.sums: backend-inputs-changed $$($(1)_backend_dir)/final.def $$($(1)_block_gds)
	$$(call backend_sums,$$($(1)_backend_dir)/final.def $(FLOW_DIR)/gds_merge.py $$($(1)_block_gds) \
	  $$($(1)_block_lefs))

$$($(1)_backend_dir)/final.gds: $$($(1)_backend_dir)/gds.sums
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py --def $$($(1)_backend_dir)/final.def --top $$($(1)_backend_design) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(CELL_LEFS) $$($(1)_block_lefs) \
	  --gds $(CELL_GDS) $$($(1)_block_gds) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ \
	  > $$($(1)_backend_dir)/final_gds.log

$$($(1)_backend_dir)/layout.png: $$($(1)_backend_dir)/final.def
	QT_QPA_PLATFORM=offscreen EXTRA_LEFS="$$($(1)_block_lefs)" PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $$($(1)_backend_dir)/layout_picture.log

# Views, one corner a session
$$($(1)_backend_dir)/views.sums: backend-inputs-changed $$($(1)_backend_dir)/5_final.odb
	$$(call backend_sums,$$($(1)_backend_dir)/5_final.odb $$($(1)_backend_views)/$$($(1)_backend_design).spef \
	  $$($(1)_backend_inputs) $(FLOW_DIR)/views.tcl $$($(1)_block_all_libs))

$$($(1)_backend_views)/$$($(1)_backend_design)_ss.lib $$($(1)_backend_views)/$$($(1)_backend_design).lef \
$$($(1)_backend_views)/$$($(1)_backend_design).v $$($(1)_backend_views)/$$($(1)_backend_design).sdc &: \
  $$($(1)_backend_dir)/views.sums
	$$($(1)_backend_env) CORNER=ss $$(RUN_BACKEND) -log $$($(1)_backend_dir)/views_ss.log $(FLOW_DIR)/views.tcl

$$($(1)_backend_views)/$$($(1)_backend_design)_tt.lib: $$($(1)_backend_dir)/views.sums
	$$($(1)_backend_env) CORNER=tt $$(RUN_BACKEND) -log $$($(1)_backend_dir)/views_tt.log $(FLOW_DIR)/views.tcl

$$($(1)_backend_views)/$$($(1)_backend_design)_ff.lib: $$($(1)_backend_dir)/views.sums
	$$($(1)_backend_env) CORNER=ff $$(RUN_BACKEND) -log $$($(1)_backend_dir)/views_ff.log $(FLOW_DIR)/views.tcl

views-$(1): $$($(1)_backend_views)/$$($(1)_backend_design).lef
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

backend-inputs-changed:
