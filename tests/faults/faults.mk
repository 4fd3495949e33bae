# ==============================================================================
# faults.mk                Planted faults that the checks must catch
# ==============================================================================
#
# The pass is kept while the tree, the table and the tool versions hash the
# same, so a fresh checkout of unchanged content reruns nothing.

FAULTS_BUILD := build/faults
FAULTS_PLANT := python3 scripts/faults/plant.py

.PHONY: faults faults-draw faults-force

faults: $(FAULTS_BUILD)/faults.pass

faults-force:

$(FAULTS_BUILD)/inputs.stamp: faults-force
	@$(FAULTS_PLANT) stamp $@

$(FAULTS_BUILD)/faults.pass: $(FAULTS_BUILD)/inputs.stamp
	rm -f $@
	$(FAULTS_PLANT) run --timeout 600
	touch $@

# Appends rows, make faults-draw SEED=<n> FILES="<paths>" [COUNT=<n>]
faults-draw:
	@test -n "$(SEED)" -a -n "$(FILES)" || \
	    { echo "usage: make faults-draw SEED=<n> FILES=\"<paths>\" [COUNT=<n>]"; exit 1; }
	$(FAULTS_PLANT) draw --seed $(SEED) --count $(or $(COUNT),1) $(FILES)
