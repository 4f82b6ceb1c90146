# SCAN SHIFT SIMULATION
NETLIST        ?= build/flow/final.v
SCAN_SIM_BUILD := build/scan_sim
SCAN_SIM       = $(PYTHON) scripts/scan_sim/scan_sim.py --platform-dir $(PLATFORM_DIR) --chains $(SCAN_CHAINS)

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	$(SCAN_SIM) $(NETLIST) --build $(SCAN_SIM_BUILD)/netlist

# The bad copy swaps the scan inputs of chains 3 and 5 and takes the scan
# enable off one flop of chain 9. The check must fail on exactly those three
# chains with status 1, so a run that cannot start does not count.
scan-sim-selftest:
	@test -s $(NETLIST) || { echo "SCAN SIM SELFTEST FAIL: no netlist at $(NETLIST)"; exit 1; }
	$(PYTHON) scripts/scan_sim/break_chain.py $(NETLIST) $(SCAN_SIM_BUILD)/broken/netlist.v \
	    --platform-dir $(PLATFORM_DIR) --swap 3 5 --hold 9
	$(SCAN_SIM) $(SCAN_SIM_BUILD)/broken/netlist.v --build $(SCAN_SIM_BUILD)/broken; \
	    test $$? -eq 1 || { echo "SCAN SIM SELFTEST FAIL: the broken netlist did not fail the check"; exit 1; }
	@test "$$(grep -E '^ +[0-9]+ .* FAIL' $(SCAN_SIM_BUILD)/broken/report.txt | awk '{print $$1}' | xargs)" = "3 5 9" \
	    || { echo "SCAN SIM SELFTEST FAIL: chains 3, 5 and 9 were not the failing ones"; exit 1; }
	@echo "SCAN SIM SELFTEST PASS: the swapped chains 3 and 5 and the held stage in chain 9 were reported"
