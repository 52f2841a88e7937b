======================================
Event FIFO region and routing overflow
======================================

Global routing of the kept layout (run R1) leaves about 48 tracks over the
adjusted capacity on 35 to 43 gcell edges, all at the event FIFO region on
the west edge. The region is a square sized for the FIFO's 787 named cells
(its registers) at a density of 0.5, 208 um on a side. The FIFO's
combinational cells carry no unit name, join no group and crowd around the
square, so the routing demand there exceeds the edges of so small a box.

Two trial runs in a scratch copy (six threads, floorplan to global route)
made the region a tall strip along the west edge, 0.8 of the central
channel's height, at a lower density:

==============================  ==================  ========  ==========================
Region                          Box (um)            WNS (ns)  Overflow after repair
==============================  ==================  ========  ==========================
square, density 0.5 (R1, kept)  208 x 208           +0.60     48 tracks
strip, density 0.25             158 x 549           +0.76     1 track on 1 edge
strip, density 0.2              197 x 549           +0.70     13 tracks on 12 edges
==============================  ==================  ========  ==========================

The strip at 0.25 nearly clears the overflow and improves slack, but the
result is not monotonic in the density, and the layout was not taken through
detailed routing and sign-off in this session. The kept layout therefore
still has the square region, and the overflow stays open. The next layout
run should take the strip through the whole flow and judge it at sign-off.
