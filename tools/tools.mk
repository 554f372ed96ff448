SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
STA := sta
OPENROAD := openroad
SIGNOFF := signoff
KLAYOUT := klayout
PYTHON := $(or $(PYTHON_EXE),python3)

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

cell_libs = $(foreach group,INVBUF_$(1)_$(2)_nldm_220122.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  AO_$(1)_$(2)_nldm_211120.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

SYNTH_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_LEFS := $(TECH_LEF) \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_EFFORT := medium

SRAM_MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_256x32
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_INPUTS := tools/tools.mk flow/lib.tcl $(PNR_HOOKS)

GDS_LEFS := $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
CELL_GDS := $(foreach flavor,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_INPUTS := tools/tools.mk $(GDS_LEFS) $(CELL_GDS)

# synthesize LEVEL, RTL, extra Liberty and LEF (macros last), setup margin in ps, build folder if not the level's,
# constraints read after the level's own
define synthesize
	mkdir -p $(or $(6),build/$(1))
	THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS) $(3)" SYNTH_LEFS="$(SYNTH_LEFS) $(4)" SYNTH_EXTRA_SDC="$(7)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SETUP_MARGIN=$(5) \
	SYNTH_RTL="$(2)" $(SYNTH) tools/synth.tcl $(1) $(or $(6),build/$(1)) > $(or $(6),build/$(1))/synth.log 2>&1 \
	  || { tail -20 $(or $(6),build/$(1))/synth.log; exit 1; }
endef

# place_and_route LEVEL, STAGE script under flow/, build folder if not the level's
define place_and_route
	LEVEL=$(1) LEVEL_BUILD=$(or $(3),build/$(1)) STAGE=$(2) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash \
	  -exit -log $(or $(3),build/$(1))/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -20 $(or $(3),build/$(1))/$(2).log; exit 1; }
endef

# report LEVEL, STAGE, timed afresh from the saved database, build folder if not the level's
define report
	LEVEL=$(1) LEVEL_BUILD=$(or $(3),build/$(1)) STAGE=$(2) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash \
	  -exit -log $(or $(3),build/$(1))/$(2)_report.log flow/report.tcl > /dev/null 2>&1 \
	  || { tail -20 $(or $(3),build/$(1))/$(2)_report.log; exit 1; }
endef

# views LEVEL, one session for each corner, build folder if not the level's
define views
	$(foreach corner,SS TT FF,CORNER=$(corner) $(call place_and_route,$(1),views,$(2))
	)
endef

# draw LEVEL, STAGE, macro LEFs, build folder if not the level's
define draw
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_BUILD=$(or $(4),build/$(1)) STAGE=$(2) IMAGE_LEFS="$(3)" \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit flow/image.tcl > $(or $(4),build/$(1))/$(2)_image.log 2>&1 \
	  || { tail -20 $(or $(4),build/$(1))/$(2)_image.log; exit 1; }
endef

# check_floorplan LEVEL, DEF, macro LEFs
define check_floorplan
	LEVEL=$(1) DEF=$(2) IMAGE_LEFS="$(3)" $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
endef

# check_reservation DEF, GDS, LEF of the routed top: the database in OpenROAD writes the reserved tracks, which
# the GDS and the abstract are then checked against in Python
define check_reservation
	@mkdir -p build/checks
	@rm -f build/checks/reservation_tracks.txt
	@status=0; \
	LEVEL=atb_top DEF=$(1) TRACKS=build/checks/reservation_tracks.txt $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/check_reservation.tcl > build/checks/reservation_def.log 2>&1 || status=1; \
	grep -E '^(FAIL|ok|read|check_reservation)|^\[ERROR|^Error' build/checks/reservation_def.log; \
	$(PYTHON) scripts/check_reservation.py build/checks/reservation_tracks.txt $(2) $(3) atb_top || status=1; \
	exit $$status
endef

# early_signoff LEVEL, configuration, placed DEF
define early_signoff
	$(SIGNOFF) run $(2) -j $(THREADS) --early $(3) --out build/signoff_early_$(1)
endef

# stream LEVEL, macro LEFs, macro GDS, LEFs of the SRAMs (streamed as empty black boxes), build folder if not the
# level's
define stream
	$(KLAYOUT) -zz -r flow/gds.py -rd top=$(1) -rd def_file=$(or $(5),build/$(1))/route.def \
	  -rd out_file=$(or $(5),build/$(1))/$(1).gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(2)" -rd gds_files="$(CELL_GDS) $(3)" \
	  -rd abstract_lefs="$(4)" > $(or $(5),build/$(1))/gds.log 2>&1 || { tail -20 $(or $(5),build/$(1))/gds.log; exit 1; }
endef
