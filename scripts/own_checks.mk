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

OWN_ENV = SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" PLATFORM_DIR=$(KIT) OWN_BUILD=$(OWN)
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
	  OWN_PENDING=$(OWN_PENDING) $(OWN_ENV) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(OWN)/floorplan.log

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
