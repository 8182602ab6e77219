===================
Ports and registers
===================

The block ``ofdm_cfr`` has six interfaces: the precoder's subcarrier input,
the symbol strobe, APB, the eight lanes to the upconverter, the fabric link
that crosses the block, and scan. Each slice ``cfr_slice`` connects only to the
top. Section and rule names below refer to the specification of the block
(Downlink OFDM modulator with crest-factor reduction).

A budget is the part of the clock period taken outside the block. An input
arrives that long after the clock edge, and an output must be valid that long
before the next edge. Every input and output of the ``pc_``, ``uc_``,
``fab_`` and ``apb_`` interfaces is registered at the pins.

Ports of ofdm_cfr
=================

Clocks, resets and test
-----------------------

==================  ===  =====  =====  ============  ==============================================
Port                Dir  Width  Clock  Budget        Function
==================  ===  =====  =====  ============  ==============================================
``clk``             in   1                           core clock, 1.0 GHz (100 MHz in shift mode), south edge
``pclk``            in   1                           APB clock, 100 MHz, asynchronous to ``clk``, west edge
``rst_n``           in   1      async  1.0 ns max    core reset, active low, west edge
``presetn``         in   1      async  1.0 ns max    APB reset, active low, west edge
``scan_en``         in   1      both   3 ns (shift)  1 in shift mode, 0 in functional mode
``scan_mode``       in   1      both   3 ns (shift)  1 in shift mode, bypasses the reset synchronizers
``scan_in[17:0]``   in   18     both   3 ns (shift)  chain inputs, chain 17 on ``pclk``, the others on ``clk``
``scan_out[17:0]``  out  18     both   3 ns (shift)  chain outputs
==================  ===  =====  =====  ============  ==============================================

Precoder
--------

The precoder's ports are on the west edge.

===================  ===  =====  =====  ======  ==============================================
Port                 Dir  Width  Clock  Budget  Function
===================  ===  =====  =====  ======  ==============================================
``pc_valid``         in   1      clk    450 ps  a beat is offered
``pc_first``         in   1      clk    450 ps  the beat is a symbol's first
``pc_data[63:0]``    in   64     clk    450 ps  bin 2i in bits 31:0 and bin 2i+1 in bits 63:32, each I in the upper and Q in the lower 16 bits
``pc_antenna[2:0]``  in   3      clk    450 ps  antenna of the beat
``pc_ready[7:0]``    out  8      clk    450 ps  bit a accepts a beat for antenna a, registered
``sym_strobe``       in   1      clk    350 ps  one-cycle pulse that opens a symbol slot
===================  ===  =====  =====  ======  ==============================================

APB
---

The APB ports are on the west edge. The bus follows APB3 with wait states and
error response, 32-bit data and word addresses. Address bits 1:0 are ignored.

====================  ===  =====  =====  ======  ==============================================
Port                  Dir  Width  Clock  Budget  Function
====================  ===  =====  =====  ======  ==============================================
``apb_paddr[11:0]``   in   12     pclk   4 ns    byte address
``apb_psel``          in   1      pclk   4 ns    select
``apb_penable``       in   1      pclk   4 ns    access phase
``apb_pwrite``        in   1      pclk   4 ns    1 for a write
``apb_pwdata[31:0]``  in   32     pclk   4 ns    write data
``apb_prdata[31:0]``  out  32     pclk   4 ns    read data, valid with ``apb_pready``
``apb_pready``        out  1      pclk   4 ns    the access completes in this cycle
``apb_pslverr``       out  1      pclk   4 ns    error, valid with ``apb_pready``
====================  ===  =====  =====  ======  ==============================================

Upconverter
-----------

The lanes are on the east edge.

==================  ===  =====  =====  ======  ==============================================
Port                Dir  Width  Clock  Budget  Function
==================  ===  =====  =====  ======  ==============================================
``uc_valid[7:0]``   out  8      clk    400 ps  bit a marks a sample of lane a, one cycle for each sample
``uc_data[255:0]``  out  256    clk    400 ps  lane a in bits 32a+31:32a, I in the upper and Q in the lower 16 bits
==================  ===  =====  =====  ======  ==============================================

``uc_data`` of a lane is unspecified in a cycle where its ``uc_valid`` is low.

