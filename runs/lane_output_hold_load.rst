Lane output hold at the load that the top gives
================================================

On the build of commit 942bc8c, ``make boundary-timing`` put the lane's side
of the output budget 12.8 ps short at FF (``u_lane3/win_offset[4]``, 57
``win_offset`` ports of the four lanes under the budget), while the lane's
own ``signoff`` gave the same outputs +20.8 ps against the same budget. The
two readings had been put down to different clock references
(`lane_boundary_timing`_). This record finds the cause, changes the lane's
constraints and gives the build made with the change.

Cause
-----

The lane's SDC gave every output one load, 23 fF (130 um of strip wire and a
register pin), for setup and for hold alike. At the top the handoff and
winner registers stand beside the lane's pins, so a ``win_offset`` pin
drives a register pin and a few um of wire. The lane's output buffer
(a BUFx2) into 23 fF is about 22 ps slower at FF than into that light load,
and for hold a slow output is the optimistic case.

An sta session on a lane made by ``make`` of commit 10e503f in an empty
folder, at global route (the same lane as that of the build of commit
942bc8c, whose three Liberty views it reproduced byte for byte once routed),
with estimated parasitics, read the output hold of
``win_offset[4]`` at FF with three loads on every output:

==================  ====================  ============
load on outputs     ``win_offset[4]``     next worst
==================  ====================  ============
23 fF               +8.98 ps              +9.92 ps
2 fF                -13.25 ps             -12.31 ps
0.7 fF              -13.83 ps             -13.09 ps
==================  ====================  ============

The light loads give the flat timing's figure (-12.8 ps on the same port of
u_lane3), so the lane alone had been timed for hold at a load that the top
never gives.

Change
------

Commit 87615b2 sets the outputs' load by analysis type in
``constraints/pme_lane.sdc``: ``set_load -max`` of 23 fF as before, and
``set_load -min`` of 1 fF (``pme::lane_load_min``), a register pin beside the
lane's pin. The lane's flow reads the same SDC, so its hold repair now
repairs the outputs for the light load; signoff's lane run reads it too. The
timing views are written at load 0 and indexed by load, as before. On that
lane of commit 10e503f at global route, the new SDC read -13.83 ps on
``win_offset[4]`` (1.43 fF with its wire) and kept 23 fF for setup.
``signoff run --early`` on that lane's placed database with the new SDC
passed ``sdc``, ``constrained`` and ``exceptions``.

Build
-----

Both levels were made by ``make`` of commit 87615b2 in an empty build folder,
from synthesis, at the pinned thread counts (lane 4, top 10); the lane's
views were then committed (commit 15a0f72), and both ``signoff`` runs were
made on 15a0f72 with ``--record``.

===================================  ====================  ====================
lane, figure                         build of 942bc8c      build of 87615b2
===================================  ====================  ====================
hold endpoints at the clock stage    765                   782
hold buffers at the clock stage      1,191                 1,217
output hold at FF, signoff           +20.8 ps (23 fF)      +17.1 ps (1 fF),
                                                           ``win_offset[14]``
setup at SS, signoff                 +71.0 ps              +30.0 ps
                                                           (``read_swap`` to
                                                           ``target_patch[235]``)
hold at FF, signoff                  +9.9 ps               +9.7 ps
verdict                              OPEN, 28 passed       OPEN, 28 passed
                                     (goals)               (goals)
===================================  ====================  ====================

The lane's setup fell by 41 ps on the same paths (the ``read_swap`` fan-out
into the target patch registers), with the layout moved by the extra hold
buffers; it still passes at every corner. Why those paths lost that much
was not traced.

.. _lane_boundary_timing: lane_boundary_timing.rst
