SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4
EQUIV_THREADS ?= 4
SIM_THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# $(call synthesize,top,out folder,sdc,parameters,files)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1

# $(call simulate_4state,top,file list,plusargs)
simulate_4state = poppy sim -f $(2) --top $(1) --threads $(SIM_THREADS) $(3)

# $(call equiv_reference,top,rtl files,output), and $(call reference_netlist,...,options) beneath it
reference_netlist = gatesyn ref --top $(1) $(foreach lib,$(KIT_LIBS),--lib $(lib)) $(4) \
	--findings $(3).findings -o $(3) $(2) > $(3).log 2>&1
equiv_reference = $(call reference_netlist,$(1),$(2),$(3),--remove-port scan_out)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBS := '$(subst $(space),'$(comma) ',$(strip $(KIT_LIBS)))'

# $(call equiv_job,top,folder): the folder holds in/ref.v, in/net.v and in/hints. equiv_job_from takes
# another template as its third argument
equiv_job_from = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	$(3) > $(2)/job.yaml
equiv_job = $(call equiv_job_from,$(1),$(2),tools/eqcheck_job.yaml.in)

# $(call equiv_unit_reference,top,rtl files,output) and $(call equiv_unit_job,top,folder): one module
# alone, on clk, with no scan ports
equiv_unit_reference = $(call reference_netlist,$(1),$(2),$(3))
equiv_unit_job = $(call equiv_job,$(1),$(2)) && sed -i -e "s|^clock: .*|clock: ['clk']|" -e '/^constants:/d' $(2)/job.yaml

# $(call equiv_unit_replace,top,released rtl,unit rtl,folder): inputs and job of a unit's proof with free
# registers, the same as those of equiv-units
define equiv_unit_replace
rm -rf $(4)
mkdir -p $(4)/in $(4)/synth
$(call equiv_unit_reference,$(1),$(2),$(4)/in/ref.v)
$(call synthesize,$(1),$(4)/synth,$(FUNC_SDC),,$(3))
cp $(4)/synth/$(1).v $(4)/in/net.v
cp -r $(4)/synth/hints $(4)/in/hints
$(call equiv_unit_job,$(1),$(4))
endef

# $(call equiv_unit_strict,top,released rtl,unit rtl,folder): inputs and job of the proof register by
# register. its reference is the released text in word cells, written by synthesis under the register
# names of its own netlist (in/words.v), so that they pair by name with the unit's. the unit's clock gates
# are read as the enables they stand for
define equiv_unit_strict
rm -rf $(4)
mkdir -p $(4)/in $(4)/released $(4)/synth
SYNTH_WORDS=1 $(call synthesize,$(1),$(4)/released,$(FUNC_SDC),,$(2))
$(call synthesize,$(1),$(4)/synth,$(FUNC_SDC),,$(3))
cp $(4)/released/words.v $(4)/in/words.v
cp $(4)/synth/$(1).v $(4)/in/net.v
cp -r $(4)/synth/hints $(4)/in/hints
$(call equiv_job_from,$(1),$(4),tools/eqcheck_unit_strict.yaml.in)
endef

# a SYNTH_WORDS left in the environment would take the clock gates out of every synthesis
unexport SYNTH_WORDS

$(EQUIV)/strict_%/passed: rtl/$(LEVEL)/%.sv rtl/%.sv $(UNIT_CONTEXT) $(FUNC_SDC) tools/synth.tcl tools/eqcheck_unit_strict.yaml.in
	$(call equiv_unit_strict,$*,rtl/$*.sv $(UNIT_CONTEXT),rtl/$(LEVEL)/$*.sv $(UNIT_CONTEXT),$(EQUIV)/strict_$*)
	$(call equiv_run,$$(realpath $(EQUIV)/strict_$*)) || { tail -n 5 $(EQUIV)/strict_$*/equiv.log; exit 1; }
	tail -n 1 $(EQUIV)/strict_$*/equiv.log
	touch $@

# bad input of the unit proofs: the unit with one bit of a constant changed (the exponent of an anchored
# addend). both jobs must end in a difference (exit 1), because an undecided one has found nothing
EQUIV_UNIT_FAULT_exec_unit := s/{3'b000, c_exp} + 11'd1/{3'b000, c_exp} + 11'd3/

$(EQUIV)/bad_%/caught: rtl/$(LEVEL)/%.sv rtl/%.sv $(UNIT_CONTEXT) $(FUNC_SDC) tools/synth.tcl tools/eqcheck_job.yaml.in \
		tools/eqcheck_unit_strict.yaml.in
	rm -rf $(EQUIV)/bad_$*
	mkdir -p $(EQUIV)/bad_$*
	sed "$(EQUIV_UNIT_FAULT_$*)" rtl/$(LEVEL)/$*.sv > $(EQUIV)/bad_$*/$*.sv
	! cmp -s rtl/$(LEVEL)/$*.sv $(EQUIV)/bad_$*/$*.sv
	$(call equiv_unit_replace,$*,rtl/$*.sv $(UNIT_CONTEXT),$(EQUIV)/bad_$*/$*.sv $(UNIT_CONTEXT),$(EQUIV)/bad_$*/replace)
	$(call equiv_unit_strict,$*,rtl/$*.sv $(UNIT_CONTEXT),$(EQUIV)/bad_$*/$*.sv $(UNIT_CONTEXT),$(EQUIV)/bad_$*/strict)
	status=0; for job in replace strict; do \
		$(call equiv_run,$$(realpath $(EQUIV)/bad_$*/$$job)); code=$$?; \
		echo "$$job: exit $$code, $$(grep -o 'Verdict: .*' $(EQUIV)/bad_$*/$$job/equiv.log | cut -c 1-100)"; \
		test $$code -eq 1 || status=1; \
	done; exit $$status
	touch $@

# $(call equiv_prepare,netlist,folder): eqcheck compares no scan output, and takes no input through a link
equiv_prepare = tclsh tools/drop_port.tcl $(1) $(2)/in/net.v scan_out

# $(call equiv_run,folder)
equiv_run = (cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1)

SYNTH_VERSION := $(shell gatesyn --version)
SIM_VERSION := $(shell poppy --version)

# $(call map_patch,folder,patch file,module,cells): one module of a metal-only patch on the spare cells alone
map_patch = mkdir -p $(1) && gatesyn tools/eco_map.tcl $(1) $(2) $(3) $(4) > $(1)/$(3).log 2>&1
