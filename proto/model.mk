# ==============================================================================
# model.mk                 Murphi models checked with rumur
# ==============================================================================

MODEL_DIR        := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD      ?= $(abspath $(MODEL_DIR)/../build/model_check)
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS    ?= 2
MODEL_NAMES      := host_link dispatcher

# Deadlock detection is off because a finished host or an idle tile is a legal
# end state. Each model's liveness property checks progress instead.
RUMUR             ?= rumur
MODEL_CC          ?= cc
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS      := -O2 -mcx16

# ------------------------------------------------------------------------------
# Seeded faults: one edited line each, and the check that must catch it
# ------------------------------------------------------------------------------

MODEL_FAULTS := host_link_replay host_link_commit dispatcher_status dispatcher_overtake \
                dispatcher_drain dispatcher_pulse dispatcher_turn dispatcher_mask \
                dispatcher_hold dispatcher_cut dispatcher_count dispatcher_word \
                dispatcher_full dispatcher_fill dispatcher_read dispatcher_order \
                dispatcher_flag dispatcher_release

host_link_replay_model    := host_link
host_link_replay_edit     := s/^      replay(frame);$$/      perform(frame);/
host_link_replay_error    := write performed twice

host_link_commit_model    := host_link
host_link_commit_edit     := s/^  rx_write := rx_commit;$$/  rx_write := 0; rx_commit := 0;/
host_link_commit_error    := half frame that was never written|partial frame

dispatcher_status_model   := dispatcher
dispatcher_status_edit    := s/^        finished := finished | unit_finished\[engine\];$$/        finished := finished | unit_finished[engine] | unit_state[engine] = WRITE_REQUEST;/
dispatcher_status_error   := without all its results|before a result write

dispatcher_overtake_model := dispatcher
dispatcher_overtake_edit  := s/^          cover "later job kept waiting behind a held engine" true;$$/          place(waiting[1]);/
dispatcher_overtake_error := placed ahead of an older fetched job

dispatcher_drain_model    := dispatcher
dispatcher_drain_edit     := s/^    end_state   := DRAIN;$$/    end_state   := STATUS;/
dispatcher_drain_error    := freed with a column read outstanding|returned to a unit running another job|returned to an idle unit

# The end flag of a unit lasts one cycle instead of holding until the free.
dispatcher_pulse_model    := dispatcher
dispatcher_pulse_edit     := s/^      unit_finished\[engine\] := unit_finished\[engine\] | finishing\[engine\];$$/      unit_finished[engine] := finishing[engine];/
dispatcher_pulse_error    := job ending lost

# Pending slots are served by a turn instead of the lowest slot first. The
# model counts no cycles, so the turn takes its phase from the free choice of
# the poll round start.
dispatcher_turn_model     := dispatcher
dispatcher_turn_edit      := s/^          if !found & pending(slot) != NO_END then$$/          if !found \& pending(slot) != NO_END \& slot = (round ? 1 : 0) then/
dispatcher_turn_error     := served ahead of a pending job in a lower slot

# The writer bit masks only a slot whose results are written, so the
# aggregation engine's held flag makes the slot pending again.
dispatcher_mask_model     := dispatcher
dispatcher_mask_edit      := s/^  elsif !slot_writer\[slot\] then$$/  elsif !slot_writer[slot] | !results_written[slot] then/
dispatcher_mask_error     := job end served twice

# The status request of a slot in the writer is not held behind its bursts.
dispatcher_hold_model     := dispatcher
dispatcher_hold_edit      := s/^  return end_state = STATUS \& !writer_holds(end_slot);$$/  return end_state = STATUS;/
dispatcher_hold_error     := without all its results|status word performed before a result write|result write performed after the status word|writer entry is in use

# The hand-off frees the upstream engines but leaves them in the slot's list.
dispatcher_cut_model      := dispatcher
dispatcher_cut_edit       := /^procedure hand_off/,/^end;$$/s/^      slot_engines\[slot\]\[engine\] := false;$$/      slot_engines[slot][engine] := true;/
dispatcher_cut_error      := unit freed while another job holds it|idle unit freed

# The count is written from the engine of the newest waiting count instead of
# the engine the entry took the words from.
dispatcher_count_model    := dispatcher
dispatcher_count_edit     := s/^    slot_rows\[slot\]       := slot_job\[aggregator_slot\[entry\]\];$$/    slot_rows[slot]       := slot_job[aggregator_slot[count_order[counts_waiting - 1]]];/
dispatcher_count_error    := rows out of another job

