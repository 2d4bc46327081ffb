SIMULATOR := poppy
SIM_THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAIN_FILE ?= $(dir $(SCAN_NETLIST))chains.tsv
SCAN_DIR ?= $(CHECKS_DIR)/scan
BROKEN_CHAIN ?= 7
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_PHASES ?= 0.3 2.7

# gate models from the kit's Liberty, which gives the clock gate no function
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)

.PHONY: scan-shift scan-shift-broken xcheck xcheck-broken

$(CELL_MODELS): tools/checks.mk
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@' \
	  > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; rm -f $@; exit 1; }

# The trace writes the chain table even where it fails, and the shift still runs,
# so that the log shows which chains lose the pattern. The trace is also held to
# the chain file of the stitching step, unless SCAN_CHAIN_FILE is empty.
define scan_shift
	rm -rf $(2)
	mkdir -p $(2)
	status=0; \
	python3 tests/scan/scan_chains.py --netlist $(1) --models $(CELL_MODELS) $(MODELS) \
	  $(if $(3),--chains $(3)) --table $(2)/chains.hex --report $(2)/chains.tsv --stubs $(2)/stubs.v || status=1; \
	printf '%s\n' $(CELL_MODELS) $(2)/stubs.v $(MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2)/files.f; \
	$(SIMULATOR) sim -f $(2)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +chains=$(2)/chains.hex > $(2)/shift.log 2>&1 || status=1; \
	grep -E 'FAIL|PASS|rror' $(2)/shift.log | head -40; \
	grep -q '^SCAN SHIFT PASS' $(2)/shift.log || status=1; \
	exit $$status
endef

scan-shift: $(CELL_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_CHAIN_FILE))

# One SI pin of chain BROKEN_CHAIN is moved to its flop's D, so this target must fail.
scan-shift-broken: $(CELL_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "scan-shift-broken: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)-broken-input
	python3 tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) $(MODELS) \
	  --break-chain $(BROKEN_CHAIN) --broken-netlist $(SCAN_DIR)-broken-input/final.v
	$(call scan_shift,$(SCAN_DIR)-broken-input/final.v,$(SCAN_DIR)-broken,$(SCAN_CHAIN_FILE))

define xcheck_run
	mkdir -p $(2)
	printf '%s\n' $(1) $(MODELS) tests/xcheck/xcheck_tb.sv > $(2)/files.f
	status=0; \
	for phase in $(XCHECK_PHASES); do \
	  $(SIMULATOR) sim -f $(2)/files.f --top xcheck_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) +reg_phase=$$phase > $(2)/phase_$$phase.log 2>&1 || status=1; \
	  grep -E 'FAIL|PASS|rror' $(2)/phase_$$phase.log | head -10; \
	  grep -q '^XCHECK PASS' $(2)/phase_$$phase.log || status=1; \
	done; \
	exit $$status
endef

xcheck:
	rm -rf $(XCHECK_DIR)
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR))

# A copy of the result stage without the reset of out_valid, so this target must fail.
xcheck-broken:
	rm -rf $(XCHECK_DIR)-broken
	mkdir -p $(XCHECK_DIR)-broken
	sed '0,/out_valid *<= *1.b0;/{//d}' rtl/ctrl/hge_result.sv > $(XCHECK_DIR)-broken/hge_result.sv
	! cmp -s rtl/ctrl/hge_result.sv $(XCHECK_DIR)-broken/hge_result.sv
	$(call xcheck_run,$(patsubst rtl/ctrl/hge_result.sv,$(XCHECK_DIR)-broken/hge_result.sv,$(RTL_FILES)),$(XCHECK_DIR)-broken)

# hand-off views against the routed layout and flat timing
VIEWQA_DIR ?= $(BUILD)/viewqa
VIEWQA_THREADS ?= 4
VIEWQA_TIMEOUT ?= 1800

.PHONY: check-views

