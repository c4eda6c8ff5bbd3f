=========================
Terek-DCE specification
=========================

Terek-DCE is the modulated deformable-convolution engine of the camera NPU.
It samples an 8-channel INT8 feature tile at fractional positions given by an
offset stream, scales each bilinear sample by a mask, and runs the samples
through an output-stationary INT8 systolic array of 8 rows by 3 columns with
per-channel requantization. The block is hardened flat on the ASAP7 kit and
closes at 1.188 GHz (842 ps) at the SS corner (0.63 V, 100 C). The chip places
it four times.

Each figure in this document is an estimate from the plan, a figure derived
here from the specification's numbers, or a measurement, which names the run
or commit that made it. The design has been taken to GDS and through sign-off
in full several times, and signed off in the release run ``route_11`` (commit
``e06f21f``, the frozen RTL with the changes whose reasons the README gives),
which gave SIGNOFF PASS; the README lists what is open.
The ports, registers and stream formats are specified in the Terek-DCE interface.

Operation
=========

A job
-----

A job computes a band of output rows from a strip of the input that is at most
64 columns wide. The host first loads the weight buffer over the fill stream
(a WLOAD request), writes the job registers over APB and sets START. It then
streams the strip's rows on the fill stream and the offsets on the offset
stream, two taps a beat, and reads output beats from the output stream. The
two input streams must be driven independently, because each one waits for
the other at row boundaries.

Output row ``v`` holds ``OUT_BATCHES`` batches of 8 output pixels. Within a
batch the 72 taps arrive tap-major (for kernel tap ``k`` = 0 to 8, for pixel
``r`` = 0 to 7), which is the order in which the array consumes them. In the
sustained workload a row is 64 output pixels, so it carries 8 x 72 = 576 taps.

The eight feature banks hold a window of 32 strip rows, addressed as a ring.
The window of output row ``v`` starts at strip row ``T(v) = Y0 + S*v - 12``,
and the job moves down one output row at a time. Rows that drop out of the
window are replaced by the next rows of the fill stream. A sample outside the
window or outside the strip reads as zero, so the result never depends on fill
timing. With offsets within 8 pixels and a 3 x 3 kernel, a window that starts
12 rows above the kernel's first row holds all the samples.

Each accepted tap becomes a sample address and four neighbor reads. The issue
window picks up to two samples a cycle whose banks do not overlap, the
interpolator forms the masked bilinear sample, and the reorder buffer (ROB)
puts the samples back in tap order before they are written to the im2col
buffer. The array reads the im2col buffer and the weight buffer, and the
requantizer turns each finished accumulator into an output byte.

Function
--------

The reference model (``model/dce_model.py``) computes exactly the following,
and the block must match it bit for bit. For tap ``k`` of pixel ``u``
(``u = 8*batch + r``) in output row ``v``, with ``kx = k mod 3``,
``ky = k div 3``, offsets ``dx`` and ``dy`` in sixteenths of a pixel and mask
``m``::

    px = 16*(X0 + S*u + kx) + dx        x0 = floor(px / 16)   fx = px - 16*x0
    py = 16*(Y0 + S*v + ky) + dy        y0 = floor(py / 16)   fy = py - 16*y0

    neighbor (x0,   y0)     w00 = (16 - fx)(16 - fy)
    neighbor (x0+1, y0)     w10 = fx (16 - fy)
    neighbor (x0,   y0+1)   w01 = (16 - fx) fy
    neighbor (x0+1, y0+1)   w11 = fx fy

A neighbor ``(x, y)`` reads its stored pixel when ``0 <= x < STRIP_W``,
``0 <= y < STRIP_H`` and ``T(v) <= y <= T(v) + 31``. Otherwise all its eight
channels read as zero. For each channel ``i``::

    Sum_i    = w00 p00_i + w10 p10_i + w01 p01_i + w11 p11_i
    Prod_i   = Sum_i * m
    sample_i = sat8(rne(Prod_i / 2^16))

The rounding ``rne`` is to nearest with ties to even, and ``sat8`` clamps to
[-128, 127]. For output block ``b``, pixel ``r`` and array column ``c``
(output channel ``oc = b*COLUMNS + c``), the accumulator and the requantized
output are::

    acc[r][c] = sum over k = 0..8, i = 0..7 of sample(r, k)_i * weight(9b + k, c, i)
    y         = sat8(rne(acc[r][c] * SCALE[oc] / 2^SHIFT[oc]))

Here ``weight(w, c, i)`` is byte ``8c + i`` of weight word ``w``. With
``SHIFT = 0`` no rounding takes place, and unlike in the interpolator,
``sat8`` can act in the requantizer. In raw
mode (``RAW = 1``) the accumulator itself is sent as a 32-bit two's-complement
word. From release 1.1, a requantized job also reports whether ``sat8`` acted
on any of its values, defined on the value after ``rne`` (section
Requantizer).

Pipeline
--------

Cycle numbers count from the offset handshake of a tap, with no bank
conflict and with space in the im2col buffer. The crossbar reads the SRAM
outputs directly, without a register in between, so the bank read and the
crossbar share cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Stage
     - Work
   * - 0
     - offset port
     - handshake, raw beat registered, ``offs_ready`` paced by the tap tokens
   * - 1 to 2
     - address generation
     - base position of (pixel, k), offset added, integer and 4-bit fraction
       split, four neighbors, tile bounds, bank selects, word addresses, bank
       mask, ROB tag
   * - 3
     - window write
     - entry enters the 4-entry issue window
   * - 4
     - pick and issue
     - oldest entry and the oldest non-overlapping one drive the bank pins
   * - 5
     - bank read and crossbar
     - SRAM access, and the 8 bank words go to 2 samples x 4 neighbors, with
       out-of-tile neighbors forced to zero, registered
   * - 6 to 7
     - bilinear
     - four weighted neighbors summed per lane, exact
   * - 8
     - mask
     - product with the UQ0.8 mask, exact
   * - 9
     - round
     - round half to even to INT8
   * - 10
     - ROB write
     - sample stored under its tag
   * - 11
     - ROB retire
     - in-order head read, one word a cycle
   * - 12
     - im2col write
     - word written to the 128 x 64 buffer

Units and cell budget
---------------------

The sizing parameter is ``COLUMNS``, planned at 4 and allowed from 3 to 4. It
was set once, after the first synthesis, to the value that comes nearest
50,000 placed cells, and the output beat, the weight word and the requantizer
follow it. After the interpolator rework (commit ``ee1d74d``) synthesis gave
70,766 cells with three columns and 76,409 with four, so ``COLUMNS`` is 3.

