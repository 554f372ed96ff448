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
	check-floorplan check-reservation tile-early top-early clean tile-cts tile-grt tile-route tile-gds tile \
	top-cts top-grt top-route top-gds top top-views eco eco-views eco-flat-timing eco-check-slvt \
	eco-scan-shift eco-reset-x eco-check-floorplan eco-check-reservation signoff-eco handoff test signoff function-tile function-top function-eco eco-bench-sim eco-bench-verilator \
	eco-refusal-test signoff-tile signoff-top grade-sta grade-test tile-900 signoff-tile-900 signoff-top-900 flat-timing-900 check-slvt-900 \
	scan-shift-900 reset-x-900 timing-classes-900 check-floorplan-900 check-reservation-900 top-900-synth top-900-place top-900-grt \
	top-900-route top-900 spare-plan tile-spare top-spare flat-timing-spare check-slvt-spare scan-shift-spare \
	reset-x-spare check-floorplan-spare check-reservation-spare check-spares check-spares-tile check-spares-top \
	signoff-tile-spare signoff-top-spare \
	check-eco-source top-metal mask-list flat-timing-metal check-slvt-metal scan-shift-metal reset-x-metal \
	check-floorplan-metal check-reservation-metal check-spares-metal signoff-top-metal function-metal \
	metal-bench-sim metal-bench-verilator metal-refusal-test metal-patch-mutants signoff-runs signoff-lane-released \
	signoff-lane-grade-spare test-changed test-rest adder-proof \
	lp-synth lp-place lp-cts lp-grt lp-route lp-repeaters released-inputs-list released-layouts-list check-released-inputs \
	check-released-layouts check-lp-reference top-lp flat-timing-lp check-slvt-lp scan-shift-lp reset-x-lp \
	check-floorplan-lp check-reservation-lp check-spares-lp signoff-top-lp function-lp lp-test \
	function-reset reset-bench-sim reset-bench-verilator reset-patch-mutants top-reset mask-list-reset flat-timing-reset \
	check-slvt-reset scan-shift-reset reset-x-reset check-floorplan-reset check-reservation-reset check-spares-reset \
	signoff-top-reset

all: tile top

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-views: $(TILE)/atb_tile.lef
tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-gds: $(TILE)/atb_tile.gds
tile: tile-gds tile-views
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-gds: $(TOP)/atb_top.gds
top: top-gds
top-views: $(TOP)/atb_top.lef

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

$(TILE)/cts.stamp: $(TILE)/place.odb always
	@scripts/stamp.sh $@ $(TILE)/place.odb constraints/atb_tile.sdc $(PNR_INPUTS) flow/cts.tcl flow/report.tcl \
	  flow/atb_tile/setup.tcl flow/atb_tile/clock.tcl

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call place_and_route,atb_tile,cts)
	$(call report,atb_tile,cts)

$(TILE)/grt.stamp: $(TILE)/cts.odb always
	@scripts/stamp.sh $@ $(TILE)/cts.odb constraints/atb_tile.sdc $(PNR_INPUTS) flow/grt.tcl flow/report.tcl \
	  flow/atb_tile/setup.tcl

$(TILE)/grt.odb: $(TILE)/grt.stamp
	$(call place_and_route,atb_tile,grt)
	$(call report,atb_tile,grt)

$(TILE)/route.stamp: $(TILE)/grt.odb always
	@scripts/stamp.sh $@ $(TILE)/grt.odb constraints/atb_tile.sdc $(PNR_INPUTS) flow/route.tcl \
	  flow/report.tcl flow/atb_tile/setup.tcl flow/image.tcl

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call place_and_route,atb_tile,route)
	$(call report,atb_tile,route)
	$(call draw,atb_tile,route,)

$(TILE)/gds.stamp: $(TILE)/route.odb always
	@scripts/stamp.sh $@ $(TILE)/route.def flow/gds.py $(GDS_INPUTS)

$(TILE)/atb_tile.gds: $(TILE)/gds.stamp
	$(call stream,atb_tile,,,)

$(TILE)/views.stamp: $(TILE)/route.odb always
	@scripts/stamp.sh $@ $(TILE)/route.odb $(TILE)/route.spef constraints/atb_tile.sdc $(PNR_INPUTS) flow/views.tcl \
	  flow/atb_tile/setup.tcl

$(TILE)/atb_tile.lef $(TILE_LIBS) &: $(TILE)/views.stamp
	$(call views,atb_tile)

# top_rules BUILD, TILE BUILD, RTL, SYNTHESIS MARGIN, SETTINGS, PRE-TREE CONSTRAINTS: the top's stages from
# synthesis to its abstract, in its build folder, over the tile's views in the tile's folder. The settings join every
# stamp. The pre-tree constraints, if any, are read by synthesis and by the layout's stages before the tree.
define top_rules
$(1)/synth.stamp: $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/atb_tile_tt.lib $(2)/atb_tile_ff.lib \
  $(2)/pin_order.txt always
	@scripts/stamp.sh $$@ $(3) constraints/atb_top.sdc $(SYNTH_INPUTS) $(2)/atb_tile_ss.lib \
	  $(2)/atb_tile.lef margin=$(4) $(5) $(6)

$(1)/synth.v: $(1)/synth.stamp
	$$(call synthesize,atb_top,$(3),$(2)/atb_tile_ss.lib $(SRAM_LIBS),$(SRAM_LEFS) $(2)/atb_tile.lef,$(4),$(1),$(6))

$(1)/floorplan.stamp: $(1)/synth.v $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/pin_order.txt always
	@scripts/stamp.sh $$@ $(1)/synth.v constraints/atb_top.sdc $(PNR_INPUTS) flow/floorplan.tcl \
	  flow/atb_top/setup.tcl flow/atb_top/floorplan.tcl $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/atb_tile_tt.lib \
	  $(2)/atb_tile_ff.lib $(2)/pin_order.txt $(5) $(6)

$(1)/floorplan.odb: $(1)/floorplan.stamp
	$$(call place_and_route,atb_top,floorplan,$(1))

$(1)/place.stamp: $(1)/floorplan.odb always
	@scripts/stamp.sh $$@ $(1)/floorplan.odb constraints/atb_top.sdc $(PNR_INPUTS) flow/place.tcl \
	  flow/report.tcl flow/atb_top/setup.tcl flow/image.tcl $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/atb_tile_tt.lib \
	  $(2)/atb_tile_ff.lib $(2)/pin_order.txt $(5) $(6)

$(1)/place.odb: $(1)/place.stamp
	$$(call place_and_route,atb_top,place,$(1))
	$$(call report,atb_top,place,$(1))
	$$(call draw,atb_top,place,$(SRAM_LEFS) $(2)/atb_tile.lef,$(1))

$(1)/cts.stamp: $(1)/place.odb always
	@scripts/stamp.sh $$@ $(1)/place.odb constraints/atb_top.sdc $(PNR_INPUTS) flow/cts.tcl flow/report.tcl \
	  flow/atb_top/setup.tcl flow/atb_top/clock.tcl $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/atb_tile_tt.lib \
	  $(2)/atb_tile_ff.lib $(2)/pin_order.txt $(5) $(6)

$(1)/cts.odb: $(1)/cts.stamp
	$$(call place_and_route,atb_top,cts,$(1))
	$$(call report,atb_top,cts,$(1))

$(1)/grt.stamp: $(1)/cts.odb always
	@scripts/stamp.sh $$@ $(1)/cts.odb constraints/atb_top.sdc $(PNR_INPUTS) flow/grt.tcl flow/report.tcl \
	  flow/atb_top/setup.tcl $(5)

$(1)/grt.odb: $(1)/grt.stamp
	$$(call place_and_route,atb_top,grt,$(1))
	$$(call report,atb_top,grt,$(1))

$(1)/route.stamp: $(1)/grt.odb always
	@scripts/stamp.sh $$@ $(1)/grt.odb constraints/atb_top.sdc $(PNR_INPUTS) flow/route.tcl \
	  flow/report.tcl flow/atb_top/setup.tcl flow/image.tcl $(5)

$(1)/route.odb: $(1)/route.stamp
	$$(call place_and_route,atb_top,route,$(1))
	$$(call report,atb_top,route,$(1))
	$$(call draw,atb_top,route,$(SRAM_LEFS) $(2)/atb_tile.lef,$(1))

$(1)/gds.stamp: $(1)/route.odb $(2)/atb_tile.gds always
	@scripts/stamp.sh $$@ $(1)/route.def $(2)/atb_tile.gds $(SRAM_LEFS) $(2)/atb_tile.lef flow/gds.py $(GDS_INPUTS)

$(1)/atb_top.gds: $(1)/gds.stamp
	$$(call stream,atb_top,$(SRAM_LEFS) $(2)/atb_tile.lef,$(2)/atb_tile.gds,$(SRAM_LEFS),$(1))

$(1)/views.stamp: $(1)/route.odb always
	@scripts/stamp.sh $$@ $(1)/route.odb $(1)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) flow/views.tcl \
	  flow/atb_top/setup.tcl $(2)/atb_tile.lef $(2)/atb_tile_ss.lib $(2)/atb_tile_tt.lib $(2)/atb_tile_ff.lib \
	  $(2)/pin_order.txt $(5)

$(1)/atb_top_full.lef $(1)/atb_top_ss.lib $(1)/atb_top_tt.lib $(1)/atb_top_ff.lib &: $(1)/views.stamp
	$$(call views,atb_top,$(1))
	mv $(1)/atb_top.lef $(1)/atb_top_full.lef

# The written abstract obstructs all of M7, and the chip's tracks are cut out of it.
$(1)/atb_top.lef: $(1)/atb_top_full.lef $(1)/route.odb flow/abstract.py
	$(PYTHON) flow/abstract.py $(1)/atb_top_full.lef $(1)/route.def $(TECH_LEF) $$@
endef

$(eval $(call top_rules,$(TOP),$(TILE),$(TOP_RTL),0,,))

# ECO OF THE RELEASED TOP
# The released RTL and testbench stay as they are. The change is a set of patches, applied to a copy of both, and
# the released top's routed database takes on the resynthesized cones of the registers that it changes.
ECO := build/atb_top_eco
ECO_SOURCE := build/eco_source
# Release 1.1's two patches, by name. Releases 1.1 to 1.3 and the grade build from these alone; a later release's
# patches stand in folders of their own below eco/.
ECO_PATCHES := eco/cut_pass.patch eco/cut_pass_bench.patch
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_LIBERTY := $(SYNTH_LIBS) $(SRAM_LIBS) $(TILE)/atb_tile_ss.lib

# The ready output keeps its released gates from the stream inputs, whose path has 213 ps. Only the nets that
# enter them from the registers are replaced, so that path gets no deeper.
ECO_KEPT_PORTS := te_req_ready

$(ECO_SOURCE)/source.stamp: always
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(ECO_PATCHES)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

ECO_SYNTH_MARGIN := 0

$(ECO)/synth.stamp: $(ECO_SOURCE)/patched $(TILE_VIEWS) always
	@scripts/stamp.sh $@ $(ECO_TOP_RTL) constraints/atb_top.sdc $(SYNTH_INPUTS) $(TILE)/atb_tile_ss.lib \
	  $(TILE)/atb_tile.lef margin=$(ECO_SYNTH_MARGIN)

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synthesize,atb_top,$(ECO_TOP_RTL),$(TILE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_MACRO_LEFS),$(ECO_SYNTH_MARGIN),$(ECO))

