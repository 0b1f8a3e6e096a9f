HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_RESULTS ?= build/flow/tlr_top/results/asap7/tlr_top/base
HANDOFF_SLICE_RESULTS ?= build/flow/tlr_slice/results/asap7/tlr_slice/base
HANDOFF_SLICE_VIEWS ?= build/views
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CLOCK ?= build/check/final/clock
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_CASES = tests/cases/handoff

HANDOFF_TOP_ODB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_SLICE_ODB = $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_TOP = $(HANDOFF_DIR)/tlr_top
HANDOFF_SLICE = $(HANDOFF_DIR)/tlr_slice
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS FF TT
HANDOFF_MODES = func shift
HANDOFF_LIB_DIR = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_TOP_MACRO_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram7_256x32.lib
HANDOFF_SLICE_MACRO_LIBS = $(HANDOFF_LIB_DIR)/fakeram7_128x64.lib $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib
# the top routes up to M7, and M8 and M9 carry only the supply
HANDOFF_TOP_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7

# signoff's netlist and parasitics where they are there and not older than the routed database,
# else the flow's netlist and an extraction of the routed database
handoff_current = $(shell test -f $(1) && ! test $(2) -nt $(1) && echo $(1))
handoff_parasitics = $(if $(filter 3,$(words $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_current,$(1)/$(corner).spef,$(2))))),$(1),$(3))
HANDOFF_TOP_NETLIST ?= $(or $(call handoff_current,$(HANDOFF_SIGNOFF)/tlr_top/layout/final.v,$(HANDOFF_TOP_ODB)),$(HANDOFF_TOP_RESULTS)/6_final.v)
HANDOFF_SLICE_NETLIST ?= $(or $(call handoff_current,$(HANDOFF_SIGNOFF)/tlr_slice/layout/final.v,$(HANDOFF_SLICE_ODB)),$(HANDOFF_SLICE_RESULTS)/6_final.v)
HANDOFF_TOP_PARASITICS ?= $(call handoff_parasitics,$(HANDOFF_SIGNOFF)/tlr_top/parasitics,$(HANDOFF_TOP_ODB),$(HANDOFF_WORK)/tlr_top)
HANDOFF_SLICE_PARASITICS ?= $(call handoff_parasitics,$(HANDOFF_SIGNOFF)/tlr_slice/parasitics,$(HANDOFF_SLICE_ODB),$(HANDOFF_WORK)/tlr_slice)

HANDOFF_VIEWS = $(HANDOFF_TOP)/tlr_top.gds $(HANDOFF_SLICE)/tlr_slice.gds \
  $(HANDOFF_TOP)/tlr_top.lef $(HANDOFF_SLICE)/tlr_slice.lef \
  $(HANDOFF_WORK)/tlr_top_lef_check.txt $(HANDOFF_WORK)/tlr_slice_lef_check.txt \
  $(HANDOFF_TOP)/tlr_top.v $(HANDOFF_SLICE)/tlr_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tlr_top_$(corner).spef $(HANDOFF_SLICE)/tlr_slice_$(corner).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/tlr_slice_$(corner).lib $(HANDOFF_TOP)/tlr_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/tlr_top_$(mode).sdc $(HANDOFF_SLICE)/tlr_slice_$(mode).sdc) \
  $(HANDOFF_TOP)/tlr_top_scan_chains.txt $(HANDOFF_SLICE)/tlr_slice_scan_chains.txt

handoff_copy = mkdir -p $(@D) && cp $< $@

# an openroad session with its log in the work folder, whose FAIL lines are shown when it fails
handoff_run = mkdir -p $(@D) $(HANDOFF_WORK) && $(1) $(OPENROAD) -no_init -threads $(2) -exit $(3) > $(HANDOFF_WORK)/$(4).log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/$(4).log || tail -5 $(HANDOFF_WORK)/$(4).log; exit 1; }

.PHONY: handoff handoff-check-test

