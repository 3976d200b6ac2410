# ============================================================
# Makefile  ceanothus_ecr build and checks
# ============================================================

.DEFAULT_GOAL := all

include tools/tools.mk

TOP        := ceanothus_ecr
SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow
STAMP_DIR  := build/flow/stamps
SIGNOFF    := signoff
OPENROAD   ?= openroad
CONFIG     := signoff/$(TOP).toml

# The RTL file list is the one that sign-off reads
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FUNC_SDC   := constraints/$(TOP)_func.sdc
SHIFT_SDC  := constraints/$(TOP)_shift.sdc
NETLIST    := $(SYNTH_DIR)/$(TOP).v
VIEWS_DIR  := build/flow/views
VIEWS      := $(VIEWS_DIR)/stamp

# Release 1.2: the ECO's sources, synthesis and layout (see its section)
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCH   := eco/erasure_adapt.patch
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_INPUTS  := $(shell find rtl model tb tests -type f | sort) design.json

export FLOW_SDC       := $(FUNC_SDC)
export FLOW_NETLIST   := $(NETLIST)
export FLOW_BUILD_DIR  = $(FLOW_DIR)

.PHONY: all synth floorplan place cts route eco final gds reports flow-check early equiv fpcheck fpcheck-bad \
        picture clock-stages clock-check hold-check util-check backend-bad scan-check scan-shift signoff signoff-checks bench-figures clean FORCE \
        handoff handoff-read handoff-bad equiv-final reset-report base-check eco-src eco-synth eco-layout eco-bench-figures eco-paths spare-check masks-check eco-proof eco-proof-read eco-bad eco-picture eco-mutants ndr-spacing ci ci-lock-design-bench ci-unit ci-eco-mutants ci-mutant-proofs ci-flow ci-equivalence ci-early ci-floorplan

all: place

.DEFAULT_GOAL := all

# ============================================================
# Content stamps
# ============================================================

# A stamp changes only when the content of its inputs changes, so a
# target rebuilds on a real edit and never on a touched date. Each make
# writes its own scratch copy (named by the shell's process number), so
# two makes that check one stamp side by side never read each other's
# half-written file.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@new=$@.new.$$$$; cat $(1) | sha256sum > $$new; \
	 echo "$(sort $(1))" | sha256sum >> $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMP_DIR)/synth.sha: FORCE
	$(call content_stamp,$(RTL_SOURCES) tools/synth.tcl flow/config.tcl $(FUNC_SDC))

$(STAMP_DIR)/floorplan.sha: FORCE
	$(call content_stamp,flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/config.tcl $(FUNC_SDC))

$(STAMP_DIR)/place.sha: FORCE
	$(call content_stamp,flow/place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl flow/reset_tree.tcl flow/spare_cells.tcl flow/config.tcl $(FUNC_SDC))

