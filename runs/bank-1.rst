bank-1: first placement of the bank
===================================

The first bank RTL was taken through synthesis, floorplan, power grid, scan
replacement, timing-driven global placement, repair_design and detailed
placement. Timing is read at aged SS (cells 1.134, nets 1.05) with ideal
clocks, so the macros' early clock is not in these figures.

The worst paths start at the program register and end at the stage E
operand registers, 52 logic levels deep and 915 ps late::

   -915.3 ps   52 levels    2028.1 ps  program_prog[2]_reg/QN -> u_pipeline.exe_opb[31]_reg/D
   -906.6 ps   53 levels    2019.4 ps  program_prog[2]_reg/QN -> u_pipeline.exe_opa[30]_reg/D

Most of that path is one carry ripple through the merge fold's sums, a run of
36 MAJx2 cells at about 39 ps each::

     2    1.7   16.5   36.8  790.2 v _26739_/Y (MAJx2_ASAP7_75t_L)
     2    1.8   16.9   38.8  829.0 v _26740_/Y (MAJx2_ASAP7_75t_L)
     2    1.6   17.7   38.5  867.5 v _26741_/Y (MAJx2_ASAP7_75t_L)

The read path from the macros to ``result_data`` was the second group, 43
levels and 728 ps late. Both were reported as logic depth in the RTL. The RTL
that followed builds the fold's sums and the ALU's comparisons from its own
prefix adder and comparator trees (``smu_bank_adder``, ``smu_bank_less``), and
run bank-2 placed it.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-1
   * - WNS / TNS (ns)
     - -0.915 / -350.3
   * - hold WNS (ns)
     - 0.022
   * - cells (taps and ties included)
     - 30,300
   * - design area with macros (um2)
     - 5,940

Not checked in this run: global routing, the landing checks (written after
it), and any corner other than SS.
