DESIGN := dfe_lane
SDC := constraints/dfe_lane.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dfe_lane.json'))['files']))")

# outline: (cell area with scan flops + allowance) / utilization, about twice as tall as wide
export CORE_UTILIZATION := 0.58
export AREA_ALLOWANCE := 300
export ASPECT_RATIO := 2.0
export CORE_MARGIN := 0.54 0.54 0.432 0.432

export TAP_DISTANCE := 25
export PLACE_DENSITY := 0.64
export SIGNAL_LAYERS := M2-M5
export SCAN_COLUMN_WIDTH := 12
export ROUTING_ADJUSTMENT := 0.25

# setup margin of the tile's repairs, in ps: 20 for sign-off's extraction and 25 for the reconvergent
# inputs that flat timing sees switching together once the top's clock insertion widens their windows
export SETUP_MARGIN := 45
