Clock tree on the band floorplan
================================

The band floorplan moved the ``clk_smp`` root cells to the band's northeast
corner, where the clock enters. The farthest sinks, the west taps and the
bank registers near N1, are then about 2.6 to 2.9 mm of wire from the root
mux, as far as on the spine. We built the tree of ``flow/cts.tcl`` (four
roots at the mux, a repeater halfway to each tap, taps of about 200 sinks,
leaves of 28, gated branches on roots of their own) on the placement of
run place_band and measured it with the project's clock-target script
(``scripts/clock_targets.sh``), parasitics estimated from placement.

.. list-table:: clk_smp after the tree, func, ss (ns)
   :header-rows: 1

   * - Tree
     - Change
     - Earliest
     - Latest
     - Skew
     - Latest sink
   * - A
     - port buffers on all three clock ports at the band's corner
     - 3.364
     - 3.818
     - 0.454
     - ``u_bank_array.bank1.data[20]``
   * - B
     - port buffer on ``scan_clk`` only, taps of 160, leaves of 20 (south
       row 0.94 um higher)
     - 2.938
     - 3.563
     - 0.626
     - block-buffer quarter 0
   * - C
     - as B, gate roots shared up to 400 flops, gate buffers for 140
     - 3.174
     - 3.680
     - 0.506
     - ``u_coder.u_sign_magnitude.signs[1]``
   * - D
     - as A with the port buffer on ``scan_clk`` only and gate roots
       shared up to 400 flops
     - 3.361
     - 3.816
     - 0.455
     - ``u_bank_array.bank1.data[20]``

Tree D went on to routing (run route_band). At tt it spans 1.934 to 2.285
ns and at ff 1.335 to 1.616 ns. In shift mode at ss, where ``scan_clk``
passes its port buffer and the mux, it spans 3.689 to 4.144 ns. ``clk_lnk``
lands at 1.586 to 1.704 ns at ss.

The latest path of tree A shows where the time goes::

   clk_smp (in)                           0.212   port wire down the back clearance, 0.090 pF
   clock_port_clk_smp/X    clkbuf_8       0.306
   u_clock_mux_smp.u_mux/X mux2_8         0.406
   clock_smp_root_1_buffer/X clkbuf_16    0.563   0.266 pF, three repeaters
   clock_smp_repeater_1_1_buffer/X clkbuf_16 0.698   0.273 pF
   clock_smp_tap_1_1_0_buffer/X clkbuf_16 0.793   0.355 pF, 9 leaf buffers
   clock_smp_tap_1_1_0_4_buffer/X clkbuf_16 0.728   0.276 pF, 28 sinks
   u_bank_array.bank1.data[20]/CLK        0.112   sink wire
                                          3.818

Every ``clkbuf_16`` stage takes 0.56 to 0.79 ns at ss, because each drives
0.27 to 0.36 pF, most of it wire. The tap of this path also feeds the
``clk0`` leaf buffers of two banks (N2 and S1), whose wires add about
0.1 pF. The clock port buffers of A cost about 0.2 ns, since the mux alone
serves as the port buffer of a functional clock, so only ``scan_clk``,
which drives both muxes, kept one. Smaller taps and leaves (B) lowered the
latest tap but put more repeaters on each root, and the four block-buffer
gates, sharing one root 1.3 mm from the mux, became the latest. Roots of
their own and smaller gate buffers (C) made the sign-magnitude gate, which
then drove eight buffers, the latest. D keeps the tree of A with the gate
roots of C.

A fifth tree, not taken into the flow, hung the eight ``clk0`` leaf
buffers on two roots of their own at the mux. The taps then balanced at
3.477 ns (against 3.510 for D in the tree script's own estimate), so the
SRAM wires are not what sets the insertion delay. The five stages below the
mux are.

The SRAM read path showed one more fault of tree D. Its post-tree balance
padded every ``clk0`` leaf buffer up to the latest tap, so the far banks'
``clk0`` came after the block buffer's clock, against the rule of design
review F4. At NW the falling-edge launch was 0.46 ns behind the capture
branch, and the read path into the block buffer had +0.011 ns on estimated
wires (3.613 ns of ``clk0`` latency against 3.15 ns at the block buffer).
The tree that went to routing (commit c6907b6) leaves the SRAM buffers
early. On the same placement the worst read slack of N2, N3, S2, S3 and SE
rose by 0.45 to 0.5 ns each, while NW stayed at +0.025 ns, so its long read
wire (nine repeaters from the pin) and not its clock limits it. The hold
margin at the SRAM inputs is +0.57 ns at least (est.), against +0.22 ns
for tree D on the first placement.

.. list-table:: Worst read slack by bank, func, ss, estimated wires (ns)
   :header-rows: 1

   * - Tree
     - NW
     - N1
     - N2
     - N3
     - S1
     - S2
     - S3
     - SE
   * - SRAM buffers balanced
     - +0.011
     - +0.939
     - +0.163
     - +0.068
     - +0.702
     - +0.362
     - +0.277
     - +0.014
   * - SRAM buffers early
     - +0.025
     - +1.199
     - +0.655
     - +0.564
     - +0.721
     - +0.851
     - +0.772
     - +0.459
 That tree spans 3.257 to 3.832 ns at ss with a skew of 0.575 ns.

What is left: insertion at ss misses the 3.5 ns limit by about 0.33 ns
after the tree, and routing will add to that. A trunk routed with twice
the width and spacing on met3 and met4, which the band now has room for,
and fewer loads per stage near the root are the next steps. The trunk rule
was tried in run route_band and taken out again, because the global router
dropped it net by net (see that record).

Tree on the placement with the pin escapes
------------------------------------------

The floorplan of commit 2bd793f moved the two turned banks down by 0.03 and
0.27 um, and placement and the tree were built again (tree D). The tree
script's own estimate put the latest tap at 3.514 ns and padded the other
eleven with one or two delay stages. The stages of a path to the west end
(``u_write_stage.odd_beat[121]``, capture clock, func, ss, placement
parasitics, read with OpenSTA from ``4_cts.odb``)::

   clk_smp (in)                             0.224   port wire, 0.095 pF
   u_clock_mux_smp.u_mux/X   mux2_8         0.650   15 loads, 0.139 pF
   clock_smp_root_0_buffer/X clkbuf_16      0.664   3 repeaters, 0.287 pF
   clock_smp_repeater_0_2_buffer/X          0.684   0.239 pF
   clock_smp_delay_2_buffer/X, delay_52     0.599   balance stages
   clock_smp_tap_0_2_0_buffer/X             0.345   8 leaves, 0.118 pF
   clock_smp_tap_0_2_0_0_buffer/X           0.397   27 sinks, 0.100 pF
                                            3.565

Half of the insertion delay is spent before the first repeater: the port
wire, the mux with its fifteen root loads, and the root buffer's star of
wires to three repeaters halfway to the west taps. The repeater and the
root each drive about 1.1 mm of wire. Shorter repeater spans do not help
here: a ``clkbuf_16`` stage at 0.13 pF took 0.33 ns, so the delay per mm
of trunk stays near 0.6 ns at ss whatever the span. What would shorten it
is a lighter mux (one buffer for the gate roots) and a root buffer for each
repeater, about 0.1 ns each by the stage delays above; the 3.5 ns limit
needs about 0.35 ns more after routing, so neither was taken into the flow.
