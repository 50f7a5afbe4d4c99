tile-6: second ECO run on the routed tile, stopped
===================================================

The ECO stage (``flow/tile/eco.tcl``) was rewritten after ``tile-5``. The
resizer had worked from wire-load models there (``EST-0027`` after
``read_spef``), so the edits are now made by hand on the misses that the
extraction reports: one buffer splitting each net whose loads see more than
305 ps of slew, and one BUFx2 ahead of each endpoint within 3 ps of a hold
miss at FF::

    ECO: net net1529 has 47 loads over 305 ps
    ECO: hold buffer ahead of u_config.read3$_SDFF_PP0_/SI
    ECO: hold buffer ahead of g_seq[1].u_seq.g_level[3].mask_q[0]$_DFF_P_/SI
    ...
    ECO: 8 cells inserted
    ECO: 16 nets to route again

The new cells moved by 0.8 um at most, with every other cell locked. The
routed database does hold guides for all nets (27,514 of 27,516, read back
from ``5_route.odb``), so the guess of ``tile-5`` was wrong: the router had
taken every net with guides as one to route, over its own wires. This run
therefore cleared the guides of the untouched nets, and the router read 395
guides for the 16 nets:

    [INFO DRT-0157] Number of guides:     395

It then stayed in its guide set-up on one thread for over 20 minutes while its
memory grew to 15 GB, and was stopped. Nothing was kept.

What it shows:

* The router does not take a routed database with guides on only some nets.
  The help's way, holding the untouched nets as special nets in a scratch
  session from the DEF, is the one left to try.
* The misses came instead from the margins at global route: the routing
  stage now repairs slew with a 20% margin and hold with 10 ps (``tile-7``).

Figures before the ECO, from ``tile-4``:

=====================  ==========
Check                  Figure
=====================  ==========
setup, SS              +55.1 ps
hold, FF               -2.2 ps, 3 endpoints
slew                   39 pins, worst 0.363 ns on one net of 83 loads
=====================  ==========
