# Own sign-off checks, for the top-level Makefile after tools/tools.mk

OWN := $(BUILD)/own
OWN_MODELS := $(OWN)/cells/cells.f

# Inputs by stage; the final layout's files take their place once they exist. They are
# no prerequisites, so a missing one fails its check instead of starting the flow.
OWN_FLOORPLAN ?= $(FLOW)/2_1_floorplan.odb
OWN_NETLIST ?= $(FLOW)/3_4_placed.v
OWN_DATABASE ?= $(FLOW)/3_4_placed.odb
OWN_CLOCK_DATABASE ?= $(FLOW)/4_1_cts.odb
OWN_SPEF ?=

OWN_ENV = SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" PLATFORM_DIR=$(KIT) OWN_BUILD=$(OWN)
OWN_CHECKS := own-reset-netlist own-scan-shift own-clock-skew own-slvt-share own-utilization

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
	$(OWN_ENV) scripts/clock_skew $(OWN_CLOCK_DATABASE) $(OWN_SPEF)

own-slvt-share: $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/slvt_share $(OWN_DATABASE)

own-utilization: $(KIT)/mem/masters.txt
	$(OWN_ENV) scripts/utilization $(OWN_FLOORPLAN)

# Every check runs, and the results are collected before any miss fails the target.
own-checks:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/results.txt
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check | grep '^OWN ' >> $(OWN)/results.txt || true; \
	done
	@cat $(OWN)/results.txt
	@test $$(grep -c '^OWN .* PASS$$' $(OWN)/results.txt) -eq $(words $(OWN_CHECKS))
