PME specification
=================

PME is a PatchMatch engine for dense correspondence. For every pixel of a
192 x 64 reference tile it refines a 16-bit offset into a 64 x 256 target
window, over a number of alternating forward and reverse scanline passes.
Four identical lanes (``pme_lane``) do the pixel work, and the top level
(``pme_top``) holds the offset field, the streams, the register port, the
sequencer and the clock tree root. The process is ASAP7 and the core clock is
850 MHz (1176 ps).

The ports, registers and stream formats are in :doc:`interface`. This document
gives the algorithm bit for bit, the lane and top microarchitecture, clocks,
resets and the floorplan. The reference model (``model/pme_model.py``) follows
the algorithm section exactly.

Algorithm
---------

Coordinates
~~~~~~~~~~~

A reference pixel is ``(x, y)`` with ``x`` in 0..191 and ``y`` in 0..63. A
target pixel is ``(u, v)`` with ``u`` in 0..255 and ``v`` in 0..63. Rows of the
tile and of the window are aligned, and the tile sits 32 columns into the
window, so offset (0, 0) maps reference column ``x`` to target column ``x + 32``.

An offset is two signed 8-bit components, ``dx`` in bits 7..0 and ``dy`` in bits
15..8, in two's complement.

Patch
~~~~~

The cost of a candidate is the sum of absolute differences of 8-bit luma over
a patch of 4 rows by ``W`` columns, where ``W`` is the RTL parameter
``PATCH_W`` (4 to 8, set to 8 after the first synthesis, see below). With ``h = floor((W - 1) / 2)`` the patch of
pixel ``(x, y)`` starts at

* ``rx0 = clamp(x - h, 0, 192 - W)``
* ``ry0 = clamp(y - 1, 0, 60)``

and covers reference columns ``rx0 .. rx0 + W - 1`` and rows ``ry0 .. ry0 + 3``.
So the patch normally covers one row above the pixel and two below, and ``h``
columns to the left. At the tile edges the whole patch is shifted inwards;
no pixel is replicated. ``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``.

Candidates
~~~~~~~~~~

Seven candidates are scored for each pixel. The neighbour candidates follow
the pass direction.

========  ====================================  ===========================
index     forward pass                          reverse pass
========  ====================================  ===========================
0         current offset of the pixel           same
1         winner of ``(x - 1, y)``              winner of ``(x + 1, y)``
2         winner of ``(x, y - 1)``              winner of ``(x, y + 1)``
3 to 6    current offset plus a random          same
          displacement of radius 32, 16, 8, 4
========  ====================================  ===========================

The current offset is the one that the previous pass stored for this pixel;
in the first pass of a tile it is (0, 0). A neighbour's winner is the one
decided in this pass. Where the neighbour lies outside the tile (``x = 0`` or
``y = 0`` in a forward pass, ``x = 191`` or ``y = 63`` in a reverse pass) the
candidate takes the current offset instead.

Each candidate ``(cx, cy)`` is made legal in two steps, on full-width signed
values:

1. Saturate each component to -128..127.
2. Clamp it so that the target patch lies inside the window:
   ``dx = clamp(cx, -(rx0 + 32), 224 - W - rx0)`` and
   ``dy = clamp(cy, -ry0, 60 - ry0)``.

The legal offset is the one that is scored and the one that is stored if it
wins. Both clamp ranges contain zero, so clamping a value that is already in
-128..127 keeps it there. Only the ``dx`` of a random candidate can saturate,
since ``|cy|`` is at most 60 + 31. The target patch starts at ``tx0 = rx0 + 32 + dx`` and
``ty0 = ry0 + dy``.

Cost and selection
~~~~~~~~~~~~~~~~~~

::

   cost = sum over i in 0..3, j in 0..W-1 of
          | ref[ry0 + i][rx0 + j] - win[ty0 + i][tx0 + j] |

The lowest cost wins. On equal cost the lower index wins, whatever order the
candidates reach the compare in. The cost fits in 13 bits for every ``W``.

