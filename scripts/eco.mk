ECO_WORK ?= build/hdr_to_sdr_eco
ECO_FROZEN ?= $(or $(flow_results),build/hdr_to_sdr/results/asap7/hdr_to_sdr/base)
ECO_THREADS ?= 8
# Setup is won back to 12 ps by Vt swaps, which move no wire, so that sign-off reads 10 ps at the slow corner
# (r12e: 1.1 ps on the ECO's extraction, 1.5 ps at sign-off). Window 2, whose repair routes the block again,
# runs only for what the update breaks.
ECO_VT_SETUP_MARGIN ?= 12
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 2
ECO_ROUTE_INCREMENTAL ?= 0
# The ECO session holds this lock while it runs, so that its detailed routing never meets another run's;
# runs that share a machine give it the same path.
ECO_LOCK ?= build/drt.lock
KIT_DIR ?= build/kit_update

eco_results = $(ECO_WORK)/results/asap7/hdr_to_sdr/base
eco_logs = $(ECO_WORK)/logs/asap7/hdr_to_sdr/base
eco_reports = $(ECO_WORK)/reports/asap7/hdr_to_sdr/base
eco_objects = $(ECO_WORK)/objects/asap7/hdr_to_sdr/base
eco_kit = $(KIT_DIR)/banned_masters.txt $(KIT_DIR)/setRC_scaled.tcl $(KIT_DIR)/rcx_patterns_scaled.rules
eco_scripts = flow/eco.tcl flow/eco/record.tcl flow/eco/route.tcl flow/eco/vt_swap.tcl flow/eco/wire_diff.py flow/kit_replace.tcl

# the flow's own stages in the ECO's folder, timed with the updated kit's layer RC and extraction rules
eco_orfs = $(flow_orfs) WORK_HOME=$(CURDIR)/$(ECO_WORK) DONT_USE_CELLS='$(flow_dont_use_layout)' \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns_scaled.rules LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC_scaled.tcl

.PHONY: eco eco-before eco-signoff eco-clean

eco: $(ECO_WORK)/6_final.odb $(ECO_WORK)/6_final.gds

$(eco_kit):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) kit-update

# the frozen run, copied once, so that a later run of the flow leaves the ECO's start alone
$(ECO_WORK)/frozen/6_final.odb:
	mkdir -p $(@D)
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_FROZEN)/1_2_yosys.v $(@D)/
	cp $(ECO_FROZEN)/6_final.odb $@

$(eco_objects)/vars.tcl: flow/config.mk flow/flow.mk
	$(eco_orfs) vars

# The session holds the router's lock from start to end, because its detailed_route cannot wait on its own.
$(eco_results)/6_1_fill.odb: $(ECO_WORK)/frozen/6_final.odb $(eco_objects)/vars.tcl $(eco_kit) $(eco_scripts) constraints/func.sdc
	mkdir -p $(eco_results) $(eco_logs) $(eco_reports)
	FLOW_HOME=$(FLOW_HOME) ECO_VARS=$(eco_objects)/vars.tcl ECO_START=$(ECO_WORK)/frozen/6_final.odb \
	  ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_RCX_RULES=$(KIT_DIR)/rcx_patterns_scaled.rules \
	  ECO_THREADS=$(ECO_THREADS) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_INCREMENTAL=$(ECO_ROUTE_INCREMENTAL) ECO_BANNED=$(KIT_DIR)/banned_masters.txt \
	  ECO_SET_RC=$(KIT_DIR)/setRC_scaled.tcl ECO_RESULTS=$(eco_results) ECO_REPORTS=$(eco_reports) \
	  flock $(ECO_LOCK) openroad -no_init -exit -threads $(ECO_THREADS) flow/eco.tcl > $(eco_logs)/5_eco.log 2>&1 \
	  || { tail -30 $(eco_logs)/5_eco.log; exit 1; }
	grep "^eco " $(eco_logs)/5_eco.log

# final report, netlist, extraction and GDS as the flow writes them
$(ECO_WORK)/6_final.odb: $(eco_results)/6_1_fill.odb
	$(eco_orfs) do-6_report
	cp $(eco_results)/6_final.odb $@
	cat $(eco_reports)/6_corner_slack.rpt

$(ECO_WORK)/6_final.gds: $(ECO_WORK)/6_final.odb
	$(eco_orfs) do-gds
	cp $(eco_results)/6_final.gds $@

# the frozen database through the same final report, for the slack before the ECO on the updated kit
eco_before = $(ECO_WORK)/before/results/asap7/hdr_to_sdr/base

eco-before: $(ECO_WORK)/frozen/6_final.odb $(eco_kit)
	mkdir -p $(eco_before)
	cp $(ECO_WORK)/frozen/6_final.odb $(eco_before)/6_1_fill.odb
	cp $(ECO_WORK)/frozen/6_final.sdc $(eco_before)/6_1_fill.sdc
	$(eco_orfs) WORK_HOME=$(CURDIR)/$(ECO_WORK)/before do-6_report
	cat $(ECO_WORK)/before/reports/asap7/hdr_to_sdr/base/6_corner_slack.rpt

eco-signoff: eco
	signoff run signoff/hdr_to_sdr_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D eco=$(ECO_WORK)

eco-clean:
	rm -rf $(ECO_WORK)
