# checks of the project's own, beside the sign-off command: each writes $(CHECK_DIR)/NAME.rpt, which
# ends with PASS or FAIL, and fails the target on FAIL. every path and name follows the level

CHECK_LEVEL ?= $(LEVEL)
CHECK_CONFIG ?= signoff/$(CHECK_LEVEL).toml
CHECK_DESIGN ?= $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' $(CHECK_CONFIG))
CHECK_BENCH_TOP ?= $(shell $(CHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(CHECK_DESIGN))
CHECK_DIR ?= build/$(CHECK_LEVEL)/checks
CHECK_LAYOUT_DIR ?= build/$(CHECK_LEVEL)/layout
CHECK_SYNTH_NETLIST ?= build/$(CHECK_LEVEL)/synth/$(CHECK_TOP).v
CHECK_PLACED_NETLIST ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP)_placed.v
CHECK_PLACED_DEF ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP)_placed.def
CHECK_FINAL_NETLIST ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP).v
CHECK_FINAL_DEF ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP).def
CHECK_FINAL_GDS ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP).gds
CHECK_KLAYOUT ?= klayout
CHECK_SDC ?= $(call level_sdc,func,$(CHECK_LEVEL))
# parasitics of the layout flow by corner; without them the routed wires are extracted afresh
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=
CHECK_PYTHON ?= python3
# the folder of the rtl that the design description lists, a copy for a metal-only revision
CHECK_RTL_DIR ?= $(CHECK_RTL_DIR_FOUND)
CHECK_RTL_DIR_FOUND := $(patsubst %/control.sv,%,$(filter %/control.sv,$(shell $(CHECK_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))))
# the top module and the name of its layout files, which a metal-only revision keeps from its base
CHECK_TOP ?= $(CHECK_TOP_FOUND)
CHECK_TOP_FOUND := $(shell $(CHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(CHECK_DESIGN))
CHECK_CLK_PERIOD_PS := $(shell sed -n 's/^create_clock -name clk -period \([0-9]*\) .*/\1/p' $(CHECK_SDC))
# fault injection for check-faults: plusargs of the four-state bench, and setup uncertainty added at the
# operand network
CHECK_PLUSARGS ?=
CHECK_EXTRA_UNCERTAINTY_PS ?=
# fault injection for check-faults: RTL files replaced by bad ones in the clock gating and SRAM enable
# checks, and an M4 shape planted beside a wire in the SRAM abstract spacing check
CHECK_GATE_REPLACE ?=
CHECK_GATE_NAME ?= clock_gates
CHECK_SRAM_REPLACE ?=
CHECK_SRAM_NAME ?= sram_enables
CHECK_BRIDGE_REPLACE ?=
CHECK_BRIDGE_NAME ?= bridge
CHECK_REGISTER_GATE_REPLACE ?=
CHECK_REGISTER_GATE_NAME ?= register_gates
CHECK_PLANT ?= 0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# targets of the requirements
CHECK_MAX_INSERTION_PS := 350
CHECK_MAX_SKEW_PS := 80
CHECK_MAX_SLVT_PCT := 35
# the leading wildcard also takes the derivative's wrapper instance (u_core.)
CHECK_NETWORK_PATTERN := *u_network.operand*
CHECK_SOURCE_PATTERNS := *u_exec.result* *u_memory.memory_word*

# hand-off constraints and views, timed against sign-off's own timing of the same layout
CHECK_SIGNOFF_DIR ?= build/signoff/$(CHECK_LEVEL)
CHECK_HANDOFF_SDC_DIR ?= $(CHECK_LAYOUT_DIR)
CHECK_HANDOFF_MODES ?= func shift
CHECK_HANDOFF_CORNERS ?= SS TT FF
CHECK_VIEW_SS ?= slow
CHECK_VIEW_TT ?= typical
CHECK_VIEW_FF ?= fast
# the reset inputs are timed by path delay bounds, which leave out the clock latency that the views'
# arcs hold, so these ports alone may differ by more than the limit
CHECK_VIEW_BOUND_PORTS := rst_n presetn
CHECK_JOBS ?= 2
CHECK_OPENROAD ?= openroad

include tools/checks.mk

.PHONY: checks check-scan-shift check-scan-shift-placed check-four-state check-four-state-rtl \
	check-four-state-synth check-clock-insertion check-clock-insertion-ss check-clock-insertion-ff \
	check-slvt-share check-operand-network check-clock-gates check-sram-enables check-bridge check-sram-abstract-spacing \
	check-handoff-sdc check-handoff-views check-faults measure-handoff-spef check-spares check-patched-paths check-patch-netlist

# the reports of the checks, in the order that they run. each report NAME is written by the target
# check-NAME with dashes for underscores, and a check of some levels alone adds its report below
CHECK_REPORTS := scan_shift scan_shift_placed four_state_rtl four_state_synth clock_insertion_ss clock_insertion_ff \
	slvt_share operand_network clock_gates sram_enables bridge sram_abstract_spacing handoff_sdc handoff_views

# $(call check_report,name): print the report and fail on its last line
check_report = cat $(CHECK_DIR)/$(1).rpt; tail -n 1 $(CHECK_DIR)/$(1).rpt | grep -q '^PASS'

# $(call shift_check,name,netlist,options): shift patterns through every chain in shift mode
define shift_check
@rm -rf $(CHECK_DIR)/$(1); mkdir -p $(CHECK_DIR)/$(1)
@{ $(CHECK_PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(2) \
	--out $(CHECK_DIR)/$(1)/cells.v && \
  $(CHECK_PYTHON) scripts/scan_shift.py prepare --netlist $(2) --top $(CHECK_TOP) --bench tb/scan_shift_tb.sv $(3) \
	--models $(CHECK_DIR)/$(1)/cells.v tb/models/fakeram_256x128.v --work $(CHECK_DIR)/$(1) && \
  $(call check_simulate,scan_shift_tb,$(CHECK_DIR)/$(1)/files.f,$(CHECK_DIR)/$(1)/sim.log); \
} > $(CHECK_DIR)/$(1)/prepare.log 2>&1; \
$(CHECK_PYTHON) scripts/scan_shift.py analyze --name $(1) --work $(CHECK_DIR)/$(1) --status $$? \
	--report $(CHECK_DIR)/$(1).rpt > /dev/null; $(call check_report,$(1))
endef

check-scan-shift:
	$(call shift_check,scan_shift,$(CHECK_FINAL_NETLIST))

check-scan-shift-placed:
	$(call shift_check,scan_shift_placed,$(CHECK_PLACED_NETLIST))

# $(call xprop_check,name,source options,plusargs): control outputs after reset, from an unknown start
define xprop_check
@rm -rf $(CHECK_DIR)/$(1); mkdir -p $(CHECK_DIR)/$(1)
@{ $(CHECK_PYTHON) scripts/four_state.py prepare --design $(CHECK_DESIGN) $(2) --bench tb/xprop_tb.sv \
	--files $(CHECK_DIR)/$(1)/files.f --plusargs $(3) && \
  $(call check_simulate,xprop_tb,$(CHECK_DIR)/$(1)/files.f,$(CHECK_DIR)/$(1)/sim.log); \
} > $(CHECK_DIR)/$(1)/prepare.log 2>&1; \
$(CHECK_PYTHON) scripts/four_state.py analyze --name $(1) --log $(CHECK_DIR)/$(1)/sim.log --status $$? \
	--report $(CHECK_DIR)/$(1).rpt > /dev/null; $(call check_report,$(1))
endef

check-four-state-rtl:
	$(call xprop_check,four_state_rtl,--models tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v,$(CHECK_PLUSARGS))

check-four-state-synth:
	@mkdir -p $(CHECK_DIR)/models
	@$(CHECK_PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(CHECK_SYNTH_NETLIST) \
	  --out $(CHECK_DIR)/models/synth_cells.v > $(CHECK_DIR)/models/synth.log 2>&1 || rm -f $(CHECK_DIR)/models/synth_cells.v
	$(call xprop_check,four_state_synth,--netlist $(CHECK_SYNTH_NETLIST) --models $(CHECK_DIR)/models/synth_cells.v tb/models/fakeram_256x128.v,$(CHECK_PLUSARGS))

check-four-state: check-four-state-rtl check-four-state-synth

# $(call bound_check,name,checkers,rules,replacements): assertions bound into the RTL, in every bench
# run; a rule NAME=TEXT counts the log lines with TEXT, and a replacement RTL=OTHER simulates a bad input
define bound_check
@rm -rf $(CHECK_DIR)/$(1); mkdir -p $(CHECK_DIR)/$(1)
@$(CHECK_PYTHON) scripts/bench_assertions.py prepare --design $(CHECK_DESIGN) --checkers $(2) \
	--models tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v $(addprefix --replace ,$(4)) \
	--work $(CHECK_DIR)/$(1) > $(CHECK_DIR)/$(1)/prepare.log 2>&1; \
test ! -e $(CHECK_DIR)/$(1)/runs.txt || while read -r folder arguments; do \
	$(call check_simulate,$(CHECK_BENCH_TOP),$(CHECK_DIR)/$(1)/$$folder/files.f,$(CHECK_DIR)/$(1)/$$folder/sim.log); \
	echo $$? > $(CHECK_DIR)/$(1)/$$folder/status; \
done < $(CHECK_DIR)/$(1)/runs.txt; \
$(CHECK_PYTHON) scripts/bench_assertions.py analyze --name $(1) --rules $(3) --work $(CHECK_DIR)/$(1) \
	--report $(CHECK_DIR)/$(1).rpt > /dev/null; $(call check_report,$(1))
endef

# the stage datapath gate against the stage's work (stage_gate), and every gate's edges against its
# own enable and scan_en (gate_pulses)
check-clock-gates:
	$(call bound_check,$(CHECK_GATE_NAME),tb/clock_gate_check.sv,'stage_gate=clock gate of' \
	  'gate_pulses=gated clock of',$(CHECK_GATE_REPLACE))

# every SRAM chip enable pin low in reset and in each cycle with no read, write, load or drain
check-sram-enables:
	$(call bound_check,$(CHECK_SRAM_NAME),tb/sram_enable_check.sv,'sram_enable=chip enable of',$(CHECK_SRAM_REPLACE))

# the register bridge's request lines clear in a pclk reset, and its link comes up only after confirm
check-bridge:
	$(call bound_check,$(CHECK_BRIDGE_NAME),tb/bridge_check.sv,'request_reset=request lines of' 'link_after_confirm=link of',$(CHECK_BRIDGE_REPLACE))

# the power revision gates registers with a synchronous reset by gates of its own RTL, which the other
# bound checks see only at their pulses: each must be open in every cycle of rst
CHECK_REGISTER_GATE_LEVELS := chaco_cgra_s6_lp
CHECK_REGISTER_GATES := $(filter $(CHECK_LEVEL),$(CHECK_REGISTER_GATE_LEVELS))

.PHONY: check-register-gates
ifneq ($(CHECK_REGISTER_GATES),)
CHECK_REPORTS += register_gates
endif

check-register-gates:
	$(call bound_check,$(CHECK_REGISTER_GATE_NAME),tb/register_gate_check.sv,'reset_open=register clock gate of',\
	  $(CHECK_REGISTER_GATE_REPLACE))

# bad input of the unit proofs of the power revision: the shadow clock gate no longer opens in reset.
# the unit proofs take their rule by the unit's name
EQUIV_UNIT_FAULT_stage_config := s/^  assign shadow_enable = rst || config_write;/  assign shadow_enable = config_write;/

# M4 spacing over the whole GDS, where the sign-off deck also judges the SRAM abstract's own shapes:
# every marker must be one that an SRAM abstract gives alone
check-sram-abstract-spacing:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/sram_abstract_spacing.rpt
	@$(CHECK_KLAYOUT) -b -r scripts/sram_abstract_spacing.py -rd gds=$(CHECK_FINAL_GDS) -rd plant=$(CHECK_PLANT) \
	  -rd report=$(CHECK_DIR)/sram_abstract_spacing.rpt > $(CHECK_DIR)/sram_abstract_spacing.log 2>&1; \
	test -s $(CHECK_DIR)/sram_abstract_spacing.rpt || echo "FAIL sram_abstract_spacing: no report, see \
	  $(CHECK_DIR)/sram_abstract_spacing.log" > $(CHECK_DIR)/sram_abstract_spacing.rpt; \
	$(call check_report,sram_abstract_spacing)

# $(call layout_check,name,script,variables): an OpenROAD Tcl check on the layout
define layout_check
@mkdir -p $(CHECK_DIR)
@rm -f $(CHECK_DIR)/$(1).rpt
@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(CHECK_DIR)/$(1).rpt $(3) \
  $(call check_layout_tool,$(2),$(CHECK_DIR)/$(1).log); \
test -s $(CHECK_DIR)/$(1).rpt || echo "FAIL $(1): the check ended without a report, see $(CHECK_DIR)/$(1).log" > $(CHECK_DIR)/$(1).rpt; \
$(call check_report,$(1))
endef

# the checks whose reports hand-off takes refresh a stamp of their inputs before they run, so that a
# report is remade only when that content changes. the stamps run under make -n and -q too (+), so that
# these answer by content
CHECK_STAMPS := $(CHECK_DIR)/stamps

$(CHECK_STAMPS)/operand_network: FORCE
	+$(call stamp,$(CHECK_FINAL_DEF) $(CHECK_SDC) $(CHECK_SPEF_SS) scripts/operand_network.tcl scripts/kit.tcl,\
	  $(CHECK_NETWORK_PATTERN) $(CHECK_SOURCE_PATTERNS) $(CHECK_EXTRA_UNCERTAINTY_PS) $(CHECK_LAYOUT_TOOL_VERSION))

$(CHECK_STAMPS)/clock_insertion_ss: FORCE
	+$(call stamp,$(CHECK_FINAL_DEF) $(CHECK_SDC) $(CHECK_SPEF_SS) $(CHECK_HANDOFF_FUNC_SDC) scripts/clock_insertion.tcl scripts/kit.tcl,\
	  $(CHECK_MAX_INSERTION_PS) $(CHECK_MAX_SKEW_PS) $(CHECK_LAYOUT_TOOL_VERSION))

$(CHECK_STAMPS)/clock_insertion_ff: FORCE
	+$(call stamp,$(CHECK_FINAL_DEF) $(CHECK_SDC) $(CHECK_SPEF_FF) $(CHECK_HANDOFF_FUNC_SDC) scripts/clock_insertion.tcl scripts/kit.tcl,\
	  $(CHECK_MAX_INSERTION_PS) $(CHECK_MAX_SKEW_PS) $(CHECK_LAYOUT_TOOL_VERSION))

# $(call clock_insertion_check,ss or ff,SS or FF): one corner a session. the hand-off constraints name
# the register that each clock's port budgets count from
CHECK_HANDOFF_FUNC_SDC = $(CHECK_HANDOFF_SDC_DIR)/$(CHECK_TOP)_func.sdc
clock_insertion_check = $(call layout_check,clock_insertion_$(1),scripts/clock_insertion.tcl,CHECK_CORNER=$(2) \
  CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF_$(2)) CHECK_SDC=$(CHECK_SDC) \
  CHECK_MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS) CHECK_HANDOFF_SDC=$(CHECK_HANDOFF_FUNC_SDC))

check-clock-insertion-ss: $(CHECK_STAMPS)/clock_insertion_ss
	$(call clock_insertion_check,ss,SS)

check-clock-insertion-ff: $(CHECK_STAMPS)/clock_insertion_ff
	$(call clock_insertion_check,ff,FF)

check-clock-insertion: check-clock-insertion-ss check-clock-insertion-ff

check-slvt-share:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) scripts/slvt_share.py --netlist $(CHECK_FINAL_NETLIST) --limit $(CHECK_MAX_SLVT_PCT) \
	  --report $(CHECK_DIR)/slvt_share.rpt > /dev/null; $(call check_report,slvt_share)

