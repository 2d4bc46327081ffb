# Release 1.5, the 1.2 GHz speed grade of version 3, laid out afresh from RTL
# on release 1.4's outline and pins. The grade's patch applies on ECO 2's
# patched copy (the frozen design, ECO 1, ECO 2, then the grade). Its copy's
# design.json names the grade's RTL and keeps version 3's bench and model,
# which stay in ECO 2's copy.
GRADE_DIR ?= $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCH := grade/rtl.patch
GRADE_CONSTRAINTS := constraints/1g2
GRADE_SETTINGS := flow/settings_1g2.tcl
GRADE_LISTED := build/grade/src

.PHONY: grade-src
grade-src: $(GRADE_SRC)/applied.txt

$(GRADE_SRC)/applied.txt: $(ECO2_SRC)/applied.txt $(call stamp,$(GRADE_PATCH) grade/design_list.py)
	rm -rf $(GRADE_DIR)/src.new
	mkdir -p $(GRADE_DIR)/src.new
	cd $(ECO2_SRC) && cp -r $(ECO_SOURCES) $(abspath $(GRADE_DIR))/src.new/
	python3 grade/design_list.py $(GRADE_DIR)/src.new/design.json $(ECO2_LISTED)/rtl/ $(GRADE_LISTED)/rtl/
	! test -s $(GRADE_PATCH) || patch -p1 -s --no-backup-if-mismatch -d $(GRADE_DIR)/src.new < $(GRADE_PATCH)
	! find $(GRADE_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	sha256sum $(ECO_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCH) > $(GRADE_DIR)/src.new/applied.txt
	mkdir -p $(GRADE_SRC)
	rsync -rc --delete $(GRADE_DIR)/src.new/ $(GRADE_SRC)/
	touch $(GRADE_SRC)/applied.txt
	rm -rf $(GRADE_DIR)/src.new

grade_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
GRADE_RTL = $(call grade_design_files,$(GRADE_SRC)/design.json)
GRADE_RTL_FILES = $(patsubst $(GRADE_LISTED)/%,%,$(GRADE_RTL))

# the grade's synthesis and layout: the release's flow with the grade's
# constraints and settings, in folders of its own
grade_make = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
	VIEWS_SCRIPT=flow/views_1g2.tcl \
	SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_DIR)/layout VIEWS_DIR=$(GRADE_DIR)/views \
	VIEWQA_DIR=$(GRADE_DIR)/viewqa CHECKS_DIR=$(GRADE_DIR)/checks PATHS_DIR=$(GRADE_DIR)/paths \
	PATHS_RUN=$(BUILD)/signoff/$(DESIGN)_1g2

.PHONY: grade-synth grade-place grade-layout grade-gds grade-views grade-equivalence
grade-synth: grade-src
	$(grade_make) RTL_FILES="$(GRADE_RTL)" synth

grade-place: grade-synth
	$(grade_make) RTL_FILES="$(GRADE_RTL)" repair

# SLVT comes only from the repairs behind the tree, and every stage is held to
# the plan of a fifth of the cells, below the limit of 32%, because SLVT's
# leakage and input load grow with it.
GRADE_SLVT_PLAN := 20

grade-layout: grade-synth
	$(grade_make) RTL_FILES="$(GRADE_RTL)" final
	for stage in repair cts groute route eco final; do \
	  python3 scripts/slvt_share.py $(GRADE_DIR)/layout/$$stage.def --plan $(GRADE_SLVT_PLAN) \
	    > $(GRADE_DIR)/layout/slvt_$$stage.txt || { cat $(GRADE_DIR)/layout/slvt_$$stage.txt; exit 1; }; \
	  echo "$$stage: $$(tail -1 $(GRADE_DIR)/layout/slvt_$$stage.txt)"; \
	done

grade-gds: grade-layout
	$(grade_make) RTL_FILES="$(GRADE_RTL)" gds

# the placed netlist proved equal to the grade's RTL
grade-equivalence: grade-place
	$(grade_make) RTL_FILES="$(GRADE_RTL)" EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence EQUIVALENCE_STAGE=repair equivalence

grade-views: grade-gds
	$(grade_make) RTL_FILES="$(GRADE_RTL)" LAYOUT_STAGES=0 views

# baseline: version 3 unchanged, synthesized and placed with the grade's
# constraints, read before any RTL cut
GRADE_BASE_DIR := $(GRADE_DIR)/baseline
.PHONY: grade-baseline
grade-baseline: eco2-src
	$(MAKE) --no-print-directory CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
	  SYNTH_DIR=$(GRADE_BASE_DIR)/synth LAYOUT_DIR=$(GRADE_BASE_DIR)/layout RTL_FILES="$(ECO2_RTL)" repair
