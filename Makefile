# Skate-L2C implementation flow: the bank partition l2c_bank, then the top l2c

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export THREADS := 4
export VT_LIST := L SL
export CLOCK_PERIOD_PS := 1000

YOSYS := yosys -q -l
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
KLAYOUT := klayout -b

BANK := build/l2c_bank
TOP := build/l2c
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: all bank top synth place views check-floorplan check-floorplan-bank check-floorplan-top \
  check-floorplan-fails pin-order early ci clean FORCE
all: bank top

# A stage that fails leaves no output behind, so that it runs again.
.DELETE_ON_ERROR:

# Content stamps
# A stage depends on the stamp of its inputs, and the stamp is rewritten
# only when the inputs' contents or the stage's settings change, so that a
# touched but unchanged file does not rebuild anything.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Bank partition
BANK_RTL ?= $(call design_files,designs/l2c_bank.json)
BANK_SDC := constraints/l2c_bank_func.sdc constraints/l2c_bank_shift.sdc constraints/l2c_bank_budget.tcl
OPENROAD_COMMON := flow/common.tcl

$(BANK)/%: export DESIGN := l2c_bank
$(BANK)/%: export OUT_DIR := $(BANK)
$(BANK)/%: export MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
$(BANK)/%: export INNER_MACROS :=
$(BANK)/%: export BLACKBOXES :=
$(BANK)/%: export RTL_FILES = $(BANK_RTL)
$(BANK)/%: export BLOCKS :=
$(BANK)/%: export SDC_FUNC := constraints/l2c_bank_func.sdc
$(BANK)/%: export MAX_ROUTING_LAYER := M5
$(BANK)/%: export PLACE_DENSITY := 0.60
$(BANK)/%: export PINS_TCL := flow/pins_bank.tcl

# Top level, with the placed bank as a hardened block
TOP_RTL ?= $(call design_files,designs/l2c.json)
TOP_SDC := constraints/l2c_func.sdc constraints/l2c_shift.sdc
BANK_VIEWS := $(BANK)/l2c_bank.lef $(BANK)/l2c_bank_SS.lib $(BANK)/l2c_bank_TT.lib $(BANK)/l2c_bank_FF.lib

$(TOP)/%: export DESIGN := l2c
$(TOP)/%: export OUT_DIR := $(TOP)
$(TOP)/%: export MACROS := fakeregfile_64x64
$(TOP)/%: export INNER_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
$(TOP)/%: export BLACKBOXES := l2c_bank
$(TOP)/%: export RTL_FILES = $(TOP_RTL)
$(TOP)/%: export BLOCKS := l2c_bank
$(TOP)/%: export BLOCK_DIR_l2c_bank := $(BANK)
$(TOP)/%: export SDC_FUNC := constraints/l2c_func.sdc
$(TOP)/%: export MAX_ROUTING_LAYER := M7
$(TOP)/%: export PLACE_DENSITY := 0.60
$(TOP)/%: export PINS_TCL := flow/pins_top.tcl

bank: $(BANK)/place.odb $(BANK)/place.png $(BANK_VIEWS)
top: $(TOP)/place.odb $(TOP)/place.png
synth: $(BANK)/synth.v $(TOP)/synth.v
place: $(BANK)/place.odb $(TOP)/place.odb
views: $(BANK_VIEWS)

# Synthesis
$(BANK)/synth.md5: $(BANK_RTL) flow/synth.tcl flow/abc_speed.script FORCE
	$(call stamp,$(VT_LIST) $(CLOCK_PERIOD_PS))
$(TOP)/synth.md5: $(TOP_RTL) flow/synth.tcl flow/abc_speed.script FORCE
	$(call stamp,$(VT_LIST) $(CLOCK_PERIOD_PS))

%/synth.v: %/synth.md5
	$(YOSYS) $*/synth.log -c flow/synth.tcl

