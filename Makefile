# Lovell-TOE block build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_NAME := lovell_toe
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
# A level of its own names its constraints' folder and its layout settings (flow/setup.tcl)
CONSTRAINTS_DIR ?= constraints
LEVEL_SETTINGS ?=

include tools/tools.mk

.PHONY: all help kit synth floorplan place cts grt route final gds handoff handoff-check signoff-timing \
  ci ci-place ci-floorplan equiv early checks signoff paths picture clean-flow eco-source eco-erratum \
  eco-index-bounds own-ndr-spacing ndr-spacing-case bench-powerup-case own-powerup-case slots slots-short pins-4to1 FORCE

all: place

help:
	@echo "kit synth floorplan place    layout stages up to the placed design"
	@echo "cts grt route                clock tree, global and detailed routing"
	@echo "final gds handoff            filled database, merged GDS and the hand-off views"
	@echo "handoff-check                every hand-off view read back, and the boundary timing compared"
	@echo "signoff-timing               sign-off's slack, electrical and clock checks on the final layout"
	@echo "paths                        worst paths and the one-cycle loops, with sign-off's parasitics"
	@echo "picture                      doc/layout.png from the final layout"
	@echo "ci                           sign-off's RTL groups of the levels, then the CI flow and its checks"
	@echo "ci-place equiv early         the CI flow, its equivalence proof and the early sign-off"
	@echo "ci-floorplan                 floorplan and scan targets on the CI flow's placement"
	@echo "checks own-checks            the project's own checks"
	@echo "gate-starts                  the bench on the six netlists of the three levels from 12 random starts"
	@echo "gate-starts-case             the same on a netlist with a power-up fault, which must fail"
	@echo "eco-source                   the delivered sources: a copy of rtl/, tb/ and model/ with eco/*.patch"
	@echo "eco-erratum eco-index-bounds the bench's reset runs on the 1.0 RTL, which must fail,"
	@echo "                             and the index checks on the copy's bench"
	@echo "slots slots-short            the bench of rtl/ and of the copy at 3, 4 and 5 slots, and a few runs at 3"
	@echo "signoff                      every level to GDS, the whole sign-off run of each and the own checks"

# ---------------------------------------------------------------------------
# Content stamps
# Each step depends on a stamp that holds the hashes of its real inputs. The stamp's
# recipe always runs but rewrites the file only when a hash changes, so a step is
# redone for new content and never for a new date alone.

STAMPS ?= $(BUILD)/stamps
# The kit is one for every level
KIT_STAMPS := $(BUILD)/stamps

# The next stamp is written under a name of its own shell, so that levels made side by
# side (make -j) may check a shared stamp at once.
define stamp
	@mkdir -p $(@D); next=$@.next.$$$$; sha256sum $(filter-out FORCE,$^) > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "stamp: $(notdir $@) changed"; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Run-time kit with the block's memory set

$(KIT_STAMPS)/kit.sha: flow/kit_setup.sh FORCE
	$(stamp)

$(KIT)/mem/masters.txt: $(KIT_STAMPS)/kit.sha
	bash flow/kit_setup.sh $(KIT)

kit: $(KIT)/mem/masters.txt

# ---------------------------------------------------------------------------
# RTL

# The delivered sources are the 1.0 sources with the patches in eco/, applied to a copy
# of the RTL, the bench, the reference model and the design file. Every level synthesizes
# the copy, and sign-off reads it. rtl/ alone is the 1.0 function, without the reset-edge
# fix, on which the bench's reset runs must fail.

ECO_NAME := eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model design.json
ECO_DESIGN := $(ECO_BUILD)/design.json

# One copy serves every level, so its stamp stays in the top build's folder.
$(KIT_STAMPS)/eco_source.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(stamp)

