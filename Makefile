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

.PHONY: all synth scan floorplan pdn global stitch place trunk cts global-route route eco final views signoff trunk-report trunk-report-doc check-trunk-fails check-views check-views-fails scan-shift scan-shift-fails reset-sim check-reset-fails check-drop-fails image layout-image early check-floorplan check-floorplan-fails flow-ci model test clean FORCE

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

$(BUILD)/stitch/inputs.sha256: $(BUILD)/global/global.odb flow/stitch.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/stitch/stitch.odb: $(BUILD)/stitch/inputs.sha256
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(BUILD)/stitch/stitch.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $@ -nt $<

$(BUILD)/place/inputs.sha256: $(BUILD)/stitch/stitch.odb flow/place.tcl constraints/flow.sdc constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log | grep -E '^\[ERROR' || true
	@test $@ -nt $<
	@head -4 $(BUILD)/place/timing.rpt

$(BUILD)/trunk/inputs.sha256: $(BUILD)/place/place.odb flow/trunk.tcl constraints/flow.sdc constraints/func.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/trunk/trunk.odb: $(BUILD)/trunk/inputs.sha256
	$(OPENROAD) flow/trunk.tcl 2>&1 | tee $(BUILD)/trunk/trunk.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $@ -nt $<

$(BUILD)/cts/inputs.sha256: $(BUILD)/trunk/trunk.odb flow/cts.tcl flow/shift_hold.tcl constraints/flow.sdc \
		constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

# Trees and func repair, then hold repair in shift in a session of its own
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $(BUILD)/cts/cts_func.odb -nt $<
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/cts/shift_hold.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $@ -nt $<
	@cat $(BUILD)/cts/shift_hold.rpt

$(BUILD)/route/global.sha256: $(BUILD)/cts/cts.odb flow/route_global.tcl scripts/trunk_report.tcl \
		constraints/flow.sdc constraints/func.sdc $(COMMON) FORCE
	$(stamp)

# Global route, repair on its parasitics, and the trunk report there
$(BUILD)/route/global.odb: $(BUILD)/route/global.sha256
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(BUILD)/route/global.log | grep -E '^\[(ERROR|INFO GRT-0303)' || true
	@test $@ -nt $<
	@cat $(BUILD)/route/global.rpt
	@sed -n '/^eng_clk tree/,$$p' $(BUILD)/route/global_trunk.log

$(BUILD)/route/inputs.sha256: $(BUILD)/route/global.odb flow/route.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log | grep -E '^\[(ERROR|INFO GRT-0303)' || true
	@test $@ -nt $<
	@cat $(BUILD)/route/route.rpt

# Last repairs on the routed database, as a scripted ECO round
$(BUILD)/route/eco.sha256: $(BUILD)/route/route.odb flow/eco.tcl flow/extract.tcl constraints/flow.sdc constraints/func.sdc $(COMMON) FORCE
	$(stamp)

