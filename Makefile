# ------------------------------------------------------------------------------
# Makefile   Anabranch-DFP build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
THREADS  ?= 8
FIR_TAPS := $(shell sed -nE 's/^\s*parameter int FIR_TAPS\s*=\s*([0-9]+).*/\1/p' rtl/dfp_core.sv)

.PHONY: all ci model-check cases sine-table bench mutants signoff early

all: place

# ------------------------------------------------------------------------------
# Model, cases and generated RTL
# ------------------------------------------------------------------------------

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check --taps $(FIR_TAPS)
	$(PYTHON) model/sine_table.py --check rtl/sine_table.sv

cases:
	$(PYTHON) model/make_cases.py --taps $(FIR_TAPS)

sine-table:
	$(PYTHON) model/sine_table.py --out rtl/sine_table.sv

# ------------------------------------------------------------------------------
# Function: bench and mutants on the RTL
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/dfp.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/dfp.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Release 1.0's checks and revision 2's run side by side, each in order
.PHONY: ci-release ci-rev2
.NOTPARALLEL: ci-release ci-rev2

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-release ci-rev2
	$(MAKE) --no-print-directory ci-faults

# The command's faults check on both levels, once nothing else writes to
# the build folder that it copies: each [[fault]] must fail the check it names
.PHONY: ci-faults
ci-faults:
	$(SIGNOFF) run signoff/dfp.toml -j $(THREADS) --only faults --out build/signoff/faults
	$(SIGNOFF) run signoff/dfp_rev2.toml -j $(THREADS) --only faults --out build/signoff/rev2_faults

ci-release: model-check unit drc-rules-fault reset-sweep mutant-proofs mutants check-floorplan \
    check-floorplan-fault handoff-pinout-fault early

ci-rev2: rev2-mutants rev2-early

early: place
	$(SIGNOFF) run signoff/dfp.toml --early $(PLACED_ODB) --out build/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The command and the project's own scripts both run; either failing fails.
# Each level's three parts read only its final database and run side by
# side (the main run with THREADS threads, the shift-workload power and IR
# run with two); the second and third write their output to
# build/signoff_logs and it is printed once all three have ended. Release
# 1.0 (dfp) is signed off first, then revision 2 (dfp_rev2), and the
# hand-off views of both are built last. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures;
# SIGNOFF_FLAGS_DFP and SIGNOFF_FLAGS_REV2 set one level's flags alone.
SIGNOFF_FLAGS      ?=
SIGNOFF_FLAGS_DFP  ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_REV2 ?= $(SIGNOFF_FLAGS)
SIGNOFF_LOGS       := build/signoff_logs

# Arguments: level, its flags, final database, chain file, scan port listing,
# routed database for the trunk check's bad input, bench folder
define level_signoff
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run signoff/$(1)_shift.toml -j 2 --only power,ir --out build/signoff/$(1)_shift \
	    > $(SIGNOFF_LOGS)/$(1)_shift.log 2>&1 & shift_pid=$$!; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_DB=$(3) OWN_CHAINS=$(4) OWN_PORTS=$(5) TRUNK_FAULT_DB=$(6) \
	    OWN_CONFIG=signoff/$(1).toml OWN_BENCH=$(7) OWN_OUT=$(CURDIR)/build/own_checks/$(1) \
	    > $(SIGNOFF_LOGS)/$(1)_own_checks.log 2>&1 & own_pid=$$!; \
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(2) || status=1; \
	wait $$shift_pid || { status=1; echo "$(1): shift-workload power and IR run FAILED"; }; \
	wait $$own_pid || { status=1; echo "$(1): own checks FAILED"; }; \
	echo "=== $(1): shift-workload power and IR ($(SIGNOFF_LOGS)/$(1)_shift.log)"; cat $(SIGNOFF_LOGS)/$(1)_shift.log; \
	echo "=== $(1): own checks ($(SIGNOFF_LOGS)/$(1)_own_checks.log)"; cat $(SIGNOFF_LOGS)/$(1)_own_checks.log; \
	exit $$status
endef

.PHONY: signoff-dfp signoff-rev2

signoff: gds rev2-gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-dfp || status=1; \
	$(MAKE) --no-print-directory signoff-rev2 || status=1; \
	$(MAKE) --no-print-directory handoff || { status=1; echo "hand-off views FAILED"; }; \
	exit $$status

signoff-dfp: gds
	$(call level_signoff,dfp,$(SIGNOFF_FLAGS_DFP),$(FINAL_ODB),$(FLOW_OUT)/scan_chains.txt,signoff/scan_ports.toml,$(FLOW_OUT)/5_5_route.odb,tb)

signoff-rev2: rev2-gds
	$(call level_signoff,dfp_rev2,$(SIGNOFF_FLAGS_REV2),$(REV2_FINAL_ODB),$(REV2_CHAINS),signoff/scan_ports_rev2.toml,$(REV2_FLOW)/5_5_route.odb,$(REV2_TB))

# ------------------------------------------------------------------------------
# Physical flow: synthesis through detailed placement
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_OUT     := $(CURDIR)/build/flow
FLOW_STAGES  := flow/stages
FLOW_THREADS := 8
PLACED_ODB   := $(FLOW_OUT)/3_4_place.odb

# ORFS runs Yosys only. The stages below run from the repository root, as
# sign-off does, so that the SDC can source its neighbours by path.

