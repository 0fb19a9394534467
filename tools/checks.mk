CHECKS_BUILD ?= build/scripts
CHECK_CASES ?= tests/cases/checks
FLOW_OUT ?= build/flow/layout
CHECK_DEF ?= $(FLOW_OUT)/stitched.def
CHECK_THREADS ?= 2
CHECK_NETLIST ?= $(FLOW_OUT)/stitched.v
CHECK_CHAINS ?= $(FLOW_OUT)/scan_chains.rpt
CHECK_SPEF ?=
ROUTED_DEF ?= build/route/final.def
ROUTED_SPEF ?= build/route/final.spef
ROUTED_NETLIST ?= build/route/views/retry_decoder.v
# A routed layout is timed on its extraction by flow/extract.tcl (CHECK_SPEF), a placed one on estimates.
CHECK_TIMING_ENV := FLOW_DIR=flow FLOW_OUT=$(FLOW_OUT) TIMING_DEF=$(CHECK_DEF) TIMING_SPEF=$(CHECK_SPEF) \
  SDC_FILE=constraints/func.sdc FLOW_HOOKS=tools/hooks
CHECK_LAYPNR := laypnr -threads $(CHECK_THREADS) -exit
SCAN_SIMULATOR := poppy sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f
RESET_SIMULATOR := poppy sim --top reset_x_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f

CHECK_MODELS := $(CHECKS_BUILD)/models/cells.v

.PHONY: scan_shift reset_x bank_report clock_skew checks_cases checks_placed checks_routed

$(CHECK_MODELS): scripts/liberty_models.py
	python3 scripts/liberty_models.py --out $(@D) > /dev/null

scan_shift: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_MODELS)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --models $(CHECK_MODELS) \
	  --simulator "$(SCAN_SIMULATOR)" --out $(CHECKS_BUILD)/scan_shift

reset_x: $(CHECK_MODELS)
	python3 scripts/check_reset_x.py --models $(CHECK_MODELS) --simulator "$(RESET_SIMULATOR)" --out $(CHECKS_BUILD)/reset_x

# The tables are written afresh on every call, since the layout under test can be a placed or a routed one.
bank_report: $(CHECK_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECKS_BUILD)/bank_report
	for mode in func shift; do \
	  $(CHECK_TIMING_ENV) SDC_FILE=constraints/$$mode.sdc \
	    BANK_TSV=$(CHECKS_BUILD)/bank_report/bank_report_$$mode.tsv \
	    $(CHECK_LAYPNR) scripts/bank_report.tcl > $(CHECKS_BUILD)/bank_report/bank_report_$$mode.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/bank_report/bank_report_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_bank_report.py $(CHECKS_BUILD)/bank_report/bank_report_func.tsv \
	  --shift $(CHECKS_BUILD)/bank_report/bank_report_shift.tsv --summary $(CHECKS_BUILD)/bank_report/bank_report.rpt

clock_skew: $(CHECK_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECKS_BUILD)/clock_skew
	$(CHECK_TIMING_ENV) SKEW_TSV=$(CHECKS_BUILD)/clock_skew/clock_skew.tsv \
	  $(CHECK_LAYPNR) scripts/clock_skew.tcl > $(CHECKS_BUILD)/clock_skew/clock_skew.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/clock_skew/clock_skew.log; exit 1; }
	python3 scripts/check_clock_skew.py $(CHECKS_BUILD)/clock_skew/clock_skew.tsv \
	  --summary $(CHECKS_BUILD)/clock_skew/clock_skew.rpt

# the small scan netlist must pass, and a chain with an extra inversion or a wrong length must fail
checks_cases: checks_cases_tables $(CHECK_MODELS)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt --models $(CHECK_MODELS) --simulator "$(SCAN_SIMULATOR)" \
	  --out $(CHECKS_BUILD)/cases/scan_small
	python3 scripts/expect_failure.py --message "chain 6: the pattern arrives after 4 shifts inverted" -- \
	  python3 scripts/check_scan_shift.py --netlist $(CHECK_CASES)/scan_shift_inverted.v \
	  --chains $(CHECK_CASES)/scan_shift_small.rpt --models $(CHECK_MODELS) --simulator "$(SCAN_SIMULATOR)" \
	  --out $(CHECKS_BUILD)/cases/scan_inverted
	python3 scripts/expect_failure.py --message "chain 2: the pattern arrives after 4 shifts" -- \
	  python3 scripts/check_scan_shift.py --netlist $(CHECK_CASES)/scan_shift_small.v \
	  --chains $(CHECK_CASES)/scan_shift_long.rpt --models $(CHECK_MODELS) --simulator "$(SCAN_SIMULATOR)" \
	  --out $(CHECKS_BUILD)/cases/scan_long
	python3 scripts/expect_failure.py --message "irq is unknown" -- \
	  python3 scripts/check_reset_x.py --rtl $(CHECK_CASES)/reset_x_irq_unreset.sv --models $(CHECK_MODELS) \
	  --simulator "$(RESET_SIMULATOR)" --out $(CHECKS_BUILD)/cases/reset_x_irq

# all checks on one layout; the skew check waits for the clock tree
checks_placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k vt_mix reset_x scan_shift bank_report clock_gating scan_share

checks_routed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k vt_mix spares scan_shift bank_report clock_skew clock_gating scan_share \
	  port_buffers lef_check liberty_check CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) CHECK_NETLIST=$(ROUTED_NETLIST) \
	  CHECKS_BUILD=$(CHECKS_BUILD)/routed

# The ten worst endpoints, timed on the netlist and parasitics that sign-off read, one session per mode and
# corner. SIGNOFF_TIMING= leaves out the comparison with sign-off's worst slack.
SIGNOFF_OUT ?= build/signoff/retry_decoder
ENDPOINT_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
ENDPOINT_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
LIBERTY_COPIES ?= $(SIGNOFF_OUT)/liberty
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/timing

.PHONY: worst_endpoints

worst_endpoints:
	@mkdir -p $(CHECKS_BUILD)/worst_endpoints
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLOW_DIR=flow FLOW_OUT=$(FLOW_OUT) FLOW_HOOKS=tools/hooks SDC_FILE=constraints/$$mode.sdc ENDPOINT_CORNER=$$corner \
	      ENDPOINT_NETLIST=$(ENDPOINT_NETLIST) ENDPOINT_SPEF=$(ENDPOINT_PARASITICS)/$$corner.spef \
	      LIBERTY_COPIES=$(LIBERTY_COPIES) ENDPOINT_OUT=$(CHECKS_BUILD)/worst_endpoints/$${mode}_$$corner \
	      $(CHECK_LAYPNR) scripts/worst_endpoints.tcl > $(CHECKS_BUILD)/worst_endpoints/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(CHECKS_BUILD)/worst_endpoints/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/worst_endpoints.py $(CHECKS_BUILD)/worst_endpoints $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) \
	  --summary $(CHECKS_BUILD)/worst_endpoints/worst_endpoints.rpt
