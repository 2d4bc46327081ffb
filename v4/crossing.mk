# the register port's crossing with a reset that falls inside the capture
# window of the edge that takes an access in or sees its completion, on
# version 4's copy, and on version 3's, which must fail
V4_CROSSING_DIR ?= $(V4_DIR)/crossing
V4_CROSSING_ARGS ?= +seed=1 +configurations=4 +random_trials=128
V4_CROSSING_RTL := hge_sync hge_reset_sync hge_regport hge_regport_core
V4_CROSSING_BENCH := $(addprefix v4/tests/crossing/,port_pair.sv core_stand_in.sv crossing_tb.sv)
V4_CROSSING_FIGURES := ^flops|^trials

# The flop table is read from the copy's own port modules, so that the bench
# forces every flop that the copy has.
#   $(1) copy, $(2) name
define v4_crossing
	mkdir -p $(UNIT_DIR)/$(2); \
	rm -f $(UNIT_DIR)/summary.txt $(UNIT_DIR)/$(2)/flops.svh; \
	status=0; \
	for module in hge_regport hge_regport_core; do \
	  yosys -q -l $(UNIT_DIR)/$(2)/$$module.log -p "read_verilog -sv $(1)/rtl/top/hge_sync.sv $(1)/rtl/top/$$module.sv; \
	    hierarchy -top $$module; proc; flatten; write_json $(UNIT_DIR)/$(2)/$$module.json" > /dev/null \
	    || { echo "$(2): no netlist of $$module"; exit 1; }; \
	done; \
	python3 v4/tests/crossing/flops.py --output $(UNIT_DIR)/$(2)/flops.svh \
	  --netlist $(UNIT_DIR)/$(2)/hge_regport.json hge_regport u_regport \
	  --netlist $(UNIT_DIR)/$(2)/hge_regport_core.json hge_regport_core u_regport_core || exit 1; \
	printf '%s\n' $(foreach module,$(V4_CROSSING_RTL),$(1)/rtl/top/$(module).sv) $(V4_CROSSING_BENCH) \
	  > $(UNIT_DIR)/$(2)/files.f; \
	$(call unit_bench,$(2),-f $(UNIT_DIR)/$(2)/files.f +incdir+$(UNIT_DIR)/$(2),crossing_tb,$(V4_CROSSING_ARGS),CROSSING PASS,$(V4_CROSSING_FIGURES)) \
	exit $$status
endef

.PHONY: v4-crossing v4-crossing-broken

v4-crossing: UNIT_DIR = $(abspath $(V4_CROSSING_DIR))
v4-crossing: v4-src
	@$(call v4_crossing,$(V4_SRC),v4)

# version 3 loads outstanding, the held words and the read data with the
# reset term, so this target must fail
v4-crossing-broken: UNIT_DIR = $(abspath $(V4_CROSSING_DIR))-broken
v4-crossing-broken: eco2-src
	@$(call v4_crossing,$(ECO2_SRC),eco2)
