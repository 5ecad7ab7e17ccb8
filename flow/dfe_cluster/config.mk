DESIGN := dfe_cluster
SDC := constraints/dfe_cluster.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dfe_cluster.json'))['files']))")

# tiles are hardened apart and enter as their abstract views
export BLACKBOXES := dfe_lane
export MACROS := fakeram7_256x32
ABSTRACT ?= build/abstract_lane
export LANE_VIEWS := $(ABSTRACT)

# outline around the tile row
export WEST_WIDTH := 40
export STRIP_HEIGHT := 50
export CHANNEL := 10
export NORTH_BAND := 4.32
export EAST_MARGIN := 2.16
export CORE_MARGIN := 0.54
export MACRO_HALO_X := 1.08
export MACRO_HALO_Y := 0.54

export TAP_DISTANCE := 25
export PLACE_DENSITY := 0.60
export SIGNAL_LAYERS := M2-M7
export SCAN_COLUMN_WIDTH := 12
export ROUTING_ADJUSTMENT := 0.25

# clock tree: trunk and tree by hand on the upper layers, the tree builder below each lane root
export CLOCK_LAYERS := M6-M7
# repeaters on the trunk and the tree's hops at most this far apart, in um
export CLOCK_HOP := 100
export CLOCK_SKEW := 25
export CLOCK_SLEW := 50
export CLOCK_STRIP_LAG := 0
export CLOCK_GATE_LEVELS := 0
export HOLD_MARGIN := 20

# sources of the layout steps that the common rules do not list: the tile's views and the top's scripts
SOURCES_floorplan := $(LANE_VIEWS)/dfe_lane.lef $(LANE_VIEWS)/dfe_lane_ss.lib flow/dfe_cluster/setup.tcl \
	flow/dfe_cluster/macros.tcl
SOURCES_place := $(LANE_VIEWS)/dfe_lane_ss.lib flow/dfe_cluster/setup.tcl flow/dfe_cluster/scan_stitch.tcl \
	flow/dfe_cluster/areas.tcl
SOURCES_cts := $(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_VIEWS)/dfe_lane_ff.lib flow/dfe_cluster/views.tcl \
	flow/dfe_cluster/clock_lanes.tcl
SOURCES_route := $(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_VIEWS)/dfe_lane_ff.lib flow/dfe_cluster/views.tcl \
	flow/dfe_cluster/clock_lanes.tcl
SOURCES_eco := $(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_VIEWS)/dfe_lane_ff.lib flow/dfe_cluster/views.tcl
SOURCES_final := $(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_VIEWS)/dfe_lane_ff.lib flow/dfe_cluster/views.tcl \
	flow/dfe_cluster/clock_lanes.tcl
