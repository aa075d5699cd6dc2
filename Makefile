# ============================================================================
# Makefile   build, check and sign-off targets of credit_scheduler
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
ROOT           := $(abspath .)
BUILD          := $(ROOT)/build
CONFIG         := signoff/credit_scheduler.toml
SIGNOFF_CORES  ?= 8

export TMPDIR  := /tmp

.PHONY: help test ci lint bench mutants coverage signoff

help:
	@echo "make test       what CI runs: bench, mutants, flow to placement, early sign-off"
	@echo "make bench      lock, design and bench checks of the sign-off command"
	@echo "make compare-gating  gated register-file clocks against the ungated RTL"
	@echo "make place      synthesis, floorplan and placement (flow/flow.mk)"
	@echo "make early      early sign-off on the placed database"
	@echo "make signoff    both revisions and the per-port priority ECO to GDS, with a sign-off run of each"
	@echo "make views      hand-off views of a finished build (flow/views.mk)"

# ============================================================================
# Function
# ============================================================================

# The kit's cell models are read for the clock gate and warn on their own
# lines, so only findings in the project's files fail the lint.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --timescale 1ns/1ps scripts/lint.vlt \
	  --top-module credit_scheduler \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  macros/fakeregfile_64x64.sv $(KIT_CELLS) 2> $(BUILD)/lint/lint.log || true
	! grep -E '^%(Warning|Error)[^:]*: (rtl|macros)/' $(BUILD)/lint/lint.log
	! grep -E '^%Error' $(BUILD)/lint/lint.log | grep -v -F '$(KIT_CELLS)'

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants \
	  --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage \
	  --out $(BUILD)/signoff/coverage

# Gated register file clocks against the ungated RTL, every output in every
# clock of every bench run. The ungated copy is laid from the committed tree
# and the reverse patch of the gating change, so a fault planted in the
# working tree reaches the gated side alone.
GATING_OUT     ?= $(BUILD)/gating
GATING_THREADS ?= 3
GATING_PATCH   := eco/ungated_register_files.patch

.PHONY: compare-gating

compare-gating:
	rm -rf $(GATING_OUT)/ungated
	mkdir -p $(GATING_OUT)/ungated
	git -C $(ROOT) archive HEAD design.json rtl | tar -x -C $(GATING_OUT)/ungated
	patch -d $(GATING_OUT)/ungated -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(GATING_PATCH)
	! find $(GATING_OUT)/ungated -name '*.rej' | grep -q .
	python3 scripts/compare_gating.py --ungated-root $(GATING_OUT)/ungated --out $(GATING_OUT) \
	  --jobs $(GATING_THREADS)

# Per-port priority drop against release 1.1's drop, every output in every
# clock of every run of the drop bench. Both drops are laid from the
# committed tree and this checkout's eco/ patches (eco/drop.mk). With
# PORT_PRIORITY_SOURCE the patched drop's RTL is read from that copy
# instead, so that a fault patch planted in build/port_priority/src is seen.
PORT_PRIORITY_NAME    ?= port_priority_compare
PORT_PRIORITY_THREADS ?= 3
PORT_PRIORITY_SOURCE  ?=
PORT_PRIORITY_OUT     := $(BUILD)/$(PORT_PRIORITY_NAME)
PORT_PRIORITY_DROP    := $(addprefix $(ROOT)/eco/,priority_matching.patch priority_matching_bench.patch \
                           priority_matching_doc.patch priority_matching_flow.patch)

.PHONY: compare-port-priority

compare-port-priority:
	$(MAKE) -f eco/drop.mk drop-source DROP_NAME=$(PORT_PRIORITY_NAME)/release \
	  DROP_PATCHES="$(PORT_PRIORITY_DROP)"
	$(if $(PORT_PRIORITY_SOURCE),,$(MAKE) -f eco/drop.mk drop-source DROP_NAME=$(PORT_PRIORITY_NAME)/patched \
	  DROP_PATCHES="$(PORT_PRIORITY_DROP) $(ROOT)/eco/port_priority.patch")
	python3 scripts/compare_port_priority.py --release-root $(PORT_PRIORITY_OUT)/release/src \
	  --patched-root $(or $(PORT_PRIORITY_SOURCE),$(PORT_PRIORITY_OUT)/patched/src) \
	  --out $(PORT_PRIORITY_OUT) --jobs $(PORT_PRIORITY_THREADS)

