# EQUIVALENCE
# eqcheck proves the layout netlist of each level against its RTL: rfc_bank with its macros
# compared at their pins, and nordend_rfc with the eight partitions as black boxes. The top is
# proved in two steps, layout against its synthesised netlist and that netlist against the RTL,
# because the direct proof found no register relation within its budget. Include this file
# after flow/flow.mk, whose directories and RTL list it takes.

EQUIVALENCE_DIR := $(BUILD_DIR)/equivalence
EQUIVALENCE_LEVELS := rfc_bank nordend_rfc
EQUIVALENCE_PROOFS := rfc_bank nordend_rfc nordend_rfc_synthesis
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 1800

# Libraries of the netlists, as synthesis reads them
EQUIVALENCE_LIBS := $(foreach vt,LVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIVALENCE_LIBS := $(realpath $(EQUIVALENCE_LIBS))
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIB_LIST := '$(subst $(space),'$(comma) ',$(strip $(EQUIVALENCE_LIBS)))'

.PHONY: equivalence rfc_bank-equivalence nordend_rfc-equivalence

equivalence: $(EQUIVALENCE_PROOFS:%=$(EQUIVALENCE_DIR)/%/result)
	@status=0; \
	for level in $(EQUIVALENCE_PROOFS); do \
		code=$$(cat $(EQUIVALENCE_DIR)/$$level/result); \
		echo "$$level: $$(grep -m1 -o 'Verdict: .*' $(EQUIVALENCE_DIR)/$$level/eqcheck.log || echo "no verdict, exit $$code")"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

rfc_bank-equivalence: $(EQUIVALENCE_DIR)/rfc_bank/result
	@grep -m1 -o 'Verdict: .*' $(EQUIVALENCE_DIR)/rfc_bank/eqcheck.log || echo "no verdict, exit $$(cat $<)"
	@[ "$$(cat $<)" = 0 ]

nordend_rfc-equivalence: $(EQUIVALENCE_DIR)/nordend_rfc/result $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/result
	@for proof in nordend_rfc nordend_rfc_synthesis; do \
		grep -m1 -o 'Verdict: .*' $(EQUIVALENCE_DIR)/$$proof/eqcheck.log || echo "no verdict, exit $$(cat $(EQUIVALENCE_DIR)/$$proof/result)"; \
	done
	@[ "$$(cat $(EQUIVALENCE_DIR)/nordend_rfc/result)" = 0 ] && [ "$$(cat $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/result)" = 0 ]

# LAYOUT NETLISTS
# The last database of each level: the routed one.
EQUIVALENCE_BANK_DATABASE ?= $(BANK_DIR)/final.odb
EQUIVALENCE_TOP_DATABASE ?= $(TOP_DIR)/final.odb

$(EQUIVALENCE_DIR)/rfc_bank/layout.v: $(EQUIVALENCE_BANK_DATABASE) flow/write_netlist.tcl flow/final_outputs.tcl flow/libraries.tcl
	$(call layout,flow/write_netlist.tcl,$(@D),netlist,THREADS=$(EQUIVALENCE_THREADS) DATABASE=$< NETLIST_OUT=$@)

$(EQUIVALENCE_DIR)/nordend_rfc/layout.v: $(EQUIVALENCE_TOP_DATABASE) flow/write_netlist.tcl flow/final_outputs.tcl flow/libraries.tcl
	$(call layout,flow/write_netlist.tcl,$(@D),netlist,THREADS=$(EQUIVALENCE_THREADS) DATABASE=$< NETLIST_OUT=$@)

# The scan chains end on scan_out, which the RTL ties low or passes through, so the
# comparison leaves that port out of both designs and holds scan_en low.
$(EQUIVALENCE_LEVELS:%=$(EQUIVALENCE_DIR)/%/in/layout.v): $(EQUIVALENCE_DIR)/%/in/layout.v: $(EQUIVALENCE_DIR)/%/layout.v scripts/remove_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ --top $* --port scan_out

# REFERENCES
$(EQUIVALENCE_DIR)/rfc_bank/in/ref.v: $(BANK_RTL_FILES) designs/rfc_bank.json
	@mkdir -p $(@D)
	gatesyn ref --top rfc_bank $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref.findings -o $@ $(BANK_RTL_FILES) > $(@D)/ref.log 2>&1 \
		|| { tail -20 $(@D)/ref.log; exit 1; }

# The top's synthesised netlist stands as the reference of its layout, and is itself proved
# against the RTL.
$(EQUIVALENCE_DIR)/nordend_rfc/in/synthesis.v $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/in/synthesis.v: $(TOP_DIR)/synth/nordend_rfc.v scripts/remove_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ --top nordend_rfc --port scan_out

$(EQUIVALENCE_DIR)/nordend_rfc_synthesis/in/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	gatesyn ref --top nordend_rfc --blackbox rfc_bank $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
		|| { tail -20 $(@D)/ref.log; exit 1; }

# JOBS
# The stages of synthesis, where it writes them, guide the search; nothing in them is taken
# on trust, so stages of another run only cost time.
$(EQUIVALENCE_DIR)/rfc_bank/job.yaml: STAGES := $(BANK_DIR)/synth/stages
$(EQUIVALENCE_DIR)/nordend_rfc/job.yaml: STAGES :=
$(EQUIVALENCE_DIR)/nordend_rfc_synthesis/job.yaml: STAGES := $(TOP_DIR)/synth/stages
$(EQUIVALENCE_DIR)/rfc_bank/job.yaml: DESIGNS := ref.v layout.v
$(EQUIVALENCE_DIR)/nordend_rfc/job.yaml: DESIGNS := synthesis.v layout.v
$(EQUIVALENCE_DIR)/nordend_rfc_synthesis/job.yaml: DESIGNS := ref.v synthesis.v
$(EQUIVALENCE_DIR)/nordend_rfc/in/ref.v.boxes: $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/in/ref.v
	@mkdir -p $(@D)
	cp $<.boxes $@
$(EQUIVALENCE_DIR)/rfc_bank/job.yaml: $(EQUIVALENCE_DIR)/rfc_bank/in/ref.v $(EQUIVALENCE_DIR)/rfc_bank/in/layout.v
$(EQUIVALENCE_DIR)/nordend_rfc/job.yaml: $(EQUIVALENCE_DIR)/nordend_rfc/in/synthesis.v $(EQUIVALENCE_DIR)/nordend_rfc/in/layout.v $(EQUIVALENCE_DIR)/nordend_rfc/in/ref.v.boxes
$(EQUIVALENCE_DIR)/nordend_rfc_synthesis/job.yaml: $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/in/ref.v $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/in/synthesis.v
$(EQUIVALENCE_PROOFS:%=$(EQUIVALENCE_DIR)/%/job.yaml): $(EQUIVALENCE_DIR)/%/job.yaml: tools/equivalence.mk
	rm -rf $(@D)/in/stages
	if [ -n "$(STAGES)" ] && [ -d "$(STAGES)" ]; then cp -a $(STAGES) $(@D)/in/stages; fi
	{ echo "input_paths:"; \
	  $(foreach design,$(DESIGNS),echo "  - ['in/$(design)', 'in/ref.v.boxes']";) \
	  echo "verilog_design1_top: '$(subst _synthesis,,$*)'"; \
	  echo "verilog_design2_top: '$(subst _synthesis,,$*)'"; \
	  echo "liberty_files: [$(EQUIVALENCE_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(@D)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $@

# PROOFS
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder of each level with its inputs in in/. The result file holds its exit code,
# and only 0 is a pass.
$(EQUIVALENCE_PROOFS:%=$(EQUIVALENCE_DIR)/%/result): $(EQUIVALENCE_DIR)/%/result: $(EQUIVALENCE_DIR)/%/job.yaml
	rm -f $@ $(@D)/report.json $(@D)/eqcheck.log
	cd "$$(readlink -f $(@D))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > result; }
	@tail -3 $(@D)/eqcheck.out

# One proof at a time, so that the proofs keep to the thread count.
$(EQUIVALENCE_DIR)/nordend_rfc_synthesis/result: | $(EQUIVALENCE_DIR)/rfc_bank/result
$(EQUIVALENCE_DIR)/nordend_rfc/result: | $(EQUIVALENCE_DIR)/nordend_rfc_synthesis/result
