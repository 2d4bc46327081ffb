# Sequential proofs from reset for the surviving mutants 19 and 27 of release
# 1.1's draw, with the clock gate check that the declockgate step of every
# harness rests on. Each mutant is built from the frozen RTL by the same mutation
# that sign-off drew. The runs go one after another, each with one solver process
# for the base case and one for the induction step.
FORMAL_DIR ?= $(BUILD)/formal/mutants
FORMAL_TIMEOUT ?= 1800
FORMAL_BROKEN ?= gate rejects idle

FORMAL_MODULES := stat_mutant stat_broken idle_mutant idle_broken
FORMAL_MUTANT15_MODULES := ingest_mutant ingest_broken

.PHONY: formal-mutants formal-mutants-broken formal-mutant15

$(FORMAL_DIR)/%.il: formal/%.ys formal/prepare.ys $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(FORMAL_DIR)
	yosys -q -l $(FORMAL_DIR)/$*.log -p "script formal/$*.ys; write_rtlil -selected $@" > /dev/null \
	  || { tail -20 $(FORMAL_DIR)/$*.log; exit 1; }

# both designs of the idle miter, the mutated solver loaded first
$(FORMAL_DIR)/idle_mutant.il $(FORMAL_DIR)/idle_broken.il: $(FORMAL_DIR)/idle_%.il: \
	  $(FORMAL_DIR)/solver_%.il formal/idle_miter.ys formal/idle_unit.sv
	yosys -q -l $(FORMAL_DIR)/idle_$*.log -p "read_rtlil $<; script formal/idle_miter.ys; write_rtlil -selected $@" \
	  > /dev/null || { tail -20 $(FORMAL_DIR)/idle_$*.log; exit 1; }

# run name, sby file, task, summary, expected verdict (PASS for a proof, FAIL
# for a bad input); a run counts only on sby's own DONE line with that verdict
define formal_run
	rm -rf $(FORMAL_DIR)/$(1); \
	start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f formal/$(2).sby $(3) -d $(FORMAL_DIR)/$(1) > $(FORMAL_DIR)/$(1).log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'DONE ($(5), rc=' $(FORMAL_DIR)/$(1).log; then result=$(if $(filter PASS,$(5)),pass,caught); \
	else result=$(if $(filter PASS,$(5)),FAIL,MISSED); status=1; fi; \
	verdict=$$(grep -o 'DONE (.*' $(FORMAL_DIR)/$(1).log | tail -1); \
	printf '%-17s %-6s %5s s  %s\n' $(1) $$result $$seconds "$${verdict:-no verdict}" >> $(FORMAL_DIR)/$(4).txt; \
	echo "$(1): $$result, $$seconds s, $${verdict:-no verdict}"; \
	grep -E 'summary: (engine_0 .*returned|successful|  failed assertion|unreached)' $(FORMAL_DIR)/$(1).log | sed 's/^.*summary: /  /' | head -8;
endef

# Every run goes, and the target fails at the end if any of them failed.
formal-mutants: $(addprefix $(FORMAL_DIR)/,$(addsuffix .il,$(FORMAL_MODULES)))
	@rm -f $(FORMAL_DIR)/summary.txt; \
	status=0; \
	$(call formal_run,gate,clock_gate,prove,summary,PASS) \
	$(call formal_run,rejects,rejects,prove,summary,PASS) \
	$(call formal_run,rejects_cover,rejects,cover,summary,PASS) \
	$(call formal_run,idle,idle,prove,summary,PASS) \
	$(call formal_run,idle_cover,idle,cover,summary,PASS) \
	$(call formal_run,idle_miter,idle_miter,prove,summary,PASS) \
	exit $$status

# The same harnesses on bad inputs, each of which must end in a counterexample:
# the clock gate check with the enable a cycle late, bit 0 of STAT_REJECTS stuck
# at 0, the idle invariant without abort_wait, and the solver's idle flag stuck
# at 0 in the miter. FORMAL_BROKEN picks some of them.
formal-mutants-broken: $(addprefix $(FORMAL_DIR)/,$(addsuffix .il,$(FORMAL_MODULES)))
	@rm -f $(FORMAL_DIR)/broken.txt; \
	status=0; \
	$(if $(filter gate,$(FORMAL_BROKEN)),$(call formal_run,gate_broken,clock_gate,broken,broken,FAIL)) \
	$(if $(filter rejects,$(FORMAL_BROKEN)),$(call formal_run,rejects_broken,rejects,broken,broken,FAIL)) \
	$(if $(filter idle,$(FORMAL_BROKEN)),$(call formal_run,idle_broken,idle,broken,broken,FAIL)) \
	$(if $(filter idle,$(FORMAL_BROKEN)),$(call formal_run,idle_miter_broken,idle_miter,broken,broken,FAIL)) \
	exit $$status

# Mutant 15 is visible at the ports. Simulating sign-off's mutant netlist shows
# match_tready rising a cycle early after an overrun frame whose result has gone,
# and ECO 2's overrun run catches it. Its ingest harness stays undecided (the
# induction step fails at depth 20). The target runs the harness and its bad
# input (ready's next value inverted) and fails while the proof is undecided.
FORMAL_MUTANT15_OUTCOME := undecided by proof, visible at the ports in simulation, caught by ECO 2's overrun run

formal-mutant15: $(addprefix $(FORMAL_DIR)/,$(addsuffix .il,$(FORMAL_MUTANT15_MODULES)))
	@rm -f $(FORMAL_DIR)/mutant15.txt; \
	status=0; \
	$(call formal_run,ingest,ingest,prove,mutant15,PASS) \
	$(call formal_run,ingest_broken,ingest,broken,mutant15,FAIL) \
	echo "mutant 15 recorded outcome: $(FORMAL_MUTANT15_OUTCOME)"; \
	exit $$status
