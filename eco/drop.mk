# ============================================================================
# drop.mk   priority matching drop, built from a patched copy
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DROP_MAKEFILE  := $(abspath $(lastword $(MAKEFILE_LIST)))
DROP_NAME      ?= drop
DROP           := $(ROOT)/build/$(DROP_NAME)
DROP_SRC       := $(DROP)/src
DROP_BUILD     := $(DROP)/build
DROP_PATCHES   ?= $(addprefix $(ROOT)/eco/,priority_matching.patch priority_matching_bench.patch \
                    priority_matching_doc.patch priority_matching_flow.patch)
DROP_THREADS   ?= 4

export TMPDIR  := /tmp

.PHONY: drop-source drop-base drop-design drop-pins drop-lint drop-place drop-cts drop-grt drop-final drop-signoff \
        drop-bench drop-formal drop-formal-proofs drop-formal-cases
.NOTPARALLEL:

# The copy is laid anew from the committed tree, so the drop never meets
# uncommitted edits and the main tree is never written. Its build folder is
# its own and lies beside the copy, so the base revision's database and
# stamps stay as they are, and the drop's stages are kept when the copy is
# laid again.
drop-source:
	rm -rf $(DROP_SRC)
	mkdir -p $(DROP_SRC) $(DROP_BUILD)
	git -C $(ROOT) archive HEAD | tar -x -C $(DROP_SRC)
	ln -s $(DROP_BUILD) $(DROP_SRC)/build
	$(MAKE) -f $(DROP_MAKEFILE) drop-base DROP_SRC=$(DROP_SRC)
	for drop_patch in $(DROP_PATCHES); do \
	  patch -d $(DROP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$drop_patch; \
	done
	! find $(DROP_SRC) -name '*.rej' | grep -q .
	$(MAKE) -f $(DROP_MAKEFILE) drop-design DROP_SRC=$(DROP_SRC)

# Every drop run compares the drop with the base revision until priority
# matching is first enabled. The base's RTL is taken from the copy before
# the patches and renamed, so that both can be built into one bench. The
# copy's checks stand behind base_checks::on, which the bench sets once
# the copy's reset has been held: under sign-off's random initial values
# its reset synchronizer can read released at the first clock, and the
# drop's own checks start earlier.
BANNER_RULE    := ============================================================================

drop-base:
	test -f $(DROP_SRC)/design.json
	! grep -q priority_enable $(DROP_SRC)/rtl/config_registers.sv
	cd $(DROP_SRC) && \
	  files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  modules=$$(basename -s .sv $$files | paste -sd '|') && \
	  { echo '// $(BANNER_RULE)'; \
	    echo '// credit_scheduler_base.sv   base revision RTL, modules renamed'; \
	    echo '// $(BANNER_RULE)'; \
	    echo; \
	    echo 'package base_checks;'; \
	    echo '  bit on;'; \
	    echo 'endpackage'; \
	    echo; \
	    sed -E -e "s/\b($$modules)\b/base_\1/g" \
	      -e 's/\b([A-Za-z_][A-Za-z0-9_]*: )?assert \(/if (base_checks::on) \1assert (/' $$files; \
	  } > tb/credit_scheduler_base.sv
	test $$(grep -c 'assert (' $(DROP_SRC)/tb/credit_scheduler_base.sv) -eq \
	  $$(grep -c 'if (base_checks::on) [A-Za-z0-9_: ]*assert (' $(DROP_SRC)/tb/credit_scheduler_base.sv)

# The drop's sign-off runs from the project's root, so its design file
# names the copy's sources by their path from there.
drop-design:
	python3 -c 'import json, sys; \
	  prefix = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["spec"] = prefix + design["spec"]; design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(DROP_SRC)/design.json build/$(DROP_NAME)/src/ $(DROP)/design.json

# The drop's pins, written from the base revision's final database and
# committed, so that the drop's flow does not wait for the base's
BASE_FINAL     ?= $(ROOT)/build/flow/results/asap7/credit_scheduler/base/6_final.odb

drop-pins:
	test -s $(BASE_FINAL)
	cd $(ROOT) && FLOW_DB=$(BASE_FINAL) PINS_FILE=$(ROOT)/eco/credit_scheduler_pins.tcl \
	  openroad -no_init -exit flow/scripts/write_pins.tcl

drop-lint:
	test -f $(DROP_SRC)/design.json
	$(MAKE) -C $(DROP_SRC) lint

# Flow stages of the copy
drop-place drop-cts drop-grt: drop-%:
	test -f $(DROP_SRC)/design.json
	$(MAKE) -C $(DROP_SRC) $(patsubst grt,global-route,$*) FLOW_THREADS=$(DROP_THREADS)

drop-final:
	test -f $(DROP_SRC)/design.json
	$(MAKE) -C $(DROP_SRC) final-report FLOW_THREADS=$(DROP_THREADS)

# Every check of the sign-off command on the drop, judged from the project's
# root against the base revision's final database, then the own checks on
# the drop's final database, the clock check at SS and FF against the
# drop's release 1.0 arrivals. Every check runs even when one fails.
DROP_CONFIG    := signoff/credit_scheduler_priority.toml
DROP_RESULTS   := $(DROP_BUILD)/flow/results/asap7/credit_scheduler/base
DROP_CHECKS    := check-scan check-reset check-vt check-targets check-clock check-clock-ff
SIGNOFF_CORES  ?= 8
SIGNOFF_LOCK   ?=

# Fewer cores while the base revision routes (make signoff)
SIGNOFF_BUSY_CORES ?= $(SIGNOFF_CORES)
ROUTE_LOCK         ?=
signoff_jobs        = $$(if [ -n "$(ROUTE_LOCK)" ] && ! flock -n $(ROUTE_LOCK) true; \
                        then echo $(SIGNOFF_BUSY_CORES); else echo $(SIGNOFF_CORES); fi)

drop-signoff:
	test -f $(DROP_RESULTS)/6_final.odb
	status=0; \
	$(MAKE) -C $(ROOT) views VIEWS_NAME=credit_scheduler_priority VIEWS_RESULTS=$(DROP_RESULTS) \
	  VIEWS_CHAINS=$(DROP_BUILD)/flow/scan_chains_tree.txt || status=1; \
	cd $(ROOT) && $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run $(DROP_CONFIG) -j $(signoff_jobs) \
	  --record || status=1; \
	$(MAKE) -C $(DROP_SRC) -k $(DROP_CHECKS) CHECK_DB=$(DROP_RESULTS)/6_final.odb CHECK_STAGE=final \
	  CHECK_FLOORPLAN_DB=$(DROP_RESULTS)/2_floorplan.odb CHECK_CHAINS=$(DROP_BUILD)/flow/scan_chains_tree.txt \
	  CHECK_SPEF=$(ROOT)/build/signoff/credit_scheduler_priority/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(ROOT)/build/signoff/credit_scheduler_priority/parasitics/FF.spef \
	  CHECK_ARRIVALS=$(ROOT)/runs/regfile_clock_1_0_priority.csv \
	  CHECK_UTILIZATION=56 CHECK_LISTED=drop_area || status=1; \
	exit $$status

# Every bench run of the drop, each compared with the base at enable 0
drop-bench:
	test -f $(DROP_SRC)/tb/credit_scheduler_base.sv
	cd $(DROP_SRC) && signoff run signoff/credit_scheduler.toml -j $(DROP_THREADS) \
	  --only design,bench --out build/so_bench

# Equivalence proofs of mutants that survive on the drop's RTL: matcher
# mutant 21, the base's tick receiver mutant, whose file the drop leaves as
# it is, and the matrix's waiting filter mutant at both request levels; and
# the cases of the drop's own proofs (formal/README.md). The base's
# waiting_filter proof compares the normal-level requests only, so the
# drop runs waiting_filter_priority instead. CI runs the proofs without
# their reach tasks (drop-formal-proofs).
drop-formal:
	test -f $(DROP_SRC)/design.json
	cd $(DROP_SRC) && formal/prove.sh $(DROP)/formal matcher_needs_two
	cd $(DROP_SRC) && formal/prove.sh $(DROP)/formal tick_base_valid
	cd $(DROP_SRC) && formal/prove.sh $(DROP)/formal waiting_filter_priority

drop-formal-proofs:
	test -f $(DROP_SRC)/design.json
	cd $(DROP_SRC) && formal/prove.sh --no-reach $(DROP)/formal matcher_needs_two
	cd $(DROP_SRC) && formal/prove.sh --no-reach $(DROP)/formal tick_base_valid
	cd $(DROP_SRC) && formal/prove.sh --no-reach $(DROP)/formal waiting_filter_priority

drop-formal-cases:
	test -f $(DROP_SRC)/design.json
	cd $(DROP_SRC) && formal/prove.sh $(DROP)/formal matcher_needs_two needs_two_last_accept
	cd $(DROP_SRC) && formal/prove.sh $(DROP)/formal waiting_filter_priority high_other_pairs
