# ==========================================================================
# Makefile   Build, check and model targets of edgero_pme
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN      := edgero_pme
BUILD       := build/$(DESIGN)
RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS    := flow/config.tcl
COMMON      := flow/config.tcl flow/common.tcl
OPENROAD    := openroad -no_init -no_splash -exit

# Empty keeps the RTL's own value
WINDOW_ENTRIES ?=

.PHONY: all synth scan floorplan pdn place image early check-floorplan check-floorplan-fails model test clean FORCE

all: place

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "WINDOW_ENTRIES=$(WINDOW_ENTRIES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==========================================================================
# Stages
# ==========================================================================

$(BUILD)/synth/inputs.sha256: $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha256
	RTL_FILES="$(RTL)" WINDOW_ENTRIES="$(WINDOW_ENTRIES)" yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/cells.rpt

$(BUILD)/scan/inputs.sha256: $(BUILD)/synth/synth.v flow/scan.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha256
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $@ -nt $<

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/scan/scan.odb flow/floorplan.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb flow/place.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<
	@head -4 $(BUILD)/place/timing.rpt

synth:     $(BUILD)/synth/synth.v
scan:      $(BUILD)/scan/scan.odb
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn:       $(BUILD)/pdn/pdn.odb
place:     $(BUILD)/place/place.odb

image: $(BUILD)/place/place.odb
	klayout -b -r flow/image.py -rd def=$(BUILD)/place/place.def -rd png=$(CURDIR)/runs/place.png

# ==========================================================================
# Checks
# ==========================================================================

early: $(BUILD)/place/place.odb
	signoff run signoff/$(DESIGN).toml --early $<

check-floorplan: $(BUILD)/place/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $< $(SETTINGS)

# The bad layout of tests/cases/floorplan_bad must be refused, with each of
# the faults that it was given.
check-floorplan-fails: $(BUILD)/place/place.odb
	@mkdir -p build/flow/floorplan_bad/place
	PLACED=$< BROKEN=build/flow/floorplan_bad/place/place.odb $(OPENROAD) tests/cases/floorplan_bad/break.tcl \
		> build/flow/floorplan_bad/break.log 2>&1
	@mkdir -p build/flow/floorplan_bad/scan && cp $(BUILD)/scan/synth_area.rpt build/flow/floorplan_bad/scan/
	! $(OPENROAD) -python scripts/check_floorplan.py build/flow/floorplan_bad/place/place.odb tests/cases/floorplan_bad/config.tcl \
		> build/flow/floorplan_bad/check.log 2>&1
	@grep FAIL build/flow/floorplan_bad/check.log
	@while read -r finding; do \
		grep -qF "$$finding" build/flow/floorplan_bad/check.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan refused the bad layout as expected"

# ==========================================================================
# Models and tests
# ==========================================================================

model:
	$(MAKE) -C murphi

test:
	@echo "no tests are defined yet"

clean:
	rm -rf $(BUILD)
