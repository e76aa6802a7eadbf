Design review
=============

The plan was read by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. Each finding below has a failing
case that they could show. The specification carries every fix. The last
column names the bench run (``+test=NAME`` of ``tb/pme_tb.sv``), assertion or
flow run that covers the finding; where it is not in place yet, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Reverse pass, band 14 to 13: lane 1 needs word 5 of row 53 about 15
       cycles after lane 0 frees the slot that row goes to, and a row sent
       left to right arrives too late. A long gap in ``in_valid`` lets lane 2
       overwrite a single handoff register before lane 3 reads it, and a
       stall longer than a band lets lane 0 read a row of the field before
       lane 3 has written it.
     - Reverse-pass rows are sent right to left. All lanes and the handoff
       registers advance on one slot enable, cleared for all of them when any
       lane lacks a reference row or the field is not ready.
     - Runs ``stall`` (gaps at every beat of a band-start burst and one gap
       longer than a band, both pass directions) and ``random``.
   * - R2
     - serious
     - With six registers and a six-cycle slot, a pixel's along-row
       candidate needs the previous decision one cycle before it exists.
     - A slot is seven cycles; the along-row candidate issues in phase 6 and
       phase 5 is the spare stage.
     - Lane assertion on the decision-to-decision loop, and the steady rate
       figure of run ``workload``.
   * - R3
     - minor
     - The along-row candidate always reaches the compare last, so a
       keep-first or take-equal compare resolves equal costs by arrival.
     - The compare orders by cost, then index.
     - Run ``ties`` (striped and flat targets).
   * - R4
     - minor
     - Four displacements need 36 bits, one lookup2 mix returns 32.
     - Displacement bits come from ``b`` and ``c`` after one mix.
     - Every run checks every offset against the model; lane assertion on
       each displacement's range.
   * - R5
     - minor
     - A throughput figure counted only cycles where all lanes decide reads
       485.9 Mpixel/s by construction.
     - Two figures, the steady rate with stalls counted and the whole-pass
       rate, from counters that the bench reads.
     - Run ``workload`` prints both; the top's limits bound both.
   * - R6
     - minor
     - The three-cycle handoff can't hold from lane 3 to lane 0.
     - The limit covers lanes 0 to 3 within a band; lane 0's neighbour comes
       from the field, written more than a thousand cycles earlier.
     - Top assertion that lane 0's neighbour word was written in this pass;
       every run checks offsets.
   * - R7
     - serious
     - At reset with lanes idle, the root gates close and the lanes' synchronous
       resets never see an edge.
     - The core reset forces every root gate open, for four cycles after it
       too; the always-on logic has its own gate enabled from a register.
     - Run ``reset_core`` (from a random start) and the Icarus four-state run
       (not yet written).
   * - R8
     - serious
     - With scan flops only, the streams can handshake for a few edges after a
       reset pin falls.
     - Reset synchronizers with asynchronous assertion gate ``in_ready``,
       ``out_valid`` and ``reg_ack``.
     - Bench checks at the ports in every run with a reset.
   * - R9
     - serious
     - ``rst_n`` falls just after the register file acknowledged a write; the
       acknowledge pulse may or may not be seen, so the write is lost or
       performed twice.
     - The clk side's acknowledge and read data hold through a core reset
       while the request is up, and no access is performed during the reset;
       see R14.
     - Run ``reset_both`` (``rst_n`` in every ``clk_reg`` cycle of a read and of
       a write).
   * - R10
     - minor
     - After a core reset in mid-tile the sender resumes mid-row and the
       engine takes the wrong beats as the window.
     - ``in_ready`` stays low after reset until START, and a wrong row length
       sets FRAME_ERROR.
     - Run ``framing``.
   * - R11
     - serious
     - In a lane that is wider than tall, about 720 nets must leave the window
       block through 10 um of channel.
     - Lanes are 1.4:1, taller than wide, with the window block at the far
       end and its channels opening onto the datapath band.
     - Lane trial global route at 53%, recorded in runs/.
   * - R12
     - serious
     - A lane's SRAM power density puts the top's share of the drop above
       1.5% with one feed point a bump.
     - The 2.5% is shared as 0.5% in a lane and 2.0% at the top; bumps at
       most 50 um apart per rail, feed points spread over each pad.
     - Sign-off ``ir`` at both levels (not run yet).
   * - R13
     - serious
     - With ``scan_en`` held at 1 in the flow, no edge passes the ICGs in
       shift and scan hold is never repaired.
     - The flow's SDC leaves ``scan_en`` free; only sign-off modes hold it.
     - Flow shift-mode timing report; sign-off shift hold (not run yet).
   * - R14
     - serious
     - The plan's core-in-reset flag, set asynchronously from ``rst_n``,
       forced ``reg_ack`` low between ``clk_reg`` edges, so the host's flops
       could go metastable, and ``reg_ack`` could fall while ``reg_req`` was
       still high. The front end's own state logic read the same flag.
     - No asynchronous path from ``rst_n`` into the ``clk_reg`` domain. The
       acknowledge is held through the core reset (R9), so ``reg_ack`` is a
       plain ``clk_reg`` register gated only by ``rst_reg_n``'s synchronizer.
     - Run ``reset_both``; the bench checks that ``reg_ack`` never falls while
       ``reg_req`` is high.
   * - R15
     - serious
     - A pixel at column 0 whose match lies far right: after five passes a
       random candidate adds 31 to 124, giving 155, which a signed 8-bit
       component stores as -101 while the patch at column 155 was scored.
     - Candidate components are computed at full width, saturated to
       -128..127, and then clamped so the target patch lies in the window;
       the offset stored is the one scored.
     - Run ``saturate`` (six passes or more, both limits reached).
   * - R16
     - serious
     - The plan gave 611 ps from the last register to an output, but that
       register is clocked 450 to 520 ps after the ``clk`` pin. Counted from
       the pin, little is left; counted from equal outside latency, a SoC
       that aligns its registers with the pin receives outputs 500 ps late.
     - Port delays count from the mean clock arrival at the block's
       registers, and the SoC must clock its registers on these ports with
       that latency; the integration notes give the figure.
     - Sign-off ``sdc`` and ``clocks`` at the top; integration notes.
   * - R17
     - serious
     - With eight reference row slots, the row that lane 0 frees at a band
       change is the first row that lane 1 needs about 14 cycles later, and
       the twelve beats of the row before it must pass first, so every band
       change stalls and the steady rate falls under 485.5 Mpixel/s.
     - Ten row slots of six words (60 of the 64 words), so the stream runs a
       band ahead of the slowest lane.
     - Run ``workload`` (steady rate with no stall cycles).

