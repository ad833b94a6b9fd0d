# ============================================================================
# Makefile   Model checking of the flow protocol
# ============================================================================

BUILD   ?= ../build
OUT     := $(BUILD)/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

CFLAGS  := -O2 -mcx16

# The pipeline model runs a clock that is always enabled, so deadlock is
# checked there by its liveness property instead.
DEADLOCK_evs_messages := stuck
DEADLOCK_evs_pipeline := off

MODELS := evs_messages evs_pipeline

.PHONY: all model faults clean FORCE
.SECONDARY:
all: model

model: $(MODELS:%=$(OUT)/%.pass)
	@cat $^

# ----------------------------------------------------------------------------
# Verifier build and run
# ----------------------------------------------------------------------------

$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only if the verifier exits 0 within the limit and reports
# no error; a time-out exits 124 and fails.
$(OUT)/%.pass: $(OUT)/% FORCE
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	summary=$$(grep -E '^	[0-9]+ states, [0-9]+ rules fired' $(OUT)/$*.log | tail -n 1 | tr -d '\t'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	  echo "$*: FAIL (exit $$status after $$((end - start)) s, log $(OUT)/$*.log)"; \
	  grep -A 2 'error trace for' $(OUT)/$*.log | tail -n 1; \
	  exit 1; \
	fi; \
	echo "$*: pass, $$summary wall $$((end - start)) s" > $@

$(OUT):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Fault variants
# ----------------------------------------------------------------------------

# Each variant puts one fault back into a copy of a model and must be
# caught with the message given.
FAULTS := \
  evs_messages:RESERVED_ENTRIES:1:0:deadlock \
  evs_messages:OUTSTANDING_BIT:true:false:second.event.on.its.way \
  evs_messages:RELEASE_IF_TAKEN:true:false:one.core.per.atomic.flow \
  evs_messages:PARALLEL_BIT:true:false:release.of.a.flow.that.no.core.holds \
  evs_pipeline:FORWARD_OLDER:true:false:one.core.per.atomic.context \
  evs_pipeline:FORWARD_YOUNGER:true:false:one.core.per.atomic.context \
  evs_pipeline:ONE_RETRY:true:false:out-of-range.value.into.waiting

faults: | $(OUT)
	@for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rest=$${fault#*:}; \
	  name=$${rest%%:*}; rest=$${rest#*:}; \
	  good=$${rest%%:*}; rest=$${rest#*:}; \
	  bad=$${rest%%:*}; message=$${rest#*:}; \
	  variant=$(OUT)/fault_$${name}; \
	  sed "s/^\(  $${name} *: *\)$${good};/\1$${bad};/" $$model.m > $$variant.m; \
	  if cmp -s $$model.m $$variant.m; then echo "$$name: switch not found"; exit 1; fi; \
	  deadlock=stuck; [ $$model = evs_pipeline ] && deadlock=off; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection $$deadlock --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$variant > $$variant.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -A 2 'error trace for' $$variant.log | grep -q "$$message"; then \
	    echo "$$name=$$bad: not caught (exit $$status, log $$variant.log)"; exit 1; \
	  fi; \
	  echo "$$name=$$bad: caught, $$(grep -A 2 'error trace for' $$variant.log | tail -n 1 | tr -d '\t')"; \
	done

clean:
	rm -rf $(OUT)