# Equivalence proofs of the two surviving mutants of the frozen RTL, each
# with its reach task, and a case for each on which its proof must fail
# (formal/README.md). CI runs the proofs alone. The reach tasks and cases
# show that a proof is not empty and can fail, so they are run again when a
# proof, its patches or the RTL it reads change.
FORMAL_OUT ?= $(BUILD)/formal

.PHONY: formal formal-proofs formal-cases

formal:
	status=0; \
	formal/prove.sh $(FORMAL_OUT) tick_base_valid || status=1; \
	formal/prove.sh $(FORMAL_OUT) waiting_filter || status=1; \
	$(MAKE) formal-cases || status=1; \
	exit $$status

formal-proofs:
	formal/prove.sh --no-reach $(FORMAL_OUT) tick_base_valid
	formal/prove.sh --no-reach $(FORMAL_OUT) waiting_filter

formal-cases:
	formal/prove.sh $(FORMAL_OUT) tick_base_valid tick_running_gate
	formal/prove.sh $(FORMAL_OUT) waiting_filter waiting_other_pairs

# The proofs of the drop's surviving mutants, their reach tasks and their
# cases, in the drop's patched copy (eco/drop.mk), and the proofs alone
.PHONY: formal-drop formal-drop-proofs

formal-drop:
	$(MAKE) -f eco/drop.mk drop-source
	status=0; \
	$(MAKE) -f eco/drop.mk drop-formal || status=1; \
	$(MAKE) -f eco/drop.mk drop-formal-cases || status=1; \
	exit $$status

formal-drop-proofs:
	$(MAKE) -f eco/drop.mk drop-source
	$(MAKE) -f eco/drop.mk drop-formal-proofs

# ============================================================================
# Flow
# ============================================================================

include flow/flow.mk
include flow/views.mk

# ============================================================================
# Own checks on a placed or final database
# ============================================================================

CHECK_DB      ?= $(FLOW_RESULTS)/3_place.odb
CHECK_CHAINS  ?= $(FLOW_WORK)/scan_chains.txt
CHECK_SPEF    ?=
CHECK_SPEF_FF ?=
CHECK_CORNER  ?= SS
CHECK_ARRIVALS ?=
CHECK_TREE_DB ?= $(FLOW_RESULTS)/4_cts.odb
CHECK_FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_FINAL_SPEF ?= $(BUILD)/signoff/credit_scheduler/parasitics
CHECK_UTILIZATION ?= 52
CHECK_LISTED      ?=
CHECK_PENDING     ?= signoff/pending
CHECK_STAGE       ?=
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: check-scan check-reset check-vt check-targets check-clock check-clock-ff check-cases ci-checks

check-scan:
	python3 scripts/check_scan_shift.py --db $(CHECK_DB) \
	  --chains $(CHECK_CHAINS) --out $(BUILD)/checks/scan_shift

check-reset:
	python3 scripts/check_reset_x.py --db $(CHECK_DB) --out $(BUILD)/checks/reset_x

check-vt:
	python3 scripts/check_vt_mix.py --db $(CHECK_DB) --out $(BUILD)/checks/vt_mix

# The caller names the stage of CHECK_DB, since utilization may rise from
# floorplan by a stage's own allowance
check-targets:
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) \
	  CHECK_CHAINS=$(CHECK_CHAINS) CHECK_CONFIG=flow/config.mk \
	  CHECK_UTILIZATION=$(CHECK_UTILIZATION) CHECK_LISTED=$(CHECK_LISTED) CHECK_PENDING=$(CHECK_PENDING) \
	  openroad -no_init -exit scripts/check_targets.tcl

# Without CHECK_SPEF the clock wires are estimated from the placement. With
# CHECK_ARRIVALS, a release 1.0 table under runs/, the register file clock
# pins are judged against it at CHECK_CORNER.
check-clock:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(CHECK_CORNER) \
	  CHECK_ARRIVALS=$(CHECK_ARRIVALS) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl

check-clock-ff:
	$(MAKE) check-clock CHECK_CORNER=FF CHECK_SPEF=$(CHECK_SPEF_FF)

# Register file clock arrival table of a final database at SS and FF, as
# committed for release 1.0 in runs/ (ARRIVALS_SOURCE names the run)
ARRIVALS_DB     ?= $(CHECK_FINAL_DB)
ARRIVALS_SPEF   ?= $(CHECK_FINAL_SPEF)
ARRIVALS_TABLE  ?= $(BUILD)/checks/arrivals/regfile_clock.csv
ARRIVALS_SOURCE ?= $(ARRIVALS_DB) with $(ARRIVALS_SPEF)

