Lane: first pass from placement to GDS
======================================

The lane went through scan stitching, its clock tree, global and detailed
routing, fill, GDS and its hand-off views (``make build/pme_lane/final.gds
lane-views``, 8 threads for routing). Detailed routing took 28 minutes and
ended with no violations. Four faults were found on the way and fixed before
the run recorded here.

Repair chased the scan enable at one clock period. The figures report of our
flow took the false path it sets on ``scan_en`` away again with
``unset_path_exceptions``, which also removed the SDC's four-cycle multicycle
from that port. Every repair after the first report then saw -953 ps on 1,827
scan-enable pins and spent its moves there. The report now reads the SDC again
after it. Repair of setup and hold in one ``repair_timing`` call showed the same
false figure, so the two are separate calls.

The router could not reach the lowest read pin of the upper window SRAM in each
column. That pin lies 48 nm above the SRAM's edge, and the lower SRAM's M4
obstruction began at the same edge:

::

  violation type: Metal Spacing
    srcs: inst:u_window.u_win0.u_macro net:u_window.u_win2.read_data\[0\]
    bbox = (17.8840, 111.0720) - (17.9080, 111.1200) on Layer M4

A gap of two rows (0.54 um) put the lower SRAMs' pins off the M4 tracks, and
the router stopped at once (DRT-0255). The gap is now eight rows (2.16 um),
the least that is a multiple of both the row and the M4 pitch. It makes the
lane 1.6 um taller.

The SRAM clock buffers and their nets had one name, which the sign-off netlist
reader refuses. The buffers are now ``clkbuf_sram_*``.

The SRAM clock pins leave the tree before it is built. Each SRAM then gets a
buffer beside its clock pin, fed from the tree net whose arrival comes closest
to the registers' mean less 50 ps. Four rounds correct the estimate from the
measured arrival and the best round is kept.

The first routed lane missed sign-off by 5.5 ps of setup on one endpoint (the
``read_swap`` fan-out that the trial route showed) and by four pins over the
320 ps slew limit, the worst a scan link across the window block at 400 ps.
Our own extraction gave the same -5.5 ps. From global route to extraction that
lane had lost 14 ps of setup, and those slews had been under the limit in the
global-route estimate. An ECO on the routed database (extraction, slew and
setup repair, the other cells locked, an incremental route) repaired both
before routing, but its detailed route began with over 500,000 markers where
about 100 nets had been changed, and then stopped with ``checkConnectivity
break, net win_offset[10]``. So the lane was run again from synthesis with the
margins in the repair after global route instead: 20% of the slew limit and
15 ps of setup. That run is the one signed off.

==============================  ============  =============  ==============  ==============
figure (SS, our flow)           clock tree    global route   extracted       first run
==============================  ============  =============  ==============  ==============
WNS (ps)                        +50.8         +71.2          +69.3           -5.5
hold WNS (ps)                   +9.5          +10.1          +2.2            +3.0
overflow (edges)                -             0              -               0
cells (no fill, decap, taps)    17,235        17,392         17,392          17,309
cell area (um²)                 2,195         2,229          2,229           2,209
hold buffers added              1,162         38             -               -
==============================  ============  =============  ==============  ==============

Detailed routing took 32 minutes on 6 threads and ended with no violations.
Clock arrivals in the views session (extracted, no clock driver), ps:

=======  ==================  ==================
corner   registers (mean)    SRAMs (mean)
=======  ==================  ==================
SS       182.6 (149 to 205)  112.7 (107 to 135)
TT       134.5               80.8
FF       107.2               62.7
=======  ==================  ==================

The SRAMs lead the registers' mean by 70 ps at SS rather than 50, because the
registers' mean rose by about 20 ps in repair after the SRAMs were hung. Over
every register and SRAM the spread is 98 ps at SS.
