# ==============================================================================
# config.mk  ORFS settings for the crypto partition
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = mee_partition
export DESIGN_NICKNAME = mee_partition

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES      ?= $(sort $(wildcard rtl/common/*.sv)) \
                             $(sort $(wildcard rtl/partition/*.sv))
export SDC_FILE            = flow/sdc/mee_partition_func.sdc
export SYNTH_HDL_FRONTEND  = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The SRAM views are typical only and serve both corners.
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export BLOCK_LEFS           =
export BLOCK_SLOW_LIBS      =
export BLOCK_FAST_LIBS      =
export BLOCK_TYPICAL_LIBS   =

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# LVT first gives the flops and clock buffers; SLVT stays for the paths that
# need it. DFFHQx4 goes in DONT_USE_CELLS on make's command line, since the
# platform file sets that list again after this one.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL     = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
