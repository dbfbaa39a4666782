BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

RUMUR = rumur --threads $(THREADS) --deadlock-detection off --counterexample-trace full
CC = cc -O2 -mcx16

# run NAME SOURCE SED-SCRIPT: generate, compile and check one size or variant
define run
	@mkdir -p $(BUILD)
	@echo '$(1)'
	@sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@( time timeout $(LIMIT) $(BUILD)/$(1) ) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -A 3 'error trace for the error' $(BUILD)/$(1).log | sed -n 3p; \
	grep -A 2 'State Space Explored' $(BUILD)/$(1).log | tail -1; \
	grep elapsed $(BUILD)/$(1).log; \
	test $$status -eq 0 || { echo "$(1): failed (status $$status)"; exit 1; }
endef

# expect NAME SOURCE SED-SCRIPT MESSAGE: the variant must fail with MESSAGE
define expect
	@mkdir -p $(BUILD)
	@echo '$(1)'
	@sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@( time timeout $(LIMIT) $(BUILD)/$(1) ) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || { echo "$(1): time-out"; exit 1; }; \
	grep -A 3 'error trace for the error' $(BUILD)/$(1).log | grep -q '$(4)' || \
	  { echo "$(1): expected '$(4)' was not found"; exit 1; }; \
	echo "$(1): found '$(4)' as expected"
endef

FOUR_KEYS = s/^  KEYS: 3;/  KEYS: 4;/; s/^  STASH_DEPTH: 3;/  STASH_DEPTH: 2;/; s/^  ADDRS: 2;/  ADDRS: 1;/
LOOKUP = lookup returns the latest resolved binding

.PHONY: model model-broken model-findings

model:
	$(call run,messages,binding_messages.m,)
	$(call run,messages_four_keys,binding_messages.m,$(FOUR_KEYS))
	$(call run,pipeline,binding_pipeline.m,)

model-broken:
	$(call expect,broken_reserve,binding_messages.m,$(FOUR_KEYS); s/^  VICTIM_RESERVE: true;/  VICTIM_RESERVE: false;/,kick found no free stash entry)
	$(call expect,broken_retire,binding_pipeline.m,s/^  RETIRE_DELAY: 3;/  RETIRE_DELAY: 0;/,response is the latest resolved binding)

model-findings:
	$(call expect,finding_recheck,binding_messages.m,s/^  RECHECK_STASH: true;/  RECHECK_STASH: false;/,one stash entry per key)
	$(call expect,finding_update,binding_messages.m,s/^  UPDATE_WINS: true;/  UPDATE_WINS: false;/,retiring entry matches its table copy)
	$(call expect,finding_sweep,binding_messages.m,s/^  SWEEP_CLEARS_COPY: true;/  SWEEP_CLEARS_COPY: false;/,$(LOOKUP))
	$(call expect,finding_clear,binding_messages.m,s/^  REQUESTS: 4;/  REQUESTS: 5;/; s/^  CLEAR_WITH_WRITE: true;/  CLEAR_WITH_WRITE: false;/,$(LOOKUP))
	$(call expect,finding_addresses,binding_pipeline.m,s/^  REGISTER_ADDRESSES: true;/  REGISTER_ADDRESSES: false;/,response is the latest resolved binding)
	$(call expect,finding_tombstone,binding_pipeline.m,s/^  TOMBSTONE: true;/  TOMBSTONE: false;/,response is the latest resolved binding)