# The copy's design file names the copy, from the project's root
$(ECO_DESIGN): $(KIT_STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	sed -E -e 's#"(rtl|tb|model)/#"$(ECO_SOURCE)/\1/#g' -e 's#^( *)"tb"(,?)$$#\1"$(ECO_SOURCE)/tb"\2#' \
	  $(ECO_SOURCE)/design.json > $@

$(ECO_SOURCE)/%: $(ECO_DESIGN) ;

eco-source: $(ECO_DESIGN)

# A level synthesizes the copy of the sources in SYNTH_SOURCE_ROOT, named as in the file list.
RTL_FILE_LIST ?= rtl/files.f
SYNTH_SOURCE_ROOT ?= $(ECO_SOURCE)
RTL_LISTED = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[-+]/d' $(RTL_FILE_LIST) 2>/dev/null)
RTL_FILES = $(patsubst ./%,%,$(addprefix $(SYNTH_SOURCE_ROOT)/,$(RTL_LISTED)))

# Simulation, bench and model targets go here

# The bench at the smaller slot counts that the specification allows, on rtl/ and on the
# delivered copy, each on a copy of its RTL whose package sets NUM_SLOTS. The short set at three
# slots measures the rate against 64 cycles, runs the sweeps that three slots change, and
# runs the fixed ready patterns, the EVICT behind a held descriptor and the sub-field bypass.
SLOTS_OUT := $(BUILD)/slots
SLOT_COUNTS := 3 4 5
SLOTS_SHORT_RUNS := workload mix order backpressure reset_core microcode
SLOTS_RUN = SIM_RUN="$(SIM_RUN)" scripts/slots

slots:
	$(MAKE) --no-print-directory eco-source
	$(SLOTS_RUN) $(SLOTS_OUT) "$(SLOT_COUNTS)" all 1.0=design.json $(ECO_NAME)=$(ECO_DESIGN)

slots-short:
	$(MAKE) --no-print-directory eco-source
	$(SLOTS_RUN) $(SLOTS_OUT)_short 3 "$(SLOTS_SHORT_RUNS)" 1.0=design.json $(ECO_NAME)=$(ECO_DESIGN)

include model/murphi/model.mk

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

$(STAMPS)/synth.sha: $(KIT)/mem/masters.txt $(RTL_FILE_LIST) $(RTL_FILES) $(CONSTRAINTS_DIR)/func.sdc tools/synth.tcl FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	for dir in $(sort $(dir $(RTL_LISTED))); do \
	  mkdir -p $(SOURCE_DIR)/$$dir; cp -r $(SYNTH_SOURCE_ROOT)/$$dir/. $(SOURCE_DIR)/$$dir; done
	sed -e 's:^\([^-+/#[:space:]]\):$(SOURCE_DIR)/\1:' -e 's:^+incdir+:+incdir+$(SOURCE_DIR)/:' $(RTL_FILE_LIST) > $(SOURCE_LIST)
	KIT=$(KIT) THREADS=$(THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  $(SYNTH_RUN) $(DESIGN_NAME) $(SOURCE_LIST) $(CONSTRAINTS_DIR)/func.sdc $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	scripts/check_withdrawn $@

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout stages, one database each in $(FLOW)

# The first stage of each synchronizer, which a scan chain must never end on
SCAN_SYNC_FIRST ?= *.stage1$$*

export DESIGN_NAME
export PLATFORM_DIR := $(KIT)
export RESULTS_DIR := $(FLOW)
export CONSTRAINTS_DIR
export LEVEL_SETTINGS
export FLOW_DIR := flow
export FLOW_HOOKS
export NETLIST
export SCAN_SYNC_FIRST

FLOW_LIBRARY := flow/setup.tcl $(CONSTRAINTS_DIR)/func.sdc $(LEVEL_SETTINGS)
LOGS := $(FLOW)/logs

define stage
	@mkdir -p $(LOGS)
	$(2) $(PNR_RUN) $(1) 2>&1 | tee $(LOGS)/$(notdir $@).log
endef

# Inputs of a stage: the database before it, its script, the shared library and its hooks
hooks = $(wildcard $(addprefix $(FLOW_HOOKS)/,$(addsuffix .tcl,$(1))))

# A level on another outline names its own floorplan and pins scripts.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PINS_SCRIPT ?= flow/pins.tcl

$(STAMPS)/2_1_floorplan.sha: $(NETLIST) $(FLOORPLAN_SCRIPT) $(FLOW_LIBRARY) $(call hooks,floorplan) FORCE
	$(stamp)
$(FLOW)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call stage,$(FLOORPLAN_SCRIPT))

# A level that copies pins names the DEF that holds them in LEVEL_PINS_FROM. The 900 MHz
# level keeps the released pins of the 4:1 strip, since a new netlist would move those
# that the pins stage places by zone.
LEVEL_PINS_FROM ?= flow/pins_4to1.def
export LEVEL_PINS_FROM
$(STAMPS)/2_2_pins.sha: $(FLOW)/2_1_floorplan.odb $(PINS_SCRIPT) $(FLOW_LIBRARY) $(LEVEL_PINS_FROM) $(call hooks,pins) FORCE
	$(stamp)
$(FLOW)/2_2_pins.odb: $(STAMPS)/2_2_pins.sha
	$(call stage,$(PINS_SCRIPT))

$(STAMPS)/2_3_pdn.sha: $(FLOW)/2_2_pins.odb flow/pdn.tcl $(FLOW_LIBRARY) $(call hooks,pdn) FORCE
	$(stamp)
$(FLOW)/2_3_pdn.odb: $(STAMPS)/2_3_pdn.sha
	$(call stage,flow/pdn.tcl)

$(STAMPS)/3_1_scan_swap.sha: $(FLOW)/2_3_pdn.odb flow/scan.tcl $(FLOW_LIBRARY) $(call hooks,scan_swap) FORCE
	$(stamp)
$(FLOW)/3_1_scan_swap.odb: $(STAMPS)/3_1_scan_swap.sha
	$(call stage,flow/scan.tcl,SCAN_STEP=swap)

$(STAMPS)/3_2_global.sha: $(FLOW)/3_1_scan_swap.odb flow/place.tcl $(FLOW_LIBRARY) $(call hooks,place_global) FORCE
	$(stamp)
$(FLOW)/3_2_global.odb: $(STAMPS)/3_2_global.sha
	$(call stage,flow/place.tcl,PLACE_STEP=global)

$(STAMPS)/3_3_scan_stitch.sha: $(FLOW)/3_2_global.odb flow/scan.tcl $(FLOW_LIBRARY) $(call hooks,scan_stitch) FORCE
	$(stamp)
$(FLOW)/3_3_scan_stitch.odb: $(STAMPS)/3_3_scan_stitch.sha
	$(call stage,flow/scan.tcl,SCAN_STEP=stitch)

$(STAMPS)/3_4_placed.sha: $(FLOW)/3_3_scan_stitch.odb flow/place.tcl $(FLOW_LIBRARY) \
    $(call hooks,place_timing place_timing_report) FORCE
	$(stamp)
$(FLOW)/3_4_placed.odb: $(STAMPS)/3_4_placed.sha
	$(call stage,flow/place.tcl,PLACE_STEP=timing)

$(FLOW)/3_4_placed.v: $(FLOW)/3_4_placed.odb ;

# From the clock tree on, hold is repaired at the fast corner as well as the slow one.
$(STAMPS)/4_1_cts.sha: $(FLOW)/3_4_placed.odb flow/cts.tcl $(FLOW_LIBRARY) $(call hooks,cts) FORCE
	$(stamp)
$(FLOW)/4_1_cts.odb: $(STAMPS)/4_1_cts.sha
	$(call stage,flow/cts.tcl)

$(STAMPS)/5_1_grt.sha: $(FLOW)/4_1_cts.odb flow/route.tcl $(FLOW_LIBRARY) $(call hooks,route_global) FORCE
	$(stamp)
$(FLOW)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha
	$(call stage,flow/route.tcl,ROUTE_STEP=global)

$(STAMPS)/5_2_route.sha: $(FLOW)/5_1_grt.odb flow/route.tcl $(FLOW_LIBRARY) $(call hooks,route_detail) FORCE
	$(stamp)
# The detailed route may take more threads where nothing else runs beside it.
ROUTE_THREADS ?= $(THREADS)
$(FLOW)/5_2_route.odb: THREADS := $(ROUTE_THREADS)
$(FLOW)/5_2_route.odb: $(STAMPS)/5_2_route.sha
	$(call stage,flow/route.tcl,ROUTE_STEP=detail)

# The final database and its DEF are written before extraction, which drops the router's patches.
FINAL := $(FLOW)/6_final

$(STAMPS)/6_final.sha: $(FLOW)/5_2_route.odb flow/finish.tcl $(FLOW_LIBRARY) $(call hooks,finish finish_check) FORCE
	$(stamp)
$(FINAL).odb: $(STAMPS)/6_final.sha
	$(call stage,flow/finish.tcl)

$(FINAL).def $(FINAL).v $(FINAL).spef: $(FINAL).odb ;

# The memories have no layout in the kit and stay empty cells, as black boxes.
GDS_MERGE := klayout -zz -r flow/gds.py

$(STAMPS)/6_final_gds.sha: $(FINAL).def flow/gds.py $(KIT)/mem/masters.txt FORCE
	$(stamp)
$(FINAL).gds: $(STAMPS)/6_final_gds.sha
	@mkdir -p $(LOGS)
	$(GDS_MERGE) -rd kit=$(KIT) -rd def=$(FINAL).def -rd out=$@ 2>&1 | tee $(LOGS)/$(notdir $@).log

floorplan: $(FLOW)/2_3_pdn.odb
place: $(FLOW)/3_4_placed.odb
cts: $(FLOW)/4_1_cts.odb
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/5_2_route.odb
final: $(FINAL).odb
gds: $(FINAL).gds

# ---------------------------------------------------------------------------
# Hand-off views
# The views come from the final database and from the parasitics that the whole
# sign-off run extracted from it, so that run must be made first on the same layout.
# One session a corner writes the timing view, so that no corner's delays leak into
# another's, and the views are timed from an SDC without the driving cells.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.odb .def .gds .lef .v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# ASAP7 has one set of extraction rules, so sign-off's SS, TT and FF parasitics are one file.
HANDOFF_SPEF ?= $(BUILD)/signoff_full/parasitics/SS.spef

# The level whose views are written; the other levels set these for their own target.
HANDOFF_FINAL = $(FINAL)
HANDOFF_RESULTS = $(FLOW)
HANDOFF_LOGS = $(LOGS)
HANDOFF_SIGNOFF_LOG = $(SIGNOFF_FULL).log
# The reset bounds take sign-off's own timing of the same run, beside its parasitics.
HANDOFF_TIMING = $(dir $(HANDOFF_SPEF))../timing/func
HANDOFF_RUN = RESULTS_DIR=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF)_work \
  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_TIMING=$(HANDOFF_TIMING) $(PNR_RUN) flow/handoff.tcl

