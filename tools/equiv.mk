EQUIV_DIR := build/equiv
EQUIV_TILE := $(EQUIV_DIR)/atb_tile
EQUIV_TOP := $(EQUIV_DIR)/atb_top
EQUIV_INPUTS := tools/equiv.mk tools/equiv_job.yaml tools/remove_ports.tcl

# Libraries go by their real path, since the check refuses a path through a symbolic link.
equiv_real_paths = $(foreach file,$(1),$(or $(realpath $(file)),$(error $(file) is missing)))
EQUIV_CELL_LIBS = $(call equiv_real_paths,$(SYNTH_LIBS))
EQUIV_SRAM_LIBS = $(call equiv_real_paths,$(SRAM_LIBS))

# equiv_stages LEVEL, RTL, extra Liberty, extra LEF, setup margin
# Synthesis runs again as the flow runs it, in the check's own folder and with the inner stages that guide the
# proof. Its netlist must be the flow's, byte for byte, or the stages would describe another netlist.
define equiv_stages
	rm -rf $(EQUIV_DIR)/$(1)/synth
	$(subst $(SYNTH) ,SYNTH_STAGES=$(EQUIV_DIR)/$(1)/synth/stages $(SYNTH) ,$(subst build/$(1),$(EQUIV_DIR)/$(1)/synth,$(call synthesize,$(1),$(2),$(3),$(4),$(5))))
	cmp -s build/$(1)/synth.v $(EQUIV_DIR)/$(1)/synth/synth.v \
	  || { echo "$(1): synthesis with stages gave another netlist than the flow"; exit 1; }
endef

# equiv_reference LEVEL, RTL, Liberty, options
define equiv_reference
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(4) --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v $(2) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

# equiv_prove LEVEL, JOB, netlist in in/, Liberty, held inputs, expected exit
# The check runs in the real folder of the level with its inputs one folder below, because it refuses a symbolic
# link in a path and inputs in its working folder.
define equiv_prove
	rm -f $(EQUIV_DIR)/$(1)/$(2).json $(EQUIV_DIR)/$(1)/$(2).log $(EQUIV_DIR)/$(1)/$(2).out
	sed -e 's|@TOP@|$(1)|' -e 's|@JOB@|$(2)|' -e 's|@NETLIST@|$(3)|' -e 's|@CONSTANTS@|$(5)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(4)))|" \
	  tools/equiv_job.yaml > $(EQUIV_DIR)/$(1)/$(2).yaml
	cd "$$(readlink -f $(EQUIV_DIR)/$(1))" && { $(EQUIV) --config $(2).yaml > $(2).out 2>&1; status=$$?; } \
	  && grep -h -E 'Found difference for|Verdict' $(2).out && test $$status -eq $(6) \
	  || { tail -20 $(2).out; echo "$(1) $(2): exit $$status, where $(6) was expected"; exit 1; }
endef

.PHONY: equiv tile-equiv tile-equiv-fault top-equiv

equiv: tile-equiv tile-equiv-fault top-equiv

tile-equiv: $(EQUIV_TILE)/equiv.pass
tile-equiv-fault: $(EQUIV_TILE)/fault.pass
top-equiv: $(EQUIV_TOP)/equiv.pass

# TILE AFTER PLACEMENT
# The placed netlist holds the swapped scan flops and the stitched chains, so the scan enable is held low and
# the scan outputs, which the RTL ties low, are taken off both sides.
$(EQUIV_TILE)/equiv.stamp: $(TILE)/place.odb always
	@scripts/stamp.sh $@ $(TILE_RTL) $(TILE)/synth.v $(TILE)/place.v constraints/atb_tile.sdc $(SYNTH_INPUTS) \
	  $(EQUIV_INPUTS) margin=80

$(EQUIV_TILE)/equiv.pass: $(EQUIV_TILE)/equiv.stamp
	rm -f $@
	$(call equiv_stages,atb_tile,$(TILE_RTL),,,80)
	$(call equiv_reference,atb_tile,$(TILE_RTL),$(EQUIV_CELL_LIBS),--remove-port scan_out)
	tclsh tools/remove_ports.tcl $(TILE)/place.v $(EQUIV_TILE)/in/netlist.v scan_out
	$(call equiv_prove,atb_tile,equiv,netlist.v,$(EQUIV_CELL_LIBS),scan_en: 0,0)
	touch $@

# FAULT
# One AND gate of the placed netlist becomes an OR gate, and the check has to find the difference.
$(EQUIV_TILE)/fault.pass: $(EQUIV_TILE)/equiv.pass
	rm -f $@
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(EQUIV_TILE)/in/netlist.v > $(EQUIV_TILE)/in/fault.v
	! cmp -s $(EQUIV_TILE)/in/netlist.v $(EQUIV_TILE)/in/fault.v
	$(call equiv_prove,atb_tile,fault,fault.v,$(EQUIV_CELL_LIBS),scan_en: 0,1)
	touch $@

# TOP AFTER SYNTHESIS
# Tiles and memories are compared at their pins, from the tile's timing view and the memories' Liberty.
$(EQUIV_TOP)/equiv.stamp: $(TOP)/synth.v always
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP)/synth.v $(TILE)/atb_tile_ss.lib $(TILE)/atb_tile.lef \
	  constraints/atb_top.sdc $(SYNTH_INPUTS) $(EQUIV_INPUTS) margin=0

$(EQUIV_TOP)/equiv.pass: $(EQUIV_TOP)/equiv.stamp
	rm -f $@
	$(call equiv_stages,atb_top,$(TOP_RTL),$(TILE)/atb_tile_ss.lib $(SRAM_LIBS),$(TOP_MACRO_LEFS),0)
	mkdir -p $(EQUIV_TOP)/in
	cp $(TILE)/atb_tile_ss.lib $(TOP)/synth.v $(EQUIV_TOP)/in/
	$(call equiv_reference,atb_top,$(TOP_RTL),$(EQUIV_CELL_LIBS) $(EQUIV_TOP)/in/atb_tile_ss.lib $(EQUIV_SRAM_LIBS),)
	$(call equiv_prove,atb_top,equiv,synth.v,$(EQUIV_CELL_LIBS) in/atb_tile_ss.lib $(EQUIV_SRAM_LIBS),,0)
	touch $@