The plan estimated 50,000 cells and about 2,900 flops. Run ``route_04`` has
70,497 cells after synthesis and 78,824 after routing, with 9,830 flops and
122 clock gates. We count them by unit on the two flat netlists of that run
with ``scripts/cell_plan.py``. The table gives the plan's estimate beside each
unit. The contributors are synthesized cells, counted by the register that
they feed (option ``--groups``). The interpolator (13,800 over its estimate)
and the group of requantizer, control, APB and feature buffer (9,400 over)
carry the excess, while the array, the address generator and the arbiter with
its reorder buffer stay below their estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 9 8 41

   * - Unit
     - Plan
     - Synthesized
     - Routed
     - Flops
     - Main contributors
   * - Offset ingest and address generation (``u_addrgen``)
     - 3,000
     - 2,242
     - 2,172
     - 786
     - three-beat window queue (282 flops), port and offset stages
   * - Conflict arbiter (``u_arbiter``)
     - 7,000 with the ROB
     - 1,680
     - 1,487
     - 306
     - four-entry window (216 flops), pick and compaction
   * - Reorder buffer (``u_rob``)
     -
     - 4,766
     - 4,201
     - 1,109
     - 16 entries of 64 bits, their write multiplexers (2,484) and the
       16-way read multiplexer (965)
   * - Crossbar and interpolator (``u_interp``)
     - 14,000
     - 27,812
     - 25,794
     - 1,838
     - row blends (7,188), column blends (5,540), mask products (6,686),
       crossbar (4,744)
   * - Im2col buffer and array (``u_array``)
     - 21,000
     - 19,460
     - 18,707
     - 3,383
     - 24 multipliers (6,778), 24 accumulators (5,655), row and column shift
       registers (1,429)
   * - Feature buffer and fill (``u_featbuf``)
     - 5,000 with the next three
     - 3,060
     - 2,751
     - 519
     - bank write data and address multiplexers (1,662), two beat buffers
       (256 flops) and their load multiplexers (128), port register
       (128 flops)
   * - Requantization (``u_requant``)
     -
     - 6,632
     - 6,073
     - 492
     - 32 x 16 carry-save product (2,743), accumulator select (1,075), scale
       and shift select (820), output head register (32 flops)
   * - Control (``u_ctrl``)
     -
     - 1,009
     - 965
     - 685
     - job copy of the quantization table (588 flops)
   * - APB register file (``u_apb``)
     -
     - 3,720
     - 3,320
     - 712
     - quantization table (588 flops), its write logic (1,455) and read
       multiplexer (699)
   * - Logic shared by units, ties, top level
     -
     - 116
     - 133
     - 0
     -
   * - Added by the flow
     -
     -
     - 13,221
     - 1
     - placement repair (7,379), hold buffers (3,244), clock tree (1,512),
       setup repair (762), port buffers (323), scan lockup latch (1)
   * - Total
     - 50,000
     - 70,497
     - 78,824
     - 9,831
     - 9,830 flops from synthesis and the lockup latch, against about 2,900
       in the plan

The interpolator has 16 lanes, eight channels in each of two sample slots,
and each lane runs two row blends, one column blend, a mask product and a
rounding. The blends are written as shift-and-add sums of five terms in carry
save, with a 12-bit and a 16-bit carry-propagate adder, and together they
take about 800 cells a lane. The mask product is a radix-4 Booth sum of five
24-bit rows, coded by hand in the RTL, and takes about 420 cells a lane. The
crossbar selects 4 neighbors of 64 bits from 8 banks for each slot, which is
about 2,370 cells a slot. With the crossbar, the registers (75 flops a lane)
and the slot logic shared out, the interpolator has about 1,740 cells a lane,
where the plan's 14,000 allowed about 875. Note that ``synth -booth`` does not
touch the interpolator, because it has no multiplication operator. The only
multipliers that synthesis builds are the 24 signed 8 x 8 products of the
processing elements.

A processing element takes about 660 cells. Its Booth multiplier has 282,
the 32-bit accumulator 236, the drain register load 30, and it holds 101
flops. The 24 elements come to about 15,900 cells, and the shift registers,
the weight word assembly, the read sequencer and the clock gates to about
3,600. The plan's 21,000 held 32 elements, so the array at three columns is
below its estimate.

The requantizer, control and APB were planned at 5,000 cells together with
the feature buffer and reach 14,421. Most of the difference is the
quantization table of 28 channels (a 16-bit scale and a 5-bit shift each,
588 bits). It is held twice, in the APB register file and in the core's job
copy that is captured at START, so that an APB reset leaves a running job
intact. Each copy is 588 flops. The APB side adds about 1,460 cells of write
logic and a 699-cell read multiplexer, and the requantizer 820 cells to select
one channel's scale and shift. The APB registers have no clock gates, because
their reset takes priority over the write enable, so synthesis keeps a
feedback multiplexer on each bit. Beside the table, the requantizer's own
datapath (accumulator select, carry-save product, 48-bit adder, shift,
rounding and output queue) takes about 5,300 cells. Both selects start from
the channel and element index registers (11 flops). In ``route_03``, where
they started from an adder, they took 1,364 and 999 cells, against 1,075 and
820 in ``route_04``.

The flops can be counted from the RTL, unit by unit, as the register bits
that Yosys infers before any optimization. They add up to 9,942 bits.
Synthesis drops 114 of them that are constant or repeat another bit and adds
two for the one-hot state register of the control, which leaves 9,830. Four
groups alone hold 5,659 flops, about twice the plan's figure of 2,900. They
are the interpolator's pipeline (1,838), the accumulators and drain registers
of the array (1,536), the reorder buffer (1,109), and the quantization table
with its copy (1,176).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Unit
     - RTL bits
     - Netlist
     - Largest registers and the bits that synthesis drops
   * - ``u_addrgen``
     - 796
     - 786
     - window queue 282, stage-2 taps 94, port beat 64. Constant high and low
       bits of row bases, bounds, row tap count and strip end (10).
   * - ``u_arbiter``
     - 329
     - 306
     - window entries 216, bank-read stage 76. Mirrored and diagonal overlap
       bits (10), neighbor banks that repeat the first bank (12), the low bit
       of the tag counter (1).
   * - ``u_rob``
     - 1,109
     - 1,109
     - entries 1,024, im2col write word 64
   * - ``u_interp``
     - 1,846
     - 1,838
     - neighbor pixels 512, row blends 384, column sums 256, product
       carry-save 256, samples 128, fraction copies in the lanes 128. Booth
       digit bits that an unsigned mask never sets (8).
   * - ``u_array``
     - 3,433
     - 3,383
     - accumulators 768, drain registers 768, row shift registers 512,
       products 384, element operands 384, column shift registers 192, weight
       half-word 128. Valid, first and last stages that equal another stage
       (50).
   * - ``u_featbuf``
     - 535
     - 519
     - beat buffers 256, port register 128. Bank masks and word addresses
       that repeat other bits (16).
   * - ``u_requant``
     - 499
     - 492
     - multiply and round stages 262, output queue 132, output head 32,
       channel and element index 11. Carry bits that are always zero (7).
   * - ``u_ctrl``
     - 683
     - 685
     - table copy 588, job registers 54. The state register is one-hot (two
       more). ``core_busy`` and ``status_word[0]`` carry a keep and stay two
       flops.
   * - ``u_apb``
     - 712
     - 712
     - quantization table 588, job registers 54, port registers 41
   * - Total
     - 9,942
     - 9,830
     -

