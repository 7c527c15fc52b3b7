# Whittling-CHN build

BLOCK := whittling_chn
BUILD ?= build/$(BLOCK)
export BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
MODES := func shift capture

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Yosys's abc stalls with a long temporary path
export TMPDIR := /tmp
export BLOCK TAPS

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SETUP := flow/$(BLOCK)/setup.tcl
FLOW_LIB := $(wildcard flow/lib/*.tcl)
SDC := $(wildcard constraints/*.sdc)
PLACE_SDC := constraints/func.sdc constraints/clocks.sdc constraints/crossings.sdc

.PHONY: synth floorplan place timing ci clean FORCE
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
timing: $(REPORTS)/3_place_timing.txt

# Record a stage's inputs by content, and touch the record only when they change
define record
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth.inputs: FORCE
	$(call record,design.json $(RTL) flow/synth.tcl $(wildcard flow/cells/*) $(SETUP),TAPS=$(TAPS))

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	@echo "synthesis$(if $(TAPS), with TAPS = $(TAPS)), log in $(LOGS)/1_synth.log"
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@tail -n 4 $(REPORTS)/1_synth_stat.txt

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v flow/link.tcl
	$(OPENROAD) flow/link.tcl 2>&1 | tee $(LOGS)/1_link.log

# Floorplan
$(BUILD)/floorplan.inputs: FORCE $(BUILD)/1_synth.odb
	$(call record,$(BUILD)/1_synth.v $(BUILD)/1_synth_unscanned.txt flow/$(BLOCK)/floorplan.tcl flow/scan_swap.tcl $(FLOW_LIB) $(SETUP))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/$(BLOCK)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Placement
$(BUILD)/place.inputs: FORCE $(BUILD)/2_floorplan.odb
	$(call record,$(BUILD)/floorplan.inputs flow/place.tcl $(FLOW_LIB) $(SETUP) $(PLACE_SDC))

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Timing of the placed design in every mode
$(BUILD)/timing.inputs: FORCE $(BUILD)/3_place.odb
	$(call record,$(BUILD)/place.inputs flow/timing.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(REPORTS)/3_place_timing.txt: $(BUILD)/timing.inputs
	for mode in $(MODES); do MODE=$$mode $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/3_place_$$mode.log || exit 1; done
	cat $(REPORTS)/3_place_*_summary.txt > $@

# Scan chains stitched by placement
.PHONY: scan tree cts grt route eco final
scan: $(BUILD)/3_scan.odb

$(BUILD)/scan.inputs: FORCE $(BUILD)/3_place.odb
	$(call record,$(BUILD)/place.inputs flow/stitch_scan.tcl $(FLOW_LIB) $(SETUP))

$(BUILD)/3_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/stitch_scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

# Clock trees and timing repair
cts: $(BUILD)/4_cts.odb
tree: $(BUILD)/4_1_tree.odb

$(BUILD)/cts.inputs: FORCE $(BUILD)/3_scan.odb
	$(call record,$(BUILD)/scan.inputs flow/cts.tcl flow/$(BLOCK)/clock.tcl flow/clock_report.tcl flow/scan_reorder.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(BUILD)/4_1_tree.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

# Repair setup and hold in func, hold in shift, setup and hold in capture, then setup and power in func again
$(BUILD)/repair.inputs: FORCE $(BUILD)/4_1_tree.odb
	$(call record,$(BUILD)/cts.inputs flow/repair.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(BUILD)/4_cts.odb: $(BUILD)/repair.inputs
	MODE=func REPAIR="setup hold" IN=4_1_tree OUT=4_2_func $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/4_2_func.log
	MODE=shift REPAIR=hold IN=4_2_func OUT=4_3_shift $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/4_3_shift.log
	MODE=capture REPAIR="setup hold" IN=4_3_shift OUT=4_4_capture $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/4_4_capture.log
	MODE=func REPAIR="setup power" IN=4_4_capture OUT=4_cts $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global routing with repair, then detailed routing, antenna check and fill
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

$(BUILD)/grt.inputs: FORCE $(BUILD)/4_cts.odb
	$(call record,$(BUILD)/repair.inputs flow/global_route.tcl flow/clock_report.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(BUILD)/route.inputs: FORCE $(BUILD)/5_1_grt.odb
	$(call record,$(BUILD)/grt.inputs flow/detail_route.tcl flow/clock_report.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(BUILD)/5_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database: static control nets' slew and clock leaf slew, where a rebuild leaves them
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/eco.inputs: FORCE $(BUILD)/5_route.odb
	$(call record,$(BUILD)/route.inputs flow/eco.tcl flow/eco_nets.tcl flow/eco_route.tcl flow/eco_drv.tcl flow/eco_setup.tcl flow/eco_guard.tcl flow/eco_hold.tcl flow/clock_slew.tcl flow/clock_report.tcl $(FLOW_LIB) $(SETUP) $(SDC))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	ECO_ROUND=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco_1.log
	ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# Final database, DEF, netlist and GDS, with the wire rectangles that the DEF's paths lose
final: $(BUILD)/6_final.gds

$(BUILD)/final.inputs: FORCE $(BUILD)/5_3_eco.odb
	$(call record,$(BUILD)/eco.inputs flow/final.tcl flow/wire_shapes.py flow/gds_wires.py $(FLOW_LIB) $(SETUP))

$(BUILD)/6_final.gds: $(BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# Hand-off views: abstract, GDS, netlist and pin order, with a timing model, a hold view and SDC for each
# mode and corner, and SPEF for each corner. Given VIEWS_ODB, the views are written afresh from that
# database as it stands, and nothing is rebuilt.
.PHONY: views view-sessions check-views check-view-sdc
VIEW_CORNERS := ss tt ff
ifeq ($(origin VIEWS_ODB),undefined)
VIEWS_ODB := $(BUILD)/6_final.odb
VIEWS_FROM := $(BUILD)/views.inputs
else
VIEWS_FROM := FORCE
endif
VIEWS_DIR ?= $(BUILD)/views
VIEW_CHECKS ?= $(VIEWS_DIR)/checks
PYTHON_EXE ?= python3
export VIEWS_ODB VIEWS_DIR
views: $(VIEWS_DIR)/SHA256SUMS

$(BUILD)/views.inputs: FORCE $(BUILD)/6_final.gds
	$(call record,$(BUILD)/final.inputs flow/views.tcl scripts/pin_order.py $(FLOW_LIB) $(SETUP) $(SDC))

$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_FROM)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(MAKE) --no-print-directory -j2 view-sessions
	cp $(VIEWS_ODB:.odb=.gds) $(VIEWS_DIR)/$(BLOCK).gds
	$(OPENROAD) -python scripts/pin_order.py $(VIEWS_ODB) $(VIEWS_DIR)/$(BLOCK)_pin_order.txt
	$(MAKE) --no-print-directory check-view-sdc
	cd $(VIEWS_DIR) && sha256sum $(BLOCK).* $(BLOCK)_* > $(@F)
	@echo "views: $$(wc -l < $@) files in $(VIEWS_DIR), listed in $@"

# Run two sessions at a time on two threads each. The func session of a corner extracts the SPEF that
# the corner's shift and capture sessions read.
view_session = @echo "views: $(1) mode at $(2), log in $(VIEWS_DIR)/logs/$(1)_$(2).log"; \
	MODE=$(1) CORNER=$(2) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/logs/$(1)_$(2).log 2>&1 \
	|| { tail -n 20 $(VIEWS_DIR)/logs/$(1)_$(2).log; exit 1; }; tail -n 1 $(VIEWS_DIR)/logs/$(1)_$(2).log

view-sessions: $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(mode)_$(corner).lib))

$(VIEWS_DIR)/$(BLOCK)_func_%.lib:
	$(call view_session,func,$*)

$(VIEWS_DIR)/$(BLOCK)_shift_%.lib: $(VIEWS_DIR)/$(BLOCK)_func_%.lib
	$(call view_session,shift,$*)

$(VIEWS_DIR)/$(BLOCK)_capture_%.lib: $(VIEWS_DIR)/$(BLOCK)_func_%.lib
	$(call view_session,capture,$*)

# Every SDC stands alone: port delays as numbers, nothing sourced, no path of the build machine
VIEW_SDC_FORBIDDEN := ^[[:space:]]*source|-reference_pin|at_mean_arrival|mean_clock_arrival|::env|/opt/|/work/|/var/|/home/|/tmp/|build/
check-view-sdc:
	@for corner in $(VIEW_CORNERS); do for mode in $(MODES); do \
	  test -s $(VIEWS_DIR)/$(BLOCK)_$${mode}_$$corner.sdc || { echo "views: FAIL, no $(VIEWS_DIR)/$(BLOCK)_$${mode}_$$corner.sdc"; exit 1; }; \
	done; done
	@if grep -nE '$(VIEW_SDC_FORBIDDEN)' $(VIEWS_DIR)/$(BLOCK)_*.sdc; then \
	  echo "views: FAIL, the SDC lines above name a file, a path or a measurement of the build"; exit 1; fi
	@echo "views: $(words $(MODES)) modes at $(words $(VIEW_CORNERS)) corners, every SDC stands alone"

# Read the views back as chip integration would: checksums, SDC, each timing model in a top of its own,
# the netlist with SPEF and SDC in sta, and the GDS against the LEF in KLayout. Every check runs, and the
# target fails at the end if any failed.
check-views:
	@mkdir -p $(VIEW_CHECKS)
	@failed=; \
	( cd $(VIEWS_DIR) && sha256sum --quiet -c SHA256SUMS ) && echo "views: SHA256SUMS matches" || failed="$$failed checksums"; \
	$(MAKE) --no-print-directory check-view-sdc || failed="$$failed sdc"; \
	for corner in $(VIEW_CORNERS); do for mode in $(MODES); do \
	  MODE=$$mode CORNER=$$corner CHECK_DIR=$(VIEW_CHECKS) $(OPENROAD) scripts/check_view_timing.tcl \
	    > $(VIEW_CHECKS)/timing_$${mode}_$$corner.log 2>&1 || failed="$$failed timing_$${mode}_$$corner"; \
	  grep -E '^(views|FAIL)' $(VIEW_CHECKS)/timing_$${mode}_$$corner.log | tail -n 4; \
	done; done; \
	MODE=func CORNER=ss sta -no_init -no_splash -threads 2 -exit scripts/check_view_netlist.tcl \
	  > $(VIEW_CHECKS)/netlist_func_ss.log 2>&1 || failed="$$failed netlist"; \
	grep -E '^(views|FAIL)' $(VIEW_CHECKS)/netlist_func_ss.log | tail -n 4; \
	$(PYTHON_EXE) scripts/check_view_gds.py $(VIEWS_DIR)/$(BLOCK).gds $(VIEWS_DIR)/$(BLOCK).lef \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "views: read-back FAIL:$$failed"; exit 1; fi; \
	echo "views: read-back PASS, logs in $(VIEW_CHECKS)"

# Sign-off: the whole build, then the sign-off command with the views written beside it (the command reads
# the final database, not the views), then every own check: the function's simulations, the layout rules,
# the views' read-back and the pins against release 1.1's. Each runs even after another fails, each part
# prints its time, and the target fails at the end unless the command says SIGNOFF PASS and every check passes.
.PHONY: signoff
OWN_CHECKS := check-occ check-reset check-floorplan check-scan check-capture check-vt check-clocks check-hold-buffers check-views check-pins

signoff: final
	failed=; start=$$SECONDS; \
	$(MAKE) --no-print-directory views > $(LOGS)/views.log 2>&1 & views_job=$$!; \
	{ signoff run signoff/$(BLOCK).toml --record --out build/signoff/$(BLOCK) 2>&1 | tee $(LOGS)/signoff.log && tail -n 1 $(LOGS)/signoff.log | grep -q '^SIGNOFF PASS'; } || failed="$$failed signoff"; \
	wait $$views_job || { tail -n 20 $(LOGS)/views.log; failed="$$failed views"; }; \
	echo "sign-off: signoff run and views took $$((SECONDS - start)) s"; start=$$SECONDS; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "sign-off: own checks took $$((SECONDS - start)) s"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi
	@echo "sign-off passed: signoff run, $(words $(OWN_CHECKS)) own checks and the views"

# The block stays a drop-in for release 1.1: the abstract's pin sections and the pin order equal 1.1's,
# committed in tests/cases/release_1_1_pins.lef by make pin-reference from 1.1's views (run rebuild_9, commit 8ee45ac)
# and in doc/whittling_chn_pin_order.txt.
.PHONY: check-pins pin-reference
PIN_REFERENCE := tests/cases/release_1_1_pins.lef
PIN_ORDER_REFERENCE := doc/$(BLOCK)_pin_order.txt
LEF_PINS := sed -n '/^  PIN /,/^  END /p'
check-pins:
	@test -s $(VIEWS_DIR)/$(BLOCK).lef || { echo "pins: FAIL, no $(VIEWS_DIR)/$(BLOCK).lef"; exit 1; }
	@test "$$(grep -c '^  PIN ' $(PIN_REFERENCE))" -gt 0 || { echo "pins: FAIL, no pins in $(PIN_REFERENCE)"; exit 1; }
	@diff <($(LEF_PINS) $(PIN_REFERENCE)) <($(LEF_PINS) $(VIEWS_DIR)/$(BLOCK).lef) \
	  || { echo "pins: FAIL, the pins of $(VIEWS_DIR)/$(BLOCK).lef differ from release 1.1's ($(PIN_REFERENCE))"; exit 1; }
	@diff <(grep -v '^#' $(PIN_ORDER_REFERENCE)) <(grep -v '^#' $(VIEWS_DIR)/$(BLOCK)_pin_order.txt) \
	  || { echo "pins: FAIL, $(VIEWS_DIR)/$(BLOCK)_pin_order.txt differs from release 1.1's ($(PIN_ORDER_REFERENCE))"; exit 1; }
	@echo "pins: the abstract's $$(grep -c '^  PIN ' $(VIEWS_DIR)/$(BLOCK).lef) pins and the pin order equal release 1.1's"

# Write the pin reference from the views of a build (the reference in tests/cases came from release 1.1's)
pin-reference:
	@mkdir -p $(dir $(PIN_REFERENCE))
	{ echo "# $(BLOCK) abstract, pin sections only, generated by make pin-reference from $(BLOCK).lef of the views"; \
	  $(LEF_PINS) $(VIEWS_DIR)/$(BLOCK).lef; } > $(PIN_REFERENCE)
	@echo "pins: $$(grep -c '^  PIN ' $(PIN_REFERENCE)) pins written to $(PIN_REFERENCE)"

# Timing of the clock tree and routed stages in every mode
.PHONY: timing-cts timing-route
timing-cts: $(BUILD)/4_cts.odb
	for mode in $(MODES); do STAGE=4_cts MODE=$$mode $(OPENROAD) flow/stage_timing.tcl 2>&1 | tee $(LOGS)/4_cts_$$mode.log || exit 1; done

timing-route: $(BUILD)/5_route.odb
	for mode in $(MODES); do STAGE=5_route MODE=$$mode $(OPENROAD) flow/stage_timing.tcl 2>&1 | tee $(LOGS)/5_route_$$mode.log || exit 1; done

# Own checks: clock controller simulation, four-state reset check, floorplan and scan rules
.PHONY: check-occ check-reset check-floorplan check-model check-scan check-capture check-vt check-clocks check-hold-buffers
check-occ:
	tests/occ/run.sh $(BUILD)/checks/occ

check-reset:
	tests/reset/run.sh $(BUILD)/checks/reset

check-bridge-split:
	tests/bridge_split/run.sh $(BUILD)/checks/bridge_split

# Reads the databases as they are, so that it never triggers a rebuild
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# Reads the final netlist and the chain list as they are, so that it never triggers a rebuild
check-scan:
	tests/scan/run.sh $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt $(BUILD)/checks/scan

# Capture-bus register count on the final netlist, and the SLVT share of the final database
check-capture:
	python3 scripts/check_capture_bus.py $(BUILD)/6_final.v

check-vt:
	$(OPENROAD) -python scripts/check_vt_share.py $(BUILD)/6_final.odb

# Clock tree targets at both corners in every mode, on the final database unless CLOCK_ODB names another.
# Reads the database as it is, so that it never triggers a rebuild.
CLOCK_ODB ?= $(BUILD)/6_final.odb
check-clocks:
	CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_targets.tcl

# Hold buffers by class on the final database, held to release 1.2's bound unless HOLD_ODB names another database
HOLD_BUFFER_LIMIT := 2400
check-hold-buffers:
	HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) scripts/hold_buffers.tcl

check-model:
	python3 model/test_model.py
	for case in tests/cases/*/; do python3 model/chn_model.py --case $$case --check || exit 1; done

# Continuous integration: function checks beside the flow through placement, then the placed design's checks
.PHONY: ci
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