$(STAMP_DIR)/cts.sha: FORCE
	$(call content_stamp,flow/cts.tcl flow/clock_trunk.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(STAMP_DIR)/route.sha: FORCE
	$(call content_stamp,flow/route.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(STAMP_DIR)/eco.sha: FORCE
	$(call content_stamp,flow/eco.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(STAMP_DIR)/final.sha: FORCE
	$(call content_stamp,flow/finish.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(STAMP_DIR)/spef.sha: FORCE
	$(call content_stamp,scripts/extract_spef.tcl flow/config.tcl)

$(STAMP_DIR)/final_timing.sha: FORCE
	$(call content_stamp,flow/final_timing.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(STAMP_DIR)/gds.sha: FORCE
	$(call content_stamp,scripts/stream_gds.py)

FORCE:

# ============================================================
# SRAM views
# ============================================================

$(VIEWS): scripts/make_sram_views.tcl
	tclsh scripts/make_sram_views.tcl $(VIEWS_DIR)
	@touch $@

# ============================================================
# Synthesis
# ============================================================

synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha $(VIEWS)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "cells" $(SYNTH_DIR)/cells.rpt | head -1

# ============================================================
# Layout
# ============================================================

floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(STAMP_DIR)/floorplan.sha
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1)

place: $(FLOW_DIR)/2_place.odb

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/1_floorplan.odb $(STAMP_DIR)/place.sha
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/2_place.log 2>&1 || (tail -20 $(FLOW_DIR)/2_place.log; exit 1)

cts: $(FLOW_DIR)/3_cts.odb

$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/2_place.odb $(STAMP_DIR)/cts.sha
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/3_cts.log 2>&1 || (tail -20 $(FLOW_DIR)/3_cts.log; exit 1)

route: $(FLOW_DIR)/4_route.odb

$(FLOW_DIR)/4_route.odb: $(FLOW_DIR)/3_cts.odb $(STAMP_DIR)/route.sha
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/4_route.log 2>&1 || (tail -20 $(FLOW_DIR)/4_route.log; exit 1)

eco: $(FLOW_DIR)/5_eco.odb

# The router's own antenna check passes a few long met4 nets that the
# open checker, which sign-off uses, fails. Its list of pins goes to
# the ECO stage.
$(FLOW_DIR)/4_route_antenna.txt: $(FLOW_DIR)/4_route.odb scripts/check_antennas.tcl
	ANTENNA_DEF=$(FLOW_DIR)/4_route.def ANTENNA_PINS=$@ \
	    $(OPENROAD) -exit -no_init scripts/check_antennas.tcl > $(FLOW_DIR)/4_route_antenna.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/4_route_antenna.log; exit 1)
	@grep "^check_antennas" $(FLOW_DIR)/4_route_antenna.log

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/4_route.odb $(FLOW_DIR)/4_route_antenna.txt $(STAMP_DIR)/eco.sha
	ECO_ANTENNA_PINS=$(FLOW_DIR)/4_route_antenna.txt \
	    $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/5_eco.log 2>&1 || (tail -20 $(FLOW_DIR)/5_eco.log; exit 1)

final: $(FLOW_DIR)/reports/6_timing.rpt

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_eco.odb $(STAMP_DIR)/final.sha
	$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || (tail -20 $(FLOW_DIR)/6_final.log; exit 1)
	@grep "^finish:" $(FLOW_DIR)/6_final.log

# Parasitics of each RC corner from the extractor that sign-off uses,
# the three corners side by side. Timing reports, own checks and the
# hand-off views all read these.
SPEF_STAMP := $(FLOW_DIR)/6_final_spef.stamp

$(SPEF_STAMP): $(FLOW_DIR)/6_final.odb $(STAMP_DIR)/spef.sha
	pids=""; for corner in ss tt ff; do \
	    SPEF_DEF=$(FLOW_DIR)/6_final.def SPEF_CORNER=$$corner SPEF_OUT=$(FLOW_DIR)/6_final_$$corner.spef \
	        $(OPENROAD) -exit -no_init -threads 4 scripts/extract_spef.tcl > $(FLOW_DIR)/6_final_spef_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(FLOW_DIR)/6_final_spef_*.log; exit 1; fi
	@touch $@

$(FLOW_DIR)/reports/6_timing.rpt: $(SPEF_STAMP) $(STAMP_DIR)/final_timing.sha
	$(PNR_RUN) flow/final_timing.tcl > $(FLOW_DIR)/6_timing.log 2>&1 || (tail -20 $(FLOW_DIR)/6_timing.log; exit 1)
	@cat $@

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(STAMP_DIR)/gds.sha
	python3 scripts/stream_gds.py $(FLOW_DIR)/6_final.def $@ --views $(VIEWS_DIR)

# ============================================================
# Hand-off views
# ============================================================

HANDOFF_DIR  := build/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff

# Constraints first, since the timing models are written from them,
# then one corner a session for the models, then every view read back.
handoff: $(FLOW_DIR)/6_final.gds $(SPEF_STAMP)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	for corner in ss tt ff; do cp $(FLOW_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff_sdc.tcl \
	        > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff_views.tcl \
	        > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	$(MAKE) handoff-read
	ls -l $(HANDOFF_DIR)

# A view that does not read back fails the target. The timing sessions
# also give the hold slack of each mode and corner.
handoff-read:
	@status=0; \
	run_check() { log=$(HANDOFF_WORK)/read_$$1.log; shift; \
	    env "$$@" VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK) $(PNR_RUN) scripts/read_handoff.tcl > $$log 2>&1 || status=1; \
	    grep -E "^FAIL|^(abstract|netlist|slack|port|model) |read_handoff" $$log; }; \
	run_check layout VIEW_CHECK=layout; \
	for corner in ss tt ff; do run_check liberty_$$corner VIEW_CHECK=liberty VIEW_CORNER=$$corner; done; \
	for mode in func shift; do for corner in ss tt ff; do \
	    run_check timing_$${mode}_$$corner VIEW_CHECK=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner; \
	done; done; \
	exit $$status

# Each read-back is fed a damaged view and must fail
handoff-bad:
	PNR_RUN="$(PNR_RUN)" sh tests/cases/handoff_bad_cases.sh

reports: $(FLOW_DIR)/2_place.odb
	for mode in func shift; do \
	    REPORT_STAGE=2_place REPORT_MODE=$$mode $(PNR_RUN) flow/report_timing.tcl \
	        > $(FLOW_DIR)/reports_$$mode.log 2>&1 || exit 1; \
	    cat $(FLOW_DIR)/reports/2_place_$$mode.summary.rpt; \
	done

picture: $(FLOW_DIR)/2_place.odb
	PICTURE_DEF=$(FLOW_DIR)/1_floorplan.def PICTURE_PNG=$(FLOW_DIR)/1_floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/2_place.def PICTURE_PNG=$(FLOW_DIR)/2_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl >> $(FLOW_DIR)/picture.log 2>&1

# ============================================================
# Checks
# ============================================================

flow-check: $(FLOW_DIR)/2_place.odb
	for mode in func shift; do \
	    CHECK_STAGE=2_place CHECK_MODE=$$mode $(PNR_RUN) scripts/check_stage.tcl \
	        > $(FLOW_DIR)/check_$$mode.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|NOTE)|matches nothing|check_stage" $(FLOW_DIR)/check_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

early: $(FLOW_DIR)/2_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/2_place.def

fpcheck: $(FLOW_DIR)/2_place.odb
	FPCHECK_DEF=$(FLOW_DIR)/2_place.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Each bad case edits a good placed design and must fail, the second
# on its spare groups.
fpcheck-bad: $(FLOW_DIR)/2_place.odb
	FPCHECK_DEF=$(FLOW_DIR)/2_place.def FPCHECK_EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fpcheck_bad.log 2>&1; status=$$?; grep "^FAIL" $(FLOW_DIR)/fpcheck_bad.log; \
	    if [ $$status -eq 0 ]; then echo "fpcheck-bad: the bad floorplan passed"; exit 1; fi
	FPCHECK_DEF=$(FLOW_DIR)/2_place.def FPCHECK_EDIT=tests/cases/floorplan_no_spares.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fpcheck_no_spares.log 2>&1; status=$$?; grep "^FAIL" $(FLOW_DIR)/fpcheck_no_spares.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL spare groups" $(FLOW_DIR)/fpcheck_no_spares.log; then \
	        echo "fpcheck-bad: the floorplan without spares did not fail on its spare groups"; exit 1; fi

# Own checks on the latest stage. Clock figures come from the final
# stage's extracted parasitics, one RC corner a corner.
CHECK_STAGE ?= 6_final

# Stage delays of the clock cells on the placed block, by corner, for
# the latency budget of the clocking document
clock-stages: $(FLOW_DIR)/2_place.odb scripts/characterize_clock.tcl
	for corner in ss tt ff; do \
	    CHAR_CORNER=$$corner $(PNR_RUN) scripts/characterize_clock.tcl > build/clock_stages_$$corner.log 2>&1 || exit 1; \
	done
	@cat build/clock_stages/clock_stages_ss.rpt

clock-check: $(FLOW_DIR)/$(CHECK_STAGE).odb $(SPEF_STAMP)
	status=0; for corner in ss tt ff; do \
	    CLOCK_STAGE=$(CHECK_STAGE) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(FLOW_DIR)/$(CHECK_STAGE)_$$corner.spef \
	        $(PNR_RUN) scripts/report_clocks.tcl > $(FLOW_DIR)/clock_check_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|NOTE)|^[a-z_]+ +(ss|tt|ff) " $(FLOW_DIR)/clock_check_$$corner.log; \
	done; exit $$status

hold-check: $(FLOW_DIR)/$(CHECK_STAGE).odb
	HOLD_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/report_hold_buffers.tcl > $(FLOW_DIR)/hold_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|^hold buffers" $(FLOW_DIR)/hold_check.log; exit $$status

util-check: $(FLOW_DIR)/$(CHECK_STAGE).odb
	UTIL_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/report_utilization.tcl > $(FLOW_DIR)/util_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(FLOW_DIR)/util_check.log; exit $$status

scan-check: $(FLOW_DIR)/$(CHECK_STAGE).odb
	SCAN_LAYOUT=$(FLOW_DIR)/$(CHECK_STAGE).odb $(PNR_RUN) scripts/check_scan.tcl > $(FLOW_DIR)/scan_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_scan" $(FLOW_DIR)/scan_check.log; exit $$status

# Each check is fed a bad input and must fail
backend-bad: $(FLOW_DIR)/3_cts.odb
	PNR_RUN="$(PNR_RUN)" STAGE=3_cts LOG_DIR=$(FLOW_DIR)/bad_cases sh tests/cases/backend_bad_cases.sh

# ============================================================
# Sign-off
# ============================================================

# From a clean checkout to the GDS, then the sign-off command and the
# project's own checks. Every check runs, and the target fails if any
# of them failed.
SIGNOFF_CHECKS := clock-check hold-check util-check scan-check scan-shift reset-x reset-report handoff \
                  spare-check masks-check ndr-spacing eco-paths

signoff:
	$(MAKE) clean
	$(MAKE) gds final base-check
	$(MAKE) eco-layout
	$(MAKE) signoff-checks

SIGNOFF_JOBS ?= 10

# A release run judges every check with nothing open. With a row in
# signoff/pending, SIGNOFF_RELEASE= runs without the release bars.
SIGNOFF_RELEASE ?= --release

# The bench figures need their own build of the testbench with the
# codeword buffer probe, which takes about 13 minutes on four cores, so
# it runs beside the sign-off command. The proof of the final netlist
# runs beside the own checks.
# Release 1.2 is signed off on the changed layout, with its own RTL and
# testbench. The own checks run on the changed layout as well.
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH) RTL_SOURCES="$(ECO_RTL)" \
           -o $(ECO_FLOW)/6_final.odb -o $(ECO_SRC)/stamp