operand_network_check = $(call layout_check,operand_network,scripts/operand_network.tcl,CHECK_DEF=$(CHECK_FINAL_DEF) \
  CHECK_SPEF=$(CHECK_SPEF_SS) CHECK_SDC=$(CHECK_SDC) CHECK_NETWORK_PATTERN='$(CHECK_NETWORK_PATTERN)' \
  CHECK_SOURCE_PATTERNS='$(CHECK_SOURCE_PATTERNS)' CHECK_EXTRA_UNCERTAINTY_PS=$(CHECK_EXTRA_UNCERTAINTY_PS))

check-operand-network: $(CHECK_STAMPS)/operand_network
	$(operand_network_check)

# the router's own timer reads this layout 1.6 ps off sign-off at SS, so these sessions run in
# OpenROAD as sign-off's do, two at a time
handoff_timing = $(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/handoff_timing.tcl \
  > $(1) 2>&1
handoff_sessions = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECK_JOBS) $(1) > /dev/null 2>&1

# the block with each mode's hand-off constraints and sign-off's parasitics, against sign-off's worst slacks
check-handoff-sdc:
	@rm -rf $(CHECK_DIR)/handoff_sdc; mkdir -p $(CHECK_DIR)/handoff_sdc
	@$(call handoff_sessions,$(foreach mode,$(CHECK_HANDOFF_MODES),$(foreach corner,$(CHECK_HANDOFF_CORNERS),\
	  $(CHECK_DIR)/handoff_sdc/block_$(mode)_$(corner).txt))); \
	$(CHECK_PYTHON) scripts/handoff_compare.py sdc --results $(CHECK_DIR)/handoff_sdc --signoff $(CHECK_SIGNOFF_DIR)/report.json \
	  --modes $(CHECK_HANDOFF_MODES) --corners $(CHECK_HANDOFF_CORNERS) --limit 1 --report $(CHECK_DIR)/handoff_sdc.rpt > /dev/null; \
	$(call check_report,handoff_sdc)

