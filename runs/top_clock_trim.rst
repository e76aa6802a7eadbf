Top: clock trim on the routed database
======================================

``flow/clock_trim.tcl`` was run by hand on a copy of the routed top of commit
139a2a6 (``9_route.odb`` with its extracted ``9_route.spef``) at 4 threads, then
the result was extracted again and trimmed a second time. Arrivals are the
script's own, midway between early and late at each leaf's driver, in ps.

======================  =========  ================  ===================
figure                  routed     after one trim,   second trim,
                                   re-extracted      estimate
======================  =========  ================  ===================
leaf spread SS          39.9       17.9              8.4
leaf spread TT          34.3       15.0              7.6
leaf spread FF          30.7       14.3              11.1
local spread below taps 99.8       84.7              84.7
======================  =========  ================  ===================

The first round made 169 cells below the taps and 29 on the H-tree faster (a
faster flavour or a size up, nothing slower), and its reroute of the touched
nets took most of the stage's 49 minutes. The second round was not extracted.
The spread below the taps stays far above the 30 ps budget, since the trim only
speeds up cells whose registers are all late. The ECO, the views and sign-off
were not run on the trimmed database, and the stage is not in the make chain.
