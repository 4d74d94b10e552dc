# Partial placement blockage over the band's routing hotspot
# The fifth pass's detailed route stalled in x 1,000 to 1,300 um, y 450 to
# 800 um, where the sign and magnitude unit meets the first coder lane, and
# the global router had no upper track left to give back there
# (runs/route_band.rst, sixth pass). The global placer fills the given share
# of the region with fixed filler and spreads the cells over the rest at its
# own target density, so fewer pins and nets crowd the region. The blockage
# steers global placement only: global_place_post.tcl removes it before the
# layout is written, since the detailed placer's checks count any blockage
# as hard.
create_blockage -region {1000 450 1300 800} -max_density 50
