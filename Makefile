SHELL := /bin/bash
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
export NUM_CORES
export TMPDIR := /tmp

PARTITION := beam_partition
TOP := escolar_fe
BLOCKS := $(PARTITION) $(TOP)
# Each level's stages run at a pinned thread count, since the placer's and router's results depend on it, and the
# count is part of every stage's stamp. The partition's 6 leave room for the function checks beside its layout.
THREADS_$(PARTITION) := 6
THREADS_$(TOP) := 8
# One line per stage run, with its start and end, for the run records' wall times.
STAGE_TIMES := build/stage_times.log
stage_time_sh = mkdir -p build && echo "$$(date -u +%FT%TZ) $(1) $(2)" >> $(STAGE_TIMES)
stage_time = @$(call stage_time_sh,$(1),$(2))
DESIGN_JSON_$(PARTITION) ?= designs/$(PARTITION).json
DESIGN_JSON_$(TOP) ?= design.json
SOURCES_$(PARTITION) := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON_$(PARTITION)))
SOURCES_$(TOP) := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON_$(TOP)))

# LAYOUTS
# Each level's hand-off layout is the last ECO round on its final database (build/BLOCK/ecoN/), or the final database
# where a level has no round. The top is assembled
# from the views of the partition's hand-off layout. For a trial top, PARTITION_VIEW_STAGE=cts gives views of the
# partition's clock tree (a view of the placed partition would carry its untreed clock net as 4.8 ns of insertion
# delay).
ECO_ROUNDS_$(PARTITION) := 1
ECO_ROUNDS_$(TOP) := 1
ECO_THREADS_$(PARTITION)_1 := 6
ECO_THREADS_$(TOP)_1 := 8
# Scripts that a round's ecoN.tcl sources, beyond the stage's own.
ECO_INPUTS_$(PARTITION)_1 := flow/lib/clock.tcl flow/lib/sizing.tcl flow/lib/antenna_no_credit.tcl
ECO_INPUTS_$(TOP)_1 := flow/lib/sizing.tcl
# A round that resizes or adds a few cells legalizes and routes again only what it touched.
ECO_STAGE_$(PARTITION)_1 := flow/stages/eco_sizing.tcl
eco_stage = $(or $(ECO_STAGE_$(1)_$(2)),flow/stages/eco.tcl)
layout_stage = $(if $(ECO_ROUNDS_$(1)),eco$(lastword $(ECO_ROUNDS_$(1))),final)
LAYOUT_STAGE_$(PARTITION) := $(call layout_stage,$(PARTITION))
LAYOUT_STAGE_$(TOP) := $(call layout_stage,$(TOP))
PARTITION_LAYOUT := build/$(PARTITION)/$(LAYOUT_STAGE_$(PARTITION))
TOP_LAYOUT := build/$(TOP)/$(LAYOUT_STAGE_$(TOP))
PARTITION_VIEW_STAGE ?= $(LAYOUT_STAGE_$(PARTITION))
PARTITION_VIEW_INPUT := $(if $(filter final eco%,$(PARTITION_VIEW_STAGE)),build/$(PARTITION)/$(PARTITION_VIEW_STAGE).done,build/$(PARTITION)/$(PARTITION_VIEW_STAGE).odb)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)
VIEW_LEFS_$(TOP) := build/$(PARTITION)/views/$(PARTITION).lef
VIEW_GDS_$(TOP) := $(PARTITION_LAYOUT)/$(PARTITION).gds

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: all partition top handoff signoff own-faults pictures ci-flow check-floorplan early

all: partition top

partition: build/$(PARTITION)/$(LAYOUT_STAGE_$(PARTITION)).done build/$(PARTITION)/views.done
top: build/$(TOP)/$(LAYOUT_STAGE_$(TOP)).done build/$(TOP)/views.done
pictures: doc/images/$(PARTITION)_placed.png doc/images/$(TOP)_placed.png

# STAMPS
# Each stage has a stamp that holds the hash of its inputs, its predecessor's stamp among them. Stamps are rewritten
# here, while make reads this file, and only when that content changes, so a fresh checkout over an old build/ starts
# nothing and a changed input restarts the chain from its stage. Synthesis doesn't read a design description's bench,
# so its stamp hashes the description without it.
FLOW_LIBRARY := flow/lib/common.tcl flow/lib/kit.tcl
# Scripts that a block's clock.tcl sources, beyond the stage's own.
CLOCK_INPUTS_$(TOP) := flow/lib/ports.tcl flow/lib/trees.tcl
stamp = $(if $(shell $(PYTHON) scripts/stamp.py build/$(1)/$(2).stamp $(3) $(wildcard build/$(1)/$(4).stamp) $(5) >&2 || echo failed),\
	$(error the $(2) stamp of $(1) could not be written))

define stamp_block
$(call stamp,$(1),synth,$(DESIGN_JSON_$(1)) $(SOURCES_$(1)) flow/stages/synth.tcl flow/lib/kit.tcl flow/lib/abc_delay.script flow/$(1)/setup.tcl,,--json-without bench)
$(call stamp,$(1),floorplan,flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(FLOW_LIBRARY),synth,$(FLOORPLAN_EXTRA_$(1)) --setting threads=$(THREADS_$(1)))
$(call stamp,$(1),scan,flow/stages/scan.tcl flow/lib/scan.tcl,floorplan)
$(call stamp,$(1),grid,flow/stages/grid.tcl flow/$(1)/grid.tcl,scan)
$(call stamp,$(1),global_place,flow/stages/global_place.tcl $(wildcard flow/$(1)/place.tcl),grid)
$(call stamp,$(1),place,flow/stages/place.tcl flow/lib/ports.tcl flow/lib/trees.tcl flow/lib/spares.tcl,global_place)
$(call stamp,$(1),cts,flow/stages/cts.tcl flow/$(1)/clock.tcl flow/lib/clock.tcl $(CLOCK_INPUTS_$(1)),place)
$(call stamp,$(1),route,flow/stages/route.tcl,cts)
$(call stamp,$(1),fill,flow/stages/fill.tcl,route)
$(call stamp,$(1),final,flow/stages/final.tcl scripts/stream_gds.py,fill)
endef

define stamp_eco_rounds
$(foreach round,$(ECO_ROUNDS_$(1)),$(call stamp,$(1),eco$(round),$(call eco_stage,$(1),$(round)) flow/$(1)/eco$(round).tcl $(ECO_INPUTS_$(1)_$(round)),$(if $(filter 1,$(round)),final,eco$(shell expr $(round) - 1)),--setting round=$(round) --setting threads=$(ECO_THREADS_$(1)_$(round))))
endef

FLOORPLAN_EXTRA_$(TOP) = $(wildcard build/$(PARTITION)/views.stamp)
$(eval $(call stamp_block,$(PARTITION)))
$(eval $(call stamp_eco_rounds,$(PARTITION)))
VIEW_SCRIPTS := flow/stages/views.tcl scripts/timing_view.py scripts/liberty_cells.py
$(call stamp,$(PARTITION),views,$(VIEW_SCRIPTS),$(PARTITION_VIEW_STAGE),--setting stage=$(PARTITION_VIEW_STAGE))
$(eval $(call stamp_block,$(TOP)))
$(eval $(call stamp_eco_rounds,$(TOP)))
$(call stamp,$(TOP),views,$(VIEW_SCRIPTS),$(LAYOUT_STAGE_$(TOP)),--setting stage=$(LAYOUT_STAGE_$(TOP)))

# STAGE RUNS
define run_openroad
	@mkdir -p build/$*/logs
	$(call stage_time,start,$*/$(1))
	BLOCK=$* NUM_CORES=$(THREADS_$*) openroad -exit -no_init -threads $(THREADS_$*) -log build/$*/logs/$(1).log \
		flow/stages/$(1).tcl > build/$*/logs/$(1).out 2>&1 || { tail -n 30 build/$*/logs/$(1).out; exit 1; }
	$(call stage_time,end,$*/$(1))
	@cat build/$*/reports/$(1).rpt 2>/dev/null || true
endef

# SYNTHESIS
build/%/synth.done: build/%/synth.stamp
	@mkdir -p build/$*/logs
	$(call stage_time,start,$*/synth)
	BLOCK=$* DESIGN_JSON=$(DESIGN_JSON_$*) yosys -c flow/stages/synth.tcl > build/$*/logs/synth.log 2>&1 \
		|| { tail -n 30 build/$*/logs/synth.log; exit 1; }
	$(call stage_time,end,$*/synth)
	touch $@

# FLOORPLAN
build/%/floorplan.odb: build/%/floorplan.stamp build/%/synth.done
	$(call run_openroad,floorplan)

build/$(TOP)/floorplan.odb: build/$(PARTITION)/views.done

# SCAN FLOPS
build/%/scan.odb: build/%/scan.stamp build/%/floorplan.odb
	$(call run_openroad,scan)

# POWER GRID
build/%/grid.odb: build/%/grid.stamp build/%/scan.odb
	$(call run_openroad,grid)

# GLOBAL PLACEMENT AND SCAN CHAINS
build/%/global_place.odb: build/%/global_place.stamp build/%/grid.odb
	$(call run_openroad,global_place)

# REPAIR AND DETAILED PLACEMENT
build/%/place.odb: build/%/place.stamp build/%/global_place.odb
	$(call run_openroad,place)

# CLOCK TREE AND POST-TREE REPAIR
build/%/cts.odb: build/%/cts.stamp build/%/place.odb
	$(call run_openroad,cts)

# ROUTING AND ANTENNA REPAIR
build/%/route.odb: build/%/route.stamp build/%/cts.odb
	$(call run_openroad,route)

# FILL
build/%/fill.odb: build/%/fill.stamp build/%/route.odb
	$(call run_openroad,fill)

# HAND-OFF DATABASE AND GDS
build/%/final.done: build/%/final.stamp build/%/fill.odb
	$(call run_openroad,final)
	$(PYTHON_EXE) scripts/stream_gds.py --def build/$*/final/$*.def --top $* \
		--map $(KIT_TECH)/sg13g2.map --out build/$*/final/$*.gds \
		$(foreach lef,$(KIT_LEFS) $(VIEW_LEFS_$*),--lef $(lef)) $(foreach gds,$(KIT_GDS) $(VIEW_GDS_$*),--gds $(gds))
	$(if $(VIEW_GDS_$*),$(PYTHON_EXE) scripts/merge_gds.py --gds build/$*/final/$*.gds --def build/$*/final/$*.def \
		$(foreach gds,$(VIEW_GDS_$*),--block $(gds)))
	$(call stage_time,end,$*/final_gds)
	touch $@

# ECO ROUNDS
# Round N repairs the database before it (final, then ecoN-1) against the parasitics that sign-off extracts from that
# database, and writes build/BLOCK/ecoN/ with its GDS. Each round keeps the thread count of its recorded run, since
# the router's result depends on it.
eco_input = $(if $(filter 1,$(1)),final,eco$(shell expr $(1) - 1))

define eco_rule
build/$(1)/eco$(2).done: build/$(1)/eco$(2).stamp build/$(1)/$(call eco_input,$(2)).done
	$$(call stage_time,start,$(1)/eco$(2))
	rm -rf build/$(1)/eco$(2)_extraction
	signoff run signoff/$(1).toml --only parasitics -D stage=$(call eco_input,$(2)) --out build/$(1)/eco$(2)_extraction \
		> build/$(1)/logs/eco$(2)_extraction.out 2>&1 || { tail -n 30 build/$(1)/logs/eco$(2)_extraction.out; exit 1; }
	BLOCK=$(1) NUM_CORES=$(ECO_THREADS_$(1)_$(2)) ECO_ROUND=$(2) ECO_PARASITICS=build/$(1)/eco$(2)_extraction/parasitics \
		openroad -exit -no_init -threads $(ECO_THREADS_$(1)_$(2)) -log build/$(1)/logs/eco$(2).log $(call eco_stage,$(1),$(2)) \
		> build/$(1)/logs/eco$(2).out 2>&1 || { tail -n 30 build/$(1)/logs/eco$(2).out; exit 1; }
	$$(PYTHON_EXE) scripts/stream_gds.py --def build/$(1)/eco$(2)/$(1).def --top $(1) \
		--map $$(KIT_TECH)/sg13g2.map --out build/$(1)/eco$(2)/$(1).gds \
		$$(foreach lef,$$(KIT_LEFS) $$(VIEW_LEFS_$(1)),--lef $$(lef)) $$(foreach gds,$$(KIT_GDS) $$(VIEW_GDS_$(1)),--gds $$(gds))
	$$(if $$(VIEW_GDS_$(1)),$$(PYTHON_EXE) scripts/merge_gds.py --gds build/$(1)/eco$(2)/$(1).gds \
		--def build/$(1)/eco$(2)/$(1).def $$(foreach gds,$$(VIEW_GDS_$(1)),--block $$(gds)))
	$$(call stage_time,end,$(1)/eco$(2))
	touch $$@
endef

$(foreach block,$(BLOCKS),$(foreach round,$(ECO_ROUNDS_$(block)),$(eval $(call eco_rule,$(block),$(round)))))

# TIMING AND PHYSICAL VIEWS
# One openroad session per corner, because a session with several corners writes the slow clock-to-output into every view.
# The three corners run side by side, two threads each; timing analysis doesn't depend on the thread count.
# A routed layout is timed on sign-off's extraction at each corner, so that the top sees the delays that sign-off and
# flat timing see.
define views_rule
build/$(1)/views.done: build/$(1)/views.stamp $(3)
	@mkdir -p build/$(1)/views build/$(1)/logs
	$$(call stage_time,start,$(1)/views)
	rm -rf build/$(1)/views_extraction
	$(if $(filter final eco%,$(2)),signoff run signoff/$(1).toml --only parasitics -D stage=$(2) \
		--out build/$(1)/views_extraction > build/$(1)/logs/views_extraction.out 2>&1 \
		|| { tail -n 30 build/$(1)/logs/views_extraction.out; exit 1; })
	pids=""; for corner in slow typ fast; do \
		BLOCK=$(1) VIEW_STAGE=$(2) VIEW_CORNER=$$$$corner VIEW_PARASITICS=build/$(1)/views_extraction/parasitics PYTHON=$(PYTHON) \
			NUM_CORES=2 openroad -exit -no_init -threads 2 \
			-log build/$(1)/logs/views_$$$$corner.log flow/stages/views.tcl > build/$(1)/logs/views_$$$$corner.out 2>&1 & \
		pids="$$$$pids $$$$!"; \
	done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	[ $$$$status = 0 ] || { tail -n 30 build/$(1)/logs/views_*.out; exit 1; }
	$$(call stage_time,end,$(1)/views)
	touch $$@
endef

$(eval $(call views_rule,$(PARTITION),$(PARTITION_VIEW_STAGE),$(PARTITION_VIEW_INPUT)))
$(eval $(call views_rule,$(TOP),$(LAYOUT_STAGE_$(TOP)),$(TOP_LAYOUT).done))

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty and SPEF at three corners, netlist and constraints by mode, with their checksums.
HANDOFF := build/handoff
handoff: build/$(PARTITION)/views.done build/$(TOP)/views.done
	rm -rf $(HANDOFF)
	$(foreach block,$(BLOCKS),mkdir -p $(HANDOFF)/$(block) && \
		cp build/$(block)/$(LAYOUT_STAGE_$(block))/$(block).gds build/$(block)/$(LAYOUT_STAGE_$(block))/$(block).v \
			build/$(block)/views/$(block).lef build/$(block)/views/$(block)_*.lib build/$(block)/views/$(block)_*.spef \
			constraints/$(block)*.sdc $(HANDOFF)/$(block)/;)
	cd $(HANDOFF) && sha256sum */* > MANIFEST
	cat $(HANDOFF)/MANIFEST

# SIGN-OFF
# Both levels from their hand-off layouts, the partition first because the top's run reads its verdict, then the
# project's own scripts, which read the parasitics and drop maps of those runs. Every step runs, and the target fails at
# the end if any step failed.
OWN_CHECKS := check-scan check-xreset check-bist-netlist check-power check-sram-select check-gating check-flat-timing \
	check-clock-figures check-tm2-spacing check-ir-maps check-port-buffers check-spare-cells
OWN_FAULTS := $(OWN_CHECKS:check-%=fault-%) fault-flat-views fault-clock-views
# The partition's run starts once its layout and views are built, beside the top's build, and the top's waits for it.
# After a change that moves a level's main figures, SIGNOFF_FLAGS=--record writes them to runs/signoff.csv, which is
# then committed, since sign-off's record check holds every later run to them. The release bars run in make release.
SIGNOFF_CORES_$(PARTITION) ?= 6
SIGNOFF_CORES_$(TOP) ?= 14
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff_status
.PHONY: signoff-runs
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-runs
	status=0; \
	for block in $(BLOCKS); do \
		[ "$$(cat $(SIGNOFF_STATUS)/$$block)" = 0 ] || { echo "sign-off of $$block failed"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
		$(call stage_time_sh,start,$$check); \
		$(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	$(call stage_time_sh,end,own_checks); \
	exit $$status

signoff-runs: $(SIGNOFF_STATUS)/$(PARTITION) $(SIGNOFF_STATUS)/$(TOP)

# A run's exit status is kept, so that the other level's run and the own checks still run after a failure.
$(SIGNOFF_STATUS)/$(PARTITION): partition
$(SIGNOFF_STATUS)/$(TOP): top handoff $(SIGNOFF_STATUS)/$(PARTITION)
$(SIGNOFF_STATUS)/$(TOP): SIGNOFF_DEFINES = -D partition_stage=$(LAYOUT_STAGE_$(PARTITION))
$(SIGNOFF_STATUS)/%: FORCE
	@mkdir -p $(SIGNOFF_STATUS)
	$(call stage_time,start,signoff/$*)
	signoff run signoff/$*.toml -D stage=$(LAYOUT_STAGE_$*) $(SIGNOFF_DEFINES) -j $(SIGNOFF_CORES_$*) \
		$(SIGNOFF_FLAGS) > build/signoff_$*.out 2>&1; echo $$? > $@
	$(call stage_time,end,signoff/$*)
	tail -n 3 build/signoff_$*.out

.PHONY: FORCE
FORCE:

# RELEASE
# The release bars at both levels on the hand-off layouts, after make signoff, each run in a folder of its own under
# build/release, which a release run under build/signoff would empty first. The top's run starts once the partition's
# has ended, since its levels, drc and lvs read the partition's release run beside it (at release 1.0, started beside
# a partition release run that had not ended, they read the partition's sign-off run instead). The bars compare with
# the figures in runs/signoff.csv.
RELEASE_OUT := build/release
RELEASE_CORES_$(PARTITION) ?= 6
RELEASE_CORES_$(TOP) ?= 14
.PHONY: release release-runs
release:
	@test -f build/signoff/$(PARTITION)/report.json || { echo "make release needs the partition's sign-off run: make signoff"; exit 1; }
	$(MAKE) --no-print-directory -j 2 release-runs
	status=0; \
	for block in $(BLOCKS); do \
		[ "$$(cat $(RELEASE_OUT)/$$block.status)" = 0 ] || { echo "release run of $$block failed"; status=1; }; \
	done; \
	exit $$status

release-runs: $(RELEASE_OUT)/$(PARTITION).status $(RELEASE_OUT)/$(TOP).status

$(RELEASE_OUT)/$(TOP).status: SIGNOFF_DEFINES = -D partition_stage=$(LAYOUT_STAGE_$(PARTITION))
$(RELEASE_OUT)/$(TOP).status: $(RELEASE_OUT)/$(PARTITION).status
$(RELEASE_OUT)/%.status: FORCE
	@mkdir -p $(RELEASE_OUT)
	$(call stage_time,start,release/$*)
	signoff run signoff/$*.toml -D stage=$(LAYOUT_STAGE_$*) $(SIGNOFF_DEFINES) -j $(RELEASE_CORES_$*) --release \
		--out $(RELEASE_OUT)/$* > $(RELEASE_OUT)/$*.out 2>&1; echo $$? > $@
	$(call stage_time,end,release/$*)
	tail -n 3 $(RELEASE_OUT)/$*.out

# Each own check once more on a damaged copy of its input, where it must fail.
own-faults:
	status=0; \
	for fault in $(OWN_FAULTS); do \
		$(MAKE) --no-print-directory $$fault || { echo "$$fault did not fail as it should"; status=1; }; \
	done; \
	exit $$status

# LAYOUT PICTURES
PICTURE_WIDTH_$(PARTITION) := 800
PICTURE_WIDTH_$(TOP) := 1000
doc/images/%_placed.png: build/%/place.odb scripts/layout_picture.py
	BLOCK=$* STAGE=place $(OPENROAD) flow/stages/write_def.tcl > /dev/null
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py --def build/$*/place.def --out $@ --width $(PICTURE_WIDTH_$*) \
		$(foreach lef,$(KIT_LEFS) $(VIEW_LEFS_$*),--lef $(lef)) --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# CHECKS
# The partition through global placement, held in every mode to constraints that match and cover every endpoint, to
# its supplies and to the floorplan and scan plan.
MODES := func shift mbist
ci-flow: build/$(PARTITION)/global_place.odb
	for sdc in constraints/$(PARTITION).sdc $(MODES:%=constraints/$(PARTITION).%.sdc); do \
		BLOCK=$(PARTITION) STAGE=global_place SDC=$$sdc $(OPENROAD) flow/stages/check_constraints.tcl \
			> build/$(PARTITION)/logs/check_constraints.out 2>&1 \
			|| { grep -v "^\[INFO" build/$(PARTITION)/logs/check_constraints.out | tail -n 40; exit 1; }; \
		grep "^constraints:" build/$(PARTITION)/logs/check_constraints.out; \
	done
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(PARTITION) STAGE=global_place

check-floorplan:
	openroad -python -exit -no_init scripts/check_floorplan.py --block $(BLOCK) --stage $(STAGE) $(CHECK_ARGUMENTS) 2>&1 \
		| grep -v "^OpenROAD\|^Features\|^This program\|^Components"; exit $${PIPESTATUS[0]}

early: build/$(PARTITION)/global_place.odb build/$(TOP)/synth.done
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/global_place.odb --out build/signoff_early_partition
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth/$(TOP).v --out build/signoff_early_top

include proof/proof.mk
include mk/gate.mk mk/power.mk mk/timing.mk mk/physical.mk mk/pictures.mk
include mk/ci.mk
