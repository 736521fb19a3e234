make signoff, first run to the end
==================================

``make signoff`` ran once to its end, in 142 min 48 s, on the build folder
that held the bank of ``bank_route_third`` and the top of
``top_route_second``. Every stage was current, so it rebuilt nothing: make
found synthesis, the bank's route and views and the top's route up to date,
and ran the two whole sign-off runs and then the own checks. It has not yet
run from an empty build folder in one invocation; in the build that made
these two runs each stage was built from empty by the same make targets.

Before the run, make took the top's stages from its scan stitching onward as
out of date, because the top's route settings file was dated after that
stage: it had been set to five detailed-route iterations and back to two
before the top's clock trees were built, so every stage had run with its
present content. The top's stages were marked current with ``make -t
route-top`` and ``touch`` in stage order, and nothing was run again.

Whole runs
----------

In this run ``make signoff`` started both levels' whole runs side by side
(the bank's on four threads, the top's on eight).

* ``lsu_bank``: SIGNOFF OPEN, 24 checks passed; slack, clocks, electrical
  and record open, with the same figures as ``bank_route_third`` (setup
  -108.4 ps at SS, output setup -54.5 ps, hold -7.5 ps at FF, clock-pin slew
  69.4 ps, port skew 65.9 ps, 39 pins over the slew limit at SS).
* ``kowhai_lsu``: SIGNOFF FAIL after 7,969 s, recorded in
  ``top_route_second.rst``. Its levels check found no run of the bank's own,
  since the bank's run had emptied its folder when both started. A later
  ``signoff run --only levels`` (own ``--out``) reported the bank's finished
  run as OPEN. ``make signoff`` has since gone back to starting the top's
  run after the bank's has ended.

Own checks
----------

Flat timing ran within ``make signoff`` and failed. ``make own-checks`` had
no ``-k`` then, so the scan shift and target checks did not run within it;
they were run right after with ``make -k scan-shift check-targets`` on the
same folders, and ``make signoff`` now passes ``-k``.

Flat timing (``build/own/flat_sta/report.txt``)::

    # mode corner setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations
    func SS -226.6 -174787.6 2727 -45.8 -1672.8 126
    func TT -5.3 -11.6 3 -45.7 -3307.0 263
    func FF 74.5 0.0 0 -48.4 -6091.7 395
    shift SS 357.4 0.0 0 -45.8 -1672.8 126
    shift TT 562.7 0.0 0 -45.7 -3307.0 263
    shift FF 676.8 0.0 0 -48.4 -6091.7 395

The worst hold paths are the top's, from ``axi_rdata`` and ``slot_wdata``
to their first registers; the worst TT setup path is ``axi_rid`` into the
miss unit's field clock gate.

Scan shift: the bank's four routed chains (1,578 and 1,579 flops) and all 21
chains of the routed top pass, chains 0 to 15 through the four banks, 16 to
19 of 1,548 and 1,549 top ``clk`` flops and chain 20 of 110 ``ring_clk``
flops.

Targets (``check-targets``), 29 checks, 6 failed:

* passed: both levels routed (every connected net carries wires), channels
  4.32 um in both rows against 8 um, SLVT share 9.0% in the bank and 9.3%
  at the top against 35%, the bank's pins on a long edge, pin sides and
  layers at both levels (1,356 and 1,705 pins), each bank's flat insertion
  within 58.8 ps of the registers outside its pins at every corner (worst
  +27.9 ps, ``u_bank3`` at SS), and the IR-drop split (1.0% and 2.0% of
  3%);
* failed: the routed bank's utilization, 48.1% against 48%; the flat port
  register arrivals at SS, TT and FF, 722, 369 and 100 of 23,244 registers
  more than 58.8 ps from the mean, worst
  ``u_miss.u_refill.receive_data[72]`` at 672.7 ps against 577.4 ps at SS;
  and the IR drop across the levels, 4.85% on VDD and 4.19% on VSS against
  3%, from the top's 3.96% and 3.46%.

Each miss is a row in ``signoff/pending``.
