# ==========================================================================
# Makefile   Build, check and model targets of edgero_pme
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN      := edgero_pme
BUILD       ?= build/$(DESIGN)
RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS    := flow/config.tcl
COMMON      := flow/config.tcl flow/common.tcl
OPENROAD    := openroad -no_init -no_splash -exit

# Empty keeps the RTL's own value
WINDOW_ENTRIES ?=

# Threads of every OpenROAD stage and of the sign-off run
THREADS     ?= 4
export THREADS
export BUILD_DIR := $(BUILD)

# Database that the checks judge, and whether its placement is legal yet
PLACED      ?= $(BUILD)/place/place.odb
PLACEMENT   ?= legal

.PHONY: all synth scan floorplan pdn global place image early check-floorplan check-floorplan-fails flow-ci model test clean FORCE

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

$(BUILD)/global/inputs.sha256: $(BUILD)/pdn/pdn.odb flow/global.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/global/global.odb: $(BUILD)/global/inputs.sha256
	$(OPENROAD) flow/global.tcl 2>&1 | tee $(BUILD)/global/global.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<
	@grep -B2 'GPL-1001' $(BUILD)/global/global.log

$(BUILD)/place/inputs.sha256: $(BUILD)/global/global.odb flow/place.tcl constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<
	@head -4 $(BUILD)/place/timing.rpt

synth:     $(BUILD)/synth/synth.v
scan:      $(BUILD)/scan/scan.odb
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn:       $(BUILD)/pdn/pdn.odb
global:    $(BUILD)/global/global.odb
place:     $(BUILD)/place/place.odb

image: $(BUILD)/place/place.odb
	klayout -b -r flow/image.py -rd def=$(BUILD)/place/place.def -rd report=$(BUILD)/floorplan/floorplan.rpt \
		-rd png=$(CURDIR)/runs/place.png

# ==========================================================================
# Checks
# ==========================================================================

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/$(DESIGN).early

check-floorplan: $(PLACED)
	$(OPENROAD) -python scripts/check_floorplan.py $< $(SETTINGS) $(PLACEMENT)

# The bad layout of tests/cases/floorplan_bad must be refused, with each of
# the faults that it was given.
BAD         := $(BUILD)/floorplan_bad

check-floorplan-fails: $(PLACED)
	@mkdir -p $(BAD)/place $(BAD)/scan
	PLACED=$< BROKEN=$(BAD)/place/place.odb $(OPENROAD) tests/cases/floorplan_bad/break.tcl > $(BAD)/break.log 2>&1
	@cp $(BUILD)/scan/synth_area.rpt $(BAD)/scan/
	! $(OPENROAD) -python scripts/check_floorplan.py $(BAD)/place/place.odb tests/cases/floorplan_bad/config.tcl $(PLACEMENT) \
		> $(BAD)/check.log 2>&1
	@grep FAIL $(BAD)/check.log
	@while read -r finding; do \
		grep -qF "$$finding" $(BAD)/check.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan refused the bad layout as expected"

# CI: the flow through global placement, then the early sign-off and the
# floorplan checks on that database
flow-ci:
	$(MAKE) early check-floorplan check-floorplan-fails PLACED=$(BUILD)/global/global.odb PLACEMENT=global

# ==========================================================================
# Models and tests
# ==========================================================================

model:
	$(MAKE) -C murphi

# The test command of the README and of CI
test:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/test/bench
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only mutants --out build/test/mutants
	$(MAKE) flow-ci
	@echo "test: 3 passed, 0 failed"

clean:
	rm -rf $(BUILD)
