# Release 1.2: the held-select restart fix as an ECO on release 1.1's routed
# layout
#
# rtl/, tb/, constraints/, the flow and release 1.1's patches and ECO stage
# stay as they are, so that make signoff rebuilds release 1.0 and make
# eco-signoff rebuilds release 1.1 byte for byte. Release 1.2's copy takes
# release 1.1's patches and then those in eco12/patches, in name order.

ECO12_DIR      := $(BUILD)/eco12
ECO12_SRC      := $(ECO12_DIR)/src
ECO12_SYN_DIR  := $(ECO12_DIR)/syn
ECO12_PNR_DIR  := $(ECO12_DIR)/pnr
ECO12_HANDOFF  := $(ECO12_DIR)/handoff
ECO12_PATCHES  := $(ECO_PATCHES) $(sort $(wildcard eco12/patches/*.patch))
ECO12_RTL      := $(addprefix $(ECO12_SRC)/,$(RTL_FILES))
ECO12_SDC      := $(ECO12_SRC)/constraints/$(TOP)_func.sdc
ECO12_SDC_FILES := $(addprefix $(ECO12_SRC)/,$(SDC_FILES))
ECO12_SIGNOFF  := signoff/$(TOP)_eco12.toml
ECO12_SIGNOFF_RUN = taskset -c $(CPUS) signoff run $(ECO12_SIGNOFF) -j $(JOBS)

.PHONY: eco12-src eco12-synth eco12-layout eco12-gds eco12-equiv eco12-layout-gate eco12-check-layout
.PHONY: eco12-scan-shift eco12-xcheck eco12-error-lag eco12-bench eco12-mutants eco12-handoff eco12-handoff-check
.PHONY: eco12-adc-dout-slack eco12-signoff eco12-release

# The patched copy, built as release 1.1's is: each build starts from the
# frozen files and applies every patch, and a patch that does not apply
# exactly stops the build. Files whose content is unchanged keep their dates.
eco12-src:
	@rm -rf $(ECO12_SRC).new && mkdir -p $(ECO12_SRC).new
	@cp -r $(ECO_COPIED) $(ECO12_SRC).new/
	@for patch in $(ECO12_PATCHES); do \
	  echo "eco12-src: $$patch"; \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO12_SRC).new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO12_SRC)
	@cd $(ECO12_SRC).new && find . -type f | sort | while read -r file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; fi; \
	done
	@cd $(ECO12_SRC) && find . -type f | sort | while read -r file; do \
	  [ -f "../src.new/$$file" ] || rm -f "$$file"; \
	done
	@rm -rf $(ECO12_SRC).new

# Synthesis of the patched copy, with the release's script and settings. The
# targets that call synthesis again name the same files, so that its content
# stamp stays put.
ECO12_SYNTH_VARS = SYN_DIR=$(ECO12_SYN_DIR) SYNTH_FILES="$(ECO12_RTL)" FUNC_SDC=$(ECO12_SDC) SDC_FILES="$(ECO12_SDC_FILES)"

eco12-synth: eco12-src
	$(SUBMAKE) synth $(ECO12_SYNTH_VARS)

# The ECO stage on release 1.1's routed database. As in release 1.1, the
# change is made by query on the database, and the equivalence proofs below
# tie it to the patched RTL.
ECO12_LAYOUT_INPUTS = $(COMMON_INPUTS) $(ECO_PNR_DIR)/6_apb_eco.odb $(ECO_PNR_DIR)/final.spef \
  $(FLOW_DIR)/modes.tcl eco12/layout.tcl $(PNR_HOOKS)

$(ECO12_PNR_DIR)/6_held_eco.odb: $(call hashes,$(ECO12_LAYOUT_INPUTS)) $(ECO12_PNR_DIR)/sdc.sha256
	@mkdir -p $(ECO12_PNR_DIR)/logs $(ECO12_PNR_DIR)/reports
	rm -f $(ECO12_PNR_DIR)/final.def $(ECO12_PNR_DIR)/final.v $(ECO12_PNR_DIR)/reports/6_held_eco.summary
	PNR_DIR=$(ECO12_PNR_DIR) ECO_START_DB=$(ECO_PNR_DIR)/6_apb_eco.odb ECO_START_SPEF=$(ECO_PNR_DIR)/final.spef \
	  ECO_OUT_DIR=$(ECO12_PNR_DIR) FLOW_SDC=$(ECO12_SDC) FLOW_SHIFT_SDC=$(ECO12_SRC)/constraints/$(TOP)_shift.sdc \
	  $(PNR) -log $(ECO12_PNR_DIR)/logs/6_held_eco.log eco12/layout.tcl

$(ECO12_PNR_DIR)/sdc.sha256: eco12-src
	$(call content-stamp,$(ECO12_SDC_FILES),)

$(ECO12_PNR_DIR)/final.def $(ECO12_PNR_DIR)/final.v $(ECO12_PNR_DIR)/final.spef $(ECO12_PNR_DIR)/reports/6_held_eco.summary: \
    $(ECO12_PNR_DIR)/6_held_eco.odb

$(ECO12_PNR_DIR)/final.gds: $(ECO12_PNR_DIR)/final.def $(FLOW_DIR)/gds.py $(ADC_LEF)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py \
	  -rd def_file=$(ECO12_PNR_DIR)/final.def -rd out=$@ -rd adc_lef=$(ADC_LEF) \
	  -rd platform=$(PLATFORM_DIR) > $(ECO12_PNR_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO12_PNR_DIR)/logs/6_gds.log; exit 1; }

$(ECO12_PNR_DIR)/edge_pins.csv: $(ECO12_PNR_DIR)/final.def scripts/pinmap.py
	$(FLOW_PYTHON) scripts/pinmap.py --def $(ECO12_PNR_DIR)/final.def --out $@

eco12-layout: eco12-src eco-layout $(ECO12_PNR_DIR)/6_held_eco.odb
eco12-gds: eco12-layout $(ECO12_PNR_DIR)/final.gds $(ECO12_PNR_DIR)/edge_pins.csv

eco12-layout-gate: $(ECO12_PNR_DIR)/reports/6_held_eco.summary
	$(LAYOUT_GATE) --summary $< --pending signoff/pending

# The ECO's netlist against the patched RTL, and the patched synthesis
# against the patched RTL
eco12-equiv: eco12-synth $(ECO12_PNR_DIR)/final.v
	$(SUBMAKE) equiv $(ECO12_SYNTH_VARS) ROUTED_NETLIST=$(ECO12_PNR_DIR)/final.v \
	  EQUIV_DIR=$(realpath $(BUILD))/eco12/equiv

# The release's own checks, on the patched copy and the ECO's layout
eco12-xcheck: eco12-synth $(ECO12_PNR_DIR)/final.v
	$(SUBMAKE) xcheck $(ECO12_SYNTH_VARS) RTL_FILES="$(ECO12_RTL)" XCHECK_DIR=$(ECO12_DIR)/xcheck
	$(XCHECK) --design $(ECO12_SRC)/rtl/adp_pkg.sv --design $(ECO12_PNR_DIR)/final.v --flavours L,SL \
	  --work $(ECO12_DIR)/xcheck/routed

eco12-error-lag: eco12-src
	$(SUBMAKE) error-lag RTL_FILES="$(ECO12_RTL)" ERROR_LAG_DIR=$(ECO12_DIR)/error_lag

eco12-check-layout: $(ECO12_PNR_DIR)/final.def
	$(CHECK_FLOORPLAN) --def $(ECO12_PNR_DIR)/final.def --routed

# No flop is added, so the chains are release 1.0's.
eco12-scan-shift: $(ECO12_PNR_DIR)/final.v
	$(FLOW_PYTHON) scripts/scan_shift.py --netlist $(ECO12_PNR_DIR)/final.v --chains $(ECO_START_DIR)/scan_chains.txt \
	  $(foreach model,fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256 rx_adc,--models models/$(model).sv) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --work $(ECO12_PNR_DIR)/scan_shift --simulator "$(SCAN_SIM)"

# The patched bench and its mutants, as CI runs them
eco12-bench: eco12-src
	$(ECO12_SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/ci/so-eco12-bench

eco12-mutants: eco12-src
	$(ECO12_SIGNOFF_RUN) --only mutants --out $(BUILD)/ci/so-eco12-mutants

# Hand-off from the ECO's database
ECO12_HANDOFF_VARS = LAYOUT_DIR=$(ECO12_PNR_DIR) LAYOUT_DB=6_held_eco.odb HANDOFF_DIR=$(ECO12_HANDOFF) \
  HANDOFF_SDC_DIR=$(ECO12_SRC)/constraints HANDOFF_SDC_WARNINGS=tests/cases/handoff_sdc_warnings_eco.txt

eco12-handoff: eco12-gds
	$(SUBMAKE) handoff $(ECO12_HANDOFF_VARS)

eco12-handoff-check: eco12-gds
	$(SUBMAKE) handoff-check handoff-check-faults $(ECO12_HANDOFF_VARS)

eco12-adc-dout-slack: eco12-layout
	$(SUBMAKE) adc-dout-slack $(ECO12_HANDOFF_VARS) ADC_DOUT_DIR=$(ECO12_DIR)/adc_dout

# The ECO's build and its whole sign-off with the release bars, on release
# 1.1's layout as make eco-gds leaves it
ECO12_OWN_CHECKS = eco12-equiv eco12-layout-gate eco12-check-layout eco12-scan-shift eco12-xcheck eco12-error-lag \
  eco-held-restart eco12-adc-dout-slack eco12-handoff-check

eco12-signoff:
	rm -rf $(ECO12_DIR)
	@$(steps-begin); \
	step eco12-src $(SUBMAKE) eco12-src; \
	step eco12-synthesis $(SUBMAKE) eco12-synth; \
	step eco12-layout $(SUBMAKE) eco12-gds; \
	step eco12-handoff $(SUBMAKE) eco12-handoff; \
	for check in $(ECO12_OWN_CHECKS); do step $$check $(SUBMAKE) $$check; done; \
	step eco12-sign-off $(ECO12_SIGNOFF_RUN) --release; \
	$(steps-end)

# Release 1.2 from an empty build: release 1.0's and release 1.1's layouts,
# with the hashes of their final DEF and netlist, then release 1.2's build and
# sign-off
RELEASE_HASHES = $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v \
  $(ECO12_PNR_DIR)/final.def $(ECO12_PNR_DIR)/final.v

eco12-release:
	@$(steps-begin); \
	step views $(SUBMAKE) macro-views; \
	step synthesis $(SUBMAKE) synth; \
	step layout $(SUBMAKE) $(FLOW_SIGNOFF_TARGET); \
	step eco-src $(SUBMAKE) eco-src; \
	step eco-layout $(SUBMAKE) eco-gds; \
	step eco12-sign-off $(SUBMAKE) eco12-signoff; \
	sha256sum $(RELEASE_HASHES); \
	$(steps-end)

include eco12/held.mk
