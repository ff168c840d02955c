# TIMING CHECKS
# Flat timing of the top with the partition's netlist in each of its instances, and the clock figures of each level.
PYTHON ?= python3
PARTITION ?= beam_partition
TOP ?= escolar_fe
CHECKS_OUT ?= build/checks
TIMING_DEV ?= build/timing_dev
PARTITION_INSTANCES ?= u_beam0 u_beam1 u_beam2 u_beam3
TIMING_CORNERS ?= slow fast
TIMING_JOBS ?= 2
# Flat timing runs three corners in every mode, each with a session on the views beside it, about 11 minutes with two
# jobs.
TIMING_TIMEOUT ?= 900

.PHONY: check-flat-timing fault-flat-timing fault-flat-views fault-clock-views check-clock-figures fault-clock-figures

# A check that dies before it writes its verdict leaves a failing summary.
timing_unfinished = tail -n 1 $(1)/summary.txt 2>/dev/null | grep -q "^result FAIL" \
	|| { mkdir -p $(1); echo "result FAIL the check did not finish" >> $(1)/summary.txt; }

# LIBRARIES
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
TIMING_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMING_SRAMS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TIMING_CELL_CORNER_slow := slow_1p08V_125C
TIMING_CELL_CORNER_typ := typ_1p20V_25C
TIMING_CELL_CORNER_fast := fast_1p32V_m40C
TIMING_SRAM_CORNER_slow := slow_1p08V_125C
TIMING_SRAM_CORNER_typ := typ_1p20V_25C
TIMING_SRAM_CORNER_fast := fast_1p32V_m55C
timing_liberty = $(TIMING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(TIMING_CELL_CORNER_$(1)).lib \
	$(TIMING_SRAMS:%=$(TIMING_KIT)/sg13g2_sram/lib/%_$(TIMING_SRAM_CORNER_$(1)).lib)
TIMING_LIBERTY_slow ?= $(call timing_liberty,slow)
TIMING_LIBERTY_typ ?= $(call timing_liberty,typ)
TIMING_LIBERTY_fast ?= $(call timing_liberty,fast)
PARTITION_VIEW_LIBERTY_slow ?= build/$(PARTITION)/views/$(PARTITION)_slow.lib
PARTITION_VIEW_LIBERTY_typ ?= build/$(PARTITION)/views/$(PARTITION)_typ.lib
PARTITION_VIEW_LIBERTY_fast ?= build/$(PARTITION)/views/$(PARTITION)_fast.lib
TOP_VIEW_LIBERTY_slow ?= build/$(TOP)/views/$(TOP)_slow.lib
TOP_VIEW_LIBERTY_typ ?= build/$(TOP)/views/$(TOP)_typ.lib
TOP_VIEW_LIBERTY_fast ?= build/$(TOP)/views/$(TOP)_fast.lib

# LAYOUT AND PARASITICS
# A level's sign-off extraction is taken where a sign-off run has written one, and the flow's own otherwise.
TOP_NETLIST ?= $(TOP_LAYOUT)/$(TOP).v
PARTITION_NETLIST ?= $(PARTITION_LAYOUT)/$(PARTITION).v
TOP_ODB ?= $(TOP_LAYOUT)/$(TOP).odb
PARTITION_ODB ?= $(PARTITION_LAYOUT)/$(PARTITION).odb
timing_level_spef = $(firstword $(wildcard build/signoff/$(1)/parasitics/$(TIMING_CELL_CORNER_$(2)).spef) build/$(1)/views/$(1)_$(2).spef)
TOP_SPEF_slow ?= $(call timing_level_spef,$(TOP),slow)
TOP_SPEF_typ ?= $(call timing_level_spef,$(TOP),typ)
TOP_SPEF_fast ?= $(call timing_level_spef,$(TOP),fast)
PARTITION_SPEF_slow ?= $(call timing_level_spef,$(PARTITION),slow)
PARTITION_SPEF_typ ?= $(call timing_level_spef,$(PARTITION),typ)
PARTITION_SPEF_fast ?= $(call timing_level_spef,$(PARTITION),fast)

# CONSTRAINTS
TIMING_CONSTRAINTS ?= constraints
FLAT_MODES ?= func shift mbist
TOP_CLOCK_SDC ?= $(TIMING_CONSTRAINTS)/$(TOP).func.sdc
PARTITION_CLOCK_SDC ?= $(TIMING_CONSTRAINTS)/$(PARTITION).func.sdc

# FLAT TIMING
# Nets that the extraction leaves without parasitics (the tree's dummy loads have no net and are not counted) and SPEF
# names that the netlist lacks are tolerated up to these counts.
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_UNMATCHED_LIMIT ?= 0
# Each partition pin's slack on the views may stand above its flat slack by rounding alone, and the top view's
# clock-tree arcs may differ from the flat insertion by the second tolerance.
FLAT_VIEW_TOLERANCE ?= 0.0005
FLAT_CLOCK_TOLERANCE ?= 0.010
FLAT_CORNERS ?= slow typ fast
flat_corner_inputs = $(foreach corner,$(FLAT_CORNERS),--top-spef $(corner)=$(TOP_SPEF_$(corner)) \
	--partition-spef $(corner)=$(PARTITION_SPEF_$(corner)) $(TIMING_LIBERTY_$(corner):%=--liberty $(corner)=%) \
	--view-liberty $(corner)=$(PARTITION_VIEW_LIBERTY_$(corner)) --top-view $(corner)=$(TOP_VIEW_LIBERTY_$(corner)))
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --top $(TOP) --partition $(PARTITION) --instances $(PARTITION_INSTANCES) \
	--memories $(TIMING_SRAMS) \
	--top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) --corners $(FLAT_CORNERS) \
	$(flat_corner_inputs) --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) --unmatched-limit $(FLAT_UNMATCHED_LIMIT) \
	--view-tolerance $(FLAT_VIEW_TOLERANCE) --clock-tolerance $(FLAT_CLOCK_TOLERANCE) \
	--jobs $(TIMING_JOBS) --timeout $$(($(TIMING_TIMEOUT) - 30))

check-flat-timing:
	rm -rf $(CHECKS_OUT)/flat-timing
	timeout $(TIMING_TIMEOUT) $(FLAT_TIMING) $(foreach mode,$(FLAT_MODES),--sdc $(mode)=$(TIMING_CONSTRAINTS)/$(TOP).$(mode).sdc) \
		--out $(CHECKS_OUT)/flat-timing || { $(call timing_unfinished,$(CHECKS_OUT)/flat-timing); exit 1; }

# The partition's slow SPEF is cut after its first net, so the partition instances are left almost without parasitics.
fault-flat-timing:
	rm -rf $(TIMING_DEV)/fault-flat-timing
	mkdir -p $(TIMING_DEV)/fault-flat-timing
	awk '{ print } /^\*END/ { exit }' $(PARTITION_SPEF_slow) > $(TIMING_DEV)/fault-flat-timing/$(PARTITION)_slow.spef
	! timeout $(TIMING_TIMEOUT) $(FLAT_TIMING) --sdc func=$(TIMING_CONSTRAINTS)/$(TOP).func.sdc \
		--corners slow --partition-spef slow=$(TIMING_DEV)/fault-flat-timing/$(PARTITION)_slow.spef \
		--out $(TIMING_DEV)/fault-flat-timing/check
	grep "^result FAIL.* [0-9]* unannotated nets at slow" $(TIMING_DEV)/fault-flat-timing/check/summary.txt
	@echo "fault-flat-timing: the check fails on the partition without parasitics, as it must"

