F1: floorplan check on the first placed tile
=============================================

The project's floorplan and scan check (``make fpcheck``) was first run on the placed tile
and failed one item of 21::

    FAIL  pin ffe_valid   south edge, M3, x 32.985 (south, M5, between samples 31 and 32)

The pin script alternated M3 and M5 along the south edge and landed ``ffe_valid`` on M3,
while the specification places it on M5 beside ``clk``. The script now keeps both on M5.
The rerun passed every item: die 66.096 x 131.220 um on the 0.144 x 0.27 um grid, aspect
1.985, 58.0% utilization at the floorplan, 4,071 scan flops in one inverting chain, and
all 21 clock-gate test enables on ``scan_en``.

The same check on the first placed top passed all items but the keep-out item, with 159
logic cells in the channels between tiles. The channels are now hard blockages.
