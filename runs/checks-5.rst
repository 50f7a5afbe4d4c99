checks-5: the tile's own checks on the new machine
==================================================

On the final tile of ``tile-9`` (sign-off's ``layout/final.v`` and the final
database)::

    make -k -f scripts/checks.mk scan-tile fourstate-tile vt-tile util-tile CHECKS_BUILD=build/checks5

Output::

    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28384 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)

The same results as ``checks-2``. The top's own checks, flat timing and its
IR maps were not run again: no routed top was built on the new machine
(``top-10``).
