Top ECO held to the lanes' input budgets
========================================

On the top of commit 64a87cf (`top_eco_stall`_), ``make boundary-timing``
met every budget but one, the top's setup side of ``u_lane2/fill_data[45]``
at SS (-12.6 ps). Commit d733b9a gives each strip input of a lane a maximum
delay at its budget point in the ECO (see Lane budgets in the constraints
notes), so that its setup repair mends such a pin and its hold repair does
not push one past the budget.

Build
-----

The build folder of `top_eco_stall`_ went on from its second clock trim
(``11_trim.odb`` of commit 64a87cf) with ``make`` of commit d733b9a at 10
threads: both ECO passes, the final stage, the GDS and the views. The lane is
that of commit 87615b2. The top of commit c49cca4 (`lane_pin_spread`_) was
built beside it, so both shared the 15 cores for most of the run.

=================  ======  ======================================================
stage              time    result
=================  ======  ======================================================
first ECO pass     1126 s  876 lane inputs held to a budget (budget points
                           869.7 to 871.9 ps at SS); setup repair found one pin
                           under it, ``u_lane2/fill_data[45]`` at -3.1 ps, and
                           mended it by one flavour swap (+13.9 ps); 20 clock
                           drivers sized, 474 hold buffers, 26 delay buffers at
                           the lanes' scan inputs, 1,033 nets rerouted; router
                           1,066, 52, 7, then 1
second ECO pass    3009 s  the first run stopped on the same pin without access
                           as in the build of commit 64a87cf
                           (``u_field.u_neighbour.word[19]$_DFFE_PP_/SE``); the
                           second rerouted 335 nets with 6 hold buffers more
                           and ended at 0
final              41 s    WNS +154.4 ps at SS, hold +6.1 ps at FF, 17,258
                           cells, 2,737.6 um2
=================  ======  ======================================================

Results
-------

``signoff run`` of the top with ``--record`` ended SIGNOFF OPEN with 26
checks passed, open on the same three items as before: the IR drop (the
``tool:`` row, 4.698% and 4.702% again), the lane's verdict and the die-area
goal.

``make boundary-timing``: every crossing meets flat, and the budgets hold in
every placement in both modes at every corner.

======  ==================  ==================  ==================
corner  flat (setup/hold)   top side            lane side
======  ==================  ==================  ==================
SS      285.4 / 105.2       4.9 / 13.3          101.0 / 66.1
TT      378.4 / 62.5        108.4 / 12.5        165.1 / 35.3
FF      431.7 / 33.0        162.1 / 6.3         201.5 / 8.1
======  ==================  ==================  ==================

(``func``; in ``shift`` the same but for the lane's setup side, 2,205.0 ps at
SS and more.) Our own checks all met: flat timing in ``func`` +30.0 / +300.8
/ +385.7 ps setup and +14.1 / +12.6 / +6.1 ps hold at SS / TT / FF; tap spread
6.3 / 3.1 / 4.6 ps; insertion 511.9 / 385.9 / 315.1 ps; skew 79.6 / 61.1 /
51.5 ps; hold buffers 6.5% of cell area; SLVT 4.8% of cells; idle power 4.9%;
IR sum 1.13% VDD and 2.05% VSS; scan shift and four-state pass.

.. _top_eco_stall: top_eco_stall.rst
.. _lane_pin_spread: lane_pin_spread.rst