$(ECO)/patch.stamp: $(ECO)/synth.v $(TOP)/route.odb always
	@scripts/stamp.sh $@ $(ECO)/synth.v $(TOP)/route.odb $(TOP)/route.v scripts/eco_cones.py kept=$(ECO_KEPT_PORTS) \
	  constraints/atb_top.sdc \
	  $(PNR_INPUTS) flow/eco.tcl flow/atb_top/eco.tcl flow/atb_top/setup.tcl $(TILE_VIEWS)

$(ECO)/patch.odb: $(ECO)/patch.stamp
	$(PYTHON) scripts/eco_cones.py $(foreach port,$(ECO_KEPT_PORTS),--keep $(port)) $(TOP)/route.v $(ECO)/synth.v \
	  $(ECO)/eco_patch.tcl $(ECO)/eco_plan.txt $(ECO_LIBERTY)
	$(call place_and_route,atb_top,eco,$(ECO))

$(ECO)/route.stamp: $(ECO)/patch.odb always
	@scripts/stamp.sh $@ $(ECO)/patch.odb $(ECO)/patch.spef constraints/atb_top.sdc $(PNR_INPUTS) flow/eco_repair.tcl \
	  flow/atb_top/eco.tcl flow/atb_top/setup.tcl flow/report.tcl flow/image.tcl $(TILE_VIEWS)

$(ECO)/route.odb: $(ECO)/route.stamp
	$(call place_and_route,atb_top,eco_repair,$(ECO))
	$(call report,atb_top,route,$(ECO))
	$(call draw,atb_top,route,$(TOP_MACRO_LEFS),$(ECO))

$(ECO)/gds.stamp: $(ECO)/route.odb $(TILE)/atb_tile.gds always
	@scripts/stamp.sh $@ $(ECO)/route.def $(TILE)/atb_tile.gds $(TOP_MACRO_LEFS) flow/gds.py $(GDS_INPUTS)

$(ECO)/atb_top.gds: $(ECO)/gds.stamp
	$(call stream,atb_top,$(TOP_MACRO_LEFS),$(TILE)/atb_tile.gds,$(SRAM_LEFS),$(ECO))

$(ECO)/views.stamp: $(ECO)/route.odb always
	@scripts/stamp.sh $@ $(ECO)/route.odb $(ECO)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) flow/views.tcl \
	  flow/atb_top/setup.tcl $(TILE_VIEWS)

$(ECO)/atb_top_full.lef $(ECO)/atb_top_ss.lib $(ECO)/atb_top_tt.lib $(ECO)/atb_top_ff.lib &: $(ECO)/views.stamp
	$(call views,atb_top,$(ECO))
	mv $(ECO)/atb_top.lef $(ECO)/atb_top_full.lef

# The abstract of the changed top must be the released one: the change moves no pin and reserves no other track.
$(ECO)/atb_top.lef: $(ECO)/atb_top_full.lef $(ECO)/route.odb $(TOP)/atb_top.lef flow/abstract.py
	$(PYTHON) flow/abstract.py $(ECO)/atb_top_full.lef $(ECO)/route.def $(TECH_LEF) $@
	cmp $@ $(TOP)/atb_top.lef || { echo "the abstract of the changed top differs from the released one"; exit 1; }

eco: $(ECO)/atb_top.gds
eco-views: $(ECO)/atb_top.lef

# The project's checks on the changed top, each in a folder of its own. They read the layouts as they stand.
ECO_CHECKS := build/checks_eco
ECO_CHECK_FLAGS := CHECKS=$(ECO_CHECKS) TOP_BUILD=$(ECO) CHECK_SOURCE=$(ECO_SOURCE)

eco-flat-timing eco-check-slvt eco-scan-shift eco-reset-x: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_FLAGS)

eco-check-floorplan:
	$(call check_floorplan,atb_top,$(ECO)/route.def,$(TOP_MACRO_LEFS))

eco-check-reservation:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(ECO)/route.def \
	  RESERVATION_GDS=$(ECO)/atb_top.gds RESERVATION_LEF=$(ECO)/atb_top.lef

# THE 900 MHZ GRADE
# Release 1.1 closed at 1111 ps. The constraints read the period from PERIOD_PS, which only the grade's own
# targets set (private, so that a released level that one of them needs is built at its own period).
GRADE_PERIOD_PS := 1111
TILE_900 := build/atb_tile_900

