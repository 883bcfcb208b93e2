bank-2: prefix adders, and ABC's chains on the read path
========================================================

The RTL with prefix adders and comparators removed the carry ripple of
bank-1, and the worst slack at placement rose from -915 to -259 ps. The
worst paths then ran from the macros' read data to ``result_data``::

   -259.2 ps   29 levels    1372.2 ps  u_pipeline.u_memory.g_macro[5].u_sram.u_macro/rdata_out[35] -> u_pipeline.result_data[47]_reg/D

Twelve OA211x2 cells in a row sit in the middle of that path, which is the
shape of a ripple comparison and not of the RTL's tree::

     2    1.7   21.6   49.3  633.7 v _28748_/Y (OA211x2_ASAP7_75t_L)
     2    1.3   20.1   43.5  677.2 v _28754_/Y (OA211x2_ASAP7_75t_L)
     2    1.9   22.8   45.3  722.5 v _28760_/Y (OA211x2_ASAP7_75t_L)

The chains come from ABC. Its stock script for a Liberty target (``dc2``,
``&dch``, ``&nf``) rebuilds the trees for area, and its delay target does not
help, because ABC sees neither the flops' and macros' clock-to-output nor the
aging derate: with ``-D`` at 500, 700 and 900 ps the netlist was the same,
and ABC's own timing stayed at 969 ps. One round of SOP balancing (``&st;
&syn2; &if -g -K 6; &synch2; &nf``) before the final mapping gave 667 ps on
the same RTL. Three rounds gave 784 ps, so one round went into the synthesis
script.

.. list-table::
   :header-rows: 1

   * - synthesis of one RTL
     - stock script
     - one balancing round
   * - ABC delay (ps, SS, no wires)
     - 969
     - 667
   * - cells / without buffers and ties
     - 22,015 / 20,025
     - 24,206 / 22,080
   * - area with macros (um2)
     - 5,137
     - 5,357

Not checked in this run: the design area after placement was not kept, and
the placement itself was not repeated on the same RTL with the stock script,
so the placed gain in bank-3 mixes the script with later RTL edits.
