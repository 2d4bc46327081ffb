# benches of ECO 2's patched copy
ECO2_UNIT_DIR ?= $(ECO2_DIR)/unit
ECO2_XCHECK_DIR ?= $(ECO2_DIR)/xcheck
ECO2_BENCH_DIR ?= $(ECO2_DIR)/bench
ECO2_BROKEN ?= live

# the copy's design.json names its files from the repository root, under this folder
ECO2_LISTED := build/eco2/src
eco2_design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + (design["bench"]["files"] if sys.argv[2] == "bench" else [])))' \
	$(ECO2_SRC)/design.json $(1))
ECO2_RTL_FILES = $(patsubst $(ECO2_LISTED)/%,%,$(call eco2_design_files,rtl))

.PHONY: eco2-unit-benches eco2-result-broken eco2-bench-broken eco2-xcheck eco2-xcheck-broken

# The file lists name their files from the copy's root, so the benches run
# there, and the core bench reads the copy's cases.
eco2-unit-benches: UNIT_DIR = $(abspath $(ECO2_UNIT_DIR))
eco2-unit-benches: eco2-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(ECO2_SRC) || exit 1; \
	$(call unit_bench,core,-f tests/unit/ctrl/core.f,tb_core,+case=workload,BENCH PASS,lane_rate over) \
	$(call unit_bench,port,-f tests/unit/port/port.f,port_tb,,BENCH PASS,^accesses|^latency) \
	$(call unit_bench,result,-f tests/unit/result/result.f,tb_result,,TEST PASS,^result:) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

# Bad copies of the patched RTL, each one file of the copy edited by sed:
# the result stage sending the flag at its input instead of the one taken at
# the load, or on bit 15, and the control keeping the flag over a minimal new
# best, or over the start of a frame.
ECO2_RESULT := rtl/ctrl/hge_result.sv
ECO2_CONTROL := rtl/ctrl/hge_control.sv
ECO2_BROKEN_live := $(ECO2_RESULT) s/{hyps, 1'b0, refined, reason, count}/{hyps, 1'b0, load_refined, reason, count}/
ECO2_BROKEN_bit15 := $(ECO2_RESULT) s/{hyps, 1'b0, refined, reason, count}/{hyps, refined, 1'b0, reason, count}/
ECO2_BROKEN_kept := $(ECO2_CONTROL) /best_refined <= 1'b1;/,/best_refined <= 1'b0;/s/best_refined <= 1'b0;/best_refined <= best_refined;/
ECO2_BROKEN_start := $(ECO2_CONTROL) 0,/best_refined <= 1'b0;/s/best_refined <= 1'b0;/best_refined <= best_refined;/
ECO2_BROKEN_FILE = $(firstword $(ECO2_BROKEN_$(ECO2_BROKEN)))
ECO2_BROKEN_EDIT = $(wordlist 2,100,$(ECO2_BROKEN_$(ECO2_BROKEN)))

define eco2_broken_copy
	mkdir -p $(1); \
	if test -z "$(ECO2_BROKEN_FILE)"; then echo "$@: no broken copy for ECO2_BROKEN=$(ECO2_BROKEN)"; exit 2; fi; \
	sed "$(ECO2_BROKEN_EDIT)" $(ECO2_SRC)/$(ECO2_BROKEN_FILE) > $(1)/$(notdir $(ECO2_BROKEN_FILE)); \
	if cmp -s $(ECO2_SRC)/$(ECO2_BROKEN_FILE) $(1)/$(notdir $(ECO2_BROKEN_FILE)); then \
	  echo "$@: the edit for ECO2_BROKEN=$(ECO2_BROKEN) changed nothing"; exit 2; \
	fi;
endef

# The result bench must fail on the result stage's bad copies.
eco2-result-broken: UNIT_DIR = $(abspath $(ECO2_UNIT_DIR))-broken
eco2-result-broken: eco2-src
	@$(call eco2_broken_copy,$(UNIT_DIR)/$(ECO2_BROKEN)) \
	if test "$(ECO2_BROKEN_FILE)" != "$(ECO2_RESULT)"; then \
	  echo "$@: ECO2_BROKEN=$(ECO2_BROKEN) edits the control, which eco2-bench-broken runs"; exit 2; \
	fi; \
	sed 's|^$(ECO2_RESULT)$$|$(UNIT_DIR)/$(ECO2_BROKEN)/hge_result.sv|' $(ECO2_SRC)/tests/unit/result/result.f \
	  > $(UNIT_DIR)/$(ECO2_BROKEN)/result.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(ECO2_SRC) || exit 1; \
	$(call unit_bench,result_$(ECO2_BROKEN),-f $(UNIT_DIR)/$(ECO2_BROKEN)/result.f,tb_result,,TEST PASS,^result:) \
	exit $$status

# The top-level bench's small and backpressure runs on a bad copy, from the
# repository root as sign-off runs them. Each run must fail.
eco2-bench-broken: UNIT_DIR = $(abspath $(ECO2_BENCH_DIR))-broken
eco2-bench-broken: eco2-src
	@$(call eco2_broken_copy,$(UNIT_DIR)/$(ECO2_BROKEN)) \
	printf '%s\n' $(call eco2_design_files,bench) \
	  | sed 's|^$(ECO2_LISTED)/$(ECO2_BROKEN_FILE)$$|$(UNIT_DIR)/$(ECO2_BROKEN)/$(notdir $(ECO2_BROKEN_FILE))|' \
	  > $(UNIT_DIR)/$(ECO2_BROKEN)/files.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call unit_bench,small_$(ECO2_BROKEN),-f $(UNIT_DIR)/$(ECO2_BROKEN)/files.f,zumaia_hge_tb,+test=small +seed=1,BENCH PASS,^test small: count beats with refined) \
	$(call unit_bench,backpressure_$(ECO2_BROKEN),-f $(UNIT_DIR)/$(ECO2_BROKEN)/files.f,zumaia_hge_tb,+test=backpressure +seed=1,BENCH PASS,^held_refined) \
	exit $$status

# The four-state check of tools/checks.mk, run from the copy's root so that
# its bench and models are the copy's. The broken variant drops the reset of
# out_valid in the patched result stage and must fail.
eco2-xcheck: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/checks.mk xcheck \
	  RTL_FILES="$(ECO2_RTL_FILES)" MACROS="$(MACROS)" XCHECK_DIR=$(abspath $(ECO2_XCHECK_DIR))

eco2-xcheck-broken: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/checks.mk xcheck-broken \
	  RTL_FILES="$(ECO2_RTL_FILES)" MACROS="$(MACROS)" XCHECK_DIR=$(abspath $(ECO2_XCHECK_DIR))
