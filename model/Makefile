# =============================================================================
# Makefile
# Key queue Murphi model runs
# =============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR  := $(abspath $(MODEL_DIR)/../build/model)

# Tools and limits
RUMUR      := rumur
THREADS    := 2
TIME_LIMIT := 300
CC         := cc
CFLAGS     := -O2 -mcx16
LDLIBS     := -lpthread

MODELS     := key_queue_messages key_reader_pipeline key_reader_rtl key_reader_q512
FAULTS     := key_queue_messages_runt_key key_reader_pipeline_early_read \
              key_reader_rtl_early_read key_reader_rtl_held_output \
              key_reader_q512_early_load key_reader_q512_single_copy

# A fault listed here must stop the verifier on this message, and not on
# another error that the model may find first.
CAUGHT_key_reader_q512_early_load  := read flops loaded on the edge after their read
CAUGHT_key_reader_q512_single_copy := key started over three cycles

.PHONY: all faults rumur clean
.SECONDARY:

all: $(MODELS:%=$(BUILD_DIR)/%.pass) faults

faults: $(FAULTS:%=$(BUILD_DIR)/%.caught)

rumur:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

# Model sources
$(BUILD_DIR)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD_DIR)
	cp $< $@

# Each fault variant flips one constant. The grep stops a renamed constant
# from turning the variant back into the passing model.
$(BUILD_DIR)/key_queue_messages_runt_key.m: $(MODEL_DIR)/key_queue_messages.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *KEY_WRITER_FAULT *:\) false;/\1 true;/' $< > $@
	grep -q 'KEY_WRITER_FAULT *: true;' $@

$(BUILD_DIR)/key_reader_pipeline_early_read.m: $(MODEL_DIR)/key_reader_pipeline.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *EARLY_READ *:\) false;/\1 true;/' $< > $@
	grep -q 'EARLY_READ *: true;' $@

$(BUILD_DIR)/key_reader_rtl_early_read.m: $(MODEL_DIR)/key_reader_rtl.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *EARLY_READ *:\) false;/\1 true;/' $< > $@
	grep -q 'EARLY_READ *: true;' $@

$(BUILD_DIR)/key_reader_rtl_held_output.m: $(MODEL_DIR)/key_reader_rtl.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *IGNORE_HELD_OUTPUT *:\) false;/\1 true;/' $< > $@
	grep -q 'IGNORE_HELD_OUTPUT *: true;' $@

$(BUILD_DIR)/key_reader_q512_early_load.m: $(MODEL_DIR)/key_reader_q512.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *EARLY_LOAD *:\) false;/\1 true;/' $< > $@
	grep -q 'EARLY_LOAD *: true;' $@

$(BUILD_DIR)/key_reader_q512_single_copy.m: $(MODEL_DIR)/key_reader_q512.m
	@mkdir -p $(BUILD_DIR)
	sed 's/^\( *SINGLE_COPY *:\) false;/\1 true;/' $< > $@
	grep -q 'SINGLE_COPY *: true;' $@

# Verifier build
$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m | rumur
	$(RUMUR) --quiet --threads $(THREADS) --colour off --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Runs
# A run that times out or crashes fails like a run that finds an error.
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	  grep -h 'rules fired in' $(BUILD_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	    echo "$*: FAILED (exit $$status), see $(BUILD_DIR)/$*.log"; exit 1; \
	  fi
	@touch $@

# A fault variant passes only when the verifier stops on an error with a trace.
$(BUILD_DIR)/%.caught: $(BUILD_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace' $(BUILD_DIR)/$*.log; then \
	    echo "$*: fault NOT caught (exit $$status), see $(BUILD_DIR)/$*.log"; exit 1; \
	  fi; \
	  if [ -n "$(CAUGHT_$*)" ] && ! grep -h -m 1 -A 2 'error trace for the error' $(BUILD_DIR)/$*.log \
	       | grep -q "$(CAUGHT_$*)"; then \
	    echo "$*: stopped on another error, see $(BUILD_DIR)/$*.log"; exit 1; \
	  fi; \
	  grep -h -m 1 -A 2 'error trace for the error' $(BUILD_DIR)/$*.log | sed -n '3p' | sed 's/^[[:space:]]*/$*: caught: /'
	@touch $@

clean:
	rm -rf $(BUILD_DIR)