The flow adds 13,221 cells. The resizer's design repair removed all but one
of the 4,958 buffers that synthesis had inserted, and the routed netlist holds
7,379 of its own (3,953 of them behind interpolator registers and 1,186
behind array registers). That is why every unit has fewer cells routed than
synthesized. Hold repair, which checks the FF corner in functional and in
shift mode, added 3,244 buffers, of which about 2,100 drive only scan inputs.
The plan expected about 800 scan hold buffers for 2,900 flops, and the same
ratio at 9,831 flops gives about 2,710. The clock tree has 1,512 buffers,
including 53 delay buffers and the SRAM clock taps. The floorplan and the
finish add 4,387 tap and endcap cells and 469,884 fillers, which are physical
only and are not counted as cells. Cell area, from the kit's LEF sizes, is
9,160 um2 synthesized, 9,876 um2 once the scan flops are swapped in, and
10,810 um2 routed.

The script reads a flat netlist, the kit's LEF files for cell sizes and pin
directions, and the unit instances of ``rtl/terek_dce.sv``. Flops, clock
gates and macros carry their RTL path, so they go to their unit by name,
with each clock gate in the unit of the flops that it clocks. Flat synthesis
gives logic cells no path, so a logic cell is counted in the unit whose
registers, macros or output ports it feeds. Logic that feeds several units
goes to the one of them that also drives it, and the rest (106 cells
synthesized, 68 routed) has a row of its own. Cells that the flow adds are
recognized by their names and get rows by kind, and ``--def`` lists the
physical-only cells of the DEF. The script fails on a missing or empty
netlist, an unparsed statement, a name of no known kind, a master without a
LEF entry, and rows that do not add up to the totals counted from the
instance lines. The figures above were made with these commands, with
``--groups`` given once for each unit::

    scripts/cell_plan.py build/terek_dce/1_synth.v --groups u_interp
    scripts/cell_plan.py build/terek_dce/6_final.v --def build/terek_dce/6_final.def

The other figures of the flow paragraph (repair buffers by the unit that
drives them, hold buffers by the pins that they reach, and the synthesis
buffers left after routing) and the RTL register bits were counted with
one-off scripts on the same netlists and the same attribution, which the
repository does not keep.

We checked the rule once on a hierarchical synthesis of the RTL of
``route_03``. It was the flow's per-unit run, with every cell renamed by its
unit and the design flattened before writing, and the unit paths were taken
out again for the count. Of its 66,417 cells, 94.2% land in their own unit.
Most of the rest are inverters and buffers that the hierarchical run puts on
unit ports and that the flat netlist does not have. About 880 logic cells are
misplaced, nearly all of them multiplexers on a unit's output ahead of another
unit's registers. The address generator's queue head (about 285 cells) is
counted in the arbiter, the arbiter's bank-pin words (about 280) in the
feature buffer, and the feature buffer's weight-beat select (about 260) in the
array. The hierarchical run itself gives 76,085 cells, because each unit is
optimized alone, so the table counts the flat netlists. The per-unit flop
counts agree exactly between the two runs.

Memories
========

Each macro sits behind a wrapper (``dce_sram_bank``, ``dce_sram_im2col``,
``dce_sram_weight``). The kit ships only typical timing for them (0.7 V,
25 C), so any figure that rests on their timing is an estimate. Before
derating, clock-to-output is 218 ps and setup and hold are 50 ps each, and the
macros have no other timing arc. Their derates at SS and FF are derived below.
The macro pins are on M4 along the west edge of each macro, and the macros
block only M1 to M4, so signals can leave a pin channel on M5 to M7 over the
macros.

.. list-table::
   :header-rows: 1
   :widths: 20 8 26 18 12 16

   * - Use
     - Count
     - Kit macro
     - Size (um)
     - Area (um2)
     - Ports
   * - Feature banks
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702 each
     - 1RW
   * - Im2col buffer
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 281
     - 1R1W
   * - Weight buffer
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - 1RW

The ten macros cover 7,455 um2. The weight buffer holds one 256-bit word per
kernel tap for each of up to 7 output-channel blocks (63 of its 64 words). A
word holds the INT8 weights of 8 input channels for each of the COLUMNS output
channels. With three columns a word uses bytes 0 to 23, and 7 blocks give at
most 21 output channels. The buffer is loaded before START and is read by the
array during the job.

Macro derates
-------------

The one typical view of each macro serves every corner, while the kit's own
cells slow down by about half from TT to SS (0.63 V, 100 C) and speed up by
about a quarter at FF (0.77 V, 0 C). A 10% derate would therefore time an SRAM
read at SS almost as fast as at TT. We scale the macros instead by the kit's
own corner ratios, taken from the cells that come closest to an SRAM's
periphery. The flops (``DFFHQNx1`` to ``x3``, ``DFFHQx4``, ``SDFHx1`` to
``x4``) stand for its input registers and output latch, and the buffers and
inverters (``BUFx2`` to ``BUFx24``, ``INVx2`` to ``INVx13``) for its decoders
and drivers, in the RVT, LVT and SLVT flavors that the block uses. Each ratio
compares a cell's SS or FF table with its TT table at the slews and loads of
the macros' own tables (9 and 227 ps, 5 and 500 fF). A load beyond a cell's
table is taken at its largest load. Only values of at least 20 ps at TT are
compared, and for setup and hold only positive ones like the macros' own.
The smaller setup and hold times of the flops are differences of two nearly
equal delays, and their ratios scatter from below 0.1 to above 4.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Arcs (points)
     - SS/TT min
     - SS/TT max
     - FF/TT min
     - FF/TT max
     - Median SS, FF
   * - Flop clock-to-Q (192)
     - 1.334
     - 1.581
     - 0.677
     - 0.803
     - 1.446, 0.735
   * - Buffer and inverter delay (193)
     - 1.139
     - 1.607
     - 0.594
     - 0.859
     - 1.368, 0.765
   * - Flop setup (429)
     - 0.920
     - 1.691
     - 0.575
     - 1.073
     - 1.318, 0.816
   * - Flop hold (62)
     - 1.244
     - 1.696
     - 0.619
     - 1.024
     - 1.409, 0.683

