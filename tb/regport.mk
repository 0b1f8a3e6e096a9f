REGPORT_CORNER ?= TT
REGPORT_RUN ?= final
REGPORT_OUT ?= build/regport/$(REGPORT_RUN)/$(REGPORT_CORNER)
REGPORT_NETLIST ?= build/signoff/tlr_top/layout/final.v
REGPORT_PARASITICS ?= build/signoff/tlr_top/parasitics
REGPORT_SPEF = $(if $(filter none,$(REGPORT_PARASITICS)),none,$(REGPORT_PARASITICS)/$(REGPORT_CORNER).spef)
REGPORT_FIRST ?= -100
REGPORT_LAST ?= 500
REGPORT_JOBS ?= 4
REGPORT_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STA ?= sta

REGPORT_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REGPORT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGPORT_MACROS = fakeram_256x128 fakeram7_256x32
REGPORT_LEFS = $(foreach macro,$(REGPORT_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
REGPORT_SLICE_RTL = rtl/slice/tlr_slice.v

.PHONY: regport-gls

# Icarus drops every timing check, whose delayed signals become plain copies, and the ifnone edge paths
# of the asynchronous reset flop. Any other build message fails the run.
regport-gls:
	@case "$(REGPORT_CORNER)" in TT|SS|FF) ;; *) echo "regport: corner '$(REGPORT_CORNER)' is not TT, SS or FF"; exit 1;; esac
	@for tool in iverilog vvp timeout $(STA) $(PYTHON_EXE); do \
	  command -v $$tool > /dev/null || { echo "regport: $$tool not found"; exit 1; }; \
	done
	@for file in $(REGPORT_NETLIST) $(filter-out none,$(REGPORT_SPEF)) $(REGPORT_LEFS) $(REGPORT_SLICE_RTL); do \
	  test -f $$file || { echo "regport: $$file missing"; exit 1; }; \
	done
	@test -d $(REGPORT_KIT_MODELS) || { echo "regport: $(REGPORT_KIT_MODELS) missing"; exit 1; }
	rm -rf $(REGPORT_OUT)
	mkdir -p $(REGPORT_OUT)

# models
	$(PYTHON_EXE) -B tb/regport/stubs.py --lef $(REGPORT_LEFS) --verilog $(REGPORT_SLICE_RTL):tlr_slice \
	  --out $(REGPORT_OUT)/stubs.v
	$(PYTHON_EXE) -B tb/regport/stubs.py --verilog $(REGPORT_SLICE_RTL):tlr_slice --out $(REGPORT_OUT)/slice_stub.v
	$(PYTHON_EXE) -B tb/regport/cells.py --kit $(REGPORT_KIT_MODELS) --netlist $(REGPORT_NETLIST) \
	  --stubbed tlr_slice $(REGPORT_MACROS) --out $(REGPORT_OUT)/cells.v

# delays
	CORNER=$(REGPORT_CORNER) LIB_DIR=$(REGPORT_LIB_DIR) NETLIST=$(REGPORT_NETLIST) STUBS=$(REGPORT_OUT)/slice_stub.v \
	  SPEF=$(REGPORT_SPEF) SDF=$(REGPORT_OUT)/tlr_top.sdf \
	  $(STA) -no_splash -threads 2 -exit tb/regport/write_sdf.tcl > $(REGPORT_OUT)/sdf.log 2>&1 \
	  || { tail -5 $(REGPORT_OUT)/sdf.log; exit 1; }
	@grep -q '^sdf: ' $(REGPORT_OUT)/sdf.log || { tail -5 $(REGPORT_OUT)/sdf.log; exit 1; }
	$(PYTHON_EXE) -B tb/regport/icarus_views.py --netlist $(REGPORT_NETLIST) --sdf $(REGPORT_OUT)/tlr_top.sdf \
	  --out-netlist $(REGPORT_OUT)/tlr_top_sim.v --out-sdf $(REGPORT_OUT)/tlr_top_sim.sdf --stubbed $(REGPORT_MACROS)

# bench
	iverilog -g2012 -gspecify -ginterconnect -Tmax -s tlr_regport_tb -o $(REGPORT_OUT)/bench.vvp \
	  tb/regport/tlr_regport_tb.sv $(REGPORT_OUT)/tlr_top_sim.v $(REGPORT_OUT)/cells.v $(REGPORT_OUT)/stubs.v \
	  > $(REGPORT_OUT)/build.log 2>&1 || { grep -v 'Timing checks are not supported' $(REGPORT_OUT)/build.log | tail -20; exit 1; }
	@checks=$$(grep -c 'warning: Timing checks are not supported' $(REGPORT_OUT)/build.log); \
	ifnone=$$(grep -c 'sorry: ifnone with an edge-sensitive path is not supported' $(REGPORT_OUT)/build.log); \
	other=$$(grep -v -e 'warning: Timing checks are not supported' -e 'sorry: ifnone with an edge-sensitive path' \
	  $(REGPORT_OUT)/build.log | grep -c .); \
	echo "regport: build dropped $$checks timing checks and $$ifnone ifnone edge paths"; \
	test $$ifnone -le 3 -a $$other -eq 0 || { echo "regport: unexpected build messages"; \
	  grep -v -e 'Timing checks are not supported' $(REGPORT_OUT)/build.log | head; exit 1; }

# sweep
	$(PYTHON_EXE) -B tb/regport/run.py --bench $(REGPORT_OUT)/bench.vvp --sdf $(REGPORT_OUT)/tlr_top_sim.sdf \
	  --out $(REGPORT_OUT) --jobs $(REGPORT_JOBS) --first $(REGPORT_FIRST) --last $(REGPORT_LAST) --timeout $(REGPORT_TIMEOUT)
