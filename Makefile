# every path and default follows the level, the name of the macro: make LEVEL=chaco_cgra_s6 signoff
LEVEL ?= chaco_cgra
CONFIG := signoff/$(LEVEL).toml
DESIGN_JSON := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' $(CONFIG))
# the top module, which a metal-only revision keeps from its base under a level name of its own
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
BUILD := build/$(LEVEL)
SYNTH := $(BUILD)/synth
# the only setting of the layout folder, from the level and never from the environment, where the make
# of another level (make ci) has exported its own
LAYOUT_DIR := $(BUILD)/layout
LAYOUT := $(LAYOUT_DIR)
EQUIV := $(BUILD)/equiv
SIM := $(BUILD)/sim
STAMPS := $(BUILD)/stamps

# a level with constraints of its own keeps them in constraints/LEVEL, and the others share the
# released ones: $(call level_sdc,mode,level), or $(call mode_sdc,mode) for this level
level_sdc = $(firstword $(wildcard constraints/$(2)/$(1).sdc) constraints/$(1).sdc)
mode_sdc = $(call level_sdc,$(1),$(LEVEL))
FUNC_SDC := $(call mode_sdc,func)

# layout results, built by flow/layout.mk
PLACED_DEF := $(LAYOUT)/$(TOP)_placed.def
PLACED_NETLIST := $(LAYOUT)/$(TOP)_placed.v
FINAL_DEF := $(LAYOUT)/$(TOP).def
FINAL_NETLIST := $(LAYOUT)/$(TOP).v
GDS := $(LAYOUT)/$(TOP).gds

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
# the bench files include their shared body
BENCH_HEADERS := $(wildcard tb/*.svh)

# a metal-only revision names its base level, whose routed layout it starts from, and takes its rtl and
# bench from a copy of the sources with the patches of eco/ applied and the command files generated again
ECO_BASE_chaco_cgra_s6_lp_eco1 := chaco_cgra_s6_lp
ECO_BASE := $(ECO_BASE_$(LEVEL))
ECO_COPY := $(BUILD)/copy
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY_DONE := $(if $(ECO_BASE),$(ECO_COPY)/done)

$(STAMPS)/copy: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find rtl tb model tests -type f | sort),)

$(ECO_COPY)/done: $(STAMPS)/copy
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_COPY) -i $(CURDIR)/$$patch || exit 1; done
	cd $(ECO_COPY) && python3 model/gen_cases.py --stages 6 --output tests/cases_s6 > gen_cases.log
	touch $@

copy: $(ECO_COPY_DONE)

# synthesis takes the rtl's own parameters unless a trial names others (STAGE_COUNT=5)
SYNTH_PARAMETERS ?=

# checks of the project's own that make signoff runs beside the sign-off command. a level with units of
# its own is also held to its released form unit by unit, a level that signoff/port_record.mk lists is held
# to its reference at the ports, a level that replaces another in place is held to that level's layout,
# and a level with spare cells gets their count and reach
OWN_CHECKS = checks check-faults $(if $(UNITS),equiv-units equiv-units-bad) \
	$(if $(PORT_RECORD_REFERENCE_$(LEVEL)),check-port-record check-port-record-bad) \
	$(if $(DROPIN_REFERENCE),check-dropin check-dropin-bad) $(if $(filter $(LEVEL),$(SPARE_LEVELS)),check-spares)

.PHONY: all copy synth sim sim-verilator sim-4state equiv-synth equiv-placed equiv-final equiv-units equiv-units-bad early \
	signoff-ci ci ci-level signoff handoff power-parts clean FORCE

all: synth

include tools/tools.mk
include flow/layout.mk
include flow/pictures.mk
include signoff/checks.mk
include signoff/port_record.mk

# A stamp holds the md5 of its inputs and is rewritten only when that changes, so a stage runs again
# on a change of content and never on a bare change of time.
stamp = @mkdir -p $(@D); { md5sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# $(call bench,folder,command): one run for each entry of the bench's plusargs, which passes when its
# last line before the simulator's own report is BENCH PASS and no line says BENCH FAIL
define bench
@mkdir -p $(1); rm -f $(1)/failed; \
python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' | \
while read -r arguments; do \
	log=$(1)/$$(echo "$$arguments" | tr -c 'a-zA-Z0-9\n' '_').log; \
	$(2) > $$log 2>&1; \
	if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
		echo "pass $$arguments"; \
	else echo "FAIL $$arguments, see $$log"; echo "$$arguments" >> $(1)/failed; fi; \
done; test ! -e $(1)/failed
endef

# synthesis
# a level may list registers that synthesis leaves without a clock gate of their own
SYNTH_UNGATED := $(firstword $(wildcard designs/$(LEVEL).ungated designs/$(TOP).ungated))
export SYNTH_UNGATED

$(STAMPS)/synth: FORCE $(ECO_COPY_DONE)
	$(call stamp,$(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_UNGATED),$(SYNTH_VERSION) $(SYNTH_PARAMETERS))

$(SYNTH)/$(TOP).v: $(STAMPS)/synth
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(call synthesize,$(TOP),$(SYNTH),$(FUNC_SDC),$(SYNTH_PARAMETERS),$(DESIGN_FILES))
	grep -h "FLOW-040\|^cells\|^registers\|^area\|slack" $(SYNTH)/synth.log $(SYNTH)/results.txt

synth: $(SYNTH)/$(TOP).v

# simulation
$(STAMPS)/bench: FORCE $(ECO_COPY_DONE)
	$(call stamp,$(DESIGN_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(SIM_MODELS) $(DESIGN_JSON),$(shell verilator --version) $(SIM_VERSION))

$(SIM)/files.f: $(STAMPS)/bench scripts/bench_files.py
	mkdir -p $(@D)
	python3 scripts/bench_files.py $(DESIGN_JSON) $(SIM_MODELS) > $@

$(SIM)/verilator/V$(BENCH_TOP): $(SIM)/files.f
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module $(BENCH_TOP) -Mdir $(@D) \
		-f $(SIM)/files.f > $(SIM)/verilator.log 2>&1

sim-verilator: $(SIM)/verilator/V$(BENCH_TOP)
	$(call bench,$(SIM)/verilator,$(SIM)/verilator/V$(BENCH_TOP) $$arguments +period_ns=$(BENCH_PERIOD))

sim-4state: $(SIM)/files.f
	$(call bench,$(SIM)/4state,$(call simulate_4state,$(BENCH_TOP),$(SIM)/files.f,$$arguments +period_ns=$(BENCH_PERIOD)))

sim: sim-verilator sim-4state

# equivalence with the rtl: $(call equivalence,name,netlist)
define equivalence
rm -rf $(EQUIV)/$(1)
mkdir -p $(EQUIV)/$(1)/in
$(call equiv_reference,$(TOP),$(DESIGN_FILES),$(EQUIV)/$(1)/in/ref.v)
$(call equiv_prepare,$(2),$(EQUIV)/$(1))
cp -r $(SYNTH)/hints $(EQUIV)/$(1)/in/hints
$(call equiv_job,$(TOP),$(EQUIV)/$(1))
$(call equiv_run,$$(realpath $(EQUIV)/$(1))) || { tail -n 5 $(EQUIV)/$(1)/equiv.log; exit 1; }
tail -n 1 $(EQUIV)/$(1)/equiv.log
touch $(EQUIV)/$(1)/passed
endef

$(EQUIV)/synth/passed: $(SYNTH)/$(TOP).v
	$(call equivalence,synth,$(SYNTH)/$(TOP).v)

$(EQUIV)/placed/passed: $(PLACED_NETLIST) $(SYNTH)/$(TOP).v
	$(call equivalence,placed,$(PLACED_NETLIST))

$(EQUIV)/final/passed: $(FINAL_NETLIST) $(SYNTH)/$(TOP).v
	$(call equivalence,final,$(FINAL_NETLIST))

# a level's own copy of a released unit (rtl/LEVEL/NAME.sv, same module and ports) is synthesized
# alone and proved equal to the released text, register for register
UNIT_FILES := $(filter-out rtl/$(LEVEL)/$(TOP).sv,$(filter rtl/$(LEVEL)/%,$(DESIGN_FILES)))
UNITS := $(basename $(notdir $(UNIT_FILES)))
# the released modules that a unit may instantiate, read on both sides of its proofs
UNIT_CONTEXT := $(filter-out rtl/$(LEVEL)/%,$(DESIGN_FILES))

$(EQUIV)/unit_%/passed: rtl/$(LEVEL)/%.sv rtl/%.sv $(UNIT_CONTEXT) $(FUNC_SDC) tools/synth.tcl
	rm -rf $(EQUIV)/unit_$*
	mkdir -p $(EQUIV)/unit_$*/in $(EQUIV)/unit_$*/synth
	$(call equiv_unit_reference,$*,rtl/$*.sv $(UNIT_CONTEXT),$(EQUIV)/unit_$*/in/ref.v)
	$(call synthesize,$*,$(EQUIV)/unit_$*/synth,$(FUNC_SDC),,rtl/$(LEVEL)/$*.sv $(UNIT_CONTEXT))
	cp $(EQUIV)/unit_$*/synth/$*.v $(EQUIV)/unit_$*/in/net.v
	cp -r $(EQUIV)/unit_$*/synth/hints $(EQUIV)/unit_$*/in/hints
	$(call equiv_unit_job,$*,$(EQUIV)/unit_$*)
	$(call equiv_run,$$(realpath $(EQUIV)/unit_$*)) || { tail -n 5 $(EQUIV)/unit_$*/equiv.log; exit 1; }
	tail -n 1 $(EQUIV)/unit_$*/equiv.log
	touch $@

equiv-units: $(foreach unit,$(UNITS),$(EQUIV)/unit_$(unit)/passed $(EQUIV)/strict_$(unit)/passed)
	@test -n "$(UNITS)" || { echo "$(LEVEL) has no units of its own"; exit 1; }

equiv-units-bad: $(foreach unit,$(UNITS),$(EQUIV)/bad_$(unit)/caught)
	@test -n "$(UNITS)" || { echo "$(LEVEL) has no units of its own"; exit 1; }

equiv-synth: $(EQUIV)/synth/passed
equiv-placed: $(EQUIV)/placed/passed
equiv-final: $(EQUIV)/final/passed

# sign-off
SIGNOFF_CORES ?= 8
# --record after a change that moves the main figures, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-ci: $(ECO_COPY_DONE)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# a metal-only revision is laid out whole, since it starts from its base's routed layout: its resynthesized
# netlist is proved equal to the patched rtl, and its patched layout's netlist compared with that one
ci-level: signoff-ci $(if $(ECO_BASE),layout-finish equiv-synth check-patch-netlist,early equiv-placed check-floorplan check-floorplan-bad) \
	$(if $(UNITS),equiv-units)

# the test command covers every macro through placement
LEVELS := chaco_cgra chaco_cgra_s6 chaco_cgra_s6_1g chaco_cgra_s6_lp chaco_cgra_s6_lp_eco1

ci:
	status=0; for level in $(LEVELS); do $(MAKE) LEVEL=$$level ci-level || status=1; done; exit $$status

# the sign-off command and the project's own checks all run, and any failure fails the target
signoff: $(ECO_COPY_DONE) layout $(SYNTH)/$(TOP).v $(PLACED_DEF) $(PLACED_NETLIST)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k equiv-final $(OWN_CHECKS) || status=1; \
	exit $$status

# power by part of the level's last sign-off run, beside another run folder where POWER_BASELINE names one
POWER_BASELINE ?=
power-parts:
	python3 scripts/power_parts.py build/signoff/$(LEVEL) $(addprefix --liberty ,$(KIT_LIBS)) \
	  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)) --fold-mw 0.3

