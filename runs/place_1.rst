.. ============================================================================
.. place_1.rst   first placement, centre fence held through legalization
.. ============================================================================

======================================
Run place_1: centre fence and setup
======================================

The first full-size placement (``UPDATE_QUEUE_DEPTH`` 8, outline 185.058 x
123.390 um) kept the centre region as an exclusive fence through global and
detailed placement. After detailed placement the slow corner read as follows
(``3_detailed_place.rpt``)::

    detailed place report_tns
    tns max -39649.73
    detailed place report_wns
    wns max -329.02

The paths ran inside the matcher. Global placement had spread the matcher
over the whole fence, but the legalizer then packed the matcher's cells into
the corners of the region, moving them 20 um on average, and the phases from
the grant registers through the accept arbiters grew by the wire.

The fence now shapes global placement only. ``fence_release.tcl`` removes it
before the first detailed placement, so legalization moves cells locally.
The next run, place_2, met setup.

The following table gives the figures before and after.

=========  ==========  ============  =========================
Run        WNS (ps)    TNS (ps)      Centre fence
=========  ==========  ============  =========================
place_1    -329.0      -39,649.7     held through legalization
place_2    +94.9       0             global placement only
=========  ==========  ============  =========================

Hold, routing and DRC were not run at this stage.
