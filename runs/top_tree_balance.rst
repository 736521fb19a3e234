Top of the frozen RTL: clock tree balanced at its leaves
========================================================

The top's clock tree of the frozen RTL (``top_frozen_tree``) was built
again from the same scan database on the routed bank of
``bank_route_fourth``, with the clock gates clustered like the registers
and a level hook that balances the tree's leaves (commit d2892bb). The tree and global-route
stages ran as make runs them, four threads each. Every arrival below is the
late arrival at the slow corner with propagated clocks and placement
parasitics, as the tree stage measures it.

Cause
-----

On the frozen top's tree the 6,638 registers of ``clk`` are clocked from
550.4 to 675.3 ps, mean 616.4 ps. The 5,318 gated registers have a mean of
620.7 ps, 44.3 ps behind their gates' clock pins on average (30.2 to
69.5 ps). The 1,320 ungated registers have a mean of 599.2 ps, 21.5 ps
ahead of the gated ones.

.. list-table:: Frozen top, groups against the mean
   :header-rows: 1

   * - group
     - registers
     - mean off the mean
     - range off the mean
   * - ungated
     - 1,320
     - -17.2 ps
     - -66.0 to +44.5 ps
   * - gated
     - 5,318
     - +4.3 ps
     - -48.0 to +58.9 ps
   * - ``u_request`` E1 registers
     - 797
     - +1.8 ps
     - -65.7 to +29.1 ps
   * - ``cmd_*``
     - 33
     - +4.1 ps
     - -6.3 to +33.4 ps
   * - ``u_miss.entry_valid`` (ungated)
     - 8
     - +40.9 ps
     - +32.8 to +44.4 ps
   * - ``fill_data``
     - 128
     - +34.2 ps
     - +15.0 to +50.4 ps
   * - refill ``receive_data``
     - 128
     - +38.3 ps
     - +10.3 to +58.9 ps
   * - port registers
     - 1,748
     - +6.8 ps
     - -65.5 to +58.9 ps

Of the 1,748 registers that launch to or capture from the slot, load and
AXI ports, 328 were more than 29.4 ps off the mean and 19 more than
58.8 ps.

The tree builder takes the clock gates for macros. It built one tree for
the 745 gates and one for the 1,320 ungated registers, then delayed the
registers' tree by two buffers (about 60 ps) until its sinks met the gates'
clock pins, so an ungated register comes a gate's delay ahead of a gated
one. It also clustered the gates four to a leaf buffer within 537 um, the
width of the die, and joined each leaf to its branch point by a wire of up
to about 100 um. The gates' clock pins thus spread from 532.2 to 625.7 ps
(187 leaves, 0.7 ps apart within a leaf on average), and the ungated
leaves from 551.2 to 660.5 ps. The E1 registers that capture the slot
address stand behind gate copies on leaves at 532 to 540 ps. The
``entry_valid`` registers hang on an ungated leaf 93 um from its branch
point (63 ps of wire) that drives 18 registers in 75 ps. The root's four
delay buffers and the trunk to the banks are common to every register and
set the mean, not the spread: the latest bank's registers (bank 2, pin at
338 ps, own tree 246.2 ps) ask the registers for 584 ps, against 445 ps
before the root's delay.

Fix
---

The top's settings give the tree builder
``-macro_clustering_size 10 -macro_clustering_max_diameter 50``, so the
gates are clustered within 50 um like the registers (75 leaves of about ten
gates). The hook ``cts_top_balance.tcl`` then runs on the built tree, after
the banks and macros are hung:

* It finds the 154 leaf nets of the core clock (a clock buffer's net that
  reaches gates or registers and no further buffer), each with the
  registers below it.
* It takes out the tree builder's two delay buffers above the ungated
  registers.
* It delays every leaf whose registers lead the registers' mean (the
  reference register's 600.1 ps, which the banks and macros were balanced
  to) by more than half a step, with ``BUFx4`` buffers at its leaf
  buffer's input, as many as the lead holds. The first one measured
  36.7 ps. A second pass catches what the first moved.

You can read each leaf's registers, and their arrival before and after the
delays, in ``reports/4_cts_leaf_clocks.txt``.

Leaves that lag the mean are left as built. The buffers are kept out of the
repair like the rest of the tree.

The hook of this run measured each leaf after the previous leaf had been
cut. Those leaves read about 80 ps early, so 59 of the 79 ungated leaves
took three delays where none to two were due, and ended 588 to 685 ps. The
hook now measures every leaf before it inserts any buffer, but that version
has not been run.

Clock tree
----------

::

    Took out 2 delay buffers above the ungated registers
    Pass 1 delayed 97 leaves toward 600.1 ps, 225 delay buffers of 36.7 ps in all
    Pass 2 delayed 4 leaves toward 600.1 ps, 229 delay buffers of 36.7 ps in all
    Leaves' clock arrivals now 585.5 to 684.7 ps

