# Murphi models of the memory port and the bank pipeline (make model)

MODEL_SOURCE := murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := memory_port bank_pipeline
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Each model is sized to finish in under five minutes. The limit here is
# twice that, so that a loaded machine does not fail a good run.
MODEL_TIME_LIMIT ?= 600

MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model model-counterexamples $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_CHECKERS): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is written beside the checker, not as a target, so that a failed
# run keeps its counterexample.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, log in $(MODEL_BUILD)/$*.log"
	@if timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	    && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E 'cover|states,' $(MODEL_BUILD)/$*.log; \
	else \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED (error, uncovered case or over $(MODEL_TIME_LIMIT) s)"; \
	  exit 1; \
	fi

# Each rule under test, switched off, must give its counterexample again.
# The traces are printed without symmetry reduction, so that they read as
# written in the Protocol Models document.
MODEL_VARIANTS := \
  memory_port:FABRIC_RESET:read-id-reused-while-outstanding \
  memory_port:FLUSH_WAITS_OWN_WRITEBACK:flush-acknowledged-before-memory-holds-the-line \
  bank_pipeline:SWEEP_WAITS_FOR_MISS:a-swept-way-is-empty \
  bank_pipeline:FLUSH_MISS_WAITS_FOR_WRITEBACK:flush-acknowledged-before-memory-holds-the-line \
  bank_pipeline:VICTIM_FROM_LOOKUP:miss-without-a-victim-way

model-counterexamples: $(addprefix $(MODEL_SOURCE)/,$(addsuffix .m,$(MODEL_NAMES)))
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; \
	  rule=$${rest%%:*}; message=$$(echo $${rest#*:} | tr - ' '); \
	  base=$(MODEL_BUILD)/$$name-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  if ! grep -q "^  $$rule: false;" $$base.m \
	     || ! rumur --threads $(MODEL_THREADS) --symmetry-reduction off \
	          --output $$base.c $$base.m \
	     || ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; then \
	    echo "$$name without $$rule: could not be built"; status=1; continue; \
	  fi; \
	  timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1; \
	  if grep -q "$$message" $$base.log; then \
	    echo "$$name without $$rule: $$message (trace in $$base.log)"; \
	  else \
	    echo "$$name without $$rule: FAILED, expected \"$$message\""; status=1; \
	  fi; \
	done; \
	exit $$status
