# PHYSICAL CHECKS
# TopMetal2 wide-line spacing on the final GDS of each level, the full-load IR maps of the levels' sign-off runs, the
# distance from each port's pin to its buffer and the spare cells on each level's hand-off database.
PYTHON_EXE ?= python3
PARTITION ?= beam_partition
TOP ?= escolar_fe
CHECKS_OUT ?= build/checks
PHYSICAL_DEV ?= build/physical_dev
PHYSICAL_TIMEOUT ?= 600

.PHONY: check-tm2-spacing fault-tm2-spacing check-ir-maps fault-ir-maps check-port-buffers fault-port-buffers \
	check-spare-cells fault-spare-cells

# A check that dies before it writes its verdict leaves a failing summary.
physical_unfinished = tail -n 1 $(1)/summary.txt 2>/dev/null | grep -q "^result FAIL" \
	|| { mkdir -p $(1); echo "result FAIL the check did not finish" >> $(1)/summary.txt; }

# TOPMETAL2 SPACING
KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
TM2_LAYERS := --map $(KLAYOUT_TECH)/sg13g2.map --rules $(KLAYOUT_TECH)/drc/rule_decks/sg13g2_tech_default.json
TM2_KIT := $(TM2_LAYERS) --properties $(KLAYOUT_TECH)/sg13g2.lyp
TOP_GDS ?= $(TOP_LAYOUT)/$(TOP).gds
PARTITION_GDS ?= $(PARTITION_LAYOUT)/$(PARTITION).gds
TM2_LAYOUTS ?= $(TOP)=$(TOP_GDS) $(PARTITION)=$(PARTITION_GDS)
TM2_POWERED ?= $(TOP)

check-tm2-spacing:
	rm -rf $(CHECKS_OUT)/tm2-spacing
	timeout $(PHYSICAL_TIMEOUT) $(PYTHON_EXE) scripts/topmetal2_spacing.py $(TM2_LAYOUTS:%=--layout %) \
		$(TM2_POWERED:%=--powered %) $(TM2_KIT) --out $(CHECKS_OUT)/tm2-spacing \
		|| { $(call physical_unfinished,$(CHECKS_OUT)/tm2-spacing); exit 1; }

# One wide strap of the top cell is moved to 4 um from its neighbour.
FAULT_TM2_GDS ?= $(TOP_GDS)
FAULT_TM2_TOP ?= $(TOP)
fault-tm2-spacing:
	rm -rf $(PHYSICAL_DEV)/fault-tm2-spacing
	mkdir -p $(PHYSICAL_DEV)/fault-tm2-spacing
	$(PYTHON_EXE) scripts/move_topmetal2_strap.py --gds $(FAULT_TM2_GDS) --top $(FAULT_TM2_TOP) $(TM2_LAYERS) \
		--gap 4.0 --out $(PHYSICAL_DEV)/fault-tm2-spacing/$(FAULT_TM2_TOP).gds
	! timeout $(PHYSICAL_TIMEOUT) $(PYTHON_EXE) scripts/topmetal2_spacing.py \
		--layout $(FAULT_TM2_TOP)=$(PHYSICAL_DEV)/fault-tm2-spacing/$(FAULT_TM2_TOP).gds --powered $(FAULT_TM2_TOP) \
		$(TM2_KIT) --out $(PHYSICAL_DEV)/fault-tm2-spacing/check
	grep "^result FAIL [0-9]* TM2.bR violations in $(FAULT_TM2_TOP)$$" $(PHYSICAL_DEV)/fault-tm2-spacing/check/summary.txt
	@echo "fault-tm2-spacing: the check fails on the moved strap, as it must"

# IR MAPS
IR_PARTITION_RUN ?= build/signoff/$(PARTITION)
IR_TOP_RUN ?= build/signoff/$(TOP)
IR_RUNS ?= $(PARTITION)=$(IR_PARTITION_RUN) $(TOP)=$(IR_TOP_RUN)
IR_SUPPLY_V ?= 1.2
IR_LOAD_FACTOR ?= 1.25
IR_LIMIT_PCT ?= 2.0
PARTITION_INSTANCES ?= u_beam0 u_beam1 u_beam2 u_beam3
IR_SETTINGS = --supply-v $(IR_SUPPLY_V) --load-factor $(IR_LOAD_FACTOR) --limit-pct $(IR_LIMIT_PCT) \
	--hardened $(PARTITION) --instances $(PARTITION_INSTANCES)