FLOW_RTL     := $(sort $(wildcard rtl/*.sv))

ORFS_MAKE    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(FLOW_OUT)/orfs NUM_CORES=$(FLOW_THREADS)
ORFS_NETLIST = $(FLOW_OUT)/orfs/results/ihp-sg13g2/dfp/base/1_2_yosys.v
ORFS_FILES   = PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES TECH_LEF SC_LEF \
               ADDITIONAL_LEFS RESULTS_DIR REPORTS_DIR IO_FILLER_CELLS
FLOW_STEP    = FLOW_OUT=$(FLOW_OUT) flow/scripts/run_stage.sh
OPENROAD_RUN = env FLOW_OUT=$(FLOW_OUT) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
               openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_COMMON  = $(FLOW_STAGES)/common.tcl flow/sdc/func.sdc
STAMP        = $(FLOW_OUT)/stamps

.PHONY: synth floorplan place check-floorplan check-floorplan-fault

synth:
	@$(FLOW_STEP) synth $(FLOW_OUT)/cell_count.txt $(FLOW_RTL) flow/config.mk flow/sdc/func.sdc \
	    flow/scripts/cell_count.py -- bash -c '\
	    $(ORFS_MAKE) clean_synth && $(ORFS_MAKE) $(ORFS_NETLIST) && \
	    $(ORFS_MAKE) -s $(addprefix print-,$(ORFS_FILES)) \
	        | sed -E "s/^([A-Z_]+): *(.*[^ ]) *$$/set ::orfs(\1) {\2}/" > $(FLOW_OUT)/orfs_files.tcl && \
	    . <(sed -nE "s/^set ::orfs\((RESULTS_DIR|TYP_LIB_FILES)\) \{(.*)\}$$/\1=\"\2\"/p" $(FLOW_OUT)/orfs_files.tcl) && \
	    python3 flow/scripts/cell_count.py $$RESULTS_DIR/1_2_yosys.v $$TYP_LIB_FILES > $(FLOW_OUT)/cell_count.txt'
	@cat $(FLOW_OUT)/cell_count.txt

floorplan: synth
	@$(FLOW_STEP) floorplan $(FLOW_OUT)/2_1_floorplan.odb $(STAMP)/synth \
	    $(FLOW_STAGES)/floorplan.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/floorplan.tcl
	@$(FLOW_STEP) scan_replace $(FLOW_OUT)/2_2_scan.odb $(STAMP)/floorplan \
	    $(FLOW_STAGES)/scan_replace.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/scan_replace.tcl
	@$(FLOW_STEP) pdn $(FLOW_OUT)/2_3_pdn.odb $(STAMP)/scan_replace \
	    $(FLOW_STAGES)/pdn.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/pdn.tcl

place: floorplan
	@$(FLOW_STEP) global_place $(FLOW_OUT)/3_1_global_place.odb $(STAMP)/pdn \
	    $(FLOW_STAGES)/global_place.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/global_place.tcl
	@$(FLOW_STEP) scan_stitch $(FLOW_OUT)/3_2_scan.odb $(STAMP)/global_place \
	    $(FLOW_STAGES)/scan_stitch.tcl $(FLOW_STAGES)/scan_groups.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/scan_stitch.tcl
	@$(FLOW_STEP) repair $(FLOW_OUT)/3_3_repair.odb $(STAMP)/scan_stitch \
	    $(FLOW_STAGES)/repair.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/repair.tcl
	@$(FLOW_STEP) detail_place $(PLACED_ODB) $(STAMP)/repair \
	    $(FLOW_STAGES)/detail_place.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/detail_place.tcl
	@$(FLOW_STEP) report $(FLOW_OUT)/timing_place.txt $(STAMP)/detail_place \
	    $(FLOW_STAGES)/report.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/report.tcl
	@cat $(FLOW_OUT)/timing_place.txt $(FLOW_OUT)/area_place.txt

check-floorplan: place
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check on a bad input: a copy of the placed database in which a
# synchronizer's first stage leads into a lockup latch must fail the item
# "synchronizers ahead of latches".
FAULT_DIR := build/faults
check-floorplan-fault: place
	@mkdir -p $(FAULT_DIR)
	env FAULT_PLACED=$(PLACED_ODB) FAULT_CHAINS=$(FLOW_OUT)/scan_chains.txt FAULT_NETLIST=$(ORFS_NETLIST) \
	    FAULT_OUT=$(FAULT_DIR)/sync_ahead_of_latch.odb $(OPENROAD_RUN) tests/cases/sync_ahead_of_latch.tcl
	@if env CHECK_PLACED=$(FAULT_DIR)/sync_ahead_of_latch.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	        > $(FAULT_DIR)/check_floorplan.log 2>&1; then \
	    echo "FAIL  check_floorplan passed a database with a synchronizer ahead of a latch"; exit 1; fi; \
	grep '^FAIL  synchronizers ahead of latches' $(FAULT_DIR)/check_floorplan.log \
	    || { echo "FAIL  check_floorplan failed, but not on the synchronizer item"; cat $(FAULT_DIR)/check_floorplan.log; exit 1; }; \
	echo "PASS  check_floorplan fails the synchronizer item on the bad input"

# ------------------------------------------------------------------------------
# Back end: clock trees through the final GDS
# ------------------------------------------------------------------------------

FINAL_ODB    := $(FLOW_OUT)/6_final.odb
FINAL_GDS    := $(FLOW_OUT)/6_final.gds
REPORT_FILES  = flow/scripts/report_stage.tcl flow/scripts/back_end_report.tcl \
                $(FLOW_STAGES)/scan_groups.tcl $(FLOW_COMMON)

# Figures of a stage, one corner a session: setup at slow, hold at fast
define stage_report
	@$(FLOW_STEP) report_$(1)_slow $(FLOW_OUT)/report_$(1)_slow.txt $(STAMP)/$(2) $(REPORT_FILES) -- \
	    env REPORT_STAGE=$(1) REPORT_CORNER=slow $(OPENROAD_RUN) flow/scripts/report_stage.tcl
	@$(FLOW_STEP) report_$(1)_fast $(FLOW_OUT)/report_$(1)_fast.txt $(STAMP)/$(2) $(REPORT_FILES) -- \
	    env REPORT_STAGE=$(1) REPORT_CORNER=fast $(OPENROAD_RUN) flow/scripts/report_stage.tcl
endef

.PHONY: cts rebalance grt modes route eco final gds back-end

cts: place
	@$(FLOW_STEP) cts $(FLOW_OUT)/4_1_cts.odb $(STAMP)/detail_place \
	    $(FLOW_STAGES)/clock_tree.tcl flow/scripts/clock_build.tcl $(FLOW_STAGES)/scan_groups.tcl \
	    $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/clock_tree.tcl
	$(call stage_report,4_1_cts,cts)

# Hold in sign-off's other modes, one session each
define mode_hold
	@$(FLOW_STEP) hold_$(1) $(FLOW_OUT)/$(3).odb $(STAMP)/$(4) \
	    $(FLOW_STAGES)/mode_hold.tcl flow/sdc/$(1).sdc flow/sdc/clocks.tcl flow/sdc/board.tcl \
	    flow/sdc/test_ports.tcl $(FLOW_COMMON) -- \
	    env MODE=$(1) FROM=$(2) TO=$(3) $(OPENROAD_RUN) $(FLOW_STAGES)/mode_hold.tcl
endef

rebalance: cts
	@$(FLOW_STEP) rebalance $(FLOW_OUT)/4_2_rebalance.odb $(STAMP)/cts \
	    $(FLOW_STAGES)/clock_rebalance.tcl flow/scripts/clock_build.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/clock_rebalance.tcl

grt: rebalance
	@$(FLOW_STEP) grt $(FLOW_OUT)/5_1_grt.odb $(STAMP)/rebalance \
	    $(FLOW_STAGES)/global_route.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/global_route.tcl
	$(call stage_report,5_1_grt,grt)

modes: grt
	$(call mode_hold,bist,5_1_grt,5_2_hold_bist,grt)
	$(call mode_hold,shift,5_2_hold_bist,5_3_hold_shift,hold_bist)
	$(call mode_hold,capture,5_3_hold_shift,5_4_hold_capture,hold_shift)

route: modes
	@$(FLOW_STEP) drt $(FLOW_OUT)/5_5_route.odb $(STAMP)/hold_capture \
	    $(FLOW_STAGES)/detail_route.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/detail_route.tcl
	$(call stage_report,5_5_route,drt)

TRUNK_CHECK  := env TMPDIR=/tmp openroad -python -exit -threads 1 scripts/check_trunk_wires.py

# Post-route repair: slacks of the other modes from one session a mode and
# corner on the route report's parasitics, then one repair session
ECO_SESSIONS := $(foreach mode,bist shift capture,$(foreach corner,slow fast,$(mode):$(corner)))

eco: route
	@$(FLOW_STEP) eco_slack $(FLOW_OUT)/eco_slack_capture_fast.tsv \
	    $(STAMP)/report_5_5_route_slow $(STAMP)/report_5_5_route_fast $(FLOW_STAGES)/eco_slack.tcl \
	    flow/sdc/bist.sdc flow/sdc/shift.sdc flow/sdc/capture.sdc flow/sdc/clocks.tcl \
	    flow/sdc/board.tcl flow/sdc/test_ports.tcl $(FLOW_COMMON) -- \
	    bash -c 'status=0; pids=(); \
	        for session in $(ECO_SESSIONS); do \
	            env STAGE=5_5_route MODE=$${session%:*} CORNER=$${session#*:} FLOW_OUT=$(FLOW_OUT) TMPDIR=/tmp \
	                QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 $(FLOW_STAGES)/eco_slack.tcl \
	                > $(FLOW_OUT)/logs/eco_slack_$${session/:/_}.log 2>&1 & pids+=($$!); \
	        done; \
	        for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	        grep -h "register inputs" $(FLOW_OUT)/logs/eco_slack_*.log; exit $$status'
	@$(FLOW_STEP) eco $(FLOW_OUT)/5_6_eco.odb $(STAMP)/eco_slack \
	    $(FLOW_STAGES)/route_eco.tcl flow/scripts/clock_build.tcl $(FLOW_STAGES)/scan_groups.tcl \
	    $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/route_eco.tcl
	$(TRUNK_CHECK) $(FLOW_OUT)/5_5_route.odb $(FLOW_OUT)/5_6_eco.odb
	$(call stage_report,5_6_eco,eco)

final: eco
	@$(FLOW_STEP) fill $(FLOW_OUT)/5_7_fill.odb $(STAMP)/eco \
	    $(FLOW_STAGES)/fill.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/fill.tcl
	@$(FLOW_STEP) final $(FINAL_ODB) $(STAMP)/fill \
	    $(FLOW_STAGES)/final.tcl $(FLOW_COMMON) -- \
	    $(OPENROAD_RUN) $(FLOW_STAGES)/final.tcl
	$(call stage_report,6_final,final)

# Sign-off reads its files under results/
gds: final
	@$(FLOW_STEP) gds $(FINAL_GDS) $(STAMP)/final flow/scripts/stream_gds.sh flow/scripts/density_fill.py -- \
	    flow/scripts/stream_gds.sh $(FLOW_OUT) $$($(ORFS_MAKE) -s print-GDS_FILES | sed 's/^GDS_FILES: *//')
	@mkdir -p $(FLOW_OUT)/results
	@ln -sf ../6_final.odb $(FLOW_OUT)/results/6_final.odb
	@ln -sf ../6_final.gds $(FLOW_OUT)/results/6_final.gds
	@ln -sf $(ORFS_NETLIST) $(FLOW_OUT)/results/1_synth.v
	@cat $(FLOW_OUT)/report_6_final_slow.txt $(FLOW_OUT)/report_6_final_fast.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Every view comes from the final database, and the IR summaries from the
# sign-off runs. From a clean checkout `make handoff` builds the GDS and runs
# the two power and IR runs itself, and after `make signoff` it reads that
# run's. HANDOFF_DB, HANDOFF_GDS and the run folders take another build's
# files, and the GDS is then not built here. Each openroad session has one
# thread, and at most three run at once.
HANDOFF_LEVEL    ?= dfp
HANDOFF          ?= build/handoff
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_SCRIPTS  := flow/scripts/handoff
HANDOFF_DB       ?= $(FINAL_ODB)
HANDOFF_GDS      ?= $(FINAL_GDS)
HANDOFF_CHAINS   ?= $(FLOW_OUT)/scan_chains.txt
# The level's flow folder: its library list, and the final parasitics that
# the written SPEF is compared with (run 20 compared revision 2's with
# release 1.0's and failed)
HANDOFF_FLOW     ?= $(FLOW_OUT)
HANDOFF_IR_FUNC  ?= build/signoff/$(HANDOFF_LEVEL)
HANDOFF_IR_SHIFT ?= build/signoff/$(HANDOFF_LEVEL)_shift
HANDOFF_ENV       = env FLOW_OUT=$(HANDOFF_FLOW) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF) \
                    TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
HANDOFF_RUN       = $(HANDOFF_ENV) openroad -exit -no_init -threads 1
HANDOFF_PYTHON    = $(HANDOFF_ENV) openroad -python -exit
HANDOFF_STA       = $(HANDOFF_ENV) sta -no_init -no_splash -exit

# The pad table in doc/interface.rst must match the database's pinout. After
# a pad has moved it is renewed with pinout.py --rst build/handoff/pinout.csv.

# Sessions side by side: each argument is NAME=COMMAND, logged as NAME.log.
# Every one is waited for, its result lines are printed, and any failure
# prints its log's tail and fails the step.
define handoff_sessions
	@status=0; pids=(); names=(); \
	for session in $(1); do \
	    name=$${session%%=*}; \
	    bash -c "$${session#*=}" > $(HANDOFF_LOGS)/$$name.log 2>&1 & pids+=($$!); names+=($$name); \
	done; \
	for index in "$${!pids[@]}"; do \
	    log=$(HANDOFF_LOGS)/$${names[$$index]}.log; \
	    if wait $${pids[$$index]}; then \
	        grep -h -E '^[A-Z]+  ' $$log; \
	    else \
	        status=1; echo "FAIL  handoff: $${names[$$index]}, see $$log"; tail -5 $$log; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-level handoff-ir handoff-ir-pictures handoff-pinout-fault handoff-model-fault

# Views of each level in a folder of its own
handoff:
	$(MAKE) --no-print-directory handoff-level
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=dfp_rev2 HANDOFF=build/handoff_rev2 \
	    HANDOFF_DB=$(REV2_FINAL_ODB) HANDOFF_GDS=$(REV2_FINAL_GDS) HANDOFF_CHAINS=$(REV2_CHAINS) HANDOFF_FLOW=$(REV2_FLOW)

handoff-level: $(if $(filter $(FINAL_ODB),$(HANDOFF_DB)),gds) $(if $(filter $(REV2_FINAL_ODB),$(HANDOFF_DB)),rev2-gds)
	@test -f $(HANDOFF_DB) || { echo "FAIL  handoff: no database $(HANDOFF_DB)"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)
	@if [[ ! -f $(HANDOFF_IR_FUNC)/report.json ]]; then \
	    echo "IR  no sign-off run in $(HANDOFF_IR_FUNC): function power and IR run there"; \
	    $(SIGNOFF) run signoff/$(HANDOFF_LEVEL).toml -j $(THREADS) --only power,ir --out $(HANDOFF_IR_FUNC) \
	        > $(HANDOFF_LOGS)/ir_function_run.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/ir_function_run.log; exit 1; }; \
	fi
	@if [[ ! -f $(HANDOFF_IR_SHIFT)/report.json ]]; then \
	    echo "IR  no sign-off run in $(HANDOFF_IR_SHIFT): shift power and IR run there"; \
	    $(SIGNOFF) run signoff/$(HANDOFF_LEVEL)_shift.toml -j $(THREADS) --only power,ir --out $(HANDOFF_IR_SHIFT) \
	        > $(HANDOFF_LOGS)/ir_shift_run.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/ir_shift_run.log; exit 1; }; \
	fi
	$(PYTHON) $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF_GDS) $(HANDOFF)/dfp_chip.gds
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pinout.py --db $(HANDOFF_DB) --csv $(HANDOFF)/pinout.csv \
	    > $(HANDOFF_LOGS)/pinout.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/pinout.log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/pinout.py --check $(HANDOFF)/pinout.csv doc/interface.rst
	$(call handoff_sessions,\
	    'parasitics=$(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/parasitics.tcl' \
	    'abstract=$(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/abstract.tcl' \
	    'netlist=$(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/netlist.tcl')
	$(call handoff_sessions,\
	    $(foreach corner,slow typ fast,'liberty_$(corner)=HANDOFF_CORNER=$(corner) $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/timing_model.tcl'))
	$(call handoff_sessions,\
	    $(foreach corner,slow typ fast,'model_$(corner)=HANDOFF_CORNER=$(corner) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_check.tcl'))
	$(MAKE) --no-print-directory handoff-model-fault
	$(call handoff_sessions,\
	    $(foreach mode,func bist shift,'sdc_$(mode)=HANDOFF_MODE=$(mode) $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/constraints.tcl'))
	$(call handoff_sessions,\
	    'sdc_capture=HANDOFF_MODE=capture $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/constraints.tcl' \
	    $(foreach corner,slow fast,'arrivals_$(corner)=$(HANDOFF_ENV) CLOCK_DB=$(HANDOFF_DB) CLOCK_CORNER=$(corner) CLOCK_MODE=shift openroad -exit -no_init -threads 1 scripts/clock_arrivals.tcl'))
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/chains.py --db $(HANDOFF_DB) --chains $(HANDOFF_CHAINS) \
	    --slow $(HANDOFF_LOGS)/arrivals_slow.log --fast $(HANDOFF_LOGS)/arrivals_fast.log --out $(HANDOFF)/scan \
	    > $(HANDOFF_LOGS)/chains.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/chains.log; exit 1; }
	@grep -h '^CHAINS' $(HANDOFF_LOGS)/chains.log
	$(MAKE) --no-print-directory handoff-ir
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF) --db $(HANDOFF_DB) --gds $(HANDOFF_GDS) \
	    --ir-function $(HANDOFF_IR_FUNC) --ir-shift $(HANDOFF_IR_SHIFT)

handoff-ir:
	@mkdir -p $(HANDOFF)/ir
	$(PYTHON) $(HANDOFF_SCRIPTS)/ir.py --run $(HANDOFF_IR_FUNC) --workload function --out $(HANDOFF)/ir
	$(PYTHON) $(HANDOFF_SCRIPTS)/ir.py --run $(HANDOFF_IR_SHIFT) --workload shift --out $(HANDOFF)/ir

# The drop maps are committed with the run records
handoff-ir-pictures: handoff-ir
	cp $(HANDOFF)/ir/function.png runs/ir_func.png
	cp $(HANDOFF)/ir/shift.png runs/ir_shift.png

# The check on a bad input: a copy of the pad table with two scan inputs
# exchanged must fail on exactly those two pads. Pads stay where they are
# from placement on, so the placed database serves.
HANDOFF_PINOUT_DB ?= $(PLACED_ODB)
HANDOFF_FAULT     := $(HANDOFF)/pinout_fault
handoff-pinout-fault: place
	@mkdir -p $(HANDOFF_FAULT)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/pinout.py --db $(HANDOFF_PINOUT_DB) --csv $(HANDOFF_FAULT)/pinout.csv \
	    > $(HANDOFF_FAULT)/pinout_db.log 2>&1 || { tail -3 $(HANDOFF_FAULT)/pinout_db.log; exit 1; }
	@if $(PYTHON) $(HANDOFF_SCRIPTS)/pinout.py --check $(HANDOFF_FAULT)/pinout.csv tests/cases/pinout_swapped.rst \
	        > $(HANDOFF_FAULT)/pinout_check.log 2>&1; then \
	    echo "FAIL  the pinout check passed a table with two scan inputs exchanged"; exit 1; fi; \
	misses=$$(grep -c '^MISS' $(HANDOFF_FAULT)/pinout_check.log); \
	if [[ $$misses -ne 2 ]] || ! grep -q "^MISS  pad 30 Port" $(HANDOFF_FAULT)/pinout_check.log \
	        || ! grep -q "^MISS  pad 31 Port" $(HANDOFF_FAULT)/pinout_check.log; then \
	    echo "FAIL  the pinout check failed, but not on pads 30 and 31 alone"; cat $(HANDOFF_FAULT)/pinout_check.log; exit 1; fi; \
	cat $(HANDOFF_FAULT)/pinout_check.log; \
	echo "PASS  the pinout check fails pads 30 and 31 of the bad table"

