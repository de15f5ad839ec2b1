CHECKS_DIR ?= build/checks
CHECKS_JOBS ?= 3
checks_results = $(or $(flow_results),build/hdr_to_sdr/results/asap7/hdr_to_sdr/base)
CHECKS_ODB ?= $(checks_results)/6_final.odb
CHECKS_PLACED_ODB ?= $(checks_results)/3_place.odb
CHECKS_SELFTEST_ODB ?= $(CHECKS_PLACED_ODB)
CHECKS_TREE_ODB ?= $(checks_results)/4_cts.odb
# the final database is timed with the flow's extraction, any other with a placement estimate
CHECKS_SPEF ?= $(patsubst %.odb,%.spef,$(filter %6_final.odb,$(CHECKS_ODB)))
UTILIZATION_BAND ?= 50 54
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
# clock-pin slew at the typical corner, with room for the late kit update's wire capacitance
CLOCK_SLEW_LIMIT ?= 54
# clk of the six single-port banks, rclk and wclk of the two histogram banks
MEMORY_CLOCK_PINS ?= 10
# A database from before the tree has no lockup latches, so set 0 to trace its chains without the latch rule.
SCAN_LOCKUPS ?= 1

checks_openroad = openroad -no_init -exit -threads $(CHECKS_JOBS)
# The shift takes under two thousand cycles, so the model is compiled without optimization, which cuts
# the C++ build from about 150 s to 30 s.
checks_verilator = verilator --binary --timing --timescale 1ns/1ps -j $(CHECKS_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-COMBDLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -o scan_shift
checks_iverilog = iverilog -g2012 -s reset_xcheck_tb
checks_macro_models = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv
checks_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
checks_liberty_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_liberty = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT,\
  $(wildcard $(checks_liberty_dir)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*)))
checks_selftest = $(CHECKS_DIR)/selftest

# RTL as Yosys elaborates it, for Icarus, which cannot read the packages
# Case statements become mux trees, so that an unknown select gives X rather than the default branch.
checks_elaborate = yosys -q -p "read_liberty -lib $(checks_liberty_dir)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
  read_verilog -sv -lib $(checks_macro_models); read_slang $(1) --top hdr_to_sdr; \
  hierarchy -top hdr_to_sdr; proc; pmuxtree; flatten; opt_clean; write_verilog -noattr $(2)"

# The reset check runs on the RTL as Yosys elaborates it, without optimization or mapping, because in the
# mapped netlist some reset terms reconverge with the flop's own output, which keeps X in simulation
# where the silicon is reset. Set RESET_XCHECK_NETLIST to simulate another netlist.
RESET_XCHECK_NETLIST ?= $(CHECKS_DIR)/reset_xcheck/rtl.v

.PHONY: own-checks own-checks-selftest own-checks-selftest-placed own-checks-selftest-tree vt-mix utilization scan-shift reset-xcheck \
  clock-tree memory-gates

# every check runs, and the target fails if any of them fails
own-checks:
	@status=0; for check in vt-mix utilization scan-shift reset-xcheck clock-tree memory-gates; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "own checks: $$check FAIL"; status=1; }; done; \
	exit $$status

vt-mix:
	$(checks_openroad) -python scripts/vt_mix.py $(CHECKS_ODB)

utilization:
	UTILIZATION_ODB=$(CHECKS_PLACED_ODB) UTILIZATION_BAND="$(UTILIZATION_BAND)" $(checks_openroad) scripts/utilization.tcl

# cell models from the Liberty of every flavor, clock gates apart
$(CHECKS_DIR)/cells.v:
	@test -n "$(checks_liberty)" || { echo "own checks: no Liberty in $(checks_liberty_dir)"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "$(foreach file,$(checks_liberty),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.new"
	mv $@.new $@

# scan shift on the netlist written from the database
scan-shift: $(CHECKS_DIR)/cells.v
	rm -rf $(CHECKS_DIR)/scan_shift
	SCAN_ODB=$(CHECKS_ODB) SCAN_OUTPUT=$(CHECKS_DIR)/scan_shift SCAN_LOCKUPS=$(SCAN_LOCKUPS) $(checks_openroad) scripts/scan_shift/scan_netlist.tcl
	$(checks_verilator) -Mdir $(CHECKS_DIR)/scan_shift/obj $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v \
	  $(checks_macro_models) $(CHECKS_DIR)/scan_shift/netlist.v scripts/scan_shift/scan_shift_tb.sv \
	  > $(CHECKS_DIR)/scan_shift/verilator.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_shift/verilator.log; exit 1; }
	$(CHECKS_DIR)/scan_shift/obj/scan_shift +lengths=$(CHECKS_DIR)/scan_shift/chain_lengths.txt

