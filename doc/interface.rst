=====================
Terek-DCE interface
=====================

Terek-DCE has three valid/ready streams on the core clock (fill, offset and
output), an APB3 register file and a level interrupt on the APB clock, and
scan ports. This document gives what is seen at those ports and registers.
The arithmetic that turns taps into output values is defined in the
Terek-DCE specification, section Function. ``COLUMNS``, the
number of array columns, is written C below. The parameter allows 3 or 4,
and the block is built with C = 3.

Ports
=====

The reset value is the value that an output holds during the reset of its own
domain and until the logic behind it raises it again.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 11 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 842 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - core reset, synchronous, active low
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     -
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - 0
     - fill beat can be taken
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     -
     - fill beat, pixels or weights
   * - ``offs_valid``
     - in
     - 1
     - ``clk``
     -
     - offset beat offered
   * - ``offs_ready``
     - out
     - 1
     - ``clk``
     - 0
     - offset beat can be taken
   * - ``offs_data``
     - in
     - 64
     - ``clk``
     -
     - two taps
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - output beat offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     -
     - output beat can be taken
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - unknown
     - output beat, valid only with ``out_valid``
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB reset, synchronous, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - read data, valid in the cycle that completes a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - refused request: high only in the cycle that completes a refused
       request write, and low on every read
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - level interrupt
   * - ``scan_en``
     - in
     - 1
     - shift
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - shift
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - unknown
     - scan chain outputs, tied low in the RTL; in the netlist each follows the last flop of its
       chain, so outside test mode it carries that flop's state, which can be unknown

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. A source holds valid and its data until the transfer, and the block
does so on the output stream. Ready may rise and fall at any time. Both resets
are synchronous and are sampled on the rising edge of their own clock.

Timing budgets
==============

Each budget is the part of the period that belongs outside the block. What is
left inside is the period minus the budget, before the clock uncertainty and
the register's setup. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each
output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 13 13 14

   * - Interface
     - Ports
     - Mode
     - Input delay
     - Output delay
     - Left inside
   * - Fill
     - ``fill_valid``, ``fill_data``, ``fill_ready``
     - func
     - 463 ps
     - 379 ps
     - 379 ps in, 463 ps out
   * - Offset
     - ``offs_valid``, ``offs_data``, ``offs_ready``
     - func
     - 337 ps
     - 379 ps
     - 505 ps in, 463 ps out
   * - Output
     - ``out_ready``, ``out_valid``, ``out_data``
     - func
     - 463 ps
     - 379 ps
     - 379 ps in, 463 ps out
   * - Core reset
     - ``rst_n``
     - func
     - 463 ps
     -
     - 379 ps
   * - APB
     - ``apb_*``
     - func
     - 2.5 ns
     - 2.5 ns
     - 2.5 ns
   * - Interrupt
     - ``irq``
     - func
     -
     - 2.5 ns
     - 2.5 ns
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``
     - func
     - 463 ps
     -
     - held constant by case analysis
   * - Every port
     - all
     - shift
     - 3 ns
     - 3 ns
     - 7 ns

``out_ready`` has an input delay of 463 ps because it comes from a neighbor
whose own output budget is 379 ps (842 - 379).

Streams
=======

Fill beats of a job
-------------------

A feature pixel is a 64-bit word with channel ``i`` (0 to 7) as an INT8 in bits
``[8i+7:8i]``. A fill beat carries two horizontally adjacent pixels of one
strip row, the pixel of column ``2j`` in bits [63:0] and that of column
``2j+1`` in bits [127:64]. Every strip row is sent as exactly 32 beats,
``j`` = 0 to 31 from left to right, and the rows follow in order from 0 to
``STRIP_H - 1``. A job therefore takes exactly ``32 * STRIP_H`` fill beats.
Columns at or beyond ``STRIP_W`` are stored but always read as zero.

Fill beats of a weight load
---------------------------

