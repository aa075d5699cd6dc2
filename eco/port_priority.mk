# ============================================================================
# port_priority.mk   per-port priority ECO on the drop's final database
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME      ?= /opt/orfs/flow
PP_NAME        := port_priority
PP             := $(ROOT)/build/$(PP_NAME)
PP_SRC         := $(PP)/src
PP_WORK        := $(PP)/build/flow
PP_RESULTS     := $(PP_WORK)/results/asap7/credit_scheduler/base
PP_LOGS        := $(PP_WORK)/logs/asap7/credit_scheduler/base
PP_STAMPS      := $(PP_WORK)/stamps
PP_SUMMARY     := $(PP_WORK)/summary
PP_ECO         := $(PP_WORK)/eco
PP_THREADS     ?= 4
PP_PATCHES     := $(addprefix $(ROOT)/eco/,priority_matching.patch priority_matching_bench.patch \
                    priority_matching_doc.patch priority_matching_flow.patch port_priority.patch \
                    port_priority_bench.patch port_priority_doc.patch)

DROP_WORK      := $(ROOT)/build/drop/build/flow
DROP_RESULTS   := $(DROP_WORK)/results/asap7/credit_scheduler/base

export TMPDIR  := /tmp

.PHONY: pp-source pp-synth pp-eco pp-final pp-signoff pp-bench
.NOTPARALLEL:

# ============================================================================
# Copy and synthesis
# ============================================================================

# The drop's copy with this release's patches on top, laid as the drop's is
pp-source:
	$(MAKE) -f $(ROOT)/eco/drop.mk drop-source DROP_NAME=$(PP_NAME) DROP_PATCHES="$(PP_PATCHES)"

# The patched RTL synthesized as the drop is: the netlist that the ECO
# copies its cells from, and sign-off's netlist for equivalence
pp-synth:
	test -f $(PP_SRC)/design.json
	$(MAKE) -C $(PP_SRC) synth FLOW_THREADS=$(PP_THREADS)

# ============================================================================
# ECO stage
# ============================================================================

# The stage follows the content of the drop's final database and netlist,
# the new netlist and the stage's scripts, since the checkout is laid anew
# each session.
PP_SCRIPTS     := flow/scripts/eco_port_priority_plan.py flow/scripts/eco_port_priority_cells.tcl \
                  flow/scripts/eco_port_priority_spef.py flow/scripts/eco_port_priority_timing.tcl \
                  flow/scripts/eco_local_route.sh flow/scripts/eco_local_route.tcl flow/scripts/pre_grt.tcl eco/port_priority.mk
PP_ECO_INPUTS   = $(addprefix $(ROOT)/,$(PP_SCRIPTS)) $(DROP_RESULTS)/6_final.odb $(DROP_RESULTS)/1_2_yosys.v \
                  $(DROP_RESULTS)/6_final.spef $(DROP_RESULTS)/6_final.sdc $(DROP_WORK)/scan_chains_tree.txt \
                  $(PP_RESULTS)/1_2_yosys.v
pp_hash         = $$(sha256sum $(PP_ECO_INPUTS) | sha256sum | cut -c1-16)
PP_OPENROAD     = openroad -no_init -no_splash -threads $(PP_THREADS) -exit
PP_TIMED        = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PP_SUMMARY)/runtimes.txt

pp-eco:
	for input in $(PP_ECO_INPUTS); do test -s $$input || { echo "pp-eco: missing $$input"; exit 1; }; done
	hash=$(pp_hash); \
	if [ -e $(PP_STAMPS)/eco-$$hash ]; then echo "pp-eco: up to date ($$hash)"; exit 0; fi; \
	rm -rf $(PP_ECO) $(PP_STAMPS)/eco-* $(PP_STAMPS)/final-* && mkdir -p $(PP_ECO) $(PP_STAMPS) $(PP_SUMMARY) $(PP_LOGS); \
	rm -f $(PP_RESULTS)/5_route.* $(PP_RESULTS)/6_*; \
	$(call PP_TIMED,eco_plan,python3 $(ROOT)/flow/scripts/eco_port_priority_plan.py --new $(PP_RESULTS)/1_2_yosys.v \
	  --old $(DROP_RESULTS)/1_2_yosys.v --out $(PP_ECO)/plan.tcl | tee $(PP_LOGS)/5_4_pp_plan.log); \
	$(call PP_TIMED,eco_cells,ECO_START=$(DROP_RESULTS)/6_final.odb ECO_PLAN=$(PP_ECO)/plan.tcl \
	  ECO_CHAINS=$(DROP_WORK)/scan_chains_tree.txt ECO_OUT=$(PP_ECO)/cells.odb \
	  ECO_CHAINS_OUT=$(PP_WORK)/scan_chains_tree.txt ECO_NETS_OUT=$(PP_ECO)/nets.txt \
	  ECO_CELLS_OUT=$(PP_ECO)/cells.txt $(PP_OPENROAD) $(ROOT)/flow/scripts/eco_port_priority_cells.tcl \
	  > $(PP_LOGS)/5_4_pp_cells.log 2>&1 || { tail -n 20 $(PP_LOGS)/5_4_pp_cells.log; exit 1; }); \
	python3 $(ROOT)/flow/scripts/eco_port_priority_spef.py --spef $(DROP_RESULTS)/6_final.spef \
	  --nets $(PP_ECO)/nets.txt --out $(PP_ECO)/start.spef; \
	$(call PP_TIMED,eco_timing,ECO_DB=$(PP_ECO)/cells.odb ECO_SPEF=$(PP_ECO)/start.spef \
	  ECO_SDC=$(PP_SRC)/constraints/credit_scheduler_func.sdc ECO_CELLS=$(PP_ECO)/cells.txt FLOW_HOME=$(FLOW_HOME) \
	  CONSTRAINTS_DIR=$(PP_SRC)/constraints $(PP_OPENROAD) $(ROOT)/flow/scripts/eco_port_priority_timing.tcl \
	  > $(PP_LOGS)/5_4_pp_timing.log 2>&1 || { tail -n 20 $(PP_LOGS)/5_4_pp_timing.log; exit 1; }); \
	grep -h -E "FLW-099|^corner|^eco_port" $(PP_LOGS)/5_4_pp_plan.log $(PP_LOGS)/5_4_pp_cells.log \
	  $(PP_LOGS)/5_4_pp_timing.log | tee $(PP_SUMMARY)/eco_summary.txt; \
	$(call PP_TIMED,eco_route,ECO_LOCAL_THREADS=$(PP_THREADS) bash $(ROOT)/flow/scripts/eco_local_route.sh \
	  $(PP_ECO)/cells.odb $(PP_ECO)/nets.txt $(PP_RESULTS)/5_route.odb $(PP_ECO)/route \
	  > $(PP_LOGS)/5_4_pp_route.log 2>&1 || { tail -n 20 $(PP_LOGS)/5_4_pp_route.log; exit 1; }); \
	grep -E "FLW|eco_local_route" $(PP_LOGS)/5_4_pp_route.log | tee -a $(PP_SUMMARY)/eco_summary.txt; \
	cp $(DROP_RESULTS)/6_final.sdc $(PP_RESULTS)/5_route.sdc; \
	touch $(PP_STAMPS)/eco-$$hash