# The model check on a bad input: the slow model as write_timing_model wrote
# it, whose map_clk has no arc from cam_clk, must fail on the map bus's 17
# outputs and on nothing else. Needs the work files of `make handoff`.
MODEL_FAULT_REPORT := $(HANDOFF)/work/model_check_fault.txt
handoff-model-fault:
	@if HANDOFF_CORNER=slow MODEL_CHECK_LIB=$(HANDOFF)/work/dfp_chip_slow_1p08V_125C.raw.lib \
	        MODEL_CHECK_REPORT=$(MODEL_FAULT_REPORT) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/model_check.tcl \
	        > $(HANDOFF)/work/model_check_fault.log 2>&1; then \
	    echo "FAIL  the model check passed the model without its map_clk arc"; exit 1; fi; \
	misses=$$(grep -c 'MISS' $(MODEL_FAULT_REPORT)); \
	others=$$(grep 'MISS' $(MODEL_FAULT_REPORT) | grep -v -c -E '^map_(data\[[0-9]+\]|valid)\s'); \
	if [[ $$misses -ne 17 || $$others -ne 0 ]]; then \
	    echo "FAIL  the model check failed the raw model, but not on the 17 map outputs alone"; \
	    tail -3 $(HANDOFF)/work/model_check_fault.log; exit 1; fi; \
	echo "PASS  the model check fails the 17 map outputs of the model without its map_clk arc"