$(CHECK_DIR)/handoff_sdc/block_%.txt:
	@TIMING_CORNER=$(lastword $(subst _, ,$*)) TIMING_DEF=$(CHECK_FINAL_DEF) \
	  TIMING_SDC=$(CHECK_HANDOFF_SDC_DIR)/$(CHECK_TOP)_$(firstword $(subst _, ,$*)).sdc \
	  TIMING_SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$(lastword $(subst _, ,$*)).spef TIMING_RESULT=$@ \
	  $(call handoff_timing,$(@:.txt=.log))

# each port through the functional view at a top with one instance, against the block with the hand-off
# parasitics that the view was written from
check-handoff-views:
	@rm -rf $(CHECK_DIR)/handoff_views; mkdir -p $(CHECK_DIR)/handoff_views
	@$(call handoff_sessions,$(foreach corner,$(CHECK_HANDOFF_CORNERS),$(CHECK_DIR)/handoff_views/view_$(corner).txt)); \
	$(CHECK_PYTHON) scripts/handoff_compare.py views --results $(CHECK_DIR)/handoff_views --corners $(CHECK_HANDOFF_CORNERS) \
	  --limit 5 --bound-ports $(CHECK_VIEW_BOUND_PORTS) --report $(CHECK_DIR)/handoff_views.rpt > /dev/null; \
	$(call check_report,handoff_views)

