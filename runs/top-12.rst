top-12: global route of the tree database, stopped twice
========================================================

The route stage of top-11's database ran the global router with signals on
M2 to M7, clock nets that reach no register's clock pin on M6 and M7, and
25% of every layer held back. Twice it was still in its overflow passes
after more than 35 of the 50 extra iterations, at one to two minutes each,
and we stopped it. Side runs of the router with five passes and a
congestion report pointed at two causes.

The first was three wires of pipeline 3's inputs, each between a repeater in
the channel above ``u_bank6`` and one in the margin below it::

    violation type: Vertical congestion
        srcs: net:net44377
        comment: capacity:0 usage:1 overflow:1
        bbox = (66.6900, 37.0500) - (67.2600, 37.6200) on Layer -

147 tiles of each of them overflowed. Over a bank only M7 is free, and these
wires lay in the columns of the M7 supply straps, where the tiles have no
capacity. The placer had drawn each wire straight from the west edge across
the bank to the spine, and legalization had pushed its repeaters out of the
bank to the channel on one side and the margin on the other. The route stage
now moves a repeater that stands beside a bank and whose input crosses that
bank to the spine's edge at the height of its loads, before the global
route. Six repeaters were moved, and the three wires were gone from the next
side run.

The second cause is less certain. The side runs read no SDC, so the router
found no clock nets in them and the clock range did not apply, and their
figures below describe the signal nets alone. In them 100 to 170 overflows
stayed on M6 and M7 in the hub with 25% of those layers held back, and none
with 10%. The route stage now holds back 10% of M6 and M7 and 25% of the
other layers. With the clock nets recognized (run top-13, 925 clock nets)
that setting ended without overflow after 10 extra passes.

.. list-table::
   :header-rows: 1

   * - side run (five passes, no clock nets)
     - M3
     - M6
     - M7
     - total overflow
   * - as run
     - 442
     - 115
     - 46
     - 606
   * - the three repeaters moved by hand
     - 4
     - 106
     - 43
     - 153
   * - stranded repeaters moved by the stage
     - 6
     - 100
     - 65
     - 171
   * - stranded repeaters moved, M6 and M7 held back 10%
     - 0
     - 0
     - 0
     - 0

Not checked: anything after the global route. Neither stopped run wrote a
database.
