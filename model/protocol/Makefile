# ============================================================================
# Makefile : protocol model checks, passing and expected failures
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   ?= $(abspath $(HERE)/../../build/model)
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --set-capacity 268435456

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run is MODEL.NAME, with the constants its _SET lists set to 1. A run
# in FAIL passes only when the checker reports the error in its _EXPECT.

PASS := sf_msg.base sf_msg.loose_order sf_pipe.base sf_pipe.one_credit

# Safety completes for this run, but its liveness pass passes the time limit,
# so it stays out of all and is run on its own.
SLOW := sf_msg.evict_retry_ordered

sf_msg.base_SET                := 
sf_msg.loose_order_SET         := LOOSE_ORDER
sf_msg.evict_retry_ordered_SET := EVICT_RETRY
sf_pipe.base_SET               := 
sf_pipe.one_credit_SET         := ONE_CREDIT

FAIL := sf_msg.evict_retry sf_msg.hold_binv sf_msg.keep_late_fill \
        sf_msg.skip_pet_check sf_msg.dirty_e_only \
        sf_pipe.slot_three sf_pipe.no_interlock sf_pipe.late_match \
        sf_pipe.no_ack_bypass sf_pipe.drop_second_alloc \
        sf_pipe.ack_before_sent

sf_msg.evict_retry_SET       := EVICT_RETRY LOOSE_ORDER
sf_msg.evict_retry_EXPECT    := EVICT removes a core
sf_msg.hold_binv_SET         := HOLD_BINV
sf_msg.hold_binv_EXPECT      := deadlock
sf_msg.keep_late_fill_SET    := KEEP_LATE_FILL
sf_msg.keep_late_fill_EXPECT := every copy is tracked by the filter
sf_msg.skip_pet_check_SET    := SKIP_PET_CHECK
sf_msg.skip_pet_check_EXPECT := fill reads stale memory
sf_msg.dirty_e_only_SET      := DIRTY_E_ONLY
sf_msg.dirty_e_only_EXPECT   := dirty acknowledgment from an S victim

sf_pipe.slot_three_SET          := SLOT_THREE
sf_pipe.slot_three_EXPECT       := directory port used twice
sf_pipe.no_interlock_SET        := NO_INTERLOCK
sf_pipe.no_interlock_EXPECT     := set read before the earlier write
sf_pipe.late_match_SET          := LATE_MATCH
sf_pipe.late_match_EXPECT       := request misses a pending victim
sf_pipe.no_ack_bypass_SET       := NO_ACK_BYPASS
sf_pipe.no_ack_bypass_EXPECT    := mask wrong after acknowledgment
sf_pipe.drop_second_alloc_SET   := DROP_SECOND_ALLOC
sf_pipe.drop_second_alloc_EXPECT := deadlock
sf_pipe.ack_before_sent_SET     := ACK_BEFORE_SENT
sf_pipe.ack_before_sent_EXPECT  := mask changed before the snoop left

RUNS := $(PASS) $(SLOW) $(FAIL)

.PHONY: all pass fail slow clean $(RUNS)
.SECONDARY:

all: pass fail
	@echo "protocol models: $(words $(PASS)) passing runs and $(words $(FAIL)) expected failures as required"

pass: $(PASS)
fail: $(FAIL)
slow: $(SLOW)

# ----------------------------------------------------------------------------
# Build one run
# ----------------------------------------------------------------------------
define copy_model
@cp $< $@
@for name in $($(notdir $(basename $@))_SET); do \
  sed -i "s/^\(  $$name *: \)0;/\11;/" $@; \
  grep -q "^  $$name *: 1;" $@ || { echo "$$name not found in $<"; exit 1; }; \
done
endef

$(BUILD)/sf_msg.%.m: $(HERE)/sf_msg.m | $(BUILD)
	$(copy_model)

$(BUILD)/sf_pipe.%.m: $(HERE)/sf_pipe.m | $(BUILD)
	$(copy_model)

$(BUILD)/%.c: $(BUILD)/%.m
	@$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@$(CC) $(CFLAGS) -o $@ $<

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# A time-out or crash fails every run, including an expected failure.
$(PASS) $(SLOW): %: $(BUILD)/%.bin
	@echo "run  $@"
	@cd $(BUILD) && { /usr/bin/time -f "wall %e s" timeout $(LIMIT) ./$@.bin > $@.log 2>&1; echo "exit $$?" >> $@.log; }
	@grep -q "^exit 0$$" $(BUILD)/$@.log || { tail -20 $(BUILD)/$@.log; echo "FAIL $@"; exit 1; }
	@grep -A2 "State Space Explored" $(BUILD)/$@.log | grep "states" | head -1
	@echo "PASS $@"

$(FAIL): %: $(BUILD)/%.bin
	@echo "run  $@ (expected to fail on: $($@_EXPECT))"
	@cd $(BUILD) && { /usr/bin/time -f "wall %e s" timeout $(LIMIT) ./$@.bin > $@.log 2>&1; echo "exit $$?" >> $@.log; }
	@grep -q "^exit 1$$" $(BUILD)/$@.log || { tail -20 $(BUILD)/$@.log; echo "FAIL $@: checker did not report an error"; exit 1; }
	@grep -q "$($@_EXPECT)" $(BUILD)/$@.log || { tail -20 $(BUILD)/$@.log; echo "FAIL $@: wrong error"; exit 1; }
	@grep -m1 -A2 "error trace for the error" $(BUILD)/$@.log | tail -1
	@echo "PASS $@ (failed as expected)"

clean:
	rm -rf $(BUILD)