# the view's session reads the block session's port budgets, which make would otherwise delete
.PRECIOUS: $(CHECK_DIR)/handoff_views/block_func_%.txt
$(CHECK_DIR)/handoff_views/block_func_%.txt:
	@TIMING_CORNER=$* TIMING_DEF=$(CHECK_FINAL_DEF) TIMING_SDC=$(CHECK_HANDOFF_SDC_DIR)/$(CHECK_TOP)_func.sdc \
	  TIMING_SPEF=$(CHECK_LAYOUT_DIR)/$(CHECK_TOP).spef TIMING_PORTS=1 TIMING_TOP_SDC=$(@D)/top_$*.sdc TIMING_RESULT=$@ \
	  $(call handoff_timing,$(@:.txt=.log))

$(CHECK_DIR)/handoff_views/view_%.txt: $(CHECK_DIR)/handoff_views/block_func_%.txt
	@TIMING_CORNER=$* TIMING_LEF=$(CHECK_LAYOUT_DIR)/$(CHECK_TOP).lef TIMING_VIEW=$(CHECK_LAYOUT_DIR)/$(CHECK_TOP)_$(CHECK_VIEW_$*).lib \
	  TIMING_NETLIST=$(CHECK_FINAL_NETLIST) TIMING_BLOCK=$(CHECK_TOP) TIMING_TOP=$(@D)/top_$*.v TIMING_SDC=$(@D)/top_$*.sdc TIMING_PORTS=1 \
	  TIMING_RESULT=$@ $(call handoff_timing,$(@:.txt=.log))

# the block with the hand-off SPEF against the block with sign-off's extraction, under the functional
# hand-off constraints, at each corner: the block sessions of the view check and of the constraint check,
# made afresh. a measurement for the integration notes with no limit, so the target fails only when a
# figure is missing
CHECK_SPEF_CORNERS ?= SS FF
CHECK_SPEF_SESSIONS = $(foreach corner,$(CHECK_SPEF_CORNERS),$(CHECK_DIR)/handoff_views/block_func_$(corner).txt \
  $(CHECK_DIR)/handoff_sdc/block_func_$(corner).txt)

measure-handoff-spef:
	@rm -f $(CHECK_SPEF_SESSIONS); mkdir -p $(CHECK_DIR)/handoff_views $(CHECK_DIR)/handoff_sdc
	@$(call handoff_sessions,$(CHECK_SPEF_SESSIONS)); \
	$(CHECK_PYTHON) scripts/handoff_spef.py --handoff-results $(CHECK_DIR)/handoff_views --signoff-results $(CHECK_DIR)/handoff_sdc \
	  --signoff $(CHECK_SIGNOFF_DIR)/report.json --corners $(CHECK_SPEF_CORNERS) --handoff-spef $(CHECK_LAYOUT_DIR)/$(CHECK_TOP).spef \
	  --signoff-parasitics $(CHECK_SIGNOFF_DIR)/parasitics --report $(CHECK_DIR)/handoff_spef.rpt; \
	status=$$?; cat $(CHECK_DIR)/handoff_spef.rpt; exit $$status

# the reports that hand-off takes: a check runs again only when its report is missing or the content
# of its inputs has changed, and a failed check is not an error here, because its verdict stays in the
# report for hand-off to read
.IGNORE: $(addprefix $(CHECK_DIR)/,operand_network.rpt clock_insertion_ss.rpt clock_insertion_ff.rpt)

$(CHECK_DIR)/operand_network.rpt: $(CHECK_STAMPS)/operand_network
	$(operand_network_check)

$(CHECK_DIR)/clock_insertion_ss.rpt: $(CHECK_STAMPS)/clock_insertion_ss
	$(call clock_insertion_check,ss,SS)

