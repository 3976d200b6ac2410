# ============================================================
# tools.mk  Tool invocations for the flow
# ============================================================

SYNTH      := gatesyn
SYNTH_RUN   = $(SYNTH) tools/synth.tcl
PNR        := laypnr
PNR_RUN     = $(PNR) -exit -no_init
SIMULATOR  := poppy
EQUIV      := eqcheck
EQUIV_REF   = $(SYNTH) ref

# laypnr's own options of the layout steps, read by flow/config.tcl
export PNR_SETTINGS := tools/pnr_settings.tcl

# ============================================================
# Equivalence
# ============================================================

.PHONY: eqcheck
eqcheck: equiv

# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(wildcard build/flow/views/*.lib)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(notdir $(EQUIV_LIBS)),'in/$(lib)')))

define equiv_run
	cp $(EQUIV_LIBS) $(1)/in/
	cp -r $(SYNTH_DIR)/stages $(1)/in/st
	$(EQUIV_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port 'scan_out' -o $(1)/in/ref.v --findings $(1)/in/ref.found $(2) > $(1)/ref.log 2>&1
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -1 eqcheck.log; exit $$status
endef

# Two layouts' netlists against each other, each written by
# scripts/equiv_netlist.tcl: $(1) folder, $(2) and $(3) the settings of
# the first and second netlist's session
define equiv_pair_run
	rm -rf $(1) && mkdir -p $(1)/in
	env $(2) EQUIV_NETLIST=$(1)/in/first.v $(PNR_RUN) scripts/equiv_netlist.tcl > $(1)/first.log 2>&1 \
	    || { tail -5 $(1)/first.log; exit 1; }
	env $(3) EQUIV_NETLIST=$(1)/in/second.v $(PNR_RUN) scripts/equiv_netlist.tcl > $(1)/second.log 2>&1 \
	    || { tail -5 $(1)/second.log; exit 1; }
	grep -h "^equiv_netlist" $(1)/first.log $(1)/second.log
	cp $(EQUIV_LIBS) $(1)/in/
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' tools/eqcheck_pair.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -1 eqcheck.log; exit $$status
endef

# ============================================================
# Four-state reset check
# ============================================================

# No control output may be unknown after every reset has released. The
# bad case edits a copy of the tx interface and must fail.
RESET_X_DIR := build/reset_x
RESET_X_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

define reset_x_files
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(RESET_X_CELLS)/primitives.v \
	    $(RESET_X_CELLS)/sky130_fd_sc_hd.v tb/macros/*.v $(1) tb/reset_x_tb.sv > $(2)
endef

reset-x:
	$(call reset_x_files,$(RTL_SOURCES),$(RESET_X_DIR)/good.f)
	$(SIMULATOR) sim -f $(RESET_X_DIR)/good.f --top reset_x_tb -nospecify --seed 1 \
	    > $(RESET_X_DIR)/good.log 2>&1; status=$$?; grep "RESET X" $(RESET_X_DIR)/good.log; exit $$status

reset-x-bad:
	@mkdir -p $(RESET_X_DIR)/bad
	sed -f tests/cases/reset_x_unreset_valid.sed rtl/ecr_tx_if.sv > $(RESET_X_DIR)/bad/ecr_tx_if.sv
	$(call reset_x_files,$(filter-out rtl/ecr_tx_if.sv,$(RTL_SOURCES)) $(RESET_X_DIR)/bad/ecr_tx_if.sv,$(RESET_X_DIR)/bad.f)
	$(SIMULATOR) sim -f $(RESET_X_DIR)/bad.f --top reset_x_tb -nospecify --seed 1 \
	    > $(RESET_X_DIR)/bad.log 2>&1; status=$$?; grep "RESET X" $(RESET_X_DIR)/bad.log; \
	    if [ $$status -eq 0 ]; then echo "reset-x-bad: the bad design passed"; exit 1; fi

ci-reset-x: reset-x reset-x-bad

include tools/mutant_proofs.mk
