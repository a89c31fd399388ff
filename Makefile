# Lovell-TOE block build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_NAME := lovell_toe
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow

include tools/tools.mk

.PHONY: all help kit synth floorplan place cts route ci-place equiv early checks clean-flow

all: place

help:
	@echo "kit synth floorplan place    layout stages up to the placed design"
	@echo "cts route                    clock tree and routing"
	@echo "ci-place equiv early       the CI flow, its equivalence proof and the early sign-off"
	@echo "checks own-checks            the project's own checks"

# ---------------------------------------------------------------------------
# Run-time kit with the block's memory set

$(KIT)/mem/masters.txt: flow/kit_setup.sh
	bash flow/kit_setup.sh $(KIT)

kit: $(KIT)/mem/masters.txt

# ---------------------------------------------------------------------------
# RTL

RTL_FILE_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[-+]/d' $(RTL_FILE_LIST) 2>/dev/null)

# Simulation, bench and model targets go here

# ---------------------------------------------------------------------------
# Synthesis at the slow corner

# Units whose cells are counted apart
SYNTH_UNITS := hdr_ingress conn_table ctx_store slot_file pcore ooo_engine result_out miss_link ring_node
SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

# The sources are copied first, so that the equivalence proof reads exactly what
# synthesis read while the RTL moves on.
SOURCE_DIR := $(SYNTH_DIR)/source
SOURCE_LIST := $(SYNTH_DIR)/files.f

$(NETLIST): $(KIT)/mem/masters.txt $(RTL_FILE_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	for dir in $(sort $(dir $(RTL_FILES))); do mkdir -p $(SOURCE_DIR)/$$dir; cp -r $$dir/. $(SOURCE_DIR)/$$dir; done
	sed -e 's:^\([^-+/#[:space:]]\):$(SOURCE_DIR)/\1:' -e 's:^+incdir+:+incdir+$(SOURCE_DIR)/:' $(RTL_FILE_LIST) > $(SOURCE_LIST)
	KIT=$(KIT) THREADS=$(THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  $(SYNTH_RUN) $(DESIGN_NAME) $(SOURCE_LIST) constraints/func.sdc $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	scripts/check_withdrawn $@

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout stages, one database each in $(FLOW)

# The first stage of each synchronizer, which a scan chain must never end on
SCAN_SYNC_FIRST ?= *.stage1$$*

export DESIGN_NAME
export PLATFORM_DIR := $(KIT)
export RESULTS_DIR := $(FLOW)
export CONSTRAINTS_DIR := constraints
export FLOW_DIR := flow
export FLOW_HOOKS
export NETLIST
export SCAN_SYNC_FIRST

FLOW_LIBRARY := flow/setup.tcl constraints/func.sdc
LOGS := $(FLOW)/logs

define stage
	@mkdir -p $(LOGS)
	$(2) $(PNR_RUN) $(1) 2>&1 | tee $(LOGS)/$(notdir $@).log
endef

$(FLOW)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_LIBRARY)
	$(call stage,flow/floorplan.tcl)

$(FLOW)/2_2_pins.odb: $(FLOW)/2_1_floorplan.odb flow/pins.tcl $(FLOW_LIBRARY)
	$(call stage,flow/pins.tcl)

$(FLOW)/2_3_pdn.odb: $(FLOW)/2_2_pins.odb flow/pdn.tcl $(FLOW_LIBRARY)
	$(call stage,flow/pdn.tcl)

$(FLOW)/3_1_scan_swap.odb: $(FLOW)/2_3_pdn.odb flow/scan.tcl $(FLOW_LIBRARY)
	$(call stage,flow/scan.tcl,SCAN_STEP=swap)

$(FLOW)/3_2_global.odb: $(FLOW)/3_1_scan_swap.odb flow/place.tcl $(FLOW_LIBRARY)
	$(call stage,flow/place.tcl,PLACE_STEP=global)

$(FLOW)/3_3_scan_stitch.odb: $(FLOW)/3_2_global.odb flow/scan.tcl $(FLOW_LIBRARY)
	$(call stage,flow/scan.tcl,SCAN_STEP=stitch)

$(FLOW)/3_4_placed.odb: $(FLOW)/3_3_scan_stitch.odb flow/place.tcl $(FLOW_LIBRARY)
	$(call stage,flow/place.tcl,PLACE_STEP=timing)

$(FLOW)/3_4_placed.v: $(FLOW)/3_4_placed.odb ;

$(FLOW)/4_1_cts.odb: $(FLOW)/3_4_placed.odb flow/cts.tcl $(FLOW_LIBRARY)
	$(call stage,flow/cts.tcl)

$(FLOW)/5_2_route.odb: $(FLOW)/4_1_cts.odb flow/route.tcl $(FLOW_LIBRARY)
	$(call stage,flow/route.tcl)

floorplan: $(FLOW)/2_3_pdn.odb
place: $(FLOW)/3_4_placed.odb
cts: $(FLOW)/4_1_cts.odb
route: $(FLOW)/5_2_route.odb

# ---------------------------------------------------------------------------
# CI: the flow through global placement and the scan stitch, held to its
# constraints, macros and supplies in both modes

CI_STAGE := 3_3_scan_stitch

$(FLOW)/$(CI_STAGE).v: $(FLOW)/$(CI_STAGE).odb flow/checks.tcl constraints/shift.sdc
	@mkdir -p $(LOGS)
	for mode in func shift; do \
	  CHECK_STAGE=$(CI_STAGE) CHECK_MODE=$$mode $(PNR_RUN) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_$$mode.log; \
	  grep -q "check: endpoints of $$mode listed" $(LOGS)/checks_$$mode.log; \
	  if grep -E "$(PNR_UNMATCHED)" $(LOGS)/checks_$$mode.log; then \
	    echo "ci-place: a constraint of $$mode matches nothing"; exit 1; fi; \
	done
	scripts/check_withdrawn $@ $(FLOW)/$(CI_STAGE).def

ci-place: $(FLOW)/$(CI_STAGE).v

# Equivalence of a stage's netlist with the RTL, scan held off
EQUIV_STAGE ?= $(CI_STAGE)

equiv: $(FLOW)/$(EQUIV_STAGE).v
	KIT=$(KIT) THREADS=$(THREADS) $(EQUIV_RUN) $(DESIGN_NAME) $(SOURCE_LIST) $(SYNTH_DIR)/stages \
	  $(FLOW)/$(EQUIV_STAGE).v $(FLOW)/equiv_$(EQUIV_STAGE)

# Early sign-off on the DEF of the CI flow
early: $(FLOW)/$(CI_STAGE).v
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW)/$(CI_STAGE).def

# ---------------------------------------------------------------------------
# Project checks

include scripts/own_checks.mk

checks: $(FLOW)/3_4_placed.odb
	scripts/check_withdrawn $(NETLIST) $(FLOW)/3_4_placed.v $(FLOW)/3_4_placed.def
	FLOORPLAN_DEF=$(FLOW)/2_1_floorplan.def PLACED_DEF=$(FLOW)/3_4_placed.def ROUTE_SCRIPT=flow/route.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(FLOW)