# Flat timing of the routed netlist is redone only when one of its inputs
# changes content, so that a fault in a model or the abstract alone is checked
# in seconds. A corner whose run fails leaves no table, which the check fails.
define view_timing
	sha256sum $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  scripts/view_timing.tcl > $(VIEWQA_DIR)/flat_$(1).inputs.new 2> /dev/null; \
	if cmp -s $(VIEWQA_DIR)/flat_$(1).inputs.new $(VIEWQA_DIR)/flat_$(1).inputs && test -s $(VIEWQA_DIR)/flat_$(1).tsv; then \
	  echo "check-views: flat timing at $(1) is up to date"; \
	else \
	  rm -f $(VIEWQA_DIR)/flat_$(1).tsv $(VIEWQA_DIR)/flat_$(1).inputs; \
	  VIEW_CORNER=$(1) VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef \
	  VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc VIEW_TIMING=$(VIEWQA_DIR)/flat_$(1).tsv \
	  timeout $(VIEWQA_TIMEOUT) $(LAYOUT_TOOL) -threads $(VIEWQA_THREADS) -exit scripts/view_timing.tcl \
	    > $(VIEWQA_DIR)/flat_$(1).log 2>&1 || { tail -20 $(VIEWQA_DIR)/flat_$(1).log; rm -f $(VIEWQA_DIR)/flat_$(1).tsv; }; \
	  if grep -qE 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(VIEWQA_DIR)/flat_$(1).log; then \
	    grep -E 'STA-[0-9]+.*not found|STA-[0-9]+.*matches nothing' $(VIEWQA_DIR)/flat_$(1).log | head -5; \
	    rm -f $(VIEWQA_DIR)/flat_$(1).tsv; \
	  fi; \
	  test -s $(VIEWQA_DIR)/flat_$(1).tsv && mv $(VIEWQA_DIR)/flat_$(1).inputs.new $(VIEWQA_DIR)/flat_$(1).inputs; \
	fi;
endef

# The views are taken as they stand, so that a damaged copy is checked and not
# rebuilt; make views writes them. The constraints of each mode are read back on
# the netlist and the abstract on the kit's technology LEF, and the script holds
# their logs too.
check-views:
	mkdir -p $(VIEWQA_DIR)
	@$(foreach corner,$(VIEW_CORNERS),$(call view_timing,$(corner))) \
	for mode in $(VIEW_MODES); do \
	  VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc timeout $(VIEWQA_TIMEOUT) \
	  $(LAYOUT_TOOL) -threads $(VIEWQA_THREADS) -exit scripts/view_sdc.tcl > $(VIEWQA_DIR)/sdc_$$mode.log 2>&1; \
	done; \
	VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef timeout $(VIEWQA_TIMEOUT) $(LAYOUT_TOOL) -threads $(VIEWQA_THREADS) -exit \
	  scripts/view_lef.tcl > $(VIEWQA_DIR)/lef.log 2>&1; \
	python3 scripts/check_views.py --design $(DESIGN) --views $(VIEWS_DIR) --def $(LAYOUT_DIR)/final.def \
	  --flat $(VIEWQA_DIR) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --constraints $(CONSTRAINTS_DIR) \
	  $(if $(VIEWQA_PINS_LIKE),--pins-like $(VIEWQA_PINS_LIKE)) > $(VIEWQA_DIR)/check_views.log; \
	status=$$?; grep -v '^ok' $(VIEWQA_DIR)/check_views.log; exit $$status

# unit benches under tests/unit
UNIT_DIR ?= $(BUILD)/unit
UNIT_CASE ?= workload
UNIT_VECTORS := $(UNIT_DIR)/core/cases/$(UNIT_CASE)/config.hex $(UNIT_DIR)/sampler/vectors.hex \
	$(UNIT_DIR)/score/stimulus.hex $(UNIT_DIR)/fma/vectors.hex $(UNIT_DIR)/solver/vectors.hex

.PHONY: unit-benches

