# Skate-L2C implementation flow: the bank partition l2c_bank, then the top l2c

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export THREADS := 4
export VT_LIST := L SL
export CLOCK_PERIOD_PS := 1000
export HOLD_MARGIN_PS := 10
export CTS_DELAY_DERATE := 1.0
export HOLD_DELAY_CELLS := 0
export SRAM_CLOCK_LATE :=
export PORT_CONES_TO_STRIPS :=
export PLACE_PADDING_SITES :=
export SRAM_OUTPUT_BUFFERS :=
export CTS_CLUSTER_DIAMETER_UM :=
export CLOCK_BALANCE :=
export CLOCK_BALANCE_PERCENTILE := 75
export CLOCK_BALANCE_TOLERANCE_PS := 10
export CLOCK_LEAF_SLEW_PS := 60
# Leaf split by distance in the balance stage (flow/clock_balance.tcl):
# registers further than this from their leaf driver get a buffer of their
# own. Empty: the far half of a failing leaf, once.
export CLOCK_LEAF_SPLIT_UM :=
export CLOCK_BALANCE_MACRO_LATE :=
# The repair stage's slew figure: the kit's 320 ps less 5. The flow's
# extraction gave sign-off's figure to the picosecond on B22 (361.71 ps at
# SS). At 290 ps, B24's repair also buffered nets between 290 and 320 ps,
# among them a tag SRAM's read data behind its channel-foot buffer, and
# setup at SS fell from -41.0 to -67.6 ps on that path.
export ECO_SLEW_TARGET_PS := 315
export ECO_CLOCK_BALANCE :=
# Setup sizing in the repair stage, where setup fails after the Vt ECO; and
# the setup slack that an endpoint needs at every corner before it gets a
# delay cell of its own for hold (the smallest, HB1xp67, is about 38 ps at SS).
export ECO_SETUP_SIZING := 1
# Margin of that sizing for the wires that the repair routes again, which
# the session sees only as placement estimates.
export ECO_SETUP_MARGIN_PS := 10
export ECO_REWIRE_NEIGHBOURS :=
export ECO_HOLD_SETUP_GUARD_PS := 40
# Capture clock delay for setup in the repair stage (flow/eco_repair.tcl),
# and the margin that it keeps on the delayed registers' launches and hold.
export ECO_SETUP_SKEW :=
export ECO_SKEW_MARGIN_PS := 10
# The capture clock delay's bound for port registers: their distance from
# the registers' mean arrival, the port skew limit of 5% of the period.
export ECO_PORT_SKEW_PS :=
# While the latest port register's late arrival at SS lies more than this
# after the mean that the port budgets count from, the repair stage steps
# the balance cell above it down the delay ladder (flow/eco_repair.tcl).
# Empty: no step.
export ECO_PORT_LATE_PS :=
ROUTE_CORNERS := SS FF
PYTHON := $(or $(PYTHON_EXE),python3)

YOSYS := yosys -q -l
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
KLAYOUT := klayout -b

BANK := build/l2c_bank
TOP := build/l2c
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: all bank top synth place views check-floorplan check-floorplan-bank check-floorplan-top \
  check-floorplan-fails route-violations-fails bank-pin-file scan-sim scan-paths reset4 flat-sta refresh-top-abstract power-sources pin-order handoff signoff signoff-bank signoff-top early ci clean FORCE
all: bank top

