# SYNTHESIS AND LAYOUT TOOLS
# Synthesis is gatesyn and layout laypnr. flow/flow.mk holds the targets and calls these two.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# $(call synthesize,TOP,OUTPUT_DIR,SDC,BLACKBOX,BLOCK_LIBS,BLOCK_LEFS,RTL)
define synthesize
mkdir -p $(2)
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUTPUT=$(2) \
  SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLOCK_LEFS="$(6)" \
  SYNTH_RTL="$(7)" gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
endef

# Options of laypnr's own that the layout scripts take from the environment: the tree builder
# spends skew on timing unless -max_skew bounds it.
LAYOUT_CTS_ARGS ?= -max_skew 30
# The partition's abstract keeps its own shapes within a micron of its edge (-edge_detail).
LAYOUT_ABSTRACT_ARGS ?= -edge_detail 1.0
# The partition's hold repair on routed wires keeps nothing in hand at ends that already meet its
# margin (-hold_missed_only). Without it the repair also pads every end that meets hold narrowly,
# which took 900 buffers and 0.6 % of the area for three ends short of the margin.
LAYOUT_HOLD_ARGS ?= -hold_missed_only
# The top's timing ECO trades area for slack further than the repairs' default (-area_per_period),
# since its few changed cells cost no area that counts.
LAYOUT_ECO_OPT_ARGS ?= -area_per_period 20

# $(call layout,SCRIPT,BUILD_DIR,LOG_NAME,SETTINGS)
# Every run's log is also kept under BUILD_DIR/logs with its start time.
define layout
mkdir -p $(2)/logs
started=$$(date +%Y%m%d-%H%M%S); \
PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BUILD_DIR=$(2) CORNER=SS CORNERS= CTS_ARGS="$(LAYOUT_CTS_ARGS)" ABSTRACT_ARGS="$(LAYOUT_ABSTRACT_ARGS)" HOLD_ARGS="$(LAYOUT_HOLD_ARGS)" ECO_OPT_ARGS="$(LAYOUT_ECO_OPT_ARGS)" BLOCK_LIBS= BLOCK_LEFS= $(4) \
  laypnr -exit $(1) > $(2)/$(3).log 2>&1; status=$$?; \
  cp $(2)/$(3).log $(2)/logs/$(3).$$started.log; \
  if [ $$status -ne 0 ]; then tail -20 $(2)/$(3).log; exit 1; fi
endef
