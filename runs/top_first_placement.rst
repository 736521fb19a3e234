Top placement: first runs
=========================

The first runs of ``kowhai_lsu`` from its synthesized netlist (39,884 cells,
four ``lsu_bank`` instances placed from the bank's placed abstract and its
placement timing model) stopped three times before a placement came out.

Scan swap. The netlist holds four flops with an asynchronous reset::

    [ERROR FLW-0001] 4 flops have no scan twin, first core_rst_n$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)

They are the stages of the two reset synchronizers. No scan flop of the kit
has an asynchronous reset, and a synchronizer stage must not end a chain,
so the swap now leaves them out and counts them. The floorplan check
accepts them as reset synchronizer flops and no other plain flop.

Constraints. The flow's guard stopped global placement on 16 unconstrained
endpoints::

    Warning: There are 16 unconstrained endpoints.
      scan_out[0]
      ...
    [ERROR FLW-0021] Unconstrained endpoints in constraints/kowhai_lsu.func.sdc

They are the top's ``scan_out[15:0]``, driven by the banks' scan outputs,
which are tied low until the chains are stitched, so no timed path reaches
them. The guard now leaves the scan outputs out until then, and still stops
on any other endpoint.

Legalization. Detailed placement failed on 56 port buffers::

    [INFO DPL-0034] Detailed placement failed on the following 56 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left them at the die edge over a bank, or at the
spine's ends beside a line buffer, 40 to 100 um from the nearest row. The
top now allows a legalization reach of 110 um in both directions (the bank
keeps 27 um), and all 48,494 cells were legalized, the farthest moving
104.9 um.

With those three fixes the top placed with a 51.03 um spine. Its global
route overflowed heavily, which the spine height record takes up.