# A stage that fails leaves no output behind, so that it runs again.
.DELETE_ON_ERROR:
# Stage outputs are kept even where only a pattern rule names them.
.PRECIOUS: %.md5 %.odb %/grt.odb %/route.md5 %/grt.md5 %/balance.odb %/balance.md5 %/global_route.odb %/groute.md5 %/eco.md5 %/eco.odb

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
# The band holds about 2,900 um2 of cells in 10,400 um2. At 0.60 they packed
# into its eastern 140 um and the detailed router's first pass left 15,849
# violations, most of them on M2 (B11); at 0.40 they spread over most of it.
$(BANK)/%: export PLACE_DENSITY := 0.40
$(BANK)/%: export PINS_TCL := flow/pins_bank.tcl
# The pins stand where the pin file puts them (make bank-pin-file writes
# it), so that a bank built again keeps the abstract that the top is
# routed on.
BANK_PIN_FILE := constraints/l2c_bank_pins.csv
$(BANK)/%: export BANK_PIN_FILE := $(BANK_PIN_FILE)
$(BANK)/%: export SRAM_CHANNEL_BUFFERS := 1
# The tag SRAMs' outputs buffer their far loads (flow/place.tcl).
$(BANK)/%: export SRAM_OUTPUT_BUFFERS := fakeram7_64x28
# Outline trials: the bank's height, cells in each slice's tag and ECC
# column, or the tag and ECC SRAMs gathered at the middle. At 107.73 um
# (54%) none of the three left the global route without overflow (B17u1 to
# B17u3), so the bank keeps its 122.58 um.
BANK_HEIGHT ?= 122.58
BANK_COLUMN_CELLS ?= 0
BANK_CENTER_SRAMS ?= 0
$(BANK)/%: export BANK_HEIGHT := $(BANK_HEIGHT)
$(BANK)/%: export BANK_COLUMN_CELLS := $(BANK_COLUMN_CELLS)
$(BANK)/%: export BANK_CENTER_SRAMS := $(BANK_CENTER_SRAMS)
$(BANK)/%: export CLOCK_GATE_SPAN_UM :=
$(BANK)/%: export CLOCK_STRUCTURE_TCL :=
# The top's own settings, set empty here: a bank built as a prerequisite of
# the top (its GDS is merged into the top's) would otherwise inherit the
# top's values, and did (T27's make top ran the bank's placement with the
# top's port-logic step, which stopped on finding no strips).
$(BANK)/%: export PORT_CONES_TO_STRIPS :=
$(BANK)/%: export PLACE_PADDING_SITES :=
$(BANK)/%: export PORT_CLOCK_TUNING :=
$(BANK)/%: export ECO_CLOCK_BALANCE :=
$(BANK)/%: export ECO_REWIRE_NEIGHBOURS :=
$(BANK)/%: export ECO_PORT_SKEW_PS :=
# Sign-off's limit is 50 ps; B37's sweep_phase[0] read 50.7 ps there and
# 59.9 ps in the repair stage's measure on the routed database. B38 tries
# 40, not yet judged (runs/closure.rst).
$(BANK)/%: export ECO_PORT_LATE_PS :=
# Sink clusters: B19's leaf nets spanned up to 72 um of the band, and 17
# register clock pins were over 60 ps at TT (78.8 ps worst). A cluster
# diameter of 30 um (CTS_CLUSTER_DIAMETER_UM) made it worse at the tree
# stage (B21 first try: leaf nets of 30 sinks over 84 um), so the tree
# builder keeps its own.
$(BANK)/%: export CTS_CLUSTER_DIAMETER_UM :=
$(BANK)/%: export ROUTE_OVERFLOW_LIMIT := 0
# M4 keeps 5% of its tracks from global routing instead of 15%. The band's
# overflow lies in two columns at x 102.9 and 194.7 um, across its height,
# both M5 strap columns (every 5.4 um from 0.3 um), where the M2-to-M5 via
# stacks of every rail already take M4's tracks from the router's count. At
# 10% B19 left 1 of overflow in each of 21 gcells there, and B35 27 with the
# queue of c98b27b.
$(BANK)/%: export ROUTE_LAYER_ADJUST := M2 0.3 M4 0.05
$(BANK)/%: export ROUTE_ROUNDS := 30
# Routing took up to 18 ps of hold from the SRAM enables that the queue's read
# pointer drives (B12 met 10 ps at global route and missed by 8.1 ps at FF).
$(BANK)/%: export HOLD_MARGIN_PS := 25
# B15 held 7,443 hold buffers (BUFx2), 1,505 of them on the input registers'
# data pins and 909 on scan inputs along the pin edge, where cells filled up
# to 77% of the area at x 170 to 200 um, and the detailed router left 502 of
# its 1,793 violations within 10 um of that edge. With the kit's delay cells
# B16 held 4,589 hold cells, and its router left 682 violations after five
# passes, 10 of them there.
$(BANK)/%: export HOLD_DELAY_CELLS := 1
# The data and ECC SRAMs take their clock 60 ps after the registers' mean at
# SS (flow/cts.tcl): their address and write data cross the band and climb
# the channels, while their read data had over 400 ps of slack (B17). The
# tag SRAMs, with both sides within 5 ps in B17, stay at the mean.
$(BANK)/%: export SRAM_CLOCK_LATE := fakeram_256x128 60 fakeram7_256x32 60
# The tree is balanced again on global-route parasitics (flow/clock_balance.tcl):
# B22's gate groups spread from 356 to 469 ps at SS after routing, and its
# worst setup path (-52.1 ps) ran from a register clocked 42 ps after its
# capture register. The global route's estimate came within 5 ps of the
# routed arrivals.
$(BANK)/%: export CLOCK_BALANCE := 1
# The balance's targets for the data and ECC SRAMs: 100 ps after the
# registers' target. With the tree stage's 60 ps (B23), the balance raised
# the ungated registers that drive their address by about 70 ps, and the
# sweep set's registers to the data SRAMs' address failed by 55.4 ps at SS,
# while their read data kept 525 ps of slack (ECC SRAMs: -24.4 and 493 ps).
$(BANK)/%: export CLOCK_BALANCE_MACRO_LATE := fakeram_256x128 100 fakeram7_256x32 100
# B35's single split left 21 register clock pins over 60 ps at TT after
# routing (93.3 ps at u_pipeline.beat_line[3], 85 um from its leaf driver);
# a split on the routed wires instead lost 86.5 ps of hold (B35r2).
$(BANK)/%: export CLOCK_LEAF_SPLIT_UM := 20
# B29's setup misses at SS were captured by PLRU state registers on leaves
# 20 to 30 ps before the gated registers that launch into them, and those
# leaves had 137 ps of setup on their own launches and 32 ps of hold at FF.
$(BANK)/%: export ECO_SETUP_SKEW := 1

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
# T22 placed the top at 0.40 to spread the spine's two clusters (55 to 80%
# at 0.60 in T21, where its router left most violations), but the longer
# wires (1.76 against 1.56 mm) left 1,223 of overflow after twenty rounds of
# global routing in the east cluster, where T21 had none.
$(TOP)/%: export PLACE_DENSITY := 0.60
# Each cell keeps one site free on each side. T26's detailed router left
# 5,136 violations after three passes, 3,486 of them in the spine at x 100
# to 250 and 350 to 450 um, where the logic stands in clusters beside the
# banks' pins, most of them end-of-line and spacing rules on M2 and M3 at
# cell pins.
$(TOP)/%: export PLACE_PADDING_SITES := 1
$(TOP)/%: export PINS_TCL := flow/pins_top.tcl
# The logic between the north and south pins and their registers is placed
# in the edge strips (flow/port_cones.tcl); T24 left 725 such cells outside.
$(TOP)/%: export PORT_CONES_TO_STRIPS := 1
$(TOP)/%: export SRAM_CHANNEL_BUFFERS :=
$(TOP)/%: export CLOCK_GATE_SPAN_UM := 80
# The top's clock runs from its west-edge pin to the die's center and from
# there by H-trees along the spine and both edge strips (the Specification,
# section Clock distribution).
# The structure (flow/clock_top.tcl) lost about 60 ps of setup on the
# register block's paths to the east banks' register pins, 452 ps of wire
# away (T22b). With the banks' control pins at the die-center end of each
# bank and the register block at the spine's west end (T26), those paths
# had 69 ps of slack at placement, and the tree stage put the registers at
# 659 to 718 ps at SS (41 ps from 2% to 98%).
$(TOP)/%: export CLOCK_STRUCTURE_TCL := flow/clock_top.tcl
# T20 kept 3 of overflow in routable gcells after twenty rounds, in the north
# strip at core 2's pin group, and went on to detailed routing with them.
$(TOP)/%: export ROUTE_OVERFLOW_LIMIT := 3
$(TOP)/%: export ROUTE_LAYER_ADJUST :=
$(TOP)/%: export ROUTE_ROUNDS := 20
# T20's ingress registers were clocked up to 60 ps after the mean arrival
# that the port budgets count from, and each core input took about seven hold
# buffers (1,678 on the ports, 14,079 in all).
$(TOP)/%: export PORT_CLOCK_TUNING := 1
$(TOP)/%: export HOLD_DELAY_CELLS := 1
# The top's balance stage only splits leaf nets whose far sinks see over
# CLOCK_LEAF_SLEW_PS at SS (T30: one register 80 um from its leaf driver,
# 63.6 ps at TT), since the global route's estimate does not match the top's
# routed clock (below).
$(TOP)/%: export CLOCK_BALANCE := split
# The top's clock is not balanced again on the routed database: the routed
# balance's cells in the port strips broke T28's and T29r's repair stage,
# and T33's repair stage without it routed clean with no slew miss.
# T33's capture clock delay moved 9 port registers to 57.0 ps from the mean
# at SS, so at the top it keeps port registers within the port skew limit.
$(TOP)/%: export ECO_CLOCK_BALANCE :=
$(TOP)/%: export ECO_REWIRE_NEIGHBOURS := 1
$(TOP)/%: export ECO_SETUP_SKEW := 1
$(TOP)/%: export ECO_PORT_SKEW_PS := 50

