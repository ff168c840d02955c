# GATE-LEVEL CHECKS
GATE_THREADS ?= 4
GATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY ?= $(GATE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODEL_DIR ?= $(GATE_KIT)/sg13g2_sram/verilog
SRAM_MODELS ?= $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
PARTITION_NETLIST ?= $(PARTITION_LAYOUT)/$(PARTITION).v
TOP_NETLIST ?= $(TOP_LAYOUT)/$(TOP).v
PARTITION_SCAN_LOG ?= build/$(PARTITION)/logs/global_place.log
TOP_SCAN_LOG ?= build/$(TOP)/logs/global_place.log
CLOCK_GATE_MODELS := tb/gate/clock_gate_cells.v

.PHONY: check-scan check-xreset check-bist-netlist fault-scan fault-xreset fault-bist-netlist

# Writes "result FAIL reason" as the summary of check folder $(1) and stops the recipe.
gate_fail = { echo "result FAIL $(2)" > $(1)/summary.txt; echo "$(1): $(2)"; exit 1; }

define gate_start
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(2); do test -s $$file || $(call gate_fail,$(1),missing $$file); done
endef

# The kit's cell models are made of primitives that update in the active region, so a flop behind a deeper branch of
# the clock tree takes the new value of its neighbour. These models are generated from Liberty with every flop on a
# nonblocking assignment instead, and the clock gates are our own.
define cell_models
	$(PYTHON) scripts/liberty_models.py --liberty $(CELL_LIBERTY) --out $(1)/cells.v \
		--skip sg13g2_lgcp_1 --skip sg13g2_slgcp_1 > $(1)/cells.log 2>&1 || $(call gate_fail,$(1),cell models not written)
endef

# SCAN SHIFT
# Verilator builds the whole design in about 3 minutes, where Icarus needs about half an hour for one shift. Being
# two-state, it runs once from each seed's random initial state, and a bit on which the runs disagree counts as unknown.
# With SCAN_SIMULATOR=icarus one four-state run is made instead.
SCAN_DIR ?= build/checks/scan
SCAN_SIMULATOR ?= verilator
SCAN_PATTERN_SEED ?= 7
SCAN_SOURCES = $(SCAN_DIR)/cells.v $(CLOCK_GATE_MODELS) $(SRAM_MODELS) $(PARTITION_NETLIST) $(TOP_NETLIST) \
	tb/gate/scan_shift_tb.sv
ifeq ($(SCAN_SIMULATOR),icarus)
SCAN_SEEDS ?= 1
SCAN_RUN_SECONDS ?= 2400
scan_build = iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SCAN_DIR)/scan.vvp $(SCAN_SOURCES)
scan_run = vvp -n $(SCAN_DIR)/scan.vvp
else
SCAN_SEEDS ?= 1 2
SCAN_RUN_SECONDS ?= 300
scan_build = verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj -o scan $(SCAN_SOURCES)
scan_run = $(SCAN_DIR)/obj/scan +verilator+rand+reset+2 +verilator+seed+$$seed
endif

