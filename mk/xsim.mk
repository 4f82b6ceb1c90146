# FOUR-STATE SIMULATION
NETLIST      ?= build/flow/final.v
XSIM_BUILD   := build/xsim
XSIM_TIMEOUT ?= 1800
XSIM_CUT     ?= tx_grant[0]

export XSIM_TIMEOUT

.PHONY: xsim xsim-selftest

xsim:
	scripts/xsim/run.sh $(NETLIST) $(XSIM_BUILD)/netlist run

# Both bad inputs must fail on the check itself, so a run that cannot start does not count.
xsim-selftest:
	@test -s $(NETLIST) || { echo "XSIM SELFTEST FAIL: no netlist at $(NETLIST)"; exit 1; }
	$(PYTHON) scripts/xsim/cut_reset.py $(NETLIST) $(XSIM_BUILD)/cut/netlist.v '$(XSIM_CUT)'
	scripts/xsim/run.sh $(XSIM_BUILD)/cut/netlist.v $(XSIM_BUILD)/cut run +cycles=100; \
	    test $$? -eq 1 || { echo "XSIM SELFTEST FAIL: the cut netlist did not fail the check"; exit 1; }
	@grep -q '^XSIM UNKNOWN $(firstword $(subst [, ,$(XSIM_CUT))) ' $(XSIM_BUILD)/cut/run.log \
	    || { echo "XSIM SELFTEST FAIL: $(XSIM_CUT) was not reported unknown"; exit 1; }
	scripts/xsim/run.sh $(NETLIST) $(XSIM_BUILD)/netlist no_reset +cycles=100 +no_core_reset; \
	    test $$? -eq 1 || { echo "XSIM SELFTEST FAIL: a run without rst_n did not fail the check"; exit 1; }
	@grep -q '^XSIM UNKNOWN rx_ready ' $(XSIM_BUILD)/netlist/no_reset.log \
	    || { echo "XSIM SELFTEST FAIL: rx_ready was not reported unknown without rst_n"; exit 1; }
	@echo "XSIM SELFTEST PASS: the cut $(XSIM_CUT) flop and the missing core reset were both reported"