bank: $(BANK)/final.gds $(BANK)/place.png $(BANK)/final.png $(BANK)/final_gds.png $(BANK_VIEWS)
top: $(TOP)/final.gds $(TOP)/place.png $(TOP)/final.png $(TOP)/final_gds.png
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
	$(call stamp,$(BANK_HEIGHT) $(BANK_COLUMN_CELLS) $(BANK_CENTER_SRAMS))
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
PLACE_SCRIPTS := flow/place.tcl flow/port_cones.tcl flow/scan_stitch.tcl flow/report.tcl $(OPENROAD_COMMON)
$(BANK)/place.md5: $(BANK)/pdn.odb $(PLACE_SCRIPTS) flow/pins_bank.tcl $(BANK_PIN_FILE) $(BANK_SDC) FORCE
	$(call stamp,$(PLACE_DENSITY) $(SRAM_CHANNEL_BUFFERS) $(SRAM_OUTPUT_BUFFERS))
$(TOP)/place.md5: $(TOP)/pdn.odb $(PLACE_SCRIPTS) flow/pins_top.tcl $(TOP_SDC) FORCE
	$(call stamp,$(PLACE_DENSITY) $(SRAM_CHANNEL_BUFFERS) $(PORT_CONES_TO_STRIPS) $(PLACE_PADDING_SITES))

