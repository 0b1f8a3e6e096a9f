TOP_DEFAULT_GOAL := $(.DEFAULT_GOAL)
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/tlr_top
TOP_WORK := $(TOP_ROOT)/build/flow/tlr_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/tlr_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

# slice abstract: the slice flow's views once they exist, else a stand-in of the planned size
TOP_SLICE_RESULTS ?= $(TOP_ROOT)/build/flow/tlr_slice/results/asap7/tlr_slice/base
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/views
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/tlr_slice.lef),)
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/tlr_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_SLICE_VIEWS)/tlr_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/tlr_slice_fast.lib
else
TOP_SLICE_LEF ?= $(TOP_WORK)/abstract/tlr_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_WORK)/abstract/tlr_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_WORK)/abstract/tlr_slice_fast.lib
endif
TOP_SLICE_SYNTH_ODB ?= $(TOP_SLICE_RESULTS)/1_synth.odb
# placed views come without a layout, and the GDS then leaves the slice cells empty
TOP_SLICE_GDS ?= $(wildcard $(TOP_SLICE_VIEWS)/tlr_slice.gds)
# the slice's GDS holds its reorder-buffer macro, which has no layout in the kit, as an empty cell
TOP_GDS_ALLOW_EMPTY = fake.*$(if $(TOP_SLICE_GDS),,|tlr_slice)

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so it goes on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
  SLICE_SYNTH_ODB=$(wildcard $(TOP_SLICE_SYNTH_ODB)) TOP_RTL="$(TOP_RTL)" \
  ADDITIONAL_GDS="$(TOP_SLICE_GDS)" GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)"

TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v $(TOP_ROOT)/rtl/top/*.sv))
TOP_RTL_FILES = $(TOP_RTL) $(TOP_ROOT)/rtl/lib/tlr_clock_gate.v $(TOP_ROOT)/rtl/lib/tlr_sync.v \
  $(TOP_ROOT)/rtl/lib/tlr_sram_mask_data.v $(TOP_ROOT)/rtl/lib/tlr_sram_mask_tag.v
TOP_SETTINGS = $(TOP_FLOW)/config.mk
TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(TOP_RTL_FILES) $(TOP_ROOT)/constraints/tlr_top.sdc $(TOP_SLICE_SLOW_LIB)
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl \
  $(TOP_ROOT)/flow/common/scan_swap.tcl \
  $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/south_pins.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) \
  $(wildcard $(TOP_SLICE_SYNTH_ODB))
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/pre_global_place.tcl $(TOP_FLOW)/global_place.tcl \
  $(TOP_ROOT)/flow/common/read_constraints.tcl $(wildcard $(TOP_ROOT)/flow/common/scan_*.tcl) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)

TOP_CTS_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_ROOT)/flow/common/asap7_rc.tcl \
  $(TOP_ROOT)/constraints/tlr_top.sdc
TOP_ROUTE_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/pre_global_route.tcl $(TOP_FLOW)/route_report.tcl \
  $(TOP_FLOW)/band_use.tcl $(TOP_FLOW)/grt_repair.tcl $(TOP_FLOW)/hold_fix.tcl
TOP_DROUTE_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/pre_detail_route.tcl
TOP_FINAL_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/pre_detail_route.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/pre_global_route.tcl $(TOP_FLOW)/route_fix.tcl $(TOP_FLOW)/final_report.tcl $(TOP_SLICE_GDS)
TOP_ECO_INPUTS = $(TOP_SETTINGS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/pre_detail_route.tcl

# a stage's key is the hash of its inputs' content, of the settings passed to the flow (for
# the tree also the slice insertion, if given on the command line) and of the key before it;
# the key file is rewritten only when that hash changes, so make reruns a stage on content alone
define top_key
	@mkdir -p $(TOP_STAMPS)
	@{ cat $(2) $(3); echo '$(TOP_DONT_USE) $(4)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# a setting of config.mk, for the scripts that run outside the flow
top_setting = $(shell sed -n 's/^export $(1) = //p' $(TOP_FLOW)/config.mk)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-report top-band top-ir top-image top-check top-abstract top-clean FORCE

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-eco: $(TOP_STAMPS)/eco.done
top-abstract: $(TOP_SLICE_LEF)

$(TOP_WORK)/abstract/tlr_slice.lef $(TOP_WORK)/abstract/tlr_slice_slow.lib $(TOP_WORK)/abstract/tlr_slice_fast.lib &: $(TOP_FLOW)/slice_abstract.tcl
	tclsh $(TOP_FLOW)/slice_abstract.tcl $(TOP_WORK)/abstract

$(TOP_STAMPS)/synth.key: FORCE | $(TOP_SLICE_LEF)
	$(call top_key,$@,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	touch $@

$(TOP_STAMPS)/floorplan.key: FORCE $(TOP_STAMPS)/synth.key
	$(call top_key,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth.key)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.key $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	touch $@

$(TOP_STAMPS)/place.key: FORCE $(TOP_STAMPS)/floorplan.key
	$(call top_key,$@,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan.key)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.key $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	touch $@

# mean arrival at the routed slice's port registers at SS, without derates (make slice-insertion):
# 248.4 ps over the 591 port registers of slice-build-11 on its extracted wires (244.1 ps for
# slice-build-10, 238.7 ps in slice-signoff-6 for slice-build-7)
export TOP_SLICE_INSERTION ?= 248

$(TOP_STAMPS)/cts.key: FORCE $(TOP_STAMPS)/place.key
	$(call top_key,$@,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place.key,$(TOP_SLICE_INSERTION))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.key $(TOP_STAMPS)/place.done
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts
	touch $@

# Global route, then the repairs at global route (grt_repair.tcl): slew and capacitance with the
# test controls free, hold with them at 0. The flow's own repair after global route is skipped: it
# spent over 20 minutes on the 438 slice endpoints behind scan_en, which the flow's constraints
# leave free and sign-off holds at 0 in func.
# hold margin of the repair, and extra hold margin of the scan inputs (see grt_repair.tcl), in ps
export TOP_ECO_HOLD_MARGIN ?= 15
export TOP_ECO_SCAN_IN_HOLD ?= 45
# buffers of the hold repair at global route, after which hold_fix.tcl mends what is left
export TOP_GRT_HOLD_BUFFERS ?= 700
# a west-margin port buffer whose farthest load is further (um) gets a repeater half way (grt_repair.tcl)
export TOP_MARGIN_REPEAT ?= 120

$(TOP_STAMPS)/route.key: FORCE $(TOP_STAMPS)/cts.key
	$(call top_key,$@,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/cts.key,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SCAN_IN_HOLD) $(TOP_GRT_HOLD_BUFFERS) $(TOP_MARGIN_REPEAT))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.key $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) clean_route
	rm -f $(TOP_WORK)/reports/asap7/tlr_top/base/congestion*.rpt
	$(TOP_ORFS) SKIP_INCREMENTAL_REPAIR=1 grt
	mv $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_plain.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/route_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report
	touch $@

# Detailed route. It stops after TOP_ROUTE_PASSES passes: on the top of top-build-2 two markers
# stayed from the 10th pass to the 20th at up to 5 minutes a pass on one thread, and the router's
# default is 64 passes. Its database is kept as 5_2_route_raw.odb for the repair below.
export TOP_ROUTE_PASSES ?= 7

$(TOP_STAMPS)/droute.key: FORCE $(TOP_STAMPS)/route.key
	$(call top_key,$@,$(TOP_DROUTE_INPUTS),$(TOP_STAMPS)/route.key,$(TOP_ROUTE_PASSES))

$(TOP_STAMPS)/droute.done: $(TOP_STAMPS)/droute.key $(TOP_STAMPS)/route.done
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_raw.odb
	touch $@

# Nets left with markers are routed again (route_fix.tcl), with TOP_FIX_SLEW=1 after a repair of
# slew and capacitance on the routed wires (margin in percent of the limit), then fill, final
# report and GDS.
export TOP_FIX_PASSES ?= 10
export TOP_FIX_SLEW ?= 0
export TOP_FIX_SLEW_MARGIN ?= 10

$(TOP_STAMPS)/final.key: FORCE $(TOP_STAMPS)/droute.key
	$(call top_key,$@,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/droute.key,$(TOP_FIX_PASSES) $(TOP_FIX_SLEW) $(TOP_FIX_SLEW_MARGIN))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.key $(TOP_STAMPS)/droute.done
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# Repairs on the routed database (eco.tcl) take 5_route.odb to 6_1_fill.odb, from which the final
# report and the GDS are written again; they use the margins of the repair at global route.

$(TOP_STAMPS)/eco.key: FORCE $(TOP_STAMPS)/final.key
	$(call top_key,$@,$(TOP_ECO_INPUTS),$(TOP_STAMPS)/final.key,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SCAN_IN_HOLD))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.key $(TOP_STAMPS)/final.done
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) do-6_report do-gds
	touch $@

top-report: $(TOP_STAMPS)/place.done
	ODB=$(TOP_RESULTS)/3_place.odb SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) REPORT=$(TOP_WORK)/reports/place_timing.txt \
	  TLR_SDC_FILE=$(TOP_ROOT)/constraints/tlr_top.sdc TLR_ROOT=$(TOP_ROOT) \
	  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(NUM_CORES) -exit $(TOP_FLOW)/report_place.tcl

top-band: $(TOP_STAMPS)/place.done
	ODB=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_WORK)/reports TLR_ROOT=$(TOP_ROOT) \
	  TOP_LAYER_ADJUSTMENT='$(call top_setting,TOP_LAYER_ADJUSTMENT)' \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads $(NUM_CORES) -exit $(TOP_FLOW)/band_route.tcl

# static drop of the placed top, fed at the bumps that bumps.tcl places on its M9 straps
top-ir: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_WORK)/reports/ir
	ODB=$(TOP_RESULTS)/3_place.odb OUT=$(TOP_WORK)/reports/ir/sources.toml \
	  openroad -no_init -threads $(NUM_CORES) -exit $(TOP_FLOW)/bumps.tcl
	ODB=$(TOP_RESULTS)/3_place.odb SOURCES=$(TOP_WORK)/reports/ir/sources.toml OUT=$(TOP_WORK)/reports/ir \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(NUM_CORES) -exit $(TOP_FLOW)/ir_estimate.tcl

# Pictures of the placed top (build folder) and the routed top (README), drawn from the databases
# that are there without starting a stage; IMAGE_RUN names the run in the routed picture's title.
top-image: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb
	ODB=$(TOP_RESULTS)/3_place.odb PNG=$(TOP_WORK)/tlr_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(TOP_FLOW)/image.tcl
	openroad -python -no_init -threads 1 -exit $(TOP_ROOT)/flow/common/layout_image.py \
	  $(TOP_RESULTS)/6_final.odb $(TOP_ROOT)/runs/img/tlr_top_routed.png 900 $(IMAGE_RUN)

top-check: $(TOP_STAMPS)/place.done
	openroad -no_init -threads $(NUM_CORES) -exit $(TOP_ROOT)/flow/check/floorplan_top.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)

# this file is included ahead of the root Makefile's own targets
.DEFAULT_GOAL := $(TOP_DEFAULT_GOAL)
