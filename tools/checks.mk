# FOUR-STATE RESET AND SCAN SHIFT CHECKS
# Both run in poppy, whose command the scripts take from CHECK_SIMULATOR with the file list and
# the top filled in. Netlists use the kit's cell models with their specify blocks off, and the
# macro model of tb/. Include this file after flow/flow.mk, whose directories and RTL list it takes.

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECKS_THREADS ?= 4
KIT_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODEL := tb/fakeram_256x128.sv
export CHECK_SIMULATOR := poppy sim -nospecify --threads $(CHECKS_THREADS) --seed 1 --timescale 1ns/1ps -f {files} --top {top}

.PHONY: reset-x-check reset-x-rtl reset-x-synth reset-x-final scan-check scan-check-rfc_bank \
	scan-check-nordend_rfc scan-check-netlist

# RESET
# The RTL, the top's synthesised netlist with the partitions as RTL, and the final netlists of
# both levels. A netlist that is missing fails its run.
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_LEVELS := rtl synth final

reset-x-check:
	@status=0; \
	for level in $(RESET_X_LEVELS); do \
		$(MAKE) --no-print-directory reset-x-$$level || status=1; \
	done; \
	exit $$status

reset-x-rtl:
	@$(PYTHON) scripts/reset_x_check.py $(RESET_X_RTL) $(MACRO_MODEL) tb/ICGx1_ASAP7_75t_L.sv $(RESET_X_BENCH) \
		--work $(CHECKS_DIR)/reset_x/rtl --label rtl

reset-x-synth:
	@$(PYTHON) scripts/reset_x_check.py $(filter-out %/nordend_rfc.sv,$(RESET_X_RTL)) $(TOP_DIR)/synth/nordend_rfc.v \
		$(MACRO_MODEL) $(RESET_X_BENCH) --cells $(KIT_CELL_MODELS) --work $(CHECKS_DIR)/reset_x/synth --label synth

reset-x-final:
	@$(PYTHON) scripts/reset_x_check.py $(BANK_DIR)/final.v $(TOP_DIR)/final.v $(MACRO_MODEL) $(RESET_X_BENCH) \
		--cells $(KIT_CELL_MODELS) --work $(CHECKS_DIR)/reset_x/final --label final

# SCAN
# Each level's final netlist, the top with the partition's final netlist in every slot. The traced
# chains must also hold exactly the flops that the stitching step reported in the placement log.
scan-check:
	@status=0; \
	for level in rfc_bank nordend_rfc; do \
		$(MAKE) --no-print-directory scan-check-$$level || status=1; \
	done; \
	exit $$status

scan-check-rfc_bank:
	@$(PYTHON) scripts/scan_check.py $(BANK_DIR)/final.v --top rfc_bank --macro $(MACRO_MODEL) \
		--cells $(KIT_CELL_MODELS) --log $(BANK_DIR)/place.log --work $(CHECKS_DIR)/scan/rfc_bank

scan-check-nordend_rfc:
	@$(PYTHON) scripts/scan_check.py $(TOP_DIR)/final.v --top nordend_rfc --block $(BANK_DIR)/final.v \
		--macro $(MACRO_MODEL) --cells $(KIT_CELL_MODELS) --log $(BANK_DIR)/place.log --log $(TOP_DIR)/place.log \
		--work $(CHECKS_DIR)/scan/nordend_rfc

# Any one netlist, as SCAN_NETLIST, SCAN_TOP and SCAN_ARGS give it
SCAN_ARGS ?=
scan-check-netlist:
	@$(PYTHON) scripts/scan_check.py $(SCAN_NETLIST) --top $(SCAN_TOP) --cells $(KIT_CELL_MODELS) \
		--work $(CHECKS_DIR)/scan/$(SCAN_TOP) $(SCAN_ARGS)
