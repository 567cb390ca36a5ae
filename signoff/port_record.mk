# the level against its reference at the ports: every bench run on both at the level's own period, but
# the runs that the level leaves out, with every port recorded at each falling edge of clk and of pclk,
# and the two records compared sample by sample. it follows the own checks' rules, and reads CHECK_LEVEL,
# CHECK_DESIGN, CHECK_DIR and check_report from signoff/checks.mk, so it is included after that

# the level that each is held to, the bench runs that it leaves out and the bits of a port that it leaves
# out in the samples that meet a condition
PORT_RECORD_REFERENCE_chaco_cgra_s6_1g := chaco_cgra_s6
PORT_RECORD_REFERENCE_chaco_cgra_s6_lp := chaco_cgra_s6
PORT_RECORD_REFERENCE_chaco_cgra_s6_lp_eco1 := chaco_cgra_s6

# the metal-only revision gives RELU for operation 11 and its REVISION in INFO[11:8]. the slave keeps a
# read's data on apb_prdata until the next response or a reset, so the bits stay masked after the access
# that returns INFO for as long as the port holds that answer
PORT_RECORD_SKIP_chaco_cgra_s6_lp_eco1 := +test=ops
PORT_RECORD_SKIP_REASON_chaco_cgra_s6_lp_eco1 := it issues operation 11 (the revision plays the relu file in it too), which gives RELU on the revision and zero on the reference
PORT_RECORD_MASK_chaco_cgra_s6_lp_eco1 := apb_prdata[11:8]
PORT_RECORD_MASK_WHEN_chaco_cgra_s6_lp_eco1 := apb_psel=1 apb_penable=1 apb_pwrite=0 apb_paddr=000 apb_pready=1
PORT_RECORD_MASK_HELD_UNTIL_chaco_cgra_s6_lp_eco1 := apb_pready=1
PORT_RECORD_MASK_REASON_chaco_cgra_s6_lp_eco1 := INFO[11:8] is REVISION, 1 on the revision and 0 on the reference

# a level without an entry takes the six-stage macro, so that the rules below still parse
PORT_RECORD_REFERENCE ?= $(or $(PORT_RECORD_REFERENCE_$(CHECK_LEVEL)),chaco_cgra_s6)
PORT_RECORD_SKIP ?= $(PORT_RECORD_SKIP_$(CHECK_LEVEL))
PORT_RECORD_SKIP_REASON ?= $(PORT_RECORD_SKIP_REASON_$(CHECK_LEVEL))
PORT_RECORD_MASK ?= $(PORT_RECORD_MASK_$(CHECK_LEVEL))
PORT_RECORD_MASK_WHEN ?= $(PORT_RECORD_MASK_WHEN_$(CHECK_LEVEL))
PORT_RECORD_MASK_HELD_UNTIL ?= $(PORT_RECORD_MASK_HELD_UNTIL_$(CHECK_LEVEL))
PORT_RECORD_MASK_REASON ?= $(PORT_RECORD_MASK_REASON_$(CHECK_LEVEL))
PORT_RECORD_REFERENCE_DESIGN ?= $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$(PORT_RECORD_REFERENCE).toml)
PORT_RECORD_PERIOD ?= $(shell $(CHECK_PYTHON) -c 'import json, sys; \
  print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' $(CHECK_DESIGN))
# the bench draws its stimulus from $urandom, so both sides take the same seed
PORT_RECORD_SEED ?= 1
# each side simulates with the recorder bound into its top, so neither shares make's bench binary in
# build/LEVEL/sim. a reference record is remade only when its sources, runs or period change
# the reference side is simulated in a folder of the calling level, because levels at other periods read
# the same reference and their make signoff may run side by side
PORT_RECORD_REFERENCE_WORK ?= build/$(CHECK_LEVEL)/port_record_reference
PORT_RECORD_WORK ?= build/$(CHECK_LEVEL)/port_record
# RTL=OTHER simulates OTHER in place of the level's RTL file RTL (a bad input)
PORT_RECORD_REPLACE ?=
PORT_RECORD_NAME ?= port_record
PORT_RECORD_THREADS ?= 4
PORT_RECORD_JOBS ?= 4
PORT_RECORD_TIMEOUT ?= 1800