include grade/bench.mk

# the project's own checks of the grade's layout
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_SKEW_LIMIT := 31
grade_checks_make = $(grade_make) LAYOUT_STAGES=0 RTL_FILES="$(GRADE_RTL)"

.PHONY: grade-check-views grade-check-floorplan grade-clock-trees grade-slvt-share grade-scan-shift
.PHONY: grade-scan-enable-timing grade-xcheck grade-xcheck-broken grade-unit-benches grade-checks grade-signoff

# the grade's abstract must be a drop-in for release 1.4's
grade-check-views:
	$(grade_checks_make) VIEWQA_PINS_LIKE=views/zumaia_hge.lef check-views

grade-check-floorplan: $(GRADE_LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# skew at the registers no worse than release 1.4's 30.9 ps at SS
grade-clock-trees: $(GRADE_LAYOUT_DIR)/final.def
	$(grade_checks_make) CLOCK_SKEW_LIMIT=$(GRADE_SKEW_LIMIT) clock-trees

grade-slvt-share: $(GRADE_LAYOUT_DIR)/final.def
	python3 scripts/slvt_share.py $< --plan $(GRADE_SLVT_PLAN)

grade-scan-shift:
	$(grade_checks_make) scan-shift

grade-scan-enable-timing: $(GRADE_LAYOUT_DIR)/final.def
	$(grade_checks_make) scan-enable-timing

# the four-state check on the grade's RTL, from its copy's root
grade-xcheck: grade-src
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f $(CURDIR)/tools/checks.mk xcheck \
	  RTL_FILES="$(GRADE_RTL_FILES)" MACROS="$(MACROS)" XCHECK_DIR=$(abspath $(GRADE_DIR)/xcheck)

# A copy of the grade's result stage whose valid flags leave reset unknown, so
# this target must fail.
GRADE_XCHECK_BROKEN := $(abspath $(GRADE_DIR)/xcheck-broken)
grade-xcheck-broken: grade-src
	mkdir -p $(GRADE_XCHECK_BROKEN)
	sed '/^      sent_valid = 1.b0;$$/d; /^      held_valid = 1.b0;$$/d' $(GRADE_SRC)/rtl/ctrl/hge_result.sv \
	  > $(GRADE_XCHECK_BROKEN)/hge_result.sv
	! cmp -s $(GRADE_SRC)/rtl/ctrl/hge_result.sv $(GRADE_XCHECK_BROKEN)/hge_result.sv
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f $(CURDIR)/tools/checks.mk xcheck MACROS="$(MACROS)" \
	  RTL_FILES="$(patsubst rtl/ctrl/hge_result.sv,$(GRADE_XCHECK_BROKEN)/hge_result.sv,$(GRADE_RTL_FILES))" \
	  XCHECK_DIR=$(GRADE_XCHECK_BROKEN)/run

# version 3's unit benches of the units the grade changes, on the grade's copy
grade-unit-benches: UNIT_DIR = $(abspath $(GRADE_DIR)/unit)
grade-unit-benches: grade-src
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(GRADE_SRC) || exit 1; \
	$(call unit_bench,core,-f tests/unit/ctrl/core.f,tb_core,+case=workload,BENCH PASS,lane_rate over) \
	$(call unit_bench,port,-f tests/unit/port/port.f,port_tb,,BENCH PASS,^accesses|^latency) \
	$(call unit_bench,result,-f tests/unit/result/result.f,tb_result,,TEST PASS,^result:) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

grade-checks:
	status=0; \
	$(MAKE) grade-check-views || status=1; \
	$(MAKE) grade-check-floorplan || status=1; \
	$(MAKE) grade-clock-trees || status=1; \
	$(MAKE) grade-scan-enable-timing || status=1; \
	$(MAKE) grade-slvt-share || status=1; \
	$(MAKE) grade-scan-shift || status=1; \
	$(MAKE) grade-xcheck || status=1; \
	$(MAKE) grade-unit-benches || status=1; \
	$(MAKE) grade-stop-bench || status=1; \
	exit $$status

grade-signoff:
	$(MAKE) grade-views
	status=0; \
	$(MAKE) grade-checks || status=1; \
	signoff run signoff/$(DESIGN)_1g2.toml -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# the grade's routed layout
doc/grade_routed.png: $(GRADE_LAYOUT_DIR)/final.def flow/picture.tcl
	mkdir -p $(GRADE_DIR)/picture
	PICTURE_DEF=$< PICTURE=$(GRADE_DIR)/picture/routed.png PICTURE_HIDDEN='M1 M8 M9 V7 V8' QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(GRADE_DIR)/picture/routed.log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/picture/routed.log; exit 1; }
	cp $(GRADE_DIR)/picture/routed.png $@

