# the level's names are set here from LEVEL and never taken from the environment, where the make of
# another level (make ci) has exported its own. the layout folder is set in the Makefile
ifeq ($(filter file command override,$(firstword $(origin LAYOUT_DIR))),)
$(error LAYOUT_DIR must be set from LEVEL before flow/layout.mk is included, not taken from the environment)
endif
LAYOUT_DESIGN := $(TOP)
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_NETLIST := build/$(LEVEL)/synth/$(TOP).v
LAYOUT_SDC := $(call mode_sdc,flow)
LAYOUT_HOOKS ?= $(wildcard tools/layout_hooks.tcl)
VIEW_HOOKS ?= $(wildcard tools/view_hooks.tcl)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

include tools/layout.mk

export LAYOUT_DESIGN LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_HOOKS VIEW_HOOKS LAYOUT_THREADS PLATFORM_DIR

LAYOUT_INPUTS := flow/settings.tcl flow/common.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC) $(call mode_sdc,func)
LAYOUT_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(call layout_stage,stage,script,inputs): a stage runs when the content of its inputs changes
define layout_stage
$(LAYOUT_STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(2) $(3) $(LAYOUT_INPUTS),$(LAYOUT_THREADS) $(PLACE_AND_ROUTE_VERSION))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1)
	@mkdir -p $(LAYOUT_DIR)
	@echo "$(1): log in $(LAYOUT_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	if $$(call place_and_route,$(2),$(LAYOUT_DIR)/$(1).log) > $(LAYOUT_DIR)/$(1).out 2>&1; then \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(LAYOUT_DIR)/$(1).out; rm -f $$@; exit 1; \
	fi
endef

ifeq ($(ECO_BASE),)
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_place_global,flow/place_global.tcl,$(LAYOUT_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/4_place_global.odb))
$(eval $(call layout_stage,6_place,flow/place.tcl,$(LAYOUT_DIR)/5_scan_stitch.odb flow/spares.tcl))
$(eval $(call layout_stage,7_cts,flow/cts.tcl,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_route,flow/route.tcl,$(LAYOUT_DIR)/7_cts.odb))
$(eval $(call layout_stage,9_eco,flow/eco.tcl,$(LAYOUT_DIR)/8_route.odb))
$(eval $(call layout_stage,10_final,flow/finish.tcl,$(LAYOUT_DIR)/9_eco.odb))
else
# a metal-only revision: the base's routed layout with the patch on its spare cells, the patch nets routed
# on the lower layers with every other wire held, and the base's placement kept
ECO_BASE_DIR := build/$(ECO_BASE)/layout
PATCH_DIR := $(BUILD)/patch
export ECO_BASE_DIR PATCH_DIR
# the spare types of settings.tcl, and how far from the centre of its pins a patch may take one
SPARE_CELLS := $(shell echo 'source flow/settings.tcl; puts [dict keys $$spare_unit_group]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
SPARE_REACH := 25
# a patch with more loads than this drives them through a spare BUFx2: an inverter at the end of a mapped
# cone gave 341 ps of slew on 44 loads, over the 320 ps limit
SPARE_BUFFER_LOADS := 40
# the layers that keep the base's shapes, and the metal among them
ECO_HELD_METALS := M5 M6 M7 M8 M9

.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE) layout-finish layout-place

$(ECO_BASE_DIR)/$(TOP).def $(ECO_BASE_DIR)/$(TOP).v $(ECO_BASE_DIR)/10_final.odb: eco-base ;

$(LAYOUT_DIR)/5_scan_stitch.def $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/$(TOP)_placed.def $(LAYOUT_DIR)/$(TOP)_placed.v: \
		$(LAYOUT_DIR)/%: $(ECO_BASE_DIR)/10_final.odb
	@mkdir -p $(@D)
	cmp -s $(ECO_BASE_DIR)/$* $@ || cp $(ECO_BASE_DIR)/$* $@

# the patch: changed registers' cones from the resynthesized rtl, mapped onto the spare types and given spares
$(LAYOUT_STAMPS)/patch: FORCE $(ECO_BASE_DIR)/10_final.odb $(SYNTH)/$(TOP).v
	$(call stamp,$(ECO_BASE_DIR)/$(TOP).v $(ECO_BASE_DIR)/$(TOP).def $(SYNTH)/$(TOP).v scripts/eco_patch.py \
	  scripts/gate_netlist.py tools/eco_map.tcl flow/settings.tcl,$(SYNTH_VERSION))