.PHONY: regfile-arrivals

regfile-arrivals:
	mkdir -p $(BUILD)/checks/arrivals
	for corner in SS FF; do \
	  ARRIVALS_DB=$(ARRIVALS_DB) ARRIVALS_SPEF=$(ARRIVALS_SPEF)/$$corner.spef ARRIVALS_CORNER=$$corner \
	    ARRIVALS_OUT=$(BUILD)/checks/arrivals/$$corner.csv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/regfile_clock_arrivals.tcl; \
	done
	python3 scripts/regfile_clock_table.py --ss $(BUILD)/checks/arrivals/SS.csv \
	  --ff $(BUILD)/checks/arrivals/FF.csv --source "$(ARRIVALS_SOURCE)" --out $(ARRIVALS_TABLE)

# The listed-miss cases read a real row of the pending list, the drop's
# utilization, against the base's database with its target moved three
# points: the miss is reported open as listed, and fails once the row's
# figure is lowered under the measured one. The row's first figure at
# floorplan is the one the check reads, so that is the one lowered.
TARGETS_CASE_ROW := drop_area

# Each check run on a damaged copy of the database must fail. The clock case
# needs a database with a built tree, and the register file window cases a
# final database with sign-off's parasitics, judged against its own
# arrivals. The reset check must fail on a copy of the kit's models whose
# gate latches start known.
check-cases:
	python3 tests/cases/run_case.py --db $(CHECK_DB) --tree-db $(CHECK_TREE_DB) \
	  --chains $(CHECK_CHAINS)
	python3 tests/cases/run_window_case.py --db $(CHECK_FINAL_DB) \
	  --spef $(CHECK_FINAL_SPEF)/SS.spef --spef-ff $(CHECK_FINAL_SPEF)/FF.spef
	python3 tests/cases/reset_gate_latch_initialized.py initial --db $(CHECK_DB)
	python3 tests/cases/reset_gate_latch_initialized.py force --db $(CHECK_DB)
	mkdir -p $(BUILD)/checks/targets_case
	CASE_DB=$(CHECK_DB) CASE_OUT=$(BUILD)/checks/targets_case/damaged.odb \
	  openroad -no_init -exit tests/cases/targets_damaged.tcl
	! $(MAKE) check-targets CHECK_DB=$(BUILD)/checks/targets_case/damaged.odb CHECK_STAGE=place
	CASE_DB=$(CHECK_DB) CASE_OUT=$(BUILD)/checks/targets_case/utilization.odb \
	  openroad -no_init -exit tests/cases/targets_utilization.tcl
	! $(MAKE) check-targets CHECK_DB=$(BUILD)/checks/targets_case/utilization.odb CHECK_STAGE=place \
	  > $(BUILD)/checks/targets_case/utilization.log 2>&1
	grep 'FAIL: utilization rose' $(BUILD)/checks/targets_case/utilization.log
	! $(MAKE) check-targets CHECK_STAGE=place CHECK_UTILIZATION=$$(($(CHECK_UTILIZATION) - 3)) CHECK_LISTED= \
	  > $(BUILD)/checks/targets_case/target.log 2>&1
	grep 'FAIL: utilization .* at floorplan is not within' $(BUILD)/checks/targets_case/target.log
	$(MAKE) check-targets CHECK_STAGE=place CHECK_UTILIZATION=$$(($(CHECK_UTILIZATION) - 3)) \
	  CHECK_LISTED=$(TARGETS_CASE_ROW) > $(BUILD)/checks/targets_case/open.log 2>&1
	grep 'TARGETS OPEN: 1 listed miss' $(BUILD)/checks/targets_case/open.log
	sed -E 's/^($(TARGETS_CASE_ROW) [^%]*) [0-9]+\.[0-9]% at floorplan/\1 1.0% at floorplan/' signoff/pending \
	  > $(BUILD)/checks/targets_case/pending_low
	grep -q '^$(TARGETS_CASE_ROW) .* 1\.0% at floorplan' $(BUILD)/checks/targets_case/pending_low
	! $(MAKE) check-targets CHECK_STAGE=place CHECK_UTILIZATION=$$(($(CHECK_UTILIZATION) - 3)) \
	  CHECK_LISTED=$(TARGETS_CASE_ROW) CHECK_PENDING=$(BUILD)/checks/targets_case/pending_low \
	  > $(BUILD)/checks/targets_case/listed.log 2>&1
	grep 'FAIL: utilization .* at floorplan is not within' $(BUILD)/checks/targets_case/listed.log
	! $(MAKE) check-targets CHECK_STAGE=place CHECK_LISTED=no_such_row > $(BUILD)/checks/targets_case/row.log 2>&1
	grep 'TARGETS FAIL: signoff/pending has no row no_such_row' $(BUILD)/checks/targets_case/row.log

