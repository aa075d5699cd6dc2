# ============================================================================
# drop_trial.mk   trial placement of the priority matching drop
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DROP           := $(ROOT)/build/drop
DROP_SRC       := $(DROP)/src
DROP_PATCH     := $(ROOT)/eco/priority_matching.patch
DROP_THREADS   := 4

export TMPDIR  := /tmp

.PHONY: drop-trial drop-source drop-lint drop-place drop-bench
.NOTPARALLEL:

drop-trial: drop-source drop-lint drop-place

# The copy is laid anew from the committed tree, so the drop never meets
# uncommitted edits and the main tree is never written.
drop-source:
	rm -rf $(DROP_SRC)
	mkdir -p $(DROP_SRC)
	git -C $(ROOT) archive HEAD | tar -x -C $(DROP_SRC)
	patch -d $(DROP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(DROP_PATCH)
	! find $(DROP_SRC) -name '*.rej' | grep -q .

drop-lint:
	test -f $(DROP_SRC)/design.json
	$(MAKE) -C $(DROP_SRC) lint

drop-place:
	test -f $(DROP_SRC)/design.json
	$(MAKE) -C $(DROP_SRC) place FLOW_THREADS=$(DROP_THREADS)

# The bench never sets the priority enable, so it must pass unchanged
drop-bench:
	test -f $(DROP_SRC)/design.json
	cd $(DROP_SRC) && signoff run signoff/credit_scheduler.toml -j $(DROP_THREADS) \
	  --only design,bench --out build/so_bench
