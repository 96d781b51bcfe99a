# ==============================================================================
# Makefile : synthesis, layout and hand-off views of kpn_top
# ==============================================================================

THREADS       ?= 8
SYNTH_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# kpn is the four-column block, kpn_c5 the five-column grade and kpn_c5_1g05
# the five-column grade at a 0.95 ns core clock. The same stage scripts build
# all three, each from its own settings. A level's defines and its core clock
# period come from its design description, which every step that reads the
# functional constraints finds through KPN_DESIGN. kpn_c5_eco1 is a functional
# ECO on the final database of kpn_c5, built by the scripts in its eco folder,
# and kpn_c5_lp the leakage recovery of kpn_c5_eco1's final database.
LEVELS               ?= kpn kpn_c5 kpn_c5_1g05 kpn_c5_eco1 kpn_c5_lp kpn_c5_sp kpn_c5_mo1
LEVEL                ?= kpn
DESIGN_kpn           := design.json
DESIGN_kpn_c5        := designs/kpn_c5.json
DESIGN_kpn_c5_1g05   := designs/kpn_c5_1g05.json
DESIGN_kpn_c5_eco1   := designs/kpn_c5_eco1.json
DESIGN_kpn_c5_lp     := designs/kpn_c5_eco1.json
DESIGN_kpn_c5_sp     := designs/kpn_c5_eco1.json
DESIGN_kpn_c5_mo1    := designs/kpn_c5_mo1.json
SETTINGS_kpn         := flow/settings.tcl
SETTINGS_kpn_c5      := flow/settings_kpn_c5.tcl
SETTINGS_kpn_c5_1g05 := flow/settings_kpn_c5_1g05.tcl
SETTINGS_kpn_c5_eco1 := flow/settings_kpn_c5_eco1.tcl
SETTINGS_kpn_c5_lp   := flow/settings_kpn_c5_lp.tcl
SETTINGS_kpn_c5_sp   := flow/settings_kpn_c5_lp.tcl
SETTINGS_kpn_c5_mo1  := flow/settings_kpn_c5_lp.tcl
DESIGN               := $(DESIGN_$(LEVEL))
SETTINGS             := $(SETTINGS_$(LEVEL))
ifeq ($(DESIGN),)
$(error unknown level $(LEVEL), not one of $(LEVELS))
endif
RTL_DEFINES          := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')
export KPN_DESIGN    := $(abspath $(DESIGN))

BUILD     := build/$(LEVEL)
CI_LEVELS := $(addprefix ci-,$(LEVELS))
SYNTH_DIR := $(BUILD)/synth
VIEWS_DIR := $(BUILD)/views