signoff-checks: $(ECO_FLOW)/6_final.gds $(ECO_NETLIST)
	status=0; \
	$(MAKE) eco-bench-figures > build/bench_figures.log 2>&1 & figures=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) || status=1; \
	$(ECO_MAKE) --no-print-directory equiv-final > build/equiv_final.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory -o $(ECO_FLOW)/6_final.odb eco-proof > build/eco_proof.log 2>&1 & base_proof=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	wait $$figures || status=1; \
	wait $$proof || status=1; \
	wait $$base_proof || status=1; \
	tail -1 build/equiv_final.log; \
	tail -1 build/eco_proof.log; \
	grep -E "^(margin|relock_phases|erasure) |latency margin:|erasure window|FIGURE" build/bench_figures.log; \
	exit $$status

# Latency margin of the codeword buffer and sync timing across relock
BENCH_FIGURES_DIR := build/bench_figures

bench-figures:
	BENCH_BUILD=$(BENCH_FIGURES_DIR) bash tests/run_bench.sh margin relock_phases
	@grep -h "latency margin:\|^FIGURE" $(BENCH_FIGURES_DIR)/margin.log $(BENCH_FIGURES_DIR)/relock_phases.log

# The same figures of release 1.2, and the coefficient change over an
# erasure burst under both rules
eco-bench-figures: $(ECO_SRC)/stamp
	cd $(ECO_SRC) && BENCH_BUILD=$(CURDIR)/$(BENCH_FIGURES_DIR) bash tests/run_bench.sh margin relock_phases erasure
	@grep -h "latency margin:\|^FIGURE" $(addprefix $(BENCH_FIGURES_DIR)/,margin.log relock_phases.log erasure.log)

