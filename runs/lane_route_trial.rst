Lane: trial global route
========================

``make route-trial`` routes the placed lane globally on M2 to M5 (clocks on M4
and M5) with the platform's 0.25 layer adjustment, and stops if any edge
overflows. It took 15 s.

::

  M2   226475   45940   20.28%   0 / 0 / 0
  M3   289298  100542   34.75%   0 / 0 / 0
  M4   222358   28549   12.84%   0 / 0 / 0
  M5   210730   29994   14.23%   0 / 0 / 0
  Total wirelength: 142580 um

There is no overflow, but only at 28% utilization, since the lane RTL is not
yet at its planned size; the trial must be repeated once it is. The 53% of the
specification has not been routed.

Timing fell from 62.6 ps (functional paths, placement estimate) to -151.1 ps
with global-route parasitics. The worst path starts at the align stage's
``read_swap`` register, which selects the word order for all four patch rows
and so fans out to about 500 loads in both pin channels. Its buffer tree
crosses the lane twice:

::

  place1249/Y (BUFx2)    34.3 fF    63.8 ps
  place1247/Y (BUFx10)    0.9 fF   198.0 ps
  ...
  target_patch[29]/D                       -151.1 ps slack

Repair after global routing, or a copy of the register for each channel in the
RTL, should recover it. Neither is in the flow yet.

=================================  =========  ============
figure                             placement  global route
=================================  =========  ============
WNS without scan_en (ps)           62.6       -151.1
TNS without scan_en (ps)           0.0        -18,304
overflow (edges)                   -          0
=================================  =========  ============
