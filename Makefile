BUILD     ?= build/firetail_rge
LANE_HYPS ?=
THREADS   ?= 8
SIGNOFF   := signoff/firetail_rge.toml

export BUILD LANE_HYPS THREADS

.PHONY: all test ci cases model-test bench place early floorplan-check reset-phase signoff record clean

all: place

# content stamps: a stage runs again when the content of its inputs changes, not their dates
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(INPUTS_$*) | cmp -s - $@ || sha1sum $(INPUTS_$*) > $@

FORCE:

include $(wildcard flow/*.mk)

# test vectors from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF) --only design,bench

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/4_place.odb

floorplan-check: $(BUILD)/4_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

# register resets against both clocks on the final netlist, with slow-corner delays
reset-phase: $(BUILD)/8_final.odb
	bash scripts/reset_phase.sh

# the checks that run on every landing
test:
	bash scripts/ci_checks.sh

signoff:
	bash scripts/signoff_all.sh

# the figures that release runs are held to, rewritten from the built design
record:
	signoff run $(SIGNOFF) --record

clean:
	rm -rf $(BUILD)
