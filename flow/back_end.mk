# BACK END
.PHONY: clock-tree global-route route finish gds layout

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PYTHON := $(or $(PYTHON_EXE),python3)

$(BUILD)/clock_tree.sum: $(BUILD)/place.sum flow/clock_tree.tcl $(SETTINGS) constraints/func.sdc tools/tools.mk FORCE
	$(content_sum)
$(BUILD)/global_route.sum: $(BUILD)/clock_tree.sum flow/global_route.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/detail_route.sum: $(BUILD)/global_route.sum flow/detail_route.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/finish.sum: $(BUILD)/detail_route.sum flow/finish.tcl $(SETTINGS) FORCE
	$(content_sum)
$(BUILD)/gds.sum: $(BUILD)/finish.sum flow/stream_gds.py FORCE
	$(content_sum)
$(BUILD)/picture.sum: $(BUILD)/finish.sum flow/picture.tcl FORCE
	$(content_sum)

clock-tree: $(BUILD)/7_clock_tree.odb
global-route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_detail_route.odb
finish: $(BUILD)/final/srr.odb
gds: $(BUILD)/final/srr.gds
layout: gds $(LAYOUT_PICTURE)

$(BUILD)/7_clock_tree.odb: $(BUILD)/clock_tree.sum | $(BUILD)/6_place.odb
	$(call run_stage,clock_tree)
$(BUILD)/8_global_route.odb: $(BUILD)/global_route.sum | $(BUILD)/7_clock_tree.odb
	$(call run_stage,global_route)
$(BUILD)/9_detail_route.odb: $(BUILD)/detail_route.sum | $(BUILD)/8_global_route.odb
	$(call run_stage,detail_route)
$(BUILD)/final/srr.odb: $(BUILD)/finish.sum | $(BUILD)/9_detail_route.odb
	@mkdir -p $(@D)
	$(call run_stage,finish)

# GDS
# The merge reads the kit's cell and SRAM layouts. The SRAM layouts hold a
# few empty placeholder cells of their own.
define stream_gds
	$(PYTHON) flow/stream_gds.py --def $(1)/final/srr.def --out $(1)/final/srr.gds \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACROS),--gds $(KIT)/sg13g2_sram/gds/$(macro).gds) \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@tail -1 $(1)/gds.log
endef

$(BUILD)/final/srr.gds: $(BUILD)/gds.sum | $(BUILD)/final/srr.odb
	$(call stream_gds,$(BUILD))

# PICTURE
LAYOUT_PICTURE ?= doc/layout.png

$(LAYOUT_PICTURE): $(BUILD)/picture.sum | $(BUILD)/final/srr.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }

# STRICT ANTENNA DECK
# The kit's antenna deck passes a gate whose net reaches a diffusion only
# through a higher metal, which hides wires into and out of the SRAMs. A copy
# that counts no such driver is written at run time and run on each revision's
# GDS, about a quarter of an hour each.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict

antenna-strict: build/antenna/base/passed build/antenna/respin/passed

build/antenna/%/passed: build/antenna/%/antenna.lyrdb
	python3 checks/antenna_markers.py $< > $(@D)/markers.txt || { cat $(@D)/markers.txt; exit 1; }
	@tail -1 $(@D)/markers.txt
	@touch $@

build/antenna/base/antenna.lyrdb: $(BUILD)/final/srr.gds
build/antenna/respin/antenna.lyrdb: build/respin/final/srr.gds
build/antenna/%/antenna.lyrdb:
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(@D)/strict.drc
	klayout -b -r $(@D)/strict.drc -rd input=$(abspath $<) -rd topcell=srr -rd report=$(abspath $@) > $(@D)/antenna.log 2>&1 \
	  || { tail -20 $(@D)/antenna.log; exit 1; }
