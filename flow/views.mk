# ============================================================================
# views.mk   hand-off views of a revision
# ============================================================================

# The base revision by default. Another revision names its own results
# folder, chain map, output folder and name.
VIEWS_NAME      ?= credit_scheduler
VIEWS_RESULTS   ?= $(FLOW_RESULTS)
VIEWS_CHAINS    ?= $(FLOW_WORK)/scan_chains_tree.txt
VIEWS_OUT       ?= $(FLOW_ROOT)/build/views/$(VIEWS_NAME)
VIEWS_FUNC_SDC  ?= constraints/credit_scheduler_func.sdc
VIEWS_SHIFT_SDC ?= constraints/credit_scheduler_shift.sdc
VIEWS_MODEL_SDC ?= constraints/credit_scheduler_views.sdc
VIEWS_SHIFT_MODEL_SDC ?= constraints/credit_scheduler_views_shift.sdc
VIEWS_THREADS   ?= 2
VIEWS_CELL      ?= credit_scheduler

# Slowest first, as the read-back expects
VIEWS_CORNERS   := SS TT FF
VIEWS_INPUTS     = $(addprefix $(abspath $(VIEWS_RESULTS))/,1_2_yosys.v 6_final.odb 6_final.gds 6_final.v) \
                   $(abspath $(VIEWS_CHAINS)) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_MODEL_SDC) \
                   $(VIEWS_SHIFT_MODEL_SDC)
VIEWS_DIR        = $(abspath $(VIEWS_OUT))
VIEWS_STEM       = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_LOGS       = $(VIEWS_DIR)/logs
VIEWS_ENV        = cd $(FLOW_ROOT) && env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts \
                   VIEWS_NAME=$(VIEWS_NAME) VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_OUT=$(VIEWS_DIR)
VIEWS_OPENROAD   = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Sessions of one corner run side by side at one thread each
VIEWS_SESSION    = openroad -no_init -no_splash -threads 1 -exit
VIEWS_MODES      = func shift
VIEWS_SESSIONS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib $(VIEWS_STEM)_shift_$(corner).lib \
                     $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode)_$(corner).sdc))

# Tool run with its own log: log name, then the command
views_logged = $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views views-sessions views-cases

# Views of a finished build. The target builds nothing of the flow, so a
# missing input stops it. The kit has one set of extraction rules, so the
# three corners' SPEF files come from one extraction.
views:
	cd $(FLOW_ROOT) && for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views: $$input is missing or empty"; exit 1; }; \
	done
	test "$(VIEWS_DIR)" != "$(abspath $(VIEWS_RESULTS))"
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_STEM).* $(VIEWS_STEM)_* $(VIEWS_LOGS)/*

	cp $(abspath $(VIEWS_RESULTS))/6_final.gds $(VIEWS_STEM).gds
	cp $(abspath $(VIEWS_RESULTS))/1_2_yosys.v $(VIEWS_STEM)_synth.v
	cp $(abspath $(VIEWS_RESULTS))/6_final.v $(VIEWS_STEM)_final.v
	cp $(abspath $(VIEWS_CHAINS)) $(VIEWS_STEM)_scan_chains.txt

	$(call views_logged,layout,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/write_views_layout.tcl)
	{ echo "# $(VIEWS_NAME).lef   written by make views (flow/scripts/write_views_layout.tcl)"; \
	  cat $(VIEWS_STEM).lef.raw; } > $(VIEWS_STEM).lef
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_STEM).spef.raw $(VIEWS_STEM)_$$corner.spef; done
	rm $(VIEWS_STEM).lef.raw $(VIEWS_STEM).spef.raw

	$(MAKE) -C $(FLOW_ROOT) -j$(VIEWS_THREADS) views-sessions

	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/write_views_readback.py --name $(VIEWS_NAME) \
	  --out $(VIEWS_DIR) --logs $(VIEWS_LOGS) --corners $(VIEWS_CORNERS) --threads $(VIEWS_THREADS)
	$(MAKE) -C $(FLOW_ROOT) views-cases

# Timing models of both modes and SDCs with the port budgets as numbers,
# each corner in its own session
views-sessions: $(VIEWS_SESSIONS)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib): $(VIEWS_STEM)_%.lib:
	$(call views_logged,timing_func_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODEL=$(VIEWS_NAME)_$* \
	  VIEWS_SDC=$(VIEWS_MODEL_SDC) $(VIEWS_SESSION) flow/scripts/write_views_timing.tcl)
	python3 $(FLOW_ROOT)/flow/scripts/write_views_liberty.py $@.raw $(VIEWS_STEM).lef $@ \
	  --generator "$(VIEWS_NAME)_$*.lib   written by make views (flow/scripts/write_views_timing.tcl)"
	rm $@.raw

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_shift_$(corner).lib): $(VIEWS_STEM)_shift_%.lib:
	$(call views_logged,timing_shift_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODEL=$(VIEWS_NAME)_shift_$* \
	  VIEWS_SDC=$(VIEWS_SHIFT_MODEL_SDC) $(VIEWS_SESSION) flow/scripts/write_views_timing.tcl)
	python3 $(FLOW_ROOT)/flow/scripts/write_views_liberty.py $@.raw $(VIEWS_STEM).lef $@ \
	  --generator "$(VIEWS_NAME)_shift_$*.lib   written by make views (flow/scripts/write_views_timing.tcl)"
	rm $@.raw

# The mode's SDC as sign-off reads it, with the budgets resolved on the
# final database at the corner: mode, corner, project SDC
define views_sdc
$(call views_logged,sdc_$(1)_$(2),$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_SDC=$(3) \
  $(VIEWS_SESSION) flow/scripts/write_views_sdc.tcl)
cd $(FLOW_ROOT) && python3 flow/scripts/write_views_sdc.py $(3) $(VIEWS_LOGS)/budgets_$(1)_$(2).txt \
  $(VIEWS_STEM)_$(1)_$(2).sdc --corner $(2) \
  --generator "$(VIEWS_NAME)_$(1)_$(2).sdc   written by make views (flow/scripts/write_views_sdc.tcl, write_views_sdc.py)"
endef

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_func_$(corner).sdc): $(VIEWS_STEM)_func_%.sdc:
	$(call views_sdc,func,$*,$(VIEWS_FUNC_SDC))

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_shift_$(corner).sdc): $(VIEWS_STEM)_shift_%.sdc:
	$(call views_sdc,shift,$*,$(VIEWS_SHIFT_SDC))

# Each case must fail the SDC read-back on the written netlist: an SDC that
# sources the sign-off helper, one that calls its procedure without it, and
# one that names a port the block lacks
views-cases:
	test -s $(VIEWS_STEM)_final.v
	cd $(FLOW_ROOT) && for case in "sourced|/opt/signoff/sdc.tcl, which is not delivered" \
	    "helper_call|invalid command name \"mean_clock_arrival\"" "unknown_port|port 'request_valid' not found"; do \
	  FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/read_views_sdc.py tests/cases/views_sdc_$${case%%|*}.sdc \
	    --netlist $(VIEWS_STEM)_final.v --cell $(VIEWS_CELL) --corner SS \
	    --log $(VIEWS_LOGS)/case_$${case%%|*}.log --fails-with "$${case#*|}"; \
	done
