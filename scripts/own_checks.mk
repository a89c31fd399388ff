# Own sign-off checks, for the top-level Makefile after tools/tools.mk

OWN := $(BUILD)/own
OWN_MODELS := $(OWN)/cells/cells.f
OWN_PENDING := signoff/pending

# Inputs by stage; the final layout's files take their place once they exist. They are
# no prerequisites, so a missing one fails its check instead of starting the flow.
OWN_FLOORPLAN ?= $(FLOW)/2_1_floorplan.odb
OWN_NETLIST ?= $(FLOW)/3_4_placed.v
OWN_DATABASE ?= $(FLOW)/3_4_placed.odb
OWN_CLOCK_DATABASE ?= $(FLOW)/4_1_cts.odb
OWN_PARASITICS ?=
OWN_FLOORPLAN_DEF ?= $(FLOW)/2_1_floorplan.def
OWN_PLACED_DEF ?= $(FLOW)/3_4_placed.def
OWN_WITHDRAWN ?= $(NETLIST) $(OWN_NETLIST) $(OWN_PLACED_DEF)
# Settings of the floorplan check for a level on another outline
OWN_FLOORPLAN_ENV ?=

OWN_ENV = SIM_RUN="$(SIM_RUN)" SIM_VERILATE="$(SIM_VERILATE)" PNR_RUN="$(PNR_RUN)" PLATFORM_DIR=$(KIT) OWN_BUILD=$(OWN)
OWN_CHECKS := own-reset-netlist own-scan-shift own-clock-skew own-slvt-share own-utilization \
  own-withdrawn own-floorplan

.PHONY: own-checks own-reset-rtl $(OWN_CHECKS)

$(OWN_MODELS): scripts/cell_models
	scripts/cell_models $(OWN)/cells

own-reset-rtl: $(RTL_FILE_LIST) $(RTL_FILES)
	$(OWN_ENV) scripts/reset_xprop $(RTL_FILE_LIST) sim/files.f sim/cells.f

own-reset-netlist: $(OWN_MODELS)
	$(OWN_ENV) scripts/reset_xprop $(OWN_NETLIST) $(OWN_MODELS)

own-scan-shift: $(OWN_MODELS) $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/scan_shift $(OWN_NETLIST) $(OWN_MODELS)

own-clock-skew: $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/clock_skew $(OWN_CLOCK_DATABASE) $(OWN_PARASITICS)

own-slvt-share: $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/slvt_share $(OWN_DATABASE)

own-utilization: $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/utilization $(OWN_FLOORPLAN)

# The withdrawn-memory search prints no figure of its own, so its count is taken from
# the message.
own-withdrawn:
	@mkdir -p $(OWN)
	@status=0; scripts/check_withdrawn $(OWN_WITHDRAWN) 2> $(OWN)/withdrawn.log || status=$$?; \
	cat $(OWN)/withdrawn.log >&2; \
	count=$$(sed -n 's/^check_withdrawn: \([0-9]*\) references.*/\1/p' $(OWN)/withdrawn.log); \
	if [ $$status -eq 0 ]; then echo "OWN withdrawn 0 0 PASS"; \
	elif [ $$status -eq 1 ] && [ -n "$$count" ]; then echo "OWN withdrawn $$count 0 FAIL"; exit 1; \
	else echo "OWN withdrawn none 0 FAIL"; exit 2; fi

own-floorplan: $(KIT)/mem/masters.txt
	@mkdir -p $(OWN)
	FLOORPLAN_DEF=$(OWN_FLOORPLAN_DEF) PLACED_DEF=$(OWN_PLACED_DEF) ROUTE_SCRIPT=flow/route.tcl \
	  OWN_PENDING=$(OWN_PENDING) $(OWN_FLOORPLAN_ENV) $(OWN_ENV) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(OWN)/floorplan.log

# Results
# Every check runs, and the results are collected before any miss fails the target. A
# check that prints no result line failed to run. A miss whose key stands in the pending
# list is open, unless the check could not measure it, and a listed key that passes
# fails, because its row must be removed.
own-checks:
	@mkdir -p $(OWN); rm -f $(OWN)/measured.txt $(OWN)/results.txt; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(OWN)/$$check.out || true; \
	  if grep -q '^OWN ' $(OWN)/$$check.out; then grep '^OWN ' $(OWN)/$$check.out >> $(OWN)/measured.txt; \
	  else echo "OWN $$check none - FAIL" >> $(OWN)/measured.txt; fi; \
	done
	@listed=$$(awk '$$1 !~ /^#/ && $$1 !~ /:/ { print $$1 }' $(OWN_PENDING) 2>/dev/null || true); \
	while read -r tag key figure limit status; do \
	  if grep -qxF -e "$$key" <<< "$$listed"; then \
	    if [ "$$status" = FAIL ] && [ "$$figure" != none ]; then status=OPEN; fi; \
	    if [ "$$status" = PASS ]; then status=FAIL; echo "own-checks: nothing fails under the pending row $$key: remove the row" >&2; fi; \
	  fi; \
	  echo "$$tag $$key $$figure $$limit $$status"; \
	done < $(OWN)/measured.txt > $(OWN)/results.txt
	@cat $(OWN)/results.txt
	@! grep -q ' FAIL$$' $(OWN)/results.txt

