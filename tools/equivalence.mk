EQUIVALENCE_THREADS ?= 8

.PHONY: eq-lane eq-lane-bad

# placed tile against the rtl, with scan_en held low
eq-lane: place-lane
	THREADS=$(EQUIVALENCE_THREADS) sh tools/eqcheck_lane.sh

# the same check on a copy with one gate changed, which must be refuted
eq-lane-bad: place-lane
	THREADS=$(EQUIVALENCE_THREADS) sh tools/eqcheck_lane.sh --broken
