Galah-CABAC interface
=====================

Galah-CABAC takes one H.264 High 4:2:2 Intra stream, coded with CABAC, as packets on a 32-bit
valid/ready port and returns its reconstructed samples on a 64-bit valid/ready port. A 272-bit DMA bus
of the SoC passes through the block on its own clock. This note gives everything that is seen at the
ports, in enough detail to verify the block from it.

References to "the standard" mean ITU-T Recommendation H.264, *Advanced video coding for generic
audiovisual services*, for the High 4:2:2 profile with frame coding, I slices and CABAC
(ChromaArrayType 2).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - decoding clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - asynchronous reset of the decoder, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - DMA bus clock, 1 GHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - asynchronous reset of the DMA pipeline, active low
   * - ``in_data``
     - in
     - 32
     - ``core_clk``
     - stream words
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - ``in_data`` holds a word
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the word
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - four samples, or a status answer
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - ``out_data`` holds a word
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - last word of a picture
   * - ``out_status``
     - out
     - 1
     - ``core_clk``
     - the word is a status or activity answer
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the word
   * - ``dma_in``
     - in
     - 272
     - ``fab_clk``
     - DMA bus from the west
   * - ``dma_out``
     - out
     - 272
     - ``fab_clk``
     - DMA bus to the east
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode: reset pins drive the reset nets, macros are disabled
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

A word moves on a rising edge of ``core_clk`` at which valid and ready are both high. The block never
makes a valid depend on the ready of the same port. Every input is registered at its pin apart from
``out_ready``, which drives the load enable of the output registers directly, so that the output can
carry one word a cycle. Every output comes from a register; ``in_ready`` and ``out_valid`` pass through
one AND gate with the synchronized reset after it.

Once ``out_valid`` is high it stays high, and ``out_data``, ``out_last`` and ``out_status`` hold, until
the word is taken. The stream source may change or withdraw a word that has not been taken, since only
a transfer counts.

In functional mode ``scan_en`` and ``scan_mode`` are low and ``scan_in`` is ignored.

Clocks and resets
-----------------

``core_clk`` clocks all decoding logic, the memory BIST and all ten SRAM macros. ``fab_clk`` clocks only the
DMA pipeline. No functional signal crosses between the two clocks.

Each reset pin is synchronized in its own domain by two flops, which both assert and release the reset
on the clock edge. The clock must run during reset for at least four cycles.

A core reset alone:

- stops decoding and drops ``in_ready`` and ``out_valid`` from the first ``core_clk`` edge at which the
  synchronized reset is seen, so no transfer completes on that edge or while reset lasts;
- returns the configuration to its defaults (no valid picture configuration, flat scaling lists, error
  bits and counters cleared, ``table_valid`` and the BIST results cleared);
- keeps the contents of every macro, including the context initialization table;
- leaves the DMA pipeline alone.

After release the block discards input words until the next packet header, so a source that was not
reset may go on in mid-packet. Slice packets are then skipped, with status bit 22, until a valid
picture configuration packet has been taken. The host must also resend any scaling lists. A table load
is not needed, because the table macro keeps its contents.

A fab reset alone drives ``dma_out`` to zero from the first ``fab_clk`` edge at which the synchronized reset
is seen until the third word after release. Decoding is not affected.

DMA bus
-------

``dma_in`` passes through three register stages on ``fab_clk`` to ``dma_out``. The first stage is the input
register and the third drives the pins, so a word taken at edge *k* appears on ``dma_out`` after edge
*k* + 2. The bus carries no handshake and is never stalled.

Stream packets
--------------

The stream is a sequence of packets. Bytes are packed into words big-endian, so the first byte of the
stream is ``in_data[31:24]``.