# The grade's RTL and testbench: release 1.1's patched copy, with the grade's timing patches (grade900/) on its RTL.
# No timing patch touches the testbench.
GRADE_SOURCE := build/grade_source
GRADE_PATCHES := $(sort $(wildcard grade900/*.patch))

$(GRADE_SOURCE)/source.stamp: $(ECO_SOURCE)/patched always
	@scripts/stamp.sh $@ $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv $(ECO_SOURCE)/tb/*.sv $(ECO_SOURCE)/tb/cells/*)) \
	  $(GRADE_PATCHES)

$(GRADE_SOURCE)/patched: $(GRADE_SOURCE)/source.stamp
	rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  case "$$(grep '^+++ ' $$patch)" in *" b/tb/"*) echo "$$patch touches the testbench"; exit 1;; esac; \
	  patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@
TILE_900_LIBS := $(TILE_900)/atb_tile_ss.lib $(TILE_900)/atb_tile_tt.lib $(TILE_900)/atb_tile_ff.lib

# Release 1.1's routed tile and changed top timed flat at the grade's period and budgets, with no layout change,
# and their late paths sorted by class (the plan's first step). Flat timing fails there; its status is the target's.
GRADE_STA := build/grade900_sta
grade-sta:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing CHECKS=$(GRADE_STA) TOP_BUILD=$(ECO) TILE_BUILD=$(TILE) \
	  PERIOD_PS=$(GRADE_PERIOD_PS) || status=1; \
	$(MAKE) --no-print-directory timing-classes CHECKS=$(GRADE_STA) TOP_BUILD=$(ECO) TILE_BUILD=$(TILE) \
	  PERIOD_PS=$(GRADE_PERIOD_PS) || status=1; \
	exit $$status

# The tile of the grade is the released routed tile with LVT cells on late paths swapped for their SLVT twins.
$(TILE_900)/route.stamp: $(TILE)/route.odb always
	@scripts/stamp.sh $@ $(TILE)/route.odb $(TILE)/route.spef constraints/atb_tile.sdc $(PNR_INPUTS) flow/eco_vt.tcl \
	  flow/atb_tile/eco.tcl flow/atb_tile/setup.tcl flow/report.tcl flow/image.tcl period=$(GRADE_PERIOD_PS)

$(TILE_900)/route.odb: $(TILE_900)/route.stamp
	$(call place_and_route,atb_tile,eco_vt,$(TILE_900))
	$(call report,atb_tile,route,$(TILE_900))
	$(call draw,atb_tile,route,,$(TILE_900))

$(TILE_900)/gds.stamp: $(TILE_900)/route.odb always
	@scripts/stamp.sh $@ $(TILE_900)/route.def flow/gds.py $(GDS_INPUTS)

$(TILE_900)/atb_tile.gds: $(TILE_900)/gds.stamp
	$(call stream,atb_tile,,,,$(TILE_900))

$(TILE_900)/views.stamp: $(TILE_900)/route.odb always
	@scripts/stamp.sh $@ $(TILE_900)/route.odb $(TILE_900)/route.spef constraints/atb_tile.sdc $(PNR_INPUTS) \
	  flow/views.tcl flow/atb_tile/setup.tcl period=$(GRADE_PERIOD_PS)

# The swaps keep every pin, so the abstract must be the released one.
$(TILE_900)/atb_tile.lef $(TILE_900_LIBS) &: $(TILE_900)/views.stamp $(TILE)/atb_tile.lef
	$(call views,atb_tile,$(TILE_900))
	cmp $(TILE_900)/atb_tile.lef $(TILE)/atb_tile.lef || { echo "the abstract of the grade's tile differs from the released one"; exit 1; }

tile-900: $(TILE_900)/atb_tile.gds $(TILE_900)/atb_tile.lef

$(TILE_900)/route.odb $(TILE_900)/atb_tile.gds $(TILE_900)/atb_tile.lef $(TILE_900_LIBS): \
  private export PERIOD_PS := $(GRADE_PERIOD_PS)

# The top of the grade is implemented anew from the grade's RTL at the grade's period, on the released floorplan,
# over the grade's tile.
TOP_900 := build/atb_top_900
GRADE_TOP_RTL := $(addprefix $(GRADE_SOURCE)/,$(TOP_RTL))
GRADE_SYNTH_MARGIN := 0
GRADE_SETTINGS := period=$(GRADE_PERIOD_PS)
# What the built tree costs some paths, which synthesis and placement with ideal clocks would not see
GRADE_PRE_TREE := constraints/atb_top_pre_tree.sdc

$(TILE_900)/pin_order.txt: $(TILE)/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(TOP_900)/synth.stamp: $(GRADE_SOURCE)/patched
$(eval $(call top_rules,$(TOP_900),$(TILE_900),$(GRADE_TOP_RTL),$(GRADE_SYNTH_MARGIN),$(GRADE_SETTINGS),$(GRADE_PRE_TREE)))

TOP_900_STAGES := $(addprefix $(TOP_900)/,synth.v floorplan.odb place.odb cts.odb grt.odb route.odb atb_top_full.lef \
  atb_top_ss.lib atb_top_tt.lib atb_top_ff.lib)
$(TOP_900_STAGES): private export PERIOD_PS := $(GRADE_PERIOD_PS)
$(TOP_900_STAGES): private export TILE_BUILD := $(TILE_900)

top-900-synth: $(TOP_900)/synth.v
top-900-place: $(TOP_900)/place.odb
top-900-grt: $(TOP_900)/grt.odb
top-900-route: $(TOP_900)/route.odb
top-900: $(TOP_900)/atb_top.gds $(TOP_900)/atb_top.lef

# The project's checks on the grade's whole block, each in a folder of its own, at the grade's period. They read the
# layouts as they stand.
GRADE_CHECKS := build/checks_900
GRADE_CHECK_FLAGS := CHECKS=$(GRADE_CHECKS) TOP_BUILD=$(TOP_900) TILE_BUILD=$(TILE_900) CHECK_SOURCE=$(GRADE_SOURCE) \
  PERIOD_PS=$(GRADE_PERIOD_PS)

flat-timing-900 check-slvt-900 scan-shift-900 reset-x-900 timing-classes-900: %-900:
	$(MAKE) --no-print-directory $* $(GRADE_CHECK_FLAGS)

check-floorplan-900:
	$(call check_floorplan,atb_tile,$(TILE_900)/route.def,)
	$(call check_floorplan,atb_top,$(TOP_900)/route.def,$(SRAM_LEFS) $(TILE_900)/atb_tile.lef)

check-reservation-900:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(TOP_900)/route.def \
	  RESERVATION_GDS=$(TOP_900)/atb_top.gds RESERVATION_LEF=$(TOP_900)/atb_top.lef

signoff-tile-900: tile-900
	$(SIGNOFF) run signoff/atb_tile_900.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The grade's top is signed off after its tile, whose run the levels check reads.
signoff-top-900: top-900
	$(SIGNOFF) run signoff/atb_top_900.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# RELEASE 1.3: SPARE CELLS
# Release 1.1 with islands of spare cells in its base layers, so that a later change can be made in the metal
# layers alone. Each level's spares are an ECO of its released routed layout (flow/spares.tcl with the level's
# flow/LEVEL/spares.tcl): no released cell moves, changes or goes. Shift-mode hold on the spare flops' chain links
# is then repaired on the extracted layout (flow/spare_repair.tcl).
TILE_SPARE := build/atb_tile_spare
TOP_SPARE := build/atb_top_spare
TILE_SPARE_LIBS := $(TILE_SPARE)/atb_tile_ss.lib $(TILE_SPARE)/atb_tile_tt.lib $(TILE_SPARE)/atb_tile_ff.lib
TILE_SPARE_VIEWS := $(TILE_SPARE)/atb_tile.lef $(TILE_SPARE_LIBS) $(TILE_SPARE)/pin_order.txt
SPARE_PLAN_BUILD := build/spare_plan
# The port budgets of a layout with spares count from a named released register, the one nearest the registers'
# mean clock arrival at SS, TT and FF together in the released layout (0.04 ps from it in the tile, 3.1 ps in
# release 1.1's top), so that no spare flop becomes the reference.
TILE_SPARE_REFERENCE := g_lane[3].u_lane.exponent_q[6]*/CLK
TOP_SPARE_REFERENCE := u_prob_pipe.u_ds_a.u_exp.scaled_value[13]*/CLK

# The plan alone, from the released layouts, before any change: free sites by region, each unit's registers, the
# ungated register leaves with their arrivals, and the islands with their leaves and chains.
spare-plan: $(TILE)/route.odb $(ECO)/route.odb $(TILE_VIEWS)
	mkdir -p $(SPARE_PLAN_BUILD)/atb_tile $(SPARE_PLAN_BUILD)/atb_top
	SPARE_PLAN=1 PORT_REFERENCE='$(TILE_SPARE_REFERENCE)' $(call place_and_route,atb_tile,spares,$(SPARE_PLAN_BUILD)/atb_tile)
	SPARE_PLAN=1 PORT_REFERENCE='$(TOP_SPARE_REFERENCE)' TILE_BUILD=$(TILE) \
	  $(call place_and_route,atb_top,spares,$(SPARE_PLAN_BUILD)/atb_top)

$(TILE_SPARE)/spares.stamp: $(TILE)/route.odb always
	@scripts/stamp.sh $@ $(TILE)/route.odb $(TILE)/route.spef constraints/atb_tile.sdc $(PNR_INPUTS) flow/spares.tcl \
	  flow/atb_tile/spares.tcl flow/atb_tile/setup.tcl

$(TILE_SPARE)/spares.odb: $(TILE_SPARE)/spares.stamp
	$(call place_and_route,atb_tile,spares,$(TILE_SPARE))

$(TILE_SPARE)/route.stamp: $(TILE_SPARE)/spares.odb always
	@scripts/stamp.sh $@ $(TILE_SPARE)/spares.odb $(TILE_SPARE)/spares.spef constraints/atb_tile.sdc $(PNR_INPUTS) \
	  flow/spare_repair.tcl flow/atb_tile/setup.tcl flow/report.tcl flow/image.tcl

$(TILE_SPARE)/route.odb: $(TILE_SPARE)/route.stamp
	$(call place_and_route,atb_tile,spare_repair,$(TILE_SPARE))
	$(call report,atb_tile,route,$(TILE_SPARE))
	$(call draw,atb_tile,route,,$(TILE_SPARE))

$(TILE_SPARE)/gds.stamp: $(TILE_SPARE)/route.odb always
	@scripts/stamp.sh $@ $(TILE_SPARE)/route.def flow/gds.py $(GDS_INPUTS)

$(TILE_SPARE)/atb_tile.gds: $(TILE_SPARE)/gds.stamp
	$(call stream,atb_tile,,,,$(TILE_SPARE))

$(TILE_SPARE)/views.stamp: $(TILE_SPARE)/route.odb always
	@scripts/stamp.sh $@ $(TILE_SPARE)/route.odb $(TILE_SPARE)/route.spef constraints/atb_tile.sdc $(PNR_INPUTS) \
	  flow/views.tcl flow/atb_tile/setup.tcl

# The spares keep every pin and reserve nothing, so the abstract must be the released one.
$(TILE_SPARE)/atb_tile.lef $(TILE_SPARE_LIBS) &: $(TILE_SPARE)/views.stamp $(TILE)/atb_tile.lef
	$(call views,atb_tile,$(TILE_SPARE))
	cmp $(TILE_SPARE)/atb_tile.lef $(TILE)/atb_tile.lef || { echo "the abstract of the spare tile differs from the released one"; exit 1; }

$(TILE_SPARE)/pin_order.txt: $(TILE)/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(TILE_SPARE)/spares.odb $(TILE_SPARE)/route.odb $(TILE_SPARE)/atb_tile.lef $(TILE_SPARE_LIBS): \
  private export PORT_REFERENCE := $(TILE_SPARE_REFERENCE)

tile-spare: $(TILE_SPARE)/atb_tile.gds $(TILE_SPARE)/atb_tile.lef $(TILE_SPARE)/pin_order.txt

# The spare top is release 1.1's routed top with its own islands, over the spare tile, whose views it is timed with
# and whose GDS it is streamed with.
TOP_SPARE_MACRO_LEFS := $(SRAM_LEFS) $(TILE_SPARE)/atb_tile.lef

$(TOP_SPARE)/spares.stamp: $(ECO)/route.odb $(TILE_SPARE_VIEWS) always
	@scripts/stamp.sh $@ $(ECO)/route.odb $(ECO)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) flow/spares.tcl \
	  flow/atb_top/spares.tcl flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(TOP_SPARE)/spares.odb: $(TOP_SPARE)/spares.stamp
	$(call place_and_route,atb_top,spares,$(TOP_SPARE))

$(TOP_SPARE)/route.stamp: $(TOP_SPARE)/spares.odb always
	@scripts/stamp.sh $@ $(TOP_SPARE)/spares.odb $(TOP_SPARE)/spares.spef constraints/atb_top.sdc $(PNR_INPUTS) \
	  flow/spare_repair.tcl flow/atb_top/setup.tcl flow/report.tcl flow/image.tcl $(TILE_SPARE_VIEWS)

$(TOP_SPARE)/route.odb: $(TOP_SPARE)/route.stamp
	$(call place_and_route,atb_top,spare_repair,$(TOP_SPARE))
	$(call report,atb_top,route,$(TOP_SPARE))
	$(call draw,atb_top,route,$(TOP_SPARE_MACRO_LEFS),$(TOP_SPARE))

$(TOP_SPARE)/gds.stamp: $(TOP_SPARE)/route.odb $(TILE_SPARE)/atb_tile.gds always
	@scripts/stamp.sh $@ $(TOP_SPARE)/route.def $(TILE_SPARE)/atb_tile.gds $(TOP_SPARE_MACRO_LEFS) flow/gds.py $(GDS_INPUTS)

$(TOP_SPARE)/atb_top.gds: $(TOP_SPARE)/gds.stamp
	$(call stream,atb_top,$(TOP_SPARE_MACRO_LEFS),$(TILE_SPARE)/atb_tile.gds,$(SRAM_LEFS),$(TOP_SPARE))

$(TOP_SPARE)/views.stamp: $(TOP_SPARE)/route.odb always
	@scripts/stamp.sh $@ $(TOP_SPARE)/route.odb $(TOP_SPARE)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) \
	  flow/views.tcl flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(TOP_SPARE)/atb_top_full.lef $(TOP_SPARE)/atb_top_ss.lib $(TOP_SPARE)/atb_top_tt.lib $(TOP_SPARE)/atb_top_ff.lib &: \
  $(TOP_SPARE)/views.stamp
	$(call views,atb_top,$(TOP_SPARE))
	mv $(TOP_SPARE)/atb_top.lef $(TOP_SPARE)/atb_top_full.lef

# The abstract of the spare top must be the released one.
$(TOP_SPARE)/atb_top.lef: $(TOP_SPARE)/atb_top_full.lef $(TOP_SPARE)/route.odb $(TOP)/atb_top.lef flow/abstract.py
	$(PYTHON) flow/abstract.py $(TOP_SPARE)/atb_top_full.lef $(TOP_SPARE)/route.def $(TECH_LEF) $@
	cmp $@ $(TOP)/atb_top.lef || { echo "the abstract of the spare top differs from the released one"; exit 1; }

TOP_SPARE_STAGES := $(addprefix $(TOP_SPARE)/,spares.odb route.odb atb_top_full.lef atb_top_ss.lib atb_top_tt.lib \
  atb_top_ff.lib)
$(TOP_SPARE_STAGES): private export TILE_BUILD := $(TILE_SPARE)
$(TOP_SPARE_STAGES): private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

top-spare: $(TOP_SPARE)/atb_top.gds $(TOP_SPARE)/atb_top.lef

# The project's checks on the spare top's whole block, each in a folder of its own, as for release 1.1. They read
# the layouts as they stand.
SPARE_CHECKS := build/checks_spare
SPARE_CHECK_FLAGS := CHECKS=$(SPARE_CHECKS) TOP_BUILD=$(TOP_SPARE) TILE_BUILD=$(TILE_SPARE) CHECK_SOURCE=$(ECO_SOURCE)

flat-timing-spare check-slvt-spare scan-shift-spare reset-x-spare: %-spare:
	$(MAKE) --no-print-directory $* $(SPARE_CHECK_FLAGS)

flat-timing-spare: private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

check-floorplan-spare:
	$(call check_floorplan,atb_tile,$(TILE_SPARE)/route.def,)
	$(call check_floorplan,atb_top,$(TOP_SPARE)/route.def,$(TOP_SPARE_MACRO_LEFS))

check-reservation-spare:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(TOP_SPARE)/route.def \
	  RESERVATION_GDS=$(TOP_SPARE)/atb_top.gds RESERVATION_LEF=$(TOP_SPARE)/atb_top.lef

