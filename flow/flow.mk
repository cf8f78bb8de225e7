# LAYOUT FLOW
# Every stage saves its database and DEF under build/LEVEL/. A stage depends on a fingerprint
# of its inputs' content, which is rewritten only when that content changes, so an edit that
# leaves a stage's inputs as they were does not run it again.

BUILD_DIR ?= build
BANK_DIR := $(BUILD_DIR)/rfc_bank
TOP_DIR := $(BUILD_DIR)/nordend_rfc
RTL_FILES := rtl/rfc_pkg.sv $(filter-out rtl/rfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition is built from its own files only, so that a change at the top leaves it as it is.
BANK_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rfc_bank.json'))['files']))")
LAYOUT_COMMON := flow/libraries.tcl flow/scan.tcl flow/regions.tcl

# $(call fingerprint,SETTINGS) as a recipe: the inputs' checksums and the stage's settings
define fingerprint
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE flow rfc_bank-synth rfc_bank-floorplan rfc_bank-place rfc_bank-views \
	nordend_rfc-synth nordend_rfc-floorplan nordend_rfc-place floorplan-check
FORCE:
.PRECIOUS: $(BANK_DIR)/views_%.fingerprint

flow: nordend_rfc-gds nordend_rfc-eco rfc_bank-views rfc_bank-gds rfc_bank-final-views floorplan-check

# PARTITION
rfc_bank-synth: $(BANK_DIR)/synth/rfc_bank.v
rfc_bank-floorplan: $(BANK_DIR)/floorplan.odb
rfc_bank-place: $(BANK_DIR)/place.odb
rfc_bank-views: $(BANK_DIR)/rfc_bank_SS.lib $(BANK_DIR)/rfc_bank_TT.lib $(BANK_DIR)/rfc_bank_FF.lib

$(BANK_DIR)/synth.fingerprint: $(BANK_RTL_FILES) constraints/rfc_bank.func.sdc tools/synth.tcl FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(BANK_DIR)/synth/rfc_bank.v: $(BANK_DIR)/synth.fingerprint
	$(call synthesize,rfc_bank,$(BANK_DIR)/synth,constraints/rfc_bank.func.sdc,,,,$(BANK_RTL_FILES))

$(BANK_DIR)/floorplan.fingerprint: $(BANK_DIR)/synth/rfc_bank.v constraints/rfc_bank.func.sdc \
		flow/rfc_bank.floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/floorplan.fingerprint
	$(call layout,flow/rfc_bank.floorplan.tcl,$(BANK_DIR),floorplan,NETLIST=$(BANK_DIR)/synth/rfc_bank.v)

$(BANK_DIR)/place.fingerprint: $(BANK_DIR)/floorplan.odb constraints/rfc_bank.func.sdc \
		flow/rfc_bank.place.tcl flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(BANK_DIR)/place.odb $(BANK_DIR)/rfc_bank.lef &: $(BANK_DIR)/place.fingerprint
	$(call layout,flow/rfc_bank.place.tcl,$(BANK_DIR),place,)

# The timing views come from the constraints without their driving cells.
$(BANK_DIR)/views.sdc: constraints/rfc_bank.func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(BANK_DIR)/views_%.fingerprint: $(BANK_DIR)/place.odb $(BANK_DIR)/views.sdc flow/rfc_bank.views.tcl \
		flow/libraries.tcl FORCE
	$(call fingerprint,$(PLATFORM_DIR) $* $(LAYOUT_CTS_ARGS))
$(BANK_DIR)/rfc_bank_%.lib: $(BANK_DIR)/views_%.fingerprint
	$(call layout,flow/rfc_bank.views.tcl,$(BANK_DIR),views_$*,CORNER=$*)

# PARTITION CLOCK TREE, ROUTING AND HAND-OFF
# The routed partition gives the final abstract, timing views and GDS under build/rfc_bank/final/.
BANK_FINAL := $(BANK_DIR)/final
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
PYTHON_EXE ?= python3

.PHONY: rfc_bank-cts rfc_bank-route rfc_bank-gds rfc_bank-final-views
.PRECIOUS: $(BANK_FINAL)/views_%.fingerprint

rfc_bank-cts: $(BANK_DIR)/cts.odb
rfc_bank-route: $(BANK_DIR)/final.odb
rfc_bank-gds: $(BANK_DIR)/final.gds
rfc_bank-final-views: $(BANK_FINAL)/rfc_bank_SS.lib $(BANK_FINAL)/rfc_bank_TT.lib $(BANK_FINAL)/rfc_bank_FF.lib

# Clock tree and routing repair at the slow and the fast corner together.
REPAIR_CORNERS := SS FF

$(BANK_DIR)/cts.fingerprint: $(BANK_DIR)/place.odb constraints/rfc_bank.func.sdc flow/rfc_bank.cts.tcl \
		flow/spares.tcl flow/libraries.tcl FORCE
	$(call fingerprint,$(PLATFORM_DIR) $(REPAIR_CORNERS) $(LAYOUT_CTS_ARGS))
$(BANK_DIR)/cts.odb: $(BANK_DIR)/cts.fingerprint
	$(call layout,flow/rfc_bank.cts.tcl,$(BANK_DIR),cts,CORNERS="$(REPAIR_CORNERS)")

$(BANK_DIR)/route.fingerprint: $(BANK_DIR)/cts.odb constraints/rfc_bank.func.sdc flow/rfc_bank.route.tcl \
		flow/final_outputs.tcl flow/spares.tcl flow/libraries.tcl FORCE
	$(call fingerprint,$(PLATFORM_DIR) $(REPAIR_CORNERS) $(LAYOUT_ABSTRACT_ARGS) $(LAYOUT_HOLD_ARGS))
$(BANK_DIR)/final.odb $(BANK_DIR)/final.def $(BANK_DIR)/final.v $(BANK_FINAL)/rfc_bank.lef &: $(BANK_DIR)/route.fingerprint
	@mkdir -p $(BANK_FINAL)
	$(call layout,flow/rfc_bank.route.tcl,$(BANK_DIR),route,CORNERS="$(REPAIR_CORNERS)")

# The fakeram has an abstract only, so its cell stays empty in the GDS.
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --top rfc_bank --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram*' \
		--output $@ > $(BANK_DIR)/gds.log 2>&1 || { tail -20 $(BANK_DIR)/gds.log; exit 1; }

$(BANK_FINAL)/views_%.fingerprint: $(BANK_DIR)/final.odb $(BANK_DIR)/views.sdc flow/rfc_bank.final_views.tcl \
		flow/libraries.tcl FORCE
	$(call fingerprint,$(PLATFORM_DIR) $*)
$(BANK_FINAL)/rfc_bank_%.lib: $(BANK_FINAL)/views_%.fingerprint
	$(call layout,flow/rfc_bank.final_views.tcl,$(BANK_DIR),final_views_$*,CORNER=$*)

# PARTITION ABSTRACT
# Every layer that the partition uses is closed over its whole outline, except each signal pin's
# shape with the layer's spacing to a wide shape on both sides (18 nm on M3, 72 nm on M5), and the
# supply pins' straps. Another net's metal in such an opening stays obstructed exactly as drawn.
# The top then reaches a pin only straight down its own track from outside the edge, and lays no
# wire or via beside the partition's own (run route_top_28 had 1,395 top nets more than 84 nm
# inside an outline). Each pin runs one database unit in under the obstruction behind it, since a
# pin that ends exactly at an obstruction reads as an end-of-line fault. The supply metal that
# stands past the outline (half of each edge rail and of its vias, up to 23 nm) is obstructed as
# drawn, so that the top keeps its spacing to it.
ABSTRACT_EDGE := 1.0
$(BANK_DIR)/abstract/rfc_bank.lef: $(BANK_FINAL)/rfc_bank.lef $(BANK_DIR)/final.def scripts/partition_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/partition_abstract.py $< --def $(BANK_DIR)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(addprefix --cell-lef ,$(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS))) \
		--edge $(ABSTRACT_EDGE) --output $@

