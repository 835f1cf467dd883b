==========================================
Guanaco-SSE interface specification
==========================================

1. Top ports
============

The top ``sse_top`` has the ports listed below. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, and the external delays apply in
mode ``func`` unless stated otherwise.

==================  ===  =====  =====  ===============  ===================================================
Port                Dir  Width  Edge   External delay   Function
==================  ===  =====  =====  ===============  ===================================================
``core_clk``        in   1      south                   core clock, 983.04 MHz
``core_rst_n``      in   1      north  asynchronous     core reset, active low
``apb_clk``         in   1      north                   APB clock, 100 MHz
``apb_rst_n``       in   1      north  asynchronous     APB reset, active low
``fe_valid``        in   1      west   460 ps           one sample set on ``fe_data``
``fe_data``         in   128    west   460 ps           antenna a in bits 32a+31..32a, I in the upper half
``cand_valid``      out  1      east   410 ps           report on ``cand_data``
``cand_data``       out  64     east   410 ps           candidate or window-end report
``cand_ready``      in   1      east   410 ps           the DSP subsystem takes the report
``frame_pulse``     in   1      north  500 ps           10 ms frame start, synchronous to ``core_clk``
``apb_psel``        in   1      north  4.5 ns           APB select
``apb_penable``     in   1      north  4.5 ns           APB enable
``apb_pwrite``      in   1      north  4.5 ns           APB write
``apb_paddr``       in   12     north  4.5 ns           byte address, bits 11..2 decoded
``apb_pwdata``      in   32     north  4.5 ns           write data
``apb_pstrb``       in   4      north  4.5 ns           byte enables of shadow writes
``apb_prdata``      out  32     north  4.5 ns           read data
``apb_pready``      out  1      north  4.5 ns           access complete
``apb_pslverr``     out  1      north  4.5 ns           access failed
``scan_en``         in   1      north  4.0 ns (scan)    scan shift enable
``scan_mode``       in   1      north  4.0 ns (scan)    test mode, holds the reset synchronizers inactive
``scan_in``         in   36     north  4.0 ns (scan)    chain inputs
``scan_out``        out  36     north  4.0 ns (scan)    chain outputs
==================  ===  =====  =====  ===============  ===================================================

2. Samples
==========

A sample set on ``fe_data`` is taken in every cycle with ``fe_valid`` = 1 that
lies at least 32 cycles after the last accepted one. A closer ``fe_valid`` is
ignored and counted in STATUS[31:16], which saturates at 16'hFFFF. The four
antennas' 16-bit I and Q samples of one 30.72 Msps instant arrive together.
Every accepted sample leaves the top toward the slices with the same fixed
latency, with the window marks of a tick placed in fixed slots ahead of the
tick's sample.

3. Candidate reports
====================

Reports leave through a 16-entry FIFO ahead of the registered output. A report
that enters the empty FIFO in core cycle w, counted as in specification 3, is
first on ``cand_data`` in cycle w + 2 when ``cand_valid`` = 0 or
``cand_ready`` = 1 in cycle w + 1. A report transfers in a cycle with
``cand_valid`` = 1 and ``cand_ready`` = 1, and it stays on ``cand_data``
unchanged until it transfers. The two report formats
are given below.

===========  ======================================  ==========================================
Bits         Candidate ([63:62] = 2'b01)             Window end ([63:62] = 2'b10)
===========  ======================================  ==========================================
[61]         raster                                  raster
[60:57]      source                                  source
[56:55]      reference (N_ID2)                       window id [56:53], windows started on the
                                                     raster since core reset, modulo 16
[54:38]      offset within the window                overrun per antenna [52:49], bit 49+a
[37:20]      combined metric (18 bits)               candidates reported [48:45]
[19:10]      SFN of the window start                 largest lag over antennas [44:29]
[9:0]        0                                       SFN of the window start [28:19], 0 in [18:0]
===========  ======================================  ==========================================

The candidates of a window are reported best first (higher combined metric,
then smaller offset, then lower reference), at most eight, followed by its
window-end report. Within one raster, windows are reported in start order. How
the reports of the two rasters interleave is free.

4. APB registers
================

The APB port has 32-bit registers at word addresses. Writes go to shadow
registers in the ``apb_clk`` domain, and a write of 1 to COMMIT copies all of
them into the core domain. Every access takes at least one wait state. The
registers are listed below. Other addresses read 0 and ignore writes with
OKAY.

==============  ==================  =========  ======================================================
Address         Name                Access     Fields
==============  ==================  =========  ======================================================
0x000           ID                  RO         32'h5353_4501
0x004           CONTROL             RW shadow  [0] raster 0 enable, [1] raster 1 enable
0x008           COMMIT              WO         write with pwdata[0] = 1 commits, 0 is a no-op
0x00C           STATUS              RO core    [9:0] SFN, [10] raster 0 window open, [11] raster 1
                                               window open, [31:16] fe_valid spacing errors
