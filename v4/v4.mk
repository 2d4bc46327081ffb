# Version 4: the mends of the queue reservation count, the register port's
# crossing under a reset and the schedule SRAM's enables, in one RTL patch
# that applies to both parts. Each part is laid out afresh from RTL on the
# outline, pins and pin order of the parts it replaces:
#   v4   the 1.0 GHz part (release 1.4.1): version 3's copy with the patch
#   v4g  the 1.2 GHz part (release 1.5.1): the grade's copy with the patch
# Both copies run version 4's bench, model and cases, which stay in v4's copy.
V4_RTL_PATCH := v4/rtl.patch
V4_PATCHES := $(V4_RTL_PATCH) v4/bench.patch

V4_DIR ?= $(BUILD)/v4
V4_SRC := $(V4_DIR)/src
V4_LISTED := build/v4/src
V4G_DIR ?= $(BUILD)/v4g
V4G_SRC := $(V4G_DIR)/src
V4G_LISTED := build/v4g/src

.PHONY: v4-src v4g-src
v4-src: $(V4_SRC)/applied.txt
v4g-src: $(V4G_SRC)/applied.txt

# version 3's copy (the frozen design, ECO 1, ECO 2), then version 4's patches;
# every name in design.json moves to the new copy
$(V4_SRC)/applied.txt: $(ECO2_SRC)/applied.txt $(call stamp,$(V4_PATCHES))
	rm -rf $(V4_DIR)/src.new
	mkdir -p $(V4_DIR)/src.new
	cd $(ECO2_SRC) && cp -r $(ECO_SOURCES) $(abspath $(V4_DIR))/src.new/
	sed -i 's|$(ECO2_LISTED)/|$(V4_LISTED)/|g' $(V4_DIR)/src.new/design.json
	! grep -n '$(ECO2_LISTED)' $(V4_DIR)/src.new/design.json
	for patch in $(V4_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(V4_DIR)/src.new < $$patch || exit 1; \
	done
	! find $(V4_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	sha256sum $(ECO_PATCHES) $(ECO2_PATCHES) $(V4_PATCHES) > $(V4_DIR)/src.new/applied.txt
	mkdir -p $(V4_SRC)
	rsync -rc --delete $(V4_DIR)/src.new/ $(V4_SRC)/
	touch $(V4_SRC)/applied.txt
	rm -rf $(V4_DIR)/src.new

# the grade's copy (version 3 with the grade's patch), then version 4's RTL
# patch; its RTL list names its own folder, and its bench, model and cases are
# version 4's, copied beside the RTL for the benches that run from the copy's root
$(V4G_SRC)/applied.txt: $(GRADE_SRC)/applied.txt $(V4_SRC)/applied.txt $(call stamp,$(V4_RTL_PATCH) grade/design_list.py)
	rm -rf $(V4G_DIR)/src.new
	mkdir -p $(V4G_DIR)/src.new
	cd $(GRADE_SRC) && cp -r rtl $(abspath $(V4G_DIR))/src.new/
	cd $(V4_SRC) && cp -r tb tests model design.json $(abspath $(V4G_DIR))/src.new/
	python3 grade/design_list.py $(V4G_DIR)/src.new/design.json $(V4_LISTED)/rtl/ $(V4G_LISTED)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(V4G_DIR)/src.new < $(V4_RTL_PATCH)
	! find $(V4G_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	sha256sum $(ECO_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCH) $(V4_PATCHES) > $(V4G_DIR)/src.new/applied.txt
	mkdir -p $(V4G_SRC)
	rsync -rc --delete $(V4G_DIR)/src.new/ $(V4G_SRC)/
	touch $(V4G_SRC)/applied.txt
	rm -rf $(V4G_DIR)/src.new

v4_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
V4_RTL = $(call v4_design_files,$(V4_SRC)/design.json)
V4G_RTL = $(call v4_design_files,$(V4G_SRC)/design.json)
V4_RTL_FILES = $(patsubst $(V4_LISTED)/%,%,$(V4_RTL))
V4G_RTL_FILES = $(patsubst $(V4G_LISTED)/%,%,$(V4G_RTL))

# Each part's synthesis, layout and checks: the release's flow with the part's
# constraints and settings, in folders of its own.
#   $(1) part, $(2) its folder, $(3) constraints, $(4) layout settings,
#   $(5) views script, $(6) its RTL list variable, $(7) skew limit (ps),
#   $(8) SLVT plan (percent, empty for the limit alone), $(9) RTL folder
define v4_part
$(1)_make = $$(MAKE) --no-print-directory CONSTRAINTS_DIR=$(3) LAYOUT_SETTINGS=$(4) VIEWS_SCRIPT=$(5) \
	SYNTH_DIR=$(2)/synth LAYOUT_DIR=$(2)/layout VIEWS_DIR=$(2)/views VIEWQA_DIR=$(2)/viewqa \
	CHECKS_DIR=$(2)/checks PATHS_DIR=$(2)/paths PATHS_RUN=$$(BUILD)/signoff/$$(DESIGN)_$(1) RTL_FILES="$$($(6))"
$(1)_checks_make = $$($(1)_make) LAYOUT_STAGES=0

.PHONY: $(1)-synth $(1)-place $(1)-layout $(1)-gds $(1)-views $(1)-equivalence $(1)-check-views $(1)-check-floorplan
.PHONY: $(1)-clock-trees $(1)-scan-enable-timing $(1)-slvt-share $(1)-scan-shift $(1)-xcheck $(1)-unit-benches
.PHONY: $(1)-checks $(1)-signoff
$(1)-synth: $(1)-src
	$$($(1)_make) synth

$(1)-place: $(1)-synth
	$$($(1)_make) repair

# every stage's DEF is held to the SLVT plan, or to the limit without one
$(1)-layout: $(1)-synth
	$$($(1)_make) final
	for stage in repair cts groute route eco final; do \
	  python3 scripts/slvt_share.py $(2)/layout/$$$$stage.def $(if $(8),--plan $(8)) \
	    > $(2)/layout/slvt_$$$$stage.txt || { cat $(2)/layout/slvt_$$$$stage.txt; exit 1; }; \
	  echo "$$$$stage: $$$$(tail -1 $(2)/layout/slvt_$$$$stage.txt)"; \
	done

$(1)-gds: $(1)-layout
	$$($(1)_make) gds

# the placed netlist proved equal to the part's RTL
$(1)-equivalence: $(1)-place
	$$($(1)_make) EQUIVALENCE_DIR=$(2)/equivalence EQUIVALENCE_STAGE=repair equivalence

$(1)-views: $(1)-gds
	$$($(1)_make) LAYOUT_STAGES=0 views

# the abstract must be a drop-in for release 1.4's (and so for 1.5's)
$(1)-check-views:
	$$($(1)_checks_make) VIEWQA_PINS_LIKE=views/zumaia_hge.lef check-views

$(1)-check-floorplan: $(2)/layout/final.def
	python3 scripts/check_floorplan.py --def $$< --settings flow/settings.tcl

$(1)-clock-trees: $(2)/layout/final.def
	$$($(1)_checks_make) CLOCK_SKEW_LIMIT=$(7) clock-trees

$(1)-scan-enable-timing: $(2)/layout/final.def
	$$($(1)_checks_make) scan-enable-timing

$(1)-slvt-share: $(2)/layout/final.def
	python3 scripts/slvt_share.py $$< $(if $(8),--plan $(8))

$(1)-scan-shift:
	$$($(1)_checks_make) scan-shift

# the four-state check on the part's RTL, from its copy's root
$(1)-xcheck: $(1)-src
	$$(MAKE) --no-print-directory -C $(9) -f $$(CURDIR)/tools/checks.mk xcheck \
	  RTL_FILES="$$($(6)_FILES)" MACROS="$$(MACROS)" XCHECK_DIR=$$(abspath $(2)/xcheck)

# version 4's unit benches of the control, the register port and the result
# stage, on the part's copy, with version 4's bench files
$(1)-unit-benches: UNIT_DIR = $$(abspath $(2)/unit)
$(1)-unit-benches: $(1)-src
	@mkdir -p $$(UNIT_DIR); \
	rm -f $$(UNIT_DIR)/summary.txt; \
	status=0; \
	rm -rf $$(UNIT_DIR)/root; mkdir -p $$(UNIT_DIR)/root; \
	ln -s $$(abspath $(9))/rtl $$(UNIT_DIR)/root/rtl; \
	for dir in tb tests model; do ln -s $$(abspath $$(V4_SRC))/$$$$dir $$(UNIT_DIR)/root/$$$$dir; done; \
	cd $$(UNIT_DIR)/root || exit 1; \
	$$(call unit_bench,core,-f tests/unit/ctrl/core.f,tb_core,+case=workload,BENCH PASS,lane_rate over) \
	$$(call unit_bench,port,-f tests/unit/port/port.f,port_tb,,BENCH PASS,^accesses|^latency) \
	$$(call unit_bench,result,-f tests/unit/result/result.f,tb_result,,TEST PASS,^result:) \
	cat $$(UNIT_DIR)/summary.txt; \
	exit $$$$status

$(1)-checks:
	status=0; \
	$$(MAKE) $(1)-check-views || status=1; \
	$$(MAKE) $(1)-check-floorplan || status=1; \
	$$(MAKE) $(1)-clock-trees || status=1; \
	$$(MAKE) $(1)-scan-enable-timing || status=1; \
	$$(MAKE) $(1)-slvt-share || status=1; \
	$$(MAKE) $(1)-scan-shift || status=1; \
	$$(MAKE) $(1)-xcheck || status=1; \
	$$(MAKE) $(1)-unit-benches || status=1; \
	exit $$$$status

$(1)-signoff:
	$$(MAKE) $(1)-views
	status=0; \
	$$(MAKE) $(1)-checks || status=1; \
	signoff run signoff/$$(DESIGN)_$(1).toml -j $$(SIGNOFF_JOBS) || status=1; \
	exit $$$$status

# the part's routed layout
doc/$(1)_routed.png: $(2)/layout/final.def flow/picture.tcl
	mkdir -p $(2)/picture
	PICTURE_DEF=$$< PICTURE=$(2)/picture/routed.png PICTURE_HIDDEN='M1 M8 M9 V7 V8' QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -threads $$(THREADS) -exit flow/picture.tcl > $(2)/picture/routed.log 2>&1 \
	  || { tail -20 $(2)/picture/routed.log; exit 1; }
	cp $(2)/picture/routed.png $$@
endef

# the 1.0 GHz part: the release's constraints, version 4's settings; skew no
# worse than release 1.4's 30.9 ps at SS
$(eval $(call v4_part,v4,$(V4_DIR),constraints,flow/settings_v4.tcl,flow/views.tcl,V4_RTL,31,,$(V4_SRC)))
# the 1.2 GHz part: the grade's constraints, settings and SLVT plan, and version
# 4's settings, which its own file sources
$(V4G_DIR)/layout/floorplan.def: $(call stamp,flow/settings_v4.tcl)
$(eval $(call v4_part,v4g,$(V4G_DIR),$(GRADE_CONSTRAINTS),flow/settings_v4g.tcl,flow/views_1g2.tcl,V4G_RTL,$(GRADE_SKEW_LIMIT),$(GRADE_SLVT_PLAN),$(V4G_SRC)))

# the sequential proofs of the surviving mutants on each part's RTL, from a
# folder whose rtl/ is the part's and whose tb/ is version 4's
.PHONY: v4-formal-mutants
v4-formal-mutants: v4-src v4g-src
	for part in v4 v4g; do \
	  root=$(BUILD)/$$part/formal; \
	  rm -rf $$root && mkdir -p $$root || exit 1; \
	  ln -s $(abspath $(BUILD))/$$part/src/rtl $$root/rtl; \
	  ln -s $(abspath $(V4_SRC))/tb $$root/tb; \
	  ln -s $(CURDIR)/formal $$root/formal; \
	  $(MAKE) --no-print-directory -C $$root -f $(CURDIR)/formal/formal.mk formal-mutants \
	    BUILD=build RTL_FILES="$(V4_RTL_FILES)" || exit 1; \
	done

# the grade's stop bench on both parts' copies, with version 4's cases
V4_STOP_DIR ?= $(V4_DIR)/stopbench

.PHONY: v4-stop-bench v4-tests
v4-stop-bench: UNIT_DIR = $(abspath $(V4_STOP_DIR))
v4-stop-bench: v4-src v4g-src
	@mkdir -p $(UNIT_DIR)/v4 $(UNIT_DIR)/v4g; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call grade_stop_files,$(V4_SRC),$(UNIT_DIR)/v4/files.f) || exit 1; \
	$(call grade_stop_files,$(V4G_SRC),$(UNIT_DIR)/v4g/files.f) || exit 1; \
	cd $(abspath $(V4_SRC)) || exit 1; \
	$(call unit_bench,v4,-f $(UNIT_DIR)/v4/files.f,stop_tb,$(GRADE_STOP_ARGS),STOP PASS,$(GRADE_STOP_FIGURES)) \
	$(call unit_bench,v4g,-f $(UNIT_DIR)/v4g/files.f,stop_tb,$(GRADE_STOP_ARGS),STOP PASS,$(GRADE_STOP_FIGURES)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

include v4/bench.mk
include v4/crossing.mk

# version 4's own benches, each on both parts' RTL
v4-tests:
	status=0; \
	$(MAKE) v4-slot-bench || status=1; \
	$(MAKE) v4-crossing || status=1; \
	$(MAKE) v4-sched-enable || status=1; \
	$(MAKE) v4-stop-bench || status=1; \
	exit $$status
