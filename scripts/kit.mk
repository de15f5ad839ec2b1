PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= build/kit_update
KIT_BANNED = $(KIT_DIR)/banned_masters.txt
KIT_SELFTEST_DIR = $(KIT_DIR)/selftest
KIT_FROZEN_ODB ?= $(or $(flow_results),build/hdr_to_sdr/results/asap7/hdr_to_sdr/base)/6_final.odb
REF ?= $(KIT_FROZEN_ODB)
FINAL_ODB ?= $(KIT_FROZEN_ODB)
HEADROOM_DIR ?= build/headroom
kit_openroad = openroad -no_init -exit -threads 4

.PHONY: kit-update kit-replace-proof headroom banned-check macro-check kit-selftest

# banned masters, scaled layer RC and scaled extraction rules, read from the kit on every run
kit-update:
	$(PYTHON) scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --final-report flow/pre_final_report.tcl \
	  --output $(KIT_DIR)

# every replacement against the cell it replaces, on a netlist with one instance of each banned master
kit-replace-proof: kit-update
	FLOW_HOME=$(FLOW_HOME) KIT_BANNED=$(KIT_BANNED) KIT_PROOF_OUTPUT=$(KIT_DIR)/proof \
	  $(kit_openroad) scripts/kit_replace_proof.tcl

# The frozen database timed with the scaled extraction rules next to the kit's, and the banned cells replaced on
# a scratch copy. The clock tree rows come from the project's own script, whose exit status (its caps) is
# left out here, so a missing row is the only failure.
headroom_run = HEADROOM_DIR=$(HEADROOM_DIR) HEADROOM_ODB=$(HEADROOM_DIR)/final.odb HEADROOM_SDC=constraints/func.sdc \
  HEADROOM_LIBRARIES=$(HEADROOM_DIR)/libraries.txt HEADROOM_KIT=$(KIT_DIR) HEADROOM_REPLACE=flow/kit_replace.tcl \
  HEADROOM_SOURCE=$(FINAL_ODB) $(kit_openroad) scripts/headroom.tcl

headroom: kit-update
	test -r $(FINAL_ODB)
	rm -rf $(HEADROOM_DIR)
	mkdir -p $(HEADROOM_DIR)
	cp $(FINAL_ODB) $(HEADROOM_DIR)/final.odb
	$(flow_orfs) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-RCX_RULES \
	  > $(HEADROOM_DIR)/flow_files.txt
	grep -E "^(SLOW|FAST)_LIB_FILES: " $(HEADROOM_DIR)/flow_files.txt > $(HEADROOM_DIR)/libraries.txt
	echo "TYPICAL_LIB_FILES: $$(sed -n 's/^\(TC_NLDM_LIB_FILES\|ADDITIONAL_LIBS\): //p' $(HEADROOM_DIR)/flow_files.txt | tr '\n' ' ')" \
	  >> $(HEADROOM_DIR)/libraries.txt
	test $$(wc -l < $(HEADROOM_DIR)/libraries.txt) = 3
	sed -n 's/^RCX_RULES: //p' $(HEADROOM_DIR)/flow_files.txt > $(HEADROOM_DIR)/kit_rules.txt
	test -r "$$(cat $(HEADROOM_DIR)/kit_rules.txt)"

	HEADROOM_STEP=extract HEADROOM_RULES=$$(cat $(HEADROOM_DIR)/kit_rules.txt) HEADROOM_SPEF=$(HEADROOM_DIR)/kit.spef \
	  $(headroom_run) > $(HEADROOM_DIR)/extract.kit.log 2>&1 || { tail -5 $(HEADROOM_DIR)/extract.kit.log; exit 1; }
	HEADROOM_STEP=extract HEADROOM_RULES=$(KIT_DIR)/rcx_patterns_scaled.rules HEADROOM_SPEF=$(HEADROOM_DIR)/scaled.spef \
	  $(headroom_run) > $(HEADROOM_DIR)/extract.scaled.log 2>&1 || { tail -5 $(HEADROOM_DIR)/extract.scaled.log; exit 1; }

	@for parasitics in kit scaled; do for corner in slow fast typical; do \
	  log=$(HEADROOM_DIR)/time.$$parasitics.$$corner.log; \
	  HEADROOM_STEP=time HEADROOM_CORNER=$$corner HEADROOM_PARASITICS=$$parasitics \
	    HEADROOM_SPEF=$(HEADROOM_DIR)/$$parasitics.spef $(headroom_run) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep "^headroom time: " $$log; \
	  log=$(HEADROOM_DIR)/clock.$$parasitics.$$corner.log; \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_ODB=$(HEADROOM_DIR)/final.odb CLOCK_TREE_SPEF=$(HEADROOM_DIR)/$$parasitics.spef \
	    CLOCK_TREE_SDC=constraints/func.sdc CLOCK_TREE_CORNER=$$corner CLOCK_TREE_LIBRARIES=$(HEADROOM_DIR)/libraries.txt \
	    $(kit_openroad) scripts/clock_tree.tcl > $$log 2>&1; \
	  grep "^clock tree row: " $$log | sed "s/^clock tree row: /$$parasitics /" >> $(HEADROOM_DIR)/clock.txt; \
	  grep "^clock tree row: " $$log || { tail -5 $$log; exit 1; }; \
	done; done

	HEADROOM_STEP=replace $(headroom_run) > $(HEADROOM_DIR)/replace.log 2>&1 || { tail -5 $(HEADROOM_DIR)/replace.log; exit 1; }
	HEADROOM_STEP=summary $(headroom_run) | grep -v "^OpenROAD\|^Features\|license\|^\[INFO ORD"
	test -s $(HEADROOM_DIR)/summary.txt

