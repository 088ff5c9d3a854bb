REPORTS := $(BUILD)/reports/release
ACTIVITY := $(BUILD)/workload_activity/workload.saif
REPORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: reports

REPORT_FILES := $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/power_func_$(corner).rpt \
  $(foreach kind,timing clock electrical,$(REPORTS)/$(kind)_func_$(corner).rpt $(REPORTS)/$(kind)_shift_$(corner).rpt))

reports: $(REPORT_FILES)

# activity of the workload on the final netlist
$(ACTIVITY): $(BUILD)/8_final.odb scripts/workload_activity.sh tb/firetail_rge_tb.sv tb/cells/sg13g2_slgcp_1.v \
  tests/cases/workload.hex
	@mkdir -p $(BUILD)/logs
	@echo "workload activity: log in $(BUILD)/logs/workload_activity.log"
	@BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/workload_activity.sh > $(BUILD)/logs/workload_activity.log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/workload_activity.log; exit 1)
	@grep -E "^(FIGURE|bench build|workload run)" $(BUILD)/logs/workload_activity.log

# one session per mode and corner, with its run time on the last line of its log
define report_session
	@mkdir -p $(REPORTS) $(BUILD)/logs
	@echo "reports, $(1) mode at $(2): log in $(BUILD)/logs/reports_$(1)_$(2).log"
	@BUILD=$(BUILD) THREADS=$(THREADS) MODE=$(1) CORNER=$(2) ACTIVITY=$(ACTIVITY) QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -f "reports, $(1) mode at $(2): %e s elapsed, %M kB peak" \
	  openroad -exit -no_init flow/reports.tcl > $(BUILD)/logs/reports_$(1)_$(2).log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/reports_$(1)_$(2).log; exit 1)
	@tail -n 1 $(BUILD)/logs/reports_$(1)_$(2).log
endef

$(REPORTS)/timing_func_%.rpt $(REPORTS)/clock_func_%.rpt $(REPORTS)/electrical_func_%.rpt \
  $(REPORTS)/power_func_%.rpt: $(BUILD)/8_final.odb constraints/firetail_rge.sdc flow/reports.tcl $(ACTIVITY)
	$(call report_session,func,$*)

$(REPORTS)/timing_shift_%.rpt $(REPORTS)/clock_shift_%.rpt $(REPORTS)/electrical_shift_%.rpt: \
  $(BUILD)/8_final.odb constraints/firetail_rge_shift.sdc flow/reports.tcl
	$(call report_session,shift,$*)