# The clock report comes last, so that its absence fails the target only once every view is built.
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	for corner in SS FF; do \
	  report=$(HANDOFF_CLOCK)/$$corner/clock_$$corner.txt; \
	  rm -f $(HANDOFF_DIR)/clock_$$corner.txt; \
	  if [ ! -f $$report ]; then \
	    echo "FAIL: no clock report $$report (make clock-report)"; status=1; \
	  elif [ $(HANDOFF_TOP_ODB) -nt $$report ]; then \
	    echo "FAIL: clock report $$report is older than $(HANDOFF_TOP_ODB) (make clock-report)"; status=1; \
	  else \
	    cp $$report $(HANDOFF_DIR)/; \
	  fi; \
	done; \
	echo "netlists: $(HANDOFF_TOP_NETLIST) $(HANDOFF_SLICE_NETLIST)"; \
	echo "parasitics: $(HANDOFF_TOP_PARASITICS) $(HANDOFF_SLICE_PARASITICS)"; \
	ls -l $(HANDOFF_DIR) $(HANDOFF_TOP) $(HANDOFF_SLICE); \
	exit $$status

# GDS
# The top's GDS holds the slice layout from the flow. It is checked against the slice's own GDS,
# and only the kit's fakeram macros may be empty cells.
$(HANDOFF_TOP)/tlr_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_SLICE_RESULTS)/6_final.gds flow/handoff/gds_check.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON_EXE) flow/handoff/gds_check.py $< $(HANDOFF_SLICE_RESULTS)/6_final.gds tlr_top tlr_slice 'fake.*' \
	  > $(HANDOFF_WORK)/tlr_top_gds_check.txt 2>&1 || { cat $(HANDOFF_WORK)/tlr_top_gds_check.txt; exit 1; }
	cp $< $@

$(HANDOFF_SLICE)/tlr_slice.gds: $(HANDOFF_SLICE_RESULTS)/6_final.gds
	$(handoff_copy)

# abstracts
$(HANDOFF_TOP)/tlr_top.lef: $(HANDOFF_TOP_ODB) flow/handoff/abstract.tcl
	$(call handoff_run,ODB=$< WORK_DIR=$(HANDOFF_WORK) OUT=$@ BLOCKED_LAYERS='$(HANDOFF_TOP_BLOCKED_LAYERS)',2,flow/handoff/abstract.tcl,tlr_top_lef)

$(HANDOFF_SLICE)/tlr_slice.lef: $(HANDOFF_SLICE_VIEWS)/tlr_slice.lef
	$(handoff_copy)

$(HANDOFF_WORK)/tlr_top_lef_check.txt: $(HANDOFF_TOP)/tlr_top.lef $(HANDOFF_TOP_ODB) flow/handoff/check_abstract.tcl
	$(call handoff_run,ODB=$(HANDOFF_TOP_ODB) LEF=$<,1,flow/handoff/check_abstract.tcl,tlr_top_lef_check.txt)
	mv $@.log $@

$(HANDOFF_WORK)/tlr_slice_lef_check.txt: $(HANDOFF_SLICE)/tlr_slice.lef $(HANDOFF_SLICE_ODB) flow/handoff/check_abstract.tcl
	$(call handoff_run,ODB=$(HANDOFF_SLICE_ODB) LEF=$<,1,flow/handoff/check_abstract.tcl,tlr_slice_lef_check.txt)
	mv $@.log $@

# netlists and parasitics
$(HANDOFF_TOP)/tlr_top.v: $(HANDOFF_TOP_NETLIST)
	$(handoff_copy)

$(HANDOFF_SLICE)/tlr_slice.v: $(HANDOFF_SLICE_NETLIST)
	$(handoff_copy)

$(HANDOFF_TOP)/tlr_top_%.spef: $(HANDOFF_TOP_PARASITICS)/%.spef
	$(handoff_copy)

$(HANDOFF_SLICE)/tlr_slice_%.spef: $(HANDOFF_SLICE_PARASITICS)/%.spef
	$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tlr_top/$(corner).spef) &: $(HANDOFF_TOP_ODB) flow/handoff/extract.tcl
	$(call handoff_run,ODB=$< RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules OUT=$(@D)/SS.spef,2,flow/handoff/extract.tcl,tlr_top_extract)
	cp $(@D)/SS.spef $(@D)/FF.spef && cp $(@D)/SS.spef $(@D)/TT.spef

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tlr_slice/$(corner).spef) &: $(HANDOFF_SLICE_ODB) flow/handoff/extract.tcl
	$(call handoff_run,ODB=$< RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules OUT=$(@D)/SS.spef,2,flow/handoff/extract.tcl,tlr_slice_extract)
	cp $(@D)/SS.spef $(@D)/FF.spef && cp $(@D)/SS.spef $(@D)/TT.spef

# timing views
# The slice's views are the flow's own (slice-views), written one corner a session.
$(HANDOFF_SLICE)/tlr_slice_SS.lib: $(HANDOFF_SLICE_VIEWS)/tlr_slice_slow.lib
	$(handoff_copy)