$(HANDOFF_SPEF):
	@echo "handoff: $@ is missing; the views take the parasitics of a whole sign-off run (make signoff)"
	@exit 1

$(STAMPS)/handoff.sha: $(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(HANDOFF_SPEF) flow/handoff.tcl \
    $(FLOW_LIBRARY) $(CONSTRAINTS_DIR)/shift.sdc FORCE
	$(stamp)

define handoff_recipe
	@if [ $(HANDOFF_SPEF) -ot $(HANDOFF_FINAL).def ]; then \
	  echo "handoff: $(HANDOFF_SPEF) is older than $(HANDOFF_FINAL).def; run the sign-off on this layout first"; exit 1; fi
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_STEP=abstract $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/handoff_abstract.log
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/handoff_$$mode.log; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_LOGS)/handoff_$$corner.log; \
	done
	for suffix in odb def gds v; do cp $(HANDOFF_FINAL).$$suffix $(HANDOFF)/$(DESIGN_NAME).$$suffix; done
	cp $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN_NAME).spef
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  echo "sign-off $$(grep '^SIGNOFF ' $(HANDOFF_SIGNOFF_LOG) 2>/dev/null | tail -1 || echo 'verdict not found')"; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.next
	mv $@.next $@
endef

$(HANDOFF)/manifest.txt: $(STAMPS)/handoff.sha
	$(handoff_recipe)

handoff: $(HANDOFF)/manifest.txt

# Read-back of every view with the tools that a chip integrator uses. The views are no
# prerequisites, so a missing or broken one fails the check instead of being rebuilt,
# and HANDOFF_CHECK_DIR can name a copy.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
# The sign-off command times with OpenROAD, so the timing views and constraints are read there too.
TIMER_RUN ?= openroad -threads $(THREADS) -no_splash -exit
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check

HANDOFF_CHECK_RUN = PNR_RUN="$(PNR_RUN)" PNR_UNMATCHED='$(PNR_UNMATCHED)' TIMER_RUN="$(TIMER_RUN)" \
  PLATFORM_DIR=$(KIT) DESIGN_NAME=$(DESIGN_NAME) scripts/handoff_check

# Every level's views are read back, each against its own sign-off run.
handoff-check: $(KIT)/mem/masters.txt
	HANDOFF_SIGNOFF_REPORT=$(SIGNOFF_FULL)/report.json HANDOFF_SIGNOFF_TIMING=$(SIGNOFF_FULL)/timing/func/SS/sta.tsv \
	  $(HANDOFF_CHECK_RUN) $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_OUT)
	HANDOFF_SIGNOFF_REPORT=$(GRADE_SIGNOFF_FULL)/report.json \
	  HANDOFF_SIGNOFF_TIMING=$(GRADE_SIGNOFF_FULL)/timing/func/SS/sta.tsv \
	  $(HANDOFF_CHECK_RUN) $(GRADE_HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_OUT)_$(GRADE_NAME)
	HANDOFF_SIGNOFF_REPORT=$(DERIV_SIGNOFF_FULL)/report.json \
	  HANDOFF_SIGNOFF_TIMING=$(DERIV_SIGNOFF_FULL)/timing/func/SS/sta.tsv \
	  $(HANDOFF_CHECK_RUN) $(DERIV_HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_OUT)_$(DERIV_NAME)
	$(MAKE) --no-print-directory handoff-grade-lef
	$(MAKE) --no-print-directory handoff-$(DERIV_NAME)-lef

# ---------------------------------------------------------------------------
# Sign-off's timing groups on the final layout, in a folder of their own

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_VARS := -D layout=$(FLOW) -D netlist=$(NETLIST)
SIGNOFF_TIMING := $(BUILD)/signoff_timing

signoff-timing: $(FINAL).def $(FINAL).gds $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only slack,electrical,clocks --out $(SIGNOFF_TIMING)

# Worst paths of the final layout with sign-off's parasitics: every path group in func
# and shift at SS, hold at FF and TT, and the two one-cycle loops. One session a corner.
# They are timed in OpenROAD, as in sign-off. The layout tool times the inputs of a gate
# that share one net as switching together, which sign-off does not.
PATHS := $(BUILD)/paths
PATHS_RUNS := func_SS shift_SS func_TT func_FF shift_FF
# The level whose paths are reported; grade-paths sets these for the 1 GHz grade
PATHS_FINAL = $(FINAL)
PATHS_PARASITICS = $(SIGNOFF_FULL)/parasitics
PATHS_CONSTRAINTS = $(CONSTRAINTS_DIR)

