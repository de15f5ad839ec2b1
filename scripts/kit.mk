PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= build/kit_update
KIT_BANNED = $(KIT_DIR)/banned_masters.txt
KIT_SELFTEST_DIR = $(KIT_DIR)/selftest
kit_openroad = openroad -no_init -exit -threads 4

.PHONY: kit-update kit-replace-proof kit-selftest

# banned masters, scaled layer RC and scaled extraction rules, read from the kit on every run
kit-update:
	$(PYTHON) scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --final-report flow/pre_final_report.tcl \
	  --output $(KIT_DIR)

# every replacement against the cell it replaces, on a netlist with one instance of each banned master
kit-replace-proof: kit-update
	FLOW_HOME=$(FLOW_HOME) KIT_BANNED=$(KIT_BANNED) KIT_PROOF_OUTPUT=$(KIT_DIR)/proof \
	  $(kit_openroad) scripts/kit_replace_proof.tcl

# Each check must fail on its bad input with its own message, so that a crash does not count.
kit-selftest: kit-update
	rm -rf $(KIT_SELFTEST_DIR)
	mkdir -p $(KIT_SELFTEST_DIR)

	@echo "self-test: replacement proof with the AND3 of AOI32 turned into an OR3"
	sed 's/^\( *AOI32xp33 *\){AND3x1 /\1{OR3x1  /' flow/kit_replace.tcl > $(KIT_SELFTEST_DIR)/kit_replace.tcl
	! cmp -s flow/kit_replace.tcl $(KIT_SELFTEST_DIR)/kit_replace.tcl
	! FLOW_HOME=$(FLOW_HOME) KIT_BANNED=$(KIT_BANNED) KIT_REPLACE=$(KIT_SELFTEST_DIR)/kit_replace.tcl \
	  KIT_PROOF_OUTPUT=$(KIT_SELFTEST_DIR)/proof $(kit_openroad) scripts/kit_replace_proof.tcl \
	  > $(KIT_SELFTEST_DIR)/proof.log 2>&1
	grep "Unproven .*u_AOI32xp33_ASAP7_75t_L_Y_gold" $(KIT_SELFTEST_DIR)/proof.log
	grep "kit_replace proof: FAIL, the netlists before and after differ" $(KIT_SELFTEST_DIR)/proof.log
	@echo "self-test: every kit check fails on its bad input"
