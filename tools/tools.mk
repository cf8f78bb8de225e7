# SYNTHESIS AND LAYOUT TOOLS
# Synthesis is gatesyn and layout laypnr. flow/flow.mk holds the targets and calls these two.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# $(call synthesize,TOP,OUTPUT_DIR,SDC,BLACKBOX,BLOCK_LIBS,BLOCK_LEFS)
define synthesize
mkdir -p $(2)
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUTPUT=$(2) \
  SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLOCK_LEFS="$(6)" \
  SYNTH_RTL="$(RTL_FILES)" gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call layout,SCRIPT,BUILD_DIR,LOG_NAME,SETTINGS)
define layout
mkdir -p $(2)
PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BUILD_DIR=$(2) CORNER=SS BLOCK_LIBS= BLOCK_LEFS= $(4) \
  laypnr -exit $(1) > $(2)/$(3).log 2>&1 \
  || { tail -20 $(2)/$(3).log; exit 1; }
endef