paths: $(PATHS_FINAL).def
	@mkdir -p $(PATHS) $(LOGS)
	for run in $(PATHS_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  test -s $(PATHS_PARASITICS)/$$corner.spef; \
	  PATHS_DATABASE=$(PATHS_FINAL).def PATHS_SPEF=$(PATHS_PARASITICS)/$$corner.spef PATHS_CORNER=$$corner \
	    PATHS_MODE=$$mode PATHS_OUT=$(PATHS) PATHS_CONSTRAINTS=$(PATHS_CONSTRAINTS) PLATFORM_DIR=$(KIT) \
	    $(TIMER_RUN) scripts/report_paths.tcl 2>&1 | tee $(PATHS)/paths_$$run.log; \
	  grep -q "report_paths: $$mode $$corner written" $(PATHS)/paths_$$run.log; \
	done

# ---------------------------------------------------------------------------
# CI: the flow through global placement and the scan stitch, held to its
# constraints, macros and supplies in both modes

CI_STAGE := 3_3_scan_stitch

$(STAMPS)/ci_checks.sha: $(FLOW)/$(CI_STAGE).odb flow/checks.tcl $(CONSTRAINTS_DIR)/shift.sdc FORCE
	$(stamp)
$(FLOW)/$(CI_STAGE).v: $(STAMPS)/ci_checks.sha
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
EARLY_OUT ?= $(BUILD)/signoff_early

early: $(FLOW)/$(CI_STAGE).v
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(FLOW)/$(CI_STAGE).def --out $(EARLY_OUT)

# Floorplan and scan targets on the CI flow's global placement, where the keep-outs
# can't be judged yet. Misses listed in signoff/pending are reported as open.
ci-floorplan: $(FLOW)/$(CI_STAGE).v
	FLOORPLAN_DEF=$(FLOW)/2_1_floorplan.def PLACED_DEF=$(FLOW)/$(CI_STAGE).def PLACEMENT=global \
	  ROUTE_SCRIPT=flow/route.tcl $(OWN_FLOORPLAN_ENV) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_ci.log

# Coverage runs in CI from RTL freeze on. Each step stops the run when it fails.
CI_CHECKS := lock,design,bench,mutants,coverage
CI_THREADS := 4
CI_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_THREADS)

# The 1 GHz grade's RTL groups run on its own copy of the sources, at its period.
GRADE_CI_CHECKS := lock,design,bench

# The 2:1 derivative's RTL groups run on the delivered copy, as the 900 MHz level's do.
DERIV_CI_CHECKS := lock,design,bench

# The non-default spacing check: on a level's final DEF it must pass, and on its written
# case it must find one place.
TECH_LEF := $(KIT)/lef/tech.lef

own-ndr-spacing: $(KIT)/mem/masters.txt
	scripts/ndr_spacing $(TECH_LEF) $(OWN_PLACED_DEF)

NDR_SPACING_CASE := tests/cases/ndr_spacing_near.def

ndr-spacing-case: $(KIT)/mem/masters.txt
	@status=0; scripts/ndr_spacing $(TECH_LEF) $(NDR_SPACING_CASE) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ndr-spacing-case: the check gave status $$status, not 1"; exit 1; fi

ci:
	$(CI_MAKE) eco-source
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci
	$(CI_MAKE) eco-index-bounds OWN=$(BUILD)/own_ci
	$(CI_MAKE) slots-short
	$(CI_MAKE) ci-place
	$(CI_MAKE) equiv
	$(CI_MAKE) early EARLY_OUT=$(BUILD)/signoff_ci_early
	$(CI_MAKE) ci-floorplan
	$(CI_MAKE) ndr-spacing-case
	$(CI_MAKE) grade-source
	signoff run $(GRADE_CONFIG) --only $(GRADE_CI_CHECKS) --out $(BUILD)/signoff_ci_$(GRADE_NAME)
	$(CI_MAKE) grade-index-bounds OWN=$(BUILD)/own_ci
	$(CI_MAKE) grade-ci-place
	$(CI_MAKE) grade-equiv
	$(CI_MAKE) grade-early EARLY_OUT=$(BUILD)/signoff_ci_early_$(GRADE_NAME)
	$(CI_MAKE) grade-ci-floorplan
	signoff run $(DERIV_CONFIG) --only $(DERIV_CI_CHECKS) --out $(BUILD)/signoff_ci_$(DERIV_NAME)
	$(CI_MAKE) $(DERIV_NAME)-ci-place
	$(CI_MAKE) $(DERIV_NAME)-equiv
	$(CI_MAKE) $(DERIV_NAME)-early EARLY_OUT=$(BUILD)/signoff_ci_early_$(DERIV_NAME)
	$(CI_MAKE) $(DERIV_NAME)-ci-floorplan
	@echo "ci: 19 passed, 0 failed"

# ---------------------------------------------------------------------------
# Checks of the bench on the 1.0 RTL and on its failing cases

# The bench patch alone on the 1.0 sources: the reset runs must fail, as the defect that
# the RTL patch mends, and every other run must pass
ERRATUM_BUILD := $(BUILD)/$(ECO_NAME)_erratum
ERRATUM_SOURCE := $(ERRATUM_BUILD)/source
ERRATUM_DESIGN := $(ERRATUM_BUILD)/design.json
ERRATUM_OUT := $(BUILD)/signoff_$(ECO_NAME)_erratum
ERRATUM_FAILS := test=reset_core test=reset_ring

