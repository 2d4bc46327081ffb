# Release 1.3: spare cells on the routed database of release 1.2 (the ECO's
# final layout). The design, bench and reference netlist are ECO 1's.
SPARE_DIR ?= $(BUILD)/spares
SPARE_PLAN_DIR := $(SPARE_DIR)/plan
SPARE_PLAN := $(SPARE_PLAN_DIR)/plan.tcl
SPARE_PLAN_JSON := $(SPARE_PLAN_DIR)/plan.json
SPARE_LAYOUT_DIR := $(SPARE_DIR)/layout
SPARE_VIEWS_DIR := $(SPARE_DIR)/views
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: spares-plan spares-layout spares-gds spares-views spares-check-views spares-check spares-list
.PHONY: spares-scan-shift spares-clock-trees spares-slvt-share spares-check-floorplan spares-signoff

spares-plan: $(SPARE_PLAN)

$(SPARE_PLAN): $(call stamp,$(ECO_LAYOUT_DIR)/final.def spares/spares.py)
	mkdir -p $(SPARE_PLAN_DIR)
	python3 spares/spares.py plan --def $(ECO_LAYOUT_DIR)/final.def --lef $(SPARE_LEFS) \
	  --plan $@.part --json $(SPARE_PLAN_JSON) | tee $(SPARE_PLAN_DIR)/plan.log
	mv $@.part $@

spares-layout: $(SPARE_LAYOUT_DIR)/final.def

# A make that reads the spare layout takes its folders and never rebuilds a
# layout stage into them.
spare_make = $(MAKE) --no-print-directory LAYOUT_STAGES=0 LAYOUT_DIR=$(SPARE_LAYOUT_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) \
	VIEWQA_DIR=$(SPARE_DIR)/viewqa CHECKS_DIR=$(SPARE_DIR)/checks

ifeq ($(LAYOUT_STAGES),1)
$(SPARE_LAYOUT_DIR)/final.def: $(call stamp,$(ECO_LAYOUT_DIR)/final.odb $(SPARE_PLAN) spares/layout.tcl \
	  flow/setup.tcl flow/chains.tcl flow/settings.tcl tools/layout_hooks.tcl $(FUNC_SDC))
	mkdir -p $(SPARE_LAYOUT_DIR)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_FROM=final LAYOUT_HOOKS=tools/layout_hooks.tcl \
	SPARE_LAYOUT_DIR=$(SPARE_LAYOUT_DIR) SPARE_PLAN=$(SPARE_PLAN) \
	timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -threads $(THREADS) -exit spares/layout.tcl > $(SPARE_LAYOUT_DIR)/spares.log 2>&1 \
	  || { tail -40 $(SPARE_LAYOUT_DIR)/spares.log; exit 1; }
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(SPARE_LAYOUT_DIR)/spares.log

$(SPARE_LAYOUT_DIR)/final.gds: $(SPARE_LAYOUT_DIR)/final.def
	$(spare_make) gds
endif

spares-gds: $(SPARE_LAYOUT_DIR)/final.gds

spares-views: $(SPARE_LAYOUT_DIR)/final.gds
	$(spare_make) views

spares-check-views:
	$(spare_make) check-views

spares-scan-shift:
	$(spare_make) scan-shift

spares-clock-trees: $(SPARE_LAYOUT_DIR)/final.def
	$(spare_make) clock-trees

spares-slvt-share: $(SPARE_LAYOUT_DIR)/final.def
	python3 scripts/slvt_share.py $<

