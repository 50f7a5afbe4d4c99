top-6: top global and detailed routing
======================================

Routing of the top of ``top-5`` (clock tree and hold repair on views of
``tile-4``), on 6 threads for global routing and repair.

Global routing
--------------

Global routing found overflow at first and cleared it in 16 extra
iterations; the top uses 14.5% of the routing resources::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 16/50
    Total          5862462        852035           14.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 578010 um

Setup repair on the global-route parasitics, over the worst 20% of 1,659
endpoints, recovered most of the clock gate enables by Vt swaps and sizing
(313 Vt swaps, 118 cells sized up, 50 buffers)::

       0* | ... | -201.760 |   -15945.4 |   -86407.9 |   1659 | g_stream\[6\].u_capture.u_wd_gate.u_icg/ENA
    final | ... |  -24.051 |      -34.8 |      -85.5 |      7 | g_stream\[2\].u_config.u_drop_gate.u_icg/ENA

Hold repair then added 4 buffers and stopped on the stream inputs::

    [INFO RSZ-0046] Found 748 endpoints with hold violations.
        0 | ... | -63.349 | -11759.026 | u_ingress.in_data[500]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=======================  ===========  ==========  =======
Stage                    Setup (SS)   Hold (FF)   Cells
=======================  ===========  ==========  =======
after the tree           -216.2 ps    -8.9 ps     49,698
global route             -201.8 ps    -63.3 ps    49,698
repaired                 -50.2 ps     -63.3 ps    50,411
=======================  ===========  ==========  =======

The hold of the stream inputs came back at global route: the tree stage's
repair met it on placement parasitics, and the routed clock branch of the
west strip is slower again. 8,905 buffers are already on those paths, and
the repair stopped at its buffer limit.

Detailed routing
----------------

The first detailed route, inside the same stage on 6 threads, finished 40% of
its first iteration in 12 minutes and held 18.8 GB; it was stopped. Detailed
routing is now a stage of its own on the global-route database, on 14
threads, and stops after its fourth iteration.

At the end of this pass the second detailed route had run 32 minutes on 14
threads and held 24.5 GB, and its log had not yet reported the end of its
first iteration. It was stopped with the session, so the top has no routed
database, GDS or sign-off run from this pass. Next, in order: the detailed
route (``make top-route``), ``make top-final``, the top's whole
``signoff run``, then ``make flat-timing fourstate-top scan-top vt-top
ir-maps-top layout-image-top``.