Fabric link
-----------

The input side is on the south edge and the output side on the north edge.
Bit i of ``fab_in_data`` and of ``fab_out_data`` have their pins at the same x.

=======================  ===  =====  =====  ======  ==============================================
Port                     Dir  Width  Clock  Budget  Function
=======================  ===  =====  =====  ======  ==============================================
``fab_in_data[511:0]``   in   512    clk    500 ps  flit from the fronthaul block
``fab_in_valid``         in   1      clk    500 ps  a flit is sent
``fab_in_credit``        out  1      clk    500 ps  credit to the fronthaul block
``fab_out_data[511:0]``  out  512    clk    500 ps  flit to the uplink block
``fab_out_valid``        out  1      clk    500 ps  a flit is sent
``fab_out_credit``       in   1      clk    500 ps  credit from the uplink block
=======================  ===  =====  =====  ======  ==============================================

``fab_out_data`` and ``fab_out_valid`` follow ``fab_in_data`` and
``fab_in_valid`` exactly three cycles later, and ``fab_in_credit`` follows
``fab_out_credit`` exactly three cycles later. ``fab_out_data`` is
unspecified in a cycle where ``fab_out_valid`` is low. The link holds no flow
control of its own.

Ports of cfr_slice
==================

Every slice port but ``clk``, ``scan_en`` and ``scan_mode`` is registered
inside the slice beside its pin, and every top signal to or from a slice is
registered in the spine beside it. The slice's functional budgets therefore
split the period evenly with the top. Every port is on the slice's north edge.

==========================  ===  =====  =====  ============  ==============================================
Port                        Dir  Width  Clock  Budget        Function
==========================  ===  =====  =====  ============  ==============================================
``clk``                     in   1                           clock, a buffered net
``rst_n``                   in   1      clk    500 ps        synchronous core reset, active low
``scan_en``                 in   1                           shift enable, a buffered net
``scan_mode``               in   1                           test mode, a buffered net
``scan_in[3:0]``            in   4      clk    3 ns (shift)  chain inputs
``scan_out[3:0]``           out  4      clk    3 ns (shift)  chain outputs
``in_valid``                in   1      clk    500 ps        a beat for this antenna
``in_first``                in   1      clk    500 ps        the beat is a symbol's first
``in_data[63:0]``           in   64     clk    500 ps        two subcarriers, as ``pc_data``
``in_ready``                out  1      clk    500 ps        no symbol is loading or in process
``out_valid``               out  1      clk    500 ps        a sample of the lane, one cycle for each sample
``out_data[31:0]``          out  32     clk    500 ps        the sample, I in bits 31:16
``tmr_tick``                in   1      clk    500 ps        sample tick, one cycle
``tmr_start``               in   1      clk    500 ps        the lane's start, in a tick cycle
``tmr_prefix[10:0]``        in   11     clk    500 ps        prefix length of the slot, valid with ``tmr_start``
``cfg_clip_level[15:0]``    in   16     clk    500 ps        CLIP_LEVEL
``cfg_band_start[10:0]``    in   11     clk    500 ps        BAND_START
``cfg_band_width[11:0]``    in   12     clk    500 ps        BAND_WIDTH, values above 2,048 act as 2,048
``cfg_out_shift[5:0]``      in   6      clk    500 ps        OUT_SHIFT
``cfg_twiddle_write``       in   1      clk    500 ps        one-cycle pulse, writes both twiddle macros
``cfg_twiddle_addr[7:0]``   in   8      clk    500 ps        table word k-1
``cfg_twiddle_data[31:0]``  in   32     clk    500 ps        {C_k, S_k}
``sts_busy``                out  1      clk    500 ps        a symbol is loading or in process
``sts_underrun``            out  1      clk    500 ps        one-cycle pulse for each underrun
``sts_framing_error``       out  1      clk    500 ps        one-cycle pulse for each framing error
==========================  ===  =====  =====  ============  ==============================================

``in_ready`` is a symbol-level ready, not a beat-level one. It falls at an
accepted first beat and rises when pass 30 ends, so the 1,023 beats after the
first arrive while it is low. The distributor gates beats by antenna, so the
slice sees only its own.

Registers
=========

