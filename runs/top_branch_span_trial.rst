Top: branch span of the own trees (trial, not taken)
====================================================

In the build of commit 091490f the strip's latest registers sat behind own
trees whose gate drives its ``BUFx12`` branch buffers over long wires (211 ps
of slew at a branch buffer's input at TT). The branch level was split by
count only. This trial bounded each branch part to 40 um as well, and
placed each gate of an own tree at the centre of the buffers that it drives
(``runs/top_branch_span_trial.diff`` against ``flow/cts_top.tcl`` of that
commit).

Both runs started from the same placed top (the ``6_dplace.odb`` written
against the final lane views) with the same lane views, at 6 threads each:
the committed script and the trial, through the clock stage and global
route. Arrivals are the late rising edge at SS on global-route parasitics
(``estimate_parasitics -global_routing``), per strip tap, in ps:

==========================  ============  ============
tap                         committed     trial
==========================  ============  ============
always_sw spread            38.7          56.0
strip_ne spread             22.0          22.0
strip_nw spread             50.1          79.6
strip_se spread             36.9          32.4
strip_sw spread             135.8         93.2
strip flops, all taps       531.5 to 746  542.3 to 708
setup WNS at global route   100.0         56.9
hold at global route (FF)   -21.7         -22.3
==========================  ============  ============

At the clock stage the trial read 69.4 ps of spread over the strip's flops
against 59.3 ps. At global route it narrowed the south-west tap and widened
the north-west and ``always`` south-west taps, and lost 43 ps of setup. It
was not taken. The global-route estimates put the taps up to 80 ps apart,
which the routed top's trim closes to 10 ps, so they rank trials within a
tap and are not comparable with the routed figures. Neither run was routed.