back-end: gds

# ------------------------------------------------------------------------------
# Revision 2: sources
# ------------------------------------------------------------------------------

# Revision 2 is release 1.0 with the patches in eco/ applied to copies of
# rtl/ and tb/. The copies are laid again on every call, so that they always
# follow the committed patches.
REV2     := build/rev2
REV2_RTL := $(REV2)/rtl
REV2_TB  := $(REV2)/tb

.PHONY: rev2-sources rev2-synth rev2-early rev2-bench rev2-mutants

rev2-sources:
	@rm -rf $(REV2_RTL) $(REV2_TB) && mkdir -p $(REV2)
	@cp -r rtl $(REV2_RTL) && cp -r tb $(REV2_TB)
	@cd $(REV2) && if [[ -s $(CURDIR)/eco/rtl.patch ]]; then patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch; fi
	@cd $(REV2) && if [[ -s $(CURDIR)/eco/tb.patch ]]; then patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch; fi
	@echo "rev2-sources: $(REV2_RTL) and $(REV2_TB) patched"

# The patched RTL synthesized with the release's settings: the reference of
# the equivalence check, and the names that the ECO gives its new registers
REV2_FLOW      := $(CURDIR)/$(REV2)/flow
REV2_ORFS_MAKE  = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
                  WORK_HOME=$(REV2_FLOW)/orfs NUM_CORES=$(FLOW_THREADS)
REV2_NETLIST   := $(REV2_FLOW)/orfs/results/ihp-sg13g2/dfp/base/1_2_yosys.v

