# The netlist of the last layout stage that CI reaches is proved equal to the RTL.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_STAGE ?= place
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQUIVALENCE_DIR)/report.json

# Scan outputs are left out of both sides, since the chains exist only in the layout.
# scan_en is held at 0, both clocks are listed, and the glitch rule is off because
# the design has two clocks.
$(EQUIVALENCE_DIR)/report.json: $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).def $(RTL_FILES) tools/equivalence.mk scripts/drop_port.py
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 scripts/drop_port.py $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).v $(EQUIVALENCE_DIR)/in/net.v $(DESIGN) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	  || { rm -f report.json; tail -5 run.log; exit 1; }
	grep -o 'Verdict: [A-Z]*' $(EQUIVALENCE_DIR)/run.log