Random displacements
~~~~~~~~~~~~~~~~~~~~

The displacements come from one lookup2 mix, the nine add, subtract, XOR and
shift rounds given as ``mix(a, b, c)`` in Appendix A of "Perfect Hashing in
FPGA" (Matušová). All arithmetic is modulo 2^32. The inputs are

* ``a = 0x9e3779b9 + x``
* ``b = 0x9e3779b9 + y``
* ``c = KEY + p``

where ``KEY`` is the key register and ``p`` the pass number (0 for the first
pass of a tile). After the mix, ``H = {b[3:0], c[31:0]}`` is a 36-bit value,
and the displacements are these fields of ``H``, each sign-extended:

=====  ======  ===========  ===========
index  radius  dx           dy
=====  ======  ===========  ===========
3      32      H[5:0]       H[11:6]
4      16      H[16:12]     H[21:17]
5      8       H[25:22]     H[29:26]
6      4       H[32:30]     H[35:33]
=====  ======  ===========  ===========

A displacement of radius R lies in -R..R-1. Random candidates are centred on
the current offset, never on a result of this pass.

Passes and tiles
~~~~~~~~~~~~~~~~

A tile runs ``P`` passes, where ``P - 1`` is held in the PASSES register. Pass
``p`` is a forward pass when ``p`` is even and a reverse pass when it is odd.
A forward pass visits rows 0 to 63 and each row left to right; a reverse pass
visits rows 63 to 0 and each row right to left. The winner of each pixel
becomes its current offset for the next pass, and after the last pass the
winners are returned on the output stream.

The four lanes split the rows. In band ``b`` (0 to 15, taken in pass order),
lane ``k`` takes row ``4b + k`` in a forward pass and row ``63 - 4b - k`` in a
reverse pass. Lane 0 always leads and lane ``k`` trails lane ``k - 1`` by two
pixel slots, so each lane's across-row neighbour has been decided by the lane
above it a few cycles earlier. Lane 0's across-row neighbour was decided by
lane 3 in the previous band and is read back from the offset field.

Because each pixel's candidates depend only on values decided earlier in the
scan order, the result is the same as a plain sequential scan of the pass. The
reference model is written that way.

Lane
----

A lane decides one pixel every seven cycles and evaluates one candidate a
cycle. Its state advances only in cycles where the slot enable from the
sequencer is set, so all four lanes, and the handoff registers between them,
hold together through any stall.

Slot and phases
~~~~~~~~~~~~~~~

A pixel slot is seven enabled cycles, phases 0 to 6. In the slot of pixel
``x`` the lane issues its candidates in the order 0, 3, 4, 5, 6, 2, 1 (one per
phase), builds the reference patch of the next pixel, and computes the next
pixel's hash. The slot before a row's first pixel is a build slot; for rows
after the first in a pass it is also the slot of the previous row's last
pixel.

Candidate pipeline
~~~~~~~~~~~~~~~~~~

The pipeline has six registers from issue to decision. A candidate issued in
phase ``p`` is decided at the end of phase ``p + 5``.

==========  =====================================================  ==========
stage       work                                                   register
==========  =====================================================  ==========
address     candidate select, saturation, clamp, eight bank        bank
            addresses                                              addresses
read        SRAM input register                                    SRAM
align       SRAM access, row rotation, word swap, pixel shift      4 x W px
difference  absolute differences, first adder level                partial
sum         adder tree                                             cost
select      compare with the running best by cost then index       decision
==========  =====================================================  ==========

The bank address register feeds the SRAMs, which capture it again at the next
edge. While the lane is stalled the address register holds, so the SRAMs read
the same word again and their output stays valid for the align stage.

The along-row candidate (index 1) of pixel ``x`` is issued in phase 6. Pixel
``x - 1``'s last candidate was issued in phase 6 of the previous slot and
decided at the end of phase 4; its winner is copied to the along-row register
at the end of phase 5 and used in phase 6. The loop from one decision to the
next pixel's along-row decision is seven cycles, and phase 5 is its one spare
stage. The same copy at the end of phase 5 loads the winner output register,
so a winner reaches the handoff register one cycle later and the next lane's
input register two cycles later: three cycles after the decision.

