PME interface
=============

Top-level ports
---------------

Every port but the clocks and the two reset pins is synchronous to the clock
named beside it, sampled and driven on its rising edge.

===============  ====  =====  ========  =======================================
port             dir   width  clock     function
===============  ====  =====  ========  =======================================
clk              in    1      \-        core clock, 850 MHz
rst_n            in    1      async     core reset, active low
clk_reg          in    1      \-        register port clock, 200 MHz
rst_reg_n        in    1      async     register port reset, active low
reg_req          in    1      clk_reg   four-phase request
reg_ack          out   1      clk_reg   four-phase acknowledge
reg_we           in    1      clk_reg   1 for a write, 0 for a read
reg_addr         in    16     clk_reg   byte address
reg_wdata        in    32     clk_reg   write data
reg_rdata        out   32     clk_reg   read data, valid while reg_ack is high
in_valid         in    1      clk       input beat valid
in_ready         out   1      clk       input beat accepted when both high
in_data          in    128    clk       16 pixels, pixel i in bits 8i+7..8i
in_last          in    1      clk       last beat of a row
out_valid        out   1      clk       output beat valid
out_ready        in    1      clk       output beat taken when both high
out_data         out   64     clk       4 offsets, offset i in bits 16i+15..16i
out_last         out   1      clk       last beat of a tile
scan_en          in    1      clk       scan shift enable, 0 in functional use
scan_in          in    16     clk       scan chain inputs (chain 3 on clk_reg)
scan_out         out   16     clk       scan chain outputs (chain 3 on clk_reg)
===============  ====  =====  ========  =======================================

Chains 0 to 2 of ``scan_in`` and ``scan_out`` are the top's chains on ``clk``,
chain 3 is the top's chain on ``clk_reg``, and chain ``4 + 3k + c`` is lane
``k``'s chain ``c``. Scan flops have only an inverted output, so a chain
inverts every other bit. ``scan_in`` is ignored while ``scan_en`` is 0.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The host sets ``reg_we``,
``reg_addr`` and (for a write) ``reg_wdata`` in the same cycle as it raises
``reg_req`` or earlier, and holds all four until ``reg_ack`` rises. It then
lowers ``reg_req``, and may start the next transfer once ``reg_ack`` has
fallen. ``reg_rdata`` is valid while ``reg_ack`` is high. Outside resets and at
the rated clocks, ``reg_ack`` rises five ``clk_reg`` cycles after ``reg_req``
rises and falls two cycles after ``reg_req`` falls.

The register file is in the ``clk`` domain. Addresses are byte addresses of
32-bit registers; bits 1..0 are ignored. A read of an address that is not
listed returns zero, and a write to it is ignored. Bits that a register does
not list read as zero and ignore writes. CONTROL is write-only, and a read of it
returns zero.

=======  ===============  ====  ==========  =====================================
address  name             type  reset       function
=======  ===============  ====  ==========  =====================================
0x0000   ID               RO    0x504d0001  identifies the block
0x0004   CONTROL          WO    \-          bit 0 START: starts a tile when idle
0x0008   PASSES           RW    0x3         bits 3..0: number of passes minus 1
0x000c   KEY              RW    0x0         hash key
0x0010   STATUS           RO    0x0         bit 0 BUSY, bit 1 FRAME_ERROR
0x0014   STEADY_CYCLES    RO    0x0         steady-rate cycles, summed over passes
0x0018   STEADY_PIXELS    RO    0x0         pixels decided in those cycles
0x001c   PASS_CYCLES      RO    0x0         whole-pass cycles, summed over passes
=======  ===============  ====  ==========  =====================================

Writing 1 to START while BUSY is 0 sets BUSY, clears FRAME_ERROR and the three
counters, and opens the input stream. A START while BUSY is 1 is ignored.
BUSY falls in the cycle after the last output beat of the tile is taken.
Writes to PASSES and KEY while BUSY is 1 take effect from the next tile, and a
read then returns the value written.