The register file is in ``clk`` and is reset by ``rst_n``. Registers are 32
bits wide at byte addresses. Bits outside the fields are ignored on a write
and read as 0.

==============  =================  ================  ======  ================================================
Address         Name               Access            Reset   Fields
==============  =================  ================  ======  ================================================
0x000           CLIP_LEVEL         RW                0xFFFF  [15:0] clip level A in output units
0x004           BAND_START         RW                0       [10:0] first bin of the band
0x008           BAND_WIDTH         RW                2,048   [11:0] bins in the band, values above 2,048 read back as written and act as 2,048
0x00C           OUT_SHIFT          RW                0       [5:0] output shift G, two's complement
0x010           PREFIX_NORMAL      RW                144     [10:0] normal prefix length in samples
0x014           PREFIX_LONG        RW                176     [10:0] long prefix length in samples
0x018           SYMBOL_NUMBER      RW                0       [3:0] number that the next strobe takes (0 to 13), a write arms the timer
0x01C           STATUS             RO                0       [7:0] slice a busy, [8] SYNCED
0x020 + 4a      START_DELAY[a]     RW                0       [15:0] start delay of lane a in cycles, a = 0 to 7
0x040 + 4a      UNDERRUNS[a]       RO, write clears  0       [15:0] underruns of lane a, saturating
0x060 + 4a      FRAMING_ERRORS[a]  RO, write clears  0       [15:0] framing errors of antenna a, saturating
0x400 + 4(k-1)  TWIDDLE[k-1]       WO, reads 0               [31:16] C_k, [15:0] S_k, k = 1 to 256
==============  =================  ================  ======  ================================================

A read of SYMBOL_NUMBER returns the number that the next strobe takes. A write
of 14 or 15 is taken as 0 and reads back as 0. A write of STATUS does nothing.
A write of any value to UNDERRUNS[a] or FRAMING_ERRORS[a] clears it. A lane's
underrun or an antenna's framing error is counted within 16 ``clk`` cycles of
the start tick or of the transfer of ``pc_first``. STATUS and the counters show
the state of at most 16 ``clk`` cycles before the register file performs the
access, which it does between the access's setup phase and its completion. A write
of TWIDDLE[k-1] is sent to both twiddle macros of every slice and takes effect
before any later APB access completes. The twiddle table has no reset value
and survives a core reset.

Every other address (0x080 to 0x3FC and 0x800 to 0xFFC) completes with
``apb_pslverr`` = 1. A read there returns 0 and a write does nothing.
Accesses to mapped addresses complete with ``apb_pslverr`` = 0.

An access completes within 10 ``pclk`` cycles of its setup phase when no
reset meets it, back-to-back accesses included.

Interface timing
================

Precoder timing
---------------

A transfer for antenna a takes place in a cycle with ``pc_valid`` = 1,
``pc_ready[a]`` = 1 and ``pc_antenna`` = a. A beat that is not transferred is
not seen, and the precoder can hold it or offer another. Gaps between the beats
of a burst are allowed.

Each symbol of an antenna is a burst of 1,024 beats, the first with
``pc_first``. Antenna a's burst follows antenna 0's by 1,024a cycles, and
antenna 0's first beat reaches the pins T_lead = 32,220 cycles before the
strobe that opens the slot in which the symbol is sent (specification,
Burst lead and start delays). ``pc_ready[a]`` falls in the cycle after the
transfer of beat 1,024 and rises again when slice a can take the next symbol,
32,175 cycles after the first beat by the budget (specification, Symbol
time).

Strobe timing
-------------

``sym_strobe`` is a one-cycle pulse. At the nominal rate strobes come every
35,677 or 35,678 cycles for a normal-prefix slot and 36,198 cycles after the
strobe of a long-prefix slot, so every slot holds its prefix and 2,048 ticks
exactly. Strobes are ignored from the seventh ``clk`` edge after ``rst_n``
falls (Resets) to the end of the core reset, and until SYMBOL_NUMBER has been
written after it.

Upconverter timing
------------------

Every sample leaves at a sample tick. ``uc_valid[a]`` is high for one cycle
for each sample of lane a and low at every other time, including between
slots and before the lane's first start. Lane a starts its slot at the first
tick at or after the strobe plus START_DELAY[a], and its first sample reaches
the pins D_tick cycles after that tick (specification, Schedule depths). A
lane sends the prefix of L samples and then the 2,048 samples of the symbol,
or L + 2,048 zeros with valid after an underrun.

