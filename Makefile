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

export FLOW_SDC       := $(FUNC_SDC)
export FLOW_NETLIST   := $(NETLIST)
export FLOW_BUILD_DIR  = $(FLOW_DIR)

.PHONY: all synth floorplan place cts route eco final gds reports flow-check early equiv fpcheck fpcheck-bad \
        picture clock-stages clock-split clock-check hold-check util-check backend-bad scan-check scan-shift signoff signoff-checks bench-figures clean FORCE \
        handoff handoff-read handoff-bad equiv-final reset-report spare-check power-report erasure-mutants ci ci-lock-design-bench ci-port-faults ci-unit ci-erasure-mutants ci-mutant-proofs ci-flow ci-equivalence ci-early ci-floorplan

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

clock-split: $(FLOW_DIR)/$(CHECK_STAGE).odb $(SPEF_STAMP)
	CLOCK_STAGE=$(CHECK_STAGE) CLOCK_CORNER=ss CLOCK_PARASITICS=$(FLOW_DIR)/$(CHECK_STAGE)_ss.spef \
	    $(PNR_RUN) scripts/report_clock_stages.tcl > $(FLOW_DIR)/clock_split_ss.log 2>&1; \
	    status=$$?; sed -n '/^latest/,$$p' $(FLOW_DIR)/clock_split_ss.log | grep -E "^(PASS|FAIL)|^ *[a-z][a-z ]+ +[0-9.]+ +[0-9.]+$$|^core_clk|^latest|^earliest"; exit $$status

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
SIGNOFF_CHECKS := clock-check clock-split hold-check util-check scan-check scan-shift reset-x reset-report handoff spare-check \
                  power-report

signoff:
	$(MAKE) clean
	$(MAKE) gds final
	$(MAKE) signoff-checks

SIGNOFF_JOBS ?= 10

# A release run judges every check with nothing open. With a row in
# signoff/pending, SIGNOFF_RELEASE= runs without the release bars.
SIGNOFF_RELEASE ?= --release

# The bench figures need their own build of the testbench with the
# codeword buffer probe, which takes about 13 minutes on four cores, so
# it runs beside the sign-off command. The proof of the final netlist
# runs beside the own checks.
signoff-checks: $(FLOW_DIR)/6_final.gds $(NETLIST)
	status=0; \
	$(MAKE) bench-figures > build/bench_figures.log 2>&1 & figures=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/6_final.odb equiv-final > build/equiv_final.log 2>&1 & proof=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) -o $(FLOW_DIR)/6_final.odb $$check || status=1; done; \
	wait $$figures || status=1; \
	wait $$proof || status=1; \
	tail -1 build/equiv_final.log; \
	grep -E "^(margin|relock_phases|erasure) |latency margin:|erasure window|FIGURE" build/bench_figures.log; \
	exit $$status

# Logic power by unit, class, clock gate and cause, from the sign-off
# command's power check (POWER_RUN is its output folder). The report
# joins the hand-off views.
POWER_RUN ?= build/signoff/$(TOP)

power-report:
	python3 scripts/power_report.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v \
	    --report $(POWER_RUN)/report.json --tsv build/power_report > build/power_report.txt \
	    || { cat build/power_report.txt; exit 1; }
	mkdir -p $(HANDOFF_DIR) && cp build/power_report.txt $(HANDOFF_DIR)/$(TOP)_power.txt
	@sed -n '1,/^P_logic by unit and power/p' build/power_report.txt

# Latency margin of the codeword buffer, sync timing across relock and
# the coefficient change over an erasure burst under both rules
BENCH_FIGURES_DIR := build/bench_figures

bench-figures:
	BENCH_BUILD=$(BENCH_FIGURES_DIR) bash tests/run_bench.sh margin relock_phases erasure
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
	    grep -E "^(FAIL|synchronizer|u_|pin |[a-z]+_rst_n )|report_resets" $(FLOW_DIR)/resets_$$corner.log; \
	done; exit $$status

# Spare groups and their reach on the final layout
spare-check: $(FLOW_DIR)/$(CHECK_STAGE).odb
	FPCHECK_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/spare_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|spare)" $(FLOW_DIR)/spare_check.log; exit $$status

# Mutants of the erasure rule's logic (tests/cases/erasure_mutants),
# each of which its unit test must fail
erasure-mutants:
	MUTANT_CASES=$(CURDIR)/tests/cases/erasure_mutants \
	    BUILD_DIR=$(CURDIR)/build/erasure_mutants bash tests/run_unit_mutants.sh

# ============================================================
# Continuous integration
# ============================================================

ci:
	bash scripts/ci.sh

# The bench passes, so its coverage and mutants run in CI too
CI_FUNCTION_JOBS ?= 11

ci-lock-design-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-function

# The bench runs of the faults mended in releases 1.5 and 1.6, too long
# for the sign-off command's gate-level and mutant runs, or reading RTL
# names through a probe
PORT_FAULT_RUNS := reset_tx_relock reset_cfg_read first_start reset_core_pulse

ci-port-faults:
	BENCH_BUILD=$(CURDIR)/build/ci/port_faults bash tests/run_bench.sh $(PORT_FAULT_RUNS)

# Two unit tests at a time, each with its own build folder. Every test
# runs, and the target fails if any of them failed.
ci-unit:
	@mkdir -p build/ci/unit
	ls tests/unit/run_*.sh | xargs -P 2 -I {} sh -c \
	    'name=$$(basename {} .sh); if bash {} > $(CURDIR)/build/ci/unit/$$name.log 2>&1; then echo "PASS $$name"; \
	     else echo "FAIL $$name"; tail -20 $(CURDIR)/build/ci/unit/$$name.log; exit 1; fi'

ci-erasure-mutants: erasure-mutants

ci-mutant-proofs: mutant-proofs

ci-flow: flow-check

ci-equivalence: equiv

ci-early: early

ci-floorplan: fpcheck fpcheck-bad

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
