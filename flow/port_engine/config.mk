export DESIGN_NAME = port_engine
export SDC_FILE = $(ROOT)/constraints/port_engine.func.sdc
include $(ROOT)/flow/common.mk

# The partition reads its own RTL only, so a change in the top's files
# leaves it as it is.
export VERILOG_FILES = $(filter-out $(ROOT)/rtl/top/%,$(RTL_FILES))