Lane offsets
------------

With START_DELAY[a] = 1,024a, lane a leaves after lane 0 by the offsets below,
because its start falls on the first tick at or after its delay. Every slot
repeats them, and every lane keeps the same sample rate.

====  ==============  ================  ===================
Lane  START_DELAY[a]  Offset in cycles  Offset in samples
====  ==============  ================  ===================
0     0               0                 0
1     1,024           1,026             63
2     2,048           2,051             126
3     3,072           3,077             189
4     4,096           4,102             252
5     5,120           5,127             315
6     6,144           6,153             378
7     7,168           7,178             441
====  ==============  ================  ===================

The offset in samples is ceil(1,024a x 192 / 3,125), and the offset in cycles
is the tick of that sample, ceil(samples x 3,125 / 192).

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as below.
Where the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Twiddle write while an engine reads the table
     - The write always takes effect. The samples of a symbol whose passes run
       during the write are unspecified. The write never stops a symbol or a
       lane, and symbols whose passes start after the last write are correct.
       Software writes the table while STATUS shows every slice idle.
   * - Configuration write during a symbol
     - CLIP_LEVEL, BAND_START, BAND_WIDTH and OUT_SHIFT are taken by each
       slice when a symbol's load ends. A write whose access completes at
       least 16 ``clk`` cycles before the last beat of a burst reaches the pins
       applies to that symbol. A write whose setup phase comes at least 16
       cycles after it applies to the next. Between the two the order is
       free. A symbol keeps its configuration to the end of its playout.
   * - Write of PREFIX_NORMAL, PREFIX_LONG or START_DELAY[a] during a slot
     - Takes effect at the next strobe. A write whose access completes at
       least 16 ``clk`` cycles before a strobe takes effect at it. A write whose
       setup phase comes after the strobe takes effect at the next. Between the
       two the order is free.
   * - Write of SYMBOL_NUMBER near a strobe
     - A strobe more than 16 ``clk`` cycles after the write's access completes
       takes the written number. Within that time the order is free.
   * - Clearing write of a counter while it counts
     - The order is free. The counter reads 0 or 1 afterwards.
   * - APB access during a core reset
     - ``apb_pready`` stays low until the core is out of reset, and the access
       then completes within 10 ``pclk`` cycles of ``rst_n`` rising. An access
       that the register file finished before the reset reached it can still
       complete up to 4 ``pclk`` periods after ``rst_n`` falls. A write is
       applied after the reset, and it may also have been applied before. A
       read returns the value after the reset, or the value before it if the
       access completed before the reset reached the register file.
   * - APB access at the end of presetn
     - The bridge starts a request when it first sees ``apb_psel``, in either
       phase, so an access whose setup phase falls in the last cycles of
       presetn or in the first cycle after it completes normally, within 10
       ``pclk`` cycles of presetn rising.
   * - presetn during an access
     - The access ends without ``apb_pready``, which can still rise at the
       first two ``pclk`` edges of presetn (Resets). A write is applied once or
       not at all. Read data is lost. The next access after presetn completes
       normally.
   * - Strobe early (before the slot's prefix and 2,048 ticks have passed)
     - The strobe opens a new slot. It restarts the ticks, advances the symbol
       number and replaces every start still pending. Each lane's new start
       cuts its running playout, whose remaining samples are not sent, and
       plays its oldest complete symbol or underruns.
   * - Strobe late
     - Each lane ends its playout after its prefix and 2,048 ticks and holds
       ``uc_valid`` low until its next start. Complete symbols wait in their
       buffers.
   * - Strobe twice (a second strobe in the same slot)
     - Each strobe counts as a slot of its own, with the effects of an early
       strobe. A lane that started after the first strobe starts again after
       the second, so it cuts its playout and takes its next complete symbol or
       underruns.
   * - Strobe never (a slot without a strobe)
     - No lane starts. Each lane ends its playout and holds ``uc_valid`` low.
       The symbol number does not advance. Complete symbols wait. Once both
       signal buffers of a slice hold waiting symbols, the engine waits before
       pass 6 of the next, ``pc_ready[a]`` stays low and the precoder is held.
       At the next strobe each lane plays its oldest complete symbol.
   * - Beats for an antenna whose slice is busy
     - ``pc_ready[a]`` is low from the cycle after beat 1,024 until the slice
       can take a symbol, so no beat is transferred. Other antennas are not
       affected.
   * - ``pc_first`` in the middle of a load
     - The distributor restarts its count with this beat. The slice abandons
       the partial symbol, loads the new one from this beat and counts a
       framing error. The abandoned symbol never reaches the lane. A late
       symbol that is abandoned so leaves no mark: the new load is not late
       and plays at the next start, so the lane's later symbols each follow a
       slot late until a burst is skipped. Keeping the mark would drop about
       nine slots instead, because the new load holds the slice past the next
       burst's lead.
   * - Beats before the first ``pc_first`` after a core reset, and beats after
       a burst's beat 1,024 without a new ``pc_first``
     - They are transferred while ``pc_ready[a]`` is high, count toward no
       burst and are dropped by the slice, which counts nothing.
   * - Underrun
     - A lane that finds no complete symbol at a start marks the symbol that is
       loading or in process late and drops it when it completes. A lane that
       has played a symbol since the core reset also sends L + 2,048 zeros with
       valid and counts one underrun. One that has played none stays idle and
       counts nothing. Later symbols are played on time when the late symbol's
       burst began before the start.
   * - Lane start near a completion
     - A start that reaches the slice within 8 cycles of the completion of the
       symbol in process (its first beat plus C) plays that symbol, or
       underruns and drops it, and the order is free. An earlier start
       underruns and drops it, and a later one plays it.
   * - Fabric across a core reset or presetn
     - Not affected. Every flit and every credit arrives in order three cycles
       later, before, during and after the reset.
   * - Access to an unmapped address
     - Completes with ``apb_pslverr`` = 1. A read returns 0 and a write does
       nothing.

Integration notes
=================

Clocks
------

``clk`` runs at 1.0 GHz and enters at the centre of the south edge. ``pclk``
runs at 100 MHz, asynchronous to ``clk``, and enters on the west edge. In shift
mode both run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_n`` must be low for at least 32 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. Either can be asserted at any time, alone or with the
other. A core reset reaches ``pc_ready`` and the strobe at the seventh ``clk``
edge after ``rst_n`` falls. A sample already on its way can still leave a lane
with ``uc_valid`` up to the eleventh edge, and the lanes are low from the
twelfth. Until then the precoder can transfer beats and a strobe can
reach the timer, and what is taken or started then is cleared by the reset.
``pc_ready`` rises within 16 ``clk`` cycles of ``rst_n`` rising.
``apb_pready`` can still rise at the first two ``pclk`` edges of presetn, or
three if the first edge misses the assertion. A core reset keeps the twiddle
table, but returns every register to its
reset value, so after it software writes the configuration, START_DELAY[0] to
START_DELAY[7] and then SYMBOL_NUMBER, with the number of the symbol that the
next strobe opens. No lane sends anything before that write. A presetn alone
leaves the registers and the traffic as they are.

Precoder burst timing
---------------------

The precoder sends the bursts of the eight antennas in order, 1,024 cycles
apart, antenna 0's first beat T_lead = 32,220 cycles before the strobe that
opens the symbol's slot. With START_DELAY[a] = 1,024a every antenna meets the
latency requirement of 33,000 cycles with a margin of at least 50 cycles
between completion and start. A precoder that leads by less adds the
difference to every start delay, and the lane offsets then shift with it.

Upconverter lane offsets
------------------------

Lane a's slot starts START_DELAY[a] after lane 0's, rounded up to the next
tick, as the table of lane offsets shows. The upconverter aligns the lanes by
these offsets. Every lane runs at 61.44 Msps on average and all lanes share
one tick grid, which restarts at each strobe.

Fabric link at reset
--------------------

The link takes no reset, so neither ``rst_n`` nor ``presetn`` drops a flit or
a credit. After power-up its valid and credit stages are unknown until the
link's ends hold ``fab_in_valid`` and ``fab_out_credit`` low for at least three
cycles. Its data outputs are unknown until the first flit has passed.

Physical integration
====================

The block is handed over in two outlines of the same netlist, which differ only north of the slices
(North strip below). Coordinates are in um from the die's lower left corner. The figures in this
section come from run 29, the ``make signoff`` of release 1.5 (commit a3c5e36), unless another run is
named.

=========  ============  ==========  ======================  ====================
Outline    Die, um       Area, um2   Spine                   North row of slices
=========  ============  ==========  ======================  ====================
full       896 x 383.72  343,813     y = 171.72 to 211.68    y = 211.68 to 378.54
reduced    896 x 364.53  326,619     y = 171.72 to 192.78    y = 192.78 to 359.64
=========  ============  ==========  ======================  ====================

The south row of slices stands at y = 4.86 to 171.72 in both outlines. The slices' lower left corners
lie at x = 10.260, 232.092, 453.924 and 675.756 in both rows, 221.832 um apart, with channels of
11.912 um, on the top's site grid and on the M3 track pitch, and every slice's rows continue a pair of
the top's rows.

Hand-off views
--------------

``make handoff`` writes the views of the slice and of each top outline from the routed databases of a
``make signoff`` build, into ``build/flow/handoff/cfr_slice``, ``ofdm_cfr-full`` and
``ofdm_cfr-reduced``. The top's GDS holds the slice's GDS. The kit has no layout of its SRAMs, so
``fakeram_256x128`` and ``fakeram7_256x32`` stand in every GDS as empty cells of those names, placed
as the DEF places them, and integration replaces them by name. The timing models and the SDC files
are written in a session with one corner loaded. A standalone SDC differs by corner, because the
project's constraints take each port budget from the mean clock arrival of the built tree at that
corner.

=======  ======================================  ===============================================
View     Files (LEVEL is cfr_slice or ofdm_cfr)  Made by
=======  ======================================  ===============================================
GDS      LEVEL.gds                               the routed layout's stream (``flow/gds.py``), the
                                                 slice's merged into the top's
LEF      LEVEL.lef                               ``write_abstract_lef``: the slice's in
                                                 ``flow/cfr_slice/views.tcl``, its M5 supply
                                                 straps then cut at the top's M6 pitch
                                                 (``scripts/cut_supply_pins.py``), each top's in
                                                 ``flow/handoff/layout.tcl``
Liberty  LEVEL_SS.lib, LEVEL_TT.lib,             ``write_timing_model`` on the extracted wires,
         LEVEL_FF.lib                            without the ports' driving cells:
                                                 ``flow/cfr_slice/views.tcl`` for the slice, on
                                                 which the tops are built, and
                                                 ``flow/handoff/views.tcl`` for each top
Netlist  LEVEL.v                                 the routed netlist (``7_eco`` for the slice,
                                                 ``6_final`` for the tops)
SPEF     LEVEL_SS.spef, LEVEL_TT.spef,           ``flow/handoff/layout.tcl``, one extraction with
         LEVEL_FF.spef                           the kit's rules, which hold one process corner
SDC      LEVEL_MODE_CORNER.sdc, MODE func or     ``flow/handoff/constraints.tcl``: the project's
         shift                                   constraints read on the routed database and
                                                 written with every figure resolved
=======  ======================================  ===============================================

``scripts/handoff_check.py`` then holds each folder to its database: pins of the LEF and Liberty
against the DEF, the GDS's top cell, outline and merged slice, the netlist, and for each mode and
corner the slack of the standalone SDC read on the views alone against that of the project's SDC on
the database. The top's timing model covers the functional mode and the paths at its ports. It
leaves out the paths inside the top and inside the slices, and it holds no power tables.

Pins
----

Every signal pin is a rectangle on the die's edge, on a track of its layer. The tables give pin
centres along the edge, which is y on the west and east edges and x on the south and north edges.
First is the lowest bit of a bus and Last its highest, and Pitch is the spacing of neighbouring bits.
Bit i of ``fab_in_data`` and of ``fab_out_data`` share one x, and the gap after bit 255 holds the
valid, credit and ``clk`` pins.

.. include:: pins.rst

Clock insertion
---------------

``clk`` enters on M5 at the middle of the south edge and ``pclk`` on M4 on the west edge. The port
budgets of the tables above count from the mean clock arrival at the block's registers, not from the
clock pin. The registers on the other side of a port must therefore see their clock edge that long
after the edge at the block's clock pin, or the difference comes out of the port's budget. The table
gives that arrival at each corner as the sign-off's clock check measured it (midway between early and
late arrival, with the 5% derates), with the port skew, the largest distance of one of the port
registers (1,381 on ``clk``, 79 on ``pclk``) from it. The last column is the project's own clock report of the same run,
which gives late arrivals over every flip-flop of the top. The shift mode has the same arrivals. All
figures are in ps.