The late delay derate is the largest delay ratio times 1.10, and the early
one the smallest times 0.90. The setup and hold derates are the largest ratio
of the flops' own setup or hold times times 1.10, since a longer hold time is
the pessimistic side too. Each value is rounded outward to 0.05, and none lies
inside the 0.90 and 1.10 of TT, which the sign-off rule of 10% for views with
a typical corner only asks for at every corner. ``scripts/macro_derates.py``
reads the kit's Liberty files and prints the ratios and the derates. The
constraints select the row by the sign-off corner. A session that names no
corner, as the flow's do, takes the SS values for the late side and setup and
the FF values for the early side and hold, because the flow repairs setup at
SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Late delay
     - Early delay
     - Setup
     - Hold
   * - SS
     - 1.80 (392 ps)
     - 0.90 (196 ps)
     - 1.90 (95 ps)
     - 1.90 (95 ps)
   * - TT
     - 1.10 (240 ps)
     - 0.90 (196 ps)
     - 1.10 (55 ps)
     - 1.10 (55 ps)
   * - FF
     - 1.10 (240 ps)
     - 0.50 (109 ps)
     - 1.20 (60 ps)
     - 1.15 (57.5 ps)

These derates are estimates, because no SS or FF model of the macros exists,
and no kit cell stands for an SRAM's bit lines or sense amplifier. The early
derate at SS and the late one at FF are held at the 10% bound, which is
pessimistic at those corners.

Release 1.1's constraints carry these derates. Releases 1.0 and 1.0.1 derate
the macros' delays by a flat 10% at every corner and their checks not at all.

Bank mapping
------------

Strip row ``y`` is stored in ring slot ``y mod 32``, and pixel ``(x, y)`` is
stored in::

    bank = (x mod 4) + 4 (y mod 2)
    word = 16 ((y mod 32) div 2) + (x div 4)

The ring has an even number of rows, so a row keeps its bank class wherever
it lands, and row ``y + 32`` overwrites row ``y``. The four neighbors of a
sample always fall in four different banks. A sample whose neighbors are all
inside the tile uses column classes ``x0 mod 4`` and ``(x0 + 1) mod 4`` in both
row classes, so two such samples can issue together only when their ``x0``
differ by 2 (mod 4). A neighbor outside the tile uses no bank. A fill beat
carries two horizontally adjacent pixels, which land at one word of two banks
of one row class (banks 0 and 1, 2 and 3, 4 and 5, or 6 and 7).

Worked example
--------------

Take the workload job (``X0 = -1``, ``Y0 = 11``, ``S = 1``) and the tap of
output row 2, pixel 5 and kernel tap 4 (``kx = ky = 1``). Its offsets are
dx = +2.375 pixels (38 sixteenths) and dy = -3.8125 pixels (-61 sixteenths),
and its mask is 192 (0.75). This is the tap word ``0xC0FC3026``. Then
``px = 16 (-1 + 5 + 1) + 38 = 118`` and ``py = 16 (11 + 2 + 1) - 61 = 163``, so
the sample lies at ``x0 = 7``, ``fx = 6`` and ``y0 = 10``, ``fy = 3``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Neighbor
     - Weight
     - Bank
     - Word
   * - (7, 10)
     - w00 = 10 x 13 = 130
     - 3 + 0 = 3
     - 16 x 5 + 1 = 81
   * - (8, 10)
     - w10 = 6 x 13 = 78
     - 0 + 0 = 0
     - 16 x 5 + 2 = 82
   * - (7, 11)
     - w01 = 10 x 3 = 30
     - 3 + 4 = 7
     - 81
   * - (8, 11)
     - w11 = 6 x 3 = 18
     - 0 + 4 = 4
     - 82

The weights add to 256. The window of output row 2 is rows 1 to 32, so all
four neighbors are read. If channel 0 holds 100, -20, 50 and 7 at the four
neighbors in table order, the sum is 13,066 and the masked product is
2,508,672, which is 38.28 after division by 2^16 and rounds to 38. The sample
uses column classes 3 and 0, so a sample with ``x0`` of 1, 5, 9 and so on
(classes 1 and 2) can issue beside it in the same cycle. A sample at
``x0 = 63`` would have its right neighbors in column 64, outside the strip, so
they read zero and take no bank.

Arithmetic and widths
=====================

Offsets are signed Q7.4 (12 bits) and the mask is UQ0.8. The widths follow
the worst-case bound of *Custom Optimization Algorithms for Efficient
Hardware Implementation*, Section 6.2.4 (Overflow errors), where the largest
absolute value of each intermediate variable is bounded beforehand to fix its
integer bits. For a weighted sum, the bound is the 1-norm of the weights times
the largest input.

The bilinear weights are non-negative and add to 256, so their 1-norm is 256
and ``|S| <= 256 x 128``. Because the weights are non-negative, the signed
range is tighter, from 256 x (-128) to 256 x 127. The mask multiplies that by
at most 255, the PE multiplies two INT8 values, and an accumulator adds 72
products (9 kernel taps x 8 channels).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Value
     - Bound
     - Width
   * - Sample position ``px``
     - 16 (-128) - 2048 = -4096 to 16 (127 + 2 x 63 + 2) + 2047 = 6127
     - 14 bits signed
   * - Sample position ``py``
     - -4096 to 16 (127 + 2 x 2046 + 2) + 2047 = 69,583
     - 18 bits signed
   * - Bilinear sum ``Sum``
     - -32,768 to 32,512
     - 16 bits signed
   * - ``Sum`` times mask
     - -8,355,840 to 8,290,560
     - 24 bits signed
   * - Interpolator result
     - -127.5 rounds to -128, 126.504 rounds to 127
     - INT8, saturation does not act
   * - PE product
     - -16,256 to 128 x 128 = 16,384
     - 16 bits signed
   * - Accumulator, 72 products
     - 72 x 16,384 = 1,179,648
     - 22 bits, INT32 is kept
   * - Requantizer product
     - 1,179,648 x 65,535 = 77,308,231,680
     - 38 bits signed

The interpolator's extremes are four neighbors at 127 with mask 255 (126.504,
which rounds to 127) and four at -128 with mask 255 (-127.5, a tie, which
rounds to the even value -128). The accumulators stay INT32 because raw mode
sends them unrequantized to be added outside the engine, for layers with more
than 8 input channels. Ties round to even throughout, so 2.5 becomes 2, 3.5
becomes 4 and -2.5 becomes -2.

Window and fill
===============

Fill row ``R`` is written to ring slot ``R mod 32``, which still holds row
``R - 32``. The window of an output row covers all 32 slots, so two rules keep
the results independent of fill timing:

- Fill row ``R`` is accepted only when every output row ``v`` with
  ``T(v) <= R - 32`` has had all its taps accepted. Rows below 32 are accepted
  as soon as the job has started.
- The accepted row is written into the banks only when no accepted tap whose
  window contains row ``R - 32`` still has to read the banks.

