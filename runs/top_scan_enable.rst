Top: slack from scan_en
=======================

After detailed placement the top misses setup by 208.2 ps (TNS -711.6 ps) on
the lanes' views. Every failing path starts at the ``scan_en`` port:

::

  scan_en -> reset gating -> out_valid (out)      -208.2 ps
  scan_en -> ... -> u_lane2/scan_en               -204.1 ps
  scan_en -> reset gating -> in_ready (out)       -165.9 ps
  scan_en -> ... -> u_lane3/scan_en, u_lane1      -63.6, -59.5 ps
  scan_en -> SE of nine neighbour-word flops      -1.4 ps at worst

The flow SDC leaves ``scan_en`` free, so in func it is timed at the 1176 ps
clock with the port budget of 470 ps. The port to ``in_ready`` path is
combinational (``rst = second_qn & ~scan_en`` in the reset synchronizer), so
470 ps in and 530 ps out leave 141 ps for it across the strip. Into a lane,
the lane's view asks for ``scan_en`` 355 ps before the edge (its own tree to
1,668 SE pins), while the top's tree to 3,824 SE pins and four lanes takes
up to 450 ps after the 470 ps input delay. Repair brought the worst slack from
-932 ps to -208 ps; the rest is the budget, not the placement.

With ``set_false_path -from scan_en`` added only for the figure, both levels
meet the target:

=========================  ======  ======
WNS after detail (ps)      lane    top
=========================  ======  ======
all paths                  -3.8    -208.2
without scan_en            62.6    196.2
=========================  ======  ======

In sign-off ``scan_en`` is 0 in func and the shift clock is 5000 ps, so none of
these paths exists there. The flow SDC could time paths from ``scan_en`` at the
shift period (a multicycle or a maximum delay from the port), which keeps shift
hold repair and stops the flow from spending buffers on them. That SDC belongs
to the constraints, so it is unchanged here.
