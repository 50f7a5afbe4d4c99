top-15: margins at the repair after global route
================================================

``top-14`` met setup and hold at global route (0.0 and +9.6 ps) and signed
off at -62.5 and -18.6 ps, and two clock pins of its 24-register gate
clusters saw 60.4 ps of slew at TT. This run changes two things in the flow
(commit b29d19d), on the same placed database (``top-10``'s placement) and
the same tree stage otherwise:

* the repair after global route (``flow/top/route.tcl``) takes 50 ps of
  setup margin and 25 ps of hold margin, for the gap to sign-off that
  ``top-14`` showed;
* clock gates are split per 20 registers instead of 24.

It ran after release 1.0 had been cloned, so the release does not have it.
The tree and hold repair ran on six threads, global route on six, detailed
route on eight beside the release's own checks, sign-off on eight jobs.

Global route
------------

With the margin the setup repair found 2,587 endpoints inside it, swapped
702 cells to SLVT and sized 157 up; the hold repair found 7,221 endpoints
inside its margin, mostly scan shift. The stage took 70 min (``top-14``:
14 min)::

    REPAIRED AT GLOBAL ROUTE
    worst slack max 1.3
    tns max 0.0
    worst slack min 18.6
    cells 52973, SLVT 5.4%
    port registers: 616, worst -11.7 ps at SS and -17.6 ps at FF from the mean (628.5, 350.2); 0 over 44.45 ps
    hold cells: 2293 functional, 9474 scan shift, 135 port

No overflow (570,841 um of wire). Detailed routing took 37 min 20 s and
24.6 GB on eight threads and ended with no violation (15,840, 2,443, 1,649,
53, 8, 8, 0).

Sign-off
--------

::

    fail setup/func/SS: -0.032867 ns (at least 0), u_arbiter.grant_stream[1]$_SDFFE_PN0P_/QN to u_arbiter.send_record[24]$_DFF_P_/D; 22 of 22276 endpoints miss, by 0.2399 ns in all
    fail slew/func/TT: 62.531 ps (at most 60), g_stream[1].u_config.g_slot[1].stored[18]$_DFF_P_/CLK; 3 of 9995 pins over
    fail cell_area_um2: 7909.4, recorded as 7217.8 (within 144)
    SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: record; open: slack, clocks; not applicable: frozen, antenna, rebuilt

The run was made without ``--record``, since this is not the release's
database, so the record check compares its figures with release 1.0's in
``runs/signoff.csv`` and fails on area and slack; that is the only failed
check. Sign-off took 30 min on eight jobs.

Hold is met at every corner in both modes (+2.7 ps at FF), and so are port
skew and the data slew limits. Setup misses at 22 endpoints, all in the arbiter's
``send_record`` paths. The clock slew pins are the same registers of stream
1's response slots as in ``top-14``, now at 62.5 ps, so the cluster's
register count is not their cause. The worst one hangs on the first part of
slot 1's gate (``u_slot_gate.u_icg``, ICGx4 at x 196, y 203 um), whose 13
registers span x 191 to 217 and y 194 to 219 um; the bisection splits by
count, not by span, and leaves this part 50 um across.

=============================  ==============  ==============  ==============
Sign-off, top                  ``top-12``      ``top-14``      ``top-15``
=============================  ==============  ==============  ==============
setup, SS                      -45.9 ps, 280   -62.5 ps, 473   -32.9 ps, 22
setup TNS                      -3,956 ps       -8,213 ps       -240 ps
hold, FF                       -14.8 ps, 16    -18.6 ps, 17    +2.7 ps
clock slew at TT               3 pins, 82 ps   2 pins, 60.4    3 pins, 62.5
port skew                      met             met             met
cells at global route          47,901          46,512          52,973
=============================  ==============  ==============  ==============

The price is in cells: about 6,800 more hold cells than ``top-14``, nearly
all on scan-shift hops, and 700 more SLVT cells. The cost of the hold
margin on the scan paths was not read against the hold margin of the
functional paths alone, which would need a margin by path class.

Flat timing on this database (``make flat-timing`` with its sign-off
folder, the tile's from ``tile-9``, 14 min)::

    func   SS  setup   -0.033 ns  hold    0.014 ns  unannotated drivers 0
    func   FF  setup    0.238 ns  hold    0.002 ns  unannotated drivers 0
    shift  SS  setup    0.167 ns  hold    0.029 ns  unannotated drivers 0
    shift  FF  setup    0.458 ns  hold    0.003 ns  unannotated drivers 0
    CHECK flat_timing FAIL setup -0.033 ns hold 0.002 ns

Hold across the hierarchy is met here, the strip rows into the tiles
included (-27 ps in ``checks-6``, -15 ps on the release); only the top's own
setup miss remains.

Not done: no ECO on this database, and no own checks on it besides flat
timing (scan shift, four-state, power). It is not the release's database.
