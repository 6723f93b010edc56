# Top-level testbench in the four-state simulator, every run of the bench in design.json
ifndef sim_run_ts
include tools/tools.mk
endif
PYTHON ?= python3

BENCH_OUT ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.709

# Sources and runs as design.json names them, in its compile order. The kit cells that the RTL instantiates
# take the bench's cell models, which the sign-off command supplies for itself.
bench_json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_TOP := $(call bench_json,[d["bench"]["top"]])
BENCH_RTL := $(foreach pattern,$(call bench_json,d["files"]),$(sort $(wildcard $(pattern))))
BENCH_SOURCES := $(BENCH_RTL) tb/cells/asap7_cells.v $(call bench_json,d["bench"]["files"])
# A run with more plusargs than its test is named test,plusarg,... and gets them back in that order.
comma := ,
BENCH_RUNS := $(call bench_json,[a[len("+test="):].replace(" +"$(comma) "$(comma)") for a in d["bench"]["plusargs"]])
BENCH_LOGS := $(addprefix $(BENCH_OUT)/,$(addsuffix .log,$(BENCH_RUNS)))

.PHONY: bench-sim
.NOTPARALLEL: bench-sim

bench-sim: $(BENCH_LOGS)
	@for run in $(BENCH_RUNS); do printf '%-12s %s\n' $$run "$$(grep '^BENCH' $(BENCH_OUT)/$$run.log | tail -1)"; done

# A run passes when the simulator exits 0 and the last line is BENCH PASS. A failing run keeps its log as
# NAME.fail, so make repeats it next time.
$(BENCH_OUT)/%.log: $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_OUT)
	@rm -f $@ $(BENCH_OUT)/$*.fail
	$(call sim_run_ts,$(BENCH_TOP),$(BENCH_SEED)) $(BENCH_SOURCES) +test=$(subst $(comma), +,$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_OUT)/$*.fail 2>&1 || { tail -20 $(BENCH_OUT)/$*.fail; exit 1; }
	@tail -1 $(BENCH_OUT)/$*.fail | grep -qx 'BENCH PASS' || { tail -20 $(BENCH_OUT)/$*.fail; exit 1; }
	@mv $(BENCH_OUT)/$*.fail $@
