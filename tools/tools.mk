SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# A stamp holds the checksum of a file and is rewritten only when the content
# changes, so a stage is redone for a changed input, not for a newer date.
STAMP_DIR := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))
$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }
.PHONY: FORCE
FORCE:

synth_run = SYNTH_FILES=$(1)/files.f SYNTH_DIR=$(1) SYNTH_SDC=$(FUNC_SDC) SYNTH_KEEP_UNITS=$(2) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS='$(PARAMETERS)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	timeout $(SYNTH_TIMEOUT) $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }

$(NETLIST): $(call stamp,$(RTL_FILES) $(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl design.json)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call synth_run,$(SYNTH_DIR),0)
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true

$(UNITS_NETLIST): $(call stamp,$(RTL_FILES) $(FUNC_SDC) constraints/crossings.sdc tools/synth.tcl design.json)
	mkdir -p $(UNITS_DIR)
	printf '%s\n' $(RTL_FILES) > $(UNITS_DIR)/files.f
	$(call synth_run,$(UNITS_DIR),1)

# each layout stage starts from the database of the one before
define layout_stage
$(LAYOUT_DIR)/$(1).def: $(call stamp,$(if $(2),$(LAYOUT_DIR)/$(2).def,$(NETLIST)) flow/$(1).tcl flow/setup.tcl \
	  flow/settings.tcl tools/layout_hooks.tcl $(FUNC_SDC) constraints/crossings.sdc)
	mkdir -p $(LAYOUT_DIR)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_FROM=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing|No valid ports? found' $(LAYOUT_DIR)/$(1).log
endef
$(eval $(call layout_stage,floorplan,))
$(eval $(call layout_stage,pins,floorplan))
$(eval $(call layout_stage,power,pins))
$(eval $(call layout_stage,scan,power))
$(eval $(call layout_stage,place,scan))
$(eval $(call layout_stage,stitch,place))
$(eval $(call layout_stage,repair,stitch))
$(eval $(call layout_stage,cts,repair))
$(eval $(call layout_stage,groute,cts))
$(eval $(call layout_stage,route,groute))
$(eval $(call layout_stage,eco,route))
$(eval $(call layout_stage,final,eco))
$(LAYOUT_DIR)/stitch.def $(LAYOUT_DIR)/final.def: $(call stamp,flow/chains.tcl)
include tools/equivalence.mk

# hand-off views of the routed block
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 1800
VIEW_CORNERS := SS FF
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .sdc .spef .v .gds $(foreach tag,$(VIEW_CORNERS),_$(tag).lib))

.PHONY: views
views: $(VIEWS)

views_run = VIEWS_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	timeout $(VIEWS_TIMEOUT) $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).sdc $(VIEWS_DIR)/$(DESIGN).spef &: $(LAYOUT_DIR)/final.def flow/views.tcl \
	  $(FUNC_SDC) constraints/crossings.sdc
	mkdir -p $(VIEWS_DIR)
	$(call views_run,abstract)
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(VIEWS_DIR)/abstract.log

# The input driving cells would be counted into every arc of the models.
$(VIEWS_DIR)/timing_model.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/timing_model.sdc flow/views.tcl constraints/crossings.sdc
	$(call views_run,$*)
	! grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(VIEWS_DIR)/$*.log

$(VIEWS_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.v $@

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@