0x010           NCO_R0              RW shadow  [23:0] phase increment INC of the raster 0 slices,
                                               which multiply input sample k by
                                               exp(-j 2 pi k INC / 2^24), so a tone at
                                               +INC x 30.72 MHz / 2^24 is moved to 0 Hz
0x014           NCO_R1              RW shadow  [23:0] phase increment INC of the raster 1 slices,
                                               as NCO_R0
0x018           SLICE_THRESHOLD     RW shadow  [15:0] pre-threshold of the slices
0x01C           COMBINED_THRESHOLD  RW shadow  [17:0] threshold of the combined metric
0x020           GRANT_COUNT         RO core    sum of the grants of every slice summary since core reset
0x024           REQUEST_COUNT       RO core    sum of the requests of every slice summary since core reset
0x100 + 16n     SRC_CONFIG(n)       RW shadow  [0] enable, [1] raster, [4:2] period code c (5 x 2^c ms)
0x104 + 16n     SRC_START(n)        RW shadow  [15:0] start in units of 128 input samples
0x108 + 16n     SRC_LENGTH(n)       RW shadow  [15:0] length in units, 0 acts as 1
0x10C + 16n     SRC_STATS(n)        RO core    [15:0] windows searched, [31:16] occasions deferred
==============  ==================  =========  ======================================================

The ``pstrb`` byte lanes merge into the shadow value. Period codes 6 and 7
give no occasion. The statistics counters wrap at 16 bits and the grant and
request sums at 32 bits. Unused bits of every register and a read of COMMIT
read 0, and a write to ID or to an RO core register is ignored with OKAY.

A COMMIT and every read marked RO core use a four-phase handshake with the
core domain. ``apb_pready`` stays low until the core acknowledges. After a
commit the top writes the four configuration registers of all eight slices.
The core takes a commit or a status read only while the scheduler is idle, so
a snapshot never falls inside a tick's update.

5. Slice ports
==============

Every slice port lies on the spine edge and is registered inside the slice.
The ports are listed below.

==============  ===  =====  ==========================================================
Port            Dir  Width  Function
==============  ===  =====  ==========================================================
``core_clk``    in   1      core clock
``core_rst_n``  in   1      synchronous reset, active low, synchronized by the top
``smp_valid``   in   1      beat of the antenna's sample stream
``smp_ctrl``    in   1      1 for a window mark, 0 for a sample beat
``smp_data``    in   16     beat payload
``cfg_we``      in   1      configuration write strobe
``cfg_addr``    in   3      configuration register
``cfg_wdata``   in   16     configuration data
``peak_valid``  out  1      record beat valid
``peak_last``   out  1      last beat of a record
``peak_data``   out  16     record beat
``peak_ready``  in   1      the top takes the beat
``scan_en``     in   1      scan shift enable
``scan_mode``   in   1      test mode
``scan_in``     in   4      chain inputs
``scan_out``    out  4      chain outputs
==============  ===  =====  ==========================================================

Sample beats come in pairs on two valid beats, I then Q, each signed 16 bits,
one pair per input sample and at least 8 cycles apart. A mark beat carries
[15] raster, [14] kind (0 start, 1 end), [13:10] window id and, in start
marks, [7:0] the phase mask. A slice ignores marks of the other raster, and
start marks while its enable bit is 0. A start mark while a window is open
first ends that window at the same point.

Because ``peak_ready`` is registered at the pin, a beat shown in cycle c has
transferred when ``peak_valid`` was 1 in c and the registered ready is 1 in
c+1. A refused beat stays on the pins unchanged, and a taken beat is followed
by one idle cycle.

The slice configuration registers are listed below. They reset to 0 and take
effect at once.

=======  ==========  ================================================
Address  Bits        Name
=======  ==========  ================================================
0        [15:0]      NCO phase increment [15:0]
1        [7:0]       NCO phase increment [23:16]
2        [0], [1]    SLICE_CONTROL: raster followed, enable
3        [15:0]      pre-threshold (candidate when metric >= it)
4 to 7               reserved, writes ignored
=======  ==========  ================================================

The slice records are sent in 16-bit beats, most significant field first. The
peak record has three beats and the window summary seven, as given below.

=====  ============================================  ==============================================
Beat   Peak record                                   Window summary
=====  ============================================  ==============================================
b0     [15:14] 01, [13:10] window id, [9:8]          [15:14] 10, [13:10] window id, [9] overrun,
       reference, [0] offset[16]                     [0] searched[16]
b1     offset[15:0], relative to k0                  searched[15:0]
b2     metric[15:0]                                  largest lag in samples, saturating
b3                                                   grants[31:16]
b4                                                   grants[15:0]
b5                                                   requests[31:16]
b6                                                   requests[15:0]
=====  ============================================  ==============================================

Searched and the largest lag count the offsets completed without abort (lag 0
when there is none). Grants and requests sum every completed offset of the
window, aborted ones included, and overrun is set when at least one offset was
aborted.

6. Outcomes where requests meet
===============================

The outcome is fixed, or the order is stated to be free, wherever two
requests can meet on one address or resource. The cases are listed below.