# ============================================================================
# Final stage
# ============================================================================

# The routed result goes through the stock final stage and GDS in the copy's
# work folder, with the drop's final constraints, then the cell report and
# the layout picture with the new cells marked
PP_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PP_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PP_SRC)/flow/config.mk \
                  WORK_HOME=$(PP_WORK) NUM_CORES=$(PP_THREADS) DONT_USE_CELLS='$(PP_DONT_USE)'

pp-final: pp-eco
	test -s $(PP_RESULTS)/5_route.odb
	hash=$(pp_hash); \
	if [ -e $(PP_STAMPS)/final-$$hash ]; then echo "pp-final: up to date ($$hash)"; exit 0; fi; \
	rm -f $(PP_RESULTS)/6_* $(PP_STAMPS)/final-*; \
	$(call PP_TIMED,final,$(PP_ORFS) do-finish do-gds); \
	cd $(ROOT) && FLOW_RESULTS=$(PP_RESULTS) FLOW_SUMMARY=$(PP_SUMMARY) $(PP_OPENROAD) flow/scripts/report_final.tcl \
	  | tee $(PP_SUMMARY)/final_summary.txt | tail -n 12; \
	ECO_DB=$(PP_RESULTS)/6_final.odb ECO_CELLS=$(PP_ECO)/cells.txt ECO_BOXES=$(PP_ECO)/boxes.txt \
	  $(PP_OPENROAD) flow/scripts/eco_port_priority_boxes.tcl; \
	$(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/scripts/eco_port_priority_image.py $(PP_SUMMARY)/6_final.shapes \
	  $(PP_ECO)/boxes.txt $(PP_WORK)/credit_scheduler_final.png; \
	touch $(PP_STAMPS)/final-$$hash

# ============================================================================
# Sign-off
# ============================================================================

# Every check of the sign-off command on the ECO, judged from the project's
# root against the drop's final database, then the own checks on the ECO's
# final database with its own chain map, the clock check at SS and FF
# against the drop's release 1.0 arrivals. Every check runs even when one
# fails.
PP_CONFIG      := signoff/credit_scheduler_port_priority.toml
PP_CHECKS      := check-scan check-reset check-vt check-targets check-clock check-clock-ff
PP_PARASITICS  := $(ROOT)/build/signoff/credit_scheduler_port_priority/parasitics
SIGNOFF_CORES  ?= 8
SIGNOFF_LOCK   ?=

pp-signoff:
	test -f $(PP_RESULTS)/6_final.odb
	status=0; \
	cd $(ROOT) && $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run $(PP_CONFIG) -j $(SIGNOFF_CORES) \
	  --record || status=1; \
	$(MAKE) -C $(PP_SRC) -k $(PP_CHECKS) CHECK_DB=$(PP_RESULTS)/6_final.odb CHECK_STAGE=final \
	  CHECK_FLOORPLAN_DB=$(DROP_RESULTS)/2_floorplan.odb CHECK_CHAINS=$(PP_WORK)/scan_chains_tree.txt \
	  CHECK_SPEF=$(PP_PARASITICS)/SS.spef CHECK_SPEF_FF=$(PP_PARASITICS)/FF.spef \
	  CHECK_ARRIVALS=$(ROOT)/runs/regfile_clock_1_0_priority.csv CHECK_UTILIZATION=56 CHECK_LISTED=drop_area || status=1; \
	exit $$status

# Every bench run of the patched copy
pp-bench:
	test -f $(PP_SRC)/design.json
	cd $(PP_SRC) && signoff run signoff/credit_scheduler.toml -j $(PP_THREADS) --only design,bench --out build/so_bench