======  =======  ========================  ========================  ==========================
Corner  Outline  ``clk``, port registers   ``pclk``, port registers  ``clk``, every flip-flop
======  =======  ========================  ========================  ==========================
SS      full     752.7 +/- 24.0            280.7 +/- 6.9             774.3 to 828.2
SS      reduced  729.3 +/- 17.4            344.9 +/- 5.8             762.5 to 801.8
TT      full     547.6 +/- 21.4            207.7 +/- 3.0             565.7 to 617.0
TT      reduced  533.0 +/- 12.8            249.8 +/- 4.7             557.8 to 582.5
FF      full     430.1 +/- 34.9            167.1 +/- 9.4             441.4 to 502.8
FF      reduced  419.5 +/- 13.3            196.5 +/- 8.0             437.9 to 471.0
======  =======  ========================  ========================  ==========================

Supplies and bumps
------------------

The top's M8 and M9 grid, the sign-off's IR analysis and the project's own grid analysis all assume
the bumps below, one 16 um square pad on M9 each. A bump is counted only where its whole pad lies
on the die. Each net's straps are 2 um wide at a 10 um pitch, on M9 centred at the x and on M8 at
the y that the table gives modulo 10 um. Each pad therefore lands on one M9 strap of its own net,
2 um beside the pad's centre, and crosses one M8 strap of it.