# Each round is a session of its own; the one that finds every bound met,
# or follows the last repair round, writes eco.odb (flow/eco.tcl). A round
# takes an hour or more, so a round's database is kept, with a copy of the
# stage's stamp, and a later run whose stamp is the same takes it up
# instead of running the round again. Once a round runs, every later one
# runs too.
$(BUILD)/route/eco.odb: $(BUILD)/route/eco.sha256
	rm -f $@ $(BUILD)/route/eco.rpt $(BUILD)/route/eco.log
	round=1; kept=yes; while [ ! -f $@ ]; do \
		database=$(BUILD)/route/eco_round_$$round.odb; \
		if [ $$kept = yes ] && [ -f $$database ] && cmp -s $$database.sha256 $<; then \
			echo "ECO round $$round kept from an earlier run with the same stamp" | tee -a $(BUILD)/route/eco.log; \
		else \
			kept=no; \
			for stale in $(BUILD)/route/eco_round_*.odb; do \
				number=$${stale##*_}; number=$${number%.odb}; \
				if [ -f $$stale ] && [ $$number -ge $$round ]; then rm -f $$stale $$stale.sha256; fi; \
			done; \
			rm -f $(BUILD)/route/eco_report_$$round.rpt; \
			ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl >> $(BUILD)/route/eco.log 2>&1; \
			if [ ! -f $@ ] && [ ! -f $$database ]; then \
				grep -E '^\[ERROR|^Error' $(BUILD)/route/eco.log; echo "ECO round $$round stopped"; exit 1; \
			fi; \
			if [ -f $$database ]; then cp $< $$database.sha256; fi; \
		fi; \
		round=$$((round + 1)); \
	done; \
	for part in $$(seq 1 $$((round - 1))); do cat $(BUILD)/route/eco_report_$$part.rpt; done > $(BUILD)/route/eco.rpt
	@test $@ -nt $<
	@cat $(BUILD)/route/eco.rpt

# Fill and GDS go on the ECO's database.
$(BUILD)/final/inputs.sha256: $(BUILD)/route/eco.odb flow/final.tcl $(COMMON) FORCE
	$(stamp)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha256
	ROUTED_DB=$(BUILD)/route/eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log | grep -E '^\[(ERROR|INFO FLW)' || true
	@test $@ -nt $<
	@test -s $(BUILD)/final/final.gds

# Each timing view in a session of its own corner
$(BUILD)/views/inputs.sha256: $(BUILD)/final/final.odb flow/views.tcl flow/views_timing.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(stamp)

$(BUILD)/views/$(DESIGN)_FF.lib: $(BUILD)/views/inputs.sha256
	$(OPENROAD) flow/views.tcl > $(BUILD)/views/views.log 2>&1 || { tail -20 $(BUILD)/views/views.log; exit 1; }
	for corner in SS FF; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl > $(BUILD)/views/views_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/views/views_$$corner.log; exit 1; }; \
	done
	@test $@ -nt $<

synth:     $(BUILD)/synth/synth.v
scan:      $(BUILD)/scan/scan.odb
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn:       $(BUILD)/pdn/pdn.odb
global:    $(BUILD)/global/global.odb
stitch:    $(BUILD)/stitch/stitch.odb
place:     $(BUILD)/place/place.odb
trunk:     $(BUILD)/trunk/trunk.odb
cts:       $(BUILD)/cts/cts.odb
global-route: $(BUILD)/route/global.odb
route:     $(BUILD)/route/route.odb
eco:       $(BUILD)/route/eco.odb
final:     $(BUILD)/final/final.odb
views:     $(BUILD)/views/$(DESIGN)_FF.lib

image: $(BUILD)/place/place.odb
	klayout -b -r flow/image.py -rd def=$(BUILD)/place/place.def -rd report=$(BUILD)/floorplan/floorplan.rpt \
		-rd png=$(CURDIR)/runs/place.png

# Picture of the routed layout, with the eng_clk trunk in red
layout-image: $(BUILD)/final/final.odb
	klayout -b -r flow/layout_image.py -rd def=$(BUILD)/final/final.def \
		-rd trunk=$(BUILD)/trunk/trunk_nets.txt -rd png=$(CURDIR)/runs/layout.png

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

# CI: the flow through global placement and chain stitching, then the early
# sign-off and the floorplan checks on that database
flow-ci:
	$(MAKE) early check-floorplan check-floorplan-fails PLACED=$(BUILD)/stitch/stitch.odb PLACEMENT=global

# ==========================================================================
# Trunk report
# ==========================================================================

# Insertion, skew, tap balance, port registers and gated share of eng_clk.
# TREE is the database judged; on the routed one set PARASITICS=extracted.
TREE       ?= $(BUILD)/cts/cts.odb
PARASITICS ?= estimated

trunk-report: $(TREE)
	DATABASE=$< TRUNK=$(BUILD)/trunk PARASITICS=$(PARASITICS) REPORT=$(basename $<)_trunk.rpt \
		$(OPENROAD) scripts/trunk_report.tcl > $(basename $<)_trunk.log 2>&1 \
		|| { sed -n '/^eng_clk tree/,$$p' $(basename $<)_trunk.log; tail -3 $(basename $<)_trunk.log; exit 1; }
	@cat $(basename $<)_trunk.rpt

