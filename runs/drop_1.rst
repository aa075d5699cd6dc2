.. ============================================================================
.. drop_1.rst   first full runs of the priority drop
.. ============================================================================

=======================================
Runs drop_1 and drop_2: the drop's flow
=======================================

Run drop_1 took the priority matching drop from a patched copy of commit
f01664a through the whole flow at 8 threads, by
``make -f eco/drop.mk drop-source drop-final``, with the drop's flow patch
(the port pacers mapped for area, the base's centre region) and the bench
patch of commit f936407, since the bench does not reach the flow. It ran
beside the base's sign-off run signoff_5 and the routing ECO trials on a
shared machine.

The frozen check on its placed database failed. The pin placer places the
pins from the drop's own placement, and it moved 388 of the 414 signal
pins against the base (``arr_data[0]`` from y 106.656 to 105.504 um) and
changed the order of 348, although each stayed in its group's span::

    FAIL  frozen       1 of 3 items passed, 138 s
            fail pins: 388 changes: arr_data[0] (was M4 182.166 106.656 182.25 106.68, is M4 ...
            fail pin_order: 348 changes: arr_data[0] (was right edge after arr_data[16], ...

The drop now places its pins as the base has them. They are written from
run full_4's final database into ``eco/credit_scheduler_pins.tcl``
(``make -f eco/drop.mk drop-pins``, ``flow/scripts/write_pins.tcl``), and a
hook after the pin placer puts every pin back and writes the placed
database again (``flow/scripts/pins_from_base.tcl``). A first form placed
the pins at floorplan through the flow's footprint script, but the place
stage drops that setting and the pin placer then aborted on the fixed
pins. Run drop_2, from commit 709bc54 at 4 threads, passes the frozen check
on its placed database::

    PASS  frozen       3 of 3 items passed, 117 s

Run drop_1 went on to routing so that the drop's routing, timing and
electrical figures are known. The following table gives both runs. Timing
at placement is at the slow corner on placement parasitics, and at global
routing the worst of both corners on global-route parasitics
(``flow/scripts/report_grt.tcl``).

=====================================  ===============  ===============
Figure                                 drop_1           drop_2
=====================================  ===============  ===============
Pins                                   pin placer       base's
Synthesized area (um2)                 9,178.7          9,178.7
Utilization at floorplan               58.1%            58.1%
Placed cells                           77,171           77,172
Utilization at placement               56.4%            56.4%
Centre density at placement            73.3%            73.4%
Setup WNS at placement (ps)            +64.9            +74.3
Matcher phases at placement (ps)       +113.8           +148.9
Setup WNS at global routing (ps)       +4.3             see below
Hold WNS at global routing (ps)        +4.4             see below
Matcher phases at global routing (ps)  +68.3            see below
Overflow at global routing             0                see below
Cells after global routing             80,144           see below
=====================================  ===============  ===============

In both runs the worst setup path at placement runs from the tick receiver
to a pacer's bucket, which the pacers' area mapping slowed, as run
drop_trial_2 predicted (183.4 ps without it). At global routing it is
still a pacer bucket (+4.3 ps in drop_1).

Detailed routing of run drop_1 took its passes from 24,204 violations to
2,452, 1,521 and 76 in 2 h 27 min, against 19,608, 1,926 and 1,283 in run
full_4, which routed fewer cells at a lower density in the centre.