====  ========================  =====  =========================  =========================
Rail  Pad centres               Pitch  Straps                     Bumps, full / reduced
====  ========================  =====  =========================  =========================
VSS   (20 + 40i, 20 + 40j)      40 um  8 um                       198 / 198
VDD   (40 + 40i, 40 + 40j)      40 um  2 um                       198 / 176
====  ========================  =====  =========================  =========================

The reduced outline loses the top row of VDD bumps (y = 360 um), whose pads would cross the new
north edge. The supply current is the sign-off's power at TT on the workload run divided by 0.7 V.
The sign-off counts each slice with the 113.2 mW of the slice's own run, so the eight slices draw
905.5 mW and the top's own cells the rest. Power and currents are estimates (see Estimates).

=======  ===============  ====================  ================  ================
Outline  Power (TT)       Current of each rail  Mean, VDD bump    Mean, VSS bump
=======  ===============  ====================  ================  ================
full     915.2 mW         1.3074 A              6.60 mA           6.60 mA
reduced  914.6 mW         1.3066 A              7.42 mA           6.60 mA
=======  ===============  ====================  ================  ================

Static IR drop
--------------

The specification's 3% of the supply on each rail is shared between the levels, 0.8% for the slice
and 2.2% for the top (specification, Power and IR drop). The slice's figure is the sign-off's, with
the slice's M5 straps held at the supply. The top's is the hierarchical sign-off's, which feeds the
grid at the bumps above and takes each slice's current at the middle of each of the slice's supply
pin shapes. The slice's abstract gives each of its 39 M5 straps of a net as pieces 5.4 um long, one
pitch of the top's M6 straps, cut at 0.105 um modulo 5.4 in the slice's coordinates, so that each
piece holds one crossing of a top M6 strap of its net and the analysis draws the slice's current
where the top's grid joins it. A floorplan with the slices on other rows, or a top grid at another M6
pitch or offset, must keep every cut clear of the M6 straps: the top's floorplan check (supply pin
pieces) holds that, and the cut is set where the Makefile makes the slice's views.