# TOP
# The top takes the routed partition as a black box, by its final abstract and slow view.
BANK_VIEWS := $(BANK_FINAL)/rfc_bank_SS.lib
BANK_ABSTRACT := $(BANK_DIR)/abstract/rfc_bank.lef
TOP_BLOCKS := BLOCK_LIBS=$(BANK_VIEWS) BLOCK_LEFS=$(BANK_ABSTRACT)

nordend_rfc-synth: $(TOP_DIR)/synth/nordend_rfc.v
nordend_rfc-floorplan: $(TOP_DIR)/floorplan.odb
nordend_rfc-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.fingerprint: $(RTL_FILES) constraints/nordend_rfc.func.sdc tools/synth.tcl \
		$(BANK_VIEWS) $(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(TOP_DIR)/synth/nordend_rfc.v: $(TOP_DIR)/synth.fingerprint
	$(call synthesize,nordend_rfc,$(TOP_DIR)/synth,constraints/nordend_rfc.func.sdc,rfc_bank,$(BANK_VIEWS),$(BANK_ABSTRACT),$(RTL_FILES))

$(TOP_DIR)/floorplan.fingerprint: $(TOP_DIR)/synth/nordend_rfc.v constraints/nordend_rfc.func.sdc \
		flow/nordend_rfc.floorplan.tcl flow/nordend_rfc.pins.csv $(LAYOUT_COMMON) $(BANK_VIEWS) $(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.fingerprint
	$(call layout,flow/nordend_rfc.floorplan.tcl,$(TOP_DIR),floorplan,NETLIST=$(TOP_DIR)/synth/nordend_rfc.v $(TOP_BLOCKS))

$(TOP_DIR)/place.fingerprint: $(TOP_DIR)/floorplan.odb constraints/nordend_rfc.func.sdc \
		flow/nordend_rfc.place.tcl flow/spares.tcl $(LAYOUT_COMMON) $(BANK_VIEWS) $(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.fingerprint
	$(call layout,flow/nordend_rfc.place.tcl,$(TOP_DIR),place,$(TOP_BLOCKS))

# TOP CLOCK TREE, ROUTING AND GDS
# From the tree on, the top repairs at SS and FF together, each corner with the partition's own
# view. The GDS takes the partition's routed layout for its eight instances.
BANK_CORNER_VIEWS := $(BANK_FINAL)/rfc_bank_SS.lib $(BANK_FINAL)/rfc_bank_FF.lib
TOP_REPAIR_BLOCKS := BLOCK_LEFS=$(BANK_ABSTRACT) BLOCK_VIEWS=$(BANK_FINAL)/rfc_bank_@CORNER@.lib CORNERS="$(REPAIR_CORNERS)"

.PHONY: nordend_rfc-cts nordend_rfc-route nordend_rfc-eco nordend_rfc-gds

nordend_rfc-cts: $(TOP_DIR)/cts.odb
nordend_rfc-route: $(TOP_DIR)/detail.odb
nordend_rfc-eco: $(TOP_DIR)/final.odb $(TOP_DIR)/final.summary.rpt
nordend_rfc-gds: $(TOP_DIR)/final.gds

TOP_SESSION := flow/nordend_rfc.session.tcl flow/port_reference.tcl flow/libraries.tcl

$(TOP_DIR)/cts.fingerprint: $(TOP_DIR)/place.odb constraints/nordend_rfc.func.sdc flow/nordend_rfc.cts.tcl \
		flow/partition_clocks.tcl flow/spares.tcl $(TOP_SESSION) $(BANK_CORNER_VIEWS) $(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR) $(REPAIR_CORNERS) $(LAYOUT_CTS_ARGS))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.fingerprint
	$(call layout,flow/nordend_rfc.cts.tcl,$(TOP_DIR),cts,$(TOP_REPAIR_BLOCKS))

# Global routing with its repairs, then the detailed route in a session of its own.
$(TOP_DIR)/route.fingerprint: $(TOP_DIR)/cts.odb constraints/nordend_rfc.func.sdc flow/nordend_rfc.route.tcl \
		flow/nordend_rfc.detail.tcl flow/tracks.tcl flow/spares.tcl $(TOP_SESSION) $(BANK_CORNER_VIEWS) $(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR) $(REPAIR_CORNERS))
$(TOP_DIR)/detail.odb $(TOP_DIR)/detail.def &: $(TOP_DIR)/route.fingerprint
	$(call layout,flow/nordend_rfc.route.tcl,$(TOP_DIR),route,$(TOP_REPAIR_BLOCKS))
	$(call layout,flow/nordend_rfc.detail.tcl,$(TOP_DIR),detail,$(TOP_REPAIR_BLOCKS))

# The routed wires are extracted as the sign-off command extracts them: OpenROAD's extraction of
# the DEF with the kit's rules and the platform's via resistances. The router's own extraction read
# the long M7 wires over the partitions up to 50 ps faster (run top_full_3). The date line is
# blanked, so that an unchanged layout gives the same file.
OPENROAD ?= openroad
define extract
PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BANK_ABSTRACT)" LAYOUT_DEF=$(1) SPEF_OUT=$(2) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
sed -i 's/^\*DATE .*/*DATE ""/' $(2)
endef