FRAME_ERROR is set when a beat with ``in_last`` high is not the last beat of a
row (16 beats for a window row, 12 for a reference row), or when the last beat
of a row has ``in_last`` low. The engine counts beats and does not realign on
``in_last``, so a wrong row length corrupts the rest of the tile. The flag is
set when the bad beat moves on to the lanes. A reference beat can wait up to
192 pixel slots (1,344 cycles) for its row's memory slot, and the flag can
follow the beat by that long.

The counters measure each pass from the lanes' decisions. STEADY_CYCLES adds,
for every pass, the cycles from lane 3's first decision to lane 0's last
decision (that difference plus one), and STEADY_PIXELS adds the decisions of
all lanes in those cycles, both ends included. PASS_CYCLES adds, for every
pass, the cycles from its first candidate issue to its last field write
(difference plus one). Stall cycles are included. The steady rate is
``STEADY_PIXELS / (STEADY_CYCLES * 1.176 ns)`` and the whole-pass rate is
``12288 * P / (PASS_CYCLES * 1.176 ns)``; each must be at least 485.5 and
484.0 Mpixel/s with ``in_valid`` held high. The counters count as each pass
runs, and a read during a tile returns the sum so far.

When two requests meet: the register port carries one transfer at a time.
A START written in the same cycle as the tile's last output beat is taken
after the tile ends, so it starts the next tile.

Input stream
------------

After reset ``in_ready`` is low. A START raises it, and the sender begins at
the tile's first beat. For one tile the stream carries:

1. The target window: rows 0 to 63, each as 16 beats in ascending order
   (beat ``j`` holds columns ``16j .. 16j + 15``), with ``in_last`` on beat 15.
2. The reference tile once for each pass ``p``, 64 rows of 12 beats. In a
   forward pass the rows come in order 0 to 63 and the beats 0 to 11. In a
   reverse pass the rows come 63 to 0 and the beats 11 to 0. In both directions
   beat ``j`` holds columns ``16j .. 16j + 15``, pixel ``i`` in bits
   ``8i + 7 .. 8i``, and a reverse pass reverses only the order of the beats.
   ``in_last`` is on the row's last beat as sent.