%/place.odb: %/place.md5
	$(OPENROAD) flow/place.tcl -log $*/place.log

%/place.png: %/place.odb scripts/layout_image.py
	$(KLAYOUT) -r scripts/layout_image.py -rd def=$*/place.def -rd png=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(foreach block,$(BLOCKS),$(abspath $(BLOCK_DIR_$(block))/$(block).lef))"

# Clock tree, both corners loaded for hold
$(BANK)/cts.md5: $(BANK)/place.odb flow/cts.tcl flow/scan_reorder.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(CTS_DELAY_DERATE) $(CLOCK_GATE_SPAN_UM) $(HOLD_DELAY_CELLS) $(SRAM_CLOCK_LATE) $(CTS_CLUSTER_DIAMETER_UM))
$(TOP)/cts.md5: $(TOP)/place.odb flow/cts.tcl flow/clock_top.tcl flow/cts_ports.tcl flow/scan_reorder.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(TOP_SDC) $(BANK_VIEWS) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(CTS_DELAY_DERATE) $(CLOCK_GATE_SPAN_UM) $(PORT_CLOCK_TUNING) $(HOLD_DELAY_CELLS) $(CLOCK_STRUCTURE_TCL))

%/cts.odb: %/cts.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/cts.tcl -log $*/cts.log

# Global route, with its overflow check
$(BANK)/groute.md5: $(BANK)/cts.odb flow/groute.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(ROUTE_OVERFLOW_LIMIT) $(ROUTE_LAYER_ADJUST) $(ROUTE_ROUNDS))
$(TOP)/groute.md5: $(TOP)/cts.odb flow/groute.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(ROUTE_OVERFLOW_LIMIT) $(ROUTE_LAYER_ADJUST) $(ROUTE_ROUNDS))

%/global_route.odb: %/groute.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/groute.tcl -log $*/groute.log

# Clock tree balance on global-route parasitics (CLOCK_BALANCE = 1)
$(BANK)/balance.md5: $(BANK)/global_route.odb flow/clock_balance.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(ROUTE_LAYER_ADJUST) $(CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(CLOCK_LEAF_SLEW_PS) $(CLOCK_BALANCE_MACRO_LATE) $(CLOCK_LEAF_SPLIT_UM))
$(TOP)/balance.md5: $(TOP)/global_route.odb flow/clock_balance.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(ROUTE_LAYER_ADJUST) $(CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(CLOCK_LEAF_SLEW_PS) $(CLOCK_BALANCE_MACRO_LATE) $(CLOCK_LEAF_SPLIT_UM))

%/balance.odb: %/balance.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/clock_balance.tcl -log $*/balance.log

# Repair against global-route parasitics, and fillers
$(BANK)/grt.md5: $(BANK)/balance.odb flow/grt.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(ROUTE_LAYER_ADJUST) $(HOLD_DELAY_CELLS))
$(TOP)/grt.md5: $(TOP)/balance.odb flow/grt.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(ROUTE_LAYER_ADJUST) $(HOLD_DELAY_CELLS))

%/grt.odb: %/grt.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/grt.tcl -log $*/grt.log

# Detailed route, on its own thread count: the router's result depends on it.
ROUTE_THREADS := 8
# The bank keeps its own count when it is built as the top's prerequisite,
# which would otherwise inherit the top's and route again.
$(BANK)/%: ROUTE_THREADS := 8
# The top routes on 10 threads, which leaves five cores for a bank run beside it.
$(TOP)/%: ROUTE_THREADS := 10
# B15's router, left to its 64 passes, still had 1,371 violations after 18
# of them (478 after the 17th) at 10 to 15 minutes a pass, most of them
# in a few windows, so the bank stopped after its fifth pass (1,793 there).
# With the kit's delay cells for hold (B16) the fifth pass left 682, and the
# fifteen passes after it took under 10 minutes each, 48 in all: 34 were
# left after the twentieth (B16b), 14 after the seventeenth.
$(BANK)/%: export ROUTE_END_ITER := 19
# The top stopped after its third pass while T21's passes took about 55
# minutes each on 14 threads. T27's three took 47 minutes in all, and its
# count still fell by a fifth on the last (28,216, 6,175, 4,919), so the top
# now gets the bank's twenty passes. Detailed routing run again on T27's
# routed database did not go on from there: its first two passes kept
# 4,633 and the third stopped with DRT-1231 (a pin without an access point).
$(TOP)/%: export ROUTE_END_ITER := 19
%/route.md5: %/grt.odb flow/route.tcl $(OPENROAD_COMMON) FORCE
	$(call stamp,$(ROUTE_THREADS) $(ROUTE_END_ITER))

