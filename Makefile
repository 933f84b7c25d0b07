# Holbaek-TPE: synthesis to the placed design, with its checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_SETTINGS ?= flow/settings.tcl
export BUILD_DIR ?= build/flow
export TMPDIR := /tmp
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE := flow/constraints/tpe_func.sdc

B := $(BUILD_DIR)
MODES := func shift mbist
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
OPENROAD := openroad -no_init -exit

.PHONY: all synth floorplan scan tapcell pdn global_place place report image congestion \
        check-floorplan check-floorplan-bad flow-fail-cases early flow-ci ci clean-flow FORCE checks-ci model signoff
.DELETE_ON_ERROR:

all: place report image

# Stage stamps
# A stage's stamp holds a hash of the settings paragraphs, scripts and input
# checkpoint that the stage reads. The stamp only changes when that content
# does, so make reruns the flow from the first stage whose inputs changed.
settings = awk 'BEGIN { RS = "" } $$2 ~ /^(design|platform|$(1))$$/ { print; print "" }' flow/settings.tcl
ifneq ($(FLOW_SETTINGS),flow/settings.tcl)
settings += ; cat $(FLOW_SETTINGS)
endif

define stamp
	@mkdir -p $(@D) $(B)/logs
	@{ $(call settings,$(1)); echo "$(3)"; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage's tool into its log and shows the end of the log on failure.
define run
	@echo "$(2) -> $(B)/logs/$(2).log"
	@$(1) > $(B)/logs/$(2).log 2>&1 || { tail -40 $(B)/logs/$(2).log; exit 1; }
endef

# synthesis
$(B)/1_synth.stamp: FORCE
	$(call stamp,synthesis,$(RTL_FILES) flow/scripts/synth.tcl flow/scripts/abc.script,$(RTL_FILES))

$(B)/1_synth.v: $(B)/1_synth.stamp
	$(call run,yosys -q -c flow/scripts/synth.tcl,1_synth)
	@tail -n 3 $(B)/synth_stat.txt

synth: $(B)/1_synth.v

# floorplan: outline, macros, blockages, pins
$(B)/2_1_floorplan.stamp: $(B)/1_synth.v FORCE
	$(call stamp,floorplan,$(B)/1_synth.v flow/scripts/open.tcl flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(CONSTRAINTS))

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp
	$(call run,$(OPENROAD) flow/scripts/floorplan.tcl,2_1_floorplan)

floorplan: $(B)/2_1_floorplan.odb

# scan flops
$(B)/2_2_scan.stamp: $(B)/2_1_floorplan.odb FORCE
	$(call stamp,scan,$(B)/2_1_floorplan.odb flow/scripts/open.tcl flow/scripts/scan.tcl)

$(B)/2_2_scan.odb: $(B)/2_2_scan.stamp
	$(call run,$(OPENROAD) flow/scripts/scan.tcl,2_2_scan)

scan: $(B)/2_2_scan.odb

# endcaps and well taps
$(B)/2_3_tapcell.stamp: $(B)/2_2_scan.odb FORCE
	$(call stamp,taps,$(B)/2_2_scan.odb flow/scripts/open.tcl flow/scripts/tapcell.tcl)

$(B)/2_3_tapcell.odb: $(B)/2_3_tapcell.stamp
	$(call run,$(OPENROAD) flow/scripts/tapcell.tcl,2_3_tapcell)

tapcell: $(B)/2_3_tapcell.odb

# power grid
$(B)/2_4_pdn.stamp: $(B)/2_3_tapcell.odb FORCE
	$(call stamp,power,$(B)/2_3_tapcell.odb flow/scripts/open.tcl flow/scripts/pdn.tcl)

$(B)/2_4_pdn.odb: $(B)/2_4_pdn.stamp
	$(call run,$(OPENROAD) flow/scripts/pdn.tcl,2_4_pdn)

pdn: $(B)/2_4_pdn.odb

# global placement
$(B)/3_1_global_place.stamp: $(B)/2_4_pdn.odb FORCE
	$(call stamp,floorplan|placement|routing,$(B)/2_4_pdn.odb flow/scripts/open.tcl flow/scripts/global_place.tcl flow/scripts/pins.tcl $(CONSTRAINTS))

$(B)/3_1_global_place.odb: $(B)/3_1_global_place.stamp
	$(call run,$(OPENROAD) flow/scripts/global_place.tcl,3_1_global_place)

global_place: $(B)/3_1_global_place.odb

# placement with repair
$(B)/3_2_place.stamp: $(B)/3_1_global_place.odb FORCE
	$(call stamp,synthesis|placement|routing,$(B)/3_1_global_place.odb flow/scripts/open.tcl flow/scripts/place.tcl flow/scripts/port_buffers.tcl $(CONSTRAINTS))

$(B)/3_2_place.odb: $(B)/3_2_place.stamp
	$(call run,$(OPENROAD) flow/scripts/place.tcl,3_2_place)

place: $(B)/3_2_place.odb

# timing at placement, one session per mode
$(B)/reports/tpe_%.place.rpt: $(B)/3_2_place.odb flow/scripts/report.tcl $(CONSTRAINTS)
	$(call run,$(OPENROAD) flow/scripts/report.tcl,report_$*,)

$(B)/reports/tpe_%.place.rpt: export SDC_FILE = flow/constraints/tpe_$*.sdc

report: $(foreach mode,$(MODES),$(B)/reports/tpe_$(mode).place.rpt)
	@grep -H "worst slack\|^tns\|SLVT" $^

# layout picture
$(B)/images/placed.png: $(B)/3_2_place.odb flow/scripts/image.tcl
	@mkdir -p $(@D)
	$(call run,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl,image)

image: $(B)/images/placed.png

# global-route probe of the placed design, with its congestion maps
$(B)/reports/congestion.rpt: $(B)/3_2_place.odb flow/scripts/congestion.tcl flow/scripts/image.py
	$(call run,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/congestion.tcl,congestion)

congestion: $(B)/reports/congestion.rpt
	@grep -A11 "Final congestion report" $(B)/logs/congestion.log

# Floorplan and scan targets, held on the placed design; each bad case must
# fail, and on its own target.
CHECKED_ODB ?= $(B)/3_2_place.odb

check-floorplan: $(CHECKED_ODB)
	CHECKED_ODB=$(CHECKED_ODB) $(OPENROAD) flow/scripts/check_floorplan.tcl

define expect_floorplan_failure
	@if CHECKED_ODB=$(CHECKED_ODB) SETTINGS_OVERRIDE=tests/cases/$(1).tcl \
	    $(OPENROAD) flow/scripts/check_floorplan.tcl > $(B)/logs/check_floorplan_$(1).log 2>&1; then \
	  echo "check_floorplan passed tests/cases/$(1).tcl"; exit 1; \
	elif ! grep -q '^FAIL $(2):' $(B)/logs/check_floorplan_$(1).log; then \
	  tail -5 $(B)/logs/check_floorplan_$(1).log; echo "check_floorplan failed on tests/cases/$(1).tcl without FAIL $(2)"; exit 1; \
	else \
	  grep '^FAIL' $(B)/logs/check_floorplan_$(1).log; echo "check_floorplan failed on tests/cases/$(1).tcl, as it must"; \
	fi
endef

check-floorplan-bad: $(CHECKED_ODB)
	$(call expect_floorplan_failure,settings_signal_layer_m8,settings signal_layers)
	$(call expect_floorplan_failure,settings_scan_chain_600,scan chains)

# The flow must stop on each bad input below, run from the real checkpoints.
define expect_failure
	@mkdir -p $(B)/cases/$(1)
	@ln -sf $(abspath $(B)/$(3)) $(B)/cases/$(1)/$(3)
	@if env BUILD_DIR=$(B)/cases/$(1) $(4) $(OPENROAD) flow/scripts/$(2).tcl > $(B)/cases/$(1)/$(2).log 2>&1; then \
	  echo "$(1): $(2) passed a bad input"; exit 1; \
	else \
	  echo "$(1): $(2) stopped, $$(grep -m1 '^Error: ' $(B)/cases/$(1)/$(2).log)"; \
	fi
endef

flow-fail-cases: $(B)/1_synth.v $(B)/2_3_tapcell.odb
	$(call expect_failure,unconstrained_output,floorplan,1_synth.v,SDC_FILE=tests/cases/unconstrained_output.sdc)
	$(call expect_failure,unmatched_port,floorplan,1_synth.v,SDC_FILE=tests/cases/unmatched_port.sdc)
	$(call expect_failure,macro_overlap,floorplan,1_synth.v,SETTINGS_OVERRIDE=tests/cases/settings_macro_overlap.tcl)
	$(call expect_failure,timer_grid_missing,pdn,2_3_tapcell.odb,SETTINGS_OVERRIDE=tests/cases/settings_timer_grid_missing.tcl)

# sign-off constraints and taps before routing
early: $(CHECKED_ODB)
	signoff run signoff/tpe.toml --early $(CHECKED_ODB) --out $(B)/signoff_early

# CI: the flow through placement and the checks on its database
CI_ODB := $(B)/3_2_place.odb

flow-ci:
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad flow-fail-cases early CHECKED_ODB=$(CI_ODB)

# own checks on the placed netlist, and each check on its bad input
checks-ci:
	$(MAKE) check-own-bad
	$(MAKE) check-four-state check-read-path check-vt NETLIST=$(CI_ODB)

# The sign-off checks of the sources run beside the flow, whose synthesis
# takes one core while they run; both must pass, and the sign-off output is
# shown when both have ended.
ci:
	@mkdir -p $(B)/logs
	@echo "signoff run --only lock,design,bench,mutants,coverage -> $(B)/logs/signoff_ci.log"
	@signoff run signoff/tpe.toml --only lock,design,bench,mutants,coverage --out $(B)/signoff_ci \
	  > $(B)/logs/signoff_ci.log 2>&1 & checks=$$!; \
	$(MAKE) flow-ci; flow=$$?; \
	wait $$checks; signoff=$$?; \
	cat $(B)/logs/signoff_ci.log; \
	if [ $$signoff -ne 0 ]; then echo "CI: signoff run --only lock,design,bench,mutants,coverage failed"; fi; \
	if [ $$flow -ne 0 ]; then echo "CI: the flow through placement or its checks failed"; fi; \
	[ $$signoff -eq 0 ] && [ $$flow -eq 0 ]
	$(MAKE) checks-ci

# protocol models, outside CI
model:
	$(MAKE) -C model

# the whole flow to GDS, the hand-off views read back, the own checks on the
# final netlist, then sign-off
signoff: final
	$(MAKE) views
	$(MAKE) check-views
	$(MAKE) check-scan check-read-path check-vt check-four-state NETLIST=$(B)/6_final.odb
	signoff run signoff/tpe.toml --record --out build/signoff/tpe

clean-flow:
	rm -rf $(B)

include flow/backend.mk
include checks/checks.mk

FORCE:
