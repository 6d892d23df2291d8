# ==========================================================================
# Makefile
# Build, test and sign-off targets of bagan_rcm
# ==========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Every layout stage runs on 8 threads. The thread count decides some of
# the tools' results, so it is fixed here rather than taken from the
# command line, and it is part of each stage's content stamp.
FLOW_DIR     ?= build/flow
override FLOW_THREADS := 8
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_CFG  := signoff/bagan_rcm.toml
ORFS_RESULT  := $(FLOW_DIR)/orfs/results/ihp-sg13g2/bagan_rcm/base

export FLOW_DIR FLOW_THREADS

# The layout stages run in a fixed view of the checkout and run folder,
# with a fixed environment and without address-space randomization, so
# that a stage's result does not follow the folder it is built in (run
# r18; flow/run_stage).
STAGE := flow/run_stage

# The final revision's layout reads the patched copy (RTL_DIR, see below).
RTL_DIR    ?= rtl
RTL_FILES  := $(sort $(wildcard $(RTL_DIR)/*.v))
FLOW_SETUP := flow/settings.tcl flow/run_stage constraints/func.sdc constraints/scan_shift.sdc

.PHONY: all help cases check-cases model-test bench mutants coverage four-state \
        synth floorplan grid place check-floorplan early place-image scan-sim \
        cts route eco finish views handoff final-tree final-bench final-synth \
        final-floorplan final-grid final-place final-cts final-route final-eco \
        final-finish final-views compare-abstracts frozen-def signoff-final \
        metal-tree metal-bench metal-mutants metal-coverage metal-synth metal-eco \
        metal-finish metal-views signoff-metal compare-masks \
        antenna-cases antenna-check final-antenna-check metal-antenna-check \
        ci signoff clean

all: place

help:
	@echo "make bench            testbench on the RTL (signoff --only lock,design,bench)"
	@echo "make mutants          mutant check; make coverage, the coverage check"
	@echo "make four-state       four-state run: no control output unknown after reset"
	@echo "make scan-sim         shift a pattern through every scan chain (SCAN_DB=...)"
	@echo "make model-test       hand-worked checks of the reference model"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make place            synthesis, floorplan, power grid and placement"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make early            signoff --early on the placed database"
	@echo "make final-bench      final revision: apply eco/final.patch to a copy, run its bench"
	@echo "make metal-bench      metal-change revision: eco/metal.patch after final.patch, its bench"
	@echo "                      (also metal-mutants, metal-coverage)"
	@echo "make ci               everything that CI runs"
	@echo "make cts route eco finish"
	@echo "                      clock tree, routing, repair on extracted parasitics, fill and GDS"
	@echo "make handoff          hand-off views of the three revisions (GDS, abstract LEF, Liberty,"
	@echo "                      netlist, SPEF, SDC), and their abstracts compared"
	@echo "make views            the same views of one revision, in FLOW_DIR/handoff"
	@echo "make signoff          the level from a clean checkout to GDS, then sign-off"
	@echo "make final-finish     final revision to GDS in FINAL_FLOW_DIR (also final-synth ... final-views)"
	@echo "make signoff-final    final revision to GDS, then its own sign-off"
	@echo "make metal-finish     metal-only change on the final revision's routed database, to GDS"
	@echo "make signoff-metal    the metal-change revision to GDS, its sign-off and the changed masks"
	@echo "make compare-abstracts  the revisions' hand-off abstracts: same outline and pins"
	@echo "make frozen-def       signoff/bagan_rcm_base.def from the base layout (FROZEN_DATABASE=...)"
	@echo "make antenna-check    antenna ratios of FLOW_DIR's GDS, diodes counted strictly"
	@echo "                      (also final-antenna-check, metal-antenna-check; antenna-cases tests it)"

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage reruns when the content of its inputs changes, not their dates,
# so a fresh checkout over a kept build folder reuses what is still valid.
# A third argument adds a setting that the stage reads (FLOW_SPARES, which
# only the final revision's targets set).
define stamp
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo "threads $(FLOW_THREADS)"; $(if $(3),echo "$(3)";) } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/synth.inputs: FORCE
	$(call stamp,$@,$(RTL_FILES) flow/config.mk constraints/func.sdc)

$(FLOW_DIR)/floorplan.inputs: FORCE
	$(call stamp,$@,flow/floorplan.tcl $(FLOW_SETUP))

$(FLOW_DIR)/grid.inputs: FORCE
	$(call stamp,$@,flow/grid.tcl $(FLOW_SETUP))

$(FLOW_DIR)/place.inputs: FORCE
	$(call stamp,$@,flow/place.tcl flow/scan_chains.tcl flow/spares.tcl $(FLOW_SETUP),spares $(FLOW_SPARES))

$(FLOW_DIR)/cts.inputs: FORCE
	$(call stamp,$@,flow/cts.tcl $(FLOW_SETUP))

$(FLOW_DIR)/route.inputs: FORCE
	$(call stamp,$@,flow/route.tcl flow/block_diodes.tcl flow/detail_route.tcl $(FLOW_SETUP))

$(FLOW_DIR)/extract.inputs: FORCE
	$(call stamp,$@,flow/extract.tcl flow/settings.tcl)

$(FLOW_DIR)/eco.inputs: FORCE
	$(call stamp,$@,flow/eco.tcl flow/detail_route.tcl flow/extract.tcl $(FLOW_SETUP))

$(FLOW_DIR)/finish.inputs: FORCE
	$(call stamp,$@,flow/finish.tcl flow/layout_image.py $(FLOW_SETUP))

# ==========================================================================
# Model, cases and testbench
# ==========================================================================

cases:
	python3 tests/cases/gen_cases.py tests/cases

check-cases:
	rm -rf build/cases_check
	mkdir -p build/cases_check
	python3 tests/cases/gen_cases.py build/cases_check > build/cases_check.log
	diff -r -q tests/cases build/cases_check --exclude=gen_cases.py --exclude=__pycache__

model-test:
	python3 tests/model/test_rcm_model.py

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff_coverage

four-state:
	python3 scripts/four_state_sim

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	rm -rf $(FLOW_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" synth > $(FLOW_DIR)/synth.log
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	python3 flow/unit_cells.py $@ $(SLOW_LIB) $(FLOW_DIR)/unit_cells.rpt

# ==========================================================================
# Layout stages
# ==========================================================================

floorplan: $(FLOW_DIR)/2_floorplan.odb
grid: $(FLOW_DIR)/3_grid.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/floorplan.inputs
	$(STAGE) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/grid.inputs
	$(STAGE) flow/grid.tcl > $(FLOW_DIR)/grid.log

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_grid.odb $(FLOW_DIR)/place.inputs
	$(STAGE) flow/place.tcl > $(FLOW_DIR)/place.log

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/cts.inputs
	$(STAGE) flow/cts.tcl > $(FLOW_DIR)/cts.log

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/route.inputs
	$(STAGE) flow/route.tcl > $(FLOW_DIR)/route.log

$(FLOW_DIR)/6_route.spef: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/extract.inputs
	FLOW_EXTRACT_STAGE=6_route $(STAGE) flow/extract.tcl > $(FLOW_DIR)/extract.log

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.spef $(FLOW_DIR)/eco.inputs
	$(STAGE) flow/eco.tcl > $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/finish.inputs
	$(STAGE) flow/finish.tcl > $(FLOW_DIR)/finish.log

# Hand-off views in $(FLOW_DIR)/handoff, one corner and mode a session
HANDOFF_DIR := $(FLOW_DIR)/handoff

views: $(HANDOFF_DIR)/bagan_rcm_scan_shift_fast.sdc

$(HANDOFF_DIR)/bagan_rcm_scan_shift_fast.sdc: $(FLOW_DIR)/final.gds flow/handoff.tcl $(FLOW_SETUP)
	for corner in slow typ fast; do \
	    for mode in func scan_shift; do \
	        FLOW_HANDOFF_CORNER=$$corner FLOW_HANDOFF_MODE=$$mode $(STAGE) flow/handoff.tcl \
	            > $(FLOW_DIR)/handoff_$${mode}_$$corner.log; \
	    done; \
	done

check-floorplan: $(FLOW_DIR)/4_place.odb
	CHECK_PLACED=$(FLOW_DIR)/4_place.odb CHECK_FLOORPLAN=$(FLOW_DIR)/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CFG) -D flow=$(FLOW_DIR) --early $(FLOW_DIR)/4_place.odb -j $(SIGNOFF_JOBS)

SCAN_DB ?= $(FLOW_DIR)/4_place.odb

scan-sim: $(SCAN_DB)
	python3 scripts/scan_shift_sim $(SCAN_DB)

place-image: $(FLOW_DIR)/4_place.odb
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/4_place.def \
	    -rd lef_files=$(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	    -rd out=$(FLOW_DIR)/4_place.png

# ==========================================================================
# Final revision
# ==========================================================================

FINAL_TREE     ?= build/final/tree
FINAL_FLOW_DIR ?= build/final_flow
FINAL_CFG      := signoff/bagan_rcm_final.toml

final-tree:
	sh eco/apply.sh $(FINAL_TREE)

# Sign-off reads design.json's sources and the bench's test cases from the
# folder it runs in, so the final revision is judged from inside its tree.
final-bench: final-tree bench
	cd $(FINAL_TREE) && python3 tests/model/test_rcm_model.py
	cd $(FINAL_TREE) && signoff run $(FINAL_CFG) --only design,bench -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff_final_bench
	python3 scripts/compare_revisions build/signoff_bench/report.json build/signoff_final_bench/report.json

# The final revision's layout runs the stage rules above on the patched
# RTL in a run folder of its own, with the frozen outline and pin order,
# so both revisions share one flow.
FINAL_STAGES := synth floorplan grid place cts route eco finish views

$(addprefix final-,$(FINAL_STAGES)): final-tree
	$(MAKE) $(@:final-%=%) FLOW_DIR=$(FINAL_FLOW_DIR) RTL_DIR=$(FINAL_TREE)/rtl FLOW_SPARES=1

# Each of these targets runs a make of its own in FINAL_FLOW_DIR, and two
# such makes side by side (make -j) rewrite the same input stamps. The
# views wait for the layout, which metal-eco also waits for, so one make
# at a time works in the folder.
final-views: final-finish

# The revisions' abstracts must carry the same outline and pins.
compare-abstracts: views final-views metal-views
	python3 scripts/compare_abstracts $(HANDOFF_DIR)/bagan_rcm.lef $(FINAL_FLOW_DIR)/handoff/bagan_rcm.lef
	python3 scripts/compare_abstracts $(FINAL_FLOW_DIR)/handoff/bagan_rcm.lef $(METAL_FLOW_DIR)/handoff/bagan_rcm.lef

handoff: compare-abstracts

# The start of the final revision's [frozen] table: the base revision's
# die, rows, memories and pins. FROZEN_DATABASE may name another base
# layout, such as a clean checkout's.
FROZEN_DATABASE ?= $(FLOW_DIR)/final.odb
FROZEN_DEF      := signoff/bagan_rcm_base.def

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.gds

frozen-def: $(FROZEN_DATABASE)
	FROZEN_DATABASE=$(FROZEN_DATABASE) FROZEN_DEF=$(FROZEN_DEF) openroad -exit -no_init scripts/write_frozen_def.tcl

# ==========================================================================
# Metal-change revision
# ==========================================================================

METAL_TREE ?= build/metal/tree
METAL_CFG  := signoff/bagan_rcm_metal.toml

metal-tree:
	sh eco/apply.sh $(METAL_TREE) eco/metal.patch

# Judged from inside its tree like the final revision, and its latency and
# throughput held to the final revision's
metal-bench: metal-tree final-bench
	cd $(METAL_TREE) && python3 tests/model/test_rcm_model.py
	cd $(METAL_TREE) && signoff run $(METAL_CFG) --only design,bench -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff_metal_bench
	python3 scripts/compare_revisions build/signoff_final_bench/report.json build/signoff_metal_bench/report.json

metal-mutants: metal-tree
	cd $(METAL_TREE) && signoff run $(METAL_CFG) --only mutants -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff_metal_mutants

metal-coverage: metal-tree
	cd $(METAL_TREE) && signoff run $(METAL_CFG) --only coverage -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/signoff_metal_coverage

# ==========================================================================
# Antenna ratios
# ==========================================================================

# Sign-off's antenna check reads the router's abstracts, which do not see
# the metal and gates inside the memories, and the kit's deck counts a
# diode anywhere on a net. scripts/antenna_check runs the kit's deck on the
# GDS with a diffusion counted only from the layer on which it joins the
# gate's net, and fails on any marker. It reads a built layout and builds
# nothing. antenna-cases runs it on small layouts with and without faults.
ANTENNA_THREADS ?= 4

define antenna_check
	python3 scripts/antenna_check $(1)/final.gds --def $(1)/final.def $(addprefix --lef ,$(LEF_FILES)) \
	    --work $(1)/antenna --threads $(ANTENNA_THREADS) > $(1)/antenna.rpt || { cat $(1)/antenna.rpt; exit 1; }
	cat $(1)/antenna.rpt
endef

antenna-cases:
	rm -rf build/antenna_cases
	python3 tests/antenna/test_antenna_check.py build/antenna_cases

antenna-check: $(FLOW_DIR)/final.gds
	$(call antenna_check,$(FLOW_DIR))

final-antenna-check: final-finish
	$(call antenna_check,$(FINAL_FLOW_DIR))

metal-antenna-check: metal-finish
	$(call antenna_check,$(METAL_FLOW_DIR))

# ==========================================================================
# Sign-off
# ==========================================================================

# The level from a clean checkout to GDS, the sign-off command, and the
# project's own checks of what the command does not measure.
signoff: $(FLOW_DIR)/final.gds
	-signoff run $(SIGNOFF_CFG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full
	CLOCK_DATABASE=$(FLOW_DIR)/final.odb openroad -exit -no_init scripts/clock_report.tcl
	python3 scripts/scan_shift_sim $(FLOW_DIR)/final.odb
	python3 scripts/four_state_sim
	$(MAKE) check-floorplan final-bench
	$(call antenna_check,$(FLOW_DIR))
	python3 -c "import json, sys; v = json.load(open('build/signoff_full/report.json'))['verdict']; print('verdict', v); sys.exit(v != 'PASS')"

# The final revision from the patched copy to GDS, its own sign-off
# configuration, and the project's checks that apply to it. The floorplan
# check's utilization band is the base revision's, so it is not run here.
# The run record is read from the tree, which gets the project's copy.
signoff-final: final-finish
	mkdir -p $(FINAL_TREE)/runs
	cp runs/signoff.csv $(FINAL_TREE)/runs/
	-cd $(FINAL_TREE) && signoff run $(FINAL_CFG) -D flow=$(abspath $(FINAL_FLOW_DIR)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CURDIR)/build/signoff_final
	FLOW_DIR=$(FINAL_FLOW_DIR) CLOCK_DATABASE=$(FINAL_FLOW_DIR)/final.odb openroad -exit -no_init scripts/clock_report.tcl
	python3 scripts/scan_shift_sim $(FINAL_FLOW_DIR)/final.odb --work $(FINAL_FLOW_DIR)/scan
	cd $(FINAL_TREE) && python3 scripts/four_state_sim
	$(MAKE) final-bench
	$(call antenna_check,$(FINAL_FLOW_DIR))
	python3 -c "import json, sys; v = json.load(open('build/signoff_final/report.json'))['verdict']; print('verdict', v); sys.exit(v != 'PASS')"

# ==========================================================================
# Metal-change revision: layout
# ==========================================================================

# The change is made on the production revision's routed database by
# flow/metal_eco.tcl, with its spare cells and on metal only. The changed
# RTL is synthesized for sign-off's equivalence check and is not placed.
# The production database and its parasitics are copied in when their
# content changes, so the stage reads no other folder.
METAL_FLOW_DIR ?= build/metal_flow
METAL_SIGNOFF  ?= build/signoff_metal

$(METAL_FLOW_DIR)/metal.inputs: FORCE
	$(call stamp,$@,flow/metal_eco.tcl flow/metal_route.tcl flow/extract.tcl $(FLOW_SETUP))

$(METAL_FLOW_DIR)/metal_finish.inputs: FORCE
	$(call stamp,$@,flow/finish.tcl flow/layout_image.py $(FLOW_SETUP))

metal-synth: metal-tree
	$(MAKE) synth FLOW_DIR=$(METAL_FLOW_DIR) RTL_DIR=$(METAL_TREE)/rtl

metal-eco: final-finish
	mkdir -p $(METAL_FLOW_DIR)
	for pair in final.odb:production.odb 6_eco_slow.spef:production_slow.spef 6_eco_fast.spef:production_fast.spef; do \
	    cmp -s $(FINAL_FLOW_DIR)/$${pair%%:*} $(METAL_FLOW_DIR)/$${pair##*:} || \
	        cp $(FINAL_FLOW_DIR)/$${pair%%:*} $(METAL_FLOW_DIR)/$${pair##*:}; \
	done
	$(MAKE) $(METAL_FLOW_DIR)/6_metal.odb

$(METAL_FLOW_DIR)/6_metal.odb: $(METAL_FLOW_DIR)/production.odb $(METAL_FLOW_DIR)/metal.inputs
	FLOW_DIR=$(METAL_FLOW_DIR) $(STAGE) flow/metal_eco.tcl > $(METAL_FLOW_DIR)/metal_eco.log

# The finish stage adds no filler cell here, since the production
# revision's rows are full.
metal-finish: metal-eco
	$(MAKE) $(METAL_FLOW_DIR)/final.gds

$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/6_metal.odb $(METAL_FLOW_DIR)/metal_finish.inputs
	FLOW_DIR=$(METAL_FLOW_DIR) FLOW_ROUTED_STAGE=6_metal $(STAGE) flow/finish.tcl > $(METAL_FLOW_DIR)/finish.log

metal-views: metal-finish
	for corner in slow typ fast; do \
	    for mode in func scan_shift; do \
	        FLOW_DIR=$(METAL_FLOW_DIR) FLOW_HANDOFF_CORNER=$$corner FLOW_HANDOFF_MODE=$$mode $(STAGE) flow/handoff.tcl \
	            > $(METAL_FLOW_DIR)/handoff_$${mode}_$$corner.log; \
	    done; \
	done

# The masks that the change touched, layer by layer between the two GDS
# files. The aim is that only Metal1 to Metal4 and Via1 to Via3 differ;
# this target fails when another mask changed. signoff-metal lists them
# and goes on, and fails only when the comparison cannot run.
compare-masks: metal-finish
	$(PYTHON_EXE) scripts/compare_masks $(FINAL_FLOW_DIR)/final.gds $(METAL_FLOW_DIR)/final.gds \
	    --report $(METAL_FLOW_DIR)/masks.rpt

# The changed revision's sign-off holds it to the production database
# ([frozen]), and the project's checks follow as for the other revisions.
signoff-metal: metal-finish metal-synth
	mkdir -p $(METAL_TREE)/runs
	cp runs/signoff.csv $(METAL_TREE)/runs/
	-cd $(METAL_TREE) && signoff run $(METAL_CFG) -D flow=$(abspath $(METAL_FLOW_DIR)) \
	    -D production=$(abspath $(FINAL_FLOW_DIR)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CURDIR)/$(METAL_SIGNOFF)
	FLOW_DIR=$(METAL_FLOW_DIR) CLOCK_DATABASE=$(METAL_FLOW_DIR)/final.odb openroad -exit -no_init scripts/clock_report.tcl
	python3 scripts/scan_shift_sim $(METAL_FLOW_DIR)/final.odb --work $(METAL_FLOW_DIR)/scan
	cd $(METAL_TREE) && python3 scripts/four_state_sim
	$(PYTHON_EXE) scripts/compare_masks $(FINAL_FLOW_DIR)/final.gds $(METAL_FLOW_DIR)/final.gds \
	    --report $(METAL_FLOW_DIR)/masks.rpt || test $$? -le 1
	$(MAKE) metal-bench
	$(call antenna_check,$(METAL_FLOW_DIR))
	python3 -c "import json, sys; v = json.load(open('$(METAL_SIGNOFF)/report.json'))['verdict']; print('verdict', v); sys.exit(v != 'PASS')"

# IR drop with both supplies fed only at the TopMetal2 strap ends (run r14).
# It reads a routed FLOW_DIR and builds nothing, so it can run on a kept
# layout without touching its stamps.
.PHONY: ir-study

ir-study:
	signoff run signoff/bagan_rcm_ir_edge.toml --only ir -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) --out build/signoff_ir_edge

# Hold cells by cause, clock arrivals and area by stage of a routed run
# folder, one timing session a corner, then its clock power and insertion
# delay on the sign-off output in CLOSURE_SIGNOFF, and a picture of the
# clock nets. It builds nothing.
CLOSURE_FLOW    ?= $(FLOW_DIR)
CLOSURE_SIGNOFF ?= build/signoff_full
PYTHON_EXE      ?= python3
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: closure-report

closure-report:
	CLOSURE_FLOW=$(CLOSURE_FLOW) openroad -exit -no_init scripts/closure_report.tcl
	CLOSURE_FLOW=$(CLOSURE_FLOW) CLOSURE_SIGNOFF=$(CLOSURE_SIGNOFF) openroad -exit -no_init scripts/clock_tree_report.tcl
	$(PYTHON_EXE) scripts/clock_image.py --def $(CLOSURE_FLOW)/final.def $(addprefix --lef ,$(LEF_FILES)) \
	    --out $(CLOSURE_FLOW)/clock.png

# ==========================================================================
# Continuous integration
# ==========================================================================

ci:
	bash .ci/run

# ==========================================================================
# Clean
# ==========================================================================

clean:
	rm -rf $(FLOW_DIR) build/signoff_* build/cases_check*