# four-state reset simulation
$(CHECKS_DIR)/reset_xcheck/rtl.v: design.json $(checks_rtl)
	mkdir -p $(@D)
	$(call checks_elaborate,$(checks_rtl),$@.new)
	mv $@.new $@

reset-xcheck: $(CHECKS_DIR)/cells.v $(RESET_XCHECK_NETLIST)
	$(checks_iverilog) -o $(CHECKS_DIR)/reset_xcheck/sim.vvp $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v \
	  $(checks_macro_models) $(RESET_XCHECK_NETLIST) scripts/reset_xcheck/reset_xcheck_tb.sv
	vvp -n $(CHECKS_DIR)/reset_xcheck/sim.vvp

# insertion delay and skew over the sinks of both clocks, one session for each mode and corner
clock_tree_run = FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_TREE_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(checks_openroad) scripts/clock_tree.tcl
# the typical corner reads the slow corner's list with the TT views
clock_tree_libraries = $(flow_orfs) print-SLOW_LIB_FILES print-FAST_LIB_FILES | \
  sed -e 'p' -e '/^SLOW_LIB_FILES:/!d' -e 's/^SLOW_/TYPICAL_/' -e 's/_SS_/_TT_/g'

clock-tree:
	rm -rf $(CHECKS_DIR)/clock_tree
	mkdir -p $(CHECKS_DIR)/clock_tree
	$(clock_tree_libraries) > $(CHECKS_DIR)/clock_tree/libraries.txt
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  log=$(CHECKS_DIR)/clock_tree/$$mode.$$corner.log; \
	  slew=$$([ $$corner = typical ] && echo $(CLOCK_SLEW_LIMIT) || echo 1e9); \
	  CLOCK_TREE_ODB=$(CHECKS_ODB) CLOCK_TREE_SPEF=$(CHECKS_SPEF) CLOCK_TREE_SDC=constraints/$$mode.sdc CLOCK_TREE_SLEW_LIMIT=$$slew \
	    CLOCK_TREE_CORNER=$$corner CLOCK_TREE_LIBRARIES=$(CHECKS_DIR)/clock_tree/libraries.txt \
	    CLOCK_TREE_TABLE=$(CHECKS_DIR)/clock_tree/table.txt CLOCK_TREE_ARRIVALS=$(CHECKS_DIR)/clock_tree/$$mode.$$corner.arrivals \
	    $(clock_tree_run) > $$log 2>&1 || status=1; \
	  grep "^clock tree" $$log | grep -v "^clock tree row" || echo "clock tree $$mode $$corner: FAIL, no result in $$log"; \
	done; done; \
	echo "clock tree table, arrivals and worst clock-pin slew in ps (slew limit $(CLOCK_SLEW_LIMIT) ps at the typical corner):"; \
	printf "%-6s %-6s %6s %9s %9s %9s %9s\n" mode corner sinks earliest latest skew slew; \
	cat $(CHECKS_DIR)/clock_tree/table.txt 2>/dev/null; \
	if [ $$status = 0 ]; then echo "clock tree: PASS"; else echo "clock tree: FAIL"; fi; \
	exit $$status

# every macro clock pin on a clock gate of its own
memory-gates:
	MEMORY_GATES_ODB=$(CHECKS_ODB) MEMORY_GATES_PINS=$(MEMORY_CLOCK_PINS) $(checks_openroad) scripts/memory_clock_gates.tcl

# the self-test takes the database of the tree step, and builds it if missing
$(CHECKS_TREE_ODB):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cts

