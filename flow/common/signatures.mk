# A stage is redone when the content of its sources changes, not their dates, since a checkout is
# laid anew while the build folder may stay. Each stage depends on a signature file that holds the
# checksums of its sources (SOURCES_name) and the values that it reads (VALUES_name); the file is
# rewritten, and its date moves, only when that content changes. Databases that make builds within
# one build folder keep their dates, and stay ordinary prerequisites.
.PHONY: FORCE
FORCE:

$(SIGNATURES)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(SOURCES_$*)) && echo "values: $(VALUES_$*)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: sources changed since the last build"; fi
