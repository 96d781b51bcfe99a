# ==============================================================================
# scan.mk : scan shift simulation of the final netlist
# ==============================================================================

POPPY         ?= poppy
BUILD         ?= build/kpn
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
SCAN_DIR      ?= $(BUILD)/scan
SCAN_NETLIST  ?= $(BUILD)/12_final.v
SCAN_REPORT   ?= $(BUILD)/reports/scan_chains.txt
SCAN_SEED     ?= 1
SCAN_THREADS  ?= 4

.PHONY: scan-shift FORCE

# The final stage writes its netlist beside its DEF.
$(BUILD)/12_final.v: $(BUILD)/12_final.def

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit models only the R flavour. The L and SL copies are the same text
# under their own names. The primitives of the sequential cells are guarded by
# macros, so they are defined once for the three copies.
SCAN_KIT_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MODELS    := $(foreach vt,R L SL,$(SCAN_DIR)/cells/cells_$(vt).v)

$(SCAN_DIR)/cells/cells_%.v: $(SCAN_KIT_CELLS)
	@mkdir -p $(@D)
	cat $(SCAN_KIT_CELLS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
# Traced on every run, so that the bench never shifts with lengths that belong
# to another netlist.
$(SCAN_DIR)/chains.f: $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_MODELS) scripts/scan_chains.py FORCE
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --models $(SCAN_MODELS) --output $@ --order $(SCAN_DIR)/chain_order.txt \
	    > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	cat $(SCAN_DIR)/chains.log

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
SCAN_SOURCES := tests/scan/kpn_scan_tb.sv sim/kpn_read_probe.sv sim/kpn_sram_model.sv sim/fakeram_256x128.sv \
                sim/fakeram7_256x256.sv sim/fakeram_256x64.sv

scan-shift: $(SCAN_DIR)/chains.f $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_SOURCES)
	rm -f $(SCAN_DIR)/shift.log
	printf '%s\n' $(abspath $(SCAN_SOURCES) $(SCAN_MODELS) $(SCAN_NETLIST)) > $(SCAN_DIR)/files.f
	@date +%s > $(SCAN_DIR)/shift.start
	$(POPPY) sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top kpn_scan_tb \
	    --seed $(SCAN_SEED) -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    > $(SCAN_DIR)/shift.log 2>&1 || { tail -n 30 $(SCAN_DIR)/shift.log; exit 1; }
	@echo "scan-shift $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/shift.start) )) s" >> $(SCAN_DIR)/times.txt
	grep -E '^(chain [0-9]+ length|SCAN )' $(SCAN_DIR)/shift.log
	grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log
