# ==============================================================================
# Makefile : synthesis, layout and hand-off views of kpn_top
# ==============================================================================

THREADS       ?= 8
SYNTH_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

BUILD     := build/kpn
SYNTH_DIR := $(BUILD)/synth
VIEWS_DIR := $(BUILD)/views

RTL_FILES := rtl/kpn_pkg.sv $(filter-out rtl/kpn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/kpn_func.sdc
SDC_SHIFT := constraints/kpn_shift.sdc

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FUNC) $(wildcard tools/hooks/*.tcl)

.PHONY: all synth floorplan place cts route final views signoff check-floorplan clean FORCE
all: final

include tools/tools.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so a step runs again on new content, never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/kpn_top.v

$(BUILD)/stamps/synth: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)

$(SYNTH_DIR)/kpn_top.v: $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR) $(BUILD)/logs
	@date +%s > $(BUILD)/logs/synth.start
	$(run_synthesis)
	@echo "synth $$(( $$(date +%s) - $$(cat $(BUILD)/logs/synth.start) )) s" >> $(BUILD)/logs/times.txt
	cp $(SDC_FUNC) $(SYNTH_DIR)/kpn_top.sdc

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before it. Its stamp covers that
# stage's DEF, which changes with the database's content.
LAYOUT_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_place 7_repair \
                 8_detail_place 9_cts 10_global_route 11_detail_route 12_final

previous_1_floorplan     := $(SYNTH_DIR)/kpn_top.v
previous_2_macros        := $(BUILD)/1_floorplan.def
previous_3_pins          := $(BUILD)/2_macros.def
previous_4_grid          := $(BUILD)/3_pins.def
previous_5_scan_swap     := $(BUILD)/4_grid.def
previous_6_place         := $(BUILD)/5_scan_swap.def
previous_7_repair        := $(BUILD)/6_place.def
previous_8_detail_place  := $(BUILD)/7_repair.def
previous_9_cts           := $(BUILD)/8_detail_place.def
previous_10_global_route := $(BUILD)/9_cts.def
previous_11_detail_route := $(BUILD)/10_global_route.def
previous_12_final        := $(BUILD)/11_detail_route.def

extra_6_place := flow/scan_stitch.tcl

define layout_stage
$(BUILD)/stamps/$(1): $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) flow/$(1).tcl $(extra_$(1)) $(FLOW_COMMON))

$(BUILD)/$(1).def: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/$(1).start
	$$(call run_layout,$(1))
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/logs/$(1).start) )) s" >> $(BUILD)/logs/times.txt
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(BUILD)/5_scan_swap.def
place:     $(BUILD)/8_detail_place.def
cts:       $(BUILD)/9_cts.def
route:     $(BUILD)/11_detail_route.def

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
final: $(BUILD)/kpn_top.gds

$(BUILD)/kpn_top.gds: $(BUILD)/12_final.def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd def=$(abspath $(BUILD)/12_final.def) -rd platform=$(PLATFORM_DIR) \
	    -rd output=$(abspath $@) > $(BUILD)/logs/gds.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner's timing view comes from a session that has only that corner
# loaded, so that no corner's clock-to-output leaks into the other.
views: $(BUILD)/kpn_top.gds
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	VIEW_CORNER=ss $(call run_layout,views)
	mv $(BUILD)/logs/views.log $(BUILD)/logs/views_ss.log
	VIEW_CORNER=ff $(call run_layout,views)
	mv $(BUILD)/logs/views.log $(BUILD)/logs/views_ff.log
	cp $(BUILD)/kpn_top.gds $(VIEWS_DIR)/kpn_top.gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_DEF ?= $(BUILD)/8_detail_place.def

check-floorplan: $(CHECK_DEF) $(SYNTH_DIR)/kpn_top.v
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl \
	    --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/kpn_top.v

signoff: final
	signoff run signoff/kpn.toml

clean:
	rm -rf $(BUILD)
