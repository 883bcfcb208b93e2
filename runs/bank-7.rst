bank-7: the bank routed without markers, and its first full sign-off run
=========================================================================

The markers that bank-5 and bank-6 could not clear were almost all on the
clock trunk. Of bank-6's 260, 255 were ``Rect Only`` and 5 ``Metal Spacing``,
every one on M5 and on a net that carried the trunk rule (double width and
double spacing on M5 and M6)::

    violation type: Rect Only
        srcs: net:clknet_leaf_12_clk_core
        bbox = (69.6000, 36.0480) - (69.6240, 36.0750) on Layer M5

ASAP7 allows rectangles only from M4 up (``LEF58_RECTONLY``), and a via's
enclosure on a double-width wire leaves a notch that the router cannot mend.
The trunk rule now gives double spacing only. Nothing else changed, so the
clock tree came out as in bank-4, and the same repair ran on global-route
parasitics. Detailed routing then converged in its eighth pass, and the whole
stage took 38 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 12145.
    [INFO DRT-0199]   Number of violations = 2274.
    [INFO DRT-0199]   Number of violations = 1889.
    [INFO DRT-0199]   Number of violations = 65.
    ...
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-6 (double width)
     - bank-7 (double spacing)
   * - router markers
     - 260 after 10 passes
     - 0 after 8 passes
   * - setup WNS at aged SS, extracted
     - not reached
     - -4.2 ps (2 endpoints, TNS -6.7 ps)
   * - hold WNS, flow's fast corner
     - not reached
     - +6.4 ps
   * - data slew over 120 ps
     - not reached
     - 41 pins, worst 140.7 ps
   * - clock arrival at the flops, aged SS
     - 320 ps mean, 65 ps spread (estimate)
     - 305 ps mean, 59 ps spread; macros 64 ps ahead

The full sign-off run on this layout (``signoff run signoff/smu_bank.toml
-j 6``) failed three checks and passed 25, DRC and LVS included::

    FAIL  electrical   fail slew/func/SS: 41 pins over; worst u_pipeline.result_data[26]_reg/SI 0.1407 ns
                       fail port_buffers: 25 ports meet logic with no buffer or pad between: bank_id[0], ...
    FAIL  slack        fail setup/func/SS: -0.004197 ns, u_pipeline.issue_member[3]_reg/QN to u_pipeline.exe_opa[20]_reg/D
    ERROR record       runs/signoff.csv has no row for smu_bank
    figures: power_mw=12.819 ir_drop_pct=0.282 clock_skew_ns=0.052 clock_slew_ps=35.8 hold_slack_ns=0.011469

The 25 ports without a buffer are the bank number, two bits of
``cfg_bank``, three program bits and the valid of each request port, and
each ``rsp{p}_credit``. Setup repair in the earlier stages had moved loads
onto those ports. The slew misses sit on nets that the extracted wires load
more than the estimates did. Both are fixed on the routed database by an ECO
stage (``flow/bank/eco.tcl``, run bank-8), which buffers those inputs, repairs
slew, setup and hold on the extracted parasitics with buffer removal
switched off, and routes the changed nets again.

The trunk's layers were not checked in this run: the route stage's summary
of trunk wire length by layer came out empty.
