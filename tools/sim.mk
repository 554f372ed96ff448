VERILATOR := verilator
SIM_BUILD ?= build/sim
SIM_DESIGN ?= designs/atb_top.json

# SIM_SOURCE, empty or a folder with a trailing slash, holds the rtl and tb folders that the recipes read.
SIM_RTL = $(SIM_SOURCE)rtl/atb_pkg.sv \
  $(filter-out $(SIM_SOURCE)rtl/atb_pkg.sv,$(sort $(wildcard $(SIM_SOURCE)rtl/*.sv))) $(sort $(wildcard models/*.sv)) \
  tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_FILES = $(addprefix $(SIM_SOURCE),tb/atb_model_pkg.sv tb/atb_tb_pkg.sv tb/atb_lane_checks.sv tb/atb_tb.sv)
MODEL_FILES = $(addprefix $(SIM_SOURCE),tb/atb_model_pkg.sv tb/atb_model_test.sv)

.PHONY: model-test bench-sim bench-verilator refusal-test survivors patch-mutants

# Model unit test in both simulators; each must also fail on a corrupted expectation.
model-test:
	mkdir -p $(SIM_BUILD)/model
	$(VERILATOR) --binary --timing -j $(THREADS) --top atb_model_test -Mdir $(SIM_BUILD)/model/obj $(MODEL_FILES) \
	  > $(SIM_BUILD)/model/verilator_build.log 2>&1 || { tail -20 $(SIM_BUILD)/model/verilator_build.log; exit 1; }
	$(SIM_BUILD)/model/obj/Vatb_model_test > $(SIM_BUILD)/model/verilator.log 2>&1 || { tail -20 $(SIM_BUILD)/model/verilator.log; exit 1; }
	grep -q "^MODEL PASS" $(SIM_BUILD)/model/verilator.log
	! $(SIM_BUILD)/model/obj/Vatb_model_test +break=1 > $(SIM_BUILD)/model/verilator_break.log 2>&1
	printf '%s\n' $(MODEL_FILES) > $(SIM_BUILD)/model/model.f
	$(SIM) sim -f $(SIM_BUILD)/model/model.f --top atb_model_test --seed 1 > $(SIM_BUILD)/model/sim.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/model/sim.log; exit 1; }
	grep -q "^MODEL PASS" $(SIM_BUILD)/model/sim.log
	! $(SIM) sim -f $(SIM_BUILD)/model/model.f --top atb_model_test --seed 1 +break=1 > $(SIM_BUILD)/model/sim_break.log 2>&1
	grep -h "passed,\|FIGURE" $(SIM_BUILD)/model/verilator.log $(SIM_BUILD)/model/sim.log

# Every run of the testbench in the project's four-state simulator, as the sign-off command runs them in Verilator.
# A failed assertion is printed and sets the exit code, but the run still ends on its own last line, so both
# are read.
bench-sim:
	mkdir -p $(SIM_BUILD)/bench
	printf '%s\n' $(SIM_RTL) $(BENCH_FILES) +incdir+$(SIM_SOURCE)tb > $(SIM_BUILD)/bench/bench.f
	python3 -c 'import json; [print(run) for run in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_BUILD)/bench/runs.txt
	status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  timeout 900 $(SIM) sim -f $(SIM_BUILD)/bench/bench.f --top atb_tb --seed 1 $$run +period_ns=1.25 \
	    > $(SIM_BUILD)/bench/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -1 $(SIM_BUILD)/bench/$$name.log)" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name"; tail -5 $(SIM_BUILD)/bench/$$name.log; status=1; fi; \
	done < $(SIM_BUILD)/bench/runs.txt; \
	exit $$status

# The same runs in Verilator, which the sign-off command uses. Its bench may not bind into the design, so the
# lane checks run here in its simulator instead.
bench-verilator:
	mkdir -p $(SIM_BUILD)/bench_verilator
	python3 -c 'import json; [print(run) for run in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_BUILD)/bench_verilator/runs.txt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module atb_tb \
	  -I$(SIM_SOURCE)tb \
	  -Mdir $(SIM_BUILD)/bench_verilator/obj $(SIM_RTL) $(BENCH_FILES) > $(SIM_BUILD)/bench_verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/bench_verilator/build.log; exit 1; }
	status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  timeout 900 $(SIM_BUILD)/bench_verilator/obj/Vatb_tb +verilator+seed+1 $$run +period_ns=1.25 \
	    > $(SIM_BUILD)/bench_verilator/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $(SIM_BUILD)/bench_verilator/$$name.log \
	    && ! grep -q "%Error" $(SIM_BUILD)/bench_verilator/$$name.log; then echo "pass $$name"; \
	  else echo "FAIL $$name"; grep -m3 "%Error\|BENCH" $(SIM_BUILD)/bench_verilator/$$name.log; status=1; fi; \
	done < $(SIM_BUILD)/bench_verilator/runs.txt; \
	exit $$status

# The refusal cases, with the stream control and status units alone.
refusal-test:
	mkdir -p $(SIM_BUILD)/refusal
	$(SIM) sim $(addprefix $(SIM_SOURCE),rtl/atb_stream_ctrl.sv rtl/atb_status.sv tb/refusal_tb.sv) --top refusal_tb --seed 1 \
	  > $(SIM_BUILD)/refusal/sim.log 2>&1 || { grep -E '^at |REFUSAL' $(SIM_BUILD)/refusal/sim.log; exit 1; }
	grep '^REFUSAL PASS' $(SIM_BUILD)/refusal/sim.log

# Each mutant that the mutation check leaves, applied to its module, against the design: every output port of the
# top at every falling edge of the twelve bench runs. The caught mutant in the list must differ.
survivors:
	mkdir -p $(SIM_BUILD)
	$(PYTHON) scripts/survivors.py scripts/survivors.json $(SIM_BUILD)/survivors designs/atb_top.json \
	  "$(SIM) sim --top atb_tb --seed 1" -- $(SIM_RTL) -- tb/atb_model_pkg.sv tb/atb_tb_pkg.sv tb/atb_tb.sv \
	  tb/atb_port_trace.sv

# Each mutant of release 1.4's patch, applied to the patched copy in SIM_SOURCE, against the bench runs named for
# it. Every mutant must be caught and the unchanged copy must pass all runs.
PATCH_MUTANTS ?= eco/metal/mutants.json
patch-mutants:
	mkdir -p $(SIM_BUILD)
	$(PYTHON) scripts/patch_mutants.py $(PATCH_MUTANTS) $(SIM_BUILD)/patch_mutants $(SIM_DESIGN) "$(SIM_SOURCE)" \
	  "$(SIM) sim --top atb_tb --seed 1" -- $(SIM_RTL) -- $(BENCH_FILES)
