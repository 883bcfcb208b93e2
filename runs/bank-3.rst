bank-3: placed bank with the balanced ABC script
================================================

.. image:: bank-3.png

The bank is 123.66 x 82.35 um of core (125.82 x 84.51 um die), sized from the
synthesized cell and macro area at 53% and kept at 3:2. The eight macros
stand at the east end in two rows of MY, R0, MY, R0, with 16.2 um logic
channels between each pair's pin edges. All 631 signal pins are on M4 at
the west edge, every second track, with the clock in the middle. Timing is
read at aged SS with ideal clocks, scan flops and clock gates in. The
macros' clocks, about 60 ps ahead of the flops, come with the clock tree and
are not in these figures.

The same flow now meets the clock at placement. The worst paths are the
stage R operand fold, the stage E read path and the result fan-out to the
response registers::

    64.4 ps   23 levels    1044.8 ps  program_prog[0]_reg/QN -> u_pipeline.exe_opa[5]_reg/D
    82.1 ps   17 levels    1034.7 ps  u_pipeline.u_memory.g_macro[0].u_sram.u_macro/rdata_out[9] -> u_pipeline.result_data[3]_reg/D
    87.6 ps   21 levels    1030.0 ps  u_pipeline.result_merge_hi_reg/QN -> rsp3_data[21]_reg/D
    92.9 ps   21 levels    1017.7 ps  g_port[0].u_queue.slot_valid[0]_reg/QN -> g_port[3].u_queue.g_slot[1].stored[5]_reg/D

A trial global route of the placed database (M2 to M6, adjustment 0.25) had
no overflow, with 27% of the tracks used and 223,710 um of wire. The picture
shows the logic packed in the west half and in the first channel, and only
one column of cells in the second. The loads of each macro's read data show
why: ABC paired the macros in the first select gates as 0 with 1, 2 with 5,
4 with 6 and 3 with 7, so macro 4's data (pins at x = 67 um) go to gates at
x = 103 um in the second channel, across macros 5 and 6. The read path still
has 82 ps. If it loses that after the clock tree, the select should be
written by pair in the RTL and kept apart in synthesis, so that each pair's
gates stay in its own channel.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-2
     - bank-3
   * - WNS / TNS (ns)
     - -0.259 / -94.1
     - +0.064 / 0.0
   * - hold WNS (ns)
     - 0.022
     - 0.022
   * - cells (with 2,000 taps and 4,411 ties)
     - 30,556
     - 32,013
   * - SLVT cells
     - 0
     - 0
   * - design area with macros (um2)
     -
     - 6,101 (60%)

The landing checks and the floorplan check passed on this database, and
``signoff run --early`` passed its sdc, constrained, exceptions and tap
checks once the port budgets were given as [[timing.port]] entries. Not
checked: FF and TT corners, clock tree, detailed routing, and hold with a
real tree. The 4,411 ties (one per scan input and per macro mask bit) stay
until the chains are stitched.
