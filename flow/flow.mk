FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/hdr_to_sdr
DESIGN_JSON ?= $(CURDIR)/design.json

flow_results = $(WORK_HOME)/results/asap7/hdr_to_sdr/base
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON)

# The platform sets DONT_USE_CELLS itself, so the lists go on make's command line. DFFHQx4 has no
# scan twin, and SLVT is kept out of synthesis and out of every sequential cell.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
flow_dont_use_synth = $(flow_dont_use) SDF* *_ASAP7_75t_SL
flow_dont_use_layout = $(flow_dont_use) DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

.PHONY: synth synth-units floorplan global-place place cts route final pin-order flow-check flow-clean

synth:
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_synth)' synth

# outline from the synthesized netlist, and the committed pin order held to the netlist's ports
# A new outline is not a file that ORFS follows, so the floorplan is built again when it changes.
floorplan: synth
	$(PYTHON_EXE) flow/floorplan.py $(flow_results)/1_2_yosys.v --outline $(WORK_HOME)/floorplan.new --pins $(WORK_HOME)/pin_order.cfg
	@cmp -s $(WORK_HOME)/pin_order.cfg flow/pin_order.cfg || { echo "flow/pin_order.cfg differs from the ports: run make pin-order"; exit 1; }
	@cmp -s $(WORK_HOME)/floorplan.new $(WORK_HOME)/floorplan.mk || { mv $(WORK_HOME)/floorplan.new $(WORK_HOME)/floorplan.mk; rm -f $(flow_results)/2_* $(flow_results)/3_*; }
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' floorplan

# cells of each unit, from a hierarchical synthesis that the flow itself does not use
synth-units:
	$(flow_orfs) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  DONT_USE_CELLS='$(flow_dont_use_synth)' $(WORK_HOME)/results/asap7/hdr_to_sdr/units/1_2_yosys.v
	grep -A3 "^=== \|Chip area" $(WORK_HOME)/reports/asap7/hdr_to_sdr/units/synth_stat.txt

pin-order: synth
	$(PYTHON_EXE) flow/floorplan.py $(flow_results)/1_2_yosys.v --pins flow/pin_order.cfg

global-place: floorplan
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' $(flow_results)/3_3_place_gp.odb

place: floorplan
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' place

cts: place
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' cts

route: cts
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' route

final: route
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' finish

# placed design against the floorplan, scan and constraint targets
# Shift mode skips the endpoint check, because OpenSTA passes no clock through a gate held open by SE.
flow_vars = $(WORK_HOME)/objects/asap7/hdr_to_sdr/base/vars.tcl
flow_check_placed = FLOW_VARS=$(flow_vars) CHECK_ODB=$(flow_results)/3_place.odb openroad -no_init -exit \
  -threads $(NUM_CORES) scripts/check_placed.tcl

flow-check: place
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use_layout)' vars
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(flow_results)/3_place.odb \
	  --floorplan $(flow_results)/2_floorplan.odb --config flow/config.mk --pins flow/pin_order.cfg
	CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_UNCONSTRAINED=1 $(flow_check_placed)
	CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_UNCONSTRAINED=0 $(flow_check_placed)

flow-clean:
	rm -rf $(WORK_HOME)
