Ring station region narrowed to its eastern half (stopped at global placement)
==============================================================================

top-place-19 found the ring station's region (x = 100 to 200 um, 98 rows from 30 rows up the band) used only in its
eastern half: x = 100 to 150 um held no ring cell and 1% of its area in other cells. This run narrowed the region to
x = 150 to 200 um, with the flow of f38b938 otherwise, from the floorplan of top-place-19 on three threads.

Global placement stopped at once on the region::

   [INFO GPL-0015] Region area:                  1323.106 um^2
   [INFO GPL-0017] Fixed instances area:         1230.115 um^2
   [INFO GPL-0018] Movable instances area:        324.727 um^2
   [ERROR GPL-0301] Utilization 349.201 % exceeds 100%.

The placer counts 1,230 um2 of the narrowed region as taken by fixed instances, so the 992 ring cells (325 um2)
do not fit. What those fixed instances are was not traced. The region stays at x = 100 to 200 um in the flow; a
narrower one needs that area found first.
