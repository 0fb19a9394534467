CHECKS_BUILD ?= build/scripts
CHECK_CASES ?= tests/cases/checks
FLOW_OUT ?= build/flow/layout
CHECK_DEF ?= $(FLOW_OUT)/stitched.def
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.PHONY: vt_mix checks_cases_tables

vt_mix:
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF)

# each check must fail on its bad input, with its own message
checks_cases_tables:
	python3 scripts/expect_failure.py --message "over the limit of 28%" -- \
	  python3 scripts/check_vt_mix.py --def $(CHECK_CASES)/vt_mix_over.def
	python3 scripts/expect_failure.py --message "bank 5: read latency is 2 and 3 edges" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_extra_stage.tsv
	python3 scripts/expect_failure.py --message "bank 2: write memory setup slack -12.5 ps" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_negative_setup.tsv
	python3 scripts/expect_failure.py --message "bank 3: write latency is 3 and 3 edges" -- \
	  python3 scripts/check_bank_report.py $(CHECK_CASES)/bank_report_no_hold.tsv
	python3 scripts/expect_failure.py --message "no clock tree in this layout" -- \
	  python3 scripts/check_clock_skew.py $(CHECK_CASES)/clock_skew_no_tree.tsv
	python3 scripts/expect_failure.py --message "the axi_clk tree is" -- \
	  python3 scripts/check_clock_skew.py $(CHECK_CASES)/clock_skew_unbalanced.tsv
