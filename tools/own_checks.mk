# Simulator runs behind the own sign-off scripts
#
# scripts/x_check, scripts/sram_access, scripts/scan_check and
# scripts/lane_benches_four_state call these targets with make -f, so that
# the simulator's command lines stay in this folder. Poppy runs them all.

OWN_THREADS ?= 3
OWN_SIMULATOR := poppy sim --threads $(OWN_THREADS) --build-threads $(OWN_THREADS)
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# RTL and bench files of a design file, such as a patched copy's
OWN_DESIGN ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['bench']['files']))")

# Four-state run of one bench case from power-up, registers and memories at X
OWN_X_FOLDER ?= build/own/x_check
OWN_X_TEST ?= workload
OWN_X_BENCH ?= tests/x_check/x_check_tb.sv
OWN_X_CHECKS ?= tb/invariants/solve_margin_check.sv
four_state_simulation:
	mkdir -p $(OWN_X_FOLDER)
	$(OWN_SIMULATOR) --cache $(OWN_X_FOLDER)/cache --top x_check_tb \
	  $(RTL_FILES) $(BENCH_FILES) $(OWN_X_CHECKS) $(OWN_X_BENCH) \
	  +test=$(OWN_X_TEST)

# Bench case with a probe in every SRAM wrapper that counts its accesses and
# the macro clock edges that its gate lets through (scripts/sram_access)
OWN_ACCESS_FOLDER ?= build/own/sram_access
OWN_ACCESS_TEST ?= workload
sram_access_simulation:
	mkdir -p $(OWN_ACCESS_FOLDER)
	$(OWN_SIMULATOR) --cache $(OWN_ACCESS_FOLDER)/cache --top pdcch_frontend_tb \
	  $(RTL_FILES) $(BENCH_FILES) tests/sram_access/sram_access_probe.sv \
	  +test=$(OWN_ACCESS_TEST)

# Scan shift of a stitched netlist with the kit's cell models, from X
OWN_SCAN_FOLDER ?= build/own/scan
scan_shift_simulation:
	test -n "$(KIT_CELL_MODELS)"
	$(OWN_SIMULATOR) --cache $(OWN_SCAN_FOLDER)/cache --top scan_shift_tb -nospecify \
	  --timescale 1ns/1ps $(KIT_CELL_MODELS) \
	  tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
	  $(OWN_SCAN_FOLDER)/scan_netlist.v tests/scan_check/scan_shift_tb.sv \
	  -f $(OWN_SCAN_FOLDER)/chains.args

# Lane unit bench in four states, on a copy of the RTL and written vectors
UNIT_RTL_DIR ?= rtl
UNIT_BENCH ?= lane_tb
UNIT_FOLDER ?= build/own/lanes_four_state
UNIT_VECTORS ?= $(UNIT_FOLDER)/vectors
UNIT_PLUSARGS ?=
UNIT_SOURCE_lane_tb := equalizer_lane.sv
UNIT_SOURCE_serving_writer_tb := serving_writer.sv
unit_four_state_simulation:
	test -n "$(UNIT_SOURCE_$(UNIT_BENCH))"
	mkdir -p $(UNIT_FOLDER)
	$(OWN_SIMULATOR) --cache $(UNIT_FOLDER)/cache_$(UNIT_BENCH) --top $(UNIT_BENCH) \
	  $(UNIT_RTL_DIR)/pdcch_pkg.sv $(UNIT_RTL_DIR)/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv \
	  $(UNIT_RTL_DIR)/$(UNIT_SOURCE_$(UNIT_BENCH)) tests/unit/lanes/$(UNIT_BENCH).sv \
	  +vectors_dir=$(UNIT_VECTORS) $(UNIT_PLUSARGS)

.PHONY: four_state_simulation sram_access_simulation scan_shift_simulation unit_four_state_simulation

# Port timing behind scripts/view_check, one corner a session: laypnr reads
# the routed database and its parasitics (flat), and the model in a wrapper
VIEW_CHECK_FOLDER ?= build/own/view_check
VIEW_CHECK_THREADS ?= 4
view_port_timing:
	mkdir -p $(VIEW_CHECK_FOLDER)
	VIEW_CHECK_FOLDER=$(VIEW_CHECK_FOLDER) VIEW_CHECK_CORNER=$(VIEW_CHECK_CORNER) VIEW_CHECK_SIDE=$(VIEW_CHECK_SIDE) \
	  VIEW_CHECK_DB=$(VIEW_CHECK_DB) VIEW_CHECK_SPEF=$(VIEW_CHECK_SPEF) \
	  VIEW_CHECK_MODEL=$(VIEW_CHECK_MODEL) VIEW_CHECK_WRAPPER=$(VIEW_CHECK_WRAPPER) \
	  laypnr -threads $(VIEW_CHECK_THREADS) -exit scripts/view_check_timing.tcl

.PHONY: view_port_timing
