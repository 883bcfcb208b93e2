Release history
===============

Releases 1.0 to 1.2 are full builds of both levels, each by ``make signoff``
and ``make views`` from a clean checkout and an empty build folder.
The RTL did not change in any of them (its last change is commit 86a3a7f).
Both levels signed off in every release, and the misses that remained were in
the layout and the flow.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - bank sign-off
     - top sign-off
     - own checks that failed
   * - 1.0
     - c46473f
     - release-1.0
     - PASS, 28 checks
     - PASS, 29 checks
     - trunk layers (bank 4, top 172), flat timing at aged SS (-0.9 ps)
   * - 1.1
     - 0c3ca78
     - release-1.1
     - PASS, 29 checks
     - PASS, 30 checks
     - trunk layers (bank 4, top 172)
   * - 1.2
     - 5f91cc4
     - release-1.2
     - PASS, 29 checks
     - PASS, 30 checks
     - trunk layers (bank 4, top 172)

Release 1.0
-----------

Release 1.0 is commit c46473f and run release-1.0
(``runs/release-1.0.rst``). Its layouts equal those of bank-12 and top-23.
Flat timing at aged SS missed one endpoint by 0.9 ps, from ``u_bank1``'s
``scan_out[1]`` to the port ``scan_out[13]``, which the sign-off read at
+0.7 ps on the bank's view.

We found two causes, and both were fixed in the top's ECO rounds. First, the
rounds read the SDC before the extraction, so the port budgets' reference
register was chosen without parasitics (commit 1f061c2, runs order-1 and
top-24). Second, the bank's Liberty view gives each input one setup figure,
taken at an ideal transition on the pin. In the top the pins see 20 to 90 ps,
and the bank's first cell is slower for it. On the release 1.0 layout, flat
timing read all 3,304 bank input endpoints but one 5 to 22.7 ps below the
sign-off, which times the bank by its view (run top-24). This was also the
untraced difference at ``scan_in[19]`` into ``u_bank1`` that was listed after
release 1.0. Since commit 0c3ca78 the ECO rounds keep 20 ps of extra setup
uncertainty at the banks' clock pins (runs top-24 and top-25).

Release 1.1
-----------

Release 1.1 is commit 0c3ca78 and run release-1.1
(``runs/release-1.1.rst``), with both ECO changes. Both sign-offs ran their
lock check. The top reached setup +7.4 ps at aged SS and hold +5.5 ps at FF,
and flat timing passed at aged SS (+1.3 ps, and +6.8 ps across the hierarchy)
and at FF. The layouts equal bank-12's and top-25's byte for byte. Only the
trunk layers failed among the own checks.

Release 1.2
-----------

Release 1.2 is commit 5f91cc4 and run release-1.2
(``runs/release-1.2.rst``), which ran without a stop. Its flow files are release 1.1's
(those of 0c3ca78), and both levels' layouts and every sign-off figure equal
release 1.1's. Four earlier starts held the trunk through the later routes
(run trunk-3) and were stopped. The last of them failed the bank's sign-off
routing and DRC checks on 32 M4 markers, so the route stages and ECO rounds
went back to release 1.1's at 5f91cc4. The commits after 5f91cc4 change only
the unused trunk-hold procedures, their self-test, the wording of the two
trunk rows in ``signoff/pending``, records and documents.

Clock-trunk attempts
--------------------

The trunk must run on M5 and M6 in the bank and on M6 and M7 at the top.
``make check-trunk-bank`` and ``make check-trunk-top`` count the trunk wires
and vias off those layers, with an allowance of 2.0 um past a pin. The
detailed router has no layer bound for one net, and in bank-9 the bank's
trunk left M5 and M6 in 48 wires and vias, while top-18 left 264 off M6 and
M7.

.. list-table::
   :header-rows: 1

   * - run
     - what was tried
     - result
   * - trunk-1 (bank, scratch sessions on bank-9's tree)
     - the router's layers set to M5 and M6, then the trunk nets routed alone
       before every other net
     - The layer setting stopped on DRT-0255, since the trunk's M1 pins
       cannot be reached. Routed alone, the trunk left 9 against 48, and the
       full route kept them. The bank's route stage has routed the trunk
       first since.
   * - trunk-2 (top, scratch sessions on top-18)
     - the trunk routed alone, then with the trunk rule on the row nets, then
       with a buffer beside each bank pin
     - 31 with the row nets unrouted, 199 with the rule on them (the router
       took them for leaves on M4), 33 with the bank buffers. The tree stage
       (9f63ac7) builds those buffers, and the route stage (7798ced) routes
       the trunk first.
   * - trunk-3 (both levels)
     - the trunk held as special wiring through every later route and ECO
       round
     - Every trunk wire was kept, but no miss changed. In the release layouts
       the bank's 4 and 169 of the top's 172 are drawn by the trunk route
       itself. The held bank failed its sign-off routing and DRC checks on 32
       M4 markers, because the copies lacked the router's patch rectangles.
       The flow went back to release 1.1's routes (5f91cc4).
   * - trunk-4 (bank, then the top on its views, scratch build)
     - the hold with the patches copied (9a53d68)
     - The bank passed every sign-off group that was run, with the same 4
       misses. The top got a different tree (576 trunk nets) and 54 misses,
       but ECO round one left three bank-trunk nets unrouted, because the
       hold clears the held nets' guides and the release does not restore
       them. The top's sign-off failed on them.
   * - trunk-5 (both levels, scratch builds from release 1.2's trees)
     - each net that the trunk check fails routed again alone inside a
       layer fence, open only at its own pins and at other nets' wires
       (eac2a9a and later)
     - The bank needed one session, had no miss at any later stage and
       signed off (29 checks). The top needed seven sessions (175 shapes on
       42 nets down to none).

The full builds in between gave these counts. The bank went from 43 in
bank-11 to 4 in bank-12, the layout of every release. At the top, top-21 left
54 on an older tree, the best so far. Top-22 left 117 after its route stage
and 793 after its ECO stages, in an older flow whose ECO rounds routed the
trunk again. Releases 1.0 to 1.2 left 172.

A trunk drawn by script was not built. The fence of trunk-5 made it
unneeded, and the hold procedures were removed with their self-test.
