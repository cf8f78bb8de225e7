# Bench runs in the simulator (poppy) and in Verilator, one target for each run and one for all

SIM_RUNS := workload latency conflicts band writeback axi ring reset_core reset_ring reset_both packer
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

.PHONY: sim-all sim-poppy-all sim-verilator-all $(addprefix sim-poppy-,$(SIM_RUNS)) $(addprefix sim-verilator-,$(SIM_RUNS))

sim-all: sim-verilator-all sim-poppy-all

$(SIM_BUILD)/bench.f: $(SIM_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_SOURCES) > $@

# POPPY
sim-poppy-all: $(addprefix sim-poppy-,$(SIM_RUNS))

$(addprefix sim-poppy-,$(SIM_RUNS)): sim-poppy-%: $(SIM_BUILD)/bench.f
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

$(addprefix sim-verilator-,$(SIM_RUNS)): sim-verilator-%: $(SIM_VERILATOR)
	mkdir -p $(SIM_BUILD)/verilator/runs
	/usr/bin/time -f '%e s' -o $(SIM_BUILD)/verilator/runs/$*.time $(SIM_VERILATOR) +test=$* \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator/runs/$*.log 2>&1 || true
	@echo "$* $$(cat $(SIM_BUILD)/verilator/runs/$*.time): $$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/verilator/runs/$*.log | tail -1)"
	@$(call sim_verdict,$(SIM_BUILD)/verilator/runs/$*.log)
