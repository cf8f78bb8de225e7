# Nordend-RFC build: tests, layout of both levels, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include flow/spare_trial.mk
include tools/sim.mk
include tools/checks.mk

.PHONY: test model-test cases stage-check flat-timing metal-spacing pictures handoff pin-order

# TESTS
# The bench runs keep going after a failure, so that the closing line counts them all. The runs
# that the design fails are then judged against the pending list.
test: model-test
	@$(MAKE) --no-print-directory -k sim-verilator-all; \
	passed=$$(grep -lx 'BENCH PASS' $(SIM_RUNS:%=$(SIM_BUILD)/verilator/runs/%.log) 2>/dev/null | wc -l); \
	echo "bench: $$passed passed, $$(( $(words $(SIM_RUNS)) - passed )) failed"; \
	[ $$passed -eq $(words $(SIM_RUNS)) ]
	@$(MAKE) --no-print-directory sim-misses

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) tests/cases/gen_cases.py

# STAGE CHECKS
# Setup slack at each level's placement and routed stage, and hold slack and router markers of
# the routed stage. A miss fails unless signoff/pending lists it.
PLACED_STAGES := rfc_bank:place nordend_rfc:place
ROUTED_STAGES := rfc_bank:final nordend_rfc:final

stage-check:
	@status=0; \
	for entry in $(PLACED_STAGES); do \
		level=$${entry%%:*}; stage=$${entry##*:}; \
		$(PYTHON) scripts/check_stage.py $$level $$stage --summary $(BUILD_DIR)/$$level/$$stage.summary.rpt || status=1; \
	done; \
	for entry in $(ROUTED_STAGES); do \
		level=$${entry%%:*}; stage=$${entry##*:}; \
		$(PYTHON) scripts/check_stage.py $$level $$stage --summary $(BUILD_DIR)/$$level/$$stage.summary.rpt --hold \
			--drc $(BUILD_DIR)/$$level/$$stage.drc.rpt || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session for each mode and corner, every
# partition copy by its instance path: SS for setup, FF for hold. The check fails on any
# negative slack of the four runs that signoff/pending does not list, and gives the copies'
# boundary slack and the clock tree's figures.
FLAT_DIR := $(BUILD_DIR)/flat
FLAT_RUNS := func.SS func.FF shift.SS shift.FF
FLAT_INPUTS := $(BANK_DIR)/final.v $(BANK_CORNER_VIEWS) $(TOP_DIR)/final.v $(TOP_DIR)/final.spef \
	constraints/nordend_rfc.func.sdc constraints/nordend_rfc.shift.sdc flow/flat_timing.tcl flow/port_reference.tcl flow/libraries.tcl

flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%.summary.rpt)
	$(PYTHON) scripts/check_flat_timing.py $^

# The partition's parasitics of each corner come with its timing view of that corner.
$(FLAT_DIR)/%.summary.rpt: $(FLAT_INPUTS)
	$(call layout,flow/flat_timing.tcl,$(FLAT_DIR),flat.$*,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
		BANK_LAYOUT=$(BANK_DIR) TOP_LAYOUT=$(TOP_DIR))

# METAL SPACING
# Every gap on M1, M2 and M3 in both levels' GDS against the kit's 18 nm, over the whole die and
# through the cell hierarchy. The sign-off command's deck drops the gaps at short edges, such as a
# wire's end, and reads only sampled windows of the top. Each level's gaps are listed in
# build/LEVEL/final.spacing.rpt.
METAL_SPACING_GDS := $(BANK_DIR)/final.gds $(TOP_DIR)/final.gds

metal-spacing: $(METAL_SPACING_GDS) scripts/check_metal_spacing.py
	@status=0; \
	for gds in $(METAL_SPACING_GDS); do \
		$(PYTHON_EXE) scripts/check_metal_spacing.py $$gds --report $${gds%.gds}.spacing.rpt || status=1; \
	done; \
	exit $$status

# PICTURES
# Floorplan pictures for the README and the run records: partitions, SRAMs, the keep-out, cell
# density and pins, drawn by KLayout without a window. The supply straps are left out.
PICTURE_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

pictures: $(BUILD_DIR)/pictures/rfc_bank.png $(BUILD_DIR)/pictures/nordend_rfc.png

$(BUILD_DIR)/pictures/rfc_bank.png: $(BANK_DIR)/final.def scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $< $(PICTURE_LEFS:%=--lef %) --out $@

$(BUILD_DIR)/pictures/nordend_rfc.png: $(TOP_DIR)/final.def $(BANK_DIR)/final.def $(BANK_ABSTRACT) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $< --partition-def $(BANK_DIR)/final.def \
		$(PICTURE_LEFS:%=--lef %) --lef $(BANK_ABSTRACT) --out $@

# SIGN-OFF
# Each level in full, one at a time, on the layouts that the flow leaves, then the project's own
# checks of what the command does not measure; this runs outside CI. The own checks all run, and
# any one that fails fails the target. The floorplan check of the flow judges the top placed, so
# its routed layout is checked here again, cell flavours included.
.PHONY: signoff routed-floorplan-check
signoff: flow
	signoff run signoff/rfc_bank.toml -j 8 --record
	signoff run signoff/nordend_rfc.toml -j 8 --record
	$(MAKE) -k stage-check routed-floorplan-check metal-spacing flat-timing reset-x-check scan-check equivalence \
		gatesim-final

# RELEASE BARS
# The sign-off command with the release bars at each level, each into a folder of its own, on
# the layouts that make signoff judged: a release run compares its figures with the record that
# make signoff's runs wrote, and fails on any open item.
.PHONY: release-bars
release-bars:
	signoff run signoff/rfc_bank.toml -j 8 --release --out $(BUILD_DIR)/signoff/release-rfc_bank
	signoff run signoff/nordend_rfc.toml -j 8 --release --out $(BUILD_DIR)/signoff/release-nordend_rfc

# The technology LEF gives the wires' widths and the vias, which the partition boundary and the
# monitor lane are checked with.
routed-floorplan-check: $(TOP_DIR)/final.def $(BANK_ABSTRACT)
	$(PYTHON) scripts/check_floorplan.py nordend_rfc --def $(TOP_DIR)/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(BANK_ABSTRACT)