The flat power group's drop check judges the top with the routed slice merged into each instance,
every cell's and SRAM's current on its own supply pins, fed at the bumps above, against the whole 3%.
Like the currents, these figures are estimates.

=======================================  ==========  ==========  =============  =============  =====
Level                                    VDD, full   VSS, full   VDD, reduced   VSS, reduced   Limit
=======================================  ==========  ==========  =============  =============  =====
slice (sign-off, run 29)                 0.50%       0.49%       0.50%          0.49%          0.8%
top (hierarchical sign-off, run 29)      0.87%       0.82%       0.82%          0.84%          2.2%
sum                                      1.37%       1.31%       1.32%          1.33%          3%
flat (power group, run 29)               1.82%       1.90%       1.83%          1.90%          3%
top (project's own analysis, run 29)     1.57%       1.64%       1.73%          1.18%          2.2%
=======================================  ==========  ==========  =============  =============  =====

The sum adds the worst point of each level, which lie in different places, and lies 0.45 to 0.59
points under the flat figure: the hierarchical top takes each strap piece's current at its crossing
and the slice's own analysis holds its straps at the supply, so neither counts the current that runs
along a slice's M5 strap between two crossings, 5.4 um apart. The flat figure is the bound, and the
slice's draw is uneven: much of it is near its twiddle SRAMs and multipliers, and on both nets of the
full outline the flat worst point is a supply pin of one SRAM in slice 0
(``u_engine.g_twiddle[1].u_table.u_macro``). The flat figures come from the flat layouts' power groups
of run 29, partial runs; neither flat layout has a whole-run verdict. The project's own grid analysis (``make ir-top``) spreads each
slice's current along its strap pieces and reads higher than the hierarchical sign-off. With the
straps uncut (release 1.2), the hierarchical sign-off took each strap's whole current at its middle
and read 7.63% and 7.54% (full) and 7.27% and 6.87% (reduced).

Timing at the ports
-------------------

The port budgets are those of the port tables above. The minimum lengths of ``rst_n`` and presetn are
given under Resets above and derived in the specification (Resets, Minimum lengths). The precoder's
burst lead T_lead and the start delays START_DELAY[a] are given under Precoder burst timing above and
derived in the specification (Latency and symbol timing, Burst lead and start delays).

Scan
----

The eighteen chains run from ``scan_in[k]`` to ``scan_out[k]`` through the slices and the top's own
registers as the specification arranges them (Clocks and modes, Scan). In shift mode ``scan_en``
and ``scan_mode`` are 1 and both clocks run at 100 MHz. In functional mode both must be 0.
``scan_mode`` bypasses both reset synchronizers, so ``rst_n`` and presetn drive the reset nets
directly while it is 1. The chains have the same length in both outlines, as the scan shift
simulation of each routed outline traced them.

===================  ========  ==========  ===================
Chains               Clock     Flip-flops  ``scan_out`` gives
===================  ========  ==========  ===================
0, 2, 4, ... 14      ``clk``   3,118       the bit shifted in
1, 3, 5, ... 15      ``clk``   3,117       the bit inverted
16                   ``clk``   5,805       the bit inverted
17                   ``pclk``  84          the bit shifted in
===================  ========  ==========  ===================

Chain 16 sets the time of one load, 5,805 shift cycles or 58.1 us at 100 MHz.

Estimates
---------

The SRAMs have only a typical timing view and a stated power (specification, Buffers and memories).
In this section the power, the supply currents and the IR drops of both levels rest on that power,
so they are estimates. The pins, the clock arrivals at the top's registers, the bumps and the scan
chains do not depend on the SRAMs.

North strip
-----------

The reduced outline gives up 19.19 um along the north edge, 5% of the full outline's height, for the
uplink block. Only the top is placed and routed again. The RTL, the slice netlist and the routed slice
are those of the full outline.

==================================================  ==================  ==================
Item                                                Full                Reduced
==================================================  ==================  ==================
north edge and its 514 pins, y                      383.72              364.53
north row of slices, lower edge, y                  211.68              192.78
spine height                                        39.96               21.06
VDD bumps                                           198                 176
==================================================  ==================  ==================

The north pins (``fab_out_data[511:0]``, ``fab_out_valid``, ``fab_out_credit``) move down with the
edge by 19.19 um and keep their x and layer. Every west, south and east pin keeps its position and
layer, which the single table of each of those edges shows and the routed pin comparison of the
floorplan check confirms. The south row of slices, the channels between slices, the bump grid's
origin and the scan chains stay as they are. The clock arrivals differ, as the table of clock
insertion gives.
