# dfe_cluster16: the top dfe_cluster at 16 lanes, built in its own folder from its own design
# description, with the 13-lane top's scripts and settings; only what differs is set here
OUT := build/dfe_cluster16
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dfe_cluster16.json'))['files']))")

include flow/dfe_cluster/config.mk

# the settings above are read from the 13-lane top's file, which every stage reads too
SOURCES_synth += flow/dfe_cluster/config.mk designs/dfe_cluster16.json
SOURCES_floorplan += flow/dfe_cluster/config.mk
SOURCES_place += flow/dfe_cluster/config.mk
SOURCES_cts += flow/dfe_cluster/config.mk
SOURCES_route += flow/dfe_cluster/config.mk
SOURCES_eco += flow/dfe_cluster/config.mk
SOURCES_final += flow/dfe_cluster/config.mk
SOURCES_shift += flow/dfe_cluster/config.mk

# clock tree: the 16-lane row lengthens the trunk to 666 um and the first level's hops to 304 um, which at
# 100 um crossed into one more repeater each and added about 50 ps of insertion at FF to every tile. At
# 112 um the trunk keeps the 13-lane top's six segments and the first level its three.
export CLOCK_HOP := 112
