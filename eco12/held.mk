# The held-select case on release 1.2's copy

.PHONY: eco-held-restart

# One run of the bench's held_select test for each settle value, with the
# simulator settings of the own RTL tests. Every run must end in a pass.
HELD_RESTART_SIM     ?= $(ERROR_LAG_SIM)
HELD_RESTART_DIR     := $(ECO12_DIR)/held_restart
HELD_RESTART_SETTLES := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

eco-held-restart: eco12-src
	@mkdir -p $(HELD_RESTART_DIR)
	@failed=0; \
	for settle in $(HELD_RESTART_SETTLES); do \
	  log=$(HELD_RESTART_DIR)/settle_$$settle.log; \
	  $(HELD_RESTART_SIM) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) $(ECO12_RTL) \
	    $(ECO12_SRC)/tb/adp_tb_pkg.sv $(ECO12_SRC)/tb/nahanni_adp_tb.sv --top nahanni_adp_tb \
	    +test=held_select +held_settle=$$settle +period_ns=0.68965 > $$log 2>&1; status=$$?; \
	  grep -E '^(NOTE (held selects|write)|BENCH)' $$log | sed "s/^/settle $$settle: /"; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    echo "settle $$settle: failed, see $$log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
