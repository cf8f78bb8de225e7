# Bench runs in the simulator (poppy) and in Verilator, one target for each run and one for all

SIM_RUNS := workload latency conflicts band writeback axi ring reset_core reset_ring reset_both packer partner_late
# Runs that the design fails, listed as misses in the README, and kept out of sim-all, make test
# and the sign-off bench list
SIM_MISS_RUNS := conflict_latency
SIM_BUILD := build/tb
SIM_PERIOD_NS := 0.6734
SIM_SEED := 1
SIM_THREADS := 4
SIM_RTL := rtl/rfc_pkg.sv $(filter-out rtl/rfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv
SIM_BENCH := tb/rfc_tb_codec.sv tb/rfc_tb_axi_memory.sv tb/rfc_tb_ring_host.sv tb/nordend_rfc_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_VERILATOR := $(SIM_BUILD)/verilator/simv

# A run passes when its last bench line is BENCH PASS and nothing reports a failure
define sim_verdict
grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -qE '^BENCH FAIL$$|^%Error|Assertion failed' $(1)
endef

.PHONY: sim-all sim-poppy-all sim-verilator-all $(addprefix sim-poppy-,$(SIM_RUNS) $(SIM_MISS_RUNS)) \
  $(addprefix sim-verilator-,$(SIM_RUNS) $(SIM_MISS_RUNS))

sim-all: sim-verilator-all sim-poppy-all

$(SIM_BUILD)/bench.f: $(SIM_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_SOURCES) > $@

# POPPY
sim-poppy-all: $(addprefix sim-poppy-,$(SIM_RUNS))

$(addprefix sim-poppy-,$(SIM_RUNS) $(SIM_MISS_RUNS)): sim-poppy-%: $(SIM_BUILD)/bench.f
	mkdir -p $(SIM_BUILD)/poppy
	poppy sim -f $< --top nordend_rfc_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/$*.log 2>&1 || true
	@echo "$*: $$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/poppy/$*.log | tail -1)"
	@$(call sim_verdict,$(SIM_BUILD)/poppy/$*.log)

# VERILATOR
$(SIM_VERILATOR): $(SIM_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module nordend_rfc_tb \
	  $(SIM_SOURCES) -Mdir $(@D)/obj -o ../simv > $(@D)/build.log 2>&1

sim-verilator-all: $(addprefix sim-verilator-,$(SIM_RUNS))

# KNOWN MISSES
# A run of SIM_MISS_RUNS that fails is open while signoff/pending lists it as bench_RUN. It fails
# the target without that row, and so does a listed run that passes, since its row must go.
.PHONY: sim-misses
sim-misses: $(SIM_VERILATOR)
	@mkdir -p $(SIM_BUILD)/verilator/runs; status=0; \
	for run in $(SIM_MISS_RUNS); do \
	  $(SIM_VERILATOR) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator/runs/$$run.log 2>&1; \
	  reason=$$(sed -n "s/^bench_$$run[[:space:]]\{1,\}//p" signoff/pending); \
	  if $(call sim_verdict,$(SIM_BUILD)/verilator/runs/$$run.log); then \
	    if [ -n "$$reason" ]; then echo "FAIL pending row bench_$$run: the run passes, so the row must be removed"; status=1; \
	    else echo "FAIL $$run: passes but is listed in SIM_MISS_RUNS"; status=1; fi; \
	  elif [ -n "$$reason" ]; then echo "OPEN $$run: fails (pending: $$reason)"; \
	  else echo "FAIL $$run: fails and signoff/pending has no row bench_$$run"; status=1; fi; \
	done; exit $$status

$(addprefix sim-verilator-,$(SIM_RUNS) $(SIM_MISS_RUNS)): sim-verilator-%: $(SIM_VERILATOR)
	mkdir -p $(SIM_BUILD)/verilator/runs
	/usr/bin/time -f '%e s' -o $(SIM_BUILD)/verilator/runs/$*.time $(SIM_VERILATOR) +test=$* \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator/runs/$*.log 2>&1 || true
	@echo "$* $$(cat $(SIM_BUILD)/verilator/runs/$*.time): $$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/verilator/runs/$*.log | tail -1)"
	@$(call sim_verdict,$(SIM_BUILD)/verilator/runs/$*.log)

# FINAL NETLISTS
# The latency and workload runs on the top's final netlist with the partition's final netlist in
# all eight slots, outside CI; make -j 2 runs both at once. The kit's cell models bring their own
# clock gates, so the bench's clock-gate model stays out. The package is listed because the bench
# takes CANDIDATES from it.
GATESIM_DIR := $(BUILD_DIR)/gatesim
GATESIM_RUNS := latency workload
GATESIM_THREADS := 4
GATESIM_TIME_LIMIT := 20m
GATESIM_NETLISTS = $(BANK_DIR)/final.v $(TOP_DIR)/final.v
GATESIM_FILES = $(GATESIM_DIR)/cells.v rtl/rfc_pkg.sv $(GATESIM_NETLISTS) $(MACRO_MODEL) $(SIM_BENCH)

# Figures each run must show, besides BENCH PASS
define gatesim_figures_latency
set -- $$(sed -n 's/^latency: \([0-9]*\) port-bank pairs returned at handshake + \([0-9]*\)$$/\1 \2/p' $(1) | tail -1); \
echo "latency: $${1:-no} of 64 port-bank pairs returned at handshake + $${2:-no} cycles, all at 12 wanted"; \
[ "$$1" = 64 ] && [ "$$2" = 12 ]
endef

define gatesim_figures_workload
words=$$(sed -n 's/^FIGURE fetch_words_per_kcycle \([0-9]*\)$$/\1/p' $(1) | tail -1); \
blocks=$$(sed -n 's/^FIGURE encoded_blocks_per_kcycle \([0-9]*\)$$/\1/p' $(1) | tail -1); \
echo "workload: $${words:-no} fetch words and $${blocks:-no} encoded blocks per 1000 cycles, 8000 and 4000 wanted"; \
[ -n "$$words" ] && [ -n "$$blocks" ] && [ $$words -ge 8000 ] && [ $$blocks -ge 4000 ]
endef

.PHONY: gatesim-final $(addprefix gatesim-final-,$(GATESIM_RUNS))

gatesim-final: $(addprefix gatesim-final-,$(GATESIM_RUNS))

$(GATESIM_DIR)/cells.v: scripts/kit_cells.py
	mkdir -p $(@D)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import kit_cells; kit_cells.write_models(*sys.argv[1:])' \
	  $(KIT_CELL_MODELS) $@

# The netlists are checked here rather than made prerequisites, so that a stale one never starts
# the layout flow. A time-out, a crash or a missing figure fails the run.
$(addprefix gatesim-final-,$(GATESIM_RUNS)): gatesim-final-%: $(GATESIM_DIR)/cells.v
	@for netlist in $(GATESIM_NETLISTS); do \
	  [ -s $$netlist ] || { echo "$*: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	printf '%s\n' $(GATESIM_FILES) > $(GATESIM_DIR)/$*.f
	@started=$$(date +%s); \
	timeout -k 60 $(GATESIM_TIME_LIMIT) poppy sim -nospecify --threads $(GATESIM_THREADS) --seed $(SIM_SEED) \
	  --timescale 1ns/1ps -f $(GATESIM_DIR)/$*.f --top nordend_rfc_tb +test=$* +period_ns=$(SIM_PERIOD_NS) \
	  > $(GATESIM_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - started )); \
	[ $$status -eq 124 ] && echo "$*: time limit of $(GATESIM_TIME_LIMIT) reached"; \
	cycles=$$(sed -n 's/^RUN $*: [^,]*, \([0-9]*\) cycles$$/\1/p' $(GATESIM_DIR)/$*.log | tail -1); \
	echo "$*: exit $$status after $$seconds s, $${cycles:-no} bench cycles, log $(GATESIM_DIR)/$*.log"; \
	if $(call gatesim_figures_$*,$(GATESIM_DIR)/$*.log) && [ $$status -eq 0 ] \
	  && $(call sim_verdict,$(GATESIM_DIR)/$*.log); then echo "$*: PASS"; else echo "$*: FAIL"; exit 1; fi
