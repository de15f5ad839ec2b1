POWER_WINDOWS_DIR ?= build/power_windows
POWER_ODB ?= $(or $(ODB),$(or $(flow_results),build/hdr_to_sdr/results/asap7/hdr_to_sdr/base)/6_final.odb)
POWER_SPEF ?= $(or $(SPEF),$(POWER_ODB:.odb=.spef))
POWER_NETLIST ?= $(or $(NETLIST),$(POWER_ODB:.odb=.v))
POWER_JOBS ?= 3
# active video is read in this frame of the workload, and the gap is the one before it
POWER_FRAME ?= 5
# pixels of the frame left out first, so that the window starts with the pipeline full
POWER_SKIP ?= 64
# workload is the whole bench run, as sign-off's power check takes it, and about half the run time
POWER_WINDOWS ?= active gap workload
POWER_MIN_ANNOTATED ?= 95
# 3840 x 2160 at 120 frames/s on the 1.0 GHz clock
POWER_FRAME_CYCLES ?= 8333333
POWER_PIXEL_CYCLES ?= 8294400

power_liberty_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_liberty = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT,\
  $(wildcard $(power_liberty_dir)/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_2*.lib*)))
power_macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
power_views = $(foreach master,$(power_macros),$(POWER_WINDOWS_DIR)/views/$(master).lib)
power_bench = $(POWER_WINDOWS_DIR)/obj/bench
power_netlist_name = $(POWER_WINDOWS_DIR)/netlist.name

.PHONY: power-windows power-windows-inputs

power-windows-inputs:
	@for file in $(POWER_ODB) $(POWER_SPEF) $(POWER_NETLIST); do \
	  test -r $$file || { echo "power windows: FAIL, cannot read $$file"; exit 1; }; done
	@test -n "$(firstword $(power_liberty))" || { echo "power windows: FAIL, no typical Liberty in $(power_liberty_dir)"; exit 1; }

# the simulation is built again when another netlist is named
$(power_netlist_name): power-windows-inputs
	mkdir -p $(@D)
	echo $(abspath $(POWER_NETLIST)) | cmp -s - $@ || echo $(abspath $(POWER_NETLIST)) > $@

$(power_bench): $(power_netlist_name) $(POWER_NETLIST) $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v $(checks_macro_models) \
  tb/hdr_to_sdr_tb.sv scripts/power_windows/power_window.sv
	rm -rf $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(POWER_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -Wno-COMBDLY -Wno-UNOPTFLAT --trace --trace-depth 3 --trace-underscore -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  --top-module hdr_to_sdr_tb -Mdir $(@D) -o bench $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v \
	  $(checks_macro_models) $(POWER_NETLIST) tb/hdr_to_sdr_tb.sv scripts/power_windows/power_window.sv \
	  > $(POWER_WINDOWS_DIR)/verilator.log 2>&1 || { tail -20 $(POWER_WINDOWS_DIR)/verilator.log; exit 1; }

$(power_views): scripts/power_windows/macro_views.py
	python3 scripts/power_windows/macro_views.py $(@D) $(foreach master,$(power_macros),$(power_liberty_dir)/$(master).lib)

power-windows: power-windows-inputs $(power_bench) $(power_views)
	cd $(POWER_WINDOWS_DIR) && rm -f *.vcd *.sim.log *.rpt *.unannotated.txt power.log macros.txt summary.txt

# Verilator's dump of the bench's clk loses every other pair of edges on the netlist, while the gated
# clocks and all other nets are right. So clk and the ungated tree that aliases it are taken out of the
# dump, and those pins take the clock's own activity from the constraints.
	@for window in $(POWER_WINDOWS); do \
	  log=$(POWER_WINDOWS_DIR)/$$window.sim.log; dump=$(POWER_WINDOWS_DIR)/$$window.raw.vcd; \
	  echo "power windows: simulating the $$window window on $(POWER_NETLIST)"; \
	  $(power_bench) +verilator+seed+1 +case=workload +period_ns=1 +power_window=$$window +power_frame=$(POWER_FRAME) \
	    +power_skip=$(POWER_SKIP) +power_vcd=$$dump > $$log 2>&1 || { tail -5 $$log; echo "power windows: FAIL, simulation"; exit 1; }; \
	  ! grep "BENCH FAIL\|WINDOW FAIL" $$log || exit 1; \
	  grep "^WINDOW $$window " $$log || { echo "power windows: FAIL, the $$window window never opened (frame $(POWER_FRAME))"; exit 1; }; \
	  clock=$$(awk '$$1 == "$$var" && $$5 == "clk" { print $$4; exit }' $$dump); \
	  test -n "$$clock" || { echo "power windows: FAIL, no clk in $$dump"; exit 1; }; \
	  grep -v -F " $$clock " $$dump | grep -v -x -F -e "0$$clock" -e "1$$clock" > $(POWER_WINDOWS_DIR)/$$window.vcd; \
	  rm $$dump; \
	done

	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/func.sdc POWER_OUTPUT=$(POWER_WINDOWS_DIR) \
	  POWER_SCOPE=hdr_to_sdr_tb/dut POWER_WINDOWS="$(POWER_WINDOWS)" POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  POWER_LIBERTY="$(power_liberty) $(power_views)" \
	  openroad -no_init -exit -threads $(POWER_JOBS) scripts/power_windows/power.tcl > $(POWER_WINDOWS_DIR)/power.log 2>&1; \
	  status=$$?; grep "^power windows" $(POWER_WINDOWS_DIR)/power.log; \
	  test $$status = 0 || { tail -5 $(POWER_WINDOWS_DIR)/power.log; exit 1; }
# the dumps take about 4 GB
	rm $(POWER_WINDOWS_DIR)/*.vcd
	python3 scripts/power_windows/summary.py --output $(POWER_WINDOWS_DIR) --limits signoff/hdr_to_sdr.limits.toml \
	  --windows $(POWER_WINDOWS) --skip $(POWER_SKIP) --period-ns 1.0 --frame-cycles $(POWER_FRAME_CYCLES) \
	  --pixel-cycles $(POWER_PIXEL_CYCLES)