eco-erratum:
	rm -rf $(ERRATUM_BUILD) $(ERRATUM_OUT)
	mkdir -p $(ERRATUM_SOURCE)
	cp -r $(ECO_COPIED) $(ERRATUM_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ERRATUM_SOURCE) < eco/bench.patch
	sed -E -e 's#"(rtl|tb|model)/#"$(ERRATUM_SOURCE)/\1/#g' -e 's#^( *)"tb"(,?)$$#\1"$(ERRATUM_SOURCE)/tb"\2#' \
	  $(ERRATUM_SOURCE)/design.json > $(ERRATUM_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D design_file=$(ERRATUM_DESIGN) --only bench --out $(ERRATUM_OUT) \
	  > $(ERRATUM_OUT).log 2>&1 || true
	scripts/check_erratum $(ERRATUM_OUT) $(ERRATUM_FAILS)

# Bounds of the array reads that synthesis reports as possibly out of range. The sign-off
# bench may not reach inside the design, so the bound checkers run over every run of the
# copy's bench as a check of our own.
eco-index-bounds: $(ECO_DESIGN)
	$(OWN_ENV) scripts/index_bounds $(ECO_DESIGN) $(ECO_SOURCE)/tb/index_checks.sv

# The power-up case: the delivered copy with res_valid held high at E and the edge after
# it at power-up, on which every run of the bench must fail at E
POWERUP_CASE := tests/cases/powerup_beat_at_entry.v
POWERUP_BUILD := $(BUILD)/powerup_case
POWERUP_SOURCE := $(POWERUP_BUILD)/source
POWERUP_OUT := $(BUILD)/signoff_powerup_case
BENCH_RUNS = $(shell sed -n 's/^ *"+\(test=[a-z_]*\)",\{0,1\}$$/\1/p' design.json)

bench-powerup-case: $(ECO_DESIGN)
	rm -rf $(POWERUP_BUILD) $(POWERUP_OUT)
	mkdir -p $(POWERUP_BUILD)
	cp -r $(ECO_SOURCE) $(POWERUP_SOURCE)
	sed -i -E 's/^module lovell_toe\b/module lovell_toe_inner/' $(POWERUP_SOURCE)/rtl/lovell_toe.sv
	cp $(POWERUP_CASE) $(POWERUP_SOURCE)/rtl/
	sed -E -e 's#$(ECO_SOURCE)/#$(POWERUP_SOURCE)/#g' \
	  -e 's#"($(POWERUP_SOURCE)/rtl)/lovell_toe.sv"#"\1/lovell_toe.sv", "\1/$(notdir $(POWERUP_CASE))"#' \
	  $(ECO_DESIGN) > $(POWERUP_BUILD)/design.json
	grep -q '$(notdir $(POWERUP_CASE))' $(POWERUP_BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) -D design_file=$(POWERUP_BUILD)/design.json --only bench --out $(POWERUP_OUT) \
	  > $(POWERUP_OUT).log 2>&1 || true
	scripts/check_erratum --label "the power-up case" --message "at E, where rst_n is in effect" \
	  $(POWERUP_OUT) $(BENCH_RUNS)

# The erratum as an own check: its figure is the number of runs that fail on the 1.0 RTL
# as they must.
own-erratum:
	@mkdir -p $(OWN)
	@status=0; $(MAKE) --no-print-directory eco-erratum > $(OWN)/erratum.log 2>&1 || status=$$?; \
	cat $(OWN)/erratum.log >&2; \
	if [ $$status -eq 0 ]; then echo "OWN erratum_on_1_0 $(words $(ERRATUM_FAILS)) $(words $(ERRATUM_FAILS)) PASS"; \
	else echo "OWN erratum_on_1_0 none $(words $(ERRATUM_FAILS)) FAIL"; exit 1; fi

# The power-up case as an own check: its figure is the number of runs that fail at E as
# they must
own-powerup-case:
	@mkdir -p $(OWN)
	@status=0; $(MAKE) --no-print-directory bench-powerup-case > $(OWN)/powerup_case.log 2>&1 || status=$$?; \
	cat $(OWN)/powerup_case.log >&2; \
	if [ $$status -eq 0 ]; then echo "OWN powerup_case $(words $(BENCH_RUNS)) $(words $(BENCH_RUNS)) PASS"; \
	else echo "OWN powerup_case none $(words $(BENCH_RUNS)) FAIL"; exit 1; fi

# The released pins of the 4:1 strip, from the DEF of a pins stage that placed them
PINS_4TO1_FROM ?=
pins-4to1:
	@test -s "$(PINS_4TO1_FROM)" || { echo "pins-4to1: give PINS_4TO1_FROM, a pins stage's DEF"; exit 1; }
	{ echo "# Signal pins of the 4:1 strip (die 326.214 by 83.430 um), which the 900 MHz level and the"; \
	  echo "# 1 GHz grade keep shape for shape, as every release since 1.0 has. Written by make"; \
	  echo "# pins-4to1 from the pins stage's DEF (build/flow/2_2_pins.def) of a build of commit"; \
	  echo "# 7941a70, which placed them by zone. Do not edit."; \
	  sed -n '/^PINS /,/^END PINS/p' $(PINS_4TO1_FROM); } > flow/pins_4to1.def

# The README's picture of the 900 MHz layout, committed from this target
picture: $(FINAL).def
	klayout -zz -r flow/picture.py -rd kit=$(KIT) -rd def=$(FINAL).def -rd out=doc/layout.png

# ---------------------------------------------------------------------------
# The 1 GHz speed grade: the delivered function (the 1.0 sources with the patches in eco/
# and any of the grade's own, applied after them to a copy) implemented from synthesis at
# clk 1.0 ns, on the 900 MHz level's die, pins and macro placement. The stage rules above
# run for it in a make of their own, with the grade's build folder, constraints and layout
# settings, so that the 900 MHz level's stages and databases are left as they are.

GRADE_NAME := 1ghz
GRADE_BUILD := $(BUILD)/$(GRADE_NAME)
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_PERIOD_NS := 1.0
GRADE_CONSTRAINTS := constraints/$(GRADE_NAME)
GRADE_SETTINGS := flow/grade_$(GRADE_NAME).tcl
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_FINAL := $(GRADE_FLOW)/6_final
GRADE_NETLIST := $(GRADE_FLOW)/synth/$(DESIGN_NAME).v
# 1.0's pins stage, whose signal pins every later level keeps; the grade copies them
GRADE_PINS_FROM := $(FLOW)/2_2_pins.def

GRADE_MAKE = $(MAKE) --no-print-directory FLOW=$(GRADE_FLOW) STAMPS=$(GRADE_BUILD)/stamps \
  CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) LEVEL_SETTINGS=$(GRADE_SETTINGS) SYNTH_SOURCE_ROOT=$(GRADE_SOURCE) \
  LEVEL_PINS_FROM=$(GRADE_PINS_FROM)

$(STAMPS)/grade_source.sha: $(ECO_PATCHES) $(GRADE_PATCHES) scripts/grade_design.py $(shell find $(ECO_COPIED) -type f) FORCE
	$(stamp)

# The copy's design file names the copy and gives clk the grade's period and target
$(GRADE_DESIGN): $(STAMPS)/grade_source.sha
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_COPIED) $(GRADE_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch; done
	python3 scripts/grade_design.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) clk $(GRADE_PERIOD_NS) \
	  $(GRADE_CONSTRAINTS)/func.sdc $@

grade-source: $(GRADE_DESIGN)

GRADE_STAGES := synth floorplan place cts grt route final gds ci-place equiv ci-floorplan
.PHONY: grade grade-source $(addprefix grade-,$(GRADE_STAGES)) grade-index-bounds grade-early \
  handoff-grade-lef grade-paths picture-grade
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_DESIGN) $(GRADE_PINS_FROM)
	$(GRADE_MAKE) $*

$(GRADE_PINS_FROM): $(FLOW)/2_2_pins.odb ;

grade: grade-gds
	$(GRADE_MAKE) $(GRADE_FINAL).v

# The grade's sign-off: its configuration names its own build folder
GRADE_CONFIG := signoff/$(DESIGN_NAME)_$(GRADE_NAME).toml

