# ECO 1 on the routed database of release 1.1
# The patches apply to a copy of the locked sources under build/, so that the
# release 1.1 database still rebuilds from the files at the root.
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_SOURCES := rtl tb model tests design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

# The copy is made afresh in a folder of its own and only then moved in place,
# with rsync keeping the dates of unchanged files.
# The sources are held by content, so that a file the tests leave behind or a
# newer date alone does not make the copy again.
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' 2>/dev/null)

$(ECO_SRC)/applied.txt: $(call stamp,$(ECO_PATCHES) $(ECO_SOURCE_FILES))
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r $(ECO_SOURCES) $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	! find $(ECO_DIR)/src.new -name '*.rej' | grep .
	sha256sum $(ECO_PATCHES) > $(ECO_DIR)/src.new/applied.txt
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	touch $(ECO_SRC)/applied.txt
	rm -rf $(ECO_DIR)/src.new

# reference netlist
# The patched RTL goes through the same synthesis script and settings as the
# release, and becomes files.synth of the ECO's configuration.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 scripts/design_files.py))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-synth eco-count eco-layout eco-gds
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied.txt $(call stamp,$(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl design.json)
	mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH_DIR)/files.f
	$(call synth_run,$(ECO_SYNTH_DIR),0)

# difference from the release netlist, and the plan of the layout script, which
# reuses the nets of the routed database that equal nets of the new cones
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
ECO_PLAN := $(ECO_DIR)/diff/plan.tcl

eco-count: $(ECO_PLAN)
	cat $(ECO_DIR)/diff/count.txt

$(ECO_PLAN): $(call stamp,$(NETLIST) $(ECO_NETLIST) $(LAYOUT_DIR)/final.v eco/cones.py)
	mkdir -p $(@D)
	python3 eco/cones.py --release $(NETLIST) --reference $(ECO_NETLIST) --routed $(LAYOUT_DIR)/final.v \
	  --liberty $(ECO_LIBERTY) --plan $@ --report $(@D)/count.txt

# the ECO stage on the routed database of release 1.1
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-layout eco-gds eco-views eco-check-views eco-scan-shift eco-clock-trees eco-slvt-share eco-check-floorplan
.PHONY: eco-scan-enable-timing

eco-layout: $(ECO_LAYOUT_DIR)/final.def

# A make that reads the ECO's layout takes its folders and never rebuilds a
# layout stage into them.
eco_make = $(MAKE) --no-print-directory LAYOUT_STAGES=0 LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	VIEWQA_DIR=$(ECO_DIR)/viewqa CHECKS_DIR=$(ECO_DIR)/checks

ifeq ($(LAYOUT_STAGES),1)
$(ECO_LAYOUT_DIR)/final.def: $(call stamp,$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/chains.tsv $(ECO_PLAN) eco/layout.tcl \
	  flow/setup.tcl flow/chains.tcl flow/settings.tcl tools/layout_hooks.tcl $(FUNC_SDC))
	mkdir -p $(ECO_LAYOUT_DIR)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_FROM=final LAYOUT_HOOKS=tools/layout_hooks.tcl \
	ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_PLAN=$(ECO_PLAN) ECO_START_CHAINS=$(LAYOUT_DIR)/chains.tsv \
	timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -threads $(THREADS) -exit eco/layout.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(ECO_LAYOUT_DIR)/eco.log

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def
	$(eco_make) gds
endif

eco-gds: $(ECO_LAYOUT_DIR)/final.gds

eco-views: $(ECO_LAYOUT_DIR)/final.gds
	$(eco_make) views

eco-check-views:
	$(eco_make) check-views

eco-scan-shift:
	$(eco_make) scan-shift

eco-clock-trees: $(ECO_LAYOUT_DIR)/final.def
	$(eco_make) clock-trees

# arrival of a scan_en change on the ECO's layout (integration notes, section Scan);
# it reads the parasitics that eco-clock-trees writes, and is no sign-off check
eco-scan-enable-timing: $(ECO_LAYOUT_DIR)/final.def
	$(eco_make) scan-enable-timing

eco-slvt-share: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/slvt_share.py $<

eco-check-floorplan: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# the routed layout with the ECO's cells marked
doc/eco1_cells.png: $(ECO_LAYOUT_DIR)/final.def scripts/unit_map.py eco/picture.py
	mkdir -p $(ECO_DIR)/picture
	UNITPIC_DEF=$< UNITPIC_DIR=$(ECO_DIR)/picture timeout 600 openroad -python -no_init -threads 1 scripts/unit_map.py \
	  > $(ECO_DIR)/picture/map.log 2>&1 || { tail -20 $(ECO_DIR)/picture/map.log; exit 1; }
	python3 eco/picture.py $(ECO_DIR)/picture $(ECO_LAYOUT_DIR)/eco_cells.txt $(ECO_DIR)/picture/eco1_cells.png
	cp $(ECO_DIR)/picture/eco1_cells.png $@

# The configuration names each cell that the ECO removed and each register that
# it added to a clock tree. The list must be the one that the ECO stage wrote.
.PHONY: eco-except
eco-except: $(ECO_LAYOUT_DIR)/final.def
	python3 -c 'import re, sys; \
	  cells = [line.split() for line in open(sys.argv[1]) if line.strip()]; \
	  wanted = {c[1] for c in cells if c[0] == "removed" or c[2].startswith("SDFH")}; \
	  text = open(sys.argv[2]).read(); \
	  listed = set(re.findall(r"\"([^\"]+)\"", text[text.index("except = ["):text.index("\n]", text.index("except = ["))])); \
	  missing, extra = sorted(wanted - listed), sorted(listed - wanted); \
	  print("eco-except: %d listed, missing %s, not changed %s" % (len(listed), missing[:5], extra[:5])); \
	  sys.exit(1 if missing or extra else 0)' $(ECO_LAYOUT_DIR)/eco_cells.txt signoff/zumaia_hge_eco1.toml

# the project's own checks of the ECO's layout, and its sign-off with them
.PHONY: eco-checks eco-signoff
eco-checks:
	status=0; \
	$(MAKE) eco-check-views || status=1; \
	$(MAKE) eco-except || status=1; \
	$(MAKE) eco-check-floorplan || status=1; \
	$(MAKE) eco-clock-trees || status=1; \
	$(MAKE) eco-slvt-share || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-unit-benches || status=1; \
	$(MAKE) eco-count-max || status=1; \
	exit $$status

eco-signoff:
	$(MAKE) eco-gds
	status=0; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml || status=1; \
	exit $$status

include eco/bench.mk
