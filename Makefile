DESIGN := zumaia_hge
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x64 fakeram7_256x32
THREADS ?= 8
SYNTH_THREADS ?= 4
SYNTH_TIMEOUT ?= 1800
LAYOUT_TIMEOUT ?= 7200
export DESIGN PLATFORM_DIR MACROS THREADS

RTL_FILES ?= $(shell python3 scripts/design_files.py)
RTL_INCLUDES ?= $(shell python3 scripts/design_files.py inc)
PARAMETERS ?=
# A speed grade has constraints and layout settings of its own.
CONSTRAINTS_DIR ?= constraints
FUNC_SDC := $(CONSTRAINTS_DIR)/func.sdc
CROSSINGS_SDC := $(CONSTRAINTS_DIR)/crossings.sdc
LAYOUT_SETTINGS ?=
VIEWS_SCRIPT ?= flow/views.tcl

SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS_DIR := $(SYNTH_DIR)/units
UNITS_NETLIST := $(UNITS_DIR)/$(DESIGN).v
LAYOUT_DIR ?= $(BUILD)/layout
STAGES := floorplan pins power scan place stitch repair cts groute route eco final

.PHONY: all synth counts layout $(STAGES) gds picture check-floorplan clock-trees slvt-share signoff clean

all: v4-gds v4g-gds

.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk
include eco/eco.mk
include spares/spares.mk
include eco/eco2/eco2.mk
include formal/formal.mk
include grade/grade.mk
include v4/v4.mk

synth: $(NETLIST) $(SYNTH_DIR)/units.rpt

counts: $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/units.rpt: $(UNITS_NETLIST) scripts/unit_counts.py
	python3 scripts/unit_counts.py $(UNITS_NETLIST) $(DESIGN) > $@
	cat $@

layout: repair

$(foreach stage,$(STAGES),$(eval $(stage): $(LAYOUT_DIR)/$(stage).def))

picture: doc/layout_placed.png doc/layout_routed.png doc/floorplan_units.png

doc/layout_placed.png: $(LAYOUT_DIR)/repair.def flow/picture.tcl
	mkdir -p $(LAYOUT_DIR)/picture
	PICTURE_DEF=$(LAYOUT_DIR)/repair.def PICTURE=$(LAYOUT_DIR)/picture/placed.png QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/picture/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture/picture.log; exit 1; }
	cp $(LAYOUT_DIR)/picture/placed.png $@

doc/layout_routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	mkdir -p $(LAYOUT_DIR)/picture
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$(LAYOUT_DIR)/picture/routed.png PICTURE_HIDDEN='M1 M8 M9 V7 V8' \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture/routed.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture/routed.log; exit 1; }
	cp $(LAYOUT_DIR)/picture/routed.png $@

# standard cells colored by unit; the map step also writes the unit places and the corner paths
UNITPIC_DIR := $(BUILD)/unitpic

doc/floorplan_units.png: $(LAYOUT_DIR)/final.def scripts/unit_map.py scripts/unit_picture.py
	mkdir -p $(UNITPIC_DIR)
	UNITPIC_DEF=$< UNITPIC_DIR=$(UNITPIC_DIR) timeout 600 openroad -python -no_init -threads 1 scripts/unit_map.py \
	  > $(UNITPIC_DIR)/map.log 2>&1 || { tail -20 $(UNITPIC_DIR)/map.log; exit 1; }
	python3 scripts/unit_picture.py $(UNITPIC_DIR) $(UNITPIC_DIR)/floorplan_units.png
	cat $(UNITPIC_DIR)/units.rpt $(UNITPIC_DIR)/paths.rpt
	cp $(UNITPIC_DIR)/floorplan_units.png $@

check-floorplan: $(LAYOUT_DIR)/repair.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# GDS
# The cells' layouts come from the kit at run time. The technology file names its
# LEFs relative to the DEF's folder, so it is written beside the DEF.
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(LAYOUT_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(LAYOUT_DIR)

# The memories have no layout of their own and stay empty cells.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' timeout 1800 klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(LAYOUT_DIR)/gds.log

# project checks of the final layout
clock-trees: $(LAYOUT_DIR)/final.def scripts/clock_tree.tcl
	mkdir -p $(LAYOUT_DIR)/clocks
	CLOCK_DEF=$< CLOCK_REPORT=$(LAYOUT_DIR)/clocks/clock_trees.tsv CLOCK_SDC=$(FUNC_SDC) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	timeout 1800 openroad -no_init -threads $(THREADS) -exit scripts/clock_tree.tcl > $(LAYOUT_DIR)/clocks/clock_trees.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/clocks/clock_trees.log; exit 1; }
	tail -8 $(LAYOUT_DIR)/clocks/clock_trees.log

# worst paths by group, read from the last whole sign-off run
PATHS_RUN ?= $(BUILD)/signoff/$(DESIGN)
PATHS_DIR ?= $(BUILD)/paths
PATHS_CASES := func_SS func_FF shift_SS shift_FF

.PHONY: paths
paths: $(foreach case,$(PATHS_CASES),$(PATHS_DIR)/$(case).rpt) scripts/path_excerpt.py
	python3 scripts/path_excerpt.py --worst-only $(filter %.rpt,$^) | tee $(PATHS_DIR)/summary.txt

$(PATHS_RUN)/report.json:
	@echo "paths: no sign-off run in $(PATHS_RUN), run make signoff first"; exit 1

$(PATHS_DIR)/%.rpt: scripts/worst_paths.tcl $(PATHS_RUN)/report.json
	mkdir -p $(PATHS_DIR)
	PATHS_RUN=$(PATHS_RUN) PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_REPORT=$@.part timeout 1800 openroad -no_init -threads 4 -exit scripts/worst_paths.tcl \
	  > $(PATHS_DIR)/$*.log 2>&1 || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }
	mv $@.part $@

