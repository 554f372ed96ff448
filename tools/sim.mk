VERILATOR := verilator
SIM_BUILD := build/sim

SIM_RTL = rtl/atb_pkg.sv $(filter-out rtl/atb_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv)) \
  tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_FILES := tb/atb_model_pkg.sv tb/atb_tb_pkg.sv tb/atb_tb.sv
MODEL_FILES := tb/atb_model_pkg.sv tb/atb_model_test.sv

.PHONY: model-test bench-sim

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
bench-sim:
	mkdir -p $(SIM_BUILD)/bench
	printf '%s\n' $(SIM_RTL) $(BENCH_FILES) +incdir+tb > $(SIM_BUILD)/bench/bench.f
	python3 -c 'import json; [print(run) for run in json.load(open("designs/atb_top.json"))["bench"]["plusargs"]]' \
	  > $(SIM_BUILD)/bench/runs.txt
	status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  timeout 900 $(SIM) sim -f $(SIM_BUILD)/bench/bench.f --top atb_tb --seed 1 $$run +period_ns=1.25 \
	    > $(SIM_BUILD)/bench/$$name.log 2>&1; \
	  if [ "$$(tail -1 $(SIM_BUILD)/bench/$$name.log)" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name"; tail -5 $(SIM_BUILD)/bench/$$name.log; status=1; fi; \
	done < $(SIM_BUILD)/bench/runs.txt; \
	exit $$status