$(CHECKS_SELFTEST_ODB):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place

# Each check must fail on its bad input, with its own message, so that a crash does not count.
# The parts on the placed database run while the tree is built.
own-checks-selftest: own-checks-selftest-placed own-checks-selftest-tree
	@echo "self-test: every check fails on its bad input"

own-checks-selftest-placed: $(CHECKS_DIR)/cells.v $(CHECKS_SELFTEST_ODB)
	rm -rf $(checks_selftest)/placed
	mkdir -p $(checks_selftest)/placed/rtl

	@echo "self-test: vt-mix and utilization on copies of the placed database"
	BAD_ODB=$(CHECKS_SELFTEST_ODB) BAD_OUTPUT=$(checks_selftest)/placed $(checks_openroad) scripts/checks_bad_inputs.tcl
	! $(checks_openroad) -python scripts/vt_mix.py $(checks_selftest)/placed/slvt.odb > $(checks_selftest)/placed/vt_mix.log 2>&1
	grep -x "vt_mix: FAIL" $(checks_selftest)/placed/vt_mix.log
	! UTILIZATION_ODB=$(checks_selftest)/placed/no_macros.odb UTILIZATION_BAND="$(UTILIZATION_BAND)" $(checks_openroad) \
	  scripts/utilization.tcl > $(checks_selftest)/placed/utilization.log 2>&1
	grep "utilization: FAIL, .* is outside" $(checks_selftest)/placed/utilization.log
	! MEMORY_GATES_ODB=$(checks_selftest)/placed/no_macros.odb MEMORY_GATES_PINS=$(MEMORY_CLOCK_PINS) $(checks_openroad) \
	  scripts/memory_clock_gates.tcl > $(checks_selftest)/placed/memory_gates.log 2>&1
	grep "memory clock gates: no macro in" $(checks_selftest)/placed/memory_gates.log

	@echo "self-test: lockup latches required on the placed database, which has none"
	! SCAN_ODB=$(CHECKS_SELFTEST_ODB) SCAN_OUTPUT=$(checks_selftest)/placed/lockups $(checks_openroad) \
	  scripts/scan_shift/scan_netlist.tcl > $(checks_selftest)/placed/lockups.log 2>&1
	grep "scan lockup latches: .* has no lockup latch" $(checks_selftest)/placed/lockups.log
	grep "scan netlist: FAIL, [0-9]* hops with a missing or misplaced lockup latch" $(checks_selftest)/placed/lockups.log

	@echo "self-test: scan shift with a loop in chain 0, chains 2 and 3 crossed, and chain 4 on both clocks"
	SCAN_ODB=$(CHECKS_SELFTEST_ODB) SCAN_OUTPUT=$(checks_selftest)/placed/scan SCAN_LOCKUPS=0 $(checks_openroad) \
	  scripts/scan_shift/scan_netlist.tcl
	python3 scripts/scan_shift/break_chains.py $(checks_selftest)/placed/scan/netlist.v $(checks_selftest)/placed/scan/chain_order.txt \
	  $(checks_selftest)/placed/scan/broken.v
	$(checks_verilator) -Mdir $(checks_selftest)/placed/scan/obj $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v \
	  $(checks_macro_models) $(checks_selftest)/placed/scan/broken.v scripts/scan_shift/scan_shift_tb.sv \
	  > $(checks_selftest)/placed/scan/verilator.log 2>&1 || { tail -20 $(checks_selftest)/placed/scan/verilator.log; exit 1; }
	! $(checks_selftest)/placed/scan/obj/scan_shift +lengths=$(checks_selftest)/placed/scan/chain_lengths.txt > $(checks_selftest)/placed/scan_shift.log 2>&1
	grep "scan chain [0234], .* wrong bits" $(checks_selftest)/placed/scan_shift.log
	grep "scan shift: FAIL, 8 chain passes" $(checks_selftest)/placed/scan_shift.log

	@echo "self-test: reset xcheck with the reset of the read response register cut"
	sed '0,/read_valid <= 1.b0;/{/read_valid <= 1.b0;/d}' rtl/axil_slave.sv > $(checks_selftest)/placed/rtl/axil_slave.sv
	! cmp -s rtl/axil_slave.sv $(checks_selftest)/placed/rtl/axil_slave.sv
	$(call checks_elaborate,$(patsubst rtl/axil_slave.sv,$(checks_selftest)/placed/rtl/axil_slave.sv,$(checks_rtl)),$(checks_selftest)/placed/rtl.v)
	$(checks_iverilog) -o $(checks_selftest)/placed/reset_xcheck.vvp $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gates.v \
	  $(checks_macro_models) $(checks_selftest)/placed/rtl.v scripts/reset_xcheck/reset_xcheck_tb.sv
	! vvp -n $(checks_selftest)/placed/reset_xcheck.vvp > $(checks_selftest)/placed/reset_xcheck.log 2>&1
	grep "unknown:.* cfg_rvalid" $(checks_selftest)/placed/reset_xcheck.log