.. list-table::
   :header-rows: 1

   * - figure at the clock tree (SS)
     - ``top_frozen_tree``
     - this run
   * - registers' mean clock arrival
     - 616.4 ps
     - 618.4 ps (plan 560 ps)
   * - register skew
     - 124.8 ps (550.4 to 675.3 ps)
     - 123.5 ps (572.9 to 696.5 ps)
   * - ungated registers' mean off the mean
     - -17.2 ps
     - +2.8 ps
   * - gate lead, mean and largest
     - 44.3 ps, 69.5 ps
     - 51.0 ps, 69.5 ps
   * - port registers over 29.4 ps off the mean
     - 328 of 1,748 (93 early, 235 late)
     - 174 (58 early, 116 late)
   * - port registers over 58.8 ps off the mean
     - 19
     - 0
   * - E1 registers off the mean
     - -65.7 to +29.1 ps
     - -38.8 to +26.8 ps
   * - ``entry_valid``, ``cmd_*``, means off the mean
     - +40.9 ps, +4.1 ps
     - -12.7 ps, -13.3 ps
   * - ``fill_data``, ``receive_data``, means off the mean
     - +34.2 ps, +38.3 ps
     - +20.8 ps, +30.8 ps
   * - banks' registers off the mean
     - -20.0 to +11.4 ps
     - -24.0 to -7.8 ps
   * - setup before repair at SS
     - -2,633.2 ps
     - -2,591.1 ps
   * - setup after repair at SS, TNS
     - -237.3 ps, -152,611 ps
     - -222.0 ps, -78,464 ps
   * - hold after repair at SS / FF
     - +7.8 / -5.0 ps
     - +2.4 / -11.3 ps
   * - fast-corner setup
     - -15.0 ps
     - +1.1 ps
   * - hold buffers
     - 1,271
     - 878

The frozen top's column is measured on its ``4_cts.odb`` in the same way,
so its mean differs from the 612.6 ps of the reference register in
``top_frozen_tree``. The banks are measured against the mean of each run
from ``4_cts_block_clocks.txt``. The setup repair again ended on the slot
inputs' class (``slot_addr[127]`` into ``u_request.e1_line_above[29]``),
whose capture clock is now 97.3 ps ahead of the reference register, against
112.5 ps::

    619.9  619.9   clock network delay (propagated)
    470.0 1089.9 v input external delay
          1851.4   data arrival time
    522.6 1699.1   clock network delay (propagated)
          -222.0   slack (VIOLATED)

The late ungated leaves (``u_miss.u_plru`` and ``u_copyback`` registers up
to +70.6 ps) come from the hook's measurement. With the early leaves
delayed, they hold the mean 18 ps above the 600.1 ps that the banks were
balanced to, so every bank now leads the mean. The remaining late gated registers (the refill receive registers up
to +51.2 ps, the copyback data registers up to +42.8 ps) sit on gate leaves
that the tree builder left late, which no delay can correct.

Global route
------------

The global route of this tree was stopped after 33 minutes, in its 21st
extra round of 50 against overflow, before any timing was reported. The
frozen top's tree needed 7 extra rounds (7 min 47 s in all) and left no
overflow. Each round had grown from about one minute to nearly three, and
the router prints no overflow between rounds, so it could not be told
whether it would end clean. The cause was not looked into. The 229 delay
buffers were placed on their leaf buffers' sites and legalized beside them,
and the gates' new leaves change the clock wires. Whether either crowds the
spine's dense bands was not checked. No figure of the worst
paths (slot inputs into E1, the miss tracker into ``cmd_tag``) exists at
global route for this tree, and ``5_1_grt.odb`` in the build folder is
still the frozen top's.

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 21/50
    Command terminated by signal 15
    Elapsed 2003.31 s, peak memory 2872320 KB

Not run and open
----------------

* The corrected hook (every leaf measured before any delay) has not been
  run, so the figures above include the 59 over-delayed ungated leaves.
* The global route did not finish, so neither overflow nor the worst
  paths at global route are known for this tree.
* Late leaves are left as built. The refill receive and copyback data
  registers stay more than 29.4 ps behind the mean until their gate leaves
  are driven from earlier branch points.
* The mean stays near 600 ps, since the latest bank's registers need
  584 ps. The plan's 560 ps needs a faster trunk to banks 2 and 3.
* The flow since ``top_frozen_tree`` also changed the tree's and the global
  route's slew repair margins (25% and 20%) and added 20 ps of hold
  uncertainty at the macros in the global route's hold repair. Both runs
  here use them, the frozen figures do not, and no run separates them from
  the tree's change.
* Port-register counts use a walk of the netlist from the slot, load and
  AXI ports through logic to the first registers, not sign-off's clocks
  check, which was not run. Detailed route, finish and sign-off were not
  run.
