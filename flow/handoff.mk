# HAND-OFF
# The views that the chip level takes of both levels, from the flow's final outputs, under
# build/handoff/LEVEL/ with a manifest of checksums. Logs and intermediate files of the hand-off's
# own sessions stay in build/handoff/work/. Two sessions at once at most: make -j2 handoff.

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_BANK := $(HANDOFF_DIR)/rfc_bank
HANDOFF_TOP := $(HANDOFF_DIR)/nordend_rfc
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# $(call handoff_files,LEVEL): every file of a level's hand-off
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .physical.v $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc) .spares.txt)
HANDOFF_BANK_FILES := $(call handoff_files,rfc_bank)
HANDOFF_TOP_FILES := $(call handoff_files,nordend_rfc)

.PHONY: handoff-rfc_bank handoff-nordend_rfc

handoff: $(HANDOFF_DIR)/MANIFEST
handoff-rfc_bank: $(HANDOFF_BANK_FILES)
handoff-nordend_rfc: $(HANDOFF_TOP_FILES)

define handoff_copy
@mkdir -p $(@D)
cp $< $@
endef

# $(call handoff_check,SCRIPT,LEVEL,LOG_NAME,SETTINGS) as a recipe: the check's session must end
# cleanly and print no warning after its marker line
define handoff_check
$(call layout,$(1),$(HANDOFF_WORK)/$(2),$(3),$(4))
@if sed -n '/^hand-off /,$$p' $(HANDOFF_WORK)/$(2)/$(3).log | grep -E 'WARNING|ERROR'; then \
	echo "$(HANDOFF_WORK)/$(2)/$(3).log: warnings"; exit 1; fi
endef

# PARTITION
# Its abstract, timing views and SPEF are the routed flow's own. Each SPEF comes out of the session
# that writes the corner's timing view.
$(HANDOFF_BANK)/rfc_bank.gds: $(BANK_DIR)/final.gds
	$(handoff_copy)
$(HANDOFF_BANK)/rfc_bank.v: $(BANK_DIR)/final.v
	$(handoff_copy)
$(HANDOFF_BANK)/rfc_bank.spares.txt: $(BANK_DIR)/place.spares.rpt
	$(handoff_copy)
$(HANDOFF_BANK)/rfc_bank_%.lib: $(BANK_FINAL)/rfc_bank_%.lib
	$(handoff_copy)
$(HANDOFF_BANK)/rfc_bank_%.spef: $(BANK_FINAL)/rfc_bank_%.lib
	@mkdir -p $(@D)
	cp $(BANK_FINAL)/rfc_bank_$*.spef $@

$(HANDOFF_BANK)/rfc_bank.lef: $(BANK_ABSTRACT) flow/handoff_lef_check.tcl
	$(call handoff_check,flow/handoff_lef_check.tcl,rfc_bank,lef_check,LEVEL=rfc_bank ABSTRACT=$< SUPPLY_LAYER=)
	$(handoff_copy)

$(HANDOFF_BANK)/rfc_bank.physical.v: $(BANK_DIR)/final.odb flow/handoff_netlist.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/rfc_bank,netlist,LEVEL=rfc_bank LAYOUT_DIR=$(BANK_DIR) \
		OUTPUT_DIR=$(HANDOFF_WORK)/rfc_bank)
	mv $(HANDOFF_WORK)/rfc_bank/rfc_bank.physical.v $@

# TOP
# The top's views take the partition's abstract and, at each corner, its own timing view.
HANDOFF_TOP_BLOCKS := BLOCK_LEFS=$(BANK_ABSTRACT) BLOCK_VIEWS=$(BANK_FINAL)/rfc_bank_@CORNER@.lib
HANDOFF_BANK_VIEWS := $(HANDOFF_CORNERS:%=$(BANK_FINAL)/rfc_bank_%.lib)

$(HANDOFF_TOP)/nordend_rfc.gds: $(TOP_DIR)/final.gds
	$(handoff_copy)
$(HANDOFF_TOP)/nordend_rfc.v: $(TOP_DIR)/final.v
	$(handoff_copy)
$(HANDOFF_TOP)/nordend_rfc.spares.txt: $(TOP_DIR)/place.spares.rpt
	$(handoff_copy)

# The abstract must leave open the monitor's square on M1 to M5 and the lane that the unit offers
# for the monitor's wires: 40 M4 tracks east from the square to the channel between columns 1 and
# 2, then 40 M5 tracks north to the die edge. Each is x1 y1 x2 y2 in microns.
MONITOR_SQUARE := 132.0528 302.79 162.0528 332.79
MONITOR_LANE_M4 := 162.0528 316.836 182.196 318.756
MONITOR_LANE_M5 := 180.276 316.836 182.196 577.8

$(HANDOFF_TOP)/nordend_rfc.lef: $(TOP_DIR)/final.odb $(BANK_ABSTRACT) flow/nordend_rfc.handoff_abstract.tcl \
		flow/handoff_lef_check.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	$(call layout,flow/nordend_rfc.handoff_abstract.tcl,$(HANDOFF_WORK)/nordend_rfc,abstract,$(HANDOFF_TOP_BLOCKS) \
		LAYOUT_DIR=$(TOP_DIR) OUTPUT_DIR=$(HANDOFF_WORK)/nordend_rfc)
	$(call handoff_check,flow/handoff_lef_check.tcl,nordend_rfc,lef_check,LEVEL=nordend_rfc \
		ABSTRACT=$(HANDOFF_WORK)/nordend_rfc/nordend_rfc.lef SUPPLY_LAYER=M9 MONITOR_SQUARE="$(MONITOR_SQUARE)" \
		MONITOR_LANE_M4="$(MONITOR_LANE_M4)" MONITOR_LANE_M5="$(MONITOR_LANE_M5)")
	mv $(HANDOFF_WORK)/nordend_rfc/nordend_rfc.lef $@

