top-6: scan enable without a tester budget
==========================================

With scan_en's input delay at 0, the top meets setup at aged SS with the
placed bank's views and ideal clocks. The scan enable tree is still the
worst path, and the worst path of the function, from a response buffer's
fill count through the collector to pipeline 0's output register, keeps
290 ps::

    scan         95.0 ps   13 levels     504.8 ps  scan_en -> u_bank2/scan_en
    function    289.8 ps   15 levels     738.4 ps  gen_pipe[0].u_collector.gen_buffer[0].u_buffer.fill[0]_reg/QN -> pipe0_rsp_data[17]_reg/D
    function    301.9 ps   12 levels     547.7 ps  dispatch_prog[1]_reg/QN -> u_bank1/req3_prog[1]

Nine pins missed the transition limit by up to 16 ps, all on repeaters of
pipeline wires that run along the strip beside a bank::

    wire40789/A          120.0  135.8  -15.8 (VIOLATED)

The strip has no rows there (its pieces are under 14 um wide and would get
no tap), so a wire from a pin beside ``u_bank6`` jumps 88 um to the next
repeater in the south margin, and legalization had moved repeaters by up to
45 um after repair. The next run repairs once more on the legal placement.

.. list-table::
   :header-rows: 1

   * - figure
     - top-5
     - top-6
   * - WNS / TNS (ns)
     - -0.355 / -129.6
     - +0.095 / 0.0
   * - hold WNS (ns)
     - 0.047
     - 0.040
   * - slew misses
     - 1
     - 9, worst 16 ps
   * - cells (with taps and ties)
     - 39,698
     - 39,834
   * - global route overflow
     - 0
     - 0

Not checked: corners other than SS, the clock tree and detailed routing.
