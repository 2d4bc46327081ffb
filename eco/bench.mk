# benches of the patched copy
ECO_UNIT_DIR ?= $(ECO_DIR)/unit
ECO_XCHECK_DIR ?= $(ECO_DIR)/xcheck
ECO_LONG_DIR ?= $(ECO_DIR)/long
ECO_BROKEN ?= twelve

# the copy's design.json names its files from the repository root
eco_design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + (design["bench"]["files"] if sys.argv[2] == "bench" else [])))' \
	$(ECO_SRC)/design.json $(1))
ECO_RTL_FILES = $(patsubst build/eco/src/%,%,$(call eco_design_files,rtl))

.PHONY: eco-unit-benches eco-result-broken eco-xcheck eco-xcheck-broken eco-count-max eco-count-max-broken

# The file lists name their files from the copy's root, so the benches run
# there, and the core bench reads the copy's cases.
eco-unit-benches: UNIT_DIR = $(abspath $(ECO_UNIT_DIR))
eco-unit-benches: eco-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(ECO_SRC) || exit 1; \
	$(call unit_bench,core,-f tests/unit/ctrl/core.f,tb_core,+case=workload,BENCH PASS,lane_rate over) \
	$(call unit_bench,port,-f tests/unit/port/port.f,port_tb,,BENCH PASS,^accesses|^latency) \
	$(call unit_bench,result,-f tests/unit/result/result.f,tb_result,,TEST PASS,^result:) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

# Copies of the patched result stage whose count beat keeps twelve bits of the
# hypothesis count, swaps its two top bits, or sends the load inputs as they
# stand instead of the values taken at the load. Each must fail the result
# bench, and the first must fail the long run.
ECO_BROKEN_twelve := {4'd0, hyps[11:0], 2'd0, reason, count}
ECO_BROKEN_swap := {hyps[14], hyps[15], hyps[13:0], 2'd0, reason, count}
ECO_BROKEN_live := {load_hyps, 2'd0, load_reason, count}

define eco_broken_result
	mkdir -p $(1); \
	sed "s/{hyps, 2'd0, reason, count}/$(ECO_BROKEN_$(ECO_BROKEN))/" $(ECO_SRC)/rtl/ctrl/hge_result.sv > $(1)/hge_result.sv; \
	if test -z "$(ECO_BROKEN_$(ECO_BROKEN))" || cmp -s $(ECO_SRC)/rtl/ctrl/hge_result.sv $(1)/hge_result.sv; then \
	  echo "$@: no broken copy for ECO_BROKEN=$(ECO_BROKEN)"; exit 2; \
	fi;
endef

eco-result-broken: UNIT_DIR = $(abspath $(ECO_UNIT_DIR))-broken
eco-result-broken: eco-src
	@$(call eco_broken_result,$(UNIT_DIR)/$(ECO_BROKEN)) \
	sed 's|^rtl/ctrl/hge_result.sv$$|$(UNIT_DIR)/$(ECO_BROKEN)/hge_result.sv|' $(ECO_SRC)/tests/unit/result/result.f \
	  > $(UNIT_DIR)/$(ECO_BROKEN)/result.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(ECO_SRC) || exit 1; \
	$(call unit_bench,result_$(ECO_BROKEN),-f $(UNIT_DIR)/$(ECO_BROKEN)/result.f,tb_result,,TEST PASS,^result:) \
	exit $$status

# The four-state check of tools/checks.mk, run from the copy's root so that
# its bench and models are the copy's. The broken variant drops the reset of
# out_valid in the patched result stage and must fail.
eco-xcheck: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/checks.mk xcheck \
	  RTL_FILES="$(ECO_RTL_FILES)" MACROS="$(MACROS)" XCHECK_DIR=$(abspath $(ECO_XCHECK_DIR))

eco-xcheck-broken: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/checks.mk xcheck-broken \
	  RTL_FILES="$(ECO_RTL_FILES)" MACROS="$(MACROS)" XCHECK_DIR=$(abspath $(ECO_XCHECK_DIR))

# One frame of 65,535 hypotheses, RTL only, about 29 million core_clk cycles
# (under a minute in the simulator). It stays out of CI and of the gate-level
# runs. The bench runs from the repository root, as sign-off runs it.
eco-count-max: UNIT_DIR = $(ECO_LONG_DIR)
eco-count-max: eco-src
	@mkdir -p $(UNIT_DIR); \
	printf '%s\n' $(call eco_design_files,bench) > $(UNIT_DIR)/files.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call unit_bench,count_max,-f $(UNIT_DIR)/files.f,zumaia_hge_tb,+test=count_max,BENCH PASS,^test count_max|count_max:) \
	exit $$status

eco-count-max-broken: UNIT_DIR = $(ECO_LONG_DIR)-broken
eco-count-max-broken: eco-src
	@$(call eco_broken_result,$(UNIT_DIR)/$(ECO_BROKEN)) \
	printf '%s\n' $(call eco_design_files,bench) | sed 's|^$(ECO_SRC)/rtl/ctrl/hge_result.sv$$|$(UNIT_DIR)/$(ECO_BROKEN)/hge_result.sv|' \
	  > $(UNIT_DIR)/files.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call unit_bench,count_max_$(ECO_BROKEN),-f $(UNIT_DIR)/files.f,zumaia_hge_tb,+test=count_max,BENCH PASS,^test count_max|count_max:) \
	exit $$status
