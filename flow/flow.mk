FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/hdr_to_sdr
DESIGN_JSON ?= $(CURDIR)/design.json

flow_results = $(WORK_HOME)/results/asap7/hdr_to_sdr/base
# ORFS runs one step at a time, because under make -j its two-target synthesis rule runs Yosys twice at once.
flow_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON)

# The platform sets DONT_USE_CELLS itself, so the lists go on make's command line. DFFHQx4 has no
# scan twin, and SLVT is kept out of synthesis and out of every sequential cell.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
flow_dont_use_synth = $(flow_dont_use) SDF* *_ASAP7_75t_SL
flow_dont_use_layout = $(flow_dont_use) DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

.PHONY: synth synth-units floorplan global-place place cts route final pin-order flow-status flow-adopt flow-check flow-clean

# Content stamps
# Each stage runs when the content of what it reads changes, not a date: flow/stamps.py keeps a list of
# the stage's inputs under $(WORK_HOME)/stamps, and removes the results from a changed stage on. ORFS is
# then called with the previous stage's results marked old (-o), so that it never goes back by date.
# NUM_CORES is left out of the stamps, and only settings of flow/config.mk count among the variables
# given on make's command line. Under make -n the stamps only say which stages would run.
flow_dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
flow_command_line = $(strip $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),--override '$(name)=$($(name))')))
flow_stamps = $(PYTHON_EXE) flow/stamps.py --work-home $(WORK_HOME) --design-json $(DESIGN_JSON) --flow-home $(FLOW_HOME) \
  $(flow_dry_run) \
  --variable 'synth:FLOW_HOME=$(FLOW_HOME)' --variable 'synth:DONT_USE_CELLS=$(flow_dont_use_synth)' \
  --variable 'floorplan:DONT_USE_CELLS=$(flow_dont_use_layout)' $(flow_command_line)

# $(1) stage, $(2) ORFS target, $(3) cells kept out, $(4) results of the stage before
define flow_stage
	@+$(flow_stamps) begin $(1) || { test $$? = 3 && \
	  $(flow_orfs) $(addprefix -o $(flow_results)/,$(4)) DONT_USE_CELLS='$(3)' $(2) && \
	  $(flow_stamps) end $(1); }
endef

synth:
	$(call flow_stage,synth,synth,$(flow_dont_use_synth))

# The outline was frozen with the RTL at 243.54 x 121.77 um. The columns and macros follow from it, and the
# outline that the synthesized netlist would give is written beside it for information. In r15 the memory
# clock gates' 19 um2 took the derived die one row taller and wider, and the pins and columns moved with it.
FLOORPLAN_DIE = 243.54 121.77

# outline and columns, and the committed pin order held to the netlist's ports
floorplan: synth
	$(PYTHON_EXE) flow/floorplan.py $(flow_results)/1_2_yosys.v --die $(FLOORPLAN_DIE) --outline $(WORK_HOME)/floorplan.new \
	  --pins $(WORK_HOME)/pin_order.cfg
	@cmp -s $(WORK_HOME)/pin_order.cfg flow/pin_order.cfg || { echo "flow/pin_order.cfg differs from the ports: run make pin-order"; exit 1; }
	@cmp -s $(WORK_HOME)/floorplan.new $(WORK_HOME)/floorplan.mk || mv $(WORK_HOME)/floorplan.new $(WORK_HOME)/floorplan.mk
	$(call flow_stage,floorplan,floorplan,$(flow_dont_use_layout),1_synth.odb 1_synth.sdc)

# cells of each unit, from a hierarchical synthesis that the flow itself does not use
synth-units:
	$(flow_orfs) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  DONT_USE_CELLS='$(flow_dont_use_synth)' $(WORK_HOME)/results/asap7/hdr_to_sdr/units/1_2_yosys.v
	grep -A3 "^=== \|Chip area" $(WORK_HOME)/reports/asap7/hdr_to_sdr/units/synth_stat.txt

pin-order: synth
	$(PYTHON_EXE) flow/floorplan.py $(flow_results)/1_2_yosys.v --pins flow/pin_order.cfg

# global placement leaves the place stamp unfinished, so that make place carries on from it
global-place: floorplan
	@+$(flow_stamps) begin place || { test $$? = 3 && \
	  $(flow_orfs) -o $(flow_results)/2_floorplan.odb -o $(flow_results)/2_floorplan.sdc \
	    DONT_USE_CELLS='$(flow_dont_use_layout)' $(flow_results)/3_3_place_gp.odb; }

place: floorplan
	$(call flow_stage,place,place,$(flow_dont_use_layout),2_floorplan.odb 2_floorplan.sdc)

cts: place
	$(call flow_stage,cts,cts,$(flow_dont_use_layout),3_place.odb 3_place.sdc)

route: cts
	$(call flow_stage,route,route,$(flow_dont_use_layout),4_cts.odb 4_cts.sdc)

final: route
	$(call flow_stage,final,finish,$(flow_dont_use_layout),5_route.odb 5_route.sdc)

# which stages would run, and what changed
flow-status:
	@$(flow_stamps) status final

# Results made before the stamps, or copied in, are taken as made from the present inputs. This is for
# a build whose inputs are known not to have changed since.
flow-adopt:
	@$(flow_stamps) adopt final

# placed design against the floorplan, scan and constraint targets
# Shift mode skips the endpoint check, because OpenSTA passes no clock through a gate held open by SE.
flow_vars = $(WORK_HOME)/objects/asap7/hdr_to_sdr/base/vars.tcl
flow_check_placed = FLOW_VARS=$(flow_vars) CHECK_ODB=$(flow_results)/3_place.odb openroad -no_init -exit \
  -threads $(NUM_CORES) scripts/check_placed.tcl

flow-check: place
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' vars
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(flow_results)/3_place.odb \
	  --floorplan $(flow_results)/2_floorplan.odb --config flow/config.mk --pins flow/pin_order.cfg --die $(FLOORPLAN_DIE)
	CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_UNCONSTRAINED=1 $(flow_check_placed)
	CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_UNCONSTRAINED=0 $(flow_check_placed)

flow-clean:
	rm -rf $(WORK_HOME)