# spare_check LEVEL, BUILD FOLDER, PORT REFERENCE, CHECK FOLDER if not $(SPARE_CHECKS), USED SPARES: the spare cells
# of one routed level, and its spare map
define spare_check
	@mkdir -p $(or $(4),$(SPARE_CHECKS))
	@status=0; \
	PORT_REFERENCE='$(3)' USED_SPARES='$(5)' LEVEL=$(1) DEF=$(2)/route.def SPEF=$(2)/route.spef \
	  SPARE_MAP=$(or $(4),$(SPARE_CHECKS))/spare_map_$(1).txt \
	  TILE_BUILD=$(TILE_SPARE) $(PNR) -threads $(THREADS) -no_splash -exit scripts/check_spares.tcl \
	  > $(or $(4),$(SPARE_CHECKS))/check_spares_$(1).log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|unit|used|SPARE CHECK)|^\[ERROR|^Error' $(or $(4),$(SPARE_CHECKS))/check_spares_$(1).log; \
	exit $$status
endef

# The spares of both levels, and every tile spare in the top's merged GDS
check-spares: check-spares-tile check-spares-top
	$(PYTHON) scripts/spare_gds.py $(TOP_SPARE)/atb_top.gds $(TOP_SPARE)/route.def $(TILE_SPARE)/route.def atb_top \
	  atb_tile $(SPARE_CHECKS)/spare_gds.rpt

check-spares-tile:
	$(call spare_check,atb_tile,$(TILE_SPARE),$(TILE_SPARE_REFERENCE))

check-spares-top:
	$(call spare_check,atb_top,$(TOP_SPARE),$(TOP_SPARE_REFERENCE))

signoff-tile-spare: tile-spare
	$(SIGNOFF) run signoff/atb_tile_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The spare top is signed off after its tile, whose run the levels check reads.
signoff-top-spare: top-spare
	$(SIGNOFF) run signoff/atb_top_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# RELEASE 1.4: METAL-ONLY FIX
# Release 1.3's top with the status word's beat_dropped bit and revision field, made on its spares in the metal and
# via layers alone. The change is a pair of patches in eco/metal/, applied after release 1.1's to a copy of its own.
METAL := build/atb_top_metal
METAL_SOURCE := build/metal_source
METAL_PATCHES := $(ECO_PATCHES) eco/metal/beat_dropped.patch eco/metal/beat_dropped_bench.patch
METAL_TOP_RTL := $(addprefix $(METAL_SOURCE)/,$(TOP_RTL))

$(METAL_SOURCE)/source.stamp: always
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(METAL_PATCHES)

$(METAL_SOURCE)/patched: $(METAL_SOURCE)/source.stamp
	rm -rf $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb
	cp -r rtl tb $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# Release 1.1's patched copy, from which releases 1.1 to 1.3 and the grade are built, must stay as it was released:
# its files' digests are listed in eco/cut_pass.sha256.
check-eco-source: $(ECO_SOURCE)/patched
	@cd $(ECO_SOURCE) && sha256sum --quiet -c $(CURDIR)/eco/cut_pass.sha256 && \
	  test "$$(find rtl tb -type f | sort)" = "$$(awk '{print $$2}' $(CURDIR)/eco/cut_pass.sha256 | sort)" || \
	  { echo "ECO SOURCE FAIL: release 1.1's patched copy differs from its release"; exit 1; }
	@echo "ECO SOURCE PASS: release 1.1's patched copy is the released one"

# The patched RTL, synthesized as release 1.1's was, over the spare tile's views: the reference of the equivalence
# check and the netlist from which the fix's gates are taken.
$(METAL)/synth.stamp: $(METAL_SOURCE)/patched $(TILE_SPARE_VIEWS) always
	@scripts/stamp.sh $@ $(METAL_TOP_RTL) constraints/atb_top.sdc $(SYNTH_INPUTS) $(TILE_SPARE)/atb_tile_ss.lib \
	  $(TILE_SPARE)/atb_tile.lef margin=$(ECO_SYNTH_MARGIN)

$(METAL)/synth.v: $(METAL)/synth.stamp
	$(call synthesize,atb_top,$(METAL_TOP_RTL),$(TILE_SPARE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_SPARE_MACRO_LEFS),$(ECO_SYNTH_MARGIN),$(METAL))

# The change itself, on release 1.3's routed top: the rewiring (flow/metal_eco.tcl with flow/atb_top/metal_eco.tcl),
# a routing session for the changed nets alone (flow/metal_route.tcl), their wiring spliced into the edited DEF,
# which must hold exactly release 1.3's cells (flow/splice_def.py), and the same wiring rebuilt in the edited
# database, whose DEF must equal the spliced one, and extracted (flow/metal_finish.tcl).
$(METAL)/metal_edit.stamp: $(TOP_SPARE)/route.odb always
	@scripts/stamp.sh $@ $(TOP_SPARE)/route.odb $(PNR_INPUTS) flow/metal_eco.tcl flow/atb_top/metal_eco.tcl \
	  flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(METAL)/metal_edit.def: $(METAL)/metal_edit.stamp
	METAL_START=$(TOP_SPARE) $(call place_and_route,atb_top,metal_eco,$(METAL))

$(METAL)/metal_routed.def: $(METAL)/metal_edit.def flow/metal_route.tcl
	$(call place_and_route,atb_top,metal_route,$(METAL))

$(METAL)/route.stamp: $(METAL)/metal_routed.def always
	@scripts/stamp.sh $@ $(METAL)/metal_routed.def $(METAL)/metal_wires.txt $(METAL)/metal_edit.def \
	  $(TOP_SPARE)/route.def flow/splice_def.py flow/metal_finish.tcl flow/report.tcl flow/image.tcl

$(METAL)/route.odb: $(METAL)/route.stamp
	$(PYTHON) flow/splice_def.py $(TOP_SPARE)/route.def $(METAL)/metal_edit.def $(METAL)/metal_routed.def \
	  $(METAL)/metal_nets.txt $(METAL)/metal.def
	$(call place_and_route,atb_top,metal_finish,$(METAL))
	$(call report,atb_top,route,$(METAL))
	$(call draw,atb_top,route,$(TOP_SPARE_MACRO_LEFS),$(METAL))

$(METAL)/gds.stamp: $(METAL)/route.odb $(TILE_SPARE)/atb_tile.gds always
	@scripts/stamp.sh $@ $(METAL)/route.def $(TILE_SPARE)/atb_tile.gds $(TOP_SPARE_MACRO_LEFS) flow/gds.py $(GDS_INPUTS)

$(METAL)/atb_top.gds: $(METAL)/gds.stamp
	$(call stream,atb_top,$(TOP_SPARE_MACRO_LEFS),$(TILE_SPARE)/atb_tile.gds,$(SRAM_LEFS),$(METAL))

$(METAL)/views.stamp: $(METAL)/route.odb always
	@scripts/stamp.sh $@ $(METAL)/route.odb $(METAL)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) \
	  flow/views.tcl flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(METAL)/atb_top_full.lef $(METAL)/atb_top_ss.lib $(METAL)/atb_top_tt.lib $(METAL)/atb_top_ff.lib &: \
  $(METAL)/views.stamp
	$(call views,atb_top,$(METAL))
	mv $(METAL)/atb_top.lef $(METAL)/atb_top_full.lef

# The abstract of the metal top must be the released one. Read back from DEF, the layout lists its supply pins
# first, so the pins are compared in any order, and the released file is kept.
$(METAL)/atb_top.lef: $(METAL)/atb_top_full.lef $(METAL)/route.odb $(TOP)/atb_top.lef flow/abstract.py \
  scripts/same_abstract.py
	$(PYTHON) flow/abstract.py $(METAL)/atb_top_full.lef $(METAL)/route.def $(TECH_LEF) $(METAL)/atb_top_abstract.lef
	$(PYTHON) scripts/same_abstract.py $(METAL)/atb_top_abstract.lef $(TOP)/atb_top.lef
	cp $(TOP)/atb_top.lef $@

METAL_STAGES := $(addprefix $(METAL)/,metal_edit.def metal_routed.def route.odb atb_top_full.lef atb_top_ss.lib \
  atb_top_tt.lib atb_top_ff.lib)
$(METAL_STAGES): private export TILE_BUILD := $(TILE_SPARE)
$(METAL_STAGES): private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

# The change's region, its nets highlighted
$(METAL)/metal_change.png: $(METAL)/route.odb flow/metal_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_BUILD=$(METAL) IMAGE_LEFS="$(TOP_SPARE_MACRO_LEFS)" $(OPENROAD) -gui -no_splash \
	  -exit flow/metal_image.tcl > $(METAL)/metal_image.log 2>&1 || { tail -5 $(METAL)/metal_image.log; exit 1; }

top-metal: $(METAL)/synth.v $(METAL)/atb_top.gds $(METAL)/atb_top.lef $(METAL)/metal_change.png

# The masks: each GDS layer of the merged top, against release 1.3's
$(METAL)/mask_list.txt: $(METAL)/atb_top.gds $(TOP_SPARE)/atb_top.gds scripts/mask_list.py
	$(PYTHON) scripts/mask_list.py $(TOP_SPARE)/atb_top.gds $(METAL)/atb_top.gds atb_top $@

mask-list: $(METAL)/mask_list.txt

# The project's checks on the metal top's whole block, as for release 1.3, with release 1.4's source
METAL_CHECKS := build/checks_metal
METAL_CHECK_FLAGS := CHECKS=$(METAL_CHECKS) TOP_BUILD=$(METAL) TILE_BUILD=$(TILE_SPARE) CHECK_SOURCE=$(METAL_SOURCE)

flat-timing-metal check-slvt-metal scan-shift-metal reset-x-metal: %-metal: $(METAL_SOURCE)/patched
	$(MAKE) --no-print-directory $* $(METAL_CHECK_FLAGS)

flat-timing-metal: private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

check-floorplan-metal:
	$(call check_floorplan,atb_top,$(METAL)/route.def,$(TOP_SPARE_MACRO_LEFS))

check-reservation-metal:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(METAL)/route.def \
	  RESERVATION_GDS=$(METAL)/atb_top.gds RESERVATION_LEF=$(METAL)/atb_top.lef

# The spares of the metal top, the used ones listed, with its map
METAL_USED_SPARES := spare_stream2_nand20 spare_stream2_nor20 spare_status2_flop0 spare_status2_nor20 \
  spare_status2_nor21 spare_status2_aoi22 spare_status2_inv0 spare_status1_flop0 spare_status1_oai22 spare_drain2_inv1 \
  spare_fabric1_inv1 spare_fabric1_oai22 spare_fabric2_inv0 spare_fabric2_nand20

check-spares-metal:
	$(call spare_check,atb_top,$(METAL),$(TOP_SPARE_REFERENCE),$(METAL_CHECKS),$(METAL_USED_SPARES))

signoff-top-metal: top-metal
	$(SIGNOFF) run signoff/atb_top_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# RELEASE 1.5: POWER AND AREA RECOVERY OF THE TOP