rev2-synth: rev2-sources
	@FLOW_OUT=$(REV2_FLOW) flow/scripts/run_stage.sh synth $(REV2_FLOW)/cell_count.txt \
	    $(sort $(wildcard $(REV2_RTL)/*.sv)) eco/config.mk flow/config.mk flow/sdc/func.sdc flow/scripts/cell_count.py -- \
	    bash -c '$(REV2_ORFS_MAKE) clean_synth && $(REV2_ORFS_MAKE) $(REV2_NETLIST) && \
	        python3 flow/scripts/cell_count.py $(REV2_NETLIST) $$($(REV2_ORFS_MAKE) -s print-TYP_LIB_FILES | sed "s/^TYP_LIB_FILES: *//") \
	        > $(REV2_FLOW)/cell_count.txt'
	@cat $(REV2_FLOW)/cell_count.txt

# ------------------------------------------------------------------------------
# Revision 2: the ECO on the released database
# ------------------------------------------------------------------------------

# The ECO starts from release 1.0's final database and chain file, which
# `make gds` rebuilds from the committed release. Its stages then reuse the
# release's report, repair, final and stream steps in a folder of their own.
REV2_STAMP     := $(REV2_FLOW)/stamps
REV2_STEP       = FLOW_OUT=$(REV2_FLOW) flow/scripts/run_stage.sh
REV2_OPENROAD   = env FLOW_OUT=$(REV2_FLOW) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
                  openroad -exit -no_init -threads $(FLOW_THREADS)
REV2_FINAL_ODB := $(REV2_FLOW)/6_final.odb
REV2_FINAL_GDS := $(REV2_FLOW)/6_final.gds
REV2_CHAINS    := $(REV2_FLOW)/scan_chains.txt

define rev2_report
	@$(REV2_STEP) report_$(1)_slow $(REV2_FLOW)/report_$(1)_slow.txt $(REV2_STAMP)/$(2) $(REPORT_FILES) -- \
	    env REPORT_STAGE=$(1) REPORT_CORNER=slow $(REV2_OPENROAD) flow/scripts/report_stage.tcl
	@$(REV2_STEP) report_$(1)_fast $(REV2_FLOW)/report_$(1)_fast.txt $(REV2_STAMP)/$(2) $(REPORT_FILES) -- \
	    env REPORT_STAGE=$(1) REPORT_CORNER=fast $(REV2_OPENROAD) flow/scripts/report_stage.tcl
endef

.PHONY: rev2-capture rev2-eco rev2-gds

rev2-capture: gds rev2-synth
	@mkdir -p $(REV2_FLOW) && cp $(FLOW_OUT)/orfs_files.tcl $(REV2_FLOW)/orfs_files.tcl
	@$(REV2_STEP) capture_eco $(REV2_FLOW)/5_5_route.odb $(STAMP)/gds $(FLOW_OUT)/scan_chains.txt \
	    eco/stages/capture_eco.tcl eco/scripts/trunk_keepout.tcl $(FLOW_STAGES)/scan_groups.tcl $(FLOW_COMMON) -- \
	    env ECO_START=$(FINAL_ODB) ECO_CHAINS=$(FLOW_OUT)/scan_chains.txt $(REV2_OPENROAD) eco/stages/capture_eco.tcl
	$(TRUNK_CHECK) $(FINAL_ODB) $(REV2_FLOW)/5_5_route.odb
	$(call rev2_report,5_5_route,capture_eco)

rev2-eco: rev2-capture
	@$(REV2_STEP) eco_slack $(REV2_FLOW)/eco_slack_capture_fast.tsv \
	    $(REV2_STAMP)/report_5_5_route_slow $(REV2_STAMP)/report_5_5_route_fast $(FLOW_STAGES)/eco_slack.tcl \
	    flow/sdc/bist.sdc flow/sdc/shift.sdc flow/sdc/capture.sdc flow/sdc/clocks.tcl \
	    flow/sdc/board.tcl flow/sdc/test_ports.tcl $(FLOW_COMMON) -- \
	    bash -c 'status=0; pids=(); \
	        for session in $(ECO_SESSIONS); do \
	            env STAGE=5_5_route MODE=$${session%:*} CORNER=$${session#*:} FLOW_OUT=$(REV2_FLOW) TMPDIR=/tmp \
	                QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 $(FLOW_STAGES)/eco_slack.tcl \
	                > $(REV2_FLOW)/logs/eco_slack_$${session/:/_}.log 2>&1 & pids+=($$!); \
	        done; \
	        for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	        grep -h "register inputs" $(REV2_FLOW)/logs/eco_slack_*.log; exit $$status'
	@$(REV2_STEP) eco $(REV2_FLOW)/5_6_eco.odb $(REV2_STAMP)/eco_slack \
	    $(FLOW_STAGES)/route_eco.tcl flow/scripts/clock_build.tcl $(FLOW_STAGES)/scan_groups.tcl \
	    eco/scripts/trunk_keepout.tcl $(FLOW_COMMON) -- \
	    env ECO_TRUNK_KEEPOUT=eco/scripts/trunk_keepout.tcl $(REV2_OPENROAD) $(FLOW_STAGES)/route_eco.tcl
	$(TRUNK_CHECK) $(FINAL_ODB) $(REV2_FLOW)/5_6_eco.odb
	$(call rev2_report,5_6_eco,eco)

rev2-gds: rev2-eco
	@$(REV2_STEP) fill $(REV2_FLOW)/5_7_fill.odb $(REV2_STAMP)/eco eco/stages/fill.tcl $(FLOW_COMMON) -- \
	    $(REV2_OPENROAD) eco/stages/fill.tcl
	@$(REV2_STEP) final $(REV2_FINAL_ODB) $(REV2_STAMP)/fill $(FLOW_STAGES)/final.tcl $(FLOW_COMMON) -- \
	    $(REV2_OPENROAD) $(FLOW_STAGES)/final.tcl
	$(call rev2_report,6_final,final)
	@$(REV2_STEP) gds $(REV2_FINAL_GDS) $(REV2_STAMP)/final flow/scripts/stream_gds.sh flow/scripts/density_fill.py -- \
	    flow/scripts/stream_gds.sh $(REV2_FLOW) $$($(ORFS_MAKE) -s print-GDS_FILES | sed 's/^GDS_FILES: *//')
	@mkdir -p $(REV2_FLOW)/results
	@ln -sf ../6_final.odb $(REV2_FLOW)/results/6_final.odb
	@ln -sf ../6_final.gds $(REV2_FLOW)/results/6_final.gds
	@ln -sf $(REV2_NETLIST) $(REV2_FLOW)/results/1_synth.v
	@cat $(REV2_FLOW)/report_6_final_slow.txt $(REV2_FLOW)/report_6_final_fast.txt

# Pictures for the run records: the routed chip of revision 2, and the same
# die with the ECO's cells alone
.PHONY: rev2-pictures
rev2-pictures: rev2-gds
	env ECO_DB=$(REV2_FINAL_ODB) ECO_START_CELLS=$(REV2_FLOW)/start_cells.txt ECO_PICTURE=$(REV2_FLOW)/layout_eco.png \
	    TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 eco/scripts/eco_picture.tcl
	cp $(REV2_FLOW)/layout_final.png runs/layout_rev2.png
	cp $(REV2_FLOW)/layout_eco.png runs/layout_rev2_eco.png

# CI's early check on the synthesized netlist, before scan is stitched
rev2-early: rev2-synth
	$(SIGNOFF) run signoff/dfp_rev2.toml --early $(REV2_NETLIST) --out build/signoff/rev2_early

rev2-bench: rev2-sources
	$(SIGNOFF) run signoff/dfp_rev2.toml --only lock,design,bench --out build/signoff/rev2_bench

rev2-mutants: rev2-sources
	$(SIGNOFF) run signoff/dfp_rev2.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/rev2_mutants

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

.PHONY: unit

unit:
	tests/unit/run.sh

# Resets swept over every cycle of each clock crossing, then the bad inputs,
# each of which must fail
.PHONY: reset-sweep
reset-sweep:
	scripts/reset_sweep.sh
	scripts/reset_sweep.sh --bad-input

.PHONY: reset-sweep-phases
reset-sweep-phases:
	scripts/reset_sweep.sh --phases

# Formal equivalence of the surviving mutants, their environment checks, and
# the bad inputs, each of which must fail
.PHONY: mutant-proofs
mutant-proofs:
	JOBS=3 scripts/mutant_proofs/run.sh

# ------------------------------------------------------------------------------
# Own sign-off scripts
# ------------------------------------------------------------------------------

# Database and chain file that the scripts judge
OWN_CHECK_DB ?= $(PLACED_ODB)
OWN_CHAINS   ?= $(FLOW_OUT)/scan_chains.txt
OWN_PORTS    ?= signoff/scan_ports.toml
TRUNK_FAULT_DB ?= $(FLOW_OUT)/5_5_route.odb
OWN_CONFIG     ?= signoff/dfp.toml
OWN_BENCH      ?= tb
# Output folder of the scripts: sign-off gives each level its own
OWN_OUT        ?= $(CURDIR)/build/own_checks
export OWN_CHECKS_OUT = $(OWN_OUT)
OWN_CHECKS   := scan-port-offsets scan-shift-sim reset-x-sim shift-edges hold-buffers clock-tree-check bist-gate-sim \
                stagger-gate-sim check-trunk-fault pad-antenna pad-antenna-fault clock-tree-fault

.PHONY: own-checks scan-ports $(OWN_CHECKS)

scan-port-offsets:
	$(PYTHON) scripts/scan_port_offsets.py --check $(OWN_CHAINS) $(OWN_PORTS)

scan-ports:
	$(PYTHON) scripts/scan_port_offsets.py $(OWN_CHAINS) $(OWN_PORTS)

scan-shift-sim:
	scripts/scan_shift_sim.sh $(OWN_CHECK_DB) $(OWN_CHAINS)

reset-x-sim:
	scripts/reset_x_sim.sh $(OWN_CHECK_DB)

shift-edges:
	scripts/shift_edges.tcl $(OWN_CHECK_DB) $(OWN_CHAINS)

hold-buffers:
	scripts/hold_buffers.tcl $(OWN_CHECK_DB)

clock-tree-check:
	FLOW_OUT=$(FLOW_OUT) CLOCK_CONFIG=$(OWN_CONFIG) scripts/clock_tree_check.sh $(OWN_CHECK_DB)

bist-gate-sim:
	BIST_BENCH=$(OWN_BENCH) scripts/bist_gate_sim.sh $(OWN_CHECK_DB)

stagger-gate-sim:
	scripts/stagger_gate_sim.sh $(OWN_CHECK_DB) $(OWN_CHAINS)

# The listed port register item of the clock tree check, on a copy with
# the first SPI input register clocked through four delay cells
# (tests/cases/late_port_register.tcl), must fail on that register
CLOCK_FAULT := $(OWN_OUT)/clock_tree_fault
clock-tree-fault:
	@mkdir -p $(CLOCK_FAULT) && rm -f $(CLOCK_FAULT)/late.odb
	@env TMPDIR=/tmp FAULT_DB=$(OWN_CHECK_DB) FAULT_OUT=$(CLOCK_FAULT)/late.odb \
	    openroad -exit -no_init tests/cases/late_port_register.tcl > $(CLOCK_FAULT)/late.log 2>&1 \
	    || { cat $(CLOCK_FAULT)/late.log; echo "FAIL  late port register bad input: not written"; exit 1; }; \
	grep "^late_port_register:" $(CLOCK_FAULT)/late.log
	@flop=$$(sed -n 's/^late_port_register: \(.*\) clocked through .*/\1/p' $(CLOCK_FAULT)/late.log | tr -d '\\'); \
	if [[ -z $$flop ]]; then echo "FAIL  late port register bad input: no register named"; exit 1; fi; \
	if FLOW_OUT=$(FLOW_OUT) CLOCK_CHECK_OUT=$(CLOCK_FAULT)/check scripts/clock_tree_check.sh $(CLOCK_FAULT)/late.odb \
	        > $(CLOCK_FAULT)/check.log 2>&1; then \
	    cat $(CLOCK_FAULT)/check.log; echo "FAIL  the clock tree check passed a late port register"; exit 1; \
	fi; \
	grep -E "^(MISS|FAIL)" $(CLOCK_FAULT)/check.log; \
	if ! grep "^MISS  slow: [0-9]* listed spi_sclk port registers beyond " $(CLOCK_FAULT)/check.log | grep -qF " $$flop/CLK at "; then \
	    echo "FAIL  the clock tree check failed, but not on the late port register $$flop"; exit 1; fi; \
	echo "PASS  the clock tree check fails on the late port register $$flop"

# The trunk wire check of the eco stage, on a routed copy with one trunk
# net given a stub (tests/cases/perturb_trunk.tcl), must fail
check-trunk-fault:
	@mkdir -p $(OWN_OUT)/trunk_fault
	env TMPDIR=/tmp FAULT_ROUTED=$(TRUNK_FAULT_DB) FAULT_OUT=$(OWN_OUT)/trunk_fault/perturbed.odb \
	    openroad -exit -no_init tests/cases/perturb_trunk.tcl
	@if $(TRUNK_CHECK) $(TRUNK_FAULT_DB) $(OWN_OUT)/trunk_fault/perturbed.odb \
	        > $(OWN_OUT)/trunk_fault/check.log 2>&1; then \
	    cat $(OWN_OUT)/trunk_fault/check.log; echo "FAIL  the trunk wire check passed a perturbed trunk"; exit 1; \
	else \
	    grep -E "^(FAIL|  changed)" $(OWN_OUT)/trunk_fault/check.log; \
	    grep -q "^FAIL  trunk wires: 1 of" $(OWN_OUT)/trunk_fault/check.log || \
	        { echo "FAIL  the trunk wire check did not name the perturbed net"; exit 1; }; \
	    echo "PASS  the trunk wire check fails on a perturbed trunk"; \
	fi

# Antenna ratios of the nets on the output pads' c2p, which the sign-off
# antenna check skips. On a routed copy with three of these nets given
# metal or cuts beyond the limits (tests/cases/pad_antenna_plate.tcl) it
# must fail on exactly those three, and pass a fourth net drawn with two
# overlapping plates.
PAD_ANTENNA       := env TMPDIR=/tmp openroad -python -exit -threads 1 scripts/pad_input_antenna.py
PAD_ANTENNA_FAULT := $(OWN_OUT)/pad_antenna_fault

pad-antenna:
	$(PAD_ANTENNA) $(OWN_CHECK_DB)

pad-antenna-fault:
	@mkdir -p $(PAD_ANTENNA_FAULT) && rm -f $(PAD_ANTENNA_FAULT)/plate.odb
	@env TMPDIR=/tmp FAULT_ROUTED=$(OWN_CHECK_DB) FAULT_OUT=$(PAD_ANTENNA_FAULT)/plate.odb \
	    openroad -exit -no_init -threads 1 tests/cases/pad_antenna_plate.tcl > $(PAD_ANTENNA_FAULT)/plate.log 2>&1 \
	    || { cat $(PAD_ANTENNA_FAULT)/plate.log; echo "FAIL  pad antenna bad input: not written"; exit 1; }; \
	grep "^pad_antenna_plate:" $(PAD_ANTENNA_FAULT)/plate.log
	@if $(PAD_ANTENNA) $(PAD_ANTENNA_FAULT)/plate.odb > $(PAD_ANTENNA_FAULT)/check.log 2>&1; then \
	    cat $(PAD_ANTENNA_FAULT)/check.log; echo "FAIL  the pad input antenna check passed three overloaded nets"; exit 1; \
	fi; \
	grep -E "^(MISS|FAIL)" $(PAD_ANTENNA_FAULT)/check.log; \
	nets=$$(sed -n 's/^pad_antenna_plate: \(.*\) given .*/\1/p' $(PAD_ANTENNA_FAULT)/plate.log); \
	named=0; while read -r net; do grep -qF "MISS  $$net " $(PAD_ANTENNA_FAULT)/check.log && named=$$((named + 1)); done <<< "$$nets"; \
	kept=$$(sed -n 's/^pad_antenna_plate: \(.*\) kept within limits.*/\1/p' $(PAD_ANTENNA_FAULT)/plate.log); \
	if [[ $$named -ne 3 ]] || [[ $$(grep -c "^MISS" $(PAD_ANTENNA_FAULT)/check.log) -ne 3 ]] \
	        || ! grep -q "^FAIL  pad input antenna: 3 of" $(PAD_ANTENNA_FAULT)/check.log; then \
	    echo "FAIL  the pad input antenna check failed, but not on the three overloaded nets alone"; exit 1; \
	fi; \
	if [[ -z "$$kept" ]] || ! grep -qF "ok    $$kept " $(PAD_ANTENNA_FAULT)/check.log; then \
	    echo "FAIL  the pad input antenna check counted overlapping plates more than once"; exit 1; \
	fi; \
	echo "PASS  the pad input antenna check fails on the three overloaded nets alone"

# The own DRC deck of the kit's rule TM2.bR (signoff/rules/, run by the
# command's drc check) on its bad input: a layout of TopMetal2 line pairs on
# both sides of each limit (tests/cases/topmetal2_wide_space.py). The deck
# must mark the bad gaps once each and no good one, and the judge must fail
# on a report with no marker.
DRC_RULES_FAULT := $(CURDIR)/build/faults/topmetal2_wide_space
DRC_RULES_CASES := tests/cases/topmetal2_wide_space.py

.PHONY: drc-rules-fault
drc-rules-fault:
	@mkdir -p $(DRC_RULES_FAULT) && rm -f $(DRC_RULES_FAULT)/*
	$(PYTHON) $(DRC_RULES_CASES) --gds $(DRC_RULES_FAULT)/cases.gds
	@klayout -b -r signoff/rules/topmetal2_wide_space.drc -rd input=$(DRC_RULES_FAULT)/cases.gds \
	    -rd top_cell=tm2_cases -rd report=$(DRC_RULES_FAULT)/cases.lyrdb > $(DRC_RULES_FAULT)/deck.log 2>&1 \
	    || { cat $(DRC_RULES_FAULT)/deck.log; echo "FAIL  the TM2.bR deck did not run"; exit 1; }
	$(PYTHON) $(DRC_RULES_CASES) --check $(DRC_RULES_FAULT)/cases.lyrdb
	@sed -e '/<item>/,/<\/item>/d' $(DRC_RULES_FAULT)/cases.lyrdb > $(DRC_RULES_FAULT)/empty.lyrdb; \
	if $(PYTHON) $(DRC_RULES_CASES) --check $(DRC_RULES_FAULT)/empty.lyrdb > $(DRC_RULES_FAULT)/empty.log 2>&1; then \
	    cat $(DRC_RULES_FAULT)/empty.log; echo "FAIL  the TM2.bR judge passed a report with no marker"; exit 1; \
	fi; \
	echo "PASS  the TM2.bR judge fails on a report with no marker"

# Picture of the core ring's TopMetal2 sides at the middle of the south side
.PHONY: ring-picture
ring-picture: gds
	TMPDIR=/tmp QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/ring_picture.py \
	    -rd gds=$(FINAL_GDS) -rd png=runs/ring_tm2_south.png

# Every script runs, and the target fails if any of them failed
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed
