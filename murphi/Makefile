# ==========================================================================
# Makefile   Build and run the Murphi models
# ==========================================================================

BUILD    ?= ../build/murphi
THREADS  ?= 4
LIMIT    ?= 300

RUMUR    := rumur --threads $(THREADS) --pack-state off --deadlock-detection stuttering
CC       := cc
CFLAGS   := -O2 -mcx16 -pthread

MODELS   := messages window

.PHONY: all $(MODELS) faults clean
.SECONDARY:

all: $(MODELS)

# ==========================================================================
# Models
# ==========================================================================

$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 \
	  || { tail -60 $(BUILD)/$@.log; echo "model $@ failed"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log \
	  || { echo "model $@ gave no result"; exit 1; }
	@grep -E "cover|states," $(BUILD)/$@.log

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

$(BUILD):
	mkdir -p $@

# ==========================================================================
# Deliberate faults
# ==========================================================================

# Each fault is an edit of one model that must make it fail with one of the
# given messages. The models themselves are never changed.
FAULTS := no_clear active_only retiring_match no_drop no_stale

fault_no_clear_model        := messages
fault_no_clear_edit         := s/window\[f\]\.waits\[e\] := false;/window[f].waits[e] := window[f].waits[e];/
fault_no_clear_expect       := deadlock

fault_active_only_model     := messages
fault_active_only_edit      := s/window\[e\]\.waits\[f\] := window\[f\]\.valid$$/window[e].waits[f] := window[f].valid \& forall g: entry_t do !window[f].waits[g] end/
fault_active_only_expect    := two active pages never share a page number|page committed before a page that it depends on

fault_retiring_match_model  := window
fault_retiring_match_edit   := /& !(retire_reg\.valid & retire_reg\.entry = f)/d
fault_retiring_match_expect := deadlock

fault_no_drop_model         := window
fault_no_drop_edit          := s/read_enable := read_reg\.valid & .*;/read_enable := read_reg.valid;/
fault_no_drop_expect        := read of undefined value in row_reg.bits

fault_no_stale_model        := window
fault_no_stale_edit         := s/if track\[e\]\.stale then/if false then/
fault_no_stale_expect       := read of undefined value in score

faults: $(FAULTS:%=fault-%)

fault-%: | $(BUILD)
	@echo "fault $*"
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@sed -e '$(fault_$*_edit)' $(fault_$*_model).m > $(BUILD)/fault_$*.m
	@! cmp -s $(BUILD)/fault_$*.m $(fault_$*_model).m \
	  || { echo "fault $* did not apply"; exit 1; }
	@$(RUMUR) --quiet --output $(BUILD)/fault_$*.c $(BUILD)/fault_$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/fault_$* $(BUILD)/fault_$*.c
	@! timeout $(LIMIT) $(BUILD)/fault_$* > $(BUILD)/fault_$*.log 2>&1 \
	  || { echo "fault $* passed its model"; exit 1; }
	@grep -q -E "$(fault_$*_expect)" $(BUILD)/fault_$*.log \
	  || { tail -40 $(BUILD)/fault_$*.log; echo "fault $* failed for another reason"; exit 1; }
	@grep -E "states," $(BUILD)/fault_$*.log

clean:
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).log)
	rm -f $(BUILD)/fault_*