$(PATCH_DIR)/patch.v: $(LAYOUT_STAMPS)/patch
	rm -rf $(PATCH_DIR)
	mkdir -p $(PATCH_DIR)
	$(PYTHON) scripts/eco_patch.py find --base $(ECO_BASE_DIR)/$(TOP).v --patched $(SYNTH)/$(TOP).v \
	  $(addprefix --liberty ,$(KIT_LIBS)) --hold scan_en --hold scan_mode --inserted 'scan_lockup*' \
	  --def $(ECO_BASE_DIR)/$(TOP).def $(addprefix --held-layer ,$(ECO_HELD_METALS)) --out $(PATCH_DIR) \
	  > $(PATCH_DIR)/find.log 2>&1 || { tail -n 20 $(PATCH_DIR)/find.log; exit 1; }
	grep '^find:' $(PATCH_DIR)/find.log | grep -v ', [0-9]* endpoints$$'
	for module in $$(sed -n 's/^module \(patch_[0-9]*\) .*/\1/p' $(PATCH_DIR)/patch.v); do \
	  $(call map_patch,$(PATCH_DIR)/mapped,$(PATCH_DIR)/patch.v,$$module,$(SPARE_CELLS)) || exit 1; \
	done

# spares are given and the patch routed until the router reaches every pin: a spare beside a marker that is
# left is given up for the next free one, three times at most
$(LAYOUT_STAMPS)/11_patch: $(PATCH_DIR)/patch.v flow/eco_patch.tcl flow/eco_check.tcl scripts/eco_route.py FORCE
	$(call stamp,$(PATCH_DIR)/patch.v $(wildcard $(PATCH_DIR)/mapped/*.v) flow/eco_patch.tcl flow/eco_check.tcl \
	  scripts/eco_route.py scripts/eco_patch.py $(LAYOUT_INPUTS),$(LAYOUT_THREADS) $(PLACE_AND_ROUTE_VERSION))

$(LAYOUT_DIR)/11_patch.odb: $(LAYOUT_STAMPS)/11_patch
	@mkdir -p $(LAYOUT_DIR)
	rm -f $(PATCH_DIR)/avoid.txt; touch $(PATCH_DIR)/avoid.txt
	for attempt in 1 2 3; do \
	  $(PYTHON) scripts/eco_patch.py assign --patch $(PATCH_DIR) --def $(ECO_BASE_DIR)/$(TOP).def \
	    $(addprefix --liberty ,$(KIT_LIBS)) --reach $(SPARE_REACH) --buffer-loads $(SPARE_BUFFER_LOADS) --avoid $(PATCH_DIR)/avoid.txt \
	    --out $(PATCH_DIR)/edits.json > $(PATCH_DIR)/assign.log 2>&1 || { cat $(PATCH_DIR)/assign.log; exit 1; }; \
	  $(call place_and_route,flow/eco_patch.tcl,$(LAYOUT_DIR)/11_patch.log) > $(LAYOUT_DIR)/11_patch.out 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/11_patch.out; exit 1; }; \
	  $(call place_and_route,flow/eco_check.tcl,$(LAYOUT_DIR)/11_patch_check.log) > $(LAYOUT_DIR)/11_patch_check.out 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/11_patch_check.out; exit 1; }; \
	  grep '^eco check' $(LAYOUT_DIR)/11_patch_check.out; \
	  test -s $(LAYOUT_DIR)/11_patch_faults.txt || break; \
	  cat $(LAYOUT_DIR)/11_patch_faults.txt >> $(PATCH_DIR)/avoid.txt; \
	done; \
	cat $(PATCH_DIR)/assign.log; \
	if test -s $(LAYOUT_DIR)/11_patch_faults.txt; then rm -f $@; exit 1; fi

$(eval $(call layout_stage,10_final,flow/eco_finish.tcl,$(LAYOUT_DIR)/11_patch.odb))
endif

# hand-off names
ifeq ($(ECO_BASE),)
$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placed.def $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placed.v: $(LAYOUT_DIR)/6_place.odb
	cp $(LAYOUT_DIR)/6_place$(suffix $@) $@
endif

$(LAYOUT_DIR)/$(LAYOUT_DESIGN).def $(LAYOUT_DIR)/$(LAYOUT_DESIGN).v: $(LAYOUT_DIR)/10_final.odb
	cp $(LAYOUT_DIR)/10_final$(suffix $@) $@

$(LAYOUT_DIR)/$(LAYOUT_DESIGN).lef $(LAYOUT_DIR)/$(LAYOUT_DESIGN).spef: $(LAYOUT_DIR)/10_final.odb
	cp $(LAYOUT_DIR)/10_final$(suffix $@) $@

# hand-off constraints of each mode, with every port budget resolved on the routed block
$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_%.sdc: flow/handoff_sdc.tcl $(foreach mode,func shift,$(call mode_sdc,$(mode))) $(LAYOUT_DIR)/10_final.odb
	HANDOFF_MODE=$* HANDOFF_SDC=$(call mode_sdc,$*) $(call place_and_route,$<,$(LAYOUT_DIR)/sdc_$*.log) > $(LAYOUT_DIR)/sdc_$*.out 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/sdc_$*.out; exit 1; }

# timing views, one corner a session
$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_%.lib: flow/views.tcl $(VIEW_HOOKS) $(LAYOUT_DIR)/10_final.odb $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_func.sdc
	VIEW_CORNER=$* $(call place_and_route,$<,$(LAYOUT_DIR)/views_$*.log) > $(LAYOUT_DIR)/views_$*.out 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/views_$*.out; exit 1; }

$(LAYOUT_DIR)/$(LAYOUT_DESIGN).gds: flow/gds_merge.py $(LAYOUT_DIR)/$(LAYOUT_DESIGN).def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(LAYOUT_DIR)/$(LAYOUT_DESIGN).def -rd design=$(LAYOUT_DESIGN) -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(LAYOUT_DIR)/gds_merge.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds_merge.log; exit 1; }

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*.picture.log 2>&1

# the routed block for the documents, small enough to keep in the repository
doc/$(LEVEL)_layout.png: $(LAYOUT_DIR)/$(LAYOUT_DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(LAYOUT_DIR))/$(LAYOUT_DESIGN)_routed.png PICTURE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$(LAYOUT_DESIGN).picture.log 2>&1
	convert $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_routed.png -colors 128 $@

.PHONY: layout layout-floorplan layout-pdn layout-scan-swap layout-place-global layout-scan-stitch layout-place \
  layout-cts layout-route layout-eco layout-finish layout-gds layout-views layout-picture check-floorplan check-floorplan-bad
layout: layout-finish layout-gds layout-views layout-picture
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
layout-place-global: $(LAYOUT_DIR)/4_place_global.odb
layout-scan-stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
layout-place: $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placed.def $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placed.v
layout-cts: $(LAYOUT_DIR)/7_cts.odb
layout-route: $(LAYOUT_DIR)/8_route.odb
layout-eco: $(LAYOUT_DIR)/9_eco.odb
layout-finish: $(LAYOUT_DIR)/$(LAYOUT_DESIGN).def $(LAYOUT_DIR)/$(LAYOUT_DESIGN).v
layout-gds: $(LAYOUT_DIR)/$(LAYOUT_DESIGN).gds
layout-views: $(foreach corner,slow typical fast,$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_$(mode).sdc) $(LAYOUT_DIR)/$(LAYOUT_DESIGN).lef $(LAYOUT_DIR)/$(LAYOUT_DESIGN).spef
layout-picture: $(LAYOUT_DIR)/6_place.png

# floorplan and scan targets, held against the placed design and the stage count of the level's netlist. a
# level that replaces another in place keeps that level's core in place of its own at 46%
FLOORPLAN_OUTLINE_OF_chaco_cgra_s6_lp := chaco_cgra_s6
FLOORPLAN_OUTLINE_OF := $(FLOORPLAN_OUTLINE_OF_$(LAYOUT_DESIGN))
check-floorplan: $(LAYOUT_DIR)/6_place.odb scripts/check_floorplan.py
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(LAYOUT_NETLIST) \
	  --start $(LAYOUT_DIR)/5_scan_stitch.def --placed $(LAYOUT_DIR)/6_place.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --outline-of ,$(FLOORPLAN_OUTLINE_OF)) \
	  > $(CHECK_DIR)/floorplan.rpt; status=$$?; cat $(CHECK_DIR)/floorplan.rpt; exit $$status

# the same check on the level's floorplan that breaks the targets must fail, and name each broken target
FLOORPLAN_BAD := tests/cases/floorplan_bad_$(LAYOUT_DESIGN).def
check-floorplan-bad: scripts/check_floorplan.py $(FLOORPLAN_BAD) tests/cases/floorplan_bad.expect
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(LAYOUT_NETLIST) --start $(FLOORPLAN_BAD) \
	  --placed $(FLOORPLAN_BAD) $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --outline-of ,$(FLOORPLAN_OUTLINE_OF)) \
	  > $(CHECK_DIR)/floorplan_bad.rpt 2>&1; \
	status=$$?; cat $(CHECK_DIR)/floorplan_bad.rpt; \
	if [ $$status -eq 0 ]; then echo "the check passed a floorplan that breaks the targets"; exit 1; fi; \
	for item in $$(grep -v '^#' tests/cases/floorplan_bad.expect); do \
	  grep -q "^FAIL $$item:" $(CHECK_DIR)/floorplan_bad.rpt || { echo "the check missed $$item"; exit 1; }; \
	done; \
	echo "the check refused the bad floorplan on every expected target"
