# Project checks outside sign-off: make -f checks/checks.mk TARGET, or include from the top Makefile

SHELL := /bin/bash
CHECKS_BUILD ?= build/checks
NETLIST ?= build/flow/1_synth.v
export CHECKS_BUILD

.PHONY: check-four-state check-read-path check-vt check-scan check-own-bad check-views check-views-bad

check-four-state:
	checks/four_state_reset.sh $(NETLIST)

check-read-path:
	checks/read_path.sh $(NETLIST)

check-vt:
	checks/vt_mix.sh $(NETLIST)

check-scan:
	checks/scan_shift.sh $(NETLIST)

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
VIEWS_BAD := $(CHECKS_BUILD)/bad/views_lef_missing_pin
VIEWS_BAD_REASON := ^ports lef: FAIL, missing in the LEF: pb_valid

check-views:
	checks/views_check.sh $(VIEWS_DIR)

# The bad views link to the good ones, but for a LEF without pb_valid.
check-views-bad:
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@ln -s $(abspath $(wildcard $(VIEWS_DIR)/*)) $(VIEWS_BAD)/
	@rm -f $(VIEWS_BAD)/tpe_top.lef
	sed -f tests/cases/views_lef_missing_pin.sed $(VIEWS_DIR)/tpe_top.lef > $(VIEWS_BAD)/tpe_top.lef
	@if cmp -s $(VIEWS_DIR)/tpe_top.lef $(VIEWS_BAD)/tpe_top.lef; then \
	  echo "tests/cases/views_lef_missing_pin.sed left $(VIEWS_DIR)/tpe_top.lef as it was"; exit 1; \
	fi
	@if CHECKS_BUILD=$(CHECKS_BUILD)/bad checks/views_check.sh $(VIEWS_BAD) > $(CHECKS_BUILD)/bad/views_check.log 2>&1; then \
	  echo "views_check passed $(VIEWS_BAD)"; exit 1; \
	elif ! grep -q "$(VIEWS_BAD_REASON)" $(CHECKS_BUILD)/bad/views_check.log; then \
	  tail -5 $(CHECKS_BUILD)/bad/views_check.log; echo "views_check failed on $(VIEWS_BAD) without '$(VIEWS_BAD_REASON)'"; exit 1; \
	else \
	  echo "views_check failed on $(VIEWS_BAD), as it must: $$(grep -m1 '$(VIEWS_BAD_REASON)' $(CHECKS_BUILD)/bad/views_check.log)"; \
	fi