# Scan replacement
$(BANK)/scan.md5: $(BANK)/synth.v flow/scan.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,$(VT_LIST))
$(TOP)/scan.md5: $(TOP)/synth.v flow/scan.tcl $(OPENROAD_COMMON) $(BANK_VIEWS) FORCE
	$(call stamp,$(VT_LIST))

%/scan.odb: %/scan.md5
	$(OPENROAD) flow/scan.tcl -log $*/scan.log

# Floorplan
$(BANK)/floorplan.md5: $(BANK)/scan.odb flow/floorplan_bank.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,)
$(TOP)/floorplan.md5: $(TOP)/scan.odb flow/floorplan_top.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,)

$(BANK)/floorplan.odb: $(BANK)/floorplan.md5
	$(OPENROAD) flow/floorplan_bank.tcl -log $(BANK)/floorplan.log
$(TOP)/floorplan.odb: $(TOP)/floorplan.md5
	$(OPENROAD) flow/floorplan_top.tcl -log $(TOP)/floorplan.log

# Power grid
$(BANK)/pdn.md5: $(BANK)/floorplan.odb flow/pdn_bank.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,)
$(TOP)/pdn.md5: $(TOP)/floorplan.odb flow/pdn_top.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,)

$(BANK)/pdn.odb: $(BANK)/pdn.md5
	$(OPENROAD) flow/pdn_bank.tcl -log $(BANK)/pdn.log
$(TOP)/pdn.odb: $(TOP)/pdn.md5
	$(OPENROAD) flow/pdn_top.tcl -log $(TOP)/pdn.log

# Placement
PLACE_SCRIPTS := flow/place.tcl flow/report.tcl $(OPENROAD_COMMON)
$(BANK)/place.md5: $(BANK)/pdn.odb $(PLACE_SCRIPTS) flow/pins_bank.tcl $(BANK_SDC) FORCE
	$(call stamp,$(PLACE_DENSITY))
$(TOP)/place.md5: $(TOP)/pdn.odb $(PLACE_SCRIPTS) flow/pins_top.tcl $(TOP_SDC) FORCE
	$(call stamp,$(PLACE_DENSITY))

%/place.odb: %/place.md5
	$(OPENROAD) flow/place.tcl -log $*/place.log

%/place.png: %/place.odb scripts/layout_image.py
	$(KLAYOUT) -r scripts/layout_image.py -rd def=$*/place.def -rd png=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(foreach block,$(BLOCKS),$(abspath $(BLOCK_DIR_$(block))/$(block).lef))"

# Bank views for the top, one corner per session
$(BANK)/views.md5: $(BANK)/place.odb flow/abstract.tcl $(BANK_SDC) $(OPENROAD_COMMON) FORCE
	$(call stamp,)

$(BANK)/l2c_bank_%.lib: $(BANK)/views.md5
	CORNER=$* $(OPENROAD) flow/abstract.tcl -log $(BANK)/abstract_$*.log
$(BANK)/l2c_bank.lef: $(BANK)/l2c_bank_SS.lib

# Checks
# The scan chains are counted once the flow stitches them; until then
# SCAN_CHAINS=0 tells the floorplan check to say that it skipped them.
SCAN_CHAINS := 0
check-floorplan: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK)/place.odb
	LEVEL=l2c_bank ODB=$< MAX_ROUTING_LAYER=M5 SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/place.odb
	LEVEL=l2c ODB=$< MAX_ROUTING_LAYER=M7 SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed bank with a data SRAM turned and a pin
# moved to the outer edge.
check-floorplan-fails: $(BANK)/place.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl
	! LEVEL=l2c_bank ODB=$(BANK)/bad_floorplan.odb MAX_ROUTING_LAYER=M5 SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

pin-order: $(TOP)/place.odb
	$(OPENROAD) scripts/pin_order.tcl

early: $(BANK)/place.odb $(TOP)/place.odb
	signoff run signoff/l2c_bank.toml --early $(BANK)/place.odb
	signoff run signoff/l2c.toml --early $(TOP)/place.odb

clean:
	rm -rf $(BANK)/* $(TOP)/*
include murphi/model.mk
include ci.mk
