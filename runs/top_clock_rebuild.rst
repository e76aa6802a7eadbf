Top: clock stage rebuild with span splitting and H-tree rules
=============================================================

The top was rebuilt from its clock stage on the 139a2a6 placement with three
changes to ``flow/cts_top.tcl`` (``runs/top_clock_rebuild.diff``):

- a gated net is given its own tree when its registers span more than 30 um,
  not only above 32 registers (the 16-register net of 40 um in the open clock
  slew row),
- registers on a tree-builder net wider than 45 um move to the nearest leaf
  net below the same tap or gate (73 registers on 6 nets, among them the
  synchronizer flop on the 101 um net),
- the trunk, root, gate outputs and H-tree nets (47) get a rule of double
  width and spacing.

A first try put the top's clock nets on M6 and M7 alone. The global router
takes one layer range for all clock nets, and a leaf net in the strip then came
out about 100 ps late at FF, which hold repair could not mend (-55.9 ps left),
so the range went back to M4 to M7. Moving split registers behind buffers of
their own, and then hanging those buffers on earlier nets, made the late end
worse (509.7 and 553.4 ps at SS) and was dropped for the moves above.

=========================  =========  =========  =========
figure (SS)                139a2a6    rebuild    note
=========================  =========  =========  =========
leaf spread, clock stage   17.1       16.5       estimated
skew, clock stage          99.2       133.9      SRAMs 366 to 407 ps
setup at global route      +97.4      +30.3
hold at global route       +0.4       -4.1       1,764 hold buffers
detailed route             17 min     192 min    45 violations left
=========================  =========  =========  =========

Detailed routing at 10 threads took 3 hours 12 minutes and ended with 45
violations (42 on M5, 3 on M4, all "Rect Only"), against 17 minutes and none
for the same placement without the H-tree rule, so the rule is the likely
cause. The run was stopped there: extraction, the ECO and sign-off were not
run, and the flow keeps the clock stage of commit 139a2a6. The span splitting
is still the fix for the open clock slew row, to be tried again without the
wide-wire rule.