The first tap of output row ``v`` is accepted only once every strip row up to
``min(T(v) + 31, STRIP_H - 1)`` has been written (the batch start rule). Taps
within a row are not held again.

Fill beats enter a port register, so ``fill_valid`` and ``fill_data`` reach
no logic but that register, and then wait in two alternating beat buffers.
``fill_ready`` comes from a flop that is set for the beat after the next one,
on the assumption that a beat is taken in every ready cycle. A source that
offers a beat in every ready cycle therefore sees exactly the acceptance rules
above at full rate, and a source with gaps may see ``fill_ready`` low for one
extra cycle at the end of a row, a job or a weight load.

A fill beat uses the two banks that the pick leaves idle in its cycle. The
test is made after the pick, from the registered bank pair of the beat, and
stays out of the pick loop. A beat that has waited 4 cycles sets a registered
bit that keeps its two banks out of the next pick, so a beat is written at the
latest in its fifth cycle.

Arbiter, reorder buffer and array
=================================

The issue window holds 4 entries in age order. Each cycle, slot A takes the
oldest valid entry and slot B the oldest later entry whose bank mask does not
overlap that of A. Both issue, the window compacts, and up to two new entries
enter behind. The pairwise overlap bits are computed when an entry enters and
kept in flops, so the loop from the valid bits through the pick and the
compaction back to the valid bits is a few gate levels. The bank pins are
driven from the pick in the same cycle. This loop sets the block's frequency,
and no stage may be added to it, because the ROB is sized to the latency.

Each sample carries a ROB tag allocated in tap order, and a tap enters the
window only when a ROB slot is free. The 16-entry ROB retires in order, one
word a cycle, into the im2col buffer whenever the buffer has space.

The array has 8 rows and COLUMNS columns. Row ``r`` takes the taps of pixel
``r`` of the batch and presents one channel a cycle from an 8-stage shift
register, passing it east. Column ``c`` receives the weights of its output
channel from the weight buffer, one INT8 a cycle, passing them south. PE
``(r, c)`` multiplies in one stage and accumulates in the next, and it hands
its sum to a drain register when its 72nd product lands. The drain feeds the
requantizer while the next batch accumulates. With B output-channel blocks the
array replays each batch B times from the im2col buffer.

Requantizer
===========

The requantizer takes one accumulator a cycle from the drain registers, pixel
by pixel and within a pixel column by column, and computes
``sat8(rne(acc * SCALE / 2^SHIFT))`` with the scale and shift of the
accumulator's output channel. Raw mode runs the accumulator through with scale
1 and shift 0 and sends the whole quotient. A beat is reserved in the
four-entry output queue before its first accumulator is taken, so
backpressure holds the drain and no beat is dropped. Stage numbers count
from the cycle in which the accumulator is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Name
     - Work
   * - 1
     - select
     - accumulator, scale and shift of its channel registered
   * - 2
     - carry-save
     - the sixteen shifted copies of the accumulator reduced to a sum word
       and a carry word, without a carry chain
   * - 3
     - product
     - 48-bit product, sum plus carry
   * - 4
     - shift and round
     - arithmetic shift right by SHIFT, the half bit and the sticky bits
       below it give the round-up of ties to even, and the quotient is tested
       against [-128, 127]
   * - 5
     - saturate
     - the clamped or rounded byte is placed in its beat, and a finished beat
       is written to the output queue
   * - 6
     - saturation flag
     - release 1.1: the value's flag registered (``value_saturated``)
   * - 7
     - job flag
     - release 1.1: the flag collected into the controller's job flag
       (``job_saturated``)

Saturation flag
---------------

From release 1.1, STATUS.SATURATED tells whether ``sat8`` acted on any value
of a requantized job. A value saturates when its rounded value
``rne(acc * SCALE / 2^SHIFT)`` lies below -128 or above 127. The flag is built
on that rounded value and not on the clamp branch of stage 5, which is taken
whenever the quotient before rounding lies outside [-128, 127]. The two differ
for a quotient of -129 that rounds up. For example, an accumulator of -257
with scale 1 and shift 1 gives -128.5. Its quotient is -129, so stage 5 takes
the clamp branch and outputs -128, but the tie rounds to the even value -128,
which is in range, so the value does not saturate. The output byte is the same
either way.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``acc * SCALE / 2^SHIFT``
     - Rounded value
     - Output byte
     - Saturated
   * - -130
     - -130
     - -128
     - yes
   * - -129.5
     - -130
     - -128
     - yes
   * - -128.5
     - -128
     - -128
     - no
   * - 126.5
     - 126
     - 126
     - no
   * - 127.375
     - 127
     - 127
     - no
   * - 127.5
     - 128
     - 127
     - yes

Stage 5 forms the flag from the registers of stage 4. A quotient in range
saturates only when it is 127 and rounds up. A quotient out of range
saturates unless it is -129 and rounds up. Stage 4 keeps only the low 32 bits
of the 48-bit quotient, so it also registers whether bits [47:32] are all ones
(``round_high_ones``), and -129 is recognized from both. Without that bit, a
quotient of 2^32 - 129 would pass for -129. An accumulator of 162,605 with
scale 52,827 and shift 1 gives one, 4,294,967,167.5, which rounds up and
saturates. ``round_high_ones`` has no enable, so it joins none of the
requantizer's clock gates, and its input changes only with the product.

The flag leaves stage 5 through a register of its own, so the path from the
stage 4 registers to the output queue is not lengthened. The controller sets
its job flag from that register one cycle later. The job flag is cleared by
a core reset and in the cycle in which the controller takes any request,
START or WLOAD, including one that then ends in ERROR. The controller puts it
into the final status word only for a job with ``RAW = 0`` that ended without
error, so a raw-mode job, a weight load and a request that ends at once in
ERROR always report the bit clear.

The last value of a job leaves stage 5 at the ``clk`` edge that writes its
beat into the output queue. Its flag is registered at that edge and reaches
the job flag at the next, which is the earliest edge at which that beat can
be transferred on the output stream. The end of the output stream is
registered at the edge after the transfer, collected by the controller at
the second and moves the controller to its finish state at the third. The
final status word is therefore loaded at the third edge after the transfer
of the last beat at the earliest, and later while a fill or offset beat of
the job is still to come or the 64-cycle status spacing runs. The job flag
holds every value of the job at least three edges before the word is
loaded.

On the APB side the saturated bit of the status word is captured on the
same status change as busy, done and error, but by a flop with a reset and an
enable of its own (``status_captured_saturated``). The other three capture
flops share one enable, and a fourth flop on it would reach the synthesis
clock-gating threshold of four flops and put all of them behind a new clock
gate. With its reset overriding the enable, synthesis keeps an enable
multiplexer for it instead. The STATUS bit itself (``saturated``) sits beside
ERROR and follows the same rules, so it is cleared by an APB reset and by an
accepted request, keeps its value across a core reset, and is cleared by a
write of 1.