%/route.odb: %/route.md5
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl -log $*/route.log

# Timing repair on the routed database, against extracted parasitics
$(BANK)/eco.md5: $(BANK)/route.odb flow/extract.tcl flow/eco.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS))
$(TOP)/eco.md5: $(TOP)/route.odb flow/extract.tcl flow/eco.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(HOLD_MARGIN_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS))

%/eco.odb: %/eco.md5
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/extract.tcl -log $*/extract.log
	CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl -log $*/eco.log

# Slew, capacitance, setup and hold repair on the routed database, with the
# touched nets routed again. It reads the SPEF that the ECO's recipe extracts.
$(BANK)/eco_repair.md5: $(BANK)/eco.odb flow/eco_repair.tcl flow/eco_route.tcl flow/route_leftovers.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ECO_SLEW_TARGET_PS) $(ECO_CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_LAYER_ADJUST) $(ROUTE_END_ITER) $(HOLD_DELAY_CELLS) $(ECO_SETUP_SIZING) $(ECO_HOLD_SETUP_GUARD_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_REWIRE_NEIGHBOURS) $(ECO_SETUP_SKEW) $(ECO_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_PS) $(ECO_PORT_LATE_PS))
$(TOP)/eco_repair.md5: $(TOP)/eco.odb flow/eco_repair.tcl flow/eco_route.tcl flow/route_leftovers.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(ECO_SLEW_TARGET_PS) $(ECO_CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_LAYER_ADJUST) $(ROUTE_END_ITER) $(HOLD_DELAY_CELLS) $(ECO_SETUP_SIZING) $(ECO_HOLD_SETUP_GUARD_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_REWIRE_NEIGHBOURS) $(ECO_SETUP_SKEW) $(ECO_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_PS) $(ECO_PORT_LATE_PS))

# The repair may leave no more router violations than the routed database
# had. A database that leaves more is kept aside for a look, since make keeps
# every database that a failed recipe wrote.
%/eco_repair.odb: %/eco_repair.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/eco_repair.tcl -log $*/eco_repair.log
	CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS) ECO_ROUTE_LOG=$*/eco_route.log openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl -log $*/eco_route.log
	scripts/route_violations.sh $*/route_drc.rpt $*/eco_repair_drc.rpt || { mv $@ $*/eco_repair_failed.odb; exit 1; }

# The repair stage's second round (ECO_ROUND = 1) on the first round's routed
# and extracted database: sizing on the routed wires of the nets that the
# first round resized, and the first round's router leftovers routed again.
$(BANK)/eco_round.md5: $(BANK)/eco_repair.odb flow/eco_repair.tcl flow/eco_route.tcl flow/route_leftovers.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ECO_SLEW_TARGET_PS) $(ECO_CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_LAYER_ADJUST) $(ROUTE_END_ITER) $(HOLD_DELAY_CELLS) $(ECO_SETUP_SIZING) $(ECO_HOLD_SETUP_GUARD_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_REWIRE_NEIGHBOURS) $(ECO_SETUP_SKEW) $(ECO_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_PS) $(ECO_PORT_LATE_PS))
$(TOP)/eco_round.md5: $(TOP)/eco_repair.odb flow/eco_repair.tcl flow/eco_route.tcl flow/route_leftovers.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(ECO_SLEW_TARGET_PS) $(ECO_CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_LAYER_ADJUST) $(ROUTE_END_ITER) $(HOLD_DELAY_CELLS) $(ECO_SETUP_SIZING) $(ECO_HOLD_SETUP_GUARD_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_REWIRE_NEIGHBOURS) $(ECO_SETUP_SKEW) $(ECO_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_PS) $(ECO_PORT_LATE_PS))

%/eco_round.odb: %/eco_round.md5
	ECO_ROUND=1 CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/eco_repair.tcl -log $*/eco_round_repair.log
	ECO_ROUND=1 CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS) ECO_ROUTE_LOG=$*/eco_round_route.log openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl -log $*/eco_round_route.log
	scripts/route_violations.sh $*/eco_repair_drc.rpt $*/eco_round_drc.rpt || { mv $@ $*/eco_round_failed.odb; exit 1; }