# Early sign-off on the grade's CI flow
grade-early: $(GRADE_DESIGN) $(GRADE_PINS_FROM)
	$(GRADE_MAKE) early SIGNOFF_CONFIG=$(GRADE_CONFIG) EARLY_OUT=$(EARLY_OUT)
GRADE_SIGNOFF_FULL := $(BUILD)/signoff_$(GRADE_NAME)
GRADE_SIGNOFF_OWN := $(BUILD)/own_$(GRADE_NAME)

# The index bound checkers on every run of the grade's bench, at the grade's period
grade-index-bounds: $(GRADE_DESIGN)
	$(OWN_ENV) scripts/index_bounds $(GRADE_DESIGN) $(GRADE_SOURCE)/tb/index_checks.sv

# The picture of the grade's layout
picture-grade:
	klayout -zz -r flow/picture.py -rd kit=$(KIT) -rd def=$(GRADE_FINAL).def -rd out=doc/layout_1ghz.png

# The grade's worst paths with its own sign-off run's parasitics
grade-paths:
	$(MAKE) --no-print-directory paths PATHS=$(BUILD)/paths_$(GRADE_NAME) PATHS_FINAL=$(GRADE_FINAL) \
	  PATHS_PARASITICS=$(GRADE_SIGNOFF_FULL)/parasitics PATHS_CONSTRAINTS=$(GRADE_CONSTRAINTS)

# The grade's hand-off views, written as those of the 900 MHz level with the grade's
# constraints and layout settings
GRADE_HANDOFF := $(BUILD)/handoff_$(GRADE_NAME)
GRADE_HANDOFF_SPEF ?= $(GRADE_SIGNOFF_FULL)/parasitics/SS.spef
GRADE_HANDOFF_CHECK_DIR ?= $(GRADE_HANDOFF)

$(GRADE_HANDOFF_SPEF):
	@echo "handoff: $@ is missing; the views take the parasitics of a whole sign-off run (make signoff)"
	@exit 1

$(STAMPS)/grade_handoff.sha: $(GRADE_FINAL).odb $(GRADE_FINAL).def $(GRADE_FINAL).gds $(GRADE_FINAL).v \
    $(GRADE_HANDOFF_SPEF) flow/handoff.tcl flow/setup.tcl $(GRADE_SETTINGS) $(GRADE_CONSTRAINTS)/func.sdc \
    $(GRADE_CONSTRAINTS)/shift.sdc FORCE
	$(stamp)

$(GRADE_HANDOFF)/manifest.txt: HANDOFF = $(GRADE_HANDOFF)
$(GRADE_HANDOFF)/manifest.txt: HANDOFF_SPEF = $(GRADE_HANDOFF_SPEF)
$(GRADE_HANDOFF)/manifest.txt: HANDOFF_FINAL = $(GRADE_FINAL)
$(GRADE_HANDOFF)/manifest.txt: HANDOFF_RESULTS = $(GRADE_FLOW)
$(GRADE_HANDOFF)/manifest.txt: HANDOFF_LOGS = $(GRADE_FLOW)/logs
$(GRADE_HANDOFF)/manifest.txt: HANDOFF_SIGNOFF_LOG = $(GRADE_SIGNOFF_FULL).log
$(GRADE_HANDOFF)/manifest.txt: CONSTRAINTS_DIR = $(GRADE_CONSTRAINTS)
$(GRADE_HANDOFF)/manifest.txt: LEVEL_SETTINGS = $(GRADE_SETTINGS)
$(GRADE_HANDOFF)/manifest.txt: LEVEL_PINS_FROM = $(GRADE_PINS_FROM)
$(GRADE_HANDOFF)/manifest.txt: $(STAMPS)/grade_handoff.sha
	$(handoff_recipe)

handoff: $(GRADE_HANDOFF)/manifest.txt

# The grade is a drop-in for the 900 MHz level: its LEF abstract keeps that level's size,
# pins and pin shapes
handoff-grade-lef:
	scripts/lef_abstract_compare $(HANDOFF_CHECK_DIR)/$(DESIGN_NAME).lef $(GRADE_HANDOFF_CHECK_DIR)/$(DESIGN_NAME).lef

# ---------------------------------------------------------------------------
# The 2:1 derivative: the delivered function (the copy of the sources with eco/*.patch)
# implemented from synthesis at clk 1.111 ns, on a 2:1 core of the same area with a floorplan
# and pins of its own. The stage rules above run for it in a make of their own, with its
# build folder, layout settings and outline scripts.

DERIV_NAME := 2to1
DERIV_BUILD := $(BUILD)/$(DERIV_NAME)
DERIV_SETTINGS := flow/level_$(DERIV_NAME).tcl
DERIV_FLOW := $(DERIV_BUILD)/flow
DERIV_FINAL := $(DERIV_FLOW)/6_final
DERIV_NETLIST := $(DERIV_FLOW)/synth/$(DESIGN_NAME).v
# 1.0's pins, whose bit order within each link the derivative keeps
DERIV_PINS_FROM := $(FLOW)/2_2_pins.def

DERIV_MAKE = $(MAKE) --no-print-directory FLOW=$(DERIV_FLOW) STAMPS=$(DERIV_BUILD)/stamps \
  LEVEL_SETTINGS=$(DERIV_SETTINGS) SYNTH_SOURCE_ROOT=$(ECO_SOURCE) LEVEL_PINS_FROM=$(DERIV_PINS_FROM) \
  FLOORPLAN_SCRIPT=flow/floorplan_$(DERIV_NAME).tcl PINS_SCRIPT=flow/pins_$(DERIV_NAME).tcl \
  OWN_FLOORPLAN_ENV="$(DERIV_FLOORPLAN_ENV)"

DERIV_STAGES := synth floorplan place cts grt route final gds ci-place equiv ci-floorplan
.PHONY: $(DERIV_NAME) $(addprefix $(DERIV_NAME)-,$(DERIV_STAGES))
$(addprefix $(DERIV_NAME)-,$(DERIV_STAGES)): $(DERIV_NAME)-%: $(ECO_DESIGN) $(DERIV_PINS_FROM)
	$(DERIV_MAKE) $*

$(DERIV_NAME): $(DERIV_NAME)-gds
	$(DERIV_MAKE) $(DERIV_FINAL).v

# The floorplan check on this outline: 2:1, every halo inside the core, pins only on free
# spans and each port's register within 20 um of its pin
DERIV_FLOORPLAN_ENV := FLOORPLAN_ASPECT=2.0 FLOORPLAN_HALOS=1 FLOORPLAN_FREE_SPANS=1 FLOORPLAN_PORT_DISTANCE_UM=20