$(TOP_DIR)/detail.spef: $(TOP_DIR)/detail.def $(BANK_ABSTRACT) flow/extract.tcl flow/kit_views.tcl
	$(call extract,$<,$@,$(TOP_DIR)/detail_extract.log)

# The timing ECO on the extracted routed layout, then fill, gives the final database.
$(TOP_DIR)/eco.fingerprint: $(TOP_DIR)/detail.odb $(TOP_DIR)/detail.spef constraints/nordend_rfc.func.sdc \
		flow/nordend_rfc.eco.tcl flow/final_outputs.tcl flow/partition_clocks.tcl flow/spares.tcl $(TOP_SESSION) $(BANK_CORNER_VIEWS) \
		$(BANK_ABSTRACT) FORCE
	$(call fingerprint,$(PLATFORM_DIR) $(REPAIR_CORNERS) $(LAYOUT_ECO_OPT_ARGS))
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/eco.fingerprint
	$(call layout,flow/nordend_rfc.eco.tcl,$(TOP_DIR),eco,$(TOP_REPAIR_BLOCKS))

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.def $(BANK_ABSTRACT) flow/extract.tcl flow/kit_views.tcl
	$(call extract,$<,$@,$(TOP_DIR)/final_extract.log)

# The final reports time the final layout on the sign-off extraction with OpenROAD's timer, as the
# sign-off command does: the router's timer reads outputs up to 35 ps below it (record
# timing_agreement_1). Setup at SS and hold at FF, each in a session of its own.
$(TOP_DIR)/final_%.summary.rpt: $(TOP_DIR)/final.def $(TOP_DIR)/final.spef flow/nordend_rfc.final_reports.tcl \
		flow/kit_views.tcl $(BANK_FINAL)/rfc_bank_%.lib $(BANK_ABSTRACT)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BUILD_DIR=$(TOP_DIR) CORNER=$* BLOCK_LEFS=$(BANK_ABSTRACT) \
		BLOCK_LIBS=$(BANK_FINAL)/rfc_bank_$*.lib $(OPENROAD) -exit -no_init flow/nordend_rfc.final_reports.tcl \
		> $(TOP_DIR)/final_reports_$*.log 2>&1 || { tail -20 $(TOP_DIR)/final_reports_$*.log; exit 1; }
