ATI velocity engine: design plan
================================

The engine takes fore and aft single-look complex tiles from the tile DMA, resamples the aft channel onto the fore
grid along azimuth, forms the interferogram, masks pixels that are brighter than the clutter, sums 4 x 4 looks and turns
every look cell into a radial velocity and an azimuth displacement. It is one flat hard macro, ``ati_engine``, on IHP
SG13G2 with six SRAM macros. Release 2.0 is its 130 MHz speed grade: it is clocked at 7.69 ns, against the
specification's 117.5 MHz (8.51 ns), and closed at the slow corner (1.08 V, 125 C). The
configuration comes in over a slow serial ring in its own clock domain.

This plan is the project's specification. The ports, the packet format, the ring's bit map and the behaviour at
resets and collisions are in the interface description (ATI velocity engine: interface). Every number the reference model and the
testbench need is given here or there, once.

Data flow
---------

A tile is 16 azimuth lines by 32 range columns. The DMA sends it column by column, azimuth fastest, so beat ``k`` of a
tile carries line ``a = k mod 16`` of column ``c = k / 16``. A strip is a row of ``N`` tiles along range (``N`` = 1 to
8, from the configuration), so it covers 16 lines and ``32 N`` columns.

.. code-block:: text

   s_axis -> stream_in -> tile banks (2 fore, 2 aft, ping-pong) -> tile_reader -> resampler
          -> interferogram -> cfar_mask -> multilook (look banks) -> tail -> stream_out -> m_axis

Resampler
---------

The aft channel is shifted onto the fore grid by a per-tile offset that changes linearly along azimuth. The header
gives the offset ``o`` (signed, 12 fraction bits, in azimuth samples) and the drift ``d`` (signed, 16 fraction bits,
in samples per line). The accumulator works in units of 2^-16 samples, and for every column of the tile it starts
again at line 0:

.. code-block:: text

   pos(0)   = o * 16                      (o as the signed 16-bit header field)
   pos(a+1) = pos(a) + 65536 + d          (d as the signed 16-bit header field)
   i(a)     = pos(a) >>> 16               (floor)
   ph(a)    = (pos(a) >> 11) mod 32       (top five fraction bits)

``pos`` fits in 23 bits signed over the full field ranges. The step lies between 0.5 and 1.5 samples, so the carry
``i(a) - i(a-1)`` is 0, 1 or 2. A carry of 2 is a double advance.

The interpolator has ``TAPS`` taps (package parameter, 4 to 6; the value in use is set from the first synthesis, see
Size). Tap ``k`` reads the aft sample at line ``clamp(i(a) + k - B, 0, 15)`` of the same column, where ``B = (TAPS - 1)
/ 2`` rounded down. Positions outside the tile are thus clamped to its edge lines. For I and for Q separately:

.. code-block:: text

   s = sum over k of h[ph(a)][k] * aft[clamp(i(a) + k - B, 0, 15)]
   g = sat16(rha(s, 10))