DERIV_CONFIG := signoff/$(DESIGN_NAME)_$(DERIV_NAME).toml
DERIV_SIGNOFF_FULL := $(BUILD)/signoff_$(DERIV_NAME)
DERIV_SIGNOFF_OWN := $(BUILD)/own_$(DERIV_NAME)

# Early sign-off on the derivative's CI flow
.PHONY: $(DERIV_NAME)-early own-zone-density-$(DERIV_NAME) picture-$(DERIV_NAME) $(DERIV_NAME)-paths handoff-$(DERIV_NAME)-lef
$(DERIV_NAME)-early: $(ECO_DESIGN) $(DERIV_PINS_FROM)
	$(DERIV_MAKE) early SIGNOFF_CONFIG=$(DERIV_CONFIG) EARLY_OUT=$(EARLY_OUT)

# Density by zone of the first placement, the slot file's zone held to 60%
own-zone-density-$(DERIV_NAME): $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/zone_density $(DERIV_FLOW)/zones.txt $(DERIV_FLOW)/3_2_global.def

# The picture of the derivative's layout
picture-$(DERIV_NAME):
	klayout -zz -r flow/picture.py -rd kit=$(KIT) -rd def=$(DERIV_FINAL).def -rd out=doc/layout_$(DERIV_NAME).png \
	  -rd size=1000x520

# The derivative's worst paths with its own sign-off run's parasitics
$(DERIV_NAME)-paths:
	$(MAKE) --no-print-directory paths PATHS=$(BUILD)/paths_$(DERIV_NAME) PATHS_FINAL=$(DERIV_FINAL) \
	  PATHS_PARASITICS=$(DERIV_SIGNOFF_FULL)/parasitics

# The derivative's hand-off views, written as those of the 900 MHz level with its own
# layout settings
DERIV_HANDOFF := $(BUILD)/handoff_$(DERIV_NAME)
DERIV_HANDOFF_SPEF ?= $(DERIV_SIGNOFF_FULL)/parasitics/SS.spef
DERIV_HANDOFF_CHECK_DIR ?= $(DERIV_HANDOFF)

$(DERIV_HANDOFF_SPEF):
	@echo "handoff: $@ is missing; the views take the parasitics of a whole sign-off run (make signoff)"
	@exit 1

$(STAMPS)/deriv_handoff.sha: $(DERIV_FINAL).odb $(DERIV_FINAL).def $(DERIV_FINAL).gds $(DERIV_FINAL).v \
    $(DERIV_HANDOFF_SPEF) flow/handoff.tcl flow/setup.tcl $(DERIV_SETTINGS) constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)

$(DERIV_HANDOFF)/manifest.txt: HANDOFF = $(DERIV_HANDOFF)
$(DERIV_HANDOFF)/manifest.txt: HANDOFF_SPEF = $(DERIV_HANDOFF_SPEF)
$(DERIV_HANDOFF)/manifest.txt: HANDOFF_FINAL = $(DERIV_FINAL)
$(DERIV_HANDOFF)/manifest.txt: HANDOFF_RESULTS = $(DERIV_FLOW)
$(DERIV_HANDOFF)/manifest.txt: HANDOFF_LOGS = $(DERIV_FLOW)/logs
$(DERIV_HANDOFF)/manifest.txt: HANDOFF_SIGNOFF_LOG = $(DERIV_SIGNOFF_FULL).log
$(DERIV_HANDOFF)/manifest.txt: LEVEL_SETTINGS = $(DERIV_SETTINGS)
$(DERIV_HANDOFF)/manifest.txt: LEVEL_PINS_FROM = $(DERIV_PINS_FROM)
$(DERIV_HANDOFF)/manifest.txt: $(STAMPS)/deriv_handoff.sha
	$(handoff_recipe)

handoff: $(DERIV_HANDOFF)/manifest.txt

# The derivative's own checks on their failing cases: a results pin moved over the tags,
# a macro's halo out of the core and two halos overlapping, and the slot file's zone held
# below its density. Each check must fail on its case. The LEF check's case runs with the
# hand-off's read-back, which has the LEF.
DERIV_CASES := $(DERIV_BUILD)/cases
DERIV_CASE_FLOORPLAN = FLOORPLAN_DEF=$(DERIV_FLOW)/2_1_floorplan.def ROUTE_SCRIPT=flow/route.tcl OWN_PENDING=/dev/null \
  $(DERIV_FLOORPLAN_ENV) $(OWN_ENV) $(PNR_RUN) scripts/check_floorplan.tcl
.PHONY: $(DERIV_NAME)-cases own-$(DERIV_NAME)-cases
$(DERIV_NAME)-cases: $(KIT)/mem/masters.txt
	@mkdir -p $(DERIV_CASES)
	@for case in pin_moved halo_edge halo_overlap; do \
	  sed -f tests/cases/floorplan_2to1_$$case.sed $(DERIV_FLOW)/3_4_placed.def > $(DERIV_CASES)/$$case.def; \
	  if cmp -s $(DERIV_FLOW)/3_4_placed.def $(DERIV_CASES)/$$case.def; then echo "$$case: the case moves nothing"; exit 1; fi; \
	  status=0; PLACED_DEF=$(DERIV_CASES)/$$case.def $(DERIV_CASE_FLOORPLAN) > $(DERIV_CASES)/$$case.log 2>&1 || status=$$?; \
	  grep '^OWN floorplan_\(halos\|pin_spans\|port_distance\) ' $(DERIV_CASES)/$$case.log >&2; \
	  if [ $$status -ne 1 ]; then echo "$$case: the floorplan check gave status $$status, not 1"; exit 1; fi; \
	done
	grep -q '^OWN floorplan_pin_spans 1 0 FAIL$$' $(DERIV_CASES)/pin_moved.log
	grep -q '^check_floorplan: miss res_data\[0\] stands [0-9.]* um from its register' $(DERIV_CASES)/pin_moved.log
	grep -q '^OWN floorplan_halos 1 0 FAIL$$' $(DERIV_CASES)/halo_edge.log
	grep -q '^OWN floorplan_halos 1 0 FAIL$$' $(DERIV_CASES)/halo_overlap.log
	@status=0; $(OWN_ENV) OWN_BUILD=$(DERIV_CASES) scripts/zone_density tests/cases/zone_density_slot_file_low.txt \
	  $(DERIV_FLOW)/3_2_global.def >&2 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "zone_density: status $$status on its case, not 1"; exit 1; fi
	@echo "$(DERIV_NAME)-cases: every check failed on its case"