# A copy of the partition's fast view has every clock-to-output delay raised by 10%, so that hold on
# the partition's outputs reads better on the views than flat.
fault-flat-views:
	rm -rf $(TIMING_DEV)/fault-flat-views
	mkdir -p $(TIMING_DEV)/fault-flat-views
	awk '/timing *\( *\)/ { arc = 0 } /timing_type *: *rising_edge/ { arc = 1 } \
		/^ *(cell|rise|fall)_[a-z]+ *\(/ { table = arc && /^ *cell_(rise|fall)/ } table && /values *\(/ { raising = 1 } \
		raising { line = $$0; $$0 = ""; \
			while (match(line, /[0-9]+\.[0-9]+/)) { $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", 1.1 * substr(line, RSTART, RLENGTH)); \
				line = substr(line, RSTART + RLENGTH) } $$0 = $$0 line } \
		raising && /\) *;/ { raising = 0 } { print }' $(PARTITION_VIEW_LIBERTY_fast) > $(TIMING_DEV)/fault-flat-views/$(PARTITION)_fast.lib
	! timeout $(TIMING_TIMEOUT) $(FLAT_TIMING) --sdc func=$(TIMING_CONSTRAINTS)/$(TOP).func.sdc \
		--corners fast --view-liberty fast=$(TIMING_DEV)/fault-flat-views/$(PARTITION)_fast.lib \
		--out $(TIMING_DEV)/fault-flat-views/check
	grep "^result FAIL.*views more optimistic than flat timing on output hold at fast" \
		$(TIMING_DEV)/fault-flat-views/check/summary.txt
	@echo "fault-flat-views: the check fails on a partition view with late clock-to-output arcs, as it must"

# A copy of the top's slow view has the clock-tree arcs of the core clock halved.
fault-clock-views:
	rm -rf $(TIMING_DEV)/fault-clock-views
	mkdir -p $(TIMING_DEV)/fault-clock-views
	awk '/^ *pin *\(/ { clock = /^ *pin *\( *"?clk"? *\)/ } /timing *\( *\)/ { arc = 0 } \
		clock && /timing_type *: *(min|max)_clock_tree_path/ { arc = 1 } arc && /values *\(/ { halving = 1 } \
		halving { line = $$0; $$0 = ""; \
			while (match(line, /[0-9]+\.[0-9]+/)) { $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", 0.5 * substr(line, RSTART, RLENGTH)); \
				line = substr(line, RSTART + RLENGTH) } $$0 = $$0 line } \
		halving && /\) *;/ { halving = 0 } { print }' $(TOP_VIEW_LIBERTY_slow) > $(TIMING_DEV)/fault-clock-views/$(TOP)_slow.lib
	! timeout $(TIMING_TIMEOUT) $(FLAT_TIMING) --sdc func=$(TIMING_CONSTRAINTS)/$(TOP).func.sdc \
		--corners slow --top-view slow=$(TIMING_DEV)/fault-clock-views/$(TOP)_slow.lib \
		--out $(TIMING_DEV)/fault-clock-views/check
	grep "^result FAIL.*clock insertion of the top view off at slow in func" $(TIMING_DEV)/fault-clock-views/check/summary.txt
	@echo "fault-clock-views: the check fails on a top view with short clock-tree arcs, as it must"

# CLOCK FIGURES
# The partition is timed as its views are written, without a driving cell at its ports, so that its insertion delay
# counts from an ideal edge at its clock pin and adds to the arrival at that pin in the top.
PARTITION_CLOCK_SDC_VARIABLES ?= timing_view=1
clock_corner_inputs = $(foreach corner,$(TIMING_CORNERS),--top-spef $(corner)=$(TOP_SPEF_$(corner)) \
	--partition-spef $(corner)=$(PARTITION_SPEF_$(corner)) $(TIMING_LIBERTY_$(corner):%=--liberty $(corner)=%) \
	--view-liberty $(corner)=$(PARTITION_VIEW_LIBERTY_$(corner)))