check-ir-maps:
	rm -rf $(CHECKS_OUT)/ir-maps
	timeout $(PHYSICAL_TIMEOUT) $(PYTHON_EXE) scripts/ir_maps.py $(IR_RUNS:%=--run %) $(IR_SETTINGS) \
		--out $(CHECKS_OUT)/ir-maps || { $(call physical_unfinished,$(CHECKS_OUT)/ir-maps); exit 1; }

# The partition's drops and currents are scaled until its worst drop alone is 2.5% at full load.
fault-ir-maps:
	rm -rf $(PHYSICAL_DEV)/fault-ir-maps
	$(PYTHON_EXE) scripts/scale_ir_run.py --run $(IR_PARTITION_RUN) --supply-v $(IR_SUPPLY_V) --to-pct 2.5 \
		--out $(PHYSICAL_DEV)/fault-ir-maps/$(PARTITION)
	! timeout $(PHYSICAL_TIMEOUT) $(PYTHON_EXE) scripts/ir_maps.py --run $(PARTITION)=$(PHYSICAL_DEV)/fault-ir-maps/$(PARTITION) \
		$(patsubst %,--run %,$(filter-out $(PARTITION)=%,$(IR_RUNS))) $(IR_SETTINGS) --out $(PHYSICAL_DEV)/fault-ir-maps/check
	grep "^result FAIL VDD drop of all levels .* over $(IR_LIMIT_PCT)%; VSS drop of all levels" $(PHYSICAL_DEV)/fault-ir-maps/check/summary.txt
	@echo "fault-ir-maps: the check fails on the scaled partition run, as it must"

# PORT BUFFERS
# Every signal port's buffer, or the hold delay cell in front of it, stands beside the port's pin at both levels.
TOP_ODB ?= $(TOP_LAYOUT)/$(TOP).odb
PARTITION_ODB ?= $(PARTITION_LAYOUT)/$(PARTITION).odb
# The top's pins stand 2.1 to 2.4 um apart in three clusters, so their buffers, and the hold delay cells that repair puts
# in front of some, fill several rows: 30 um is eight rows from the pin. Both levels fix their port buffers in the free
# slot nearest the pin before any legalization, so the partition is held to the same distance.
PORT_BUFFER_LIMIT_UM_$(TOP) ?= 30
PORT_BUFFER_LIMIT_UM_$(PARTITION) ?= 30
PORT_BUFFER_LEVELS ?= $(PARTITION)=$(PARTITION_ODB) $(TOP)=$(TOP_ODB)
OPENROAD_BANNER := ^OpenROAD\|^Features\|^This program\|^Components
PORT_BUFFERS = openroad -python -exit -no_init scripts/port_buffers.py \
	$(foreach level,$(PARTITION) $(TOP),--limit $(level)=$(PORT_BUFFER_LIMIT_UM_$(level)))

check-port-buffers:
	rm -rf $(CHECKS_OUT)/port-buffers
	timeout $(PHYSICAL_TIMEOUT) $(PORT_BUFFERS) $(PORT_BUFFER_LEVELS:%=--level %) --out $(CHECKS_OUT)/port-buffers 2>&1 \
		| grep -v "$(OPENROAD_BANNER)"; \
	[ $${PIPESTATUS[0]} = 0 ] || { $(call physical_unfinished,$(CHECKS_OUT)/port-buffers); exit 1; }

# One port buffer of a copy of the top database is moved 300 um from its pin.
FAULT_PORT_BUFFER_PORT ?= result_valid
FAULT_PORT_BUFFER_UM ?= 300
fault-port-buffers:
	rm -rf $(PHYSICAL_DEV)/fault-port-buffers
	mkdir -p $(PHYSICAL_DEV)/fault-port-buffers
	openroad -python -exit -no_init scripts/move_port_buffer.py --odb $(TOP_ODB) --port $(FAULT_PORT_BUFFER_PORT) \
		--distance-um $(FAULT_PORT_BUFFER_UM) --out $(PHYSICAL_DEV)/fault-port-buffers/$(TOP).odb \
		> $(PHYSICAL_DEV)/fault-port-buffers/move.log 2>&1 || { cat $(PHYSICAL_DEV)/fault-port-buffers/move.log; exit 1; }
	grep "^move port buffer:" $(PHYSICAL_DEV)/fault-port-buffers/move.log
	! timeout $(PHYSICAL_TIMEOUT) $(PORT_BUFFERS) --level $(TOP)=$(PHYSICAL_DEV)/fault-port-buffers/$(TOP).odb \
		--out $(PHYSICAL_DEV)/fault-port-buffers/check > $(PHYSICAL_DEV)/fault-port-buffers/check.log 2>&1
	grep "^result FAIL.* $(FAULT_PORT_BUFFER_PORT) is [0-9.]* um from its buffer .* in $(TOP), over" \
		$(PHYSICAL_DEV)/fault-port-buffers/check/summary.txt
	@echo "fault-port-buffers: the check fails on the moved port buffer, as it must"

# SPARE CELLS
# About 1% of each level's cell area stands in spare groups spread over its rows, every input tied low and every output
# open. The flow sizes them on the place stage's cell area, which the tree, repair and hold cells enlarge: in trials,
# 1% there came to 0.93% of the partition after the route stage's repair and to 0.69% of the top after its tree stage.
SPARE_SHARE ?= 0.01
SPARE_TOLERANCE ?= 0.003
SPARE_LEVELS ?= $(PARTITION)=$(PARTITION_ODB) $(TOP)=$(TOP_ODB)
SPARE_CELLS = openroad -python -exit -no_init scripts/spare_cells.py --share $(SPARE_SHARE) --tolerance $(SPARE_TOLERANCE)

check-spare-cells:
	rm -rf $(CHECKS_OUT)/spare-cells
	timeout $(PHYSICAL_TIMEOUT) $(SPARE_CELLS) $(SPARE_LEVELS:%=--level %) --out $(CHECKS_OUT)/spare-cells 2>&1 \
		| grep -v "$(OPENROAD_BANNER)"; \
	[ $${PIPESTATUS[0]} = 0 ] || { $(call physical_unfinished,$(CHECKS_OUT)/spare-cells); exit 1; }

# One spare's output in a copy of the partition database is put on a new net.
FAULT_SPARE_LEVEL ?= $(PARTITION)
FAULT_SPARE_ODB ?= $(PARTITION_ODB)
fault-spare-cells:
	rm -rf $(PHYSICAL_DEV)/fault-spare-cells
	mkdir -p $(PHYSICAL_DEV)/fault-spare-cells
	openroad -python -exit -no_init scripts/spare_cells.py --level $(FAULT_SPARE_LEVEL)=$(FAULT_SPARE_ODB) \
		--plant-connected-output $(PHYSICAL_DEV)/fault-spare-cells/$(FAULT_SPARE_LEVEL).odb \
		> $(PHYSICAL_DEV)/fault-spare-cells/plant.log 2>&1 || { cat $(PHYSICAL_DEV)/fault-spare-cells/plant.log; exit 1; }
	grep "^spare cells: output" $(PHYSICAL_DEV)/fault-spare-cells/plant.log
	! timeout $(PHYSICAL_TIMEOUT) $(SPARE_CELLS) --level $(FAULT_SPARE_LEVEL)=$(PHYSICAL_DEV)/fault-spare-cells/$(FAULT_SPARE_LEVEL).odb \
		--out $(PHYSICAL_DEV)/fault-spare-cells/check > $(PHYSICAL_DEV)/fault-spare-cells/check.log 2>&1
	grep "^result FAIL.*output spare_[0-9]*_[a-z0-9]*/[A-Z0-9]* is connected to net spare_fault_net in $(FAULT_SPARE_LEVEL)" \
		$(PHYSICAL_DEV)/fault-spare-cells/check/summary.txt
	@echo "fault-spare-cells: the check fails on the connected spare output, as it must"