# ============================================================================
# Continuous integration
# ============================================================================

# Own checks of floorplan targets, scan chains and Vt mix on the globally
# placed database
ci-checks: global-place
	$(MAKE) check-targets check-scan check-vt CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=place

# Thread budget of a 15-core runner, in three lanes that run at once. The
# flow runs to global placement at 8 threads, then the checks of the placed
# database three at a time: early sign-off at its own 8 jobs (three long
# checks at once), the floorplan check at 4 threads for about a minute and
# the own checks on one. The sign-off lane runs at 5 sign-off cores, and its
# comparisons at 3 threads. The proof lane runs one proof at a time on 1 or
# 2 processes, since k-induction runs its base case and its step at once.
# The reach tasks and cases of the proofs are left to make formal and make
# formal-drop (formal/README.md).
CI_FLOW_THREADS  ?= 8
CI_SIGNOFF_CORES ?= 5
CI_CHECK_THREADS ?= 4
CI_LOGS          := $(BUILD)/ci

# Release 1.2's port priority checks join the sign-off lane here
CI_PORT_PRIORITY_CHECKS := compare-port-priority

RTL_CHECKS       := lint bench mutants coverage compare-gating $(CI_PORT_PRIORITY_CHECKS)
PROOF_CHECKS     := formal-proofs formal-drop-proofs
PLACED_CHECKS    := early check-floorplan ci-checks

.PHONY: ci-rtl ci-proofs ci-flow

# A lane's checks one at a time, each of them run even when another fails
ci-rtl:    LANE_CHECKS = $(RTL_CHECKS)
ci-proofs: LANE_CHECKS = $(PROOF_CHECKS)

ci-rtl ci-proofs:
	mkdir -p $(CI_LOGS); \
	{ status=0; \
	  for check in $(LANE_CHECKS); do \
	    $(MAKE) $$check SIGNOFF_CORES=$(CI_SIGNOFF_CORES) || status=1; \
	  done; \
	  exit $$status; } 2>&1 | tee $(CI_LOGS)/$(@:ci-%=%).log

# The flow stages call the ORFS make with several goals that must run in
# order, so this lane leaves the job server with -j1, which make reports in
# a warning. When global placement fails the placed checks are not run,
# because make would start the flow again or judge an older database.
ci-flow:
	mkdir -p $(CI_LOGS); \
	{ if $(MAKE) -j1 global-place FLOW_THREADS=$(CI_FLOW_THREADS); then \
	    $(MAKE) -j3 -k --output-sync=target $(PLACED_CHECKS) FLOW_THREADS=$(CI_CHECK_THREADS); \
	  else \
	    echo "no globally placed database: $(PLACED_CHECKS) not run"; exit 1; \
	  fi; } 2>&1 | tee $(CI_LOGS)/flow.log

# The three lanes at once, each lane's output printed whole when it ends.
# Every check runs even when another fails, and the target fails if any
# did. build/ci holds the logs while they grow.
ci:
	rm -rf $(CI_LOGS)
	$(MAKE) -j3 -k --output-sync=recurse ci-rtl ci-proofs ci-flow

test: ci

# ============================================================================
# Sign-off
# ============================================================================

# The whole flow to GDS, then every check of the sign-off command, with its
# figures added to runs/signoff.csv, and the project's own checks on the
# final database. The chains were put in leaf order after the tree, so the
# final database has its own chain map. The
# clock tree check runs at SS and at FF on the parasitics that sign-off
# extracted, and holds the register file clock pins to release 1.0's
# arrivals. Every check runs even when one fails, and the target fails if
# any did.
FINAL_CHECKS := check-scan check-reset check-vt check-targets check-clock check-clock-ff

.PHONY: judge-base base-flow drop-flow base-signoff drop-signoff-all eco-signoff-all

