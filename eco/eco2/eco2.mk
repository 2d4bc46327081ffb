# ECO 2 on the routed database of release 1.3 (the spare layout): version 3,
# in metal and vias alone. Its patches apply on ECO 1's patched copy, so the
# chain is the frozen design, ECO 1's patches, then ECO 2's.
ECO2_DIR ?= $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco2/rtl.patch $(wildcard eco/eco2/model.patch eco/eco2/bench.patch)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied.txt

# ECO 1's copy, then ECO 2's patches on a fresh copy of it
$(ECO2_SRC)/applied.txt: $(ECO_SRC)/applied.txt $(call stamp,$(ECO2_PATCHES))
	rm -rf $(ECO2_DIR)/src.new
	mkdir -p $(ECO2_DIR)/src.new
	cd $(ECO_SRC) && cp -r $(ECO_SOURCES) $(abspath $(ECO2_DIR))/src.new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_DIR)/src.new < $$patch || exit 1; \
	done
	! find $(ECO2_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	sha256sum $(ECO_PATCHES) $(ECO2_PATCHES) > $(ECO2_DIR)/src.new/applied.txt
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2_DIR)/src.new/ $(ECO2_SRC)/
	touch $(ECO2_SRC)/applied.txt
	rm -rf $(ECO2_DIR)/src.new

