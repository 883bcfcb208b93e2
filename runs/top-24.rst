top-24: the top's ECO stages with the extraction read before the SDC
=====================================================================

The flow at 44d6a3c (``make top-gds TOP_BANK_VIEWS=routed``, cores 0 to 6,
eight threads) in ``build/top``: the stages up to the route were those of
top-23 (the release 1.0 layout, stamps unchanged), and ECO rounds one and
two and the slew stage ran again, since commit 1f061c2 makes them read the
extraction before the SDC. It is the first full run of that change (order-1
ran round two and the slew stage only, from top-23's round one).

Flow
----

- Round one: setup -34.6 ps before its repair and -28.2 ps after it, the
  worst paths on the flow-only bound from ``scan_en`` to the ``pclk``
  registers' scan enables (top-23's round one read them at +10.4 ps after
  its repair; sign-off holds ``scan_en`` in both modes and has no such
  path). The worst path that sign-off also times, +7.1 ps after the repair
  (``scan_in[7]`` into ``u_bank0``). Hold at aged SS -4.0 ps before,
  +7.9 ps after.
- Round two: setup -3.4 ps on the ``scan_en`` bound, +6.0 ps on the rest
  (``u_bank1/scan_out[5]`` to ``scan_out[17]``); hold +13.0 ps slow,
  +5.5 ps fast; 39,370 cells, 543 hold buffers.
- Slew stage: three drivers sized, one bank output buffered, one corner
  repeater; no marker; the ``scan_en`` bound at -5.2 ps, the rest at
  +7.0 ps (``scan_in[7]`` into ``u_bank0``).

Sign-off, timing group only
---------------------------

``signoff run signoff/kaolin_smu.toml --only timing -j 4`` (folder
``build/signoff/kaolin_smu-24t``): electrical, parasitics, slack, corners,
clocks, constrained, exceptions and SDC pass. Setup +7.4 ps at aged SS
(``scan_in[7]`` into ``u_bank0/scan_in[7]``), hold +5.5 ps at FF
(``gen_pipe[1].u_ingress.entries[363]_reg`` into the scan input of
``entries[457]_reg``). The scan output path that failed flat timing in
release 1.0 is repaired. The layout, deck and function groups were not run.

Flat timing
-----------

``make check-flat-timing`` with this run's sign-off netlist and extraction
and bank-12's sign-off files:

- aged SS: fail, setup -2.4 ps on one endpoint, ``scan_in[7]`` into
  ``u_bank0/g_port[2].u_queue.port_request[21]_reg/SI``, which the sign-off
  reads at +7.4 ps at the bank pin; the bank's own paths +1.3 ps; hold
  +7.5 ps; skew 77.7 ps, insertion 584.4 ps.
- FF: pass, hold +5.5 ps, skew 43.4 ps, insertion 330.9 ps.

Cause: the bank view's setup figures
------------------------------------

The failing path runs through six repeaters and two wire buffers to the bank
pin, which it reaches at about 90 ps of transition; the bank's first cell
(a BUFx2 hold buffer) then takes 38.6 ps. The bank's Liberty view gives
each input one setup figure, and write_timing_model and the graded figures
are both timed with an ideal transition on the pin, so the view leaves that
cell's extra delay out. Two scratch sessions on the release 1.0 layout
(sign-off netlist and extraction of both levels) compared every bank input
endpoint:

- ``scan_in[19]`` into ``u_bank1/scan_in[7]``: the sign-off's session,
  timing the bank by its view, reads +59.7 ps; flat timing +42.1 ps. The
  arrival at the bank pin is the same in both (1,382.7 ps); the view's
  required time is 17.4 ps later. This is the weakness listed after
  release 1.0 (49.3 against 31.0 ps on top-22), now traced.
- All 3,304 bank input endpoints that the sign-off times at aged SS, in
  function mode: flat timing reads each of them 5 to 22.7 ps below the
  sign-off but one (``u_bank1/cfg_bank[0]``, 1.6 ps above), 13.7 ps on
  average, 3,014 of them by more than 10 ps. The two closest to zero are
  ``u_bank0/scan_in[7]`` (20.5 ps on the view, 10.7 ps flat) and
  ``u_bank1/scan_in[1]`` (26.5 and 18.6 ps).

The fix in the flow (0c3ca78): the ECO rounds add 20 ps to the setup
uncertainty at each bank's clock pin, the clock pin of every check at the
bank's inputs, so that repair reaches the bank inputs with room for the
view's error. A scratch session on the release layout read the
``scan_in[19]`` path 20.0 ps lower with that setting and its hold figure
unchanged once the pin's hold uncertainty is set as well (a pin's
uncertainty replaces the clock's, and with a setup figure alone the hold
check there lost its 8 ps). Sign-off and the hand-off constraints carry no
such margin. Views whose setup figures follow the pin's transition would
remove the cause; that is not done.

The top's own inputs
--------------------

The top's Liberty views are graded the same way, with an ideal transition
at each input port. A scratch session on the release 1.0 layout (the
sign-off's netlist and extraction at aged SS, the constraints read as the
views are written, without a driving cell) took the worst setup slack from
each input port, then again with every input at 40 ps and at 80 ps of
transition: the 522 inputs that reach a register lost 12.9 ps on average
and 14.0 ps at most (``scan_in[98]``) at 40 ps, and 21.4 ps and 26.6 ps
(``scan_in[112]``) at 80 ps. The integration notes give these figures.