A beat is taken only in a cycle where ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` may fall at any time and depends on the engine's progress.
The sender may drop ``in_valid`` between any two beats, and it may also drop it
before its beat has been taken. Rows of pass ``p + 1`` are taken only after
pass ``p`` has finished. ``in_ready`` stays low after the last reference row of
the last pass until the next START.

Output stream
-------------

After the last pass the offsets are returned row by row, rows 0 to 63, 48
beats a row. Beat ``j`` of row ``y`` holds pixels ``4j .. 4j + 3``, pixel
``4j + i`` in bits ``16i + 15 .. 16i``. ``out_last`` is high on the last beat of
row 63 only. The engine holds ``out_data`` and ``out_last`` while ``out_valid``
is high and ``out_ready`` low. Every beat that it offers is taken. With
``out_ready`` high the engine offers four beats every seven cycles (a tile's
3,072 beats in about 5,380 cycles).

Resets
------

Each reset is asynchronous at its pin and released on its own clock by a
synchronizer. A pin must be held low for the minimum length below, while its
clock runs.

==========  =================  ==============================================
pin         minimum length     logic cleared
==========  =================  ==============================================
rst_n       4 ``clk`` cycles   register file, sequencer, streams, field
                               control, lanes
rst_reg_n   2 ``clk_reg``      register port front end
            cycles
==========  =================  ==============================================

The ``rst_n`` synchronizer stretches the core reset by two edges after the
pin rises, and the reset reaches the lanes two cycles after the top, with
every root clock gate held open, so the four cycles cover the lanes' reset
with margin. The two resets are independent and may be asserted in any order.

While ``rst_n`` is low:

* ``in_ready`` and ``out_valid`` are low, within gate delays of the pin's
  falling edge. A beat offered in the cycle where the pin falls may or may not
  have been taken; a tile in progress is abandoned, and the sender must start
  again at a tile's first beat after the next START. The output of such a tile
  ends without ``out_last``, and the receiver must drop its beats.
* The register file performs no access. A request that is up and not yet
  acknowledged waits, and is performed once after the core reset ends. A
  request that was already acknowledged stays acknowledged until ``reg_req``
  falls, and a write that was acknowledged before the reset is then cleared by
  it.
* All registers take their reset values.

While ``rst_reg_n`` is low:

* ``reg_ack`` is low, within gate delays of the pin's falling edge.
* A transfer in progress is dropped. A write in it may or may not have been
  performed. The core is not reset.
* After the reset the front end waits until the register file has seen the
  dropped request fall before it takes a new one. If the host is not reset and
  holds ``reg_req`` high through ``rst_reg_n``, the front end then takes that
  request as a new transfer and performs it after the reset, so a write in it
  may be performed twice.

The scan enable must be 0 in functional use. In scan shift both reset
synchronizers are held inactive.

Lane interface
--------------

The top connects to each lane through these ports. Every lane input and
output is registered at the lane boundary, and the top drives every lane input
from a register. A value that the top registers at the end of its cycle ``c``
is seen by the lane's logic in cycle ``c + 2``. The slot enable ``ctl_en``
follows the same path, so the phase of an enabled lane cycle is the phase that
the top's sequencer had when it computed the value.

==============  ====  =====  ================================================
port            dir   width  function
==============  ====  =====  ================================================
clk             in    1      lane clock, gated at the tree root
rst             in    1      synchronous reset, active high
ctl_en          in    1      slot enable: the pixel pipeline advances
ctl_start       in    1      starts a row; set in phase 0 of its build slot
ctl_row         in    6      the started row
ctl_reverse     in    1      the pass runs in reverse
ctl_pass        in    4      pass number, for the hash
ctl_key         in    32     hash key
fill_valid      in    1      a stream beat for the lane's memories
fill_window     in    1      1: window beat; 0: reference beat
fill_row        in    6      window row, or reference row slot 0 to 9
fill_beat       in    4      beat within the row
fill_commit     in    1      reference beat that completes a word
fill_data       in    128    16 pixels
cur_offset      in    16     current offset of the coming pixel
nbr_offset      in    16     across-row neighbour of the current pixel
win_valid       out   1      a winner, for one enabled cycle
win_offset      out   16     the winner
sts_busy        out   1      a row is active or candidates are in flight
scan_en         in    1      scan shift enable
scan_in         in    3      scan chain inputs
scan_out        out   3      scan chain outputs
==============  ====  =====  ================================================

Timing in enabled cycles, for pixel ``x`` issued in slot ``n``:

* ``ctl_start`` with ``ctl_row`` is seen in phase 0 of slot ``n - 1`` for a row's
  first pixel. ``ctl_reverse``, ``ctl_pass`` and ``ctl_key`` are steady during a
  pass.
* ``cur_offset`` holds pixel ``x``'s current offset in phase 6 of slot ``n - 1``.
* ``nbr_offset`` holds pixel ``x``'s across-row neighbour in phase 5 of slot
  ``n``. Lanes 1 to 3 get it from the handoff register that lane ``k - 1``'s
  ``win_offset`` loads; lane 0 gets it from the field. The value for the first
  row of a pass is ignored.
* ``win_valid`` and ``win_offset`` for pixel ``x`` are driven in phase 6 of slot
  ``n + 1``, and the top takes them in the first enabled cycle in which they
  are seen.
* A reference beat with ``fill_commit`` set is seen only in a phase 0 to 2 or
  in a cycle with ``ctl_en`` low. The lane reads its reference SRAM only in
  phases 3 to 6.
