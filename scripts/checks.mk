CHECK_DB ?= build/flow/final.odb
CHECK_SPEF ?= build/flow/views/rsm_slow.spef
SIGNOFF_OUT ?= build/signoff/rsm
CHECKS_SELFTEST_DB ?= $(CHECK_DB)
CHECKS_BUILD := $(CURDIR)/build/checks
CHECKS_THREADS := 3
CHECK_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The full report goes to the log and the terminal, without the tool banner. The result
# line is printed again last, and a run that gives none fails.
# $(1) check name, $(2) command
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@( $(2) ) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v -E '^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO ORD|\[WARNING ORD-0039|[a-z ]+: (PASS|FAIL))' \
	  $(CHECKS_BUILD)/$(1).log; \
	result=$$(grep -E '^[a-z ]+: (PASS|FAIL)' $(CHECKS_BUILD)/$(1).log | tail -n 1); \
	if [ -z "$$result" ]; then result="$(1): FAIL no result, see $(CHECKS_BUILD)/$(1).log"; status=1; fi; \
	echo "$$result"; \
	if [ $$status -ne 0 ] || ! echo "$$result" | grep -q ': PASS'; then exit 1; fi
endef

.PHONY: checks check-clock-tree check-em check-clock-ndr checks-selftest report-ir-em

checks: check-clock-tree check-em check-clock-ndr

check-clock-tree:
	$(call run_check,clock_tree,env CHECK_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) RSM_ROOT=$(CURDIR) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_clock_tree.tcl)

check-em:
	$(call run_check,em,openroad -python -exit scripts/check_em.py --ir $(SIGNOFF_OUT)/ir \
	  --db $(CHECK_DB) --lef $(CHECK_LEF))

check-clock-ndr:
	$(call run_check,clock_ndr,env CHECK_DB=$(CHECK_DB) openroad -exit -no_init scripts/check_clock_ndr.tcl)

checks-selftest:
	env CHECK_DB=$(CHECKS_SELFTEST_DB) CHECKS_BUILD=$(CHECKS_BUILD)/selftest CHECK_LEF=$(CHECK_LEF) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) THREADS=$(CHECKS_THREADS) RSM_ROOT=$(CURDIR) bash tests/cases/checks/selftest.sh

# IR drop, current density and tap currents of sign-off's peak-workload run, into build/reports
report-ir-em:
	openroad -python -exit scripts/report_ir_em.py --signoff $(SIGNOFF_OUT) --config $(SIGNOFF_CONFIG) \
	  --db $(CHECK_DB) --lef $(CHECK_LEF) --out $(CURDIR)/build/reports/ir_em_peak.txt