A weight load sends ``9 * BLOCKS`` weight words of 256 bits, each as two
beats, bits [127:0] first and bits [255:128] second, so the load takes exactly
``18 * BLOCKS`` beats. Word ``w = 9b + k`` holds block ``b`` and kernel tap
``k``, and the words are sent in order of ``w``. Byte ``8c + i`` of a word
(bits ``[8(8c+i)+7 : 8(8c+i)]``) is the INT8 weight of output channel
``b*C + c`` for input channel ``i``. Bytes with ``c >= C`` are ignored, so with
C = 3 only bytes 0 to 23 are used and bits [255:192] of each word are
ignored.

Offset beats
------------

An offset beat holds tap 0 in bits [31:0] and tap 1 in bits [63:32], and tap 0
is the earlier tap. A tap word holds ``dx`` in bits [11:0] and ``dy`` in bits
[23:12], both signed Q7.4 in two's complement (the value divided by 16 gives
pixels), and the mask ``m`` in bits [31:24], unsigned UQ0.8 (``m`` / 256). For
example, the tap word ``0xC0FC3026`` has ``dx = 0x026`` (+2.375 pixels),
``dy = 0xFC3`` (-3.8125 pixels) and a mask of 192 (0.75).

Within a job the taps run in order of output row ``v``, then batch, then
kernel tap ``k`` = 0 to 8, then pixel ``r`` = 0 to 7. A job has
``OUT_H * OUT_BATCHES * 72`` taps, which is exactly
``OUT_H * OUT_BATCHES * 36`` offset beats.

Output beats
------------

In requantized mode (``RAW = 0``) bits ``[8c+7:8c]`` of a beat hold the INT8
result of output channel ``b*C + c``, for ``c`` = 0 to C - 1, and the bytes
above are zero (bits [31:24] when C = 3). Each batch gives, for each block
``b`` = 0 to ``BLOCKS - 1`` in turn, one beat for each pixel ``r`` = 0 to 7. In
raw mode (``RAW = 1``) a beat holds one INT32 accumulator in two's complement,
and each batch gives, for each block in turn, the beats of pixel ``r`` = 0 to
7 and within a pixel of column ``c`` = 0 to C - 1. Batches come out in their
arrival order. A job sends ``OUT_H * OUT_BATCHES * BLOCKS * 8`` beats in
requantized mode and C times as many in raw mode.

When the ports are ready
------------------------

Outside a job and outside a weight load, ``fill_ready``, ``offs_ready`` and
``out_valid`` are low. A weight load raises ``fill_ready`` only for its
``18 * BLOCKS`` beats. During a job:

- Fill rows 0 to 31 are accepted as soon as the job has started. Fill row
  ``R`` of 32 or more is accepted only when every output row ``v`` with
  ``T(v) <= R - 32`` has had all its taps accepted, where
  ``T(v) = Y0 + S*v - 12``.
- The first tap of output row ``v`` is accepted only once every strip row up
  to ``min(T(v) + 31, STRIP_H - 1)`` has been written. Taps within a row are
  not held again.
- ``offs_ready`` follows a tap-token count that gains one token a cycle, holds
  at most two, and spends two per beat. After an idle period the port takes
  two beats back to back and then one beat every two cycles, so it accepts at
  most ``n div 2 + 1`` beats in any ``n`` consecutive cycles.
- ``offs_ready`` is also low while the issue window, the reorder buffer or
  the im2col buffer is full.
- After the last fill beat of the job ``fill_ready`` stays low, and after the
  last offset beat ``offs_ready`` stays low.
- ``fill_ready`` is set a cycle ahead, for the beat after the next one, as if
  a beat were taken in every ready cycle. A host that leaves gaps in the fill
  stream can therefore see ``fill_ready`` low for one more cycle than the
  rules above require, at the end of a row, a job or a weight load. The rules
  are never broken.

Because each stream waits for the other at row boundaries, the host must
drive the fill and offset streams independently. A host that sends all of one
stream before the other can deadlock. Without contention, a tap reaches the
im2col buffer at most 15 cycles after its handshake. The job ends (DONE) once
all its fill and offset beats have been accepted and its last output beat has
been transferred.

Registers
=========

