include tools/tools.mk
include tools/checks.mk
include checks.mk
include tools/route.mk

SIGNOFF_CONFIG := signoff/retry_decoder.toml
CODE_RULES := structure girth odd_difference parity_rank slot detection_pairs

.PHONY: code code-check cases model-check bench bench-ci mutants early ci signoff

# generated code tables and test cases
code:
	python3 scripts/make_code.py

cases:
	python3 -m model cases

# The committed tables must equal a fresh generation, and every bad matrix must be rejected by its own rule.
code-check:
	rm -rf build/code && mkdir -p build/code
	python3 scripts/make_code.py --root build/code > build/code/make_code.log
	for file in model/code.json rtl/schedule_table.sv rtl/syndrome_table.sv; do cmp $$file build/code/$$file || exit 1; done
	python3 scripts/make_code.py --check model/code.json
	for rule in $(CODE_RULES); do python3 scripts/make_code.py --check tests/cases/code/$$rule.txt --expect $$rule || exit 1; done

model-check:
	python3 -m model selftest

# sign-off groups
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# bench, coverage and mutants, as continuous integration runs them
bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench-ci

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

early: $(FLOW_OUT)/stitched.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/stitched.def --out build/signoff/early

ci: code-check model-check bench-ci flow_ci checks_cases checks_placed early

# the whole flow from synthesis to the GDS and views, then every check (SIGNOFF_ARGS=--record or --release)
SIGNOFF_ARGS ?=
signoff: route
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
