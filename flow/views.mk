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
VIEWS_THREADS   ?= 2

# Slowest first, as the read-back expects
VIEWS_CORNERS   := SS TT FF
VIEWS_INPUTS     = $(addprefix $(abspath $(VIEWS_RESULTS))/,1_2_yosys.v 6_final.odb 6_final.gds 6_final.v) \
                   $(abspath $(VIEWS_CHAINS)) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_MODEL_SDC)
VIEWS_DIR        = $(abspath $(VIEWS_OUT))
VIEWS_STEM       = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_LOGS       = $(VIEWS_DIR)/logs
VIEWS_ENV        = cd $(FLOW_ROOT) && env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts \
                   VIEWS_NAME=$(VIEWS_NAME) VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_OUT=$(VIEWS_DIR)
VIEWS_OPENROAD   = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Tool run with its own log: log name, then the command
views_logged = $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views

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
	cd $(FLOW_ROOT) && cp $(VIEWS_FUNC_SDC) $(VIEWS_STEM)_func.sdc
	cd $(FLOW_ROOT) && cp $(VIEWS_SHIFT_SDC) $(VIEWS_STEM)_shift.sdc

	$(call views_logged,layout,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/write_views_layout.tcl)
	{ echo "# $(VIEWS_NAME).lef   written by make views (flow/scripts/write_views_layout.tcl)"; \
	  cat $(VIEWS_STEM).lef.raw; } > $(VIEWS_STEM).lef
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_STEM).spef.raw $(VIEWS_STEM)_$$corner.spef; done
	rm $(VIEWS_STEM).lef.raw $(VIEWS_STEM).spef.raw

	for corner in $(VIEWS_CORNERS); do \
	  $(call views_logged,timing_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	    $(VIEWS_OPENROAD) flow/scripts/write_views_timing.tcl); \
	  python3 $(FLOW_ROOT)/flow/scripts/write_views_liberty.py $(VIEWS_STEM)_$$corner.lib.raw $(VIEWS_STEM).lef \
	    $(VIEWS_STEM)_$$corner.lib \
	    --generator "$(VIEWS_NAME)_$$corner.lib   written by make views (flow/scripts/write_views_timing.tcl)"; \
	  rm $(VIEWS_STEM)_$$corner.lib.raw; \
	done

	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/write_views_readback.py --name $(VIEWS_NAME) \
	  --out $(VIEWS_DIR) --logs $(VIEWS_LOGS) --corners $(VIEWS_CORNERS) --threads $(VIEWS_THREADS)
