# mask list and spare check of the ECO 2 layout; both read the layouts as they
# stand and rebuild none of them
ECO2_DIR ?= $(BUILD)/eco2
ECO2_LAYOUT_DIR ?= $(ECO2_DIR)/layout
ECO2_CHANGES := eco/eco2/changes.tsv

# mask list
ECO2_MASK_DIR ?= $(ECO2_DIR)/masks
ECO2_MASK_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
ECO2_MASK_THREADS ?= 4
ECO2_MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

define mask_list
	@for gds in $(1) $(2); do test -s $$gds || { echo "masks: no layout $$gds"; exit 1; }; done
	mkdir -p $(ECO2_MASK_DIR)
	$(ECO2_MASK_PYTHON) eco/eco2/masks.py $(1) $(2) --map $(ECO2_MASK_MAP) --threads $(ECO2_MASK_THREADS) \
	  --metal-only --out $(ECO2_MASK_DIR)/$(3)
endef

# release 1.3 against 1.4, which must differ in metal and vias alone
ECO2_MASK_BEFORE ?= $(SPARE_LAYOUT_DIR)/final.gds
ECO2_MASK_AFTER ?= $(ECO2_LAYOUT_DIR)/final.gds

.PHONY: eco2-masks eco2-masks-broken
eco2-masks:
	$(call mask_list,$(ECO2_MASK_BEFORE),$(ECO2_MASK_AFTER),masks.tsv)

# release 1.2 against 1.3, which added cells, so this one must fail
eco2-masks-broken:
	$(call mask_list,$(ECO_LAYOUT_DIR)/final.gds,$(SPARE_LAYOUT_DIR)/final.gds,masks_1.2_1.3.tsv)

# spare check: the used spares against the change plan, every other spare
# against the spare plan (integration notes, section Metal-only ECO 2)
ECO2_SPARE_DEF ?= $(ECO2_LAYOUT_DIR)/final.def
ECO2_SPARE_WORK ?= $(ECO2_DIR)/spare_check
ECO2_SPARE_LIST ?= $(ECO2_DIR)/spares.tsv
ECO2_SPARE_DEV ?= $(ECO2_DIR)/check-dev

.PHONY: eco2-spare-check eco2-spare-list eco2-spare-dev
eco2-spare-check:
	@for file in $(ECO2_SPARE_DEF) $(SPARE_LAYOUT_DIR)/final.def $(SPARE_PLAN_JSON); do \
	  test -s $$file || { echo "eco2-spare-check: no $$file"; exit 1; }; done
	python3 eco/eco2/spare_check.py check --def $(ECO2_SPARE_DEF) --start $(SPARE_LAYOUT_DIR)/final.def \
	  --changes $(ECO2_CHANGES) --lef $(SPARE_LEFS) --plan $(SPARE_PLAN_JSON) --work $(ECO2_SPARE_WORK)

# release 1.4's list; the committed copy is views/zumaia_hge_spares.tsv, so
# make never writes it
eco2-spare-list:
	@for file in $(ECO2_SPARE_DEF) $(SPARE_PLAN_JSON); do \
	  test -s $$file || { echo "eco2-spare-list: no $$file"; exit 1; }; done
	mkdir -p $(dir $(ECO2_SPARE_LIST))
	python3 eco/eco2/spare_check.py list --def $(ECO2_SPARE_DEF) --changes $(ECO2_CHANGES) --lef $(SPARE_LEFS) \
	  --plan $(SPARE_PLAN_JSON) --out $(ECO2_SPARE_LIST)

# The change plan written into a copy of the spare layout's DEF, connections
# only, for trying the check before the ECO 2 layout exists:
# make eco2-spare-check ECO2_SPARE_DEF=build/eco2/check-dev/final.def ECO2_SPARE_WORK=build/eco2/check-dev/work
eco2-spare-dev:
	@test -s $(SPARE_LAYOUT_DIR)/final.def || { echo "eco2-spare-dev: no $(SPARE_LAYOUT_DIR)/final.def"; exit 1; }
	mkdir -p $(ECO2_SPARE_DEV)
	python3 eco/eco2/spare_check.py apply --def $(SPARE_LAYOUT_DIR)/final.def --changes $(ECO2_CHANGES) \
	  --out $(ECO2_SPARE_DEV)/final.def
