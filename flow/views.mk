VIEWS          := $(BUILD)/views
VIEW_CORNERS   := slow_1p08V_125C fast_1p32V_m40C
SHIFT_SDC_FILE ?= constraints/firetail_rge_shift.sdc
PYTHON_EXE     ?= python3

# a wrong-corner trial of the read-back reads each corner's model from the other corner
MODEL_CORNER_slow_1p08V_125C := $(if $(WRONG_CORNER),fast_1p32V_m40C,slow_1p08V_125C)
MODEL_CORNER_fast_1p32V_m40C := $(if $(WRONG_CORNER),slow_1p08V_125C,fast_1p32V_m40C)
READBACK := $(VIEWS)/readback$(if $(WRONG_CORNER),_wrong_corner)

.PHONY: views views-check pin-table

# pattern rules would otherwise delete these as intermediate files
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/firetail_rge_$(corner).spef \
  $(VIEWS)/firetail_rge_func_$(corner).sdc $(VIEWS)/firetail_rge_input_slews_$(corner).sdc \
  $(VIEWS)/firetail_rge_shift_$(corner).sdc $(VIEWS)/firetail_rge_$(corner).lib)
.NOTINTERMEDIATE: $(VIEW_FILES)

views: $(VIEWS)/firetail_rge.v

views-check: $(READBACK).rst $(VIEWS)/layout_check.txt

# one stage for each corner and part, each in a session of its own
define run_view
	@mkdir -p $(BUILD)/logs $(VIEWS)
	@echo "$(1): log in $(BUILD)/logs/$(1).log"
	@$(PNR_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) VIEW=$(2) PART=$(3) /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" \
	  openroad -exit -no_init flow/views.tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/$(1).log; exit 1)
	@tail -n 1 $(BUILD)/logs/$(1).log
endef

$(VIEWS)/firetail_rge_%.spef $(VIEWS)/firetail_rge_func_%.sdc $(VIEWS)/firetail_rge_input_slews_%.sdc: \
  $(BUILD)/8_final.odb flow/views.tcl $(SDC_FILE)
	$(call run_view,9_views_$*_func,$*,func)

$(VIEWS)/firetail_rge_shift_%.sdc: $(VIEWS)/firetail_rge_%.spef flow/views.tcl $(SHIFT_SDC_FILE)
	$(call run_view,9_views_$*_shift,$*,shift)

$(VIEWS)/firetail_rge_%.lib: $(VIEWS)/firetail_rge_%.spef $(VIEWS)/firetail_rge_input_slews_%.sdc \
  flow/views.tcl $(SDC_FILE)
	$(call run_view,9_views_$*_model,$*,model)

# abstract, netlist and layout
$(VIEWS)/firetail_rge.v $(VIEWS)/firetail_rge.lef $(VIEWS)/firetail_rge.gds &: $(BUILD)/8_final.odb \
  $(BUILD)/8_final.gds flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/firetail_rge_$(corner).lib \
  $(VIEWS)/firetail_rge_shift_$(corner).sdc)
	$(call run_view,9_views_block,block,block)

# read-back
# each corner's flat timing and its model, each in a session of its own
READBACK_KINDS := flat resolved resolved_no_ocv model model_no_ocv shift_flat shift_resolved
readback_corner = $(word 1,$(subst ., ,$(1)))
readback_kind = $(word 2,$(subst ., ,$(1)))

# the resolved constraints are read by the plain timer, the rest by OpenROAD
$(READBACK)/%.tsv: $(VIEWS)/firetail_rge.lef $(VIEWS)/firetail_rge.v scripts/views_readback.tcl
	@mkdir -p $(READBACK)
	@$(PNR_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) CORNER=$(call readback_corner,$*) \
	  KIND=$(call readback_kind,$*) OUTPUT=$@.partial \
	  MODEL=$(VIEWS)/firetail_rge_$(MODEL_CORNER_$(call readback_corner,$*)).lib \
	  $(if $(filter %resolved,$(call readback_kind,$*)),sta -no_init -exit -threads $(THREADS),openroad -exit -no_init) \
	  scripts/views_readback.tcl > $(READBACK)/$*.log 2>&1 || (tail -n 30 $(READBACK)/$*.log; exit 1)
	@mv $@.partial $@
	@echo "read-back $*: done"

$(READBACK).rst: scripts/views_compare.py \
  $(foreach corner,$(VIEW_CORNERS),$(foreach kind,$(READBACK_KINDS),$(READBACK)/$(corner).$(kind).tsv))
	python3 scripts/views_compare.py --folder $(READBACK) --views $(VIEWS) --corners $(VIEW_CORNERS) \
	  $(if $(WRONG_CORNER),--label "each corner's model from the other corner") --output $@

# the stream against the database: every via and both memories' layouts
$(VIEWS)/layout_check.txt: $(VIEWS)/firetail_rge.gds $(BUILD)/8_final.def scripts/check_gds.py
	$(PYTHON_EXE) scripts/check_gds.py --gds $(VIEWS)/firetail_rge.gds --def $(BUILD)/8_final.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --top firetail_rge > $@.partial \
	  || (cat $@.partial; exit 1)
	@mv $@.partial $@
	@cat $@

# the pin table of the integration notes, committed
pin-table: $(VIEWS)/firetail_rge.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< > doc/integration_pins.rst
