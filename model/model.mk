# Murphi models (make model, make model-broken)

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 1200
MODEL_THREADS ?= 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-broken model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || \
	  { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1

$(MODEL_BUILD)/bank_queues.m: model/bank_queues.m
	mkdir -p $(@D)
	cp $< $@

# broken variants, each must be caught
$(MODEL_BUILD)/no_forward.m: model/bank_queues.m
	mkdir -p $(@D)
	sed 's/^  FORWARD: 1;/  FORWARD: 0;/' $< > $@

$(MODEL_BUILD)/no_behind_check.m: model/bank_queues.m
	mkdir -p $(@D)
	sed 's/^  BEHIND_CHECK: 1;/  BEHIND_CHECK: 0;/' $< > $@

# the forced-write rule with "behind" judged by queue occupancy alone
$(MODEL_BUILD)/occupancy_behind.m: model/bank_queues.m
	mkdir -p $(@D)
	sed 's/^  BEHIND_LATE: 1;/  BEHIND_LATE: 0;/' $< > $@

$(MODEL_BUILD)/pipeline.m: model/pipeline.m
	mkdir -p $(@D)
	cp $< $@

# broken pipelines, each must be caught
$(MODEL_BUILD)/two_behind.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  BEHIND_LIMIT: 1;/  BEHIND_LIMIT: 2;/' $< > $@

$(MODEL_BUILD)/extra_stage.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  EXTRA_STAGE: 0;/  EXTRA_STAGE: 1;/' $< > $@

$(MODEL_BUILD)/out_of_order.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  IN_ORDER: 1;/  IN_ORDER: 0;/' $< > $@

$(MODEL_BUILD)/registered_ready.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  READY_REGISTERED: 0;/  READY_REGISTERED: 1;/' $< > $@

$(MODEL_BUILD)/one_candidate.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  CANDIDATES: 2;/  CANDIDATES: 1;/' $< > $@

# Limits below the plan's must be exceeded, which shows how close the model
# comes: the direct limit itself, and one edge short of the gather limit.
$(MODEL_BUILD)/direct_limit_7.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  DIRECT_LIMIT: 8;/  DIRECT_LIMIT: 7;/' $< > $@

$(MODEL_BUILD)/gather_limit_7.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  GATHER_LIMIT: 11;/  GATHER_LIMIT: 7;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error. A time-out
# exits 124 and fails like any error.
define model_pass
	@echo "model $(1)"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^$$' || true; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log
endef

# A broken variant passes only when the verifier stops with exit 1 and the
# expected property in its error trace.
define model_fail
	@echo "model $(1), expecting: $(2)"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -m 1 -E 'failed|deadlock' $(MODEL_BUILD)/$(1).log || true; \
	sed -n '/^State Space Explored:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^$$' || true; \
	test $$status -eq 1 && grep -q '$(2)' $(MODEL_BUILD)/$(1).log
endef

model: $(MODEL_BUILD)/bank_queues.verifier $(MODEL_BUILD)/pipeline.verifier
	$(call model_pass,bank_queues)
	$(call model_pass,pipeline)

model-broken: $(MODEL_BUILD)/no_forward.verifier \
              $(MODEL_BUILD)/no_behind_check.verifier \
              $(MODEL_BUILD)/occupancy_behind.verifier \
              $(MODEL_BUILD)/two_behind.verifier \
              $(MODEL_BUILD)/extra_stage.verifier \
              $(MODEL_BUILD)/out_of_order.verifier \
              $(MODEL_BUILD)/registered_ready.verifier \
              $(MODEL_BUILD)/one_candidate.verifier \
              $(MODEL_BUILD)/direct_limit_7.verifier \
              $(MODEL_BUILD)/gather_limit_7.verifier
	$(call model_fail,no_forward,read misses an earlier writeback)
	$(call model_fail,no_behind_check,bank at most one cycle behind)
	$(call model_fail,occupancy_behind,read delayed by more than one cycle)
	$(call model_fail,two_behind,direct latency within its limit)
	$(call model_fail,extra_stage,direct latency within its limit)
	$(call model_fail,out_of_order,operand sets leave once each in acceptance order)
	$(call model_fail,registered_ready,operand sets leave once each in acceptance order)
	$(call model_fail,one_candidate,every return reaches its slot)
	$(call model_fail,direct_limit_7,direct latency within its limit)
	$(call model_fail,gather_limit_7,gather latency within its limit)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

.DEFAULT_GOAL := $(model_saved_goal)