Window memory
~~~~~~~~~~~~~

The window is held in eight fakeram_256x64 macros of 64-bit words (8 pixels).
Bank ``2 * (v mod 4) + (w mod 2)`` holds window row ``v`` and 8-pixel word ``w``
(``w = u div 8``) at address ``16 * (v div 4) + (w div 2)``. A patch of four rows
and at most eight columns starting at ``(tx0, ty0)`` touches four row phases
and the two adjacent words ``w0 = tx0 div 8`` and ``w0 + 1``, so it reads every
bank exactly once. Where ``w0 = 31`` the second word is not needed and its
address is left to wrap.

Align picks, for patch row ``i``, the even and odd bank of phase
``(ty0 + i) mod 4``, orders the two words as ``w0`` then ``w0 + 1`` (a swap when
``w0`` is odd) and takes bytes ``s .. s + W - 1`` of the 16 with
``s = tx0 mod 8``.

A 128-bit fill beat carries 16 pixels of one window row, words ``2j`` and
``2j + 1`` for beat ``j``, and writes both banks of its row phase at address
``16 * (v div 4) + j`` in one cycle. Window fill happens only between tiles.

Reference memory and patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Reference rows are held in one fakeram7_64x256 macro. It has ten row slots of
six 256-bit words (32 pixels) at address ``6 * s + word``, 60 of its 64 words.
A row takes slot ``q mod 10``, where ``q`` is the row's position in the pass
(``q = y`` forward, ``63 - y`` reverse). The lane writes a word when the
second beat of its pair arrives (beat ``2w`` fills bits 127..0 and ``2w + 1``
bits 255..128).

Ten slots let the stream run a band ahead of the slowest lane. With eight,
the row that lane 0 frees at the end of a band is the first row that lane 1
needs about 14 cycles later, and the stream can't deliver it in time at every
band change without stalls. The sequencer accepts a reference row only when
every lane has finished with the row ten positions before it.

The patch register of the next pixel is built in the slot before its own:
in phases 3 to 6 the lane reads one word for each patch row and shifts one new
column in (from the right in a forward pass, from the left in a reverse pass).
Where the clamp holds ``rx0`` still, the patch is kept as it is. For a row's
first pixel the whole patch is loaded from word 0, bytes 0 to W-1 (forward),
or word 5, bytes 32-W to 31 (reverse). The built patch moves to the
difference stage's patch register at the end of phase 2 of its own slot, when
the first of its candidates reaches that stage.

Hash
~~~~

The hash unit runs two of the mix's nine rounds a cycle in phases 0 to 4 of
the slot before the pixel's slot, and holds ``H`` for the pixel's slot.

Patch width
~~~~~~~~~~~

The patch width moves the lane's size most, through the align and SAD stages,
and leaves the throughput unchanged. We set it from the first synthesis of
the lane (``make`` target ``build/pme_lane/1_synth.v``, the same RTL at each
width):

=======  =======  =====
PATCH_W  cells    flops
=======  =======  =====
4        11,005   1,440
6        13,316   1,668
8        15,259   1,896
=======  =======  =====

The plan expected about 21,000 cells a lane as placed, so ``PATCH_W`` is 8,
the width nearest to it. Placement adds buffers, scan and repair to these
counts.

Top
---

Offset field
~~~~~~~~~~~~

The field is held in four fakeram7_256x256 macros. Field SRAM ``j`` holds rows
``y`` with ``y mod 4 = j``, twelve words of 16 offsets a row (offset ``i`` of a
word in bits ``16i + 15 .. 16i``), at address ``12 * (y div 4) + (x div 16)``.
A lane's row always lies in one field SRAM. The top reads each lane's current
offsets a word ahead of use and collects its winners sixteen at a time for
write-back. Lane 0's across-row neighbour is read from the SRAM that lane 3
writes, where lane 3 stored that row more than a thousand cycles before. In
the first pass the current offsets are zero and are not read.