scan-shift: $(FLOW_DIR)/$(CHECK_STAGE).odb
	bash scripts/run_scan_shift.sh --netlist $(FLOW_DIR)/$(CHECK_STAGE).v --chains $(FLOW_DIR)/scan_chains.txt

# The placed netlist against the RTL in functional mode, with the scan
# outputs taken off both sides
EQUIV_DIR := $(FLOW_DIR)/equiv

equiv: $(FLOW_DIR)/2_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_STAGE=2_place EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(PNR_RUN) scripts/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(call equiv_run,$(EQUIV_DIR),$(RTL_SOURCES))

# The final netlist against the RTL in the same way. This proof covers
# every compare point, those that sign-off's comparison with the RTL
# leaves to random cycles included.
EQUIV_FINAL_DIR := $(FLOW_DIR)/equiv_final

equiv-final: $(FLOW_DIR)/6_final.odb
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	EQUIV_STAGE=6_final EQUIV_NETLIST=$(EQUIV_FINAL_DIR)/in/net.v \
	    $(PNR_RUN) scripts/equiv_netlist.tcl > $(EQUIV_FINAL_DIR)/netlist.log 2>&1
	$(call equiv_run,$(EQUIV_FINAL_DIR),$(RTL_SOURCES))

# Depth, delay, recovery and removal slack of each reset distribution,
# in the functional mode at every corner
reset-report: $(FLOW_DIR)/$(CHECK_STAGE).odb $(SPEF_STAMP)
	status=0; for corner in ss tt ff; do \
	    RESET_STAGE=$(CHECK_STAGE) RESET_CORNER=$$corner RESET_PARASITICS=$(FLOW_DIR)/$(CHECK_STAGE)_$$corner.spef \
	        $(PNR_RUN) scripts/report_resets.tcl > $(FLOW_DIR)/resets_$$corner.log 2>&1 || status=1; \
	    grep -E "^(FAIL|synchronizer|u_)|report_resets" $(FLOW_DIR)/resets_$$corner.log; \
	done; exit $$status

