# gsr_top synthesis with ORFS; the slices are hardened apart and stay black boxes here
include $(GSR_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = gsr_top
export DESIGN_NICKNAME = gsr_top

export GSR_RTL ?= $(GSR_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(GSR_RTL)/gsr_*.sv))
export SYNTH_BLACKBOXES = gsr_slice
export SDC_FILE = $(GSR_ROOT)/flow/gsr_top/func.sdc
