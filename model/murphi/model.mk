# ----------------------------------------------------------------------------
# model.mk    Build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_DIR   := model/murphi
MODEL_BUILD := build/murphi
MODELS      := protocol_messages engine_pipeline

RUMUR       := rumur
CC          := cc
CFLAGS      := -O2 -mcx16
THREADS     := 4
TIME_LIMIT  := 300
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off

.PHONY: model model-counterexamples model-wide model-clean \
        $(MODELS:%=model-%)
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.bin)

# ----------------------------------------------------------------------------
# Checked models
# ----------------------------------------------------------------------------

model: $(MODELS:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that fails, or is cut at TIME_LIMIT, leaves its log for the trace.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: running, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAILED, past $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$((end - start)) s wall"

# ----------------------------------------------------------------------------
# Counterexamples for the protocol as first written
# ----------------------------------------------------------------------------

# Each variant must fail with the named property, so the finding stays
# reproducible. One thread gives the shortest trace.
VARIANTS := response notice sync_reset held_reset reset_delay

response_SOURCE    := protocol_messages
response_EDIT      := s/HOLD_RESPONSE : true/HOLD_RESPONSE : false/
response_EXPECT    := held response changes while the ring side may sample it

notice_SOURCE      := protocol_messages
notice_EDIT        := s/RESET_NOTICE  : true/RESET_NOTICE  : false/
notice_EXPECT      := apply answered OK loaded a shadow other than the one written

sync_reset_SOURCE  := protocol_messages
sync_reset_EDIT    := s/RESET_SYNC    : false/RESET_SYNC    : true/
sync_reset_EXPECT  := ack_toggle flips with no transfer to answer

held_reset_SOURCE  := protocol_messages
held_reset_EDIT    := s/RESET_HELD    : false/RESET_HELD    : true/
held_reset_EXPECT  := held request changes while the main side may read it

reset_delay_SOURCE := engine_pipeline
reset_delay_EDIT   := s/RESET_DELAY : 3;/RESET_DELAY : 2;/
reset_delay_EXPECT := request still in flight when the logic resets

model-counterexamples: $(VARIANTS:%=model-cex-%)

model-cex-%: | $(MODEL_BUILD)
	sed -e '$($*_EDIT)' $(MODEL_DIR)/$($*_SOURCE).m > $(MODEL_BUILD)/cex_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(MODEL_BUILD)/cex_$*.c \
	  $(MODEL_BUILD)/cex_$*.m
	$(CC) $(CFLAGS) -o $(MODEL_BUILD)/cex_$*.bin $(MODEL_BUILD)/cex_$*.c -lpthread
	@log=$(MODEL_BUILD)/cex_$*.log; \
	if timeout $(TIME_LIMIT) $(MODEL_BUILD)/cex_$*.bin > $$log 2>&1; then \
	  echo "counterexample $*: NOT FOUND"; exit 1; \
	fi; \
	if ! grep -q "$($*_EXPECT)" $$log; then \
	  grep -A2 "error trace for" $$log; \
	  echo "counterexample $*: other failure"; exit 1; \
	fi; \
	echo "counterexample $*: found, trace in $$log"

# ----------------------------------------------------------------------------
# Wider bounds, safety only, about four minutes each
# ----------------------------------------------------------------------------

WIDE := four_accesses two_resets

four_accesses_EDIT := -e 's/NACC         : 3;/NACC         : 4;/'
two_resets_EDIT    := -e 's/MAIN_RESETS  : 1;/MAIN_RESETS  : 2;/' \
                      -e 's/RING_RESETS  : 1;/RING_RESETS  : 2;/'

model-wide: $(WIDE:%=model-wide-%)

model-wide-%: | $(MODEL_BUILD)
	sed $($*_EDIT) -e '/^liveness/d' $(MODEL_DIR)/protocol_messages.m \
	  > $(MODEL_BUILD)/wide_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) \
	  --output $(MODEL_BUILD)/wide_$*.c $(MODEL_BUILD)/wide_$*.m
	$(CC) $(CFLAGS) -o $(MODEL_BUILD)/wide_$*.bin $(MODEL_BUILD)/wide_$*.c -lpthread
	$(MODEL_BUILD)/wide_$*.bin > $(MODEL_BUILD)/wide_$*.log 2>&1
	@grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/wide_$*.log

model-clean:
	rm -f $(MODEL_BUILD)/*.c $(MODEL_BUILD)/*.bin $(MODEL_BUILD)/*.m \
	  $(MODEL_BUILD)/*.log