A pass starts only when every write of the previous pass has landed.

Sequencer and slot enable
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer counts global slots from -1 (lane 0's first build slot) to
3077 (lane 3's last pixel), seven phases each, and starts lane ``k``'s row of
band ``b`` in global slot ``2k - 1 + 192b``. The slot enable is cleared only
in phase 0, and only while some lane would start a row whose four reference
rows are not all written, or a lane's current offsets or neighbour offsets for
the coming pixel are not ready, or a write-back buffer is full. After the last
slot the enable stays set until the lanes' pipelines are empty.

Input stream
~~~~~~~~~~~~

The input stream is broadcast to the four lanes. Window beats are accepted
one a cycle. A reference beat that completes a 256-bit word is accepted only
in phases 0 to 2, when the lanes' reference SRAMs are not being read for the
patch, so the lanes need no write queue.

Clocks and resets
-----------------

========  =========  =================================  ======================
clock     port       period                             logic
========  =========  =================================  ======================
clk       clk        1176 ps (func), 5000 ps (shift)    everything but the
                                                        register front end
clk_reg   clk_reg    5000 ps                            register front end
========  =========  =================================  ======================

The clock enters at the west edge and reaches the gate cluster at the die
centre: one ICG for each lane, one for the strip's gated logic and one for
the always-on logic (register file, sequencer, gate-enable registers,
synchronizers). All six are the same cell, so every branch has the same delay.
The lane and strip gates are open while a tile is in progress, and all gates
are forced open while the core reset is asserted and for four cycles after it,
so that the synchronous reset reaches every flop.

Each clock has its own reset pin. Each reset synchronizer is two
DFFASRHQNx1 flops, asserted asynchronously and released on the second edge,
kept out of the scan chains and held inactive in scan shift. Every other flop
that needs a reset has a synchronous one. The outputs ``in_ready``,
``out_valid`` and ``reg_ack`` are gated by the synchronizer of the logic behind
them, so they drop within gate delays of that reset pin.

The register port crosses to the register file by a four-phase request and
acknowledge over two-flop synchronizers. The clk side's acknowledge register
and read-data register are not cleared by the core reset while the request is
up, so an acknowledge never falls while ``reg_req`` is high, and ``reg_ack``
never changes asynchronously on a core reset. The register file performs no
access while the core reset is asserted, so a request that arrives during the
reset waits and is performed once, after it. See :doc:`interface` for what
each reset does at the ports.

Floorplan
---------

The die is mirror-symmetric about both axes. A horizontal strip about 100 um
tall runs across the die at mid-height and holds the top's logic and its four
field SRAMs in one row, with the tree root at the centre. The lanes sit two
above and two below it: ``u_lane0`` north-west (R0), ``u_lane1`` north-east
(MY), ``u_lane2`` south-east (R180), ``u_lane3`` south-west (MX). Each lane is a
rectangle about 1.4 times taller than wide, with every pin on the short edge
that faces the strip (south in R0), so one pin assignment serves all four
placements. The input stream, register port, clocks, resets and scan pins
are on the west edge and the output stream on the east edge, within the
strip's height.

In a lane (R0), the eight window SRAMs form a block across the north end,
four columns two SRAMs high, in two facing pairs around two pin channels of
about 14 um that open south onto the datapath band. The band runs across the
south end beside the pin edge and holds the reference SRAM with its pins
towards the datapath. No macro is turned by 90 degrees.

We define utilization as standard-cell area (with taps) over the core area
outside macros and their halos, and start each lane at 53%. Lanes route on M1
to M5, the top on M1 to M7 (M6 and M7 over the lanes), and M8 and M9 carry
only power, fed from bump sites at most 50 um apart on each rail. The 2.5%
static drop is shared as 0.5% inside a lane and 2.0% at the top.
