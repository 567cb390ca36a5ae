# $(call place_and_route,script,log): the layout scripts are OpenROAD Tcl
place_and_route = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(2) $(1)
PLACE_AND_ROUTE_VERSION := $(shell laypnr -version)