Throughput
==========

With one output-channel block the array consumes one 8-channel tap per cycle,
and the tap tokens pace the offset port at the same rate, so one tap a cycle
is the ceiling. The window can issue about 1.5 samples a cycle in the
sustained workload, and the ROB covers 16 taps in flight against about 11 at
one tap a cycle, so bank conflicts cost little. The loss that matters is the
refill at each row boundary.

The window of a row fills the whole 32-row ring. At stride 1 the row that
enters the window of row ``v + 1`` (``R = T(v) + 32``) overwrites the row
that leaves it, so it can be accepted only after the last tap of row ``v``
has been accepted, and row ``v + 1`` cannot start until it has been written.
The table follows one refill with a fill stream that offers a beat in every
cycle. Cycle ``t`` is the one in which the last offset beat of row ``v`` is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - ``t + 1``
     - The offset port has moved on to row ``v + 1``, so fill row ``R`` may
       now be accepted.
   * - ``t + 2`` to ``t + 4``
     - ``fill_ready`` is high, and the first three beats of row ``R`` are
       taken into the port register and the two beat buffers, where they
       wait. ``fill_ready`` is then low until ``t + 8``.
   * - ``t + 3``
     - The last two taps of row ``v`` enter the issue window.
   * - ``t + 4``
     - They are picked and drive the bank pins. No later sample needs row
       ``R - 32``.
   * - ``t + 5``
     - The taps are in the bank-read stage, where the issue progress counts
       them as the last of row ``v``.
   * - ``t + 6``
     - The issue progress has moved past row ``R - 32``, and the waiting
       beat's writable flag is set from it at the end of the cycle.
   * - ``t + 7`` to ``t + 38``
     - The 32 beats of row ``R`` are written, one a cycle, into banks that no
       sample is using. The port takes the other 29 beats from ``t + 8`` to
       ``t + 36``.
   * - ``t + 39``
     - The written-row count reaches ``R + 1``, which meets the batch start
       rule of row ``v + 1``.
   * - ``t + 40``
     - ``offs_ready`` is high, and the first beat of row ``v + 1`` is
       accepted.
   * - ``t + 41``
     - The port has held two tap tokens since ``t + 3``, so the second beat
       is accepted at once. Later beats follow every second cycle.

At one tap a cycle the first beat of row ``v + 1`` would be accepted in cycle
``t + 2``, so it comes 38 cycles late. The back-to-back second beat makes up
one of them, and a refill costs 37 cycles. These are the 32 write cycles and
6 pipeline cycles (``t + 2`` to ``t + 6`` and ``t + 39``), less the one made
up. In a long strip every output row waits for one refill, so the sustained
rate is bounded by::

    576 / (576 + 37) = 0.940 taps per cycle

This clears the goal of 0.9 by about 4%, which covers bank conflicts and fill
beats that wait. It needs the fill stream to offer a beat in every cycle of a
refill. The goal allows ``576 / 0.9 - 576 = 64`` lost cycles a row. The 5
cycles of a refill besides its writes do not depend on the fill, so the 32
writes may spread over about 59 cycles, which is an average fill rate of at
least 0.55 beats a cycle. At one beat every second cycle the writes spread
over about 63 cycles, a row loses about 68 cycles and the bound falls to
``576 / 644 = 0.894``, below the goal. A stride-2 job brings in two rows per
output row, whose 64 writes make it lose about 69 cycles a row, and it is
bounded near 0.89. The goal is set for the stride-1 workload.

The measured figure is the ``FIGURE taps_per_cycle`` of the bench's workload
run (``+test=workload``). That job has six output rows of 64 pixels, a strip
of 36 rows of 64 pixels (``STRIP_W = 64``), ``X0 = -1``, ``Y0 = 11`` and
``S = 1``, so ``T(v) = v - 1``. The bench counts
from the acceptance of the last offset beat of output row 0 to that of the
job's last beat, which covers rows 1 to 5 (2,880 taps). Rows 0 to 31 are
accepted as soon as the job starts, and the window of row 1 ends at row 31,
so row 1 waits for no refill. Only rows 32 to 35 are refilled inside the
measured span, one before each of rows 2 to 5. With four refills in five rows
the same arithmetic bounds the measurement by::

    2880 / (2880 + 4 x 37) = 0.951 taps per cycle

The run measured 2,880 taps in 3,028 cycles, which is 0.951 taps per cycle
(sign-off bench check). That is 148 cycles above one tap a cycle. A trace of
the run shows each of the four refills exactly as in the table, at 37 cycles
each. Apart from the refills, each beat of the span is accepted two cycles
after the one before it. Bank conflicts keep slot B idle in 957 of the 3,028
cycles, but the window never holds four entries and no beat waits in front of
it, so they never hold back the offset port. The figure lies above 0.940 only
because its span holds one refill fewer than rows. A longer strip would settle
toward 0.940, which still clears 0.9.

Latency and offset pacing
=========================

A lone beat reaches the im2col buffer 12 cycles after its handshake with its
first tap and 13 cycles with its second, against the specification's 15. The
im2col buffer takes one word a cycle, so beats that follow each other closely
queue at its write port. Without pacing, a fourth beat accepted in cycle 3
would write its second tap in cycle 19, 16 cycles after its handshake.

``offs_ready`` therefore follows a tap-token count. The count gains one token a
cycle and holds at most two, and a beat spends two. After an idle period the
port takes two beats back to back and then one beat every two cycles, which is
the array's rate. In any ``n`` consecutive cycles it accepts at most
``n div 2 + 1`` beats.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Beat
     - Accepted in cycle
     - Im2col writes
     - Latency
   * - 0
     - 0
     - 12, 13
     - 12, 13
   * - 1
     - 1
     - 14, 15
     - 13, 14
   * - 2
     - 3
     - 16, 17
     - 13, 14
   * - 3
     - 5
     - 18, 19
     - 13, 14

A paced stream settles at 13 and 14 cycles and stays within 15 while there is
no contention. The latency check (``tests/latency/run_latency.sh``) drives
back-to-back beats whose taps use disjoint banks and measures 13 cycles for
the first tap of a beat and 14 for the second, so 14 at worst.

``offs_ready`` is also low while the window, the ROB or the im2col buffer is
full, while the batch start rule holds the next row, and outside a job.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 22 24

   * - Clock
     - Port
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``clk``
     - ``clk``
     - 842 ps (1.188 GHz)
     - 25 ps and 8 ps
     - datapath and all 10 SRAMs
   * - ``apb_pclk``
     - ``apb_pclk``
     - 5 ns, asynchronous to ``clk``
     - 150 ps and 8 ps
     - APB registers and ``irq``
   * - shift
     - both clock ports
     - 10 ns, in phase
     - 150 ps and 8 ps
     - scan shift

