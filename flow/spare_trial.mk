# SPARE-CELL TRIAL
# A metal-only change with the spare cells, on a copy of each routed level, under
# build/spare_trial/LEVEL/: the layout's checks, then the equivalence proofs of its netlist.
# The routed layouts are read as they stand and never rebuilt from here, so that the trial writes
# nothing into a level's own folder. It runs again at every call.
SPARE_TRIAL_DIR := $(BUILD_DIR)/spare_trial

.PHONY: spare-trial spare-trial-rfc_bank spare-trial-nordend_rfc
spare-trial: spare-trial-nordend_rfc

spare-trial-rfc_bank:
	@[ -f $(BANK_DIR)/final.odb ] || { echo "spare trial: $(BANK_DIR)/final.odb is missing"; exit 1; }
	rm -f $(SPARE_TRIAL_DIR)/rfc_bank/summary.rpt
	$(call layout,flow/spare_trial.tcl,$(SPARE_TRIAL_DIR)/rfc_bank,spare_trial,LEVEL=rfc_bank \
		DATABASE=$(BANK_DIR)/final.odb CORNERS="SS FF")
	$(MAKE) --no-print-directory rfc_bank-equivalence EQUIVALENCE_DIR=$(SPARE_TRIAL_DIR)/rfc_bank/equivalence \
		EQUIVALENCE_BANK_DATABASE=$(SPARE_TRIAL_DIR)/rfc_bank/final.odb

# The top's trial takes the partition's released views. Its proofs chain the partition's proof,
# which then takes the partition's trial, and the synthesized netlist stands as it is.
spare-trial-nordend_rfc: spare-trial-rfc_bank
	@for input in $(TOP_DIR)/final.odb $(TOP_DIR)/synth/nordend_rfc.v $(BANK_ABSTRACT) $(BANK_CORNER_VIEWS); do \
		[ -f $$input ] || { echo "spare trial: $$input is missing"; exit 1; }; \
	done
	rm -f $(SPARE_TRIAL_DIR)/nordend_rfc/summary.rpt
	$(call layout,flow/spare_trial.tcl,$(SPARE_TRIAL_DIR)/nordend_rfc,spare_trial,LEVEL=nordend_rfc \
		DATABASE=$(TOP_DIR)/final.odb $(TOP_REPAIR_BLOCKS))
	$(MAKE) --no-print-directory -o $(TOP_DIR)/synth/nordend_rfc.v nordend_rfc-equivalence \
		EQUIVALENCE_DIR=$(SPARE_TRIAL_DIR)/nordend_rfc/equivalence \
		EQUIVALENCE_BANK_DATABASE=$(SPARE_TRIAL_DIR)/rfc_bank/final.odb \
		EQUIVALENCE_TOP_DATABASE=$(SPARE_TRIAL_DIR)/nordend_rfc/final.odb