Each packet starts with a two-word header:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - word
     - value
     - meaning
   * - H0
     - ``{8'h00, 8'h00, 8'h01, TYPE}``
     - start-code prefix and packet type
   * - H1
     - ``{~TYPE, LEN[23:0]}``
     - complement of the type, and the payload length in bytes as sent

The payload follows as ``LEN`` bytes, padded with zero bytes to a word boundary. The top byte of H1 is
the complement of the type, so H1 never looks like a start code.

Every payload carries emulation prevention, under the same rule as the standard's NAL units. The
sender inserts 0x03 after two consecutive zero bytes whenever the next byte is 0x00 to 0x03, and
appends 0x03 when a payload would end in two zero bytes. The block removes each 0x03 that follows two
zero bytes. The zero count starts afresh at the start of every payload. The sequences 00 00 00,
00 00 01 and 00 00 02 inside a payload are errors.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 8 22 70

   * - TYPE
     - packet
     - payload before emulation prevention
   * - 0x01
     - picture configuration
     - 4 bytes: width in MBs (1 to 240), height in MBs (1 to 135), luma bit depth (8 to 10), chroma bit
       depth (8 to 10)
   * - 0x02
     - slice data
     - 9 bytes of slice fields, then the ``slice_data()`` bytes copied from the NAL unit
   * - 0x03
     - context table load
     - 2,048 bytes: for each ctxIdx from 0 to 1023, m then n, each a signed byte
   * - 0x04
     - scaling lists
     - 112 bytes: the intra Y, Cb and Cr 4x4 lists (16 bytes each) and the intra Y 8x8 list (64 bytes),
       each in the standard's zig-zag scan order, weights 1 to 255
   * - 0x05
     - BIST start
     - none
   * - 0x06
     - status request
     - none, or one byte: 0x00 asks for the status word, 0x01 for the activity word

Any other type is a header error.

Slice fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - byte
     - field
     - range and use
   * - 0, 1
     - ``first_mb``
     - address of the slice's first MB, most significant byte first
   * - 2, 3
     - ``end_mb``
     - address after the slice's last MB: the next slice's ``first_mb``, or the picture's MB count
   * - 4
     - ``slice_qp``
     - SliceQPY, two's complement, from -QpBdOffsetY to 51
   * - 5
     - ``cb_qp_offset``
     - -12 to 12
   * - 6
     - ``cr_qp_offset``
     - -12 to 12
   * - 7
     - flags
     - bit 0 is ``transform_8x8_mode_flag``, other bits 0
   * - 8
     - marker
     - 0xA5

The host escapes the slice fields and appends the ``slice_data()`` bytes as they stand in the NAL unit,
with the NAL unit's own emulation-prevention bytes still in. The data start at the first byte of
``slice_data()``, after ``cabac_alignment_one_bit``. The marker is non-zero, so the block's zero count is
0 where the copied bytes begin and their emulation prevention keeps its meaning. Should the NAL unit
hold an emulation-prevention byte right before the first byte of ``slice_data()``, the host leaves it
out.

A slice packet is skipped, with status bit 18 and no MB consumed, when ``first_mb`` is not below
``end_mb``, ``end_mb`` exceeds the picture's MB count, a QP or offset is out of range, a reserved flag bit is
set, the marker is wrong, or the payload is shorter than the fields. Before a valid picture
configuration has been taken a slice packet sets bit 22 alone, and its fields are not checked.

Packet order
~~~~~~~~~~~~

Packets act in stream order. A picture configuration, table load, scaling list, BIST or status packet
waits until every sample of earlier slice data has left the output. A picture configuration or BIST
packet first completes an unfinished picture with concealed MBs, so the output always carries whole
pictures, and then acts. A table load or scaling list load does not complete the picture, and applies
to the MBs of later slice packets.

A picture configuration whose sizes or depths are out of range, or whose payload is not 4 bytes, sets
status bit 21 and leaves the configuration as it was. A table load that is not 2,048 bytes long, and a
scaling list packet that is not 112 bytes long or holds a zero weight, set status bit 23. The table is
written one macro word of four contexts at a time as the packet arrives, and a complete load sets
``table_valid``. The bytes of a last incomplete word are not written, nor are bytes beyond the 2,048th.
A faulty scaling list packet leaves the lists as they were.

A control packet whose payload is cut short by a start code or an emulation-prevention error (status
bit 17) acts as follows:

- a picture configuration is not applied and sets no bit 21, but still completes the picture;
- a scaling list packet leaves the lists as they were and also sets bit 23;
- a table load keeps the words written before the cut, sets bit 23 and clears ``table_valid``;
- a status request is answered with a status word, which already carries that bit 17.

Only a status request whose one payload byte is exactly 0x01 asks for the activity word.

Framing errors
~~~~~~~~~~~~~~

The block expects H0 at a word boundary. A word that is not a valid H0, or an H1 whose top byte is not
the complement of the type, sets status bit 16. The block then searches word by word for the next word
whose upper three bytes are 00 00 01 and takes it as H0; after a bad H1 the search starts at that H1
word. The same search follows a core reset, without an error bit.

Inside a payload, 00 00 03 followed by a byte above 0x03 is also an emulation-prevention error. At
such an error the second zero of the sequence is the payload's last good byte.

A word whose upper three bytes are 00 00 01 inside a payload ends that packet early with status bit 17
and is taken as the next H0. This catches a length that is too long, or lost words. A slice cut short
in this way is handled like a decoding error.

Pictures, slices and concealment
--------------------------------

Pictures are progressive 4:2:2, from 1x1 to 240x135 MBs, at 8 to 10 bits. The block keeps the address
``pos`` of the next MB of the current picture, which is 0 after reset and after a picture is complete.

When a slice packet passes its checks:

- if ``first_mb`` is above ``pos``, MBs ``pos`` to ``first_mb`` - 1 are concealed first (a lost slice);
- if ``first_mb`` is below ``pos``, the rest of the current picture is concealed, a new picture starts,
  and MBs 0 to ``first_mb`` - 1 of it are concealed;
- MBs ``first_mb`` to ``end_mb`` - 1 are then decoded.

A slice decoding error sets status bit 19. It is any of:

- a syntax element outside the range that the standard allows (``mb_qp_delta``, an intra prediction
  mode that needs an unavailable neighbour, more than 16 leading one bins in the Exp-Golomb suffix of
  ``coeff_abs_level_minus1``);
- ``end_of_slice_flag`` equal to 1 before ``end_mb``, or MB ``end_mb`` - 1 decoded without it;
- a bit read beyond the end of the payload. A payload cut short by a start code or an
  emulation-prevention error ends at its last good byte, and the slice fails only if decoding reads
  past that byte, so the outcome does not depend on timing.

On an error the MB being parsed and every later MB up to ``end_mb`` - 1 are concealed at once, without
waiting for another packet, the rest of the payload is skipped, and ``pos`` becomes ``end_mb``. An MB
counts as complete before its ``end_of_slice_flag`` is decoded, so an error in that flag conceals from
the next MB on, and an error at ``end_mb`` conceals nothing but still sets bit 19. A damaged slice
therefore never runs into the next one.

A concealed MB is predicted like an Intra 16x16 MB in DC mode, with the chroma DC prediction of the
standard for each chroma 4x4 block, and has no residual. For a concealed MB the left, top, top-left
and top-right neighbours count as available whenever they lie inside the picture, whatever slice they
belong to. For decoded MBs availability follows the standard: a neighbour must lie in the picture and
in the same slice (its address at least the slice's ``first_mb``).

Levels and arithmetic
~~~~~~~~~~~~~~~~~~~~~

The coefficient buffer holds 16 bits a level. An AC level outside -32,768 to 32,767 is saturated and
sets status bit 20, and decoding goes on. The Intra 16x16 luma DC levels and the chroma DC levels are
held at 18 bits, which covers the standard's range of -2\ :sup:`17` to 2\ :sup:`17` - 1 at 10 bits, and
are saturated only outside it, which also sets bit 20. The standard allows an AC level beyond 16 bits
only with scaling weights well below flat at QP'Y below 6; such a stream is decoded with the saturated
level.

Reconstruction is exact for every stream whose intermediate values stay within the standard's ranges.

I_PCM MBs are supported. An I_PCM MB is complete once the engine has read the nine bits after its
samples, and is otherwise concealed. QP'Y, QP'Cb and QP'Cr follow the standard, with ``mb_qp_delta``
wrapping as the standard states, and the 4:2:2 chroma DC using QP'C + 3.

Output words
------------

A sample word carries four samples, sample *k* from the left in ``out_data[16k+15:16k]``, zero-extended
from the bit depth, with ``out_status`` low. Each MB gives 128 words, MBs in raster order:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - words
     - plane
     - order
   * - 0 to 63
     - Y
     - the 16 luma 4x4 blocks in the standard's luma4x4BlkIdx order, each as four rows from the top
   * - 64 to 95
     - Cb
     - the 8 Cb 4x4 blocks of the 8x16 array in raster order (block 2 *row* + *col*), four rows each
   * - 96 to 127
     - Cr
     - as Cb

``out_last`` is high on the last word of the last MB of a picture.

Status and activity words
~~~~~~~~~~~~~~~~~~~~~~~~~

A status request is answered by one word with ``out_status`` high and ``out_last`` low.

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 9:0
     - BIST fail, one bit per macro in the order of the memory table, from the last BIST
   * - 10
     - a BIST has completed since reset
   * - 11
     - ``table_valid``: the last table load was complete, and no reset or BIST has followed it
   * - 12
     - a valid picture configuration has been taken since reset
   * - 15:13
     - 0
   * - 16
     - header error
   * - 17
     - payload error: emulation prevention, or a start code inside a payload
   * - 18
     - slice field error
   * - 19
     - slice decoding error
   * - 20
     - level saturated
   * - 21
     - picture configuration error
   * - 22
     - slice skipped because no picture configuration was taken since reset
   * - 23
     - table or scaling list packet error
   * - 31:24
     - width in MBs
   * - 39:32
     - height in MBs
   * - 41:40
     - luma bit depth - 8
   * - 43:42
     - chroma bit depth - 8
   * - 47:44
     - 0
   * - 63:48
     - MBs concealed since the last status word, saturating at 65,535

Bits 43:24 are 0 until a valid picture configuration has been taken. Bits 23:16 and 63:48 are cleared
when the status word is sent.

The activity word, asked for with payload byte 0x01, holds in bits 31:0 the cycles in which the
arithmetic decoder decoded a bin or a bypass pair or ran an initialization, and in bits 63:32 the
cycles in which reconstruction took a residual word, both counted since the last activity word and
saturating. The initializations count about 258 cycles for each slice, and one cycle for each restart
of the engine after an I_PCM MB. Both counts clear when the word is sent.

Memories and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 32 40

   * - macro
     - count
     - use
     - organisation
   * - ``fakeregfile_64x64``
     - 2
     - context banks, 512 contexts each
     - bank = ctxIdx[3], word = ctxIdx[9:4], lane = ctxIdx[2:0]; lane *k* in bits [8k+7:8k] holds
       {valMPS, pStateIdx}, bit 8k+7 unused
   * - ``fakeram_256x64``
     - 1
     - context initialization table
     - word = ctxIdx[9:2]; context *k* = ctxIdx[1:0] in bits [16k+15:16k] as {m, n}
   * - ``fakeram_256x64``
     - 1
     - top-MB syntax line
     - one packed word per MB column
   * - ``fakeram7_128x64``
     - 2
     - coefficient ping-pong buffers
     - one MB each, four 16-bit levels a word
   * - ``fakeram_256x128``
     - 4
     - top-neighbour lines
     - a pair per line, one 256-bit word per MB column: 16 luma samples, or 8 Cb and 8 Cr samples, of
       10 bits

The BIST fail bits follow this order: context bank 0 and 1, initialization table, syntax line,
coefficient buffer 0 and 1, luma line low and high half, chroma line low and high half.

Where two requests can meet on one resource, the outcome is as follows.

- Context bank read and write ports: a read of the word that is written in the same cycle is
  undefined in the macro. The context store never issues one, and the macro model returns X for it.
- Context cache fill against write-back: a fill never reads a bank word while newer states of any of
  its contexts are still in a cache set. A group keeps its set until the set is refilled, so a group
  that follows itself finds its states there. A fill into the set being written back trails the
  write-back row by row, and a fill into the other set waits until the write-back has ended. Bank words
  shared by two groups (for example the word of ctxIdx 400 to 407, shared by
  ``transform_size_8x8_flag`` and the 8x8 significance contexts) therefore always reach a fill with
  every context's latest state. A slice packet invalidates both sets, and the first fill waits until
  initialization has written its words.
- Coefficient ping-pong: the parser writes one buffer while reconstruction reads the other. A buffer
  returns to the parser only after reconstruction has read its last word, so the two never meet on
  one buffer.
- Neighbour lines and syntax line: each MB reads its column's word before the MB that writes it back,
  and the write of a column follows the last read of the old word, so a read never sees a half-updated
  column.
- BIST against decoding: a BIST packet waits until the output is empty and completes an unfinished
  picture first. During BIST no further packet acts until BIST ends. The input takes up to five words
  of the next packet into its buffer. BIST leaves every macro all zero and clears ``table_valid``, so
  the host must reload the context table afterwards. It keeps the picture configuration and the
  scaling lists.
- Table and scaling list loads against slices in flight: both wait until the output is empty, so the
  MBs in reconstruction keep the lists they were parsed with. Each MB carries its own QP'Y, QP'Cb, QP'Cr
  and transform size.
- Status requests against slices in flight: the answer follows the last sample of earlier slices and
  counts every error and concealed MB up to that point.

Throughput
----------

The block decodes two bypass bins a cycle, and a context-coded bin in one cycle when its context is
held or was looked up ahead, else in two. A run of decisions that each change context takes 1.5 cycles
a bin. It reconstructs four samples a cycle. A 2160p60 4:2:2 stream at 400 Mbit/s needs on average at
most 411 cycles per MB at 800 MHz.
