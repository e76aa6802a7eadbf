Lane pins off track when mirrored
=================================

The first top floorplan stopped when it placed ``u_lane1`` in MY:

::

  [ERROR MPL-0005] Couldn't align pin u_lane1/fill_row[5] from the RightWayOnGridOnly
  layer M5 with the track-grid.

The lane's south-edge pins were on its M3 (pitch 0.036 um, offset 0.009) and
M5 (pitch 0.048 um, offset 0.012) tracks. A copy mirrored about its vertical
axis at ``x`` puts a pin from lane position ``p`` at ``x + W - p``. With the
lane 101.304 um wide, the M3 pins need ``x`` to be 0.018 um past a multiple of
0.036 and the M5 pins need ``x`` on a multiple of 0.048, and no ``x`` is both.
The macro placer snaps to one layer and then finds the other off track.

The lane now places its pins on M5 alone (245 pins on 65 um of edge, about
five tracks apart on average), and the top placed all four lanes in R0, MY, R180 and
MX from the one pin assignment. The snapping moves each lane by up to 0.1 um,
so the channel between the lanes is 4.30 um rather than the 4.0 um of two
halos, and the mirror symmetry holds to about 0.2 um.

=======================  ==========  =========
figure                   before      after
=======================  ==========  =========
lane pin layers          M3, M5      M5
lanes placed at the top  1 of 4      4 of 4
=======================  ==========  =========