# ============================================================
# Release 1.2: metal-only ECO on the release 1.1 layout
# ============================================================

# The RTL and the testbench of release 1.1 stay as they are, so the
# flow rebuilds the release 1.1 layout. Release 1.2's change is a
# patch, applied to a copy of the sources, and a script on the routed
# layout that maps the change onto spare cells and new metal.

# Routed DEF of release 1.1 from run release_3 (commit 9e31357)
BASE_DEF_SHA256 := 4cbe7be1fc16ca4b258e8b6e1d1fa94800a173debb11c34b5e72fa4e85f5269f

base-check: $(FLOW_DIR)/6_final.def
	@echo "$(BASE_DEF_SHA256)  $(FLOW_DIR)/6_final.def" | sha256sum -c --quiet \
	    && echo "base-check: the rebuilt layout equals release 1.1's routed DEF"

$(STAMP_DIR)/eco_src.sha: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_INPUTS))

$(ECO_SRC)/stamp: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

eco-src: $(ECO_SRC)/stamp

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/stamp $(STAMP_DIR)/synth.sha $(VIEWS)
	@mkdir -p $(ECO_SYNTH)
	SYNTH_DIR=$(ECO_SYNTH) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	@grep -h "cells" $(ECO_SYNTH)/cells.rpt | head -1

$(STAMP_DIR)/eco_layout.sha: FORCE
	$(call content_stamp,flow/eco_patch.tcl flow/eco_route.tcl flow/eco_finish.tcl scripts/splice_def.py $(ECO_ROUTE_HOOK) flow/config.tcl)

# Spares are wired in the database, the changed nets are routed alone in
# a scratch session and spliced into the patched DEF, and the result is
# read back as the changed layout.
$(ECO_FLOW)/6_final.odb: $(FLOW_DIR)/6_final.odb $(STAMP_DIR)/eco_layout.sha
	@rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)
	ECO_DIR=$(ECO_FLOW) $(PNR_RUN) flow/eco_patch.tcl > $(ECO_FLOW)/7_patch.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/7_patch.log; exit 1)
	ECO_DIR=$(ECO_FLOW) ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) $(PNR_RUN) flow/eco_route.tcl > $(ECO_FLOW)/7_route.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/7_route.log; exit 1)
	python3 scripts/splice_def.py $(ECO_FLOW)/7_patch.def $(ECO_FLOW)/7_route.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/7_splice.def
	ECO_DIR=$(ECO_FLOW) $(PNR_RUN) flow/eco_finish.tcl > $(ECO_FLOW)/6_final.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/6_final.log; exit 1)
	cp $(FLOW_DIR)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	@grep "^eco_patch: .*used\|^eco_route: .*routed" $(ECO_FLOW)/7_patch.log $(ECO_FLOW)/7_route.log

eco-layout: $(ECO_FLOW)/6_final.odb $(ECO_NETLIST)
	$(MAKE) FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/reports/6_timing.rpt

# Masks: the change may touch no layer from via3 up, nor pins, die or
# power wiring
masks-check:
	python3 scripts/compare_masks.py build/flow/6_final.def $(ECO_FLOW)/6_final.def

