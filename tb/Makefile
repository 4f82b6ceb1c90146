ROOT        := $(abspath ..)
BUILD       := $(ROOT)/build/tb/trace
DESIGN_JSON ?= $(ROOT)/design.json
PYTHON      ?= python3
VERILATOR   ?= verilator
PERIOD_NS   ?= 1.176
JOBS        ?= 2

# FILE LISTS FROM THE DESIGN DESCRIPTION
json = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON) 2>/dev/null)

RTL       := $(addprefix $(ROOT)/,$(call json,"\n".join(d["files"])))
BENCH     := $(addprefix $(ROOT)/,$(call json,"\n".join(d["bench"]["files"])))
TOP       := $(call json,d["bench"]["top"])
MODELS    := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x34.sv
NEW_BANK  := $(ROOT)/rtl/fcm_line_bank.sv
OLD_BANK  := $(ROOT)/tb/withdrawn/fcm_line_bank.sv

VFLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --top-module $(TOP)

.PHONY: trace trace-selftest younger-p check-list snapshot

check-list:
	@mkdir -p $(BUILD)
	@test -n "$(TOP)" || { echo "no bench entry in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(filter $(NEW_BANK),$(RTL))" || { echo "rtl/fcm_line_bank.sv is not in the file list"; exit 1; }
	@$(PYTHON) -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	    $(DESIGN_JSON) > $(BUILD)/runs.txt

# SOURCE SNAPSHOT
# Both benches are built from one copy of the sources, so an edit between the two builds
# cannot show up as a difference. Unchanged files keep their time, so nothing rebuilds needlessly.
SRC := $(BUILD)/src

snapshot: check-list
	@mkdir -p $(SRC)/new $(SRC)/old $(SRC)/bad
	@rsync -a --checksum $(BENCH) $(MODELS) $(RTL) $(SRC)/new/
	@rsync -a --checksum $(BENCH) $(MODELS) $(filter-out $(NEW_BANK),$(RTL)) $(OLD_BANK) $(SRC)/old/
	@rsync -a --checksum $(BENCH) $(MODELS) $(filter-out $(NEW_BANK),$(RTL)) $(SRC)/bad/
	@cp $(OLD_BANK) $(BUILD)/fcm_line_bank.sv.orig
	@patch --quiet -o $(BUILD)/fcm_line_bank.sv.bad $(BUILD)/fcm_line_bank.sv.orig withdrawn/swap_dw.patch
	@rsync -a --checksum $(BUILD)/fcm_line_bank.sv.bad $(SRC)/bad/fcm_line_bank.sv

# Bench files first, then the models and the RTL in the order of the design description
order = $(addprefix $(SRC)/$(1)/,$(notdir $(BENCH) $(MODELS) $(filter-out $(NEW_BANK),$(RTL)))) $(SRC)/$(1)/fcm_line_bank.sv

# BUILDS
# The benches differ only in the line bank: new (256x64 macros), old (withdrawn 256x128 arrays),
# bad (the withdrawn model with two DWs of one column swapped).
$(BUILD)/%/sim: snapshot
	@mkdir -p $(BUILD)/$*
	@if [ ! -x $@ ] || [ -n "$$(find $(SRC)/$* -newer $@)" ]; then \
	    echo "building the $* bench"; \
	    $(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/$*/obj -o ../sim $(call order,$*) > $(BUILD)/$*/build.log 2>&1 \
	        || { tail -20 $(BUILD)/$*/build.log; exit 1; }; \
	fi

# TRACES
# Each run prints one line per clk cycle with every output; only those lines are compared.
# A run counts as complete when the bench exits cleanly with BENCH PASS as its last verdict
# and its trace holds every cycle up to the one that FIGURE cycles reports. Anything else is
# noted in a .cut file, because two runs stopped at the same cycle by one assertion give
# identical traces.
define run_traces
	@rm -f $(BUILD)/$(1)/*.trace $(BUILD)/$(1)/*.log $(BUILD)/$(1)/*.cut
	@n=0; while read -r args; do \
	    n=$$((n + 1)); \
	    log=$(BUILD)/$(1)/run$$n.log; \
	    trace=$(BUILD)/$(1)/run$$n.trace; \
	    (cd $(ROOT) && $(BUILD)/$(1)/sim $$args +trace +period_ns=$(PERIOD_NS) < /dev/null) > $$log 2>&1; \
	    status=$$?; \
	    grep '^T ' $$log > $$trace; \
	    lines=$$(wc -l < $$trace); \
	    last=$$(tail -1 $$trace | cut -d' ' -f2); \
	    end=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    echo "$(1) run $$n ($$args): $$lines cycles, $${verdict:-no verdict}"; \
	    if [ $$status -ne 0 ]; then \
	        echo "$(1) run $$n ($$args): exit status $$status" >> $(BUILD)/$(1)/run$$n.cut; \
	    fi; \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|^%Error|Assertion failed' $$log; then \
	        echo "$(1) run $$n ($$args): no BENCH PASS, $$(grep -m1 -E '^BENCH FAIL|^%Error|Assertion failed' $$log)" >> $(BUILD)/$(1)/run$$n.cut; \
	    fi; \
	    if [ -z "$$end" ] || [ "$$lines" != "$$end" ] || [ "$$last" != "$$end" ]; then \
	        echo "$(1) run $$n ($$args): trace ends at cycle $${last:-0} of $${end:-an unreported end}" >> $(BUILD)/$(1)/run$$n.cut; \
	    fi; \
	done < $(BUILD)/runs.txt
endef

define compare_traces
	@diffs=0; n=0; while read -r args; do \
	    n=$$((n + 1)); \
	    if [ ! -s $(BUILD)/$(1)/run$$n.trace ] || [ ! -s $(BUILD)/$(2)/run$$n.trace ]; then \
	        echo "run $$n ($$args): no trace"; exit 1; \
	    fi; \
	    if cmp -s $(BUILD)/$(1)/run$$n.trace $(BUILD)/$(2)/run$$n.trace; then \
	        echo "run $$n ($$args): traces identical"; \
	    else \
	        diffs=$$((diffs + 1)); \
	        echo "run $$n ($$args): traces differ, first at"; \
	        cmp $(BUILD)/$(1)/run$$n.trace $(BUILD)/$(2)/run$$n.trace | head -1; \
	        diff $(BUILD)/$(1)/run$$n.trace $(BUILD)/$(2)/run$$n.trace | head -3 | cut -c1-160; \
	    fi; \
	done < $(BUILD)/runs.txt; \
	echo "$$diffs of $$n runs differ"; \
	echo $$diffs > $(BUILD)/$(1)-$(2).diffs
endef

trace: check-list $(BUILD)/new/sim $(BUILD)/old/sim
	$(call run_traces,new)
	$(call run_traces,old)
	$(call compare_traces,new,old)
	@cat $(BUILD)/new/*.cut $(BUILD)/old/*.cut 2>/dev/null || true
	@test "$$(cat $(BUILD)/new-old.diffs)" = 0 || { echo "TRACE FAIL: the withdrawn banking gives another trace"; exit 1; }
	@cuts=$$(ls $(BUILD)/new/*.cut $(BUILD)/old/*.cut 2>/dev/null | wc -l); \
	    test $$cuts = 0 || { echo "TRACE FAIL: $$cuts runs cut short or without BENCH PASS"; exit 1; }
	@echo "TRACE PASS"

# The comparison must see a withdrawn model that swaps two DWs of one column
trace-selftest: check-list $(BUILD)/new/sim $(BUILD)/bad/sim
	$(call run_traces,new)
	$(call run_traces,bad)
	$(call compare_traces,new,bad)
	@test "$$(cat $(BUILD)/new-bad.diffs)" != 0 || { echo "TRACE SELFTEST FAIL: a changed bank model was not seen"; exit 1; }
	@echo "TRACE SELFTEST PASS: the changed bank model was seen"

# YOUNGER P
# The run is not in the design description because the frozen RTL fails it, and every run there
# must pass for coverage and mutants. It uses the bench that trace builds.
younger-p: $(BUILD)/new/sim
	@cd $(ROOT) && $(BUILD)/new/sim +test=younger_p +period_ns=$(PERIOD_NS) > $(BUILD)/younger_p.log 2>&1; \
	    status=$$?; \
	    grep -E '^(FIGURE|BENCH)' $(BUILD)/younger_p.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(BUILD)/younger_p.log; then \
	        echo "YOUNGER P FAIL: see $(BUILD)/younger_p.log"; exit 1; \
	    fi
	@echo "YOUNGER P PASS"
