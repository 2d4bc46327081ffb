# version 4's benches of the queue reservations and the schedule SRAM's enables,
# on each part's RTL and on version 3's
V4_SLOT_DIR ?= $(V4_DIR)/tests-slot
V4_SLOT_LANES ?= 3 4 5 6
V4_SLOT_CASES ?= slot_long slot_short
# a hang shows as the core bench's watchdog, in core_clk cycles; both cases end within 4,100
V4_SLOT_TIMEOUT ?= 100000
V4_SCHED_DIR ?= $(V4_DIR)/tests-sched-enable

# A root with one copy's RTL beside version 4's bench, model and cases, so that
# the core bench reads the new cases whichever RTL it runs.
define v4_bench_root
	rm -rf $(1); \
	mkdir -p $(1); \
	ln -s $(abspath $(2))/rtl $(1)/rtl; \
	for dir in tb tests model; do ln -s $(abspath $(V4_SRC))/$$dir $(1)/$$dir || exit 1; done;
endef

# the model writes the cases again, to hold the copy's files to it
define v4_slot_cases
	rm -rf $(UNIT_DIR)/cases; \
	python3 -c 'import pathlib, sys; sys.path.insert(0, sys.argv[1]); import gen_cases; \
	  gen_cases.CASES = pathlib.Path(sys.argv[2]); gen_cases.main(sys.argv[3:])' \
	  $(abspath $(V4_SRC))/model $(UNIT_DIR)/cases $(V4_SLOT_CASES) > $(UNIT_DIR)/cases.log 2>&1 || { cat $(UNIT_DIR)/cases.log; status=1; }; \
	for case in $(V4_SLOT_CASES); do \
	  diff -r $(UNIT_DIR)/cases/$$case $(V4_SRC)/tests/cases/$$case > $(UNIT_DIR)/cases_$$case.diff 2>&1 \
	    || { echo "tests/cases/$$case differs from the model's case"; status=1; }; \
	done;
endef

# both cases at every LANES on one copy's RTL
define v4_slot_runs
	$(call v4_bench_root,$(UNIT_DIR)/root_$(1),$(2)) \
	cd $(UNIT_DIR)/root_$(1) || exit 1; \
	$(foreach lanes,$(V4_SLOT_LANES),$(foreach case,$(V4_SLOT_CASES),\
	  $(call unit_bench,$(1)_$(case)_$(lanes),-f tests/unit/ctrl/core.f $(CURDIR)/v4/tests/slot/slot_lanes.sv,slot_lanes$(lanes),+case=$(case) +timeout=$(V4_SLOT_TIMEOUT),BENCH PASS,result done|watchdog))) \
	cd $(CURDIR) || exit 1;
endef

# the schedule SRAM's enables under a core reset asserted between edges
define v4_sched_run
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + [name for name in design["bench"]["files"] if "/models/" in name]))' \
	  $(2)/design.json | sed 's|^|$(CURDIR)/|' > $(UNIT_DIR)/$(1).f || exit 1; \
	echo $(CURDIR)/v4/tests/sched_enable/sched_enable_tb.sv >> $(UNIT_DIR)/$(1).f; \
	$(call unit_bench,$(1),-f $(UNIT_DIR)/$(1).f,sched_enable_tb,,SCHED ENABLE PASS,^sched enable:)
endef

.PHONY: v4-slot-bench v4-slot-bench-broken v4-sched-enable v4-sched-enable-broken

v4-slot-bench: UNIT_DIR = $(abspath $(V4_SLOT_DIR))
v4-slot-bench: v4-src v4g-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call v4_slot_cases) \
	$(call v4_slot_runs,v4,$(V4_SRC)) \
	$(call v4_slot_runs,v4g,$(V4G_SRC)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

# Version 3's RTL counts one returned slot for a reject and a pass start in the
# same cycle, so slot_long hangs at LANES = 3 and slot_short at LANES = 6, and
# this target must fail.
v4-slot-bench-broken: UNIT_DIR = $(abspath $(V4_SLOT_DIR))-broken
v4-slot-bench-broken: v4-src eco2-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call v4_slot_runs,v3,$(ECO2_SRC)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

v4-sched-enable: UNIT_DIR = $(abspath $(V4_SCHED_DIR))
v4-sched-enable: v4-src v4g-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call v4_sched_run,v4,$(V4_SRC)) \
	$(call v4_sched_run,v4g,$(V4G_SRC)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

# Version 3's enables carry the reset synchronizer's output, which falls between
# edges, so this target must fail.
v4-sched-enable-broken: UNIT_DIR = $(abspath $(V4_SCHED_DIR))-broken
v4-sched-enable-broken: v4-src eco2-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call v4_sched_run,v3,$(ECO2_SRC)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status