Findings R14 to R17 came from a second review of the plan and from working
out the lane's reference memory. The plan was also checked and found sound on
window banking for every start column and patch width, field capacity, the
hash in five of seven cycles, and the pin counts on the lane edge.

The floorplan was revised after the first full pass, when the lane came out
at 15,300 cells and a standing lane at 53% could not hold its macros. The
revision lays the lane along the strip with every macro in one row. Findings
R18 to R22 came from reading that revision.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - Pixel 0 of a row follows pixel 191 of the lane's previous row with no
       gap, and its patch shares no column with the last one. A patch that
       gains one column a slot needs 8 slots to refill, so 16 waits a pass
       bring the rate to about 465 Mpixel/s.
     - A patch register that shifts a column a slot gets a second register,
       loaded during the row's last slots and swapped in at the boundary.
       The lane already builds each patch in a register of its own and
       loads a row's first patch whole from the reference SRAM, so no change
       was needed.
     - Run ``workload``: 486.04 and 484.75 Mpixel/s on the present RTL and
       on the channel RTL of the lying-lane trial.
   * - R19
     - serious
     - A channel holds row phases 0 and 1 only, but the patch row that a
       phase carries changes with each candidate's first row, so keeping two
       reference rows a channel forces 256 nets of aligned data between
       the channels every cycle.
     - A channel that forms differences holds all four reference rows. In
       the trial the rotation moved from the target side to the reference
       side of the difference stage instead, so that the align register
       holds each channel's own phases.
     - Lane global route of both lying floorplans
       (``runs/lane_lying_trial.rst``): 459 to 827 nets cross between a
       channel and the rest, and both overflow.
   * - R20
     - serious
     - Four window columns and the reference SRAM are 100.1 um of a 131.4 um
       core, which leaves too little for two 12 um channels and the
       reference SRAM's pins.
     - Channels of about 9 um, one for the reference SRAM, and goals of
       13,000 and 82,100 um2 on the dies.
     - The lying-lane trial (channels 9.9 and 10.0 um, dies 13,028 and
       13,106 um2, neither routes), and ``goals`` at both levels, open with
       the standing lane (15,837 and 87,172 um2).
   * - R21
     - serious
     - Skew was 162 ps with a 70 ps SRAM lead and 35 ps of tap spread, so
       about 57 ps came from below the taps.
     - A budget of 50 ps of SRAM lead, 30 ps below the taps and 15 ps
       between the taps, a trim step after extraction that reaches below
       the taps.
     - ``make clock-targets`` on the routed top at SS, TT and FF, which now
       reports each part, the trim step ``flow/clock_trim.tcl`` and, below
       each lane's pin, the lane's trim ``flow/register_clock_trim.tcl``, and
       the top's SRAM clock sizing in its second ECO pass. On the build of
       commit 31a84ec every part meets at SS, TT and FF: at SS the SRAM
       leads reach 45.5 ps, each lane's registers spread over 14.0 ps, the
       strip's trees over 22.4 ps and the taps over 7.5 ps, and the skew is
       60.7 ps (``runs/top_fill_fence.rst``).
   * - R22
     - serious
     - The IR split assumed about 26 mW a lane, and the lane measures
       45.8 mW, so the same mesh would read about 3.1% at the top with the
       lane's current on its straps.
     - The top's mesh and bumps are sized for 45.8 mW lanes; 50 um between
       a rail's bumps is a ceiling.
     - ``signoff`` ir (open as a ``tool:`` row, since it takes each lane at
       one node) and our ``make ir-spread`` and ``make ir-sum`` with the
       lane's current along its straps (``runs/top_ir_spread.rst``).