# The broken copy of the tree from tests/cases/trunk_bad must fail the
# trunk report, with each of the faults that it was given.
TRUNK_BAD  := $(BUILD)/trunk_bad

check-trunk-fails: $(BUILD)/cts/cts.odb
	@mkdir -p $(TRUNK_BAD)
	DATABASE=$< BROKEN=$(TRUNK_BAD)/cts.odb TRUNK=$(BUILD)/trunk \
		$(OPENROAD) tests/cases/trunk_bad/break.tcl > $(TRUNK_BAD)/break.log 2>&1
	! DATABASE=$(TRUNK_BAD)/cts.odb TRUNK=$(BUILD)/trunk PARASITICS=estimated REPORT=$(TRUNK_BAD)/trunk.rpt \
		$(OPENROAD) scripts/trunk_report.tcl > $(TRUNK_BAD)/report.log 2>&1
	@grep FAIL $(TRUNK_BAD)/report.log
	@while read -r finding; do \
		grep -qF "$$finding" $(TRUNK_BAD)/report.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/trunk_bad/expected.txt
	@echo "trunk_report refused the broken tree as expected"

# Generated account of the clock trees for the top, from the trunk report
# of the final database on extracted parasitics
TRUNK_RUN  ?= $(BUILD)

trunk-report-doc:
	python3 scripts/trunk_report_doc.py $(BUILD)/final/final.odb $(BUILD)/final/final_trunk.rpt \
		doc/trunk_report.rst --run "$(TRUNK_RUN)"

# ==========================================================================
# Hand-off views
# ==========================================================================

check-views: $(BUILD)/views/$(DESIGN)_FF.lib
	python3 scripts/check_views.py $(BUILD)/views $(BUILD)/final/final.odb

# The broken copy of the views from tests/cases/views_bad must be refused,
# with each of the faults that it was given. Its FF model is the copy with
# the latest arrivals that the FF session writes under latest/.
VIEWS_BAD   := $(BUILD)/views_bad

check-views-fails: $(BUILD)/views/$(DESIGN)_FF.lib
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad/break.py $(BUILD)/views $(VIEWS_BAD)
	! python3 scripts/check_views.py $(VIEWS_BAD) $(BUILD)/final/final.odb > $(VIEWS_BAD)/check.log 2>&1
	@grep FAIL $(VIEWS_BAD)/check.log
	@while read -r finding; do \
		grep -qF "$$finding" $(VIEWS_BAD)/check.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/views_bad/expected.txt
	@echo "check_views refused the broken views as expected"

# ==========================================================================
# Scan shift simulation
# ==========================================================================

# Netlist whose chains are shifted, the routed one in make signoff
SHIFT_NETLIST ?= $(BUILD)/place/place.v

scan-shift: $(SHIFT_NETLIST)
	python3 scripts/scan_shift.py $< $(BUILD)/scan_shift

# The broken chains of tests/cases/scan_broken must be refused, with each
# of the faults that they were given.
SCAN_BAD    := $(BUILD)/scan_broken

scan-shift-fails: $(SHIFT_NETLIST)
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_broken/break.py $< $(SCAN_BAD)/broken.v
	! python3 scripts/scan_shift.py $(SCAN_BAD)/broken.v $(SCAN_BAD) > $(SCAN_BAD)/check.log 2>&1
	@grep FAIL $(SCAN_BAD)/check.log
	@while read -r finding; do \
		grep -qF "$$finding" $(SCAN_BAD)/check.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/scan_broken/expected.txt
	@echo "scan_shift refused the broken chains as expected"

# ==========================================================================
# Reset simulation
# ==========================================================================

RESET_SIM   := python3 scripts/reset_sim.py
NETLIST     ?= $(BUILD)/synth/synth.v
CHAINS      ?=

