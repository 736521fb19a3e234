Sign-off runs with the release bars
===================================

``signoff run --release`` applies the release bars, under which an item on
the pending list fails instead of standing open. It was run on both
revisions of the bank, each with its own output folder so that the whole
runs in ``build/signoff`` that the top's levels check reads stay as they
were::

    signoff run -j 4 --release --out /var/cache/an/rel/lsu_bank signoff/lsu_bank.toml
    signoff run -j 4 --release --out /var/cache/an/rel/lsu_bank_revb signoff/lsu_bank_revb.toml

Rev A ran on the sixth-pass bank (``bank_route_sixth``) and rev B on its ECO
with the sized patch (``revb_sizing``), beside the top's rev B ECO route.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - verdict
     - failed under the release bars
   * - ``lsu_bank``
     - 1,845 s
     - SIGNOFF FAIL, 25 passed
     - slack, clocks, goals, record
   * - ``lsu_bank_revb``
     - 1,834 s
     - SIGNOFF FAIL, 26 passed
     - slack, clocks, goals, record

The failed checks are exactly those that the whole runs list as open, with
the same figures: setup at SS on ``cmd_op`` (-61.1 ps at rev A, -61.8 ps
at rev B) and output setup -68.4 ps, port skew 79.6 ps against 58.8 ps, the die at 27,054 um2 against
27,000 um2, and no record row. Every other check passes under the release
bars as it does in the whole runs.

The release runs of the top at both revisions were not made: each takes
about an hour at eleven threads, and the top's whole runs already fail or
stand open on slack, clocks, electrical, IR drop, levels and record, each of
which fails under the release bars.
