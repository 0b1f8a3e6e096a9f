CHECK_RUN ?= final
CHECK_OUT = build/check/$(CHECK_RUN)
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
OPENROAD ?= openroad
CHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# netlists and parasitics: signoff's outputs of each level, or written from databases given as CHECK_<LEVEL>_ODB
CHECK_TOP_ODB ?=
CHECK_SLICE_ODB ?=
CHECK_TOP_NETLIST ?= $(if $(CHECK_TOP_ODB),$(CHECK_OUT)/views/tlr_top.v,build/signoff/tlr_top/layout/final.v)
CHECK_SLICE_NETLIST ?= $(if $(CHECK_SLICE_ODB),$(CHECK_OUT)/views/tlr_slice.v,build/signoff/tlr_slice/layout/final.v)
CHECK_TOP_PARASITICS ?= $(if $(CHECK_TOP_ODB),$(CHECK_OUT)/views/tlr_top,build/signoff/tlr_top/parasitics)
CHECK_SLICE_PARASITICS ?= $(if $(CHECK_SLICE_ODB),$(CHECK_OUT)/views/tlr_slice,build/signoff/tlr_slice/parasitics)
CHECK_SDC ?= constraints/tlr_top.sdc
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS FF
CHECK_CLOCKS ?= $(if $(CHECK_TOP_ODB),ideal,propagated)

# shares: the final databases of both levels
SHARES_TOP_ODB ?= $(if $(CHECK_TOP_ODB),$(CHECK_TOP_ODB),build/flow/tlr_top/results/asap7/tlr_top/base/6_final.odb)
SHARES_SLICE_ODB ?= $(if $(CHECK_SLICE_ODB),$(CHECK_SLICE_ODB),build/flow/tlr_slice/results/asap7/tlr_slice/base/6_final.odb)
HOLD_PATTERN ?= hold*

CHECK_DESIGN = LIB_DIR=$(CHECK_LIB_DIR) TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  SDC=$(CHECK_SDC) CLOCKS=$(CHECK_CLOCKS)
CHECK_SPEF = TOP_SPEF=$(if $(filter none,$(CHECK_TOP_PARASITICS)),none,$(CHECK_TOP_PARASITICS)/$$corner.spef) \
  SLICE_SPEF=$(if $(filter none,$(CHECK_SLICE_PARASITICS)),none,$(CHECK_SLICE_PARASITICS)/$$corner.spef)
CHECK_SUMMARY = ^(flat timing|setup WNS|register clock pins|group|inside|top to|slices to|clock insertion|u_slice|slice|cache|top core|clk,|reg_clk|unconstrained|no Liberty|NOTE|FAIL|PASS|Error)
CHECK_PLACED = $(if $(CHECK_TOP_ODB),$(CHECK_OUT)/views/tlr_top.v) $(if $(CHECK_SLICE_ODB),$(CHECK_OUT)/views/tlr_slice.v)

.PHONY: flat-timing clock-report shares port-slew check-tools

check-tools:
	@for tool in $(STA) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "FAIL: $$tool not found"; exit 1; }; \
	done

# netlist and placement-estimated parasitics of a placed database
$(CHECK_OUT)/views/tlr_top.v: $(CHECK_TOP_ODB)
$(CHECK_OUT)/views/tlr_slice.v: $(CHECK_SLICE_ODB)
$(CHECK_OUT)/views/%.v: flow/check/placed_views.tcl | check-tools
	@mkdir -p $(@D)
	ODB=$(if $(filter tlr_top,$*),$(CHECK_TOP_ODB),$(CHECK_SLICE_ODB)) OUT_DIR=$(@D) LEVEL=$* \
	  LIB_DIR=$(CHECK_LIB_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads 2 -exit flow/check/placed_views.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -5 $(@D)/$*.log; exit 1; }

# one session for each mode and corner; every one runs, and any failure fails the target
flat-timing: check-tools $(CHECK_PLACED)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    dir=$(CHECK_OUT)/flat/$$mode-$$corner; mkdir -p $$dir; \
	    $(CHECK_DESIGN) $(CHECK_SPEF) MODE=$$mode CORNER=$$corner REPORT_DIR=$$dir \
	      $(STA) -no_splash -threads 2 -exit flow/check/flat_timing.tcl > $$dir/sta.log 2>&1 || status=1; \
	    grep -E '$(CHECK_SUMMARY)' $$dir/sta.log; \
	  done; \
	done; \
	exit $$status

clock-report: check-tools $(CHECK_PLACED)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  dir=$(CHECK_OUT)/clock/$$corner; mkdir -p $$dir; \
	  $(CHECK_DESIGN) $(CHECK_SPEF) MODE=func CORNER=$$corner REPORT_DIR=$$dir \
	    $(STA) -no_splash -threads 2 -exit flow/check/clock_report.tcl > $$dir/sta_$$corner.log 2>&1 || status=1; \
	  grep -E '$(CHECK_SUMMARY)' $$dir/sta_$$corner.log; \
	done; \
	exit $$status

shares: check-tools
	@mkdir -p $(CHECK_OUT)
	@TOP_ODB=$(SHARES_TOP_ODB) SLICE_ODB=$(SHARES_SLICE_ODB) HOLD_PATTERN='$(HOLD_PATTERN)' REPORT=$(CHECK_OUT)/shares.txt \
	  $(OPENROAD) -no_init -threads 2 -exit flow/check/shares.tcl > $(CHECK_OUT)/shares.log 2>&1; \
	status=$$?; awk '/^databases/ { shown = 1 } shown || /^(Error|FAIL)/' $(CHECK_OUT)/shares.log; \
	exit $$status

# slew at the top's output ports on sign-off's SS extraction; a report, since sign-off judges cell pins only
PORT_SLEW_SLICE_LIB ?= build/views/tlr_slice_slow.lib
port-slew: check-tools
	@mkdir -p $(CHECK_OUT)
	@ODB=$(SHARES_TOP_ODB) SPEF=build/signoff/tlr_top/parasitics/SS.spef SLICE_LIB=$(PORT_SLEW_SLICE_LIB) \
	  SDC=$(CHECK_SDC) LIB_DIR=$(CHECK_LIB_DIR) \
	  $(OPENROAD) -no_init -threads 2 -exit flow/check/port_slew.tcl > $(CHECK_OUT)/port_slew.log 2>&1; \
	status=$$?; grep -E '^(over|outputs|FAIL|Error)' $(CHECK_OUT)/port_slew.log; \
	grep -q '^outputs over' $(CHECK_OUT)/port_slew.log && exit $$status || exit 1