# The same as one of the derivative's own checks: its figure is the number of cases that
# failed as they must
own-$(DERIV_NAME)-cases:
	@mkdir -p $(OWN)
	@status=0; $(MAKE) --no-print-directory $(DERIV_NAME)-cases > $(OWN)/cases.log 2>&1 || status=$$?; \
	cat $(OWN)/cases.log >&2; \
	if [ $$status -eq 0 ]; then echo "OWN floorplan_cases_$(DERIV_NAME) 4 4 PASS"; \
	else echo "OWN floorplan_cases_$(DERIV_NAME) none 4 FAIL"; exit 1; fi

# The derivative's LEF abstract: its outline, and every pin on its edge and layer
DERIV_DIE_UM := 231.660 116.910
handoff-$(DERIV_NAME)-lef:
	scripts/lef_pins $(DERIV_HANDOFF_CHECK_DIR)/$(DESIGN_NAME).lef $(DERIV_DIE_UM)
	@mkdir -p $(DERIV_CASES)
	sed -f tests/cases/lef_pins_off_edge.sed $(DERIV_HANDOFF_CHECK_DIR)/$(DESIGN_NAME).lef > $(DERIV_CASES)/off_edge.lef
	@status=0; OWN_BUILD=$(DERIV_CASES) scripts/lef_pins $(DERIV_CASES)/off_edge.lef $(DERIV_DIE_UM) >&2 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lef_pins: status $$status on its case, not 1"; exit 1; fi
	@echo "handoff-$(DERIV_NAME)-lef: the check passes on the LEF and fails on its case"

# ---------------------------------------------------------------------------
# Sign-off: every level rebuilt to GDS, the whole sign-off run, then the project's own
# checks on the final layout with sign-off's extracted parasitics. The run's failure is
# judged only after the own checks, so that the summary holds both.

SIGNOFF_FULL := $(BUILD)/signoff_full
SIGNOFF_OWN := $(BUILD)/own_final
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt

# --record here writes runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# One level: the sign-off run, then the own checks on its final layout with the run's
# parasitics. $(1) configuration, $(2) out folder, $(3) own checks' folder, $(4) final
# database without suffix, $(5) synthesized netlist, $(6) own checks of the level alone,
# $(7) the level's layout folder where its floorplan is its own (1.0's by default), $(8) make
# variables of the level's own checks
define signoff_level
	signoff run $(1) $(SIGNOFF_FLAGS) --out $(2) 2>&1 | tee $(2).log || true
	$(MAKE) --no-print-directory own-checks OWN=$(3) OWN_CHECKS="$(OWN_CHECKS) $(6)" $(8) \
	  OWN_NETLIST=$(4).v OWN_DATABASE=$(4).odb OWN_CLOCK_DATABASE=$(4).odb \
	  OWN_PARASITICS=$(2)/parasitics OWN_FLOORPLAN=$(or $(7),$(FLOW))/2_1_floorplan.odb \
	  OWN_FLOORPLAN_DEF=$(or $(7),$(FLOW))/2_1_floorplan.def \
	  OWN_PLACED_DEF=$(4).def OWN_WITHDRAWN="$(5) $(4).v $(4).def $(4).gds" || true
endef

# Each level's verdict and own checks, the 900 MHz level first
define signoff_summary
	{ echo "LEVEL $(DESIGN_NAME)"; \
	  grep '^SIGNOFF ' $(SIGNOFF_FULL).log | tail -1 || echo "SIGNOFF none: the run gave no verdict"; \
	  cat $(SIGNOFF_OWN)/results.txt 2>/dev/null || echo "OWN own-checks none - FAIL"; \
	  echo "LEVEL $(DESIGN_NAME)_$(GRADE_NAME)"; \
	  grep '^SIGNOFF ' $(GRADE_SIGNOFF_FULL).log | tail -1 || echo "SIGNOFF none: the run gave no verdict"; \
	  cat $(GRADE_SIGNOFF_OWN)/results.txt 2>/dev/null || echo "OWN own-checks none - FAIL"; \
	  echo "LEVEL $(DESIGN_NAME)_$(DERIV_NAME)"; \
	  grep '^SIGNOFF ' $(DERIV_SIGNOFF_FULL).log | tail -1 || echo "SIGNOFF none: the run gave no verdict"; \
	  cat $(DERIV_SIGNOFF_OWN)/results.txt 2>/dev/null || echo "OWN own-checks none - FAIL"; } > $(SIGNOFF_SUMMARY)
endef

signoff: $(FINAL).gds $(FINAL).v $(NETLIST) grade $(DERIV_NAME)
	$(call signoff_level,$(SIGNOFF_CONFIG) $(SIGNOFF_VARS),$(SIGNOFF_FULL),$(SIGNOFF_OWN),$(FINAL),$(NETLIST),eco-index-bounds own-erratum own-powerup-case own-ndr-spacing $(GATE_STARTS_MAIN))
	$(call signoff_level,$(GRADE_CONFIG),$(GRADE_SIGNOFF_FULL),$(GRADE_SIGNOFF_OWN),$(GRADE_FINAL),$(GRADE_NETLIST),grade-index-bounds own-ndr-spacing $(GATE_STARTS_GRADE) gate-starts-case,$(GRADE_FLOW))
	$(call signoff_level,$(DERIV_CONFIG),$(DERIV_SIGNOFF_FULL),$(DERIV_SIGNOFF_OWN),$(DERIV_FINAL),$(DERIV_NETLIST),eco-index-bounds own-ndr-spacing own-zone-density-$(DERIV_NAME) own-$(DERIV_NAME)-cases $(GATE_STARTS_DERIV),$(DERIV_FLOW),OWN_FLOORPLAN_ENV="$(DERIV_FLOORPLAN_ENV)")
	$(signoff_summary)
	@cat $(SIGNOFF_SUMMARY)
	@test $$(grep -c '^SIGNOFF PASS ' $(SIGNOFF_SUMMARY)) -eq 3
	@! grep -q ' FAIL$$' $(SIGNOFF_SUMMARY)

# ---------------------------------------------------------------------------
# Project checks

include scripts/own_checks.mk

checks: $(FLOW)/3_4_placed.odb
	scripts/check_withdrawn $(NETLIST) $(FLOW)/3_4_placed.v $(FLOW)/3_4_placed.def
	FLOORPLAN_DEF=$(FLOW)/2_1_floorplan.def PLACED_DEF=$(FLOW)/3_4_placed.def ROUTE_SCRIPT=flow/route.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(FLOW) $(HANDOFF)
