# ============================================================================
# model.mk : Murphi models of the ordering protocol
# ============================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 2

RUMUR_FLAGS   := --deadlock-detection off --threads $(MODEL_THREADS)
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

# A row read clears a count of seven only when seven acknowledgements of one
# epoch meet in that read, which two ports never bring. That cover is taken
# out of the runs with the 3-bit count and kept in the 2-bit copy.
$(MODEL_BUILD)/tracker_pipeline.m: $(MODEL_SOURCE)/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e '/cover "zero flag from row read"/d' $< > $@
	! grep -q 'cover "zero flag from row read"' $@

# Two destinations with a 2-bit count and at most 3 writes
$(MODEL_BUILD)/tracker_counts.m: $(MODEL_SOURCE)/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  DESTS        : 1;/  DESTS        : 2;/' \
	    -e 's/^  COUNT_MAX    : 7;/  COUNT_MAX    : 3;/' \
	    -e 's/^  WRITES_MAX   : 7;/  WRITES_MAX   : 3;/' $< > $@
	grep -q '^  DESTS        : 2;' $@
	grep -q '^  COUNT_MAX    : 3;' $@
	grep -q '^  WRITES_MAX   : 3;' $@

# Progress runs at 3 epochs. The two covers below need a fourth epoch, so
# they are taken out of this copy.
$(MODEL_BUILD)/tracker_progress.m: $(MODEL_SOURCE)/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EPOCHS       : 4;/  EPOCHS       : 3;/' \
	    -e 's/^  CHECK_PROGRESS : false;/  CHECK_PROGRESS : true;/' \
	    -e '/cover "row register write waits"/d' \
	    -e '/cover "read takes written row"/d' \
	    -e '/cover "zero flag from row read"/d' $< > $@
	grep -q '^  CHECK_PROGRESS : true;' $@

$(MODEL_BUILD)/tracker_pipeline.c $(MODEL_BUILD)/tracker_counts.c $(MODEL_BUILD)/tracker_progress.c: $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

# Resets on either die run at 3 epochs and without completions. The order of
# completions then rests on the counts, which the runs still check against
# stale acknowledgements. Two resets are checked with the progress
# properties. Three are checked without them, because their liveness pass
# alone takes over ten minutes, and without dropped writes from the sibling,
# which take the run past five minutes. Drops are run with one reset and
# with two.
$(MODEL_BUILD)/messages_resets.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EPOCHS            : 4;/  EPOCHS            : 3;/' \
	    -e 's/^  RESETS            : 1;/  RESETS            : 2;/' \
	    -e 's/^  COMPLETIONS_ARRIVE : true;/  COMPLETIONS_ARRIVE : false;/' $< > $@
	grep -q '^  RESETS            : 2;' $@

$(MODEL_BUILD)/messages_resets3.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EPOCHS            : 4;/  EPOCHS            : 3;/' \
	    -e 's/^  RESETS            : 1;/  RESETS            : 3;/' \
	    -e 's/^  COMPLETIONS_ARRIVE : true;/  COMPLETIONS_ARRIVE : false;/' \
	    -e 's/^  DROP_SIBLING_WRITES : true;/  DROP_SIBLING_WRITES : false;/' \
	    -e '/^liveness/,$$d' $< > $@
	grep -q '^  RESETS            : 3;' $@
	grep -q '^  DROP_SIBLING_WRITES : false;' $@
	! grep -q '^liveness' $@

$(MODEL_BUILD)/messages_resets.c $(MODEL_BUILD)/messages_resets3.c: $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

# Two completions collide without resets
$(MODEL_BUILD)/messages_completions.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  COMPLETIONS       : 1;/  COMPLETIONS       : 2;/' \
	    -e 's/^  RESETS            : 1;/  RESETS            : 0;/' $< > $@
	grep -q '^  COMPLETIONS       : 2;' $@

$(MODEL_BUILD)/messages_completions.c: $(MODEL_BUILD)/messages_completions.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

MODEL_RUNS := messages messages_completions messages_resets messages_resets3 \
              tracker_pipeline tracker_counts tracker_progress

$(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS)): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  echo "model: $$run"; \
	  if $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    grep -A2 '^State Space Explored' $(MODEL_BUILD)/$$run.log | tail -1; \
	  else \
	    tail -40 $(MODEL_BUILD)/$$run.log; \
	    echo "model: $$run FAILED (log in $(MODEL_BUILD)/$$run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