RTL_FILES := rtl/kpn_pkg.sv $(filter-out rtl/kpn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The ECO level's RTL and bench are the released ones with its patches
# applied, in a copy that its design description names.
ECO_LEVEL := kpn_c5_eco1
ECO_BASE  := kpn_c5
ECO_DIR   := eco/$(ECO_LEVEL)
ECO_SRC   := build/$(ECO_LEVEL)/src
ifeq ($(LEVEL),$(ECO_LEVEL))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
endif

# The metal-only ECO level's RTL and bench are the ECO level's patched copy
# with its own patches applied after the ECO level's.
MO1_LEVEL   := kpn_c5_mo1
MO1_DIR     := eco/$(MO1_LEVEL)
MO1_SRC     := build/$(MO1_LEVEL)/src
MO1_PATCHES := $(sort $(wildcard $(MO1_DIR)/*.patch))
ifeq ($(LEVEL),$(MO1_LEVEL))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
endif

# The recovery level and the spare-cell level take the ECO level's RTL, bench
# and reference netlist.
LP_LEVEL := kpn_c5_lp
LP_DIR   := eco/$(LP_LEVEL)
SP_LEVEL := kpn_c5_sp
SP_DIR   := eco/$(SP_LEVEL)
ifneq ($(filter $(LEVEL),$(LP_LEVEL) $(SP_LEVEL)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SYNTH_DIR := build/$(ECO_LEVEL)/synth
endif
SDC_FUNC  := constraints/kpn_func.sdc
SDC_SHIFT := constraints/kpn_shift.sdc

# Settings files that a level's settings source, such as a frozen outline
SETTINGS_INCLUDED := $(addprefix flow/,$(shell sed -n 's|^source .*/\(settings[a-z0-9_]*\.tcl\)$$|\1|p' $(SETTINGS)))

FLOW_COMMON := flow/setup.tcl $(SETTINGS) $(SETTINGS_INCLUDED) $(DESIGN) $(SDC_FUNC) $(SDC_SHIFT) $(wildcard tools/hooks/*.tcl)

.PHONY: all synth floorplan place cts route final views signoff signoff-level check-floorplan clean FORCE \
        ci ci-level $(CI_LEVELS) bench unit vt-mix clock-report early stall-report
all: final

include tools/tools.mk
include tools/scan.mk
include tests/mo1.mk

# ------------------------------------------------------------------------------
# ECO sources
# ------------------------------------------------------------------------------
# The released RTL and bench are copied and the ECO's patches applied to the
# copy. A patch that needs an offset, fuzz or a rejected hunk stops the build.
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_ORIGINAL := $(sort $(wildcard rtl/*.sv)) tb/kpn_tb.sv

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

build/$(ECO_LEVEL)/stamps/patch: FORCE
	$(call stamp,$(ECO_ORIGINAL) $(ECO_PATCHES))

$(ECO_SRC)/applied: build/$(ECO_LEVEL)/stamps/patch
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(ECO_SRC)/rtl/
	cp tb/kpn_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	    log=$(ECO_SRC)/$$(basename $$patch).log; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	        && ! grep -qiE "offset|fuzz|failed|reject" $$log \
	        || { cat $$log; echo "ECO patch $$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

$(ECO_SRC)/%: $(ECO_SRC)/applied ;

.PHONY: mo1-src
mo1-src: $(MO1_SRC)/applied

build/$(MO1_LEVEL)/stamps/patch: FORCE
	$(call stamp,$(ECO_ORIGINAL) $(ECO_PATCHES) $(MO1_PATCHES))

$(MO1_SRC)/applied: build/$(MO1_LEVEL)/stamps/patch
	rm -rf $(MO1_SRC)
	mkdir -p $(MO1_SRC)/rtl $(MO1_SRC)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(MO1_SRC)/rtl/
	cp tb/kpn_tb.sv $(MO1_SRC)/tb/
	for patch in $(ECO_PATCHES) $(MO1_PATCHES); do \
	    log=$(MO1_SRC)/$$(basename $$(dirname $$patch))_$$(basename $$patch).log; \
	    patch -d $(MO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	        && ! grep -qiE "offset|fuzz|failed|reject" $$log \
	        || { cat $$log; echo "ECO patch $$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

$(MO1_SRC)/%: $(MO1_SRC)/applied ;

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

ifneq ($(filter $(LEVEL),$(LP_LEVEL) $(SP_LEVEL)),)
$(SYNTH_DIR)/kpn_top.v: FORCE
	$(MAKE) LEVEL=$(ECO_LEVEL) THREADS=$(THREADS) $@
else
$(BUILD)/stamps/synth: $(RTL_FILES) $(DESIGN) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN) $(SDC_FUNC) tools/synth.tcl)

$(SYNTH_DIR)/kpn_top.v: $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR) $(BUILD)/logs
	@date +%s > $(BUILD)/logs/synth.start
	$(run_synthesis)
	@echo "synth $$(( $$(date +%s) - $$(cat $(BUILD)/logs/synth.start) )) s" >> $(BUILD)/logs/times.txt
	cp $(SDC_FUNC) $(SYNTH_DIR)/kpn_top.sdc
endif

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before it. Its stamp covers that
# stage's DEF, which changes with the database's content.
LAYOUT_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_place 7_repair \
                 8_detail_place 9_cts 10_global_route 11_detail_route \
                 11_hold_eco 12_final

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
previous_11_hold_eco     := $(BUILD)/11_detail_route.def
previous_12_final        := $(BUILD)/11_hold_eco.def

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
ifeq ($(LEVEL),$(LP_LEVEL))

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------
# The recovery starts from the ECO level's final database, which that level's
# own rules rebuild, and never writes into its folder. The rounds time the
# start DEF with the steps applied, four sessions at a time.
LP_START         := build/$(ECO_LEVEL)/12_final.def
LP_START_DB      := build/$(ECO_LEVEL)/12_final.odb
LP_START_NETLIST := build/$(ECO_LEVEL)/12_final.v
LP_CHAINS        := build/$(ECO_LEVEL)/reports/scan_chains.txt
LP_SETTINGS      := flow/settings_kpn_c5_lp.tcl
override LP_THREADS := $(shell sed -n 's/^set lp_timing_threads \([0-9][0-9]*\)$$/\1/p' $(LP_SETTINGS))
ifeq ($(LP_THREADS),)
$(error $(LP_SETTINGS) sets no lp_timing_threads)
endif
LP_SCRIPTS       := $(LP_DIR)/lp_rounds.py $(LP_DIR)/lp_cells.py $(LP_DIR)/lp_timing.tcl

$(LP_START): FORCE
	$(MAKE) LEVEL=$(ECO_LEVEL) THREADS=$(THREADS) $@

$(LP_START_DB) $(LP_START_NETLIST) $(LP_CHAINS): $(LP_START)

$(BUILD)/lp_library.json: $(LP_DIR)/lp_liberty.py
	@mkdir -p $(BUILD)
	python3 $(LP_DIR)/lp_liberty.py --platform $(PLATFORM_DIR) --output $@.new
	mv $@.new $@

$(BUILD)/stamps/lp_rounds: $(LP_START) FORCE
	$(call stamp,$(LP_START) $(LP_START_NETLIST) $(LP_SCRIPTS) $(LP_DIR)/lp_liberty.py $(LP_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(DESIGN))

$(BUILD)/lp_steps.txt: $(BUILD)/stamps/lp_rounds $(BUILD)/lp_library.json
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/lp_rounds.start
	rm -rf $(BUILD)/rounds
	python3 $(LP_DIR)/lp_rounds.py --start-def $(LP_START) --netlist $(LP_START_NETLIST) \
	    --library $(BUILD)/lp_library.json --sdc-func $(SDC_FUNC) --sdc-shift $(SDC_SHIFT) \
	    --platform $(PLATFORM_DIR) --timing-script $(LP_DIR)/lp_timing.tcl --threads $(LP_THREADS) \
	    --work $(BUILD)/rounds --steps $@ --summary $(BUILD)/reports/lp_rounds.json \
	    > $(BUILD)/logs/lp_rounds.log 2>&1 || { tail -n 20 $(BUILD)/logs/lp_rounds.log; exit 1; }
	rm -f $@.partial
	@echo "lp_rounds $$(( $$(date +%s) - $$(cat $(BUILD)/logs/lp_rounds.start) )) s" >> $(BUILD)/logs/times.txt

$(BUILD)/stamps/lp_final: $(BUILD)/lp_steps.txt FORCE
	$(call stamp,$(BUILD)/lp_steps.txt $(LP_START_DB) $(LP_DIR)/lp_final.tcl $(FLOW_COMMON))

$(BUILD)/12_final.def: $(BUILD)/stamps/lp_final $(LP_CHAINS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/lp_final.start
	$(call run_lp,lp_final)
	cp $(LP_CHAINS) $(BUILD)/reports/scan_chains.txt
	@echo "lp_final $$(( $$(date +%s) - $$(cat $(BUILD)/logs/lp_final.start) )) s" >> $(BUILD)/logs/times.txt

$(BUILD)/reports/scan_chains.txt: $(BUILD)/12_final.def

# The recovery report compares the final DEF with the start and fails on a
# step of an excluded cell.
.PHONY: recovery-report
recovery-report: $(BUILD)/12_final.def $(BUILD)/lp_library.json
	python3 $(LP_DIR)/lp_report.py --start-def $(LP_START) --final-def $(BUILD)/12_final.def \
	    --netlist $(LP_START_NETLIST) --library $(BUILD)/lp_library.json \
	    --rounds $(BUILD)/reports/lp_rounds.json --start-timing $(BUILD)/rounds/round_0/SS_func.tsv \
	    --output $(BUILD)/reports/recovery.txt
	tail -n 1 $(BUILD)/reports/recovery.txt | grep -qx "RECOVERY PASS"

# Layout picture for the run records, with the cells coloured by Vt (SLVT
# red, LVT yellow, RVT blue, macros grey)
.PHONY: lp-picture
lp-picture: $(BUILD)/12_final.def
	python3 $(LP_DIR)/vt_picture.py --final $(BUILD)/12_final.def \
	    --platform $(PLATFORM_DIR) --output runs/$(LEVEL)_layout.png

else ifeq ($(LEVEL),$(SP_LEVEL))

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The spare clusters go into the fill of the recovered final database, which
# the recovery's own rules rebuild; its folder is never written.
SP_START         := build/$(LP_LEVEL)/12_final.def
SP_START_DB      := build/$(LP_LEVEL)/12_final.odb
SP_START_NETLIST := build/$(LP_LEVEL)/12_final.v
SP_CHAINS        := build/$(LP_LEVEL)/reports/scan_chains.txt
SP_LEFS          := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(SP_START): FORCE
	$(MAKE) LEVEL=$(LP_LEVEL) THREADS=$(THREADS) $@

$(SP_START_DB) $(SP_START_NETLIST) $(SP_CHAINS): $(SP_START)

$(BUILD)/stamps/sp_plan: $(SP_START) FORCE
	$(call stamp,$(SP_START) $(SP_START_NETLIST) $(SP_CHAINS) $(SP_DIR)/sp_plan.py $(LP_DIR)/lp_cells.py)

$(BUILD)/sp_plan.tcl: $(BUILD)/stamps/sp_plan
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	python3 $(SP_DIR)/sp_plan.py --def $(SP_START) --netlist $(SP_START_NETLIST) --lefs $(SP_LEFS) \
	    --start-chains $(SP_CHAINS) --chains $(BUILD)/reports/scan_chains.txt \
	    --plan $@.new --spares $(BUILD)/sp_spares.txt --summary $(BUILD)/reports/sp_plan.json \
	    > $(BUILD)/logs/sp_plan.log 2>&1 || { cat $(BUILD)/logs/sp_plan.log; exit 1; }
	mv $@.new $@
	cat $(BUILD)/logs/sp_plan.log

$(BUILD)/stamps/sp_insert: $(BUILD)/sp_plan.tcl FORCE
	$(call stamp,$(BUILD)/sp_plan.tcl $(BUILD)/sp_spares.txt $(SP_START_DB) $(SP_START) $(SP_DIR)/sp_insert.tcl \
	    $(SP_DIR)/sp_extend.py $(SP_DIR)/sp_plan.py $(FLOW_COMMON))

$(BUILD)/12_final.def: $(BUILD)/stamps/sp_insert
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/sp_insert.start
	$(call run_sp,sp_insert)
	@echo "sp_insert $$(( $$(date +%s) - $$(cat $(BUILD)/logs/sp_insert.start) )) s" >> $(BUILD)/logs/times.txt

$(BUILD)/sp_spares.txt: $(BUILD)/sp_plan.tcl

# The plan writes the level's chain file; it belongs to the final database
$(BUILD)/reports/scan_chains.txt: $(BUILD)/12_final.def

# Layout picture for the run records, with the spare cells ringed
.PHONY: sp-picture
sp-picture: $(BUILD)/12_final.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/12_final.def PICTURE=$(BUILD)/reports/layout.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit $(ECO_DIR)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 $(ECO_DIR)/mark_cells.py --start $(SP_START) --final $(BUILD)/12_final.def \
	    --picture $(BUILD)/reports/layout.png --output runs/$(LEVEL)_layout.png

$(BUILD)/reports/spare_cells.txt: $(BUILD)/12_final.def

else ifeq ($(LEVEL),$(MO1_LEVEL))

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------
# The patch is taken from the reference netlist between the cut points and
# the changed registers, mapped onto the spare kinds and given the nearest
# free spares of the spare-cell level's final database, which is never written.
MO1_START         := build/$(SP_LEVEL)/12_final.def
MO1_START_DB      := build/$(SP_LEVEL)/12_final.odb
MO1_START_NETLIST := build/$(SP_LEVEL)/12_final.v
MO1_SPARES        := build/$(SP_LEVEL)/reports/spare_cells.txt
MO1_LIBERTY       := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MO1_SCRIPTS       := $(MO1_DIR)/mo1_plan.py $(MO1_DIR)/mo1_logic.py $(MO1_DIR)/changed_registers.txt

$(MO1_START): FORCE
	$(MAKE) LEVEL=$(SP_LEVEL) THREADS=$(THREADS) $@

$(MO1_START_DB) $(MO1_START_NETLIST) $(MO1_SPARES): $(MO1_START)

$(BUILD)/stamps/mo1_patch: $(MO1_START) $(SYNTH_DIR)/kpn_top.v FORCE
	$(call stamp,$(MO1_START_NETLIST) $(SYNTH_DIR)/kpn_top.v $(MO1_SCRIPTS))

$(BUILD)/mo1_patch.v: $(BUILD)/stamps/mo1_patch
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	python3 $(MO1_DIR)/mo1_plan.py patch --reference $(SYNTH_DIR)/kpn_top.v --start $(MO1_START_NETLIST) \
	    --liberty $(MO1_LIBERTY) --changed $(MO1_DIR)/changed_registers.txt --patch $@.new \
	    --dont-use $(BUILD)/mo1_dont_use.txt --summary $(BUILD)/reports/eco_plan.json \
	    > $(BUILD)/logs/mo1_patch.log 2>&1 || { cat $(BUILD)/logs/mo1_patch.log; exit 1; }
	mv $@.new $@
	cat $(BUILD)/logs/mo1_patch.log

$(BUILD)/mo1_mapped.v: $(BUILD)/mo1_patch.v
	$(call run_patch_map,$(BUILD)/mo1_patch.v,$(BUILD)/mo1_dont_use.txt,$@)

$(BUILD)/stamps/mo1_spares: $(BUILD)/mo1_mapped.v FORCE
	$(call stamp,$(BUILD)/mo1_mapped.v $(BUILD)/reports/eco_plan.json $(MO1_START) $(MO1_SPARES) $(MO1_SCRIPTS))

$(BUILD)/eco_plan.tcl: $(BUILD)/stamps/mo1_spares
	python3 $(MO1_DIR)/mo1_plan.py spares --mapped $(BUILD)/mo1_mapped.v --start $(MO1_START_NETLIST) \
	    --start-def $(MO1_START) --spares $(MO1_SPARES) --plan $@.new --used $(BUILD)/reports/used_spares.txt \
	    --rename $(BUILD)/reports/register_names.sed --spare-list $(BUILD)/reports/spare_cells.txt \
	    --summary $(BUILD)/reports/eco_plan.json > $(BUILD)/logs/mo1_spares.log 2>&1 \
	    || { cat $(BUILD)/logs/mo1_spares.log; exit 1; }
	mv $@.new $@
	cat $(BUILD)/logs/mo1_spares.log

$(BUILD)/stamps/mo1_edit: $(BUILD)/eco_plan.tcl FORCE
	$(call stamp,$(BUILD)/eco_plan.tcl $(MO1_START_DB) $(MO1_DIR)/mo1_edit.tcl $(FLOW_COMMON))

$(BUILD)/12_final.def: $(BUILD)/stamps/mo1_edit
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/mo1_edit.start
	$(call run_mo1,mo1_edit)
	cp build/$(SP_LEVEL)/reports/scan_chains.txt $(BUILD)/reports/scan_chains.txt
	@echo "mo1_edit $$(( $$(date +%s) - $$(cat $(BUILD)/logs/mo1_edit.start) )) s" >> $(BUILD)/logs/times.txt

$(BUILD)/reports/scan_chains.txt $(BUILD)/reports/used_spares.txt: $(BUILD)/12_final.def

# Layout picture for the run records, with the used spares ringed
.PHONY: mo1-picture
mo1-picture: $(BUILD)/12_final.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/12_final.def PICTURE=$(BUILD)/reports/layout.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit $(ECO_DIR)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 $(MO1_DIR)/mark_used.py --final $(BUILD)/12_final.def --used $(BUILD)/reports/used_spares.txt \
	    --picture $(BUILD)/reports/layout.png --output runs/$(LEVEL)_layout.png

# The final-netlist proof names the spare flops of the new registers as the
# reference does
equiv-final: EQUIV_RENAME := $(BUILD)/reports/register_names.sed

else ifneq ($(LEVEL),$(ECO_LEVEL))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))
else

# ------------------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------------------
# The ECO starts from the final database of its base level, which that level's
# own rules rebuild, and never writes into the base level's folder.
ECO_START     := build/$(ECO_BASE)/12_final.def
ECO_START_DB  := build/$(ECO_BASE)/12_final.odb
ECO_STAGES    := eco_1_edit eco_2_repair eco_3_final
ECO_LEFS      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO_START): FORCE
	$(MAKE) LEVEL=$(ECO_BASE) THREADS=$(THREADS) $@

build/$(ECO_BASE)/synth/kpn_top.v build/$(ECO_BASE)/reports/scan_chains.txt: $(ECO_START)

$(BUILD)/stamps/eco_plan: $(ECO_START) $(SYNTH_DIR)/kpn_top.v FORCE
	$(call stamp,$(ECO_START) $(SYNTH_DIR)/kpn_top.v build/$(ECO_BASE)/synth/kpn_top.v \
	    build/$(ECO_BASE)/reports/scan_chains.txt $(ECO_DIR)/eco_plan.py $(ECO_DIR)/changed_registers.txt)

$(BUILD)/eco_plan.tcl: $(BUILD)/stamps/eco_plan
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	python3 $(ECO_DIR)/eco_plan.py --reference $(SYNTH_DIR)/kpn_top.v \
	    --released build/$(ECO_BASE)/synth/kpn_top.v --start $(ECO_START) \
	    --start-chains build/$(ECO_BASE)/reports/scan_chains.txt --changed $(ECO_DIR)/changed_registers.txt --lefs $(ECO_LEFS) \
	    --plan $@.new --chains $(BUILD)/reports/scan_chains.txt --summary $(BUILD)/reports/eco_plan.json \
	    > $(BUILD)/logs/eco_plan.log 2>&1 || { cat $(BUILD)/logs/eco_plan.log; exit 1; }
	mv $@.new $@
	grep -E "^(new|changed|cone|start|fill|ECO)" $(BUILD)/logs/eco_plan.log

previous_eco_1_edit   := $(BUILD)/eco_plan.tcl
previous_eco_2_repair := $(BUILD)/eco_1_edit.def
previous_eco_3_final  := $(BUILD)/eco_2_repair.def
output_eco_1_edit     := $(BUILD)/eco_1_edit.def
output_eco_2_repair   := $(BUILD)/eco_2_repair.def
output_eco_3_final    := $(BUILD)/12_final.def

define eco_stage
$(BUILD)/stamps/$(1): $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) $(ECO_DIR)/$(1).tcl $(ECO_DIR)/eco_common.tcl $(FLOW_COMMON))

$(output_$(1)): $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/$(1).start
	$$(call run_eco,$(1))
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/logs/$(1).start) )) s" >> $(BUILD)/logs/times.txt
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# Layout picture for the run records, with the ECO's new cells ringed
.PHONY: eco-picture
eco-picture: $(BUILD)/12_final.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/12_final.def PICTURE=$(BUILD)/reports/layout.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit $(ECO_DIR)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 $(ECO_DIR)/mark_cells.py --start $(ECO_START) --final $(BUILD)/12_final.def \
	    --picture $(BUILD)/reports/layout.png --output runs/$(LEVEL)_layout.png

endif

floorplan: $(BUILD)/5_scan_swap.def
place:     $(BUILD)/8_detail_place.def
cts:       $(BUILD)/9_cts.def
route:     $(BUILD)/11_detail_route.def

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
final: $(BUILD)/kpn_top.gds $(BUILD)/reports/final_timing.txt

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
# The final DEF is timed as at sign-off, in one timer session per corner and
# mode, each extracting the wires itself. The layout tool's own final report
# reads its router's parasitics and is left aside.
FINAL_SESSIONS := SS_func FF_func SS_shift FF_shift

$(BUILD)/reports/final_timing.txt: $(BUILD)/12_final.def flow/final_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(DESIGN)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	pids=; for session in $(FINAL_SESSIONS); do \
	    corner=$${session%_*}; mode=$${session#*_}; \
	    env DEF=$(BUILD)/12_final.def SDC=$$( [ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ) \
	        PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode REPORT=$(BUILD)/reports/final_$$session.rpt \
	        openroad -threads 2 -no_splash -exit flow/final_timing.tcl > $(BUILD)/logs/final_$$session.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for session in $(FINAL_SESSIONS); do \
	    report=$(BUILD)/reports/final_$$session.rpt; \
	    setup=$$(sed -n 's/^worst slack max //p' $$report); hold=$$(sed -n 's/^worst slack min //p' $$report); \
	    [ -n "$$setup" ] && [ -n "$$hold" ] || { echo "final timing: no slack in $$report"; exit 1; }; \
	    echo "$$session setup $$setup hold $$hold"; \
	done > $@.new
	mv $@.new $@
	cat $@

$(BUILD)/kpn_top.gds: $(BUILD)/12_final.def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd def=$(abspath $(BUILD)/12_final.def) -rd platform=$(PLATFORM_DIR) \
	    -rd output=$(abspath $@) > $(BUILD)/logs/gds.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner's timing view comes from a session that has only that corner
# loaded, so that no corner's clock-to-output leaks into the other.
# The standalone SDC of each mode and corner carries plain port budgets in
# place of the project's reference registers, for a timer without the sign-off
# procedures. It is made from the hand-off netlist and the corner's SPEF in a
# timer session of that corner alone, so the views come first. SDCs of an
# earlier build are removed, because every SDC in the views is made here.
views: $(BUILD)/kpn_top.gds
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	rm -f $(VIEWS_DIR)/*.sdc
	@date +%s > $(BUILD)/logs/views.start
	VIEW_CORNER=ss $(call run_layout,views)
	mv $(BUILD)/logs/views.log $(BUILD)/logs/views_ss.log
	VIEW_CORNER=tt $(call run_layout,views)
	mv $(BUILD)/logs/views.log $(BUILD)/logs/views_tt.log
	VIEW_CORNER=ff $(call run_layout,views)
	mv $(BUILD)/logs/views.log $(BUILD)/logs/views_ff.log
	for corner in ss tt ff; do \
	    for mode in func shift; do \
	        log=$(BUILD)/logs/standalone_sdc_$${mode}_$$corner.log; \
	        env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(BUILD)) VIEW_CORNER=$$corner SDC_MODE=$$mode \
	            SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) \
	            openroad -threads $(THREADS) -no_splash -exit flow/standalone_sdc.tcl > $$log 2>&1 \
	            || { echo "standalone SDC $$mode $$corner failed, see $$log"; exit 1; }; \
	    done; \
	done
	cp $(BUILD)/kpn_top.gds $(VIEWS_DIR)/kpn_top.gds
	$(if $(filter $(LEVEL),$(SP_LEVEL) $(MO1_LEVEL)),cp $(BUILD)/reports/spare_cells.txt $(VIEWS_DIR)/spare_cells.txt)
	@echo "views $$(( $$(date +%s) - $$(cat $(BUILD)/logs/views.start) )) s" >> $(BUILD)/logs/times.txt

# Each Liberty view and each standalone SDC read once in a fresh timer
# session, the SDC beside the project's own on the same netlist and SPEF at
# the same corner
.PHONY: views-readback
views-readback:
	python3 scripts/views_readback.py --views $(VIEWS_DIR) --out $(BUILD)/readback \
	    --platform $(PLATFORM_DIR) --jobs $(THREADS)

# Digests of every level's final DEF and GDS, to compare rebuilds: the md5 of
# the DEF, and that of the GDS with the writer's date stamps set to zero
.PHONY: digests
digests:
	python3 scripts/gds_digest.py $(addprefix build/,$(LEVELS))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_DEF ?= $(BUILD)/8_detail_place.def

check-floorplan: $(CHECK_DEF) $(SYNTH_DIR)/kpn_top.v
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings $(SETTINGS) \
	    --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/kpn_top.v

# Spare clusters, reach and connections. At the metal-only level the spares
# used by the ECO come from its list, and every other spare must be as it is
# at the spare-cell level.
SPARE_ARGS := --spares $(BUILD)/reports/spare_cells.txt
ifeq ($(LEVEL),$(MO1_LEVEL))
SPARE_ARGS := --spares build/$(SP_LEVEL)/reports/spare_cells.txt --start-def build/$(SP_LEVEL)/12_final.def --start-netlist build/$(SP_LEVEL)/12_final.v \
              --used $(BUILD)/reports/used_spares.txt
endif

.PHONY: spare-report
spare-report: $(BUILD)/12_final.def
	python3 scripts/spare_report.py --def $(BUILD)/12_final.def --netlist $(BUILD)/12_final.v $(SPARE_ARGS) \
	    --platform $(PLATFORM_DIR) --output $(BUILD)/reports/spare_report.txt > $(BUILD)/logs/spare_report.log 2>&1 || true
	sed -n '/^unit/,/^$$/p' $(BUILD)/reports/spare_report.txt
	tail -n 3 $(BUILD)/reports/spare_report.txt
	tail -n 1 $(BUILD)/reports/spare_report.txt | grep -qx "SPARE PASS"

# The masks that the metal-only ECO changes: the two levels' GDS layer by
# layer, every base layer identical
PYTHON_EXE ?= python3
MASKS_THREADS ?= 4

.PHONY: changed-masks
changed-masks: $(BUILD)/kpn_top.gds
	$(PYTHON_EXE) scripts/gds_layers.py --before build/$(SP_LEVEL)/kpn_top.gds --after $(BUILD)/kpn_top.gds \
	    --platform $(PLATFORM_DIR) --threads $(MASKS_THREADS) --output $(BUILD)/reports/changed_masks.txt \
	    > $(BUILD)/logs/changed_masks.log 2>&1 || true
	grep -E "^(changed masks|MASKS)" $(BUILD)/reports/changed_masks.txt
	tail -n 1 $(BUILD)/reports/changed_masks.txt | grep -qx "MASKS PASS"

# Scan-enable slew at the chained spare flops, with scan_en released from
# its case analysis
.PHONY: se-slew
se-slew: $(BUILD)/12_final.def
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	env DEF=$(BUILD)/12_final.def SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPARES=build/$(SP_LEVEL)/reports/spare_cells.txt REPORT=$(BUILD)/reports/se_slew.txt \
	    openroad -threads 2 -no_splash -exit $(SP_DIR)/se_slew.tcl > $(BUILD)/logs/se_slew.log 2>&1 || true
	cat $(BUILD)/reports/se_slew.txt
	tail -n 1 $(BUILD)/reports/se_slew.txt | grep -qx "SE SLEW PASS"

vt-mix: $(BUILD)/12_final.def
	python3 scripts/check_vt_mix.py $(BUILD)/12_final.def

# Insertion delay and skew of both clocks at the slow and the fast corner
clock-report: $(BUILD)/12_final.def
	@mkdir -p $(BUILD)/reports
	for corner in SS FF; do \
	    env DEF=$(BUILD)/12_final.def SPEF=$(BUILD)/12_final.spef SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) \
	        CORNER=$$corner openroad -no_splash -exit scripts/clock_report.tcl > $(BUILD)/reports/clock_$$corner.log 2>&1; \
	    grep -E "^(clk|pclk) |CLOCK" $(BUILD)/reports/clock_$$corner.log; \
	    grep -qx "CLOCK PASS" $(BUILD)/reports/clock_$$corner.log || exit 1; \
	done

# Stall paths from the registered m_axis_tready, the exceptions on them and
# the worst endpoints, in one session per corner and mode. Each session
# extracts the final DEF's wires itself, as the sign-off does, and does not
# read the flow's SPEF.
STALL_SDC_FUNC  ?= $(SDC_FUNC)
STALL_SDC_SHIFT ?= $(SDC_SHIFT)
STALL_THREADS   ?= 4

stall-report: $(BUILD)/12_final.def
	@mkdir -p $(BUILD)/reports
	@status=0; \
	for session in "SS func $(STALL_SDC_FUNC)" "FF func $(STALL_SDC_FUNC)" "FF shift $(STALL_SDC_SHIFT)"; do \
	    set -- $$session; \
	    report=$(BUILD)/reports/stall_$$1_$$2.log; \
	    echo "$$1 $$2 ($$3):"; \
	    env DEF=$(BUILD)/12_final.def SDC=$$3 PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$1 MODE=$$2 \
	        openroad -threads $(STALL_THREADS) -no_splash -exit scripts/stall_report.tcl > $$report 2>&1; \
	    grep -E "^(STALL|SRAM enable|clock-gate enable|pipeline hold|worst|Session time)" $$report; \
	    tail -n 1 $$report | grep -qx "STALL PASS" || { echo "STALL FAIL: $$1 $$2 did not pass, see $$report"; status=1; }; \
	done; \
	exit $$status

# Worst setup (SS) and hold (FF) slack of each path class in func mode, one
# session per corner. The layout is no prerequisite, so that the report never
# starts the flow. KPN_DESIGN of another level on the command line times the
# layout at that level's clk period.
PATH_DEF     ?= $(BUILD)/12_final.def
PATH_THREADS ?= 4

.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD)/reports
	@test -f $(PATH_DEF) || { echo "PATH CLASSES FAIL: no layout $(PATH_DEF)"; exit 1; }
	@status=0; \
	for corner in SS FF; do \
	    report=$(BUILD)/reports/path_classes_$$corner.log; \
	    echo "$$corner func ($(PATH_DEF), $(notdir $(KPN_DESIGN))):"; \
	    env DEF=$(PATH_DEF) SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	        openroad -threads $(PATH_THREADS) -no_splash -exit scripts/path_classes.tcl > $$report 2>&1; \
	    grep -E "^(CLASS |FAILED|Session time)" $$report; \
	    tail -n 1 $$report | grep -qx "PATH CLASSES PASS" || { echo "PATH CLASSES FAIL: $$corner, see $$report"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
# The logit-to-output latency is measured by the softmax unit bench.
UNIT_DIR    := build/unit
UNIT_FLAGS  := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
               --x-assign unique --x-initial unique
UNIT_COMMON := rtl/kpn_pkg.sv sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv \
               sim/kpn_read_probe.sv sim/kpn_sram_model.sv sim/fakeram_256x128.sv \
               sim/fakeram7_256x256.sv sim/fakeram_256x64.sv rtl/kpn_clock_gate.sv rtl/kpn_sram.sv
CORE_FILES  := rtl/kpn_pe.sv rtl/kpn_mac_array.sv rtl/kpn_requant.sv rtl/kpn_fm_pack.sv \
               rtl/kpn_sequencer.sv rtl/kpn_window_gen.sv rtl/kpn_core.sv tests/unit/kpn_core_tb.sv
REQUANT_FILES := rtl/kpn_requant.sv tests/unit/kpn_requant_tb.sv
SOFTMAX_FILES := rtl/kpn_csa_tree.sv rtl/kpn_partial_products.sv rtl/kpn_exponent.sv \
               rtl/kpn_divide_stage.sv rtl/kpn_reciprocal.sv rtl/kpn_softmax.sv rtl/kpn_kernel_apply.sv \
               tests/unit/kpn_softmax_tb.sv
PERIPH_FILES := rtl/kpn_sync_bit.sv rtl/kpn_reset_sync.sv rtl/kpn_reset_ctrl.sv rtl/kpn_tile_loader.sv \
               rtl/kpn_output_stage.sv rtl/kpn_wm_port.sv rtl/kpn_cdc_command.sv rtl/kpn_cdc_event.sv \
               rtl/kpn_cdc_count.sv rtl/kpn_apb_regs.sv tests/unit/kpn_periph_tb.sv

unit:
	@mkdir -p $(UNIT_DIR)
	for columns in 4 5; do \
	    verilator $(UNIT_FLAGS) --top-module kpn_core_tb -GCOLUMNS=$$columns -Mdir $(UNIT_DIR)/core$$columns \
	        -o core_tb $(UNIT_COMMON) $(CORE_FILES) > $(UNIT_DIR)/core$$columns.build.log 2>&1 || exit 1; \
	    $(UNIT_DIR)/core$$columns/core_tb +verilator+rand+reset+2 | tee $(UNIT_DIR)/core$$columns.log | grep -qx "BENCH PASS" || exit 1; \
	    $(UNIT_DIR)/core$$columns/core_tb +verilator+rand+reset+2 +stall=30 +seed=7 | grep -qx "BENCH PASS" || exit 1; \
	    verilator $(UNIT_FLAGS) --top-module kpn_requant_tb -GCOLUMNS=$$columns -Mdir $(UNIT_DIR)/requant$$columns \
	        -o requant_tb $(UNIT_COMMON) $(REQUANT_FILES) > $(UNIT_DIR)/requant$$columns.build.log 2>&1 || exit 1; \
	    $(UNIT_DIR)/requant$$columns/requant_tb +verilator+rand+reset+2 | tee $(UNIT_DIR)/requant$$columns.log | grep -qx "BENCH PASS" || exit 1; \
	    $(UNIT_DIR)/requant$$columns/requant_tb +verilator+rand+reset+2 +stall=30 +seed=7 | grep -qx "BENCH PASS" || exit 1; \
	    verilator $(UNIT_FLAGS) --top-module kpn_softmax_tb -GCOLUMNS=$$columns -Mdir $(UNIT_DIR)/softmax$$columns \
	        -o softmax_tb $(UNIT_COMMON) $(SOFTMAX_FILES) > $(UNIT_DIR)/softmax$$columns.build.log 2>&1 || exit 1; \
	    $(UNIT_DIR)/softmax$$columns/softmax_tb +verilator+rand+reset+2 | tee $(UNIT_DIR)/softmax$$columns.log | grep -qx "BENCH PASS" || exit 1; \
	    $(UNIT_DIR)/softmax$$columns/softmax_tb +verilator+rand+reset+2 +stall=30 +seed=7 | grep -qx "BENCH PASS" || exit 1; \
	    grep FIGURE $(UNIT_DIR)/softmax$$columns.log; \
	done
	verilator $(UNIT_FLAGS) --timescale 1ps/1ps --top-module kpn_periph_tb -Mdir $(UNIT_DIR)/periph -o periph_tb \
	    $(UNIT_COMMON) $(PERIPH_FILES) > $(UNIT_DIR)/periph.build.log 2>&1
	$(UNIT_DIR)/periph/periph_tb > $(UNIT_DIR)/periph.log 2>&1; grep -qx "BENCH PASS" $(UNIT_DIR)/periph.log
	@echo "UNIT PASS"

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
# CI runs, for each level side by side, the function checks, the flow
# through placement with its equivalence proof, the early sign-off on the
# placed DEF and the project's own checks that need no routed layout.
# The levels run side by side with CI_THREADS each.
CI_THREADS ?= 4

ci:
	$(MAKE) --output-sync=recurse -j $(words $(LEVELS)) $(CI_LEVELS) THREADS=$(CI_THREADS)
	$(MAKE) ci-eco-layout
	$(MAKE) LEVEL=$(MO1_LEVEL) new-bits
	$(MAKE) unit

# The ECO's layout follows, since it needs kpn_c5's routed database: kpn_c5
# from its placement to its final stage, the ECO stages, the early sign-off of
# the ECO's final DEF and the proof of its netlist.
.PHONY: ci-eco-layout
ci-eco-layout:
	$(MAKE) LEVEL=$(ECO_LEVEL) final
	signoff run signoff/$(ECO_LEVEL).toml --early build/$(ECO_LEVEL)/12_final.def -j $(THREADS) \
	    --out build/signoff/ci_early_$(ECO_LEVEL)
	$(MAKE) LEVEL=$(ECO_LEVEL) equiv-final
	signoff run signoff/$(LP_LEVEL).toml --early build/$(ECO_LEVEL)/12_final.def -j $(THREADS) \
	    --out build/signoff/ci_early_$(LP_LEVEL)
	signoff run signoff/$(SP_LEVEL).toml --early build/$(ECO_LEVEL)/12_final.def -j $(THREADS) \
	    --out build/signoff/ci_early_$(SP_LEVEL)
	signoff run signoff/$(MO1_LEVEL).toml --early build/$(ECO_LEVEL)/12_final.def -j $(THREADS) \
	    --out build/signoff/ci_early_$(MO1_LEVEL)

$(CI_LEVELS): ci-%:
	$(MAKE) ci-level LEVEL=$*

ifneq ($(filter $(LEVEL),$(LP_LEVEL) $(SP_LEVEL)),)
# The recovery and spare-cell levels' layouts need the ECO level's routed
# database and the recovery's rounds, so CI runs their configuration checks
# here and their early sign-off on the ECO level's database after its layout.
ci-level:
	signoff run signoff/$(LEVEL).toml --only lock,design -j $(THREADS) --out build/signoff/ci_function_$(LEVEL)
else ifeq ($(LEVEL),$(MO1_LEVEL))
# The metal-only ECO level's layout needs the spare-cell level's. CI applies
# its patches, runs the function checks on the patched RTL, the mutants of the
# new logic, and proves its reference netlist; the new bits at every RTL set
# and its early sign-off follow the ECO level's layout.
ci-level:
	$(MAKE) mo1-src
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci_function_$(LEVEL)
	$(MAKE) mo1-mutants
	$(MAKE) reset-x
	$(MAKE) synth
	$(MAKE) equiv-synth
else ifneq ($(LEVEL),$(ECO_LEVEL))
ci-level:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci_function_$(LEVEL)
	$(MAKE) reset-x
	$(MAKE) place
	$(MAKE) check-floorplan
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/8_detail_place.def -j $(THREADS) \
	    --out build/signoff/ci_early_$(LEVEL)
	$(MAKE) equiv
else
# The ECO level has no placement of its own. CI applies its patches, runs the
# function checks on the patched RTL and proves the reference netlist equal
# to it.
ci-level:
	$(MAKE) eco-src
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci_function_$(LEVEL)
	$(MAKE) reset-x
	$(MAKE) synth
	$(MAKE) equiv-synth
endif

# Every level is rebuilt and signed off in one run. Every check runs, and the
# target fails at the end if any of them failed. The databases are built
# first, the chain from kpn_c5 to kpn_c5_mo1 in its order, since each of its
# levels starts from the one before; a level's sign-off starts as soon as its
# own database exists. SIGNOFF_JOBS builds and sign-offs run side by side,
# each with THREADS.
SIGNOFF_ARGS   ?=
SIGNOFF_JOBS   ?= 1
SIGNOFF_CHAIN  := kpn_c5 $(ECO_LEVEL) $(LP_LEVEL) $(SP_LEVEL) $(MO1_LEVEL)
SIGNOFF_ORDER  := $(filter $(SIGNOFF_CHAIN),$(LEVELS)) $(filter-out $(SIGNOFF_CHAIN),$(LEVELS))
SIGNOFF_LEVELS := $(addprefix signoff-of-,$(SIGNOFF_ORDER))
DATABASES      := $(addprefix database-of-,$(LEVELS))

# The chain's databases come first among the goals. That order alone did not
# keep the chain first: in a seven-level run, make gave the job that
# kpn_c5_eco1's database freed to kpn_c5_1g05's sign-off, and kpn_c5_lp's
# database waited 33 minutes for a job. The databases of the levels outside
# the chain therefore wait for the chain's last database (an order-only
# prerequisite), so that every free job goes to the chain or to the sign-off
# of a chain level until the chain is built. If a chain database fails, the
# levels outside the chain are not built and read as "not run".
CHAIN_DATABASES := $(addprefix database-of-,$(filter $(SIGNOFF_CHAIN),$(LEVELS)))
OTHER_DATABASES := $(filter-out $(CHAIN_DATABASES),$(DATABASES))

signoff:
	rm -rf build/signoff/status
	$(MAKE) -k --output-sync=recurse -j $(SIGNOFF_JOBS) $(CHAIN_DATABASES) $(SIGNOFF_LEVELS) || true
	status=0; \
	for level in $(LEVELS); do \
	    result=$$(cat build/signoff/status/$$level 2>/dev/null || echo "not run"); \
	    echo "LEVEL $$level: $$result"; \
	    [ "$$result" = passed ] || status=1; \
	done; \
	$(MAKE) unit || status=1; \
	exit $$status

.PHONY: $(SIGNOFF_LEVELS) $(DATABASES)
$(DATABASES): database-of-%:
	@mkdir -p build/signoff/status
	$(MAKE) LEVEL=$* final views

database-of-$(ECO_LEVEL): $(filter database-of-$(ECO_BASE),$(DATABASES))
database-of-$(LP_LEVEL):  $(filter database-of-$(ECO_LEVEL),$(DATABASES))
database-of-$(SP_LEVEL):  $(filter database-of-$(LP_LEVEL),$(DATABASES))
database-of-$(MO1_LEVEL): $(filter database-of-$(SP_LEVEL),$(DATABASES))
$(OTHER_DATABASES): | $(lastword $(CHAIN_DATABASES))

$(SIGNOFF_LEVELS): signoff-of-%: database-of-%
	if $(MAKE) signoff-level LEVEL=$* SIGNOFF_BUILT=1; then result=passed; else result=FAILED; fi; \
	echo $$result > build/signoff/status/$*

# Once the database is built, the checks take it as it is: the final DEF, the
# GDS, the reference netlist and the patched sources are not checked against
# their inputs again, so that no two makes rewrite one stamp at once.
ifneq ($(SIGNOFF_BUILT),)
AS_BUILT := -o $(BUILD)/12_final.def -o $(BUILD)/kpn_top.gds -o $(SYNTH_DIR)/kpn_top.v \
            -o $(ECO_SRC)/applied -o $(MO1_SRC)/applied
endif

signoff-level: $(if $(SIGNOFF_BUILT),,final views)
	status=0; \
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out build/signoff/$(LEVEL) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) $(AS_BUILT) check-floorplan CHECK_DEF=$(BUILD)/12_final.def || status=1; \
	$(MAKE) $(AS_BUILT) equiv-final || status=1; \
	$(MAKE) $(AS_BUILT) vt-mix || status=1; \
	$(MAKE) $(AS_BUILT) clock-report || status=1; \
	$(MAKE) $(AS_BUILT) stall-report || status=1; \
	$(MAKE) $(AS_BUILT) scan-shift || status=1; \
	$(MAKE) $(AS_BUILT) reset-x || status=1; \
	$(if $(filter $(LEVEL),$(LP_LEVEL)),$(MAKE) $(AS_BUILT) recovery-report || status=1;) \
	$(if $(filter $(LEVEL),$(SP_LEVEL) $(MO1_LEVEL)),$(MAKE) $(AS_BUILT) spare-report || status=1;) \
	$(if $(filter $(LEVEL),$(SP_LEVEL) $(MO1_LEVEL)),$(MAKE) $(AS_BUILT) se-slew || status=1;) \
	$(if $(filter $(LEVEL),$(MO1_LEVEL)),$(MAKE) $(AS_BUILT) changed-masks || status=1;) \
	echo "LEVEL $(LEVEL): own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

clean:
	rm -rf $(BUILD)