$(CHECK_DIR)/clock_insertion_ff.rpt: $(CHECK_STAMPS)/clock_insertion_ff
	$(call clock_insertion_check,ff,FF)

# spare cells of a level that has them: their count by type and region, used and free, and every
# register within about 15 um of a grid cluster
CHECK_SPARES := $(filter $(CHECK_LEVEL),$(SPARE_LEVELS))
CHECK_REPORTS += $(if $(CHECK_SPARES),spares)
CHECK_SPARE_REACH_UM ?= 15

check-spares:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) scripts/spare_report.py --def $(CHECK_FINAL_DEF) --reach $(CHECK_SPARE_REACH_UM) \
	  > $(CHECK_DIR)/spares.rpt 2>&1; true
	@$(call check_report,spares)

# a metal-only revision: setup at SS and hold at FF into the registers that its patch changed, on its base
# and on it, with the layouts' own extraction
CHECK_ECO_BASE := $(ECO_BASE_$(CHECK_LEVEL))
CHECK_PATCH_DIR ?= build/$(CHECK_LEVEL)/patch
CHECK_HOLD_MARGIN_PS ?= 8
CHECK_REPORTS += $(if $(CHECK_ECO_BASE),patched_paths patch_netlist)

# the patched layout's netlist against the resynthesized patched rtl, every register's next state, the
# macros' inputs and the outputs on 262,144 of the patch finder's vectors, four times as many as it draws. the equivalence tool proves the
# resynthesized netlist equal to the patched rtl (make equiv-synth)
CHECK_PATCH_BASE_NETLIST ?= $(CHECK_FINAL_NETLIST)
CHECK_PATCH_VECTORS ?= 262144
check-patch-netlist:
	@mkdir -p $(CHECK_DIR)/patch_netlist
	@ECO_VECTORS=$(CHECK_PATCH_VECTORS) $(CHECK_PYTHON) scripts/eco_patch.py find --base $(CHECK_PATCH_BASE_NETLIST) --patched $(CHECK_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(KIT_LIBS)) --hold scan_en --hold scan_mode --inserted 'scan_lockup*' \
	  --compare-only --out $(CHECK_DIR)/patch_netlist > $(CHECK_DIR)/patch_netlist/find.log 2>&1; \
	{ echo "netlist $(CHECK_PATCH_BASE_NETLIST) against $(CHECK_SYNTH_NETLIST)"; grep '^find:\|^eco_patch:' $(CHECK_DIR)/patch_netlist/find.log; \
	  if grep -q '^eco_patch: the patched netlist changes no endpoint' $(CHECK_DIR)/patch_netlist/find.log; then echo PASS patch_netlist; \
	  else echo "fault: endpoints differ or the comparison did not run, see $(CHECK_DIR)/patch_netlist/find.log"; echo FAIL patch_netlist; fi; } \
	  > $(CHECK_DIR)/patch_netlist.rpt
	@$(call check_report,patch_netlist)

check-patched-paths:
	@mkdir -p $(CHECK_DIR)/patched_paths
	@$(CHECK_PYTHON) scripts/patched_paths.py --patch $(CHECK_PATCH_DIR)/patch.json \
	  --registers $(CHECK_DIR)/patched_paths/registers.txt
	@for side in before after; do for corner in SS FF; do \
	  layout=$$(if [ $$side = before ]; then echo build/$(CHECK_ECO_BASE)/layout; else echo $(CHECK_LAYOUT_DIR); fi); \
	  TIMING_CORNER=$$corner TIMING_DEF=$$layout/$(CHECK_TOP).def TIMING_SDC=$(CHECK_SDC) TIMING_SPEF=$$layout/10_final.spef \
	    TIMING_REGISTERS=$(CHECK_DIR)/patched_paths/registers.txt TIMING_RESULT=$(CHECK_DIR)/patched_paths/$${side}_$$corner.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_OPENROAD) -no_splash -exit scripts/patched_paths.tcl \
	    > $(CHECK_DIR)/patched_paths/$${side}_$$corner.log 2>&1 || { tail -n 5 $(CHECK_DIR)/patched_paths/$${side}_$$corner.log; exit 1; }; \
	done; done
	@$(CHECK_PYTHON) scripts/patched_paths.py --patch $(CHECK_PATCH_DIR)/patch.json --hold-margin-ps $(CHECK_HOLD_MARGIN_PS) \
	  --before $(CHECK_DIR)/patched_paths/before_SS.txt $(CHECK_DIR)/patched_paths/before_FF.txt \
	  --after $(CHECK_DIR)/patched_paths/after_SS.txt $(CHECK_DIR)/patched_paths/after_FF.txt > $(CHECK_DIR)/patched_paths.rpt; true
	@$(call check_report,patched_paths)

# every check fails once on a bad input, for the reason that it names. the small scan netlist takes the
# level's module name, and the clock tree's fault is the placed layout, which has none
CHECK_FAULTS := $(CHECK_DIR)/faults
CHECK_FAULT_DEF = $(firstword $(wildcard $(CHECK_FINAL_DEF)) $(CHECK_PLACED_DEF))

# sed text that declares planted, set only in the instance whose path ends in $(1), so that a planted
# fault changes the one instance that its mutant changes: the test enable of stage 4's clock gate
# inverted at the cell, and the reset value of stage 1's chip enable stuck at 1
planted_only_in = string path = $$sformatf("%m");\n  string target = "$(1)";\n  logic planted;\n\n  initial \
planted = path.len() >= target.len() \&\& path.substr(path.len() - target.len(), path.len() - 1) == target;\n

