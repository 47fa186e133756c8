export TPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = tpd
export DESIGN_NICKNAME = tpd
export PLATFORM = asap7

export VERILOG_FILES ?= $(TPD_ROOT)/rtl/tpd_pkg.sv $(filter-out %/tpd_pkg.sv,$(sort $(wildcard $(TPD_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(TPD_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner, which sets the clock for abc
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT for flops and clock buffers, SLVT only where abc needs speed
export ASAP7_USE_VT = LVT SLVT

# the stock full and half adder map and abc before mapping made slower logic at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# RVT serves only the port driver named in the constraints and the clock gate that the
# RTL instantiates, since the kit simulates that flavour alone; the floorplan makes the gates LVT
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# the kit has no layout for either macro
export GDS_ALLOW_EMPTY = fakeram7_.*|fakeregfile_.*

export NUM_CORES ?= 8