# version 3's register port bench with core_clk at 833 ps, at several reg_clk
# phases, for the acknowledge latency of the integration notes
GRADE_PORT_PHASES := 0.1 0.3 0.5 0.7 0.8
.PHONY: grade-port-latency
grade-port-latency: UNIT_DIR = $(abspath $(GRADE_DIR)/port833)
grade-port-latency: grade-src
	@mkdir -p $(UNIT_DIR); \
	sed 's/^  always #0.5 core_clk = ~core_clk;/  always #0.4165 core_clk = ~core_clk;/' $(GRADE_SRC)/tests/unit/port/port_tb.sv \
	  > $(UNIT_DIR)/port_tb.sv; \
	if cmp -s $(GRADE_SRC)/tests/unit/port/port_tb.sv $(UNIT_DIR)/port_tb.sv; then echo "$@: the clock edit changed nothing"; exit 2; fi; \
	sed 's|^tests/unit/port/port_tb.sv$$|$(UNIT_DIR)/port_tb.sv|' $(GRADE_SRC)/tests/unit/port/port.f > $(UNIT_DIR)/port.f; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(GRADE_SRC) || exit 1; \
	$(foreach phase,$(GRADE_PORT_PHASES),$(call unit_bench,phase_$(phase),-f $(UNIT_DIR)/port.f,port_tb,+reg_phase=$(phase),BENCH PASS,^latency)) \
	exit $$status

# leakage of the grade's routed layout by threshold voltage, at TT (sign-off's
# power corner) and SS
.PHONY: grade-leakage
grade-leakage: $(GRADE_LAYOUT_DIR)/final.def scripts/leakage_by_vt.tcl scripts/leakage_by_vt.py
	mkdir -p $(GRADE_DIR)/leakage
	for corner in TT SS; do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DEF=$< LEAKAGE_SDC=$(GRADE_CONSTRAINTS)/func.sdc \
	  LEAKAGE_REPORT=$(GRADE_DIR)/leakage/$$corner.rpt timeout 900 openroad -no_init -threads 2 -exit \
	    scripts/leakage_by_vt.tcl > $(GRADE_DIR)/leakage/$$corner.log 2>&1 || { tail -20 $(GRADE_DIR)/leakage/$$corner.log; exit 1; }; \
	  echo "leakage at $$corner"; \
	  python3 scripts/leakage_by_vt.py $(GRADE_DIR)/leakage/$$corner.rpt $< || exit 1; \
	done

# the reset pins' paths inside the grade against their bound, at SS and FF, on the views
.PHONY: grade-reset-bound
grade-reset-bound: scripts/reset_bound.tcl
	mkdir -p $(GRADE_DIR)/reset
	for corner in SS FF; do \
	  RESET_CORNER=$$corner RESET_NETLIST=$(GRADE_VIEWS_DIR)/$(DESIGN).v RESET_SPEF=$(GRADE_VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	  RESET_SDC=$(GRADE_CONSTRAINTS)/func.sdc timeout 900 sta -no_init -no_splash -exit scripts/reset_bound.tcl \
	    > $(GRADE_DIR)/reset/$$corner.rpt 2>&1 || { tail -20 $(GRADE_DIR)/reset/$$corner.rpt; exit 1; }; \
	  echo "reset pins at $$corner"; \
	  grep -E '^Startpoint|^Endpoint|data arrival time|slack' $(GRADE_DIR)/reset/$$corner.rpt || exit 1; \
	done

# the sequential proofs of the surviving mutants, on the grade's RTL, from a
# folder whose rtl/ and tb/ are the grade's copy
GRADE_FORMAL_ROOT := $(GRADE_DIR)/formal
.PHONY: grade-formal-mutants
grade-formal-mutants: grade-src
	rm -rf $(GRADE_FORMAL_ROOT)
	mkdir -p $(GRADE_FORMAL_ROOT)
	ln -s $(abspath $(GRADE_SRC))/rtl $(GRADE_FORMAL_ROOT)/rtl
	ln -s $(abspath $(GRADE_SRC))/tb $(GRADE_FORMAL_ROOT)/tb
	ln -s $(CURDIR)/formal $(GRADE_FORMAL_ROOT)/formal
	$(MAKE) --no-print-directory -C $(GRADE_FORMAL_ROOT) -f $(CURDIR)/formal/formal.mk formal-mutants \
	  BUILD=build RTL_FILES="$(GRADE_RTL_FILES)"