# A third round (ECO_ROUND = 2) on the second round's database, for a
# bank whose second round left router leftovers or misses of its own.
$(BANK)/eco_round2.md5: $(BANK)/eco_round.odb flow/eco_repair.tcl flow/eco_route.tcl flow/route_leftovers.tcl flow/clock_units.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ECO_SLEW_TARGET_PS) $(ECO_CLOCK_BALANCE) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE_PS) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_LAYER_ADJUST) $(ROUTE_END_ITER) $(HOLD_DELAY_CELLS) $(ECO_SETUP_SIZING) $(ECO_HOLD_SETUP_GUARD_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_REWIRE_NEIGHBOURS) $(ECO_SETUP_SKEW) $(ECO_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_PS) $(ECO_PORT_LATE_PS))

%/eco_round2.odb: %/eco_round2.md5
	ECO_ROUND=2 CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/eco_repair.tcl -log $*/eco_round2_repair.log
	ECO_ROUND=2 CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS) ECO_ROUTE_LOG=$*/eco_round2_route.log openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl -log $*/eco_round2_route.log
	scripts/route_violations.sh $*/eco_round_drc.rpt $*/eco_round2_drc.rpt || { mv $@ $*/eco_round2_failed.odb; exit 1; }

# The router leftovers of the bank's last repair round, routed again with
# the nets beside them (flow/route_cleanup.tcl), as a stage of their own on
# that round's routed database; it may leave no more than that round did.
BANK_CLEANUP_SOURCE := eco_round
$(BANK)/eco_clean.md5: $(BANK)/$(BANK_CLEANUP_SOURCE).odb flow/route_cleanup.tcl flow/route_leftovers.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(BANK_CLEANUP_SOURCE) $(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_END_ITER))

$(BANK)/eco_clean.odb: $(BANK)/eco_clean.md5
	CLEANUP_SOURCE=$(BANK_CLEANUP_SOURCE) CLEANUP_LOG=$(BANK)/eco_clean.log CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route_cleanup.tcl -log $(BANK)/eco_clean.log
	scripts/route_violations.sh $(BANK)/$(BANK_CLEANUP_SOURCE)_drc.rpt $(BANK)/eco_clean_drc.rpt || { mv $@ $(BANK)/eco_clean_failed.odb; exit 1; }

# Rebuilds the top's routed database against the bank's current abstract,
# for a top routed on an earlier one (flow/refresh_abstract.tcl). Run by hand,
# never by default: a top built from the start has the current abstract.
refresh-top-abstract: $(TOP)/refresh.log
$(TOP)/refresh.log: FORCE
	cp $(TOP)/route.odb $(TOP)/route_before_refresh.odb
	REFRESH_STEP=write REFRESH_DB=$(TOP)/route.odb $(OPENROAD) flow/refresh_abstract.tcl -log $(TOP)/refresh_write.log
	REFRESH_STEP=read REFRESH_DB=$(TOP)/route.odb $(OPENROAD) flow/refresh_abstract.tcl -log $@

# Final database, netlist, parasitics and GDS
# The final database comes from the threshold-voltage ECO (eco) or from the
# repair stage (eco_repair). The bank takes the repair stage, which now
# buffers only the nets over the slew figure and repairs hold only where it
# fails (runs/eco.rst). The top stayed on the ECO up to T32: after T28's
# repair stage (128 slew buffers, 38 clock balance cells, a delay cell in
# front of each of the 1,000 hold endpoints that hold repair left, without
# regard to their setup, and 10,831 nets routed again) setup at SS fell from
# +1.2 to -523.1 ps (runs/closure.rst).
# The bank takes the repair stage's second round (eco_round): on B26's
# databases it took setup at SS from -44.4 to -38.2 ps and the first
# round's 5 router leftovers to none (B29, runs/closure.rst). The cleanup
# stage (eco_clean) routes that round's leftovers again; B38 tries it as the
# bank's final source, not yet judged (runs/closure.rst).
# The top takes the repair stage since T33, which left no slew miss and
# took setup at SS from -62.7 to -31.6 ps and hold from -11.9 to -4.7 ps
# (runs/closure.rst).
BANK_FINAL_SOURCE ?= eco_round
TOP_FINAL_SOURCE ?= eco_repair
$(BANK)/%: export FINAL_SOURCE := $(BANK_FINAL_SOURCE)
$(TOP)/%: export FINAL_SOURCE := $(TOP_FINAL_SOURCE)
$(BANK)/final.md5: $(BANK)/$(BANK_FINAL_SOURCE).odb flow/final.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(BANK_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(BANK_FINAL_SOURCE))
$(TOP)/final.md5: $(TOP)/$(TOP_FINAL_SOURCE).odb flow/final.tcl scripts/clock_report.tcl $(OPENROAD_COMMON) $(TOP_SDC) FORCE
	$(call stamp,$(ROUTE_CORNERS) $(TOP_FINAL_SOURCE))