# reference netlist: the copy's RTL through the release's synthesis script and
# settings; files.synth of signoff/zumaia_hge_eco2.toml
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(shell python3 scripts/design_files.py))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/applied.txt $(call stamp,$(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl design.json)
	mkdir -p $(ECO2_SYNTH_DIR)
	printf '%s\n' $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/files.f
	$(call synth_run,$(ECO2_SYNTH_DIR),0)

# difference from ECO 1's reference netlist: new and changed registers and their
# cones, counted before the gates are planned
ECO2_COUNT := $(ECO2_DIR)/diff/count.txt

.PHONY: eco2-count
eco2-count: $(ECO2_COUNT)
	cat $(ECO2_COUNT)

$(ECO2_COUNT): $(call stamp,$(ECO_NETLIST) $(ECO2_NETLIST) $(SPARE_LAYOUT_DIR)/final.v eco/cones.py)
	mkdir -p $(@D)
	python3 eco/cones.py --release $(ECO_NETLIST) --reference $(ECO2_NETLIST) --routed $(SPARE_LAYOUT_DIR)/final.v \
	  --liberty $(ECO_LIBERTY) --plan $(@D)/cones.tcl --report $@

# the ECO 2 stage on release 1.3's routed database: rewiring, the changed nets
# routed in a scratch session with every other net held, their wiring spliced
# into the patched DEF, and the assembled layout checked and written
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
ECO2_CHANGES := eco/eco2/changes.tsv

.PHONY: eco2-layout eco2-gds eco2-views eco2-check-views eco2-held eco2-scan-shift eco2-clock-trees eco2-slvt-share
.PHONY: eco2-check-floorplan eco2-checks eco2-signoff eco2-except

eco2-layout: $(ECO2_LAYOUT_DIR)/final.def

eco2_make = $(MAKE) --no-print-directory LAYOUT_STAGES=0 LAYOUT_DIR=$(ECO2_LAYOUT_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
	VIEWQA_DIR=$(ECO2_DIR)/viewqa CHECKS_DIR=$(ECO2_DIR)/checks

eco2_step = ECO2_LAYOUT_DIR=$(ECO2_LAYOUT_DIR) timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -threads $(THREADS) -exit \
	eco/eco2/$(1).tcl > $(ECO2_LAYOUT_DIR)/$(1).log 2>&1 || { tail -40 $(ECO2_LAYOUT_DIR)/$(1).log; exit 1; }

ifeq ($(LAYOUT_STAGES),1)
$(ECO2_LAYOUT_DIR)/final.def: $(call stamp,$(SPARE_LAYOUT_DIR)/final.odb $(ECO2_CHANGES) eco/eco2/layout.tcl \
	  eco/eco2/route.tcl eco/eco2/splice.py eco/eco2/assemble.tcl eco/eco2/finish.tcl eco/eco2/held.py \
	  flow/setup.tcl flow/chains.tcl flow/settings.tcl tools/layout_hooks.tcl $(FUNC_SDC))
	rm -rf $(ECO2_LAYOUT_DIR)
	mkdir -p $(ECO2_LAYOUT_DIR)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) LAYOUT_FROM=final LAYOUT_HOOKS=tools/layout_hooks.tcl \
	ECO2_CHANGES=$(ECO2_CHANGES) $(call eco2_step,layout)
	$(call eco2_step,route)
	python3 eco/eco2/splice.py --patched $(ECO2_LAYOUT_DIR)/patched.def --scratch $(ECO2_LAYOUT_DIR)/scratch.def \
	  --nets $(ECO2_LAYOUT_DIR)/changed_nets.txt --out $(ECO2_LAYOUT_DIR)/spliced.def
	$(call eco2_step,assemble)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_FROM=spliced LAYOUT_HOOKS=tools/layout_hooks.tcl \
	$(call eco2_step,finish)
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(ECO2_LAYOUT_DIR)/layout.log $(ECO2_LAYOUT_DIR)/finish.log
	python3 eco/eco2/held.py --start $(SPARE_LAYOUT_DIR)/final.def --final $@ --changes $(ECO2_CHANGES) \
	  --report $(ECO2_LAYOUT_DIR)/held.txt

$(ECO2_LAYOUT_DIR)/final.gds: $(ECO2_LAYOUT_DIR)/final.def
	$(eco2_make) gds
endif

eco2-gds: $(ECO2_LAYOUT_DIR)/final.gds

eco2-views: $(ECO2_LAYOUT_DIR)/final.gds
	$(eco2_make) views

eco2-check-views:
	$(eco2_make) check-views

# only the plan's nets differ from the spare layout, every other net keeps its wires
eco2-held: $(ECO2_LAYOUT_DIR)/final.def
	python3 eco/eco2/held.py --start $(SPARE_LAYOUT_DIR)/final.def --final $< --changes $(ECO2_CHANGES) \
	  --report $(ECO2_LAYOUT_DIR)/held.txt

eco2-scan-shift:
	$(eco2_make) scan-shift

eco2-clock-trees: $(ECO2_LAYOUT_DIR)/final.def
	$(eco2_make) clock-trees

eco2-slvt-share: $(ECO2_LAYOUT_DIR)/final.def
	python3 scripts/slvt_share.py $<

eco2-check-floorplan: $(ECO2_LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# arrival of a scan_en change on the ECO 2 layout, after eco2-clock-trees
# (integration notes, section Scan); no sign-off check
.PHONY: eco2-scan-enable-timing
eco2-scan-enable-timing: $(ECO2_LAYOUT_DIR)/final.def
	$(eco2_make) scan-enable-timing

# the routed layout with the used spares and the new wires marked
doc/eco2_cells.png: $(ECO2_LAYOUT_DIR)/final.def $(ECO2_CHANGES) scripts/unit_map.py eco/eco2/picture.py
	mkdir -p $(ECO2_DIR)/picture
	UNITPIC_DEF=$< UNITPIC_DIR=$(ECO2_DIR)/picture timeout 600 openroad -python -no_init -threads 1 scripts/unit_map.py \
	  > $(ECO2_DIR)/picture/map.log 2>&1 || { tail -20 $(ECO2_DIR)/picture/map.log; exit 1; }
	python3 eco/eco2/picture.py $(ECO2_DIR)/picture $< $(ECO2_CHANGES) $(ECO2_DIR)/picture/eco2_cells.png
	cp $(ECO2_DIR)/picture/eco2_cells.png $@

# the project's own checks of the ECO 2 layout, and its sign-off with them
eco2-checks:
	status=0; \
	$(MAKE) eco2-check-views || status=1; \
	$(MAKE) eco2-held || status=1; \
	$(MAKE) eco2-spare-check || status=1; \
	$(MAKE) eco2-spare-list || status=1; \
	$(MAKE) eco2-masks || status=1; \
	$(MAKE) eco2-check-floorplan || status=1; \
	$(MAKE) eco2-clock-trees || status=1; \
	$(MAKE) eco2-slvt-share || status=1; \
	$(MAKE) eco2-scan-shift || status=1; \
	$(MAKE) eco2-xcheck || status=1; \
	$(MAKE) eco2-unit-benches || status=1; \
	exit $$status

eco2-signoff:
	$(MAKE) eco2-gds
	status=0; \
	$(MAKE) eco2-views eco2-spare-list eco2-synth || status=1; \
	$(MAKE) eco2-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco2.toml || status=1; \
	exit $$status

include eco/eco2/checks.mk
include eco/eco2/bench.mk