# The core bench reads its case from tests/cases, so the model writes the case
# again into build/ only to hold the committed files to it.
$(UNIT_DIR)/core/cases/$(UNIT_CASE)/config.hex: $(wildcard model/*.py)
	mkdir -p $(UNIT_DIR)/core/cases
	python3 -c 'import pathlib, sys; sys.path.insert(0, "model"); import gen_cases; \
	  gen_cases.CASES = pathlib.Path(sys.argv[1]); gen_cases.main(sys.argv[2:])' \
	  $(UNIT_DIR)/core/cases $(UNIT_CASE) > $(UNIT_DIR)/core/cases.log

$(UNIT_DIR)/sampler/vectors.hex: tests/unit/front/sampler_vectors.py $(wildcard model/*.py)
	mkdir -p $(@D)
	python3 $< $@

$(UNIT_DIR)/score/stimulus.hex: tests/unit/score/gen_vectors.py $(wildcard model/*.py)
	mkdir -p $(@D)
	python3 $< $(@D) > $(@D)/vectors.log

$(UNIT_DIR)/fma/vectors.hex: tests/unit/solver/fma_vectors.py $(wildcard model/*.py)
	mkdir -p $(@D)
	python3 $< $@

$(UNIT_DIR)/solver/vectors.hex: tests/unit/solver/solver_vectors.py $(wildcard model/*.py)
	mkdir -p $(@D)
	python3 $< $@ > $(@D)/vectors.log

# name, file list, top, plusargs, pass line, figures
define unit_bench
	mkdir -p $(UNIT_DIR)/$(1); \
	start=$$(date +%s.%N); \
	$(SIMULATOR) sim $(2) --top $(3) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(4) > $(UNIT_DIR)/$(1)/sim.log 2>&1; \
	code=$$?; \
	seconds=$$(echo $$start $$(date +%s.%N) | awk '{printf "%.2f", $$2 - $$1}'); \
	if test $$code -eq 0 && grep -q '^$(5)' $(UNIT_DIR)/$(1)/sim.log; then result=pass; else result=FAIL; status=1; fi; \
	printf '%-11s %-5s %6s s\n' $(1) $$result $$seconds >> $(UNIT_DIR)/summary.txt; \
	echo "$(1): $$result, $$seconds s"; \
	grep -E '$(6)|FAIL|ERROR|FATAL|rror' $(UNIT_DIR)/$(1)/sim.log | head -20;
endef

# Vectors that are already in place are kept, so that a damaged copy under
# another UNIT_DIR is run as it stands. Every bench runs, and the target fails
# at the end if any bench failed or printed no pass line.
unit-benches:
	@mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(MAKE) --no-print-directory -k $(UNIT_VECTORS) || status=1; \
	diff -r $(UNIT_DIR)/core/cases/$(UNIT_CASE) tests/cases/$(UNIT_CASE) > $(UNIT_DIR)/core/cases.diff 2>&1 \
	  || { echo "unit-benches: tests/cases/$(UNIT_CASE) differs from the model's case"; status=1; }; \
	$(call unit_bench,core,-f tests/unit/ctrl/core.f,tb_core,+case=$(UNIT_CASE),BENCH PASS,lane_rate over) \
	$(call unit_bench,gather,-f tests/unit/front/gather.f,tb_gather,,TEST PASS,^gather:) \
	$(call unit_bench,ingest,-f tests/unit/front/ingest.f,tb_ingest,,TEST PASS,^ingest:) \
	$(call unit_bench,match_bank,-f tests/unit/front/match_bank.f,tb_match_bank,,TEST PASS,^bank:) \
	$(call unit_bench,sampler,-f tests/unit/front/sampler.f,tb_sampler,+vectors=$(UNIT_DIR)/sampler/vectors.hex,TEST PASS,^sampler:) \
	$(call unit_bench,port,-f tests/unit/port/port.f,port_tb,,BENCH PASS,^accesses|^latency) \
	$(call unit_bench,score,-F tests/unit/score/score.f,tb_score,+vectors=$(UNIT_DIR)/score,PASS: ,^PASS:) \
	$(call unit_bench,fma,-F tests/unit/solver/fma.f,tb_fma,+vectors=$(UNIT_DIR)/fma/vectors.hex,TEST PASS,vectors$$) \
	$(call unit_bench,solver,-F tests/unit/solver/solver.f,tb_solver,+vectors=$(UNIT_DIR)/solver/vectors.hex,TEST PASS,cycles) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status