.PHONY: check-port-record check-port-record-bad

port_record_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call port_record_side,design,work,replacements): the simulation of one side and its runs
define port_record_side
$(2)/sources.md5: FORCE
	@$$(CHECK_PYTHON) scripts/port_record.py sources --design $(1) --models $$(SIM_MODELS) --recorder tb/port_recorder.sv \
	  --headers $$(wildcard tb/*.svh) $$(addprefix --replace ,$(3)) --work $(2)

$(2)/runs.txt: FORCE
	@$$(CHECK_PYTHON) scripts/port_record.py runs --design $(1) --work $(2) $$(if $$(PORT_RECORD_SKIP),--skip $$(PORT_RECORD_SKIP)) \
	  --plusargs +period_ns=$$(PORT_RECORD_PERIOD) +verilator+seed+$$(PORT_RECORD_SEED)

$(2)/verilator/sim: $(2)/sources.md5
	rm -rf $$(@D)
	verilator --binary --timing -Wno-fatal -j $$(PORT_RECORD_THREADS) -Mdir $$(@D) -o sim -f $(2)/files.f \
	  > $(2)/verilator.log 2>&1

$(2)/%/status: $(2)/verilator/sim $(2)/runs.txt
	@rm -f $$@ $$(@D)/record.txt; mkdir -p $$(@D)
	@timeout $$(PORT_RECORD_TIMEOUT) $(2)/verilator/sim $$$$(sed -n 's/^$$* //p' $(2)/runs.txt) \
	  +port_record=$$(@D)/record.txt > $$(@D)/sim.log 2>&1; echo $$$$? > $$@
endef

$(eval $(call port_record_side,$(PORT_RECORD_REFERENCE_DESIGN),$(PORT_RECORD_REFERENCE_WORK)))
ifneq ($(PORT_RECORD_WORK),$(PORT_RECORD_REFERENCE_WORK))
$(eval $(call port_record_side,$(CHECK_DESIGN),$(PORT_RECORD_WORK),$(PORT_RECORD_REPLACE)))
endif

# the two builds run one after the other to keep within the thread count, and then every run of both
# sides in one pool. a revision's sides are its patched copy
check-port-record: $(ECO_COPY_DONE)
	@mkdir -p $(CHECK_DIR) $(PORT_RECORD_WORK); rm -f $(CHECK_DIR)/$(PORT_RECORD_NAME).rpt
	@{ $(port_record_make) $(PORT_RECORD_REFERENCE_WORK)/verilator/sim $(PORT_RECORD_REFERENCE_WORK)/runs.txt && \
	  $(port_record_make) $(PORT_RECORD_WORK)/verilator/sim $(PORT_RECORD_WORK)/runs.txt && \
	  $(port_record_make) -k -j $(PORT_RECORD_JOBS) $$(for work in $(PORT_RECORD_REFERENCE_WORK) $(PORT_RECORD_WORK); do \
	    sed "s|^\([^ ]*\) .*|$$work/\1/status|" $$work/runs.txt; done); \
	} > $(PORT_RECORD_WORK)/make.log 2>&1; \
	$(CHECK_PYTHON) scripts/port_record.py compare --name $(PORT_RECORD_NAME) --status $$? --log $(PORT_RECORD_WORK)/make.log \
	  --reference $(PORT_RECORD_REFERENCE) $(PORT_RECORD_REFERENCE_DESIGN) $(PORT_RECORD_REFERENCE_WORK) \
	  --level $(CHECK_LEVEL) $(CHECK_DESIGN) $(PORT_RECORD_WORK) --report $(CHECK_DIR)/$(PORT_RECORD_NAME).rpt \
	  $(if $(PORT_RECORD_SKIP),--skip $(PORT_RECORD_SKIP) --skip-reason "$(PORT_RECORD_SKIP_REASON)") \
	  $(if $(PORT_RECORD_MASK),--mask $(foreach field,$(PORT_RECORD_MASK),'$(field)') --mask-when $(PORT_RECORD_MASK_WHEN) \
	    --mask-held-until $(PORT_RECORD_MASK_HELD_UNTIL) --mask-reason "$(PORT_RECORD_MASK_REASON)") > /dev/null; \
	$(call check_report,$(PORT_RECORD_NAME))

# the RTL file of the level's design description that ends in /NAME
port_record_rtl = $(filter %/$(1),$(shell $(CHECK_PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN)))

# two bad inputs, each a copy of one RTL file, which every bench run still passes. the write response
# shown one cycle late: axi_bvalid rises a cycle after the skid holds the response, and the skid lets it
# go only on a handshake at the port, so the bench's handshakes still hold
check-port-record-bad: CHECK_FAULTS = $(CHECK_DIR)/port_record_faults
check-port-record-bad: $(ECO_COPY_DONE)
	@rm -rf $(CHECK_FAULTS); mkdir -p $(CHECK_FAULTS)
	@sed -e 's/^  logic b_valid;/  logic b_valid;\n  logic b_shown;/' \
	  -e 's/^    \.out_ready (axi_bready),/    .out_ready (axi_bready \& b_shown),/' \
	  -e 's/^  assign axi_bvalid = b_valid & port_open;/  always_ff @(posedge clk) b_shown <= !rst \&\& b_valid \&\& !(b_shown \&\& axi_bready);\n  assign axi_bvalid = b_valid \& b_shown \& port_open;/' \
	  $(call port_record_rtl,axi_slave.sv) > $(CHECK_FAULTS)/axi_slave_bvalid_late.sv
	@test $$(grep -c b_shown $(CHECK_FAULTS)/axi_slave_bvalid_late.sv) -eq 4
	$(call expect_fail,port_record_bvalid_late,check-port-record PORT_RECORD_NAME=port_record_bvalid_late \
	  PORT_RECORD_WORK=build/$(CHECK_LEVEL)/port_record_bvalid_late \
	  PORT_RECORD_REPLACE=$(call port_record_rtl,axi_slave.sv)=$(CHECK_FAULTS)/axi_slave_bvalid_late.sv,the first in clk cycle [0-9]* .*[:;] axi_bvalid $(PORT_RECORD_REFERENCE) 1)
# the answer to a forwarded APB access shown one pclk cycle late: pready_q stays high over the extra
# cycle, so the access is not forwarded again, and an access refused while the clk side is in reset
# keeps its timing, because the bench holds those to no wait states
	@sed -e 's/^  logic pready_q;/  logic pready_q;\n  logic pready_held;/' \
	  -e 's/^      pready_q <= respond;/      pready_q <= respond | pready_held;/' \
	  -e 's/^  assign apb_pready = pready_q & presetn & ~rst;/  always_ff @(posedge pclk) pready_held <= !rst \&\& respond \&\& !clk_down;\n  assign apb_pready = pready_q \& ~pready_held \& presetn \& ~rst;/' \
	  $(call port_record_rtl,apb_slave.sv) > $(CHECK_FAULTS)/apb_slave_pready_late.sv
	@test $$(grep -c pready_held $(CHECK_FAULTS)/apb_slave_pready_late.sv) -eq 4
	$(call expect_fail,port_record_pready_late,check-port-record PORT_RECORD_NAME=port_record_pready_late \
	  PORT_RECORD_WORK=build/$(CHECK_LEVEL)/port_record_pready_late \
	  PORT_RECORD_REPLACE=$(call port_record_rtl,apb_slave.sv)=$(CHECK_FAULTS)/apb_slave_pready_late.sv,the first in clk cycle [0-9]* .*[:;] apb_pready $(PORT_RECORD_REFERENCE) 1)
	@test ! -e $(CHECK_FAULTS)/missed
