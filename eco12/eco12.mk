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

.PHONY: eco12-src eco12-synth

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

# Synthesis of the patched copy, with the release's script and settings
eco12-synth: eco12-src
	$(SUBMAKE) synth SYN_DIR=$(ECO12_SYN_DIR) SYNTH_FILES="$(ECO12_RTL)" FUNC_SDC=$(ECO12_SDC) \
	  SDC_FILES="$(ECO12_SDC_FILES)"

include eco12/held.mk
