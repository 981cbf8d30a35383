RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
OUT ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
MODEL_CFLAGS = -O2 -mcx16

MODELS = messages lane

# each fault is a sed edit of one model, which that model must catch with the
# message named on the edit's "# expect:" line
FAULTS_messages = lane_done_without_drain reset_request_taken_as_new table_done_before_write command_stored_on_access_wait
FAULTS_lane = no_fallback_bank lookup_without_forwarding

.PHONY: all check faults clean

all: check faults

check: $(MODELS:%=$(OUT)/%.pass)

faults: $(foreach m,$(MODELS),$(FAULTS_$(m):%=$(OUT)/$(m)-%.caught))

$(OUT)/%.pass: %.m
	@mkdir -p $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $(OUT)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	grep -A2 "State Space Explored" $(OUT)/$*.log | tail -1 | tee $@

# the edited copy must differ from the model, and its verifier must stop on an error
define fault_rule
$(OUT)/$(1)-%.caught: $(1).m faults/%.sed
	@mkdir -p $(OUT)
	sed -f faults/$$*.sed $(1).m > $(OUT)/$(1)-$$*.m
	! cmp -s $(OUT)/$(1)-$$*.m $(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(OUT)/$(1)-$$*.c $(OUT)/$(1)-$$*.m
	$(CC) $(MODEL_CFLAGS) -o $(OUT)/$(1)-$$* $(OUT)/$(1)-$$*.c -lpthread
	timeout $(LIMIT) $(OUT)/$(1)-$$* > $(OUT)/$(1)-$$*.log 2>&1; test $$$$? -eq 1
	grep -q "error trace for the error" $(OUT)/$(1)-$$*.log
	grep -qF "$$$$(sed -n 's/^# expect: //p' faults/$$*.sed)" $(OUT)/$(1)-$$*.log
	grep -A2 "error trace for the error" $(OUT)/$(1)-$$*.log | tail -1 | tee $$@
endef
$(foreach m,$(MODELS),$(eval $(call fault_rule,$(m))))

clean:
	rm -rf $(OUT)
