# the project's own checks: simulator and layout tool command lines

CHECK_THREADS ?= 4

# $(call check_simulate,top,file list,log): four-state simulation, exit 1 on an error
check_simulate = poppy sim -f $(2) --top $(1) --threads $(CHECK_THREADS) > $(3) 2>&1

# $(call check_layout_tool,script,log): OpenROAD Tcl on the layout, with the variables of the make call
check_layout_tool = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# the version that the stamps of the layout checks hold
CHECK_LAYOUT_TOOL_VERSION := $(shell laypnr -version)
