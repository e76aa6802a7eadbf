Top: wire-length limit on the broadcast nets (rejected)
=======================================================

The release build misses the top's share of the lane input budget by up to
144.5 ps at SS (``make boundary-timing``). Its worst path runs from the
strip register ``fill_data[100]`` through an inverter and one BUFx8 over the
strip to ``u_lane2``, with 321 ps of delay on the wire into the lane's first
cell. The same nets at placement (the preview build's ``6_dplace``, our own
timing script at SS with placement parasitics and ideal clocks) show one
BUFx5 driving 83 fF over all four lanes, with 643 ps of slew at the far lane's
pin and 216 ps of wire delay.

Trial
-----

``repair_design -max_wire_length 100`` in the top's global placement, on a
copy of the preview build's ``4_pdn`` at 4 threads, then scan stitch and
detailed placement. Figures from the same timing script on each
``6_dplace``:

=====================================  ==============  ===============
figure                                 no limit        100 um limit
=====================================  ==============  ===============
``fill_data[112]`` at ``u_lane2``      349.8 ps        302.8 ps
worst lane input arrival, u_lane0      405.0 ps        405.6 ps
worst lane input arrival, u_lane1      468.1 ps        456.7 ps
worst lane input arrival, u_lane2      437.3 ps        413.0 ps
worst lane input arrival, u_lane3      413.2 ps        416.2 ps
cells after global placement           13,703          14,318
cell area after global placement       2,296.4 um2     2,452.5 um2
=====================================  ==============  ===============

The limit bought 47 ps on the ``fill_data`` nets with BUFx16f and BUFx12f
repeaters, but the worst arrivals at each lane hardly moved: they are
``ctl_key[24]`` and ``ctl_reverse``, whose delay is in the logic ahead of the
strip register, not on the wire. The 615 added cells (6.8% more cell area)
buy less than a third of the 144.5 ps that the budget misses, so the limit
was not taken into the flow. The budget miss stays listed with its cause.