# Both revisions side by side, each flow with its own make at -j1 as in CI
# and judged as soon as it ends. Detailed routing needs up to 27 GB, so the
# revisions take turns at it through one lock, each router at the threads
# that the other side leaves free. A sign-off run takes few cores while the
# other revision routes and more once it has. Each sign-off run adds its
# figures to runs/signoff.csv, so the two runs take turns through a second
# lock. The drop's sign-off holds it to the base revision's final database,
# so it waits for the base's flow through a third.
REVISION_THREADS       ?= 7
REVISION_ROUTE_THREADS ?= 12
JUDGE_CORES            ?= 10
JUDGE_BUSY_CORES       ?= 3
REVISION_ROUTE_LOCK    := $(BUILD)/route.lock
REVISION_RECORD_LOCK   := $(BUILD)/record.lock
REVISION_BASE_LOCK     := $(BUILD)/base.lock
REVISION_DROP_DONE     := $(BUILD)/drop.done
REVISION_FLAGS          = FLOW_THREADS=$(REVISION_THREADS) ROUTE_THREADS=$(REVISION_ROUTE_THREADS) \
                          ROUTE_LOCK=$(REVISION_ROUTE_LOCK) SIGNOFF_CORES=$(JUDGE_CORES) \
                          SIGNOFF_BUSY_CORES=$(JUDGE_BUSY_CORES) SIGNOFF_LOCK=$(REVISION_RECORD_LOCK) \
                          BASE_LOCK=$(REVISION_BASE_LOCK)

signoff:
	mkdir -p $(BUILD)
	rm -f $(REVISION_DROP_DONE)
	$(MAKE) -j2 -k --output-sync=recurse base-signoff drop-signoff-all $(REVISION_FLAGS)

BASE_LOCK ?=
base-signoff:
	$(if $(BASE_LOCK),flock $(BASE_LOCK)) $(MAKE) -j1 base-flow
	$(MAKE) judge-base

drop-signoff-all:
	$(MAKE) -j1 drop-flow || { touch $(REVISION_DROP_DONE); exit 1; }
	touch $(REVISION_DROP_DONE)
	$(if $(BASE_LOCK),flock $(BASE_LOCK) true)
	$(MAKE) -f eco/drop.mk drop-signoff

# The per-port priority ECO (eco/port_priority.mk) as a chain beside the
# drop's: its copy and synthesis, then, once the drop's flow has ended, the
# ECO stage on the drop's final database and its own sign-off. Its cell
# session was built on run drop_11's database (commit 2279f2f) and its
# local routing is not yet clean, so make signoff leaves it out.
eco-signoff-all:
	$(MAKE) -j1 -f eco/port_priority.mk pp-source
	$(MAKE) -j1 -f eco/port_priority.mk pp-synth
	while [ ! -e $(REVISION_DROP_DONE) ]; do sleep 60; done
	$(MAKE) -j1 -f eco/port_priority.mk pp-final
	$(MAKE) -f eco/port_priority.mk pp-signoff

base-flow:
	$(MAKE) -j1 final-report

# The priority drop, from its patched copy (eco/drop.mk)
drop-flow:
	$(MAKE) -j1 -f eco/drop.mk drop-source
	$(MAKE) -j1 -f eco/drop.mk drop-final DROP_THREADS=$(FLOW_THREADS)

# A whole sign-off run with its record, under the record lock when one is
# set, at fewer cores while a router holds the route lock
SIGNOFF_LOCK       ?=
SIGNOFF_BUSY_CORES ?= $(SIGNOFF_CORES)
signoff_jobs        = $$(if [ -n "$(ROUTE_LOCK)" ] && ! flock -n $(ROUTE_LOCK) true; \
                        then echo $(SIGNOFF_BUSY_CORES); else echo $(SIGNOFF_CORES); fi)
signoff_recorded    = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run $(1) -j $(signoff_jobs) --record

judge-base:
	status=0; \
	$(MAKE) views || status=1; \
	$(call signoff_recorded,$(CONFIG)) || status=1; \
	$(MAKE) -k $(FINAL_CHECKS) CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_STAGE=final \
	  CHECK_CHAINS=$(FLOW_WORK)/scan_chains_tree.txt \
	  CHECK_SPEF=$(BUILD)/signoff/credit_scheduler/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(BUILD)/signoff/credit_scheduler/parasitics/FF.spef \
	  CHECK_ARRIVALS=$(ROOT)/runs/regfile_clock_1_0_base.csv || status=1; \
	exit $$status
