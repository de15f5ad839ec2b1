HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(or $(flow_results),build/hdr_to_sdr/results/asap7/hdr_to_sdr/base)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
# a sign-off run's folder gives the IR drop report; without one the drop is analyzed here
HANDOFF_SIGNOFF ?=
ECO_ODB ?= build/hdr_to_sdr_eco/6_final.odb
ECO_GDS ?= $(ECO_ODB:.odb=.gds)
ECO_SIGNOFF ?=
ECO_RULES ?= $(wildcard $(or $(KIT_DIR),build/kit_update)/rcx_patterns_scaled.rules)

handoff_kit = $(FLOW_HOME)/platforms/asap7
handoff_kit_rules = $(handoff_kit)/rcx_patterns.rules
handoff_tech_lef = $(handoff_kit)/lef/asap7_tech_1x_201209.lef
handoff_openroad = env -u FLOW_SCAN_EN_FREE -u FLOW_PORT_HOLD_MARGIN openroad -no_init -exit -threads 4
handoff_design = hdr_to_sdr
handoff_memories = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64

# corner, the kit's process letters and the supply of its Liberty
handoff_corners = slow:SS:0.63 typical:TT:0.70 fast:FF:0.77
handoff_field = $(word $(2),$(subst :, ,$(1)))

# every Vt flavor at one corner, and the memories' only view
handoff_liberty = $(foreach flavor,LVT RVT SLVT,$(addprefix $(handoff_kit)/lib/NLDM/asap7sc7p5t_,\
  AO_$(flavor)_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz \
  SEQ_$(flavor)_$(1)_nldm_220123.lib SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz)) \
  $(foreach memory,$(handoff_memories),$(handoff_kit)/lib/NLDM/$(memory).lib)

# The functional mode holds scan_en at 0, and these outputs are tied low, so their views have no arc.
handoff_untimed = scan_en m_pix_tdata[31] m_pix_tdata[30] cfg_bresp[0] cfg_rresp[0]

define handoff_newline


endef

.PHONY: handoff handoff-frozen handoff-eco handoff-level

# the levels run one after the other, so that no two sessions of Liberty overlap
handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-frozen
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-eco

handoff-frozen:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-level LEVEL=$(handoff_design) \
	  LEVEL_ODB=$(HANDOFF_ODB) LEVEL_GDS=$(HANDOFF_GDS) LEVEL_RULES=$(handoff_kit_rules) LEVEL_SIGNOFF=$(HANDOFF_SIGNOFF)

# The ECO level is skipped only while its database does not exist at the default place. A database that was
# named on the command line must be readable.
handoff_eco_named = $(filter command line environment environment override override,$(origin ECO_ODB))

handoff-eco:
	@if [ -z "$(handoff_eco_named)" ] && [ ! -e $(ECO_ODB) ]; then \
	  echo "handoff: the ECO level is not built ($(ECO_ODB) does not exist), so its views are not written"; exit 0; fi; \
	if [ -z "$(ECO_RULES)" ]; then \
	  echo "handoff: no scaled extraction rules from the kit update, so the ECO is extracted with the kit's rules"; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-level LEVEL=$(handoff_design)_eco \
	  LEVEL_ODB=$(ECO_ODB) LEVEL_GDS=$(ECO_GDS) LEVEL_RULES=$(or $(ECO_RULES),$(handoff_kit_rules)) \
	  LEVEL_SIGNOFF=$(ECO_SIGNOFF)

handoff_out = $(HANDOFF_DIR)/$(LEVEL)
handoff_env = HANDOFF_ODB=$(LEVEL_ODB) HANDOFF_OUTPUT=$(handoff_out) HANDOFF_DESIGN=$(handoff_design)
handoff_run = $(1) > $(handoff_out)/logs/$(2).log 2>&1 || \
  { tail -20 $(handoff_out)/logs/$(2).log; echo "handoff: FAIL in $(2), see $(handoff_out)/logs/$(2).log"; exit 1; }

# one session for each corner, each with only its own Liberty
define handoff_views
@echo "handoff $(LEVEL): views at the $(call handoff_field,$(1),1) corner"
@$(call handoff_run,$(handoff_env) HANDOFF_CORNER=$(call handoff_field,$(1),1) \
  HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_field,$(1),2))" HANDOFF_RULES=$(LEVEL_RULES) \
  HANDOFF_VOLTAGE=$(call handoff_field,$(1),3) HANDOFF_MODEL_SDC=$(handoff_out)/work/func_model.sdc \
  $(handoff_openroad) scripts/handoff/views.tcl,views_$(call handoff_field,$(1),1))
endef

# The drop is analyzed in the typical functional session when no sign-off run is given.
define handoff_timing
@echo "handoff $(LEVEL): timing of $(2) at the $(call handoff_field,$(1),1) corner"
@$(call handoff_run,$(handoff_env) HANDOFF_CORNER=$(call handoff_field,$(1),1) HANDOFF_MODE=$(2) \
  HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_field,$(1),2))" HANDOFF_SDC=constraints/$(2).sdc \
  HANDOFF_WRITE_SDC=$(handoff_out)/sdc/$(handoff_design)_$(2)_$(call handoff_field,$(1),1).resolved.sdc \
  $(if $(LEVEL_SIGNOFF)$(filter-out typical:func,$(call handoff_field,$(1),1):$(2)),,HANDOFF_IR=1 \
  HANDOFF_VOLTAGE=$(call handoff_field,$(1),3) HANDOFF_LAYER_RC=flow/layer_rc.tcl) \
  $(handoff_openroad) scripts/handoff/timing.tcl,timing_$(2)_$(call handoff_field,$(1),1))
endef

# write_timing_model counts an input's driving cell into every arc of the view, so the views are written from
# a copy of the functional SDC without set_driving_cell. The SoC's timer adds its own drivers.
handoff-level:
	@test -n "$(LEVEL)" || { echo "handoff: no LEVEL"; exit 1; }
	@echo "handoff $(LEVEL): $(LEVEL_ODB) into $(handoff_out)"
	@test -r $(LEVEL_ODB) || { echo "handoff: FAIL, cannot read the database $(LEVEL_ODB)"; exit 1; }
	@test -r $(LEVEL_GDS) || { echo "handoff: FAIL, cannot read the layout $(LEVEL_GDS)"; exit 1; }
	@test -r $(LEVEL_RULES) || { echo "handoff: FAIL, cannot read the extraction rules $(LEVEL_RULES)"; exit 1; }
	rm -rf $(handoff_out)
	mkdir -p $(addprefix $(handoff_out)/,gds lef lib spef sdc verilog reports logs work)
	date +%s > $(handoff_out)/work/start

	@echo "handoff $(LEVEL): layout, constraints, abstract and netlist"
	cp $(LEVEL_GDS) $(handoff_out)/gds/$(handoff_design).gds
	cp constraints/func.sdc constraints/shift.sdc $(handoff_out)/sdc/
	@$(call handoff_run,$(handoff_env) $(handoff_openroad) scripts/handoff/abstract.tcl,abstract)

	sed '/^\s*set_driving_cell/d' constraints/func.sdc > $(handoff_out)/work/func_model.sdc
	@! cmp -s constraints/func.sdc $(handoff_out)/work/func_model.sdc || \
	  { echo "handoff: FAIL, constraints/func.sdc has no set_driving_cell to remove"; exit 1; }
	@! grep -n "set_driving_cell" $(handoff_out)/work/func_model.sdc || \
	  { echo "handoff: FAIL, a set_driving_cell is left in the model's SDC"; exit 1; }
	$(foreach corner,$(handoff_corners),$(call handoff_views,$(corner))$(handoff_newline))
	printf "%-8s %-6s %10s %10s\n" corner mode setup_ps hold_ps > $(handoff_out)/reports/timing_summary.txt
	printf "%-8s %-6s %-8s %-8s %10s %10s\n" corner mode launch capture setup_ps hold_ps \
	  > $(handoff_out)/reports/clock_crossing.txt
	$(foreach corner,$(handoff_corners),$(foreach mode,func shift,$(call handoff_timing,$(corner),$(mode))$(handoff_newline)))

	@echo "handoff $(LEVEL): IR drop and Vt mix"
	@$(call handoff_run,python3 scripts/handoff/ir_report.py --odb $(LEVEL_ODB) \
	  $(if $(LEVEL_SIGNOFF),--signoff $(LEVEL_SIGNOFF),--log $(handoff_out)/logs/timing_func_typical.log) \
	  --output $(handoff_out)/reports/ir_drop.rpt,ir_report)
	@$(call handoff_run,$(handoff_openroad) -python scripts/vt_mix.py $(LEVEL_ODB),vt_mix)
	grep "^vt_mix" $(handoff_out)/logs/vt_mix.log > $(handoff_out)/reports/vt_mix.rpt

	@echo "handoff $(LEVEL): views read back"
	@$(call handoff_run,openroad -python -no_init -exit scripts/handoff/check_abstract.py --odb $(LEVEL_ODB) \
	  --tech-lef $(handoff_tech_lef) --lef $(handoff_out)/lef/$(handoff_design).lef \
	  --verilog $(handoff_out)/verilog/$(handoff_design).v --design $(handoff_design) \
	  --obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9,check_abstract)
	@$(call handoff_run,python3 scripts/handoff/check_liberty.py --design $(handoff_design) \
	  --lef $(handoff_out)/lef/$(handoff_design).lef --untimed $(handoff_untimed) \
	  $(foreach corner,$(handoff_corners),--view $(call handoff_field,$(corner),1)=$(call handoff_field,$(corner),3)=$(handoff_out)/lib/$(handoff_design)_$(call handoff_field,$(corner),1).lib),check_liberty)
	@$(call handoff_run,HANDOFF_DESIGN=$(handoff_design) \
	  HANDOFF_VIEWS="$(foreach corner,$(handoff_corners),$(handoff_out)/lib/$(handoff_design)_$(call handoff_field,$(corner),1).lib)" \
	  sta -no_init -exit scripts/handoff/read_liberty.tcl,check_read_back)
	grep -q "handoff read-back: PASS" $(handoff_out)/logs/check_read_back.log
	@$(call handoff_run,$(PYTHON_EXE) scripts/handoff/check_gds.py --design $(handoff_design) \
	  --lef $(handoff_out)/lef/$(handoff_design).lef $(handoff_out)/gds/$(handoff_design).gds,check_gds)
	grep -h "^handoff" $(addprefix $(handoff_out)/logs/,check_abstract.log check_liberty.log check_read_back.log \
	  check_gds.log) > $(handoff_out)/reports/checks.rpt
	awk 'FNR > 1 || NR == 1' $(handoff_out)/reports/clock_arrival_*.txt > $(handoff_out)/reports/clock_arrival.txt

	@echo "handoff $(LEVEL): manifest"
	{ echo "level $(LEVEL)"; \
	  echo "database $(LEVEL_ODB) sha256 $$(sha256sum < $(LEVEL_ODB) | cut -d' ' -f1)"; \
	  echo "layout $(LEVEL_GDS) sha256 $$(sha256sum < $(LEVEL_GDS) | cut -d' ' -f1)"; \
	  echo "extraction rules $(LEVEL_RULES)"; \
	  echo "sign-off run $(or $(LEVEL_SIGNOFF),none, IR drop analyzed here)"; \
	  echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "run time $$(( $$(date +%s) - $$(cat $(handoff_out)/work/start) )) s"; \
	  echo; cd $(handoff_out) && find gds lef lib spef sdc verilog reports -type f -printf "%12s  %p\n" | sort -k2; \
	} > $(handoff_out)/reports/manifest.txt
	@cat $(handoff_out)/reports/manifest.txt

# Each check of the views must fail on a damaged copy with its own message, so that a crash does not count.
# The copies are made from the frozen level's views, which must exist.
handoff_good = $(HANDOFF_DIR)/$(handoff_design)
handoff_bad = $(HANDOFF_DIR)/selftest

.PHONY: handoff-selftest

handoff-selftest:
	@test -f $(handoff_good)/reports/manifest.txt || { echo "handoff self-test: run make handoff-frozen first"; exit 1; }
	rm -rf $(handoff_bad)
	mkdir -p $(handoff_bad)

	@echo "self-test: abstract without the pin cfg_irq and without its M5 obstruction"
	awk '/^  PIN cfg_irq$$/ {skip = 1} !skip {print} /^  END cfg_irq$$/ {skip = 0}' $(handoff_good)/lef/$(handoff_design).lef \
	  | awk '/^    LAYER M5 ;$$/ && obstruction {getline; next} /^  OBS$$/ {obstruction = 1} {print}' \
	  > $(handoff_bad)/$(handoff_design).lef
	! openroad -python -no_init -exit scripts/handoff/check_abstract.py --odb $(HANDOFF_ODB) \
	  --tech-lef $(handoff_tech_lef) --lef $(handoff_bad)/$(handoff_design).lef \
	  --verilog $(handoff_good)/verilog/$(handoff_design).v --design $(handoff_design) \
	  --obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9 > $(handoff_bad)/abstract.log 2>&1
	grep "handoff abstract: port cfg_irq has no pin in the abstract" $(handoff_bad)/abstract.log
	grep "handoff abstract: no obstruction over the whole outline on M5" $(handoff_bad)/abstract.log
	grep -x "handoff abstract: FAIL" $(handoff_bad)/abstract.log

	@echo "self-test: the slow view given as the fast one, as a session with both corners would write it"
	! python3 scripts/handoff/check_liberty.py --design $(handoff_design) --lef $(handoff_good)/lef/$(handoff_design).lef \
	  --untimed $(handoff_untimed) --view slow=0.63=$(handoff_good)/lib/$(handoff_design)_slow.lib \
	  --view fast=0.77=$(handoff_good)/lib/$(handoff_design)_slow.lib > $(handoff_bad)/liberty.log 2>&1
	grep "handoff liberty: fast: nom_voltage 0.63, expected 0.77" $(handoff_bad)/liberty.log
	grep "handoff liberty: [0-9]* arcs are not faster at fast than at slow" $(handoff_bad)/liberty.log
	grep -x "handoff liberty: FAIL" $(handoff_bad)/liberty.log

	@echo "self-test: a Liberty view cut short"
	head -c 100000 $(handoff_good)/lib/$(handoff_design)_typical.lib > $(handoff_bad)/$(handoff_design)_typical.lib
	! HANDOFF_DESIGN=$(handoff_design) HANDOFF_VIEWS=$(handoff_bad)/$(handoff_design)_typical.lib \
	  sta -no_init -exit scripts/handoff/read_liberty.tcl > $(handoff_bad)/read_back.log 2>&1
	grep "handoff read-back: FAIL" $(handoff_bad)/read_back.log

	@echo "self-test: the layout against an abstract of another size"
	sed 's/^  SIZE .*/  SIZE 243.54 BY 120.0 ;/' $(handoff_good)/lef/$(handoff_design).lef > $(handoff_bad)/size.lef
	! $(PYTHON_EXE) scripts/handoff/check_gds.py --design $(handoff_design) --lef $(handoff_bad)/size.lef \
	  $(handoff_good)/gds/$(handoff_design).gds > $(handoff_bad)/gds.log 2>&1
	grep "handoff gds: FAIL, the layout's extent differs" $(handoff_bad)/gds.log

	@echo "self-test: an IR report from a sign-off run of another database"
	mkdir -p $(handoff_bad)/signoff
	echo '{"inputs": {"odb": "0"}, "checks": {}}' > $(handoff_bad)/signoff/report.json
	! python3 scripts/handoff/ir_report.py --odb $(HANDOFF_ODB) --signoff $(handoff_bad)/signoff \
	  --output $(handoff_bad)/ir_drop.rpt > $(handoff_bad)/ir.log 2>&1
	grep "handoff ir: FAIL, the sign-off run in .* did not read" $(handoff_bad)/ir.log
	@echo "self-test: a view whose setup arc differs from the timer's without derates"
	! HANDOFF_VIEW=$(handoff_good)/lib/$(handoff_design)_slow.lib HANDOFF_BAD_VIEW=$(handoff_bad)/derate_slow.lib \
	  openroad -no_init -exit scripts/handoff/derate_bad_input.tcl > $(handoff_bad)/derate.log 2>&1
	grep -F "s_pix_tdata[0]} clk setup_rising rise is" $(handoff_bad)/derate.log | grep "ERROR [A-Z]*-0044"

	@echo "self-test: port slacks of a view without an arc at cfg_irq, and with an unparsed line"
	printf 'corner slow\nreference clk 241.1\nport rst_n input 90.0 40.0\nport cfg_irq output 60.0 70.0\nend\n' \
	  > $(handoff_bad)/compare_block.txt
	sed 's/^port cfg_irq output .*/port cfg_irq output none none/' $(handoff_bad)/compare_block.txt \
	  > $(handoff_bad)/compare_view.txt
	! python3 scripts/handoff/compare.py report --level $(handoff_design) --corner slow \
	  --block $(handoff_bad)/compare_block.txt --view $(handoff_bad)/compare_view.txt \
	  --output $(handoff_bad)/compare.rpt > $(handoff_bad)/compare.log 2>&1
	grep "handoff compare: port cfg_irq has no figure for view setup, view hold" $(handoff_bad)/compare.log
	grep -x "handoff compare: FAIL" $(handoff_bad)/compare.log
	sed 's/^port rst_n input 90.0 40.0/port rst_n input 90.0 ps 40.0/' $(handoff_bad)/compare_block.txt \
	  > $(handoff_bad)/compare_view.txt
	! python3 scripts/handoff/compare.py report --level $(handoff_design) --corner slow \
	  --block $(handoff_bad)/compare_block.txt --view $(handoff_bad)/compare_view.txt \
	  --output $(handoff_bad)/compare.rpt > $(handoff_bad)/compare.log 2>&1
	grep "handoff compare: .*compare_view.txt:3: unparsed line: port rst_n input 90.0 ps 40.0" $(handoff_bad)/compare.log
	test ! -e $(handoff_bad)/compare.rpt
	@echo "self-test: every check of the views fails on its bad input"

# Each view is timed at the ports through one instance in a top netlist and compared with the extracted block,
# with the same drivers, loads and budgets. The budgets count from the block's mean clock arrival in both.
compare_level = $(or $(LEVEL),$(handoff_design))
COMPARE_VIEWS ?= $(HANDOFF_DIR)/$(compare_level)
COMPARE_ODB ?= $(if $(filter $(handoff_design)_eco,$(compare_level)),$(ECO_ODB),$(HANDOFF_ODB))
COMPARE_OUTPUT ?= $(COMPARE_VIEWS)
COMPARE_CORNERS ?= slow typical fast

compare_work = $(COMPARE_OUTPUT)/work
compare_known = $(foreach corner,$(handoff_corners),$(call handoff_field,$(corner),1))
compare_unknown = $(filter-out $(compare_known),$(COMPARE_CORNERS))
compare_run = $(1) > $(COMPARE_OUTPUT)/logs/$(2).log 2>&1 || \
  { tail -20 $(COMPARE_OUTPUT)/logs/$(2).log; echo "handoff compare: FAIL in $(2), see $(COMPARE_OUTPUT)/logs/$(2).log"; exit 1; }

# one session of the block and one of the view at each corner
define handoff_compare
@echo "handoff compare $(compare_level): $(1) corner"
@$(foreach file,$(COMPARE_VIEWS)/lib/$(handoff_design)_$(1).lib $(COMPARE_VIEWS)/spef/$(handoff_design)_$(1).spef,\
  test -r $(file) || { echo "handoff compare: FAIL, cannot read $(file)"; exit 1; };)