# Words are taken from the highest engine offering one.
dispatcher_word_model     := dispatcher
dispatcher_word_edit      := s/^    if !found \& offers(entry) then$$/    if offers(entry) then/
dispatcher_word_error     := result word taken ahead of a lower engine

# An engine offers while its entry holds a full burst not yet sent.
dispatcher_full_model     := dispatcher
dispatcher_full_edit      := s/^  return result_valid\[entry\] \& !burst_full(entry);$$/  return result_valid[entry];/
dispatcher_full_error     := result word taken into a burst not yet sent

# Full bursts are sent lower engine first instead of in fill order.
dispatcher_fill_model     := dispatcher
dispatcher_fill_edit      := s/^  return burst_order\[0\];$$/  return (burst_order[0] < burst_order[bursts_waiting - 1] ? burst_order[0] : burst_order[bursts_waiting - 1]);/
dispatcher_fill_error     := result burst presented ahead of one that filled earlier

# No read goes ahead of the writer's next burst after a result burst.
dispatcher_read_model     := dispatcher
dispatcher_read_edit      := s/^      elsif writer_presenting() \& !(read_turn \& reading) then$$/      elsif writer_presenting() then/
dispatcher_read_error     := read waited behind two result bursts

# The newest waiting count is written first.
dispatcher_order_model    := dispatcher
dispatcher_order_edit     := s/^      write_count(count_order\[0\]);$$/      write_count(count_order[counts_waiting - 1]);/
dispatcher_order_error    := count written ahead of one whose last word came first

# One register holds the results-written flag of the latest count, so an
# earlier slot's flag is dropped before the end sequencer takes it.
dispatcher_flag_model     := dispatcher
dispatcher_flag_edit      := s/^    results_written\[slot\] := true;$$/    for other : job_slot_t do results_written[other] := other = slot; end;/
dispatcher_flag_error     := slot in the writer lost|job ending lost|liveness

# The status request is held only until its job's last word is taken, not
# until the last beat of its last burst.
dispatcher_release_model  := dispatcher
dispatcher_release_edit   := s/^           entry_busy(entry) \& entry_slot\[entry\] = slot end;$$/           entry_busy(entry) \& entry_slot[entry] = slot \& entry_words[entry] < job_results(slot_job[slot]) end;/
dispatcher_release_error  := without all its results|status word performed before a result write|result write performed after the status word|writer entry is in use

MODEL_PASS   := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
MODEL_CAUGHT := $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.caught)

.PHONY: model model-clean model-force
model: $(MODEL_PASS) $(MODEL_CAUGHT)
	@cat $(MODEL_PASS) $(MODEL_CAUGHT)

model-clean:
	rm -rf $(MODEL_BUILD)

.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_FAULTS:%=%.fault),$(addprefix $(MODEL_BUILD)/$(name),.m .c .verifier))

# ------------------------------------------------------------------------------
# Sources, rewritten only when their content changes
# ------------------------------------------------------------------------------

$(MODEL_BUILD)/tools: model-force
	@mkdir -p $(@D)
	@{ echo '$(MODEL_RUMUR_FLAGS) $(MODEL_CFLAGS) $(MODEL_TIME_LIMIT)'; \
	   echo '$(foreach fault,$(MODEL_FAULTS),$(fault) $($(fault)_error);)'; \
	   $(RUMUR) --version; $(MODEL_CC) --version | head -n 1; \
	   sha256sum < $(MODEL_DIR)/run_model.sh; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MODEL_BUILD)/%.fault.m: model-force
	@mkdir -p $(@D)
	@sed '$($*_edit)' $(MODEL_DIR)/$($*_model).m > $@.new
	@test "$$(diff $(MODEL_DIR)/$($*_model).m $@.new | grep -c '^>')" -eq 1 || \
	  { echo "$*: seeded fault did not change exactly one line"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m model-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ------------------------------------------------------------------------------
# Generate, compile, run
# ------------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/tools
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.fault.verifier
	@rm -f $@
	@$(MODEL_DIR)/run_model.sh fail $< $(MODEL_BUILD)/$*.fault.log $(MODEL_TIME_LIMIT) '$($*_error)' > $@.new \
	  && mv $@.new $@ || { cat $@.new; rm -f $@.new; exit 1; }

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@$(MODEL_DIR)/run_model.sh pass $< $(MODEL_BUILD)/$*.log $(MODEL_TIME_LIMIT) > $@.new \
	  && mv $@.new $@ || { cat $@.new; rm -f $@.new; exit 1; }
