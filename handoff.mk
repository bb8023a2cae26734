# Hand-off views of both levels for the cluster's integrator, from the routed
# databases, and the top's pin order

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

$(HANDOFF)/l2c_bank/%: export DESIGN := l2c_bank
$(HANDOFF)/l2c_bank/%: export OUT_DIR := $(BANK)
$(HANDOFF)/l2c_bank/%: export VIEW_DIR := $(HANDOFF)/l2c_bank
$(HANDOFF)/l2c_bank/%: export MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
$(HANDOFF)/l2c_bank/%: export BLOCKS :=
$(HANDOFF)/l2c_bank/%: export SDC_FUNC := constraints/l2c_bank_func.sdc

# The top is timed on the bank's hand-off views.
$(HANDOFF)/l2c/%: export DESIGN := l2c
$(HANDOFF)/l2c/%: export OUT_DIR := $(TOP)
$(HANDOFF)/l2c/%: export VIEW_DIR := $(HANDOFF)/l2c
$(HANDOFF)/l2c/%: export MACROS := fakeregfile_64x64
$(HANDOFF)/l2c/%: export BLOCKS := l2c_bank
$(HANDOFF)/l2c/%: export BLOCK_DIR_l2c_bank := $(HANDOFF)/l2c_bank
$(HANDOFF)/l2c/%: export SDC_FUNC := constraints/l2c_func.sdc

# Views of one level: $(1) the level, $(2) its build folder, $(3) the views
# that its timing sessions read
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

# Liberty and abstract, one corner per session
$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/final.odb flow/abstract.tcl constraints/$(1)_func.sdc $(OPENROAD_COMMON) $(3)
	@mkdir -p $$(@D)
	CORNER=$$* VIEW_SOURCE=final $$(OPENROAD) flow/abstract.tcl -log $$(@D)/abstract_$$*.log
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(2)/final.odb flow/handoff_spef.tcl $(OPENROAD_COMMON)
	@mkdir -p $$(@D)
	$$(OPENROAD) flow/handoff_spef.tcl -log $$(@D)/spef.log

# Each mode's SDC, with every corner loaded as sign-off loads them, and the
# clock report from the functional mode's session
$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/final.odb $(2)/final.spef flow/handoff_constraints.tcl scripts/clock_report.tcl constraints/$(1)_%.sdc $(OPENROAD_COMMON) $(3)
	@mkdir -p $$(@D)
	MODE=$$* SDC=constraints/$(1)_$$*.sdc CORNERS="$(HANDOFF_CORNERS)" $$(OPENROAD) flow/handoff_constraints.tcl -log $$(@D)/constraints_$$*.log
$(HANDOFF)/$(1)/$(1)_clock.txt: $(HANDOFF)/$(1)/$(1)_func.sdc

handoff_views += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/$(1)_clock.txt
endef

HANDOFF_BANK_VIEWS := $(HANDOFF)/l2c_bank/l2c_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/l2c_bank/l2c_bank_$(corner).lib)
$(eval $(call handoff_level,l2c_bank,$(BANK),constraints/l2c_bank_budget.tcl))
$(eval $(call handoff_level,l2c,$(TOP),$(HANDOFF_BANK_VIEWS)))

handoff: $(handoff_views) doc/pin_order.csv

# The top's GDS takes the bank's layout in, so it is streamed again when the
# bank's changes.
$(TOP)/final.gds: $(BANK)/final.gds

# Pin order of the routed top, committed in doc/. It is written again on
# every call, and its header names the run that routed the top (make
# pin-order RUN=T35) and the commit that it was written at.
pin-order: doc/pin_order.csv
doc/pin_order.csv: $(TOP)/final.odb scripts/pin_order.tcl FORCE
	@test -n "$(RUN)" || { echo "pin-order: name the run of the routed top, as in make pin-order RUN=T35"; exit 1; }
	ODB=$(TOP)/final.odb OUT=$@ RUN="$(RUN)" COMMIT="$$(git rev-parse --short HEAD)" $(OPENROAD) scripts/pin_order.tcl