@$(call compare_run,COMPARE_CORNER=$(1) COMPARE_ODB=$(COMPARE_ODB) \
  COMPARE_SPEF=$(COMPARE_VIEWS)/spef/$(handoff_design)_$(1).spef COMPARE_SDC=$(compare_work)/compare_func.sdc \
  COMPARE_LIBERTY="$(call handoff_liberty,$(call handoff_field,$(filter $(1):%,$(handoff_corners)),2))" \
  COMPARE_OUTPUT=$(compare_work)/compare_block_$(1).txt \
  $(handoff_openroad) scripts/handoff/compare.tcl,compare_block_$(1))
@$(call compare_run,COMPARE_CORNER=$(1) COMPARE_VIEW=$(COMPARE_VIEWS)/lib/$(handoff_design)_$(1).lib \
  COMPARE_TOP=$(compare_work)/compare_top.v COMPARE_DESIGN=$(handoff_design) \
  COMPARE_BLOCK=$(compare_work)/compare_block_$(1).txt COMPARE_SDC=$(compare_work)/compare_func.sdc \
  COMPARE_LIBERTY="$(call handoff_liberty,$(call handoff_field,$(filter $(1):%,$(handoff_corners)),2))" \
  COMPARE_OUTPUT=$(compare_work)/compare_view_$(1).txt \
  env -u FLOW_SCAN_EN_FREE -u FLOW_PORT_HOLD_MARGIN sta -no_init -exit scripts/handoff/compare.tcl,compare_view_$(1))
@python3 scripts/handoff/compare.py report --level $(compare_level) --corner $(1) \
  --block $(compare_work)/compare_block_$(1).txt --view $(compare_work)/compare_view_$(1).txt \
  --untimed $(handoff_untimed) --output $(COMPARE_OUTPUT)/reports/view_compare_$(1).rpt
endef

.PHONY: handoff-compare

handoff-compare:
	@test -r $(COMPARE_ODB) || { echo "handoff compare: FAIL, cannot read the database $(COMPARE_ODB)"; exit 1; }
	@test -r $(COMPARE_VIEWS)/verilog/$(handoff_design).v || \
	  { echo "handoff compare: FAIL, cannot read $(COMPARE_VIEWS)/verilog/$(handoff_design).v"; exit 1; }
	@test -n "$(strip $(COMPARE_CORNERS))" -a -z "$(compare_unknown)" || \
	  { echo "handoff compare: FAIL, the corners must be some of $(compare_known), not '$(COMPARE_CORNERS)'"; exit 1; }
	mkdir -p $(addprefix $(COMPARE_OUTPUT)/,reports logs work)
	rm -f $(compare_work)/compare_* $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_OUTPUT)/reports/view_compare_$(corner).rpt)
	@python3 scripts/handoff/compare.py sdc --sdc constraints/func.sdc --output $(compare_work)/compare_func.sdc
	@python3 scripts/handoff/compare.py top --verilog $(COMPARE_VIEWS)/verilog/$(handoff_design).v \
	  --design $(handoff_design) --output $(compare_work)/compare_top.v
	$(foreach corner,$(COMPARE_CORNERS),$(call handoff_compare,$(corner))$(handoff_newline))
