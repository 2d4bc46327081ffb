DESIGN := zumaia_hge
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x64 fakeram7_256x32
THREADS ?= 8
SYNTH_THREADS ?= 4
SYNTH_TIMEOUT ?= 1800
LAYOUT_TIMEOUT ?= 7200
export DESIGN PLATFORM_DIR MACROS THREADS

RTL_FILES ?= $(shell python3 scripts/design_files.py)
RTL_INCLUDES ?= $(shell python3 scripts/design_files.py inc)
PARAMETERS ?=
FUNC_SDC := constraints/func.sdc

SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS_DIR := $(SYNTH_DIR)/units
UNITS_NETLIST := $(UNITS_DIR)/$(DESIGN).v
LAYOUT_DIR ?= $(BUILD)/layout
STAGES := floorplan pins power scan place repair

.PHONY: all synth counts layout $(STAGES) picture check-floorplan clean

all: layout

.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk

synth: $(NETLIST) $(SYNTH_DIR)/units.rpt

counts: $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/units.rpt: $(UNITS_NETLIST) scripts/unit_counts.py
	python3 scripts/unit_counts.py $(UNITS_NETLIST) $(DESIGN) > $@
	cat $@

layout: repair

$(foreach stage,$(STAGES),$(eval $(stage): $(LAYOUT_DIR)/$(stage).def))

picture: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT_DIR)/repair.def flow/picture.tcl
	mkdir -p $(LAYOUT_DIR)/picture
	PICTURE_DEF=$(LAYOUT_DIR)/repair.def PICTURE=$(LAYOUT_DIR)/picture/placed.png QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/picture/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture/picture.log; exit 1; }
	cp $(LAYOUT_DIR)/picture/placed.png $@

check-floorplan: $(LAYOUT_DIR)/repair.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)