The core clock is eight times the 148.5 MHz camera pixel clock. Both resets
are synchronous and active low, and the chip delivers each one synchronous to
its own clock. ``rst_n`` is registered at the port (stage 1) and spread by a
registered tree (stage 2 and the leaf stage 3). The ready and valid outputs of
the streams are gated by stage 1, so they are low from the first edge that
samples ``rst_n`` low. A reset of one domain leaves the other working. The
domains meet in five crossings, each a two-flop synchronizer:

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Crossing
     - Direction
     - Scheme
   * - request level (START, WLOAD), with the job registers captured under it
     - APB to core
     - synchronizer, qualified
   * - acknowledge level
     - core to APB
     - synchronizer
   * - core-ready level, cleared by a core reset and set 64 cycles after the
       tree has released
     - core to APB
     - synchronizer
   * - busy level, set when the core takes a request and cleared with the
       final status word
     - core to APB
     - synchronizer
   * - status toggle, with the status word (busy, done, error, and
       saturated in release 1.1) held stable before it flips
     - core to APB
     - synchronizer, qualified

Requests use a four-phase handshake on levels, so a reset of either domain
alone leaves the pair consistent. The synchronizers into the APB domain have
no reset, so they are current in the first cycle after an APB reset.

These rules keep the crossings safe whatever the reset timing. The core-ready
level stays low for 64 ``clk`` cycles after any core reset, even one of a
single cycle, which is more than ten ``apb_pclk`` periods, so the APB side
always sees it fall, ends a waiting request with an error and clears BUSY.
BUSY clears in every cycle in which the APB side reads the level low, so it
also clears after a fall that leaves the synchronizer in the first cycle after
an APB reset, where the APB side does not watch for the fall and CORE_RESET
stays clear.
The core takes a request only while its own ready level is high, so a request
that the APB side accepts before it sees the fall, and then ends with an
error, is never run. Two status changes, or a status change and an
acknowledge, are at least 64 ``clk`` cycles apart, so the APB side captures
every status word before the next one, and no pair of toggle flips can
cancel. A core reset leaves the status word, the toggle and the busy level as
they are, so a word loaded just before the reset stays stable while the APB
side captures it. They clear 33 cycles after the tree has released, while the
ready level is still low, so the APB side ignores the change, and the spacing
starts again there. The busy level restores BUSY after an APB reset, so a
request written to a core that still runs is refused with an error rather
than held. The APB reset port itself clears the handshake from the first
``apb_pclk`` edge that samples it low, because at that edge the registered
reset flag (``active``) still holds its value from before, which at power-up
can be anything.
``apb_pready`` is low until both stages of the APB reset tree have released,
so no access completes on a register that is still in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 38 34

   * - Mode
     - SDC
     - Clocks
     - Case analysis
   * - ``func``
     - functional
     - ``clk`` 842 ps, ``apb_pclk`` 5 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - scan shift
     - ``clk`` and ``apb_pclk`` at 10 ns, in phase, timed together
     - ``test_mode`` = 1, ``scan_en`` timed against its 3 ns budget

In shift mode ``scan_en`` is left free, so its paths to every scan flop and
clock gate are timed against the 3 ns budget of the scan ports, and the
functional paths are timed at the shift clock as well. Releases 1.0 and 1.0.1
held ``scan_en`` at 1 there, which left it untimed in every mode.

Scan and clock gating
=====================

Scan is full, on eight chains of nearly equal length, built from ``SDFHx1``
flops. These have only a QN output, so the chains invert. The chains stay in
one clock domain except one, which crosses from the APB flops to the core
flops through a lockup latch. No chain ends on the first stage of a
synchronizer. Shift runs at 100 MHz. After test mode both resets must be
applied before functional use.

Clock gates are ``ICGx1`` cells with SE driven by ``scan_en``. Synthesis infers
them from enable registers, so each enable comes straight from a flop rather
than from deep logic. The operand registers of each interpolator lane and
each array column are gated by a valid bit registered one cycle earlier,
which also isolates the operands. Idle and quarter-load power rest on this
gating.

Floorplan
=========

The block is a rectangle of width 1.6 times its height, and the core starts
at 54% utilization, counting cells and macros. With ``A`` the cell area plus
the macro area, the core is about::

    W = sqrt(1.6 A / 0.54)        H = W / 1.6

The plan's estimate of about 9,500 um2 of cells and 7,455 um2 of macros gave
``A`` = 16,955 um2, a core of 31,400 um2, and an outline of about
224 x 140 um. The floorplan of run ``place_02`` (commit ``47c4614``) measured
9,895 um2 of cells, so ``A`` = 17,350 um2 and the formula gives about
227 x 142 um. The flow applies the ratio to the die, keeps the core 2.16 um
inside it, and rounds the core height to whole rows that put the north bank
pins on track. The table compares the result with the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Floorplan
     - Plan estimate
     - Run ``place_02``
   * - Cell area
     - 9,500 um2
     - 9,895 um2 (10,392 um2 after repair)
   * - Macro area
     - 7,455 um2
     - 7,455 um2
   * - Die
     -
     - 231.552 x 144.720 um
   * - Core
     - about 224 x 140 um
     - 227.232 x 140.400 um
   * - Starting utilization
     - 54%
     - 54.4%

At the floorplan the macros take 23% of the core, and the cells fill about
40% of the rest. The outline was frozen at RTL freeze from the floorplan of
the frozen RTL (run ``route_02``): die 235.008 x 146.880 um, 34,517.98 um2,
at 53.65%. The flow builds this outline from then on, whatever the netlist.
The RTL changes after freeze (a fraction register copy per interpolator lane
and the busy level crossing) and Booth multipliers made the netlist about 2%
smaller, 9,859 um2 of cells, so the frozen core now starts at 52.6%.

::

                            north (no pins, not to scale)
      y=140 +--------------------------------------------------------------+
            |B4>|<B5  B6>|<B7  |                      | weight     | keep- |
            |R180 MX R180 MX   |  interpolator        | buffer R0  | out   |
            |(north bank row)  |  lanes 8 to 15       |            | 14x14 |
       y=98 +------------------+                      +------------+-------+
     W      | ingest,  window, |  ROB   im2col MY     |   8 x 3 array      |  E
     fill_* | address  pick,   |                      |   drain            |  out_*
     offs_* | gen,     bank    |                      |   requant     ->   |
            | fill     muxes,  |  lanes 0 to 7        |                    |
       y=42 +------------------+  APB, CDC            |                    |
            |B0>|<B1  B2>|<B3  |                      |                    |
            |MY  R0   MY  R0   |                      |                    |
        y=0 +--------------------------------------------------------------+
            x=0            ~75                                          x=227
               south: clk, rst_n, apb_*, irq, scan_* (east of the banks)

