PYTHON ?= python3
SIGNOFF_JOBS ?= 8
CONFIG = signoff/hdr_to_sdr.toml

.DEFAULT_GOAL := all

include flow/flow.mk
include scripts/checks.mk
-include scripts/kit.mk scripts/eco.mk scripts/handoff.mk
-include scripts/clock_transition.mk
-include scripts/power_windows.mk

.PHONY: all test tables cases generated-check model-test bench function early signoff own-checks-eco layout-image ci clean

all: final

# what CI runs on every landing
# Under make -j the function groups run beside the flow. The self-test's tree database is then built
# by this make after placement, so that no second make runs the flow at the same time.
test: model-test generated-check function flow-check early own-checks-selftest

ifneq ($(filter test,$(MAKECMDGOALS)),)
$(CHECKS_TREE_ODB): | cts
$(CHECKS_SELFTEST_ODB): | place
endif

# generated sources, committed with their generators
tables:
	$(PYTHON) model/coefficients.py

cases:
	$(PYTHON) model/make_cases.py

# the committed tables and cases equal what their generators write now
generated-check:
	rm -rf build/generated
	$(PYTHON) model/coefficients.py --out build/generated
	$(PYTHON) model/make_cases.py --output build/generated/tests/cases
	diff -r rtl/coefficients build/generated/rtl/coefficients
	diff rtl/tables_pkg.sv build/generated/rtl/tables_pkg.sv
	diff model/tables.json build/generated/model/tables.json
	diff -r -x README.rst tests/cases build/generated/tests/cases

model-test:
	$(PYTHON) model/test_model.py

# sign-off groups that need only the sources
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(flow_results)/3_place.odb

# the command and the project's own checks both run, and the target fails if either fails
# The frozen level first, then the kit-update ECO on its routed database.
signoff: final
	@status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# the own checks on the ECO's database, its clock tree on the updated kit's extraction
own-checks-eco:
	@status=0; $(MAKE) --no-print-directory own-checks CHECKS_ODB=$(ECO_WORK)/6_final.odb \
	  CHECKS_SPEF=$(eco_results)/6_final.spef CHECKS_DIR=build/checks_eco || status=1; \
	$(MAKE) --no-print-directory banned-check ODB=$(ECO_WORK)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory macro-check ODB=$(ECO_WORK)/6_final.odb || status=1; \
	exit $$status

# the routed layout picture of the README, written from the final DEF
layout-image:
	klayout -zz -r scripts/layout_image.py -rd layout=$(flow_results)/6_final.def -rd image=doc/layout.png

ci:
	.ci/run

clean: flow-clean
	rm -rf build/signoff build/generated