# every instance of a banned master in ODB
banned-check: kit-update
	BANNED_ODB=$(ODB) BANNED_LIST=$(KIT_BANNED) $(kit_openroad) scripts/check_banned.tcl

# macro names, origins and orientations of ODB against REF, the frozen database unless given
macro-check:
	MACRO_ODB=$(ODB) MACRO_REFERENCE=$(REF) $(kit_openroad) scripts/check_macros.tcl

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
	@echo "self-test: kit update with an unparsed line in a copy of the layer RC"
	mkdir -p $(KIT_SELFTEST_DIR)/platform
	ln -s $(FLOW_HOME)/platforms/asap7/lib $(KIT_SELFTEST_DIR)/platform/lib
	cp $(FLOW_HOME)/platforms/asap7/config.mk $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(KIT_SELFTEST_DIR)/platform/
	sed 's/^set_layer_rc -layer M4 .*/set_layer_rc -layer M4 -resistance/' $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  > $(KIT_SELFTEST_DIR)/platform/setRC.tcl
	! $(PYTHON) scripts/kit_update.py --platform $(KIT_SELFTEST_DIR)/platform --output $(KIT_SELFTEST_DIR)/kit_update \
	  > $(KIT_SELFTEST_DIR)/kit_update.log 2>&1
	grep "kit_update: FAIL, .*setRC.tcl:[0-9]*: option -resistance without a value" $(KIT_SELFTEST_DIR)/kit_update.log

	@echo "self-test: banned cells and macros on copies of the frozen database"
	BAD_ODB=$(KIT_FROZEN_ODB) BAD_OUTPUT=$(KIT_SELFTEST_DIR) $(kit_openroad) scripts/kit_bad_inputs.tcl
	! BANNED_ODB=$(KIT_SELFTEST_DIR)/banned.odb BANNED_LIST=$(KIT_BANNED) $(kit_openroad) scripts/check_banned.tcl \
	  > $(KIT_SELFTEST_DIR)/banned.log 2>&1
	sed -n 's/^banned cells: \(.* [A-Za-z0-9]*_ASAP7_75t_S*L\)$$/\1/p' $(KIT_SELFTEST_DIR)/banned.log | sort \
	  > $(KIT_SELFTEST_DIR)/banned_listed.txt
	sort $(KIT_SELFTEST_DIR)/banned_instances.txt | diff - $(KIT_SELFTEST_DIR)/banned_listed.txt
	grep "banned cells: FAIL, $$(wc -l < $(KIT_SELFTEST_DIR)/banned_instances.txt) banned instances" $(KIT_SELFTEST_DIR)/banned.log
	! MACRO_ODB=$(KIT_SELFTEST_DIR)/macros_changed.odb MACRO_REFERENCE=$(KIT_FROZEN_ODB) $(kit_openroad) \
	  scripts/check_macros.tcl > $(KIT_SELFTEST_DIR)/macros.log 2>&1
	grep -F "$$(sed -n 1p $(KIT_SELFTEST_DIR)/macros_changed.txt) is at" $(KIT_SELFTEST_DIR)/macros.log
	grep -F "$$(sed -n 2p $(KIT_SELFTEST_DIR)/macros_changed.txt) is M" $(KIT_SELFTEST_DIR)/macros.log
	grep "macros: FAIL, 2 differences" $(KIT_SELFTEST_DIR)/macros.log
	@echo "self-test: every kit check fails on its bad input"