$(TOP_DIR)/final.summary.rpt: $(TOP_DIR)/final_SS.summary.rpt $(TOP_DIR)/final_FF.summary.rpt
	cat $^ > $@

# The top's DEF names the partition by its abstract, whose cell is then filled from the
# partition's own GDS, with the fakeram left empty as in the partition.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(BANK_DIR)/final.gds $(BANK_ABSTRACT) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --top nordend_rfc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS) $(BANK_ABSTRACT)) $(addprefix --gds ,$(GDS_CELLS)) --block-gds $(BANK_DIR)/final.gds \
		--allow-empty 'fakeram*' --output $@ > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# BUMP FEED POINTS
# The top's static drop analysis is fed at its bumps, which the floorplan's M8 and M9 straps
# locate. The committed list in signoff/ must be the one that the floorplan gives.
# The bump array is the plan's: 16 um pads, 50 um apart for each rail, VDD and VSS interleaved.
BUMP_SOURCES := signoff/nordend_rfc.bumps.toml
BUMP_ARRAY := --bump VDD 37.5 37.5 --bump VSS 12.5 12.5 --pitch 50 --size 16
.PHONY: bump-sources
bump-sources: $(TOP_DIR)/floorplan.odb
	python3 scripts/bump_sources.py $(TOP_DIR)/floorplan.def $(BUMP_ARRAY) --output $(BUMP_SOURCES)

# FLOORPLAN CHECK
# The partition is checked routed, where its utilization binds.
floorplan-check: $(BANK_DIR)/final.def $(TOP_DIR)/place.odb
	python3 scripts/bump_sources.py $(TOP_DIR)/floorplan.def $(BUMP_ARRAY) --output $(TOP_DIR)/bumps.toml
	@cmp -s $(TOP_DIR)/bumps.toml $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) differs from the floorplan's bumps: run make bump-sources"; exit 1; }
	python3 scripts/check_floorplan.py rfc_bank --def $(BANK_DIR)/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	python3 scripts/check_floorplan.py nordend_rfc --def $(TOP_DIR)/place.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(BANK_ABSTRACT)
