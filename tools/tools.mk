# Tools behind the synth, floorplan and place targets
#
# Synthesis runs gatesyn, the layout runs OpenROAD-flow-scripts on laypnr.

SYNTH_FOLDER := build/flow/synth
NETLIST := $(SYNTH_FOLDER)/pdcch_frontend.v
LAYOUT_WORK := build/flow/orfs
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/pdcch_frontend/base
LAYOUT_THREADS ?= 8

# The platform's list is overwritten unless it is given here. DFFHQx4 has
# no scan twin, and scan flops and clock gates come only from the RTL.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* DFFASRHQN*

# The netlist and its constraints stand in for the flow's own synthesis,
# so make is told that both are up to date
LAYOUT := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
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

# A new netlist, constraint or layout setting starts the layout afresh,
# because the flow does not track its hooks
LAYOUT_NETLIST := $(LAYOUT_RESULTS)/1_2_yosys.v
$(LAYOUT_NETLIST): $(NETLIST) $(wildcard constraints/*.sdc) $(wildcard flow/*)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp constraints/pdcch_frontend_flow.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout_inputs: $(LAYOUT_NETLIST)

layout_floorplan: layout_inputs
	$(LAYOUT) floorplan

layout_place: layout_inputs
	$(LAYOUT) place

layout_clean:
	rm -rf $(LAYOUT_WORK) $(SYNTH_FOLDER)

.PHONY: layout_inputs layout_floorplan layout_place layout_clean
