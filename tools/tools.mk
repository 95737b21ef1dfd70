# Tools behind the synth, floorplan and place targets
#
# Synthesis runs gatesyn, the layout runs OpenROAD-flow-scripts on laypnr.

SYNTH_FOLDER := build/flow/synth
NETLIST := $(SYNTH_FOLDER)/pdcch_frontend.v
LAYOUT_WORK := build/flow/orfs
# Layout settings, flow constraints and the netlist that the layout starts
# from; the speed grade names its own (Makefile, grade-* targets)
LAYOUT_CONFIG := flow/config.mk
LAYOUT_FLOW_SDC := constraints/pdcch_frontend_flow.sdc
LAYOUT_SOURCE_NETLIST := $(NETLIST)
LAYOUT_SETTINGS := $(wildcard constraints/*.sdc) $(wildcard flow/*)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/pdcch_frontend/base
LAYOUT_THREADS ?= 8

# The platform's list is overwritten unless it is given here. DFFHQx4 has
# no scan twin, and scan flops and clock gates come only from the RTL.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* DFFASRHQN*

# The netlist and its constraints stand in for the flow's own synthesis,
# so make is told that both are up to date
LAYOUT := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

$(NETLIST): $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) tools/synthesize.tcl
	mkdir -p $(SYNTH_FOLDER)
	gatesyn tools/synthesize.tcl $(SYNTH_FOLDER) > $(SYNTH_FOLDER)/synthesis.log 2>&1 || (tail -20 $(SYNTH_FOLDER)/synthesis.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_FOLDER)/synthesis.log
	gatesyn tools/synthesize.tcl $(SYNTH_FOLDER) units > $(SYNTH_FOLDER)/synthesis_units.log 2>&1 || (tail -20 $(SYNTH_FOLDER)/synthesis_units.log; exit 1)
	python3 tools/unit_cells.py $(SYNTH_FOLDER)/pdcch_frontend_units.v > $(SYNTH_FOLDER)/unit_cells.txt
	python3 tools/unit_cells.py $(NETLIST) | tail -2
	cat $(SYNTH_FOLDER)/unit_cells.txt

# Synthesis of release 1.2's patched copy, with the same script and libraries
ECO1_SYNTH_FOLDER := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH_FOLDER)/pdcch_frontend.v

$(ECO1_NETLIST): $(ECO1_APPLIED) $(wildcard constraints/*.sdc) tools/synthesize.tcl
	mkdir -p $(ECO1_SYNTH_FOLDER)
	SYNTH_SOURCE=$(ECO1_SOURCE) gatesyn tools/synthesize.tcl $(ECO1_SYNTH_FOLDER) > $(ECO1_SYNTH_FOLDER)/synthesis.log 2>&1 \
	  || (tail -20 $(ECO1_SYNTH_FOLDER)/synthesis.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO1_SYNTH_FOLDER)/synthesis.log

# Synthesis of the speed grade: its copy of the sources with its own
# functional constraints, with the stages kept for the equivalence check
GRADE_SYNTH_FOLDER := $(GRADE)/synth
GRADE_NETLIST := $(GRADE_SYNTH_FOLDER)/pdcch_frontend.v

$(GRADE_NETLIST): $(GRADE_APPLIED) $(wildcard constraints/*.sdc) $(wildcard grade_1g2/*.sdc) tools/synthesize.tcl
	mkdir -p $(GRADE_SYNTH_FOLDER)
	SYNTH_SOURCE=$(GRADE_SOURCE) SYNTH_SDC=$(GRADE_FUNC_SDC) gatesyn tools/synthesize.tcl $(GRADE_SYNTH_FOLDER) \
	  > $(GRADE_SYNTH_FOLDER)/synthesis.log 2>&1 || (tail -20 $(GRADE_SYNTH_FOLDER)/synthesis.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(GRADE_SYNTH_FOLDER)/synthesis.log

# A new netlist, constraint or layout setting starts the layout afresh,
# because the flow does not track its hooks
LAYOUT_NETLIST := $(LAYOUT_RESULTS)/1_2_yosys.v
$(LAYOUT_NETLIST): $(LAYOUT_SOURCE_NETLIST) $(LAYOUT_SETTINGS)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_SOURCE_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout_inputs: $(LAYOUT_NETLIST)

layout_floorplan: layout_inputs
	$(LAYOUT) floorplan

layout_place: layout_inputs
	$(LAYOUT) place

layout_clean:
	rm -rf $(LAYOUT_WORK) $(SYNTH_FOLDER)

.PHONY: layout_inputs layout_floorplan layout_place layout_clean

# Equivalence of the placed netlist with the RTL
#
# tools/equivalence.sh writes the netlist of the placed database with laypnr
# and the reference of the RTL with gatesyn ref, and runs eqcheck in the
# resolved work folder, guided by the stages of synthesis.
PLACED_DB := $(LAYOUT_RESULTS)/3_place.odb
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def
EQUIVALENCE_WORK := build/ci/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 600

equivalence_placed:
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	  tools/equivalence.sh $(PLACED_DB) $(SYNTH_FOLDER) $(EQUIVALENCE_WORK)

.PHONY: equivalence_placed

# Clock tree, routing and the final layout
#
# The tree's skew bound, and the call that hands the tree back to the tree
# builder after the SRAM clock pins are hung on it (so that timing repair may
# still adjust it), take options of laypnr's tree builder. The final DEF, GDS
# and parasitics are copied to one folder for sign-off, with the synthesized
# netlist that the layout was made from, which a later synthesis replaces in
# its own folder.
LAYOUT_CTS_ARGS := -max_skew 30
LAYOUT_CTS_KEEP_ARGS := -keep_tree -max_skew 30

# The speed grade's tree is bound at 25 ps, 5 ps inside the register skew
# limit: with the bound at the limit, its run 1g2-3 came out at 30.2 ps
GRADE_CTS_ARGS := -max_skew 25
GRADE_CTS_KEEP_ARGS := -keep_tree -max_skew 25
FINAL_FOLDER := build/flow/final
LAYOUT += CTS_ARGS="$(LAYOUT_CTS_ARGS)" CTS_KEEP_ARGS="$(LAYOUT_CTS_KEEP_ARGS)"

layout_cts: layout_inputs
	$(LAYOUT) cts

layout_route: layout_inputs
	$(LAYOUT) route

# Timing ECO on the routed layout (tools/eco.tcl), run again only when the
# routed layout is newer than its result. The final stage then starts from
# the repaired layout, which takes the place of 5_route.odb.
ECO_SETUP_MARGIN ?= 22
ECO_HOLD_MARGIN ?= 10
ECO_RESULT := $(LAYOUT_RESULTS)/5_eco.odb

layout_eco: layout_route
	if [ ! $(ECO_RESULT) -nt $(LAYOUT_RESULTS)/5_3_fillcell.odb ]; then \
	  $(LAYOUT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run && \
	  cp $(ECO_RESULT) $(LAYOUT_RESULTS)/5_route.odb; \
	fi
	test $(ECO_RESULT) -nt $(LAYOUT_RESULTS)/5_3_fillcell.odb

# Threshold voltage recovery on the routed layout, after the ECO. The floors
# are the sign-off aims; the layout's own extraction read setup 4 ps below
# sign-off on route-13 (18.8 against 23.1 ps), so they hold with that much
# to spare. A cell is swapped only with the guard above the floor.
RECOVER_SETUP_FLOOR ?= 20
RECOVER_HOLD_FLOOR ?= 8
RECOVER_GUARD ?= 15
RECOVER_RESULT := $(LAYOUT_RESULTS)/5_recover.odb

layout_recover: layout_eco
	if [ ! $(RECOVER_RESULT) -nt $(ECO_RESULT) ]; then \
	  $(LAYOUT) RECOVER_SETUP_FLOOR=$(RECOVER_SETUP_FLOOR) RECOVER_HOLD_FLOOR=$(RECOVER_HOLD_FLOOR) \
	    RECOVER_GUARD=$(RECOVER_GUARD) RUN_SCRIPT=$(abspath flow/vt_recovery.tcl) RUN_LOG_NAME_STEM=5_5_recover run && \
	  cp $(RECOVER_RESULT) $(LAYOUT_RESULTS)/5_route.odb; \
	fi
	test $(RECOVER_RESULT) -nt $(ECO_RESULT)

layout_final: layout_recover
	$(LAYOUT) finish
	mkdir -p $(FINAL_FOLDER)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_FOLDER)/pdcch_frontend.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_FOLDER)/pdcch_frontend.gds
	cp $(LAYOUT_RESULTS)/6_final.spef $(FINAL_FOLDER)/pdcch_frontend.spef
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(FINAL_FOLDER)/pdcch_frontend_synth.v

.PHONY: layout_cts layout_route layout_eco layout_recover layout_final

# Hand-off views from the final database
#
# laypnr reads its own database. The layout session writes the DEF, the
# abstract LEF and the netlist. Each corner has two sessions of its own: one
# extracts the parasitics and measures the clock arrivals, and one writes the
# timing model once the hand-off constraints exist, because the model writer
# mixes the corners that one session holds.
VIEWS_THREADS ?= 4
VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_FOLDER=$(VIEWS_FOLDER) VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_SDC=$(VIEWS_SDC) \
  laypnr -threads $(VIEWS_THREADS) -exit

views_layout:
	$(VIEWS_SESSION) scripts/views_layout.tcl > $(VIEWS_FOLDER)/layout.log 2>&1 \
	  || (tail -20 $(VIEWS_FOLDER)/layout.log; exit 1)
	grep "^views:" $(VIEWS_FOLDER)/layout.log

views_parasitics:
	$(VIEWS_SESSION) scripts/views_parasitics.tcl > $(VIEWS_FOLDER)/parasitics_$(VIEWS_CORNER).log 2>&1 \
	  || (tail -20 $(VIEWS_FOLDER)/parasitics_$(VIEWS_CORNER).log; exit 1)
	grep "^views:" $(VIEWS_FOLDER)/parasitics_$(VIEWS_CORNER).log

views_model:
	$(VIEWS_SESSION) scripts/views_model.tcl > $(VIEWS_FOLDER)/model_$(VIEWS_CORNER).log 2>&1 \
	  || (tail -20 $(VIEWS_FOLDER)/model_$(VIEWS_CORNER).log; exit 1)
	grep "^views:" $(VIEWS_FOLDER)/model_$(VIEWS_CORNER).log

.PHONY: views_layout views_parasitics views_model

# Layout of release 1.2's ECO
#
# eco/eco1/layout.tcl runs in the flow's environment, one laypnr session a
# stage, on release 1.1's final database and the change file of the cone
# derivation. Each stage saves its database in the ECO's own work folder, so
# that make starts again from the first stage whose input changed. The last
# database becomes 6_1_fill.odb of the flow variant eco1, whose final report
# and GDS targets write the final DEF, SPEF, netlist and GDS.
ECO1_LAYOUT_WORK := $(ECO1)/layout
ECO1_RESULTS := $(ECO1_LAYOUT_WORK)/results/asap7/pdcch_frontend/eco1
ECO1_LOGS := $(ECO1_LAYOUT_WORK)/logs/asap7/pdcch_frontend/eco1
ECO1_START := $(LAYOUT_RESULTS)/6_final.odb
ECO1_START_SPEF := $(LAYOUT_RESULTS)/6_final.spef
ECO1_SCRIPT := eco/eco1/layout.tcl
ECO1_CHANGES := $(ECO1)/cones/changes.tcl
ECO1_FINAL := $(ECO1)/final
ECO1_THREADS ?= 4
ECO1_SETUP_FLOOR ?= 20
ECO1_HOLD_FLOOR ?= 8
ECO1_REPAIR_ROUNDS ?= 4
ECO1_STAGES := edit place route fill timing

ECO1_LAYOUT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO1_LAYOUT_WORK)) \
  FLOW_VARIANT=eco1 \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO1_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  ECO1_START=$(abspath $(ECO1_START)) \
  ECO1_START_SPEF=$(abspath $(ECO1_START_SPEF)) \
  ECO1_CHANGES=$(abspath $(ECO1_CHANGES)) \
  ECO1_SETUP_FLOOR=$(ECO1_SETUP_FLOOR) \
  ECO1_HOLD_FLOOR=$(ECO1_HOLD_FLOOR) \
  ECO1_REPAIR_ROUNDS=$(ECO1_REPAIR_ROUNDS)

$(ECO1_RESULTS)/eco1_edit.odb: $(ECO1_START) $(ECO1_CHANGES)
$(ECO1_RESULTS)/eco1_place.odb: $(ECO1_RESULTS)/eco1_edit.odb
$(ECO1_RESULTS)/eco1_route.odb: $(ECO1_RESULTS)/eco1_place.odb
$(ECO1_RESULTS)/eco1_fill.odb: $(ECO1_RESULTS)/eco1_route.odb
$(ECO1_RESULTS)/eco1_timing.odb: $(ECO1_RESULTS)/eco1_fill.odb

$(ECO1_RESULTS)/eco1_%.odb: $(ECO1_SCRIPT)
	rm -f $@
	$(ECO1_LAYOUT) ECO1_STAGE=$* RUN_SCRIPT=$(abspath $(ECO1_SCRIPT)) RUN_LOG_NAME_STEM=eco1_$* run > /dev/null 2>&1 \
	  || (tail -30 $(ECO1_LOGS)/eco1_$*.log; exit 1)
	grep -E "^eco1 $*:|^eco1_[a-z0-9_]+ timing: slow" $(ECO1_LOGS)/eco1_$*.log
	test -f $@

# Final report and GDS of the flow variant
$(ECO1_FINAL)/pdcch_frontend.def: $(ECO1_RESULTS)/eco1_timing.odb
	cp $(ECO1_RESULTS)/eco1_timing.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/eco1_timing.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	rm -f $(ECO1_RESULTS)/6_final.*
	$(ECO1_LAYOUT) do-6_report do-gds > $(ECO1_LOGS)/eco1_final.log 2>&1 || (tail -20 $(ECO1_LOGS)/eco1_final.log; exit 1)
	grep "^6_final timing:" $(ECO1_LOGS)/6_report.log
	mkdir -p $(ECO1_FINAL)
	for kind in gds spef v def; do \
	  cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_FINAL)/pdcch_frontend.$$kind || exit 1; \
	done

# A run from a given stage on (ECO1_FROM=route, say), with the script taken
# as older than the stages before it
ECO1_FROM ?=
eco1_layout:
	$(if $(ECO1_FROM),$(if $(filter $(ECO1_FROM),$(ECO1_STAGES)),rm -f $(ECO1_RESULTS)/eco1_$(ECO1_FROM).odb,\
	  $(error ECO1_FROM is one of $(ECO1_STAGES))))
	$(MAKE) --no-print-directory $(if $(ECO1_FROM),-o $(ECO1_SCRIPT)) $(ECO1_FINAL)/pdcch_frontend.def

.PHONY: eco1_layout

$(ECO1_START):
	@echo "The ECO starts from release 1.1's final database $@: run make final first"
	@exit 1

# Worst setup and hold path of each class of endpoint (scripts/path_classes.tcl)
# on a database of the layout, by default the placed one
PATH_CLASSES_DB ?= $(LAYOUT_RESULTS)/3_place.odb
PATH_CLASSES_OUT ?= $(basename $(PATH_CLASSES_DB))_classes.tsv

.PHONY: path-classes
path-classes:
	$(LAYOUT) PATH_CLASSES_DB=$(abspath $(PATH_CLASSES_DB)) PATH_CLASSES_OUT=$(abspath $(PATH_CLASSES_OUT)) \
	  PATH_CLASSES_SPEF=$(if $(PATH_CLASSES_SPEF),$(abspath $(PATH_CLASSES_SPEF))) \
	  RUN_SCRIPT=$(abspath scripts/path_classes.tcl) RUN_LOG_NAME_STEM=path_classes run > /dev/null 2>&1 \
	  || (tail -20 $(LAYOUT_WORK)/logs/asap7/pdcch_frontend/base/path_classes.log; exit 1)
	grep "^path classes:" $(LAYOUT_WORK)/logs/asap7/pdcch_frontend/base/path_classes.log

# Equivalence of each part's final netlist with its RTL: release 1.1's final
# database with rtl/, the ECO's with the patched copy, and the speed grade's
# with its copy, and the derivative's with its copy, each guided by the
# stages of its own synthesis
FINAL_EQUIVALENCE_WORK := build/final_equivalence
FINAL_EQUIVALENCE_BUDGET_S ?= 1200

.PHONY: final-equivalence final_equivalence_base final_equivalence_eco1 final_equivalence_grade final_equivalence_compact
final-equivalence: final_equivalence_base final_equivalence_eco1 final_equivalence_grade final_equivalence_compact

final_equivalence_base:
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(FINAL_EQUIVALENCE_BUDGET_S) \
	  tools/equivalence.sh $(LAYOUT_RESULTS)/6_final.odb $(SYNTH_FOLDER) $(FINAL_EQUIVALENCE_WORK)/base

final_equivalence_eco1: $(ECO1_APPLIED)
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(FINAL_EQUIVALENCE_BUDGET_S) \
	  EQUIVALENCE_RTL=$(ECO1_SOURCE)/rtl \
	  tools/equivalence.sh $(ECO1_RESULTS)/6_final.odb $(ECO1_SYNTH_FOLDER) $(FINAL_EQUIVALENCE_WORK)/eco1

final_equivalence_grade: $(GRADE_APPLIED)
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(FINAL_EQUIVALENCE_BUDGET_S) \
	  EQUIVALENCE_RTL=$(GRADE_SOURCE)/rtl \
	  tools/equivalence.sh $(GRADE)/orfs/results/asap7/pdcch_frontend/base/6_final.odb $(GRADE_SYNTH_FOLDER) \
	  $(FINAL_EQUIVALENCE_WORK)/grade

final_equivalence_compact: $(COMPACT_APPLIED)
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(FINAL_EQUIVALENCE_BUDGET_S) \
	  EQUIVALENCE_RTL=$(COMPACT_SOURCE)/rtl \
	  tools/equivalence.sh $(COMPACT)/orfs/results/asap7/pdcch_frontend/base/6_final.odb $(COMPACT_SYNTH_FOLDER) \
	  $(FINAL_EQUIVALENCE_WORK)/compact

# Synthesis of the compact derivative: its copy of release 1.2's sources,
# with release 1.2's script and settings
COMPACT_SYNTH_FOLDER := $(COMPACT)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH_FOLDER)/pdcch_frontend.v

$(COMPACT_NETLIST): $(COMPACT_APPLIED) $(wildcard constraints/*.sdc) tools/synthesize.tcl
	mkdir -p $(COMPACT_SYNTH_FOLDER)
	SYNTH_SOURCE=$(COMPACT_SOURCE) gatesyn tools/synthesize.tcl $(COMPACT_SYNTH_FOLDER) > $(COMPACT_SYNTH_FOLDER)/synthesis.log 2>&1 \
	  || (tail -20 $(COMPACT_SYNTH_FOLDER)/synthesis.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(COMPACT_SYNTH_FOLDER)/synthesis.log
