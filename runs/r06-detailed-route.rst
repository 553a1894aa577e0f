r06: detailed route of the frozen RTL
=====================================

Detailed routing of the r05 database. It decided that the tag macros must not
stand turned: their pins cannot be reached cleanly, and the next floorplan
places them upright (R0 or MY) in the channel.

First attempt
-------------

The router found no access to pins of the turned tag macros and stopped in
pin access (``8_2_route.log``)::

    [ERROR DRT-0073] No access point for u_ctx.g_way\[0\].u_tag_ram.g_tag.u_macro/rd_out[0] (fakeram7_64x28).
    [ERROR DRT-0073] No access point for u_ctx.g_way\[2\].u_tag_ram.g_tag.u_macro/rd_out[0] (fakeram7_64x28).
    Error: route.tcl, 21 DRT-0073

Turned by 90 degrees, a tag macro's M4 pins lie 48 nm apart along a
horizontal edge under the macro's M4 obstruction, and the kit's M4-M5 via has
an M4 enclosure 46 nm wide along that edge, so a via on one pin touches its
neighbour.

Second attempt
--------------

``flow/route.tcl`` adds an M4-M5 via with its M4 enclosure turned along the
cut's other axis, which gives every pin an access point. The router then ran,
but the vias of neighbouring pins, 48 nm apart, break the V4 cut spacing
rule, and further passes hardly clear them. From the router's own reports
after passes 5 and 10 (``8_2_route_drc.rpt-5.rpt`` and ``-10.rpt``):

====================  ==========  ===========
Marker                pass 5      pass 10
====================  ==========  ===========
all                   250         159
V4 cut spacing        n/a         153
shorts                n/a         3
M2/M3 end of line     n/a         3
====================  ==========  ===========

All 153 cut spacing markers sit along the pin edge of the south tag macro
(y = 118.3 um, x = 63.0 to 63.4 um and beside). The remaining six markers lie
near the ``rx_`` pins on M2 and M3. The route stage stops after ten passes for
that reason.

Fix for the next run
--------------------

Place the tag macros upright, stacked in the channel with their pin edge (the
west edge, or the east edge when mirrored) facing the channel's logic, as the
state macros already are, and drop the extra via. The floorplan check's
orientation rule for the tags changes with it.

Not checked
-----------

A third routing run of the same database was in progress when the session
ended; fill, GDS and the whole sign-off run have not been made on a routed
database yet.
