# ------------------------------------------------------------------------------
# config.mk   Synthesis of revision 2 with the release's settings
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# The patched copy of the RTL, laid by `make rev2-sources`
export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/build/rev2/rtl/*.sv))
