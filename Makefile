.DEFAULT_GOAL := slice-place

include flow/tlr_top/top.mk
include model/model.mk
include ci.mk
include signoff.mk
include handoff.mk
-include tb/sim.mk
-include tb/scan.mk
-include flow/check/check.mk
include tb/regport.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

hash_of = $(shell { cat $(sort $(1)); echo '$(2)'; } | sha1sum | cut -c1-16)

# tlr_slice
SLICE_CONFIG = $(CURDIR)/flow/tlr_slice/config.mk
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.v))
SLICE_LIB_RTL = $(filter-out %/tlr_sram_mask_data.v %/tlr_sram_mask_tag.v,$(sort $(wildcard rtl/lib/*.v)))
SLICE_PRIMS ?=
SLICE_VARIANT = $(if $(SLICE_PRIMS),prims$(SLICE_PRIMS),base)
SLICE_WORK = $(CURDIR)/build/flow/tlr_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tlr_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/tlr_slice/$(SLICE_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/tlr_slice/$(SLICE_VARIANT)
SLICE_STAMPS = $(SLICE_WORK)/stamps/$(SLICE_VARIANT)

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)' SLICE_RTL='$(abspath $(SLICE_RTL))' \
  $(if $(SLICE_PRIMS),VERILOG_TOP_PARAMS='PRIMS_PER_CYCLE $(SLICE_PRIMS)')

# Each stage is keyed by a hash of its inputs' content and of the stage before it.
SLICE_SYNTH_KEY := $(call hash_of,$(SLICE_RTL) $(SLICE_LIB_RTL) $(SLICE_CONFIG) constraints/tlr_slice.sdc,$(ASAP7_DONT_USE) $(SLICE_PRIMS))
SLICE_FLOORPLAN_KEY := $(call hash_of,flow/tlr_slice/floorplan.tcl flow/tlr_slice/macros.tcl flow/tlr_slice/pdn.tcl flow/common/scan_swap.tcl,$(SLICE_SYNTH_KEY) $(SLICE_UTILIZATION))
SLICE_GP_KEY := $(call hash_of,flow/tlr_slice/pins.tcl flow/common/scan_stitch.tcl flow/common/scan_util.tcl flow/common/asap7_rc.tcl,$(SLICE_FLOORPLAN_KEY))
SLICE_CHECK_KEY := $(call hash_of,$(wildcard flow/common/check_*.tcl) $(wildcard flow/check/floorplan_slice.*),$(SLICE_GP_KEY))
SLICE_PLACE_KEY := $(call hash_of,flow/common/report_timing.tcl flow/common/image_boxes.tcl flow/common/image.py,$(SLICE_GP_KEY))

.PHONY: slice-synth slice-floorplan slice-gp slice-place
slice-synth: $(SLICE_STAMPS)/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE_STAMPS)/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-gp: $(SLICE_STAMPS)/check.$(SLICE_CHECK_KEY)
slice-place: $(SLICE_STAMPS)/place.$(SLICE_PLACE_KEY)

$(SLICE_STAMPS)/synth.$(SLICE_SYNTH_KEY):
	rm -f $(SLICE_STAMPS)/*
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D) && touch $@

$(SLICE_STAMPS)/floorplan.$(SLICE_FLOORPLAN_KEY): $(SLICE_STAMPS)/synth.$(SLICE_SYNTH_KEY)
	rm -f $(SLICE_STAMPS)/floorplan.* $(SLICE_STAMPS)/gp.* $(SLICE_STAMPS)/check.* $(SLICE_STAMPS)/place.*
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_STAMPS)/gp.$(SLICE_GP_KEY): $(SLICE_STAMPS)/floorplan.$(SLICE_FLOORPLAN_KEY)
	rm -f $(SLICE_STAMPS)/gp.* $(SLICE_STAMPS)/check.* $(SLICE_STAMPS)/place.*
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(SLICE_STAMPS)/check.$(SLICE_CHECK_KEY): $(SLICE_STAMPS)/gp.$(SLICE_GP_KEY)
	rm -f $(SLICE_STAMPS)/check.*
	CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	CHECK_LOGS='$(SLICE_LOGS)/1_synth.log $(SLICE_LOGS)/2_1_floorplan.log $(SLICE_LOGS)/3_3_place_gp.log' \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_gp.tcl RUN_LOG_NAME_STEM=3_9_check_gp
	CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check/floorplan_slice.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan
	touch $@

$(SLICE_STAMPS)/place.$(SLICE_PLACE_KEY): $(SLICE_STAMPS)/gp.$(SLICE_GP_KEY)
	rm -f $(SLICE_STAMPS)/place.*
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CHECK_ODB=$(SLICE_RESULTS)/3_5_place_dp.odb \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_9_report_timing
	IMAGE_ODB=$(SLICE_RESULTS)/3_5_place_dp.odb IMAGE_BOXES=$(SLICE_REPORTS)/3_5_place_dp_boxes.txt \
	  $(OPENROAD) -no_init -threads 1 -exit flow/common/image_boxes.tcl
	$(PYTHON_EXE) flow/common/image.py $(SLICE_REPORTS)/3_5_place_dp_boxes.txt build/tlr_slice_$(SLICE_VARIANT)_placed.png
	touch $@

# slice abstract from the placed database: LEF, and Liberty written one corner per session
SLICE_ABSTRACT_KEY := $(call hash_of,flow/tlr_slice/abstract.tcl,$(SLICE_PLACE_KEY))

.PHONY: slice-abstract
slice-abstract: $(SLICE_STAMPS)/abstract.$(SLICE_ABSTRACT_KEY)

$(SLICE_STAMPS)/abstract.$(SLICE_ABSTRACT_KEY): $(SLICE_STAMPS)/place.$(SLICE_PLACE_KEY)
	rm -f $(SLICE_STAMPS)/abstract.*
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner ABSTRACT_SOURCE=3_place \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/abstract.tcl RUN_LOG_NAME_STEM=3_9_abstract_$$corner || exit 1; \
	done
	touch $@

# clock tree, routing and views
# The stages after placement take their settings from route.mk, which adds to config.mk.
SLICE_ROUTE_CONFIG = $(CURDIR)/flow/tlr_slice/route.mk
SLICE_ORFS_ROUTE = $(SLICE_ORFS) DESIGN_CONFIG=$(SLICE_ROUTE_CONFIG)
SLICE_VIEWS = $(CURDIR)/build/views

# With SLICE_FIX=1 the routed wires are repaired (route_fix.tcl): slew and capacitance with a margin
# in percent of the limit, hold with a margin in ps, and a detailed route of the repaired nets of at
# most SLICE_FIX_PASSES passes; then fill, final report and GDS. The top is built on a slice without
# that repair until a top has been built and signed off on the repaired slice's views.
SLICE_FIX ?= 0
export SLICE_FIX_SLEW_MARGIN ?= 10
export SLICE_FIX_HOLD_MARGIN ?= 8
export SLICE_FIX_PASSES ?= 64

SLICE_CTS_KEY := $(call hash_of,$(SLICE_ROUTE_CONFIG) flow/tlr_slice/clock_tree.tcl flow/tlr_slice/clock_balance.tcl flow/tlr_slice/scan_order.tcl flow/common/scan_util.tcl flow/common/post_cts.tcl flow/tlr_slice/report_clock.tcl,$(SLICE_PLACE_KEY))
# hold margin of the repair at global route, in ps: the difference between global-route and extracted
# hold slack on one database (0 ps against -10.5 ps at FF on the slice of slice-signoff-3)
SLICE_GRT_HOLD_MARGIN ?= 11
SLICE_ROUTE_KEY := $(call hash_of,$(SLICE_ROUTE_CONFIG),$(SLICE_CTS_KEY) route $(SLICE_GRT_HOLD_MARGIN))
SLICE_DROUTE_KEY := $(call hash_of,$(SLICE_ROUTE_CONFIG),$(SLICE_ROUTE_KEY) droute)
# Without SLICE_FIX, the nets of any markers left by the detailed route are routed again with every
# other wire kept (route_eco.tcl), in at most SLICE_ECO_PASSES passes.
# Before that, the nets that the global route detoured and that drive register clock pins or read
# over SLICE_ECO_SLEW_LIMIT ps on extracted wires are routed again in the box of their pins
# (route_eco_select.tcl lists them): detour over SLICE_ECO_DETOUR um and SLICE_ECO_DETOUR_RATIO times
# the pins' spanning tree, box SLICE_ECO_BOX_MARGIN um larger than the pins' on each side.
export SLICE_ECO_PASSES ?= 20
export SLICE_ECO_DETOUR ?= 20
export SLICE_ECO_DETOUR_RATIO ?= 1.5
export SLICE_ECO_SLEW_LIMIT ?= 288
export SLICE_ECO_BOX_MARGIN ?= 1.0
SLICE_FIX_INPUTS = $(if $(filter 1,$(SLICE_FIX)),flow/tlr_slice/route_fix.tcl,flow/tlr_slice/route_eco_select.tcl flow/tlr_slice/route_eco.tcl)
SLICE_FIX_SETTINGS = $(if $(filter 1,$(SLICE_FIX)),fix $(SLICE_FIX_SLEW_MARGIN) $(SLICE_FIX_HOLD_MARGIN) $(SLICE_FIX_PASSES),eco $(SLICE_ECO_PASSES) $(SLICE_ECO_DETOUR) $(SLICE_ECO_DETOUR_RATIO) $(SLICE_ECO_SLEW_LIMIT) $(SLICE_ECO_BOX_MARGIN))
SLICE_FINAL_KEY := $(call hash_of,$(SLICE_ROUTE_CONFIG) $(SLICE_FIX_INPUTS),$(SLICE_DROUTE_KEY) final $(SLICE_FIX_SETTINGS))
# the macro-grid vias on the SRAMs' supply bars redrawn with legal M4 pads (macro_vias.tcl)
SLICE_VIAS_KEY := $(call hash_of,flow/tlr_slice/macro_vias.tcl,$(SLICE_FINAL_KEY))
SLICE_VIEWS_KEY := $(call hash_of,flow/tlr_slice/abstract.tcl,$(SLICE_VIAS_KEY))

slice_clock_report = REPORT_ODB=$(SLICE_RESULTS)/$(1).odb REPORT_SDC=$(SLICE_RESULTS)/$(2).sdc \
  REPORT_PARASITICS=$(3) REPORT_FILE=$(SLICE_REPORTS)/$(1)_clock.rpt \
  $(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/report_clock.tcl RUN_LOG_NAME_STEM=$(1)_clock

.PHONY: slice-cts slice-route slice-final slice-vias slice-views
slice-cts: $(SLICE_STAMPS)/cts.$(SLICE_CTS_KEY)
slice-route: $(SLICE_STAMPS)/route.$(SLICE_ROUTE_KEY)
slice-final: $(SLICE_STAMPS)/final.$(SLICE_FINAL_KEY)
slice-vias: $(SLICE_STAMPS)/vias.$(SLICE_VIAS_KEY)
slice-views: $(SLICE_STAMPS)/views.$(SLICE_VIEWS_KEY)

$(SLICE_STAMPS)/cts.$(SLICE_CTS_KEY): $(SLICE_STAMPS)/place.$(SLICE_PLACE_KEY)
	rm -f $(SLICE_STAMPS)/cts.* $(SLICE_STAMPS)/route.* $(SLICE_STAMPS)/final.* $(SLICE_STAMPS)/views.*
	$(SLICE_ORFS_ROUTE) do-4_1_cts do-4_cts
	$(call slice_clock_report,4_cts,4_cts,placement)
	touch $@

$(SLICE_STAMPS)/route.$(SLICE_ROUTE_KEY): $(SLICE_STAMPS)/cts.$(SLICE_CTS_KEY)
	rm -f $(SLICE_STAMPS)/route.* $(SLICE_STAMPS)/final.* $(SLICE_STAMPS)/views.*
	$(SLICE_ORFS_ROUTE) HOLD_SLACK_MARGIN=$(SLICE_GRT_HOLD_MARGIN) do-5_1_grt
	$(call slice_clock_report,5_1_grt,5_1_grt,placement)
	touch $@

$(SLICE_STAMPS)/droute.$(SLICE_DROUTE_KEY): $(SLICE_STAMPS)/route.$(SLICE_ROUTE_KEY)
	rm -f $(SLICE_STAMPS)/droute.* $(SLICE_STAMPS)/final.* $(SLICE_STAMPS)/views.*
	$(SLICE_ORFS_ROUTE) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_raw.odb
	touch $@


# the routed-database repair, tried up to three times: a try that stops on pins without an access
# point (DRT-1231) lists them, and the next try routes their nets again too
slice_route_eco = for try in 1 2 3; do \
	  if $(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(SLICE_LOGS)/5_2_route_eco.log); \
	  if [ -z "$$pins" ] || [ $$try = 3 ]; then exit 1; fi; \
	  echo "route_eco: try $$try stopped on pins without an access point: $$pins"; \
	  printf '%s\n' $$pins >> $(SLICE_RESULTS)/5_2_route_eco_access.txt; \
	done

$(SLICE_STAMPS)/final.$(SLICE_FINAL_KEY): $(SLICE_STAMPS)/droute.$(SLICE_DROUTE_KEY)
	rm -f $(SLICE_STAMPS)/final.* $(SLICE_STAMPS)/views.*
	rm -f $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_eco_nets.txt $(SLICE_RESULTS)/5_2_route_eco_access.txt $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.* $(SLICE_RESULTS)/6_*
	$(if $(filter 1,$(SLICE_FIX)),$(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix,$(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/route_eco_select.tcl RUN_LOG_NAME_STEM=5_2_route_eco_select && $(slice_route_eco))
	$(SLICE_ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(SLICE_ORFS_ROUTE) do-finish
	$(SLICE_ORFS_ROUTE) do-gds
	$(call slice_clock_report,6_final,6_final,$(SLICE_RESULTS)/6_final.spef)
	touch $@

# The final stage's database is kept as 6_final_routed.odb; macro_vias.tcl writes 6_final.odb and
# .def from it, and the GDS is streamed again.
$(SLICE_STAMPS)/vias.$(SLICE_VIAS_KEY): $(SLICE_STAMPS)/final.$(SLICE_FINAL_KEY)
	rm -f $(SLICE_STAMPS)/vias.* $(SLICE_STAMPS)/views.*
	test -f $(SLICE_RESULTS)/6_final_routed.odb || cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final_routed.odb
	IN_ODB=$(SLICE_RESULTS)/6_final_routed.odb OUT_ODB=$(SLICE_RESULTS)/6_final.odb OUT_DEF=$(SLICE_RESULTS)/6_final.def \
	  REPORT=$(SLICE_REPORTS)/6_macro_vias.rpt \
	  $(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/macro_vias.tcl RUN_LOG_NAME_STEM=6_8_macro_vias
	$(SLICE_ORFS_ROUTE) do-gds
	touch $@

# Each Liberty view is written in a session of its own with only its corner loaded.
$(SLICE_STAMPS)/views.$(SLICE_VIEWS_KEY): $(SLICE_STAMPS)/vias.$(SLICE_VIAS_KEY)
	rm -f $(SLICE_STAMPS)/views.*
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner ABSTRACT_SOURCE=6_final \
	    $(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/abstract.tcl RUN_LOG_NAME_STEM=6_9_abstract_$$corner || exit 1; \
	done
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_RESULTS)/tlr_slice.lef $(SLICE_RESULTS)/tlr_slice_slow.lib $(SLICE_RESULTS)/tlr_slice_fast.lib \
	  $(SLICE_RESULTS)/tlr_slice_typical.lib $(SLICE_VIEWS)/
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/tlr_slice.gds
	touch $@

# mean clock arrival at the routed slice's port registers at SS, the top's TOP_SLICE_INSERTION
.PHONY: slice-insertion
slice-insertion: $(SLICE_STAMPS)/final.$(SLICE_FINAL_KEY)
	$(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tlr_slice/port_insertion.tcl RUN_LOG_NAME_STEM=6_9_port_insertion

# picture of the routed slice for the README (see top-image)
.PHONY: slice-image
slice-image: $(SLICE_RESULTS)/6_final.odb
	$(OPENROAD) -python -no_init -threads 1 -exit flow/common/layout_image.py $< runs/img/tlr_slice_routed.png 900 $(IMAGE_RUN)
