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
                dispatcher_drain dispatcher_pulse dispatcher_turn

host_link_replay_model    := host_link
host_link_replay_edit     := s/^      replay(frame);$$/      perform(frame);/
host_link_replay_error    := write performed twice

host_link_commit_model    := host_link
host_link_commit_edit     := s/^  rx_write := rx_commit;$$/  rx_write := 0; rx_commit := 0;/
host_link_commit_error    := half frame that was never written|partial frame

dispatcher_status_model   := dispatcher
dispatcher_status_edit    := s/^        finished := finished | (final_unit(engine) & unit_finished\[engine\]);$$/        finished := finished | (final_unit(engine) \& (unit_finished[engine] | unit_state[engine] = WRITE_REQUEST));/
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