The banks sit in two rows of four, flush with the north and south edges. The
south row holds the even strip rows (banks 0 to 3) and the north row the odd
ones (banks 4 to 7). In each row the banks form mirrored pairs whose pins face
a shared channel (marked ``>|<``). The south row is placed R0 and MY, and the
north row R180 and MX, so that the address and control pins, which sit at the
top of an unflipped macro, face the band between the rows. That band holds the
issue window, the bank muxes and the crossbar, so each bank is within reach
of the pick in one cycle. The interpolator lies east of the banks, then the
ROB and the im2col buffer, then the array under the weight buffer, and the
requantizer at the east edge. The weight buffer is placed R0, flush with the
north edge and west of the keep-out, with its pins facing west. The im2col
buffer is mirrored (MY) so that its pins face the array, because its read data
leaves about 240 ps into the cycle while its write data comes from a register
that can be placed beside it.

The fill and offset pins (196) sit on the west edge between the bank rows,
next to the ingest logic, about 0.29 um apart on average. The output pins (34)
sit on the east edge below the keep-out. The clock, reset, APB, interrupt and
scan pins (104) sit on the south edge east of the south bank row. The 14 x 14
um keep-out in the northeast corner is reserved for the NPU's thermal and
process monitor. It holds no cells and no M1 to M7 shapes, and only the M8
and M9 grid crosses it.

Power grid and IR drop
======================

Signals are routed on M1 to M7. The grid runs on M8 (horizontal) and M9
(vertical), with the block's supply pins on the M9 stripes. Via stacks bring
the supply down to the M1 cell rails and to the M4 power pins of the macros.
Static IR drop must stay within 3% per rail, measured from the block's M9
pins. At the typical corner (0.70 V) that is 21 mV, and at 0.63 V it is
18.9 mV.

The drop on one net is the sum of four terms, each fed from the nearest
feed point:

- along an M9 stripe from its pin,
- along an M8 stripe between M9 crossings,
- through a via stack from M8 to the rail or the macro pin,
- along an M1 rail between two via stacks.

A rail or a stripe segment of length ``L``, fed at both ends, with resistance
``r`` per um and a uniform load of ``i`` per um, drops ``r i L^2 / 8`` at its
middle. A via stack drops its series resistance times the current of the rail
segments that it feeds. The load per um follows from the power density, which
is the power divided by the supply and by the area that draws it. The pitches
of the stacks and stripes are then chosen so that the four terms together stay
below the limit with margin, and the layer resistances are the kit's.

The specification gives the macro powers: 1.5 mW per bank, 1.0 mW for the
im2col buffer and 2.5 mW for the weight buffer, 15.5 mW in all (22.1 mA at
0.70 V). Per unit area the im2col buffer is the densest load, at about
5.1 uA per um2, against 3.1 for a bank and 2.3 for the weight buffer, so the
grid over it needs the densest via stacks.

The plan sized the grid on an assumption of cell power equal to the macro
power, which spreads about 0.9 uA per um2 over the core outside the macros.
Cell power has since been estimated on the placed design of run
``place_02`` with ``scripts/power_ratios.sh``, at the typical corner with
placement parasitics and the gate-level activity of the bench's runs. The
workload draws 30.0 mW of standard-cell power (42.9 mA at 0.70 V). Spread
over the 24,448 um2 of core outside the macros, that is about 1.8 uA per
um2, about twice the planning figure and still below every macro's density.
On the routed design of run ``route_03``, with its clock tree and extracted
parasitics, the workload draws 37.0 mW of standard-cell power. The macros' own Liberty models give about 36.5 mW in each run, but
they are typical-only, and the IR analysis keeps the specification's macro
powers above. All these figures are estimates, and the drop itself is
measured by sign-off at the workload's power.

Clock tree
==========

The clock enters at the south edge and runs on a trunk to the middle of the
die, and gated branches serve each unit. Every core-clock port register (fill,
offset, output and the ``rst_n`` capture) sits on one balanced subtree,
ungated or behind clock gates of equal depth, because sign-off holds their
arrivals within 5% of the period (42 ps) of the mean. The SRAM clock pins hang
on the register tree one buffer level above the register leaves, so they are
clocked about 50 ps early. Each SRAM input needs 50 ps of hold before its
derate (see Macro derates), and the early clock meets it with skew instead of about five hold
buffers an input, which would add some 5,000 cells and up to 180 ps on the
bank pin path. The bank pin path has the setup slack to pay for it, and the
SRAM read paths gain the same 50 ps.

Targets
=======

The table lists the specification's targets, the figure that the plan or
this document gives for each, and what has been measured so far, on the
routed design of the release run ``route_11`` and the sign-off checks on it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - Target
     - Limit
     - Plan or derived
     - Measured
   * - Core clock at SS, 5% OCV
     - 842 ps
     - closed by sign-off timing
     - setup WNS +12.3 ps at SS (sign-off, ``route_11``)
   * - Hold at SS and FF
     - 8 ps uncertainty
     -
     - func and shift +3.4 ps at FF, +13.6 ps at TT, +24.7 ps at SS
       (sign-off, ``route_11``)
   * - Port register arrival spread
     - within 42 ps of the mean
     - one balanced subtree (plan)
     - 36.0 ps at SS (sign-off, ``route_11``)
   * - Sustained throughput
     - at least 0.9 taps per cycle
     - 0.940 for a long strip, 0.951 for the workload run's span (derived)
     - 0.951 (bench run ``workload``, sign-off bench check)
   * - Offset port to im2col write
     - at most 15 cycles
     - 12 and 13 lone, 13 and 14 paced (derived)
     - 14 at worst (``tests/latency``)
   * - Placed cells
     - about 50,000, ceiling 100,000
     - about 50,000 (plan)
     - 78,931 routed (``route_11``)
   * - SLVT share
     - at most 28% of cells
     -
     - 9.69% routed, 12.27% synthesized (``route_11``)
   * - Static IR drop per rail
     - at most 3%
     -
     - VDD 1.15%, VSS 2.21% (sign-off, ``route_11``)
   * - Idle standard-cell power
     - at most 15% of full load
     -
     - 12.8%, 4.73 of 37.11 mW (``route_11``, routed with SPEF, TT)
   * - Quarter-load standard-cell power
     - at most 40% of full load
     -
     - 36.1%, 13.41 of 37.11 mW (``route_11``, routed with SPEF, TT)
   * - Outline
     - width 1.6 x height, 54% utilization
     - about 224 x 140 um (plan)
     - die 235.008 x 146.880 um, 53.65% (``route_02``), frozen; 53.1%
       with the netlist of ``route_11``
   * - Array columns
     - 3 to 4
     - 4 (plan)
     - 3, from 70,766 synthesized cells against 76,409 at four (commit
       ``ee1d74d``)
