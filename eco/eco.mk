# Release 3.1: the ID register's tap count and layout revision, as a
# metal-only ECO on release 3.0's routed layout of each configuration
#
# rtl/, constraints/ and the flow stay as release 3.0 built them, so that
# make rebuilds release 3.0's databases byte for byte. The RTL and bench
# changes are patches in eco/patches, applied in name order to a copy.

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SYN_DIR   := $(ECO_DIR)/syn
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_HANDOFF   := $(ECO_DIR)/handoff
ECO_PATCHES   := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED    := rtl tb constraints model
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC       := $(ECO_SRC)/constraints/$(TOP)_func.sdc
ECO_SDC_FILES := $(addprefix $(ECO_SRC)/,$(SDC_FILES))
ECO_SIGNOFF   := signoff/$(CONFIG)_eco.toml
ECO_SIGNOFF_RUN = taskset -c $(CPUS) signoff run $(ECO_SIGNOFF) -j $(JOBS)

# Release 3.0's routed database, where the ECO starts
ECO_START_DIR ?= $(PNR_DIR)

# ID values before and after: block code, tap count, layout revision
ECO_ID_OLD      := 0x4E410001
ECO_ID_REVISION := 02
ECO_ID_NEW      := $(shell printf '0x4E41%02X%s' $(TAPS) $(ECO_ID_REVISION))

.PHONY: eco-src eco-synth eco-plan eco-layout eco-gds eco-equiv eco-layout-gate eco-check-layout eco-scan-shift
.PHONY: eco-xcheck eco-error-lag eco-select-bounds eco-bench eco-mutants eco-handoff eco-handoff-check
.PHONY: eco-adc-dout-slack eco-signoff-inputs eco-signoff-command eco-hold-compare eco-handoff-signoff-compare
.PHONY: eco-fourstate
.PHONY: eco-handoff-model-compare eco-equiv-refuses-old eco-start-check eco-gate-report eco-signoff eco-handoff-merge-check

# The patched copy
# Each build starts from the head's files and applies every patch, and a
# patch that does not apply exactly stops the build. Files whose content is
# unchanged keep their dates.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_SRC).new && find . -type f | sort | while read -r file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; fi; \
	done
	@cd $(ECO_SRC) && find . -type f | sort | while read -r file; do \
	  [ -f "../src.new/$$file" ] || rm -f "$$file"; \
	done
	@rm -rf $(ECO_SRC).new

# Synthesis of the patched copy, with the release's script and settings. It
# serves the equivalence proof and the sign-off's netlist comparison only.
ECO_SYNTH_VARS = SYN_DIR=$(ECO_SYN_DIR) SYNTH_FILES="$(ECO_RTL)" FUNC_SDC=$(ECO_SDC) SDC_FILES="$(ECO_SDC_FILES)"

eco-synth: eco-src
	$(SUBMAKE) synth $(ECO_SYNTH_VARS)

