DROPIN := build/dropin

.PHONY: dropin

# The top's abstract dropped into a larger die with chip nets, routed in the place-and-route tool, then checked
# and drawn in OpenROAD, which reads the routed DEF.
dropin: $(TOP)/atb_top.lef
	mkdir -p $(DROPIN)
	DROPIN_HOOKS=tools/dropin_hooks.tcl $(PNR) -threads $(THREADS) -no_splash -exit -log $(DROPIN)/route.log flow/dropin/dropin.tcl > /dev/null 2>&1 \
	  || { tail -20 $(DROPIN)/route.log; exit 1; }
	$(OPENROAD) -threads $(THREADS) -no_splash -exit flow/dropin/check.tcl > $(DROPIN)/check.log 2>&1 \
	  || { grep -E '^(FAIL|ok|dropin)|^\[ERROR|^Error' $(DROPIN)/check.log; exit 1; }
	grep -E '^(ok|dropin)' $(DROPIN)/check.log
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/dropin/image.tcl \
	  > $(DROPIN)/image.log 2>&1 || { tail -20 $(DROPIN)/image.log; exit 1; }
