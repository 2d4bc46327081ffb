# Sequential proofs from reset for the surviving mutants 15, 19 and 27 of
# release 1.1's draw. Each mutant is built from the frozen RTL by the same
# mutation that sign-off drew. The runs go one after another, each with one
# solver process for the base case and one for the induction step.
FORMAL_DIR ?= $(BUILD)/formal/mutants
FORMAL_TIMEOUT ?= 1800
FORMAL_BROKEN ?= gate rejects idle ingest

FORMAL_MODULES := ingest_mutant ingest_broken stat_mutant stat_broken idle_mutant idle_broken

.PHONY: formal-mutants formal-mutants-broken

$(FORMAL_DIR)/%.il: formal/%.ys formal/prepare.ys $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(FORMAL_DIR)
	yosys -q -l $(FORMAL_DIR)/$*.log -p "script formal/$*.ys; write_rtlil -selected $@" > /dev/null \
	  || { tail -20 $(FORMAL_DIR)/$*.log; exit 1; }

# both designs of the idle miter, the mutated solver loaded first
$(FORMAL_DIR)/idle_mutant.il $(FORMAL_DIR)/idle_broken.il: $(FORMAL_DIR)/idle_%.il: \
	  $(FORMAL_DIR)/solver_%.il formal/idle_miter.ys formal/idle_unit.sv
	yosys -q -l $(FORMAL_DIR)/idle_$*.log -p "read_rtlil $<; script formal/idle_miter.ys; write_rtlil -selected $@" \
	  > /dev/null || { tail -20 $(FORMAL_DIR)/idle_$*.log; exit 1; }

# run name, sby file, task, summary; a run passes only on sby's own PASS line
define formal_run
	rm -rf $(FORMAL_DIR)/$(1); \
	start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f formal/$(2).sby $(3) -d $(FORMAL_DIR)/$(1) > $(FORMAL_DIR)/$(1).log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$(1).log; then result=pass; else result=FAIL; status=1; fi; \
	verdict=$$(grep -o 'DONE (.*' $(FORMAL_DIR)/$(1).log | tail -1); \
	printf '%-14s %-5s %5s s  %s\n' $(1) $$result $$seconds "$${verdict:-no verdict}" >> $(FORMAL_DIR)/$(4).txt; \
	echo "$(1): $$result, $$seconds s, $${verdict:-no verdict}"; \
	grep -E 'summary: (engine_0 .*returned|successful|  failed assertion|unreached)' $(FORMAL_DIR)/$(1).log | sed 's/^.*summary: /  /' | head -8;
endef

# Every run goes, and the target fails at the end if any of them failed.
formal-mutants: $(addprefix $(FORMAL_DIR)/,$(addsuffix .il,$(FORMAL_MODULES)))
	@rm -f $(FORMAL_DIR)/summary.txt; \
	status=0; \
	$(call formal_run,gate,clock_gate,prove,summary) \
	$(call formal_run,rejects,rejects,prove,summary) \
	$(call formal_run,rejects_cover,rejects,cover,summary) \
	$(call formal_run,idle,idle,prove,summary) \
	$(call formal_run,idle_cover,idle,cover,summary) \
	$(call formal_run,idle_miter,idle_miter,prove,summary) \
	$(call formal_run,ingest,ingest,prove,summary) \
	exit $$status

# The same harnesses on bad inputs, each of which must fail: the clock gate
# check with the enable a cycle late, bit 0 of STAT_REJECTS stuck at 0, the
# idle invariant without abort_wait, the solver's idle flag stuck at 0 in the
# miter, and the ingest with ready's next value inverted. FORMAL_BROKEN picks some of them.
formal-mutants-broken: $(addprefix $(FORMAL_DIR)/,$(addsuffix .il,$(FORMAL_MODULES)))
	@rm -f $(FORMAL_DIR)/broken.txt; \
	status=0; \
	$(if $(filter gate,$(FORMAL_BROKEN)),$(call formal_run,gate_broken,clock_gate,broken,broken)) \
	$(if $(filter rejects,$(FORMAL_BROKEN)),$(call formal_run,rejects_broken,rejects,broken,broken)) \
	$(if $(filter idle,$(FORMAL_BROKEN)),$(call formal_run,idle_broken,idle,broken,broken)) \
	$(if $(filter idle,$(FORMAL_BROKEN)),$(call formal_run,idle_miter_broken,idle_miter,broken,broken)) \
	$(if $(filter ingest,$(FORMAL_BROKEN)),$(call formal_run,ingest_broken,ingest,broken,broken)) \
	exit $$status