spares-check-floorplan: $(SPARE_LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# the spares against the plan on the final layout (integration notes, section Spare cells)
SPARE_DEF ?= $(SPARE_LAYOUT_DIR)/final.def
# It reads the plan and the layout as they stand and rebuilds neither.
spares-check:
	@test -s $(SPARE_DEF) || { echo "spares-check: no layout $(SPARE_DEF)"; exit 1; }
	@test -s $(SPARE_PLAN_JSON) || { echo "spares-check: no plan $(SPARE_PLAN_JSON), run make spares-plan"; exit 1; }
	python3 spares/spares.py check --def $(SPARE_DEF) --lef $(SPARE_LEFS) --plan $(SPARE_PLAN_JSON)

# the hand-off list of every spare cell; the committed copy is
# views/zumaia_hge_spares.tsv, which the spare configuration's rebuilt check
# compares with this one, so make never writes it
spares-list: $(SPARE_DIR)/spares.tsv

$(SPARE_DIR)/spares.tsv: $(call stamp,$(SPARE_LAYOUT_DIR)/final.def $(SPARE_PLAN) spares/spares.py)
	python3 spares/spares.py list --def $(SPARE_LAYOUT_DIR)/final.def --lef $(SPARE_LEFS) --plan $(SPARE_PLAN_JSON) \
	  --out $@.part
	mv $@.part $@

# the project's own checks of the spare layout, and its sign-off with them;
# the four-state reset check runs on ECO 1's patched RTL, which the spares
# leave unchanged
.PHONY: spares-checks
spares-checks:
	status=0; \
	$(MAKE) spares-check-views || status=1; \
	$(MAKE) spares-check || status=1; \
	$(MAKE) spares-list || status=1; \
	$(MAKE) spares-check-floorplan || status=1; \
	$(MAKE) spares-clock-trees || status=1; \
	$(MAKE) spares-slvt-share || status=1; \
	$(MAKE) spares-scan-shift || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	exit $$status

spares-signoff:
	$(MAKE) spares-gds
	status=0; \
	$(MAKE) spares-views || status=1; \
	$(MAKE) spares-checks || status=1; \
	signoff run signoff/$(DESIGN)_spares.toml || status=1; \
	exit $$status

# Trial of a metal-only change on a scratch copy of the spare layout, judged by
# its own configuration on frozen base layers, routing, DRC and LVS. It is no
# part of make signoff or CI, and nothing of it is shipped.
SPARE_TRIAL_DIR := $(SPARE_DIR)/trial
SPARE_TRIAL_GROUP ?= ctl0
SPARE_TRIAL_OUT ?= $(BUILD)/signoff/spares_trial
SPARE_TRIAL_JOBS ?= 4

.PHONY: spares-trial spares-trial-layout
spares-trial-layout: $(SPARE_LAYOUT_DIR)/final.def
	rm -rf $(SPARE_TRIAL_DIR)
	mkdir -p $(SPARE_TRIAL_DIR)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) LAYOUT_FROM=final LAYOUT_HOOKS=tools/layout_hooks.tcl \
	TRIAL_DIR=$(SPARE_TRIAL_DIR) TRIAL_GROUP=$(SPARE_TRIAL_GROUP) \
	timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -threads $(THREADS) -exit spares/trial.tcl > $(SPARE_TRIAL_DIR)/trial.log 2>&1 \
	  || { tail -40 $(SPARE_TRIAL_DIR)/trial.log; exit 1; }
	grep '^trial:' $(SPARE_TRIAL_DIR)/trial.log
	$(MAKE) --no-print-directory LAYOUT_STAGES=0 LAYOUT_DIR=$(SPARE_TRIAL_DIR) gds

spares-trial: spares-trial-layout
	signoff run signoff/$(DESIGN)_spares_trial.toml --only frozen,routing,drc,lvs --out $(SPARE_TRIAL_OUT) -j $(SPARE_TRIAL_JOBS)

# the routed spare layout with the spare groups marked
doc/spares_cells.png: $(SPARE_LAYOUT_DIR)/final.def scripts/unit_map.py spares/picture.py
	mkdir -p $(SPARE_DIR)/picture
	UNITPIC_DEF=$< UNITPIC_DIR=$(SPARE_DIR)/picture timeout 600 openroad -python -no_init -threads 1 scripts/unit_map.py \
	  > $(SPARE_DIR)/picture/map.log 2>&1 || { tail -20 $(SPARE_DIR)/picture/map.log; exit 1; }
	python3 spares/picture.py $(SPARE_DIR)/picture $(SPARE_LAYOUT_DIR)/spare_cells.txt $(SPARE_DIR)/picture/spares_cells.png
	cp $(SPARE_DIR)/picture/spares_cells.png $@
