top-14: the top's first detailed route, stopped at 13 markers
=============================================================

This run took the tree without the builder's delay buffers (the trial of
top-13) through global routing, repair and detailed routing, against the
signed-off bank's views (TOP_BANK_VIEWS=routed, bank-8). The tree report of
the routed top, late at aged SS::

    slow   hub flops (clk_core)      522.0    502.2    553.6     51.4
    slow   bank clock pins           220.3    218.3    221.4      3.0
    slow   bank flops                519.1    486.7    547.3     60.5
    slow   skew across the hierarchy 66.9 ps, insertion 553.6 ps, hub less bank flops 2.9 ps

Those figures add the bank's own arrivals from its tree report to the
bank pins' arrival, and so are estimates until flat timing runs on the
final layouts.

Detailed routing fell from 13,005 markers to 13 in seven passes and then
stayed there through pass 19. The 13 are 12 shorts and one spacing fault on
M4 to M6 at x = 135.73 to 136.04 um, that is at the east edge of the west
column's mirrored banks, where their pins face the spine. The routed top
also reads, with the flow's extraction::

    worst slack max -41.9
    tns max -407.8
    worst slack min 1.5

with 427 data pins over the 120 ps slew limit (worst 195.9 ps, on the hub's
dispatch registers) and one net over the fanout of 24. Sign-off was not run
on this layout. The next work is the pin access at the west column's bank
edges and an ECO round like the bank's for slew and setup.

The stage itself ended with STA-0341 after it had written the final
database, DEF, netlist and SPEF, because its script was edited while it ran.
The reports after extraction were made in a separate session with the same
commands, and the GDS was streamed with the make rule's command, so the
stage has not yet run through in one piece. The picture is
``runs/top-14.png``.