# Four-state power-up reset in Icarus, on the RTL and on a netlist. Both
# run before the result is given. CHAINS=--chains for a netlist whose scan
# chains are stitched, because scan_out then carries flop data.
reset-sim: $(NETLIST)
	@status=0; \
	$(RESET_SIM) --build $(BUILD)/reset_sim/rtl rtl || status=1; \
	$(RESET_SIM) --build $(BUILD)/reset_sim/netlist netlist $(NETLIST) $(CHAINS) || status=1; \
	exit $$status

# The RTL with the commit channel's valid left without its reset must be
# refused, naming cmt_valid.
RESET_BAD   := $(BUILD)/reset_bad

check-reset-fails:
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/
	patch -s -p1 -d $(RESET_BAD) < tests/cases/reset_bad/cmt_valid.patch
	! $(RESET_SIM) --root $(RESET_BAD) --build $(RESET_BAD)/sim rtl > $(RESET_BAD)/reset_sim.log 2>&1
	@grep FAIL $(RESET_BAD)/reset_sim.log
	@while read -r finding; do \
		grep -qF "$$finding" $(RESET_BAD)/reset_sim.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/reset_bad/expected.txt
	@echo "reset_sim refused the RTL without the cmt_valid reset as expected"

# ==========================================================================
# Scoreboard read-back drop
# ==========================================================================

# The RTL without the scoreboard's read-back drop must fail the bench on the
# register file model's error for a row read and written on one edge.
DROP_BAD    := $(BUILD)/scoreboard_drop

check-drop-fails:
	@rm -rf $(DROP_BAD)
	@mkdir -p $(DROP_BAD)/tree/signoff $(DROP_BAD)/tree/tests
	@cp -r design.json rtl models model tb $(DROP_BAD)/tree/
	@cp signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml $(DROP_BAD)/tree/signoff/
	@cp -r tests/cases $(DROP_BAD)/tree/tests/
	patch -s -p1 -d $(DROP_BAD)/tree < tests/cases/scoreboard_drop/no_drop.patch
	! (cd $(DROP_BAD)/tree && signoff run signoff/$(DESIGN).toml -j $(THREADS) --only bench \
		--out $(abspath $(DROP_BAD))/bench) > $(DROP_BAD)/bench.log 2>&1
	@grep FAIL $(DROP_BAD)/bench.log
	@while read -r finding; do \
		grep -qF "$$finding" $(DROP_BAD)/bench.log || { echo "missing: $$finding"; exit 1; }; \
	done < tests/cases/scoreboard_drop/expected.txt
	@echo "the bench refused the RTL without the scoreboard read-back drop as expected"

# ==========================================================================
# Sign-off
# ==========================================================================

# Everything from a clean checkout to GDS and the views, then the sign-off
# command and the project's own checks on the final database. Every check
# runs before the result is given, each broken case too when its check
# fails, and the run's length is recorded.
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) views || exit 1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) trunk-report TREE=$(BUILD)/final/final.odb PARASITICS=extracted || status=1; \
	$(MAKE) trunk-report-doc || status=1; \
	$(MAKE) check-trunk-fails || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-views-fails || status=1; \
	$(MAKE) scan-shift SHIFT_NETLIST=$(BUILD)/final/final.v || status=1; \
	$(MAKE) scan-shift-fails SHIFT_NETLIST=$(BUILD)/final/final.v || status=1; \
	$(MAKE) reset-sim NETLIST=$(BUILD)/final/final.v CHAINS=--chains || status=1; \
	$(MAKE) check-floorplan PLACED=$(BUILD)/final/final.odb || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, status $$status" | tee $(BUILD)/signoff_time.txt; \
	exit $$status

# ==========================================================================
# Models and tests
# ==========================================================================

model:
	$(MAKE) -C murphi

# The test command of the README and of CI
test:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage --out build/test/bench
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only mutants --out build/test/mutants
	$(MAKE) flow-ci
	$(MAKE) reset-sim check-reset-fails check-drop-fails
	@echo "test: 5 passed, 0 failed"

clean:
	rm -rf $(BUILD)
