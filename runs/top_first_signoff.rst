Top: first sign-off run
=======================

The first routed top (the flow of commit af1852b, detailed route with no
violations) was streamed to GDS and put through ``signoff run`` with every check
but the function group (run in CI) and DRC (run on its own afterwards). It
failed six checks:

======================  ================================================================
check                   first failure
======================  ================================================================
structure               ``reg_addr[0]`` and ``reg_addr[1]`` unread, not listed
crossings               1,110 crossings between ``clk`` and ``clk_reg`` with no entry
slack                   setup -24.7 ps at SS (1 endpoint), hold -37.8 ps at FF (11)
electrical              178 pins over the 320 ps slew limit at SS, worst 501 ps
clocks                  28 register clock pins over 60 ps slew at TT (233 ps), port
                        skew 61.2 ps against 58.8 ps at SS on ``u_clocks.tile_enable_q``
ir                      drop 8.52% on VDD and 10.84% on VSS, against 2.0%
======================  ================================================================

The other sixteen passed, among them equivalence, the netlist against the RTL,
gate-level simulation, LVS, routing and the power grid's connectivity. Power
was 213.7 mW at TT on the workload, 210.8 mW of it in the lanes and SRAMs.

Causes and fixes
----------------

The two low address bits are ignored by design, so they are listed as unread
with that reason. The register port's crossings are a four-phase handshake, so
the request and acknowledge are listed as synchronizers and the address, write
data and read data as qualified by them. With those entries the crossing check
then found a real fault: the first stage of the core reset synchronizer also
fed the always-on clock gate's enable, through an OR with the second stage. The
OR held the enable high while the first stage could be metastable, but the
structure is not a clean synchronizer, so the enable now comes from the second
stage and a flop that loads a constant on the first edge (RTL change after the
freeze, for this report).

The drop came from the top's M8 and M9 straps. Each rail had one 1.6 um strap a
bump pitch (50 um) apart on each layer, which is 0.25 ohm/um at the 0.401
ohm/square that signoff uses, and each bump fed about 10 mA of lane current. M8
and M9 may not be wider than 2 um, so the grid now has M8 straps 2.7 um apart,
VDD and VSS alternating, and three M9 straps under each bump column, every
bump feeding all three.

The slew misses were on long nets in the strip whose extracted capacitance came
out about half again as large as the global route's estimate (an INVx3 at 91.5
fF), and the clock-pin slews on a leaf net 50 um across. Repair after global
route now keeps 50% slew and 30% capacitance margin, and the clock stage builds
clusters at most 40 um across.

The hold and setup misses followed clock skew that grew from the clock stage's
estimate to extraction (top flops 461 to 556 ps estimated, 472 to 678 ps
extracted). Two causes showed in the routed tree. The south branches of the
H-tree wound through the strip's south band beside the lanes' pins
(``clock_strip_s_1`` 185 um of wire, its northern twin 85 um), and the tree
builder, given the gated nets, put their first buffers beside the tap's root,
40 um from the registers, behind an ICGx1 that then drove the long wire with
225 ps of slew. A trial that started the clock on M5 made it worse at global
route (registers spread 230 ps against 146 ps on M4) and was dropped. The clock
stage now moves each gate to the centre of its registers, sizes it for them
(ICGx2 from 16, ICGx4 from 64), and builds the gated nets' trees itself: parts
of at most 32 registers within 30 um, each with a leaf buffer at its centre, and
one level of BUFx12 above more than six leaves. The tree builder keeps the tap
nets. At global route the registers then spread 136 ps, against 228 ps before,
and hold before repair was -55.7 ps against -199.0 ps (trials on the same
placement, estimated parasitics). The last hold and setup misses are left to a
scripted ECO on the routed database.

DRC was run on its own on the same GDS and passed in 62 minutes (73,868
markers in 18 rules that stock blocks also break, which signoff does not judge).
