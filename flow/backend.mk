BUILD    ?= build/firetail_rge
THREADS  ?= 8
SDC_FILE ?= constraints/firetail_rge.sdc

# worst setup and hold slack (ns) at global route below which detailed routing does not start;
# global route read 0.37 ns worse than the extracted route in run r10
ROUTE_SLACK_LIMIT ?= -0.5

BACKEND_ENV := BUILD=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_FILE) ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT) \
  QT_QPA_PLATFORM=offscreen
BACKEND_COMMON := flow/common.tcl $(SDC_FILE)

.PHONY: cts route final eco clock-report

cts: $(BUILD)/5_cts.odb $(BUILD)/reports/5_cts_clock.rpt
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb

# a stage's log keeps its run time on the last line
define run_backend_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): log in $(BUILD)/logs/$(1).log"
	@$(BACKEND_ENV) /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" \
	  openroad -exit -no_init flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/$(1).log; exit 1)
	@tail -n 1 $(BUILD)/logs/$(1).log
endef

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(call run_backend_stage,5_cts,cts)

# the report is kept only when the tree meets its limits, so routing waits for a good tree
$(BUILD)/reports/5_cts_clock.rpt: $(BUILD)/5_cts.odb scripts/clock_report.tcl
	@$(BACKEND_ENV) ODB=$< openroad -exit -no_init scripts/clock_report.tcl > $@.partial 2>&1 \
	  || (tail -n 20 $@.partial; exit 1)
	@grep -E "^(PASS|FAIL)" $@.partial
	@mv $@.partial $@

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb $(BUILD)/reports/5_cts_clock.rpt flow/groute.tcl $(BACKEND_COMMON)
	$(call run_backend_stage,6_groute,groute)

$(BUILD)/7_route.odb: $(BUILD)/6_groute.odb flow/droute.tcl $(BACKEND_COMMON)
	$(call run_backend_stage,7_route,droute)

# the ECO stage runs rounds of flow/eco.tcl (see flow/eco.sh); ECO_ROUNDS bounds them
ECO_ROUNDS ?= 3

$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb flow/eco.sh flow/eco.tcl $(BACKEND_COMMON)
	@mkdir -p $(BUILD)/logs
	@echo "7_eco: log in $(BUILD)/logs/7_eco.log"
	@$(BACKEND_ENV) ECO_ROUNDS=$(ECO_ROUNDS) /usr/bin/time -f "7_eco: %e s elapsed, %M kB peak" \
	  bash flow/eco.sh > $(BUILD)/logs/7_eco.log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/7_eco.log; exit 1)
	@grep -E "^ECO: " $(BUILD)/logs/7_eco.log
	@tail -n 1 $(BUILD)/logs/7_eco.log

$(BUILD)/8_final.odb $(BUILD)/8_final.def $(BUILD)/8_final.gds &: $(BUILD)/7_eco.odb flow/finish.tcl $(BACKEND_COMMON)
	$(call run_backend_stage,8_final,finish)

# the measure on any checkpoint: make clock-report ODB=build/firetail_rge/8_final.odb
clock-report:
	@$(BACKEND_ENV) ODB=$(or $(ODB),$(BUILD)/5_cts.odb) openroad -exit -no_init scripts/clock_report.tcl
