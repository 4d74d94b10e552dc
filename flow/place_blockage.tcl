# Partial placement blockage over the band's routing hotspot
# The fifth pass's detailed route stalled in x 1,000 to 1,300 um, y 450 to
# 800 um, where the sign and magnitude unit meets the first coder lane, and
# the global router had no upper track left to give back there
# (runs/route_band.rst, sixth pass). The global placer takes a blockage of
# maximum density d as fixed filler over 1 - d of the region and keeps its
# own target density (about 0.63 after its timing-driven rounds) on the
# rest: at 80% the region's cells come to about 50% of its area instead of
# 61% (at 50% they came to 34%). The blockage steers global placement only:
# global_place_post.tcl removes it before the layout is written, since the
# detailed placer's checks count any blockage as hard.
# With the blockage from x 1,000 um, the placer moved the block buffer's and
# the sign and magnitude unit's cells west of it, and the detailed route of
# run reset_edge stalled there instead: the violations left after its
# iterations 10 to 35 lay in x 800 to 1,000 um, y 550 to 750 um, and the
# global router detoured a 4 um net there to 17 fF, so the region now starts
# at x 800 um.
create_blockage -region {800 450 1300 800} -max_density 80
