top-11: own bank trunk, hub balanced to the banks, chains by clock gate
======================================================================

The top now runs from synthesis with the routed bank's views
(TOP_BANK_VIEWS=routed). The routed bank is one site wider than the placed
one (125.874 um against 125.82 um), so the die grew to 302.832 x 376.110 um
and every stage was redone. Placement gave +60.5 ps of setup (a bank's scan
output to its pin) and +86.7 ps for the function, with ideal clocks.

The clock tree is built in three parts:

- The builder makes the hub's tree (6,162 flops under 103 clock gates and
  the ungated flops) and pclk's, with the eight bank pins taken off the net.
  The wire buffers that it puts between the pin and its root are removed.
- Our own trunk runs from a root under the clk_core pin down the spine's
  centre line to a centre buffer, and branches as an H to a north and a
  south buffer and a row buffer beside each pair of bank pins. All trunk
  buffers are BUFx12f. The hub's roots hang on a tap of the centre buffer.
- The hub's flops fall into 128 groups (one for each clock gate, one for
  each leaf buffer of the ungated flops). Each group gets a chain of BUFx2
  delay buffers at its entry so that its mean late arrival at aged SS meets
  the bank pins' mean plus the bank's own mean insertion of 305 ps, taken
  from the routed bank's tree report. The bank's views give clock tree paths
  of only 158 to 281 ps at SS, against 277 to 336 ps in the bank's own
  timing, so they could not serve as the target.

The first tree of this kind on the placement stitched by location left
3,555 scan shift paths failing hold (-66 ps) before repair, because chain
neighbours often sat under different clock gates. On the earlier placement
with the placed views the hold repair of such a tree stopped with
``RSZ-0060 Max buffer count reached`` after 6,991 buffers. The stitch now
orders each band by clock gate, then by location, so that neighbours share
their clock path down to the gate. That left 61 shift paths failing before
repair, at the cost of clk_core chains of 2,190 to 3,360 um of wire instead of 720 to
1,620 um.

Tree figures after repair and legalization (late at aged SS, early at FF;
the bank's flops are its pin's arrival plus its own 277 to 336 ps late and
126 to 154 ps early)::

    corner sinks                      mean      min      max   spread
    slow   hub flops (clk_core)      523.3    509.2    542.2     33.0
    slow   bank clock pins           217.6    217.4    217.9      0.5
    slow   bank flops                522.6    494.1    553.8     59.7
    slow   skew across the hierarchy 59.7 ps, insertion 553.8 ps, hub less bank flops 0.7 ps
    fast   hub flops (clk_core)      255.2    247.9    275.7     27.8
    fast   bank clock pins           118.4    118.2    118.6      0.4
    fast   skew across the hierarchy 31.6 ps, insertion 275.7 ps, hub less bank flops -4.0 ps

The trunk reaches the banks in 218 ps at aged SS, against the 255 ps
planned, and the tree builder itself does not report the trunk, which is
ours. The hub needed 179 delay buffers.

Repair at SS and FF (hold margin 12 ps) found 164 setup endpoints, all on
scan_en, and 1,540 hold endpoints, and inserted 1,007 hold buffers::

    before repair   worst slack max -278.1   tns max -19887.6   worst slack min -71.8
    after repair    worst slack max    5.8   tns max      0.0   worst slack min   0.3

Every setup failure before repair ran from scan_en into the pclk flops'
scan enables, which the SDC bounds to 1,176 ps with the clock latencies left
out. scan_en's input delay of 0 now counts from the mean arrival at the
registers (523 ps), so those paths lost 523 ps against placement. The
sign-off holds scan_en in both modes, so they do not reach it, but repair
rebuilt the scan_en tree to meet them. The worst path of the function keeps
48 ps (``u_bank0/rsp3_valid`` to ``pipe3_rsp_data[27]_reg``).

.. list-table::
   :header-rows: 1

   * - figure
     - placed (stitched)
     - tree, before repair
     - tree, after repair
   * - WNS / TNS at aged SS (ns)
     - +0.061 / 0.0
     - -0.278 / -19.9
     - +0.006 / 0.0
   * - worst function path (ns)
     - +0.087
     - +0.047
     - +0.048
   * - hold WNS (ns)
     - +0.034
     - -0.072
     - +0.000
   * - cells (with 4,088 taps)
     - 33,591
     -
     - 35,994
   * - SLVT cells
     - 0
     -
     - 9

Clocks of the top are estimated on placement wires and the banks are seen
through their views, whose macros have typical views only, so all figures
are estimates. Not checked here: routing, and the trunk's routed layers.
