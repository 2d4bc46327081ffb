# stop-to-result count of the control and the result unit, and STAT_FRAMES
# around every ninth result beat, on version 3's copy and the grade's
GRADE_STOP_DIR ?= $(GRADE_DIR)/stopbench
GRADE_STOP_ARGS ?= +ready=70 --seed 1
GRADE_STOP_BROKEN ?= drain
GRADE_STOP_FIGURES := ^stops:|^frames:|^STOP

# A copy's RTL and macro models, named from the repository root by its design.json.
# The bench runs from the copy's root, so that it reads the copy's cases.
grade_stop_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(design["files"] + [name for name in design["bench"]["files"] if "/models/" in name]))' \
	$(1)/design.json | sed 's|^|$(CURDIR)/|' > $(2) && echo $(CURDIR)/grade/tests/stop_tb.sv >> $(2)

.PHONY: grade-stop-bench grade-stop-bench-broken

grade-stop-bench: UNIT_DIR = $(abspath $(GRADE_STOP_DIR))
grade-stop-bench: eco2-src grade-src
	@mkdir -p $(UNIT_DIR)/eco2 $(UNIT_DIR)/grade; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	$(call grade_stop_files,$(ECO2_SRC),$(UNIT_DIR)/eco2/files.f) || exit 1; \
	$(call grade_stop_files,$(GRADE_SRC),$(UNIT_DIR)/grade/files.f) || exit 1; \
	cd $(abspath $(ECO2_SRC)) || exit 1; \
	$(call unit_bench,eco2,-f $(UNIT_DIR)/eco2/files.f,stop_tb,$(GRADE_STOP_ARGS),STOP PASS,$(GRADE_STOP_FIGURES)) \
	cd $(abspath $(GRADE_SRC)) || exit 1; \
	$(call unit_bench,grade,-f $(UNIT_DIR)/grade/files.f,stop_tb,$(GRADE_STOP_ARGS),STOP PASS,$(GRADE_STOP_FIGURES)) \
	cat $(UNIT_DIR)/summary.txt; \
	exit $$status

# Bad copies of one file of version 3's copy (eco2) or the grade's (grade),
# each made by sed. The bench must fail on each, so this target fails. With
# drain the control ends the drain after a stop by the rule one cycle late,
# with result the result unit presents every result one cycle late, and with
# frames the grade's STAT_FRAMES read drops the flag that stands in for the
# count in the cycle after a ninth beat.
GRADE_STOP_BROKEN_drain := eco2 rtl/ctrl/hge_control.sv \
	s/^      end else if (abort_wait != 2'd0) begin/      end else if (stop_now) begin\n        abort_wait <= 2'd1;\n&/
GRADE_STOP_BROKEN_result := eco2 rtl/ctrl/hge_result.sv \
	s/if (load && !full) begin/if (load_late \&\& !full) begin/; \
	s/^  assign free       = ~full;/  logic load_late;\n  always_ff @(posedge clk) load_late <= load \& ~full;\n\n&/
GRADE_STOP_BROKEN_frames := grade rtl/ctrl/hge_core_regs.sv \
	s/read_value = frames + {31'd0, [a-z_]*};/read_value = frames;/
GRADE_STOP_BROKEN_COPY = $(firstword $(GRADE_STOP_BROKEN_$(GRADE_STOP_BROKEN)))
GRADE_STOP_BROKEN_FILE = $(word 2,$(GRADE_STOP_BROKEN_$(GRADE_STOP_BROKEN)))
GRADE_STOP_BROKEN_EDIT = $(wordlist 3,100,$(GRADE_STOP_BROKEN_$(GRADE_STOP_BROKEN)))
GRADE_STOP_SRC_eco2 := $(ECO2_SRC)
GRADE_STOP_SRC_grade := $(GRADE_SRC)
GRADE_STOP_LISTED_eco2 := $(ECO2_LISTED)
GRADE_STOP_LISTED_grade := $(GRADE_LISTED)
GRADE_STOP_BROKEN_SRC = $(GRADE_STOP_SRC_$(GRADE_STOP_BROKEN_COPY))
GRADE_STOP_BROKEN_LISTED = $(GRADE_STOP_LISTED_$(GRADE_STOP_BROKEN_COPY))

grade-stop-bench-broken: UNIT_DIR = $(abspath $(GRADE_STOP_DIR))-broken
grade-stop-bench-broken: eco2-src grade-src
	@copy=$(UNIT_DIR)/$(GRADE_STOP_BROKEN); \
	mkdir -p $$copy; \
	if test -z "$(GRADE_STOP_BROKEN_SRC)"; then echo "$@: no broken copy for GRADE_STOP_BROKEN=$(GRADE_STOP_BROKEN)"; exit 2; fi; \
	sed "$(GRADE_STOP_BROKEN_EDIT)" $(GRADE_STOP_BROKEN_SRC)/$(GRADE_STOP_BROKEN_FILE) > $$copy/$(notdir $(GRADE_STOP_BROKEN_FILE)); \
	if cmp -s $(GRADE_STOP_BROKEN_SRC)/$(GRADE_STOP_BROKEN_FILE) $$copy/$(notdir $(GRADE_STOP_BROKEN_FILE)); then \
	  echo "$@: the edit for GRADE_STOP_BROKEN=$(GRADE_STOP_BROKEN) changed nothing"; exit 2; \
	fi; \
	$(call grade_stop_files,$(GRADE_STOP_BROKEN_SRC),$$copy/files.all) || exit 1; \
	sed 's|^$(CURDIR)/$(GRADE_STOP_BROKEN_LISTED)/$(GRADE_STOP_BROKEN_FILE)$$|'$$copy/$(notdir $(GRADE_STOP_BROKEN_FILE))'|' \
	  $$copy/files.all > $$copy/files.f; \
	if cmp -s $$copy/files.all $$copy/files.f; then echo "$@: $(GRADE_STOP_BROKEN_FILE) is not in the file list"; exit 2; fi; \
	rm -f $(UNIT_DIR)/summary.txt; \
	status=0; \
	cd $(abspath $(GRADE_STOP_BROKEN_SRC)) || exit 1; \
	$(call unit_bench,$(GRADE_STOP_BROKEN),-f $$copy/files.f,stop_tb,$(GRADE_STOP_ARGS),STOP PASS,$(GRADE_STOP_FIGURES)) \
	exit $$status