%/final.odb: %/final.md5
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/final.tcl -log $*/final.log

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach block,$(BLOCKS),$(abspath $(BLOCK_DIR_$(block))/$(block).lef))
%/final.gds: %/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $*/klayout.lyt --reference-dir $* --lef-files $(cell_lefs)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$*/final.def \
	  -rd in_files="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(foreach block,$(BLOCKS),$(BLOCK_DIR_$(block))/final.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1 || { tail $*/gds.log; exit 1; }

%/final.png: %/final.odb scripts/layout_image.py
	$(KLAYOUT) -r scripts/layout_image.py -rd def=$*/final.def -rd png=$@ -rd lefs="$(cell_lefs)"

# The routed layout from the GDS, metals up to M6 (the top's holds the banks)
%/final_gds.png: %/final.gds scripts/gds_image.py
	$(KLAYOUT) -r scripts/gds_image.py -rd gds=$*/final.gds -rd png=$@ -rd width=1200 -rd height=640

# Bank views for the top, one corner per session
# The top is built on the routed bank's views. CI's early run of the top
# builds them from the placed bank instead (BANK_VIEW_SOURCE=place), and the
# bank after its clock tree can stand in while it routes (BANK_VIEW_SOURCE=cts),
# though its clock insertion came out 60 ps under the routed bank's (B34:
# 389.6 against 449.7 ps at SS). The routed bank after its threshold-voltage ECO
# (BANK_VIEW_SOURCE=eco, with the route's parasitics) can stand in while
# its repair stage runs.
BANK_VIEW_SOURCE ?= final
$(BANK)/views.md5: $(BANK)/$(BANK_VIEW_SOURCE).odb flow/abstract.tcl $(BANK_SDC) $(OPENROAD_COMMON) FORCE
	$(call stamp,$(BANK_VIEW_SOURCE))

