# gsr_slice synthesis with ORFS
include $(GSR_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = gsr_slice
export DESIGN_NICKNAME = gsr_slice

export GSR_RTL ?= $(GSR_ROOT)/rtl
export VERILOG_FILES = $(GSR_RTL)/gsr_pkg.sv \
                       $(GSR_RTL)/gsr_clock_gate.sv \
                       $(GSR_RTL)/gsr_ram_ring.sv \
                       $(GSR_RTL)/gsr_ram_tag.sv \
                       $(wildcard $(GSR_RTL)/gsr_slice_*.sv) \
                       $(GSR_RTL)/gsr_slice.sv
export SDC_FILE = $(GSR_ROOT)/flow/gsr_slice/func.sdc