# a scan_en change at the scan enable pins, which neither mode times
.PHONY: scan-enable-timing
scan-enable-timing: $(LAYOUT_DIR)/final.def scripts/scan_enable_timing.tcl
	@test -s $(LAYOUT_DIR)/clocks/clock_trees.spef || { echo "scan-enable-timing: run make clock-trees first"; exit 1; }
	SCAN_ENABLE_DEF=$< SCAN_ENABLE_SPEF=$(LAYOUT_DIR)/clocks/clock_trees.spef \
	timeout 1800 openroad -no_init -threads $(THREADS) -exit scripts/scan_enable_timing.tcl \
	  > $(LAYOUT_DIR)/clocks/scan_enable.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clocks/scan_enable.log; exit 1; }
	grep -E '^scan_en|^scan enable|VIOLATED|MET|FAIL' $(LAYOUT_DIR)/clocks/scan_enable.log

# redundant logic that the mutant proofs leave undecided
.PHONY: check-f2q
check-f2q:
	sh tests/formal/f2q_zero_branch.sh $(BUILD)/formal

slvt-share: $(LAYOUT_DIR)/final.def
	python3 scripts/slvt_share.py $<

# Every check runs, and the target fails at the end if any of them failed.
# make signoff signs off the two parts that ship, both version 4 laid out from
# RTL: release 1.4.1 (v4, 1.0 GHz) and release 1.5.1 (v4g, 1.2 GHz). The 1.2 GHz
# part's run starts once the 1.0 GHz part's routed DEF, the start of its frozen
# check, is built. Each sign-off starts in the background as soon as its layout,
# views and the files that it reads are built, with a pinned number of jobs. A
# run peaks near 10 GB, so no more than SIGNOFF_SLOTS go side by side. RELEASE=1
# applies the release bars to every run. The logs are in $(SIGNOFF_LOGS) and
# each verdict is printed at the end. Releases 1.1 to 1.5 are built and signed
# off by make signoff and make signoff-all at commit 96fcfe7; their targets
# stay in the makefiles, and neither this target nor CI runs them.
SIGNOFF_JOBS ?= 5
SIGNOFF_SLOTS ?= 3
RELEASE ?= 0
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_LOGS := $(BUILD)/signoff-logs
ROUTED_DEFS := runs/routed-defs.sha256

# waits for a free slot, then starts the run and notes its process
signoff_background = while test $$(for pid in $$(cat $(SIGNOFF_LOGS)/pids 2>/dev/null); do \
	  kill -0 $$pid 2>/dev/null && echo $$pid; done | wc -l) -ge $(SIGNOFF_SLOTS); do sleep 20; done; \
	(signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(1).status) & echo $$! >> $(SIGNOFF_LOGS)/pids; \
	echo "signoff: $(1) started $$(date -u +%H:%M:%S)" | tee -a $(SIGNOFF_LOGS)/times.txt;

signoff_verdicts = for name in $(1); do \
	  grep -E '^(PASS|FAIL|N/A|OPEN) |^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log | sed "s|^|$$name: |"; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 || status=1; \
	done;

.PHONY: routed-defs
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) v4-views v4-synth || status=1; \
	$(call signoff_background,$(DESIGN)_v4) \
	$(MAKE) v4g-views v4g-synth || status=1; \
	$(call signoff_background,$(DESIGN)_v4g) \
	$(MAKE) v4-checks || status=1; \
	$(MAKE) v4g-checks || status=1; \
	$(MAKE) v4-tests || status=1; \
	wait; \
	$(call signoff_verdicts,$(DESIGN)_v4 $(DESIGN)_v4g) \
	exit $$status

# the routed DEFs of releases 1.1 to 1.4 against the recorded checksums, on a
# build of commit 96fcfe7
routed-defs:
	sha256sum -c $(ROUTED_DEFS)

# the project's own checks of release 1.1's layout
.PHONY: release-checks
release-checks:
	status=0; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-f2q || status=1; \
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --settings flow/settings.tcl || status=1; \
	$(MAKE) clock-trees || status=1; \
	$(MAKE) slvt-share || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)

# continuous integration
# The function checks, the new benches, and each part's flow through placement
# with its equivalence proof and early sign-off. Layout, views and the whole
# sign-off are left to make signoff.
.PHONY: ci
ci:
	python3 -m pytest -q tests/model
	$(MAKE) check-f2q
	$(MAKE) v4-src v4g-src
	python3 -m pytest -q $(V4_SRC)/tests/model
	signoff run signoff/$(DESIGN)_v4.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/$(DESIGN)_v4g.toml --only design,bench,coverage,mutants
	$(MAKE) v4-unit-benches
	$(MAKE) v4g-unit-benches
	$(MAKE) v4-tests
	$(MAKE) v4-place
	$(MAKE) v4-equivalence
	signoff run signoff/$(DESIGN)_v4.toml --early $(V4_DIR)/layout/repair.def
	python3 scripts/check_floorplan.py --def $(V4_DIR)/layout/repair.def --settings flow/settings.tcl
	$(MAKE) v4g-place
	$(MAKE) v4g-equivalence
	signoff run signoff/$(DESIGN)_v4g.toml --early $(V4G_DIR)/layout/repair.def
	python3 scripts/check_floorplan.py --def $(V4G_DIR)/layout/repair.def --settings flow/settings.tcl
	python3 scripts/slvt_share.py $(V4G_DIR)/layout/repair.def --plan $(GRADE_SLVT_PLAN)