own-checks-selftest-tree: $(CHECKS_TREE_ODB)
	rm -rf $(checks_selftest)/tree
	mkdir -p $(checks_selftest)/tree
	@echo "self-test: clock tree with a register on its clock port and a memory clock pin off the tree"
	BAD_ODB=$(CHECKS_TREE_ODB) BAD_OUTPUT=$(checks_selftest)/tree $(checks_openroad) scripts/clock_tree_bad_input.tcl
	$(clock_tree_libraries) > $(checks_selftest)/tree/libraries.txt
	! CLOCK_TREE_ODB=$(checks_selftest)/tree/clock_tree_bad.odb CLOCK_TREE_SDC=constraints/func.sdc CLOCK_TREE_CORNER=slow \
	  CLOCK_TREE_LIBRARIES=$(checks_selftest)/tree/libraries.txt $(clock_tree_run) > $(checks_selftest)/tree/clock_tree.log 2>&1
	grep -F "earliest" $(checks_selftest)/tree/clock_tree.log | grep -F "ps at $$(cat $(checks_selftest)/tree/clock_tree_moved.txt)"
	grep "skew .* is over $(CLOCK_SKEW_LIMIT) ps" $(checks_selftest)/tree/clock_tree.log
	grep "register or memory clock pins on no clock tree (1)" $(checks_selftest)/tree/clock_tree.log
	grep "clock tree func slow: FAIL" $(checks_selftest)/tree/clock_tree.log
	@echo "self-test: clock tree at the typical corner against a 10 ps slew limit"
	! CLOCK_TREE_ODB=$(CHECKS_TREE_ODB) CLOCK_TREE_SDC=constraints/func.sdc CLOCK_TREE_CORNER=typical CLOCK_TREE_SLEW_LIMIT=10 \
	  CLOCK_TREE_LIBRARIES=$(checks_selftest)/tree/libraries.txt $(clock_tree_run) > $(checks_selftest)/tree/clock_slew.log 2>&1
	grep "clock-pin slew .* is over 10 ps" $(checks_selftest)/tree/clock_slew.log
	grep "clock tree func typical: FAIL" $(checks_selftest)/tree/clock_slew.log

	@echo "self-test: memory clock gates with a pin on its gate's clock net, a shared gate and an x1 gate"
	BAD_ODB=$(CHECKS_TREE_ODB) BAD_OUTPUT=$(checks_selftest)/tree $(checks_openroad) scripts/memory_clock_gates_bad_input.tcl
	! MEMORY_GATES_ODB=$(checks_selftest)/tree/memory_clock_gates_bad.odb MEMORY_GATES_PINS=$(MEMORY_CLOCK_PINS) $(checks_openroad) \
	  scripts/memory_clock_gates.tcl > $(checks_selftest)/tree/memory_gates.log 2>&1
	grep "memory clock gates: .*, not by a clock gate" $(checks_selftest)/tree/memory_gates.log
	grep "memory clock gates: .* is shared by" $(checks_selftest)/tree/memory_gates.log
	grep "memory clock gates: .* not an LVT gate of drive 5 or more" $(checks_selftest)/tree/memory_gates.log
	grep "memory clock gates: FAIL" $(checks_selftest)/tree/memory_gates.log
