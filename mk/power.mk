# POWER, SRAM SELECTS AND CLOCK GATING
# The sign-off bench runs on the RTL under the harness in tb/power/, which records the traffic at the dut's ports.
# The final netlists replay that record with their outputs compared, and the activity of each window the bench
# prints is captured. The simulations live in POWER_WORK and are shared by check-power and check-sram-select.
.PHONY: check-power fault-power check-sram-select fault-sram-select check-gating fault-gating

POWER_PARTITION_NETLIST ?= $(PARTITION_LAYOUT)/$(PARTITION).v
POWER_TOP_NETLIST ?= $(TOP_LAYOUT)/$(TOP).v
POWER_PARTITION_DB ?= $(PARTITION_LAYOUT)/$(PARTITION).odb
POWER_TOP_DB ?= $(TOP_LAYOUT)/$(TOP).odb
POWER_THREADS ?= 4
POWER_WORK ?= build/checks/power_activity
POWER_EXTRA ?=

# PARASITICS
# Each level takes a SPEF, or "extract" (own extraction of its final database) or "estimate" (wire loads from its
# placement). The partition defaults to the extraction of its views, the top to a signoff run's, and either to its
# own extraction when that file is missing. Flow outputs are never prerequisites here, so a check never starts a
# flow stage.
POWER_PARTITION_SPEF ?= build/$(PARTITION)/views/$(PARTITION)_typ.spef
POWER_TOP_SPEF ?= build/signoff/$(TOP)/parasitics/typ_1p20V_25C.spef
POWER_PARTITION_PARASITICS ?= $(if $(wildcard $(POWER_PARTITION_SPEF)),$(POWER_PARTITION_SPEF),extract)
POWER_TOP_PARASITICS ?= $(if $(wildcard $(POWER_TOP_SPEF)),$(POWER_TOP_SPEF),extract)

POWER_ARGUMENTS = --top-netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_PARTITION_NETLIST) \
	--threads $(POWER_THREADS)
PARASITIC_ARGUMENTS = --top-parasitics $(POWER_TOP_PARASITICS) --partition-parasitics $(POWER_PARTITION_PARASITICS) \
	--top-db $(POWER_TOP_DB) --partition-db $(POWER_PARTITION_DB) $(foreach lef,$(KIT_LEFS) $(VIEW_LEFS_$(TOP)),--lef $(lef))

# POWER FIGURES
check-power:
	$(PYTHON) scripts/power_check.py $(POWER_ARGUMENTS) $(PARASITIC_ARGUMENTS) --work $(POWER_WORK) \
		--out build/checks/power $(POWER_EXTRA)

# The fault takes the idle activity of a partition copy whose root clock gate is enabled for good, so the idle clocks
# run behind it. Only the idle window is replayed on that copy, because its outputs differ once the beams work.
FAULT_POWER_DIR := build/checks/fault-power

fault-power:
	@mkdir -p $(FAULT_POWER_DIR)
	$(PYTHON) scripts/fault_inputs.py root-gate-on $(POWER_PARTITION_NETLIST) $(FAULT_POWER_DIR)/$(PARTITION).v
	$(PYTHON) scripts/power_simulation.py --netlist $(FAULT_POWER_DIR)/$(PARTITION).v --netlist $(POWER_TOP_NETLIST) \
		--work $(FAULT_POWER_DIR)/activity --window idle --threads $(POWER_THREADS)
	-$(PYTHON) scripts/power_check.py $(POWER_ARGUMENTS) $(PARASITIC_ARGUMENTS) --work $(POWER_WORK) \
		--out $(FAULT_POWER_DIR)/check \
		--activity idle=$(FAULT_POWER_DIR)/activity/gates/idle_start.saif,$(FAULT_POWER_DIR)/activity/gates/idle_window.saif
	grep -q "^result FAIL idle at" $(FAULT_POWER_DIR)/check/summary.txt
	@echo "fault-power: the check failed as expected"

# SRAM SELECTS
check-sram-select:
	$(PYTHON) scripts/sram_select.py $(POWER_ARGUMENTS) --work $(POWER_WORK) --out build/checks/sram-select $(POWER_EXTRA)

# The fault adds two toggles to the A_MEN net of one SRAM of beam 2 in the idle window.
fault-sram-select:
	@mkdir -p build/checks/fault-sram-select
	-$(PYTHON) scripts/sram_select.py $(POWER_ARGUMENTS) --work $(POWER_WORK) --out build/checks/fault-sram-select/clean
	$(PYTHON) scripts/fault_inputs.py toggle-net $(POWER_WORK)/gates/idle_window.saif \
		build/checks/fault-sram-select/idle_window.saif --scope TOP/escolar_fe/u_beam2 \
		--netlist $(POWER_PARTITION_NETLIST) --sram-pin A_MEN
	-$(PYTHON) scripts/sram_select.py $(POWER_ARGUMENTS) --work $(POWER_WORK) --out build/checks/fault-sram-select/check \
		--activity idle=$(POWER_WORK)/gates/idle_start.saif,build/checks/fault-sram-select/idle_window.saif
	grep -q "^result FAIL 2 select and 0 clock toggles at the SRAMs in idle" build/checks/fault-sram-select/check/summary.txt
	@echo "fault-sram-select: the check failed as expected"

# CLOCK GATING
GATING_ARGUMENTS = --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --root-enable seq_clock_enable

check-gating:
	$(PYTHON) scripts/clock_gating.py $(GATING_ARGUMENTS) --netlist $(TOP)=$(POWER_TOP_NETLIST) \
		--netlist $(PARTITION)=$(POWER_PARTITION_NETLIST) --out build/checks/gating

# The fault turns every clock gate of the partition into a buffer.
fault-gating:
	@mkdir -p build/checks/fault-gating
	$(PYTHON) scripts/fault_inputs.py bypass-gates $(POWER_PARTITION_NETLIST) build/checks/fault-gating/$(PARTITION).v
	-$(PYTHON) scripts/clock_gating.py $(GATING_ARGUMENTS) --netlist $(TOP)=$(POWER_TOP_NETLIST) \
		--netlist $(PARTITION)=build/checks/fault-gating/$(PARTITION).v --out build/checks/fault-gating/check
	grep -q "^result FAIL .* behind a clock gate, below 90%" build/checks/fault-gating/check/summary.txt
	@echo "fault-gating: the check failed as expected"