==========================================  ==================================================================
Case                                        Outcome
==========================================  ==================================================================
Several engines request one bank            The first in the order ptr, ptr+1, ... (mod E) is granted and
                                            ptr becomes the winner plus one. The others request the same
                                            word in the next cycle. An engine is refused at most E - 1
                                            times in a row at a bank that is not being written.
Sample write and reads on one bank          The write wins. It is announced one cycle ahead, and no read
                                            is granted at that bank in the announce cycle. The refused
                                            engines retry in the next cycle.
Write overwrites a word still needed        The offset is aborted and counted in its window's overrun
                                            flag. Reads already granted return and are dropped.
Offset dispatched after its first word      Aborted at dispatch without any read (first word 2,049 or
was overwritten                             more behind the next write word, or 2,048 with a write
                                            announced in the dispatch cycle).
Back-to-back windows on one raster          Two window contexts. A window closes when its last offset
                                            has been issued and every issued offset has completed, so
                                            window A can close after the first results of window B.
                                            Records of two windows never interleave, and windows are
                                            sent in the order they opened, so a window that closes
                                            first waits for the older one.
Two windows close in one cycle              The window that opened first is sent first.
A third window while two are unreported     At the slice's ports, its dispatch waits for a free context.
                                            Its words can be overwritten meanwhile, which is reported as
                                            overrun. Behind the top's scheduler this never occurs, because
                                            a slice frees a window's context before the combiner reports
                                            that window.
Overlapping occasions on one raster         The source searched least recently wins, ties to the lower
                                            source number (never searched counts as least recent). Each
                                            loser is deferred to its next occasion and counted. A raster
                                            with an open window, with two windows unreported or with its
                                            CONTROL enable at 0 refuses every occasion, and each refused
                                            occasion counts as deferred.
Window end and start at one tick            The ending window is closed first, so the new one can start
                                            at the same tick. End marks precede start marks, raster 0
                                            before raster 1.
Full candidate queue in a slice             The 16 strongest candidates of the window are kept in the
                                            order higher metric, smaller relative offset, smaller
                                            reference. A candidate below the sixteenth is dropped.
Peaks within one sample on antennas         Combined around the strongest as anchor, at most one peak per
                                            other antenna, independent of arrival order.
Equal combined metrics                      Smaller offset, then lower reference, first.
``cand_ready`` held low                     Nothing is lost. The FIFO and the output register hold 17
                                            reports, and a window counts as reported once its window-end
                                            report is in the FIFO. The combiner stops on the first report
                                            that does not fit, the slices hold their records and the
                                            scheduler refuses occasions on a raster with two windows
                                            unreported. No window waits for a context, so a stall of any
                                            length causes no overrun.
Two rasters' reports                        The interleaving on ``cand_*`` is free.
COMMIT while ``core_rst_n`` is asserted     ``apb_pready`` stays low until the core domain is seen in
or asserted before the acknowledge          reset, then the access ends with ``apb_pslverr`` = 1 and
                                            nothing is committed.
RO core read during a core reset            Ends with ``apb_pslverr`` = 1. A read that the core
                                            acknowledged before the reset may end with its snapshot.
COMMIT in flight when ``apb_rst_n`` falls   The core ignores a commit request once it sees the APB
                                            domain in reset, so reset values are never committed.
Start of an engine while it finishes        Taken only when the finished offset has a place to go. The
                                            engine keeps ``ready`` low from a start until the normalizer
                                            has taken that offset's result.
==========================================  ==================================================================

7. Resets
=========

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone has the effects listed below.

===========================  ============================================================================
Reset                        Effect
===========================  ============================================================================
``core_rst_n`` alone         Every core-domain register of the top and the slices returns to its reset
                             value, so search is disabled until the next commit. ``fe_valid``,
                             ``frame_pulse`` and ``cand_ready`` are ignored and ``cand_valid`` is 0.
                             The APB shadow registers are kept, shadow accesses work, and core-domain
                             accesses end with ``apb_pslverr``.
``apb_rst_n`` alone          The shadow registers reset and ``apb_pready`` is 0 until the synchronizer
                             releases. The core keeps running on its last committed configuration.
===========================  ============================================================================

Both resets pass through the reset synchronizer. Its output falls at the
second clock edge after the pin falls and rises at the fourth edge after the
pin rises, so the top's logic in that domain is held in reset from the third
edge after the fall and runs again from the fifth edge after the rise. A pin
that changes close to a clock edge can take one edge more. An ``fe_valid``
in the first four core cycles after ``core_rst_n`` rises is dropped, because
the synchronized reset is still asserted then, and the first accepted sample
afterwards has s = 0 and SFN = 0.
A core-domain access that starts within two APB cycles after ``core_rst_n``
rises can still end with ``apb_pslverr``.
An ``fe_valid`` in the first core cycle after ``apb_rst_n`` rises is an
ordinary sample. Inside the slice, the first cycle that samples
``core_rst_n`` high takes its inputs, and ``peak_valid`` is 0 from the third
cycle that samples ``core_rst_n`` low.