# the hand-off set in one folder, with the sha256 of each file and the commit that built them
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = $(GDS) $(LAYOUT)/$(TOP).lef $(foreach corner,slow typical fast,$(LAYOUT)/$(TOP)_$(corner).lib) \
	$(FINAL_NETLIST) $(LAYOUT)/$(TOP).spef $(foreach mode,func shift,$(LAYOUT)/$(TOP)_$(mode).sdc) \
	$(addprefix $(CHECK_DIR)/,operand_network.rpt clock_insertion_ss.rpt clock_insertion_ff.rpt)

# the reports of make signoff are taken as they are, and a check runs again only for a missing report
# or a change in the content of its inputs. the layout is finished first (.WAIT), because the reports'
# stamps read it. a report that does not end in PASS stops the hand-off unless signoff/pending has a
# row for it, keyed LEVEL/CHECK without the corner (chaco_cgra_s6/clock_insertion), because the keys
# with colons are the sign-off command's
handoff: layout .WAIT $(filter %.rpt,$(HANDOFF_FILES))
	@for report in $(filter %.rpt,$(HANDOFF_FILES)); do \
	  verdict=$$(tail -n 1 $$report); check=$(LEVEL)/$$(basename $$report .rpt | sed -E 's/_(ss|ff)$$//'); \
	  case "$$verdict" in \
	    PASS*) echo "$$report: $$verdict" ;; \
	    *) if grep -q "^$$check " signoff/pending; then echo "$$report: $$verdict, handed off as a pending miss"; \
	       else echo "$$report: $$verdict, not handed off: signoff/pending does not list $$check"; exit 1; fi ;; \
	  esac; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)
	{ echo "commit $$(git describe --always --dirty)"; cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)); } > $(HANDOFF)/MANIFEST
	for report in $(filter %.rpt,$(HANDOFF_FILES)); do echo "$$(basename $$report): $$(tail -n 1 $$report)"; done >> $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(EQUIV) $(SIM) $(STAMPS) $(BUILD)/port_record*