# The ECO stage
# The change is built by query on release 3.0's database from the spare
# cells alone. The plan, which names the spares, their distances and the
# nets that change, is written first by the same script without an edit.
ECO_LAYOUT_INPUTS = $(COMMON_INPUTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/report.tcl \
  $(FLOW_DIR)/extract.tcl $(ECO_START_DIR)/5_eco.odb $(ECO_START_DIR)/final.spef eco/layout.tcl $(PNR_HOOKS) \
  $(ADC_LIB_TYPICAL)
ECO_LAYOUT_ENV = PNR_DIR=$(ECO_PNR_DIR) ECO_START_DB=$(ECO_START_DIR)/5_eco.odb ECO_START_SPEF=$(ECO_START_DIR)/final.spef \
  ECO_ID_OLD=$(ECO_ID_OLD) ECO_ID_NEW=$(ECO_ID_NEW)

$(ECO_PNR_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo 'id_old=$(ECO_ID_OLD) id_new=$(ECO_ID_NEW)' | cmp -s - $@ || echo 'id_old=$(ECO_ID_OLD) id_new=$(ECO_ID_NEW)' > $@

$(ECO_PNR_DIR)/reports/eco_plan.txt: $(call hashes,$(ECO_LAYOUT_INPUTS) $(ECO_PNR_DIR)/settings)
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	$(ECO_LAYOUT_ENV) ECO_PLAN_ONLY=1 $(PNR) -log $(ECO_PNR_DIR)/logs/eco_plan.log eco/layout.tcl
	@test -s $@

$(ECO_PNR_DIR)/eco.odb: $(call hashes,$(ECO_LAYOUT_INPUTS) $(ECO_PNR_DIR)/settings)
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	rm -f $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/reports/eco.summary
	$(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_PNR_DIR)/logs/eco.log eco/layout.tcl

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/reports/eco.summary: \
    $(ECO_PNR_DIR)/eco.odb

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def $(FLOW_DIR)/gds.py $(ADC_LEF)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py \
	  -rd def_file=$(ECO_PNR_DIR)/final.def -rd out=$@ -rd adc_lef=$(ADC_LEF) \
	  -rd platform=$(PLATFORM_DIR) > $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }

$(ECO_PNR_DIR)/edge_pins.csv: $(ECO_PNR_DIR)/final.def scripts/pinmap.py
	$(FLOW_PYTHON) scripts/pinmap.py --def $(ECO_PNR_DIR)/final.def --out $@

eco-plan: $(ECO_PNR_DIR)/reports/eco_plan.txt
	@cat $<

eco-layout: $(ECO_PNR_DIR)/eco.odb
eco-gds: eco-layout $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/edge_pins.csv

# Layout gate on the ECO's summary, with the layout flow's figures
eco-layout-gate: $(ECO_PNR_DIR)/eco.odb
	$(LAYOUT_GATE) --summary $(ECO_PNR_DIR)/reports/eco.summary --pending signoff/pending \
	  $(if $(PENDING_PREFIX),--prefix $(PENDING_PREFIX))

eco-check-layout: $(ECO_PNR_DIR)/eco.odb
	$(CHECK_FLOORPLAN) --def $(ECO_PNR_DIR)/final.def --routed

# No flop is added, so the chains are release 3.0's.
eco-scan-shift: $(ECO_PNR_DIR)/eco.odb
	$(FLOW_PYTHON) scripts/scan_shift.py --netlist $(ECO_PNR_DIR)/final.v --chains $(ECO_START_DIR)/scan_chains.txt \
	  $(foreach model,fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256 rx_adc,--models models/$(model).sv) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --work $(ECO_PNR_DIR)/scan_shift --simulator "$(SCAN_SIM)"

# The ECO's netlist against the patched RTL
# The patched files and the patched copy's synthesis hints go to the proof
# as arguments. A target-specific SYNTH_FILES would also reach the
# prerequisites, and so resynthesize release 3.0's netlist from the patched
# RTL and rebuild its whole layout. With release 3.0's hints the proof was
# still searching after 15 minutes; with the patched copy's it took 36 s.
eco-equiv: EQUIV_DIR = $(realpath $(BUILD))/eco/equiv
eco-equiv: eco-src eco-synth $(ECO_PNR_DIR)/eco.odb
	@echo "equivalence of $(ECO_PNR_DIR)/final.v with the patched RTL"; sha256sum $(ECO_PNR_DIR)/final.v
	$(call run-equivalence,$(ECO_PNR_DIR)/final.v,$(ECO_PNR_DIR)/final.v,$(ECO_RTL),$(ECO_SYN_DIR))

# The release's own RTL tests on the patched copy
eco-xcheck: eco-synth $(ECO_PNR_DIR)/eco.odb
	$(SUBMAKE) xcheck $(ECO_SYNTH_VARS) RTL_FILES="$(ECO_RTL)" XCHECK_DIR=$(ECO_DIR)/xcheck
	$(XCHECK) --design $(ECO_SRC)/rtl/adp_pkg.sv --design $(ECO_PNR_DIR)/final.v --flavours L,SL \
	  --work $(ECO_DIR)/xcheck/routed

eco-error-lag: eco-src
	$(SUBMAKE) error-lag RTL_FILES="$(ECO_RTL)" ERROR_LAG_DIR=$(ECO_DIR)/error_lag

eco-select-bounds: eco-src
	$(SUBMAKE) select-bounds RTL_FILES="$(ECO_RTL)" SELECT_BOUNDS_DIR=$(ECO_DIR)/select_bounds

ECO_DESIGN_FILE := eco/$(notdir $(DESIGN_FILE))

eco-fourstate: eco-src
	$(SUBMAKE) fourstate DESIGN_FILE=$(ECO_DESIGN_FILE) FOURSTATE_DIR=$(ECO_DIR)/fourstate

eco-gate-report: $(ECO_PNR_DIR)/eco.odb
	$(FLOW_PYTHON) scripts/gate_report.py --netlist $(ECO_PNR_DIR)/final.v --def $(ECO_PNR_DIR)/final.def \
	  --out $(ECO_PNR_DIR)/reports/gates.tsv

# The patched bench and its mutants, as CI runs them
eco-bench: eco-src
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/ci/so-eco-bench

eco-mutants: eco-src
	$(ECO_SIGNOFF_RUN) --only mutants --out $(BUILD)/ci/so-eco-mutants

# Hand-off from the ECO's database
ECO_HANDOFF_VARS = LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_DB=eco.odb HANDOFF_DIR=$(ECO_HANDOFF) \
  HANDOFF_SDC_DIR=$(ECO_SRC)/constraints

eco-handoff: eco-src eco-gds
	$(SUBMAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-check: eco-src eco-gds
	$(SUBMAKE) handoff-check handoff-check-faults $(ECO_HANDOFF_VARS)

eco-adc-dout-slack: eco-src eco-layout
	$(SUBMAKE) adc-dout-slack $(ECO_HANDOFF_VARS) ADC_DOUT_DIR=$(ECO_DIR)/adc_dout

# Checks that follow the ECO's whole sign-off, on its own run
ECO_SIGNOFF_OUT = build/signoff/$(CONFIG)_eco

eco-hold-compare: $(ECO_PNR_DIR)/eco.odb
	@mkdir -p $(ECO_PNR_DIR)/hold_compare
	$(FLOW_PYTHON) scripts/hold_compare.py --signoff $(ECO_SIGNOFF_OUT) --def $(ECO_PNR_DIR)/final.def \
	  --corners $(HOLD_COMPARE_CORNERS) --ends $(ECO_PNR_DIR)/hold_compare/ends.txt
	COMPARE_DB=$(ECO_PNR_DIR)/eco.odb COMPARE_SPEF=$(ECO_PNR_DIR)/final.spef \
	  COMPARE_ENDS=$(ECO_PNR_DIR)/hold_compare/ends.txt COMPARE_OUT=$(ECO_PNR_DIR)/hold_compare/flow.txt \
	  $(PNR) -log $(ECO_PNR_DIR)/hold_compare/timer.log $(FLOW_DIR)/hold_compare.tcl
	$(FLOW_PYTHON) scripts/hold_compare.py --signoff $(ECO_SIGNOFF_OUT) --def $(ECO_PNR_DIR)/final.def \
	  --corners $(HOLD_COMPARE_CORNERS) --flow $(ECO_PNR_DIR)/hold_compare/flow.txt \
	  --allowance $(HOLD_TIMER_ALLOWANCE) --out $(ECO_PNR_DIR)/hold_compare/report.txt

eco-handoff-signoff-compare: eco-src
	$(SUBMAKE) handoff-signoff-compare handoff-signoff-compare-faults $(ECO_HANDOFF_VARS) \
	  SIGNOFF_COMPARE_CONFIG=$(ECO_SIGNOFF) SIGNOFF_COMPARE_RUN=$(ECO_SIGNOFF_OUT)

eco-handoff-model-compare: eco-src
	$(SUBMAKE) handoff-model-compare handoff-model-compare-faults $(ECO_HANDOFF_VARS) \
	  SIGNOFF_COMPARE_CONFIG=$(ECO_SIGNOFF) SIGNOFF_COMPARE_RUN=$(ECO_SIGNOFF_OUT)

# The head must build release 3.0's final DEF and netlist of this
# configuration, byte for byte, before the ECO starts from them.
eco-start-check: $(PNR_DIR)/final.def $(PNR_DIR)/final.v
	$(PYTHON) scripts/rebuild_releases.py --table $(RELEASE_TABLE) --work $(RELEASE_DIR) --cpus $(CPUS) \
	  --environment "" --built-here --only $(SAME_AS_RELEASE) --files-under $(PNR_DIR)

# Metal-only check of the ECO's DEF and GDS against release 3.0's, with the
# plan's nets as the only ones whose connections may change
METAL_NETS := $(ECO_PNR_DIR)/reports/eco_nets.txt
include eco/metal_only.mk

# Both configurations' ECO hand-off GDS in one library
ECO_MERGE_GDS = build/eco/handoff/gds/nahanni_adp.gds build/t16/eco/handoff/gds/nahanni_adp_t16.gds

eco-handoff-merge-check:
	$(SUBMAKE) handoff-merge-check HANDOFF_MERGE_GDS="$(ECO_MERGE_GDS)" HANDOFF_MERGE_DIR=build/eco/merge
	$(SUBMAKE) handoff-merge-check-faults HANDOFF_MERGE_DIR=build/eco/merge

# The ECO's build from release 3.0's layout, with every own check
ECO_OWN_CHECKS = eco-equiv eco-equiv-refuses-old eco-layout-gate eco-check-layout eco-scan-shift eco-xcheck eco-error-lag \
  eco-select-bounds eco-fourstate eco-gate-report eco-adc-dout-slack eco-handoff-check metal-only-check

# The metal-only check's faults take a quarter of an hour. They run with the
# block's checks, which finish while the derivative is signed off, and are
# left out of the derivative's, which lie on the release's longest path.
ifeq ($(CONFIG),nahanni_adp)
ECO_OWN_CHECKS += metal-only-check-faults
endif

define eco-signoff-input-steps
step views $(SUBMAKE) macro-views; \
step synthesis $(SUBMAKE) synth; \
step layout $(SUBMAKE) $(FLOW_SIGNOFF_TARGET); \
step eco-start $(SUBMAKE) eco-start-check; \
step eco-src $(SUBMAKE) eco-src; \
step eco-synthesis $(SUBMAKE) eco-synth; \
step eco-layout $(SUBMAKE) eco-gds; \
step eco-handoff $(SUBMAKE) eco-handoff; \
for check in $(ECO_OWN_CHECKS); do step $$check $(SUBMAKE) $$check; done
endef

define eco-signoff-command-steps
step eco-signoff $(ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS); \
step eco-hold-compare $(SUBMAKE) eco-hold-compare; \
step eco-handoff-signoff-compare $(SUBMAKE) eco-handoff-signoff-compare; \
step eco-handoff-model-compare $(SUBMAKE) eco-handoff-model-compare
endef

eco-signoff-inputs:
	$(SIGNOFF_CLEAN) $(ECO_DIR)
	@$(steps-begin); $(eco-signoff-input-steps); $(steps-end)

eco-signoff-command:
	@$(steps-begin); $(eco-signoff-command-steps); $(steps-end)

eco-signoff:
	$(SIGNOFF_CLEAN) $(ECO_DIR)
	@$(steps-begin); $(eco-signoff-input-steps); $(eco-signoff-command-steps); $(steps-end)

# The ECO in CI: the stage on the routed database, its equivalence and the
# metal-only check
define eco-ci-steps
step eco-src $(SUBMAKE) eco-src; \
step eco-layout $(SUBMAKE) eco-gds; \
step eco-layout-gate $(SUBMAKE) eco-layout-gate; \
step eco-equivalence $(SUBMAKE) eco-equiv; \
step eco-fourstate $(SUBMAKE) eco-fourstate; \
step metal-only $(SUBMAKE) metal-only-check
endef

# The same proof against release 3.0's RTL, which must fail, because the ID
# register reads another value
eco-equiv-refuses-old: $(ECO_PNR_DIR)/eco.odb $(SYN_DIR)/$(TOP).v
	@if $(SUBMAKE) equiv ROUTED_NETLIST=$(ECO_PNR_DIR)/final.v EQUIV_DIR=$(realpath $(BUILD))/eco/equiv_old \
	    > $(ECO_DIR)/equiv_old.log 2>&1; then \
	  echo "eco-equiv-refuses-old: the ECO's netlist passed as equal to release 3.0's RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_DIR)/equiv_old.log || \
	  { echo "eco-equiv-refuses-old: failed for another reason, see $(ECO_DIR)/equiv_old.log"; tail -5 $(ECO_DIR)/equiv_old.log; exit 1; }
	@echo "eco-equiv-refuses-old: $$(grep -o 'Verdict: NOT-EQUIVALENT[^;]*' $(ECO_DIR)/equiv_old.log | head -1)"