# $(call expect_fail,name,make target and variables,reason)
define expect_fail
@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) CHECK_DIR=$(CHECK_FAULTS) > $(CHECK_FAULTS)/$(1).out 2>&1; status=$$?; \
if [ $$status -ne 0 ] && tail -n 1 $(CHECK_FAULTS)/$(1).rpt | grep -q '^FAIL' && grep -q '^fault: .*$(3)' $(CHECK_FAULTS)/$(1).rpt; then \
  echo "fault $(1): failed as expected on '$(3)'"; \
else \
  echo "fault $(1): NOT SEEN, see $(CHECK_FAULTS)/$(1).out"; touch $(CHECK_FAULTS)/missed; \
fi
endef

check-faults:
	@rm -rf $(CHECK_FAULTS); mkdir -p $(CHECK_FAULTS)
	$(if $(CHECK_SPARES),$(call expect_fail,spares,check-spares CHECK_SPARE_REACH_UM=5,from the nearest grid spare))
	$(if $(CHECK_ECO_BASE),$(call expect_fail,patched_paths,check-patched-paths CHECK_HOLD_MARGIN_PS=200,under the 200 ps kept))
	$(if $(CHECK_ECO_BASE),$(call expect_fail,patch_netlist,check-patch-netlist CHECK_PATCH_BASE_NETLIST=build/$(CHECK_ECO_BASE)/layout/$(CHECK_TOP).v,endpoints differ))
	@sed 's/^module [A-Za-z0-9_]* /module $(CHECK_TOP) /' tests/cases/scan_no_lockup.v > $(CHECK_FAULTS)/scan_no_lockup.v
	$(call expect_fail,scan_shift,check-scan-shift CHECK_FINAL_NETLIST=$(CHECK_FAULTS)/scan_no_lockup.v,the chains shift)
	$(call expect_fail,four_state_rtl,check-four-state-rtl CHECK_PLUSARGS=+skip_presetn,apb_pslverr unknown)
	$(call expect_fail,clock_insertion_ss,check-clock-insertion-ss CHECK_FINAL_DEF=$(CHECK_PLACED_DEF),insertion)
	@sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(CHECK_PLACED_NETLIST) > $(CHECK_FAULTS)/slvt_everywhere.v
	$(call expect_fail,slvt_share,check-slvt-share CHECK_FINAL_NETLIST=$(CHECK_FAULTS)/slvt_everywhere.v,SLVT share)
	$(call expect_fail,operand_network,check-operand-network CHECK_FINAL_DEF=$(CHECK_FAULT_DEF) CHECK_EXTRA_UNCERTAINTY_PS=2000,setup slack)
	@sed "s/^  assign gate_force = .*/  assign gate_force = 1'b1;/" $(CHECK_RTL_DIR)/control.sv > $(CHECK_FAULTS)/control_gate_open.sv
	$(call expect_fail,clock_gates_open,check-clock-gates CHECK_GATE_NAME=clock_gates_open CHECK_GATE_REPLACE=$(CHECK_RTL_DIR)/control.sv=$(CHECK_FAULTS)/control_gate_open.sv,open in an idle cycle)
	@sed "s/^  assign gate_force = .*/  assign gate_force = 1'b0;/" $(CHECK_RTL_DIR)/control.sv > $(CHECK_FAULTS)/control_gate_shut.sv
	$(call expect_fail,clock_gates_shut,check-clock-gates CHECK_GATE_NAME=clock_gates_shut CHECK_GATE_REPLACE=$(CHECK_RTL_DIR)/control.sv=$(CHECK_FAULTS)/control_gate_shut.sv,closed during rst)
	@sed -e 's/^  ICGx1_ASAP7_75t_L u_cell (/  $(call planted_only_in,g_stage[4].u_stage.u_clock_gate)\n&/' \
	  -e 's/^    \.SE   (scan_en),/    .SE   (scan_en ^ planted),/' $(CHECK_RTL_DIR)/clock_gate.sv > $(CHECK_FAULTS)/clock_gate_scan_inverted.sv
	@test $$(grep -c planted $(CHECK_FAULTS)/clock_gate_scan_inverted.sv) -eq 3
	$(call expect_fail,clock_gates_scan_inverted,check-clock-gates CHECK_GATE_NAME=clock_gates_scan_inverted CHECK_GATE_REPLACE=$(CHECK_RTL_DIR)/clock_gate.sv=$(CHECK_FAULTS)/clock_gate_scan_inverted.sv,gated clock of .*g_stage.4.* pulsed with neither enable nor scan_en set .enable 0)
	@sed -e 's/^  logic \[127:0\] write_data;/&\n  $(call planted_only_in,g_stage[1].u_stage.u_memory)/' \
	  -e "/^    if (rst) begin/{n;s/^      chip_enable <= 1'b0;/      chip_enable <= planted;/}" $(CHECK_RTL_DIR)/memory_port.sv > $(CHECK_FAULTS)/memory_port_enable_reset.sv
	@test $$(grep -c planted $(CHECK_FAULTS)/memory_port_enable_reset.sv) -eq 3
	$(call expect_fail,sram_enables_reset,check-sram-enables CHECK_SRAM_NAME=sram_enables_reset CHECK_SRAM_REPLACE=$(CHECK_RTL_DIR)/memory_port.sv=$(CHECK_FAULTS)/memory_port_enable_reset.sv,chip enable of .*g_stage.1.* high while the port is in reset)
	@sed "/^    if (rst) begin/{n;s/^      req_write <= 1'b0;/      req_write <= req_write;/}" $(CHECK_RTL_DIR)/reg_bridge_pclk.sv > $(CHECK_FAULTS)/bridge_write_unreset.sv
	@test $$(grep -c 'req_write <= req_write' $(CHECK_FAULTS)/bridge_write_unreset.sv) -eq 1
	$(call expect_fail,bridge_write_unreset,check-bridge CHECK_BRIDGE_NAME=bridge_write_unreset CHECK_BRIDGE_REPLACE=$(CHECK_RTL_DIR)/reg_bridge_pclk.sv=$(CHECK_FAULTS)/bridge_write_unreset.sv,request lines of .* hold a value after a pclk reset .req 0, write 1)
	@sed 's/^    end else if (!hold \&\& !up \&\& !confirm_sync) begin/    end else if (!hold \&\& !up) begin/' $(CHECK_RTL_DIR)/reg_bridge_pclk.sv > $(CHECK_FAULTS)/bridge_early_link.sv
	@! cmp -s $(CHECK_RTL_DIR)/reg_bridge_pclk.sv $(CHECK_FAULTS)/bridge_early_link.sv
	$(call expect_fail,bridge_early_link,check-bridge CHECK_BRIDGE_NAME=bridge_early_link CHECK_BRIDGE_REPLACE=$(CHECK_RTL_DIR)/reg_bridge_pclk.sv=$(CHECK_FAULTS)/bridge_early_link.sv,link of .* up before confirm fell behind hold)
	$(call expect_fail,sram_abstract_spacing,check-sram-abstract-spacing CHECK_PLANT=1,that no SRAM abstract gives alone)
	@mkdir -p $(CHECK_FAULTS)/sdc; sed 's/-period $(CHECK_CLK_PERIOD_PS).000000/-period $(shell expr $(CHECK_CLK_PERIOD_PS) - 10).000000/' \
	  $(CHECK_LAYOUT_DIR)/$(CHECK_TOP)_func.sdc > $(CHECK_FAULTS)/sdc/$(CHECK_TOP)_func.sdc
	@! cmp -s $(CHECK_LAYOUT_DIR)/$(CHECK_TOP)_func.sdc $(CHECK_FAULTS)/sdc/$(CHECK_TOP)_func.sdc
	$(call expect_fail,handoff_sdc,check-handoff-sdc CHECK_HANDOFF_SDC_DIR=$(CHECK_FAULTS)/sdc CHECK_HANDOFF_MODES=func CHECK_HANDOFF_CORNERS=SS,differs by)
	$(call expect_fail,handoff_views,check-handoff-views CHECK_HANDOFF_CORNERS=SS CHECK_VIEW_SS=fast,differs by)
