Top: second route, ECO and sign-off
===================================

This run took the top from synthesis to GDS with the fixes of the first
sign-off run (see `top_first_signoff`): the reset synchronizer change, the dense
M8 and M9 grid, the clock gates placed and sized at their registers with trees
of our own below them, 50% slew and 30% capacitance margins after global route
with a second design repair after hold repair, and the scripted ECO stage. It
ran at 10 threads.

=============================  ==============  ==============  ==============
figure (ours, SS; hold FF)     clock tree      global route    extracted
=============================  ==============  ==============  ==============
setup WNS (ps)                 +136.1          +97.4           +115.5
hold WNS (ps)                  +9.9 (SS)       +0.4            +7.9
cells (no fill, decap, taps)   14,872          18,690          18,964
cell area (um²)                2,423           2,774           2,794
=============================  ==============  ==============  ==============

Before repair at global route, setup was +2.2 ps and hold -67.9 ps at 1,442
endpoints (the first top: -80.7 ps and -192.9 ps at 1,955). Repair added 1,484
buffers for slew and capacitance and 2,274 hold buffers, with no overflow, in
11 minutes. The detailed route took 16 minutes with no violations.

At the clock stage, with estimated parasitics, the top's flops spread 66.4 ps
(450.3 to 516.6 ps at SS), the field SRAMs' clock pins sat at 417.4 to 442.2
ps, and the leaves (taps and lane pins) spread 17.1 ps against 15.

ECO
---

The ECO stage extracts the routed top in a session of its own, then reads that
SPEF, repairs and reroutes. Extracted before the ECO, the top had setup +123.0
ps and hold -0.8 ps at FF. Three tries:

- A hold margin of 30 ps could not be reached on part of 5,017 endpoints. The
  repair's tries and rollbacks left 5,828 cells renamed or moved and 10,369
  nets to reroute, so the run was stopped and the margin set back to the
  flow's 10 ps.
- With 10 ps it added 274 hold buffers and rerouted 546 nets. The router then
  stopped at once on ``DRT-1231`` (``u_field.ram_write_data[1005]`` SE pin
  without an access point, a net the ECO had not touched).
- The stage now destroys such a net's wires and routes again. One such net
  (``net456``) was rerouted, and the detailed route ended with no violations
  after four passes, 19 minutes in all.

The lane's ECO trial of the previous state extracted in the same session and
broke the connectivity of untouched nets, because extraction drops the router's
patches from the database. Extraction now runs in its own session. A trial of
the stage on the first routed top (295 hold buffers, 872 nets rerouted) then
routed with no violations in 48 minutes at 3 threads; it left hold at -24.8 ps
there, so the stage is judged on this top alone.

Sign-off
--------

The ECO stage first ended with hold -4.9 ps in our own figures and 18 clock pins
over the slew limit, so two steps were added to it, each from a report: driver
sizing for clock pins over 60 ps at SS (64 drivers in two rounds) and delay
buffers at the lanes' scan inputs until each keeps 70 ps of hold in the top's
view (20 buffers), because flat timing read those inputs up to 46 ps worse at
FF than the lane's view (-8.1 ps flat on ``u_lane3``). Resized clock cells stand
FIRM, so the stage frees them for legalization; the first try without that left
them overlapping their neighbours.

The full ``signoff run`` on the result (``runs/signoff.csv``):

===========================  ==============================================
check                        result
===========================  ==============================================
slack (42 items)             pass: setup +116.2 ps, hold +1.9 ps
drc, lvs, routing            pass (DRC 21 minutes at ``-j 6``)
crossings, structure         pass
electrical                   pass
clocks                       open: 18 of 3,829 register clock pins over 60 ps
                             at TT, worst 150.1 ps
ir                           open: 4.69% VDD, 4.70% VSS at the lanes' centres
all others                   pass (28 in all)
===========================  ==============================================

The first run of this build came before the pending rows and ended SIGNOFF FAIL
on the same two checks; the second, with the rows, SIGNOFF OPEN.

Our own checks on the same build: flat timing meets at every mode and corner
(setup +69.3 ps at SS, hold +1.9 ps at FF); tap spread 34.7 ps and skew 162.4
ps at SS against 15 and 100, insertion 583.3 ps against 595; hold buffers 9.3%
of cell area, SLVT 3.9% of cells; idle power 3.8% of full load; IR sum with the
lane 4.99% against 2.5%.

The remaining clock-slew pins sit on two nets that need splitting at the clock
stage (a 101 um leaf net from the tree builder and a 40 um gated net of 16
registers), and the tap spread comes with the routed H-tree; both are for the
next clock stage, not for the ECO.