# Release 1.4's function in a new layout of the top, over release 1.3's spare tile. Its RTL and testbench are
# release 1.4's patched copy, with release 1.5's own patches (eco/lp/, none so far) on a copy of their own. Its
# stages run from an overlay of the repository (LP_ROOT) in which flow/atb_top is release 1.5's own folder
# (LP_FLOW) and each stage script of LP_FLOW/stages stands in the place of the flow's, so that the files that
# releases 1.0 to 1.4 and the grade read stay as released (check-released-inputs).
LP_FLOW := flow/atb_top_lp
LP_ROOT := build/lp_root
# LP_TRY=flow/atb_top_lp/tries/NAME.tcl builds a trial of other settings in folders of their own.
LP_TRY ?=
LP_SUFFIX := $(if $(LP_TRY),_$(basename $(notdir $(LP_TRY))))
LP_BASE := build/atb_top_lp_base$(LP_SUFFIX)
LP := build/atb_top_lp$(LP_SUFFIX)
LP_SOURCE := build/lp_source
LP_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_TOP_RTL := $(addprefix $(LP_SOURCE)/,$(TOP_RTL))
LP_HOOKS := tools/lp_hooks.tcl
LP_STAGE_SCRIPTS := $(sort $(wildcard $(LP_FLOW)/stages/*.tcl))
# The inputs of every stage of release 1.5: the flow's library and hooks, its own settings and stage scripts
LP_INPUTS := tools/tools.mk flow/lib.tcl tools/pnr_hooks.tcl $(LP_HOOKS) $(LP_FLOW)/setup.tcl $(LP_STAGE_SCRIPTS) \
  constraints/atb_top.sdc $(TILE_SPARE_VIEWS) $(LP_TRY)

$(LP_SOURCE)/source.stamp: always
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(LP_PATCHES)

$(LP_SOURCE)/patched: $(LP_SOURCE)/source.stamp
	rm -rf $(LP_SOURCE)/rtl $(LP_SOURCE)/tb
	cp -r rtl tb $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# The overlay holds links only, and is made anew when the flow's or release 1.5's scripts come or go.
$(LP_ROOT)/links.stamp: always
	@scripts/stamp.sh $@ $(foreach file,$(wildcard flow/*.tcl flow/*.py) $(LP_STAGE_SCRIPTS),link=$(file))

$(LP_ROOT)/made: $(LP_ROOT)/links.stamp
	find $(LP_ROOT) -mindepth 1 -maxdepth 2 -type l -delete
	rm -rf $(LP_ROOT)/flow
	mkdir -p $(LP_ROOT)/flow
	for entry in build constraints designs eco models rtl scripts signoff tb tools; do \
	  ln -s $(CURDIR)/$$entry $(LP_ROOT)/$$entry; done
	for file in $(wildcard flow/*.tcl flow/*.py); do ln -s $(CURDIR)/$$file $(LP_ROOT)/$$file; done
	for file in $(LP_STAGE_SCRIPTS); do ln -sfn $(CURDIR)/$$file $(LP_ROOT)/flow/$$(basename $$file); done
	ln -s $(CURDIR)/flow/atb_tile $(LP_ROOT)/flow/atb_tile
	ln -s $(CURDIR)/$(LP_FLOW) $(LP_ROOT)/flow/atb_top
	touch $@

# lp_stage STAGE, BUILD FOLDER; lp_report STAGE, BUILD FOLDER; lp_draw STAGE, BUILD FOLDER: a stage of release 1.5
# in the overlay
lp_stage = cd $(LP_ROOT) && $(call place_and_route,atb_top,$(1),$(2))
lp_report = cd $(LP_ROOT) && $(call report,atb_top,$(1),$(2))
lp_draw = cd $(LP_ROOT) && $(call draw,atb_top,$(1),$(TOP_SPARE_MACRO_LEFS),$(2))
# lp_views BUILD FOLDER: the timing views, one session for each corner
define lp_views
	$(foreach corner,SS TT FF,cd $(LP_ROOT) && CORNER=$(corner) $(call place_and_route,atb_top,views,$(1))
	)
endef

$(LP_BASE)/synth.stamp: $(LP_SOURCE)/patched $(TILE_SPARE_VIEWS) always
	@scripts/stamp.sh $@ $(LP_TOP_RTL) constraints/atb_top.sdc $(SYNTH_INPUTS) $(TILE_SPARE)/atb_tile_ss.lib \
	  $(TILE_SPARE)/atb_tile.lef margin=0

$(LP_BASE)/synth.v: $(LP_BASE)/synth.stamp
	$(call synthesize,atb_top,$(LP_TOP_RTL),$(TILE_SPARE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_SPARE_MACRO_LEFS),0,$(LP_BASE))

$(LP_BASE)/floorplan.stamp: $(LP_BASE)/synth.v $(LP_ROOT)/made always
	@scripts/stamp.sh $@ $(LP_BASE)/synth.v $(LP_INPUTS) flow/floorplan.tcl $(LP_FLOW)/floorplan.tcl

$(LP_BASE)/floorplan.odb: $(LP_BASE)/floorplan.stamp
	$(call lp_stage,floorplan,$(LP_BASE))

$(LP_BASE)/place.stamp: $(LP_BASE)/floorplan.odb always
	@scripts/stamp.sh $@ $(LP_BASE)/floorplan.odb $(LP_INPUTS) flow/image.tcl

$(LP_BASE)/place.odb: $(LP_BASE)/place.stamp
	$(call lp_stage,place,$(LP_BASE))
	$(call lp_report,place,$(LP_BASE))
	$(call lp_draw,place,$(LP_BASE))

$(LP_BASE)/cts.stamp: $(LP_BASE)/place.odb always
	@scripts/stamp.sh $@ $(LP_BASE)/place.odb $(LP_INPUTS) $(LP_FLOW)/clock.tcl

$(LP_BASE)/cts.odb: $(LP_BASE)/cts.stamp
	$(call lp_stage,cts,$(LP_BASE))
	$(call lp_report,cts,$(LP_BASE))

$(LP_BASE)/grt.stamp: $(LP_BASE)/cts.odb always
	@scripts/stamp.sh $@ $(LP_BASE)/cts.odb $(LP_INPUTS)

$(LP_BASE)/grt.odb: $(LP_BASE)/grt.stamp
	$(call lp_stage,grt,$(LP_BASE))
	$(call lp_report,grt,$(LP_BASE))

$(LP_BASE)/route.stamp: $(LP_BASE)/grt.odb always
	@scripts/stamp.sh $@ $(LP_BASE)/grt.odb $(LP_INPUTS) flow/route.tcl flow/image.tcl

$(LP_BASE)/route.odb: $(LP_BASE)/route.stamp
	$(call lp_stage,route,$(LP_BASE))
	$(call lp_report,route,$(LP_BASE))
	$(call lp_draw,route,$(LP_BASE))

LP_BASE_STAGES := $(addprefix $(LP_BASE)/,floorplan.odb place.odb cts.odb grt.odb route.odb)
$(LP_BASE_STAGES): private PNR_HOOKS := $(LP_HOOKS)
$(LP_BASE_STAGES): private export TILE_BUILD := $(CURDIR)/$(TILE_SPARE)
$(LP_BASE_STAGES): private export LP_TRY_FILE := $(if $(LP_TRY),$(CURDIR)/$(LP_TRY))

lp-synth: $(LP_BASE)/synth.v
lp-place: $(LP_BASE)/place.odb
lp-cts: $(LP_BASE)/cts.odb
lp-grt: $(LP_BASE)/grt.odb
lp-route: $(LP_BASE)/route.odb

# The port budgets' reference on the layout before the spares, which every later stage and the sign-off name
$(LP_BASE)/port_reference_register.txt: $(LP_BASE)/route.odb $(LP_FLOW)/stages/reference.tcl
	$(call lp_stage,reference,$(LP_BASE))

# The spares of release 1.3's plan, placed by the spare stage on the routed layout, their chain links repaired
$(LP)/spares.stamp: $(LP_BASE)/route.odb $(LP_BASE)/port_reference_register.txt always
	@scripts/stamp.sh $@ $(LP_BASE)/route.odb $(LP_BASE)/route.spef $(LP_BASE)/port_reference_register.txt $(LP_INPUTS) \
	  flow/spares.tcl $(LP_FLOW)/spares.tcl

$(LP)/spares.odb: $(LP)/spares.stamp
	$(call lp_stage,spares,$(LP))

$(LP)/route.stamp: $(LP)/spares.odb always
	@scripts/stamp.sh $@ $(LP)/spares.odb $(LP)/spares.spef $(LP_INPUTS) flow/spare_repair.tcl flow/image.tcl

$(LP)/route.odb: $(LP)/route.stamp
	$(call lp_stage,spare_repair,$(LP))
	$(call lp_report,route,$(LP))
	$(call lp_draw,route,$(LP))

$(LP)/gds.stamp: $(LP)/route.odb $(TILE_SPARE)/atb_tile.gds always
	@scripts/stamp.sh $@ $(LP)/route.def $(TILE_SPARE)/atb_tile.gds $(TOP_SPARE_MACRO_LEFS) flow/gds.py $(GDS_INPUTS)

$(LP)/atb_top.gds: $(LP)/gds.stamp
	$(call stream,atb_top,$(TOP_SPARE_MACRO_LEFS),$(TILE_SPARE)/atb_tile.gds,$(SRAM_LEFS),$(LP))

$(LP)/views.stamp: $(LP)/route.odb always
	@scripts/stamp.sh $@ $(LP)/route.odb $(LP)/route.spef $(LP_INPUTS) flow/views.tcl

$(LP)/atb_top_full.lef $(LP)/atb_top_ss.lib $(LP)/atb_top_tt.lib $(LP)/atb_top_ff.lib &: $(LP)/views.stamp
	$(call lp_views,$(LP))
	mv $(LP)/atb_top.lef $(LP)/atb_top_full.lef

# The abstract of release 1.5 must be release 1.0's: its pins are compared in any order, and the released file is
# kept.
$(LP)/atb_top.lef: $(LP)/atb_top_full.lef $(LP)/route.odb $(TOP)/atb_top.lef flow/abstract.py scripts/same_abstract.py
	$(PYTHON) flow/abstract.py $(LP)/atb_top_full.lef $(LP)/route.def $(TECH_LEF) $(LP)/atb_top_abstract.lef
	$(PYTHON) scripts/same_abstract.py $(LP)/atb_top_abstract.lef $(TOP)/atb_top.lef
	cp $(TOP)/atb_top.lef $@

LP_STAGES := $(addprefix $(LP)/,spares.odb route.odb atb_top_full.lef atb_top_ss.lib atb_top_tt.lib atb_top_ff.lib) \
  $(LP_BASE)/port_reference_register.txt
$(LP_STAGES): private PNR_HOOKS := $(LP_HOOKS)
$(LP_STAGES): private export TILE_BUILD := $(CURDIR)/$(TILE_SPARE)
$(LP_STAGES): private export LP_BASE_DIR := $(LP_BASE)
$(LP_STAGES): private export LP_TRY_FILE := $(if $(LP_TRY),$(CURDIR)/$(LP_TRY))
$(filter-out $(LP_BASE)/%,$(LP_STAGES)): private export PORT_REFERENCE = $(shell cat $(LP_BASE)/port_reference_register.txt)

# The sign-off configuration names the same reference register.
check-lp-reference: $(LP_BASE)/port_reference_register.txt
	@grep -qF 'PORT_REFERENCE = "$(shell cat $(LP_BASE)/port_reference_register.txt)"' signoff/atb_top_lp.toml \
	  || { echo "LP REFERENCE FAIL: signoff/atb_top_lp.toml does not name $$(cat $<)"; exit 1; }
	@echo "LP REFERENCE PASS: $$(cat $<)"

top-lp: $(LP)/atb_top.gds $(LP)/atb_top.lef

# The project's checks on release 1.5's whole block, as for release 1.4, with release 1.5's source
LP_CHECKS := build/checks_lp
LP_CHECK_FLAGS := CHECKS=$(LP_CHECKS) TOP_BUILD=$(LP) TILE_BUILD=$(TILE_SPARE) CHECK_SOURCE=$(LP_SOURCE)

flat-timing-lp check-slvt-lp scan-shift-lp reset-x-lp: %-lp: $(LP_SOURCE)/patched
	PORT_REFERENCE='$(shell cat $(LP_BASE)/port_reference_register.txt)' $(MAKE) --no-print-directory $* $(LP_CHECK_FLAGS)

check-floorplan-lp:
	$(call check_floorplan,atb_top,$(LP)/route.def,$(TOP_SPARE_MACRO_LEFS))

check-reservation-lp:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(LP)/route.def \
	  RESERVATION_GDS=$(LP)/atb_top.gds RESERVATION_LEF=$(LP)/atb_top.lef

check-spares-lp:
	$(call spare_check,atb_top,$(LP),$(shell cat $(LP_BASE)/port_reference_register.txt),$(LP_CHECKS))

signoff-top-lp: top-lp check-lp-reference
	$(SIGNOFF) run signoff/atb_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

function-lp: $(LP_SOURCE)/patched
	$(SIGNOFF) run signoff/atb_top_lp.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top_lp

# The top's repeaters by net group and origin, and its power by instance group, at a saved stage of a layout
# (reports, not checks): make lp-repeaters LP_STAGE=grt
LP_STAGE ?= grt
lp-repeaters:
	@DATABASE=$(LP_BASE)/$(LP_STAGE).odb $(PNR) -threads $(THREADS) -no_splash -exit scripts/repeater_report.tcl \
	  > $(LP_BASE)/$(LP_STAGE)_repeaters.log 2>&1 || { tail -5 $(LP_BASE)/$(LP_STAGE)_repeaters.log; exit 1; }
	@grep '^REPEATERS' $(LP_BASE)/$(LP_STAGE)_repeaters.log

# RELEASE 1.6: RESET REPAIR IN METAL
# Release 1.4's top with two repairs of its reset: the top's own reset lasts at least three cycles, so that the
# tiles' reset overlaps it, and the ports stay closed until every stage of the reset path is high; and a fabric data
# beat taken at the edge that samples reset writes nothing. The change is a pair of patches in eco/reset/, applied
# after release 1.4's to a copy of its own, and is made on release 1.4's spares in the metal and via layers alone.
RESET := build/atb_top_reset
RESET_SOURCE := build/reset_source
RESET_PATCHES := $(METAL_PATCHES) eco/reset/reset_repair.patch eco/reset/reset_repair_bench.patch
RESET_TOP_RTL := $(addprefix $(RESET_SOURCE)/,$(TOP_RTL))

$(RESET_SOURCE)/source.stamp: always
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(RESET_PATCHES)

$(RESET_SOURCE)/patched: $(RESET_SOURCE)/source.stamp
	rm -rf $(RESET_SOURCE)/rtl $(RESET_SOURCE)/tb
	cp -r rtl tb $(RESET_SOURCE)/
	for patch in $(RESET_PATCHES); do patch -d $(RESET_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# Release 1.6's testbench and RTL, and the mutants of its patch
function-reset: $(RESET_SOURCE)/patched
	$(SIGNOFF) run signoff/atb_top_reset.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top_reset

RESET_SIM_FLAGS := SIM_SOURCE=$(RESET_SOURCE)/ SIM_DESIGN=designs/atb_top_reset.json SIM_BUILD=build/sim_reset \
  PATCH_MUTANTS=eco/reset/mutants.json

reset-bench-sim reset-bench-verilator reset-patch-mutants: reset-%: $(RESET_SOURCE)/patched
	$(MAKE) --no-print-directory $* $(RESET_SIM_FLAGS)

# The patched RTL, synthesized as release 1.4's was, over the spare tile's views: the reference of the equivalence
# check and the netlist against which the change's gates are read.
$(RESET)/synth.stamp: $(RESET_SOURCE)/patched $(TILE_SPARE_VIEWS) always
	@scripts/stamp.sh $@ $(RESET_TOP_RTL) constraints/atb_top.sdc $(SYNTH_INPUTS) $(TILE_SPARE)/atb_tile_ss.lib \
	  $(TILE_SPARE)/atb_tile.lef margin=$(ECO_SYNTH_MARGIN)

$(RESET)/synth.v: $(RESET)/synth.stamp
	$(call synthesize,atb_top,$(RESET_TOP_RTL),$(TILE_SPARE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_SPARE_MACRO_LEFS),$(ECO_SYNTH_MARGIN),$(RESET))

# The rewiring runs the flow's metal change (flow/metal_eco.tcl) in an overlay of the repository (RESET_ROOT) in
# which the top's change file is release 1.6's own (RESET_FLOW), so that release 1.4's stays as released. The
# routing, splice and finish of the changed nets are release 1.4's stages, on release 1.4's routed top.
RESET_ROOT := build/reset_root
RESET_FLOW := flow/atb_top_reset
RESET_LINKED := $(wildcard flow/*.tcl flow/*.py flow/atb_top/*.tcl)

$(RESET_ROOT)/links.stamp: always
	@scripts/stamp.sh $@ $(foreach file,$(RESET_LINKED) $(RESET_FLOW)/metal_eco.tcl,link=$(file))

$(RESET_ROOT)/made: $(RESET_ROOT)/links.stamp
	rm -rf $(RESET_ROOT)/flow
	find $(RESET_ROOT) -mindepth 1 -maxdepth 1 -type l -delete
	mkdir -p $(RESET_ROOT)/flow/atb_top
	for entry in build constraints designs eco models rtl scripts signoff tb tools; do \
	  ln -s $(CURDIR)/$$entry $(RESET_ROOT)/$$entry; done
	for file in $(RESET_LINKED); do ln -s $(CURDIR)/$$file $(RESET_ROOT)/$$file; done
	ln -sfn $(CURDIR)/$(RESET_FLOW)/metal_eco.tcl $(RESET_ROOT)/flow/atb_top/metal_eco.tcl
	ln -s $(CURDIR)/flow/atb_tile $(RESET_ROOT)/flow/atb_tile
	touch $@

$(RESET)/metal_edit.stamp: $(METAL)/route.odb $(RESET_ROOT)/made always
	@scripts/stamp.sh $@ $(METAL)/route.odb $(PNR_INPUTS) flow/metal_eco.tcl $(RESET_FLOW)/metal_eco.tcl \
	  flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(RESET)/metal_edit.def: $(RESET)/metal_edit.stamp
	cd $(RESET_ROOT) && METAL_START=$(METAL) $(call place_and_route,atb_top,metal_eco,$(RESET))

$(RESET)/metal_routed.def: $(RESET)/metal_edit.def flow/metal_route.tcl
	$(call place_and_route,atb_top,metal_route,$(RESET))

$(RESET)/route.stamp: $(RESET)/metal_routed.def always
	@scripts/stamp.sh $@ $(RESET)/metal_routed.def $(RESET)/metal_wires.txt $(RESET)/metal_edit.def \
	  $(METAL)/route.def flow/splice_def.py flow/metal_finish.tcl flow/report.tcl flow/image.tcl

$(RESET)/route.odb: $(RESET)/route.stamp
	$(PYTHON) flow/splice_def.py $(METAL)/route.def $(RESET)/metal_edit.def $(RESET)/metal_routed.def \
	  $(RESET)/metal_nets.txt $(RESET)/metal.def
	$(call place_and_route,atb_top,metal_finish,$(RESET))
	$(call report,atb_top,route,$(RESET))
	$(call draw,atb_top,route,$(TOP_SPARE_MACRO_LEFS),$(RESET))

$(RESET)/gds.stamp: $(RESET)/route.odb $(TILE_SPARE)/atb_tile.gds always
	@scripts/stamp.sh $@ $(RESET)/route.def $(TILE_SPARE)/atb_tile.gds $(TOP_SPARE_MACRO_LEFS) flow/gds.py $(GDS_INPUTS)

$(RESET)/atb_top.gds: $(RESET)/gds.stamp
	$(call stream,atb_top,$(TOP_SPARE_MACRO_LEFS),$(TILE_SPARE)/atb_tile.gds,$(SRAM_LEFS),$(RESET))

$(RESET)/views.stamp: $(RESET)/route.odb always
	@scripts/stamp.sh $@ $(RESET)/route.odb $(RESET)/route.spef constraints/atb_top.sdc $(PNR_INPUTS) \
	  flow/views.tcl flow/atb_top/setup.tcl $(TILE_SPARE_VIEWS)

$(RESET)/atb_top_full.lef $(RESET)/atb_top_ss.lib $(RESET)/atb_top_tt.lib $(RESET)/atb_top_ff.lib &: \
  $(RESET)/views.stamp
	$(call views,atb_top,$(RESET))
	mv $(RESET)/atb_top.lef $(RESET)/atb_top_full.lef

# The abstract of release 1.6 must be release 1.0's, as for release 1.4.
$(RESET)/atb_top.lef: $(RESET)/atb_top_full.lef $(RESET)/route.odb $(TOP)/atb_top.lef flow/abstract.py \
  scripts/same_abstract.py
	$(PYTHON) flow/abstract.py $(RESET)/atb_top_full.lef $(RESET)/route.def $(TECH_LEF) $(RESET)/atb_top_abstract.lef
	$(PYTHON) scripts/same_abstract.py $(RESET)/atb_top_abstract.lef $(TOP)/atb_top.lef
	cp $(TOP)/atb_top.lef $@

RESET_STAGES := $(addprefix $(RESET)/,metal_edit.def metal_routed.def route.odb atb_top_full.lef atb_top_ss.lib \
  atb_top_tt.lib atb_top_ff.lib)
$(RESET_STAGES): private export TILE_BUILD := $(TILE_SPARE)
$(RESET_STAGES): private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

# The change's region, its nets highlighted
$(RESET)/metal_change.png: $(RESET)/route.odb flow/metal_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_BUILD=$(RESET) IMAGE_LEFS="$(TOP_SPARE_MACRO_LEFS)" $(OPENROAD) -gui -no_splash \
	  -exit flow/metal_image.tcl > $(RESET)/metal_image.log 2>&1 || { tail -5 $(RESET)/metal_image.log; exit 1; }

top-reset: $(RESET)/synth.v $(RESET)/atb_top.gds $(RESET)/atb_top.lef $(RESET)/metal_change.png

# The masks: each GDS layer of the merged top, against release 1.4's
$(RESET)/mask_list.txt: $(RESET)/atb_top.gds $(METAL)/atb_top.gds scripts/mask_list.py
	$(PYTHON) scripts/mask_list.py $(METAL)/atb_top.gds $(RESET)/atb_top.gds atb_top $@

mask-list-reset: $(RESET)/mask_list.txt

# The project's checks on release 1.6's whole block, as for release 1.4, with release 1.6's source
RESET_CHECKS := build/checks_reset
RESET_CHECK_FLAGS := CHECKS=$(RESET_CHECKS) TOP_BUILD=$(RESET) TILE_BUILD=$(TILE_SPARE) CHECK_SOURCE=$(RESET_SOURCE)

flat-timing-reset check-slvt-reset scan-shift-reset reset-x-reset: %-reset: $(RESET_SOURCE)/patched
	$(MAKE) --no-print-directory $* $(RESET_CHECK_FLAGS)

flat-timing-reset: private export PORT_REFERENCE := $(TOP_SPARE_REFERENCE)

check-floorplan-reset:
	$(call check_floorplan,atb_top,$(RESET)/route.def,$(TOP_SPARE_MACRO_LEFS))

check-reservation-reset:
	$(MAKE) --no-print-directory check-reservation RESERVATION_DEF=$(RESET)/route.def \
	  RESERVATION_GDS=$(RESET)/atb_top.gds RESERVATION_LEF=$(RESET)/atb_top.lef

# The spares of release 1.6: release 1.4's used ones and the change's
RESET_USED_SPARES := $(METAL_USED_SPARES) spare_reset_nand20 spare_reset_nand21 spare_reset_nor20 spare_reset_inv0 \
  spare_reset_inv1 spare_reset_aoi22 spare_fabric1_nor20 spare_fabric1_inv0 spare_fabric1_nor21 spare_fabric1_nand20 \
  spare_drain3_nand20 spare_drain3_inv0

check-spares-reset:
	$(call spare_check,atb_top,$(RESET),$(TOP_SPARE_REFERENCE),$(RESET_CHECKS),$(RESET_USED_SPARES))

signoff-top-reset: top-reset
	$(SIGNOFF) run signoff/atb_top_reset.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# THE RELEASED FILES
# Releases 1.0 to 1.4, 1.6 and the grade must build from exactly the files they were released from, and rebuild the
# same routed DEF and merged GDS. released/inputs.sha256 lists the repository's files that their stages read
# (their stamps' inputs, with the scripts that make runs beside them and their sign-off configurations), and
# released/layouts.sha256 the layouts of their release run. Both lists are generated (the -list targets), once
# for a release, and checked by make signoff.
RELEASED_BUILDS := $(TILE) $(TOP) $(ECO) $(TILE_900) $(TOP_900) $(TILE_SPARE) $(TOP_SPARE) $(METAL) $(RESET)
RELEASED_SOURCES := $(ECO_SOURCE) $(GRADE_SOURCE) $(METAL_SOURCE) $(RESET_SOURCE)
RELEASED_ALSO := flow/abstract.py flow/metal_route.tcl scripts/same_abstract.py scripts/stamp.sh scripts/mode_sdc.py \
  scripts/scan_chains.tcl scripts/spare_gds.py scripts/gds_contents.py \
  scripts/mask_list.py eco/cut_pass.sha256 signoff/atb_tile.toml signoff/atb_top.toml signoff/atb_top_eco.toml \
  signoff/atb_tile_900.toml signoff/atb_top_900.toml signoff/atb_tile_spare.toml signoff/atb_top_spare.toml \
  signoff/atb_top_metal.toml signoff/atb_tile.limits.toml signoff/atb_top.limits.toml signoff/atb_tile_900.limits.toml \
  signoff/atb_top_900.limits.toml $(wildcard models/*.sv) designs/atb_tile.json designs/atb_top.json \
  designs/atb_top_eco.json designs/atb_tile_900.json designs/atb_top_900.json designs/atb_tile_spare.json \
  designs/atb_top_spare.json designs/atb_top_metal.json signoff/atb_top_reset.toml designs/atb_top_reset.json \
  $(addprefix signoff/faults/,bank_refused_late.patch \
  drain_one_beat_early.patch eco_source_changed.py lane_wrong_operand.patch mask_base_layer.py reserved_track.py \
  spare_gated_clock.py spare_untied.py)
RELEASED_LAYOUTS := $(foreach build,$(TILE) $(TILE_900) $(TILE_SPARE),$(build)/route.def $(build)/atb_tile.gds) \
  $(foreach build,$(TOP) $(ECO) $(TOP_900) $(TOP_SPARE) $(METAL) $(RESET),$(build)/route.def $(build)/atb_top.gds)

released-inputs-list:
	$(PYTHON) scripts/released_digests.py inputs released/inputs.sha256 \
	  $(wildcard $(addsuffix /*.stamp,$(RELEASED_BUILDS) $(RELEASED_SOURCES))) --also $(RELEASED_ALSO)

released-layouts-list:
	$(PYTHON) scripts/released_digests.py layouts released/layouts.sha256 $(RELEASED_LAYOUTS)

check-released-inputs:
	@$(PYTHON) scripts/released_digests.py check released/inputs.sha256

# It reads the layouts as they stand and builds nothing.
check-released-layouts:
	@$(PYTHON) scripts/released_digests.py check released/layouts.sha256

# HAND-OFF
HANDOFF := build/handoff

# handoff_level LEVEL, BUILD FOLDER, HAND-OFF FOLDER, PERIOD IN PS: the views of one level, with an SDC for each mode
define handoff_level
	mkdir -p $(HANDOFF)/$(3)
	cp $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1)_ss.lib $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib $(HANDOFF)/$(3)
	cp $(2)/route.v $(HANDOFF)/$(3)/$(1).v
	cp $(2)/route.spef $(HANDOFF)/$(3)/$(1).spef
	$(PYTHON) scripts/mode_sdc.py constraints/$(1).sdc func $(2)/port_reference.txt $(HANDOFF)/$(3)/$(1)_func.sdc $(4)
	$(PYTHON) scripts/mode_sdc.py constraints/$(1).sdc shift $(2)/port_reference.txt $(HANDOFF)/$(3)/$(1)_shift.sdc $(4)
endef

# scan_chain_list LEVEL: the chains traced in the routed layout, added to the list
define scan_chain_list
	LEVEL=$(1) DEF=build/$(1)/route.def OUT=$(HANDOFF)/scan_chains.txt TILE_CHAINS=$(HANDOFF)/scan_chains.txt \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/scan_chains.tcl > build/checks/handoff_scan_$(1).log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_$(1).log; exit 1; }
endef

# The loop report comes from make flat-timing, which reads the routed levels as they stand, so it must be newer
# than both.
handoff: tile top top-views eco eco-views check-slvt eco-check-slvt tile-900 top-900 check-slvt-900 tile-spare top-spare \
  check-slvt-spare top-metal check-slvt-metal mask-list top-lp check-slvt-lp top-reset check-slvt-reset mask-list-reset
	@for layout in $(TILE)/route.odb $(TOP)/route.odb; do \
	  [ build/checks/loop_report.rpt -nt $$layout ] || { echo "the loop report is older than $$layout: make flat-timing"; exit 1; }; \
	done
	@for layout in $(TILE)/route.odb $(ECO)/route.odb; do \
	  [ $(ECO_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "the changed top's loop report is older than $$layout: make eco-flat-timing"; exit 1; }; \
	done
	@for layout in $(TILE_900)/route.odb $(TOP_900)/route.odb; do \
	  [ $(GRADE_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "the grade's loop report is older than $$layout: make flat-timing-900"; exit 1; }; \
	done
	@for layout in $(TILE_SPARE)/route.odb $(TOP_SPARE)/route.odb; do \
	  [ $(SPARE_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "the spare release's loop report is older than $$layout: make flat-timing-spare"; exit 1; }; \
	  [ $(SPARE_CHECKS)/spare_map_atb_top.txt -nt $$layout ] && [ $(SPARE_CHECKS)/spare_map_atb_tile.txt -nt $$layout ] \
	    || { echo "the spare maps are older than $$layout: make check-spares"; exit 1; }; \
	done
	@for layout in $(TILE_SPARE)/route.odb $(METAL)/route.odb; do \
	  [ $(METAL_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "the metal top's loop report is older than $$layout: make flat-timing-metal"; exit 1; }; \
	  [ $(METAL_CHECKS)/spare_map_atb_top.txt -nt $$layout ] \
	    || { echo "the metal top's spare map is older than $$layout: make check-spares-metal"; exit 1; }; \
	done
	@for layout in $(TILE_SPARE)/route.odb $(LP)/route.odb; do \
	  [ $(LP_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "release 1.5's loop report is older than $$layout: make flat-timing-lp"; exit 1; }; \
	  [ $(LP_CHECKS)/spare_map_atb_top.txt -nt $$layout ] \
	    || { echo "release 1.5's spare map is older than $$layout: make check-spares-lp"; exit 1; }; \
	done
	@for layout in $(TILE_SPARE)/route.odb $(RESET)/route.odb; do \
	  [ $(RESET_CHECKS)/loop_report.rpt -nt $$layout ] \
	    || { echo "release 1.6's loop report is older than $$layout: make flat-timing-reset"; exit 1; }; \
	  [ $(RESET_CHECKS)/spare_map_atb_top.txt -nt $$layout ] \
	    || { echo "release 1.6's spare map is older than $$layout: make check-spares-reset"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(call handoff_level,atb_tile,$(TILE),atb_tile,1250)
	$(call handoff_level,atb_top,$(TOP),atb_top,1250)
	cp $(TILE)/pin_order.txt $(HANDOFF)/atb_tile_pin_order.txt
	cp build/checks/loop_report.rpt build/checks/slvt.rpt $(HANDOFF)
	$(call scan_chain_list,atb_tile)
	$(call scan_chain_list,atb_top)
	mkdir -p $(HANDOFF)/atb_top_eco
	cp $(ECO)/atb_top.gds $(ECO)/atb_top.lef $(ECO)/atb_top_ss.lib $(ECO)/atb_top_tt.lib $(ECO)/atb_top_ff.lib \
	  $(HANDOFF)/atb_top_eco
	cmp $(HANDOFF)/atb_top_eco/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(ECO)/route.v $(HANDOFF)/atb_top_eco/atb_top.v
	cp $(ECO)/route.spef $(HANDOFF)/atb_top_eco/atb_top.spef
	$(PYTHON) scripts/mode_sdc.py constraints/atb_top.sdc func $(ECO)/port_reference.txt \
	  $(HANDOFF)/atb_top_eco/atb_top_func.sdc 1250
	$(PYTHON) scripts/mode_sdc.py constraints/atb_top.sdc shift $(ECO)/port_reference.txt \
	  $(HANDOFF)/atb_top_eco/atb_top_shift.sdc 1250
	cp $(ECO_CHECKS)/loop_report.rpt $(ECO_CHECKS)/slvt.rpt $(HANDOFF)/atb_top_eco
	$(call handoff_level,atb_tile,$(TILE_900),atb_tile_900,$(GRADE_PERIOD_PS))
	$(call handoff_level,atb_top,$(TOP_900),atb_top_900,$(GRADE_PERIOD_PS))
	cmp $(HANDOFF)/atb_tile_900/atb_tile.lef $(HANDOFF)/atb_tile/atb_tile.lef
	cmp $(HANDOFF)/atb_top_900/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(GRADE_CHECKS)/loop_report.rpt $(GRADE_CHECKS)/slvt.rpt $(HANDOFF)/atb_top_900
	grep -v '^atb_top ' $(HANDOFF)/scan_chains.txt > $(HANDOFF)/atb_top_900/scan_chains.txt
	LEVEL=atb_top DEF=$(TOP_900)/route.def OUT=$(HANDOFF)/atb_top_900/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/scan_chains.tcl \
	  > build/checks/handoff_scan_atb_top_900.log 2>&1 || { tail -5 build/checks/handoff_scan_atb_top_900.log; exit 1; }
	$(call handoff_level,atb_tile,$(TILE_SPARE),atb_tile_spare,1250)
	$(call handoff_level,atb_top,$(TOP_SPARE),atb_top_spare,1250)
	cmp $(HANDOFF)/atb_tile_spare/atb_tile.lef $(HANDOFF)/atb_tile/atb_tile.lef
	cmp $(HANDOFF)/atb_top_spare/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(SPARE_CHECKS)/loop_report.rpt $(SPARE_CHECKS)/slvt.rpt $(HANDOFF)/atb_top_spare
	LEVEL=atb_tile DEF=$(TILE_SPARE)/route.def OUT=$(HANDOFF)/atb_top_spare/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/atb_top_spare/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/scan_chains.tcl > build/checks/handoff_scan_atb_tile_spare.log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_atb_tile_spare.log; exit 1; }
	LEVEL=atb_top DEF=$(TOP_SPARE)/route.def OUT=$(HANDOFF)/atb_top_spare/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/atb_top_spare/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/scan_chains.tcl > build/checks/handoff_scan_atb_top_spare.log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_atb_top_spare.log; exit 1; }
	cat $(SPARE_CHECKS)/spare_map_atb_tile.txt $(SPARE_CHECKS)/spare_map_atb_top.txt > $(HANDOFF)/atb_top_spare/spare_map.txt
	$(PYTHON) scripts/spare_gds.py $(TOP_SPARE)/atb_top.gds $(TOP_SPARE)/route.def $(TILE_SPARE)/route.def atb_top \
	  atb_tile $(HANDOFF)/atb_top_spare/spare_gds.rpt
	$(call handoff_level,atb_top,$(METAL),atb_top_metal,1250)
	cmp $(HANDOFF)/atb_top_metal/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(METAL_CHECKS)/loop_report.rpt $(METAL_CHECKS)/slvt.rpt $(METAL)/mask_list.txt $(HANDOFF)/atb_top_metal
	grep -v '^atb_top ' $(HANDOFF)/atb_top_spare/scan_chains.txt > $(HANDOFF)/atb_top_metal/scan_chains.txt
	LEVEL=atb_top DEF=$(METAL)/route.def OUT=$(HANDOFF)/atb_top_metal/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/atb_top_metal/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/scan_chains.tcl > build/checks/handoff_scan_atb_top_metal.log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_atb_top_metal.log; exit 1; }
	cat $(SPARE_CHECKS)/spare_map_atb_tile.txt $(METAL_CHECKS)/spare_map_atb_top.txt > $(HANDOFF)/atb_top_metal/spare_map.txt
	$(call handoff_level,atb_top,$(LP),atb_top_lp,1250)
	cmp $(HANDOFF)/atb_top_lp/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(LP_CHECKS)/loop_report.rpt $(LP_CHECKS)/slvt.rpt $(HANDOFF)/atb_top_lp
	grep -v '^atb_top ' $(HANDOFF)/atb_top_spare/scan_chains.txt > $(HANDOFF)/atb_top_lp/scan_chains.txt
	LEVEL=atb_top DEF=$(LP)/route.def OUT=$(HANDOFF)/atb_top_lp/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/atb_top_lp/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/scan_chains.tcl > build/checks/handoff_scan_atb_top_lp.log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_atb_top_lp.log; exit 1; }
	cat $(SPARE_CHECKS)/spare_map_atb_tile.txt $(LP_CHECKS)/spare_map_atb_top.txt > $(HANDOFF)/atb_top_lp/spare_map.txt
	$(call handoff_level,atb_top,$(RESET),atb_top_reset,1250)
	cmp $(HANDOFF)/atb_top_reset/atb_top.lef $(HANDOFF)/atb_top/atb_top.lef
	cp $(RESET_CHECKS)/loop_report.rpt $(RESET_CHECKS)/slvt.rpt $(RESET)/mask_list.txt $(HANDOFF)/atb_top_reset
	grep -v '^atb_top ' $(HANDOFF)/atb_top_spare/scan_chains.txt > $(HANDOFF)/atb_top_reset/scan_chains.txt
	LEVEL=atb_top DEF=$(RESET)/route.def OUT=$(HANDOFF)/atb_top_reset/scan_chains.txt \
	  TILE_CHAINS=$(HANDOFF)/atb_top_reset/scan_chains.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/scan_chains.tcl > build/checks/handoff_scan_atb_top_reset.log 2>&1 \
	  || { tail -5 build/checks/handoff_scan_atb_top_reset.log; exit 1; }
	cat $(SPARE_CHECKS)/spare_map_atb_tile.txt $(RESET_CHECKS)/spare_map_atb_top.txt > $(HANDOFF)/atb_top_reset/spare_map.txt
	$(PYTHON) scripts/gds_contents.py $(TOP)/atb_top.gds $(TOP)/route.def atb_top $(TILE)/atb_tile.gds atb_tile \
	  $(HANDOFF)/gds_contents.rpt $(SRAM_MACROS)
	cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | sed 's|^\./||' | while read -r file; do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1)"; \
	done > manifest.txt

check-floorplan: $(TILE)/route.odb $(TOP)/place.odb
	$(call check_floorplan,atb_tile,$(TILE)/route.def,)
	$(call check_floorplan,atb_top,$(TOP)/place.def,$(TOP_MACRO_LEFS))

RESERVATION_DEF := $(TOP)/route.def
RESERVATION_GDS := $(TOP)/atb_top.gds
RESERVATION_LEF := $(TOP)/atb_top.lef

# Like the checks of tools/checks.mk, it reads the routed top as it stands and builds nothing.
check-reservation:
	$(call check_reservation,$(RESERVATION_DEF),$(RESERVATION_GDS),$(RESERVATION_LEF))

tile-early: $(TILE)/place.odb
	$(call early_signoff,atb_tile,signoff/atb_tile.toml,$(TILE)/place.def)

top-early: $(TOP)/place.odb
	$(call early_signoff,atb_top,signoff/atb_top.toml,$(TOP)/place.def)

clean:
	rm -rf $(TILE) $(TOP)

always:
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
include tools/dropin.mk

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# The changed top's bench runs in Verilator under function-eco, and with the lane checks in the project's
# simulator under eco-bench-sim. eco-bench-verilator, which adds the lane checks in Verilator and takes five
# minutes to build, runs outside CI.
# make test runs two lanes side by side, each about half of the work: the function checks of the three changed
# tops, and the rest. The patched copies that both lanes read are made first.
TEST_CHANGED_TARGETS := function-eco function-metal function-reset
TEST_TARGETS := function-tile model-test function-top bench-sim bench-verilator refusal-test eco-bench-sim \
  eco-refusal-test grade-test metal-bench-sim metal-refusal-test metal-patch-mutants check-eco-source adder-proof \
  survivors tile-place tile-equiv tile-equiv-fault tile-early top-early check-floorplan check-released-inputs lp-test \
  reset-bench-sim reset-patch-mutants
# The hand-off set is collected before the sign-off runs, which compare its committed copies with it.
SIGNOFF_TARGETS := top-views eco eco-views tile-900 top-900 tile-spare top-spare top-metal mask-list top-lp top-reset \
  flat-timing \
  check-slvt eco-flat-timing eco-check-slvt flat-timing-900 check-slvt-900 flat-timing-spare check-slvt-spare \
  check-spares flat-timing-metal check-slvt-metal check-spares-metal flat-timing-lp check-slvt-lp check-spares-lp \
  check-lp-reference mask-list-reset flat-timing-reset check-slvt-reset check-spares-reset handoff signoff-runs \
  check-floorplan \
  check-reservation scan-shift reset-x eco-check-floorplan eco-check-reservation eco-scan-shift eco-reset-x \
  check-floorplan-900 check-reservation-900 scan-shift-900 reset-x-900 check-floorplan-spare check-reservation-spare \
  scan-shift-spare reset-x-spare check-floorplan-metal check-reservation-metal scan-shift-metal reset-x-metal \
  check-floorplan-lp check-reservation-lp scan-shift-lp reset-x-lp \
  check-floorplan-reset check-reservation-reset scan-shift-reset reset-x-reset \
  check-eco-source check-released-inputs check-released-layouts

test: $(ECO_SOURCE)/patched $(GRADE_SOURCE)/patched $(METAL_SOURCE)/patched $(LP_SOURCE)/patched $(RESET_SOURCE)/patched
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target test-changed test-rest || status=1; \
	exit $$status

test-changed:
	@scripts/run_checks.sh $(TEST_CHANGED_TARGETS)

test-rest:
	@scripts/run_checks.sh $(TEST_TARGETS)

# The aligned sum of the adder is never exactly 1, for every pair of inputs, so its normalizer never takes bit 0
# as the leading one.
adder-proof:
	mkdir -p build/checks
	$(YOSYS) -q -l build/checks/adder_proof.log scripts/adder_sum_proof.ys > /dev/null
	@grep -c "SAT proof finished - no model found: SUCCESS" build/checks/adder_proof.log | grep -qx 2 || \
	  { echo "ADDER PROOF FAIL"; exit 1; }
	@echo "ADDER PROOF PASS: the aligned sum is never 1 at either width"

function-tile:
	$(SIGNOFF) run signoff/atb_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_tile

function-top:
	$(SIGNOFF) run signoff/atb_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top

# The changed top's testbench and RTL, patched copies of the released ones
function-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/atb_top_eco.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top_eco

ECO_SIM_FLAGS := SIM_SOURCE=$(ECO_SOURCE)/ SIM_DESIGN=designs/atb_top_eco.json SIM_BUILD=build/sim_eco

# The grade's RTL is release 1.1's unless grade900/ holds a timing patch. Only then do its bench, refusal test and
# function checks run here; otherwise release 1.1's, which eco-bench-sim, eco-refusal-test and function-eco run,
# are the grade's.
GRADE_SIM_FLAGS := SIM_SOURCE=$(GRADE_SOURCE)/ SIM_DESIGN=designs/atb_top_900.json SIM_BUILD=build/sim_900

grade-test: $(GRADE_SOURCE)/patched $(ECO_SOURCE)/patched
	@if diff -r -q $(ECO_SOURCE)/rtl $(GRADE_SOURCE)/rtl > /dev/null; then \
	  echo "GRADE TEST: the grade's RTL equals release 1.1's, whose bench and checks run in eco-bench-sim," \
	    "eco-refusal-test and function-eco"; \
	else \
	  $(MAKE) --no-print-directory bench-sim refusal-test $(GRADE_SIM_FLAGS) && \
	  $(SIGNOFF) run signoff/atb_top_900.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top_900; \
	fi

eco-bench-sim eco-bench-verilator eco-refusal-test: eco-%: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory $* $(ECO_SIM_FLAGS)

# Release 1.4's testbench and RTL, patched copies of release 1.1's, and the mutants of its patch
function-metal: $(METAL_SOURCE)/patched
	$(SIGNOFF) run signoff/atb_top_metal.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/function/atb_top_metal

METAL_SIM_FLAGS := SIM_SOURCE=$(METAL_SOURCE)/ SIM_DESIGN=designs/atb_top_metal.json SIM_BUILD=build/sim_metal

metal-bench-sim metal-bench-verilator metal-refusal-test metal-patch-mutants: metal-%: $(METAL_SOURCE)/patched
	$(MAKE) --no-print-directory $* $(METAL_SIM_FLAGS)

# Release 1.5's RTL and testbench are release 1.4's unless eco/lp/ holds a patch. Only then do its function checks
# and its proof run here; otherwise release 1.4's, which function-metal, metal-bench-sim and metal-refusal-test
# run, are release 1.5's.
lp-test: $(LP_SOURCE)/patched $(METAL_SOURCE)/patched
	@if diff -r -q $(METAL_SOURCE)/rtl $(LP_SOURCE)/rtl > /dev/null && diff -r -q $(METAL_SOURCE)/tb $(LP_SOURCE)/tb > /dev/null; then \
	  echo "LP TEST: release 1.5's RTL and testbench equal release 1.4's, whose checks run in function-metal," \
	    "metal-bench-sim and metal-refusal-test"; \
	else \
	  echo "LP TEST FAIL: release 1.5 has an RTL patch, and its function checks and proof are not written yet"; exit 1; \
	fi

# SIGNOFF_FLAGS="--release --record" makes the run a release and renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tile: tile
	$(SIGNOFF) run signoff/atb_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: top
	$(SIGNOFF) run signoff/atb_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-eco: eco eco-views
	$(SIGNOFF) run signoff/atb_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	scripts/run_checks.sh $(SIGNOFF_TARGETS)

# The ten sign-off runs, two at a time with 7 threads each, on layouts already built. A top's run reads its
# tile's, so each tile goes ahead of its tops in its lane, and the tops over the spare tile go last: releases 1.4
# and 1.5 side by side, then release 1.6 alone.
SIGNOFF_LANES := signoff-lane-released signoff-lane-grade-spare

signoff-runs:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target $(SIGNOFF_LANES) || status=1; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target THREADS=7 signoff-top-metal signoff-top-lp || status=1; \
	$(MAKE) --no-print-directory -k THREADS=14 signoff-top-reset || status=1; \
	exit $$status

signoff-lane-released:
	$(MAKE) --no-print-directory -k -j1 THREADS=7 signoff-tile signoff-top signoff-eco

signoff-lane-grade-spare:
	$(MAKE) --no-print-directory -k -j1 THREADS=7 signoff-tile-900 signoff-tile-spare signoff-top-900 signoff-top-spare