ifneq ($(CHECK_REGISTER_GATES),)
	@sed 's/^  assign shadow_enable = rst || config_write;/  assign shadow_enable = config_write;/' \
	  rtl/$(CHECK_LEVEL)/stage_config.sv > $(CHECK_FAULTS)/stage_config_gate_shut.sv
	@! cmp -s rtl/$(CHECK_LEVEL)/stage_config.sv $(CHECK_FAULTS)/stage_config_gate_shut.sv
	$(call expect_fail,register_gates_shut,check-register-gates CHECK_REGISTER_GATE_NAME=register_gates_shut \
	  CHECK_REGISTER_GATE_REPLACE=rtl/$(CHECK_LEVEL)/stage_config.sv=$(CHECK_FAULTS)/stage_config_gate_shut.sv,\
	  register clock gate of .*u_config.u_shadow_gate_check.open_in_reset closed during rst)
endif
	@test ! -e $(CHECK_FAULTS)/missed

# a level that an SoC fits in the place of another, with no other change, is held to that level's
# routed layout: LEF pins and supply pins shape for shape, outline and SRAM places, the clock arrival
# that the SoC balances against, and each rail's static IR drop, whose share the SoC keeps
DROPIN_REFERENCE_chaco_cgra_s6_lp := chaco_cgra_s6
DROPIN_REFERENCE_chaco_cgra_s6_lp_eco1 := chaco_cgra_s6
DROPIN_REFERENCE = $(DROPIN_REFERENCE_$(CHECK_LEVEL))
# each reference's static IR drop in percent of the supply, as its release measured it
DROPIN_IR_chaco_cgra_s6 := VSS=0.72 VDD=1.00
DROPIN_IR_RUN_chaco_cgra_s6 := release 1.1, the sign-off run of run record 'Six-stage derivative'
DROPIN_ARRIVAL_LIMIT_PS := 10
DROPIN_NAME ?= dropin
DROPIN_LEF ?= $(CHECK_LAYOUT_DIR)/$(CHECK_TOP).lef
DROPIN_DEF ?= $(CHECK_FINAL_DEF)
DROPIN_INSERTION ?= build/$(CHECK_LEVEL)/checks
DROPIN_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)

# $(call dropin_insertion,level,folder,top): the clock insertion reports of a level, as its own make writes
# them, into the folder, with its layout, abstract and hand-off constraints built first where a checkout
# has none. every setting
# is given, because the calling make may hold another level's or a bad input's. the reference's reports go
# to a folder of the calling level, so that the reference's own make signoff, which may run beside it,
# writes none of the same files
dropin_insertion = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(1) CHECK_LEVEL=$(1) \
  CHECK_DIR=$(2) CHECK_LAYOUT_DIR=build/$(1)/layout CHECK_FINAL_DEF=build/$(1)/layout/$(3).def \
  CHECK_SDC=$(call level_sdc,func,$(1)) CHECK_SPEF_SS= CHECK_SPEF_FF= CHECK_HANDOFF_SDC_DIR=build/$(1)/layout \
  build/$(1)/layout/$(3).def build/$(1)/layout/$(3).lef build/$(1)/layout/$(3)_func.sdc \
  $(2)/clock_insertion_ss.rpt $(2)/clock_insertion_ff.rpt
DROPIN_REFERENCE_DIR = build/$(CHECK_LEVEL)/checks/dropin_reference

.PHONY: check-dropin check-dropin-bad

