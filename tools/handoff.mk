# Router sessions for the hand-off views, and the simulator for the own tests

HANDOFF_CPUS    ?= $(CPUS)
HANDOFF_THREADS ?= 2

# $(1): log file, $(2): the session's settings, passed in its environment
define run-handoff-session
	@mkdir -p $(dir $(1))
	$(2) taskset -c $(HANDOFF_CPUS) laypnr -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	  > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# $(1): log file, $(2): script, $(3): the session's settings
define run-router-script
	@mkdir -p $(dir $(1))
	$(3) taskset -c $(HANDOFF_CPUS) laypnr -exit -no_splash -threads $(HANDOFF_THREADS) $(2) \
	  > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# Four-state simulation from an unknown start, timing checks off
XCHECK_CPUS ?= $(HANDOFF_CPUS)
XCHECK_SIM  ?= taskset -c $(XCHECK_CPUS) poppy sim -nospecify --threads 2

# RTL simulation of the capture-to-error latency test, timing checks off
ERROR_LAG_SIM ?= taskset -c $(XCHECK_CPUS) poppy sim -nospecify --threads 2 --timescale 1ns/1ps

# The bench's workload run with the enable probe beside it, from a random
# two-state start as the sign-off command runs the bench
ENABLE_SHARES_SIM ?= taskset -c $(XCHECK_CPUS) poppy sim -nospecify --threads 2 --timescale 1ns/1ps \
  --two-state=random:1 --top nahanni_adp_tb --top enable_probe

# The bench's runs on the RTL in four states, timing checks off
FOURSTATE_SIM ?= taskset -c $(XCHECK_CPUS) poppy sim -nospecify --threads 2 --timescale 1ns/1ps
