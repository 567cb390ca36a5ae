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

# $(call equiv_job,top,folder): the folder holds in/ref.v, in/net.v and in/hints
equiv_job = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	tools/eqcheck_job.yaml.in > $(2)/job.yaml

# $(call equiv_unit_reference,top,rtl files,output) and $(call equiv_unit_job,top,folder): one module
# alone, on clk, with no scan ports
equiv_unit_reference = $(call reference_netlist,$(1),$(2),$(3))
equiv_unit_job = $(call equiv_job,$(1),$(2)) && sed -i -e "s|^clock: .*|clock: ['clk']|" -e '/^constants:/d' $(2)/job.yaml

# $(call equiv_prepare,netlist,folder): eqcheck compares no scan output, and takes no input through a link
equiv_prepare = tclsh tools/drop_port.tcl $(1) $(2)/in/net.v scan_out

# $(call equiv_run,folder)
equiv_run = (cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1)

SYNTH_VERSION := $(shell gatesyn --version)
SIM_VERSION := $(shell poppy --version)