$(HANDOFF_SLICE)/tlr_slice_FF.lib: $(HANDOFF_SLICE_VIEWS)/tlr_slice_fast.lib
	$(handoff_copy)

$(HANDOFF_SLICE)/tlr_slice_TT.lib: $(HANDOFF_SLICE_VIEWS)/tlr_slice_typical.lib
	$(handoff_copy)

# one openroad session for each corner, with only that corner loaded
$(HANDOFF_TOP)/tlr_top_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/tlr_top_%.spef $(HANDOFF_SLICE)/tlr_slice_%.lib \
  constraints/tlr_top.sdc flow/handoff/load.tcl flow/handoff/timing_model.tcl
	$(call handoff_run,CORNER=$* LIB_DIR=$(HANDOFF_LIB_DIR) MACRO_LIBS='$(HANDOFF_TOP_MACRO_LIBS) $(word 3,$^)' \
	  SLICE=tlr_slice SLICE_LIB=$(word 3,$^) ODB=$< SPEF=$(word 2,$^) SDC=constraints/tlr_top.sdc \
	  DESIGN=tlr_top WORK_DIR=$(HANDOFF_WORK) OUT=$@,2,flow/handoff/timing_model.tcl,tlr_top_$*_lib)

# constraints of each mode, written out with the budgets taken against the routed tree at SS
$(HANDOFF_TOP)/tlr_top_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/tlr_top_SS.spef $(HANDOFF_SLICE)/tlr_slice_SS.lib \
  constraints/tlr_top.sdc flow/handoff/load.tcl flow/handoff/mode_sdc.tcl
	$(call handoff_run,SIGNOFF_MODE=$* CORNER=SS LIB_DIR=$(HANDOFF_LIB_DIR) MACRO_LIBS='$(HANDOFF_TOP_MACRO_LIBS) $(word 3,$^)' \
	  ODB=$< SPEF=$(word 2,$^) SDC=constraints/tlr_top.sdc OUT=$@,2,flow/handoff/mode_sdc.tcl,tlr_top_$*_sdc)

$(HANDOFF_SLICE)/tlr_slice_%.sdc: $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE)/tlr_slice_SS.spef \
  constraints/tlr_slice.sdc flow/handoff/load.tcl flow/handoff/mode_sdc.tcl
	$(call handoff_run,SIGNOFF_MODE=$* CORNER=SS LIB_DIR=$(HANDOFF_LIB_DIR) MACRO_LIBS='$(HANDOFF_SLICE_MACRO_LIBS)' \
	  ODB=$< SPEF=$(word 2,$^) SDC=constraints/tlr_slice.sdc OUT=$@,2,flow/handoff/mode_sdc.tcl,tlr_slice_$*_sdc)

# scan chain order: the listings that the flow writes with the stitch (the slice's again after its
# clock-tree order) and that scan-shift reads against the final netlists: chain, clock, length, then
# the flops from scan_in to scan_out
$(HANDOFF_TOP)/tlr_top_scan_chains.txt: $(HANDOFF_TOP_RESULTS)/scan_chains.txt
	$(handoff_copy)

$(HANDOFF_SLICE)/tlr_slice_scan_chains.txt: $(HANDOFF_SLICE_RESULTS)/scan_chains.txt
	$(handoff_copy)

# abstract check on a small L: it passes the right abstract and fails one with a pin moved to
# the outer south edge and one without the notch
handoff_case = TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef DEF=$(HANDOFF_CASES)/notch.def \
  LEF=$(HANDOFF_CASES)/notch_$(1).lef $(OPENROAD) -no_init -threads 1 -exit flow/handoff/check_abstract.tcl \
  > $(HANDOFF_WORK)/case_$(1).log 2>&1; \
  result=$$?; \
  if [ $$result -eq $(2) ] && grep -q '^$(3)' $(HANDOFF_WORK)/case_$(1).log; then \
    echo 'PASS: notch_$(1).lef gives exit status $(2) and $(3)'; \
  else \
    echo "FAIL: notch_$(1).lef gives exit status $$result, expected $(2) and $(3)"; status=1; \
  fi

handoff-check-test:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(call handoff_case,good,0,PASS); \
	$(call handoff_case,pin_moved,1,FAIL: notch_south_out: side); \
	$(call handoff_case,missing,1,FAIL: the outline has 6 corners and needs one OVERLAP polygon); \
	exit $$status