check-scan:
	$(call gate_start,$(SCAN_DIR),$(PARTITION_NETLIST) $(TOP_NETLIST) $(PARTITION_SCAN_LOG) $(TOP_SCAN_LOG) \
		$(CELL_LIBERTY) $(SRAM_MODELS))
	$(call cell_models,$(SCAN_DIR))
	@sed -n 's/^scan: chain [0-9]* on [^,]*, \([0-9]*\) flops.*/\1/p' $(PARTITION_SCAN_LOG) $(TOP_SCAN_LOG) \
		| sort -n | tail -n 1 > $(SCAN_DIR)/longest.txt
	@test -s $(SCAN_DIR)/longest.txt || $(call gate_fail,$(SCAN_DIR),no chain lengths in the flow's logs)
	timeout 900 $(scan_build) > $(SCAN_DIR)/build.log 2>&1 || $(call gate_fail,$(SCAN_DIR),simulator build failed)
# The pattern runs three times the longest planned chain, so every chain is compared on twice its length.
	for seed in $(SCAN_SEEDS); do \
		timeout $(SCAN_RUN_SECONDS) $(scan_run) +cycles=$$((3 * $$(cat $(SCAN_DIR)/longest.txt) + 64)) \
			+seed=$(SCAN_PATTERN_SEED) +trace=$(SCAN_DIR)/trace_$$seed.txt > $(SCAN_DIR)/run_$$seed.log 2>&1 \
			|| $(call gate_fail,$(SCAN_DIR),shift run $$seed crashed or timed out); \
	done
	$(PYTHON) scripts/scan_chains.py $(foreach seed,$(SCAN_SEEDS),--trace $(SCAN_DIR)/trace_$(seed).txt) \
		--log $(PARTITION_SCAN_LOG) --log $(TOP_SCAN_LOG) --summary $(SCAN_DIR)/summary.txt

SCAN_FAULT_DIR := build/checks/fault-scan
fault-scan:
	@rm -rf $(SCAN_FAULT_DIR)
	@mkdir -p $(SCAN_FAULT_DIR)
	$(PYTHON) scripts/break_scan_chain.py --netlist $(PARTITION_NETLIST) --out $(SCAN_FAULT_DIR)/$(PARTITION).v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_DIR=$(SCAN_FAULT_DIR)/check \
		PARTITION_NETLIST=$(SCAN_FAULT_DIR)/$(PARTITION).v
	grep -q "^result FAIL chain [0-7] " $(SCAN_FAULT_DIR)/check/summary.txt
	@echo "fault-scan: the check fails as expected, $$(tail -n 1 $(SCAN_FAULT_DIR)/check/summary.txt)"

# RESET STATE
# Icarus can not elaborate an indexed part select of a packed array element, so the modules in XRESET_ELABORATED enter
# as Yosys's process-level Verilog of their own RTL, every other module as written.
XRESET_DIR ?= build/checks/xreset
XRESET_SOURCES ?= $(SOURCES_$(TOP))
XRESET_ELABORATED ?= rtl/pulse_window.sv
XRESET_SIMULATION_SOURCES = $(CLOCK_GATE_MODELS) $(SRAM_MODELS) $(filter-out $(XRESET_ELABORATED),$(XRESET_SOURCES)) \
	$(foreach file,$(XRESET_ELABORATED),$(XRESET_DIR)/$(basename $(notdir $(file))).v)
xreset_compile = iverilog -g2012 -gno-assertions -DFUNCTIONAL -I tb/gate -s $(1) -o $(XRESET_DIR)/$(1).vvp \
	$(XRESET_SIMULATION_SOURCES) tb/gate/$(1).sv > $(XRESET_DIR)/$(1).compile.log 2>&1 \
	|| $(call gate_fail,$(XRESET_DIR),$(1) does not compile)

check-xreset:
	$(call gate_start,$(XRESET_DIR),$(XRESET_SOURCES) $(SRAM_MODELS))
	for file in $(XRESET_ELABORATED); do \
		module=$$(basename $$file .sv); \
		yosys -q -p "read_slang --ignore-assertions --top $$module $$file; proc; bwmuxmap; bmuxmap; demuxmap; \
			write_verilog -noattr $(XRESET_DIR)/$$module.v" > $(XRESET_DIR)/$$module.yosys.log 2>&1 \
			|| $(call gate_fail,$(XRESET_DIR),$$module not elaborated); \
	done
	$(call xreset_compile,reset_state_tb)
	$(call xreset_compile,partition_reset_state_tb)
	timeout 300 vvp -n $(XRESET_DIR)/reset_state_tb.vvp > $(XRESET_DIR)/top.log 2>&1 \
		|| $(call gate_fail,$(XRESET_DIR),top run crashed or timed out)
	for enable in 0 1; do \
		timeout 300 vvp -n $(XRESET_DIR)/partition_reset_state_tb.vvp +clock_enable=$$enable \
			> $(XRESET_DIR)/partition_$$enable.log 2>&1 \
			|| $(call gate_fail,$(XRESET_DIR),partition run crashed or timed out); \
	done
	$(PYTHON) scripts/simulation_summary.py --summary $(XRESET_DIR)/summary.txt \
		$(XRESET_DIR)/top.log $(XRESET_DIR)/partition_0.log $(XRESET_DIR)/partition_1.log

# The reset branch of the BIST controller loses test_mbist_done, which then stays unknown.
XRESET_FAULT_DIR := build/checks/fault-xreset
fault-xreset:
	@rm -rf $(XRESET_FAULT_DIR)
	@mkdir -p $(XRESET_FAULT_DIR)
	sed "0,/test_mbist_done <= 1'b0;/{/test_mbist_done <= 1'b0;/d}" rtl/bist_controller.sv \
		> $(XRESET_FAULT_DIR)/bist_controller.sv
	! cmp -s rtl/bist_controller.sv $(XRESET_FAULT_DIR)/bist_controller.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xreset XRESET_DIR=$(XRESET_FAULT_DIR)/check \
		XRESET_SOURCES="$(subst rtl/bist_controller.sv,$(XRESET_FAULT_DIR)/bist_controller.sv,$(XRESET_SOURCES))"
	grep -q "^result FAIL unknown dut.test_mbist_done " $(XRESET_FAULT_DIR)/check/summary.txt
	@echo "fault-xreset: the check fails as expected, $$(tail -n 1 $(XRESET_FAULT_DIR)/check/summary.txt)"

# MEMORY BIST ON THE NETLIST
# Icarus runs the 10,260 cycles of the test in under 2 minutes, because most clock gates stay closed.
BIST_DIR ?= build/checks/bist-netlist
BIST_SRAM_MODELS ?= $(SRAM_MODELS)

check-bist-netlist:
	$(call gate_start,$(BIST_DIR),$(PARTITION_NETLIST) $(TOP_NETLIST) $(CELL_LIBERTY) $(BIST_SRAM_MODELS))
	$(call cell_models,$(BIST_DIR))
	iverilog -g2012 -DFUNCTIONAL -s bist_netlist_tb -o $(BIST_DIR)/bist.vvp $(BIST_DIR)/cells.v $(CLOCK_GATE_MODELS) \
		$(BIST_SRAM_MODELS) $(PARTITION_NETLIST) $(TOP_NETLIST) tb/gate/bist_netlist_tb.sv > $(BIST_DIR)/compile.log 2>&1 \
		|| $(call gate_fail,$(BIST_DIR),simulation does not compile)
	start=$$(date +%s); \
	timeout 600 vvp -n $(BIST_DIR)/bist.vvp > $(BIST_DIR)/simulation.log 2>&1 \
		|| $(call gate_fail,$(BIST_DIR),simulation crashed or timed out); \
	$(PYTHON) scripts/simulation_summary.py --summary $(BIST_DIR)/summary.txt \
		--figure simulation_seconds=$$(( $$(date +%s) - start )) $(BIST_DIR)/simulation.log

# Bit 5 of every 64x64 read sticks at 1, in a copy of the kit's behavioral SRAM core.
BIST_FAULT_DIR := build/checks/fault-bist-netlist
fault-bist-netlist:
	@rm -rf $(BIST_FAULT_DIR)
	@mkdir -p $(BIST_FAULT_DIR)
	sed "s/^assign A_DOUT=  dr_r;/assign A_DOUT = (P_ADDR_WIDTH == 6) ? (dr_r | 'h20) : dr_r;/" \
		$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(BIST_FAULT_DIR)/core_behavioral.v
	grep -q "dr_r | 'h20" $(BIST_FAULT_DIR)/core_behavioral.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-bist-netlist BIST_DIR=$(BIST_FAULT_DIR)/check \
		BIST_SRAM_MODELS="$(BIST_FAULT_DIR)/core_behavioral.v $(filter-out %core_behavioral_bm_bist.v,$(SRAM_MODELS))"
	grep -q "^result FAIL test_mbist_fail is 1" $(BIST_FAULT_DIR)/check/summary.txt
	@echo "fault-bist-netlist: the check fails as expected, $$(tail -n 1 $(BIST_FAULT_DIR)/check/summary.txt)"

# TRIAL TOP NETLIST
# Until the top's final netlist exists, a placed database written as Verilog stands in for it (TOP_NETLIST=...). The
# database is named and never made here, so that this target starts no flow stage.
TRIAL_TOP_DB ?= build/$(TOP)/global_place.odb
TRIAL_TOP_NETLIST ?= build/gate_dev/$(TOP).v

.PHONY: gate-trial-netlist
gate-trial-netlist:
	@test -s $(TRIAL_TOP_DB) || { echo "missing $(TRIAL_TOP_DB)"; exit 1; }
	@mkdir -p $(dir $(TRIAL_TOP_NETLIST))
	echo "read_db $(TRIAL_TOP_DB); write_verilog $(TRIAL_TOP_NETLIST)" > $(TRIAL_TOP_NETLIST).tcl
	openroad -exit -no_init $(TRIAL_TOP_NETLIST).tcl > $(TRIAL_TOP_NETLIST).log 2>&1