# The partition's cells fill 52% of its free area, within half a point.
PARTITION_UTILIZATION ?= 52:0.5
CLOCK_FIGURES = $(PYTHON) scripts/clock_figures.py --top $(TOP) --partition $(PARTITION) --instances $(PARTITION_INSTANCES) \
	--utilization $(PARTITION)=$(PARTITION_UTILIZATION) \
	--top-odb $(TOP_ODB) --partition-odb $(PARTITION_ODB) --top-sdc $(TOP_CLOCK_SDC) --partition-sdc $(PARTITION_CLOCK_SDC) \
	$(PARTITION_CLOCK_SDC_VARIABLES:%=--partition-sdc-variable %) \
	--corners $(TIMING_CORNERS) $(clock_corner_inputs) --jobs $(TIMING_JOBS) --timeout $$(($(TIMING_TIMEOUT) - 30))

check-clock-figures:
	rm -rf $(CHECKS_OUT)/clock-figures
	timeout $(TIMING_TIMEOUT) $(CLOCK_FIGURES) --constraints $(TIMING_CONSTRAINTS) --out $(CHECKS_OUT)/clock-figures \
		|| { $(call timing_unfinished,$(CHECKS_OUT)/clock-figures); exit 1; }

# A copy of the constraints limits the slew on the clock paths, which these figures do not measure. A copy of the
# partition's constraints then raises the hold uncertainty above the SRAM inputs' hold slack at the slow corner.
FAULT_SRAM_HOLD_UNCERTAINTY_NS ?= 1.0
fault-clock-figures:
	rm -rf $(TIMING_DEV)/fault-clock-figures
	mkdir -p $(TIMING_DEV)/fault-clock-figures/hold
	cp -r $(TIMING_CONSTRAINTS) $(TIMING_DEV)/fault-clock-figures/constraints
	echo "set_max_transition 0.5 -clock_path [all_clocks]" >> $(TIMING_DEV)/fault-clock-figures/constraints/$(TOP).sdc
	! timeout $(TIMING_TIMEOUT) $(CLOCK_FIGURES) --constraints $(TIMING_DEV)/fault-clock-figures/constraints \
		--out $(TIMING_DEV)/fault-clock-figures/check
	grep "^result FAIL set_max_transition -clock_path in .*/$(TOP).sdc:[0-9]*" $(TIMING_DEV)/fault-clock-figures/check/summary.txt
	@echo "fault-clock-figures: the check fails on the clock-path slew limit, as it must"
	cp $(PARTITION_CLOCK_SDC) $(TIMING_DEV)/fault-clock-figures/hold/$(PARTITION).func.sdc
	echo "set_clock_uncertainty -hold $(FAULT_SRAM_HOLD_UNCERTAINTY_NS) [get_clocks clk]" \
		>> $(TIMING_DEV)/fault-clock-figures/hold/$(PARTITION).func.sdc
	! timeout $(TIMING_TIMEOUT) $(CLOCK_FIGURES) --partition-sdc $(TIMING_DEV)/fault-clock-figures/hold/$(PARTITION).func.sdc \
		--corners slow --constraints $(TIMING_CONSTRAINTS) --out $(TIMING_DEV)/fault-clock-figures/hold/check
	grep "^result FAIL .*SRAM input hold slack -[0-9.]* ns at .* in $(PARTITION) at slow" \
		$(TIMING_DEV)/fault-clock-figures/hold/check/summary.txt
	@echo "fault-clock-figures: the check fails on negative SRAM input hold slack, as it must"
	! timeout $(TIMING_TIMEOUT) $(CLOCK_FIGURES) --utilization $(PARTITION)=49.7:0.5 --corners slow \
		--constraints $(TIMING_CONSTRAINTS) --out $(TIMING_DEV)/fault-clock-figures/utilization
	grep "^result FAIL .*utilization [0-9.]*% of $(PARTITION), not within 0.5 points of 49.7%" \
		$(TIMING_DEV)/fault-clock-figures/utilization/summary.txt
	@echo "fault-clock-figures: the check fails on the partition's utilization against release 1.1's, as it must"
