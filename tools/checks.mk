CHECKS ?= build/checks
TOP_BUILD ?= build/atb_top
TILE_BUILD ?= build/atb_tile
CHECK_SOURCE ?= .
export CHECKS TOP_BUILD TILE_BUILD
# The constraints' functional period, where a grade sets it
ifdef PERIOD_PS
export PERIOD_PS
endif
YOSYS ?= yosys
VERILATOR ?= verilator

LOOP_MARGIN := 40
SLVT_LIMIT := 28
SCAN_MAX_LENGTH := 300

CELL_MODELS := $(CHECKS)/cells.v
CELL_MODEL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
SRAM_MODELS := $(sort $(wildcard models/*.sv))
RESET_X_RTL := $(CHECK_SOURCE)/rtl/atb_pkg.sv \
  $(filter-out $(CHECK_SOURCE)/rtl/atb_pkg.sv,$(sort $(wildcard $(CHECK_SOURCE)/rtl/*.sv))) $(SRAM_MODELS) \
  tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: checks flat-timing check-slvt scan-shift scan-shift-verilator reset-x top-repeaters timing-classes

# The checks read the routed stages as they stand and never build them, so that a layout in progress is not
# rerun from here.
checks: flat-timing check-slvt scan-shift reset-x

# FLAT TIMING
# One session for each corner, because the clocks of one corner's scene mix with another's.
flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	  LEVEL=atb_top CORNER=$$corner LOOP_MARGIN=$(LOOP_MARGIN) $(PNR) -threads $(THREADS) -no_splash -exit \
	    scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^FLAT TIMING|^\[ERROR|^Error' $(CHECKS)/flat_timing_$$corner.log; \
	done; \
	exit $$status

# TIMING CLASSES
# Not a check: the flat timing's late endpoints and the loop's near-critical cells, sorted by path class into
# $(CHECKS)/classes.txt, against the SLVT room that the tile's routed netlist leaves.
timing-classes:
	@mkdir -p $(CHECKS)
	LEVEL=atb_top CORNER=SS $(PNR) -threads $(THREADS) -no_splash -exit scripts/timing_classes.tcl \
	  > $(CHECKS)/timing_classes.log 2>&1 || { tail -5 $(CHECKS)/timing_classes.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py $(CHECKS) $(TILE_BUILD)/route.v $(SLVT_LIMIT) $(CHECKS)/classes.txt

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS)
	@SLVT_LIMIT=$(SLVT_LIMIT) tclsh scripts/check_slvt.tcl $(TILE_BUILD)/route.v $(TOP_BUILD)/route.v

# SIMULATION MODELS
$(CELL_MODELS): scripts/scan_shift_cells.tcl
	@mkdir -p $(CHECKS)
	@CELL_LIBS="$(CELL_MODEL_LIBS)" CELL_MODELS=$@ $(YOSYS) -q -c scripts/scan_shift_cells.tcl \
	  > $(CHECKS)/cells.log 2>&1 \
	  || { tail -5 $(CHECKS)/cells.log; rm -f $@; exit 1; }

$(CHECKS)/sim/atb_tile.v: $(TILE_BUILD)/route.v
$(CHECKS)/sim/atb_top.v: $(TOP_BUILD)/route.v
$(CHECKS)/sim/%.v: scripts/scan_shift.tcl
	@mkdir -p $(CHECKS)/sim
	LEVEL=$* COPY_ONLY=1 $(PNR) -threads $(THREADS) -no_splash -exit scripts/scan_shift.tcl > $(CHECKS)/sim/$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/sim/$*.log; rm -f $@; exit 1; }

# SCAN SHIFT
# trace_chains LEVEL: the chains as the netlist stitches them, and the netlist copy for simulation
define trace_chains
	traced=1; \
	LEVEL=$(1) $(PNR) -threads $(THREADS) -no_splash -exit scripts/scan_shift.tcl > $(CHECKS)/scan_$(1).log 2>&1 \
	  || { traced=0; status=1; }; \
	grep -E '^SCAN CHAINS|^\[ERROR|^Error' $(CHECKS)/scan_$(1).log
endef

# shift_chains LEVEL, netlists below the level
define shift_chains
	$(SIM) sim -DSCAN_DUT=$(1) -GCHAINS=$$(wc -l < $(CHECKS)/scan_$(1)/expected.hex) -GMAX_LENGTH=$(SCAN_MAX_LENGTH) \
	  --timescale 1ns/1ps --top scan_shift_tb --seed 1 $(CELL_MODELS) $(2) $(CHECKS)/sim/$(1).v tb/scan_shift_tb.sv \
	  +chains=$(CHECKS)/scan_$(1)/expected.hex > $(CHECKS)/scan_$(1)/shift.log 2>&1 || status=1; \
	cat $(CHECKS)/scan_$(1)/chains.txt $(CHECKS)/scan_$(1)/shift.log > $(CHECKS)/scan_shift_$(1).rpt; \
	grep -E '^SCAN SHIFT|^chain .*(no |not|over)|rror' $(CHECKS)/scan_$(1)/shift.log
endef

# At the top the tiles are simulated from their routed netlist, so each tile chain is shifted from the top's
# scan_in to its scan_out.
scan-shift: $(CELL_MODELS)
	@status=0; \
	$(call trace_chains,atb_tile); \
	[ $$traced -eq 1 ] && { $(call shift_chains,atb_tile,); }; \
	$(call trace_chains,atb_top); \
	[ $$traced -eq 1 ] && { $(call shift_chains,atb_top,$(SRAM_MODELS) $(CHECKS)/sim/atb_tile.v); }; \
	exit $$status

# The same testbench in Verilator, which builds the top in about eight minutes.
scan-shift-verilator: $(CELL_MODELS) $(CHECKS)/sim/atb_tile.v $(CHECKS)/sim/atb_top.v
	@status=0; \
	for level in atb_tile atb_top; do \
	  netlists="$(CHECKS)/sim/atb_tile.v"; \
	  [ $$level = atb_top ] && netlists="$(SRAM_MODELS) $(CHECKS)/sim/atb_tile.v $(CHECKS)/sim/atb_top.v"; \
	  $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MULTIDRIVEN --top-module scan_shift_tb -DSCAN_DUT=$$level \
	    -GCHAINS=$$(wc -l < $(CHECKS)/scan_$$level/expected.hex) -GMAX_LENGTH=$(SCAN_MAX_LENGTH) \
	    -Mdir $(CHECKS)/scan_$$level/verilator $(CELL_MODELS) $$netlists tb/scan_shift_tb.sv \
	    > $(CHECKS)/scan_$$level/verilator.log 2>&1 \
	  && $(CHECKS)/scan_$$level/verilator/Vscan_shift_tb +chains=$(CHECKS)/scan_$$level/expected.hex \
	    > $(CHECKS)/scan_$$level/verilator_shift.log 2>&1 || status=1; \
	  grep -E '^SCAN SHIFT|^%Error' $(CHECKS)/scan_$$level/verilator.log $(CHECKS)/scan_$$level/verilator_shift.log; \
	done; \
	exit $$status

# RESET FROM X
# The top's RTL and its routed netlist, with the tiles' routed netlist, in four states from X.
reset-x: $(CELL_MODELS) $(CHECKS)/sim/atb_tile.v $(CHECKS)/sim/atb_top.v
	@status=0; \
	$(SIM) sim $(RESET_X_RTL) $(CHECK_SOURCE)/tb/reset_x_tb.sv --top reset_x_tb --seed 1 > $(CHECKS)/reset_x_rtl.log 2>&1 \
	  || status=1; \
	echo "RTL:"; grep -E '^RESET X|^cycle|^status|rror' $(CHECKS)/reset_x_rtl.log; \
	$(SIM) sim $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/sim/atb_tile.v $(CHECKS)/sim/atb_top.v $(CHECK_SOURCE)/tb/reset_x_tb.sv \
	  --timescale 1ns/1ps --top reset_x_tb --seed 1 > $(CHECKS)/reset_x_netlist.log 2>&1 || status=1; \
	echo "Routed netlist:"; grep -E '^RESET X|^cycle|^status|rror' $(CHECKS)/reset_x_netlist.log; \
	exit $$status

# REPEATERS
# A report, not a check: the top's buffers and inverters of one saved stage by net group, place and cause.
REPEATER_STAGE ?= grt
top-repeaters:
	@STAGE=$(REPEATER_STAGE) $(PNR) -threads $(THREADS) -no_splash -exit scripts/repeater_report.tcl \
	  > build/atb_top/$(REPEATER_STAGE)_repeaters.log 2>&1 \
	  || { tail -5 build/atb_top/$(REPEATER_STAGE)_repeaters.log; exit 1; }
	@grep '^REPEATERS' build/atb_top/$(REPEATER_STAGE)_repeaters.log
