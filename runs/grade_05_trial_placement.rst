Grade 05: trial placement of the grade in the released outline
==============================================================

The first trial of each RTL change stopped at placement, with scan flops,
clock gates, OCV and uncertainty in, at ss (``make grade90-place`` and
``make grade90-reports``; the target is within about 5% of the period, so
-0.556 ns or better). The placed band of the floorplan check for 43 to 47%
routed is 39.4 to 43.4%.

==================================  ==========  ==========  =========  ==========
grade RTL                           placed WNS  global      placed     routed
                                    (ns)        route (ns)  util (%)   util (%)
==================================  ==========  ==========  =========  ==========
1.2 RTL, lane reserve 0.6 ns        +0.411      -0.238      44.87      48.62
lanes balanced, result register,    +0.589      +0.036      44.56      48.3 *
no lane reserve
and the CORDIC angles in two        +0.706      -0.280      43.30      48.60
halves (the frozen RTL of the
grade)
==================================  ==========  ==========  =========  ==========

\* routed with the tree's rule on every clock net, the second trial below.

Every trial was well inside the 5%. The global-route column is the place
stage's own estimate with ideal clocks. Placed utilization fell by 1.6
points, but routed utilization hardly moved: the placed cells of the last
RTL are 17,000 um2 fewer, and repair after the tree and on global routes
gave most of it back (routed minus placed is 70,000 um2, of which the clock
tree is 37,000 um2 and hold buffers 8,400 um2). The placed band assumes
48,000 um2 of growth, which the frozen design showed and the grade exceeds.

Clock tree rule. Three trees were routed on the same placement (the second
row's):

=====================================  ===========  =========  ============  ==========
tree                                   nets with    off-rule   runs over     routed WNS
                                       the rule     wire (um)  6 um          (ns)
=====================================  ===========  =========  ============  ==========
tree builder's levels (the default)    46 of 3,299  \-         4             -0.076
every level (``-apply_ndr full``)      1,914        3,377      41            -0.385
every clock net (``assign_ndr``)       3,366        13,381     136           -0.405
=====================================  ===========  =========  ============  ==========

With the rule on the leaves the router tapered the wires into the crowded
lanes and CORDIC pair for up to 207 um, and setup lost about 0.3 ns. The
grade keeps the tree builder's levels, and its clock report checks that
every net given the rule at the tree stage keeps it (record Grade 06 has
what it found).
