# ==============================================================================
# mo1.mk : mutants and new-bit checks of kpn_c5_mo1
# ==============================================================================

MO1_MAKEFILE   := $(lastword $(MAKEFILE_LIST))
MO1_DESIGN     := designs/kpn_c5_mo1.json
MO1_SRC        ?= build/kpn_c5_mo1/src
ECO_SRC        ?= build/kpn_c5_eco1/src
MO1_SIM_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv \
                  sim/kpn_read_probe.sv sim/kpn_sram_model.sv sim/fakeram_256x128.sv \
                  sim/fakeram7_256x256.sv sim/fakeram_256x64.sv
MO1_SIM_FLAGS  := --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
                  --x-assign unique --x-initial unique

# ------------------------------------------------------------------------------
# Mutants of the completion event
# ------------------------------------------------------------------------------
# Each mutant is applied to its own copy of the level's patched sources, and
# the bench built from the copy runs until one run fails or hangs. The copy
# named none has no mutant and must pass each of those runs. The bench is
# compiled without optimization, which cuts the build of each copy to under
# half and costs a few seconds of simulation.
MO1_MUTANT_DIR   ?= tests/mutants/kpn_c5_mo1
MO1_MUTANT_BUILD := build/mo1_mutants
MO1_MUTANT_JOBS  ?= 4
MO1_RUN_SECONDS  ?= 300
MO1_CATCH_RUNS   ?= test=wm_done test=weights
MO1_BUILD_FLAGS  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
MO1_MUTANTS       = $(sort $(basename $(notdir $(wildcard $(MO1_MUTANT_DIR)/*.patch))))
MO1_BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MO1_DESIGN)"))["files"]))')
MO1_DEFINES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MO1_DESIGN)")).get("defines") or []))')

.PHONY: mo1-mutants
mo1-mutants: mo1-src
	rm -rf $(MO1_MUTANT_BUILD)
	@test -n "$(MO1_MUTANTS)" || { echo "no mutant in $(MO1_MUTANT_DIR)"; echo "MUTANTS FAIL"; exit 1; }
	-@$(MAKE) --no-print-directory -f $(MO1_MAKEFILE) -k -j $(MO1_MUTANT_JOBS) \
	    $(foreach name,none $(MO1_MUTANTS),$(MO1_MUTANT_BUILD)/$(name)/verdict)
	@status=0; \
	for name in none $(MO1_MUTANTS); do \
	    verdict=$$(cat $(MO1_MUTANT_BUILD)/$$name/verdict 2>/dev/null || echo "no verdict"); \
	    echo "$$name: $$verdict"; \
	    case $$name:$$verdict in \
	        "none:passed every run") ;; \
	        none:*) status=1 ;; \
	        *":caught by "*) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	if [ $$status = 0 ]; then echo "MUTANTS PASS"; else echo "MUTANTS FAIL"; fi; \
	exit $$status

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL. Any other end, a
# time-out or a crash included, catches a mutant and fails the copy with no
# mutant. A mutant that does not apply or build is not caught.
$(MO1_MUTANT_BUILD)/%/verdict:
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(MO1_SRC)/rtl $(MO1_SRC)/tb $(@D)/
	@if [ $* != none ]; then \
	    patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        < $(MO1_MUTANT_DIR)/$*.patch > $(@D)/patch.log 2>&1 \
	        && ! grep -qiE "offset|fuzz|failed|reject" $(@D)/patch.log \
	        || { echo "not applied, see $(@D)/patch.log" > $@; exit 0; }; \
	fi; \
	verilator $(MO1_SIM_FLAGS) $(MO1_BUILD_FLAGS) $(addprefix -D,$(MO1_DEFINES)) --top-module kpn_tb \
	    -Mdir $(@D)/obj -o bench \
	    $(MO1_SIM_MODELS) $(patsubst $(MO1_SRC)/%,$(@D)/%,$(MO1_BENCH_FILES)) $(@D)/tb/kpn_tb.sv \
	    > $(@D)/build.log 2>&1 || { echo "build failed, see $(@D)/build.log" > $@; exit 0; }; \
	for run in $(MO1_CATCH_RUNS); do \
	    log=$(@D)/$$run.log; \
	    timeout $(MO1_RUN_SECONDS) $(@D)/obj/bench +$$run +period_ns=1 > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then continue; fi; \
	    if [ $* = none ]; then echo "failed $$run (exit $$code), see $$log" > $@; exit 0; fi; \
	    if [ $$code = 124 ]; then echo "caught by $$run (time-out)" > $@; exit 0; fi; \
	    echo "caught by $$run" > $@; exit 0; \
	done; \
	if [ $* = none ]; then echo "passed every run" > $@; else echo "survived every run" > $@; fi

# ------------------------------------------------------------------------------
# New bits at every RTL set
# ------------------------------------------------------------------------------
# The register file bench runs on the released RTL, on kpn_c5_eco1's patched
# copy and on kpn_c5_mo1's, and expects STATUS bit 3 and CTRL bit 3 only on
# the last. The released set's folder can be given on the command line.
NEW_BITS_BUILD    := build/mo1_new_bits
NEW_BITS_RELEASED ?= rtl
NEW_BITS_MODULES  := kpn_pkg.sv kpn_sync_bit.sv kpn_reset_sync.sv kpn_reset_ctrl.sv kpn_clock_gate.sv \
                     kpn_cdc_command.sv kpn_cdc_event.sv kpn_cdc_count.sv kpn_apb_regs.sv
NEW_BITS_SETS      = released:$(NEW_BITS_RELEASED) kpn_c5_eco1:$(ECO_SRC)/rtl kpn_c5_mo1:$(MO1_SRC)/rtl

.PHONY: new-bits
new-bits: eco-src mo1-src
	rm -rf $(NEW_BITS_BUILD)
	@mkdir -p $(NEW_BITS_BUILD)
	@status=0; \
	for entry in $(NEW_BITS_SETS); do \
	    set=$${entry%%:*}; folder=$${entry#*:}; out=$(NEW_BITS_BUILD)/$$set; \
	    files=; for module in $(NEW_BITS_MODULES); do files="$$files $$folder/$$module"; done; \
	    if ! verilator $(MO1_SIM_FLAGS) --top-module kpn_new_bits_tb -Mdir $$out -o new_bits_tb \
	        sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AO22x1_ASAP7_75t_L.sv $$files \
	        tests/unit/kpn_new_bits_tb.sv > $$out.build.log 2>&1; then \
	        echo "$$set ($$folder): build failed, see $$out.build.log"; status=1; continue; \
	    fi; \
	    timeout 120 $$out/new_bits_tb +rtl=$$set > $$out.log 2>&1; code=$$?; \
	    if [ $$code = 0 ] && grep -qx "BENCH PASS" $$out.log && ! grep -q "BENCH FAIL" $$out.log; then \
	        echo "$$set ($$folder): passed"; \
	    else \
	        echo "$$set ($$folder): FAILED (exit $$code), see $$out.log"; grep "^ERROR" $$out.log | head -n 5; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "NEW BITS PASS"; else echo "NEW BITS FAIL"; fi; \
	exit $$status