# ---------------------------------------------------------------------------
# The bench from many random register starts on each level's synthesized and final
# netlists, where the sign-off's gate runs take three. The netlists are no
# prerequisites, so a missing one fails its check instead of starting the flow.

GATE_STARTS := $(BUILD)/gate_starts
GATE_STARTS_COUNT ?= 12
GATE_STARTS_TESTS ?= latency,reset_core
GATE_STARTS_CASE := tests/cases/powerup_beat_at_entry.v

# Period of a design file's first clock, read when the recipe runs
first_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# $(1) netlist, $(2) design file, $(3) out folder under $(GATE_STARTS)
gate_starts = $(OWN_ENV) THREADS=$(THREADS) scripts/gate_starts $(2) $(1) $(OWN_MODELS) "$(call first_period,$(2))" \
  $(GATE_STARTS_COUNT) $(GATE_STARTS_TESTS) $(GATE_STARTS)/$(3)

# One level: $(1) its name, $(2) design file, $(3) synthesized netlist, $(4) final netlist.
# The final netlist runs even where the synthesized one fails.
define gate_starts_level
	@status=0; \
	$(call gate_starts,$(3),$(2),$(1)_synth) || status=1; \
	$(call gate_starts,$(4),$(2),$(1)_final) || status=1; \
	exit $$status
endef

# Each level's check, to be named among that level's own checks
GATE_STARTS_MAIN := own-gate-starts-$(DESIGN_NAME)
GATE_STARTS_GRADE := own-gate-starts-$(GRADE_NAME)
GATE_STARTS_DERIV := own-gate-starts-$(DERIV_NAME)
GATE_STARTS_CHECKS := $(GATE_STARTS_MAIN) $(GATE_STARTS_GRADE) $(GATE_STARTS_DERIV)

.PHONY: gate-starts gate-starts-case $(GATE_STARTS_CHECKS)

$(GATE_STARTS_MAIN): $(OWN_MODELS) $(ECO_DESIGN)
	$(call gate_starts_level,$(DESIGN_NAME),$(ECO_DESIGN),$(NETLIST),$(FINAL).v)

$(GATE_STARTS_GRADE): $(OWN_MODELS) $(GRADE_DESIGN)
	$(call gate_starts_level,$(GRADE_NAME),$(GRADE_DESIGN),$(GRADE_NETLIST),$(GRADE_FINAL).v)

$(GATE_STARTS_DERIV): $(OWN_MODELS) $(ECO_DESIGN)
	$(call gate_starts_level,$(DERIV_NAME),$(ECO_DESIGN),$(DERIV_NETLIST),$(DERIV_FINAL).v)

# All six netlists, each level run whatever the one before gave
gate-starts: $(OWN_MODELS) $(ECO_DESIGN) $(GRADE_DESIGN)
	@mkdir -p $(GATE_STARTS)
	@began=$$(date +%s); \
	for check in $(GATE_STARTS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || true; \
	done 2>&1 | tee $(GATE_STARTS)/gate_starts.log; \
	grep '^OWN ' $(GATE_STARTS)/gate_starts.log > $(GATE_STARTS)/results.txt || true; \
	passed=$$(grep -c ' PASS$$' $(GATE_STARTS)/results.txt || true); \
	echo "gate-starts: $$passed of $(words $(GATE_STARTS_CHECKS) $(GATE_STARTS_CHECKS)) netlists passed in $$(( $$(date +%s) - began )) s"; \
	test "$$passed" -eq $(words $(GATE_STARTS_CHECKS) $(GATE_STARTS_CHECKS))

# The case wraps a copy of the grade's synthesized netlist, renamed, in a top that
# drives res_valid high at E and the edge after it. The check must fail there with a
# measured count, so that a check which has gone blind is seen.
GATE_STARTS_CASE_OUT := $(GATE_STARTS)/case_$(basename $(notdir $(GATE_STARTS_CASE)))

gate-starts-case: $(OWN_MODELS) $(GRADE_DESIGN)
	@mkdir -p $(GATE_STARTS_CASE_OUT)
	@test "$$(grep -cE '^module $(DESIGN_NAME)[ (]' $(GRADE_NETLIST))" = 1
	sed -E 's/^module $(DESIGN_NAME)([ (])/module $(DESIGN_NAME)_inner\1/' $(GRADE_NETLIST) > $(GATE_STARTS_CASE_OUT).v
	cat $(GATE_STARTS_CASE) >> $(GATE_STARTS_CASE_OUT).v
	@status=0; \
	$(call gate_starts,$(GATE_STARTS_CASE_OUT).v,$(GRADE_DESIGN),$(notdir $(GATE_STARTS_CASE_OUT))) \
	  > $(GATE_STARTS_CASE_OUT).log || status=$$?; \
	cat $(GATE_STARTS_CASE_OUT).log >&2; \
	read -r passed total <<< "$$(sed -n 's/^OWN gate_starts_[a-z0-9_]* \([0-9][0-9]*\) \([0-9][0-9]*\) [A-Z]*$$/\1 \2/p' \
	  $(GATE_STARTS_CASE_OUT).log)"; \
	if [ -z "$$total" ] || [ $$status -gt 1 ]; then echo "OWN gate_starts_case none 1 FAIL"; exit 1; \
	elif [ $$status -eq 1 ]; then echo "OWN gate_starts_case $$(( total - passed )) 1 PASS"; \
	else echo "OWN gate_starts_case 0 1 FAIL"; exit 1; fi