$(BANK)/l2c_bank_%.lib: $(BANK)/views.md5
	CORNER=$* VIEW_SOURCE=$(BANK_VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl -log $(BANK)/abstract_$*.log
$(BANK)/l2c_bank.lef: $(BANK)/l2c_bank_SS.lib

# The bank's pin file, from the pin placer on a global placement of the
# bank's cells (flow/bank_pin_plan.tcl). Run by hand when the pin plan
# changes, and commit the file: every bank build places its pins from it.
PIN_PLAN_RUN ?= B19
$(BANK)/pin_plan.odb: $(BANK)/pdn.odb flow/bank_pin_plan.tcl flow/pins_bank.tcl $(BANK_SDC)
	BANK_PIN_FILE= $(OPENROAD) flow/bank_pin_plan.tcl -log $(BANK)/pin_plan.log
bank-pin-file: $(BANK)/pin_plan.odb
	ODB=$(BANK)/pin_plan.odb OUT=$(BANK_PIN_FILE) RUN="$(PIN_PLAN_RUN) (flow/bank_pin_plan.tcl)" \
	  $(OPENROAD) scripts/bank_pins.tcl

# Checks
# The floorplan check traces the stitched scan chains.
SCAN_CHAINS := 1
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

# SLVT share of each level's standard cells, at most 35%
.PHONY: vt-share vt-share-fails
VT_SHARE := build/vt_share
vt-share: $(BANK)/final.odb $(TOP)/final.odb
	LEVEL=l2c_bank ODB=$(BANK)/final.odb $(OPENROAD) scripts/vt_share.tcl
	LEVEL=l2c ODB=$(TOP)/final.odb $(OPENROAD) scripts/vt_share.tcl

# The check must pass on a netlist at 30% SLVT and fail on one at 40%. Each
# has fillers, decaps or taps that would turn the result if they counted.
vt-share-fails:
	@mkdir -p $(VT_SHARE)
	LEVEL=vt_share_good NETLIST=tests/cases/vt_share_good.v $(OPENROAD) scripts/vt_share.tcl
	! LEVEL=vt_share_bad NETLIST=tests/cases/vt_share_bad.v $(OPENROAD) scripts/vt_share.tcl > $(VT_SHARE)/fails.log 2>&1
	grep "vt_share_bad FAIL: SLVT 4 of 10 cells" $(VT_SHARE)/fails.log

# The repair stage's router-violation check passes with one violation fewer
# after the repair, and fails with one more or with a report missing.
route-violations-fails:
	scripts/route_violations.sh tests/cases/route_drc_after.rpt tests/cases/route_drc_before.rpt
	! scripts/route_violations.sh tests/cases/route_drc_before.rpt tests/cases/route_drc_after.rpt
	! scripts/route_violations.sh tests/cases/route_drc_before.rpt tests/cases/route_drc_missing.rpt

# Scan shift through every chain of the final netlists, and the simulation's
# own failure case on a bank netlist with one chain broken
scan-sim: $(BANK)/final.odb $(TOP)/final.odb
	tests/scan/run.sh $(BANK)/final.v
	tests/scan/run.sh $(TOP)/final.v $(BANK)/final.v
	tests/scan/fails.sh $(BANK)/final.v

# Structural proof of the functional SDCs' scan-port exceptions on the final
# netlists (scripts/scan_paths.py), and the proof's own failure case
scan-paths: $(BANK)/final.odb $(TOP)/final.odb
	python3 scripts/scan_paths.py $(BANK)/final.v $(TOP)/final.v
	tests/scan_paths/fails.sh

# The top's supply feed points for sign-off's IR drop, written into the
# [power] table at the end of signoff/l2c.toml
power-sources: $(TOP)/pdn.odb
	ODB=$< OUT=$(TOP)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	@echo "compare $(TOP)/power_sources.toml with the [power] table of signoff/l2c.toml"

# Four-state reset simulation of the whole RTL, and its two failure cases
reset4:
	tests/reset4/run.sh
	! tests/reset4/run.sh +fault=core3_valid_x > /dev/null
	! tests/reset4/run.sh +fault=ingress5_reset > /dev/null

# Flat timing across both levels from the flow's final views, SS and FF, both
# modes (one SPEF serves every corner)
flat-sta: $(BANK)/final.odb $(TOP)/final.odb
	TOP_NETLIST=$(TOP)/final.v BANK_NETLIST=$(BANK)/final.v TOP_SPEF=$(TOP)/final.spef \
	  BANK_SPEF=$(BANK)/final.spef scripts/flat_sta.sh build/flat_sta/report.txt

# Worst setup slack at SS and hold slack at FF on each side of the bank's
# pins, by port group, for the table of the partition budgets
.PHONY: budget-slacks budget-slacks-fails
BUDGET_SLACKS := build/budget_slacks
BANK_SESSION := DESIGN=l2c_bank OUT_DIR=$(BANK) MACROS="fakeram_256x128 fakeram7_256x32 fakeram7_64x28" \
  BLOCKS= SDC_FUNC=constraints/l2c_bank_func.sdc CORNERS="SS FF"
TOP_SESSION := DESIGN=l2c OUT_DIR=$(TOP) MACROS=fakeregfile_64x64 BLOCKS=l2c_bank \
  BLOCK_DIR_l2c_bank=$(BANK) SDC_FUNC=constraints/l2c_func.sdc CORNERS="SS FF"
budget-slacks: $(BANK)/final.odb $(TOP)/final.odb
	@mkdir -p $(BUDGET_SLACKS)
	$(BANK_SESSION) BUDGET_REPORT=$(BUDGET_SLACKS)/l2c_bank.txt $(OPENROAD) scripts/budget_slacks.tcl
	$(TOP_SESSION) BUDGET_REPORT=$(BUDGET_SLACKS)/l2c.txt $(OPENROAD) scripts/budget_slacks.tcl

# The script must stop on a group pattern that matches no pin.
budget-slacks-fails: $(BANK)/final.odb
	@mkdir -p $(BUDGET_SLACKS)
	! $(BANK_SESSION) BUDGET_GROUPS='{Command {cmd_valid cmd_opcode*} {}}' BUDGET_REPORT=$(BUDGET_SLACKS)/fails.txt \
	  $(OPENROAD) scripts/budget_slacks.tcl > $(BUDGET_SLACKS)/fails.log 2>&1
	grep "cmd_opcode\* matches no port" $(BUDGET_SLACKS)/fails.log

# Release run from an empty build/: both levels to GDS with the bank's views,
# the full sign-off of each level, and the project's own scripts. Run it as
# make -k signoff, so that every step runs even when one before it fails.
signoff: signoff-bank signoff-top scan-sim scan-paths reset4 flat-sta check-floorplan check-floorplan-fails \
  vt-share vt-share-fails
signoff-bank: bank
	signoff run signoff/l2c_bank.toml --record -j $(THREADS)
signoff-top: top
	signoff run signoff/l2c.toml --record -j $(THREADS)

early: $(BANK)/place.odb $(TOP)/place.odb
	signoff run signoff/l2c_bank.toml --early $(BANK)/place.odb
	signoff run signoff/l2c.toml --early $(TOP)/place.odb

clean:
	rm -rf $(BANK)/* $(TOP)/*
include murphi/model.mk
include ci.mk
include handoff.mk
