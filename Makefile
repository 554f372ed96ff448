include tools/tools.mk

TILE_RTL := rtl/atb_pkg.sv rtl/atb_clock_gate.sv rtl/atb_lane.sv rtl/atb_drain_convert.sv rtl/atb_tile.sv
TILE_ONLY := rtl/atb_lane.sv rtl/atb_drain_convert.sv rtl/atb_tile.sv
TOP_RTL := rtl/atb_pkg.sv $(filter-out rtl/atb_pkg.sv $(TILE_ONLY),$(sort $(wildcard rtl/*.sv)))

TILE := build/atb_tile
TOP := build/atb_top
TILE_LIBS := $(TILE)/atb_tile_ss.lib $(TILE)/atb_tile_tt.lib $(TILE)/atb_tile_ff.lib
TILE_VIEWS := $(TILE)/atb_tile.lef $(TILE_LIBS) $(TILE)/pin_order.txt
TOP_MACRO_LEFS := $(SRAM_LEFS) $(TILE)/atb_tile.lef

.PHONY: all tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place \
	check-floorplan tile-early top-early clean

all: tile-place top-place

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-views: $(TILE)/atb_tile.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

$(TILE)/synth.stamp: always
	@scripts/stamp.sh $@ $(TILE_RTL) constraints/atb_tile.sdc $(SYNTH_INPUTS) margin=80

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,atb_tile,$(TILE_RTL),,,80)

$(TILE)/floorplan.stamp: $(TILE)/synth.v always
	@scripts/stamp.sh $@ $(TILE)/synth.v constraints/atb_tile.sdc $(PNR_INPUTS) flow/floorplan.tcl \
	  flow/atb_tile/setup.tcl flow/atb_tile/floorplan.tcl

$(TILE)/floorplan.odb $(TILE)/pin_order.txt &: $(TILE)/floorplan.stamp
	$(call place_and_route,atb_tile,floorplan)

$(TILE)/place.stamp: $(TILE)/floorplan.odb always
	@scripts/stamp.sh $@ $(TILE)/floorplan.odb constraints/atb_tile.sdc $(PNR_INPUTS) flow/place.tcl \
	  flow/report.tcl flow/atb_tile/setup.tcl flow/image.tcl

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call place_and_route,atb_tile,place)
	$(call report,atb_tile,place)
	$(call draw,atb_tile,place,)

$(TILE)/views.stamp: $(TILE)/place.odb always
	@scripts/stamp.sh $@ $(TILE)/place.odb constraints/atb_tile.sdc $(PNR_INPUTS) flow/views.tcl \
	  flow/atb_tile/setup.tcl

$(TILE)/atb_tile.lef $(TILE_LIBS) &: $(TILE)/views.stamp
	$(call views,atb_tile)

$(TOP)/synth.stamp: $(TILE_VIEWS) always
	@scripts/stamp.sh $@ $(TOP_RTL) constraints/atb_top.sdc $(SYNTH_INPUTS) $(TILE)/atb_tile_ss.lib \
	  $(TILE)/atb_tile.lef margin=0

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,atb_top,$(TOP_RTL),$(TILE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_MACRO_LEFS),0)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE_VIEWS) always
	@scripts/stamp.sh $@ $(TOP)/synth.v constraints/atb_top.sdc $(PNR_INPUTS) flow/floorplan.tcl \
	  flow/atb_top/setup.tcl flow/atb_top/floorplan.tcl $(TILE_VIEWS)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call place_and_route,atb_top,floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(TILE_VIEWS) always
	@scripts/stamp.sh $@ $(TOP)/floorplan.odb constraints/atb_top.sdc $(PNR_INPUTS) flow/place.tcl \
	  flow/report.tcl flow/atb_top/setup.tcl flow/image.tcl $(TILE_VIEWS)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call place_and_route,atb_top,place)
	$(call report,atb_top,place)
	$(call draw,atb_top,place,$(TOP_MACRO_LEFS))

check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	$(call check_floorplan,atb_tile,$(TILE)/place.def,)
	$(call check_floorplan,atb_top,$(TOP)/place.def,$(TOP_MACRO_LEFS))

tile-early: $(TILE)/place.odb
	$(call early_signoff,atb_tile,signoff/atb_tile.toml,$(TILE)/place.def)

top-early: $(TOP)/place.odb
	$(call early_signoff,atb_top,signoff/atb_top.toml,$(TOP)/place.def)

clean:
	rm -rf $(TILE) $(TOP)

always:
