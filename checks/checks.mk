# Project checks outside sign-off: make -f checks/checks.mk TARGET, or include from the top Makefile

SHELL := /bin/bash
CHECKS_BUILD ?= build/checks
NETLIST ?= build/flow/1_synth.v
export CHECKS_BUILD

.PHONY: check-four-state check-read-path check-vt check-scan check-own-bad check-views check-views-bad check-test-ports

check-four-state:
	checks/four_state_reset.sh $(NETLIST)

check-read-path:
	checks/read_path.sh $(NETLIST)

check-vt:
	checks/vt_mix.sh $(NETLIST)

check-scan:
	checks/scan_shift.sh $(NETLIST)

# the test port bench on the RTL
check-test-ports:
	checks/test_ports_bench.sh

# Each check must fail on its bad input, and for the reason given.
define expect_check_failure
	@mkdir -p $(CHECKS_BUILD)/bad
	@if CHECKS_BUILD=$(CHECKS_BUILD)/bad checks/$(1).sh tests/cases/$(2) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; then \
	  echo "$(1) passed tests/cases/$(2)"; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS_BUILD)/bad/$(1).log; then \
	  tail -5 $(CHECKS_BUILD)/bad/$(1).log; echo "$(1) failed on tests/cases/$(2) without '$(3)'"; exit 1; \
	else \
	  echo "$(1) failed on tests/cases/$(2), as it must: $$(grep -m1 '^$(1): FAIL' $(CHECKS_BUILD)/bad/$(1).log)"; \
	fi
endef

check-own-bad:
	$(call expect_check_failure,four_state_reset,check_four_state_unreset_flop.v,^unknown: mbist_fail)
	$(call expect_check_failure,read_path,check_read_path_bist_gate.v,^test logic on a read path: read_gate)
	$(call expect_check_failure,vt_mix,check_vt_mix_slvt_heavy.v,above the limit of 32% SLVT)
	$(call expect_check_failure,scan_shift,check_scan_shift_se_low.v,^chain 3: scan_out)

# hand-off views
VIEWS_DIR ?= build/views
SCAN_REPORT ?= $(or $(B),build/flow)/reports/scan_chains.rpt
export SCAN_REPORT

check-views:
	checks/views_check.sh $(VIEWS_DIR)

# Each bad case links to the good views but for one file, which its sed
# script under tests/cases edits, and must fail for the reason given.
views_lef_missing_pin_reason := ^ports lef: FAIL, missing in the LEF: pb_valid
views_pin_order_wrong_edge_reason := ^pin order: FAIL.*edge differs: pb_valid (north in the file, east in the LEF)
views_test_ports_missing_port_reason := ^test ports: FAIL, not in the netlist: scan_out\[16\]
views_test_ports_short_chain_reason := ^chains: FAIL, length or domain differs: chain 3 (600 flops
views_liberty_no_generator_reason := ^liberty slow: FAIL.*the first line of tpe_top_slow.lib does not name flow/scripts/views.tcl

define expect_views_failure
	@rm -rf $(CHECKS_BUILD)/bad/$(1)
	@mkdir -p $(CHECKS_BUILD)/bad/$(1)
	@ln -s $(abspath $(wildcard $(VIEWS_DIR)/*)) $(CHECKS_BUILD)/bad/$(1)/
	@rm -f $(CHECKS_BUILD)/bad/$(1)/$(2)
	sed -f tests/cases/$(1).sed $(VIEWS_DIR)/$(2) > $(CHECKS_BUILD)/bad/$(1)/$(2)
	@if cmp -s $(VIEWS_DIR)/$(2) $(CHECKS_BUILD)/bad/$(1)/$(2); then \
	  echo "tests/cases/$(1).sed left $(VIEWS_DIR)/$(2) as it was"; exit 1; \
	fi
	@if CHECKS_BUILD=$(CHECKS_BUILD)/bad checks/views_check.sh $(CHECKS_BUILD)/bad/$(1) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; then \
	  echo "views_check passed $(CHECKS_BUILD)/bad/$(1)"; exit 1; \
	elif ! grep -q '$($(1)_reason)' $(CHECKS_BUILD)/bad/$(1).log; then \
	  grep ': FAIL' $(CHECKS_BUILD)/bad/$(1).log; echo "views_check failed on $(1) without '$($(1)_reason)'"; exit 1; \
	else \
	  echo "views_check failed on $(1), as it must: $$(grep -m1 '$($(1)_reason)' $(CHECKS_BUILD)/bad/$(1).log)"; \
	fi
endef

check-views-bad:
	$(call expect_views_failure,views_lef_missing_pin,tpe_top.lef)
	$(call expect_views_failure,views_pin_order_wrong_edge,tpe_top_pin_order.txt)
	$(call expect_views_failure,views_test_ports_missing_port,tpe_top_test_ports.txt)
	$(call expect_views_failure,views_test_ports_short_chain,tpe_top_test_ports.txt)
	$(call expect_views_failure,views_liberty_no_generator,tpe_top_slow.lib)
