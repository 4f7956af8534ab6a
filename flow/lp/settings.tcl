# floorplan: release 1.1's outline, which the chip's floorplan holds, so the rows are less full than
# the utilization asks
set die_height 1712.34

# global route: at 0.35 on Metal3 one gcell edge at the south-west corner of LB4 stayed a track over
# after the route stage's repair, with free tracks on the layer
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