$(HANDOFF_TOP)/nordend_rfc.physical.v: $(TOP_DIR)/final.odb $(BANK_ABSTRACT) flow/handoff_netlist.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/nordend_rfc,netlist,$(HANDOFF_TOP_BLOCKS) LEVEL=nordend_rfc \
		LAYOUT_DIR=$(TOP_DIR) OUTPUT_DIR=$(HANDOFF_WORK)/nordend_rfc)
	mv $(HANDOFF_WORK)/nordend_rfc/nordend_rfc.physical.v $@

# The timing views come from the constraints without their driving cells, one corner a session.
$(HANDOFF_WORK)/nordend_rfc/views.sdc: constraints/nordend_rfc.func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_TOP)/nordend_rfc_%.lib $(HANDOFF_TOP)/nordend_rfc_%.spef &: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
		$(HANDOFF_WORK)/nordend_rfc/views.sdc $(BANK_FINAL)/rfc_bank_%.lib $(BANK_ABSTRACT) \
		flow/nordend_rfc.handoff_views.tcl $(TOP_SESSION)
	@mkdir -p $(@D)
	$(call layout,flow/nordend_rfc.handoff_views.tcl,$(HANDOFF_WORK)/nordend_rfc,views_$*,CORNER=$* \
		$(HANDOFF_TOP_BLOCKS) LAYOUT_DIR=$(TOP_DIR) VIEWS_SDC=$(HANDOFF_WORK)/nordend_rfc/views.sdc \
		OUTPUT_DIR=$(HANDOFF_WORK)/nordend_rfc)
	mv $(HANDOFF_WORK)/nordend_rfc/nordend_rfc_$*.spef $(HANDOFF_WORK)/nordend_rfc/nordend_rfc_$*.lib $(@D)/

# CONSTRAINTS
# Each mode's constraints as read on the routed layout with every corner's parasitics, and written
# out without the sign-off's procedures for the port budgets. A session of the fast corner alone
# must then read them without a warning, so that no name from the slow corner's libraries is left.
HANDOFF_SDC_SESSION := flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/libraries.tcl

$(HANDOFF_BANK)/rfc_bank.%.sdc: constraints/rfc_bank.%.sdc $(BANK_DIR)/final.odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF_BANK)/rfc_bank_%.spef) $(HANDOFF_SDC_SESSION)
	@mkdir -p $(@D)
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/rfc_bank,sdc_$*,LEVEL=rfc_bank MODE=$* SDC=$< \
		CORNERS="$(HANDOFF_CORNERS)" BLOCK_VIEWS= LAYOUT_DIR=$(BANK_DIR) SPEF=$(HANDOFF_BANK)/rfc_bank_@CORNER@.spef \
		OUTPUT_DIR=$(HANDOFF_WORK)/rfc_bank)
	$(call handoff_check,flow/handoff_sdc_check.tcl,rfc_bank,sdc_check_$*,CORNER=FF BLOCK_VIEWS= \
		LAYOUT_DIR=$(BANK_DIR) SDC=$(HANDOFF_WORK)/rfc_bank/rfc_bank.$*.sdc)
	mv $(HANDOFF_WORK)/rfc_bank/rfc_bank.$*.sdc $@

$(HANDOFF_TOP)/nordend_rfc.%.sdc: constraints/nordend_rfc.%.sdc $(TOP_DIR)/final.odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/nordend_rfc_%.spef) $(HANDOFF_BANK_VIEWS) $(BANK_ABSTRACT) $(HANDOFF_SDC_SESSION)
	@mkdir -p $(@D)
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/nordend_rfc,sdc_$*,LEVEL=nordend_rfc MODE=$* SDC=$< \
		CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_TOP_BLOCKS) LAYOUT_DIR=$(TOP_DIR) \
		SPEF=$(HANDOFF_TOP)/nordend_rfc_@CORNER@.spef OUTPUT_DIR=$(HANDOFF_WORK)/nordend_rfc)
	$(call handoff_check,flow/handoff_sdc_check.tcl,nordend_rfc,sdc_check_$*,CORNER=FF $(HANDOFF_TOP_BLOCKS) \
		LAYOUT_DIR=$(TOP_DIR) SDC=$(HANDOFF_WORK)/nordend_rfc/nordend_rfc.$*.sdc)
	mv $(HANDOFF_WORK)/nordend_rfc/nordend_rfc.$*.sdc $@

# MANIFEST
# The commit at which the hand-off was put together, with any change to the working tree listed
# below it, since the layouts themselves can be older.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES)
	{ echo "commit $$(git rev-parse HEAD)"; git status --porcelain | sed 's/^/changed /'; \
		cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^); } > $@.new
	mv $@.new $@
	@echo "$@: $(words $^) files"

# PIN ORDER
# The committed tables in doc/ are generated from both levels' routed DEF.
pin-order: $(BANK_DIR)/final.def $(TOP_DIR)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(BANK_DIR)/final.def --output doc/pin_order_rfc_bank.csv
	$(PYTHON) scripts/pin_order.py $(TOP_DIR)/final.def --output doc/pin_order_nordend_rfc.csv
