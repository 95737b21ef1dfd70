# pdcch_frontend

.PHONY: synth floorplan place check-layout clean
.PHONY: cts route eco recover final picture signoff

# Release 1.2 adds the carrier indicator as a functional ECO on release 1.1,
# whose RTL, bench and layout scripts stay as they are. The patches of the
# RTL, the bench and the model are applied to a copy in the build folder.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_APPLIED := $(ECO1_SOURCE)/applied
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

# Release 1.3 adds a 1.2 GHz speed grade of release 1.2, with its own
# constraints, layout settings and any RTL patch in grade_1g2/, on a copy of
# release 1.2's patched sources in build/1g2, and builds there.
GRADE := build/1g2
GRADE_SOURCE := $(GRADE)/src
GRADE_APPLIED := $(GRADE_SOURCE)/applied
GRADE_PATCHES := $(sort $(wildcard grade_1g2/*.patch))
GRADE_FUNC_SDC := grade_1g2/pdcch_frontend_1g2_func.sdc
GRADE_FLOW_SDC := grade_1g2/pdcch_frontend_1g2_flow.sdc

# Release 1.4 adds a compact derivative of release 1.2 in a smaller die,
# with spare cells. Its design file, layout settings, hooks that differ and
# layout-only constraints are in compact/. It builds in build/compact from a
# copy of release 1.2's patched sources.
COMPACT := build/compact
COMPACT_SOURCE := $(COMPACT)/src
COMPACT_APPLIED := $(COMPACT_SOURCE)/applied
COMPACT_FLOW_SDC := compact/pdcch_frontend_compact_flow.sdc

include tools/tools.mk

.PHONY: eco1-sources eco1-synth eco1-layout
eco1-sources: $(ECO1_APPLIED)

$(ECO1_APPLIED): $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco1-synth: $(ECO1_NETLIST)

# Logic cones of the ECO: the changes that the layout ECO makes to release
# 1.1's routed database, from its netlist and the synthesis of the patched RTL
ECO1_CONES := $(ECO1)/cones
ECO1_DATABASE_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
ECO1_DATABASE_DEF ?= $(FINAL_FOLDER)/pdcch_frontend.def

# The frozen placement of the ECO's sign-off excepts the cells that the
# change file removes, listed in a generated file that the configuration
# includes; the derivation fails when the committed list is not current.
ECO1_REMOVED := signoff/pdcch_frontend_eco1_removed.toml

.PHONY: eco1-cones eco1-frozen-list
eco1-cones: $(ECO1_CHANGES)

$(ECO1_CHANGES): $(ECO1_NETLIST) $(ECO1_DATABASE_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --database $(ECO1_DATABASE_NETLIST) --def $(ECO1_DATABASE_DEF) \
	  --synthesis $(ECO1_NETLIST) --out $(ECO1_CONES)
	python3 scripts/eco_frozen_list.py $@ $(ECO1_REMOVED) --check

eco1-frozen-list:
	python3 scripts/eco_frozen_list.py $(ECO1_CHANGES) $(ECO1_REMOVED)

# Layout of the ECO on release 1.1's final layout, from the change file of
# the cone derivation, into build/eco1/final, with its clock report
.PHONY: eco1-final
eco1-layout: eco1_layout
	python3 scripts/clock_report.py --def $(ECO1_FINAL)/pdcch_frontend.def \
	  --spef $(ECO1_FINAL)/pdcch_frontend.spef --out $(ECO1_FINAL)/clock_report --leads --skew-max $(REGISTER_SKEW_MAX)

eco1-final: eco1-layout

# Bench cases of release 1.2, written by the patched copy's model into
# tests/cases. The check writes every run into the build folder and compares
# it with tests/cases, so the release 1.1 cases must still come out byte for
# byte from the patched model, and the committed release 1.2 cases must be
# current.
ECO1_CASES := ahb_carrier carrier_indicator
ECO1_CASES_CHECK := $(ECO1)/cases

.PHONY: eco1-cases eco1-cases-check
eco1-cases: $(ECO1_APPLIED)
	python3 $(ECO1_SOURCE)/model/make_cases.py --out tests/cases $(ECO1_CASES)

eco1-cases-check: $(ECO1_APPLIED)
	rm -rf $(ECO1_CASES_CHECK)
	python3 $(ECO1_SOURCE)/model/make_cases.py --out $(ECO1_CASES_CHECK)
	diff -r $(ECO1_CASES_CHECK) tests/cases
	@echo "eco1-cases-check: every run equals its case in tests/cases"

# Proof that the patched RTL equals release 1.1 while CARRIER stays at reset
.PHONY: eco1-equivalence
eco1-equivalence: eco1-sources
	scripts/eco1_equivalence

# Sources of the speed grade: release 1.2's patched copy, with the speed
# grade's own patches on top, if any
.PHONY: grade-sources grade-synth
grade-sources: $(GRADE_APPLIED)

$(GRADE_APPLIED): $(ECO1_APPLIED) $(GRADE_PATCHES)
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || exit 1; \
	done
	touch $@

grade-synth: $(GRADE_NETLIST)

# Layout of the speed grade: the layout targets below, with the speed grade's
# settings, netlist and folders (make grade-place, grade-final)
# The speed grade's repairs also leave the clock inverters (CKINVDC) out of
# the data paths: release 1.1's scan order step follows a chain through
# buffers and inverters only, and stopped on one that the repair had put on a
# scan link of run 1g2-2 (runs/grade_1g2.rst).
GRADE_DONT_USE := $(LAYOUT_DONT_USE) CKINV*
GRADE_LAYOUT_ARGS := LAYOUT_WORK=$(GRADE)/orfs LAYOUT_CONFIG=grade_1g2/config.mk LAYOUT_DONT_USE="$(GRADE_DONT_USE)" \
  LAYOUT_FLOW_SDC=$(GRADE_FLOW_SDC) LAYOUT_SOURCE_NETLIST=$(GRADE_NETLIST) \
  LAYOUT_SETTINGS="$(wildcard constraints/*.sdc flow/* grade_1g2/*.mk grade_1g2/*.sdc grade_1g2/*.tcl views/eco1/pdcch_frontend_pins.tsv)" FINAL_FOLDER=$(GRADE)/final \
  FINAL_CLOCK_REPORT_ARGS="--sdc $(GRADE_FUNC_SDC)" \
  LAYOUT_CTS_ARGS="$(GRADE_CTS_ARGS)" LAYOUT_CTS_KEEP_ARGS="$(GRADE_CTS_KEEP_ARGS)"

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-eco grade-recover grade-final grade-path-classes
grade-floorplan grade-place grade-cts grade-route grade-eco grade-recover grade-final grade-path-classes: grade-%: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory $* $(GRADE_LAYOUT_ARGS)

synth: $(NETLIST)

floorplan: layout_floorplan

place: layout_place
	scripts/check_layout.py --results $(LAYOUT_RESULTS) --config $(LAYOUT_CONFIG)

check-layout:
	scripts/check_layout.py --results $(LAYOUT_RESULTS) --config $(LAYOUT_CONFIG)

cts: layout_cts

route: layout_route

eco: layout_eco

recover: layout_recover

FINAL_CLOCK_REPORT_ARGS :=
final: layout_final
	python3 scripts/clock_report.py --def $(FINAL_FOLDER)/pdcch_frontend.def \
	  --spef $(FINAL_FOLDER)/pdcch_frontend.spef --out $(FINAL_FOLDER)/clock_report $(FINAL_CLOCK_REPORT_ARGS)

# Lane unit benches in the four-state simulator, on release 1.1's RTL and
# on release 1.2's patched copy (--corrupt of the script plants a fault)
LANES_FOUR_STATE := build/own/lanes_four_state

.PHONY: lane-benches-four-state
lane-benches-four-state: $(ECO1_APPLIED)
	@status=0; \
	scripts/lane_benches_four_state --rtl rtl --out $(LANES_FOUR_STATE)/base || status=1; \
	scripts/lane_benches_four_state --rtl $(ECO1_SOURCE)/rtl --out $(LANES_FOUR_STATE)/eco1 || status=1; \
	exit $$status

# Picture of the routed layout, or of the placed one before routing: placement
# density, SRAMs and the clock trunks (doc/layout.png is made by this target)
PICTURE_DEF = $(firstword $(wildcard $(FINAL_FOLDER)/pdcch_frontend.def $(LAYOUT_RESULTS)/3_place.def))
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef)

picture:
	python3 scripts/layout_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --out doc/layout.png

# Write, read and clock gate paths of each SRAM at SS and FF, on the final
# layout with the parasitics of the last full sign-off run
SRAM_PATHS_RUN ?= build/signoff/full
SRAM_PATHS_LAYOUT ?= $(FINAL_FOLDER)/pdcch_frontend.def
SRAM_PATHS_CONSTRAINTS ?= constraints/pdcch_frontend_func.sdc
SRAM_PATHS_FOLDER ?= build/sram_paths
SRAM_PATHS_LIBS = $(wildcard $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Worst setup and hold slack of a final layout at SS, TT and FF from any
# functional constraints, with the parasitics of a full sign-off run. Used to
# time the speed grade against release 1.2's constraints at 889 ps:
#   make worst-slack WORST_SLACK_RUN=build/signoff/1g2 WORST_SLACK_LAYOUT=build/1g2/final/pdcch_frontend.def
WORST_SLACK_RUN ?= build/signoff/full
WORST_SLACK_LAYOUT ?= $(FINAL_FOLDER)/pdcch_frontend.def
WORST_SLACK_CONSTRAINTS ?= constraints/pdcch_frontend_func.sdc
WORST_SLACK_FOLDER ?= build/worst_slack/$(basename $(notdir $(WORST_SLACK_CONSTRAINTS)))

.PHONY: worst-slack
worst-slack:
	mkdir -p $(WORST_SLACK_FOLDER)
	for corner in SS TT FF; do \
	  test -f $(WORST_SLACK_RUN)/parasitics/$$corner.spef || exit 1; \
	  WORST_SLACK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PICTURE_LEFS)" \
	  WORST_SLACK_DEF=$(WORST_SLACK_LAYOUT) WORST_SLACK_SDC=$(WORST_SLACK_CONSTRAINTS) \
	  WORST_SLACK_SPEF=$(WORST_SLACK_RUN)/parasitics/$$corner.spef WORST_SLACK_CORNER=$$corner \
	  WORST_SLACK_LIBS="$$(case $$corner in SS) echo "$(call SRAM_PATHS_LIBS,SS)";; \
	    TT) echo "$(call SRAM_PATHS_LIBS,TT)";; FF) echo "$(call SRAM_PATHS_LIBS,FF)";; esac)" \
	  openroad -exit -no_init -threads 4 scripts/worst_slack.tcl > $(WORST_SLACK_FOLDER)/$$corner.log 2>&1 || exit 1; \
	  test $$(grep -c "^worst slack $$corner " $(WORST_SLACK_FOLDER)/$$corner.log) -eq 2 || exit 1; \
	  grep "^worst slack" $(WORST_SLACK_FOLDER)/$$corner.log; \
	done

.PHONY: sram-paths
sram-paths:
	mkdir -p $(SRAM_PATHS_FOLDER)
	for corner in SS FF; do \
	  test -f $(SRAM_PATHS_RUN)/parasitics/$$corner.spef || exit 1; \
	  libs="$(call SRAM_PATHS_LIBS,SS)"; \
	  if [ $$corner = FF ]; then libs="$(call SRAM_PATHS_LIBS,FF)"; fi; \
	  SRAM_PATHS_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PICTURE_LEFS)" \
	  SRAM_PATHS_DEF=$(SRAM_PATHS_LAYOUT) SRAM_PATHS_SDC=$(SRAM_PATHS_CONSTRAINTS) \
	  SRAM_PATHS_SPEF=$(SRAM_PATHS_RUN)/parasitics/$$corner.spef SRAM_PATHS_LIBS="$$libs" \
	  SRAM_PATHS_OUT=$(SRAM_PATHS_FOLDER)/$$corner.tsv \
	  openroad -exit -no_init -threads 4 scripts/sram_paths.tcl > $(SRAM_PATHS_FOLDER)/$$corner.log 2>&1 || exit 1; \
	  grep "^sram paths" $(SRAM_PATHS_FOLDER)/$$corner.log | sed "s/^/$$corner /"; \
	done

# Full sign-off from the RTL of all four parts: release 1.1's layout to GDS
# and its hand-off views, the sign-off command, then the own scripts; the
# same for the ECO's layout of release 1.2, for the speed grade of release
# 1.3 and for the compact derivative of release 1.4. The four final DEFs
# must first equal their records (runs/release_defs.tsv). Every part runs,
# each part's time and status is printed, and make fails at the end if any
# part failed.
SIGNOFF_PARTS := base eco1 grade compact

signoff: final eco1-final grade-final compact-final
	scripts/release_defs_check
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory signoff-$$part; status=$$?; \
	  echo "signoff: part $$part took $$(( $$(date +%s) - start )) s, status $$status"; \
	  test $$status -eq 0 || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: parts failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed: $(SIGNOFF_PARTS)"

.PHONY: signoff-base
signoff-base: final
	$(MAKE) --no-print-directory views
	signoff run signoff/pdcch_frontend.toml --out build/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks

clean: layout_clean

# Equivalence of the placed netlist with the RTL, and the early sign-off of
# the constraints and taps on the placed layout
.PHONY: equivalence early ci
SIGNOFF_JOBS ?= 4

equivalence: equivalence_placed

early:
	signoff run signoff/pdcch_frontend.toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# Continuous integration: every step runs, each into its log, and the
# summary counts the steps that passed and failed. The steps run in five
# lanes side by side, each lane's steps in turn: the two benches, release
# 1.1's placement with its equivalence and early sign-off, the speed grade's
# placement with its pin check and early sign-off, and the compact
# derivative's placement with its pin and spare checks and early sign-off.
# The patched sources that several lanes read are made first.
CI_LANES := "bench" "eco1_bench" "place equivalence early" "grade_place grade_early" "compact_place compact_early"
CI_STEPS := bench eco1_bench place equivalence early grade_place grade_early compact_place compact_early
CI_LOGS := build/ci/logs

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.verdict; begin=$$(date +%s); \
	echo "ci: making the patched sources, log $(CI_LOGS)/sources.log"; \
	$(MAKE) --no-print-directory eco1-sources grade-sources compact-sources > $(CI_LOGS)/sources.log 2>&1 \
	  || { tail -n 12 $(CI_LOGS)/sources.log; echo "ci: the patched sources could not be made"; exit 1; }; \
	for steps in $(CI_LANES); do \
	  ( for step in $$steps; do \
	      start=$$(date +%s); \
	      echo "ci: $$step started $$(date +%H:%M:%S), log $(CI_LOGS)/$$step.log"; \
	      if $(MAKE) --no-print-directory ci_$$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict  $$step in $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$step.verdict; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  tail -n 12 $(CI_LOGS)/$$step.log 2>/dev/null | sed 's/^/    /'; \
	  if [ -f $(CI_LOGS)/$$step.verdict ]; then cat $(CI_LOGS)/$$step.verdict; else echo "FAIL  $$step: no verdict"; fi; \
	  if grep -q '^PASS' $(CI_LOGS)/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_bench:
	signoff run signoff/pdcch_frontend.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# The ECO's bench, coverage and mutants on the patched copy
CI_ECO1_CHECKS := lock,design,bench,coverage,mutants

ci_eco1_bench: eco1-sources
	signoff run signoff/pdcch_frontend_eco1.toml -j $(SIGNOFF_JOBS) --only $(CI_ECO1_CHECKS) --out build/signoff/ci-eco1-bench

ci_place: place

ci_equivalence: equivalence

ci_early: early

# The speed grade's constraints through global placement: its synthesis,
# floorplan and placement with the layout check, its pins against release
# 1.2's, and the early sign-off of its constraints and taps
ci_grade_place: grade-place
	$(MAKE) --no-print-directory grade-pin-check

ci_grade_early:
	signoff run signoff/pdcch_frontend_1g2.toml -j $(SIGNOFF_JOBS) --early $(GRADE_RESULTS)/3_place.def --out build/signoff/early-1g2

# The derivative's placement with its layout check, spare cells and pin
# order against its own pin table (views/compact), and the early sign-off of
# its constraints and taps
ci_compact_place: compact-place
	$(MAKE) --no-print-directory compact-pin-check
	$(MAKE) --no-print-directory compact-spare-check COMPACT_SPARE_DEF=$(COMPACT_RESULTS)/3_place.def

ci_compact_early:
	signoff run signoff/pdcch_frontend_compact.toml -j $(SIGNOFF_JOBS) --early $(COMPACT_RESULTS)/3_place.def --out build/signoff/early-compact

.PHONY: ci_bench ci_eco1_bench ci_place ci_equivalence ci_early ci_grade_place ci_grade_early ci_compact_place ci_compact_early

# Own sign-off scripts on the newest netlists
OWN_LAYOUT_DEF = $(firstword $(foreach file,build/flow/final/pdcch_frontend.def $(LAYOUT_RESULTS)/6_final.def \
  $(LAYOUT_RESULTS)/5_route.def $(LAYOUT_RESULTS)/4_cts.def $(LAYOUT_RESULTS)/3_place.def,$(wildcard $(file))))
OWN_FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.def

# Fewer than 8,000 hold buffers, the aim of the hold work in runs/hold.rst
HOLD_BUFFERS_MAX := 7999

# Register skew bound of the clock trees (specification, Clock tree)
REGISTER_SKEW_MAX := 30

.PHONY: own-checks
own-checks:
	@status=0; \
	scripts/x_check || status=1; \
	scripts/fanout_check $(OWN_LAYOUT_DEF) || status=1; \
	scripts/vt_check $(OWN_LAYOUT_DEF) || status=1; \
	scripts/scan_check $(OWN_LAYOUT_DEF) || status=1; \
	scripts/hold_classes $(OWN_LAYOUT_DEF) --max $(HOLD_BUFFERS_MAX) || status=1; \
	scripts/outline_check --def $(OWN_FLOORPLAN_DEF) --netlist $(LAYOUT_RESULTS)/1_2_yosys.v || status=1; \
	python3 scripts/clock_report.py --judge $(FINAL_FOLDER)/clock_report --leads --skew-max $(REGISTER_SKEW_MAX) || status=1; \
	scripts/view_check --views $(VIEWS_FOLDER) --db $(VIEWS_DB) || status=1; \
	scripts/sram_gate_proof || status=1; \
	scripts/sram_access || status=1; \
	$(MAKE) --no-print-directory final_equivalence_base || status=1; \
	exit $$status

# Hand-off views from the final database, which a later step such as an ECO
# may replace; the GDS beside it is already merged with the cells and SRAMs
VIEWS_DB ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_FOLDER ?= build/views
VIEWS_CORNERS := ss tt ff
VIEWS_COMMITTED ?= views
VIEWS_SDC ?= constraints/pdcch_frontend_func.sdc

.PHONY: views views-update view-check
views:
	test -f $(VIEWS_DB) && test -f $(VIEWS_GDS)
	rm -rf $(VIEWS_FOLDER)
	mkdir -p $(VIEWS_FOLDER)
	$(MAKE) --no-print-directory views_layout
	cp $(VIEWS_GDS) $(VIEWS_FOLDER)/pdcch_frontend.gds
	python3 scripts/views.py lef --def $(VIEWS_FOLDER)/pdcch_frontend.def \
	  --abstract $(VIEWS_FOLDER)/pdcch_frontend_abstract.lef --out $(VIEWS_FOLDER)/pdcch_frontend.lef
	python3 scripts/views.py pins --def $(VIEWS_FOLDER)/pdcch_frontend.def --out $(VIEWS_FOLDER)/pdcch_frontend_pins.tsv
	for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory views_parasitics VIEWS_CORNER=$$corner || exit 1; \
	done
	python3 scripts/views.py sdc --clocks $(VIEWS_FOLDER) --sdc $(VIEWS_SDC) --out $(VIEWS_FOLDER)/pdcch_frontend.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory views_model VIEWS_CORNER=$$corner || exit 1; \
	  python3 scripts/views.py liberty --def $(VIEWS_FOLDER)/pdcch_frontend.def \
	    --model $(VIEWS_FOLDER)/pdcch_frontend_$${corner}_model.lib --out $(VIEWS_FOLDER)/pdcch_frontend_$$corner.lib || exit 1; \
	done

# Copy the small views into the repository, after a new final layout
views-update:
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_FOLDER)/pdcch_frontend.lef $(VIEWS_FOLDER)/pdcch_frontend_pins.tsv $(VIEWS_FOLDER)/pdcch_frontend.sdc \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_FOLDER)/pdcch_frontend_$(corner).lib) $(VIEWS_COMMITTED)/

view-check:
	scripts/view_check --views $(VIEWS_FOLDER) --db $(VIEWS_DB)

# Release 1.2 on the ECO's final layout (make eco1-final)
ECO1_DEF := $(ECO1_FINAL)/pdcch_frontend.def
ECO1_SPEF := $(ECO1_FINAL)/pdcch_frontend.spef
ECO1_DESIGN := eco/eco1/design.json
ECO1_OWN := build/own/eco1

.PHONY: signoff-eco1 own-checks-eco1 eco1-views eco1-views-update eco1-view-check
signoff-eco1: eco1-final $(ECO1_NETLIST)
	$(MAKE) --no-print-directory eco1-views
	signoff run signoff/pdcch_frontend_eco1.toml --out build/signoff/eco1 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-eco1

# Own sign-off scripts on the ECO: the patched copy's RTL and bench, and the
# ECO's layout, views and database. The outline is release 1.1's, frozen, so
# the check reads the ECO's final DEF with the synthesis of the patched RTL.
own-checks-eco1: $(ECO1_APPLIED) $(ECO1_NETLIST)
	@status=0; \
	scripts/x_check --design $(ECO1_DESIGN) --out $(ECO1_OWN)/x_check || status=1; \
	scripts/fanout_check $(ECO1_DEF) || status=1; \
	scripts/vt_check $(ECO1_DEF) || status=1; \
	scripts/scan_check $(ECO1_DEF) --out $(ECO1_OWN)/scan || status=1; \
	scripts/hold_classes $(ECO1_DEF) --max $(HOLD_BUFFERS_MAX) || status=1; \
	scripts/outline_check --def $(ECO1_DEF) --netlist $(ECO1_NETLIST) || status=1; \
	python3 scripts/clock_report.py --def $(ECO1_DEF) --spef $(ECO1_SPEF) --out $(ECO1_FINAL)/clock_report \
	  --leads --skew-max $(REGISTER_SKEW_MAX) || status=1; \
	scripts/view_check --views $(ECO1_VIEWS_FOLDER) --db $(ECO1_VIEWS_DB) --out $(ECO1_OWN)/view_check || status=1; \
	scripts/sram_gate_proof --design $(ECO1_DESIGN) --out $(ECO1_OWN)/sram_gate_proof || status=1; \
	scripts/sram_access --design $(ECO1_DESIGN) --out $(ECO1_OWN)/sram_access || status=1; \
	scripts/eco1_equivalence || status=1; \
	$(MAKE) --no-print-directory final_equivalence_eco1 || status=1; \
	exit $$status

# Hand-off views of the ECO, from the final database of its flow variant
ECO1_VIEWS_DB ?= $(ECO1_RESULTS)/6_final.odb
ECO1_VIEWS_GDS ?= $(ECO1_FINAL)/pdcch_frontend.gds
ECO1_VIEWS_FOLDER ?= $(ECO1)/views

eco1-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO1_VIEWS_DB) VIEWS_GDS=$(ECO1_VIEWS_GDS) \
	  VIEWS_FOLDER=$(ECO1_VIEWS_FOLDER)

eco1-views-update:
	$(MAKE) --no-print-directory views-update VIEWS_FOLDER=$(ECO1_VIEWS_FOLDER) VIEWS_COMMITTED=views/eco1

eco1-view-check:
	scripts/view_check --views $(ECO1_VIEWS_FOLDER) --db $(ECO1_VIEWS_DB) --out $(ECO1_OWN)/view_check

# Workload power of a sign-off build by group, kind and clock structure, at
# TT with the leakage at SS. Both corners run at once, two threads each.
# POWER_DATABASE times another database of the same netlist with the run's
# activity and parasitics, such as the layout before the recovery stage; the
# tables are then written, and the total no longer matches the run's figure.
POWER_RUN ?= build/signoff/full
POWER_FOLDER ?= build/power
POWER_DATABASE ?=
POWER_THREADS ?= 2
POWER_CONFIG ?= signoff/pdcch_frontend.toml

.PHONY: power-breakdown power_tt power_ss
power-breakdown:
	$(MAKE) --no-print-directory -j2 power_tt power_ss
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --tt $(POWER_FOLDER)/tt --ss $(POWER_FOLDER)/ss \
	  --config $(POWER_CONFIG) --out $(POWER_FOLDER)/breakdown.txt

power_tt power_ss: power_%:
	rm -rf $(POWER_FOLDER)/$*
	mkdir -p $(POWER_FOLDER)/$*
	POWER_RUN=$(POWER_RUN) POWER_DATABASE=$(POWER_DATABASE) POWER_CORNER=$(shell echo $* | tr a-z A-Z) POWER_OUT=$(POWER_FOLDER)/$* \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl

# Release 1.3: the speed grade on its final layout (make grade-final)
GRADE_RESULTS := $(GRADE)/orfs/results/asap7/pdcch_frontend/base
GRADE_FINAL := $(GRADE)/final
GRADE_DEF := $(GRADE_FINAL)/pdcch_frontend.def
GRADE_SPEF := $(GRADE_FINAL)/pdcch_frontend.spef
GRADE_DESIGN := grade_1g2/design.json
GRADE_WINDOWS := grade_1g2/lead_windows.tsv
GRADE_OWN := build/own/1g2

.PHONY: signoff-grade own-checks-grade grade-views grade-views-update grade-view-check grade-sources-check
signoff-grade: grade-final
	$(MAKE) --no-print-directory grade-views
	signoff run signoff/pdcch_frontend_1g2.toml --out build/signoff/1g2 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-grade

# The speed grade's sources against release 1.2's: equal file for file while
# grade_1g2/ holds no RTL patch
grade-sources-check: $(GRADE_APPLIED)
	@if [ -z "$(GRADE_PATCHES)" ]; then \
	  diff -r $(ECO1_SOURCE)/rtl $(GRADE_SOURCE)/rtl && diff -r $(ECO1_SOURCE)/tb $(GRADE_SOURCE)/tb \
	    && diff -r $(ECO1_SOURCE)/model $(GRADE_SOURCE)/model \
	    && echo "grade sources: no patch, RTL, bench and model equal release 1.2's"; \
	else \
	  echo "grade sources: patched by $(GRADE_PATCHES)"; \
	fi

# Own sign-off scripts on the speed grade: its copy of the RTL and bench, and
# its layout, views and database, with the lead windows of its first
# placement and its functional constraints
own-checks-grade: $(GRADE_APPLIED) $(GRADE_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory grade-sources-check || status=1; \
	$(MAKE) --no-print-directory grade-pin-check GRADE_PIN_DEF=$(GRADE_DEF) || status=1; \
	RTL_DIR=$(GRADE_SOURCE)/rtl OUT=$(GRADE_OWN)/lanes tests/unit/lanes/run.sh > /dev/null 2>&1 \
	  && echo "lane unit benches: lane_tb and serving_writer_tb passed on the speed grade's RTL" \
	  || { echo "lane unit benches FAILED (log in $(GRADE_OWN)/lanes)"; status=1; }; \
	scripts/x_check --design $(GRADE_DESIGN) --out $(GRADE_OWN)/x_check || status=1; \
	scripts/fanout_check $(GRADE_DEF) || status=1; \
	scripts/vt_check $(GRADE_DEF) || status=1; \
	scripts/scan_check $(GRADE_DEF) --out $(GRADE_OWN)/scan || status=1; \
	scripts/hold_classes $(GRADE_DEF) --max $(HOLD_BUFFERS_MAX) || status=1; \
	scripts/outline_check --def $(GRADE_RESULTS)/2_floorplan.def --netlist $(GRADE_NETLIST) || status=1; \
	python3 scripts/clock_report.py --def $(GRADE_DEF) --spef $(GRADE_SPEF) --out $(GRADE_FINAL)/clock_report \
	  --sdc $(GRADE_FUNC_SDC) --leads --windows $(GRADE_WINDOWS) --skew-max $(REGISTER_SKEW_MAX) || status=1; \
	scripts/view_check --views $(GRADE_VIEWS_FOLDER) --db $(GRADE_VIEWS_DB) --out $(GRADE_OWN)/view_check || status=1; \
	scripts/sram_gate_proof --design $(GRADE_DESIGN) --out $(GRADE_OWN)/sram_gate_proof || status=1; \
	scripts/sram_access --design $(GRADE_DESIGN) --out $(GRADE_OWN)/sram_access || status=1; \
	$(MAKE) --no-print-directory final_equivalence_grade || status=1; \
	exit $$status

# Hand-off views of the speed grade, from its final database, with its own
# functional constraints
GRADE_VIEWS_DB ?= $(GRADE_RESULTS)/6_final.odb
GRADE_VIEWS_GDS ?= $(GRADE_FINAL)/pdcch_frontend.gds
GRADE_VIEWS_FOLDER ?= $(GRADE)/views

grade-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(GRADE_VIEWS_DB) VIEWS_GDS=$(GRADE_VIEWS_GDS) \
	  VIEWS_FOLDER=$(GRADE_VIEWS_FOLDER) VIEWS_SDC=$(GRADE_FUNC_SDC)

grade-views-update:
	$(MAKE) --no-print-directory views-update VIEWS_FOLDER=$(GRADE_VIEWS_FOLDER) VIEWS_COMMITTED=views/1g2

grade-view-check:
	scripts/view_check --views $(GRADE_VIEWS_FOLDER) --db $(GRADE_VIEWS_DB) --out $(GRADE_OWN)/view_check

# SRAM lead windows of the speed grade from the write rooms of its placement
# (scripts/lead_windows.py); the table is committed with its generator
.PHONY: grade-lead-windows
grade-lead-windows:
	$(MAKE) --no-print-directory grade-path-classes
	python3 scripts/lead_windows.py $(GRADE_RESULTS)/3_place_classes.tsv --out $(GRADE_WINDOWS) \
	  --source "the speed grade's placement at 833 ps"

# The SRAM paths of the speed grade, with the parasitics of its last sign-off
# run
.PHONY: grade-sram-paths
grade-sram-paths:
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_RUN=$(or $(GRADE_SRAM_PATHS_RUN),build/signoff/1g2) \
	  SRAM_PATHS_LAYOUT=$(GRADE_DEF) SRAM_PATHS_CONSTRAINTS=$(GRADE_FUNC_SDC) SRAM_PATHS_FOLDER=$(GRADE)/sram_paths

# Workload power of the speed grade's sign-off run by group and kind
# Release 1.2's breakdown, on a sign-off build of the ECO's configuration
# (build/signoff/eco1, from make signoff or signoff run --only power), which
# the derivative's breakdown stands beside
.PHONY: eco1-power-breakdown
eco1-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/eco1 POWER_FOLDER=$(ECO1)/power \
	  POWER_CONFIG=signoff/pdcch_frontend_eco1.toml

.PHONY: grade-power-breakdown
grade-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/1g2 POWER_FOLDER=$(GRADE)/power \
	  POWER_CONFIG=signoff/pdcch_frontend_1g2.toml

# The speed grade's pins against release 1.2's pin table (views/eco1), on its
# placed layout by default; the table of a DEF comes from scripts/views.py
GRADE_PIN_DEF ?= $(GRADE_RESULTS)/3_place.def
GRADE_PIN_TABLE := views/eco1/pdcch_frontend_pins.tsv

.PHONY: grade-pin-check
grade-pin-check:
	mkdir -p $(GRADE)/pin_check
	python3 scripts/views.py pins --def $(GRADE_PIN_DEF) --out $(GRADE)/pin_check/pins.tsv > /dev/null
	grep -v '^#' $(GRADE_PIN_TABLE) > $(GRADE)/pin_check/release.tsv
	grep -v '^#' $(GRADE)/pin_check/pins.tsv > $(GRADE)/pin_check/grade.tsv
	@if diff $(GRADE)/pin_check/release.tsv $(GRADE)/pin_check/grade.tsv > $(GRADE)/pin_check/pins.diff; then \
	  echo "pin check: every pin and strap of $(GRADE_PIN_DEF) equals release 1.2's table"; \
	else \
	  echo "PIN CHECK FAILED: $$(grep -c '^<' $(GRADE)/pin_check/pins.diff) rows of release 1.2's table differ in $(GRADE_PIN_DEF)"; \
	  exit 1; \
	fi

# Picture of the speed grade's routed layout (doc/layout_1g2.png)
.PHONY: grade-picture
grade-picture:
	python3 scripts/layout_picture.py --def $(GRADE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --out doc/layout_1g2.png

# Release 1.4: the compact derivative
#
# Sources: release 1.2's patched copy, file for file
.PHONY: compact-sources compact-sources-check compact-synth
compact-sources: $(COMPACT_APPLIED)

$(COMPACT_APPLIED): $(ECO1_APPLIED)
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $(COMPACT_SOURCE)/
	touch $@

compact-sources-check: $(COMPACT_APPLIED)
	diff -r $(ECO1_SOURCE)/rtl $(COMPACT_SOURCE)/rtl
	diff -r $(ECO1_SOURCE)/tb $(COMPACT_SOURCE)/tb
	diff -r $(ECO1_SOURCE)/model $(COMPACT_SOURCE)/model
	@echo "compact sources: RTL, bench and model equal release 1.2's"

compact-synth: $(COMPACT_NETLIST)

# Layout of the derivative: the layout targets with its settings, netlist
# and folders (make compact-place, compact-final). It keeps the speed
# grade's list of cells left out (clock inverters off the data paths, for
# the scan order step) and its tree bound of 25 ps.
COMPACT_RESULTS := $(COMPACT)/orfs/results/asap7/pdcch_frontend/base
COMPACT_FINAL := $(COMPACT)/final
COMPACT_LAYOUT_ARGS := LAYOUT_WORK=$(COMPACT)/orfs LAYOUT_CONFIG=compact/config.mk LAYOUT_DONT_USE="$(GRADE_DONT_USE)" \
  LAYOUT_FLOW_SDC=$(COMPACT_FLOW_SDC) LAYOUT_SOURCE_NETLIST=$(COMPACT_NETLIST) \
  LAYOUT_SETTINGS="$(wildcard constraints/*.sdc flow/* compact/*.mk compact/*.sdc compact/*.tcl views/eco1/pdcch_frontend_pins.tsv views/eco1/pdcch_frontend.lef)" \
  FINAL_FOLDER=$(COMPACT_FINAL) LAYOUT_CTS_ARGS="$(GRADE_CTS_ARGS)" LAYOUT_CTS_KEEP_ARGS="$(GRADE_CTS_KEEP_ARGS)"

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-eco compact-recover compact-path-classes compact-final
compact-floorplan compact-place compact-cts compact-route compact-eco compact-recover compact-path-classes: compact-%: $(COMPACT_NETLIST)
	$(MAKE) --no-print-directory $* $(COMPACT_LAYOUT_ARGS)

# The final layout, with the spare cell plan beside it
compact-final: $(COMPACT_NETLIST)
	$(MAKE) --no-print-directory final $(COMPACT_LAYOUT_ARGS)
	cp $(COMPACT_RESULTS)/spares.tsv $(COMPACT_FINAL)/spares.tsv

# Sign-off of the derivative on its final layout, with its views
COMPACT_DEF := $(COMPACT_FINAL)/pdcch_frontend.def
COMPACT_SPEF := $(COMPACT_FINAL)/pdcch_frontend.spef
COMPACT_DESIGN := compact/design.json
COMPACT_WINDOWS := compact/lead_windows.tsv
COMPACT_OWN := build/own/compact
COMPACT_FUNC_SDC := constraints/pdcch_frontend_func.sdc

.PHONY: signoff-compact own-checks-compact
signoff-compact: compact-final
	$(MAKE) --no-print-directory compact-views
	signoff run signoff/pdcch_frontend_compact.toml --out build/signoff/compact $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-compact

# Own sign-off scripts on the derivative: its copy of the RTL and bench, its
# layout, spare cells, outline at its own 65%, views and database, with the
# lead windows of its first placement
own-checks-compact: $(COMPACT_APPLIED) $(COMPACT_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory compact-sources-check || status=1; \
	$(MAKE) --no-print-directory compact-pin-check COMPACT_PIN_DEF=$(COMPACT_DEF) || status=1; \
	RTL_DIR=$(COMPACT_SOURCE)/rtl OUT=$(COMPACT_OWN)/lanes tests/unit/lanes/run.sh > /dev/null 2>&1 \
	  && echo "lane unit benches: lane_tb and serving_writer_tb passed on the derivative's RTL" \
	  || { echo "lane unit benches FAILED (log in $(COMPACT_OWN)/lanes)"; status=1; }; \
	scripts/x_check --design $(COMPACT_DESIGN) --out $(COMPACT_OWN)/x_check || status=1; \
	scripts/fanout_check $(COMPACT_DEF) || status=1; \
	scripts/vt_check $(COMPACT_DEF) || status=1; \
	scripts/scan_check $(COMPACT_DEF) --out $(COMPACT_OWN)/scan || status=1; \
	scripts/hold_classes $(COMPACT_DEF) --max $(HOLD_BUFFERS_MAX) --sram-max $(SRAM_HOLD_BUFFERS_MAX) || status=1; \
	$(MAKE) --no-print-directory compact-outline-check || status=1; \
	$(MAKE) --no-print-directory compact-spare-check || status=1; \
	$(MAKE) --no-print-directory compact-spare-eco-trial > /dev/null || { echo "spare ECO trial FAILED"; status=1; }; \
	python3 scripts/clock_report.py --def $(COMPACT_DEF) --spef $(COMPACT_SPEF) --out $(COMPACT_FINAL)/clock_report \
	  --sdc $(COMPACT_FUNC_SDC) --leads --windows $(COMPACT_WINDOWS) --skew-max $(REGISTER_SKEW_MAX) || status=1; \
	scripts/view_check --views $(COMPACT_VIEWS_FOLDER) --db $(COMPACT_VIEWS_DB) --out $(COMPACT_OWN)/view_check || status=1; \
	scripts/sram_gate_proof --design $(COMPACT_DESIGN) --out $(COMPACT_OWN)/sram_gate_proof || status=1; \
	scripts/sram_access --design $(COMPACT_DESIGN) --out $(COMPACT_OWN)/sram_access || status=1; \
	$(MAKE) --no-print-directory final_equivalence_compact || status=1; \
	exit $$status

# At most 285 hold buffers at SRAM inputs, release 1.0's count
SRAM_HOLD_BUFFERS_MAX := 285

# The outline at the derivative's own starting utilization of 65%, with the
# spare cells counted, on its floorplan
COMPACT_OUTLINE_DEF ?= $(COMPACT_RESULTS)/2_floorplan.def
.PHONY: compact-outline-check compact-spare-check
compact-outline-check:
	scripts/outline_check --def $(COMPACT_OUTLINE_DEF) --netlist $(COMPACT_NETLIST) \
	  --utilization 0.65 --band 0.65:0.66 --spares $(COMPACT_FINAL)/spares.tsv

# Spare cells against their plan, on the final layout by default, with the
# spares that ECOs use
COMPACT_SPARE_DEF ?= $(COMPACT_DEF)
COMPACT_SPARE_PLAN ?= $(if $(filter $(COMPACT_DEF),$(COMPACT_SPARE_DEF)),$(COMPACT_FINAL),$(COMPACT_RESULTS))/spares.tsv
compact-spare-check:
	scripts/spare_check --def $(COMPACT_SPARE_DEF) --plan $(COMPACT_SPARE_PLAN) --used compact/spares_used.tsv \
	  --out $(COMPACT_OWN)/spares

# The 16 um gap where the two SRAM rows overlap, at global route: the nets
# whose guides enter it or run through it, and the router's overflow markers
# in it, of which there must be none
.PHONY: compact-gap-route
compact-gap-route:
	python3 scripts/gap_route.py --def $(COMPACT_RESULTS)/5_1_grt.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --guides $(COMPACT_RESULTS)/route.guide --congestion $(COMPACT)/orfs/reports/asap7/pdcch_frontend/base/congestion.rpt

# Trial of the spare flops' hook-up before the whole set: a placement with
# 16 groups in its own work folder (the outline then counts 16 groups' area),
# with the flow's constraint check after placement, and the early sign-off
# of its constraints on that placement
COMPACT_TRIAL := build/compact_trial
COMPACT_TRIAL_ARGS := $(subst $(COMPACT)/orfs,$(COMPACT_TRIAL)/orfs,$(subst $(COMPACT_FINAL),$(COMPACT_TRIAL)/final,$(COMPACT_LAYOUT_ARGS)))
.PHONY: compact-spare-trial
compact-spare-trial: $(COMPACT_NETLIST)
	$(MAKE) --no-print-directory place $(COMPACT_TRIAL_ARGS) SPARE_GROUPS=16
	grep "^Constraints:" $(COMPACT_TRIAL)/orfs/logs/asap7/pdcch_frontend/base/3_5_place_dp.log
	signoff run signoff/pdcch_frontend_compact.toml -j $(SIGNOFF_JOBS) --early \
	  $(COMPACT_TRIAL)/orfs/results/asap7/pdcch_frontend/base/3_place.def --out build/signoff/early-compact-trial

# A trial metal-only change on a copy of the final layout: the first unused
# AO22 drives a logic input (tests/faults/connect_spare.py) and is listed as
# used, so the spare check must pass in its ECO mode and report the coverage
# that is left
COMPACT_SPARE_TRIAL := $(COMPACT_OWN)/spare_eco_trial
.PHONY: compact-spare-eco-trial
compact-spare-eco-trial:
	rm -rf $(COMPACT_SPARE_TRIAL)
	mkdir -p $(COMPACT_SPARE_TRIAL)
	cp $(COMPACT_DEF) $(COMPACT_SPARE_TRIAL)/pdcch_frontend.def
	python3 tests/faults/connect_spare.py $(COMPACT_SPARE_TRIAL)/pdcch_frontend.def --spare spare_g00_ao22
	scripts/spare_check --def $(COMPACT_SPARE_TRIAL)/pdcch_frontend.def --plan $(COMPACT_FINAL)/spares.tsv \
	  --used tests/faults/spares_used_trial.tsv --eco --out $(COMPACT_SPARE_TRIAL)/spares \
	  | tee $(COMPACT_SPARE_TRIAL)/spare_check.log
	grep -q "^SPARE CHECK PASSED: .* 1 used$$" $(COMPACT_SPARE_TRIAL)/spare_check.log

# Hand-off views of the derivative, from its final database
COMPACT_VIEWS_DB ?= $(COMPACT_RESULTS)/6_final.odb
COMPACT_VIEWS_GDS ?= $(COMPACT_FINAL)/pdcch_frontend.gds
COMPACT_VIEWS_FOLDER ?= $(COMPACT)/views

.PHONY: compact-views compact-views-update compact-view-check
compact-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(COMPACT_VIEWS_DB) VIEWS_GDS=$(COMPACT_VIEWS_GDS) \
	  VIEWS_FOLDER=$(COMPACT_VIEWS_FOLDER) VIEWS_SDC=$(COMPACT_FUNC_SDC)

compact-views-update:
	$(MAKE) --no-print-directory views-update VIEWS_FOLDER=$(COMPACT_VIEWS_FOLDER) VIEWS_COMMITTED=views/compact

compact-view-check:
	scripts/view_check --views $(COMPACT_VIEWS_FOLDER) --db $(COMPACT_VIEWS_DB) --out $(COMPACT_OWN)/view_check

# SRAM lead windows of the derivative from the write rooms of its first
# placement (scripts/lead_windows.py); the table is committed with its
# generator
.PHONY: compact-lead-windows compact-sram-paths compact-power-breakdown compact-picture
compact-lead-windows:
	$(MAKE) --no-print-directory compact-path-classes
	python3 scripts/lead_windows.py $(COMPACT_RESULTS)/3_place_classes.tsv --out $(COMPACT_WINDOWS) \
	  --source "the compact derivative's first placement at 889 ps"

compact-sram-paths:
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_RUN=$(or $(COMPACT_SRAM_PATHS_RUN),build/signoff/compact) \
	  SRAM_PATHS_LAYOUT=$(COMPACT_DEF) SRAM_PATHS_CONSTRAINTS=$(COMPACT_FUNC_SDC) SRAM_PATHS_FOLDER=$(COMPACT)/sram_paths

compact-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=build/signoff/compact POWER_FOLDER=$(COMPACT)/power \
	  POWER_CONFIG=signoff/pdcch_frontend_compact.toml

compact-picture:
	python3 scripts/layout_picture.py --def $(COMPACT_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --out doc/layout_compact.png

# Picture of the derivative's global route: guide demand on M2 to M7 and the
# router's overflow markers (doc/congestion_compact.png)
.PHONY: compact-congestion-picture
compact-congestion-picture:
	python3 scripts/congestion_picture.py --def $(COMPACT_RESULTS)/5_1_grt.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --guides $(COMPACT_RESULTS)/route.guide --congestion $(COMPACT)/orfs/reports/asap7/pdcch_frontend/base/congestion.rpt \
	  --out doc/congestion_compact.png

# The derivative's pins: each signal pin on release 1.2's edge, in its order,
# with its layer and shape (views/eco1), and every pin and strap at the
# offsets of the derivative's own table (views/compact); on its placed
# layout by default
COMPACT_PIN_DEF ?= $(COMPACT_RESULTS)/3_place.def
COMPACT_PIN_RELEASE := views/eco1/pdcch_frontend_pins.tsv
COMPACT_PIN_TABLE := views/compact/pdcch_frontend_pins.tsv

.PHONY: compact-pin-check
compact-pin-check:
	mkdir -p $(COMPACT)/pin_check
	python3 scripts/views.py pins --def $(COMPACT_PIN_DEF) --out $(COMPACT)/pin_check/pins.tsv > /dev/null
	awk -F'\t' '!/^#/ && $$3 != "core" {print $$1, $$2, $$3, $$4, $$5, $$7, $$8}' $(COMPACT_PIN_RELEASE) > $(COMPACT)/pin_check/release_order.txt
	awk -F'\t' '!/^#/ && $$3 != "core" {print $$1, $$2, $$3, $$4, $$5, $$7, $$8}' $(COMPACT)/pin_check/pins.tsv > $(COMPACT)/pin_check/compact_order.txt
	@if diff $(COMPACT)/pin_check/release_order.txt $(COMPACT)/pin_check/compact_order.txt > $(COMPACT)/pin_check/order.diff; then \
	  echo "pin check: every signal pin of $(COMPACT_PIN_DEF) is on release 1.2's edge, in its order, with its layer and shape"; \
	else \
	  echo "PIN CHECK FAILED: $$(grep -c '^<' $(COMPACT)/pin_check/order.diff) rows of release 1.2's table differ in edge, order, layer or shape"; \
	  exit 1; \
	fi
	@test -f $(COMPACT_PIN_TABLE) || { echo "PIN CHECK FAILED: $(COMPACT_PIN_TABLE) is missing"; exit 1; }
	grep -v '^#' $(COMPACT_PIN_TABLE) > $(COMPACT)/pin_check/table.tsv
	grep -v '^#' $(COMPACT)/pin_check/pins.tsv > $(COMPACT)/pin_check/compact.tsv
	@if diff $(COMPACT)/pin_check/table.tsv $(COMPACT)/pin_check/compact.tsv > $(COMPACT)/pin_check/pins.diff; then \
	  echo "pin check: every pin and strap of $(COMPACT_PIN_DEF) equals the derivative's table"; \
	else \
	  echo "PIN CHECK FAILED: $$(grep -c '^<' $(COMPACT)/pin_check/pins.diff) rows of the derivative's table differ"; \
	  exit 1; \
	fi