# The change's new wires against the spacing rule of the clock trunks,
# which the ECO router saw only as held shapes
ndr-spacing:
	python3 scripts/check_ndr_spacing.py build/flow/6_final.def $(ECO_FLOW)/6_final.def

# Spare groups left and their reach on the changed layout
spare-check:
	FPCHECK_DEF=$(ECO_FLOW)/6_final.def FPCHECK_USED=$(ECO_FLOW)/eco_cells.txt \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(ECO_FLOW)/spare_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|spare)" $(ECO_FLOW)/spare_check.log; exit $$status

# The same proof with read data bit 2 left in must fail, since a CONTROL
# read then differs, as must the masks and spare checks on a bad input
eco-proof-read: $(ECO_FLOW)/6_final.odb
	$(call equiv_pair_run,$(ECO_FLOW)/eco_proof_read,EQUIV_STAGE=6_final FLOW_BUILD_DIR=build/flow,\
	    EQUIV_STAGE=6_final FLOW_BUILD_DIR=$(ECO_FLOW) EQUIV_HIGH="$(ECO_HELD)")

eco-bad:
	ECO_FLOW=$(ECO_FLOW) bash tests/cases/eco_bad_cases.sh

# Mutants of the logic that release 1.2 adds (tests/cases/eco_mutants),
# each of which its unit test must fail
eco-mutants: eco-src
	MUTANT_SOURCES=$(CURDIR)/$(ECO_SRC) MUTANT_CASES=$(CURDIR)/tests/cases/eco_mutants \
	    BUILD_DIR=$(CURDIR)/build/eco_mutants bash tests/run_unit_mutants.sh

# The used spares and the changed nets on the changed layout
eco-picture: $(ECO_FLOW)/6_final.odb
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_CELLS=$(ECO_FLOW)/eco_cells.txt \
	    PICTURE_NETS=$(ECO_FLOW)/eco_nets.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(ECO_FLOW)/picture.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/picture.log; exit 1)

# Worst setup path at ss and hold path at ff through each used spare
eco-paths: $(ECO_FLOW)/6_final.odb
	FLOW_BUILD_DIR=$(ECO_FLOW) $(PNR_RUN) scripts/report_eco_paths.tcl > $(ECO_FLOW)/eco_paths.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/eco_paths.log; exit 1)
	@cat $(ECO_FLOW)/reports/eco_paths.rpt

# With CONTROL bit 2 held at 1, the changed netlist against release
# 1.1's at every output but read data bit 2, which differs only for a
# CONTROL read
ECO_HELD = $(shell awk '$$2 == "u_regs.erasure_adapt" || $$2 == "u_canceller.control_erasure" {print $$1}' $(ECO_FLOW)/eco_registers.txt)
ECO_CUT := u_regs.rdata\[2\]$$_DFFE_PP0P_ cfg_rdata\[2\]

eco-proof: $(ECO_FLOW)/6_final.odb
	$(call equiv_pair_run,$(ECO_FLOW)/eco_proof,EQUIV_STAGE=6_final FLOW_BUILD_DIR=build/flow EQUIV_CUT='$(ECO_CUT)',\
	    EQUIV_STAGE=6_final FLOW_BUILD_DIR=$(ECO_FLOW) EQUIV_CUT='$(ECO_CUT)' EQUIV_HIGH="$(ECO_HELD)")

# ============================================================
# Continuous integration
# ============================================================

ci:
	bash scripts/ci.sh

# The bench passes, so its coverage and mutants run in CI too. The
# function checks and unit tests run on release 1.2's sources.
CI_FUNCTION_JOBS ?= 11

ci-lock-design-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-function

# Two unit tests at a time, each with its own build folder. Every test
# runs, and the target fails if any of them failed.
ci-unit: eco-src
	@mkdir -p build/ci/unit
	cd $(ECO_SRC) && ls tests/unit/run_*.sh | xargs -P 2 -I {} sh -c \
	    'name=$$(basename {} .sh); if bash {} > $(CURDIR)/build/ci/unit/$$name.log 2>&1; then echo "PASS $$name"; \
	     else echo "FAIL $$name"; tail -20 $(CURDIR)/build/ci/unit/$$name.log; exit 1; fi'

ci-eco-mutants: eco-mutants

ci-mutant-proofs: mutant-proofs

ci-flow: flow-check

ci-equivalence: equiv

ci-early: early

ci-floorplan: fpcheck fpcheck-bad

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ECO_DIR)