check-dropin:
	@test -n "$(DROPIN_REFERENCE)" || { echo "$(CHECK_LEVEL) is no drop-in replacement of another level"; exit 1; }
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/$(DROPIN_NAME).rpt
	@( $(call dropin_insertion,$(CHECK_LEVEL),build/$(CHECK_LEVEL)/checks,$(CHECK_TOP)); status=$$?; \
	  $(call dropin_insertion,$(DROPIN_REFERENCE),$(DROPIN_REFERENCE_DIR),$(DROPIN_REFERENCE)) && exit $$status ) \
	  > $(CHECK_DIR)/$(DROPIN_NAME).log 2>&1; \
	$(CHECK_PYTHON) scripts/dropin.py --level $(CHECK_LEVEL) --reference $(DROPIN_REFERENCE) --status $$? \
	  --log $(CHECK_DIR)/$(DROPIN_NAME).log --lef $(DROPIN_LEF) build/$(DROPIN_REFERENCE)/layout/$(DROPIN_REFERENCE).lef \
	  --def $(DROPIN_DEF) build/$(DROPIN_REFERENCE)/layout/$(DROPIN_REFERENCE).def \
	  --insertion $(DROPIN_INSERTION) $(DROPIN_REFERENCE_DIR) --arrival-limit $(DROPIN_ARRIVAL_LIMIT_PS) \
	  --ir-run $(DROPIN_SIGNOFF) --ir-layout $(CHECK_FINAL_DEF) --ir-reference $(DROPIN_IR_$(DROPIN_REFERENCE)) \
	  --ir-source "$(DROPIN_IR_RUN_$(DROPIN_REFERENCE))" --report $(CHECK_DIR)/$(DROPIN_NAME).rpt > /dev/null; \
	$(call check_report,$(DROPIN_NAME))

# one bad input of each kind: a pin shape moved by two M5 tracks in the LEF, an SRAM mirrored in place
# in the DEF, the mean register arrival at SS set 11 ps after the reference's in the level's report, and one VSS pin 6 mV
# above ground in the sign-off run's results, with its ir check's VSS figure to match
check-dropin-bad: CHECK_FAULTS = $(CHECK_DIR)/dropin_faults
check-dropin-bad:
	@rm -rf $(CHECK_FAULTS); mkdir -p $(CHECK_FAULTS)/arrival $(CHECK_FAULTS)/signoff/ir
	@awk '/^ *RECT / && !moved { $$2 += 0.096; $$4 += 0.096; moved = 1 } 1' $(DROPIN_LEF) > $(CHECK_FAULTS)/pin_moved.lef
	@test $$(diff $(DROPIN_LEF) $(CHECK_FAULTS)/pin_moved.lef | grep -c '^>') -eq 1
	$(call expect_fail,dropin_pin_moved,check-dropin DROPIN_NAME=dropin_pin_moved DROPIN_LEF=$(CHECK_FAULTS)/pin_moved.lef,LEF pin .* shapes differ)
	@awk '/ fakeram_256x128 \+ FIXED / && !turned { $$10 = ($$10 ~ /^F/ ? substr($$10, 2) : "F" $$10); turned = 1 } 1' \
	  $(DROPIN_DEF) > $(CHECK_FAULTS)/sram_mirrored.def
	@test $$(diff $(DROPIN_DEF) $(CHECK_FAULTS)/sram_mirrored.def | grep -c '^>') -eq 1
	$(call expect_fail,dropin_sram_mirrored,check-dropin DROPIN_NAME=dropin_sram_mirrored DROPIN_DEF=$(CHECK_FAULTS)/sram_mirrored.def,SRAM .* placed)
	@cp $(DROPIN_INSERTION)/clock_insertion_ff.rpt $(CHECK_FAULTS)/arrival/
	@late=$$(awk '/^mean arrival at the registers / { print $$6 }' $(DROPIN_REFERENCE_DIR)/clock_insertion_ss.rpt); \
	  test -n "$$late" && awk -v late=$$late '/^mean arrival at the registers / { $$6 = sprintf("%.1f", late + 11) } 1' \
	  $(DROPIN_INSERTION)/clock_insertion_ss.rpt > $(CHECK_FAULTS)/arrival/clock_insertion_ss.rpt
	@test $$(diff $(DROPIN_INSERTION)/clock_insertion_ss.rpt $(CHECK_FAULTS)/arrival/clock_insertion_ss.rpt | grep -c '^>') -eq 1
	$(call expect_fail,dropin_arrival_late,check-dropin DROPIN_NAME=dropin_arrival_late DROPIN_INSERTION=$(CHECK_FAULTS)/arrival,SS mean at the registers.* over)
	@cp $(DROPIN_SIGNOFF)/ir/VDD.voltage.csv $(CHECK_FAULTS)/signoff/ir/
	@awk -F, -v OFS=, 'NR == 2 { $$NF = "0.006000" } 1' $(DROPIN_SIGNOFF)/ir/VSS.voltage.csv > $(CHECK_FAULTS)/signoff/ir/VSS.voltage.csv
	@$(CHECK_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  item = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"][0]; \
	  item["text"] = "0.857143 %" + item["text"].split(" %", 1)[1]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(DROPIN_SIGNOFF)/report.json $(CHECK_FAULTS)/signoff/report.json
	$(call expect_fail,dropin_ir_vss,check-dropin DROPIN_NAME=dropin_ir_vss DROPIN_SIGNOFF=$(CHECK_FAULTS)/signoff,IR drop on VSS .* is over)
	@test ! -e $(CHECK_FAULTS)/missed

# every check above, after the ones of some levels alone have added their reports
checks: $(addprefix check-,$(subst _,-,$(CHECK_REPORTS)))

# the reports that make signoff's own checks write for this level, for the release's excerpts. the
# units of the level's own (UNITS, from the Makefile) add the port record
.PHONY: check-reports
check-reports:
	@echo $(CHECK_REPORTS) $(if $(PORT_RECORD_REFERENCE_$(CHECK_LEVEL)),port_record) $(if $(DROPIN_REFERENCE),$(DROPIN_NAME))
