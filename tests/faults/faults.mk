# ==============================================================================
# faults.mk                Planted faults that the checks must catch
# ==============================================================================
#
# The pass is kept while the tree, the table and the tool versions hash the
# same, so a fresh checkout of unchanged content reruns nothing.

FAULTS_BUILD := build/faults
FAULTS_PLANT := python3 scripts/faults/plant.py

.PHONY: faults faults-draw faults-force faults-proofs faults-script

faults: faults-script $(FAULTS_BUILD)/faults.pass

# plant.py on scratch trees of its own, a few seconds
faults-script:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/faults

faults-force:

$(FAULTS_BUILD)/inputs.stamp: faults-force
	@$(FAULTS_PLANT) stamp $@

# The dispatcher rows each run the top-level CI set (3 to 5 minutes), and the
# stage ends CI, so four checks run side by side where the machine has the cores.
FAULTS_JOBS := $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 4; else echo 2; fi)

$(FAULTS_BUILD)/faults.pass: $(FAULTS_BUILD)/inputs.stamp | faults-script
	rm -f $@
	$(FAULTS_PLANT) run --timeout 600 --jobs $(FAULTS_JOBS)
	touch $@

# Appends rows, make faults-draw SEED=<n> FILES="<paths>" [COUNT=<n>]
faults-draw:
	@test -n "$(SEED)" -a -n "$(FILES)" || \
	    { echo "usage: make faults-draw SEED=<n> FILES=\"<paths>\" [COUNT=<n>]"; exit 1; }
	$(FAULTS_PLANT) draw --seed $(SEED) --count $(or $(COUNT),1) $(FILES)

# ------------------------------------------------------------------------------
# Miter proofs of equivalent rows, outside CI
# ------------------------------------------------------------------------------

# A signal named by --when is compared only while its condition holds in the
# original copy, and every other output, register and memory write is compared
# in every cycle.
FAULTS_PROOF_F1  := --when stage_last stage_valid --when out_last output_full

FAULTS_PROOF_F6  := --assume '!config_data[3] && !config_data[11]' \
                    --invariant '!operator1[3] && !operator2[3]'

FAULTS_PROOF_F7  :=

# write_beat addresses the writer's burst buffer, so the miter leaves it out of
# the comparison. The tile memory arbiter takes mwdata only in write beats, so
# the buffer's data and mwdata are compared only then.
FAULTS_WRITER_BEATS := --when u_writer_buffer.read_data 'write_sending && request_owner == OWNER_WRITER' \
                       --when mwdata write_sending

FAULTS_PROOF_F11 := \
    --when 'bound_stage[1:0]' 'bound_length[0] && !bad_argument && ((start_state == S_CHECK \
        && (check_stage > 0 || (check_stage == 0 && step >= 2))) || (start_state == S_FINAL \
        && last_stage >= 0))' \
    --when 'bound_stage[3:2]' 'bound_length[1] && !bad_argument && ((start_state == S_CHECK \
        && (check_stage > 1 || (check_stage == 1 && step >= 2))) || (start_state == S_FINAL \
        && last_stage >= 1))' \
    --when 'bound_stage[5:4]' 'bound_length[2] && !bad_argument && ((start_state == S_CHECK \
        && (check_stage > 2 || (check_stage == 2 && step >= 2))) || (start_state == S_FINAL \
        && last_stage >= 2))' \
    --when 'bound_stage[7:6]' 'bound_length[3] && !bad_argument && ((start_state == S_CHECK \
        && check_stage == 3 && step >= 2) || (start_state == S_FINAL && last_stage == 3))' \
    --when u_store_a.read_data '!(start_state == S_IDLE || (start_state == S_DESCRIPTOR \
        && step == 0) || (start_state == S_FINAL && step == 1 && (bad_argument \
        || !bound_length[last_stage])))' \
    --when area_size '!(bad_argument && (start_state <= S_HEADER || start_state == S_FINAL \
        || start_state == S_FAIL || (start_state == S_COUNT && step <= 1)))' \
    --when address_range '!(bad_argument && (start_state <= S_HEADER || start_state == S_FINAL \
        || start_state == S_FAIL || (start_state == S_COUNT && step == 0)))' \
    $(FAULTS_WRITER_BEATS)

# A start comes only after word 0 has been written since reset
FAULTS_PROOF_F17 := --history control_written 'config_write && config_index == 0' \
                    --when extremes control_written --assume '!start || control_written' \
                    --invariant 'control_written || (state == STATE_IDLE && word_index == 0)'

# Only the add stage sets add_forward, and it loads written_max in the same edge
FAULTS_PROOF_F26 := --when written_max add_forward

FAULTS_PROOF_F29 :=

FAULTS_PROOF_F30 :=

# Entry 0 of the send order is written by the first full burst after reset,
# before any writer request
FAULTS_PROOF_F33 := --history send_written 'take_fills && send_tail == 0' \
                    --when 'send_order[1:0]' send_written \
                    --when u_writer_areas.read_data send_written \
                    --invariant 'send_written || (send_count == 0 && send_head == 0 \
                        && send_tail == 0 && request_owner != OWNER_WRITER)' \
                    $(FAULTS_WRITER_BEATS)

FAULTS_PROOF_F34 := $(FAULTS_WRITER_BEATS)

faults-proofs:
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F1 --miter $(FAULTS_PROOF_F1)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F6 --miter $(FAULTS_PROOF_F6)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F7 --miter $(FAULTS_PROOF_F7)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F11 --miter $(FAULTS_PROOF_F11)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F17 --miter $(FAULTS_PROOF_F17)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F26 --miter $(FAULTS_PROOF_F26)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F29 --miter $(FAULTS_PROOF_F29)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F30 --miter $(FAULTS_PROOF_F30)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F33 --miter $(FAULTS_PROOF_F33)
	$(FAULTS_PLANT) --work $(FAULTS_BUILD) equivalence F34 --miter $(FAULTS_PROOF_F34)