The registers are 32 bits wide. All accesses complete with zero wait states
except a request write (CTRL with START or WLOAD set). Unused bits read 0 and
ignore writes. Unmapped addresses read 0 and ignore writes, with
``apb_pslverr`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - block code and ``COLUMNS``
   * - 0x004
     - CTRL
     - WO, reads 0
     - START and WLOAD requests
   * - 0x008
     - STATUS
     - RO and W1C
     - BUSY, DONE, ERROR, CORE_RESET, CORE_READY, and SATURATED from
       release 1.1
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - interrupt enables
   * - 0x010
     - STRIP
     - RW
     - strip width and height
   * - 0x014
     - OUTPUT
     - RW
     - batches per row and output rows
   * - 0x018
     - GEOMETRY
     - RW
     - origin and stride
   * - 0x01C
     - MODE
     - RW
     - blocks and raw mode
   * - 0x080 + 4n, n = 0 to 27
     - QUANT[n]
     - RW
     - scale and shift of output channel ``n``

All 28 QUANT registers exist for either value of C. A job uses
QUANT[0] to QUANT[BLOCKS * C - 1]. With C = 3 and up to 7 blocks that is at
most QUANT[0] to QUANT[20] (21 output channels), and QUANT[21] to QUANT[27]
can be written and read back but no job uses them.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - CODE
     - [31:16]
     - RO
     - 0x7DCE
     - block code
   * - COLUMNS
     - [15:8]
     - RO
     - C
     - array columns
   * - REVISION
     - [7:0]
     - RO
     - 0x02
     - revision, 0x01 in release 1.0

Release 1.1 reads REVISION as 0x02, so that software can tell it from release
1.0, which reads 0x01. Section Releases 1.0 and 1.0.1 gives the other
differences.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Release
     - ID with C = 3, as built
     - ID with C = 4
   * - 1.0
     - 0x7DCE0301
     - 0x7DCE0401
   * - 1.1
     - 0x7DCE0302
     - 0x7DCE0402

CTRL (0x004)
------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - START
     - [0]
     - WO
     - 0
     - start a job with the current job registers
   * - WLOAD
     - [1]
     - WO
     - 0
     - load ``BLOCKS`` blocks of weights from the fill stream

STATUS (0x008)
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - BUSY
     - [0]
     - RO
     - 0
     - a request has been accepted and its operation has not ended
   * - DONE
     - [1]
     - W1C
     - 0
     - the last operation ended
   * - ERROR
     - [2]
     - W1C
     - 0
     - the last operation ended with an error
   * - CORE_RESET
     - [3]
     - W1C
     - 0
     - sticky, the core has been reset
   * - CORE_READY
     - [4]
     - RO
     - live
     - the core is out of reset and can take a request
   * - SATURATED
     - [5]
     - W1C
     - 0
     - release 1.1: the last operation was a requantized job that ended
       without error, and at least one of its output values saturated.
       Release 1.0 reads 0.

SATURATED is set together with DONE, and is defined on the rounded value as
given under Requests and status.

IRQ_ENABLE (0x00C)
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - DONE
     - [0]
     - RW
     - 0
     - interrupt on STATUS.DONE
   * - ERROR
     - [1]
     - RW
     - 0
     - interrupt on STATUS.ERROR
   * - CORE_RESET
     - [2]
     - RW
     - 1
     - interrupt on STATUS.CORE_RESET

``irq`` is high while any of STATUS.DONE, STATUS.ERROR and STATUS.CORE_RESET
is set together with its enable. It is registered, so it follows STATUS and
IRQ_ENABLE one ``apb_pclk`` cycle later. A W1C write that clears DONE, for
example, leaves ``irq`` high for one more cycle.
STATUS.SATURATED has no enable and does not raise ``irq``, because it is only
set together with DONE.

STRIP (0x010)
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - STRIP_W
     - [6:0]
     - RW
     - 0
     - strip width in pixels, 1 to 64
   * - STRIP_H
     - [26:16]
     - RW
     - 0
     - strip height in rows, 1 to 2047

OUTPUT (0x014)
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - OUT_BATCHES
     - [3:0]
     - RW
     - 0
     - batches of 8 output pixels per row, 1 to 8
   * - OUT_H
     - [26:16]
     - RW
     - 0
     - output rows, 1 to 2047

GEOMETRY (0x018)
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - X0
     - [7:0]
     - RW
     - 0
     - column origin, signed
   * - Y0
     - [15:8]
     - RW
     - 0
     - row origin, signed
   * - STRIDE2
     - [16]
     - RW
     - 0
     - stride ``S`` is 2 when set and 1 when clear

MODE (0x01C)
------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - BLOCKS
     - [2:0]
     - RW
     - 0
     - output-channel blocks of C channels, 1 to 7
   * - RAW
     - [8]
     - RW
     - 0
     - send raw INT32 accumulators instead of requantized bytes

QUANT[n] (0x080 + 4n)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 48

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - SCALE
     - [15:0]
     - RW
     - 0
     - unsigned scale of output channel ``n``
   * - SHIFT
     - [20:16]
     - RW
     - 0
     - right shift of output channel ``n``, 0 to 31

Requests and status
===================

A write to CTRL with START or WLOAD set is a request. It is refused at once,
with ``apb_pslverr`` high and no effect, when both bits are set, when BUSY is
1 or when CORE_READY is 0. A CTRL write with neither bit set has no effect and
completes normally. An accepted request sets BUSY and clears DONE, ERROR and
SATURATED at the end of its first access cycle. It also raises the request
level, and the write holds ``apb_pready`` low until the core's acknowledge
arrives. It then completes with ``apb_pslverr`` low. The handshake has four
phases (request up, acknowledge up, request down, acknowledge down), and a new
request waits for the acknowledge to fall.

Two status words of the core, or a status word and a later acknowledge, are
at least 64 ``clk`` cycles apart (the status spacing), so a request waits in
the core until 64 cycles have passed since the previous status word. The
request and the acknowledge each cross in two to three cycles of the
receiving clock. The acknowledge therefore arrives, and the write completes,
at most 64 ``clk`` cycles plus four ``apb_pclk`` cycles (74 ns) after the end
of the first access cycle. When the spacing has already passed, the write
completes three ``apb_pclk`` cycles after its first access cycle, or four when
a synchronizer settles a cycle late.

If CORE_READY falls while the write waits, the write completes with
``apb_pslverr`` high, BUSY is cleared and CORE_RESET is set. Like every
refused request, it has no effect. The core takes a request only while its own
ready level is high, so a request that the APB side accepted just before it
saw CORE_READY fall is never run after the reset.

The core captures STRIP, OUTPUT, GEOMETRY, MODE and QUANT when it takes a
request, so a register write while a job or a weight load runs affects only
the next one. A weight load uses MODE.BLOCKS. The core takes only a request
level that it has seen rise after its own reset.

The core ends a START at once with ERROR and DONE set when STRIP_W is not in
1 to 64, STRIP_H is 0, OUT_BATCHES is not in 1 to 8, OUT_H is 0, BLOCKS is
not in 1 to 7, or BLOCKS is greater than the number of blocks loaded by the
last weight load that ended without error since the core reset (0 after a
core reset). A WLOAD with BLOCKS not in 1 to 7 likewise ends at once with
ERROR and DONE. A WLOAD that ends in ERROR leaves the weights and that count
as they were. An operation that ends in error accepts no stream beat.

The core keeps a status word (busy, done, error, and saturated in release
1.1), holds it stable and then flips one toggle. The APB side captures the
whole word when the synchronized toggle changes, so its bits change together
in one ``apb_pclk`` cycle.
BUSY is set when a request is accepted and afterwards follows the captured
word. A STATUS read after a request write has completed never shows the state
of an earlier operation. It shows BUSY set until the new operation ends, and
then BUSY clear with DONE set. CORE_READY crosses on its own synchronizer, and
its fall sets CORE_RESET one ``apb_pclk`` cycle after STATUS first reads
CORE_READY as 0. BUSY clears at that same point and stays clear while
CORE_READY reads 0, since no operation runs after a core reset. One read can
therefore show CORE_READY at 0 with CORE_RESET still 0 and BUSY still 1. DONE,
ERROR and SATURATED keep their values across a core reset.

The core also drives a busy level, which rises when it takes a request and
falls when it sends the final status word of that operation. It crosses on its
own synchronizer. While CORE_READY reads 1, the synchronized level sets BUSY,
and STATUS reads BUSY as 1 while either is set. BUSY therefore stays set from
the first access after an APB reset until the operation that the core still
runs sends its final word, and then it clears together with the update of DONE,
ERROR and SATURATED.

Saturation status (release 1.1)
-------------------------------

A requantized job (MODE.RAW = 0) that ends without error sets SATURATED
together with DONE when at least one of its output values saturated. A value
saturates when its value after rounding half to even,
``rne(acc * SCALE / 2^SHIFT)``, lies below -128 or above 127. The bit is
built on that rounded value, so a value of -128.5, which rounds to -128, does
not set it, while -129.5 and 127.5 (which rounds to 128) do. The
specification gives the full rule and examples (section Requantizer). Every
value of the job counts, the last one included.

A raw-mode job, a weight load and a request that ends at once in ERROR never
set SATURATED. The core clears its own flag whenever it takes a request, so
such an operation after a saturating job ends with SATURATED clear, and a
request refused by the APB side changes nothing. The bit is cleared by
writing 1 to STATUS[5] and by every accepted request, like ERROR.

The core loads the final status word of a job at the latest of these ``clk``
edges: the third after the transfer of the job's last output beat, the sixth
after its last fill beat (later by any cycles that the beat waits for its
banks), the third after its last offset beat, and the 64th after the status
word that it loaded when it took the request. By the edge at which the last
output beat is transferred, the core's flag already holds every value of the
job. STATUS shows the word from the fifth rising
``apb_pclk`` edge after the ``clk`` edge that loads it, or from the sixth when
the toggle's synchronizer settles a cycle late. The first read that returns
it therefore completes five to seven ``apb_pclk`` cycles after the word was
loaded.

Resets
======

Core reset
----------

``rst_n`` is registered at the port and spread by a registered tree of three
stages. ``fill_ready``, ``offs_ready`` and ``out_valid`` are gated by the first
stage, so they are low from the first ``clk`` edge that samples ``rst_n`` low,
through the release, until state that has itself left reset raises them
again. A beat transferred at that first edge belongs to the dropped job. No
transfer is accepted while the logic behind a port is in reset.

A core reset drops the running job or weight load, all transfers in flight and
the loaded weights, so a START before the next weight load ends in ERROR.
``out_data`` is unknown after a core reset until the first output beat, because
the output queue has no reset, so it must be read only with ``out_valid``. The APB
side keeps working. It sees CORE_READY fall, sets CORE_RESET, clears BUSY and
raises ``irq`` (the CORE_RESET enable is set by default). A ``rst_n`` pulse of
any length, one ``clk`` cycle included, passes through every stage of the
tree, and CORE_READY then stays low for 64 ``clk`` cycles after the tree has
released (53.9 ns, more than ten ``apb_pclk`` periods). The APB side therefore
always sees CORE_READY fall, however short the reset, and a request that
waits in the handshake ends with ``apb_pslverr`` high. The core takes a
request level only once it has seen it low after its own reset, so a request
raised before the reset is never taken.

A core reset leaves the core's status word, its toggle and its busy level as
they are. They clear 33 ``clk`` cycles after the tree has released, while the
core's ready level is still low, so the APB side ignores that change, and the
status spacing starts again from there. An operation whose final status word
the core has not yet loaded when the reset reaches it is dropped, even after
its last output beat. A final word that the core loaded before the reset stays
stable, and the APB side either takes it whole or drops the operation. It
takes the word when its synchronizer delivers the toggle change at least two
``apb_pclk`` cycles before the CORE_READY fall, because the toggle passes one
register more than the ready level. STATUS then shows the word's DONE, ERROR
and SATURATED together with CORE_RESET. Otherwise the operation is dropped.
The ready level falls one ``clk`` cycle after the first edge that samples
``rst_n`` low. A word loaded more than two ``apb_pclk`` periods (10 ns) before
that fall always reaches STATUS. One loaded less than a period (5 ns) before
it is dropped, unless the ready level's synchronizer settles a cycle late, and
in between the phase of the clocks decides.

The sources of the fill and offset streams are expected to be reset with the
core or to withdraw their beats. A beat still offered after a core reset is
taken as the first beat of the next operation that accepts beats on that
port.

APB reset
---------

While ``apb_presetn`` is low, ``apb_pready`` and ``apb_prdata`` are 0 and
``irq`` is 0. An access in progress then waits, and after the release it is
carried out as a new access, so a request write is then accepted or refused by
the rules above. The registers return to their reset values. The request level
is low and no request is pending from the first ``apb_pclk`` edge that samples
``apb_presetn`` low, whatever their state before, at power-up too. ``irq``
stays low after the release until a status bit and its enable raise it again.

If the core took the request of a write that the APB reset interrupted, that
operation runs, and the write, carried out again after the release, is refused
because BUSY is 1. Software can then feed that operation or reset the core.
If the core did not take it, the write is accepted or refused after the
release as any other.

A running job or weight load continues in the core and finishes. From the
first access after the release, STATUS reads BUSY as 1, from the core's busy
level, with DONE, ERROR, CORE_RESET and SATURATED at 0 and CORE_READY live. A
START or WLOAD written while the core still runs that operation is refused at
once with ``apb_pslverr`` high and has no effect, as for any request while
BUSY is 1. When the operation ends, its final status word clears BUSY and sets
DONE, ERROR if it failed and SATURATED if it saturated, and ``irq`` rises
where enabled. A final status word that reaches the APB side while its reset
tree is in reset is lost, and STATUS then shows neither BUSY nor DONE for that
operation. A word that arrives after the release sets DONE as usual. A core
reset that happens while the APB domain is in reset does not set CORE_RESET,
unless its CORE_READY fall leaves the APB side's synchronizer later than one
``apb_pclk`` cycle after the APB reset tree releases, because the APB side
watches for the fall only from the second cycle after its release. BUSY
clears once the APB side reads CORE_READY as 0 in either case, also where
it was set in the first cycle after the release, from the core's busy level
or by a request accepted there, so STATUS reads CORE_READY alone once the
core is back.

When both resets are applied together, as at power-up, CORE_RESET reads 0
after the release.

First access after a reset
--------------------------

After a core reset the stream ports stay quiet until an operation starts, and
the first beat of that operation on each port is transferred normally. The
first request after a core reset must wait for CORE_READY. One written while
CORE_READY still reads 0 is refused with ``apb_pslverr`` high and has no
effect. The synchronizer latency decides whether a request written in the
first ``apb_pclk`` cycles after the release is refused or accepted, and either
outcome is allowed. A request is never accepted and then lost.

``apb_pready`` stays low while either stage of the APB reset tree is in reset,
so an access whose access phase falls in the cycle after ``apb_presetn`` rises
waits one cycle and then takes effect. After that the first access completes
with zero wait states. A read returns the reset values, except that
CORE_READY and BUSY show the core's current state, because the synchronizers
into the APB domain have no reset. The streams are not affected by an APB
reset.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either order may be seen and
both are correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A fill beat and a sample need the same bank in one cycle.
     - The sample is picked first. The fill beat waits at most 4 cycles, and
       then its two banks are kept out of the next pick, so it is written by
       its fifth cycle. ``fill_ready`` may be low meanwhile. The order is free
       and the results do not depend on it.
   * - A fill row would overwrite a window row that an accepted tap still
       needs.
     - The row is not accepted until every output row whose window holds the
       old row has had all its taps accepted, and it is not written until
       those taps have read the banks. Those taps read the old row.
   * - START or WLOAD while BUSY is 1.
     - Refused at once with ``apb_pslverr`` high and no effect. The running
       operation is not disturbed.
   * - START or WLOAD during a core reset.
     - Refused with ``apb_pslverr`` high while CORE_READY reads 0. A request
       accepted just before the APB side sees CORE_READY fall completes with
       ``apb_pslverr`` high, BUSY cleared and CORE_RESET set, and has no
       effect, because the core takes a request only while its ready level is
       high. The core ignores a request level that rose before its reset.
   * - A job or weight load is running when the core is reset.
     - BUSY is cleared, CORE_RESET is set and ``irq`` rises while its enable
       is set. An operation whose final status word the core has not yet
       loaded is dropped, even after its last output beat, and DONE, ERROR and
       SATURATED stay clear, as its request left them. A word loaded before
       the reset reaches STATUS whole, or the operation is dropped, as given
       under Core reset.
   * - Any APB access during an APB reset.
     - ``apb_pready`` is 0 and the access waits. It is carried out as a new
       access after the release.
   * - A STATUS read in the cycle in which the APB side captures a new status
       word.
     - The read returns the whole old word, and the next read returns the
       whole new one. A read never mixes the two.
   * - A W1C write to STATUS in the cycle in which a status update sets the
       same bit.
     - The update wins and the bit stays set. Bits that the update does not
       touch are cleared as written.
   * - A START or WLOAD accepted while SATURATED is set from the previous
       job (release 1.1).
     - SATURATED clears when the request is accepted. The new operation sets
       it again only if it is a requantized job that ends without error and
       saturates a value. A weight load, a raw-mode job and a START that ends
       at once in ERROR end with it clear.
   * - A register write while a job or weight load runs.
     - The running operation keeps the values it captured. The write affects
       only the next operation. A write to IRQ_ENABLE reaches ``irq`` one
       ``apb_pclk`` cycle after it completes.
   * - The issue window or the reorder buffer is full.
     - ``offs_ready`` is low until an entry frees. No tap is lost, and the
       results are unchanged.
   * - ``out_ready`` is held low.
     - ``out_valid`` and ``out_data`` hold until the transfer. The array, the
       im2col buffer and the reorder buffer fill in turn, and then
       ``offs_ready`` falls. Fill continues only as the row rules allow. No
       result is lost, however long the stall.
   * - A core reset in mid-traffic.
     - The ready and valid outputs fall after the first edge that samples
       ``rst_n`` low. Everything in flight is dropped, and the APB side keeps
       working.
   * - An APB reset in mid-traffic.
     - The core finishes its operation and the streams carry on. STATUS reads
       BUSY until the operation ends, a request meanwhile is refused with
       ``apb_pslverr`` high, and ``irq`` behaves as given under APB reset.
   * - A request written in the first ``apb_pclk`` cycles after a core
       reset ends.
     - Refused with ``apb_pslverr`` high while CORE_READY still reads 0,
       otherwise accepted. The order is free, and in neither case is the
       request lost.

Releases 1.0 and 1.0.1
======================

Releases 1.0 and 1.0.1 have the same RTL. They read REVISION as 0x01 and
STATUS[5] as 0, and they keep four faults that release 1.1 mends:

- A job started right after a job, or a weight load right after a weight
  load, can end with DONE before all its fill beats have been taken, because
  the core still sees the end of the previous operation in its first cycle.
- A request that the APB side accepts just before it sees CORE_READY fall
  completes with ``apb_pslverr`` high and still runs, since the core takes it
  while its ready level is low. A weight load taken this way holds
  ``fill_ready`` high and BUSY set for beats that never come, until the next
  core reset.
- At power-up with one-cycle resets, the APB handshake can raise the request
  level for one cycle from its power-up state, so an operation that nobody
  wrote runs (STATUS reads 0x11 or 0x16 instead of 0x10).
- A core reset clears the status word and its toggle at once, so a final word
  loaded shortly before the reset can be captured after it has cleared. The
  operation then ends with BUSY clear and CORE_RESET set but without DONE.

Their constraints also differ from release 1.1's in two ways. Shift mode holds
``scan_en`` at 1 by case analysis and gives it no input delay, so its 3 ns
shift budget is checked in no mode, and the SRAM macros carry a flat 10%
derate on their delays at every corner and none on their setup and hold
checks, in place of the derates of the specification's section Macro
derates.
