# pdcch_frontend

.PHONY: synth floorplan place check-layout clean

include tools/tools.mk

synth: $(NETLIST)

floorplan: layout_floorplan

place: layout_place
	scripts/check_layout.py --results $(LAYOUT_RESULTS) --config flow/config.mk

check-layout:
	scripts/check_layout.py --results $(LAYOUT_RESULTS) --config flow/config.mk

clean: layout_clean