``h`` is the 12-bit signed coefficient table of the chosen tap count (below), scaled so that 1.0 is 1024 and every
phase sums to 1024. ``rha(v, s)`` divides by 2^s and rounds to nearest with ties away from zero, which in integers is
``(v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s``. ``sat16`` clamps to -32768 ... 32767.

The fore sample of line ``a`` is used as it is, ``f = fore[a]``.

.. include:: tables.rst

The tables come from a raised-cosine windowed sinc, normalised per phase (scripts/gen_tables.py writes both this
table and the RTL package ``ati_tables_pkg``).

Interferogram and intensity
---------------------------

For each pixel, with ``f = fI + j fQ`` and ``g = gI + j gQ``:

.. code-block:: text

   zI = sat24(rha(fI*gI + fQ*gQ, 7))
   zQ = sat24(rha(fQ*gI - fI*gQ, 7))
   p  = min(rha(fI^2 + fQ^2 + gI^2 + gQ^2, 8), 2^24 - 1)

``sat24`` clamps to -2^23 ... 2^23 - 1. So ``z`` is fore times conjugate aft, and ``p`` is the pixel's intensity,
unsigned 24 bits. Saturation needs amplitudes near full scale (for example all four inputs at -32768).

Look cells
----------

A look cell is 4 lines by 4 columns. A tile holds 4 rows by 8 blocks of them, and a strip ``32 N`` look cells. The look
cell of line ``a`` and column ``c`` in tile position ``t`` (0 to ``N - 1``) of its strip has the index

.. code-block:: text

   idx = 32 t + 4 (c / 4) + a / 4

which is also the order in which look cells finish and are sent.

CFAR mask and reference
-----------------------

Each look cell of a strip takes its reference from the same index in the previous strip, which is held in the look
banks: the masked intensity sum ``rs`` (28 bits), the masked count ``rn`` (0 to 16) and the masked interferogram sum
``rz`` (2 x 28 bits). The strip also keeps totals of these over its look cells, leaving out the four look cells of the
last block of its last tile (indices ``32 N - 4`` to ``32 N - 1``), because those can still be in flight when the next
strip's first pixels are tested. These totals (``ts``, 36 bits; ``tn``, 12 bits; ``tz``, 2 x 36 bits) are the
fallback.

A strip has a reference when the previous accepted strip is complete (all ``N`` tiles) and has the same ``N``.
Otherwise, which is the case for the first strip after a core reset, after a strip that was cut short and after a
change of ``N``, the strip has no reference.

For each look cell the reference is chosen once:

=====================================  ================  ===================  ===========
condition                              intensity, count  clutter vector       flags
=====================================  ================  ===================  ===========
no reference                           none              none                 ref 0, fb 0
``rn > 0``                             ``rs``, ``rn``    ``rz``               ref 1, fb 0
``rn = 0`` and ``tn > 0``              ``ts``, ``tn``    ``tz >>> 8``         ref 1, fb 1
``rn = 0`` and ``tn = 0``              none              none                 ref 0, fb 1
=====================================  ================  ===================  ===========

With an intensity reference ``(S, n)``, a pixel is dropped when

.. code-block:: text

   p * n * 16 > m * S

where ``m`` is the CFAR multiple, unsigned with 4 fraction bits (12 bits). Without one, no pixel is dropped. The test
compares exact integers, so no divider is needed and the rule is the pixel being brighter than ``m`` times the
clutter mean ``S / n``.

Multilook
---------

For each look cell the multilook sums exactly, over its 16 pixels:

* the masked sums, over the kept pixels: intensity (28 bits unsigned), count (0 to 16), interferogram (2 x 28 bits
  signed), which go into the look banks and the strip's totals;
* the full interferogram sum over all 16 pixels (2 x 28 bits signed), which the tail uses;
* the drop count, ``16 -`` the masked count.

No sum can overflow, so none saturates.

Tail
----

The tail works once per look cell. Both phases come from the same CORDIC arithmetic, in units of pi/32768 (16 bits,
two's complement, so -32768 is -pi):

.. code-block:: text

   phase(x, y):                          x, y signed 28 bits
     if x = 0 and y = 0: return 0
     X, Y = x, y (31 bits signed); Z = 0 (16 bits, wrapping)
     if X < 0: X, Y, Z = -X, -Y, -32768
     for s = 0 .. 15:
       if Y >= 0: X, Y, Z = X + (Y >>> s), Y - (X >>> s), Z + A[s]
       else:      X, Y, Z = X - (Y >>> s), Y + (X >>> s), Z - A[s]
     return Z

``A`` is the angle table above. The look cell's phase is ``phase`` of its full interferogram sum. The clutter phase is
``phase`` of the clutter vector, or 0 without one. Then

.. code-block:: text

   dphi         = (look phase - clutter phase) mod 2^16, signed
   velocity     = sat16(rha(dphi * vs, 12))
   displacement = sat16(rha(velocity * ds, 12))

with the velocity scale ``vs`` and displacement scale ``ds`` (signed 16 bits, 12 fraction bits) from the
configuration. The look cell's output word (ATI velocity engine: interface, section Output stream) carries these, the drop count, the
detect flag (drop count not 0) and the two reference flags.

Phase engine
~~~~~~~~~~~~

Both phases are taken by one engine, ``phase_engine``, a pipeline of two stages that each run two steps a cycle.
In its first cycle the first stage turns the vector into the right half plane together with step 0 (one adder
pair adds or subtracts the two inputs, either negated) and then runs step 1. Its next three cycles run steps 2 to 7
on its registers, and in the last of them it hands X, Y and Z to the second stage. The second stage runs steps 8
to 13 in three cycles and ends with the angle of step 14, which needs only the sign of Y. Step 15 is left out because
its angle is zero. A phase therefore takes seven cycles, and the engine takes a new vector every fourth cycle. Each
job carries a tag through both stages (look or clutter, and its line group), which comes out with the phase. The
steps, the angle table, the 31-bit widths and the zero-vector start value are those of the unrolled CORDICs of
release 1.0, so the words stay bit-exact.

When look cells arrive
~~~~~~~~~~~~~~~~~~~~~~

A look cell is complete with its pixel at line ``4g + 3`` of column ``4b + 3`` of its tile, so look cells finish only
in every fourth column (3, 7, ..., 31), four of them, one per line group ``g``. The reader makes one fore read a
cycle within a column, and everything below it has a fixed delay and never stalls: ``lc_valid`` comes exactly 14
cycles after the fore read request of the look cell's last pixel. So look cells come in bursts of four:

* Within a burst they arrive 4 cycles apart. A double advance between two line groups adds a cycle, so the spacing is
  never below 4.
* The first look cell of the next burst needs the pixels of three more columns, so it arrives at least
  ``3 x 16 + 4 = 52`` cycles after the last one of the burst before.
* A tile or strip change starts a new column like any other, and a strip that is cut short still ends with a whole
  tile, so neither changes the pattern. A wait for a tile, an ``out_room`` hold and the bubbles of double advances
  only ever lengthen a gap, because the reader holds only at a column start and loses cycles only inside its walk.
* Output back-pressure holds the reader at a column start and never inside a column, so it lengthens the gap before a
  burst and never shortens one.

In the workload run (zero drift, continuous input) a burst looks like this, with ``F`` the fore read request of line 0
of column ``4b + 3``:

=====================================================  ==============================
event                                                  cycle
=====================================================  ==============================
last fore reads of the four look cells                 ``F + 3``, 7, 11, 15
``lc_valid``                                           ``F + 17``, 21, 25, 29
look phase starts                                      ``F + 17``, 21, 25, 29
words pushed into the output FIFO                      ``F + 29``, 33, 37, 41
clutter phases of block ``b + 1`` start                ``F + 44``, 48, 52, 56
next burst's first ``lc_valid``                        ``F + 81``
=====================================================  ==============================

At a tile change the reader waits for the tile one cycle longer (513 input cycles for 512 pixels), so after block 7
of a tile the next burst's first ``lc_valid`` comes at ``F + 82`` and its block's clutter phases one cycle later.

Look phases
~~~~~~~~~~~

A look cell's phase starts in the cycle in which it arrives. Look cells come at least 4 cycles apart and the
engine's first stage takes 4 cycles, so it is always free for them, and the multilook's ``lc_sum`` is taken in the
cycle of ``lc_valid``. No look cell waits, whether within a burst or after one.

Clutter phases
~~~~~~~~~~~~~~

The clutter vector is known long before the look cell is complete. The CFAR mask selects it when the look cell's
reference is read, at its first pixel, and keeps it for the line group until the reference of the next block's
look cell in that group is taken, four columns later. Each of the CFAR's output pixels carries the vector of its line
group (``mask_clutter``), so the tail takes a group's clutter vector from the pixel stream while the pixels of the
look cell's second or third column (``4b + 1`` or ``4b + 2``) pass. A clutter phase starts when the engine's first
stage is free, no look cell arrives, the passing pixel's column is the second or third of its block, and its group
has no clutter job yet (``clutter_taken``). The phase is kept in one of four 16-bit registers, one per group, until
the look phase of that group is done, and ``clutter_ready`` marks it kept.

This always finishes in time:

* In column ``4b + 1`` the four jobs start at lines 0, 4, 8 and 12, the first pixel of each group, because the first
  stage frees every fourth cycle. A gap in the pixel stream only moves a start later among the group's pixels, and
  column ``4b + 2`` takes any job that slips out of ``4b + 1``.
* The engine is free for them: the last look phase of the burst before leaves the first stage at ``F' + 33``
  (``F'`` as above, for column ``4b - 1``), and the first pixel of column ``4b + 1`` leaves the CFAR mask at
  ``F' + 44`` at the earliest.
* Even a clutter phase started at the last pixel of column ``4b + 2`` leaves the first stage 4 cycles later, two
  cycles before the first look cell of block ``b`` can arrive (its last pixel leaves the CFAR mask 4 cycles after that
  one, and ``lc_valid`` comes 2 cycles later). Its phase is kept 7 cycles after its start, before the look phase of
  any group ends. So clutter phases never delay a look phase.

Without a reference the CFAR mask passes a zero clutter vector, whose phase is 0 by the zero-vector rule.

Velocity and word
~~~~~~~~~~~~~~~~~

After a look phase, ``dphi`` is formed in one cycle into the operand register ``factor``, with ``vs`` into
``scale``. One multiplier forms ``factor * scale``, the next cycle rounds and saturates it to the velocity, which
also goes into ``factor`` with ``ds`` into ``scale``, the multiplier forms ``velocity * ds``, and the next cycle rounds
the displacement. The multiplier forms both 16 x 8 halves of the 16 x 16 product in the same cycle, and the rounding
cycle adds them, to keep each path short. The word is pushed in the cycle after the displacement is registered, so a
look cell leaves the tail 12 cycles after its ``lc_valid``: 7 for the phase and 5 for the scaling. Look phases end at
least 4 cycles apart, and each register is reloaded only after its last use by the look cell before, except
``dphi``, which the word needs 5 cycles after its look phase ends. It is copied into ``word_dphi`` in the
multiplier's first cycle. The drop count, index and flags wait in a four-entry queue, since at most three look cells
are inside the tail at once.

The tail takes ``vs`` and ``ds`` from ``px_cfg`` when a strip's first look cell arrives, at least 65 cycles after the
strip's first pixel, and ``px_cfg`` cannot change again for 512 cycles. The previous strip's last look cell arrived
at least 52 cycles before and left 12 cycles after it, so the scales never change under a look cell in flight.

A core reset clears both stages' round counters and the engine's done bit, the clutter job and kept-phase flags,
the valid bits of the five scaling cycles, the word count ``tail_words`` and the pointers of the field queue, so a
phase or a word that was being computed is dropped and never kept or pushed. The look cells after the reset belong to a strip with no reference, whose clutter phases are taken again in
their own blocks. Scan shift leaves every register with arbitrary contents (``tail_words`` among them, which could
hold ``out_room`` low), so functional use after scan starts with a core reset, as the integration notes ask of the
test program.

Checks
~~~~~~

The RTL asserts that no look cell arrives while the engine's first stage is busy, that the second stage is free
at every hand-over, that every look phase finds its group's clutter phase kept, that look phases end at least 4
cycles apart, and, at the top level, that every word is pushed exactly 26 cycles after the fore read request of its
look cell's last pixel. The testbench runs check these in the simulator runs of the project with assertions on. A
unit test compares the engine with the reference model's phase function, with jobs started back to back every
fourth cycle and after gaps, and checks each job's tag. A unit test of the tail drives pixel streams with gaps, missing
groups and core resets, so that clutter phases also start late in the second column and in the third, checks the job
selection against this section's rule every cycle, and compares every word with the reference model.

Configuration
-------------

The ring carries one configuration set (ATI velocity engine: interface, section Configuration ring): ``vs``, ``ds``, ``m`` and ``N - 1``.
A loaded set becomes the staged set in the core. When the header of a strip's first tile is accepted, the staged set
is taken for that whole strip: ``N`` counts its tiles, and its CFAR, multilook and tail stages switch to the set
when its first pixel or look cell reaches them. So no strip is ever processed with two sets, however updates and
strips interleave. Reset values are ``vs`` = ``ds`` = 1.0 (0x1000), ``m`` = 4.0 (0x040) and ``N`` = 8.

Throughput and latency
----------------------

A tile takes 513 input cycles (header and 512 pixel beats). The reader reads one fore sample a cycle and loses one
cycle for each double advance of the accumulator (counted per column from the unclamped carries) and nothing at a
column or tile change, at any offset and drift. So with ``s_axis_tvalid`` and ``m_axis_tready`` always high, the
engine accepts 512 pixels every ``max(513, 512 + D)`` cycles, where ``D`` is the tile's number of double advances, at
most. At zero drift this is 998 pairs in 1000 cycles.

Schedule that the testbench relies on: when the reader waits for a tile, it reads the fore sample of the tile's first
pixel exactly ``TAPS + 3`` cycles after the tile's last beat was accepted, and the next ones one a cycle, each
double advance adding one cycle just before the fore read of its own line (the line whose carry is 2). At zero drift with continuous input the reader always waits for the next tile, so the fore read of beat
``k`` of a tile comes ``TAPS + 3 + k`` cycles after the acceptance of that tile's last beat.

The latency from the fore read of a look cell's last pixel to the first cycle in which its word is valid on
``m_axis`` is 27 cycles for every look cell when the output FIFO is empty (the specification allows 34), since no
look cell waits for the phase engine (section Tail):

=========================================================  ========  =====================
stage                                                      cycles    unit
=========================================================  ========  =====================
tile bank read, capture beside the macro                   2         tile_bank
prefetch queue, tap register                               2         resampler
interpolator, round and saturate                           3         resampler
interferogram, intensity                                   3         interferogram
CFAR compare                                               2         cfar_mask
look sums, look bank write                                 2         multilook
wait for the phase engine                                  0         tail
look phase                                                 7         tail
clutter subtraction                                        1         tail
velocity (multiply, round)                                 2         tail
displacement (multiply, round), word                       2         tail
output FIFO                                                1         stream_out
total                                                      27
=========================================================  ========  =====================

The testbench measures the latency over the workload run and takes its maximum, 27 cycles.

The engine never stalls below the reader, so words reach the output FIFO whatever ``m_axis_tready`` does. The reader
starts a new column only while the FIFO and the tail hold at most 8 words between them (``out_room``), and the FIFO
is sized from that rule. A look cell is not yet counted from the issue of its last pixel until its ``lc_valid``,
which is ``TAPS + 15`` cycles (19 at four taps, 21 at six). Only a column ``4b + 3`` adds look cells, four of them, and the one before it
was issued at least 48 cycles earlier, so when the reader decides to start such a column, no look cell is uncounted
and at most 8 words are held. The column then adds 4, and until the next such column nothing else is added. So
the FIFO, the tail and the look cells in flight never hold more than 12 words together, and the FIFO needs 12 words:
11 entries behind the ``m_axis`` output register. Release 1.0 had 15 entries, three more than the rule can fill. The
FIFO's overflow assertion checks this in every testbench run with assertions on, the long output holds included.

Units
-----

One module per file in rtl/. The package ``ati_pkg`` holds ``TAPS``, the configuration type and its reset value.

=================  =========================================================================================
module             function
=================  =========================================================================================
``ati_engine``     top level: reset synchronizers, units, macros, scan ports
``stream_in``      skid buffer on ``s_axis``, header and packet checks, strip position, tile bank writes
                   (fore half through a ``TAPS + 1`` cycle delay), hand-off of full tiles to the reader
``tile_bank``      wrapper of one 512 x 32 SRAM, capture flops on ``A_DOUT``, BIST pins tied off
``tile_reader``    column walk, accumulator, aft prefetch addresses, fore reads, column issue against
                   the FIFO room
``resampler``      prefetch queue, tap register, coefficient select, interpolator
``interferogram``  fore times conjugate aft, intensity
``cfar_mask``      reference select and CFAR compare
``multilook``      look sums, reference reads, strip totals and fallback
``look_bank``      wrapper of one 256 x 64 SRAM with its one-entry write hold
``tail``           look and clutter phase schedule, clutter subtraction, velocity and displacement, output
                   word
``phase_engine``   CORDIC in two pipelined stages, two steps a cycle
``stream_out``     output FIFO and ``m_axis``, room signal to the reader
``config_ring``    ring shift register, holding register, request and acknowledge toggles, staged set,
                   status word and sticky flags
``clock_gate``     wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``
``sync_2ff``       two-flop synchronizer
``sync_cleared``   two-flop synchronizer whose first stage the sending domain's reset clears
``reset_sync``     asynchronous assert, synchronous release, bypassed by ``test_mode``
=================  =========================================================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The units meet at three streams. Each moves on a valid bit and never stalls.

Pixel stream, from ``resampler`` to ``interferogram``, one pixel a cycle at most:

=====================  =====  ===============================================================================
signal                 bits   meaning
=====================  =====  ===============================================================================
``px_valid``           1      the fields below hold a pixel
``px_fore``            32     fore sample, Q in 31:16, I in 15:0
``px_aft``             32     resampled aft sample ``g``, Q in 31:16, I in 15:0
``px_line``            4      line ``a``
``px_column``          5      column ``c`` in the tile
``px_tile``            3      tile position ``t`` in the strip
``px_strip_first``     1      first pixel of a strip (``t``, ``c``, ``a`` all 0)
``px_strip_last``      1      the pixel's tile is the last of its strip
``px_reference``       1      the strip has a reference
``px_cfg``             47     the strip's configuration set (``ati_pkg::cfg_t``); a level that changes only with
                              a valid ``px_strip_first`` and holds until the next one
=====================  =====  ===============================================================================

Look cell stream, from ``multilook`` to ``tail``, at most one look cell in four cycles:

=====================  =====  ===============================================================================
signal                 bits   meaning
=====================  =====  ===============================================================================
``lc_valid``           1      the fields below hold a finished look cell
``lc_sum``             56     full interferogram sum, Q in 55:28, I in 27:0
``lc_ref_valid``       1      a clutter vector was chosen
``lc_fallback``        1      the strip totals were used
``lc_drop_count``      5      dropped pixels, 0 to 16
``lc_index``           8      ``idx``
``lc_strip_first``     1      first look cell of a strip
``lc_strip_last``      1      last look cell of a strip (drives ``m_axis_tlast``)
=====================  =====  ===============================================================================

``lc_sum`` and the other fields hold until the next ``lc_valid``. The tail also sees the CFAR mask's output pixel
(``mask_valid``, ``mask_line``, ``mask_column``) and the clutter vector of its line group (``mask_clutter``, ``rz``
or ``tz >>> 8``, Q in 55:28 and I in 27:0, zero without a reference), from which it takes the clutter phases early.

Word stream, from ``tail`` to ``stream_out``: ``word_valid``, ``word`` (64 bits, the output word) and ``word_last``,
with ``tail_words``, the number of look cells inside the tail. ``stream_out`` returns ``out_room`` to the reader, high
while the FIFO and the tail hold at most 8 words.

Inside the back end the interferogram passes ``ifg_*`` to the CFAR, and the CFAR passes ``mask_*`` (the pixel with its
keep bit) to the multilook, each with the pixel's line, column, tile and strip-last tags. The multilook issues a look
cell's reference read as the cell's first pixel enters the interferogram and hands the entry to the CFAR two cycles
later (``ref_*``), together with the previous strip's fallback totals (``total_*``). The CFAR takes ``m`` from
``px_cfg`` as the strip's first pixel enters the interferogram, because the threshold of that pixel's look cell is
formed before the pixel reaches the compare. The tail takes ``vs`` and ``ds`` when a strip's first look cell enters
it, and the previous strip's look cells have left the tail by then.

The configuration reaches ``stream_in`` as the staged set (``cfg_t``); ``stream_in`` reports packet errors to
``config_ring`` as one-cycle pulses (``err_header``, ``err_length``, ``err_strip``), and ``config_ring`` keeps them
as sticky flags.

Memories
--------

=================================  ==========================  ==========================================
macro                              instances                   use
=================================  ==========================  ==========================================
RM_IHPSG13_1P_512x32_c2_bm_bist    u_fore0, u_fore1 (fore)     one tile of one channel each, ping-pong:
                                   u_aft0, u_aft1 (aft)        word ``k`` is beat ``k``
RM_IHPSG13_1P_256x64_c2_bm_bist    u_look0                     ``rz``: I in 27:0, Q in 55:28
                                   u_look1                     ``rs`` in 27:0, ``rn`` in 32:28
=================================  ==========================  ==========================================

The loader writes tile ``n + 1`` into one fore and one aft bank while the reader walks tile ``n`` in the other pair,
and it writes a pair once the reader has issued its last aft read and its last pixel of that pair's previous tile.
Each column's aft lines ``clamp(i(0) - B)`` to ``clamp(i(15) + TAPS - 1 - B)``, at most 16, are read once each in
order, one a cycle. A column's first window goes straight into its places of a window register, and the other samples
go to a queue of ``TAPS + 3`` entries, read against a credit. A column's window reads start only after the fore read
of the previous column's first pixel, and the reader starts a column when ``out_room`` is high ``TAPS + 1`` cycles
before the column's first fore read.
A bank is read at most 512 times per tile and never in a cycle in which it is written. The aft reads of a column
lead its fore reads by up to ``TAPS`` samples, so the fore half of each beat is written ``TAPS + 1`` cycles late and
the fore bank's write and read windows shift together with the aft bank's.

The slow-corner read time (clock to ``A_DOUT``) is 6.4 to 6.7 ns for the tile banks and 5.2 to 5.5 ns for the look
banks. A tile bank read leaves ``T - 0.255 - 1.05 x 6.7 - t_setup``, about 0.3 ns of the 7.69 ns cycle (1.1 ns at
the specification's 8.51 ns), for the wire to the capture flop with ideal clocks, so every ``A_DOUT`` bit is captured by a flop next to its pin, bank selection
comes after that flop, and the clock tree reaches the capture flops later than the macros. The wrappers tie
the BIST pins off, tie ``A_DLY`` high and hold ``A_MEN`` low while a bank is idle.

Release 4.0 builds each tile bank from one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two pixels to a word, with the same
ports and schedule, and its read leaves about 1.2 ns (section One memory type of release 4.0).

Each look bank is read at the first pixel of a look cell (lines 0, 4, 8 and 12 of the block's first column) and
written after its last (lines 3, 7, 11 and 15 of the block's last column), so reads come at least four cycles apart,
and so do writes. With no bubble in the stream the writes of a block fall between the next block's reads. A gap of
``4k + 1`` cycles before a block (a reader hold or a double advance) makes two of them meet. A write that meets a read
is held in the wrapper for one cycle, while the read takes the macro. The held write and that read are never for the
same look cell, and the read of a look cell always comes before the write of its new sums. The fallback totals are
kept as ``ts``, ``tn`` and ``tz >>> 8``, and the look cells they leave out are found by their tags (block 7 of the tile
that carries ``px_strip_last``).

Clocks, resets and test
-----------------------

``clk`` (7.69 ns) clocks everything but the ring. ``ring_clk`` (40 ns, asynchronous) clocks only the ring shift
register, the holding register, the request toggle and the status capture. Crossings go through ``sync_2ff`` into
the core and ``sync_cleared`` into the ring, the request toggle through four stages, and the staged set is copied
from the holding register while the ring holds it still (a qualified crossing). Neither reset reaches a register of
the other domain beyond a synchronizer's first stage (section Reset crossings of release 5.1). The
handshake and the reset behaviour are given in the interface description (ATI velocity engine: interface, sections Resets and Collisions and ordering).

Both resets are asserted asynchronously and released through ``reset_sync`` in their own domain. ``test_mode``
bypasses the reset synchronizers.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``. Every pipeline
register group is gated by its valid bit, the tap register by the accumulator carry or the column start, the look sums
by their pixel strobes, the phase engine's registers by its jobs and the tail's product register by its two multiply
cycles, which also keeps the multiplier's inputs still between look cells. A unit-level gate above the groups stops an idle unit. At least 92% of flops are
behind a gate.

The accumulator carry is the critical loop: it advances the aft read address and shifts the tap register, and it
drives the tap register's gate enable, whose setup is taken at the gate's early clock pin. The reader steps the
accumulator one pixel ahead, ``TAPS + 1`` cycles before the fore reads, so the carry that decides a bubble is a
register and the loop is one short cycle. The carry and the column start then travel with the pixel, and their
registered copy at the stage before the tap register enables the tap register's gate.

Full scan uses eight chains, stitched by location after global placement. The ring's flops form one chain and the
core's flops the other seven, so no chain crosses a domain and no lockup latch is needed. No chain ends on a
synchronizer's first stage. In the ``shift`` mode both clocks run at 40 ns from their own pins with ``test_mode``
high.

``scan_en`` comes from the chip's test controller, not from the DMA, and it fans out to about 5,700 scan flops and
every clock gate's test enable through a buffer tree that the layout builds. It is timed in the ``shift`` mode as an
input of each clock, so that every SE and SCE pin has a setup and a hold check at both corners. The controller
launches it from a register on the chip's test clock, and we give the chip 40% of the 40 ns shift period for that
register and its wire, the same share as the stream ports get. That is an input delay of 16 ns at most and 0 ns at
least, counted from the mean clock arrival, which leaves the tree 24 ns less the uncertainty to settle after a shift
edge. The 0 ns minimum means the tree alone must cover the flops' hold, since a controller register on the same
clock may change ``scan_en`` right at the edge. The copy of ``scan_en`` timed on the other clock is the same
signal, so it is bounded by the shift period and has no hold check. The functional mode holds ``scan_en`` low.

Power
-----

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, and the block's supply pins are on
TopMetal1. TopMetal2 is left to the chip. Metal5 straps cross every SRAM to reach its Metal4 supply pins. The static
drop limit is 3% per rail (36 mV of 1.2 V) at the typical corner. In a chip this share is the block's own, and the
chip's grid above it has its own budget.

Standard-cell power is taken at the typical corner from three testbench runs on the final netlist: full load, quarter
load (input valid one cycle in four) and idle. Idle must be at most 15% and quarter load at most 40% of full load.
At full load the tail's phase engine has eight jobs in 64 cycles, which keep its first stage busy 32 cycles and
its second 24, and its multiplier works 2 cycles per look cell. So each engine stage's registers, the operand
registers and the product register are gated by their job strobes, and the multiplier's inputs stay still in
between.

Floorplan
---------

.. code-block:: text

   north   [ u_fore0 ][ u_fore1 ][ u_aft0 ][ u_aft1 ]       pins face south
   west    loader, reader          resampler, interpolator
   pins    interferogram, CFAR     multilook
   south   [s_axis][m_axis] tail   [ u_look0 ][ u_look1 ]   pins face north

The four tile banks (416.6 x 191.3 um each) stand in one row on the north core edge in orientation R0, pins to the
south. The two look banks (784.5 x 118.8 um each) stand on the south core edge at the east end, mirrored (MX) so
that their pins face north. Data runs in one loop: from the south-west pins up through the loader to the tile banks,
east along the reader and resampler, down through the interferogram and CFAR to the multilook above the look banks,
and west through the tail to the output pins. Nothing crosses an SRAM north to south, because Metal1 to Metal4 are
blocked there.

The stream pins sit on the south edge west of the look banks at a 2.4 um pitch (five Metal2 tracks), input stream
first, from about 10 um off the south-west corner. 135 pins take about 322 um. The clock, reset, ring and test pins
(26) sit on the west edge.

Size
----

The outline is a 2:1 rectangle with the long edge south, sized so that standard cells and macros fill 53% of the
core. The six macros take 0.505 mm2. At the planned 31,000 cells (about 16 um2 each with scan, 0.50 mm2) the core is
about 1.90 mm2, roughly 1950 x 975 um. The look row then takes 1569 um of the south edge, which leaves about 370 um
for the 322 um pin window. The floorplan script derives the outline from the synthesized area and stops when the
window does not fit. For releases 1.1 and 2.0 it gives a core of 2071.68 x 1035.72 um, which leaves 502 um of the
south edge beside the look row for the pin window (r15, r25).

The interpolator's tap count moves the size most, about 2,000 cells per tap in the estimate and 1,300 to 1,700 in
synthesis. ``TAPS`` is set to the value from 4 to 6 whose synthesis comes nearest to 31,000 cells.

Synthesized size
~~~~~~~~~~~~~~~~

Release 2.0 (``TAPS`` = 4, synthesized at 7.69 ns) gives 34,005 standard cells and the six macros, 1,058,017 um2
in all (r25). That is the design's size: sign-off reads the same netlist and reports its standard cells as
``synth_cells``. Release 3.0 synthesizes the RTL of 2.1, with the patch of its clipped flag, at the same period and
with the same script, and gets 33,804 (r32), 201 fewer. The flag adds eight cells, and the tail comes out 280 cells
smaller, because the patch changes the tail's netlist and synthesis then maps its arithmetic a little differently;
every other unit moves by less than 20 cells. Release 4.0 adds the tile bank patch and gets 34,320 (r35), 516 more
than 3.0. Each tile bank wrapper grows from about 75 to 162 cells: the 32 half-select multiplexers before the
capture register, the buffers that fan each write data bit out to two pins and each mask net out to 32, and the
``read_half`` flop. The tail (+114), the CFAR mask (+95) and the multilook (-56) move at the same RTL, because
synthesis maps their arithmetic a little differently, and every other unit moves by less than 45 cells. The table
below is that of 4.0. Releases 1.1 and 1.2 had 33,833 at 8.51 ns, and release 1.0 46,082. Since release 1.1 the tail is
held to at most 8,000 cells and the design to at most 38,000 standard cells at synthesis. In release 1.1, five
taps gave 35,134 standard cells and six 36,875, so four taps stay the value nearest the estimate of 31,000.

The estimate gave about 16 um2 a cell, scan included, and 0.50 mm2 of standard cells. The design now needs 0.55 mm2
(0.64 mm2 once the flops are swapped for scan flops), 10% more cells than the estimate.

To see where the cells sit, we run the same synthesis, with the same libraries, dont-use list, constraints and
settings, once more with every module kept. Synthesis still optimises the logic across the module borders and then
assigns each cell to a module, so the units add up to the flat netlist. A unit counts the modules below it, such as
its clock gates and the tail's phase engine, and a bank wrapper's macro counts as one of its cells, so the flat row
of the table is 6 above ``synth_cells``. The top level's own RTL has only wiring and two short assignments, so most
of its cells are logic that synthesis placed between the units.

.. Generated by scripts/unit_sizes.py (make unit-sizes); do not edit.

Cells by unit, written by scripts/unit_sizes.py from synthesis of the patched RTL at commit 2e683ce
with every module kept:

===================  =================  ======  =====  ===============  =====  =========  ==========
unit                 module             cells   share  without buffers  flops  cell area  macro area
                                                (%)    and inverters           (um2)      (um2)
===================  =================  ======  =====  ===============  =====  =========  ==========
``u_resampler``      ``resampler``       8,397   23.6            7,378  1,166    126,179
``u_tail``           ``tail``            6,761   19.0            5,956    474     84,737
``u_interferogram``  ``interferogram``   6,350   17.9            5,649    322     74,095
``u_cfar_mask``      ``cfar_mask``       4,316   12.1            3,782    688     67,852
``u_multilook``      ``multilook``       3,186    9.0            2,981    889     66,200
``u_stream_out``     ``stream_out``      1,733    4.9            1,516    793     48,141
``u_stream_in``      ``stream_in``         902    2.5              796    620     33,052
``u_tile_reader``    ``tile_reader``       795    2.2              726    212     16,147
``u_look0``          ``look_bank``         445    1.3              330    150     10,343      93,181
``u_look1``          ``look_bank``         351    1.0              270    104      7,719      93,181
``u_aft0``           ``tile_bank``         299    0.8              206     62      5,464      93,181
``u_fore0``          ``tile_bank``         297    0.8              201     62      5,447      93,181
``u_fore1``          ``tile_bank``         297    0.8              200     62      5,454      93,181
``u_aft1``           ``tile_bank``         295    0.8              205     62      5,444      93,181
``u_config_ring``    ``config_ring``       284    0.8              261    195     10,570
``u_mbist``          ``mbist``             174    0.5              142     39      3,098
``u_core_reset``     ``reset_sync``          2    0.0                2      2         98
``u_ring_reset``     ``reset_sync``          2    0.0                2      2         98
top level                                  680    1.9              492      0      5,933
-------------------  -----------------  ------  -----  ---------------  -----  ---------  ----------
sum of units                            35,566                  31,095  5,904    576,073     559,083
flat synthesis                          35,322                  31,095  5,904    574,298     559,083
difference                                +244                      +0     +0   +1,774.5          +0
===================  =================  ======  =====  ===============  =====  =========  ==========

Against the flat synthesis the counts of these cells differ: ``sg13g2_buf_1`` (+240), ``sg13g2_buf_2`` (+3), ``sg13g2_inv_1`` (+1).

The run with kept modules adds a few hundred buffers and an inverter to the flat run and nothing else: every other
cell type comes out in the same number, and the registers are the same, under the same names. We take the extra buffers to
come from nets that fan out on both sides of a kept border and are buffered on each side. Which of them are the extra
ones was not traced, so a unit's row can be up to a few hundred cells above its share of the flat netlist. The flat
figures are the size of the design.

What changed from release 4.0, whose table (RTL at 8695a12) gave 34,320 cells with the macros and 5,695 flops:

* The memory test adds 986 cells and 207 flops to the flat netlist. The controller ``u_mbist`` takes 178 cells and
  39 flops. Each bank wrapper holds its ``mbist_bank`` and grows by 133 to 139 cells and 28 flops: 16 flops of
  port register, eight mismatch flops, the compare flag and its delayed copy, and the sticky fail flop. Their XOR
  gates and OR trees are about half of the new cells.
* The plan's estimate was about 1,300 cells and 230 flops. The controller came out smaller, since its drain reuses
  the address count.

What changed from release 1.2, whose table (RTL at 9a20ccb, synthesized at 8.51 ns) gave 34,106 cells with the
macros:

* The tail went from 7,383 to 7,027 cells and from 361 to 474 flops. Its phase engine runs two steps a cycle in two
  stages instead of three steps in one, which takes fewer adders and more registers, and its multiplier reads
  operand registers (section Speed grade of release 2.0).
* The resampler (8,256 to 8,362), the interferogram (6,114 to 6,242) and the multilook (2,997 to 3,225) have the
  same RTL. Synthesis at 7.69 ns gives them faster adders.

What changed from release 1.0 to release 1.1, whose table (RTL at 217cd95) gave 46,088 cells with the macros:

* The tail went from 17,421 to 7,383 cells and from 1,430 to 361 flops. Its two unrolled CORDICs became one phase
  engine (section Tail), and its two multipliers one.
* The output FIFO lost three of its 15 entries (section Throughput and latency), 260 flops.
* The multilook no longer carries the clutter vector with the look cell (56 flops).
* The resampler went from 9,610 to 8,256 cells. At four taps the outer taps' coefficients lie in -95 to 0, so their
  registers and multipliers take 8 bits instead of 12.

Every other row was read against the unit's function as well, and we reduced nothing more:

* The interferogram has exactly its five multipliers at the widths the arithmetic needs.
* The CFAR mask keeps, per line group, the count, threshold and clutter vector of the open look cell, each of which
  lives from the reference read to the next block's read. Reading ``rz`` at the look cell's end instead of its start
  would save 224 flops, but it changes the look bank schedule (section Memories).
* The multilook's accumulators and strip totals are exact widths. Its registered ``lc_sum`` could become a view of
  the group accumulator, which holds at least 2 cycles after the look cell finishes, but the tail may take the sum up
  to 3 cycles late, so it stays.
* The look banks hold a write for one cycle in the wrapper (105 flops). The write's source holds its data long
  enough that the wrapper could use it directly, but that would make the wrapper depend on its caller's timing, for
  about 200 cells.
* ``stream_in``, ``tile_reader``, the tile banks and the ring hold what their function needs. Some tags that travel
  down the pipeline (line, column, tile, about 120 flops) and the index field in the output FIFO could be
  regenerated from counters, since tiles are processed whole and in order. We keep them, because a counter would
  make the words depend on that order holding after every reset and malformed packet.

``make unit-sizes`` writes the table again into ``build/units``, and ``make check-unit-sizes`` fails when the table
above differs from it.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 217cd95, after its first full sign-off pass (run r06) asked for no RTL change.
It synthesized to 46,082 standard cells with ``TAPS`` = 4, in a die of 2260.8 x 1137.78 um (2.572 mm2).

Release 1.1 opened the RTL again for the reason that its commits name, the table of cells by unit, and replaced the
tail, shortened the output FIFO and narrowed the resampler's outer taps. Its RTL is frozen at commit 9a20ccb, after
the first full pass of release 1.1 (layout r15, sign-off r16, SIGNOFF PASS) asked for no RTL change. It synthesizes
to 33,833 standard cells with ``TAPS`` = 4, the core is 2071.68 x 1035.72 um (2.146 mm2) and the die 2087.04 x
1050.84 um (2.193 mm2). From now on an RTL change needs a reason from a report, a review or a failing test, written
in its commit message.

Release 1.2 changes no RTL and no test. Its ECO works on the routed layout of 1.1, whose RTL stays frozen at 9a20ccb.

Release 2.0 opened the RTL again for the reasons in section Speed grade of release 2.0, which came from timing
reports: the phase engine and the tail's multiplier operands changed at commit f31b0db, and nothing else. Its RTL is
frozen at that commit, after the first full pass of release 2.0 (r26) asked for no RTL change: sign-off passed every
check but the lock, which a harness file changed outside the RTL had broken, and the record, which had no row yet. It
synthesizes to 34,005 standard cells with ``TAPS`` = 4 at 7.69 ns, in the core and die of release 1.1. From now on
an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

Speed grade of release 2.0
--------------------------

Release 2.0 clocks ``clk`` at 130 MHz (7.69 ns) with the function, the testbench, the reference model and the pin
order of release 1.2. The locked period of 8.51 ns is the longest the specification allows, so the faster clock
is this release's own target. Setup is closed at the slow corner with 5% OCV and 255 ps uncertainty as before, and
the port budgets stay at their locked values. The stream budget of 3.4 ns is now 44% of the period, more than the
DMA's 40% share (3.08 ns), so the block meets a budget 0.32 ns tighter than the abutment needs. The ring ports keep
20 ns, and the shift mode and the ring clock stay at 25 MHz.

Timing budget
~~~~~~~~~~~~~

A register-to-register path on ``clk`` has 7.69 ns less the 255 ps uncertainty and the capture flop's setup, about
7.3 ns, of which the 5% late derate takes another 0.35 ns. We timed the routed layout of release 1.1 with its
extracted parasitics at the slow corner and the period cut to 7.69 ns, and then a trial layout of the new RTL
synthesized and laid out at 7.69 ns (run r25). The table gives the worst slack of each unit's critical stage in both.

=============================================  ===============  ============  ============  =======================
stage                                          endpoint         1.1 layout    2.0 trial     change
                                                                at 7.69 ns    (routed)
=============================================  ===============  ============  ============  =======================
tile bank read, capture beside the macro       ``read_data``    +0.40         +0.71         none
tile bank address, enable and write data       macro pins       +0.88         +0.94         none
look bank read                                 CFAR reference   above +1.5    above +1.5    none
accumulator carry loop (reader)                ``seq_*``        +0.89         +0.89         none, one cycle
tap register                                   ``tap``          +1.30         above +1.5    none
interpolator products                          ``product_i/q``  -0.27         +0.67         none
interpolator sum                               ``s_sum_i/q``    -0.21         +0.56         none
interferogram products and intensity pair      ``product_*``    -0.31         +0.57         none
interferogram rounding                         ``rounded_*``    -0.01         +0.72         none
CFAR threshold and compare                     ``threshold``    +0.06         +0.79         none
look sums                                      ``sums``         +0.06         +0.72         none
strip totals                                   ``strip_i``      -0.04         +0.61         none
CORDIC steps                                   engine state     -0.46         +0.65         two steps a cycle
velocity and displacement products             ``product_low``  -0.12         +0.79         operand registers
output FIFO and ``m_axis``                     ``stream_out``   +0.81         +1.14         none
stream inputs into the skid register           ``skid_*``       above +1.5    above +1.5    none
block outputs against their budgets            ports                          +2.16         none
=============================================  ===============  ============  ============  =======================

The 1.1 netlist was synthesized for 8.51 ns, and synthesis builds a path no faster than its clock needs: the final
adders of the interpolator's products were ripple chains of some twenty ``a21oi`` cells in that netlist. Synthesized
at 7.69 ns, the same RTL gets faster adders in the interpolator, the interferogram and the look sums, and only the
phase engine stays short (by 0.39 ns in synthesis's own estimate of the layout). So the products and sums keep
their stages, their latency and their registers, and the RTL changes only in the tail:

* The phase engine runs two CORDIC steps a cycle instead of three. Its path from the start select through three
  31-bit add-subtract steps took about 7.9 ns in the 1.1 layout. With two steps the engine's worst path, from its
  first stage's registers through two steps into the second stage, keeps +0.65 ns in the trial. To keep a look
  phase from waiting the engine becomes a pipeline of two stages (section Phase engine).
* The tail's multiplier took one of two operands through a mux in front of a 16 x 8 multiply. It now reads a pair of
  operand registers, ``factor`` and ``scale``, loaded with ``dphi`` and ``vs`` when a look phase ends and with the
  velocity and ``ds`` two cycles later.
* Because look phases now end four cycles apart, ``dphi`` is copied into ``word_dphi`` for the word, which leaves
  five cycles after its look phase.

The accumulator carry loop stays one cycle. Synthesis of the new RTL gives 34,011 cells with the six macros and
5,688 flops against 33,839 and 5,575 for release 1.2. By the RTL the engine's second stage, tags and round counters
add 85 flops and the tail's operand and word registers 32 net of the ones they replace, and synthesis counts 113
more. The trial placement at 7.69 ns had a worst slack of +0.27 ns at the slow corner with ideal clocks, and the
trial routed layout +0.56 ns. The layout of the release (r26 to r28), with the spare clusters, keeps +0.53 ns.

Latency and words in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages ahead of the tail keep their cycles, so ``lc_valid`` still comes 14 cycles after the fore read request
of a look cell's last pixel. A look phase now starts in the cycle of ``lc_valid`` and takes 7 cycles, so the wait
row of the latency table is 0 for every look cell and the look phase row 7, and the latency is 27 cycles for every
look cell of a burst (25 to 28 before). The limit is 34.

A word leaves the tail 12 cycles after its ``lc_valid``, so at most three look cells are in the tail at once,
since they come at least 4 cycles apart. The reader's rule for ``out_room`` counts the words in the tail from
``lc_valid`` on and the words in the FIFO, and a look cell is uncounted only from the issue of its last pixel to its
``lc_valid``, ``TAPS + 15`` cycles. That window and the 48 cycles between columns ``4b + 3`` are unchanged, so the
FIFO, the tail and the look cells in flight still hold at most 12 words, and the FIFO stays at 12 words. The field
queue keeps its four entries, one more than three look cells need, so that its pointers stay two bits.

Phase engine schedule
~~~~~~~~~~~~~~~~~~~~~

At full load a block of four columns takes 64 cycles and gives the engine eight jobs, four clutter phases and four
look phases. Each takes the first stage for 4 cycles and the second for 3, so the first stage is busy 32 cycles in
64 and the second 24.

* The clutter phases of a block start at lines 0, 4, 8 and 12 of its second column when the stream has no gaps,
  one at the first pixel of each line group, because the first stage frees every fourth cycle. A gap or a look
  cell only moves a start later within the group's pixels or into the third column.
* The latest clutter start is at the last pixel of the third column. The first stage is then free 4 cycles later,
  and the block's first look cell comes 6 cycles later at the earliest, so a look cell never finds the first stage
  busy. That clutter phase is kept 7 cycles after it started, before the look phase of its group ends.
* Look cells come at least 4 cycles apart, so each finds the first stage free, and the second stage is always free
  when the first hands over, since it takes 3 cycles.

The RTL asserts both: no look cell arrives while the first stage is busy, and no hand-over finds the second stage
busy.

Floorplan, clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived again from the 2.0 netlist at 53% starting utilization. The standard-cell area with scan
flops grows by 0.6% to 635,499 um2, the core still rounds to 274 rows, and cells and macros fill 53.2% of it
(r25). So the outline stays 2071.68 x 1035.72 um of core in a die of 2087.04 x 1050.84 um (2,193,145 um2). The
spare clusters (10,652 um2) are not part of the netlist that sets the outline, and with them the starting
utilization is 53.7%. The stream, ring, clock, reset and scan pins therefore sit on the same edges, in the
same order and at the same distances from the south-west corner as in release 1.2. Macro places, the power grid and
the routing layers are those of release 1.1.

The clock tree is built with the settings of release 1.1, leaves of at most 8 sinks and a skew bound of 0.25 ns.
The tightest fixed path is the tile bank read (about 6.7 ns from the macro's clock to ``A_DOUT`` at the slow
corner), whose capture flops stand beside the macro pins. The tree clocks them later than the macro, by 0.37 ns in
the trial, which left +0.71 ns. The same early macro clock takes about 0.8 ns from the paths into the macro's
address, enable and data pins, which kept +0.94 ns. The skew bound applies among the registers, not between a
macro and its capture flops. A new insertion delay goes to the chip with the release.

The flow now places the spare clusters of release 1.2 itself, on the same 11 x 6 grid of the core and with the same
mix, right after the power grid and before any logic, so the placer puts the logic around them. The rule stays: every
standard cell within 200 um of a full cluster. Release 1.2's delay cells on the stream inputs are not carried over as
cells. The hold repair after routing works at the fast corner in the setting of the timing views instead (section
Input hold), so every input keeps at least 0.03 ns there.

Spare cells and input hold
--------------------------

Release 1.2 was an ECO on the routed layout of release 1.1, and its plan, with the ECO's steps and its power
recovery, stands at its commit (3575007, section ECO of release 1.2). Release 2.0 is a new layout and keeps two
results of that ECO, both now made by the flow itself: the spare clusters, and at least 0.03 ns of hold on every
input in the setting of the hand-off timing views.

Spare cells
~~~~~~~~~~~

A metal-only fix after hand-off can only use cells that are already placed. Each spare cluster holds what one such
fix needs:

========================  =====  ==========================================================================
Cell                      Count  Use
========================  =====  ==========================================================================
``sg13g2_inv_2``          2      polarity of a signal, or a small buffer
``sg13g2_nand2_1``        2      any gate in two levels, with the inverters
``sg13g2_nor2_1``         2      the same, for the other polarity
``sg13g2_a21oi_1``        1      an and-or term in one cell, such as a qualified enable
``sg13g2_o21ai_1``        1      the or-and term
``sg13g2_xor2_1``         1      a compare or a parity bit
``sg13g2_mux2_1``         1      a select, or a bypass of a register
``sg13g2_sdfrbpq_1``      1      a register; it is the design's own scan flop with reset, so a fix can reset
                                 it and stitch it into a chain
``sg13g2_buf_4``          1      a stronger driver for a net that a fix makes longer
``sg13g2_tiehi``          1      a constant for the fix
``sg13g2_tielo``          1      holds every input of the cluster
========================  =====  ==========================================================================

The cluster's tie-low cell drives one net (``spare_CC_low`` for cluster ``CC``) that reaches every input of the
other spare cells, the flop's clock and reset included, so the spares never switch and the flop sits in reset. All
spare outputs stay unconnected, and the tie-high cell is left free. The spares carry the don't-touch attribute, so
no repair takes them. A cluster takes 187 um2, and the 57 clusters 10,652 um2, 0.50% of the core.

A fix routes in x and y, so the reach of a cluster is measured as Manhattan distance from a cell's centre to the
cluster's centre, and every standard cell must lie within 200 um of a full cluster. A square grid of pitch ``p_x``
by ``p_y`` reaches ``(p_x + p_y) / 2`` at its worst point, so the core (2071.68 x 1035.72 um) needs ``p_x + p_y``
of at most 400 um. An 11 x 6 grid gives pitches of 188.3 and 172.6 um and a reach of 180.5 um, which leaves about
20 um for clusters that cannot sit on their grid point.

* A grid point on a macro moves to the macro's nearer edge, 20 um clear of it, if that edge lies within half a
  pitch, and is dropped otherwise. The points of the south row that fall on the look banks move north of them, and
  the points under the tile banks are dropped, because no cell lies there and the row below reaches the cells
  along the banks' south edge.
* A cluster's 14 cells must all fit within 20 um of one centre, on free sites away from the macros' halos and the
  partial placement blockages. The flow places the clusters right after the power grid, before any logic, so a grid
  point is never crowded and the centre stays on it.

That gives 57 clusters of 14 cells, 798 cells in all, fixed in place, so that global and detailed placement put the
logic around them. ``make spare-check`` measures the final layout against the rule and fails when a cluster misses a
cell of the mix, a cell lies more than 30 um from its cluster's centre, a spare input is not on its tie net, a spare
output drives anything, or a standard cell lies beyond 200 um. The generated table Spare cells gives each cluster and
its cells for a later fix, and the farthest cell.

The spares are outside the functional logic:

* Scan: the spare flop is on no chain. The stitching leaves the spare flops out, and the floorplan check fails if a
  chain runs through one. A fix may stitch a spare flop into a chain, which changes that chain's length; the ECO of
  release 2.1 keeps the chains of 2.0 and leaves its three flops out (section Metal-only ECO of release 2.1).
* Clock tree: the spare flop's clock pin is tied low, so it is no sink of the tree. The placement checks pass the
  57 unclocked clock pins only where each sits on its own cluster's tie net.
* Repair: every spare cell and tie net is don't-touch, so no sizing, buffering or hold repair uses them.
* Equivalence and structure: no spare output drives anything, so the design's outputs and registers are those of
  the RTL. Sign-off's ``equiv``, ``rtl`` and ``structure`` checks and the proof of the placed netlist run with the
  spares in it.
* Clock gating: the 57 spare flops sit behind no clock gate, so the gated share of all flops drops by about one
  point. They never switch, because their clock pin is tied low.

Input hold
~~~~~~~~~~

The hand-off timing views are written from constraints without driving cells, which is the setting of a chip that
drives an input through a strong driver. In that setting at the fast corner, release 1.1 kept only +0.0016 ns of hold
on ``s_axis_tdata[46]`` into the stream skid register, and release 1.2 put a delay cell in front of 56 register
inputs. In release 2.0 the repair after routing does the same work: it times the inputs without driving cells and
with the least delay of every stream, scan and ring input 0.02 ns earlier than the constraints give, so each input
is repaired to 0.05 ns. That is the repair's margin of 0.03 ns and 0.02 ns for the rerouted wires and the difference
between the flow's timing and sign-off's, as in release 1.2. Before the repair, 9 of 79 inputs of the first trial
layout were under 0.03 ns, and after it every input kept at least +0.1007 ns (r25). The target is at least 0.03 ns
on every input path at the fast corner in the views' setting. ``make input-hold`` measures it on the final layout
and writes the generated table Hold of the stream inputs, which the integration notes cite.

Metal-only ECO of release 2.1
-----------------------------

Release 2.1 adds one sticky status bit, ``clipped`` (ring bit 55), which tells the host that the tail has saturated
a velocity or a displacement to 16 bits, because ``vs`` or ``ds`` is set too large for the scene. The interface
description gives the bit, its timing and its order against a ``clear`` (ATI velocity engine: interface, sections
Configuration ring and Collisions and ordering). Nothing else changes: the words, the pins, the ring's length and
the other status bits are those of release 2.0.

The change is made in metal alone, on the final routed database of release 2.0, with the spare cells that its flow
placed. The frozen design stays as it is, so ``make`` still builds the routed database of 2.0 exactly, and the
change of the RTL, the reference model and the top-level testbench is kept as patches that make applies to a copy.
The ECO script then rewires spare cells on the 2.0 database, routes again only the nets that gained or lost a pin,
and adds, removes, moves or resizes no cell, fill included.

Logic
~~~~~

The tail rounds a velocity in the cycle in which ``valid[2]`` is set and a displacement in the cycle in which
``valid[4]`` is set, always from the same product registers, and the two never fall in one cycle because look cells
arrive at least four cycles apart. The RTL patch gives the tail an output ``saturated``, which is high when one of
these cycles rounds to a value outside 16 bits, and the configuration ring a flag and a synchronizer:

.. code-block:: systemverilog

   clipped <= (clipped & !clear) | saturated;     // clk, reset by the core reset
   status[7] = ring_clipped;                      // through u_clipped_sync, a sync_2ff on ring_clk

``clear`` is the ring's existing ``take & holding[47]``, so ``clipped`` clears with the error flags, and a saturation
in the cycle of a clear is kept, as an error is. The flag's register runs on the free clock, because it must take a
saturation in any cycle and the flags' clock gate opens only on a set or an error.

In the netlist of release 2.0, the terms that this needs already exist:

=====================================  ==============================================================================
net                                    function
=====================================  ==============================================================================
``_05818_``                            the rounded value is not above 32767 (it also drives the velocity selects)
``_05814_``                            the rounded value is not below -32768
``u_tail.valid[2]``, ``valid[4]``      the two rounding cycles
``_24689_``                            ``!clear``; it also drives the error flags' next state
``net6949``                            ``!ring_shift``, an inverted copy of the input
``u_config_ring.ring_high[8]``         the bit that shifts into ``ring_high[7]``
=====================================  ==============================================================================

The first two were found by simulating the rounding cone of the 2.0 netlist on 6,000 products (678 of them
saturating) and comparing every net with the two saturation conditions. The simulation only found them. Sign-off's
``equiv`` check then proved the whole ECO netlist equal to the patched RTL synthesized, register by register, and
``rtl`` held it to the patched RTL (run r29). The three spare flops keep their instance names, and their output nets
carry the RTL's register names (``u_config_ring.clipped``, ``u_config_ring.u_clipped_sync.meta`` and ``.q``), by
which sign-off matches registers.

The flag's next state takes five gates, ``D = !( !(clipped & !clear) & !(sat & (valid[2] | valid[4])) )`` with
``sat = !(_05818_ & _05814_)``, written with one ``nor2``, one ``a21oi``, one inverter and two ``nand2``. On the ring
side, ``ring_high[7]`` took ``ring_shift & ring_high[8]`` from an AND gate, because status bit 7 was zero. Its D pin
moves to a spare multiplexer that takes ``ring_high[8]`` while shifting and the synchronized flag otherwise; the AND
gate stays in place with its output left open. The clock gate of ``ring_high`` opens when the register differs from
the status word, and the OR of its compare read ``ring_high[7]`` as the difference for bit 7. That input of the
compare (``_32796_/B``) moves to a spare XOR of ``ring_high[7]`` and the synchronized flag.

Spare cells
~~~~~~~~~~~

The table of the ECO (``eco/spares.txt``) names each spare, its cluster, its pins and nets and its use, and the
script reads it and stops when a stated reach differs from the layout by more than 1 um. Reach is the farthest cell
on the data nets that the spare joins, centre to centre in x plus y (run r29).

=======  ===============  ====================  =========  ==========================================================
Cluster  Spare            Cell                  Reach      Use
                                                (um)
=======  ===============  ====================  =========  ==========================================================
23       ``spare_23_10``  ``sg13g2_nor2_1``     228        no rounding in this cycle
22       ``spare_22_4``   ``sg13g2_a21oi_1``    197        the rounding saturates in a rounding cycle
23       ``spare_23_6``   ``sg13g2_inv_2``      197        the same, low active
23       ``spare_23_8``   ``sg13g2_nand2_1``    358        the flag is kept unless a clear is taken
23       ``spare_23_9``   ``sg13g2_nand2_1``    16         the flag's next state
23       ``spare_23_0``   ``sg13g2_sdfrbpq_1``  359        ``u_config_ring.clipped``, clock ``clknet_leaf_7_clk``
33       ``spare_33_0``   ``sg13g2_sdfrbpq_1``  359        synchronizer, first stage, on ``clknet_leaf_0_ring_clk``
34       ``spare_34_0``   ``sg13g2_sdfrbpq_1``  189        synchronizer, second stage, on the same leaf
34       ``spare_34_1``   ``sg13g2_mux2_1``     73         next state of ``ring_high[7]``
34       ``spare_34_2``   ``sg13g2_xor2_1``     85         status bit 7 against ``ring_high[7]``
=======  ===============  ====================  =========  ==========================================================

Cluster 23 lies between the tail's rounding logic and its valid register, so the flag and most of its gates take it.
The ``a21oi`` that reads the two saturation nets sits in cluster 22, 85 um from them. In the first trial it sat in
cluster 23, and the 212 um of wire that it hung on ``_05818_`` cost the tail's factor register 276 ps (from +0.771 to
+0.495 ns, then the block's worst path). From cluster 22 the loss is 157 ps (+0.614 ns), and the block's worst path
is again the phase engine's ``second_x[21]`` at +0.530 ns, as in release 2.0.

Each cluster has one flop, so the two synchronizer stages need two clusters. Both sit on the one leaf of the ring
clock with room for more sinks (it clocks the ring's reset synchronizer alone), and clusters 33 and 34 are the
nearest to it, 188.6 um apart, which puts 189 um of wire between the two stages. That wire takes less than 0.1 ns of
the first stage's 40 ns of resolution time, so the synchronizer's failure rate stays negligible. The flag's own wire
to the first stage is 359 um long, well inside the 7.69 ns that bounds the crossing.

``clk`` has few ungated sinks, and no true leaf with room lies near cluster 23. The flag's clock comes from
``clknet_leaf_7_clk``, 244 um away, a net one level above the leaves that drives two clock buffers and the flags' and
ready count's clock gates. The flag is therefore clocked about 0.2 ns earlier than the sticky flags, and its 244 um
of wire makes the 23 sinks below that net 12 to 15 ps later at the slow corner and 3 to 5 ps later at the fast one.
Each new sink and reset load keeps its net within the fanout limit of 8 (``_05818_`` and ``net6949`` reach exactly
8). Every net that gains or loses a pin is routed again whole, the two clock nets included.

After the ECO, clusters 22, 23, 33 and 34 have given up cells. ``make spare-check`` takes the cells of the table as
used: it holds every other spare to its tie net and open output, and each used one to a driven net. The reach rule
binds the flow's layout of release 2.0. On the ECO layout it is reported instead, and the farthest standard cell is
349.7 um from a cluster with every cell free (``ring_clk_diode`` on the west edge, from cluster 11), against 180.5 um
in 2.0, because the four clusters that the ECO took from are no longer full and two of them, 22 and 33, serve the
west edge. A later fix near the flag's logic still has gates there, but its nearest free flop is farther. The first
trial, which left cluster 22 full, reached 265.7 um.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Run r29 timed the ECO layout with its own extracted parasitics, mode ``func``. Slack in ns:

=====================================================  =========  =========  =========  =========
path                                                   setup,     hold,      setup,     hold,
                                                       slow       slow       fast       fast
=====================================================  =========  =========  =========  =========
product registers through the rounding to the flag     +0.555     +1.576     +4.663     +0.521
``valid[2]``, ``valid[4]`` to the flag                 +5.255     +1.576     +6.646     +0.521
``holding[47]`` (the clear bit) to the flag            +6.274     \-         +7.150     \-
the flag to itself                                     +6.311     +0.872     +7.006     +0.303
flag to the first stage (bounded at 7.69 ns)           +6.723     \-         +7.328     \-
first to second stage (``ring_clk``)                   +38.913    +0.629     +39.425    +0.214
second stage to ``ring_high[7]`` through the mux       +38.760    +0.683     +39.351    +0.247
``ring_shift`` to ``ring_high[7]`` through the mux     +18.068    +1.197     +19.094    +0.430
second stage to the ``ring_high`` gate's enable        +37.979    +1.175     +39.049    +0.437
core reset to the flag, recovery and removal           +5.348     +1.827     +6.600     +0.696
core reset to the two stages, recovery                 +5.815     \-         +6.962     \-
=====================================================  =========  =========  =========  =========

The clock-domain crossings have no hold check, by the constraints. In the ``shift`` mode every new path keeps at
least the hold above and has over 32 ns of setup, and the recovery from ``rst_n`` is at least +4.135 ns. The worst
setup slack of the block is +0.530 ns and the worst hold slack +0.078 ns at the fast corner, both as in release 2.0
and on the same endpoints, far from the ECO. In the timing views' setting every input keeps at least +0.0877 ns of
hold, on ``scan_in[7]`` into the ring's reset synchronizer, whose clock net now also drives the two new stages and
so arrives later; in 2.0 the least was +0.0953 ns. The paths of the clear bit through the core's ``take`` term were not
timed apart; they end on the flag's D pin, whose worst setup slack is the first row's.

Masks, scan and checks
~~~~~~~~~~~~~~~~~~~~~~

No cell and no supply wire changes, so the base layers, TopVia1 and TopMetal1 (the grid) stay as they are. The
ECO routes 28 nets again, and the masks it changes are Metal1 to Metal5 and Via1 to Via4, counted by
``scripts/eco_masks.py`` from the two DEFs (the generated table Masks changed by the ECO). No net needed an antenna
repair.

The three new flops stay outside the scan chains, so that the chains of 2.0 stay exactly as they are (794 x 7 and
130): their scan inputs stay on the tie net. Scan can therefore neither set nor read the flag, its five gates or the
synchronizer, and their faults are not covered by the scan test. Worse, the synchronizer's output is unknown to a
pattern generator, and in a capture cycle with ``ring_shift`` low it reaches ``ring_high[7]`` through the
multiplexer and the enable of the ``ring_high`` clock gate through the compare, so all 16 ``ring_high`` captures
would be unknown. The test program must hold ``ring_shift`` high in capture cycles of the ring chain, which selects
``ring_high[8]`` and opens the gate whatever the flag holds. No fault simulation of the new logic was run. The
flag's behaviour is covered instead by the patched testbench at RTL and at gate level.

Sign-off runs on its own configuration of the ECO with the locked limits. Its ``frozen`` check holds the ports,
pins, pin order, outline, placement, base layers, TopMetal1, TopVia1 and the clock trees against the final DEF of
2.0, with the three new clock sinks listed, ``equiv`` compares the ECO netlist with the patched RTL synthesized, and
``rtl`` with the patched RTL. The qualified crossing of the holding register now reaches the flag too, because the
clear bit feeds it. In run r29 these checks and timing passed on the first trial layout, before the ``a21oi`` moved
to cluster 22, and the release run r31 passed every check of sign-off on the final one.

Square derivative of release 3.0
--------------------------------

A second processor gives the engine a square slot, with the tile DMA abutting its south edge as before. Release 3.0
is a new hard macro for it. Its function is release 2.1's, the patched copy that ``make eco-sources`` builds, and it
is synthesized and laid out afresh at 7.69 ns in a square outline. The ports, the pin sides and the DMA's pin order,
the six macros, the clocks, modes, corners and constraints are those of release 2.0. The square is the job's outline,
so 3.0 does not meet the specification's 2:1 rectangle with its long edge south, by intent. The flow's stages are the
same, and only their settings and the macro and keep-out scripts follow the new outline.

Die
~~~

The outline script takes the synthesized netlist of the patched RTL (33,810 cells with the six macros, 5,691
registers, r32), counts each flop at the size of its scan twin and sizes a square core (``CORE_ASPECT`` = 1) for 53%
starting utilization:

=============================================  ===============  ===============
figure                                         release 3.0      release 2.0
=============================================  ===============  ===============
standard cells with scan flops (um2)           632,494          635,499
macros (um2)                                   505,241          505,241
core (um)                                      1466.88 x        2071.68 x
                                               1466.64          1035.72
rows                                           388              274
die (um), with the 7.5 um margin rounded       1482.24 x        2087.04 x
to sites and rows                              1481.76          1050.84
die area (um2)                                 2,196,324        2,193,145
width over height                              1.0003           1.986
=============================================  ===============  ===============

The die area stays under the locked 2,572,300 um2. The height is a whole number of rows and the width a whole
number of sites, so the two differ by 0.48 um. Cells and macros fill 52.9% of the core, and 53.4% with the 60 spare
clusters (11,220 um2), which are added after the outline is set.

Macro placement
~~~~~~~~~~~~~~~

The four tile banks side by side would take 1,667 um and the two look banks 1,569 um, against a core edge of
1,467 um, so each kind now stands in two rows. Macros keep R0 or MX, because the banks' supply pins run north to
south on Metal4 and the grid crosses them with Metal5. A macro's pins stay on one long edge, which faces either logic
or a channel.

.. code-block:: text

   north  NW logic  [ u_fore0 ][ u_aft0 ]  NE logic     upper tile row, R0, pins south
                    ~~~ tile channel ~~~
                    [ u_fore1 ][ u_aft1 ]               lower tile row, R0, pins south
          loader, reader, resampler
          interferogram, CFAR, multilook
                 tail              [ u_look0          ]   upper look bank, MX, pins north
   pins   s_axis m_axis            ~~~ look channel ~~~
   south                           [ u_look1          ]   lower look bank, MX, pins north

=============  ======  =============================  ======================================================
macro          orient  place (lower left, um)         reason
=============  ======  =============================  ======================================================
``u_fore0``    R0      319.48, 1282.86                one tile's pair per row; the upper row on the north
``u_aft0``     R0      746.12, 1282.86                core edge, centred so that its channel opens east and
                                                      west
``u_fore1``    R0      319.48, 1011.52                the lower row 80 um below the upper one, pins toward
``u_aft1``     R0      746.12, 1011.52                the loader, reader and resampler
``u_look1``    MX      690.08, 7.56                   on the south core edge, flush east, pins into the
                                                      look channel; it holds ``rs`` and ``rn``, the fewer
                                                      data bits
``u_look0``    MX      690.08, 226.34                 100 um above ``u_look1``, pins toward the multilook
=============  ======  =============================  ======================================================

Data enters at the south-west stream pins, goes north through the loader to the tile rows, south from the reader
through the resampler, interferogram and CFAR to the multilook above the look stack, and west through the tail to
the output pins. The tile banks stay in the north because the loader writes each beat into one pair while the
reader walks the other, and both sit between the stream pins and the resampler. The look stack stays in the south
next to the multilook and the tail, as in release 2.0, and leaves the west of the south edge to the streams.

The reader reads one fore and one aft bank in every cycle, so rows by tile and rows by channel (both fore banks
above, both aft banks below) load the tile channel alike. Rows by channel would keep every aft read, whose address
the accumulator carry advances, on the near side of the lower row. In the trials of r32 the paths into the upper
aft bank kept +1.16 ns at global route against +1.33 ns into the lower one, and the carry loop is not among the worst
paths, so the rows stay by tile.

Every macro keeps a halo of 5 um. Two banks of a row stand two halos apart, so that no channel for cells opens
between them. Nothing crosses a macro north to south, because the banks block Metal1 to Metal4 and Metal5 runs east
to west. The upper tile row's signals therefore leave its channel sideways, and those of ``u_look1`` leave the look
channel to the west.

Channels
~~~~~~~~

A bank wrapper takes its read and write addresses apart and selects between them next to the pins, so about 84 nets
cross the edge of each channel per bank: 9 read and 9 write address bits, 32 data in, 32 captured data out and two
enables (8, 8, 33, 33 and two for ``u_look1``), besides the clock, reset and scan nets.

=================  ==========  ====================================================================================
channel            width (um)  use
=================  ==========  ====================================================================================
tile channel       80 between  the upper row's two bank wrappers with their capture flops, about 170 cells, and
                   the banks   the tie cells of the banks' constant pins; the write side of both banks comes from
                               the loader in the south-west, so about 120 of the 168 nets leave by the west mouth
look channel       100         wires, the tie cells of ``u_look1``'s constant pins and buffers; ``u_look1``'s
                               capture flops stand at the west mouth
=================  ==========  ====================================================================================

Metal3 and Metal5 run along a channel. With the global router's adjustments (0.5 on Metal3, 0.15 on Metal5) and
the Metal5 straps of the grid, one micron of channel carries about three tracks, so the 120 nets at the west mouth of
the tile channel need about 40 um of its 70 um between the halos.

The channels are not capped by density. The first trials of r32 showed why each is held otherwise:

* Left free, the placer drew the upper row's capture flops toward the reader below the lower row, and each read
  then ran round that row (-1.62 ns at global route with ideal clocks). A tile bank's read leaves about 0.3 ns of the
  cycle for the wire, so the capture flops must stand in front of the pins. The upper row's two wrappers are
  therefore fenced into the tile channel for global placement (``flow/keepouts.tcl``). The fence is taken out right
  after it (``flow/unfence.tcl``), because repair and clock buffers join no group, and with the fence kept the
  legalizer put the channel's clock leaves below the lower row, 0.86 ns late. The detailed placer finds no room for a
  fence under a partial blockage, so the tile channel has no density cap. At global route the channel held 285
  wrapper cells, 56 spare cells and 14 others.
* The look channel is closed at its east end. With a 50% cap the placer spread the tail's phase engine into it, and
  the clutter start then ran round ``u_look0`` (-0.61 ns at placement, against -0.24 ns without). The channel is
  soft-blocked for the global placer instead, as the macro placer itself marks it as a narrow passage, so it holds
  the tie cells, buffers and 238 cells of ``u_look1``'s wrapper that the legalizer moves in. A look bank's read
  takes 5.2 to 5.5 ns at the slow corner, which leaves about 1.5 ns for the wire from the far end of the channel, and
  ``u_look1``'s capture kept +1.28 ns at global route.

Bands of 20 um at 60% lie in front of the lower tile row, the upper look bank and the stream pins, as in release 2.0.

Pins
~~~~

The stream pins keep release 2.0's places on the south edge: 135 pins five Metal2 tracks apart (2.4 um), input stream
first, from 10.08 to 331.68 um off the south-west corner. The window ends at 680.08 um, two halos short of the look
stack, so 348 um of the south edge stay free. The 26 clock, reset, ring and scan pins sit in the middle of the west
edge, ten Metal3 tracks apart, as before. Their coordinates move with the die height, and the generated pin table
gives them.

Grid, clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 2.0's, drawn by the same script: Metal1 rails, Metal5 straps every 20 rows, TopMetal1
straps 75.6 um apart carrying the supply pins, and a Metal5 grid over each bank. On the square the TopMetal1 straps
are 1,467 um long, 42% longer than 2.0's 1,036 um, and there are 19 of ``VDD`` and 20 of ``VSS`` instead of 27 and
28. The flow's drop analysis and sign-off's both take the pin shapes on TopMetal1 as ideal supplies along their whole
length, and on that model sign-off read 0.115% in the trials of r32, against 0.103% for 2.0. Fed from the ends of the straps alone, the drop along a strap would grow with
the square of its length, so the chip must cross the block's stripes with its own straps (integration notes, section
Supply pins).

The clock trees are built with 2.0's settings: leaves of at most 8 sinks and a skew bound of 0.25 ns. ``clk``
enters in the middle of the west edge. The farthest sink is about 2,210 um away in x plus y, against about 2,610 um
in 2.0, so the wire to it is shorter. The tree hangs each bank's clock pin on a leaf after it is built, as before,
and the tile banks' read capture needs the flops clocked after the macro. The upper row's clock pins lie about 210 um
into the tile channel, and ``u_look1``'s 390 um into the look channel, so their leaves stand in the channels too.
The banks need 0.34 to 0.36 ns of hold on their address and data pins at the fast corner, which the repair after
routing gives with buffers in front of the pins.

The spare clusters keep their mix and their rule, every standard cell within 200 um of a full cluster. An 8 x 8 grid
of the core gives pitches of 183.4 and 183.3 um and a reach of 183.3 um at the worst point of a free grid. A grid
point on a macro moves to the macro's pin edge, 20 um clear of it, where the cells that a fix would join stand, or
else to its other edge, within half a pitch, and is dropped otherwise. In 2.0 it moved to the nearer edge. Here that
would have sent the points on ``u_look0`` south into the look channel and left the band in front of ``u_look0``'s
pins about 204 um from any cluster (design review, R30-1). That leaves 60 clusters. They may stand in the channels and
bands, which are cut round them, because a cluster adds little to the density there.

Scan
~~~~

Eight chains are stitched by location after global placement, as before: the core's flops in the first seven
chains and the ring's in the last. The flag's three flops are ordinary flops of the patched netlist now, so the
flag register joins a core chain and the two synchronizer stages join the ring chain. The stitching puts each
synchronizer's first stage right before its second, so no chain ends on a first stage. With 5,691 flops the chains
hold 794 or 795 flops on ``clk`` and 132 on ``ring_clk``. Scan then loads and reads the flag and its synchronizer,
and the test program no longer holds ``ring_shift`` high in the ring chain's capture cycles. The flag's crossing
into the synchronizer is untimed, so a capture that pulses both clocks gives the first stage an unknown value, and a
pattern generator must mask it. The chains are ordered in bands of ten rows across the core, so in the bands level
with the tile rows each chain jumps about 850 um over the banks on Metal5.

Expected wire length and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===============  ===================================================
figure                                     release 2.0      expected for 3.0
=========================================  ===============  ===================================================
routed wire length                         1.99 m (r28)     about 7% more: the perimeter shrinks (5,928 um
                                                            against 6,276 um), but the upper row's and
                                                            ``u_look1``'s nets take detours of about 400 and
                                                            900 um through their channels' mouths
clock insertion, slow / fast               1.750 / 0.739    about the same
worst setup, slow                          +0.529 ns        +0.3 to +0.5 ns
worst hold, fast                           +0.078 ns        about the same, set by the repair's 0.03 ns margin
=========================================  ===============  ===================================================

Release 2.0's worst paths are inside the phase engine's second stage. The paths that the square lengthens are those
between units that release 2.0 placed side by side along its long axis. The tightest is the clutter start, which
runs from the CFAR's line mask through the tail's start multiplexer into the engine's first stage (the half-plane
turn and step 0 in one adder pair, then step 1) and into the enable of the engine's clock gate, whose setup is taken
at the gate's early clock pin. The CFAR and the tail must therefore meet near the look stack. The runs record of the
release gives the figures that the layout reached beside these.

One memory type of release 4.0
------------------------------

The chip's memory list is to carry one SRAM type for this block, so that built-in self-test, characterization and
repair cover a single macro. Release 4.0 therefore builds the four tile banks from ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
the look banks' type, and the block keeps six macros, all of one type. The function is release 2.1's, bit for bit and
cycle for cycle at the ports: the loader's ping-pong and the reader's schedule stay as they are, with one pixel read
per bank and cycle. The design is synthesized and laid out afresh at 7.69 ns in the specification's 2:1 outline with
its long edge south. Ports, pin sides and order, clocks, modes, corners and constraints are those of release 2.0.

The change is a patch in ``eco/`` (``tile_bank.patch``) that ``make eco-sources`` applies after release 2.1's, so the
committed RTL stays release 2.0's and the frozen configuration still judges it. It touches the tile bank wrapper and
the design description's macro list, nothing else.

Tile bank wrapper
~~~~~~~~~~~~~~~~~

A bank holds one tile of one channel, 512 pixels of 32 bits, in 256 words of 64 bits. The pixel at address ``a``
lives in word ``a[7:0]``, in half ``a[8]``, so a word holds two pixels 256 addresses apart. The halves are interleaved
bit by bit: bit ``i`` of a pixel is word bit ``2i + a[8]``.

============  ==================================================================================================
port          use
============  ==================================================================================================
``A_ADDR``    ``write_address[7:0]`` in a write cycle, else ``read_address[7:0]``
``A_DIN``     the pixel on both halves, bit ``i`` on ``2i`` and ``2i + 1``
``A_BM``      ones on the half of ``write_address[8]``, zeros on the other, so a write needs no read first
``A_DOUT``    into a 32-bit two-way mux, bit ``i`` choosing between ``2i`` and ``2i + 1``
``A_DLY``     tied high
BIST pins     tied off, as in the look banks
============  ==================================================================================================

The loader writes a tile's addresses in order, so the mask changes only twice a tile. The first form of the
wrapper took the half from ``a[0]``, which toggled all 64 mask pins on every write, about 10.7 pJ a write in the
kit's typical Liberty (design review, R40-3). The mux that picks the half sits between the macro and the capture
flop, and its select is ``read_address[8]`` registered in the read cycle (``read_half``), since by the time the data
come out the read address has moved on.
The capture register stays 32 flops behind the clock gate that runs only in the cycle after a read, so the scan
chains, the gating share and the reader's timing are as before. Two things make the mux before the flop the better
choice. The interleaved layout puts both inputs of every mux on neighbouring pins, 11.2 um apart, so the mux adds a
gate and no wire. A capture of all 64 bits would double the capture register, 128 more flops in the four banks,
and double its clock power, for a slack that the read no longer needs (below).

Tile read budget
~~~~~~~~~~~~~~~~

At the slow corner the kit's Liberty gives ``A_CLK`` to ``A_DOUT`` as 5.04 to 5.46 ns for the 256 x 64 macro and
6.27 to 6.69 ns for the 512 x 32, over the tables' slew and load. The read path to the capture flop then stands as
follows at 7.69 ns, with the largest table value and the scan flop's setup at short slews:

======================================  ===========  ===========
item (ns)                               512 x 32     256 x 64
======================================  ===========  ===========
period                                  7.690        7.690
setup uncertainty                       -0.255       -0.255
macro read, 5% late derate              -7.022       -5.733
half select mux, 5% late derate         \-           -0.190
capture flop setup (``sdfrbp_1``)       -0.330       -0.330
left for wire and clock skew            0.083        1.182
======================================  ===========  ===========

So the read gains 1.29 ns, and 1.10 ns once the mux is paid. The 512 x 32's figure shows why releases 2.0 and 3.0
needed every capture flop right at its pin and a macro clock no later than its flops. We spend the margin in two
ways. The mux saves the 128 flops. And the upper row's capture flops need no longer stand right at their pins: at
about 0.5 ns per mm of buffered wire they may sit up to about 0.8 mm from them, so the fence that holds them in the
tile channel (3.0's) only keeps them out of the logic below the lower row. The clock tree treats the macro clocks as
in 3.0. With wire, skew and the clock's own derate, we expect about +0.7 to +1.0 ns on the tile reads, and the release
run measures every one of them (design review, R40-1).

Die
~~~

The outline script sizes the core from 4.0's own synthesized netlist (34,320 cells with the six macros, 5,695
registers), each flop counted at the size of its scan twin, for 53% starting utilization at ``CORE_ASPECT`` = 2:

=============================================  ===============  ===============  ===============
figure                                         release 4.0      release 3.0      release 2.0
=============================================  ===============  ===============  ===============
standard cells with scan flops (um2)           638,393          632,494          635,499
macros (um2)                                   559,083          505,241          505,241
core (um)                                      2124.48 x        1466.88 x        2071.68 x
                                               1062.18          1466.64          1035.72
rows                                           281              388              274
die (um)                                       2139.84 x        1482.24 x        2087.04 x
                                               1077.30          1481.76          1050.84
die area (um2)                                 2,305,250        2,196,324        2,193,145
width over height                              1.9863           1.0003           1.986
=============================================  ===============  ===============  ===============

The six macros now take 93,181 um2 each, and the wrapper's masks and muxes add about 500 cells, so the die is 5.1%
larger than 2.0's and stays under the locked 2,572,300 um2. The height is a whole number of rows and the width a
whole number of sites, which puts the aspect 0.7% under 2, inside the 1% of the target.

Macro placement
~~~~~~~~~~~~~~~

Six strips of 784.48 x 118.78 um no longer fit 2.0's rows: four tile banks side by side would take 3,138 um of a
2,124 um core. Two strips fit side by side with 555 um to spare, so every row holds two. Macros keep R0 or MX,
because their supply pins run north to south on Metal4 and the grid crosses them with Metal5, and each keeps a halo
of 5 um.

=============  ======  ========================  =============================================================
macro          orient  place (lower left, um)    reason
=============  ======  ========================  =============================================================
``u_fore0``    R0      255.44, 950.96            upper tile row on the north core edge, centred, pins into
``u_aft0``     R0      1099.92, 950.96           the tile channel
``u_fore1``    R0      255.44, 752.18            lower tile row 80 um below, pins toward the loader, reader
``u_aft1``     R0      1099.92, 752.18           and resampler
``u_look0``    MX      553.20, 7.56              look row on the south core edge, flush east, pins north
``u_look1``    MX      1347.68, 7.56             toward the multilook, as in release 2.0
=============  ======  ========================  =============================================================

The look row is release 2.0's, since its two banks already stood side by side there. The tile banks stay in the
north between the stream pins and the resampler, as the loader writes each beat into one pair while the reader walks
the other. Rows by tile load the tile channel as rows by channel would, because the reader reads one fore and one
aft bank every cycle (design review, R30-3). The two banks of a tile row stand ``TILE_MOUTH`` (60 um) apart. In the
lower row that gap is the tile channel's third mouth, halfway along it. Without it the inner pins of the upper row
would lie about 790 um from the channel's ends, and with it no pin of that row is more than 392 um from a mouth, as
in release 3.0. The gap in the upper row is closed at the core edge and kept for wires.

Nothing crosses a macro north to south, because the banks block Metal1 to Metal4 and Metal5 runs east to west. The upper row's signals leave the tile channel at its two ends and through the mouth.

One type on the memory list serves characterization and the chip's memory records. The wrapper ties the BIST pins
off, as in releases 2.0 and 3.0, and the block has no port for them, so the chip's built-in self-test cannot reach
these six macros through this block, and the kit's macro has no repair. BIST access would need new ports and a new
interface, which this release does not change (design review, R40-4).

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

A bank wrapper takes its read and write addresses apart and selects between them next to the pins, so about 84 nets
cross the edge of the tile channel per bank, as in release 3.0: 9 read and 9 write address bits, 32 data in, 32
captured data out and two enables. The wrapper turns them into 8 address, 64 data, 64 mask and three enable pins.

=================  ==========  ====================================================================================
region             width (um)  use
=================  ==========  ====================================================================================
tile channel       80 between  the upper row's two wrappers with their capture flops, fenced for global placement
                   the rows    and released after it (release 3.0's ``flow/keepouts.tcl`` and ``flow/unfence.tcl``)
mouth              60          the upper row's inner signals to the reader, capped at 60% like a band
upper slot         60          closed at the core edge, soft-blocked
bands              20          in front of the lower tile row, the look row and the stream pins, 60%
=================  ==========  ====================================================================================

The mouth carries about 84 nets, the inner halves of both upper banks. With Metal2 and Metal4 running north to south
at 0.48 um, and the global router's adjustments, its 50 um between the halos give about 150 tracks.

Pins
~~~~

The stream pins keep release 2.0's places on the south edge, 135 pins five Metal2 tracks apart (2.4 um), input stream
first, from 10.08 to 331.68 um off the south-west corner. The window ends at 548.20 um, a halo short of the look row.
The 26 clock, reset, ring and scan pins sit in the middle of the west edge, ten Metal3 tracks apart, and move up by
13.44 um against 2.0, half the difference of the die heights (13.23 um) taken to the next Metal3 track. The
generated pin table gives every coordinate.

Grid, clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 2.0's, drawn by the same script: Metal1 rails, Metal5 straps every 20 rows, TopMetal1
straps 75.6 um apart carrying the supply pins, and a Metal5 grid over each bank, which now finds six macros of one
type. The static drop should stay near 2.0's 0.103% on the same source model.

The clock trees use 2.0's settings: leaves of at most 8 sinks and a skew bound of 0.25 ns. ``clk`` enters in the
middle of the west edge. The farthest sinks stand in the north-east corner beside the tile rows, about 2,660 um away
in x plus y, against about 2,610 um in 2.0 and 2,210 um in 3.0, and the upper row's clock pins lie about 390 um into
the tile channel from its mouths, so their leaves stand in the channel. We expect an insertion delay at or above
2.0's (design review, R40-6).

The banks' data and mask pins need 0.35 to 0.48 ns of hold at the fast corner and up to 1.04 ns at the slow one,
against 0.32 to 0.34 ns and 0.90 ns for the 512 x 32, and there are twice as many of them. The repair after routing
gives them buffers in front of the pins, about one a net for some 180 nets (design review, R40-5).

The spare clusters take release 2.0's 11 x 6 grid over the core, pitches of 193.1 and 177.0 um, so a free grid
reaches 185.1 um at its worst point. A grid point on a macro moves to the macro's pin edge, 20 um clear of it, or to
its other edge within half a pitch, and is dropped otherwise, as in 3.0. The upper tile row stands on the north core
edge, and with that rule alone the cells beside its outer top corners would lie about 208 um from a cluster (design
review, R40-2). A point on a macro that stands on a core edge therefore moves beside the macro's end first, 25 um
clear of it, when that end faces free core within half a pitch. The worst reach of the grid is then 195.6 um, in
the tile channel.

Scan
~~~~

Eight chains are stitched by location after global placement, as before: the core's flops in the first seven chains
and the ring's in the last. The four new ``read_half`` flops join the core chains, so the chains hold 794 or 795 flops
on ``clk`` and 132 on ``ring_clk``. The chains are ordered in bands of ten rows. In the bands level with the lower tile
row each chain jumps about 820 um over a bank on Metal5 to the mouth, and in those level with the upper row, whose
slot is soft-blocked, about 1,640 um from one side of the row to the other. Such a net can be buffered only at its
ends, and sign-off's slew and capacitance checks judge it (design review, R40-7).

Expected figures
~~~~~~~~~~~~~~~~

=========================================  ==============  ==============  ==============================================
figure                                     release 2.0     release 3.0     expected for 4.0
=========================================  ==============  ==============  ==============================================
routed wire length                         1.99 m (r28)    2.26 m (r33)    about 2.1 m: 2.0's layout with the upper row's
                                                                           nets through the channel, 5% more die
clock insertion, slow / fast (ns)          1.750 / 0.739   1.847 / 0.783   at or above 2.0's
worst setup, slow (ns)                     +0.529          +0.410          +0.4 to +0.55, in the phase engine or the
                                                                           multilook, no longer near a tile read
tile read slack, slow (ns)                 about +0.1      about +0.1      +0.7 to +1.0
worst hold, fast (ns)                      +0.078          +0.063          about the same, set by the repair's margin
macro power, full load (mW)                \-              17.26 (r33)     about 50% more in the tile banks
=========================================  ==============  ==============  ==============================================

The macro power follows the kit's typical Liberty, whose ``A_CLK`` energy for a write is 63.4 pJ against 42.3 pJ
and for a read 49.6 pJ against 36.0 pJ. A data pin costs 0.235 pJ a rise and 0.099 pJ a fall against 0.113 and
0.051, and a write now drives two pins a bit, so random data add about 5.3 pJ a write against 1.3 pJ. The tile
banks see two writes and two reads a cycle at full load, about 237 pJ against 159 pJ, so their share grows by about
50% (design review, R40-3). The standard-cell power should stay near 3.0's 32.89 mW, since the wrapper adds about 500 cells
and the capture register is unchanged.

Memory test of release 5.0
--------------------------

Release 5.0 gives the six banks a memory built-in self-test that runs at the core clock. The chip starts it from one
pin, and about 57 us later it reads a pass or fail bit for each bank. The test reaches every macro through the
macro's own BIST port, so the function's paths to the macros gain no mux and no gate, and with ``mbist_start`` low
the block is release 4.0 bit for bit and cycle for cycle at its functional ports. Scan differs, since the chains now
hold the test's flops too. The design is synthesized and laid out afresh
from 4.0's floorplan at 7.69 ns, in the 2:1 outline with its long edge south.

The change is a patch in ``eco/`` (``mbist.patch``) that ``make eco-sources`` applies after 4.0's. It adds two new
units in ``rtl/``, ``mbist`` (the controller) and ``mbist_bank`` (the port and compare at one bank), to the design
description, and wires them into ``ati_engine``, ``tile_bank`` and ``look_bank``. The committed RTL of release 2.0
stays as it is, and the frozen configuration still judges it.

Pins
~~~~

Eight pins join the west edge. All are synchronous to ``clk``.

===================  =========  =======================================================================================
pin                  direction  function
===================  =========  =======================================================================================
``mbist_start``      in         a rising level starts a run (see Mode rules); sampled in a register at the pin
``mbist_done``       out        high from the end of a run until the next run starts or the core is reset
``mbist_fail[5:0]``  out        one bit for each bank, valid while ``mbist_done`` is high, low otherwise
===================  =========  =======================================================================================

The bits of ``mbist_fail`` are in this order:

=====  ==============  =========================
bit    bank            macro
=====  ==============  =========================
0      fore, tile 0    ``u_fore0.u_macro``
1      fore, tile 1    ``u_fore1.u_macro``
2      aft, tile 0     ``u_aft0.u_macro``
3      aft, tile 1     ``u_aft1.u_macro``
4      look bank 0     ``u_look0.u_macro``
5      look bank 1     ``u_look1.u_macro``
=====  ==============  =========================

Each pin has a register beside it: ``mbist_start`` is sampled at the pin, and ``mbist_done`` and ``mbist_fail`` come
straight from flops. The chip drives and reads them from registers on ``clk``, in its test controller or a host
register block, so they get the stream ports' budget: 3.4 ns outside the block at each end, counted from the mean
clock arrival, with a 0 ns minimum. The sign-off configuration lists them with that reason.

Algorithm
~~~~~~~~~

A run tests all six banks side by side, one operation a cycle on every bank, with the same addresses and data on
each. A word of 64 bits is seen as even bits (bit ``2i``, the lower pixel of a tile bank word) and odd bits
(``2i + 1``, the upper pixel). Every operation writes or expects one pattern bit for the even bits and one for the
odd bits, so the whole word is described by two bits.

A run has three phases, in this order. ``⇑`` walks the addresses from 0 to 255, ``⇓`` from 255 to 0. ``w0`` writes
the phase's background, ``w1`` its inverse, and ``r0`` and ``r1`` read and compare them.

=====================  ==========================================================================  ==============
phase                  elements                                                                    operations
=====================  ==========================================================================  ==============
solid                  March C-: ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0)                   10 x 256
checkerboard           the same, with the checkerboard background                                  10 x 256
mask                   ⇑(w0) ⇑(wE1,r) ⇑(wO1,r) ⇑(wE0,r) ⇑(wO0,r)                                    9 x 256
=====================  ==========================================================================  ==============

The solid background is 0 on every bit. The checkerboard background at address ``a`` has even bits equal to
``a[0]`` and odd bits equal to the inverse, so the two halves of a word and the same bit in consecutive addresses
always differ. In the mask phase, ``wE`` writes through a bit mask with ones on the even bits only and ``wO`` on the
odd bits only, and the read that follows compares both halves. Every other write uses a full mask. A masked write
drives the half that its mask shuts with the inverse of what that half holds, so a mask bit that leaks into the
other half changes a bit that the read then finds wrong (design review, R50-2):

=============  ===========  ======================  =====================
element        write mask   data driven             read expects
                            (even, odd)             (even, odd)
=============  ===========  ======================  =====================
⇑(w0)          all bits     0, 0                    none
⇑(wE1, r)      even bits    1, 1                    1, 0
⇑(wO1, r)      odd bits     0, 1                    1, 1
⇑(wE0, r)      even bits    0, 0                    0, 1
⇑(wO0, r)      odd bits     1, 0                    0, 0
=============  ===========  ======================  =====================

Each masked write is seen by the read right after it, with the shut half at 0 and at 1 and driven the other way, so
a leak from either half into the other, or a mask bit that never lets its own half be written, fails at that read.
This is how the tile banks use the mask, one pixel a write.

What the two backgrounds cover is narrower than a physical test. March C- finds stuck-at, transition and address
decoder faults, and idempotent and inversion coupling faults between cells of different words. Inside a word the
checkerboard sets the even and odd bits against each other, but two bits of the same parity are always written
alike, so a coupling between them is not found; covering every pair of a 64-bit word would take seven backgrounds.
The checkerboard is logical, not physical: the macro puts two words side by side in a row (column mux 2), so cells
that stand next to each other belong to different words, and the solid background's March order already covers
them (design review, R50-6).

A run is 29 operations a word, 7,424 cycles of operations. The banks hold 0 on every bit at its end.

Run length
~~~~~~~~~~

The operations pass through a short pipeline, each stage one register on ``clk``:

The macro's datasheet allows no access on either port in the cycle before and the cycle after ``A_BIST_EN``
changes, so a run opens and closes with an idle cycle (design review, R50-1):

=====  ===========================================================================================================
edge   what happens
=====  ===========================================================================================================
E0     the pin register samples ``mbist_start`` high (it was low at the edge before)
E1     the controller sees the rising level and sets ``active`` in its broadcast register, with no access;
       ``mbist_done`` and ``mbist_fail`` fall at this edge
E2     each bank's port register takes ``active``, which raises ``A_BIST_EN``, and clears the bank's sticky fail
       flop; the controller loads the first operation
E3     each port register takes the first operation and drives the macro's BIST pins
E4     the macro performs it; for a read, the bank registers the expected bits and a compare flag
E5     each of the bank's mismatch flops takes the compare of eight ``A_DOUT`` bits with the expected bits
E6     the sticky fail flop takes the OR of the mismatch flops where the compare flag is set
=====  ===========================================================================================================

Operation ``k`` is one edge behind operation ``k - 1`` at every stage, so the last one (``k`` = 7,423) is loaded at
E7425 and performed at E7427. The controller then sends one idle cycle (E7426) and clears ``active`` (E7427), so
``A_BIST_EN`` falls at E7428, with no access at E7428 or E7429. The last compare reaches the sticky fail flops at
E7429, and the controller sets ``mbist_done`` and takes the six sticky bits into ``mbist_fail`` at E7430. A run
therefore takes 7,430 cycles from the edge that samples the start, 57.14 us at 7.69 ns. The testbench checks this
count exactly.

Mode rules
~~~~~~~~~~

========================================  ==================================================================================
situation                                 behaviour
========================================  ==================================================================================
start while idle                          a run starts (E1 above). The function is idle when no tile has been accepted
                                          since the core reset, or when the last tile's words have all left the block and
                                          ``s_axis_tvalid`` is low. The host starts runs only then.
start while a tile streams or words       a run starts all the same and ends at E7430 as usual, but its ``mbist_fail`` is
wait in the output FIFO                   not defined: a function access in the cycles around the ``A_BIST_EN`` change
                                          breaks the datasheet's rule. From E3 the function's reads and writes no longer
                                          reach the banks; the function keeps running on whatever the macros return, so
                                          the tile being loaded, the look statistics and the words in flight are lost, and
                                          the output stream is undefined until the host resets the core.
second start during a run                 ignored. At each edge the controller compares the pin register with its
                                          previous sample, as at E1, and takes a rise only while no run is going: a rise
                                          that it sees at any edge from E1 to E7430 is ignored, and one that it sees from
                                          E7431 on starts the next run. A rise sampled at E7430 is seen at E7431 and
                                          starts a run at once.
start around a core reset                 the pin register and its previous sample both reset to 1, so a start held high
                                          through a reset starts nothing. After ``rst_n`` rises the host holds
                                          ``mbist_start`` low until the third rising edge of ``clk`` (the reset
                                          synchronizer's two stages; one edge with ``test_mode`` high, which bypasses it),
                                          then raises it
core reset (``rst_n``) during a run       the run stops at once. ``mbist_done`` and ``mbist_fail`` go low, every bank's
                                          port returns to its function (``A_BIST_EN`` low) and the banks keep a partial
                                          pattern; the word being written when the reset came may be corrupt, since the
                                          reset drops ``A_BIST_EN`` with an access in flight. The function starts from its
                                          reset as usual.
after a run                               the banks hold 0, and the look statistics of the previous strip are gone. The
                                          host resets the core (``rst_n``) before it streams again; the first strip after
                                          that reset has no reference, as after any reset. The design clears nothing
                                          by itself.
scan test (``test_mode`` high)            ``test_mode`` holds ``A_BIST_EN`` high at every macro, so the select never
                                          changes while the chains shift or capture. ``scan_en`` holds ``A_BIST_MEN``
                                          low, so no access reaches the array while the chains shift and the banks keep
                                          their contents. In a capture cycle the BIST port performs whatever the captured
                                          port register drives. ``test_mode`` changes only while ``rst_n`` is low, when
                                          no access is under way.
``test_mode`` high, ``scan_en`` low       a run behaves as in function mode, on the same BIST port. The function cannot
                                          reach the banks while ``test_mode`` is high.
mbist pins while the chains shift         ``mbist_done`` and ``mbist_fail`` show the contents of their flops, which are
                                          scan flops like the others, and change with every shift
========================================  ==================================================================================

``A_BIST_EN`` selects the macro's clock as well: the kit's model takes ``A_BIST_CLK`` while it is high and
``A_CLK`` otherwise. Both pins are tied to the same leaf net of ``clk`` (they stand 1.5 um apart on the macro's
edge), so the two clocks do not differ, and the idle cycles around each change keep the datasheet's rule. The kit's
Liberty times ``A_DOUT`` from ``A_CLK`` only, which holds in both modes for the same reason. It gives ``A_BIST_EN``
no timing check at all, so no check of the timer covers the path into it. The idle cycles give that path two clock
periods, and the record reports its latest arrival at the slow corner against one period. A ``set_max_delay`` would
time it, but as an exception on a path of the test, which this release does not allow.

Controller and banks
~~~~~~~~~~~~~~~~~~~~

``mbist`` sits beside the west pins. It holds the pin registers, the phase, element and address counters, and a
broadcast register of 15 bits that goes to all six banks:

=================  ====  ==========================================================================================
field              bits  meaning
=================  ====  ==========================================================================================
``active``         1     set from E1 to E7426, the run with its idle cycles
``access``         1     an operation in this cycle
``write``          1     the operation is a write; an access without it is a read, and every read is compared
``address``        8     the word
``data_even``      1     a write's data on the even bits, or a read's expected even bits
``data_odd``       1     the same for the odd bits
``mask_even``      1     a write's mask on the even bits
``mask_odd``       1     a write's mask on the odd bits
=================  ====  ==========================================================================================

Each bank returns one sticky fail bit, which the controller takes into ``mbist_fail`` at the end of the run.

``mbist_bank`` stands inside each bank wrapper, next to the macro. Its port register holds the 15 fields and
drives the BIST pins directly:

==================  ============================================================================================
pin                 driven by
==================  ============================================================================================
``A_BIST_EN``       ``active`` or ``test_mode``
``A_BIST_MEN``      ``access`` and not ``scan_en``
``A_BIST_WEN``      ``write``
``A_BIST_REN``      ``access`` and not ``write``
``A_BIST_ADDR``     ``address``
``A_BIST_DIN``      ``{32{data_odd, data_even}}``
``A_BIST_BM``       ``{32{mask_odd, mask_even}}``
``A_BIST_CLK``      the wrapper's ``clk``
==================  ============================================================================================

For the compare, a read's data bits and a compare flag (``access`` and not ``write``) are registered once more at
the macro's edge. Each of eight mismatch flops takes the OR of the XOR of eight neighbouring ``A_DOUT`` bits with
their expected values, and the sticky fail flop takes the OR of the eight where the compare flag, delayed by one
more register, is set. The ``A_DOUT`` bits lie 11.24 um apart in bit order along the macro's pin edge, so a group of
eight spans about 80 um and its compare stands beside it. The function's capture flops keep their own path from the
same pins. The sticky flop is cleared at the edge at which the port register's ``active`` rises, and every flop of
the test resets to 0 on the core reset but the pin register and its previous sample, which reset to 1.

The port register, the compare registers and the sticky flop are gated by a clock gate whose enable is the
broadcast's ``active``, the port register's ``active``, or a compare flag in flight, so they stop two cycles after a
run. The controller's counters are gated by its run flag. The test's flops are on ``clk``, so they join the seven
core chains, which grow from 794 or 795 flops to about 827 or 828; the ring's chain keeps its 132.

Timing budget
~~~~~~~~~~~~~

Every path of the test is a single-cycle path on ``clk`` at 7.69 ns with the function's uncertainty and derates,
and none has an exception.

=============================================  ==================================================================
path                                           budget at the slow corner
=============================================  ==================================================================
controller to a bank's port register           up to about 2.3 mm of buffered wire (about 1.2 ns) in a full cycle
port register to the BIST pins                 a buffer tree of 32 loads over 776 um for each data and mask bit;
                                               hold at the macro's data and mask pins (0.35 to 1.04 ns, as on the
                                               function's pins) is repaired on about 14 nets a bank
``A_DOUT`` to a mismatch flop                  7.690 - 0.255 uncertainty - 5.733 read with 5% derate - 0.25 XOR
                                               - 0.50 OR of eight in two levels - 0.33 setup = 0.62 ns for wire
                                               and skew, against 1.18 ns on the tile read through its half mux
mismatch to sticky fail flop                   within a bank, across up to 780 um of its pin edge
``A_BIST_EN``                                  no check in the Liberty; two periods by the idle cycles, and the
                                               record reports its latest arrival
sticky fail flop to ``mbist_fail``'s flop      across the die in a full cycle
pins                                           3.4 ns outside at each end
=============================================  ==================================================================

The XOR inputs add one load to each ``A_DOUT`` pin. The tile reads keep about 1.7 ns in 4.0's layout, so we expect
them to lose a few tens of picoseconds.

Size and power
~~~~~~~~~~~~~~

We expect about 65 flops and 300 cells in the controller, and 28 flops and about 170 cells in each bank (64 XOR
gates, the OR trees, buffers for the pattern and mask bits), about 1,300 cells and 230 flops in all, or 4% more
cells. The outline script sizes the core from 5.0's own netlist at 53% starting utilization, which should give a
die of about 2.35 mm2, 2% above 4.0's and under the locked 2,572,300 um2.

In a run every macro is accessed in every cycle. The kit's typical Liberty gives 63.4 pJ for a write and 49.6 pJ
for a read on ``A_BIST_CLK``, as on ``A_CLK``. A run has 15 writes and 14 reads a word in 29 operations, 56.7 pJ an
operation. The data pins toggle on most operations, all 64 of them in every cycle of the (r, w) elements, which adds
about 5.2 pJ (0.235 pJ a rise, 0.099 pJ a fall). So each macro draws about 8.0 mW and the six about 48 mW, against
27.1 mW at full load in 4.0 (design review, R50-9). With the test's logic and an idle function that is about 52 mW for
the block. The static drop should then rise from 0.10% to about 0.17%, well under the 3% limit. The record measures
both on a run of the test with the function idle, since a power tool books ``A_CLK``'s energy from the function's
enables as well.

Verification
~~~~~~~~~~~~

The top-level testbench gets the new pins. With ``mbist_start`` low every existing run must pass unchanged. A new run
starts the test, checks ``mbist_done``, a clean ``mbist_fail`` and the cycle count of 7,430, and goes through the mode
rules above. A separate bench runs the test with a faulty macro model in place of one bank's, one fault class a
test (stuck-at bit, transition, coupling between neighbouring addresses, address decoder, mask leak from either
half into the other), and checks that only that bank's bit is set. Failing cases, in CI and as sign-off fault entries: a controller
that skips the read after a masked write, and a mask phase that never writes a half.

Scan capture is shown on the final netlist with ``test_mode`` high and ``scan_en`` low, by the equivalence tool where
it decides the proof and by a capture simulation otherwise, and the hand-off gets the scan chain description for the
chip's ATPG.

What neither test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test uses the BIST legs of each macro's input mux, and the chip's ATPG sees the macro as a black box. So
the function's side of every macro (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``, their legs of
the mux, and the wrappers' nets and buffers into them) is observed by neither; a mask pin of a tile bank stuck at 0
would pass both. Covering it needs memory-aware patterns in the chip's ATPG (a RAM-sequential or macro test), which
this block does not provide (design review, R50-7).

Reset crossings of release 5.1
------------------------------

Release 5.1 is release 5.0 with the two resets kept out of each other's logic. Each reset may be asserted at any
time against the other domain's clock, so its assertion must reach the other domain only through a flop on that
domain's clock, where a change in a setup window can only make the synchronizer one cycle late. In 5.0 the ring's
reset cleared ``ring_up`` in the core at once, and ``ring_up`` gated ``take``, which drives the staged set's clock
gate and the flags' inputs. A ring reset falling in the setup window of the take edge could then leave a staged set
that mixes the old and the new one. The core reset in the same way cleared both stages of the ring's synchronizers,
whose outputs reach ``accept`` and through it the holding register's gate, ``request``, ``busy`` and ``overrun``.

The change is a patch in ``eco/`` (``ring_reset.patch``) to ``config_ring`` and one new unit, ``sync_cleared``. In
the core:

* ``ring_up`` is a ``sync_2ff`` on ``clk`` whose input is the ring's internal reset, reset by the core reset. It
  falls on the second or third ``clk`` edge after the ring's reset falls and rises likewise after its release.
* The request toggle crosses through four stages, two more than ``ring_up``. The ring's reset clears ``request``,
  which flips the toggle if it was set. That change reaches the last stage on the fourth or fifth edge, when
  ``ring_up`` has fallen, so the core never takes it. One cycle of the margin is left for skew between the reset's
  two paths, and the ring's reset is held low inside for at least one ``ring_clk`` period (40 ns, over five core
  cycles), so ``ring_up`` is still low when the toggle arrives.

In the ring, the four synchronizers of core signals (``core_ready``, the acknowledge, the status bits and
``clipped``) are ``sync_cleared``. The core reset clears their first stage only, and it holds that stage low until a
``ring_clk`` edge has sampled it, so even a short core reset reaches the ring. The second stage has no reset and
changes only on ``ring_clk``. The inputs are cleared by the same reset, so its release changes nothing. The ring's
copy of the acknowledge has no reset either, so it never differs from its synchronizer through a reset alone.

What this costs and gives, from the register counts (``T`` = 7.69 ns, ``P`` the ring period):

* A load is taken on the fifth or sixth ``clk`` edge after the accepting ``ring_clk`` edge, two cycles later than in
  5.0, so at most 6 ``T`` = 46 ns after it. ``busy`` still clears within 4 ``ring_clk`` cycles, and a strip start
  more than 10 cycles after the load edge still takes the new set.
* A load accepted more than 4 ``T`` before the ring's reset falls is taken, as in 5.0, since ``ring_up`` now falls two
  cycles later too. One accepted later is taken or lost, and in either case whole.
* The ring shows ``core_reset`` from the first or second ``ring_clk`` edge after the core reset falls, no longer at
  once. A load accepted on an edge before that has its toggle in the core by ``P + 5 T``, while the core ignores
  toggles until at least ``17 T`` after the reset falls (one cycle of reset inside, 16 of the ready count). So with
  ``P`` under ``12 T`` (92 ns) it is always lost, and with a slower ring clock it can be taken once the core is
  ready, whole. Two accepts are at least two ring periods apart, longer than the 46 ns that a take needs, so the
  holding register never changes while the core copies it.

The sign-off configuration lists the ring's reset as a synchronized level into ``ring_up``, the request with four
stages, and the core reset's crossing into the ring with the four first stages as its only targets, so the crossing
check now fails on any other register that a reset of one domain reaches in the other. The top-level testbench gets a
run that drops ``ring_rst_n`` at each quarter of a ``clk`` period around the take of a load that changes every field,
and checks each strip against the old or the new set whole. A simulation without delays cannot show a runt clock or a
flop caught in its setup window, so the structure is the crossing check's to judge and the bench checks the
documented outcome.
